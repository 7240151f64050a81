`timescale 1ns/1ps

// Hulun-XMV top-level testbench
module xmv_tb;
  import xmv_model_pkg::*;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONFIG = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_CONTROL = 12'h00C;
  localparam logic [11:0] REG_OPS_DONE = 12'h010;
  localparam logic [11:0] REG_BEATS = 12'h014;
  localparam logic [11:0] REG_EXCEPTIONS = 12'h018;
  localparam logic [11:0] REG_WALKS = 12'h01C;
  localparam logic [11:0] REG_LINES = 12'h020;
  localparam logic [11:0] REG_SCRATCH = 12'h024;
  localparam logic [31:0] ID_VALUE = 32'h584D_5604;
  localparam logic [31:0] CONTROL_PURGE = 32'h1;
  localparam logic [31:0] CONTROL_RESUME = 32'h2;
  localparam logic [31:0] CONTROL_CLEAR = 32'h4;
  localparam int STATUS_SWEEP_BUSY = 0;
  localparam int STATUS_HALTED = 1;
  localparam int STATUS_RESUME_PENDING = 2;
  localparam int STATUS_PURGE_BUSY = 3;
  localparam int STATUS_PURGE_DONE = 4;
  localparam int STATUS_IDLE = 5;

  // ports whose ready (or, for the op source, valid) the bench throttles
  localparam int PORT_OP = 0;
  localparam int PORT_CPL = 1;
  localparam int PORT_WALK_REQ = 2;
  localparam int PORT_FAB_REQ = 3;
  localparam int PORT_ST = 4;

  // figures of the register port against rst_n, in hclk edges
  localparam int RESET_FALL_LIMIT = 5;
  localparam int RESET_RISE_LIMIT = 9;
  localparam int RESET_WAIT_LIMIT = 2;
  localparam int RESET_CLOSE_WINDOW = 4;
  localparam int RESET_CLOSE_ALLOWANCE = 5;
  localparam int RESET_COUNT_END = 64;

  // AHB-Lite responses as the master sees them
  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_ABORTED = 2;

  // clocks and resets
  real  period_ns;
  real  hclk_period_ns;
  real  hclk_stretch_ns;
  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;

  // operations in
  logic         op_valid;
  logic         op_ready;
  logic [5:0]   op_tag;
  logic [63:0]  op_src_addr;
  logic [63:0]  op_dst_addr;
  logic [12:0]  op_len;
  logic [15:0]  op_src_space;
  logic [15:0]  op_dst_space;
  logic [3:0]   op_src_key;
  logic [3:0]   op_dst_key;

  // completions out
  logic         cpl_valid;
  logic         cpl_ready;
  logic [5:0]   cpl_tag;
  logic [3:0]   cpl_status;
  logic [63:0]  cpl_src_addr;
  logic [63:0]  cpl_dst_addr;
  logic [12:0]  cpl_len;

  // walker
  logic         walk_req_valid;
  logic         walk_req_ready;
  logic         walk_req_side;
  logic [15:0]  walk_req_space;
  logic [51:0]  walk_req_vpn;
  logic         walk_rsp_valid;
  logic         walk_rsp_ready;
  logic         walk_rsp_side;
  logic         walk_rsp_fault;
  logic [35:0]  walk_rsp_frame;
  logic [3:0]   walk_rsp_key;
  logic         walk_rsp_fp;

  // fabric
  logic         fab_req_valid;
  logic         fab_req_ready;
  logic [4:0]   fab_req_id;
  logic [47:8]  fab_req_addr;
  logic         fab_rd_valid;
  logic [4:0]   fab_rd_id;
  logic [255:0] fab_rd_data;

  // store
  logic         st_valid;
  logic         st_ready;
  logic [47:5]  st_addr;
  logic [255:0] st_data;
  logic [31:0]  st_mask;

  // AHB-Lite
  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         hready;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;

  // scan
  logic         scan_en;
  logic [16:0]  scan_in;
  logic [16:0]  scan_out;

  xmv dut (.*);

  assign hready = hreadyout;

  // values that the bench drives onto the inputs
  typedef struct packed {
    logic         rst_n;
    logic         hresetn;
    logic         scan_en;
    logic [16:0]  scan_in;
    logic         op_valid;
    op_t          op;
    logic         cpl_ready;
    logic         walk_req_ready;
    logic         walk_rsp_valid;
    logic         walk_rsp_side;
    logic         walk_rsp_fault;
    logic [35:0]  walk_rsp_frame;
    logic [3:0]   walk_rsp_key;
    logic         walk_rsp_fp;
    logic         fab_req_ready;
    logic         fab_rd_valid;
    logic [4:0]   fab_rd_id;
    logic [255:0] fab_rd_data;
    logic         st_ready;
    logic         hsel;
    logic [11:0]  haddr;
    logic [1:0]   htrans;
    logic         hwrite;
    logic [2:0]   hsize;
    logic [31:0]  hwdata;
  } drive_t;

  drive_t drive;

  // The class writes only drive, and this process copies it to the inputs in the same time
  // step. Verilator 5.046 does not re-evaluate the design's combinational logic after an
  // input is written from a class method, so the design would sample it one edge late.
  initial
    forever begin
      rst_n = drive.rst_n;
      hresetn = drive.hresetn;
      scan_en = drive.scan_en;
      scan_in = drive.scan_in;
      op_valid = drive.op_valid;
      op_tag = drive.op.tag;
      op_src_addr = drive.op.src_addr;
      op_dst_addr = drive.op.dst_addr;
      op_len = drive.op.len;
      op_src_space = drive.op.src_space;
      op_dst_space = drive.op.dst_space;
      op_src_key = drive.op.src_key;
      op_dst_key = drive.op.dst_key;
      cpl_ready = drive.cpl_ready;
      walk_req_ready = drive.walk_req_ready;
      walk_rsp_valid = drive.walk_rsp_valid;
      walk_rsp_side = drive.walk_rsp_side;
      walk_rsp_fault = drive.walk_rsp_fault;
      walk_rsp_frame = drive.walk_rsp_frame;
      walk_rsp_key = drive.walk_rsp_key;
      walk_rsp_fp = drive.walk_rsp_fp;
      fab_req_ready = drive.fab_req_ready;
      fab_rd_valid = drive.fab_rd_valid;
      fab_rd_id = drive.fab_rd_id;
      fab_rd_data = drive.fab_rd_data;
      st_ready = drive.st_ready;
      hsel = drive.hsel;
      haddr = drive.haddr;
      htrans = drive.htrans;
      hwrite = drive.hwrite;
      hsize = drive.hsize;
      hwdata = drive.hwdata;
      @(drive);
    end

  // one operation as the scoreboard follows it
  class tb_op;
    xmv_result   result;
    int          index;
    longint      accept_cycle;
    bit          measure;
    bit          stores_done;
    longint      last_store_cycle;
    bit          presented;
    int          stored_beats;
    int          fetched_lines;
  endclass

  // one fabric line in flight
  class fab_line;
    logic [4:0]   id;
    logic [39:0]  line;
    logic [255:0] data[8];
    longint       start;
    longint       served;
    int           next;
  endclass

  // one walker answer in flight
  class walk_answer;
    logic        side;
    logic [15:0] space;
    logic [51:0] vpn;
    logic        fault;
    logic [35:0] frame;
    logic [3:0]  key;
    logic        fp;
    longint      ready_at;
  endclass

  // one line of a case file, split into words
  class case_line;
    int    number;
    string words[$];
  endclass

  // one operation of a case run, with what the ports showed of it
  class case_op;
    tb_op        entry;
    logic [5:0]  tag;
    bit          in_engine;
    bit          completed;
    bit          presented;
    longint      accept_cycle;
    longint      presented_cycle;
    longint      complete_cycle;
    cpl_t        cpl;
    int          lines_matched;
    longint      fetch_cycles[$];
    logic [39:0] fetch_lines[$];
    longint      suspect_cycles[$];
    logic [39:0] suspect_lines[$];
    longint      store_cycles[$];
    logic [39:0] store_lines[$];
  endclass

  typedef struct {
    int low_pct;
    int low_min;
    int low_max;
    int remaining;
    bit hold_low;
  } stall_t;

  typedef struct {
    int          seq;
    bit          write;
    logic [11:0] addr;
    logic [2:0]  size;
    logic [31:0] wdata;
  } ahb_cmd_t;

  // a finished transfer, with rst_n as counted at its address phase
  typedef struct {
    logic [31:0] rdata;
    int          resp;
    int          cycles;
    bit          rst_level;
    int          rst_edges;
    int          fall_edges;
    int          allowance;
    longint      epoch;
    real         address_ns;
  } ahb_rsp_t;

  // run control
  string  test_name;
  int     seed;
  int     errors;
  longint cycle;
  longint hcycle;
  longint watchdog_cycles;
  bit     finished;

  // reference model and the fabric's memory
  xmv_model  model;
  xmv_memory fabric_memory;

  // scoreboard
  tb_op        inflight[$];
  tb_op        store_queue[$];
  logic [39:0] fetch_line[$];
  tb_op        fetch_owner[$];
  int          walk_allowed[logic [68:0]];
  int          accepted_count;
  longint      last_accept_cycle;
  int          completed_count;
  int          status_count[16];
  int          outstanding;
  int          outstanding_before;
  int          finished_waiting;
  logic [5:0]  next_tag;

  // register mirror (handshakes since the last reset or clear)
  longint count_ops;
  longint count_beats;
  longint count_exceptions;
  longint count_walks;
  longint count_lines;

  // throttles
  stall_t stall[5];

  // op source
  op_t op_source_queue[$];
  op_t source_op;
  bit  source_busy;
  int  source_limit;

  // completion sink
  bit       cpl_waiting;
  cpl_t     last_cpl;
  cpl_t     cpl_log[$];
  bit       keep_cpl_log;

  // walker
  walk_answer walk_queue[$];
  walk_answer walk_current;
  bit         walk_busy[2];
  int         walk_latency[2];
  int         walk_jitter;
  int         walk_slow[logic [68:0]];

  // translation residency: the page last refilled into each set of each unit
  logic [68:0] cached_page[logic [8:0]];
  bit          purge_window;
  bit          purge_written;

  // fabric
  fab_line fab_pending[$];
  bit      fab_busy_id[32];
  int      fab_next_id;
  int      fab_latency;
  int      fab_gap_pct;
  bit      fab_interleave;
  int      fab_gather;
  bit      fab_req_waiting;
  longint  fab_req_present;

  // store sink
  bit     st_waiting;
  longint st_present;

  // figures
  bit     measure_active;
  int     issue_latency_max;
  int     beat_latency_max;
  longint fab_beat_cycle[logic [42:0]];
  bit     src_beat_used[logic [42:0]];
  bit     record_handshakes;
  longint handshake_cycles[$];
  bit     record_stores;
  longint store_first_cycle;
  longint store_last_cycle;
  longint store_beats_seen;

  // reset tracking
  logic   edge_rst_n;
  logic [2:0] rst_low_history;
  bit     seen_reset;
  bit     partner_reset;
  longint rst_high_edge;
  bit     sweep_watch;

  // stability snapshots
  logic         prev_cpl_hold;
  logic [150:0] prev_cpl_payload;
  logic         prev_walk_hold;
  logic [68:0]  prev_walk_payload;
  logic         prev_fab_hold;
  logic [44:0]  prev_fab_payload;
  logic         prev_st_hold;
  logic [330:0] prev_st_payload;

  // AHB-Lite master
  ahb_cmd_t    ahb_cmds[$];
  ahb_rsp_t    ahb_done[int];
  int          ahb_seq;
  bit          ahb_pipeline;
  bit          aphase_valid;
  ahb_cmd_t    aphase_cmd;
  bit          dphase_valid;
  ahb_cmd_t    dphase_cmd;
  logic        prev_hreadyout;
  logic        prev_hresp;
  logic [31:0] prev_hrdata;
  logic        edge_hresetn;
  bit          hresetn_release_request;
  bit          error_first_seen;
  longint      ahb_transfers;
  int          dphase_cycles;

  // rst_n against hclk, for the response rules of the register port
  logic        rst_n_changes[$];
  real         rst_n_change_ns[$];
  logic        edge_rst_n_changes[$];
  real         edge_rst_n_change_ns[$];
  real         rst_rise_ns;
  real         hresetn_rise_ns;
  logic        rst_level_h;
  int          rst_edges;
  int          fall_edges;
  int          rst_allowance;
  longint      rst_epoch;
  bit          okay_since_seen;
  bit          dphase_level;
  int          dphase_edges;
  int          dphase_fall_edges;
  int          dphase_allowance;
  longint      dphase_epoch;
  real         dphase_address_ns;
  bit          dphase_at_fall;
  int          dphase_wait_edges;
  int          dphase_wait_limit;
  bit          dphase_wait_close;
  bit          dphase_overdue;

  // worst figures of the register port; index 1 for resets close behind another
  int          fall_end_max[2];
  int          rise_error_max[2];
  int          dphase_max;

  // Partners, checks and tests are methods of one class, so that each compiles once.
  class xmv_bench;
    `include "xmv_tb_partners.svh"
    `include "xmv_tb_tests.svh"
  endclass

  xmv_bench bench;

  // clocks
  initial begin
    clk = 1'b0;
    period_ns = 1.0;
    if ($value$plusargs("period_ns=%f", period_ns))
      $display("clk period %0.3f ns", period_ns);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // By default the AHB-Lite clock runs slightly off 4.0 ns so that its phase against clk
  // drifts. A test moves that phase by stretching one low half of hclk.
  initial begin
    hclk = 1'b0;
    hclk_period_ns = 4.012;
    hclk_stretch_ns = 0.0;
    if ($value$plusargs("hclk_ns=%f", hclk_period_ns))
      $display("hclk period %0.3f ns", hclk_period_ns);
    #(0.37);
    forever begin
      #(hclk_period_ns / 2.0) hclk = ~hclk;
      if (!hclk && hclk_stretch_ns > 0.0) begin
        #(hclk_stretch_ns);
        hclk_stretch_ns = 0.0;
      end
    end
  end

  always @(posedge clk) begin
    edge_rst_n = rst_n;
    #(period_ns * 0.2);
    bench.clk_step();
  end

  always @(rst_n) begin
    rst_n_changes.push_back(rst_n);
    rst_n_change_ns.push_back($realtime);
  end

  always @(posedge hresetn)
    hresetn_rise_ns = $realtime;

  always @(posedge hclk) begin
    edge_hresetn = hresetn;
    edge_rst_n_changes = rst_n_changes;
    edge_rst_n_change_ns = rst_n_change_ns;
    rst_n_changes.delete();
    rst_n_change_ns.delete();
    #(hclk_period_ns * 0.2);
    bench.hclk_step();
  end

  // watchdog
  initial begin
    watchdog_cycles = 400000;
    #(1.0);
    while (cycle < watchdog_cycles)
      @(posedge clk);
    bench.fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
    bench.report_state();
    bench.end_run();
  end

  initial begin
    bench = new();
    bench.bench_init();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $display("test %s seed %0d", test_name, seed);
    bench.start_resets();
    bench.run_test();
    bench.finish_test();
  end

endmodule
