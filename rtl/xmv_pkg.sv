// Hulun-XMV shared parameters and types
package xmv_pkg;

  // sizing
  parameter int QUEUE_DEPTH = 8;
  parameter int SLOTS = 32;
  parameter int CPL_RECORDS = 4;

  // completion status codes
  typedef enum logic [3:0] {
    STATUS_DONE         = 4'h0,
    STATUS_SRC_XLATE    = 4'h1,
    STATUS_SRC_PROTECT  = 4'h2,
    STATUS_DST_XLATE    = 4'h3,
    STATUS_DST_PROTECT  = 4'h4,
    STATUS_LENGTH       = 4'h5,
    STATUS_NOT_EXECUTED = 4'h8
  } status_t;

  // register offsets (byte address)
  parameter logic [11:0] REG_ID         = 12'h000;
  parameter logic [11:0] REG_CONFIG     = 12'h004;
  parameter logic [11:0] REG_STATUS     = 12'h008;
  parameter logic [11:0] REG_CONTROL    = 12'h00C;
  parameter logic [11:0] REG_OPS_DONE   = 12'h010;
  parameter logic [11:0] REG_BEATS      = 12'h014;
  parameter logic [11:0] REG_EXCEPTIONS = 12'h018;
  parameter logic [11:0] REG_WALKS      = 12'h01C;
  parameter logic [11:0] REG_LINES      = 12'h020;
  parameter logic [11:0] REG_SCRATCH    = 12'h024;
  parameter logic [23:0] ID_BLOCK_CODE  = 24'h584D56;
  parameter logic [7:0]  ID_REVISION    = 8'h04;
  parameter logic [31:0] ID_VALUE       = {ID_BLOCK_CODE, ID_REVISION};

  // CONFIG contents and CONTROL bits
  parameter logic [31:0] CONFIG_VALUE = {8'd0, 8'(CPL_RECORDS), 8'(SLOTS), 4'd0, 4'(QUEUE_DEPTH)};
  parameter int CONTROL_PURGE          = 0;
  parameter int CONTROL_RESUME         = 1;
  parameter int CONTROL_CLEAR_COUNTERS = 2;

  // engine state seen by the register file
  typedef struct packed {
    logic       sweep_busy;
    logic       halted;
    logic       resume_pending;
    logic       purge_busy;
    logic       purge_done;
    logic       idle;
    logic [3:0] queue_count;
  } engine_status_t;

  // one-cycle event pulses for the counters
  typedef struct packed {
    logic op_done;
    logic exception;
    logic beat;
    logic walk;
    logic line;
  } engine_events_t;

  // operation handed from control to the beat datapath, in operation order
  // (only operations that store at least one byte)
  typedef struct packed {
    logic [12:0] nbytes;
    logic [11:0] src_offset;
    logic [11:0] dst_offset;
    logic [35:0] dst_frame0;
    logic [35:0] dst_frame1;
    logic [4:0]  first_slot;
  } op_desc_t;

  // store beats not yet accepted, seen by the fetch line hold
  // (the output register and the six entries of the output skid)
  parameter int HOLD_BEATS = 7;

  // destination beat record that travels with the source window from the
  // line buffer read to the merger
  typedef struct packed {
    logic [47:5] address;
    logic [4:0]  rotate;
    logic [4:0]  first_byte;
    logic [4:0]  last_byte;
    logic        last;
  } beat_info_t;

  // queue pointers carry a phase bit above the entry index
  parameter int QUEUE_INDEX_BITS = $clog2(QUEUE_DEPTH);
  parameter int QUEUE_COUNT_BITS = $clog2(QUEUE_DEPTH + 1);
  typedef logic [QUEUE_INDEX_BITS-1:0] queue_index_t;

  typedef struct packed {
    logic         phase;
    queue_index_t index;
  } queue_ptr_t;

  function automatic queue_ptr_t queue_ptr_next(queue_ptr_t ptr);
    queue_ptr_t next;
    next.phase = ptr.phase ^ (ptr.index == queue_index_t'(QUEUE_DEPTH - 1));
    next.index = (ptr.index == queue_index_t'(QUEUE_DEPTH - 1)) ? '0 : ptr.index + 1'b1;
    return next;
  endfunction

  // real 256-byte line, address bits [47:8]
  typedef logic [39:0] line_addr_t;

  // translation word, bits [101:0] of a 256x128 macro word
  typedef struct packed {
    logic        valid;
    logic [15:0] space;
    logic [43:0] tag;
    logic [35:0] frame;
    logic [3:0]  key;
    logic        fp;
  } xlate_word_t;

  // one page lookup of an operation in the translation pipeline
  typedef struct packed {
    queue_ptr_t  ptr;
    logic        page;
    logic        src_active;
    logic        dst_active;
    logic        length_error;
    logic        length_zero;
    logic [11:0] src_offset;
    logic [11:0] dst_offset;
    logic [12:0] len;
    logic [3:0]  src_key;
    logic [3:0]  dst_key;
  } lookup_slot_t;

  // outcome of one page lookup, written into the queue entry
  typedef struct packed {
    logic        valid;
    queue_ptr_t  ptr;
    logic        page;
    logic        pass;
    logic        decided;
    logic        raise;
    logic [3:0]  status;
    logic [12:0] nbytes;
    logic [35:0] src_frame;
    logic [35:0] dst_frame;
    logic [3:0]  src_first_line;
    logic [4:0]  src_last_line;
    logic [4:0]  dst_last_line;
  } decision_t;

  // completion record as sent at cpl_*
  typedef struct packed {
    logic [5:0]  tag;
    logic [3:0]  status;
    logic [63:0] src_addr;
    logic [63:0] dst_addr;
    logic [12:0] len;
    logic        has_beats;
  } cpl_record_t;

endpackage
