SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 8
TAPS ?= 10
RTL_FILES ?= $(sort $(wildcard rtl/*.v))

BUILD_DIR := build/ranger
STAMP_DIR := build/flow/stamps
FLOORPLAN_SCRIPT := flow/floorplan.tcl
FLOORPLAN_INPUTS :=
OPENROAD := openroad -no_init -exit -threads $(THREADS)

# SYNTHESIS
CLOCK_PERIOD := 8.333

# FLOORPLAN
UTILIZATION := 50
ASPECT := 1.5
CORE_MARGIN := 15
CORRIDOR := 80
MACRO_GAP := 2
MACRO_HALO := 3
BANK_STRIP := 80
TABLE_CHANNEL := 80
EAST_CHANNEL := 60
SIGNAL_LAYERS := Metal2-Metal5
PIN_PLACEMENT := flow/pins.txt
export PIN_PLACEMENT

# PLACEMENT
# PLACE_ARGS are further options of the final global placement. The base
# revision takes none; the dual-return revision sets its own (flow/dual.mk).
PLACE_DENSITY := 0.56
PLACE_ARGS :=
FUNC_SDC := sdc/ranger_func.sdc
# The count of spare clusters in the specification, which the floorplan check
# holds the placement to.
SPARE_CLUSTERS := 67

export THREADS TAPS RTL_FILES BUILD_DIR CLOCK_PERIOD
export UTILIZATION ASPECT CORE_MARGIN CORRIDOR MACRO_GAP MACRO_HALO BANK_STRIP TABLE_CHANNEL EAST_CHANNEL SIGNAL_LAYERS
export PLACE_DENSITY PLACE_ARGS FUNC_SDC FROZEN_DEF
export SPARE_CLUSTERS

.PHONY: correlate antenna-strict proofs signoff-base all synth floorplan pdn place resize cts grt route eco clockfix trim final gds scan-flush scan-flush-fault tm2-spacing tm2-spacing-fault check-final place-netlist signoff check-floorplan check-floorplan-fault four-state ci stamp-inputs stamp-inputs-fault clean FORCE
all: place

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
pdn: $(BUILD_DIR)/pdn.odb
place: $(BUILD_DIR)/place.odb
resize: $(BUILD_DIR)/resize.odb
cts: $(BUILD_DIR)/cts.odb
grt: $(BUILD_DIR)/grt.odb
route: $(BUILD_DIR)/route.odb
eco: $(BUILD_DIR)/eco.odb
clockfix: $(BUILD_DIR)/clockfix.odb
trim: $(BUILD_DIR)/trim.odb
final: $(BUILD_DIR)/final.odb
gds: $(BUILD_DIR)/final.gds

# STAMPS
# A stage reruns when the content of its inputs or settings changes. Each
# stamp holds their hashes and is rewritten only when that list differs.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

$(STAMP_DIR)/synth: FORCE
	$(call stamp,$(RTL_FILES) flow/setup.tcl flow/synth.tcl,TAPS=$(TAPS) CLOCK_PERIOD=$(CLOCK_PERIOD))

$(STAMP_DIR)/floorplan: $(BUILD_DIR)/synth.v $(FLOORPLAN_INPUTS) FORCE
	$(call stamp,$< flow/setup.tcl $(FLOORPLAN_SCRIPT) flow/macros.tcl flow/pins.tcl $(PIN_PLACEMENT) $(FLOORPLAN_INPUTS),$(UTILIZATION) $(ASPECT) $(CORE_MARGIN) $(CORRIDOR) $(MACRO_GAP) $(MACRO_HALO) $(BANK_STRIP) $(TABLE_CHANNEL) $(EAST_CHANNEL) $(SIGNAL_LAYERS) THREADS=$(THREADS))

$(STAMP_DIR)/pdn: $(BUILD_DIR)/floorplan.odb FORCE
	$(call stamp,$< flow/setup.tcl flow/pdn.tcl,THREADS=$(THREADS))

$(STAMP_DIR)/place: $(BUILD_DIR)/pdn.odb FORCE
	$(call stamp,$< flow/setup.tcl flow/corners.tcl flow/layer_rc.tcl flow/place.tcl flow/pins.tcl flow/scan.tcl flow/spares.tcl flow/spare_cells.tcl flow/report.tcl $(FUNC_SDC),$(PLACE_DENSITY) $(BANK_STRIP) PLACE_ARGS=$(PLACE_ARGS) THREADS=$(THREADS))

$(STAMP_DIR)/resize: $(BUILD_DIR)/place.odb FORCE
	$(call stamp,$< flow/setup.tcl flow/corners.tcl flow/layer_rc.tcl flow/resize.tcl flow/report.tcl flow/stage_report.tcl $(FUNC_SDC),THREADS=$(THREADS))

$(STAMP_DIR)/cts: $(BUILD_DIR)/resize.odb FORCE
	$(call stamp,$< flow/setup.tcl flow/corners.tcl flow/layer_rc.tcl flow/cts.tcl flow/clock_tree.tcl flow/clock_plan.tcl flow/report.tcl flow/stage_report.tcl $(FUNC_SDC),THREADS=$(THREADS))

$(STAMP_DIR)/grt: $(BUILD_DIR)/cts.odb FORCE
	$(call stamp,$< flow/setup.tcl flow/corners.tcl flow/layer_rc.tcl flow/routing_layers.tcl flow/grt.tcl flow/report.tcl flow/stage_report.tcl $(FUNC_SDC),THREADS=$(THREADS))

$(STAMP_DIR)/route: $(BUILD_DIR)/grt.odb FORCE
	$(call stamp,$< flow/setup.tcl flow/routing_layers.tcl flow/route.tcl,THREADS=$(THREADS))

$(STAMP_DIR)/eco: $(BUILD_DIR)/route.odb FORCE
	$(call stamp,$< $(BUILD_DIR)/route_drc.rpt flow/setup.tcl flow/corners.tcl flow/layer_rc.tcl flow/routing_layers.tcl flow/extract.tcl flow/stage_report.tcl flow/markers.tcl flow/eco.tcl $(FUNC_SDC),THREADS=$(THREADS))

$(STAMP_DIR)/clockfix: $(BUILD_DIR)/eco.odb FORCE
	$(call stamp,$< flow/setup.tcl flow/routing_layers.tcl flow/extract.tcl flow/markers.tcl flow/clockfix.tcl $(FUNC_SDC),THREADS=$(THREADS))

$(STAMP_DIR)/trim: $(BUILD_DIR)/clockfix.odb FORCE
	$(call stamp,$< flow/setup.tcl flow/corners.tcl flow/layer_rc.tcl flow/routing_layers.tcl flow/extract.tcl flow/stage_report.tcl flow/markers.tcl flow/trim.tcl $(FUNC_SDC),THREADS=$(THREADS))

$(STAMP_DIR)/final: $(BUILD_DIR)/trim.odb FORCE
	$(call stamp,$< flow/setup.tcl flow/corners.tcl flow/final.tcl flow/report.tcl flow/stage_report.tcl $(FUNC_SDC),THREADS=$(THREADS))

# STAGES
$(BUILD_DIR)/synth.v: $(STAMP_DIR)/synth
	@mkdir -p $(@D)
	yosys -c flow/synth.tcl > $(BUILD_DIR)/synth.log || { tail -20 $(BUILD_DIR)/synth.log; exit 1; }
	cat $(BUILD_DIR)/synth_cells.txt

$(BUILD_DIR)/floorplan.odb: $(STAMP_DIR)/floorplan
	$(OPENROAD) $(FLOORPLAN_SCRIPT) 2>&1 | tee $(BUILD_DIR)/floorplan.log

$(BUILD_DIR)/pdn.odb: $(STAMP_DIR)/pdn
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(BUILD_DIR)/pdn.log

$(BUILD_DIR)/place.odb: $(STAMP_DIR)/place
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(BUILD_DIR)/place.log

$(BUILD_DIR)/resize.odb: $(STAMP_DIR)/resize
	$(OPENROAD) flow/resize.tcl 2>&1 | tee $(BUILD_DIR)/resize.log

$(BUILD_DIR)/cts.odb: $(STAMP_DIR)/cts
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(BUILD_DIR)/cts.log

$(BUILD_DIR)/grt.odb: $(STAMP_DIR)/grt
	$(OPENROAD) flow/grt.tcl 2>&1 | tee $(BUILD_DIR)/grt.log

$(BUILD_DIR)/route.odb: $(STAMP_DIR)/route
	$(OPENROAD) flow/route.tcl 2>&1 | tee $(BUILD_DIR)/route.log

$(BUILD_DIR)/eco.odb: $(STAMP_DIR)/eco
	ECO_RESUME=$(ECO_RESUME) $(OPENROAD) flow/eco.tcl 2>&1 | tee $(BUILD_DIR)/eco.log

# A router stop at its connectivity check (DRT-0206) on nets that the stage
# did not touch runs the stage once more with those nets routed again, in
# the clock-pin and trim stages.
$(BUILD_DIR)/clockfix.odb: $(STAMP_DIR)/clockfix
	$(OPENROAD) flow/clockfix.tcl 2>&1 | tee $(BUILD_DIR)/clockfix.log || { \
	  nets=$$(sed -n 's/.*checkConnectivity break, net \(.*\)$$/\1/p' $(BUILD_DIR)/clockfix.log | sort -u | tr '\n' ' '); \
	  test -n "$$nets" || exit 1; \
	  echo "clockfix: routing again $$nets"; \
	  CLOCKFIX_REROUTE="$$nets" $(OPENROAD) flow/clockfix.tcl 2>&1 | tee $(BUILD_DIR)/clockfix_retry.log; }

$(BUILD_DIR)/trim.odb: $(STAMP_DIR)/trim
	$(OPENROAD) flow/trim.tcl 2>&1 | tee $(BUILD_DIR)/trim.log || { \
	  nets=$$(sed -n 's/.*checkConnectivity break, net \(.*\)$$/\1/p' $(BUILD_DIR)/trim.log | sort -u | tr '\n' ' '); \
	  test -n "$$nets" || exit 1; \
	  echo "trim: routing again $$nets"; \
	  TRIM_REROUTE="$$nets" $(OPENROAD) flow/trim.tcl 2>&1 | tee $(BUILD_DIR)/trim_retry.log; }

$(BUILD_DIR)/final.odb: $(STAMP_DIR)/final
	$(OPENROAD) flow/final.tcl 2>&1 | tee $(BUILD_DIR)/final.log

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.odb scripts/stream_gds.py
	$(PYTHON_EXE) scripts/stream_gds.py $(BUILD_DIR)/final.def $@ 2>&1 | tee $(BUILD_DIR)/gds.log

# CLOCK PLAN
# The clk_core trunk's repeater spacing, from the fitted wire values and the
# repeater's slow Liberty (scripts/clock_plan.py).
SLOW_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
.PHONY: clock-plan
clock-plan:
	python3 scripts/clock_plan.py flow/layer_rc.tcl $(SLOW_LIBERTY) flow/clock_plan.tcl

# WIRE CORRELATION
# Fits each layer's resistance and capacitance to the extraction of the
# routed layout and writes flow/layer_rc.tcl, which every later run reads.
CORRELATE_DIR := build/correlate
correlate:
	@mkdir -p $(CORRELATE_DIR)
	CORRELATE_ODB=$(BUILD_DIR)/final.odb CORRELATE_SPEF=$(BUILD_DIR)/final.spef CORRELATE_CSV=$(CORRELATE_DIR)/nets.csv \
	  $(OPENROAD) scripts/correlate_rc.tcl > $(CORRELATE_DIR)/nets.log
	$(PYTHON_EXE) scripts/correlate_rc.py $(CORRELATE_DIR)/nets.csv flow/layer_rc.tcl

# CHECKS
# The checks read the placed database as it stands, and never rebuild it.
check-floorplan:
	PLACED_DB=$(BUILD_DIR)/place.odb $(OPENROAD) scripts/check_floorplan.tcl

# The same checks on the routed database, where density is only reported.
check-final:
	CHECK_STAGE=final PLACED_DB=$(BUILD_DIR)/final.odb $(OPENROAD) scripts/check_floorplan.tcl

# Every input pin of the three table macros is timed from the core reset's
# synchronizer through the clears of the registers that drive it, at both
# corners (scripts/reset_tables.tcl). On the placed design, in CI, the check
# must pass, and fail with the clear arcs left untimed.
RESET_TABLES_DB ?= $(BUILD_DIR)/final.odb
RESET_TABLES_DIR ?= $(BUILD_DIR)/reset_tables
.PHONY: reset-tables reset-tables-fault
reset-tables:
	@mkdir -p $(RESET_TABLES_DIR)
	RESET_DB=$(RESET_TABLES_DB) RESET_WORK=$(RESET_TABLES_DIR) RESET_REPORT=$(RESET_TABLES_DIR)/reset_tables.rpt \
	  $(OPENROAD) scripts/reset_tables.tcl 2>&1 | tee $(RESET_TABLES_DIR)/reset_tables.log

reset-tables-fault:
	$(MAKE) --no-print-directory reset-tables RESET_TABLES_DB=$(BUILD_DIR)/place.odb RESET_TABLES_DIR=$(FAULT_DIR)/reset_tables
	@mkdir -p $(FAULT_DIR)/reset_untimed
	! RESET_ARCS=0 RESET_DB=$(BUILD_DIR)/place.odb RESET_WORK=$(FAULT_DIR)/reset_untimed RESET_REPORT=$(FAULT_DIR)/reset_untimed/reset_tables.rpt \
	  $(OPENROAD) scripts/reset_tables.tcl > $(FAULT_DIR)/reset_untimed/reset_tables.log 2>&1
	cat $(FAULT_DIR)/reset_untimed/reset_tables.log | grep 'FAIL'
	grep -q '^FAIL u_pileup.u_log.sram.u_macro/A_WEN has no timed max path from the core reset at slow' $(FAULT_DIR)/reset_untimed/reset_tables.rpt

# The check must fail on a copy of the placed design with one bank turned.
FAULT_DIR := build/flow/fault
check-floorplan-fault:
	@mkdir -p $(FAULT_DIR)
	echo 'read_db $(BUILD_DIR)/place.odb' > $(FAULT_DIR)/turn.tcl
	echo 'foreach inst [[ord::get_db_block] getInsts] { if {[[$$inst getMaster] getName] eq "RM_IHPSG13_2P_512x16_c2_bm_bist"} { $$inst setPlacementStatus PLACED; $$inst setOrient R90; break } }' >> $(FAULT_DIR)/turn.tcl
	echo 'write_db $(FAULT_DIR)/turned.odb' >> $(FAULT_DIR)/turn.tcl
	$(OPENROAD) $(FAULT_DIR)/turn.tcl > $(FAULT_DIR)/turn.log
	! PLACED_DB=$(FAULT_DIR)/turned.odb $(OPENROAD) scripts/check_floorplan.tcl > $(FAULT_DIR)/check.log
	grep 'FAIL macro .* is R90, not R0 or MX' $(FAULT_DIR)/check.log

# The floorplan's pin placement passes on the committed file, and must stop
# on a copy without res_valid and on one with a port that the design lacks.
.PHONY: floorplan-pins-fault
floorplan-pins-fault:
	@mkdir -p $(FAULT_DIR)
	grep -v '^res_valid ' $(PIN_PLACEMENT) > $(FAULT_DIR)/pins_short.txt
	cat $(PIN_PLACEMENT) tests/cases/pins_unknown.txt > $(FAULT_DIR)/pins_long.txt
	{ echo 'read_db $(BUILD_DIR)/floorplan.odb'; echo 'set block [ord::get_db_block]'; echo 'source flow/pins.tcl'; } > $(FAULT_DIR)/pins.tcl
	$(OPENROAD) $(FAULT_DIR)/pins.tcl > $(FAULT_DIR)/pins.log 2>&1 || { cat $(FAULT_DIR)/pins.log; exit 1; }
	! PIN_PLACEMENT=$(FAULT_DIR)/pins_short.txt $(OPENROAD) $(FAULT_DIR)/pins.tcl > $(FAULT_DIR)/pins_short.log 2>&1
	grep 'FAIL port res_valid of the design is missing from' $(FAULT_DIR)/pins_short.log
	! PIN_PLACEMENT=$(FAULT_DIR)/pins_long.txt $(OPENROAD) $(FAULT_DIR)/pins.tcl > $(FAULT_DIR)/pins_long.log 2>&1
	grep 'FAIL pin res_spare of .* is not a port of the design' $(FAULT_DIR)/pins_long.log

# The spare-cell checks must fail on a copy of the placed design with one
# cluster removed, a gate of another missing, an input of a third untied and
# every cluster moved 150 um east.
.PHONY: check-spares-fault
check-spares-fault:
	@mkdir -p $(FAULT_DIR)
	SPARE_DB=$(BUILD_DIR)/place.odb SPARE_FAULT_DB=$(FAULT_DIR)/spares.odb $(OPENROAD) tests/cases/spare_faults.tcl > $(FAULT_DIR)/spares.log
	! PLACED_DB=$(FAULT_DIR)/spares.odb $(OPENROAD) scripts/check_floorplan.tcl > $(FAULT_DIR)/spares_check.log
	grep 'FAIL [0-9]* spare clusters, not the $(SPARE_CLUSTERS) of the specification' $(FAULT_DIR)/spares_check.log
	grep 'FAIL spare cluster 1 has no spare_1_xor2_1' $(FAULT_DIR)/spares_check.log
	grep 'FAIL spare cell spare_2_nand2_1 pin B is not on a low tie of its cluster' $(FAULT_DIR)/spares_check.log
	grep 'FAIL register .* from the nearest spare cluster, over 100 um' $(FAULT_DIR)/spares_check.log

four-state:
	bash scripts/four_state_reset.sh

# A pattern shifted through every scan chain of the final netlist, and the
# same run failing on a copy with one chain a flop short.
scan-flush:
	bash scripts/scan_flush.sh $(BUILD_DIR)/final.v $(BUILD_DIR)/scan_chains.rpt

scan-flush-fault:
	bash scripts/scan_flush_fault.sh $(BUILD_DIR)/final.v $(BUILD_DIR)/scan_chains.rpt

# The TopMetal2 wide-metal rule on the streamed layout, and the check failing
# on a case that breaks it.
tm2-spacing:
	$(PYTHON_EXE) scripts/tm2_spacing.py $(BUILD_DIR)/final.gds ranger

tm2-spacing-fault:
	! $(PYTHON_EXE) scripts/tm2_spacing.py tests/cases/tm2_spacing_bad.gds
	$(PYTHON_EXE) scripts/tm2_spacing.py tests/cases/tm2_spacing_good.gds

# CONTINUOUS INTEGRATION
# The stage stamps' file lists, the bench with its mutants on the RTL, the flow through global placement,
# the floorplan and scan checks, the floorplan's pin file check on its faults,
# the constraints on the placed design, the
# four-state reset check, the scan flush with test_mode low as well, the core
# reset's timing into the tables with and without the clear arcs, the
# constraint views' dependence on the database, the TopMetal2 and clock pin checks on their own
# cases, the clock pins of the committed pin placement, and the dual-return
# revision's bench on its patched copy.
ci:
	$(MAKE) stamp-inputs-fault
	signoff run signoff/ranger.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/ci-function
	$(MAKE) place
	$(MAKE) check-floorplan
	$(MAKE) floorplan-pins-fault
	$(MAKE) check-spares-fault
	signoff run signoff/ranger.toml --early $(BUILD_DIR)/place.odb -j $(THREADS) --out build/signoff/ci-early
	$(MAKE) four-state
	$(MAKE) place-netlist
	SCAN_FLUSH_DIR=build/scan_flush/place bash scripts/scan_flush.sh $(BUILD_DIR)/place.v $(BUILD_DIR)/scan_chains.rpt
	$(MAKE) reset-tables-fault
	$(MAKE) views-stamp-check
	$(MAKE) tm2-spacing-fault
	$(MAKE) pin-clearance-fault
	$(MAKE) clock-check-fault
	$(MAKE) pin-placement-clearance
	$(MAKE) dual-src
	signoff run signoff/ranger_dual.toml --only design,bench -j $(THREADS) --out build/signoff/ci-dual

# Every flow file that a stage's script reads is in that stage's stamp. The
# check must fail on a copy of the Makefile whose ECO stamp leaves out the
# report script, as it did up to release 1.2, on one whose floorplan stamp
# leaves out the pin placement file, and on one whose final stage follows the
# retired clock-pin clearance stage.
stamp-inputs:
	python3 scripts/stamp_inputs.py Makefile

stamp-inputs-fault: stamp-inputs
	@mkdir -p $(FAULT_DIR)
	sed 's| flow/stage_report.tcl flow/markers.tcl flow/eco.tcl | flow/markers.tcl flow/eco.tcl |' Makefile > $(FAULT_DIR)/Makefile.unstamped
	! cmp -s Makefile $(FAULT_DIR)/Makefile.unstamped
	! python3 scripts/stamp_inputs.py $(FAULT_DIR)/Makefile.unstamped > $(FAULT_DIR)/stamp_inputs.log
	grep 'FAIL stage eco reads flow/stage_report.tcl' $(FAULT_DIR)/stamp_inputs.log
	sed 's| flow/pins.tcl $$(PIN_PLACEMENT) | flow/pins.tcl |' Makefile > $(FAULT_DIR)/Makefile.unpinned
	! cmp -s Makefile $(FAULT_DIR)/Makefile.unpinned
	! python3 scripts/stamp_inputs.py $(FAULT_DIR)/Makefile.unpinned > $(FAULT_DIR)/stamp_inputs_pins.log
	grep 'FAIL stage floorplan reads $$(PIN_PLACEMENT)' $(FAULT_DIR)/stamp_inputs_pins.log
	sed 's|^$$(STAMP_DIR)/final: $$(BUILD_DIR)/trim.odb |$$(STAMP_DIR)/final: $$(BUILD_DIR)/pinclear.odb |' Makefile > $(FAULT_DIR)/Makefile.retired
	! cmp -s Makefile $(FAULT_DIR)/Makefile.retired
	! python3 scripts/stamp_inputs.py $(FAULT_DIR)/Makefile.retired > $(FAULT_DIR)/stamp_inputs_final.log
	grep 'FAIL stage final reads trim.odb' $(FAULT_DIR)/stamp_inputs_final.log

# The placed netlist, for the scan flush before routing.
place-netlist:
	NETLIST_DB=$(BUILD_DIR)/place.odb NETLIST_OUT=$(BUILD_DIR)/place.v $(OPENROAD) scripts/write_netlist.tcl

# SIGN-OFF
# Both revisions from a clean checkout, the project's own checks on each,
# and the sign-off command over each. Once the base is placed, the base's
# sign-off and the dual-return revision's layout run side by side, each with
# its own log; the revision's checks compare it with the final base, so they
# follow, and then both revisions' views and their clock trees' targets. A
# failure of either does not stop the other, but fails the target.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves
# the recorded figures.
SIGNOFF_LOGS := build/logs
SIGNOFF_FLAGS ?=
signoff:
	$(MAKE) place
	@mkdir -p $(SIGNOFF_LOGS)
	status=0; \
	$(MAKE) signoff-base > $(SIGNOFF_LOGS)/signoff-base.log 2>&1 & base=$$!; \
	$(MAKE) dual-gds > $(SIGNOFF_LOGS)/dual-gds.log 2>&1 & dual=$$!; \
	wait $$base || { status=1; tail -n 30 $(SIGNOFF_LOGS)/signoff-base.log; }; \
	wait $$dual || { status=1; tail -n 30 $(SIGNOFF_LOGS)/dual-gds.log; }; \
	{ grep -h 'SIGNOFF' $(SIGNOFF_LOGS)/signoff-base.log || echo "no sign-off verdict in $(SIGNOFF_LOGS)/signoff-base.log"; } | tail -n 1; \
	$(MAKE) dual-signoff || status=1; \
	$(MAKE) views || status=1; \
	$(MAKE) clock-check || status=1; \
	exit $$status

# The pin clearance check and sign-off both run; a failure of either fails
# the target once both have run.
signoff-base:
	$(MAKE) gds
	$(MAKE) check-final
	$(MAKE) reset-tables
	$(MAKE) scan-flush
	$(MAKE) four-state
	$(MAKE) tm2-spacing
	$(MAKE) proofs
	status=0; \
	$(MAKE) pin-clearance || status=1; \
	signoff run signoff/ranger.toml $(SIGNOFF_FLAGS) -j $(THREADS) --out build/signoff/ranger || status=1; \
	exit $$status

# Formal proofs of the review's findings on the frozen RTL: the write
# latency of an uncontended event, and the surviving mutants' equivalence.
proofs:
	PROOF_BUILD=$(abspath build/proofs) sh proofs/run.sh

clean:
	rm -rf $(BUILD_DIR) $(STAMP_DIR)

# STRICT ANTENNA DECK
# The kit's antenna deck counts a driver that only a higher metal joins, so
# it passes gates whose wire is charged before their driver is connected. A
# copy that takes no credit from such a driver runs once on the final GDS,
# outside CI, because it takes over half an hour. It reads the GDS as it
# stands, and never rebuilds it.
ANTENNA_DIR := build/antenna
ANTENNA_GDS := $(BUILD_DIR)/final.gds
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
antenna-strict:
	@mkdir -p $(ANTENNA_DIR)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(ANTENNA_DIR)/strict.drc
	! cmp -s $(ANTENNA_DIR)/strict.drc $(ANTENNA_DECKS)/antenna.drc
	klayout -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(ANTENNA_GDS) -rd topcell=ranger -rd threads=$(THREADS) \
	  -rd report=$(abspath $(ANTENNA_DIR))/strict.lyrdb > $(ANTENNA_DIR)/strict.log 2>&1
	$(PYTHON_EXE) scripts/antenna_report.py $(ANTENNA_DIR)/strict.lyrdb

# CLOCK TREES
# The clock trees of one revision's final database as it stands: its cells by
# level, its sinks and balancing chains, and the clock arrivals at one corner
# with that corner's extraction. clock-check holds both revisions' reports and
# their timing models to the targets of scripts/clock_check.py.
CLOCK_BUILD ?= build/ranger
CLOCK_CORNER ?= slow
CLOCK_OUT := $(CLOCK_BUILD)/clock
CLOCK_SPEF := $(CLOCK_BUILD)/$(if $(filter typical,$(CLOCK_CORNER)),final.spef,final_$(CLOCK_CORNER).spef)
CLOCK_TREE := $(CLOCK_OUT)/tree.rpt
CLOCK_ARRIVALS := $(CLOCK_OUT)/arrivals_$(CLOCK_CORNER).rpt
.PHONY: clock-report clock-power clock-check clock-check-fault

clock-report: $(CLOCK_TREE) $(CLOCK_ARRIVALS)
	cat $^

$(CLOCK_OUT)/stamps/tree: FORCE
	$(call stamp,$(CLOCK_BUILD)/final.odb scripts/clock_tree_report.tcl,)

$(CLOCK_OUT)/stamps/arrivals_$(CLOCK_CORNER): FORCE
	$(call stamp,$(CLOCK_BUILD)/final.odb $(CLOCK_SPEF) $(FUNC_SDC) flow/setup.tcl scripts/clock_arrivals.tcl,$(CLOCK_CORNER))

# The tool's own messages stay in the log, and the report keeps the tables.
$(CLOCK_TREE) $(CLOCK_OUT)/cells.txt &: $(CLOCK_OUT)/stamps/tree
	@mkdir -p $(CLOCK_OUT)/logs
	CLOCK_DB=$(CLOCK_BUILD)/final.odb CLOCK_CELLS=$(CLOCK_OUT)/cells.txt \
	  $(OPENROAD) -no_splash scripts/clock_tree_report.tcl > $(CLOCK_OUT)/logs/tree.log 2>&1 || { tail -20 $(CLOCK_OUT)/logs/tree.log; exit 1; }
	grep -v '^\[' $(CLOCK_OUT)/logs/tree.log > $(CLOCK_TREE)

$(CLOCK_ARRIVALS): $(CLOCK_OUT)/stamps/arrivals_$(CLOCK_CORNER)
	@mkdir -p $(CLOCK_OUT)/logs
	ARRIVALS_DB=$(CLOCK_BUILD)/final.odb ARRIVALS_SPEF=$(CLOCK_SPEF) ARRIVALS_CORNER=$(CLOCK_CORNER) \
	  $(OPENROAD) -no_splash scripts/clock_arrivals.tcl > $(CLOCK_OUT)/logs/arrivals_$(CLOCK_CORNER).log 2>&1 || { tail -20 $(CLOCK_OUT)/logs/arrivals_$(CLOCK_CORNER).log; exit 1; }
	grep -v '^\[' $(CLOCK_OUT)/logs/arrivals_$(CLOCK_CORNER).log > $@

# The power of the tree cells in sign-off's analysis of the same database,
# by clock and cell, with the buffers of balancing chains over two apart.
CLOCK_POWER ?= build/signoff/$(notdir $(CLOCK_BUILD))/power/instances.tsv
clock-power: $(CLOCK_OUT)/cells.txt
	python3 scripts/clock_power.py $< $(CLOCK_POWER) | tee $(CLOCK_OUT)/power.rpt

# Both revisions at the slow corner, where the targets are set, and the
# comparison of their timing models (make views first).
clock-check:
	$(MAKE) --no-print-directory clock-report CLOCK_BUILD=$(BASE_DIR) CLOCK_CORNER=slow
	$(MAKE) --no-print-directory clock-report CLOCK_BUILD=$(DUAL_DIR) CLOCK_CORNER=slow
	$(MAKE) --no-print-directory clock-models
	python3 scripts/clock_check.py --models $(CLOCK_MODELS) \
	  --tree $(BASE_DIR)/clock/tree.rpt --arrivals $(BASE_DIR)/clock/arrivals_slow.rpt \
	  --tree $(DUAL_DIR)/clock/tree.rpt --arrivals $(DUAL_DIR)/clock/arrivals_slow.rpt

# The check must pass on a case that meets every target at its limit, fail on
# one that misses each target once, and fail when a report is missing.
clock-check-fault:
	@mkdir -p $(FAULT_DIR)
	python3 scripts/clock_check.py --models tests/cases/clock_models_good.rpt \
	  --tree tests/cases/clock_tree_good.rpt --arrivals tests/cases/clock_arrivals_good.rpt
	! python3 scripts/clock_check.py --models tests/cases/clock_models_bad.rpt \
	  --tree tests/cases/clock_tree_bad.rpt --arrivals tests/cases/clock_arrivals_bad.rpt > $(FAULT_DIR)/clock_check.log
	cat $(FAULT_DIR)/clock_check.log
	test "$$(grep -c '^FAIL' $(FAULT_DIR)/clock_check.log)" -eq 5
	grep -q '^FAIL .*clk_core has a balancing chain of 3 buffers' $(FAULT_DIR)/clock_check.log
	grep -q '^FAIL .*clk_core mean register arrival 2.000 ns' $(FAULT_DIR)/clock_check.log
	grep -q '^FAIL .*clk_bus skew 0.250 ns' $(FAULT_DIR)/clock_check.log
	grep -q '^FAIL .*17 of 19 macro clock pins.*u_pileup.u_log.sram.u_macro/A_CLK -0.001.*+0.201' $(FAULT_DIR)/clock_check.log
	grep -q '^FAIL .*35 of 36 model insertion delays.*clk_reg fast max fall +0.101' $(FAULT_DIR)/clock_check.log
	! python3 scripts/clock_check.py --models $(FAULT_DIR)/no_such_models.rpt \
	  --tree tests/cases/clock_tree_good.rpt --arrivals tests/cases/clock_arrivals_good.rpt > $(FAULT_DIR)/clock_check_missing.log
	grep -q '^clock check: not complete' $(FAULT_DIR)/clock_check_missing.log

include flow/views.mk
include flow/dual.mk
