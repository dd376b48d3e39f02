# Project checks outside sign-off, for inclusion by the top Makefile
CHECKS_PYTHON ?= $(or $(PYTHON_EXE),python3)
NETLIST ?= build/flow/synth.v
LAYOUTS ?= build/flow/final.gds
TAPS_RUNS ?= workload top_rate echo_free reset_dsp

.PHONY: fit-loop-report checks check-reset-x check-reset-x-rtl check-reset-x-netlist check-taps check-taps16 check-taps24 \
        check-topmetal2 check-faults check-monitor-fault measure-layout

checks: check-reset-x check-taps check-topmetal2 check-faults

# control outputs known after reset, four-state
# Icarus cannot elaborate the RTL (whole unpacked array assignments), so the
# aggregate runs the netlist; check-reset-x-rtl stays for a later Icarus.
check-reset-x: check-reset-x-netlist

check-reset-x-rtl:
	scripts/check_reset_x.sh rtl

# RESET_X_BUILD and SCAN_BUILD give each layout's check a folder of its own,
# since make signoff runs the checks of two layouts side by side.
RESET_X_BUILD ?= build/checks/reset_x
check-reset-x-netlist:
	scripts/check_reset_x.sh $(NETLIST) $(RESET_X_BUILD)

# RTL at the other accepted prototype lengths
check-taps: check-taps16 check-taps24

check-taps16:
	scripts/check_taps.sh 16 $(TAPS_RUNS)

check-taps24:
	scripts/check_taps.sh 24 $(TAPS_RUNS)

# nothing drawn on TopMetal2
check-topmetal2:
	$(CHECKS_PYTHON) scripts/check_no_topmetal2.py $(LAYOUTS)

# utilization, insertion delay, skew and SRAM clock lead of the final layout
MEASURE_ODB ?= build/flow/final.odb
MEASURE_DIR ?= build/checks/layout
measure-layout:
	FLOW_DIR=$(CURDIR)/flow FLOW_BUILD=$(CURDIR)/build/flow ROOT=$(CURDIR) LAYOUT_ODB=$(MEASURE_ODB) \
	  MEASURE_DIR=$(MEASURE_DIR) openroad -exit -no_init scripts/measure_layout.tcl

# each check must reject its deliberate fault, with its own message and not by a crash
build/checks/faults/topmetal2_box.gds:
	mkdir -p $(@D)
	$(CHECKS_PYTHON) -c "import klayout.db as db; layout = db.Layout(); top = layout.create_cell('fault'); \
	  top.shapes(layout.layer(134, 0)).insert(db.Box(0, 0, 2000, 2000)); layout.write('$@')"

check-faults: build/checks/faults/topmetal2_box.gds check-monitor-fault
	$(CHECKS_PYTHON) scripts/cut_reset.py $(NETLIST) '\u_angle_store.angle_valid_reg' build/checks/faults/angle_valid_unreset.v
	scripts/check_reset_x.sh build/checks/faults/angle_valid_unreset.v build/checks/faults > build/checks/faults/reset_x.log 2>&1 || true
	grep -q 'XCHECK angle_valid unknown' build/checks/faults/reset_x.log
	CASE_TAPS=8 scripts/check_taps.sh 24 top_rate > build/checks/faults/taps.log 2>&1 || true
	grep -q 'MISMATCH run=top_rate' build/checks/faults/taps.log
	grep -q 'check_taps: FAIL at TAPS = 24' build/checks/faults/taps.log
	$(CHECKS_PYTHON) scripts/check_no_topmetal2.py tests/faults/topmetal2_stripe.def $< | tee build/checks/faults/topmetal2.log
	grep -q 'FAIL, tests/faults/topmetal2_stripe.def draws on TopMetal2' build/checks/faults/topmetal2.log
	grep -q 'FAIL, $< draws on TopMetal2' build/checks/faults/topmetal2.log
	$(MAKE) measure-layout MEASURE_ODB=build/flow/place.odb MEASURE_DIR=build/checks/faults/measure > build/checks/faults/measure.log 2>&1 || true
	grep -q 'FAIL: .* clock pins hang on a clock port without a tree' build/checks/faults/measure.log
	grep -q 'measure_layout: FAIL' build/checks/faults/measure.log
	rm -rf build/checks/faults/tight_flow && mkdir -p build/checks/faults/tight_flow
	for file in flow/*; do ln -s $(CURDIR)/$$file build/checks/faults/tight_flow/; done
	rm build/checks/faults/tight_flow/settings.tcl
	sed -e 's/^set clock_skew_limit .*/set clock_skew_limit 0.01/' -e 's/^set sram_clock_lead_tolerance .*/set sram_clock_lead_tolerance 0.001/' \
	  flow/settings.tcl > build/checks/faults/tight_flow/settings.tcl
	FLOW_DIR=$(CURDIR)/build/checks/faults/tight_flow FLOW_BUILD=$(CURDIR)/build/flow ROOT=$(CURDIR) LAYOUT_ODB=$(MEASURE_ODB) \
	  MEASURE_DIR=build/checks/faults/tight openroad -exit -no_init scripts/measure_layout.tcl > build/checks/faults/tight.log 2>&1 || true
	grep -q 'FAIL: clk_dsp skew .* at the slow corner exceeds 0.01 ns' build/checks/faults/tight.log
	grep -q 'FAIL: SRAM clock lead .* is outside 1.00 +- 0.00 ns' build/checks/faults/tight.log
	echo 'set_multicycle_path 2 -setup -to [get_pins u_fit_loop.est_loop*_reg/D]' > build/checks/faults/loop_multicycle.sdc
	$(MAKE) fit-loop-report LOOP_REPORT=build/checks/faults/fit_loop.txt EXTRA_SDC=build/checks/faults/loop_multicycle.sdc || true
	grep -q 'fit_loop_report: FAIL, 72 loop endpoints' build/checks/faults/fit_loop.log

# The bench's fit monitor must count the stalls of a band ring that idles one cycle after
# every baseline. FIT_STALLS cannot see them, so the monitor must also report the mismatch,
# and no other check of the workload may fail.
MONITOR_FAULT_DIR := build/checks/faults/monitor
MONITOR_SOURCES = $(shell $(CHECKS_PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SRAM_MODELS = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/,RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  RM_IHPSG13_1P_256x32_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)

check-monitor-fault:
	mkdir -p $(MONITOR_FAULT_DIR)
	patch -s -o - rtl/aoa_band_ring.sv tests/faults/band_ring_idle_cycle.patch > $(MONITOR_FAULT_DIR)/aoa_band_ring.sv
	verilator --binary --timing --timescale 1ns/1ps -j $(THREADS) --build-jobs $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-SPECIFYIGN -DFUNCTIONAL --x-initial unique --x-assign unique \
	  --top-module aoa_tb --Mdir $(MONITOR_FAULT_DIR)/obj -o bench $(SRAM_MODELS) tests/sg13g2_slgcp_1.sv \
	  $(patsubst rtl/aoa_band_ring.sv,$(MONITOR_FAULT_DIR)/aoa_band_ring.sv,$(MONITOR_SOURCES)) tb/aoa_tb.sv \
	  > $(MONITOR_FAULT_DIR)/build.log 2>&1 || { grep -m 20 '%Error' $(MONITOR_FAULT_DIR)/build.log; exit 1; }
	$(MONITOR_FAULT_DIR)/obj/bench +test=workload +period_ns=7.27 > $(MONITOR_FAULT_DIR)/workload.log 2>&1 || true
	grep 'fit monitor\|^BENCH' $(MONITOR_FAULT_DIR)/workload.log
	grep -q 'fit monitor: [1-9][0-9]* stall cycles in' $(MONITOR_FAULT_DIR)/workload.log
	grep -q 'fit monitor: FIT_STALLS reads 0, the monitor counts [1-9]' $(MONITOR_FAULT_DIR)/workload.log
	grep -q '^BENCH FAIL' $(MONITOR_FAULT_DIR)/workload.log
	! grep 'MISMATCH' $(MONITOR_FAULT_DIR)/workload.log | grep -v 'fit monitor:'

# the fit loop's worst path at the slow corner, timed as sign-off times it on
# its own parasitics, and a check that no exception reaches the loop
LOOP_ODB ?= build/flow/final.odb
LOOP_SPEF ?= build/signoff/aoa/parasitics/slow_1p08V_125C.spef
LOOP_REPORT ?= build/checks/fit_loop.txt
fit-loop-report:
	mkdir -p $(dir $(LOOP_REPORT))
	FLOW_DIR=$(CURDIR)/flow ROOT=$(CURDIR) LAYOUT_ODB=$(LOOP_ODB) SPEF=$(LOOP_SPEF) REPORT=$(LOOP_REPORT) $(if $(EXTRA_SDC),EXTRA_SDC=$(EXTRA_SDC)) \
	  openroad -exit -no_init -threads $(THREADS) scripts/fit_loop_report.tcl > $(basename $(LOOP_REPORT)).log 2>&1

# scan shift through every chain, on the netlist with the clock tree
# SCAN_NETLIST may also be an OpenROAD database, whose netlist is written first.
SCAN_NETLIST ?= build/flow/final.v
SCAN_CHAINS ?= build/flow/scan_chains.tsv

.PHONY: check-scan
SCAN_BUILD ?= build/checks/scan_shift
check-scan:
	$(CHECKS_PYTHON) scripts/check_scan_shift.py $(SCAN_NETLIST) $(SCAN_CHAINS) --build $(SCAN_BUILD)
