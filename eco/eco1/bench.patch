diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -29,8 +29,9 @@
   every reset of the core side;
 - ``fin_ready`` and ``fout_valid`` low during ``rst_n``, and ``fin_ready`` low for the
   directory clear after it;
-- at the end, ``STATUS``, ``WINDOW`` and the counters over the ring, and ``READ_DLCI`` of
-  every DLCI used (enable, reset state, wrap flag, sequence number).
+- at the end, ``STATUS``, ``WINDOW`` and the counters over the ring, 0 at 0x00B and 0x3FF,
+  and ``READ_DLCI`` of every DLCI used (enable, reset state, wrap flag, sequence number).
+
 .. list-table::
    :header-rows: 1
    :widths: 16 44 40
@@ -74,8 +75,9 @@
        ``ENABLE`` while frames of that DLCI are in flight (R5)
      - drop counters; each frame either copied or compressed with R = 1 as the command order
        allows; ``READ_REG`` of every register, ``READ_DLCI``, ``NOP`` and opcodes 8 to 15
-       loaded while frames flow cause no soft reset, calibration or lost frame, and unused
-       opcodes and addresses read 0
+       loaded while frames flow cause no soft reset, calibration or lost frame, unused
+       opcodes and addresses from 0x00B read 0, and ``EXPANDED_FRAMES`` reads a count between
+       those before and after the frames in flight
    * - ``reset_requests``
      - ``RESET_REQ`` against a context idle in memory, loading, active and draining;
        ``ENABLE`` of an enabled DLCI; a request on a disabled DLCI
@@ -88,16 +90,23 @@
        500 bytes is lost; an output frame cut at 400 bytes is sent again; at a random start the
        cut input frame is lost whole or delivered whole
    * - ``core_reset``
-     - ``RESET_CORE`` mid-compression, mid-drain, mid-load and from a random start (R3)
-     - the resident DLCIs come back with R = 1; DLCIs that were not resident keep their history
+     - ``RESET_CORE`` mid-compression of a 1,600-byte random frame, which expands, then
+       mid-drain, mid-load and from a random start (R3)
+     - the resident DLCIs come back with R = 1; DLCIs that were not resident keep their history;
+       ``EXPANDED_FRAMES`` read before the first ``RESET_CORE`` and after its frames are out
+       equals the count at fout, so the interrupted frame counts once and the reset clears
+       nothing
    * - ``chip_reset``
-     - ``rst_n`` for exactly 1 us mid-traffic at random starts and shifting phases; the frame
-       side and core side one ring word apart; ``rst_n`` during each soft reset
+     - ``rst_n`` for exactly 1 us mid-traffic at random starts and shifting phases, with a
+       quarter of the frames random; the frame side and core side one ring word apart;
+       ``rst_n`` during each soft reset
      - a frame offered through ``rst_n`` is taken in the first cycle that ``fin_ready`` allows
    * - ``board_delay``
      - ``rst_n`` and a new calibration at board delays of 0.5, 2, 3.7, 5, 6.3, 8 and 9.5 ns,
        with a context loaded back from memory at each; its history holds the two calibration
-       marker words, and four patterns of it come again 256 bytes back after the load
+       marker words, and four patterns of it come again 256 bytes back after the load; one
+       random frame at each delay expands, so ``EXPANDED_FRAMES`` is not 0 at the next
+       ``rst_n``
      - the chip gets ready, the loaded history decodes, and each pattern ends in one match of
        offset 256 that starts within its first five bytes, at every delay
    * - ``random`` (seeds 1, 2)
@@ -129,6 +138,29 @@
        and the two soft-reset handshakes
      - the chip gets ready and two frames decode after each
 
+``EXPANDED_FRAMES`` is compared with a count that the scoreboard takes from the frames at the
+pins. A compressed frame counts when its LZS bytes (the output frame less 6) and 6 header bytes
+exceed its payload (the input frame less 2) and 2 address bytes. Both soft resets keep the
+register, and a frame compressed again after ``RESET_CORE`` or sent again after
+``RESET_FRAME`` leaves fout once, so the comparison at the end is exact in every run.
+
+The twelve runs of ``make bench`` also read ``EXPANDED_FRAMES`` in the first ring command once
+the chip is ready after each ``rst_n``, and it must be 0 there. A frame that waits through
+``rst_n`` repeats its first half and cannot expand, so the read holds whether or not that frame
+has been compressed by then.
+
+Each of these runs sends nine frames on one DLCI after its ``ENABLE``, whose compressed frames
+must come out 4, 3, 2, 1 and 0 bytes shorter than their copies and 1, 2, 3 and 4 bytes longer,
+one at each margin. They come at the end of the run's traffic, and in ``core_reset`` before its
+first ``RESET_CORE``. Each holds distinct bytes and then a run of one more byte, which code as
+a literal each, a literal for the run's first byte, one match of offset 1 and the end marker,
+so its length is known before it is sent. Within a frame the bytes step by an odd amount of the
+frame's own (mod 256), each run has a byte of its own, and each frame starts an even, nonzero
+step from the byte before it. No two bytes in a row therefore come twice in the DLCI's history
+after the ``ENABLE``, and the run's match is the only one. A frame that does not come out at
+its margin fails the run. Each run prints how many compressed frames came out longer than their
+copies and how many did not, with those within 4 bytes of the copy length by margin.
+
 The reset runs need a build that sees the handshake edges inside the chip (``+define+RESET_PROBES``),
 because the sweeps place their resets against those edges and measure the start cycle each
 trial reached. These builds also check each reset's length in its own clock (16 cycles at least,
diff -ruN a/tb/bench_helpers.svh b/tb/bench_helpers.svh
--- a/tb/bench_helpers.svh
+++ b/tb/bench_helpers.svh
@@ -246,10 +246,11 @@
   task check_counters();
     int addresses[$];
     int values[$];
-    for (int i = 0; i < 10; i++)
+    for (int i = 0; i <= REGISTER_COUNT; i++)
       addresses.push_back(i);
+    addresses.push_back(10'h3FF);
     ring_reads(OP_READ_REG, addresses, values);
-    if (values.size() != 10)
+    if (values.size() != addresses.size())
       return;
 
     if (values[REG_STATUS][15] != 1'b1 || values[REG_STATUS][13:12] != 2'b00)
@@ -270,9 +271,28 @@
       if (values[i] != (board.tally[i] & 16'hFFFF))
         fail($sformatf("counter %0d reads %0d, expected %0d", i, values[i], board.tally[i] & 16'hFFFF));
     end
-    $display("counters: rx %0d tx %0d runt %0d oversize %0d pass %0d acks %0d in %0d out %0d, window %0d",
+
+    // Both soft resets keep the count, and a frame compressed again after RESET_CORE leaves
+    // fout once, so the count is exact after every kind of reset.
+    if (values[REG_EXPANDED_FRAMES] != (board.tally[REG_EXPANDED_FRAMES] & 16'hFFFF))
+      fail($sformatf("EXPANDED_FRAMES reads %0d, %0d frames at fout were longer than their copies",
+                     values[REG_EXPANDED_FRAMES], board.tally[REG_EXPANDED_FRAMES] & 16'hFFFF));
+    for (int i = REGISTER_COUNT; i < addresses.size(); i++)
+      if (values[i] != 0)
+        fail($sformatf("unused register %03x reads %04x", addresses[i], values[i]));
+
+    $display("counters: rx %0d tx %0d runt %0d oversize %0d pass %0d acks %0d in %0d out %0d expanded %0d, window %0d",
              values[2], values[3], values[4], values[5], values[6], values[7], values[8], values[9],
-             values[REG_WINDOW]);
+             values[REG_EXPANDED_FRAMES], values[REG_WINDOW]);
+  endtask
+
+  // EXPANDED_FRAMES against the frames seen at fout since rst_n, with no frame in flight
+  task check_expanded(string when);
+    int value;
+    read_register(REG_EXPANDED_FRAMES, value);
+    if (value != (board.tally[REG_EXPANDED_FRAMES] & 16'hFFFF))
+      fail($sformatf("EXPANDED_FRAMES reads %0d %s, %0d frames at fout were longer than their copies",
+                     value, when, board.tally[REG_EXPANDED_FRAMES] & 16'hFFFF));
   endtask
 
   // Each DLCI of the run against READ_DLCI: enable, reset state, wrap flag and sequence
@@ -325,6 +345,9 @@
              board.run_stats.longest_match, board.run_stats.farthest_offset, board.run_stats.far_matches);
     $display("memory: %0d reads, %0d writes, %0d calibration writes",
              memory.total_reads, memory.total_writes, memory.calibration_writes);
+    $display("copy length: %0d compressed frames longer than their copies, %0d not; within %0d bytes, %0d over and %0d at or under (margins %s)",
+             board.expanded_seen, board.compact_seen, NEAR_COPY, board.near_over, board.near_under,
+             margin_list());
     if (error_count == 0)
       $display("BENCH PASS");
     else
@@ -332,6 +355,14 @@
     $finish;
   endtask
 
+  function string margin_list();
+    string text;
+    text = $sformatf("%0d:%0d", -NEAR_COPY, board.margins[0]);
+    for (int i = 1; i < $size(board.margins); i++)
+      text = {text, $sformatf(" %0d:%0d", i - NEAR_COPY, board.margins[i])};
+    return text;
+  endfunction
+
   // A run that cannot go on ends at once, which keeps failing runs short.
   function void abort_run(string message);
     fail(message);
@@ -345,9 +376,19 @@
     pulse_rst_n();
     ring_command(OP_NOP, 0);
     wait_ready();
+    expect_cleared();
     enable_all(enables);
   endtask
 
+  // The first command once the chip is ready after rst_n reads EXPANDED_FRAMES. The runs offer
+  // no frame through rst_n that could expand, so the count must be 0.
+  task expect_cleared();
+    int value;
+    read_register(REG_EXPANDED_FRAMES, value);
+    if (value != 0)
+      fail($sformatf("EXPANDED_FRAMES reads %0d after rst_n", value));
+  endtask
+
   task enable_all(int dlcis[$]);
     int opcodes[$];
     int addresses[$] = dlcis;
diff -ruN a/tb/chip_runs.svh b/tb/chip_runs.svh
--- a/tb/chip_runs.svh
+++ b/tb/chip_runs.svh
@@ -48,6 +48,84 @@
     fail($sformatf("frame %0d: no token covers byte %0d", item.id, last));
   endfunction
 
+  // Frames near the length of their copy
+  // A frame of distinct bytes and then a run of one more byte codes as a literal for each
+  // distinct byte and for the run's first, one match of offset 1 and the end marker, so its
+  // length is known before it is sent. The frames go back to back after an ENABLE. The bytes
+  // of each frame step by an odd amount of its own (mod 256) up to the run, each run has a
+  // byte of its own, and each frame starts an even, nonzero step from the byte before it. No
+  // two bytes in a row therefore come twice in the DLCI's history, and the run's match is the
+  // only one.
+
+  function int length_code_bits(int length);
+    if (length <= 4)
+      return 2;
+    if (length <= 7)
+      return 4;
+    return 8 + 4 * ((length - 8) / 15);
+  endfunction
+
+  // A payload whose compressed frame is margin bytes longer than its copy. previous is the
+  // DLCI's last byte, or -1 after a reset, and run_bytes holds the bytes of earlier runs.
+  function byte_queue margin_payload(int margin, int step, int previous, ref int run_bytes[$]);
+    byte_queue payload;
+    int run;
+    int stream;
+    int first;
+    int value;
+    for (int attempt = 0; attempt < 50; attempt++) begin
+      run = random_range(8, 40);
+      for (int distinct = 0; distinct < 255; distinct++) begin
+        stream = (9 * distinct + 9 + 9 + length_code_bits(run) + 9 + 7) / 8;
+        if (stream + 6 - (distinct + run + 1 + 2) != margin)
+          continue;
+        for (int tries = 0; tries < 1000; tries++) begin
+          first = previous < 0 ? random_range(0, 255) : (previous + 2 * random_range(1, 127)) % 256;
+          value = (first + distinct * step) % 256;
+          if (!(value inside {run_bytes}))
+            break;
+        end
+        if (value inside {run_bytes})
+          break;
+        run_bytes.push_back(value);
+        for (int i = 0; i < distinct; i++)
+          payload.push_back(byte'(first + i * step));
+        return join_bytes(payload, repeat_byte(byte'(value), run + 1));
+      end
+    end
+    fail($sformatf("no payload gives a margin of %0d bytes", margin));
+    return random_payload(1);
+  endfunction
+
+  // One frame at each margin from NEAR_COPY bytes under to NEAR_COPY bytes over the copy
+  // length, each of which must come out at its margin
+  task copy_margins(int dlci);
+    int earlier[2 * NEAR_COPY + 1];
+    int steps[$];
+    int run_bytes[$];
+    int step;
+    int previous = -1;
+    byte_queue payload;
+
+    wait_idle();
+    earlier = board.margins;
+    ring_command(OP_ENABLE, dlci);
+    for (int margin = -NEAR_COPY; margin <= NEAR_COPY; margin++) begin
+      do
+        step = 2 * random_range(0, 127) + 1;
+      while (step inside {steps});
+      steps.push_back(step);
+      payload = margin_payload(margin, step, previous, run_bytes);
+      previous = payload[payload.size() - 1];
+      send_frame(dlci, payload);
+    end
+    wait_idle();
+    foreach (earlier[i])
+      if (board.margins[i] != earlier[i] + 1)
+        fail($sformatf("%0d frames came out %0d bytes from their copy length, 1 was sent",
+                       board.margins[i] - earlier[i], i - NEAR_COPY));
+  endtask
+
   task set_framer(int gap_percent, int ready_percent);
     board_framer.gap_percent = gap_percent;
     board_framer.ready_percent = ready_percent;
@@ -120,6 +198,7 @@
     cycles = (board.output_starts[board.output_starts.size() - 1] - board.output_starts[first])
              / intervals / core_period;
     $display("FIGURE frame_cycles %0d", int'(cycles + 0.5));
+    copy_margins(dlcis[0]);
   endtask
 
   // A frame waits through rst_n and enters in the first cycle that fin_ready
@@ -137,11 +216,13 @@
     byte_queue reuse;
 
     begin_rst_n();
-    send_frame(5, text_payload(40));
+    payload = text_payload(20);
+    send_frame(5, join_bytes(payload, payload));
     end_rst_n();
     ring_command(OP_NOP, 0);
     ring_command(OP_ENABLE, 5);
     wait_ready();
+    expect_cleared();
     read_register(REG_WINDOW, window);
     $display("window depth %0d bytes", window);
     if (window < 64 || window > 192) begin
@@ -170,6 +251,7 @@
     end
     wait_idle();
     set_framer(0, 100);
+    copy_margins(5);
   endtask
 
   // Runs of equal bytes, repeats at 7-bit and 11-bit offsets, a 1,597-byte run
@@ -216,6 +298,7 @@
 
     far_repeats(30, 20);
     hash_edges(40);
+    copy_margins(10);
   endtask
 
   // Sequence numbers, history wrap and far offsets on one DLCI: 257 frames check every sequence
@@ -261,6 +344,7 @@
     end
 
     window_edges(3);
+    copy_margins(3);
   endtask
 
   // Window edges after a reset request, at several fills f. The next frame copies the W - 1
@@ -441,6 +525,8 @@
     int tickets[$];
     int calibrations = memory.calibration_writes;
     realtime start = $realtime;
+    int expanded_before = board.tally[REG_EXPANDED_FRAMES];
+    int expanded = -1;
 
     for (int i = 0; i < 6; i++)
       send_frame(1, text_payload(600));
@@ -465,12 +551,20 @@
       ring_complete(tickets[i], opcodes[i], addresses[i]);
       if (last_response[28:27] != 2'b00 || !last_response[31])
         fail($sformatf("ring response %08x to a quiet command shows a side in reset", last_response));
-      if (i > 0 && (opcodes[i - 1] >= 8 || (opcodes[i - 1] == OP_READ_REG && addresses[i - 1] >= 10))
+      if (i > 0 && opcodes[i - 1] == OP_READ_REG && addresses[i - 1] == REG_EXPANDED_FRAMES)
+        expanded = last_response[15:0];
+      if (i > 0 && (opcodes[i - 1] >= 8 || (opcodes[i - 1] == OP_READ_REG && addresses[i - 1] > REG_EXPANDED_FRAMES))
           && last_response[15:0] != 16'h0000)
         fail($sformatf("ring response %08x: opcode %0d at %03x should read 0", last_response,
                        opcodes[i - 1], addresses[i - 1]));
     end
     wait_idle();
+
+    // The count may move while the frames are in flight, but only by the frames among them
+    // that expand.
+    if (expanded < expanded_before || expanded > board.tally[REG_EXPANDED_FRAMES])
+      fail($sformatf("EXPANDED_FRAMES read %0d while frames flowed, %0d before them and %0d after",
+                     expanded, expanded_before, board.tally[REG_EXPANDED_FRAMES]));
     if (last_ready_low_run >= start)
       fail("fin_ready dropped for 8 cycles while only quiet commands were loaded");
     if (memory.calibration_writes != calibrations)
@@ -516,6 +610,7 @@
     send_frame(1, text_payload(60));
     wait_idle();
     set_framer(0, 100);
+    copy_margins(2);
   endtask
 
   // FRF.9 reset requests against each state of a DLCI's context: idle in memory, loading,
@@ -578,6 +673,7 @@
     send_frame(66, text_payload(80));
     send_frame(66, text_payload(80));
     wait_idle();
+    copy_margins(66);
   endtask
 
   // Frame-side resets: mid-input, mid-input with the next frame offered at once, mid-output
@@ -636,6 +732,7 @@
     wait_idle();
     set_framer(0, 100);
     send_frame(70, text_payload(100));
+    copy_margins(71);
   endtask
 
   // Core-side resets: mid-compression, mid-drain (DLCIs that were not resident keep their
@@ -650,13 +747,16 @@
     foreach (enables[i])
       send_frame(enables[i], text_payload(200));
     wait_idle();
+    copy_margins(80);
+    check_expanded("before RESET_CORE");
 
-    // mid-compression of a long frame
-    send_frame(83, text_payload(1598));
+    // mid-compression of a long frame, which expands and must be counted once
+    send_frame(83, random_payload(1598));
     command_on_trigger(OP_RESET_CORE, 0, TRIGGER_LOAD_END, 83);
     expect_reset_of_resident(83, 1);
     wait_ready();
     wait_idle();
+    check_expanded("after RESET_CORE");
 
     // mid-drain
     send_frame(84, text_payload(300));
@@ -701,26 +801,35 @@
   // together with each soft reset
 
   task traffic_burst(int dlcis[$], int frames);
-    for (int i = 0; i < frames; i++)
-      send_frame(dlcis[random_range(0, dlcis.size() - 1)], text_payload(random_range(60, 400)));
+    int dlci;
+    for (int i = 0; i < frames; i++) begin
+      dlci = dlcis[random_range(0, dlcis.size() - 1)];
+      if (random_chance(25))
+        send_frame(dlci, random_payload(random_range(20, 200)));
+      else
+        send_frame(dlci, text_payload(random_range(60, 400)));
+    end
   endtask
 
   task restart_after_rst_n(int dlcis[$]);
     ring_command(OP_NOP, 0);
     ring_command(OP_ENABLE, dlcis[0]);
     wait_ready();
+    expect_cleared();
     enable_all(dlcis[1:$]);
   endtask
 
   task test_chip_reset();
     int dlcis[$] = '{90, 91, 92};
+    byte_queue payload;
     start_chip(dlcis);
 
     for (int round = 0; round < 4; round++) begin
       traffic_burst(dlcis, 4);
       wait_ns(random_range(2000, 40000) + round * 1.37);
       begin_rst_n();
-      send_frame(dlcis[0], text_payload(80));
+      payload = text_payload(40);
+      send_frame(dlcis[0], join_bytes(payload, payload));
       end_rst_n();
       restart_after_rst_n(dlcis);
     end
@@ -750,6 +859,7 @@
     pulse_rst_n();
     restart_after_rst_n(dlcis);
     traffic_burst(dlcis, 3);
+    copy_margins(dlcis[1]);
   endtask
 
   // Read capture across the whole phase range of the board's clock return, with rst_n and
@@ -791,9 +901,10 @@
       second = join_bytes(second, text_payload(60));
 
       send_frame(dlcis[0], first);
+      // one frame that expands, so that the count is not 0 at the next rst_n
       foreach (dlcis[j])
         if (j > 0)
-          send_frame(dlcis[j], text_payload(120));
+          send_frame(dlcis[j], j == 1 ? random_payload(120) : text_payload(120));
       reads = memory.reads_of[100];
       item = send_tracked(100, second);
       wait_idle();
@@ -805,6 +916,7 @@
       $display("board delay %.1f ns: %0d frames checked, %0d words of DLCI 100 read back",
                delays[i], board.frames_checked, memory.reads_of[100] - reads);
     end
+    copy_margins(100);
   endtask
 
   // Random mix of frames, ring commands and soft resets
@@ -878,6 +990,7 @@
       wait_ns(1000.0);
     wait_idle();
     set_framer(0, 100);
+    copy_margins(pool[0]);
   endtask
 
   task run(string name);
diff -ruN a/tb/demmin_scoreboard.sv b/tb/demmin_scoreboard.sv
--- a/tb/demmin_scoreboard.sv
+++ b/tb/demmin_scoreboard.sv
@@ -15,6 +15,11 @@
   localparam int REG_RESET_ACKS = 7;
   localparam int REG_IN_BYTES = 8;
   localparam int REG_OUT_BYTES = 9;
+  localparam int REG_EXPANDED_FRAMES = 10;
+  localparam int REGISTER_COUNT = 11;
+
+  // Compressed frames within this many bytes of their copy's length are counted by margin
+  localparam int NEAR_COPY = 4;
 
   // Time allowed for a ring command once the chip is ready, and for a frame-side reset to
   // act after its command, with margin.
@@ -79,7 +84,12 @@
     realtime   frame_reset_loads[$];
     realtime   output_starts[$];
     int        recent_dlcis[$];
-    int        tally [10];
+    int        tally [REGISTER_COUNT];
+    int        expanded_seen;
+    int        compact_seen;
+    int        near_over;
+    int        near_under;
+    int        margins [2 * NEAR_COPY + 1];
     int        lost_frames;
     int        resent_frames;
     int        frames_checked;
@@ -112,6 +122,12 @@
       resent_frames = 0;
       frames_checked = 0;
       longest_output = 0;
+      expanded_seen = 0;
+      compact_seen = 0;
+      near_over = 0;
+      near_under = 0;
+      foreach (margins[i])
+        margins[i] = 0;
       overrun_allowed = 0;
       verbose = 0;
       core_period = 10.0;
@@ -318,6 +334,7 @@
             end else begin
               tally[REG_IN_BYTES] += verdict.payload_bytes;
               tally[REG_OUT_BYTES] += verdict.stream_bytes;
+              note_copy_margin(verdict);
               if (verdict.acknowledged)
                 tally[REG_RESET_ACKS]++;
               run_stats.add(verdict.stats);
@@ -347,6 +364,25 @@
       return reason;
     endfunction
 
+    // A compressed frame expands when its LZS bytes and 6 header bytes exceed its payload and
+    // 2 address bytes, the length it would have as a copy.
+    function void note_copy_margin(frame_verdict verdict);
+      int margin = (verdict.stream_bytes + 6) - (verdict.payload_bytes + 2);
+      if (margin > 0) begin
+        tally[REG_EXPANDED_FRAMES]++;
+        expanded_seen++;
+      end else begin
+        compact_seen++;
+      end
+      if (margin >= -NEAR_COPY && margin <= NEAR_COPY) begin
+        margins[margin + NEAR_COPY]++;
+        if (margin > 0)
+          near_over++;
+        else
+          near_under++;
+      end
+    endfunction
+
     function void push_job(int kind, int dlci);
       token_job job = new(kind, dlci);
       token_jobs.push_back(job);
