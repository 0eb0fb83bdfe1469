MITER_DIR ?= build/miter
MITER_RELEASE ?= f9e9d22
MITER_CYCLES ?= 250000
MITER_SEED ?= 1
MITER_LMS ?= rtl/lms.sv
MITER_CARRIER_PORT ?= rtl/carrier_port.sv
MITER_FLAGS = --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-LATCH

.PHONY: miter miter-lms miter-carrier-port

# UNIT MITERS
# The released unit is read from git with its module renamed, and it runs beside the present
# unit on the same stimulus. MITER_LMS and MITER_CARRIER_PORT can name another copy of a unit.
miter: miter-lms miter-carrier-port

$(MITER_DIR)/%_released.sv:
	mkdir -p $(MITER_DIR)
	git show $(MITER_RELEASE):rtl/$*.sv | sed 's/^module $*$$/module $*_released/' > $@

miter-lms: $(MITER_DIR)/lms_released.sv
	verilator $(MITER_FLAGS) --top-module lms_miter_tb -Mdir $(MITER_DIR)/lms -o miter \
	  rtl/spey_dfe_pkg.sv rtl/carry_save_macc.sv tests/miter/clock_gate.sv $< $(MITER_LMS) \
	  tests/miter/lms_miter_tb.sv
	$(MITER_DIR)/lms/miter +cycles=$(MITER_CYCLES) +verilator+seed+$(MITER_SEED)

miter-carrier-port: $(MITER_DIR)/carrier_port_released.sv
	verilator $(MITER_FLAGS) --top-module carrier_port_miter_tb -Mdir $(MITER_DIR)/carrier_port -o miter \
	  rtl/spey_dfe_pkg.sv rtl/carry_save_macc.sv tests/miter/clock_gate.sv $< $(MITER_CARRIER_PORT) \
	  tests/miter/carrier_port_miter_tb.sv
	$(MITER_DIR)/carrier_port/miter +cycles=$(MITER_CYCLES) +verilator+seed+$(MITER_SEED)
