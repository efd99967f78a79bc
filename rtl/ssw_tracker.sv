// Crossing tracker

module ssw_tracker (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic [9:0]  count,
    input  logic [8:0]  peak,
    output logic        read,
    output logic [7:0]  addr,
    input  logic [31:0] rdata,
    input  logic        rvalid,
    output logic        done,
    output logic [2:0]  status,
    output logic [12:0] center,
    output logic        busy,
    output logic        wake
);

    localparam int ACC_WIDTH = 88;
    localparam int RISE = 0;
    localparam int FALL = 1;

    localparam logic [5:0] CHECK_STEP = 6'd34;
    localparam logic [5:0] LAST_STEP = 6'd57;
    localparam logic [5:0] LAST_DIVIDE_STEP = 6'd13;

    // Multiplicand operands, one 18-bit digit each
    localparam logic [4:0] A_LAST_RISE = 5'd0;
    localparam logic [4:0] A_LAST_FALL = 5'd1;
    localparam logic [4:0] A_N_RISE = 5'd2;
    localparam logic [4:0] A_N_FALL = 5'd3;
    localparam logic [4:0] A_SX_RISE = 5'd4;
    localparam logic [4:0] A_SX_FALL = 5'd5;
    localparam logic [4:0] A_U_RISE0 = 5'd6;
    localparam logic [4:0] A_U_RISE1 = 5'd7;
    localparam logic [4:0] A_U_FALL0 = 5'd8;
    localparam logic [4:0] A_U_FALL1 = 5'd9;
    localparam logic [4:0] A_SXX_RISE0 = 5'd10;
    localparam logic [4:0] A_SXX_RISE1 = 5'd11;
    localparam logic [4:0] A_SXX_FALL0 = 5'd12;
    localparam logic [4:0] A_SXX_FALL1 = 5'd13;
    localparam logic [4:0] A_G_RISE0 = 5'd14;
    localparam logic [4:0] A_G_RISE1 = 5'd15;
    localparam logic [4:0] A_G_RISE2 = 5'd16;
    localparam logic [4:0] A_G_FALL0 = 5'd17;
    localparam logic [4:0] A_G_FALL1 = 5'd18;
    localparam logic [4:0] A_G_FALL2 = 5'd19;
    localparam logic [4:0] A_A_RISE0 = 5'd20;
    localparam logic [4:0] A_A_RISE1 = 5'd21;
    localparam logic [4:0] A_A_RISE2 = 5'd22;
    localparam logic [4:0] A_A_FALL0 = 5'd23;
    localparam logic [4:0] A_A_FALL1 = 5'd24;
    localparam logic [4:0] A_A_FALL2 = 5'd25;

    // Multiplier operands
    localparam logic [4:0] B_ONE = 5'd0;
    localparam logic [4:0] B_Y_RISE0 = 5'd1;
    localparam logic [4:0] B_Y_RISE1 = 5'd2;
    localparam logic [4:0] B_Y_FALL0 = 5'd3;
    localparam logic [4:0] B_Y_FALL1 = 5'd4;
    localparam logic [4:0] B_SXX_RISE0 = 5'd5;
    localparam logic [4:0] B_SXX_RISE1 = 5'd6;
    localparam logic [4:0] B_SXX_FALL0 = 5'd7;
    localparam logic [4:0] B_SXX_FALL1 = 5'd8;
    localparam logic [4:0] B_SX_RISE = 5'd9;
    localparam logic [4:0] B_SX_FALL = 5'd10;
    localparam logic [4:0] B_SXY_RISE0 = 5'd11;
    localparam logic [4:0] B_SXY_RISE1 = 5'd12;
    localparam logic [4:0] B_SXY_FALL0 = 5'd13;
    localparam logic [4:0] B_SXY_FALL1 = 5'd14;
    localparam logic [4:0] B_D_RISE0 = 5'd15;
    localparam logic [4:0] B_D_RISE1 = 5'd16;
    localparam logic [4:0] B_D_FALL0 = 5'd17;
    localparam logic [4:0] B_D_FALL1 = 5'd18;

    // Result registers
    localparam logic [3:0] DEST_NONE = 4'd0;
    localparam logic [3:0] DEST_SXY_RISE = 4'd1;
    localparam logic [3:0] DEST_SXY_FALL = 4'd2;
    localparam logic [3:0] DEST_D_RISE = 4'd3;
    localparam logic [3:0] DEST_D_FALL = 4'd4;
    localparam logic [3:0] DEST_G_RISE = 4'd5;
    localparam logic [3:0] DEST_G_FALL = 4'd6;
    localparam logic [3:0] DEST_A_RISE = 4'd7;
    localparam logic [3:0] DEST_A_FALL = 4'd8;
    localparam logic [3:0] DEST_DEN = 4'd9;

    localparam logic ADD = 1'b0;
    localparam logic SUB = 1'b1;

    typedef enum logic [2:0] {
        STATE_IDLE,
        STATE_READ,
        STATE_SOLVE,
        STATE_DRAIN,
        STATE_DIVIDE,
        STATE_RANGE
    } state_t;

    state_t state;
    logic [5:0] step;

    // Record shape
    logic [8:0] last_rise;
    logic [9:0] last_fall;
    logic [9:0] points_rise;
    logic [9:0] points_fall;
    logic [8:0] words;
    logic       short_flank;

    assign short_flank = (peak == 9'd0) || ({2'b00, peak} + 11'd2 >= {1'b0, count});

    always_ff @(posedge clk) begin
        if (state == STATE_IDLE && start) begin
            last_rise <= peak;
            last_fall <= count - 10'd1;
            points_rise <= {1'b0, peak} + 10'd1;
            points_fall <= count - {1'b0, peak} - 10'd1;
            words <= 9'((11'(count) + 11'd1) >> 1);
        end
    end

    // Issue record reads
    logic [8:0] issued;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read <= 1'b0;
            addr <= '0;
            issued <= '0;
        end else if (state == STATE_IDLE) begin
            read <= 1'b0;
            issued <= '0;
        end else if (state == STATE_READ && issued != words) begin
            read <= 1'b1;
            addr <= issued[7:0];
            issued <= issued + 9'd1;
        end else begin
            read <= 1'b0;
        end
    end

    // Register returning words with their flank masks
    logic        accept;
    logic [8:0]  received;
    logic [8:0]  next_index_low;
    logic [8:0]  next_index_high;
    logic        next_low_rises;
    logic        next_high_rises;
    logic        next_high_falls;
    logic        word_valid;
    logic [31:0] word;
    logic [7:0]  word_index;
    logic [1:0]  take_low;
    logic [1:0]  take_high;
    logic [1:0]  take_both;
    logic [1:0]  take_either;
    logic [17:0] square_low;
    logic [17:0] square_high;

    assign accept = rvalid && state == STATE_READ && received != words;
    assign next_index_low = {received[7:0], 1'b0};
    assign next_index_high = {received[7:0], 1'b1};
    assign next_low_rises = next_index_low <= last_rise;
    assign next_high_rises = next_index_high <= last_rise;
    assign next_high_falls = !next_high_rises && {1'b0, next_index_high} <= last_fall;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            received <= '0;
            word_valid <= 1'b0;
        end else if (state == STATE_IDLE) begin
            received <= '0;
            word_valid <= 1'b0;
        end else begin
            word_valid <= accept;
            if (accept) begin
                received <= received + 9'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (accept) begin
            word <= rdata;
            word_index <= received[7:0];
            take_low[RISE] <= next_low_rises;
            take_low[FALL] <= !next_low_rises;
            take_high[RISE] <= next_high_rises;
            take_high[FALL] <= next_high_falls;
            take_both[RISE] <= next_low_rises && next_high_rises;
            take_both[FALL] <= !next_low_rises && next_high_falls;
            take_either[RISE] <= next_low_rises;
            take_either[FALL] <= !next_low_rises || next_high_falls;
        end
    end

    // Step the squares of both point indices
    // They describe the word in the input register, so the first accept leaves them at 0 and 1.
    always_ff @(posedge clk) begin
        if (state == STATE_IDLE) begin
            square_low <= 18'd0;
            square_high <= 18'd1;
        end else if (accept && received != 9'd0) begin
            square_low <= square_low + 18'({received, 3'b000}) - 18'd4;
            square_high <= square_high + 18'({received, 3'b000});
        end
    end

    // Accumulate flank sums
    // sum_u adds up each point's distance to the flank's last index times its value,
    // so Sxy = last x Sy - sum_u without a multiplier in the read loop.
    logic [1:0][24:0] sum_y;
    logic [1:0][33:0] sum_u;
    logic [1:0][16:0] sum_x;
    logic [1:0][25:0] sum_xx;
    logic [1:0][24:0] next_y;
    logic [1:0][33:0] next_u;
    logic [1:0][16:0] next_x;
    logic [1:0][25:0] next_xx;
    logic [1:0][25:0] y_weight;
    logic [1:0][15:0] carried_low;

    function automatic logic [33:0] add_three(input logic [33:0] a, input logic [33:0] b, input logic [33:0] c);
        logic [33:0] save;
        logic [32:0] carry;
        save = a ^ b ^ c;
        carry = (a[32:0] & b[32:0]) | (a[32:0] & c[32:0]) | (b[32:0] & c[32:0]);
        return save + {carry, 1'b0};
    endfunction

    always_comb begin
        for (int f = 0; f < 2; f++) begin
            y_weight[f] = take_both[f] ? {sum_y[f], 1'b0} : (take_either[f] ? {1'b0, sum_y[f]} : 26'd0);
            carried_low[f] = take_both[f] ? word[15:0] : 16'd0;
            next_y[f] = 25'(add_three(34'(sum_y[f]), take_low[f] ? 34'(word[15:0]) : 34'd0, take_high[f] ? 34'(word[31:16]) : 34'd0));
            next_u[f] = add_three(sum_u[f], 34'(y_weight[f]), 34'(carried_low[f]));
            next_x[f] = 17'(add_three(34'(sum_x[f]), take_low[f] ? 34'({word_index, 1'b0}) : 34'd0, take_high[f] ? 34'({word_index, 1'b1}) : 34'd0));
            next_xx[f] = 26'(add_three(34'(sum_xx[f]), take_low[f] ? 34'(square_low) : 34'd0, take_high[f] ? 34'(square_high) : 34'd0));
        end
    end

    // Solve pipeline, shared by the fit steps and the divider
    logic              issue;
    logic [18:0]       program_word;
    logic [4:0]        program_a;
    logic [4:0]        program_b;
    logic [1:0]        program_shift;
    logic              program_sub;
    logic              program_first;
    logic              program_last;
    logic [3:0]        program_dest;
    logic signed [18:0] operand_a;
    logic signed [18:0] operand_b;

    logic              fetch_valid;
    logic signed [18:0] fetch_a;
    logic signed [18:0] fetch_b;
    logic [1:0]        fetch_shift;
    logic              fetch_sub;
    logic              fetch_first;
    logic              fetch_last;
    logic [3:0]        fetch_dest;

    logic              multiply_valid;
    logic signed [28:0] product_low;
    logic signed [27:0] product_high;
    logic [1:0]        multiply_shift;
    logic              multiply_sub;
    logic              multiply_first;
    logic              multiply_last;
    logic [3:0]        multiply_dest;

    logic              combine_valid;
    logic signed [37:0] product;
    logic [1:0]        combine_shift;
    logic              combine_first;
    logic              combine_last;
    logic [3:0]        combine_dest;

    logic signed [ACC_WIDTH-1:0] acc;
    logic              store_valid;
    logic [3:0]        store_dest;

    logic [32:0]       d_rise;
    logic [32:0]       d_fall;
    logic [42:0]       g_rise;
    logic [42:0]       g_fall;
    logic [51:0]       a_rise;
    logic [51:0]       a_fall;
    logic [75:0]       den;
    logic [13:0]       quotient;
    logic              rise_slope_bad;
    logic              fall_slope_bad;

    assign issue = state == STATE_SOLVE;

    // Fit program, one digit product a step
    // A result lands in its register four steps after its last product, and no step reads it sooner.
    always_comb begin
        case (step)
            // Sxy of each flank
            6'd0:    program_word = {A_LAST_RISE, B_Y_RISE0, 2'd0, ADD, 1'b1, 1'b0, DEST_NONE};
            6'd1:    program_word = {A_LAST_RISE, B_Y_RISE1, 2'd1, ADD, 1'b0, 1'b0, DEST_NONE};
            6'd2:    program_word = {A_U_RISE0, B_ONE, 2'd0, SUB, 1'b0, 1'b0, DEST_NONE};
            6'd3:    program_word = {A_U_RISE1, B_ONE, 2'd1, SUB, 1'b0, 1'b1, DEST_SXY_RISE};
            6'd4:    program_word = {A_LAST_FALL, B_Y_FALL0, 2'd0, ADD, 1'b1, 1'b0, DEST_NONE};
            6'd5:    program_word = {A_LAST_FALL, B_Y_FALL1, 2'd1, ADD, 1'b0, 1'b0, DEST_NONE};
            6'd6:    program_word = {A_U_FALL0, B_ONE, 2'd0, SUB, 1'b0, 1'b0, DEST_NONE};
            6'd7:    program_word = {A_U_FALL1, B_ONE, 2'd1, SUB, 1'b0, 1'b1, DEST_SXY_FALL};
            // D = n Sxx - Sx Sx
            6'd8:    program_word = {A_N_RISE, B_SXX_RISE0, 2'd0, ADD, 1'b1, 1'b0, DEST_NONE};
            6'd9:    program_word = {A_N_RISE, B_SXX_RISE1, 2'd1, ADD, 1'b0, 1'b0, DEST_NONE};
            6'd10:   program_word = {A_SX_RISE, B_SX_RISE, 2'd0, SUB, 1'b0, 1'b1, DEST_D_RISE};
            6'd11:   program_word = {A_N_FALL, B_SXX_FALL0, 2'd0, ADD, 1'b1, 1'b0, DEST_NONE};
            6'd12:   program_word = {A_N_FALL, B_SXX_FALL1, 2'd1, ADD, 1'b0, 1'b0, DEST_NONE};
            6'd13:   program_word = {A_SX_FALL, B_SX_FALL, 2'd0, SUB, 1'b0, 1'b1, DEST_D_FALL};
            // G = n Sxy - Sx Sy
            6'd14:   program_word = {A_N_RISE, B_SXY_RISE0, 2'd0, ADD, 1'b1, 1'b0, DEST_NONE};
            6'd15:   program_word = {A_N_RISE, B_SXY_RISE1, 2'd1, ADD, 1'b0, 1'b0, DEST_NONE};
            6'd16:   program_word = {A_SX_RISE, B_Y_RISE0, 2'd0, SUB, 1'b0, 1'b0, DEST_NONE};
            6'd17:   program_word = {A_SX_RISE, B_Y_RISE1, 2'd1, SUB, 1'b0, 1'b1, DEST_G_RISE};
            6'd18:   program_word = {A_N_FALL, B_SXY_FALL0, 2'd0, ADD, 1'b1, 1'b0, DEST_NONE};
            6'd19:   program_word = {A_N_FALL, B_SXY_FALL1, 2'd1, ADD, 1'b0, 1'b0, DEST_NONE};
            6'd20:   program_word = {A_SX_FALL, B_Y_FALL0, 2'd0, SUB, 1'b0, 1'b0, DEST_NONE};
            6'd21:   program_word = {A_SX_FALL, B_Y_FALL1, 2'd1, SUB, 1'b0, 1'b1, DEST_G_FALL};
            // A = Sy Sxx - Sx Sxy
            6'd22:   program_word = {A_SXX_RISE0, B_Y_RISE0, 2'd0, ADD, 1'b1, 1'b0, DEST_NONE};
            6'd23:   program_word = {A_SXX_RISE0, B_Y_RISE1, 2'd1, ADD, 1'b0, 1'b0, DEST_NONE};
            6'd24:   program_word = {A_SXX_RISE1, B_Y_RISE0, 2'd1, ADD, 1'b0, 1'b0, DEST_NONE};
            6'd25:   program_word = {A_SXX_RISE1, B_Y_RISE1, 2'd2, ADD, 1'b0, 1'b0, DEST_NONE};
            6'd26:   program_word = {A_SX_RISE, B_SXY_RISE0, 2'd0, SUB, 1'b0, 1'b0, DEST_NONE};
            6'd27:   program_word = {A_SX_RISE, B_SXY_RISE1, 2'd1, SUB, 1'b0, 1'b1, DEST_A_RISE};
            6'd28:   program_word = {A_SXX_FALL0, B_Y_FALL0, 2'd0, ADD, 1'b1, 1'b0, DEST_NONE};
            6'd29:   program_word = {A_SXX_FALL0, B_Y_FALL1, 2'd1, ADD, 1'b0, 1'b0, DEST_NONE};
            6'd30:   program_word = {A_SXX_FALL1, B_Y_FALL0, 2'd1, ADD, 1'b0, 1'b0, DEST_NONE};
            6'd31:   program_word = {A_SXX_FALL1, B_Y_FALL1, 2'd2, ADD, 1'b0, 1'b0, DEST_NONE};
            6'd32:   program_word = {A_SX_FALL, B_SXY_FALL0, 2'd0, SUB, 1'b0, 1'b0, DEST_NONE};
            6'd33:   program_word = {A_SX_FALL, B_SXY_FALL1, 2'd1, SUB, 1'b0, 1'b1, DEST_A_FALL};
            // Den = Gr Df - Gf Dr
            6'd34:   program_word = {A_G_RISE0, B_D_FALL0, 2'd0, ADD, 1'b1, 1'b0, DEST_NONE};
            6'd35:   program_word = {A_G_RISE0, B_D_FALL1, 2'd1, ADD, 1'b0, 1'b0, DEST_NONE};
            6'd36:   program_word = {A_G_RISE1, B_D_FALL0, 2'd1, ADD, 1'b0, 1'b0, DEST_NONE};
            6'd37:   program_word = {A_G_RISE1, B_D_FALL1, 2'd2, ADD, 1'b0, 1'b0, DEST_NONE};
            6'd38:   program_word = {A_G_RISE2, B_D_FALL0, 2'd2, ADD, 1'b0, 1'b0, DEST_NONE};
            6'd39:   program_word = {A_G_RISE2, B_D_FALL1, 2'd3, ADD, 1'b0, 1'b0, DEST_NONE};
            6'd40:   program_word = {A_G_FALL0, B_D_RISE0, 2'd0, SUB, 1'b0, 1'b0, DEST_NONE};
            6'd41:   program_word = {A_G_FALL0, B_D_RISE1, 2'd1, SUB, 1'b0, 1'b0, DEST_NONE};
            6'd42:   program_word = {A_G_FALL1, B_D_RISE0, 2'd1, SUB, 1'b0, 1'b0, DEST_NONE};
            6'd43:   program_word = {A_G_FALL1, B_D_RISE1, 2'd2, SUB, 1'b0, 1'b0, DEST_NONE};
            6'd44:   program_word = {A_G_FALL2, B_D_RISE0, 2'd2, SUB, 1'b0, 1'b0, DEST_NONE};
            6'd45:   program_word = {A_G_FALL2, B_D_RISE1, 2'd3, SUB, 1'b0, 1'b1, DEST_DEN};
            // Num = Af Dr - Ar Df, left in the accumulator
            6'd46:   program_word = {A_A_FALL0, B_D_RISE0, 2'd0, ADD, 1'b1, 1'b0, DEST_NONE};
            6'd47:   program_word = {A_A_FALL0, B_D_RISE1, 2'd1, ADD, 1'b0, 1'b0, DEST_NONE};
            6'd48:   program_word = {A_A_FALL1, B_D_RISE0, 2'd1, ADD, 1'b0, 1'b0, DEST_NONE};
            6'd49:   program_word = {A_A_FALL1, B_D_RISE1, 2'd2, ADD, 1'b0, 1'b0, DEST_NONE};
            6'd50:   program_word = {A_A_FALL2, B_D_RISE0, 2'd2, ADD, 1'b0, 1'b0, DEST_NONE};
            6'd51:   program_word = {A_A_FALL2, B_D_RISE1, 2'd3, ADD, 1'b0, 1'b0, DEST_NONE};
            6'd52:   program_word = {A_A_RISE0, B_D_FALL0, 2'd0, SUB, 1'b0, 1'b0, DEST_NONE};
            6'd53:   program_word = {A_A_RISE0, B_D_FALL1, 2'd1, SUB, 1'b0, 1'b0, DEST_NONE};
            6'd54:   program_word = {A_A_RISE1, B_D_FALL0, 2'd1, SUB, 1'b0, 1'b0, DEST_NONE};
            6'd55:   program_word = {A_A_RISE1, B_D_FALL1, 2'd2, SUB, 1'b0, 1'b0, DEST_NONE};
            6'd56:   program_word = {A_A_RISE2, B_D_FALL0, 2'd2, SUB, 1'b0, 1'b0, DEST_NONE};
            6'd57:   program_word = {A_A_RISE2, B_D_FALL1, 2'd3, SUB, 1'b0, 1'b1, DEST_NONE};
            default: program_word = {A_LAST_RISE, B_ONE, 2'd0, ADD, 1'b0, 1'b0, DEST_NONE};
        endcase
    end

    assign program_a = program_word[18:14];
    assign program_b = program_word[13:9];
    assign program_shift = program_word[8:7];
    assign program_sub = program_word[6];
    assign program_first = program_word[5];
    assign program_last = program_word[4];
    assign program_dest = program_word[3:0];

    // Select the multiplicand digit
    // Only the top digit of a signed value is sign-extended.
    always_comb begin
        case (program_a)
            A_LAST_RISE: operand_a = 19'(last_rise);
            A_LAST_FALL: operand_a = 19'(last_fall);
            A_N_RISE:    operand_a = 19'(points_rise);
            A_N_FALL:    operand_a = 19'(points_fall);
            A_SX_RISE:   operand_a = 19'(sum_x[RISE]);
            A_SX_FALL:   operand_a = 19'(sum_x[FALL]);
            A_U_RISE0:   operand_a = 19'(sum_u[RISE][17:0]);
            A_U_RISE1:   operand_a = 19'(sum_u[RISE][33:18]);
            A_U_FALL0:   operand_a = 19'(sum_u[FALL][17:0]);
            A_U_FALL1:   operand_a = 19'(sum_u[FALL][33:18]);
            A_SXX_RISE0: operand_a = 19'(sum_xx[RISE][17:0]);
            A_SXX_RISE1: operand_a = 19'(sum_xx[RISE][25:18]);
            A_SXX_FALL0: operand_a = 19'(sum_xx[FALL][17:0]);
            A_SXX_FALL1: operand_a = 19'(sum_xx[FALL][25:18]);
            A_G_RISE0:   operand_a = 19'(g_rise[17:0]);
            A_G_RISE1:   operand_a = 19'(g_rise[35:18]);
            A_G_RISE2:   operand_a = 19'(signed'(g_rise[42:36]));
            A_G_FALL0:   operand_a = 19'(g_fall[17:0]);
            A_G_FALL1:   operand_a = 19'(g_fall[35:18]);
            A_G_FALL2:   operand_a = 19'(signed'(g_fall[42:36]));
            A_A_RISE0:   operand_a = 19'(a_rise[17:0]);
            A_A_RISE1:   operand_a = 19'(a_rise[35:18]);
            A_A_RISE2:   operand_a = 19'(signed'(a_rise[51:36]));
            A_A_FALL0:   operand_a = 19'(a_fall[17:0]);
            A_A_FALL1:   operand_a = 19'(a_fall[35:18]);
            A_A_FALL2:   operand_a = 19'(signed'(a_fall[51:36]));
            default:     operand_a = 19'd0;
        endcase
    end

    // Select the multiplier digit
    always_comb begin
        case (program_b)
            B_ONE:       operand_b = 19'd1;
            B_Y_RISE0:   operand_b = 19'(sum_y[RISE][17:0]);
            B_Y_RISE1:   operand_b = 19'(sum_y[RISE][24:18]);
            B_Y_FALL0:   operand_b = 19'(sum_y[FALL][17:0]);
            B_Y_FALL1:   operand_b = 19'(sum_y[FALL][24:18]);
            B_SXX_RISE0: operand_b = 19'(sum_xx[RISE][17:0]);
            B_SXX_RISE1: operand_b = 19'(sum_xx[RISE][25:18]);
            B_SXX_FALL0: operand_b = 19'(sum_xx[FALL][17:0]);
            B_SXX_FALL1: operand_b = 19'(sum_xx[FALL][25:18]);
            B_SX_RISE:   operand_b = 19'(sum_x[RISE]);
            B_SX_FALL:   operand_b = 19'(sum_x[FALL]);
            B_SXY_RISE0: operand_b = 19'(sum_u[RISE][17:0]);
            B_SXY_RISE1: operand_b = 19'(sum_u[RISE][33:18]);
            B_SXY_FALL0: operand_b = 19'(sum_u[FALL][17:0]);
            B_SXY_FALL1: operand_b = 19'(sum_u[FALL][33:18]);
            B_D_RISE0:   operand_b = 19'(d_rise[17:0]);
            B_D_RISE1:   operand_b = 19'(d_rise[32:18]);
            B_D_FALL0:   operand_b = 19'(d_fall[17:0]);
            B_D_FALL1:   operand_b = 19'(d_fall[32:18]);
            default:     operand_b = 19'd0;
        endcase
    end

    // Fetch the digits
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_valid <= 1'b0;
        end else begin
            fetch_valid <= issue;
        end
    end

    always_ff @(posedge clk) begin
        if (issue) begin
            fetch_a <= operand_a;
            fetch_b <= operand_b;
            fetch_shift <= program_shift;
            fetch_sub <= program_sub;
            fetch_first <= program_first;
            fetch_last <= program_last;
            fetch_dest <= program_dest;
        end
    end

    // Multiply in two halves of the multiplier digit
    logic signed [28:0] multiplicand_low;
    logic signed [28:0] multiplier_low;
    logic signed [27:0] multiplicand_high;
    logic signed [27:0] multiplier_high;

    assign multiplicand_low = 29'(fetch_a);
    assign multiplier_low = 29'({1'b0, fetch_b[9:0]});
    assign multiplicand_high = 28'(fetch_a);
    assign multiplier_high = 28'(signed'(fetch_b[18:10]));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            multiply_valid <= 1'b0;
        end else begin
            multiply_valid <= fetch_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (fetch_valid) begin
            product_low <= multiplicand_low * multiplier_low;
            product_high <= multiplicand_high * multiplier_high;
            multiply_shift <= fetch_shift;
            multiply_sub <= fetch_sub;
            multiply_first <= fetch_first;
            multiply_last <= fetch_last;
            multiply_dest <= fetch_dest;
        end
    end

    // Join the halves, negating the product for a subtraction
    // The negation is the inverted halves plus two, folded into one carry-save step.
    logic [37:0] join_low;
    logic [37:0] join_high;
    logic [37:0] join_two;
    logic [37:0] join_save;
    logic [36:0] join_carry;

    assign join_low = 38'(product_low) ^ {38{multiply_sub}};
    assign join_high = (38'(product_high) <<< 10) ^ {38{multiply_sub}};
    assign join_two = {36'd0, multiply_sub, 1'b0};
    assign join_save = join_low ^ join_high ^ join_two;
    assign join_carry = (join_low[36:0] & join_high[36:0]) | (join_low[36:0] & join_two[36:0]) | (join_high[36:0] & join_two[36:0]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            combine_valid <= 1'b0;
        end else begin
            combine_valid <= multiply_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (multiply_valid) begin
            product <= join_save + {join_carry, 1'b0};
            combine_shift <= multiply_shift;
            combine_first <= multiply_first;
            combine_last <= multiply_last;
            combine_dest <= multiply_dest;
        end
    end

    // Accumulate or take a divide step
    // The divider compares Num, doubled each step, with Den x 2^9, which gives floor(16 Num / Den)
    // in 14 steps. A first quotient bit of 1 means the center lies beyond 512 points.
    logic signed [ACC_WIDTH-1:0] product_extended;
    logic [ACC_WIDTH-1:0]        acc_base;
    logic [ACC_WIDTH-1:0]        addend;
    logic                        carry_in;
    logic [ACC_WIDTH-1:0]        acc_total;
    logic                        dividing;

    assign dividing = state == STATE_DIVIDE;
    assign product_extended = ACC_WIDTH'(product);

    always_comb begin
        if (dividing) begin
            acc_base = acc;
            addend = ~(ACC_WIDTH'({den, 9'd0}));
            carry_in = 1'b1;
        end else begin
            acc_base = combine_first ? '0 : acc;
            carry_in = 1'b0;
            case (combine_shift)
                2'd0:    addend = product_extended;
                2'd1:    addend = product_extended << 18;
                2'd2:    addend = product_extended << 36;
                default: addend = product_extended << 54;
            endcase
        end
    end

    assign acc_total = acc_base + addend + ACC_WIDTH'(carry_in);

    always_ff @(posedge clk) begin
        if (dividing) begin
            quotient <= {quotient[12:0], !acc_total[ACC_WIDTH-1]};
            if (acc_total[ACC_WIDTH-1]) begin
                acc <= {acc[ACC_WIDTH-2:0], 1'b0};
            end else begin
                acc <= {acc_total[ACC_WIDTH-2:0], 1'b0};
            end
        end else if (combine_valid) begin
            acc <= acc_total;
        end
    end

    // Store finished sums
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            store_valid <= 1'b0;
        end else begin
            store_valid <= combine_valid && combine_last && combine_dest != DEST_NONE;
        end
    end

    always_ff @(posedge clk) begin
        if (combine_valid && combine_last) begin
            store_dest <= combine_dest;
        end
    end

    always_ff @(posedge clk) begin
        if (store_valid && store_dest == DEST_D_RISE) begin
            d_rise <= acc[32:0];
        end
        if (store_valid && store_dest == DEST_D_FALL) begin
            d_fall <= acc[32:0];
        end
        if (store_valid && store_dest == DEST_G_RISE) begin
            g_rise <= acc[42:0];
            rise_slope_bad <= acc[42] || acc[42:0] == 43'd0;
        end
        if (store_valid && store_dest == DEST_G_FALL) begin
            g_fall <= acc[42:0];
            fall_slope_bad <= !acc[42];
        end
        if (store_valid && store_dest == DEST_A_RISE) begin
            a_rise <= acc[51:0];
        end
        if (store_valid && store_dest == DEST_A_FALL) begin
            a_fall <= acc[51:0];
        end
        if (store_valid && store_dest == DEST_DEN) begin
            den <= acc[75:0];
        end
    end

    // Clear, accumulate, or overwrite with Sxy
    always_ff @(posedge clk) begin
        if (state == STATE_IDLE) begin
            sum_y <= '0;
            sum_u <= '0;
            sum_x <= '0;
            sum_xx <= '0;
        end else if (word_valid) begin
            sum_y <= next_y;
            sum_u <= next_u;
            sum_x <= next_x;
            sum_xx <= next_xx;
        end else if (store_valid && store_dest == DEST_SXY_RISE) begin
            sum_u[RISE] <= acc[33:0];
        end else if (store_valid && store_dest == DEST_SXY_FALL) begin
            sum_u[FALL] <= acc[33:0];
        end
    end

    // Check the center range
    logic [13:0] center_limit;
    logic       remainder_zero;
    logic       center_inside;

    assign center_limit = {last_fall, 4'd0};
    assign remainder_zero = acc == '0;
    assign center_inside = quotient < center_limit || (quotient == center_limit && remainder_zero);

    // Sequence the fit
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            step <= '0;
            done <= 1'b0;
            status <= '0;
            center <= '0;
        end else begin
            done <= 1'b0;
            case (state)
                STATE_IDLE: begin
                    if (start && short_flank) begin
                        done <= 1'b1;
                        status <= 3'd1;
                        center <= '0;
                    end else if (start) begin
                        state <= STATE_READ;
                    end
                end
                STATE_READ: begin
                    if (received == words && !word_valid) begin
                        state <= STATE_SOLVE;
                        step <= '0;
                    end
                end
                STATE_SOLVE: begin
                    step <= step + 6'd1;
                    if (step == CHECK_STEP && rise_slope_bad) begin
                        state <= STATE_IDLE;
                        done <= 1'b1;
                        status <= 3'd2;
                        center <= '0;
                    end else if (step == CHECK_STEP && fall_slope_bad) begin
                        state <= STATE_IDLE;
                        done <= 1'b1;
                        status <= 3'd3;
                        center <= '0;
                    end else if (step == LAST_STEP) begin
                        state <= STATE_DRAIN;
                    end
                end
                STATE_DRAIN: begin
                    if (!fetch_valid && !multiply_valid && !combine_valid && acc[ACC_WIDTH-1]) begin
                        state <= STATE_IDLE;
                        done <= 1'b1;
                        status <= 3'd4;
                        center <= '0;
                    end else if (!fetch_valid && !multiply_valid && !combine_valid) begin
                        state <= STATE_DIVIDE;
                        step <= '0;
                    end
                end
                STATE_DIVIDE: begin
                    step <= step + 6'd1;
                    if (step == LAST_DIVIDE_STEP) begin
                        state <= STATE_RANGE;
                    end
                end
                STATE_RANGE: begin
                    state <= STATE_IDLE;
                    done <= 1'b1;
                    status <= center_inside ? 3'd0 : 3'd4;
                    center <= center_inside ? quotient[12:0] : 13'd0;
                end
                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    assign busy = state != STATE_IDLE;

    // Keep the clock until the pipeline and the done pulse have drained
    assign wake = start | busy | done | fetch_valid | multiply_valid | combine_valid | store_valid;

endmodule
