// Single-port 128x64 SRAM, lower 64 words used
module xmv_sram_128x64 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [5:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);
  fakeram7_128x64 u_ram (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in ({1'b0, addr}),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );
endmodule
