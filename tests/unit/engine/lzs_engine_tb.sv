// Unit testbench of lzs_engine: every output frame is decompressed and compared
`timescale 1ns/1ps

module lzs_engine_tb;

  localparam int CONTEXTS = 4;
  localparam int TIMEOUT = 20000;
  localparam realtime WATCHDOG_NS = 4.0e6;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  // clock at +period_ns, 10 ns by default
  real half_period_ns = 5.0;

  initial begin
    real period_ns;
    period_ns = 10.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    half_period_ns = period_ns / 2.0;
    forever #(half_period_ns) clk = ~clk;
  end

  // engine ports
  logic        in_valid = 1'b0;
  logic        in_last = 1'b0;
  logic [7:0]  in_data = 8'd0;
  logic        in_ready;
  logic        ctl_start = 1'b0;
  logic        ctl_passthrough = 1'b0;
  logic        ctl_reset = 1'b0;
  logic [11:0] ctl_fill = 12'd0;
  logic [10:0] ctl_wpos = 11'd0;
  logic [47:0] ctl_header = 48'd0;
  logic [2:0]  ctl_header_bytes = 3'd0;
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
  logic [31:0] out_data;
  logic        out_valid;
  logic        out_last;
  logic [2:0]  out_bytes;
  logic [7:0]  scan_out;
  int          context_index = 0;
  int          collisions;

  `define ENGINE_PORTS \
    .core_clk(clk), \
    .rst_n(rst_n), \
    .scan_en(1'b0), \
    .scan_in(8'd0), \
    .scan_out(scan_out), \
    .in_data(in_data), \
    .in_valid(in_valid), \
    .in_last(in_last), \
    .in_ready(in_ready), \
    .ctl_start(ctl_start), \
    .ctl_passthrough(ctl_passthrough), \
    .ctl_reset(ctl_reset), \
    .ctl_fill(ctl_fill), \
    .ctl_wpos(ctl_wpos), \
    .ctl_header(ctl_header), \
    .ctl_header_bytes(ctl_header_bytes), \
    .ctl_busy(ctl_busy), \
    .ctl_done(ctl_done), \
    .ctl_fill_out(ctl_fill_out), \
    .ctl_wpos_out(ctl_wpos_out), \
    .ctl_out_bytes(ctl_out_bytes), \
    .hist_rd_en(hist_rd_en), \
    .hist_rd_addr(hist_rd_addr), \
    .hist_rd_data(hist_rd_data), \
    .hist_wr_en(hist_wr_en), \
    .hist_wr_addr(hist_wr_addr), \
    .hist_wr_data(hist_wr_data), \
    .hist_wr_mask(hist_wr_mask), \
    .head_rd_en(head_rd_en), \
    .head_rd_addr(head_rd_addr), \
    .head_rd_data(head_rd_data), \
    .head_wr_en(head_wr_en), \
    .head_wr_addr(head_wr_addr), \
    .head_wr_data(head_wr_data), \
    .out_data(out_data), \
    .out_valid(out_valid), \
    .out_last(out_last), \
    .out_bytes(out_bytes)

  // make engine-unit builds the engine at other window depths through ENGINE_WINDOW_BYTES
`ifdef ENGINE_WINDOW_BYTES
  lzs_engine #(
    .WINDOW_BYTES(`ENGINE_WINDOW_BYTES)
  ) dut (`ENGINE_PORTS);
`else
  lzs_engine dut (`ENGINE_PORTS);
`endif

  slot_model #(
    .CONTEXTS(CONTEXTS)
  ) slots (
    .clk(clk),
    .context_index(context_index),
    .hist_rd_en(hist_rd_en),
    .hist_rd_addr(hist_rd_addr),
    .hist_rd_data(hist_rd_data),
    .hist_wr_en(hist_wr_en),
    .hist_wr_addr(hist_wr_addr),
    .hist_wr_data(hist_wr_data),
    .hist_wr_mask(hist_wr_mask),
    .head_rd_en(head_rd_en),
    .head_rd_addr(head_rd_addr),
    .head_rd_data(head_rd_data),
    .head_wr_en(head_wr_en),
    .head_wr_addr(head_wr_addr),
    .head_wr_data(head_wr_data),
    .collisions(collisions)
  );

  // history each context's decompressor holds
  byte unsigned ring [CONTEXTS][2048];
  int           fill_of [CONTEXTS];
  int           wpos_of [CONTEXTS];

  int errors = 0;
  int cycle = 0;
  int frames = 0;
  int literals = 0;
  int near_matches = 0;
  int window_far_matches = 0;
  int hash_matches = 0;
  int longest_match = 0;
  int farthest_match = 0;
  int payload_total = 0;
  int stream_total = 0;
  bit offset_seen [2048];

  function automatic void fail(string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (errors > 20) begin
      $display("stopping after %0d errors", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // watchdog
  initial begin
    #(WATCHDOG_NS);
    $display("ERROR cycle %0d: watchdog", cycle);
    $display("BENCH FAIL");
    $finish;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // output words
  byte unsigned received [$];
  bit           got_last;

  always @(posedge clk) begin
    if (rst_n && out_valid) begin
      if (got_last) begin
        fail("output word after out_last");
      end
      if (!ctl_busy) begin
        fail("output word outside a frame");
      end
      if (out_last && (out_bytes < 1 || out_bytes > 4)) begin
        fail($sformatf("out_bytes %0d", out_bytes));
      end
      for (int i = 0; i < (out_last ? int'(out_bytes) : 4); i++) begin
        received.push_back(out_data[i*8 +: 8]);
      end
      if (out_last) begin
        got_last = 1'b1;
      end
    end
  end

  // Window depth, from the preload reads (depth / 4 + 1 words) of the first frame that has any
  int  window_depth = 0;
  int  preload_reads = 0;
  bit  preload_counting = 1'b0;

  always @(posedge clk) begin
    int reads;
    if (rst_n) begin
      if (ctl_start) begin
        preload_reads <= 0;
        preload_counting <= 1'b1;
      end else if (preload_counting) begin
        reads = preload_reads + int'(hist_rd_en);
        preload_reads <= reads;
        if (in_ready) begin
          preload_counting <= 1'b0;
          if (window_depth == 0 && reads > 1) begin
            window_depth <= (reads - 1) * 4;
          end
        end
      end
    end
  end

  // port rules
  int  last_write_cycle = -100;
  bit  first_read_pending = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (hist_wr_en) begin
        last_write_cycle <= cycle;
        if (!ctl_busy) begin
          fail("history write outside a frame");
        end
        if (hist_wr_data != {4{hist_wr_data[7:0]}} || $countones(hist_wr_mask) != 1) begin
          fail("history write is not one byte lane");
        end
      end
      if (hist_rd_en && first_read_pending) begin
        first_read_pending <= 1'b0;
        if (cycle - last_write_cycle < 3) begin
          fail($sformatf("preload read %0d cycles after the last history write", cycle - last_write_cycle));
        end
      end
      if (head_wr_en && head_wr_data[15:11] != 5'b10000) begin
        fail($sformatf("head entry %h", head_wr_data));
      end
      if (ctl_done && ctl_busy) begin
        fail("ctl_done while ctl_busy");
      end
    end
  end

  // Frame rules of the engine's ports, taken at each rising edge. A frame runs from the
  // cycle of ctl_start to the cycle of ctl_done.
  bit           armed = 1'b0;
  int           reset_cycles = 0;
  bit           reset_fell = 1'b0;
  bit           in_frame = 1'b0;
  int           frame_age;
  bit           frame_copy;
  int           frame_fill;
  int           frame_wpos;
  byte unsigned taken [$];
  bit           taken_last;
  int           last_take_age;
  int           hist_writes;
  int           head_writes;
  bit           ready_seen;
  int           preload_words;
  int           preload_word;
  bit           slot_used;
  bit           head_read_before;
  logic [8:0]   head_read_entry;
  logic [8:0]   held_wr_addr;
  logic [31:0]  held_wr_data;
  logic [3:0]   held_wr_mask;

  // A reset pulse shorter than a cycle falls between two edges, so it is latched here.
  always @(negedge rst_n) begin
    reset_fell = 1'b1;
  end

  function automatic logic [8:0] hash_of(byte unsigned a, byte unsigned b, byte unsigned c);
    return {a, 1'b0} ^ {b[3:0], b[7:3]} ^ {1'b0, c};
  endfunction

  function automatic void begin_frame();
    in_frame = 1'b1;
    frame_age = 0;
    frame_copy = ctl_passthrough;
    frame_fill = ctl_reset ? 0 : int'(ctl_fill);
    frame_wpos = ctl_reset ? 0 : int'(ctl_wpos);
    taken.delete();
    taken_last = 1'b0;
    last_take_age = -1;
    hist_writes = 0;
    head_writes = 0;
    ready_seen = 1'b0;
    preload_words = 0;
    preload_word = -1;
    slot_used = 1'b0;
    head_read_before = 1'b0;
  endfunction

  function automatic void check_slot();
    int position;
    int lane;
    int newest;

    if ((hist_rd_en || hist_wr_en || head_rd_en || head_wr_en) && frame_copy && !slot_used) begin
      fail("copied frame accessed the slot");
    end
    slot_used |= hist_rd_en || hist_wr_en || head_rd_en || head_wr_en;

    // preload
    if (hist_rd_en && !ready_seen) begin
      if (preload_words > 0 && int'(hist_rd_addr) != (preload_word + 1) % 512) begin
        fail($sformatf("preload read of word %0d after word %0d", hist_rd_addr, preload_word));
      end
      preload_words++;
      preload_word = hist_rd_addr;
    end
    if (in_ready && !ready_seen) begin
      ready_seen = 1'b1;
      newest = (frame_wpos + 2047) % 2048;
      if ((preload_words != 0) != (!frame_copy && frame_fill != 0)) begin
        fail($sformatf("%0d preload reads with fill %0d%s", preload_words, frame_fill, frame_copy ? " (copied)" : ""));
      end else if (preload_words != 0 && preload_word != newest / 4) begin
        fail($sformatf("preload ends at word %0d, the newest byte %0d is in word %0d", preload_word, newest, newest / 4));
      end
    end

    // history writes
    if (hist_wr_en) begin
      position = (frame_wpos + hist_writes) % 2048;
      lane = position % 4;
      if (frame_copy || hist_writes >= taken.size()) begin
        fail($sformatf("history write %0d with %0d payload bytes taken", hist_writes, taken.size()));
      end else if (int'(hist_wr_addr) != position / 4 || hist_wr_mask != 4'b0001 << lane
                   || hist_wr_data[8*lane +: 8] != taken[hist_writes]) begin
        fail($sformatf("history write %0d is word %0d mask %b byte %02x, expected word %0d mask %b byte %02x",
                       hist_writes, hist_wr_addr, hist_wr_mask, hist_wr_data[8*lane +: 8],
                       position / 4, 4'b0001 << lane, taken[hist_writes]));
      end
      hist_writes++;
    end

    // head table
    if (head_read_before && !(head_wr_en && head_wr_addr == head_read_entry)) begin
      fail($sformatf("head table read of entry %0d not followed by its write", head_read_entry));
    end
    if (head_wr_en) begin
      position = (frame_wpos + head_writes) % 2048;
      if (frame_copy || head_writes + 2 >= taken.size()) begin
        fail($sformatf("head table write %0d with %0d payload bytes taken", head_writes, taken.size()));
      end else if (head_wr_data != {1'b1, 4'd0, 11'(position)}
                   || head_wr_addr != hash_of(taken[head_writes], taken[head_writes + 1], taken[head_writes + 2])) begin
        fail($sformatf("head table write %0d is entry %0d data %04x, expected entry %0d data %04x", head_writes,
                       head_wr_addr, head_wr_data, hash_of(taken[head_writes], taken[head_writes + 1],
                       taken[head_writes + 2]), {1'b1, 4'd0, 11'(position)}));
      end
      head_writes++;
    end
    head_read_before = head_rd_en;
    head_read_entry = head_rd_addr;
  endfunction

  function automatic void end_frame();
    if (!taken_last) begin
      fail("ctl_done before the in_last byte was taken");
    end
    if (!frame_copy && hist_writes != taken.size()) begin
      fail($sformatf("%0d history writes for %0d payload bytes", hist_writes, taken.size()));
    end
    if (!frame_copy && head_writes != ((taken.size() > 2) ? taken.size() - 2 : 0)) begin
      fail($sformatf("%0d head table writes for %0d payload bytes", head_writes, taken.size()));
    end
    in_frame = 1'b0;
  endfunction

  always @(posedge clk) begin
    // judge nothing before the first reset has acted for a cycle
    reset_cycles = rst_n ? 0 : reset_cycles + 1;
    if (!armed && reset_cycles >= 2) begin
      armed = 1'b1;
      held_wr_addr = hist_wr_addr;
      held_wr_data = hist_wr_data;
      held_wr_mask = hist_wr_mask;
    end

    if (armed) begin
      // The history write port is still between writes, but a reset that cuts a write short may move it once.
      if (!hist_wr_en && !reset_fell
          && (hist_wr_addr != held_wr_addr || hist_wr_data != held_wr_data || hist_wr_mask != held_wr_mask)) begin
        fail($sformatf("history write port moved without hist_wr_en (word %0d mask %b data %08x)%s",
                       hist_wr_addr, hist_wr_mask, hist_wr_data, rst_n ? "" : " during rst_n"));
      end
      held_wr_addr = hist_wr_addr;
      held_wr_data = hist_wr_data;
      held_wr_mask = hist_wr_mask;

      if (!rst_n || reset_fell) begin
        in_frame = 1'b0;
      end
      if (rst_n && !in_frame) begin
        if (hist_rd_en || hist_wr_en || head_rd_en || head_wr_en) begin
          fail($sformatf("slot access outside a frame (reads %b %b, writes %b %b)",
                         hist_rd_en, head_rd_en, hist_wr_en, head_wr_en));
        end
        if (out_valid || in_ready || ctl_busy || ctl_done) begin
          fail($sformatf("outside a frame out_valid %b in_ready %b ctl_busy %b ctl_done %b",
                         out_valid, in_ready, ctl_busy, ctl_done));
        end
        if (ctl_start) begin
          begin_frame();
        end
      end else if (rst_n) begin
        frame_age++;
        if (ctl_start) begin
          fail("ctl_start while a frame is in progress");
        end
        if (ctl_busy != (frame_age >= 2 && !ctl_done)) begin
          fail($sformatf("ctl_busy %b in cycle %0d of the frame (ctl_done %b)", ctl_busy, frame_age, ctl_done));
        end

        // payload intake
        if (in_valid && in_ready) begin
          if (taken_last) begin
            fail("payload byte taken after in_last");
          end
          taken.push_back(in_data);
          if (in_last) begin
            taken_last = 1'b1;
            last_take_age = frame_age;
          end
        end
        if (taken_last && frame_age > last_take_age && in_ready != (frame_age == last_take_age + 1)) begin
          fail($sformatf("in_ready %b %0d cycles after the in_last byte", in_ready, frame_age - last_take_age));
        end

        check_slot();
        if (ctl_done) begin
          end_frame();
        end
      end
    end
    reset_fell = 1'b0;
  end

  // LZS decompressor
  byte unsigned stream [$];
  int           bit_position;

  function automatic int get_bits(int count);
    int value;
    value = 0;
    for (int i = 0; i < count; i++) begin
      if (bit_position >= stream.size() * 8) begin
        return -1;
      end
      value = (value << 1) | ((stream[bit_position / 8] >> (7 - bit_position % 8)) & 1);
      bit_position++;
    end
    return value;
  endfunction

  // tokens of the last frame decoded, by payload index (offset 0 for a literal)
  int token_first [$];
  int token_length [$];
  int token_offset [$];

  function automatic string decompress(int ctx, int first, ref byte unsigned result[$]);
    byte unsigned history [2048];
    int           fill;
    int           wpos;
    int           flag;
    int           offset;
    int           length;
    int           code;
    int           literal;
    history = ring[ctx];
    fill = fill_of[ctx];
    wpos = wpos_of[ctx];
    bit_position = first * 8;
    token_first.delete();
    token_length.delete();
    token_offset.delete();
    forever begin
      flag = get_bits(1);
      if (flag < 0) begin
        return "stream ends without the end marker";
      end
      if (flag == 0) begin
        literal = get_bits(8);
        if (literal < 0) begin
          return "stream ends inside a literal";
        end
        history[wpos] = byte'(literal);
        wpos = (wpos + 1) % 2048;
        fill = (fill < 2048) ? fill + 1 : fill;
        token_first.push_back(result.size());
        token_length.push_back(1);
        token_offset.push_back(0);
        result.push_back(byte'(literal));
        literals++;
        continue;
      end
      flag = get_bits(1);
      if (flag == 1) begin
        offset = get_bits(7);
        if (offset == 0) begin
          break;
        end
      end else begin
        offset = get_bits(11);
        if (offset == 0) begin
          return "11-bit offset of zero";
        end
      end
      if (offset < 0) begin
        return "stream ends inside an offset";
      end
      code = get_bits(2);
      if (code < 3) begin
        length = code + 2;
      end else begin
        code = get_bits(2);
        if (code < 3) begin
          length = code + 5;
        end else begin
          length = 8;
          do begin
            code = get_bits(4);
            if (code < 0) begin
              return "stream ends inside a length";
            end
            length += code;
          end while (code == 15);
        end
      end
      if (code < 0) begin
        return "stream ends inside a length";
      end
      if (offset > fill) begin
        return $sformatf("offset %0d beyond the %0d bytes held", offset, fill);
      end
      if (offset < 128) begin
        near_matches++;
      end
      if (offset > window_depth) begin
        hash_matches++;
      end else if (offset >= 128) begin
        window_far_matches++;
      end
      offset_seen[offset] = 1'b1;
      token_first.push_back(result.size());
      token_length.push_back(length);
      token_offset.push_back(offset);
      if (length > longest_match) begin
        longest_match = length;
      end
      if (offset > farthest_match) begin
        farthest_match = offset;
      end
      for (int i = 0; i < length; i++) begin
        history[wpos] = history[(wpos + 2048 - offset) % 2048];
        result.push_back(history[wpos]);
        wpos = (wpos + 1) % 2048;
        fill = (fill < 2048) ? fill + 1 : fill;
      end
    end
    while (bit_position % 8 != 0) begin
      if (get_bits(1) != 0) begin
        return "padding is not zero";
      end
    end
    if (bit_position != stream.size() * 8) begin
      return $sformatf("%0d bytes after the end marker", stream.size() - bit_position / 8);
    end
    return "";
  endfunction

  // one frame through the engine, or cut short by a reset abort_cycle cycles after its start
  int last_frame_cycles;
  int last_start_cycle;
  int last_done_cycle;
  realtime last_start_ns;
  realtime last_done_ns;
  int abort_cycle = -1;
  int aborts = 0;
  bit start_now = 1'b0;
  bit abort_pulse = 1'b0;
  int abort_delay = 0;

  // an input stall of stall_cycles before each payload index in stall_at
  int stall_at [$];
  int stall_cycles = 0;
  int stall_left;

  task automatic drive_frame(int ctx, bit passthrough, bit reset, byte unsigned payload[$], int gap_percent);
    logic [47:0]  header;
    int           header_bytes;
    int           index;
    int           start_cycle;
    int           waited;
    bit           transfer;
    bit           aborted;
    byte unsigned result [$];
    string        problem;
    int           fill0;
    int           wpos0;
    int           held;
    int           position;

    header = {$urandom, $urandom};
    header_bytes = passthrough ? 2 : 6;
    if (reset) begin
      fill_of[ctx] = 0;
      wpos_of[ctx] = 0;
    end
    fill0 = fill_of[ctx];
    wpos0 = wpos_of[ctx];

    if (!start_now) begin
      @(negedge clk);
    end
    start_now = 1'b0;
    while (ctl_busy) begin
      @(negedge clk);
    end
    context_index = ctx;
    received.delete();
    got_last = 1'b0;
    ctl_start = 1'b1;
    ctl_passthrough = passthrough;
    ctl_reset = reset;
    ctl_fill = reset ? 12'($urandom) : 12'(fill0);
    ctl_wpos = reset ? 11'($urandom) : 11'(wpos0);
    ctl_header = header;
    ctl_header_bytes = 3'(header_bytes);
    first_read_pending = !passthrough && fill0 != 0;
    start_cycle = cycle;
    last_start_cycle = cycle;
    last_start_ns = $realtime;
    @(negedge clk);
    ctl_start = 1'b0;
    ctl_header = {$urandom, $urandom};
    ctl_fill = 12'($urandom);
    ctl_wpos = 11'($urandom);

    // payload, with random gaps
    index = 0;
    waited = 0;
    aborted = 1'b0;
    stall_left = 0;
    while (index < payload.size()) begin
      if (abort_cycle >= 0 && cycle - start_cycle >= abort_cycle) begin
        aborted = 1'b1;
        break;
      end
      if (stall_left > 0) begin
        in_valid = 1'b0;
        stall_left--;
      end else if ($urandom_range(99) < gap_percent) begin
        in_valid = 1'b0;
      end else begin
        in_valid = 1'b1;
        in_data = payload[index];
        in_last = (index == payload.size() - 1);
      end
      transfer = in_valid && in_ready;
      @(negedge clk);
      if (transfer) begin
        index++;
        foreach (stall_at[i]) begin
          if (stall_at[i] == index) begin
            stall_left = stall_cycles;
          end
        end
      end
      waited++;
      if (waited > TIMEOUT) begin
        fail("payload not taken");
        break;
      end
    end
    in_valid = 1'b0;
    in_last = 1'b0;
    in_data = 8'($urandom);

    waited = 0;
    while (!aborted && !ctl_done && waited < TIMEOUT) begin
      if (abort_cycle >= 0 && cycle - start_cycle >= abort_cycle) begin
        aborted = 1'b1;
        break;
      end
      @(negedge clk);
      waited++;
    end
    if (aborted) begin
      rst_n = 1'b0;
      in_valid = 1'b0;
      in_last = 1'b0;
      #1;
      if (out_valid || hist_wr_en || hist_rd_en || head_wr_en || head_rd_en || in_ready || ctl_busy || ctl_done) begin
        fail("engine not quiet in reset");
      end
      // A pulse shorter than a cycle leaves every flop without a reset exactly as it was.
      if (abort_pulse) begin
        #1;
        rst_n = 1'b1;
        repeat (abort_delay) @(negedge clk);
      end else begin
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
      end
      start_now = 1'b1;
      aborts++;
      return;
    end
    if (!ctl_done) begin
      fail("no ctl_done");
      return;
    end
    last_frame_cycles = cycle - start_cycle;
    last_done_cycle = cycle;
    last_done_ns = $realtime;
    frames++;
    payload_total += payload.size();

    // frame checks
    if (!got_last) begin
      fail("no out_last");
    end
    if (received.size() != ctl_out_bytes) begin
      fail($sformatf("ctl_out_bytes %0d, %0d bytes received", ctl_out_bytes, received.size()));
    end
    for (int i = 0; i < header_bytes; i++) begin
      if (i >= received.size() || received[i] != header[i*8 +: 8]) begin
        fail($sformatf("header byte %0d", i));
      end
    end
    if (passthrough) begin
      if (received.size() != header_bytes + payload.size()) begin
        fail($sformatf("passthrough frame of %0d bytes for %0d", received.size(), header_bytes + payload.size()));
      end else begin
        for (int i = 0; i < payload.size(); i++) begin
          if (received[header_bytes + i] != payload[i]) begin
            fail($sformatf("passthrough byte %0d", i));
            break;
          end
        end
      end
      if (ctl_fill_out != 12'(fill0) || ctl_wpos_out != 11'(wpos0)) begin
        fail("passthrough changed fill or position");
      end
      return;
    end

    stream = received;
    stream_total += received.size() - header_bytes;
    problem = decompress(ctx, header_bytes, result);
    if (problem != "") begin
      fail($sformatf("frame %0d (context %0d, %0d bytes, fill %0d, position %0d): %s", frames, ctx, payload.size(), fill0, wpos0, problem));
    end else if (result.size() != payload.size()) begin
      fail($sformatf("frame %0d decodes to %0d bytes for %0d", frames, result.size(), payload.size()));
    end else begin
      for (int i = 0; i < payload.size(); i++) begin
        if (result[i] != payload[i]) begin
          fail($sformatf("frame %0d byte %0d decodes to %h for %h", frames, i, result[i], payload[i]));
          break;
        end
      end
    end

    // new history, and the slot's copy of it
    foreach (payload[i]) begin
      ring[ctx][wpos_of[ctx]] = payload[i];
      wpos_of[ctx] = (wpos_of[ctx] + 1) % 2048;
      if (fill_of[ctx] < 2048) begin
        fill_of[ctx]++;
      end
    end
    if (ctl_fill_out != 12'(fill_of[ctx]) || ctl_wpos_out != 11'(wpos_of[ctx])) begin
      fail($sformatf("fill %0d position %0d, expected %0d %0d", ctl_fill_out, ctl_wpos_out, fill_of[ctx], wpos_of[ctx]));
    end
    held = fill_of[ctx];
    for (int i = 1; i <= held; i++) begin
      position = (wpos_of[ctx] + 2048 - i) % 2048;
      if (slots.history_byte(ctx, position) != ring[ctx][position]) begin
        fail($sformatf("slot history byte %0d", position));
        break;
      end
    end
  endtask

  // Every frame is driven by one process. A task is compiled into each place that calls it, and
  // the frame checks at some 35 calls made one coroutine that took minutes to compile.
  int           request_ctx;
  bit           request_copy;
  bit           request_reset;
  byte unsigned request_payload [$];
  int           request_gap;
  bit           request_pending = 1'b0;

  task automatic run_frame(int ctx, bit passthrough, bit reset, byte unsigned payload[$], int gap_percent);
    request_ctx = ctx;
    request_copy = passthrough;
    request_reset = reset;
    request_payload = payload;
    request_gap = gap_percent;
    request_pending = 1'b1;
    wait (!request_pending);
  endtask

  initial begin
    forever begin
      wait (request_pending);
      drive_frame(request_ctx, request_copy, request_reset, request_payload, request_gap);
      request_pending = 1'b0;
    end
  end

  // payloads
  function automatic void add_random(ref byte unsigned payload[$], input int count);
    for (int i = 0; i < count; i++) begin
      payload.push_back(8'($urandom));
    end
  endfunction

  function automatic void add_run(ref byte unsigned payload[$], input int count);
    byte unsigned value;
    value = 8'($urandom);
    for (int i = 0; i < count; i++) begin
      payload.push_back(value);
    end
  endfunction

  // a block repeated at a distance, so that it matches at exactly that offset
  function automatic void add_repeat(ref byte unsigned payload[$], input int length, int distance);
    int first;
    first = payload.size();
    for (int i = 0; i < length; i++) begin
      payload.push_back(8'($urandom));
    end
    for (int i = length; i < distance; i++) begin
      payload.push_back(8'($urandom));
    end
    for (int i = 0; i < length; i++) begin
      payload.push_back(payload[first + i]);
    end
  endfunction

  function automatic void add_text(ref byte unsigned payload[$], input int count);
    string words [8];
    string word;
    words = '{"frame ", "relay ", "circuit ", "DLCI ", "compress ", "history ", "window ", "the "};
    while (payload.size() < count) begin
      word = words[$urandom_range(7)];
      for (int i = 0; i < word.len() && payload.size() < count; i++) begin
        payload.push_back(word[i]);
      end
    end
  endfunction

  // bytes from exactly a given distance back in the context's history
  function automatic void add_history_copy(ref byte unsigned payload[$], input int ctx, int distance, int length);
    int position;
    for (int i = 0; i < length; i++) begin
      position = (wpos_of[ctx] + payload.size() + 2048 - distance) % 2048;
      if (payload.size() >= distance) begin
        payload.push_back(payload[payload.size() - distance]);
      end else begin
        payload.push_back(ring[ctx][position]);
      end
    end
  endfunction

  // head table writes, logged while a test needs them
  bit head_logging = 1'b0;
  int head_log_address [$];
  int head_log_position [$];

  always @(posedge clk) begin
    if (rst_n && head_logging && head_wr_en) begin
      head_log_address.push_back(int'(head_wr_addr));
      head_log_position.push_back(int'(head_wr_data[10:0]));
    end
  end

  // the decoder's history taken from the slot, for tests that set the fill themselves
  function automatic void mirror_slot(int ctx);
    for (int p = 0; p < 2048; p++) begin
      ring[ctx][p] = slots.history_byte(ctx, p);
    end
  endfunction

  function automatic byte unsigned other_byte(byte unsigned used[$]);
    byte unsigned value;
    bit clash;
    do begin
      value = 8'($urandom);
      clash = 1'b0;
      foreach (used[i]) begin
        if (used[i] == value) begin
          clash = 1'b1;
        end
      end
    end while (clash);
    return value;
  endfunction

  // Offsets at the edge of the bytes held, from 1 to the window depth, in a random history.
  // A copy from one byte past the fill must not reach it, and a copy from exactly the fill
  // back must come out as one match of its whole length. The slot's bytes around position 0
  // are made random again before each frame, because each frame copies them forward.
  task automatic window_edges(int ctx);
    byte unsigned bytes [$];
    for (int offset = 1; offset <= window_depth + 1; offset++) begin
      for (int held = offset - 1; held <= offset && held <= window_depth; held++) begin
        for (int p = -256; p < 256; p++) begin
          slots.set_history_byte(ctx, (p + 2048) % 2048, 8'($urandom));
        end
        mirror_slot(ctx);
        fill_of[ctx] = held;
        wpos_of[ctx] = held;
        bytes.delete();
        add_history_copy(bytes, ctx, offset, 6);
        add_random(bytes, 2);
        run_frame(ctx, 1'b0, 1'b0, bytes, 0);
        if (held == offset && !(token_offset.size() != 0 && token_offset[0] != 0 && token_length[0] >= 6)) begin
          fail($sformatf("copy from offset %0d with %0d bytes held is not a 6-byte match", offset, held));
        end
      end
    end
  endtask

  // Far repeats for the hash search. Four 12-byte patterns, one at each byte lane, come
  // again a given distance later, with filler runs around them. A repeat must be one match
  // of that offset from its first byte wherever the plan promises the lookup: the head entry
  // of the pattern's first position is still its own, no older candidate wants the read
  // port while it is looked up, and no far match runs in the 16 bytes before it. The head
  // writes seen at the port tell which repeats qualify. An input stall before each repeat
  // lets the history write of the byte before it meet the candidate's read of the same word
  // 2,047 bytes back, and that read must wait a cycle rather than be lost.
  int far_checked = 0;
  int far_skipped = 0;

  function automatic int log_find(int positions[$], int target);
    foreach (positions[i]) begin
      if (positions[i] == target) begin
        return i;
      end
    end
    return -1;
  endfunction

  task automatic far_repeats(int ctx, int distance, int stall);
    localparam int PATTERN = 12;
    localparam int SPACING = 29;
    localparam int LEAD = 20;
    byte unsigned patterns [4][$];
    byte unsigned fillers [$];
    byte unsigned bytes [$];
    int original [4];
    int again [4];
    int middle;
    int base;
    int positions [$];
    int absolute;
    int first;
    int target;
    int found;
    int address;
    int previous;
    int apart;
    bit qualifies;
    bit recent;

    fillers.delete();
    repeat (3) begin
      fillers.push_back(other_byte(fillers));
    end
    // distinct first bytes, so that no window match over the filler runs goes on into a repeat
    foreach (patterns[i]) begin
      patterns[i].delete();
      patterns[i].push_back(other_byte(fillers));
      fillers.push_back(patterns[i][0]);
    end
    foreach (patterns[i]) begin
      for (int j = 1; j < PATTERN; j++) begin
        patterns[i].push_back(other_byte(fillers));
      end
    end

    slots.clear_head(ctx);
    head_log_address.delete();
    head_log_position.delete();
    head_logging = 1'b1;

    bytes.delete();
    repeat (8) bytes.push_back(fillers[0]);
    foreach (patterns[i]) begin
      original[i] = bytes.size();
      foreach (patterns[i][j]) begin
        bytes.push_back(patterns[i][j]);
      end
      repeat (SPACING - PATTERN) bytes.push_back(fillers[0]);
    end
    run_frame(ctx, 1'b0, 1'b1, bytes, 0);

    base = original[0] + distance - LEAD;
    middle = base - bytes.size();
    while (middle > 0) begin
      bytes.delete();
      repeat ((middle > 1598) ? 1598 : middle) bytes.push_back(fillers[1]);
      middle -= bytes.size();
      run_frame(ctx, 1'b0, 1'b0, bytes, 0);
    end

    bytes.delete();
    repeat (LEAD) bytes.push_back(fillers[2]);
    foreach (patterns[i]) begin
      again[i] = bytes.size();
      foreach (patterns[i][j]) begin
        bytes.push_back(patterns[i][j]);
      end
      repeat (SPACING - PATTERN) bytes.push_back(fillers[2]);
    end
    stall_at.delete();
    if (stall > 0) begin
      // a slot leaves the lookahead with the byte two after it
      foreach (again[i]) begin
        stall_at.push_back(again[i] + 2);
      end
    end
    stall_cycles = stall;
    run_frame(ctx, 1'b0, 1'b0, bytes, 0);
    stall_at.delete();
    head_logging = 1'b0;

    // positions of the logged writes, counted from the reset
    positions.delete();
    foreach (head_log_position[i]) begin
      if (i == 0) begin
        absolute = head_log_position[i];
      end else begin
        absolute = absolute + (head_log_position[i] - absolute % 2048 + 2048) % 2048;
      end
      positions.push_back(absolute);
    end

    foreach (patterns[i]) begin
      first = log_find(positions, original[i]);
      target = log_find(positions, base + again[i]);
      qualifies = first >= 0 && target >= 0;
      for (int k = first + 1; qualifies && k < target; k++) begin
        if (head_log_address[k] == head_log_address[first]) begin
          qualifies = 1'b0;
        end
      end
      for (int k = target - 4; qualifies && k < target; k++) begin
        address = head_log_address[k];
        previous = -1;
        recent = 1'b0;
        for (int m = k - 1; m >= 0; m--) begin
          if (head_log_address[m] == address) begin
            if (positions[k] - positions[m] <= 4) begin
              recent = 1'b1;
            end
            previous = m;
            break;
          end
        end
        if (previous >= 0 && !recent) begin
          apart = (positions[k] - positions[previous]) % 2048;
          if (apart >= window_depth && apart <= positions[k]) begin
            qualifies = 1'b0;
          end
        end
      end
      foreach (token_first[t]) begin
        if (token_offset[t] >= window_depth && token_first[t] < again[i] && token_first[t] + token_length[t] > again[i] - 16) begin
          qualifies = 1'b0;
        end
      end
      if (!qualifies) begin
        far_skipped++;
        continue;
      end
      far_checked++;
      found = -1;
      foreach (token_first[t]) begin
        if (token_first[t] == again[i]) begin
          found = t;
        end
      end
      if (found < 0 || token_offset[found] != distance || token_length[found] < PATTERN) begin
        fail($sformatf("repeat %0d bytes back, lane %0d: not one match from its first byte (%0s)", distance,
                       original[i] % 4, (found < 0) ? "inside a token" : $sformatf("offset %0d, length %0d", token_offset[found], token_length[found])));
      end
    end
  endtask

  // Resets at every cycle of a frame, as pulses shorter than a cycle, each followed after 0 to
  // 3 cycles by a new frame
  task automatic pulse_resets();
    byte unsigned bytes [$];
    byte unsigned other [$];
    int frame_cycles;
    add_text(bytes, 40);
    run_frame(0, 1'b0, 1'b1, bytes, 0);
    frame_cycles = last_frame_cycles;
    abort_pulse = 1'b1;
    for (int k = 1; k < frame_cycles; k++) begin
      abort_cycle = k;
      abort_delay = k % 4;
      run_frame(0, 1'b0, 1'b1, bytes, 0);
      abort_cycle = -1;
      other.delete();
      add_random(other, 1 + k % 7);
      run_frame(1, 1'b0, 1'b1, other, 0);
    end
    abort_pulse = 1'b0;
  endtask

  byte unsigned payload [$];
  int           runs [7] = '{8, 22, 23, 67, 68, 83, 1597};
  int           lengths [6] = '{8, 22, 23, 67, 68, 83};
  int           distances [10] = '{5, 64, 100, 127, 128, 129, 200, 500, 1000, 1500};
  int           stale_fills [6];
  int           far_distances [10] = '{200, 300, 555, 1024, 1337, 1600, 2030, 2039, 2044, 2047};
  int           sum_cycles = 0;
  int           summed_frames = 0;
  bit           expect_hash = 1'b0;

  // The window depth comes from the preload of a frame whose history is not empty.
  task automatic learn_depth(int ctx);
    payload.delete();
    add_text(payload, 8);
    run_frame(ctx, 1'b0, 1'b1, payload, 0);
    payload.delete();
    add_text(payload, 8);
    run_frame(ctx, 1'b0, 1'b0, payload, 0);
    if (window_depth == 0) begin
      fail("no window preload seen");
    end
  endtask

  // 180-byte input frames (178 payload bytes) of text back to back at the full rate, on a new
  // context each time. The first two rounds give every context a history, and the steady
  // window that the power figure takes starts after them.
  task automatic test_workload();
    localparam int WARM = 8;
    localparam int STEADY = 96;
    realtime from_ns;
    int from_cycle;
    for (int f = 0; f < WARM + STEADY; f++) begin
      payload.delete();
      add_text(payload, 178);
      run_frame(f % CONTEXTS, 1'b0, f < CONTEXTS, payload, 0);
      if (f == WARM) begin
        from_ns = last_start_ns;
        from_cycle = last_start_cycle;
      end
      if (f >= WARM) begin
        sum_cycles += last_frame_cycles;
        summed_frames++;
      end
    end
    $display("FIGURE frame_cycles %0d", (last_done_cycle + 1 - from_cycle + STEADY / 2) / STEADY);
    $display("FIGURE workload_from_ns %0d", longint'(from_ns));
    $display("FIGURE workload_to_ns %0d", longint'(last_done_ns));
  endtask

  // short frames from an empty history, every length mod 4, then the window's bytes of one
  // context against the empty history of another
  task automatic test_lengths();
    for (int n = 1; n <= 16; n++) begin
      payload.delete();
      add_random(payload, n);
      run_frame(0, 1'b0, n == 1, payload, 0);
    end
    for (int n = 1; n <= 8; n++) begin
      payload.delete();
      add_run(payload, n);
      run_frame(0, 1'b0, 1'b0, payload, 20);
    end

    payload.delete();
    add_random(payload, 10);
    run_frame(0, 1'b0, 1'b0, payload, 0);
    payload.delete();
    for (int i = 0; i < 6; i++) begin
      payload.push_back(ring[0][(wpos_of[0] + 2047) % 2048]);
    end
    run_frame(2, 1'b0, 1'b1, payload, 0);
  endtask

  // runs of equal bytes at offset 1, then a long match followed by literals that fills the
  // token FIFO
  task automatic test_runs();
    foreach (runs[r]) begin
      payload.delete();
      add_random(payload, (runs[r] > 1500) ? 1 : 5);
      add_run(payload, runs[r]);
      add_random(payload, (runs[r] > 1500) ? 0 : 7);
      run_frame(1, 1'b0, r == 0, payload, 0);
    end

    payload.delete();
    add_random(payload, 1);
    add_run(payload, 1400);
    add_random(payload, 190);
    run_frame(1, 1'b0, 1'b0, payload, 0);
  endtask

  // repeated blocks at 7-bit and 11-bit offsets inside one frame, then a block exactly 2,030
  // to 2,047 bytes back, with zeros between so that its head entries survive
  task automatic test_offsets();
    expect_hash = 1'b1;
    foreach (distances[d]) begin
      foreach (lengths[l]) begin
        if (distances[d] + lengths[l] <= 1598) begin
          payload.delete();
          add_random(payload, 3);
          add_repeat(payload, lengths[l], distances[d]);
          add_random(payload, l);
          run_frame(2, 1'b0, 1'b1, payload, 0);
        end
      end
    end

    for (int distance = 2030; distance <= 2047; distance++) begin
      payload.delete();
      add_random(payload, 24);
      for (int i = 0; i < 1000; i++) begin
        payload.push_back(8'd0);
      end
      run_frame(2, 1'b0, 1'b1, payload, 0);
      payload.delete();
      for (int i = 0; i < distance - 1024; i++) begin
        payload.push_back(8'd0);
      end
      add_history_copy(payload, 2, distance, 24);
      run_frame(2, 1'b0, 1'b0, payload, (distance % 2) * 60);
    end
    for (int distance = 2030; distance <= 2047; distance++) begin
      if (!offset_seen[distance]) begin
        fail($sformatf("no match at offset %0d", distance));
      end
    end
  endtask

  // Bytes one past the fill must never match: a history of zeros with three random bytes
  // ending at position 2,049, then after a reset the same bytes are written again up to a
  // fill f, and the next frame starts with the byte f + 1 back. Then offsets at the edge of
  // the bytes held, from 1 to the window depth.
  task automatic test_edges();
    stale_fills = '{1, 7, window_depth - 1, window_depth, window_depth + 5, 2 * window_depth};
    foreach (stale_fills[n]) begin
      int fill_target;
      fill_target = stale_fills[n];
      payload.delete();
      for (int i = 0; i < 1598; i++) begin
        payload.push_back(8'd0);
      end
      run_frame(1, 1'b0, 1'b1, payload, 0);
      payload.delete();
      for (int i = 0; i < 449; i++) begin
        payload.push_back(8'd0);
      end
      add_random(payload, 3);
      run_frame(1, 1'b0, 1'b0, payload, 0);
      payload.delete();
      for (int i = 0; i < fill_target; i++) begin
        payload.push_back(slots.history_byte(1, i));
      end
      run_frame(1, 1'b0, 1'b1, payload, 0);
      payload.delete();
      payload.push_back(slots.history_byte(1, 2047));
      for (int i = 1; i < 30; i++) begin
        if (i - 1 < fill_target) begin
          payload.push_back(slots.history_byte(1, i - 1));
        end else begin
          payload.push_back(payload[i - 1 - fill_target]);
        end
      end
      run_frame(1, 1'b0, 1'b0, payload, 0);
    end

    window_edges(2);
  endtask

  // Consecutive frames of one context, the history filling past the window and wrapping; far
  // candidates 2,030 to 2,047 bytes back in the wrapped history; blocks of the previous frame
  // across the frame boundary; copied frames, which leave every history alone; and a reset of
  // the used context, after which stale bytes must never match.
  task automatic test_history();
    expect_hash = 1'b1;
    for (int f = 0; f < 40; f++) begin
      payload.delete();
      add_text(payload, $urandom_range(1, 300));
      run_frame(3, 1'b0, f == 0, payload, (f % 3 == 0) ? 30 : 0);
    end

    for (int distance = 2030; distance <= 2047; distance++) begin
      payload.delete();
      add_random(payload, $urandom_range(0, 3));
      add_history_copy(payload, 3, distance, 24);
      add_random(payload, $urandom_range(0, 5));
      run_frame(3, 1'b0, 1'b0, payload, 50);
    end

    for (int f = 0; f < 12; f++) begin
      payload.delete();
      add_history_copy(payload, 3, 150 + f * 150, 40 + f);
      add_random(payload, f);
      run_frame(3, 1'b0, 1'b0, payload, 0);
    end

    for (int ctx = 1; ctx < 3; ctx++) begin
      payload.delete();
      add_text(payload, 50 * ctx);
      run_frame(ctx, 1'b0, 1'b1, payload, 0);
    end
    for (int f = 0; f < 6; f++) begin
      payload.delete();
      add_random(payload, $urandom_range(1, 200));
      run_frame(f % CONTEXTS, 1'b1, 1'b0, payload, 10);
    end

    payload.delete();
    add_history_copy(payload, 3, 100, 100);
    run_frame(3, 1'b0, 1'b1, payload, 0);
  endtask

  // far repeats for the hash search, without and with an input stall before each repeat
  task automatic test_far();
    expect_hash = 1'b1;
    foreach (far_distances[d]) begin
      far_repeats(2, far_distances[d], 0);
    end
    for (int stall = 5; stall <= 9; stall++) begin
      far_repeats(2, 2047, stall);
    end
    if (far_checked < far_skipped) begin
      fail($sformatf("only %0d of %0d far repeats could be checked", far_checked, far_checked + far_skipped));
    end
  endtask

  // Core reset in the middle of a frame, during the preload, the payload and the drain, each
  // followed by a frame that starts in the first cycle after the reset and by a frame on the
  // same, now reset, context. Then reset pulses at every cycle of a frame.
  task automatic test_resets();
    for (int f = 0; f < 24; f++) begin
      payload.delete();
      add_text(payload, 150);
      abort_cycle = 2 + f * 9;
      run_frame(0, 1'b0, 1'b0, payload, (f % 2) * 30);
      abort_cycle = -1;
      payload.delete();
      add_random(payload, 1 + f);
      run_frame(1, f % 5 == 0, 1'b1, payload, 0);
      payload.delete();
      add_text(payload, 60);
      run_frame(0, 1'b0, 1'b1, payload, 0);
    end

    pulse_resets();
  endtask

  // random mix of contexts, kinds, sizes, copied frames, resets and input gaps
  task automatic test_random();
    expect_hash = 1'b1;
    for (int f = 0; f < 300; f++) begin
      int ctx;
      int kind;
      int size;
      ctx = $urandom_range(CONTEXTS - 1);
      kind = $urandom_range(5);
      size = ($urandom_range(9) == 0) ? $urandom_range(1, 1598) : $urandom_range(1, 250);
      payload.delete();
      case (kind)
        0: add_random(payload, size);
        1: add_text(payload, size);
        2: begin
          add_text(payload, size / 2);
          add_run(payload, size - size / 2);
        end
        3: add_history_copy(payload, ctx, $urandom_range(1, 2047), size);
        4: begin
          while (payload.size() < size) begin
            add_history_copy(payload, ctx, $urandom_range(1, 2047), $urandom_range(1, 40));
          end
        end
        default: begin
          add_random(payload, size / 3);
          add_history_copy(payload, ctx, $urandom_range(1, 2047), size - size / 3);
        end
      endcase
      while (payload.size() > 1598) begin
        void'(payload.pop_back());
      end
      run_frame(ctx, $urandom_range(19) == 0, $urandom_range(24) == 0, payload, ($urandom_range(3) == 0) ? $urandom_range(60) : 0);
    end
  endtask

  initial begin
    string test;
    int    seed_value;
    seed_value = 1;
    void'($value$plusargs("seed=%d", seed_value));
    void'($urandom(seed_value));
    test = "";
    void'($value$plusargs("test=%s", test));
    for (int c = 0; c < CONTEXTS; c++) begin
      fill_of[c] = 0;
      wpos_of[c] = 0;
    end
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    // The workload starts from empty histories; every other run first learns the window depth.
    if (test != "workload") begin
      learn_depth(0);
    end

    case (test)
      "workload": test_workload();
      "lengths":  test_lengths();
      "runs":     test_runs();
      "offsets":  test_offsets();
      "edges":    test_edges();
      "history":  test_history();
      "far":      test_far();
      "resets":   test_resets();
      "random":   test_random();
      default:    fail($sformatf("no run named '%s'", test));
    endcase

    if (collisions != 0) begin
      fail($sformatf("%0d reads of an address in the cycle it was written", collisions));
    end
    if (expect_hash && hash_matches == 0) begin
      fail("the hash search found no match");
    end
    $display("%s: W=%0d frames %0d, payload %0d bytes, LZS %0d bytes", test, window_depth, frames, payload_total, stream_total);
    $display("tokens: %0d literals, %0d matches under 128, %0d window matches from 128, %0d hash matches", literals, near_matches, window_far_matches, hash_matches);
    $display("longest match %0d, farthest offset %0d", longest_match, farthest_match);
    if (summed_frames > 0) begin
      $display("180-byte frame: %0d cycles from ctl_start to ctl_done", sum_cycles / summed_frames);
    end
    if (aborts > 0) begin
      $display("%0d frames cut by a reset", aborts);
    end
    if (far_checked + far_skipped > 0) begin
      $display("far repeats: %0d checked, %0d left out by head table collisions", far_checked, far_skipped);
    end
    if (errors == 0) begin
      $display("PASS");
      $display("BENCH PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
