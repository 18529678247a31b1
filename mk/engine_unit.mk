# LZS engine unit testbench, at each window depth the top may choose

ENGINE_UNIT_DIR := $(BUILD)/engine_unit
ENGINE_UNIT_WINDOWS ?= 64 128 192
ENGINE_UNIT_SEED ?= 1
ENGINE_UNIT_RTL := $(sort $(wildcard $(ROOT)/rtl/engine/*.v)) $(ROOT)/rtl/lib/clock_gate.v
ENGINE_UNIT_TB := $(ROOT)/tests/unit/engine/slot_model.sv $(ROOT)/tests/unit/engine/lzs_engine_tb.sv
ENGINE_UNIT_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
ENGINE_UNIT_FLAGS := --binary --timing -j 2 -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
	--top-module lzs_engine_tb $(ENGINE_UNIT_KIT)/sg13g2_udp.v $(ENGINE_UNIT_KIT)/sg13g2_stdcell.v

.PHONY: engine-unit
engine-unit: $(foreach w,$(ENGINE_UNIT_WINDOWS),$(ENGINE_UNIT_DIR)/w$(w)/Vlzs_engine_tb)
	@set -e; for w in $(ENGINE_UNIT_WINDOWS); do \
	  echo "engine-unit: WINDOW_BYTES=$$w"; \
	  $(ENGINE_UNIT_DIR)/w$$w/Vlzs_engine_tb +seed=$(ENGINE_UNIT_SEED) | tee $(ENGINE_UNIT_DIR)/w$$w/run.log | grep -v "^- "; \
	  grep -q "^PASS" $(ENGINE_UNIT_DIR)/w$$w/run.log; \
	done

$(ENGINE_UNIT_DIR)/w%/Vlzs_engine_tb: $(ENGINE_UNIT_RTL) $(ENGINE_UNIT_TB)
	@mkdir -p $(@D)
	verilator $(ENGINE_UNIT_FLAGS) -GWINDOW_BYTES=$* -Mdir $(@D) \
	  $(ENGINE_UNIT_RTL) $(ENGINE_UNIT_TB) > $(@D)/build.log 2>&1 || (tail -30 $(@D)/build.log; exit 1)
