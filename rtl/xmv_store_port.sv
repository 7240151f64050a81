// Store port: destination beat sequencer, output skid and store output register
//
// Each operation record from control is turned into a plan when it is taken, and the sequencer then
// walks the plan one destination beat at a time: the source beats that the line buffer must read,
// the rotate amount, the byte range and the real store address. Merged beats enter the output
// register, or the six-entry output skid behind it while st_ready is low; a read is issued only
// with a free place for its beat (a credit), so the pipeline behind the skid never has to stop.
module xmv_store_port
  import xmv_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           scan_en,

  // operations from control
  input  logic                           desc_valid,
  input  op_desc_t                       desc,
  output logic                           desc_ready,

  // line buffer requests
  input  logic [5:0]                     release_count,
  output logic                           request_valid,
  output logic [8:0]                     request_low_beat,
  output logic [8:0]                     request_high_beat,
  output logic                           request_read_low,
  output logic                           request_read_high,
  output logic                           request_shift,
  output logic [1:0]                     request_done_lines,
  output beat_info_t                     request_info,
  input  logic                           request_take,
  input  logic                           beat_issue,
  output logic                           output_credit,

  // merged beats
  input  logic                           beat_valid,
  input  logic [255:0]                   beat_data,
  input  logic [31:0]                    beat_mask,
  input  logic [47:5]                    beat_address,
  input  logic                           beat_last,

  // store
  output logic                           st_valid,
  input  logic                           st_ready,
  output logic [47:5]                    st_addr,
  output logic [255:0]                   st_data,
  output logic [31:0]                    st_mask,

  // completion and fetch hold
  input  logic                           cpl_room,
  output logic                           last_in_skid,
  output logic                           last_accepted,
  output logic                           beat_accepted,
  output logic [HOLD_BEATS-1:0]          hold_valid,
  output logic [HOLD_BEATS-1:0][47:8]    hold_line
);

  localparam int SKID_ENTRIES = HOLD_BEATS - 1;

  // operation plan
  // Window beats are {line, beat} positions in the line buffer ring, with one more line bit than the
  // slot number so that the line buffer can tell a slot's new line from its previous one.
  typedef struct packed {
    logic [8:0]  low_beat;
    logic [8:0]  high_beat;
    logic        read_low;
    logic        read_high;
    logic [1:0]  done_lines;
    logic [4:0]  rotate;
    logic [4:0]  first_byte;
    logic [4:0]  first_last_byte;
    logic [4:0]  last_byte;
    logic        last_high;
    logic [7:0]  beats;
    logic [7:0]  dest_beat;
    logic [35:0] frame0;
    logic [35:0] frame1;
  } plan_t;

  plan_t       new_plan;
  logic        borrow;
  logic [5:0]  first_line;
  logic [8:0]  window_start;
  logic [12:0] end_byte;
  logic [5:0]  first_sum;
  logic [5:0]  last_sum;
  logic        single;

  always_comb begin
    new_plan.rotate = desc.src_offset[4:0] - desc.dst_offset[4:0];
    borrow = desc.src_offset[4:0] < desc.dst_offset[4:0];
    first_line = release_count + {1'b0, desc.first_slot - release_count[4:0]};
    window_start = {first_line, desc.src_offset[7:5]};
    new_plan.low_beat = window_start - 9'(borrow);
    new_plan.high_beat = window_start + 9'(!borrow);
    end_byte = 13'(desc.dst_offset[4:0]) + desc.nbytes - 13'd1;
    new_plan.beats = end_byte[12:5];
    new_plan.last_byte = end_byte[4:0];
    new_plan.first_byte = desc.dst_offset[4:0];
    first_sum = 6'(desc.dst_offset[4:0]) + 6'(new_plan.rotate);
    last_sum = 6'(end_byte[4:0]) + 6'(new_plan.rotate);
    new_plan.last_high = last_sum[5];
    single = new_plan.beats == 8'd0;
    new_plan.read_low = !first_sum[5];
    new_plan.read_high = single ? new_plan.last_high : new_plan.rotate != 5'd0;
    new_plan.first_last_byte = single ? new_plan.last_byte : 5'd31;
    if (single) begin
      new_plan.done_lines = 2'd1 + 2'(new_plan.read_low && new_plan.read_high && new_plan.low_beat[2:0] == 3'd7);
    end else begin
      new_plan.done_lines = 2'(new_plan.read_low && new_plan.low_beat[2:0] == 3'd7);
    end
    new_plan.dest_beat = {1'b0, desc.dst_offset[11:5]};
    new_plan.frame0 = desc.dst_frame0;
    new_plan.frame1 = desc.dst_frame1;
  end

  // plan queue, two entries
  plan_t [1:0] plans;
  logic        plan_head;
  logic        plan_tail;
  logic [1:0]  plan_count;
  logic [1:0]  plan_count_next;
  logic        plan_push;
  logic        plan_pop;
  plan_t       head_plan;

  assign plan_push = desc_valid && desc_ready;
  assign head_plan = plans[plan_head];
  assign plan_count_next = plan_count + 2'(plan_push) - 2'(plan_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      plan_head <= 1'b0;
      plan_tail <= 1'b0;
      plan_count <= 2'd0;
      desc_ready <= 1'b0;
    end else begin
      plan_head <= plan_head ^ plan_pop;
      plan_tail <= plan_tail ^ plan_push;
      plan_count <= plan_count_next;
      desc_ready <= plan_count_next != 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (plan_push) begin
      plans[plan_tail] <= new_plan;
    end
  end

  // beat sequencer
  logic [7:0]  beats_left;
  logic [7:0]  dest_beat;
  logic [4:0]  last_byte;
  logic        last_high;
  logic [35:0] frame0;
  logic [35:0] frame1;
  logic        advance;
  logic        step;
  logic        start;
  logic        step_last;
  logic [7:0]  step_dest_beat;
  logic [8:0]  step_low_beat;
  logic [8:0]  step_high_beat;
  logic        rotated;
  logic        step_read_high;
  logic [1:0]  step_done_lines;

  assign advance = !request_valid || request_take;
  assign step = advance && request_valid && !request_info.last;
  assign start = advance && !step && plan_count != 2'd0;
  assign plan_pop = start;

  assign step_last = beats_left == 8'd1;
  assign step_dest_beat = dest_beat + 8'd1;
  assign step_low_beat = request_low_beat + 9'd1;
  assign step_high_beat = request_high_beat + 9'd1;
  assign rotated = request_info.rotate != 5'd0;
  assign step_read_high = rotated && (!step_last || last_high);

  always_comb begin
    if (step_last) begin
      step_done_lines = 2'd1 + 2'(step_read_high && step_high_beat[2:0] == 3'd0);
    end else begin
      step_done_lines = 2'(step_low_beat[2:0] == 3'd7);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end else if (advance) begin
      request_valid <= step || start;
    end
  end

  // The request register is not clock gated, because the take decision arrives late in the cycle
  // and a gate would be clocked about 200 ps ahead of its flops. Whether it loads the next beat or
  // a new plan is known from flops.
  logic stepping;

  assign stepping = request_valid && !request_info.last;

  always_ff @(posedge clk) begin
    if (step || start) begin
      if (stepping) begin
        request_low_beat <= step_low_beat;
        request_high_beat <= step_high_beat;
        request_read_low <= !rotated;
        request_read_high <= step_read_high;
        request_shift <= rotated;
        request_done_lines <= step_done_lines;
        request_info.address <= {step_dest_beat[7] ? frame1 : frame0, step_dest_beat[6:0]};
        request_info.first_byte <= 5'd0;
        request_info.last_byte <= step_last ? last_byte : 5'd31;
        request_info.last <= step_last;
        beats_left <= beats_left - 8'd1;
        dest_beat <= step_dest_beat;
      end else begin
        request_low_beat <= head_plan.low_beat;
        request_high_beat <= head_plan.high_beat;
        request_read_low <= head_plan.read_low;
        request_read_high <= head_plan.read_high;
        request_shift <= 1'b0;
        request_done_lines <= head_plan.done_lines;
        request_info.address <= {head_plan.frame0, head_plan.dest_beat[6:0]};
        request_info.rotate <= head_plan.rotate;
        request_info.first_byte <= head_plan.first_byte;
        request_info.last_byte <= head_plan.first_last_byte;
        request_info.last <= head_plan.beats == 8'd0;
        beats_left <= head_plan.beats;
        dest_beat <= head_plan.dest_beat;
        last_byte <= head_plan.last_byte;
        last_high <= head_plan.last_high;
        frame0 <= head_plan.frame0;
        frame1 <= head_plan.frame1;
      end
    end
  end

  // output credits
  // A beat holds its credit from its read until the cycle after st_ready takes it. The loop is
  // seven cycles long, so seven places (register and skid) let beats stream one per cycle.
  logic [2:0] outstanding;
  logic [2:0] outstanding_next;

  assign outstanding_next = outstanding + 3'(beat_issue) - 3'(beat_accepted);

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= 3'd0;
      output_credit <= 1'b1;
    end else begin
      outstanding <= outstanding_next;
      output_credit <= outstanding_next < 3'(HOLD_BEATS);
    end
  end

  // assertions wait for the first reset, because flops start with any value in simulation
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !rst) begin
      issue_with_credit: assert (!(beat_issue && !output_credit))
        else $error("store port beat issued without an output credit");
    end
  end

  // output skid
  // Every merged beat is written into the ring at the write pointer, whether or not the output
  // register takes it at once, so that no skid register waits on st_ready. The ring's state
  // follows the output register one cycle late: a load that st_ready allowed is seen through the
  // registered acceptance, and the read pointer and valid flags are corrected by it.
  logic [SKID_ENTRIES-1:0]        write_select;
  logic [SKID_ENTRIES-1:0]        read_select;
  logic [SKID_ENTRIES-1:0]        waiting;
  logic                           had_candidate;
  logic                           accepted;
  logic                           advanced;
  logic [SKID_ENTRIES-1:0]        head_select;
  logic [SKID_ENTRIES-1:0]        entry_valid;
  logic [SKID_ENTRIES-1:0][47:5]  entry_address;
  logic [SKID_ENTRIES-1:0][255:0] entry_data;
  logic [SKID_ENTRIES-1:0][31:0]  entry_mask;
  logic [SKID_ENTRIES-1:0]        entry_last;
  logic                           head_valid;
  logic                           candidate_valid;
  logic                           candidate_last;
  logic [47:5]                    candidate_address;
  logic [255:0]                   candidate_data;
  logic [31:0]                    candidate_mask;
  logic                           output_full;
  logic                           free_load;
  logic                           ready_load;
  logic                           bypass;
  logic [SKID_ENTRIES-1:0]        entry_set;
  logic [SKID_ENTRIES-1:0]        entry_clear;

  assign advanced = accepted && had_candidate;
  assign head_select = advanced ? {read_select[SKID_ENTRIES-2:0], read_select[SKID_ENTRIES-1]}
                                : read_select;
  assign entry_valid = waiting & ~(advanced ? read_select : '0);
  assign head_valid = |(entry_valid & head_select);
  assign candidate_valid = head_valid || beat_valid;

  always_comb begin
    candidate_last = 1'b0;
    candidate_address = '0;
    candidate_data = '0;
    candidate_mask = '0;
    for (int e = 0; e < SKID_ENTRIES; e++) begin
      candidate_last |= head_select[e] && entry_last[e];
      candidate_address |= head_select[e] ? entry_address[e] : '0;
      candidate_data |= head_select[e] ? entry_data[e] : '0;
      candidate_mask |= head_select[e] ? entry_mask[e] : '0;
    end
    if (!head_valid) begin
      candidate_last = beat_last;
      candidate_address = beat_address;
      candidate_data = beat_data;
      candidate_mask = beat_mask;
    end
  end

  // loads of the output register: into an empty register, or behind an accepted beat
  assign free_load = !output_full && candidate_valid;
  assign ready_load = st_valid && candidate_valid;
  assign bypass = free_load && !head_valid;
  assign entry_set = (beat_valid && !bypass) ? write_select : '0;
  assign entry_clear = (free_load && head_valid) ? head_select : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_select <= SKID_ENTRIES'(1);
      read_select <= SKID_ENTRIES'(1);
      waiting <= '0;
      had_candidate <= 1'b0;
    end else begin
      if (beat_valid) begin
        write_select <= {write_select[SKID_ENTRIES-2:0], write_select[SKID_ENTRIES-1]};
      end
      read_select <= free_load ? {head_select[SKID_ENTRIES-2:0], head_select[SKID_ENTRIES-1]}
                               : head_select;
      waiting <= (entry_valid & ~entry_clear) | entry_set;
      had_candidate <= candidate_valid;
    end
  end

  for (genvar e = 0; e < SKID_ENTRIES; e++) begin : g_entry
    logic         entry_clk;
    logic [47:5]  address;
    logic [255:0] data;
    logic [31:0]  mask;
    logic         last;

    xmv_clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_valid && write_select[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      address <= beat_address;
      data <= beat_data;
      mask <= beat_mask;
      last <= beat_last;
    end

    assign entry_address[e] = address;
    assign entry_data[e] = data;
    assign entry_mask[e] = mask;
    assign entry_last[e] = last;
  end

  // With seven credits a beat never arrives while all six entries still wait for the register.
  always_ff @(posedge clk) begin
    if (reset_seen && !rst) begin
      skid_never_overflows: assert (!(beat_valid && &entry_valid))
        else $error("store port output skid overflow");
      skid_select_one_hot: assert ($onehot(write_select) && $onehot(read_select))
        else $error("store port output skid pointers not one-hot");
    end
  end

  // store output register
  // An operation's last beat may wait here with st_valid low until a completion record is free,
  // so that the register still counts as one of the seven places. The output and state registers
  // are not clock gated, because st_ready arrives late in the cycle and a gate would be clocked
  // about 200 ps ahead of its flops. Their enables go to the hold multiplexers instead.
  logic output_enable;
  logic state_enable;

  assign output_enable = free_load || rst || (ready_load && st_ready);
  assign state_enable = st_ready || !st_valid;

  // The register's next value is formed twice, once for st_ready high and once for low, so that
  // st_ready only selects between them. Merged into one enable, they put three gates between the
  // pin and the 331 hold multiplexers. Synthesis folds a plain select back into that enable, so
  // the select is written as an exclusive-or and both values are kept.
  localparam int OUTPUT_BITS = 43 + 256 + 32;

  (* keep *) logic [OUTPUT_BITS-1:0] next_if_ready;
  (* keep *) logic [OUTPUT_BITS-1:0] next_if_stalled;

  assign next_if_ready = (free_load || rst || ready_load) ? {candidate_address, candidate_data, candidate_mask}
                                                          : {st_addr, st_data, st_mask};
  assign next_if_stalled = (free_load || rst) ? {candidate_address, candidate_data, candidate_mask}
                                              : {st_addr, st_data, st_mask};

  always_ff @(posedge clk) begin
    {st_addr, st_data, st_mask} <= next_if_stalled ^ ({OUTPUT_BITS{st_ready}} & (next_if_ready ^ next_if_stalled));
  end

  logic st_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      st_last <= 1'b0;
    end else if (output_enable) begin
      st_last <= candidate_last;
    end
  end

  // When the state register loads with a valid beat held, that beat has been accepted, so the
  // register either takes the candidate or empties. Otherwise it may take a candidate or admit its
  // waiting last beat.
  logic load;
  logic admit;

  assign load = candidate_valid && (st_valid || !output_full);
  assign admit = load ? (!candidate_last || cpl_room) : (output_full && !st_valid && cpl_room);

  always_ff @(posedge clk) begin
    if (rst) begin
      output_full <= 1'b0;
      st_valid <= 1'b0;
    end else if (state_enable) begin
      output_full <= load || (output_full && !st_valid);
      st_valid <= admit;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      accepted <= 1'b0;
    end else begin
      accepted <= st_valid && st_ready;
    end
  end

  // events for control, from the registered acceptance
  // A beat is new at st_* when st_valid rose or the previous beat was accepted.
  logic presented;
  logic presented_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      presented <= 1'b0;
      presented_last <= 1'b0;
    end else begin
      presented <= st_valid;
      presented_last <= st_valid && st_last;
    end
  end

  assign beat_accepted = accepted;
  assign last_accepted = accepted && presented_last;
  assign last_in_skid = st_valid && st_last && (accepted || !presented);

  // lines of the beats not yet accepted
  for (genvar e = 0; e < SKID_ENTRIES; e++) begin : g_hold
    assign hold_line[e] = entry_address[e][47:8];
  end

  assign hold_valid = {output_full, entry_valid};
  assign hold_line[HOLD_BEATS-1] = st_addr[47:8];

endmodule
