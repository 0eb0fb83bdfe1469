FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_ROOT := $(abspath $(FLOW_DIR)/..)
FLOW_WORK ?= $(FLOW_ROOT)/build/flow
FLOW_MAKE = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(FLOW_WORK)
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/spey_dfe/base
FLOORPLAN_ODB = $(FLOW_RESULTS)/2_1_floorplan.odb
PLACED_ODB = $(FLOW_RESULTS)/3_place.odb

# IHP FLOW
.PHONY: synth floorplan place check-floorplan

synth:
	$(FLOW_MAKE) synth

floorplan:
	$(FLOW_MAKE) floorplan

place:
	$(FLOW_MAKE) place

check-floorplan: place
	FLOW_CONFIG=$(FLOW_DIR)/config.mk FLOORPLAN_ODB=$(FLOORPLAN_ODB) PLACED_ODB=$(PLACED_ODB) \
	  openroad -no_init -exit $(FLOW_ROOT)/scripts/check_floorplan.tcl

# SKY130 REFERENCE
SKY130_WORK = $(FLOW_ROOT)/build/sky130_ref
SKY130_NETLIST = $(SKY130_WORK)/results/sky130hd/spey_dfe/base/1_2_yosys.v

.PHONY: sky130-ref

sky130-ref:
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_DIR)/sky130/config.mk WORK_HOME=$(SKY130_WORK) synth
	NETLIST=$(SKY130_NETLIST) SDC=$(FLOW_DIR)/sky130/spey_dfe_ref.sdc REPORT=$(SKY130_WORK)/report.txt \
	  sta -no_init -exit $(FLOW_DIR)/sky130/report.tcl > $(SKY130_WORK)/timing.txt
	cat $(SKY130_WORK)/report.txt
