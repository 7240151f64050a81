// Case files: protocol-model counterexamples replayed as command scripts

  localparam string CASE_LIST = "tests/cases/cases.list";

  function int port_index(string name);
    case (name)
      "op": return PORT_OP;
      "cpl": return PORT_CPL;
      "walk": return PORT_WALK_REQ;
      "fetch": return PORT_FAB_REQ;
      "store": return PORT_ST;
      default: return -1;
    endcase
  endfunction

  // One command a line. Spaces, addresses, VPNs, frames, keys and lengths are hex, cycle
  // counts and percentages decimal.
  //   map SPACE VPN FRAME KEY FP | unmap SPACE VPN | walk SIDE CYCLES
  //   walk_slow SIDE SPACE VPN CYCLES | fabric LATENCY GAP_PCT INTERLEAVE GATHER
  //   stall PORT PCT MIN MAX | hold PORT 0|1 | wait CYCLES | idle | resume | purge
  //   op SRC_SPACE SRC_ADDR SRC_KEY DST_SPACE DST_ADDR DST_KEY LEN
  task run_case(string path);
    int file;
    int line_number;
    string line;
    string command;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("case file %s cannot be read", path));
      return;
    end
    $display("case %s", path);
    line_number = 0;
    while ($fgets(line, file) > 0) begin
      logic [63:0] field[7];
      int count;
      line_number++;
      if ($sscanf(line, "%s", command) != 1 || command.substr(0, 0) == "#")
        continue;
      count = $sscanf(line, "%s %h %h %h %h %h %h %h", command, field[0], field[1], field[2],
                      field[3], field[4], field[5], field[6]);
      case (command)
        "map": model.page_table.map(16'(field[0]), 52'(field[1]), 36'(field[2]), 4'(field[3]),
                                    1'(field[4]));
        "unmap": model.page_table.unmap(16'(field[0]), 52'(field[1]));
        "walk": begin
          int side;
          int latency;
          void'($sscanf(line, "%s %d %d", command, side, latency));
          walk_latency[side % 2] = latency;
        end
        "walk_slow": begin
          int latency;
          void'($sscanf(line, "%s %h %h %h %d", command, field[0], field[1], field[2], latency));
          walk_slow[page_key(1'(field[0]), 16'(field[1]), 52'(field[2]))] = latency;
        end
        "fabric": begin
          int interleave;
          void'($sscanf(line, "%s %d %d %d %d", command, fab_latency, fab_gap_pct, interleave,
                        fab_gather));
          fab_interleave = 1'(interleave);
        end
        "stall": begin
          string port;
          int pct;
          int low_min;
          int low_max;
          void'($sscanf(line, "%s %s %d %d %d", command, port, pct, low_min, low_max));
          if (port_index(port) < 0)
            fail($sformatf("%s line %0d: unknown port %s", path, line_number, port));
          else
            set_stall(port_index(port), pct, low_min, low_max);
        end
        "hold": begin
          string port;
          int level;
          void'($sscanf(line, "%s %s %d", command, port, level));
          if (port_index(port) < 0)
            fail($sformatf("%s line %0d: unknown port %s", path, line_number, port));
          else
            stall[port_index(port)].hold_low = level != 0;
        end
        "op": begin
          if (count != 8)
            fail($sformatf("%s line %0d: op needs 7 fields", path, line_number));
          else
            push_op(make_op(16'(field[0]), field[1], 4'(field[2]), 16'(field[3]), field[4],
                            4'(field[5]), int'(field[6])));
        end
        "wait": begin
          int cycles;
          void'($sscanf(line, "%s %d", command, cycles));
          wait_cycles(cycles);
        end
        "idle": begin
          wait_idle();
          if (model.halted)
            resume_engine();
        end
        "resume": resume_engine();
        "purge": purge_engine();
        default: fail($sformatf("%s line %0d: unknown command %s", path, line_number, command));
      endcase
    end
    $fclose(file);

    // leave the engine clean for the next case
    for (int p = 0; p < 5; p++)
      stall[p].hold_low = 0;
    wait_idle();
    if (model.halted)
      resume_engine();
    clear_stalls();
    walk_slow.delete();
    fab_latency = 40;
    fab_gap_pct = 0;
    fab_interleave = 0;
    fab_gather = 1;
    purge_engine();
  endtask

  // The list names one case file a line, relative to its own folder. +case_list=FILE replaces it.
  task run_cases();
    int list;
    string list_path;
    string folder;
    string path;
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
      $display("note: %s not found, no case files run", list_path);
      return;
    end
    cases = 0;
    while ($fscanf(list, "%s", path) == 1) begin
      if (path.substr(0, 0) == "#") begin
        void'($fgets(path, list));
        continue;
      end
      run_case({folder, path});
      cases++;
    end
    $fclose(list);
    $display("%0d case files run", cases);
  endtask
