# Release 2.1 change on the routed layout of release 2.0

ECO_FLOW := $(ECO_BUILD)/flow
ECO_RTL = $(filter %_pkg.sv,$(sort $(wildcard $(ECO_SOURCES)/rtl/*.sv))) $(filter-out %_pkg.sv,$(sort $(wildcard $(ECO_SOURCES)/rtl/*.sv)))
ECO_SYNTH_NETLIST := $(ECO_FLOW)/synth/sea_spike.v
ECO_PLAN := eco/release_2_1_spares.tcl
ECO_CHANGE := eco/release_2_1_change.tcl
ECO_CHAIN_REPORT := $(ECO_FLOW)/scan_chains.rpt
ECO_RESULTS := $(abspath $(FLOW_BUILD)/orfs)/results/ihp-sg13g2/sea_spike/eco
ECO_REPORTS := $(FLOW_BUILD)/orfs/reports/ihp-sg13g2/sea_spike/eco
ECO_LOGS := $(FLOW_BUILD)/orfs/logs/ihp-sg13g2/sea_spike/eco
ECO_FINAL := $(ECO_BUILD)/results
ECO_FINAL_DEF := $(ECO_FINAL)/sea_spike.def
ECO_FINAL_GDS := $(ECO_FINAL)/final.gds
ECO_FINAL_NETLIST := $(ECO_FINAL)/sea_spike.v
ECO_BASE_REPORTS := $(FLOW_BUILD)/orfs/reports/ihp-sg13g2/sea_spike/base

.PHONY: eco-synth eco-plan-check eco-layout eco-gds eco-equivalence eco-equivalence-fails eco-equivalence-run eco-equivalence-fails-run

# Synthesis of the patched copy, with the settings of release 2.0
# Its netlist is the reference of the equivalence proof alone, since the layout takes no new cell.
eco-synth: $(ECO_DESIGN)
	@$(MAKE) --no-print-directory FLOW_BUILD=$(ECO_FLOW) SYNTH_RTL="$(ECO_RTL)" synth

# Regenerate the spare plan from release 2.0's layout and require the committed one
eco-plan-check: $(FLOW_BUILD)/gds.done
	@mkdir -p $(ECO_FLOW)
	python3 eco/plan_spares.py --def $(FINAL_DEF) --spares $(ECO_BASE_REPORTS)/spare_cells.rpt --output $(ECO_FLOW)/plan.tcl
	@cmp -s $(ECO_FLOW)/plan.tcl $(ECO_PLAN) || { diff $(ECO_PLAN) $(ECO_FLOW)/plan.tcl | head -20; echo "eco: the committed plan differs from the one that release 2.0's layout gives"; exit 1; }
	@echo "eco: the committed plan equals the regenerated one"

# Change the routed layout
# The flow's own steps finish the database and write the GDS. The routed database of release 2.0
# is copied first, so that make keeps it as it is. The scan chains are release 2.0's.
$(ECO_FLOW)/layout.sha: $(FLOW_BUILD)/gds.done flow-stamps-force
	$(call hash_stamp,$(FLOW_BUILD)/gds.sha $(FLOW_CONFIG) $(ECO_PLAN) $(ECO_CHANGE) tools/eco_layout.tcl flow/trunk_tapers.tcl,)

$(ECO_FLOW)/layout.done: $(ECO_FLOW)/layout.sha
	@echo "eco: changing the routed layout of release 2.0"
	@rm -rf $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS) $@
	@mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	cp $(FLOW_RESULTS)/6_final.odb $(ECO_RESULTS)/5_eco_start.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(ECO_BASE_REPORTS)/scan_chains.rpt $(ECO_CHAIN_REPORT)
	$(LAYOUT_MAKE) FLOW_VARIANT=eco ECO_PLAN=$(abspath $(ECO_PLAN)) ECO_CHANGE_TCL=$(abspath $(ECO_CHANGE)) \
		RUN_SCRIPT=$(abspath tools/eco_layout.tcl) RUN_LOG_NAME_STEM=5_eco run > /dev/null
	@grep -q '^eco: wrote ' $(ECO_LOGS)/5_eco.log || { tail -30 $(ECO_LOGS)/5_eco.log; echo "eco: the change did not finish"; exit 1; }
	$(call unmatched_constraints,$(ECO_LOGS)/5_eco.log)
	@grep -h '^eco: [a-z]\|^eco: [0-9]\|Number of violations' $(ECO_LOGS)/5_eco.log | grep -v '^eco:   ' | sed 's/^/flow: /'
	$(LAYOUT_MAKE) FLOW_VARIANT=eco -o $(ECO_RESULTS)/5_route.odb -o $(ECO_RESULTS)/5_route.sdc do-finish
	$(LAYOUT_MAKE) FLOW_VARIANT=eco do-gds
	@mkdir -p $(ECO_FINAL)
	cp $(ECO_RESULTS)/6_final.def $(ECO_FINAL_DEF)
	cp $(ECO_RESULTS)/6_final.v $(ECO_FINAL_NETLIST)
	cp $(ECO_RESULTS)/6_final.spef $(ECO_FINAL)/sea_spike.spef
	QT_QPA_PLATFORM=offscreen klayout -b -zz -rd input=$(ECO_RESULTS)/6_final.gds -rd output=$(abspath $(ECO_FINAL_GDS)) \
		-rd layer_map=$(FLOW_PLATFORM)/sg13g2.map -r flow/gds_pins.py > $(ECO_FLOW)/gds_pins.log 2>&1 || { tail -20 $(ECO_FLOW)/gds_pins.log; exit 1; }
	@sed 's/^/flow: /' $(ECO_FLOW)/gds_pins.log
	@touch $@

eco-layout: $(ECO_FLOW)/layout.done

# Equivalence of the changed routed netlist with the patched RTL
# The reference, the hints and the job come from the release 1.0 rules, run on the copy's build folder.
eco-equivalence: $(ECO_FLOW)/layout.done $(ECO_DESIGN)
	@$(MAKE) --no-print-directory FLOW_BUILD=$(ECO_FLOW) SYNTH_RTL="$(ECO_RTL)" ECO_LAYOUT_ODB=$(ECO_RESULTS)/6_final.odb eco-equivalence-run

eco-equivalence-fails: $(ECO_FLOW)/layout.done $(ECO_DESIGN)
	@$(MAKE) --no-print-directory FLOW_BUILD=$(ECO_FLOW) SYNTH_RTL="$(ECO_RTL)" ECO_LAYOUT_ODB=$(ECO_RESULTS)/6_final.odb eco-equivalence-fails-run

$(EQUIVALENCE_INPUTS)/routed.v: $(ECO_LAYOUT_ODB) tools/placed_netlist.tcl
	@echo "flow: writing the changed routed netlist"
	@mkdir -p $(@D)
	LAYOUT_ODB=$(ECO_LAYOUT_ODB) PLACED_NETLIST=$(abspath $(EQUIVALENCE_BUILD)/sea_spike.routed.v) COMPARED_NETLIST=$(abspath $@) \
	laypnr -exit tools/placed_netlist.tcl > $(EQUIVALENCE_BUILD)/routed_netlist.log 2>&1 || { tail -20 $(EQUIVALENCE_BUILD)/routed_netlist.log; exit 1; }

eco-equivalence-run: $(EQUIVALENCE_REFERENCE) $(EQUIVALENCE_INPUTS)/routed.v $(SYNTH_NETLIST)
	$(call run_equivalence,$(EQUIVALENCE_BUILD)/routed,$(EQUIVALENCE_FOLDER)/inputs/routed.v,0)
	@echo "flow: the changed routed netlist is equivalent to the patched RTL"

$(EQUIVALENCE_FAULTS)/routed.v: $(EQUIVALENCE_INPUTS)/routed.v tests/faults/invert_gate.py
	@mkdir -p $(@D)
	python3 tests/faults/invert_gate.py $< $@

eco-equivalence-fails-run: $(EQUIVALENCE_REFERENCE) $(EQUIVALENCE_FAULTS)/routed.v $(SYNTH_NETLIST)
	$(call run_equivalence,$(EQUIVALENCE_FAULTS)/routed,$(EQUIVALENCE_FOLDER)/faults/routed.v,1)
	@echo "flow: the check found the inverted gate in the changed routed netlist"
