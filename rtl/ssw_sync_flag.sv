// Two-flop synchronizer without a reset, for a level that a reset of the
// receiving domain must leave as it is

module ssw_sync_flag (
    input  logic clk,
    input  logic d,
    output logic q
);

    logic meta_q;
    logic sync_q;

    always_ff @(posedge clk) begin
        meta_q <= d;
        sync_q <= meta_q;
    end

    assign q = sync_q;

endmodule
