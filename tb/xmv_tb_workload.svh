// Sustained workload and the throughput and latency figures

  // one page of real storage that both spaces map, for moves that stay inside one frame
  localparam logic [51:0] VPN_SHARED = 52'h4_1000;
  localparam logic [35:0] FRAME_SHARED = 36'h3_0000;

  function op_t shared_op(int src_offset, int dst_offset, int len);
    return make_op(SPACE_A, vaddr(VPN_SHARED, src_offset), KEY_A, SPACE_B,
                   vaddr(VPN_SHARED, dst_offset), KEY_B, len);
  endfunction

  // one operation alone in the engine, with its latencies measured
  task measured_op(op_t op);
    fab_beat_cycle.delete();
    src_beat_used.delete();
    measure_active = 1;
    push_op(op);
    wait_idle();
    measure_active = 0;
    if (model.halted)
      resume_engine();
  endtask

  task test_workload();
    real rate;
    logic [31:0] data;

    map_standard();
    model.page_table.map(SPACE_A, VPN_SHARED, FRAME_SHARED, KEY_A, 1'b1);
    model.page_table.map(SPACE_B, VPN_SHARED, FRAME_SHARED, KEY_B, 1'b0);
    model.page_table.map(SPACE_A, VPN_A + 52'd40, FRAME_A + 36'd40, 4'h9, 1'b1);
    warm_pages(0, 24);
    push_op(shared_op(12'h000, 12'h800, 64));
    push_op(make_op(SPACE_A, vaddr(VPN_A + 52'd40, 0), 4'h0, SPACE_B, vaddr(VPN_B, 0), KEY_B, 64));
    wait_idle();

    // latencies, one operation at a time and all translations hitting
    measured_op(standard_op(0, 12'h000, 1, 12'h000, 256));
    measured_op(standard_op(0, 12'h010, 1, 12'h100, 256));
    measured_op(standard_op(0, 12'h200, 1, 12'h208, 256));
    measured_op(standard_op(2, 12'h000, 2, 12'h000, 4096));
    measured_op(standard_op(3, 12'h123, 3, 12'h345, 100));
    measured_op(standard_op(4, 12'h800, 5, 12'h400, 3000));
    measured_op(standard_op(6, 12'hF00, 7, 12'h7E0, 1));
    measured_op(make_op(SPACE_A, vaddr(VPN_A + 52'd40, 0), KEY_A, SPACE_B, vaddr(VPN_B, 0),
                        KEY_B, 256));
    print_figure("beat_latency_cycles", real'(beat_latency_max));
    print_figure("issue_latency_cycles", real'(issue_latency_max));

    // long moves with line-aligned sources
    record_stores = 1;
    for (int i = 0; i < 8; i++)
      push_op(standard_op(8 + i, 12'h000, 16 + (i % 8), 12'h000, 4096));
    wait_idle();
    record_stores = 0;
    rate = real'(store_beats_seen) / real'(store_last_cycle - store_first_cycle + 1);
    print_figure("beats_per_cycle", rate);

    // 256-byte moves inside one page, at most 8 outstanding; the roles of the two halves of the
    // page swap every eight moves, so every fetch is compared against older stores
    source_limit = 8;
    record_handshakes = 1;
    handshake_cycles.delete();
    for (int k = 0; k < 48; k++) begin
      int line;
      line = k % 8;
      if ((k / 8) % 2 == 0)
        push_op(shared_op(line * 256, (8 + line) * 256, 256));
      else
        push_op(shared_op((8 + line) * 256, line * 256, 256));
    end
    wait_idle();
    print_figure("move256_cycles", handshake_rate(16, 47));

    // 256-byte moves from the middle of a line, two lines each
    handshake_cycles.delete();
    for (int k = 0; k < 40; k++)
      push_op(shared_op((k % 7) * 256 + 12'h080, (8 + k % 8) * 256, 256));
    wait_idle();
    print_figure("move256_unaligned_cycles", handshake_rate(8, 39));

    // 32-byte moves
    handshake_cycles.delete();
    for (int k = 0; k < 48; k++)
      push_op(shared_op((k % 8) * 256 + (k % 8) * 32, (8 + k % 8) * 256 + ((k / 8) % 8) * 32, 32));
    wait_idle();

    // These moves are accepted 9 cycles apart with one 1-cycle gap in every eight, so the rate
    // spans 32 handshakes, four whole rounds of eight, to give their mean.
    print_figure("move32_cycles", handshake_rate(15, 47));
    record_handshakes = 0;
    source_limit = 0;

    // stalls, misses and registers for activity
    set_stall(PORT_ST, 10, 1, 4);
    set_stall(PORT_CPL, 5, 1, 8);
    set_stall(PORT_FAB_REQ, 5, 1, 3);
    fab_gap_pct = 10;
    for (int k = 0; k < 12; k++)
      push_op(standard_op(24 + k, 12'h040 * k, 40 + k, 12'h020 * k, 1024 + 256 * k));
    wait_idle();
    clear_stalls();
    fab_gap_pct = 0;
    check_counters();
    ahb_write(REG_SCRATCH, 32'hC0DE_0001);
    expect_reg(REG_SCRATCH, 32'hC0DE_0001);
    check_idle_status();
  endtask
