# Pad list with board timing (doc/pads.rst), from the routed top and the SDC of each mode

PAD_LIST_ODB ?= $(CHIP_RESULTS)/6_final.odb
PAD_LIST_RUN ?= chip-signoff-02
PAD_LIST_OUT ?= $(BUILD)/pads
PAD_LIST_ENGINE_LIB ?= $(ENGINE_RESULTS)/lzs_engine_typ.lib
PAD_LIST_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
PAD_LIST_SRAMS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist
PAD_LIST_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(PAD_LIST_KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
	$(foreach sram,$(PAD_LIST_SRAMS),$(PAD_LIST_KIT)/sg13g2_sram/lib/$(sram)_typ_1p20V_25C.lib) \
	$(PAD_LIST_ENGINE_LIB)
PAD_LIST_SDCS = $(foreach mode,func shift capture,$(mode)=$(ROOT)/constraints/demmin_chip.$(mode).sdc)
PAD_LIST_BROKEN_SDCS = func=$(ROOT)/tests/cases/pads_func_no_fin_eof.sdc \
	$(filter-out func=%,$(PAD_LIST_SDCS))

# $(1) SDCs, $(2) output file, $(3) log file
define pad_list_run
cd $(ROOT) && PADS_ODB=$(PAD_LIST_ODB) PADS_RUN=$(PAD_LIST_RUN) PADS_LIBS="$(PAD_LIST_LIBS)" PADS_SDCS="$(1)" \
  PADS_OUT=$(2) openroad -exit -no_init -threads 2 $(ROOT)/scripts/pads/pad_list.tcl > $(3) 2>&1
endef

.PHONY: pad-list pad-list-fails
pad-list:
	@mkdir -p $(PAD_LIST_OUT)
	@$(call pad_list_run,$(PAD_LIST_SDCS),$(ROOT)/doc/pads.rst,$(PAD_LIST_OUT)/pad_list.log) || \
	  { grep -E '^(FAIL|Error|\[ERROR)' $(PAD_LIST_OUT)/pad_list.log; tail -3 $(PAD_LIST_OUT)/pad_list.log; exit 1; }
	@tail -1 $(PAD_LIST_OUT)/pad_list.log

# The list must refuse an SDC in which one port has lost its delay, here fin_eof in the functional mode.
pad-list-fails:
	@mkdir -p $(PAD_LIST_OUT)
	@if $(call pad_list_run,$(PAD_LIST_BROKEN_SDCS),$(PAD_LIST_OUT)/pads_broken.rst,$(PAD_LIST_OUT)/pad_list_broken.log); then \
	  echo "pad-list passed an SDC without the fin_eof delay"; exit 1; fi
	@grep -E '^FAIL' $(PAD_LIST_OUT)/pad_list_broken.log
	@grep -q '^FAIL pad-list: fin_eof: no input delay in func$$' $(PAD_LIST_OUT)/pad_list_broken.log || \
	  { echo "pad-list failed, but not for the missing fin_eof delay"; exit 1; }
	@echo "pad-list rejected the missing fin_eof delay, as it must"
