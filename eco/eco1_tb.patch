--- a/tb/pna_core_tb.sv
+++ b/tb/pna_core_tb.sv
@@ -16,7 +16,8 @@
   localparam logic [15:0] ADDR_FRAME_COUNT = 16'h0014;
   localparam logic [15:0] ADDR_COEF        = 16'h1000;
   localparam logic [15:0] ADDR_ACC         = 16'h8000;
-  localparam logic [31:0] ID_VALUE         = 32'h504E4101;
+  localparam logic [31:0] ID_VALUE         = 32'h504E4102;
+  localparam logic [31:0] ID_RELEASE_1_1   = 32'h504E4101;
 
   localparam logic [31:0] CTRL_RUN   = 32'h1;
   localparam logic [31:0] CTRL_CLEAR = 32'h2;
@@ -118,10 +119,11 @@
   // --------------------------------------------------------------------------
   // Clocks
   // --------------------------------------------------------------------------
-  real clk_period_ns  = 8.51;
-  real pclk_period_ns = 20.0;
-  real pclk_phase_ns  = 3.3;
-  int  seed           = 1;
+  real clk_period_ns   = 8.51;
+  real pclk_period_ns  = 20.0;
+  real pclk_phase_ns   = 3.3;
+  real pclk_stretch_ns = 0.0;
+  int  seed            = 1;
 
   initial begin
     void'($value$plusargs("seed=%d", seed));
@@ -134,8 +136,14 @@
     fork
       forever #(clk_period_ns / 2.0) clk = ~clk;
       begin
+        real stretch;
         #(pclk_phase_ns);
-        forever #(pclk_period_ns / 2.0) pclk = ~pclk;
+        forever begin
+          stretch         = pclk_stretch_ns;
+          pclk_stretch_ns = 0.0;
+          #(pclk_period_ns / 2.0 + stretch);
+          pclk = ~pclk;
+        end
       end
     join_none
   end
@@ -220,9 +228,11 @@
   int candidate_count   = 0;
   int candidate_first   = 0;
 
+  // The cases are those of the patched copy, which the model of the ECO
+  // may have written again
   task automatic load_case(input string name);
     string folder;
-    folder = {"tests/cases/", name, "/"};
+    folder = {"build/eco1/src/tests/cases/", name, "/"};
     case_info[0] = 32'd0;
     $readmemh({folder, "info.hex"}, case_info);
     if (case_info[0] !== CASE_MAGIC) begin
@@ -319,6 +329,7 @@
   logic [8:0]  status_prev          = 9'd0;
   logic        irq_prev             = 1'b0;
   logic [8:0]  status_history [0:63];
+  logic        irq_history    [0:63];
   longint      irq_rise_cycle       = 0;
   bit          irq_high_since_clear = 1'b0;
   int          irq_settle           = 0;
@@ -351,6 +362,7 @@
     longint interval;
     #2;
     status_history[clk_cycle % 64] = status;
+    irq_history[clk_cycle % 64]    = irq;
     if (clk_monitor_on) begin
       if ($isunknown(irq) || $isunknown(status)) begin
         fail($sformatf("irq or status unknown (irq %b, status %b)", irq, status));
@@ -634,10 +646,27 @@
   task automatic expect_read(input logic [15:0] address, input logic [31:0] expected, input string name);
     logic [31:0] data;
     apb_read(address, data);
-    if (!last_aborted && !last_error && data !== expected)
+    if (!last_aborted && !last_error && address[15:2] == ADDR_ID[15:2])
+      check_id(data, name);
+    else if (!last_aborted && !last_error && data !== expected)
       fail($sformatf("%s at %h read %h, expected %h", name, address, data, expected));
   endtask
 
+  // ECO 1 raised the metal revision in ID. The release 1.1 value is reported
+  // once per run under its own name, so that it stands apart from a read that
+  // returns garbage.
+  int id_release_reads = 0;
+
+  task automatic check_id(input logic [31:0] value, input string name);
+    if (value === ID_RELEASE_1_1) begin
+      if (id_release_reads == 0)
+        fail($sformatf("eco1_id: %s read %h, the value of release 1.1, expected %h", name, value, ID_VALUE));
+      id_release_reads++;
+    end else if (value !== ID_VALUE) begin
+      fail($sformatf("%s read %h, expected %h", name, value, ID_VALUE));
+    end
+  endtask
+
   task automatic expect_error(input bit write, input logic [15:0] address, input logic [31:0] data);
     apb_transfer(write, address, data);
     if (last_aborted || !last_error)
@@ -891,6 +920,61 @@
     apb_write(ADDR_CTRL, value);
   endtask
 
+  // --------------------------------------------------------------------------
+  // CTRL write acting in a chosen clk cycle
+  // --------------------------------------------------------------------------
+  // The register file acts on a write in the cycle that ends WRITE_ACT_EDGES
+  // clk edges after the edge that first samples the request, behind the
+  // request synchronizer and the decode cycle. One low phase of pclk is
+  // stretched by less than a period to bring a launch half a clk period
+  // ahead of the wanted edge, because the two clocks alone would skip about
+  // half of the clk cycles. target is the clk_cycle count of the edge that
+  // ends the cycle in which the write acts.
+  localparam int WRITE_ACT_EDGES = 3;
+
+  task automatic write_ctrl_in_cycle(input logic [31:0] value, input longint target, output bit placed);
+    real    launch_ns;
+    real    capture_ns;
+    real    wanted_ns;
+    real    ahead_ns;
+    longint capture_cycle;
+    int     edges;
+    bit     stretched = 1'b0;
+
+    placed = 1'b0;
+    forever begin
+      @(posedge pclk);
+      #0.5;
+      launch_ns     = $realtime - 0.5 + 2.0 * pclk_period_ns;
+      edges         = int'($floor((launch_ns - clk_edge_ns) / clk_period_ns)) + 1;
+      capture_ns    = clk_edge_ns + edges * clk_period_ns;
+      capture_cycle = clk_cycle + edges;
+      if (capture_cycle + WRITE_ACT_EDGES == target && capture_ns - launch_ns > 1.0
+          && capture_ns - launch_ns < clk_period_ns - 1.0) begin
+        placed = 1'b1;
+        break;
+      end
+      if (capture_cycle + WRITE_ACT_EDGES >= target)
+        break;
+      wanted_ns = clk_edge_ns + (target - WRITE_ACT_EDGES - clk_cycle) * clk_period_ns - clk_period_ns / 2.0;
+      ahead_ns  = wanted_ns - launch_ns;
+      if (!stretched && ahead_ns >= pclk_period_ns && ahead_ns < 6.0 * pclk_period_ns) begin
+        pclk_stretch_ns = ahead_ns - pclk_period_ns * $floor(ahead_ns / pclk_period_ns);
+        stretched       = 1'b1;
+      end
+    end
+    if (placed)
+      apb_write(ADDR_CTRL, value);
+  endtask
+
+  // irq after each clk edge first..last, which must lie in the last 64 cycles
+  function automatic string irq_trace(input longint first, input longint last);
+    string text = "";
+    for (longint c = first; c <= last; c++)
+      text = {text, irq_history[c % 64] ? "1" : "0"};
+    return text;
+  endfunction
+
   // After a CLEAR in the post-processing of new_fill, and with no fill since,
   // every word holds its sum after old_fill or after new_fill. Results are
   // written bin by bin, so the last bin whose first word is new and the bin
@@ -1259,8 +1343,8 @@
 
     // Access in the first pclk cycle after the reset
     apb_transfer(1'b0, ADDR_ID, 32'd0);
-    if (!last_error && last_rdata != ID_VALUE)
-      fail($sformatf("ID read just after the core reset returned %h", last_rdata));
+    if (!last_error)
+      check_id(last_rdata, "ID read just after the core reset");
     run_shadow = 32'd0;
     clear_frame_counts();
     wait_pclk(CORE_UP_EDGES + 2);
@@ -1858,8 +1942,8 @@
     // From the start state straight into minimum-length resets
     reset_both(RESET_MIN_NS);
     apb_transfer(1'b0, ADDR_ID, 32'd0);
-    if (!last_error && last_rdata != ID_VALUE)
-      fail($sformatf("first ID read returned %h", last_rdata));
+    if (!last_error)
+      check_id(last_rdata, "first ID read");
     wait_pclk(4);
     check_reset_values();
 
@@ -1900,8 +1984,10 @@
 
         // Access in the first pclk cycle after the reset
         apb_transfer(1'b0, ADDR_ID, 32'd0);
-        if (last_aborted || (!last_error && last_rdata != ID_VALUE))
-          fail($sformatf("ID read just after the reset returned %h (pslverr %b)", last_rdata, last_error));
+        if (last_aborted)
+          fail("ID read just after the reset was aborted");
+        else if (!last_error)
+          check_id(last_rdata, "ID read just after the reset");
         if (!core && last_error)
           fail("ID read just after the APB reset alone ended with apb_pslverr");
         wait_pclk(CORE_UP_EDGES + 1);
@@ -1919,6 +2005,144 @@
   endtask
 
   // ==========================================================================
+  // Test: ECO 1, a CLEAR clears IRQ_STATUS
+  // ==========================================================================
+  // The overflow case raises the overflow flag of slice 0 in fill 1 and of
+  // slice 2 in fill 2, so IRQ_STATUS holds bits that no event renews in the
+  // cycle of the CLEAR. The slices end their offset frames some cycles apart,
+  // so only slice 0's frame bit has a known outcome.
+  task automatic test_eco1_clear();
+    logic [31:0] value;
+    longint      frame_cycle;
+    longint      target;
+    bit          placed;
+    real         start;
+
+    load_case("overflow");
+    deadline_ns = 400000.0;
+    reset_both(150.0);
+    check_reset_values();
+
+    // Only slice 0's frame bit is enabled, so the rise of irq times the event
+    start_processing(8'h01);
+    expect_steady_frames();
+    start = $realtime;
+    while (!irq) begin
+      wait_clk(1);
+      if ($realtime - start > 200000.0) begin
+        fail("test eco1_clear: no offset frame done");
+        finish_bench();
+      end
+    end
+    frame_cycle = clk_cycle;
+    wait_clk(200);
+    expect_read(ADDR_IRQ_STATUS, 32'h0000_001F, "test eco1_clear: IRQ_STATUS after offset frame 1");
+    apb_write(ADDR_IRQ_STATUS, 32'h0000_000F);
+    apb_write(ADDR_IRQ_ENABLE, 32'h0000_00F1);
+    expect_read(ADDR_IRQ_STATUS, 32'h0000_0010, "test eco1_clear: IRQ_STATUS before the CLEAR");
+
+    // CLEAR in the cycle of slice 0's event of offset frame 2, exactly 8192
+    // cycles after that of frame 1. Its bit stays set, and the overflow bits go.
+    target = frame_cycle + 8192;
+    while (clk_cycle < target - 100)
+      wait_clk(1);
+    clear_window = 1'b1;
+    write_ctrl_in_cycle(CTRL_RUN | CTRL_CLEAR, target, placed);
+    if (!placed) begin
+      fail($sformatf("test eco1_clear: CLEAR could not be placed at clk cycle %0d", target));
+      finish_bench();
+    end
+    if (irq_trace(target - 2, target + 2) != "11111")
+      fail($sformatf("eco1_clear_event: irq %s around a CLEAR in the cycle of slice 0's frame event, expected 11111",
+                     irq_trace(target - 2, target + 2)));
+    wait_clk(16);
+    clear_window = 1'b0;
+    apb_read(ADDR_IRQ_STATUS, value);
+    if (value[7:4] != 4'h0 || !value[0])
+      fail($sformatf("eco1_clear_event: IRQ_STATUS %h after a CLEAR in the cycle of slice 0's frame event, %s",
+                     value, "expected bit 0 set and bits 7:4 clear"));
+    expect_read(ADDR_FRAME_COUNT, 32'd0, "eco1_clear_event: FRAME_COUNT after a CLEAR in the cycle of slice 0's frame event");
+    if (status[7:4] != 4'h0)
+      fail($sformatf("test eco1_clear: overflow flags %b after CLEAR", status[7:4]));
+
+    // CLEAR with enabled bits set, while samples stream and the new fill runs
+    wait_clk(50 + rand_below(400));
+    if (!irq || !stream_on || stream_index >= sample_count)
+      fail("test eco1_clear: irq low or the stream stopped before the second CLEAR");
+    target = clk_cycle + 40;
+    clear_window = 1'b1;
+    write_ctrl_in_cycle(CTRL_RUN | CTRL_CLEAR, target, placed);
+    if (!placed) begin
+      fail($sformatf("test eco1_clear: CLEAR could not be placed at clk cycle %0d", target));
+      finish_bench();
+    end
+    if (irq_trace(target - 2, target + 2) != "11000")
+      fail($sformatf("eco1_clear_irq: irq %s around a CLEAR with IRQ_STATUS bits set, expected 11000",
+                     irq_trace(target - 2, target + 2)));
+    wait_clk(16);
+    clear_window = 1'b0;
+    expect_read(ADDR_IRQ_STATUS, 32'd0, "eco1_clear_irq: IRQ_STATUS after a CLEAR");
+    expect_read(ADDR_FRAME_COUNT, 32'd0, "test eco1_clear: FRAME_COUNT after a CLEAR");
+    expect_read(ADDR_IRQ_ENABLE, 32'h0000_00F1, "test eco1_clear: IRQ_ENABLE after a CLEAR");
+    if (irq)
+      fail("eco1_clear_irq: irq high after a CLEAR");
+    steady_since = -1;
+  endtask
+
+  // ==========================================================================
+  // Test: ECO 1, a CLEAR and an IRQ_STATUS write back to back
+  // ==========================================================================
+  // The two cannot meet in one cycle, since each needs a transfer of its own.
+  // They act in transfer order, so IRQ_STATUS reads zero after either order
+  // when no event comes between them.
+  task automatic wait_frame_bits(input string when);
+    logic [31:0] value;
+    real         start = $realtime;
+    forever begin
+      apb_read(ADDR_IRQ_STATUS, value);
+      if (value[3:0] == 4'hF)
+        break;
+      if ($realtime - start > 150000.0) begin
+        fail($sformatf("test eco1_clear_write: no offset frame done %s", when));
+        finish_bench();
+      end
+      wait_pclk(100);
+    end
+  endtask
+
+  task automatic test_eco1_clear_write();
+    load_case("small");
+    deadline_ns = 450000.0;
+    reset_both(150.0);
+    start_processing(8'h0F);
+    expect_steady_frames();
+
+    // IRQ_STATUS write of two bits, then CLEAR
+    wait_frame_bits("in fill 1");
+    expect_read(ADDR_FRAME_COUNT, 32'd1, "test eco1_clear_write: FRAME_COUNT after offset frame 1");
+    if (!irq)
+      fail("test eco1_clear_write: irq low with IRQ_STATUS bits set");
+    apb_transfer(1'b1, ADDR_IRQ_STATUS, 32'h0000_0005, 1'b1);
+    apb_write(ADDR_CTRL, CTRL_RUN | CTRL_CLEAR);
+    wait_clk(4);
+    if (irq)
+      fail("eco1_clear_write: irq high after an IRQ_STATUS write and a CLEAR");
+    expect_read(ADDR_IRQ_STATUS, 32'd0, "eco1_clear_write: IRQ_STATUS after an IRQ_STATUS write of 05 and a CLEAR");
+    expect_read(ADDR_FRAME_COUNT, 32'd0, "test eco1_clear_write: FRAME_COUNT after a CLEAR");
+
+    // CLEAR, then IRQ_STATUS write of two bits
+    wait_frame_bits("after the first CLEAR");
+    apb_transfer(1'b1, ADDR_CTRL, CTRL_RUN | CTRL_CLEAR, 1'b1);
+    apb_write(ADDR_IRQ_STATUS, 32'h0000_0003);
+    wait_clk(4);
+    if (irq)
+      fail("eco1_clear_write: irq high after a CLEAR and an IRQ_STATUS write");
+    expect_read(ADDR_IRQ_STATUS, 32'd0, "eco1_clear_write: IRQ_STATUS after a CLEAR and an IRQ_STATUS write of 03");
+    expect_read(ADDR_FRAME_COUNT, 32'd0, "test eco1_clear_write: FRAME_COUNT after a CLEAR");
+    steady_since = -1;
+  endtask
+
+  // ==========================================================================
   // Test selection
   // ==========================================================================
   int test_number   = -1;
@@ -1933,6 +2157,8 @@
   initial begin wait (test_number == 5); test_overflow();    test_finished = 1'b1; end
   initial begin wait (test_number == 6); test_clear();       test_finished = 1'b1; end
   initial begin wait (test_number == 7); test_reset_sweep(); test_finished = 1'b1; end
+  initial begin wait (test_number == 8); test_eco1_clear();       test_finished = 1'b1; end
+  initial begin wait (test_number == 9); test_eco1_clear_write(); test_finished = 1'b1; end
 
   initial begin
     string name;
@@ -1949,6 +2175,8 @@
       "overflow":    test_number = 5;
       "clear":       test_number = 6;
       "reset_sweep": test_number = 7;
+      "eco1_clear":       test_number = 8;
+      "eco1_clear_write": test_number = 9;
       default: begin
         fail({"unknown test ", name});
         finish_bench();
@@ -1956,6 +2184,8 @@
     endcase
     wait (test_finished);
     $display("test %s done at %0.1f us, %0d clk cycles", name, $realtime / 1000.0, clk_cycle);
+    if (id_release_reads > 1)
+      $display("eco1_id: %0d ID reads in all returned the value of release 1.1", id_release_reads);
     finish_bench();
   end
 
