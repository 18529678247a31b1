{
  "top": "demmin_chip",
  "files": [
    "build/release12/src/rtl/lib/clock_gate.v",
    "build/release12/src/rtl/lib/clock_inv.v",
    "build/release12/src/rtl/lib/clock_mux.v",
    "build/release12/src/rtl/lib/delay_cell.v",
    "build/release12/src/rtl/lib/reset_sync.v",
    "build/release12/src/rtl/lib/sram_2p_1024x32.v",
    "build/release12/src/rtl/lib/sram_2p_512x16.v",
    "build/release12/src/rtl/lib/sram_2p_512x32.v",
    "build/release12/src/rtl/lib/sync_bit.v",
    "rtl/engine/bit_packer.v",
    "rtl/engine/lzs_control.v",
    "rtl/engine/lzs_encoder.v",
    "rtl/engine/lzs_engine.v",
    "rtl/engine/lzs_hash.v",
    "rtl/engine/lzs_hash_run.v",
    "rtl/engine/lzs_lookahead.v",
    "rtl/engine/lzs_priority.v",
    "rtl/engine/lzs_select.v",
    "rtl/engine/lzs_token_fifo.v",
    "rtl/engine/lzs_window.v",
    "build/release12/src/rtl/core/clock_reset.v",
    "build/release12/src/rtl/core/context_manager.v",
    "build/release12/src/rtl/core/ctx_drainer.v",
    "build/release12/src/rtl/core/ctx_loader.v",
    "build/release12/src/rtl/core/demmin_core.v",
    "build/release12/src/rtl/core/directory.v",
    "build/release12/src/rtl/core/frame_rx.v",
    "build/release12/src/rtl/core/frame_tx.v",
    "build/release12/src/rtl/core/header_parser.v",
    "build/release12/src/rtl/core/in_buffer.v",
    "build/release12/src/rtl/core/in_buffer_byte_reader.v",
    "build/release12/src/rtl/core/in_buffer_ptr_xfer.v",
    "build/release12/src/rtl/core/mem_ctrl.v",
    "build/release12/src/rtl/core/mem_rd_fifo.v",
    "build/release12/src/rtl/core/out_buffer.v",
    "build/release12/src/rtl/core/expanded_counter.v",
    "build/release12/src/rtl/core/ring_if.v",
    "build/release12/src/rtl/core/scan_pins.v",
    "build/release12/src/rtl/core/slot_bank.v",
    "build/release12/src/rtl/core/slot_xbar.v",
    "build/release12/src/rtl/chip/demmin_chip.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "frame_clk",
      "period_ns": 20,
      "target_ns": 20
    },
    {
      "port": "mem_fb_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "ring_clk",
      "period_ns": 100,
      "target_ns": 100
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "demmin_tb",
    "files": [
      "build/release12/src/tb/demmin_tb_pkg.sv",
      "build/release12/src/tb/context_sram.sv",
      "build/release12/src/tb/framer.sv",
      "build/release12/src/tb/ring_master.sv",
      "build/release12/src/tb/demmin_scoreboard.sv",
      "build/release12/src/tb/demmin_tb.sv"
    ],
    "inc": [
      "build/release12/src/tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +board_delay_ns=3.0",
      "+test=lengths +board_delay_ns=7.2",
      "+test=runs +board_delay_ns=1.1",
      "+test=history +board_delay_ns=4.4",
      "+test=sequences +board_delay_ns=8.6",
      "+test=reset_requests +board_delay_ns=2.5",
      "+test=frame_reset +board_delay_ns=5.8",
      "+test=core_reset +board_delay_ns=9.1",
      "+test=chip_reset +board_delay_ns=0.8",
      "+test=board_delay",
      "+test=random +seed=1 +board_delay_ns=6.7",
      "+test=random +seed=2 +board_delay_ns=3.3"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/release12/src/model/chip.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "lzs_engine"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/demmin_chip/config.mk",
    "sdc": [
      "constraints/demmin_chip.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
