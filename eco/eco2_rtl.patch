--- a/rtl/pna_core.v
+++ b/rtl/pna_core.v
@@ -227,7 +227,7 @@
   wire [3:0]   bin_valid;
   wire [11:0]  bin_tone;
   wire [255:0] bin_data;
-  wire [2:0]   nxt_valid;
+  wire [3:0]   nxt_valid;
   wire [191:0] nxt_data;
 
   pna_dist u_dist (
@@ -402,7 +402,7 @@
     .scan_out     (scan_out[11:8])
   );
 
-  // slice 3 has no next group
+  // slice 3 has no next group, so its next-tone beat carries zero
   pna_slice u_slice3 (
     .clk          (clk),
     .rst_n        (core_rst_n),
@@ -410,7 +410,7 @@
     .bin_valid    (bin_valid[3]),
     .bin_tone     (bin_tone[11:9]),
     .bin_data     (bin_data[255:192]),
-    .nxt_valid    (1'b0),
+    .nxt_valid    (nxt_valid[3]),
     .nxt_data     (64'd0),
     .ctl_run      (ctl_run),
     .ctl_clear    (ctl_clear),
--- a/rtl/pna_dist.v
+++ b/rtl/pna_dist.v
@@ -15,7 +15,7 @@
   output wire [3:0]   bin_valid,
   output wire [11:0]  bin_tone,
   output wire [255:0] bin_data,
-  output wire [2:0]   nxt_valid,
+  output wire [3:0]   nxt_valid,
   output wire [191:0] nxt_data
 );
 
@@ -93,8 +93,7 @@
   // Next-group beats
   // --------------------------------------------------------------------------
 
-  // Slice s takes local tone 0 of slice s+1. Slice 3 has no next group and
-  // its inputs are tied off in pna_core.
+  // Slice s takes local tone 0 of slice s+1.
   generate
     for (s = 0; s < 3; s = s + 1) begin : g_nxt
       wire       hit;
@@ -128,4 +127,26 @@
     end
   endgenerate
 
+  // --------------------------------------------------------------------------
+  // Last slice
+  // --------------------------------------------------------------------------
+
+  // Slice 3 has no next group. It gets a beat in the slot of tone 28, the
+  // first dropped bin, with its data tied to zero in pna_core, so that its
+  // frames close at their eighth beat as the other slices' do. Without it
+  // a frame stays open until the next strobe, and a fill whose last frame
+  // is followed by none is never transformed.
+  wire last_hit = out_valid && (tone == 5'd28);
+  reg  last_valid_q;
+
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      last_valid_q <= 1'b0;
+    end else begin
+      last_valid_q <= last_hit;
+    end
+  end
+
+  assign nxt_valid[3] = last_valid_q;
+
 endmodule
