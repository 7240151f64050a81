// Hulun-XMV reference model: translation, key rules, exceptions and byte-exact moves
package xmv_model_pkg;

  localparam int PAGE_BYTES = 4096;
  localparam int MAX_LEN = 4096;

  // completion status codes
  localparam logic [3:0] STATUS_DONE = 4'h0;
  localparam logic [3:0] STATUS_SRC_XLATE = 4'h1;
  localparam logic [3:0] STATUS_SRC_PROTECT = 4'h2;
  localparam logic [3:0] STATUS_DST_XLATE = 4'h3;
  localparam logic [3:0] STATUS_DST_PROTECT = 4'h4;
  localparam logic [3:0] STATUS_LENGTH = 4'h5;
  localparam logic [3:0] STATUS_NOT_EXECUTED = 4'h8;

  typedef struct packed {
    logic [5:0]  tag;
    logic [63:0] src_addr;
    logic [63:0] dst_addr;
    logic [12:0] len;
    logic [15:0] src_space;
    logic [15:0] dst_space;
    logic [3:0]  src_key;
    logic [3:0]  dst_key;
  } op_t;

  typedef struct packed {
    logic [5:0]  tag;
    logic [3:0]  status;
    logic [63:0] src_addr;
    logic [63:0] dst_addr;
    logic [12:0] len;
  } cpl_t;

  typedef struct packed {
    logic        fault;
    logic [35:0] frame;
    logic [3:0]  key;
    logic        fp;
  } pte_t;

  // A page that an operation may look up: side 0 is the source unit, 1 the destination unit.
  typedef struct packed {
    logic        side;
    logic [15:0] space;
    logic [51:0] vpn;
  } page_ref_t;

  // Memory that nobody has written holds a fixed function of its beat address, so the model
  // and the testbench fabric agree on it without filling anything.
  function automatic logic [255:0] initial_beat(logic [42:0] beat);
    logic [255:0] data;
    logic [31:0] word;
    for (int w = 0; w < 8; w++) begin
      word = beat[31:0] * 32'h9E37_79B1;
      word = word ^ {beat[42:32], 21'h0} ^ (32'(w) * 32'h85EB_CA77);
      word = word ^ (word >> 15);
      word = word * 32'h2C1B_3C6D;
      word = word ^ (word >> 12);
      data[32*w +: 32] = word;
    end
    return data;
  endfunction

  function automatic string op_text(op_t op);
    return $sformatf("tag %0d src %0h/%0h key %0h dst %0h/%0h key %0h len %0d", op.tag,
                     op.src_space, op.src_addr, op.src_key, op.dst_space, op.dst_addr,
                     op.dst_key, op.len);
  endfunction

  function automatic string cpl_text(cpl_t cpl);
    return $sformatf("tag %0d status %0h src %0h dst %0h len %0d", cpl.tag, cpl.status,
                     cpl.src_addr, cpl.dst_addr, cpl.len);
  endfunction

  // real storage, 32-byte beats, with bytes whose value the specification leaves open
  class xmv_memory;
    logic [255:0] beats[logic [42:0]];
    logic [31:0]  unknown[logic [42:0]];

    function logic [255:0] read_beat(logic [42:0] beat);
      if (beats.exists(beat))
        return beats[beat];
      return initial_beat(beat);
    endfunction

    function logic [31:0] unknown_mask(logic [42:0] beat);
      if (unknown.exists(beat))
        return unknown[beat];
      return '0;
    endfunction

    function void write_beat(logic [42:0] beat, logic [255:0] data, logic [31:0] mask);
      logic [255:0] merged;
      merged = read_beat(beat);
      for (int k = 0; k < 32; k++)
        if (mask[k])
          merged[8*k +: 8] = data[8*k +: 8];
      beats[beat] = merged;
    endfunction

    function logic [7:0] read_byte(logic [47:0] addr);
      logic [255:0] data;
      data = read_beat(addr[47:5]);
      return data[8*addr[4:0] +: 8];
    endfunction

    function bit byte_known(logic [47:0] addr);
      logic [31:0] mask;
      mask = unknown_mask(addr[47:5]);
      return !mask[addr[4:0]];
    endfunction

    function void write_byte(logic [47:0] addr, logic [7:0] value, bit known);
      logic [255:0] data;
      logic [31:0] mask;
      data = read_beat(addr[47:5]);
      data[8*addr[4:0] +: 8] = value;
      beats[addr[47:5]] = data;
      mask = unknown_mask(addr[47:5]);
      mask[addr[4:0]] = !known;
      if (mask != 0)
        unknown[addr[47:5]] = mask;
      else if (unknown.exists(addr[47:5]))
        unknown.delete(addr[47:5]);
    endfunction
  endclass

  // page table of the walker, keyed by space and VPN; a missing entry is a fault
  class xmv_page_table;
    pte_t entries[logic [67:0]];

    function void map(logic [15:0] space, logic [51:0] vpn, logic [35:0] frame, logic [3:0] key,
                      logic fp);
      entries[{space, vpn}] = '{fault: 1'b0, frame: frame, key: key, fp: fp};
    endfunction

    function void unmap(logic [15:0] space, logic [51:0] vpn);
      if (entries.exists({space, vpn}))
        entries.delete({space, vpn});
    endfunction

    function pte_t lookup(logic [15:0] space, logic [51:0] vpn);
      if (entries.exists({space, vpn}))
        return entries[{space, vpn}];
      return '{fault: 1'b1, frame: '0, key: '0, fp: 1'b0};
    endfunction
  endclass

  // one store beat as the store port must show it
  typedef struct packed {
    logic [42:0]  addr;
    logic [255:0] data;
    logic [31:0]  mask;
    logic [31:0]  known;
  } store_beat_t;

  // expected outcome of one operation
  class xmv_result;
    op_t         op;
    cpl_t        cpl;
    int          boundary;
    bit          dst_alias;
    page_ref_t   pages[$];
    logic [39:0] lines[$];
    store_beat_t store_beats[$];
    logic [47:0] src_real[2];
    logic [47:0] dst_real[2];
    int          first_span[2];
  endclass

  class xmv_model;
    xmv_page_table page_table;
    xmv_memory     memory;
    bit            halted;

    function new();
      page_table = new();
      memory = new();
      halted = 0;
    endfunction

    // key rules: 0 matches every storage key, a fetch mismatch faults only when fetch-protected
    function logic [3:0] page_status(bit side, logic [15:0] space, logic [51:0] vpn,
                                     logic [3:0] key);
      pte_t entry;
      bit allowed;
      entry = page_table.lookup(space, vpn);
      if (entry.fault)
        return side ? STATUS_DST_XLATE : STATUS_SRC_XLATE;
      if (side)
        allowed = key == 0 || key == entry.key;
      else
        allowed = key == 0 || key == entry.key || !entry.fp;
      if (!allowed)
        return side ? STATUS_DST_PROTECT : STATUS_SRC_PROTECT;
      return STATUS_DONE;
    endfunction

    function logic [47:0] real_addr(logic [15:0] space, logic [63:0] va);
      pte_t entry;
      entry = page_table.lookup(space, va[63:12]);
      return {entry.frame, va[11:0]};
    endfunction

    // Exception and boundary of one operation, without side effects: the status, and in
    // boundary the number of bytes that it stores.
    function logic [3:0] classify(op_t op, output int boundary);
      logic [63:0] va[2];
      logic [15:0] space[2];
      logic [3:0]  key[2];
      logic [3:0]  status;
      va[0] = op.src_addr;
      va[1] = op.dst_addr;
      space[0] = op.src_space;
      space[1] = op.dst_space;
      key[0] = op.src_key;
      key[1] = op.dst_key;

      // lowest entry offset, then source, then translation
      status = STATUS_DONE;
      boundary = int'(op.len);
      if (halted) begin
        status = STATUS_NOT_EXECUTED;
        boundary = 0;
      end else if (op.len > MAX_LEN) begin
        status = STATUS_LENGTH;
        boundary = 0;
      end else if (op.len != 0) begin
        for (int side = 0; side < 2; side++) begin
          logic [3:0] page0;
          logic [3:0] page1;
          int first_span;
          first_span = PAGE_BYTES - int'(va[side][11:0]);
          page0 = page_status(side[0], space[side], va[side][63:12], key[side]);
          if (page0 != STATUS_DONE && 0 < boundary) begin
            status = page0;
            boundary = 0;
          end
          if (first_span < int'(op.len)) begin
            page1 = page_status(side[0], space[side], va[side][63:12] + 52'd1, key[side]);
            if (page1 != STATUS_DONE && first_span < boundary) begin
              status = page1;
              boundary = first_span;
            end
          end
        end
      end
      return status;
    endfunction

    // Runs one operation to completion against the model's memory, as if it ran alone and
    // after every older operation.
    function xmv_result execute(op_t op);
      xmv_result result;
      logic [63:0] va[2];
      logic [15:0] space[2];
      int          best_offset;
      logic [3:0]  status;
      int          dst_first[logic [47:0]];
      logic [7:0]  value[];
      bit          known[];
      logic [47:0] src_byte;
      logic [47:0] dst_byte;
      logic [39:0] line;

      result = new();
      result.op = op;
      va[0] = op.src_addr;
      va[1] = op.dst_addr;
      space[0] = op.src_space;
      space[1] = op.dst_space;

      // pages each operand touches
      for (int side = 0; side < 2; side++) begin
        result.first_span[side] = PAGE_BYTES - int'(va[side][11:0]);
        if (op.len != 0) begin
          result.pages.push_back('{side: side[0], space: space[side], vpn: va[side][63:12]});
          if (int'(va[side][11:0]) + int'(op.len) > PAGE_BYTES)
            result.pages.push_back('{side: side[0], space: space[side],
                                   vpn: va[side][63:12] + 52'd1});
        end
      end

      status = classify(op, best_offset);
      if (status inside {[STATUS_SRC_XLATE : STATUS_LENGTH]})
        halted = 1;

      result.boundary = best_offset;
      result.cpl = '{tag: op.tag, status: status, src_addr: op.src_addr + 64'(best_offset),
                     dst_addr: op.dst_addr + 64'(best_offset), len: op.len - 13'(best_offset)};
      for (int side = 0; side < 2; side++)
        for (int page = 0; page < 2; page++) begin
          logic [63:0] page_va;
          page_va = va[side] + (page == 0 ? 64'd0 : 64'(result.first_span[side]));
          if (side == 0)
            result.src_real[page] = real_addr(space[side], page_va);
          else
            result.dst_real[page] = real_addr(space[side], page_va);
        end
      if (best_offset == 0)
        return result;

      // destination bytes by real address, lowest offset kept
      for (int o = 0; o < best_offset; o++) begin
        dst_byte = o < result.first_span[1] ? result.dst_real[0] + 48'(o)
                                            : result.dst_real[1] + 48'(o - result.first_span[1]);
        if (dst_first.exists(dst_byte))
          result.dst_alias = 1;
        else
          dst_first[dst_byte] = o;
      end

      // Read every source byte before storing any. A source byte that this operation stores
      // at a lower offset first is unpredictable.
      value = new[best_offset];
      known = new[best_offset];
      for (int o = 0; o < best_offset; o++) begin
        src_byte = o < result.first_span[0] ? result.src_real[0] + 48'(o)
                                            : result.src_real[1] + 48'(o - result.first_span[0]);
        value[o] = memory.read_byte(src_byte);
        known[o] = memory.byte_known(src_byte);
        if (dst_first.exists(src_byte) && dst_first[src_byte] < o)
          known[o] = 0;
        line = src_byte[47:8];
        if (result.lines.size() == 0 || result.lines[$] != line)
          result.lines.push_back(line);
      end

      // one store beat per destination beat, in offset order
      for (int o = 0; o < best_offset; o++) begin
        int lane;
        dst_byte = o < result.first_span[1] ? result.dst_real[0] + 48'(o)
                                            : result.dst_real[1] + 48'(o - result.first_span[1]);
        lane = int'(dst_byte[4:0]);
        memory.write_byte(dst_byte, value[o], known[o]);
        if (result.store_beats.size() == 0 || result.store_beats[$].addr != dst_byte[47:5])
          result.store_beats.push_back('{addr: dst_byte[47:5], data: '0, mask: '0, known: '0});
        result.store_beats[$].mask[lane] = 1'b1;
        result.store_beats[$].known[lane] = known[o];
        result.store_beats[$].data[8*lane +: 8] = value[o];
      end
      return result;
    endfunction

    // RESUME took effect
    function void resume();
      halted = 0;
    endfunction
  endclass

endpackage
