# Stage settings shared by both levels, included from each level's config.mk

FLOW_LIB := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export FLOW_LIB
export PROJECT_ROOT := $(abspath $(FLOW_LIB)/../..)

export PLATFORM = ihp-sg13g2
export NUM_CORES ?= 8

# Corners
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
# The area script maps for delay on this kit and closed 10 ns where the speed script did not.
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export SYNTH_HIERARCHICAL = 1
export SYNTH_REPEATABLE_BUILD = 1
export ABC_CLOCK_PERIOD_IN_PS ?= 10000

# Floorplan
export MAKE_TRACKS = $(FLOW_LIB)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_LIB)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Placement
export SETUP_SLACK_MARGIN ?= 0.0
export HOLD_SLACK_MARGIN ?= 0.03
export TNS_END_PERCENT = 100
export POST_DETAIL_PLACE_TCL ?= $(FLOW_LIB)/connect_supplies.tcl

# Clock tree
# The Liberty fanout limit of 8 binds the tree too, so leaves take 8 sinks at most.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL ?= $(FLOW_LIB)/post_cts.tcl

# Routing
export PRE_GLOBAL_ROUTE_TCL ?= $(FLOW_LIB)/global_route.tcl

# Finishing
# Decaps go in ahead of detailed routing, so the filler list holds none.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export PWR_NETS_VOLTAGES = VDD 1.2
export GND_NETS_VOLTAGES = VSS 0.0
