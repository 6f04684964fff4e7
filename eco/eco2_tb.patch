--- a/tb/pna_core_tb.sv
+++ b/tb/pna_core_tb.sv
@@ -228,11 +228,11 @@
   int candidate_count   = 0;
   int candidate_first   = 0;
 
-  // The cases are those of the patched copy, which the model of the ECO
-  // may have written again
+  // The cases are those of ECO 2's patched copy, which also holds ECO 1 and
+  // whose patched model may have written them again
   task automatic load_case(input string name);
     string folder;
-    folder = {"build/eco1/src/tests/cases/", name, "/"};
+    folder = {"build/eco2/src/tests/cases/", name, "/"};
     case_info[0] = 32'd0;
     $readmemh({folder, "info.hex"}, case_info);
     if (case_info[0] !== CASE_MAGIC) begin
@@ -279,13 +279,14 @@
   // --------------------------------------------------------------------------
   // Sample stream
   // --------------------------------------------------------------------------
-  bit     stream_on     = 1'b0;
-  bit     stream_junk   = 1'b1;
-  bit     stream_wrap   = 1'b0;
-  bit     stream_gaps   = 1'b0;
-  int     stream_index  = 0;
-  int     stream_wait   = 0;
-  longint stream_cycles = 0;
+  bit     stream_on         = 1'b0;
+  bit     stream_junk       = 1'b1;
+  bit     stream_wrap       = 1'b0;
+  bit     stream_gaps       = 1'b0;
+  int     stream_index      = 0;
+  int     stream_wait       = 0;
+  longint stream_cycles     = 0;
+  longint stream_last_cycle = 0;
 
   // Samples come every fourth cycle, or with gaps of one to three more
   // cycles after about a quarter of them when stream_gaps is set
@@ -295,6 +296,7 @@
       if (stream_wait == 0) begin
         smp_valid = 1'b1;
         smp_data  = samples[stream_index];
+        stream_last_cycle = clk_cycle;
         stream_index++;
         if (stream_index == sample_count && stream_wrap)
           stream_index = 0;
@@ -2143,6 +2145,158 @@
   endtask
 
   // ==========================================================================
+  // Test: ECO 2, a fill that no frame follows
+  // ==========================================================================
+  // The stream stops after the last sample of fill 1, and no frame strobe
+  // follows the fill's last frame. Before ECO 2, slice 3 closed a frame only
+  // at the next strobe and never finished that fill.
+  localparam int FILL_END_SAMPLES = 32 * (3 + 64);
+
+  // Frame bits are read from shortly before the earliest event, 7,936 cycles
+  // after the last frame closes. The bound adds the 128 cycles in which that
+  // frame's beats come and a margin of 128 for the event's registers.
+  localparam int FILL_END_POLL  = 7936 - 128;
+  localparam int FILL_END_BOUND = 128 + 7936 + 128;
+
+  // Words of one slice against the model after fill 1
+  task automatic check_fill_words(input int slice, input int stride);
+    logic [63:0] value;
+    logic [63:0] first_value;
+    bit          ok;
+    int          first_word = 0;
+    int          checked = 0;
+    int          differ = 0;
+
+    for (int w = 0; w < USED_WORDS; w += stride) begin
+      read_word(slice, w, value, ok);
+      if (!ok) begin
+        fail($sformatf("test eco2_fill_end: readout of %s failed", word_name(slice, w)));
+        return;
+      end
+      checked++;
+      if (value !== expected_word(1, slice, w)) begin
+        if (differ == 0) begin
+          first_word  = w;
+          first_value = value;
+        end
+        differ++;
+      end
+    end
+    if (differ > 0)
+      fail($sformatf("eco2_fill_end_words: %0d of %0d words of slice %0d differ from the model after fill 1, %s",
+                     differ, checked, slice, $sformatf("%s read %h, model %h", word_name(slice, first_word),
+                     first_value, expected_word(1, slice, first_word))));
+  endtask
+
+  task automatic test_eco2_fill_end();
+    logic [31:0] value;
+    int          first_toggle;
+    int          timed_slice = 3;
+    longint      last_toggle_cycle;
+    longint      previous_start = -1;
+    longint      set_after [0:3];
+    longint      set_by    [0:3];
+    real         start;
+
+    // The rise of irq times the one slice whose frame bit is enabled, slice 3
+    // unless +timed_slice names another. IRQ_STATUS reads time the others to
+    // within two reads.
+    void'($value$plusargs("timed_slice=%d", timed_slice));
+    if (timed_slice < 0 || timed_slice >= SLICES) begin
+      fail($sformatf("test eco2_fill_end: no slice %0d to time", timed_slice));
+      finish_bench();
+    end
+
+    load_case("small");
+    deadline_ns = 600000.0;
+    reset_both(150.0);
+    if (sample_count < FILL_END_SAMPLES) begin
+      fail("test eco2_fill_end: case too short for fill 1");
+      finish_bench();
+    end
+    sample_count = FILL_END_SAMPLES;
+
+    first_toggle = toggles;
+    start_processing(8'(1 << timed_slice));
+    expect_steady_frames();
+
+    // Last frame of the fill
+    start = $realtime;
+    while (toggles < first_toggle + 64) begin
+      wait_clk(1);
+      if ($realtime - start > 100000.0) begin
+        fail($sformatf("test eco2_fill_end: %0d of the fill's 64 frames sent", toggles - first_toggle));
+        finish_bench();
+      end
+    end
+    last_toggle_cycle = toggle_cycle;
+    steady_since      = -1;
+    if (stream_on && stream_index < sample_count)
+      fail("test eco2_fill_end: samples still streaming after the fill's last frame");
+
+    // Frame bits
+    wait_clk(int'(last_toggle_cycle + FILL_END_POLL - clk_cycle));
+    for (int s = 0; s < SLICES; s++) begin
+      set_after[s] = -1;
+      set_by[s]    = -1;
+    end
+    forever begin
+      apb_read(ADDR_IRQ_STATUS, value);
+      for (int s = 0; s < SLICES; s++) begin
+        if (value[s] && set_by[s] < 0) begin
+          set_after[s] = previous_start;
+          set_by[s]    = clk_cycle;
+        end
+      end
+      previous_start = last_start_cycle;
+      if (value[3:0] == 4'hF || clk_cycle - last_toggle_cycle > FILL_END_BOUND)
+        break;
+    end
+    if (value[3:0] != 4'hF)
+      fail($sformatf("eco2_fill_end_irq: IRQ_STATUS %h %0d cycles after the fill's last frame, expected bits 3:0 set",
+                     value, clk_cycle - last_toggle_cycle));
+    else if (value != 32'h0000_000F)
+      fail($sformatf("test eco2_fill_end: IRQ_STATUS %h, overflow raised in a case without overflow", value));
+    if (!irq)
+      fail($sformatf("eco2_fill_end_irq: irq low %0d cycles after the fill's last frame, with IRQ_ENABLE %h",
+                     clk_cycle - last_toggle_cycle, irq_enable_shadow));
+
+    // Cycles from the FRAME_TOGGLE change of the fill's last frame
+    $display("eco2_fill_end: last sample at clk cycle %0d, FRAME_TOGGLE of the fill's last frame changed at %0d",
+             stream_last_cycle, last_toggle_cycle);
+    for (int s = 0; s < SLICES; s++) begin
+      if (s == timed_slice && irq && irq_rise_cycle > last_toggle_cycle)
+        $display("eco2_fill_end: slice %0d frame bit set %0d cycles after that change (irq)", s,
+                 irq_rise_cycle - last_toggle_cycle);
+      else if (set_by[s] >= 0 && set_after[s] >= 0)
+        $display("eco2_fill_end: slice %0d frame bit set %0d to %0d cycles after that change (IRQ_STATUS reads)",
+                 s, set_after[s] - last_toggle_cycle, set_by[s] - last_toggle_cycle);
+      else if (set_by[s] >= 0)
+        $display("eco2_fill_end: slice %0d frame bit set by %0d cycles after that change (IRQ_STATUS reads)",
+                 s, set_by[s] - last_toggle_cycle);
+      else
+        $display("eco2_fill_end: slice %0d frame bit not set %0d cycles after that change", s,
+                 clk_cycle - last_toggle_cycle);
+    end
+
+    if (value[7:0] != 0) begin
+      apb_write(ADDR_IRQ_STATUS, value);
+      irq_high_since_clear = 1'b0;
+      irq_settle           = 4;
+    end
+
+    // Every word of slice 3 and a spread of the others
+    check_fill_words(3, 1);
+    for (int s = 0; s < 3; s++)
+      check_fill_words(s, 7);
+
+    if (toggles != first_toggle + 64)
+      fail($sformatf("test eco2_fill_end: %0d valid frames sent after the stream stopped, expected none",
+                     toggles - first_toggle - 64));
+    steady_since = -1;
+  endtask
+
+  // ==========================================================================
   // Test selection
   // ==========================================================================
   int test_number   = -1;
@@ -2159,6 +2313,7 @@
   initial begin wait (test_number == 7); test_reset_sweep(); test_finished = 1'b1; end
   initial begin wait (test_number == 8); test_eco1_clear();       test_finished = 1'b1; end
   initial begin wait (test_number == 9); test_eco1_clear_write(); test_finished = 1'b1; end
+  initial begin wait (test_number == 10); test_eco2_fill_end();   test_finished = 1'b1; end
 
   initial begin
     string name;
@@ -2177,6 +2332,7 @@
       "reset_sweep": test_number = 7;
       "eco1_clear":       test_number = 8;
       "eco1_clear_write": test_number = 9;
+      "eco2_fill_end":    test_number = 10;
       default: begin
         fail({"unknown test ", name});
         finish_bench();
