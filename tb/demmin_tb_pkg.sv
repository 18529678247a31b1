// Stimulus, error reporting and LZS decoding for the chip testbench
`timescale 1ns/1ps

package demmin_tb_pkg;

  typedef byte unsigned byte_queue[$];
  typedef int int_queue[$];

  // Error reporting

  int error_count = 0;
  int error_limit = 20;

  // engine port checks bound, and the frames they saw to ctl_done

  function automatic void fail(string message);
    error_count++;
    $display("ERROR %.1f ns: %s", $realtime, message);
    if (error_count >= error_limit) begin
      $display("stopping after %0d errors", error_count);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // Random numbers
  // We use our own xorshift generator, so the stimulus of a run does not depend on the
  // simulator or on how it seeds $urandom.

  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic void random_seed(int unsigned seed);
    random_state = seed * 32'h9E37_79B9 + 32'h6A09_E667;
    if (random_state == 0)
      random_state = 1;
    repeat (8) void'(random_next());
  endfunction

  function automatic int random_range(int low, int high);
    int unsigned span;
    span = high - low + 1;
    return low + int'(random_next() % span);
  endfunction

  function automatic bit random_chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  // Payloads
  // The generators are static methods, so that Verilator compiles each once instead of
  // inlining it at every call.

  class stimulus;
    static function byte_queue random_payload(int length);
      byte_queue payload;
      repeat (length)
        payload.push_back(byte'(random_next()));
      return payload;
    endfunction

    // Text built from a small vocabulary compresses about as well as protocol traffic.
    static function byte_queue text_payload(int length);
      string words[32] = '{"the ", "frame ", "relay ", "circuit ", "data ", "link ", "of ", "and ",
                           "router ", "access ", "header ", "packet ", "to ", "is ", "in ", "a ",
                           "compression ", "history ", "window ", "match ", "offset ", "length ",
                           "DLCI ", "control ", "sequence ", "reset ", "request ", "for ", "with ",
                           "GET /index.html HTTP/1.1\r\n", "Host: example.net\r\n", ". "};
      byte_queue payload;
      string word;
      while (payload.size() < length) begin
        word = words[random_range(0, 31)];
        for (int i = 0; i < word.len() && payload.size() < length; i++)
          payload.push_back(byte'(word[i]));
        if (random_chance(4))
          payload.push_back(byte'(random_range(48, 57)));
      end
      while (payload.size() > length)
        void'(payload.pop_back());
      return payload;
    endfunction

    static function byte_queue repeat_byte(byte unsigned value, int length);
      byte_queue payload;
      repeat (length)
        payload.push_back(value);
      return payload;
    endfunction

    // Q.922 two-byte address
    // The C/R, FECN, BECN, DE and EA bits are randomized, because the chip must carry them
    // through unchanged.
    static function byte_queue frame_address(int dlci);
      byte_queue address;
      address.push_back(byte'({dlci[9:4], random_range(0, 3) == 0 ? 2'b10 : 2'b00}));
      address.push_back(byte'({dlci[3:0], 3'(random_range(0, 7)), 1'b1}));
      return address;
    endfunction
  endclass

  function automatic byte_queue random_payload(int length);
    return stimulus::random_payload(length);
  endfunction

  function automatic byte_queue text_payload(int length);
    return stimulus::text_payload(length);
  endfunction

  function automatic byte_queue repeat_byte(byte unsigned value, int length);
    return stimulus::repeat_byte(value, length);
  endfunction

  function automatic byte_queue frame_address(int dlci);
    return stimulus::frame_address(dlci);
  endfunction

  function automatic int frame_dlci(byte_queue frame);
    if (frame.size() < 2)
      return -1;
    return {frame[0][7:2], frame[1][7:4]};
  endfunction

  function automatic byte_queue make_frame(int dlci, byte_queue payload);
    byte_queue frame;
    frame = frame_address(dlci);
    foreach (payload[i])
      frame.push_back(payload[i]);
    return frame;
  endfunction

  // Index of the first byte where two frames differ, or -1 if they are equal
  function automatic int first_difference(byte_queue a, byte_queue b);
    int common;
    common = a.size() < b.size() ? a.size() : b.size();
    for (int i = 0; i < common; i++)
      if (a[i] != b[i])
        return i;
    return a.size() == b.size() ? -1 : common;
  endfunction

  function automatic bit is_prefix(byte_queue head, byte_queue whole);
    if (head.size() > whole.size())
      return 0;
    foreach (head[i])
      if (head[i] != whole[i])
        return 0;
    return 1;
  endfunction

  function automatic string hex_bytes(byte_queue data, int first, int count);
    string text = "";
    for (int i = first; i < first + count && i < data.size(); i++)
      text = {text, $sformatf("%02x ", data[i])};
    return text;
  endfunction


  // Frames on the fin and fout buses

  localparam int KIND_NORMAL = 0;
  localparam int KIND_RUNT = 1;
  localparam int KIND_OVERSIZE = 2;
  localparam int KIND_ABORTED = 3;
  localparam int KIND_OUTSIDE = 4;

  class frame_item;
    byte_queue data;
    int kind;
    bit with_sof;
    bit with_eof;
    int id;
    realtime first_time;
    realtime last_time;
    bit may_lose;
    bit interrupted;
    realtime interrupt_time;

    function new(byte_queue bytes, int frame_kind);
      data = bytes;
      kind = frame_kind;
      with_sof = frame_kind != KIND_OUTSIDE;
      with_eof = frame_kind != KIND_OUTSIDE && frame_kind != KIND_ABORTED;
      id = 0;
      first_time = 0;
      last_time = 0;
      may_lose = 0;
      interrupted = 0;
      interrupt_time = 0;
    endfunction
  endclass

  // Frames waiting for the framer, numbered in the order queued

  class frame_source;
    frame_item items[$];
    frame_item current;
    int count;

    function new();
      count = 0;
      current = null;
    endfunction

    function frame_item push(byte_queue bytes, int kind);
      frame_item item = new(bytes, kind);
      item.id = count++;
      items.push_back(item);
      return item;
    endfunction

    function void push_frame(int dlci, byte_queue payload);
      void'(push(make_frame(dlci, payload), KIND_NORMAL));
    endfunction
  endclass

  // What the framer and the ring master report to the scoreboard. The models hold this
  // base class, so that they compile before the scoreboard in any file order.

  virtual class bench_observer;
    virtual function void accept_input(frame_item item);
    endfunction

    virtual function void check_output(frame_item item);
    endfunction

    virtual function void ring_loaded(logic [31:0] command, realtime load_time);
    endfunction

    virtual function void note_response(logic [31:0] response, realtime load_time);
    endfunction
  endclass

  // History of one DLCI as the peer decompressor keeps it

  class lzs_history;
    byte unsigned data[2048];
    longint unsigned total;

    function new();
      total = 0;
    endfunction

    function void clear();
      total = 0;
    endfunction

    function void push(byte unsigned value);
      data[total % 2048] = value;
      total++;
    endfunction

    function byte unsigned back(int offset);
      return data[(total - offset) % 2048];
    endfunction

    function int depth();
      return total > 2047 ? 2047 : int'(total);
    endfunction

    function lzs_history copy();
      lzs_history other = new;
      other.data = data;
      other.total = total;
      return other;
    endfunction
  endclass

  // Token statistics, for the run summaries

  class lzs_stats;
    int literals;
    int short_matches;
    int long_matches;
    int longest_match;
    int farthest_offset;
    int far_matches;

    // tokens of one frame by payload index, offset 0 for a literal
    int token_first[$];
    int token_length[$];
    int token_offset[$];

    function new();
      literals = 0;
      short_matches = 0;
      long_matches = 0;
      longest_match = 0;
      farthest_offset = 0;
      far_matches = 0;
    endfunction

    function void add(lzs_stats other);
      literals += other.literals;
      short_matches += other.short_matches;
      long_matches += other.long_matches;
      if (other.longest_match > longest_match)
        longest_match = other.longest_match;
      if (other.farthest_offset > farthest_offset)
        farthest_offset = other.farthest_offset;
      far_matches += other.far_matches;
    endfunction
  endclass

  // MSB-first bit reader over a byte queue

  class bit_reader;
    byte_queue stream;
    int position;
    bit overrun;

    function new(byte_queue data, int first_byte);
      stream = data;
      position = first_byte * 8;
      overrun = 0;
    endfunction

    function int take(int count);
      int value = 0;
      for (int i = 0; i < count; i++) begin
        if (position >= stream.size() * 8) begin
          overrun = 1;
          return 0;
        end
        value = (value << 1) | stream[position / 8][7 - position % 8];
        position++;
      end
      return value;
    endfunction
  endclass

  // LZS decoder
  // Decodes stream[first..] into payload and pushes every byte into history. Returns an
  // empty string when the stream is well formed, else the reason it is not.
  function automatic string lzs_decode(byte_queue stream, int first, lzs_history history,
                                       ref byte_queue payload, input lzs_stats stats,
                                       input int length_limit);
    bit_reader reader = new(stream, first);
    int offset;
    int length;
    int nibble;
    int code;
    payload.delete();

    forever begin
      if (reader.take(1) == 0) begin
        code = reader.take(8);
        if (reader.overrun)
          return "stream ends inside a literal";
        history.push(byte'(code));
        stats.token_first.push_back(payload.size());
        stats.token_length.push_back(1);
        stats.token_offset.push_back(0);
        payload.push_back(byte'(code));
        stats.literals++;
      end else begin
        if (reader.take(1) == 1) begin
          offset = reader.take(7);
          if (offset == 0)
            break;
          stats.short_matches++;
        end else begin
          offset = reader.take(11);
          if (offset == 0 && !reader.overrun)
            return $sformatf("11-bit offset of 0 after %0d bytes", payload.size());
          stats.long_matches++;
        end

        code = reader.take(2);
        if (code < 3) begin
          length = code + 2;
        end else begin
          code = reader.take(2);
          if (code < 3) begin
            length = code + 5;
          end else begin
            length = 8;
            do begin
              nibble = reader.take(4);
              length += nibble;
            end while (nibble == 15 && !reader.overrun);
          end
        end
        if (reader.overrun)
          return "stream ends inside a match";
        if (offset > history.depth())
          return $sformatf("offset %0d reaches past the %0d-byte history, after %0d bytes",
                           offset, history.depth(), payload.size());
        if (payload.size() + length > length_limit)
          return $sformatf("match of %0d at offset %0d runs past %0d bytes",
                           length, offset, length_limit);
        stats.token_first.push_back(payload.size());
        stats.token_length.push_back(length);
        stats.token_offset.push_back(offset);
        for (int i = 0; i < length; i++) begin
          payload.push_back(history.back(offset));
          history.push(history.back(offset));
        end
        if (length > stats.longest_match)
          stats.longest_match = length;
        if (offset > stats.farthest_offset)
          stats.farthest_offset = offset;
        if (offset >= 2030)
          stats.far_matches++;
      end
      if (reader.overrun)
        return "stream ends without an end marker";
      if (payload.size() > length_limit)
        return $sformatf("stream decodes to more than %0d bytes", length_limit);
    end

    if (reader.overrun)
      return "stream ends inside the end marker";
    while (reader.position % 8 != 0)
      if (reader.take(1) != 0)
        return "padding after the end marker is not zero";
    if (reader.position != stream.size() * 8)
      return $sformatf("%0d bytes follow the end marker", stream.size() - reader.position / 8);
    return "";
  endfunction

  // Reference encoder, with the engine's token choice (interface, section Token choice)

  localparam int HASH_ENTRIES = 512;

  // Head table of one DLCI: the position of the last byte that wrote each entry
  class head_table;
    bit        valid [HASH_ENTRIES];
    bit [10:0] position [HASH_ENTRIES];

    function head_table copy();
      head_table other = new;
      other.valid = valid;
      other.position = position;
      return other;
    endfunction

    function bit same(head_table other);
      for (int i = 0; i < HASH_ENTRIES; i++)
        if (valid[i] != other.valid[i] || (valid[i] && position[i] != other.position[i]))
          return 0;
      return 1;
    endfunction
  endclass

  // Tokens of one frame; a literal has length 1 and its byte as value
  class token_list;
    int length[$];
    int value[$];

    function string describe(int index);
      if (index >= length.size())
        return "nothing";
      if (length[index] == 1)
        return $sformatf("literal %02x", value[index]);
      return $sformatf("match offset %0d length %0d", value[index], length[index]);
    endfunction
  endclass

  class lzs_reference;
    static function int hash3(byte unsigned first, byte unsigned second, byte unsigned third);
      return ((int'(first) << 1) ^ ((int'(second) & 15) << 5) ^ (int'(second) >> 3) ^ int'(third)) & 511;
    endfunction

    // The tokens of payload against history, the DLCI's bytes since its last reset. heads is
    // the table at the frame's start and is left as the frame leaves it. Each cycle of the
    // engine is one payload byte, as the input buffer feeds it.
    static function token_list choose(byte_queue payload, lzs_history history, head_table heads,
                                      int window);
      token_list result = new;
      int count = payload.size();
      int fill = history.total > 2048 ? 2048 : int'(history.total);
      int start = int'(history.total % 2048);
      byte unsigned data[];
      int distance[];
      int need[];
      bit survived[];
      bit run_continue[];
      bit run_any[];
      int run_offset_before[];
      bit        run_active;
      int        run_offset;
      int        source;
      bit        word_missing;
      int        request;
      int        write_word;
      int        index;
      int        gap;
      int        word;
      bit        second;
      bit        extend;
      bit        begin_run;
      bit [255:0] vector;
      bit [255:0] last_vector;
      bit [255:0] equal;
      bit [255:0] alive;
      bit        restart;
      bit        active;
      bit        window_live;
      bit        run_live;
      int        length;
      int        first;
      int        reach;
      int        lowest;

      // history bytes, then the payload, from index fill on
      data = new[fill + count];
      for (int i = 0; i < fill; i++)
        data[i] = history.back(fill - i);
      for (int i = 0; i < count; i++)
        data[fill + i] = payload[i];

      // hash candidates, and the frame's head entries
      distance = new[count];
      need = new[count];
      survived = new[count];
      for (int i = 0; i < count; i++) begin
        distance[i] = -1;
        need[i] = 0;
        survived[i] = 0;
      end
      for (int i = 0; i + 2 < count; i++) begin
        index = hash3(payload[i], payload[i + 1], payload[i + 2]);
        if (heads.valid[index]) begin
          gap = (start + i - int'(heads.position[index]) + 2048) % 2048;
          if (gap >= window && gap <= (fill + i > 2048 ? 2048 : fill + i)) begin
            distance[i] = gap;
            need[i] = ((start + i - gap + 2048) % 4 != 0) ? 3 : 1;
          end
        end
        heads.valid[index] = 1;
        heads.position[index] = 11'((start + i) % 2048);
      end

      // candidate reads and the hash run, which share the history read port
      run_continue = new[count + 1];
      run_any = new[count + 1];
      run_offset_before = new[count + 1];
      run_active = 0;
      run_offset = 0;
      source = 0;
      word_missing = 0;
      for (int cycle = 0; cycle < count + 14; cycle++) begin
        request = -1;
        index = cycle - 13;
        if (index >= 0 && index < count) begin
          extend = 0;
          if (run_active) begin
            source++;
            extend = !((start + source + 2048) % 4 == 0 && word_missing)
                     && data[fill + source] == payload[index];
          end
          begin_run = 0;
          if (!extend && survived[index])
            begin_run = data[fill + index - distance[index]] == payload[index];
          run_continue[index] = extend;
          run_any[index] = extend || begin_run;
          run_offset_before[index] = run_offset;
          if (extend) begin
            if ((start + source + 2048) % 4 == 0)
              request = (((start + source + 2048) % 2048) / 4 + 1) % 512;
          end else if (begin_run) begin
            run_active = 1;
            run_offset = distance[index];
            source = index - run_offset;
            word_missing = 0;
            if ((start + source + 2048) % 4 == 0)
              request = (((start + source + 2048) % 2048) / 4 + 1) % 512;
          end else begin
            run_active = 0;
          end
        end else if (index == count) begin
          run_active = 0;
          run_offset_before[count] = run_offset;
        end

        write_word = (cycle - 14 >= 0 && cycle - 14 < count) ? ((start + cycle - 14) % 2048) / 4 : -1;
        if (request >= 0) begin
          word_missing = request == write_word;
        end else begin
          for (int stage = 9; stage >= 5; stage--) begin
            index = cycle - stage;
            if (index < 0 || index >= count || need[index] == 0)
              continue;
            if (need[index] == 3 && stage == 9)
              continue;
            second = !need[index][0];
            word = ((((start + index - distance[index] + 2048) % 2048) / 4) + int'(second)) % 512;
            if (word != write_word)
              need[index] = need[index] & (second ? 1 : 2);
            break;
          end
        end

        index = cycle - 9;
        if (index >= 0 && index < count && distance[index] >= 0 && need[index] == 0)
          survived[index] = 1;
      end

      // window matcher and decision, byte by byte
      vector = '0;
      active = 0;
      window_live = 0;
      run_live = 0;
      length = 0;
      first = 0;
      for (int i = 0; i <= count; i++) begin
        last_vector = vector;
        if (i < count) begin
          equal = '0;
          reach = fill + i < window ? fill + i : window;
          for (int offset = 1; offset <= reach; offset++)
            equal[offset - 1] = data[fill + i - offset] == payload[i];
          alive = vector & equal;
          restart = alive == '0;
          vector = restart ? equal : alive;
          if (active && ((window_live && !restart) || (run_live && run_continue[i]))) begin
            window_live = window_live && !restart;
            run_live = run_live && run_continue[i];
            length++;
            continue;
          end
        end
        if (active) begin
          result.length.push_back(length);
          if (length == 1) begin
            result.value.push_back(first);
          end else if (window_live) begin
            lowest = 0;
            while (lowest < 255 && !last_vector[lowest])
              lowest++;
            result.value.push_back(lowest + 1);
          end else begin
            result.value.push_back(run_offset_before[i]);
          end
        end
        if (i < count) begin
          active = 1;
          window_live = vector != '0;
          run_live = run_any[i];
          length = 1;
          first = payload[i];
        end
      end
      return result;
    endfunction

    // LZS bits of the tokens, closed by the end marker and padded to a byte
    static function byte_queue encode(token_list tokens);
      byte_queue stream;
      int unsigned held = 0;
      int held_bits = 0;
      int rest;
      int pieces[$];
      int widths[$];
      foreach (tokens.length[t]) begin
        pieces.delete();
        widths.delete();
        if (tokens.length[t] == 1) begin
          pieces.push_back(tokens.value[t]);
          widths.push_back(9);
        end else begin
          if (tokens.value[t] < 128) begin
            pieces.push_back(12'h180 | tokens.value[t]);
            widths.push_back(9);
          end else begin
            pieces.push_back(13'h1000 | tokens.value[t]);
            widths.push_back(13);
          end
          if (tokens.length[t] <= 4) begin
            pieces.push_back(tokens.length[t] - 2);
            widths.push_back(2);
          end else if (tokens.length[t] <= 7) begin
            pieces.push_back(12 + tokens.length[t] - 5);
            widths.push_back(4);
          end else begin
            pieces.push_back(15);
            widths.push_back(4);
            rest = tokens.length[t] - 8;
            while (rest >= 15) begin
              pieces.push_back(15);
              widths.push_back(4);
              rest -= 15;
            end
            pieces.push_back(rest);
            widths.push_back(4);
          end
        end
        foreach (pieces[p]) begin
          held = (held << widths[p]) | pieces[p];
          held_bits += widths[p];
          while (held_bits >= 8) begin
            held_bits -= 8;
            stream.push_back(byte'(held >> held_bits));
          end
        end
      end
      held = (held << 9) | 9'h180;
      held_bits += 9;
      while (held_bits >= 8) begin
        held_bits -= 8;
        stream.push_back(byte'(held >> held_bits));
      end
      if (held_bits > 0)
        stream.push_back(byte'(held << (8 - held_bits)));
      return stream;
    endfunction
  endclass

  // Ring commands

  localparam int OP_NOP = 0;
  localparam int OP_READ_REG = 1;
  localparam int OP_ENABLE = 2;
  localparam int OP_DISABLE = 3;
  localparam int OP_RESET_REQ = 4;
  localparam int OP_READ_DLCI = 5;
  localparam int OP_RESET_FRAME = 6;
  localparam int OP_RESET_CORE = 7;

  localparam realtime NEVER = 1.0e15;

  // Events in the context memory that a held ring command can wait for
  localparam int TRIGGER_LOAD_START = 0;
  localparam int TRIGGER_LOAD_END = 1;
  localparam int TRIGGER_DRAIN_START = 2;
  localparam int TRIGGER_INPUT_BYTES = 3;
  localparam int TRIGGER_OUTPUT_BYTES = 4;

  class ring_event;
    int opcode;
    realtime load_time;
    realtime done_time;

    function new(int command, realtime loaded, realtime done);
      opcode = command;
      load_time = loaded;
      done_time = done;
    endfunction
  endclass

  // State of one DLCI as the peer and the ring master know it
  // reset_must: a reset is certainly pending, so the next compressed frame shows R = 1.
  // reset_may: a core-side reset may have given one, so R = 1 is allowed.
  // reset_due: the DLCI was resident at a core-side reset, so the first frame that entered
  // after reset_due_after, or an earlier one, must show R = 1.

  class dlci_model;
    bit enabled;
    bit reset_must;
    bit reset_may;
    realtime reset_may_since;
    bit reset_due;
    realtime reset_due_after;
    bit lost_sync;
    int next_seq;
    lzs_history history;
    ring_event events[$];

    function new();
      history = new;
      clear();
    endfunction

    function void clear();
      enabled = 0;
      reset_must = 0;
      reset_may = 0;
      reset_may_since = 0;
      reset_due = 0;
      reset_due_after = 0;
      lost_sync = 0;
      next_seq = 0;
      history.clear();
      events.delete();
    endfunction

    function dlci_model copy();
      dlci_model other = new;
      other.enabled = enabled;
      other.reset_must = reset_must;
      other.reset_may = reset_may;
      other.reset_may_since = reset_may_since;
      other.reset_due = reset_due;
      other.reset_due_after = reset_due_after;
      other.lost_sync = lost_sync;
      other.next_seq = next_seq;
      other.history = history.copy();
      other.events = events;
      return other;
    endfunction

    function void apply(ring_event event_item);
      case (event_item.opcode)
        OP_ENABLE: begin
          enabled = 1;
          reset_must = 1;
        end
        OP_DISABLE: enabled = 0;
        OP_RESET_REQ: reset_must = 1;
        default: ;
      endcase
    endfunction

    function bit reset_pending();
      return reset_must || reset_may || reset_due;
    endfunction
  endclass

  // Outcome of one output frame against one candidate state

  class frame_verdict;
    string reason;
    bit copied;
    bit acknowledged;
    int payload_bytes;
    int stream_bytes;
    bit decoded;
    lzs_stats stats;

    function new();
      reason = "";
      decoded = 0;
      copied = 0;
      acknowledged = 0;
      payload_bytes = 0;
      stream_bytes = 0;
      stats = new;
    endfunction
  endclass

  // Judges a received frame against the input frame and a candidate DLCI state, and moves
  // the candidate on past that frame when it fits.
  function automatic frame_verdict judge_frame(dlci_model model, frame_item sent,
                                               frame_item received);
    frame_verdict verdict = new;
    byte_queue payload;
    int difference;
    int sequence_number;
    bit must;

    if (!model.enabled) begin
      verdict.copied = 1;
      difference = first_difference(sent.data, received.data);
      if (difference >= 0)
        verdict.reason = $sformatf("frame of a disabled DLCI is not copied unchanged: byte %0d of %0d/%0d",
                                   difference, received.data.size(), sent.data.size());
      return verdict;
    end

    if (received.data.size() < 8) begin
      verdict.reason = $sformatf("compressed frame of only %0d bytes", received.data.size());
      return verdict;
    end
    if (received.data[0] != sent.data[0] || received.data[1] != sent.data[1]) begin
      verdict.reason = $sformatf("address %02x %02x, sent %02x %02x", received.data[0],
                                 received.data[1], sent.data[0], sent.data[1]);
      return verdict;
    end
    if (received.data[2] != 8'h03 || received.data[3] != 8'hB0) begin
      verdict.reason = $sformatf("control and NLPID %02x %02x", received.data[2], received.data[3]);
      return verdict;
    end
    if ((received.data[4] & 8'hBF) != 0) begin
      verdict.reason = $sformatf("DCP header %02x", received.data[4]);
      return verdict;
    end

    // No token costs more than 9 bits a byte, so no frame is longer than its payload in literals.
    if (received.data.size() > 6 + (9 * (sent.data.size() - 2) + 9 + 7) / 8) begin
      verdict.reason = $sformatf("%0d bytes, more than the %0d of literals alone", received.data.size(),
                                 6 + (9 * (sent.data.size() - 2) + 9 + 7) / 8);
      return verdict;
    end

    verdict.acknowledged = received.data[4][6];
    sequence_number = received.data[5];
    must = model.reset_must || (model.reset_due && sent.first_time > model.reset_due_after);
    if (verdict.acknowledged) begin
      if (!model.reset_pending()) begin
        verdict.reason = "R = 1 with no reset pending";
        return verdict;
      end
      if (sequence_number != 0) begin
        verdict.reason = $sformatf("R = 1 with sequence number %0d", sequence_number);
        return verdict;
      end
      model.history.clear();
      model.lost_sync = 0;
    end else begin
      if (must) begin
        verdict.reason = "R = 0 although a reset is pending";
        return verdict;
      end
      if (sequence_number != model.next_seq && !model.lost_sync) begin
        verdict.reason = $sformatf("sequence number %0d, expected %0d", sequence_number, model.next_seq);
        return verdict;
      end
    end

    verdict.payload_bytes = sent.data.size() - 2;
    verdict.stream_bytes = received.data.size() - 6;
    if (!model.lost_sync) begin
      verdict.reason = lzs_decode(received.data, 6, model.history, payload, verdict.stats,
                                  sent.data.size() - 2);
      if (verdict.reason != "") begin
        verdict.reason = {"LZS stream: ", verdict.reason};
        return verdict;
      end
      if (payload.size() != sent.data.size() - 2) begin
        verdict.reason = $sformatf("decodes to %0d bytes, sent %0d", payload.size(),
                                   sent.data.size() - 2);
        return verdict;
      end
      for (int i = 0; i < payload.size(); i++)
        if (payload[i] != sent.data[i + 2]) begin
          verdict.reason = $sformatf("decoded byte %0d is %02x, sent %02x", i, payload[i],
                                     sent.data[i + 2]);
          return verdict;
        end
      verdict.decoded = 1;
    end

    model.next_seq = (sequence_number + 1) % 256;
    // A frame that entered before a core-side reset may have been compressed before it, so
    // its R = 1 does not answer that reset.
    if (verdict.acknowledged) begin
      model.reset_must = 0;
      model.reset_due = 0;
      if (sent.first_time > model.reset_may_since)
        model.reset_may = 0;
    end else if (model.reset_may && sent.first_time > model.reset_may_since + 3000.0) begin
      model.reset_may = 0;
    end
    return verdict;
  endfunction

endpackage
