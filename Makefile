# Sea-spike blanker build

SIGNOFF_CONFIG := signoff/sea_spike.toml
SIGNOFF_JOBS ?= 8

.PHONY: all model-test cases cases-check bench bench-four-state signoff-ci early signoff ci help

all: place

help:
	@echo "model-test       reference model self-test"
	@echo "cases            regenerate tests/cases from the model"
	@echo "cases-check      regenerate and fail if the committed cases differ"
	@echo "bench            every testbench run in the simulator"
	@echo "synth, floorplan, place, placed-def, check-floorplan, equivalence"
	@echo "signoff-ci       sign-off checks that need only the sources"
	@echo "early            sign-off constraint checks on the placed design"
	@echo "signoff          the layout from synthesis to GDS, its sign-off, own checks and hand-off views"
	@echo "handoff, check-timing-model, grid-ir, grid-ir-shift, mutant-proofs"
	@echo "unit             every unit bench; unit-fails runs two of them on release 3.0's RTL and one on 3.1's and on two planted faults"
	@echo "release-build    RELEASE=1.0, 1.1, 2.0, 2.1, 3.0 or 3.1: that release's make signoff in build/release/RELEASE"
	@echo "release-clean    RELEASE=...: remove that checkout and its build folder"
	@echo "ci               what continuous integration runs"

# Reference model and cases
model-test:
	python3 model/test_model.py

cases:
	python3 model/generate.py

cases-check: cases
	git diff --exit-code --stat -- tests/cases

# Testbench
bench:
	tb/run.sh

# Sign-off on the sources
signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS)

# Sign-off constraint checks on the placed design
early: placed-def
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j $(SIGNOFF_JOBS)

# Sign-off of the layout from synthesis to GDS
signoff:
	SIGNOFF_JOBS=$(SIGNOFF_JOBS) scripts/signoff.sh

ci:
	.ci/run

include tools/flow.mk
include scripts/checks.mk
include scripts/layout_checks.mk
include tools/scan.mk
include tools/four_state.mk
include tools/handoff.mk
include tools/mutant_proofs.mk
include scripts/releases.mk
include scripts/unit.mk
