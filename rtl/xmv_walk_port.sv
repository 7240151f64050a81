// Walker request and response port of both translation units
//
// Each translation unit has at most one walk in flight, so the port only orders requests,
// source before destination when both wait, and routes each response by its side bit. The
// request register loads only while it is empty, so walk_req_ready clears it and reaches
// nothing else.
module xmv_walk_port (
  input  logic        clk,
  input  logic        rst,

  // translation units
  input  logic        src_request,
  input  logic [15:0] src_space,
  input  logic [51:0] src_vpn,
  output logic        src_taken,
  input  logic        dst_request,
  input  logic [15:0] dst_space,
  input  logic [51:0] dst_vpn,
  output logic        dst_taken,
  output logic        src_refill_valid,
  output logic        dst_refill_valid,
  output logic        refill_fault,
  output logic [35:0] refill_frame,
  output logic [3:0]  refill_key,
  output logic        refill_fp,

  // walker pins
  output logic        walk_req_valid,
  input  logic        walk_req_ready,
  output logic        walk_req_side,
  output logic [15:0] walk_req_space,
  output logic [51:0] walk_req_vpn,
  input  logic        walk_rsp_valid,
  output logic        walk_rsp_ready,
  input  logic        walk_rsp_side,
  input  logic        walk_rsp_fault,
  input  logic [35:0] walk_rsp_frame,
  input  logic [3:0]  walk_rsp_key,
  input  logic        walk_rsp_fp,

  // counter event
  output logic        event_walk
);

  logic load;
  logic response_valid;
  logic response_side;

  // request register
  assign load = !walk_req_valid && (src_request || dst_request);
  assign src_taken = load && src_request;
  assign dst_taken = load && !src_request;

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_req_valid <= 1'b0;
    end else if (load) begin
      walk_req_valid <= 1'b1;
    end else if (walk_req_ready) begin
      walk_req_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      walk_req_side <= !src_request;
      walk_req_space <= src_request ? src_space : dst_space;
      walk_req_vpn <= src_request ? src_vpn : dst_vpn;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      event_walk <= 1'b0;
    end else begin
      event_walk <= walk_req_valid && walk_req_ready;
    end
  end

  // response register
  // The units take a response in any cycle, so walk_rsp_ready stays high after reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      walk_rsp_ready <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      walk_rsp_ready <= 1'b1;
      response_valid <= walk_rsp_valid && walk_rsp_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_rsp_valid) begin
      response_side <= walk_rsp_side;
      refill_fault <= walk_rsp_fault;
      refill_frame <= walk_rsp_frame;
      refill_key <= walk_rsp_key;
      refill_fp <= walk_rsp_fp;
    end
  end

  assign src_refill_valid = response_valid && !response_side;
  assign dst_refill_valid = response_valid && response_side;

  // invariants
  // They hold once reset has acted. Only they read reset_seen, so synthesis drops it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  request_held_until_taken: assert property (@(posedge clk) !reset_seen || rst || $past(rst) || !$past(walk_req_valid && !walk_req_ready) || (walk_req_valid && $stable(walk_req_vpn) && $stable(walk_req_side)));

endmodule
