# Equivalence proofs of surviving mutants

MUTANTS_FOLDER ?= build/signoff/sea_spike/mutants
MUTANTS_NETLIST ?= $(MUTANTS_FOLDER)/mutated.v
MUTANTS_TABLE ?= $(MUTANTS_FOLDER)/mutants.csv
MUTANT_PROOF_BUILD ?= build/mutant_proofs
MUTANT_PROOF_SRAMS ?= RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
# The proof of mutant 9 (10 in earlier draws) took 3 to 6 minutes on 4 threads, synthesis included.
MUTANT_PROOF_WALL ?= 1200

# Each proof gives the mutant's number in the sign-off table and the place that the table must show,
# so that a moved draw stops the proof instead of proving another mutant.
MUTANT_PROOFS ?= 9:rtl/ar_interpolator.sv:592
MUTANT_PROOF_FAULT ?= 9:rtl/ar_interpolator.sv:592

# A reset named for a mutant (NUMBER=PORT=LEVEL,...) starts its claim after that reset.
MUTANT_PROOF_RESETS ?=
mutant_resets = $(foreach item,$(filter $(1)=%,$(MUTANT_PROOF_RESETS)),$(foreach reset,$(subst $(comma), ,$(patsubst $(1)=%,%,$(item))),--reset $(reset)))

mutant_proof = python3 tools/mutant_proof.py --netlist $(1) --table $(MUTANTS_TABLE) $(call mutant_resets,$(firstword $(subst :, ,$(2)))) \
	--mutant $(firstword $(subst :, ,$(2))) --place $(patsubst $(firstword $(subst :, ,$(2))):%,%,$(2)) \
	--build $(3) --srams $(MUTANT_PROOF_SRAMS) --threads 4 --wall $(MUTANT_PROOF_WALL)

.PHONY: mutant-proofs mutant-proofs-fails

# Prove every listed mutant and report them all before failing
mutant-proofs:
	@failed=0; \
	$(foreach proof,$(MUTANT_PROOFS),$(call mutant_proof,$(MUTANTS_NETLIST),$(proof),$(MUTANT_PROOF_BUILD)/$(firstword $(subst :, ,$(proof)))) || failed=$$((failed + 1));) \
	if [ $$failed -ne 0 ]; then echo "mutant proofs: $$failed of $(words $(MUTANT_PROOFS)) failed"; echo "mutant proofs: FAIL"; exit 1; fi; \
	echo "mutant proofs: $(words $(MUTANT_PROOFS)) of $(words $(MUTANT_PROOFS)) proved"; echo "mutant proofs: PASS"

# Wire the mutant's switch to scan_out[0] in a copy, and expect the proof to find that output
mutant-proofs-fails:
	python3 tests/faults/mutant_to_port.py $(MUTANTS_NETLIST) $(MUTANT_PROOF_BUILD)/faults/mutated.v \
		--mutant $(firstword $(subst :, ,$(MUTANT_PROOF_FAULT))) --port 'scan_out[0]'
	$(call mutant_proof,$(MUTANT_PROOF_BUILD)/faults/mutated.v,$(MUTANT_PROOF_FAULT),$(MUTANT_PROOF_BUILD)/faults/proof) \
		--expect-difference 'scan_out[0]'
