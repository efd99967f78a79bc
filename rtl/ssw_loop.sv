// Loop logic and correction tables

module ssw_loop (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        enable,
    input  logic        learn_timing,
    input  logic        learn_position,
    input  logic [31:0] sync_offset,
    input  logic [23:0] freq_center,
    input  logic [11:0] loop_kp,
    input  logic [11:0] loop_ki,
    input  logic [4:0]  loop_shift,
    input  logic [3:0]  learn_shift_timing,
    input  logic [3:0]  learn_shift_position,
    input  logic        word_opens,
    input  logic [8:0]  word_spiral,
    input  logic [31:0] word_expect,
    input  logic        mark_valid,
    input  logic [31:0] mark_time,
    input  logic [11:0] mark_corr,
    input  logic [8:0]  mark_spiral,
    input  logic        result_valid,
    input  logic [2:0]  result_status,
    input  logic [12:0] result_center,
    input  logic [8:0]  result_spiral,
    input  logic [31:0] result_offset,
    input  logic [5:0]  result_len,
    input  logic [15:0] result_pc,
    output logic [15:0] pc_even,
    output logic [8:0]  pc_even_spiral,
    output logic [15:0] pc_odd,
    output logic [8:0]  pc_odd_spiral,
    output logic [23:0] wcs_freq_word,
    output logic        wcs_freq_valid,
    output logic [15:0] srv_pos_err,
    output logic [8:0]  srv_pos_spiral,
    output logic        srv_pos_valid,
    output logic        mark_event,
    output logic [15:0] mark_error,
    output logic [8:0]  mark_event_spiral,
    output logic [31:0] mark_event_time,
    output logic [11:0] mark_event_corr,
    output logic        fit_event,
    output logic [2:0]  fit_status,
    output logic [12:0] fit_center,
    output logic [8:0]  fit_spiral,
    input  logic        fw_tab_req,
    input  logic        fw_tab_write,
    input  logic [8:0]  fw_tab_addr,
    input  logic [31:0] fw_tab_wdata,
    output logic        fw_tab_done,
    output logic [31:0] fw_tab_rdata,
    output logic        tab_even_req,
    output logic        tab_even_write,
    output logic [7:0]  tab_even_addr,
    output logic [31:0] tab_even_wdata,
    output logic [31:0] tab_even_wmask,
    input  logic [31:0] tab_even_rdata,
    output logic        tab_odd_req,
    output logic        tab_odd_write,
    output logic [7:0]  tab_odd_addr,
    output logic [31:0] tab_odd_wdata,
    output logic [31:0] tab_odd_wmask,
    input  logic [31:0] tab_odd_rdata,
    output logic        wake
);

    // Move a correction by max(1, |e| >> k) towards the sign of e, and saturate
    function automatic logic [15:0] learn_step(input logic [15:0] correction, input logic [15:0] error,
                                               input logic [3:0] shift);
        logic [16:0] magnitude;
        logic [16:0] step;
        logic [17:0] sum;
        magnitude = error[15] ? 17'd0 - {1'b1, error} : {1'b0, error};
        step = magnitude >> shift;
        if (step == 17'd0) begin
            step = 17'd1;
        end
        if (error == 16'd0) begin
            sum = {{2{correction[15]}}, correction};
        end else if (error[15]) begin
            sum = {{2{correction[15]}}, correction} - {1'b0, step};
        end else begin
            sum = {{2{correction[15]}}, correction} + {1'b0, step};
        end
        if (sum[17] && sum[16:15] != 2'b11) begin
            return 16'h8000;
        end
        if (!sum[17] && sum[16:15] != 2'b00) begin
            return 16'h7FFF;
        end
        return sum[15:0];
    endfunction

    // Prefetch state, one set per table
    logic [1:0][31:0] expect_offset;
    logic [1:0][31:0] reference;
    logic [1:0][31:0] table_word;
    logic [1:0][8:0]  table_spiral;

    // Table reads in flight: at the macro pins, at its output, then in the wrapper register
    logic [1:0]       read_issued;
    logic [1:0]       read_macro;
    logic [1:0]       read_ready;
    logic [1:0]       issued_firmware;
    logic [1:0]       macro_firmware;
    logic [1:0]       ready_firmware;
    logic [1:0][31:0] table_rdata;

    // Timing write slot
    logic        timing_pending;
    logic [8:0]  timing_spiral;
    logic [15:0] timing_value;

    // Position write queue. Results come at most one a cycle and one per tracker in a burst, and only a
    // prefetch or a timing write can hold the head back, so four entries never fill.
    logic [3:0][8:0]  position_spiral;
    logic [3:0][15:0] position_value;
    logic [1:0]       position_head;
    logic [1:0]       position_tail;
    logic [2:0]       position_count;
    logic             position_push;
    logic             position_pop;

    // Firmware slot
    logic        firmware_pending;
    logic        firmware_write;
    logic [8:0]  firmware_addr;
    logic [31:0] firmware_wdata;

    // Port decisions
    logic [1:0] grant_prefetch;
    logic [1:0] grant_timing;
    logic [1:0] grant_position;
    logic [1:0] grant_firmware;
    logic [1:0] port_busy;

    // Mark path
    logic        enable_q;
    logic        mark_parity;
    logic [31:0] mark_difference;
    logic [15:0] timing_error;
    logic        error_valid;
    logic [15:0] error_correction;
    logic        product_valid;
    logic signed [21:0] kp_low;
    logic signed [21:0] kp_high;
    logic signed [21:0] ki_low;
    logic signed [21:0] ki_high;
    logic        sum_valid;
    logic signed [27:0] proportional;
    logic signed [27:0] integral_step;
    logic        integrate_valid;
    logic signed [31:0] integrator;
    logic signed [32:0] integrator_sum;
    logic signed [31:0] integrator_next;
    logic signed [31:0] integrator_shifted;
    logic signed [29:0] frequency_base;
    logic signed [33:0] frequency_sum;

    // Position path
    logic        position_stage_valid;
    logic [19:0] position_scaled;
    logic [31:0] position_offset;
    logic [15:0] position_pc;
    logic [8:0]  position_stage_spiral;
    logic [6:0]  result_length;
    logic [18:0] center_half;
    logic signed [33:0] position_sum;
    logic [15:0] position_error;
    logic        learn_position_valid;
    logic [15:0] learn_position_pc;

    assign table_rdata[0] = tab_even_rdata;
    assign table_rdata[1] = tab_odd_rdata;

    // Arbitrate each table: prefetch, timing write, position write, firmware
    always_comb begin
        for (int t = 0; t < 2; t++) begin
            grant_prefetch[t] = word_opens & (word_spiral[0] == t[0]);
            grant_timing[t] = ~grant_prefetch[t] & timing_pending & (timing_spiral[0] == t[0]);
            grant_position[t] = ~grant_prefetch[t] & ~grant_timing[t] & (position_count != 3'd0)
                              & (position_spiral[position_head][0] == t[0]);
            grant_firmware[t] = ~grant_prefetch[t] & ~grant_timing[t] & ~grant_position[t]
                              & firmware_pending & (firmware_addr[8] == t[0]);
            port_busy[t] = grant_prefetch[t] | grant_timing[t] | grant_position[t] | grant_firmware[t];
        end
    end

    // Drive the table SRAMs from flops
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tab_even_req <= 1'b0;
            tab_odd_req <= 1'b0;
        end else begin
            tab_even_req <= port_busy[0];
            tab_odd_req <= port_busy[1];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tab_even_write <= 1'b0;
            tab_even_addr <= '0;
            tab_even_wdata <= '0;
            tab_even_wmask <= '0;
        end else if (grant_prefetch[0]) begin
            tab_even_write <= 1'b0;
            tab_even_addr <= word_spiral[8:1];
        end else if (grant_timing[0]) begin
            tab_even_write <= 1'b1;
            tab_even_addr <= timing_spiral[8:1];
            tab_even_wdata <= {16'd0, timing_value};
            tab_even_wmask <= 32'h0000FFFF;
        end else if (grant_position[0]) begin
            tab_even_write <= 1'b1;
            tab_even_addr <= position_spiral[position_head][8:1];
            tab_even_wdata <= {position_value[position_head], 16'd0};
            tab_even_wmask <= 32'hFFFF0000;
        end else if (grant_firmware[0]) begin
            tab_even_write <= firmware_write;
            tab_even_addr <= firmware_addr[7:0];
            tab_even_wdata <= firmware_wdata;
            tab_even_wmask <= 32'hFFFFFFFF;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tab_odd_write <= 1'b0;
            tab_odd_addr <= '0;
            tab_odd_wdata <= '0;
            tab_odd_wmask <= '0;
        end else if (grant_prefetch[1]) begin
            tab_odd_write <= 1'b0;
            tab_odd_addr <= word_spiral[8:1];
        end else if (grant_timing[1]) begin
            tab_odd_write <= 1'b1;
            tab_odd_addr <= timing_spiral[8:1];
            tab_odd_wdata <= {16'd0, timing_value};
            tab_odd_wmask <= 32'h0000FFFF;
        end else if (grant_position[1]) begin
            tab_odd_write <= 1'b1;
            tab_odd_addr <= position_spiral[position_head][8:1];
            tab_odd_wdata <= {position_value[position_head], 16'd0};
            tab_odd_wmask <= 32'hFFFF0000;
        end else if (grant_firmware[1]) begin
            tab_odd_write <= firmware_write;
            tab_odd_addr <= firmware_addr[7:0];
            tab_odd_wdata <= firmware_wdata;
            tab_odd_wmask <= 32'hFFFFFFFF;
        end
    end

    // Track reads until their data leaves the wrapper register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_issued <= '0;
            read_macro <= '0;
            read_ready <= '0;
            issued_firmware <= '0;
            macro_firmware <= '0;
            ready_firmware <= '0;
        end else begin
            for (int t = 0; t < 2; t++) begin
                read_issued[t] <= grant_prefetch[t] | (grant_firmware[t] & ~firmware_write);
                issued_firmware[t] <= grant_firmware[t];
            end
            read_macro <= read_issued;
            macro_firmware <= issued_firmware;
            read_ready <= read_macro;
            ready_firmware <= macro_firmware;
        end
    end

    // Prefetch the correction word when a window opens
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            expect_offset <= '0;
            table_spiral <= '0;
        end else begin
            for (int t = 0; t < 2; t++) begin
                if (grant_prefetch[t]) begin
                    expect_offset[t] <= word_expect + sync_offset;
                    table_spiral[t] <= word_spiral;
                end
            end
        end
    end

    // Add the timing correction to the expected mark time when the word returns
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reference <= '0;
            table_word <= '0;
        end else begin
            for (int t = 0; t < 2; t++) begin
                if (read_ready[t] && !ready_firmware[t]) begin
                    reference[t] <= expect_offset[t] + {{16{table_rdata[t][15]}}, table_rdata[t][15:0]};
                    table_word[t] <= table_rdata[t];
                end
            end
        end
    end

    assign pc_even = table_word[0][31:16];
    assign pc_even_spiral = table_spiral[0];
    assign pc_odd = table_word[1][31:16];
    assign pc_odd_spiral = table_spiral[1];

    // Answer firmware
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            firmware_pending <= 1'b0;
            firmware_write <= 1'b0;
            firmware_addr <= '0;
            firmware_wdata <= '0;
        end else if (fw_tab_req) begin
            firmware_pending <= 1'b1;
            firmware_write <= fw_tab_write;
            firmware_addr <= fw_tab_addr;
            firmware_wdata <= fw_tab_wdata;
        end else if (|grant_firmware) begin
            firmware_pending <= 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fw_tab_done <= 1'b0;
            fw_tab_rdata <= '0;
        end else begin
            fw_tab_done <= ((|grant_firmware) & firmware_write) | (|(read_ready & ready_firmware));
            if (read_ready[0] && ready_firmware[0]) begin
                fw_tab_rdata <= table_rdata[0];
            end else if (read_ready[1] && ready_firmware[1]) begin
                fw_tab_rdata <= table_rdata[1];
            end else begin
                fw_tab_rdata <= '0;
            end
        end
    end

    // Form the timing error next to the loop
    assign mark_parity = mark_spiral[0];
    assign mark_difference = mark_time - reference[mark_parity];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error_valid <= 1'b0;
            timing_error <= '0;
            error_correction <= '0;
            mark_event_spiral <= '0;
            mark_event_time <= '0;
            mark_event_corr <= '0;
        end else begin
            error_valid <= mark_valid;
            if (mark_valid) begin
                if (mark_difference[31] && mark_difference[30:15] != 16'hFFFF) begin
                    timing_error <= 16'h8000;
                end else if (!mark_difference[31] && mark_difference[30:15] != 16'h0000) begin
                    timing_error <= 16'h7FFF;
                end else begin
                    timing_error <= mark_difference[15:0];
                end
                error_correction <= table_word[mark_parity][15:0];
                mark_event_spiral <= mark_spiral;
                mark_event_time <= mark_time;
                mark_event_corr <= mark_corr;
            end
        end
    end

    assign mark_event = error_valid;
    assign mark_error = timing_error;

    // Split each gain into two six-bit halves
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
            kp_low <= '0;
            kp_high <= '0;
            ki_low <= '0;
            ki_high <= '0;
        end else begin
            product_valid <= error_valid;
            if (error_valid) begin
                kp_low <= $signed(timing_error) * $signed({1'b0, loop_kp[5:0]});
                kp_high <= $signed(timing_error) * $signed({1'b0, loop_kp[11:6]});
                ki_low <= $signed(timing_error) * $signed({1'b0, loop_ki[5:0]});
                ki_high <= $signed(timing_error) * $signed({1'b0, loop_ki[11:6]});
            end
        end
    end

    // Join the halves
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
            proportional <= '0;
            integral_step <= '0;
        end else begin
            sum_valid <= product_valid;
            if (product_valid) begin
                proportional <= 28'(kp_low) + (28'(kp_high) <<< 6);
                integral_step <= 28'(ki_low) + (28'(ki_high) <<< 6);
            end
        end
    end

    // Integrate, saturate and shift
    assign integrator_sum = 33'(integrator) + 33'(integral_step);

    always_comb begin
        if (integrator_sum[32] && !integrator_sum[31]) begin
            integrator_next = 32'sh80000000;
        end else if (!integrator_sum[32] && integrator_sum[31]) begin
            integrator_next = 32'sh7FFFFFFF;
        end else begin
            integrator_next = integrator_sum[31:0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_q <= 1'b0;
            integrate_valid <= 1'b0;
            integrator <= '0;
            integrator_shifted <= '0;
            frequency_base <= '0;
        end else begin
            enable_q <= enable;
            integrate_valid <= sum_valid & ~(enable & ~enable_q);
            if (enable && !enable_q) begin
                integrator <= '0;
            end else if (sum_valid) begin
                integrator <= integrator_next;
                integrator_shifted <= integrator_next >>> loop_shift;
                frequency_base <= 30'($signed({1'b0, freq_center})) + 30'(proportional >>> loop_shift);
            end
        end
    end

    // Sum and saturate into the output register
    assign frequency_sum = 34'(frequency_base) + 34'(integrator_shifted);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wcs_freq_valid <= 1'b0;
            wcs_freq_word <= '0;
        end else begin
            wcs_freq_valid <= integrate_valid;
            if (integrate_valid) begin
                if (frequency_sum[33]) begin
                    wcs_freq_word <= 24'd0;
                end else if (frequency_sum[32:24] != 9'd0) begin
                    wcs_freq_word <= 24'hFFFFFF;
                end else begin
                    wcs_freq_word <= frequency_sum[23:0];
                end
            end
        end
    end

    // Queue the timing correction write
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            timing_pending <= 1'b0;
            timing_spiral <= '0;
            timing_value <= '0;
        end else if (error_valid && learn_timing) begin
            timing_pending <= 1'b1;
            timing_spiral <= mark_event_spiral;
            timing_value <= learn_step(error_correction, timing_error, learn_shift_timing);
        end else if (|grant_timing) begin
            timing_pending <= 1'b0;
        end
    end

    // Scale the fit center by the integration length
    assign result_length = {1'b0, result_len} + 7'd1;
    assign center_half = 19'((20'(result_center) * 20'(result_length)) >> 1);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            position_stage_valid <= 1'b0;
            position_scaled <= '0;
            position_offset <= '0;
            position_pc <= '0;
            position_stage_spiral <= '0;
            fit_event <= 1'b0;
            fit_status <= '0;
            fit_center <= '0;
            fit_spiral <= '0;
        end else begin
            position_stage_valid <= result_valid & (result_status == 3'd0);
            fit_event <= result_valid;
            if (result_valid) begin
                position_scaled <= {1'b0, center_half} + {11'd0, result_length, 2'd0};
                position_offset <= result_offset;
                position_pc <= result_pc;
                position_stage_spiral <= result_spiral;
                fit_status <= result_status;
                fit_center <= result_center;
                fit_spiral <= result_spiral;
            end
        end
    end

    // Form the position error in the east-edge registers
    assign position_sum = 34'($signed(position_offset)) + 34'($signed({1'b0, position_scaled}))
                        - 34'($signed(position_pc));

    always_comb begin
        if (position_sum[33] && position_sum[32:15] != 18'h3FFFF) begin
            position_error = 16'h8000;
        end else if (!position_sum[33] && position_sum[32:15] != 18'h00000) begin
            position_error = 16'h7FFF;
        end else begin
            position_error = position_sum[15:0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            srv_pos_valid <= 1'b0;
            srv_pos_err <= '0;
            srv_pos_spiral <= '0;
            learn_position_valid <= 1'b0;
            learn_position_pc <= '0;
        end else begin
            srv_pos_valid <= position_stage_valid;
            learn_position_valid <= position_stage_valid & learn_position;
            if (position_stage_valid) begin
                srv_pos_err <= position_error;
                srv_pos_spiral <= position_stage_spiral;
                learn_position_pc <= position_pc;
            end
        end
    end

    // Queue the position correction write
    assign position_push = learn_position_valid;
    assign position_pop = |grant_position;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            position_head <= '0;
            position_tail <= '0;
            position_count <= '0;
            position_spiral <= '0;
            position_value <= '0;
        end else begin
            if (position_push) begin
                position_spiral[position_tail] <= srv_pos_spiral;
                position_value[position_tail] <= learn_step(learn_position_pc, srv_pos_err, learn_shift_position);
                position_tail <= position_tail + 2'd1;
            end
            if (position_pop) begin
                position_head <= position_head + 2'd1;
            end
            if (position_push && !position_pop) begin
                position_count <= position_count + 3'd1;
            end else if (position_pop && !position_push) begin
                position_count <= position_count - 3'd1;
            end
        end
    end

    // Keep the clock while any access, result or pulse is under way
    assign wake = word_opens
                | mark_valid
                | result_valid
                | fw_tab_req
                | (enable ^ enable_q)
                | error_valid
                | product_valid
                | sum_valid
                | integrate_valid
                | wcs_freq_valid
                | fit_event
                | position_stage_valid
                | srv_pos_valid
                | learn_position_valid
                | timing_pending
                | (position_count != 3'd0)
                | firmware_pending
                | fw_tab_done
                | (|read_issued)
                | (|read_macro)
                | (|read_ready)
                | tab_even_req
                | tab_odd_req;

endmodule
