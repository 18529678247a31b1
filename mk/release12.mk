# Release 1.2: the top laid out again from the frozen RTL with the patches of ECO 1 and ECO 2
# The patches are applied in that order to a copy under build/release12/src, and the top's flow runs on the
# copy with release 1.0's scripts and settings. The engine is release 1.0's.

RELEASE12_BUILD := $(BUILD)/release12
RELEASE12_SRC := $(RELEASE12_BUILD)/src
RELEASE12_PATCHES = $(sort $(wildcard $(ROOT)/eco/eco1/*.patch)) $(sort $(wildcard $(ROOT)/eco/eco2/*.patch))
RELEASE12_SOURCES = $(sort $(wildcard $(ROOT)/rtl/*/*.v $(ROOT)/tb/* $(ROOT)/model/*.py $(ROOT)/model/*/*))

# $(1) hash file, $(2) input files, as the flow's stages keep them
define content_hash
	@mkdir -p $(dir $(1))
	@$(SHA) $(2) | sed 's| .*/| |' | $(SHA) > $(1).new
	@cmp -s $(1).new $(1) && rm $(1).new || { mv $(1).new $(1); echo "$(notdir $(1)): inputs changed"; }
endef

# Patched copy
.PHONY: release12-source
release12-source: $(RELEASE12_SRC)/.done

$(RELEASE12_BUILD)/source.hash: FORCE
	$(call content_hash,$@,$(RELEASE12_SOURCES) $(RELEASE12_PATCHES))

$(RELEASE12_SRC)/.done: $(RELEASE12_BUILD)/source.hash
	@rm -rf $(RELEASE12_SRC) && mkdir -p $(RELEASE12_SRC)
	@cp -r $(ROOT)/rtl $(ROOT)/tb $(ROOT)/model $(RELEASE12_SRC)/
	@rm -rf $(RELEASE12_SRC)/model/__pycache__
	@for patch in $(RELEASE12_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -s -d $(RELEASE12_SRC) < $$patch || \
	    { echo "release12-source: $$patch does not apply"; exit 1; }; \
	done
	@touch $@
	@echo "release12-source: $(RELEASE12_SRC), $(words $(RELEASE12_PATCHES)) patches"

# The top's flow on the copy
RELEASE12_RTL = $(RELEASE12_SRC)/rtl/chip/demmin_chip.v $(sort $(wildcard $(RELEASE12_SRC)/rtl/core/*.v)) \
	$(sort $(wildcard $(RELEASE12_SRC)/rtl/lib/*.v))
RELEASE12_CONFIG := $(CHIP_CONFIG)
RELEASE12_ORFS_ARGS = VERILOG_FILES="$(RELEASE12_RTL)" $(RELEASE12_ENGINE_ARGS)
RELEASE12_STEPS_eco = $(CHIP_STEPS_eco)

RELEASE12_INPUTS_synth = $(RELEASE12_RTL) $(filter-out $(CHIP_RTL),$(CHIP_INPUTS_synth))
RELEASE12_INPUTS_floorplan = $(CHIP_INPUTS_floorplan)
RELEASE12_INPUTS_place = $(CHIP_INPUTS_place)
RELEASE12_INPUTS_cts = $(CHIP_INPUTS_cts)
RELEASE12_INPUTS_route = $(CHIP_INPUTS_route)
RELEASE12_INPUTS_eco = $(CHIP_INPUTS_eco)
RELEASE12_INPUTS_finish = $(CHIP_INPUTS_finish)

$(eval $(call flow_level,release12,RELEASE12,$(RELEASE12_BUILD),demmin_chip))

$(RELEASE12_STAMPS)/synth.hash: $(RELEASE12_SRC)/.done

release12-cells: release12-synth
	@python3 $(ROOT)/flow/lib/cell_count.py $(RELEASE12_REPORTS)/synth_stat.txt | tee $(RELEASE12_REPORTS)/logic_cells.txt

# Seal ring, fill and density
RELEASE12_GDS_WORK := $(GDS_BUILD)/release12
$(eval $(call gds_level,release12,$(RELEASE12_RESULTS)/6_final.gds,$(RELEASE12_RESULTS)/6_final_sealed.gds,$(RELEASE12_GDS_WORK)))

# Build, sign-off and hand-off
.PHONY: release12-build signoff-release12 release12-handoff release12-model-test release12-cells
release12-build: release12-finish release12-sealed-gds

signoff-release12: release12-build
	signoff run signoff/demmin_chip_release12.toml

release12-handoff: release12-build
	@$(MAKE) --no-print-directory handoff CHIP_VIEW_RESULTS=$(RELEASE12_RESULTS) \
	  HANDOFF_CHIP_SIGNOFF=$(BUILD)/signoff/demmin_chip-release12 HANDOFF_CHIP_BUILD="release12-finish release12-sealed-gds"

# The patched reference model's tests
release12-model-test: release12-source
	cd $(RELEASE12_SRC) && PYTHONDONTWRITEBYTECODE=1 python3 -m unittest discover -s model/tests -t . -q

# Own checks
$(eval $(call release_checks,release12,RELEASE12,$(ROOT)/designs/demmin_chip_release12.json))

# Documents generated from release 1.2's layout: the pad list, the floorplan record and the layout picture
RELEASE12_RUN ?= release12-01
.PHONY: release12-pad-list release12-floorplan-record release12-picture
release12-pad-list: release12-finish
	@$(MAKE) --no-print-directory pad-list PAD_LIST_ODB=$(RELEASE12_RESULTS)/6_final.odb PAD_LIST_RUN=$(RELEASE12_RUN)

release12-floorplan-record: release12-finish
	@$(MAKE) --no-print-directory floorplan-record FLOORPLAN_ODB=$(RELEASE12_RESULTS)/6_final.odb \
	  FLOORPLAN_RUN=$(RELEASE12_RUN)

release12-picture: release12-finish
	@$(MAKE) --no-print-directory chip-picture CHIP_RESULTS=$(RELEASE12_RESULTS)

# The reset and crossing runs of the chip bench on release 1.2's copy, in builds of their own
RELEASE12_BENCH = $(MAKE) --no-print-directory BENCH_SOURCE=$(RELEASE12_SRC) BENCH_BUILD=$(RELEASE12_BUILD)/bench \
	RESET_BUILD=$(RELEASE12_BUILD)/bench_resets SYNC_BUILD=$(RELEASE12_BUILD)/bench_sync

.PHONY: release12-bench release12-bench-resets release12-bench-resets-ci release12-bench-resets-long
test: release12-bench-resets-ci

release12-bench release12-bench-resets release12-bench-resets-ci release12-bench-resets-long: release12-source
	+@$(RELEASE12_BENCH) $(patsubst release12-%,%,$@)
