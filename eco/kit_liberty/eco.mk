# Kit-Liberty timing ECO on release 1.3's final layout (release 1.4), for
# inclusion by the top Makefile after eco/stave_enable/eco.mk.
# make kit-eco runs it on a built release 1.3 (build/eco/stave_enable/flow).
# Every target here sets STDCELL_LIB_DIR to the kit's own standard-cell
# Liberty folder (revision 0.1.4); releases 1.2 and 1.3 leave it unset.

KIT_DIR := $(CURDIR)/eco/kit_liberty
KIT_BUILD := build/eco/kit_liberty
KIT_FLOW := $(CURDIR)/$(KIT_BUILD)/flow
KIT_START := $(ECO_FLOW)
KIT_CONFIG := signoff/aoa_kit_liberty.toml
KIT_SIGNOFF ?= build/signoff/aoa_kit_liberty
KIT_LIB_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
KIT_LIBS := $(foreach corner,slow_1p08V_125C fast_1p32V_m40C typ_1p20V_25C,$(KIT_LIB_DIR)/sg13g2_stdcell_$(corner).lib)
KIT_SCRIPTS := $(KIT_DIR)/common.tcl $(ECO_SETTINGS) $(ECO_SDC) $(ECO_TIMING) $(KIT_LIBS)
KIT_ENV := STDCELL_LIB_DIR=$(KIT_LIB_DIR) FLOW_DIR=$(CURDIR)/flow FLOW_BUILD=$(KIT_FLOW) ROOT=$(CURDIR) \
  ECO_DIR=$(KIT_DIR) START_ODB=$(KIT_START)/final.odb THREADS=$(THREADS) OPENROAD=openroad KLAYOUT=klayout \
  PYTHON_EXE=$(or $(PYTHON_EXE),python3)

define kit_run
	@mkdir -p $(KIT_FLOW)/logs
	@echo "kit_liberty $(1): $(KIT_FLOW)/logs/$(1).log"
	@start=$$(date +%s); \
	$(KIT_ENV) $(2) > $(KIT_FLOW)/logs/$(1).log 2>&1; status=$$?; \
	echo "kit_liberty $(1): $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(KIT_FLOW)/logs/times.txt; \
	if [ $$status -ne 0 ]; then tail -20 $(KIT_FLOW)/logs/$(1).log; fi; \
	exit $$status
endef

.PHONY: kit-faults kit-lock kit-early kit-eco kit-start kit-eco-views kit-eco-handoff kit-eco-reports kit-eco-checks kit-before FORCE

kit-start:
	@test -f $(KIT_START)/final.odb -a -f $(KIT_START)/scan_chains.tsv || \
	  { echo "kit_liberty: release 1.3 is not built in $(KIT_START); make eco first" >&2; exit 1; }
	@test -f $(KIT_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib || \
	  { echo "kit_liberty: no kit Liberty in $(KIT_LIB_DIR)" >&2; exit 1; }

# A stage reruns when the hash of its inputs' content changes, as in the flow.
$(KIT_FLOW)/place.hash: kit-start FORCE
	$(call eco_hash,$(KIT_START)/final.odb $(KIT_DIR)/place.tcl $(KIT_SCRIPTS))

$(KIT_FLOW)/place.odb: $(KIT_FLOW)/place.hash
	$(call kit_run,place,openroad -exit -no_init $(KIT_DIR)/place.tcl)

$(KIT_FLOW)/route.hash: $(KIT_FLOW)/place.odb FORCE
	$(call eco_hash,$< $(KIT_DIR)/route.tcl $(KIT_DIR)/round.tcl $(KIT_DIR)/finish.tcl $(KIT_SCRIPTS))

$(KIT_FLOW)/final.odb: $(KIT_FLOW)/route.hash
	$(call kit_run,route,openroad -exit -no_init $(KIT_DIR)/route.tcl)

$(KIT_FLOW)/gds.hash: $(KIT_FLOW)/final.odb FORCE
	$(call eco_hash,$< $(CURDIR)/flow/gds.tcl $(CURDIR)/flow/gds.py $(CURDIR)/flow/final_image.py $(CURDIR)/flow/settings.tcl)

$(KIT_FLOW)/final.gds: $(KIT_FLOW)/gds.hash
	$(call kit_run,gds,openroad -exit -no_init $(CURDIR)/flow/gds.tcl)

# the scan chains are release 1.3's: the ECO adds no flop and restitches nothing
$(KIT_FLOW)/scan_chains.tsv: $(KIT_FLOW)/final.odb
	cp $(KIT_START)/scan_chains.tsv $@

$(KIT_FLOW)/reports/eco.png: $(KIT_FLOW)/final.gds $(KIT_DIR)/image.tcl $(ECO_DIR)/image.py
	$(call kit_run,image,tclsh $(KIT_DIR)/image.tcl)

kit-eco: $(KIT_FLOW)/final.gds $(KIT_FLOW)/scan_chains.tsv $(KIT_FLOW)/reports/eco.png

# hand-off views of the ECO's layout, with the kit's Liberty
KIT_VIEWS := $(KIT_BUILD)/views
kit-eco-views:
	STDCELL_LIB_DIR=$(KIT_LIB_DIR) $(MAKE) -C views all kit-timing scan-settle ocv-probe THREADS=$(THREADS) FLOW_BUILD=$(KIT_FLOW) \
	  VIEWS_BUILD=$(CURDIR)/$(KIT_VIEWS) SIGNOFF_CONFIG=$(CURDIR)/$(KIT_CONFIG)

kit-eco-handoff:
	STDCELL_LIB_DIR=$(KIT_LIB_DIR) $(MAKE) -C views handoff THREADS=$(THREADS) RUN=$(RUN) OTHER=$(OTHER) FLOW_BUILD=$(KIT_FLOW) \
	  VIEWS_BUILD=$(CURDIR)/$(KIT_VIEWS) HANDOFF_DIR=$(CURDIR)/handoff_kit_liberty SIGNOFF_CONFIG=$(CURDIR)/$(KIT_CONFIG)

# The fit loop and the accept register as sign-off times them under the
# kit's Liberty, on a layout (KIT_REPORT_ODB) and its sign-off SPEF
# (KIT_REPORT_SIGNOFF), into KIT_REPORT_DIR
KIT_REPORT_ODB ?= $(KIT_FLOW)/final.odb
KIT_REPORT_SIGNOFF ?= $(KIT_SIGNOFF)
KIT_REPORT_DIR ?= build/checks/kit_liberty
kit-eco-reports:
	mkdir -p $(KIT_REPORT_DIR)
	for corner in slow fast; do \
	  spef=$$([ $$corner = slow ] && echo slow_1p08V_125C || echo fast_1p32V_m40C); \
	  STDCELL_LIB_DIR=$(KIT_LIB_DIR) FLOW_DIR=$(CURDIR)/flow ROOT=$(CURDIR) CORNER=$$corner LAYOUT_ODB=$(KIT_REPORT_ODB) \
	    SPEF=$(KIT_REPORT_SIGNOFF)/parasitics/$$spef.spef REPORT=$(KIT_REPORT_DIR)/accept_$$corner.txt \
	    openroad -exit -no_init -threads $(THREADS) $(ECO_DIR)/accept_report.tcl \
	    > $(KIT_REPORT_DIR)/accept_$$corner.log 2>&1 || exit 1; \
	done
	STDCELL_LIB_DIR=$(KIT_LIB_DIR) $(MAKE) fit-loop-report LOOP_ODB=$(KIT_REPORT_ODB) \
	  LOOP_SPEF=$(KIT_REPORT_SIGNOFF)/parasitics/slow_1p08V_125C.spef LOOP_REPORT=$(KIT_REPORT_DIR)/fit_loop.txt

# sign-off of release 1.3's layout under the kit's Liberty, timing, electrical,
# power and goals only: the work list of the ECO. It fails by design, so it
# is no part of make signoff; its figures are in the run record.
kit-before:
	$(SIGNOFF) run $(KIT_CONFIG) --only timing,electrical,power,goals -D flow=$(ECO_BUILD)/flow \
	  --out build/signoff/kit_liberty_before -j $(THREADS) || true
	$(MAKE) kit-eco-reports KIT_REPORT_ODB=$(ECO_FLOW)/final.odb KIT_REPORT_SIGNOFF=build/signoff/kit_liberty_before \
	  KIT_REPORT_DIR=build/checks/kit_liberty_before

# the project's own checks on the ECO's layout, under the kit's Liberty where they time
kit-eco-checks:
	status=0; \
	STDCELL_LIB_DIR=$(KIT_LIB_DIR) $(MAKE) check-scan SCAN_NETLIST=$(KIT_FLOW)/final.odb SCAN_CHAINS=$(KIT_FLOW)/scan_chains.tsv \
	  SCAN_BUILD=build/checks/scan_shift_kit_liberty || status=1; \
	$(MAKE) check-reset-x NETLIST=$(KIT_SIGNOFF)/layout/final.v RESET_X_BUILD=build/checks/reset_x_kit_liberty || status=1; \
	$(MAKE) check-topmetal2 LAYOUTS=$(KIT_FLOW)/final.gds || status=1; \
	STDCELL_LIB_DIR=$(KIT_LIB_DIR) $(MAKE) measure-layout MEASURE_ODB=$(KIT_FLOW)/final.odb MEASURE_DIR=build/checks/layout_kit_liberty || status=1; \
	STDCELL_LIB_DIR=$(KIT_LIB_DIR) $(MAKE) kit-eco-reports || status=1; \
	$(MAKE) kit-faults || status=1; \
	exit $$status

# the early sign-off checks of release 1.4's configuration, its corners in the
# kit's Liberty, on the patched RTL's synthesized netlist (in CI)
kit-early: eco-synth
	$(SIGNOFF) run $(KIT_CONFIG) --early $(ECO_FLOW)/synth.v --out build/signoff/early_kit_liberty -j $(THREADS)

# the release 1.4 configuration's lock check, in CI. In a clone the lock is
# not applicable, and a run that judges nothing fails, so the design check
# (release 1.3's patched copy) runs with it.
kit-lock: eco-src
	$(SIGNOFF) run $(KIT_CONFIG) --only lock,design --out build/signoff/kit-lock -j $(THREADS)

# The ECO's own checks must reject a bad input: the placement stage a
# Liberty folder other than the kit's, and the routing stage's last check a
# negative slack.
KIT_FAULTS := build/checks/kit_faults
kit-faults:
	rm -rf $(KIT_FAULTS) && mkdir -p $(KIT_FAULTS)/flow
	! $(KIT_ENV) STDCELL_LIB_DIR= FLOW_BUILD=$(CURDIR)/$(KIT_FAULTS)/flow openroad -exit -no_init $(KIT_DIR)/place.tcl \
	  > $(KIT_FAULTS)/platform_liberty.log 2>&1
	grep -q "kit_liberty: the standard cells must be the kit's own Liberty" $(KIT_FAULTS)/platform_liberty.log
	echo 'set eco_setup_margin 0.05; set route_hold_margin 0.08; source $(KIT_DIR)/common.tcl' > $(KIT_FAULTS)/common.tcl
	{ cat $(KIT_FAULTS)/common.tcl; echo 'stop_on_miss 0.01 0.02 0 0 none; puts pass'; } > $(KIT_FAULTS)/met.tcl
	tclsh $(KIT_FAULTS)/met.tcl > $(KIT_FAULTS)/met.log 2>&1
	grep -q pass $(KIT_FAULTS)/met.log
	{ cat $(KIT_FAULTS)/common.tcl; echo 'stop_on_miss -0.001 0.02 0 0 none'; } > $(KIT_FAULTS)/missed.tcl
	! tclsh $(KIT_FAULTS)/missed.tcl > $(KIT_FAULTS)/missed.log 2>&1
	grep -q "kit_liberty: sign-off's view still misses (setup -0.001 ns" $(KIT_FAULTS)/missed.log
	@echo "kit-faults: PASS, both checks rejected their bad input"
