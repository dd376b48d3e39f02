# Stave-enable ECO on release 1.2's final layout, for inclusion by the top Makefile
# make eco runs it on a built release 1.2 (build/flow); make eco-src makes the patched copy alone.

ECO_DIR := $(CURDIR)/eco/stave_enable
ECO_BUILD := build/eco/stave_enable
ECO_SRC := $(ECO_BUILD)/src
ECO_FLOW := $(CURDIR)/$(ECO_BUILD)/flow
ECO_START := $(CURDIR)/build/flow
ECO_PATCHES := $(foreach name,rtl model cases bench,$(wildcard $(ECO_DIR)/$(name).patch))
ECO_COPIED := rtl tb tests model design.json
ECO_SETTINGS := $(CURDIR)/flow/settings.tcl $(CURDIR)/flow/common.tcl
ECO_SDC := $(CURDIR)/constraints/aoa_func.sdc $(CURDIR)/constraints/aoa_shift.sdc /opt/signoff/sdc.tcl
ECO_TIMING := $(CURDIR)/flow/reports.tcl $(CURDIR)/flow/extract.tcl $(CURDIR)/flow/signoff_timing.tcl $(CURDIR)/flow/split_nets.py
ECO_ENV := FLOW_DIR=$(CURDIR)/flow FLOW_BUILD=$(ECO_FLOW) ROOT=$(CURDIR) ECO_DIR=$(ECO_DIR) ECO_BUILD=$(ECO_FLOW) \
  START_ODB=$(ECO_START)/final.odb START_FLOW=$(ECO_START) THREADS=$(THREADS) OPENROAD=openroad \
  KLAYOUT=klayout PYTHON_EXE=$(or $(PYTHON_EXE),python3)

# A stage reruns when the hash of its inputs' content changes, as in the flow.
define eco_hash
	@mkdir -p $(@D)/logs
	@{ for f in $(1); do echo "== $$f"; cat "$$f"; done; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(notdir $@) changed"; fi
endef

define eco_run
	@echo "eco $(1): $(ECO_FLOW)/logs/$(1).log"
	@start=$$(date +%s); \
	$(ECO_ENV) $(2) > $(ECO_FLOW)/logs/$(1).log 2>&1; status=$$?; \
	echo "eco $(1): $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(ECO_FLOW)/logs/times.txt; \
	if [ $$status -ne 0 ]; then tail -20 $(ECO_FLOW)/logs/$(1).log; fi; \
	exit $$status
endef

.PHONY: eco-src eco-model eco-synth eco-early eco eco-accept-report eco-views eco-handoff eco-bench eco-mutants eco-released-bench eco-start FORCE

# patched copy of the sources
eco-src: $(ECO_SRC)/design.json

$(ECO_BUILD)/src.hash: FORCE
	$(call eco_hash,$(ECO_PATCHES) $(ECO_DIR)/design_copy.py $(shell find $(ECO_COPIED) -type f | sort))

$(ECO_SRC)/design.json: $(ECO_BUILD)/src.hash
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; done
	$(PYTHON) $(ECO_DIR)/design_copy.py $(ECO_SRC) design.json

# the patched model's self-checks
eco-model: eco-src
	cd $(ECO_SRC) && $(PYTHON) model/check_word_map.py && $(PYTHON) -m pytest -q -p no:cacheprovider model

# synthesis of the patched RTL, with the flow's own script; equivalence
# compares the ECO's layout with it
eco-synth: eco-src
	$(MAKE) -C flow synth FLOW_BUILD=$(ECO_FLOW) \
	  RTL_FILES="$(addprefix $(CURDIR)/$(ECO_SRC)/rtl/,aoa_pkg.sv aoa_coefficients_pkg.sv) $(filter-out %_pkg.sv,$(sort $(wildcard $(CURDIR)/$(ECO_SRC)/rtl/*.sv)))"

# the early sign-off checks of release 1.3's configuration on the patched
# RTL's synthesized netlist (in CI, which can't build the ECO's start layout)
eco-early: eco-synth
	$(SIGNOFF) run signoff/aoa_stave_enable.toml --early $(ECO_FLOW)/synth.v --out build/signoff/early_stave_enable -j $(THREADS)

# the added logic in kit cells
$(ECO_FLOW)/logic.hash: FORCE
	$(call eco_hash,$(ECO_DIR)/logic.v $(ECO_DIR)/logic.tcl $(CURDIR)/flow/settings.tcl)

$(ECO_FLOW)/logic.v: $(ECO_FLOW)/logic.hash
	$(call eco_run,logic,yosys -c $(ECO_DIR)/logic.tcl)

# the accept net of release 1.2
eco-start:
	@test -f $(ECO_START)/final.odb -a -f $(ECO_START)/final.v -a -f $(ECO_START)/scan_chains.tsv || \
	  { echo "eco: release 1.2 is not built in $(ECO_START); make gds first" >&2; exit 1; }

$(ECO_FLOW)/accept.hash: eco-start FORCE
	$(call eco_hash,$(ECO_START)/final.v $(ECO_DIR)/find_accept.py)

$(ECO_FLOW)/accept.tsv: $(ECO_FLOW)/accept.hash
	$(call eco_run,accept,$(PYTHON) $(ECO_DIR)/find_accept.py $(ECO_START)/final.v \
	  $$(echo 'source $(CURDIR)/flow/settings.tcl; puts $$cell_lib(slow)' | FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) tclsh) $@)

# new cells wired in and placed
$(ECO_FLOW)/place.hash: $(ECO_FLOW)/logic.v $(ECO_FLOW)/accept.tsv FORCE
	$(call eco_hash,$(ECO_START)/final.odb $(ECO_START)/scan_chains.tsv $(ECO_FLOW)/logic.v $(ECO_FLOW)/accept.tsv \
	  $(ECO_DIR)/place.tcl $(ECO_SETTINGS) $(ECO_SDC))

$(ECO_FLOW)/place.odb: $(ECO_FLOW)/place.hash
	$(call eco_run,place,openroad -exit -no_init $(ECO_DIR)/place.tcl)

# incremental routing and the final database
$(ECO_FLOW)/route.hash: $(ECO_FLOW)/place.odb FORCE
	$(call eco_hash,$< $(ECO_DIR)/route.tcl $(ECO_TIMING) $(ECO_SETTINGS) $(ECO_SDC))

$(ECO_FLOW)/final.odb: $(ECO_FLOW)/route.hash
	$(call eco_run,route,openroad -exit -no_init $(ECO_DIR)/route.tcl)

$(ECO_FLOW)/gds.hash: $(ECO_FLOW)/final.odb FORCE
	$(call eco_hash,$< $(CURDIR)/flow/gds.tcl $(CURDIR)/flow/gds.py $(CURDIR)/flow/final_image.py $(CURDIR)/flow/settings.tcl)

$(ECO_FLOW)/final.gds: $(ECO_FLOW)/gds.hash
	$(call eco_run,gds,openroad -exit -no_init $(CURDIR)/flow/gds.tcl)

eco: eco-synth $(ECO_FLOW)/final.gds $(ECO_FLOW)/reports/eco.png

# the ECO's hand-off views, beside release 1.2's
ECO_VIEWS := $(ECO_BUILD)/views
eco-views:
	$(MAKE) -C views all kit-timing scan-settle ocv-probe THREADS=$(THREADS) FLOW_BUILD=$(ECO_FLOW) \
	  VIEWS_BUILD=$(CURDIR)/$(ECO_VIEWS) SIGNOFF_CONFIG=$(CURDIR)/$(ECO_CONFIG)

eco-handoff:
	$(MAKE) -C views handoff THREADS=$(THREADS) RUN=$(RUN) OTHER=$(OTHER) FLOW_BUILD=$(ECO_FLOW) \
	  VIEWS_BUILD=$(CURDIR)/$(ECO_VIEWS) HANDOFF_DIR=$(CURDIR)/handoff_stave_enable SIGNOFF_CONFIG=$(CURDIR)/$(ECO_CONFIG)

# sign-off's function checks on the patched copy, and the released bench on
# the patched RTL
ECO_CONFIG := signoff/aoa_stave_enable.toml
eco-bench: eco-src
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/eco-bench -j $(THREADS)

eco-mutants: eco-src
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/eco-mutants -j $(THREADS)

eco-released-bench: eco-src
	$(SIGNOFF) run $(ECO_CONFIG) --only design,bench -D design=$(ECO_SRC)/design_released_bench.json \
	  --out build/signoff/eco-released-bench -j $(THREADS)

# picture with the new cells marked
$(ECO_FLOW)/reports/eco.png: $(ECO_FLOW)/final.gds $(ECO_DIR)/image.tcl $(ECO_DIR)/image.py
	$(call eco_run,image,tclsh $(ECO_DIR)/image.tcl)

# the new registers' worst paths as sign-off times them, and the fit loop
ECO_SIGNOFF ?= build/signoff/aoa_stave_enable
eco-accept-report:
	mkdir -p build/checks/stave_enable
	for corner in slow fast; do \
	  spef=$$([ $$corner = slow ] && echo slow_1p08V_125C || echo fast_1p32V_m40C); \
	  FLOW_DIR=$(CURDIR)/flow ROOT=$(CURDIR) CORNER=$$corner LAYOUT_ODB=$(ECO_FLOW)/final.odb \
	    SPEF=$(ECO_SIGNOFF)/parasitics/$$spef.spef REPORT=build/checks/stave_enable/accept_$$corner.txt \
	    openroad -exit -no_init -threads $(THREADS) $(ECO_DIR)/accept_report.tcl \
	    > build/checks/stave_enable/accept_$$corner.log 2>&1 || exit 1; \
	done
	$(MAKE) fit-loop-report LOOP_ODB=$(ECO_FLOW)/final.odb LOOP_SPEF=$(ECO_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
	  LOOP_REPORT=build/checks/stave_enable/fit_loop.txt
