# Physical flow of both levels on ORFS

# Each stage keeps a hash of its inputs' content and of the previous stage's results, and runs
# again only when that hash changes. File dates play no part, so touched sources cost no rerun.

FLOW_THREADS := 8
FLOW_STAGES := synth floorplan place cts route eco finish
SHA := sha256sum

ORFS_STEPS_synth := do-yosys-canonicalize do-yosys do-1_synth
ORFS_STEPS_floorplan := do-floorplan
ORFS_STEPS_place := do-place
ORFS_STEPS_cts := do-cts
ORFS_STEPS_route := do-route
ORFS_STEPS_finish := do-finish do-gds

# The ECO stage starts from the router's result (5_3_fillcell.odb) and writes 5_route.odb. The engine
# needs none and only takes the router's copy again.
ENGINE_STEPS_eco := do-5_route
CHIP_STEPS_eco = run RUN_SCRIPT=$(CHIP_FLOW)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco

PREVIOUS_floorplan := synth
PREVIOUS_place := floorplan
PREVIOUS_cts := place
PREVIOUS_route := cts
PREVIOUS_eco := route
PREVIOUS_finish := eco

# Results that stand for each stage downstream
STAGE_RESULTS_synth := 1_2_yosys.v 1_synth.sdc
STAGE_RESULTS_floorplan := 2_floorplan.odb
STAGE_RESULTS_place := 3_place.odb
STAGE_RESULTS_cts := 4_cts.odb
STAGE_RESULTS_route := 5_route.odb
STAGE_RESULTS_eco := 5_route.odb
STAGE_RESULTS_finish := 6_final.odb 6_final.gds

# Flow library files that each stage sources
FLOW_LIB_floorplan = $(addprefix $(ROOT)/flow/lib/,settings.mk tracks.tcl fastroute.tcl wrappers.tcl hold_wrappers.tcl \
	supply.tcl connect_supplies.tcl scan.tcl)
FLOW_LIB_place = $(addprefix $(ROOT)/flow/lib/,settings.mk connect_supplies.tcl supply.tcl scan.tcl place_repair.tcl)
FLOW_LIB_cts = $(addprefix $(ROOT)/flow/lib/,settings.mk connect_supplies.tcl supply.tcl post_cts.tcl clock_fanout.tcl)
FLOW_LIB_route = $(addprefix $(ROOT)/flow/lib/,settings.mk fastroute.tcl global_route.tcl)
FLOW_LIB_finish = $(ROOT)/flow/lib/settings.mk
FLOW_TOOLS = $(shell { openroad -version; yosys -V; } 2>/dev/null)

# Level template: $(1) target prefix, $(2) variable prefix, $(3) work folder, $(4) design name
define flow_level
$(2)_RESULTS := $(3)/results/ihp-sg13g2/$(4)/base
$(2)_REPORTS := $(3)/reports/ihp-sg13g2/$(4)/base
$(2)_LOGS := $(3)/logs/ihp-sg13g2/$(4)/base
$(2)_STAMPS := $(3)/stamps
$(2)_ORFS = $$(MAKE) --no-print-directory -C $$(FLOW_HOME) DESIGN_CONFIG=$$($(2)_CONFIG) WORK_HOME=$(3) \
	NUM_CORES=$$(FLOW_THREADS) $$($(2)_ORFS_ARGS)

.PHONY: $(addprefix $(1)-,$(FLOW_STAGES))
$$(foreach stage,$(FLOW_STAGES),$$(eval $$(call flow_stage,$(1),$(2),$$(stage))))
endef

# Stage template: $(1) target prefix, $(2) variable prefix, $(3) stage
define flow_stage
$(1)-$(3): $$($(2)_STAMPS)/$(3).done

$$($(2)_STAMPS)/$(3).hash: $(if $(PREVIOUS_$(3)),$$($(2)_STAMPS)/$(PREVIOUS_$(3)).done) FORCE
	@mkdir -p $$(@D)
	@for result in $(STAGE_RESULTS_$(3)); do [ -f $$($(2)_RESULTS)/$$$$result ] || rm -f $$($(2)_STAMPS)/$(3).done; done
	@{ echo "$$(FLOW_TOOLS) $$($(2)_ORFS_ARGS)"; \
	   $(if $(PREVIOUS_$(3)),cat $$($(2)_STAMPS)/$(PREVIOUS_$(3)).results;) \
	   $$(SHA) $$($(2)_INPUTS_$(3)) | sed 's| .*/| |'; } | $$(SHA) > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || { mv $$@.new $$@; echo "$(1)-$(3): inputs changed"; }

$$($(2)_STAMPS)/$(3).done: $$($(2)_STAMPS)/$(3).hash
	@echo "$(1)-$(3): running"
	@start=$$$$(date +%s); \
	$$($(2)_ORFS) $$(or $$($(2)_STEPS_$(3)),$(ORFS_STEPS_$(3))) > $$($(2)_STAMPS)/$(3).log 2>&1 || \
	  { tail -40 $$($(2)_STAMPS)/$(3).log; echo "$(1)-$(3): failed, see $$($(2)_STAMPS)/$(3).log"; exit 1; }; \
	echo "$(1)-$(3): done in $$$$(( $$$$(date +%s) - start )) s"
	@cd $$($(2)_RESULTS) && $$(SHA) $(STAGE_RESULTS_$(3)) > $$($(2)_STAMPS)/$(3).results
	@touch $$@
endef

.PHONY: FORCE
FORCE:

# lzs_engine
ENGINE_FLOW := $(ROOT)/flow/lzs_engine
ENGINE_RTL = $(sort $(wildcard $(ROOT)/rtl/engine/*.v)) $(ROOT)/rtl/lib/clock_gate.v
ENGINE_ORFS_ARGS = $(if $(WINDOW_BYTES),WINDOW_BYTES=$(WINDOW_BYTES))

ENGINE_INPUTS_synth = $(ENGINE_RTL) $(ENGINE_FLOW)/config.mk $(ENGINE_FLOW)/flow.sdc \
	$(ROOT)/constraints/lzs_engine.func.sdc $(ROOT)/flow/lib/settings.mk
ENGINE_INPUTS_floorplan = $(ENGINE_FLOW)/config.mk $(ENGINE_FLOW)/floorplan.tcl $(ENGINE_FLOW)/pdn.tcl $(FLOW_LIB_floorplan)
ENGINE_INPUTS_place = $(ENGINE_FLOW)/config.mk $(ENGINE_FLOW)/pins.tcl $(ENGINE_FLOW)/scan_stitch.tcl $(FLOW_LIB_place)
ENGINE_INPUTS_cts = $(ENGINE_FLOW)/config.mk $(ROOT)/constraints/lzs_engine.func.sdc $(FLOW_LIB_cts)
ENGINE_INPUTS_route = $(ENGINE_FLOW)/config.mk $(FLOW_LIB_route)
ENGINE_INPUTS_eco = $(ENGINE_FLOW)/config.mk
ENGINE_INPUTS_finish = $(ENGINE_FLOW)/config.mk $(FLOW_LIB_finish)

ENGINE_CONFIG := $(ENGINE_FLOW)/config.mk
$(eval $(call flow_level,engine,ENGINE,$(BUILD)/lzs_engine,lzs_engine))

# demmin_chip
CHIP_FLOW := $(ROOT)/flow/demmin_chip
CHIP_FLOW_FILES = $(sort $(wildcard $(CHIP_FLOW)/*))
CHIP_RTL = $(sort $(wildcard $(ROOT)/rtl/chip/*.v $(ROOT)/rtl/core/*.v $(ROOT)/rtl/lib/*.v))
CHIP_ORFS_ARGS =

CHIP_INPUTS_synth = $(CHIP_RTL) $(CHIP_FLOW)/config.mk $(CHIP_FLOW)/flow.sdc \
	$(sort $(wildcard $(ROOT)/constraints/demmin_chip.*.sdc)) $(ROOT)/flow/lib/settings.mk \
	$(sort $(wildcard $(ENGINE_RESULTS)/lzs_engine_*.lib))
CHIP_INPUTS_floorplan = $(addprefix $(CHIP_FLOW)/,config.mk protect.tcl pads.tcl macros.tcl rows.tcl pdn.tcl \
	scan_swap.tcl) $(FLOW_LIB_floorplan) $(wildcard $(ENGINE_RESULTS)/lzs_engine.lef)
CHIP_INPUTS_place = $(addprefix $(CHIP_FLOW)/,config.mk global_place_post.tcl pad_flops.tcl sram_flops.tcl pad_buffers.tcl scan_stitch.tcl \
	scan_segments.tcl) \
	$(FLOW_LIB_place)
CHIP_INPUTS_cts = $(addprefix $(CHIP_FLOW)/,config.mk flow.sdc cts_pre.tcl cts_post.tcl clock_detour.tcl \
	memory_clock.tcl) \
	$(sort $(wildcard $(ROOT)/constraints/demmin_chip.*.sdc)) $(FLOW_LIB_cts)
CHIP_INPUTS_route = $(addprefix $(CHIP_FLOW)/,config.mk global_route.tcl) $(FLOW_LIB_route)
CHIP_INPUTS_eco = $(addprefix $(CHIP_FLOW)/,config.mk eco.tcl) $(ROOT)/flow/lib/settings.mk
CHIP_INPUTS_finish = $(CHIP_FLOW)/config.mk $(FLOW_LIB_finish) $(wildcard $(ENGINE_RESULTS)/6_final.gds)

CHIP_CONFIG := $(CHIP_FLOW)/config.mk
$(eval $(call flow_level,chip,CHIP,$(BUILD)/demmin_chip,demmin_chip))

# Engine reports
.PHONY: engine-cells engine-timing
engine-cells: engine-synth
	@python3 $(ROOT)/flow/lib/cell_count.py $(ENGINE_REPORTS)/synth_stat.txt | tee $(ENGINE_REPORTS)/logic_cells.txt

engine-timing: engine-place
	@cd $(ROOT) && PROJECT_ROOT=$(ROOT) FLOW_SDC=$(ENGINE_FLOW)/flow.sdc TIMING_ODB=$(ENGINE_PLACED) \
	  openroad -exit -no_init -threads 2 $(ROOT)/flow/lib/report_timing.tcl > $(ENGINE_REPORTS)/placed_timing.txt 2>&1
	@grep -E '^(wns|tns|worst)' $(ENGINE_REPORTS)/placed_timing.txt

# Timing views and abstract of the routed engine, for the top
.PHONY: engine-views
engine-views: engine-finish
	@for corner in fast typ slow; do \
	  cd $(ROOT) && VIEW_CORNER=$$corner VIEW_RESULTS=$(ENGINE_RESULTS) PROJECT_ROOT=$(ROOT) FLOW_SDC=$(ENGINE_FLOW)/flow.sdc \
	  openroad -exit -no_init -threads 2 $(ENGINE_FLOW)/views.tcl > $(ENGINE_LOGS)/views_$$corner.log 2>&1 || \
	  { tail -20 $(ENGINE_LOGS)/views_$$corner.log; exit 1; }; \
	  echo "engine-views: $(ENGINE_RESULTS)/lzs_engine_$$corner.lib"; done
	@echo "engine-views: $(ENGINE_RESULTS)/lzs_engine.lef"

# Checks of the placed engine
ENGINE_PLACED = $(ENGINE_RESULTS)/3_place.odb
ENGINE_CHECKS := $(BUILD)/lzs_engine/checks
CHECK_FLOORPLAN = openroad -exit -no_init -threads 2 $(ROOT)/scripts/check_floorplan.tcl

.PHONY: engine-checks engine-check-floorplan engine-check-floorplan-fails ci-flow
engine-checks: engine-place
	@mkdir -p $(ENGINE_CHECKS)
	@cd $(ROOT) && for mode in func shift; do \
	  CHECK_ODB=$(ENGINE_PLACED) CHECK_REPORT=$(ENGINE_CHECKS)/design_$$mode.txt \
	  CHECK_SDC=$(ROOT)/constraints/lzs_engine.$$mode.sdc \
	  openroad -exit -no_init -threads 2 $(ROOT)/flow/lib/check_design.tcl > $(ENGINE_CHECKS)/design_$$mode.log 2>&1 || \
	  { grep -E '^FAIL' $(ENGINE_CHECKS)/design_$$mode.log; tail -5 $(ENGINE_CHECKS)/design_$$mode.log; exit 1; }; done
	@grep -hE '^\[ERROR' $(ENGINE_LOGS)/[123]_*.log > $(ENGINE_CHECKS)/errors.txt || true
	@if [ -s $(ENGINE_CHECKS)/errors.txt ]; then cat $(ENGINE_CHECKS)/errors.txt; exit 1; fi
	@grep -hE '^check' $(ENGINE_CHECKS)/design_*.log

# The flow's own settings, as ORFS resolves them, for the floorplan check
ENGINE_SETTINGS = $(shell $(ENGINE_ORFS) print-MIN_ROUTING_LAYER print-MAX_ROUTING_LAYER 2>/dev/null | \
	sed -n 's/^\([A-Z_]*\): \(.*\)$$/\1 \2/p')

engine-check-floorplan: engine-place
	@mkdir -p $(ENGINE_CHECKS)
	@cd $(ROOT) && CHECK_ODB=$(ENGINE_PLACED) CHECK_CONFIG=$(ENGINE_FLOW)/floorplan_targets.tcl \
	  CHECK_SETTINGS="$(ENGINE_SETTINGS)" $(CHECK_FLOORPLAN) > $(ENGINE_CHECKS)/floorplan.log 2>&1 || \
	  { grep -E '^(check|PASS|FAIL)' $(ENGINE_CHECKS)/floorplan.log; tail -3 $(ENGINE_CHECKS)/floorplan.log; exit 1; }
	@grep -E '^(check|PASS|FAIL)' $(ENGINE_CHECKS)/floorplan.log

# The check must reject a floorplan held to a wrong target: here the engine is asked for 9 scan chains.
engine-check-floorplan-fails: engine-place
	@mkdir -p $(ENGINE_CHECKS)
	@cd $(ROOT) && if CHECK_ODB=$(ENGINE_PLACED) CHECK_CONFIG=$(ENGINE_FLOW)/floorplan_targets.tcl \
	  CHECK_SETTINGS="$(ENGINE_SETTINGS)" CHECK_SCAN_CHAINS=9 $(CHECK_FLOORPLAN) > $(ENGINE_CHECKS)/floorplan_wrong.log 2>&1; then \
	  echo "check_floorplan passed a wrong target"; exit 1; \
	else grep -E '^FAIL' $(ENGINE_CHECKS)/floorplan_wrong.log; echo "check_floorplan rejected the wrong target, as it must"; fi

ci-flow: engine-place engine-checks engine-check-floorplan engine-check-floorplan-fails
	@if [ -f $(ROOT)/signoff/lzs_engine.toml ]; then \
	  cd $(ROOT) && signoff run signoff/lzs_engine.toml --early $(ENGINE_PLACED) --out $(BUILD)/lzs_engine/signoff_early; \
	else echo "signoff/lzs_engine.toml not present, early sign-off skipped"; fi

# Chip outline at RTL freeze, from the synthesized netlists of both levels
# The pad-limited die: 25 pads of 80 um on the north and east sides, with 2 um beside each of their
# five supply-pad joints (10 um), is 2,010 um of pad row, and each end adds a 180 um corner and the
# 140 um of bond pad and seal ring, 2,650 um in all. A pad is 320 um deep with its bond pad and seal
# ring, and the core ring (two 15 um lines 5 um apart, 2 um off the core) with 5 um to the pads takes
# 42.32 um more.
OUTLINE := openroad -exit -no_init -threads 1 $(ROOT)/scripts/outline/outline.tcl
OUTLINE_SETTINGS := OUTLINE_TARGET=0.52 OUTLINE_GRID_UM=30.24 OUTLINE_PAD_DIE_UM=2650 OUTLINE_PAD_DEPTH_UM=320 \
	OUTLINE_CLEARANCE_UM=42.32

.PHONY: outline
outline: engine-synth chip-synth
	@engine_cells=$$(OUTLINE_ODB=$(ENGINE_RESULTS)/1_synth.odb $(OUTLINE) 2>&1 | \
	  sed -n 's/^lzs_engine: standard cells \([0-9]*\) um2.*/\1/p'); \
	[ -n "$$engine_cells" ] || { echo "FAIL outline: no engine cell area"; exit 1; }; \
	OUTLINE_ODB=$(CHIP_RESULTS)/1_synth.odb OUTLINE_ENGINE_CELLS_UM2=$$engine_cells $(OUTLINE_SETTINGS) \
	  $(OUTLINE) 2>&1 | grep -vE '^(\[INFO|OpenROAD|Features|This program|Components)' | tee $(CHIP_REPORTS)/outline.txt
	@grep -q '^PASS outline' $(CHIP_REPORTS)/outline.txt

# Layout picture of the routed top for the README (runs/layout.png), drawn by flow/demmin_chip/floorplan_image.py
PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
SRAM_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

.PHONY: chip-picture
chip-picture: chip-finish
	cd $(ROOT) && $(PYTHON_EXE) flow/demmin_chip/floorplan_image.py $(CHIP_RESULTS)/6_final.odb runs/layout.png --size 700 \
	  --lef $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef $(PLATFORM_LEF)/sg13g2_io.lef \
	  $(PLATFORM_LEF)/bondpad_70x70.lef $(SRAM_LEF)/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
	  $(SRAM_LEF)/RM_IHPSG13_2P_512x16_c2_bm_bist.lef $(SRAM_LEF)/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef \
	  $(ENGINE_RESULTS)/lzs_engine.lef
