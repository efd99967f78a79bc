diff -ru a/rtl/ssw.sv b/rtl/ssw.sv
--- a/rtl/ssw.sv
+++ b/rtl/ssw.sv
@@ -582,6 +582,10 @@
     logic        core_resp_error;
     logic        core_req_pending;
     logic        irq_level;
+    logic        limit_event;
+
+    // Flag a position error that leaves at a limit of sat16
+    assign limit_event = srv_pos_valid & ((srv_pos_err == 16'h7FFF) | (srv_pos_err == 16'h8000));
 
     ssw_regs u_regs (
         .clk                  (clk_regs),
@@ -659,6 +663,7 @@
         .fw_rec_done          (fw_rec_done),
         .fw_rec_error         (fw_rec_error),
         .fw_rec_rdata         (fw_rec_rdata),
+        .limit_event          (limit_event),
         .irq_level            (irq_level),
         .wake                 (regs_wake)
     );
diff -ru a/rtl/ssw_regs.sv b/rtl/ssw_regs.sv
--- a/rtl/ssw_regs.sv
+++ b/rtl/ssw_regs.sv
@@ -76,6 +76,7 @@
     input  logic        fw_rec_done,
     input  logic        fw_rec_error,
     input  logic [31:0] fw_rec_rdata,
+    input  logic        limit_event,
     output logic        irq_level,
     output logic        wake
 );
@@ -118,6 +119,10 @@
     localparam logic [10:0] ADDR_CNT_FITS     = 11'h022;
     localparam logic [10:0] ADDR_CNT_INVALID  = 11'h023;
     localparam logic [10:0] ADDR_CNT_DROPPED  = 11'h024;
+    localparam logic [10:0] ADDR_REVISION     = 11'h03F;
+
+    // Base layers A, metal revision 1
+    localparam logic [31:0] REVISION = 32'h0000_00A1;
 
     typedef enum logic [1:0] {
         ACCESS_IDLE,
@@ -135,12 +140,12 @@
     logic        known;
     logic        writable;
     logic [31:0] read_value;
-    logic [4:0]  irq_status;
-    logic [4:0]  irq_enable;
-    logic [4:0]  irq_set;
-    logic [4:0]  irq_clear;
-    logic [4:0]  irq_status_next;
-    logic [4:0]  irq_enable_next;
+    logic [5:0]  irq_status;
+    logic [5:0]  irq_enable;
+    logic [5:0]  irq_set;
+    logic [5:0]  irq_clear;
+    logic [5:0]  irq_status_next;
+    logic [5:0]  irq_enable_next;
     logic        fit_valid;
     logic        fit_invalid;
     logic        counters_clear;
@@ -218,7 +223,8 @@
             ADDR_CNT_NOMARK,
             ADDR_CNT_FITS,
             ADDR_CNT_INVALID,
-            ADDR_CNT_DROPPED: begin
+            ADDR_CNT_DROPPED,
+            ADDR_REVISION: begin
                 writable = 1'b0;
             end
             default: begin
@@ -234,8 +240,8 @@
         case (word_addr)
             ADDR_CTRL:         read_value = {29'd0, ctrl_learn_position, ctrl_learn_timing, ctrl_enable};
             ADDR_STATUS:       read_value = {7'd0, window_spiral, 8'd0, buffer_busy, 2'd0, record_open, window_open};
-            ADDR_IRQ_STATUS:   read_value = {27'd0, irq_status};
-            ADDR_IRQ_ENABLE:   read_value = {27'd0, irq_enable};
+            ADDR_IRQ_STATUS:   read_value = {26'd0, irq_status};
+            ADDR_IRQ_ENABLE:   read_value = {26'd0, irq_enable};
             ADDR_PATTERN_STEP: read_value = {16'd0, pattern_step};
             ADDR_INTEG_LEN:    read_value = {26'd0, integ_len};
             ADDR_ENV_SHIFT:    read_value = {28'd0, env_shift};
@@ -268,6 +274,7 @@
             ADDR_CNT_FITS:     read_value = {16'd0, cnt_fits};
             ADDR_CNT_INVALID:  read_value = {16'd0, cnt_invalid};
             ADDR_CNT_DROPPED:  read_value = {16'd0, cnt_dropped};
+            ADDR_REVISION:     read_value = REVISION;
             default:           read_value = '0;
         endcase
     end
@@ -353,12 +360,12 @@
     // Classify the events
     assign fit_valid = fit_event & (fit_status == 3'd0);
     assign fit_invalid = fit_event & (fit_status != 3'd0);
-    assign irq_set = {held_valid, nomark_valid, drop_valid, fit_invalid, fit_valid};
-    assign irq_clear = (reg_write && word_addr == ADDR_IRQ_STATUS) ? req_wdata[4:0] : 5'd0;
+    assign irq_set = {limit_event, held_valid, nomark_valid, drop_valid, fit_invalid, fit_valid};
+    assign irq_clear = (reg_write && word_addr == ADDR_IRQ_STATUS) ? req_wdata[5:0] : 6'd0;
 
     // Set again any bit whose event meets its clearing write
     assign irq_status_next = (irq_status & ~irq_clear) | irq_set;
-    assign irq_enable_next = (reg_write && word_addr == ADDR_IRQ_ENABLE) ? req_wdata[4:0] : irq_enable;
+    assign irq_enable_next = (reg_write && word_addr == ADDR_IRQ_ENABLE) ? req_wdata[5:0] : irq_enable;
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -497,6 +504,7 @@
                 | fit_event
                 | drop_valid
                 | held_valid
+                | limit_event
                 | resp
                 | count_load
                 | capture_arm
