// Directed test cases, one line per operation, event or expectation

  localparam string CASE_LIST = "tests/cases/cases.list";
  localparam longint CASE_HELD = 64'sh7FFF_FFFF_FFFF_FFFF;
  localparam int CASE_WAIT_LIMIT = 50000;

  // scratch page that pairs with a preloaded page of the other unit
  localparam logic [15:0] CASE_SCRATCH_SPACE = 16'h0FE1;
  localparam logic [51:0] CASE_SCRATCH_VPN = 52'hF_E100;
  localparam logic [35:0] CASE_SCRATCH_FRAME = 36'hF_E100;
  localparam logic [7:0]  CASE_SCRATCH_SET = CASE_SCRATCH_VPN[7:0] ^ CASE_SCRATCH_SPACE[7:0];

  typedef struct {
    logic [68:0] page;
    longint      cycle;
  } case_walk_t;

  // the case file and its sweep
  string    case_path;
  string    case_title;
  case_line case_lines[$];
  int       case_errors;
  string    case_var_names[$];
  longint   case_var_from[$];
  longint   case_var_to[$];
  longint   case_vars[string];

  // what validation has seen so far in the file
  int       case_tag_lines[int];
  bit       case_dry_reset;
  bit       case_dry_preload;
  bit       case_dry_preload_pages[logic [68:0]];
  int       case_dry_preload_sets[logic [8:0]];

  // one run of a case
  bit          case_recording;
  bit          case_preloading;
  case_op      case_ops[$];
  case_line    case_preloads[$];
  bit          case_pages[logic [67:0]];
  case_walk_t  case_walk_requests[$];
  case_walk_t  case_walk_answers[$];
  int          case_walk_waited[logic [68:0]];
  int          case_preload_walks[logic [68:0]];
  bit          case_walk_hold[logic [68:0]];
  int          case_fabric_hold[logic [39:0]];
  int          case_slot_due[32];
  bit          case_slot_used[32];
  logic [39:0] case_slot_line[32];
  int          case_slot_reuses;
  string       case_slot_faults[$];
  bit          case_reset_seen;
  longint      case_reset_cycle;
  longint      case_release_edge;
  longint      case_ready_cycle;
  bit          case_resume_armed;
  bit          case_empty_before;
  bit          case_accepted_now;

  // numbers and words

  function bit case_digit(byte c, int radix, output int value);
    if (c >= "0" && c <= "9")
      value = c - "0";
    else if (radix == 16 && c >= "a" && c <= "f")
      value = c - "a" + 10;
    else if (radix == 16 && c >= "A" && c <= "F")
      value = c - "A" + 10;
    else
      return 0;
    return 1;
  endfunction

  // decimal, or hexadecimal after 0x, at most 64 bits
  function bit case_parse_number(string text, output logic [63:0] value);
    int digit;
    value = '0;
    if (text.len() > 2 && (text.substr(0, 1) == "0x" || text.substr(0, 1) == "0X")) begin
      if (text.len() > 18)
        return 0;
      for (int i = 2; i < text.len(); i++) begin
        if (!case_digit(text.getc(i), 16, digit))
          return 0;
        value = {value[59:0], 4'(digit)};
      end
      return 1;
    end
    if (text.len() == 0)
      return 0;
    for (int i = 0; i < text.len(); i++) begin
      if (!case_digit(text.getc(i), 10, digit))
        return 0;
      if (value > 64'h1999_9999_9999_9999)
        return 0;
      value = value * 10;
      if (value + 64'(digit) < value)
        return 0;
      value = value + 64'(digit);
    end
    return 1;
  endfunction

  function bit case_is_name(string text);
    byte c;
    if (text.len() == 0)
      return 0;
    for (int i = 0; i < text.len(); i++) begin
      c = text.getc(i);
      if (!((c >= "a" && c <= "z") || (c >= "A" && c <= "Z") || c == "_" ||
            (i > 0 && c >= "0" && c <= "9")))
        return 0;
    end
    return 1;
  endfunction

  // words of one line, without the comment after #
  function case_line case_split(string text, int number);
    case_line line;
    int start;
    byte c;
    line = new();
    line.number = number;
    start = -1;
    for (int i = 0; i <= text.len(); i++) begin
      c = i < text.len() ? text.getc(i) : "#";
      if (c == "#" || c == " " || c == "\t" || c == "\n" || c == "\r") begin
        if (start >= 0)
          line.words.push_back(text.substr(start, i - 1));
        start = -1;
        if (c == "#")
          break;
      end else if (start < 0)
        start = i;
    end
    return line;
  endfunction

  function string case_text(case_line line);
    string text;
    text = "";
    foreach (line.words[i])
      text = i == 0 ? line.words[i] : {text, " ", line.words[i]};
    return text;
  endfunction

  function string case_where(case_line line);
    return $sformatf("case %s line %0d (%s)", case_title, line.number, case_text(line));
  endfunction

  // A malformed line fails the case, which then does not run.
  function void case_error(case_line line, string message);
    case_errors++;
    fail($sformatf("%s line %0d (%s): %s", case_path, line.number, case_text(line), message));
  endfunction

  function void case_miss(case_line line, string message);
    fail($sformatf("%s: %s", case_where(line), message));
  endfunction

  function bit case_arity(case_line line, int count);
    if (line.words.size() != count) begin
      case_error(line, $sformatf("%0d words expected, %0d found", count, line.words.size()));
      return 0;
    end
    return 1;
  endfunction

  // a number or a sweep name, and its range
  function bit case_number(case_line line, int index, int width, output logic [63:0] value);
    string word;
    value = '0;
    if (index >= line.words.size()) begin
      case_error(line, $sformatf("word %0d missing", index + 1));
      return 0;
    end
    word = line.words[index];
    if (case_is_name(word)) begin
      if (!case_vars.exists(word)) begin
        case_error(line, $sformatf("%s is neither a number nor a sweep name defined above",
                                   word));
        return 0;
      end
      value = 64'(case_vars[word]);
    end else if (!case_parse_number(word, value)) begin
      case_error(line, $sformatf("%s is not a decimal or 0x hexadecimal number", word));
      return 0;
    end
    if (width < 64 && (value >> width) != 0) begin
      case_error(line, $sformatf("%s does not fit in %0d bits", word, width));
      return 0;
    end
    return 1;
  endfunction

  function bit case_side(case_line line, int index, output logic side);
    side = 1'b0;
    if (index < line.words.size() && line.words[index] == "src")
      return 1;
    side = 1'b1;
    if (index < line.words.size() && line.words[index] == "dst")
      return 1;
    case_error(line, "side must be src or dst");
    return 0;
  endfunction

  function bit case_page(case_line line, int index, output logic [68:0] page);
    logic side;
    logic [63:0] space;
    logic [63:0] vpn;
    page = '0;
    if (!case_side(line, index, side) || !case_number(line, index + 1, 16, space) ||
        !case_number(line, index + 2, 52, vpn))
      return 0;
    page = page_key(side, 16'(space), 52'(vpn));
    return 1;
  endfunction

  // real line address, 48 bits and 256-byte aligned
  function bit case_real_line(case_line line, int index, output logic [39:0] real_line);
    logic [63:0] value;
    real_line = '0;
    if (!case_number(line, index, 48, value))
      return 0;
    if (value[7:0] != 8'h00) begin
      case_error(line, $sformatf("line address %0h is not 256-byte aligned", value));
      return 0;
    end
    real_line = value[47:8];
    return 1;
  endfunction

  function bit case_register(case_line line, int index, output logic [11:0] addr);
    logic [63:0] value;
    addr = '0;
    if (index >= line.words.size()) begin
      case_error(line, $sformatf("word %0d missing", index + 1));
      return 0;
    end
    case (line.words[index])
      "ID": addr = REG_ID;
      "CONFIG": addr = REG_CONFIG;
      "STATUS": addr = REG_STATUS;
      "CONTROL": addr = REG_CONTROL;
      "OPS_DONE": addr = REG_OPS_DONE;
      "BEATS": addr = REG_BEATS;
      "EXCEPTIONS": addr = REG_EXCEPTIONS;
      "WALKS": addr = REG_WALKS;
      "LINES": addr = REG_LINES;
      "SCRATCH": addr = REG_SCRATCH;
      default: begin
        if (!case_number(line, index, 12, value))
          return 0;
        addr = value[11:0];
      end
    endcase
    return 1;
  endfunction

  // a tag that an op line of the case gives to exactly one operation
  function bit case_tag(case_line line, int index, output logic [5:0] tag);
    logic [63:0] value;
    tag = '0;
    if (!case_number(line, index, 6, value))
      return 0;
    tag = value[5:0];
    if (!case_tag_lines.exists(int'(tag))) begin
      case_error(line, $sformatf("no op line above or below has tag %0d", tag));
      return 0;
    end
    if (case_tag_lines[int'(tag)] > 1) begin
      case_error(line, $sformatf("tag %0d is given to %0d operations, so the line is ambiguous",
                                 tag, case_tag_lines[int'(tag)]));
      return 0;
    end
    return 1;
  endfunction

  function case_op case_find_op(logic [5:0] tag);
    for (int i = case_ops.size() - 1; i >= 0; i--)
      if (case_ops[i].tag == tag)
        return case_ops[i];
    return null;
  endfunction

  function int case_op_index(tb_op entry);
    foreach (case_ops[i])
      if (case_ops[i].entry == entry)
        return i;
    return -1;
  endfunction

  function string case_page_text(logic [68:0] page);
    return $sformatf("%s %0h %0h", page[68] ? "dst" : "src", page[67:52], page[51:0]);
  endfunction

  // events at the ports, from the partners

  function bit fabric_line_held(fab_line line);
    return case_fabric_hold.exists(line.line) && line.next >= case_fabric_hold[line.line];
  endfunction

  function void case_note_reset();
    foreach (case_ops[i])
      case_ops[i].in_engine = 0;
    for (int id = 0; id < 32; id++)
      case_slot_due[id] = 0;
    case_resume_armed = 0;
  endfunction

  function void case_note_accept(tb_op entry);
    case_op op;
    case_accepted_now = 1;
    if (!case_recording)
      return;
    op = new();
    op.entry = entry;
    op.tag = entry.result.op.tag;
    op.in_engine = 1;
    op.completed = 0;
    op.presented = 0;
    op.accept_cycle = cycle;
    op.lines_matched = 0;
    case_ops.push_back(op);
  endfunction

  function void case_note_presented(tb_op entry);
    int index;
    index = case_op_index(entry);
    if (!case_recording || index < 0)
      return;
    case_ops[index].presented = 1;
    case_ops[index].presented_cycle = cycle;
  endfunction

  function void case_note_completion(tb_op entry, cpl_t seen);
    int index;
    index = case_op_index(entry);
    if (!case_recording || index < 0)
      return;
    case_ops[index].completed = 1;
    case_ops[index].in_engine = 0;
    case_ops[index].complete_cycle = cycle;
    case_ops[index].cpl = seen;
  endfunction

  function void case_note_walk_request(walk_answer answer);
    logic [68:0] page;
    page = page_key(answer.side, answer.space, answer.vpn);
    if (case_walk_hold.exists(page))
      answer.ready_at = CASE_HELD;
    if (case_preloading)
      case_preload_walks[page] = case_preload_walks.exists(page) ? case_preload_walks[page] + 1 : 1;
    if (case_recording)
      case_walk_requests.push_back('{page: page, cycle: cycle});
  endfunction

  function void case_note_walk_answer(walk_answer answer);
    if (case_recording)
      case_walk_answers.push_back('{page: page_key(answer.side, answer.space, answer.vpn),
                                    cycle: cycle});
  endfunction

  // A fetch belongs to the oldest operation in the engine whose next line it is. One that
  // matches no operation is held against every operation up to the first with lines due.
  function void case_note_fetch(logic [4:0] id, logic [39:0] line);
    int owner;
    if (!case_recording)
      return;
    if (case_slot_due[id] > 0)
      case_slot_faults.push_back($sformatf("cycle %0d: fab_req_id %0d requested for line %0h with %0d beats of its line %0h still due",
                                           cycle, id, {line, 8'h00}, case_slot_due[id],
                                           {case_slot_line[id], 8'h00}));
    if (case_slot_used[id])
      case_slot_reuses++;
    case_slot_used[id] = 1;
    case_slot_due[id] = 8;
    case_slot_line[id] = line;

    owner = -1;
    foreach (case_ops[i])
      if (owner < 0 && case_ops[i].in_engine &&
          case_ops[i].lines_matched < case_ops[i].entry.result.lines.size() &&
          case_ops[i].entry.result.lines[case_ops[i].lines_matched] == line)
        owner = i;
    if (owner >= 0) begin
      case_ops[owner].lines_matched++;
      case_ops[owner].fetch_cycles.push_back(cycle);
      case_ops[owner].fetch_lines.push_back(line);
      return;
    end
    foreach (case_ops[i])
      if (case_ops[i].in_engine && owner < 0) begin
        case_ops[i].suspect_cycles.push_back(cycle);
        case_ops[i].suspect_lines.push_back(line);
        if (case_ops[i].lines_matched < case_ops[i].entry.result.lines.size())
          owner = i;
      end
  endfunction

  function void case_note_beat(logic [4:0] id);
    if (case_recording && case_slot_due[id] > 0)
      case_slot_due[id]--;
  endfunction

  function void case_note_store(tb_op entry, logic [42:0] beat);
    int index;
    index = case_op_index(entry);
    if (!case_recording || index < 0)
      return;
    case_ops[index].store_cycles.push_back(cycle);
    case_ops[index].store_lines.push_back(beat[42:3]);
  endfunction

  // RESUME written by a case ends the halt at the first edge at which the engine holds no
  // operation and accepts none, so the model resumes after such a cycle.
  function void case_step();
    if (case_recording && case_reset_seen) begin
      if (case_release_edge < 0 && rst_high_edge > case_reset_cycle)
        case_release_edge = rst_high_edge;
      if (case_release_edge >= 0 && case_ready_cycle < 0 && op_ready)
        case_ready_cycle = cycle;
    end
    if (case_resume_armed && case_empty_before && inflight.size() == 0 && !case_accepted_now) begin
      model.resume();
      case_resume_armed = 0;
    end
    case_empty_before = inflight.size() == 0;
    case_accepted_now = 0;
  endfunction

  // waits of the stimulus lines

  task case_timeout(case_line line, string message);
    case_miss(line, message);
    report_state();
    case_recording = 0;
    case_evaluate();
    end_run();
  endtask

  task case_wait_accept(case_line line, logic [5:0] tag);
    int target;
    longint start;
    target = accepted_count + op_source_queue.size() + (source_busy ? 1 : 0);
    start = cycle;
    while (accepted_count < target) begin
      @(posedge clk);
      if (cycle - start > CASE_WAIT_LIMIT)
        case_timeout(line, $sformatf("operation tag %0d presented at cycle %0d and not accepted within %0d cycles",
                                     tag, start, CASE_WAIT_LIMIT));
    end
  endtask

  task case_wait_completion(case_line line, logic [5:0] tag);
    case_op op;
    longint start;
    op = case_find_op(tag);
    start = cycle;
    if (op == null) begin
      case_miss(line, $sformatf("no operation with tag %0d was accepted in this run", tag));
      return;
    end
    while (op.in_engine) begin
      @(posedge clk);
      if (cycle - start > CASE_WAIT_LIMIT)
        case_timeout(line, $sformatf("no completion of tag %0d accepted within %0d cycles from cycle %0d",
                                     tag, CASE_WAIT_LIMIT, start));
    end
    if (!op.completed)
      case_miss(line, $sformatf("tag %0d was dropped by a reset before its completion", tag));
  endtask

  function int case_walk_count(logic [68:0] page);
    int count;
    count = 0;
    foreach (case_walk_requests[i])
      if (case_walk_requests[i].page == page)
        count++;
    return count;
  endfunction

  task case_wait_walk(case_line line, logic [68:0] page);
    int waited;
    longint start;
    waited = case_walk_waited.exists(page) ? case_walk_waited[page] : 0;
    start = cycle;
    while (case_walk_count(page) <= waited) begin
      @(posedge clk);
      if (cycle - start > CASE_WAIT_LIMIT)
        case_timeout(line, $sformatf("no walker request for %s within %0d cycles from cycle %0d",
                                     case_page_text(page), CASE_WAIT_LIMIT, start));
    end
    case_walk_waited[page] = waited + 1;
  endtask

  // Preloaded entries go in through the ports. We map each page to its preload entry and run
  // a 32-byte move over it, so that the walker's answer is refilled into the page's set, and
  // then restore the case's own table entry. The refill takes the way that the LRU bit names,
  // so two preloads in one set of a unit fill both of its ways. The moves then run a second
  // time and must not walk, which shows that every preloaded entry is held at once.
  task case_preload();
    logic [68:0] pages[$];
    pte_t        saved[$];
    bit          present[$];
    op_t         src_ops[$];
    op_t         dst_ops[$];
    op_t         moves[$];
    op_t         op;
    bit          scratch;

    case_preloading = 1;
    case_recording = 0;
    case_preload_walks.delete();
    purge_engine();
    scratch = 0;
    foreach (case_preloads[i]) begin
      logic [63:0] frame;
      logic [63:0] key;
      logic [63:0] fp;
      logic [68:0] page;
      void'(case_page(case_preloads[i], 1, page));
      void'(case_number(case_preloads[i], 4, 36, frame));
      void'(case_number(case_preloads[i], 5, 4, key));
      void'(case_number(case_preloads[i], 6, 1, fp));
      pages.push_back(page);
      present.push_back(model.page_table.entries.exists(page[67:0]));
      saved.push_back(model.page_table.lookup(page[67:52], page[51:0]));
      model.page_table.map(page[67:52], page[51:0], 36'(frame), 4'(key), 1'(fp));
      op = '0;
      if (!page[68]) begin
        op.src_space = page[67:52];
        op.src_addr = {page[51:0], 12'h000};
        src_ops.push_back(op);
      end else begin
        op.dst_space = page[67:52];
        op.dst_addr = {page[51:0], 12'h000};
        dst_ops.push_back(op);
      end
    end
    while (src_ops.size() > 0 || dst_ops.size() > 0) begin
      op = '0;
      op.len = 13'd32;
      if (src_ops.size() > 0) begin
        op.src_space = src_ops[0].src_space;
        op.src_addr = src_ops.pop_front().src_addr;
      end else begin
        op.src_space = CASE_SCRATCH_SPACE;
        op.src_addr = {CASE_SCRATCH_VPN, 12'h000};
        scratch = 1;
      end
      if (dst_ops.size() > 0) begin
        op.dst_space = dst_ops[0].dst_space;
        op.dst_addr = dst_ops.pop_front().dst_addr;
      end else begin
        op.dst_space = CASE_SCRATCH_SPACE;
        op.dst_addr = {CASE_SCRATCH_VPN, 12'h800};
        scratch = 1;
      end
      if (scratch)
        model.page_table.map(CASE_SCRATCH_SPACE, CASE_SCRATCH_VPN, CASE_SCRATCH_FRAME, 4'h0, 1'b0);
      push_op(op);
      moves.push_back(op);
    end
    wait_idle();
    foreach (moves[i])
      push_op(moves[i]);
    wait_idle();
    foreach (pages[i]) begin
      if (!case_preload_walks.exists(pages[i]) || case_preload_walks[pages[i]] != 1)
        case_miss(case_preloads[i], $sformatf("the two rounds of preload moves walked %s %0d times, expected once, so the entry is not held in the cache",
                                              case_page_text(pages[i]),
                                              case_preload_walks.exists(pages[i]) ?
                                              case_preload_walks[pages[i]] : 0));
      if (present[i])
        model.page_table.map(pages[i][67:52], pages[i][51:0], saved[i].frame, saved[i].key,
                             saved[i].fp);
      else
        model.page_table.unmap(pages[i][67:52], pages[i][51:0]);
    end
    if (scratch)
      model.page_table.unmap(CASE_SCRATCH_SPACE, CASE_SCRATCH_VPN);
    case_preloads.delete();
    case_preloading = 0;
    case_recording = 1;
  endtask

  // rst_n low for 4 clk edges, changed between edges
  task case_reset();
    if (case_preloads.size() > 0)
      case_preload();
    @(posedge clk);
    #(period_ns * 0.4);
    drive.rst_n = 1'b0;
    case_reset_seen = 1;
    case_reset_cycle = cycle;
    case_release_edge = -1;
    case_ready_cycle = -1;
    repeat (4) @(posedge clk);
    #(period_ns * 0.4);
    drive.rst_n = 1'b1;
  endtask

  // One line. With dry set it is only checked, and nothing is driven or waited for.
  task case_do(case_line line, bit dry);
    logic [63:0] value[8];
    logic [68:0] page;
    logic [8:0]  set;
    logic [39:0] real_line;
    logic [11:0] addr;
    logic [5:0]  tag;
    string command;
    command = line.words[0];
    case (command)
      "page", "remap": begin
        if (case_arity(line, 6) && case_number(line, 1, 16, value[0]) &&
            case_number(line, 2, 52, value[1]) && case_number(line, 3, 36, value[2]) &&
            case_number(line, 4, 4, value[3]) && case_number(line, 5, 1, value[4]) && !dry) begin
          model.page_table.map(16'(value[0]), 52'(value[1]), 36'(value[2]), 4'(value[3]),
                               1'(value[4]));
          case_pages[{16'(value[0]), 52'(value[1])}] = 1;
        end
      end
      "fault": begin
        if (case_arity(line, 3) && case_number(line, 1, 16, value[0]) &&
            case_number(line, 2, 52, value[1]) && !dry) begin
          model.page_table.unmap(16'(value[0]), 52'(value[1]));
          case_pages[{16'(value[0]), 52'(value[1])}] = 1;
        end
      end
      "preload": begin
        if (case_arity(line, 7) && case_page(line, 1, page) &&
            case_number(line, 4, 36, value[0]) && case_number(line, 5, 4, value[1]) &&
            case_number(line, 6, 1, value[2])) begin
          if (dry && case_dry_reset)
            case_error(line, "preload must come before the first reset");
          set = set_key(page[68], page[67:52], page[51:0]);
          if (dry && case_dry_preload_pages.exists(page))
            case_error(line, $sformatf("%s is preloaded twice", case_page_text(page)));
          if (dry && set[7:0] == CASE_SCRATCH_SET)
            case_error(line, "the page lies in the set of the preload's scratch page");
          if (dry && case_dry_preload_sets.exists(set) && case_dry_preload_sets[set] >= 2)
            case_error(line, "a third preload into one set of a unit, which has two ways");
          if (dry) begin
            case_dry_preload_pages[page] = 1;
            case_dry_preload_sets[set] = case_dry_preload_sets.exists(set) ?
                                         case_dry_preload_sets[set] + 1 : 1;
          end
          case_dry_preload = 1;
          if (!dry)
            case_preloads.push_back(line);
        end
      end
      "op": begin
        if (case_arity(line, 9) && case_number(line, 1, 6, value[0]) &&
            case_number(line, 2, 16, value[1]) && case_number(line, 3, 64, value[2]) &&
            case_number(line, 4, 16, value[3]) && case_number(line, 5, 64, value[4]) &&
            case_number(line, 6, 13, value[5]) && case_number(line, 7, 4, value[6]) &&
            case_number(line, 8, 4, value[7]) && !dry) begin
          op_t op;
          op.tag = 6'(value[0]);
          op.src_space = 16'(value[1]);
          op.src_addr = value[2];
          op.dst_space = 16'(value[3]);
          op.dst_addr = value[4];
          op.len = 13'(value[5]);
          op.src_key = 4'(value[6]);
          op.dst_key = 4'(value[7]);
          push_op(op);
          case_wait_accept(line, op.tag);
        end
      end
      "walk": begin
        if (line.words.size() > 1 && line.words[1] == "latency") begin
          if (case_arity(line, 3) && case_number(line, 2, 16, value[0]) && !dry) begin
            walk_latency[0] = int'(value[0]);
            walk_latency[1] = int'(value[0]);
          end
        end else if (line.words.size() > 1 && line.words[1] == "hold") begin
          if (case_arity(line, 5) && case_page(line, 2, page) && !dry) begin
            case_walk_hold[page] = 1;
            foreach (walk_queue[i])
              if (page_key(walk_queue[i].side, walk_queue[i].space, walk_queue[i].vpn) == page)
                walk_queue[i].ready_at = CASE_HELD;
          end
        end else if (line.words.size() > 1 && line.words[1] == "release") begin
          if (case_arity(line, 5) && case_page(line, 2, page) && !dry) begin
            if (case_walk_hold.exists(page))
              case_walk_hold.delete(page);
            foreach (walk_queue[i])
              if (page_key(walk_queue[i].side, walk_queue[i].space, walk_queue[i].vpn) == page &&
                  walk_queue[i].ready_at == CASE_HELD)
                walk_queue[i].ready_at = cycle;
          end
        end else
          case_error(line, "walk must be followed by hold, release or latency");
      end
      "fabric": begin
        if (line.words.size() > 1 && line.words[1] == "hold") begin
          if (case_arity(line, 4) && case_real_line(line, 2, real_line) &&
              case_number(line, 3, 3, value[0]) && !dry)
            case_fabric_hold[real_line] = int'(value[0]);
        end else if (line.words.size() > 1 && line.words[1] == "release") begin
          if (case_arity(line, 3) && case_real_line(line, 2, real_line) && !dry &&
              case_fabric_hold.exists(real_line))
            case_fabric_hold.delete(real_line);
        end else
          case_error(line, "fabric must be followed by hold or release");
      end
      "st_ready", "cpl_ready": begin
        if (case_arity(line, 2) && case_number(line, 1, 1, value[0]) && !dry)
          stall[command == "st_ready" ? PORT_ST : PORT_CPL].hold_low = value[0] == 0;
      end
      "write": begin
        if (case_arity(line, 3) && case_register(line, 1, addr) &&
            case_number(line, 2, 32, value[0]) && !dry) begin
          ahb_write(addr, 32'(value[0]));
          if (addr[11:2] == REG_CONTROL[11:2] && value[0][1] && model.halted)
            case_resume_armed = 1;
        end
      end
      "read": begin
        if (case_arity(line, 4) && case_register(line, 1, addr) &&
            case_number(line, 2, 32, value[0]) && case_number(line, 3, 32, value[1]) && !dry) begin
          logic [31:0] data;
          longint start;
          start = cycle;
          ahb_read(addr, data);
          if ((data & 32'(value[0])) != 32'(value[1]))
            case_miss(line, $sformatf("register %h read from cycle %0d to %0d gave %h, masked %h, expected %h",
                                      addr, start, cycle, data, data & 32'(value[0]),
                                      32'(value[1])));
        end
      end
      "reset": begin
        if (case_arity(line, 1)) begin
          case_dry_reset = 1;
          if (!dry)
            case_reset();
        end
      end
      "wait": begin
        if (line.words.size() > 1 && line.words[1] == "cpl") begin
          if (case_arity(line, 3) && case_tag(line, 2, tag) && !dry)
            case_wait_completion(line, tag);
        end else if (line.words.size() > 1 && line.words[1] == "walk") begin
          if (case_arity(line, 5) && case_page(line, 2, page) && !dry)
            case_wait_walk(line, page);
        end else if (case_arity(line, 2) && case_number(line, 1, 31, value[0]) && !dry)
          wait_cycles(int'(value[0]));
      end
      "expect": begin
        if (dry)
          case_check(line, 1);
      end
      "sweep": ;
      default: case_error(line, $sformatf("unknown command %s", command));
    endcase
  endtask

  // One expect line, judged on what the run recorded. With dry set it is only checked.
  function void case_check(case_line line, bit dry);
    logic [63:0] value[4];
    logic [68:0] page;
    logic [39:0] real_line;
    logic [5:0]  tag;
    case_op      op;
    string kind;
    if (line.words.size() < 2) begin
      case_error(line, "expect needs a property");
      return;
    end
    kind = line.words[1];
    case (kind)
      "cpl": begin
        cpl_t expected;
        if (!case_arity(line, 7) || !case_tag(line, 2, tag) || !case_number(line, 3, 4, value[0]) ||
            !case_number(line, 4, 64, value[1]) || !case_number(line, 5, 64, value[2]) ||
            !case_number(line, 6, 13, value[3]) || dry)
          return;
        expected = '{tag: tag, status: 4'(value[0]), src_addr: value[1], dst_addr: value[2],
                     len: 13'(value[3])};
        op = case_find_op(tag);
        if (op == null || !op.completed)
          case_miss(line, $sformatf("no completion of tag %0d was accepted, expected %s", tag,
                                    cpl_text(expected)));
        else if (op.cpl != expected)
          case_miss(line, $sformatf("completion accepted at cycle %0d is %s, expected %s",
                                    op.complete_cycle, cpl_text(op.cpl), cpl_text(expected)));
      end
      "no_fetch": begin
        if (!case_arity(line, 3) || !case_tag(line, 2, tag) || dry)
          return;
        op = case_find_op(tag);
        if (op == null)
          case_miss(line, $sformatf("tag %0d was not accepted in this run", tag));
        else begin
          foreach (op.fetch_cycles[i])
            case_miss(line, $sformatf("tag %0d fetched line %0h at cycle %0d, expected no fetch",
                                      tag, {op.fetch_lines[i], 8'h00}, op.fetch_cycles[i]));
          foreach (op.suspect_cycles[i])
            case_miss(line, $sformatf("fetch of line %0h at cycle %0d, which no operation needs, while tag %0d was in the engine and every older operation had its lines, expected no fetch",
                                      {op.suspect_lines[i], 8'h00}, op.suspect_cycles[i], tag));
        end
      end
      "fetch_order": begin
        case_op previous;
        if (line.words.size() < 4) begin
          case_error(line, "fetch_order needs at least two tags");
          return;
        end
        previous = null;
        for (int i = 2; i < line.words.size(); i++) begin
          if (!case_tag(line, i, tag) || dry)
            continue;
          op = case_find_op(tag);
          if (op == null || op.fetch_cycles.size() == 0) begin
            case_miss(line, $sformatf("tag %0d made no fetch request, so its order cannot be judged",
                                      tag));
            previous = null;
            continue;
          end
          if (previous != null && previous.fetch_cycles[$] >= op.fetch_cycles[0])
            case_miss(line, $sformatf("tag %0d fetched line %0h at cycle %0d, before tag %0d's last fetch of line %0h at cycle %0d",
                                      tag, {op.fetch_lines[0], 8'h00}, op.fetch_cycles[0],
                                      previous.tag, {previous.fetch_lines[$], 8'h00},
                                      previous.fetch_cycles[$]));
          previous = op;
        end
      end
      "fetch_after_store": begin
        longint fetched;
        int older;
        if (!case_arity(line, 4) || !case_tag(line, 2, tag) || !case_real_line(line, 3, real_line) ||
            dry)
          return;
        op = case_find_op(tag);
        fetched = -1;
        if (op != null)
          foreach (op.fetch_lines[i])
            if (fetched < 0 && op.fetch_lines[i] == real_line)
              fetched = op.fetch_cycles[i];
        if (fetched < 0) begin
          case_miss(line, $sformatf("tag %0d made no fetch of line %0h, so the order cannot be judged",
                                    tag, {real_line, 8'h00}));
          return;
        end
        older = 0;
        foreach (case_ops[i]) begin
          int due;
          int accepted;
          longint last;
          if (case_ops[i] == op)
            break;
          due = 0;
          foreach (case_ops[i].entry.result.store_beats[k])
            if (case_ops[i].entry.result.store_beats[k].addr[42:3] == real_line)
              due++;
          if (due == 0)
            continue;
          older++;
          accepted = 0;
          last = -1;
          foreach (case_ops[i].store_lines[k])
            if (case_ops[i].store_lines[k] == real_line) begin
              last = case_ops[i].store_cycles[k];
              if (case_ops[i].store_cycles[k] < fetched)
                accepted++;
            end
          if (accepted < due)
            case_miss(line, $sformatf("tag %0d's fetch of line %0h was accepted at cycle %0d, when %0d of the %0d store beats of older tag %0d to the line had been accepted (last one at cycle %0d)",
                                      tag, {real_line, 8'h00}, fetched, accepted, due,
                                      case_ops[i].tag, last));
        end
        if (older == 0)
          case_miss(line, $sformatf("no operation older than tag %0d stores to line %0h, so the check has nothing to judge",
                                    tag, {real_line, 8'h00}));
      end
      "fetch_after_walk", "cpl_after_walk": begin
        longint event_cycle;
        longint answered;
        string what;
        if (!case_arity(line, 6) || !case_tag(line, 2, tag) || !case_page(line, 3, page) || dry)
          return;
        op = case_find_op(tag);
        event_cycle = -1;
        what = kind == "fetch_after_walk" ? "first fetch" : "completion";
        if (op != null && kind == "fetch_after_walk" && op.fetch_cycles.size() > 0)
          event_cycle = op.fetch_cycles[0];
        if (op != null && kind == "cpl_after_walk" && op.presented)
          event_cycle = op.presented_cycle;
        if (event_cycle < 0) begin
          case_miss(line, $sformatf("tag %0d has no %s, so the order cannot be judged", tag,
                                    what));
          return;
        end
        answered = -1;
        foreach (case_walk_answers[i])
          if (answered < 0 && case_walk_answers[i].page == page)
            answered = case_walk_answers[i].cycle;
        if (answered < 0 || answered >= event_cycle)
          case_miss(line, $sformatf("tag %0d's %s was at cycle %0d, and the walker answered %s %s",
                                    tag, what, event_cycle, case_page_text(page),
                                    answered < 0 ? "never" : $sformatf("at cycle %0d", answered)));
      end
      "walks": begin
        string cycles;
        int count;
        if (!case_arity(line, 6) || !case_page(line, 2, page) || !case_number(line, 5, 16, value[0]) ||
            dry)
          return;
        count = 0;
        cycles = "";
        foreach (case_walk_requests[i])
          if (case_walk_requests[i].page == page) begin
            count++;
            cycles = {cycles, $sformatf(" %0d", case_walk_requests[i].cycle)};
          end
        if (count != int'(value[0]))
          case_miss(line, $sformatf("the walker received %0d requests for %s (at cycles%s), expected %0d",
                                    count, case_page_text(page), count > 0 ? cycles : " none",
                                    value[0]));
      end
      "store_line": begin
        bit found;
        string lines;
        if (!case_arity(line, 4) || !case_tag(line, 2, tag) || !case_real_line(line, 3, real_line) ||
            dry)
          return;
        op = case_find_op(tag);
        found = 0;
        lines = "";
        if (op != null)
          foreach (op.store_lines[i]) begin
            if (op.store_lines[i] == real_line)
              found = 1;
            if (i == 0 || op.store_lines[i] != op.store_lines[i - 1])
              lines = {lines, $sformatf(" %0h", {op.store_lines[i], 8'h00})};
          end
        if (!found)
          case_miss(line, $sformatf("tag %0d stored to lines%s, expected a store to line %0h",
                                    tag, lines.len() > 0 ? lines : " none", {real_line, 8'h00}));
      end
      "slot_reuse_after_beats": begin
        if (!case_arity(line, 2) || dry)
          return;
        foreach (case_slot_faults[i])
          case_miss(line, case_slot_faults[i]);
        if (case_slot_reuses == 0)
          case_miss(line, "no fab_req_id was requested twice, so the check has nothing to judge");
      end
      "op_ready_low": begin
        longint release_edge;
        longint rise_edge;
        if (!case_arity(line, 3) || !case_number(line, 2, 31, value[0]))
          return;
        if (dry)
          return;
        if (!case_reset_seen || case_release_edge < 0) begin
          case_miss(line, "no reset was released in this run");
          return;
        end

        // The synchronizer lets the domain run from the third edge that samples rst_n high.
        release_edge = case_release_edge + 2;
        rise_edge = case_ready_cycle < 0 ? cycle + 1 : case_ready_cycle + 1;
        if (rise_edge - release_edge < longint'(value[0]))
          case_miss(line, $sformatf("rst_n was first sampled high at edge %0d and the reset synchronizer released at edge %0d; op_ready was sampled high at edge %0d, %0d cycles later, expected at least %0d",
                                    case_release_edge, release_edge, rise_edge,
                                    rise_edge - release_edge, value[0]));
        else
          $display("%s: op_ready sampled high %0d cycles after the reset synchronizer released (edge %0d, rst_n first sampled high at edge %0d)",
                   case_where(line), rise_edge - release_edge, rise_edge, case_release_edge);
      end
      default: case_error(line, $sformatf("unknown property %s", kind));
    endcase
  endfunction

  function void case_evaluate();
    foreach (case_lines[i])
      if (case_lines[i].words[0] == "expect")
        case_check(case_lines[i], 0);
  endfunction

  // tag of an op line, without reporting, because the line itself is checked in its turn
  function bit case_parse_tag(case_line line, output logic [63:0] tag);
    string word;
    word = line.words[1];
    if (case_is_name(word)) begin
      tag = case_vars.exists(word) ? 64'(case_vars[word]) : '1;
      return case_vars.exists(word) && tag < 64;
    end
    return case_parse_number(word, tag) && tag < 64;
  endfunction

  // whole-file checks, once with every sweep name at its first value and once at its last
  task case_validate();
    int reset_line;
    int op_ready_line;
    case_vars.delete();
    case_var_names.delete();
    case_var_from.delete();
    case_var_to.delete();
    case_tag_lines.delete();

    // sweep names and op tags first, because later lines and expect lines use them
    foreach (case_lines[i])
      if (case_lines[i].words[0] == "sweep") begin
        logic [63:0] from;
        logic [63:0] to;
        string name;
        if (!case_arity(case_lines[i], 4))
          continue;
        name = case_lines[i].words[1];
        if (!case_is_name(name) || name inside {"cpl", "walk", "src", "dst", "hold", "release",
                                                "latency"})
          case_error(case_lines[i], $sformatf("%s cannot name a sweep", name));
        else if (case_vars.exists(name))
          case_error(case_lines[i], $sformatf("%s is swept twice", name));
        else if (case_number(case_lines[i], 2, 31, from) && case_number(case_lines[i], 3, 31, to)) begin
          if (from > to)
            case_error(case_lines[i], "the sweep runs from a larger value to a smaller one");
          case_var_names.push_back(name);
          case_var_from.push_back(longint'(from));
          case_var_to.push_back(longint'(to));
          case_vars[name] = longint'(from);
        end
      end
    foreach (case_lines[i])
      if (case_lines[i].words[0] == "op" && case_lines[i].words.size() == 9) begin
        logic [63:0] tag;
        if (case_parse_tag(case_lines[i], tag))
          case_tag_lines[int'(tag)] = case_tag_lines.exists(int'(tag)) ?
                                      case_tag_lines[int'(tag)] + 1 : 1;
      end

    for (int pass = 0; pass < 2; pass++) begin
      int errors_before;
      errors_before = case_errors;
      case_vars.delete();
      case_dry_reset = 0;
      case_dry_preload = 0;
      case_dry_preload_pages.delete();
      case_dry_preload_sets.delete();
      reset_line = 0;
      op_ready_line = 0;
      foreach (case_lines[i]) begin
        foreach (case_var_names[v])
          if (case_lines[i].words[0] == "sweep" && case_lines[i].words[1] == case_var_names[v])
            case_vars[case_var_names[v]] = pass == 0 ? case_var_from[v] : case_var_to[v];
        case_do(case_lines[i], 1);
        if (case_lines[i].words[0] == "reset" && reset_line == 0)
          reset_line = case_lines[i].number;
        if (case_lines[i].words[0] == "expect" && case_lines[i].words.size() > 1 &&
            case_lines[i].words[1] == "op_ready_low")
          op_ready_line = i + 1;
      end

      // each wait for a completion comes after the op line that it names
      foreach (case_lines[i])
        if (case_lines[i].words[0] == "wait" && case_lines[i].words.size() == 3 &&
            case_lines[i].words[1] == "cpl") begin
          logic [63:0] tag;
          logic [63:0] op_tag;
          bit named_above;
          named_above = 0;
          if (!case_number(case_lines[i], 2, 6, tag))
            continue;
          for (int j = 0; j < i; j++)
            if (case_lines[j].words[0] == "op" && case_lines[j].words.size() == 9 &&
                case_parse_tag(case_lines[j], op_tag) && op_tag == tag)
              named_above = 1;
          if (!named_above)
            case_error(case_lines[i], $sformatf("no op line above has tag %0d", tag));
        end
      if (case_dry_preload && reset_line == 0)
        case_error(case_lines[0], "the case preloads entries but has no reset line");
      if (op_ready_line > 0 && reset_line == 0)
        case_error(case_lines[op_ready_line - 1], "expect op_ready_low needs a reset line");
      if (case_var_names.size() == 0 || case_errors > errors_before)
        break;
    end
  endtask

  // the case runs once for each combination of its sweep values
  task case_run(string values);
    int errors_before;
    int held;
    errors_before = errors;
    case_title = {case_path, values};
    case_ops.delete();
    case_preloads.delete();
    case_walk_requests.delete();
    case_walk_answers.delete();
    case_walk_waited.delete();
    case_walk_hold.delete();
    case_fabric_hold.delete();
    for (int id = 0; id < 32; id++) begin
      case_slot_due[id] = 0;
      case_slot_used[id] = 0;
    end
    case_slot_reuses = 0;
    case_slot_faults.delete();
    case_reset_seen = 0;
    case_release_edge = -1;
    case_ready_cycle = -1;
    case_resume_armed = 0;
    case_recording = 1;

    foreach (case_lines[i])
      if (case_lines[i].words[0] != "expect")
        case_do(case_lines[i], 0);

    // Holds still standing are let go so that the engine drains.
    held = 0;
    foreach (walk_queue[i])
      if (walk_queue[i].ready_at == CASE_HELD) begin
        walk_queue[i].ready_at = cycle;
        held++;
      end
    if (held > 0 || case_fabric_hold.size() > 0)
      $display("note: case %s left %0d walker answers and %0d fabric lines held, released at cycle %0d",
               case_title, held, case_fabric_hold.size(), cycle);
    case_walk_hold.delete();
    case_fabric_hold.delete();
    stall[PORT_ST].hold_low = 0;
    stall[PORT_CPL].hold_low = 0;
    wait_idle();
    case_recording = 0;
    case_evaluate();
    $display("case %s: %s at cycle %0d", case_title, errors == errors_before ? "PASS" :
             $sformatf("FAIL (%0d errors)", errors - errors_before), cycle);

    // leave the engine running, with empty caches and none of the case's pages
    walk_latency[0] = 12;
    walk_latency[1] = 12;
    if (model.halted)
      resume_engine();
    purge_engine();
    foreach (case_pages[key])
      model.page_table.unmap(key[67:52], key[51:0]);
    case_pages.delete();
  endtask

  task run_case_file(string path);
    int file;
    int number;
    string text;
    int index[$];

    case_path = path;
    case_lines.delete();
    case_errors = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("case file %s cannot be read", path));
      return;
    end
    number = 0;
    while ($fgets(text, file) > 0) begin
      case_line line;
      number++;
      line = case_split(text, number);
      if (line.words.size() > 0)
        case_lines.push_back(line);
    end
    $fclose(file);
    if (case_lines.size() == 0) begin
      fail($sformatf("case file %s holds no line", path));
      return;
    end
    case_validate();
    if (case_errors > 0) begin
      fail($sformatf("case %s not run: %0d malformed lines", path, case_errors));
      return;
    end

    foreach (case_var_names[v])
      index.push_back(0);
    forever begin
      string values;
      values = "";
      foreach (case_var_names[v]) begin
        case_vars[case_var_names[v]] = case_var_from[v] + index[v];
        values = {values, $sformatf(" %s=%0d", case_var_names[v], case_vars[case_var_names[v]])};
      end
      case_run(values);
      if (case_var_names.size() == 0)
        break;
      begin
        int v;
        v = case_var_names.size() - 1;
        while (v >= 0 && case_var_from[v] + index[v] == case_var_to[v]) begin
          index[v] = 0;
          v--;
        end
        if (v < 0)
          break;
        index[v]++;
      end
    end
  endtask

  // The list names one case file a line, relative to its own folder. +case_list=FILE replaces it.
  task run_cases();
    int list;
    string list_path;
    string folder;
    string text;
    int cases;
    if (!$value$plusargs("case_list=%s", list_path))
      list_path = CASE_LIST;
    folder = "";
    for (int i = list_path.len() - 1; i >= 0; i--)
      if (list_path[i] == "/") begin
        folder = list_path.substr(0, i);
        break;
      end
    list = $fopen(list_path, "r");
    if (list == 0) begin
      fail($sformatf("case list %s cannot be read", list_path));
      return;
    end
    cases = 0;
    while ($fgets(text, list) > 0) begin
      case_line entry;
      entry = case_split(text, 0);
      if (entry.words.size() == 0)
        continue;
      run_case_file({folder, entry.words[0]});
      cases++;
    end
    $fclose(list);
    if (cases == 0)
      fail($sformatf("case list %s names no case file", list_path));
    $display("%0d case files run from %s", cases, list_path);
  endtask
