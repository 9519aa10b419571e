# Reset state simulation

RESET_STATE_BUILD ?= build/reset_state
RESET_STATE_FAULTS := out_valid in_ready
RESET_STATE_NETLIST ?= build/flow/results/sea_spike.v
# Release 1.1 runs its own bench on a patched copy of the RTL, which these name.
RESET_STATE_BENCH ?= tb/reset_state_tb.sv
RESET_STATE_SOURCE ?=
RESET_STATE_DESIGN ?= design.json

.PHONY: reset-state reset-state-fails reset-state-netlist reset-state-netlist-fails

reset-state:
	RESET_STATE_BUILD=$(RESET_STATE_BUILD) RESET_STATE_NETLIST= RESET_STATE_RTL=$(RESET_STATE_SOURCE) RESET_STATE_BENCH=$(RESET_STATE_BENCH) \
		tools/four_state_reset.sh

# Damage a copy for each output, and expect the check to find that output unknown
reset-state-fails:
	@set -e; \
	for output in $(RESET_STATE_FAULTS); do \
		folder=$(RESET_STATE_BUILD)/faults/$$output; \
		rm -rf $$folder/copy; \
		python3 tests/faults/drop_control_reset.py $$folder/copy --output $$output --design $(RESET_STATE_DESIGN); \
		RESET_STATE_NETLIST= RESET_STATE_RTL=$$folder/copy RESET_STATE_BENCH=$(RESET_STATE_BENCH) RESET_STATE_EXPECT_UNKNOWN=$$output RESET_STATE_BUILD=$$folder \
			tools/four_state_reset.sh; \
	done

# Run the routed netlist from a copy, since a later layout replaces it
reset-state-netlist:
	@test -s $(RESET_STATE_NETLIST) || { echo "reset state: netlist $(RESET_STATE_NETLIST) is missing"; exit 1; }
	@mkdir -p $(RESET_STATE_BUILD)/netlist
	cp $(RESET_STATE_NETLIST) $(RESET_STATE_BUILD)/netlist/sea_spike.v
	RESET_STATE_NETLIST=$(RESET_STATE_BUILD)/netlist/sea_spike.v RESET_STATE_BENCH=$(RESET_STATE_BENCH) RESET_STATE_BUILD=$(RESET_STATE_BUILD)/netlist \
		tools/four_state_reset.sh

reset-state-netlist-fails:
	@test -s $(RESET_STATE_NETLIST) || { echo "reset state: netlist $(RESET_STATE_NETLIST) is missing"; exit 1; }
	@set -e; \
	for output in $(RESET_STATE_FAULTS); do \
		folder=$(RESET_STATE_BUILD)/netlist_faults/$$output; \
		python3 tests/faults/drop_control_reset.py $$folder/sea_spike.v --output $$output \
			--netlist $(RESET_STATE_NETLIST); \
		RESET_STATE_NETLIST=$$folder/sea_spike.v RESET_STATE_BENCH=$(RESET_STATE_BENCH) RESET_STATE_EXPECT_UNKNOWN=$$output RESET_STATE_BUILD=$$folder \
			tools/four_state_reset.sh; \
	done
