// Seeded random mix

  localparam logic [51:0] VPN_RANDOM = 52'h7000;
  localparam logic [35:0] FRAME_RANDOM = 36'h7_0000;
  localparam int RANDOM_PAGES = 16;

  bit          background_ahb;
  logic [15:0] random_spaces[4];

  // In each space the pages map a shuffled set of frames, so the two pages of one operand never
  // share a frame while different spaces alias each other. Most pages carry their space's key.
  function logic [3:0] space_key(logic [15:0] space);
    return space == random_spaces[1] ? 4'h5 : 4'h3;
  endfunction

  // Every bit of the space ID is 0 in one space and 1 in another. Spaces 0 and 1, and 2 and
  // 3, differ only in low bits, so their pages share translation sets.
  function void map_random();
    int frames[RANDOM_PAGES];
    logic [15:0] base;
    base = 16'($urandom);
    random_spaces = '{base, base ^ 16'h0003, ~base, ~base ^ 16'h0005};
    foreach (random_spaces[space]) begin
      logic [15:0] space_id;
      space_id = random_spaces[space];
      for (int i = 0; i < RANDOM_PAGES; i++)
        frames[i] = i;
      for (int i = RANDOM_PAGES - 1; i > 0; i--) begin
        int j;
        int swap;
        j = $urandom_range(i);
        swap = frames[i];
        frames[i] = frames[j];
        frames[j] = swap;
      end
      for (int vpn = 0; vpn < RANDOM_PAGES; vpn++)
        if ($urandom_range(99) >= 4)
          model.page_table.map(space_id, VPN_RANDOM + 52'(vpn), FRAME_RANDOM + 36'(frames[vpn]),
                               $urandom_range(99) < 8 ? 4'h9 : space_key(space_id),
                               1'($urandom_range(1)));
    end
  endfunction

  function int random_offset();
    case ($urandom_range(3))
      0: return 0;
      1: return 256 * $urandom_range(15);
      2: return 32 * $urandom_range(127);
      default: return $urandom_range(4095);
    endcase
  endfunction

  function int random_length();
    int pick;
    pick = $urandom_range(99);
    if (pick < 3)
      return 0;
    if (pick < 5)
      return 4097 + $urandom_range(4094);
    if (pick < 20)
      return 1 + $urandom_range(31);
    if (pick < 45)
      return 32 + $urandom_range(480);
    if (pick < 65)
      return 256 * (1 + $urandom_range(3));
    return 513 + $urandom_range(3583);
  endfunction

  function logic [3:0] random_key(logic [15:0] space);
    int pick;
    pick = $urandom_range(99);
    if (pick < 8)
      return 4'h0;
    if (pick < 14)
      return 4'h5 - space_key(space) + 4'h3;
    return space_key(space);
  endfunction

  // tags are random, so that two operations in the engine may share one
  function op_t random_op();
    op_t op;
    logic [15:0] src_space;
    logic [15:0] dst_space;
    src_space = random_spaces[$urandom_range(3)];
    dst_space = random_spaces[$urandom_range(3)];
    op = make_op(src_space,
                 vaddr(VPN_RANDOM + 52'($urandom_range(RANDOM_PAGES - 2)), random_offset()),
                 random_key(src_space), dst_space,
                 vaddr(VPN_RANDOM + 52'($urandom_range(RANDOM_PAGES - 2)), random_offset()),
                 random_key(dst_space), random_length());
    op.tag = 6'($urandom);
    return op;
  endfunction

  function void random_throttles();
    for (int p = 0; p < 5; p++)
      if ($urandom_range(3) == 0)
        set_stall(p, 0, 1, 1);
      else
        set_stall(p, $urandom_range(30), 1, $urandom_range(1, 24));
    fab_gap_pct = $urandom_range(1) ? 0 : $urandom_range(30);
    fab_interleave = 1'($urandom_range(1));
    fab_gather = $urandom_range(1, 8);
    walk_latency[0] = $urandom_range(1, 60);
    walk_latency[1] = $urandom_range(1, 60);
    walk_jitter = $urandom_range(20);
  endfunction

  // register traffic while operations run
  task ahb_background();
    logic [31:0] data;
    logic [31:0] value;
    while (background_ahb) begin
      value = $urandom;
      ahb_write(REG_SCRATCH, value);
      ahb_read(REG_SCRATCH, data);
      if (data != value)
        fail($sformatf("SCRATCH reads %h after writing %h", data, value));
      ahb_read(REG_STATUS, data);
      expect_reg(REG_ID, ID_VALUE);
      repeat ($urandom_range(20)) @(posedge hclk);
    end
  endtask

  task test_random();
    map_random();
    background_ahb = 1;
    fork
      ahb_background();
    join_none
    // a batch ends a few operations after the first one that takes an exception
    for (int batch = 0; batch < 16; batch++) begin
      int left;
      random_throttles();
      left = 16;
      for (int k = 0; k < 16 && left > 0; k++) begin
        op_t op;
        int boundary;
        op = random_op();
        push_op(op);
        left--;
        if (left > 3 && model.classify(op, boundary) != STATUS_DONE)
          left = $urandom_range(3);
      end
      wait_idle(100000);
      if (model.halted)
        resume_engine();
    end
    background_ahb = 0;
    clear_stalls();
    wait_cycles(200);
    check_counters();
  endtask
