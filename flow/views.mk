# HAND-OFF VIEWS
# The views and the pin file read a revision's final database and GDS as they
# stand, and never rebuild them. Stamps of their content stand in for them below.
VIEW_BUILD ?= build/ranger
VIEW_NAME ?= ranger
VIEW_OUT ?= $(VIEW_BUILD)/views
VIEW_FUNC_SDC ?= sdc/ranger_func.sdc
VIEW_SHIFT_SDC ?= sdc/ranger_shift.sdc

VIEW_CORNERS := slow typical fast
VIEW_DB_STAMP := $(VIEW_OUT)/logs/database.stamp
VIEW_GDS_STAMP := $(VIEW_OUT)/logs/layout.stamp
VIEW_ENV := VIEW_BUILD=$(VIEW_BUILD) VIEW_OUT=$(VIEW_OUT) VIEW_NAME=$(VIEW_NAME)
VIEW_BASE := $(VIEW_OUT)/$(VIEW_NAME)
VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEW_BASE)_$(corner).spef)
VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEW_BASE)_$(corner).lib)
VIEW_FILES := $(VIEW_BASE).gds $(VIEW_BASE).v $(VIEW_BASE).lef $(VIEW_SPEFS) $(VIEW_LIBS) \
	$(VIEW_BASE)_func.sdc $(VIEW_BASE)_shift.sdc $(VIEW_BASE)_model.sdc $(VIEW_BASE)_pins.txt

.PHONY: views-one model-corners-fault pin-file pin-compare pin-compare-fault

# Each view is read back: the LEF in OpenROAD and every Liberty file in OpenSTA.
# Every clock-to-output delay of the timing models must fall from the slow
# model to the typical and to the fast one (scripts/model_corners.py), which
# a model written with another corner's delays fails.
views-one: $(VIEW_FILES)
	{ echo 'read_lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef'; \
	  echo 'read_lef $(VIEW_BASE).lef'; \
	  echo 'foreach master [[lindex [[ord::get_db] getLibs] end] getMasters] {'; \
	  echo '  puts "lef [$$master getName]: [llength [$$master getMTerms]] pins"'; \
	  echo '}'; } > $(VIEW_OUT)/logs/read_lef.tcl
	$(OPENROAD) $(VIEW_OUT)/logs/read_lef.tcl > $(VIEW_OUT)/logs/read_lef.log 2>&1 || { cat $(VIEW_OUT)/logs/read_lef.log; exit 1; }
	for model in $(VIEW_LIBS); do \
	  echo "read_liberty $$model"; \
	  echo "puts \"liberty $$model: [llength [get_lib_pins $$(basename $$model .lib)/*/*]] pins\""; \
	done > $(VIEW_OUT)/logs/read_liberty.tcl
	sta -no_init -no_splash -exit $(VIEW_OUT)/logs/read_liberty.tcl > $(VIEW_OUT)/logs/read_liberty.log 2>&1 || { cat $(VIEW_OUT)/logs/read_liberty.log; exit 1; }
	! grep -i 'warning\|error' $(VIEW_OUT)/logs/read_lef.log $(VIEW_OUT)/logs/read_liberty.log
	python3 scripts/model_corners.py $(VIEW_BASE)_slow.lib $(VIEW_BASE)_typical.lib $(VIEW_BASE)_fast.lib > $(VIEW_OUT)/logs/model_corners.log || { cat $(VIEW_OUT)/logs/model_corners.log; exit 1; }
	grep -h '^views\|^model\|^lef\|^liberty' $(VIEW_OUT)/logs/*.log

$(VIEW_DB_STAMP): FORCE
	$(call stamp,$(VIEW_BUILD)/final.odb,$(VIEW_NAME))

$(VIEW_GDS_STAMP): FORCE
	$(call stamp,$(VIEW_BUILD)/final.gds,$(VIEW_NAME))

# LAYOUT, NETLIST, ABSTRACT AND PARASITICS
$(VIEW_BASE).gds: $(VIEW_GDS_STAMP)
	cp $(VIEW_BUILD)/final.gds $@

$(VIEW_BASE).lef $(VIEW_BASE).v $(VIEW_SPEFS) &: $(VIEW_DB_STAMP) flow/views.tcl
	$(VIEW_ENV) $(OPENROAD) flow/views.tcl > $(VIEW_OUT)/logs/views.log 2>&1 || { tail -20 $(VIEW_OUT)/logs/views.log; exit 1; }

# CONSTRAINTS
# Each mode's constraints as the timer reads them on the final layout.
$(VIEW_BASE)_func.sdc: $(VIEW_FUNC_SDC) $(VIEW_DB_STAMP) flow/view_sdc.tcl
	@mkdir -p $(@D)
	VIEW_BUILD=$(VIEW_BUILD) VIEW_MODE_SDC=$< VIEW_SDC=$@ $(OPENROAD) flow/view_sdc.tcl > $(VIEW_OUT)/logs/sdc_func.log 2>&1 || { tail -20 $(VIEW_OUT)/logs/sdc_func.log; exit 1; }

$(VIEW_BASE)_shift.sdc: $(VIEW_SHIFT_SDC) $(VIEW_DB_STAMP) flow/view_sdc.tcl
	@mkdir -p $(@D)
	VIEW_BUILD=$(VIEW_BUILD) VIEW_MODE_SDC=$< VIEW_SDC=$@ $(OPENROAD) flow/view_sdc.tcl > $(VIEW_OUT)/logs/sdc_shift.log 2>&1 || { tail -20 $(VIEW_OUT)/logs/sdc_shift.log; exit 1; }

# Both constraint views follow the final database. In a views folder whose
# views are newer than their sources, a dry run must still list both, since
# the database stamp is remade first. It must not on a copy of this file whose
# constraint rules leave the stamp out.
VIEW_STAMP_CHECK := build/flow/fault/view_stamp
.PHONY: views-stamp-check
views-stamp-check:
	rm -rf $(VIEW_STAMP_CHECK)
	@mkdir -p $(VIEW_STAMP_CHECK)/views/logs
	sed 's|^include flow/views.mk|include $(VIEW_STAMP_CHECK)/views.mk|' Makefile > $(VIEW_STAMP_CHECK)/Makefile
	sed '/^$$(VIEW_BASE)_\(func\|shift\).sdc:/s| $$(VIEW_DB_STAMP)||' flow/views.mk > $(VIEW_STAMP_CHECK)/views.mk
	! cmp -s flow/views.mk $(VIEW_STAMP_CHECK)/views.mk
	touch -d '1 hour ago' $(VIEW_STAMP_CHECK)/views/logs/database.stamp
	touch $(VIEW_STAMP_CHECK)/views/ranger_func.sdc $(VIEW_STAMP_CHECK)/views/ranger_shift.sdc
	$(MAKE) -n --no-print-directory VIEW_OUT=$(VIEW_STAMP_CHECK)/views $(VIEW_STAMP_CHECK)/views/ranger_func.sdc \
	  $(VIEW_STAMP_CHECK)/views/ranger_shift.sdc > $(VIEW_STAMP_CHECK)/dry_run.log
	grep -c 'VIEW_SDC=$(VIEW_STAMP_CHECK)/views/ranger_\(func\|shift\).sdc' $(VIEW_STAMP_CHECK)/dry_run.log | grep -qx 2
	$(MAKE) -n --no-print-directory -f $(VIEW_STAMP_CHECK)/Makefile VIEW_OUT=$(VIEW_STAMP_CHECK)/views \
	  $(VIEW_STAMP_CHECK)/views/ranger_func.sdc $(VIEW_STAMP_CHECK)/views/ranger_shift.sdc > $(VIEW_STAMP_CHECK)/dry_run_fault.log
	! grep 'VIEW_SDC=' $(VIEW_STAMP_CHECK)/dry_run_fault.log
	@echo "views-stamp-check: both constraint views follow the database stamp, and the copy without it fails"

# The timing models are written from the functional constraints without
# their driving cells and loads. The model writer would add the driver's delay
# at every input, clock ports included, to the arcs, and would give res_ready
# the 30 fF of outside load as its own capacitance.
$(VIEW_BASE)_model.sdc: $(VIEW_FUNC_SDC) flow/views.mk
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*\(set_driving_cell\|set_load\)' $< > $@
	! grep -n 'set_driving_cell\|set_load' $@

# TIMING MODELS
# One OpenROAD session a corner, each with only its own Liberty files.
$(VIEW_BASE)_%.lib: $(VIEW_BASE)_%.spef $(VIEW_BASE)_model.sdc flow/timing_model.tcl flow/setup.tcl
	VIEW_CORNER=$* $(VIEW_ENV) $(OPENROAD) flow/timing_model.tcl > $(VIEW_OUT)/logs/model_$*.log 2>&1 || { tail -20 $(VIEW_OUT)/logs/model_$*.log; exit 1; }

# The comparison must fail when the slow model stands in for the fast one.
model-corners-fault: $(VIEW_LIBS)
	! python3 scripts/model_corners.py $(VIEW_BASE)_slow.lib $(VIEW_BASE)_typical.lib $(VIEW_BASE)_slow.lib > $(VIEW_OUT)/logs/model_corners_fault.log
	grep -q '^FAIL .* fast ' $(VIEW_OUT)/logs/model_corners_fault.log
	tail -n 1 $(VIEW_OUT)/logs/model_corners_fault.log

# PIN PLACEMENT
pin-file: $(VIEW_BUILD)/pins.txt

$(VIEW_BUILD)/pins.txt: $(VIEW_DB_STAMP) scripts/pin_placement.tcl
	PIN_DB=$(VIEW_BUILD)/final.odb PIN_FILE=$@ $(OPENROAD) scripts/pin_placement.tcl > $(VIEW_OUT)/logs/pins.log 2>&1 || { cat $(VIEW_OUT)/logs/pins.log; exit 1; }

$(VIEW_BASE)_pins.txt: $(VIEW_BUILD)/pins.txt
	cp $< $@

# Both revisions' floorplans place every pin where $(PIN_PLACEMENT) has it.
# The file is written again only from a database named on the command line,
# and its first line says which, as in
#   make pin-placement PIN_DB=... PIN_ORIGIN="the final database of release 1.2"
# A file that fails the clock pin clearance does not replace it.
.PHONY: pin-placement
pin-placement:
	test -f "$(PIN_DB)" || { echo "pin-placement: PIN_DB names no database"; exit 1; }
	test -n "$(PIN_ORIGIN)" || { echo "pin-placement: PIN_ORIGIN must say where the database comes from"; exit 1; }
	@mkdir -p build/flow
	PIN_DB="$(PIN_DB)" PIN_FILE=build/flow/pins.txt PIN_ORIGIN="$(PIN_ORIGIN)" $(OPENROAD) scripts/pin_placement.tcl > build/flow/pin_placement.log 2>&1 || { cat build/flow/pin_placement.log; exit 1; }
	$(PYTHON_EXE) scripts/pin_clearance.py $(TECH_LEF) build/flow/pins.txt $(CLOCK_PORTS)
	mv build/flow/pins.txt $(PIN_PLACEMENT)
	@echo "pin-placement: $$(($$(grep -vc '^#' $(PIN_PLACEMENT)) - 1)) ports in $(PIN_PLACEMENT)"

# Lines starting with # are comments. Every other line must match.
define compare_pins
test -s $(1) && test -s $(2) && \
if ! found=$$(diff <(grep -v '^#' $(1)) <(grep -v '^#' $(2))); then \
  echo "FAIL pin placement of $(1) and $(2) differs at"; \
  echo "$$found" | awk '/^[<>]/ && !seen[$$2]++ && shown++ < 10 { print "  " $$2 }'; \
  exit 1; \
fi; \
echo "pass $$(grep -vc '^#' $(1)) lines alike in $(1) and $(2)"
endef

PINS_A ?= build/ranger/pins.txt
PINS_B ?= build/ranger_dual/pins.txt
pin-compare:
	@$(call compare_pins,$(PINS_A),$(PINS_B))

# The comparison must pass on the committed pin placement against itself,
# and fail on a copy of a few of its lines with res_valid moved, naming that
# port and no other.
PIN_FAULT_DIR := $(VIEW_OUT)/pin_fault
PINS_MOVED ?= tests/cases/pins_moved.txt
pin-compare-fault: $(PIN_PLACEMENT)
	@mkdir -p $(PIN_FAULT_DIR)
	@$(call compare_pins,$<,$<)
	awk 'NR == FNR { if (!/^#/) keep[$$1]; next } $$1 in keep' $(PINS_MOVED) $< > $(PIN_FAULT_DIR)/pins.txt
	! ( $(call compare_pins,$(PIN_FAULT_DIR)/pins.txt,$(PINS_MOVED)) ) > $(PIN_FAULT_DIR)/compare.log
	cat $(PIN_FAULT_DIR)/compare.log
	test "$$(grep '^  ' $(PIN_FAULT_DIR)/compare.log)" = "  res_valid"

# CLOCK PIN CLEARANCE
# Two free tracks on either side of each clock pin, on its layer and edge,
# for the clock roots' double spacing (scripts/pin_clearance.py). The
# check runs on the pin file of the final database, and on two cases of the
# project's own: one it must pass and one it must fail.
TECH_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
CLOCK_PORTS := clk_core clk_bus clk_reg
.PHONY: pin-clearance pin-clearance-fault
pin-clearance: $(VIEW_BUILD)/pins.txt
	$(PYTHON_EXE) scripts/pin_clearance.py $(TECH_LEF) $< $(CLOCK_PORTS)

# The committed pin placement, before any layout is built.
.PHONY: pin-placement-clearance
pin-placement-clearance:
	$(PYTHON_EXE) scripts/pin_clearance.py $(TECH_LEF) $(PIN_PLACEMENT) $(CLOCK_PORTS)

pin-clearance-fault:
	@mkdir -p $(FAULT_DIR)
	$(PYTHON_EXE) scripts/pin_clearance.py $(TECH_LEF) tests/cases/pins_clock_clear.txt clk_a clk_b
	! $(PYTHON_EXE) scripts/pin_clearance.py $(TECH_LEF) tests/cases/pins_clock_crowded.txt clk_a clk_b > $(FAULT_DIR)/pin_clearance.log
	cat $(FAULT_DIR)/pin_clearance.log
	grep -q 'clk_b (west, Metal3): data\[4\] at 0.840 um' $(FAULT_DIR)/pin_clearance.log

# CLOCK INSERTION OF BOTH REVISIONS
# Each clock's minimum and maximum insertion delay in the two revisions'
# timing models at every corner, and their difference, from the views as they
# stand (scripts/clock_insertion.py).
MODELS_A ?= $(BASE_DIR)/views/ranger
MODELS_B ?= $(DUAL_DIR)/views/ranger_dual
CLOCK_MODELS ?= build/clock/models.rpt
.PHONY: clock-models
clock-models:
	@mkdir -p $(dir $(CLOCK_MODELS))
	python3 scripts/clock_insertion.py $(MODELS_A) $(MODELS_B) > $(CLOCK_MODELS) || { cat $(CLOCK_MODELS); rm -f $(CLOCK_MODELS); exit 1; }
	cat $(CLOCK_MODELS)
