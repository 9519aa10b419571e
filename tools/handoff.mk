# Hand-off views of sea_spike

HANDOFF_DIR := build/handoff
HANDOFF_WORK := build/handoff_work
HANDOFF_TIMEOUT := 900
FINAL_ODB := $(FLOW_RESULTS)/6_final.odb
HANDOFF_MODES := func func_fresh shift shift_fresh
HANDOFF_TIMING_MODES := func func_fresh

# Liberty of each corner, the kit's cells first
HANDOFF_LIBS_slow := $(FLOW_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(FLOW_SRAMS),$(FLOW_SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
HANDOFF_LIBS_fast := $(FLOW_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(foreach macro,$(FLOW_SRAMS),$(FLOW_SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)

# Parasitics of each corner, from the sign-off run's extraction of the same layout
SIGNOFF_PARASITICS := build/signoff/sea_spike/parasitics
HANDOFF_SPEF_slow := $(SIGNOFF_PARASITICS)/slow_1p08V_125C.spef
HANDOFF_SPEF_fast := $(SIGNOFF_PARASITICS)/fast_1p32V_m40C.spef

HANDOFF_LEF := $(HANDOFF_DIR)/sea_spike.lef
HANDOFF_TIMING := $(foreach corner,slow fast,$(foreach mode,$(HANDOFF_TIMING_MODES),$(HANDOFF_DIR)/sea_spike_$(corner)_$(mode).lib))
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/sea_spike_$(mode).sdc)
HANDOFF_PIN_ORDERS := $(HANDOFF_DIR)/sea_spike_west_pins.csv $(HANDOFF_DIR)/sea_spike_east_pins.csv
HANDOFF_COPIES := $(HANDOFF_DIR)/sea_spike.gds $(HANDOFF_DIR)/sea_spike.v \
	$(HANDOFF_DIR)/sea_spike_slow.spef $(HANDOFF_DIR)/sea_spike_fast.spef
HANDOFF_FILES := $(HANDOFF_COPIES) $(HANDOFF_LEF) $(HANDOFF_TIMING) $(HANDOFF_SDCS) $(HANDOFF_PIN_ORDERS)
HANDOFF_INPUTS := $(sort $(FINAL_ODB) $(FINAL_DEF) $(FINAL_GDS) $(FINAL_NETLIST) $(SYNTH_SDC) \
	$(HANDOFF_LIBS_slow) $(HANDOFF_LIBS_fast) $(HANDOFF_SPEF_slow) $(HANDOFF_SPEF_fast))
HANDOFF_VIEW_INPUTS := $(FINAL_ODB) $(SYNTH_SDC) tools/handoff_views.tcl

HANDOFF_ENV = HANDOFF_ODB=$(FINAL_ODB) HANDOFF_SDC=$(abspath $(SYNTH_SDC)) HANDOFF_WORK=$(abspath $(HANDOFF_WORK)) \
	HANDOFF_LIBS_slow="$(HANDOFF_LIBS_slow)" HANDOFF_LIBS_fast="$(HANDOFF_LIBS_fast)" \
	HANDOFF_SPEF_slow=$(abspath $(HANDOFF_SPEF_slow)) HANDOFF_SPEF_fast=$(abspath $(HANDOFF_SPEF_fast))
HANDOFF_RUN = timeout $(HANDOFF_TIMEOUT) laypnr -threads 4 -exit tools/handoff_views.tcl

.PHONY: handoff handoff-fails check-timing-model check-timing-model-fails

# Stop on a missing input
# These files come from the layout flow and the sign-off run, which the hand-off never starts.
$(HANDOFF_INPUTS):
	@echo "handoff: missing input $@"
	@exit 1

# Run one session into its log, and stop on a failure, a time-out or a constraint that matches nothing
# $(1) is the session's environment, $(2) its output and $(3) its log.
handoff_run = $(HANDOFF_ENV) $(1) HANDOFF_OUTPUT=$(2) $(HANDOFF_RUN) > $(3) 2>&1 \
	|| { status=$$?; tail -20 $(3); rm -f $(2); \
	if [ $$status = 124 ]; then echo "handoff: the session for $(notdir $(2)) timed out after $(HANDOFF_TIMEOUT) s"; \
	else echo "handoff: the session for $(notdir $(2)) ended with exit code $$status"; fi; exit 1; }; \
	if grep -H '$(UNMATCHED_PATTERN)' $(3); then echo "handoff: a constraint names an object that does not exist"; exit 1; fi; \
	grep -h '^handoff: ' $(3); \
	test -s $(2) || { echo "handoff: $(notdir $(2)) came out empty"; exit 1; }

# Drop the writer's stamp line
# laypnr heads each view with a line that names it, and the committed views keep tool names out.
strip_stamp = sed -i -e '1{/^\(\#\|\/\*\) generated-by: /d}' $@.new

# Run one view's session and keep its output only if the session passed
define handoff_session
	@mkdir -p $(@D) $(HANDOFF_WORK)
	@rm -f $@ $@.new
	@$(call handoff_run,$(1),$(abspath $@).new,$(HANDOFF_WORK)/$(notdir $@).log)
	@$(strip_stamp)
	@mv $@.new $@
endef

# Timing view of one corner and mode
# The mode's derates, as the written constraints give them, are folded into copies of the corner's
# libraries and parasitics (tools/derated_model.py), which the session reads late and early, and the
# parasitic copies are removed after it. $(1) is the corner and $(2) the mode.
define timing_view
	@echo "handoff: timing view of the $(1) corner, mode $(2)"
	@mkdir -p $(@D)
	@rm -f $@ $@.new
	@copies=$(abspath $(HANDOFF_WORK))/$(1)_$(2); \
	python3 tools/derated_model.py --sdc $(HANDOFF_DIR)/sea_spike_$(2).sdc --spef $(HANDOFF_SPEF_$(1)) \
		--out $$copies $(HANDOFF_LIBS_$(1)) || exit 1; \
	( $(call handoff_run,HANDOFF_WORK=$$copies HANDOFF_VIEW=timing HANDOFF_CORNER=$(1) SIGNOFF_MODE=$(2) \
		HANDOFF_DERATED=$$copies,$(abspath $@).new,$$copies/session.log) ); status=$$?; \
	rm -f $$copies/late/parasitics.spef $$copies/early/parasitics.spef; \
	exit $$status
	@$(strip_stamp)
	@mv $@.new $@
endef

# Timing views, each corner and mode on its own
$(HANDOFF_DIR)/sea_spike_slow_%.lib: $(HANDOFF_VIEW_INPUTS) $(HANDOFF_LIBS_slow) $(HANDOFF_SPEF_slow) \
		$(HANDOFF_DIR)/sea_spike_%.sdc tools/derated_model.py
	$(call timing_view,slow,$*)

$(HANDOFF_DIR)/sea_spike_fast_%.lib: $(HANDOFF_VIEW_INPUTS) $(HANDOFF_LIBS_fast) $(HANDOFF_SPEF_fast) \
		$(HANDOFF_DIR)/sea_spike_%.sdc tools/derated_model.py
	$(call timing_view,fast,$*)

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

$(HANDOFF_DIR)/sea_spike_%.spef: $(HANDOFF_SPEF_slow) $(HANDOFF_SPEF_fast)
	@$(call handoff_copy,$(HANDOFF_SPEF_$*),$@)

# Pin orders for the west and east neighbours, read back and held to the DEF and the abstract LEF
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

handoff: $(HANDOFF_DIR)/MANIFEST check-timing-model
	@echo "handoff: PASS $(words $(HANDOFF_FILES)) files in $(HANDOFF_DIR)"

# Damage copies of the inputs and see each hand-off check fail
# tests/faults/handoff_bad.py drops a pin from the DEF's pin section, moves a west pin off the edge and
# another onto its neighbour, shifts an east pin away from its LEF shape, hides in_valid behind a false
# path, empties the netlist and swaps two pins of the west pin order.
HANDOFF_FAULTS := pin_count off_edge overlap lef_shift hidden_port empty_netlist order_swap


handoff-fails: $(FINAL_DEF) $(FINAL_NETLIST) $(HANDOFF_LEF) $(HANDOFF_PIN_ORDERS) $(HANDOFF_VIEW_INPUTS) $(HANDOFF_LIBS_slow) \
		$(HANDOFF_SPEF_slow) $(HANDOFF_DIR)/sea_spike_func.sdc tools/derated_model.py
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
			order_swap) source=$(word 1,$(HANDOFF_PIN_ORDERS)); finding='and the DEF has' ;; \
		esac; \
		damaged=$$directory/$$(basename $$source); \
		python3 tests/faults/handoff_bad.py $$fault $$source $$damaged || exit 1; \
		case $$fault in \
			hidden_port) \
				python3 tools/derated_model.py --sdc $(HANDOFF_DIR)/sea_spike_func.sdc --spef $(HANDOFF_SPEF_slow) \
					--out $$directory/copies $(HANDOFF_LIBS_slow) > $$directory.log 2>&1 || exit 1; \
				$(HANDOFF_ENV) HANDOFF_SDC=$$damaged HANDOFF_WORK=$$directory HANDOFF_VIEW=timing HANDOFF_CORNER=slow \
				HANDOFF_DERATED=$$directory/copies SIGNOFF_MODE=func HANDOFF_OUTPUT=$$directory/sea_spike_slow_func.lib \
				$(HANDOFF_RUN) >> $$directory.log 2>&1; status=$$?; rm -f $$directory/copies/*/parasitics.spef; \
				test $$status = 0 ;; \
			empty_netlist) \
				( $(call handoff_copy,$$damaged,$$directory/copy/sea_spike.v) ) > $$directory.log 2>&1 ;; \
			order_swap) \
				python3 scripts/pin_order.py --def $(FINAL_DEF) --check-only \
				--west $$damaged --east $(word 2,$(HANDOFF_PIN_ORDERS)) > $$directory.log 2>&1 ;; \
			*) \
				python3 scripts/pin_order.py --def $$damaged --lef $(HANDOFF_LEF) \
				--west $$directory/west.csv --east $$directory/east.csv > $$directory.log 2>&1 ;; \
		esac && { echo "handoff: the checks passed fault $$fault"; exit 1; }; \
		grep -h "$$finding" $$directory.log || { tail -5 $$directory.log; echo "handoff: fault $$fault did not give '$$finding'"; exit 1; }; \
	done
	@echo "handoff: PASS every planted fault was found"

# Time a few arcs of each model against the routed block
# The block is timed on the original libraries, the sign-off extraction and the mode's own derates, the
# model alone with none. Every figure must agree within CHECK_TIMING_TOLERANCE (ns) or CHECK_TIMING_SHARE
# of its value, whichever is larger.
CHECK_TIMING_WORK := $(HANDOFF_WORK)/check
CHECK_TIMING_INPUTS := in_data[0] in_data[15] in_data[31] in_valid in_sweep
CHECK_TIMING_OUTPUTS := out_data[0] out_data[31] out_filter[2] out_cell[8] out_valid
CHECK_TIMING_SLEW := 0.1
CHECK_TIMING_LOAD := 0.020
CHECK_TIMING_TOLERANCE := 0.025
CHECK_TIMING_SHARE := 0.01
CHECK_TIMING_RUN = timeout $(HANDOFF_TIMEOUT) laypnr -threads 4 -exit scripts/check_timing_model.tcl
CHECK_TIMING_ENV = CHECK_INPUTS="$(CHECK_TIMING_INPUTS)" CHECK_OUTPUTS="$(CHECK_TIMING_OUTPUTS)" \
	CHECK_SLEW=$(CHECK_TIMING_SLEW) CHECK_LOAD=$(CHECK_TIMING_LOAD) \
	CHECK_TOLERANCE=$(CHECK_TIMING_TOLERANCE) CHECK_SHARE=$(CHECK_TIMING_SHARE)

# Time the block and then one model, in a folder of its own
# $(1) is the corner, $(2) the mode, $(3) the model and $(4) the folder.
check_timing = rm -rf $(4) && mkdir -p $(4) && \
	{ $(CHECK_TIMING_ENV) CHECK_SIDE=block SIGNOFF_MODE=$(2) CHECK_ODB=$(FINAL_ODB) CHECK_LIBS="$(HANDOFF_LIBS_$(1))" \
	CHECK_SPEF=$(abspath $(HANDOFF_SPEF_$(1))) CHECK_SDC=$(abspath $(SYNTH_SDC)) CHECK_WORK=$(4) \
	CHECK_FIGURES=$(4)/block.tsv CHECK_WRAPPER=$(4)/wrapper.v $(CHECK_TIMING_RUN) > $(4)/block.log 2>&1 \
	|| { status=$$?; tail -20 $(4)/block.log; \
	echo "check_timing_model: FAIL the block's session for $(1) $(2) ended with exit code $$status"; false; }; } && \
	grep -h '^check_timing_model: ' $(4)/block.log && \
	{ $(CHECK_TIMING_ENV) CHECK_SIDE=model SIGNOFF_MODE=$(2) CHECK_MODEL=$(3) \
	CHECK_FIGURES=$(4)/block.tsv CHECK_WRAPPER=$(4)/wrapper.v $(CHECK_TIMING_RUN) > $(4)/model.log 2>&1; \
	status=$$?; grep -h '^check_timing_model: ' $(4)/model.log || tail -20 $(4)/model.log; exit $$status; }

check-timing-model: $(HANDOFF_TIMING) $(FINAL_ODB) $(SYNTH_SDC) $(HANDOFF_LIBS_slow) $(HANDOFF_LIBS_fast) \
		$(HANDOFF_SPEF_slow) $(HANDOFF_SPEF_fast) scripts/check_timing_model.tcl
	@failed=""; \
	for corner in slow fast; do for mode in $(HANDOFF_TIMING_MODES); do \
		view=sea_spike_$${corner}_$$mode; \
		echo "check_timing_model: $$view.lib against the block at the $$corner corner, mode $$mode"; \
		case $$corner in \
			slow) ( $(call check_timing,slow,$$mode,$(abspath $(HANDOFF_DIR))/$$view.lib,$(abspath $(CHECK_TIMING_WORK))/$$view) ) ;; \
			fast) ( $(call check_timing,fast,$$mode,$(abspath $(HANDOFF_DIR))/$$view.lib,$(abspath $(CHECK_TIMING_WORK))/$$view) ) ;; \
		esac || failed="$$failed $$view"; \
	done; done; \
	if [ -n "$$failed" ]; then echo "check_timing_model: FAIL$$failed"; exit 1; fi; \
	echo "check_timing_model: PASS $(words $(HANDOFF_TIMING)) models agree with the block"

# Write the slow aged model without the derate, as the model writer does when the session holds the
# derates (tests/faults/underated_model.tcl), and see the check fail on it
check-timing-model-fails: $(FINAL_ODB) $(SYNTH_SDC) $(HANDOFF_LIBS_slow) $(HANDOFF_SPEF_slow) \
		scripts/check_timing_model.tcl tests/faults/underated_model.tcl
	@directory=$(abspath $(CHECK_TIMING_WORK))/faults/underated; \
	rm -rf $$directory; mkdir -p $$directory; \
	echo "check_timing_model: writing the slow aged model with the derates left in the session"; \
	HANDOFF_ODB=$(FINAL_ODB) HANDOFF_LIBS="$(HANDOFF_LIBS_slow)" HANDOFF_SPEF=$(abspath $(HANDOFF_SPEF_slow)) \
		HANDOFF_SDC=$(abspath $(SYNTH_SDC)) SIGNOFF_MODE=func HANDOFF_WORK=$$directory \
		HANDOFF_OUTPUT=$$directory/sea_spike_slow_func.lib \
		timeout $(HANDOFF_TIMEOUT) laypnr -threads 4 -exit tests/faults/underated_model.tcl > $$directory/write.log 2>&1 \
		|| { tail -20 $$directory/write.log; echo "check_timing_model: the underated model was not written"; exit 1; }; \
	grep -h '^underated_model: ' $$directory/write.log; \
	( $(call check_timing,slow,func,$$directory/sea_spike_slow_func.lib,$$directory/check) ) > $$directory/check.log 2>&1 \
		&& { cat $$directory/check.log; echo "check_timing_model: FAIL the check passed the underated model"; exit 1; }; \
	grep -h 'FAIL' $$directory/check.log; \
	grep -q 'differ from the block.s by more than' $$directory/check.log \
		|| { tail -20 $$directory/check.log; echo "check_timing_model: FAIL the check did not fail on the arcs"; exit 1; }; \
	echo "check_timing_model: PASS the check found the model without the derate"
