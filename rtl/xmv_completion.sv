// Completion records and the cpl_* output register
//
// The queue writes one record per operation in operation order, at last_in_skid for an
// operation with store beats and otherwise once every older record is written. A record
// with beats is sent only after its last_accepted, which we count because the pulses and the
// records come in the same order. Records shift towards a fixed head, and b is added to the
// low 13 address bits on the way in and its carry on the way out. cpl_room keeps two records
// free for last beats that the datapath lets into the store skid.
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

  typedef struct packed {
    cpl_record_t record;
    logic        src_carry;
    logic        dst_carry;
  } entry_t;

  entry_t                  entry [CPL_RECORDS];
  entry_t                  incoming;
  entry_t                  head;
  logic [CPL_RECORDS-1:0]  entry_gated_clk;
  logic [CPL_RECORDS-1:0]  entry_load;
  logic [CPL_RECORDS-1:0]  entry_take_incoming;
  logic [13:0]             src_low;
  logic [13:0]             dst_low;
  logic [2:0]              count;
  logic [2:0]              count_next;
  logic [2:0]              write_position;
  logic [2:0]              owed;
  logic [2:0]              owed_next;
  logic [3:0]              accepted;
  logic [3:0]              outstanding;
  logic                    head_sendable;
  logic                    send;
  logic                    output_gated_clk;

  // low sums and carries
  assign src_low = {1'b0, record_src_addr[12:0]} + {1'b0, record_nbytes};
  assign dst_low = {1'b0, record_dst_addr[12:0]} + {1'b0, record_nbytes};
  assign incoming.record.tag = record_tag;
  assign incoming.record.status = record_status;
  assign incoming.record.src_addr = {record_src_addr[63:13], src_low[12:0]};
  assign incoming.record.dst_addr = {record_dst_addr[63:13], dst_low[12:0]};
  assign incoming.record.len = record_len - record_nbytes;
  assign incoming.record.has_beats = record_has_beats;
  assign incoming.src_carry = src_low[13];
  assign incoming.dst_carry = dst_low[13];

  // record shift register
  assign head = entry[0];
  assign head_sendable = !head.record.has_beats || (accepted != 4'd0);
  assign send = !cpl_valid && (count != 3'd0) && head_sendable;
  assign write_position = count - 3'(send);

  for (genvar i = 0; i < CPL_RECORDS; i++) begin : g_entry
    entry_t stored;

    // We keep the late record_write out of the data select and put it on the clock gate.
    assign entry_take_incoming[i] = (write_position == 3'(i));
    assign entry_load[i] = (record_write && entry_take_incoming[i]) || (send && (count > 3'(i + 1)));

    xmv_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_gated_clk[i])
    );

    if (i == CPL_RECORDS - 1) begin : g_last
      always_ff @(posedge entry_gated_clk[i]) begin
        stored <= incoming;
      end
    end else begin : g_inner
      always_ff @(posedge entry_gated_clk[i]) begin
        stored <= entry_take_incoming[i] ? incoming : entry[i+1];
      end
    end

    assign entry[i] = stored;
  end

  // counts
  assign count_next = count + 3'(record_write) - 3'(send);
  assign owed_next = owed + 3'(last_in_skid) - 3'(record_write && record_has_beats);

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      owed <= '0;
      accepted <= '0;
      outstanding <= '0;
      record_room <= 1'b0;
      cpl_room <= 1'b0;
    end else begin
      count <= count_next;
      owed <= owed_next;
      accepted <= accepted + 4'(last_accepted) - 4'(send && head.record.has_beats);
      outstanding <= outstanding + 4'(last_in_skid) - 4'(last_accepted);
      record_room <= (count_next != 3'(CPL_RECORDS));
      cpl_room <= ((count_next + owed_next) <= 3'(CPL_RECORDS - 2));
    end
  end

  assign beat_record_ready = (owed != 3'd0) || last_in_skid;
  assign stores_idle = (outstanding == 4'd0);
  assign drained = (count == 3'd0) && !cpl_valid;

  // output register with carries
  always_ff @(posedge clk) begin
    if (rst) begin
      cpl_valid <= 1'b0;
    end else if (send) begin
      cpl_valid <= 1'b1;
    end else if (cpl_ready) begin
      cpl_valid <= 1'b0;
    end
  end

  // The gate also opens in reset, so that cpl_status is never unknown once reset has acted.
  xmv_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (send || rst),
    .test_enable (scan_en),
    .gated_clk   (output_gated_clk)
  );

  always_ff @(posedge output_gated_clk) begin
    if (rst) begin
      cpl_status <= 4'd0;
    end else begin
      cpl_tag <= head.record.tag;
      cpl_status <= head.record.status;
      cpl_src_addr <= {head.record.src_addr[63:13] + 51'(head.src_carry), head.record.src_addr[12:0]};
      cpl_dst_addr <= {head.record.dst_addr[63:13] + 51'(head.dst_carry), head.record.dst_addr[12:0]};
      cpl_len <= head.record.len;
    end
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
  // They hold once reset has acted. Only they read reset_seen, so synthesis drops it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  no_record_overflow: assert property (@(posedge clk) !reset_seen || rst || !record_write || (count != 3'(CPL_RECORDS)));
  beat_record_after_skid: assert property (@(posedge clk) !reset_seen || rst || !(record_write && record_has_beats) || beat_record_ready);
  owed_in_range: assert property (@(posedge clk) !reset_seen || rst || (owed <= 3'd4));
  accepted_in_range: assert property (@(posedge clk) !reset_seen || rst || (accepted != 4'hF));
  outstanding_no_underflow: assert property (@(posedge clk) !reset_seen || rst || !last_accepted || (outstanding != 4'd0) || last_in_skid);

endmodule
