// Reset synchronizer, active-low in and active-high out
module xmv_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);
  logic rst_n_first;

  // Both stages are plain data flops, because no ASAP7 scan flop has an asynchronous
  // reset. The domain therefore enters and leaves reset two clk edges after rst_n changes.
  always_ff @(posedge clk) begin
    rst_n_first <= rst_n;
    rst <= !rst_n_first;
  end
endmodule
