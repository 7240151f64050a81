// Reset synchronizer whose rst_n input is lost, so the clk domain never enters reset
module xmv_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);
  logic rst_n_first;

  always_ff @(posedge clk) begin
    rst_n_first <= 1'b1;
    rst <= !rst_n_first;
  end
endmodule
