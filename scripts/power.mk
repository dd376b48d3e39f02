# Power breakdown of the signed-off layout, for inclusion by the top Makefile
POWER_PYTHON ?= $(or $(PYTHON),python3)
POWER_SIGNOFF ?= build/signoff/aoa
POWER_ODB ?= build/flow/final.odb
POWER_DIR ?= build/power
POWER_THREADS ?= 2

.PHONY: power-report power-fault

# tables from sign-off's power, activity and timing output and the layout's clock network
power-report:
	mkdir -p $(POWER_DIR)
	$(POWER_PYTHON) scripts/power_breakdown.py --signoff $(POWER_SIGNOFF) --odb $(POWER_ODB) --out $(POWER_DIR) \
	  --threads $(POWER_THREADS)

# the report must refuse per-instance power with the switching column cut out
POWER_FAULT_DIR := $(POWER_DIR)/fault
power-fault:
	mkdir -p $(POWER_FAULT_DIR)
	cut -f 1-3,5- $(POWER_SIGNOFF)/power/instances.tsv > $(POWER_FAULT_DIR)/instances.tsv
	! $(POWER_PYTHON) scripts/power_breakdown.py --signoff $(POWER_SIGNOFF) --odb $(POWER_ODB) --out $(POWER_FAULT_DIR) \
	  --instances $(POWER_FAULT_DIR)/instances.tsv --threads $(POWER_THREADS) > $(POWER_FAULT_DIR)/fault.log 2>&1
	cat $(POWER_FAULT_DIR)/fault.log
	grep -q "power_breakdown: FAIL, .*instances.tsv: header \['instance', 'cell', 'internal_w', 'leakage_w', 'total_w'\]" \
	  $(POWER_FAULT_DIR)/fault.log
