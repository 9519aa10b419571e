# Synthesis and layout of sea_spike

FLOW_BUILD := build/flow
FLOW_CONFIG := flow/config.mk
FLOW_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
FLOW_SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
FLOW_SRAMS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
FLOW_RESULTS := $(abspath $(FLOW_BUILD)/orfs)/results/ihp-sg13g2/sea_spike/base
FLOW_LOGS := $(FLOW_BUILD)/orfs/logs/ihp-sg13g2/sea_spike/base

# Synthesis settings
SYNTH_RTL ?= $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SYNTH_SDC := constraints/sea_spike.sdc
SYNTH_NETLIST := $(FLOW_BUILD)/synth/sea_spike.v
AR_LANES ?= 6
SYNTH_GATE_MIN_BITS := 16
# Bar the platform's barred cells, but leave the scan clock gate free for the gates that synthesis infers.
SYNTH_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# Layout settings
ifeq ($(origin FLOORPLAN_CELL_AREA),undefined)
FLOORPLAN_CELL_AREA := $(shell sed -n 's/^export FLOORPLAN_CELL_AREA ?= *//p' $(FLOW_CONFIG))
endif
PLACED_DEF := $(FLOW_BUILD)/sea_spike.placed.def
LAYOUT_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
	WORK_HOME=$(abspath $(FLOW_BUILD)/orfs) \
	OPENROAD_EXE=/usr/local/bin/laypnr \
	SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) \
	FLOORPLAN_CELL_AREA=$(FLOORPLAN_CELL_AREA) \
	-o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: synth floorplan place placed-def check-floorplan check-floorplan-fails flow-clean flow-stamps-force

# Rewrite a stamp only when the hash of its inputs changes
# Make then reruns a stage on new content, never on a newer date alone.
define hash_stamp
	@mkdir -p $(@D)
	@{ cat $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(notdir $(basename $@)) changed"; fi
endef

flow-stamps-force:

# Synthesis
$(FLOW_BUILD)/synth/synth.sha: flow-stamps-force
	$(call hash_stamp,$(SYNTH_RTL) tools/synth.tcl $(SYNTH_SDC),$(AR_LANES) $(SYNTH_GATE_MIN_BITS) $(SYNTH_DONT_USE) $(FLOW_PLATFORM) $(FLOW_SRAMS))

$(SYNTH_NETLIST): $(FLOW_BUILD)/synth/synth.sha
	@echo "flow: synthesis of $(words $(SYNTH_RTL)) files, AR_LANES $(AR_LANES)"
	@test -n "$(SYNTH_RTL)" || { echo "flow: no RTL in rtl/"; exit 1; }
	PLATFORM_DIR=$(FLOW_PLATFORM) SRAM_DIR=$(FLOW_SRAM_DIR) SRAM_MACROS="$(FLOW_SRAMS)" \
	DONT_USE_CELLS="$(SYNTH_DONT_USE)" SYNTH_GATE_MIN_BITS=$(SYNTH_GATE_MIN_BITS) AR_LANES=$(AR_LANES) \
	SYNTH_RTL="$(SYNTH_RTL)" SYNTH_SDC=$(SYNTH_SDC) SIGNOFF_SDC_DIR=/opt/signoff SYNTH_NETLIST=$@.new SYNTH_THREADS=4 \
	gatesyn tools/synth.tcl > $(FLOW_BUILD)/synth/synth.log 2>&1 || { tail -20 $(FLOW_BUILD)/synth/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack) ' $(FLOW_BUILD)/synth/synth.log | sed 's/^/flow: /'
	@mv $@.new $@

synth: $(SYNTH_NETLIST)

# Stop on a constraint that matches nothing
define unmatched_constraints
	@if grep -H 'WARNING STA-[0-9]*\].* not found' $(1); then echo "flow: a constraint names an object that does not exist"; exit 1; fi
endef

# Floorplan, macros, rows, scan swap and power grid
$(FLOW_BUILD)/floorplan.sha: $(SYNTH_NETLIST) flow-stamps-force
	$(call hash_stamp,$(SYNTH_NETLIST) $(SYNTH_SDC) $(FLOW_CONFIG) flow/floorplan.tcl flow/make_tracks.tcl flow/scan_swap.tcl flow/macro_place.tcl flow/tapcell.tcl flow/pdn.tcl,$(FLOORPLAN_CELL_AREA))

$(FLOW_BUILD)/floorplan.done: $(FLOW_BUILD)/floorplan.sha
	@echo "flow: floorplan, cell area $(FLOORPLAN_CELL_AREA) um2"
	@mkdir -p $(FLOW_RESULTS)
	@rm -f $(FLOW_RESULTS)/1_synth.* $(FLOW_RESULTS)/[2-6]_* $@ $(FLOW_BUILD)/place.done
	cp $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(SYNTH_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(LAYOUT_MAKE) floorplan
	$(call unmatched_constraints,$(FLOW_LOGS)/1_synth.log $(FLOW_LOGS)/2_*.log)
	@touch $@

floorplan: $(FLOW_BUILD)/floorplan.done

# Global placement, scan stitch, pins, repair and detailed placement
$(FLOW_BUILD)/place.sha: $(FLOW_BUILD)/floorplan.done flow-stamps-force
	$(call hash_stamp,$(FLOW_BUILD)/floorplan.sha $(FLOW_CONFIG) flow/pin_place.tcl flow/scan_stitch.tcl flow/place_checks.tcl,)

$(FLOW_BUILD)/place.done: $(FLOW_BUILD)/place.sha
	@echo "flow: placement"
	@rm -f $(FLOW_RESULTS)/[3-6]_* $@
	$(LAYOUT_MAKE) place
	$(call unmatched_constraints,$(FLOW_LOGS)/3_*.log)
	@touch $@

place: $(FLOW_BUILD)/place.done

# Placed DEF for the checks
$(PLACED_DEF): $(FLOW_BUILD)/place.done tools/export_def.tcl
	@echo "flow: writing $@"
	LAYOUT_ODB=$(FLOW_RESULTS)/3_place.odb LAYOUT_DEF=$(abspath $@) \
	laypnr -exit tools/export_def.tcl > $(FLOW_BUILD)/export_def.log 2>&1 || { tail -20 $(FLOW_BUILD)/export_def.log; exit 1; }

placed-def: $(PLACED_DEF)

# Floorplan and scan check
CHECK_FLOORPLAN = FLOW_PLATFORM=$(FLOW_PLATFORM) \
	FLOW_SRAM_LEFS="$(foreach macro,$(FLOW_SRAMS),$(FLOW_SRAM_DIR)/lef/$(macro).lef)" \
	openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

check-floorplan: $(PLACED_DEF)
	CHECK_DEF=$(PLACED_DEF) CHECK_CONFIG=$(FLOW_CONFIG) $(CHECK_FLOORPLAN)

# Damage a copy of the placed design and see each fault found
# tests/faults/check_floorplan_bad.tcl turns bank 0, takes a halo off, moves a west pin north and cuts a chain.
CHECK_BAD_FINDINGS := 'FAIL  north row' 'FAIL  halo of' 'FAIL  pin sides' 'FAIL  chain cover'

check-floorplan-fails: $(PLACED_DEF)
	@echo "flow: damaging the placed design to see the check fail"
	CHECK_DEF=$(PLACED_DEF) BAD_DEF=$(FLOW_BUILD)/bad.placed.def FLOW_PLATFORM=$(FLOW_PLATFORM) \
	FLOW_SRAM_LEFS="$(foreach macro,$(FLOW_SRAMS),$(FLOW_SRAM_DIR)/lef/$(macro).lef)" \
	openroad -no_init -no_splash -exit tests/faults/check_floorplan_bad.tcl
	@if CHECK_DEF=$(FLOW_BUILD)/bad.placed.def CHECK_CONFIG=$(FLOW_CONFIG) $(CHECK_FLOORPLAN) > $(FLOW_BUILD)/check_bad.log 2>&1; then \
		echo "flow: the check passed a damaged design"; exit 1; \
	fi
	@grep '^FAIL' $(FLOW_BUILD)/check_bad.log
	@for finding in $(CHECK_BAD_FINDINGS); do \
		grep -q "^$$finding" $(FLOW_BUILD)/check_bad.log || { echo "flow: the check missed $$finding"; exit 1; }; \
	done
	@echo "flow: the check failed the damaged design on every planted fault"

flow-clean:
	rm -rf $(FLOW_BUILD)
