// Source line requests to the cache fabric
//
// We walk the queue in operation order and request the source lines that hold bytes 0 to
// b-1 of each operation, with line slots allocated as a ring of 32 in the same order. Line 0
// goes as soon as page 0 has passed, and the other lines once the operation is decided. The
// next line's address waits in a register, which takes the page-0 decision directly so that
// a request formed in cycle 6 is at fab_req_* in cycle 7. Its line hold against older
// operations' destination ranges and the unaccepted store beats is evaluated in the cycle of
// the request.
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
  logic [QUEUE_DEPTH-1:0]     fetch_next_select;
  logic [3:0]                 next_first_line;
  logic [5:0]                 line;
  logic                       line_first;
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
  logic                       next_ok;
  line_addr_t                 next_addr;
  logic [QUEUE_DEPTH-1:0]     older;
  logic [QUEUE_DEPTH-1:0]     entry_hold;
  logic [HOLD_BEATS-1:0]      beat_hold;
  logic                       conflict;
  logic                       issue;
  logic                       advance;
  logic                       bypass_here;
  logic                       bypass_after;
  line_addr_t                 bypass_addr;

  // operation at the fetch pointer
  assign present = (fetch_ptr != tail_ptr);
  assign fetch_next_select = {fetch_select[QUEUE_DEPTH-2:0], fetch_select[QUEUE_DEPTH-1]};

  always_comb begin
    op_pass = 1'b0;
    op_decided = 1'b0;
    op_has_beats = 1'b0;
    op_first_line = '0;
    op_last_line = '0;
    op_frame0 = '0;
    op_frame1 = '0;
    next_first_line = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      next_first_line |= fetch_next_select[i] ? entry_src_first_line[i] : '0;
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
  assign next_addr = {line[4] ? op_frame1 : op_frame0, line[3:0]};
  assign next_ok = present && (line_first ? op_pass : (op_decided && (line <= {1'b0, op_last_line})));

  // line hold
  // Decisions follow operation order, so every older operation's destination is known by
  // the time a line is ready (older_destinations_known).
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry_hold
    logic        after_head;
    logic        before_fetch;
    logic [3:0]  last0;
    logic        page0_match;
    logic        page1_match;

    assign after_head = (queue_index_t'(i) >= head_ptr.index);
    assign before_fetch = (queue_index_t'(i) < fetch_ptr.index);
    assign older[i] = (head_ptr.phase == fetch_ptr.phase) ? (after_head && before_fetch) : (after_head || before_fetch);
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

  // The pointer moves on in the cycle after an operation's last line, so the line register
  // never waits for the line hold.
  assign advance = present && op_decided && !line_valid && (!op_has_beats || (!line_first && (line > {1'b0, op_last_line})));
  assign fetch_ptr_after = queue_ptr_next(fetch_ptr);

  // page-0 decision bypass
  assign bypass_here = decision.valid && decision.pass && (decision.ptr == fetch_ptr) && line_first;
  assign bypass_after = decision.valid && decision.pass && (decision.ptr == fetch_ptr_after);
  assign bypass_addr = {decision.src_frame, decision.src_first_line};

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_ptr <= '0;
      fetch_select <= QUEUE_DEPTH'(1);
      line_first <= 1'b1;
      line_valid <= 1'b0;
    end else if (advance) begin
      fetch_ptr <= fetch_ptr_after;
      fetch_select <= fetch_next_select;
      line_first <= 1'b1;
      line_valid <= bypass_after;
    end else if (issue) begin
      line_first <= 1'b0;
      line_valid <= 1'b0;
    end else if (!line_valid) begin
      line_valid <= next_ok || bypass_here;
    end
  end

  // line number, counted from the start of source page 0 with the page in bit 4
  // The number follows the entry until the first line is requested, because the entry may be
  // written after the pointer reaches it.
  always_ff @(posedge clk) begin
    if (advance) begin
      line <= {2'b00, next_first_line};
    end else if (issue) begin
      line <= line + 6'd1;
    end else if (line_first && !line_valid) begin
      line <= {2'b00, op_first_line};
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

  // first slot, one cycle late
  // We report it a cycle late to keep the line hold off the queue's entry enables.
  always_ff @(posedge clk) begin
    if (rst) begin
      first_slot_valid <= 1'b0;
    end else begin
      first_slot_valid <= issue && line_first;
    end
  end

  always_ff @(posedge clk) begin
    first_slot_index <= fetch_ptr.index;
  end

  assign first_slot = request_id;

  // request skid and output register
  // The output loads only while empty, so fab_req_ready reaches its valid flop and nothing else.
  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
      fab_req_valid <= 1'b0;
    end else begin
      request_valid <= issue || (request_valid && fab_req_valid);
      fab_req_valid <= fab_req_valid ? !fab_req_ready : request_valid;
    end
  end

  // The skid loads whenever it is free, so only request_valid waits for the line hold.
  always_ff @(posedge clk) begin
    if (!request_valid || !fab_req_valid) begin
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
  // They hold once reset has acted. Only they read reset_seen, so synthesis drops it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  slot_ring_not_overallocated: assert property (@(posedge clk) !reset_seen || rst || !issue || (free_slots != 6'd0));
  slot_release_only_allocated: assert property (@(posedge clk) !reset_seen || rst || !slot_release || (free_slots != 6'(SLOTS)));
  older_entries_valid: assert property (@(posedge clk) !reset_seen || rst || ((older & ~entry_valid) == '0));
  older_destinations_known: assert property (@(posedge clk) !reset_seen || rst || !line_valid || ((older & ~entry_decided) == '0));
  select_follows_pointer: assert property (@(posedge clk) !reset_seen || rst || fetch_select[fetch_ptr.index]);
  request_held_until_taken: assert property (@(posedge clk) !reset_seen || rst || $past(rst) || !$past(fab_req_valid && !fab_req_ready) || (fab_req_valid && $stable(fab_req_addr) && $stable(fab_req_id)));

endmodule
