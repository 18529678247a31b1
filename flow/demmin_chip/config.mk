# demmin_chip: ORFS settings of the chip top

export CHIP_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(CHIP_FLOW)/../lib/settings.mk
CHIP_ROOT := $(PROJECT_ROOT)
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export DESIGN_NAME = demmin_chip
export DESIGN_NICKNAME = demmin_chip

# Design
export VERILOG_FILES = $(CHIP_ROOT)/rtl/chip/demmin_chip.v \
                        $(sort $(wildcard $(CHIP_ROOT)/rtl/core/*.v)) \
                        $(sort $(wildcard $(CHIP_ROOT)/rtl/lib/*.v))
export SDC_FILE = $(CHIP_FLOW)/flow.sdc
export FLOW_SDC = $(SDC_FILE)

# Hardened engine: the views its own flow writes, one corner a session
ENGINE_VIEWS ?= $(CHIP_ROOT)/build/lzs_engine/results/ihp-sg13g2/lzs_engine/base
ENGINE_LEF ?= $(ENGINE_VIEWS)/lzs_engine.lef
ENGINE_SLOW_LIB ?= $(ENGINE_VIEWS)/lzs_engine_slow.lib
ENGINE_FAST_LIB ?= $(ENGINE_VIEWS)/lzs_engine_fast.lib
ENGINE_TYP_LIB ?= $(ENGINE_VIEWS)/lzs_engine_typ.lib
ENGINE_GDS ?= $(CHIP_ROOT)/build/lzs_engine/results/ihp-sg13g2/lzs_engine/base/6_final.gds

# Two-port SRAMs, taken from the PDK since the platform ships only the single-port ones
SRAMS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef) $(ENGINE_LEF)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds) $(ENGINE_GDS)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib) $(ENGINE_SLOW_LIB)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib) $(ENGINE_FAST_LIB)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib) $(ENGINE_TYP_LIB)

# Synthesis
# Every module keeps its name, so the floorplan finds units and wrappers by path. Pad cells are kept
# away from ABC, which would otherwise use input pads as buffers.
export SYNTH_MINIMUM_KEEP_SIZE = 0
export DONT_USE_CELLS = sg13g2_IOPad*

# Floorplan: a 91-pad ring around a square core. The core's size and corner are rounded to 30.24 um,
# the least common multiple of the site width (0.48) and the row height (3.78), so that rows and
# sites fill it exactly.
export CHIP_DIE_UM ?= 2660
export CHIP_CORE_UM ?= 1940
CHIP_CORE_SIZE := $(shell awk 'BEGIN { g = 30.24; printf "%.2f", int($(CHIP_CORE_UM) / g + 0.5) * g }')
CHIP_CORE_LOW := $(shell awk 'BEGIN { g = 30.24; printf "%.2f", int(($(CHIP_DIE_UM) - $(CHIP_CORE_SIZE)) / 2 / g + 0.5) * g }')
CHIP_CORE_HIGH := $(shell awk 'BEGIN { printf "%.2f", $(CHIP_CORE_LOW) + $(CHIP_CORE_SIZE) }')
export DIE_AREA = 0 0 $(CHIP_DIE_UM) $(CHIP_DIE_UM)
export CORE_AREA = $(CHIP_CORE_LOW) $(CHIP_CORE_LOW) $(CHIP_CORE_HIGH) $(CHIP_CORE_HIGH)

export PRE_FLOORPLAN_TCL = $(CHIP_FLOW)/protect.tcl
export FOOTPRINT_TCL = $(CHIP_FLOW)/pads.tcl
export MACRO_PLACEMENT_TCL = $(CHIP_FLOW)/macros.tcl
export TAPCELL_TCL = $(CHIP_FLOW)/rows.tcl
export PDN_TCL = $(CHIP_FLOW)/pdn.tcl

# Pad straps in fingers, and no pdngen vias over the cells' own TopVia2 (pdn.tcl). Releases 1.0 and 1.2
# are built without them, as they were released; release 1.3 sets both.
export CHIP_PAD_STRAP_FINGER_UM ?= 0
export CHIP_CLEAR_PAD_VIAS ?= 0
export POST_FLOORPLAN_TCL = $(CHIP_FLOW)/scan_swap.tcl

# Channels between SRAMs carry the pad nets, 60 um wide
export CHIP_MACRO_CHANNEL_UM ?= 60
export CHIP_MACRO_HALO_UM ?= 10
export CHIP_ENGINE_EAST_UM ?= 250
export MACRO_PLACE_HALO = $(CHIP_MACRO_HALO_UM) $(CHIP_MACRO_HALO_UM)

# Pads are the ports, so nothing may be inserted between a port and its pad
export DONT_BUFFER_PORTS = 1

# Electrical repair
# The flow repairs slew and capacitance with estimated parasitics, and sign-off's slow corner reads about
# 11% more capacitance from its own extraction, so repair keeps a fifth in hand (run chip-signoff-02 found
# 26 to 30 pins up to 399 fF against 300 fF).
export CAP_MARGIN = 20
export SLEW_MARGIN = 20

# Placement
export PLACE_DENSITY ?= 0.60
export POST_GLOBAL_PLACE_TCL = $(CHIP_FLOW)/global_place_post.tcl
export POST_RESIZE_TCL = $(FLOW_LIB)/place_repair.tcl

# Clock tree
# The core_clk register tree spans 1.9 mm from its pad, so the trunk buffers stand 200 um apart: at the
# stock 100 um a branch strings 15 buffers and the far pad flops reach 3.45 ns of the 3.5 ns allowed. At
# 300 um a trunk net that detoured round the engine gave its sinks 193 ps of slew at the typical corner,
# against the 150 ps allowed.
export CTS_BUF_DISTANCE = 200
export PRE_CTS_TCL = $(CHIP_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(CHIP_FLOW)/cts_post.tcl

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(CHIP_FLOW)/global_route.tcl

# Antenna diodes at the SRAM inputs (global_route.tcl), set by release 1.3 only
export CHIP_SRAM_DIODES ?= 0

# Reports
export SKIP_REPORT_METRICS ?= 1
