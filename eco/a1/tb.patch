--- a/tb/ssw_tb.sv
+++ b/tb/ssw_tb.sv
@@ -2161,6 +2161,454 @@
         check_counters("enable_spiral");
     endtask
 
+    // Time clock edges for the limit checks
+    longint clk_rise_ps;
+    longint clk_period_ps;
+    longint pclk_rise_ps;
+    longint pclk_period_ps;
+
+    // Scale the time through a real variable, because Verilator truncates $realtime in a product
+    function automatic longint now_ps();
+        real now;
+        now = $realtime;
+        return longint'(now * 1000.0);
+    endfunction
+
+    always @(posedge clk) begin
+        clk_period_ps = now_ps() - clk_rise_ps;
+        clk_rise_ps = now_ps();
+    end
+
+    always @(posedge pclk) begin
+        pclk_period_ps = now_ps() - pclk_rise_ps;
+        pclk_rise_ps = now_ps();
+    end
+
+    // Collect position errors at the port, and watch apb_irq
+    logic [15:0] limit_errors[$];
+    bit          irq_watch;
+    bit          irq_seen;
+
+    always @(negedge clk)
+        if (checking && test_name == "limit" && srv_pos_valid === 1'b1) limit_errors.push_back(srv_pos_err);
+
+    always @(negedge pclk)
+        if (irq_watch && apb_irq !== 1'b0) irq_seen = 1;
+
+    typedef struct {
+        bit          seen;
+        bit          rose;
+        logic [15:0] err;
+        int          event_edge;
+        logic [31:0] event_count;
+        longint      set_ps;
+        longint      delay_ps;
+        int          clk_edges;
+        int          pclk_edges;
+        int          phase_ps;
+    } irq_timing_t;
+
+    int          limit_shape[$];
+    int          limit_center;
+    int          limit_latency;
+    int          grid_words;
+
+    // Build the crossing used in every limit window
+    task automatic make_limit_shape();
+        int          rise;
+        int          fall;
+        int          points[];
+        int          peak;
+        fit_result_t r;
+        rise = env.rnd_range(10, 14);
+        fall = env.rnd_range(20, 26);
+        limit_shape.delete();
+        for (int i = 0; i <= rise; i++) limit_shape.push_back(16 + (15 * i) / rise);
+        for (int i = 1; i <= fall; i++) limit_shape.push_back(31 - (27 * i) / fall);
+        limit_shape.push_back(0);
+        points = new[limit_shape.size()];
+        peak = 0;
+        foreach (limit_shape[i]) begin
+            points[i] = 508 * limit_shape[i];
+            if (points[i] > points[peak]) peak = i;
+        end
+        r = fit_points(points, limit_shape.size(), peak);
+        if (r.status != 0) env.fail($sformatf("limit crossing of %0d points has fit status %0d", limit_shape.size(), r.status));
+        limit_center = r.center;
+        $display("  limit: crossing of %0d points, center %0d sixteenths", limit_shape.size(), limit_center);
+    endtask
+
+    // Pick the correction that gives the wanted error at an offset from E(s), with L = 1
+    function automatic logic [15:0] correction_for(int offset, int want);
+        int pc;
+        pc = offset + 4 + (limit_center >> 1) - want;
+        if (pc < -32768 || pc > 32767) env.fail($sformatf("error %0d at offset %0d needs correction %0d", want, offset, pc));
+        return 16'(pc);
+    endfunction
+
+    // Find how many words bring clk back to the same pclk phase
+    task automatic find_phase_grid();
+        longint a;
+        longint b;
+        wait_cycles(4);
+        @(posedge pclk);
+        @(posedge pclk);
+        a = clk_period_ps;
+        b = pclk_period_ps;
+        while (b != 0) begin
+            longint r;
+            r = a % b;
+            a = b;
+            b = r;
+        end
+        grid_words = int'(pclk_period_ps / a);
+        $display("  limit: clk %0d ps, pclk %0d ps, same phase every %0d words", clk_period_ps, pclk_period_ps, grid_words);
+        if (grid_words > 4000) env.fail($sformatf("clk and pclk repeat their phase only every %0d words", grid_words));
+    endtask
+
+    // Round a count up to the phase grid
+    function automatic logic [31:0] next_grid(logic [31:0] from);
+        logic [31:0] span;
+        span = 32'(8 * grid_words);
+        return from + (span - from % span) % span;
+    endfunction
+
+    // Enable with window 0 at the given count
+    task automatic start_at(logic [31:0] first);
+        win_first = first;
+        learn_bits = 2'b00;
+        reg_write(A_WIN_FIRST, first);
+        reg_write(A_CTRL, 32'h1);
+    endtask
+
+    // Wait for the next position result, then for apb_irq. The fit sets its bit at the edge that
+    // raises srv_pos_valid and the limit one edge later, so the delay runs from that edge.
+    task automatic time_irq(bit limit_bit, int pclk_limit, output irq_timing_t t);
+        int waited;
+        t = '{default: 0};
+        waited = 0;
+        while (srv_pos_valid !== 1'b1 && waited < 2000) begin
+            @(negedge clk);
+            waited++;
+        end
+        if (srv_pos_valid !== 1'b1) return;
+        t.seen = 1;
+        t.err = srv_pos_err;
+        t.event_edge = env.edge_count + int'(limit_bit);
+        t.event_count = env.word_count_next;
+        t.set_ps = clk_rise_ps + (limit_bit ? clk_period_ps : 0);
+        if (pclk_limit == 0) return;
+        if (apb_irq !== 1'b0) begin
+            env.fail("apb_irq was high before the event it should signal");
+            return;
+        end
+        for (int i = 0; i < pclk_limit && !t.rose; i++) begin
+            @(negedge pclk);
+            if (apb_irq === 1'b1) t.rose = 1;
+        end
+        if (!t.rose) return;
+        t.delay_ps = pclk_rise_ps - t.set_ps;
+        t.clk_edges = int'(t.delay_ps / clk_period_ps);
+        t.pclk_edges = int'((t.delay_ps + pclk_period_ps - 1) / pclk_period_ps);
+        t.phase_ps = int'(((t.set_ps - pclk_rise_ps) % pclk_period_ps + pclk_period_ps) % pclk_period_ps);
+    endtask
+
+    // Present one record on the phase grid, shifted by whole words, with the bus idle, and time apb_irq
+    // after its result. A limit record is placed one word earlier than the fit reference, so that its
+    // event lands at the reference's phase of pclk.
+    task automatic grid_window(string name, bit limit_bit, int shift, int offset, logic [15:0] pc,
+                               logic [15:0] want_err, bit stop_early, output irq_timing_t t);
+        logic [31:0] start;
+        int          stop_edge;
+
+        start = next_grid(env.word_count_next + 32'(cfg.half + 4000)) + 32'(8 * shift) - (limit_bit ? 32'd8 : 32'd0);
+        reg_write(A_IRQ_STATUS, 32'h3F);
+        reg_write(A_IRQ_ENABLE, limit_bit ? 32'h20 : 32'h01);
+        table_write(0, {pc, 16'h0000});
+        start_at(start - 32'(offset));
+
+        // Leave the bus idle from here, unless the enable is cleared while the fit runs
+        wait_count(start - 200);
+        env.add_record(start, limit_shape);
+        stop_edge = 0;
+        fork
+            time_irq(limit_bit, 600, t);
+            if (stop_early) begin
+                wait_count(start + 32'(8 * limit_shape.size()));
+                reg_write(A_CTRL, 32'h0);
+                stop_edge = env.edge_count;
+            end
+        join
+
+        if (!t.seen) env.fail($sformatf("%s: no position result came", name));
+        else if (t.err !== want_err) env.fail($sformatf("%s: position error 0x%04h, planned 0x%04h", name, t.err, want_err));
+        else if (!t.rose) env.fail($sformatf("%s: apb_irq did not rise within 600 pclk cycles of the event", name));
+        else begin
+            $display("  limit: %s, error 0x%04h, apb_irq after %0d clk and %0d pclk edges (%0d ps, pclk phase %0d ps)",
+                     name, t.err, t.clk_edges, t.pclk_edges, t.delay_ps, t.phase_ps);
+            env.checks_passed++;
+        end
+        if (stop_early) begin
+            if (stop_edge == 0 || stop_edge + 4 > t.event_edge)
+                env.fail($sformatf("%s: the disabling write ended at edge %0d, not before the result at %0d", name, stop_edge, t.event_edge));
+            else $display("  limit: CTRL.enable cleared %0d cycles before the result left", t.event_edge - stop_edge);
+        end else begin
+            stop_windows();
+        end
+        drain();
+        reg_check(A_IRQ_STATUS, $sformatf("IRQ_STATUS after %s", name));
+        env.model_sync();
+        if (env.model.irq_status[IRQ_LIMIT] != limit_bit)
+            env.fail($sformatf("%s: the model has IRQ_STATUS.limit %b", name, env.model.irq_status[IRQ_LIMIT]));
+    endtask
+
+    // Compare the delay after a limit with the fit reference
+    function automatic void same_delay(string name, irq_timing_t t, irq_timing_t reference);
+        if (!t.rose || !reference.rose) return;
+        if (t.phase_ps != reference.phase_ps)
+            env.fail($sformatf("%s: event at pclk phase %0d ps, reference at %0d ps", name, t.phase_ps, reference.phase_ps));
+        else if (t.clk_edges != reference.clk_edges || t.pclk_edges != reference.pclk_edges)
+            env.fail($sformatf("%s: apb_irq rose %0d clk and %0d pclk edges after the limit event, %0d and %0d after a fit",
+                               name, t.clk_edges, t.pclk_edges, reference.clk_edges, reference.pclk_edges));
+        else env.checks_passed++;
+    endfunction
+
+    // Clear bits 0 and 5 with one write while a limit result leaves k cycles after the write is queued.
+    // Returns {limit, fit} as read afterwards.
+    task automatic clear_meets_limit(int k, output logic [1:0] bits);
+        logic [31:0] queued;
+        logic [31:0] start;
+        apb_result_t r;
+        irq_timing_t t;
+        logic [31:0] data;
+        bit          err;
+
+        queued = next_grid(env.word_count_next + 32'(cfg.half + 6000));
+        start = queued + 32'(8 * k) - 32'(limit_latency);
+        reg_write(A_IRQ_STATUS, 32'h3F);
+        reg_write(A_IRQ_ENABLE, 32'h20);
+        table_write(0, 32'h8000_0000);
+        start_at(start - 32'd64);
+        wait_count(start - 200);
+        env.add_record(start, limit_shape);
+        fork
+            time_irq(1'b1, 0, t);
+            begin
+                wait_count(queued);
+                apb_access(1'b1, A_IRQ_STATUS, 32'h21, r);
+            end
+        join
+        if (r.err) env.fail("clearing write to IRQ_STATUS ended with apb_slverr");
+        env.post_write(A_IRQ_STATUS, 32'h21, r.end_edge);
+        if (!t.seen || t.err !== 16'h7FFF || t.event_count != queued + 32'(8 * k)) begin
+            env.fail($sformatf("clearing write at %0d cycles: result 0x%04h at count 0x%0h, planned 0x7fff at 0x%0h",
+                               k, t.err, t.event_count, queued + 32'(8 * k)));
+            bits = 2'b11;
+            return;
+        end
+        wait_cycles(12);
+        reg_read(A_IRQ_STATUS, data, err);
+        bits = {data[IRQ_LIMIT], data[IRQ_FIT]};
+
+        // Outcomes outside the access phase are fixed, and the limit never falls while the fit stays
+        if (bits == 2'b01) env.fail($sformatf("clearing write at %0d cycles kept fit and cleared limit", k));
+        else if (t.event_edge < r.start_edge && bits != 2'b00)
+            env.fail($sformatf("limit event at edge %0d, before the clearing write started at %0d, left bits %b",
+                               t.event_edge, r.start_edge, bits));
+        else if (t.event_edge - 1 > r.end_edge && bits != 2'b11)
+            env.fail($sformatf("fit at edge %0d, after the clearing write ended at %0d, left bits %b",
+                               t.event_edge - 1, r.end_edge, bits));
+        else env.checks_passed++;
+        if (apb_irq !== bits[1]) env.fail($sformatf("apb_irq is %b with IRQ_STATUS.limit %b and only bit 5 enabled", apb_irq, bits[1]));
+        $display("  limit: clearing write queued %0d cycles before the result (access edges %0d to %0d, events %0d and %0d): limit %b, fit %b",
+                 k, r.start_edge, r.end_edge, t.event_edge - 1, t.event_edge, bits[1], bits[0]);
+
+        // Take the order inside the access phase from the block
+        env.model_sync();
+        env.model.irq_status[IRQ_FIT] = bits[0];
+        env.model.irq_status[IRQ_LIMIT] = bits[1];
+        stop_windows();
+        drain();
+    endtask
+
+    // Run the limit interrupt and the revision register
+    task automatic test_limit();
+        config_t     c;
+        logic [31:0] data;
+        bit          err;
+        irq_timing_t reference;
+        irq_timing_t t;
+        int          values[$];
+        int          offsets[$];
+        int          low;
+        int          high;
+        int          found;
+        logic [1:0]  bits;
+        int          first_error;
+
+        $display("limit: position limit interrupt and revision register");
+
+        // Read the revision first after power-up
+        reg_read(A_REVISION, data, err);
+        if (err !== 1'b0 || data !== 32'h0000_00A1) env.fail($sformatf("REVISION reads 0x%0h with apb_slverr %b", data, err));
+        else env.checks_passed++;
+        reg_check(A_REVISION, "REVISION");
+
+        // Refuse a write to the revision, and change nothing
+        reg_write(A_IRQ_ENABLE, 32'h2A);
+        expect_slverr(1'b1, A_REVISION, "REVISION");
+        reg_read(A_REVISION, data, err);
+        if (err !== 1'b0 || data !== 32'h0000_00A1) env.fail($sformatf("REVISION reads 0x%0h after a refused write", data));
+        else env.checks_passed++;
+        check_reset_values("a refused write to REVISION");
+
+        // Read back bit 5 of IRQ_ENABLE
+        reg_write(A_IRQ_ENABLE, 32'hFFFF_FFFF);
+        reg_read(A_IRQ_ENABLE, data, err);
+        if (err || data !== 32'h3F) env.fail($sformatf("IRQ_ENABLE reads 0x%0h after writing ones", data));
+        else env.checks_passed++;
+        reg_write(A_IRQ_ENABLE, 32'h20);
+        reg_check(A_IRQ_ENABLE, "IRQ_ENABLE with only bit 5");
+        reg_write(A_IRQ_ENABLE, 32'hFFFF_FFDF);
+        reg_check(A_IRQ_ENABLE, "IRQ_ENABLE without bit 5");
+
+        // Write ones to a clear IRQ_STATUS, which sets nothing
+        reg_write(A_IRQ_STATUS, 32'hFFFF_FFFF);
+        reg_check(A_IRQ_STATUS, "IRQ_STATUS after writing ones");
+
+        c = default_config();
+        c.integ = 0;
+        c.shift = 0;
+        c.hi = 8000;
+        c.lo = 2000;
+        c.thresh = 2047;
+        c.pitch = 24000;
+        c.half = 3000;
+        apply_config(c);
+        make_limit_shape();
+        find_phase_grid();
+
+        // Time apb_irq after a fit alone, then after limits alone at the same pclk phase. Three phases a
+        // clk cycle apart span a pclk period, so that a delay one cycle off shows in at least one.
+        $display("  limit: apb_irq after a fit with IRQ_ENABLE 0x01, and after limits with 0x20");
+        for (int phase = 0; phase < 3; phase++) begin
+            string name;
+            grid_window($sformatf("fit reference at phase %0d", phase), 1'b0, phase, 64, correction_for(64, 100),
+                        16'd100, 1'b0, reference);
+            if (phase == 0) begin
+                limit_latency = int'(reference.event_count % (8 * grid_words));
+                $display("  limit: result %0d samples after the record's first point", limit_latency);
+            end
+            case (phase)
+                0: begin
+                    name = "0x7fff exactly";
+                    grid_window(name, 1'b1, phase, 64, correction_for(64, 32767), 16'h7FFF, 1'b0, t);
+                    same_delay(name, t, reference);
+                    name = "0x8000 exactly, enable cleared";
+                    grid_window(name, 1'b1, phase, -512, correction_for(-512, -32768), 16'h8000, 1'b1, t);
+                    same_delay(name, t, reference);
+                end
+                1: begin
+                    name = "0x8000 saturated";
+                    grid_window(name, 1'b1, phase, -512, 16'h7FFF, 16'h8000, 1'b0, t);
+                    same_delay(name, t, reference);
+                    name = "0x7fff saturated, enable cleared";
+                    grid_window(name, 1'b1, phase, 64, 16'h8000, 16'h7FFF, 1'b1, t);
+                    same_delay(name, t, reference);
+                end
+                default: begin
+                    name = "0x8000 exactly";
+                    grid_window(name, 1'b1, phase, -512, correction_for(-512, -32768), 16'h8000, 1'b0, t);
+                    same_delay(name, t, reference);
+                    name = "0x7fff exactly, enable cleared";
+                    grid_window(name, 1'b1, phase, 64, correction_for(64, 32767), 16'h7FFF, 1'b1, t);
+                    same_delay(name, t, reference);
+                end
+            endcase
+        end
+        check_counters("limit alone");
+
+        // Clear bit 5 and its enable with a core reset
+        $display("  limit: core reset with IRQ_STATUS.limit set and enabled");
+        if (apb_irq !== 1'b1) env.fail("apb_irq is low with IRQ_STATUS.limit set and enabled");
+        core_reset_start();
+        core_reset_settle();
+        release_core_and_access(A_REVISION, 1'b0, '0);
+        check_reset_values("a core reset with the limit bit set");
+        reg_check(A_REVISION, "REVISION after a core reset");
+        apply_config(c);
+
+        // Find the one write that clears the fit and meets the limit event
+        $display("  limit: clearing write meeting the limit event");
+        low = -4;
+        high = 40;
+        found = low - 1;
+        while (high - low > 1 && found < low) begin
+            int k;
+            k = (low + high) / 2;
+            clear_meets_limit(k, bits);
+            if (bits == 2'b00) low = k;
+            else if (bits == 2'b11) high = k;
+            else found = k;
+        end
+        if (found < low) begin
+            env.fail($sformatf("no clearing write met the limit event: bit 5 cleared at %0d cycles, both kept at %0d", low, high));
+        end else begin
+            clear_meets_limit(found - 1, bits);
+            if (bits != 2'b00) env.fail($sformatf("clearing write one cycle later than the meeting one left bits %b", bits));
+            clear_meets_limit(found + 1, bits);
+            if (bits != 2'b11) env.fail($sformatf("clearing write one cycle earlier than the meeting one left bits %b", bits));
+        end
+
+        // Keep bit 5 clear for errors next to the limits and one bit away from them
+        $display("  limit: errors next to the limits and one bit away from them");
+        values = '{32766, -32767};
+        for (int b = 1; b < 16; b++) begin
+            values.push_back(int'($signed(16'h7FFF ^ 16'(1 << b))));
+            values.push_back(int'($signed(16'h8000 ^ 16'(1 << b))));
+        end
+        c.pitch = 2400;
+        c.half = 1024;
+        apply_config(c);
+        table_fill(values.size(), values.size() + 7, 0);
+        foreach (values[s]) begin
+            offsets.push_back(values[s] >= 0 ? 64 : -512);
+            table_write(s, {correction_for(offsets[s], values[s]), 16'h0000});
+        end
+        reg_write(A_IRQ_STATUS, 32'h3F);
+        reg_write(A_IRQ_ENABLE, 32'h20);
+        first_error = limit_errors.size();
+        start_windows(3000, 0, 0);
+        irq_seen = 0;
+        irq_watch = 1;
+        foreach (values[s]) begin
+            logic [31:0] e;
+            e = window_center(s);
+            wait_count(e - 32'(c.half) - 200);
+            env.add_record(e + 32'(offsets[s]), limit_shape);
+        end
+        for (int i = 0; i < 2000 && limit_errors.size() - first_error < values.size(); i++) @(posedge clk);
+        wait_cycles(40);
+        irq_watch = 0;
+        stop_windows();
+        drain();
+        if (limit_errors.size() - first_error != values.size())
+            env.fail($sformatf("%0d position results for %0d records next to the limits", limit_errors.size() - first_error, values.size()));
+        else begin
+            foreach (values[i])
+                if (limit_errors[first_error + i] !== 16'(values[i]))
+                    env.fail($sformatf("position error 0x%04h, planned 0x%04h", limit_errors[first_error + i], 16'(values[i])));
+        end
+        if (irq_seen) env.fail("apb_irq rose for an error next to a limit");
+        else env.checks_passed++;
+        reg_read(A_IRQ_STATUS, data, err);
+        if (err || data[IRQ_LIMIT] !== 1'b0 || data[IRQ_FIT] !== 1'b1)
+            env.fail($sformatf("IRQ_STATUS reads 0x%0h after errors next to the limits", data));
+        else env.checks_passed++;
+        reg_check(A_IRQ_STATUS, "IRQ_STATUS after errors next to the limits");
+        check_counters("limit");
+    endtask
+
     // Stop a hung run
     initial begin
         int limit_us;
@@ -2205,6 +2653,7 @@
             "tables":       test_tables();
             "wrap":         test_wrap();
             "buffers":      test_buffers();
+            "limit":        test_limit();
             default:        env.fail($sformatf("unknown test %s", test_name));
         endcase
 
