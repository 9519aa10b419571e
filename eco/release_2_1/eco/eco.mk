# ECO sources, patched in a copy

ECO_BUILD := build/eco
ECO_SOURCES := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := $(sort $(shell git ls-files rtl tb tests/unit tests/cases model)) design.json
ECO_DESIGN := $(ECO_BUILD)/design.json

.PHONY: eco-sources

$(ECO_BUILD)/sources.sha: flow-stamps-force
	$(call hash_stamp,$(ECO_COPIED) $(ECO_PATCHES) eco/design_paths.py eco/eco.mk,$(ECO_PATCHES))

# Copy the released sources and apply the patches in order
$(ECO_DESIGN): $(ECO_BUILD)/sources.sha
	@echo "eco: copying $(words $(ECO_COPIED)) files into $(ECO_SOURCES)"
	@rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES)
	@tar -cf - $(ECO_COPIED) | tar -xf - -C $(ECO_SOURCES)
	@test -n "$(ECO_PATCHES)" || echo "eco: no patch in eco/, so the copy equals the sources"
	@for patch in $(ECO_PATCHES); do \
		echo "eco: applying $$patch"; \
		patch -d $(ECO_SOURCES) -p1 --forward --batch --no-backup-if-mismatch < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	python3 eco/design_paths.py $(ECO_SOURCES)/design.json $@ $(ECO_SOURCES)/

eco-sources: $(ECO_DESIGN)

# Own checks and hand-off views of the ECO
# Each runs the rule of its name on the changed layout, in build folders of its own.
ECO_RESULTS_ODB = $(FLOW_BUILD)/orfs/results/ihp-sg13g2/sea_spike/eco/6_final.odb
ECO_PARASITICS := $(ECO_BUILD)/signoff_parasitics/parasitics
ECO_GRID_IR_WORK ?= $(ECO_BUILD)/grid_ir/default
ECO_SETTINGS = FINAL_DEF=$(ECO_BUILD)/results/sea_spike.def FINAL_GDS=$(ECO_BUILD)/results/final.gds \
	FINAL_NETLIST=$(ECO_BUILD)/results/sea_spike.v FINAL_SPEF=$(ECO_BUILD)/results/sea_spike.spef \
	FINAL_ODB=$(ECO_RESULTS_ODB) CHECK_NETLIST=$(ECO_BUILD)/flow/synth/sea_spike.v \
	HANDOFF_DIR=$(ECO_BUILD)/handoff HANDOFF_WORK=$(ECO_BUILD)/handoff_work SIGNOFF_PARASITICS=$(ECO_PARASITICS) \
	LAYOUT_CHECK_SPEF=$(ECO_PARASITICS)/slow_1p08V_125C.spef CHECK_TRANSITION_SPEF=$(ECO_PARASITICS)/slow_1p08V_125C.spef \
	CHECKS_BUILD=$(ECO_BUILD)/checks LAYOUT_CHECKS_BUILD=$(ECO_BUILD)/layout_checks \
	SCAN_NETLIST=$(ECO_BUILD)/results/sea_spike.v SCAN_CHAIN_REPORT=$(ECO_BUILD)/flow/scan_chains.rpt SCAN_BUILD=$(ECO_BUILD)/scan \
	RESET_STATE_BUILD=$(ECO_BUILD)/reset_state RESET_STATE_NETLIST=$(ECO_BUILD)/results/sea_spike.v \
	RESET_STATE_SOURCE=$(ECO_SOURCES) RESET_STATE_DESIGN=$(ECO_SOURCES)/design.json \
	RESET_STATE_BENCH=$(ECO_SOURCES)/tb/reset_state_tb.sv \
	WIRING_BUILD=$(ECO_BUILD)/wiring CHECK_PINS_LEF=$(ECO_BUILD)/handoff/sea_spike.lef \
	GRID_IR_ODB=$(ECO_RESULTS_ODB) GRID_IR_SPEF=$(ECO_PARASITICS)/slow_1p08V_125C.spef \
	GRID_IR_WORK=$(ECO_GRID_IR_WORK) GRID_IR_FAULT_WORK=$(ECO_BUILD)/grid_ir/faults \
	GRID_IR_SHIFT_SPEF=$(ECO_PARASITICS)/slow_1p08V_125C.spef SHIFT_SAIF=$(ECO_BUILD)/scan/activity/shift.saif \
	SHIFT_ACTIVITY=$(ECO_BUILD)/grid_ir/shift/activity.tcl SHIFT_FAULT_WORK=$(ECO_BUILD)/grid_ir/shift_faults
ECO_CHECKS := handoff handoff-fails check-timing-model-fails check-utilization check-constraints scan-shift \
	reset-state reset-state-netlist check-layout check-transitions check-layout-fails check-utilization-fails \
	check-constraints-fails check-transitions-fails scan-shift-fails reset-state-fails reset-state-netlist-fails \
	wiring-check wiring-check-fails check-density check-density-fails check-pins check-pins-fails \
	grid-ir grid-ir-fails grid-ir-shift grid-ir-shift-fails

.PHONY: $(addprefix eco-,$(ECO_CHECKS))

$(addprefix eco-,$(ECO_CHECKS)): eco-%: $(ECO_DESIGN)
	@$(MAKE) --no-print-directory $(ECO_SETTINGS) $*

# List the layers whose drawing differs between the GDS files of releases 2.0 and 2.1
ECO_COMPARE_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: eco-compare-layers

eco-compare-layers: $(ECO_BUILD)/flow/layout.done scripts/compare_layers.py
	@mkdir -p $(ECO_BUILD)/compare
	$(ECO_COMPARE_PYTHON) scripts/compare_layers.py $(FINAL_GDS) $(ECO_BUILD)/results/final.gds \
		--map $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp --report $(ECO_BUILD)/compare/layers.rpt

# Time the change's own paths and the enable registers' scan paths, on a layout and its sign-off wires
# CHANGE_PATHS_LAYOUT names the layout's results folder and CHANGE_PATHS_WIRES its parasitics folder,
# so that release 2.0's layout can be timed at the same endpoints.
CHANGE_PATHS_LAYOUT ?= $(ECO_BUILD)/results
CHANGE_PATHS_WIRES ?= $(ECO_PARASITICS)
CHANGE_PATHS_BUILD ?= $(ECO_BUILD)/change_paths
CHANGE_PATHS_ENDPOINTS := {u_ingress_history.u_ingress.band_offset\[12\]$$_DFFE_PP0P_/SCD} \
	{u_ingress_history.u_ingress.width_scale\[2\]$$_DFFE_PP0P_/SCD} {u_register_ring.u_ring_node.data_word\[24\]$$_DFFE_PP_/SCD}

.PHONY: eco-change-paths

eco-change-paths: scripts/change_paths.tcl
	@mkdir -p $(CHANGE_PATHS_BUILD)
	@for run in "slow func" "slow func_fresh" "fast func" "fast func_fresh"; do \
		set -- $$run; corner=$$1; mode=$$2; \
		if [ $$corner = slow ]; then kit=slow_1p08V_125C; sram=slow_1p08V_125C; spef=slow_1p08V_125C; \
		else kit=fast_1p32V_m40C; sram=fast_1p32V_m55C; spef=fast_1p32V_m40C; fi; \
		FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_SRAM_LEFS="$(foreach macro,$(FLOW_SRAMS),$(FLOW_SRAM_DIR)/lef/$(macro).lef)" \
		PATH_LIBS="$(FLOW_PLATFORM)/lib/sg13g2_stdcell_$$kit.lib $(foreach macro,$(FLOW_SRAMS),$(FLOW_SRAM_DIR)/lib/$(macro)_$$sram.lib)" \
		PATH_DEF=$(CHANGE_PATHS_LAYOUT)/sea_spike.def PATH_SPEF=$(CHANGE_PATHS_WIRES)/$$spef.spef PATH_MODE=$$mode \
		PATH_SDC=$(SYNTH_SDC) PATH_ENDPOINTS='$(CHANGE_PATHS_ENDPOINTS)' \
		timeout 900 openroad -no_init -no_splash -threads 2 -exit scripts/change_paths.tcl > $(CHANGE_PATHS_BUILD)/$$corner-$$mode.log 2>&1 \
			|| { tail -5 $(CHANGE_PATHS_BUILD)/$$corner-$$mode.log; echo "change_paths: FAIL at $$corner $$mode"; exit 1; }; \
		echo "change_paths: $$corner corner"; grep '^change_paths:' $(CHANGE_PATHS_BUILD)/$$corner-$$mode.log; \
	done
