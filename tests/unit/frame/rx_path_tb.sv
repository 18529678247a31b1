// Receive path: frame_rx, in_buffer, header_parser and the payload stream, with clock_reset
`timescale 1ns/10ps

module rx_path_tb;

  // run settings
  real    core_period = 10.0;
  real    frame_period = 20.0;
  integer seed = 1;
  integer frame_total = 400;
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

  reg  [7:0]  fin_data = 8'd0;
  reg         fin_valid = 1'b0;
  reg         fin_sof = 1'b0;
  reg         fin_eof = 1'b0;
  wire        fin_ready;
  reg         cm_ready = 1'b0;
  wire        wr_en;
  wire [8:0]  wr_address;
  wire [31:0] wr_data;
  wire        commit;
  wire [10:0] commit_length;
  wire [9:0]  commit_end;
  wire [9:0]  commit_word;
  wire [9:0]  read_word;
  wire [4:0]  desc_count;
  wire        ev_rx_frame;
  wire        ev_runt;
  wire        ev_oversize;

  frame_rx u_frame_rx (
    .frame_clk(frame_clk),
    .frame_rst_n(frame_rst_n),
    .frame_hard_rst_n(frame_hard_rst_n),
    .scan_en(1'b0),
    .cm_ready(cm_ready),
    .fin_data(fin_data),
    .fin_valid(fin_valid),
    .fin_sof(fin_sof),
    .fin_eof(fin_eof),
    .fin_ready(fin_ready),
    .wr_en(wr_en),
    .wr_address(wr_address),
    .wr_data(wr_data),
    .commit(commit),
    .commit_length(commit_length),
    .commit_end(commit_end),
    .commit_word(commit_word),
    .read_word(read_word),
    .desc_count(desc_count),
    .ev_rx_frame(ev_rx_frame),
    .ev_runt(ev_runt),
    .ev_oversize(ev_oversize)
  );

  wire        desc_valid;
  wire [8:0]  desc_word;
  wire [10:0] desc_length;
  wire        desc_pop;
  wire        header_rd_en;
  wire [8:0]  header_rd_address;
  wire        header_rd_valid;
  wire [31:0] header_rd_data;
  reg         stream_start = 1'b0;
  reg  [8:0]  stream_word = 9'd0;
  reg  [10:0] stream_length = 11'd0;
  wire [7:0]  in_data;
  wire        in_valid;
  wire        in_last;
  reg         in_ready = 1'b0;
  reg         frame_commit = 1'b0;

  in_buffer u_in_buffer (
    .frame_clk(frame_clk),
    .frame_hard_rst_n(frame_hard_rst_n),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .core_hard_rst_n(core_hard_rst_n),
    .scan_en(1'b0),
    .wr_en(wr_en),
    .wr_address(wr_address),
    .wr_data(wr_data),
    .commit(commit),
    .commit_length(commit_length),
    .commit_end(commit_end),
    .commit_word(commit_word),
    .read_word(read_word),
    .desc_count(desc_count),
    .desc_valid(desc_valid),
    .desc_word(desc_word),
    .desc_length(desc_length),
    .desc_pop(desc_pop),
    .header_rd_en(header_rd_en),
    .header_rd_address(header_rd_address),
    .header_rd_valid(header_rd_valid),
    .header_rd_data(header_rd_data),
    .stream_start(stream_start),
    .stream_word(stream_word),
    .stream_length(stream_length),
    .in_data(in_data),
    .in_valid(in_valid),
    .in_last(in_last),
    .in_ready(in_ready),
    .frame_commit(frame_commit)
  );

  wire        req_valid;
  reg         req_ready = 1'b0;
  wire [9:0]  req_dlci;
  wire [15:0] req_address;
  wire [8:0]  req_word;
  wire [10:0] req_length;

  header_parser u_header_parser (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(1'b0),
    .desc_valid(desc_valid),
    .desc_word(desc_word),
    .desc_length(desc_length),
    .desc_pop(desc_pop),
    .header_rd_en(header_rd_en),
    .header_rd_address(header_rd_address),
    .header_rd_valid(header_rd_valid),
    .header_rd_data(header_rd_data),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_dlci(req_dlci),
    .req_address(req_address),
    .req_word(req_word),
    .req_length(req_length)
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

  // frames to send
  typedef struct {
    integer kind;
    integer length;
    integer send_length;
    byte    data[];
  } frame_t;

  localparam NORMAL = 0;
  localparam RUNT = 1;
  localparam OVERSIZE = 2;
  localparam ABORTED = 3;

  frame_t frames[$];

  // expected frames at the core, in order
  typedef struct {
    integer id;
    bit     optional;
    real    eof_time;
  } expect_t;

  expect_t expected[$];
  integer request_index = 0;
  integer committed_frames = 0;

  integer expect_rx = 0;
  integer expect_runt = 0;
  integer expect_oversize = 0;
  integer count_rx = 0;
  integer count_runt = 0;
  integer count_oversize = 0;
  integer frames_cut = 0;
  integer frames_dropped = 0;
  bit     cm_ready_seen = 1'b0;
  integer frame_resets = 0;
  integer core_resets = 0;

  // traffic phases: 0 normal, 1 consumer paused with long frames, 2 paused with short frames
  integer phase = 0;
  bit     consumer_paused = 1'b0;

  function automatic integer pick_length(input integer kind, input integer phase_now);
    integer roll;
    roll = $urandom_range(99);
    if (kind == RUNT) begin
      return $urandom_range(2, 1);
    end
    if (kind == OVERSIZE) begin
      return (roll < 30) ? 1601 : $urandom_range(1700, 1601);
    end
    if (phase_now == 2) begin
      return $urandom_range(6, 3);
    end
    if (phase_now == 1) begin
      return (roll < 20) ? 1600 : $urandom_range(1600, 300);
    end
    if (roll < 5) begin
      return 3;
    end
    if (roll < 10) begin
      return 1600;
    end
    if (roll < 20) begin
      return $urandom_range(1599, 100);
    end
    return $urandom_range(99, 3);
  endfunction

  task automatic make_frame(input integer phase_now);
    frame_t frame;
    integer roll;
    roll = $urandom_range(99);
    frame.kind = NORMAL;
    if (phase_now == 0) begin
      if (roll < 6) begin
        frame.kind = RUNT;
      end else if (roll < 9) begin
        frame.kind = OVERSIZE;
      end else if (roll < 15) begin
        frame.kind = ABORTED;
      end
    end
    frame.length = pick_length(frame.kind, phase_now);
    frame.send_length = frame.length;
    if (frame.kind == ABORTED) begin
      frame.send_length = $urandom_range((frame.length > 1) ? frame.length - 1 : 1, 1);
    end
    frame.data = new[frame.length];
    foreach (frame.data[i]) begin
      frame.data[i] = $urandom_range(255);
    end
    frames.push_back(frame);
  endtask

  // framer
  integer send_frame = 0;
  integer send_byte = 0;
  integer gap = 0;
  bit     in_frame = 1'b0;
  bit     frame_cut = 1'b0;
  bit     sending = 1'b0;
  integer junk = 0;

  task automatic present_next();
    frame_t frame;
    if (send_frame >= frames.size()) begin
      fin_valid <= 1'b0;
      sending = 1'b0;
      return;
    end
    frame = frames[send_frame];
    if ((send_byte == 0) && (junk > 0)) begin
      fin_valid <= 1'b1;
      fin_data <= $urandom_range(255);
      fin_sof <= 1'b0;
      fin_eof <= ($urandom_range(1) == 1);
      sending = 1'b1;
      return;
    end
    fin_valid <= 1'b1;
    fin_data <= frame.data[send_byte];
    fin_sof <= (send_byte == 0);
    fin_eof <= (send_byte == frame.length - 1) && (frame.kind != ABORTED);
    sending = 1'b1;
  endtask

  always @(posedge frame_clk) begin
    frame_t frame;
    if (fin_valid && fin_ready) begin
      if ((send_byte == 0) && (junk > 0)) begin
        junk = junk - 1;
      end else begin
        frame = frames[send_frame];
        if (send_byte == 0) begin
          in_frame = 1'b1;
          frame_cut = 1'b0;
        end
        send_byte = send_byte + 1;
        if (send_byte == frame.send_length) begin
          // frame done: account for it
          if (frame.kind == ABORTED) begin
            expect_runt = expect_runt + 1;
          end else if (frame.kind == RUNT) begin
            expect_runt = expect_runt + 1;
          end else if (frame.kind == OVERSIZE) begin
            expect_oversize = expect_oversize + (frame_cut ? 0 : 1);
          end else if (frame_cut) begin
            frames_cut = frames_cut + 1;
          end else begin
            expect_t entry;
            entry.id = send_frame;
            entry.optional = 1'b0;
            entry.eof_time = $realtime;
            expected.push_back(entry);
            expect_rx = expect_rx + 1;
          end
          if ((frame.kind == ABORTED) && frame_cut) begin
            expect_runt = expect_runt - 1;
          end
          in_frame = 1'b0;
          send_frame = send_frame + 1;
          send_byte = 0;
          // junk after an aborted frame would join it, so only after complete frames
          junk = (($urandom_range(19) == 0) && (frame.kind != ABORTED)) ? $urandom_range(3, 1) : 0;
        end
      end
      if ($urandom_range(3) == 0) begin
        fin_valid <= 1'b0;
        sending = 1'b0;
      end else begin
        present_next();
      end
    end else if (!sending || ($urandom_range(1) == 0)) begin
      if ($urandom_range(3) != 0) begin
        present_next();
      end
    end
  end

  // a frame-side reset loses the frame being received, and frames whose last byte came just before it may be lost
  always @(negedge frame_rst_n) begin
    if (rst_pad_n) begin
      frame_resets = frame_resets + 1;
      if (in_frame) begin
        frame_cut = 1'b1;
      end
      foreach (expected[i]) begin
        if (expected[i].eof_time > $realtime - 4.0 * frame_period) begin
          expected[i].optional = 1'b1;
        end
      end
    end
  end

  // counter events
  always @(posedge frame_clk) begin
    if (ev_rx_frame) begin
      count_rx = count_rx + 1;
    end
    if (ev_runt) begin
      count_runt = count_runt + 1;
    end
    if (ev_oversize) begin
      count_oversize = count_oversize + 1;
    end
  end

  // fin_ready stays low until the chip is ready and during a frame-side reset
  always @(posedge frame_clk) begin
    if (fin_ready && (!cm_ready_seen || !frame_rst_n)) begin
      fail("fin_ready high before cm_ready or in frame-side reset");
    end
  end

  always @(posedge frame_clk) begin
    if (u_frame_rx.enabled) begin
      cm_ready_seen = 1'b1;
    end
  end

  // context manager and engine stand-in
  typedef struct {
    integer index;
    integer word;
    integer length;
  } taken_t;

  taken_t taken[$];
  bit     streaming = 1'b0;
  integer stream_index = 0;
  integer stream_byte = 0;
  integer commit_delay = -1;
  integer ready_percent = 70;
  integer max_outstanding = 0;
  integer stream_cycles = 0;
  integer stream_bytes = 0;

  task automatic check_request();
    frame_t frame;
    taken_t entry;
    integer id;
    integer address;
    while ((request_index < expected.size()) && (expected[request_index].optional)) begin
      id = expected[request_index].id;
      if ((frames[id].data[0] == req_address[7:0]) && (frames[id].data[1] == req_address[15:8]) &&
          (frames[id].length == req_length)) begin
        break;
      end
      expected.delete(request_index);
      frames_dropped = frames_dropped + 1;
    end
    if (request_index >= expected.size()) begin
      fail("request with no frame expected");
      return;
    end
    id = expected[request_index].id;
    frame = frames[id];
    address = {frame.data[1], frame.data[0]};
    if (req_address != address[15:0]) begin
      fail($sformatf("frame %0d: address %h, expected %h", id, req_address, address[15:0]));
    end
    if (req_dlci != {frame.data[0][7:2], frame.data[1][7:4]}) begin
      fail($sformatf("frame %0d: DLCI %0d wrong", id, req_dlci));
    end
    if (req_length != frame.length) begin
      fail($sformatf("frame %0d: length %0d, expected %0d", id, req_length, frame.length));
    end
    entry.index = request_index;
    entry.word = req_word;
    entry.length = req_length;
    taken.push_back(entry);
    request_index = request_index + 1;
  endtask

  always @(posedge core_clk or negedge core_rst_n) begin
    frame_t frame;
    if (!core_rst_n) begin
      req_ready <= 1'b0;
      stream_start <= 1'b0;
      in_ready <= 1'b0;
      frame_commit <= 1'b0;
      taken.delete();
      streaming = 1'b0;
      commit_delay = -1;
      request_index = 0;
    end else begin
      if (frame_commit) begin
        void'(taken.pop_front());
        expected.delete(0);
        request_index = request_index - 1;
        committed_frames = committed_frames + 1;
      end
      stream_start <= 1'b0;
      frame_commit <= 1'b0;

      // requests
      if (req_valid && req_ready) begin
        check_request();
      end
      req_ready <= !consumer_paused && (taken.size() < 2) && ($urandom_range(3) != 0);

      // payload bytes, and the stream rate of long frames
      if (streaming && (frames[expected[stream_index].id].length >= 200)) begin
        stream_cycles = stream_cycles + 1;
        stream_bytes = stream_bytes + (in_valid && in_ready);
      end
      if (in_valid && in_ready) begin
        if (!streaming) begin
          fail("payload byte with no stream");
        end else begin
          frame = frames[expected[stream_index].id];
          if (in_data != frame.data[stream_byte + 2]) begin
            fail($sformatf("frame %0d byte %0d: %h, expected %h", expected[stream_index].id, stream_byte + 2,
                           in_data, frame.data[stream_byte + 2]));
          end
          if (in_last != (stream_byte + 3 == frame.length)) begin
            fail($sformatf("frame %0d: in_last wrong at byte %0d", expected[stream_index].id, stream_byte + 2));
          end
          stream_byte = stream_byte + 1;
          if (stream_byte + 2 == frame.length) begin
            streaming = 1'b0;
            commit_delay = $urandom_range(6);
          end
        end
      end
      in_ready <= !consumer_paused && ($urandom_range(99) < ready_percent);

      // commit the streamed frame, then start the next
      if (commit_delay == 0) begin
        frame_commit <= 1'b1;
        commit_delay = -1;
      end else if (commit_delay > 0) begin
        commit_delay = commit_delay - 1;
      end else if (!streaming && (taken.size() > 0) && !consumer_paused && !frame_commit &&
                   ($urandom_range(3) == 0)) begin
        stream_start <= 1'b1;
        stream_word <= taken[0].word;
        stream_length <= taken[0].length;
        streaming = 1'b1;
        stream_index = 0;
        stream_byte = 0;
      end

      if (u_in_buffer.desc_taken > max_outstanding) begin
        max_outstanding = u_in_buffer.desc_taken;
      end
    end
  end

  // no payload byte while the core side is in reset
  always @(posedge core_clk) begin
    if (!core_rst_n && (in_valid || req_valid)) begin
      fail("core side outputs active in reset");
    end
  end

  // buffer occupancy coverage
  integer max_desc = 0;
  integer ready_low_frame = 0;

  always @(posedge frame_clk) begin
    if (desc_count > max_desc) begin
      max_desc = desc_count;
    end
    if (!fin_ready && cm_ready_seen && frame_rst_n && sending) begin
      ready_low_frame = ready_low_frame + 1;
    end
    if (desc_count > 16) begin
      fail("descriptor FIFO over 16");
    end
  end

  // soft resets at random points of the traffic
  initial begin
    if (!$value$plusargs("with_resets=%d", with_resets)) begin
      with_resets = 0;
    end
    wait (cm_ready);
    while (with_resets != 0) begin
      repeat ($urandom_range(4000, 1000)) @(posedge core_clk);
      if (phase != 0) begin
        continue;
      end
      case ($urandom_range(4))
        3: begin
          // aim at the last bytes of an input frame, where its commit and the reset meet
          wait (in_frame && (send_frame < frames.size()) &&
                (send_byte + $urandom_range(4) >= frames[send_frame].send_length));
          @(posedge core_clk);
          frame_reset_req <= 1'b1;
          @(posedge core_clk);
          frame_reset_req <= 1'b0;
        end
        4: begin
          // aim at the end of a payload stream, where frame_commit and the reset meet
          wait (streaming && (stream_byte + 2 + $urandom_range(3) >= frames[expected[0].id].length));
          @(posedge core_clk);
          core_reset_req <= 1'b1;
          core_resets = core_resets + 1;
          @(posedge core_clk);
          core_reset_req <= 1'b0;
        end
        0: begin
          frame_reset_req <= 1'b1;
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
          core_resets = core_resets + 1;
          @(posedge core_clk);
          frame_reset_req <= 1'b0;
          core_reset_req <= 1'b0;
        end
      endcase
    end
  end

  // sequence
  initial begin
    integer normal_frames;
    if ($value$plusargs("core_period=%f", core_period)) begin
    end
    if ($value$plusargs("frame_period=%f", frame_period)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("frames=%d", frame_total)) begin
    end
    if ($value$plusargs("ready_percent=%d", ready_percent)) begin
    end
    void'($urandom(seed));

    normal_frames = frame_total;
    for (integer i = 0; i < normal_frames; i = i + 1) begin
      make_frame(0);
    end

    // rst_n at 1.2 us, then the chip becomes ready later
    #1200.0;
    rst_pad_n = 1'b1;
    repeat (50) @(posedge frame_clk);
    if (fin_ready) begin
      fail("fin_ready before cm_ready");
    end
    @(posedge core_clk);
    cm_ready <= 1'b1;

    // normal traffic
    wait (send_frame >= normal_frames);

    // long frames with the consumer paused until fin_ready has been low for a while
    phase = 1;
    for (integer i = 0; i < 8; i = i + 1) begin
      make_frame(1);
    end
    consumer_paused = 1'b1;
    fork
      begin
        wait (send_frame >= frames.size());
      end
      begin
        repeat (3000) @(posedge frame_clk);
      end
    join_any
    disable fork;
    consumer_paused = 1'b0;
    wait (send_frame >= frames.size());

    // short frames with the consumer paused: the descriptor FIFO fills
    phase = 2;
    wait (expected.size() == 0);
    consumer_paused = 1'b1;
    for (integer i = 0; i < 24; i = i + 1) begin
      make_frame(2);
    end
    repeat (600) @(posedge frame_clk);
    if (max_desc != 16) begin
      fail($sformatf("descriptor FIFO held %0d frames, expected 16", max_desc));
    end
    consumer_paused = 1'b0;
    wait (send_frame >= frames.size());

    // drain
    fork
      begin
        wait ((expected.size() == 0) && (desc_count == 0));
      end
      begin
        repeat (200000) @(posedge core_clk);
        fail("traffic did not drain");
      end
    join_any
    disable fork;
    repeat (50) @(posedge frame_clk);

    // results
    if (with_resets == 0) begin
      if ((count_rx != expect_rx) || (count_runt != expect_runt) || (count_oversize != expect_oversize)) begin
        fail($sformatf("events rx %0d/%0d runt %0d/%0d oversize %0d/%0d", count_rx, expect_rx, count_runt,
                       expect_runt, count_oversize, expect_oversize));
      end
      if (committed_frames != expect_rx) begin
        fail($sformatf("%0d frames committed, %0d sent", committed_frames, expect_rx));
      end
    end else begin
      if (committed_frames + frames_dropped != expect_rx) begin
        fail($sformatf("%0d frames committed and %0d dropped, %0d sent", committed_frames, frames_dropped,
                       expect_rx));
      end
      if (count_rx != committed_frames) begin
        fail($sformatf("rx events %0d, frames committed %0d", count_rx, committed_frames));
      end
      if ((count_runt > expect_runt + frame_resets) || (count_runt + frame_resets < expect_runt)) begin
        fail($sformatf("runt events %0d, expected about %0d", count_runt, expect_runt));
      end
      if ((count_oversize > expect_oversize + frame_resets) || (count_oversize + frame_resets < expect_oversize)) begin
        fail($sformatf("oversize events %0d, expected about %0d", count_oversize, expect_oversize));
      end
      if (frame_resets + core_resets == 0) begin
        fail("no soft reset happened");
      end
    end
    if (ready_low_frame == 0) begin
      fail("fin_ready never dropped for a full buffer");
    end
    if ((ready_percent == 100) && (with_resets == 0) && (stream_bytes * 100 < stream_cycles * 98)) begin
      fail($sformatf("payload stream gave %0d bytes in %0d cycles with in_ready always high", stream_bytes,
                     stream_cycles));
    end
    if (max_outstanding < 2) begin
      fail($sformatf("at most %0d descriptors outstanding at the core", max_outstanding));
    end

    $display("rx_path: %0d frames committed, %0d cut and %0d dropped by resets, runt %0d, oversize %0d",
             committed_frames, frames_cut, frames_dropped, count_runt, count_oversize);
    $display("rx_path: frame-side resets %0d, core-side resets %0d", frame_resets, core_resets);
    $display("rx_path: descriptor FIFO peak %0d, core outstanding peak %0d, cycles with fin_ready low %0d",
             max_desc, max_outstanding, ready_low_frame);
    $display("rx_path: long frames streamed %0d bytes in %0d cycles", stream_bytes, stream_cycles);
    if (errors == 0) begin
      $display("UNIT PASS rx_path");
    end else begin
      $display("UNIT FAIL rx_path: %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #50ms;
    $fatal(1, "watchdog");
  end

endmodule
