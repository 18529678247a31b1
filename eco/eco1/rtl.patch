diff -ruN a/rtl/core/expanded_counter.v b/rtl/core/expanded_counter.v
--- a/rtl/core/expanded_counter.v
+++ b/rtl/core/expanded_counter.v
@@ -0,0 +1,34 @@
+// Count of compressed frames that leave longer than they would as a copy. A compressed frame carries 6
+// header bytes and its LZS bytes, a copied one its 2 address bytes and the payload, so a frame counts when
+// its LZS bytes plus 4 exceed its payload bytes. The count takes the byte counters' commit event.
+module expanded_counter (
+  input             core_clk,
+  input             rst_n,
+  input             scan_en,
+  input             ev_comp_frame,
+  input      [10:0] ev_in_bytes,
+  input      [10:0] ev_out_bytes,
+  output reg [15:0] count
+);
+
+  wire [11:0] copy_margin = {1'b0, ev_out_bytes} + 12'd4;
+  wire        expanded = copy_margin > {1'b0, ev_in_bytes};
+  wire        count_clk;
+
+  // The gate also opens while the reset is asserted, as the other counters' gates do.
+  clock_gate u_count_gate (
+    .clk(core_clk),
+    .en((ev_comp_frame & expanded) | ~rst_n),
+    .test_en(scan_en),
+    .gclk(count_clk)
+  );
+
+  always @(posedge count_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      count <= 16'd0;
+    end else begin
+      count <= count + 16'd1;
+    end
+  end
+
+endmodule
diff -ruN a/rtl/core/ring_if.v b/rtl/core/ring_if.v
--- a/rtl/core/ring_if.v
+++ b/rtl/core/ring_if.v
@@ -175,6 +175,7 @@
   reg [15:0] reset_acks;
   reg [15:0] in_bytes;
   reg [15:0] out_bytes;
+  wire [15:0] expanded_frames;
 
   // register read
   reg [15:0] register_data;
@@ -191,6 +192,7 @@
       10'h007: register_data = reset_acks;
       10'h008: register_data = in_bytes;
       10'h009: register_data = out_bytes;
+      10'h00A: register_data = expanded_frames;
       default: register_data = 16'd0;
     endcase
   end
@@ -476,4 +478,14 @@
     end
   end
 
+  expanded_counter u_expanded_counter (
+    .core_clk(core_clk),
+    .rst_n(core_hard_rst_n),
+    .scan_en(scan_en),
+    .ev_comp_frame(ev_comp_frame),
+    .ev_in_bytes(ev_in_bytes),
+    .ev_out_bytes(ev_out_bytes),
+    .count(expanded_frames)
+  );
+
 endmodule
