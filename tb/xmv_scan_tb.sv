// Scan shift through every chain of a gate-level xmv netlist
module xmv_scan_tb;
  localparam int CHAINS = 17;
  localparam int PATTERN_BITS = 512;
  localparam int MAX_CYCLES = 8192;

  logic shift_clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Functional inputs stay open, because in shift every SI is reached from scan_in alone.
  xmv dut (
    .clk(shift_clock),
    .hclk(shift_clock),
    .rst_n(1'b1),
    .hresetn(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int length [CHAINS];
  bit inverted [CHAINS];
  bit sent [CHAINS][MAX_CYCLES];
  logic [31:0] lfsr [CHAINS];
  int first_mismatch [CHAINS];
  int mismatches [CHAINS];
  int toggles [CHAINS];
  logic previous [CHAINS];

  // Each chain gets 16 zeros, 16 ones, eight times 0011, then its own pseudo-random bits.
  function automatic bit pattern_bit(int chain, int cycle);
    bit value;
    if (cycle < 16)
      return 1'b0;
    if (cycle < 32)
      return 1'b1;
    if (cycle < 64)
      return cycle[1];
    value = lfsr[chain][0];
    lfsr[chain] = (lfsr[chain] >> 1) ^ (value ? 32'h8020_0003 : 32'h0);
    return value;
  endfunction

  // chain table
  task automatic read_table();
    string path;
    int file;
    int index;
    int chain_length;
    int chain_inverted;
    int rows;
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "scan flush FAIL: no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "scan flush FAIL: cannot open %s", path);
    for (int k = 0; k < CHAINS; k++)
      length[k] = 0;
    rows = 0;
    while ($fscanf(file, "%d %d %d", index, chain_length, chain_inverted) == 3) begin
      if (index < 0 || index >= CHAINS || chain_length <= 0 || length[index] != 0)
        $fatal(1, "scan flush FAIL: bad row %0d %0d %0d in %s", index, chain_length, chain_inverted, path);
      length[index] = chain_length;
      inverted[index] = chain_inverted[0];
      rows++;
    end
    $fclose(file);
    if (rows != CHAINS)
      $fatal(1, "scan flush FAIL: %s has %0d chains, expected %0d", path, rows, CHAINS);
  endtask

  initial begin
    int cycles;
    int failed;
    bit expected;

    read_table();
    cycles = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (length[k] + PATTERN_BITS > cycles)
        cycles = length[k] + PATTERN_BITS;
      lfsr[k] = 32'h1D87_2B41 ^ (32'(k + 1) * 32'h9E37_79B9);
      first_mismatch[k] = -1;
      mismatches[k] = 0;
      toggles[k] = 0;
    end
    if (cycles > MAX_CYCLES)
      $fatal(1, "scan flush FAIL: %0d shift cycles exceed %0d", cycles, MAX_CYCLES);

    // Bits go in while the clock is low. A chain of length L shows bit c - L
    // just before rising edge c.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int k = 0; k < CHAINS; k++) begin
        sent[k][cycle] = pattern_bit(k, cycle);
        scan_in[k] = sent[k][cycle];
      end
      #4;
      for (int k = 0; k < CHAINS; k++) begin
        if (cycle >= length[k] && cycle < length[k] + PATTERN_BITS) begin
          expected = sent[k][cycle - length[k]] ^ inverted[k];
          if (scan_out[k] !== expected) begin
            mismatches[k]++;
            if (first_mismatch[k] < 0)
              first_mismatch[k] = cycle;
          end
          if (cycle > length[k] && scan_out[k] !== previous[k])
            toggles[k]++;
          previous[k] = scan_out[k];
        end
      end
      #1 shift_clock = 1'b1;
      #5 shift_clock = 1'b0;
    end

    // results
    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (toggles[k] == 0) begin
        failed++;
        $display("chain %2d length %0d: FAIL, scan_out[%0d] never toggles", k, length[k], k);
      end else if (mismatches[k] != 0) begin
        failed++;
        $display("chain %2d length %0d: FAIL, first mismatch at shift cycle %0d (pattern bit %0d), %0d of %0d bits wrong",
                 k, length[k], first_mismatch[k], first_mismatch[k] - length[k], mismatches[k], PATTERN_BITS);
      end else begin
        $display("chain %2d length %0d: PASS, %0d bits %0s", k, length[k], PATTERN_BITS,
                 inverted[k] ? "inverted" : "true");
      end
    end
    if (failed == 0)
      $display("scan flush PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
    else
      $display("scan flush FAIL: %0d of %0d chains, %0d shift cycles", failed, CHAINS, cycles);
    $finish;
  end
endmodule
