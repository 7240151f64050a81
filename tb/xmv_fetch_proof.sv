// Proof harness: two mutants of the fetch path, each against the real design
module xmv_fetch_proof
  import xmv_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,

  // operation pins
  input  logic                         op_valid,
  input  logic [5:0]                   op_tag,
  input  logic [63:0]                  op_src_addr,
  input  logic [63:0]                  op_dst_addr,
  input  logic [12:0]                  op_len,
  input  logic [15:0]                  op_src_space,
  input  logic [15:0]                  op_dst_space,
  input  logic [3:0]                   op_src_key,
  input  logic [3:0]                   op_dst_key,

  // register file
  input  logic                         purge_start,
  input  logic                         resume_request,

  // translation units and key check
  input  logic                         src_result_hit,
  input  logic                         src_result_fault,
  input  logic                         dst_result_hit,
  input  logic                         dst_result_fault,
  input  logic                         src_refill_valid,
  input  logic                         dst_refill_valid,
  input  logic                         src_sweep_busy,
  input  logic                         dst_sweep_busy,
  input  logic                         src_translation_fault,
  input  logic                         src_protection_fault,
  input  logic                         dst_translation_fault,
  input  logic                         dst_protection_fault,
  input  logic [35:0]                  src_page_frame,
  input  logic [35:0]                  dst_page_frame,

  // completion unit, store port and line buffer
  input  logic                         record_room,
  input  logic                         beat_record_ready,
  input  logic                         stores_idle,
  input  logic                         drained,
  input  logic                         desc_ready,
  input  logic                         slot_release,
  input  logic [HOLD_BEATS-1:0]        hold_valid,
  input  line_addr_t [HOLD_BEATS-1:0]  hold_line,

  // fabric
  input  logic                         fab_req_ready
);

  queue_ptr_t                    head_ptr;
  queue_ptr_t                    tail_ptr;
  logic [QUEUE_DEPTH-1:0]        entry_valid;
  logic [QUEUE_DEPTH-1:0]        entry_pass;
  logic [QUEUE_DEPTH-1:0]        entry_decided;
  logic [QUEUE_DEPTH-1:0]        entry_has_beats;
  logic [QUEUE_DEPTH-1:0][3:0]   entry_src_first_line;
  logic [QUEUE_DEPTH-1:0][4:0]   entry_src_last_line;
  logic [QUEUE_DEPTH-1:0][35:0]  entry_src_frame0;
  logic [QUEUE_DEPTH-1:0][35:0]  entry_src_frame1;
  logic [QUEUE_DEPTH-1:0][3:0]   entry_dst_first_line;
  logic [QUEUE_DEPTH-1:0][4:0]   entry_dst_last_line;
  logic [QUEUE_DEPTH-1:0][35:0]  entry_dst_frame0;
  logic [QUEUE_DEPTH-1:0][35:0]  entry_dst_frame1;
  logic                          first_slot_valid;
  queue_index_t                  first_slot_index;
  logic [4:0]                    first_slot;
  lookup_slot_t                  decide_slot;
  logic                          decide_valid;
  logic                          halted;
  decision_t                     decision;
  logic                          src_miss_start;
  logic                          dst_miss_start;
  logic                          src_walk_busy;
  logic                          dst_walk_busy;

  // Walk state of the two translation units, copied from xmv_xlate, whose macros stay out.
  // A free walk_busy would let page 1 of an operation issue later than the cycle after its
  // page 0, which xmv never does.
  always_ff @(posedge clk) begin
    if (rst) begin
      src_walk_busy <= 1'b0;
      dst_walk_busy <= 1'b0;
    end else begin
      src_walk_busy <= src_miss_start || (src_walk_busy && !src_refill_valid);
      dst_walk_busy <= dst_miss_start || (dst_walk_busy && !dst_refill_valid);
    end
  end

  // Every input that the rest of xmv drives is free, and scan_en is tied low for the
  // functional mode.
  xmv_op_queue u_op_queue (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (1'b0),
    .op_valid             (op_valid),
    .op_ready             (),
    .op_tag               (op_tag),
    .op_src_addr          (op_src_addr),
    .op_dst_addr          (op_dst_addr),
    .op_len               (op_len),
    .op_src_space         (op_src_space),
    .op_dst_space         (op_dst_space),
    .op_src_key           (op_src_key),
    .op_dst_key           (op_dst_key),
    .purge_start          (purge_start),
    .resume_request       (resume_request),
    .engine_status        (),
    .lookup_page          (),
    .src_lookup_valid     (),
    .src_lookup_index     (),
    .src_lookup_space     (),
    .src_lookup_vpn       (),
    .dst_lookup_valid     (),
    .dst_lookup_index     (),
    .dst_lookup_space     (),
    .dst_lookup_vpn       (),
    .lookup_flush         (),
    .src_result_hit       (src_result_hit),
    .src_result_fault     (src_result_fault),
    .dst_result_hit       (dst_result_hit),
    .dst_result_fault     (dst_result_fault),
    .src_miss_start       (src_miss_start),
    .dst_miss_start       (dst_miss_start),
    .src_walk_busy        (src_walk_busy),
    .dst_walk_busy        (dst_walk_busy),
    .src_sweep_busy       (src_sweep_busy),
    .dst_sweep_busy       (dst_sweep_busy),
    .sweep_start          (),
    .check_slot           (),
    .decide_valid         (decide_valid),
    .decide_slot          (decide_slot),
    .halted               (halted),
    .decision             (decision),
    .head_ptr             (head_ptr),
    .tail_ptr             (tail_ptr),
    .entry_valid          (entry_valid),
    .entry_pass           (entry_pass),
    .entry_decided        (entry_decided),
    .entry_has_beats      (entry_has_beats),
    .entry_src_first_line (entry_src_first_line),
    .entry_src_last_line  (entry_src_last_line),
    .entry_src_frame0     (entry_src_frame0),
    .entry_src_frame1     (entry_src_frame1),
    .entry_dst_first_line (entry_dst_first_line),
    .entry_dst_last_line  (entry_dst_last_line),
    .entry_dst_frame0     (entry_dst_frame0),
    .entry_dst_frame1     (entry_dst_frame1),
    .first_slot_valid     (first_slot_valid),
    .first_slot_index     (first_slot_index),
    .first_slot           (first_slot),
    .record_write         (),
    .record_tag           (),
    .record_status        (),
    .record_src_addr      (),
    .record_dst_addr      (),
    .record_len           (),
    .record_nbytes        (),
    .record_has_beats     (),
    .record_room          (record_room),
    .beat_record_ready    (beat_record_ready),
    .stores_idle          (stores_idle),
    .drained              (drained),
    .desc_valid           (),
    .desc                 (),
    .desc_ready           (desc_ready)
  );

  xmv_fault_priority u_fault_priority (
    .clk                   (clk),
    .rst                   (rst),
    .slot_valid            (decide_valid),
    .slot                  (decide_slot),
    .src_translation_fault (src_translation_fault),
    .src_protection_fault  (src_protection_fault),
    .dst_translation_fault (dst_translation_fault),
    .dst_protection_fault  (dst_protection_fault),
    .src_page_frame        (src_page_frame),
    .dst_page_frame        (dst_page_frame),
    .halted                (halted),
    .decision              (decision)
  );

  xmv_fetch u_fetch (
    .clk                  (clk),
    .rst                  (rst),
    .head_ptr             (head_ptr),
    .tail_ptr             (tail_ptr),
    .entry_valid          (entry_valid),
    .entry_pass           (entry_pass),
    .entry_decided        (entry_decided),
    .entry_has_beats      (entry_has_beats),
    .entry_src_first_line (entry_src_first_line),
    .entry_src_last_line  (entry_src_last_line),
    .entry_src_frame0     (entry_src_frame0),
    .entry_src_frame1     (entry_src_frame1),
    .entry_dst_first_line (entry_dst_first_line),
    .entry_dst_last_line  (entry_dst_last_line),
    .entry_dst_frame0     (entry_dst_frame0),
    .entry_dst_frame1     (entry_dst_frame1),
    .decision             (decision),
    .first_slot_valid     (first_slot_valid),
    .first_slot_index     (first_slot_index),
    .first_slot           (first_slot),
    .slot_release         (slot_release),
    .hold_valid           (hold_valid),
    .hold_line            (hold_line),
    .fab_req_valid        (),
    .fab_req_ready        (fab_req_ready),
    .fab_req_id           (),
    .fab_req_addr         (),
    .event_line           ()
  );

  // advance of the mutant
  logic advance_without_line_first;

  assign advance_without_line_first = u_fetch.present && u_fetch.op_decided && !u_fetch.line_valid
                                      && (!u_fetch.op_has_beats || (u_fetch.line > {1'b0, u_fetch.op_last_line}));

  // entry_pass of the mutant that sets it on every decision
  logic [QUEUE_DEPTH-1:0] pass_on_decision;
  logic                   op_pass_on_decision;
  logic                   next_ok_on_decision;

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (rst || (u_op_queue.record_write && u_op_queue.head_select[i])) begin
        pass_on_decision[i] <= 1'b0;
      end else if (decision.valid && u_op_queue.decision_select[i]) begin
        pass_on_decision[i] <= 1'b1;
      end
    end
  end

  assign op_pass_on_decision = |(u_fetch.fetch_select & pass_on_decision);
  assign next_ok_on_decision = u_fetch.present
                               && (u_fetch.line_first ? op_pass_on_decision
                                                      : (u_fetch.op_decided && (u_fetch.line <= {1'b0, u_fetch.op_last_line})));

  // The start state is free and rst is high in the first cycle. Every assertion holds from
  // the second cycle on, and those ahead of advance_unchanged are the invariants that let
  // the induction close.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      reset_first: assume (rst);
    end
  end

  // queue positions
  function automatic int unsigned distance(queue_ptr_t from, queue_ptr_t to);
    return (from.phase != to.phase ? QUEUE_DEPTH : 0) + int'(to.index) - int'(from.index);
  endfunction

  function automatic logic in_range(queue_ptr_t ptr, queue_ptr_t from, queue_ptr_t to);
    return distance(from, ptr) < distance(from, to);
  endfunction

  queue_ptr_t   seq_ptr;
  queue_ptr_t   fetch_ptr;
  lookup_slot_t stage_slot [4];
  logic [3:0]   stage_valid;

  assign seq_ptr = u_op_queue.seq_ptr;
  assign fetch_ptr = u_fetch.fetch_ptr;
  assign stage_slot[0] = u_op_queue.slot1;
  assign stage_slot[1] = u_op_queue.slot2;
  assign stage_slot[2] = u_op_queue.slot3;
  assign stage_slot[3] = decide_slot;
  assign stage_valid = {decide_valid, u_op_queue.slot3_valid, u_op_queue.slot2_valid, u_op_queue.slot1_valid};

  // pointers, selects and the entry count
  always_comb begin
    if (started) begin
      seq_select_follows: assert (u_op_queue.seq_select == QUEUE_DEPTH'(1) << seq_ptr.index);
      head_select_follows: assert (u_op_queue.head_select == QUEUE_DEPTH'(1) << head_ptr.index);
      fetch_select_follows: assert (u_fetch.fetch_select == QUEUE_DEPTH'(1) << fetch_ptr.index);
      count_follows: assert (distance(head_ptr, tail_ptr) <= QUEUE_DEPTH
                             && u_op_queue.queue_count == distance(head_ptr, tail_ptr));
      ready_only_with_room: assert (!u_op_queue.op_ready || u_op_queue.queue_count != QUEUE_DEPTH);
      seq_within_queue: assert (distance(head_ptr, seq_ptr) <= distance(head_ptr, tail_ptr));
    end
  end

  // entries
  queue_ptr_t entry_position [QUEUE_DEPTH];

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    assign entry_position[i].phase = (queue_index_t'(i) < head_ptr.index) ? !head_ptr.phase : head_ptr.phase;
    assign entry_position[i].index = queue_index_t'(i);

    always_comb begin
      if (started) begin
        valid_between_head_and_tail: assert (entry_valid[i] == in_range(entry_position[i], head_ptr, tail_ptr));
        decided_only_valid: assert (!entry_decided[i] || entry_valid[i]);
        beats_only_decided: assert (!entry_has_beats[i] || entry_decided[i]);
        no_lookup_follows_length: assert (!entry_valid[i]
                                          || (u_op_queue.entry_no_lookup[i]
                                              == ((u_op_queue.entry_len[i] == 13'd0) || (u_op_queue.entry_len[i] > 13'd4096))));
        undecided_from_seq: assert (!in_range(entry_position[i], seq_ptr, tail_ptr) || !entry_decided[i]);
        last_line_not_below_first: assert (!(entry_decided[i] && entry_has_beats[i])
                                           || (entry_src_last_line[i] >= {1'b0, entry_src_first_line[i]}));
        pass_differs_once_ended: assert (pass_on_decision[i]
                                         == (entry_pass[i] || (entry_decided[i] && !entry_has_beats[i])));
      end
    end

    // Decisions follow operation order, so the decided entries are the oldest ones.
    for (genvar j = 0; j < QUEUE_DEPTH; j++) begin : g_older
      always_comb begin
        if (started && entry_decided[i] && distance(head_ptr, entry_position[j]) < distance(head_ptr, entry_position[i])) begin
          decided_in_order: assert (entry_decided[j]);
        end
      end
    end
  end

  // an entry that a valid stage from FIRST on looks up
  function automatic logic staged(queue_ptr_t ptr, int first, logic [3:0] valid, lookup_slot_t slot [4]);
    logic found;
    found = 1'b0;
    for (int k = first; k < 4; k++) begin
      found |= valid[k] && (slot[k].ptr == ptr);
    end
    return found;
  endfunction

  // lookup pipeline
  always_comb begin
    if (started) begin
      page1_follows_page0: assert (!u_op_queue.seq_page
                                   || (stage_valid[0] && !stage_slot[0].page && stage_slot[0].ptr == seq_ptr
                                       && !src_walk_busy && !dst_walk_busy));
      page1_lookup_only_with_length: assert (!u_op_queue.seq_page
                                             || !u_op_queue.entry_no_lookup[seq_ptr.index]
                                             || (!u_op_queue.page1_src_active && !u_op_queue.page1_dst_active));
    end
  end

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_before_seq
    always_comb begin
      if (started && distance(head_ptr, entry_position[i]) < distance(head_ptr, seq_ptr)) begin
        decided_or_staged_before_seq: assert (entry_decided[i] || staged(entry_position[i], 0, stage_valid, stage_slot));
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_stage
    queue_index_t index;

    assign index = stage_slot[k].ptr.index;

    always_comb begin
      if (started && stage_valid[k]) begin
        stage_on_queued_entry: assert (in_range(stage_slot[k].ptr, head_ptr, tail_ptr));
        stage_before_seq: assert ((distance(head_ptr, stage_slot[k].ptr) < distance(head_ptr, seq_ptr))
                                  || (k == 0 && !stage_slot[k].page && u_op_queue.seq_page && stage_slot[k].ptr == seq_ptr));
        stage_matches_entry: assert (stage_slot[k].src_offset == u_op_queue.entry_src_addr[index][11:0]
                                     && stage_slot[k].dst_offset == u_op_queue.entry_dst_addr[index][11:0]
                                     && stage_slot[k].len == u_op_queue.entry_len[index]
                                     && stage_slot[k].length_zero == (stage_slot[k].len == 13'd0)
                                     && stage_slot[k].length_error == (stage_slot[k].len[12] && (stage_slot[k].len[11:0] != 12'd0)));
        stage_lookup_only_with_length: assert (!(stage_slot[k].length_zero || stage_slot[k].length_error)
                                               || (!stage_slot[k].src_active && !stage_slot[k].dst_active));
        if (k < 3 || !stage_slot[k].page) begin
          stage_undecided: assert (!entry_decided[index]);
        end
        if (k < 3 && stage_slot[k].page) begin
          stage_page0_ahead: assert (stage_valid[k + 1] && !stage_slot[k + 1].page
                                     && stage_slot[k + 1].ptr == stage_slot[k].ptr);
        end
        if (k > 0 && !stage_slot[k].page) begin
          stage_page1_behind: assert (stage_valid[k - 1] && stage_slot[k - 1].page
                                      && stage_slot[k - 1].ptr == stage_slot[k].ptr);
        end
        if (k == 0 && !stage_slot[k].page) begin
          stage_page1_next: assert (u_op_queue.seq_page && seq_ptr == stage_slot[k].ptr);
        end
        if (k == 3 && stage_slot[k].page) begin
          decide_page0_passed: assert (u_fault_priority.page0_passed == !entry_decided[index]);
          decide_length_known: assert (!u_fault_priority.page0_passed
                                       || (!stage_slot[k].length_zero && !stage_slot[k].length_error));
        end
      end
    end

    // An operation holds at most two neighbouring stages, page 0 ahead of page 1.
    for (genvar j = 0; j < k; j++) begin : g_younger
      always_comb begin
        if (started && stage_valid[k] && stage_valid[j]) begin
          stages_in_order: assert ((distance(head_ptr, stage_slot[k].ptr) < distance(head_ptr, stage_slot[j].ptr))
                                   || (stage_slot[k].ptr == stage_slot[j].ptr && j == k - 1
                                       && !stage_slot[k].page && stage_slot[j].page));
        end
      end
    end

    for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_before_stage
      always_comb begin
        if (started && stage_valid[k] && distance(head_ptr, entry_position[i]) < distance(head_ptr, stage_slot[k].ptr)) begin
          decided_or_staged_before_stage: assert (entry_decided[i] || staged(entry_position[i], k + 1, stage_valid, stage_slot));
        end
      end
    end
  end

  // fetch unit
  always_comb begin
    if (started) begin
      line_follows_entry: assert (!(u_fetch.line_first && !u_fetch.line_valid && u_fetch.present && u_fetch.op_decided)
                                  || (u_fetch.line == {2'b00, u_fetch.op_first_line}));
      advance_unchanged: assert (advance_without_line_first == u_fetch.advance);
      // line_valid takes next_ok only in a cycle without advance and with no line waiting
      pass_unchanged: assert (u_fetch.advance || u_fetch.line_valid || (next_ok_on_decision == u_fetch.next_ok));
    end
  end

  // the state in which only the !line_first term holds the pointer
  always_comb begin
    if (started) begin
      decided_line0_waiting: cover (u_fetch.present && u_fetch.op_decided && !u_fetch.line_valid
                                    && u_fetch.op_has_beats && u_fetch.line_first);
    end
  end

  // an ended operation at the fetch pointer, where only the mutant's flag is set
  always_comb begin
    if (started) begin
      ended_with_pass_flag: cover (u_fetch.present && !u_fetch.line_valid && u_fetch.line_first
                                   && op_pass_on_decision && !u_fetch.op_pass);
    end
  end

endmodule
