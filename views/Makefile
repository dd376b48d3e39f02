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
NETLISTS := $(VIEWS_BUILD)/$(TOP).v $(VIEWS_BUILD)/$(TOP).pg.v $(VIEWS_BUILD)/$(TOP)_scan.txt
SPEFS := $(foreach corner,$(CORNERS),$(VIEWS_BUILD)/$(TOP)_$(corner).spef)
FAULTS := $(VIEWS_BUILD)/faults
.DEFAULT_GOAL := all

# views that have their own rules and checks
include $(VIEWS_DIR)/lef.mk
include $(VIEWS_DIR)/liberty.mk
include $(VIEWS_DIR)/sdc.mk

.PHONY: all gds lef netlist spef liberty sdc check kit-timing scan-settle ocv-probe handoff faults faults-base faults-lef faults-liberty faults-sdc clean-views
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

# netlists and scan chains
$(NETLISTS) &: $(LAYOUT_ODB) $(FLOW_BUILD)/scan_chains.tsv $(VIEWS_DIR)/netlist.tcl
	$(call run,netlist,SCAN_CHAINS=$(FLOW_BUILD)/scan_chains.tsv $(OPENROAD) -exit -no_init $(VIEWS_DIR)/netlist.tcl)

# parasitics, one extraction for both corners
$(SPEFS) &: $(LAYOUT_ODB) $(VIEWS_DIR)/spef.tcl
	$(call run,spef,$(OPENROAD) -exit -no_init $(VIEWS_DIR)/spef.tcl)

# Timing under the kit's own standard-cell Liberty, beside the platform's that
# the block was signed off with. A measurement for the integration notes, not a view.
KIT_TIMING := $(foreach mode,func shift,$(foreach role,slow fast,$(foreach source,platform kit,$(VIEWS_WORK)/kit_$(mode)_$(role)_$(source).tsv)))

kit-timing: $(VIEWS_BUILD)/kit_liberty_timing.txt

$(VIEWS_BUILD)/kit_liberty_timing.txt: $(KIT_TIMING) $(VIEWS_DIR)/kit_timing.py
	$(PYTHON_EXE) $(VIEWS_DIR)/kit_timing.py $@ $(KIT_TIMING)

$(VIEWS_WORK)/kit_%.tsv: $(SPEFS) $(LAYOUT_ODB) $(VIEWS_DIR)/kit_timing.tcl $(FUNC_SDC) $(SHIFT_SDC) $(SETTINGS)
	$(call run,kit_$*,MODE=$(word 1,$(subst _, ,$*)) ROLE=$(word 2,$(subst _, ,$*)) CELL_SOURCE=$(word 3,$(subst _, ,$*)) \
	  SDC=$(ROOT)/constraints/aoa_$(word 1,$(subst _, ,$*)).sdc \
	  SPEF=$(VIEWS_BUILD)/$(TOP)_$(if $(filter slow,$(word 2,$(subst _, ,$*))),$(SLOW),$(FAST)).spef KIT_TSV=$@ \
	  $(OPENROAD) -exit -no_init $(VIEWS_DIR)/kit_timing.tcl)

# Setup and hold of scan_en and test_mode at the pins, for the integration notes
SCAN_SETTLE := $(foreach corner,$(CORNERS),$(VIEWS_WORK)/scan_settle_$(corner).tsv)

scan-settle: $(VIEWS_BUILD)/scan_settle.txt

$(VIEWS_BUILD)/scan_settle.txt: $(SCAN_SETTLE)
	{ echo "# corner, OCV, port, clock, setup and hold in ns at the pin from the edge at the clock pin, written by views/scan_settle.tcl"; \
	  cat $(SCAN_SETTLE); } > $@
	test $$(grep -vc '^#' $@) -eq 16

$(VIEWS_WORK)/scan_settle_%.tsv: $(VIEWS_BUILD)/$(TOP)_%.spef $(VIEWS_WORK)/compare_shift.sdc $(LAYOUT_ODB) $(VIEWS_DIR)/scan_settle.tcl $(SETTINGS)
	$(call run,scan_settle_$*,CORNER=$* SPEF=$< COMPARE_SDC=$(VIEWS_WORK)/compare_shift.sdc SETTLE_TSV=$@ \
	  $(OPENROAD) -exit -no_init $(VIEWS_DIR)/scan_settle.tcl)

# Whether write_timing_model honours derates: the functional slow model again,
# from its SDC with the derates raised to 1.5 late and 0.5 early.
OCV_PROBE := $(VIEWS_WORK)/ocv_probe
ocv-probe: $(VIEWS_BUILD)/$(TOP)_func_$(SLOW).lib $(VIEWS_WORK)/model_func.sdc
	@mkdir -p $(OCV_PROBE)
	sed -e 's/^\(set_timing_derate -late .*\) 1\.05$$/\1 1.5/' -e 's/^\(set_timing_derate -early .*\) 0\.95$$/\1 0.5/' \
	  $(VIEWS_WORK)/model_func.sdc > $(OCV_PROBE)/model_func.sdc
	test $$(grep -c -e '^set_timing_derate -late .* 1\.5$$' -e '^set_timing_derate -early .* 0\.5$$' $(OCV_PROBE)/model_func.sdc) -eq 4
	MODE=func CORNER=$(SLOW) SPEF=$(VIEWS_BUILD)/$(TOP)_$(SLOW).spef MODEL_SDC=$(OCV_PROBE)/model_func.sdc \
	  LIBERTY=$(OCV_PROBE)/$(TOP)_func_$(SLOW).lib $(OPENROAD) -exit -no_init $(VIEWS_DIR)/liberty.tcl > $(OCV_PROBE)/liberty.log 2>&1
	@if cmp -s $(OCV_PROBE)/$(TOP)_func_$(SLOW).lib $(VIEWS_BUILD)/$(TOP)_func_$(SLOW).lib; then \
	  echo "ocv-probe: the model with derates of 1.5 and 0.5 equals the built one, so write_timing_model leaves derates out" \
	    | tee $(OCV_PROBE)/result.txt; \
	else \
	  echo "ocv-probe: the model with derates of 1.5 and 0.5 differs from the built one, so write_timing_model honours derates" \
	    | tee $(OCV_PROBE)/result.txt; \
	fi

# Each check of the views must reject a bad input with its own message.
faults: faults-base faults-lef faults-liberty faults-sdc
	@echo "faults: every check of the views rejected its bad input"

faults-base: $(LAYOUT_ODB) $(KIT_TIMING)
	@rm -rf $(FAULTS)/base && mkdir -p $(FAULTS)/base
	awk -F'\t' 'BEGIN { OFS = "\t" } $$1 == 3 && $$2 == 10 { $$2 = 11; print; next } $$1 == 3 && $$2 == 11 { $$2 = 10 } 1' \
	  $(FLOW_BUILD)/scan_chains.tsv > $(FAULTS)/base/scan_chains.tsv
	! cmp -s $(FLOW_BUILD)/scan_chains.tsv $(FAULTS)/base/scan_chains.tsv
	VIEWS_BUILD=$(FAULTS)/base SCAN_CHAINS=$(FAULTS)/base/scan_chains.tsv \
	  $(OPENROAD) -exit -no_init $(VIEWS_DIR)/netlist.tcl > $(FAULTS)/base/netlist.log 2>&1 || true
	grep -q 'FAIL: chain 3: flop 11 is' $(FAULTS)/base/$(TOP)_scan.txt
	$(PYTHON_EXE) -c "import klayout.db as db; layout = db.Layout(); top = layout.create_cell('$(TOP)'); \
	  top.shapes(layout.layer(8, 0)).insert(db.Box(0, 0, 2000, 2000)); layout.write('$(FAULTS)/base/bare.gds')"
	LAYOUT_GDS=$(FAULTS)/base/bare.gds LAYOUT_DEF=$(FLOW_BUILD)/final.def GDS=$(FAULTS)/base/$(TOP).gds MACROS="$(MACROS)" \
	  $(PYTHON_EXE) $(VIEWS_DIR)/gds.py > $(FAULTS)/base/gds.log 2>&1 || true
	grep -q 'gds: FAIL: SRAM RM_IHPSG13_2P_256x32_c2_bm_bist is not placed' $(FAULTS)/base/gds.log
	test ! -e $(FAULTS)/base/$(TOP).gds
	$(PYTHON_EXE) $(VIEWS_DIR)/kit_timing.py $(FAULTS)/base/kit_timing.txt $(filter-out %_shift_fast_kit.tsv,$(KIT_TIMING)) \
	  > $(FAULTS)/base/kit_timing.log 2>&1 || true
	grep -q 'FAIL: no shift fast setup figure' $(FAULTS)/base/kit_timing.log

clean-views:
	rm -rf $(VIEWS_BUILD)

# The hand-off in git, and a manifest of every file with the run and the
# commit that built it. OTHER=LABEL:FOLDER compares with another build.
HANDOFF_DIR ?= $(ROOT)/handoff
HANDOFF_COMMITTED := $(TOP).lef \
  $(foreach mode,func shift,$(foreach corner,$(CORNERS),$(TOP)_$(mode)_$(corner).lib)) \
  $(foreach mode,func shift,$(foreach corner,$(CORNERS),$(TOP)_$(mode)_$(corner).sdc)) \
  $(TOP)_scan.txt $(TOP)_scan_order.tsv
HANDOFF_KEPT_OUT := $(TOP).gds $(TOP).v $(TOP).pg.v $(foreach corner,$(CORNERS),$(TOP)_$(corner).spef)

handoff: all
	@if [ -z "$(RUN)" ]; then echo "handoff: name the run that built the views, RUN=NAME" >&2; exit 1; fi
	mkdir -p $(HANDOFF_DIR)
	cd $(VIEWS_BUILD) && cp $(HANDOFF_COMMITTED) $(HANDOFF_DIR)/
	$(PYTHON_EXE) $(VIEWS_DIR)/manifest.py --run $(RUN) --commit $$(git -C $(ROOT) rev-parse --short HEAD) \
	  --built $(VIEWS_BUILD) --committed $(HANDOFF_COMMITTED) --kept-out $(HANDOFF_KEPT_OUT) \
	  $(if $(OTHER),--other $(OTHER)) --output $(HANDOFF_DIR)/manifest.txt
