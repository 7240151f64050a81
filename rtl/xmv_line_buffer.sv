// Line buffer: 32 line slots of eight 32-byte beats in sixteen 128x64 macros
//
// The buffer is four banks (beat index mod 4) of four 64-bit lanes, and the macro instances are
// named u_bank<b>_lane<l> so that the floorplan scripts can find them by query. A fabric beat is
// written into its bank in the cycle after the pins capture it, or waits in a three-entry write
// skid while its bank is busy; once the skid is full the skid drains first and reads wait.
// The read side takes one destination beat request at a time from the store port and issues it
// once every source beat that it needs is written. Each lane keeps its own copy of the read and
// skid state beside its column, so that the macro controls are decoded there from local flops.
module xmv_line_buffer
  import xmv_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // fabric read data
  input  logic         fab_rd_valid,
  input  logic [4:0]   fab_rd_id,
  input  logic [255:0] fab_rd_data,

  // slot ring
  output logic         slot_release,
  output logic [5:0]   release_count,

  // destination beat requests
  input  logic         request_valid,
  input  logic [8:0]   request_low_beat,
  input  logic [8:0]   request_high_beat,
  input  logic         request_read_low,
  input  logic         request_read_high,
  input  logic         request_shift,
  input  logic [1:0]   request_done_lines,
  input  beat_info_t   request_info,
  output logic         request_take,
  input  logic         output_credit,
  output logic         beat_issue,

  // source window
  output logic         window_valid,
  output logic [255:0] window_low,
  output logic [255:0] window_high,
  output beat_info_t   window_info
);

  // fabric capture
  // The slot number is also captured as two one-hot halves, so that the pins see a two-input
  // decode and the lookup of the beat's position below is a short AND-OR from flops.
  logic         fabric_valid;
  logic [3:0]   fabric_low;
  logic [7:0]   fabric_high;
  logic [4:0]   fabric_slot;
  logic [255:0] fabric_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      fabric_valid <= 1'b0;
      fabric_low <= 4'd0;
      fabric_high <= 8'd0;
    end else begin
      fabric_valid <= fab_rd_valid;
      for (int i = 0; i < 4; i++) begin
        fabric_low[i] <= fab_rd_valid && fab_rd_id[1:0] == 2'(i);
      end
      for (int i = 0; i < 8; i++) begin
        fabric_high[i] <= fab_rd_id[4:2] == 3'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    fabric_slot <= fab_rd_id;
    fabric_data <= fab_rd_data;
  end

  // beat position of each slot
  // A slot keeps the bank of its next beat one-hot and the upper bit of the beat index.
  logic [SLOTS-1:0] fabric_select;
  logic [3:0]       slot_bank [SLOTS];
  logic             slot_upper [SLOTS];
  logic [3:0]       incoming_bank;
  logic             incoming_upper;
  logic [5:0]       incoming_word;
  logic [7:0]       incoming_beat;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    assign fabric_select[s] = fabric_low[s % 4] && fabric_high[s / 4];

    always_ff @(posedge clk) begin
      if (rst) begin
        slot_bank[s] <= 4'b0001;
        slot_upper[s] <= 1'b0;
      end else if (fabric_select[s]) begin
        slot_bank[s] <= {slot_bank[s][2:0], slot_bank[s][3]};
        slot_upper[s] <= slot_upper[s] ^ slot_bank[s][3];
      end
    end
  end

  always_comb begin
    incoming_bank = 4'd0;
    incoming_upper = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      incoming_bank |= fabric_select[s] ? slot_bank[s] : 4'd0;
      incoming_upper |= fabric_select[s] && slot_upper[s];
    end
  end

  assign incoming_word = {fabric_slot, incoming_upper};
  assign incoming_beat = {incoming_word, incoming_bank[3] || incoming_bank[2],
                          incoming_bank[3] || incoming_bank[1]};

  // request waiting to issue
  logic       pending_valid;
  logic [8:0] pending_low_beat;
  logic [8:0] pending_high_beat;
  logic       pending_read_high;
  logic       pending_shift;
  logic [1:0] pending_done_lines;
  beat_info_t pending_info;
  logic       pending_low_ready;
  logic       pending_high_ready;
  logic       skid_full;

  assign beat_issue = pending_valid && pending_low_ready && pending_high_ready && output_credit && !skid_full;
  assign request_take = !pending_valid || beat_issue;

  // read candidates
  // The banks and words that the pending request reads are registered as the request enters, so
  // that the issue decision only gates them.
  logic [3:0]      request_candidate;
  logic [3:0][5:0] request_word;
  logic [3:0]      read_candidate;
  logic [3:0]      read_bank;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      request_candidate[b] = (request_read_low && request_low_beat[1:0] == 2'(b))
                             || (request_read_high && request_high_beat[1:0] == 2'(b));
      request_word[b] = (request_low_beat[1:0] == 2'(b)) ? request_low_beat[7:2] : request_high_beat[7:2];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_candidate <= 4'd0;
    end else if (request_take) begin
      read_candidate <= request_candidate;
    end
  end

  assign read_bank = beat_issue ? read_candidate : 4'd0;

  // write skid
  // Reads take their banks first while the skid has room. A bank that a read leaves free is
  // written from the skid's first entry for it, else from the incoming beat. A full skid blocks
  // every read, so at least one entry drains in each such cycle and the skid never holds more
  // than three. The incoming beat is copied into the entry that it would take even when it goes
  // straight to its bank, so that only the valid flags wait for the late write decision.
  logic [2:0]        skid_valid;
  logic [2:0][7:0]   skid_beat;
  logic [2:0][3:0]   skid_bank;
  logic [2:0][255:0] skid_data;
  logic [3:0][2:0]   skid_wants;
  logic [3:0][2:0]   skid_first;
  logic [3:0]        skid_waiting;
  logic [3:0][5:0]   skid_word;
  logic [2:0]        skid_free_first;
  logic [2:0]        skid_on_incoming_bank;
  logic [2:0]        skid_place;
  logic [2:0]        skid_copy;
  logic [3:0]        bank_drain;
  logic [2:0]        skid_drain;
  logic [3:0]        bank_open;
  logic [3:0]        incoming_grant;
  logic              incoming_write;
  logic              skid_push;
  logic [2:0]        skid_load;
  logic [2:0]        skid_valid_next;
  logic [2:0][3:0]   skid_clk;

  assign skid_full = &skid_valid;

  for (genvar b = 0; b < 4; b++) begin : g_skid_bank
    for (genvar e = 0; e < 3; e++) begin : g_wants
      assign skid_wants[b][e] = skid_valid[e] && skid_bank[e][b];
    end

    assign skid_first[b][0] = skid_wants[b][0];
    assign skid_first[b][1] = skid_wants[b][1] && !skid_wants[b][0];
    assign skid_first[b][2] = skid_wants[b][2] && !skid_wants[b][0] && !skid_wants[b][1];
    assign skid_waiting[b] = |skid_wants[b];
    assign skid_word[b] = ({6{skid_first[b][0]}} & skid_beat[0][7:2])
                        | ({6{skid_first[b][1]}} & skid_beat[1][7:2])
                        | ({6{skid_first[b][2]}} & skid_beat[2][7:2]);
  end

  assign skid_free_first[0] = !skid_valid[0];
  assign skid_free_first[1] = skid_valid[0] && !skid_valid[1];
  assign skid_free_first[2] = skid_valid[0] && skid_valid[1] && !skid_valid[2];

  always_comb begin
    skid_on_incoming_bank = 3'd0;
    for (int b = 0; b < 4; b++) begin
      skid_on_incoming_bank |= incoming_bank[b] ? skid_first[b] : 3'd0;
    end
  end

  assign skid_place = skid_full ? skid_on_incoming_bank : skid_free_first;
  assign skid_copy = fabric_valid ? skid_place : 3'd0;

  assign bank_drain = skid_waiting & ~read_bank;
  assign bank_open = ~skid_waiting & ~read_bank;
  assign incoming_grant = incoming_bank & bank_open;
  assign incoming_write = |incoming_grant;

  always_comb begin
    for (int e = 0; e < 3; e++) begin
      skid_drain[e] = (skid_first[0][e] && !read_bank[0]) || (skid_first[1][e] && !read_bank[1])
                      || (skid_first[2][e] && !read_bank[2]) || (skid_first[3][e] && !read_bank[3]);
    end
  end

  assign skid_push = fabric_valid && !incoming_write;
  assign skid_load = skid_push ? skid_place : 3'd0;

  assign skid_valid_next = skid_load | (skid_valid & ~skid_drain);

  (* keep *) always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 3'd0;
    end else begin
      skid_valid <= skid_valid_next;
    end
  end

  // Each entry has one clock gate per lane, all on the same enable. A lane's gate also clocks that
  // lane's copies of the entry's word and bank, so it drives a small sub-tree beside its column and
  // is clocked late enough for the copy decision. The beat and bank are clocked by the lane 0 gate.
  for (genvar e = 0; e < 3; e++) begin : g_skid
    logic [3:0]   entry_clk;
    logic [7:0]   beat;
    logic [3:0]   bank;
    logic [255:0] data;

    for (genvar l = 0; l < 4; l++) begin : g_lane
      logic [63:0] lane_data;

      xmv_clock_gate u_gate (
        .clk         (clk),
        .enable      (skid_copy[e]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk[l])
      );

      (* keep *) always_ff @(posedge entry_clk[l]) begin
        lane_data <= fabric_data[64*l +: 64];
      end

      assign data[64*l +: 64] = lane_data;
    end

    (* keep *) always_ff @(posedge entry_clk[0]) begin
      beat <= incoming_beat;
      bank <= incoming_bank;
    end

    assign skid_clk[e] = entry_clk;
    assign skid_beat[e] = beat;
    assign skid_bank[e] = bank;
    assign skid_data[e] = data;
  end

  // assertions wait for the first reset, because flops start with any value in simulation
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // Fabric read data has no ready, so a beat that cannot be written must always find a skid entry.
  always_ff @(posedge clk) begin
    if (reset_seen && !rst) begin
      skid_never_overflows: assert (!(skid_push && skid_place == 3'd0))
        else $error("line buffer write skid overflow");
      skid_entry_free: assert ((skid_load & skid_valid & ~skid_drain) == 3'd0)
        else $error("line buffer write skid entry overwritten");
    end
  end

  // macro ports, lane by lane
  // Each lane keeps its own copy of the pending request's valid flag, read candidates and words and
  // of the skid state next to its column, so that the macro controls are decoded from local flops.
  // The readiness flags, the output credit and the incoming beat's bank and word are shared. keep
  // stops synthesis from merging the copies with each other or with the central registers.
  logic [3:0][3:0]       bank_enable;
  logic [3:0][3:0]       bank_write_enable;
  logic [3:0][3:0][5:0]  bank_address;
  logic [3:0][3:0][63:0] bank_wdata;
  logic [3:0][255:0]     bank_rdata;

  for (genvar l = 0; l < 4; l++) begin : g_lane
    logic            valid;
    logic [2:0]      entry_valid;
    logic [3:0]      candidate;
    logic [3:0][5:0] word;
    logic [2:0][5:0] entry_word;
    logic [2:0][3:0] entry_bank;
    logic            issue;
    logic            take;
    logic [3:0][2:0] wants;
    logic [3:0][2:0] first;
    logic [3:0]      waiting;
    logic [3:0][5:0] write_word;

    assign issue = valid && pending_low_ready && pending_high_ready && output_credit
                   && !(&entry_valid);
    assign take = !valid || issue;

    (* keep *) always_ff @(posedge clk) begin
      if (rst) begin
        valid <= 1'b0;
        entry_valid <= 3'd0;
        candidate <= 4'd0;
      end else begin
        if (take) begin
          valid <= request_valid;
          candidate <= request_candidate;
        end
        entry_valid <= skid_valid_next;
      end
    end

    logic word_clk;

    xmv_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (take),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    (* keep *) always_ff @(posedge word_clk) begin
      word <= request_word;
    end

    for (genvar e = 0; e < 3; e++) begin : g_entry
      logic [5:0] entry_word_copy;
      logic [3:0] entry_bank_copy;

      (* keep *) always_ff @(posedge skid_clk[e][l]) begin
        entry_word_copy <= incoming_word;
        entry_bank_copy <= incoming_bank;
      end

      assign entry_word[e] = entry_word_copy;
      assign entry_bank[e] = entry_bank_copy;
    end

    for (genvar b = 0; b < 4; b++) begin : g_bank
      logic read;

      for (genvar e = 0; e < 3; e++) begin : g_wants
        assign wants[b][e] = entry_valid[e] && entry_bank[e][b];
      end

      assign first[b][0] = wants[b][0];
      assign first[b][1] = wants[b][1] && !wants[b][0];
      assign first[b][2] = wants[b][2] && !wants[b][0] && !wants[b][1];
      assign waiting[b] = |wants[b];
      assign write_word[b] = ({6{first[b][0]}} & entry_word[0])
                           | ({6{first[b][1]}} & entry_word[1])
                           | ({6{first[b][2]}} & entry_word[2])
                           | ({6{!waiting[b]}} & incoming_word);

      assign read = issue && candidate[b];
      assign bank_enable[l][b] = read || waiting[b] || incoming_bank[b];
      assign bank_write_enable[l][b] = !read && (waiting[b] || incoming_bank[b]);
      assign bank_address[l][b] = read ? word[b] : write_word[b];
      assign bank_wdata[l][b] = ({64{first[b][0]}} & skid_data[0][64*l +: 64])
                              | ({64{first[b][1]}} & skid_data[1][64*l +: 64])
                              | ({64{first[b][2]}} & skid_data[2][64*l +: 64])
                              | ({64{!waiting[b]}} & fabric_data[64*l +: 64]);
    end
  end

  // written flags, one per beat
  logic [255:0]     written;
  logic [255:0]     written_next;
  logic [SLOTS-1:0] head_slot;
  logic [SLOTS-1:0] complete;
  logic             release_now;

  always_comb begin
    for (int p = 0; p < 256; p++) begin
      written_next[p] = written[p] && !(release_now && head_slot[p / 8]);
      if (incoming_grant[p % 4] && incoming_word == 6'(p / 4)) begin
        written_next[p] = 1'b1;
      end
      if (bank_drain[p % 4] && skid_word[p % 4] == 6'(p / 4)) begin
        written_next[p] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      written <= '0;
      complete <= '0;
    end else begin
      written <= written_next;
      for (int s = 0; s < SLOTS; s++) begin
        complete[s] <= &written_next[8*s +: 8];
      end
    end
  end

  // readiness of the requested beats
  // A line is current once the previous line in its slot has been released; before that its slot's
  // flags and writes belong to the older line. Beats written in this cycle are forwarded.
  logic [3:0][8:0] check_beat;
  logic [3:0][5:0] check_distance;
  logic [3:0]      check_current;
  logic [3:0]      check_hit;
  logic            request_low_ready;
  logic            request_high_ready;

  assign check_beat[0] = request_low_beat;
  assign check_beat[1] = request_high_beat;
  assign check_beat[2] = pending_low_beat;
  assign check_beat[3] = pending_high_beat;

  for (genvar i = 0; i < 4; i++) begin : g_check
    assign check_distance[i] = check_beat[i][8:3] - release_count;
    assign check_current[i] = !check_distance[i][5];
    assign check_hit[i] = (incoming_write && incoming_beat == check_beat[i][7:0])
                        || (skid_drain[0] && skid_beat[0] == check_beat[i][7:0])
                        || (skid_drain[1] && skid_beat[1] == check_beat[i][7:0])
                        || (skid_drain[2] && skid_beat[2] == check_beat[i][7:0]);
  end

  assign request_low_ready = !request_read_low
                             || (check_current[0] && (written[request_low_beat[7:0]] || check_hit[0]));
  assign request_high_ready = !request_read_high
                              || (check_current[1] && (written[request_high_beat[7:0]] || check_hit[1]));

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
      pending_low_ready <= 1'b0;
      pending_high_ready <= 1'b0;
    end else if (request_take) begin
      pending_valid <= request_valid;
      pending_low_ready <= request_low_ready;
      pending_high_ready <= request_high_ready;
    end else begin
      pending_low_ready <= pending_low_ready || (check_current[2] && check_hit[2]);
      pending_high_ready <= pending_high_ready || (check_current[3] && check_hit[3]);
    end
  end

  // The pending request is not clock gated, because the take decision arrives late in the cycle
  // and a gate would be clocked about 200 ps ahead of its flops.
  always_ff @(posedge clk) begin
    if (request_take) begin
      pending_low_beat <= request_low_beat;
      pending_high_beat <= request_high_beat;
      pending_read_high <= request_read_high;
      pending_shift <= request_shift;
      pending_done_lines <= request_done_lines;
      pending_info <= request_info;
    end
  end

  // slot release, in ring order
  // A slot's complete flag is registered with its written flags, so the release and the flag
  // clear that follows it start from flops.
  logic [5:0] lines_read;

  assign release_now = lines_read != 6'd0 && |(complete & head_slot);

  always_ff @(posedge clk) begin
    if (rst) begin
      lines_read <= 6'd0;
      release_count <= 6'd0;
      head_slot <= SLOTS'(1);
      slot_release <= 1'b0;
    end else begin
      lines_read <= lines_read + (beat_issue ? 6'(pending_done_lines) : 6'd0) - 6'(release_now);
      release_count <= release_count + 6'(release_now);
      if (release_now) begin
        head_slot <= {head_slot[SLOTS-2:0], head_slot[SLOTS-1]};
      end
      slot_release <= release_now;
    end
  end

  // macro read stage
  logic       read_valid;
  logic       read_high;
  logic [4:0] read_low_select;
  logic [3:0] read_high_select;
  beat_info_t read_info;
  logic [4:0] low_select_next;
  logic [3:0] high_select_next;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      low_select_next[b] = !pending_shift && pending_low_beat[1:0] == 2'(b);
      high_select_next[b] = pending_high_beat[1:0] == 2'(b);
    end
    low_select_next[4] = pending_shift;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= beat_issue;
    end
  end

  logic issue_clk;

  xmv_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (beat_issue),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    read_high <= pending_read_high;
    read_low_select <= low_select_next;
    read_high_select <= high_select_next;
    read_info <= pending_info;
  end

  // window register
  // One-hot selects keep the window multiplexers to an AND-OR behind the macro outputs.
  logic         low_clk;
  logic         high_clk;
  logic [255:0] low_next;
  logic [255:0] high_next;

  assign low_next = ({256{read_low_select[0]}} & bank_rdata[0])
                  | ({256{read_low_select[1]}} & bank_rdata[1])
                  | ({256{read_low_select[2]}} & bank_rdata[2])
                  | ({256{read_low_select[3]}} & bank_rdata[3])
                  | ({256{read_low_select[4]}} & window_high);
  assign high_next = ({256{read_high_select[0]}} & bank_rdata[0])
                   | ({256{read_high_select[1]}} & bank_rdata[1])
                   | ({256{read_high_select[2]}} & bank_rdata[2])
                   | ({256{read_high_select[3]}} & bank_rdata[3]);

  xmv_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  xmv_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (read_valid && read_high),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge low_clk) begin
    window_low <= low_next;
    window_info <= read_info;
  end

  always_ff @(posedge high_clk) begin
    window_high <= high_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= read_valid;
    end
  end

  // macros
  xmv_sram_128x64 u_bank0_lane0 (
    .clk   (clk),
    .ce    (bank_enable[0][0]),
    .we    (bank_write_enable[0][0]),
    .addr  (bank_address[0][0]),
    .wdata (bank_wdata[0][0]),
    .rdata (bank_rdata[0][63:0])
  );

  xmv_sram_128x64 u_bank0_lane1 (
    .clk   (clk),
    .ce    (bank_enable[1][0]),
    .we    (bank_write_enable[1][0]),
    .addr  (bank_address[1][0]),
    .wdata (bank_wdata[1][0]),
    .rdata (bank_rdata[0][127:64])
  );

  xmv_sram_128x64 u_bank0_lane2 (
    .clk   (clk),
    .ce    (bank_enable[2][0]),
    .we    (bank_write_enable[2][0]),
    .addr  (bank_address[2][0]),
    .wdata (bank_wdata[2][0]),
    .rdata (bank_rdata[0][191:128])
  );

  xmv_sram_128x64 u_bank0_lane3 (
    .clk   (clk),
    .ce    (bank_enable[3][0]),
    .we    (bank_write_enable[3][0]),
    .addr  (bank_address[3][0]),
    .wdata (bank_wdata[3][0]),
    .rdata (bank_rdata[0][255:192])
  );

  xmv_sram_128x64 u_bank1_lane0 (
    .clk   (clk),
    .ce    (bank_enable[0][1]),
    .we    (bank_write_enable[0][1]),
    .addr  (bank_address[0][1]),
    .wdata (bank_wdata[0][1]),
    .rdata (bank_rdata[1][63:0])
  );

  xmv_sram_128x64 u_bank1_lane1 (
    .clk   (clk),
    .ce    (bank_enable[1][1]),
    .we    (bank_write_enable[1][1]),
    .addr  (bank_address[1][1]),
    .wdata (bank_wdata[1][1]),
    .rdata (bank_rdata[1][127:64])
  );

  xmv_sram_128x64 u_bank1_lane2 (
    .clk   (clk),
    .ce    (bank_enable[2][1]),
    .we    (bank_write_enable[2][1]),
    .addr  (bank_address[2][1]),
    .wdata (bank_wdata[2][1]),
    .rdata (bank_rdata[1][191:128])
  );

  xmv_sram_128x64 u_bank1_lane3 (
    .clk   (clk),
    .ce    (bank_enable[3][1]),
    .we    (bank_write_enable[3][1]),
    .addr  (bank_address[3][1]),
    .wdata (bank_wdata[3][1]),
    .rdata (bank_rdata[1][255:192])
  );

  xmv_sram_128x64 u_bank2_lane0 (
    .clk   (clk),
    .ce    (bank_enable[0][2]),
    .we    (bank_write_enable[0][2]),
    .addr  (bank_address[0][2]),
    .wdata (bank_wdata[0][2]),
    .rdata (bank_rdata[2][63:0])
  );

  xmv_sram_128x64 u_bank2_lane1 (
    .clk   (clk),
    .ce    (bank_enable[1][2]),
    .we    (bank_write_enable[1][2]),
    .addr  (bank_address[1][2]),
    .wdata (bank_wdata[1][2]),
    .rdata (bank_rdata[2][127:64])
  );

  xmv_sram_128x64 u_bank2_lane2 (
    .clk   (clk),
    .ce    (bank_enable[2][2]),
    .we    (bank_write_enable[2][2]),
    .addr  (bank_address[2][2]),
    .wdata (bank_wdata[2][2]),
    .rdata (bank_rdata[2][191:128])
  );

  xmv_sram_128x64 u_bank2_lane3 (
    .clk   (clk),
    .ce    (bank_enable[3][2]),
    .we    (bank_write_enable[3][2]),
    .addr  (bank_address[3][2]),
    .wdata (bank_wdata[3][2]),
    .rdata (bank_rdata[2][255:192])
  );

  xmv_sram_128x64 u_bank3_lane0 (
    .clk   (clk),
    .ce    (bank_enable[0][3]),
    .we    (bank_write_enable[0][3]),
    .addr  (bank_address[0][3]),
    .wdata (bank_wdata[0][3]),
    .rdata (bank_rdata[3][63:0])
  );

  xmv_sram_128x64 u_bank3_lane1 (
    .clk   (clk),
    .ce    (bank_enable[1][3]),
    .we    (bank_write_enable[1][3]),
    .addr  (bank_address[1][3]),
    .wdata (bank_wdata[1][3]),
    .rdata (bank_rdata[3][127:64])
  );

  xmv_sram_128x64 u_bank3_lane2 (
    .clk   (clk),
    .ce    (bank_enable[2][3]),
    .we    (bank_write_enable[2][3]),
    .addr  (bank_address[2][3]),
    .wdata (bank_wdata[2][3]),
    .rdata (bank_rdata[3][191:128])
  );

  xmv_sram_128x64 u_bank3_lane3 (
    .clk   (clk),
    .ce    (bank_enable[3][3]),
    .we    (bank_write_enable[3][3]),
    .addr  (bank_address[3][3]),
    .wdata (bank_wdata[3][3]),
    .rdata (bank_rdata[3][255:192])
  );

endmodule
