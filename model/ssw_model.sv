// Bentbill-SSW reference model

package ssw_model_pkg;

    // Register map
    localparam int unsigned A_CTRL         = 'h000;
    localparam int unsigned A_STATUS       = 'h004;
    localparam int unsigned A_IRQ_STATUS   = 'h008;
    localparam int unsigned A_IRQ_ENABLE   = 'h00C;
    localparam int unsigned A_PATTERN_STEP = 'h010;
    localparam int unsigned A_INTEG_LEN    = 'h014;
    localparam int unsigned A_ENV_SHIFT    = 'h018;
    localparam int unsigned A_REC_HI       = 'h01C;
    localparam int unsigned A_REC_LO       = 'h020;
    localparam int unsigned A_SYNC_POS     = 'h024;
    localparam int unsigned A_SYNC_NEG     = 'h028;
    localparam int unsigned A_SYNC_THRESH  = 'h02C;
    localparam int unsigned A_WIN_FIRST    = 'h030;
    localparam int unsigned A_WIN_PITCH    = 'h034;
    localparam int unsigned A_WIN_HALF     = 'h038;
    localparam int unsigned A_SYNC_OFFSET  = 'h03C;
    localparam int unsigned A_FREQ_CENTER  = 'h040;
    localparam int unsigned A_LOOP_KP      = 'h044;
    localparam int unsigned A_LOOP_KI      = 'h048;
    localparam int unsigned A_LOOP_SHIFT   = 'h04C;
    localparam int unsigned A_LEARN_SHIFT  = 'h050;
    localparam int unsigned A_SAMPLE_COUNT = 'h054;
    localparam int unsigned A_REC_CTRL     = 'h058;
    localparam int unsigned A_REC_DESC0    = 'h05C;
    localparam int unsigned A_REC_DESC1    = 'h060;
    localparam int unsigned A_REC_DESC2    = 'h064;
    localparam int unsigned A_LAST_FIT     = 'h068;
    localparam int unsigned A_LAST_TIMING  = 'h06C;
    localparam int unsigned A_MARK_TIME    = 'h070;
    localparam int unsigned A_MARK_CORR    = 'h074;
    localparam int unsigned A_LAST_DROP    = 'h078;
    localparam int unsigned A_CNT_CLEAR    = 'h07C;
    localparam int unsigned A_CNT_MARKS    = 'h080;
    localparam int unsigned A_CNT_NOMARK   = 'h084;
    localparam int unsigned A_CNT_FITS     = 'h088;
    localparam int unsigned A_CNT_INVALID  = 'h08C;
    localparam int unsigned A_CNT_DROPPED  = 'h090;
    localparam int unsigned A_TAB_EVEN     = 'h800;
    localparam int unsigned A_TAB_ODD      = 'hC00;
    localparam int unsigned A_REC_BUF      = 'h1000;

    // Interrupt bits
    localparam int IRQ_FIT     = 0;
    localparam int IRQ_INVALID = 1;
    localparam int IRQ_DROPPED = 2;
    localparam int IRQ_NOMARK  = 3;
    localparam int IRQ_HELD    = 4;

    // Drop causes
    localparam int DROP_OUTSIDE = 1;
    localparam int DROP_SECOND  = 2;
    localparam int DROP_NO_BUF  = 3;
    localparam int DROP_FULL    = 4;
    localparam int DROP_CLOSED  = 5;

    // Counter indices
    localparam int CNT_MARKS   = 0;
    localparam int CNT_NOMARK  = 1;
    localparam int CNT_FITS    = 2;
    localparam int CNT_INVALID = 3;
    localparam int CNT_DROPPED = 4;

    // Buffer states
    localparam int BUF_FREE = 0;
    localparam int BUF_FILL = 1;
    localparam int BUF_BUSY = 2;
    localparam int BUF_HELD = 3;

    // Fit timing bounds, in core cycles
    localparam int FIT_RETURN_MAX = 600;

    // A fit's buffer is taken as released at most this many cycles before
    // its result leaves and at most this many after. The bench runs the
    // model this far behind the ports so that the result has been seen.
    localparam int RELEASE_BEFORE = 24;
    localparam int RELEASE_AFTER  = 4;
    localparam int MODEL_LAG      = 40;

    typedef logic signed [127:0] wide_t;

    typedef struct {
        int          mark_edge;
        logic [23:0] word;
        logic [8:0]  spiral;
        logic [15:0] err;
        logic [31:0] mark_time;
        logic [11:0] corr;
        bit          learn;
        logic [15:0] learn_value;
        bit          checked;
    } freq_event_t;

    typedef struct {
        int          id;
        int          close_edge;
        logic [15:0] err;
        logic [8:0]  spiral;
        logic [12:0] center;
        bit          learn;
        logic [15:0] learn_value;
    } pos_event_t;

    typedef struct {
        int          ts;
        int          spiral;
        logic [31:0] mask;
        logic [31:0] data;
        bit          maybe;
    } table_write_t;

    typedef struct {
        int          status;
        int          center;
        wide_t       num;
        wide_t       den;
    } fit_result_t;

    // Saturate to a signed 16-bit value
    function automatic int sat16(longint value);
        if (value > 32767) return 32767;
        if (value < -32768) return -32768;
        return int'(value);
    endfunction

    function automatic longint sat32(longint value);
        if (value > 64'sd2147483647) return 64'sd2147483647;
        if (value < -64'sd2147483648) return -64'sd2147483648;
        return value;
    endfunction

    // Learning step: magnitude shifted, sign restored, at least one LSB
    function automatic int learn_step(int err, int shift);
        int magnitude;
        int step;
        if (err == 0) return 0;
        magnitude = (err < 0) ? -err : err;
        step = magnitude >> shift;
        if (step < 1) step = 1;
        return (err < 0) ? -step : step;
    endfunction

    // Quarter-wave table and the 32-entry cosine built from it
    function automatic int cos_entry(int h);
        int q[9];
        q = '{127, 125, 117, 106, 90, 71, 49, 25, 0};
        h = h & 31;
        if (h <= 8) return q[h];
        if (h <= 16) return -q[16 - h];
        if (h <= 24) return -q[h - 16];
        return q[32 - h];
    endfunction

    function automatic int sin_entry(int h);
        return cos_entry((h - 8) & 31);
    endfunction

    function automatic int sample_of(logic [47:0] data, int k);
        logic [5:0] raw;
        raw = data[6*k +: 6];
        return int'($signed(raw));
    endfunction

    // Crossing fit with exact integer arithmetic
    function automatic fit_result_t fit_points(int points[], int count, int peak);
        fit_result_t result;
        longint n_r, sx_r, sxx_r, sy_r, sxy_r;
        longint n_f, sx_f, sxx_f, sy_f, sxy_f;
        wide_t d_r, g_r, a_r, d_f, g_f, a_f;
        wide_t num, den;

        // Accumulate flank sums
        n_r = 0; sx_r = 0; sxx_r = 0; sy_r = 0; sxy_r = 0;
        n_f = 0; sx_f = 0; sxx_f = 0; sy_f = 0; sxy_f = 0;
        for (int x = 0; x < count; x++) begin
            longint xl;
            longint yl;
            xl = x;
            yl = points[x];
            if (x <= peak) begin
                n_r++; sx_r += xl; sxx_r += xl * xl; sy_r += yl; sxy_r += xl * yl;
            end else begin
                n_f++; sx_f += xl; sxx_f += xl * xl; sy_f += yl; sxy_f += xl * yl;
            end
        end

        // Form line terms
        d_r = wide_t'(n_r) * wide_t'(sxx_r) - wide_t'(sx_r) * wide_t'(sx_r);
        g_r = wide_t'(n_r) * wide_t'(sxy_r) - wide_t'(sx_r) * wide_t'(sy_r);
        a_r = wide_t'(sy_r) * wide_t'(sxx_r) - wide_t'(sx_r) * wide_t'(sxy_r);
        d_f = wide_t'(n_f) * wide_t'(sxx_f) - wide_t'(sx_f) * wide_t'(sx_f);
        g_f = wide_t'(n_f) * wide_t'(sxy_f) - wide_t'(sx_f) * wide_t'(sy_f);
        a_f = wide_t'(sy_f) * wide_t'(sxx_f) - wide_t'(sx_f) * wide_t'(sxy_f);
        num = a_f * d_r - a_r * d_f;
        den = g_r * d_f - g_f * d_r;
        result.num = num;
        result.den = den;
        result.center = 0;

        // Pick the status
        if (n_r < 2 || n_f < 2) result.status = 1;
        else if (g_r <= 0) result.status = 2;
        else if (g_f >= 0) result.status = 3;
        else if (num < 0 || num > wide_t'(count - 1) * den) result.status = 4;
        else begin
            result.status = 0;
            result.center = int'((num * 16) / den);
        end
        return result;
    endfunction

    class ssw_model;

        // Configuration registers
        bit          enable;
        bit          learn_timing;
        bit          learn_position;
        logic [4:0]  irq_status;
        logic [4:0]  irq_enable;
        logic [15:0] pattern_step;
        logic [5:0]  integ_len;
        logic [3:0]  env_shift;
        logic [15:0] rec_hi;
        logic [15:0] rec_lo;
        logic [31:0] sync_pos;
        logic [31:0] sync_neg;
        logic [11:0] sync_thresh;
        logic [31:0] win_first;
        logic [31:0] win_pitch;
        logic [19:0] win_half;
        logic [31:0] sync_offset;
        logic [23:0] freq_center;
        logic [11:0] loop_kp;
        logic [11:0] loop_ki;
        logic [4:0]  loop_shift;
        logic [3:0]  learn_shift_timing;
        logic [3:0]  learn_shift_position;

        // Status registers
        logic [31:0] last_fit;
        logic [31:0] last_timing;
        logic [31:0] mark_time;
        logic [31:0] mark_corr;
        logic [31:0] last_drop;
        int          counter[5];

        // Sample count and template
        logic [31:0] count;
        int          template_term[32];
        int          history[31];

        // Window scheduler
        bit          in_window;
        logic [8:0]  spiral;
        logic [31:0] expected;
        logic [15:0] window_tc;
        logic [15:0] window_pc;
        bit          opened_in_window;
        bit          mark_found;

        // Pending mark choice
        bit          mark_pending;
        int          pending_best;
        logic [31:0] pending_time;
        int          pending_edge;
        logic [8:0]  pending_spiral;
        logic [31:0] pending_expected;
        logic [15:0] pending_tc;

        // Loop integrator and frequency word
        longint      integrator;
        logic [23:0] freq_word;

        // Demodulator interval
        longint      acc_i;
        longint      acc_q;
        int          interval_words;
        bit          interval_valid;
        bit          interval_inside;
        logic [31:0] interval_start;
        int          interval_last_edge;

        // Record writer
        bit          armed;
        bit          rec_open;
        int          rec_buffer;
        int          rec_points[512];
        int          rec_count;
        int          rec_peak;
        logic [8:0]  rec_spiral;
        int          rec_integ;
        logic [31:0] rec_offset;
        logic [15:0] rec_pc;

        // Record pool
        int          buf_state[4];
        int          buf_record[4];
        int          buf_release_lo[4];
        int          buf_release_hi[4];
        bit          buf_valid_fit[4];
        bit          buf_paired[4];
        logic [31:0] buf_mem[4][256];
        logic [31:0] buf_known[4][256];
        logic [31:0] buf_desc0[4];
        logic [31:0] buf_desc1[4];
        logic [31:0] buf_desc2[4];
        bit          capture_armed;
        bit          held;
        int          held_buffer;
        int          record_id;
        int          last_output_edge;

        // Checks the bench must not rely on
        bit          buffer_number_unsure;
        bit          drop_unsure;
        bit          capture_unsure;
        bit          unknown_prefetch;
        string       unsure_note;

        // Repeatable-error tables, indexed by spiral
        logic [31:0] table_value[512];
        logic [31:0] table_alt[512];
        logic [31:0] table_alt_mask[512];
        bit          table_known[512];
        table_write_t table_pending[$];

        // Expected port events
        freq_event_t freq_queue[$];
        pos_event_t  pos_queue[$];

        // Statistics
        int          drops_by_cause[6];
        int          fits_by_status[5];
        int          marks_seen;
        int          records_opened;
        int          records_by_buffer[4];
        int          first_drop_edge;
        int          marks_from_next_word;
        int          marks_tied_with_next_word;

        // Bench time
        int          real_edge;
        int          now_edge;
        bit          count_known;

        function new();
            for (int s = 0; s < 512; s++) begin
                table_value[s] = '0;
                table_alt[s] = '0;
                table_alt_mask[s] = '0;
                table_known[s] = 0;
            end
            count_known = 1;
            first_drop_edge = -1;
            core_reset();
        endfunction

        // Core reset: every register, the pool and the loop; tables stay
        function void core_reset();
            enable = 0;
            learn_timing = 0;
            learn_position = 0;
            irq_status = '0;
            irq_enable = '0;
            pattern_step = '0;
            integ_len = '0;
            env_shift = '0;
            rec_hi = 16'hFFFF;
            rec_lo = '0;
            sync_pos = '0;
            sync_neg = '0;
            sync_thresh = 12'h7FF;
            win_first = '0;
            win_pitch = '0;
            win_half = '0;
            sync_offset = '0;
            freq_center = '0;
            loop_kp = '0;
            loop_ki = '0;
            loop_shift = '0;
            learn_shift_timing = '0;
            learn_shift_position = '0;
            last_fit = '0;
            last_timing = '0;
            mark_time = '0;
            mark_corr = '0;
            last_drop = '0;
            foreach (counter[i]) counter[i] = 0;
            count = '0;
            count_known = 1;
            foreach (template_term[j]) template_term[j] = 0;
            foreach (history[j]) history[j] = 0;
            in_window = 0;
            spiral = '0;
            expected = '0;
            window_tc = '0;
            window_pc = '0;
            opened_in_window = 0;
            mark_found = 0;
            mark_pending = 0;
            integrator = 0;
            freq_word = '0;
            acc_i = 0;
            acc_q = 0;
            interval_words = 0;
            interval_valid = 0;
            interval_inside = 0;
            armed = 0;
            rec_open = 0;
            rec_count = 0;
            for (int b = 0; b < 4; b++) begin
                buf_state[b] = BUF_FREE;
                buf_record[b] = -1;
                buf_paired[b] = 0;
                buf_valid_fit[b] = 0;
                buf_desc0[b] = '0;
                buf_desc1[b] = '0;
                buf_desc2[b] = '0;
            end
            capture_armed = 0;
            held = 0;
            held_buffer = 0;
            last_output_edge = -1000000;
            buffer_number_unsure = 0;
            drop_unsure = 0;
            capture_unsure = 0;
            unknown_prefetch = 0;
            freq_queue.delete();
            pos_queue.delete();
        endfunction

        // Event bookkeeping
        function void count_event(int index);
            if (counter[index] < 'hFFFF) counter[index]++;
        endfunction

        function void drop(int cause, logic [8:0] s);
            count_event(CNT_DROPPED);
            irq_status[IRQ_DROPPED] = 1;
            last_drop = {19'd0, s, 1'b0, 3'(cause)};
            drops_by_cause[cause]++;
            if (first_drop_edge < 0) first_drop_edge = now_edge;
            armed = 0;
        endfunction

        // Table access
        function int table_address_spiral(int unsigned addr);
            int word;
            word = (addr >> 2) & 'hFF;
            return (addr < A_TAB_ODD) ? 2 * word : 2 * word + 1;
        endfunction

        function void table_post(int ts, int s, logic [31:0] mask, logic [31:0] data, bit maybe);
            table_write_t entry;
            entry.ts = ts;
            entry.spiral = s;
            entry.mask = mask;
            entry.data = data;
            entry.maybe = maybe;
            table_pending.push_back(entry);
        endfunction

        // Apply every posted write older than the given edge, oldest first
        function void table_fold(int upto);
            while (1) begin
                int pick;
                pick = -1;
                foreach (table_pending[i])
                    if (table_pending[i].ts < upto && (pick < 0 || table_pending[i].ts < table_pending[pick].ts))
                        pick = i;
                if (pick < 0) break;
                begin
                    table_write_t entry;
                    int s;
                    entry = table_pending[pick];
                    s = entry.spiral;
                    table_pending.delete(pick);
                    if (entry.maybe) begin
                        table_alt[s] = (table_alt[s] & ~entry.mask) | (entry.data & entry.mask);
                        table_alt_mask[s] |= entry.mask;
                    end else begin
                        table_value[s] = (table_value[s] & ~entry.mask) | (entry.data & entry.mask);
                        table_alt_mask[s] &= ~entry.mask;
                        if (entry.mask == 32'hFFFF_FFFF) table_known[s] = 1;
                    end
                end
            end
        endfunction

        function bit table_matches(int s, logic [31:0] seen);
            if (!table_known[s]) return 0;
            for (int half = 0; half < 2; half++) begin
                logic [15:0] want;
                logic [15:0] alt;
                logic [15:0] got;
                want = table_value[s][16*half +: 16];
                alt = table_alt[s][16*half +: 16];
                got = seen[16*half +: 16];
                if (got !== want && !(table_alt_mask[s][16*half] && got === alt)) return 0;
            end
            return 1;
        endfunction

        function void table_settle(int s, logic [31:0] seen);
            if (!table_known[s]) return;
            table_value[s] = seen;
            table_alt_mask[s] = '0;
        endfunction

        // Register interface
        function bit address_mapped(int unsigned addr);
            addr = addr & 'h1FFC;
            if (addr <= A_CNT_DROPPED) return 1;
            if (addr >= A_TAB_EVEN) return 1;
            return 0;
        endfunction

        function bit write_error(int unsigned addr);
            addr = addr & 'h1FFC;
            if (!address_mapped(addr)) return 1;
            if (addr >= A_REC_BUF) return 1;
            case (addr)
                A_STATUS, A_REC_DESC0, A_REC_DESC1, A_REC_DESC2, A_LAST_FIT,
                A_LAST_TIMING, A_MARK_TIME, A_MARK_CORR, A_LAST_DROP,
                A_CNT_MARKS, A_CNT_NOMARK, A_CNT_FITS, A_CNT_INVALID, A_CNT_DROPPED:
                    return 1;
                default:
                    return 0;
            endcase
        endfunction

        function bit read_error(int unsigned addr);
            addr = addr & 'h1FFC;
            if (!address_mapped(addr)) return 1;
            if (addr >= A_REC_BUF) return !(held && ((addr - A_REC_BUF) >> 10) == held_buffer);
            return 0;
        endfunction

        function void write_register(int unsigned addr, logic [31:0] data, int edge_stamp);
            addr = addr & 'h1FFC;
            if (write_error(addr)) return;
            if (addr >= A_TAB_EVEN) begin
                table_post(edge_stamp, table_address_spiral(addr), 32'hFFFF_FFFF, data, 0);
                return;
            end
            case (addr)
                A_CTRL: begin
                    if (data[0] && !enable) start_windows();
                    if (!data[0] && enable) stop_windows();
                    enable = data[0];
                    learn_timing = data[1];
                    learn_position = data[2];
                end
                A_IRQ_STATUS:   irq_status &= ~data[4:0];
                A_IRQ_ENABLE:   irq_enable = data[4:0];
                A_PATTERN_STEP: pattern_step = data[15:0];
                A_INTEG_LEN:    integ_len = data[5:0];
                A_ENV_SHIFT:    env_shift = data[3:0];
                A_REC_HI:       rec_hi = data[15:0];
                A_REC_LO:       rec_lo = data[15:0];
                A_SYNC_POS:     begin sync_pos = data; refresh_template(); end
                A_SYNC_NEG:     begin sync_neg = data; refresh_template(); end
                A_SYNC_THRESH:  sync_thresh = data[11:0];
                A_WIN_FIRST:    win_first = data;
                A_WIN_PITCH:    win_pitch = data;
                A_WIN_HALF:     win_half = data[19:0];
                A_SYNC_OFFSET:  sync_offset = data;
                A_FREQ_CENTER:  freq_center = data[23:0];
                A_LOOP_KP:      loop_kp = data[11:0];
                A_LOOP_KI:      loop_ki = data[11:0];
                A_LOOP_SHIFT:   loop_shift = data[4:0];
                A_LEARN_SHIFT: begin
                    learn_shift_timing = data[3:0];
                    learn_shift_position = data[11:8];
                end
                A_SAMPLE_COUNT: begin
                    count = data;
                    count_known = 0;
                end
                A_REC_CTRL: begin
                    if (data[1] && held) begin
                        buf_state[held_buffer] = BUF_FREE;
                        held = 0;
                    end
                    if (data[0]) capture_armed = 1;
                end
                A_CNT_CLEAR:    foreach (counter[i]) counter[i] = 0;
                default: ;
            endcase
        endfunction

        function logic [31:0] read_register(int unsigned addr);
            logic [31:0] value;
            addr = addr & 'h1FFC;
            value = '0;
            if (read_error(addr)) return '0;
            if (addr >= A_REC_BUF) return buf_mem[held_buffer][(addr >> 2) & 'hFF];
            if (addr >= A_TAB_EVEN) return table_value[table_address_spiral(addr)];
            case (addr)
                A_CTRL:         value = {29'd0, learn_position, learn_timing, enable};
                A_STATUS: begin
                    value[0] = in_window;
                    value[1] = rec_open;
                    for (int b = 0; b < 4; b++) value[4 + b] = (buf_state[b] != BUF_FREE);
                    value[24:16] = spiral;
                end
                A_IRQ_STATUS:   value = {27'd0, irq_status};
                A_IRQ_ENABLE:   value = {27'd0, irq_enable};
                A_PATTERN_STEP: value = {16'd0, pattern_step};
                A_INTEG_LEN:    value = {26'd0, integ_len};
                A_ENV_SHIFT:    value = {28'd0, env_shift};
                A_REC_HI:       value = {16'd0, rec_hi};
                A_REC_LO:       value = {16'd0, rec_lo};
                A_SYNC_POS:     value = sync_pos;
                A_SYNC_NEG:     value = sync_neg;
                A_SYNC_THRESH:  value = {20'd0, sync_thresh};
                A_WIN_FIRST:    value = win_first;
                A_WIN_PITCH:    value = win_pitch;
                A_WIN_HALF:     value = {12'd0, win_half};
                A_SYNC_OFFSET:  value = sync_offset;
                A_FREQ_CENTER:  value = {8'd0, freq_center};
                A_LOOP_KP:      value = {20'd0, loop_kp};
                A_LOOP_KI:      value = {20'd0, loop_ki};
                A_LOOP_SHIFT:   value = {27'd0, loop_shift};
                A_LEARN_SHIFT:  value = {20'd0, learn_shift_position, 4'd0, learn_shift_timing};
                A_SAMPLE_COUNT: value = count;
                A_REC_CTRL: begin
                    value[0] = capture_armed;
                    value[8] = held;
                    value[10:9] = held ? 2'(held_buffer) : 2'd0;
                end
                A_REC_DESC0:    value = held ? buf_desc0[held_buffer] : '0;
                A_REC_DESC1:    value = held ? buf_desc1[held_buffer] : '0;
                A_REC_DESC2:    value = held ? buf_desc2[held_buffer] : '0;
                A_LAST_FIT:     value = last_fit;
                A_LAST_TIMING:  value = last_timing;
                A_MARK_TIME:    value = mark_time;
                A_MARK_CORR:    value = mark_corr;
                A_LAST_DROP:    value = last_drop;
                A_CNT_MARKS:    value = counter[CNT_MARKS];
                A_CNT_NOMARK:   value = counter[CNT_NOMARK];
                A_CNT_FITS:     value = counter[CNT_FITS];
                A_CNT_INVALID:  value = counter[CNT_INVALID];
                A_CNT_DROPPED:  value = counter[CNT_DROPPED];
                default:        value = '0;
            endcase
            return value;
        endfunction

        function void refresh_template();
            for (int j = 0; j < 32; j++)
                template_term[j] = int'(sync_pos[j]) - int'(sync_neg[j]);
        endfunction

        // Enable edges
        function void start_windows();
            spiral = '0;
            expected = win_first;
            in_window = 0;
            opened_in_window = 0;
            mark_found = 0;
            mark_pending = 0;
            integrator = 0;
            armed = 1;
        endfunction

        // A window closed by the enable counts as closed without a mark;
        // only the open record is abandoned without counting
        function void stop_windows();
            if (in_window && !mark_found && !mark_pending) begin
                count_event(CNT_NOMARK);
                irq_status[IRQ_NOMARK] = 1;
            end
            in_window = 0;
            mark_pending = 0;
            // While the windows are stopped, STATUS.s gives the next window, which is window 0
            spiral = '0;
            if (rec_open) begin
                buf_state[rec_buffer] = BUF_FREE;
                rec_open = 0;
            end
        endfunction

        // Turn a mark into a frequency word
        function void issue_mark(int best, logic [31:0] t, int mark_edge_in, logic [8:0] s,
                                 logic [31:0] e_s, logic [15:0] tc);
            freq_event_t ev;
            logic [31:0] reference;
            logic [31:0] diff;
            int          err;
            longint      prop;
            longint      freq;

            reference = e_s + sync_offset + {{16{tc[15]}}, tc};
            diff = t - reference;
            err = sat16(longint'($signed(diff)));
            prop = longint'(err) * longint'(loop_kp);
            integrator = sat32(integrator + longint'(err) * longint'(loop_ki));
            freq = longint'(freq_center) + (prop >>> loop_shift) + (integrator >>> loop_shift);
            if (freq < 0) freq = 0;
            if (freq > 'hFFFFFF) freq = 'hFFFFFF;
            freq_word = 24'(freq);

            count_event(CNT_MARKS);
            last_timing = {7'd0, s, 16'(err)};
            mark_time = t;
            mark_corr = {20'd0, 12'(best)};
            marks_seen++;

            ev.mark_edge = mark_edge_in;
            ev.word = freq_word;
            ev.spiral = s;
            ev.err = 16'(err);
            ev.mark_time = t;
            ev.corr = 12'(best);
            ev.learn = learn_timing;
            ev.learn_value = 16'(sat16(longint'($signed(tc)) + learn_step(err, learn_shift_timing)));
            ev.checked = count_known;
            freq_queue.push_back(ev);
        endfunction

        // Best passing correlation of a word: returns 0 when none passes
        function bit word_best(int corr[8], output int best, output int phase);
            int thresh;
            bit found;
            thresh = int'($signed(sync_thresh));
            found = 0;
            best = 0;
            phase = 0;
            for (int k = 0; k < 8; k++)
                if (corr[k] >= thresh && (!found || corr[k] > best)) begin
                    found = 1;
                    best = corr[k];
                    phase = k;
                end
            return found;
        endfunction

        // Release buffers whose fits are surely done
        function void release_buffers(int t);
            for (int b = 0; b < 4; b++)
                if (buf_state[b] == BUF_BUSY && buf_release_hi[b] < t) begin
                    if (capture_armed && !held) begin
                        for (int o = 0; o < 4; o++)
                            if (o != b && buf_state[o] == BUF_BUSY && buf_release_lo[o] <= buf_release_hi[b]) begin
                                capture_unsure = 1;
                                unsure_note = "capture could go to another record";
                            end
                        buf_state[b] = BUF_HELD;
                        held = 1;
                        held_buffer = b;
                        capture_armed = 0;
                        irq_status[IRQ_HELD] = 1;
                    end else begin
                        buf_state[b] = BUF_FREE;
                    end
                end
            if (buf_state[0] == BUF_FREE && buf_state[1] == BUF_FREE &&
                buf_state[2] == BUF_FREE && buf_state[3] == BUF_FREE)
                buffer_number_unsure = 0;
        endfunction

        // A buffer is surely free, surely busy, or either
        function int buffer_availability(int b, int t);
            int lo;
            if (buf_state[b] == BUF_FREE) return 1;
            if (buf_state[b] != BUF_BUSY) return 0;
            lo = buf_release_lo[b];
            if (buf_valid_fit[b] && !buf_paired[b] && real_edge - RELEASE_BEFORE + 1 > lo)
                lo = real_edge - RELEASE_BEFORE + 1;
            if (t < lo) return 0;
            return 2;
        endfunction

        // Narrow a buffer's release when its result is seen
        function void pos_seen(int id, int seen_edge);
            for (int b = 0; b < 4; b++)
                if (buf_state[b] == BUF_BUSY && buf_record[b] == id) begin
                    buf_paired[b] = 1;
                    if (seen_edge + RELEASE_AFTER < buf_release_hi[b])
                        buf_release_hi[b] = seen_edge + RELEASE_AFTER;
                    if (seen_edge - last_output_edge > RELEASE_BEFORE && seen_edge - RELEASE_BEFORE > buf_release_lo[b])
                        buf_release_lo[b] = seen_edge - RELEASE_BEFORE;
                end
            last_output_edge = seen_edge;
        endfunction

        // Open a record or drop the crossing
        function void open_record(int y, logic [31:0] start, int t);
            int pick;
            int maybe_lower;
            bit any_maybe;

            // Check the drop rules in order
            if (!interval_inside) begin
                drop(DROP_OUTSIDE, spiral);
                return;
            end
            if (opened_in_window) begin
                drop(DROP_SECOND, spiral);
                return;
            end
            pick = -1;
            any_maybe = 0;
            maybe_lower = 0;
            for (int b = 3; b >= 0; b--) begin
                int avail;
                avail = buffer_availability(b, t);
                if (avail == 1) pick = b;
                if (avail == 2) any_maybe = 1;
            end
            for (int b = 0; b < 4; b++)
                if (b < pick && buffer_availability(b, t) == 2) maybe_lower = 1;
            if (pick < 0) begin
                if (any_maybe) begin
                    drop_unsure = 1;
                    unsure_note = $sformatf("no free buffer at edge %0d unless a fit has just ended", t);
                end
                drop(DROP_NO_BUF, spiral);
                return;
            end
            if (maybe_lower) buffer_number_unsure = 1;

            // Take the buffer and store point 0
            rec_open = 1;
            opened_in_window = 1;
            rec_buffer = pick;
            buf_state[pick] = BUF_FILL;
            rec_count = 0;
            rec_peak = 0;
            rec_spiral = spiral;
            rec_integ = integ_len + 1;
            rec_offset = start - expected;
            rec_pc = window_pc;
            records_opened++;
            records_by_buffer[pick]++;
            store_point(y);
        endfunction

        function void store_point(int y);
            int word;
            word = rec_count >> 1;
            if (rec_count[0] == 0) begin
                buf_mem[rec_buffer][word][15:0] = 16'(y);
                buf_known[rec_buffer][word] = 32'h0000_FFFF;
            end else begin
                buf_mem[rec_buffer][word][31:16] = 16'(y);
                buf_known[rec_buffer][word] = 32'hFFFF_FFFF;
            end
            rec_points[rec_count] = y;
            if (y > rec_points[rec_peak]) rec_peak = rec_count;
            rec_count++;
        endfunction

        function void close_record(int close_edge);
            fit_result_t fit;
            int          points[];
            pos_event_t  ev;
            longint      pos;
            int          err;
            int          b;

            b = rec_buffer;
            rec_open = 0;
            points = new[rec_count];
            for (int i = 0; i < rec_count; i++) points[i] = rec_points[i];
            fit = fit_points(points, rec_count, rec_peak);
            fits_by_status[fit.status]++;
            record_id++;

            // Fill the descriptor
            buf_desc0[b] = {4'd0, 10'(rec_count), 9'(rec_peak), rec_spiral};
            buf_desc1[b] = rec_offset;
            buf_desc2[b] = {5'd0, 3'(fit.status), 2'd0, 6'(rec_integ - 1), rec_pc};

            // Report the fit
            last_fit = {3'd0, rec_spiral, 1'b0, 3'(fit.status), 3'd0, 13'(fit.center)};
            if (fit.status == 0) begin
                count_event(CNT_FITS);
                irq_status[IRQ_FIT] = 1;
                pos = longint'($signed(rec_offset)) + 4 * rec_integ + ((longint'(fit.center) * rec_integ) >>> 1)
                      - longint'($signed(rec_pc));
                err = sat16(pos);
                ev.id = record_id;
                ev.close_edge = close_edge;
                ev.err = 16'(err);
                ev.spiral = rec_spiral;
                ev.center = 13'(fit.center);
                ev.learn = learn_position;
                ev.learn_value = 16'(sat16(longint'($signed(rec_pc)) + learn_step(err, learn_shift_position)));
                pos_queue.push_back(ev);
            end else begin
                count_event(CNT_INVALID);
                irq_status[IRQ_INVALID] = 1;
            end

            // Hand the buffer to the trackers
            buf_state[b] = BUF_BUSY;
            buf_record[b] = record_id;
            buf_valid_fit[b] = (fit.status == 0);
            buf_paired[b] = 0;
            buf_release_lo[b] = close_edge + (rec_count + 1) / 2;
            buf_release_hi[b] = close_edge + FIT_RETURN_MAX;
        endfunction

        function void abandon_record(int cause);
            buf_state[rec_buffer] = BUF_FREE;
            rec_open = 0;
            drop(cause, rec_spiral);
        endfunction

        function void writer_point(int y, logic [31:0] start, int last_edge);
            if (!enable) return;
            if (rec_open) begin
                store_point(y);
                if (y < rec_lo) close_record(last_edge);
                else if (rec_count == 512) abandon_record(DROP_FULL);
                return;
            end
            if (y < rec_lo) armed = 1;
            if (armed && y >= rec_hi) open_record(y, start, last_edge);
        endfunction

        // Close the current interval
        function void flush_interval();
            longint mag_i;
            longint mag_q;
            longint mag;
            int     y;
            if (interval_words > 0 && interval_valid) begin
                mag_i = (acc_i < 0) ? -acc_i : acc_i;
                mag_q = (acc_q < 0) ? -acc_q : acc_q;
                mag = (mag_i > mag_q) ? mag_i + (mag_q >> 1) : mag_q + (mag_i >> 1);
                mag = mag >> env_shift;
                y = (mag > 65535) ? 65535 : int'(mag);
                writer_point(y, interval_start, interval_last_edge);
            end
            acc_i = 0;
            acc_q = 0;
            interval_words = 0;
            interval_valid = 0;
        endfunction

        // One word of samples at the given edge
        function void step(logic [47:0] data, bit valid, int edge_now);
            int          x[8];
            int          corr[8];
            int          window_sample[39];
            logic [31:0] d;
            bit          opening;
            bit          closing;
            bit          word_inside;
            bit          need_sync;
            int          best;
            int          phase;
            bit          passes;
            longint      si;
            longint      sq;

            now_edge = edge_now;
            table_fold(edge_now);
            release_buffers(edge_now);

            for (int k = 0; k < 8; k++) x[k] = valid ? sample_of(data, k) : 0;

            // Place the word in a window
            opening = 0;
            closing = 0;
            word_inside = 0;
            if (enable) begin
                d = count - expected;
                if (in_window) begin
                    if ($signed(d) >= $signed({12'd0, win_half})) closing = 1;
                    else word_inside = 1;
                end else if ($signed(d) >= $signed({12'd0, win_half})) begin
                    close_empty_window();
                end else if ($signed(d) >= -$signed({12'd0, win_half})) begin
                    opening = 1;
                    word_inside = 1;
                end
            end

            // Correlate at eight phases
            need_sync = mark_pending || opening || (word_inside && !mark_found);
            passes = 0;
            best = 0;
            phase = 0;
            if (need_sync) begin
                for (int j = 0; j < 31; j++) window_sample[j] = history[j];
                for (int k = 0; k < 8; k++) window_sample[31 + k] = x[k];
                for (int k = 0; k < 8; k++) begin
                    int sum;
                    sum = 0;
                    for (int j = 0; j < 32; j++) sum += template_term[j] * window_sample[k + j];
                    corr[k] = sum;
                end
                passes = word_best(corr, best, phase);
            end
            for (int j = 0; j < 23; j++) history[j] = history[j + 8];
            for (int k = 0; k < 8; k++) history[23 + k] = x[k];

            // Resolve a pending mark with the next word
            if (mark_pending) begin
                mark_pending = 0;
                mark_found = 1;
                if (passes && best > pending_best) marks_from_next_word++;
                if (passes && best == pending_best) marks_tied_with_next_word++;
                if (passes && best > pending_best)
                    issue_mark(best, count + phase, edge_now, pending_spiral, pending_expected, pending_tc);
                else
                    issue_mark(pending_best, pending_time, pending_edge, pending_spiral, pending_expected, pending_tc);
            end

            // Demodulate the word
            si = 0;
            sq = 0;
            for (int k = 0; k < 8; k++) begin
                logic [31:0] m;
                logic [15:0] p;
                int h;
                m = count + k;
                p = 16'(m * pattern_step);
                h = p >> 11;
                si += x[k] * cos_entry(h);
                sq += x[k] * sin_entry(h);
            end

            // End the interval at window edges
            if (opening || closing) flush_interval();
            if (closing) close_window();
            if (opening) open_window();

            // Start a mark choice
            if (word_inside && !mark_found && !mark_pending && passes) begin
                mark_pending = 1;
                pending_best = best;
                pending_time = count + phase;
                pending_edge = edge_now;
                pending_spiral = spiral;
                pending_expected = expected;
                pending_tc = window_tc;
            end

            // Integrate
            if (interval_words == 0) begin
                interval_start = count;
                interval_inside = word_inside;
            end
            acc_i += si;
            acc_q += sq;
            interval_words++;
            if (valid) interval_valid = 1;
            interval_last_edge = edge_now;
            if (interval_words >= int'(integ_len) + 1) flush_interval();

            count += 8;
        endfunction

        function void open_window();
            logic [31:0] word;
            in_window = 1;
            opened_in_window = 0;
            mark_found = 0;
            word = table_value[spiral];
            if (!table_known[spiral]) begin
                unknown_prefetch = 1;
                unsure_note = $sformatf("window of spiral %0d reads a table word never written", spiral);
            end
            window_tc = word[15:0];
            window_pc = word[31:16];
        endfunction

        function void close_window();
            if (rec_open) abandon_record(DROP_CLOSED);
            if (!mark_found) begin
                count_event(CNT_NOMARK);
                irq_status[IRQ_NOMARK] = 1;
            end
            in_window = 0;
            spiral = spiral + 1;
            expected = expected + win_pitch;
        endfunction

        function void close_empty_window();
            count_event(CNT_NOMARK);
            irq_status[IRQ_NOMARK] = 1;
            spiral = spiral + 1;
            expected = expected + win_pitch;
        endfunction

        // Interrupt level before synchronization
        function bit irq_level();
            return |(irq_status & irq_enable);
        endfunction

    endclass

endpackage
