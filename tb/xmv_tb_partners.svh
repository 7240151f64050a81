// Partners of the engine, scoreboard and protocol checks

  function void fail(string message);
    errors++;
    $display("BENCH FAIL test=%s cycle=%0d: %s", test_name, cycle, message);
    if (errors >= 10) begin
      $display("BENCH FAIL test=%s: stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  function void end_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL test=%s: %0d errors", test_name, errors);
    $finish;
  endfunction

  function void bench_init();
    errors = 0;
    cycle = 0;
    hcycle = 0;
    finished = 0;
    model = new();
    fabric_memory = new();
    accepted_count = 0;
    last_accept_cycle = 0;
    completed_count = 0;
    for (int i = 0; i < 16; i++)
      status_count[i] = 0;
    outstanding = 0;
    outstanding_before = 0;
    finished_waiting = 0;
    next_tag = '0;
    count_ops = 0;
    count_beats = 0;
    count_exceptions = 0;
    count_walks = 0;
    count_lines = 0;
    for (int p = 0; p < 5; p++)
      stall[p] = '{low_pct: 0, low_min: 1, low_max: 1, remaining: 0, hold_low: 0};
    source_busy = 0;
    source_limit = 0;
    source_op = '0;
    cpl_waiting = 0;
    last_cpl = '0;
    keep_cpl_log = 0;
    walk_current = null;
    walk_busy[0] = 0;
    walk_busy[1] = 0;
    walk_latency[0] = 12;
    walk_latency[1] = 12;
    walk_jitter = 0;
    purge_window = 0;
    purge_written = 0;
    for (int i = 0; i < 32; i++)
      fab_busy_id[i] = 0;
    fab_next_id = 0;
    fab_latency = 40;
    fab_gap_pct = 0;
    fab_interleave = 0;
    fab_gather = 1;
    fab_req_waiting = 0;
    fab_req_present = 0;
    st_waiting = 0;
    st_present = 0;
    measure_active = 0;
    issue_latency_max = 0;
    beat_latency_max = 0;
    record_handshakes = 0;
    record_stores = 0;
    store_first_cycle = -1;
    store_last_cycle = -1;
    store_beats_seen = 0;
    rst_low_history = 3'b000;
    seen_reset = 0;
    partner_reset = 1;
    rst_high_edge = -1;
    sweep_watch = 0;
    prev_cpl_hold = 0;
    prev_walk_hold = 0;
    prev_fab_hold = 0;
    prev_st_hold = 0;
    prev_cpl_payload = '0;
    prev_walk_payload = '0;
    prev_fab_payload = '0;
    prev_st_payload = '0;
    ahb_seq = 0;
    ahb_pipeline = 1;
    aphase_valid = 0;
    dphase_valid = 0;
    aphase_cmd = '{seq: -1, write: 0, addr: '0, size: '0, wdata: '0};
    dphase_cmd = aphase_cmd;
    prev_hreadyout = 1;
    prev_hresp = 0;
    prev_hrdata = '0;
    hresetn_release_request = 0;
    error_first_seen = 0;
    ahb_transfers = 0;
    dphase_cycles = 0;
    rst_level_h = 1'b0;
    rst_rise_ns = 0.0;
    hresetn_rise_ns = 0.0;
    rst_edges = 0;
    fall_edges = 0;
    rst_allowance = 0;
    rst_epoch = 0;
    okay_since_seen = 0;
    dphase_level = 1'b0;
    dphase_edges = 0;
    dphase_fall_edges = 0;
    dphase_allowance = 0;
    dphase_epoch = 0;
    dphase_address_ns = 0.0;
    dphase_at_fall = 0;
    dphase_wait_edges = 0;
    dphase_wait_limit = 0;
    dphase_wait_close = 0;
    dphase_overdue = 0;
    fall_end_max = '{0, 0};
    rise_error_max = '{0, 0};
    dphase_max = 0;
    reset_figures = 0;
    reset_close_figures = 0;
    trial_text = "";

    // inputs, all low and a word size on the bus
    drive = '0;
    drive.hsize = 3'b010;
    edge_rst_n = 1'b0;
    edge_hresetn = 1'b0;
  endfunction

  // throttle of one port: a low stretch starts with low_pct percent each cycle
  function bit stall_ready(int port);
    if (stall[port].hold_low)
      return 0;
    if (stall[port].remaining > 0) begin
      stall[port].remaining--;
      return 0;
    end
    if (stall[port].low_pct > 0 && $urandom_range(99) < stall[port].low_pct) begin
      stall[port].remaining = $urandom_range(stall[port].low_max, stall[port].low_min) - 1;
      return 0;
    end
    return 1;
  endfunction

  function void set_stall(int port, int low_pct, int low_min, int low_max);
    stall[port].low_pct = low_pct;
    stall[port].low_min = low_min;
    stall[port].low_max = low_max;
    stall[port].remaining = 0;
  endfunction

  function void clear_stalls();
    for (int p = 0; p < 5; p++) begin
      set_stall(p, 0, 1, 1);
      stall[p].hold_low = 0;
    end
  endfunction

  function logic [68:0] page_key(logic side, logic [15:0] space, logic [51:0] vpn);
    return {side, space, vpn};
  endfunction

  function logic [8:0] set_key(logic side, logic [15:0] space, logic [51:0] vpn);
    return {side, vpn[7:0] ^ space[7:0]};
  endfunction

  function logic [255:0] junk256();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  // Partners and the scoreboard are reset with rst_n. Whatever the operations still in the
  // engine stored is accepted as the new memory image, because every stored beat was checked
  // when it was accepted.
  function void reset_partners();
    foreach (inflight[i]) begin
      xmv_result result;
      result = inflight[i].result;
      foreach (result.store_beats[j])
        for (int k = 0; k < 32; k++)
          if (result.store_beats[j].mask[k])
            model.memory.write_byte({result.store_beats[j].addr, 5'(k)},
                                    fabric_memory.read_byte({result.store_beats[j].addr, 5'(k)}),
                                    1);
    end
    inflight.delete();
    store_queue.delete();
    fetch_line.delete();
    fetch_owner.delete();
    walk_allowed.delete();
    outstanding = 0;
    finished_waiting = 0;
    source_busy = 0;
    cpl_waiting = 0;
    fab_pending.delete();
    for (int i = 0; i < 32; i++)
      fab_busy_id[i] = 0;
    fab_next_id = 0;
    fab_req_waiting = 0;
    st_waiting = 0;
    walk_queue.delete();
    walk_current = null;
    walk_busy[0] = 0;
    walk_busy[1] = 0;
    cached_page.delete();
    model.halted = 0;
    case_note_reset();
    count_ops = 0;
    count_beats = 0;
    count_exceptions = 0;
    count_walks = 0;
    count_lines = 0;
  endfunction

  // op source
  function void op_source_step();
    if (partner_reset) begin
      drive.op_valid = 1'b0;
      return;
    end
    if (!source_busy && op_source_queue.size() > 0 &&
        (source_limit == 0 || outstanding_before < source_limit) && stall_ready(PORT_OP)) begin
      source_op = op_source_queue.pop_front();
      source_busy = 1;
    end
    drive.op_valid = source_busy;
    if (source_busy)
      drive.op = source_op;
    else
      drive.op = {$urandom, junk256()};
    if (source_busy && op_ready) begin
      op_accept(source_op);
      source_busy = 0;
    end
  endfunction

  function void op_accept(op_t op);
    tb_op entry;
    entry = new();
    if (purge_written) begin
      purge_window = 0;
      purge_written = 0;
    end
    entry.result = model.execute(op);
    entry.index = accepted_count;
    entry.accept_cycle = cycle;
    last_accept_cycle = cycle;
    entry.measure = measure_active;
    entry.stores_done = entry.result.store_beats.size() == 0;
    entry.last_store_cycle = -1;
    entry.presented = 0;
    entry.stored_beats = 0;
    entry.fetched_lines = 0;
    accepted_count++;
    if (entry.result.dst_alias)
      fail($sformatf("test setup: destination bytes alias within one operation (%s)",
                     op_text(op)));
    inflight.push_back(entry);
    if (!entry.stores_done) begin
      store_queue.push_back(entry);
      outstanding++;
    end
    foreach (entry.result.lines[i]) begin
      fetch_line.push_back(entry.result.lines[i]);
      fetch_owner.push_back(entry);
    end
    foreach (entry.result.pages[i]) begin
      logic [68:0] key;
      key = entry.result.pages[i];
      if (walk_allowed.exists(key))
        walk_allowed[key]++;
      else
        walk_allowed[key] = 1;
    end
    if (record_handshakes)
      handshake_cycles.push_back(cycle);
    case_note_accept(entry);
  endfunction

  // completion sink
  function void completion_step();
    cpl_t seen;
    tb_op head;
    drive.cpl_ready = partner_reset ? 1'b0 : stall_ready(PORT_CPL);
    if (partner_reset || !cpl_valid) begin
      cpl_waiting = 0;
      return;
    end
    seen = '{tag: cpl_tag, status: cpl_status, src_addr: cpl_src_addr, dst_addr: cpl_dst_addr,
             len: cpl_len};
    if (inflight.size() == 0) begin
      if (!cpl_waiting)
        fail($sformatf("completion with no operation in the engine: %s", cpl_text(seen)));
      cpl_waiting = !drive.cpl_ready;
      return;
    end
    cpl_waiting = !drive.cpl_ready;
    head = inflight[0];
    if (!head.presented) begin
      head.presented = 1;
      case_note_presented(head);
      if (seen != head.result.cpl)
        fail($sformatf("completion %s, expected %s for operation %0d (%s)", cpl_text(seen),
                       cpl_text(head.result.cpl), head.index, op_text(head.result.op)));
      if (!head.stores_done)
        fail($sformatf("completion of operation %0d before its last store beat", head.index));
      if (head.measure && head.result.cpl.status inside {[STATUS_SRC_XLATE : STATUS_LENGTH]} &&
          head.result.boundary == 0)
        note_issue_latency(head, cycle - head.accept_cycle);
    end
    if (drive.cpl_ready) begin
      if (head.last_store_cycle >= cycle)
        fail($sformatf("completion of operation %0d accepted at the edge of its last store beat",
                       head.index));
      void'(inflight.pop_front());
      case_note_completion(head, seen);
      if (head.result.store_beats.size() > 0)
        finished_waiting--;
      completed_count++;
      status_count[seen.status]++;
      count_ops++;
      if (seen.status inside {[STATUS_SRC_XLATE : STATUS_LENGTH]})
        count_exceptions++;
      last_cpl = seen;
      if (keep_cpl_log)
        cpl_log.push_back(seen);
      foreach (head.result.pages[i]) begin
        logic [68:0] key;
        key = head.result.pages[i];
        if (walk_allowed.exists(key)) begin
          walk_allowed[key]--;
          if (walk_allowed[key] == 0)
            walk_allowed.delete(key);
        end
      end
    end
  endfunction

  function void note_issue_latency(tb_op entry, longint latency);
    if (latency > issue_latency_max)
      issue_latency_max = int'(latency);
  endfunction

  // walker
  function void walker_step();
    drive.walk_rsp_valid = 1'b0;
    drive.walk_rsp_side = 1'($urandom);
    drive.walk_rsp_fault = 1'($urandom);
    drive.walk_rsp_frame = {4'($urandom), $urandom};
    drive.walk_rsp_key = 4'($urandom);
    drive.walk_rsp_fp = 1'($urandom);
    drive.walk_req_ready = 1'b0;
    if (partner_reset)
      return;

    // response
    if (walk_current == null && walk_queue.size() > 0) begin
      int pick;
      pick = -1;
      foreach (walk_queue[i])
        if (walk_queue[i].ready_at <= cycle && (pick < 0 || walk_queue[i].ready_at <
                                                walk_queue[pick].ready_at))
          pick = i;
      if (pick >= 0) begin
        walk_current = walk_queue[pick];
        walk_queue.delete(pick);
      end
    end
    if (walk_current != null) begin
      drive.walk_rsp_valid = 1'b1;
      drive.walk_rsp_side = walk_current.side;
      drive.walk_rsp_fault = walk_current.fault;
      drive.walk_rsp_frame = walk_current.fault ? 36'($urandom) : walk_current.frame;
      drive.walk_rsp_key = walk_current.key;
      drive.walk_rsp_fp = walk_current.fp;
      if (walk_rsp_ready) begin
        case_note_walk_answer(walk_current);
        if (!walk_current.fault && !purge_window)
          cached_page[set_key(walk_current.side, walk_current.space, walk_current.vpn)] =
              page_key(walk_current.side, walk_current.space, walk_current.vpn);
        walk_busy[walk_current.side] = 0;
        walk_current = null;
      end
    end

    // request
    drive.walk_req_ready = stall_ready(PORT_WALK_REQ);
    if (walk_req_valid && drive.walk_req_ready) begin
      walk_answer answer;
      pte_t entry;
      logic [68:0] key;
      int latency;
      key = page_key(walk_req_side, walk_req_space, walk_req_vpn);
      if (walk_busy[walk_req_side])
        fail($sformatf("second walk request on side %0d while one is in flight", walk_req_side));
      if (!walk_allowed.exists(key))
        fail($sformatf("walk request side %0d space %0h vpn %0h that no operation in the engine touches",
                       walk_req_side, walk_req_space, walk_req_vpn));

      // A page refilled into a set stays cached until another page is refilled into that set
      // of the unit, a purge or a reset. We assume that the engine looks nothing up while a
      // walk is out, so every lookup sees the refills before it and such a page is never walked
      // again. The specification alone would allow a second walk for a page that two
      // operations missed before its refill.
      if (cached_page.exists(set_key(walk_req_side, walk_req_space, walk_req_vpn)) &&
          cached_page[set_key(walk_req_side, walk_req_space, walk_req_vpn)] == key)
        fail($sformatf("walk request side %0d space %0h vpn %0h for a page refilled since the last purge, with no other page refilled into its set",
                       walk_req_side, walk_req_space, walk_req_vpn));
      walk_busy[walk_req_side] = 1;
      count_walks++;
      entry = model.page_table.lookup(walk_req_space, walk_req_vpn);
      answer = new();
      answer.side = walk_req_side;
      answer.space = walk_req_space;
      answer.vpn = walk_req_vpn;
      answer.fault = entry.fault;
      answer.frame = entry.frame;
      answer.key = entry.key;
      answer.fp = entry.fp;
      latency = walk_slow.exists(key) ? walk_slow[key] : walk_latency[walk_req_side];
      if (walk_jitter > 0)
        latency += $urandom_range(walk_jitter);
      answer.ready_at = cycle + (latency < 1 ? 1 : latency);
      case_note_walk_request(answer);
      walk_queue.push_back(answer);
    end
  endfunction

  // fabric requests; the line is read from memory when the request is accepted
  function void fabric_request_step();
    drive.fab_req_ready = partner_reset ? 1'b0 : stall_ready(PORT_FAB_REQ);
    if (partner_reset || !fab_req_valid) begin
      fab_req_waiting = 0;
      return;
    end
    if (!fab_req_waiting)
      fab_req_present = cycle;
    fab_req_waiting = !drive.fab_req_ready;
    if (drive.fab_req_ready) begin
      fab_line line;
      if (fab_busy_id[fab_req_id])
        fail($sformatf("fetch reuses slot %0d before its line has fully returned", fab_req_id));
      if (fab_next_id >= 0 && int'(fab_req_id) != fab_next_id)
        fail($sformatf("fetch uses slot %0d out of ring order, expected %0d", fab_req_id,
                       fab_next_id));
      fab_next_id = (int'(fab_req_id) + 1) % 32;
      case_note_fetch(fab_req_id, fab_req_addr);
      if (fetch_line.size() == 0)
        fail($sformatf("fetch of line %0h that no operation needs", fab_req_addr));
      else begin
        tb_op owner;
        owner = fetch_owner.pop_front();
        if (fetch_line.pop_front() != fab_req_addr)
          fail($sformatf("fetch of line %0h, expected line %0h of operation %0d (%s)",
                         fab_req_addr, owner.result.lines[owner.fetched_lines], owner.index,
                         op_text(owner.result.op)));
        if (owner.fetched_lines == 0 && owner.measure)
          note_issue_latency(owner, fab_req_present - owner.accept_cycle);
        owner.fetched_lines++;
      end
      if (fab_pending.size() >= 32)
        fail("more than 32 lines outstanding at the fabric");
      line = new();
      line.id = fab_req_id;
      line.line = fab_req_addr;
      for (int b = 0; b < 8; b++)
        line.data[b] = fabric_memory.read_beat({fab_req_addr, 3'(b)});
      line.start = cycle + fab_latency;
      line.served = 0;
      line.next = 0;
      fab_pending.push_back(line);
      fab_busy_id[fab_req_id] = 1;
      count_lines++;
    end
  endfunction

  // Fabric read data: beats of a line in address order. Lines return in request order, or,
  // when interleaving, one beat at a time from the least recently served line.
  function void fabric_data_step();
    int pick;
    int active;
    fab_line line;
    drive.fab_rd_valid = 1'b0;
    drive.fab_rd_id = 5'($urandom);
    drive.fab_rd_data = junk256();
    if (partner_reset || fab_pending.size() == 0)
      return;
    if (fab_gap_pct > 0 && $urandom_range(99) < fab_gap_pct)
      return;
    pick = -1;
    if (!fab_interleave) begin
      // lines return in request order, passing over a held line
      for (int i = 0; i < fab_pending.size(); i++)
        if (!fabric_line_held(fab_pending[i])) begin
          if (fab_pending[i].start <= cycle)
            pick = i;
          break;
        end
    end else begin
      active = 0;
      foreach (fab_pending[i])
        if (fab_pending[i].start <= cycle && !fabric_line_held(fab_pending[i])) begin
          active++;
          if (pick < 0 || fab_pending[i].served < fab_pending[pick].served)
            pick = i;
        end
      if (active < fab_gather && fab_pending[0].start + 24 > cycle)
        pick = -1;
    end
    if (pick < 0)
      return;
    line = fab_pending[pick];
    drive.fab_rd_valid = 1'b1;
    drive.fab_rd_id = line.id;
    drive.fab_rd_data = line.data[line.next];
    if (measure_active)
      fab_beat_cycle[{line.line, 3'(line.next)}] = cycle;
    line.served = cycle;
    case_note_beat(line.id);
    line.next++;
    if (line.next == 8) begin
      fab_busy_id[line.id] = 0;
      fab_pending.delete(pick);
    end
  endfunction

  // store sink
  function void store_step();
    drive.st_ready = partner_reset ? 1'b0 : stall_ready(PORT_ST);
    if (partner_reset || !st_valid) begin
      st_waiting = 0;
      return;
    end
    if (!st_waiting)
      st_present = cycle;
    st_waiting = !drive.st_ready;
    if (!drive.st_ready)
      return;
    check_store(st_addr, st_data, st_mask);
    fabric_memory.write_beat(st_addr, st_data, st_mask);
    count_beats++;
    if (record_stores) begin
      if (store_first_cycle < 0)
        store_first_cycle = cycle;
      store_last_cycle = cycle;
      store_beats_seen++;
    end
  endfunction

  // every store beat is the next one of the oldest operation that still stores
  function void check_store(logic [42:0] beat, logic [255:0] data, logic [31:0] mask);
    tb_op head;
    store_beat_t expected;
    logic [31:0] compare;
    if (store_queue.size() == 0) begin
      fail($sformatf("store beat %0h mask %h with no operation left to store", {beat, 5'h0},
                     mask));
      return;
    end
    head = store_queue[0];
    case_note_store(head, beat);
    expected = head.result.store_beats[head.stored_beats];
    if (beat != expected.addr || mask != expected.mask)
      fail($sformatf("store beat %0h mask %h, expected beat %0h mask %h (beat %0d of operation %0d, %s)",
                     {beat, 5'h0}, mask, {expected.addr, 5'h0}, expected.mask,
                     head.stored_beats, head.index, op_text(head.result.op)));
    else begin
      compare = mask & expected.known;
      for (int k = 0; k < 32; k++)
        if (compare[k] && data[8*k +: 8] != expected.data[8*k +: 8]) begin
          fail($sformatf("store beat %0h byte %0d is %h, expected %h (operation %0d, %s)",
                         {beat, 5'h0}, k, data[8*k +: 8], expected.data[8*k +: 8], head.index,
                         op_text(head.result.op)));
          break;
        end
      if (head.measure)
        note_beat_latency(head, beat, mask);
    end
    head.stored_beats++;
    if (head.stored_beats == head.result.store_beats.size()) begin
      head.stores_done = 1;
      head.last_store_cycle = cycle;
      void'(store_queue.pop_front());
      outstanding--;

      // the output register and four records hold every finished operation
      finished_waiting++;
      if (finished_waiting > 5)
        fail($sformatf("%0d operations have all their store beats accepted and wait for completion, more than the 5 completion records",
                       finished_waiting));
    end
  endfunction

  // beat latency: fabric beat to the first store beat that uses one of its bytes
  function void note_beat_latency(tb_op entry, logic [42:0] beat, logic [31:0] mask);
    xmv_result result;
    result = entry.result;
    for (int k = 0; k < 32; k++)
      if (mask[k]) begin
        logic [47:0] dst_byte;
        logic [47:0] src_byte;
        int offset;
        dst_byte = {beat, 5'(k)};
        if (dst_byte >= result.dst_real[0] &&
            dst_byte < result.dst_real[0] + 48'(result.first_span[1]))
          offset = int'(dst_byte - result.dst_real[0]);
        else
          offset = result.first_span[1] + int'(dst_byte - result.dst_real[1]);
        if (offset < result.first_span[0])
          src_byte = result.src_real[0] + 48'(offset);
        else
          src_byte = result.src_real[1] + 48'(offset - result.first_span[0]);
        if (!src_beat_used.exists(src_byte[47:5])) begin
          src_beat_used[src_byte[47:5]] = 1;
          if (!fab_beat_cycle.exists(src_byte[47:5]))
            fail($sformatf("store beat %0h uses source beat %0h that the fabric never returned",
                           {beat, 5'h0}, {src_byte[47:5], 5'h0}));
          else if (st_present - fab_beat_cycle[src_byte[47:5]] > beat_latency_max)
            beat_latency_max = int'(st_present - fab_beat_cycle[src_byte[47:5]]);
        end
      end
  endfunction

  // protocol checks on the clk domain outputs
  function void output_checks();
    bit in_reset;
    in_reset = rst_low_history[2];
    if (!edge_rst_n) begin
      seen_reset = 1;
      sweep_watch = 0;
      rst_high_edge = -1;
    end else if (seen_reset && rst_high_edge < 0) begin
      rst_high_edge = cycle;
      sweep_watch = 1;
    end
    if (in_reset) begin
      if (op_ready || cpl_valid || walk_req_valid || walk_rsp_ready || fab_req_valid || st_valid)
        fail($sformatf("valid or ready output high while the clk domain is in reset (op_ready %b cpl_valid %b walk_req_valid %b walk_rsp_ready %b fab_req_valid %b st_valid %b)",
                       op_ready, cpl_valid, walk_req_valid, walk_rsp_ready, fab_req_valid,
                       st_valid));
    end

    // op_ready rises 256 to 264 cycles after rst_n is first sampled high
    if (sweep_watch && rst_high_edge >= 0) begin
      if (op_ready) begin
        sweep_watch = 0;
        if (cycle - rst_high_edge < 256)
          fail($sformatf("op_ready rose %0d cycles after rst_n was sampled high, during the cache sweep",
                         cycle - rst_high_edge));
      end else if (cycle - rst_high_edge > 264) begin
        sweep_watch = 0;
        fail($sformatf("op_ready still low %0d cycles after rst_n was sampled high",
                       cycle - rst_high_edge));
      end
    end
    if (rst_low_history == 3'b000 && seen_reset && !walk_rsp_ready)
      fail("walk_rsp_ready low with the clk domain out of reset");

    // valid and payload held while not ready
    if (rst_low_history == 3'b000 && !partner_reset) begin
      if (prev_cpl_hold && (!cpl_valid || prev_cpl_payload != {cpl_tag, cpl_status, cpl_src_addr,
                            cpl_dst_addr, cpl_len}))
        fail("completion changed while cpl_valid was high and cpl_ready low");
      if (prev_walk_hold && (!walk_req_valid || prev_walk_payload != {walk_req_side,
                             walk_req_space,
                             walk_req_vpn}))
        fail("walk request changed while walk_req_valid was high and walk_req_ready low");
      if (prev_fab_hold && (!fab_req_valid || prev_fab_payload != {fab_req_id, fab_req_addr}))
        fail("fetch request changed while fab_req_valid was high and fab_req_ready low");
      if (prev_st_hold && (!st_valid || prev_st_payload != {st_addr, st_data, st_mask}))
        fail("store beat changed while st_valid was high and st_ready low");
    end
  endfunction

  function void snapshot_outputs();
    prev_cpl_hold = cpl_valid && !drive.cpl_ready;
    prev_cpl_payload = {cpl_tag, cpl_status, cpl_src_addr, cpl_dst_addr, cpl_len};
    prev_walk_hold = walk_req_valid && !drive.walk_req_ready;
    prev_walk_payload = {walk_req_side, walk_req_space, walk_req_vpn};
    prev_fab_hold = fab_req_valid && !drive.fab_req_ready;
    prev_fab_payload = {fab_req_id, fab_req_addr};
    prev_st_hold = st_valid && !drive.st_ready;
    prev_st_payload = {st_addr, st_data, st_mask};
  endfunction

  // One clk cycle of every partner, in a fixed order. A fetch accepted in the same cycle as a
  // store beat reads memory without that beat, and the op source counts an operation as
  // outstanding up to the edge at which its last store beat is accepted.
  function void clk_step();
    cycle++;
    outstanding_before = outstanding;
    rst_low_history = {rst_low_history[1:0], !edge_rst_n};
    if (!drive.rst_n && !partner_reset)
      reset_partners();
    partner_reset = !drive.rst_n;
    output_checks();
    fabric_request_step();
    store_step();
    completion_step();
    walker_step();
    fabric_data_step();
    op_source_step();
    snapshot_outputs();
    case_step();
  endfunction

  // rst_n against the slave's edges. Every change since the last hclk edge starts its count at
  // this edge, however short the pulse. Edges count only with hresetn high, and the count
  // starts over while hresetn is low until the figures have run out, because the figures of
  // Hulun-XMV interface, Resets count from hresetn rising where that is later. The allowance
  // for a reset close behind another is judged on the times themselves, since the fall may
  // lie anywhere between two edges.
  function void rst_n_step();
    int edge_count;
    real close_ns;
    edge_count = edge_hresetn ? 1 : 0;
    foreach (edge_rst_n_changes[i])
      if (edge_rst_n_changes[i] !== rst_level_h && edge_rst_n_changes[i] !== 1'bx) begin
        if (!edge_rst_n_changes[i]) begin
          close_ns = real'(RESET_RISE_LIMIT + rst_allowance + RESET_CLOSE_WINDOW) * hclk_period_ns;
          rst_allowance = edge_rst_n_change_ns[i] - (rst_rise_ns > hresetn_rise_ns ?
                                                     rst_rise_ns : hresetn_rise_ns) <= close_ns ?
                          RESET_CLOSE_ALLOWANCE : 0;
          fall_edges = 0;
          if (dphase_valid && !dphase_at_fall) begin
            dphase_at_fall = 1;
            dphase_wait_edges = 0;
            dphase_wait_limit = RESET_FALL_LIMIT + rst_allowance + RESET_WAIT_LIMIT;
            dphase_wait_close = rst_allowance != 0;
          end
        end
        if (edge_rst_n_changes[i])
          rst_rise_ns = edge_rst_n_change_ns[i];
        rst_level_h = edge_rst_n_changes[i];
        rst_edges = 0;
        rst_epoch++;
        okay_since_seen = 0;
      end
    if (edge_hresetn) begin
      rst_edges = rst_edges < RESET_COUNT_END ? rst_edges + 1 : rst_edges;
      fall_edges = fall_edges < RESET_COUNT_END ? fall_edges + 1 : fall_edges;
    end else begin
      rst_edges = rst_edges <= RESET_RISE_LIMIT + RESET_CLOSE_ALLOWANCE ? 0 : rst_edges;
      fall_edges = fall_edges <= RESET_RISE_LIMIT + RESET_CLOSE_ALLOWANCE ? 0 : fall_edges;
    end
    if (dphase_at_fall)
      dphase_wait_edges += edge_count;
  endfunction

  function string ahb_text(ahb_cmd_t cmd);
    if (cmd.write)
      return $sformatf("AHB-Lite write of %h", cmd.addr);
    return $sformatf("AHB-Lite read of %h", cmd.addr);
  endfunction

  // AHB-Lite transfer ended: response rules against the clk domain's reset
  function void ahb_complete(int resp);
    bit word;
    bit same_epoch;
    int fall_limit;
    int rise_limit;
    ahb_done[dphase_cmd.seq] = '{rdata: prev_hrdata, resp: resp, cycles: dphase_cycles,
                                 rst_level: dphase_level, rst_edges: dphase_edges,
                                 fall_edges: dphase_fall_edges, allowance: dphase_allowance,
                                 epoch: dphase_epoch, address_ns: dphase_address_ns};
    ahb_transfers++;
    if (purge_command(dphase_cmd))
      purge_written = 1;
    word = dphase_cmd.size == 3'b010;
    same_epoch = dphase_epoch == rst_epoch;
    fall_limit = RESET_FALL_LIMIT + dphase_allowance;
    rise_limit = RESET_RISE_LIMIT + dphase_allowance;
    if (dphase_cycles > dphase_max)
      dphase_max = dphase_cycles;

    if (!word) begin
      if (resp != RESP_ERROR)
        fail($sformatf("AHB-Lite transfer of size %0d ended with OKAY", dphase_cmd.size));
    end else if (!dphase_level && dphase_edges > fall_limit && resp != RESP_ERROR)
      fail($sformatf("%s ended with OKAY, its address phase %0d hclk edges after rst_n fell",
                     ahb_text(dphase_cmd), dphase_edges));
    else if (dphase_level && dphase_edges > rise_limit && same_epoch && resp != RESP_OKAY)
      fail($sformatf("%s ended with ERROR, its address phase %0d hclk edges after rst_n rose",
                     ahb_text(dphase_cmd), dphase_edges));
    if (dphase_level && dphase_edges > rise_limit && same_epoch && dphase_cycles > 16)
      fail($sformatf("AHB-Lite data phase took %0d hclk cycles", dphase_cycles));

    // once the slave must have seen the fall: ERROR, then the normal response for good
    if (word && dphase_level && same_epoch && dphase_fall_edges > fall_limit) begin
      if (resp == RESP_OKAY)
        okay_since_seen = 1;
      else if (okay_since_seen)
        fail($sformatf("%s ended with ERROR after an OKAY, %0d hclk edges after rst_n rose",
                       ahb_text(dphase_cmd), dphase_edges));
    end

    // figures
    if (word && dphase_level && same_epoch && resp == RESP_ERROR &&
        dphase_edges > rise_error_max[dphase_allowance != 0])
      rise_error_max[dphase_allowance != 0] = dphase_edges;
    if (dphase_at_fall && dphase_wait_edges > fall_end_max[dphase_wait_close])
      fall_end_max[dphase_wait_close] = dphase_wait_edges;
  endfunction

  // AHB-Lite master and checks, one hclk cycle
  function void hclk_step();
    hcycle++;
    if (hresetn_release_request) begin
      drive.hresetn = 1'b1;
      hresetn_release_request = 0;
    end
    rst_n_step();

    // slave in reset: HREADYOUT high, OKAY, and the master starts over
    if (!edge_hresetn) begin
      if (!hreadyout || hresp || hrdata != 0)
        fail($sformatf("hreadyout %b hresp %b hrdata %h while hresetn is low", hreadyout, hresp,
                       hrdata));
      abandon_transfers();
      error_first_seen = 0;
    end else if (prev_hreadyout) begin
      if (dphase_valid)
        ahb_complete(prev_hresp ? RESP_ERROR : RESP_OKAY);
      dphase_valid = aphase_valid;
      dphase_cmd = aphase_cmd;
      dphase_cycles = 1;
      dphase_level = rst_level_h;
      dphase_edges = rst_edges;
      dphase_fall_edges = fall_edges;
      dphase_allowance = rst_allowance;
      dphase_epoch = rst_epoch;
      dphase_address_ns = $realtime - 0.2 * hclk_period_ns;
      dphase_at_fall = 0;
      dphase_overdue = 0;
      aphase_valid = 0;
    end else if (dphase_valid)
      dphase_cycles++;
    if (!drive.hresetn)
      abandon_transfers();

    // a transfer waiting when rst_n fell ends within the stated figures
    if (dphase_valid && dphase_at_fall && !dphase_overdue &&
        dphase_wait_edges >= dphase_wait_limit) begin
      dphase_overdue = 1;
      fail($sformatf("%s, waiting when rst_n fell, has not ended %0d hclk edges later",
                     ahb_text(dphase_cmd), dphase_wait_edges));
    end

    // response checks for the current cycle
    if (edge_hresetn && drive.hresetn) begin
      if (!dphase_valid && (!hreadyout || hresp))
        fail($sformatf("hreadyout %b hresp %b with no transfer in its data phase", hreadyout,
                       hresp));
      if (error_first_seen && !(hresp && hreadyout))
        fail("ERROR response not completed in its second cycle");
      if (!error_first_seen && hresp && hreadyout)
        fail("ERROR response without its first cycle");
      error_first_seen = hresp && !hreadyout;
    end

    // next address phase; an idle bus is sometimes selected with an IDLE transfer
    if (drive.hresetn && !aphase_valid && ahb_cmds.size() > 0 &&
        (ahb_pipeline || !dphase_valid)) begin
      aphase_cmd = ahb_cmds.pop_front();
      aphase_valid = 1;

      // Refills from here until the purge has ended may be swept, so they are not recorded.
      if (purge_command(aphase_cmd)) begin
        cached_page.delete();
        purge_window = 1;
        purge_written = 0;
      end
    end
    drive.hsel = aphase_valid ? 1'b1 : 1'($urandom);
    drive.htrans = aphase_valid ? 2'b10 : 2'b00;
    drive.haddr = aphase_valid ? aphase_cmd.addr : 12'($urandom);
    drive.hwrite = aphase_valid ? aphase_cmd.write : 1'($urandom);
    drive.hsize = aphase_valid ? aphase_cmd.size : 3'b010;
    drive.hwdata = dphase_valid && dphase_cmd.write ? dphase_cmd.wdata : $urandom;
    prev_hreadyout = hreadyout;
    prev_hresp = hresp;
    prev_hrdata = hrdata;
  endfunction

  function bit purge_command(ahb_cmd_t cmd);
    return cmd.write && cmd.size == 3'b010 && cmd.addr[11:2] == REG_CONTROL[11:2] &&
           cmd.wdata[0];
  endfunction

  function void abandon_transfers();
    if (dphase_valid)
      ahb_done[dphase_cmd.seq] = '{rdata: '0, resp: RESP_ABORTED, default: 0};
    if (aphase_valid)
      ahb_done[aphase_cmd.seq] = '{rdata: '0, resp: RESP_ABORTED, default: 0};
    dphase_valid = 0;
    aphase_valid = 0;
  endfunction
