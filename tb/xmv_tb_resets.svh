// Resets of the clk domain alone against register transfers

  localparam logic [31:0] STATUS_SWEEP = 32'h0000_0021;
  localparam logic [31:0] STATUS_READY = 32'h0000_0020;

  // Fractional parts of multiples of these spread the clock phases evenly over a sweep.
  localparam real PHASE_RATIO = 0.6180339887;
  localparam real GAP_RATIO = 0.7548776662;
  localparam int PULSE_STEPS = 64;
  localparam int ACCESS_BEFORE = 0;
  localparam int ACCESS_EITHER = 1;
  localparam int ACCESS_AFTER = 2;

  int    crossed_okay;
  int    crossed_error;
  string trial_text;
  bit    reset_figures;
  bit    reset_close_figures;

  function real fraction(real value);
    return value - $floor(value);
  endfunction

  function int ahb_queue(bit write, logic [11:0] addr, logic [31:0] wdata);
    ahb_cmds.push_back('{seq: ahb_seq, write: write, addr: addr, size: 3'b010, wdata: wdata});
    ahb_seq++;
    return ahb_seq - 1;
  endfunction

  task ahb_result(int seq, output ahb_rsp_t result);
    longint start;
    start = hcycle;
    while (!ahb_done.exists(seq)) begin
      @(posedge hclk);
      if (hcycle - start > 2000) begin
        fail($sformatf("AHB-Lite transfer %0d got no response (%s)", seq, trial_text));
        end_run();
      end
    end
    result = ahb_done[seq];
    ahb_done.delete(seq);
  endtask

  task wait_bus_idle();
    while (ahb_cmds.size() > 0 || aphase_valid || dphase_valid)
      @(posedge hclk);
  endtask

  // Returns at an hclk edge that lies phase_ns after a clk edge. One low half of hclk is
  // stretched to get there, which only lengthens one cycle.
  task align_hclk(real phase_ns);
    real next_edge;
    @(posedge hclk);
    next_edge = $realtime + hclk_period_ns - period_ns / 2.0;
    hclk_stretch_ns = phase_ns - period_ns * fraction(next_edge / period_ns);
    if (hclk_stretch_ns < 0.0)
      hclk_stretch_ns += period_ns;
    @(posedge hclk);
  endtask

  // A change of rst_n in the time step of a clock edge would leave the edge's view of it to
  // the simulator's order of events, so each change is moved a few picoseconds off every
  // clk and hclk edge. hclk_edge is any hclk edge after the last stretch.
  function real clear_of_edges(real at, real hclk_edge);
    for (int attempt = 0; attempt < 16; attempt++) begin
      real clk_phase;
      real hclk_phase;
      clk_phase = period_ns * fraction((at - period_ns / 2.0) / period_ns);
      hclk_phase = hclk_period_ns * fraction((at - hclk_edge) / hclk_period_ns);
      if (clk_phase > 0.003 && clk_phase < period_ns - 0.003 && hclk_phase > 0.003 &&
          hclk_phase < hclk_period_ns - 0.003)
        return at;
      at += 0.007;
    end
    return at;
  endfunction

  // A phase of the aligned hclk edge against clk at which no hclk edge falls after clk edge
  // r+1 and up to edge r+5, where the clk flops take their reset value at edges r+2 to r+5,
  // for a fall offset_ns after the next hclk edge and low_ns of reset. It is searched from
  // start_ns in steps of 1 ps, and is -1 where hclk is too fast to leave such a gap.
  function real hidden_phase(real offset_ns, real low_ns, real start_ns);
    for (int step = 0; step < 1000; step++) begin
      real phase;
      real reset_start;
      real gap;
      phase = period_ns * fraction(start_ns / period_ns + real'(step) / 1000.0);
      reset_start = period_ns * $ceil((hclk_period_ns + offset_ns + phase) / period_ns) - phase +
                    period_ns;
      gap = hclk_period_ns * fraction(reset_start / hclk_period_ns);
      if (gap > 0.01 && gap < hclk_period_ns - low_ns - 0.01)
        return phase;
    end
    return -1.0;
  endfunction

  task pulse_rst_n(real fall_at, real rise_at);
    #(fall_at - $realtime);
    drive.rst_n = 1'b0;
    #(rise_at - $realtime);
    drive.rst_n = 1'b1;
  endtask

  // ID reads back to back until one that the slave must answer normally has ended, once rst_n
  // has changed up to the given epoch
  task probe_until_normal(longint epoch);
    int probes[$];
    ahb_rsp_t result;
    longint start;
    bit normal;
    start = hcycle;
    normal = 0;
    while (!normal) begin
      if (ahb_cmds.size() == 0)
        probes.push_back(ahb_queue(0, REG_ID, '0));
      @(posedge hclk);
      while (probes.size() > 0 && ahb_done.exists(probes[0])) begin
        result = ahb_done[probes[0]];
        ahb_done.delete(probes.pop_front());
        if (result.resp == RESP_OKAY && result.rdata[31:8] != ID_VALUE[31:8])
          fail($sformatf("ID reads %h around a reset (%s)", result.rdata, trial_text));
        if (result.epoch >= epoch && result.rst_level &&
            result.rst_edges > RESET_RISE_LIMIT + result.allowance)
          normal = 1;
      end
      if (hcycle - start > 1000) begin
        fail($sformatf("register port not answering normally 1000 hclk cycles on (%s)",
                       trial_text));
        end_run();
      end
    end
    foreach (probes[i])
      ahb_result(probes[i], result);
  endtask

  // Where the access of a transfer lies against a reset. A transfer whose address phase came
  // before rst_n fell and that ends with OKAY was made before the reset. One whose address
  // phase came after the last clk edge at which the flops took their reset value, the edge
  // after the first one with rst_n sampled high, is made after the reset, since an access is
  // made at a clk edge during its transfer.
  function int access_order(real address_ns, real fall_ns, real rise_ns);
    real last_reset_edge;
    last_reset_edge = period_ns / 2.0 +
                      period_ns * ($ceil((rise_ns - period_ns / 2.0) / period_ns) + 1.0);
    if (address_ns < fall_ns)
      return ACCESS_BEFORE;
    if (address_ns > last_reset_edge)
      return ACCESS_AFTER;
    return ACCESS_EITHER;
  endfunction

  // what a register transfer crossed by a reset may return
  function void check_crossed(ahb_rsp_t result, logic [11:0] addr, bit write,
                              logic [31:0] before_value, int order);
    if (result.resp == RESP_OKAY)
      crossed_okay++;
    else if (result.resp == RESP_ERROR)
      crossed_error++;
    else
      fail($sformatf("AHB-Lite transfer abandoned around a reset (%s)", trial_text));
    if (result.resp != RESP_OKAY || write)
      return;
    if (addr == REG_STATUS && result.rdata != STATUS_SWEEP &&
        (order == ACCESS_AFTER || result.rdata != STATUS_READY))
      fail($sformatf("STATUS reads %h around a reset (%s)", result.rdata, trial_text));
    if (addr == REG_ID && result.rdata[31:8] != ID_VALUE[31:8])
      fail($sformatf("ID reads %h around a reset (%s)", result.rdata, trial_text));
    if (addr == REG_SCRATCH && !(result.rdata == before_value && order != ACCESS_AFTER) &&
        !(result.rdata == 0 && order != ACCESS_BEFORE))
      fail($sformatf("SCRATCH read with OKAY returns %h, its address phase %s the reset (%s)",
                     result.rdata, order_text(order), trial_text));
  endfunction

  function string order_text(int order);
    if (order == ACCESS_BEFORE)
      return "before";
    if (order == ACCESS_AFTER)
      return "after";
    return "during";
  endfunction

  function string response_text(int resp);
    if (resp == RESP_OKAY)
      return "OKAY";
    if (resp == RESP_ERROR)
      return "ERROR";
    return "no response";
  endfunction

  // A write that ended with ERROR, or was made before the reset, leaves SCRATCH at 0.
  task check_scratch(ahb_rsp_t result, logic [31:0] wdata, int order);
    logic [31:0] data;
    ahb_read(REG_SCRATCH, data);
    if (result.resp != RESP_OKAY || order == ACCESS_BEFORE) begin
      if (data != 0)
        fail($sformatf("SCRATCH reads %h after a write of %h that ended with %s, its address phase %s the reset (%s)",
                       data, wdata, response_text(result.resp),
                       order_text(order), trial_text));
    end else if (data != wdata && (order == ACCESS_AFTER || data != 0))
      fail($sformatf("SCRATCH reads %h after a write of %h that ended with OKAY, its address phase %s the reset (%s)",
                     data, wdata, order_text(order), trial_text));
  endtask

  // rst_n falls near fall_at and rises exactly low_ns later, both clear of the clock edges
  function real clear_fall(real fall_at, real low_ns, real hclk_edge);
    for (int attempt = 0; attempt < 16; attempt++) begin
      fall_at = clear_of_edges(fall_at, hclk_edge);
      if (clear_of_edges(fall_at + low_ns, hclk_edge) == fall_at + low_ns)
        return fall_at;
      fall_at += 0.007;
    end
    return fall_at;
  endfunction

  // The register transfer's address phase is at the first hclk edge after this task starts,
  // and rst_n falls offset_ns after that edge and stays low for exactly 4 clk cycles.
  task pulse_trial(int number, real offset_ns, real phase_ns);
    logic [11:0] addr;
    logic [31:0] before_value;
    logic [31:0] wdata;
    ahb_rsp_t result;
    longint epoch;
    real address_at;
    real fall_at;
    int seq;
    int kind;
    int order;

    kind = number % 4;
    addr = kind == 0 ? REG_STATUS : kind == 1 ? REG_ID : REG_SCRATCH;
    before_value = 32'hA500_0000 + 32'(number);
    wdata = 32'h5C00_0000 + 32'(number);
    if (kind == 2)
      ahb_write(REG_SCRATCH, before_value);
    wait_bus_idle();
    align_hclk(phase_ns);
    address_at = $realtime + hclk_period_ns;
    fall_at = clear_fall(address_at + offset_ns, 4.0 * period_ns, address_at);
    trial_text = $sformatf("trial %0d: %s, address phase at %0.3f ns, rst_n low from %0.3f to %0.3f ns",
                           number, ahb_text('{seq: 0, write: kind == 3, addr: addr, size: 3'b010,
                                             wdata: wdata}),
                           address_at, fall_at, fall_at + 4.0 * period_ns);
    epoch = rst_epoch;
    seq = ahb_queue(kind == 3, addr, wdata);
    fork
      pulse_rst_n(fall_at, fall_at + 4.0 * period_ns);
      probe_until_normal(epoch + 2);
    join
    ahb_result(seq, result);
    order = access_order(result.address_ns, fall_at, fall_at + 4.0 * period_ns);
    check_crossed(result, addr, kind == 3, before_value, order);
    if (kind == 3)
      check_scratch(result, wdata, order);
  endtask

  // worst figures of the run, printed at its end
  function void print_reset_figures();
    if (!reset_figures)
      return;
    print_figure("reset_fall_end_hclk", real'(fall_end_max[0]));
    print_figure("reset_rise_error_hclk", real'(rise_error_max[0]));
    if (reset_close_figures) begin
      print_figure("reset_close_fall_end_hclk", real'(fall_end_max[1]));
      print_figure("reset_close_rise_error_hclk", real'(rise_error_max[1]));
    end
    print_figure("data_phase_hclk", real'(dphase_max));
  endfunction

  // Both responses must occur, or the sweep missed the reset.
  function void crossed_summary(int trials);
    $display("test %s: %0d trials, crossed transfers ended with OKAY %0d, ERROR %0d", test_name,
             trials, crossed_okay, crossed_error);
    if (crossed_okay == 0 || crossed_error == 0)
      fail("the sweep gave no crossed transfer with OKAY, or none with ERROR");
  endfunction

  // A register transfer waits in its data phase while rst_n is low for 4 clk cycles. The fall
  // is swept in 64ths of an hclk period from half a period before the address phase to a
  // period after a normal data phase, at a new phase of hclk against clk each time. Every
  // other group of four trials takes a phase at which no hclk edge sees the clk domain in
  // reset, where hclk is slow enough to allow one.
  task test_reset_pulse();
    ahb_rsp_t result;
    real step;
    real offset;
    real phase;
    int trials;
    int hidden;

    ahb_result(ahb_queue(0, REG_ID, '0), result);
    step = hclk_period_ns / real'(PULSE_STEPS);
    trials = (result.cycles + 1) * PULSE_STEPS + PULSE_STEPS / 2;
    crossed_okay = 0;
    crossed_error = 0;
    hidden = 0;
    for (int number = 0; number < trials; number++) begin
      offset = step * real'(number) - 0.5 * hclk_period_ns;
      phase = period_ns * fraction(PHASE_RATIO * real'(number));
      if (number / 4 % 2 == 1 && hidden_phase(offset, 4.0 * period_ns, phase) >= 0.0) begin
        phase = hidden_phase(offset, 4.0 * period_ns, phase);
        hidden++;
      end
      pulse_trial(number, offset, phase);
    end
    $display("test %s: %0d trials at a phase that no hclk edge sees the reset at", test_name,
             hidden);
    crossed_summary(trials);
    reset_figures = 1;
  endtask

  // A register write whose address phase is up to 4 hclk cycles before or after rst_n falls,
  // with rst_n low for 4 to 12 clk cycles. Right after the reset and again once its sweep has
  // ended, a write that ended with ERROR, or with OKAY from an address phase before the fall,
  // has left no effect: SCRATCH is 0, and no purge has run. One made after the reset holds.
  task write_trial(int number, logic [11:0] addr, logic [31:0] wdata, real offset_ns,
                   int low_cycles, real phase_ns);
    ahb_rsp_t result;
    logic [31:0] status;
    longint epoch;
    real address_at;
    real fall_at;
    real rise_at;
    int order;

    wait_bus_idle();
    align_hclk(phase_ns);
    address_at = $realtime + 5.0 * hclk_period_ns;
    fall_at = clear_fall(address_at + offset_ns, real'(low_cycles) * period_ns, address_at);
    rise_at = fall_at + real'(low_cycles) * period_ns;
    trial_text = $sformatf("trial %0d: write of %h to %h, address phase at %0.3f ns, rst_n low from %0.3f to %0.3f ns",
                           number, wdata, addr, address_at, fall_at, rise_at);
    epoch = rst_epoch;
    fork
      pulse_rst_n(fall_at, rise_at);
      begin
        repeat (4) @(posedge hclk);
        ahb_result(ahb_queue(1, addr, wdata), result);
      end
    join

    order = access_order(result.address_ns, fall_at, rise_at);

    // a PURGE made after the reset runs its own sweep
    if (addr == REG_CONTROL && result.resp == RESP_OKAY && order != ACCESS_BEFORE)
      sweep_watch = 0;
    probe_until_normal(epoch + 2);
    check_crossed(result, addr, 1, 0, order);
    if (addr == REG_SCRATCH)
      check_scratch(result, wdata, order);
    wait_cycles(240);
    poll_status(STATUS_SWEEP_BUSY, 1'b0);
    if (addr == REG_SCRATCH) begin
      check_scratch(result, wdata, order);
      return;
    end

    // PURGE shows in STATUS until the next reset, CLEAR_COUNTERS nowhere
    read_status(status);
    if (result.resp != RESP_OKAY || order == ACCESS_BEFORE || !wdata[0]) begin
      if (status != STATUS_READY)
        fail($sformatf("STATUS %h after the sweep, with CONTROL %h ended with %s, its address phase %s the reset (%s)",
                       status, wdata, response_text(result.resp),
                       order_text(order), trial_text));
    end else if (status != STATUS_READY && (status & ~32'h0000_0018) != STATUS_READY)
      fail($sformatf("STATUS %h after the sweep, with PURGE ended with OKAY (%s)", status,
                     trial_text));
    else if (order == ACCESS_AFTER && status == STATUS_READY)
      fail($sformatf("STATUS %h after the sweep, with PURGE made after the reset (%s)", status,
                     trial_text));
    poll_status(STATUS_PURGE_BUSY, 1'b0);
    check_counters();
  endtask

  task test_reset_write();
    int trials;
    trials = 144;
    crossed_okay = 0;
    crossed_error = 0;
    for (int number = 0; number < trials; number++) begin
      logic [11:0] addr;
      logic [31:0] wdata;
      addr = number % 4 == 3 ? REG_CONTROL : REG_SCRATCH;
      case (number / 4 % 3)
        0: wdata = CONTROL_PURGE;
        1: wdata = CONTROL_CLEAR;
        default: wdata = CONTROL_PURGE | CONTROL_CLEAR;
      endcase
      if (addr == REG_SCRATCH)
        wdata = 32'h5C00_0000 + 32'(number);
      write_trial(number, addr, wdata,
                  hclk_period_ns * (4.0 - 8.0 * (real'(number) + 0.5) / real'(trials)),
                  4 + (5 * number) % 9, period_ns * fraction(PHASE_RATIO * real'(number)));
    end
    crossed_summary(trials);
    reset_figures = 1;
  endtask

  // Two pulses of rst_n, the second falling from 1 clk cycle to 12 hclk cycles after the
  // first rises. A register read crosses the first, a SCRATCH write follows it, and ID reads
  // follow the write. Only the second reset tells whether the write was made after it.
  task pair_trial(int number, real offset_ns, real gap_ns, real phase_ns);
    logic [11:0] addr;
    logic [31:0] before_value;
    logic [31:0] wdata;
    ahb_rsp_t result;
    ahb_rsp_t write_result;
    longint epoch;
    real address_at;
    real change_at[4];
    int seq;
    int write_seq;
    int kind;
    int order;

    kind = number % 3;
    addr = kind == 0 ? REG_STATUS : kind == 1 ? REG_ID : REG_SCRATCH;
    before_value = 32'hA500_0000 + 32'(number);
    wdata = 32'h5C00_0000 + 32'(number);
    if (kind == 2)
      ahb_write(REG_SCRATCH, before_value);
    wait_bus_idle();
    align_hclk(phase_ns);
    address_at = $realtime + hclk_period_ns;
    change_at[0] = clear_of_edges(address_at + offset_ns, address_at);
    change_at[1] = clear_of_edges(change_at[0] + real'(4 + number % 5) * period_ns, address_at);
    change_at[2] = clear_of_edges(change_at[1] + gap_ns, address_at);
    change_at[3] = clear_of_edges(change_at[2] + real'(4 + (3 * number + 1) % 5) * period_ns,
                                  address_at);
    trial_text = $sformatf("trial %0d: read of %h at %0.3f ns and a write behind it, rst_n low from %0.3f to %0.3f ns and from %0.3f to %0.3f ns",
                           number, addr, address_at, change_at[0], change_at[1], change_at[2],
                           change_at[3]);
    epoch = rst_epoch;
    seq = ahb_queue(0, addr, '0);
    write_seq = ahb_queue(1, REG_SCRATCH, wdata);
    fork
      begin
        pulse_rst_n(change_at[0], change_at[1]);
        pulse_rst_n(change_at[2], change_at[3]);
      end
      probe_until_normal(epoch + 4);
    join
    ahb_result(seq, result);
    ahb_result(write_seq, write_result);
    check_crossed(result, addr, 0, before_value,
                  access_order(result.address_ns, change_at[0], change_at[1]));
    order = access_order(write_result.address_ns, change_at[2], change_at[3]);
    check_crossed(write_result, REG_SCRATCH, 1, 0, order);
    check_scratch(write_result, wdata, order);
  endtask

  task test_reset_pair();
    int trials;
    trials = 256;
    crossed_okay = 0;
    crossed_error = 0;
    for (int number = 0; number < trials; number++)
      pair_trial(number, hclk_period_ns * (5.0 * real'(number) / real'(trials) - 1.0),
                 period_ns + fraction(GAP_RATIO * real'(number)) *
                 (12.0 * hclk_period_ns - period_ns),
                 period_ns * fraction(PHASE_RATIO * real'(number)));
    crossed_summary(trials);
    reset_figures = 1;
    reset_close_figures = 1;
  endtask
