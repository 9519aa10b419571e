# Hand-off views of sea_spike

HANDOFF_DIR := build/handoff
HANDOFF_WORK := $(FLOW_BUILD)/handoff
HANDOFF_TIMEOUT := 900
FINAL_ODB := $(FLOW_RESULTS)/6_final.odb
HANDOFF_MODES := func func_fresh shift shift_fresh
HANDOFF_TIMING_MODES := func func_fresh

# Liberty of each corner, the kit's cells first
HANDOFF_LIBS_slow := $(FLOW_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(FLOW_SRAMS),$(FLOW_SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
HANDOFF_LIBS_fast := $(FLOW_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(foreach macro,$(FLOW_SRAMS),$(FLOW_SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)

# Parasitics of each corner
# The router extracts the layout once, with the platform's only set of rules, so both corners take
# the same SPEF until an extraction of each corner exists.
HANDOFF_SPEF_slow := $(FINAL_SPEF)
HANDOFF_SPEF_fast := $(FINAL_SPEF)

HANDOFF_LEF := $(HANDOFF_DIR)/sea_spike.lef
HANDOFF_TIMING := $(foreach corner,slow fast,$(foreach mode,$(HANDOFF_TIMING_MODES),$(HANDOFF_DIR)/sea_spike_$(corner)_$(mode).lib))
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/sea_spike_$(mode).sdc)
HANDOFF_PIN_ORDERS := $(HANDOFF_DIR)/sea_spike_west_pins.csv $(HANDOFF_DIR)/sea_spike_east_pins.csv
HANDOFF_COPIES := $(HANDOFF_DIR)/sea_spike.gds $(HANDOFF_DIR)/sea_spike.v $(HANDOFF_DIR)/sea_spike.spef
HANDOFF_FILES := $(HANDOFF_COPIES) $(HANDOFF_LEF) $(HANDOFF_TIMING) $(HANDOFF_SDCS) $(HANDOFF_PIN_ORDERS)
HANDOFF_INPUTS := $(sort $(FINAL_ODB) $(FINAL_DEF) $(FINAL_GDS) $(FINAL_NETLIST) $(FINAL_SPEF) $(SYNTH_SDC) \
	$(HANDOFF_LIBS_slow) $(HANDOFF_LIBS_fast) $(HANDOFF_SPEF_slow) $(HANDOFF_SPEF_fast))
HANDOFF_VIEW_INPUTS := $(FINAL_ODB) $(SYNTH_SDC) tools/handoff_views.tcl

HANDOFF_ENV = HANDOFF_ODB=$(FINAL_ODB) HANDOFF_SDC=$(abspath $(SYNTH_SDC)) HANDOFF_WORK=$(abspath $(HANDOFF_WORK)) \
	HANDOFF_LIBS_slow="$(HANDOFF_LIBS_slow)" HANDOFF_LIBS_fast="$(HANDOFF_LIBS_fast)" \
	HANDOFF_SPEF_slow=$(abspath $(HANDOFF_SPEF_slow)) HANDOFF_SPEF_fast=$(abspath $(HANDOFF_SPEF_fast))
HANDOFF_RUN = timeout $(HANDOFF_TIMEOUT) laypnr -threads 4 -exit tools/handoff_views.tcl

.PHONY: handoff handoff-fails

# Stop on a missing input
# These files come from the layout flow, which the hand-off never starts.
$(HANDOFF_INPUTS):
	@echo "handoff: missing input $@"
	@exit 1

# Run one view's session and keep its output only if the session passed
define handoff_session
	@mkdir -p $(@D) $(HANDOFF_WORK)
	@rm -f $@ $@.new
	@$(HANDOFF_ENV) $(1) HANDOFF_OUTPUT=$(abspath $@).new $(HANDOFF_RUN) > $(HANDOFF_WORK)/$(notdir $@).log 2>&1 \
		|| { status=$$?; tail -20 $(HANDOFF_WORK)/$(notdir $@).log; rm -f $@.new; \
		if [ $$status = 124 ]; then echo "handoff: the session for $(notdir $@) timed out after $(HANDOFF_TIMEOUT) s"; \
		else echo "handoff: the session for $(notdir $@) ended with exit code $$status"; fi; exit 1; }
	$(call unmatched_constraints,$(HANDOFF_WORK)/$(notdir $@).log)
	@grep -h '^handoff: ' $(HANDOFF_WORK)/$(notdir $@).log
	@test -s $@.new || { echo "handoff: $(notdir $@) came out empty"; exit 1; }
	@mv $@.new $@
endef

# Timing views, one corner and mode a session
$(HANDOFF_DIR)/sea_spike_slow_%.lib: $(HANDOFF_VIEW_INPUTS) $(HANDOFF_LIBS_slow) $(HANDOFF_SPEF_slow)
	@echo "handoff: timing view of the slow corner, mode $*"
	$(call handoff_session,HANDOFF_VIEW=timing HANDOFF_CORNERS=slow SIGNOFF_MODE=$*)

$(HANDOFF_DIR)/sea_spike_fast_%.lib: $(HANDOFF_VIEW_INPUTS) $(HANDOFF_LIBS_fast) $(HANDOFF_SPEF_fast)
	@echo "handoff: timing view of the fast corner, mode $*"
	$(call handoff_session,HANDOFF_VIEW=timing HANDOFF_CORNERS=fast SIGNOFF_MODE=$*)

# Constraints of each mode, with both corners loaded for the reference registers
$(HANDOFF_DIR)/sea_spike_%.sdc: $(HANDOFF_VIEW_INPUTS) $(HANDOFF_LIBS_slow) $(HANDOFF_LIBS_fast) $(HANDOFF_SPEF_slow) $(HANDOFF_SPEF_fast)
	@echo "handoff: constraints of mode $*"
	$(call handoff_session,HANDOFF_VIEW=sdc HANDOFF_CORNERS="slow fast" SIGNOFF_MODE=$*)

# Abstract LEF
$(HANDOFF_LEF): $(FINAL_ODB) tools/handoff_views.tcl
	@echo "handoff: abstract LEF"
	$(call handoff_session,HANDOFF_VIEW=abstract)

# Copy one file, refusing an empty one
handoff_copy = test -s $(1) || { echo "handoff: $(1) is empty"; exit 1; }; \
	mkdir -p $(dir $(2)) && cp $(1) $(2).new && mv $(2).new $(2)

$(HANDOFF_DIR)/sea_spike.gds: $(FINAL_GDS)
	@$(call handoff_copy,$<,$@)

$(HANDOFF_DIR)/sea_spike.v: $(FINAL_NETLIST)
	@$(call handoff_copy,$<,$@)

$(HANDOFF_DIR)/sea_spike.spef: $(FINAL_SPEF)
	@$(call handoff_copy,$<,$@)

# Pin orders for the west and east neighbours, held to the abstract LEF
$(HANDOFF_PIN_ORDERS) &: $(FINAL_DEF) $(HANDOFF_LEF) scripts/pin_order.py
	@rm -f $(HANDOFF_PIN_ORDERS)
	python3 scripts/pin_order.py --def $(FINAL_DEF) --lef $(HANDOFF_LEF) \
		--west $(word 1,$(HANDOFF_PIN_ORDERS)) --east $(word 2,$(HANDOFF_PIN_ORDERS)) \
		|| { rm -f $(HANDOFF_PIN_ORDERS); exit 1; }

# Manifest of sizes and checksums
$(HANDOFF_DIR)/MANIFEST: $(HANDOFF_FILES)
	@for file in $^; do test -s $$file || { echo "handoff: $$file is empty"; exit 1; }; done
	@( echo "# sea_spike hand-off: file, size in bytes, SHA-256"; \
		cd $(@D) && for file in $(notdir $^); do \
			printf '%-30s %12s  %s\n' $$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d ' ' -f 1); \
		done ) > $@.new
	@mv $@.new $@
	@cat $@

handoff: $(HANDOFF_DIR)/MANIFEST
	@echo "handoff: PASS $(words $(HANDOFF_FILES)) files in $(HANDOFF_DIR)"

# Damage copies of the inputs and see each hand-off check fail
# tests/faults/handoff_bad.py drops a pin from the DEF's pin section, moves a west pin off the edge and
# another onto its neighbour, shifts an east pin away from its LEF shape, hides in_valid behind a false
# path and empties the netlist.
HANDOFF_FAULTS := pin_count off_edge overlap lef_shift hidden_port empty_netlist

handoff-fails: $(FINAL_DEF) $(FINAL_NETLIST) $(HANDOFF_LEF) $(HANDOFF_VIEW_INPUTS) $(HANDOFF_LIBS_slow) $(HANDOFF_SPEF_slow)
	@for fault in $(HANDOFF_FAULTS); do \
		directory=$(abspath $(HANDOFF_WORK))/faults/$$fault; \
		rm -rf $$directory; mkdir -p $$directory; \
		echo "handoff: planting fault $$fault"; \
		case $$fault in \
			pin_count) source=$(FINAL_DEF); finding='PINS declares' ;; \
			off_edge) source=$(FINAL_DEF); finding='lies on no edge' ;; \
			overlap) source=$(FINAL_DEF); finding='overlap on the west edge' ;; \
			lef_shift) source=$(FINAL_DEF); finding='differs from the LEF' ;; \
			hidden_port) source=$(SYNTH_SDC); finding='no timing arcs on in_valid' ;; \
			empty_netlist) source=$(FINAL_NETLIST); finding='is empty' ;; \
		esac; \
		damaged=$$directory/$$(basename $$source); \
		python3 tests/faults/handoff_bad.py $$fault $$source $$damaged || exit 1; \
		case $$fault in \
			hidden_port) \
				$(HANDOFF_ENV) HANDOFF_SDC=$$damaged HANDOFF_WORK=$$directory HANDOFF_VIEW=timing HANDOFF_CORNERS=slow \
				SIGNOFF_MODE=func HANDOFF_OUTPUT=$$directory/sea_spike_slow_func.lib $(HANDOFF_RUN) > $$directory.log 2>&1 ;; \
			empty_netlist) \
				( $(call handoff_copy,$$damaged,$$directory/copy/sea_spike.v) ) > $$directory.log 2>&1 ;; \
			*) \
				python3 scripts/pin_order.py --def $$damaged --lef $(HANDOFF_LEF) \
				--west $$directory/west.csv --east $$directory/east.csv > $$directory.log 2>&1 ;; \
		esac && { echo "handoff: the checks passed fault $$fault"; exit 1; }; \
		grep -h "$$finding" $$directory.log || { tail -5 $$directory.log; echo "handoff: fault $$fault did not give '$$finding'"; exit 1; }; \
	done
	@echo "handoff: PASS every planted fault was found"
