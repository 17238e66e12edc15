# Sidelink detector build

SHELL := /bin/bash
CONFIG := signoff/sidelink_detector.toml
SIGNOFF_CORES ?= 8

.PHONY: all cases selftest bench mutants early ci signoff clean

all: bench

# reference model and vectors
cases:
	python3 model/generate_cases.py

selftest:
	python3 model/selftest.py

# testbench and mutants on the RTL
bench:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,mutants --out build/signoff/mutants

-include flow/flow.mk

clean:
	rm -rf build/signoff build/flow
