SDCS := $(VIEWS_BUILD)/$(TOP)_func.sdc $(VIEWS_BUILD)/$(TOP)_shift.sdc

# the block's SDC by mode
$(VIEWS_BUILD)/$(TOP)_func.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_BUILD)/$(TOP)_shift.sdc: $(SHIFT_SDC)
	@mkdir -p $(@D)
	cp $< $@

faults-sdc:
