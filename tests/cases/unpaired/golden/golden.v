module top (clk,
    en,
    d,
    q);
 input clk;
 input en;
 input d;
 output q;

 wire gclk;
 wire n1;
 wire n2;
 wire q0;
 wire q1;

 ICG_X1 \u_core.u_gate  (.CLK(clk),
    .ENA(en),
    .SE(1'b0),
    .GCLK(gclk));
 DFF_X1 \u_core.count_reg[0]$_DFF_P_  (.CLK(gclk),
    .D(d),
    .QN(q0));
 DFF_X1 \u_core.count_reg[1]$_DFF_P_  (.CLK(gclk),
    .D(q0),
    .QN(q1));
 NAND2_X1 _101_ (.A(q0),
    .B(q1),
    .Y(n1));
 DFF_X1 u_core_out_reg (.CLK(clk),
    .D(n1),
    .QN(n2));
 INV_X1 _102_ (.A(n2),
    .Y(q));
 RAM_16x8 u_ram (.clk(clk));
endmodule
