# Unit benches

UNIT_BENCHES := register_ring crossing_reset sweep_status ingress_history spike_test ar_interpolator refilter
# Release 3.0, whose crossings took the other domain's reset at once and whose SWEEPS counted a cycle late
UNIT_FAULTY_COMMIT := 9d5ee0a

.PHONY: unit unit-fails

unit:
	@failed=""; \
	for bench in $(UNIT_BENCHES); do \
		echo "unit: $$bench"; \
		sh tests/unit/run_$$bench.sh > build/unit_$$bench.log 2>&1 || failed="$$failed $$bench"; \
		tail -n 3 build/unit_$$bench.log; \
	done; \
	if [ -n "$$failed" ]; then echo "unit: FAIL:$$failed"; exit 1; fi; \
	echo "unit: PASS, $(words $(UNIT_BENCHES)) benches"

# Run the crossing and SWEEP_STATUS benches on release 3.0's RTL, where each must find its fault
unit-fails:
	@mkdir -p build
	@sh tests/unit/run_crossing_reset.sh --commit $(UNIT_FAULTY_COMMIT) --old-ports > build/unit_crossing_reset_fails.log 2>&1; \
	status=$$?; \
	grep -E '^crossing_reset: [0-9]+ failures of clk step' build/unit_crossing_reset_fails.log; \
	if [ $$status -eq 0 ] || ! grep -q 'failures of clk step of u_config_crossing.destination_update' build/unit_crossing_reset_fails.log; then \
		echo "unit-fails: the crossing bench did not find the fault of $(UNIT_FAULTY_COMMIT)"; exit 1; fi
	@sh tests/unit/run_sweep_status.sh --commit $(UNIT_FAULTY_COMMIT) > build/unit_sweep_status_fails.log 2>&1; \
	status=$$?; \
	grep -E 'words mismatched' build/unit_sweep_status_fails.log; \
	if [ $$status -eq 0 ] || ! grep -q '^MISMATCH' build/unit_sweep_status_fails.log; then \
		echo "unit-fails: the SWEEP_STATUS bench did not find the fault of $(UNIT_FAULTY_COMMIT)"; exit 1; fi
	@echo "unit-fails: PASS, both benches fail on $(UNIT_FAULTY_COMMIT)"
