# Release 1.3: release 1.2's RTL, the patched copy under build/release12/src, laid out again by the top's
# flow with the layout settings below, and sealed and filled with the fill spacing of release 1.3

RELEASE13_BUILD := $(BUILD)/release13

# Pad straps in 20 um fingers, no pdngen vias over the VDD pads' and bond pads' own TopVia2, and an
# antenna diode beside each SRAM input
RELEASE13_LAYOUT_ARGS := CHIP_PAD_STRAP_FINGER_UM=20 CHIP_CLEAR_PAD_VIAS=1 CHIP_SRAM_DIODES=1

RELEASE13_CONFIG := $(CHIP_CONFIG)
RELEASE13_ORFS_ARGS = VERILOG_FILES="$(RELEASE12_RTL)" $(RELEASE13_ENGINE_ARGS) $(RELEASE13_LAYOUT_ARGS)
RELEASE13_STEPS_eco = $(CHIP_STEPS_eco)

RELEASE13_INPUTS_synth = $(RELEASE12_INPUTS_synth)
RELEASE13_INPUTS_floorplan = $(CHIP_INPUTS_floorplan)
RELEASE13_INPUTS_place = $(CHIP_INPUTS_place)
RELEASE13_INPUTS_cts = $(CHIP_INPUTS_cts)
RELEASE13_INPUTS_route = $(CHIP_INPUTS_route)
RELEASE13_INPUTS_eco = $(CHIP_INPUTS_eco)
RELEASE13_INPUTS_finish = $(CHIP_INPUTS_finish)

$(eval $(call flow_level,release13,RELEASE13,$(RELEASE13_BUILD),demmin_chip))

$(RELEASE13_STAMPS)/synth.hash: $(RELEASE12_SRC)/.done

release13-cells: release13-synth
	@python3 $(ROOT)/flow/lib/cell_count.py $(RELEASE13_REPORTS)/synth_stat.txt | tee $(RELEASE13_REPORTS)/logic_cells.txt

# Seal ring, fill and density, with fill shapes held to their space corner to corner
RELEASE13_GDS_WORK := $(GDS_BUILD)/release13
RELEASE13_FILL_ARGS := --corner-space
$(eval $(call gds_level,release13,$(RELEASE13_RESULTS)/6_final.gds,$(RELEASE13_RESULTS)/6_final_sealed.gds,$(RELEASE13_GDS_WORK),$(RELEASE13_FILL_ARGS)))

# Build, sign-off and hand-off
.PHONY: release13-build signoff-release13 release13-handoff release13-cells
release13-build: release13-finish release13-sealed-gds

signoff-release13: release13-build
	signoff run signoff/demmin_chip_release13.toml

release13-handoff: release13-build
	@$(MAKE) --no-print-directory handoff CHIP_VIEW_RESULTS=$(RELEASE13_RESULTS) \
	  HANDOFF_CHIP_SIGNOFF=$(BUILD)/signoff/demmin_chip-release13 HANDOFF_CHIP_BUILD="release13-finish release13-sealed-gds"

# Own checks, release 1.2's RTL being release 1.3's
$(eval $(call release_checks,release13,RELEASE13,$(ROOT)/designs/demmin_chip_release12.json))

# Documents generated from release 1.3's layout: the pad list, the floorplan record and the layout picture
RELEASE13_RUN ?= release13-02
.PHONY: release13-pad-list release13-floorplan-record release13-picture
release13-pad-list: release13-finish
	@$(MAKE) --no-print-directory pad-list PAD_LIST_ODB=$(RELEASE13_RESULTS)/6_final.odb PAD_LIST_RUN=$(RELEASE13_RUN)

release13-floorplan-record: release13-finish
	@$(MAKE) --no-print-directory floorplan-record FLOORPLAN_ODB=$(RELEASE13_RESULTS)/6_final.odb \
	  FLOORPLAN_RUN=$(RELEASE13_RUN)

release13-picture: release13-finish
	@$(MAKE) --no-print-directory chip-picture CHIP_RESULTS=$(RELEASE13_RESULTS)
