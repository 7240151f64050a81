// Source line requests to the cache fabric
//
// We walk the queue in operation order and request the source lines that hold bytes
// 0 to b-1 of each operation, allocating line slots as a ring of 32 in the same order.
// Line 0 may go as soon as page 0 has passed, the other lines once the operation is
// decided. The address of the next line is held in a register, and its line hold
// against older operations' destination ranges and the unaccepted store beats is
// evaluated in the cycle the request is made. The decision of page 0 is taken straight
// into that register, so that a request formed in cycle 6 is at fab_req_* in cycle 7.
module xmv_fetch
  import xmv_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,

  // queue entries
  input  queue_ptr_t                    head_ptr,
  input  queue_ptr_t                    tail_ptr,
  input  logic [QUEUE_DEPTH-1:0]        entry_valid,
  input  logic [QUEUE_DEPTH-1:0]        entry_pass,
  input  logic [QUEUE_DEPTH-1:0]        entry_decided,
  input  logic [QUEUE_DEPTH-1:0]        entry_has_beats,
  input  logic [QUEUE_DEPTH-1:0][3:0]   entry_src_first_line,
  input  logic [QUEUE_DEPTH-1:0][4:0]   entry_src_last_line,
  input  logic [QUEUE_DEPTH-1:0][35:0]  entry_src_frame0,
  input  logic [QUEUE_DEPTH-1:0][35:0]  entry_src_frame1,
  input  logic [QUEUE_DEPTH-1:0][3:0]   entry_dst_first_line,
  input  logic [QUEUE_DEPTH-1:0][4:0]   entry_dst_last_line,
  input  logic [QUEUE_DEPTH-1:0][35:0]  entry_dst_frame0,
  input  logic [QUEUE_DEPTH-1:0][35:0]  entry_dst_frame1,
  input  decision_t                     decision,

  // first slot of each operation
  output logic                          first_slot_valid,
  output queue_index_t                  first_slot_index,
  output logic [4:0]                    first_slot,

  // datapath
  input  logic                          slot_release,
  input  logic [HOLD_BEATS-1:0]         hold_valid,
  input  line_addr_t [HOLD_BEATS-1:0]   hold_line,

  // fabric request pins
  output logic                          fab_req_valid,
  input  logic                          fab_req_ready,
  output logic [4:0]                    fab_req_id,
  output line_addr_t                    fab_req_addr,

  // counter event
  output logic                          event_line
);

  queue_ptr_t                 fetch_ptr;
  queue_ptr_t                 fetch_ptr_after;
  logic [QUEUE_DEPTH-1:0]     fetch_select;
  logic [4:0]                 line_count;
  logic                       line_valid;
  line_addr_t                 line_addr;
  logic [4:0]                 alloc_slot;
  logic [5:0]                 free_slots;
  logic                       request_valid;
  logic [4:0]                 request_id;
  line_addr_t                 request_addr;

  logic                       present;
  logic                       op_pass;
  logic                       op_decided;
  logic                       op_has_beats;
  logic [3:0]                 op_first_line;
  logic [4:0]                 op_last_line;
  logic [35:0]                op_frame0;
  logic [35:0]                op_frame1;
  logic [4:0]                 next_line;
  logic                       next_ok;
  line_addr_t                 next_addr;
  logic [QUEUE_DEPTH-1:0]     older;
  logic [QUEUE_DEPTH-1:0]     entry_hold;
  logic [HOLD_BEATS-1:0]      beat_hold;
  logic                       conflict;
  logic                       issue;
  logic                       last_issue;
  logic                       finished;
  logic                       advance;
  logic                       bypass_here;
  logic                       bypass_after;
  line_addr_t                 bypass_addr;

  // operation at the fetch pointer
  assign present = (fetch_ptr != tail_ptr);

  always_comb begin
    op_pass = 1'b0;
    op_decided = 1'b0;
    op_has_beats = 1'b0;
    op_first_line = '0;
    op_last_line = '0;
    op_frame0 = '0;
    op_frame1 = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      op_pass |= fetch_select[i] && entry_pass[i];
      op_decided |= fetch_select[i] && entry_decided[i];
      op_has_beats |= fetch_select[i] && entry_has_beats[i];
      op_first_line |= fetch_select[i] ? entry_src_first_line[i] : '0;
      op_last_line |= fetch_select[i] ? entry_src_last_line[i] : '0;
      op_frame0 |= fetch_select[i] ? entry_src_frame0[i] : '0;
      op_frame1 |= fetch_select[i] ? entry_src_frame1[i] : '0;
    end
  end

  // address of the next line from the entry
  assign next_line = {1'b0, op_first_line} + line_count;
  assign next_addr = {next_line[4] ? op_frame1 : op_frame0, next_line[3:0]};
  assign next_ok = present && ((line_count == 5'd0) ? op_pass : (op_decided && (line_count <= op_last_line)));

  // line hold: older operations still in the queue, then the store beats not yet accepted
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry_hold
    logic        after_head;
    logic        before_fetch;
    logic [3:0]  last0;
    logic        page0_match;
    logic        page1_match;

    assign after_head = (queue_index_t'(i) >= head_ptr.index);
    assign before_fetch = (queue_index_t'(i) < fetch_ptr.index);
    assign older[i] = entry_valid[i] && ((head_ptr.phase == fetch_ptr.phase) ? (after_head && before_fetch) : (after_head || before_fetch));
    assign last0 = entry_dst_last_line[i][4] ? 4'hF : entry_dst_last_line[i][3:0];
    assign page0_match = (line_addr[39:4] == entry_dst_frame0[i]) && (line_addr[3:0] >= entry_dst_first_line[i]) && (line_addr[3:0] <= last0);
    assign page1_match = entry_dst_last_line[i][4] && (line_addr[39:4] == entry_dst_frame1[i]) && (line_addr[3:0] <= entry_dst_last_line[i][3:0]);
    assign entry_hold[i] = older[i] && entry_has_beats[i] && (page0_match || page1_match);
  end

  for (genvar j = 0; j < HOLD_BEATS; j++) begin : g_beat_hold
    assign beat_hold[j] = hold_valid[j] && (hold_line[j] == line_addr);
  end

  assign conflict = (|entry_hold) || (|beat_hold);

  // request, one slot per line
  assign issue = line_valid && !conflict && (free_slots != 6'd0) && (!request_valid || !fab_req_valid);
  assign last_issue = issue && op_decided && (line_count == op_last_line);
  assign finished = present && op_decided && !line_valid && (!op_has_beats || (line_count > op_last_line));
  assign advance = last_issue || finished;
  assign fetch_ptr_after = queue_ptr_next(fetch_ptr);

  // page 0 decided in this cycle for the operation at, or next to, the pointer
  assign bypass_here = decision.valid && decision.pass && (decision.ptr == fetch_ptr) && (line_count == 5'd0);
  assign bypass_after = decision.valid && decision.pass && (decision.ptr == fetch_ptr_after);
  assign bypass_addr = {decision.src_frame, decision.src_first_line};

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_ptr <= '0;
      fetch_select <= QUEUE_DEPTH'(1);
      line_count <= '0;
      line_valid <= 1'b0;
    end else if (advance) begin
      fetch_ptr <= fetch_ptr_after;
      fetch_select <= {fetch_select[QUEUE_DEPTH-2:0], fetch_select[QUEUE_DEPTH-1]};
      line_count <= '0;
      line_valid <= bypass_after;
    end else if (issue) begin
      line_count <= line_count + 5'd1;
      line_valid <= 1'b0;
    end else if (!line_valid) begin
      line_valid <= next_ok || bypass_here;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      line_addr <= bypass_addr;
    end else if (!line_valid) begin
      line_addr <= bypass_here ? bypass_addr : next_addr;
    end
  end

  // line slots
  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_slot <= '0;
      free_slots <= 6'(SLOTS);
    end else begin
      alloc_slot <= alloc_slot + 5'(issue);
      free_slots <= free_slots - 6'(issue) + 6'(slot_release);
    end
  end

  assign first_slot_valid = issue && (line_count == 5'd0);
  assign first_slot_index = fetch_ptr.index;
  assign first_slot = alloc_slot;

  // request skid and output register; fab_req_ready only clears the output
  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
      fab_req_valid <= 1'b0;
    end else begin
      request_valid <= issue || (request_valid && fab_req_valid);
      fab_req_valid <= fab_req_valid ? !fab_req_ready : request_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      request_id <= alloc_slot;
      request_addr <= line_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (!fab_req_valid) begin
      fab_req_id <= request_id;
      fab_req_addr <= request_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      event_line <= 1'b0;
    end else begin
      event_line <= fab_req_valid && fab_req_ready;
    end
  end

  // invariants
  slot_ring_not_overallocated: assert property (@(posedge clk) disable iff (rst) issue |-> free_slots != 6'd0);
  slot_release_only_allocated: assert property (@(posedge clk) disable iff (rst) slot_release |-> free_slots != 6'(SLOTS));
  older_destinations_known: assert property (@(posedge clk) disable iff (rst) line_valid |-> (older & ~entry_decided) == '0);
  select_follows_pointer: assert property (@(posedge clk) disable iff (rst) fetch_select[fetch_ptr.index]);
  request_held_until_taken: assert property (@(posedge clk) disable iff (rst) fab_req_valid && !fab_req_ready |=> fab_req_valid && $stable(fab_req_addr) && $stable(fab_req_id));

endmodule
