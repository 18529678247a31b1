# Chip testbench: Verilator build of demmin_tb and every run

BENCH_BUILD := $(BUILD)/bench
BENCH_SIM := $(BENCH_BUILD)/obj/Vdemmin_tb

BENCH_RTL = $(sort $(wildcard rtl/lib/*.v rtl/engine/*.v rtl/core/*.v rtl/chip/*.v))
BENCH_TB := tb/demmin_tb_pkg.sv tb/context_sram.sv tb/framer.sv tb/ring_master.sv \
            tb/demmin_scoreboard.sv tb/demmin_tb.sv
BENCH_INC := tb/bench_helpers.svh tb/chip_runs.svh

BENCH_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_MODELS = $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
               $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x16_c2_bm_bist.v \
               $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
               $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
               $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
               $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
               $(BENCH_KIT)/sg13g2_io/verilog/sg13g2_io.v

# One run per entry; a colon separates the plusargs of a run. Every run gets the core_clk
# period last, as the sign-off bench does.
BENCH_RUNS := test=workload:board_delay_ns=3.0 \
              test=lengths:board_delay_ns=7.2 \
              test=runs:board_delay_ns=1.1 \
              test=history:board_delay_ns=4.4 \
              test=sequences:board_delay_ns=8.6 \
              test=reset_requests:board_delay_ns=2.5 \
              test=frame_reset:board_delay_ns=5.8 \
              test=core_reset:board_delay_ns=9.1 \
              test=chip_reset:board_delay_ns=0.8 \
              test=board_delay \
              test=random:seed=1:board_delay_ns=6.7 \
              test=random:seed=2:board_delay_ns=3.3
BENCH_PERIOD := 10

.PHONY: bench bench-build

bench-build: $(BENCH_SIM)

$(BENCH_SIM): $(BENCH_TB) $(BENCH_INC) $(BENCH_RTL)
	mkdir -p $(BENCH_BUILD)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  --top-module demmin_tb -Itb -Irtl/lib --Mdir $(BENCH_BUILD)/obj -o Vdemmin_tb \
	  $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_TB)

bench: $(BENCH_SIM)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  args="+$${run//:/ +} +period_ns=$(BENCH_PERIOD)"; \
	  log=$(BENCH_BUILD)/$${run//[:=]/_}.log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_SIM) $$args > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $$log; then \
	    printf 'pass  %5.1f s  %s\n' $$seconds "$$args"; \
	  else \
	    printf 'FAIL  %5.1f s  %s  (%s)\n' $$seconds "$$args" $$log; \
	    grep -m 3 'ERROR\|%Error' $$log | sed 's/^/      /'; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed
