# lzs_engine: ORFS settings of the hardened engine

ENGINE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(ENGINE_FLOW)/../lib/settings.mk

export DESIGN_NAME = lzs_engine
export DESIGN_NICKNAME = lzs_engine

# Design
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/engine/*.v)) \
                       $(PROJECT_ROOT)/rtl/lib/clock_gate.v
export SDC_FILE = $(ENGINE_FLOW)/flow.sdc
export FLOW_SDC = $(SDC_FILE)

# The top instantiates the engine with its RTL default, so a window size given here is for
# sizing runs only.
ifneq ($(WINDOW_BYTES),)
  export VERILOG_TOP_PARAMS = WINDOW_BYTES $(WINDOW_BYTES)
endif

# Synthesis
# Every module keeps its name, and the clock gate wrappers stay whole. Clock gates come from the
# RTL's clock_gate instances only, since the gates that Yosys's clockgate infers would have their
# test enable tied low and stop the shift through their registers.
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Floorplan
# The core is sized on the synthesized area, before scan. At W = 128 the scan swap adds 16%
# (3,057 flops, 14.5 um2 each) and port buffers and repair 4% more, so 46% here comes to 57%
# placed, and the clock tree takes it to 65%.
export CORE_UTILIZATION ?= 46
export CORE_ASPECT_RATIO = 1
export CORE_MARGIN = 2.0
export PRE_FLOORPLAN_TCL = $(FLOW_LIB)/hold_wrappers.tcl
export POST_FLOORPLAN_TCL = $(ENGINE_FLOW)/floorplan.tcl
export PDN_TCL = $(ENGINE_FLOW)/pdn.tcl

# Placement
export PLACE_DENSITY ?= 0.64
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(ENGINE_FLOW)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(ENGINE_FLOW)/pins.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal4
export POST_RESIZE_TCL = $(FLOW_LIB)/place_repair.tcl

# Engine scan
export ENGINE_SCAN_CHAINS = 8
