SDC_CASES := $(foreach mode,func shift,$(foreach corner,$(CORNERS),$(mode)_$(corner)))
SDC_VIEWS := $(foreach case,$(SDC_CASES),$(VIEWS_BUILD)/$(TOP)_$(case).sdc)
SDC_REPORT := $(VIEWS_BUILD)/$(TOP)_sdc_check.txt
SDCS := $(SDC_VIEWS) $(SDC_REPORT)
SDC_func := $(FUNC_SDC)
SDC_shift := $(SHIFT_SDC)
SDC_HELPER := /opt/signoff/sdc.tcl
STA ?= sta

# mode and corner of a case such as func_slow_1p08V_125C
sdc_mode = $(firstword $(subst _, ,$(1)))
sdc_corner = $(patsubst $(call sdc_mode,$(1))_%,%,$(1))

# views, a session for each mode and corner
$(VIEWS_BUILD)/$(TOP)_%.sdc: $(SPEFS) $(FUNC_SDC) $(SHIFT_SDC) $(SDC_HELPER) $(LAYOUT_ODB) $(VIEWS_DIR)/sdc.tcl $(SETTINGS)
	$(call run,sdc_$*,MODE=$(call sdc_mode,$*) CORNER=$(call sdc_corner,$*) PROJECT_SDC=$(SDC_$(call sdc_mode,$*)) \
	  SPEF=$(VIEWS_BUILD)/$(TOP)_$(call sdc_corner,$*).spef VIEW_SDC=$@ $(OPENROAD) -exit -no_init $(VIEWS_DIR)/sdc.tcl)

# worst slacks of each view in sta on the netlist
$(VIEWS_WORK)/sdc_view_%.tsv: $(VIEWS_BUILD)/$(TOP)_%.sdc $(NETLISTS) $(SPEFS) $(VIEWS_DIR)/sdc_check.tcl $(SETTINGS)
	$(call run,sdc_view_$*,CORNER=$(call sdc_corner,$*) SDC=$< NETLIST=$(VIEWS_BUILD)/$(TOP).v \
	  SPEF=$(VIEWS_BUILD)/$(TOP)_$(call sdc_corner,$*).spef SLACKS=$@ $(STA) -no_init -exit $(VIEWS_DIR)/sdc_check.tcl)

# and of the project's SDC, read as sign-off reads it
$(VIEWS_WORK)/sdc_project_%.tsv: $(SPEFS) $(FUNC_SDC) $(SHIFT_SDC) $(SDC_HELPER) $(LAYOUT_ODB) $(VIEWS_DIR)/sdc_check.tcl $(SETTINGS)
	$(call run,sdc_project_$*,CORNER=$(call sdc_corner,$*) SDC=$(SDC_$(call sdc_mode,$*)) \
	  SPEF=$(VIEWS_BUILD)/$(TOP)_$(call sdc_corner,$*).spef SLACKS=$@ $(OPENROAD) -exit -no_init $(VIEWS_DIR)/sdc_check.tcl)

# make deletes the report of a failed check, whose lines stay in logs/sdc_check.log
$(SDC_REPORT): $(SDC_VIEWS) $(foreach case,$(SDC_CASES),$(VIEWS_WORK)/sdc_view_$(case).tsv $(VIEWS_WORK)/sdc_project_$(case).tsv) $(VIEWS_DIR)/sdc_compare.py
	$(call run,sdc_check,$(PYTHON_EXE) $(VIEWS_DIR)/sdc_compare.py $@ \
	  $(foreach case,$(SDC_CASES),$(call sdc_mode,$(case)):$(call sdc_corner,$(case)):$(VIEWS_BUILD)/$(TOP)_$(case).sdc:$(VIEWS_WORK)/sdc_view_$(case).tsv:$(VIEWS_WORK)/sdc_project_$(case).tsv))

# faults in the functional view at the slow corner: a source line, a
# variable left in and one output delay 10 ps short
SDC_FAULT_CASE := func_$(SLOW)
SDC_FAULT_VIEW := $(VIEWS_BUILD)/$(TOP)_$(SDC_FAULT_CASE).sdc
faults-sdc: $(SDC_FAULT_VIEW) $(VIEWS_WORK)/sdc_project_$(SDC_FAULT_CASE).tsv $(NETLISTS) $(SPEFS)
	@rm -rf $(FAULTS)/sdc && mkdir -p $(FAULTS)/sdc
	sed '1a source $(SDC_HELPER)' $(SDC_FAULT_VIEW) > $(FAULTS)/sdc/sourced.sdc
	sed '0,/-clock clk_dsp -max/s//-clock $$dsp -max/' $(SDC_FAULT_VIEW) > $(FAULTS)/sdc/variable.sdc
	grep -qF '$$dsp' $(FAULTS)/sdc/variable.sdc
	awk '!done && /^set_output_delay -clock clk_dsp -max .*stave_ready/ { $$5 = sprintf("%.6f", $$5 - 0.010); done = 1 } 1' \
	  $(SDC_FAULT_VIEW) > $(FAULTS)/sdc/delay.sdc
	test $$(diff $(SDC_FAULT_VIEW) $(FAULTS)/sdc/delay.sdc | grep -c '^>') -eq 1
	for fault in sourced variable delay; do \
	  CORNER=$(SLOW) SDC=$(FAULTS)/sdc/$$fault.sdc NETLIST=$(VIEWS_BUILD)/$(TOP).v SPEF=$(VIEWS_BUILD)/$(TOP)_$(SLOW).spef \
	    SLACKS=$(FAULTS)/sdc/$$fault.tsv $(STA) -no_init -exit $(VIEWS_DIR)/sdc_check.tcl > $(FAULTS)/sdc/$$fault.log 2>&1; \
	  ! $(PYTHON_EXE) $(VIEWS_DIR)/sdc_compare.py $(FAULTS)/sdc/$$fault.txt \
	    func:$(SLOW):$(FAULTS)/sdc/$$fault.sdc:$(FAULTS)/sdc/$$fault.tsv:$(VIEWS_WORK)/sdc_project_$(SDC_FAULT_CASE).tsv \
	    > $(FAULTS)/sdc/$$fault.out || exit 1; \
	  grep -qx 'sdc: FAIL' $(FAULTS)/sdc/$$fault.txt || exit 1; \
	done
	grep -q 'FAIL: .*/sourced.sdc: line 2 holds `source`' $(FAULTS)/sdc/sourced.txt
	grep -qF 'holds a Tcl variable ($$dsp)' $(FAULTS)/sdc/variable.txt
	grep -q 'FAIL: func $(SLOW): stave link out setup: .* ps apart' $(FAULTS)/sdc/delay.txt
	@grep -h 'FAIL' $(FAULTS)/sdc/sourced.txt $(FAULTS)/sdc/variable.txt $(FAULTS)/sdc/delay.txt
