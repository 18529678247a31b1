// context_manager with directory, loader, drainer, memory path and slot banks, against a reference
// of every DLCI's state. An engine model checks at each frame start that the active slot holds exactly
// the history and head table that the DLCI's previous frames left, then writes the new frame.
`timescale 1ns/1ps
module tb_cm;

  localparam integer DLCIS = 12;

  logic        core_clk;
  logic        rst_n;
  logic        hard_rst_n;
  logic        fb_rst_n;
  logic        scan_en;

  // request
  logic        req_valid;
  logic        req_ready;
  logic [9:0]  req_dlci;
  logic [15:0] req_address;
  logic [8:0]  req_word;
  logic [10:0] req_length;
  logic        stream_start;
  logic [8:0]  stream_word;
  logic [10:0] stream_length;
  logic        frame_commit;
  logic [9:0]  out_free_words;

  // engine
  logic        ctl_start;
  logic        ctl_passthrough;
  logic        ctl_reset;
  logic [11:0] ctl_fill;
  logic [10:0] ctl_wpos;
  logic [47:0] ctl_header;
  logic [2:0]  ctl_header_bytes;
  logic        ctl_busy;
  logic        ctl_done;
  logic [11:0] ctl_fill_out;
  logic [10:0] ctl_wpos_out;
  logic [10:0] ctl_out_bytes;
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

  // ring
  logic        dlci_cmd_valid;
  logic [2:0]  dlci_cmd_op;
  logic [9:0]  dlci_cmd_dlci;
  logic        dlci_cmd_done;
  logic [15:0] dlci_cmd_data;
  logic        cm_ready;
  logic        ev_pass_frame;
  logic        ev_reset_ack;
  logic        ev_comp_frame;
  logic [10:0] ev_in_bytes;
  logic [10:0] ev_out_bytes;

  // between the units
  logic        dir_op_valid;
  logic        dir_op_ready;
  logic [1:0]  dir_op_code;
  logic [2:0]  dir_op_cmd;
  logic [9:0]  dir_op_dlci;
  logic [31:0] dir_op_entry;
  logic        dir_result_valid;
  logic [31:0] dir_result_entry;
  logic        dir_clear_done;
  logic        load_start;
  logic        load_clear;
  logic [9:0]  load_dlci;
  logic        load_done;
  logic        drain_start;
  logic        drain_abort;
  logic [9:0]  drain_dlci;
  logic        drain_done;
  logic        cal_done;
  logic [2:0]  active_sel;
  logic [2:0]  load_sel;
  logic [2:0]  drain_sel;
  logic        engine_write_enable;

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

  // ------------------------------------------------------------------------------------------------
  // Design
  context_manager u_cm (
    .clk                 (core_clk),
    .rst_n               (rst_n),
    .hard_rst_n          (hard_rst_n),
    .scan_en             (scan_en),
    .req_valid           (req_valid),
    .req_ready           (req_ready),
    .req_dlci            (req_dlci),
    .req_address         (req_address),
    .req_word            (req_word),
    .req_length          (req_length),
    .stream_start        (stream_start),
    .stream_word         (stream_word),
    .stream_length       (stream_length),
    .frame_commit        (frame_commit),
    .out_free_words      (out_free_words),
    .ctl_start           (ctl_start),
    .ctl_passthrough     (ctl_passthrough),
    .ctl_reset           (ctl_reset),
    .ctl_fill            (ctl_fill),
    .ctl_wpos            (ctl_wpos),
    .ctl_header          (ctl_header),
    .ctl_header_bytes    (ctl_header_bytes),
    .ctl_busy            (ctl_busy),
    .ctl_done            (ctl_done),
    .ctl_fill_out        (ctl_fill_out),
    .ctl_wpos_out        (ctl_wpos_out),
    .ctl_out_bytes       (ctl_out_bytes),
    .dlci_cmd_valid      (dlci_cmd_valid),
    .dlci_cmd_op         (dlci_cmd_op),
    .dlci_cmd_dlci       (dlci_cmd_dlci),
    .dlci_cmd_done       (dlci_cmd_done),
    .dlci_cmd_data       (dlci_cmd_data),
    .cm_ready            (cm_ready),
    .ev_pass_frame       (ev_pass_frame),
    .ev_reset_ack        (ev_reset_ack),
    .ev_comp_frame       (ev_comp_frame),
    .ev_in_bytes         (ev_in_bytes),
    .ev_out_bytes        (ev_out_bytes),
    .dir_op_valid        (dir_op_valid),
    .dir_op_ready        (dir_op_ready),
    .dir_op_code         (dir_op_code),
    .dir_op_cmd          (dir_op_cmd),
    .dir_op_dlci         (dir_op_dlci),
    .dir_op_entry        (dir_op_entry),
    .dir_result_valid    (dir_result_valid),
    .dir_result_entry    (dir_result_entry),
    .dir_clear_done      (dir_clear_done),
    .load_start          (load_start),
    .load_clear          (load_clear),
    .load_dlci           (load_dlci),
    .load_done           (load_done),
    .drain_start         (drain_start),
    .drain_abort         (drain_abort),
    .drain_dlci          (drain_dlci),
    .drain_done          (drain_done),
    .mem_cal_done        (cal_done),
    .active_sel          (active_sel),
    .load_sel            (load_sel),
    .drain_sel           (drain_sel),
    .engine_write_enable (engine_write_enable)
  );

  directory u_directory (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .hard_rst_n   (hard_rst_n),
    .scan_en      (scan_en),
    .op_valid     (dir_op_valid),
    .op_ready     (dir_op_ready),
    .op_code      (dir_op_code),
    .op_cmd       (dir_op_cmd),
    .op_dlci      (dir_op_dlci),
    .op_entry     (dir_op_entry),
    .result_valid (dir_result_valid),
    .result_entry (dir_result_entry),
    .clear_done   (dir_clear_done)
  );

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

  // ------------------------------------------------------------------------------------------------
  // Reference state of each DLCI
  integer    dlci_list [0:DLCIS-1];
  bit        ref_enable [0:DLCIS-1];
  bit        ref_request [0:DLCIS-1];
  bit        ref_resync [0:DLCIS-1];
  bit [7:0]  ref_seq [0:DLCIS-1];
  bit [10:0] ref_wpos [0:DLCIS-1];
  bit [11:0] ref_fill [0:DLCIS-1];
  bit [7:0]  ref_hist [0:DLCIS-1][0:2047];
  bit [15:0] ref_head [0:DLCIS-1][0:511];
  bit        ref_head_known [0:DLCIS-1];
  bit [15:0] prev_word [0:DLCIS-1];
  integer    prev_cycle [0:DLCIS-1];

  integer errors;
  integer seed;
  integer cycle;
  string  test;
  bit     fast;

  integer frames_committed;
  integer compressed_frames;
  integer passthrough_frames;
  integer reset_frames;
  integer revives;
  integer loads;
  integer clears;
  integer aborts;
  integer core_resets;
  integer commands_done;
  integer revive_at_done;
  integer revive_of_drained;
  integer writebacks [int];

  function automatic integer index_of(input integer dlci);
    index_of = -1;
    for (int i = 0; i < DLCIS; i++) begin
      if (dlci_list[i] == dlci) index_of = i;
    end
  endfunction

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors < 20) begin
      $display("ERROR %s at %0t", message, $time);
    end
  endtask

  // ------------------------------------------------------------------------------------------------
  // Clock, cycles, watchdog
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
    #20_000_000;
    $display("watchdog: committed %0d of %0d req_state %0d decision %0d prepared %0d running %0d busy %0d free %0d need %0d engine %0d",
             frames_committed, frame_dlci.size(), u_cm.req_state, u_cm.decision, u_cm.prepared_ready, u_cm.frame_running, ctl_busy,
             out_free_words, u_cm.need_words, engine_state);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // ------------------------------------------------------------------------------------------------
  // Request source: frames in order, rewound to the first uncommitted frame after a core-side reset
  integer frame_dlci [$];
  integer frame_length [$];
  integer next_frame;
  integer taken_frame [$];
  bit     hold_requests;

  always @(posedge core_clk) begin
    if (rst_n && req_valid && req_ready) begin
      taken_frame.push_back(next_frame);
    end
  end

  initial begin
    next_frame = 0;
    req_valid = 1'b0;
    req_dlci = 10'd0;
    req_address = 16'd0;
    req_word = 9'd0;
    req_length = 11'd0;
    forever begin
      @(posedge core_clk);
      if (!rst_n) begin
        #0.1;
        req_valid = 1'b0;
        next_frame = frames_committed;
      end else if (req_valid && req_ready) begin
        #0.1;
        req_valid = 1'b0;
        next_frame = next_frame + 1;
      end else if (!req_valid && !hold_requests && next_frame < frame_dlci.size()) begin
        #0.1;
        req_valid = 1'b1;
        req_dlci = frame_dlci[next_frame];
        req_address = {req_dlci[3:0], 4'b0001, req_dlci[9:4], 2'b00};
        req_word = next_frame * 7;
        req_length = frame_length[next_frame];
      end
    end
  end

  task automatic queue_frame(input integer dlci, input integer length);
    frame_dlci.push_back(dlci);
    frame_length.push_back(length);
  endtask

  task automatic wait_frames();
    integer last;
    last = cycle;
    while (frames_committed < frame_dlci.size()) begin
      @(posedge core_clk);
      if (cycle - last > 40000) begin
        fail("frames stalled");
        $display("watchdog: committed %0d of %0d req_state %0d decision %0d prepared %0d running %0d busy %0d free %0d need %0d engine %0d",
             frames_committed, frame_dlci.size(), u_cm.req_state, u_cm.decision, u_cm.prepared_ready, u_cm.frame_running, ctl_busy,
             out_free_words, u_cm.need_words, engine_state);
        $display("stalled: committed %0d of %0d, req_state %0d", frames_committed, frame_dlci.size(), u_cm.req_state);
        break;
      end
      if (frames_committed > 0 && frame_commit) last = cycle;
    end
  endtask

  // Invariants
  always @(posedge core_clk) begin
    if (req_ready && !cm_ready) fail("req_ready before cm_ready");
    if (dlci_cmd_done && !cm_ready) fail("command done before cm_ready");
    if (!rst_n && mem_ce_n_q !== 1'b1) fail("mem_ce_n low in reset");
    if ((active_sel & load_sel) != 0 || (active_sel & drain_sel) != 0 || (load_sel & drain_sel) != 0) begin
      fail("overlapping slot selects");
    end
    if (stream_start !== ctl_start) fail("stream_start and ctl_start apart");
    if (load_start) begin
      if (load_clear) clears = clears + 1;
      else loads = loads + 1;
    end
    if (drain_abort) aborts = aborts + 1;
    if (u_cm.decide_revive) begin
      if ($test$plusargs("trace")) $display("%0t revive slot %b drain_sel %b drain_done %0d drained %b draining %b dlci %0d", $time, u_cm.hit_draining, drain_sel, drain_done, u_cm.drained, u_cm.draining, u_cm.req_dlci_q);
      revives = revives + 1;
      if (drain_done && (u_cm.hit_draining == drain_sel)) revive_at_done = revive_at_done + 1;
      if ((u_cm.hit_draining & u_cm.drained) != 0) revive_of_drained = revive_of_drained + 1;
    end
    if ($test$plusargs("trace")) begin
      if (drain_start) $display("%0t drain_start dlci %0d sel %b", $time, drain_dlci, u_cm.drain_first);
      if (drain_done) $display("%0t drain_done sel %b", $time, drain_sel);
      if (drain_abort) $display("%0t drain_abort", $time);
      if (load_start) $display("%0t load_start dlci %0d clear %0d", $time, load_dlci, load_clear);
      if (u_cm.result_writeback) $display("%0t writeback slot %b", $time, u_cm.writeback_slot);
      if (ctl_start) $display("%0t activate active %b load %b draining %b drained %b", $time, active_sel, load_sel, u_cm.draining, u_cm.drained);
      if (frame_commit) $display("%0t commit", $time);
    end
    if (u_cm.result_writeback) writebacks[u_cm.tags[34*(u_cm.writeback_slot == 3'b100 ? 2 : (u_cm.writeback_slot == 3'b010 ? 1 : 0))+23 +: 10]]++;
  end

  // A DLCI is in at most one slot
  always @(posedge core_clk) begin
    for (int a = 0; a < 3; a++) begin
      for (int b = a + 1; b < 3; b++) begin
        if (u_cm.tags[34*a+33] && u_cm.tags[34*b+33] && u_cm.tags[34*a+23 +: 10] == u_cm.tags[34*b+23 +: 10]) begin
          fail($sformatf("DLCI %0d in two slots", u_cm.tags[34*a+23 +: 10]));
        end
      end
    end
  end

  // ------------------------------------------------------------------------------------------------
  // Engine model
  typedef enum int {E_IDLE, E_CHECK, E_WAIT, E_WRITE, E_DONE} engine_state_t;
  engine_state_t engine_state;
  integer    frame_index;
  integer    frame_ref;
  integer    frame_payload;
  bit        frame_pass;
  bit        frame_r;
  bit [7:0]  frame_seq;
  bit        frame_ack_request;
  bit        frame_ack_resync;
  bit [10:0] frame_wpos;
  bit [11:0] frame_fill;
  bit [7:0]  frame_bytes [0:1599];
  integer    head_index [0:3];
  integer    issued;
  integer    compared;
  integer    written;
  integer    wait_count;
  integer    read_pipe [0:2];
  bit        pipe_valid [0:2];
  bit [15:0] seen_head [0:511];
  integer    frame_active_ref;

  task automatic start_frame();
    integer index;
    bit     expect_pass;
    bit     expect_r;
    if (taken_frame.size() == 0) begin
      fail("frame started without a taken request");
      return;
    end
    frame_index = taken_frame.pop_front();
    frame_ref = index_of(frame_dlci[frame_index]);
    frame_payload = frame_length[frame_index] - 2;
    index = frame_ref;
    expect_pass = !ref_enable[index];
    expect_r = !expect_pass && (ref_request[index] || ref_resync[index]);
    frame_pass = ctl_passthrough;
    frame_r = ctl_reset;
    frame_seq = ctl_header[47:40];
    frame_wpos = ctl_wpos;
    frame_fill = ctl_fill;
    frame_ack_request = !expect_pass && ref_request[index];
    frame_ack_resync = !expect_pass && ref_resync[index];
    if (ctl_passthrough !== expect_pass) fail($sformatf("frame %0d DLCI %0d passthrough %0d expected %0d", frame_index, dlci_list[index], ctl_passthrough, expect_pass));
    if (!expect_pass) begin
      if (ctl_reset !== expect_r) fail($sformatf("frame %0d DLCI %0d R %0d expected %0d", frame_index, dlci_list[index], ctl_reset, expect_r));
      if (ctl_header[47:40] !== (expect_r ? 8'd0 : ref_seq[index])) fail($sformatf("frame %0d DLCI %0d sequence %0d expected %0d", frame_index, dlci_list[index], ctl_header[47:40], expect_r ? 0 : ref_seq[index]));
      if (ctl_header[39:32] !== {1'b0, expect_r, 6'd0}) fail("DCP header byte");
      if (ctl_header[31:16] !== 16'hb003) fail("control and NLPID bytes");
      if (ctl_header_bytes !== 3'd6) fail("header length");
      if (!expect_r && (ctl_fill !== ref_fill[index] || ctl_wpos !== ref_wpos[index])) begin
        fail($sformatf("frame %0d DLCI %0d fill %0d wpos %0d expected %0d %0d", frame_index, dlci_list[index], ctl_fill, ctl_wpos, ref_fill[index], ref_wpos[index]));
      end
      if (expect_r && (ctl_fill !== 0 || ctl_wpos !== 0)) fail("reset frame with a fill");
    end else if (ctl_header_bytes !== 3'd2) begin
      fail("passthrough header length");
    end
    if (ctl_header[15:0] !== {frame_dlci[frame_index][3:0], 4'b0001, frame_dlci[frame_index][9:4], 2'b00}) fail("address bytes");
    if (stream_word !== 9'(frame_index * 7) || stream_length !== 11'(frame_length[frame_index])) fail("stream word or length");
    for (int i = 0; i < frame_payload; i++) begin
      frame_bytes[i] = $urandom;
    end
    for (int i = 0; i < 4; i++) begin
      head_index[i] = $urandom % 512;
    end
    frame_active_ref = index;
  endtask

  function automatic bit byte_live(input integer position);
    integer distance;
    distance = (frame_wpos - position) & 2047;
    return distance >= 1 && distance <= frame_fill && !frame_r;
  endfunction

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_state <= E_IDLE;
      ctl_busy <= 1'b0;
      ctl_done <= 1'b0;
      hist_rd_en <= 1'b0;
      head_rd_en <= 1'b0;
      hist_wr_en <= 1'b0;
      head_wr_en <= 1'b0;
      frame_active_ref = -1;
    end else begin
      ctl_done <= 1'b0;
      hist_rd_en <= 1'b0;
      head_rd_en <= 1'b0;
      hist_wr_en <= 1'b0;
      head_wr_en <= 1'b0;
      case (engine_state)
        E_IDLE: begin
          if (ctl_start) begin
            start_frame();
            ctl_busy <= 1'b1;
            issued = 0;
            compared = 0;
            pipe_valid[0] = 1'b0;
            pipe_valid[1] = 1'b0;
            pipe_valid[2] = 1'b0;
            written = 0;
            wait_count = 0;
            engine_state <= (fast || frame_pass) ? E_WAIT : E_CHECK;
          end
        end

        // read every word and entry of the active slot and compare the live part
        E_CHECK: begin
          if (pipe_valid[2]) begin
            integer word;
            word = read_pipe[2];
            for (int lane = 0; lane < 4; lane++) begin
              if (byte_live(4 * word + lane) && hist_rd_data[8*lane +: 8] !== ref_hist[frame_ref][4 * word + lane]) begin
                fail($sformatf("frame %0d DLCI %0d history byte %0d is %02h, expected %02h", frame_index, dlci_list[frame_ref], 4 * word + lane, hist_rd_data[8*lane +: 8], ref_hist[frame_ref][4 * word + lane]));
              end
            end
            seen_head[word] = head_rd_data;
            if (!frame_r && ref_head_known[frame_ref] && head_rd_data !== ref_head[frame_ref][word]) begin
              fail($sformatf("frame %0d DLCI %0d head %0d is %04h, expected %04h", frame_index, dlci_list[frame_ref], word, head_rd_data, ref_head[frame_ref][word]));
            end
            compared = compared + 1;
          end
          read_pipe[2] = read_pipe[1];
          pipe_valid[2] = pipe_valid[1];
          read_pipe[1] = read_pipe[0];
          pipe_valid[1] = pipe_valid[0];
          pipe_valid[0] = 1'b0;
          if (issued < 512) begin
            hist_rd_en <= 1'b1;
            hist_rd_addr <= issued;
            head_rd_en <= 1'b1;
            head_rd_addr <= issued;
            read_pipe[0] = issued;
            pipe_valid[0] = 1'b1;
            issued = issued + 1;
          end
          if (compared == 512) begin
            if (frame_r || !ref_head_known[frame_ref]) begin
              for (int i = 0; i < 512; i++) ref_head[frame_ref][i] = seen_head[i];
              ref_head_known[frame_ref] = 1'b1;
            end
            engine_state <= E_WRITE;
          end
        end

        // preload and pipeline time of the real engine
        E_WAIT: begin
          wait_count = wait_count + 1;
          if (wait_count == 40) engine_state <= E_WRITE;
        end

        // one history byte a cycle, then four head entries; a passthrough frame tries the same
        // writes, which the crossbar must block
        E_WRITE: begin
          if (written < frame_payload) begin
            integer position;
            position = ((frame_r ? 0 : frame_wpos) + written) & 2047;
            hist_wr_en <= 1'b1;
            hist_wr_addr <= position >> 2;
            hist_wr_data <= {4{frame_bytes[written]}};
            hist_wr_mask <= 4'b0001 << (position & 3);
            written = written + 1;
          end else if (written < frame_payload + 4) begin
            head_wr_en <= 1'b1;
            head_wr_addr <= head_index[written - frame_payload];
            head_wr_data <= {1'b1, 4'b0000, 11'(frame_wpos + written)};
            written = written + 1;
          end else begin
            engine_state <= E_DONE;
          end
        end

        E_DONE: begin
          ctl_done <= 1'b1;
          ctl_busy <= 1'b0;
          ctl_fill_out <= frame_r ? 12'(frame_payload) : ((frame_fill + frame_payload > 2048) ? 12'd2048 : 12'(frame_fill + frame_payload));
          ctl_wpos_out <= 11'((frame_r ? 0 : frame_wpos) + frame_payload);
          ctl_out_bytes <= 11'(6 + frame_payload / 2 + 1);
          engine_state <= E_IDLE;
        end

        default: engine_state <= E_IDLE;
      endcase
    end
  end

  // Commit: the reference takes the frame
  always @(posedge core_clk) begin
    if (rst_n && frame_commit) begin
      integer index;
      index = frame_active_ref;
      prev_word[index] = {ref_enable[index], ref_resync[index], ref_request[index], ref_fill[index] == 2048, 4'd0, ref_seq[index]};
      prev_cycle[index] = cycle;
      frames_committed = frames_committed + 1;
      if (frame_pass) begin
        passthrough_frames = passthrough_frames + 1;
        if (!ev_pass_frame || ev_comp_frame) fail("passthrough counter events");
      end else begin
        compressed_frames = compressed_frames + 1;
        if (!ev_comp_frame || ev_pass_frame) fail("compressed counter events");
        if (ev_reset_ack !== frame_r) fail("reset acknowledge event");
        if (ev_in_bytes !== 11'(frame_payload)) fail("input byte count");
        if (ev_out_bytes !== 11'(frame_payload / 2 + 1)) fail("output byte count");
        if (frame_r) begin
          reset_frames = reset_frames + 1;
          ref_wpos[index] = 0;
          ref_fill[index] = 0;
        end
        for (int i = 0; i < frame_payload; i++) begin
          ref_hist[index][(ref_wpos[index] + i) & 2047] = frame_bytes[i];
        end
        for (int i = 0; i < 4; i++) begin
          ref_head[index][head_index[i]] = {1'b1, 4'b0000, 11'(frame_wpos + frame_payload + i)};
        end
        ref_fill[index] = (ref_fill[index] + frame_payload > 2048) ? 2048 : ref_fill[index] + frame_payload;
        ref_wpos[index] = (ref_wpos[index] + frame_payload) & 2047;
        ref_seq[index] = frame_seq + 1;
        if (frame_ack_request) ref_request[index] = 1'b0;
        if (frame_ack_resync) ref_resync[index] = 1'b0;
      end
      frame_active_ref = -1;
    end
  end

  // ------------------------------------------------------------------------------------------------
  // Ring commands, applied to the reference when done
  localparam [2:0] ENABLE = 3'd2;
  localparam [2:0] DISABLE = 3'd3;
  localparam [2:0] RESET_REQ = 3'd4;
  localparam [2:0] READ_DLCI = 3'd5;

  semaphore ring_lock;

  task automatic command(input bit [2:0] op, input integer dlci);
    integer index;
    bit [15:0] want;
    ring_lock.get(1);
    index = index_of(dlci);
    @(posedge core_clk);
    #0.1;
    dlci_cmd_valid = 1'b1;
    dlci_cmd_op = op;
    dlci_cmd_dlci = dlci;
    @(posedge core_clk);
    while (!(dlci_cmd_done && rst_n)) @(posedge core_clk);
    want = {ref_enable[index], ref_resync[index], ref_request[index], ref_fill[index] == 2048, 4'd0, ref_seq[index]};
    case (op)
      ENABLE: begin
        ref_enable[index] = 1'b1;
        ref_request[index] = 1'b1;
        if (frame_active_ref == index) frame_ack_request = 1'b0;
      end
      DISABLE: ref_enable[index] = 1'b0;
      RESET_REQ: begin
        ref_request[index] = 1'b1;
        if (frame_active_ref == index) frame_ack_request = 1'b0;
      end
      READ_DLCI: begin
        if (dlci_cmd_data !== want && !(cycle - prev_cycle[index] <= 3 && dlci_cmd_data === prev_word[index])) fail($sformatf("READ_DLCI %0d gave %04h, expected %04h", dlci, dlci_cmd_data, want));
      end
      default: ;
    endcase
    if (op != READ_DLCI && dlci_cmd_data !== 16'd0) fail("command data not zero");
    commands_done = commands_done + 1;
    #0.1;
    dlci_cmd_valid = 1'b0;
    ring_lock.put(1);
  endtask

  // ------------------------------------------------------------------------------------------------
  // Resets
  task automatic core_reset(input integer cycles);
    @(posedge core_clk);
    #0.1;
    rst_n = 1'b0;
    // every resident DLCI gets a resynchronization pending
    for (int s = 0; s < 3; s++) begin
      if (u_cm.tags[34*s+33]) begin
        integer index;
        index = index_of(u_cm.tags[34*s+23 +: 10]);
        ref_resync[index] = 1'b1;
        ref_seq[index] = u_cm.tags[34*s +: 8];
        ref_wpos[index] = u_cm.tags[34*s+12 +: 11];
        ref_fill[index] = u_cm.tags[34*s+8] ? 12'd2048 : {1'b0, ref_wpos[index]};
      end
    end
    taken_frame.delete();
    core_resets = core_resets + 1;
    @(posedge mem_fb_clk);
    #0.1;
    fb_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #0.1;
    rst_n = 1'b1;
    @(posedge mem_fb_clk);
    #0.1;
    fb_rst_n = 1'b1;
  endtask

  task automatic chip_reset();
    @(posedge core_clk);
    #0.1;
    rst_n = 1'b0;
    hard_rst_n = 1'b0;
    fb_rst_n = 1'b0;
    for (int i = 0; i < DLCIS; i++) begin
      ref_enable[i] = 1'b0;
      ref_request[i] = 1'b0;
      ref_resync[i] = 1'b0;
      ref_seq[i] = 8'd0;
      ref_wpos[i] = 11'd0;
      ref_fill[i] = 12'd0;
      ref_head_known[i] = 1'b0;
    end
    taken_frame.delete();
    repeat (100) @(posedge core_clk);
    #0.1;
    hard_rst_n = 1'b1;
    rst_n = 1'b1;
    @(posedge mem_fb_clk);
    #0.1;
    fb_rst_n = 1'b1;
  endtask

  task automatic wait_ready();
    while (!cm_ready) @(posedge core_clk);
  endtask

  // ------------------------------------------------------------------------------------------------
  // Tests
  task automatic enable_all();
    for (int i = 0; i < DLCIS; i++) begin
      command(ENABLE, dlci_list[i]);
    end
  endtask

  task automatic run_sequences();
    integer a;
    integer b;
    integer c;
    integer length;
    integer wait_cycles;
    enable_all();
    command(READ_DLCI, dlci_list[0]);

    // A, B, B and A, B, A and A, B, C, A
    a = dlci_list[0];
    b = dlci_list[1];
    c = dlci_list[2];
    queue_frame(a, 100); queue_frame(b, 120); queue_frame(b, 90);
    queue_frame(a, 60); queue_frame(b, 200); queue_frame(a, 33);
    queue_frame(c, 140); queue_frame(a, 70); queue_frame(b, 50); queue_frame(c, 80); queue_frame(a, 300);
    wait_frames();
    command(READ_DLCI, a);
    command(READ_DLCI, b);

    // long run on one DLCI past the 2 KB wrap
    for (int i = 0; i < 14; i++) queue_frame(dlci_list[3], 200 + 37 * i);
    queue_frame(dlci_list[4], 40);
    queue_frame(dlci_list[3], 500);
    wait_frames();
    command(READ_DLCI, dlci_list[3]);

    // reset request while the DLCI is active, mid-frame: the next frame carries R
    queue_frame(dlci_list[5], 1200);
    queue_frame(dlci_list[5], 100);
    while (!(ctl_busy && frame_active_ref == index_of(dlci_list[5]))) @(posedge core_clk);
    repeat (50) @(posedge core_clk);
    command(RESET_REQ, dlci_list[5]);
    wait_frames();

    // reset request while the DLCI is loading from memory
    queue_frame(dlci_list[6], 100);
    queue_frame(dlci_list[7], 60);
    queue_frame(dlci_list[0], 100);
    queue_frame(dlci_list[1], 100);
    queue_frame(dlci_list[2], 100);
    wait_frames();
    queue_frame(dlci_list[0], 600);
    queue_frame(dlci_list[6], 100);
    wait_cycles = 0;
    while (!(load_start && !load_clear && load_dlci == dlci_list[6]) && wait_cycles < 20000) begin
      @(posedge core_clk);
      wait_cycles = wait_cycles + 1;
    end
    if (wait_cycles == 20000) fail("no load of an evicted DLCI");
    repeat (300) @(posedge core_clk);
    command(RESET_REQ, dlci_list[6]);
    wait_frames();

    // reset request while the DLCI is draining, then the DLCI revives or reloads
    queue_frame(dlci_list[8], 100);
    queue_frame(dlci_list[9], 100);
    while (!(drain_start && drain_dlci == dlci_list[8])) @(posedge core_clk);
    command(RESET_REQ, dlci_list[8]);
    queue_frame(dlci_list[8], 100);
    wait_frames();

    // reset request for a DLCI in no slot
    queue_frame(dlci_list[10], 100);
    queue_frame(dlci_list[11], 100);
    queue_frame(dlci_list[0], 100);
    queue_frame(dlci_list[1], 100);
    wait_frames();
    repeat (4000) @(posedge core_clk);
    command(RESET_REQ, dlci_list[10]);
    command(READ_DLCI, dlci_list[10]);
    queue_frame(dlci_list[10], 100);
    wait_frames();

    // disabled DLCI in no slot and in the active slot, then enabled again
    command(DISABLE, dlci_list[2]);
    queue_frame(dlci_list[2], 100);
    queue_frame(dlci_list[2], 100);
    queue_frame(dlci_list[1], 100);
    wait_frames();
    queue_frame(dlci_list[1], 700);
    queue_frame(dlci_list[1], 100);
    while (!(ctl_busy && frame_active_ref == index_of(dlci_list[1]))) @(posedge core_clk);
    command(DISABLE, dlci_list[1]);
    wait_frames();
    command(READ_DLCI, dlci_list[1]);
    command(ENABLE, dlci_list[1]);
    command(ENABLE, dlci_list[2]);
    queue_frame(dlci_list[2], 100);
    queue_frame(dlci_list[1], 100);
    wait_frames();

    // the output buffer holds activation back
    out_free_words = 10'd20;
    queue_frame(dlci_list[0], 400);
    repeat (6000) @(posedge core_clk);
    if (frames_committed == frame_dlci.size()) fail("activation without output room");
    out_free_words = 10'd200;
    wait_frames();
    out_free_words = 10'd512;

    // frames A, B, A with the third request taken around the cycle the drainer finishes A's slot
    for (int k = 0; k < 8; k++) begin
      integer first;
      integer second;
      integer writebacks_before;
      first = dlci_list[2 * (k % 4)];
      second = dlci_list[2 * (k % 4) + 1];
      queue_frame(first, 100);
      queue_frame(second, 100);
      wait_frames();
      hold_requests = 1'b1;
      queue_frame(first, 100);
      writebacks_before = writebacks.exists(first) ? writebacks[first] : 0;
      wait_cycles = 0;
      while (!(drain_sel != 0 && u_drainer.dlci == first && u_drainer.state == 2 && u_drainer.write_offset == 11'(1535 - k))
             && wait_cycles < 20000) begin
        @(posedge core_clk);
        wait_cycles = wait_cycles + 1;
      end
      hold_requests = 1'b0;
      wait_frames();
      if (wait_cycles == 20000) fail("drain of the first DLCI not seen");
      if ((writebacks.exists(first) ? writebacks[first] : 0) != writebacks_before) fail("revived DLCI written back");
    end
    if (revive_at_done == 0 || revive_of_drained == 0) fail("revive did not cross the end of a drain");

    // core-side reset in the middle of a drain
    queue_frame(dlci_list[3], 100);
    queue_frame(dlci_list[4], 100);
    while (!(u_drainer.state == 2 && u_drainer.write_offset > 700)) @(posedge core_clk);
    core_reset(16);
    wait_ready();
    queue_frame(dlci_list[3], 100);
    queue_frame(dlci_list[4], 100);
    queue_frame(dlci_list[5], 100);
    wait_frames();

    // core-side reset during a frame; the frame is compressed again
    queue_frame(dlci_list[6], 1000);
    while (!(ctl_busy && frame_active_ref == index_of(dlci_list[6]))) @(posedge core_clk);
    repeat (100) @(posedge core_clk);
    core_reset(16);
    wait_ready();
    wait_frames();
    for (int i = 0; i < DLCIS; i++) command(READ_DLCI, dlci_list[i]);

    // rst_n in the middle of traffic: directory cleared, every DLCI disabled and empty
    queue_frame(dlci_list[7], 900);
    queue_frame(dlci_list[8], 100);
    while (!(ctl_busy && frame_active_ref == index_of(dlci_list[7]))) @(posedge core_clk);
    repeat (200) @(posedge core_clk);
    hold_requests = 1'b1;
    chip_reset();
    for (int i = 0; i < DLCIS; i++) command(READ_DLCI, dlci_list[i]);
    command(ENABLE, dlci_list[7]);
    command(ENABLE, dlci_list[8]);
    hold_requests = 1'b0;
    wait_frames();
  endtask

  // Random DLCIs, lengths, commands and (in the resets test) core-side resets
  task automatic run_random(input bit with_resets);
    integer count;
    enable_all();
    count = with_resets ? 120 : 160;
    for (int i = 0; i < count; i++) begin
      integer dlci;
      if ($urandom % 3 == 0 && frame_dlci.size() > 0) dlci = frame_dlci[frame_dlci.size() - 1];
      else dlci = dlci_list[$urandom % 6];
      queue_frame(dlci, 3 + $urandom % ((i % 10 == 0) ? 1598 : 300));
    end
    fork
      wait_frames();
      begin
        while (frames_committed < frame_dlci.size() - 3) begin
          integer pick;
          integer dlci;
          bit busy_soon;
          repeat (50 + $urandom % 1500) @(posedge core_clk);
          pick = $urandom % 10;
          dlci = dlci_list[$urandom % 7];
          busy_soon = 1'b0;
          for (int k = frames_committed; k < frames_committed + 4 && k < frame_dlci.size(); k++) begin
            if (frame_dlci[k] == dlci) busy_soon = 1'b1;
          end
          if (pick < 5) command(RESET_REQ, dlci);
          else if (pick < 8) command(READ_DLCI, dlci);
          else if (!busy_soon) command(pick == 8 ? DISABLE : ENABLE, dlci);
          if (with_resets && $urandom % 6 == 0) begin
            core_reset(16 + $urandom % 8);
            wait_ready();
          end
          if ($urandom % 8 == 0) begin
            out_free_words = $urandom % 200;
            repeat ($urandom % 3000) @(posedge core_clk);
            out_free_words = 10'd512;
          end
        end
      end
    join
  endtask

  // Back-to-back 180-byte frames, each on a new DLCI
  task automatic run_throughput();
    integer first;
    integer last;
    integer measured;
    integer start_count;
    enable_all();
    for (int i = 0; i < 60; i++) begin
      queue_frame(dlci_list[i % 8], 180);
    end
    start_count = 24;
    measured = 30;
    while (frames_committed < start_count) @(posedge core_clk);
    first = cycle;
    while (frames_committed < start_count + measured) @(posedge core_clk);
    last = cycle;
    $display("FIGURE frame_cycles %0d", (last - first) / measured);
    wait_frames();
  endtask

  initial begin
    integer list_init [0:DLCIS-1] = '{5, 17, 100, 1023, 0, 512, 33, 900, 64, 250, 777, 1};
    errors = 0;
    frames_committed = 0;
    compressed_frames = 0;
    passthrough_frames = 0;
    reset_frames = 0;
    revives = 0;
    loads = 0;
    clears = 0;
    aborts = 0;
    core_resets = 0;
    commands_done = 0;
    revive_at_done = 0;
    revive_of_drained = 0;
    hold_requests = 1'b0;
    ring_lock = new(1);
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("test=%s", test)) test = "sequences";
    void'($urandom(seed));
    fast = (test == "throughput");
    for (int i = 0; i < DLCIS; i++) begin
      dlci_list[i] = list_init[i];
      ref_enable[i] = 1'b0;
      ref_request[i] = 1'b0;
      ref_resync[i] = 1'b0;
      ref_seq[i] = 8'd0;
      ref_wpos[i] = 11'd0;
      ref_fill[i] = 12'd0;
      ref_head_known[i] = 1'b0;
      prev_cycle[i] = -100;
    end
    scan_en = 1'b0;
    out_free_words = 10'd512;
    dlci_cmd_valid = 1'b0;
    dlci_cmd_op = 3'd0;
    dlci_cmd_dlci = 10'd0;
    ctl_fill_out = 12'd0;
    ctl_wpos_out = 11'd0;
    ctl_out_bytes = 11'd0;
    hist_rd_addr = 9'd0;
    head_rd_addr = 9'd0;
    hist_wr_addr = 9'd0;
    hist_wr_data = 32'd0;
    hist_wr_mask = 4'd0;
    head_wr_addr = 9'd0;
    head_wr_data = 16'd0;
    rst_n = 1'b1;
    hard_rst_n = 1'b1;
    fb_rst_n = 1'b1;
    #1;
    rst_n = 1'b0;
    hard_rst_n = 1'b0;
    fb_rst_n = 1'b0;
    repeat (100) @(posedge core_clk);
    #0.1;
    hard_rst_n = 1'b1;
    @(posedge core_clk);
    #0.1;
    rst_n = 1'b1;
    @(posedge mem_fb_clk);
    #0.1;
    fb_rst_n = 1'b1;

    // a command held from the first cycle waits for the directory clear
    command(READ_DLCI, dlci_list[3]);
    if (cycle < 1024) fail("command finished writebacks_before the directory clear");

    if (test == "sequences") run_sequences();
    else if (test == "random") run_random(1'b0);
    else if (test == "resets") run_random(1'b1);
    else if (test == "throughput") run_throughput();
    else fail("unknown test");

    repeat (100) @(posedge core_clk);
    errors = errors + u_sram.errors;
    $display("revives %0d, at a drain's last cycle %0d, of a drained slot %0d", revives, revive_at_done, revive_of_drained);
    $display("frames %0d: compressed %0d, passthrough %0d, with R %0d; loads %0d, head clears %0d, drain aborts %0d, core resets %0d, commands %0d",
             frames_committed, compressed_frames, passthrough_frames, reset_frames, loads, clears, aborts, core_resets, commands_done);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL errors %0d", errors);
    $finish;
  end

endmodule
