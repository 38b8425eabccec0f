#!/bin/bash
set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: $0 NETLIST CHAINS_REPORT" >&2
  exit 2
fi
netlist=$1
report=$2

root=$(cd "$(dirname "$0")/.." && pwd)
out=${SCAN_FLUSH_DIR:-$root/build/scan_flush}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

for file in "$netlist" "$report" "$root/tests/scan_flush_tb.sv" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v"; do
  if [ ! -f "$file" ]; then
    echo "SCAN FLUSH FAIL missing $file"
    exit 1
  fi
done
mkdir -p "$out"
rm -f "$out/scan_chains.svh" "$out/scan_flush.vvp" "$out/run.log"

# EXPECTED CHAINS
# Every line of the report must name one of chains 0 to 7, each once, ending
# on a scan flop of the netlist, and the report's lockup latches must be the
# netlist's. The bench gets each chain's flop count as its shift length.
# IDLE ASSERTION
# The shift constraints (sdc/ranger_shift.sdc, section REGISTER PORT TO CORE)
# check no hold at the D pins of u_config.access_* and of the request
# synchronizer's first stage, on the ground that these flops take SCD while
# shifting. The bench gets their SCE pins and asserts each high at every shift
# edge; the netlist must hold at least one such flop.
awk -v chains=8 -v svh="$out/scan_chains.svh" '
  FNR == NR {
    if ($1 ~ /^sg13g2_sdf/) {
      name = $2
      sub(/^\\/, "", name)
      flop[name] = 1
      flops++
      if (name ~ /^u_config\.(access_|u_request_sync\.first_stage)/) idle[idles++] = name
    }
    if ($1 ~ /^sg13g2_dll/) netlist_latches++
    next
  }
  /^[[:space:]]*$/ { next }
  /^chain [0-9]+: [0-9]+ flops, [0-9]+ lockup latches, ends at [^ ]+$/ {
    split($0, field, /[ :,]+/)
    chain = field[2] + 0
    name = $NF
    gsub(/\\/, "", name)
    if (chain >= chains || chain in length_of) {
      print "report line " FNR " repeats or exceeds chain " chain
      bad = 1
    }
    if (!(name in flop)) {
      print "chain " chain " ends at " name ", which is no scan flop of the netlist"
      bad = 1
    }
    length_of[chain] = field[3]
    end_of[chain] = name
    report_latches += field[5]
    next
  }
  {
    print "unparsed report line " FNR ": " $0
    bad = 1
  }
  END {
    if (flops == 0) {
      print "no scan flops in the netlist"
      bad = 1
    }
    if (idles == 0) {
      print "no flop of the shift constraints hold exception (u_config.access_*, u_config.u_request_sync.first_stage*) in the netlist"
      bad = 1
    }
    if (netlist_latches + 0 != report_latches + 0) {
      print "the netlist holds " netlist_latches + 0 " lockup latches, the report " report_latches + 0
      bad = 1
    }
    for (chain = 0; chain < chains; chain++) {
      if (!(chain in length_of)) {
        print "no report line for chain " chain
        bad = 1
      }
    }
    if (bad) exit 1
    lengths = ""
    for (chain = chains - 1; chain >= 0; chain--)
      lengths = lengths sprintf("16'\''d%d%s", length_of[chain], chain ? ", " : "")
    printf "localparam [16*CHAINS-1:0] LENGTHS = {%s};\n", lengths > svh
    printf "wire [CHAINS-1:0] chain_end;\n" > svh
    for (chain = 0; chain < chains; chain++) {
      printf "assign chain_end[%d] = dut.\\%s .Q;\n", chain, end_of[chain] > svh
      printf "scan_flush: chain %d, %d flops, ends at %s\n", chain, length_of[chain], end_of[chain]
    }
    printf "localparam int IDLE_FLOPS = %d;\n", idles > svh
    printf "wire [IDLE_FLOPS-1:0] idle_select;\n" > svh
    for (i = 0; i < idles; i++)
      printf "assign idle_select[%d] = dut.\\%s .SCE;\n", i, idle[i] > svh
    printf "function automatic string idle_name(int index);\n  case (index)\n" > svh
    for (i = 0; i < idles; i++)
      printf "    %d: return \"%s\";\n", i, idle[i] > svh
    printf "    default: return \"\";\n  endcase\nendfunction\n" > svh
    printf "scan_flush: %d flops whose D the shift constraints leave without hold check\n", idles
  }' "$netlist" "$report" || { echo "SCAN FLUSH FAIL $report does not describe $netlist"; exit 1; }

# NETLIST COPY
# Scan flops become the bench's wrappers with a clock-to-Q delay, and nothing
# else changes.
sed -E 's/^([[:space:]]*)(sg13g2_sdf[a-z]+_[0-9]+)[[:space:]]/\1delayed_\2 /' "$netlist" > "$out/netlist.v"

macros=()
for name in $(grep -oE '^[[:space:]]*RM_IHPSG13_[A-Za-z0-9_]+' "$netlist" | sort -u); do
  macros+=("$sram/$name.v")
done
if [ ${#macros[@]} -gt 0 ]; then
  macros+=("$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
fi

# BUILD
# Icarus runs the kit's own cell models. Verilator 5 accepts them but leaves
# their UDP flops stuck at 0, and cells rebuilt from Liberty would no longer be
# the kit's models.
start=$SECONDS
if ! iverilog -g2012 -DFUNCTIONAL -s scan_flush_tb -I "$out" -o "$out/scan_flush.vvp" \
  "$root/tests/scan_flush_tb.sv" \
  "$out/netlist.v" \
  "${macros[@]}" \
  "$cells/sg13g2_stdcell.v" \
  "$cells/sg13g2_udp.v" \
  > "$out/build.log" 2>&1; then
  grep -v "sorry: ifnone\|Timing checks are not supported" "$out/build.log" | tail -20
  echo "SCAN FLUSH FAIL build"
  exit 1
fi
echo "scan_flush: built in $((SECONDS - start)) s"

# RUN
start=$SECONDS
status=0
vvp -n "$out/scan_flush.vvp" "+seed=${SCAN_FLUSH_SEED:-1}" > "$out/run.log" 2>&1 || status=$?
cat "$out/run.log"
echo "scan_flush: ran in $((SECONDS - start)) s"
if ! grep -q '^SCAN FLUSH PASS' "$out/run.log"; then
  grep -q '^SCAN FLUSH FAIL' "$out/run.log" || echo "SCAN FLUSH FAIL simulation ended early"
  exit 1
fi
if [ $status -ne 0 ]; then
  echo "SCAN FLUSH FAIL simulator exit status $status"
  exit 1
fi
