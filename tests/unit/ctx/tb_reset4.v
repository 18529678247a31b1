// Four-state check (Icarus): no control output of the context units is unknown after reset, with the
// SRAMs unwritten and the memory data bus floating
`timescale 1ns/1ps
module tb_reset4;

  reg          core_clk;
  reg          rst_n;
  reg          hard_rst_n;
  reg          fb_rst_n;
  reg          mem_fb_clk;
  wire [15:0]  mem_dq_in;

  wire         req_ready;
  wire         stream_start;
  wire [8:0]   stream_word;
  wire [10:0]  stream_length;
  wire         frame_commit;
  wire         ctl_start;
  wire         ctl_passthrough;
  wire         ctl_reset;
  wire [11:0]  ctl_fill;
  wire [10:0]  ctl_wpos;
  wire [47:0]  ctl_header;
  wire [2:0]   ctl_header_bytes;
  wire         dlci_cmd_done;
  wire [15:0]  dlci_cmd_data;
  wire         cm_ready;
  wire         ev_pass_frame;
  wire         ev_reset_ack;
  wire         ev_comp_frame;
  wire [10:0]  ev_in_bytes;
  wire [10:0]  ev_out_bytes;
  wire         dir_op_valid;
  wire         dir_op_ready;
  wire [1:0]   dir_op_code;
  wire [2:0]   dir_op_cmd;
  wire [9:0]   dir_op_dlci;
  wire [31:0]  dir_op_entry;
  wire         dir_result_valid;
  wire [31:0]  dir_result_entry;
  wire         dir_clear_done;
  wire         load_start;
  wire         load_clear;
  wire [9:0]   load_dlci;
  wire         load_done;
  wire         drain_start;
  wire         drain_abort;
  wire [9:0]   drain_dlci;
  wire         drain_done;
  wire         cal_done;
  wire [2:0]   active_sel;
  wire [2:0]   load_sel;
  wire [2:0]   drain_sel;
  wire         engine_write_enable;
  wire         load_mem_req;
  wire         load_mem_grant;
  wire         load_mem_valid;
  wire [20:0]  load_mem_addr;
  wire         drain_mem_req;
  wire         drain_mem_grant;
  wire         drain_mem_yield;
  wire         drain_mem_valid;
  wire [20:0]  drain_mem_addr;
  wire [15:0]  drain_mem_data;
  wire         fifo_locked;
  wire [15:0]  fifo_data;
  wire         rd_valid;
  wire         load_hist_wr_en;
  wire [8:0]   load_hist_wr_addr;
  wire [31:0]  load_hist_wr_data;
  wire [3:0]   load_hist_wr_mask;
  wire         load_head_wr_en;
  wire [8:0]   load_head_wr_addr;
  wire [15:0]  load_head_wr_data;
  wire         drain_hist_rd_en;
  wire [8:0]   drain_hist_rd_addr;
  wire [31:0]  drain_hist_rd_data;
  wire         drain_head_rd_en;
  wire [8:0]   drain_head_rd_addr;
  wire [15:0]  drain_head_rd_data;
  wire [31:0]  hist_rd_data;
  wire [15:0]  head_rd_data;
  wire [2:0]   bank_hist_rd_en;
  wire [26:0]  bank_hist_rd_addr;
  wire [95:0]  bank_hist_rd_data;
  wire [2:0]   bank_hist_wr_en;
  wire [26:0]  bank_hist_wr_addr;
  wire [95:0]  bank_hist_wr_data;
  wire [11:0]  bank_hist_wr_mask;
  wire [2:0]   bank_head_rd_en;
  wire [26:0]  bank_head_rd_addr;
  wire [47:0]  bank_head_rd_data;
  wire [2:0]   bank_head_wr_en;
  wire [26:0]  bank_head_wr_addr;
  wire [47:0]  bank_head_wr_data;
  wire [20:0]  mem_addr_q;
  wire         mem_ce_n_q;
  wire         mem_we_n_q;
  wire         mem_oe_n_q;
  wire [15:0]  mem_dq_q;
  wire [15:0]  mem_dq_oe_q;

  integer errors;
  integer cycles;

  assign mem_dq_in = 16'hzzzz;

  context_manager u_cm (
    .clk (core_clk), .rst_n (rst_n), .hard_rst_n (hard_rst_n), .scan_en (1'b0),
    .req_valid (1'b0), .req_ready (req_ready), .req_dlci (10'd0), .req_address (16'd0), .req_word (9'd0),
    .req_length (11'd0), .stream_start (stream_start), .stream_word (stream_word), .stream_length (stream_length),
    .frame_commit (frame_commit), .out_free_words (10'd512),
    .ctl_start (ctl_start), .ctl_passthrough (ctl_passthrough), .ctl_reset (ctl_reset), .ctl_fill (ctl_fill),
    .ctl_wpos (ctl_wpos), .ctl_header (ctl_header), .ctl_header_bytes (ctl_header_bytes), .ctl_busy (1'b0),
    .ctl_done (1'b0), .ctl_fill_out (12'd0), .ctl_wpos_out (11'd0), .ctl_out_bytes (11'd0),
    .dlci_cmd_valid (1'b0), .dlci_cmd_op (3'd0), .dlci_cmd_dlci (10'd0), .dlci_cmd_done (dlci_cmd_done),
    .dlci_cmd_data (dlci_cmd_data), .cm_ready (cm_ready),
    .ev_pass_frame (ev_pass_frame), .ev_reset_ack (ev_reset_ack), .ev_comp_frame (ev_comp_frame),
    .ev_in_bytes (ev_in_bytes), .ev_out_bytes (ev_out_bytes),
    .dir_op_valid (dir_op_valid), .dir_op_ready (dir_op_ready), .dir_op_code (dir_op_code), .dir_op_cmd (dir_op_cmd),
    .dir_op_dlci (dir_op_dlci), .dir_op_entry (dir_op_entry), .dir_result_valid (dir_result_valid),
    .dir_result_entry (dir_result_entry), .dir_clear_done (dir_clear_done),
    .load_start (load_start), .load_clear (load_clear), .load_dlci (load_dlci), .load_done (load_done),
    .drain_start (drain_start), .drain_abort (drain_abort), .drain_dlci (drain_dlci), .drain_done (drain_done),
    .mem_cal_done (cal_done), .active_sel (active_sel), .load_sel (load_sel), .drain_sel (drain_sel),
    .engine_write_enable (engine_write_enable)
  );

  directory u_directory (
    .clk (core_clk), .rst_n (rst_n), .hard_rst_n (hard_rst_n), .scan_en (1'b0),
    .op_valid (dir_op_valid), .op_ready (dir_op_ready), .op_code (dir_op_code), .op_cmd (dir_op_cmd),
    .op_dlci (dir_op_dlci), .op_entry (dir_op_entry), .result_valid (dir_result_valid),
    .result_entry (dir_result_entry), .clear_done (dir_clear_done)
  );

  ctx_loader u_loader (
    .clk (core_clk), .rst_n (rst_n), .load_start (load_start), .load_clear (load_clear), .load_dlci (load_dlci),
    .load_done (load_done), .mem_req (load_mem_req), .mem_grant (load_mem_grant), .mem_cmd_valid (load_mem_valid),
    .mem_cmd_addr (load_mem_addr), .rd_valid (rd_valid), .rd_data (fifo_data),
    .hist_wr_en (load_hist_wr_en), .hist_wr_addr (load_hist_wr_addr), .hist_wr_data (load_hist_wr_data),
    .hist_wr_mask (load_hist_wr_mask), .head_wr_en (load_head_wr_en), .head_wr_addr (load_head_wr_addr),
    .head_wr_data (load_head_wr_data)
  );

  ctx_drainer u_drainer (
    .clk (core_clk), .rst_n (rst_n), .drain_start (drain_start), .drain_abort (drain_abort),
    .drain_dlci (drain_dlci), .drain_done (drain_done),
    .hist_rd_en (drain_hist_rd_en), .hist_rd_addr (drain_hist_rd_addr), .hist_rd_data (drain_hist_rd_data),
    .head_rd_en (drain_head_rd_en), .head_rd_addr (drain_head_rd_addr), .head_rd_data (drain_head_rd_data),
    .mem_req (drain_mem_req), .mem_grant (drain_mem_grant), .mem_yield (drain_mem_yield),
    .mem_cmd_valid (drain_mem_valid), .mem_cmd_addr (drain_mem_addr), .mem_cmd_data (drain_mem_data)
  );

  mem_ctrl u_mem_ctrl (
    .clk (core_clk), .rst_n (rst_n),
    .load_req (load_mem_req), .load_grant (load_mem_grant), .load_cmd_valid (load_mem_valid),
    .load_cmd_addr (load_mem_addr), .drain_req (drain_mem_req), .drain_grant (drain_mem_grant),
    .drain_yield (drain_mem_yield), .drain_cmd_valid (drain_mem_valid), .drain_cmd_addr (drain_mem_addr),
    .drain_cmd_data (drain_mem_data), .fifo_locked (fifo_locked), .fifo_data (fifo_data), .rd_valid (rd_valid),
    .cal_done (cal_done), .mem_addr_q (mem_addr_q), .mem_ce_n_q (mem_ce_n_q), .mem_we_n_q (mem_we_n_q),
    .mem_oe_n_q (mem_oe_n_q), .mem_dq_q (mem_dq_q), .mem_dq_oe_q (mem_dq_oe_q)
  );

  mem_rd_fifo u_mem_rd_fifo (
    .mem_fb_clk (mem_fb_clk), .fb_rst_n (fb_rst_n), .mem_dq_in (mem_dq_in), .core_clk (core_clk),
    .core_rst_n (rst_n), .scan_en (1'b0), .rd_data (fifo_data), .locked (fifo_locked)
  );

  slot_xbar u_xbar (
    .active_sel (active_sel), .load_sel (load_sel), .drain_sel (drain_sel), .engine_write_enable (engine_write_enable),
    .hist_rd_en (1'b0), .hist_rd_addr (9'd0), .hist_rd_data (hist_rd_data),
    .hist_wr_en (1'b0), .hist_wr_addr (9'd0), .hist_wr_data (32'd0), .hist_wr_mask (4'd0),
    .head_rd_en (1'b0), .head_rd_addr (9'd0), .head_rd_data (head_rd_data),
    .head_wr_en (1'b0), .head_wr_addr (9'd0), .head_wr_data (16'd0),
    .load_hist_wr_en (load_hist_wr_en), .load_hist_wr_addr (load_hist_wr_addr), .load_hist_wr_data (load_hist_wr_data),
    .load_hist_wr_mask (load_hist_wr_mask), .load_head_wr_en (load_head_wr_en), .load_head_wr_addr (load_head_wr_addr),
    .load_head_wr_data (load_head_wr_data),
    .drain_hist_rd_en (drain_hist_rd_en), .drain_hist_rd_addr (drain_hist_rd_addr), .drain_hist_rd_data (drain_hist_rd_data),
    .drain_head_rd_en (drain_head_rd_en), .drain_head_rd_addr (drain_head_rd_addr), .drain_head_rd_data (drain_head_rd_data),
    .bank_hist_rd_en (bank_hist_rd_en), .bank_hist_rd_addr (bank_hist_rd_addr), .bank_hist_rd_data (bank_hist_rd_data),
    .bank_hist_wr_en (bank_hist_wr_en), .bank_hist_wr_addr (bank_hist_wr_addr), .bank_hist_wr_data (bank_hist_wr_data),
    .bank_hist_wr_mask (bank_hist_wr_mask), .bank_head_rd_en (bank_head_rd_en), .bank_head_rd_addr (bank_head_rd_addr),
    .bank_head_rd_data (bank_head_rd_data), .bank_head_wr_en (bank_head_wr_en), .bank_head_wr_addr (bank_head_wr_addr),
    .bank_head_wr_data (bank_head_wr_data)
  );

  genvar slot;
  generate
    for (slot = 0; slot < 3; slot = slot + 1) begin : g_bank
      slot_bank u_bank (
        .clk (core_clk), .rst_n (rst_n), .scan_en (1'b0),
        .hist_rd_en (bank_hist_rd_en[slot]), .hist_rd_addr (bank_hist_rd_addr[9*slot+8:9*slot]),
        .hist_rd_data (bank_hist_rd_data[32*slot+31:32*slot]),
        .hist_wr_en (bank_hist_wr_en[slot]), .hist_wr_addr (bank_hist_wr_addr[9*slot+8:9*slot]),
        .hist_wr_data (bank_hist_wr_data[32*slot+31:32*slot]), .hist_wr_mask (bank_hist_wr_mask[4*slot+3:4*slot]),
        .head_rd_en (bank_head_rd_en[slot]), .head_rd_addr (bank_head_rd_addr[9*slot+8:9*slot]),
        .head_rd_data (bank_head_rd_data[16*slot+15:16*slot]),
        .head_wr_en (bank_head_wr_en[slot]), .head_wr_addr (bank_head_wr_addr[9*slot+8:9*slot]),
        .head_wr_data (bank_head_wr_data[16*slot+15:16*slot])
      );
    end
  endgenerate

  initial begin
    core_clk = 1'b0;
    forever #5 core_clk = ~core_clk;
  end

  initial begin
    mem_fb_clk = 1'b0;
    #3.7;
    forever #5 mem_fb_clk = ~mem_fb_clk;
  end

  // Control outputs, checked every cycle once reset has acted
  wire [63:0] controls = {req_ready, stream_start, frame_commit, ctl_start, ctl_passthrough, ctl_reset, ctl_header_bytes,
                          dlci_cmd_done, cm_ready, ev_pass_frame, ev_reset_ack, ev_comp_frame, dir_op_valid, dir_op_ready,
                          dir_result_valid, dir_clear_done, load_start, load_done, drain_start, drain_abort, drain_done,
                          cal_done, active_sel, load_sel, drain_sel, engine_write_enable, load_mem_req, load_mem_grant,
                          load_mem_valid, drain_mem_req, drain_mem_grant, drain_mem_yield, drain_mem_valid, fifo_locked,
                          rd_valid, mem_ce_n_q, mem_we_n_q, mem_oe_n_q, mem_dq_oe_q[0], mem_dq_oe_q[15], bank_hist_rd_en,
                          bank_hist_wr_en, bank_head_rd_en, bank_head_wr_en, load_hist_wr_en, load_head_wr_en};

  always @(posedge core_clk) begin
    if (rst_n === 1'b1 && ^controls === 1'bx) begin
      errors = errors + 1;
      if (errors < 5) $display("ERROR unknown control output %b at %0t", controls, $time);
    end
  end

  initial begin
    errors = 0;
    rst_n = 1'b0;
    hard_rst_n = 1'b0;
    fb_rst_n = 1'b0;
    #1000;
    @(posedge core_clk);
    #0.1;
    hard_rst_n = 1'b1;
    rst_n = 1'b1;
    @(posedge mem_fb_clk);
    #0.1;
    fb_rst_n = 1'b1;
    for (cycles = 0; cycles < 2000; cycles = cycles + 1) begin
      @(posedge core_clk);
    end
    if (mem_ce_n_q !== 1'b1 && cal_done !== 1'b1 && mem_we_n_q === 1'b1) begin
      $display("calibration reads under way with a floating bus");
    end
    $display("directory clear %0d, calibration %0d, ready %0d", dir_clear_done, cal_done, cm_ready);
    if (errors == 0 && dir_clear_done === 1'b1 && cm_ready === 1'b0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL errors %0d", errors);
    end
    $finish;
  end

endmodule
