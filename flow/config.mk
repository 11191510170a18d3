export DESIGN_NAME = fdps
export DESIGN_NICKNAME = fdps
export PLATFORM = ihp-sg13g2

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
export FLOW_DIR PROJECT_DIR

# Fixed thread count, so that runs repeat exactly
export NUM_CORES = 8

# SOURCES
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(PROJECT_DIR)/rtl/fdps_pkg.sv $(filter-out %/fdps_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
# The flow repairs with the function's constraints and the capture mode's removal check at the reset synchroniser
export SDC_FILE = $(FLOW_DIR)/fdps_flow.sdc
export FDPS_SDC = $(SDC_FILE)

# LIBRARIES AND CORNERS
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_2P_256x32_c2_bm_bist
export SRAM_MASTER = $(SRAM)
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
# ABC's area script maps for delay, and gives faster logic on this kit than the speed script.
export ABC_AREA = 1
export SYNTH_ARGS = -booth
export SYNTH_REPEATABLE_BUILD = 1

# OUTLINE
# Frozen with the RTL. flow/outline.tcl derived it from the synthesised netlist at 46% and 1.6:1, and now
# reports the utilisation that the netlist gives on it.
export UTILIZATION_TARGET = 46
export ASPECT_RATIO = 1.6
# Whole sites in x and whole rows in y, so that rows and tracks start on the core edge
export CORE_MARGINS = 10.08 11.34
export DIE_AREA = 0 0 2237.76 1398.60
export CORE_AREA = 10.08 11.34 2227.68 1387.26

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/free_test_pins.tcl
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export LOAD_ADDITIONAL_FILES = 0
# Wire and via parasitics matched to the sign-off extraction, one set a corner
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/set_rc.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl

# SCAN
export SCAN_CHAINS = 8
export SCAN_TWINS = sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
export SCAN_SYNC_PATTERN = *reset_sync*
export SKIP_REPAIR_TIE_FANOUT = 1
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/post_floorplan.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl

# MACROS
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/check_macros.tcl
export MACRO_CHANNEL = 180
export MACRO_HALO = 7.56
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export POST_TAPCELL_TCL = $(FLOW_DIR)/read_registers.tcl

# POWER GRID
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/check_grid.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
# Timing-driven: in run 07 the last gates of long control cones (the sequencer's init_wr_en, the BIST's
# bist_seen) sat in the central band, up to 1 mm from their registers in the bank channels, and their nets
# routed 1.7 to 2.2 times as long as estimated.
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# TIMING REPAIR
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl
# repair_design works on estimates from placement to global routing, and a net along the macro rows routes
# up to twice its estimate (run 18: 186 fF estimated, 366 fF routed). It therefore leaves a quarter of each
# capacitance and slew limit free, so that register outputs at the macro pins are sized or buffered early.
export CAP_MARGIN = 25
export SLEW_MARGIN = 25
# Sign-off's hold bar is 0.036 ns, and the routes of the last round's hold buffers cost up to 10 ps of it.
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100

# CLOCK TREE
# The kit's fanout limit of 8 binds the clock tree too. The stock choice built the whole tree from
# sg13g2_buf_16 every 100 um and balanced it with dummy loads: 1,760 cells and 66,088 um2 in release 1.1, and
# 37.6 mW of its 109.9. Leaves of sg13g2_buf_4 for up to 8 sinks within 60 um, sg13g2_buf_8 every 200 um on
# Metal4 and Metal5 and a sg13g2_buf_16 root, with no dummy loads, gave 1,141 cells, 22,459 um2 and a clock
# estimate of 15.8 mW at the clock-tree stage (trial c1 of run 24); balance_tree.tcl then aligns the branches.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_16 -sink_clustering_buffer sg13g2_buf_4 \
  -sink_clustering_size 8 -sink_clustering_max_diameter 60 -distance_between_buffers 200
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
