// Exception decision of an operation, one page lookup per cycle
//
// The page-0 lookup either ends the operation (halted, length error, length 0, or an
// exception at offset 0, which nullifies it) or lets page 0 pass. The page-1 lookup then
// ranks the page-1 exceptions by entry offset, source first on a tie, which gives the
// boundary b and the last source and destination lines below it, counted from the start of
// page 0 with the page in bit 4. The decision is combinational on the cycle-4 registers and
// is written into the entry in cycle 5.
module xmv_fault_priority
  import xmv_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // lookup in cycle 4
  input  logic         slot_valid,
  input  lookup_slot_t slot,
  input  logic         src_translation_fault,
  input  logic         src_protection_fault,
  input  logic         dst_translation_fault,
  input  logic         dst_protection_fault,
  input  logic [35:0]  src_page_frame,
  input  logic [35:0]  dst_page_frame,
  input  logic         halted,

  output decision_t    decision
);

  logic        page0_passed;
  logic        page0_exception;
  logic        page0_pass;
  logic        page0_raise;
  logic [3:0]  page0_status;
  logic        src_exception;
  logic        dst_exception;
  logic        src_wins;
  logic        dst_wins;
  logic [12:0] src_entry;
  logic [12:0] dst_entry;
  logic [12:0] boundary;
  logic [3:0]  page1_status;
  logic [12:0] src_last_byte;
  logic [12:0] dst_last_byte;

  // page 0
  assign page0_exception = src_translation_fault || src_protection_fault || dst_translation_fault || dst_protection_fault;
  assign page0_pass = !halted && !slot.length_error && !slot.length_zero && !page0_exception;
  assign page0_raise = !halted && (slot.length_error || page0_exception);

  always_comb begin
    if (halted) begin
      page0_status = STATUS_NOT_EXECUTED;
    end else if (slot.length_error) begin
      page0_status = STATUS_LENGTH;
    end else if (src_translation_fault) begin
      page0_status = STATUS_SRC_XLATE;
    end else if (src_protection_fault) begin
      page0_status = STATUS_SRC_PROTECT;
    end else if (dst_translation_fault) begin
      page0_status = STATUS_DST_XLATE;
    end else if (dst_protection_fault) begin
      page0_status = STATUS_DST_PROTECT;
    end else begin
      page0_status = STATUS_DONE;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      page0_passed <= 1'b0;
    end else if (slot_valid && !slot.page) begin
      page0_passed <= page0_pass;
    end
  end

  // page 1, lowest entry offset first
  assign src_exception = src_translation_fault || src_protection_fault;
  assign dst_exception = dst_translation_fault || dst_protection_fault;
  assign src_wins = src_exception && (!dst_exception || (slot.src_offset >= slot.dst_offset));
  assign dst_wins = dst_exception && !src_wins;
  assign src_entry = 13'd4096 - {1'b0, slot.src_offset};
  assign dst_entry = 13'd4096 - {1'b0, slot.dst_offset};

  always_comb begin
    if (src_wins) begin
      boundary = src_entry;
      page1_status = src_translation_fault ? STATUS_SRC_XLATE : STATUS_SRC_PROTECT;
    end else if (dst_wins) begin
      boundary = dst_entry;
      page1_status = dst_translation_fault ? STATUS_DST_XLATE : STATUS_DST_PROTECT;
    end else begin
      boundary = slot.len;
      page1_status = STATUS_DONE;
    end
  end

  assign src_last_byte = {1'b0, slot.src_offset} + boundary - 13'd1;
  assign dst_last_byte = {1'b0, slot.dst_offset} + boundary - 13'd1;

  // decision
  assign decision.valid = slot_valid && (!slot.page || page0_passed);
  assign decision.ptr = slot.ptr;
  assign decision.page = slot.page;
  assign decision.pass = !slot.page && page0_pass;
  assign decision.decided = slot.page || !page0_pass;
  assign decision.raise = decision.valid && (slot.page ? (src_wins || dst_wins) : page0_raise);
  assign decision.status = slot.page ? page1_status : page0_status;
  assign decision.nbytes = slot.page ? boundary : 13'd0;
  assign decision.src_frame = src_page_frame;
  assign decision.dst_frame = dst_page_frame;
  assign decision.src_first_line = slot.src_offset[11:8];
  assign decision.src_last_line = src_last_byte[12:8];
  assign decision.dst_last_line = dst_last_byte[12:8];

endmodule
