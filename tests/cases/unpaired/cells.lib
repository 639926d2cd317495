/* Made-up cells of the unpaired-register test */
library (cells) {
  cell (INV_X1) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "!A"; }
  }
  cell (NAND2_X1) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "!(A*B)"; }
  }
  cell (TIELO_X1) {
    pin (L) { direction : output; function : "0"; }
  }
  cell (DFF_X1) {
    ff (IQ,IQN) { clocked_on : "CLK"; next_state : "D"; }
    pin (CLK) { direction : input; clock : true; }
    pin (D) { direction : input; }
    pin (QN) { direction : output; function : "IQN"; }
  }
  cell (SDFF_X1) {
    ff (IQ,IQN) { clocked_on : "CLK"; next_state : "(D*!SE)+(SI*SE)"; }
    pin (CLK) { direction : input; clock : true; }
    pin (D) { direction : input; }
    pin (SE) { direction : input; }
    pin (SI) { direction : input; }
    pin (QN) { direction : output; function : "IQN"; }
  }
  cell (ICG_X1) {
    clock_gating_integrated_cell : latch_posedge_precontrol;
    statetable ("CLK ENA SE", "IQ") {
      table : "L L L : - : L, L H - : - : H, L - H : - : H, H - - : - : N";
    }
    pin (CLK) { direction : input; clock : true; }
    pin (ENA) { direction : input; }
    pin (SE) { direction : input; }
    pin (GCLK) { direction : output; function : "CLK*IQ"; }
  }
  cell (RAM_16x8) {
    memory () { type : ram; address_width : 4; word_width : 8; }
    pin (clk) { direction : input; clock : true; }
  }
}
