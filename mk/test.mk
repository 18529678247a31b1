# The README's test command, as CI runs it

SIGNOFF_CI := $(BUILD)/signoff_ci
CHIP_SYNTH_NETLIST = $(BUILD)/demmin_chip/results/ihp-sg13g2/demmin_chip/base/1_2_yosys.v

.PHONY: test test-units test-signoff test-chip-early

test: test-units test-signoff ci-flow test-chip-early

test-units: model-test eco1-model-test ctx-unit frame-unit engine-unit

# Both levels of release 1.0 and the top of release 1.1 (ECO 1's patched copy) side by side: the lock, the
# design description, the bench, its mutants and coverage
test-signoff: eco1-source
	@mkdir -p $(SIGNOFF_CI)
	@signoff run signoff/lzs_engine.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_CI)/lzs_engine \
	  > $(SIGNOFF_CI)/lzs_engine.log 2>&1 & engine=$$!; \
	signoff run signoff/demmin_chip.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_CI)/demmin_chip \
	  > $(SIGNOFF_CI)/demmin_chip.log 2>&1 & chip=$$!; \
	signoff run signoff/demmin_chip_eco1.toml --only lock,design,bench,mutants,coverage \
	  --out $(SIGNOFF_CI)/demmin_chip-eco1 > $(SIGNOFF_CI)/demmin_chip-eco1.log 2>&1 & eco1=$$!; \
	status=0; wait $$engine || status=1; wait $$chip || status=1; wait $$eco1 || status=1; \
	cat $(SIGNOFF_CI)/lzs_engine.log $(SIGNOFF_CI)/demmin_chip.log $(SIGNOFF_CI)/demmin_chip-eco1.log; exit $$status

# The top is judged early on its synthesized netlist
test-chip-early: engine-views-placed
	$(MAKE) chip-synth CHIP_ORFS_ARGS="ENGINE_VIEWS=$(ENGINE_PLACED_VIEWS) ENGINE_GDS="
	signoff run signoff/demmin_chip.toml --early $(CHIP_SYNTH_NETLIST) --out $(SIGNOFF_CI)/demmin_chip_early

# CI places the engine but does not route it, so the top's early check reads views of the placed engine.
ENGINE_PLACED_VIEWS := $(BUILD)/lzs_engine/views_placed

.PHONY: engine-views-placed
engine-views-placed: engine-place
	@mkdir -p $(ENGINE_PLACED_VIEWS)
	@for corner in fast typ slow; do \
	  cd $(ROOT) && VIEW_CORNER=$$corner VIEW_RESULTS=$(ENGINE_PLACED_VIEWS) VIEW_ODB=$(ENGINE_PLACED) \
	  PROJECT_ROOT=$(ROOT) FLOW_SDC=$(ENGINE_FLOW)/flow.sdc \
	  openroad -exit -no_init -threads 2 $(ENGINE_FLOW)/views.tcl > $(ENGINE_PLACED_VIEWS)/views_$$corner.log 2>&1 || \
	  { tail -20 $(ENGINE_PLACED_VIEWS)/views_$$corner.log; exit 1; }; done
	@ls $(ENGINE_PLACED_VIEWS)/lzs_engine.lef $(ENGINE_PLACED_VIEWS)/lzs_engine_slow.lib
