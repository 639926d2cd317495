module top (clk,
    en,
    scan_en,
    scan_in,
    d,
    q);
 input clk;
 input en;
 input scan_en;
 input scan_in;
 input d;
 output q;

 wire gclk;
 wire n1;
 wire n2;
 wire q0;
 wire q1;
 wire spare_c00_tie_lo;
 wire spare_c01_tie_lo;
 wire spare_c02_tie_lo;

 ICG_X1 \u_core.u_gate  (.CLK(clk),
    .ENA(en),
    .SE(scan_en),
    .GCLK(gclk));
 SDFF_X1 \u_core.count_reg[0]$_DFF_P_  (.CLK(gclk),
    .D(d),
    .SE(scan_en),
    .SI(scan_in),
    .QN(q0));
 SDFF_X1 \u_core.count_reg[1]$_DFF_P_  (.CLK(gclk),
    .D(q0),
    .SE(scan_en),
    .SI(q0),
    .QN(q1));
 NAND2_X1 _101_ (.A(q0),
    .B(q1),
    .Y(n1));
 SDFF_X1 u_core_out_reg (.CLK(clk),
    .D(n1),
    .SE(scan_en),
    .SI(q1),
    .QN(n2));
 INV_X1 _102_ (.A(n2),
    .Y(q));
 RAM_16x8 u_ram (.clk(clk));
 TIELO_X1 spare_c00_tie (.L(spare_c00_tie_lo));
 SDFF_X1 spare_c00_flop_0 (.CLK(spare_c00_tie_lo),
    .D(spare_c00_tie_lo),
    .SE(spare_c00_tie_lo),
    .SI(spare_c00_tie_lo));
 SDFF_X1 spare_c00_flop_1 (.CLK(spare_c00_tie_lo),
    .D(spare_c00_tie_lo),
    .SE(spare_c00_tie_lo),
    .SI(spare_c00_tie_lo));
 NAND2_X1 spare_c00_nand2_0 (.A(spare_c00_tie_lo),
    .B(spare_c00_tie_lo));
 TIELO_X1 spare_c01_tie (.L(spare_c01_tie_lo));
 SDFF_X1 spare_c01_flop_0 (.CLK(spare_c01_tie_lo),
    .D(spare_c01_tie_lo),
    .SE(spare_c01_tie_lo),
    .SI(spare_c01_tie_lo));
 SDFF_X1 spare_c01_flop_1 (.CLK(spare_c01_tie_lo),
    .D(spare_c01_tie_lo),
    .SE(spare_c01_tie_lo),
    .SI(spare_c01_tie_lo));
 NAND2_X1 spare_c01_nand2_0 (.A(spare_c01_tie_lo),
    .B(spare_c01_tie_lo));
 TIELO_X1 spare_c02_tie (.L(spare_c02_tie_lo));
 SDFF_X1 spare_c02_flop_0 (.CLK(spare_c02_tie_lo),
    .D(spare_c02_tie_lo),
    .SE(spare_c02_tie_lo),
    .SI(spare_c02_tie_lo));
 SDFF_X1 spare_c02_flop_1 (.CLK(spare_c02_tie_lo),
    .D(spare_c02_tie_lo),
    .SE(spare_c02_tie_lo),
    .SI(spare_c02_tie_lo));
 NAND2_X1 spare_c02_nand2_0 (.A(spare_c02_tie_lo),
    .B(spare_c02_tie_lo));
endmodule
