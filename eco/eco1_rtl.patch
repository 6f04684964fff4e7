--- a/rtl/pna_ctrl_core.v
+++ b/rtl/pna_ctrl_core.v
@@ -42,7 +42,7 @@
   // Register map
   // --------------------------------------------------------------------------
 
-  localparam [31:0] ID_VALUE        = 32'h504E_4101;
+  localparam [31:0] ID_VALUE        = 32'h504E_4102;
 
   localparam [2:0]  INDEX_ID        = 3'd0;
   localparam [2:0]  INDEX_CTRL      = 3'd1;
@@ -184,7 +184,10 @@
 
   // status[7:4] is last cycle's overflow, so a rise is seen against it
   assign irq_event       = {evt_overflow & ~status[7:4], evt_frame};
-  assign irq_cleared     = write_irq ? write_data[7:0] : 8'd0;
+
+  // A CLEAR drops every pending bit with the frame count. An event in the
+  // same cycle still sets its bit, as with a clearing IRQ_STATUS write.
+  assign irq_cleared     = clear_write ? 8'hFF : write_irq ? write_data[7:0] : 8'd0;
   assign irq_status_next = (irq_status & ~irq_cleared) | irq_event;
   assign irq_enable_next = write_enable ? write_data[7:0] : irq_enable;
 
