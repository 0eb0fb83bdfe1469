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

# Exhaustive check of the folded squares in volterra over all 2^24 pairs of parts. BAD=1 checks
# a copy with the sign bit of column 0 inverted, which must fail.
SQUARE_DIR := $(FORMAL_DIR)/squares

.PHONY: check-squares
check-squares:
	mkdir -p $(SQUARE_DIR)
	if [ "$(BAD)" = 1 ]; then \
	  sed 's/rows\[height\[0\]\]\[0\] = s;/rows[height[0]][0] = !s;/' rtl/volterra.sv > $(SQUARE_DIR)/volterra.sv; \
	  ! cmp -s rtl/volterra.sv $(SQUARE_DIR)/volterra.sv; \
	else \
	  cp rtl/volterra.sv $(SQUARE_DIR)/volterra.sv; \
	fi
	verilator --binary -j 3 -O3 -Wno-fatal -Wno-lint -Wno-style --top-module square_check \
	  --Mdir $(SQUARE_DIR)/obj rtl/spey_dfe_pkg.sv rtl/carry_save_macc.sv tests/formal/clock_gate.sv $(SQUARE_DIR)/volterra.sv \
	  tests/formal/square_check.sv > $(SQUARE_DIR)/build.log
	$(SQUARE_DIR)/obj/Vsquare_check

# u_q of volterra against the addition and saturation it replaces, for all values of the Q cube
# registers. BAD=1 proves a copy whose overflow test leaves out bit 23, which must fail.
.PHONY: prove-scale
prove-scale:
	mkdir -p $(FORMAL_DIR)
	if [ "$(BAD)" = 1 ]; then \
	  sed 's/high\[c\]\[15:7\] == {9{high\[c\]\[15\]}}/high[c][15:8] == {8{high[c][15]}}/' rtl/volterra.sv > $(FORMAL_DIR)/volterra.sv; \
	  ! cmp -s rtl/volterra.sv $(FORMAL_DIR)/volterra.sv; \
	else \
	  cp rtl/volterra.sv $(FORMAL_DIR)/volterra.sv; \
	fi
	sby -f -d $(FORMAL_DIR)/scale_check tests/formal/scale_check.sby
