# Sidelink detector build

SHELL := /bin/bash
CONFIG := signoff/sidelink_detector.toml
SIGNOFF_CORES ?= 8

.PHONY: all cases cases-check selftest unit bench mutants early ci signoff clean

all: bench

# reference model and vectors
cases:
	python3 model/generate_cases.py

selftest:
	python3 model/selftest.py

# Regenerate the vectors and stop if they differ from the committed ones
cases-check: cases
	git diff --exit-code --stat -- tests/cases

# unit benches
unit:
	scripts/run_unit_benches.sh

# testbench and mutants on the RTL
bench:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,mutants --out build/signoff/mutants

-include flow/flow.mk

# constraints and taps on the placed database
EARLY_ODB = build/flow/results/asap7/sidelink_detector/base/3_3_place_gp.odb

early: global_place
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --early $(EARLY_ODB)

# continuous integration
ci: selftest cases-check mutants flow-ci early

# the whole flow to GDS and the whole sign-off
signoff: final
	signoff run $(CONFIG) -j $(SIGNOFF_CORES)

clean:
	rm -rf build/signoff build/flow
