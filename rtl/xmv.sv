// Hulun-XMV cross-space keyed move engine, top level
module xmv
  import xmv_pkg::*;
(
  // clock and reset
  input  logic         clk,
  input  logic         rst_n,

  // operations in
  input  logic         op_valid,
  output logic         op_ready,
  input  logic [5:0]   op_tag,
  input  logic [63:0]  op_src_addr,
  input  logic [63:0]  op_dst_addr,
  input  logic [12:0]  op_len,
  input  logic [15:0]  op_src_space,
  input  logic [15:0]  op_dst_space,
  input  logic [3:0]   op_src_key,
  input  logic [3:0]   op_dst_key,

  // completions out
  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [5:0]   cpl_tag,
  output logic [3:0]   cpl_status,
  output logic [63:0]  cpl_src_addr,
  output logic [63:0]  cpl_dst_addr,
  output logic [12:0]  cpl_len,

  // walk request
  output logic         walk_req_valid,
  input  logic         walk_req_ready,
  output logic         walk_req_side,
  output logic [15:0]  walk_req_space,
  output logic [51:0]  walk_req_vpn,

  // walk response
  input  logic         walk_rsp_valid,
  output logic         walk_rsp_ready,
  input  logic         walk_rsp_side,
  input  logic         walk_rsp_fault,
  input  logic [35:0]  walk_rsp_frame,
  input  logic [3:0]   walk_rsp_key,
  input  logic         walk_rsp_fp,

  // fetch request
  output logic         fab_req_valid,
  input  logic         fab_req_ready,
  output logic [4:0]   fab_req_id,
  output logic [47:8]  fab_req_addr,

  // fabric read data
  input  logic         fab_rd_valid,
  input  logic [4:0]   fab_rd_id,
  input  logic [255:0] fab_rd_data,

  // store
  output logic         st_valid,
  input  logic         st_ready,
  output logic [47:5]  st_addr,
  output logic [255:0] st_data,
  output logic [31:0]  st_mask,

  // AHB-Lite
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,

  // scan
  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);


  // resets
  logic rst;

  xmv_reset_sync u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  // control to datapath
  logic                        purge_start;
  logic                        resume_request;
  engine_status_t              engine_status;
  engine_events_t              engine_events;
  logic                        desc_valid;
  op_desc_t                    desc;
  logic                        desc_ready;
  logic                        slot_release;
  logic                        cpl_room;
  logic                        last_in_skid;
  logic                        last_accepted;
  logic                        beat_accepted;
  logic [HOLD_BEATS-1:0]       hold_valid;
  logic [HOLD_BEATS-1:0][47:8] hold_line;


  // lookup pipeline
  logic                          lookup_page;
  logic [7:0]                    src_lookup_index;
  logic [7:0]                    dst_lookup_index;
  logic                          src_lookup_valid;
  logic [15:0]                   src_lookup_space;
  logic [51:0]                   src_lookup_vpn;
  logic                          dst_lookup_valid;
  logic [15:0]                   dst_lookup_space;
  logic [51:0]                   dst_lookup_vpn;
  logic                          lookup_flush;
  logic                          src_result_hit;
  logic                          src_result_fault;
  logic [35:0]                   src_result_frame;
  logic [3:0]                    src_result_key;
  logic                          src_result_fp;
  logic                          dst_result_hit;
  logic                          dst_result_fault;
  logic [35:0]                   dst_result_frame;
  logic [3:0]                    dst_result_key;
  logic                          dst_result_fp;
  logic                          src_miss_start;
  logic                          dst_miss_start;
  logic                          src_walk_request;
  logic [15:0]                   src_walk_space;
  logic [51:0]                   src_walk_vpn;
  logic                          src_walk_taken;
  logic                          src_walk_busy;
  logic                          dst_walk_request;
  logic [15:0]                   dst_walk_space;
  logic [51:0]                   dst_walk_vpn;
  logic                          dst_walk_taken;
  logic                          dst_walk_busy;
  logic                          src_refill_valid;
  logic                          dst_refill_valid;
  logic                          refill_fault;
  logic [35:0]                   refill_frame;
  logic [3:0]                    refill_key;
  logic                          refill_fp;
  logic                          sweep_start;
  logic                          src_sweep_busy;
  logic                          dst_sweep_busy;
  lookup_slot_t                  check_slot;
  logic                          decide_valid;
  lookup_slot_t                  decide_slot;
  logic                          halted;
  logic                          src_translation_fault;
  logic                          src_protection_fault;
  logic                          dst_translation_fault;
  logic                          dst_protection_fault;
  logic [35:0]                   src_page_frame;
  logic [35:0]                   dst_page_frame;
  decision_t                     decision;

  // queue to fetch
  queue_ptr_t                    head_ptr;
  queue_ptr_t                    tail_ptr;
  logic [QUEUE_DEPTH-1:0]        entry_valid;
  logic [QUEUE_DEPTH-1:0]        entry_pass;
  logic [QUEUE_DEPTH-1:0]        entry_decided;
  logic [QUEUE_DEPTH-1:0]        entry_has_beats;
  logic [QUEUE_DEPTH-1:0][3:0]   entry_src_first_line;
  logic [QUEUE_DEPTH-1:0][4:0]   entry_src_last_line;
  logic [QUEUE_DEPTH-1:0][35:0]  entry_src_frame0;
  logic [QUEUE_DEPTH-1:0][35:0]  entry_src_frame1;
  logic [QUEUE_DEPTH-1:0][3:0]   entry_dst_first_line;
  logic [QUEUE_DEPTH-1:0][4:0]   entry_dst_last_line;
  logic [QUEUE_DEPTH-1:0][35:0]  entry_dst_frame0;
  logic [QUEUE_DEPTH-1:0][35:0]  entry_dst_frame1;
  logic                          first_slot_valid;
  queue_index_t                  first_slot_index;
  logic [4:0]                    first_slot;

  // queue to completion
  logic                          record_write;
  logic [5:0]                    record_tag;
  logic [3:0]                    record_status;
  logic [63:0]                   record_src_addr;
  logic [63:0]                   record_dst_addr;
  logic [12:0]                   record_len;
  logic [12:0]                   record_nbytes;
  logic                          record_has_beats;
  logic                          record_room;
  logic                          beat_record_ready;
  logic                          stores_idle;
  logic                          drained;

  xmv_op_queue u_op_queue (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .op_valid             (op_valid),
    .op_ready             (op_ready),
    .op_tag               (op_tag),
    .op_src_addr          (op_src_addr),
    .op_dst_addr          (op_dst_addr),
    .op_len               (op_len),
    .op_src_space         (op_src_space),
    .op_dst_space         (op_dst_space),
    .op_src_key           (op_src_key),
    .op_dst_key           (op_dst_key),
    .purge_start          (purge_start),
    .resume_request       (resume_request),
    .engine_status        (engine_status),
    .lookup_page          (lookup_page),
    .src_lookup_valid     (src_lookup_valid),
    .src_lookup_index     (src_lookup_index),
    .src_lookup_space     (src_lookup_space),
    .src_lookup_vpn       (src_lookup_vpn),
    .dst_lookup_valid     (dst_lookup_valid),
    .dst_lookup_index     (dst_lookup_index),
    .dst_lookup_space     (dst_lookup_space),
    .dst_lookup_vpn       (dst_lookup_vpn),
    .lookup_flush         (lookup_flush),
    .src_result_hit       (src_result_hit),
    .src_result_fault     (src_result_fault),
    .dst_result_hit       (dst_result_hit),
    .dst_result_fault     (dst_result_fault),
    .src_miss_start       (src_miss_start),
    .dst_miss_start       (dst_miss_start),
    .src_walk_busy        (src_walk_busy),
    .dst_walk_busy        (dst_walk_busy),
    .src_sweep_busy       (src_sweep_busy),
    .dst_sweep_busy       (dst_sweep_busy),
    .sweep_start          (sweep_start),
    .check_slot           (check_slot),
    .decide_valid         (decide_valid),
    .decide_slot          (decide_slot),
    .halted               (halted),
    .decision             (decision),
    .head_ptr             (head_ptr),
    .tail_ptr             (tail_ptr),
    .entry_valid          (entry_valid),
    .entry_pass           (entry_pass),
    .entry_decided        (entry_decided),
    .entry_has_beats      (entry_has_beats),
    .entry_src_first_line (entry_src_first_line),
    .entry_src_last_line  (entry_src_last_line),
    .entry_src_frame0     (entry_src_frame0),
    .entry_src_frame1     (entry_src_frame1),
    .entry_dst_first_line (entry_dst_first_line),
    .entry_dst_last_line  (entry_dst_last_line),
    .entry_dst_frame0     (entry_dst_frame0),
    .entry_dst_frame1     (entry_dst_frame1),
    .first_slot_valid     (first_slot_valid),
    .first_slot_index     (first_slot_index),
    .first_slot           (first_slot),
    .record_write         (record_write),
    .record_tag           (record_tag),
    .record_status        (record_status),
    .record_src_addr      (record_src_addr),
    .record_dst_addr      (record_dst_addr),
    .record_len           (record_len),
    .record_nbytes        (record_nbytes),
    .record_has_beats     (record_has_beats),
    .record_room          (record_room),
    .beat_record_ready    (beat_record_ready),
    .stores_idle          (stores_idle),
    .drained              (drained),
    .desc_valid           (desc_valid),
    .desc                 (desc),
    .desc_ready           (desc_ready)
  );

  xmv_xlate u_xlate_src (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .lookup_valid (src_lookup_valid),
    .lookup_index (src_lookup_index),
    .lookup_page  (lookup_page),
    .lookup_space (src_lookup_space),
    .lookup_vpn   (src_lookup_vpn),
    .flush        (lookup_flush),
    .result_hit   (src_result_hit),
    .result_fault (src_result_fault),
    .result_frame (src_result_frame),
    .result_key   (src_result_key),
    .result_fp    (src_result_fp),
    .miss_start   (src_miss_start),
    .walk_request (src_walk_request),
    .walk_space   (src_walk_space),
    .walk_vpn     (src_walk_vpn),
    .walk_taken   (src_walk_taken),
    .walk_busy    (src_walk_busy),
    .refill_valid (src_refill_valid),
    .refill_fault (refill_fault),
    .refill_frame (refill_frame),
    .refill_key   (refill_key),
    .refill_fp    (refill_fp),
    .sweep_start  (sweep_start),
    .sweep_busy   (src_sweep_busy)
  );

  xmv_xlate u_xlate_dst (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .lookup_valid (dst_lookup_valid),
    .lookup_index (dst_lookup_index),
    .lookup_page  (lookup_page),
    .lookup_space (dst_lookup_space),
    .lookup_vpn   (dst_lookup_vpn),
    .flush        (lookup_flush),
    .result_hit   (dst_result_hit),
    .result_fault (dst_result_fault),
    .result_frame (dst_result_frame),
    .result_key   (dst_result_key),
    .result_fp    (dst_result_fp),
    .miss_start   (dst_miss_start),
    .walk_request (dst_walk_request),
    .walk_space   (dst_walk_space),
    .walk_vpn     (dst_walk_vpn),
    .walk_taken   (dst_walk_taken),
    .walk_busy    (dst_walk_busy),
    .refill_valid (dst_refill_valid),
    .refill_fault (refill_fault),
    .refill_frame (refill_frame),
    .refill_key   (refill_key),
    .refill_fp    (refill_fp),
    .sweep_start  (sweep_start),
    .sweep_busy   (dst_sweep_busy)
  );

  xmv_walk_port u_walk_port (
    .clk              (clk),
    .rst              (rst),
    .src_request      (src_walk_request),
    .src_space        (src_walk_space),
    .src_vpn          (src_walk_vpn),
    .src_taken        (src_walk_taken),
    .dst_request      (dst_walk_request),
    .dst_space        (dst_walk_space),
    .dst_vpn          (dst_walk_vpn),
    .dst_taken        (dst_walk_taken),
    .src_refill_valid (src_refill_valid),
    .dst_refill_valid (dst_refill_valid),
    .refill_fault     (refill_fault),
    .refill_frame     (refill_frame),
    .refill_key       (refill_key),
    .refill_fp        (refill_fp),
    .walk_req_valid   (walk_req_valid),
    .walk_req_ready   (walk_req_ready),
    .walk_req_side    (walk_req_side),
    .walk_req_space   (walk_req_space),
    .walk_req_vpn     (walk_req_vpn),
    .walk_rsp_valid   (walk_rsp_valid),
    .walk_rsp_ready   (walk_rsp_ready),
    .walk_rsp_side    (walk_rsp_side),
    .walk_rsp_fault   (walk_rsp_fault),
    .walk_rsp_frame   (walk_rsp_frame),
    .walk_rsp_key     (walk_rsp_key),
    .walk_rsp_fp      (walk_rsp_fp),
    .event_walk       (engine_events.walk)
  );

  xmv_key_check u_key_check (
    .clk                   (clk),
    .slot                  (check_slot),
    .src_hit               (src_result_hit),
    .src_fault             (src_result_fault),
    .src_frame             (src_result_frame),
    .src_storage_key       (src_result_key),
    .src_fp                (src_result_fp),
    .dst_hit               (dst_result_hit),
    .dst_fault             (dst_result_fault),
    .dst_frame             (dst_result_frame),
    .dst_storage_key       (dst_result_key),
    .dst_fp                (dst_result_fp),
    .src_translation_fault (src_translation_fault),
    .src_protection_fault  (src_protection_fault),
    .dst_translation_fault (dst_translation_fault),
    .dst_protection_fault  (dst_protection_fault),
    .src_page_frame        (src_page_frame),
    .dst_page_frame        (dst_page_frame)
  );

  xmv_fault_priority u_fault_priority (
    .clk                   (clk),
    .rst                   (rst),
    .slot_valid            (decide_valid),
    .slot                  (decide_slot),
    .src_translation_fault (src_translation_fault),
    .src_protection_fault  (src_protection_fault),
    .dst_translation_fault (dst_translation_fault),
    .dst_protection_fault  (dst_protection_fault),
    .src_page_frame        (src_page_frame),
    .dst_page_frame        (dst_page_frame),
    .halted                (halted),
    .decision              (decision)
  );

  xmv_fetch u_fetch (
    .clk                  (clk),
    .rst                  (rst),
    .head_ptr             (head_ptr),
    .tail_ptr             (tail_ptr),
    .entry_valid          (entry_valid),
    .entry_pass           (entry_pass),
    .entry_decided        (entry_decided),
    .entry_has_beats      (entry_has_beats),
    .entry_src_first_line (entry_src_first_line),
    .entry_src_last_line  (entry_src_last_line),
    .entry_src_frame0     (entry_src_frame0),
    .entry_src_frame1     (entry_src_frame1),
    .entry_dst_first_line (entry_dst_first_line),
    .entry_dst_last_line  (entry_dst_last_line),
    .entry_dst_frame0     (entry_dst_frame0),
    .entry_dst_frame1     (entry_dst_frame1),
    .decision             (decision),
    .first_slot_valid     (first_slot_valid),
    .first_slot_index     (first_slot_index),
    .first_slot           (first_slot),
    .slot_release         (slot_release),
    .hold_valid           (hold_valid),
    .hold_line            (hold_line),
    .fab_req_valid        (fab_req_valid),
    .fab_req_ready        (fab_req_ready),
    .fab_req_id           (fab_req_id),
    .fab_req_addr         (fab_req_addr),
    .event_line           (engine_events.line)
  );

  xmv_completion u_completion (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .record_write      (record_write),
    .record_tag        (record_tag),
    .record_status     (record_status),
    .record_src_addr   (record_src_addr),
    .record_dst_addr   (record_dst_addr),
    .record_len        (record_len),
    .record_nbytes     (record_nbytes),
    .record_has_beats  (record_has_beats),
    .record_room       (record_room),
    .beat_record_ready (beat_record_ready),
    .last_in_skid      (last_in_skid),
    .last_accepted     (last_accepted),
    .cpl_room          (cpl_room),
    .stores_idle       (stores_idle),
    .drained           (drained),
    .cpl_valid         (cpl_valid),
    .cpl_ready         (cpl_ready),
    .cpl_tag           (cpl_tag),
    .cpl_status        (cpl_status),
    .cpl_src_addr      (cpl_src_addr),
    .cpl_dst_addr      (cpl_dst_addr),
    .cpl_len           (cpl_len),
    .event_op_done     (engine_events.op_done),
    .event_exception   (engine_events.exception)
  );


  
  assign engine_events.beat = beat_accepted;

  // beat datapath
  logic [5:0]   release_count;
  logic         request_valid;
  logic [8:0]   request_low_beat;
  logic [8:0]   request_high_beat;
  logic         request_read_low;
  logic         request_read_high;
  logic         request_shift;
  logic [1:0]   request_done_lines;
  beat_info_t   request_info;
  logic         request_take;
  logic         output_credit;
  logic         beat_issue;
  logic         window_valid;
  logic [255:0] window_low;
  logic [255:0] window_high;
  beat_info_t   window_info;
  logic         rotated_valid;
  logic [255:0] rotated_data;
  beat_info_t   rotated_info;
  logic         beat_valid;
  logic [255:0] beat_data;
  logic [31:0]  beat_mask;
  logic [47:5]  beat_address;
  logic         beat_last;

  xmv_line_buffer u_line_buffer (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .fab_rd_valid       (fab_rd_valid),
    .fab_rd_id          (fab_rd_id),
    .fab_rd_data        (fab_rd_data),
    .slot_release       (slot_release),
    .release_count      (release_count),
    .request_valid      (request_valid),
    .request_low_beat   (request_low_beat),
    .request_high_beat  (request_high_beat),
    .request_read_low   (request_read_low),
    .request_read_high  (request_read_high),
    .request_shift      (request_shift),
    .request_done_lines (request_done_lines),
    .request_info       (request_info),
    .request_take       (request_take),
    .output_credit      (output_credit),
    .beat_issue         (beat_issue),
    .window_valid       (window_valid),
    .window_low         (window_low),
    .window_high        (window_high),
    .window_info        (window_info)
  );

  xmv_byte_xbar u_byte_xbar (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .window_valid  (window_valid),
    .window_low    (window_low),
    .window_high   (window_high),
    .window_info   (window_info),
    .rotated_valid (rotated_valid),
    .rotated_data  (rotated_data),
    .rotated_info  (rotated_info)
  );

  xmv_merger u_merger (
    .rotated_valid (rotated_valid),
    .rotated_data  (rotated_data),
    .rotated_info  (rotated_info),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_mask     (beat_mask),
    .beat_address  (beat_address),
    .beat_last     (beat_last)
  );

  xmv_store_port u_store_port (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .desc_valid         (desc_valid),
    .desc               (desc),
    .desc_ready         (desc_ready),
    .release_count      (release_count),
    .request_valid      (request_valid),
    .request_low_beat   (request_low_beat),
    .request_high_beat  (request_high_beat),
    .request_read_low   (request_read_low),
    .request_read_high  (request_read_high),
    .request_shift      (request_shift),
    .request_done_lines (request_done_lines),
    .request_info       (request_info),
    .request_take       (request_take),
    .beat_issue         (beat_issue),
    .output_credit      (output_credit),
    .beat_valid         (beat_valid),
    .beat_data          (beat_data),
    .beat_mask          (beat_mask),
    .beat_address       (beat_address),
    .beat_last          (beat_last),
    .st_valid           (st_valid),
    .st_ready           (st_ready),
    .st_addr            (st_addr),
    .st_data            (st_data),
    .st_mask            (st_mask),
    .cpl_room           (cpl_room),
    .last_in_skid       (last_in_skid),
    .last_accepted      (last_accepted),
    .beat_accepted      (beat_accepted),
    .hold_valid         (hold_valid),
    .hold_line          (hold_line)
  );

  // register access
  logic        req;
  logic [11:2] req_addr;
  logic        req_write;
  logic [31:0] req_wdata;
  logic        ack;
  logic [31:0] ack_rdata;
  logic        core_reset;
  logic        core_reset_seen;

  xmv_ahb_slave u_ahb_slave (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hready),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .hrdata          (hrdata),
    .req             (req),
    .req_addr        (req_addr),
    .req_write       (req_write),
    .req_wdata       (req_wdata),
    .ack             (ack),
    .ack_rdata       (ack_rdata),
    .core_reset      (core_reset),
    .core_reset_seen (core_reset_seen)
  );

  xmv_regs u_regs (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .hs_req         (req),
    .hs_addr        (req_addr),
    .hs_write       (req_write),
    .hs_wdata       (req_wdata),
    .hs_ack         (ack),
    .hs_rdata       (ack_rdata),
    .hs_reset       (core_reset),
    .hs_reset_seen  (core_reset_seen),
    .status         (engine_status),
    .events         (engine_events),
    .purge_start    (purge_start),
    .resume_request (resume_request)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
