# Scan shift simulation of the final netlist

SCAN_NETLIST ?= build/flow/results/sea_spike.v
SCAN_CHAIN_REPORT ?= build/flow/orfs/reports/ihp-sg13g2/sea_spike/base/scan_chains.rpt
SCAN_BUILD ?= build/scan
SCAN_FAULTS := $(SCAN_BUILD)/faults
SCAN_FAULT_CHAIN ?= 3
SCAN_FAULT_MODE ?= swap

.PHONY: scan-shift scan-shift-fails scan-shift-activity

# Shift every chain of the netlist
scan-shift:
	SCAN_NETLIST=$(SCAN_NETLIST) SCAN_CHAIN_REPORT=$(SCAN_CHAIN_REPORT) SCAN_BUILD=$(SCAN_BUILD) \
	tools/scan_shift.sh

# Shift every chain at once and write the activity as SAIF
SCAN_ACTIVITY ?= $(SCAN_BUILD)/activity/shift.saif

scan-shift-activity:
	SCAN_NETLIST=$(SCAN_NETLIST) SCAN_CHAIN_REPORT=$(SCAN_CHAIN_REPORT) SCAN_BUILD=$(dir $(SCAN_ACTIVITY)) \
	SCAN_ACTIVITY=$(SCAN_ACTIVITY) tools/scan_shift.sh

# Cut one chain in a copy and require the check to fail on that chain alone
scan-shift-fails:
	@mkdir -p $(SCAN_FAULTS)
	python3 tests/faults/cut_scan_chain.py $(SCAN_NETLIST) $(SCAN_CHAIN_REPORT) $(SCAN_FAULTS)/sea_spike.v \
		--chain $(SCAN_FAULT_CHAIN) --mode $(SCAN_FAULT_MODE)
	@if SCAN_NETLIST=$(SCAN_FAULTS)/sea_spike.v SCAN_CHAIN_REPORT=$(SCAN_CHAIN_REPORT) SCAN_BUILD=$(SCAN_FAULTS) \
		tools/scan_shift.sh; then \
		echo "scan shift: the check passed a netlist with chain $(SCAN_FAULT_CHAIN) cut"; exit 1; \
	fi
	@grep -q '^SCAN FAIL$$' $(SCAN_FAULTS)/scan_shift.log || { echo "scan shift: no SCAN FAIL line"; exit 1; }
	@grep -q '^ERROR.*chain $(SCAN_FAULT_CHAIN) FAIL' $(SCAN_FAULTS)/scan_shift.log || { echo "scan shift: chain $(SCAN_FAULT_CHAIN) was not found broken"; exit 1; }
	@if grep '^ERROR.*chain [0-9]* FAIL' $(SCAN_FAULTS)/scan_shift.log | grep -v 'chain $(SCAN_FAULT_CHAIN) FAIL'; then \
		echo "scan shift: a chain that was not cut failed too"; exit 1; \
	fi
	@echo "scan shift: the check failed on chain $(SCAN_FAULT_CHAIN) alone, as due"
