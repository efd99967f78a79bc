// Single-port SRAM, 256 x 32

module ssw_sram_256x32 (
    input  logic        clk,
    input  logic        hold,
    input  logic        scan_en,
    input  logic        req,
    input  logic        write,
    input  logic [7:0]  addr,
    input  logic [31:0] wdata,
    input  logic [31:0] wmask,
    output logic [31:0] rdata
);

    logic        enable;
    logic        write_enable;
    logic        read_enable;
    logic [31:0] macro_dout;

    // Block every access in reset and during scan shift
    assign enable = req & ~hold & ~scan_en;
    assign write_enable = enable & write;
    assign read_enable = enable & ~write;

    RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (enable),
        .A_WEN       (write_enable),
        .A_REN       (read_enable),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        (wmask),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0)
    );

    // Capture the read data at the macro's pin edge
    always_ff @(posedge clk) begin
        rdata <= macro_dout;
    end

endmodule
