// Test sequences

  // address plan: a source space, a destination space and a third space that aliases the source
  localparam logic [15:0] SPACE_A = 16'h00A1;
  localparam logic [15:0] SPACE_B = 16'h00B2;
  localparam logic [15:0] SPACE_C = 16'h00C3;
  localparam logic [51:0] VPN_A = 52'h4_0000;
  localparam logic [51:0] VPN_B = 52'h4_0000;
  localparam logic [51:0] VPN_C = 52'h5_0000;
  localparam logic [35:0] FRAME_A = 36'h1_0000;
  localparam logic [35:0] FRAME_B = 36'h2_0000;
  localparam logic [3:0]  KEY_A = 4'h3;
  localparam logic [3:0]  KEY_B = 4'h5;
  localparam int          STANDARD_PAGES = 64;

  // sequencing
  task wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function bit engine_empty();
    return op_source_queue.size() == 0 && !source_busy && inflight.size() == 0 &&
           fab_pending.size() == 0 && walk_queue.size() == 0 && walk_current == null;
  endfunction

  function void report_state();
    $display("state: cycle %0d queued %0d presented %0b in engine %0d storing %0d fetches due %0d lines at fabric %0d walks %0d/%0b",
             cycle, op_source_queue.size(), source_busy, inflight.size(), store_queue.size(),
             fetch_line.size(), fab_pending.size(), walk_queue.size(), walk_current != null);
    $display("state: op_ready %b cpl_valid %b walk_req_valid %b walk_rsp_ready %b fab_req_valid %b st_valid %b",
             op_ready, cpl_valid, walk_req_valid, walk_rsp_ready, fab_req_valid, st_valid);
    if (inflight.size() > 0)
      $display("state: oldest operation %0d (%s), accepted at cycle %0d, lines fetched %0d of %0d, stores done %0b",
               inflight[0].index, op_text(inflight[0].result.op), inflight[0].accept_cycle,
               inflight[0].fetched_lines, inflight[0].result.lines.size(), inflight[0].stores_done);
  endfunction

  task wait_idle(int limit = 50000);
    longint start;
    start = cycle;
    while (!engine_empty()) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("engine not idle %0d cycles after the last operation was queued", limit));
        report_state();
        end_run();
      end
    end
  endtask

  task wait_until_accepted(int count, int limit = 20000);
    longint start;
    start = cycle;
    while (accepted_count < count) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("operation %0d not accepted within %0d cycles", count - 1, limit));
        report_state();
        end_run();
      end
    end
  endtask

  function logic [63:0] vaddr(logic [51:0] vpn, int offset);
    return {vpn, 12'h000} + 64'(offset);
  endfunction

  function op_t make_op(logic [15:0] src_space, logic [63:0] src_addr,
                        logic [3:0] src_key, logic [15:0] dst_space,
                        logic [63:0] dst_addr, logic [3:0] dst_key, int len);
    op_t op;
    op.tag = next_tag;
    next_tag = next_tag + 6'd1;
    op.src_addr = src_addr;
    op.dst_addr = dst_addr;
    op.len = 13'(len);
    op.src_space = src_space;
    op.dst_space = dst_space;
    op.src_key = src_key;
    op.dst_key = dst_key;
    return op;
  endfunction

  // a move between the standard pages, page numbers counted from VPN_A and VPN_B
  function op_t standard_op(int src_page, int src_offset, int dst_page,
                            int dst_offset, int len);
    return make_op(SPACE_A, vaddr(VPN_A + 52'(src_page), src_offset), KEY_A, SPACE_B,
                   vaddr(VPN_B + 52'(dst_page), dst_offset), KEY_B, len);
  endfunction

  function void push_op(op_t op);
    op_source_queue.push_back(op);
  endfunction

  function void map_pages(logic [15:0] space, logic [51:0] vpn, int count,
                          logic [35:0] frame, logic [3:0] key, logic fp);
    for (int i = 0; i < count; i++)
      model.page_table.map(space, vpn + 52'(i), frame + 36'(i), key, fp);
  endfunction

  function void map_standard();
    map_pages(SPACE_A, VPN_A, STANDARD_PAGES, FRAME_A, KEY_A, 1'b1);
    map_pages(SPACE_B, VPN_B, STANDARD_PAGES, FRAME_B, KEY_B, 1'b0);
    map_pages(SPACE_C, VPN_C, STANDARD_PAGES, FRAME_A, KEY_A, 1'b0);
  endfunction

  // touch pages so that later operations hit in both translation caches
  task warm_pages(int first, int count);
    for (int p = first; p < first + count; p++)
      push_op(standard_op(p, 12'hFE0, p, 12'hFE0, 32));
    wait_idle();
  endtask

  // AHB-Lite transfers, queued to the master and waited for
  task ahb_access(bit write, logic [11:0] addr, logic [31:0] wdata, logic [2:0] size,
                  output logic [31:0] rdata, output int resp);
    int seq;
    longint start;
    seq = ahb_seq;
    ahb_seq++;
    ahb_cmds.push_back('{seq: seq, write: write, addr: addr, size: size, wdata: wdata});
    start = hcycle;
    while (!ahb_done.exists(seq)) begin
      @(posedge hclk);
      if (hcycle - start > 2000) begin
        fail($sformatf("AHB-Lite %s of %h got no response", write ? "write" : "read", addr));
        end_run();
      end
    end
    rdata = ahb_done[seq].rdata;
    resp = ahb_done[seq].resp;
    ahb_done.delete(seq);
  endtask

  task ahb_write(logic [11:0] addr, logic [31:0] data, int expect_resp = RESP_OKAY);
    logic [31:0] rdata;
    int resp;
    ahb_access(1, addr, data, 3'b010, rdata, resp);
    if (resp != expect_resp)
      fail($sformatf("AHB-Lite write of %h to %h: response %0d, expected %0d", data, addr, resp,
                     expect_resp));
  endtask

  task ahb_read(logic [11:0] addr, output logic [31:0] data,
                input int expect_resp = RESP_OKAY);
    int resp;
    ahb_access(0, addr, '0, 3'b010, data, resp);
    if (resp != expect_resp)
      fail($sformatf("AHB-Lite read of %h: response %0d, expected %0d", addr, resp, expect_resp));
  endtask

  task expect_reg(logic [11:0] addr, logic [31:0] value, logic [31:0] mask = '1);
    logic [31:0] data;
    ahb_read(addr, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", addr, data, value, mask));
  endtask

  task read_status(output logic [31:0] status);
    ahb_read(REG_STATUS, status);
  endtask

  task poll_status(int bit_index, logic value, int limit = 4000);
    logic [31:0] status;
    longint start;
    start = cycle;
    read_status(status);
    while (status[bit_index] != value) begin
      if (cycle - start > limit) begin
        fail($sformatf("STATUS bit %0d not %b after %0d cycles (STATUS %h)", bit_index, value,
                       limit, status));
        return;
      end
      read_status(status);
    end
  endtask

  // RESUME after an exception, once every operation has completed
  task resume_engine();
    logic [31:0] status;
    wait_idle();
    read_status(status);
    if (!status[STATUS_HALTED])
      fail($sformatf("STATUS %h does not show the engine halted after an exception", status));
    ahb_write(REG_CONTROL, CONTROL_RESUME);
    poll_status(STATUS_HALTED, 1'b0);
    read_status(status);
    if (status[STATUS_RESUME_PENDING])
      fail($sformatf("STATUS %h shows RESUME pending after the halt ended", status));
    model.resume();
  endtask

  // after rst_n the slave answers ERROR until the clk domain is out of reset
  task wait_registers_ready();
    logic [31:0] data;
    int resp;
    for (int i = 0; i < 200; i++) begin
      ahb_access(0, REG_ID, '0, 3'b010, data, resp);
      if (resp == RESP_OKAY)
        return;
    end
    fail("AHB-Lite slave still answers ERROR long after rst_n was released");
  endtask

  task purge_engine();
    ahb_write(REG_CONTROL, CONTROL_PURGE);
    poll_status(STATUS_PURGE_DONE, 1'b1);
    poll_status(STATUS_PURGE_BUSY, 1'b0);
  endtask

  task check_counters();
    expect_reg(REG_OPS_DONE, 32'(count_ops));
    expect_reg(REG_BEATS, 32'(count_beats));
    expect_reg(REG_EXCEPTIONS, 32'(count_exceptions));
    expect_reg(REG_WALKS, 32'(count_walks));
    expect_reg(REG_LINES, 32'(count_lines));
  endtask

  // STATUS of an idle engine: only the idle bit, and purge_done after a purge
  task check_idle_status();
    logic [31:0] status;
    read_status(status);
    if ((status & ~32'h0000_0010) != 32'h0000_0020)
      fail($sformatf("STATUS %h while the engine is idle", status));
  endtask

  // Final checks: every operation completed, nothing moves afterwards, and the memory equals
  // the model except for bytes that the specification leaves unpredictable.
  function int compare_beat(logic [42:0] beat, int shown);
    logic [255:0] expected;
    logic [255:0] actual;
    logic [31:0] unknown;
    expected = model.memory.read_beat(beat);
    actual = fabric_memory.read_beat(beat);
    unknown = model.memory.unknown_mask(beat);
    for (int k = 0; k < 32; k++)
      if (!unknown[k] && expected[8*k +: 8] != actual[8*k +: 8]) begin
        if (shown < 5)
          fail($sformatf("memory byte %0h is %h, expected %h", {beat, 5'(k)}, actual[8*k +: 8],
                         expected[8*k +: 8]));
        return 1;
      end
    return 0;
  endfunction

  function void compare_memory();
    int bad;
    bad = 0;
    foreach (model.memory.beats[beat])
      bad += compare_beat(beat, bad);
    foreach (fabric_memory.beats[beat])
      if (!model.memory.beats.exists(beat))
        bad += compare_beat(beat, bad);
    if (bad > 0)
      fail($sformatf("%0d memory beats differ from the model", bad));
  endfunction

  task finish_test();
    wait_idle();
    wait_cycles(64);
    if (cpl_valid || st_valid || fab_req_valid || walk_req_valid)
      fail($sformatf("activity after the last completion (cpl_valid %b st_valid %b fab_req_valid %b walk_req_valid %b)",
                     cpl_valid, st_valid, fab_req_valid, walk_req_valid));
    compare_memory();
    $display("test %s: %0d operations, %0d completions, %0d store beats, %0d lines, %0d walks, %0d AHB-Lite transfers, %0d cycles",
             test_name, accepted_count, completed_count, count_beats, count_lines, count_walks,
             ahb_transfers, cycle);
    $display("test %s: completions by status 0:%0d 1:%0d 2:%0d 3:%0d 4:%0d 5:%0d 8:%0d", test_name,
             status_count[0], status_count[1], status_count[2], status_count[3], status_count[4],
             status_count[5], status_count[8]);
    print_reset_figures();
    end_run();
  endtask

  // Power-on resets. hresetn is released on an hclk edge, and the test starts once the slave
  // must answer normally.
  task start_resets();
    wait_cycles(8);
    #(period_ns * 0.4);
    drive.rst_n = 1'b1;
    @(posedge hclk);
    hresetn_release_request = 1;
    while (!drive.hresetn || rst_edges <= RESET_RISE_LIMIT + rst_allowance)
      @(posedge hclk);
  endtask

  function void print_figure(string name, real value);
    $display("FIGURE %s %0.3f", name, value);
  endfunction

  function real handshake_rate(int first, int last);
    if (handshake_cycles.size() <= last) begin
      fail($sformatf("only %0d handshakes recorded, need %0d", handshake_cycles.size(),
                     last + 1));
      return 0.0;
    end
    return real'(handshake_cycles[last] - handshake_cycles[first]) / real'(last - first);
  endfunction

  `include "xmv_tb_workload.svh"
  `include "xmv_tb_directed.svh"
  `include "xmv_tb_random.svh"
  `include "xmv_tb_cases.svh"
  `include "xmv_tb_resets.svh"

  // A run may name several tests, separated by commas, which run one after another.
  task run_test();
    string names[$];
    string list;
    int start;
    list = test_name;
    start = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        names.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
    foreach (names[i]) begin
      test_name = names[i];
      run_one_test();
    end
    test_name = list;
  endtask

  task run_one_test();
    case (test_name)
      "workload": test_workload();
      "exceptions": test_exceptions();
      "resets": test_resets();
      "interleave": test_interleave();
      "hold": test_hold();
      "ahb": test_ahb();
      "cpl_stall": test_cpl_stall();
      "purge": test_purge();
      "halt": test_halt();
      "slots": test_slots();
      "overlap": test_overlap();
      "random": test_random();
      "reset_pulse": test_reset_pulse();
      "reset_write": test_reset_write();
      "reset_pair": test_reset_pair();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        end_run();
      end
    endcase
  endtask
