# Own checks on ECO 1 (release 1.1)
# Each target runs release 1.0's check in a make of its own, pointed at the ECO's results and writing
# under build/eco1/own. The engine is release 1.0's, so its netlist, chain report and sign-off run stay.

ECO1_RESULTS ?= $(BUILD)/demmin_chip/results/ihp-sg13g2/demmin_chip/eco1
ECO1_REPORTS ?= $(BUILD)/demmin_chip/reports/ihp-sg13g2/demmin_chip/eco1
ECO1_SIGNOFF ?= $(BUILD)/signoff/demmin_chip-eco1
ECO1_SCAN_CHAINS ?= $(ECO1_REPORTS)/scan_chains.txt
ECO1_DESIGN ?= $(ROOT)/eco/eco1/design.json
ECO1_SEALED_GDS ?= $(ECO1_RESULTS)/6_final_sealed.gds
ECO1_GDS_WORK ?= $(BUILD)/gds/eco1
ECO1_OWN ?= $(BUILD)/eco1/own

# The gds_level template is defined in mk/gds.mk, which make reads after this file. The eco1 level is
# therefore instantiated only in a make that reads this file once more after all the others.
ifdef gds_level

$(eval $(call gds_level,eco1,$(ECO1_RESULTS)/6_final.gds,$(ECO1_SEALED_GDS),$(ECO1_GDS_WORK)))

else

ECO1_OWN_CHECKS := eco1-scan-shift-chip eco1-reset-x eco1-slot-latency eco1-flat-timing eco1-insertion-delay \
	eco1-tm2-spacing eco1-utilization eco1-chip-density
ECO1_OWN_CHECKS_FAIL := eco1-scan-shift-chip-fails eco1-reset-x-fails eco1-slot-latency-fails \
	eco1-flat-timing-fails eco1-insertion-delay-fails eco1-tm2-spacing-fails eco1-utilization-fails \
	eco1-chip-density-fails

.PHONY: eco1-own-checks eco1-own-checks-fails $(ECO1_OWN_CHECKS) $(ECO1_OWN_CHECKS_FAIL)

eco1-own-checks: $(ECO1_OWN_CHECKS)

eco1-own-checks-fails: $(ECO1_OWN_CHECKS_FAIL)

# Simulation
# The commands of reset-x and slot-latency are taken whole from mk/own_sim.mk and given the ECO's
# design description.
ECO1_SIM = $(MAKE) --no-print-directory OWN_SIM=$(ECO1_OWN)/sim \
	SCAN_CHIP_NETLIST=$(ECO1_RESULTS)/6_final.v SCAN_CHIP_CHAINS=$(ECO1_SCAN_CHAINS) \
	RESET_X='$(RESET_X) --design $(ECO1_DESIGN)' SLOT_LATENCY='$(SLOT_LATENCY) --design $(ECO1_DESIGN)'

eco1-scan-shift-chip eco1-scan-shift-chip-fails eco1-reset-x eco1-reset-x-fails \
eco1-slot-latency eco1-slot-latency-fails:
	+@$(ECO1_SIM) $(patsubst eco1-%,%,$@)

# Layout and timing
# The ECO keeps no placed database of its own, so the oblong core case resizes its final one. TM2.bR
# spacing reads the sealed GDS as eco1-sealed-gds left it and does not seal again, since a second seal
# beside eco1-chip-density's would race on its hash files.
ECO1_LAYOUT = $(MAKE) --no-print-directory OWN_LAYOUT=$(ECO1_OWN)/layout FLAT_DESIGN=chip \
	FLAT_CHIP_RUN=$(ECO1_SIGNOFF) TM2_GDS=$(ECO1_SEALED_GDS) \
	UTIL_CHIP_ODB=$(ECO1_RESULTS)/6_final.odb UTIL_CASE_CHIP_ODB=$(ECO1_RESULTS)/6_final.odb

eco1-flat-timing eco1-flat-timing-fails eco1-insertion-delay eco1-insertion-delay-fails \
eco1-tm2-spacing eco1-tm2-spacing-fails eco1-utilization eco1-utilization-fails:
	+@$(ECO1_LAYOUT) $(patsubst eco1-%,%,$@)

# Sealed GDS and density
ECO1_GDS_MAKE = $(MAKE) --no-print-directory -f $(ROOT)/Makefile -f $(ROOT)/mk/eco1_checks.mk ECO1_GDS_LEVEL=1

ifndef ECO1_GDS_LEVEL
.PHONY: eco1-sealed-gds eco1-density eco1-density-before eco1-corner-drc eco1-seal-drc

eco1-density eco1-corner-drc eco1-seal-drc: eco1-sealed-gds

eco1-sealed-gds eco1-density eco1-density-before eco1-corner-drc eco1-seal-drc:
	+@$(ECO1_GDS_MAKE) $@
endif

eco1-chip-density: eco1-density

# The flow's GDS, before seal ring and fill, must break the density rules.
eco1-chip-density-fails:
	+@$(ECO1_GDS_MAKE) $(ECO1_GDS_WORK)/density_before.done
	@log=$(ECO1_GDS_WORK)/density_before_report.log; \
	$(PYTHON_EXE) $(GDS_SCRIPTS)/density_report.py --log $$(ls $(ECO1_GDS_WORK)/density_before/*_density.log) \
	  --report $$(ls $(ECO1_GDS_WORK)/density_before/*_density.lyrdb) > $$log 2>&1 && \
	  { echo "the density check passed a GDS without fill"; exit 1; }; \
	grep -E '^marker ' $$log; \
	$(call own_layout_rejected,$$log,^density: [1-9][0-9]* markers); \
	echo "eco1-chip-density-fails: the GDS without fill was rejected"

endif
