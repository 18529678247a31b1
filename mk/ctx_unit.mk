# Unit benches of the context and memory units (Verilator)

CTX_UNIT_BUILD := $(BUILD)/ctx_unit
CTX_UNIT_TESTS := $(ROOT)/tests/unit/ctx
CTX_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref

CTX_KIT_MODELS := \
	$(CTX_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	$(CTX_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x16_c2_bm_bist.v \
	$(CTX_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
	$(CTX_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(CTX_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(CTX_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

CTX_LIB_RTL := $(addprefix $(ROOT)/rtl/lib/,clock_gate.v sync_bit.v sram_2p_512x32.v sram_2p_512x16.v sram_2p_1024x32.v)
CTX_MEM_RTL := $(addprefix $(ROOT)/rtl/core/,mem_ctrl.v mem_rd_fifo.v)
CTX_SWAP_RTL := $(CTX_MEM_RTL) $(addprefix $(ROOT)/rtl/core/,ctx_loader.v ctx_drainer.v slot_xbar.v slot_bank.v)
CTX_CM_RTL := $(CTX_SWAP_RTL) $(addprefix $(ROOT)/rtl/core/,context_manager.v directory.v)

CTX_VERILATOR := verilator --binary --timing -j 2 --timescale 1ns/1ps -DFUNCTIONAL \
	-Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ZERODLY

# Runs: board delays across a whole cycle, with a different reset skew each
CTX_MEM_RUNS := 0.5:1 1.5:2 2.5:3 3.5:4 4.5:5 5.5:6 6.5:7 7.5:8 8.5:9 9.5:10
CTX_SWAP_RUNS := 0.5:1 4.0:2 9.5:3
CTX_CM_RUNS := +test=sequences +test=random+seed=1 +test=random+seed=2+board_ns=8.5 +test=resets+seed=3 \
	+test=resets+seed=4+board_ns=1.0 +test=throughput+board_ns=6.0

$(CTX_UNIT_BUILD)/tb_mem: $(CTX_UNIT_TESTS)/tb_mem.sv $(CTX_UNIT_TESTS)/ext_sram.sv $(CTX_MEM_RTL) $(CTX_LIB_RTL)
	mkdir -p $(CTX_UNIT_BUILD)
	$(CTX_VERILATOR) --top-module tb_mem -Mdir $(CTX_UNIT_BUILD)/obj_mem -o $@ $^ $(CTX_KIT_MODELS) \
		> $(CTX_UNIT_BUILD)/tb_mem.build.log 2>&1

$(CTX_UNIT_BUILD)/tb_swap: $(CTX_UNIT_TESTS)/tb_swap.sv $(CTX_UNIT_TESTS)/ext_sram.sv $(CTX_SWAP_RTL) $(CTX_LIB_RTL)
	mkdir -p $(CTX_UNIT_BUILD)
	$(CTX_VERILATOR) --top-module tb_swap -Mdir $(CTX_UNIT_BUILD)/obj_swap -o $@ $^ $(CTX_KIT_MODELS) \
		> $(CTX_UNIT_BUILD)/tb_swap.build.log 2>&1

$(CTX_UNIT_BUILD)/tb_cm: $(CTX_UNIT_TESTS)/tb_cm.sv $(CTX_UNIT_TESTS)/ext_sram.sv $(CTX_CM_RTL) $(CTX_LIB_RTL)
	mkdir -p $(CTX_UNIT_BUILD)
	$(CTX_VERILATOR) --top-module tb_cm -Mdir $(CTX_UNIT_BUILD)/obj_cm -o $@ $^ $(CTX_KIT_MODELS) \
		> $(CTX_UNIT_BUILD)/tb_cm.build.log 2>&1

$(CTX_UNIT_BUILD)/tb_reset4.vvp: $(CTX_UNIT_TESTS)/tb_reset4.v $(CTX_CM_RTL) $(CTX_LIB_RTL)
	mkdir -p $(CTX_UNIT_BUILD)
	iverilog -g2005-sv -DFUNCTIONAL -o $@ $^ $(CTX_KIT_MODELS) 2>&1 | grep -v "ifnone" || true

.PHONY: ctx-unit ctx-unit-mem ctx-unit-swap ctx-unit-cm ctx-unit-reset4
ctx-unit: ctx-unit-reset4 ctx-unit-mem ctx-unit-swap ctx-unit-cm

# Four-state: no unknown control output after reset, with the memory bus floating
ctx-unit-reset4: $(CTX_UNIT_BUILD)/tb_reset4.vvp
	@vvp $< > $(CTX_UNIT_BUILD)/tb_reset4.log 2>&1; \
	result=$$(grep -E "^BENCH (PASS|FAIL)" $(CTX_UNIT_BUILD)/tb_reset4.log | tail -1); \
	echo "tb_reset4 (Icarus): $$result"; \
	[ "$$result" = "BENCH PASS" ]

ctx-unit-mem: $(CTX_UNIT_BUILD)/tb_mem
	@fail=0; for run in $(CTX_MEM_RUNS); do \
	  board=$${run%%:*}; seed=$${run##*:}; \
	  log=$(CTX_UNIT_BUILD)/tb_mem.board$$board.log; \
	  $< +board_ns=$$board +seed=$$seed > $$log 2>&1; \
	  result=$$(grep -E "^BENCH (PASS|FAIL)" $$log | tail -1); \
	  echo "tb_mem board $$board ns: $$result"; \
	  [ "$$result" = "BENCH PASS" ] || fail=1; \
	done; exit $$fail

ctx-unit-swap: $(CTX_UNIT_BUILD)/tb_swap
	@fail=0; for run in $(CTX_SWAP_RUNS); do \
	  board=$${run%%:*}; seed=$${run##*:}; \
	  log=$(CTX_UNIT_BUILD)/tb_swap.board$$board.log; \
	  $< +board_ns=$$board +seed=$$seed > $$log 2>&1; \
	  result=$$(grep -E "^BENCH (PASS|FAIL)" $$log | tail -1); \
	  echo "tb_swap board $$board ns: $$result $$(grep FIGURE $$log | tr '\n' ' ')"; \
	  [ "$$result" = "BENCH PASS" ] || fail=1; \
	done; exit $$fail

ctx-unit-cm: $(CTX_UNIT_BUILD)/tb_cm
	@fail=0; for run in $(CTX_CM_RUNS); do \
	  name=$$(echo $$run | tr -d '+' | tr '=' '_'); \
	  log=$(CTX_UNIT_BUILD)/tb_cm.$$name.log; \
	  $< $$(echo $$run | sed 's/+/ +/g') > $$log 2>&1; \
	  result=$$(grep -E "^BENCH (PASS|FAIL)" $$log | tail -1); \
	  echo "tb_cm $$run: $$result $$(grep FIGURE $$log | tr '\n' ' ')"; \
	  [ "$$result" = "BENCH PASS" ] || fail=1; \
	done; exit $$fail
