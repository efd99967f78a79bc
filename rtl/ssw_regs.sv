// Register file

module ssw_regs (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        req,
    input  logic        req_write,
    input  logic [12:0] req_addr,
    input  logic [31:0] req_wdata,
    output logic        resp,
    output logic [31:0] resp_rdata,
    output logic        resp_error,
    input  logic        req_pending,
    output logic        ctrl_enable,
    output logic        ctrl_learn_timing,
    output logic        ctrl_learn_position,
    output logic [15:0] pattern_step,
    output logic [5:0]  integ_len,
    output logic [3:0]  env_shift,
    output logic [15:0] rec_hi,
    output logic [15:0] rec_lo,
    output logic [31:0] sync_pos,
    output logic [31:0] sync_neg,
    output logic [11:0] sync_thresh,
    output logic [31:0] win_first,
    output logic [31:0] win_pitch,
    output logic [19:0] win_half,
    output logic [31:0] sync_offset,
    output logic [23:0] freq_center,
    output logic [11:0] loop_kp,
    output logic [11:0] loop_ki,
    output logic [4:0]  loop_shift,
    output logic [3:0]  learn_shift_timing,
    output logic [3:0]  learn_shift_position,
    input  logic        window_open,
    input  logic [8:0]  window_spiral,
    input  logic        record_open,
    input  logic [3:0]  buffer_busy,
    input  logic [31:0] count_value,
    output logic        count_load,
    output logic [31:0] count_load_value,
    input  logic        mark_event,
    input  logic [15:0] mark_error,
    input  logic [8:0]  mark_event_spiral,
    input  logic [31:0] mark_event_time,
    input  logic [11:0] mark_event_corr,
    input  logic        nomark_valid,
    input  logic        fit_event,
    input  logic [2:0]  fit_status,
    input  logic [12:0] fit_center,
    input  logic [8:0]  fit_spiral,
    input  logic        drop_valid,
    input  logic [2:0]  drop_cause,
    input  logic [8:0]  drop_spiral,
    input  logic        held_valid,
    output logic        capture_arm,
    output logic        capture_release,
    input  logic        capture_armed,
    input  logic        held,
    input  logic [1:0]  held_buffer,
    input  logic [8:0]  held_spiral,
    input  logic [8:0]  held_peak,
    input  logic [9:0]  held_count,
    input  logic [31:0] held_offset,
    input  logic [15:0] held_pc,
    input  logic [5:0]  held_len,
    input  logic [2:0]  held_status,
    output logic        fw_tab_req,
    output logic        fw_tab_write,
    output logic [8:0]  fw_tab_addr,
    output logic [31:0] fw_tab_wdata,
    input  logic        fw_tab_done,
    input  logic [31:0] fw_tab_rdata,
    output logic        fw_rec_req,
    output logic [9:0]  fw_rec_addr,
    input  logic        fw_rec_done,
    input  logic        fw_rec_error,
    input  logic [31:0] fw_rec_rdata,
    output logic        irq_level,
    output logic        wake
);

    // Word addresses
    localparam logic [10:0] ADDR_CTRL         = 11'h000;
    localparam logic [10:0] ADDR_STATUS       = 11'h001;
    localparam logic [10:0] ADDR_IRQ_STATUS   = 11'h002;
    localparam logic [10:0] ADDR_IRQ_ENABLE   = 11'h003;
    localparam logic [10:0] ADDR_PATTERN_STEP = 11'h004;
    localparam logic [10:0] ADDR_INTEG_LEN    = 11'h005;
    localparam logic [10:0] ADDR_ENV_SHIFT    = 11'h006;
    localparam logic [10:0] ADDR_REC_HI       = 11'h007;
    localparam logic [10:0] ADDR_REC_LO       = 11'h008;
    localparam logic [10:0] ADDR_SYNC_POS     = 11'h009;
    localparam logic [10:0] ADDR_SYNC_NEG     = 11'h00A;
    localparam logic [10:0] ADDR_SYNC_THRESH  = 11'h00B;
    localparam logic [10:0] ADDR_WIN_FIRST    = 11'h00C;
    localparam logic [10:0] ADDR_WIN_PITCH    = 11'h00D;
    localparam logic [10:0] ADDR_WIN_HALF     = 11'h00E;
    localparam logic [10:0] ADDR_SYNC_OFFSET  = 11'h00F;
    localparam logic [10:0] ADDR_FREQ_CENTER  = 11'h010;
    localparam logic [10:0] ADDR_LOOP_KP      = 11'h011;
    localparam logic [10:0] ADDR_LOOP_KI      = 11'h012;
    localparam logic [10:0] ADDR_LOOP_SHIFT   = 11'h013;
    localparam logic [10:0] ADDR_LEARN_SHIFT  = 11'h014;
    localparam logic [10:0] ADDR_SAMPLE_COUNT = 11'h015;
    localparam logic [10:0] ADDR_REC_CTRL     = 11'h016;
    localparam logic [10:0] ADDR_REC_DESC0    = 11'h017;
    localparam logic [10:0] ADDR_REC_DESC1    = 11'h018;
    localparam logic [10:0] ADDR_REC_DESC2    = 11'h019;
    localparam logic [10:0] ADDR_LAST_FIT     = 11'h01A;
    localparam logic [10:0] ADDR_LAST_TIMING  = 11'h01B;
    localparam logic [10:0] ADDR_MARK_TIME    = 11'h01C;
    localparam logic [10:0] ADDR_MARK_CORR    = 11'h01D;
    localparam logic [10:0] ADDR_LAST_DROP    = 11'h01E;
    localparam logic [10:0] ADDR_CNT_CLEAR    = 11'h01F;
    localparam logic [10:0] ADDR_CNT_MARKS    = 11'h020;
    localparam logic [10:0] ADDR_CNT_NOMARK   = 11'h021;
    localparam logic [10:0] ADDR_CNT_FITS     = 11'h022;
    localparam logic [10:0] ADDR_CNT_INVALID  = 11'h023;
    localparam logic [10:0] ADDR_CNT_DROPPED  = 11'h024;

    typedef enum logic [1:0] {
        ACCESS_IDLE,
        ACCESS_TABLE,
        ACCESS_RECORD
    } access_state_t;

    access_state_t access_state;

    logic [10:0] word_addr;
    logic        table_hit;
    logic        record_hit;
    logic        reg_read;
    logic        reg_write;
    logic        known;
    logic        writable;
    logic [31:0] read_value;
    logic [4:0]  irq_status;
    logic [4:0]  irq_enable;
    logic [4:0]  irq_set;
    logic [4:0]  irq_clear;
    logic [4:0]  irq_status_next;
    logic [4:0]  irq_enable_next;
    logic        fit_valid;
    logic        fit_invalid;
    logic        counters_clear;
    logic [15:0] cnt_marks;
    logic [15:0] cnt_nomark;
    logic [15:0] cnt_fits;
    logic [15:0] cnt_invalid;
    logic [15:0] cnt_dropped;
    logic [12:0] last_fit_center;
    logic [2:0]  last_fit_status;
    logic [8:0]  last_fit_spiral;
    logic [15:0] last_timing_error;
    logic [8:0]  last_timing_spiral;
    logic [31:0] mark_time_value;
    logic [11:0] mark_corr_value;
    logic [2:0]  last_drop_cause;
    logic [8:0]  last_drop_spiral;

    // Count an event after a clear, and saturate at 0xFFFF
    function automatic logic [15:0] count_next(input logic [15:0] count, input logic clear, input logic hit);
        logic [15:0] base;
        base = clear ? 16'd0 : count;
        if (hit && base != 16'hFFFF) begin
            return base + 16'd1;
        end
        return base;
    endfunction

    // Decode the request
    assign word_addr = req_addr[12:2];
    assign table_hit = (req_addr[12:11] == 2'b01);
    assign record_hit = req_addr[12];
    assign reg_read = req & ~req_write & ~table_hit & ~record_hit;
    assign reg_write = req & req_write & ~table_hit & ~record_hit & writable;

    always_comb begin
        known = 1'b1;
        writable = 1'b1;
        case (word_addr)
            ADDR_CTRL,
            ADDR_IRQ_STATUS,
            ADDR_IRQ_ENABLE,
            ADDR_PATTERN_STEP,
            ADDR_INTEG_LEN,
            ADDR_ENV_SHIFT,
            ADDR_REC_HI,
            ADDR_REC_LO,
            ADDR_SYNC_POS,
            ADDR_SYNC_NEG,
            ADDR_SYNC_THRESH,
            ADDR_WIN_FIRST,
            ADDR_WIN_PITCH,
            ADDR_WIN_HALF,
            ADDR_SYNC_OFFSET,
            ADDR_FREQ_CENTER,
            ADDR_LOOP_KP,
            ADDR_LOOP_KI,
            ADDR_LOOP_SHIFT,
            ADDR_LEARN_SHIFT,
            ADDR_SAMPLE_COUNT,
            ADDR_REC_CTRL,
            ADDR_CNT_CLEAR: begin
                writable = 1'b1;
            end
            ADDR_STATUS,
            ADDR_REC_DESC0,
            ADDR_REC_DESC1,
            ADDR_REC_DESC2,
            ADDR_LAST_FIT,
            ADDR_LAST_TIMING,
            ADDR_MARK_TIME,
            ADDR_MARK_CORR,
            ADDR_LAST_DROP,
            ADDR_CNT_MARKS,
            ADDR_CNT_NOMARK,
            ADDR_CNT_FITS,
            ADDR_CNT_INVALID,
            ADDR_CNT_DROPPED: begin
                writable = 1'b0;
            end
            default: begin
                known = 1'b0;
                writable = 1'b0;
            end
        endcase
    end

    // Select the read value
    always_comb begin
        read_value = '0;
        case (word_addr)
            ADDR_CTRL:         read_value = {29'd0, ctrl_learn_position, ctrl_learn_timing, ctrl_enable};
            ADDR_STATUS:       read_value = {7'd0, window_spiral, 8'd0, buffer_busy, 2'd0, record_open, window_open};
            ADDR_IRQ_STATUS:   read_value = {27'd0, irq_status};
            ADDR_IRQ_ENABLE:   read_value = {27'd0, irq_enable};
            ADDR_PATTERN_STEP: read_value = {16'd0, pattern_step};
            ADDR_INTEG_LEN:    read_value = {26'd0, integ_len};
            ADDR_ENV_SHIFT:    read_value = {28'd0, env_shift};
            ADDR_REC_HI:       read_value = {16'd0, rec_hi};
            ADDR_REC_LO:       read_value = {16'd0, rec_lo};
            ADDR_SYNC_POS:     read_value = sync_pos;
            ADDR_SYNC_NEG:     read_value = sync_neg;
            ADDR_SYNC_THRESH:  read_value = {20'd0, sync_thresh};
            ADDR_WIN_FIRST:    read_value = win_first;
            ADDR_WIN_PITCH:    read_value = win_pitch;
            ADDR_WIN_HALF:     read_value = {12'd0, win_half};
            ADDR_SYNC_OFFSET:  read_value = sync_offset;
            ADDR_FREQ_CENTER:  read_value = {8'd0, freq_center};
            ADDR_LOOP_KP:      read_value = {20'd0, loop_kp};
            ADDR_LOOP_KI:      read_value = {20'd0, loop_ki};
            ADDR_LOOP_SHIFT:   read_value = {27'd0, loop_shift};
            ADDR_LEARN_SHIFT:  read_value = {20'd0, learn_shift_position, 4'd0, learn_shift_timing};
            ADDR_SAMPLE_COUNT: read_value = count_value;
            ADDR_REC_CTRL:     read_value = {21'd0, held_buffer, held, 7'd0, capture_armed};
            ADDR_REC_DESC0:    read_value = held ? {4'd0, held_count, held_peak, held_spiral} : 32'd0;
            ADDR_REC_DESC1:    read_value = held ? held_offset : 32'd0;
            ADDR_REC_DESC2:    read_value = held ? {5'd0, held_status, 2'd0, held_len, held_pc} : 32'd0;
            ADDR_LAST_FIT:     read_value = {3'd0, last_fit_spiral, 1'b0, last_fit_status, 3'd0, last_fit_center};
            ADDR_LAST_TIMING:  read_value = {7'd0, last_timing_spiral, last_timing_error};
            ADDR_MARK_TIME:    read_value = mark_time_value;
            ADDR_MARK_CORR:    read_value = {20'd0, mark_corr_value};
            ADDR_LAST_DROP:    read_value = {19'd0, last_drop_spiral, 1'b0, last_drop_cause};
            ADDR_CNT_MARKS:    read_value = {16'd0, cnt_marks};
            ADDR_CNT_NOMARK:   read_value = {16'd0, cnt_nomark};
            ADDR_CNT_FITS:     read_value = {16'd0, cnt_fits};
            ADDR_CNT_INVALID:  read_value = {16'd0, cnt_invalid};
            ADDR_CNT_DROPPED:  read_value = {16'd0, cnt_dropped};
            default:           read_value = '0;
        endcase
    end

    // Write the configuration registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ctrl_enable <= 1'b0;
            ctrl_learn_timing <= 1'b0;
            ctrl_learn_position <= 1'b0;
            pattern_step <= '0;
            integ_len <= '0;
            env_shift <= '0;
            rec_hi <= 16'hFFFF;
            rec_lo <= '0;
            sync_pos <= '0;
            sync_neg <= '0;
            sync_thresh <= 12'h7FF;
            win_first <= '0;
            win_pitch <= '0;
            win_half <= '0;
            sync_offset <= '0;
            freq_center <= '0;
            loop_kp <= '0;
            loop_ki <= '0;
            loop_shift <= '0;
            learn_shift_timing <= '0;
            learn_shift_position <= '0;
        end else if (reg_write) begin
            case (word_addr)
                ADDR_CTRL: begin
                    ctrl_enable <= req_wdata[0];
                    ctrl_learn_timing <= req_wdata[1];
                    ctrl_learn_position <= req_wdata[2];
                end
                ADDR_PATTERN_STEP: pattern_step <= req_wdata[15:0];
                ADDR_INTEG_LEN:    integ_len <= req_wdata[5:0];
                ADDR_ENV_SHIFT:    env_shift <= req_wdata[3:0];
                ADDR_REC_HI:       rec_hi <= req_wdata[15:0];
                ADDR_REC_LO:       rec_lo <= req_wdata[15:0];
                ADDR_SYNC_POS:     sync_pos <= req_wdata;
                ADDR_SYNC_NEG:     sync_neg <= req_wdata;
                ADDR_SYNC_THRESH:  sync_thresh <= req_wdata[11:0];
                ADDR_WIN_FIRST:    win_first <= req_wdata;
                ADDR_WIN_PITCH:    win_pitch <= req_wdata;
                ADDR_WIN_HALF:     win_half <= req_wdata[19:0];
                ADDR_SYNC_OFFSET:  sync_offset <= req_wdata;
                ADDR_FREQ_CENTER:  freq_center <= req_wdata[23:0];
                ADDR_LOOP_KP:      loop_kp <= req_wdata[11:0];
                ADDR_LOOP_KI:      loop_ki <= req_wdata[11:0];
                ADDR_LOOP_SHIFT:   loop_shift <= req_wdata[4:0];
                ADDR_LEARN_SHIFT: begin
                    learn_shift_timing <= req_wdata[3:0];
                    learn_shift_position <= req_wdata[11:8];
                end
                default: begin
                end
            endcase
        end
    end

    // Pulse the sample count load and the capture controls
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_load <= 1'b0;
            capture_arm <= 1'b0;
            capture_release <= 1'b0;
        end else begin
            count_load <= reg_write & (word_addr == ADDR_SAMPLE_COUNT);
            capture_arm <= reg_write & (word_addr == ADDR_REC_CTRL) & req_wdata[0];
            capture_release <= reg_write & (word_addr == ADDR_REC_CTRL) & req_wdata[1];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_load_value <= '0;
        end else if (reg_write) begin
            count_load_value <= req_wdata;
        end
    end

    // Classify the events
    assign fit_valid = fit_event & (fit_status == 3'd0);
    assign fit_invalid = fit_event & (fit_status != 3'd0);
    assign irq_set = {held_valid, nomark_valid, drop_valid, fit_invalid, fit_valid};
    assign irq_clear = (reg_write && word_addr == ADDR_IRQ_STATUS) ? req_wdata[4:0] : 5'd0;

    // Set again any bit whose event meets its clearing write
    assign irq_status_next = (irq_status & ~irq_clear) | irq_set;
    assign irq_enable_next = (reg_write && word_addr == ADDR_IRQ_ENABLE) ? req_wdata[4:0] : irq_enable;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            irq_status <= '0;
            irq_enable <= '0;
            irq_level <= 1'b0;
        end else begin
            irq_status <= irq_status_next;
            irq_enable <= irq_enable_next;
            irq_level <= |(irq_status_next & irq_enable_next);
        end
    end

    // Count the events
    assign counters_clear = reg_write & (word_addr == ADDR_CNT_CLEAR);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cnt_marks <= '0;
            cnt_nomark <= '0;
            cnt_fits <= '0;
            cnt_invalid <= '0;
            cnt_dropped <= '0;
        end else begin
            cnt_marks <= count_next(cnt_marks, counters_clear, mark_event);
            cnt_nomark <= count_next(cnt_nomark, counters_clear, nomark_valid);
            cnt_fits <= count_next(cnt_fits, counters_clear, fit_valid);
            cnt_invalid <= count_next(cnt_invalid, counters_clear, fit_invalid);
            cnt_dropped <= count_next(cnt_dropped, counters_clear, drop_valid);
        end
    end

    // Latch the last fit, mark and drop
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_fit_center <= '0;
            last_fit_status <= '0;
            last_fit_spiral <= '0;
        end else if (fit_event) begin
            last_fit_center <= fit_center;
            last_fit_status <= fit_status;
            last_fit_spiral <= fit_spiral;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_timing_error <= '0;
            last_timing_spiral <= '0;
            mark_time_value <= '0;
            mark_corr_value <= '0;
        end else if (mark_event) begin
            last_timing_error <= mark_error;
            last_timing_spiral <= mark_event_spiral;
            mark_time_value <= mark_event_time;
            mark_corr_value <= mark_event_corr;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_drop_cause <= '0;
            last_drop_spiral <= '0;
        end else if (drop_valid) begin
            last_drop_cause <= drop_cause;
            last_drop_spiral <= drop_spiral;
        end
    end

    // Answer registers at once, and forward table and record accesses
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_state <= ACCESS_IDLE;
            resp <= 1'b0;
            resp_rdata <= '0;
            resp_error <= 1'b0;
            fw_tab_req <= 1'b0;
            fw_rec_req <= 1'b0;
        end else begin
            resp <= 1'b0;
            fw_tab_req <= 1'b0;
            fw_rec_req <= 1'b0;
            case (access_state)
                ACCESS_IDLE: begin
                    if (req && table_hit) begin
                        fw_tab_req <= 1'b1;
                        access_state <= ACCESS_TABLE;
                    end else if (req && record_hit && !req_write) begin
                        fw_rec_req <= 1'b1;
                        access_state <= ACCESS_RECORD;
                    end else if (req) begin
                        resp <= 1'b1;
                        resp_rdata <= (reg_read && known) ? read_value : 32'd0;
                        resp_error <= ~known | (req_write & ~writable) | record_hit;
                    end
                end
                ACCESS_TABLE: begin
                    if (fw_tab_done) begin
                        resp <= 1'b1;
                        resp_rdata <= fw_tab_rdata;
                        resp_error <= 1'b0;
                        access_state <= ACCESS_IDLE;
                    end
                end
                default: begin
                    if (fw_rec_done) begin
                        resp <= 1'b1;
                        resp_rdata <= fw_rec_error ? 32'd0 : fw_rec_rdata;
                        resp_error <= fw_rec_error;
                        access_state <= ACCESS_IDLE;
                    end
                end
            endcase
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fw_tab_write <= 1'b0;
            fw_tab_addr <= '0;
            fw_tab_wdata <= '0;
            fw_rec_addr <= '0;
        end else if (req) begin
            fw_tab_write <= req_write;
            fw_tab_addr <= {req_addr[10], req_addr[9:2]};
            fw_tab_wdata <= req_wdata;
            fw_rec_addr <= {req_addr[11:10], req_addr[9:2]};
        end
    end

    // Keep the clock while a request, an event or an access is under way
    assign wake = req
                | req_pending
                | mark_event
                | nomark_valid
                | fit_event
                | drop_valid
                | held_valid
                | resp
                | count_load
                | capture_arm
                | capture_release
                | fw_tab_req
                | fw_rec_req
                | (access_state != ACCESS_IDLE);

endmodule
