// Netlist in which a third of the logic cells are SLVT, under 32% only when its tap cells are counted
module vt_mix_slvt_heavy (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;

  wire n1;
  wire n2;
  wire n3;
  wire \bus[0] ;
  wire tie;

  (* keep *) TAPCELL_ASAP7_75t_L tap_left ();
  TAPCELL_ASAP7_75t_L tap_right ();
  TIELOx1_ASAP7_75t_L u_tie (.L(tie));
  NAND2xp5_ASAP7_75t_L u_nand (.A(a),
    .B(b),
    .Y(n1));
  INVx1_ASAP7_75t_L u_inv (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_SL \u_path.buffer  (.A(n2), .Y(\bus[0] ));
  AND2x2_ASAP7_75t_SL u_and (.A(\bus[0] ), .B(tie), .Y(n3));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(n3), .QN(y));
  fakeram7_128x64 u_ram (.clk(clk), .ce_in(tie), .we_in(tie), .addr_in({7{tie}}), .wd_in({64{tie}}), .rd_out());
endmodule
