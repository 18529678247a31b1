// Chip-level testbench of demmin_chip
`timescale 1ns/1ps


module demmin_tb;
  import demmin_tb_pkg::*;
  import demmin_scoreboard_pkg::*;

  // Pins

  logic        core_clk;
  logic        rst_n;
  logic        test_mode;
  logic        scan_en;
  logic        frame_clk;
  logic [7:0]  fin_data;
  logic        fin_valid;
  logic        fin_sof;
  logic        fin_eof;
  wire         fin_ready;
  wire  [7:0]  fout_data;
  wire         fout_valid;
  wire         fout_sof;
  wire         fout_eof;
  logic        fout_ready;
  wire         mem_clk;
  wire         mem_fb_clk;
  wire  [20:0] mem_addr;
  wire  [15:0] mem_dq;
  wire         mem_ce_n;
  wire         mem_we_n;
  wire         mem_oe_n;
  logic        ring_clk;
  logic        ring_in;
  logic        ring_load;
  wire         ring_out;

  demmin_chip dut (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .frame_clk  (frame_clk),
    .fin_data   (fin_data),
    .fin_valid  (fin_valid),
    .fin_sof    (fin_sof),
    .fin_eof    (fin_eof),
    .fin_ready  (fin_ready),
    .fout_data  (fout_data),
    .fout_valid (fout_valid),
    .fout_sof   (fout_sof),
    .fout_eof   (fout_eof),
    .fout_ready (fout_ready),
    .mem_clk    (mem_clk),
    .mem_fb_clk (mem_fb_clk),
    .mem_addr   (mem_addr),
    .mem_dq     (mem_dq),
    .mem_ce_n   (mem_ce_n),
    .mem_we_n   (mem_we_n),
    .mem_oe_n   (mem_oe_n),
    .ring_clk   (ring_clk),
    .ring_in    (ring_in),
    .ring_load  (ring_load),
    .ring_out   (ring_out)
  );

  // Board models

  framer board_framer (
    .frame_clk  (frame_clk),
    .fin_data   (fin_data),
    .fin_valid  (fin_valid),
    .fin_sof    (fin_sof),
    .fin_eof    (fin_eof),
    .fin_ready  (fin_ready),
    .fout_data  (fout_data),
    .fout_valid (fout_valid),
    .fout_sof   (fout_sof),
    .fout_eof   (fout_eof),
    .fout_ready (fout_ready)
  );

  ring_master ring (
    .ring_clk  (ring_clk),
    .ring_in   (ring_in),
    .ring_load (ring_load),
    .ring_out  (ring_out)
  );

  context_sram memory (
    .mem_clk    (mem_clk),
    .mem_fb_clk (mem_fb_clk),
    .mem_addr   (mem_addr),
    .mem_dq     (mem_dq),
    .mem_ce_n   (mem_ce_n),
    .mem_we_n   (mem_we_n),
    .mem_oe_n   (mem_oe_n),
    .rst_n      (rst_n)
  );

  // Run settings

  string   test_name;
  int      seed;
  realtime core_period;
  realtime board_delay;
  int      watchdog_us;

  // The frame and ring clocks run slightly slow, so their phase against core_clk drifts
  // through every value during a run.
  realtime frame_period = 20.006;
  realtime ring_period = 100.03;

  // Clocks

  task automatic run_core_clock(realtime phase);
    #(phase);
    forever begin
      core_clk = 1'b1;
      #(core_period / 2);
      core_clk = 1'b0;
      #(core_period / 2);
    end
  endtask

  task automatic run_frame_clock(realtime phase);
    #(phase);
    forever begin
      frame_clk = 1'b1;
      #(frame_period / 2);
      frame_clk = 1'b0;
      #(frame_period / 2);
    end
  endtask

  task automatic run_ring_clock(realtime phase);
    #(phase);
    forever begin
      ring_clk = 1'b1;
      #(ring_period / 2);
      ring_clk = 1'b0;
      #(ring_period / 2);
    end
  endtask

  // Scoreboard

  chip_scoreboard board;

  realtime reset_start_time;
  realtime release_time;
  bit      monitors_on;
  realtime core_reset_time;
  bit      calibration_due;

  // Every reset of the core side is followed by the read calibration at DLCI 0. A reset
  // that comes within 5 us of the one before may cut its calibration short.
  function automatic void check_calibration(realtime reset_time);
    if (calibration_due && reset_time - core_reset_time > 5000.0
        && (memory.last_calibration_write < core_reset_time
            || memory.last_calibration_read < core_reset_time))
      fail("no read calibration (DLCI 0 offsets 1,536 and 1,537) after a reset of the core side");
    core_reset_time = reset_time;
    calibration_due = 1;
  endfunction

  // Pin monitors, on the framer's samples of the last cycle
  always @(posedge frame_clk) begin
    if (monitors_on) begin
      if (!rst_n && $realtime - reset_start_time > 100.0) begin
        if (board_framer.fin_ready_sampled !== 1'b0)
          fail("fin_ready is not 0 during rst_n");
        if (board_framer.fout_valid_sampled !== 1'b0)
          fail("fout_valid is not 0 during rst_n");
      end
      if (rst_n && board_framer.fin_ready_sampled === 1'b1 && $realtime - release_time < 10000.0)
        fail($sformatf("fin_ready is 1 %.0f ns after rst_n, before the directory clear can end",
                       $realtime - release_time));
    end
  end

  // Runs of fin_ready at 0 while rst_n is high. A frame-side reset holds it low for 16 cycles,
  // and the input buffer is never full in the runs that look for one.
  int      ready_low_count;
  realtime ready_low_start;
  realtime last_ready_low_run;

  always @(posedge frame_clk) begin
    if (rst_n && board_framer.fin_ready_sampled === 1'b0) begin
      if (ready_low_count == 0)
        ready_low_start = $realtime;
      ready_low_count++;
      if (ready_low_count == 8)
        last_ready_low_run = ready_low_start;
    end else begin
      ready_low_count = 0;
    end
  end

  task automatic run_watchdog();
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: run %s still going after %0d us", test_name, watchdog_us));
    $display("BENCH FAIL");
    $finish;
  endtask

  `include "bench_helpers.svh"
  `include "chip_runs.svh"

  chip_runs runs;

  // Main

  initial begin
    core_clk = 1'b0;
    frame_clk = 1'b0;
    ring_clk = 1'b0;
    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    monitors_on = 0;
    reset_start_time = 0;
    release_time = 0;
    core_reset_time = 0;
    calibration_due = 0;
    ready_low_count = 0;
    ready_low_start = 0;
    last_ready_low_run = -1.0;
    board = new;
    board.verbose = $test$plusargs("verbose");
    board.source = board_framer.source;
    board_framer.board = board;
    ring.board = board;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 10.0;
    if (!$value$plusargs("board_delay_ns=%f", board_delay))
      board_delay = 3.0;
    if (!$value$plusargs("watchdog_us=%d", watchdog_us))
      watchdog_us = 3000;
    random_seed(seed);
    board.core_period = core_period;
    if (board_delay <= 0.0 || board_delay >= core_period)
      fail($sformatf("board delay %.2f ns must lie inside one core_clk period", board_delay));
    memory.board_delay = board_delay;
    $display("run %s, seed %0d, core_clk %.3f ns, board delay %.2f ns", test_name, seed,
             core_period, board_delay);

    fork
      run_core_clock(random_range(0, 999) / 100.0);
      run_frame_clock(random_range(0, 1999) / 100.0);
      run_ring_clock(random_range(0, 9999) / 100.0);
      run_watchdog();
    join_none

    #100.0;
    monitors_on = 1;
    memory.checking = 1;

    runs = new;
    runs.run(test_name);
  end

endmodule
