`timescale 1ns/1ps

// Four-state reset test: no control output of xmv is unknown once its reset has acted
module xmv_reset_x;
  localparam real CLK_HALF_NS = 0.5;
  localparam real HCLK_HALF_NS = 2.0;
  localparam real HCLK_PHASE_NS = 0.37;
  localparam int RESET_CYCLES = 10;
  localparam int HRESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 1000;
  localparam int SWEEP_TIMEOUT = 300;
  localparam int AHB_TIMEOUT = 100;
  localparam int CONTROL_OUTPUTS = 10;
  localparam int CONTROL_BITS = 29;
  localparam logic [11:0] REG_LAST = 12'h024;

  // clocks and resets
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'bx;
  logic hresetn = 1'bx;

  // operations in
  logic         op_valid = 1'bx;
  logic         op_ready;
  logic [5:0]   op_tag = 'x;
  logic [63:0]  op_src_addr = 'x;
  logic [63:0]  op_dst_addr = 'x;
  logic [12:0]  op_len = 'x;
  logic [15:0]  op_src_space = 'x;
  logic [15:0]  op_dst_space = 'x;
  logic [3:0]   op_src_key = 'x;
  logic [3:0]   op_dst_key = 'x;

  // completions out
  logic         cpl_valid;
  logic         cpl_ready = 1'bx;
  logic [5:0]   cpl_tag;
  logic [3:0]   cpl_status;
  logic [63:0]  cpl_src_addr;
  logic [63:0]  cpl_dst_addr;
  logic [12:0]  cpl_len;

  // walk request
  logic         walk_req_valid;
  logic         walk_req_ready = 1'bx;
  logic         walk_req_side;
  logic [15:0]  walk_req_space;
  logic [51:0]  walk_req_vpn;

  // walk response
  logic         walk_rsp_valid = 1'bx;
  logic         walk_rsp_ready;
  logic         walk_rsp_side = 1'bx;
  logic         walk_rsp_fault = 1'bx;
  logic [35:0]  walk_rsp_frame = 'x;
  logic [3:0]   walk_rsp_key = 'x;
  logic         walk_rsp_fp = 1'bx;

  // fetch request
  logic         fab_req_valid;
  logic         fab_req_ready = 1'bx;
  logic [4:0]   fab_req_id;
  logic [47:8]  fab_req_addr;

  // fabric read data
  logic         fab_rd_valid = 1'bx;
  logic [4:0]   fab_rd_id = 'x;
  logic [255:0] fab_rd_data = 'x;

  // store
  logic         st_valid;
  logic         st_ready = 1'bx;
  logic [47:5]  st_addr;
  logic [255:0] st_data;
  logic [31:0]  st_mask;

  // AHB-Lite, with hready looped back as on a bus with one slave
  logic         hsel = 1'bx;
  logic [11:0]  haddr = 'x;
  logic [1:0]   htrans = 'x;
  logic         hwrite = 1'bx;
  logic [2:0]   hsize = 'x;
  logic [31:0]  hwdata = 'x;
  logic         hready;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;

  assign hready = hreadyout;

  // scan, held in functional mode from power-up
  logic         scan_en = 1'b0;
  logic [16:0]  scan_in = 'x;
  logic [16:0]  scan_out;

  xmv dut (.*);

  always #(CLK_HALF_NS) clk = !clk;

  initial begin
    #(HCLK_PHASE_NS);
    forever #(HCLK_HALF_NS) hclk = !hclk;
  end

  // edge counts
  int clk_edge = 0;
  int hclk_edge = 0;
  int reset_edge = -1;
  int release_edge = -1;
  int hreset_edge = -1;
  int hrelease_edge = -1;

  always @(posedge clk) begin
    clk_edge <= clk_edge + 1;
    if (rst_n === 1'b0 && reset_edge < 0)
      reset_edge <= clk_edge;
    if (rst_n === 1'b1 && reset_edge >= 0 && release_edge < 0)
      release_edge <= clk_edge;
  end

  always @(posedge hclk) begin
    hclk_edge <= hclk_edge + 1;
    if (hresetn === 1'b0 && hreset_edge < 0)
      hreset_edge <= hclk_edge;
    if (hresetn === 1'b1 && hreset_edge >= 0 && hrelease_edge < 0)
      hrelease_edge <= hclk_edge;
  end

  // failures, reported once per signal
  int failures = 0;
  string failed_names = "";

  // Icarus mishandles queues of strings and the ternary on strings, so the names are kept
  // as one string with a leading space.
  task automatic fail(input string name, input string message);
    string padded;

    failures++;
    padded = {failed_names, " "};
    for (int i = 0; i + name.len() + 2 <= padded.len(); i++)
      if (padded.substr(i, i + name.len() + 1) == {" ", name, " "})
        return;
    failed_names = {failed_names, " ", name};
    $display("FOURSTATE ERROR at %0t ps, clk edge %0d: %s %s", $time, clk_edge, name, message);
  endtask

  // Narrow values are extended with zeros, so the reduction is unknown only for an unknown bit.
  task automatic check_known(input string name, input logic [255:0] value);
    if ((^value) === 1'bx)
      fail(name, "is unknown");
  endtask

  task automatic check_value(input string name, input logic [31:0] value, input logic [31:0] expected);
    if (value !== expected)
      fail(name, $sformatf("is %h during reset, expected %h", value, expected));
  endtask

  // clk domain outputs, sampled mid-cycle
  bit clk_checking = 0;
  int clk_checked = 0;

  always @(negedge clk) begin
    if (reset_edge >= 0 && clk_edge >= reset_edge + 3)
      clk_checking = 1;
    if (clk_checking) begin
      check_known("op_ready", op_ready);
      check_known("cpl_valid", cpl_valid);
      check_known("cpl_status", cpl_status);
      check_known("walk_req_valid", walk_req_valid);
      check_known("walk_rsp_ready", walk_rsp_ready);
      check_known("fab_req_valid", fab_req_valid);
      check_known("st_valid", st_valid);
      check_known("scan_out", scan_out);
      if (release_edge < 0) begin
        check_value("op_ready", op_ready, 0);
        check_value("cpl_valid", cpl_valid, 0);
        check_value("walk_req_valid", walk_req_valid, 0);
        check_value("walk_rsp_ready", walk_rsp_ready, 0);
        check_value("fab_req_valid", fab_req_valid, 0);
        check_value("st_valid", st_valid, 0);
      end
      else begin
        clk_checked++;
      end
    end
  end

  // hclk domain outputs
  bit hclk_checking = 0;
  int hclk_checked = 0;

  always @(negedge hclk) begin
    if (hreset_edge >= 0 && hclk_edge > hreset_edge)
      hclk_checking = 1;
    if (hclk_checking) begin
      check_known("hreadyout", hreadyout);
      check_known("hresp", hresp);
      if (hrelease_edge < 0) begin
        check_value("hreadyout", hreadyout, 1);
        check_value("hresp", hresp, 0);
        check_value("hrdata", hrdata, 0);
      end
      else begin
        hclk_checked++;
      end
    end
  end

  // AHB-Lite word read, address phase driven just after an hclk edge
  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, output logic response,
                         output bit timed_out);
    int wait_cycles = 0;

    timed_out = 0;

    @(posedge hclk);
    #0.2;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = 1'b0;
    hsize = 3'b010;

    forever begin
      @(posedge hclk);
      if (hready === 1'b1)
        break;
      wait_cycles++;
      if (wait_cycles > AHB_TIMEOUT) begin
        timed_out = 1;
        break;
      end
    end

    #0.2;
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = 'x;
    hwrite = 1'bx;
    hsize = 'x;

    forever begin
      @(posedge hclk);
      if (hreadyout !== 1'b0)
        break;
      wait_cycles++;
      if (wait_cycles > AHB_TIMEOUT) begin
        timed_out = 1;
        break;
      end
    end
    data = hrdata;
    response = hresp;
  endtask

  // partners go idle while rst_n is low, a few cycles after it falls
  task automatic drive_idle();
    op_valid = 1'b0;
    cpl_ready = 1'b1;
    walk_req_ready = 1'b1;
    walk_rsp_valid = 1'b0;
    fab_req_ready = 1'b1;
    fab_rd_valid = 1'b0;
    st_ready = 1'b1;
    hsel = 1'b0;
    htrans = 2'b00;
  endtask

  int register_reads = 0;
  int sweep_cycles = 0;

  initial begin
    logic [31:0] data;
    logic        response;
    bit          timed_out;

    // power-up with every input unknown, then both resets asserted
    #2.2;
    rst_n = 1'b0;
    @(posedge hclk);
    #0.1;
    hresetn = 1'b0;
    repeat (3) @(posedge clk);
    #0.2;
    drive_idle();

    // release: rst_n between clk edges, hresetn just after an hclk edge
    repeat (RESET_CYCLES) @(posedge clk);
    #0.37;
    rst_n = 1'b1;
    wait (hreset_edge >= 0);
    repeat (HRESET_CYCLES) @(posedge hclk);
    #0.1;
    hresetn = 1'b1;

    // sweep after reset
    wait (release_edge >= 0);
    while (op_ready !== 1'b1 && clk_edge < release_edge + SWEEP_TIMEOUT)
      @(posedge clk);
    sweep_cycles = clk_edge - release_edge;
    if (op_ready !== 1'b1)
      fail("op_ready", $sformatf("did not rise within %0d cycles of the release", SWEEP_TIMEOUT));

    // register reads
    for (int address = 0; address <= REG_LAST; address += 4) begin
      ahb_read(address[11:0], data, response, timed_out);
      if (timed_out) begin
        fail($sformatf("read %h", address[11:0]), $sformatf("did not complete within %0d hclk cycles", AHB_TIMEOUT));
        break;
      end
      register_reads++;
      if (response !== 1'b0)
        fail($sformatf("hresp (read %h)", address[11:0]), $sformatf("is %b, expected OKAY", response));
      check_known($sformatf("hrdata (read %h)", address[11:0]), data);
    end

    while (clk_checked < CHECK_CYCLES)
      @(posedge clk);
    report();
  end

  // payload outputs may be unknown while their valid is 0
  string unknown_payload = "";

  task automatic note_unknown(input string name, input logic [255:0] value);
    if ((^value) === 1'bx)
      unknown_payload = {unknown_payload, " ", name};
  endtask

  task automatic report();
    note_unknown("cpl_tag", cpl_tag);
    note_unknown("cpl_src_addr", cpl_src_addr);
    note_unknown("cpl_dst_addr", cpl_dst_addr);
    note_unknown("cpl_len", cpl_len);
    note_unknown("walk_req_side", walk_req_side);
    note_unknown("walk_req_space", walk_req_space);
    note_unknown("walk_req_vpn", walk_req_vpn);
    note_unknown("fab_req_id", fab_req_id);
    note_unknown("fab_req_addr", fab_req_addr);
    note_unknown("st_addr", st_addr);
    note_unknown("st_data", st_data);
    note_unknown("st_mask", st_mask);
    note_unknown("hrdata", hrdata);
    if (unknown_payload == "")
      unknown_payload = " none";
    $display("op_ready rose %0d clk cycles after rst_n was first sampled high", sweep_cycles);
    $display("payload outputs unknown at the end, with their valid low:%s", unknown_payload);

    if (failures == 0)
      $display("FOURSTATE PASS: %0d control outputs (%0d bits) known over %0d clk and %0d hclk cycles after reset, %0d register reads known and OKAY",
               CONTROL_OUTPUTS, CONTROL_BITS, clk_checked, hclk_checked, register_reads);
    else
      $display("FOURSTATE FAIL: %0d failed checks over %0d clk and %0d hclk cycles after reset (%s)",
               failures, clk_checked, hclk_checked, failed_names.substr(1, failed_names.len() - 1));
    $finish;
  endtask

  // overall time limit
  initial begin
    #((RESET_CYCLES + SWEEP_TIMEOUT + CHECK_CYCLES + 20 * AHB_TIMEOUT) * 4.0);
    $display("FOURSTATE FAIL: time limit at clk edge %0d", clk_edge);
    $finish;
  end
endmodule
