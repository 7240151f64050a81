// Directed tests

  // Exception pages come in pairs of consecutive VPNs, one pair for each combination of page
  // kinds: 0 passes, 1 has no translation, 2 fails the key rule.
  localparam logic [15:0] SPACE_SRC_FAULT = 16'h0021;
  localparam logic [15:0] SPACE_DST_FAULT = 16'h0032;
  localparam logic [51:0] VPN_SRC_FAULT = 52'h2000;
  localparam logic [51:0] VPN_DST_FAULT = 52'h3000;
  localparam int KIND_OK = 0;
  localparam int KIND_XLATE = 1;
  localparam int KIND_PROTECT = 2;

  function void map_fault_pair(bit side, int pair);
    for (int page = 0; page < 2; page++) begin
      int kind;
      logic [51:0] vpn;
      logic [35:0] frame;
      kind = page == 0 ? pair / 3 : pair % 3;
      vpn = (side ? VPN_DST_FAULT : VPN_SRC_FAULT) + 52'(4 * pair + page);
      frame = (side ? 36'h6_1000 : 36'h6_0000) + 36'(4 * pair + page);
      if (kind == KIND_OK && !side)
        model.page_table.map(SPACE_SRC_FAULT, vpn, frame, (pair + page) % 2 ? 4'h7 : KEY_A,
                             (pair + page) % 2 ? 1'b0 : 1'b1);
      else if (kind == KIND_OK)
        model.page_table.map(SPACE_DST_FAULT, vpn, frame, KEY_B, 1'((pair + page) % 2));
      else if (kind == KIND_PROTECT && !side)
        model.page_table.map(SPACE_SRC_FAULT, vpn, frame, 4'h9, 1'b1);
      else if (kind == KIND_PROTECT)
        model.page_table.map(SPACE_DST_FAULT, vpn, frame, 4'h6, 1'((pair + page) % 2));
    end
  endfunction

  function op_t fault_op(int src_pair, int src_offset, logic [3:0] src_key,
                         int dst_pair, int dst_offset, logic [3:0] dst_key, int len);
    return make_op(SPACE_SRC_FAULT, vaddr(VPN_SRC_FAULT + 52'(4 * src_pair), src_offset),
                   src_key, SPACE_DST_FAULT, vaddr(VPN_DST_FAULT + 52'(4 * dst_pair), dst_offset),
                   dst_key, len);
  endfunction

  // the operation, two younger ones behind it, and RESUME when it took an exception
  task exception_case(op_t op);
    push_op(op);
    push_op(standard_op(0, 12'h100, 0, 12'h300, 64));
    push_op(standard_op(1, 12'h000, 1, 12'h000, 8));
    wait_idle();
    if (model.halted)
      resume_engine();
  endtask

  task test_exceptions();
    int offsets[4][3];
    map_standard();
    for (int pair = 0; pair < 9; pair++) begin
      map_fault_pair(0, pair);
      map_fault_pair(1, pair);
    end
    warm_pages(0, 2);

    // page 1 entered by both at 0x100 (a tie), by the source first, by the destination first
    offsets[0] = '{12'hF00, 12'hF00, 12'h300};
    offsets[1] = '{12'hF80, 12'hF00, 12'h300};
    offsets[2] = '{12'hF00, 12'hFA0, 12'h300};
    offsets[3] = '{12'hFC0, 12'hFC0, 12'h080};
    for (int config_index = 0; config_index < 3; config_index++)
      for (int src_pair = 0; src_pair < 9; src_pair++)
        for (int dst_pair = 0; dst_pair < 9; dst_pair++)
          exception_case(fault_op(src_pair, offsets[config_index][0], KEY_A, dst_pair,
                                  offsets[config_index][1], KEY_B, offsets[config_index][2]));

    // key 0 passes every key check; translation faults remain
    for (int src_pair = 0; src_pair < 9; src_pair++)
      for (int dst_pair = 0; dst_pair < 9; dst_pair += 4)
        exception_case(fault_op(src_pair, offsets[3][0], 4'h0, dst_pair, offsets[3][1], 4'h0,
                                offsets[3][2]));

    // a length of 0 looks nothing up, a length over 4096 is an error
    exception_case(fault_op(4, 12'hF00, KEY_A, 4, 12'hF00, KEY_B, 0));
    exception_case(fault_op(0, 12'h000, KEY_A, 0, 12'h000, KEY_B, 4097));
    exception_case(fault_op(0, 12'h000, KEY_A, 0, 12'h000, KEY_B, 8191));
    exception_case(fault_op(4, 12'h000, KEY_A, 0, 12'h000, KEY_B, 4096));

    // addresses wrap at 2^64: the second page of the top page is VPN 0
    model.page_table.map(SPACE_A, '1, 36'h6_2000, KEY_A, 1'b1);
    model.page_table.map(SPACE_A, '0, 36'h6_2001, KEY_A, 1'b1);
    model.page_table.map(SPACE_B, '1, 36'h6_2002, KEY_B, 1'b0);
    exception_case(make_op(SPACE_A, 64'hFFFF_FFFF_FFFF_FF80, KEY_A, SPACE_B, vaddr(VPN_B, 12'h100),
                           KEY_B, 512));
    exception_case(make_op(SPACE_A, vaddr(VPN_A, 12'h200), KEY_A, SPACE_B,
                           64'hFFFF_FFFF_FFFF_FFC0, KEY_B, 256));
    check_counters();
    foreach (status_count[code])
      if (code inside {0, 1, 2, 3, 4, 5, 8} && status_count[code] == 0)
        fail($sformatf("no completion with status %0h", code));
  endtask

  // Halt after an exception: younger operations are not executed until RESUME takes effect
  task test_halt();
    logic [31:0] status;
    logic [51:0] hole;

    map_standard();
    hole = VPN_A + 52'd9;
    model.page_table.unmap(SPACE_A, hole);
    warm_pages(0, 8);

    // source page 1 has no translation: bytes up to the boundary are stored
    keep_cpl_log = 1;
    push_op(standard_op(8, 12'hF00, 2, 12'h040, 12'h200));
    push_op(standard_op(1, 12'h000, 3, 12'h000, 256));
    push_op(standard_op(2, 12'h000, 4, 12'h000, 0));
    wait_idle();
    read_status(status);
    if (!status[STATUS_HALTED] || status[STATUS_RESUME_PENDING])
      fail($sformatf("STATUS %h after an exception, expected halted", status));

    // accepted while halted: not executed, whatever the length
    push_op(standard_op(3, 12'h000, 5, 12'h000, 4096));
    push_op(standard_op(3, 12'h000, 5, 12'h000, 5000));
    push_op(standard_op(3, 12'h000, 5, 12'h000, 0));
    wait_idle();

    // RESUME waits for the completion port to drain
    stall[PORT_CPL].hold_low = 1;
    push_op(standard_op(4, 12'h000, 6, 12'h000, 512));
    wait_until_accepted(accepted_count + 1);
    wait_cycles(40);
    ahb_write(REG_CONTROL, CONTROL_RESUME);
    read_status(status);
    if (!status[STATUS_HALTED] || !status[STATUS_RESUME_PENDING])
      fail($sformatf("STATUS %h with RESUME written and a completion waiting, expected halted and resume pending",
                     status));
    wait_cycles(100);
    read_status(status);
    if (!status[STATUS_HALTED] || !status[STATUS_RESUME_PENDING] || status[STATUS_IDLE])
      fail($sformatf("STATUS %h with a completion still waiting, expected halted, resume pending and not idle",
                     status));
    stall[PORT_CPL].hold_low = 0;
    wait_idle();
    poll_status(STATUS_HALTED, 1'b0);
    expect_reg(REG_STATUS, 32'h0, 32'h0000_0006);
    model.resume();

    // software maps the page and reissues from the completion's addresses
    if (cpl_log[0].status != STATUS_SRC_XLATE)
      fail($sformatf("first completion %s, expected a source translation exception",
                     cpl_text(cpl_log[0])));
    model.page_table.map(SPACE_A, hole, FRAME_A + 36'd9, KEY_A, 1'b1);
    push_op(make_op(SPACE_A, cpl_log[0].src_addr, KEY_A, SPACE_B, cpl_log[0].dst_addr, KEY_B,
                    int'(cpl_log[0].len)));
    wait_idle();
    if (last_cpl.status != STATUS_DONE)
      fail($sformatf("reissued operation completed with %s", cpl_text(last_cpl)));

    // RESUME while running has no effect, and the next exception still halts
    ahb_write(REG_CONTROL, CONTROL_RESUME);
    expect_reg(REG_STATUS, 32'h0, 32'h0000_0006);
    model.page_table.map(SPACE_B, VPN_B + 52'd12, FRAME_B + 36'd12, 4'hA, 1'b0);
    push_op(standard_op(5, 12'h000, 11, 12'h800, 12'h900));
    push_op(standard_op(6, 12'h000, 6, 12'h000, 128));
    wait_idle();
    if (!model.halted)
      fail("test setup: destination protection case did not take an exception");
    resume_engine();

    // a length error halts too
    push_op(standard_op(6, 12'h000, 6, 12'h000, 4100));
    push_op(standard_op(6, 12'h000, 6, 12'h000, 64));
    wait_idle();
    resume_engine();
    push_op(standard_op(6, 12'h000, 7, 12'h000, 64));
    wait_idle();
    keep_cpl_log = 0;
    check_counters();
  endtask

  // Pages 0 to 3 of the set spaces share translation set SET in their unit. The replacement
  // steps name the page used in every set, and whether it misses.
  localparam logic [15:0] SPACE_SET_SRC = 16'h0E5A;
  localparam logic [15:0] SPACE_SET_DST = 16'h0F3C;
  localparam int SET_STEPS[8] = '{0, 1, 0, 2, 0, 2, 1, 2};
  localparam bit SET_MISSES[8] = '{1, 1, 0, 1, 0, 0, 1, 0};

  function logic [51:0] set_page_vpn(logic [15:0] space, int set, int page);
    return {44'h900 + 44'(page), 8'(set) ^ space[7:0]};
  endfunction

  function op_t set_op(int set, int page);
    return make_op(SPACE_SET_SRC, vaddr(set_page_vpn(SPACE_SET_SRC, set, page), 32 * (set % 128)),
                   KEY_A, SPACE_SET_DST,
                   vaddr(set_page_vpn(SPACE_SET_DST, set, page), 32 * (set % 128)), KEY_B, 32);
  endfunction

  // Purge: new mappings and keys are used after it, op_ready is low while it runs
  task test_purge();
    logic [31:0] status;
    longint walks;
    longint write_done;
    longint drained;
    longint first_after;
    int seen_count;
    op_t probe;
    int probe_index;

    map_standard();

    // a PURGE written during the sweep after reset waits for it and runs its own
    sweep_watch = 0;
    ahb_write(REG_CONTROL, CONTROL_PURGE);
    probe_index = accepted_count;
    push_op(standard_op(0, 12'h000, 0, 12'h000, 32));
    wait_until_accepted(probe_index + 1);
    if (last_accept_cycle - rst_high_edge < 512)
      fail($sformatf("operation accepted %0d cycles after reset, before the second sweep could end",
                     last_accept_cycle - rst_high_edge));
    wait_idle();
    warm_pages(0, 12);

    // source page 3 is remapped and its key changed behind cached translations
    push_op(standard_op(3, 12'h000, 0, 12'h000, 256));
    wait_idle();
    probe_index = accepted_count;
    for (int i = 0; i < 4; i++)
      push_op(standard_op(4 + i, 12'h000, 4 + i, 12'h000, 4096));
    wait_until_accepted(probe_index + 1);
    model.page_table.map(SPACE_A, VPN_A + 52'd3, FRAME_A + 36'd50, 4'h9, 1'b1);
    ahb_write(REG_CONTROL, CONTROL_PURGE);
    write_done = cycle;
    read_status(status);
    if (!status[STATUS_PURGE_BUSY] || status[STATUS_PURGE_DONE])
      fail($sformatf("STATUS %h right after PURGE, expected purge busy", status));

    // an operation waits at the port until the purge is done
    probe_index = accepted_count + op_source_queue.size() + (source_busy ? 1 : 0);
    probe = standard_op(3, 12'h000, 8, 12'h000, 256);
    push_op(probe);
    drained = -1;
    first_after = -1;
    seen_count = accepted_count;
    while (accepted_count <= probe_index) begin
      @(posedge clk);
      if (drained < 0 && store_queue.size() == 0)
        drained = cycle;
      if (first_after < 0 && accepted_count != seen_count)
        first_after = cycle;
      if (cycle - write_done > 20000) begin
        fail("operation not accepted after PURGE");
        report_state();
        end_run();
      end
    end
    if (drained < 0 || first_after - drained < 250)
      fail($sformatf("operation accepted %0d cycles after the engine drained, before the purge sweep could end",
                     drained < 0 ? -1 : first_after - drained));
    poll_status(STATUS_PURGE_DONE, 1'b1);
    expect_reg(REG_STATUS, 32'h0, 32'h0000_0008);

    // the new key fails the fetch check, then key 9 reads the new frame
    wait_idle();
    if (last_cpl.status != STATUS_SRC_PROTECT)
      fail($sformatf("operation after PURGE completed with %s, expected a source protection exception",
                     cpl_text(last_cpl)));
    resume_engine();
    push_op(make_op(SPACE_A, vaddr(VPN_A + 52'd3, 0), 4'h9, SPACE_B, vaddr(VPN_B + 52'd8, 0),
                    KEY_B, 512));
    wait_idle();

    // a second PURGE while one runs is ignored
    model.page_table.map(SPACE_B, VPN_B + 52'd9, FRAME_B + 36'd51, KEY_B, 1'b0);
    ahb_write(REG_CONTROL, CONTROL_PURGE);
    ahb_write(REG_CONTROL, CONTROL_PURGE);
    write_done = cycle;
    probe_index = accepted_count;
    push_op(standard_op(9, 12'h000, 9, 12'h000, 256));
    wait_until_accepted(probe_index + 1);
    if (last_accept_cycle - write_done > 400)
      fail($sformatf("operation waited %0d cycles after two PURGE writes, more than one sweep",
                     last_accept_cycle - write_done));
    poll_status(STATUS_PURGE_DONE, 1'b1);
    wait_idle();

    // PURGE while halted: the younger operations drain with status 8 before the sweep
    model.page_table.unmap(SPACE_A, VPN_A + 52'd11);
    stall[PORT_CPL].hold_low = 1;
    push_op(standard_op(10, 12'hF80, 10, 12'h000, 256));
    push_op(standard_op(1, 12'h000, 2, 12'h000, 128));
    push_op(standard_op(2, 12'h000, 1, 12'h000, 128));
    wait_cycles(150);
    ahb_write(REG_CONTROL, CONTROL_PURGE);
    read_status(status);
    if (!status[STATUS_PURGE_BUSY] || !status[STATUS_HALTED])
      fail($sformatf("STATUS %h with PURGE written while halted", status));
    stall[PORT_CPL].hold_low = 0;
    poll_status(STATUS_PURGE_DONE, 1'b1);
    resume_engine();
    push_op(standard_op(1, 12'h000, 2, 12'h000, 128));
    wait_idle();
    check_idle_status();
    check_counters();

    // Least recently used replacement in every set of both units, from empty caches. In each
    // step one move per set touches the same page of that set in both units, so the step's
    // walks follow from the order of use: pages 0 1 0 2 0 2 1 2, where 2 replaces 1 and the
    // second 1 replaces 0. Some sets first take page 3 in step -1, which puts their pages in
    // the other ways, and every step visits the sets in a new random order.
    for (int set = 0; set < 256; set++)
      for (int page = 0; page < 4; page++) begin
        model.page_table.map(SPACE_SET_SRC, set_page_vpn(SPACE_SET_SRC, set, page),
                             36'h8_0000 + 36'(4 * set + page), KEY_A, 1'b1);
        model.page_table.map(SPACE_SET_DST, set_page_vpn(SPACE_SET_DST, set, page),
                             36'h9_0000 + 36'(4 * set + page), KEY_B, 1'b0);
      end
    walk_latency[0] = 2;
    walk_latency[1] = 2;
    for (int round = 0; round < 2; round++) begin
      int order[256];
      purge_engine();
      foreach (order[set])
        order[set] = set;
      for (int step = -1; step < 8; step++) begin
        int page;
        int expected;
        for (int i = 255; i > 0; i--) begin
          int j;
          int swap;
          j = $urandom_range(i);
          swap = order[i];
          order[i] = order[j];
          order[j] = swap;
        end
        page = step < 0 ? 3 : SET_STEPS[step];
        walks = count_walks;
        expected = 0;
        foreach (order[i])
          if (step >= 0 || $urandom_range(1)) begin
            push_op(set_op(order[i], page));
            if (step < 0 || SET_MISSES[step])
              expected += 2;
          end
        wait_idle();
        if (count_walks - walks != expected)
          fail($sformatf("round %0d step %0d of the replacement sequence (page %0d) made %0d walks, expected %0d",
                         round, step, page, count_walks - walks, expected));
      end
    end
    walk_latency[0] = 12;
    walk_latency[1] = 12;
    check_counters();
  endtask

  // Review R2: a fetch must wait for an older store to a page that is not yet translated
  task test_hold();
    logic [51:0] late_page;
    logic [35:0] late_frame;

    map_standard();
    late_page = VPN_B + 52'd21;
    late_frame = 36'h5_5000;
    model.page_table.map(SPACE_B, late_page, late_frame, KEY_B, 1'b0);
    model.page_table.map(SPACE_C, VPN_C + 52'd30, late_frame, KEY_A, 1'b0);
    warm_pages(0, 8);
    push_op(standard_op(20, 12'h000, 20, 12'h000, 64));
    push_op(make_op(SPACE_C, vaddr(VPN_C + 52'd30, 12'h400), KEY_A, SPACE_B,
                    vaddr(VPN_B + 52'd4, 0), KEY_B, 64));
    wait_idle();

    // A writes the first 256 bytes of the late frame, B reads them right behind A
    walk_slow[page_key(1'b1, SPACE_B, late_page)] = 400;
    push_op(standard_op(0, 12'h000, 20, 12'hF00, 512));
    push_op(make_op(SPACE_C, vaddr(VPN_C + 52'd30, 0), KEY_A, SPACE_B, vaddr(VPN_B + 52'd5, 0),
                    KEY_B, 256));
    push_op(make_op(SPACE_C, vaddr(VPN_C + 52'd30, 12'h080), KEY_A, SPACE_B,
                    vaddr(VPN_B + 52'd6, 12'h010), KEY_B, 200));
    wait_idle();

    // the same with the late page failing its walk
    model.page_table.unmap(SPACE_B, late_page + 52'd1);
    walk_slow[page_key(1'b1, SPACE_B, late_page + 52'd1)] = 300;
    push_op(standard_op(1, 12'h000, 21, 12'hF80, 384));
    push_op(make_op(SPACE_C, vaddr(VPN_C + 52'd30, 0), KEY_A, SPACE_B, vaddr(VPN_B + 52'd5, 0),
                    KEY_B, 256));
    wait_idle();
    if (model.halted)
      resume_engine();

    // a chain of moves each reading what the previous one stored
    for (int k = 0; k < 12; k++)
      push_op(make_op(SPACE_B, vaddr(VPN_B + 52'd6, (k % 8) * 256), KEY_B, SPACE_B,
                      vaddr(VPN_B + 52'd6, ((k + 1) % 8) * 256 + 8 * (k % 2)), KEY_B, 248));
    wait_idle();
    walk_slow.delete();

    // Younger moves store to the pages that older moves still read. Move k copies page k mod 8
    // to page k + 1 mod 8 of the same frames, so the move seven places younger stores to the
    // page that move k reads, at every queue position.
    for (int k = 0; k < 24; k++)
      push_op(make_op(SPACE_A, vaddr(VPN_A + 52'(k % 8), 0), KEY_A, SPACE_C,
                      vaddr(VPN_C + 52'((k + 1) % 8), 0), KEY_A, 4096));
    wait_idle();
    run_cases();
  endtask

  // Review S3: an operation that misses while younger 4 KB moves hit must not deadlock
  task test_slots();
    map_standard();
    model.page_table.unmap(SPACE_A, VPN_A + 52'd30);
    warm_pages(0, 12);

    walk_slow[page_key(1'b0, SPACE_A, VPN_A + 52'd20)] = 600;
    push_op(standard_op(20, 12'h100, 0, 12'h000, 64));
    push_op(standard_op(1, 12'h000, 2, 12'h000, 4096));
    push_op(standard_op(3, 12'h000, 4, 12'h000, 4096));
    push_op(standard_op(5, 12'h010, 6, 12'h020, 4000));
    wait_idle();

    walk_slow[page_key(1'b1, SPACE_B, VPN_B + 52'd22)] = 500;
    push_op(standard_op(7, 12'h000, 22, 12'h000, 128));
    push_op(standard_op(8, 12'h000, 9, 12'h000, 4096));
    push_op(standard_op(10, 12'h000, 11, 12'h000, 4096));
    wait_idle();

    // the slow walk fails: everything behind it is not executed
    walk_slow[page_key(1'b0, SPACE_A, VPN_A + 52'd30)] = 500;
    push_op(standard_op(30, 12'h000, 0, 12'h000, 64));
    push_op(standard_op(1, 12'h000, 2, 12'h000, 4096));
    push_op(standard_op(3, 12'h000, 4, 12'h000, 4096));
    wait_idle();
    resume_engine();

    // lines freed as stores drain, with a slow store port
    set_stall(PORT_ST, 30, 4, 40);
    for (int k = 0; k < 6; k++)
      push_op(standard_op(k, 12'h000, 6 + k, 12'h000, 4096));
    wait_idle();
    clear_stalls();
    walk_slow.delete();

    // One destination beat from the last beat of one line and the first of the next frees
    // both lines. More such moves than there are slots must all complete.
    for (int k = 0; k < 40; k++)
      push_op(standard_op(k % 8, 12'h0F8 + 12'h100 * (k % 15), 8 + k % 4, 12'h020 * k, 16));
    wait_idle();

    // One destination beat from beats 6 and 7 of a line frees that line only. The next move's
    // line is read only after all of it has arrived, because the store port is held.
    for (int k = 0; k < 4; k++) begin
      push_op(standard_op(k, 12'h0D8 + 12'h100 * k, 8, 12'h040 * k, 16));
      wait_idle();
      stall[PORT_ST].hold_low = 1;
      push_op(standard_op(k + 1, 12'h100 * k, 9, 12'h100 * k, 256));
      wait_cycles(200);
      stall[PORT_ST].hold_low = 0;
      wait_idle();
    end
  endtask

  // Review R7: completions held back for long stretches
  task test_cpl_stall();
    map_standard();
    warm_pages(0, 16);
    set_stall(PORT_CPL, 4, 100, 400);
    for (int k = 0; k < 64; k++)
      push_op(standard_op(k % 16, (k % 16) * 256, 16 + k % 8, ((k + 3) % 16) * 256, 256));
    wait_idle(100000);

    // The engine fills up behind a closed completion port. Moves of length 0 wait among them
    // for a completion record while younger moves with store beats are decided.
    clear_stalls();
    stall[PORT_CPL].hold_low = 1;
    for (int k = 0; k < 40; k++)
      push_op(standard_op(k % 8, 12'h020 * (k % 8), 24 + k % 8, 12'h100 * (k % 16),
                          k % 6 == 5 ? 0 : 64 + 32 * k));
    wait_cycles(1500);
    if (inflight.size() == 0)
      fail("no operation accepted while completions were held");
    stall[PORT_CPL].hold_low = 0;
    wait_idle();

    // short pulses of cpl_ready with store stalls
    set_stall(PORT_CPL, 60, 1, 30);
    set_stall(PORT_ST, 10, 1, 6);
    for (int k = 0; k < 48; k++)
      push_op(standard_op(k % 16, 12'h000, 32 + k % 16, 12'h010 * (k % 4),
                          k % 7 == 3 ? 0 : 32 * (1 + k % 12)));
    wait_idle(100000);
    clear_stalls();
    check_counters();
  endtask

  // Review R1: lines interleaved beat by beat under full-rate reads, with store stalls
  task test_interleave();
    map_standard();
    warm_pages(0, 20);
    fab_interleave = 1;
    fab_gather = 8;
    set_stall(PORT_ST, 8, 1, 6);
    for (int k = 0; k < 4; k++)
      push_op(standard_op(2 * k, 12'h010, 10 + k, 12'h020 * k, 4096));
    wait_idle();

    // longer store stalls and fabric gaps
    set_stall(PORT_ST, 3, 10, 60);
    fab_gap_pct = 15;
    for (int k = 0; k < 4; k++)
      push_op(standard_op(1 + 2 * k, 12'h0F0 - 12'h010 * k, 14 + k, 12'h008 * k, 4096 - 16 * k));
    wait_idle();

    // short moves, many lines in flight
    clear_stalls();
    fab_gap_pct = 0;
    fab_gather = 4;
    for (int k = 0; k < 40; k++)
      push_op(standard_op(k % 16, 12'h0C0 + 12'h100 * (k % 15), 18, 12'h040 * (k % 60), 96));
    wait_idle();
    fab_interleave = 0;

    // A short move's line arrives while the reads of a long move resume after a store stall,
    // and its beats collide with those reads and wait in the write skid. The store port opens
    // at a different cycle each time. Sixteen pairs fetch 48 lines, so the two passes of one
    // source offset put the short move's line in both halves of the slot ring.
    for (int k = 0; k < 64; k++) begin
      int first;
      first = accepted_count;
      stall[PORT_ST].hold_low = 1;
      push_op(standard_op(k % 8, 12'h000, 18, 12'h000, 512));
      push_op(standard_op(8 + k % 8, 12'h100 * (k % 16) + (k < 32 ? 12'h028 : 12'h0A8), 19,
                          12'h040 * (k % 32), 64));
      wait_until_accepted(first + 2);
      wait_cycles(50 + k % 16);
      stall[PORT_ST].hold_low = 0;
      wait_idle();
    end
  endtask

  // Review S5 and own overlap: results by operation offset, fetch and store on one line
  task test_overlap();
    map_standard();
    warm_pages(0, 8);
    push_op(make_op(SPACE_C, vaddr(VPN_C + 52'd2, 0), KEY_A, SPACE_B, vaddr(VPN_B, 0), KEY_B, 16));
    push_op(make_op(SPACE_A, vaddr(VPN_A, 0), KEY_A, SPACE_A, vaddr(VPN_A + 52'd3, 0), KEY_A, 16));
    wait_idle();

    // source and destination in one space and frame
    push_op(make_op(SPACE_A, vaddr(VPN_A + 52'd3, 12'h100), KEY_A, SPACE_A,
                    vaddr(VPN_A + 52'd3, 12'h100), KEY_A, 256));
    push_op(make_op(SPACE_A, vaddr(VPN_A + 52'd3, 12'h210), KEY_A, SPACE_A,
                    vaddr(VPN_A + 52'd3, 12'h200), KEY_A, 512));
    push_op(make_op(SPACE_A, vaddr(VPN_A + 52'd3, 12'h400), KEY_A, SPACE_A,
                    vaddr(VPN_A + 52'd3, 12'h410), KEY_A, 512));
    push_op(make_op(SPACE_A, vaddr(VPN_A + 52'd3, 12'h800), KEY_A, SPACE_A,
                    vaddr(VPN_A + 52'd3, 12'h92C), KEY_A, 1024));
    wait_idle();

    // overlap through a second space that maps the same frame, across a page boundary
    push_op(make_op(SPACE_A, vaddr(VPN_A + 52'd2, 12'hE00), KEY_A, SPACE_C,
                    vaddr(VPN_C + 52'd2, 12'hE40), KEY_A, 1024));
    push_op(make_op(SPACE_C, vaddr(VPN_C + 52'd4, 12'h040), KEY_A, SPACE_A,
                    vaddr(VPN_A + 52'd4, 12'h000), KEY_A, 2048));
    wait_idle();

    // fetch and store on one line: disjoint halves, then each move reads the line just stored
    push_op(make_op(SPACE_A, vaddr(VPN_A + 52'd5, 12'h080), KEY_A, SPACE_A,
                    vaddr(VPN_A + 52'd5, 12'h000), KEY_A, 128));
    push_op(make_op(SPACE_A, vaddr(VPN_A + 52'd5, 12'h000), KEY_A, SPACE_A,
                    vaddr(VPN_A + 52'd5, 12'h0A0), KEY_A, 96));
    for (int k = 0; k < 10; k++)
      push_op(make_op(SPACE_A, vaddr(VPN_A + 52'd5, (k % 2) * 12'h80), KEY_A, SPACE_A,
                      vaddr(VPN_A + 52'd5, ((k + 1) % 2) * 12'h80 + 4), KEY_A, 100));
    wait_idle();

    // The second source page maps the destination frame: offsets 256 to 511 are unpredictable.
    // The second page hits in the first move and misses in the second.
    model.page_table.map(SPACE_A, VPN_A + 52'd51, 36'h4_4000, KEY_A, 1'b1);
    model.page_table.map(SPACE_B, VPN_B + 52'd50, 36'h4_4000, KEY_B, 1'b0);
    model.page_table.map(SPACE_A, VPN_A + 52'd53, 36'h4_4001, KEY_A, 1'b1);
    model.page_table.map(SPACE_B, VPN_B + 52'd52, 36'h4_4001, KEY_B, 1'b0);
    push_op(standard_op(51, 12'h800, 50, 12'h800, 64));
    push_op(standard_op(50, 12'h000, 52, 12'h800, 64));
    wait_idle();
    push_op(standard_op(50, 12'hF00, 50, 12'h000, 512));
    push_op(standard_op(52, 12'hF00, 52, 12'h000, 512));
    wait_idle();

    // a younger move writes the line an older one reads, and the reverse, across spaces
    push_op(make_op(SPACE_A, vaddr(VPN_A + 52'd6, 12'h000), KEY_A, SPACE_B, vaddr(VPN_B + 52'd6, 0),
                    KEY_B, 256));
    push_op(make_op(SPACE_B, vaddr(VPN_B + 52'd7, 12'h000), KEY_B, SPACE_C,
                    vaddr(VPN_C + 52'd6, 12'h020), KEY_A, 200));
    push_op(make_op(SPACE_C, vaddr(VPN_C + 52'd6, 12'h000), KEY_A, SPACE_B,
                    vaddr(VPN_B + 52'd7, 12'h800), KEY_B, 256));
    wait_idle();
  endtask

  // resets of each domain alone, in mid-traffic
  task traffic_burst(int count, int first_page);
    for (int k = 0; k < count; k++)
      push_op(standard_op(first_page + k % 8, 12'h020 * k, first_page + 8 + k % 8,
                          12'h040 * (k % 9), 256 + 128 * (k % 7)));
  endtask

  task test_resets();
    logic [31:0] data;
    logic [31:0] rdata;
    int resp;

    map_standard();
    warm_pages(0, 16);
    ahb_write(REG_SCRATCH, 32'h1111_2222);

    // rst_n alone, asserted between edges in mid-traffic
    for (int round = 0; round < 2; round++) begin
      traffic_burst(24, 0);
      wait_cycles(180 + 70 * round);
      #(period_ns * (0.3 + 0.4 * round));
      drive.rst_n = 1'b0;
      repeat (7) @(posedge hclk);

      // the clk domain is in reset: AHB-Lite transfers get ERROR
      ahb_write(REG_SCRATCH, 32'hDEAD_0000, RESP_ERROR);
      ahb_read(REG_ID, data, RESP_ERROR);
      op_source_queue.delete();

      // an operation and an AHB-Lite transfer from the first cycle after the release
      push_op(standard_op(3, 12'h010, 4, 12'h020, 300));
      @(posedge clk);
      #(period_ns * 0.1);
      drive.rst_n = 1'b1;
      ahb_access(1, REG_SCRATCH, 32'h3333_4444, 3'b010, rdata, resp);
      wait_registers_ready();
      if (resp == RESP_ERROR)
        expect_reg(REG_SCRATCH, 32'h0);
      else if (resp == RESP_OKAY)
        expect_reg(REG_SCRATCH, 32'h3333_4444);
      else
        fail($sformatf("AHB-Lite write after rst_n got response %0d", resp));
      wait_idle();
      check_counters();
    end

    // hresetn alone, asserted at several phases while a write waits for the clk domain
    traffic_burst(40, 4);
    for (int round = 0; round < 8; round++) begin
      logic [31:0] old_value;
      logic [31:0] new_value;
      old_value = 32'hA000_0000 + round;
      new_value = 32'hB000_0000 + round;
      ahb_cmds.push_back('{seq: ahb_seq, write: 1'b1, addr: REG_SCRATCH, size: 3'b010,
                         wdata: old_value});
      ahb_seq++;
      while (!(dphase_valid && dphase_cmd.write))
        @(posedge hclk);
      #(0.3 + 1.3 * round);
      drive.hresetn = 1'b0;
      repeat (3) @(posedge hclk);
      if (ahb_cmds.size() != 0)
        fail("AHB-Lite command left queued across hresetn");
      ahb_cmds.push_back('{seq: ahb_seq, write: 1'b1, addr: REG_SCRATCH, size: 3'b010,
                         wdata: new_value});
      ahb_seq++;
      hresetn_release_request = 1;
      while (ahb_cmds.size() != 0 || aphase_valid || dphase_valid)
        @(posedge hclk);
      if (ahb_done[ahb_seq - 1].resp != RESP_OKAY)
        fail($sformatf("AHB-Lite write in the first cycle after hresetn got response %0d",
                       ahb_done[ahb_seq - 1].resp));
      expect_reg(REG_SCRATCH, new_value);
      wait_cycles(60);
      expect_reg(REG_SCRATCH, new_value);
    end

    // a write that completed OKAY survives hresetn right behind it
    ahb_write(REG_SCRATCH, 32'h5555_6666);
    #(1.1);
    drive.hresetn = 1'b0;
    repeat (2) @(posedge hclk);
    hresetn_release_request = 1;
    ahb_read(REG_SCRATCH, data);
    if (data != 32'h5555_6666)
      fail($sformatf("SCRATCH reads %h after hresetn, expected the completed write 55556666",
                     data));
    wait_idle();
    check_counters();

    // rst_n while an AHB-Lite write waits for the clk domain
    ahb_cmds.push_back('{seq: ahb_seq, write: 1'b1, addr: REG_SCRATCH, size: 3'b010,
                       wdata: 32'h7777_0000});
    ahb_seq++;
    while (!(dphase_valid && dphase_cmd.write))
      @(posedge hclk);
    @(posedge clk);
    #(period_ns * 0.45);
    drive.rst_n = 1'b0;
    while (!ahb_done.exists(ahb_seq - 1))
      @(posedge hclk);
    wait_cycles(20);
    @(posedge clk);
    #(period_ns * 0.6);
    drive.rst_n = 1'b1;
    wait_registers_ready();
    poll_status(STATUS_SWEEP_BUSY, 1'b0);
    expect_reg(REG_SCRATCH, 32'h0);
    traffic_burst(16, 2);
    wait_idle();
    check_counters();
  endtask

  // AHB-Lite slave and register map
  task test_ahb();
    logic [31:0] data;
    logic [31:0] rdata;
    int resp;
    int unsigned depth;

    // transfers in the first cycle after hresetn: a write and its read-back
    #(1.3);
    drive.hresetn = 1'b0;
    repeat (3) @(posedge hclk);
    ahb_cmds.push_back('{seq: ahb_seq, write: 1'b1, addr: REG_SCRATCH, size: 3'b010,
                       wdata: 32'h0BAD_F00D});
    ahb_cmds.push_back('{seq: ahb_seq + 1, write: 1'b0, addr: REG_SCRATCH, size: 3'b010,
                       wdata: '0});
    ahb_seq += 2;
    hresetn_release_request = 1;
    while (!ahb_done.exists(ahb_seq - 1))
      @(posedge hclk);
    if (ahb_done[ahb_seq - 2].resp != RESP_OKAY || ahb_done[ahb_seq - 1].resp != RESP_OKAY ||
        ahb_done[ahb_seq - 1].rdata != 32'h0BAD_F00D)
      fail($sformatf("write and read-back after hresetn: responses %0d %0d, read %h",
                     ahb_done[ahb_seq - 2].resp, ahb_done[ahb_seq - 1].resp,
                     ahb_done[ahb_seq - 1].rdata));

    // register map
    depth = xmv_pkg::QUEUE_DEPTH;
    expect_reg(REG_STATUS, 32'h0000_0021);
    poll_status(STATUS_SWEEP_BUSY, 1'b0);
    expect_reg(REG_ID, ID_VALUE);
    expect_reg(REG_CONFIG, {8'h00, 8'd4, 8'd32, 4'h0, 4'(depth)});
    expect_reg(REG_CONTROL, 32'h0);
    check_idle_status();
    check_counters();
    for (logic [11:0] offset = 12'h028; offset < 12'h040; offset += 12'h004) begin
      ahb_write(offset, 32'hFFFF_FFFF);
      expect_reg(offset, 32'h0);
    end
    ahb_write(12'hFFC, 32'h1234_5678);
    expect_reg(12'hFFC, 32'h0);
    expect_reg(REG_SCRATCH, 32'h0BAD_F00D);
    ahb_write(REG_SCRATCH + 12'h3, 32'h0BAD_0003);
    expect_reg(REG_SCRATCH + 12'h1, 32'h0BAD_0003);
    expect_reg(REG_SCRATCH + 12'h2, 32'h0BAD_0003);
    ahb_write(REG_SCRATCH, 32'h0BAD_F00D);
    ahb_write(REG_ID, 32'h0);
    expect_reg(REG_ID, ID_VALUE);
    ahb_write(REG_CONTROL, 32'h0);
    check_idle_status();

    // sizes other than a word get ERROR and no access
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        ahb_access(1, REG_SCRATCH, 32'h0, 3'(size), rdata, resp);
        if (resp != RESP_ERROR)
          fail($sformatf("write of size %0d got response %0d, expected ERROR", size, resp));
        ahb_access(0, REG_ID, 32'h0, 3'(size), rdata, resp);
        if (resp != RESP_ERROR)
          fail($sformatf("read of size %0d got response %0d, expected ERROR", size, resp));
      end
    expect_reg(REG_SCRATCH, 32'h0BAD_F00D);

    // back-to-back transfers
    for (int i = 0; i < 8; i++)
      ahb_cmds.push_back('{seq: ahb_seq + i, write: i % 2 == 0, addr: REG_SCRATCH, size: 3'b010,
                         wdata: 32'h100 + i});
    ahb_seq += 8;
    while (!ahb_done.exists(ahb_seq - 1))
      @(posedge hclk);
    for (int i = 1; i < 8; i += 2)
      if (ahb_done[ahb_seq - 8 + i].rdata != 32'h100 + i - 1 ||
          ahb_done[ahb_seq - 8 + i].resp != RESP_OKAY)
        fail($sformatf("pipelined read %0d returned %h, expected %h", i,
                       ahb_done[ahb_seq - 8 + i].rdata, 32'h100 + i - 1));

    // counters follow the traffic, and CLEAR_COUNTERS zeroes them
    map_standard();
    model.page_table.unmap(SPACE_A, VPN_A + 52'd7);
    warm_pages(0, 4);
    push_op(standard_op(6, 12'hF00, 1, 12'h000, 512));
    push_op(standard_op(1, 12'h000, 1, 12'h000, 64));
    wait_idle();
    resume_engine();
    for (int k = 0; k < 6; k++)
      push_op(standard_op(k % 4, 12'h030 * k, 2, 12'h100 * k, 200));
    wait_idle();
    check_counters();
    ahb_write(REG_CONTROL, CONTROL_CLEAR);
    count_ops = 0;
    count_beats = 0;
    count_exceptions = 0;
    count_walks = 0;
    count_lines = 0;
    check_counters();

    // ERROR while rst_n holds the clk domain in reset; registers reset with it
    @(posedge clk);
    #(period_ns * 0.35);
    drive.rst_n = 1'b0;
    repeat (7) @(posedge hclk);
    ahb_write(REG_SCRATCH, 32'h4444_4444, RESP_ERROR);
    ahb_read(REG_SCRATCH, data, RESP_ERROR);
    ahb_read(REG_ID, data, RESP_ERROR);
    @(posedge clk);
    #(period_ns * 0.55);
    drive.rst_n = 1'b1;
    wait_registers_ready();
    poll_status(STATUS_SWEEP_BUSY, 1'b0);
    expect_reg(REG_SCRATCH, 32'h0);
    check_counters();
    push_op(standard_op(0, 12'h000, 3, 12'h000, 128));
    wait_idle();
    check_counters();
  endtask
