diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -80,15 +80,23 @@
        those before and after the frames in flight
    * - ``reset_requests``
      - ``RESET_REQ`` against a context idle in memory, loading, active and draining;
-       ``ENABLE`` of an enabled DLCI; a request on a disabled DLCI
+       ``ENABLE`` of an enabled DLCI; a request on a disabled DLCI; after an R = 1 frame, a
+       1,500-byte random frame with ``ENABLE`` loaded about 2 us after its last byte and
+       ``READ_DLCI`` in the next ring word, both before the frame leaves
      - ``READ_DLCI`` shows the pending reset; a request that finished during the load gives
-       that frame R = 1
+       that frame R = 1; the read after the ``ENABLE`` gives the state of the order that the
+       frame shows (0xA002 when it leaves with R = 0 and sequence 1), and the run fails if the
+       ``ENABLE`` did not come after the frame's activation
    * - ``frame_reset``
      - ``RESET_FRAME`` mid-input, mid-input with the next frame offered in the first cycle after
-       the reset, mid-output and from a random start (R3)
+       the reset, mid-output and from a random start (R3); then frames of 30 to 59 bytes whose
+       last byte is held back and offered at a range of delays after the load, up to the
+       first edge with ``fin_ready`` at 0
      - ``fin_ready`` drops after each ``RESET_FRAME``; a 1,600-byte input frame cut at 300 to
        500 bytes is lost; an output frame cut at 400 bytes is sent again; at a random start the
-       cut input frame is lost whole or delivered whole
+       cut input frame is lost whole or delivered whole; a frame whose last byte was taken
+       before the first edge with ``fin_ready`` at 0 comes out whole and counts in
+       ``RX_FRAMES``, and the trials must reach the last two edges before that one
    * - ``core_reset``
      - ``RESET_CORE`` mid-compression of a 1,600-byte random frame, which expands, then
        mid-drain, mid-load and from a random start (R3)
@@ -144,6 +152,12 @@
 register, and a frame compressed again after ``RESET_CORE`` or sent again after
 ``RESET_FRAME`` leaves fout once, so the comparison at the end is exact in every run.
 
+The last-byte trials of ``frame_reset`` count edges from the first edge at which ``fin_ready``
+is 0 for the reset, so edge -1 is the last one before it. The time from the load to that edge
+depends on synchronizer phases, so each trial aims at its edge from the fall that the trial
+before it measured, and the run prints how many trials reached each edge. A byte still held
+back when ``fin_ready`` falls is given up, and its frame is lost with the reset.
+
 The twelve runs of ``make bench`` also read ``EXPANDED_FRAMES`` in the first ring command once
 the chip is ready after each ``rst_n``, and it must be 0 there. A frame that waits through
 ``rst_n`` repeats its first half and cannot expand, so the read holds whether or not that frame
diff -ruN a/tb/bench_helpers.svh b/tb/bench_helpers.svh
--- a/tb/bench_helpers.svh
+++ b/tb/bench_helpers.svh
@@ -38,6 +38,25 @@
       ring_complete(tickets[i], opcodes[i], addresses[i]);
   endtask
 
+  // Posts a command on an idle ring just after a ring_clk edge. The master sees it at the next
+  // edge and shifts it over 32 more, so the load comes 34 edges after the one waited for.
+  task post_at_edge(int opcode, int address, output int ticket, output realtime load_time);
+    while (ring.done_count != ring.posted)
+      #(ring_period / 4);
+    #(ring_period * 2);
+    @(posedge ring_clk);
+    load_time = $realtime + 34 * ring_period;
+    #30.0;
+    ticket = ring.post(command_word(opcode, address));
+  endtask
+
+  task complete_at_edge(int ticket, int opcode, realtime load_time);
+    ring_complete(ticket, opcode, 0);
+    if (ring.load_times[ticket] - load_time > 1.0 || load_time - ring.load_times[ticket] > 1.0)
+      fail($sformatf("ring command loaded at %.1f ns, placed at %.1f ns",
+                     ring.load_times[ticket], load_time));
+  endtask
+
   task wait_ready(realtime limit = 100000.0);
     realtime start = $realtime;
     do begin
diff -ruN a/tb/chip_runs.svh b/tb/chip_runs.svh
--- a/tb/chip_runs.svh
+++ b/tb/chip_runs.svh
@@ -613,6 +613,78 @@
     copy_margins(2);
   endtask
 
+  // READ_DLCI against a frame of the same DLCI
+  // After an R = 1 frame (sequence 0), a 1,500-byte random frame goes in. ENABLE is loaded
+  // about 2 us after its last byte and READ_DLCI in the next ring word, both before the frame
+  // leaves, and the frame's header shows whether the ENABLE came before or after its
+  // activation. The read must give the state of that order.
+  task read_during_frame(int dlci);
+    frame_item item;
+    frame_item sent_out;
+    int ticket;
+    int tickets[$];
+    int value;
+    int sequence_number;
+    bit acknowledged;
+    realtime load_time;
+    realtime read_time;
+
+    ring_command(OP_ENABLE, dlci);
+    ring_command(OP_NOP, 0);
+    send_frame(dlci, text_payload(98));
+    wait_idle();
+
+    item = send_tracked(dlci, random_payload(1498));
+    while (item.first_time == 0)
+      #(frame_period);
+    // post_at_edge loads about 36.5 ring cycles after it is called
+    wait_ns(item.first_time + (item.data.size() - 1) * frame_period + 2000.0 - 36.5 * ring_period
+            - $realtime);
+    post_at_edge(OP_ENABLE, dlci, ticket, load_time);
+    tickets.push_back(ring.post(command_word(OP_READ_DLCI, dlci)));
+    tickets.push_back(ring.post(command_word(OP_NOP, 0)));
+    complete_at_edge(ticket, OP_ENABLE, load_time);
+    ring_complete(tickets[0], OP_READ_DLCI, dlci);
+    read_time = last_load_time;
+    ring_complete(tickets[1], OP_NOP, 0);
+    value = last_response[15:0];
+    if (last_response[25:16] != 10'(dlci))
+      fail($sformatf("ring response %08x to a READ_DLCI of %0d", last_response, dlci));
+    wait_idle();
+
+    if (!board.outputs.exists(item.id)) begin
+      fail($sformatf("READ_DLCI during a frame: frame %0d did not come out", item.id));
+      return;
+    end
+    sent_out = board.outputs[item.id];
+    acknowledged = sent_out.data[4][6];
+    sequence_number = sent_out.data[5];
+    $display("READ_DLCI during a frame: ENABLE %.0f ns after the last byte in, READ_DLCI %.0f ns before the first byte out, frame R = %0d sequence %0d, read %04x",
+             load_time - item.last_time, sent_out.first_time - read_time, acknowledged,
+             sequence_number, value);
+    if (read_time >= sent_out.first_time) begin
+      fail("READ_DLCI during a frame: the read was loaded after the frame's first output byte");
+    end else if (!acknowledged && sequence_number == 1) begin
+      // ENABLE after the activation: enabled, reset pending, sequence 2 stored
+      if (value != 16'hA002)
+        fail($sformatf("DLCI %0d reads %04x after an ENABLE that came after its frame's activation (R = 0, sequence 1), a002 expected",
+                       dlci, value));
+    end else if (acknowledged && sequence_number == 0) begin
+      // ENABLE before the activation: a001 before it, 8001 after it
+      if (value != 16'hA001 && value != 16'h8001)
+        fail($sformatf("DLCI %0d reads %04x after an ENABLE that came before its frame's activation (R = 1, sequence 0), a001 or 8001 expected",
+                       dlci, value));
+      fail("READ_DLCI during a frame: the ENABLE applied before the frame's activation, so the read was not tested");
+    end else begin
+      fail($sformatf("READ_DLCI during a frame: frame left with R = %0d and sequence %0d", acknowledged,
+                     sequence_number));
+    end
+
+    // the ENABLE is still pending for the next frame
+    send_frame(dlci, text_payload(98));
+    wait_idle();
+  endtask
+
   // FRF.9 reset requests against each state of a DLCI's context: idle in memory, loading,
   // active and draining, plus ENABLE of an enabled DLCI and a request on a disabled one
 
@@ -673,9 +745,111 @@
     send_frame(66, text_payload(80));
     send_frame(66, text_payload(80));
     wait_idle();
+
+    // READ_DLCI while a frame is compressed, with an ENABLE between activation and read
+    read_during_frame(60);
     copy_margins(66);
   endtask
 
+  // Last byte at a frame-side reset
+  // A frame of DLCI 70 goes in but for its last byte, which is offered delay ns after the
+  // RESET_FRAME load. The edge that took it is counted from the first edge with fin_ready at 0,
+  // so -1 is the last edge before fin_ready fell, and 0 stands for a byte still on offer then.
+  // That byte is given up, and its frame is lost with the reset. fall returns the time from the
+  // load to the first edge with fin_ready at 0.
+  task last_byte_trial(realtime delay, inout int received, output int taken_edge,
+                       output realtime fall);
+    frame_item item;
+    int ticket;
+    int lost = board.lost_frames;
+    int counted = received;
+    realtime load_time;
+    realtime start;
+
+    board_framer.hold_last = 1;
+    item = send_tracked(70, text_payload(random_range(28, 57)));
+    while (board_framer.sending != item || board_framer.send_position < item.data.size() - 1)
+      #(frame_period);
+    post_at_edge(OP_RESET_FRAME, 0, ticket, load_time);
+    wait_ns(load_time + delay - $realtime);
+    board_framer.hold_last = 0;
+
+    // fin_ready stays low for 16 cycles or more, so eight low edges mark the reset.
+    start = $realtime;
+    while (last_ready_low_run < load_time && $realtime - start < 10000.0)
+      #(frame_period);
+    if (last_ready_low_run < load_time)
+      abort_run("fin_ready did not drop for a frame-side reset after RESET_FRAME");
+    fall = last_ready_low_run - load_time;
+    if (item.last_time == 0) begin
+      board_framer.abandon();
+      taken_edge = 0;
+    end else begin
+      taken_edge = int'((item.last_time - last_ready_low_run) / frame_period);
+    end
+    complete_at_edge(ticket, OP_RESET_FRAME, load_time);
+    wait_ready();
+    wait_idle();
+    read_register(REG_RX_FRAMES, received);
+    if (board.verbose)
+      $display("last byte offered %.1f ns after RESET_FRAME, taken at edge %0d, fin_ready low %.1f ns after the load",
+               delay, taken_edge, fall);
+
+    if (taken_edge == 0) begin
+      if (received != counted)
+        fail($sformatf("RX_FRAMES rose by %0d for a frame cut by RESET_FRAME before its last byte",
+                       (received - counted) & 16'hFFFF));
+    end else if (board.lost_frames != lost || !board.outputs.exists(item.id)) begin
+      fail($sformatf("frame %0d of %0d bytes lost to RESET_FRAME, last byte taken at edge %0d from the fall of fin_ready (RX_FRAMES rose by %0d)",
+                     item.id, item.data.size(), taken_edge, (received - counted) & 16'hFFFF));
+    end else if (received != ((counted + 1) & 16'hFFFF)) begin
+      fail($sformatf("RX_FRAMES rose by %0d for frame %0d, last byte taken at edge %0d from the fall of fin_ready",
+                     (received - counted) & 16'hFFFF, item.id, taken_edge));
+    end
+  endtask
+
+  // A frame whose last byte is taken before fin_ready falls is complete in the input buffer,
+  // and the reset must keep it. The time from the load to the fall depends on synchronizer
+  // phases, so the trials aim at each edge from the one measured last and count the edges
+  // reached. Edges -1 and -2 must be reached.
+  task last_byte_sweep();
+    int hits [int];
+    int received;
+    int taken_edge;
+    int lowest;
+    int trials;
+    realtime fall;
+    string line = "";
+
+    wait_idle();
+    read_register(REG_RX_FRAMES, received);
+    last_byte_trial(0.0, received, taken_edge, fall);
+    hits[taken_edge] = 1;
+    lowest = taken_edge;
+    trials = 1;
+    for (int aim = -4; aim <= 0; aim++)
+      for (int attempt = 0; attempt < 6; attempt++) begin
+        if (attempt > 0 && (aim < -2 || aim == 0 || hits.exists(aim)))
+          break;
+        // The framer drives a byte 3 ns after an edge and the chip takes it at the next, so
+        // the release is placed mid-cycle before the drive that leads to the edge aimed at.
+        last_byte_trial(fall + (aim - 1.5) * frame_period + board_framer.drive_delay, received,
+                        taken_edge, fall);
+        trials++;
+        if (!hits.exists(taken_edge))
+          hits[taken_edge] = 0;
+        hits[taken_edge]++;
+        if (taken_edge < lowest)
+          lowest = taken_edge;
+      end
+
+    for (int taken = lowest; taken <= 0; taken++)
+      line = {line, $sformatf(" %0d:%0d", taken, hits.exists(taken) ? hits[taken] : 0)};
+    $display("last byte at RESET_FRAME: %0d trials, edges reached%s", trials, line);
+    if (!hits.exists(-1) || !hits.exists(-2))
+      fail("last byte at RESET_FRAME: the trials did not reach both edges before fin_ready fell");
+  endtask
+
   // Frame-side resets: mid-input, mid-input with the next frame offered at once, mid-output
   // and from a random start
 
@@ -732,6 +906,9 @@
     wait_idle();
     set_framer(0, 100);
     send_frame(70, text_payload(100));
+
+    // last byte taken at the edges before fin_ready falls
+    last_byte_sweep();
     copy_margins(71);
   endtask
 
diff -ruN a/tb/demmin_scoreboard.sv b/tb/demmin_scoreboard.sv
--- a/tb/demmin_scoreboard.sv
+++ b/tb/demmin_scoreboard.sv
@@ -100,6 +100,7 @@
     realtime   last_soft_reset;
     lzs_stats  run_stats;
     lzs_stats  frame_tokens [int];
+    frame_item outputs [int];
     bit        verbose;
     realtime   core_period;
     int        window;
@@ -542,6 +543,7 @@
       end
 
       sent = expected.pop_front();
+      outputs[sent.id] = received;
       frames_checked++;
       if (verbose)
         $display("%.1f ns: frame %0d DLCI %0d in %.1f to %.1f, out %.1f, %0d bytes, header %02x %02x",
diff -ruN a/tb/framer.sv b/tb/framer.sv
--- a/tb/framer.sv
+++ b/tb/framer.sv
@@ -25,6 +25,9 @@
   int gap_percent = 0;
   int ready_percent = 100;
 
+  // While set, the last byte of a frame is held back and fin_valid stays low before it.
+  bit hold_last = 0;
+
   frame_source source = new;
   bench_observer board = null;
 
@@ -166,7 +169,8 @@
           source.current = sending;
           send_position = 0;
         end
-        if (sending != null && !random_chance(gap_percent))
+        if (sending != null && !random_chance(gap_percent)
+            && !(hold_last && send_position == sending.data.size() - 1))
           drive_byte();
         else
           drive_idle();
diff -ruN a/tb/reset_runs.svh b/tb/reset_runs.svh
--- a/tb/reset_runs.svh
+++ b/tb/reset_runs.svh
@@ -334,25 +334,6 @@
     seen = reset_falls[net] != falls_before;
   endtask
 
-  // Posts a command on an idle ring just after a ring_clk edge. The master sees it at the next
-  // edge and shifts it over 32 more, so the load comes 34 edges after the one waited for.
-  task post_at_edge(int opcode, int address, output int ticket, output realtime load_time);
-    while (ring.done_count != ring.posted)
-      #(ring_period / 4);
-    #(ring_period * 2);
-    @(posedge ring_clk);
-    load_time = $realtime + 34 * ring_period;
-    #30.0;
-    ticket = ring.post(command_word(opcode, address));
-  endtask
-
-  task complete_at_edge(int ticket, int opcode, realtime load_time);
-    ring_complete(ticket, opcode, 0);
-    if (ring.load_times[ticket] - load_time > 1.0 || load_time - ring.load_times[ticket] > 1.0)
-      fail($sformatf("ring command loaded at %.1f ns, the sweep placed it at %.1f ns",
-                     ring.load_times[ticket], load_time));
-  endtask
-
   // The resident DLCI's first frame that enters after a core-side reset must carry R = 1.
   function void expect_resync(int dlci, realtime load_time);
     board.models[dlci].reset_due = 1;
