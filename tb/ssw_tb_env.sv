// Bentbill-SSW testbench environment

package ssw_tb_pkg;

    import ssw_model_pkg::*;

    // Model inputs
    localparam int IN_WORD  = 0;
    localparam int IN_WRITE = 1;

    typedef struct {
        int          kind;
        int          stamp;
        logic [47:0] data;
        bit          valid;
        int unsigned addr;
        logic [31:0] wdata;
    } model_input_t;

    // Stimulus features, placed by sample count
    localparam int F_VALID    = 0;
    localparam int F_MARK     = 1;
    localparam int F_BLOCK    = 2;
    localparam int F_TRIANGLE = 3;
    localparam int F_LEVELS   = 4;
    localparam int F_NOISE    = 5;

    typedef struct {
        int          kind;
        logic [31:0] start;
        int          length;
        int          amp;
        int          phase;
        int          half;
        logic [31:0] pos;
        logic [31:0] neg;
        int          level_base;
    } feature_t;

    typedef struct {
        int          cycle;
        logic [23:0] word;
    } seen_freq_t;

    typedef struct {
        int          cycle;
        logic [15:0] err;
        logic [8:0]  spiral;
    } seen_pos_t;

    // What to do with a transfer's response
    localparam int AFTER_KEEP  = 0;
    localparam int AFTER_WRITE = 1;
    localparam int AFTER_CHECK = 2;

    typedef struct {
        bit          write;
        int unsigned addr;
        logic [31:0] wdata;
        int          after;
        string       name;
        logic [31:0] mask;
    } apb_request_t;

    typedef struct {
        logic [31:0] rdata;
        bit          err;
        int          start_edge;
        int          end_edge;
        int          waited;
    } apb_result_t;

    class bench_env;

        ssw_model     model;
        model_input_t model_inputs[$];
        int           model_lag;

        // Time and count
        int           edge_count;
        logic [31:0]  word_count_next;
        int           reset_fall_edge;

        // Stimulus
        feature_t     features[$];
        int           level_a[$];
        int           level_b[$];
        logic [15:0]  pattern_step;
        logic [31:0]  sync_pos;
        logic [31:0]  sync_neg;
        logic [31:0]  rng_state;

        // Scoreboards
        seen_freq_t   seen_freq[$];
        seen_pos_t    seen_pos[$];
        int           freq_matched;
        int           pos_matched;
        int           max_mark_latency;
        int           max_fit_latency;
        int           late_fits;
        int           late_fit_threshold;
        freq_event_t  last_freq_event;
        pos_event_t   last_pos_event;
        bit           saw_freq_top;
        bit           saw_freq_zero;
        bit           saw_err_top;
        bit           saw_err_bottom;

        // APB requests for the transfer process
        apb_request_t apb_queue[$];
        apb_result_t  apb_results[int];
        int           apb_submitted;
        int           apb_completed;

        // Verdict
        int           error_count;
        int           checks_passed;
        bit           keep_going;

        function new(int seed);
            model = new();
            model_lag = MODEL_LAG;
            edge_count = 0;
            word_count_next = '0;
            reset_fall_edge = -100;
            pattern_step = 16'd16384;
            sync_pos = 32'h00FF_00FF;
            sync_neg = 32'hFF00_FF00;
            rng_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h85EB_CA6B);
            if (rng_state == 0) rng_state = 1;
            freq_matched = 0;
            pos_matched = 0;
            max_mark_latency = 0;
            max_fit_latency = 0;
            late_fits = 0;
            late_fit_threshold = 1 << 30;
            apb_submitted = 0;
            apb_completed = 0;
            error_count = 0;
            checks_passed = 0;
            keep_going = 0;
        endfunction

        // Random numbers of the bench's own, so that the stimulus does not
        // depend on the simulator's generator
        function logic [31:0] rnd();
            rng_state ^= rng_state << 13;
            rng_state ^= rng_state >> 17;
            rng_state ^= rng_state << 5;
            return rng_state;
        endfunction

        function int rnd_range(int lo, int hi);
            return lo + int'(rnd() % (hi - lo + 1));
        endfunction

        // Reporting
        function void fail(string message);
            error_count++;
            $display("BENCH FAIL %s (at %0t, edge %0d)", message, $realtime, edge_count);
            if (!keep_going) $error("%s", message);
        endfunction

        function void expect_equal(string what, logic [63:0] seen, logic [63:0] want);
            if (seen !== want) fail($sformatf("%s: saw 0x%0h, expected 0x%0h", what, seen, want));
            else checks_passed++;
        endfunction

        // Model stepping, a fixed number of cycles behind the ports
        function void push_word(logic [47:0] data, bit valid);
            model_input_t entry;
            entry.kind = IN_WORD;
            entry.stamp = edge_count;
            entry.data = data;
            entry.valid = valid;
            entry.addr = 0;
            entry.wdata = '0;
            model_inputs.push_back(entry);
            word_count_next += 8;
        endfunction

        function void post_write(int unsigned addr, logic [31:0] data, int stamp);
            model_input_t entry;
            entry.kind = IN_WRITE;
            entry.stamp = stamp;
            entry.addr = addr;
            entry.wdata = data;
            entry.data = '0;
            entry.valid = 0;
            model_inputs.push_back(entry);
            if ((addr & 'h1FFC) == A_PATTERN_STEP) pattern_step = data[15:0];
            if ((addr & 'h1FFC) == A_SYNC_POS) sync_pos = data;
            if ((addr & 'h1FFC) == A_SYNC_NEG) sync_neg = data;
            if ((addr & 'h1FFC) == A_SAMPLE_COUNT) word_count_next = data;
        endfunction

        function void model_advance(int upto);
            model.real_edge = edge_count;
            while (model_inputs.size() > 0 && model_inputs[0].stamp <= upto) begin
                model_input_t entry;
                entry = model_inputs.pop_front();
                if (entry.kind == IN_WORD) model.step(entry.data, entry.valid, entry.stamp);
                else model.write_register(entry.addr, entry.wdata, entry.stamp);
            end
            match_events();
        endfunction

        function void model_sync();
            model_advance(32'h7FFF_FFFF);
            model.table_fold(edge_count + 1);
        endfunction

        // Scoreboards
        function void match_events();
            while (seen_freq.size() > 0 && model.freq_queue.size() > 0) begin
                seen_freq_t  s;
                freq_event_t e;
                int          latency;
                s = seen_freq.pop_front();
                e = model.freq_queue.pop_front();
                latency = s.cycle - e.mark_edge;
                if (e.checked) begin
                    if (s.word !== e.word)
                        fail($sformatf("frequency word for spiral %0d: saw 0x%0h, expected 0x%0h (timing error %0d, mark time 0x%0h)",
                                       e.spiral, s.word, e.word, $signed(e.err), e.mark_time));
                    else checks_passed++;
                end
                if (latency > 12) fail($sformatf("mark of spiral %0d took %0d cycles to the frequency word", e.spiral, latency));
                if (latency > max_mark_latency) max_mark_latency = latency;
                if (e.learn) model.table_post(s.cycle, e.spiral, 32'h0000_FFFF, {16'd0, e.learn_value}, 0);
                if (s.word == 24'hFF_FFFF) saw_freq_top = 1;
                if (s.word == 24'h00_0000) saw_freq_zero = 1;
                last_freq_event = e;
                freq_matched++;
            end
            while (seen_pos.size() > 0 && model.pos_queue.size() > 0) begin
                seen_pos_t  s;
                pos_event_t e;
                int         latency;
                s = seen_pos.pop_front();
                e = model.pos_queue.pop_front();
                latency = s.cycle - e.close_edge;
                if (s.err !== e.err || s.spiral !== e.spiral)
                    fail($sformatf("position result: saw %0d for spiral %0d, expected %0d for spiral %0d (center %0d)",
                                   $signed(s.err), s.spiral, $signed(e.err), e.spiral, e.center));
                else checks_passed++;
                if (latency > FIT_RETURN_MAX)
                    fail($sformatf("fit of spiral %0d returned %0d cycles after its record closed", e.spiral, latency));
                if (latency > max_fit_latency) max_fit_latency = latency;
                if (latency > late_fit_threshold) late_fits++;
                model.pos_seen(e.id, s.cycle);
                if (e.learn) model.table_post(s.cycle, e.spiral, 32'hFFFF_0000, {e.learn_value, 16'd0}, 0);
                if (s.err == 16'h7FFF) saw_err_top = 1;
                if (s.err == 16'h8000) saw_err_bottom = 1;
                last_pos_event = e;
                pos_matched++;
            end
            if (seen_freq.size() > 0 && edge_count - seen_freq[0].cycle > model_lag + 40) begin
                fail($sformatf("frequency word 0x%0h at cycle %0d matches no mark", seen_freq[0].word, seen_freq[0].cycle));
                void'(seen_freq.pop_front());
            end
            if (seen_pos.size() > 0 && edge_count - seen_pos[0].cycle > model_lag + 40) begin
                fail($sformatf("position result %0d for spiral %0d at cycle %0d matches no record",
                               $signed(seen_pos[0].err), seen_pos[0].spiral, seen_pos[0].cycle));
                void'(seen_pos.pop_front());
            end
            if (model.freq_queue.size() > 0 && edge_count - model.freq_queue[0].mark_edge > model_lag + 60) begin
                fail($sformatf("no frequency word for the mark of spiral %0d", model.freq_queue[0].spiral));
                void'(model.freq_queue.pop_front());
            end
            if (model.pos_queue.size() > 0 && edge_count - model.pos_queue[0].close_edge > FIT_RETURN_MAX + 4) begin
                fail($sformatf("no position result for the record of spiral %0d", model.pos_queue[0].spiral));
                void'(model.pos_queue.pop_front());
            end
            if (model.drop_unsure) begin
                fail($sformatf("test cannot predict the pool: %s", model.unsure_note));
                model.drop_unsure = 0;
            end
            if (model.unknown_prefetch) begin
                fail($sformatf("test cannot predict the loop: %s", model.unsure_note));
                model.unknown_prefetch = 0;
            end
            if (model.capture_unsure) begin
                fail($sformatf("test cannot predict the capture: %s", model.unsure_note));
                model.capture_unsure = 0;
            end
        endfunction

        function bit work_pending();
            for (int b = 0; b < 4; b++)
                if (model.buf_state[b] == BUF_BUSY) return 1;
            return model.freq_queue.size() > 0 || model.pos_queue.size() > 0 || model.rec_open;
        endfunction

        // After rst_n fell: outputs that were due can be lost, and their
        // table writes may or may not have happened
        function void settle_core_reset();
            model_sync();
            while (model.freq_queue.size() > 0) begin
                freq_event_t e;
                e = model.freq_queue.pop_front();
                if (e.mark_edge < reset_fall_edge - 14)
                    fail($sformatf("frequency word for the mark of spiral %0d never came", e.spiral));
                else if (e.learn) model.table_post(reset_fall_edge, e.spiral, 32'h0000_FFFF, {16'd0, e.learn_value}, 1);
            end
            while (model.pos_queue.size() > 0) begin
                pos_event_t e;
                e = model.pos_queue.pop_front();
                if (e.close_edge < reset_fall_edge - FIT_RETURN_MAX - 4)
                    fail($sformatf("position result for the record of spiral %0d never came", e.spiral));
                else if (e.learn) model.table_post(reset_fall_edge, e.spiral, 32'hFFFF_0000, {e.learn_value, 16'd0}, 1);
            end
            foreach (model.table_pending[i])
                if (model.table_pending[i].ts >= reset_fall_edge - 16) model.table_pending[i].maybe = 1;
            if (seen_freq.size() > 0 || seen_pos.size() > 0) begin
                fail("outputs appeared that no mark or record explains before the core reset");
                seen_freq.delete();
                seen_pos.delete();
            end
            model.table_fold(32'h7FFF_FFFF);
            model.core_reset();
            model_inputs.delete();
            features.delete();
            pattern_step = '0;
            sync_pos = '0;
            sync_neg = '0;
        endfunction

        // Stimulus features
        function void add_valid(logic [31:0] start, int length);
            feature_t f;
            f = '{default: 0};
            f.kind = F_VALID;
            f.start = start;
            f.length = length;
            features.push_back(f);
        endfunction

        // Mark whose correlation with the template ends at sample t
        function void add_mark(logic [31:0] t, int amp);
            feature_t f;
            f = '{default: 0};
            f.kind = F_MARK;
            f.start = t - 31;
            f.length = 32;
            f.amp = amp;
            f.pos = sync_pos;
            f.neg = sync_neg;
            features.push_back(f);
        endfunction

        function void add_block(logic [31:0] start, int length, int amp);
            feature_t f;
            f = '{default: 0};
            f.kind = F_BLOCK;
            f.start = start;
            f.length = length;
            f.amp = amp;
            features.push_back(f);
        endfunction

        function void add_triangle(logic [31:0] center, int half, int amp, int phase);
            feature_t f;
            f = '{default: 0};
            f.kind = F_TRIANGLE;
            f.start = center - half;
            f.length = 2 * half;
            f.half = half;
            f.amp = amp;
            f.phase = phase;
            features.push_back(f);
        endfunction

        function void add_noise(logic [31:0] start, int length, int amp);
            feature_t f;
            f = '{default: 0};
            f.kind = F_NOISE;
            f.start = start;
            f.length = length;
            f.amp = amp;
            features.push_back(f);
        endfunction

        // Envelope given word by word as cosine and sine amplitudes
        function void add_levels(logic [31:0] start, int a[$], int b[$]);
            feature_t f;
            f = '{default: 0};
            f.kind = F_LEVELS;
            f.start = start;
            f.length = 8 * a.size();
            f.level_base = level_a.size();
            foreach (a[i]) begin
                level_a.push_back(a[i]);
                level_b.push_back((i < b.size()) ? b[i] : 0);
            end
            features.push_back(f);
        endfunction

        // Levels with two empty words ahead, so that the writer is armed
        function void add_record(logic [31:0] start, int a[$]);
            int lead[$];
            int zeros[$];
            lead = '{0, 0};
            foreach (a[i]) lead.push_back(a[i]);
            lead.push_back(0);
            add_levels(start - 16, lead, zeros);
        endfunction

        function int feature_sample(feature_t f, logic [31:0] m);
            logic [31:0] offset;
            logic [15:0] p;
            int          h;
            int          a;
            int          distance;
            offset = m - f.start;
            case (f.kind)
                F_MARK: begin
                    int j;
                    j = int'(offset);
                    return f.amp * (int'(f.pos[j]) - int'(f.neg[j]));
                end
                F_BLOCK: return f.amp;
                F_TRIANGLE: begin
                    distance = int'(offset) - f.half;
                    if (distance < 0) distance = -distance;
                    a = (f.amp * (f.half - distance)) / f.half;
                    p = 16'(m * pattern_step);
                    h = p >> 11;
                    return (a * cos_entry(h + f.phase)) / 127;
                end
                F_LEVELS: begin
                    int i;
                    i = f.level_base + int'(offset >> 3);
                    p = 16'(m * pattern_step);
                    h = p >> 11;
                    return (level_a[i] * cos_entry(h) + level_b[i] * sin_entry(h)) / 127;
                end
                F_NOISE: return rnd_range(-f.amp, f.amp);
                default: return 0;
            endcase
        endfunction

        function void make_word(logic [31:0] n, output logic [47:0] data, output bit valid);
            int          x[8];
            logic [47:0] word;
            int          covered[8];
            word = '0;
            foreach (x[k]) x[k] = 0;
            foreach (covered[k]) covered[k] = 0;
            for (int i = features.size() - 1; i >= 0; i--) begin
                logic [31:0] rel;
                rel = n - features[i].start;
                if ($signed(rel) > features[i].length + 64 && $signed(rel) < 32'sh4000_0000) begin
                    features.delete(i);
                end else begin
                    feature_t f;
                    f = features[i];
                    for (int k = 0; k < 8; k++) begin
                        logic [31:0] m;
                        int          sample;
                        m = n + k;
                        if (m - f.start < f.length) begin
                            covered[k] = 1;
                            sample = feature_sample(f, m);
                            x[k] = x[k] + sample;
                        end
                    end
                end
            end
            for (int k = 0; k < 8; k++) begin
                if (x[k] > 31) x[k] = 31;
                if (x[k] < -32) x[k] = -32;
                word[6*k +: 6] = 6'(x[k]);
            end
            valid = 0;
            foreach (covered[k]) if (covered[k] != 0) valid = 1;
            data = valid ? word : '0;
        endfunction

        // APB requests
        function int apb_submit(bit write, int unsigned addr, logic [31:0] wdata,
                                int after = AFTER_KEEP, string name = "", logic [31:0] mask = '1);
            apb_request_t r;
            r.write = write;
            r.addr = addr;
            r.wdata = wdata;
            r.after = after;
            r.name = name;
            r.mask = mask;
            apb_queue.push_back(r);
            apb_submitted++;
            return apb_submitted - 1;
        endfunction

        // Register writes are posted to the model and reads compared with
        // it as each transfer ends
        function int request_write(int unsigned addr, logic [31:0] data);
            return apb_submit(1'b1, addr, data, AFTER_WRITE);
        endfunction

        function int request_check(int unsigned addr, string name, logic [31:0] mask = '1);
            return apb_submit(1'b0, addr, '0, AFTER_CHECK, name, mask);
        endfunction

        function void apb_finish(int id, apb_request_t q, logic [31:0] rdata, bit err, int start_edge, int end_edge, int waited);
            apb_result_t r;
            r.rdata = rdata;
            r.err = err;
            r.start_edge = start_edge;
            r.end_edge = end_edge;
            r.waited = waited;
            apb_completed = id + 1;
            if (q.after == AFTER_WRITE) check_write(q.addr, q.wdata, r);
            else if (q.after == AFTER_CHECK) begin
                model_sync();
                check_read(q.addr, q.name, q.mask, r);
            end else apb_results[id] = r;
        endfunction

        // Program every common register in one batch
        function int request_config(int step, int integ, int shift, int hi, int lo, logic [31:0] pos,
                                    logic [31:0] neg, int thresh, int pitch, int half, int offset,
                                    int center, int kp, int ki, int loop_shift, int learn_t, int learn_p);
            void'(request_write(A_PATTERN_STEP, step));
            void'(request_write(A_INTEG_LEN, integ));
            void'(request_write(A_ENV_SHIFT, shift));
            void'(request_write(A_REC_HI, hi));
            void'(request_write(A_REC_LO, lo));
            void'(request_write(A_SYNC_POS, pos));
            void'(request_write(A_SYNC_NEG, neg));
            void'(request_write(A_SYNC_THRESH, 32'(thresh) & 32'hFFF));
            void'(request_write(A_WIN_PITCH, pitch));
            void'(request_write(A_WIN_HALF, half));
            void'(request_write(A_SYNC_OFFSET, offset));
            void'(request_write(A_FREQ_CENTER, center));
            void'(request_write(A_LOOP_KP, kp));
            void'(request_write(A_LOOP_KI, ki));
            void'(request_write(A_LOOP_SHIFT, loop_shift));
            return request_write(A_LEARN_SHIFT, (learn_p << 8) | learn_t);
        endfunction

        // Compare the counters and status in one batch
        function int request_counters();
            void'(request_check(A_CNT_MARKS, "CNT_MARKS"));
            void'(request_check(A_CNT_NOMARK, "CNT_NOMARK"));
            void'(request_check(A_CNT_FITS, "CNT_FITS"));
            void'(request_check(A_CNT_INVALID, "CNT_INVALID"));
            void'(request_check(A_CNT_DROPPED, "CNT_DROPPED"));
            void'(request_check(A_LAST_DROP, "LAST_DROP"));
            return request_check(A_IRQ_STATUS, "IRQ_STATUS");
        endfunction

        function apb_result_t apb_take(int id);
            apb_result_t r;
            r = apb_results[id];
            apb_results.delete(id);
            return r;
        endfunction

        // Compare a read with the model; for writes, post them to the model
        function void check_write(int unsigned addr, logic [31:0] data, apb_result_t r);
            bit want_err;
            want_err = model.write_error(addr);
            if (r.err !== want_err) fail($sformatf("write to 0x%0h: apb_slverr %b, expected %b", addr, r.err, want_err));
            if (!r.err && !want_err) post_write(addr, data, r.end_edge);
        endfunction

        function void check_read(int unsigned addr, string name, logic [31:0] mask, apb_result_t r);
            bit          want_err;
            logic [31:0] want;
            want_err = model.read_error(addr);
            want = model.read_register(addr);
            if (r.err !== want_err) fail($sformatf("read of %s: apb_slverr %b, expected %b", name, r.err, want_err));
            else if (r.err && r.rdata !== '0) fail($sformatf("read of %s with apb_slverr gave 0x%0h, not 0", name, r.rdata));
            else if ((r.rdata & mask) !== (want & mask)) fail($sformatf("%s reads 0x%0h, expected 0x%0h", name, r.rdata, want));
            else checks_passed++;
        endfunction

        function void check_table(int s, apb_result_t r, ref int mismatches);
            if (r.err) fail($sformatf("table read of spiral %0d ended with apb_slverr", s));
            else if (!model.table_known[s]) fail($sformatf("test reads the table word of spiral %0d, which it never wrote", s));
            else if (!model.table_matches(s, r.rdata)) begin
                mismatches++;
                fail($sformatf("table word of spiral %0d reads 0x%08h, expected 0x%08h (either half may also be 0x%08h where mask 0x%08h)",
                               s, r.rdata, model.table_value[s], model.table_alt[s], model.table_alt_mask[s]));
            end else checks_passed++;
            if (!r.err) model.table_settle(s, r.rdata);
        endfunction

        // Envelope shapes for the fit checks
        function void shape_for(int want, output int a[$]);
            a.delete();
            for (int tries = 0; tries < 50000; tries++) begin
                int          n;
                int          peak;
                int          pts[];
                fit_result_t r;
                a.delete();
                n = rnd_range(4, 14);
                if (want == 0) begin
                    int top;
                    top = rnd_range(1, n - 2);
                    for (int i = 0; i < n - 1; i++) begin
                        int level;
                        level = (i <= top) ? 16 + (15 * i) / top : 31 - (27 * (i - top)) / (n - 1 - top);
                        level += rnd_range(-4, 4);
                        if (level > 31) level = 31;
                        if (level < 4) level = 4;
                        if (i == 0 && level < 16) level = 16;
                        a.push_back(level);
                    end
                end else begin
                    a.push_back(rnd_range(16, 31));
                    for (int i = 1; i < n - 1; i++) a.push_back(rnd_range(4, 31));
                end
                a.push_back(rnd_range(0, 3));
                pts = new[a.size()];
                peak = 0;
                foreach (a[i]) begin
                    pts[i] = 508 * a[i];
                    if (pts[i] > pts[peak]) peak = i;
                end
                r = fit_points(pts, a.size(), peak);
                if (r.status == want) return;
            end
            fail($sformatf("found no envelope with fit status %0d", want));
        endfunction

        // Diamond of equal cosine and sine levels, 762 per level unit with ENV_SHIFT 0, with a valid fit
        // whose falling-flank term A = Sy Sxx - Sx Sxy has the given bit set
        function void fall_term_with_bit(int bit_index, output int a[$], output wide_t a_fall);
            for (int tries = 0; tries < 2000; tries++) begin
                int          rise;
                int          fall;
                int          pts[];
                int          peak;
                wide_t       sx, sxx, sy, sxy;
                fit_result_t r;
                a.delete();
                rise = rnd_range(30, 60);
                fall = rnd_range(180, 240);
                for (int i = 0; i <= rise; i++) a.push_back(11 + (20 * i) / rise - rnd_range(0, 1));
                a[0] = 11;
                a[rise] = 31;
                for (int i = 1; i <= fall; i++) a.push_back(31 - (27 * i) / fall + rnd_range(-1, 0));
                a.push_back(rnd_range(0, 2));
                pts = new[a.size()];
                peak = 0;
                foreach (a[i]) begin
                    pts[i] = 762 * a[i];
                    if (pts[i] > pts[peak]) peak = i;
                end
                r = fit_points(pts, a.size(), peak);
                sx = 0; sxx = 0; sy = 0; sxy = 0;
                for (int x = peak + 1; x < a.size(); x++) begin
                    sx += x; sxx += x * x; sy += pts[x]; sxy += wide_t'(x) * pts[x];
                end
                a_fall = sy * sxx - sx * sxy;
                if (r.status == 0 && a_fall[bit_index]) return;
            end
            fail($sformatf("found no diamond whose falling-flank A has bit %0d set", bit_index));
        endfunction

        // Hand cases for the model's own arithmetic
        function void model_self_check();
            int          pts[];
            fit_result_t r;

            // Symmetric diamond: center exactly at the peak
            pts = '{100, 200, 300, 400, 300, 200, 100};
            r = fit_points(pts, 7, 3);
            if (r.status != 0 || r.center != 48) fail($sformatf("model fit of a symmetric diamond: status %0d center %0d", r.status, r.center));

            // Least-squares lines y = 10 + 90x and y = 550 - 50x meet at x = 27/7
            pts = '{0, 100, 200, 300, 350, 300, 250, 200};
            r = fit_points(pts, 8, 4);
            if (r.status != 0 || r.center != 61) fail($sformatf("model fit of two sloped flanks: status %0d center %0d", r.status, r.center));

            // Too few points, flat rise, rising fall, center past the record
            pts = '{0, 100, 200, 300, 400, 450};
            r = fit_points(pts, 6, 5);
            if (r.status != 1) fail($sformatf("model fit with no falling point: status %0d", r.status));
            pts = '{500, 100};
            r = fit_points(pts, 2, 0);
            if (r.status != 1) fail("model fit of two points is not status 1");
            pts = '{950, 949, 100, 100, 100, 951, 500, 100};
            r = fit_points(pts, 8, 5);
            if (r.status != 2) fail($sformatf("model fit with a falling rise is not status 2 (%0d)", r.status));
            pts = '{300, 600, 900, 100, 100, 800, 800, 100};
            r = fit_points(pts, 8, 2);
            if (r.status != 3) fail($sformatf("model fit with a rising fall is not status 3 (%0d)", r.status));
            pts = '{600, 600, 700, 200, 100};
            r = fit_points(pts, 5, 2);
            if (r.status != 4) fail($sformatf("model fit meeting outside the record is not status 4 (%0d)", r.status));

            // Learning step and saturation
            if (learn_step(4, 4) != 1 || learn_step(-4, 4) != -1 || learn_step(0, 4) != 0 ||
                learn_step(-37, 2) != -9 || learn_step(37, 2) != 9 || learn_step(-32768, 0) != -32768)
                fail("model learning step is wrong");
            if (sat16(40000) != 32767 || sat16(-40000) != -32768) fail("model saturation is wrong");

            // Cosine table
            if (cos_entry(0) != 127 || cos_entry(8) != 0 || cos_entry(16) != -127 || cos_entry(12) != -90 ||
                cos_entry(31) != 125 || sin_entry(8) != 127 || sin_entry(0) != 0 || sin_entry(24) != -127)
                fail("model cosine table is wrong");
            $display("  model hand cases checked");
        endfunction

    endclass

endpackage
