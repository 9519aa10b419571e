# Equivalence of the placed netlist with the RTL

EQUIVALENCE_FOLDER := equivalence
EQUIVALENCE_BUILD := $(FLOW_BUILD)/$(EQUIVALENCE_FOLDER)
EQUIVALENCE_INPUTS := $(EQUIVALENCE_BUILD)/inputs
EQUIVALENCE_REFERENCE := $(EQUIVALENCE_INPUTS)/reference.v
EQUIVALENCE_NETLIST := $(EQUIVALENCE_INPUTS)/placed.v
EQUIVALENCE_FAULTS := $(EQUIVALENCE_BUILD)/faults
PLACED_NETLIST := $(EQUIVALENCE_BUILD)/sea_spike.placed.v
EQUIVALENCE_LIBERTY := $(FLOW_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(FLOW_SRAMS),$(FLOW_SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
# The check took half a minute at 4 threads with the synthesis hints and 5 minutes without them.
EQUIVALENCE_WALL := 480

.PHONY: equivalence equivalence-fails

# Reference from the RTL, without the scan outputs
$(EQUIVALENCE_BUILD)/reference.sha: flow-stamps-force
	$(call hash_stamp,$(SYNTH_RTL) tools/equivalence.mk,$(AR_LANES) $(EQUIVALENCE_LIBERTY))

$(EQUIVALENCE_REFERENCE): $(EQUIVALENCE_BUILD)/reference.sha
	@echo "flow: equivalence reference of $(words $(SYNTH_RTL)) files, AR_LANES $(AR_LANES)"
	@mkdir -p $(@D)
	gatesyn ref --top sea_spike -G AR_LANES=$(AR_LANES) $(addprefix --lib ,$(EQUIVALENCE_LIBERTY)) \
		--remove-port scan_out --findings $@.findings --threads 4 -o $@ $(SYNTH_RTL) \
		> $(EQUIVALENCE_BUILD)/reference.log 2>&1 || { tail -20 $(EQUIVALENCE_BUILD)/reference.log; exit 1; }

# Placed netlist, and a copy without the scan outputs
$(EQUIVALENCE_NETLIST): $(FLOW_BUILD)/place.done tools/placed_netlist.tcl
	@echo "flow: writing the placed netlist"
	@mkdir -p $(@D)
	LAYOUT_ODB=$(FLOW_RESULTS)/3_place.odb PLACED_NETLIST=$(abspath $(PLACED_NETLIST)) COMPARED_NETLIST=$(abspath $@) \
	laypnr -exit tools/placed_netlist.tcl > $(EQUIVALENCE_BUILD)/placed_netlist.log 2>&1 || { tail -20 $(EQUIVALENCE_BUILD)/placed_netlist.log; exit 1; }

comma := ,
space := $(subst ,, )

# Job of the check, by candidate netlist and report folder
# Paths are relative to the real build folder, where the check runs. scan_en is held low, so the
# scan muxes and clock gate test inputs drop out, and test_mode stays free. No reset is named, so
# every power-up of the netlist must act as one of the RTL. With two clocks, glitches and
# crossings are left unchecked (control_rule off).
define equivalence_job
input_paths:
  - ['$(EQUIVALENCE_FOLDER)/inputs/reference.v', '$(EQUIVALENCE_FOLDER)/inputs/reference.v.boxes']
  - ['$(1)', '$(EQUIVALENCE_FOLDER)/inputs/reference.v.boxes']
verilog_design1_top: 'sea_spike'
verilog_design2_top: 'sea_spike'
liberty_files: [$(subst $(space),$(comma)$(space),$(foreach file,$(EQUIVALENCE_LIBERTY),'$(file)'))]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
clock_gates: as_enables
hints: ['$(patsubst $(FLOW_BUILD)/%,%,$(SYNTH_HINTS))']
threads: 4
budget_wall_s: $(EQUIVALENCE_WALL)
budget_rss_gb: 8
report_json: '$(2)/report.json'
log_file: '$(2)/check.log'
endef

# Run a job from the real build folder and expect an exit code
# The checker refuses a path through a link, and build/ is one. The job is written while make
# expands the recipe, before any line runs, so its folder is made there too.
define run_equivalence
	@test -f $(SYNTH_HINTS)/hints.lec || { echo "flow: no synthesis hints, rerun synthesis"; exit 1; }
	$(shell mkdir -p $(1))$(file > $(1)/job.yaml,$(call equivalence_job,$(2),$(1:$(FLOW_BUILD)/%=%)))
	@echo "flow: equivalence check of $(2), budget $(EQUIVALENCE_WALL) s"
	@cd $(realpath $(FLOW_BUILD)) && eqcheck --config $(1:$(FLOW_BUILD)/%=%)/job.yaml > $(abspath $(1))/run.log 2>&1; \
	code=$$?; \
	grep -h -e 'Found difference for' -e 'Verdict:' $(abspath $(1))/run.log | sed 's/^.*\[eqcheck\] /flow: /'; \
	if [ $$code -ne $(3) ]; then \
		echo "flow: exit code $$code where $(3) was due (0 equivalent, 1 a difference, 2 no answer, 3 to 5 refused or not run)"; \
		exit 1; \
	fi
endef

# Equivalence check of the placed netlist
# Hash the synthesis netlist too, because the hints come from its run.
$(EQUIVALENCE_BUILD)/equivalence.sha: $(EQUIVALENCE_REFERENCE) $(EQUIVALENCE_NETLIST) $(SYNTH_NETLIST) flow-stamps-force
	$(call hash_stamp,$(EQUIVALENCE_REFERENCE) $(EQUIVALENCE_NETLIST) $(SYNTH_NETLIST) tools/equivalence.mk,)

$(EQUIVALENCE_BUILD)/equivalence.done: $(EQUIVALENCE_BUILD)/equivalence.sha
	@rm -f $@
	$(call run_equivalence,$(EQUIVALENCE_BUILD),$(EQUIVALENCE_FOLDER)/inputs/placed.v,0)
	@echo "flow: the placed netlist is equivalent to the RTL"
	@touch $@

equivalence: $(EQUIVALENCE_BUILD)/equivalence.done

# Check a copy with one gate inverted, which must fail
$(EQUIVALENCE_FAULTS)/placed.v: $(EQUIVALENCE_NETLIST) tests/faults/invert_gate.py
	@mkdir -p $(@D)
	python3 tests/faults/invert_gate.py $< $@

equivalence-fails: $(EQUIVALENCE_REFERENCE) $(EQUIVALENCE_FAULTS)/placed.v $(SYNTH_NETLIST)
	$(call run_equivalence,$(EQUIVALENCE_FAULTS),$(EQUIVALENCE_FOLDER)/faults/placed.v,1)
	@echo "flow: the check found the inverted gate"
