# Unit benches

UNIT_BENCHES := register_ring crossing_reset sweep_status ingress_history spike_test ar_interpolator refilter
# Release 3.0, whose crossings took the other domain's reset at once and whose SWEEPS counted a cycle late
UNIT_FAULTY_COMMIT := 9d5ee0a
# Release 3.1, whose status crossing reloaded the copy in flight when rst_n fell
UNIT_STATUS_FAULT_COMMIT := 5763706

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

# Run the crossing and SWEEP_STATUS benches on release 3.0's RTL, and the crossing bench on release
# 3.1's and on two planted crossing faults that only its runs away from the rated clocks find, where
# each must find its fault
unit-fails:
	@mkdir -p build
	@sh tests/unit/run_crossing_reset.sh --commit $(UNIT_FAULTY_COMMIT) --old-ports > build/unit_crossing_reset_fails.log 2>&1; \
	status=$$?; \
	grep -E '^crossing_reset: [0-9]+ failures of clk step' build/unit_crossing_reset_fails.log; \
	if [ $$status -eq 0 ] || ! grep -q 'failures of clk step of u_config_crossing.destination_update' build/unit_crossing_reset_fails.log; then \
		echo "unit-fails: the crossing bench did not find the fault of $(UNIT_FAULTY_COMMIT)"; exit 1; fi
	@sh tests/unit/run_crossing_reset.sh --commit $(UNIT_STATUS_FAULT_COMMIT) --ports 3.1 > build/unit_crossing_reset_fails_3_1.log 2>&1; \
	status=$$?; \
	grep -E '^crossing_reset: [0-9]+ failures of steadiness' build/unit_crossing_reset_fails_3_1.log; \
	if [ $$status -eq 0 ] || ! grep -q 'failures of steadiness of status snapshot, first in status load' build/unit_crossing_reset_fails_3_1.log; then \
		echo "unit-fails: the crossing bench did not find the fault of $(UNIT_STATUS_FAULT_COMMIT)"; exit 1; fi
	@sh tests/unit/run_crossing_reset.sh --patch tests/faults/config_request_ring_reset.patch > build/unit_crossing_reset_fails_request.log 2>&1; \
	status=$$?; \
	grep -E '^crossing_reset: [0-9]+ failures of (steadiness|data in flight) of configuration copy' build/unit_crossing_reset_fails_request.log; \
	if [ $$status -eq 0 ] || ! grep -q 'failures of data in flight of configuration copy' build/unit_crossing_reset_fails_request.log; then \
		echo "unit-fails: the crossing bench did not find the request cleared by the ring reset"; exit 1; fi
	@sh tests/unit/run_crossing_reset.sh --patch tests/faults/coefficient_space_in_flight.patch > build/unit_crossing_reset_fails_space.log 2>&1; \
	status=$$?; \
	grep -E '^crossing_reset: [0-9]+ failures of (coefficient write order|data in flight of coefficient write)' build/unit_crossing_reset_fails_space.log; \
	if [ $$status -eq 0 ] || ! grep -q 'failures of coefficient write order' build/unit_crossing_reset_fails_space.log; then \
		echo "unit-fails: the crossing bench did not find the FIFO space given back with a write in flight"; exit 1; fi
	@sh tests/unit/run_sweep_status.sh --commit $(UNIT_FAULTY_COMMIT) > build/unit_sweep_status_fails.log 2>&1; \
	status=$$?; \
	grep -E 'words mismatched' build/unit_sweep_status_fails.log; \
	if [ $$status -eq 0 ] || ! grep -q '^MISMATCH' build/unit_sweep_status_fails.log; then \
		echo "unit-fails: the SWEEP_STATUS bench did not find the fault of $(UNIT_FAULTY_COMMIT)"; exit 1; fi
	@echo "unit-fails: PASS, both benches fail on $(UNIT_FAULTY_COMMIT) and the crossing bench on $(UNIT_STATUS_FAULT_COMMIT) and on both planted crossing faults"
