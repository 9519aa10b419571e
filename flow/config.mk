# Flow settings of sea_spike

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

# Design
export DESIGN_NAME = sea_spike
export DESIGN_NICKNAME = sea_spike
export PLATFORM = ihp-sg13g2
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/sea_spike.sdc
export FLOW_SDC_FILE = $(SDC_FILE)

# Run settings
export NUM_CORES = 4
export OR_SEED = 1

# Memories
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export SRAM_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)

# Corners
# Repair at both corners, since hold into the SRAMs binds at slow as well as at fast.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export LIB_FILES = $(TYP_LIB_FILES)

# Parasitics
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# Floorplan
# FLOORPLAN_CELL_AREA is the placed standard-cell area in um2. Renew it from the placed design at each RTL freeze.
export FLOORPLAN_CELL_AREA ?= 1816619
export FLOORPLAN_UTILIZATION = 0.52
export FLOORPLAN_ASPECT = 1.5
export FLOORPLAN_MARGIN = 10
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MAKE_TRACKS = $(FLOW_DIR)/make_tracks.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2

# Macro placement
export MACRO_HALO = 10
export MACRO_PLACE_HALO = $(MACRO_HALO) $(MACRO_HALO)
export MACRO_SPACING = 4.8
# Banks 6 and 7 pair with banks 0 and 3 across channels of their own, and stand in from the west edge.
export MEMORY_CHANNEL = 120
export MEMORY_PAIR_INSET = 80
export STATISTICS_CLEARANCE = 200
export STATISTICS_RISE = 300
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl

# Power grid
# The TopMetal1 straps are widened after the grid is drawn, so that their via stacks keep 2.2 um.
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_straps.tcl
export GRID_STRAP_WIDTH = 10.0

# Placement
# Every signal pin stays where release 1.1 put it.
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pin_place.tcl
export PIN_REFERENCE_LEF = $(PROJECT_DIR)/views/release_1_1/sea_spike.lef
export WEST_PORT_REGION = 250
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/capture_place.tcl
export SCAN_CHAINS = 8
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY_LB_ADDON = 0.20

# Clock tree
# The kit's cells allow a fanout of 8, clock pins included. The tree places its own repeaters: buffer
# distances of 150, 400 and 600 um made it deeper and later, 150 um 43 levels deep and 3.6 ns late.
export CTS_CLUSTER_SIZE = 8
export CTS_SKEW_LIMIT = 0.3
export PRE_CTS_TCL = $(FLOW_DIR)/memory_clocks.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
# Repair hold with 0.1 ns to spare for the SRAM data and mask inputs.
export HOLD_SLACK_MARGIN = 0.1

# Routing
export CLOCK_TRUNK_LAYERS = Metal4-Metal5
# Route without timing weights: after the clock tree the setup slack is 0.4 ns or more, and the detours of
# timing-driven global routing left 13 tracks of overflow in the AR interpolator where 6 remain without.
export GLOBAL_ROUTE_ARGS = -critical_nets_percentage 0 -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export CLOCK_TRUNK_ROUTING_TCL = $(PROJECT_DIR)/tools/clock_trunk_routing.tcl
# The router writes trunk pieces near pins at the layer's own width. The repair after routing widens them.
export TRUNK_TAPERS_TCL = $(FLOW_DIR)/trunk_tapers.tcl

# Repair on routed wires
# Sign-off reads the fast corner on wires about 17% lighter and the slow corner on wires about 5% heavier
# than the flow's extraction. On release 1.1's layout the flow's hold slack at fast was at most 0.060 ns
# above sign-off's at any endpoint under 0.5 ns, and the specification adds 0.04 ns for a new layout.
# With a slew and load margin of 15% three pins on a west input net still read 0.811 ns at sign-off.
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/tools/routed_repair.tcl
export ROUTED_HOLD_MARGIN = 0.10
export ROUTED_LIMIT_MARGIN = 25
# The specification's limit on data transitions, which the constraints also set
export DATA_TRANSITION_LIMIT = 0.8

# Finishing
# Leave the decap cells out of the fill, since they break rule M1.b.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
