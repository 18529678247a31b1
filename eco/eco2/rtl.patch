--- a/rtl/core/clock_reset.v
+++ b/rtl/core/clock_reset.v
@@ -2,7 +2,9 @@
 // rst_n clears every domain at once and each domain leaves it through its own reset_sync. A soft reset request from
 // the ring starts a sequencer in core_clk, which hands it to the frame_clk or mem_fb_clk sequencer by a toggle. Each
 // domain's soft reset comes from a flop of that domain for 16 cycles, so it asserts and releases on its own clock
-// edge. In test mode every clock is core_clk's pad, every reset is the rst_n pad and soft resets are ignored.
+// edge. The frame-side reset first stops fin_ready and asserts three frame_clk edges later, once the last byte taken
+// has been committed. In test mode every clock is core_clk's pad, every reset is the rst_n pad and soft resets are
+// ignored.
 module clock_reset (
   input      core_clk_pad,
   input      frame_clk_pad,
@@ -27,7 +29,8 @@
   input      frame_reset_req,
   input      core_reset_req,
   output reg frame_in_reset,
-  output reg core_in_reset
+  output reg core_in_reset,
+  output     frame_hold
 );
 
   // clock selection
@@ -193,10 +196,14 @@
   wire      frame_request_sync;
   reg       frame_acknowledge;
   reg       frame_active;
-  reg [3:0] frame_count;
+  reg [4:0] frame_count;
   reg       frame_rst_q;
   wire      frame_start = ~frame_active & (frame_request_sync != frame_acknowledge);
-  wire      frame_done = frame_active & (frame_count == 4'd0);
+  wire      frame_done = frame_active & (frame_count == 5'd0);
+
+  // A byte taken at the edge that stops fin_ready reaches the input buffer's committed pointer two edges later,
+  // so the reset waits a third edge. It is then held for 16 cycles, as before the delay was added.
+  assign frame_hold = frame_start | frame_active;
 
   sync_bit u_frame_request_sync (
     .clk(frame_clk),
@@ -209,19 +216,19 @@
     if (!frame_hard_rst_n) begin
       frame_acknowledge <= 1'b0;
       frame_active <= 1'b0;
-      frame_count <= 4'd0;
+      frame_count <= 5'd0;
       frame_rst_q <= 1'b0;
     end else begin
       if (frame_start) begin
         frame_active <= 1'b1;
-        frame_count <= 4'd15;
+        frame_count <= 5'd18;
       end else if (frame_done) begin
         frame_active <= 1'b0;
         frame_acknowledge <= ~frame_acknowledge;
-      end else if (frame_count != 4'd0) begin
-        frame_count <= frame_count - 4'd1;
+      end else if (frame_count != 5'd0) begin
+        frame_count <= frame_count - 5'd1;
       end
-      frame_rst_q <= ~(frame_start | (frame_active & ~frame_done));
+      frame_rst_q <= ~(frame_active & (frame_count <= 5'd16) & ~frame_done);
     end
   end
 
--- a/rtl/core/context_manager.v
+++ b/rtl/core/context_manager.v
@@ -3,7 +3,8 @@
 // active, loading, draining or free. One context request is taken after each activation and decided
 // against the roles the frame will meet: keep the active slot, revive a draining slot, or load (or
 // clear) a free slot. A sequencer runs one tag or directory job at a time (write-backs, look-ups and
-// ring commands), so a job never sees a tag that another job has half changed.
+// ring commands), so a job never sees a tag that another job has half changed. A frame's activation
+// advances its tag's sequence number and takes the reset state, and its commit the history position.
 module context_manager (
   input             clk,
   input             rst_n,
@@ -144,10 +145,7 @@
   reg  [2:0]   frame_slot;
   reg          frame_passthrough;
   reg          frame_reset;
-  reg  [7:0]   frame_seq;
   reg  [10:0]  frame_payload;
-  reg          ack_request;
-  reg          ack_resync;
 
   // Per-slot views
   wire [2:0]   tag_valid;
@@ -284,14 +282,14 @@
   // next compressed frame starts from an empty history anyway.
   assign release_skip = ~tag_enable | tag_request | tag_resync;
 
-  // Commit
+  // Tag changes of the frame: activation, then commit
   wire       commit;
+  wire [2:0] activate_slots;
   wire [2:0] commit_slots;
-  wire       cmd_sets_request;
 
   assign commit = frame_running & ctl_done;
+  assign activate_slots = (activate & ~passthrough_next) ? frame_slot_next : 3'b000;
   assign commit_slots = (commit & ~frame_passthrough) ? frame_slot : 3'b000;
-  assign cmd_sets_request = (dlci_cmd_op == CMD_ENABLE) | (dlci_cmd_op == CMD_RESET_REQ);
 
   // Tag registers
   // After a core-side reset every resident tag gets a resynchronization pending. The fixup repeats
@@ -331,12 +329,15 @@
             tag_next[VALID] = 1'b0;
             update = 1'b1;
           end
+          if (activate_slots[slot]) begin
+            tag_next[7:0] = seq_next + 8'd1;
+            tag_next[REQUEST] = 1'b0;
+            tag_next[RESYNC] = 1'b0;
+            update = 1'b1;
+          end
           if (commit_slots[slot]) begin
-            tag_next[7:0] = frame_seq + 8'd1;
             tag_next[WPOS_HIGH:WPOS_LOW] = ctl_wpos_out;
             tag_next[WRAPPED] = ctl_fill_out[11];
-            tag_next[REQUEST] = tag_q[REQUEST] & ~ack_request;
-            tag_next[RESYNC] = tag_q[RESYNC] & ~ack_resync;
             update = 1'b1;
           end
           if (command_slots[slot]) begin
@@ -492,10 +493,7 @@
       frame_slot <= 3'b000;
       frame_passthrough <= 1'b0;
       frame_reset <= 1'b0;
-      frame_seq <= 8'd0;
       frame_payload <= 11'd0;
-      ack_request <= 1'b0;
-      ack_resync <= 1'b0;
       stream_start <= 1'b0;
       frame_commit <= 1'b0;
       ctl_start <= 1'b0;
@@ -587,9 +585,6 @@
         end else begin
           dlci_cmd_data <= 16'd0;
         end
-        if (frame_running && (cmd_match == frame_slot) && cmd_sets_request) begin
-          ack_request <= 1'b0;
-        end
       end
       if (result_command) begin
         dlci_cmd_done <= 1'b1;
@@ -633,10 +628,7 @@
         frame_slot <= frame_slot_next;
         frame_passthrough <= passthrough_next;
         frame_reset <= reset_next;
-        frame_seq <= seq_next;
         frame_payload <= payload;
-        ack_request <= ~passthrough_next & frame_tag[REQUEST];
-        ack_resync <= ~passthrough_next & frame_tag[RESYNC];
       end
 
       // commit
--- a/rtl/core/demmin_core.v
+++ b/rtl/core/demmin_core.v
@@ -45,6 +45,7 @@
   wire core_reset_req;
   wire frame_in_reset;
   wire core_in_reset;
+  wire frame_hold;
 
   // frame input
   wire        rx_wr_en;
@@ -242,7 +243,8 @@
     .frame_reset_req(frame_reset_req),
     .core_reset_req(core_reset_req),
     .frame_in_reset(frame_in_reset),
-    .core_in_reset(core_in_reset)
+    .core_in_reset(core_in_reset),
+    .frame_hold(frame_hold)
   );
 
   // Every chain starts in the engine. The flow places a segment of the top's own flops behind each
@@ -263,6 +265,7 @@
     .frame_hard_rst_n(frame_hard_rst_n),
     .scan_en(scan_en),
     .cm_ready(cm_ready),
+    .reset_hold(frame_hold),
     .fin_data(fin_data),
     .fin_valid(fin_valid),
     .fin_sof(fin_sof),
--- a/rtl/core/frame_rx.v
+++ b/rtl/core/frame_rx.v
@@ -1,13 +1,15 @@
 // Frame input on the fin bus. Each byte taken is registered once and then packed four to a word into the input
 // buffer, every frame starting on a word boundary. A frame of 3 to 1,600 bytes is committed together with its last
 // word. Runts, aborted frames and oversize frames are dropped by moving the write pointer back to the frame's first
-// word. fin_ready is a flop, so it is computed a cycle ahead with room for every byte that may still arrive.
+// word. fin_ready is a flop, so it is computed a cycle ahead with room for every byte that may still arrive, and it
+// falls as soon as a frame-side reset is on its way.
 module frame_rx (
   input             frame_clk,
   input             frame_rst_n,
   input             frame_hard_rst_n,
   input             scan_en,
   input             cm_ready,
+  input             reset_hold,
 
   // fin bus
   input      [7:0]  fin_data,
@@ -247,7 +249,7 @@
     if (!frame_rst_n) begin
       fin_ready <= 1'b0;
     end else begin
-      fin_ready <= enabled & word_room & desc_room;
+      fin_ready <= enabled & word_room & desc_room & ~reset_hold;
     end
   end
 
