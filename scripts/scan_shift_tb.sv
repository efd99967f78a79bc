// Scan shift testbench of ssw

`timescale 1ns/1ps

module scan_shift_tb;
    import scan_chains_pkg::*;

    localparam time PERIOD = 50ns;
    localparam int APB_CHAIN = 7;

    logic        clk = 1'b0;
    logic        pclk = 1'b0;
    logic        rst_n = 1'b1;
    logic        presetn = 1'b1;
    logic [47:0] adc_data = '0;
    logic        adc_valid = 1'b0;
    logic [12:0] apb_addr = '0;
    logic        apb_sel = 1'b0;
    logic        apb_enable = 1'b0;
    logic        apb_write = 1'b0;
    logic [31:0] apb_wdata = '0;
    logic        scan_en = 1'b1;
    logic        test_mode = 1'b1;
    wire  [7:0]  scan_in;
    wire  [7:0]  scan_out;
    wire  [23:0] wcs_freq_word;
    wire         wcs_freq_valid;
    wire  [15:0] srv_pos_err;
    wire  [8:0]  srv_pos_spiral;
    wire         srv_pos_valid;
    wire  [31:0] apb_rdata;
    wire         apb_ready;
    wire         apb_slverr;
    wire         apb_irq;

    ssw dut (.*);

    // Run both clocks at the shift rate, pclk a quarter period behind
    always #(PERIOD / 2) clk = ~clk;
    initial begin
        #(PERIOD / 4);
        forever #(PERIOD / 2) pclk = ~pclk;
    end

    // Shift each chain on its own clock
    int remaining = CHAINS;

    for (genvar chain = 0; chain < CHAINS; chain++) begin : shift
        logic bit_in = 1'b0;
        logic seen;
        logic expected;
        int   matched = 0;
        int   first_miss = -1;
        wire  shift_clock = (chain == APB_CHAIN) ? pclk : clk;
        assign scan_in[chain] = bit_in;

        initial begin
            if (LENGTH[chain] > 0) begin
                // Drive bit 0 before the first capture edge
                @(negedge shift_clock);
                bit_in = PATTERN[chain][PATTERN_BITS - 1];

                // Compare scan_out after edge n with the bit driven before edge n - LENGTH + 1
                for (int edge_count = 1; edge_count < LENGTH[chain] + PATTERN_BITS; edge_count++) begin
                    @(negedge shift_clock);
                    if (edge_count >= LENGTH[chain]) begin
                        seen = scan_out[chain];
                        expected = PATTERN[chain][PATTERN_BITS - 1 - (edge_count - LENGTH[chain])] ^ INVERTED[chain];
                        if (seen === expected) begin
                            matched++;
                        end else if (first_miss < 0) begin
                            first_miss = edge_count - LENGTH[chain];
                            $display("scan_shift_tb: chain %0d bit %0d after %0d edges: scan_out %b, expected %b",
                                     chain, first_miss, edge_count, seen, expected);
                        end
                    end
                    bit_in = edge_count < PATTERN_BITS ? PATTERN[chain][PATTERN_BITS - 1 - edge_count] : 1'b0;
                end
                if (first_miss < 0) begin
                    $display("scan_shift_tb: chain %0d length %0d matched %0d of %0d", chain, LENGTH[chain],
                             matched, PATTERN_BITS);
                end else begin
                    $display("scan_shift_tb: chain %0d length %0d matched %0d of %0d from bit %0d on", chain,
                             LENGTH[chain], matched, PATTERN_BITS, first_miss);
                end
            end
            remaining--;
        end
    end

    // Stop when every chain has reported
    initial begin
        wait (remaining == 0);
        $display("scan_shift_tb: done at %0t", $time);
        $finish;
    end

endmodule
