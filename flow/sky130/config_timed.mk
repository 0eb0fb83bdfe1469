include $(dir $(DESIGN_CONFIG))config.mk

# SYNTHESIS
# ORFS gives abc a script file of its own, which never sees the period, so synth_timed.tcl runs ORFS's
# synthesis with an inline script whose mapper and sizers take it as their target.
export SYNTH_SCRIPT = $(dir $(DESIGN_CONFIG))synth_timed.tcl
# abc reads the period in ps, while ORFS would copy 11.11 from the SDC.
export ABC_CLOCK_PERIOD_IN_PS := $(shell awk '/^set clk_period/ {print $$3 * 1000}' $(SDC_FILE))
# Adders are left to abc. The platform's adder map fixes them as ripples of fa_1 and ha_1 beforehand,
# which abc cannot restructure, and those ripples set the worst path.
export ADDER_MAP_FILE =
