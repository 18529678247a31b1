// Transmit path: out_buffer and frame_tx, with clock_reset
`timescale 1ns/10ps

module tx_path_tb;

  // run settings
  real    core_period = 10.0;
  real    frame_period = 20.0;
  integer seed = 1;
  integer frame_total = 300;
  integer with_resets = 0;

  // clocks and pads
  reg core_clk_pad = 1'b0;
  reg frame_clk_pad = 1'b0;
  reg ring_clk_pad = 1'b0;
  reg rst_pad_n = 1'b0;

  always begin
    #(core_period / 2.0);
    core_clk_pad = ~core_clk_pad;
  end

  always begin
    #(frame_period / 2.0);
    frame_clk_pad = ~frame_clk_pad;
  end

  always begin
    #50.0;
    ring_clk_pad = ~ring_clk_pad;
  end

  // design
  wire core_clk;
  wire frame_clk;
  wire core_rst_n;
  wire core_hard_rst_n;
  wire frame_rst_n;
  wire frame_hard_rst_n;
  wire frame_in_reset;
  wire core_in_reset;
  reg  frame_reset_req = 1'b0;
  reg  core_reset_req = 1'b0;

  clock_reset u_clock_reset (
    .core_clk_pad(core_clk_pad),
    .frame_clk_pad(frame_clk_pad),
    .mem_fb_clk_pad(core_clk_pad),
    .ring_clk_pad(ring_clk_pad),
    .rst_pad_n(rst_pad_n),
    .test_mode(1'b0),
    .core_clk(core_clk),
    .frame_clk(frame_clk),
    .mem_fb_clk(),
    .ring_clk(),
    .mem_clk(),
    .core_rst_n(core_rst_n),
    .core_hard_rst_n(core_hard_rst_n),
    .fb_rst_n(),
    .frame_rst_n(frame_rst_n),
    .frame_hard_rst_n(frame_hard_rst_n),
    .ring_rst_n(),
    .frame_reset_req(frame_reset_req),
    .core_reset_req(core_reset_req),
    .frame_in_reset(frame_in_reset),
    .core_in_reset(core_in_reset)
  );

  reg  [31:0] out_data = 32'd0;
  reg         out_valid = 1'b0;
  reg         out_last = 1'b0;
  reg  [2:0]  out_bytes = 3'd0;
  reg         frame_commit = 1'b0;
  wire [9:0]  out_free_words;
  wire        tx_desc_valid;
  wire [8:0]  tx_desc_word;
  wire [10:0] tx_desc_length;
  wire        tx_commit;
  wire        tx_rd_en;
  wire [8:0]  tx_rd_address;
  wire [31:0] tx_rd_data;

  out_buffer u_out_buffer (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .core_hard_rst_n(core_hard_rst_n),
    .frame_clk(frame_clk),
    .frame_hard_rst_n(frame_hard_rst_n),
    .scan_en(1'b0),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_last(out_last),
    .out_bytes(out_bytes),
    .frame_commit(frame_commit),
    .out_free_words(out_free_words),
    .tx_desc_valid(tx_desc_valid),
    .tx_desc_word(tx_desc_word),
    .tx_desc_length(tx_desc_length),
    .tx_commit(tx_commit),
    .tx_rd_en(tx_rd_en),
    .tx_rd_address(tx_rd_address),
    .tx_rd_data(tx_rd_data)
  );

  wire [7:0] fout_data;
  wire       fout_valid;
  wire       fout_sof;
  wire       fout_eof;
  reg        fout_ready = 1'b0;
  wire       ev_tx_frame;

  frame_tx u_frame_tx (
    .frame_clk(frame_clk),
    .frame_rst_n(frame_rst_n),
    .scan_en(1'b0),
    .tx_desc_valid(tx_desc_valid),
    .tx_desc_word(tx_desc_word),
    .tx_desc_length(tx_desc_length),
    .tx_commit(tx_commit),
    .tx_rd_en(tx_rd_en),
    .tx_rd_address(tx_rd_address),
    .tx_rd_data(tx_rd_data),
    .fout_data(fout_data),
    .fout_valid(fout_valid),
    .fout_sof(fout_sof),
    .fout_eof(fout_eof),
    .fout_ready(fout_ready),
    .ev_tx_frame(ev_tx_frame)
  );

  // error reporting
  integer errors = 0;

  task automatic fail(input string message);
    errors = errors + 1;
    $display("ERROR %0t: %s", $time, message);
    if (errors > 20) begin
      $fatal(1, "too many errors");
    end
  endtask

  // frames the engine writes
  typedef byte frame_t[];
  frame_t frames[$];
  integer phase = 0;

  task automatic make_frame(input integer length);
    frame_t frame;
    frame = new[length];
    foreach (frame[i]) begin
      frame[i] = $urandom_range(255);
    end
    frames.push_back(frame);
  endtask

  function automatic integer random_length(input integer phase_now);
    integer roll;
    roll = $urandom_range(99);
    if (phase_now == 1) begin
      return $urandom_range(4, 1);
    end
    if (phase_now == 2) begin
      return (roll < 50) ? 1806 : $urandom_range(1806, 1000);
    end
    if (roll < 10) begin
      return $urandom_range(4, 1);
    end
    if (roll < 20) begin
      return $urandom_range(1806, 400);
    end
    return $urandom_range(399, 5);
  endfunction

  // engine and context manager stand-in
  integer write_frame = 0;
  integer write_word = 0;
  integer commit_delay = -1;
  bit     writing = 1'b0;
  integer committed = 0;
  integer zero_free_seen = 0;

  function automatic [31:0] frame_word(input integer index, input integer word);
    reg [31:0] value;
    value = 32'd0;
    for (integer i = 0; i < 4; i = i + 1) begin
      if (4 * word + i < frames[index].size()) begin
        value[8 * i +: 8] = frames[index][4 * word + i];
      end else begin
        value[8 * i +: 8] = $urandom_range(255);
      end
    end
    return value;
  endfunction

  always @(posedge core_clk or negedge core_rst_n) begin
    integer words;
    if (!core_rst_n) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
      frame_commit <= 1'b0;
      writing = 1'b0;
      commit_delay = -1;
      write_frame = committed;
      write_word = 0;
    end else begin
      if (frame_commit) begin
        committed = committed + 1;
      end
      frame_commit <= 1'b0;
      out_valid <= 1'b0;
      out_last <= 1'b0;

      if (out_free_words == 10'd0) begin
        zero_free_seen = zero_free_seen + 1;
      end

      if (commit_delay == 0) begin
        frame_commit <= 1'b1;
        commit_delay = -1;
      end else if (commit_delay > 0) begin
        commit_delay = commit_delay - 1;
      end

      if (writing) begin
        words = (frames[write_frame].size() + 3) / 4;
        if ($urandom_range(3) != 0) begin
          out_valid <= 1'b1;
          out_data <= frame_word(write_frame, write_word);
          out_last <= (write_word == words - 1);
          out_bytes <= frames[write_frame].size() - 4 * (words - 1);
          write_word = write_word + 1;
          if (write_word == words) begin
            writing = 1'b0;
            write_frame = write_frame + 1;
            commit_delay = $urandom_range(4);
          end
        end
      end else if ((commit_delay < 0) && !frame_commit && (write_frame < frames.size()) &&
                   (write_frame == committed)) begin
        words = (frames[write_frame].size() + 3) / 4;
        if ((out_free_words >= words) && ($urandom_range(3) == 0)) begin
          writing = 1'b1;
          write_word = 0;
        end
      end
    end
  end

  // framer: a new sof discards an unfinished frame
  byte    received[$];
  bit     open_frame = 1'b0;
  integer receive_frame = 0;
  integer interrupted = 0;
  integer tx_events = 0;
  integer ready_percent = 60;
  bit     framer_stalled = 1'b0;

  always @(posedge frame_clk) begin
    if (ev_tx_frame) begin
      tx_events = tx_events + 1;
    end
    if (!fout_valid && (fout_sof || fout_eof)) begin
      fail("fout_sof or fout_eof without fout_valid");
    end
    if (fout_valid && !frame_rst_n) begin
      fail("fout_valid in frame-side reset");
    end
    if (fout_valid && fout_ready) begin
      if (fout_sof) begin
        if (open_frame) begin
          interrupted = interrupted + 1;
        end
        received.delete();
        open_frame = 1'b1;
      end
      if (!open_frame) begin
        fail("byte outside a frame");
      end else begin
        received.push_back(fout_data);
      end
      if (fout_eof && open_frame) begin
        open_frame = 1'b0;
        if (receive_frame >= frames.size()) begin
          fail("frame that was never written");
        end else if (received.size() != frames[receive_frame].size()) begin
          fail($sformatf("frame %0d: %0d bytes, expected %0d", receive_frame, received.size(),
                         frames[receive_frame].size()));
        end else begin
          foreach (received[i]) begin
            if (received[i] != frames[receive_frame][i]) begin
              fail($sformatf("frame %0d byte %0d: %h, expected %h", receive_frame, i, received[i],
                             frames[receive_frame][i]));
              break;
            end
          end
        end
        receive_frame = receive_frame + 1;
      end
    end
    fout_ready <= !framer_stalled && ($urandom_range(99) < ready_percent);
  end

  // frame-side resets while a frame is going out, core-side resets while one is written
  integer frame_resets = 0;
  integer core_resets = 0;
  integer mid_frame_resets = 0;

  initial begin
    if (!$value$plusargs("with_resets=%d", with_resets)) begin
      with_resets = 0;
    end
    wait (rst_pad_n);
    while (with_resets != 0) begin
      repeat ($urandom_range(3000, 500)) @(posedge core_clk);
      if (phase != 0) begin
        continue;
      end
      case ($urandom_range(3))
        3: begin
          // aim at the last bytes of a frame, where the commit and the reset meet
          wait (open_frame && (receive_frame < frames.size()) &&
                (received.size() + $urandom_range(4) >= frames[receive_frame].size()));
          @(posedge core_clk);
          frame_reset_req <= 1'b1;
          frame_resets = frame_resets + 1;
          mid_frame_resets = mid_frame_resets + 1;
          @(posedge core_clk);
          frame_reset_req <= 1'b0;
        end
        0: begin
          frame_reset_req <= 1'b1;
          frame_resets = frame_resets + 1;
          if (open_frame) begin
            mid_frame_resets = mid_frame_resets + 1;
          end
          @(posedge core_clk);
          frame_reset_req <= 1'b0;
        end
        1: begin
          core_reset_req <= 1'b1;
          core_resets = core_resets + 1;
          @(posedge core_clk);
          core_reset_req <= 1'b0;
        end
        default: begin
          frame_reset_req <= 1'b1;
          core_reset_req <= 1'b1;
          frame_resets = frame_resets + 1;
          core_resets = core_resets + 1;
          if (open_frame) begin
            mid_frame_resets = mid_frame_resets + 1;
          end
          @(posedge core_clk);
          frame_reset_req <= 1'b0;
          core_reset_req <= 1'b0;
        end
      endcase
    end
  end

  // sequence
  initial begin
    if ($value$plusargs("core_period=%f", core_period)) begin
    end
    if ($value$plusargs("frame_period=%f", frame_period)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("frames=%d", frame_total)) begin
    end
    void'($urandom(seed));

    for (integer i = 0; i < frame_total; i = i + 1) begin
      make_frame(random_length(0));
    end

    #1200.0;
    if (fout_valid || (out_free_words != 10'd0)) begin
      fail("outputs active in rst_n");
    end
    rst_pad_n = 1'b1;

    // random traffic
    wait (receive_frame >= frame_total);
    repeat (20) @(posedge core_clk);
    if (out_free_words != 10'd512) begin
      fail($sformatf("%0d free words after the traffic, expected 512", out_free_words));
    end

    // short frames against a stalled framer fill the descriptor FIFO
    phase = 1;
    framer_stalled = 1'b1;
    for (integer i = 0; i < 30; i = i + 1) begin
      make_frame(random_length(1));
    end
    repeat (3000) @(posedge core_clk);
    // a frame started in the cycle of the previous commit can make the sixteenth
    if ((committed - receive_frame < 15) || (committed - receive_frame > 16)) begin
      fail($sformatf("%0d frames waiting with the framer stalled, expected 15 or 16", committed - receive_frame));
    end
    if (out_free_words != 10'd0) begin
      fail("free words reported with the descriptor FIFO nearly full");
    end
    framer_stalled = 1'b0;
    wait (receive_frame >= frames.size());

    // largest frames, slow framer
    phase = 2;
    ready_percent = 30;
    for (integer i = 0; i < 6; i = i + 1) begin
      make_frame(random_length(2));
    end
    wait (receive_frame >= frames.size());
    repeat (20) @(posedge core_clk);
    if (out_free_words != 10'd512) begin
      fail($sformatf("%0d free words at the end, expected 512", out_free_words));
    end

    if (tx_events != frames.size()) begin
      fail($sformatf("%0d tx events for %0d frames", tx_events, frames.size()));
    end
    if ((with_resets != 0) && (mid_frame_resets == 0)) begin
      fail("no frame-side reset hit a frame going out");
    end

    $display("tx_path: %0d frames, %0d interrupted and sent again, frame-side resets %0d (%0d mid-frame), core-side resets %0d",
             receive_frame, interrupted, frame_resets, mid_frame_resets, core_resets);
    $display("tx_path: cycles with no free words %0d", zero_free_seen);
    if (errors == 0) begin
      $display("UNIT PASS tx_path");
    end else begin
      $display("UNIT FAIL tx_path: %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #50ms;
    $fatal(1, "watchdog");
  end

endmodule
