SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/spey_dfe.toml

.PHONY: all cases model-test bench early ci signoff sky130-ref clean

all: place

# VERIFICATION
cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) -m pytest -q tests
	$(PYTHON) model/check_adaptation.py

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench

include flow/flow.mk
include scripts/checks.mk

# SIGN-OFF
early: place
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_ODB)

signoff: final
	$(SIGNOFF) run $(CONFIG)
	$(MAKE) checks

ci:
	bash .ci/run

clean:
	rm -rf build/flow build/signoff build/sky130_ref
