# Physical flow of aoa_top
# make -C flow place, route or gds, or include flow/Makefile from the top Makefile.

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
ROOT := $(abspath $(FLOW_DIR)/..)

TAPS ?= 8
THREADS ?= 4
FLOW_BUILD ?= $(ROOT)/build/flow
OPENROAD ?= openroad
YOSYS ?= yosys
KLAYOUT ?= klayout
PYTHON_EXE ?= python3

include $(FLOW_DIR)/rtl_files.mk

export FLOW_DIR FLOW_BUILD TAPS THREADS RTL_FILES ROOT OPENROAD KLAYOUT PYTHON_EXE

SETTINGS := $(FLOW_DIR)/settings.tcl $(FLOW_DIR)/common.tcl
SDC := $(ROOT)/constraints/aoa_func.sdc /opt/signoff/sdc.tcl
# what the sign-off view of the route and ECO stages reads besides
SIGNOFF_TIMING := $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/signoff_timing.tcl $(ROOT)/constraints/aoa_shift.sdc

# A stage reruns when the hash of its inputs' content and settings changes.
# The hash file is rewritten only then, so dates of unchanged inputs don't count.
define hash
	@mkdir -p $(@D)/logs
	@{ echo "$(2)"; for f in $(1); do echo "== $$f"; cat "$$f"; done; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(notdir $@) changed"; fi
endef

# run a stage with its log and run time
define run
	@echo "$(1): $(FLOW_BUILD)/logs/$(1).log"
	@start=$$(date +%s); \
	$(2) > $(FLOW_BUILD)/logs/$(1).log 2>&1; status=$$?; \
	echo "$(1): $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(FLOW_BUILD)/logs/times.txt; \
	if [ $$status -ne 0 ]; then tail -20 $(FLOW_BUILD)/logs/$(1).log; fi; \
	exit $$status
endef

.PHONY: synth floorplan pdn place check-floorplan scan cts route eco gds clean-flow FORCE
.DELETE_ON_ERROR:

synth: $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/floorplan.odb
pdn: $(FLOW_BUILD)/pdn.odb
place: $(FLOW_BUILD)/place.odb
check-floorplan: $(FLOW_BUILD)/check_floorplan.ok
scan: $(FLOW_BUILD)/scan.odb
cts: $(FLOW_BUILD)/cts.odb
route: $(FLOW_BUILD)/route.odb
eco: $(FLOW_BUILD)/final.odb
gds: $(FLOW_BUILD)/final.gds

# synthesis
$(FLOW_BUILD)/synth.hash: FORCE
	$(call hash,$(RTL_FILES) $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/settings.tcl,TAPS=$(TAPS))

$(FLOW_BUILD)/synth.v: $(FLOW_BUILD)/synth.hash
	$(call run,synth,$(YOSYS) -c $(FLOW_DIR)/synth.tcl)

# floorplan with scan flops, macros, pins and regions
$(FLOW_BUILD)/floorplan.hash: $(FLOW_BUILD)/synth.v FORCE
	$(call hash,$< $(FLOW_DIR)/floorplan.tcl $(SETTINGS) $(SDC))

$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/floorplan.hash
	$(call run,floorplan,$(OPENROAD) -exit -no_init $(FLOW_DIR)/floorplan.tcl)

# power grid
$(FLOW_BUILD)/pdn.hash: $(FLOW_BUILD)/floorplan.odb FORCE
	$(call hash,$< $(FLOW_DIR)/pdn.tcl $(SETTINGS))

$(FLOW_BUILD)/pdn.odb: $(FLOW_BUILD)/pdn.hash
	$(call run,pdn,$(OPENROAD) -exit -no_init $(FLOW_DIR)/pdn.tcl)

# placement, repair and timing
$(FLOW_BUILD)/place.hash: $(FLOW_BUILD)/pdn.odb FORCE
	$(call hash,$< $(FLOW_DIR)/place.tcl $(FLOW_DIR)/layout_image.py $(SETTINGS) $(SDC))

$(FLOW_BUILD)/place.odb: $(FLOW_BUILD)/place.hash
	$(call run,place,$(OPENROAD) -exit -no_init $(FLOW_DIR)/place.tcl)

# floorplan targets on the placed design
$(FLOW_BUILD)/check_floorplan.ok: $(FLOW_BUILD)/place.odb $(FLOW_BUILD)/floorplan.odb $(ROOT)/scripts/check_floorplan.tcl $(FLOW_DIR)/settings.tcl
	$(call run,check_floorplan,$(OPENROAD) -exit -no_init $(ROOT)/scripts/check_floorplan.tcl)
	@touch $@

# scan chains stitched by placement
$(FLOW_BUILD)/scan.hash: $(FLOW_BUILD)/place.odb FORCE
	$(call hash,$< $(FLOW_DIR)/scan.tcl $(SETTINGS) $(SDC))

$(FLOW_BUILD)/scan.odb: $(FLOW_BUILD)/scan.hash
	$(call run,scan,$(OPENROAD) -exit -no_init $(FLOW_DIR)/scan.tcl)

# clock trees, SRAM clock lead and repair at both corners
$(FLOW_BUILD)/cts.hash: $(FLOW_BUILD)/scan.odb FORCE
	$(call hash,$< $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/reports.tcl $(SETTINGS) $(SDC))

$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/cts.hash
	$(call run,cts,$(OPENROAD) -exit -no_init $(FLOW_DIR)/cts.tcl)

# global and detailed routing, antennas and fill
$(FLOW_BUILD)/route.hash: $(FLOW_BUILD)/cts.odb FORCE
	$(call hash,$< $(FLOW_DIR)/route.tcl $(FLOW_DIR)/reports.tcl $(SIGNOFF_TIMING) $(SETTINGS) $(SDC))

$(FLOW_BUILD)/route.odb: $(FLOW_BUILD)/route.hash
	$(call run,route,$(OPENROAD) -exit -no_init $(FLOW_DIR)/route.tcl)

# timing ECO on extracted parasitics, a scripted stage that always writes the
# final database, repaired or as routed
$(FLOW_BUILD)/eco.hash: $(FLOW_BUILD)/route.odb FORCE
	$(call hash,$< $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/eco_clock.tcl $(FLOW_DIR)/split_nets.py $(SIGNOFF_TIMING) $(FLOW_DIR)/reports.tcl $(SETTINGS) $(SDC))

$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/eco.hash
	$(call run,eco,$(OPENROAD) -exit -no_init $(FLOW_DIR)/eco.tcl)

# GDS and picture of the routed design
$(FLOW_BUILD)/gds.hash: $(FLOW_BUILD)/final.odb FORCE
	$(call hash,$< $(FLOW_DIR)/gds.tcl $(FLOW_DIR)/gds.py $(FLOW_DIR)/final_image.py $(FLOW_DIR)/settings.tcl)

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/gds.hash
	$(call run,gds,$(OPENROAD) -exit -no_init $(FLOW_DIR)/gds.tcl)

clean-flow:
	rm -rf $(FLOW_BUILD)
