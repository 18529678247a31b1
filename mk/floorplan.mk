# Floorplan record (doc/floorplan.rst), from the routed top and the routed engine

FLOORPLAN_ODB ?= $(CHIP_RESULTS)/6_final.odb
FLOORPLAN_ENGINE_ODB ?= $(ENGINE_RESULTS)/6_final.odb
FLOORPLAN_RUN ?= chip-signoff-03
FLOORPLAN_INSERTION ?=
FLOORPLAN_OUT ?= $(BUILD)/floorplan
FLOORPLAN_CLOCKS := core_clk frame_clk mem_fb_clk ring_clk
FLOORPLAN_SRAM_COUNT := 9
FLOORPLAN_BAND_UM := 60
FLOORPLAN_BAD_LINE = $(ROOT)/tests/cases/floorplan_insertion_bad_line.rpt

# $(1) top database, $(2) output file, $(3) log file, $(4) insertion report or nothing
define floorplan_run
cd $(ROOT) && FLOORPLAN_ODB=$(1) FLOORPLAN_ENGINE_ODB=$(FLOORPLAN_ENGINE_ODB) FLOORPLAN_RUN=$(FLOORPLAN_RUN) \
  FLOORPLAN_INSERTION=$(4) FLOORPLAN_CLOCKS="$(FLOORPLAN_CLOCKS)" \
  FLOORPLAN_SRAM_COUNT=$(FLOORPLAN_SRAM_COUNT) FLOORPLAN_BAND_UM=$(FLOORPLAN_BAND_UM) FLOORPLAN_OUT=$(2) \
  openroad -exit -no_init -threads 2 $(ROOT)/scripts/floorplan/floorplan_record.tcl > $(3) 2>&1
endef

# $(1) log file, $(2) expected FAIL line, $(3) what was broken
define floorplan_rejected
grep -E '^FAIL' $(1); \
grep -qxF '$(2)' $(1) || { echo "floorplan-record failed, but not for $(3)"; exit 1; }
endef

.PHONY: floorplan-record floorplan-record-fails
floorplan-record:
	@mkdir -p $(FLOORPLAN_OUT)
	@$(call floorplan_run,$(FLOORPLAN_ODB),$(ROOT)/doc/floorplan.rst,$(FLOORPLAN_OUT)/floorplan.log,$(FLOORPLAN_INSERTION)) || \
	  { grep -E '^(FAIL|Error|\[ERROR)' $(FLOORPLAN_OUT)/floorplan.log; tail -3 $(FLOORPLAN_OUT)/floorplan.log; exit 1; }
	@tail -1 $(FLOORPLAN_OUT)/floorplan.log

# The record must refuse a top in which one SRAM sits on the engine, a top that is missing, and an
# insertion report with a line it cannot read.
floorplan-record-fails:
	@mkdir -p $(FLOORPLAN_OUT)
	@CASE_ODB=$(FLOORPLAN_ODB) CASE_OUT=$(FLOORPLAN_OUT)/sram_on_engine.odb \
	  openroad -exit -no_init -threads 2 $(ROOT)/tests/cases/floorplan_sram_on_engine.tcl \
	  > $(FLOORPLAN_OUT)/sram_on_engine_case.log 2>&1 || { tail -5 $(FLOORPLAN_OUT)/sram_on_engine_case.log; exit 1; }
	@if $(call floorplan_run,$(FLOORPLAN_OUT)/sram_on_engine.odb,$(FLOORPLAN_OUT)/sram_on_engine.rst,$(FLOORPLAN_OUT)/sram_on_engine.log,); then \
	  echo "floorplan-record passed an SRAM on the engine"; exit 1; fi
	@$(call floorplan_rejected,$(FLOORPLAN_OUT)/sram_on_engine.log,FAIL floorplan-record: u_core/u_bank2/u_hist/u_macro overlaps u_core/u_engine,the SRAM on the engine)
	@if $(call floorplan_run,$(FLOORPLAN_OUT)/missing.odb,$(FLOORPLAN_OUT)/missing.rst,$(FLOORPLAN_OUT)/missing.log,); then \
	  echo "floorplan-record passed a missing database"; exit 1; fi
	@$(call floorplan_rejected,$(FLOORPLAN_OUT)/missing.log,FAIL floorplan-record: cannot read $(FLOORPLAN_OUT)/missing.odb,the missing database)
	@if $(call floorplan_run,$(FLOORPLAN_ODB),$(FLOORPLAN_OUT)/bad_line.rst,$(FLOORPLAN_OUT)/bad_line.log,$(FLOORPLAN_BAD_LINE)); then \
	  echo "floorplan-record passed an insertion report with a line it cannot read"; exit 1; fi
	@$(call floorplan_rejected,$(FLOORPLAN_OUT)/bad_line.log,FAIL floorplan-record: $(FLOORPLAN_BAD_LINE) line 3: cannot read '"'"'core_clk     2.668 u_core/u_ring_if/in_bytes[1]$$_DFF_PN0_/CLK 0.1'"'"',the unreadable line)
	@echo "floorplan-record rejected the SRAM on the engine, the missing database and the unreadable line, as it must"
