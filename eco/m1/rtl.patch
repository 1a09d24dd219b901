--- a/rtl/tfm_regs.sv	2026-12-24 11:11:01.030241096 +0000
+++ b/rtl/tfm_regs.sv	2026-12-24 11:11:01.175642222 +0000
@@ -37,7 +37,7 @@
   // ID: bits 31:8 name the block; bits 7:0 are the revision field, bits 7:4
   // the metal step and 3:0 the revision, each bit from a tie cell of its own
   localparam logic [23:0] BLOCK_ID = 24'h48544D;
-  localparam logic [7:0] REVISION_FIELD = 8'h01;
+  localparam logic [7:0] REVISION_FIELD = 8'h11;
 
   logic [7:0] revision_field;
 
@@ -88,10 +88,10 @@
   run_state_t  state_next;
   logic        abort_held;
 
-  logic [2:0]  irq_status;
-  logic [2:0]  irq_status_next;
-  logic [2:0]  irq_enable;
-  logic [2:0]  irq_enable_next;
+  logic [3:0]  irq_status;
+  logic [3:0]  irq_status_next;
+  logic [3:0]  irq_enable;
+  logic [3:0]  irq_enable_next;
   logic [31:0] oow_register;
   logic [31:0] oow_register_next;
   logic [15:0] gather_errors_register;
@@ -196,6 +196,7 @@
   logic done_event;
   logic aborted_event;
   logic lost_event;
+  logic gather_error_event;
 
   always_comb begin
     state_next = state;
@@ -240,6 +241,8 @@
   assign done_event = state == DONE_WAIT && state_next == IDLE;
   assign aborted_event = state == ABORT_WAIT && state_next == IDLE;
   assign lost_event = (state == REQ || state == RUN) && core_reset_seen;
+  // set with the copy of the counters, from the copied value
+  assign gather_error_event = state == RUN && state_next == DONE_WAIT && gather_errors != 16'd0;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -257,15 +260,15 @@
   always_comb begin
     irq_status_next = irq_status;
     if (write_pending && write_word == WORD_IRQ_STATUS) begin
-      irq_status_next = irq_status & ~hwdata[2:0];
+      irq_status_next = irq_status & ~hwdata[3:0];
     end
-    irq_status_next = irq_status_next | {lost_event, aborted_event, done_event};
+    irq_status_next = irq_status_next | {gather_error_event, lost_event, aborted_event, done_event};
   end
 
   always_comb begin
     irq_enable_next = irq_enable;
     if (write_pending && write_word == WORD_IRQ_ENABLE) begin
-      irq_enable_next = hwdata[2:0];
+      irq_enable_next = hwdata[3:0];
     end
   end
 
@@ -358,8 +361,8 @@
     case (word)
       WORD_ID: read_value = {BLOCK_ID, revision_field};
       WORD_STATUS: read_value[3:0] = {run_ack_seen, core_reset_seen, state_next == RUN, state_next != IDLE};
-      WORD_IRQ_STATUS: read_value[2:0] = irq_status_next;
-      WORD_IRQ_ENABLE: read_value[2:0] = irq_enable_next;
+      WORD_IRQ_STATUS: read_value[3:0] = irq_status_next;
+      WORD_IRQ_ENABLE: read_value[3:0] = irq_enable_next;
       WORD_OOW_COUNT: read_value = oow_register_next;
       WORD_GATHER_ERRORS: read_value[15:0] = gather_errors_register_next;
       WORD_PROBE_ORIGIN_X: read_value[15:0] = config_next.probe_origin_x;
