// Ring, reset, traffic and end-of-run procedures shared by the runs, included in demmin_tb
// They sit in a class so that each is compiled once instead of at every call.

class bench_helpers;

  // Ring access

  logic [31:0] last_response = 0;
  realtime     last_load_time = 0;

  function logic [31:0] command_word(int opcode, int address);
    return {4'(opcode), 2'b00, 10'(address), 16'h0000};
  endfunction

  // Waits for a posted command, then books its response and load time.
  task ring_complete(int ticket, int opcode, int address);
    realtime load_time;
    // Polled, because an event control in a class method is evaluated at every time step.
    while (ring.done_count < ticket)
      #(ring_period / 4);
    last_response = ring.responses[ticket];
    load_time = ring.load_times[ticket];
    last_load_time = load_time;
    if (opcode == OP_RESET_CORE)
      check_calibration(load_time);
  endtask

  task ring_command(int opcode, int address);
    ring_complete(ring.post(command_word(opcode, address)), opcode, address);
  endtask

  // Commands back to back, one per ring word
  task ring_batch(int opcodes[$], int addresses[$]);
    int tickets[$];
    foreach (opcodes[i])
      tickets.push_back(ring.post(command_word(opcodes[i], addresses[i])));
    foreach (opcodes[i])
      ring_complete(tickets[i], opcodes[i], addresses[i]);
  endtask

  task wait_ready(realtime limit = 100000.0);
    realtime start = $realtime;
    do begin
      ring_command(OP_NOP, 0);
      if ($realtime - start > limit) begin
        abort_run($sformatf("chip not ready %.0f ns after the reset (last response %08x, %0d calibration writes and %0d reads so far)",
                            limit, last_response, memory.calibration_writes, memory.calibration_reads));
      end
    end while (!(last_response[31] && !last_response[30]));
  endtask

  // Reads one register or DLCI state per address. The response to each load carries the
  // result of the command before it, so the reads go back to back and end with a NOP.
  task ring_reads(int opcode, int addresses[$], output int values[$]);
    int opcodes[$];
    int targets[$];
    int tickets[$];
    values.delete();
    foreach (addresses[i]) begin
      opcodes.push_back(opcode);
      targets.push_back(addresses[i]);
    end
    opcodes.push_back(OP_NOP);
    targets.push_back(0);
    foreach (opcodes[i])
      tickets.push_back(ring.post(command_word(opcodes[i], targets[i])));
    foreach (opcodes[i]) begin
      ring_complete(tickets[i], opcodes[i], targets[i]);
      if (i > 0) begin
        if (last_response[25:16] != 10'(targets[i - 1]))
          fail($sformatf("ring response %08x to a read of %03x", last_response, targets[i - 1]));
        values.push_back(int'(last_response[15:0]));
      end
    end
  endtask

  task read_register(int address, output int value);
    int addresses[$];
    int values[$];
    addresses.push_back(address);
    ring_reads(OP_READ_REG, addresses, values);
    value = values[0];
  endtask

  // Chip reset, exactly 1 us low. A test may queue frames between the two halves, so that
  // they wait on fin through the reset.

  task begin_rst_n();
    rst_n = 1'b0;
    reset_start_time = $realtime;
    board_framer.flush();
    board.chip_reset();
    memory.chip_reset();
    check_calibration(reset_start_time);
  endtask

  task end_rst_n();
    #(1000.0 - ($realtime - reset_start_time));
    rst_n = 1'b1;
    release_time = $realtime;
  endtask

  task pulse_rst_n();
    begin_rst_n();
    end_rst_n();
  endtask

  // Traffic

  function frame_item queue_item(byte_queue bytes, int kind);
    return board_framer.source.push(bytes, kind);
  endfunction

  function void send_frame(int dlci, byte_queue payload);
    board_framer.source.push_frame(dlci, payload);
  endfunction

  function void send_runt(int length);
    void'(queue_item(random_payload(length), KIND_RUNT));
  endfunction

  function bit traffic_done();
    return !board_framer.busy() && !board_framer.in_frame;
  endfunction

  // Waits until every frame sent has come out. Frames that a frame-side reset may have cut
  // are given up once fout has been quiet for 50 us.
  task wait_idle(realtime limit = 600000.0);
    realtime start = $realtime;
    forever begin
      #1000.0;
      if (traffic_done()) begin
        if (board.expected.size() == 0)
          break;
        if (board.only_lost_left() && $realtime - board_framer.last_byte_time > 50000.0) begin
          board.drop_lost();
          break;
        end
      end
      if ($realtime - start > limit) begin
        fail($sformatf("%0d frames still expected after %.0f us (framer busy %0d, in frame %0d)",
                       board.expected.size(), limit / 1000.0, board_framer.busy(),
                       board_framer.in_frame));
        if (board.expected.size() != 0)
          fail($sformatf("first missing frame %0d on DLCI %0d, %0d bytes", board.expected[0].id,
                         frame_dlci(board.expected[0].data), board.expected[0].data.size()));
        abort_run("traffic stopped");
      end
    end
  endtask

  // Triggers on the context memory and the frame buses, for commands that must meet a
  // load, an active slot, a drain or a frame in flight

  task wait_trigger(int trigger, int dlci, int count);
    int start_reads = memory.reads_of[dlci];
    int start_writes = memory.writes_of[dlci];
    realtime start = $realtime;
    forever begin
      #100.0;
      if ($realtime - start > 400000.0) begin
        fail($sformatf("trigger %0d on DLCI %0d never came", trigger, dlci));
        return;
      end
      case (trigger)
        TRIGGER_LOAD_START:
          if (memory.reads_of[dlci] != start_reads)
            return;
        TRIGGER_LOAD_END:
          if (memory.reads_of[dlci] != start_reads && $realtime - memory.last_read_of[dlci] > 3000.0)
            return;
        TRIGGER_DRAIN_START:
          if (memory.writes_of[dlci] != start_writes)
            return;
        TRIGGER_INPUT_BYTES:
          if (board_framer.sending != null && frame_dlci(board_framer.sending.data) == dlci
              && board_framer.send_position >= count)
            return;
        TRIGGER_OUTPUT_BYTES:
          if (board_framer.in_frame && board_framer.receiving.size() >= count)
            return;
        default:
          return;
      endcase
    end
  endtask

  // Shifts a command in at once and loads it within one ring word of the trigger.
  task command_on_trigger(int opcode, int address, int trigger, int dlci, int count = 0);
    ring.hold = 1;
    fork
      begin
        wait_trigger(trigger, dlci, count);
        ring.hold = 0;
      end
    join_none
    ring_command(opcode, address);
  endtask

  // Hash search edges
  // Two frames on a DLCI of their own place far copies that only a lookup the engine must not
  // make can find: one at a byte whose hash equals that of the byte before it, whose head
  // entry that byte is still writing, and one at the frame's second-to-last byte, which has
  // no hash of its own. The token check at the end of the run finds any match taken there.

  task hash_edges(int dlci);
    byte unsigned filler = 8'h2E;
    byte unsigned twin[4] = '{8'hC1, 8'hE1, 8'hB0, 8'h00};
    byte unsigned ending[4] = '{8'h30, 8'h41, 8'h61, 8'h00};
    byte_queue first;
    byte_queue second;

    // twin: bytes 0 to 2 and 1 to 3 share a hash; ending: 1 to 3 share one with 0 to 2
    twin[3] = byte'(lzs_reference::hash3(twin[0], twin[1], twin[2]) ^ (int'(twin[1]) << 1)
                    ^ ((int'(twin[2]) & 15) << 5) ^ (int'(twin[2]) >> 3));
    ending[3] = byte'(lzs_reference::hash3(ending[0], ending[1], ending[2]) ^ (int'(ending[1]) << 1)
                      ^ ((int'(ending[2]) & 15) << 5) ^ (int'(ending[2]) >> 3));
    if (lzs_reference::hash3(twin[1], twin[2], twin[3]) != lzs_reference::hash3(twin[0], twin[1], twin[2])
        || lzs_reference::hash3(ending[1], ending[2], ending[3])
           != lzs_reference::hash3(ending[0], ending[1], ending[2]))
      fail("hash edges: no byte completes the hash collision");

    first = repeat_byte(filler, 600);
    for (int i = 0; i < 3; i++) begin
      first[100 + i] = ending[1 + i];
      first[200 + i] = twin[1 + i];
    end
    for (int i = 0; i < 6; i++)
      first[203 + i] = 8'h90 + i;
    second = repeat_byte(filler, 303);
    for (int i = 0; i < 4; i++)
      second[50 + i] = twin[i];
    for (int i = 0; i < 6; i++)
      second[54 + i] = 8'h90 + i;
    for (int i = 0; i < 3; i++)
      second[300 + i] = ending[i];

    ring_command(OP_ENABLE, dlci);
    send_frame(dlci, first);
    send_frame(dlci, second);
    wait_idle();
  endtask

  // End of a run

  task check_counters();
    int addresses[$];
    int values[$];
    for (int i = 0; i < 10; i++)
      addresses.push_back(i);
    ring_reads(OP_READ_REG, addresses, values);
    if (values.size() != 10)
      return;

    if (values[REG_STATUS][15] != 1'b1 || values[REG_STATUS][13:12] != 2'b00)
      fail($sformatf("STATUS %04x at the end of the run", values[REG_STATUS]));
    if (values[REG_STATUS][11] && !board.overrun_allowed)
      fail("STATUS shows OVERRUN");
    if (values[REG_WINDOW] < 64 || values[REG_WINDOW] > 192)
      fail($sformatf("WINDOW %0d is outside 64 to 192", values[REG_WINDOW]));
    board.window = values[REG_WINDOW];

    for (int i = REG_RX_FRAMES; i <= REG_OUT_BYTES; i++) begin
      if (i == REG_RX_FRAMES && board.frame_reset_seen)
        continue;
      if ((i == REG_RUNT_DROPS || i == REG_OVERSIZE_DROPS) && board.frame_reset_seen)
        continue;
      if (i >= REG_PASS_FRAMES && board.core_reset_seen)
        continue;
      if (values[i] != (board.tally[i] & 16'hFFFF))
        fail($sformatf("counter %0d reads %0d, expected %0d", i, values[i], board.tally[i] & 16'hFFFF));
    end
    $display("counters: rx %0d tx %0d runt %0d oversize %0d pass %0d acks %0d in %0d out %0d, window %0d",
             values[2], values[3], values[4], values[5], values[6], values[7], values[8], values[9],
             values[REG_WINDOW]);
  endtask

  // Each DLCI of the run against READ_DLCI: enable, reset state, wrap flag and sequence
  task check_dlci_states(int limit = 16);
    int addresses[$];
    int values[$];
    dlci_model state;
    int value;
    bit pending;
    foreach (board.used[i])
      if (board.used[i] && addresses.size() < limit)
        addresses.push_back(i);
    ring_reads(OP_READ_DLCI, addresses, values);
    foreach (values[i]) begin
      state = board.final_state(addresses[i]);
      value = values[i];
      pending = value[14:13] != 2'b00;
      if (value[15] != state.enabled)
        fail($sformatf("DLCI %0d reads enable %0d", addresses[i], value[15]));
      if (value[11:8] != 0)
        fail($sformatf("DLCI %0d state %04x has bits 11 to 8 set", addresses[i], value));
      if (state.reset_must && !pending)
        fail($sformatf("DLCI %0d state %04x shows no reset pending", addresses[i], value));
      if (!state.reset_pending() && pending)
        fail($sformatf("DLCI %0d state %04x shows a reset pending", addresses[i], value));
      if (!state.reset_pending() && !state.lost_sync) begin
        if (value[7:0] != state.next_seq)
          fail($sformatf("DLCI %0d state %04x, next sequence number should be %0d", addresses[i],
                         value, state.next_seq));
        if (state.history.total != 2048 && value[12] != (state.history.total > 2048))
          fail($sformatf("DLCI %0d state %04x, wrap flag wrong after %0d history bytes",
                         addresses[i], value, state.history.total));
      end
    end
  endtask

  task finish_run();
    wait_idle();
    #1000.0;
    check_counters();
    board.check_token_choice();
    check_dlci_states();
    check_calibration($realtime);
    calibration_due = 0;
    $display("run %s: %0d frames checked, %0d lost to resets, %0d sent again after a cut, longest output %0d bytes",
             test_name, board.frames_checked, board.lost_frames, board.resent_frames,
             board.longest_output);
    $display("tokens: %0d literals, %0d 7-bit and %0d 11-bit matches, longest %0d, farthest offset %0d, %0d at 2030 or more",
             board.run_stats.literals, board.run_stats.short_matches, board.run_stats.long_matches,
             board.run_stats.longest_match, board.run_stats.farthest_offset, board.run_stats.far_matches);
    $display("memory: %0d reads, %0d writes, %0d calibration writes",
             memory.total_reads, memory.total_writes, memory.calibration_writes);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // A run that cannot go on ends at once, which keeps failing runs short.
  function void abort_run(string message);
    fail(message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  // Common start: reset, wait for READY, enable the DLCIs given

  task start_chip(int enables[$]);
    pulse_rst_n();
    ring_command(OP_NOP, 0);
    wait_ready();
    enable_all(enables);
  endtask

  task enable_all(int dlcis[$]);
    int opcodes[$];
    int addresses[$] = dlcis;
    foreach (dlcis[i])
      opcodes.push_back(OP_ENABLE);
    opcodes.push_back(OP_NOP);
    addresses.push_back(0);
    ring_batch(opcodes, addresses);
  endtask

endclass
