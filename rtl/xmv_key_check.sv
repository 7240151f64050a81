// Storage-key rules for the two pages of one lookup, registered in cycle 4
module xmv_key_check
  import xmv_pkg::*;
(
  input  logic         clk,

  // lookup in cycle 3
  input  lookup_slot_t slot,
  input  logic         src_hit,
  input  logic         src_fault,
  input  logic [35:0]  src_frame,
  input  logic [3:0]   src_storage_key,
  input  logic         src_fp,
  input  logic         dst_hit,
  input  logic         dst_fault,
  input  logic [35:0]  dst_frame,
  input  logic [3:0]   dst_storage_key,
  input  logic         dst_fp,

  // page results in cycle 4
  output logic         src_translation_fault,
  output logic         src_protection_fault,
  output logic         dst_translation_fault,
  output logic         dst_protection_fault,
  output logic [35:0]  src_page_frame,
  output logic [35:0]  dst_page_frame
);

  logic src_allowed;
  logic dst_allowed;

  // key rules
  assign src_allowed = (slot.src_key == 4'd0) || (slot.src_key == src_storage_key) || !src_fp;
  assign dst_allowed = (slot.dst_key == 4'd0) || (slot.dst_key == dst_storage_key);

  always_ff @(posedge clk) begin
    src_translation_fault <= slot.src_active && src_fault;
    src_protection_fault <= slot.src_active && src_hit && !src_allowed;
    dst_translation_fault <= slot.dst_active && dst_fault;
    dst_protection_fault <= slot.dst_active && dst_hit && !dst_allowed;
    src_page_frame <= src_frame;
    dst_page_frame <= dst_frame;
  end

endmodule
