# LZS engine unit testbench, every run of its sign-off bench at each window depth the top may choose

ENGINE_UNIT_DIR := $(BUILD)/engine_unit
ENGINE_UNIT_WINDOWS ?= 64 128 192
ENGINE_UNIT_RTL := $(sort $(wildcard $(ROOT)/rtl/engine/*.v)) $(ROOT)/rtl/lib/clock_gate.v
ENGINE_UNIT_TB := $(ROOT)/tests/unit/engine/slot_model.sv $(ROOT)/tests/unit/engine/lzs_engine_tb.sv
ENGINE_UNIT_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
ENGINE_UNIT_FLAGS := --binary --timing -j 2 -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
	--top-module lzs_engine_tb $(ENGINE_UNIT_KIT)/sg13g2_udp.v $(ENGINE_UNIT_KIT)/sg13g2_stdcell.v

# The runs are the plusargs of the bench in designs/lzs_engine.json, each named as sign-off names it.
ENGINE_UNIT_RUNS = python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	$(ROOT)/designs/lzs_engine.json

.PHONY: engine-unit
engine-unit: $(foreach w,$(ENGINE_UNIT_WINDOWS),$(ENGINE_UNIT_DIR)/w$(w)/Vlzs_engine_tb)
	@set -e -o pipefail; for w in $(ENGINE_UNIT_WINDOWS); do \
	  $(ENGINE_UNIT_RUNS) | while read -r plusargs; do \
	    name=$$(echo "$$plusargs" | tr -d '+' | tr ' ' ','); \
	    log=$(ENGINE_UNIT_DIR)/w$$w/$$name.log; \
	    $(ENGINE_UNIT_DIR)/w$$w/Vlzs_engine_tb $$plusargs +period_ns=10 > $$log 2>&1 || true; \
	    result=$$(grep -v "^- " $$log | tail -1); \
	    echo "engine-unit: WINDOW_BYTES=$$w $$name: $$result"; \
	    if [ "$$result" != "BENCH PASS" ]; then grep -m 5 "^ERROR" $$log || true; exit 1; fi; \
	  done; \
	done

$(ENGINE_UNIT_DIR)/w%/Vlzs_engine_tb: $(ENGINE_UNIT_RTL) $(ENGINE_UNIT_TB)
	@mkdir -p $(@D)
	verilator $(ENGINE_UNIT_FLAGS) -DENGINE_WINDOW_BYTES=$* -Mdir $(@D) \
	  $(ENGINE_UNIT_RTL) $(ENGINE_UNIT_TB) > $(@D)/build.log 2>&1 || (tail -30 $(@D)/build.log; exit 1)
