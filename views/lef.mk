LEF := $(VIEWS_BUILD)/$(TOP).lef

# abstract
$(LEF): $(LAYOUT_ODB) $(VIEWS_DIR)/lef.tcl $(SETTINGS)
	$(call run,lef,LEF=$@ LEF_REPORT=$(VIEWS_BUILD)/$(TOP)_lef.txt $(OPENROAD) -exit -no_init $(VIEWS_DIR)/lef.tcl)

faults-lef: $(LAYOUT_ODB)
	@rm -rf $(FAULTS)/lef && mkdir -p $(FAULTS)/lef
	sed 's/^  stave    west /  stave    east /' $(SETTINGS) > $(FAULTS)/lef/settings.tcl
	grep -q '^  stave    east ' $(FAULTS)/lef/settings.tcl
	FLOW_DIR=$(FAULTS)/lef LEF=$(FAULTS)/lef/$(TOP).lef LEF_REPORT=$(FAULTS)/lef/lef.txt \
	  $(OPENROAD) -exit -no_init $(VIEWS_DIR)/lef.tcl > $(FAULTS)/lef/lef.log 2>&1 || true
	grep -q 'FAIL: pin stave_valid is off the east edge' $(FAULTS)/lef/lef.txt
	test ! -e $(FAULTS)/lef/$(TOP).lef
