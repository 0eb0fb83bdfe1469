export DESIGN_NAME = spey_dfe
export DESIGN_NICKNAME = spey_dfe
export PLATFORM = ihp-sg13g2

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)
FLOW_SCRIPTS := $(PROJECT_ROOT)/flow
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

export NUM_CORES = 6

# STANDARD CELLS
# The kit's own views replace the platform folder's copies: Liberty revision 0.1.4 against 0.1.3, and the
# technology LEF for the reasons in doc/spec.rst (standard-cell library). The cell LEF and GDS are the same.
CELL_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
export TECH_LEF = $(CELL_DIR)/lef/sg13g2_tech.lef
export SC_LEF = $(CELL_DIR)/lef/sg13g2_stdcell.lef

# MACRO VIEWS
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export GDS_FILES = $(CELL_DIR)/gds/sg13g2_stdcell.gds $(ADDITIONAL_GDS)

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(CELL_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export LIB_FILES = $(CELL_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_LIBS)

# SYNTHESIS
RTL_LIST = $(PROJECT_ROOT)/rtl/files.f
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell awk '!/^\#/ && NF {print $$1}' $(RTL_LIST)))
export SDC_FILE = $(PROJECT_ROOT)/constraints/spey_dfe_flow.sdc
export FUNC_SDC = $(PROJECT_ROOT)/constraints/spey_dfe_func.sdc
export SHIFT_SDC = $(PROJECT_ROOT)/constraints/spey_dfe_shift.sdc
export SYNTH_HDL_FRONTEND = slang
export VERILOG_TOP_PARAMS = FFE_TAPS 6
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1

# FLOORPLAN
# The outline is fixed at RTL freeze. make outline derived it from the scan netlist of run 25 (cells and macros
# at 53%, 1.6:1) with a 10 um margin rounded to sites and rows; doc/spec.rst gives the figures.
export DIE_AREA = 0 0 2064.96 1300.32
export CORE_AREA = 10.08 11.34 2054.88 1288.98
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(FLOW_SCRIPTS)/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export MACRO_HALO = 10
export MACRO_PLACE_HALO = $(MACRO_HALO) $(MACRO_HALO)
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/hold_resets.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/detail_place.tcl
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/resize.tcl
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/resize_post.tcl
export TEST_SDC = $(PROJECT_ROOT)/constraints/spey_dfe_flow_test.sdc
# Run 07 kept 0.03 ns of hold margin and missed hold by up to 72 ps on the extracted layout, run 09 kept 0.1 and
# missed by 27 ps, and run 10 kept 0.15 and met hold, but a delay cell on a shared path cost setup. The repairs
# now read the fast corner's wires as sign-off does (corner_rc.tcl), so 0.1 is kept again. Run 09 met setup after
# the tree and at global route reached -0.25 ns, and sign-off read -0.31 ns, so the repairs aim 0.3 ns above
# the target.
export HOLD_SLACK_MARGIN = 0.1
# On the 0.1.4 Liberty the tree's hold repair at 0.1 ns put in 2,610 delay cells (1,446 on 0.1.3), 1,254 of them
# on functional data and gate inputs (345 on 0.1.3), and setup fell from -0.35 ns after the setup repair to
# -0.81 ns on the saved tree (run 31). The tree therefore repairs
# hold to 0.05 ns, and the repair at global route, on routed wires, takes it to 0.1 ns.
export TREE_HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.3
export TNS_END_PERCENT = 100

# CLOCK TREE
# The fanout limit of 8 binds the clock nets too, so leaf clusters hold at most 8 sinks.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
# The gated and free branches of clk share no path above the gates, so every nanosecond of insertion costs
# 0.1 ns of on-chip variation between them. Repeaters every 200 um rather than 100 took 0.45 ns out of the
# registers' insertion delay (3.5 to 3.05 ns in the loop, run 08).
export CTS_BUF_DISTANCE = 200
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts.tcl
export TREE_SDC = $(PROJECT_ROOT)/constraints/spey_dfe_flow.sdc
# The advance is set on late arrivals, and sign-off sets the SRAM's late clock against the capture registers'
# early one, so 0.3 ns left 0.05 ns and the read paths missed by 0.2 ns after the ECO (run 12). The SRAM
# inputs had 3.6 ns of setup slack or more there, and an earlier SRAM clock only adds to their hold slack.
export SRAM_CLOCK_ADVANCE = 0.7

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route.tcl
# Metal4 and Metal5 have a quarter of Metal2's resistance per micron, and Metal5 half its capacitance, yet run 31's
# global route left them at 24% and 13% while Metal2 took 63%. The resistance-aware router moves critical nets up:
# on run 31's tree the repair at global route starts at -0.89 ns instead of -1.36 ns (TNS -398 against -761 ns),
# with Metal4 and Metal5 at 26% and 17% and no overflow.
export ENABLE_RESISTANCE_AWARE = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route_post.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/detail_route.tcl
# Fill is placed ahead of detailed routing, so the stock repair after it finds no site for diodes.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/post_route.tcl
export ANTENNA_ROUNDS_DRT = 2
export OR_SEED = 7

# ECO
# The repair on the extracted wires aims a little above the setup and hold limits, since the changed nets are
# routed again. Each round is judged on a new extraction.
export ECO_SETUP_MARGIN = 0.05
export ECO_HOLD_MARGIN = 0.03
export ECO_ROUNDS = 4

# FINISHING
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
