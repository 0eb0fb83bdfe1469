FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_ROOT := $(abspath $(FLOW_DIR)/..)
FLOW_WORK ?= $(FLOW_ROOT)/build/flow
FLOW_MAKE = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(FLOW_WORK)
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/spey_dfe/base
FLOORPLAN_ODB = $(FLOW_RESULTS)/2_1_floorplan.odb
PLACED_ODB = $(FLOW_RESULTS)/3_place.odb

# IHP FLOW
.PHONY: synth floorplan place check-floorplan outline

synth:
	$(FLOW_MAKE) synth

floorplan:
	$(FLOW_MAKE) floorplan

place:
	$(FLOW_MAKE) place

# OUTLINE
# Prints the DIE_AREA and CORE_AREA that the scan-inserted netlist asks for; config.mk holds them by hand, since
# the outline is fixed at RTL freeze.
outline:
	FLOORPLAN_ODB=$(FLOORPLAN_ODB) OUTLINE_FILE=$(FLOW_WORK)/outline.txt \
	  openroad -no_init -exit $(FLOW_ROOT)/scripts/derive_outline.tcl

check-floorplan:
	FLOW_CONFIG=$(FLOW_DIR)/config.mk FLOORPLAN_ODB=$(FLOORPLAN_ODB) PLACED_ODB=$(PLACED_ODB) \
	  openroad -no_init -exit $(FLOW_ROOT)/scripts/check_floorplan.tcl

# CLOCK TREE, ROUTING AND FINISHING
VIEWS ?= $(FLOW_ROOT)/build/views
VIEW_MODELS = func:slow func:typ func:fast shift:slow shift:fast
VIEWS_SIGNOFF ?= $(FLOW_ROOT)/build/signoff/spey_dfe
VIEWS_JOBS ?= 2
# Each model session is single-threaded and takes about 4 GB.
VIEW_MODEL_JOBS ?= 5
VIEW_MAKE = $(FLOW_MAKE) run NUM_CORES=1 RUN_SCRIPT=$(FLOW_DIR)/views.tcl VIEWS_DIR=$(VIEWS)

.PHONY: cts route final views eco

# ECO
# The routing stage ends at the routed database before the ECO (flow/post_route.tcl saves it as
# 5_2_route_pre_eco.odb). The ECO runs in a session of its own on that database (flow/eco_rerun.tcl), which writes
# 5_2_route.odb and then 5_2_route_eco.done; route runs it when the stamp is missing or older than the saved
# database. make eco runs it again on the saved database after a change in eco.tcl or eco_hold.tcl, then the
# finishing stages and the GDS, without routing the block again. Both run the same session on the same input.
ECO_PRE_ODB = $(FLOW_RESULTS)/5_2_route_pre_eco.odb
ECO_DONE = $(FLOW_RESULTS)/5_2_route_eco.done
ECO_SESSION = $(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_DIR)/eco_rerun.tcl RUN_LOG_NAME_STEM=5_2_route_eco
ECO_CHECK = test -f $(ECO_DONE) || { echo "ECO: the session wrote no 5_2_route.odb, see 5_2_route_eco.log"; exit 1; }

eco:
	@test -f $(ECO_PRE_ODB) || { echo "eco: no 5_2_route_pre_eco.odb in $(FLOW_RESULTS), run make route first"; exit 1; }
	rm -f $(ECO_DONE)
	$(ECO_SESSION)
	@$(ECO_CHECK)
	$(FLOW_MAKE) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report \
	  do-gds elapsed

cts:
	$(FLOW_MAKE) cts

route:
	$(FLOW_MAKE) 5_2_route
	@test -f $(ECO_PRE_ODB) || { echo "route: the routing stage saved no 5_2_route_pre_eco.odb"; exit 1; }
	if [ ! -f $(ECO_DONE) ] || [ $(ECO_PRE_ODB) -nt $(ECO_DONE) ]; then rm -f $(ECO_DONE); $(ECO_SESSION); fi
	@$(ECO_CHECK)

final: route
	$(FLOW_MAKE) finish

# The views are written from the final database as it stands. Through 'final', ORFS would rebuild a copied or
# restarted work folder from synthesis, so a missing database stops here instead.
views:
	@test -f $(FLOW_RESULTS)/6_final.odb -a -f $(FLOW_RESULTS)/6_final.gds || \
	  { echo "views: no 6_final.odb and 6_final.gds in $(FLOW_RESULTS), run make final first"; exit 1; }
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	for mode in func shift; do \
	  cp $(FLOW_ROOT)/constraints/spey_dfe_$$mode.sdc $(VIEWS)/ || exit 1; \
	  grep -v set_driving_cell $(FLOW_ROOT)/constraints/spey_dfe_$$mode.sdc > $(VIEWS)/spey_dfe_$${mode}_model.sdc; \
	done
	$(VIEW_MAKE) RUN_LOG_NAME_STEM=views_layout VIEW_STEP=layout
	echo $(VIEW_MODELS) | tr ' ' '\n' | xargs -P $(VIEW_MODEL_JOBS) -I {} sh -c 'mode=$${1%:*}; corner=$${1#*:}; \
	  $(VIEW_MAKE) RUN_LOG_NAME_STEM=views_$${mode}_$$corner VIEW_STEP=model VIEW_MODE=$$mode VIEW_CORNER=$$corner \
	    VIEW_SDC=$(VIEWS)/spey_dfe_$${mode}_model.sdc' sh {}
	cp $(FLOW_RESULTS)/6_final.gds $(VIEWS)/spey_dfe.gds
	set -o pipefail; $(PYTHON_EXE) $(FLOW_ROOT)/scripts/check_tm2.py $(VIEWS)/spey_dfe.gds | tee $(VIEWS)/check_tm2.log
	set -o pipefail; $(PYTHON_EXE) $(FLOW_ROOT)/scripts/check_views.py --views $(VIEWS) --odb $(FLOW_RESULTS)/6_final.odb \
	  --config $(FLOW_DIR)/config.mk --signoff $(VIEWS_SIGNOFF) --models "$(VIEW_MODELS)" --jobs $(VIEWS_JOBS) 2>&1 \
	  | tee $(VIEWS)/check_views.log

# SKY130 REFERENCE
SKY130_WORK = $(FLOW_ROOT)/build/sky130_ref
SKY130_NETLIST = $(SKY130_WORK)/results/sky130hd/spey_dfe/base/1_2_yosys.v
SKY130_TIMED_WORK = $(FLOW_ROOT)/build/sky130_ref_timed
SKY130_TIMED_NETLIST = $(SKY130_TIMED_WORK)/results/sky130hd/spey_dfe/base/1_2_yosys.v

.PHONY: sky130-ref sky130-ref-timed

sky130-ref:
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_DIR)/sky130/config.mk WORK_HOME=$(SKY130_WORK) synth
	NETLIST=$(SKY130_NETLIST) SDC=$(FLOW_DIR)/sky130/spey_dfe_ref.sdc REPORT=$(SKY130_WORK)/report.txt \
	  BUFFERED=$(SKY130_WORK)/spey_dfe_buffered.v FLOW_HOME=$(FLOW_HOME) \
	  openroad -threads 2 -no_init -exit $(FLOW_DIR)/sky130/report.tcl > $(SKY130_WORK)/timing.txt
	cat $(SKY130_WORK)/report.txt

sky130-ref-timed:
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_DIR)/sky130/config_timed.mk WORK_HOME=$(SKY130_TIMED_WORK) synth
	NETLIST=$(SKY130_TIMED_NETLIST) SDC=$(FLOW_DIR)/sky130/spey_dfe_ref.sdc REPORT=$(SKY130_TIMED_WORK)/report.txt \
	  BUFFERED=$(SKY130_TIMED_WORK)/spey_dfe_buffered.v FLOW_HOME=$(FLOW_HOME) \
	  openroad -threads 2 -no_init -exit $(FLOW_DIR)/sky130/report.tcl > $(SKY130_TIMED_WORK)/timing.txt
	cat $(SKY130_TIMED_WORK)/report.txt
