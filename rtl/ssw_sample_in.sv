// Sample input registers

module ssw_sample_in (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic [47:0] adc_data,
    input  logic        adc_valid,
    output logic [47:0] demod_data,
    output logic        demod_valid,
    output logic [47:0] sync_data,
    output logic        sync_valid
);

    // Capture at the west edge
    logic [47:0] edge_data;
    logic        edge_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            edge_data <= '0;
            edge_valid <= 1'b0;
        end else begin
            edge_valid <= adc_valid;
            if (adc_valid) begin
                edge_data <= adc_data;
            end
        end
    end

    // Copy for each consumer, zeroed once valid falls
    logic [47:0] word_data;

    assign word_data = edge_valid ? edge_data : '0;

    // Stop the copies' clock once they hold zeros, for the idle power limit
    logic copy_wake;
    logic copy_clk;

    assign copy_wake = edge_valid | demod_valid | sync_valid;

    ssw_clock_gate u_cg_copy (
        .clk     (clk),
        .enable  (copy_wake),
        .scan_en (scan_en),
        .gclk    (copy_clk)
    );

    always_ff @(posedge copy_clk or negedge rst_n) begin
        if (!rst_n) begin
            demod_data <= '0;
            demod_valid <= 1'b0;
            sync_data <= '0;
            sync_valid <= 1'b0;
        end else begin
            demod_valid <= edge_valid;
            sync_valid <= edge_valid;
            demod_data <= word_data;
            sync_data <= word_data;
        end
    end

endmodule
