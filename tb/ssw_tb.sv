// Bentbill-SSW testbench

module ssw_tb;
    timeunit 1ns;
    timeprecision 1ps;

    import ssw_model_pkg::*;
    import ssw_tb_pkg::*;

    // Drive and watch the ports
    logic        clk = 1'b0;
    logic        pclk = 1'b0;
    logic        rst_n = 1'b0;
    logic        presetn = 1'b0;
    logic [47:0] adc_data = '0;
    logic        adc_valid = 1'b0;
    wire  [23:0] wcs_freq_word;
    wire         wcs_freq_valid;
    wire  [15:0] srv_pos_err;
    wire  [8:0]  srv_pos_spiral;
    wire         srv_pos_valid;
    logic [12:0] apb_addr = '0;
    logic        apb_sel = 1'b0;
    logic        apb_enable = 1'b0;
    logic        apb_write = 1'b0;
    logic [31:0] apb_wdata = '0;
    wire  [31:0] apb_rdata;
    wire         apb_ready;
    wire         apb_slverr;
    wire         apb_irq;
    wire  [7:0]  scan_out;

    ssw dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .adc_data       (adc_data),
        .adc_valid      (adc_valid),
        .wcs_freq_word  (wcs_freq_word),
        .wcs_freq_valid (wcs_freq_valid),
        .srv_pos_err    (srv_pos_err),
        .srv_pos_spiral (srv_pos_spiral),
        .srv_pos_valid  (srv_pos_valid),
        .pclk           (pclk),
        .presetn        (presetn),
        .apb_addr       (apb_addr),
        .apb_sel        (apb_sel),
        .apb_enable     (apb_enable),
        .apb_write      (apb_write),
        .apb_wdata      (apb_wdata),
        .apb_rdata      (apb_rdata),
        .apb_ready      (apb_ready),
        .apb_slverr     (apb_slverr),
        .apb_irq        (apb_irq),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (8'h00),
        .scan_out       (scan_out)
    );

    string     test_name;
    int        seed;
    real       clk_period;
    bench_env  env;

    // Run both clocks
    initial begin
        clk_period = 7.2727;
        void'($value$plusargs("period_ns=%f", clk_period));
        forever #(clk_period / 2.0) clk = ~clk;
    end

    initial begin
        #3.1;
        forever #10.0 pclk = ~pclk;
    end

    // Count edges and feed the model
    bit          core_running = 0;
    int          count_start_edge = 32'h7FFF_FFFF;
    bit          reset_low_seen = 0;
    bit          checking = 0;
    bit          zero_check = 0;
    bit          junk_in_reset = 0;
    logic [23:0] last_freq_word = '0;

    always @(posedge clk) begin
        env.edge_count++;
        if (!rst_n) begin
            reset_low_seen = 1;
            core_running = 0;
        end else if (reset_low_seen) begin
            reset_low_seen = 0;
            count_start_edge = env.edge_count + 3;
            env.word_count_next = '0;
        end
        if (rst_n && env.edge_count >= count_start_edge) begin
            core_running = 1;
            env.push_word(adc_data, adc_valid);
        end
        env.model_advance(env.edge_count - env.model_lag);
    end

    // Watch outputs, drive next word
    always @(negedge clk) begin
        logic [47:0] data;
        bit          valid;

        if (checking && core_running) begin
            if (wcs_freq_valid === 1'b1) begin
                seen_freq_t s;
                s.cycle = env.edge_count + 1;
                s.word = wcs_freq_word;
                env.seen_freq.push_back(s);
                last_freq_word = wcs_freq_word;
            end else if (wcs_freq_valid !== 1'b0) begin
                env.fail("wcs_freq_valid is unknown");
            end else if (wcs_freq_word !== last_freq_word) begin
                env.fail($sformatf("wcs_freq_word changed to 0x%0h without wcs_freq_valid", wcs_freq_word));
                last_freq_word = wcs_freq_word;
            end
            if (srv_pos_valid === 1'b1) begin
                seen_pos_t s;
                s.cycle = env.edge_count + 1;
                s.err = srv_pos_err;
                s.spiral = srv_pos_spiral;
                env.seen_pos.push_back(s);
            end else if (srv_pos_valid !== 1'b0) begin
                env.fail("srv_pos_valid is unknown");
            end
            if (scan_out !== 8'h00) env.fail($sformatf("scan_out is 0x%0h in functional operation", scan_out));
            env.match_events();
        end
        if (zero_check && {wcs_freq_word, wcs_freq_valid, srv_pos_err, srv_pos_spiral, srv_pos_valid} !== '0)
            env.fail("core outputs are not 0 during core reset");

        if (core_running || (rst_n && env.edge_count + 1 >= count_start_edge)) begin
            env.make_word(env.word_count_next, data, valid);
            adc_data = data;
            adc_valid = valid;
        end else if (junk_in_reset) begin
            adc_data = {env.rnd(), env.rnd()};
            adc_valid = env.rnd() & 1;
        end else begin
            adc_data = '0;
            adc_valid = 1'b0;
        end
    end

    // Run one APB transfer from now, which must be just after a pclk edge
    localparam int APB_LIMIT = 64;

    int apb_last_start_edge;
    int apb_last_end_edge;
    int apb_last_wait;

    task automatic apb_now(input bit write, input int unsigned addr, input logic [31:0] wdata,
                           output logic [31:0] rdata, output bit err);
        int waited;
        apb_sel = 1'b1;
        apb_enable = 1'b0;
        apb_write = write;
        apb_addr = 13'(addr);
        apb_wdata = wdata;
        @(posedge pclk);
        #1;
        apb_enable = 1'b1;
        apb_last_start_edge = env.edge_count;
        waited = 0;
        forever begin
            @(negedge pclk);
            #9;
            waited++;
            if (apb_ready === 1'b1 || waited >= APB_LIMIT || !presetn) break;
        end
        rdata = apb_rdata;
        err = apb_slverr;
        apb_last_wait = waited;
        if (presetn && apb_ready !== 1'b1) begin
            env.fail($sformatf("apb_ready stayed low for %0d cycles (address 0x%0h)", waited, addr));
            err = 1'b1;
        end
        @(posedge pclk);
        #1;
        apb_last_end_edge = env.edge_count;
        apb_sel = 1'b0;
        apb_enable = 1'b0;
        apb_write = 1'b0;
    endtask

    // Serve test transfers in order
    task automatic apb_server();
        forever begin
            @(posedge pclk);
            #1;
            if (env.apb_queue.size() > 0 && presetn) begin
                apb_request_t r;
                int           id;
                logic [31:0]  rdata;
                bit           err;
                id = env.apb_completed;
                r = env.apb_queue.pop_front();
                apb_now(r.write, r.addr, r.wdata, rdata, err);
                env.apb_finish(id, r, rdata, err, apb_last_start_edge, apb_last_end_edge, apb_last_wait);
            end
        end
    endtask

    // Wait for a queued transfer
    task automatic apb_wait(int id);
        while (env.apb_completed <= id) @(posedge pclk);
    endtask

    task automatic apb_access(input bit write, input int unsigned addr, input logic [31:0] wdata,
                              output apb_result_t r);
        int id;
        id = env.apb_submit(write, addr, wdata);
        apb_wait(id);
        r = env.apb_take(id);
    endtask

    task automatic apb_transfer(input bit write, input int unsigned addr, input logic [31:0] wdata,
                                output logic [31:0] rdata, output bit err);
        apb_result_t r;
        apb_access(write, addr, wdata, r);
        rdata = r.rdata;
        err = r.err;
        apb_last_wait = r.waited;
    endtask

    task automatic reg_write(int unsigned addr, logic [31:0] data);
        apb_wait(env.request_write(addr, data));
    endtask

    task automatic reg_read(int unsigned addr, output logic [31:0] data, output bit err);
        apb_result_t r;
        apb_access(1'b0, addr, '0, r);
        data = r.rdata;
        err = r.err;
    endtask

    // Compare a register with the model
    task automatic reg_check(int unsigned addr, string name, logic [31:0] mask = 32'hFFFF_FFFF);
        apb_wait(env.request_check(addr, name, mask));
    endtask

    task automatic expect_slverr(bit write, int unsigned addr, string name);
        apb_result_t r;
        apb_access(write, addr, 32'hA5A5_5A5A, r);
        if (r.err !== 1'b1) env.fail($sformatf("%s of %s at 0x%0h did not end with apb_slverr", write ? "write" : "read", name, addr));
        else if (!write && r.rdata !== '0) env.fail($sformatf("read of %s with apb_slverr gave 0x%0h", name, r.rdata));
        else env.checks_passed++;
    endtask

    // Reach the tables
    function automatic int unsigned table_address(int s);
        return ((s & 1) ? A_TAB_ODD : A_TAB_EVEN) + 4 * (s >> 1);
    endfunction

    task automatic table_write(int s, logic [31:0] value);
        reg_write(table_address(s), value);
    endtask

    task automatic table_check(int first, int last);
        apb_result_t r;
        int          mismatches;
        env.model_sync();
        mismatches = 0;
        for (int s = first; s <= last; s++) begin
            apb_access(1'b0, table_address(s), '0, r);
            env.check_table(s, r, mismatches);
        end
        $display("  tables: %0d words of spirals %0d to %0d compared, %0d mismatches", last - first + 1, first, last, mismatches);
    endtask

    // Fill the words a test uses
    task automatic table_fill(int first, int last, int spread);
        int id;
        for (int s = first; s <= last; s++) begin
            logic [15:0] tc;
            logic [15:0] pc;
            tc = 16'(env.rnd_range(-spread, spread));
            pc = 16'(env.rnd_range(-spread, spread));
            id = env.request_write(table_address(s), {pc, tc});
        end
        apb_wait(id);
    endtask

    // Assert and settle rst_n
    task automatic core_reset_start();
        @(negedge clk);
        rst_n = 1'b0;
        env.reset_fall_edge = env.edge_count + 1;
    endtask

    task automatic core_reset_settle();
        repeat (3) @(posedge clk);
        zero_check = 1;
        env.settle_core_reset();
        last_freq_word = '0;
    endtask

    // Power up with both resets
    task automatic power_up();
        rst_n = 1'b0;
        presetn = 1'b0;
        repeat (10) @(posedge clk);
        @(posedge pclk);
        #1;
        presetn = 1'b1;
        repeat (4) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        wait (core_running);
        repeat (2) @(posedge clk);
        checking = 1;
    endtask

    // Wait for a sample count
    task automatic wait_count(logic [31:0] target);
        while ($signed(env.word_count_next - target) < 0) @(negedge clk);
    endtask

    task automatic wait_cycles(int cycles);
        repeat (cycles) @(posedge clk);
    endtask

    // Wait for every expected output
    task automatic drain(int limit_cycles = 800);
        int waited;
        waited = 0;
        env.model_sync();
        while (env.work_pending() && waited < limit_cycles) begin
            @(posedge clk);
            env.model_sync();
            waited++;
        end
        repeat (8) @(posedge clk);
        env.model_sync();
        if (env.model.freq_queue.size() > 0 || env.model.pos_queue.size() > 0)
            env.fail($sformatf("outputs still missing after %0d cycles: %0d frequency words, %0d position results",
                               waited, env.model.freq_queue.size(), env.model.pos_queue.size()));
    endtask

    // Mirror the window settings
    typedef struct {
        int          step;
        int          integ;
        int          shift;
        int          hi;
        int          lo;
        logic [31:0] pos;
        logic [31:0] neg;
        int          thresh;
        int          pitch;
        int          half;
        int          offset;
        int          center;
        int          kp;
        int          ki;
        int          loop_shift;
        int          learn_t;
        int          learn_p;
    } config_t;

    config_t     cfg;
    logic [31:0] win_first;

    // Start from a common configuration
    function automatic config_t default_config();
        config_t c;
        c.step = 16384;
        c.integ = 0;
        c.shift = 2;
        c.hi = 2200;
        c.lo = 1600;
        c.pos = 32'h00FF_00FF;
        c.neg = 32'hFF00_FF00;
        c.thresh = 450;
        c.pitch = 2200;
        c.half = 760;
        c.offset = 0;
        c.center = 24'h40_0000;
        c.kp = 64;
        c.ki = 4;
        c.loop_shift = 4;
        c.learn_t = 2;
        c.learn_p = 2;
        return c;
    endfunction

    task automatic apply_config(config_t c);
        cfg = c;
        apb_wait(env.request_config(c.step, c.integ, c.shift, c.hi, c.lo, c.pos, c.neg, c.thresh, c.pitch,
                                    c.half, c.offset, c.center, c.kp, c.ki, c.loop_shift, c.learn_t, c.learn_p));
    endtask

    // Enable with window 0 ahead
    logic [1:0] learn_bits = 2'b00;

    task automatic start_windows(int lead_samples, bit learn_t, bit learn_p);
        win_first = (env.word_count_next + 32'(lead_samples)) & ~32'h7;
        learn_bits = {learn_p, learn_t};
        reg_write(A_WIN_FIRST, win_first);
        reg_write(A_CTRL, {29'd0, learn_bits, 1'b1});
    endtask

    // Disable, keeping learning on, because fits still in flight learn when they return
    task automatic stop_windows();
        reg_write(A_CTRL, {29'd0, learn_bits, 1'b0});
    endtask

    // Disable inside empty window s
    task automatic stop_in_window(int s);
        wait_count(window_center(s) - 32'(cfg.half) + 16);
        stop_windows();
        if (cfg.half < 160) align_nomark(4);
    endtask

    // Take the count of windows closed without a mark from the block. Short
    // windows pass while the disabling write is in flight, and the word it
    // applies to is free.
    task automatic align_nomark(int slack);
        logic [31:0] data;
        bit          err;
        int          diff;
        env.model_sync();
        reg_read(A_CNT_NOMARK, data, err);
        diff = int'(data) - env.model.counter[CNT_NOMARK];
        if (err || diff < -slack || diff > slack)
            env.fail($sformatf("CNT_NOMARK reads %0d, expected %0d within %0d", data, env.model.counter[CNT_NOMARK], slack));
        else begin
            env.model.counter[CNT_NOMARK] = int'(data);
            $display("  windows closed while disabling: %0d more than the model took", diff);
        end
    endtask

    function automatic logic [31:0] window_center(int s);
        return win_first + 32'(s) * 32'(cfg.pitch);
    endfunction

    // Wait for a matched frequency word
    task automatic wait_freq(int target, int limit_cycles = 400);
        int waited;
        waited = 0;
        while (env.freq_matched < target && waited < limit_cycles) begin
            @(posedge clk);
            waited++;
        end
        if (env.freq_matched < target) env.fail($sformatf("frequency word %0d did not come", target));
    endtask

    // Check the last mark's registers
    task automatic check_mark_registers();
        logic [31:0] data;
        bit          err;
        freq_event_t e;
        e = env.last_freq_event;
        reg_read(A_MARK_TIME, data, err);
        env.expect_equal($sformatf("MARK_TIME of spiral %0d", e.spiral), data, e.mark_time);
        reg_read(A_MARK_CORR, data, err);
        env.expect_equal($sformatf("MARK_CORR of spiral %0d", e.spiral), data, {20'd0, e.corr});
        reg_read(A_LAST_TIMING, data, err);
        env.expect_equal($sformatf("LAST_TIMING of spiral %0d", e.spiral), data, {7'd0, e.spiral, e.err});
    endtask

    // Compare counters and status
    task automatic check_counters(string phase);
        apb_wait(env.request_counters());
        $display("  %s: counters marks %0d, nomark %0d, fits %0d, invalid %0d, dropped %0d", phase,
                 env.model.counter[CNT_MARKS], env.model.counter[CNT_NOMARK], env.model.counter[CNT_FITS],
                 env.model.counter[CNT_INVALID], env.model.counter[CNT_DROPPED]);
    endtask

    // Run the sustained workload
    task automatic test_workload();
        config_t     c;
        int          crossings;
        logic [31:0] first_center;
        logic [31:0] last_center;
        real         idle_start;
        real         idle_end;
        logic [31:0] dropped;
        bit          err;

        crossings = 160;
        void'($value$plusargs("crossings=%d", crossings));
        $display("workload: %0d crossings, learning on", crossings);
        c = default_config();
        c.integ = 1;
        c.shift = 3;
        c.thresh = 350;
        c.pitch = 2200;
        c.half = 1000;
        c.offset = -669;
        apply_config(c);
        table_fill(0, crossings + 1, 40);
        reg_write(A_IRQ_ENABLE, 32'h1F);
        start_windows(3000, 1, 1);
        env.late_fit_threshold = 76;

        // Present jittered crossings
        for (int s = 0; s < crossings; s++) begin
            logic [31:0] e;
            logic [31:0] center;
            e = window_center(s);
            wait_count(e - c.half - 800);
            env.add_valid(e - c.half, 2 * c.half);
            env.add_mark(e - 669 + env.rnd_range(-6, 6), 16);
            center = e + 500 + env.rnd_range(-100, 100);
            env.add_triangle(center, 320, env.rnd_range(28, 31), env.rnd_range(0, 31));
            if (s == 0) first_center = center;
            last_center = center;
            if (s % 40 == 39) $display("  workload: %0d crossings presented", s + 1);
        end
        stop_in_window(crossings);
        drain();
        $display("  workload: %0d fits returned after the next window opened", env.late_fits);

        // Idle between windows, enabled
        start_windows(8 * 8000, 0, 0);
        drain();
        wait_cycles(300);
        idle_start = $realtime;
        $display("  workload: idle stretch from %0.1f ns", idle_start);
        wait_cycles(3000);
        idle_end = $realtime;
        $display("  workload: idle stretch to %0.1f ns", idle_end);

        // Read the counters only now
        check_counters("workload");
        reg_read(A_CNT_DROPPED, dropped, err);
        table_check(0, crossings + 1);

        $display("FIGURE fit_latency_cycles %0d", env.max_fit_latency);
        $display("FIGURE crossings_dropped %0d", dropped);
        $display("FIGURE crossing_interval_cycles %0d", int'((last_center - first_center) / (8 * (crossings - 1))));
        $display("FIGURE mark_to_freq_cycles %0d", env.max_mark_latency);
        $display("FIGURE idle_start_ns %0d", int'(idle_start));
        $display("FIGURE idle_end_ns %0d", int'(idle_end));
        if (dropped != 0) env.fail($sformatf("workload dropped %0d crossings", dropped));
        if (env.model.counter[CNT_FITS] != crossings) env.fail($sformatf("workload gave %0d valid fits for %0d crossings", env.model.counter[CNT_FITS], crossings));
    endtask

    // Present one mark a window
    task automatic phase_marks(int first, int count, int kind, int amp, int thresh);
        for (int i = 0; i < count; i++) begin
            logic [31:0] e;
            logic [31:0] t;
            int          target;
            e = window_center(first + i);
            wait_count(e - cfg.half - 400);
            env.add_valid(e - cfg.half, 2 * cfg.half);
            case (kind)
                0: begin
                    t = e - 304 + 32'(i % 8);
                    env.add_mark(t, amp);
                end
                1: begin
                    t = e - 304 + 32'(env.rnd_range(-60, 60));
                    env.add_mark(t, amp);
                end
                2: begin
                    t = e - 304 + 32'(i % 8);
                    env.add_block(t - 31, 17, amp);
                end
                default: begin
                    t = e - 304 + 32'(env.rnd_range(-60, 60));
                    env.add_mark(t, amp);
                    env.add_noise(t - 40, 80, 3);
                end
            endcase
            target = env.freq_matched + 1;
            wait_count(t + 8);
            wait_freq(target);
            check_mark_registers();
        end
    endtask

    // Present marks at every phase
    task automatic test_phases();
        config_t c;
        int      spiral;
        int      closing_spirals[2];
        int      corrections[2];
        int      next_corrections[2];

        $display("phases: marks at every phase and across word boundaries");
        c = default_config();
        c.integ = 0;
        c.shift = 4;
        c.hi = 16'hFFFF;
        c.lo = 0;
        c.pitch = 1600;
        c.half = 400;
        c.offset = -304;
        c.center = 24'h80_0000;
        c.kp = 1;
        c.ki = 0;
        c.loop_shift = 0;
        c.thresh = 450;
        apply_config(c);
        table_fill(0, 63, 3);

        // Pass the peak alone
        $display("  phases: peak alone above the threshold");
        start_windows(4000, 0, 0);
        phase_marks(0, 8, 0, 16, 450);
        stop_in_window(8);

        // Pass the neighbours too, so that a peak at sample 0 first passes at sample 7 before it
        $display("  phases: neighbours above the threshold, peaks straddling words");
        reg_write(A_SYNC_THRESH, 350);
        start_windows(4000, 0, 0);
        phase_marks(0, 16, 0, 16, 350);
        stop_in_window(16);

        // Tie phases within and across words
        $display("  phases: equal correlations, earliest wins");
        reg_write(A_SYNC_POS, 32'h0000_FFFF);
        reg_write(A_SYNC_NEG, 32'h0000_0000);
        reg_write(A_SYNC_THRESH, 16 * 14 - 20);
        start_windows(4000, 0, 0);
        phase_marks(0, 8, 2, 14, 16 * 14 - 20);
        stop_in_window(8);

        // Try random templates
        $display("  phases: random templates");
        for (int round = 0; round < 3; round++) begin
            logic [31:0] pos;
            logic [31:0] neg;
            pos = env.rnd();
            neg = env.rnd() & ~pos;
            reg_write(A_SYNC_POS, pos);
            reg_write(A_SYNC_NEG, neg);
            reg_write(A_SYNC_THRESH, ($countones(pos | neg) * 12) & 32'hFFF);
            start_windows(4000, 0, 0);
            phase_marks(0, 6, 3, 14, 0);
            stop_in_window(6);
        end

        // Try random loop gains
        $display("  phases: random loop gains");
        reg_write(A_SYNC_POS, 32'h00FF_00FF);
        reg_write(A_SYNC_NEG, 32'hFF00_FF00);
        reg_write(A_SYNC_THRESH, 450);
        for (int round = 0; round < 2; round++) begin
            reg_write(A_LOOP_KP, env.rnd() & 32'hFFF);
            reg_write(A_LOOP_KI, env.rnd() & 32'hFFF);
            reg_write(A_LOOP_SHIFT, env.rnd() & 32'h1F);
            reg_write(A_FREQ_CENTER, env.rnd() & 32'hFF_FFFF);
            start_windows(4000, 0, 0);
            phase_marks(0, 8, 1, 16, 450);
            stop_in_window(8);
        end
        check_counters("phases");
        $display("  phases: %0d marks taken from the next word, %0d ties with the next word kept the first",
                 env.model.marks_from_next_word, env.model.marks_tied_with_next_word);
        if (env.model.marks_from_next_word == 0 || env.model.marks_tied_with_next_word == 0)
            env.fail("marks across a word boundary were not presented");

        // Peak on the closing word of an even and an odd window. Its neighbour on the window's last word
        // passes first, so the mark comes from the closing word and still belongs to that window. The
        // next spiral gets a different correction, so a mark filed under it shows in the error.
        $display("  phases: first pass on a window's last word, larger peak on its closing word");
        closing_spirals = '{4, 7};
        corrections = '{25, -41};
        next_corrections = '{-13, 57};
        reg_write(A_SYNC_THRESH, 350);
        reg_write(A_SYNC_OFFSET, cfg.half - 2);
        reg_write(A_FREQ_CENTER, 24'h80_0000);
        reg_write(A_LOOP_KP, 1);
        reg_write(A_LOOP_KI, 0);
        reg_write(A_LOOP_SHIFT, 0);
        foreach (closing_spirals[i]) begin
            table_write(closing_spirals[i], {16'd0, 16'(corrections[i])});
            table_write(closing_spirals[i] + 1, {16'd0, 16'(next_corrections[i])});
        end
        start_windows(4000, 0, 0);
        foreach (closing_spirals[i]) begin
            int          s;
            logic [31:0] e;
            logic [31:0] t;
            int          target;
            freq_event_t mark;
            s = closing_spirals[i];
            e = window_center(s);
            t = e + 32'(cfg.half);
            wait_count(e - cfg.half - 400);
            env.add_valid(e - cfg.half, 2 * cfg.half + 8);
            env.add_mark(t, 16);
            target = env.freq_matched + 1;
            wait_count(t + 8);
            wait_freq(target);
            mark = env.last_freq_event;
            $display("  phases: spiral %0d, mark at 0x%0h, timing error %0d, frequency word 0x%0h",
                     s, mark.mark_time, $signed(mark.err), mark.word);
            if (mark.spiral !== 9'(s) || mark.mark_time !== t || mark.err !== 16'(2 - corrections[i]))
                env.fail($sformatf("model gave the mark of spiral %0d at 0x%0h with error %0d, expected spiral %0d at 0x%0h with error %0d",
                                   mark.spiral, mark.mark_time, $signed(mark.err), s, t, 2 - corrections[i]));
            check_mark_registers();
        end
        stop_in_window(8);
        check_counters("phases, closing words");
    endtask

    // Learn over several passes
    task automatic test_learning();
        config_t c;
        int      passes;
        int      spread;

        passes = 4;
        void'($value$plusargs("passes=%d", passes));
        $display("learning: %0d passes of 512 spirals, errors alternating +4 and -4", passes);
        c = default_config();
        c.integ = 0;
        c.shift = 2;
        c.thresh = 450;
        c.pitch = 288;
        c.half = 128;
        c.offset = -89;
        c.kp = 16;
        c.ki = 1;
        c.loop_shift = 3;
        c.learn_t = 4;
        c.learn_p = 4;
        apply_config(c);
        $display("  learning: clearing both tables");
        for (int s = 0; s < 512; s++) table_write(s, 32'h0);
        start_windows(3000, 1, 1);
        env.late_fit_threshold = c.pitch / 8;

        for (int pass = 0; pass < passes; pass++) begin
            int sign;
            sign = (pass % 2 == 0) ? 4 : -4;
            for (int s = 0; s < 512; s++) begin
                logic [31:0] e;
                e = window_center(pass * 512 + s);
                wait_count(e - c.half - 400);
                env.add_valid(e - c.half, 2 * c.half);
                env.add_mark(e - 89 + 32'(sign), 16);
                if (s % 8 == 0) env.add_triangle(e + 32'(sign), 64, 31, 0);
            end
            $display("  learning: pass %0d presented", pass);
        end
        stop_in_window(passes * 512);
        drain();
        $display("  learning: %0d fits returned after the next window had opened", env.late_fits);
        if (env.late_fits == 0) env.fail("no fit returned after the next window had opened");
        table_check(0, 511);

        // Check corrections stayed near zero
        spread = 0;
        for (int s = 0; s < 512; s++) begin
            int tc;
            tc = int'($signed(env.model.table_value[s][15:0]));
            if (tc > 1 || tc < -1) spread++;
        end
        if (spread != 0) env.fail($sformatf("%0d timing corrections moved away from zero", spread));
        check_counters("learning");
    endtask

    // Present one shape, read its fit
    task automatic fit_case(int s, int a[$], int want);
        logic [31:0] e;
        logic [31:0] data;
        bit          err;
        e = window_center(s);
        wait_count(e - cfg.half - 400);
        env.add_record(e - 200, a);
        wait_count(e + cfg.half + 8);
        wait_cycles(620);
        env.model_sync();
        if (env.model.last_fit[18:16] != 3'(want))
            env.fail($sformatf("test shape for status %0d gave %0d in the model", want, env.model.last_fit[18:16]));
        reg_check(A_LAST_FIT, $sformatf("LAST_FIT of spiral %0d", s), (want == 0) ? 32'hFFFF_FFFF : 32'hFFFF_E000);
        reg_check(A_CNT_INVALID, "CNT_INVALID");
    endtask

    // Present degenerate and saturating fits
    task automatic test_degenerate();
        config_t c;
        int      a[$];
        int      s;

        $display("degenerate: too few points, flat flanks, centers outside, saturation");
        c = default_config();
        c.integ = 0;
        c.shift = 0;
        c.hi = 8000;
        c.lo = 2000;
        c.thresh = 2047;
        c.pitch = 9600;
        c.half = 800;
        apply_config(c);
        table_fill(0, 31, 30);
        start_windows(3000, 1, 1);
        s = 0;

        // Present directed shapes
        $display("  degenerate: directed shapes");
        a = '{20, 0};                         fit_case(s++, a, 1);
        a = '{20, 25, 0};                     fit_case(s++, a, 1);
        a = '{30, 20, 10, 5, 0};              fit_case(s++, a, 1);
        a = '{25, 25, 25, 10, 10, 26, 20, 0}; fit_case(s++, a, 2);
        a = '{18, 20, 30, 10, 10, 10, 29, 29, 0}; fit_case(s++, a, 3);
        a = '{16, 20, 24, 28, 31, 31, 31, 31, 31, 31, 0}; fit_case(s++, a, 0);

        // Present searched noisy shapes
        $display("  degenerate: searched shapes");
        for (int round = 0; round < 2; round++)
            for (int want = 0; want <= 4; want++) begin
                env.shape_for(want, a);
                fit_case(s++, a, want);
            end
        stop_in_window(s);
        drain();

        // Saturate learned corrections far out
        $display("  degenerate: saturation in a wide window");
        reg_write(A_WIN_HALF, 36000);
        reg_write(A_WIN_PITCH, 80000);
        reg_write(A_LEARN_SHIFT, 32'h0000);
        reg_write(A_SYNC_THRESH, 450);
        reg_write(A_SYNC_OFFSET, 0);
        table_write(0, {16'd32000, 16'd32000});
        cfg.half = 36000;
        cfg.pitch = 80000;
        start_windows(36000 + 3000, 1, 1);
        begin
            logic [31:0] e;
            e = window_center(0);
            wait_count(e + 34000 - 400);
            env.add_valid(e + 33900, 200);
            env.add_mark(e + 34000, 16);
            a = '{18, 24, 30, 31, 27, 20, 12, 6};
            wait_count(e + 35000 - 400);
            env.add_record(e + 35000, a);
            wait_count(e + 36000 + 8);
        end
        stop_windows();
        drain();
        env.model_sync();
        if (env.model.table_value[0] !== 32'h7FFF_7FFF)
            env.fail($sformatf("far mark and crossing left corrections 0x%08h, not saturated", env.model.table_value[0]));
        table_check(0, 0);

        // Saturate errors against extreme corrections
        $display("  degenerate: saturation of errors and the frequency word");
        reg_write(A_WIN_HALF, 2400);
        reg_write(A_WIN_PITCH, 8000);
        reg_write(A_FREQ_CENTER, 24'hFF_FFF0);
        reg_write(A_LOOP_KP, 4095);
        reg_write(A_LOOP_KI, 0);
        reg_write(A_LOOP_SHIFT, 0);
        table_write(0, {16'h8000, 16'h8000});
        table_write(1, {16'h7FFF, 16'h7FFF});
        cfg.half = 2400;
        cfg.pitch = 8000;
        start_windows(2400 + 3000, 1, 1);
        for (int w = 0; w < 2; w++) begin
            logic [31:0] e;
            logic [31:0] mark_at;
            logic [31:0] cross_at;
            e = window_center(w);
            mark_at = (w == 0) ? e + 100 : e - 2000;
            cross_at = (w == 0) ? e + 1000 : e - 1000;
            wait_count(e - 2400 - 400);
            env.add_valid(mark_at - 100, 200);
            env.add_mark(mark_at, 16);
            a = '{18, 24, 30, 31, 27, 20, 12, 6};
            env.add_record(cross_at, a);
        end
        wait_count(window_center(1) + 2400 + 8);
        stop_windows();
        drain();
        if (!env.saw_freq_top || !env.saw_freq_zero || !env.saw_err_top || !env.saw_err_bottom)
            env.fail("saturated outputs were not all presented");
        table_check(0, 31);
        check_counters("degenerate");
    endtask

    // Read every register against its reset value
    task automatic check_reset_values(string after);
        int unsigned map[$];
        logic [31:0] data;
        logic [31:0] count_before;
        logic [31:0] count_after;
        bit          err;
        int          id;

        map = '{A_CTRL, A_STATUS, A_IRQ_STATUS, A_IRQ_ENABLE, A_PATTERN_STEP, A_INTEG_LEN, A_ENV_SHIFT,
                A_REC_HI, A_REC_LO, A_SYNC_POS, A_SYNC_NEG, A_SYNC_THRESH, A_WIN_FIRST, A_WIN_PITCH,
                A_WIN_HALF, A_SYNC_OFFSET, A_FREQ_CENTER, A_LOOP_KP, A_LOOP_KI, A_LOOP_SHIFT,
                A_LEARN_SHIFT, A_REC_CTRL, A_REC_DESC0, A_REC_DESC1, A_REC_DESC2, A_LAST_FIT,
                A_LAST_TIMING, A_MARK_TIME, A_MARK_CORR, A_LAST_DROP, A_CNT_CLEAR, A_CNT_MARKS,
                A_CNT_NOMARK, A_CNT_FITS, A_CNT_INVALID, A_CNT_DROPPED};
        foreach (map[i]) id = env.request_check(map[i], $sformatf("register 0x%03h after %s", map[i], after));
        apb_wait(id);

        // The count runs from the reset, so only its range is known
        count_before = env.word_count_next;
        reg_read(A_SAMPLE_COUNT, data, err);
        count_after = env.word_count_next;
        if (err || data - count_before > count_after - count_before)
            env.fail($sformatf("SAMPLE_COUNT after %s read 0x%0h outside 0x%0h to 0x%0h", after, data, count_before, count_after));
        else env.checks_passed++;
        env.model_sync();
        if (apb_irq !== env.model.irq_level()) env.fail($sformatf("apb_irq is %b after %s", apb_irq, after));
        else env.checks_passed++;
        $display("  %0d registers and apb_irq compared after %s", map.size() + 1, after);
    endtask

    // Close records at window ends
    task automatic test_window_close();
        config_t     c;
        logic [31:0] data;
        bit          err;
        int          a[$];
        logic [31:0] count_before;
        logic [31:0] count_after;

        $display("window_close: accesses with no window, fits across a window close");

        // Access right after reset
        check_reset_values("power-up");
        reg_check(A_CTRL, "CTRL");
        reg_check(A_STATUS, "STATUS");
        reg_check(A_REC_HI, "REC_HI");
        reg_check(A_SYNC_THRESH, "SYNC_THRESH");
        reg_write(A_IRQ_ENABLE, 32'h0F);
        reg_check(A_IRQ_ENABLE, "IRQ_ENABLE");
        count_before = env.word_count_next;
        reg_read(A_SAMPLE_COUNT, data, err);
        count_after = env.word_count_next;
        if (err || data - count_before > count_after - count_before) env.fail($sformatf("SAMPLE_COUNT read 0x%0h outside 0x%0h to 0x%0h", data, count_before, count_after));
        else env.checks_passed++;
        reg_write(A_CTRL, 32'h1);
        reg_check(A_CTRL, "CTRL while enabled with no window");
        reg_write(A_CTRL, 32'h0);

        // Clear the counts. Enabled with no window, every word closes an empty one.
        reg_write(A_CNT_CLEAR, 32'h1);
        reg_write(A_IRQ_STATUS, 32'h1F);
        env.model_sync();
        env.model.counter[CNT_NOMARK] = 0;
        env.model.irq_status = '0;
        reg_check(A_CNT_NOMARK, "CNT_NOMARK after clearing");

        c = default_config();
        c.integ = 0;
        c.shift = 2;
        c.thresh = 350;
        c.pitch = 9600;
        c.half = 400;
        c.offset = 0;
        apply_config(c);
        table_fill(0, 15, 20);
        start_windows(3000, 1, 1);

        // Close on the last inside words
        for (int w = 0; w < 3; w++) begin
            logic [31:0] e;
            e = window_center(w);
            wait_count(e - c.half - 400);
            a = '{20, 28, 31, 26, 20, 0};
            env.add_levels(e + 392 - 8 * w - 8 * 7, '{0, 0, 20, 28, 31, 26, 20, 0}, '{0, 0, 0, 0, 0, 0, 0, 0});
            env.add_mark(e - 300, 16);
            wait_count(e + c.half + 8);
            $display("  window_close: record closing %0d words before the window end", w);
            reg_check(A_STATUS, "STATUS between windows", 32'h0000_000F);
            wait_cycles(620);
            reg_check(A_LAST_FIT, "LAST_FIT");
        end

        // Leave a record open at close
        begin
            logic [31:0] e;
            e = window_center(3);
            wait_count(e - c.half - 400);
            env.add_levels(e + 392 - 8 * 4, '{0, 0, 20, 28, 31, 26, 20, 0}, '{0, 0, 0, 0, 0, 0, 0, 0});
            env.add_mark(e - 300, 16);
            wait_count(e + c.half + 64);
            reg_check(A_LAST_DROP, "LAST_DROP after a window closed on an open record");
        end

        // Mark the last and closing words
        for (int w = 4; w < 12; w++) begin
            logic [31:0] e;
            e = window_center(w);
            wait_count(e - c.half - 400);
            env.add_mark(e + c.half - 8 + 32'(w - 4), 16);
            env.add_valid(e + c.half - 64, 96);
            wait_count(e + c.half + 64);
        end
        wait_count(window_center(11) + c.half + 64);

        // Leave a record open, then idle words up to and past the close. Nothing valid follows, so the
        // drop must come from the closing word alone.
        begin
            logic [31:0] e;
            e = window_center(12);
            wait_count(e - c.half - 400);
            env.add_mark(e - 300, 16);
            env.add_levels(e + 64, '{0, 0, 20, 28, 31, 26, 20}, '{0, 0, 0, 0, 0, 0, 0});
            wait_count(e + 128);
            reg_check(A_STATUS, "STATUS with a record open", 32'h0000_0003);
            wait_count(e + c.half + 64);
            $display("  window_close: record left open over idle words to the window close");
            reg_check(A_LAST_DROP, "LAST_DROP after an idle window close on an open record");
            reg_check(A_STATUS, "STATUS after an idle window close", 32'h0000_000F);
            reg_check(A_CNT_DROPPED, "CNT_DROPPED after an idle window close");
        end
        stop_windows();
        drain();
        check_counters("window_close");
        table_check(0, 15);
    endtask

    // Flag work running beside a test
    bit background_done;

    // Present reset-run traffic
    task automatic reset_traffic_window(int w, bit crossing);
        logic [31:0] e;
        e = window_center(w);
        wait_count(e - cfg.half - 400);
        env.add_valid(e - cfg.half, 2 * cfg.half);
        env.add_mark(e - 89 + 32'(env.rnd_range(-5, 5)), 16);
        if (crossing) env.add_triangle(e + 32'(env.rnd_range(-8, 8)), 64, 31, env.rnd_range(0, 31));
    endtask

    // Configure short windows
    function automatic config_t short_window_config();
        config_t c;
        c = default_config();
        c.integ = 0;
        c.shift = 2;
        c.thresh = 450;
        c.pitch = 288;
        c.half = 128;
        c.offset = -89;
        c.kp = 16;
        c.ki = 1;
        c.loop_shift = 3;
        c.learn_t = 1;
        c.learn_p = 1;
        return c;
    endfunction

    // Access during core reset
    task automatic access_during_core_reset();
        logic [31:0] data;
        bit          err;
        apb_transfer(1'b0, A_REC_HI, '0, data, err);
        if (err !== 1'b1 || data !== '0) env.fail($sformatf("read during core reset: apb_slverr %b, data 0x%0h", err, data));
        else if (apb_last_wait > 3) env.fail($sformatf("read during core reset took %0d cycles", apb_last_wait));
        else env.checks_passed++;
        apb_transfer(1'b1, A_IRQ_ENABLE, 32'h1F, data, err);
        if (err !== 1'b1) env.fail("write during core reset did not end with apb_slverr");
        else env.checks_passed++;
    endtask

    // Release rst_n and access at once
    task automatic release_core_and_access(int unsigned addr, bit write, logic [31:0] wdata);
        logic [31:0] data;
        bit          err;
        @(posedge pclk);
        #1;
        rst_n = 1'b1;
        zero_check = 0;
        apb_now(write, addr, wdata, data, err);
        if (err) begin
            if (data !== '0) env.fail($sformatf("access with apb_slverr right after core reset gave 0x%0h", data));
            $display("  reset: first access after core reset ended with apb_slverr");
        end else begin
            $display("  reset: first access after core reset completed");
            if (write) env.post_write(addr, wdata, env.edge_count);
            else env.expect_equal("first read after core reset", data, env.model.read_register(addr));
        end
        wait (core_running);
        reg_check(A_IRQ_ENABLE, "IRQ_ENABLE after the first access");
    endtask

    // Release rst_n so that the access phase is first sampled at the given pclk edge after it, 1 or 2.
    // The core flag is released at the second edge, so like the core at its edge 2 it still refuses
    // the access sampled there, and the transfer must end at once with apb_slverr.
    task automatic release_core_in_access(int edge_number, bit write, int unsigned addr, logic [31:0] wdata);
        @(posedge pclk);
        #1;
        apb_sel = 1'b1;
        apb_enable = 1'b0;
        apb_write = write;
        apb_addr = 13'(addr);
        apb_wdata = wdata;
        if (edge_number == 2) rst_n = 1'b1;
        @(posedge pclk);
        #1;
        apb_enable = 1'b1;
        rst_n = 1'b1;
        zero_check = 0;
        repeat (2) @(negedge pclk);
        #9;
        if (apb_ready !== 1'b1 || apb_slverr !== 1'b1 || apb_rdata !== '0)
            env.fail($sformatf("%s sampled at pclk edge %0d after rst_n rose: apb_ready %b, apb_slverr %b, apb_rdata 0x%0h",
                               write ? "write" : "read", edge_number, apb_ready, apb_slverr, apb_rdata));
        else env.checks_passed++;
        @(posedge pclk);
        #1;
        apb_sel = 1'b0;
        apb_enable = 1'b0;
        apb_write = 1'b0;
        wait (core_running);
    endtask

    // Reset the core in mid-traffic
    task automatic test_reset_core();
        config_t c;
        int      offsets[4];

        $display("reset_core: core reset during learning writes and transfers");

        // Reset an idle core
        core_reset_start();
        core_reset_settle();
        access_during_core_reset();
        release_core_and_access(A_IRQ_ENABLE, 1'b1, 32'h15);
        core_reset_start();
        core_reset_settle();
        release_core_and_access(A_REC_HI, 1'b0, '0);
        reg_check(A_REC_HI, "REC_HI");
        reg_check(A_SYNC_THRESH, "SYNC_THRESH");
        reg_check(A_CTRL, "CTRL");

        // Access while the core flag is still set
        $display("  reset_core: accesses at the first two pclk edges after rst_n rises");
        apply_config(short_window_config());
        core_reset_start();
        core_reset_settle();
        release_core_in_access(1, 1'b1, A_IRQ_ENABLE, 32'h1F);
        check_reset_values("a core reset");
        core_reset_start();
        core_reset_settle();
        release_core_in_access(2, 1'b1, A_IRQ_ENABLE, 32'h1F);
        reg_check(A_IRQ_ENABLE, "IRQ_ENABLE after a refused write");
        core_reset_start();
        core_reset_settle();
        release_core_in_access(2, 1'b0, A_REC_HI, '0);
        reg_check(A_IRQ_ENABLE, "IRQ_ENABLE after a refused write");

        // Reset after marks and fits
        offsets = '{8, 10, 12, -1};
        c = short_window_config();
        apply_config(c);
        table_fill(0, 127, 500);
        for (int round = 0; round < 4; round++) begin
            int          mark_edge;
            int          victim;
            logic [31:0] e;
            logic [31:0] data;
            bit          err;

            if (offsets[round] >= 0) $display("  reset_core: round %0d, reset %0d cycles after a mark", round, offsets[round]);
            else $display("  reset_core: round %0d, reset as a fit result leaves", round);
            start_windows(3000, 1, 1);
            for (int w = 0; w < 17; w++) reset_traffic_window(w, w % 8 == 0);
            e = window_center(16);
            if (offsets[round] >= 0) begin
                wait_count(e - 89 + 8);
                repeat (offsets[round] - 1) @(posedge clk);
            end else begin
                int target;
                target = env.pos_matched + env.seen_pos.size();
                while (env.seen_pos.size() + env.pos_matched <= target) @(negedge clk);
            end

            // Start a table write, then reset
            victim = 100 + round;
            background_done = 0;
            fork
                begin
                    apb_transfer(1'b1, table_address(victim), 32'hDEAD_0000 + round, data, err);
                    if (err !== 1'b1) begin
                        $display("  reset_core: table write finished before the reset");
                        env.post_write(table_address(victim), 32'hDEAD_0000 + round, env.reset_fall_edge - 1);
                    end else begin
                        env.model.table_post(env.reset_fall_edge, victim, 32'hFFFF_FFFF, 32'hDEAD_0000 + round, 1);
                    end
                    background_done = 1;
                end
            join_none
            repeat (6) @(posedge clk);
            core_reset_start();
            core_reset_settle();
            wait (background_done);
            env.model.table_fold(32'h7FFF_FFFF);
            repeat (4) @(posedge clk);
            release_core_and_access(A_IRQ_ENABLE, 1'b1, 32'h3);
            check_reset_values($sformatf("the reset of round %0d", round));
            table_check(0, 127);
            apply_config(c);
        end
        reg_write(A_CTRL, 32'h0);
        check_counters("reset_core");
    endtask

    // Reset the APB side in a transfer
    task automatic apb_reset_in_transfer(bit write, int unsigned addr, logic [31:0] wdata,
                                         int unsigned next_addr, string name);
        logic [31:0] data;
        bit          err;
        bit          started;
        started = 0;
        fork
            begin
                apb_transfer(write, addr, wdata, data, err);
            end
            begin
                @(posedge pclk);
                repeat (4) @(posedge pclk);
                #2;
                presetn = 1'b0;
            end
        join
        if (write) env.post_write(addr, wdata, env.edge_count);
        apb_sel = 1'b0;
        apb_enable = 1'b0;
        for (int i = 0; i < 3; i++) begin
            @(negedge pclk);
            if ({apb_ready, apb_slverr, apb_irq, apb_rdata} !== '0) env.fail("APB outputs are not 0 during presetn");
            else env.checks_passed++;
        end
        @(posedge pclk);
        #1;
        presetn = 1'b1;
        env.model_sync();
        begin
            logic [31:0] want;
            want = env.model.read_register(next_addr);
            apb_now(1'b0, next_addr, '0, data, err);
            if (err) env.fail($sformatf("first read after presetn (%s) ended with apb_slverr", name));
            else env.expect_equal($sformatf("first read after presetn (%s)", name), data, want);
        end
    endtask

    // Assert presetn just after a write is accepted, and move the address while it is low. The write
    // may or may not cross before presetn, but it must never land on the address of a later cycle.
    task automatic apb_reset_after_accept(int unsigned addr, logic [31:0] wdata, int unsigned moved_addr, int delay_ns);
        logic [31:0] old_value;
        logic [31:0] moved_value;
        logic [31:0] data;
        bit          err;

        env.model_sync();
        old_value = env.model.read_register(addr);
        moved_value = env.model.read_register(moved_addr);

        // Run setup and access, then reset the bridge after the accepting edge
        @(posedge pclk);
        #1;
        apb_sel = 1'b1;
        apb_enable = 1'b0;
        apb_write = 1'b1;
        apb_addr = 13'(addr);
        apb_wdata = wdata;
        @(posedge pclk);
        #1;
        apb_enable = 1'b1;
        @(posedge pclk);
        #(delay_ns);
        presetn = 1'b0;
        apb_sel = 1'b0;
        apb_enable = 1'b0;
        apb_write = 1'b0;
        apb_addr = 13'(moved_addr);
        apb_wdata = ~wdata;
        repeat (2) @(posedge pclk);
        #1;
        presetn = 1'b1;

        // Check the moved address first, then the written one
        apb_now(1'b0, moved_addr, '0, data, err);
        if (err) env.fail($sformatf("read of 0x%03h after presetn ended with apb_slverr", moved_addr));
        else env.expect_equal($sformatf("register 0x%03h after a write to 0x%03h was cut by presetn", moved_addr, addr), data, moved_value);
        apb_now(1'b0, addr, '0, data, err);
        if (err) env.fail($sformatf("read of 0x%03h after presetn ended with apb_slverr", addr));
        else if (data === wdata) begin
            env.post_write(addr, wdata, env.edge_count);
            env.checks_passed++;
            $display("  reset_apb: write cut %0d ns after its accepting edge took effect", delay_ns);
        end else begin
            env.expect_equal($sformatf("register 0x%03h after its write was cut by presetn", addr), data, old_value);
            $display("  reset_apb: write cut %0d ns after its accepting edge was dropped", delay_ns);
        end
    endtask

    // Reset the APB side alone
    task automatic test_reset_apb();
        config_t c;
        int      windows;

        $display("reset_apb: APB reset alone in mid-transfer while the core runs");
        c = short_window_config();
        c.learn_t = 2;
        apply_config(c);
        table_fill(0, 511, 300);
        reg_write(A_IRQ_ENABLE, 32'h00);
        start_windows(3000, 1, 1);
        windows = 160;
        background_done = 0;
        fork
            begin
                for (int w = 0; w < windows; w++) begin
                    logic [31:0] e;
                    e = window_center(w);
                    wait_count(e - cfg.half - 400);
                    if (w % 40 < 30) begin
                        env.add_valid(e - cfg.half, 2 * cfg.half);
                        env.add_mark(e - 89 + 32'(env.rnd_range(-5, 5)), 16);
                        if (w % 8 == 0) env.add_triangle(e + 32'(env.rnd_range(-8, 8)), 64, 31, env.rnd_range(0, 31));
                    end
                end
                background_done = 1;
            end
        join_none

        wait_cycles(800);
        $display("  reset_apb: register write in flight");
        apb_reset_in_transfer(1'b1, A_IRQ_ENABLE, 32'h08, A_IRQ_ENABLE, "IRQ_ENABLE");
        wait_cycles(300);
        $display("  reset_apb: table write in flight");
        apb_reset_in_transfer(1'b1, table_address(400), 32'h1234_5678, table_address(400), "table word");
        wait_cycles(300);
        $display("  reset_apb: read in flight");
        apb_reset_in_transfer(1'b0, A_SYNC_POS, '0, A_REC_HI, "REC_HI");
        wait_cycles(300);
        $display("  reset_apb: write just accepted, address moved during presetn");
        for (int i = 0; i < 4; i++) begin
            apb_reset_after_accept(A_WIN_FIRST, 32'h0000_0017 + 32'(i), A_IRQ_ENABLE, 6 + 3 * i);
            wait_cycles(100);
        end

        // Drop the interrupt with presetn
        $display("  reset_apb: interrupt through presetn");
        wait (apb_irq === 1'b1 || background_done);
        if (apb_irq !== 1'b1) env.fail("apb_irq never rose for windows without a mark");
        @(posedge pclk);
        #1;
        presetn = 1'b0;
        @(negedge pclk);
        if (apb_irq !== 1'b0) env.fail("apb_irq is high during presetn");
        repeat (2) @(posedge pclk);
        #1;
        presetn = 1'b1;

        // The bridge leaves reset at the second pclk edge, so apb_irq can only rise after it
        repeat (2) @(posedge pclk);
        #1;
        if (apb_irq !== 1'b0) env.fail("apb_irq rose by the second pclk edge after presetn, before the bridge left reset");
        else env.checks_passed++;
        repeat (4) @(posedge pclk);
        if (apb_irq !== 1'b1) env.fail("apb_irq did not return after presetn");
        else env.checks_passed++;

        // Reset idle, then access at once
        @(posedge pclk);
        #1;
        presetn = 1'b0;
        repeat (2) @(posedge pclk);
        #1;
        presetn = 1'b1;
        begin
            logic [31:0] data;
            bit          err;
            apb_now(1'b1, A_IRQ_ENABLE, 32'h00, data, err);
            if (err) env.fail("first write after an idle presetn ended with apb_slverr");
            env.post_write(A_IRQ_ENABLE, 32'h00, env.edge_count);
        end
        wait (background_done);
        stop_in_window(windows);
        drain();
        table_check(400, 400);
        table_check(0, 160);
        check_counters("reset_apb");
    endtask

    // Check the held record
    task automatic check_held_record();
        int words;
        env.model_sync();
        reg_check(A_REC_CTRL, "REC_CTRL");
        reg_check(A_REC_DESC0, "REC_DESC0");
        reg_check(A_REC_DESC1, "REC_DESC1");
        reg_check(A_REC_DESC2, "REC_DESC2");
        if (!env.model.held) begin
            env.fail("model holds no record after a capture");
            return;
        end
        words = (int'(env.model.buf_desc0[env.model.held_buffer][27:18]) + 1) / 2;
        for (int i = 0; i < words; i++)
            reg_check(A_REC_BUF + 32'h400 * env.model.held_buffer + 4 * i, $sformatf("REC_BUF word %0d", i),
                      env.model.buf_known[env.model.held_buffer][i]);
        for (int b = 0; b < 4; b++)
            if (b != env.model.held_buffer) expect_slverr(1'b0, A_REC_BUF + 32'h400 * b, "a buffer that is not held");
        expect_slverr(1'b1, A_REC_BUF + 32'h400 * env.model.held_buffer, "the held buffer");
    endtask

    // Exercise the record pool
    task automatic test_pool();
        config_t     c;
        int          a[$];
        int          irq_rise_edge;
        logic [31:0] e;

        $display("pool: capture, exhaustion and every drop cause");
        c = default_config();
        c.integ = 0;
        c.shift = 0;
        c.hi = 8000;
        c.lo = 2000;
        c.thresh = 2047;
        c.pitch = 4000;
        c.half = 400;
        apply_config(c);
        table_fill(0, 63, 100);

        // Capture one record
        $display("  pool: capture and hold a record");
        reg_write(A_IRQ_ENABLE, 32'h10);
        reg_write(A_REC_CTRL, 32'h1);
        reg_check(A_REC_CTRL, "REC_CTRL with a capture armed");
        start_windows(3000, 0, 0);
        e = window_center(0);
        wait_count(e - c.half - 400);
        a = '{18, 24, 30, 31, 27, 20, 12, 6};
        env.add_record(e, a);
        wait_count(e + c.half + 8);
        stop_windows();
        wait_cycles(620);
        env.model_sync();
        if (apb_irq !== 1'b1) env.fail("apb_irq did not rise for the held record");
        check_held_record();
        reg_write(A_IRQ_STATUS, 32'h1F);
        reg_write(A_IRQ_ENABLE, 32'h04);

        // Exhaust the pool, one buffer held
        $display("  pool: record pool exhaustion");
        reg_write(A_WIN_HALF, 24);
        reg_write(A_WIN_PITCH, 64);
        cfg.half = 24;
        cfg.pitch = 64;
        start_windows(2000, 0, 0);
        for (int w = 0; w < 6; w++) begin
            e = window_center(w);
            wait_count(e - 24 - 200);
            env.add_levels(e - 16, '{20, 26, 20, 0}, '{0, 0, 0, 0});
        end
        irq_rise_edge = -1;
        wait_count(window_center(5) + 64);
        for (int i = 0; i < 200 && irq_rise_edge < 0; i++) begin
            @(posedge clk);
            if (apb_irq === 1'b1) irq_rise_edge = env.edge_count;
        end
        wait_count(window_center(8));
        stop_windows();
        drain();
        align_nomark(6);
        env.model_sync();
        if (env.model.drops_by_cause[DROP_NO_BUF] == 0) env.fail("no crossing was dropped for want of a buffer");
        if (irq_rise_edge < 0) env.fail("apb_irq did not rise for the dropped crossings");
        else $display("  pool: apb_irq rose %0d cycles after the first drop", irq_rise_edge - env.model.first_drop_edge);

        // Free the held buffer
        $display("  pool: release the held buffer");
        reg_write(A_REC_CTRL, 32'h2);
        reg_check(A_REC_CTRL, "REC_CTRL after release");
        reg_check(A_REC_DESC0, "REC_DESC0 after release");
        expect_slverr(1'b0, A_REC_BUF, "a released buffer");

        // Present every drop cause
        $display("  pool: drop causes and records of 512 points");
        reg_write(A_WIN_HALF, 2400);
        reg_write(A_WIN_PITCH, 5600);
        cfg.half = 2400;
        cfg.pitch = 5600;
        start_windows(2400 + 4000, 0, 0);
        e = window_center(0);
        wait_count(e - 2400 - 1000);
        env.add_levels(e - 2400 - 400, '{0, 20, 24, 20, 0}, '{0, 0, 0, 0, 0});
        env.add_levels(e - 1000, '{0, 20, 26, 20, 0}, '{0, 0, 0, 0, 0});
        env.add_levels(e + 1000, '{0, 20, 26, 20, 0}, '{0, 0, 0, 0, 0});
        e = window_center(1);
        wait_count(e - 2400 - 400);
        begin
            int la[$];
            int lb[$];
            la = '{0};
            for (int i = 0; i < 40; i++) la.push_back(24);
            la.push_back(0);
            foreach (la[i]) lb.push_back(0);
            env.add_levels(e + 2400 - 8 * 20, la, lb);
        end
        e = window_center(2);
        wait_count(e - 2400 - 400);
        begin
            int la[$];
            int lb[$];
            la = '{0};
            for (int i = 0; i < 530; i++) la.push_back(5 + (i % 20));
            la.push_back(0);
            la.push_back(0);
            la.push_back(20);
            la.push_back(25);
            la.push_back(20);
            la.push_back(0);
            foreach (la[i]) lb.push_back(0);
            env.add_levels(e - 2350, la, lb);
        end
        for (int w = 3; w < 5; w++) begin
            int la[$];
            int lb[$];
            e = window_center(w);
            wait_count(e - 2400 - 400);
            la = '{0};
            for (int i = 0; i < 256; i++) la.push_back(16 + (15 * i) / 255);
            for (int i = 0; i < 255; i++) la.push_back(31 - (27 * i) / 254);
            la.push_back(0);
            foreach (la[i]) lb.push_back(0);
            env.add_levels(e - 2300, la, lb);
        end
        wait_count(window_center(4) + 2400 + 8);
        stop_windows();
        drain();
        env.model_sync();
        for (int cause = 1; cause <= 5; cause++)
            if (env.model.drops_by_cause[cause] == 0) env.fail($sformatf("no drop of cause %0d was presented", cause));
        $display("  pool: drops by cause 1 to 5: %0d %0d %0d %0d %0d", env.model.drops_by_cause[1], env.model.drops_by_cause[2],
                 env.model.drops_by_cause[3], env.model.drops_by_cause[4], env.model.drops_by_cause[5]);
        check_counters("pool");
        reg_check(A_STATUS, "STATUS");
    endtask

    // Check registers and the table port
    task automatic test_tables();
        int unsigned rw[$];
        int unsigned ro[$];
        config_t     c;

        $display("tables: register masks, errors, table access and collisions with learning");
        rw = '{A_IRQ_ENABLE, A_PATTERN_STEP, A_INTEG_LEN, A_ENV_SHIFT, A_REC_HI, A_REC_LO, A_SYNC_POS,
               A_SYNC_NEG, A_SYNC_THRESH, A_WIN_FIRST, A_WIN_PITCH, A_WIN_HALF, A_SYNC_OFFSET,
               A_FREQ_CENTER, A_LOOP_KP, A_LOOP_KI, A_LOOP_SHIFT, A_LEARN_SHIFT};
        ro = '{A_STATUS, A_REC_DESC0, A_REC_DESC1, A_REC_DESC2, A_LAST_FIT, A_LAST_TIMING, A_MARK_TIME,
               A_MARK_CORR, A_LAST_DROP, A_CNT_MARKS, A_CNT_NOMARK, A_CNT_FITS, A_CNT_INVALID, A_CNT_DROPPED};

        // Check writable masks
        foreach (rw[i]) begin
            reg_write(rw[i], 32'hFFFF_FFFF);
            reg_check(rw[i], $sformatf("register 0x%03h after writing ones", rw[i]));
            reg_write(rw[i], env.rnd());
            reg_check(rw[i], $sformatf("register 0x%03h", rw[i]));
        end

        // Check error responses
        foreach (ro[i]) begin
            expect_slverr(1'b1, ro[i], "a read-only register");
            reg_check(ro[i], $sformatf("register 0x%03h after a refused write", ro[i]));
        end
        expect_slverr(1'b0, 'h094, "an unmapped address");
        expect_slverr(1'b1, 'h094, "an unmapped address");
        expect_slverr(1'b0, 'h400, "an unmapped address");
        expect_slverr(1'b1, 'h7FC, "an unmapped address");
        expect_slverr(1'b0, A_REC_BUF, "a record buffer that is not held");
        expect_slverr(1'b0, A_REC_BUF + 'hC04, "a record buffer that is not held");
        expect_slverr(1'b1, A_REC_BUF + 'h400, "a record buffer");
        reg_write(A_CNT_CLEAR, 32'h1);

        // Write and read tables
        $display("  tables: firmware reads and writes");
        table_fill(0, 511, 32767);
        for (int i = 0; i < 48; i++) table_write(env.rnd_range(0, 511), env.rnd());
        table_write(0, 32'h0123_4567);
        table_write(1, 32'h89AB_CDEF);
        table_write(510, 32'hFEDC_BA98);
        table_write(511, 32'h7654_3210);
        table_check(0, 511);

        // Meet learning writes with firmware. The pitch leaves room for the slowest case, which waits
        // for the fit before it writes.
        $display("  tables: firmware writes meeting learning writes");
        c = default_config();
        c.integ = 0;
        c.shift = 2;
        c.thresh = 450;
        c.pitch = 6400;
        c.half = 400;
        c.offset = 300;
        c.learn_t = 1;
        c.learn_p = 1;
        apply_config(c);
        table_fill(0, 31, 200);
        reg_write(A_CTRL, 0);
        start_windows(4000, 1, 1);
        for (int w = 0; w < 24; w++) begin
            logic [31:0] e;
            int          kind;
            e = window_center(w);
            kind = w % 4;
            if (kind == 0) begin
                wait_count(e - c.half - 1200);
                table_write(w, env.rnd());
            end
            wait_count(e - c.half - 200);
            env.add_valid(e - c.half, 2 * c.half);
            env.add_mark(e + 300 + 32'(env.rnd_range(-5, 5)), 16);
            if (w % 6 != 5) env.add_triangle(e + 100 + 32'(env.rnd_range(-8, 8)), 64, 31, env.rnd_range(0, 31));
            case (kind)
                1: begin
                    wait_count(e - c.half + 32);
                    table_write(w, env.rnd());
                end
                2: begin
                    wait_count(e + c.half + 8);
                    wait_cycles(620);
                    table_write(w, env.rnd());
                end
                3: begin
                    wait_count(e - c.half + 32);
                    table_write(w + 64, env.rnd());
                    table_check(w + 128, w + 128);
                end
                default: ;
            endcase
        end
        wait_count(window_center(23) + c.half + 16);
        stop_windows();
        drain();
        if (env.freq_matched != 24) env.fail($sformatf("%0d of 24 windows gave a mark", env.freq_matched));
        table_check(0, 160);
        check_counters("tables");
    endtask

    // Diamond of levels with a valid fit, rising over rise points and falling over fall
    function automatic void diamond_levels(int rise, int fall, output int a[$]);
        for (int tries = 0; tries < 1000; tries++) begin
            int          pts[];
            int          peak;
            fit_result_t r;
            a.delete();
            for (int i = 0; i <= rise; i++) a.push_back(16 + (15 * i) / rise - env.rnd_range(0, 1));
            a[0] = 16;
            a[rise] = 31;
            for (int i = 1; i <= fall; i++) a.push_back(31 - (27 * i) / fall + env.rnd_range(-1, 0));
            a.push_back(env.rnd_range(0, 3));
            pts = new[a.size()];
            peak = 0;
            foreach (a[i]) begin
                pts[i] = 508 * a[i];
                if (pts[i] > pts[peak]) peak = i;
            end
            r = fit_points(pts, a.size(), peak);
            if (r.status == 0) return;
        end
        env.fail($sformatf("found no valid diamond of %0d and %0d points", rise, fall));
    endfunction

    // Present a long diamond in window s, from the given sample on
    task automatic buffer_record(int s, int start = -96);
        int a[$];
        wait_count(window_center(s) - 32'(cfg.half) - 200);
        diamond_levels(env.rnd_range(10, 12), env.rnd_range(10, 12), a);
        env.add_record(window_center(s) + 32'(start), a);
    endtask

    // Capture the record of spiral s and read it back
    task automatic capture_spiral(int s);
        $display("  buffers: capture the record of spiral %0d", s);
        wait_count(window_center(s) - 32'(cfg.half) - 2400);
        reg_write(A_REC_CTRL, 32'h1);
        reg_check(A_REC_CTRL, "REC_CTRL with a capture armed");
        buffer_record(s);
        wait_count(window_center(s) + 32'(cfg.half) + 8);
        wait_cycles(620);
        check_held_record();
        reg_write(A_REC_CTRL, 32'h2);
        reg_check(A_REC_CTRL, "REC_CTRL after release");
        reg_check(A_REC_DESC0, "REC_DESC0 after release");
    endtask

    // Present one wide crossing per interval length, and capture its record
    task automatic interval_crossing(int integ, int phase = 0, int step = 0);
        logic [31:0] e;
        int          peak;
        int          shift;
        int          width;
        peak = (508 * 31 * (integ + 1) * 9) / 8;
        shift = 0;
        while ((peak >> shift) > 60000) shift++;
        width = 8 * (integ + 1) * env.rnd_range(5, 8);
        if (step == 0) step = env.rnd_range(1024, 64512);
        $display("  buffers: INTEG_LEN %0d, crossing %0d samples wide, ENV_SHIFT %0d, PATTERN_STEP %0d, phase %0d",
                 integ, 2 * width, shift, step, phase);
        reg_write(A_PATTERN_STEP, step);
        reg_write(A_INTEG_LEN, integ);
        reg_write(A_ENV_SHIFT, shift);
        reg_write(A_REC_HI, (peak >> shift) / 3);
        reg_write(A_REC_LO, (peak >> shift) / 5);
        reg_write(A_REC_CTRL, 32'h1);
        cfg.integ = integ;
        start_windows(cfg.half + 3000, 1, 1);
        e = window_center(0);
        env.add_valid(e - cfg.half, 2 * cfg.half);
        env.add_mark(e - cfg.half + 400, 16);
        env.add_triangle(e + 32'(env.rnd_range(-200, 200)), width, 31, phase);
        wait_count(e + cfg.half + 8);
        stop_windows();
        drain();
        reg_check(A_LAST_FIT, "LAST_FIT");
        check_held_record();
        reg_write(A_REC_CTRL, 32'h2);
    endtask

    // Close a record of about 480 points at the end of window 0 and a long diamond early in window 1.
    // The first keeps tracker 0 busy for about 350 cycles, so the second goes to tracker 1. The second
    // has equal cosine and sine levels, and its falling-flank term A is chosen with bit 42 set.
    task automatic long_records_in_both_trackers();
        config_t     c;
        int          first[$];
        int          level[$];
        logic [31:0] e;
        wide_t       a_fall;

        c = cfg;
        c.half = 2400;
        c.pitch = 2 * 2400 + 16;
        c.thresh = 2047;
        apply_config(c);
        diamond_levels(240, 240, first);
        env.fall_term_with_bit(42, level, a_fall);
        $display("  buffers: %0d and %0d point records back to back, falling-flank A 0x%0h", first.size(),
                 level.size(), a_fall);

        start_windows(c.half + 3000, 0, 1);
        e = window_center(0);
        wait_count(e - 32'(c.half) - 400);
        env.add_record(e + 32'(c.half) - 8 * 32'(first.size() + 1), first);
        e = window_center(1);
        env.add_levels(e - 32'(c.half), level, level);
        wait_count(e + 32'(c.half) + 8);
        stop_windows();
        drain();
        reg_check(A_LAST_FIT, "LAST_FIT of the record in tracker 1");
    endtask

    // Fill every buffer, keep both trackers busy, and capture records of chosen spirals
    task automatic test_buffers();
        config_t c;
        int      lengths[8];

        $display("buffers: four records in flight, both trackers, long intervals, captures");
        c = default_config();
        c.integ = 0;
        c.shift = 0;
        c.hi = 8000;
        c.lo = 2000;
        c.thresh = 2047;
        c.pitch = 272;
        c.half = 128;
        c.offset = 0;
        apply_config(c);
        table_fill(0, 511, 200);
        reg_write(A_IRQ_ENABLE, 32'h1F);

        // Close four records a window apart, so that the third and fourth find buffers 0 and 1 busy
        start_windows(3000, 0, 1);
        for (int s = 8; s < 12; s++) buffer_record(s);
        for (int s = 40; s < 44; s++) buffer_record(s);

        // Open records on the first word of their windows, before the prefetched correction returns
        $display("  buffers: records opening with their windows");
        for (int s = 60; s < 68; s += 3) buffer_record(s, -cfg.half);
        capture_spiral(170);
        for (int s = 300; s < 304; s++) buffer_record(s);
        capture_spiral(341);
        stop_in_window(345);
        drain();
        check_counters("buffers");
        $display("  buffers: records opened in buffers 0 to 3: %0d %0d %0d %0d", env.model.records_by_buffer[0],
                 env.model.records_by_buffer[1], env.model.records_by_buffer[2], env.model.records_by_buffer[3]);
        foreach (env.model.records_by_buffer[b])
            if (env.model.records_by_buffer[b] < 3) env.fail($sformatf("only %0d records were opened in buffer %0d", env.model.records_by_buffer[b], b));

        // Close a record long before its window ends, with no valid word after it
        c.pitch = 16000;
        c.half = 6000;
        c.thresh = 450;
        apply_config(c);
        $display("  buffers: one record early in a long window");
        start_windows(c.half + 3000, 0, 1);
        buffer_record(0, 400 - c.half);
        wait_count(window_center(0) + 32'(c.half) + 8);
        stop_windows();
        drain();

        // Fit a long record in the second tracker while the first still works on a longer one
        long_records_in_both_trackers();

        // Integrate over more than two words
        lengths = '{2, 5, 13, 40, 63, 0, 1, 3};
        foreach (lengths[i]) interval_crossing(lengths[i]);

        // Carry the crossing on the sine alone, at steps that reach every table index
        interval_crossing(0, 24, 6400);
        interval_crossing(1, 24, 2048);
        check_counters("buffers, long intervals");
        table_check(0, 0);
    endtask

    // Wrap spiral index and count
    task automatic test_wrap();
        config_t     c;
        logic [31:0] data;
        bit          err;
        logic [31:0] e;
        logic [31:0] t_dut;
        logic [31:0] delta;
        int          windows;

        $display("wrap: spiral index past 511 and sample count past 2^32");
        c = short_window_config();
        c.pitch = 192;
        c.half = 64;
        c.offset = -28;
        apply_config(c);
        table_fill(0, 511, 50);
        start_windows(3000, 1, 1);
        windows = 536;
        for (int w = 0; w < windows; w++) begin
            e = window_center(w);
            wait_count(e - c.half - 300);
            if (w >= 480) begin
                env.add_valid(e - c.half, 2 * c.half);
                env.add_mark(e - 28 + 32'(env.rnd_range(-3, 3)), 16);
                if (w % 12 == 0) env.add_triangle(e + 24, 36, 31, 0);
            end
            if (w % 128 == 127) $display("  wrap: window %0d", w + 1);
        end
        stop_in_window(windows);
        drain();
        check_counters("wrap spiral");
        table_check(0, 31);
        table_check(470, 511);

        // Load the count, align from a mark
        $display("  wrap: count loaded near 2^32");
        reg_write(A_SAMPLE_COUNT, 32'hFFFF_8000);
        env.model_sync();
        c = default_config();
        c.integ = 0;
        c.shift = 2;
        c.thresh = 450;
        c.pitch = 4000;
        c.half = 1600;
        c.offset = 0;
        c.kp = 1;
        c.ki = 0;
        c.loop_shift = 0;
        c.learn_t = 0;
        apply_config(c);
        start_windows(1600 + 2000, 0, 0);
        e = window_center(0);
        wait_count(e - 400);
        env.add_valid(e - 100, 200);
        env.add_mark(e, 16);
        wait_count(e + 16);
        wait_freq(env.freq_matched + 1, 600);
        reg_read(A_MARK_TIME, t_dut, err);
        delta = t_dut - env.last_freq_event.mark_time;
        $display("  wrap: count alignment differs by %0d samples from the write's end", $signed(delta));
        if (delta[2:0] != 0 || ($signed(delta) > 8 * 40) || ($signed(delta) < -8 * 40))
            env.fail($sformatf("mark time 0x%0h is not a whole number of words near 0x%0h", t_dut, env.last_freq_event.mark_time));
        reg_read(A_LAST_TIMING, data, err);
        begin
            logic [31:0] reference;
            reference = win_first + env.model.table_value[0][15:0];
            env.expect_equal("LAST_TIMING of the alignment mark", data,
                         {7'd0, 9'd0, 16'(sat16(longint'($signed(t_dut - {win_first[31:0]} - {{16{env.model.table_value[0][15]}}, env.model.table_value[0][15:0]}))))});
        end
        wait_count(e + c.half + 100);
        stop_windows();
        env.model_sync();
        env.model.count = env.model.count + delta;
        env.model.count_known = 1;
        env.word_count_next = env.word_count_next + delta;

        // Read the count during access
        begin
            logic [31:0] count_before;
            logic [31:0] count_after;
            count_before = env.word_count_next;
            reg_read(A_SAMPLE_COUNT, data, err);
            count_after = env.word_count_next;
            if (err || data - count_before > count_after - count_before)
                env.fail($sformatf("SAMPLE_COUNT read 0x%0h outside 0x%0h to 0x%0h", data, count_before, count_after));
            else env.checks_passed++;
        end

        // Cross the count wrap
        $display("  wrap: windows across the count wrap");
        reg_write(A_WIN_HALF, 600);
        reg_write(A_WIN_PITCH, 2400);
        reg_write(A_SYNC_OFFSET, 32'hFFFF_FFD0);
        cfg.half = 600;
        cfg.pitch = 2400;
        win_first = 32'h0000_0000 - 2 * 2400 + 200;
        if ($signed(win_first - env.word_count_next) < 2000) env.fail("count passed the wrap before the windows were set");
        reg_write(A_WIN_FIRST, win_first);
        learn_bits = 2'b11;
        reg_write(A_CTRL, 32'h7);
        for (int w = 0; w < 5; w++) begin
            e = window_center(w);
            wait_count(e - 600 - 400);
            env.add_valid(e - 600, 1200);
            env.add_mark(e - 48 + 32'(env.rnd_range(-4, 4)), 16);
            env.add_triangle(e - 160 + 32'(w * 100), 64, 31, 0);
        end
        wait_count(window_center(4) + 600 + 16);
        stop_windows();
        drain();
        check_counters("wrap count");
        table_check(0, 8);
    endtask

    // Time pclk edges and sample rst_n at each of them
    int  pclk_edges = 0;
    bit  rst_at_pclk[64];
    real pclk_edge_ns[64];
    real pclk_step_ns = 0.0;
    real clk_rise_ns = 0.0;
    real clk_step_ns = 0.0;

    always @(posedge pclk) begin
        real now;
        now = $realtime;
        pclk_step_ns = now - pclk_edge_ns[pclk_edges % 64];
        pclk_edges++;
        pclk_edge_ns[pclk_edges % 64] = now;
        rst_at_pclk[pclk_edges % 64] = rst_n;
    end

    always @(posedge clk) begin
        real now;
        now = $realtime;
        clk_step_ns = now - clk_rise_ns;
        clk_rise_ns = now;
    end

    // Drop rst_n at a given time
    bit  race_fallen;
    real race_fall_ns;

    task automatic fall_at(real at_ns);
        real now;
        now = $realtime;
        if (at_ns > now) #(at_ns - now);
        rst_n = 1'b0;
        env.reset_fall_edge = env.edge_count + 1;
        now = $realtime;
        race_fall_ns = now;
        race_fallen = 1;
    endtask

    // Tally the race outcomes
    int race_okay;
    int race_refused;
    int race_last_cycle;
    int race_moved;

    // Run a transfer without a reset, then again at the same clk phase with rst_n falling offset_ns after
    // the edge that samples its setup phase. The first run gives the edge at which the response is taken.
    task automatic race_transfer(int index, real offset_ns, int grid, output real reach_ns);
        bit          write;
        bit          table_word;
        int          s;
        int unsigned addr;
        logic [31:0] first_data;
        logic [31:0] wdata;
        logic [31:0] want;
        logic [31:0] rdata;
        bit          err;
        int          first;
        int          first_ready;
        int          start;
        int          taken;
        int          ready;
        real         start_ns;
        real         taken_ns;
        real         fall_ns;
        real         since;
        string       what;

        // Pick a table read, a register read or a write
        write = (index % 4 == 3);
        table_word = (index % 4 != 1) && !(write && index % 8 == 7);
        s = write ? 208 + (index / 8) % 8 : 200 + index % 8;
        if (table_word) addr = table_address(s);
        else addr = write ? A_IRQ_ENABLE : A_WIN_FIRST;
        first_data = env.rnd() | 32'h0001_0001;
        wdata = env.rnd() | 32'h0002_0002;
        if (index % 4 == 1) reg_write(A_WIN_FIRST, env.rnd() | 32'h0000_0100);
        env.model_sync();
        want = env.model.read_register(addr);
        what = $sformatf("%s of %s", write ? "write" : "read",
                         table_word ? $sformatf("table word %0d", s) : (write ? "IRQ_ENABLE" : "WIN_FIRST"));

        // Run it undisturbed
        @(posedge pclk);
        #1;
        first = pclk_edges;
        apb_now(write, addr, first_data, rdata, err);
        first_ready = pclk_edges - 1;
        if (err !== 1'b0) env.fail($sformatf("undisturbed %s ended with apb_slverr", what));
        else if (!write) env.expect_equal($sformatf("undisturbed %s", what), rdata, want);
        if (write) env.post_write(addr, first_data, env.edge_count);

        // Start again a whole number of phase periods later
        start = first + grid * ((first_ready + 2 - first + grid - 1) / grid);
        while (pclk_edges < start) begin
            @(posedge pclk);
            #1;
        end
        start_ns = pclk_edge_ns[start % 64];
        taken = start + first_ready - first - 2;
        taken_ns = start_ns + (taken - start) * pclk_step_ns;
        fall_ns = start_ns + pclk_step_ns + offset_ns;
        reach_ns = taken_ns + 3 * pclk_step_ns - start_ns - pclk_step_ns;

        // Keep the fall clear of clk edges
        since = fall_ns - clk_rise_ns;
        since = since - $floor(since / clk_step_ns) * clk_step_ns;
        if (since < 0.08 || since > clk_step_ns - 0.08) fall_ns = fall_ns + 0.2;

        race_fallen = 0;
        fork
            fall_at(fall_ns);
        join_none
        apb_now(write, addr, wdata, rdata, err);
        ready = pclk_edges - 1;
        wait (race_fallen);
        if (race_fall_ns > taken_ns - pclk_step_ns && race_fall_ns < taken_ns) race_last_cycle++;

        // Judge the outcome against the edge two before apb_ready. Allow a refusal up to one pclk cycle
        // past the edge that took the response in the first run, because clk drifts against pclk
        // between the two runs.
        if (err === 1'b1) begin
            race_refused++;
            if (!write && rdata !== '0)
                env.fail($sformatf("%s ended with apb_slverr and 0x%0h, not 0 (rst_n fell %0.2f ns after the setup edge)",
                                   what, rdata, race_fall_ns - start_ns - pclk_step_ns));
            else if (race_fall_ns > taken_ns + pclk_step_ns)
                env.fail($sformatf("%s ended with apb_slverr, but rst_n fell %0.2f ns after the edge that took the response without a reset",
                                   what, race_fall_ns - taken_ns));
            else env.checks_passed++;
        end else if (err === 1'b0) begin
            race_okay++;
            if (ready != taken + 2) race_moved++;
            if (rst_at_pclk[(ready - 2) % 64] !== 1'b1)
                env.fail($sformatf("%s ended OKAY, but rst_n was low at the pclk edge two before apb_ready rose (it fell %0.2f ns before that edge)",
                                   what, pclk_edge_ns[(ready - 2) % 64] - race_fall_ns));
            else if (!write && rdata !== want)
                env.fail($sformatf("%s ended OKAY with 0x%0h, expected 0x%0h (rst_n fell %0.2f ns after the pclk edge two before apb_ready rose)",
                                   what, rdata, want, race_fall_ns - pclk_edge_ns[(ready - 2) % 64]));
            else env.checks_passed++;
        end else begin
            env.fail($sformatf("%s ended with apb_slverr unknown", what));
        end

        // Hold the reset, then bring the core back
        repeat (2) @(posedge clk);
        core_reset_settle();
        if (write && table_word) begin
            if (err === 1'b0) env.post_write(addr, wdata, env.reset_fall_edge - 1);
            else env.model.table_post(env.reset_fall_edge, s, 32'hFFFF_FFFF, wdata, 1);
        end
        env.model.table_fold(32'h7FFF_FFFF);
        release_core_and_access(A_IRQ_ENABLE, 1'b1, 32'h0000_0015);
    endtask

    // Drop rst_n at a spread of phases against pclk during transfers
    task automatic test_reset_race();
        int  grid;
        int  phases;
        int  id;
        real reach_ns;
        real sweep_ns;

        $display("reset_race: rst_n falling at a spread of phases in the access phase");

        // Fill the table words that the race reads and writes
        for (int s = 200; s < 216; s++) id = env.request_write(table_address(s), env.rnd() | 32'h0001_0001);
        apb_wait(id);

        // Find how many pclk cycles bring clk back to nearly the same phase
        wait_cycles(4);
        grid = 0;
        for (int n = 1; n <= 16 && grid == 0; n++) begin
            real cycles;
            real miss;
            cycles = n * pclk_step_ns / clk_step_ns;
            miss = (cycles - $floor(cycles + 0.5)) * clk_step_ns;
            if (miss > -0.05 && miss < 0.05) grid = n;
        end
        if (grid == 0) begin
            env.fail($sformatf("clk of %0.3f ns and pclk of %0.3f ns never meet in phase within 16 pclk cycles", clk_step_ns, pclk_step_ns));
            return;
        end
        $display("  reset_race: clk %0.3f ns, pclk %0.3f ns, same phase every %0d pclk cycles", clk_step_ns, pclk_step_ns, grid);

        // Sweep the fall in steps of 0.7 ns to a pclk cycle past apb_ready of the longest transfer
        race_okay = 0;
        race_refused = 0;
        race_last_cycle = 0;
        race_moved = 0;
        sweep_ns = 0.0;
        phases = 0;
        while ((phases == 0 || 1.05 + 0.7 * phases <= sweep_ns) && phases < 480) begin
            race_transfer(phases, 1.05 + 0.7 * phases, grid, reach_ns);
            if (reach_ns > sweep_ns) sweep_ns = reach_ns;
            phases++;
            if (phases % 40 == 0)
                $display("  reset_race: %0d phases, %0d ended OKAY, %0d with apb_slverr", phases, race_okay, race_refused);
            if (phases % 100 == 0) check_reset_values($sformatf("race reset %0d", phases));
        end
        $display("  reset_race: %0d phases, %0d ended OKAY, %0d with apb_slverr, %0d in the last pclk cycle before the response was taken",
                 phases, race_okay, race_refused, race_last_cycle);
        if (race_moved > 0) $display("  reset_race: %0d transfers ended OKAY one or more edges off the undisturbed one", race_moved);
        if (phases >= 480) env.fail($sformatf("the sweep ended after %0d phases, before it passed apb_ready", phases));
        if (race_okay == 0) env.fail("no phase ended OKAY");
        if (race_refused == 0) env.fail("no phase ended with apb_slverr");
        if (race_last_cycle == 0) env.fail("no fall landed in the last pclk cycle before the response was taken");
        table_check(200, 215);
        check_counters("reset_race");
    endtask

    // Read a register once, against a value of its own and then against the model
    task automatic check_against(int unsigned addr, string name, logic [31:0] mask, logic [31:0] want);
        apb_result_t r;
        apb_access(1'b0, addr, '0, r);
        if (r.err !== 1'b0 || (r.rdata & mask) !== (want & mask)) begin
            env.fail($sformatf("%s reads 0x%0h with apb_slverr %b, expected 0x%0h in mask 0x%0h", name, r.rdata, r.err, want, mask));
            return;
        end
        env.model_sync();
        env.check_read(addr, name, '1, r);
    endtask

    // Enable again after a run of windows, with every point above REC_HI ahead of window 0
    task automatic test_enable_spiral();
        int rounds;

        rounds = 8;
        $display("enable_spiral: LAST_DROP.s and STATUS.s across CTRL.enable, %0d rounds", rounds);
        table_fill(0, 127, 100);
        reg_write(A_PATTERN_STEP, 0);
        reg_write(A_INTEG_LEN, 0);
        reg_write(A_ENV_SHIFT, 0);
        reg_write(A_REC_HI, 10160);
        reg_write(A_REC_LO, 5080);
        reg_write(A_WIN_HALF, 8);
        reg_write(A_WIN_PITCH, 32);

        for (int round = 0; round < rounds; round++) begin
            int          run_cycles;
            logic [31:0] level_start;
            logic [31:0] status;
            bit          err;

            // Pass empty windows
            run_cycles = env.rnd_range(120, 300);
            reg_write(A_WIN_FIRST, (env.word_count_next + 8 * 40) & ~32'h7);
            reg_write(A_CTRL, 32'h1);
            wait_cycles(run_cycles);
            reg_read(A_STATUS, status, err);
            $display("  enable_spiral: round %0d, STATUS.s %0d after %0d cycles enabled", round, status[24:16], run_cycles);
            if (err || status[24:16] < 9'd16)
                env.fail($sformatf("STATUS.s reads %0d after %0d cycles enabled, so the windows did not advance", status[24:16], run_cycles));
            reg_write(A_CTRL, 32'h0);
            align_nomark(8);
            check_against(A_STATUS, "STATUS.s while CTRL.enable is low", 32'h01FF_0000, 32'h0);

            // Hold every sample at 20 from the next word on, so that each one-word point is 20,320, with
            // window 0 far ahead
            win_first = (env.word_count_next + 8 * 400) & ~32'h7;
            reg_write(A_WIN_FIRST, win_first);
            level_start = env.word_count_next;
            env.add_block(level_start, 8 * 200, 20);
            wait_cycles(env.rnd_range(2, 6));
            reg_write(A_CTRL, 32'h1);

            // Read the drop of the first point
            wait_cycles(40);
            check_against(A_LAST_DROP, "LAST_DROP after CTRL.enable rose", 32'hFFFF_FFFF, 32'h0000_0001);
            check_against(A_STATUS, "STATUS.s after CTRL.enable rose", 32'h01FF_0000, 32'h0);
            reg_write(A_CTRL, 32'h0);
            if ($signed(env.word_count_next - (win_first - 8)) >= 0) env.fail("window 0 opened before the round ended");
            wait_count(level_start + 8 * 200 + 64);
        end
        check_counters("enable_spiral");
    endtask

    // Stop a hung run
    initial begin
        int limit_us;
        limit_us = 3000;
        void'($value$plusargs("watchdog_us=%d", limit_us));
        #(limit_us * 1000.0);
        $display("BENCH FAIL watchdog after %0d us in test %s", limit_us, test_name);
        $finish;
    end

    // Run the selected test
    initial begin
        if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
        seed = 1;
        void'($value$plusargs("seed=%d", seed));
        env = new(seed);
        env.keep_going = $test$plusargs("keep_going");
        $display("test %s, seed %0d, clk period %0.4f ns", test_name, seed, clk_period);
        fork
            apb_server();
        join_none

        env.model_self_check();
        power_up();
        $display("  resets released at %0t", $realtime);

        case (test_name)
            "workload":     test_workload();
            "phases":       test_phases();
            "learning":     test_learning();
            "degenerate":   test_degenerate();
            "window_close": begin
                test_window_close();
                test_enable_spiral();
            end
            "reset_core": begin
                test_reset_core();
                test_reset_race();
            end
            "reset_apb":    test_reset_apb();
            "pool":         test_pool();
            "tables":       test_tables();
            "wrap":         test_wrap();
            "buffers":      test_buffers();
            default:        env.fail($sformatf("unknown test %s", test_name));
        endcase

        drain();
        if (env.seen_freq.size() > 0 || env.seen_pos.size() > 0)
            env.fail($sformatf("%0d frequency words and %0d position results match nothing",
                               env.seen_freq.size(), env.seen_pos.size()));
        $display("  %0d frequency words and %0d position results matched, %0d further checks",
                 env.freq_matched, env.pos_matched, env.checks_passed);
        $display("  longest mark to frequency word %0d cycles, longest fit %0d cycles",
                 env.max_mark_latency, env.max_fit_latency);
        if (env.error_count == 0) $display("BENCH PASS");
        else $display("BENCH FAIL %0d errors", env.error_count);
        $finish;
    end

endmodule
