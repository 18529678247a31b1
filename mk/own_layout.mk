# Own layout and timing checks: flat timing, insertion delay, TM2.bR spacing and utilization

OWN_LAYOUT := $(BUILD)/own_layout
OWN_LAYOUT_JOBS := 4

# Each -fails target passes only if its check fails on a broken input, and a failure counts only when
# the check ran and gave the expected reason.
# $(1) log file, $(2) pattern of the expected failure
define own_layout_rejected
grep -E '^FAIL |^ *problem: ' $(1) | head -n 8; \
if grep -qE '^FAIL .*cannot run|no verdict' $(1); then echo "the check could not run, so it proved nothing"; exit 1; fi; \
grep -qE '$(2)' $(1) || { echo "the check did not report the broken input"; exit 1; }
endef

# Flat timing
# One sta session per mode and corner reads the chip's and the engine's netlists and parasitics from
# their sign-off runs. FLAT_DESIGN=engine runs the engine alone from its own run.
FLAT_DESIGN ?= chip
FLAT_CHIP_RUN ?= $(BUILD)/signoff/demmin_chip
FLAT_ENGINE_RUN ?= $(BUILD)/signoff/lzs_engine
FLAT_CORNERS ?= slow_1p08V_125C fast_1p32V_m40C
FLAT_TIMEOUT ?= 3600
FLAT_INSERTION_LIMIT ?= 3.5

ifeq ($(FLAT_DESIGN),chip)
FLAT_TOP := demmin_chip
FLAT_TOP_RUN = $(FLAT_CHIP_RUN)
FLAT_BLOCK_RUN = $(FLAT_ENGINE_RUN)
FLAT_NETLISTS = $(FLAT_CHIP_RUN)/layout/final.v $(FLAT_ENGINE_RUN)/layout/final.v
FLAT_BLOCK_CELL := lzs_engine
FLAT_BLOCK_PATH := u_core/u_engine
FLAT_PAD_CELLS := sg13g2_IOPad*
FLAT_INSERTION_CLOCKS := core_clk frame_clk
else ifeq ($(FLAT_DESIGN),engine)
FLAT_TOP := lzs_engine
FLAT_TOP_RUN = $(FLAT_ENGINE_RUN)
FLAT_BLOCK_RUN :=
FLAT_NETLISTS = $(FLAT_ENGINE_RUN)/layout/final.v
FLAT_BLOCK_CELL :=
FLAT_BLOCK_PATH :=
FLAT_PAD_CELLS :=
FLAT_INSERTION_CLOCKS := core_clk
else
$(error FLAT_DESIGN is chip or engine, not $(FLAT_DESIGN))
endif

FLAT_MODES ?= func shift $(if $(wildcard $(ROOT)/constraints/$(FLAT_TOP).capture.sdc),capture)

# Libraries of each corner, as sign-off loads them
FLAT_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
FLAT_SRAMS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist
FLAT_LIBS_slow_1p08V_125C = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(FLAT_KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	$(foreach sram,$(FLAT_SRAMS),$(FLAT_KIT)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)
FLAT_LIBS_fast_1p32V_m40C = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(FLAT_KIT)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
	$(foreach sram,$(FLAT_SRAMS),$(FLAT_KIT)/sg13g2_sram/lib/$(sram)_fast_1p32V_m55C.lib)

FLAT_SCRIPTS := $(ROOT)/scripts/flat_timing
FLAT_OUT = $(OWN_LAYOUT)/$(FLAT_TOP)
FLAT_ENV = FLAT_OUT=$(FLAT_OUT) FLAT_JOBS=$(OWN_LAYOUT_JOBS) FLAT_TIMEOUT=$(FLAT_TIMEOUT) FLAT_ROOT=$(ROOT) \
	FLAT_TOP=$(FLAT_TOP) FLAT_TOP_RUN=$(FLAT_TOP_RUN) FLAT_BLOCK_RUN=$(FLAT_BLOCK_RUN) \
	FLAT_NETLISTS="$(FLAT_NETLISTS)" FLAT_BLOCK_CELL=$(FLAT_BLOCK_CELL) FLAT_BLOCK_PATH=$(FLAT_BLOCK_PATH) \
	FLAT_PAD_CELLS="$(FLAT_PAD_CELLS)" FLAT_SDC_PREFIX=$(ROOT)/constraints/$(FLAT_TOP) \
	FLAT_INSERTION_CLOCKS="$(FLAT_INSERTION_CLOCKS)" FLAT_INSERTION_LIMIT=$(FLAT_INSERTION_LIMIT) \
	$(foreach corner,$(FLAT_CORNERS),FLAT_LIBS_$(corner)="$(FLAT_LIBS_$(corner))")
FLAT_SESSIONS = $(FLAT_ENV) $(FLAT_SCRIPTS)/sessions.sh

.PHONY: flat-timing flat-timing-fails insertion-delay insertion-delay-fails

flat-timing:
	@$(FLAT_SESSIONS) flat_timing $(FLAT_SCRIPTS)/flat_timing.tcl \
	  $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode):$(corner)))

insertion-delay:
	@$(FLAT_SESSIONS) insertion_delay $(FLAT_SCRIPTS)/insertion_delay.tcl $(addprefix func:,$(FLAT_CORNERS))

# The functional SDC with core_clk at 9 ns must fail on setup at the slow corner.
FLAT_FAILS = $(OWN_LAYOUT)/$(FLAT_TOP)_fails
FLAT_FAILS_PERIOD := 9.0

flat-timing-fails:
	@mkdir -p $(FLAT_FAILS)
	@sed '/create_clock -name core_clk/ s/-period [0-9.]*/-period $(FLAT_FAILS_PERIOD)/' \
	  $(ROOT)/constraints/$(FLAT_TOP).func.sdc > $(FLAT_FAILS)/$(FLAT_TOP).func.sdc
	@grep -q -- '-name core_clk -period $(FLAT_FAILS_PERIOD)' $(FLAT_FAILS)/$(FLAT_TOP).func.sdc || \
	  { echo "no core_clk period found to tighten"; exit 1; }
	@log=$(FLAT_FAILS)/flat_timing.log; \
	$(FLAT_ENV) FLAT_OUT=$(FLAT_FAILS) FLAT_SDC_PREFIX=$(FLAT_FAILS)/$(FLAT_TOP) $(FLAT_SCRIPTS)/sessions.sh \
	  flat_timing $(FLAT_SCRIPTS)/flat_timing.tcl func:slow_1p08V_125C > $$log 2>&1; \
	$(call own_layout_rejected,$$log,problem: setup: wns -); \
	echo "flat-timing-fails: core_clk at $(FLAT_FAILS_PERIOD) ns was rejected"

# A late derate of 2 on the clock paths, against the usual 1.05, makes every tree about twice as slow.
insertion-delay-fails:
	@mkdir -p $(FLAT_FAILS)
	@printf 'set_timing_derate -late -clock -cell_delay 2.0\nset_timing_derate -late -clock -net_delay 2.0\n' \
	  > $(FLAT_FAILS)/slow_tree.sdc
	@log=$(FLAT_FAILS)/insertion_delay.log; \
	$(FLAT_ENV) FLAT_OUT=$(FLAT_FAILS) FLAT_SDC_EXTRA=$(FLAT_FAILS)/slow_tree.sdc $(FLAT_SCRIPTS)/sessions.sh \
	  insertion_delay $(FLAT_SCRIPTS)/insertion_delay.tcl func:slow_1p08V_125C > $$log 2>&1; \
	$(call own_layout_rejected,$$log,problem: core_clk: [0-9]+ pins over); \
	echo "insertion-delay-fails: the slow tree was rejected"

# TM2.bR spacing
# The chip's GDS must hold TopMetal2 (its ring and straps), so a GDS without any fails.
TM2_GDS ?= $(CHIP_RESULTS)/6_final_sealed.gds
TM2_TOP ?= demmin_chip
TM2_REQUIRED ?= --required
TM2_OUT = $(OWN_LAYOUT)/tm2_spacing
TM2_TIMEOUT ?= 1800
PYTHON_EXE ?= python3
TM2_SPACING = timeout $(TM2_TIMEOUT) $(PYTHON_EXE) $(ROOT)/scripts/tm2_spacing/tm2_spacing.py

.PHONY: tm2-spacing tm2-spacing-fails

tm2-spacing:
	@mkdir -p $(TM2_OUT)
	@$(TM2_SPACING) $(TM2_GDS) --top $(TM2_TOP) $(TM2_REQUIRED) --report $(TM2_OUT)/$(TM2_TOP).txt

# Two 10 um lines 3 um apart over 100 um must fail and the same 6 um apart must pass. The engine's
# GDS, which has no TopMetal2, must fail once the layer is required.
tm2-spacing-fails:
	@mkdir -p $(TM2_OUT)
	@$(PYTHON_EXE) $(ROOT)/tests/cases/tm2_lines.py $(TM2_OUT)/lines_3um.gds $(TM2_OUT)/lines_6um.gds
	@log=$(TM2_OUT)/lines_3um.log; \
	$(TM2_SPACING) $(TM2_OUT)/lines_3um.gds --top tm2_lines --required --report $(TM2_OUT)/lines_3um.txt > $$log 2>&1; \
	grep -v "^FAIL" $$log; \
	$(call own_layout_rejected,$$log,^FAIL tm2_spacing tm2_lines: .* [1-9][0-9]* places under)
	@$(TM2_SPACING) $(TM2_OUT)/lines_6um.gds --top tm2_lines --required --report $(TM2_OUT)/lines_6um.txt || \
	  { echo "the check rejected lines 6 um apart"; exit 1; }
	@log=$(TM2_OUT)/engine_required.log; \
	$(TM2_SPACING) $(ENGINE_RESULTS)/6_final.gds --top lzs_engine --required > $$log 2>&1; \
	grep -v "^FAIL" $$log; \
	$(call own_layout_rejected,$$log,^FAIL tm2_spacing lzs_engine has no shape); \
	echo "tm2-spacing-fails: lines 3 um apart and a GDS without TopMetal2 were rejected"

# Utilization and outline
# The engine, without pads, is held to the 52% figure alone, the chip to the larger of that and its pad ring.
UTIL_ENGINE_ODB ?= $(ENGINE_RESULTS)/6_final.odb
UTIL_CHIP_ODB ?= $(CHIP_RESULTS)/6_final.odb
UTIL_OUT = $(OWN_LAYOUT)/utilization
UTILIZATION = UTIL_TARGET=0.52 UTIL_GRID_UM=30.24 timeout 600 openroad -no_init -no_splash -exit -threads 1 \
	$(ROOT)/scripts/utilization/utilization.tcl
# $(1) database, $(2) ring or none, $(3) log
util_run = UTIL_ODB=$(1) UTIL_PADS=$(2) $(UTILIZATION) > $(3) 2>&1; \
	grep -vE '^\[INFO|^OpenROAD|^Features|^This program|^license|^$$' $(3)

.PHONY: utilization utilization-fails

utilization:
	@mkdir -p $(UTIL_OUT)
	@status=0; \
	$(call util_run,$(UTIL_ENGINE_ODB),none,$(UTIL_OUT)/engine.log); \
	grep -q '^PASS utilization' $(UTIL_OUT)/engine.log || status=1; \
	$(call util_run,$(UTIL_CHIP_ODB),ring,$(UTIL_OUT)/chip.log); \
	grep -q '^PASS utilization' $(UTIL_OUT)/chip.log || status=1; \
	exit $$status

# The engine with a 1000 um core is larger than 52% needs, and the placed chip with its core three
# grid steps shorter than wide is not square.
UTIL_CASE_CHIP_ODB ?= $(CHIP_RESULTS)/3_place.odb
UTIL_CASE = openroad -no_init -no_splash -exit -threads 1 $(ROOT)/tests/cases/util_outline.tcl

utilization-fails:
	@mkdir -p $(UTIL_OUT)
	@CASE_ODB=$(UTIL_ENGINE_ODB) CASE_OUT=$(UTIL_OUT)/engine_oversize.odb CASE_CORE_UM="1000 1000" \
	  $(UTIL_CASE) > $(UTIL_OUT)/engine_oversize_case.log 2>&1 || { tail -5 $(UTIL_OUT)/engine_oversize_case.log; exit 1; }
	@log=$(UTIL_OUT)/engine_oversize.log; \
	$(call util_run,$(UTIL_OUT)/engine_oversize.odb,none,$$log) > /dev/null; \
	$(call own_layout_rejected,$$log,^problem: core side .* is over)
	@CASE_ODB=$(UTIL_CASE_CHIP_ODB) CASE_OUT=$(UTIL_OUT)/chip_oblong.odb CASE_CORE_UM="1935.36 1844.64" \
	  $(UTIL_CASE) > $(UTIL_OUT)/chip_oblong_case.log 2>&1 || { tail -5 $(UTIL_OUT)/chip_oblong_case.log; exit 1; }
	@log=$(UTIL_OUT)/chip_oblong.log; \
	$(call util_run,$(UTIL_OUT)/chip_oblong.odb,ring,$$log) > /dev/null; \
	$(call own_layout_rejected,$$log,^problem: core is .* not square); \
	echo "utilization-fails: the oversized and the oblong core were rejected"

# Antenna ratios on the GDS
# The stricter copy of the kit's antenna deck reads the sealed GDS with the wire and gates inside the
# SRAMs and the engine, which check_antennas does not see. It takes half an hour or more on the chip.
ANTENNA_GDS ?= $(CHIP_RESULTS)/6_final_sealed.gds
ANTENNA_OUT = $(OWN_LAYOUT)/antenna_gds
# A gate up to a ratio of 220 may stand, since this copy counts more than the kit's own deck, which passes
# them. Each one is printed.
ANTENNA_CHECK = $(PYTHON_EXE) $(ROOT)/scripts/antenna/antenna_gds.py --stand 220

.PHONY: antenna-gds antenna-gds-fails

antenna-gds:
	@$(ANTENNA_CHECK) $(ANTENNA_GDS) --top demmin_chip --out $(ANTENNA_OUT)/demmin_chip

# An inverter with 100 um of Metal2 on its input must fail, and the same with a diode on the wire must pass.
antenna-gds-fails:
	@mkdir -p $(ANTENNA_OUT)
	@$(PYTHON_EXE) $(ROOT)/tests/cases/antenna_wire.py $(ANTENNA_OUT)/bare.gds $(ANTENNA_OUT)/diode.gds
	@log=$(ANTENNA_OUT)/bare.log; \
	$(ANTENNA_CHECK) $(ANTENNA_OUT)/bare.gds --top antenna_wire --out $(ANTENNA_OUT)/bare > $$log 2>&1; \
	$(call own_layout_rejected,$$log,^FAIL antenna_gds antenna_wire: 2 gates over the limit .*Ant.b_Metal2)
	@$(ANTENNA_CHECK) $(ANTENNA_OUT)/diode.gds --top antenna_wire --out $(ANTENNA_OUT)/diode || \
	  { echo "the check rejected the wire with a diode"; exit 1; }
	@echo "antenna-gds-fails: the wire without a diode was rejected"

# The kit's main and extra rules over the whole die, in windows
# Three rules are listed and fail nothing. Pad.fR and Pad.d1R are recommended rules between a bond pad and
# its kit pad cell: the cells meet their bond pad with a pin strip 3 um long against a 7 um metal exit,
# and hold Activ 8.1 um from the pad opening against 11.2 um. Sign-off leaves Pad.fR aside there too.
# Seal.n asks for a closed Passiv ring round the seal ring, which no window holds whole; sign-off's DRC
# judges it over the whole die.
DRC_GDS ?= $(CHIP_RESULTS)/6_final_sealed.gds
DRC_OUT = $(OWN_LAYOUT)/drc_windows
DRC_JOBS ?= 8
DRC_WINDOWS = $(PYTHON_EXE) $(ROOT)/scripts/gds/drc_windows.py --jobs $(DRC_JOBS) \
	--listed 'Pad.fR_*=recommended 7 um metal exit from a bond pad, which the pad cells give as a 3 um pin strip' \
	--listed 'Pad.d1R=recommended 11.2 um from a pad opening to Activ, which the pad cells hold at 8.1 um' \
	--listed 'Seal.n=a closed Passiv ring round the seal ring, judged over the whole die by sign-off'

.PHONY: drc-windows drc-windows-fails

drc-windows:
	@$(DRC_WINDOWS) $(DRC_GDS) --top demmin_chip --out $(DRC_OUT)/demmin_chip

# Two Metal2 fill squares too close corner to corner and a TopVia2 of the wrong width must both be found.
drc-windows-fails:
	@mkdir -p $(DRC_OUT)
	@$(PYTHON_EXE) $(ROOT)/tests/cases/drc_faults.py $(DRC_OUT)/drc_faults.gds
	@log=$(DRC_OUT)/drc_faults.log; \
	$(DRC_WINDOWS) $(DRC_OUT)/drc_faults.gds --top drc_faults --out $(DRC_OUT)/drc_faults > $$log 2>&1; \
	$(call own_layout_rejected,$$log,problem: own +M2Fil.b ); \
	$(call own_layout_rejected,$$log,problem: own +TV2.a ); \
	echo "drc-windows-fails: the fill squares and the via were rejected"
