// Search window scheduler and sample count

module ssw_window (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        enable,
    input  logic [31:0] win_first,
    input  logic [31:0] win_pitch,
    input  logic [19:0] win_half,
    input  logic [5:0]  integ_len,
    input  logic        count_load,
    input  logic [31:0] count_load_value,
    output logic [31:0] count_value,
    output logic [31:0] word_count,
    output logic [31:0] word_offset,
    output logic [31:0] word_expect,
    output logic [8:0]  word_spiral,
    output logic [8:0]  word_tag_spiral,
    output logic        word_inside,
    output logic        word_opens,
    output logic        word_closes,
    output logic        word_interval_start,
    output logic        window_open,
    output logic [8:0]  window_spiral
);

    // Count the word at the west-edge register, one word ahead of the tags.
    // The reset values give count 0 to the word captured at edge 3, edge 0 being the first with rst_n high.
    logic [31:0] count_ahead;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_ahead <= 32'hFFFF_FFF8;
            word_count <= 32'hFFFF_FFF0;
        end else begin
            word_count <= count_ahead;
            if (count_load) begin
                count_ahead <= count_load_value;
            end else begin
                count_ahead <= count_ahead + 32'd8;
            end
        end
    end

    assign count_value = word_count;

    // Place the word against the expected crossing
    logic [31:0] expect_count;
    logic [31:0] distance;
    logic signed [31:0] start_margin;
    logic signed [31:0] end_margin;
    logic        past_start;
    logic        past_end;

    assign distance = count_ahead - expect_count;
    assign start_margin = count_ahead - expect_count + 32'(win_half);
    assign end_margin = count_ahead - expect_count - 32'(win_half);

    // A negative distance cannot overflow when the half width is added, nor a positive one when it is taken away
    assign past_start = ~distance[31] | (start_margin >= 0);
    assign past_end = ~distance[31] & (end_margin >= 0);

    // Step the scheduler
    logic       active;
    logic       open;
    logic [8:0] spiral;
    logic       in_window;
    logic       opens;
    logic       closes;

    always_comb begin
        in_window = 1'b0;
        opens = 1'b0;
        closes = 1'b0;
        if (!enable) begin
            closes = open;
        end else if (active) begin
            if (past_end) begin
                closes = 1'b1;
            end else if (past_start) begin
                in_window = 1'b1;
                opens = ~open;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            open <= 1'b0;
            spiral <= '0;
            expect_count <= '0;
        end else begin
            active <= enable;
            if (!enable || !active) begin
                open <= 1'b0;
            end else if (closes) begin
                open <= 1'b0;
            end else if (in_window) begin
                open <= 1'b1;
            end
            if (enable && !active) begin
                spiral <= '0;
                expect_count <= win_first;
            end else if (enable && closes) begin
                spiral <= spiral + 9'd1;
                expect_count <= expect_count + win_pitch;
            end
        end
    end

    // Start intervals by length and at window edges
    logic [5:0] interval_position;
    logic       interval_start;

    assign interval_start = (interval_position >= integ_len) | opens | (closes & open);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            interval_position <= '1;
        end else if (interval_start) begin
            interval_position <= '0;
        end else begin
            interval_position <= interval_position + 6'd1;
        end
    end

    // Register the tags of the word entering the copy registers.
    // The offset is that of the first word of the interval, so the demodulator need not see idle words.
    // The tag spiral is that of the open window, or of the next window for a word outside every window:
    // s + 1 for a closing word, and 0 for every word handled while the windows are stopped, since
    // the next rise of enable opens window 0 first. The plain spiral stays that of the window a
    // closing word closes, for the sync detector.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_offset <= '0;
            word_spiral <= '0;
            word_tag_spiral <= '0;
            word_inside <= 1'b0;
            word_opens <= 1'b0;
            word_closes <= 1'b0;
            word_interval_start <= 1'b0;
        end else begin
            if (interval_start) begin
                word_offset <= distance;
            end
            word_spiral <= spiral;
            if (!enable || !active) begin
                word_tag_spiral <= '0;
            end else if (closes) begin
                word_tag_spiral <= spiral + 9'd1;
            end else begin
                word_tag_spiral <= spiral;
            end
            word_inside <= in_window;
            word_opens <= opens;
            word_closes <= closes;
            word_interval_start <= interval_start;
        end
    end

    // Expected crossing moves only after a closing word, so it serves every word that opens a window
    assign word_expect = expect_count;

    assign window_open = word_inside;
    assign window_spiral = word_tag_spiral;

endmodule
