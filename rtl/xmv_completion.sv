// Completion records and the cpl_* output register
//
// The queue writes one record per operation in operation order: at last_in_skid for an
// operation with store beats, otherwise as soon as every older record is written. A
// record with beats is sent only after last_accepted has been seen for it, which we
// count, because the pulses and the records arrive in the same order. The boundary b is
// added to the low 13 address bits when the record is written and its carry on the way to
// the output register. cpl_room keeps two records free for last beats that the datapath
// lets into the store skid.
module xmv_completion
  import xmv_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // records from the queue
  input  logic        record_write,
  input  logic [5:0]  record_tag,
  input  logic [3:0]  record_status,
  input  logic [63:0] record_src_addr,
  input  logic [63:0] record_dst_addr,
  input  logic [12:0] record_len,
  input  logic [12:0] record_nbytes,
  input  logic        record_has_beats,
  output logic        record_room,
  output logic        beat_record_ready,

  // datapath
  input  logic        last_in_skid,
  input  logic        last_accepted,
  output logic        cpl_room,

  // engine state
  output logic        stores_idle,
  output logic        drained,

  // completion pins
  output logic        cpl_valid,
  input  logic        cpl_ready,
  output logic [5:0]  cpl_tag,
  output logic [3:0]  cpl_status,
  output logic [63:0] cpl_src_addr,
  output logic [63:0] cpl_dst_addr,
  output logic [12:0] cpl_len,

  // counter events
  output logic        event_op_done,
  output logic        event_exception
);

  cpl_record_t                   fifo [CPL_RECORDS];
  logic [1:0]                    fifo_carry [CPL_RECORDS];
  cpl_record_t                   incoming;
  cpl_record_t                   head;
  logic [1:0]                    head_carry;
  logic [13:0]                   src_low;
  logic [13:0]                   dst_low;
  logic [CPL_RECORDS-1:0]        fifo_gated_clk;
  logic [1:0]                    write_ptr;
  logic [1:0]                    read_ptr;
  logic [2:0]                    count;
  logic [2:0]                    count_next;
  logic [2:0]                    owed;
  logic [2:0]                    owed_next;
  logic [3:0]                    accepted;
  logic [3:0]                    outstanding;
  logic                          head_sendable;
  logic                          send;
  logic                          output_gated_clk;

  // record with b added below bit 13; the carries are kept beside it
  assign src_low = {1'b0, record_src_addr[12:0]} + {1'b0, record_nbytes};
  assign dst_low = {1'b0, record_dst_addr[12:0]} + {1'b0, record_nbytes};
  assign incoming.tag = record_tag;
  assign incoming.status = record_status;
  assign incoming.src_addr = {record_src_addr[63:13], src_low[12:0]};
  assign incoming.dst_addr = {record_dst_addr[63:13], dst_low[12:0]};
  assign incoming.len = record_len - record_nbytes;
  assign incoming.has_beats = record_has_beats;

  // record FIFO
  for (genvar i = 0; i < CPL_RECORDS; i++) begin : g_record
    xmv_clock_gate u_gate (
      .clk         (clk),
      .enable      (record_write && (write_ptr == 2'(i))),
      .test_enable (scan_en),
      .gated_clk   (fifo_gated_clk[i])
    );

    cpl_record_t record;
    logic [1:0]  carry;

    always_ff @(posedge fifo_gated_clk[i]) begin
      record <= incoming;
      carry <= {dst_low[13], src_low[13]};
    end

    assign fifo[i] = record;
    assign fifo_carry[i] = carry;
  end

  assign head = fifo[read_ptr];
  assign head_carry = fifo_carry[read_ptr];
  assign head_sendable = !head.has_beats || (accepted != 4'd0);
  assign send = !cpl_valid && (count != 3'd0) && head_sendable;
  assign count_next = count + 3'(record_write) - 3'(send);
  assign owed_next = owed + 3'(last_in_skid) - 3'(record_write && record_has_beats);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      owed <= '0;
      accepted <= '0;
      outstanding <= '0;
      record_room <= 1'b0;
      cpl_room <= 1'b0;
    end else begin
      write_ptr <= write_ptr + 2'(record_write);
      read_ptr <= read_ptr + 2'(send);
      count <= count_next;
      owed <= owed_next;
      accepted <= accepted + 4'(last_accepted) - 4'(send && head.has_beats);
      outstanding <= outstanding + 4'(last_in_skid) - 4'(last_accepted);
      record_room <= (count_next != 3'(CPL_RECORDS));
      cpl_room <= ((count_next + owed_next) <= 3'(CPL_RECORDS - 2));
    end
  end

  assign beat_record_ready = (owed != 3'd0) || last_in_skid;
  assign stores_idle = (outstanding == 4'd0);
  assign drained = (count == 3'd0) && !cpl_valid;

  // output register, with the carries applied
  always_ff @(posedge clk) begin
    if (rst) begin
      cpl_valid <= 1'b0;
    end else if (send) begin
      cpl_valid <= 1'b1;
    end else if (cpl_ready) begin
      cpl_valid <= 1'b0;
    end
  end

  xmv_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (output_gated_clk)
  );

  always_ff @(posedge output_gated_clk) begin
    cpl_tag <= head.tag;
    cpl_status <= head.status;
    cpl_src_addr <= {head.src_addr[63:13] + 51'(head_carry[0]), head.src_addr[12:0]};
    cpl_dst_addr <= {head.dst_addr[63:13] + 51'(head_carry[1]), head.dst_addr[12:0]};
    cpl_len <= head.len;
  end

  // counter events
  always_ff @(posedge clk) begin
    if (rst) begin
      event_op_done <= 1'b0;
      event_exception <= 1'b0;
    end else begin
      event_op_done <= cpl_valid && cpl_ready;
      event_exception <= cpl_valid && cpl_ready && (cpl_status >= 4'd1) && (cpl_status <= 4'd5);
    end
  end

  // invariants
  no_record_overflow: assert property (@(posedge clk) disable iff (rst) record_write |-> count != 3'(CPL_RECORDS));
  beat_record_after_skid: assert property (@(posedge clk) disable iff (rst) record_write && record_has_beats |-> beat_record_ready);
  owed_in_range: assert property (@(posedge clk) disable iff (rst) owed <= 3'd4);
  accepted_in_range: assert property (@(posedge clk) disable iff (rst) accepted != 4'hF);
  outstanding_no_underflow: assert property (@(posedge clk) disable iff (rst) last_accepted |-> (outstanding != 4'd0) || last_in_skid);

endmodule
