// Runs of the chip testbench, included in demmin_tb
// A DLCI change with a full context swap costs about 31 us of simulated time, so the runs
// change DLCI only where the case needs it.

`include "reset_runs.svh"

class chip_runs extends bench_helpers;

  // Helpers

  function byte_queue join_bytes(byte_queue first, byte_queue second);
    byte_queue result = first;
    foreach (second[i])
      result.push_back(second[i]);
    return result;
  endfunction

  function byte_queue slice_bytes(byte_queue data, int first, int count);
    byte_queue result;
    for (int i = first; i < first + count && i < data.size(); i++)
      result.push_back(data[i]);
    return result;
  endfunction

  // A frame whose tokens are checked once it has come out
  function frame_item send_tracked(int dlci, byte_queue payload);
    return queue_item(make_frame(dlci, payload), KIND_NORMAL);
  endfunction

  // A repeat placed by a test must end in one match of the given offset that starts within
  // its first five bytes. Head table collisions with the bytes around it can cost a lookup or
  // two (an entry overwritten, or older candidates holding the read port), but not the rest.
  function void expect_repeat(frame_item item, int first, int length, int offset);
    lzs_stats tokens;
    int last = first + length - 1;
    if (!board.frame_tokens.exists(item.id)) begin
      fail($sformatf("frame %0d, repeat %0d bytes back: no compressed frame decoded", item.id, offset));
      return;
    end
    tokens = board.frame_tokens[item.id];
    foreach (tokens.token_first[t])
      if (tokens.token_first[t] <= last && last < tokens.token_first[t] + tokens.token_length[t]) begin
        if (tokens.token_offset[t] != offset || tokens.token_first[t] > first + 4)
          fail($sformatf("frame %0d: bytes %0d to %0d repeat %0d bytes back, but their last token starts at %0d with offset %0d",
                         item.id, first, last, offset, tokens.token_first[t], tokens.token_offset[t]));
        return;
      end
    fail($sformatf("frame %0d: no token covers byte %0d", item.id, last));
  endfunction

  task set_framer(int gap_percent, int ready_percent);
    board_framer.gap_percent = gap_percent;
    board_framer.ready_percent = ready_percent;
  endtask

  task wait_ns(realtime time_ns);
    #(time_ns);
  endtask

  // After a core-side reset that met this DLCI in a slot, its frame being compressed comes
  // out again with R = 1 unless it had already started on fout. With current_frame clear,
  // the rule holds for the first frame that enters after the reset.
  task expect_reset_of_resident(int dlci, bit current_frame);
    realtime loaded = last_load_time;
    #(COMMAND_TIME + 500.0);
    if (current_frame && (board_framer.in_frame || board_framer.last_byte_time > loaded))
      return;
    board.models[dlci].reset_due = 1;
    board.models[dlci].reset_due_after = current_frame ? -1.0 : loaded + COMMAND_TIME;
  endtask

  // A command that finished while the DLCI's context was still being read must apply to the
  // frame that load is for.
  task settle_if_loading(int dlci);
    realtime loaded = last_load_time;
    ring_event item;
    #(COMMAND_TIME + 500.0);
    if (memory.last_read_of[dlci] > loaded + COMMAND_TIME && board.models[dlci].events.size() != 0) begin
      item = board.models[dlci].events[board.models[dlci].events.size() - 1];
      item.done_time = 0;
      $display("RESET_REQ on DLCI %0d finished during its load", dlci);
    end
  endtask

  // The frame side must show its reset on fin_ready after the last RESET_FRAME was loaded.
  task expect_frame_reset();
    if (last_ready_low_run < last_load_time)
      fail("fin_ready did not drop for a frame-side reset after RESET_FRAME");
  endtask

  task wait_reset_seen(int samples);
    int low = 0;
    realtime start = $realtime;
    while (low < samples && $realtime - start < 10000.0) begin
      #(frame_period);
      low = board_framer.fin_ready_sampled === 1'b0 ? low + 1 : 0;
    end
  endtask

  // Workload: back-to-back 180-byte frames, a new DLCI on every frame
  // Four DLCIs in turn: the first round starts from empty contexts and loads nothing, and
  // from frame 4 on every frame swaps a full context each way. The rate is measured over
  // eight frames from frame 5.

  task test_workload();
    int dlcis[$] = '{100, 137, 174, 211};
    int frames = 14;
    int first = 5;
    int intervals;
    real cycles;
    start_chip(dlcis);
    for (int i = 0; i < frames; i++)
      send_frame(dlcis[i % dlcis.size()], text_payload(178));
    wait_idle();
    intervals = board.output_starts.size() - 1 - first;
    if (intervals < 8) begin
      fail($sformatf("only %0d output frames to measure", board.output_starts.size()));
      return;
    end
    cycles = (board.output_starts[board.output_starts.size() - 1] - board.output_starts[first])
             / intervals / core_period;
    $display("FIGURE frame_cycles %0d", int'(cycles + 0.5));
  endtask

  // A frame waits through rst_n and enters in the first cycle that fin_ready
  // allows, with its ENABLE loaded during the directory clear. Then a DLCI change on every
  // frame, lengths of every residue modulo 4 and history fills on both sides of the window
  // depth, with fin gaps and fout back-pressure.

  task test_lengths();
    int dlcis[$] = '{5, 512, 1023};
    int lengths[$];
    int window;
    int dlci;
    byte_queue last_payload [int];
    byte_queue payload;
    byte_queue reuse;

    begin_rst_n();
    send_frame(5, text_payload(40));
    end_rst_n();
    ring_command(OP_NOP, 0);
    ring_command(OP_ENABLE, 5);
    wait_ready();
    read_register(REG_WINDOW, window);
    $display("window depth %0d bytes", window);
    if (window < 64 || window > 192) begin
      fail($sformatf("WINDOW %0d is outside 64 to 192", window));
      window = 128;
    end
    enable_all(dlcis[1:$]);

    lengths = '{1, 2, 3, 4, 178, 179, 180, 181};
    for (int i = -2; i <= 1; i++)
      lengths.push_back(window + i);
    lengths.push_back(2 * window - 1);

    set_framer(25, 70);
    for (int i = 0; i < lengths.size(); i++) begin
      dlci = dlcis[i % dlcis.size()];
      payload = text_payload(lengths[i]);
      // Repeat part of the DLCI's last frame, so that matches reach back across the preload.
      if (last_payload.exists(dlci) && last_payload[dlci].size() > 24 && lengths[i] > 24) begin
        reuse = slice_bytes(last_payload[dlci], random_range(0, last_payload[dlci].size() - 20), 16);
        for (int j = 0; j < reuse.size(); j++)
          payload[j + 4] = reuse[j];
      end
      last_payload[dlci] = payload;
      send_frame(dlci, payload);
    end
    wait_idle();
    set_framer(0, 100);
  endtask

  // Runs of equal bytes, repeats at 7-bit and 11-bit offsets, a 1,597-byte run
  // and a 1,597-byte match at an 11-bit offset, and a maximum incompressible frame

  task test_runs();
    int sizes[$] = '{8, 22, 23, 67, 68, 83};
    int enables[$] = '{10, 20};
    byte_queue payload;
    byte_queue block;

    start_chip(enables);
    send_frame(20, join_bytes(random_payload(1), repeat_byte(8'h55, 1597)));

    payload.delete();
    foreach (sizes[i])
      payload = join_bytes(payload, join_bytes(random_payload(3),
                                               repeat_byte(byte'(random_next()), sizes[i] + 1)));
    send_frame(10, payload);

    payload.delete();
    foreach (sizes[i]) begin
      block = random_payload(sizes[i]);
      payload = join_bytes(payload, join_bytes(block, block));
    end
    send_frame(10, payload);

    payload.delete();
    foreach (sizes[i]) begin
      block = random_payload(sizes[i]);
      payload = join_bytes(payload, join_bytes(join_bytes(block, random_payload(130)), block));
    end
    send_frame(10, payload);

    block = random_payload(1597);
    send_frame(10, join_bytes(random_payload(1), block));
    send_frame(10, join_bytes(random_payload(1), block));

    send_frame(20, random_payload(1598));
    wait_idle();
    if (board.longest_output < 1790)
      fail($sformatf("longest output frame %0d bytes, a random 1,600-byte frame gives over 1,790",
                     board.longest_output));

    far_repeats(30, 20);
    hash_edges(40);
  endtask

  // Sequence numbers, history wrap and far offsets on one DLCI: 257 frames check every sequence
  // number through the wrap, then eight patterns, one at each byte lane twice, are repeated
  // from 400 to 2,048 bytes later. Runs of one byte fill the space between, so that few hash
  // heads are overwritten and the hash search must find every repeat in reach. The last is
  // just out of reach.

  task test_history();
    int offsets[8] = '{400, 777, 1001, 1500, 2030, 2040, 2047, 2048};
    int enables[$] = '{3};
    byte_queue patterns[8];
    byte_queue layout;
    byte unsigned filler = 8'h7A;
    frame_item frames[$];
    int target;

    start_chip(enables);
    for (int i = 0; i < 257; i++)
      send_frame(3, text_payload(random_range(3, 6)));

    foreach (patterns[i]) begin
      patterns[i] = random_payload(20);
      foreach (patterns[i][j])
        if (patterns[i][j] == filler)
          patterns[i][j] = ~filler;
    end
    layout = repeat_byte(filler, 2048 + 8 * 41);
    foreach (patterns[i])
      foreach (patterns[i][j]) begin
        layout[41 * i + j] = patterns[i][j];
        layout[41 * i + offsets[i] + j] = patterns[i][j];
      end
    for (int first = 0; first < layout.size(); first += 800)
      frames.push_back(send_tracked(3, slice_bytes(layout, first, 800)));
    wait_idle();

    // No repeat straddles a frame boundary.
    foreach (patterns[i]) begin
      target = 41 * i + offsets[i];
      if (offsets[i] <= 2047)
        expect_repeat(frames[target / 800], target % 800, 20, offsets[i]);
    end

    window_edges(3);
  endtask

  // Window edges after a reset request, at several fills f. The next frame copies the W - 1
  // bytes that end f bytes back, W being the window depth, so that only the window can match
  // them. Its first W - 1 - f bytes come from stale slot bytes before position 0, which no
  // match may use, and the rest must be one match of offset W - 1. The stale bytes are those
  // the DLCI's history held before the request.
  task window_edges(int dlci);
    int fills[4] = '{5, 40, 100, 150};
    byte unsigned old[2048];
    byte_queue held;
    byte_queue copy;
    frame_item item;
    int window;
    int position;

    read_register(REG_WINDOW, window);
    old = board.models[dlci].history.data;
    foreach (fills[n]) begin
      if (fills[n] >= window)
        continue;
      ring_command(OP_RESET_REQ, dlci);
      ring_command(OP_NOP, 0);
      held = random_payload(fills[n]);
      send_frame(dlci, held);
      copy.delete();
      for (int k = 0; k < window - 1; k++) begin
        position = fills[n] - window + 1 + k;
        copy.push_back(position >= 0 ? held[position] : old[position + 2048]);
      end
      item = send_tracked(dlci, copy);
      wait_idle();
      expect_repeat(item, window - 1 - fills[n], fills[n], window - 1);
    end
  endtask

  // Head table of a DLCI as its last drain left it in the context memory: the positions held
  // by valid entries
  function void head_positions(int dlci, ref bit held[2048]);
    int address;
    logic [15:0] entry;
    foreach (held[i])
      held[i] = 0;
    for (int h = 0; h < 512; h++) begin
      address = dlci * 2048 + 1024 + h;
      if (memory.memory.exists(address)) begin
        entry = memory.memory[address];
        if (entry[15])
          held[entry[10:0]] = 1;
      end
    end
  endfunction

  task wait_drained(int dlci, int writes_before);
    realtime start = $realtime;
    while (memory.writes_of[dlci] - writes_before < 1536
           || $realtime - memory.last_write_of[dlci] < 3000.0) begin
      #1000.0;
      if ($realtime - start > 200000.0) begin
        fail($sformatf("DLCI %0d was not written back (%0d words)", dlci,
                       memory.writes_of[dlci] - writes_before));
        return;
      end
    end
  endtask

  // Far repeats that must each compress to one match. Sixteen patterns of distinct bytes lie
  // in 2,040 bytes of one filler byte after an ENABLE, and each comes again as a frame of its
  // own, 200 to 2,047 bytes later, with its first byte at every lane. Nothing in front of the
  // repeat can hold the read port, so the lookup of its first position finds the pattern
  // whenever its head entry is still there, and the match must run to the end of the frame:
  // 2 + 11 bits, the length code and the end marker.
  //
  // Only the hash function decides which strings share a head entry, so the head table is read
  // from the context memory after a drain. A pattern counts if its first position is still
  // held there. The patterns come again from the newest to the oldest: a string of an earlier
  // repeat lay after the pattern in the history, so had it shared the pattern's entry, that
  // entry would already have been lost before the drain.
  task far_repeats(int dlci, int other);
    int distances[16] = '{200, 238, 300, 380, 480, 598, 740, 900,
                          1078, 1280, 1480, 1680, 1860, 1978, 2008, 2047};
    int lengths[16] = '{12, 13, 14, 15, 16, 17, 18, 19, 20, 9, 10, 11, 12, 13, 14, 15};
    int total = 2040;
    byte unsigned values[$];
    byte unsigned filler;
    byte_queue patterns[16];
    byte_queue layout;
    int origins[16];
    bit counts[16];
    bit held[2048];
    frame_item items[16];
    lzs_stats tokens;
    int position;
    int writes;
    int counted;
    int enables[$];

    // every byte value once, in random order
    for (int i = 0; i < 256; i++)
      values.push_back(byte'(i));
    for (int i = 255; i > 0; i--) begin
      int j = random_range(0, i);
      byte unsigned swap = values[i];
      values[i] = values[j];
      values[j] = swap;
    end
    filler = values.pop_front();

    layout = repeat_byte(filler, total);
    position = total;
    foreach (patterns[p]) begin
      origins[p] = position - distances[p];
      if (p > 0 && origins[p] + lengths[p] >= origins[p - 1])
        fail($sformatf("far repeat layout: pattern %0d does not lie before pattern %0d", p, p - 1));
      repeat (lengths[p])
        patterns[p].push_back(values.pop_front());
      foreach (patterns[p][j])
        layout[origins[p] + j] = patterns[p][j];
      position += lengths[p];
    end

    enables.push_back(dlci);
    enable_all(enables);
    send_frame(dlci, slice_bytes(layout, 0, total / 2));
    send_frame(dlci, slice_bytes(layout, total / 2, total / 2));
    writes = memory.writes_of[dlci];
    send_frame(other, text_payload(100));
    wait_idle();
    wait_drained(dlci, writes);

    head_positions(dlci, held);
    counted = 0;
    foreach (patterns[p]) begin
      counts[p] = held[origins[p]];
      counted += counts[p];
    end
    if (counted < 8)
      fail($sformatf("far repeats: only %0d of 16 patterns keep their head entries", counted));

    foreach (patterns[p])
      items[p] = send_tracked(dlci, patterns[p]);
    wait_idle();

    foreach (patterns[p]) begin
      if (!counts[p])
        continue;
      if (!board.frame_tokens.exists(items[p].id)) begin
        fail($sformatf("far repeat %0d bytes back: no compressed frame decoded", distances[p]));
        continue;
      end
      tokens = board.frame_tokens[items[p].id];
      if (tokens.token_first.size() != 1 || tokens.token_offset[0] != distances[p]
          || tokens.token_length[0] != lengths[p])
        fail($sformatf("far repeat of %0d bytes, %0d back from lane %0d: %0d tokens, the first of offset %0d and length %0d",
                       lengths[p], distances[p], origins[p] % 4, tokens.token_first.size(),
                       tokens.token_offset[0], tokens.token_length[0]));
    end
    $display("far repeats: %0d of 16 patterns checked", counted);

    // After a reset request the slot still holds the old history and the head entries of the
    // filler in front of each pattern. Those lookups now point beyond the fill, and no match
    // may reach the bytes from before the reset.
    ring_command(OP_RESET_REQ, dlci);
    ring_command(OP_NOP, 0);
    layout.delete();
    foreach (patterns[p])
      layout = join_bytes(layout, join_bytes(repeat_byte(filler, 2), patterns[p]));
    send_frame(dlci, layout);
    wait_idle();
  endtask

  // Commands that only read or do nothing, loaded while frames of one DLCI go in and out,
  // must leave the traffic alone: no soft reset, no calibration, no frame lost or cut. Unused
  // opcodes and register addresses read 0.
  task quiet_commands();
    int opcodes[$];
    int addresses[$];
    int tickets[$];
    int calibrations = memory.calibration_writes;
    realtime start = $realtime;

    for (int i = 0; i < 6; i++)
      send_frame(1, text_payload(600));
    for (int address = 0; address < 12; address++) begin
      opcodes.push_back(OP_READ_REG);
      addresses.push_back(address);
    end
    opcodes.push_back(OP_READ_REG);
    addresses.push_back(10'h3FF);
    for (int opcode = 8; opcode < 16; opcode++) begin
      opcodes.push_back(opcode);
      addresses.push_back(1);
    end
    opcodes.push_back(OP_READ_DLCI);
    addresses.push_back(1);
    opcodes.push_back(OP_NOP);
    addresses.push_back(0);

    foreach (opcodes[i])
      tickets.push_back(ring.post(command_word(opcodes[i], addresses[i])));
    foreach (opcodes[i]) begin
      ring_complete(tickets[i], opcodes[i], addresses[i]);
      if (last_response[28:27] != 2'b00 || !last_response[31])
        fail($sformatf("ring response %08x to a quiet command shows a side in reset", last_response));
      if (i > 0 && (opcodes[i - 1] >= 8 || (opcodes[i - 1] == OP_READ_REG && addresses[i - 1] >= 10))
          && last_response[15:0] != 16'h0000)
        fail($sformatf("ring response %08x: opcode %0d at %03x should read 0", last_response,
                       opcodes[i - 1], addresses[i - 1]));
    end
    wait_idle();
    if (last_ready_low_run >= start)
      fail("fin_ready dropped for 8 cycles while only quiet commands were loaded");
    if (memory.calibration_writes != calibrations)
      fail("a read calibration ran while only quiet commands were loaded");
  endtask

  // Request order and frame kinds: A,B,B / A,C,A / A,B,C,A queued back to back, copied frames of
  // a disabled DLCI, runt, aborted and oversize frames, bytes outside frames, and DISABLE
  // and ENABLE while frames of that DLCI are in flight

  task test_sequences();
    int enables[$] = '{1, 2, 3};
    int order[$] = '{1, 2, 2, 1, 3, 1, 2, 3, 1, 4, 1};

    start_chip(enables);
    foreach (order[i])
      send_frame(order[i], text_payload(random_range(40, 160)));
    wait_idle();
    quiet_commands();

    send_runt(1);
    send_runt(2);
    send_frame(1, text_payload(90));
    void'(queue_item(join_bytes(frame_address(1), text_payload(30)), KIND_ABORTED));
    send_frame(1, text_payload(120));
    void'(queue_item(random_payload(5), KIND_OUTSIDE));
    void'(queue_item(join_bytes(frame_address(1), random_payload(1648)), KIND_OVERSIZE));
    send_frame(1, text_payload(1));
    send_frame(4, random_payload(1));
    send_frame(4, random_payload(1598));
    send_frame(1, text_payload(1598));
    wait_idle();

    set_framer(10, 80);
    for (int i = 0; i < 6; i++)
      send_frame(1, text_payload(random_range(100, 300)));
    wait_ns(random_range(4000, 12000));
    ring_command(OP_DISABLE, 1);
    wait_ns(random_range(4000, 12000));
    ring_command(OP_ENABLE, 1);
    ring_command(OP_NOP, 0);
    send_frame(1, text_payload(60));
    send_frame(1, text_payload(60));
    wait_idle();
    set_framer(0, 100);
  endtask

  // FRF.9 reset requests against each state of a DLCI's context: idle in memory, loading,
  // active and draining, plus ENABLE of an enabled DLCI and a request on a disabled one

  task test_reset_requests();
    int enables[$] = '{60, 61, 62, 63, 64, 65, 66};
    int addresses[$];
    int values[$];

    start_chip(enables);
    for (int i = 0; i < 4; i++)
      send_frame(enables[i], text_payload(200));
    wait_idle();

    // idle in memory
    ring_command(OP_RESET_REQ, 60);
    addresses.push_back(60);
    ring_reads(OP_READ_DLCI, addresses, values);
    if (values.size() == 1 && (values[0][14:13] == 2'b00 || !values[0][15]))
      fail($sformatf("DLCI 60 state %04x after RESET_REQ", values[0]));
    send_frame(60, text_payload(120));
    send_frame(60, text_payload(120));
    wait_idle();

    // loading
    send_frame(64, text_payload(1000));
    send_frame(61, text_payload(200));
    command_on_trigger(OP_RESET_REQ, 61, TRIGGER_LOAD_START, 61);
    settle_if_loading(61);
    send_frame(61, text_payload(100));
    wait_idle();

    // active
    send_frame(62, text_payload(1598));
    command_on_trigger(OP_RESET_REQ, 62, TRIGGER_LOAD_END, 62);
    send_frame(62, text_payload(100));
    wait_idle();

    // draining
    send_frame(63, text_payload(200));
    send_frame(65, text_payload(800));
    command_on_trigger(OP_RESET_REQ, 63, TRIGGER_DRAIN_START, 63);
    send_frame(63, text_payload(100));
    wait_idle();

    // ENABLE of an enabled DLCI
    ring_command(OP_ENABLE, 63);
    ring_command(OP_NOP, 0);
    send_frame(63, text_payload(150));

    // a request on a disabled DLCI is kept until it is enabled again
    ring_command(OP_DISABLE, 66);
    ring_command(OP_RESET_REQ, 66);
    ring_command(OP_NOP, 0);
    send_frame(66, text_payload(80));
    wait_idle();
    ring_command(OP_ENABLE, 66);
    ring_command(OP_NOP, 0);
    send_frame(66, text_payload(80));
    send_frame(66, text_payload(80));
    wait_idle();
  endtask

  // Frame-side resets: mid-input, mid-input with the next frame offered at once, mid-output
  // and from a random start

  task test_frame_reset();
    int enables[$] = '{70, 71, 72};
    int lost;
    int resent;

    start_chip(enables);

    // mid-input: the rest of the frame is taken and ignored until the next fin_sof. The
    // command is loaded within 500 bytes of the 1,600, so the frame is lost for certain.
    lost = board.lost_frames;
    send_frame(70, text_payload(1598));
    send_frame(71, text_payload(200));
    command_on_trigger(OP_RESET_FRAME, 0, TRIGGER_INPUT_BYTES, 70, 300);
    expect_frame_reset();
    wait_ready();
    wait_idle();
    if (board.lost_frames != lost + 1)
      fail($sformatf("%0d frames lost to a RESET_FRAME in the middle of a 1,600-byte input frame, 1 expected",
                     board.lost_frames - lost));

    // mid-input, and the next frame's first byte waits for the first cycle after the reset
    send_frame(71, text_payload(1598));
    send_frame(72, text_payload(300));
    command_on_trigger(OP_RESET_FRAME, 0, TRIGGER_INPUT_BYTES, 71, 200);
    expect_frame_reset();
    wait_reset_seen(8);
    board_framer.abandon();
    wait_ready();
    wait_idle();

    // mid-output: the cut frame is sent again in full
    resent = board.resent_frames;
    set_framer(0, 50);
    send_frame(72, random_payload(1598));
    send_frame(70, text_payload(300));
    command_on_trigger(OP_RESET_FRAME, 0, TRIGGER_OUTPUT_BYTES, 0, 400);
    expect_frame_reset();
    set_framer(0, 100);
    wait_ready();
    wait_idle();
    if (board.resent_frames != resent + 1)
      fail("an output frame cut by RESET_FRAME 400 bytes in was not sent again");

    // random start, copied frames in the mix
    set_framer(10, 70);
    for (int i = 0; i < 5; i++)
      send_frame(70 + random_range(0, 3), text_payload(random_range(100, 600)));
    wait_ns(random_range(5000, 40000));
    ring_command(OP_RESET_FRAME, 0);
    wait_ready();
    wait_idle();
    set_framer(0, 100);
    send_frame(70, text_payload(100));
  endtask

  // Core-side resets: mid-compression, mid-drain (DLCIs that were not resident keep their
  // history), mid-load and from a random start

  task test_core_reset();
    int enables[$] = '{80, 81, 83, 84, 85};
    int addresses[$];
    int values[$];

    start_chip(enables);
    foreach (enables[i])
      send_frame(enables[i], text_payload(200));
    wait_idle();

    // mid-compression of a long frame
    send_frame(83, text_payload(1598));
    command_on_trigger(OP_RESET_CORE, 0, TRIGGER_LOAD_END, 83);
    expect_reset_of_resident(83, 1);
    wait_ready();
    wait_idle();

    // mid-drain
    send_frame(84, text_payload(300));
    send_frame(85, text_payload(1000));
    command_on_trigger(OP_RESET_CORE, 0, TRIGGER_DRAIN_START, 84);
    fork
      expect_reset_of_resident(85, 1);
    join_none
    expect_reset_of_resident(84, 0);
    wait_ready();
    addresses.push_back(84);
    ring_reads(OP_READ_DLCI, addresses, values);
    if (values.size() == 1 && values[0][14:13] == 2'b00)
      fail($sformatf("DLCI 84 state %04x shows no reset pending after a reset mid-drain", values[0]));
    wait_idle();
    send_frame(80, text_payload(200));
    send_frame(81, text_payload(200));
    send_frame(84, text_payload(200));
    wait_idle();

    // mid-load
    send_frame(85, text_payload(400));
    send_frame(83, text_payload(400));
    command_on_trigger(OP_RESET_CORE, 0, TRIGGER_LOAD_START, 83);
    expect_reset_of_resident(83, 0);
    wait_ready();
    wait_idle();

    // random start
    set_framer(10, 80);
    for (int i = 0; i < 5; i++)
      send_frame(enables[random_range(0, enables.size() - 1)], text_payload(random_range(100, 600)));
    wait_ns(random_range(5000, 50000));
    ring_command(OP_RESET_CORE, 0);
    wait_ready();
    wait_idle();
    set_framer(0, 100);
    send_frame(81, text_payload(100));
  endtask

  // Chip reset mid-traffic from random starts at shifting phases against every clock, and
  // together with each soft reset

  task traffic_burst(int dlcis[$], int frames);
    for (int i = 0; i < frames; i++)
      send_frame(dlcis[random_range(0, dlcis.size() - 1)], text_payload(random_range(60, 400)));
  endtask

  task restart_after_rst_n(int dlcis[$]);
    ring_command(OP_NOP, 0);
    ring_command(OP_ENABLE, dlcis[0]);
    wait_ready();
    enable_all(dlcis[1:$]);
  endtask

  task test_chip_reset();
    int dlcis[$] = '{90, 91, 92};
    start_chip(dlcis);

    for (int round = 0; round < 4; round++) begin
      traffic_burst(dlcis, 4);
      wait_ns(random_range(2000, 40000) + round * 1.37);
      begin_rst_n();
      send_frame(dlcis[0], text_payload(80));
      end_rst_n();
      restart_after_rst_n(dlcis);
    end
    wait_idle();

    // frame side then core side, one ring word apart
    traffic_burst(dlcis, 4);
    wait_ns(random_range(5000, 30000));
    ring_command(OP_RESET_FRAME, 0);
    ring_command(OP_RESET_CORE, 0);
    wait_ready();
    wait_idle();

    // core side, then rst_n while it is still in progress
    traffic_burst(dlcis, 4);
    wait_ns(random_range(5000, 30000));
    ring_command(OP_RESET_CORE, 0);
    wait_ns(100.0);
    pulse_rst_n();
    restart_after_rst_n(dlcis);

    // frame side, then rst_n
    traffic_burst(dlcis, 4);
    wait_ns(random_range(5000, 30000));
    ring_command(OP_RESET_FRAME, 0);
    wait_ns(50.0);
    pulse_rst_n();
    restart_after_rst_n(dlcis);
    traffic_burst(dlcis, 3);
  endtask

  // Read capture across the whole phase range of the board's clock return, with rst_n and
  // a fresh calibration before each delay. Four other DLCIs pass through the three slots
  // before DLCI 100 comes back, so its context is read back from memory. Its history starts
  // with the two calibration marker words, which the drain writes and the load reads, and its
  // second frame repeats four patterns of its first 256 bytes back, beyond the window, so the
  // head table must survive the trip through memory.

  task test_board_delay();
    realtime delays[$] = '{0.5, 2.0, 3.7, 5.0, 6.3, 8.0, 9.5};
    int dlcis[$] = '{100, 200, 300, 400};
    byte_queue markers = '{8'hC3, 8'hA5, 8'h3C, 8'h5A};
    byte unsigned filler = 8'h2E;
    byte unsigned lead = 8'h5F;
    byte_queue patterns[4];
    byte_queue first;
    byte_queue second;
    frame_item item;
    int reads;
    foreach (delays[i]) begin
      begin_rst_n();
      memory.board_delay = delays[i];
      end_rst_n();
      restart_after_rst_n(dlcis);

      first = join_bytes(markers, repeat_byte(filler, 236));
      second = repeat_byte(lead, 24 + 4 * 41);
      foreach (patterns[p]) begin
        patterns[p] = random_payload(20);
        foreach (patterns[p][j])
          if (patterns[p][j] == filler || patterns[p][j] == lead)
            patterns[p][j] = 8'h00;
        foreach (patterns[p][j]) begin
          first[8 + 41 * p + j] = patterns[p][j];
          second[24 + 41 * p + j] = patterns[p][j];
        end
      end
      second = join_bytes(second, text_payload(60));

      send_frame(dlcis[0], first);
      foreach (dlcis[j])
        if (j > 0)
          send_frame(dlcis[j], text_payload(120));
      reads = memory.reads_of[100];
      item = send_tracked(100, second);
      wait_idle();
      if (memory.reads_of[100] == reads)
        fail($sformatf("DLCI 100 was not read back from memory at a board delay of %.1f ns",
                       delays[i]));
      foreach (patterns[p])
        expect_repeat(item, 24 + 41 * p, 20, 256);
      $display("board delay %.1f ns: %0d frames checked, %0d words of DLCI 100 read back",
               delays[i], board.frames_checked, memory.reads_of[100] - reads);
    end
  endtask

  // Random mix of frames, ring commands and soft resets

  bit commands_done;

  task random_commands(int pool[$], realtime end_time);
    int choice;
    int dlci;
    int addresses[$];
    int values[$];
    while ($realtime < end_time) begin
      wait_ns(random_range(10000, 40000));
      choice = random_range(0, 99);
      dlci = pool[random_range(0, pool.size() - 1)];
      if (choice < 25) begin
        ring_command(OP_ENABLE, dlci);
      end else if (choice < 40) begin
        ring_command(OP_DISABLE, dlci);
      end else if (choice < 70) begin
        ring_command(OP_RESET_REQ, dlci);
      end else if (choice < 85) begin
        addresses.delete();
        addresses.push_back(dlci);
        ring_reads(OP_READ_DLCI, addresses, values);
      end else if (choice < 92) begin
        ring_command(OP_RESET_FRAME, 0);
        wait_ready();
      end else begin
        ring_command(OP_RESET_CORE, 0);
        wait_ready();
      end
    end
    ring_command(OP_NOP, 0);
  endtask

  task test_random();
    int pool[$] = '{random_range(0, 1023), random_range(0, 1023), random_range(0, 1023),
                    random_range(0, 1023), random_range(0, 1023)};
    int enables[$];
    int choice;
    for (int i = 0; i < 4; i++)
      enables.push_back(pool[i]);
    start_chip(enables);
    set_framer(random_range(0, 30), random_range(50, 100));
    commands_done = 0;
    fork
      begin
        random_commands(pool, $realtime + 300000.0);
        commands_done = 1;
      end
    join_none
    for (int i = 0; i < 40; i++) begin
      choice = random_range(0, 99);
      if (choice < 4)
        send_runt(random_range(1, 2));
      else if (choice < 7)
        void'(queue_item(join_bytes(frame_address(pool[0]), text_payload(random_range(10, 300))),
                         KIND_ABORTED));
      else if (choice < 9)
        void'(queue_item(join_bytes(frame_address(pool[1]), random_payload(random_range(1599, 1700))),
                         KIND_OVERSIZE));
      else if (choice < 20)
        send_frame(pool[random_range(0, 4)], random_payload(random_range(1, 400)));
      else
        send_frame(pool[random_range(0, 4)], text_payload(random_range(1, 500)));
      if (random_chance(15))
        wait_ns(random_range(1000, 30000));
    end
    while (!commands_done)
      wait_ns(1000.0);
    wait_idle();
    set_framer(0, 100);
  endtask

  task run(string name);
    case (name)
      "workload":       test_workload();
      "lengths":        test_lengths();
      "runs":           test_runs();
      "history":        test_history();
      "sequences":      test_sequences();
      "reset_requests": test_reset_requests();
      "frame_reset":    test_frame_reset();
      "core_reset":     test_core_reset();
      "chip_reset":     test_chip_reset();
      "board_delay":    test_board_delay();
      "random":         test_random();
      default:          run_reset_test(name);
    endcase
    finish_run();
  endtask

endclass
