// Frame and ring scoreboard of the chip testbench
`timescale 1ns/1ps

package demmin_scoreboard_pkg;
  import demmin_tb_pkg::*;

  // Register addresses
  localparam int REG_STATUS = 0;
  localparam int REG_WINDOW = 1;
  localparam int REG_RX_FRAMES = 2;
  localparam int REG_TX_FRAMES = 3;
  localparam int REG_RUNT_DROPS = 4;
  localparam int REG_OVERSIZE_DROPS = 5;
  localparam int REG_PASS_FRAMES = 6;
  localparam int REG_RESET_ACKS = 7;
  localparam int REG_IN_BYTES = 8;
  localparam int REG_OUT_BYTES = 9;

  // Time allowed for a ring command once the chip is ready, and for a frame-side reset to
  // act after its command, with margin.
  localparam realtime COMMAND_TIME = 2000.0;
  localparam realtime FRAME_RESET_WINDOW = 2600.0;

  // Frames for the token choice check, in the order they came out, with the events that
  // leave a DLCI's head table unknown
  localparam int JOB_FRAME = 0;
  localparam int JOB_UNKNOWN = 1;
  localparam int JOB_CHIP_RESET = 2;

  // A DLCI may stand in up to this many head tables before the check gives it up
  localparam int TABLE_CHOICES = 4;

  class token_job;
    int        kind;
    int        dlci;
    int        id;
    bit        acknowledged;
    byte_queue payload;
    byte_queue stream;
    lzs_stats  stats;

    function new(int job_kind, int job_dlci);
      kind = job_kind;
      dlci = job_dlci;
      id = 0;
      acknowledged = 0;
    endfunction
  endclass

  // What the reference encoder knows of one DLCI. A frame with R = 1 starts with an empty head
  // table if its context was loaded, and with the table of the DLCI's last frame if the
  // context stayed in its slot, so each is kept until a frame rules it out. After a core-side
  // reset or a lost frame the table may hold entries that no frame here wrote, and a mismatch
  // is then no fault.
  class token_context;
    lzs_history history;
    bit         history_known;
    head_table  tables[$];
    bit         table_unknown;

    function new();
      history = new;
      history_known = 0;
      table_unknown = 0;
    endfunction

    function void add_table(head_table table_choice);
      foreach (tables[i])
        if (tables[i].same(table_choice))
          return;
      tables.push_back(table_choice);
    endfunction
  endclass

  class chip_scoreboard extends bench_observer;
    dlci_model models [1024];
    bit        used [1024];
    frame_item expected[$];
    realtime   frame_reset_loads[$];
    realtime   output_starts[$];
    int        recent_dlcis[$];
    int        tally [10];
    int        lost_frames;
    int        resent_frames;
    int        frames_checked;
    int        longest_output;
    bit        frame_reset_seen;
    bit        core_reset_seen;
    realtime   last_core_reset;
    realtime   last_soft_reset;
    lzs_stats  run_stats;
    lzs_stats  frame_tokens [int];
    bit        verbose;
    realtime   core_period;
    int        window;
    token_job  token_jobs[$];

    frame_source source;

    // Ring state
    bit        chip_ready_known;
    bit        overrun_allowed;
    ring_event unconfirmed[$];

    function new();
      foreach (models[i]) begin
        models[i] = new;
        used[i] = 0;
      end
      run_stats = new;
      lost_frames = 0;
      resent_frames = 0;
      frames_checked = 0;
      longest_output = 0;
      overrun_allowed = 0;
      verbose = 0;
      core_period = 10.0;
      window = 0;
      chip_reset();
    endfunction

    // Resets

    function void chip_reset();
      lost_frames += expected.size();
      expected.delete();
      foreach (models[i])
        models[i].clear();
      foreach (tally[i])
        tally[i] = 0;
      frame_reset_loads.delete();
      recent_dlcis.delete();
      unconfirmed.delete();
      frame_reset_seen = 0;
      core_reset_seen = 0;
      last_core_reset = -NEVER;
      last_soft_reset = -NEVER;
      chip_ready_known = 0;
      push_job(JOB_CHIP_RESET, -1);
    endfunction

    // Every DLCI that may sit in a context slot gets R = 1 allowed on its next frame: those
    // of frames not yet sent out, and the last three that were, one for each slot.
    function void core_reset(realtime load_time);
      int candidates[$];
      last_core_reset = load_time;
      last_soft_reset = load_time;
      if (source != null && source.current != null && source.current.kind == KIND_NORMAL)
        candidates.push_back(frame_dlci(source.current.data));
      foreach (expected[i])
        candidates.push_back(frame_dlci(expected[i].data));
      foreach (recent_dlcis[i])
        candidates.push_back(recent_dlcis[i]);
      foreach (candidates[i])
        if (candidates[i] >= 0) begin
          models[candidates[i]].reset_may = 1;
          models[candidates[i]].reset_may_since = load_time;
          push_job(JOB_UNKNOWN, candidates[i]);
        end
      core_reset_seen = 1;
      chip_ready_known = 0;
    endfunction

    function void frame_reset(realtime load_time);
      last_soft_reset = load_time;
      frame_reset_loads.push_back(load_time);
      frame_reset_seen = 1;
      chip_ready_known = 0;
    endfunction

    function bit in_frame_reset_window(realtime first_time, realtime last_time);
      foreach (frame_reset_loads[i])
        if (last_time >= frame_reset_loads[i]
            && first_time <= frame_reset_loads[i] + FRAME_RESET_WINDOW)
          return 1;
      return 0;
    endfunction

    function bit interrupt_allowed(frame_item received);
      foreach (frame_reset_loads[i])
        if (frame_reset_loads[i] <= received.first_time
            && received.interrupt_time <= frame_reset_loads[i] + FRAME_RESET_WINDOW)
          return 1;
      return 0;
    endfunction

    // Ring commands and responses

    virtual function void note_response(logic [31:0] response, realtime load_time);
      if (response[29] && !overrun_allowed)
        fail($sformatf("ring response %08x shows OVERRUN", response));
      if (!response[30]) begin
        foreach (unconfirmed[i])
          if (unconfirmed[i].done_time > load_time)
            unconfirmed[i].done_time = load_time;
        unconfirmed.delete();
        // The response of a soft reset's own load still shows the chip before the reset.
        if (response[31] && load_time > last_soft_reset)
          chip_ready_known = 1;
      end
    endfunction

    function void note_dlci_command(int opcode, int dlci, realtime load_time);
      ring_event item = new(opcode, load_time,
                            chip_ready_known ? load_time + COMMAND_TIME : NEVER);
      models[dlci].events.push_back(item);
      unconfirmed.push_back(item);
      used[dlci] = 1;
    endfunction

    // Books a ring command at the edge that loads it.
    virtual function void ring_loaded(logic [31:0] command, realtime load_time);
      int opcode = command[31:28];
      int address = command[25:16];
      if (verbose && opcode != OP_NOP)
        $display("%.1f ns: ring loads %08x", load_time, command);
      case (opcode)
        OP_ENABLE, OP_DISABLE, OP_RESET_REQ: note_dlci_command(opcode, address, load_time);
        OP_RESET_FRAME: frame_reset(load_time);
        OP_RESET_CORE: core_reset(load_time);
        default: ;
      endcase
    endfunction

    // The DLCI's state once every command given so far has acted
    function dlci_model final_state(int dlci);
      dlci_model state = models[dlci].copy();
      foreach (state.events[i])
        state.apply(state.events[i]);
      return state;
    endfunction

    // Frames

    virtual function void accept_input(frame_item item);
      case (item.kind)
        KIND_NORMAL: begin
          item.may_lose = in_frame_reset_window(item.first_time, item.last_time);
          // A frame that entered while a core-side reset was on its way may have been
          // given a slot before the reset took effect.
          if (item.first_time <= last_core_reset + COMMAND_TIME) begin
            models[frame_dlci(item.data)].reset_may = 1;
            models[frame_dlci(item.data)].reset_may_since = last_core_reset;
          end
          expected.push_back(item);
          used[frame_dlci(item.data)] = 1;
        end
        KIND_RUNT, KIND_ABORTED: tally[REG_RUNT_DROPS]++;
        KIND_OVERSIZE: tally[REG_OVERSIZE_DROPS]++;
        default: ;
      endcase
    endfunction

    function void note_recent(int dlci);
      foreach (recent_dlcis[i])
        if (recent_dlcis[i] == dlci) begin
          recent_dlcis.delete(i);
          break;
        end
      recent_dlcis.push_back(dlci);
      if (recent_dlcis.size() > 3)
        void'(recent_dlcis.pop_front());
    endfunction

    // Checks a received frame against a sent one. Ring commands that certainly finished
    // before the frame entered apply to it. Those loaded before its first byte left fout
    // may or may not, in order, so each such prefix is tried and the frame must fit one.
    function string check_frame(frame_item sent, frame_item received, bit commit);
      int dlci = frame_dlci(sent.data);
      dlci_model base = models[dlci].copy();
      dlci_model candidate;
      ring_event maybe[$];
      frame_verdict verdict;
      string reason = "";
      string other_reason = "";
      int definite = 0;
      realtime compress_bound;

      foreach (base.events[i]) begin
        if (maybe.size() == 0 && base.events[i].done_time <= sent.first_time) begin
          base.apply(base.events[i]);
          definite++;
        end else if (base.events[i].load_time < received.first_time) begin
          maybe.push_back(base.events[i]);
        end else begin
          break;
        end
      end

      // A compressed frame leaves fout only after its last byte went through the matcher at
      // one byte per cycle, so a command loaded later than that cannot have reached it.
      compress_bound = received.first_time - (sent.data.size() - 2) * core_period;

      for (int count = maybe.size(); count >= 0; count--) begin
        candidate = base.copy();
        for (int i = 0; i < count; i++)
          candidate.apply(maybe[i]);
        verdict = judge_frame(candidate, sent, received);
        if (verdict.reason == "" && count > 0 && !verdict.copied
            && maybe[count - 1].load_time >= compress_bound)
          verdict.reason = "a command loaded after the frame was compressed applies to it";
        if (verdict.reason == "") begin
          if (commit) begin
            // When fewer commands explain an R = 1 just as well, one of them may still be
            // pending, so the next frame may show R = 1 too.
            if (verdict.acknowledged && count > 0 && fewer_fit(base, maybe, count, sent, received)) begin
              candidate.reset_may = 1;
              candidate.reset_may_since = maybe[count - 1].load_time;
            end
            repeat (definite + count)
              void'(candidate.events.pop_front());
            models[dlci] = candidate;
            if (!verdict.copied)
              note_token_job(dlci, sent, received, verdict);
            tally[REG_RX_FRAMES]++;
            if (verdict.copied) begin
              tally[REG_PASS_FRAMES]++;
            end else begin
              tally[REG_IN_BYTES] += verdict.payload_bytes;
              tally[REG_OUT_BYTES] += verdict.stream_bytes;
              if (verdict.acknowledged)
                tally[REG_RESET_ACKS]++;
              run_stats.add(verdict.stats);
              frame_tokens[sent.id] = verdict.stats;
            end
          end
          return "";
        end
        if (count == 0)
          reason = verdict.reason;
        else if (count == maybe.size())
          other_reason = verdict.reason;
      end

      // After a mismatch the peer's history is unknown, so the DLCI is checked again from
      // its next R = 1 frame.
      if (commit) begin
        repeat (definite)
          void'(base.events.pop_front());
        base.lost_sync = 1;
        models[dlci] = base;
        push_job(JOB_UNKNOWN, dlci);
      end
      if (maybe.size() != 0)
        reason = $sformatf("%s; with the %0d commands in flight applied: %s", reason, maybe.size(),
                           other_reason);
      return reason;
    endfunction

    function void push_job(int kind, int dlci);
      token_job job = new(kind, dlci);
      token_jobs.push_back(job);
    endfunction

    function void note_token_job(int dlci, frame_item sent, frame_item received,
                                 frame_verdict verdict);
      token_job job;
      if (!verdict.decoded) begin
        push_job(JOB_UNKNOWN, dlci);
        return;
      end
      job = new(JOB_FRAME, dlci);
      job.id = sent.id;
      job.acknowledged = verdict.acknowledged;
      job.payload = sent.data[2:$];
      job.stream = received.data[6:$];
      job.stats = verdict.stats;
      token_jobs.push_back(job);
    endfunction

    function string received_token(token_job job, int index);
      if (index >= job.stats.token_length.size())
        return "nothing";
      if (job.stats.token_offset[index] == 0)
        return $sformatf("literal %02x", job.payload[job.stats.token_first[index]]);
      return $sformatf("match offset %0d length %0d", job.stats.token_offset[index],
                       job.stats.token_length[index]);
    endfunction

    // Every compressed frame whose DLCI state is known must be, bit for bit, the reference
    // encoder's stream for it.
    function void check_token_choice();
      token_context contexts [int];
      token_context state;
      head_table    choices[$];
      head_table    matched[$];
      head_table    attempt;
      token_list    tokens;
      token_list    first_tokens;
      byte_queue    stream;
      int           compared = 0;
      int           doubtful = 0;
      int           skipped = 0;
      int           excused = 0;
      int           differ;
      head_table    empty;

      if (window < 64 || window > 192 || window % 16 != 0) begin
        fail($sformatf("token choice not checked: WINDOW read as %0d", window));
        return;
      end
      foreach (token_jobs[j]) begin
        case (token_jobs[j].kind)
          JOB_CHIP_RESET: contexts.delete();
          JOB_UNKNOWN: begin
            if (!contexts.exists(token_jobs[j].dlci))
              contexts[token_jobs[j].dlci] = new;
            contexts[token_jobs[j].dlci].history_known = 0;
            contexts[token_jobs[j].dlci].table_unknown = 1;
          end
          default: begin
            if (!contexts.exists(token_jobs[j].dlci))
              contexts[token_jobs[j].dlci] = new;
            state = contexts[token_jobs[j].dlci];
            if (token_jobs[j].acknowledged) begin
              state.history.clear();
              state.history_known = 1;
              choices = state.tables;
              empty = new;
              state.tables.delete();
              state.add_table(empty);
              foreach (choices[c])
                state.add_table(choices[c]);
            end
            if (!state.history_known || state.tables.size() == 0) begin
              state.tables.delete();
              state.table_unknown = 1;
              skipped++;
              continue;
            end

            matched.delete();
            choices.delete();
            foreach (state.tables[c]) begin
              attempt = state.tables[c].copy();
              tokens = lzs_reference::choose(token_jobs[j].payload, state.history, attempt, window);
              stream = lzs_reference::encode(tokens);
              if (c == 0)
                first_tokens = tokens;
              if (first_difference(stream, token_jobs[j].stream) < 0)
                matched.push_back(attempt);
              choices.push_back(attempt);
            end
            compared++;
            if (state.table_unknown)
              doubtful++;
            if (matched.size() == 0) begin
              if (state.table_unknown) begin
                excused++;
              end else begin
                differ = 0;
                while (differ < first_tokens.length.size() && differ < token_jobs[j].stats.token_length.size()
                       && received_token(token_jobs[j], differ) == first_tokens.describe(differ))
                  differ++;
                fail($sformatf("frame %0d (DLCI %0d, %0d bytes): token %0d at byte %0d is %s, the reference encoder's is %s",
                               token_jobs[j].id, token_jobs[j].dlci, token_jobs[j].payload.size(), differ,
                               differ < token_jobs[j].stats.token_first.size() ? token_jobs[j].stats.token_first[differ] : -1,
                               received_token(token_jobs[j], differ), first_tokens.describe(differ)));
              end
              matched = choices;
            end
            state.tables.delete();
            foreach (matched[c])
              state.add_table(matched[c]);
            if (state.tables.size() > TABLE_CHOICES) begin
              state.tables = state.tables[0:TABLE_CHOICES - 1];
              state.table_unknown = 1;
            end
            foreach (token_jobs[j].payload[i])
              state.history.push(token_jobs[j].payload[i]);
          end
        endcase
      end
      $display("token choice: %0d frames compared with the reference encoder, %0d of them with a head table in doubt (%0d of those differ), %0d not compared",
               compared, doubtful, excused, skipped);
    endfunction

    virtual function void check_output(frame_item received);
      frame_item sent;
      string reason;
      tally[REG_TX_FRAMES]++;
      output_starts.push_back(received.first_time);
      if (received.data.size() > longest_output)
        longest_output = received.data.size();
      if (received.data.size() > 1806)
        fail($sformatf("output frame of %0d bytes", received.data.size()));
      if (received.interrupted) begin
        resent_frames++;
        if (!interrupt_allowed(received))
          fail("output frame cut by a new fout_sof with no frame-side reset");
      end

      // Frames that a frame-side reset may have cut are skipped if they do not fit.
      forever begin
        if (expected.size() == 0) begin
          fail($sformatf("output frame of %0d bytes on DLCI %0d with no input frame left",
                         received.data.size(), frame_dlci(received.data)));
          return;
        end
        if (!expected[0].may_lose)
          break;
        if (check_frame(expected[0], received, 0) == "")
          break;
        void'(expected.pop_front());
        lost_frames++;
      end

      sent = expected.pop_front();
      frames_checked++;
      if (verbose)
        $display("%.1f ns: frame %0d DLCI %0d in %.1f to %.1f, out %.1f, %0d bytes, header %02x %02x",
                 $realtime, sent.id, frame_dlci(sent.data), sent.first_time, sent.last_time,
                 received.first_time, received.data.size(), received.data[4], received.data[5]);
      note_recent(frame_dlci(sent.data));
      reason = check_frame(sent, received, 1);
      if (reason != "")
        fail($sformatf("frame %0d (DLCI %0d, %0d bytes in, %0d out): %s", sent.id,
                       frame_dlci(sent.data), sent.data.size(), received.data.size(), reason));
    endfunction

    function bit fewer_fit(dlci_model base, ring_event maybe[$], int count, frame_item sent,
                           frame_item received);
      dlci_model candidate;
      frame_verdict verdict;
      for (int fewer = 0; fewer < count; fewer++) begin
        candidate = base.copy();
        for (int i = 0; i < fewer; i++)
          candidate.apply(maybe[i]);
        verdict = judge_frame(candidate, sent, received);
        if (verdict.reason == "" && verdict.acknowledged)
          return 1;
      end
      return 0;
    endfunction

    // Frames still expected once traffic has stopped. Those that a frame-side reset may
    // have cut are counted as lost when every frame left is of that kind.
    function bit only_lost_left();
      foreach (expected[i])
        if (!expected[i].may_lose)
          return 0;
      return 1;
    endfunction

    function void drop_lost();
      lost_frames += expected.size();
      expected.delete();
    endfunction
  endclass

endpackage
