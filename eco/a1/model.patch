--- a/model/ssw_model.sv
+++ b/model/ssw_model.sv
@@ -40,6 +40,7 @@
     localparam int unsigned A_CNT_FITS     = 'h088;
     localparam int unsigned A_CNT_INVALID  = 'h08C;
     localparam int unsigned A_CNT_DROPPED  = 'h090;
+    localparam int unsigned A_REVISION     = 'h0FC;
     localparam int unsigned A_TAB_EVEN     = 'h800;
     localparam int unsigned A_TAB_ODD      = 'hC00;
     localparam int unsigned A_REC_BUF      = 'h1000;
@@ -50,6 +51,10 @@
     localparam int IRQ_DROPPED = 2;
     localparam int IRQ_NOMARK  = 3;
     localparam int IRQ_HELD    = 4;
+    localparam int IRQ_LIMIT   = 5;
+
+    // Base layers A, metal revision 1
+    localparam logic [31:0] REVISION = 32'h0000_00A1;
 
     // Drop causes
     localparam int DROP_OUTSIDE = 1;
@@ -219,8 +224,8 @@
         bit          enable;
         bit          learn_timing;
         bit          learn_position;
-        logic [4:0]  irq_status;
-        logic [4:0]  irq_enable;
+        logic [5:0]  irq_status;
+        logic [5:0]  irq_enable;
         logic [15:0] pattern_step;
         logic [5:0]  integ_len;
         logic [3:0]  env_shift;
@@ -332,6 +337,10 @@
         freq_event_t freq_queue[$];
         pos_event_t  pos_queue[$];
 
+        // Limit events, known by record and then by the edge that latches them
+        bit          record_at_limit[int];
+        int          limit_edges[$];
+
         // Statistics
         int          drops_by_cause[6];
         int          fits_by_status[5];
@@ -431,6 +440,8 @@
             unknown_prefetch = 0;
             freq_queue.delete();
             pos_queue.delete();
+            record_at_limit.delete();
+            limit_edges.delete();
         endfunction
 
         // Event bookkeeping
@@ -515,6 +526,7 @@
         function bit address_mapped(int unsigned addr);
             addr = addr & 'h1FFC;
             if (addr <= A_CNT_DROPPED) return 1;
+            if (addr == A_REVISION) return 1;
             if (addr >= A_TAB_EVEN) return 1;
             return 0;
         endfunction
@@ -526,7 +538,7 @@
             case (addr)
                 A_STATUS, A_REC_DESC0, A_REC_DESC1, A_REC_DESC2, A_LAST_FIT,
                 A_LAST_TIMING, A_MARK_TIME, A_MARK_CORR, A_LAST_DROP,
-                A_CNT_MARKS, A_CNT_NOMARK, A_CNT_FITS, A_CNT_INVALID, A_CNT_DROPPED:
+                A_CNT_MARKS, A_CNT_NOMARK, A_CNT_FITS, A_CNT_INVALID, A_CNT_DROPPED, A_REVISION:
                     return 1;
                 default:
                     return 0;
@@ -555,8 +567,8 @@
                     learn_timing = data[1];
                     learn_position = data[2];
                 end
-                A_IRQ_STATUS:   irq_status &= ~data[4:0];
-                A_IRQ_ENABLE:   irq_enable = data[4:0];
+                A_IRQ_STATUS:   irq_status &= ~data[5:0];
+                A_IRQ_ENABLE:   irq_enable = data[5:0];
                 A_PATTERN_STEP: pattern_step = data[15:0];
                 A_INTEG_LEN:    integ_len = data[5:0];
                 A_ENV_SHIFT:    env_shift = data[3:0];
@@ -608,8 +620,8 @@
                     for (int b = 0; b < 4; b++) value[4 + b] = (buf_state[b] != BUF_FREE);
                     value[24:16] = spiral;
                 end
-                A_IRQ_STATUS:   value = {27'd0, irq_status};
-                A_IRQ_ENABLE:   value = {27'd0, irq_enable};
+                A_IRQ_STATUS:   value = {26'd0, irq_status};
+                A_IRQ_ENABLE:   value = {26'd0, irq_enable};
                 A_PATTERN_STEP: value = {16'd0, pattern_step};
                 A_INTEG_LEN:    value = {26'd0, integ_len};
                 A_ENV_SHIFT:    value = {28'd0, env_shift};
@@ -646,6 +658,7 @@
                 A_CNT_FITS:     value = counter[CNT_FITS];
                 A_CNT_INVALID:  value = counter[CNT_INVALID];
                 A_CNT_DROPPED:  value = counter[CNT_DROPPED];
+                A_REVISION:     value = REVISION;
                 default:        value = '0;
             endcase
             return value;
@@ -774,8 +787,14 @@
             return 2;
         endfunction
 
-        // Narrow a buffer's release when its result is seen
+        // Narrow a buffer's release when its result is seen, and latch a limit
+        // at the edge that samples the result
         function void pos_seen(int id, int seen_edge);
+            if (record_at_limit.exists(id)) begin
+                if (seen_edge <= now_edge) irq_status[IRQ_LIMIT] = 1;
+                else limit_edges.push_back(seen_edge);
+                record_at_limit.delete(id);
+            end
             for (int b = 0; b < 4; b++)
                 if (buf_state[b] == BUF_BUSY && buf_record[b] == id) begin
                     buf_paired[b] = 1;
@@ -891,6 +910,7 @@
                 ev.learn = learn_position;
                 ev.learn_value = 16'(sat16(longint'($signed(rec_pc)) + learn_step(err, learn_shift_position)));
                 pos_queue.push_back(ev);
+                if (err == 32767 || err == -32768) record_at_limit[record_id] = 1;
             end else begin
                 count_event(CNT_INVALID);
                 irq_status[IRQ_INVALID] = 1;
@@ -961,6 +981,10 @@
 
             now_edge = edge_now;
             table_fold(edge_now);
+            while (limit_edges.size() > 0 && limit_edges[0] <= edge_now) begin
+                irq_status[IRQ_LIMIT] = 1;
+                void'(limit_edges.pop_front());
+            end
             release_buffers(edge_now);
 
             for (int k = 0; k < 8; k++) x[k] = valid ? sample_of(data, k) : 0;
