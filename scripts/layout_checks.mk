# Layout targets check on damaged layouts

LAYOUT_CHECKS_BUILD := build/layout_checks
LAYOUT_FAULTS := insertion memory capture chain west trunk hold_area hold_names
LAYOUT_CHECK_TIMEOUT := 1800
LAYOUT_CHECK_KIT = FLOW_PLATFORM=$(FLOW_PLATFORM) \
	FLOW_SRAM_LEFS="$(foreach macro,$(FLOW_SRAMS),$(FLOW_SRAM_DIR)/lef/$(macro).lef)" \
	FLOW_SRAM_SLOW_LIBS="$(foreach macro,$(FLOW_SRAMS),$(FLOW_SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)"

.PHONY: check-layout-fails

# Damage a copy of the routed layout
# tests/faults/layout_targets_bad.tcl plants one fault in each copy and lists the FAIL lines that it must cause.
$(LAYOUT_CHECKS_BUILD)/%.def: $(FLOW_BUILD)/gds.done tests/faults/layout_targets_bad.tcl
	@mkdir -p $(@D)
	@echo "layout checks: planting fault $*"
	@CHECK_DEF=$(FINAL_DEF) BAD_DEF=$@.new BAD_EXPECT=$(@D)/$*.expect FAULT=$* $(LAYOUT_CHECK_KIT) \
	timeout $(LAYOUT_CHECK_TIMEOUT) openroad -no_init -no_splash -exit tests/faults/layout_targets_bad.tcl \
		> $(@D)/$*.fault.log 2>&1 || { tail -20 $(@D)/$*.fault.log; echo "layout checks: fault $* was not planted"; exit 1; }
	@grep -v '^\[\|^$$' $(@D)/$*.fault.log | sed 's/^/layout checks: /'
	@mv $@.new $@

# Check the damaged copy, which must fail on the planted fault
$(LAYOUT_CHECKS_BUILD)/%.found: $(LAYOUT_CHECKS_BUILD)/%.def scripts/check_layout_targets.tcl
	@echo "layout checks: checking the copy with fault $*"
	@rm -f $@
	@if CHECK_DEF=$< CHECK_SPEF=$(FINAL_SPEF) CHECK_SDC=$(SYNTH_SDC) $(LAYOUT_CHECK_KIT) \
		timeout $(LAYOUT_CHECK_TIMEOUT) openroad -no_init -no_splash -threads 4 -exit scripts/check_layout_targets.tcl \
		> $(@D)/$*.check.log 2>&1; then \
		grep '^PASS\|^FAIL' $(@D)/$*.check.log; echo "layout checks: the check passed the copy with fault $*"; exit 1; \
	fi
	@grep -q '^check_layout_targets: [0-9]* failed$$' $(@D)/$*.check.log || \
		{ tail -20 $(@D)/$*.check.log; echo "layout checks: the check did not finish on fault $*"; exit 1; }
	@grep '^FAIL' $(@D)/$*.check.log
	@test -s $(@D)/$*.expect || { echo "layout checks: fault $* expects no finding"; exit 1; }
	@while IFS='|' read -r finding name; do \
		grep -F -- "FAIL  $$finding" $(@D)/$*.check.log | grep -qF -- "$$name" || \
			{ echo "layout checks: fault $* gave no FAIL line for $$finding $$name"; exit 1; }; \
	done < $(@D)/$*.expect
	@echo "layout checks: fault $* found"
	@touch $@

check-layout-fails: $(foreach fault,$(LAYOUT_FAULTS),$(LAYOUT_CHECKS_BUILD)/$(fault).found)
	@echo "layout checks: the check failed every damaged copy on its planted fault"
