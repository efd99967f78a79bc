// Core reset sequencer

module ssw_core_reset (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    output logic core_rst_n,
    output logic sram_hold
);

    logic stage1;
    logic stage2;
    logic stage3;

    // Sample both edges of the reset on the clock, so the SRAM enables drop one edge before the registers clear
    always_ff @(posedge clk) begin
        stage1 <= rst_n;
        stage2 <= stage1;
        stage3 <= stage2;
    end

    // Hand the reset to the scan controller in test mode
    assign core_rst_n = test_mode ? rst_n : stage3;
    assign sram_hold = test_mode ? ~rst_n : ~stage2;

endmodule
