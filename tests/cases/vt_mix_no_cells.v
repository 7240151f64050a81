// Netlist that holds a macro and no standard cell
module vt_mix_no_cells (clk);
  input clk;

  fakeram7_128x64 u_ram (.clk(clk), .ce_in(1'b0), .we_in(1'b0), .addr_in(7'd0), .wd_in(64'd0), .rd_out());
endmodule
