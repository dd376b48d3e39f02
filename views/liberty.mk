LIBERTY := $(foreach corner,$(CORNERS),$(VIEWS_BUILD)/$(TOP)_$(corner).lib)
CHECK := $(VIEWS_BUILD)/liberty_check.txt

# Constraints of the model: the functional SDC without its drivers and
# loads. A driver on the clock port would go into every arc, and a load read
# before the model is made stays in its clock-to-output.
$(VIEWS_WORK)/model_func.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	@for command in set_driving_cell set_load; do \
	  count=$$(grep -c "^$$command " $<); \
	  if [ "$$count" -ne 1 ]; then echo "views: $< has $$count $$command lines, the model SDC expects one" >&2; exit 1; fi; \
	done
	grep -v -e '^set_driving_cell ' -e '^set_load ' $< > $@

# Constraints of the comparison: port delays of 0 from the clock port, set by
# compare.tcl, in place of the budgets
$(VIEWS_WORK)/compare_func.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	@for command in set_driving_cell set_input_delay set_output_delay; do \
	  if ! grep -q "^$$command " $<; then echo "views: $< has no $$command line" >&2; exit 1; fi; \
	done
	grep -v -e '^set_driving_cell ' -e '^set_input_delay ' -e '^set_output_delay ' $< > $@

# Liberty, each corner in a session of its own
$(VIEWS_BUILD)/$(TOP)_%.lib: $(VIEWS_BUILD)/$(TOP)_%.spef $(VIEWS_WORK)/model_func.sdc $(LAYOUT_ODB) $(VIEWS_DIR)/liberty.tcl $(SETTINGS)
	$(call run,liberty_$*,CORNER=$* SPEF=$< MODEL_SDC=$(VIEWS_WORK)/model_func.sdc LIBERTY=$@ \
	  $(OPENROAD) -exit -no_init $(VIEWS_DIR)/liberty.tcl)

# Liberty against the block's own STA, port groups and clock insertion delay
$(VIEWS_WORK)/compare_%.tsv: $(VIEWS_BUILD)/$(TOP)_%.spef $(VIEWS_WORK)/compare_func.sdc $(LAYOUT_ODB) $(VIEWS_DIR)/compare.tcl $(SETTINGS)
	$(call run,compare_$*,CORNER=$* SPEF=$< COMPARE_SDC=$(VIEWS_WORK)/compare_func.sdc COMPARE_TSV=$@ \
	  $(OPENROAD) -exit -no_init $(VIEWS_DIR)/compare.tcl)

$(CHECK): $(LIBERTY) $(foreach corner,$(CORNERS),$(VIEWS_WORK)/compare_$(corner).tsv) $(VIEWS_DIR)/compare.py
	$(PYTHON_EXE) $(VIEWS_DIR)/compare.py $(FUNC_SDC) $@ \
	  $(foreach corner,$(CORNERS),$(corner):$(VIEWS_BUILD)/$(TOP)_$(corner).lib:$(VIEWS_WORK)/compare_$(corner).tsv)


faults-liberty: $(LIBERTY) $(foreach corner,$(CORNERS),$(VIEWS_WORK)/compare_$(corner).tsv)
	@rm -rf $(FAULTS)/liberty && mkdir -p $(FAULTS)/liberty
	$(PYTHON_EXE) $(VIEWS_DIR)/compare.py $(FUNC_SDC) $(FAULTS)/liberty/liberty_check.txt \
	  $(SLOW):$(VIEWS_BUILD)/$(TOP)_$(FAST).lib:$(VIEWS_WORK)/compare_$(SLOW).tsv > $(FAULTS)/liberty/compare.log 2>&1 || true
	grep -q 'compare: FAIL' $(FAULTS)/liberty/compare.log
	grep -q 'FAIL: $(SLOW): stave_valid setup: model' $(FAULTS)/liberty/compare.log
	grep -v '^set_load ' $(FUNC_SDC) > $(FAULTS)/liberty/no_load.sdc
	! $(MAKE) --no-print-directory $(FAULTS)/liberty/model_func.sdc FUNC_SDC=$(FAULTS)/liberty/no_load.sdc VIEWS_WORK=$(FAULTS)/liberty 2> $(FAULTS)/liberty/sdc.log
	grep -q 'has 0 set_load lines' $(FAULTS)/liberty/sdc.log
