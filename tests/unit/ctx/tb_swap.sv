// Loader and drainer round trips through mem_ctrl, the board model, the crossbar and three slot banks
`timescale 1ns/1ps
module tb_swap;

  logic        core_clk;
  logic        rst_n;
  logic        fb_rst_n;
  logic        scan_en;

  // roles, as context_manager would drive them
  logic [2:0]  active_sel;
  logic [2:0]  load_sel;
  logic [2:0]  drain_sel;
  logic        engine_write_enable;

  // engine port, driven by the bench
  logic        hist_rd_en;
  logic [8:0]  hist_rd_addr;
  logic [31:0] hist_rd_data;
  logic        hist_wr_en;
  logic [8:0]  hist_wr_addr;
  logic [31:0] hist_wr_data;
  logic [3:0]  hist_wr_mask;
  logic        head_rd_en;
  logic [8:0]  head_rd_addr;
  logic [15:0] head_rd_data;
  logic        head_wr_en;
  logic [8:0]  head_wr_addr;
  logic [15:0] head_wr_data;

  logic        load_start;
  logic        load_clear;
  logic [9:0]  load_dlci;
  logic        load_done;
  logic        drain_start;
  logic        drain_abort;
  logic [9:0]  drain_dlci;
  logic        drain_done;

  logic        load_mem_req;
  logic        load_mem_grant;
  logic        load_mem_valid;
  logic [20:0] load_mem_addr;
  logic        drain_mem_req;
  logic        drain_mem_grant;
  logic        drain_mem_yield;
  logic        drain_mem_valid;
  logic [20:0] drain_mem_addr;
  logic [15:0] drain_mem_data;
  logic        fifo_locked;
  logic [15:0] fifo_data;
  logic        rd_valid;
  logic        cal_done;

  logic        load_hist_wr_en;
  logic [8:0]  load_hist_wr_addr;
  logic [31:0] load_hist_wr_data;
  logic [3:0]  load_hist_wr_mask;
  logic        load_head_wr_en;
  logic [8:0]  load_head_wr_addr;
  logic [15:0] load_head_wr_data;
  logic        drain_hist_rd_en;
  logic [8:0]  drain_hist_rd_addr;
  logic [31:0] drain_hist_rd_data;
  logic        drain_head_rd_en;
  logic [8:0]  drain_head_rd_addr;
  logic [15:0] drain_head_rd_data;

  logic [2:0]  bank_hist_rd_en;
  logic [26:0] bank_hist_rd_addr;
  logic [95:0] bank_hist_rd_data;
  logic [2:0]  bank_hist_wr_en;
  logic [26:0] bank_hist_wr_addr;
  logic [95:0] bank_hist_wr_data;
  logic [11:0] bank_hist_wr_mask;
  logic [2:0]  bank_head_rd_en;
  logic [26:0] bank_head_rd_addr;
  logic [47:0] bank_head_rd_data;
  logic [2:0]  bank_head_wr_en;
  logic [26:0] bank_head_wr_addr;
  logic [47:0] bank_head_wr_data;

  logic [20:0] mem_addr_q;
  logic        mem_ce_n_q;
  logic        mem_we_n_q;
  logic        mem_oe_n_q;
  logic [15:0] mem_dq_q;
  logic [15:0] mem_dq_oe_q;
  logic        mem_fb_clk;
  logic [15:0] mem_dq_in;

  integer errors;
  integer seed;
  integer cycle;
  bit [31:0] slot_hist [0:2][0:511];
  bit [15:0] slot_head [0:2][0:511];

  // Units
  ctx_loader u_loader (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .load_start    (load_start),
    .load_clear    (load_clear),
    .load_dlci     (load_dlci),
    .load_done     (load_done),
    .mem_req       (load_mem_req),
    .mem_grant     (load_mem_grant),
    .mem_cmd_valid (load_mem_valid),
    .mem_cmd_addr  (load_mem_addr),
    .rd_valid      (rd_valid),
    .rd_data       (fifo_data),
    .hist_wr_en    (load_hist_wr_en),
    .hist_wr_addr  (load_hist_wr_addr),
    .hist_wr_data  (load_hist_wr_data),
    .hist_wr_mask  (load_hist_wr_mask),
    .head_wr_en    (load_head_wr_en),
    .head_wr_addr  (load_head_wr_addr),
    .head_wr_data  (load_head_wr_data)
  );

  ctx_drainer u_drainer (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .drain_start   (drain_start),
    .drain_abort   (drain_abort),
    .drain_dlci    (drain_dlci),
    .drain_done    (drain_done),
    .hist_rd_en    (drain_hist_rd_en),
    .hist_rd_addr  (drain_hist_rd_addr),
    .hist_rd_data  (drain_hist_rd_data),
    .head_rd_en    (drain_head_rd_en),
    .head_rd_addr  (drain_head_rd_addr),
    .head_rd_data  (drain_head_rd_data),
    .mem_req       (drain_mem_req),
    .mem_grant     (drain_mem_grant),
    .mem_yield     (drain_mem_yield),
    .mem_cmd_valid (drain_mem_valid),
    .mem_cmd_addr  (drain_mem_addr),
    .mem_cmd_data  (drain_mem_data)
  );

  mem_ctrl u_mem_ctrl (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .load_req        (load_mem_req),
    .load_grant      (load_mem_grant),
    .load_cmd_valid  (load_mem_valid),
    .load_cmd_addr   (load_mem_addr),
    .drain_req       (drain_mem_req),
    .drain_grant     (drain_mem_grant),
    .drain_yield     (drain_mem_yield),
    .drain_cmd_valid (drain_mem_valid),
    .drain_cmd_addr  (drain_mem_addr),
    .drain_cmd_data  (drain_mem_data),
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

  slot_xbar u_xbar (
    .active_sel          (active_sel),
    .load_sel            (load_sel),
    .drain_sel           (drain_sel),
    .engine_write_enable (engine_write_enable),
    .hist_rd_en          (hist_rd_en),
    .hist_rd_addr        (hist_rd_addr),
    .hist_rd_data        (hist_rd_data),
    .hist_wr_en          (hist_wr_en),
    .hist_wr_addr        (hist_wr_addr),
    .hist_wr_data        (hist_wr_data),
    .hist_wr_mask        (hist_wr_mask),
    .head_rd_en          (head_rd_en),
    .head_rd_addr        (head_rd_addr),
    .head_rd_data        (head_rd_data),
    .head_wr_en          (head_wr_en),
    .head_wr_addr        (head_wr_addr),
    .head_wr_data        (head_wr_data),
    .load_hist_wr_en     (load_hist_wr_en),
    .load_hist_wr_addr   (load_hist_wr_addr),
    .load_hist_wr_data   (load_hist_wr_data),
    .load_hist_wr_mask   (load_hist_wr_mask),
    .load_head_wr_en     (load_head_wr_en),
    .load_head_wr_addr   (load_head_wr_addr),
    .load_head_wr_data   (load_head_wr_data),
    .drain_hist_rd_en    (drain_hist_rd_en),
    .drain_hist_rd_addr  (drain_hist_rd_addr),
    .drain_hist_rd_data  (drain_hist_rd_data),
    .drain_head_rd_en    (drain_head_rd_en),
    .drain_head_rd_addr  (drain_head_rd_addr),
    .drain_head_rd_data  (drain_head_rd_data),
    .bank_hist_rd_en     (bank_hist_rd_en),
    .bank_hist_rd_addr   (bank_hist_rd_addr),
    .bank_hist_rd_data   (bank_hist_rd_data),
    .bank_hist_wr_en     (bank_hist_wr_en),
    .bank_hist_wr_addr   (bank_hist_wr_addr),
    .bank_hist_wr_data   (bank_hist_wr_data),
    .bank_hist_wr_mask   (bank_hist_wr_mask),
    .bank_head_rd_en     (bank_head_rd_en),
    .bank_head_rd_addr   (bank_head_rd_addr),
    .bank_head_rd_data   (bank_head_rd_data),
    .bank_head_wr_en     (bank_head_wr_en),
    .bank_head_wr_addr   (bank_head_wr_addr),
    .bank_head_wr_data   (bank_head_wr_data)
  );

  genvar slot;
  generate
    for (slot = 0; slot < 3; slot = slot + 1) begin : g_bank
      slot_bank u_bank (
        .clk          (core_clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .hist_rd_en   (bank_hist_rd_en[slot]),
        .hist_rd_addr (bank_hist_rd_addr[9*slot+8:9*slot]),
        .hist_rd_data (bank_hist_rd_data[32*slot+31:32*slot]),
        .hist_wr_en   (bank_hist_wr_en[slot]),
        .hist_wr_addr (bank_hist_wr_addr[9*slot+8:9*slot]),
        .hist_wr_data (bank_hist_wr_data[32*slot+31:32*slot]),
        .hist_wr_mask (bank_hist_wr_mask[4*slot+3:4*slot]),
        .head_rd_en   (bank_head_rd_en[slot]),
        .head_rd_addr (bank_head_rd_addr[9*slot+8:9*slot]),
        .head_rd_data (bank_head_rd_data[16*slot+15:16*slot]),
        .head_wr_en   (bank_head_wr_en[slot]),
        .head_wr_addr (bank_head_wr_addr[9*slot+8:9*slot]),
        .head_wr_data (bank_head_wr_data[16*slot+15:16*slot])
      );
    end
  endgenerate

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

  // Clock, cycle count and watchdog
  initial begin
    core_clk = 1'b0;
    forever #5 core_clk = ~core_clk;
  end

  initial begin
    cycle = 0;
    forever begin
      @(posedge core_clk);
      cycle = cycle + 1;
    end
  end

  initial begin
    #1_000_000;
    $display("watchdog: cal_done %0d drainer state %0d write_offset %0d loader state %0d write_offset %0d grants %0d %0d",
             cal_done, u_drainer.state, u_drainer.write_offset, u_loader.state, u_loader.write_offset, load_mem_grant, drain_mem_grant);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // The three selects must never share a slot
  always @(posedge core_clk) begin
    if ((active_sel & load_sel) != 0 || (active_sel & drain_sel) != 0 || (load_sel & drain_sel) != 0) begin
      errors = errors + 1;
      $display("ERROR overlapping slot selects at %0t", $time);
    end
  end

  // Engine side access, through the four-cycle path
  task automatic fill_slot(input integer index);
    integer word;
    active_sel = 3'b001 << index;
    engine_write_enable = 1'b1;
    for (word = 0; word < 512; word = word + 1) begin
      @(posedge core_clk);
      #0.1;
      hist_wr_en = 1'b1;
      hist_wr_addr = word;
      hist_wr_data = $urandom;
      hist_wr_mask = 4'hf;
      head_wr_en = 1'b1;
      head_wr_addr = word;
      head_wr_data = $urandom;
      slot_hist[index][word] = hist_wr_data;
      slot_head[index][word] = head_wr_data;
    end
    @(posedge core_clk);
    #0.1;
    hist_wr_en = 1'b0;
    head_wr_en = 1'b0;
    active_sel = 3'b000;
  endtask

  task automatic check_slot(input integer index, input bit head_cleared, input string what);
    integer word;
    integer issued;
    integer mismatches;
    integer addr_pipe [$];
    active_sel = 3'b001 << index;
    mismatches = 0;
    issued = 0;
    word = 0;
    while (word < 512) begin
      @(posedge core_clk);
      if (addr_pipe.size() == 3) begin
        if (hist_rd_data !== slot_hist[index][addr_pipe[0]]) begin
          mismatches = mismatches + 1;
        end
        if (head_rd_data !== (head_cleared ? 16'h0000 : slot_head[index][addr_pipe[0]])) begin
          mismatches = mismatches + 1;
        end
        void'(addr_pipe.pop_front());
        word = word + 1;
      end
      #0.1;
      if (issued < 512) begin
        hist_rd_en = 1'b1;
        hist_rd_addr = issued;
        head_rd_en = 1'b1;
        head_rd_addr = issued;
        addr_pipe.push_back(issued);
        issued = issued + 1;
      end else begin
        hist_rd_en = 1'b0;
        head_rd_en = 1'b0;
        addr_pipe.push_back(0);
      end
    end
    hist_rd_en = 1'b0;
    head_rd_en = 1'b0;
    active_sel = 3'b000;
    if (mismatches != 0) begin
      errors = errors + 1;
      $display("ERROR %s: slot %0d has %0d wrong words", what, index, mismatches);
    end else begin
      $display("%s: slot %0d holds the expected context", what, index);
    end
  endtask

  // Memory image of a DLCI against a slot's contents
  task automatic check_memory(input integer dlci, input integer index, input string what);
    integer offset;
    integer mismatches;
    bit [15:0] want;
    mismatches = 0;
    // the last commands are still in the pad pipeline when drain_done pulses
    repeat (6) @(posedge core_clk);
    for (offset = 0; offset < 1536; offset = offset + 1) begin
      if (offset < 1024) begin
        want = offset[0] ? slot_hist[index][offset >> 1][31:16] : slot_hist[index][offset >> 1][15:0];
      end else begin
        want = slot_head[index][offset - 1024];
      end
      if (u_sram.peek({dlci[9:0], offset[10:0]}) !== want) begin
        mismatches = mismatches + 1;
      end
    end
    if (mismatches != 0) begin
      errors = errors + 1;
      $display("ERROR %s: DLCI %0d memory has %0d wrong words", what, dlci, mismatches);
    end
  endtask

  // Commands
  task automatic start_drain(input integer index, input integer dlci);
    @(posedge core_clk);
    #0.1;
    drain_sel = 3'b001 << index;
    drain_start = 1'b1;
    drain_dlci = dlci;
    @(posedge core_clk);
    #0.1;
    drain_start = 1'b0;
  endtask

  task automatic start_load(input integer index, input integer dlci, input bit clear);
    @(posedge core_clk);
    #0.1;
    load_sel = 3'b001 << index;
    load_start = 1'b1;
    load_clear = clear;
    load_dlci = dlci;
    @(posedge core_clk);
    #0.1;
    load_start = 1'b0;
  endtask

  task automatic wait_drain();
    while (!drain_done) @(posedge core_clk);
    #0.1;
    drain_sel = 3'b000;
  endtask

  task automatic wait_load();
    while (!load_done) @(posedge core_clk);
    @(posedge core_clk);
    #0.1;
    load_sel = 3'b000;
  endtask

  integer started;
  integer drain_cycles;
  integer load_cycles;
  integer swap_cycles;
  integer yield_cycles;
  bit [31:0] saved_hist [0:511];
  bit [15:0] saved_head [0:511];

  initial begin
    errors = 0;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    scan_en = 1'b0;
    active_sel = 3'b000;
    load_sel = 3'b000;
    drain_sel = 3'b000;
    engine_write_enable = 1'b1;
    hist_rd_en = 1'b0;
    hist_rd_addr = 9'd0;
    hist_wr_en = 1'b0;
    hist_wr_addr = 9'd0;
    hist_wr_data = 32'd0;
    hist_wr_mask = 4'd0;
    head_rd_en = 1'b0;
    head_rd_addr = 9'd0;
    head_wr_en = 1'b0;
    head_wr_addr = 9'd0;
    head_wr_data = 16'd0;
    load_start = 1'b0;
    load_clear = 1'b0;
    load_dlci = 10'd0;
    drain_start = 1'b0;
    drain_abort = 1'b0;
    drain_dlci = 10'd0;
    rst_n = 1'b1;
    fb_rst_n = 1'b1;
    #1;
    rst_n = 1'b0;
    fb_rst_n = 1'b0;
    repeat (20) @(posedge core_clk);
    #0.1;
    rst_n = 1'b1;
    @(posedge mem_fb_clk);
    #0.1;
    fb_rst_n = 1'b1;
    while (!cal_done) @(posedge core_clk);

    // Round trip: slot 0 to DLCI 5 and back into slot 1
    fill_slot(0);
    started = cycle;
    start_drain(0, 5);
    wait_drain();
    drain_cycles = cycle - started;
    check_memory(5, 0, "drain");
    started = cycle;
    start_load(1, 5, 1'b0);
    wait_load();
    load_cycles = cycle - started;
    slot_hist[1] = slot_hist[0];
    slot_head[1] = slot_head[0];
    check_slot(1, 1'b0, "load");

    // Swap: drain slot 2 to DLCI 9 while slot 0 loads DLCI 5, both started together
    fill_slot(0);
    fill_slot(2);
    @(posedge core_clk);
    #0.1;
    started = cycle;
    drain_sel = 3'b100;
    drain_start = 1'b1;
    drain_dlci = 10'd9;
    load_sel = 3'b001;
    load_start = 1'b1;
    load_clear = 1'b0;
    load_dlci = 10'd5;
    @(posedge core_clk);
    #0.1;
    drain_start = 1'b0;
    load_start = 1'b0;
    fork
      wait_drain();
      wait_load();
    join
    swap_cycles = cycle - started;
    slot_hist[0] = slot_hist[1];
    slot_head[0] = slot_head[1];
    check_slot(0, 1'b0, "swap load");
    check_memory(9, 2, "swap drain");

    // A load that arrives in the middle of a drain takes the bus at the next 512-word boundary
    saved_hist = slot_hist[2];
    saved_head = slot_head[2];
    fill_slot(2);
    fill_slot(1);
    started = cycle;
    start_drain(1, 12);
    repeat (700) @(posedge core_clk);
    start_load(2, 9, 1'b0);
    fork
      wait_drain();
      wait_load();
    join
    yield_cycles = cycle - started;
    check_memory(12, 1, "yield drain");
    slot_hist[2] = saved_hist;
    slot_head[2] = saved_head;
    check_slot(2, 1'b0, "yield load");

    // Abort, then a full drain of the same slot to the same DLCI
    fill_slot(0);
    start_drain(0, 20);
    repeat (300 + $urandom % 200) @(posedge core_clk);
    #0.1;
    drain_abort = 1'b1;
    drain_sel = 3'b000;
    @(posedge core_clk);
    #0.1;
    drain_abort = 1'b0;
    repeat (20) @(posedge core_clk);
    if (drain_mem_req || u_mem_ctrl.drain_grant) begin
      errors = errors + 1;
      $display("ERROR drainer still holds the bus after an abort");
    end
    fill_slot(0);
    start_drain(0, 20);
    wait_drain();
    check_memory(20, 0, "drain after abort");

    // Head table clear
    fill_slot(1);
    start_load(1, 0, 1'b1);
    wait_load();
    check_slot(1, 1'b1, "head clear");

    // Crossbar blocks engine writes in passthrough
    active_sel = 3'b010;
    engine_write_enable = 1'b0;
    @(posedge core_clk);
    #0.1;
    hist_wr_en = 1'b1;
    hist_wr_addr = 9'd7;
    hist_wr_data = 32'hdeadbeef;
    hist_wr_mask = 4'hf;
    head_wr_en = 1'b1;
    head_wr_addr = 9'd7;
    head_wr_data = 16'hbeef;
    @(posedge core_clk);
    #0.1;
    hist_wr_en = 1'b0;
    head_wr_en = 1'b0;
    engine_write_enable = 1'b1;
    check_slot(1, 1'b1, "passthrough write block");

    $display("FIGURE drain_cycles %0d", drain_cycles);
    $display("FIGURE load_cycles %0d", load_cycles);
    $display("FIGURE swap_cycles %0d", swap_cycles);
    $display("FIGURE yield_swap_cycles %0d", yield_cycles);
    errors = errors + u_sram.errors;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL errors %0d", errors);
    end
    $finish;
  end

endmodule
