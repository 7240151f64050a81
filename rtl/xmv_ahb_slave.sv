// AHB-Lite slave of the register file, in the hclk domain. Every address phase is taken
// without wait states, and the data phase holds hreadyout low while a four-phase request and
// acknowledge handshake carries the transfer to the clk domain. Transfers that are not word
// sized, or that arrive while the slave sees the clk domain in reset, get a two-cycle ERROR. We
// use hresetn directly as a synchronous reset, so a transfer in the first cycle after it is
// taken.
//
// The clk domain reports its reset on core_reset and holds that report, and its own half of
// the handshake in reset, until core_reset_seen says that we have seen the report and acted on
// it. A transfer during which we see the report ends with ERROR without raising req, or drops
// req, unless its acknowledge has already come.
module xmv_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,

  // AHB-Lite
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // handshake to the clk domain
  output logic        req,
  output logic [11:2] req_addr,
  output logic        req_write,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        core_reset,
  output logic        core_reset_seen
);
  localparam logic [2:0] HSIZE_WORD = 3'b010;

  typedef enum logic [2:0] {
    IDLE,
    ERROR,
    LOAD,
    WAIT_ACK_LOW,
    WAIT_ACK_HIGH
  } state_t;

  state_t state;
  state_t next_state;
  logic   ack_sync;
  logic   core_reset_sync;
  logic   transfer;
  logic   refused;
  logic   read_done;

  // synchronizers, never reset
  xmv_sync u_ack_sync (
    .clk (hclk),
    .d   (ack),
    .q   (ack_sync)
  );

  xmv_sync u_core_reset_sync (
    .clk (hclk),
    .d   (core_reset),
    .q   (core_reset_sync)
  );

  // address phase
  assign transfer = hsel && htrans[1] && hready;
  assign refused = core_reset_sync || (hsize != HSIZE_WORD);

  // We raise req only once the acknowledge of the previous request has fallen. A reset of
  // the clk domain seen during the transfer ends it with ERROR, unless the acknowledge has come,
  // because that side will not answer a request that it did not see low after its reset.
  always_comb begin
    next_state = state;
    case (state)
      IDLE: begin
        if (transfer && refused)
          next_state = ERROR;
        else if (transfer)
          next_state = LOAD;
      end
      ERROR: begin
        next_state = IDLE;
      end
      LOAD: begin
        if (core_reset_sync)
          next_state = ERROR;
        else
          next_state = WAIT_ACK_LOW;
      end
      WAIT_ACK_LOW: begin
        if (core_reset_sync)
          next_state = ERROR;
        else if (!ack_sync)
          next_state = WAIT_ACK_HIGH;
      end
      WAIT_ACK_HIGH: begin
        if (ack_sync)
          next_state = IDLE;
        else if (core_reset_sync)
          next_state = ERROR;
      end
    endcase
  end

  assign read_done = (state == WAIT_ACK_HIGH) && ack_sync && !req_write;

  // control and bus outputs
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state <= IDLE;
      req <= 1'b0;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= '0;
    end else begin
      state <= next_state;
      req <= next_state == WAIT_ACK_HIGH;
      hreadyout <= next_state == IDLE;
      hresp <= (next_state == ERROR) || (state == ERROR);
      hrdata <= read_done ? ack_rdata : '0;
    end
  end

  // The report of a clk-domain reset is answered one cycle after we first see it, once no
  // transfer can still raise req on an earlier view. While hresetn is low we raise no request
  // and answer nothing.
  always_ff @(posedge hclk) begin
    if (!hresetn)
      core_reset_seen <= 1'b0;
    else
      core_reset_seen <= core_reset_sync;
  end

  // The handshake fields have no reset, so an hresetn that arrives mid-handshake cannot
  // change them under the clk domain. They are loaded only while req is low and at least
  // one cycle before it rises. The write data is taken in the first data-phase cycle.
  always_ff @(posedge hclk) begin
    if ((state == IDLE) && transfer) begin
      req_addr <= haddr[11:2];
      req_write <= hwrite;
    end
  end

  always_ff @(posedge hclk) begin
    if (state == LOAD)
      req_wdata <= hwdata;
  end
endmodule
