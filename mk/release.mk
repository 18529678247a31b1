# Own checks of a release's top
# Each target runs release 1.0's check in a make of its own, pointed at the release's results and writing
# under its build folder. The engine is release 1.0's, so its netlist, chain report and sign-off run stay.
# $(1) target prefix, $(2) variable prefix, $(3) design description. The release's flow level and seal
# ring and fill work folder ($(2)_GDS_WORK) must be defined first.

define release_checks
$(2)_OWN := $$($(2)_BUILD)/own
$(2)_DESIGN := $(3)
$(2)_SIGNOFF := $$(BUILD)/signoff/demmin_chip-$(1)

$(2)_OWN_CHECKS := $(1)-scan-shift-chip $(1)-reset-x $(1)-slot-latency $(1)-flat-timing \
	$(1)-insertion-delay $(1)-tm2-spacing $(1)-utilization $(1)-chip-density $(1)-antenna-gds $(1)-drc-windows
$(2)_OWN_CHECKS_FAIL := $(1)-scan-shift-chip-fails $(1)-reset-x-fails $(1)-slot-latency-fails \
	$(1)-flat-timing-fails $(1)-insertion-delay-fails $(1)-tm2-spacing-fails \
	$(1)-utilization-fails $(1)-chip-density-fails $(1)-antenna-gds-fails $(1)-drc-windows-fails

.PHONY: $(1)-own-checks $(1)-own-checks-fails $$($(2)_OWN_CHECKS) $$($(2)_OWN_CHECKS_FAIL)
$(1)-own-checks: $$($(2)_OWN_CHECKS)

$(1)-own-checks-fails: $$($(2)_OWN_CHECKS_FAIL)

$(2)_SIM = $$(MAKE) --no-print-directory OWN_SIM=$$($(2)_OWN)/sim \
	SCAN_CHIP_NETLIST=$$($(2)_RESULTS)/6_final.v SCAN_CHIP_CHAINS=$$($(2)_REPORTS)/scan_chains.txt \
	RESET_X='$$(RESET_X) --design $$($(2)_DESIGN)' SLOT_LATENCY='$$(SLOT_LATENCY) --design $$($(2)_DESIGN)'

$(1)-scan-shift-chip $(1)-scan-shift-chip-fails $(1)-reset-x $(1)-reset-x-fails \
$(1)-slot-latency $(1)-slot-latency-fails: release12-source
	+@$$($(2)_SIM) $$(patsubst $(1)-%,%,$$@)

# TM2.bR spacing, antenna ratios and the kit's DRC read the sealed GDS as the sealed-gds target left it
# and do not seal again, since a second seal beside the density check's would race on its hash files.
$(2)_LAYOUT = $$(MAKE) --no-print-directory OWN_LAYOUT=$$($(2)_OWN)/layout FLAT_DESIGN=chip \
	FLAT_CHIP_RUN=$$($(2)_SIGNOFF) TM2_GDS=$$($(2)_RESULTS)/6_final_sealed.gds \
	ANTENNA_GDS=$$($(2)_RESULTS)/6_final_sealed.gds DRC_GDS=$$($(2)_RESULTS)/6_final_sealed.gds \
	UTIL_CHIP_ODB=$$($(2)_RESULTS)/6_final.odb UTIL_CASE_CHIP_ODB=$$($(2)_RESULTS)/3_place.odb

$(1)-flat-timing $(1)-flat-timing-fails $(1)-insertion-delay $(1)-insertion-delay-fails \
$(1)-tm2-spacing $(1)-tm2-spacing-fails $(1)-utilization $(1)-utilization-fails \
$(1)-antenna-gds $(1)-antenna-gds-fails $(1)-drc-windows $(1)-drc-windows-fails:
	+@$$($(2)_LAYOUT) $$(patsubst $(1)-%,%,$$@)

$(1)-chip-density: $(1)-density

# The flow's GDS, before seal ring and fill, must break the density rules.
$(1)-chip-density-fails: $$($(2)_GDS_WORK)/density_before.done
	@log=$$($(2)_GDS_WORK)/density_before_report.log; \
	$$(PYTHON_EXE) $$(GDS_SCRIPTS)/density_report.py --log $$$$(ls $$($(2)_GDS_WORK)/density_before/*_density.log) \
	  --report $$$$(ls $$($(2)_GDS_WORK)/density_before/*_density.lyrdb) > $$$$log 2>&1 && \
	  { echo "the density check passed a GDS without fill"; exit 1; }; \
	grep -E '^marker ' $$$$log; \
	$$(call own_layout_rejected,$$$$log,^density: [1-9][0-9]* markers); \
	echo "$(1)-chip-density-fails: the GDS without fill was rejected"
endef
