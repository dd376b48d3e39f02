# Views of aoa_top for the chip, from the final layout of make signoff
# make -C views from the repository's root; FLOW_BUILD names another run.

VIEWS_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
ROOT := $(abspath $(VIEWS_DIR)/..)
FLOW_DIR := $(ROOT)/flow
FLOW_BUILD ?= $(ROOT)/build/flow
VIEWS_BUILD ?= $(ROOT)/build/views
VIEWS_WORK := $(VIEWS_BUILD)/work
THREADS ?= 2
OPENROAD ?= openroad
PYTHON_EXE ?= python3
SHELL := /bin/bash

TOP := aoa_top
SLOW := slow_1p08V_125C
FAST := fast_1p32V_m40C
CORNERS := $(SLOW) $(FAST)
FUNC_SDC := $(ROOT)/constraints/aoa_func.sdc
SHIFT_SDC := $(ROOT)/constraints/aoa_shift.sdc
LAYOUT_ODB := $(FLOW_BUILD)/final.odb
SETTINGS := $(FLOW_DIR)/settings.tcl
MACROS = $(shell echo 'source $(SETTINGS); puts $$macro_masters' | tclsh)

export FLOW_DIR THREADS TOP SLOW FAST VIEWS_BUILD VIEWS_WORK LAYOUT_ODB

# a step with its log and run time
define run
	@mkdir -p $(VIEWS_BUILD)/logs $(VIEWS_WORK)
	@echo "$(1): $(VIEWS_BUILD)/logs/$(1).log"
	@start=$$(date +%s); \
	$(2) > $(VIEWS_BUILD)/logs/$(1).log 2>&1; status=$$?; \
	echo "$(1): $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(VIEWS_BUILD)/logs/times.txt; \
	if [ $$status -ne 0 ]; then tail -20 $(VIEWS_BUILD)/logs/$(1).log; fi; \
	exit $$status
endef

GDS := $(VIEWS_BUILD)/$(TOP).gds
LEF := $(VIEWS_BUILD)/$(TOP).lef
NETLISTS := $(VIEWS_BUILD)/$(TOP).v $(VIEWS_BUILD)/$(TOP).pg.v $(VIEWS_BUILD)/$(TOP)_scan.txt
SPEFS := $(foreach corner,$(CORNERS),$(VIEWS_BUILD)/$(TOP)_$(corner).spef)
LIBERTY := $(foreach corner,$(CORNERS),$(VIEWS_BUILD)/$(TOP)_$(corner).lib)
SDCS := $(VIEWS_BUILD)/$(TOP)_func.sdc $(VIEWS_BUILD)/$(TOP)_shift.sdc
CHECK := $(VIEWS_BUILD)/liberty_check.txt

.PHONY: all gds lef netlist spef liberty sdc check faults clean-views
.DELETE_ON_ERROR:

all: gds lef netlist spef liberty sdc check
gds: $(GDS)
lef: $(LEF)
netlist: $(NETLISTS)
spef: $(SPEFS)
liberty: $(LIBERTY)
sdc: $(SDCS)
check: $(CHECK)

$(FLOW_BUILD)/%:
	@echo "views: $@ is missing; make signoff writes it" >&2
	@exit 1

# GDS with the SRAM layouts, as the flow streamed it
$(GDS): $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/final.def $(LAYOUT_ODB) $(VIEWS_DIR)/gds.py
	$(call run,gds,LAYOUT_GDS=$< LAYOUT_DEF=$(FLOW_BUILD)/final.def GDS=$@ MACROS="$(MACROS)" $(PYTHON_EXE) $(VIEWS_DIR)/gds.py)

# abstract
$(LEF): $(LAYOUT_ODB) $(VIEWS_DIR)/lef.tcl $(SETTINGS)
	$(call run,lef,LEF=$@ LEF_REPORT=$(VIEWS_BUILD)/$(TOP)_lef.txt $(OPENROAD) -exit -no_init $(VIEWS_DIR)/lef.tcl)

# netlists and scan chains
$(NETLISTS) &: $(LAYOUT_ODB) $(FLOW_BUILD)/scan_chains.tsv $(VIEWS_DIR)/netlist.tcl
	$(call run,netlist,SCAN_CHAINS=$(FLOW_BUILD)/scan_chains.tsv $(OPENROAD) -exit -no_init $(VIEWS_DIR)/netlist.tcl)

# parasitics, one extraction for both corners
$(SPEFS) &: $(LAYOUT_ODB) $(VIEWS_DIR)/spef.tcl
	$(call run,spef,$(OPENROAD) -exit -no_init $(VIEWS_DIR)/spef.tcl)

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

# the block's SDC by mode
$(VIEWS_BUILD)/$(TOP)_func.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_BUILD)/$(TOP)_shift.sdc: $(SHIFT_SDC)
	@mkdir -p $(@D)
	cp $< $@

# Liberty against the block's own STA, port groups and clock insertion delay
$(VIEWS_WORK)/compare_%.tsv: $(VIEWS_BUILD)/$(TOP)_%.spef $(VIEWS_WORK)/compare_func.sdc $(LAYOUT_ODB) $(VIEWS_DIR)/compare.tcl $(SETTINGS)
	$(call run,compare_$*,CORNER=$* SPEF=$< COMPARE_SDC=$(VIEWS_WORK)/compare_func.sdc COMPARE_TSV=$@ \
	  $(OPENROAD) -exit -no_init $(VIEWS_DIR)/compare.tcl)

$(CHECK): $(LIBERTY) $(foreach corner,$(CORNERS),$(VIEWS_WORK)/compare_$(corner).tsv) $(VIEWS_DIR)/compare.py
	$(PYTHON_EXE) $(VIEWS_DIR)/compare.py $(FUNC_SDC) $@ \
	  $(foreach corner,$(CORNERS),$(corner):$(VIEWS_BUILD)/$(TOP)_$(corner).lib:$(VIEWS_WORK)/compare_$(corner).tsv)

# Each check of the views must reject a bad input with its own message.
FAULTS := $(VIEWS_BUILD)/faults
faults: $(LIBERTY) $(foreach corner,$(CORNERS),$(VIEWS_WORK)/compare_$(corner).tsv) $(LAYOUT_ODB)
	@rm -rf $(FAULTS) && mkdir -p $(FAULTS)
	sed 's/^  stave    west /  stave    east /' $(SETTINGS) > $(FAULTS)/settings.tcl
	grep -q '^  stave    east ' $(FAULTS)/settings.tcl
	FLOW_DIR=$(FAULTS) LEF=$(FAULTS)/$(TOP).lef LEF_REPORT=$(FAULTS)/lef.txt \
	  $(OPENROAD) -exit -no_init $(VIEWS_DIR)/lef.tcl > $(FAULTS)/lef.log 2>&1 || true
	grep -q 'FAIL: pin stave_valid is off the east edge' $(FAULTS)/lef.txt
	test ! -e $(FAULTS)/$(TOP).lef
	awk -F'\t' 'BEGIN { OFS = "\t" } $$1 == 3 && $$2 == 10 { $$2 = 11; print; next } $$1 == 3 && $$2 == 11 { $$2 = 10 } 1' \
	  $(FLOW_BUILD)/scan_chains.tsv > $(FAULTS)/scan_chains.tsv
	! cmp -s $(FLOW_BUILD)/scan_chains.tsv $(FAULTS)/scan_chains.tsv
	VIEWS_BUILD=$(FAULTS) SCAN_CHAINS=$(FAULTS)/scan_chains.tsv \
	  $(OPENROAD) -exit -no_init $(VIEWS_DIR)/netlist.tcl > $(FAULTS)/netlist.log 2>&1 || true
	grep -q 'FAIL: chain 3: flop 11 is' $(FAULTS)/$(TOP)_scan.txt
	$(PYTHON_EXE) -c "import klayout.db as db; layout = db.Layout(); top = layout.create_cell('$(TOP)'); \
	  top.shapes(layout.layer(8, 0)).insert(db.Box(0, 0, 2000, 2000)); layout.write('$(FAULTS)/bare.gds')"
	LAYOUT_GDS=$(FAULTS)/bare.gds LAYOUT_DEF=$(FLOW_BUILD)/final.def GDS=$(FAULTS)/$(TOP).gds MACROS="$(MACROS)" \
	  $(PYTHON_EXE) $(VIEWS_DIR)/gds.py > $(FAULTS)/gds.log 2>&1 || true
	grep -q 'gds: FAIL: SRAM RM_IHPSG13_2P_256x32_c2_bm_bist is not placed' $(FAULTS)/gds.log
	test ! -e $(FAULTS)/$(TOP).gds
	$(PYTHON_EXE) $(VIEWS_DIR)/compare.py $(FUNC_SDC) $(FAULTS)/liberty_check.txt \
	  $(SLOW):$(VIEWS_BUILD)/$(TOP)_$(FAST).lib:$(VIEWS_WORK)/compare_$(SLOW).tsv > $(FAULTS)/compare.log 2>&1 || true
	grep -q 'compare: FAIL' $(FAULTS)/compare.log
	grep -q 'FAIL: $(SLOW): stave_valid setup: model' $(FAULTS)/compare.log
	grep -v '^set_load ' $(FUNC_SDC) > $(FAULTS)/no_load.sdc
	! $(MAKE) --no-print-directory $(FAULTS)/model_func.sdc FUNC_SDC=$(FAULTS)/no_load.sdc VIEWS_WORK=$(FAULTS) 2> $(FAULTS)/sdc.log
	grep -q 'has 0 set_load lines' $(FAULTS)/sdc.log
	@echo "faults: every check of the views rejected its bad input"

clean-views:
	rm -rf $(VIEWS_BUILD)
