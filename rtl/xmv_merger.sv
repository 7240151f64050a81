// Store beat formation: byte mask of the destination beat's first to last byte
module xmv_merger
  import xmv_pkg::*;
(
  // rotated beat
  input  logic         rotated_valid,
  input  logic [255:0] rotated_data,
  input  beat_info_t   rotated_info,

  // store beat
  output logic         beat_valid,
  output logic [255:0] beat_data,
  output logic [31:0]  beat_mask,
  output logic [47:5]  beat_address,
  output logic         beat_last
);

  // partial first and last beats
  logic [31:0] from_first;
  logic [31:0] to_last;

  assign from_first = 32'hffff_ffff << rotated_info.first_byte;
  assign to_last = 32'hffff_ffff >> (5'd31 - rotated_info.last_byte);

  assign beat_valid = rotated_valid;
  assign beat_data = rotated_data;
  assign beat_mask = from_first & to_last;
  assign beat_address = rotated_info.address;
  assign beat_last = rotated_info.last;

endmodule
