// Translation unit for one operand side
//
// We keep the page translations of one operand in two 256x128 macros, one per way, indexed
// by va[19:12] ^ space[7:0]. A lookup reads both ways in cycle 1, registers the words in
// cycle 2 and compares tags in cycle 3. A miss parks its tag in the refill register until
// the walker answers, and the answer is written into the LRU way. A fault is not written
// but flagged against the refill tag until the replay looks that page up again, so a fault
// is never cached.
module xmv_xlate
  import xmv_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // lookup request, cycle 0
  input  logic        lookup_valid,
  input  logic [7:0]  lookup_index,
  input  logic        lookup_page,
  input  logic [15:0] lookup_space,
  input  logic [51:0] lookup_vpn,
  input  logic        flush,

  // lookup result, registered in cycle 3
  output logic        result_hit,
  output logic        result_fault,
  output logic [35:0] result_frame,
  output logic [3:0]  result_key,
  output logic        result_fp,

  // miss and walk
  input  logic        miss_start,
  output logic        walk_request,
  output logic [15:0] walk_space,
  output logic [51:0] walk_vpn,
  input  logic        walk_taken,
  output logic        walk_busy,
  input  logic        refill_valid,
  input  logic        refill_fault,
  input  logic [35:0] refill_frame,
  input  logic [3:0]  refill_key,
  input  logic        refill_fp,

  // invalidate sweep
  input  logic        sweep_start,
  output logic        sweep_busy
);

  logic         sweep_active;
  logic [7:0]   sweep_index;
  logic [15:0]  refill_space;
  logic [51:0]  refill_vpn;
  logic [7:0]   refill_index;
  logic         refill_write;
  logic         refill_way;
  xlate_word_t  refill_word;
  logic         refill_gated_clk;
  logic         fault_valid;
  logic         fault_match;
  logic [7:0]   way_addr;
  logic [127:0] way_wdata;
  logic         way0_ce;
  logic         way0_we;
  logic         way1_ce;
  logic         way1_we;
  logic [127:0] way0_rdata;
  logic [127:0] way1_rdata;
  logic [255:0] lru;
  logic         s1_valid;
  logic         s1_page;
  logic [15:0]  s1_space;
  logic [51:0]  s1_vpn;
  logic         s1_gated_clk;
  logic         s2_valid;
  xlate_word_t  s2_word0;
  xlate_word_t  s2_word1;
  logic [15:0]  s2_space;
  logic [51:0]  s2_vpn;
  logic         s2_gated_clk;
  logic         hit0;
  logic         hit1;
  logic [7:0]   s2_index;
  logic         lru_update;
  logic [7:0]   lru_update_index;
  logic         lru_update_way;
  logic [15:0]  s3_space;
  logic [51:0]  s3_vpn;
  logic         s3_gated_clk;

  // invalidate sweep
  always_ff @(posedge clk) begin
    if (rst || sweep_start) begin
      sweep_active <= 1'b1;
      sweep_index <= '0;
    end else if (sweep_active) begin
      sweep_active <= (sweep_index != 8'hFF);
      sweep_index <= sweep_index + 8'd1;
    end
  end

  assign sweep_busy = sweep_active;

  // refill register
  // We read the way to replace from the LRU bits in every cycle while the walk is out, so
  // that the refill starts from flops.
  xmv_clock_gate u_refill_gate (
    .clk         (clk),
    .enable      (miss_start),
    .test_enable (scan_en),
    .gated_clk   (refill_gated_clk)
  );

  always_ff @(posedge refill_gated_clk) begin
    refill_space <= s3_space;
    refill_vpn <= s3_vpn;
    refill_index <= s3_vpn[7:0] ^ s3_space[7:0];
  end

  always_ff @(posedge clk) begin
    refill_way <= lru[refill_index];
  end

  assign walk_space = refill_space;
  assign walk_vpn = refill_vpn;

  // walk state
  always_ff @(posedge clk) begin
    if (rst) begin
      walk_busy <= 1'b0;
      walk_request <= 1'b0;
    end else begin
      walk_busy <= miss_start || (walk_busy && !refill_valid);
      walk_request <= miss_start || (walk_request && !walk_taken);
    end
  end

  // fault answer for the replay
  always_ff @(posedge clk) begin
    if (rst || sweep_active) begin
      fault_valid <= 1'b0;
    end else if (refill_valid && refill_fault) begin
      fault_valid <= 1'b1;
    end else if (s2_valid && !flush && fault_match) begin
      fault_valid <= 1'b0;
    end
  end

  // macro port
  assign refill_write = refill_valid && !refill_fault;

  assign refill_word.valid = 1'b1;
  assign refill_word.space = refill_space;
  assign refill_word.tag = refill_vpn[51:8];
  assign refill_word.frame = refill_frame;
  assign refill_word.key = refill_key;
  assign refill_word.fp = refill_fp;

  assign way_addr = sweep_active ? sweep_index : (refill_write ? refill_index : lookup_index);
  assign way_wdata = sweep_active ? '0 : {26'd0, refill_word};
  assign way0_ce = sweep_active || lookup_valid || (refill_write && !refill_way);
  assign way0_we = sweep_active || (refill_write && !refill_way);
  assign way1_ce = sweep_active || lookup_valid || (refill_write && refill_way);
  assign way1_we = sweep_active || (refill_write && refill_way);

  xmv_sram_256x128 u_way0 (
    .clk   (clk),
    .ce    (way0_ce),
    .we    (way0_we),
    .addr  (way_addr),
    .wdata (way_wdata),
    .rdata (way0_rdata)
  );

  xmv_sram_256x128 u_way1 (
    .clk   (clk),
    .ce    (way1_ce),
    .we    (way1_we),
    .addr  (way_addr),
    .wdata (way_wdata),
    .rdata (way1_rdata)
  );

  // cycle 1, macros read
  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= lookup_valid && !flush;
    end
  end

  xmv_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (lookup_valid),
    .test_enable (scan_en),
    .gated_clk   (s1_gated_clk)
  );

  always_ff @(posedge s1_gated_clk) begin
    s1_page <= lookup_page;
    s1_space <= lookup_space;
    s1_vpn <= lookup_vpn;
  end

  // cycle 2, words registered
  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid && !flush;
    end
  end

  xmv_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (scan_en),
    .gated_clk   (s2_gated_clk)
  );

  always_ff @(posedge s2_gated_clk) begin
    s2_word0 <= way0_rdata[101:0];
    s2_word1 <= way1_rdata[101:0];
    s2_space <= s1_space;
    s2_vpn <= s1_vpn + 52'(s1_page);
  end

  // cycle 3, tag compare
  assign hit0 = s2_word0.valid && (s2_word0.space == s2_space) && (s2_word0.tag == s2_vpn[51:8]);
  assign hit1 = s2_word1.valid && (s2_word1.space == s2_space) && (s2_word1.tag == s2_vpn[51:8]);
  assign fault_match = fault_valid && (refill_space == s2_space) && (refill_vpn == s2_vpn);
  assign s2_index = s2_vpn[7:0] ^ s2_space[7:0];

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      result_hit <= hit0 || hit1;
      result_fault <= fault_match;
    end
  end

  xmv_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (s2_valid),
    .test_enable (scan_en),
    .gated_clk   (s3_gated_clk)
  );

  always_ff @(posedge s3_gated_clk) begin
    result_frame <= hit1 ? s2_word1.frame : s2_word0.frame;
    result_key <= hit1 ? s2_word1.key : s2_word0.key;
    result_fp <= hit1 ? s2_word1.fp : s2_word0.fp;
    s3_space <= s2_space;
    s3_vpn <= s2_vpn;
  end

  // LRU bits, one per set
  // A hit is applied one cycle late, which is safe because only a refill reads the bits and
  // none follows a lookup that closely. A squashed lookup may still update them, which only
  // steers replacement.
  always_ff @(posedge clk) begin
    if (rst) begin
      lru_update <= 1'b0;
    end else begin
      lru_update <= s2_valid && (hit0 || hit1);
    end
  end

  always_ff @(posedge clk) begin
    lru_update_index <= s2_index;
    lru_update_way <= hit0;
  end

  always_ff @(posedge clk) begin
    if (sweep_active) begin
      lru[sweep_index] <= 1'b0;
    end else if (refill_write) begin
      lru[refill_index] <= !refill_way;
    end else if (lru_update) begin
      lru[lru_update_index] <= lru_update_way;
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

  no_duplicate_entry: assert property (@(posedge clk) !reset_seen || rst || !s2_valid || !(hit0 && hit1));
  one_walk_per_side: assert property (@(posedge clk) !reset_seen || rst || !miss_start || !walk_busy);
  refill_only_when_walking: assert property (@(posedge clk) !reset_seen || rst || !refill_valid || (walk_busy && !walk_request));
  lru_settled_before_refill: assert property (@(posedge clk) !reset_seen || rst || !refill_write || (!lru_update && !$past(lru_update)));
  port_free_for_lookup: assert property (@(posedge clk) !reset_seen || rst || !lookup_valid || (!sweep_active && !refill_valid));
  fault_used_before_next_miss: assert property (@(posedge clk) !reset_seen || rst || !miss_start || !fault_valid);

endmodule
