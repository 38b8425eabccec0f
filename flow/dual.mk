# DUAL-RETURN REVISION
# ranger_dual is the base revision with the patches in eco/dual_return
# applied to a copy of its RTL, bench and model. Its layout starts from the
# base revision's placed database, whose outline, rows, tracks and macros it
# keeps, places the pins of $(PIN_PLACEMENT) as the base does, and runs the
# base's stages in a build folder of its own.
BASE_DIR := build/ranger
DUAL_DIR := build/ranger_dual
DUAL_SRC := $(DUAL_DIR)/src
DUAL_PATCHES := $(sort $(wildcard eco/dual_return/*.patch))
DUAL_STAMPS := build/flow/stamps_dual
# The placer inflates each cell's area for its pins' density. At the
# revision's cell area that raised the smallest density the placer can reach
# from 0.57 to 0.62, above the floorplan plan's 60% limit for any region, and
# the pile-up tables' channel filled to 63.5%. The revision is placed without
# that inflation, at 0.57.
DUAL_PLACE_ARGS := -disable_pin_density_adjust
# The revision's own spare clusters, from its own registers.
DUAL_SPARE_CLUSTERS := 65
DUAL_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(DUAL_DIR) STAMP_DIR=$(DUAL_STAMPS) \
	PLACE_ARGS="$(DUAL_PLACE_ARGS)" \
	RTL_FILES="$$(echo $(DUAL_SRC)/rtl/*.v)" FLOORPLAN_SCRIPT=flow/floorplan_frozen.tcl \
	FLOORPLAN_INPUTS=$(DUAL_DIR)/frozen.def FROZEN_DEF=$(DUAL_DIR)/frozen.def

.PHONY: dual-src dual-synth dual-place dual-gds dual-check-floorplan dual-check-floorplan-fault dual-check-final dual-pins dual-signoff views

# PATCHED SOURCES
$(DUAL_STAMPS)/src: FORCE
	$(call stamp,$(RTL_FILES) tb/ranger_tb.sv model/ranger_model.py model/generate_cases.py $(DUAL_PATCHES),)

$(DUAL_SRC)/applied: $(DUAL_STAMPS)/src
	rm -rf $(DUAL_SRC)
	mkdir -p $(DUAL_SRC)
	cp -r rtl tb model $(DUAL_SRC)/
	for patch in $(DUAL_PATCHES); do patch -d $(DUAL_SRC) -p1 --no-backup-if-mismatch --forward < $$patch || exit 1; done
	touch $@

dual-src: $(DUAL_SRC)/applied

# FROZEN FLOORPLAN
# The base revision's outline, rows, tracks and macros as a DEF. They are
# fixed once the base is placed, so the revision starts from the placed base.
# The base's stages are not prerequisites here, so that a build of the
# revision never reruns them; make signoff builds the base first.
$(DUAL_STAMPS)/base: FORCE
	test -f $(BASE_DIR)/place.odb || { echo "the base revision is not placed: make place"; exit 1; }
	$(call stamp,$(BASE_DIR)/place.odb,)

$(DUAL_DIR)/frozen.def: $(DUAL_STAMPS)/base scripts/frozen_floorplan.tcl
	@mkdir -p $(@D)
	FROZEN_DB=$(BASE_DIR)/place.odb FROZEN_DEF=$@ $(OPENROAD) scripts/frozen_floorplan.tcl > $(DUAL_DIR)/frozen.log

# STAGES
dual-synth: dual-src
	$(DUAL_MAKE) synth

dual-place: dual-src $(DUAL_DIR)/frozen.def
	$(DUAL_MAKE) place

dual-gds: dual-src $(DUAL_DIR)/frozen.def
	$(DUAL_MAKE) gds

# CHECKS
# The placed revision is held to the placed base's outline, macros and pins
# and to the specification's utilization of about 54%. The final revision is
# held to the final base's.
dual-check-floorplan:
	PLAN_UTILIZATION=54 SPARE_CLUSTERS=$(DUAL_SPARE_CLUSTERS) FROZEN_DB=$(BASE_DIR)/place.odb PLACED_DB=$(DUAL_DIR)/place.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl

dual-check-final:
	CHECK_STAGE=final SPARE_CLUSTERS=$(DUAL_SPARE_CLUSTERS) FROZEN_DB=$(BASE_DIR)/final.odb PLACED_DB=$(DUAL_DIR)/final.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl

# Both revisions' pin files, written from their final databases, must match
# each other and the committed pin placement.
dual-pins:
	$(MAKE) --no-print-directory pin-file
	$(MAKE) --no-print-directory pin-file VIEW_BUILD=$(DUAL_DIR) VIEW_NAME=ranger_dual
	$(MAKE) --no-print-directory pin-compare PINS_A=$(BASE_DIR)/pins.txt PINS_B=$(DUAL_DIR)/pins.txt
	$(MAKE) --no-print-directory pin-compare PINS_A=$(PIN_PLACEMENT) PINS_B=$(BASE_DIR)/pins.txt
	$(MAKE) --no-print-directory pin-compare PINS_A=$(PIN_PLACEMENT) PINS_B=$(DUAL_DIR)/pins.txt

# The frozen comparison must fail on a copy of the base revision's placed
# design with one pin moved by a track.
dual-check-floorplan-fault:
	@mkdir -p $(FAULT_DIR)
	echo 'read_db $(BASE_DIR)/place.odb' > $(FAULT_DIR)/move_pin.tcl
	echo 'set box [lindex [[lindex [[[ord::get_db_block] findBTerm res_valid] getBPins] 0] getBoxes] 0]' >> $(FAULT_DIR)/move_pin.tcl
	echo 'place_pin -pin_name res_valid -layer [[$$box getTechLayer] getName] -location [list [expr {([$$box xMin] + [$$box xMax]) / 2000.0}] [expr {([$$box yMin] + [$$box yMax]) / 2000.0 + 0.84}]] -pin_size [list [expr {[$$box getDX] / 1000.0}] [expr {[$$box getDY] / 1000.0}]]' >> $(FAULT_DIR)/move_pin.tcl
	echo 'write_db $(FAULT_DIR)/moved_pin.odb' >> $(FAULT_DIR)/move_pin.tcl
	$(OPENROAD) $(FAULT_DIR)/move_pin.tcl > $(FAULT_DIR)/move_pin.log
	! FROZEN_DB=$(BASE_DIR)/place.odb PLACED_DB=$(FAULT_DIR)/moved_pin.odb $(OPENROAD) scripts/check_floorplan.tcl > $(FAULT_DIR)/frozen.log
	grep 'FAIL pin res_valid differs' $(FAULT_DIR)/frozen.log

# SIGN-OFF
dual-signoff:
	$(MAKE) dual-gds
	$(MAKE) dual-check-final
	$(DUAL_MAKE) reset-tables
	SCAN_FLUSH_DIR=$(abspath build/scan_flush/dual) $(DUAL_MAKE) scan-flush
	RTL_DIR=$(DUAL_SRC)/rtl $(MAKE) four-state
	$(DUAL_MAKE) tm2-spacing
	$(MAKE) dual-pins
	status=0; \
	$(MAKE) pin-clearance VIEW_BUILD=$(DUAL_DIR) VIEW_NAME=ranger_dual || status=1; \
	signoff run signoff/ranger_dual.toml $(SIGNOFF_FLAGS) -j $(THREADS) --out build/signoff/ranger_dual || status=1; \
	exit $$status

# HAND-OFF VIEWS
# Both revisions' views, from their final databases as they stand.
views:
	$(MAKE) --no-print-directory views-one
	$(MAKE) --no-print-directory views-one VIEW_BUILD=$(DUAL_DIR) VIEW_NAME=ranger_dual
