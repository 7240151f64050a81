// Register file and event counters in the clk domain, reached from the AHB-Lite slave by a
// four-phase handshake. We perform an access once, on a rising request, and hold the
// acknowledge until the request falls, across a reset too. After a reset the request must
// first be seen low, so a request that was high across the reset is never performed.
//
// A reset is reported to the slave on hs_reset, itself a four-phase handshake with
// hs_reset_seen. The report rises once the slave's answer to the previous one has fallen, and
// falls once the slave has answered it and rst has ended. Until then our half of the register
// handshake stays in reset, so we never perform a request that the slave raised before it saw
// the reset and then answers with ERROR, and the slave sees every reset, however short.
module xmv_regs
  import xmv_pkg::*;
(
  input  logic           clk,
  input  logic           rst,
  input  logic           scan_en,

  // handshake from the hclk domain
  input  logic           hs_req,
  input  logic [11:2]    hs_addr,
  input  logic           hs_write,
  input  logic [31:0]    hs_wdata,
  output logic           hs_ack,
  output logic [31:0]    hs_rdata,
  output logic           hs_reset,
  input  logic           hs_reset_seen,

  // engine
  input  engine_status_t status,
  input  engine_events_t events,
  output logic           purge_start,
  output logic           resume_request
);
  localparam int COUNTERS = 5;
  localparam int COUNT_OPS_DONE = 0;
  localparam int COUNT_BEATS = 1;
  localparam int COUNT_EXCEPTIONS = 2;
  localparam int COUNT_WALKS = 3;
  localparam int COUNT_LINES = 4;

  logic                req_sync;
  logic                req_low_seen;
  logic                reset_seen_sync;
  logic                reset_pending;
  logic                hs_rst;
  logic                access;
  logic                control_write;
  logic                scratch_write;
  logic                clear_counters;
  logic [COUNTERS-1:0] event_pulse;
  logic [31:0]         counter [COUNTERS];
  logic [31:0]         scratch;
  logic [31:0]         status_word;
  logic [31:0]         read_data;
  logic                read_clk;
  logic                scratch_clk;

  // request synchronizer
  xmv_sync u_req_sync (
    .clk (clk),
    .d   (hs_req),
    .q   (req_sync)
  );

  // reset report to the slave
  xmv_sync u_reset_seen_sync (
    .clk (clk),
    .d   (hs_reset_seen),
    .q   (reset_seen_sync)
  );

  always_ff @(posedge clk) begin
    if (rst)
      reset_pending <= 1'b1;
    else if (hs_reset && reset_seen_sync)
      reset_pending <= 1'b0;
  end

  // The report rises two edges after rst, so that the acknowledge of the last access before
  // the reset leads it by two clk cycles, more than the crossing paths' 1000 ps bound.
  always_ff @(posedge clk) begin
    if (reset_pending && !reset_seen_sync)
      hs_reset <= 1'b1;
    else if (reset_seen_sync && !rst)
      hs_reset <= 1'b0;
  end

  assign hs_rst = rst || reset_pending;

  // handshake
  assign access = req_sync && req_low_seen && !hs_rst;

  always_ff @(posedge clk) begin
    if (hs_rst)
      req_low_seen <= 1'b0;
    else
      req_low_seen <= !req_sync;
  end

  always_ff @(posedge clk) begin
    if (!req_sync)
      hs_ack <= 1'b0;
    else if (access)
      hs_ack <= 1'b1;
  end

  // write decode
  assign control_write = access && hs_write && (hs_addr == REG_CONTROL[11:2]);
  assign scratch_write = access && hs_write && (hs_addr == REG_SCRATCH[11:2]);

  // control pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      purge_start <= 1'b0;
      resume_request <= 1'b0;
      clear_counters <= 1'b0;
    end else begin
      purge_start <= control_write && hs_wdata[CONTROL_PURGE];
      resume_request <= control_write && hs_wdata[CONTROL_RESUME];
      clear_counters <= control_write && hs_wdata[CONTROL_CLEAR_COUNTERS];
    end
  end

  // event counters
  always_ff @(posedge clk) begin
    if (rst) begin
      event_pulse <= '0;
    end else begin
      event_pulse[COUNT_OPS_DONE] <= events.op_done;
      event_pulse[COUNT_BEATS] <= events.beat;
      event_pulse[COUNT_EXCEPTIONS] <= events.exception;
      event_pulse[COUNT_WALKS] <= events.walk;
      event_pulse[COUNT_LINES] <= events.line;
    end
  end

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    always_ff @(posedge clk) begin
      if (rst || clear_counters)
        counter[i] <= '0;
      else if (event_pulse[i])
        counter[i] <= counter[i] + 32'd1;
    end
  end

  // scratch
  xmv_clock_gate u_scratch_gate (
    .clk         (clk),
    .enable      (scratch_write || rst),
    .test_enable (scan_en),
    .gated_clk   (scratch_clk)
  );

  always_ff @(posedge scratch_clk) begin
    if (rst)
      scratch <= '0;
    else
      scratch <= hs_wdata;
  end

  // read multiplexer
  assign status_word = {
    20'd0,
    status.queue_count,
    2'd0,
    status.idle,
    status.purge_done,
    status.purge_busy,
    status.resume_pending,
    status.halted,
    status.sweep_busy
  };

  always_comb begin
    case (hs_addr)
      REG_ID[11:2]:         read_data = ID_VALUE;
      REG_CONFIG[11:2]:     read_data = CONFIG_VALUE;
      REG_STATUS[11:2]:     read_data = status_word;
      REG_OPS_DONE[11:2]:   read_data = counter[COUNT_OPS_DONE];
      REG_BEATS[11:2]:      read_data = counter[COUNT_BEATS];
      REG_EXCEPTIONS[11:2]: read_data = counter[COUNT_EXCEPTIONS];
      REG_WALKS[11:2]:      read_data = counter[COUNT_WALKS];
      REG_LINES[11:2]:      read_data = counter[COUNT_LINES];
      REG_SCRATCH[11:2]:    read_data = scratch;
      default:              read_data = '0;
    endcase
  end

  // The read data register has no reset. It changes only on a read access, so a reset of
  // this domain cannot change it while the slave may still be sampling it.
  xmv_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (access && !hs_write),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    hs_rdata <= read_data;
  end
endmodule
