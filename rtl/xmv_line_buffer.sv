// Line buffer: 32 line slots of eight 32-byte beats in sixteen 128x64 macros
//
// The buffer is four banks (beat index mod 4) of four 64-bit lanes, and the macro instances are
// named u_bank<b>_lane<l> so that the floorplan scripts can find them by query. A fabric beat is
// written into its bank in the cycle after the pins capture it, or waits in a three-entry write
// skid while its bank is busy; once the skid is full the skid drains first and reads wait.
// The read side takes one destination beat request at a time from the store port, issues it once
// every source beat that it needs is written, and loads the window register in the next cycle.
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
  logic         fabric_valid;
  logic [4:0]   fabric_slot;
  logic [255:0] fabric_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      fabric_valid <= 1'b0;
    end else begin
      fabric_valid <= fab_rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    fabric_slot <= fab_rd_id;
    fabric_data <= fab_rd_data;
  end

  // beat index within each slot
  logic [31:0][2:0] beat_count;
  logic [7:0]       incoming_beat;

  assign incoming_beat = {fabric_slot, beat_count[fabric_slot]};

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_count <= '0;
    end else if (fabric_valid) begin
      beat_count[fabric_slot] <= beat_count[fabric_slot] + 3'd1;
    end
  end

  // request waiting to issue
  logic       pending_valid;
  logic [8:0] pending_low_beat;
  logic [8:0] pending_high_beat;
  logic       pending_read_low;
  logic       pending_read_high;
  logic       pending_shift;
  logic [1:0] pending_done_lines;
  beat_info_t pending_info;
  logic       pending_low_ready;
  logic       pending_high_ready;
  logic       skid_full;

  assign beat_issue = pending_valid && pending_low_ready && pending_high_ready && output_credit && !skid_full;
  assign request_take = !pending_valid || beat_issue;

  // banks read by the issuing request
  logic [3:0]      read_bank;
  logic [3:0][5:0] read_word;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      read_bank[b] = beat_issue && ((pending_read_low && pending_low_beat[1:0] == 2'(b))
                                    || (pending_read_high && pending_high_beat[1:0] == 2'(b)));
      read_word[b] = (pending_low_beat[1:0] == 2'(b)) ? pending_low_beat[7:2] : pending_high_beat[7:2];
    end
  end

  // write skid
  // The first entry waiting for each bank is decoded from the skid's next state and registered, so
  // the wide write data multiplexers are selected straight from flops.
  logic [2:0]        skid_valid;
  logic [2:0][7:0]   skid_beat;
  logic [2:0][255:0] skid_data;
  logic [3:0][2:0]   skid_first;
  logic [3:0]        skid_waiting;
  logic [2:0]        skid_free_first;
  logic [2:0]        skid_valid_next;
  logic [2:0][1:0]   skid_bank_next;
  logic [3:0][2:0]   skid_wants_next;
  logic [3:0][2:0]   skid_first_next;

  assign skid_full = &skid_valid;

  assign skid_free_first[0] = !skid_valid[0];
  assign skid_free_first[1] = skid_valid[0] && !skid_valid[1];
  assign skid_free_first[2] = skid_valid[0] && skid_valid[1] && !skid_valid[2];

  // bank grants
  // A bank that a read leaves free is written from the skid first, else from the incoming beat,
  // so the write source of every bank follows from registered state and the late read decision
  // only gates the write. Reads win their banks while the skid has room. A full skid blocks every
  // read, so at least one entry drains in each such cycle and the skid never holds more than three.
  logic [3:0]      incoming_wants;
  logic [3:0]      incoming_grant;
  logic [3:0][2:0] skid_grant;
  logic [2:0]      skid_drain;
  logic [2:0]      skid_on_incoming_bank;
  logic            incoming_write;
  logic            skid_push;
  logic [2:0]      skid_place;
  logic [2:0]      skid_load;

  for (genvar b = 0; b < 4; b++) begin : g_grant
    assign incoming_wants[b] = fabric_valid && incoming_beat[1:0] == 2'(b);
    assign incoming_grant[b] = incoming_wants[b] && !skid_waiting[b] && !read_bank[b];
    assign skid_grant[b] = read_bank[b] ? 3'd0 : skid_first[b];
  end

  assign skid_drain = skid_grant[0] | skid_grant[1] | skid_grant[2] | skid_grant[3];
  assign skid_on_incoming_bank = skid_first[incoming_beat[1:0]];
  assign skid_place = skid_full ? skid_on_incoming_bank : skid_free_first;
  assign incoming_write = |incoming_grant;
  assign skid_push = fabric_valid && !incoming_write;
  assign skid_load = skid_push ? skid_place : 3'd0;

  assign skid_valid_next = skid_load | (skid_valid & ~skid_drain);
  assign skid_bank_next[0] = skid_load[0] ? incoming_beat[1:0] : skid_beat[0][1:0];
  assign skid_bank_next[1] = skid_load[1] ? incoming_beat[1:0] : skid_beat[1][1:0];
  assign skid_bank_next[2] = skid_load[2] ? incoming_beat[1:0] : skid_beat[2][1:0];

  for (genvar b = 0; b < 4; b++) begin : g_skid_bank
    assign skid_wants_next[b][0] = skid_valid_next[0] && skid_bank_next[0] == 2'(b);
    assign skid_wants_next[b][1] = skid_valid_next[1] && skid_bank_next[1] == 2'(b);
    assign skid_wants_next[b][2] = skid_valid_next[2] && skid_bank_next[2] == 2'(b);
    assign skid_first_next[b][0] = skid_wants_next[b][0];
    assign skid_first_next[b][1] = skid_wants_next[b][1] && !skid_wants_next[b][0];
    assign skid_first_next[b][2] = skid_wants_next[b][2] && !skid_wants_next[b][0] && !skid_wants_next[b][1];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= '0;
      skid_first <= '0;
      skid_waiting <= '0;
    end else begin
      skid_valid <= skid_valid_next;
      skid_first <= skid_first_next;
      for (int b = 0; b < 4; b++) begin
        skid_waiting[b] <= |skid_wants_next[b];
      end
    end
  end

  for (genvar e = 0; e < 3; e++) begin : g_skid
    logic         entry_clk;
    logic [7:0]   beat;
    logic [255:0] data;

    xmv_clock_gate u_gate (
      .clk         (clk),
      .enable      (skid_load[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      beat <= incoming_beat;
      data <= fabric_data;
    end

    assign skid_beat[e] = beat;
    assign skid_data[e] = data;
  end

  // Fabric read data has no ready, so a beat that cannot be written must always find a skid entry.
  always_ff @(posedge clk) begin
    if (!rst) begin
      skid_never_overflows: assert (!(skid_push && skid_place == 3'd0))
        else $error("line buffer write skid overflow");
      skid_entry_free: assert ((skid_load & skid_valid & ~skid_drain) == 3'd0)
        else $error("line buffer write skid entry overwritten");
    end
  end

  // bank ports
  logic [3:0]        bank_enable;
  logic [3:0]        bank_write;
  logic [3:0][5:0]   bank_write_word;
  logic [3:0][5:0]   bank_address;
  logic [3:0][255:0] bank_wdata;
  logic [3:0][255:0] bank_rdata;

  for (genvar b = 0; b < 4; b++) begin : g_bank_port
    assign bank_write[b] = (incoming_wants[b] || skid_waiting[b]) && !read_bank[b];
    assign bank_write_word[b] = ({6{skid_first[b][0]}} & skid_beat[0][7:2])
                              | ({6{skid_first[b][1]}} & skid_beat[1][7:2])
                              | ({6{skid_first[b][2]}} & skid_beat[2][7:2])
                              | ({6{!skid_waiting[b]}} & incoming_beat[7:2]);
    assign bank_wdata[b] = ({256{skid_first[b][0]}} & skid_data[0])
                         | ({256{skid_first[b][1]}} & skid_data[1])
                         | ({256{skid_first[b][2]}} & skid_data[2])
                         | ({256{!skid_waiting[b]}} & fabric_data);
    assign bank_enable[b] = read_bank[b] || bank_write[b];
    assign bank_address[b] = read_bank[b] ? read_word[b] : bank_write_word[b];
  end

  // written flags, one per beat
  logic [255:0] written;
  logic [255:0] written_next;
  logic         release_now;

  always_comb begin
    for (int p = 0; p < 256; p++) begin
      written_next[p] = written[p];
      if (release_now && p[7:3] == release_count[4:0]) begin
        written_next[p] = 1'b0;
      end
      if (bank_write[p % 4] && bank_write_word[p % 4] == p[7:2]) begin
        written_next[p] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      written <= '0;
    end else begin
      written <= written_next;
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

  always_ff @(posedge clk) begin
    if (request_take) begin
      pending_low_beat <= request_low_beat;
      pending_high_beat <= request_high_beat;
      pending_read_low <= request_read_low;
      pending_read_high <= request_read_high;
      pending_shift <= request_shift;
      pending_done_lines <= request_done_lines;
      pending_info <= request_info;
    end
  end

  // slot release, in ring order
  logic [5:0] lines_read;

  assign release_now = lines_read != 6'd0 && &written[{release_count[4:0], 3'd0} +: 8];

  always_ff @(posedge clk) begin
    if (rst) begin
      lines_read <= 6'd0;
      release_count <= 6'd0;
      slot_release <= 1'b0;
    end else begin
      lines_read <= lines_read + (beat_issue ? 6'(pending_done_lines) : 6'd0) - 6'(release_now);
      release_count <= release_count + 6'(release_now);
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

  always_ff @(posedge clk) begin
    if (beat_issue) begin
      read_high <= pending_read_high;
      read_low_select <= low_select_next;
      read_high_select <= high_select_next;
      read_info <= pending_info;
    end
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
    .ce    (bank_enable[0]),
    .we    (bank_write[0]),
    .addr  (bank_address[0]),
    .wdata (bank_wdata[0][63:0]),
    .rdata (bank_rdata[0][63:0])
  );

  xmv_sram_128x64 u_bank0_lane1 (
    .clk   (clk),
    .ce    (bank_enable[0]),
    .we    (bank_write[0]),
    .addr  (bank_address[0]),
    .wdata (bank_wdata[0][127:64]),
    .rdata (bank_rdata[0][127:64])
  );

  xmv_sram_128x64 u_bank0_lane2 (
    .clk   (clk),
    .ce    (bank_enable[0]),
    .we    (bank_write[0]),
    .addr  (bank_address[0]),
    .wdata (bank_wdata[0][191:128]),
    .rdata (bank_rdata[0][191:128])
  );

  xmv_sram_128x64 u_bank0_lane3 (
    .clk   (clk),
    .ce    (bank_enable[0]),
    .we    (bank_write[0]),
    .addr  (bank_address[0]),
    .wdata (bank_wdata[0][255:192]),
    .rdata (bank_rdata[0][255:192])
  );

  xmv_sram_128x64 u_bank1_lane0 (
    .clk   (clk),
    .ce    (bank_enable[1]),
    .we    (bank_write[1]),
    .addr  (bank_address[1]),
    .wdata (bank_wdata[1][63:0]),
    .rdata (bank_rdata[1][63:0])
  );

  xmv_sram_128x64 u_bank1_lane1 (
    .clk   (clk),
    .ce    (bank_enable[1]),
    .we    (bank_write[1]),
    .addr  (bank_address[1]),
    .wdata (bank_wdata[1][127:64]),
    .rdata (bank_rdata[1][127:64])
  );

  xmv_sram_128x64 u_bank1_lane2 (
    .clk   (clk),
    .ce    (bank_enable[1]),
    .we    (bank_write[1]),
    .addr  (bank_address[1]),
    .wdata (bank_wdata[1][191:128]),
    .rdata (bank_rdata[1][191:128])
  );

  xmv_sram_128x64 u_bank1_lane3 (
    .clk   (clk),
    .ce    (bank_enable[1]),
    .we    (bank_write[1]),
    .addr  (bank_address[1]),
    .wdata (bank_wdata[1][255:192]),
    .rdata (bank_rdata[1][255:192])
  );

  xmv_sram_128x64 u_bank2_lane0 (
    .clk   (clk),
    .ce    (bank_enable[2]),
    .we    (bank_write[2]),
    .addr  (bank_address[2]),
    .wdata (bank_wdata[2][63:0]),
    .rdata (bank_rdata[2][63:0])
  );

  xmv_sram_128x64 u_bank2_lane1 (
    .clk   (clk),
    .ce    (bank_enable[2]),
    .we    (bank_write[2]),
    .addr  (bank_address[2]),
    .wdata (bank_wdata[2][127:64]),
    .rdata (bank_rdata[2][127:64])
  );

  xmv_sram_128x64 u_bank2_lane2 (
    .clk   (clk),
    .ce    (bank_enable[2]),
    .we    (bank_write[2]),
    .addr  (bank_address[2]),
    .wdata (bank_wdata[2][191:128]),
    .rdata (bank_rdata[2][191:128])
  );

  xmv_sram_128x64 u_bank2_lane3 (
    .clk   (clk),
    .ce    (bank_enable[2]),
    .we    (bank_write[2]),
    .addr  (bank_address[2]),
    .wdata (bank_wdata[2][255:192]),
    .rdata (bank_rdata[2][255:192])
  );

  xmv_sram_128x64 u_bank3_lane0 (
    .clk   (clk),
    .ce    (bank_enable[3]),
    .we    (bank_write[3]),
    .addr  (bank_address[3]),
    .wdata (bank_wdata[3][63:0]),
    .rdata (bank_rdata[3][63:0])
  );

  xmv_sram_128x64 u_bank3_lane1 (
    .clk   (clk),
    .ce    (bank_enable[3]),
    .we    (bank_write[3]),
    .addr  (bank_address[3]),
    .wdata (bank_wdata[3][127:64]),
    .rdata (bank_rdata[3][127:64])
  );

  xmv_sram_128x64 u_bank3_lane2 (
    .clk   (clk),
    .ce    (bank_enable[3]),
    .we    (bank_write[3]),
    .addr  (bank_address[3]),
    .wdata (bank_wdata[3][191:128]),
    .rdata (bank_rdata[3][191:128])
  );

  xmv_sram_128x64 u_bank3_lane3 (
    .clk   (clk),
    .ce    (bank_enable[3]),
    .we    (bank_write[3]),
    .addr  (bank_address[3]),
    .wdata (bank_wdata[3][255:192]),
    .rdata (bank_rdata[3][255:192])
  );

endmodule
