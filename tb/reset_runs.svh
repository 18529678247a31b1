// Reset runs: each reset alone, at its minimum length, and swept across the clock crossings

  // Crossings and reset nets

  localparam int CROSS_IN_DESC = 0;
  localparam int CROSS_IN_COMMIT = 1;
  localparam int CROSS_OUT_DESC = 2;
  localparam int CROSS_OUT_COMMIT = 3;
  localparam int CROSS_RING_COMMAND = 4;
  localparam int CROSS_RING_STATUS = 5;
  localparam int CROSS_FRAME_RESET = 6;
  localparam int CROSS_CORE_RESET = 7;
  localparam int CROSSINGS = 8;

  localparam int NET_FRAME = 0;
  localparam int NET_CORE = 1;
  localparam int NET_FB = 2;
  localparam int NET_RING = 3;

  string crossing_names [CROSSINGS] = '{"input descriptor", "input commit", "output descriptor",
                                        "output commit", "ring command", "ring status",
                                        "frame reset handshake", "core reset handshake"};

  realtime request_time [CROSSINGS];
  int      request_count [CROSSINGS];
  bit      request_armed [CROSSINGS];
  realtime armed_request [CROSSINGS];
  realtime sample_time [CROSSINGS];
  realtime return_time [CROSSINGS];
  realtime reset_fall [4];
  realtime reset_rise [4];
  int      reset_falls [4];
  int      input_commits;
  int      frame_reset_edges;
  int      core_reset_edges;
  int      fb_reset_edges;
  int      last_frame_reset_edges;
  int      last_core_reset_edges;
  int      last_fb_reset_edges;
  bit      core_reset_soft;
  bit      probes_built;

  initial begin
    probes_built = 0;
    input_commits = 0;
    frame_reset_edges = 0;
    core_reset_edges = 0;
    fb_reset_edges = 0;
    last_frame_reset_edges = 0;
    last_core_reset_edges = 0;
    last_fb_reset_edges = 0;
    core_reset_soft = 0;
    foreach (request_time[i]) begin
      request_time[i] = -1.0;
      request_count[i] = 0;
      request_armed[i] = 0;
      armed_request[i] = -1.0;
      sample_time[i] = -1.0;
      return_time[i] = -1.0;
    end
    foreach (reset_fall[i]) begin
      reset_fall[i] = -1.0;
      reset_rise[i] = -1.0;
      reset_falls[i] = 0;
    end
  end

  function automatic void note_request(int index);
    if (rst_n !== 1'b1)
      return;
    request_time[index] = $realtime;
    request_count[index]++;
    if (request_armed[index]) begin
      armed_request[index] = $realtime;
      request_armed[index] = 0;
    end
  endfunction

  // Bytes of the output frame at the head of the output buffer
  function automatic int output_length();
`ifdef RESET_PROBES
    return int'(dut.u_core.u_out_buffer.tx_desc_length);
`else
    return 0;
`endif
  endfunction

`ifdef RESET_PROBES

  // The sweeps time their resets against the request, sample and return edges of each
  // crossing inside the chip, which only a build with RESET_PROBES sees. The checks on the
  // traffic stay at the pins and in the scoreboard.

  initial probes_built = 1;

  always @(posedge dut.u_core.u_in_buffer.u_write_xfer.request
           or negedge dut.u_core.u_in_buffer.u_write_xfer.request)
    note_request(CROSS_IN_DESC);
  always @(posedge dut.u_core.u_in_buffer.u_write_xfer.acknowledge
           or negedge dut.u_core.u_in_buffer.u_write_xfer.acknowledge)
    sample_time[CROSS_IN_DESC] = $realtime;
  always @(posedge dut.u_core.u_in_buffer.u_write_xfer.acknowledge_sync
           or negedge dut.u_core.u_in_buffer.u_write_xfer.acknowledge_sync)
    return_time[CROSS_IN_DESC] = $realtime;

  always @(posedge dut.u_core.u_in_buffer.u_read_xfer.request
           or negedge dut.u_core.u_in_buffer.u_read_xfer.request)
    note_request(CROSS_IN_COMMIT);
  always @(posedge dut.u_core.u_in_buffer.u_read_xfer.acknowledge
           or negedge dut.u_core.u_in_buffer.u_read_xfer.acknowledge)
    sample_time[CROSS_IN_COMMIT] = $realtime;
  always @(posedge dut.u_core.u_in_buffer.u_read_xfer.acknowledge_sync
           or negedge dut.u_core.u_in_buffer.u_read_xfer.acknowledge_sync)
    return_time[CROSS_IN_COMMIT] = $realtime;

  always @(posedge dut.u_core.u_out_buffer.u_write_xfer.request
           or negedge dut.u_core.u_out_buffer.u_write_xfer.request)
    note_request(CROSS_OUT_DESC);
  always @(posedge dut.u_core.u_out_buffer.u_write_xfer.acknowledge
           or negedge dut.u_core.u_out_buffer.u_write_xfer.acknowledge)
    sample_time[CROSS_OUT_DESC] = $realtime;
  always @(posedge dut.u_core.u_out_buffer.u_write_xfer.acknowledge_sync
           or negedge dut.u_core.u_out_buffer.u_write_xfer.acknowledge_sync)
    return_time[CROSS_OUT_DESC] = $realtime;

  always @(posedge dut.u_core.u_out_buffer.u_read_xfer.request
           or negedge dut.u_core.u_out_buffer.u_read_xfer.request)
    note_request(CROSS_OUT_COMMIT);
  always @(posedge dut.u_core.u_out_buffer.u_read_xfer.acknowledge
           or negedge dut.u_core.u_out_buffer.u_read_xfer.acknowledge)
    sample_time[CROSS_OUT_COMMIT] = $realtime;
  always @(posedge dut.u_core.u_out_buffer.u_read_xfer.acknowledge_sync
           or negedge dut.u_core.u_out_buffer.u_read_xfer.acknowledge_sync)
    return_time[CROSS_OUT_COMMIT] = $realtime;

  // A ring command has no acknowledge of its own; the ring side sees it finish in the status word.
  always @(posedge dut.u_core.u_ring_if.command_toggle
           or negedge dut.u_core.u_ring_if.command_toggle)
    note_request(CROSS_RING_COMMAND);
  always @(posedge dut.u_core.u_ring_if.command_seen or negedge dut.u_core.u_ring_if.command_seen)
    sample_time[CROSS_RING_COMMAND] = $realtime;
  always @(posedge dut.u_core.u_ring_if.status[29] or negedge dut.u_core.u_ring_if.status[29])
    return_time[CROSS_RING_COMMAND] = $realtime;

  always @(posedge dut.u_core.u_ring_if.status_request
           or negedge dut.u_core.u_ring_if.status_request)
    note_request(CROSS_RING_STATUS);
  always @(posedge dut.u_core.u_ring_if.status_acknowledge
           or negedge dut.u_core.u_ring_if.status_acknowledge)
    sample_time[CROSS_RING_STATUS] = $realtime;
  always @(posedge dut.u_core.u_ring_if.status_acknowledge_sync
           or negedge dut.u_core.u_ring_if.status_acknowledge_sync)
    return_time[CROSS_RING_STATUS] = $realtime;

  always @(posedge dut.u_core.u_clock_reset.frame_request
           or negedge dut.u_core.u_clock_reset.frame_request)
    note_request(CROSS_FRAME_RESET);
  always @(posedge dut.u_core.u_clock_reset.frame_acknowledge
           or negedge dut.u_core.u_clock_reset.frame_acknowledge)
    sample_time[CROSS_FRAME_RESET] = $realtime;
  always @(posedge dut.u_core.u_clock_reset.frame_acknowledge_sync
           or negedge dut.u_core.u_clock_reset.frame_acknowledge_sync)
    return_time[CROSS_FRAME_RESET] = $realtime;

  always @(posedge dut.u_core.u_clock_reset.fb_request
           or negedge dut.u_core.u_clock_reset.fb_request)
    note_request(CROSS_CORE_RESET);
  always @(posedge dut.u_core.u_clock_reset.fb_acknowledge
           or negedge dut.u_core.u_clock_reset.fb_acknowledge)
    sample_time[CROSS_CORE_RESET] = $realtime;
  always @(posedge dut.u_core.u_clock_reset.fb_acknowledge_sync
           or negedge dut.u_core.u_clock_reset.fb_acknowledge_sync)
    return_time[CROSS_CORE_RESET] = $realtime;

  logic [4:0] last_desc_write = 0;

  always @(posedge frame_clk) begin
    if (rst_n === 1'b1 && dut.u_core.u_in_buffer.frame_desc_write != last_desc_write)
      input_commits++;
    last_desc_write = dut.u_core.u_in_buffer.frame_desc_write;
  end

  // Reset nets and their lengths in cycles of their own clock

  always @(posedge frame_clk)
    if (dut.u_core.frame_rst_n === 1'b0)
      frame_reset_edges++;

  always @(posedge core_clk)
    if (dut.u_core.core_rst_n === 1'b0)
      core_reset_edges++;

  always @(posedge mem_fb_clk)
    if (dut.u_core.fb_rst_n === 1'b0)
      fb_reset_edges++;

  always @(negedge rst_n)
    core_reset_soft = 0;

  always @(negedge dut.u_core.frame_rst_n) begin
    reset_fall[NET_FRAME] = $realtime;
    reset_falls[NET_FRAME]++;
    frame_reset_edges = 0;
  end

  always @(posedge dut.u_core.frame_rst_n) begin
    reset_rise[NET_FRAME] = $realtime;
    last_frame_reset_edges = frame_reset_edges;
    if (monitors_on && reset_falls[NET_FRAME] != 0 && frame_reset_edges < 16)
      fail($sformatf("frame-side reset lasted %0d frame_clk cycles, 16 at least", frame_reset_edges));
  end

  always @(negedge dut.u_core.core_rst_n) begin
    reset_fall[NET_CORE] = $realtime;
    reset_falls[NET_CORE]++;
    core_reset_edges = 0;
    core_reset_soft = rst_n === 1'b1;
  end

  always @(posedge dut.u_core.core_rst_n) begin
    reset_rise[NET_CORE] = $realtime;
    last_core_reset_edges = core_reset_edges;
    if (monitors_on && reset_falls[NET_CORE] != 0 && core_reset_edges < 16)
      fail($sformatf("core-side reset lasted %0d core_clk cycles, 16 at least", core_reset_edges));
    if (monitors_on && core_reset_soft && rst_n === 1'b1 && reset_rise[NET_FB] < reset_fall[NET_CORE])
      fail("core side released before the mem_fb_clk side had finished its reset");
  end

  always @(negedge dut.u_core.fb_rst_n) begin
    reset_fall[NET_FB] = $realtime;
    reset_falls[NET_FB]++;
    fb_reset_edges = 0;
  end

  always @(posedge dut.u_core.fb_rst_n) begin
    reset_rise[NET_FB] = $realtime;
    last_fb_reset_edges = fb_reset_edges;
    if (monitors_on && reset_falls[NET_FB] != 0 && fb_reset_edges < 16)
      fail($sformatf("mem_fb_clk side of a core-side reset lasted %0d cycles, 16 at least", fb_reset_edges));
  end

  always @(negedge dut.u_core.ring_rst_n) begin
    reset_fall[NET_RING] = $realtime;
    reset_falls[NET_RING]++;
  end

  always @(posedge dut.u_core.ring_rst_n)
    reset_rise[NET_RING] = $realtime;

  // Ports of a side in reset take nothing

  always @(posedge frame_clk) begin
    #4.0;
    if (monitors_on && rst_n === 1'b1 && dut.u_core.frame_rst_n === 1'b0
        && (fin_ready !== 1'b0 || fout_valid !== 1'b0))
      fail($sformatf("fin_ready %b, fout_valid %b during a frame-side reset", fin_ready, fout_valid));
  end

  always @(posedge mem_clk)
    if (monitors_on && rst_n === 1'b1 && (dut.u_core.core_rst_n === 1'b0 || dut.u_core.fb_rst_n === 1'b0)
        && mem_ce_n !== 1'b1)
      fail("mem_ce_n is 0 during a core-side reset");

`endif

  // First edge at which fin_ready lets a byte in after it was seen low. The framer's sample of
  // the last edge is what its next edge uses.
  bit      ready_watch = 0;
  int      ready_low_samples = 0;
  realtime first_ready_edge = -1.0;

  always @(posedge frame_clk)
    if (ready_watch) begin
      if (board_framer.fin_ready_sampled === 1'b1 && ready_low_samples > 0) begin
        first_ready_edge = $realtime;
        ready_watch = 0;
      end else if (board_framer.fin_ready_sampled !== 1'b1) begin
        ready_low_samples++;
      end
    end

class reset_runs extends bench_helpers;

  int sweep_step;
  int rounds;

  function new();
    if (!$value$plusargs("step=%d", sweep_step))
      sweep_step = 1;
    if (!$value$plusargs("rounds=%d", rounds))
      rounds = 7;
  endfunction

  // Helpers

  task wait_ns(realtime time_ns);
    #(time_ns);
  endtask

  task set_framer(int gap_percent, int ready_percent);
    board_framer.gap_percent = gap_percent;
    board_framer.ready_percent = ready_percent;
  endtask

  task require_probes();
    if (!probes_built)
      abort_run("run needs the bench built with +define+RESET_PROBES (make bench-resets)");
  endtask

  function int cycles(realtime span, realtime period);
    return int'(span / period);
  endfunction

  function realtime domain_period(int opcode);
    return opcode == OP_RESET_FRAME ? frame_period : core_period;
  endfunction

  function int domain_net(int opcode);
    return opcode == OP_RESET_FRAME ? NET_FRAME : NET_CORE;
  endfunction

  task wait_armed(int crossing, realtime limit, output bit seen);
    realtime start = $realtime;
    while (request_armed[crossing] && $realtime - start < limit)
      #1.0;
    seen = !request_armed[crossing];
    request_armed[crossing] = 0;
  endtask

  task wait_fall(int net, int falls_before, realtime limit, output bit seen);
    realtime start = $realtime;
    while (reset_falls[net] == falls_before && $realtime - start < limit)
      #1.0;
    seen = reset_falls[net] != falls_before;
  endtask

  // Posts a command on an idle ring just after a ring_clk edge. The master sees it at the next
  // edge and shifts it over 32 more, so the load comes 34 edges after the one waited for.
  task post_at_edge(int opcode, int address, output int ticket, output realtime load_time);
    while (ring.done_count != ring.posted)
      #(ring_period / 4);
    #(ring_period * 2);
    @(posedge ring_clk);
    load_time = $realtime + 34 * ring_period;
    #30.0;
    ticket = ring.post(command_word(opcode, address));
  endtask

  task complete_at_edge(int ticket, int opcode, realtime load_time);
    ring_complete(ticket, opcode, 0);
    if (ring.load_times[ticket] - load_time > 1.0 || load_time - ring.load_times[ticket] > 1.0)
      fail($sformatf("ring command loaded at %.1f ns, the sweep placed it at %.1f ns",
                     ring.load_times[ticket], load_time));
  endtask

  // The resident DLCI's first frame that enters after a core-side reset must carry R = 1.
  function void expect_resync(int dlci, realtime load_time);
    board.models[dlci].reset_due = 1;
    board.models[dlci].reset_due_after = load_time + COMMAND_TIME;
  endfunction

  task restart(int dlcis[$]);
    ring_command(OP_NOP, 0);
    ring_command(OP_ENABLE, dlcis[0]);
    wait_ready();
    if (dlcis.size() > 1)
      enable_all(dlcis[1:$]);
  endtask

  task follow_up(int dlci, int frames);
    for (int i = 0; i < frames; i++)
      send_frame(dlci, text_payload(random_range(20, 120)));
  endtask

  task watch_ready();
    ready_low_samples = 0;
    first_ready_edge = -1.0;
    ready_watch = 1;
  endtask

  // The frame on offer when fin_ready comes back must enter at that edge.
  task expect_first_cycle(frame_item item, string after);
    realtime start = $realtime;
    while ((ready_watch || item.first_time == 0) && $realtime - start < 200000.0)
      #100.0;
    if (item.first_time != first_ready_edge)
      fail($sformatf("after %s the frame on offer entered at %.1f ns, fin_ready allowed it at %.1f ns",
                     after, item.first_time, first_ready_edge));
    else
      $display("after %s: first byte taken at %.1f ns, the first edge fin_ready allowed (%0d edges low)",
               after, item.first_time, ready_low_samples);
  endtask

  // Each reset alone in mid-traffic, with a frame byte on offer for the first cycle that
  // fin_ready allows and a ring command in the first ring word after the reset

  task test_reset_alone();
    int dlcis[$] = '{40, 41};
    int addresses[$];
    int values[$];
    int tickets[$];
    int lost;
    int resent;
    int falls;
    realtime load_time;
    frame_item item;
    bit seen;

    require_probes();
    start_chip(dlcis);
    set_framer(10, 60);
    for (int i = 0; i < 6; i++)
      send_frame(dlcis[i % 2], text_payload(random_range(200, 700)));
    send_frame(42, text_payload(300));

    // rst_n, exactly 1 us, in mid-traffic. The ring command starts to shift at the first
    // ring_clk edge at which the ring logic is out of reset.
    wait_ns(random_range(8000, 20000) + random_range(0, 999) / 100.0);
    begin_rst_n();
    item = queue_item(make_frame(40, text_payload(90)), KIND_NORMAL);
    watch_ready();
    end_rst_n();
    @(posedge ring_clk);
    #30.0;
    tickets.push_back(ring.post(command_word(OP_ENABLE, 40)));
    tickets.push_back(ring.post(command_word(OP_NOP, 0)));
    #(ring_period);
    if (!(reset_rise[NET_RING] > release_time && reset_rise[NET_RING] < $realtime))
      fail($sformatf("ring logic left rst_n at %.1f ns, not in the ring cycle the command was shifted from (%.1f ns)",
                     reset_rise[NET_RING], $realtime - ring_period));
    ring_complete(tickets[0], OP_ENABLE, 40);
    ring_complete(tickets[1], OP_NOP, 0);
    wait_ready();
    expect_first_cycle(item, "rst_n");
    addresses.push_back(40);
    ring_reads(OP_READ_DLCI, addresses, values);
    if (values.size() == 1 && !values[0][15])
      fail($sformatf("DLCI 40 state %04x: the ENABLE shifted in right after rst_n did not apply", values[0]));
    enable_all(dlcis[1:$]);
    follow_up(40, 2);
    follow_up(41, 2);
    follow_up(42, 1);
    wait_idle();

    // RESET_FRAME in the middle of an input frame, with an output frame being sent. The rest
    // of the cut frame is given up, so the next frame is on offer when fin_ready returns, and
    // the framer never completes the cut frame.
    set_framer(0, 50);
    lost = board.lost_frames;
    resent = board.resent_frames;
    send_frame(41, random_payload(1200));
    send_frame(40, text_payload(1598));
    ring.hold = 1;
    fork
      begin
        wait_trigger(TRIGGER_INPUT_BYTES, 40, 900);
        ring.hold = 0;
      end
    join_none
    tickets.delete();
    tickets.push_back(ring.post(command_word(OP_RESET_FRAME, 0)));
    tickets.push_back(ring.post(command_word(OP_RESET_REQ, 41)));
    tickets.push_back(ring.post(command_word(OP_NOP, 0)));
    falls = reset_falls[NET_FRAME];
    wait_fall(NET_FRAME, falls, 200000.0, seen);
    if (!seen)
      fail("no frame-side reset after RESET_FRAME");
    board_framer.abandon();
    item = queue_item(make_frame(41, text_payload(150)), KIND_NORMAL);
    watch_ready();
    ring_complete(tickets[0], OP_RESET_FRAME, 0);
    ring_complete(tickets[1], OP_RESET_REQ, 41);
    ring_complete(tickets[2], OP_NOP, 0);
    if (last_response[25:16] != 10'd41 || last_response[30] || last_response[29])
      fail($sformatf("response %08x to the RESET_REQ loaded right after RESET_FRAME", last_response));
    expect_first_cycle(item, "RESET_FRAME");
    if (ready_low_samples < 16)
      fail($sformatf("fin_ready low for %0d frame_clk cycles after RESET_FRAME, 16 at least", ready_low_samples));
    $display("frame-side reset: %0d frame_clk cycles, fin_ready low %0d", last_frame_reset_edges,
             ready_low_samples);
    set_framer(0, 100);
    wait_ready();
    follow_up(41, 2);
    wait_idle();
    if (board.lost_frames != lost)
      fail($sformatf("%0d frames lost to a RESET_FRAME besides the one it cut", board.lost_frames - lost));
    if (board.resent_frames != resent + 1)
      fail("the output frame cut by RESET_FRAME was not sent again");

    // RESET_CORE while DLCI 40 compresses a long frame, then ENABLE of a new DLCI in the next
    // ring word and a frame that enters as the reset ends
    lost = board.lost_frames;
    send_frame(40, text_payload(1598));
    while (!traffic_done())
      wait_ns(200.0);
    send_frame(41, text_payload(100));
    tickets.delete();
    falls = reset_falls[NET_CORE];
    tickets.push_back(ring.post(command_word(OP_RESET_CORE, 0)));
    tickets.push_back(ring.post(command_word(OP_ENABLE, 43)));
    tickets.push_back(ring.post(command_word(OP_NOP, 0)));
    wait_fall(NET_CORE, falls, 20000.0, seen);
    if (!seen)
      fail("no core-side reset after RESET_CORE");
    while (dut_core_in_reset())
      #1.0;
    send_frame(40, text_payload(200));
    send_frame(43, text_payload(200));
    ring_complete(tickets[0], OP_RESET_CORE, 0);
    load_time = last_load_time;
    expect_resync(40, load_time);
    ring_complete(tickets[1], OP_ENABLE, 43);
    ring_complete(tickets[2], OP_NOP, 0);
    if (last_response[25:16] != 10'd43 || last_response[29])
      fail($sformatf("response %08x to the ENABLE loaded right after RESET_CORE", last_response));
    $display("core-side reset: %0d core_clk cycles, mem_fb_clk side %0d", last_core_reset_edges,
             last_fb_reset_edges);
    wait_ready();
    send_frame(43, text_payload(200));
    wait_idle();
    if (board.lost_frames != lost)
      fail($sformatf("%0d frames lost to RESET_CORE", board.lost_frames - lost));
  endtask

  function bit dut_core_in_reset();
    return reset_rise[NET_CORE] < reset_fall[NET_CORE];
  endfunction

  // Random traffic on a pool of DLCIs, stopped when traffic_running clears

  bit traffic_running;
  bit traffic_active;

  task random_traffic(int pool[$]);
    int choice;
    int dlci;
    traffic_active = 1;
    while (traffic_running) begin
      if (board_framer.source.items.size() < 3) begin
        choice = random_range(0, 99);
        dlci = pool[random_range(0, pool.size() - 1)];
        if (choice < 5)
          send_runt(random_range(1, 2));
        else if (choice < 25)
          send_frame(dlci, random_payload(random_range(1, 300)));
        else
          send_frame(dlci, text_payload(random_range(1, 500)));
      end
      #(random_range(50, 4000) + random_range(0, 99) / 100.0);
    end
    traffic_active = 0;
  endtask

  // Each reset at its minimum length, alone and together, from random traffic stopped at a
  // random cycle. rst_n is 1 us low; the soft resets are timed by the chip, and the probes
  // check their lengths. Together means one ring word apart for the two soft resets, and
  // rst_n in a random cycle of a soft reset.

  task test_reset_minimum();
    string names[7] = '{"rst_n", "RESET_FRAME", "RESET_CORE", "RESET_FRAME then RESET_CORE",
                        "rst_n in a RESET_FRAME", "rst_n in a RESET_CORE",
                        "RESET_CORE, RESET_FRAME and rst_n"};
    int pool[$] = '{random_range(1, 1023), random_range(1, 1023), random_range(1, 1023)};
    int enables[$];
    int opcodes[$];
    int addresses[$];
    int tickets[$];
    int combo;
    int falls;
    int wait_cycles;
    bit seen;
    bit hard;

    require_probes();
    enables = pool[0:1];
    start_chip(enables);
    for (int round = 0; round < rounds; round++) begin
      combo = round % 7;
      set_framer(random_range(0, 30), random_range(40, 100));
      while (traffic_active)
        wait_ns(100.0);
      traffic_running = 1;
      fork
        random_traffic(pool);
      join_none
      wait_ns(random_range(3000, 40000) + random_range(0, 1999) / 100.0);
      traffic_running = 0;
      hard = combo == 0 || combo >= 4;
      $display("round %0d at %.2f ns: %s", round, $realtime, names[combo]);

      case (combo)
        0: pulse_rst_n();
        1: ring_command(OP_RESET_FRAME, 0);
        2: ring_command(OP_RESET_CORE, 0);
        3: begin
          opcodes = '{OP_RESET_FRAME, OP_RESET_CORE};
          addresses = '{0, 0};
          ring_batch(opcodes, addresses);
        end
        4, 5, 6: begin
          tickets.delete();
          if (combo == 6)
            tickets.push_back(ring.post(command_word(OP_RESET_CORE, 0)));
          tickets.push_back(ring.post(command_word(combo == 5 ? OP_RESET_CORE : OP_RESET_FRAME, 0)));
          falls = reset_falls[combo == 5 ? NET_CORE : NET_FRAME];
          wait_fall(combo == 5 ? NET_CORE : NET_FRAME, falls, 40000.0, seen);
          if (!seen)
            fail("soft reset never started");
          if (combo == 5) begin
            wait_cycles = random_range(0, 90);
            wait_ns(wait_cycles * core_period + random_range(0, 999) / 100.0);
          end else begin
            wait_cycles = random_range(0, 17);
            wait_ns(wait_cycles * frame_period + random_range(0, 1999) / 100.0);
          end
          $display("  rst_n %0d cycles into the soft reset", wait_cycles);
          pulse_rst_n();
          foreach (tickets[i])
            ring_complete(tickets[i], i == tickets.size() - 1 && combo != 5 ? OP_RESET_FRAME : OP_RESET_CORE, 0);
        end
        default: ;
      endcase

      if (!hard)
        $display("  frame-side reset %0d frame_clk cycles, core side %0d core_clk and %0d mem_fb_clk cycles",
                 last_frame_reset_edges, last_core_reset_edges, last_fb_reset_edges);
      if (hard)
        restart(enables);
      else
        wait_ready();
      foreach (pool[i])
        send_frame(pool[i], text_payload(random_range(40, 200)));
      wait_idle();
      set_framer(0, 100);
    end
  endtask

  // Soft resets swept across a crossing. The reset command is loaded at a ring edge known in
  // advance, and a frame is queued so that the crossing's request edge comes offset cycles of
  // the reset's own clock before the reset starts. The delays from the load to the reset and
  // from the queueing to the request are measured first, and every trial measures the offset
  // it reached; the sweep fails if an offset inside the handshake was never reached.

  int sweep_dlci = 50;

  // The output commit is timed from fout_ready instead of from fin, because its request would
  // otherwise come after three crossings and their jitter. The frame waits on fout until
  // fout_ready is given back, and its request comes a fixed time plus one frame_clk cycle for
  // each of its bytes later.
  int held_bytes;

  task hold_output(int length);
    realtime start = $realtime;
    board_framer.ready_percent = 0;
    send_frame(sweep_dlci, text_payload(length));
    while (board_framer.fout_valid_sampled !== 1'b1 && $realtime - start < 60000.0)
      #10.0;
    if (board_framer.fout_valid_sampled !== 1'b1)
      abort_run("frame held on fout never came out");
    held_bytes = output_length();
  endtask

  task frame_delay(int crossing, int length, output realtime delay, output realtime handshake);
    realtime push_time;
    realtime start;
    bit seen;
    wait_idle();
    wait_ns(2000.0 + random_range(0, 1999) / 100.0);
    if (crossing == CROSS_OUT_COMMIT)
      hold_output(length);
    push_time = $realtime;
    request_armed[crossing] = 1;
    if (crossing == CROSS_OUT_COMMIT)
      board_framer.ready_percent = 100;
    else
      send_frame(sweep_dlci, text_payload(length));
    wait_armed(crossing, 60000.0, seen);
    if (!seen)
      abort_run($sformatf("no %s request for a frame", crossing_names[crossing]));
    delay = armed_request[crossing] - push_time;
    if (crossing == CROSS_OUT_COMMIT)
      delay -= held_bytes * frame_period;
    start = $realtime;
    while (return_time[crossing] < armed_request[crossing] && $realtime - start < 10000.0)
      #1.0;
    handshake = return_time[crossing] - armed_request[crossing];
    if (handshake <= 0.0)
      abort_run($sformatf("the %s handshake did not return", crossing_names[crossing]));
    wait_idle();
  endtask

  task reset_delay(int opcode, output realtime delay);
    int ticket;
    int falls;
    realtime load_time;
    bit seen;
    falls = reset_falls[domain_net(opcode)];
    post_at_edge(opcode, 0, ticket, load_time);
    if (opcode == OP_RESET_CORE)
      expect_resync(sweep_dlci, load_time);
    wait_fall(domain_net(opcode), falls, 20000.0, seen);
    if (!seen)
      abort_run("soft reset never started");
    delay = reset_fall[domain_net(opcode)] - load_time;
    complete_at_edge(ticket, opcode, load_time);
    wait_ready();
    follow_up(sweep_dlci, 1);
    wait_idle();
  endtask

  task soft_trial(int opcode, int crossing, int length, realtime to_reset, realtime to_request,
                  int offset, output int measured, output bit placed);
    realtime period = domain_period(opcode);
    int net = domain_net(opcode);
    int ticket;
    int falls;
    int lost;
    int commits;
    int expected_loss;
    realtime load_time;
    realtime push_time;
    bit seen;
    bit requested;

    lost = board.lost_frames;
    commits = input_commits;
    falls = reset_falls[net];
    post_at_edge(opcode, 0, ticket, load_time);
    if (opcode == OP_RESET_CORE)
      expect_resync(sweep_dlci, load_time);
    if (crossing == CROSS_OUT_COMMIT)
      hold_output(length);
    push_time = load_time + to_reset - offset * period - to_request;
    if (crossing == CROSS_OUT_COMMIT)
      push_time -= held_bytes * frame_period;
    placed = push_time > $realtime;
    if (placed)
      wait_ns(push_time - $realtime);
    request_armed[crossing] = 1;
    if (crossing == CROSS_OUT_COMMIT)
      board_framer.ready_percent = 100;
    else
      send_frame(sweep_dlci, text_payload(length));
    complete_at_edge(ticket, opcode, load_time);
    wait_fall(net, falls, 1.0, seen);
    if (!seen)
      fail($sformatf("%s loaded at %.1f ns started no reset", opcode == OP_RESET_FRAME ? "RESET_FRAME" : "RESET_CORE",
                     load_time));
    wait_ready();
    wait_armed(crossing, 20000.0, requested);
    measured = requested ? cycles(reset_fall[net] - armed_request[crossing], period) : -1000;
    if (board.verbose)
      $display("trial aimed at %0d reached %0d%s", offset, measured, placed ? "" : " (queued late)");

    // A frame-side reset loses the frame it cuts, and only a frame that it cut never reached
    // the input buffer.
    expected_loss = opcode == OP_RESET_FRAME && crossing == CROSS_IN_DESC && input_commits == commits;
    follow_up(sweep_dlci, 2);
    wait_idle();
    if (board.lost_frames - lost != expected_loss)
      fail($sformatf("%s %0d cycles after the %s request: %0d frames lost, %0d allowed",
                     opcode == OP_RESET_FRAME ? "RESET_FRAME" : "RESET_CORE", measured,
                     crossing_names[crossing], board.lost_frames - lost, expected_loss));
  endtask

  task soft_sweep(int opcode, int crossing);
    realtime period = domain_period(opcode);
    string reset_name = opcode == OP_RESET_FRAME ? "RESET_FRAME" : "RESET_CORE";
    int base_length = 14;
    int lengths = opcode == OP_RESET_FRAME ? 1 : 2;
    realtime to_request [2];
    realtime handshake;
    realtime to_reset;
    int last;
    int hits [int];
    int measured;
    int trials = 0;
    int missed = 0;
    int correction [2];
    bit placed;
    string line;

    for (int l = 0; l < lengths; l++) begin
      frame_delay(crossing, base_length + l, to_request[l], handshake);
      correction[l] = 0;
    end
    reset_delay(opcode, to_reset);
    last = int'(handshake / period + 0.5) + 1;
    $display("%s over the %s: request %.1f ns after queueing, handshake %.1f ns, reset %.1f ns after the load",
             reset_name, crossing_names[crossing], to_request[0], handshake, to_reset);

    for (int offset = -2; offset <= last; offset += sweep_step)
      for (int l = 0; l < lengths; l++) begin
        soft_trial(opcode, crossing, base_length + l, to_reset, to_request[l], offset + correction[l],
                   measured, placed);
        trials++;
        if (!hits.exists(measured))
          hits[measured] = 0;
        hits[measured]++;
        if (measured > -1000 && measured - offset < 3 && offset - measured < 3)
          correction[l] += offset - measured > 0 ? 1 : (offset - measured < 0 ? -1 : 0);
      end

    // Offsets that the first pass did not reach are aimed at again, each attempt moved a cycle
    // towards them, since the crossings on the way add a cycle or two of jitter.
    if (sweep_step == 1)
      for (int offset = 0; offset <= last; offset++) begin
        int aim = offset;
        for (int attempt = 0; attempt < 20 && !hits.exists(offset); attempt++) begin
          int l = attempt % lengths;
          soft_trial(opcode, crossing, base_length + l, to_reset, to_request[l], aim + correction[l],
                     measured, placed);
          trials++;
          if (!hits.exists(measured))
            hits[measured] = 0;
          hits[measured]++;
          if (measured > -1000 && measured < offset)
            aim++;
          else if (measured > offset)
            aim--;
        end
      end

    line = "";
    for (int offset = -2; offset <= last; offset++) begin
      line = {line, $sformatf(" %0d:%0d", offset, hits.exists(offset) ? hits[offset] : 0)};
      if (offset >= 0 && !hits.exists(offset))
        missed++;
    end
    $display("SWEEP %s over the %s: %0d trials, offsets reached%s", reset_name, crossing_names[crossing],
             trials, line);
    if (sweep_step != 1)
      $display("  one offset in %0d tried, so the offsets reached are not checked", sweep_step);
    else if (missed != 0)
      fail($sformatf("%s over the %s: %0d offsets inside the handshake never reached", reset_name,
                     crossing_names[crossing], missed));
  endtask

  task test_sweep_soft(int opcode);
    int enables[$];
    require_probes();
    enables.push_back(sweep_dlci);
    start_chip(enables);
    follow_up(sweep_dlci, 1);
    wait_idle();
    for (int crossing = CROSS_IN_DESC; crossing <= CROSS_OUT_COMMIT; crossing++)
      soft_sweep(opcode, crossing);
  endtask

  // rst_n swept across a crossing: the reset starts offset core_clk cycles after the request
  // edge, 3.3 ns into the cycle, so it lands in every cycle of both clocks of the handshake.

  task launch(int crossing, output int ticket);
    ticket = 0;
    case (crossing)
      CROSS_RING_COMMAND: ticket = ring.post(command_word(OP_ENABLE, sweep_dlci + 3));
      CROSS_RING_STATUS: ticket = ring.post(command_word(OP_READ_DLCI, sweep_dlci));
      CROSS_FRAME_RESET: ticket = ring.post(command_word(OP_RESET_FRAME, 0));
      CROSS_CORE_RESET: ticket = ring.post(command_word(OP_RESET_CORE, 0));
      default: send_frame(sweep_dlci, text_payload(14));
    endcase
  endtask

  function int launch_opcode(int crossing);
    case (crossing)
      CROSS_RING_COMMAND: return OP_ENABLE;
      CROSS_RING_STATUS: return OP_READ_DLCI;
      CROSS_FRAME_RESET: return OP_RESET_FRAME;
      CROSS_CORE_RESET: return OP_RESET_CORE;
      default: return OP_NOP;
    endcase
  endfunction

  task chip_handshake(int crossing, output realtime handshake);
    int ticket;
    realtime start;
    bit seen;
    wait_idle();
    request_armed[crossing] = 1;
    launch(crossing, ticket);
    wait_armed(crossing, 60000.0, seen);
    if (!seen)
      abort_run($sformatf("no %s request", crossing_names[crossing]));
    start = $realtime;
    while (return_time[crossing] < armed_request[crossing] && $realtime - start < 20000.0)
      #1.0;
    handshake = return_time[crossing] - armed_request[crossing];
    if (handshake <= 0.0)
      abort_run($sformatf("the %s handshake did not return", crossing_names[crossing]));
    if (ticket != 0)
      ring_complete(ticket, launch_opcode(crossing), 0);
    if (crossing == CROSS_FRAME_RESET || crossing == CROSS_CORE_RESET)
      wait_ready();
    if (crossing == CROSS_CORE_RESET)
      expect_resync(sweep_dlci, last_load_time);
    follow_up(sweep_dlci, 1);
    wait_idle();
  endtask

  task chip_trial(int crossing, int offset);
    int ticket;
    int enables[$];
    bit seen;
    enables.push_back(sweep_dlci);
    request_armed[crossing] = 1;
    launch(crossing, ticket);
    wait_armed(crossing, 60000.0, seen);
    if (!seen)
      abort_run($sformatf("no %s request", crossing_names[crossing]));
    wait_ns(armed_request[crossing] + 3.3 + offset * core_period - $realtime);
    pulse_rst_n();
    if (ticket != 0)
      ring_complete(ticket, launch_opcode(crossing), 0);
    restart(enables);
    follow_up(sweep_dlci, 2);
    wait_idle();
  endtask

  task test_sweep_chip();
    int enables[$];
    realtime handshake;
    int last;
    int trials;
    require_probes();
    enables.push_back(sweep_dlci);
    start_chip(enables);
    follow_up(sweep_dlci, 1);
    wait_idle();
    for (int crossing = 0; crossing < CROSSINGS; crossing++) begin
      chip_handshake(crossing, handshake);
      last = int'(handshake / core_period + 0.5) + 2;
      trials = 0;
      for (int offset = 0; offset <= last; offset += sweep_step) begin
        chip_trial(crossing, offset);
        trials++;
      end
      $display("SWEEP rst_n over the %s: handshake %.1f ns, rst_n at 0 to %0d core_clk cycles %s, %0d trials",
               crossing_names[crossing], handshake, last, "after the request", trials);
    end
  endtask

endclass

task automatic run_reset_test(string name);
  reset_runs tests = new;
  case (name)
    "reset_alone":       tests.test_reset_alone();
    "reset_minimum":     tests.test_reset_minimum();
    "sweep_frame_reset": tests.test_sweep_soft(OP_RESET_FRAME);
    "sweep_core_reset":  tests.test_sweep_soft(OP_RESET_CORE);
    "sweep_chip_reset":  tests.test_sweep_chip();
    default:             fail($sformatf("unknown run %s", name));
  endcase
endtask
