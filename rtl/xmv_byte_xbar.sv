// Byte crossbar: rotates a 64-byte source window into one 32-byte destination beat
//
// Destination byte k takes window byte k + rotate, where the window is the low source beat followed
// by the high one. The first stage shifts the window by whole 8-byte groups and keeps the 39 bytes
// that the second stage can still select, and the second stage shifts by the remaining 0 to 7
// bytes. The wide stage registers are clock gated on their valid.
module xmv_byte_xbar
  import xmv_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // source window
  input  logic         window_valid,
  input  logic [255:0] window_low,
  input  logic [255:0] window_high,
  input  beat_info_t   window_info,

  // rotated beat
  output logic         rotated_valid,
  output logic [255:0] rotated_data,
  output beat_info_t   rotated_info
);

  // coarse stage: 8-byte groups
  logic [511:0] window;
  logic [311:0] coarse_next;
  logic [311:0] coarse_data;
  beat_info_t   coarse_info;
  logic         coarse_valid;
  logic         coarse_clk;

  assign window = {window_high, window_low};

  always_comb begin
    case (window_info.rotate[4:3])
      2'd0: coarse_next = window[311:0];
      2'd1: coarse_next = window[375:64];
      2'd2: coarse_next = window[439:128];
      default: coarse_next = window[503:192];
    endcase
  end

  xmv_clock_gate u_coarse_gate (
    .clk         (clk),
    .enable      (window_valid),
    .test_enable (scan_en),
    .gated_clk   (coarse_clk)
  );

  always_ff @(posedge coarse_clk) begin
    coarse_data <= coarse_next;
    coarse_info <= window_info;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      coarse_valid <= 1'b0;
    end else begin
      coarse_valid <= window_valid;
    end
  end

  // fine stage: single bytes
  logic [255:0] fine_next;
  logic         fine_clk;

  always_comb begin
    case (coarse_info.rotate[2:0])
      3'd0: fine_next = coarse_data[255:0];
      3'd1: fine_next = coarse_data[263:8];
      3'd2: fine_next = coarse_data[271:16];
      3'd3: fine_next = coarse_data[279:24];
      3'd4: fine_next = coarse_data[287:32];
      3'd5: fine_next = coarse_data[295:40];
      3'd6: fine_next = coarse_data[303:48];
      default: fine_next = coarse_data[311:56];
    endcase
  end

  xmv_clock_gate u_fine_gate (
    .clk         (clk),
    .enable      (coarse_valid),
    .test_enable (scan_en),
    .gated_clk   (fine_clk)
  );

  always_ff @(posedge fine_clk) begin
    rotated_data <= fine_next;
    rotated_info <= coarse_info;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rotated_valid <= 1'b0;
    end else begin
      rotated_valid <= coarse_valid;
    end
  end

endmodule
