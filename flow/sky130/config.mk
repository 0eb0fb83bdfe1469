export DESIGN_NAME = spey_dfe
export DESIGN_NICKNAME = spey_dfe
export PLATFORM = sky130hd

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))../..)
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_MACRO = sky130_sram_1kbyte_1rw1r_32x256_8

export NUM_CORES = 6

# MACRO VIEWS
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_MACRO).lef
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM_MACRO)_TT_1p8V_25C.lib

# The reference is mapped at the slow corner it is timed at. The SRAM has a typical view only.
override export LIB_FILES = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
                            $(ADDITIONAL_LIBS)

# SYNTHESIS
RTL_LIST = $(PROJECT_ROOT)/rtl/files_sky130.f
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell awk '!/^\#/ && NF {print $$1}' $(RTL_LIST)))
export SDC_FILE = $(PROJECT_ROOT)/flow/sky130/spey_dfe_ref.sdc
export SYNTH_HDL_FRONTEND = slang
# Top parameters are read from the IHP configuration, so that the reference is built from the same RTL.
export VERILOG_TOP_PARAMS = $(shell sed -n 's/^export VERILOG_TOP_PARAMS *= *//p' $(PROJECT_ROOT)/flow/config.mk)
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
