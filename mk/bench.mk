# Chip testbench: Verilator build of demmin_tb and every run

# BENCH_SOURCE names the tree that holds rtl/ and tb/: the checkout, or a patched copy of a later release.
BENCH_SOURCE ?= .
BENCH_BUILD ?= $(BUILD)/bench
BENCH_SIM := $(BENCH_BUILD)/obj/Vdemmin_tb

BENCH_RTL = $(sort $(wildcard $(addprefix $(BENCH_SOURCE)/rtl/,lib/*.v engine/*.v core/*.v chip/*.v)))
BENCH_TB := $(addprefix $(BENCH_SOURCE)/tb/,demmin_tb_pkg.sv context_sram.sv framer.sv ring_master.sv \
            demmin_scoreboard.sv demmin_tb.sv)
BENCH_INC := $(addprefix $(BENCH_SOURCE)/tb/,bench_helpers.svh chip_runs.svh)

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
	  --top-module demmin_tb -I$(BENCH_SOURCE)/tb -I$(BENCH_SOURCE)/rtl/lib --Mdir $(BENCH_BUILD)/obj -o Vdemmin_tb \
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

# Reset and crossing runs (tb/reset_runs.svh). Both builds see the handshake edges inside the
# chip (RESET_PROBES); the second also gives every synchronizer bit a random extra destination
# cycle, seeded per run by +verilator+seed+N.
RESET_BUILD ?= $(BUILD)/bench_resets
RESET_SIM := $(RESET_BUILD)/obj/Vdemmin_tb
SYNC_BUILD ?= $(BUILD)/bench_sync
SYNC_SIM := $(SYNC_BUILD)/obj/Vdemmin_tb

$(BENCH_SIM): $(BENCH_SOURCE)/tb/reset_runs.svh

$(RESET_SIM): $(BENCH_TB) $(BENCH_INC) $(BENCH_SOURCE)/tb/reset_runs.svh $(BENCH_RTL)
	mkdir -p $(RESET_BUILD)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DRESET_PROBES \
	  --top-module demmin_tb -I$(BENCH_SOURCE)/tb -I$(BENCH_SOURCE)/rtl/lib --Mdir $(RESET_BUILD)/obj -o Vdemmin_tb \
	  $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_TB) > $(RESET_BUILD)/build.log 2>&1 || \
	  { tail -n 20 $(RESET_BUILD)/build.log; exit 1; }

# The random-delay build takes the bench's own sync_bit in place of the RTL's.
SYNC_RTL = $(filter-out $(BENCH_SOURCE)/rtl/lib/sync_bit.v,$(BENCH_RTL)) $(BENCH_SOURCE)/tb/sync_bit_random_delay.v

$(SYNC_SIM): $(BENCH_TB) $(BENCH_INC) $(BENCH_SOURCE)/tb/reset_runs.svh $(SYNC_RTL)
	mkdir -p $(SYNC_BUILD)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DRESET_PROBES \
	  --top-module demmin_tb -I$(BENCH_SOURCE)/tb -I$(BENCH_SOURCE)/rtl/lib --Mdir $(SYNC_BUILD)/obj -o Vdemmin_tb \
	  $(BENCH_MODELS) $(SYNC_RTL) $(BENCH_TB) > $(SYNC_BUILD)/build.log 2>&1 || \
	  { tail -n 20 $(SYNC_BUILD)/build.log; exit 1; }

# Runs as in BENCH_RUNS. The sweeps take a step (one start cycle in N) and a longer watchdog.
# make test runs the short list in the random-delay build only, and the full sweeps wait for
# bench-resets-long.
RESET_RUNS_SHORT := test=reset_alone:board_delay_ns=4.1 \
                    test=reset_minimum:board_delay_ns=7.7 \
                    test=sweep_frame_reset:board_delay_ns=2.6 \
                    test=sweep_core_reset:step=2:board_delay_ns=6.1:watchdog_us=20000 \
                    test=sweep_chip_reset:step=3:board_delay_ns=9.3:watchdog_us=40000
SYNC_RUNS_SHORT := $(foreach run,$(RESET_RUNS_SHORT),$(run):verilator+seed+1)
RESET_RUNS_LONG := test=reset_alone:board_delay_ns=4.1 \
                   test=reset_minimum:rounds=28:seed=2:board_delay_ns=1.4:watchdog_us=20000 \
                   test=sweep_frame_reset:board_delay_ns=2.6 \
                   test=sweep_core_reset:board_delay_ns=6.1:watchdog_us=20000 \
                   test=sweep_chip_reset:board_delay_ns=9.3:watchdog_us=40000
SYNC_RUNS_LONG := $(foreach seed,1 2 3, \
                    test=reset_alone:board_delay_ns=5.2:verilator+seed+$(seed) \
                    test=reset_minimum:rounds=14:seed=$(seed):board_delay_ns=3.9:watchdog_us=20000:verilator+seed+$(seed) \
                    test=sweep_frame_reset:board_delay_ns=8.4:watchdog_us=20000:verilator+seed+$(seed) \
                    test=sweep_core_reset:board_delay_ns=6.1:watchdog_us=20000:verilator+seed+$(seed) \
                    test=sweep_chip_reset:board_delay_ns=9.3:watchdog_us=40000:verilator+seed+$(seed) \
                    test=frame_reset:board_delay_ns=5.8:verilator+seed+$(seed) \
                    test=core_reset:board_delay_ns=9.1:verilator+seed+$(seed) \
                    test=chip_reset:board_delay_ns=0.8:verilator+seed+$(seed) \
                    test=random:seed=$(seed):board_delay_ns=6.7:verilator+seed+$(seed))

# $(1) simulator, $(2) log folder, $(3) runs
define reset_run_list
	@failed=0; \
	for run in $(3); do \
	  args="+$${run//:/ +} +period_ns=$(BENCH_PERIOD)"; \
	  log=$(2)/$${run//[:=+]/_}.log; \
	  start=$$(date +%s.%N); \
	  $(1) $$args > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $$log; then \
	    printf 'pass  %5.1f s  %s\n' $$seconds "$$args"; \
	  else \
	    printf 'FAIL  %5.1f s  %s  (%s)\n' $$seconds "$$args" $$log; \
	    grep -m 3 'ERROR\|%Error' $$log | sed 's/^/      /'; \
	    failed=1; \
	  fi; \
	  grep '^SWEEP' $$log | sed 's/^/      /'; \
	done; \
	exit $$failed
endef

.PHONY: bench-resets bench-resets-ci bench-resets-long bench-resets-build


bench-resets-build:
	$(MAKE) -j 2 $(RESET_SIM) $(SYNC_SIM)

bench-resets: bench-resets-build
	$(call reset_run_list,$(RESET_SIM),$(RESET_BUILD),$(RESET_RUNS_SHORT))
	$(call reset_run_list,$(SYNC_SIM),$(SYNC_BUILD),$(SYNC_RUNS_SHORT))

bench-resets-ci: $(SYNC_SIM)
	$(call reset_run_list,$(SYNC_SIM),$(SYNC_BUILD),$(SYNC_RUNS_SHORT))

bench-resets-long: bench-resets-build
	$(call reset_run_list,$(RESET_SIM),$(RESET_BUILD),$(RESET_RUNS_LONG))
	$(call reset_run_list,$(SYNC_SIM),$(SYNC_BUILD),$(SYNC_RUNS_LONG))
