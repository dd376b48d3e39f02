LEF := $(VIEWS_BUILD)/$(TOP).lef
SIGNOFF_CONFIG ?= $(ROOT)/signoff/aoa.toml
export SIGNOFF_CONFIG

# abstract
$(LEF): $(LAYOUT_ODB) $(VIEWS_DIR)/lef.tcl $(SETTINGS) $(SIGNOFF_CONFIG)
	$(call run,lef,LEF=$@ LEF_REPORT=$(VIEWS_BUILD)/$(TOP)_lef.txt $(OPENROAD) -exit -no_init $(VIEWS_DIR)/lef.tcl)

# A pin off its edge, pins without antenna figures, and an unread input that
# is connected, each in a run of its own.
faults-lef: $(LAYOUT_ODB) $(LEF)
	@rm -rf $(FAULTS)/lef && mkdir -p $(FAULTS)/lef/edge $(FAULTS)/lef/antenna $(FAULTS)/lef/unread
	sed 's/^  stave    west /  stave    east /' $(SETTINGS) > $(FAULTS)/lef/edge/settings.tcl
	grep -q '^  stave    east ' $(FAULTS)/lef/edge/settings.tcl
	FLOW_DIR=$(FAULTS)/lef/edge LEF=$(FAULTS)/lef/edge/$(TOP).lef LEF_REPORT=$(FAULTS)/lef/edge/lef.txt \
	  $(OPENROAD) -exit -no_init $(VIEWS_DIR)/lef.tcl > $(FAULTS)/lef/edge/lef.log 2>&1 || true
	grep -q 'FAIL: pin stave_valid is off the east edge' $(FAULTS)/lef/edge/lef.txt
	test ! -e $(FAULTS)/lef/edge/$(TOP).lef
	awk '/^  PIN / { pin = $$2 } !((pin == "cfg_req" && /ANTENNA(MODEL|GATEAREA) /) || (pin == "angle_last" && /ANTENNADIFFAREA /))' \
	  $(LEF) > $(FAULTS)/lef/antenna/doctored.lef
	test $$(diff $(LEF) $(FAULTS)/lef/antenna/doctored.lef | grep -c '^<') -eq 3
	CHECK_LEF=$(FAULTS)/lef/antenna/doctored.lef LEF=$(FAULTS)/lef/antenna/$(TOP).lef LEF_REPORT=$(FAULTS)/lef/antenna/lef.txt \
	  $(OPENROAD) -exit -no_init $(VIEWS_DIR)/lef.tcl > $(FAULTS)/lef/antenna/lef.log 2>&1 || true
	grep -q 'FAIL: input pin cfg_req has no ANTENNAGATEAREA' $(FAULTS)/lef/antenna/lef.txt
	grep -q 'FAIL: output pin angle_last has no ANTENNADIFFAREA' $(FAULTS)/lef/antenna/lef.txt
	test ! -e $(FAULTS)/lef/antenna/$(TOP).lef
	sed 's/"cfg_wdata\[3\]"/"cfg_wdata[2]"/' $(SIGNOFF_CONFIG) > $(FAULTS)/lef/unread/aoa.toml
	grep -q '"cfg_wdata\[2\]"' $(FAULTS)/lef/unread/aoa.toml
	SIGNOFF_CONFIG=$(FAULTS)/lef/unread/aoa.toml CHECK_LEF=$(LEF) LEF=$(FAULTS)/lef/unread/$(TOP).lef \
	  LEF_REPORT=$(FAULTS)/lef/unread/lef.txt $(OPENROAD) -exit -no_init $(VIEWS_DIR)/lef.tcl > $(FAULTS)/lef/unread/lef.log 2>&1 || true
	grep -q 'FAIL: unread input cfg_wdata\[2\] connects to 1 cell pins' $(FAULTS)/lef/unread/lef.txt
	grep -q 'FAIL: input pin cfg_wdata\[3\] has no ANTENNAGATEAREA' $(FAULTS)/lef/unread/lef.txt
	test ! -e $(FAULTS)/lef/unread/$(TOP).lef
