# ECO 1 (release 1.1): the EXPANDED_FRAMES register, on release 1.0's routed top
# The frozen RTL, bench and model stay as released. The patches in eco/eco1 are applied to a copy under
# build/eco1/src, which is resynthesized for equivalence; the layout change is a stage of its own on
# release 1.0's final database.

ECO1 := $(ROOT)/eco/eco1
ECO1_BUILD := $(BUILD)/eco1
ECO1_SRC := $(ECO1_BUILD)/src
ECO1_PATCHES = $(sort $(wildcard $(ECO1)/*.patch))
ECO1_SOURCES = $(sort $(wildcard $(ROOT)/rtl/*/*.v $(ROOT)/tb/* $(ROOT)/model/*.py $(ROOT)/model/*/*))

# Each ECO stage keeps a hash of its inputs' content, as the flow's stages do.
# $(1) hash file, $(2) input files, $(3) hashes of earlier stages
define eco1_hash
	@mkdir -p $(dir $(1))
	@{ $(if $(3),cat $(3);) $(SHA) $(2) | sed 's| .*/| |'; } | $(SHA) > $(1).new
	@cmp -s $(1).new $(1) && rm $(1).new || { mv $(1).new $(1); echo "$(notdir $(1)): inputs changed"; }
endef

.PHONY: eco1-source eco1-synth eco1-layout eco1-finish eco1-build

# Patched copy
eco1-source: $(ECO1_SRC)/.done

$(ECO1_BUILD)/source.hash: FORCE
	$(call eco1_hash,$@,$(ECO1_SOURCES) $(ECO1_PATCHES))

$(ECO1_SRC)/.done: $(ECO1_BUILD)/source.hash
	@rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	@cp -r $(ROOT)/rtl $(ROOT)/tb $(ROOT)/model $(ECO1_SRC)/
	@rm -rf $(ECO1_SRC)/model/__pycache__
	@for patch in $(ECO1_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -s -d $(ECO1_SRC) < $$patch || { echo "eco1-source: $$patch does not apply"; exit 1; }; \
	done
	@touch $@
	@echo "eco1-source: $(ECO1_SRC), $(words $(ECO1_PATCHES)) patches"

# Synthesis of the patched RTL, a variant of the top's flow with the same settings
ECO1_RESULTS := $(BUILD)/demmin_chip/results/ihp-sg13g2/demmin_chip/eco1
ECO1_REPORTS := $(BUILD)/demmin_chip/reports/ihp-sg13g2/demmin_chip/eco1
ECO1_LOGS := $(BUILD)/demmin_chip/logs/ihp-sg13g2/demmin_chip/eco1
ECO1_STAMPS := $(ECO1_BUILD)/stamps
ECO1_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CHIP_CONFIG) WORK_HOME=$(BUILD)/demmin_chip \
	NUM_CORES=$(FLOW_THREADS) FLOW_VARIANT=eco1
ECO1_RTL = $(ECO1_SRC)/rtl/chip/demmin_chip.v $(sort $(wildcard $(ECO1_SRC)/rtl/core/*.v)) \
	$(sort $(wildcard $(ECO1_SRC)/rtl/lib/*.v))

eco1-synth: $(ECO1_STAMPS)/synth.done

$(ECO1_STAMPS)/synth.hash: $(ECO1_SRC)/.done $(BUILD)/demmin_chip/stamps/synth.done FORCE
	@[ -f $(ECO1_RESULTS)/1_2_yosys.v ] || rm -f $(ECO1_STAMPS)/synth.done
	$(call eco1_hash,$@,$(ECO1_RTL) $(CHIP_INPUTS_synth),$(BUILD)/demmin_chip/stamps/synth.hash)

$(ECO1_STAMPS)/synth.done: $(ECO1_STAMPS)/synth.hash
	@echo "eco1-synth: running"
	@start=$$(date +%s); \
	$(ECO1_ORFS) VERILOG_FILES="$(ECO1_RTL)" $(ORFS_STEPS_synth) > $(ECO1_STAMPS)/synth.log 2>&1 || \
	  { tail -40 $(ECO1_STAMPS)/synth.log; echo "eco1-synth: failed, see $(ECO1_STAMPS)/synth.log"; exit 1; }; \
	echo "eco1-synth: done in $$(( $$(date +%s) - start )) s"
	@python3 $(ROOT)/flow/lib/cell_count.py $(ECO1_REPORTS)/synth_stat.txt | tee $(ECO1_REPORTS)/logic_cells.txt
	@touch $@

# Layout stage on release 1.0's final database. It writes 5_route.odb of the variant, which the
# finishing stage takes as the router's result.
ECO1_BASE := $(BUILD)/demmin_chip/results/ihp-sg13g2/demmin_chip/base
ECO1_INPUTS_layout = $(ECO1)/layout.tcl $(CHIP_CONFIG) $(ROOT)/flow/lib/settings.mk $(ROOT)/flow/lib/fastroute.tcl \
	$(ROOT)/flow/lib/global_route.tcl

eco1-layout: $(ECO1_STAMPS)/layout.done

$(ECO1_STAMPS)/layout.hash: $(ECO1_STAMPS)/synth.done $(BUILD)/demmin_chip/stamps/finish.done FORCE
	@[ -f $(ECO1_RESULTS)/5_route.odb ] || rm -f $(ECO1_STAMPS)/layout.done
	$(call eco1_hash,$@,$(ECO1_INPUTS_layout) $(ECO1_RESULTS)/1_2_yosys.v $(ECO1_BASE)/6_final.odb \
	  $(BUILD)/demmin_chip/reports/ihp-sg13g2/demmin_chip/base/scan_chains.txt)

$(ECO1_STAMPS)/layout.done: $(ECO1_STAMPS)/layout.hash
	@echo "eco1-layout: running"
	@rm -f $(ECO1_RESULTS)/5_route.odb && mkdir -p $(ECO1_RESULTS) $(ECO1_REPORTS)
	@cp $(ECO1_BASE)/5_route.sdc $(ECO1_RESULTS)/5_route.sdc
	@start=$$(date +%s); \
	ECO1_START=$(ECO1_BASE)/6_final.odb ECO1_NETLIST=$(ECO1_RESULTS)/1_2_yosys.v \
	ECO1_START_CHAINS=$(BUILD)/demmin_chip/reports/ihp-sg13g2/demmin_chip/base/scan_chains.txt \
	$(ECO1_ORFS) run RUN_SCRIPT=$(ECO1)/layout.tcl RUN_LOG_NAME_STEM=5_5_eco1 > $(ECO1_STAMPS)/layout.log 2>&1; \
	grep -E '^eco1' $(ECO1_STAMPS)/layout.log; \
	[ -f $(ECO1_RESULTS)/5_route.odb ] || \
	  { tail -30 $(ECO1_STAMPS)/layout.log; echo "eco1-layout: failed, see $(ECO1_STAMPS)/layout.log"; exit 1; }; \
	echo "eco1-layout: done in $$(( $$(date +%s) - start )) s"
	@cd $(ECO1_RESULTS) && $(SHA) 5_route.odb > $(ECO1_STAMPS)/layout.results
	@touch $@

# Finishing stage and GDS, as for release 1.0
eco1-finish: $(ECO1_STAMPS)/finish.done

$(ECO1_STAMPS)/finish.hash: $(ECO1_STAMPS)/layout.done FORCE
	@for result in 6_final.odb 6_final.gds; do [ -f $(ECO1_RESULTS)/$$result ] || rm -f $(ECO1_STAMPS)/finish.done; done
	$(call eco1_hash,$@,$(CHIP_CONFIG) $(ROOT)/flow/lib/settings.mk,$(ECO1_STAMPS)/layout.results)

$(ECO1_STAMPS)/finish.done: $(ECO1_STAMPS)/finish.hash
	@echo "eco1-finish: running"
	@start=$$(date +%s); \
	$(ECO1_ORFS) $(ORFS_STEPS_finish) > $(ECO1_STAMPS)/finish.log 2>&1 || \
	  { tail -40 $(ECO1_STAMPS)/finish.log; echo "eco1-finish: failed, see $(ECO1_STAMPS)/finish.log"; exit 1; }; \
	echo "eco1-finish: done in $$(( $$(date +%s) - start )) s"
	@cd $(ECO1_RESULTS) && $(SHA) 6_final.odb 6_final.gds > $(ECO1_STAMPS)/finish.results
	@touch $@

# Build, sign-off and hand-off of release 1.1
eco1-build: eco1-finish eco1-sealed-gds

.PHONY: signoff-eco1 eco1-handoff
signoff-eco1: eco1-build
	signoff run signoff/demmin_chip_eco1.toml

# The hand-off views of release 1.1: the engine as released and the top of ECO 1
eco1-handoff: eco1-build
	@$(MAKE) --no-print-directory handoff CHIP_VIEW_RESULTS=$(ECO1_RESULTS) \
	  HANDOFF_CHIP_SIGNOFF=$(BUILD)/signoff/demmin_chip-eco1 HANDOFF_CHIP_BUILD="eco1-finish eco1-sealed-gds"

# The patched reference model's tests
.PHONY: eco1-model-test
eco1-model-test: eco1-source
	cd $(ECO1_SRC) && PYTHONDONTWRITEBYTECODE=1 python3 -m unittest discover -s model/tests -t . -q

# Documents generated from ECO 1's layout: the pad list, the floorplan record and the layout picture
ECO1_RUN ?= eco1-03
.PHONY: eco1-pad-list eco1-floorplan-record eco1-picture
eco1-pad-list: eco1-finish
	@$(MAKE) --no-print-directory pad-list PAD_LIST_ODB=$(ECO1_RESULTS)/6_final.odb PAD_LIST_RUN=$(ECO1_RUN)

eco1-floorplan-record: eco1-finish
	@$(MAKE) --no-print-directory floorplan-record FLOORPLAN_ODB=$(ECO1_RESULTS)/6_final.odb FLOORPLAN_RUN=$(ECO1_RUN)

eco1-picture: eco1-finish
	@$(MAKE) --no-print-directory chip-picture CHIP_RESULTS=$(ECO1_RESULTS)
