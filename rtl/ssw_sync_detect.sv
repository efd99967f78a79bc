// Sync-mark detector

module ssw_sync_detect (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [31:0] sync_pos,
    input  logic [31:0] sync_neg,
    input  logic [11:0] sync_thresh,
    input  logic [47:0] sync_data,
    input  logic        sync_valid,
    input  logic [31:0] word_count,
    input  logic [8:0]  word_spiral,
    input  logic        word_inside,
    input  logic        word_closes,
    output logic        mark_valid,
    output logic [31:0] mark_time,
    output logic [11:0] mark_corr,
    output logic [8:0]  mark_spiral,
    output logic        nomark_valid,
    output logic [8:0]  nomark_spiral,
    output logic        wake
);

    typedef struct packed {
        logic [31:0] count;
        logic [8:0]  spiral;
        logic        in_window;
        logic        closes;
        logic        live;
    } word_tag_t;

    // A term of -1 adds the inverted sample, which is the negated sample less one.
    // The missing ones are added back once per phase as minus_count.
    function automatic logic [5:0] term(input logic [5:0] sample, input logic plus, input logic minus);
        return (sample ^ {6{minus}}) & {6{plus | minus}};
    endfunction

    // Template terms
    logic [31:0] plus;
    logic [31:0] minus;
    logic [5:0]  minus_total;

    assign plus = sync_pos & ~sync_neg;
    assign minus = sync_neg & ~sync_pos;

    assign minus_total = 6'($countones(minus));

    // Sample history
    logic [2:0][47:0] history;
    logic [41:0]      history_oldest;
    logic [3:0]       history_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            history <= '0;
            history_oldest <= '0;
            history_valid <= '0;
        end else begin
            history[0] <= sync_data;
            history[1] <= history[0];
            history[2] <= history[1];
            history_oldest <= history[2][47:6];
            history_valid <= {history_valid[2:0], sync_valid};
        end
    end

    // Line up samples n-31 to n+7 of word n
    logic [38:0][5:0] window;

    assign window = {sync_data, history[0], history[1], history[2], history_oldest};

    // Sum quarters of the template for every phase
    logic [7:0][3:0][8:0] quarter_sum;
    word_tag_t            quarter_tag;
    logic [7:0][3:0][8:0] quarter_next;

    always_comb begin
        for (int k = 0; k < 8; k++) begin
            for (int q = 0; q < 4; q++) begin
                quarter_next[k][q] = '0;
                for (int i = 0; i < 8; i++) begin
                    quarter_next[k][q] = quarter_next[k][q] + 9'($signed(term(window[k + 8 * q + i], plus[8 * q + i], minus[8 * q + i])));
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            quarter_sum <= '0;
            quarter_tag <= '0;
        end else begin
            quarter_sum <= quarter_next;
            quarter_tag.count <= word_count;
            quarter_tag.spiral <= word_spiral;
            quarter_tag.in_window <= word_inside;
            quarter_tag.closes <= word_closes;
            quarter_tag.live <= sync_valid | word_inside | word_closes;
        end
    end

    // Add quarters into halves
    logic [7:0][1:0][9:0] half_sum;
    word_tag_t            half_tag;
    logic [5:0]           minus_count;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            half_sum <= '0;
            half_tag <= '0;
            minus_count <= '0;
        end else begin
            for (int k = 0; k < 8; k++) begin
                for (int h = 0; h < 2; h++) begin
                    half_sum[k][h] <= 10'($signed(quarter_sum[k][2 * h])) + 10'($signed(quarter_sum[k][2 * h + 1]));
                end
            end
            half_tag <= quarter_tag;
            minus_count <= minus_total;
        end
    end

    // Finish the correlations
    logic [7:0][11:0] correlation;
    word_tag_t        correlation_tag;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            correlation <= '0;
            correlation_tag <= '0;
        end else begin
            for (int k = 0; k < 8; k++) begin
                correlation[k] <= 12'($signed(half_sum[k][0])) + 12'($signed(half_sum[k][1])) + 12'(minus_count);
            end
            correlation_tag <= half_tag;
        end
    end

    // Compare every phase with the threshold
    logic [7:0] phase_pass;

    always_comb begin
        for (int k = 0; k < 8; k++) begin
            phase_pass[k] = $signed(correlation[k]) >= $signed(sync_thresh);
        end
    end

    // Compare every pair of phases
    logic [7:0][7:0] greater;

    always_comb begin
        greater = '0;
        for (int a = 1; a < 8; a++) begin
            for (int b = 0; b < a; b++) begin
                greater[a][b] = $signed(correlation[a]) > $signed(correlation[b]);
            end
        end
    end

    // Pick the largest passing phase, the earlier one on a tie
    logic [7:0]  winner;
    logic        word_pass;
    logic [11:0] word_corr;
    logic [2:0]  word_phase;

    always_comb begin
        for (int k = 0; k < 8; k++) begin
            winner[k] = phase_pass[k];
            for (int j = 0; j < 8; j++) begin
                if (j < k) begin
                    winner[k] = winner[k] & (~phase_pass[j] | greater[k][j]);
                end else if (j > k) begin
                    winner[k] = winner[k] & (~phase_pass[j] | ~greater[j][k]);
                end
            end
        end

        word_pass = |phase_pass;
        word_corr = '0;
        word_phase = '0;
        for (int k = 0; k < 8; k++) begin
            word_corr = word_corr | (correlation[k] & {12{winner[k]}});
            word_phase = word_phase | (3'(k) & {3{winner[k]}});
        end
    end

    // Register the best of the word
    logic        best_pass;
    logic [11:0] best_corr;
    logic [2:0]  best_phase;
    word_tag_t   best_tag;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            best_pass <= 1'b0;
            best_corr <= '0;
            best_phase <= '0;
            best_tag <= '0;
        end else begin
            best_pass <= word_pass;
            best_corr <= word_corr;
            best_phase <= word_phase;
            best_tag <= correlation_tag;
        end
    end

    // Look ahead at the next word, whose correlations are one stage behind.
    // Any of them above the best of this word also passes, so one compare each suffices.
    logic next_beats;

    always_comb begin
        next_beats = 1'b0;
        for (int k = 0; k < 8; k++) begin
            next_beats = next_beats | ($signed(correlation[k]) > $signed(best_corr));
        end
    end

    // Apply the first-mark rule
    logic found;
    logic take_next;
    logic first_pass;
    logic emit;
    logic nomark;

    assign first_pass = best_tag.in_window & best_pass & ~found;
    assign emit = take_next | (first_pass & ~next_beats);
    assign nomark = best_tag.closes & ~found;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            found <= 1'b0;
            take_next <= 1'b0;
        end else begin
            take_next <= first_pass & next_beats;
            if (best_tag.closes) begin
                found <= 1'b0;
            end else if (first_pass) begin
                found <= 1'b1;
            end
        end
    end

    // Drive the mark and no-mark events
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mark_valid <= 1'b0;
            mark_time <= '0;
            mark_corr <= '0;
            mark_spiral <= '0;
            nomark_valid <= 1'b0;
            nomark_spiral <= '0;
        end else begin
            mark_valid <= emit;
            if (emit) begin
                mark_time <= best_tag.count + 32'(best_phase);
                mark_corr <= best_corr;
                mark_spiral <= best_tag.spiral;
            end
            nomark_valid <= nomark;
            if (nomark) begin
                nomark_spiral <= best_tag.spiral;
            end
        end
    end

    // Keep the clock while words, history or events are in flight
    assign wake = sync_valid
                | word_inside
                | word_closes
                | (|history_valid)
                | quarter_tag.live
                | half_tag.live
                | correlation_tag.live
                | best_tag.live
                | take_next
                | mark_valid
                | nomark_valid;

endmodule
