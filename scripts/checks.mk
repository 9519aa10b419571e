# Checks of constraints, utilization and transitions

CHECKS_BUILD ?= build/checks
CHECK_NETLIST ?= $(SYNTH_NETLIST)
CHECK_ROUTED_DEF ?= $(FINAL_DEF)
CHECK_MODES := func func_fresh shift shift_fresh
CHECK_TRANSITION_MODES := func shift
CHECK_TIME_LIMIT ?= 1800
CHECK_KIT = FLOW_PLATFORM=$(FLOW_PLATFORM) \
	FLOW_SRAM_LEFS="$(foreach macro,$(FLOW_SRAMS),$(FLOW_SRAM_DIR)/lef/$(macro).lef)" \
	FLOW_SRAM_SLOW_LIBS="$(foreach macro,$(FLOW_SRAMS),$(FLOW_SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)"
CHECK_OPENROAD := timeout $(CHECK_TIME_LIMIT) openroad -no_init -no_splash -threads 4 -exit

.PHONY: check-constraints check-utilization check-transitions check-pins check-constraints-fails check-utilization-fails \
	check-transitions-fails check-pins-fails

# Stop on a missing input
# The checks take the layout as it stands and never start a flow stage, so their inputs are no prerequisites.
define check_inputs
	@for file in $(1); do \
		test -r $$file || { echo "checks: missing input $$file"; exit 1; }; \
	done
endef

# Run one check into its log, print its findings and keep its exit status
# A run that ends without its summary line crashed or timed out, which stops the target at once.
define check_run
	start=$$(date +%s); \
	$(3) $(CHECK_OPENROAD) $(1) > $(2) 2>&1; \
	status=$$?; \
	grep -v '^\[' $(2); \
	echo "checks: $(2), exit $$status after $$(($$(date +%s) - start)) s"; \
	echo $$status > $(basename $(2)).status; \
	grep -Eq '^check_[a-z]+( [a-z_]+)?: (all passed|[0-9]+ failed)$$' $(2) || { echo "checks: $(notdir $(1)) did not finish"; exit 1; }
endef

# Require a pass in every run of a folder
define check_all_passed
	@failed=""; \
	for run in $(2); do \
		test "$$(cat $(1)/$$run.status)" = 0 || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks: $(3) FAIL in$$failed"; exit 1; fi; \
	echo "checks: $(3) PASS"
endef

# Require a failure with the planted finding
define check_failed_with
	test "$$(cat $(1).status)" = 1 || { echo "checks: $(1).log did not fail"; exit 1; }; \
	grep -q "^FAIL  $(2)" $(1).log || { echo "checks: $(1).log misses FAIL $(2)"; exit 1; }
endef

# Constraints of every mode as the timer holds them
check-constraints:
	$(call check_inputs,$(CHECK_NETLIST) $(SYNTH_SDC))
	@mkdir -p $(CHECKS_BUILD)/constraints
	@for mode in $(CHECK_MODES); do \
		echo "checks: constraints in mode $$mode"; \
		$(call check_run,scripts/check_constraints.tcl,$(CHECKS_BUILD)/constraints/$$mode.log,CHECK_MODE=$$mode \
			CHECK_NETLIST=$(CHECK_NETLIST) CHECK_SDC=$(SYNTH_SDC) CHECK_WRITTEN_SDC=$(CHECKS_BUILD)/constraints/$$mode.sdc $(CHECK_KIT)); \
	done
	$(call check_all_passed,$(CHECKS_BUILD)/constraints,$(CHECK_MODES),constraints)

# Give the aged modes the fresh derate and see only those fail, on that item alone
# Then damage the two-cycle read paths of three more copies, each read in an aged functional mode and in shift.
MULTICYCLE_FAULTS := coefficients statistics hold
MULTICYCLE_FAULT_MODES := func shift

check-constraints-fails:
	$(call check_inputs,$(CHECK_NETLIST) $(SYNTH_SDC))
	@mkdir -p $(CHECKS_BUILD)/faults/constraints
	python3 tests/faults/fresh_derate.py $(SYNTH_SDC) $(CHECKS_BUILD)/faults/fresh_derate.sdc
	@for mode in $(CHECK_MODES); do \
		echo "checks: damaged constraints in mode $$mode"; \
		$(call check_run,scripts/check_constraints.tcl,$(CHECKS_BUILD)/faults/constraints/$$mode.log,CHECK_MODE=$$mode \
			CHECK_NETLIST=$(CHECK_NETLIST) CHECK_SDC=$(CHECKS_BUILD)/faults/fresh_derate.sdc \
			CHECK_WRITTEN_SDC=$(CHECKS_BUILD)/faults/constraints/$$mode.sdc $(CHECK_KIT)); \
	done
	@for mode in func shift; do \
		$(call check_failed_with,$(CHECKS_BUILD)/faults/constraints/$$mode,$$mode late cell derate); \
		test $$(grep -c '^FAIL' $(CHECKS_BUILD)/faults/constraints/$$mode.log) = 1 || { echo "checks: mode $$mode failed on more than the derate"; exit 1; }; \
	done
	$(call check_all_passed,$(CHECKS_BUILD)/faults/constraints,func_fresh shift_fresh,fresh modes of the damaged constraints)
	@echo "checks: the constraint check failed the aged modes on the fresh derate"
	@for fault in $(MULTICYCLE_FAULTS); do \
		python3 tests/faults/multicycle_bad.py --fault $$fault --expect $(CHECKS_BUILD)/faults/$$fault.expect \
			$(SYNTH_SDC) $(CHECKS_BUILD)/faults/$$fault.sdc || exit 1; \
		for mode in $(MULTICYCLE_FAULT_MODES); do \
			echo "checks: constraints with fault $$fault in mode $$mode"; \
			log=$(CHECKS_BUILD)/faults/constraints/$$fault.$$mode; \
			$(call check_run,scripts/check_constraints.tcl,$$log.log,CHECK_MODE=$$mode \
				CHECK_NETLIST=$(CHECK_NETLIST) CHECK_SDC=$(CHECKS_BUILD)/faults/$$fault.sdc \
				CHECK_WRITTEN_SDC=$$log.sdc $(CHECK_KIT)); \
			test "$$(cat $$log.status)" = 1 || { echo "checks: $$log.log did not fail"; exit 1; }; \
			while read -r finding; do \
				grep -qF "FAIL  $$mode $$finding" $$log.log || { echo "checks: $$log.log misses FAIL $$mode $$finding"; exit 1; }; \
			done < $(CHECKS_BUILD)/faults/$$fault.expect; \
			test $$(grep -c '^FAIL' $$log.log) = $$(grep -c . $(CHECKS_BUILD)/faults/$$fault.expect) || \
				{ echo "checks: fault $$fault failed more than its findings in mode $$mode"; exit 1; }; \
		done; \
	done
	@echo "checks: the constraint check failed every damaged copy of the two-cycle read paths"

# Utilization of the placed design, and its growth by the routed one
check-utilization:
	$(call check_inputs,$(PLACED_DEF) $(CHECK_ROUTED_DEF))
	@mkdir -p $(CHECKS_BUILD)
	@$(call check_run,scripts/check_utilization.tcl,$(CHECKS_BUILD)/utilization.log,CHECK_DEF=$(PLACED_DEF) \
		CHECK_ROUTED_DEF=$(CHECK_ROUTED_DEF) $(CHECK_KIT))
	$(call check_all_passed,$(CHECKS_BUILD),utilization,utilization)

# Add cells to one copy of the placed design and rows to another
UTILIZATION_FAULTS := cells core

check-utilization-fails:
	$(call check_inputs,$(PLACED_DEF))
	@mkdir -p $(CHECKS_BUILD)/faults/utilization
	@for fault in $(UTILIZATION_FAULTS); do \
		python3 tests/faults/utilization_bad.py --fault $$fault --lef $(FLOW_PLATFORM)/lef/sg13g2_stdcell.lef \
			$(PLACED_DEF) $(CHECKS_BUILD)/faults/utilization/$$fault.def || exit 1; \
		echo "checks: utilization of the damaged copy ($$fault)"; \
		$(call check_run,scripts/check_utilization.tcl,$(CHECKS_BUILD)/faults/utilization/$$fault.log, \
			CHECK_DEF=$(CHECKS_BUILD)/faults/utilization/$$fault.def $(CHECK_KIT)); \
		$(call check_failed_with,$(CHECKS_BUILD)/faults/utilization/$$fault,placed utilization); \
	done
	@echo "checks: the utilization check failed both damaged copies"

# Slew of every pin on the routed design
# Read the sign-off run's slow-corner wires, which are 12% heavier than the flow's own extraction, so
# that the check sees the wires that sign-off judges.
CHECK_TRANSITION_SPEF ?= build/signoff/sea_spike/parasitics/slow_1p08V_125C.spef

check-transitions:
	$(call check_inputs,$(FINAL_DEF) $(CHECK_TRANSITION_SPEF) $(SYNTH_SDC))
	@mkdir -p $(CHECKS_BUILD)/transitions
	@for mode in $(CHECK_TRANSITION_MODES); do \
		echo "checks: transitions in mode $$mode"; \
		$(call check_run,scripts/check_transitions.tcl,$(CHECKS_BUILD)/transitions/$$mode.log,CHECK_MODE=$$mode \
			CHECK_DEF=$(FINAL_DEF) CHECK_SPEF=$(CHECK_TRANSITION_SPEF) CHECK_SDC=$(SYNTH_SDC) $(CHECK_KIT)); \
	done
	$(call check_all_passed,$(CHECKS_BUILD)/transitions,$(CHECK_TRANSITION_MODES),transitions)

# Load one clock leaf and one register output in a copy of the parasitics
# Each limit must fail, and the findings must name a pin of the damaged net.
check-transitions-fails:
	$(call check_inputs,$(FINAL_DEF) $(FINAL_SPEF) $(SYNTH_SDC))
	@mkdir -p $(CHECKS_BUILD)/faults/transitions
	python3 tests/faults/heavy_nets.py --pins $(CHECKS_BUILD)/faults/heavy_nets.pins $(FINAL_SPEF) $(CHECKS_BUILD)/faults/heavy_nets.spef
	@for kind in data clock; do \
		sed -n "s/^$$kind //p" $(CHECKS_BUILD)/faults/heavy_nets.pins > $(CHECKS_BUILD)/faults/heavy_nets.$$kind; \
	done
	@for mode in $(CHECK_TRANSITION_MODES); do \
		echo "checks: transitions on the damaged parasitics in mode $$mode"; \
		log=$(CHECKS_BUILD)/faults/transitions/$$mode; \
		$(call check_run,scripts/check_transitions.tcl,$$log.log,CHECK_MODE=$$mode \
			CHECK_DEF=$(FINAL_DEF) CHECK_SPEF=$(CHECKS_BUILD)/faults/heavy_nets.spef CHECK_SDC=$(SYNTH_SDC) $(CHECK_KIT)); \
		for kind in data clock; do \
			$(call check_failed_with,$$log,$$mode $$kind transitions); \
			grep -qwF -f $(CHECKS_BUILD)/faults/heavy_nets.$$kind $$log.log || { echo "checks: no pin of the damaged $$kind net among the findings"; exit 1; }; \
		done; \
	done
	@rm -f $(CHECKS_BUILD)/faults/heavy_nets.spef
	@echo "checks: the transition check failed both limits on the damaged parasitics"

# Signal pins of the new abstract and both pin orders against release 2.1's, which are release 2.0's
# Only the supply pins and the obstructions may differ, and they are reported without a verdict.
CHECK_PINS_REFERENCE := views/release_2_1/sea_spike.lef
CHECK_PINS_LEF ?= build/handoff/sea_spike.lef
CHECK_PINS_ORDER_DIR ?= $(dir $(CHECK_PINS_LEF))
CHECK_PINS_ORDERS = $(foreach edge,west east,--order views/release_2_1/sea_spike_$(edge)_pins.csv \
	$(CHECK_PINS_ORDER_DIR)sea_spike_$(edge)_pins.csv)

check-pins:
	python3 scripts/check_pins.py $(CHECK_PINS_REFERENCE) $(CHECK_PINS_LEF) $(CHECK_PINS_ORDERS)

# Move one west pin, delete another, write a shape that the check does not read and swap two pins of the
# west order, each in its own copy
check-pins-fails:
	FAULT_SCRATCH=$(CHECKS_BUILD)/faults python3 tests/faults/moved_pin.py $(CHECK_PINS_REFERENCE) $(CHECK_PINS_LEF) \
		$(CHECK_PINS_ORDERS)

# TopMetal1 density of the final GDS against the kit's global limits
# The sign-off DRC leaves out the density rules, which need the chip's fill, so the block's own straps are
# held to them here. The script needs a Python with the klayout module.
CHECK_DENSITY_GDS ?= $(FINAL_GDS)
CHECK_DENSITY_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: check-density check-density-fails

check-density:
	$(CHECK_DENSITY_PYTHON) scripts/check_density.py $(CHECK_DENSITY_GDS)

# Thin the straps, cover the die and remove TopMetal1, each in its own copy of a GDS that passes
check-density-fails:
	FAULT_SCRATCH=$(CHECKS_BUILD)/faults $(CHECK_DENSITY_PYTHON) tests/faults/thin_straps.py $(CHECK_DENSITY_GDS)
