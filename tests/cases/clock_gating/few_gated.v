// Clock-gating case: half the flops ungated, one clocked from logic

module ssw (clk,
    pclk,
    rst_n,
    enable,
    d,
    q);
 input clk;
 input pclk;
 input rst_n;
 input enable;
 input [4:0] d;
 output [4:0] q;

 wire gated_clk;
 wire gated_clk_buffered;
 wire logic_clk;

 sg13g2_slgcp_1 u_cg (.GCLK(gated_clk),
    .GATE(enable),
    .CLK(clk),
    .SCE(1'b0));
 sg13g2_buf_4 clkbuf_0 (.X(gated_clk_buffered),
    .A(gated_clk));
 sg13g2_sdfrbpq_1 \u_unit.gated_q[0]$_DFFE_PP0P_  (.Q(q[0]),
    .CLK(gated_clk_buffered),
    .RESET_B(rst_n),
    .SCD(1'b0),
    .D(d[0]),
    .SCE(1'b0));
 sg13g2_dfrbpq_1 \u_unit.gated_q[1]$_DFFE_PP0P_  (.Q(q[1]),
    .CLK(gated_clk),
    .RESET_B(rst_n),
    .D(d[1]));
 sg13g2_dfrbpq_1 \u_unit.free_q[0]$_DFF_PP0_  (.Q(q[2]),
    .CLK(clk),
    .RESET_B(rst_n),
    .D(d[2]));
 sg13g2_dfrbpq_1 \u_other.free_q$_DFF_PP0_  (.Q(q[3]),
    .CLK(pclk),
    .RESET_B(rst_n),
    .D(d[3]));
 sg13g2_and2_1 clock_and (.X(logic_clk),
    .A(clk),
    .B(enable));
 sg13g2_dfrbpq_1 \u_other.logic_clocked_q$_DFF_PP0_  (.Q(q[4]),
    .CLK(logic_clk),
    .RESET_B(rst_n),
    .D(d[4]));
endmodule
