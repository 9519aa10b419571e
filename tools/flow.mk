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
SYNTH_HINTS := $(FLOW_BUILD)/synth/hints
AR_LANES ?= 6
SYNTH_GATE_MIN_BITS := 16
# Bar the platform's barred cells, but leave the scan clock gate free for the gates that synthesis infers.
SYNTH_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# Layout settings
ifeq ($(origin FLOORPLAN_CELL_AREA),undefined)
FLOORPLAN_CELL_AREA := $(shell sed -n 's/^export FLOORPLAN_CELL_AREA ?= *//p' $(FLOW_CONFIG))
endif
PLACED_DEF := $(FLOW_BUILD)/sea_spike.placed.def
FINAL_DEF := $(FLOW_BUILD)/results/sea_spike.def
FINAL_GDS := $(FLOW_BUILD)/results/final.gds
FINAL_NETLIST := $(FLOW_BUILD)/results/sea_spike.v
FINAL_SPEF := $(FLOW_BUILD)/results/sea_spike.spef
CTS_SCRIPTS := flow/memory_pins.tcl flow/memory_clocks.tcl flow/post_cts.tcl
ROUTE_SCRIPTS := flow/global_route.tcl tools/clock_trunk_routing.tcl tools/routed_repair.tcl flow/trunk_tapers.tcl tools/wiring_check.tcl
GDS_SCRIPTS := flow/gds_pins.py

# Tree builder options, with the sizes from the flow settings
# The tree builder spends skew on timing up to a tenth of the period unless -max_skew bounds it. The flow
# gives the trunks layer rules of its own before global routing, so the builder adds none.
CTS_TOOL_ARGS = -sink_clustering_size $$(CTS_CLUSTER_SIZE) -max_skew $$(CTS_SKEW_LIMIT) -apply_ndr none
LAYOUT_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
	WORK_HOME=$(abspath $(FLOW_BUILD)/orfs) \
	OPENROAD_EXE=/usr/local/bin/laypnr \
	SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) \
	FLOORPLAN_CELL_AREA=$(FLOORPLAN_CELL_AREA) \
	CTS_ARGS='$(CTS_TOOL_ARGS)' \
	-o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: wiring-check wiring-check-fails grid-ir grid-ir-fails shift-activity grid-ir-shift grid-ir-shift-fails synth floorplan place cts route gds layout-picture check-layout placed-def check-floorplan check-floorplan-fails place-checks-fails flow-clean flow-stamps-force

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
	@rm -rf $(SYNTH_HINTS)
	PLATFORM_DIR=$(FLOW_PLATFORM) SRAM_DIR=$(FLOW_SRAM_DIR) SRAM_MACROS="$(FLOW_SRAMS)" \
	DONT_USE_CELLS="$(SYNTH_DONT_USE)" SYNTH_GATE_MIN_BITS=$(SYNTH_GATE_MIN_BITS) AR_LANES=$(AR_LANES) \
	SYNTH_RTL="$(SYNTH_RTL)" SYNTH_SDC=$(SYNTH_SDC) SIGNOFF_SDC_DIR=/opt/signoff SYNTH_NETLIST=$@.new SYNTH_HINTS=$(SYNTH_HINTS) SYNTH_THREADS=4 \
	gatesyn tools/synth.tcl > $(FLOW_BUILD)/synth/synth.log 2>&1 || { tail -20 $(FLOW_BUILD)/synth/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack) ' $(FLOW_BUILD)/synth/synth.log | sed 's/^/flow: /'
	@mv $@.new $@

synth: $(SYNTH_NETLIST)

# Stop on a constraint that matches nothing
UNMATCHED_PATTERN := WARNING STA-[0-9]*\].* not found
define unmatched_constraints
	@if grep -H '$(UNMATCHED_PATTERN)' $(1); then echo "flow: a constraint names an object that does not exist"; exit 1; fi
endef

# Floorplan, macros, rows, scan swap and power grid
$(FLOW_BUILD)/floorplan.sha: $(SYNTH_NETLIST) flow-stamps-force
	$(call hash_stamp,$(SYNTH_NETLIST) $(SYNTH_SDC) $(FLOW_CONFIG) flow/floorplan.tcl flow/make_tracks.tcl flow/scan_swap.tcl flow/macro_place.tcl flow/tapcell.tcl flow/pdn.tcl flow/pdn_straps.tcl,$(FLOORPLAN_CELL_AREA))

$(FLOW_BUILD)/floorplan.done: $(FLOW_BUILD)/floorplan.sha
	@echo "flow: floorplan, cell area $(FLOORPLAN_CELL_AREA) um2"
	@mkdir -p $(FLOW_RESULTS)
	@rm -f $(FLOW_RESULTS)/1_synth.* $(FLOW_RESULTS)/[2-6]_* $@ $(FLOW_BUILD)/place.done
	cp $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(SYNTH_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(LAYOUT_MAKE) floorplan
	$(call unmatched_constraints,$(FLOW_LOGS)/1_synth.log $(FLOW_LOGS)/2_*.log)
	@grep -h '^Macro \|^Grid:' $(FLOW_LOGS)/2_*.log | sed 's/^/flow: /'
	@touch $@

floorplan: $(FLOW_BUILD)/floorplan.done

# Global placement, scan stitch, pins, repair and detailed placement
$(FLOW_BUILD)/place.sha: $(FLOW_BUILD)/floorplan.done flow-stamps-force
	$(call hash_stamp,$(FLOW_BUILD)/floorplan.sha $(FLOW_CONFIG) flow/pin_place.tcl views/release_1_1/sea_spike.lef flow/scan_stitch.tcl flow/place_checks.tcl flow/spare_cells.tcl flow/post_global_place.tcl flow/capture_place.tcl flow/memory_pins.tcl,)

$(FLOW_BUILD)/place.done: $(FLOW_BUILD)/place.sha
	@echo "flow: placement"
	@rm -f $(FLOW_RESULTS)/[3-6]_* $@
	$(LAYOUT_MAKE) place
	$(call unmatched_constraints,$(FLOW_LOGS)/3_*.log)
	@grep -h '^Pins:\|^Region \|^Spare cells:\|^Capture placement:\|^West port placement:' $(FLOW_LOGS)/3_*.log | sed 's/^/flow: /'
	@touch $@

place: $(FLOW_BUILD)/place.done

# Clock tree and timing repair at both corners
$(FLOW_BUILD)/cts.sha: $(FLOW_BUILD)/place.done flow-stamps-force
	$(call hash_stamp,$(FLOW_BUILD)/place.sha $(FLOW_CONFIG) $(SYNTH_SDC) $(CTS_SCRIPTS),$(CTS_TOOL_ARGS))

$(FLOW_BUILD)/cts.done: $(FLOW_BUILD)/cts.sha
	@echo "flow: clock tree"
	@rm -f $(FLOW_RESULTS)/[4-6]_* $(FLOW_LOGS)/[4-6]_* $@
	$(LAYOUT_MAKE) cts
	$(call unmatched_constraints,$(FLOW_LOGS)/4_*.log)
	@grep -h '^Clock tree:\|^Memory clock:' $(FLOW_LOGS)/4_1_cts.log | sed 's/^/flow: /'
	@touch $@

cts: $(FLOW_BUILD)/cts.done

# Global and detailed routing, antenna repair and fill cells
$(FLOW_BUILD)/route.sha: $(FLOW_BUILD)/cts.done flow-stamps-force
	$(call hash_stamp,$(FLOW_BUILD)/cts.sha $(FLOW_CONFIG) $(ROUTE_SCRIPTS),)

$(FLOW_BUILD)/route.done: $(FLOW_BUILD)/route.sha
	@echo "flow: routing"
	@rm -f $(FLOW_RESULTS)/[5-6]_* $(FLOW_LOGS)/[5-6]_* $@
	$(LAYOUT_MAKE) route
	$(call unmatched_constraints,$(FLOW_LOGS)/5_*.log)
	@grep -h '^Clock trunks:\|CTS-0904\|GRT-9016' $(FLOW_LOGS)/5_1_grt.log | sed 's/^/flow: /'
	@grep -h -A9 'GRT-0096' $(FLOW_LOGS)/5_1_grt.log | grep '^Total' | tail -1 | sed 's/^/flow: global routing, resources, demand, use, overflow H \/ V \/ all: /'
	@grep -h 'Number of violations' $(FLOW_LOGS)/5_2_route.log | tail -1 | sed 's/^ */flow: detailed routing: /'
	@grep -h '^Wiring check:' $(FLOW_LOGS)/5_2_route.log | sed 's/^/flow: /'
	@touch $@

route: $(FLOW_BUILD)/route.done

# Final database, DEF, netlist and GDS
$(FLOW_BUILD)/gds.sha: $(FLOW_BUILD)/route.done flow-stamps-force
	$(call hash_stamp,$(FLOW_BUILD)/route.sha $(FLOW_CONFIG) $(GDS_SCRIPTS),)

$(FLOW_BUILD)/gds.done: $(FLOW_BUILD)/gds.sha
	@echo "flow: final database and GDS"
	@rm -f $(FLOW_RESULTS)/6_* $(FLOW_LOGS)/6_* $(FINAL_DEF) $(FINAL_GDS) $(FINAL_NETLIST) $(FINAL_SPEF) $@
	$(LAYOUT_MAKE) finish
	@mkdir -p $(dir $(FINAL_GDS))
	cp $(FLOW_RESULTS)/6_final.def $(FINAL_DEF)
	cp $(FLOW_RESULTS)/6_final.v $(FINAL_NETLIST)
	cp $(FLOW_RESULTS)/6_final.spef $(FINAL_SPEF)
	QT_QPA_PLATFORM=offscreen klayout -b -zz -rd input=$(FLOW_RESULTS)/6_final.gds -rd output=$(abspath $(FINAL_GDS)) \
		-rd layer_map=$(FLOW_PLATFORM)/sg13g2.map -r flow/gds_pins.py > $(FLOW_BUILD)/gds_pins.log 2>&1 || { tail -20 $(FLOW_BUILD)/gds_pins.log; exit 1; }
	@sed 's/^/flow: /' $(FLOW_BUILD)/gds_pins.log
	@touch $@

gds: $(FLOW_BUILD)/gds.done

# Layout picture from the final DEF
LAYOUT_PICTURE ?= doc/layout.png
LAYOUT_PICTURE_TIMEOUT ?= 120

layout-picture: $(FLOW_BUILD)/gds.done flow/layout_picture.py
	@echo "flow: drawing $(LAYOUT_PICTURE)"
	FLOW_PLATFORM=$(FLOW_PLATFORM) \
	FLOW_SRAM_LEFS="$(foreach macro,$(FLOW_SRAMS),$(FLOW_SRAM_DIR)/lef/$(macro).lef)" \
	LAYOUT_DEF=$(FINAL_DEF) LAYOUT_PICTURE=$(LAYOUT_PICTURE) \
	timeout -s KILL $(LAYOUT_PICTURE_TIMEOUT) klayout -zz -r flow/layout_picture.py > $(FLOW_BUILD)/layout_picture.log 2>&1 \
		|| { status=$$?; tail -20 $(FLOW_BUILD)/layout_picture.log; echo "flow: layout picture failed, exit code $$status (137 when it runs past $(LAYOUT_PICTURE_TIMEOUT) s)"; exit 1; }
	@tail -1 $(FLOW_BUILD)/layout_picture.log

# Static drop with the supply fed only at the ends of the TopMetal1 straps
# GRID_IR_ACTIVITY names the sign-off command's activity file of the workload, and an empty one keeps
# the timer's default. GRID_IR_MODE names the constraints' mode that the activity belongs to.
# GRID_IR_SPEF takes extracted wires in place of estimates. GRID_IR_FEED_PITCH adds a feed on every
# strap at that pitch in um.
GRID_IR_ODB ?= $(FLOW_RESULTS)/6_final.odb
GRID_IR_SPEF ?=
GRID_IR_ACTIVITY ?=
GRID_IR_MODE ?= func
GRID_IR_FEED_PITCH ?=
GRID_IR_WORK ?= $(FLOW_BUILD)/grid_ir
GRID_IR_TIMEOUT ?= 1500
# The block's share of the 2.5% limit on each rail
GRID_IR_LIMIT ?= 1.5
GRID_IR_LIBS = $(FLOW_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(FLOW_SRAMS),$(FLOW_SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)

grid-ir: flow/grid_ir.tcl
	@test -r $(GRID_IR_ODB) || { echo "grid-ir: missing $(GRID_IR_ODB)"; exit 1; }
	@mkdir -p $(GRID_IR_WORK)
	PLATFORM_DIR=$(FLOW_PLATFORM) GRID_IR_ODB=$(GRID_IR_ODB) GRID_IR_SDC=$(SYNTH_SDC) GRID_IR_LAYER_RC=flow/layer_rc.tcl \
	GRID_IR_LIBS="$(GRID_IR_LIBS)" GRID_IR_SPEF="$(GRID_IR_SPEF)" GRID_IR_ACTIVITY="$(GRID_IR_ACTIVITY)" GRID_IR_FEED_PITCH="$(GRID_IR_FEED_PITCH)" \
	GRID_IR_MODE=$(GRID_IR_MODE) GRID_IR_VOLTS=1.08 GRID_IR_WORK=$(abspath $(GRID_IR_WORK)) \
	timeout $(GRID_IR_TIMEOUT) laypnr -threads 4 -exit flow/grid_ir.tcl > $(GRID_IR_WORK)/grid_ir.log 2>&1 \
		|| { status=$$?; tail -20 $(GRID_IR_WORK)/grid_ir.log; echo "grid-ir: failed, exit code $$status (124 past $(GRID_IR_TIMEOUT) s)"; exit 1; }
	@grep -E '^grid_ir:|^Net |^Total power|^Worstcase IR drop|^Percentage drop' $(GRID_IR_WORK)/grid_ir.log
	@awk -v limit=$(GRID_IR_LIMIT) '/^Percentage drop/ { count++; if ($$4 + 0 > limit) over++ } \
		END { if (count != 2) { print "grid-ir: FAIL, " count + 0 " of 2 rails analysed"; exit 1 } \
		if (over) { print "grid-ir: FAIL, " over " rails drop more than " limit "%"; exit 1 } \
		print "grid-ir: PASS, both rails drop at most " limit "%" }' $(GRID_IR_WORK)/grid_ir.log

# Damage copies of the activity file and see the drop analysis stop on each
# tests/faults/activity_bad.py renames every pin of one copy and cuts the other in half.
GRID_IR_FAULTS := missing folder renamed truncated
GRID_IR_FAULT_FINDINGS := missing='cannot read the activity file' folder='cannot read the activity file' \
	renamed='pins have no activity' truncated='pins have no activity'
GRID_IR_FAULT_WORK ?= $(FLOW_BUILD)/grid_ir_faults

grid-ir-fails: flow/grid_ir.tcl tests/faults/activity_bad.py
	@test -r "$(GRID_IR_ACTIVITY)" || { echo "grid-ir: FAIL, give GRID_IR_ACTIVITY an activity file to damage"; exit 1; }
	@directory=$(abspath $(GRID_IR_FAULT_WORK)); rm -rf $$directory; mkdir -p $$directory/folder; \
	python3 tests/faults/activity_bad.py $(GRID_IR_ACTIVITY) $$directory || exit 1; \
	for fault in $(GRID_IR_FAULTS); do \
		echo "grid-ir: planting fault $$fault"; \
		finding=$$(for pair in $(GRID_IR_FAULT_FINDINGS); do case $$pair in $$fault=*) echo "$${pair#*=}";; esac; done); \
		if $(MAKE) --no-print-directory grid-ir GRID_IR_ACTIVITY=$$directory/$$fault GRID_IR_WORK=$$directory/$$fault.work \
			> $$directory/$$fault.log 2>&1; then \
			echo "grid-ir: FAIL, the analysis ran on the $$fault activity file"; exit 1; \
		fi; \
		grep -h '^Error: .*grid_ir:' $$directory/$$fault.log | sed 's/^/grid-ir:   /'; \
		grep -q "grid_ir: .*$$finding" $$directory/$$fault.log || { echo "grid-ir: FAIL, $$fault did not report '$$finding'"; exit 1; }; \
	done; \
	echo "grid-ir: PASS, the analysis stopped on all $(words $(GRID_IR_FAULTS)) damaged activity files"

# Activity of the scan shift simulation, on the routed layout's pins
# Every chain shifts random data at once on both clocks, with scan_en high, at the shift period of
# the constraints (40 ns on clk and ring_clk).
SHIFT_SAIF ?= build/scan/activity/shift.saif
SHIFT_ACTIVITY ?= build/grid_ir/shift/activity.tcl
SHIFT_PERIOD := 40
SHIFT_ACTIVITY_RUN = ACTIVITY_LIBS="$(GRID_IR_LIBS)" ACTIVITY_ODB=$(GRID_IR_ODB) ACTIVITY_SCOPE=scan_shift_tb/dut \
	ACTIVITY_PERIOD=$(SHIFT_PERIOD) ACTIVITY_CLOCKS="clk ring_clk" laypnr -threads 4 -exit flow/shift_activity.tcl

shift-activity: flow/shift_activity.tcl
	@test -r $(GRID_IR_ODB) || { echo "shift-activity: missing $(GRID_IR_ODB)"; exit 1; }
	$(MAKE) --no-print-directory scan-shift-activity SCAN_ACTIVITY=$(SHIFT_SAIF)
	@mkdir -p $(dir $(SHIFT_ACTIVITY))
	ACTIVITY_SAIF=$(SHIFT_SAIF) ACTIVITY_FILE=$(abspath $(SHIFT_ACTIVITY)) $(SHIFT_ACTIVITY_RUN) > $(dir $(SHIFT_ACTIVITY))shift_activity.log 2>&1 \
		|| { tail -5 $(dir $(SHIFT_ACTIVITY))shift_activity.log; echo "shift-activity: FAIL"; exit 1; }
	@grep '^shift_activity:' $(dir $(SHIFT_ACTIVITY))shift_activity.log

# Static drop in scan shift on sign-off's slow-corner wires, against the same 1.5% a rail
GRID_IR_SHIFT_SPEF ?= build/signoff_parasitics/parasitics/slow_1p08V_125C.spef

grid-ir-shift: shift-activity
	@test -s $(GRID_IR_SHIFT_SPEF) || { echo "grid-ir: FAIL, missing $(GRID_IR_SHIFT_SPEF), run the sign-off extraction first"; exit 1; }
	$(MAKE) --no-print-directory grid-ir GRID_IR_MODE=shift GRID_IR_ACTIVITY=$(SHIFT_ACTIVITY) \
		GRID_IR_SPEF=$(GRID_IR_SHIFT_SPEF) GRID_IR_WORK=$(dir $(SHIFT_ACTIVITY))

# Damage copies of the shift SAIF and of the shift activity, and see the conversion and the drop
# analysis stop on each
# tests/faults/saif_bad.py drops half of the nets of one copy and stretches the other's duration,
# which the clock check must find.
SHIFT_FAULTS := truncated stretched
SHIFT_FAULT_FINDINGS := truncated='lie on nets that' stretched='clock clk toggles at'
SHIFT_FAULT_WORK ?= build/grid_ir/shift_faults

grid-ir-shift-fails: flow/shift_activity.tcl tests/faults/saif_bad.py
	@test -r $(SHIFT_SAIF) && test -r $(SHIFT_ACTIVITY) || { echo "grid-ir: FAIL, run make grid-ir-shift first"; exit 1; }
	@directory=$(abspath $(SHIFT_FAULT_WORK)); rm -rf $$directory; mkdir -p $$directory; \
	python3 tests/faults/saif_bad.py $(SHIFT_SAIF) $$directory || exit 1; \
	for fault in $(SHIFT_FAULTS); do \
		echo "shift-activity: planting fault $$fault"; \
		finding=$$(for pair in $(SHIFT_FAULT_FINDINGS); do case $$pair in $$fault=*) echo "$${pair#*=}";; esac; done); \
		if ACTIVITY_SAIF=$$directory/$$fault.saif ACTIVITY_FILE=$$directory/$$fault.activity.tcl $(SHIFT_ACTIVITY_RUN) \
			> $$directory/$$fault.log 2>&1; then \
			echo "shift-activity: FAIL, the conversion ran on the $$fault SAIF"; exit 1; \
		fi; \
		grep -h '^Error: .*shift_activity:' $$directory/$$fault.log | sed 's/^/shift-activity:   /'; \
		grep -q "shift_activity: .*$$finding" $$directory/$$fault.log || { echo "shift-activity: FAIL, $$fault did not report '$$finding'"; exit 1; }; \
		test ! -e $$directory/$$fault.activity.tcl || { echo "shift-activity: FAIL, $$fault left an activity file"; exit 1; }; \
	done; \
	echo "shift-activity: PASS, the conversion stopped on both damaged SAIF files"
	$(MAKE) --no-print-directory grid-ir-fails GRID_IR_MODE=shift GRID_IR_ACTIVITY=$(SHIFT_ACTIVITY) \
		GRID_IR_SPEF=$(GRID_IR_SHIFT_SPEF) GRID_IR_FAULT_WORK=$(SHIFT_FAULT_WORK)/activity

# Layout targets that sign-off does not measure
# Time the tree on the sign-off run's slow-corner wires, which are 12% heavier than the flow's own.
LAYOUT_CHECK_SPEF ?= build/signoff/sea_spike/parasitics/slow_1p08V_125C.spef

check-layout: $(FLOW_BUILD)/gds.done scripts/check_layout_targets.tcl
	@test -r $(LAYOUT_CHECK_SPEF) || { echo "check-layout: missing $(LAYOUT_CHECK_SPEF), run the sign-off command first"; exit 1; }
	CHECK_DEF=$(FINAL_DEF) CHECK_SPEF=$(LAYOUT_CHECK_SPEF) CHECK_SDC=$(SYNTH_SDC) FLOW_PLATFORM=$(FLOW_PLATFORM) \
	FLOW_SRAM_LEFS="$(foreach macro,$(FLOW_SRAMS),$(FLOW_SRAM_DIR)/lef/$(macro).lef)" \
	FLOW_SRAM_SLOW_LIBS="$(foreach macro,$(FLOW_SRAMS),$(FLOW_SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)" \
	openroad -no_init -no_splash -threads 4 -exit scripts/check_layout_targets.tcl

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

# Damage the placed design and see the placement checks stop
# tests/faults/place_checks_bad.tcl drops the east output delays, pushes bank 0 out of the core, removes the
# grid over bank 0, and names a missing port in the constraints, which the log check must find.
PLACE_FAULTS := unconstrained macro supply unmatched
PLACE_FAULT_LIBS = $(FLOW_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(FLOW_SRAMS),$(FLOW_SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)

place-checks-fails: $(FLOW_BUILD)/place.done tests/faults/place_checks_bad.tcl flow/place_checks.tcl
	@for fault in $(PLACE_FAULTS); do \
		directory=$(abspath $(FLOW_BUILD))/place_faults/$$fault; \
		rm -rf $$directory; mkdir -p $$directory; \
		echo "flow: planting fault $$fault"; \
		LAYOUT_ODB=$(FLOW_RESULTS)/3_place.odb FAULT=$$fault FAULT_SDC=$(SYNTH_SDC) FAULT_LIBS="$(PLACE_FAULT_LIBS)" \
		REPORTS_DIR=$$directory PLACE_CHECKS=flow/place_checks.tcl \
		laypnr -exit tests/faults/place_checks_bad.tcl > $$directory.log 2>&1 || { tail -5 $$directory.log; exit 1; }; \
		if [ $$fault = unmatched ]; then \
			grep -H '$(UNMATCHED_PATTERN)' $$directory.log || { echo "flow: the log check missed the unmatched constraint"; exit 1; }; \
		else \
			grep '^FOUND' $$directory.log || { echo "flow: the placement checks missed $$fault"; exit 1; }; \
		fi; \
	done
	@echo "flow: the placement checks stopped on every planted fault"

flow-clean:
	rm -rf $(FLOW_BUILD)

include tools/equivalence.mk

# Wiring check of the final database, and of a copy with one trunk cut
FINAL_ODB ?= $(FLOW_RESULTS)/6_final.odb
WIRING_BUILD ?= $(FLOW_BUILD)/wiring

wiring-check: $(FLOW_BUILD)/gds.done tools/final_wiring_check.tcl tools/wiring_check.tcl
	@mkdir -p $(WIRING_BUILD)
	LAYOUT_ODB=$(FINAL_ODB) laypnr -threads 4 -exit tools/final_wiring_check.tcl > $(WIRING_BUILD)/final.log 2>&1 \
		|| { tail -20 $(WIRING_BUILD)/final.log; echo "wiring-check: FAIL"; exit 1; }
	@grep '^Wiring check:' $(WIRING_BUILD)/final.log
	@echo "wiring-check: PASS, no wiring fault in $(FINAL_ODB)"

wiring-check-fails: $(FLOW_BUILD)/gds.done tests/faults/cut_trunk.tcl tools/wiring_check.tcl
	@mkdir -p $(WIRING_BUILD)
	LAYOUT_ODB=$(FINAL_ODB) WIRING_CHECK_TCL=tools/wiring_check.tcl laypnr -threads 4 -exit tests/faults/cut_trunk.tcl > $(WIRING_BUILD)/cut_trunk.log 2>&1 \
		|| { grep '^cut-trunk:' $(WIRING_BUILD)/cut_trunk.log; tail -5 $(WIRING_BUILD)/cut_trunk.log; echo "wiring-check: FAIL, the planted fault did not stop the check"; exit 1; }
	@grep '^cut-trunk:' $(WIRING_BUILD)/cut_trunk.log
	@echo "wiring-check: PASS, the check stopped on the cut trunk"
