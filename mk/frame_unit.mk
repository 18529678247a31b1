# Unit benches of the frame path, ring, clocks and resets (Verilator, two threads)

FRAME_UNIT_DIR := $(BUILD)/frame_unit
FRAME_UNIT_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref

FRAME_UNIT_MODELS := \
  $(FRAME_UNIT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(FRAME_UNIT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(FRAME_UNIT_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(FRAME_UNIT_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

FRAME_UNIT_RTL := \
  rtl/lib/clock_gate.v \
  rtl/lib/clock_inv.v \
  rtl/lib/clock_mux.v \
  rtl/lib/delay_cell.v \
  rtl/lib/reset_sync.v \
  rtl/lib/sync_bit.v \
  rtl/lib/sram_2p_512x32.v \
  rtl/core/in_buffer_ptr_xfer.v \
  rtl/core/in_buffer_byte_reader.v \
  rtl/core/frame_rx.v \
  rtl/core/in_buffer.v \
  rtl/core/header_parser.v \
  rtl/core/out_buffer.v \
  rtl/core/frame_tx.v \
  rtl/core/ring_if.v \
  rtl/core/clock_reset.v \
  rtl/core/scan_pins.v

FRAME_UNIT_VERILATOR := verilator --binary --timing --build-jobs 2 -DFUNCTIONAL \
  -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/10ps

FRAME_UNIT_BENCHES := ptr_xfer clock_reset ring rx_path tx_path

# runs of each bench, plusargs joined by commas
FRAME_UNIT_RUNS_ptr_xfer := +seed=1 +seed=2 +seed=3
FRAME_UNIT_RUNS_clock_reset := +seed=1 +seed=2,+core_period=7,+frame_period=31,+fb_period=13
FRAME_UNIT_RUNS_ring := +seed=1 +seed=2,+core_period=13
FRAME_UNIT_RUNS_rx_path := +seed=1 \
  +seed=6,+ready_percent=100 \
  +seed=2,+core_period=7,+frame_period=33 \
  +seed=3,+core_period=13,+frame_period=9 \
  +seed=4,+with_resets=1 \
  +seed=5,+with_resets=1,+core_period=11,+frame_period=17
FRAME_UNIT_RUNS_tx_path := +seed=1 \
  +seed=2,+core_period=7,+frame_period=33 \
  +seed=3,+core_period=13,+frame_period=9 \
  +seed=4,+with_resets=1 \
  +seed=5,+with_resets=1,+core_period=11,+frame_period=17

.PHONY: frame-unit
.PRECIOUS: $(FRAME_UNIT_DIR)/%/bench
frame-unit: $(addprefix frame-unit-,$(FRAME_UNIT_BENCHES))

$(FRAME_UNIT_DIR)/%/bench: tests/unit/frame/%_tb.sv $(FRAME_UNIT_RTL)
	@mkdir -p $(FRAME_UNIT_DIR)/$*
	$(FRAME_UNIT_VERILATOR) --top-module $*_tb --Mdir $(FRAME_UNIT_DIR)/$*/obj -o $(FRAME_UNIT_DIR)/$*/bench \
	  tests/unit/frame/$*_tb.sv $(FRAME_UNIT_RTL) $(FRAME_UNIT_MODELS) > $(FRAME_UNIT_DIR)/$*/build.log 2>&1 \
	  || (tail -30 $(FRAME_UNIT_DIR)/$*/build.log; exit 1)

# each run must end with UNIT PASS
frame-unit-%: $(FRAME_UNIT_DIR)/%/bench
	@failed=0; run=0; \
	for args in $(FRAME_UNIT_RUNS_$*); do \
	  run=$$((run + 1)); \
	  log=$(FRAME_UNIT_DIR)/$*/run_$$run.log; \
	  $(FRAME_UNIT_DIR)/$*/bench $$(echo $$args | tr , ' ') > $$log 2>&1; \
	  if grep -q '^UNIT PASS' $$log && ! grep -q 'ERROR\|UNIT FAIL\|%Error\|%Fatal' $$log; then \
	    echo "pass  $* $$args"; \
	  else \
	    echo "FAIL  $* $$args (see $$log)"; failed=1; \
	  fi; \
	done; \
	exit $$failed
