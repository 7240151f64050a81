// Operation queue and the order of everything that follows it
//
// Each operation is written into an entry at the pins in cycle 0 and keeps it until its
// completion record is written, which for an operation with store beats is at last_in_skid.
// We issue two page lookups per operation, page 0 and then page 1, and write each decision
// back into the entry. A miss that still matters squashes every younger lookup, and the
// operation is looked up again from page 0 once the walks are done, so decisions, slots,
// descriptors and records all follow operation order. The engine state (sweep after reset,
// PURGE, HALTED and RESUME) is kept here too.
module xmv_op_queue
  import xmv_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  // operation pins
  input  logic                          op_valid,
  output logic                          op_ready,
  input  logic [5:0]                    op_tag,
  input  logic [63:0]                   op_src_addr,
  input  logic [63:0]                   op_dst_addr,
  input  logic [12:0]                   op_len,
  input  logic [15:0]                   op_src_space,
  input  logic [15:0]                   op_dst_space,
  input  logic [3:0]                    op_src_key,
  input  logic [3:0]                    op_dst_key,

  // register file
  input  logic                          purge_start,
  input  logic                          resume_request,
  output engine_status_t                engine_status,

  // translation units
  output logic                          lookup_page,
  output logic                          src_lookup_valid,
  output logic [7:0]                    src_lookup_index,
  output logic [15:0]                   src_lookup_space,
  output logic [51:0]                   src_lookup_vpn,
  output logic                          dst_lookup_valid,
  output logic [7:0]                    dst_lookup_index,
  output logic [15:0]                   dst_lookup_space,
  output logic [51:0]                   dst_lookup_vpn,
  output logic                          lookup_flush,
  input  logic                          src_result_hit,
  input  logic                          src_result_fault,
  input  logic                          dst_result_hit,
  input  logic                          dst_result_fault,
  output logic                          src_miss_start,
  output logic                          dst_miss_start,
  input  logic                          src_walk_busy,
  input  logic                          dst_walk_busy,
  input  logic                          src_sweep_busy,
  input  logic                          dst_sweep_busy,
  output logic                          sweep_start,

  // key check and priority
  output lookup_slot_t                  check_slot,
  output logic                          decide_valid,
  output lookup_slot_t                  decide_slot,
  output logic                          halted,
  input  decision_t                     decision,

  // fetch unit
  output queue_ptr_t                    head_ptr,
  output queue_ptr_t                    tail_ptr,
  output logic [QUEUE_DEPTH-1:0]        entry_valid,
  output logic [QUEUE_DEPTH-1:0]        entry_pass,
  output logic [QUEUE_DEPTH-1:0]        entry_decided,
  output logic [QUEUE_DEPTH-1:0]        entry_has_beats,
  output logic [QUEUE_DEPTH-1:0][3:0]   entry_src_first_line,
  output logic [QUEUE_DEPTH-1:0][4:0]   entry_src_last_line,
  output logic [QUEUE_DEPTH-1:0][35:0]  entry_src_frame0,
  output logic [QUEUE_DEPTH-1:0][35:0]  entry_src_frame1,
  output logic [QUEUE_DEPTH-1:0][3:0]   entry_dst_first_line,
  output logic [QUEUE_DEPTH-1:0][4:0]   entry_dst_last_line,
  output logic [QUEUE_DEPTH-1:0][35:0]  entry_dst_frame0,
  output logic [QUEUE_DEPTH-1:0][35:0]  entry_dst_frame1,
  input  logic                          first_slot_valid,
  input  queue_index_t                  first_slot_index,
  input  logic [4:0]                    first_slot,

  // completion unit
  output logic                          record_write,
  output logic [5:0]                    record_tag,
  output logic [3:0]                    record_status,
  output logic [63:0]                   record_src_addr,
  output logic [63:0]                   record_dst_addr,
  output logic [12:0]                   record_len,
  output logic [12:0]                   record_nbytes,
  output logic                          record_has_beats,
  input  logic                          record_room,
  input  logic                          beat_record_ready,
  input  logic                          stores_idle,
  input  logic                          drained,

  // datapath
  output logic                          desc_valid,
  output op_desc_t                      desc,
  input  logic                          desc_ready
);

  typedef enum logic [1:0] {
    MODE_SWEEP,
    MODE_RUN,
    MODE_DRAIN
  } mode_t;

  // entry fields
  logic [5:0]                      entry_tag [QUEUE_DEPTH];
  logic [63:0]                     entry_src_addr [QUEUE_DEPTH];
  logic [63:0]                     entry_dst_addr [QUEUE_DEPTH];
  logic [12:0]                     entry_len [QUEUE_DEPTH];
  logic [15:0]                     entry_src_space [QUEUE_DEPTH];
  logic [15:0]                     entry_dst_space [QUEUE_DEPTH];
  logic [3:0]                      entry_src_key [QUEUE_DEPTH];
  logic [3:0]                      entry_dst_key [QUEUE_DEPTH];
  logic [7:0]                      entry_src_index [QUEUE_DEPTH];
  logic [7:0]                      entry_dst_index [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0]          entry_no_lookup;
  logic [3:0]                      entry_status [QUEUE_DEPTH];
  logic [12:0]                     entry_nbytes [QUEUE_DEPTH];
  logic [4:0]                      entry_first_slot [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0]          entry_slot_valid;
  logic [QUEUE_DEPTH-1:0]          op_gated_clk;
  logic [QUEUE_DEPTH-1:0]          page0_gated_clk;
  logic [QUEUE_DEPTH-1:0]          page1_gated_clk;
  logic [QUEUE_DEPTH-1:0]          tail_select;
  logic [QUEUE_DEPTH-1:0]          decision_select;
  logic [QUEUE_DEPTH-1:0]          first_slot_select;

  // engine state
  mode_t                           mode;
  mode_t                           mode_next;
  logic                            purge_busy;
  logic                            purge_pending;
  logic                            purge_accept;
  logic                            sweep_begin;
  logic                            purge_done;
  logic                            resume_pending;
  logic                            resume_effect;
  logic [QUEUE_COUNT_BITS-1:0]     queue_count;
  logic [QUEUE_COUNT_BITS-1:0]     queue_count_next;
  logic                            accept;
  logic                            engine_idle;

  // lookup issue
  queue_ptr_t                      seq_ptr;
  logic [QUEUE_DEPTH-1:0]          seq_select;
  logic [QUEUE_DEPTH-1:0]          seq_next_select;
  logic [QUEUE_DEPTH-1:0]          seq_rewind_select;
  logic                            seq_page;
  logic                            issue;
  logic [63:0]                     seq_src_addr;
  logic [63:0]                     seq_dst_addr;
  logic [12:0]                     seq_len;
  logic [3:0]                      seq_src_key;
  logic [3:0]                      seq_dst_key;
  logic [7:0]                      seq_src_index;
  logic [7:0]                      seq_dst_index;
  logic                            seq_no_lookup;
  logic [7:0]                      page1_src_index;
  logic [7:0]                      page1_dst_index;
  logic                            page1_src_active;
  logic                            page1_dst_active;
  logic                            src_cross;
  logic                            dst_cross;
  lookup_slot_t                    issue_slot;

  // lookup pipeline
  logic                            slot1_valid;
  logic                            slot2_valid;
  logic                            slot3_valid;
  lookup_slot_t                    slot1;
  lookup_slot_t                    slot2;
  lookup_slot_t                    slot3;
  logic                            src_miss;
  logic                            dst_miss;
  logic                            live_miss;

  // head and descriptors
  logic [QUEUE_DEPTH-1:0]          head_select;
  queue_ptr_t                      desc_ptr;
  logic [QUEUE_DEPTH-1:0]          desc_select;
  logic                            head_decided;
  logic                            head_has_beats;
  logic                            desc_present;
  logic                            desc_decided;
  logic                            desc_has_beats;
  logic                            desc_slot_valid;
  logic                            desc_skip;
  logic                            desc_send;
  logic                            desc_gated_clk;
  op_desc_t                        desc_next;

  // engine mode
  assign accept = op_valid && op_ready;
  assign engine_idle = (queue_count == '0) && drained;
  assign resume_effect = resume_pending && engine_idle && !accept;

  // A PURGE taken during the sweep after reset waits for it and then runs its own sweep.
  assign purge_accept = purge_start && !purge_busy;
  assign sweep_begin = (mode == MODE_DRAIN) && (mode_next == MODE_SWEEP);

  always_comb begin
    mode_next = mode;
    case (mode)
      MODE_SWEEP: begin
        if (!src_sweep_busy && !dst_sweep_busy && !sweep_start) begin
          if (purge_pending || purge_accept) begin
            mode_next = MODE_DRAIN;
          end else begin
            mode_next = MODE_RUN;
          end
        end
      end
      MODE_RUN: begin
        if (purge_accept) begin
          mode_next = MODE_DRAIN;
        end
      end
      default: begin
        if ((queue_count == '0) && stores_idle) begin
          mode_next = MODE_SWEEP;
        end
      end
    endcase
  end

  assign queue_count_next = queue_count + QUEUE_COUNT_BITS'(accept) - QUEUE_COUNT_BITS'(record_write);

  always_ff @(posedge clk) begin
    if (rst) begin
      mode <= MODE_SWEEP;
      sweep_start <= 1'b0;
      purge_busy <= 1'b0;
      purge_pending <= 1'b0;
      purge_done <= 1'b0;
      op_ready <= 1'b0;
      queue_count <= '0;
      halted <= 1'b0;
      resume_pending <= 1'b0;
    end else begin
      mode <= mode_next;
      sweep_start <= sweep_begin;
      purge_busy <= purge_accept || (purge_busy && (mode_next != MODE_RUN));
      purge_pending <= (purge_accept || purge_pending) && !sweep_begin;
      purge_done <= (purge_busy && (mode_next == MODE_RUN)) || (purge_done && !purge_accept);
      op_ready <= (mode_next == MODE_RUN) && (queue_count_next != QUEUE_COUNT_BITS'(QUEUE_DEPTH));
      queue_count <= queue_count_next;
      halted <= decision.raise || (halted && !resume_effect);
      resume_pending <= (resume_request && halted) || (resume_pending && !resume_effect);
    end
  end

  assign engine_status.sweep_busy = src_sweep_busy || dst_sweep_busy;
  assign engine_status.halted = halted;
  assign engine_status.resume_pending = resume_pending;
  assign engine_status.purge_busy = purge_busy;
  assign engine_status.purge_done = purge_done;
  assign engine_status.idle = engine_idle;
  assign engine_status.queue_count = 4'(queue_count);

  // entries, written in cycle 0
  always_ff @(posedge clk) begin
    if (rst) begin
      tail_ptr <= '0;
    end else if (accept) begin
      tail_ptr <= queue_ptr_next(tail_ptr);
    end
  end

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic [5:0]  tag;
    logic [63:0] src_addr;
    logic [63:0] dst_addr;
    logic [12:0] len;
    logic [15:0] src_space;
    logic [15:0] dst_space;
    logic [3:0]  src_key;
    logic [3:0]  dst_key;
    logic [7:0]  src_index;
    logic [7:0]  dst_index;
    logic        no_lookup;
    logic [35:0] src_frame0;
    logic [35:0] dst_frame0;
    logic [35:0] src_frame1;
    logic [35:0] dst_frame1;
    logic [4:0]  src_last_line;
    logic [4:0]  dst_last_line;

    assign tail_select[i] = (tail_ptr.index == queue_index_t'(i));
    assign decision_select[i] = (decision.ptr.index == queue_index_t'(i));
    assign first_slot_select[i] = (first_slot_index == queue_index_t'(i));

    xmv_clock_gate u_op_gate (
      .clk         (clk),
      .enable      (accept && tail_select[i]),
      .test_enable (scan_en),
      .gated_clk   (op_gated_clk[i])
    );

    // We take the page-0 set index and the no-lookup flag at the pins, so that cycle 0 only
    // selects them.
    always_ff @(posedge op_gated_clk[i]) begin
      tag <= op_tag;
      src_addr <= op_src_addr;
      dst_addr <= op_dst_addr;
      len <= op_len;
      src_space <= op_src_space;
      dst_space <= op_dst_space;
      src_key <= op_src_key;
      dst_key <= op_dst_key;
      src_index <= op_src_addr[19:12] ^ op_src_space[7:0];
      dst_index <= op_dst_addr[19:12] ^ op_dst_space[7:0];
      no_lookup <= (op_len == 13'd0) || (op_len > 13'd4096);
    end

    assign entry_tag[i] = tag;
    assign entry_src_addr[i] = src_addr;
    assign entry_dst_addr[i] = dst_addr;
    assign entry_len[i] = len;
    assign entry_src_space[i] = src_space;
    assign entry_dst_space[i] = dst_space;
    assign entry_src_key[i] = src_key;
    assign entry_dst_key[i] = dst_key;
    assign entry_src_index[i] = src_index;
    assign entry_dst_index[i] = dst_index;
    assign entry_no_lookup[i] = no_lookup;
    assign entry_src_first_line[i] = src_addr[11:8];
    assign entry_dst_first_line[i] = dst_addr[11:8];

    // decision write-back
    xmv_clock_gate u_page0_gate (
      .clk         (clk),
      .enable      (decision.valid && decision.pass && decision_select[i]),
      .test_enable (scan_en),
      .gated_clk   (page0_gated_clk[i])
    );

    always_ff @(posedge page0_gated_clk[i]) begin
      src_frame0 <= decision.src_frame;
      dst_frame0 <= decision.dst_frame;
    end

    xmv_clock_gate u_page1_gate (
      .clk         (clk),
      .enable      (decision.valid && decision.page && decision_select[i]),
      .test_enable (scan_en),
      .gated_clk   (page1_gated_clk[i])
    );

    always_ff @(posedge page1_gated_clk[i]) begin
      src_frame1 <= decision.src_frame;
      dst_frame1 <= decision.dst_frame;
      src_last_line <= decision.src_last_line;
      dst_last_line <= decision.dst_last_line;
    end

    assign entry_src_frame0[i] = src_frame0;
    assign entry_dst_frame0[i] = dst_frame0;
    assign entry_src_frame1[i] = src_frame1;
    assign entry_dst_frame1[i] = dst_frame1;
    assign entry_src_last_line[i] = src_last_line;
    assign entry_dst_last_line[i] = dst_last_line;

    always_ff @(posedge clk) begin
      if (decision.valid && decision.decided && decision_select[i]) begin
        entry_status[i] <= decision.status;
        entry_nbytes[i] <= decision.nbytes;
      end
      if (first_slot_valid && first_slot_select[i]) begin
        entry_first_slot[i] <= first_slot;
      end
    end

    // entry flags
    always_ff @(posedge clk) begin
      if (rst || (record_write && head_select[i])) begin
        entry_valid[i] <= 1'b0;
        entry_pass[i] <= 1'b0;
        entry_decided[i] <= 1'b0;
        entry_has_beats[i] <= 1'b0;
        entry_slot_valid[i] <= 1'b0;
      end else begin
        if (accept && tail_select[i]) begin
          entry_valid[i] <= 1'b1;
        end
        if (decision.valid && decision_select[i]) begin
          entry_pass[i] <= entry_pass[i] || decision.pass;
          entry_decided[i] <= decision.decided;
          entry_has_beats[i] <= decision.page;
        end
        if (first_slot_valid && first_slot_select[i]) begin
          entry_slot_valid[i] <= 1'b1;
        end
      end
    end
  end

  // lookup issue, page 0 then page 1
  assign issue = !src_walk_busy && !dst_walk_busy && (seq_page || (seq_ptr != tail_ptr));

  always_comb begin
    seq_src_addr = '0;
    seq_dst_addr = '0;
    seq_len = '0;
    seq_src_key = '0;
    seq_dst_key = '0;
    seq_src_index = '0;
    seq_dst_index = '0;
    seq_no_lookup = 1'b0;
    src_lookup_space = '0;
    dst_lookup_space = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      seq_src_addr |= seq_select[i] ? entry_src_addr[i] : '0;
      seq_dst_addr |= seq_select[i] ? entry_dst_addr[i] : '0;
      seq_len |= seq_select[i] ? entry_len[i] : '0;
      seq_src_key |= seq_select[i] ? entry_src_key[i] : '0;
      seq_dst_key |= seq_select[i] ? entry_dst_key[i] : '0;
      seq_src_index |= seq_select[i] ? entry_src_index[i] : '0;
      seq_dst_index |= seq_select[i] ? entry_dst_index[i] : '0;
      seq_no_lookup |= seq_select[i] && entry_no_lookup[i];
      src_lookup_space |= seq_select[i] ? entry_src_space[i] : '0;
      dst_lookup_space |= seq_select[i] ? entry_dst_space[i] : '0;
    end
  end

  assign issue_slot.ptr = seq_ptr;
  assign issue_slot.page = seq_page;
  assign issue_slot.src_offset = seq_src_addr[11:0];
  assign issue_slot.dst_offset = seq_dst_addr[11:0];
  assign issue_slot.len = seq_len;
  assign issue_slot.src_key = seq_src_key;
  assign issue_slot.dst_key = seq_dst_key;
  assign issue_slot.length_error = seq_len[12] && (seq_len[11:0] != 12'd0);
  assign issue_slot.length_zero = (seq_len == 13'd0);
  assign issue_slot.src_active = seq_page ? page1_src_active : (!halted && !seq_no_lookup);
  assign issue_slot.dst_active = seq_page ? page1_dst_active : (!halted && !seq_no_lookup);

  // page-1 lookup, prepared during page 0
  assign src_cross = ({2'b00, seq_src_addr[11:0]} + {1'b0, seq_len}) > 14'd4096;
  assign dst_cross = ({2'b00, seq_dst_addr[11:0]} + {1'b0, seq_len}) > 14'd4096;

  always_ff @(posedge clk) begin
    if (!seq_page) begin
      page1_src_index <= (seq_src_addr[19:12] + 8'd1) ^ src_lookup_space[7:0];
      page1_dst_index <= (seq_dst_addr[19:12] + 8'd1) ^ dst_lookup_space[7:0];
      page1_src_active <= !halted && !seq_no_lookup && src_cross;
      page1_dst_active <= !halted && !seq_no_lookup && dst_cross;
    end
  end

  assign lookup_page = seq_page;
  assign src_lookup_valid = issue && issue_slot.src_active;
  assign src_lookup_index = seq_page ? page1_src_index : seq_src_index;
  assign src_lookup_vpn = seq_src_addr[63:12];
  assign dst_lookup_valid = issue && issue_slot.dst_active;
  assign dst_lookup_index = seq_page ? page1_dst_index : seq_dst_index;
  assign dst_lookup_vpn = seq_dst_addr[63:12];

  // live miss
  // A miss is dropped when an older operation, or page 0 of this one, already takes an
  // exception. A live miss replays the operation from page 0, which also refreshes the
  // page-1 lookup register.
  assign src_miss = slot3.src_active && !src_result_hit && !src_result_fault;
  assign dst_miss = slot3.dst_active && !dst_result_hit && !dst_result_fault;
  assign live_miss = slot3_valid && (src_miss || dst_miss) && !halted && !decision.raise;
  assign src_miss_start = live_miss && src_miss;
  assign dst_miss_start = live_miss && dst_miss;
  assign lookup_flush = live_miss;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_seq_select
    assign seq_rewind_select[i] = (slot3.ptr.index == queue_index_t'(i));
  end

  assign seq_next_select = {seq_select[QUEUE_DEPTH-2:0], seq_select[QUEUE_DEPTH-1]};

  always_ff @(posedge clk) begin
    if (rst) begin
      seq_ptr <= '0;
      seq_select <= QUEUE_DEPTH'(1);
      seq_page <= 1'b0;
    end else if (live_miss) begin
      seq_ptr <= slot3.ptr;
      seq_select <= seq_rewind_select;
      seq_page <= 1'b0;
    end else if (issue) begin
      seq_ptr <= seq_page ? queue_ptr_next(seq_ptr) : seq_ptr;
      seq_select <= seq_page ? seq_next_select : seq_select;
      seq_page <= !seq_page;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot1_valid <= 1'b0;
      slot2_valid <= 1'b0;
      slot3_valid <= 1'b0;
      decide_valid <= 1'b0;
    end else begin
      slot1_valid <= issue && !live_miss;
      slot2_valid <= slot1_valid && !live_miss;
      slot3_valid <= slot2_valid && !live_miss;
      decide_valid <= slot3_valid && !live_miss;
    end
  end

  always_ff @(posedge clk) begin
    slot1 <= issue_slot;
    slot2 <= slot1;
    slot3 <= slot2;
    decide_slot <= slot3;
  end

  assign check_slot = slot3;

  // completion record of the oldest operation
  always_ff @(posedge clk) begin
    if (rst) begin
      head_ptr <= '0;
      head_select <= QUEUE_DEPTH'(1);
    end else if (record_write) begin
      head_ptr <= queue_ptr_next(head_ptr);
      head_select <= {head_select[QUEUE_DEPTH-2:0], head_select[QUEUE_DEPTH-1]};
    end
  end

  always_comb begin
    head_decided = 1'b0;
    head_has_beats = 1'b0;
    record_tag = '0;
    record_status = '0;
    record_src_addr = '0;
    record_dst_addr = '0;
    record_len = '0;
    record_nbytes = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      head_decided |= head_select[i] && entry_decided[i];
      head_has_beats |= head_select[i] && entry_has_beats[i];
      record_tag |= head_select[i] ? entry_tag[i] : '0;
      record_status |= head_select[i] ? entry_status[i] : '0;
      record_src_addr |= head_select[i] ? entry_src_addr[i] : '0;
      record_dst_addr |= head_select[i] ? entry_dst_addr[i] : '0;
      record_len |= head_select[i] ? entry_len[i] : '0;
      record_nbytes |= head_select[i] ? entry_nbytes[i] : '0;
    end
  end

  assign record_has_beats = head_has_beats;
  assign record_write = head_decided && record_room && (!head_has_beats || beat_record_ready);

  // descriptors of operations with store beats
  always_comb begin
    desc_decided = 1'b0;
    desc_has_beats = 1'b0;
    desc_slot_valid = 1'b0;
    desc_next = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      desc_decided |= desc_select[i] && entry_decided[i];
      desc_has_beats |= desc_select[i] && entry_has_beats[i];
      desc_slot_valid |= desc_select[i] && entry_slot_valid[i];
      desc_next.nbytes |= desc_select[i] ? entry_nbytes[i] : '0;
      desc_next.src_offset |= desc_select[i] ? entry_src_addr[i][11:0] : '0;
      desc_next.dst_offset |= desc_select[i] ? entry_dst_addr[i][11:0] : '0;
      desc_next.dst_frame0 |= desc_select[i] ? entry_dst_frame0[i] : '0;
      desc_next.dst_frame1 |= desc_select[i] ? entry_dst_frame1[i] : '0;
      desc_next.first_slot |= desc_select[i] ? entry_first_slot[i] : '0;
    end
  end

  assign desc_present = (desc_ptr != tail_ptr) && desc_decided;
  assign desc_skip = desc_present && !desc_has_beats;
  assign desc_send = desc_present && desc_has_beats && desc_slot_valid && (!desc_valid || desc_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_ptr <= '0;
      desc_select <= QUEUE_DEPTH'(1);
      desc_valid <= 1'b0;
    end else begin
      if (desc_skip || desc_send) begin
        desc_ptr <= queue_ptr_next(desc_ptr);
        desc_select <= {desc_select[QUEUE_DEPTH-2:0], desc_select[QUEUE_DEPTH-1]};
      end
      desc_valid <= desc_send || (desc_valid && !desc_ready);
    end
  end

  xmv_clock_gate u_desc_gate (
    .clk         (clk),
    .enable      (desc_send),
    .test_enable (scan_en),
    .gated_clk   (desc_gated_clk)
  );

  always_ff @(posedge desc_gated_clk) begin
    desc <= desc_next;
  end

  // invariants
  // They hold once reset has acted. Only they read reset_seen, so synthesis drops it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  no_lookup_while_sweeping: assert property (@(posedge clk) !reset_seen || rst || !issue || (!src_sweep_busy && !dst_sweep_busy));
  accept_only_with_room: assert property (@(posedge clk) !reset_seen || rst || !accept || !entry_valid[tail_ptr.index]);
  decided_only_when_valid: assert property (@(posedge clk) !reset_seen || rst || ((entry_decided & ~entry_valid) == '0));
  decision_on_live_entry: assert property (@(posedge clk) !reset_seen || rst || !decision.valid || (entry_valid[decision.ptr.index] && !entry_decided[decision.ptr.index]));
  record_after_descriptor: assert property (@(posedge clk) !reset_seen || rst || !record_write || (desc_ptr != head_ptr) || desc_skip);
  selects_follow_pointers: assert property (@(posedge clk) !reset_seen || rst || (seq_select[seq_ptr.index] && head_select[head_ptr.index] && desc_select[desc_ptr.index]));

endmodule
