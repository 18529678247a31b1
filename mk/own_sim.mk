# Own simulation checks: scan shift at both levels, four-state reset, slot latency.
# Each prints one PASS or FAIL line; each -fails target passes only if its check fails on a broken input.

OWN_SIM := $(BUILD)/own_sim
OWN_SIM_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
OWN_SIM_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
OWN_SIM_SRAM_MODELS = $(OWN_SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
                      $(OWN_SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x16_c2_bm_bist.v \
                      $(OWN_SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
                      $(OWN_SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
OWN_SIM_PAD_MODELS = $(OWN_SIM_KIT)/sg13g2_io/verilog/sg13g2_io.v

# A -fails run counts only when the check ran and its FAIL line names the fault that was put in.
# $(1) log file, $(2) pattern of the expected FAIL line
define own_sim_rejected
grep -E '^FAIL ' $(1) | tail -n 1; \
if grep -qE '^FAIL .*cannot run' $(1); then echo "the check could not run, so it proved nothing"; exit 1; fi; \
grep -qE '^FAIL ' $(1) || { echo "the check passed a broken input"; exit 1; }; \
grep -qE "^FAIL .*$(2)" $(1) || { echo "the check failed, but not on the fault that was put in"; exit 1; }
endef

# Scan shift
SCAN_SHIFT = python3 $(ROOT)/scripts/scan_shift/scan_shift.py --liberty $(OWN_SIM_LIBERTY) --clock core_clk \
	--hold rst_n=1 --hold scan_en=1 --hold test_mode=1 --jobs 4
SCAN_ENGINE_NETLIST = $(ENGINE_RESULTS)/6_final.v
SCAN_ENGINE_CHAINS = $(ENGINE_REPORTS)/scan_chains.txt
SCAN_ENGINE = $(SCAN_SHIFT) --top lzs_engine --scan-in scan_in --scan-out scan_out --chains $(SCAN_ENGINE_CHAINS)

# A chip chain is the engine chain of its index followed by the top segment, so both reports add up.
SCAN_CHIP_NETLIST = $(CHIP_RESULTS)/6_final.v
SCAN_CHIP_CHAINS ?= $(CHIP_REPORTS)/scan_chains.txt
# Bond pads have no function and no model in the kit.
SCAN_CHIP = $(SCAN_SHIFT) --top demmin_chip --scan-in fin_data --scan-out fout_data \
	--chains $(SCAN_CHIP_CHAINS) --chains $(SCAN_ENGINE_CHAINS) \
	$(addprefix --model ,$(OWN_SIM_SRAM_MODELS) $(OWN_SIM_PAD_MODELS)) --empty-cell bondpad_70x70

.PHONY: scan-shift-cells scan-shift-engine scan-shift-engine-fails scan-shift-chip scan-shift-chip-fails

# The cell models on two short chains, one through a lockup latch and one behind a clock gate
scan-shift-cells:
	@$(SCAN_SHIFT) --name scan_shift_cells --top scan_cells --scan-in scan_in --scan-out scan_out \
	  --netlist $(ROOT)/tests/cases/scan_cells.v --chains $(ROOT)/tests/cases/scan_cells_chains.txt \
	  --work $(OWN_SIM)/scan_shift/cells

scan-shift-engine:
	@$(SCAN_ENGINE) --name scan_shift_engine --netlist $(SCAN_ENGINE_NETLIST) --work $(OWN_SIM)/scan_shift/engine

# Two broken copies: chains 1 and 2 with their inputs swapped, and one chain cut in the middle
scan-shift-engine-fails:
	@mkdir -p $(OWN_SIM)/scan_shift/engine_swap $(OWN_SIM)/scan_shift/engine_cut
	@for mode in swap cut; do \
	  work=$(OWN_SIM)/scan_shift/engine_$$mode; \
	  fault="chain 1 carries chain 2.s input"; \
	  [ $$mode = cut ] && fault="chain [0-9]+ (output stuck|its own input never)"; \
	  python3 $(ROOT)/scripts/scan_shift/break_chains.py $$mode $(SCAN_ENGINE_NETLIST) $$work/6_final_$$mode.v \
	    --scan-in scan_in --chains 1,2 || exit 1; \
	  $(SCAN_ENGINE) --name scan_shift_engine_$$mode --netlist $$work/6_final_$$mode.v --work $$work \
	    > $$work/check.log 2>&1; \
	  grep -E '^chain ' $$work/check.log; \
	  $(call own_sim_rejected,$$work/check.log,$$fault); \
	done; \
	echo "scan-shift-engine-fails: both broken netlists were rejected"

scan-shift-chip:
	@$(SCAN_CHIP) --name scan_shift_chip --netlist $(SCAN_CHIP_NETLIST) --netlist $(SCAN_ENGINE_NETLIST) \
	  --work $(OWN_SIM)/scan_shift/chip

scan-shift-chip-fails:
	@mkdir -p $(OWN_SIM)/scan_shift/chip_swap
	@work=$(OWN_SIM)/scan_shift/chip_swap; \
	python3 $(ROOT)/scripts/scan_shift/break_chains.py swap $(SCAN_CHIP_NETLIST) $$work/6_final_swap.v \
	  --scan-in fin_data --chains 1,2 || exit 1; \
	$(SCAN_CHIP) --name scan_shift_chip_swap --netlist $$work/6_final_swap.v --netlist $(SCAN_ENGINE_NETLIST) \
	  --work $$work > $$work/check.log 2>&1; \
	grep -E '^chain ' $$work/check.log; \
	$(call own_sim_rejected,$$work/check.log,chain 1 carries chain 2.s input); \
	echo "scan-shift-chip-fails: the broken netlist was rejected"

# Four-state reset
RESET_X = python3 $(ROOT)/scripts/reset_x/reset_x.py --root $(ROOT) --kit $(OWN_SIM_KIT)

.PHONY: reset-x reset-x-fails

reset-x:
	@$(RESET_X) --work $(OWN_SIM)/reset_x/normal

# The ring shift register without its reset must show ring_out unknown after rst_n.
reset-x-fails:
	@mkdir -p $(OWN_SIM)/reset_x/no_ring_reset
	@log=$(OWN_SIM)/reset_x/no_ring_reset/check.log; \
	$(RESET_X) --work $(OWN_SIM)/reset_x/no_ring_reset --name reset_x_no_ring_reset --no-ring-reset > $$log 2>&1; \
	grep -E '^ring_out|^counts' $$log; \
	$(call own_sim_rejected,$$log,outputs after rst_n: ring_out); \
	echo "reset-x-fails: the missing reset was found"

# Slot latency, measured in the chip bench's workload run
SLOT_LATENCY = python3 $(ROOT)/scripts/slot_latency/slot_latency.py --root $(ROOT) --kit $(OWN_SIM_KIT) --jobs 4

.PHONY: slot-latency slot-latency-fails

slot-latency:
	@$(SLOT_LATENCY) --work $(OWN_SIM)/slot_latency/normal

# One more register stage at each bank's read data must show as one more edge at every slot.
slot-latency-fails:
	@mkdir -p $(OWN_SIM)/slot_latency/extra_stage
	@log=$(OWN_SIM)/slot_latency/extra_stage/check.log; \
	$(SLOT_LATENCY) --work $(OWN_SIM)/slot_latency/extra_stage --name slot_latency_extra_stage --extra-stage \
	  > $$log 2>&1; \
	grep -E '^(hist|head) slot' $$log; \
	$(call own_sim_rejected,$$log,hist0=3 hist1=3 hist2=3 head0=3 head1=3 head2=3); \
	echo "slot-latency-fails: the extra stage was found"
