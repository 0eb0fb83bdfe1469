# BAD=1 proves observable variants instead, and both proofs must then fail.
FORMAL_DIR ?= build/formal
export FORMAL_DIR BAD

.PHONY: prove-mutants
prove-mutants:
	mkdir -p $(FORMAL_DIR)
	python3 tests/formal/mutate.py 101 rtl/step_control.sv $(FORMAL_DIR)/step_control_mut101.sv
	python3 tests/formal/mutate.py 102 rtl/step_control.sv $(FORMAL_DIR)/step_control_mut102.sv
	sby -f -d $(FORMAL_DIR)/miter_101 tests/formal/miter_101.sby; s=$$?; \
	sby -f -d $(FORMAL_DIR)/miter_102 tests/formal/miter_102.sby && exit $$s
