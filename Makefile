SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/spey_dfe.toml
SIGNOFF_JOBS ?= 8
# --record renews runs/signoff.csv, after a change that moves the main figures.
SIGNOFF_FLAGS ?=

.PHONY: all cases model-test bench early ci signoff sky130-ref picture clean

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
include tests/formal/formal.mk
include tests/miter/miter.mk
include scripts/area.mk

# SIGN-OFF
early: place
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_ODB)

# The own checks run even when sign-off fails, and the target fails if either did.
signoff: final
	status=0; $(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k checks || status=1; exit $$status

# LAYOUT PICTURE
PICTURE ?= runs/run13_routed.png
picture:
	klayout -b -r scripts/layout_png.py -rd gds=$(FLOW_RESULTS)/6_final.gds \
	  -rd lyp=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp -rd png=$(PICTURE) -rd width=1000 -rd height=625

ci:
	bash .ci/run

clean:
	rm -rf build/flow build/signoff build/sky130_ref
