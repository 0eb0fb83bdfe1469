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

check-floorplan:
	FLOW_CONFIG=$(FLOW_DIR)/config.mk FLOORPLAN_ODB=$(FLOORPLAN_ODB) PLACED_ODB=$(PLACED_ODB) \
	  openroad -no_init -exit $(FLOW_ROOT)/scripts/check_floorplan.tcl

# CLOCK TREE, ROUTING AND FINISHING
VIEWS ?= $(FLOW_ROOT)/build/views
VIEW_CORNERS = slow typ fast

.PHONY: cts route final views

cts:
	$(FLOW_MAKE) cts

route:
	$(FLOW_MAKE) route

final:
	$(FLOW_MAKE) finish

# Timing models are written from the functional SDC without its driving cell.
views: final
	mkdir -p $(VIEWS)
	grep -v set_driving_cell $(FLOW_ROOT)/constraints/spey_dfe_func.sdc > $(VIEWS)/spey_dfe_views.sdc
	for corner in $(VIEW_CORNERS); do \
	  $(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_DIR)/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    VIEW_CORNER=$$corner VIEW_SDC=$(VIEWS)/spey_dfe_views.sdc VIEWS_DIR=$(VIEWS) || exit 1; \
	done
	cp $(FLOW_RESULTS)/6_final.gds $(VIEWS)/spey_dfe.gds
	cp $(FLOW_RESULTS)/6_final.v $(VIEWS)/spey_dfe.v
	cp $(FLOW_RESULTS)/6_final.spef $(VIEWS)/spey_dfe.spef
	cp $(FLOW_RESULTS)/6_final.sdc $(VIEWS)/spey_dfe.sdc

# SKY130 REFERENCE
SKY130_WORK = $(FLOW_ROOT)/build/sky130_ref
SKY130_NETLIST = $(SKY130_WORK)/results/sky130hd/spey_dfe/base/1_2_yosys.v

.PHONY: sky130-ref

sky130-ref:
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_DIR)/sky130/config.mk WORK_HOME=$(SKY130_WORK) synth
	NETLIST=$(SKY130_NETLIST) SDC=$(FLOW_DIR)/sky130/spey_dfe_ref.sdc REPORT=$(SKY130_WORK)/report.txt \
	  sta -no_init -exit $(FLOW_DIR)/sky130/report.tcl > $(SKY130_WORK)/timing.txt
	cat $(SKY130_WORK)/report.txt
