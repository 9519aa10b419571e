# Release 1.1 sources, patched in a copy

ECO_BUILD := build/eco
ECO_SOURCES := $(ECO_BUILD)/src
ECO_PATCHES := eco/release_1_1_rtl.patch eco/release_1_1_tests.patch
ECO_COPIED := $(sort $(shell git ls-files rtl tb tests/unit model) $(shell find tests/cases/release_1_1 -type f 2>/dev/null)) design.json
ECO_DESIGN := $(ECO_BUILD)/design.json

.PHONY: eco-sources

$(ECO_BUILD)/sources.sha: flow-stamps-force
	$(call hash_stamp,$(ECO_COPIED) $(wildcard $(ECO_PATCHES)) eco/design_paths.py eco/eco.mk,$(ECO_PATCHES))

# Copy the released sources and apply the patches in order
$(ECO_DESIGN): $(ECO_BUILD)/sources.sha
	@echo "eco: copying $(words $(ECO_COPIED)) files into $(ECO_SOURCES)"
	@rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES)
	@tar -cf - $(ECO_COPIED) | tar -xf - -C $(ECO_SOURCES)
	@for patch in $(ECO_PATCHES); do \
		test -r $$patch || { echo "eco: missing $$patch"; exit 1; }; \
		echo "eco: applying $$patch"; \
		patch -d $(ECO_SOURCES) -p1 --forward --batch --no-backup-if-mismatch < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	python3 eco/design_paths.py $(ECO_SOURCES)/design.json $@ $(ECO_SOURCES)/

eco-sources: $(ECO_DESIGN)

# Own checks and hand-off views of release 1.1
# Each runs the release 1.0 rule of its name on the changed layout, in build folders of its own.
ECO_RESULTS_ODB = $(FLOW_BUILD)/orfs/results/ihp-sg13g2/sea_spike/eco/6_final.odb
ECO_PARASITICS := $(ECO_BUILD)/signoff_parasitics/parasitics
ECO_SETTINGS = FINAL_DEF=$(ECO_BUILD)/results/sea_spike.def FINAL_GDS=$(ECO_BUILD)/results/final.gds \
	FINAL_NETLIST=$(ECO_BUILD)/results/sea_spike.v FINAL_SPEF=$(ECO_BUILD)/results/sea_spike.spef \
	FINAL_ODB=$(ECO_RESULTS_ODB) CHECK_NETLIST=$(ECO_BUILD)/flow/synth/sea_spike.v \
	HANDOFF_DIR=$(ECO_BUILD)/handoff HANDOFF_WORK=$(ECO_BUILD)/handoff_work SIGNOFF_PARASITICS=$(ECO_PARASITICS) \
	LAYOUT_CHECK_SPEF=$(ECO_PARASITICS)/slow_1p08V_125C.spef CHECK_TRANSITION_SPEF=$(ECO_PARASITICS)/slow_1p08V_125C.spef \
	CHECKS_BUILD=$(ECO_BUILD)/checks LAYOUT_CHECKS_BUILD=$(ECO_BUILD)/layout_checks \
	SCAN_NETLIST=$(ECO_BUILD)/results/sea_spike.v SCAN_CHAIN_REPORT=$(ECO_BUILD)/flow/scan_chains.rpt SCAN_BUILD=$(ECO_BUILD)/scan \
	RESET_STATE_BUILD=$(ECO_BUILD)/reset_state RESET_STATE_NETLIST=$(ECO_BUILD)/results/sea_spike.v \
	RESET_STATE_SOURCE=$(ECO_SOURCES) RESET_STATE_DESIGN=$(ECO_SOURCES)/design.json \
	RESET_STATE_BENCH=$(ECO_SOURCES)/tb/reset_state_tb.sv
ECO_CHECKS := handoff handoff-fails check-timing-model-fails check-utilization check-constraints scan-shift \
	reset-state reset-state-netlist check-layout check-transitions check-layout-fails check-utilization-fails \
	check-constraints-fails check-transitions-fails scan-shift-fails reset-state-fails reset-state-netlist-fails

.PHONY: $(addprefix eco-,$(ECO_CHECKS))

$(addprefix eco-,$(ECO_CHECKS)): eco-%: $(ECO_DESIGN)
	@$(MAKE) --no-print-directory $(ECO_SETTINGS) $*
