# Espinho-AOA: model, checks and physical flow
SHELL := /bin/bash
PYTHON ?= python3
TAPS ?= 8
THREADS ?= 4
SIGNOFF ?= signoff
# --record renews runs/signoff.csv, --release judges a release
SIGNOFF_FLAGS ?=

export TAPS THREADS

.PHONY: all model cases formal bench mutants place early check-floorplan gds signoff views handoff ci clean

all: place

# reference model, coefficients and the history word map
model:
	$(PYTHON) model/check_word_map.py
	$(PYTHON) -m pytest -q -p no:cacheprovider model

cases:
	$(PYTHON) model/write_cases.py

# proof that the loop's update equals the plain form
formal:
	sby -f -d build/formal/fit_update formal/fit_update.sby

# sign-off's function checks on the sources
bench:
	$(SIGNOFF) run signoff/aoa.toml --only lock,design,bench --out build/signoff/bench -j $(THREADS)

mutants:
	$(SIGNOFF) run signoff/aoa.toml --only lock,design,bench,coverage,mutants --out build/signoff/mutants -j $(THREADS)

# physical flow through placement
place:
	$(MAKE) -C flow place

early: place
	$(SIGNOFF) run signoff/aoa.toml --early build/flow/place.odb --out build/signoff/early -j $(THREADS)

check-floorplan: place
	openroad -exit -no_init scripts/check_floorplan.tcl

ci: model formal mutants place early check-floorplan eco-model eco-mutants eco-released-bench eco-early kit-lock kit-early kit-faults

# everything to GDS, then the whole sign-off run and the project's own checks,
# for release 1.2, then the stave-enable ECO on its layout (release 1.3), then
# the kit-Liberty timing ECO on release 1.3's layout (release 1.4). A level's
# views, sign-off and checks run beside the next ECO's flow, each at THREADS,
# and their output is printed when they have ended. Two sign-off runs never
# overlap (--record writes one file); the last level's runs alone, with
# SIGNOFF_JOBS.
gds:
	$(MAKE) -C flow gds

SIGNOFF_LOGS := build/logs/signoff
SIGNOFF_JOBS ?= 8
signoff: gds
	status=0; mkdir -p $(SIGNOFF_LOGS); rm -f $(SIGNOFF_LOGS)/release-1.2.done; \
	{ $(MAKE) views && $(MAKE) signoff-release-1.2; result=$$?; touch $(SIGNOFF_LOGS)/release-1.2.done; exit $$result; } \
	  > $(SIGNOFF_LOGS)/release-1.2.log 2>&1 & level12=$$!; \
	$(MAKE) eco || status=1; \
	{ $(MAKE) eco-views && until [ -e $(SIGNOFF_LOGS)/release-1.2.done ]; do sleep 20; done && $(MAKE) signoff-release-1.3; } \
	  > $(SIGNOFF_LOGS)/release-1.3.log 2>&1 & level13=$$!; \
	$(MAKE) kit-eco kit-eco-views || status=1; \
	wait $$level12 || status=1; echo "== release 1.2"; cat $(SIGNOFF_LOGS)/release-1.2.log; \
	wait $$level13 || status=1; echo "== release 1.3"; cat $(SIGNOFF_LOGS)/release-1.3.log; \
	echo "== release 1.4"; $(MAKE) signoff-release-1.4 SIGNOFF_LEVEL_JOBS=$(SIGNOFF_JOBS) || status=1; \
	exit $$status

.PHONY: signoff-release-1.2 signoff-release-1.3 signoff-release-1.4

# one level's sign-off and own checks on its built layout and views
SIGNOFF_LEVEL_JOBS ?= $(THREADS)
signoff-release-1.2:
	status=0; \
	$(SIGNOFF) run signoff/aoa.toml $(SIGNOFF_FLAGS) --out build/signoff/aoa -j $(SIGNOFF_LEVEL_JOBS) || status=1; \
	$(MAKE) check-scan SCAN_NETLIST=build/flow/final.odb SCAN_CHAINS=build/flow/scan_chains.tsv SCAN_BUILD=build/checks/scan_shift || status=1; \
	$(MAKE) check-reset-x NETLIST=build/signoff/aoa/layout/final.v RESET_X_BUILD=build/checks/reset_x || status=1; \
	$(MAKE) check-topmetal2 LAYOUTS=build/flow/final.gds || status=1; \
	$(MAKE) measure-layout MEASURE_ODB=build/flow/final.odb || status=1; \
	exit $$status

signoff-release-1.3:
	status=0; \
	$(SIGNOFF) run signoff/aoa_stave_enable.toml $(SIGNOFF_FLAGS) --out build/signoff/aoa_stave_enable -j $(SIGNOFF_LEVEL_JOBS) || status=1; \
	$(SIGNOFF) run signoff/aoa_stave_enable.toml --only design,bench,gatesim -D design=$(ECO_SRC)/design_released_bench.json \
	  --out build/signoff/aoa_stave_enable_released_bench -j $(SIGNOFF_LEVEL_JOBS) || status=1; \
	$(MAKE) check-scan SCAN_NETLIST=$(ECO_FLOW)/final.odb SCAN_CHAINS=$(ECO_FLOW)/scan_chains.tsv SCAN_BUILD=build/checks/scan_shift_stave_enable || status=1; \
	$(MAKE) check-reset-x NETLIST=build/signoff/aoa_stave_enable/layout/final.v RESET_X_BUILD=build/checks/reset_x_stave_enable || status=1; \
	$(MAKE) check-topmetal2 LAYOUTS=$(ECO_FLOW)/final.gds || status=1; \
	$(MAKE) measure-layout MEASURE_ODB=$(ECO_FLOW)/final.odb MEASURE_DIR=build/checks/layout_stave_enable || status=1; \
	exit $$status

signoff-release-1.4:
	status=0; \
	$(SIGNOFF) run $(KIT_CONFIG) $(SIGNOFF_FLAGS) --out $(KIT_SIGNOFF) -j $(SIGNOFF_LEVEL_JOBS) || status=1; \
	$(SIGNOFF) run $(KIT_CONFIG) --only design,bench,gatesim -D design=$(ECO_SRC)/design_released_bench.json \
	  --out build/signoff/aoa_kit_liberty_released_bench -j $(SIGNOFF_LEVEL_JOBS) || status=1; \
	$(MAKE) kit-eco-checks || status=1; \
	exit $$status

# hand-off views of the final layout (GDS, LEF, netlist and scan chains,
# Liberty and SPEF at both corners, SDC by mode) into build/views
views:
	$(MAKE) -C views all kit-timing scan-settle ocv-probe THREADS=$(THREADS)

# The committed hand-off: the views of build/views that go into git, and a
# manifest of all of them with the run's name and commit.
handoff:
	$(MAKE) -C views handoff THREADS=$(THREADS) RUN=$(RUN) OTHER=$(OTHER)

include scripts/checks.mk
include scripts/power.mk
include eco/stave_enable/eco.mk
include eco/kit_liberty/eco.mk

clean:
	rm -rf build/flow build/signoff build/formal
