// Quadrature demodulator

module ssw_demod (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [15:0] pattern_step,
    input  logic [3:0]  env_shift,
    input  logic [47:0] demod_data,
    input  logic        demod_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0] word_count,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [31:0] word_offset,
    input  logic [8:0]  word_tag_spiral,
    input  logic        word_inside,
    input  logic        word_closes,
    input  logic        word_interval_start,
    output logic        point_valid,
    output logic [15:0] point_value,
    output logic [31:0] point_offset,
    output logic [8:0]  point_spiral,
    output logic        point_inside,
    output logic        point_window_end,
    output logic        wake
);

    typedef struct packed {
        logic valid;
        logic start;
        logic closes;
        logic live;
    } word_flags_t;

    typedef struct packed {
        logic [31:0] offset;
        logic [8:0]  spiral;
        logic        in_window;
    } point_tag_t;

    function automatic logic [7:0] quarter_wave(input logic [3:0] index);
        case (index)
            4'd0:    return 8'd127;
            4'd1:    return 8'd125;
            4'd2:    return 8'd117;
            4'd3:    return 8'd106;
            4'd4:    return 8'd90;
            4'd5:    return 8'd71;
            4'd6:    return 8'd49;
            4'd7:    return 8'd25;
            default: return 8'd0;
        endcase
    endfunction

    function automatic logic [7:0] cosine(input logic [4:0] h);
        if (h <= 5'd8) begin
            return quarter_wave(h[3:0]);
        end else if (h <= 5'd16) begin
            return -quarter_wave(4'(5'd16 - h));
        end else if (h <= 5'd24) begin
            return -quarter_wave(4'(h - 5'd16));
        end else begin
            return quarter_wave(4'(5'd0 - h));
        end
    endfunction

    // Enter the pipeline
    // Word flags advance on every clock, the data only behind a valid word.
    word_flags_t entry_flags;
    point_tag_t  entry_tag;
    logic        pending;

    assign entry_flags.valid = demod_valid;
    assign entry_flags.start = word_interval_start;
    assign entry_flags.closes = word_closes;
    assign entry_flags.live = demod_valid | word_closes | (word_interval_start & pending);

    // The window unit gives every word the offset of its interval's first word, and the spiral of
    // its window or of the next one.
    assign entry_tag.offset = word_offset;
    assign entry_tag.spiral = word_tag_spiral;
    assign entry_tag.in_window = word_inside;

    // Form the base phase from two partial products
    word_flags_t nco_flags;
    point_tag_t  nco_tag;
    logic [15:0] phase_low;
    logic [15:0] phase_high;
    logic [47:0] nco_data;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            nco_flags <= '0;
            nco_tag <= '0;
            phase_low <= '0;
            phase_high <= '0;
            nco_data <= '0;
        end else begin
            nco_flags <= entry_flags;
            if (entry_flags.valid) begin
                nco_tag <= entry_tag;
                phase_low <= 16'(word_count[7:0] * pattern_step);
                phase_high <= {8'(word_count[15:8] * pattern_step[7:0]), 8'h00};
                nco_data <= demod_data;
            end
        end
    end

    // Add the step of each lane and keep the table index
    word_flags_t      phase_flags;
    point_tag_t       phase_tag;
    logic [7:0][4:0]  phase_index;
    logic [47:0]      phase_data;
    logic [7:0][15:0] lane_phase;

    always_comb begin
        for (int k = 0; k < 8; k++) begin
            lane_phase[k] = phase_low + phase_high + 16'(pattern_step * 16'(k));
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_flags <= '0;
            phase_tag <= '0;
            phase_index <= '0;
            phase_data <= '0;
        end else begin
            phase_flags <= nco_flags;
            if (nco_flags.valid) begin
                phase_tag <= nco_tag;
                for (int k = 0; k < 8; k++) begin
                    phase_index[k] <= lane_phase[k][15:11];
                end
                phase_data <= nco_data;
            end
        end
    end

    // Multiply each sample by its cosine and sine
    word_flags_t      product_flags;
    point_tag_t       product_tag;
    logic [7:0][12:0] product_i;
    logic [7:0][12:0] product_q;
    logic [7:0][13:0] product_i_next;
    logic [7:0][13:0] product_q_next;

    always_comb begin
        for (int k = 0; k < 8; k++) begin
            product_i_next[k] = $signed(phase_data[6 * k +: 6]) * $signed(cosine(phase_index[k]));
            product_q_next[k] = $signed(phase_data[6 * k +: 6]) * $signed(cosine(phase_index[k] - 5'd8));
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_flags <= '0;
            product_tag <= '0;
            product_i <= '0;
            product_q <= '0;
        end else begin
            product_flags <= phase_flags;
            if (phase_flags.valid) begin
                product_tag <= phase_tag;
                for (int k = 0; k < 8; k++) begin
                    product_i[k] <= product_i_next[k][12:0];
                    product_q[k] <= product_q_next[k][12:0];
                end
            end
        end
    end

    // Sum the lanes
    word_flags_t lane_flags;
    point_tag_t  lane_tag;
    logic [15:0] lane_i;
    logic [15:0] lane_q;
    logic [15:0] lane_i_next;
    logic [15:0] lane_q_next;

    always_comb begin
        lane_i_next = '0;
        lane_q_next = '0;
        for (int k = 0; k < 8; k++) begin
            lane_i_next = lane_i_next + 16'($signed(product_i[k]));
            lane_q_next = lane_q_next + 16'($signed(product_q[k]));
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_flags <= '0;
            lane_tag <= '0;
            lane_i <= '0;
            lane_q <= '0;
        end else begin
            lane_flags <= product_flags;
            if (product_flags.valid) begin
                lane_tag <= product_tag;
                lane_i <= lane_i_next;
                lane_q <= lane_q_next;
            end
        end
    end

    // Integrate and dump
    // The sums stay zero until the first valid word of an interval, so an interval of idle words adds nothing.
    logic        integral_any;
    point_tag_t  integral_tag;
    logic [21:0] integral_i;
    logic [21:0] integral_q;
    logic [21:0] word_i;
    logic [21:0] word_q;
    logic        dump;

    assign word_i = lane_flags.valid ? 22'($signed(lane_i)) : '0;
    assign word_q = lane_flags.valid ? 22'($signed(lane_q)) : '0;
    assign dump = lane_flags.start & integral_any;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            integral_any <= 1'b0;
            integral_tag <= '0;
            integral_i <= '0;
            integral_q <= '0;
        end else begin
            if (lane_flags.start) begin
                integral_i <= word_i;
                integral_q <= word_q;
                integral_any <= lane_flags.valid;
            end else if (lane_flags.valid) begin
                integral_i <= integral_i + word_i;
                integral_q <= integral_q + word_q;
                integral_any <= 1'b1;
            end
            if (lane_flags.valid && (lane_flags.start || !integral_any)) begin
                integral_tag <= lane_tag;
            end
        end
    end

    assign pending = integral_any | nco_flags.valid | phase_flags.valid | product_flags.valid | lane_flags.valid;

    // Order the magnitudes of the dumped integrals
    logic [20:0] absolute_i;
    logic [20:0] absolute_q;
    logic        order_valid;
    logic        order_end;
    point_tag_t  order_tag;
    logic [20:0] larger;
    logic [20:1] smaller;

    assign absolute_i = 21'(integral_i[21] ? -integral_i : integral_i);
    assign absolute_q = 21'(integral_q[21] ? -integral_q : integral_q);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            order_valid <= 1'b0;
            order_end <= 1'b0;
            order_tag <= '0;
            larger <= '0;
            smaller <= '0;
        end else begin
            order_valid <= dump;
            order_end <= lane_flags.closes;
            if (dump) begin
                order_tag <= integral_tag;
                if (absolute_i >= absolute_q) begin
                    larger <= absolute_i;
                    smaller <= absolute_q[20:1];
                end else begin
                    larger <= absolute_q;
                    smaller <= absolute_i[20:1];
                end
            end
        end
    end

    // Add half the smaller magnitude
    logic        magnitude_valid;
    logic        magnitude_end;
    point_tag_t  magnitude_tag;
    logic [21:0] magnitude;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            magnitude_valid <= 1'b0;
            magnitude_end <= 1'b0;
            magnitude_tag <= '0;
            magnitude <= '0;
        end else begin
            magnitude_valid <= order_valid;
            magnitude_end <= order_end;
            if (order_valid) begin
                magnitude_tag <= order_tag;
                magnitude <= 22'(larger) + 22'(smaller);
            end
        end
    end

    // Scale and saturate into the point
    logic [21:0] scaled;

    assign scaled = magnitude >> env_shift;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            point_valid <= 1'b0;
            point_window_end <= 1'b0;
            point_value <= '0;
            point_offset <= '0;
            point_spiral <= '0;
            point_inside <= 1'b0;
        end else begin
            point_valid <= magnitude_valid;
            point_window_end <= magnitude_end;
            if (magnitude_valid) begin
                point_value <= (|scaled[21:16]) ? 16'hFFFF : scaled[15:0];
                point_offset <= magnitude_tag.offset;
                point_spiral <= magnitude_tag.spiral;
                point_inside <= magnitude_tag.in_window;
            end
        end
    end

    // Keep the clock while a word, an interval or a point is in flight
    assign wake = demod_valid
                | word_closes
                | (word_interval_start & pending)
                | nco_flags.live
                | phase_flags.live
                | product_flags.live
                | lane_flags.live
                | order_valid
                | order_end
                | magnitude_valid
                | magnitude_end
                | point_valid
                | point_window_end;

endmodule
