# Purcell-EDP on IHP SG13G2, flat, for OpenROAD-flow-scripts

export DESIGN_NAME = purcell_edp
export PLATFORM = ihp-sg13g2

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
export FLOW_DIR

# Sources, from the list in design.json
DESIGN_JSON = $(PROJECT_DIR)/design.json
design_list = $(shell $(PYTHON_EXE) -c 'import json; print(" ".join("$(PROJECT_DIR)/" + name for name in json.load(open("$(DESIGN_JSON)")).get("$(1)") or []))')
export VERILOG_FILES ?= $(call design_list,files)
export VERILOG_INCLUDE_DIRS ?= $(call design_list,inc)
export SYNTH_HDL_FRONTEND = slang

# The flow closes mode hr, the tightest; lr and shift are judged at sign-off
export SDC_FILE = $(FLOW_DIR)/sdc/purcell_edp_hr.sdc
export ABC_CLOCK_PERIOD_IN_PS = 7143

# Kit SRAMs: raw buffers, filter buffers, template store, record FIFO
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_256x48_c2_bm_bist \
              RM_IHPSG13_1P_256x64_c2_bm_bist \
              RM_IHPSG13_1P_64x64_c2_bm_bist \
              RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)

# Corners: the flow repairs slow and fast together
# The SRAMs' fast view is characterized at -55 C, the cells' at -40 C.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_LIBS)
export LIB_FILES = $(TYP_LIB_FILES)

# Run
export NUM_CORES = 8
export OR_SEED = 1
export SKIP_REPORT_METRICS = 1

# Synthesis
# ABC_AREA selects the ABC script that maps for delay; ABC's buffers go at the floorplan, repair rebuffers.
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export SYNTH_HIERARCHICAL = 0

# Floorplan
# floorplan.py sizes the core from the synthesized area and writes the macro rows and pin sides.
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/floorplan_area.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/macro_place.tcl
export MAKE_TRACKS = $(FLOW_DIR)/scripts/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/scripts/fastroute.tcl
export PDN_TCL = $(FLOW_DIR)/scripts/pdn.tcl
export TAPCELL_TCL = $(FLOW_DIR)/scripts/tapcell.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2

# Placement
export PLACE_DENSITY = 0.70
# Placement's repair_design over-fixes slew and capacitance by a fifth: routed long nets came out above their
# placement estimates, and sign-off scales capacitance by 1.12 at the slow corner (route-4: 24 slew and 43
# capacitance pins over at the slow corner)
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/pin_place.tcl
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/pre_global_place.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/macro_ties.tcl

# Clock tree
# Liberty limits every cell to a fanout of 8, the tree's leaves too. Clusters of 60 um keep the leaves short; a
# fixed buffer distance on the trunks added seven levels (0.1 ns each) and broke the 2.7 ns insertion budget.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
# The clock muxes go to the centroid of their sinks first; after the tree the constraints are read again and
# repair runs on propagated clocks (post_cts.tcl), in place of the flow's repair on the old constraints.
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/scripts/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Repair
export HOLD_SLACK_MARGIN = 0.05

# Global routing
# The flow's repair after global routing loads both corners at once, so the core clock's latency mixes them and hold
# repair chases misses that do not exist; repair runs one corner a pass after the tree (cts-repair) and in the ECO.
export SKIP_INCREMENTAL_REPAIR = 1
# Antenna diodes go in at detailed routing only: in grt-6 the 87 diodes that the global-routing stage added left
# its incremental router iterating on their nets for over 20 minutes
export SKIP_ANTENNA_REPAIR = 1
# A run with overflow stops here
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/post_grt.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 5 -verbose
export DETAILED_ROUTE_END_ITERATION = 20
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Fill without decap cells, which break Metal1 rules before detailed routing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
