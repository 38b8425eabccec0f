#!/bin/bash
set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: $0 NETLIST CHAINS_REPORT" >&2
  exit 2
fi
netlist=$1
report=$2

root=$(cd "$(dirname "$0")/.." && pwd)
out=${SCAN_FLUSH_DIR:-$root/build/scan_flush}/fault
mkdir -p "$out"

# BROKEN COPY
# The first scan flop that follows another swaps scan inputs with it, so the
# flop before it feeds itself and drops out of its chain. That chain is then
# exactly one flop shorter than the report says, and nothing else changes.
expected=$(python3 - "$netlist" "$report" "$out/broken.v" <<'EOF'
import re
import sys

netlist, report, broken = sys.argv[1:]
lines = open(netlist).read().split("\n")

instance = re.compile(r"^\s*(sg13g2_\w+)\s+(\S+)\s+\(")
pin = re.compile(r"\.(\w+)\(([^()]*)\)")
cells = []
driver = {}
current = None
for number, line in enumerate(lines):
    match = instance.match(line)
    if match:
        current = {"cell": match.group(1), "name": match.group(2), "pins": {}, "text": {}, "lines": {}}
        cells.append(current)
    if current is None:
        continue
    for name, net in pin.findall(line):
        current["pins"][name] = net.strip()
        current["text"][name] = net
        current["lines"][name] = number
    if line.rstrip().endswith(");"):
        current = None

for cell in cells:
    for output in ("Q", "X", "Y"):
        if output in cell["pins"]:
            driver[cell["pins"][output]] = cell

# Walks back through flops, lockup latches and buffers to the scan input.
def chain_of(cell):
    seen = set()
    while True:
        inputs = [name for name in ("SCD", "D", "A") if name in cell["pins"]]
        net = cell["pins"][inputs[0]] if inputs else ""
        match = re.fullmatch(r"scan_in\[(\d+)\]", net)
        if match:
            return int(match.group(1))
        if net not in driver or cell["name"] in seen:
            sys.exit(f"cannot trace the chain through {cell['name']}")
        seen.add(cell["name"])
        cell = driver[net]

for after in cells:
    if "SCD" not in after["pins"]:
        continue
    before = driver.get(after["pins"]["SCD"])
    if before is None or "SCD" not in before["pins"]:
        continue
    chain = chain_of(after)
    # An escaped net name keeps the space that ends it.
    for cell, net in ((after, before["text"]["SCD"]), (before, after["text"]["SCD"])):
        number = cell["lines"]["SCD"]
        lines[number] = pin.sub(lambda m: f".SCD({net})" if m.group(1) == "SCD" else m.group(0), lines[number])
    open(broken, "w").write("\n".join(lines))
    sys.stderr.write(f"scan_flush_fault: {before['name']} feeds itself, {after['name']} skips it on chain {chain}\n")
    for line in open(report):
        match = re.match(r"chain (\d+): (\d+) flops", line)
        if match and int(match.group(1)) == chain:
            print(chain, int(match.group(2)) - 1)
            sys.exit(0)
    sys.exit(f"chain {chain} is not in {report}")
sys.exit("no scan flop follows another")
EOF
) || { echo "SCAN FLUSH FAULT FAIL cannot break $netlist"; exit 1; }
read -r chain shorter <<< "$expected"

# FLUSH
# The flush must fail and find the broken chain one flop short.
status=0
SCAN_FLUSH_DIR=$out bash "$root/scripts/scan_flush.sh" "$out/broken.v" "$report" > "$out/flush.log" 2>&1 || status=$?
grep -E 'fails|gives its bits|matches its input|SCAN FLUSH' "$out/flush.log" || true
if [ $status -eq 0 ]; then
  echo "SCAN FLUSH FAULT FAIL the flush passed on a broken chain"
  exit 1
fi
if ! grep -q "^  chain $chain gives its bits back unchanged after $shorter cycles" "$out/flush.log"; then
  echo "SCAN FLUSH FAULT FAIL the flush did not find chain $chain at $shorter flops"
  exit 1
fi
echo "SCAN FLUSH FAULT PASS chain $chain found one flop short"

# IDLE ASSERTION
# A copy whose u_config.access_write_reg has SCE tied low takes D while
# shifting: the flush must fail and name that flop's SCE.
python3 - "$netlist" "$out/idle_low.v" <<'EOF' || { echo "SCAN FLUSH FAULT FAIL cannot tie SCE low in $netlist"; exit 1; }
import re
import sys

netlist, copy = sys.argv[1:]
lines = open(netlist).read().split("\n")
inside = False
for number, line in enumerate(lines):
    if re.match(r"^\s*sg13g2_sdf\w+\s+\\u_config\.access_write_reg\s", line):
        inside = True
    if inside and ".SCE(" in line:
        lines[number] = re.sub(r"\.SCE\([^()]*\)", ".SCE(1'b0)", line)
        open(copy, "w").write("\n".join(lines))
        sys.exit(0)
sys.exit("no SCE pin of u_config.access_write_reg")
EOF
status=0
SCAN_FLUSH_DIR=$out/idle bash "$root/scripts/scan_flush.sh" "$out/idle_low.v" "$report" > "$out/idle.log" 2>&1 || status=$?
grep -E 'SCE|SCAN FLUSH' "$out/idle.log" || true
if [ $status -eq 0 ]; then
  echo "SCAN FLUSH FAULT FAIL the flush passed with SCE low on u_config.access_write_reg"
  exit 1
fi
if ! grep -q "^scan_flush: SCE of u_config.access_write_reg not high at" "$out/idle.log"; then
  echo "SCAN FLUSH FAULT FAIL the flush did not name the SCE of u_config.access_write_reg"
  exit 1
fi
echo "SCAN FLUSH FAULT PASS SCE low on u_config.access_write_reg found"

# NORMAL OPERATION
# A copy whose scan enable gate takes scan_en on both inputs lets scan_en
# through with test_mode at 0: the flush must fail and name a flop whose
# enable rose.
python3 - "$netlist" "$out/enable_free.v" <<'EOF' || { echo "SCAN FLUSH FAULT FAIL cannot free the scan enable in $netlist"; exit 1; }
import re
import sys

netlist, copy = sys.argv[1:]
text = open(netlist).read()
match = re.search(r"(sg13g2_and2_\d+\s+scan_enable_gate\s+\(\.A\(([^()]*)\),\s*\.B\()([^()]*)(\))", text)
if not match:
    sys.exit("no scan_enable_gate with pins A and B")
text = text[:match.start(3)] + match.group(2) + text[match.end(3):]
open(copy, "w").write(text)
EOF
status=0
SCAN_FLUSH_DIR=$out/normal bash "$root/scripts/scan_flush.sh" "$out/enable_free.v" "$report" > "$out/normal.log" 2>&1 || status=$?
grep -E 'test_mode 0|SCAN FLUSH' "$out/normal.log" || true
if [ $status -eq 0 ]; then
  echo "SCAN FLUSH FAULT FAIL the flush passed with scan_en free of test_mode"
  exit 1
fi
if ! grep -q "^scan_flush: .* has its scan enable at 1 with test_mode 0" "$out/normal.log"; then
  echo "SCAN FLUSH FAULT FAIL the flush did not name a flop whose scan enable rose"
  exit 1
fi
echo "SCAN FLUSH FAULT PASS scan_en free of test_mode found"
