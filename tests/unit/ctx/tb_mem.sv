// mem_ctrl and mem_rd_fifo against the board model: calibration, bursts, turnarounds, core-side reset
`timescale 1ns/1ps
module tb_mem;

  logic        core_clk;
  logic        rst_n;
  logic        fb_rst_n;
  logic        scan_en;

  logic        load_req;
  logic        load_grant;
  logic        load_cmd_valid;
  logic [20:0] load_cmd_addr;
  logic        drain_req;
  logic        drain_grant;
  logic        drain_yield;
  logic        drain_cmd_valid;
  logic [20:0] drain_cmd_addr;
  logic [15:0] drain_cmd_data;
  logic        fifo_locked;
  logic [15:0] fifo_data;
  logic        rd_valid;
  logic        cal_done;

  logic [20:0] mem_addr_q;
  logic        mem_ce_n_q;
  logic        mem_we_n_q;
  logic        mem_oe_n_q;
  logic [15:0] mem_dq_q;
  logic [15:0] mem_dq_oe_q;
  logic        mem_fb_clk;
  logic [15:0] mem_dq_in;

  integer errors;
  integer checked;
  integer seed;
  real    fb_reset_lag;
  bit [15:0] expected [$];
  bit [15:0] shadow [bit [20:0]];

  mem_ctrl u_mem_ctrl (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .load_req        (load_req),
    .load_grant      (load_grant),
    .load_cmd_valid  (load_cmd_valid),
    .load_cmd_addr   (load_cmd_addr),
    .drain_req       (drain_req),
    .drain_grant     (drain_grant),
    .drain_yield     (drain_yield),
    .drain_cmd_valid (drain_cmd_valid),
    .drain_cmd_addr  (drain_cmd_addr),
    .drain_cmd_data  (drain_cmd_data),
    .fifo_locked     (fifo_locked),
    .fifo_data       (fifo_data),
    .rd_valid        (rd_valid),
    .cal_done        (cal_done),
    .mem_addr_q      (mem_addr_q),
    .mem_ce_n_q      (mem_ce_n_q),
    .mem_we_n_q      (mem_we_n_q),
    .mem_oe_n_q      (mem_oe_n_q),
    .mem_dq_q        (mem_dq_q),
    .mem_dq_oe_q     (mem_dq_oe_q)
  );

  mem_rd_fifo u_mem_rd_fifo (
    .mem_fb_clk (mem_fb_clk),
    .fb_rst_n   (fb_rst_n),
    .mem_dq_in  (mem_dq_in),
    .core_clk   (core_clk),
    .core_rst_n (rst_n),
    .scan_en    (scan_en),
    .rd_data    (fifo_data),
    .locked     (fifo_locked)
  );

  ext_sram u_sram (
    .core_clk    (core_clk),
    .mem_addr_q  (mem_addr_q),
    .mem_ce_n_q  (mem_ce_n_q),
    .mem_we_n_q  (mem_we_n_q),
    .mem_oe_n_q  (mem_oe_n_q),
    .mem_dq_q    (mem_dq_q),
    .mem_dq_oe_q (mem_dq_oe_q),
    .mem_fb_clk  (mem_fb_clk),
    .mem_dq_in   (mem_dq_in)
  );

  // Clock and watchdog
  initial begin
    core_clk = 1'b0;
    forever #5 core_clk = ~core_clk;
  end

  initial begin
    #2_000_000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // Read data check, in order
  always @(posedge core_clk) begin
    if (rd_valid) begin
      if (expected.size() == 0) begin
        errors = errors + 1;
        $display("ERROR read data with nothing expected at %0t", $time);
      end else begin
        if (fifo_data !== expected[0]) begin
          errors = errors + 1;
          $display("ERROR read %04h expected %04h at %0t", fifo_data, expected[0], $time);
        end
        checked = checked + 1;
        void'(expected.pop_front());
      end
    end
  end

  // FIFO entry ages at the core-side read: at least two cycles old, and two cycles from overwrite
  realtime written_at [0:7];
  realtime min_age;
  realtime min_margin;

  initial begin
    for (int index = 0; index < 8; index++) begin
      written_at[index] = -1000.0;
    end
    min_age = 1000.0;
    min_margin = 1000.0;
  end

  always @(posedge mem_fb_clk) begin
    if (fb_rst_n) begin
      written_at[u_mem_rd_fifo.write_ptr] = $realtime;
    end
  end

  always @(posedge core_clk) begin
    realtime age;
    if (rst_n && fifo_locked && cal_done) begin
      age = $realtime - written_at[u_mem_rd_fifo.read_ptr];
      if (age < min_age) min_age = age;
      if (80.0 - age < min_margin) min_margin = 80.0 - age;
      if (age < 20.0 || age > 60.0) begin
        errors = errors + 1;
        $display("ERROR FIFO entry read %0.2f ns after its write at %0t", age, $time);
      end
    end
  end

  // ce_n must stay high in reset
  always @(posedge core_clk) begin
    if (!rst_n && mem_ce_n_q !== 1'b1) begin
      errors = errors + 1;
      $display("ERROR mem_ce_n low in reset at %0t", $time);
    end
  end

  // Resets, asserted and released on each domain's own edge
  task automatic apply_reset(input integer cycles);
    @(posedge core_clk);
    #0.1;
    rst_n = 1'b0;
    @(posedge mem_fb_clk);
    #0.1;
    fb_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #0.1;
    rst_n = 1'b1;
    #(fb_reset_lag);
    @(posedge mem_fb_clk);
    #0.1;
    fb_rst_n = 1'b1;
  endtask

  task automatic wait_calibration();
    integer cycles;
    cycles = 0;
    while (!cal_done) begin
      @(posedge core_clk);
      cycles = cycles + 1;
      if (cycles > 2000) begin
        $display("BENCH FAIL calibration did not finish");
        $finish;
      end
    end
    $display("calibrated: latency %0d cycles after %0d cycles, board %0.1f ns", u_mem_ctrl.latency, cycles, u_sram.board_ns);
  endtask

  // Bench clients
  task automatic write_burst(input bit [20:0] base, input integer count, input bit gaps);
    integer index;
    #0.1;
    drain_req = 1'b1;
    while (!drain_grant) begin
      @(posedge core_clk);
      #0.1;
    end
    index = 0;
    while (index < count) begin
      if (gaps && ($urandom % 4 == 0)) begin
        drain_cmd_valid = 1'b0;
      end else begin
        drain_cmd_valid = 1'b1;
        drain_cmd_addr = base + index;
        drain_cmd_data = $urandom;
        shadow[base + index] = drain_cmd_data;
        index = index + 1;
      end
      @(posedge core_clk);
      #0.1;
    end
    drain_cmd_valid = 1'b0;
    drain_req = 1'b0;
  endtask

  task automatic read_burst(input bit [20:0] base, input integer count, input bit gaps);
    integer index;
    #0.1;
    load_req = 1'b1;
    while (!load_grant) begin
      @(posedge core_clk);
      #0.1;
    end
    index = 0;
    while (index < count) begin
      if (gaps && ($urandom % 4 == 0)) begin
        load_cmd_valid = 1'b0;
      end else begin
        load_cmd_valid = 1'b1;
        load_cmd_addr = base + index;
        expected.push_back(shadow[base + index]);
        index = index + 1;
      end
      @(posedge core_clk);
      #0.1;
    end
    load_cmd_valid = 1'b0;
    load_req = 1'b0;
  endtask

  task automatic drain_expected();
    integer cycles;
    cycles = 0;
    while (expected.size() != 0 && cycles < 200) begin
      @(posedge core_clk);
      cycles = cycles + 1;
    end
    if (expected.size() != 0) begin
      errors = errors + 1;
      $display("ERROR %0d reads never returned", expected.size());
      expected.delete();
    end
  endtask

  task automatic traffic(input integer rounds);
    integer round;
    integer count;
    bit [20:0] base;
    for (round = 0; round < rounds; round = round + 1) begin
      base = {$urandom % 1024, 11'd0};
      count = 1 + $urandom % 64;
      write_burst(base, count, round[0]);
      read_burst(base, 1 + $urandom % count, round[1]);
      if (round % 3 == 0) begin
        repeat ($urandom % 5) @(posedge core_clk);
      end
    end
    drain_expected();
  endtask

  initial begin
    errors = 0;
    checked = 0;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    fb_reset_lag = ($urandom % 100) / 10.0;
    scan_en = 1'b0;
    rst_n = 1'b1;
    fb_rst_n = 1'b1;
    #1;
    rst_n = 1'b0;
    fb_rst_n = 1'b0;
    load_req = 1'b0;
    load_cmd_valid = 1'b0;
    load_cmd_addr = 21'd0;
    drain_req = 1'b0;
    drain_cmd_valid = 1'b0;
    drain_cmd_addr = 21'd0;
    drain_cmd_data = 16'd0;
    repeat (20) @(posedge core_clk);
    #0.1;
    rst_n = 1'b1;
    #(fb_reset_lag);
    @(posedge mem_fb_clk);
    #0.1;
    fb_rst_n = 1'b1;
    wait_calibration();

    // bursts with and without gaps, each turnaround direction
    traffic(40);

    // core-side reset in the middle of a write burst, then again mid-read
    fork
      write_burst(21'h0a0000, 300, 1'b0);
      begin
        repeat (100) @(posedge core_clk);
        apply_reset(16);
      end
    join
    drain_req = 1'b0;
    drain_cmd_valid = 1'b0;
    wait_calibration();
    traffic(10);

    fork
      read_burst(21'h0a0000, 50, 1'b0);
      begin
        repeat (20) @(posedge core_clk);
        apply_reset(16);
      end
    join
    load_req = 1'b0;
    load_cmd_valid = 1'b0;
    expected.delete();
    wait_calibration();

    // first cycle after calibration
    read_burst(21'h0a0000, 8, 1'b0);
    drain_expected();
    traffic(10);

    errors = errors + u_sram.errors;
    $display("checked %0d reads, sram reads %0d writes %0d", checked, u_sram.reads, u_sram.writes);
    $display("FIFO read age %0.2f ns at least, %0.2f ns at least before overwrite", min_age, min_margin);
    if (errors == 0 && checked > 500) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL errors %0d", errors);
    end
    $finish;
  end

endmodule
