// Record writer and buffer pool

module ssw_record_writer #(
    parameter int TRACKERS = 2
) (
    input  logic                      clk,
    input  logic                      rst_n,
    input  logic                      enable,
    input  logic [15:0]               rec_hi,
    input  logic [15:0]               rec_lo,
    input  logic [5:0]                integ_len,
    input  logic                      point_valid,
    input  logic [15:0]               point_value,
    input  logic [31:0]               point_offset,
    input  logic [8:0]                point_spiral,
    input  logic                      point_inside,
    input  logic                      point_window_end,
    input  logic [15:0]               pc_even,
    input  logic [8:0]                pc_even_spiral,
    input  logic [15:0]               pc_odd,
    input  logic [8:0]                pc_odd_spiral,
    output logic [TRACKERS-1:0]       tracker_start,
    output logic [TRACKERS-1:0][9:0]  tracker_count,
    output logic [TRACKERS-1:0][8:0]  tracker_peak,
    input  logic [TRACKERS-1:0]       tracker_read,
    input  logic [TRACKERS-1:0][7:0]  tracker_addr,
    output logic [TRACKERS-1:0][31:0] tracker_rdata,
    output logic [TRACKERS-1:0]       tracker_rvalid,
    input  logic [TRACKERS-1:0]       tracker_done,
    input  logic [TRACKERS-1:0][2:0]  tracker_status,
    input  logic [TRACKERS-1:0][12:0] tracker_center,
    input  logic [TRACKERS-1:0]       tracker_busy,
    output logic                      result_valid,
    output logic [2:0]                result_status,
    output logic [12:0]               result_center,
    output logic [8:0]                result_spiral,
    output logic [31:0]               result_offset,
    output logic [5:0]                result_len,
    output logic [15:0]               result_pc,
    output logic                      drop_valid,
    output logic [2:0]                drop_cause,
    output logic [8:0]                drop_spiral,
    output logic                      held_valid,
    input  logic                      capture_arm,
    input  logic                      capture_release,
    output logic                      capture_armed,
    output logic                      held,
    output logic [1:0]                held_buffer,
    output logic [8:0]                held_spiral,
    output logic [8:0]                held_peak,
    output logic [9:0]                held_count,
    output logic [31:0]               held_offset,
    output logic [15:0]               held_pc,
    output logic [5:0]                held_len,
    output logic [2:0]                held_status,
    output logic                      record_open,
    output logic [3:0]                buffer_busy,
    input  logic                      fw_rec_req,
    input  logic [9:0]                fw_rec_addr,
    output logic                      fw_rec_done,
    output logic                      fw_rec_error,
    output logic [31:0]               fw_rec_rdata,
    output logic [3:0]                rec_req,
    output logic [3:0]                rec_write,
    output logic [3:0][7:0]           rec_addr,
    output logic [3:0][31:0]          rec_wdata,
    output logic [3:0][31:0]          rec_wmask,
    input  logic [3:0][31:0]          rec_rdata,
    output logic                      wake,
    output logic                      recram_wake
);

    localparam logic [2:0] BUFFER_FREE = 3'd0;
    localparam logic [2:0] BUFFER_FILLING = 3'd1;
    localparam logic [2:0] BUFFER_QUEUED = 3'd2;
    localparam logic [2:0] BUFFER_FITTING = 3'd3;
    localparam logic [2:0] BUFFER_FITTED = 3'd4;
    localparam logic [2:0] BUFFER_HELD = 3'd5;

    localparam logic [2:0] DROP_OUTSIDE = 3'd1;
    localparam logic [2:0] DROP_SECOND = 3'd2;
    localparam logic [2:0] DROP_NO_BUFFER = 3'd3;
    localparam logic [2:0] DROP_FULL = 3'd4;
    localparam logic [2:0] DROP_WINDOW = 3'd5;

    localparam int TRACKER_BITS = TRACKERS > 1 ? $clog2(TRACKERS) : 1;

    // Buffer states and descriptors
    logic [3:0][2:0]  buffer_state;
    logic [3:0][8:0]  desc_spiral;
    logic [3:0][9:0]  desc_count;
    logic [3:0][8:0]  desc_peak;
    logic [3:0][31:0] desc_offset;
    logic [3:0][15:0] desc_pc;
    logic [3:0][5:0]  desc_len;
    logic [3:0][2:0]  desc_status;
    logic [3:0][12:0] desc_center;

    // Open record
    logic        enable_q;
    logic        armed;
    logic        window_used;
    logic        fill_open;
    logic [1:0]  fill_buffer;
    logic [9:0]  fill_count;
    logic [15:0] fill_peak_value;
    logic [8:0]  fill_peak;
    logic [8:0]  fill_spiral;
    logic        fill_pc_ready;

    // Find the lowest free buffer
    logic       free_any;
    logic [1:0] free_buffer;

    always_comb begin
        free_any = 1'b0;
        free_buffer = 2'd0;
        for (int b = 3; b >= 0; b--) begin
            if (buffer_state[b] == BUFFER_FREE) begin
                free_any = 1'b1;
                free_buffer = 2'(b);
            end
        end
    end

    // Classify the point
    logic point_seen;
    logic point_high;
    logic point_low;
    logic store_point;
    logic open_try;
    logic open_record;
    logic drop_outside;
    logic drop_second;
    logic drop_no_buffer;
    logic close_record;
    logic full_record;
    logic window_abandon;
    logic enable_fall;
    logic drop_now;
    logic [2:0] drop_code;
    logic [8:0] drop_spiral_now;

    assign point_seen = enable && point_valid;
    assign point_high = point_value >= rec_hi;
    assign point_low = point_value < rec_lo;
    assign store_point = point_seen && fill_open;
    assign open_try = point_seen && !fill_open && armed && point_high;
    assign drop_outside = open_try && !point_inside;
    assign drop_second = open_try && point_inside && window_used;
    assign drop_no_buffer = open_try && point_inside && !window_used && !free_any;
    assign open_record = open_try && point_inside && !window_used && free_any;
    assign close_record = store_point && point_low;
    assign full_record = store_point && !point_low && fill_count == 10'd511;
    assign enable_fall = !enable && enable_q;

    // The window's last point is taken before its end, so a record opened by that point is abandoned at once.
    assign window_abandon = enable && point_window_end && ((fill_open && !close_record && !full_record) || open_record);

    assign drop_now = drop_outside || drop_second || drop_no_buffer || full_record || window_abandon;

    always_comb begin
        if (drop_outside) begin
            drop_code = DROP_OUTSIDE;
            drop_spiral_now = point_spiral;
        end else if (drop_second) begin
            drop_code = DROP_SECOND;
            drop_spiral_now = point_spiral;
        end else if (drop_no_buffer) begin
            drop_code = DROP_NO_BUFFER;
            drop_spiral_now = point_spiral;
        end else if (full_record) begin
            drop_code = DROP_FULL;
            drop_spiral_now = fill_spiral;
        end else if (open_record) begin
            drop_code = DROP_WINDOW;
            drop_spiral_now = point_spiral;
        end else begin
            drop_code = DROP_WINDOW;
            drop_spiral_now = fill_spiral;
        end
    end

    // Pick the prefetched position correction of the record's spiral
    logic [15:0] point_pc;
    logic        point_pc_ready;
    logic [15:0] fill_pc_now;
    logic        fill_pc_now_ready;

    assign point_pc = point_spiral[0] ? pc_odd : pc_even;
    assign point_pc_ready = point_spiral[0] ? pc_odd_spiral == point_spiral : pc_even_spiral == point_spiral;
    assign fill_pc_now = fill_spiral[0] ? pc_odd : pc_even;
    assign fill_pc_now_ready = fill_spiral[0] ? pc_odd_spiral == fill_spiral : pc_even_spiral == fill_spiral;

    // Track arming and the open record
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_q <= 1'b0;
            armed <= 1'b0;
            window_used <= 1'b0;
            fill_open <= 1'b0;
            fill_buffer <= '0;
            fill_count <= '0;
            fill_peak_value <= '0;
            fill_peak <= '0;
            fill_spiral <= '0;
            fill_pc_ready <= 1'b0;
        end else begin
            enable_q <= enable;

            if (!enable) begin
                armed <= 1'b0;
            end else if (!enable_q) begin
                armed <= 1'b1;
            end else if (drop_now) begin
                armed <= 1'b0;
            end else if (point_seen && point_low) begin
                armed <= 1'b1;
            end

            if (!enable || point_window_end) begin
                window_used <= 1'b0;
            end else if (open_record) begin
                window_used <= 1'b1;
            end

            if (enable_fall || close_record || full_record || window_abandon) begin
                fill_open <= 1'b0;
            end else if (open_record) begin
                fill_open <= 1'b1;
                fill_buffer <= free_buffer;
                fill_count <= 10'd1;
                fill_peak_value <= point_value;
                fill_peak <= '0;
                fill_spiral <= point_spiral;
                fill_pc_ready <= point_pc_ready;
            end else if (store_point) begin
                fill_count <= fill_count + 10'd1;
                if (point_value > fill_peak_value) begin
                    fill_peak_value <= point_value;
                    fill_peak <= fill_count[8:0];
                end
            end

            if (fill_open && !fill_pc_ready && fill_pc_now_ready) begin
                fill_pc_ready <= 1'b1;
            end
        end
    end

    // Peak and count of the record as it closes
    logic [8:0] close_peak;

    assign close_peak = point_value > fill_peak_value ? fill_count[8:0] : fill_peak;

    // Queue closed records in close order
    logic [3:0][1:0] order_buffer;
    logic [1:0]      order_head;
    logic [2:0]      order_count;
    logic [2:0]      order_dispatched;
    logic [1:0]      order_tail;
    logic [1:0]      dispatch_slot;
    logic [1:0]      dispatch_buffer;
    logic [1:0]      head_buffer;

    assign order_tail = order_head + order_count[1:0];
    assign dispatch_slot = order_head + order_dispatched[1:0];
    assign dispatch_buffer = order_buffer[dispatch_slot];
    assign head_buffer = order_buffer[order_head];

    // Give the oldest waiting record to the lowest idle tracker
    logic                    dispatch;
    logic [TRACKER_BITS-1:0] dispatch_tracker;
    logic                    tracker_idle_any;
    logic [TRACKERS-1:0][1:0] owner;

    always_comb begin
        tracker_idle_any = 1'b0;
        dispatch_tracker = '0;
        for (int t = TRACKERS - 1; t >= 0; t--) begin
            if (!tracker_busy[t] && !tracker_start[t]) begin
                tracker_idle_any = 1'b1;
                dispatch_tracker = TRACKER_BITS'(t);
            end
        end
    end

    assign dispatch = order_count != order_dispatched && tracker_idle_any;

    // Report the oldest record once its fit is back
    logic emit;
    logic capture_now;

    assign emit = order_dispatched != 3'd0 && buffer_state[head_buffer] == BUFFER_FITTED;
    assign capture_now = emit && capture_armed && (!held || capture_release);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            order_head <= '0;
            order_count <= '0;
            order_dispatched <= '0;
        end else begin
            order_count <= order_count + 3'(close_record) - 3'(emit);
            order_dispatched <= order_dispatched + 3'(dispatch) - 3'(emit);
            if (emit) begin
                order_head <= order_head + 2'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (close_record) begin
            order_buffer[order_tail] <= fill_buffer;
        end
    end

    // Start the trackers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tracker_start <= '0;
            tracker_count <= '0;
            tracker_peak <= '0;
            owner <= '0;
        end else begin
            for (int t = 0; t < TRACKERS; t++) begin
                tracker_start[t] <= dispatch && dispatch_tracker == TRACKER_BITS'(t);
                if (dispatch && dispatch_tracker == TRACKER_BITS'(t)) begin
                    tracker_count[t] <= desc_count[dispatch_buffer];
                    tracker_peak[t] <= desc_peak[dispatch_buffer];
                    owner[t] <= dispatch_buffer;
                end
            end
        end
    end

    // Collect finished fits
    logic [3:0]      fit_returned;
    logic [3:0][2:0] returned_status;
    logic [3:0][12:0] returned_center;

    always_comb begin
        fit_returned = '0;
        returned_status = '0;
        returned_center = '0;
        for (int b = 0; b < 4; b++) begin
            for (int t = 0; t < TRACKERS; t++) begin
                if (tracker_done[t] && owner[t] == 2'(b)) begin
                    fit_returned[b] = 1'b1;
                    returned_status[b] = tracker_status[t];
                    returned_center[b] = tracker_center[t];
                end
            end
        end
    end

    // Step each buffer through its states
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_state <= '0;
        end else begin
            for (int b = 0; b < 4; b++) begin
                if (fill_open && fill_buffer == 2'(b) && (enable_fall || full_record || window_abandon)) begin
                    buffer_state[b] <= BUFFER_FREE;
                end else if (fill_open && fill_buffer == 2'(b) && close_record) begin
                    buffer_state[b] <= BUFFER_QUEUED;
                end else if (open_record && !window_abandon && free_buffer == 2'(b)) begin
                    buffer_state[b] <= BUFFER_FILLING;
                end else if (dispatch && dispatch_buffer == 2'(b)) begin
                    buffer_state[b] <= BUFFER_FITTING;
                end else if (fit_returned[b]) begin
                    buffer_state[b] <= BUFFER_FITTED;
                end else if (emit && head_buffer == 2'(b)) begin
                    buffer_state[b] <= capture_now ? BUFFER_HELD : BUFFER_FREE;
                end else if (capture_release && held && held_buffer == 2'(b)) begin
                    buffer_state[b] <= BUFFER_FREE;
                end
            end
        end
    end

    // Fill in descriptors
    always_ff @(posedge clk) begin
        for (int b = 0; b < 4; b++) begin
            if (open_record && free_buffer == 2'(b)) begin
                desc_spiral[b] <= point_spiral;
                desc_offset[b] <= point_offset;
                desc_len[b] <= integ_len;
                desc_pc[b] <= point_pc;
            end else if (fill_open && fill_buffer == 2'(b) && !fill_pc_ready && fill_pc_now_ready) begin
                desc_pc[b] <= fill_pc_now;
            end
            if (close_record && fill_buffer == 2'(b)) begin
                desc_count[b] <= fill_count + 10'd1;
                desc_peak[b] <= close_peak;
            end
            if (fit_returned[b]) begin
                desc_status[b] <= returned_status[b];
                desc_center[b] <= returned_center[b];
            end
        end
    end

    // Drive results, drops and captures
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_valid <= 1'b0;
            result_status <= '0;
            result_center <= '0;
            result_spiral <= '0;
            result_offset <= '0;
            result_len <= '0;
            result_pc <= '0;
            drop_valid <= 1'b0;
            drop_cause <= '0;
            drop_spiral <= '0;
            held_valid <= 1'b0;
            capture_armed <= 1'b0;
            held <= 1'b0;
            held_buffer <= '0;
        end else begin
            result_valid <= emit;
            if (emit) begin
                result_status <= desc_status[head_buffer];
                result_center <= desc_center[head_buffer];
                result_spiral <= desc_spiral[head_buffer];
                result_offset <= desc_offset[head_buffer];
                result_len <= desc_len[head_buffer];
                result_pc <= desc_pc[head_buffer];
            end

            drop_valid <= drop_now;
            if (drop_now) begin
                drop_cause <= drop_code;
                drop_spiral <= drop_spiral_now;
            end

            // A new arm write wins over the capture that uses up the old one
            held_valid <= capture_now;
            if (capture_arm) begin
                capture_armed <= 1'b1;
            end else if (capture_now) begin
                capture_armed <= 1'b0;
            end

            if (capture_now) begin
                held <= 1'b1;
                held_buffer <= head_buffer;
            end else if (capture_release) begin
                held <= 1'b0;
            end
        end
    end

    assign held_spiral = held ? desc_spiral[held_buffer] : '0;
    assign held_peak = held ? desc_peak[held_buffer] : '0;
    assign held_count = held ? desc_count[held_buffer] : '0;
    assign held_offset = held ? desc_offset[held_buffer] : '0;
    assign held_pc = held ? desc_pc[held_buffer] : '0;
    assign held_len = held ? desc_len[held_buffer] : '0;
    assign held_status = held ? desc_status[held_buffer] : '0;

    assign record_open = fill_open;

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            buffer_busy[b] = buffer_state[b] != BUFFER_FREE;
        end
    end

    // Route every access to its buffer's memory
    // A buffer has one owner at a time, so at most one of the three sources hits it in a cycle.
    logic       write_now;
    logic [1:0] write_buffer;
    logic [8:0] write_index;
    logic       firmware_read;
    logic       firmware_error;

    assign write_now = open_record || store_point;
    assign write_buffer = open_record ? free_buffer : fill_buffer;
    assign write_index = open_record ? 9'd0 : fill_count[8:0];
    assign firmware_read = fw_rec_req && held && fw_rec_addr[9:8] == held_buffer;
    assign firmware_error = fw_rec_req && !firmware_read;

    logic [3:0]       write_hit;
    logic [3:0]       read_hit;
    logic [3:0][7:0]  read_addr;
    logic [3:0]       firmware_hit;

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            write_hit[b] = write_now && write_buffer == 2'(b);
            firmware_hit[b] = firmware_read && held_buffer == 2'(b);
            read_hit[b] = 1'b0;
            read_addr[b] = fw_rec_addr[7:0];
            for (int t = 0; t < TRACKERS; t++) begin
                if (tracker_read[t] && owner[t] == 2'(b)) begin
                    read_hit[b] = 1'b1;
                    read_addr[b] = tracker_addr[t];
                end
            end
        end
    end

    logic [3:0][15:0] write_value;
    logic [3:0]       write_high;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rec_req <= '0;
            rec_write <= '0;
            rec_addr <= '0;
        end else begin
            for (int b = 0; b < 4; b++) begin
                rec_req[b] <= write_hit[b] || read_hit[b] || firmware_hit[b];
                rec_write[b] <= write_hit[b];
                if (write_hit[b]) begin
                    rec_addr[b] <= write_index[8:1];
                end else if (read_hit[b] || firmware_hit[b]) begin
                    rec_addr[b] <= read_addr[b];
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int b = 0; b < 4; b++) begin
            if (write_hit[b]) begin
                write_value[b] <= point_value;
                write_high[b] <= write_index[0];
            end
        end
    end

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            rec_wdata[b] = {write_value[b], write_value[b]};
            rec_wmask[b] = write_high[b] ? 32'hFFFF_0000 : 32'h0000_FFFF;
        end
    end

    // Return read data
    // The memory takes its request one edge after this register and its wrapper captures the data one edge later.
    logic [TRACKERS-1:0][2:0] read_stage;
    logic [2:0]               firmware_stage;
    logic                     recram_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_stage <= '0;
            firmware_stage <= '0;
            tracker_rvalid <= '0;
            fw_rec_done <= 1'b0;
            fw_rec_error <= 1'b0;
            fw_rec_rdata <= '0;
            recram_last <= 1'b0;
        end else begin
            for (int t = 0; t < TRACKERS; t++) begin
                read_stage[t] <= {read_stage[t][1:0], tracker_read[t]};
                tracker_rvalid[t] <= read_stage[t][2];
            end
            firmware_stage <= {firmware_stage[1:0], firmware_read};
            fw_rec_done <= firmware_stage[2] || firmware_error;
            fw_rec_error <= firmware_error;
            if (firmware_stage[2]) begin
                fw_rec_rdata <= rec_rdata[held_buffer];
            end else if (firmware_error) begin
                fw_rec_rdata <= '0;
            end
            recram_last <= |rec_req;
        end
    end

    always_ff @(posedge clk) begin
        for (int t = 0; t < TRACKERS; t++) begin
            if (read_stage[t][2]) begin
                tracker_rdata[t] <= rec_rdata[owner[t]];
            end
        end
    end

    // Keep the clock while any event, queued record or access is in flight
    logic records_pending;
    logic pc_waiting;

    always_comb begin
        records_pending = 1'b0;
        for (int b = 0; b < 4; b++) begin
            if (buffer_state[b] == BUFFER_QUEUED || buffer_state[b] == BUFFER_FITTING || buffer_state[b] == BUFFER_FITTED) begin
                records_pending = 1'b1;
            end
        end
    end

    assign pc_waiting = fill_open && !fill_pc_ready;

    assign wake = point_valid | point_window_end | (enable ^ enable_q) | capture_arm | capture_release | fw_rec_req
                | records_pending | pc_waiting | (|tracker_done) | (|read_stage) | (|firmware_stage) | recram_last | (|rec_req)
                | result_valid | drop_valid | held_valid | fw_rec_done | (|tracker_start) | (|tracker_rvalid);

    assign recram_wake = (|rec_req) | recram_last;

endmodule
