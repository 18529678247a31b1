# Seal ring, fill and the kit's density and DRC checks on the chip's GDS

GDS_BUILD := $(BUILD)/gds
GDS_SCRIPTS := $(ROOT)/scripts/gds
GDS_THREADS := 4
PYTHON_EXE ?= python3
KLAYOUT_TECH = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_DRC = $(PYTHON_EXE) $(KLAYOUT_TECH)/tech/drc/run_drc.py
KIT_SEALRING = PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_TECH) \
	klayout -n sg13g2 -zz -r $(KLAYOUT_TECH)/tech/scripts/sealring.py
SHA ?= sha256sum

# DRC window: the south-west corner pad and its neighbours, with the die's edge band so that the seal
# ring stays whole
GDS_CORNER_WINDOW := 0,0,400,400
GDS_CORNER_BAND := 60

# Level template: $(1) target prefix, $(2) unsealed GDS, $(3) sealed GDS, $(4) work folder, $(5) further
# arguments of seal_fill.py
define gds_level
$(1)-sealed-gds: $(3)

$(4)/inputs.hash: gds-force
	@mkdir -p $$(@D)
	@test -f $(2) || { echo "$(1)-sealed-gds: $(2) does not exist yet"; exit 1; }
	@{ $$(SHA) $(2) $$(GDS_SCRIPTS)/seal_fill.py | sed 's| .*/| |'; $(if $(5),echo "$(5)";) } > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || { mv $$@.new $$@; echo "$(1)-sealed-gds: inputs changed"; }

$(4)/gds.hash: gds-force
	@mkdir -p $$(@D)
	@test -f $(2) || { echo "$(1): $(2) does not exist yet"; exit 1; }
	@$$(SHA) $(2) | sed 's| .*/| |' > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@

$(3): $(4)/inputs.hash
	@echo "$(1)-sealed-gds: running"
	@start=$$$$(date +%s); \
	size=$$$$($$(PYTHON_EXE) $$(GDS_SCRIPTS)/seal_fill.py --input $(2) --print-die) && \
	$$(KIT_SEALRING) -rd width=$$$${size% *} -rd height=$$$${size#* } -rd output=$(4)/sealring.gds \
	  > $(4)/sealring.log 2>&1 && \
	$$(PYTHON_EXE) $$(GDS_SCRIPTS)/seal_fill.py --input $(2) --seal $(4)/sealring.gds --output $(4)/sealed.gds \
	  --threads $$(GDS_THREADS) --summary $(4)/fill.json $(5) > $(4)/seal_fill.log 2>&1 || \
	  { tail -20 $(4)/sealring.log $(4)/seal_fill.log; rm -f $(4)/sealed.gds; exit 1; }; \
	mv $(4)/sealed.gds $$@; \
	grep -E '% of the die' $(4)/seal_fill.log; \
	echo "$(1)-sealed-gds: $$@ in $$$$(( $$$$(date +%s) - start )) s"

# The kit's density deck, once for each sealed GDS
$(4)/density.done: $(3)
	@echo "$(1)-density: running"
	@rm -rf $(4)/density && start=$$$$(date +%s); \
	$$(KIT_DRC) --path $(3) --topcell demmin_chip --density_only --density_thr $$(GDS_THREADS) \
	  --run_dir $(4)/density > $(4)/density.log 2>&1; \
	ls $(4)/density/*_density.lyrdb > /dev/null 2>&1 || { tail -20 $(4)/density.log; exit 1; }; \
	echo "$(1)-density: deck done in $$$$(( $$$$(date +%s) - start )) s"
	@touch $$@

$(1)-density: $(4)/density.done
	@$$(PYTHON_EXE) $$(GDS_SCRIPTS)/density_report.py --log $$(wildcard $(4)/density/*_density.log) \
	  --report $$(wildcard $(4)/density/*_density.lyrdb) \
	  $$(if $$(wildcard $(4)/density_before.done),--before $$(wildcard $(4)/density_before/*_density.log))

# The same deck on the GDS as the flow wrote it, for a before-and-after table
$(4)/density_before.done: $(4)/gds.hash
	@echo "$(1)-density-before: running"
	@rm -rf $(4)/density_before && $$(KIT_DRC) --path $(2) --topcell demmin_chip --density_only \
	  --density_thr $$(GDS_THREADS) --run_dir $(4)/density_before > $(4)/density_before.log 2>&1; \
	ls $(4)/density_before/*_density.lyrdb > /dev/null 2>&1 || { tail -20 $(4)/density_before.log; exit 1; }
	@touch $$@

# Markers are expected here, so they do not fail the target
$(1)-density-before: $(4)/density_before.done
	@$$(PYTHON_EXE) $$(GDS_SCRIPTS)/density_report.py --log $$(wildcard $(4)/density_before/*_density.log) \
	  --report $$(wildcard $(4)/density_before/*_density.lyrdb) || true

# The kit's main and extra rules on the corner window, with and without seal ring and fill. Markers
# that both have belong to the design or the kit's cells; only added ones fail.
$(1)-corner-drc: $(3)
	@echo "$(1)-corner-drc: running"
	@start=$$$$(date +%s); \
	for version in plain sealed; do \
	  input=$$$$([ $$$$version = plain ] && echo $(2) || echo $(3)); \
	  rm -rf $(4)/corner_$$$$version; \
	  $$(PYTHON_EXE) $$(GDS_SCRIPTS)/clip.py --input $$$$input --output $(4)/corner_$$$$version.gds \
	    --window $$(GDS_CORNER_WINDOW) --band $$(GDS_CORNER_BAND) > /dev/null && \
	  $$(KIT_DRC) --path $(4)/corner_$$$$version.gds --topcell demmin_chip --mp $$(GDS_THREADS) --density_thr 1 \
	    --no_density --run_dir $(4)/corner_$$$$version > $(4)/corner_$$$$version.log 2>&1; \
	  test -f $(4)/corner_$$$$version/corner_$$$${version}_demmin_chip_full.lyrdb || \
	    { tail -20 $(4)/corner_$$$$version.log; exit 1; }; \
	done; \
	echo "$(1)-corner-drc: decks done in $$$$(( $$$$(date +%s) - start )) s"
	@$$(PYTHON_EXE) $$(GDS_SCRIPTS)/drc_compare.py --plain $(4)/corner_plain/corner_plain_demmin_chip_full.lyrdb \
	  --sealed $(4)/corner_sealed/corner_sealed_demmin_chip_full.lyrdb --window $$(GDS_CORNER_WINDOW) \
	  --band $$(GDS_CORNER_BAND) --die $$$$($$(PYTHON_EXE) $$(GDS_SCRIPTS)/seal_fill.py --input $(3) --print-die --box)

# The kit's seal ring rules over the whole sealed die
$(1)-seal-drc: $(3)
	@echo "$(1)-seal-drc: running"
	@rm -rf $(4)/seal_drc && $$(KIT_DRC) --path $(3) --topcell demmin_chip --table sealring \
	  --density_thr $$(GDS_THREADS) --run_dir $(4)/seal_drc > $(4)/seal_drc.log 2>&1; \
	grep -E 'Violated rules|Check Passed|Total DRC Run time' $(4)/seal_drc.log | sed 's/^.*| //'; \
	grep -q 'Check Passed' $(4)/seal_drc.log

.PHONY: $(1)-sealed-gds $(1)-density $(1)-density-before $(1)-corner-drc $(1)-seal-drc
endef

.PHONY: gds-force
gds-force:

# The chip, from the flow's GDS
CHIP_BASE := $(BUILD)/demmin_chip/results/ihp-sg13g2/demmin_chip/base
$(eval $(call gds_level,chip,$(CHIP_BASE)/6_final.gds,$(CHIP_BASE)/6_final_sealed.gds,$(GDS_BUILD)/chip))

# Stand-in for the chip's GDS: the routed engine and the kit's pads, SRAMs and cells at the chip's places
STANDIN := $(GDS_BUILD)/standin
STANDIN_ODB ?= $(firstword $(wildcard $(CHIP_BASE)/3_place.odb $(CHIP_BASE)/2_floorplan.odb))
STANDIN_ENGINE_GDS ?= $(BUILD)/lzs_engine/results/ihp-sg13g2/lzs_engine/base/6_final.gds

.PHONY: standin-gds standin-checks
standin-gds: $(STANDIN)/demmin_chip.gds

# The engine's GDS is copied first, since its flow may write it again meanwhile
$(STANDIN)/demmin_chip.gds: $(GDS_SCRIPTS)/standin.py $(GDS_SCRIPTS)/standin_places.tcl
	@mkdir -p $(@D)
	@test -n "$(STANDIN_ODB)" || { echo "standin-gds: no floorplan of the chip in $(CHIP_BASE)"; exit 1; }
	@cp $(STANDIN_ENGINE_GDS) $(STANDIN)/lzs_engine.gds
	@STANDIN_ODB=$(STANDIN_ODB) STANDIN_PLACES=$(STANDIN)/places.txt \
	  openroad -exit -no_init -threads 1 $(GDS_SCRIPTS)/standin_places.tcl > $(STANDIN)/places.log 2>&1 || \
	  { tail -5 $(STANDIN)/places.log; exit 1; }
	@$(PYTHON_EXE) $(GDS_SCRIPTS)/standin.py --places $(STANDIN)/places.txt --engine-gds $(STANDIN)/lzs_engine.gds \
	  --output $@

$(eval $(call gds_level,standin,$(STANDIN)/demmin_chip.gds,$(STANDIN)/demmin_chip_sealed.gds,$(STANDIN)))
$(STANDIN)/inputs.hash $(STANDIN)/gds.hash: $(STANDIN)/demmin_chip.gds

standin-checks: standin-sealed-gds standin-density-before standin-density standin-corner-drc standin-seal-drc
