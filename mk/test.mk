# The README's test command, as CI runs it

SIGNOFF_CI := $(BUILD)/signoff_ci

.PHONY: test test-units test-signoff test-chip-early

test: test-units test-signoff ci-flow test-chip-early

test-units: model-test release12-model-test ctx-unit frame-unit engine-unit

# The engine and release 1.3's top (release 1.2's RTL, the frozen RTL with the patches of ECO 1 and ECO 2)
# side by side: the lock, the design description, the bench, its mutants and coverage
test-signoff: release12-source
	@mkdir -p $(SIGNOFF_CI)
	@signoff run signoff/lzs_engine.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_CI)/lzs_engine \
	  > $(SIGNOFF_CI)/lzs_engine.log 2>&1 & engine=$$!; \
	signoff run signoff/demmin_chip_release13.toml --only lock,design,bench,mutants,coverage \
	  --out $(SIGNOFF_CI)/demmin_chip-release13 > $(SIGNOFF_CI)/demmin_chip-release13.log 2>&1 & chip=$$!; \
	status=0; wait $$engine || status=1; wait $$chip || status=1; \
	cat $(SIGNOFF_CI)/lzs_engine.log $(SIGNOFF_CI)/demmin_chip-release13.log; exit $$status

# The top is judged early on its synthesized netlist
test-chip-early: engine-views-placed
	$(MAKE) release13-synth RELEASE13_ENGINE_ARGS="ENGINE_VIEWS=$(ENGINE_PLACED_VIEWS) ENGINE_GDS="
	signoff run signoff/demmin_chip_release13.toml --early $(RELEASE13_RESULTS)/1_2_yosys.v \
	  --out $(SIGNOFF_CI)/demmin_chip_early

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
