MODES := func shift
LIBERTY := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(VIEWS_BUILD)/$(TOP)_$(mode)_$(corner).lib))
CHECK := $(foreach mode,$(MODES),$(VIEWS_BUILD)/liberty_$(mode)_check.txt)

# Constraints of the model: the mode's SDC without its drivers and loads. A
# driver on the clock port would go into every arc, and a load read before
# the model is made stays in its clock-to-output.
define model_sdc
	@mkdir -p $(@D)
	@for command in set_driving_cell set_load; do \
	  count=$$(grep -c "^$$command " $<); \
	  if [ "$$count" -ne 1 ]; then echo "views: $< has $$count $$command lines, the model SDC expects one" >&2; exit 1; fi; \
	done
	grep -v -e '^set_driving_cell ' -e '^set_load ' $< > $@
endef

$(VIEWS_WORK)/model_func.sdc: $(FUNC_SDC)
	$(model_sdc)

$(VIEWS_WORK)/model_shift.sdc: $(SHIFT_SDC)
	$(model_sdc)

# Constraints of the comparison: port delays of 0 from the clock port, set by
# compare.tcl, in place of the budgets
define compare_sdc
	@mkdir -p $(@D)
	@for command in set_driving_cell set_input_delay set_output_delay; do \
	  if ! grep -q "^$$command " $<; then echo "views: $< has no $$command line" >&2; exit 1; fi; \
	done
	grep -v -e '^set_driving_cell ' -e '^set_input_delay ' -e '^set_output_delay ' $< > $@
endef

$(VIEWS_WORK)/compare_func.sdc: $(FUNC_SDC)
	$(compare_sdc)

$(VIEWS_WORK)/compare_shift.sdc: $(SHIFT_SDC)
	$(compare_sdc)

# Liberty, each mode and corner in a session of its own
LIBERTY_INPUTS := $(LAYOUT_ODB) $(VIEWS_DIR)/liberty.tcl $(SETTINGS)
liberty_model = $(call run,liberty_$(1)_$*,MODE=$(1) CORNER=$* SPEF=$< MODEL_SDC=$(VIEWS_WORK)/model_$(1).sdc LIBERTY=$@ \
  $(OPENROAD) -exit -no_init $(VIEWS_DIR)/liberty.tcl)

$(VIEWS_BUILD)/$(TOP)_func_%.lib: $(VIEWS_BUILD)/$(TOP)_%.spef $(VIEWS_WORK)/model_func.sdc $(LIBERTY_INPUTS)
	$(call liberty_model,func)

$(VIEWS_BUILD)/$(TOP)_shift_%.lib: $(VIEWS_BUILD)/$(TOP)_%.spef $(VIEWS_WORK)/model_shift.sdc $(LIBERTY_INPUTS)
	$(call liberty_model,shift)

# The block's own STA: port groups and clock insertion delay
COMPARE_INPUTS := $(LAYOUT_ODB) $(VIEWS_DIR)/compare.tcl $(SETTINGS)
compare_sta = $(call run,compare_$(1)_$*,MODE=$(1) CORNER=$* SPEF=$< COMPARE_SDC=$(VIEWS_WORK)/compare_$(1).sdc COMPARE_TSV=$@ \
  $(OPENROAD) -exit -no_init $(VIEWS_DIR)/compare.tcl)

$(VIEWS_WORK)/compare_func_%.tsv: $(VIEWS_BUILD)/$(TOP)_%.spef $(VIEWS_WORK)/compare_func.sdc $(COMPARE_INPUTS)
	$(call compare_sta,func)

$(VIEWS_WORK)/compare_shift_%.tsv: $(VIEWS_BUILD)/$(TOP)_%.spef $(VIEWS_WORK)/compare_shift.sdc $(COMPARE_INPUTS)
	$(call compare_sta,shift)

# Liberty against the block's own STA, by mode
views_of = $(foreach corner,$(CORNERS),$(corner):$(VIEWS_BUILD)/$(TOP)_$(1)_$(corner).lib:$(VIEWS_WORK)/compare_$(1)_$(corner).tsv)
inputs_of = $(foreach corner,$(CORNERS),$(VIEWS_BUILD)/$(TOP)_$(1)_$(corner).lib $(VIEWS_WORK)/compare_$(1)_$(corner).tsv)

$(VIEWS_BUILD)/liberty_func_check.txt: $(call inputs_of,func) $(VIEWS_DIR)/compare.py
	$(PYTHON_EXE) $(VIEWS_DIR)/compare.py func $(FUNC_SDC) $@ $(call views_of,func)

$(VIEWS_BUILD)/liberty_shift_check.txt: $(call inputs_of,shift) $(VIEWS_DIR)/compare.py
	$(PYTHON_EXE) $(VIEWS_DIR)/compare.py shift $(SHIFT_SDC) $@ $(call views_of,shift)

# Each comparison must reject the fast model given as the slow one, the shift
# comparison an arc on scan_en, and the model SDC rule an SDC without set_load.
faults-liberty: $(call inputs_of,func) $(call inputs_of,shift)
	@rm -rf $(FAULTS)/liberty && mkdir -p $(FAULTS)/liberty
	$(PYTHON_EXE) $(VIEWS_DIR)/compare.py func $(FUNC_SDC) $(FAULTS)/liberty/liberty_func_check.txt \
	  $(SLOW):$(VIEWS_BUILD)/$(TOP)_func_$(FAST).lib:$(VIEWS_WORK)/compare_func_$(SLOW).tsv > $(FAULTS)/liberty/compare_func.log 2>&1 || true
	grep -q 'compare: FAIL' $(FAULTS)/liberty/compare_func.log
	grep -q 'FAIL: $(SLOW): stave_valid setup: model' $(FAULTS)/liberty/compare_func.log
	$(PYTHON_EXE) $(VIEWS_DIR)/compare.py shift $(SHIFT_SDC) $(FAULTS)/liberty/liberty_shift_check.txt \
	  $(SLOW):$(VIEWS_BUILD)/$(TOP)_shift_$(FAST).lib:$(VIEWS_WORK)/compare_shift_$(SLOW).tsv > $(FAULTS)/liberty/compare_shift.log 2>&1 || true
	grep -q 'compare: FAIL' $(FAULTS)/liberty/compare_shift.log
	grep -q 'FAIL: $(SLOW): scan_in\[0\] setup: model' $(FAULTS)/liberty/compare_shift.log
	awk '{ print } /pin\("scan_en"\)/ { print "      timing() { related_pin : \"clk_dsp\"; timing_type : setup_rising; }" }' \
	  $(VIEWS_BUILD)/$(TOP)_shift_$(SLOW).lib > $(FAULTS)/liberty/scan_en_arc.lib
	$(PYTHON_EXE) $(VIEWS_DIR)/compare.py shift $(SHIFT_SDC) $(FAULTS)/liberty/liberty_scan_en_check.txt \
	  $(SLOW):$(FAULTS)/liberty/scan_en_arc.lib:$(VIEWS_WORK)/compare_shift_$(SLOW).tsv > $(FAULTS)/liberty/compare_scan_en.log 2>&1 || true
	grep -q 'FAIL: $(SLOW): scan_en is held at 1 by case analysis but is timed in the model' $(FAULTS)/liberty/compare_scan_en.log
	grep -v '^set_load ' $(FUNC_SDC) > $(FAULTS)/liberty/no_load.sdc
	! $(MAKE) --no-print-directory $(FAULTS)/liberty/model_func.sdc FUNC_SDC=$(FAULTS)/liberty/no_load.sdc VIEWS_WORK=$(FAULTS)/liberty 2> $(FAULTS)/liberty/sdc.log
	grep -q 'has 0 set_load lines' $(FAULTS)/liberty/sdc.log
