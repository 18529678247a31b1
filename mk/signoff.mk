# Full sign-off: the engine and release 1.3's top from a clean checkout to GDS, the sign-off command on
# each, our own checks and their runs on broken inputs, and the hand-off views of release 1.3. Every step
# runs even when an earlier one failed, and the target fails at the end if any did, so one run lists all
# the open work. Releases 1.0 and 1.2 stay buildable (chip-build, release12-build) and are not part of it.

SIGNOFF_OUT := $(BUILD)/signoff
HANDOFF := $(BUILD)/handoff
HANDOFF_LOGS := $(BUILD)/handoff_logs
HANDOFF_RUN ?= make-signoff
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
SIGNOFF_STATUS := $(SIGNOFF_OUT)/status.txt

# Our own checks, each a make target of mk/own_*.mk or mk/gds.mk, and each one's run on a broken input,
# which must fail. These lists judge release 1.0's top; mk/release.mk gives those of a later release.
OWN_CHECKS := scan-shift-engine scan-shift-chip reset-x slot-latency flat-timing insertion-delay \
	tm2-spacing utilization chip-density
OWN_CHECKS_FAIL := scan-shift-engine-fails scan-shift-chip-fails reset-x-fails slot-latency-fails \
	flat-timing-fails insertion-delay-fails tm2-spacing-fails utilization-fails

.PHONY: signoff signoff-engine signoff-engine-run signoff-chip chip-build own-checks own-checks-fails handoff

# One step of the run, recorded in the status file
signoff_step = if $(MAKE) --no-print-directory $(1); then echo "PASS $(1)" >> $(SIGNOFF_STATUS); \
	else echo "FAIL $(1)" >> $(SIGNOFF_STATUS); fi

# The engine's views come first, since the top is built on them. The engine's sign-off then runs beside
# the top's build, and the top's sign-off beside the density deck on the unfilled GDS, the antenna deck, the
# kit's DRC in windows (the longest step, about 50 minutes) and the checks that need no sign-off results.
# Flat timing and insertion delay read the top's sign-off run, so they follow it.
signoff:
	@mkdir -p $(SIGNOFF_OUT)
	@: > $(SIGNOFF_STATUS)
	@start=$$(date +%s); \
	$(call signoff_step,engine-views); \
	{ $(call signoff_step,signoff-engine-run); } & \
	{ $(call signoff_step,release13-build); } & \
	wait; \
	{ $(call signoff_step,signoff-release13); \
	  for step in release13-flat-timing release13-insertion-delay release13-flat-timing-fails \
	    release13-insertion-delay-fails; do { $(call signoff_step,$$step); } & done; wait; } & \
	{ $(call signoff_step,release13-chip-density-fails); } & \
	{ $(call signoff_step,release13-antenna-gds); } & \
	{ $(call signoff_step,release13-drc-windows); } & \
	{ for group in "scan-shift-engine release13-scan-shift-chip release13-reset-x" \
	  "release13-slot-latency release13-tm2-spacing release13-utilization" \
	  "scan-shift-engine-fails release13-scan-shift-chip-fails release13-reset-x-fails" \
	  "release13-slot-latency-fails release13-tm2-spacing-fails release13-utilization-fails" \
	  "release13-chip-density release13-antenna-gds-fails release13-drc-windows-fails"; do \
	  for step in $$group; do { $(call signoff_step,$$step); } & done; wait; done; } & \
	wait; \
	$(call signoff_step,release13-handoff); \
	echo "make signoff: $$(( ($$(date +%s) - start) / 60 )) minutes" >> $(SIGNOFF_STATUS)
	@cat $(SIGNOFF_STATUS)
	@! grep -q '^FAIL' $(SIGNOFF_STATUS)

chip-build: chip-finish chip-sealed-gds

# The engine first: the top's check of its levels reads the engine's report under build/signoff.
signoff-engine: engine-views
	signoff run signoff/lzs_engine.toml

# The same, on views already written, so that it can run while the top is built on them
signoff-engine-run:
	signoff run signoff/lzs_engine.toml

signoff-chip: chip-finish chip-sealed-gds
	signoff run signoff/demmin_chip.toml

own-checks: $(OWN_CHECKS)

own-checks-fails: $(OWN_CHECKS_FAIL)

# Hand-off views of both levels: GDS, LEF, Liberty per corner, netlist, SPEF and the SDC of each mode.
# The top's results and sign-off run are release 1.0's unless a caller names release 1.2's.
CHIP_VIEW_RESULTS ?= $(BUILD)/demmin_chip/results/ihp-sg13g2/demmin_chip/base
HANDOFF_CHIP_SIGNOFF ?= $(SIGNOFF_OUT)/demmin_chip
HANDOFF_CHIP_BUILD ?= chip-finish chip-sealed-gds

handoff: engine-views $(HANDOFF_CHIP_BUILD)
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/lzs_engine $(HANDOFF)/demmin_chip $(HANDOFF_LOGS)
	cp $(ENGINE_RESULTS)/6_final.gds $(HANDOFF)/lzs_engine/lzs_engine.gds
	cp $(ENGINE_RESULTS)/lzs_engine.lef $(ENGINE_RESULTS)/lzs_engine_*.lib $(HANDOFF)/lzs_engine/
	cp $(ENGINE_RESULTS)/6_final.v $(HANDOFF)/lzs_engine/lzs_engine.v
	cp $(ROOT)/constraints/lzs_engine.*.sdc $(HANDOFF)/lzs_engine/
	cp $(CHIP_VIEW_RESULTS)/6_final_sealed.gds $(HANDOFF)/demmin_chip/demmin_chip.gds
	cp $(CHIP_VIEW_RESULTS)/6_final.v $(HANDOFF)/demmin_chip/demmin_chip.v
	cp $(ROOT)/constraints/demmin_chip.*.sdc $(HANDOFF)/demmin_chip/
	@for corner in $(HANDOFF_CORNERS); do \
	  cp $(SIGNOFF_OUT)/lzs_engine/parasitics/$$corner.spef $(HANDOFF)/lzs_engine/lzs_engine_$$corner.spef && \
	  cp $(HANDOFF_CHIP_SIGNOFF)/parasitics/$$corner.spef $(HANDOFF)/demmin_chip/demmin_chip_$$corner.spef || exit 1; done
	@for corner in fast typ slow; do \
	  cd $(ROOT) && VIEW_CORNER=$$corner VIEW_RESULTS=$(CHIP_VIEW_RESULTS) VIEW_OUT=$(HANDOFF)/demmin_chip \
	  ENGINE_VIEWS=$(ENGINE_RESULTS) PROJECT_ROOT=$(ROOT) \
	  openroad -exit -no_init -threads 2 $(CHIP_FLOW)/views.tcl > $(HANDOFF_LOGS)/views_$$corner.log 2>&1 || \
	  { tail -20 $(HANDOFF_LOGS)/views_$$corner.log; exit 1; }; done
	python3 $(ROOT)/scripts/handoff/manifest.py $(HANDOFF) --run $(HANDOFF_RUN) \
	  --expect $(ROOT)/scripts/handoff/expected.txt --repository $(ROOT)
