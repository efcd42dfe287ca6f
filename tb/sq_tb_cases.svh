// Store queue test cases

  task automatic wait_cycles(int count);
    repeat (count) @(cycle_done);
  endtask

  function automatic void quiet_traffic();
    store_rate = 0;
    store_address_mode = ADDRESS_SEQUENTIAL;
    address_script.delete();
    data_mode = DATA_IMMEDIATE;
    data_rate = 50;
    retire_mode = RETIRE_NONE;
    retire_lag = 0;
    retire_rate = 30;
    retire_burst = 4;
    retire_needs_data = 1'b1;
    squash_per_mille = 0;
    load_rate = 0;
    load_level_two_percent = 0;
    load_recent_percent = 30;
    load_pool_percent = 30;
    load_inside_percent = 10;
    load_age_spread = 3;
    load_covering_percent = 60;
    focus_valid = 1'b0;
    focus_percent = 0;
    drain_mode = DRAIN_ALWAYS;
    drain_rate = 50;
    pool_size = 0;
  endfunction

  function automatic void case_start(string name);
    $display("CASE %s", name);
    case_errors = error_count;
    case_stores = stores_accepted;
    case_drained = stores_drained;
    case_loads = loads_issued;
  endfunction

  function automatic void case_end(string name);
    $display("  %s done at edge %0d: %0d stores, %0d drained, %0d loads, %0d errors", name, edge_count,
             stores_accepted - case_stores, stores_drained - case_drained, loads_issued - case_loads,
             error_count - case_errors);
  endfunction

  // Retire and drain everything, keeping loads as they are
  task automatic drain_all();
    int guard;
    store_rate = 0;
    squash_per_mille = 0;
    address_script.delete();
    data_mode = DATA_IMMEDIATE;
    retire_mode = RETIRE_ALL;
    retire_needs_data = 1'b1;
    drain_mode = DRAIN_ALWAYS;
    guard = 0;
    while ((store_presented || drain_order.size() > 0 || data_pending.size() > 0) && guard < 3000) begin
      @(cycle_done);
      guard++;
    end
    if (guard >= 3000)
      fail($sformatf("queue did not empty: %0d stores left", drain_order.size()));
    wait_cycles(12);
    retire_mode = RETIRE_NONE;
  endtask

  task automatic quiesce();
    load_rate = 0;
    focus_valid = 1'b0;
    drain_all();
    quiet_traffic();
  endtask

  // Wait until level two and the filter must be empty
  task automatic wait_level_two_empty();
    int guard;
    guard = 0;
    while (level_two_possible && guard < 600) begin
      @(cycle_done);
      guard++;
    end
  endtask

  task automatic present_store(logic [43:3] addr, logic [7:0] mask);
    directed_store_addr = addr;
    directed_store_mask = mask;
    directed_store_valid = 1'b1;
    while (directed_store_valid)
      @(cycle_done);
  endtask

  // Present a store and wait until the queue takes it
  task automatic store_one(logic [43:3] addr, logic [7:0] mask, output int id);
    int guard;
    present_store(addr, mask);
    guard = 0;
    while (store_presented && guard < 2000) begin
      @(cycle_done);
      guard++;
    end
    if (store_presented)
      fail("store never accepted");
    id = last_accept_id;
  endtask

  task automatic issue_load(int pipe, logic [43:3] addr, logic [7:0] mask, logic [9:0] age);
    directed_load_addr[pipe] = addr;
    directed_load_mask[pipe] = mask;
    directed_load_age[pipe] = age;
    directed_load_valid[pipe] = 1'b1;
  endtask

  task automatic squash_keep(int keep);
    directed_squash_keep = keep;
    directed_squash_valid = 1'b1;
    while (directed_squash_valid)
      @(cycle_done);
  endtask

  task automatic retire_count(int count);
    directed_retire_count = count;
    while (directed_retire_count >= 0)
      @(cycle_done);
  endtask

  function automatic void focus_loads(logic [43:3] addr, int percent);
    focus_valid = 1'b1;
    focus_addr = addr;
    focus_percent = percent;
  endfunction

  // Reset both domains and read the register file
  task automatic start_bench();
    logic [7:0] rdata;
    quiet_traffic();
    core_reset_request = 1'b1;
    reg_reset_request = 1'b1;
    wait_cycles(8);
    wait_reg_edges(3);
    core_reset_request = 1'b0;
    reg_reset_request = 1'b0;
    wait_cycles(2);
    reg_access(1'b0, 4'd1, 8'd0, rdata);
    if (!depth_known)
      depth_value = 24;
    watermark_known = 1'b1;
    watermark_value = watermark_reset_value();
    reg_access(1'b0, 4'd0, 8'd0, rdata);
    $display("reset done: DEPTH %0d, WATERMARK %0d", depth_value, rdata);
  endtask

  // Make a load address with a given field A(11:17) and given bits 10:4
  function automatic logic [43:3] filter_address(logic [6:0] field, logic [6:0] low);
    logic [43:3] addr;
    addr = random_address();
    for (int k = 0; k < 7; k++)
      addr[17 - k] = field[k];
    addr[10:4] = low;
    return addr;
  endfunction

  // Make an address whose indexes are index_zero in table 0 and index_one in table 1
  function automatic logic [43:3] address_with_indexes(logic [6:0] index_zero, logic [6:0] index_one);
    logic [6:0] field;
    field = index_zero ^ index_one;
    return filter_address(field, index_zero ^ (field & 7'h55));
  endfunction

  // Adjust the field bits of an address so that its table 0 index is index, keeping bits 4, 6 and 8
  function automatic logic [43:3] with_index_zero(logic [43:3] addr, logic [6:0] index);
    addr[5] = index[1];
    addr[7] = index[3];
    addr[9] = index[5];
    addr[17] = index[0] ^ addr[4];
    addr[15] = index[2] ^ addr[6];
    addr[13] = index[4] ^ addr[8];
    addr[11] = index[6] ^ addr[10];
    return addr;
  endfunction

  // Adjust the field bits of an address so that its table 1 index is index, keeping bits 5 and 7
  function automatic logic [43:3] with_index_one(logic [43:3] addr, logic [6:0] index);
    addr[4] = index[0];
    addr[6] = index[2];
    addr[8] = index[4];
    addr[10] = index[6];
    addr[16] = index[1] ^ addr[5];
    addr[14] = index[3] ^ addr[7];
    addr[12] = index[5] ^ addr[9];
    return addr;
  endfunction

  // Fill level two with stores that share one counter, 48 in table 0 and 24 in table 1, then drain them
  task automatic fill_filter_index(int table_number, logic [6:0] index);
    logic [43:3] addr;
    logic [6:0] other;
    int held_id;
    for (int group = 0; group < (table_number == 0 ? 16 : 8); group++)
      for (int way = 0; way < 3; way++) begin
        addr = random_address();
        addr[3] = group[0];
        if (table_number == 0) begin
          addr[4] = group[1];
          addr[6] = group[2];
          addr[8] = group[3];
          addr = with_index_zero(addr, index);
          if (filter_index_zero(addr) != index)
            fail($sformatf("address %h has table 0 index %0d, not %0d", addr, filter_index_zero(addr), index));
        end else begin
          addr[5] = group[1];
          addr[7] = group[2];
          addr = with_index_one(addr, index);
          if (filter_index_one(addr) != index)
            fail($sformatf("address %h has table 1 index %0d, not %0d", addr, filter_index_one(addr), index));
        end
        address_script.push_back(addr);
      end
    store_rate = 100;
    data_mode = DATA_IMMEDIATE;
    while (address_script.size() > 0)
      @(cycle_done);
    store_rate = 0;
    wait_cycles(16);

    // Search a held store, and the previous counter of this table against a counter of the other table in use
    for (int cycle = 0; cycle < 4; cycle++) begin
      held_id = drain_order[random_below(drain_order.size())];
      issue_load(cycle % 2, store_addr[held_id], store_mask[held_id], next_age);
      if (table_number == 0) begin
        other = filter_index_one(store_addr[held_id]);
        addr = address_with_indexes(index - 7'd1, other);
      end else begin
        other = filter_index_zero(store_addr[held_id]);
        addr = address_with_indexes(other, index - 7'd1);
      end
      issue_load(1 - cycle % 2, addr, random_mask(), next_age);
      @(cycle_done);
    end
    drain_all();
  endtask

  // Hold one store in level two and search every counter of each table against its counter in the other
  task automatic filter_cross_sweep();
    int id;
    int watermark;
    logic [6:0] index_zero;
    logic [6:0] index_one;
    watermark = watermark_value;
    write_watermark(0);
    store_one(random_address(), 8'hff, id);
    wait_cycles(10);
    index_zero = filter_index_zero(store_addr[id]);
    index_one = filter_index_one(store_addr[id]);
    for (int field = 0; field < 128; field++) begin
      issue_load(0, filter_address(7'(field), index_zero ^ (7'(field) & 7'h55)), random_mask(), next_age);
      issue_load(1, filter_address(7'(field), index_one ^ (7'(field) & 7'h2a)), random_mask(), next_age);
      @(cycle_done);
    end
    wait_cycles(8);
    drain_all();
    write_watermark(watermark);
  endtask

  // Sustained workload
  task automatic test_workload();
    int window;
    int watermark;
    real stores_per_cycle;
    real searches_per_cycle;
    case_start("workload");
    watermark = watermark_value;
    store_address_mode = ADDRESS_SEQUENTIAL;
    store_rate = 100;
    data_mode = DATA_IMMEDIATE;
    retire_mode = RETIRE_LAG;
    retire_lag = watermark + 24;
    retire_burst = 2;
    drain_mode = DRAIN_ALWAYS;
    load_rate = 100;

    // One load in three goes to a store older than the watermark, which sits in level two
    load_level_two_percent = 34;
    load_recent_percent = 50;
    load_pool_percent = 0;
    load_inside_percent = 5;
    $display("  retire lags allocation by %0d stores (WATERMARK %0d); one load in three aims at level two",
             retire_lag, watermark);
    wait_cycles(400);

    // Measure over 1000 cycles once the pipeline is full
    window = 1000;
    measure_stores = 0;
    measure_answers = 0;
    measure_probes = 0;
    measure_loads_level_two = 0;
    measure_cycles = 0;
    measure_active = 1'b1;
    $display("  steady window from edge %0d for %0d cycles", edge_count + 1, window);
    wait_cycles(window);
    measure_active = 1'b0;
    stores_per_cycle = real'(measure_stores) / real'(measure_cycles);
    searches_per_cycle = real'(measure_answers) / real'(measure_cycles);
    $display("  window: %0d cycles, %0d stores drained, %0d answers, %0d loads aimed at level two, %0d probes",
             measure_cycles, measure_stores, measure_answers, measure_loads_level_two, measure_probes);
    $display("FIGURE stores_per_cycle %0.3f", stores_per_cycle);
    $display("FIGURE searches_per_cycle %0.3f", searches_per_cycle);
    if (measure_stores < measure_cycles)
      fail($sformatf("%0d stores drained in %0d cycles, one a cycle is required", measure_stores, measure_cycles));
    if (measure_answers < 2 * measure_cycles)
      fail($sformatf("%0d searches answered in %0d cycles, two a cycle are required", measure_answers,
                     measure_cycles));
    if (real'(measure_probes) < 0.25 * real'(measure_answers))
      fail($sformatf("only %0d of %0d loads probed level two", measure_probes, measure_answers));
    quiesce();
    case_end("workload");
  endtask

  // Mixed traffic that keeps level two in use
  function automatic void mixed_traffic();
    store_address_mode = ADDRESS_RANDOM;
    store_rate = 80;
    data_mode = DATA_RANDOM;
    data_rate = 70;
    retire_mode = RETIRE_LAG;
    retire_lag = watermark_value + 10;
    retire_burst = 3;
    load_rate = 80;
    load_level_two_percent = 30;
    load_recent_percent = 40;
    drain_mode = DRAIN_RANDOM;
    drain_rate = 70;
  endfunction

  // rst_n alone in mid-traffic
  task automatic test_reset_core();
    logic [7:0] rdata;
    logic [7:0] value;
    logic [43:3] old_addr [2];
    int id;
    int edge_released;
    int guard;
    int acks_before;
    int acks_across;
    int acks_held;
    for (int round = 0; round < 3; round++) begin
      case_start($sformatf("reset_core_mid_traffic_%0d", round));
      mixed_traffic();
      wait_cycles(150 + 37 * round);
      old_addr[0] = drain_order.size() > 0 ? store_addr[drain_order[0]] : random_address();
      old_addr[1] = drain_order.size() > 0 ? store_addr[drain_order[drain_order.size() - 1]] : random_address();

      // Raise a WATERMARK write and reset the clk domain before it can arrive
      reg_start(1'b1, 4'd0, 8'(5 + round));
      guard = 0;
      while (!reg_busy && guard < 40) begin
        @(cycle_done);
        guard++;
      end
      core_reset_request = 1'b1;
      wait_cycles(40 + 7 * round);

      // Load at E + 1, the first edge that registers it, and a store presented from the same edge
      store_rate = 0;
      load_rate = 0;
      issue_load(0, old_addr[0], 8'hff, next_age);
      issue_load(1, old_addr[1], 8'h0f, next_age + 1);
      directed_store_addr = old_addr[0];
      directed_store_mask = 8'hff;
      directed_store_valid = 1'b1;
      core_reset_request = 1'b0;
      @(cycle_done);
      edge_released = edge_count;
      guard = 0;
      while (store_presented && guard < 20 || directed_store_valid) begin
        @(cycle_done);
        guard++;
      end
      // The first drive after the release is for edge E, and the first store handshake may be at E + 2
      if (last_accept_edge != edge_released + 3)
        fail($sformatf("first store after reset taken at edge %0d, expected %0d", last_accept_edge,
                       edge_released + 3));
      $display("  E at edge %0d, first store taken at edge %0d", edge_released + 1, last_accept_edge);
      reg_finish(rdata);
      reg_access(1'b0, 4'd0, 8'd0, rdata);
      if (rdata != 8'(5 + round))
        fail($sformatf("WATERMARK %0d after reset, expected the write in flight (%0d)", rdata, 5 + round));
      mixed_traffic();
      wait_cycles(60);
      quiesce();
      case_end("reset_core_mid_traffic");
    end

    // Transfers at R complete, and the data cache can take one more store at R + 1
    case_start("reset_core_edges");
    begin
      int drained_before;
      int accepted_before;
      int drained_at_first;
      int drained_at_second;
      int accepted_at_first;
      int second_edge_drains;
      second_edge_drains = 0;
      for (int round = 0; round < 4; round++) begin
        store_address_mode = ADDRESS_SEQUENTIAL;
        store_rate = 100;
        data_mode = DATA_IMMEDIATE;
        retire_mode = RETIRE_LAG;
        retire_lag = 2;
        retire_burst = 2;
        drain_mode = round < 2 ? DRAIN_ALWAYS : DRAIN_TOGGLE;
        load_rate = 100;
        load_recent_percent = 80;
        wait_cycles(40 + round);

        // Search the newest store at R - 1, whose answer must still come
        issue_load(round % 2, store_addr[last_accept_id], 8'hff, next_age);
        @(cycle_done);
        core_reset_request = 1'b1;
        drained_before = stores_drained;
        accepted_before = stores_accepted;
        @(cycle_done);
        drained_at_first = stores_drained - drained_before;
        accepted_at_first = stores_accepted - accepted_before;
        drained_before = stores_drained;
        @(cycle_done);
        drained_at_second = stores_drained - drained_before;
        $display("  R at edge %0d: %0d store and %0d drain handshakes at R, %0d drain handshakes at R + 1",
                 edge_count, accepted_at_first, drained_at_first, drained_at_second);
        second_edge_drains += drained_at_second;

        // Come out of reset with no traffic, so that a store sent again shows as dc_valid
        quiet_traffic();
        wait_cycles(2 + round);
        core_reset_request = 1'b0;
        wait_cycles(40);
        quiesce();
      end
      if (second_edge_drains == 0)
        fail("no round had a drain handshake at R + 1");
    end
    case_end("reset_core_edges");

    // A read raised during reset returns the reset value
    case_start("reset_core_register_read");
    write_watermark(9);
    mixed_traffic();
    wait_cycles(50);
    core_reset_request = 1'b1;
    wait_cycles(3);
    reg_start(1'b0, 4'd0, 8'd0);
    wait_cycles(60);
    core_reset_request = 1'b0;
    reg_finish(rdata);
    if (rdata != 8'(watermark_reset_value()))
      fail($sformatf("WATERMARK %0d after reset, expected %0d", rdata, watermark_reset_value()));
    wait_cycles(80);
    quiesce();
    case_end("reset_core_register_read");

    // Sweep rst_n over the crossing of a WATERMARK access, under traffic
    case_start("reset_core_register_sweep");
    mixed_traffic();
    acks_before = 0;
    acks_across = 0;
    acks_held = 0;
    for (int offset = 0; offset < 112; offset++) begin
      bit write;
      bit done_before;
      int start_crossed;
      int delay;
      write = offset < 64 || offset >= 88;
      delay = offset < 64 ? offset : offset < 88 ? 2 * (offset - 64) : 6 + (offset - 88) / 2;
      value = 8'(3 + offset % 4);
      if (!write)
        write_watermark(value);
      start_crossed = reg_acks_across_reset;

      // Raise the last writes on even and odd reg_clk edges once the bridge is idle. The two sit about
      // half a clk cycle apart against clk, so that R also lands in the last clk cycle of the crossing.
      if (offset >= 88) begin
        wait_reg_edges(4);
        while (reg_edge_count % 2 != offset % 2)
          @(cycle_done);
      end
      reg_start(write, 4'd0, value);
      guard = 0;
      while (!reg_busy && guard < 40) begin
        @(cycle_done);
        guard++;
      end

      // The request is raised at the next reg_clk edge, about four cycles on
      wait_cycles(delay);
      done_before = reg_command_done;
      core_reset_request = 1'b1;
      wait_cycles(offset % 3 == 0 ? 30 : 2 + offset % 5);
      core_reset_request = 1'b0;
      reg_finish(rdata);
      if (done_before)
        acks_before++;
      else if (reg_acks_across_reset != start_crossed)
        acks_across++;
      else
        acks_held++;

      // Read back through the model, which applies the write after the reset unless its ack crossed rst_n
      reg_access(1'b0, 4'd0, 8'd0, rdata);
      if (reg_acks_across_reset != start_crossed)
        $display("  %s of %0d with rst_n %0d cycles after the request: ack crossed the reset %0.3f ns after R, WATERMARK %0d",
                 write ? "write" : "read", value, delay, last_ack_crossing, rdata);
    end
    $display("  %0d accesses acknowledged before rst_n, %0d while rst_n crossed, %0d held over the reset",
             acks_before, acks_across, acks_held);
    $display("  latest ack across rst_n %0.3f ns after R, limit %0.3f ns", latest_ack_crossing, period_ns + 20.0);
    if (acks_held < 24 || acks_across < 8 || acks_before < 8)
      fail("rst_n sweep missed the register handshake");
    if (latest_ack_crossing <= 20.0)
      fail("rst_n sweep had no ack within the last clk cycle of the crossing limit");
    write_watermark(watermark_reset_value());
    quiesce();
    case_end("reset_core_register_sweep");

    // Both resets together
    case_start("reset_both");
    mixed_traffic();
    wait_cycles(100);
    core_reset_request = 1'b1;
    reg_reset_request = 1'b1;
    wait_cycles(20);
    reg_reset_request = 1'b0;
    core_reset_request = 1'b0;
    reg_access(1'b0, 4'd0, 8'd0, rdata);
    wait_cycles(100);
    quiesce();
    case_end("reset_both");
  endtask

  // reg_rst_n alone while the core keeps running
  task automatic test_reset_reg();
    logic [7:0] rdata;
    logic [7:0] value;
    int start_edge;
    case_start("reset_reg_idle");
    mixed_traffic();
    wait_cycles(80);
    reg_reset_request = 1'b1;
    wait_reg_edges(3);
    reg_start(1'b0, 4'd1, 8'd0);
    reg_reset_request = 1'b0;
    reg_finish(rdata);
    reg_access(1'b0, 4'd0, 8'd0, rdata);
    case_end("reset_reg_idle");

    // Sweep the reset over the handshake of a write
    for (int offset = 0; offset < 8; offset++) begin
      case_start($sformatf("reset_reg_in_flight_%0d", offset));
      value = 8'(3 + offset);
      reg_start(1'b1, 4'd0, value);
      while (!reg_busy && !reg_command_done)
        @(cycle_done);
      start_edge = reg_edge_count;
      while (reg_edge_count < start_edge + offset && !reg_command_done)
        @(cycle_done);
      if (reg_command_done)
        $display("  write acknowledged before the reset");
      reg_reset_request = 1'b1;
      wait_reg_edges(2 + offset % 3);
      reg_start(1'b0, 4'd0, 8'd0);
      reg_reset_request = 1'b0;
      reg_finish(rdata);
      $display("  WATERMARK after reset %0d (written %0d)", rdata, value);
      reg_access(1'b0, 4'd0, 8'd0, rdata);
      reg_access(1'b1, 4'd1, 8'd7, rdata);
      reg_access(1'b0, 4'd1, 8'd0, rdata);
      reg_access(1'b1, 4'(2 + offset), 8'hff, rdata);
      reg_access(1'b0, 4'(2 + offset), 8'd0, rdata);
      reg_access(1'b0, 4'd0, 8'd0, rdata);
      case_end("reset_reg_in_flight");
    end

    // Traffic keeps its checks through a long register reset
    case_start("reset_reg_long");
    reg_reset_request = 1'b1;
    wait_cycles(300);
    reg_start(1'b1, 4'd0, 8'(watermark_reset_value()));
    reg_reset_request = 1'b0;
    reg_finish(rdata);
    reg_access(1'b0, 4'd0, 8'd0, rdata);
    quiesce();
    case_end("reset_reg_long");
  endtask

  task automatic fill_level_two(int target, int timeout);
    int guard;
    int idle;
    int accepted;
    guard = 0;
    idle = 0;
    accepted = stores_accepted;
    while (drain_order.size() < target && guard < timeout && idle < 40) begin
      @(cycle_done);
      guard++;
      idle = stores_accepted == accepted ? idle + 1 : 0;
      accepted = stores_accepted;
    end
  endtask

  task automatic test_squash();
    logic [43:3] old_addr [$];
    int id;
    int keep;
    int watermark;
    watermark = watermark_value;

    // Inside level one
    case_start("squash_level_one");
    for (int round = 0; round < 4; round++) begin
      store_address_mode = ADDRESS_POOL;
      pool_size = 6;
      for (int index = 0; index < 6; index++)
        pool_addr[index] = random_address();
      store_rate = 100;
      data_mode = DATA_RANDOM;
      data_rate = 60;
      load_rate = 100;
      load_pool_percent = 50;
      fill_level_two(watermark / 2, 200);
      squash_keep(1 + round);
      wait_cycles(12);
      drain_all();
    end
    quiesce();
    case_end("squash_level_one");

    // At the level-two boundary, swept across the spill edge
    case_start("squash_at_spill");
    for (int offset = 0; offset < 8; offset++) begin
      store_address_mode = ADDRESS_SEQUENTIAL;
      store_rate = 100;
      data_mode = DATA_IMMEDIATE;
      load_rate = 100;
      load_level_two_percent = 40;
      load_recent_percent = 50;
      fill_level_two(watermark + 8, 300);
      keep = uncommitted.size() - (watermark - 3 + offset);
      squash_keep(keep < 0 ? 0 : keep);
      wait_cycles(20);
      drain_all();
    end
    quiesce();
    case_end("squash_at_spill");

    // In the cycle of an allocate, with and without level two in use
    case_start("squash_at_allocate");
    for (int round = 0; round < 6; round++) begin
      store_address_mode = ADDRESS_RANDOM;
      store_rate = 100;
      data_mode = DATA_IMMEDIATE;
      load_rate = 100;
      load_recent_percent = 60;
      load_level_two_percent = 30;
      fill_level_two(4 + round * 6, 300);
      squash_on_accept = 1'b1;
      while (squash_on_accept)
        @(cycle_done);
      wait_cycles(15);
      drain_all();
    end
    quiesce();
    case_end("squash_at_allocate");

    // Deep into a full level two, while new stores reuse the ages
    case_start("squash_deep");
    store_address_mode = ADDRESS_SEQUENTIAL;
    store_rate = 100;
    data_mode = DATA_IMMEDIATE;
    load_rate = 50;
    load_level_two_percent = 50;
    fill_level_two(depth_value + 150, 600);
    $display("  %0d stores held before the squash", drain_order.size());
    store_rate = 0;
    retire_count(10);
    wait_cycles(2);
    old_addr.delete();
    foreach (uncommitted[index])
      old_addr.push_back(store_addr[uncommitted[index]]);
    for (int index = 0; index < 16; index++)
      pool_addr[index] = old_addr[2 + random_below(old_addr.size() - 2)];
    pool_size = 16;

    // Half the new stores take the address that the squashed store of their age had
    for (int index = 2; index < old_addr.size(); index++)
      address_script.push_back(chance(50) ? old_addr[index] : random_address());
    load_rate = 100;
    load_pool_percent = 50;
    load_recent_percent = 40;
    load_level_two_percent = 20;
    squash_keep(2);
    $display("  squash at edge %0d removes %0d stores", last_squash_edge, old_addr.size() - 2);
    store_rate = 100;
    retire_mode = RETIRE_LAG;
    retire_lag = 40;
    wait_cycles(400);
    quiesce();
    filter_cross_sweep();
    case_end("squash_deep");

    // Probe both banks in every cycle up to and past the end of a level-two squash walk
    case_start("squash_walk_end");
    write_watermark(0);
    for (int fillers = 0; fillers < 12; fillers++) begin
      logic [43:3] anchor;
      logic [43:3] target [2];
      logic [9:0] load_age_value;

      // The targets share the anchor's set and filter indexes, so the anchor keeps the filter hitting
      anchor = random_address();
      for (int bank = 0; bank < 2; bank++) begin
        target[bank] = random_address();
        target[bank][17:4] = anchor[17:4];
        target[bank][3] = 1'(bank);
      end
      data_mode = DATA_IMMEDIATE;
      store_one(anchor, 8'hff, id);
      store_one(target[0], 8'hff, id);
      store_one(target[1], 8'hff, id);
      for (int index = 0; index < fillers; index++)
        store_one(random_address(), 8'hff, id);
      wait_cycles(12);

      // The walk frees the youngest record first, so the targets are freed last
      squash_keep(1);
      load_age_value = next_age + 10'(fillers + 4);
      for (int cycle = 0; cycle < fillers + 24; cycle++) begin
        issue_load(0, target[0], 8'hff, load_age_value);
        issue_load(1, target[1], cycle[0] ? 8'hff : 8'h81, load_age_value);

        // A new store takes a squashed age during the walk and must stay visible
        if (fillers % 2 == 1 && cycle == 1) begin
          directed_store_addr = target[fillers % 4 == 1 ? 0 : 1];
          directed_store_mask = 8'hff;
          directed_store_valid = 1'b1;
        end
        @(cycle_done);
      end
      drain_all();
    end
    write_watermark(watermark);
    case_end("squash_walk_end");

    // Squash the younger half of a full level two while the drain takes the older half, which gives
    // the longest walk. Stores k < 192 fill way k / 64 of bank and set k % 64, and the marker, the
    // oldest squashed store, is the only level-two store with address bits 10:9 at 3. Its filter
    // counters fall to 0 when the walk frees its way last, so the first MISS on its address is the
    // walk's end.
    case_start("squash_longest_walk");
    begin
      logic [43:3] base;
      logic [43:3] marker;
      int squash_edge;
      int drained_before;
      int first_miss;
      int walk_cycles;
      int slot;
      quiesce();
      wait_level_two_empty();
      base = random_address();
      base[17:3] = '0;
      for (int index = 0; index < LEVEL_TWO_WAYS + depth_value; index++) begin
        logic [43:3] addr;
        addr = base;
        addr[8:3] = 6'(index % 64);
        addr[10:9] = index == LEVEL_TWO_WAYS / 2 ? 2'd3 : 2'(index / 64);
        address_script.push_back(addr);
      end
      marker = address_script[LEVEL_TWO_WAYS / 2];
      store_rate = 100;
      data_mode = DATA_IMMEDIATE;
      load_rate = 50;
      load_level_two_percent = 50;
      fill_level_two(LEVEL_TWO_WAYS + depth_value, 800);
      store_rate = 0;
      wait_cycles(8);
      $display("  %0d stores held before the squash", drain_order.size());
      if (drain_order.size() != LEVEL_TWO_WAYS + depth_value)
        fail($sformatf("%0d stores held, a full level two and level one hold %0d", drain_order.size(),
                       LEVEL_TWO_WAYS + depth_value));

      // Commit the older half and squash the rest at one edge, so that no drain read comes first
      load_rate = 100;
      load_level_two_percent = 60;
      directed_retire_count = LEVEL_TWO_WAYS / 2;
      directed_squash_keep = 0;
      directed_squash_valid = 1'b1;
      issue_load(0, marker, 8'hff, next_age);
      @(cycle_done);
      squash_edge = last_squash_edge;
      drained_before = stores_drained;

      // Take stores in four of every six cycles. This moves the cycle that the walk skips for each
      // freed store off the drain's reads and onto the walk's own, so the walk nears three cycles a record.
      drain_pattern = 16'b101011;
      drain_pattern_length = 6;
      drain_pattern_origin = squash_edge + 1;
      drain_mode = DRAIN_PATTERN;
      first_miss = -1;
      for (int cycle = 0; cycle < 320 && first_miss < 0; cycle++) begin
        issue_load(0, marker, 8'hff, next_age + 10'(cycle % 4));
        @(cycle_done);
        slot = (edge_count - 1) % LOAD_SLOTS;
        if (edge_count - 1 > squash_edge && load_record_valid[0][slot] && load_record_edge[0][slot] == edge_count - 1
            && load_record_status[0][slot] == int'(MISS))
          first_miss = edge_count - 1;
      end

      // The walk reads its last record two edges before the free
      walk_cycles = first_miss - squash_edge - 2;
      $display("  squash at edge %0d, marker counters 0 from edge %0d: walk of %0d records took %0d cycles, %0d stores drained",
               squash_edge, first_miss, LEVEL_TWO_WAYS / 2, walk_cycles, stores_drained - drained_before);
      if (first_miss < 0)
        fail("the marker's filter counters never fell to 0");
      else if (walk_cycles > 3 * LEVEL_TWO_WAYS / 2)
        fail($sformatf("walk took %0d cycles, at most %0d are allowed", walk_cycles, 3 * LEVEL_TWO_WAYS / 2));
      else if (walk_cycles < 3 * LEVEL_TWO_WAYS / 2 - 16)
        fail($sformatf("walk took only %0d cycles, short of the longest walk", walk_cycles));
      quiesce();
    end
    case_end("squash_longest_walk");

    // Migration stays paused for one cycle after the walk frees its last way. The marker is squashed
    // first and freed last, so the first MISS on its address is the last free, and the first PROBE
    // on the waiting store's address is its spill.
    case_start("squash_walk_pause");
    write_watermark(0);
    for (int round = 0; round < 4; round++) begin
      logic [43:3] marker;
      logic [43:3] waiting;
      int waiting_id;
      int squash_edge;
      int first_miss;
      int first_probe;
      int slot;
      marker = random_address();
      marker[3] = 1'b0;
      store_one(marker, 8'hff, id);
      for (int index = 0; index < 8 + 5 * round; index++) begin
        logic [43:3] addr;
        addr = random_address();
        addr[3] = 1'b0;
        store_one(addr, 8'hff, id);
      end
      wait_cycles(8);
      waiting = random_address();
      waiting[3] = 1'b1;
      squash_keep(0);
      squash_edge = last_squash_edge;
      directed_store_addr = waiting;
      directed_store_mask = 8'hff;
      directed_store_valid = 1'b1;
      waiting_id = -1;
      first_miss = -1;
      first_probe = -1;
      for (int cycle = 0; cycle < 60 && first_probe < 0; cycle++) begin
        issue_load(0, marker, 8'hff, next_age + 10'd2);
        if (waiting_id >= 0)
          issue_load(1, waiting, 8'hff, store_age[waiting_id] + 10'd1);
        @(cycle_done);
        if (waiting_id < 0 && !store_presented && !directed_store_valid)
          waiting_id = last_accept_id;
        slot = (edge_count - 1) % LOAD_SLOTS;
        if (first_miss < 0 && load_record_valid[0][slot] && load_record_edge[0][slot] == edge_count - 1
            && load_record_status[0][slot] == int'(MISS))
          first_miss = edge_count - 1;
        if (first_probe < 0 && load_record_valid[1][slot] && load_record_edge[1][slot] == edge_count - 1
            && load_record_status[1][slot] == int'(PROBE))
          first_probe = edge_count - 1;
      end
      $display("  round %0d: squash at edge %0d, last way freed at edge %0d, waiting store spilled at edge %0d",
               round, squash_edge, first_miss, first_probe);
      if (first_miss < 0 || first_probe < 0)
        fail("the last free or the spill after the walk was not seen");
      else if (first_probe < first_miss + 2)
        fail($sformatf("spill at edge %0d, %0d edges after the last walk free, where migration must still be paused",
                       first_probe, first_probe - first_miss));
      quiesce();
    end
    write_watermark(watermark);
    case_end("squash_walk_pause");

    // Random squashes over mixed traffic
    case_start("squash_random");
    mixed_traffic();
    squash_per_mille = 30;
    wait_cycles(800);
    quiesce();
    filter_cross_sweep();
    case_end("squash_random");
  endtask

  // Fill one level-two set and its level one, then drain, and return the peak number held
  task automatic fill_one_set(logic [8:3] set_index, int idle_limit, output int peak, output bit fell);
    int idle;
    int accepted;
    store_address_mode = ADDRESS_ONE_SET;
    one_set_index = set_index;
    store_rate = 100;
    data_mode = DATA_IMMEDIATE;
    peak = 0;
    idle = 0;
    accepted = stores_accepted;
    for (int cycle = 0; cycle < 400 && idle < idle_limit; cycle++) begin
      @(cycle_done);
      idle = stores_accepted == accepted ? idle + 1 : 0;
      accepted = stores_accepted;
      if (drain_order.size() > peak)
        peak = drain_order.size();
    end
    fell = idle >= idle_limit;
  endtask

  task automatic test_set_full();
    int peak;
    bit fell;
    int short_sets;
    int keep;

    // Long fill of one set, then recovery with the drain toggling
    for (int round = 0; round < 2; round++) begin
      case_start($sformatf("set_full_%0d", round));
      load_rate = 100;
      load_recent_percent = 50;
      load_level_two_percent = 50;
      fill_one_set(6'(random_below(64)), 30, peak, fell);
      $display("  set %0d: %0d stores held when st_ready stayed low, level one holds %0d", one_set_index, peak,
               depth_value);
      if (!fell)
        fail("st_ready did not fall with one level-two set full");
      if (peak != depth_value + 3)
        fail($sformatf("%0d stores held for one set, level one and three ways hold %0d", peak, depth_value + 3));
      retire_mode = RETIRE_ALL;
      wait_cycles(200);
      if (round == 1)
        drain_mode = DRAIN_TOGGLE;
      wait_cycles(100);
      quiesce();
      case_end("set_full");
    end

    // Every bank and set takes exactly three ways
    case_start("set_full_every_set");
    short_sets = 0;
    load_rate = 50;
    load_recent_percent = 50;
    load_level_two_percent = 50;
    for (int set_index = 0; set_index < 64; set_index++) begin
      fill_one_set(6'(set_index), 8, peak, fell);
      if (!fell || peak != depth_value + 3) begin
        short_sets++;
        fail($sformatf("bank %0d set %0d held %0d stores, expected %0d", set_index % 2, set_index / 2, peak,
                       depth_value + 3));
      end
      drain_all();
    end
    $display("  %0d of 64 sets held level one and three ways", 64 - short_sets);
    quiesce();
    case_end("set_full_every_set");

    // Squash within every set while its oldest store drains, with every store on one filter index
    case_start("set_squash_every_set");
    for (int set_index = 0; set_index < 64; set_index++) begin
      logic [43:3] base;
      logic [43:3] squashed [2];
      base = random_address();
      base[8:3] = 6'(set_index);
      for (int index = 0; index < depth_value + 8; index++) begin
        logic [43:3] addr;
        addr = random_address();
        addr[17:3] = base[17:3];
        address_script.push_back(addr);
      end
      store_rate = 100;
      data_mode = DATA_IMMEDIATE;
      load_rate = 0;
      fill_one_set(6'(set_index), 8, peak, fell);
      if (!fell || peak != depth_value + 3)
        fail($sformatf("bank %0d set %0d held %0d stores before the squash, expected %0d", set_index % 2,
                       set_index / 2, peak, depth_value + 3));
      store_rate = 0;
      address_script.delete();
      squashed[0] = store_addr[drain_order[1]];
      squashed[1] = store_addr[drain_order[2]];
      keep = 1;
      if (set_index % 2 == 0) begin
        retire_count(1);
        wait_cycles(set_index % 5);
        keep = 0;
      end
      directed_squash_keep = keep;
      directed_squash_valid = 1'b1;

      // Run the loads ahead of the reused ages, so that a squashed way still valid would look older
      for (int cycle = 0; cycle < 24; cycle++) begin
        issue_load(0, squashed[cycle % 2], 8'hff, next_age + 10'(3 + cycle % 6));
        issue_load(1, cycle % 3 == 0 ? store_addr[drain_order[0]] : squashed[1 - cycle % 2], 8'hff,
                   next_age + 10'(3 + cycle % 4));
        @(cycle_done);
      end
      drain_all();

      // Refill to show that the walk freed every way
      for (int index = 0; index < depth_value + 8; index++) begin
        logic [43:3] addr;
        addr = random_address();
        addr[17:3] = base[17:3];
        address_script.push_back(addr);
      end
      fill_one_set(6'(set_index), 8, peak, fell);
      if (!fell || peak != depth_value + 3)
        fail($sformatf("bank %0d set %0d held %0d stores after the squash, expected %0d", set_index % 2,
                       set_index / 2, peak, depth_value + 3));
      store_rate = 0;
      address_script.delete();
      drain_all();
    end
    quiesce();
    filter_cross_sweep();
    case_end("set_squash_every_set");

    // Spill into a set whose freed ways still hold older stores with the same filter indexes
    case_start("stale_ways_every_set");
    write_watermark(0);
    for (int set_index = 0; set_index < 64; set_index++) begin
      logic [43:3] base;
      logic [43:3] place [5];
      int id;
      base = random_address();
      base[8:3] = 6'(set_index);
      for (int index = 0; index < 5; index++) begin
        place[index] = random_address();
        place[index][17:3] = base[17:3];
      end

      // Fill the three ways and drain them, which leaves the old stores in the macros
      for (int index = 0; index < 3; index++)
        store_one(place[index], 8'hff, id);
      drain_all();

      // Spill into way 0 and then way 1, and search the freed stores after each
      for (int index = 3; index < 5; index++) begin
        store_one(place[index], 8'hff, id);
        wait_cycles(6);
        for (int cycle = 0; cycle < 6; cycle++) begin
          issue_load(cycle % 2, place[cycle % 3], 8'hff, next_age);
          @(cycle_done);
        end
      end
      wait_cycles(8);
      drain_all();
    end
    write_watermark(watermark_reset_value());
    case_end("stale_ways_every_set");

    // Pass a store of every filter index through level two, then search every index with level two empty
    case_start("filter_sweep");
    write_watermark(0);
    for (int round = 0; round < 2; round++) begin
      for (int index = 0; index < 128; index++) begin
        logic [43:3] addr;
        addr = random_address();
        addr[10:4] = 7'(index);
        if (round == 0)
          addr[17:11] = '0;
        address_script.push_back(addr);
      end
      store_rate = 100;
      data_mode = DATA_IMMEDIATE;
      retire_mode = RETIRE_LAG;
      retire_lag = 12;
      load_rate = 100;
      load_recent_percent = 40;
      load_level_two_percent = 40;
      while (address_script.size() > 0)
        @(cycle_done);
      quiesce();
      wait_cycles(12);
      for (int index = 0; index < 128; index++) begin
        for (int pipe = 0; pipe < 2; pipe++) begin
          logic [43:3] addr;
          addr = random_address();
          addr[10:4] = 7'(index);
          if (pipe == 0)
            addr[17:11] = '0;
          issue_load(pipe, addr, random_mask(), next_age);
        end
        @(cycle_done);
      end
      wait_cycles(8);
    end
    write_watermark(watermark_reset_value());
    filter_cross_sweep();
    case_end("filter_sweep");
  endtask

  task automatic test_backpressure();
    case_start("backpressure_toggle");
    store_address_mode = ADDRESS_SEQUENTIAL;
    store_rate = 100;
    data_mode = DATA_IMMEDIATE;
    retire_mode = RETIRE_LAG;
    retire_lag = watermark_value + 8;
    load_rate = 60;
    load_level_two_percent = 30;
    drain_mode = DRAIN_TOGGLE;
    wait_cycles(600);
    case_end("backpressure_toggle");

    case_start("backpressure_random");
    drain_mode = DRAIN_RANDOM;
    for (int round = 0; round < 4; round++) begin
      drain_rate = 20 + 25 * round;
      wait_cycles(250);
    end
    case_end("backpressure_random");

    case_start("backpressure_stopped");
    drain_mode = DRAIN_NEVER;
    wait_cycles(200);
    drain_mode = DRAIN_ALWAYS;
    wait_cycles(200);
    quiesce();
    case_end("backpressure_stopped");
  endtask

  task automatic test_watermark();
    logic [7:0] rdata;
    int values [8];
    int idle;
    int accepted;

    case_start("watermark_zero");
    write_watermark(0);
    mixed_traffic();
    retire_lag = 12;
    wait_cycles(400);
    quiesce();
    case_end("watermark_zero");

    case_start("watermark_above_depth");
    write_watermark(255);
    wait_level_two_empty();
    if (level_two_possible)
      fail("level two did not empty");
    store_address_mode = ADDRESS_RANDOM;
    store_rate = 100;
    data_mode = DATA_IMMEDIATE;
    load_rate = 100;
    load_recent_percent = 70;
    idle = 0;
    accepted = stores_accepted;
    for (int cycle = 0; cycle < 300 && idle < 30; cycle++) begin
      @(cycle_done);
      idle = stores_accepted == accepted ? idle + 1 : 0;
      accepted = stores_accepted;
    end
    $display("  %0d stores held with no spills, level one holds %0d", drain_order.size(), depth_value);
    if (idle < 30)
      fail("st_ready did not fall with WATERMARK above the depth");
    retire_mode = RETIRE_LAG;
    retire_lag = depth_value - 4;
    wait_cycles(300);
    quiesce();
    case_end("watermark_above_depth");

    // Change WATERMARK under traffic
    case_start("watermark_mid_traffic");
    values = '{3, depth_value / 2, 0, depth_value - 1, depth_value, 40, 1, watermark_reset_value()};
    mixed_traffic();
    foreach (values[index]) begin
      reg_access(1'b1, 4'd0, 8'(values[index]), rdata);
      retire_lag = values[index] + 4 + random_below(20);
      wait_cycles(150);
    end
    reg_access(1'b0, 4'd0, 8'd0, rdata);
    quiesce();
    filter_cross_sweep();
    case_end("watermark_mid_traffic");

    // Retire burst while WATERMARK is lowered, swept against the write
    case_start("watermark_retire_burst");
    for (int offset = 0; offset < 8; offset++) begin
      write_watermark(depth_value - 2);
      store_address_mode = ADDRESS_RANDOM;
      store_rate = 100;
      data_mode = DATA_IMMEDIATE;
      load_rate = 100;
      load_recent_percent = 60;
      fill_level_two(depth_value - 4, 200);
      store_rate = 0;
      wait_cycles(6);
      reg_start(1'b1, 4'd0, 8'd1);
      wait_cycles(2 * offset);
      retire_count(1000);
      reg_finish(rdata);
      wait_cycles(30);
      quiesce();
    end
    write_watermark(watermark_reset_value());
    case_end("watermark_retire_burst");

    // Count every filter counter up to its largest possible value and back to 0
    case_start("filter_deep_counts");
    write_watermark(0);
    for (int table_number = 0; table_number < 2; table_number++)
      for (int index = 0; index < 128; index++)
        fill_filter_index(table_number, 7'(index));
    filter_cross_sweep();
    write_watermark(watermark_reset_value());
    case_end("filter_deep_counts");
  endtask

  task automatic test_collisions();
    int adjacent;
    logic [43:3] place;
    logic [43:3] neighbour;
    logic [43:3] other;
    int id;
    int first_id;
    int watermark;
    watermark = watermark_value;

    // Search against allocate and data write
    case_start("collision_allocate_data");
    for (int delay = 0; delay < 4; delay++) begin
      place = random_address();
      focus_loads(place, 100);
      load_rate = 100;
      load_age_spread = 1;
      data_mode = DATA_WITHHOLD;
      wait_cycles(3);
      store_one(place, delay[0] ? 8'hff : 8'h3c, id);
      wait_cycles(delay);
      data_mode = DATA_IMMEDIATE;
      wait_cycles(6);
      quiesce();
    end
    case_end("collision_allocate_data");

    // Search against spill
    case_start("collision_spill");
    for (int round = 0; round < 3; round++) begin
      place = random_address();
      load_rate = 100;
      focus_loads(place, 60);
      load_recent_percent = 50;
      data_mode = DATA_IMMEDIATE;
      store_one(place, 8'hff, id);
      store_address_mode = ADDRESS_SEQUENTIAL;
      store_rate = 100;
      wait_cycles(watermark + 12);
      drain_all();
      quiesce();
    end
    case_end("collision_spill");

    // Search against drain, from level one and from level two
    case_start("collision_drain");
    for (int round = 0; round < 4; round++) begin
      place = random_address();
      load_rate = 100;
      focus_loads(place, 100);
      store_one(place, 8'hff, id);
      store_address_mode = ADDRESS_SEQUENTIAL;
      store_rate = 100;
      wait_cycles(round < 2 ? 3 : watermark + 6);
      store_rate = 0;
      wait_cycles(4);
      retire_count(1000);
      wait_cycles(20);
      quiesce();
    end
    case_end("collision_drain");

    // Search against squash
    case_start("collision_squash");
    for (int round = 0; round < 4; round++) begin
      place = random_address();
      load_rate = 100;
      focus_loads(place, 100);
      store_one(random_address(), 8'hff, id);
      store_one(place, 8'hff, id);
      store_address_mode = ADDRESS_SEQUENTIAL;
      store_rate = 100;
      wait_cycles(round < 2 ? 2 : watermark + 6);
      squash_keep(1);
      wait_cycles(10);
      quiesce();
    end
    case_end("collision_squash");

    // Squash and data write of the squashed store at one edge, then the age comes back
    case_start("collision_squash_data");
    for (int round = 0; round < 3; round++) begin
      place = random_address();
      load_rate = 100;
      focus_loads(place, 100);
      data_mode = DATA_WITHHOLD;
      store_one(random_address(), 8'hff, first_id);
      store_one(place, 8'hff, id);
      wait_cycles(2);
      directed_data_id = id;
      squash_keep(1);
      store_one(place, 8'hff, id);
      wait_cycles(6);
      data_mode = DATA_IMMEDIATE;
      wait_cycles(6);
      quiesce();
    end
    case_end("collision_squash_data");

    // Squash and retire in one cycle
    case_start("collision_squash_retire");
    for (int round = 0; round < 3; round++) begin
      store_address_mode = ADDRESS_POOL;
      pool_size = 4;
      for (int index = 0; index < 4; index++)
        pool_addr[index] = random_address();
      load_rate = 100;
      load_pool_percent = 70;
      store_rate = 100;
      fill_level_two(6 + round * (watermark + 2), 300);
      store_rate = 0;
      wait_cycles(3);
      retire_with_squash = 1'b1;
      while (retire_with_squash)
        @(cycle_done);
      wait_cycles(20);
      quiesce();
    end
    case_end("collision_squash_retire");

    // A load one cycle before the drain of its only older matching level-two store
    case_start("collision_drain_probe");
    write_watermark(0);
    for (int phase = 0; phase < 4; phase++) begin
      place = random_address();
      store_one(place, 8'hff, id);
      store_address_mode = ADDRESS_SEQUENTIAL;
      for (int index = 0; index < 4; index++)
        store_one(next_store_address(), 8'hff, first_id);
      wait_cycles(10);
      for (int cycle = 0; cycle < 40; cycle++) begin
        if ((cycle + phase) % 2 == 0)
          issue_load(phase % 2, place, 8'hff, next_age);
        if (cycle == 8 + phase)
          directed_retire_count = 1000;
        @(cycle_done);
      end
      quiesce();
    end
    case_end("collision_drain_probe");

    // A spill into the probed set at the read edge, over a freed way that still holds the load's address
    case_start("collision_stale_way");
    for (int round = 0; round < 6; round++) begin
      place = random_address();
      neighbour = place;
      neighbour[19] = ~neighbour[19];
      other = place;
      other[20] = ~other[20];
      store_one(place, 8'hff, first_id);
      store_one(neighbour, 8'hff, id);
      wait_cycles(8);
      retire_count(1);
      wait_cycles(16);
      for (int cycle = 0; cycle < 30; cycle++) begin
        issue_load(round % 2, place, 8'hff, next_age);
        if (cycle % 3 == 1)
          issue_load(1 - round % 2, place, 8'h0f, next_age);
        if (cycle == 4 + round)
          present_store(other, 8'hff);
        else
          @(cycle_done);
      end
      quiesce();
    end
    write_watermark(watermark);
    case_end("collision_stale_way");

    // Drain passing from level two to level one with a younger store of the same address
    case_start("collision_level_two_to_level_one");
    adjacent = 0;
    for (int round = 0; round < 8; round++) begin
      int extra;
      int second_id;
      extra = round < 4 ? round - 2 : 0;
      place = random_address();
      store_one(place, 8'hff, first_id);
      store_one(place, 8'hff, second_id);
      store_address_mode = ADDRESS_SEQUENTIAL;
      for (int index = 0; index < watermark - 1 + extra; index++)
        store_one(next_store_address(), 8'hff, id);
      wait_cycles(20);
      for (int cycle = 0; cycle < 60; cycle++) begin
        issue_load(1, place, 8'hff, next_age);
        issue_load(0, place, round[0] ? 8'h0f : 8'h18, next_age);
        if (cycle == 3)
          directed_retire_count = 1000;
        @(cycle_done);
      end
      $display("  round %0d: the two stores of %h drained at edges %0d and %0d", round, place,
               store_drain_edge[first_id], store_drain_edge[second_id]);
      if (extra == 0 && store_drain_edge[second_id] == store_drain_edge[first_id] + 1)
        adjacent++;
      quiesce();
    end
    if (adjacent == 0)
      fail("no round drained a level-two store and its younger level-one store in consecutive cycles");
    case_end("collision_level_two_to_level_one");

    // A committed level-one head read ahead by the drain must not be passed or moved by migration
    case_start("collision_spill_read_ahead");
    write_watermark(1);
    for (int round = 0; round < 4; round++) begin
      int second_id;
      int first_drains;
      int wrong_answers;
      int second_answers;
      int replays;
      logic [9:0] load_age_value;
      place = random_address();
      drain_mode = DRAIN_NEVER;
      data_mode = DATA_WITHHOLD;
      retire_needs_data = 1'b0;
      store_one(place, 8'hff, first_id);
      store_one(place, 8'hff, second_id);
      if (store_data[first_id] == store_data[second_id])
        fail("both stores drew the same data word");
      retire_count(1);
      directed_data_id = first_id;
      @(cycle_done);
      directed_data_id = second_id;
      @(cycle_done);
      @(cycle_done);

      // Search from the second edge after the data, then let the cache take both stores
      load_age_value = store_age[second_id] + 10'd2;
      first_drains = 0;
      wrong_answers = 0;
      second_answers = 0;
      replays = 0;
      for (int cycle = 0; cycle < 48; cycle++) begin
        if (cycle < 40) begin
          issue_load(0, place, 8'hff, load_age_value);
          issue_load(1, place, 8'h0f, load_age_value);
        end
        if (cycle == 16)
          drain_mode = DRAIN_ALWAYS;
        if (cycle == 24)
          directed_retire_count = 1;
        @(cycle_done);
        for (int pipe = 0; pipe < 2; pipe++) begin
          if (fw_valid[pipe] === 1'b1 && fw_status[pipe] == HIT && fw_data[pipe] == store_data[first_id])
            wrong_answers++;
          if (fw_l2_valid[pipe] === 1'b1 && fw_l2_status[pipe] == HIT && fw_l2_data[pipe] == store_data[first_id])
            wrong_answers++;
          if (fw_valid[pipe] === 1'b1 && fw_status[pipe] == HIT && fw_data[pipe] == store_data[second_id])
            second_answers++;
          if (fw_l2_valid[pipe] === 1'b1 && fw_l2_status[pipe] == HIT && fw_l2_data[pipe] == store_data[second_id])
            second_answers++;
          if ((fw_valid[pipe] === 1'b1 && fw_status[pipe] == REPLAY)
              || (fw_l2_valid[pipe] === 1'b1 && fw_l2_status[pipe] == REPLAY))
            replays++;
        end
        if (dc_valid === 1'b1 && dc_ready && dc_data == store_data[first_id])
          first_drains++;
      end
      $display("  round %0d: older store drained %0d times at edge %0d, younger at edge %0d", round, first_drains,
               store_drain_edge[first_id], store_drain_edge[second_id]);
      $display("  round %0d: %0d answers with the younger store's data, %0d REPLAY, %0d with the older store's data",
               round, second_answers, replays, wrong_answers);
      if (wrong_answers != 0)
        fail($sformatf("%0d answers forwarded the older store's data past the younger store of age %0d",
                       wrong_answers, store_age[second_id]));
      if (first_drains != 1)
        fail($sformatf("older store of age %0d reached the data cache %0d times", store_age[first_id], first_drains));
      if (store_drain_edge[first_id] < 0 || store_drain_edge[second_id] <= store_drain_edge[first_id])
        fail($sformatf("drain edges %0d and %0d, expected the older store first", store_drain_edge[first_id],
                       store_drain_edge[second_id]));
      quiesce();
    end
    write_watermark(watermark);
    case_end("collision_spill_read_ahead");
  endtask

  task automatic test_arbitration();
    int start_drained;
    int start_edge;
    int attempts;
    int slot;
    int target;
    int pipe_one_edge;
    bit answered;
    int most_attempts;
    logic [9:0] old_age;
    logic [43:3] old_addr;

    // Both pipes and the drain on bank 0
    case_start("arbitration_one_bank");
    write_watermark(2);
    store_address_mode = ADDRESS_BANK_ZERO;
    store_rate = 100;
    data_mode = DATA_IMMEDIATE;
    retire_mode = RETIRE_LAG;
    retire_lag = 30;
    load_rate = 100;
    load_level_two_percent = 80;
    load_recent_percent = 50;
    drain_mode = DRAIN_ALWAYS;
    wait_cycles(200);
    start_drained = stores_drained;
    start_edge = edge_count;
    wait_cycles(600);
    $display("  drain progress on a shared bank: %0d stores in %0d cycles", stores_drained - start_drained,
             edge_count - start_edge);
    if ((stores_drained - start_drained) * 2 < edge_count - start_edge)
      fail("drain slower than one store in two cycles against probes on its bank");
    quiesce();
    case_end("arbitration_one_bank");

    // An older load on pipe 1 against younger replaying loads on pipe 0
    case_start("arbitration_old_load");
    write_watermark(0);
    store_address_mode = ADDRESS_BANK_ZERO;
    for (int index = 0; index < 40; index++)
      store_one(next_store_address(), 8'hff, target);
    wait_cycles(20);
    most_attempts = 0;
    for (int round = 0; round < 20; round++) begin
      target = drain_order[random_below(drain_order.size())];
      old_addr = store_addr[target];
      old_age = next_age;
      attempts = 0;
      answered = 1'b0;
      while (!answered && attempts < 8) begin
        attempts++;
        issue_load(1, old_addr, 8'hff, old_age);
        for (int cycle = 0; cycle < 7; cycle++) begin
          issue_load(0, store_addr[drain_order[random_below(drain_order.size())]], 8'hff, old_age + 10'd3);
          if (cycle == 0)
            pipe_one_edge = edge_count + 2;
          @(cycle_done);
        end
        slot = pipe_one_edge % LOAD_SLOTS;
        if (load_record_edge[1][slot] == pipe_one_edge && load_record_status[1][slot] == 3
            && load_record_level_two_status[1][slot] == 2)
          continue;
        answered = 1'b1;
      end
      if (!answered)
        fail($sformatf("older load on pipe 1 replayed %0d times against younger loads", attempts));
      if (attempts > most_attempts)
        most_attempts = attempts;
    end
    $display("  older load answered within %0d attempts in every round", most_attempts);
    quiesce();
    write_watermark(watermark_reset_value());
    case_end("arbitration_old_load");
  endtask

  task automatic test_ages();
    int guard;
    int idle;
    int accepted;
    int target;
    int ahead [6];
    logic [63:0] word;
    case_start("ages_wrap");

    // Move the ages close to the wrap
    store_address_mode = ADDRESS_SEQUENTIAL;
    store_rate = 100;
    data_mode = DATA_IMMEDIATE;
    retire_mode = RETIRE_LAG;
    retire_lag = 8;
    load_rate = 30;
    guard = 0;
    while (next_age != 10'(1024 - 100) && guard < 3000) begin
      @(cycle_done);
      guard++;
    end
    $display("  next age %0d at edge %0d", next_age, edge_count);

    // Fill the queue so that st_ready falls
    retire_mode = RETIRE_NONE;
    load_rate = 100;
    load_level_two_percent = 50;
    idle = 0;
    accepted = stores_accepted;
    for (int cycle = 0; cycle < 800 && idle < 30; cycle++) begin
      @(cycle_done);
      idle = stores_accepted == accepted ? idle + 1 : 0;
      accepted = stores_accepted;
    end
    $display("  %0d stores held, ages %0d to %0d, store of age %0d waiting", drain_order.size(),
             store_age[drain_order[0]], store_age[drain_order[drain_order.size() - 1]], next_age);

    // Loads up to 283 stores ahead of the queue
    load_rate = 0;
    ahead = '{0, 1, 50, 150, 282, 283};
    for (int cycle = 0; cycle < 300; cycle++) begin
      for (int pipe = 0; pipe < 2; pipe++) begin
        target = drain_order[random_below(drain_order.size())];
        word = random_word();
        issue_load(pipe, store_addr[target], store_mask[target] & word[7:0] | 8'h01,
                   chance(20) ? store_age[target] + 10'(random_below(2)) : next_age + 10'(ahead[random_below(6)]));
      end
      @(cycle_done);
    end
    load_rate = 100;
    retire_mode = RETIRE_LAG;
    retire_lag = 20;
    wait_cycles(300);
    quiesce();
    case_end("ages_wrap");
  endtask

  task automatic test_random();
    logic [7:0] rdata;
    int reset_phase;
    int register_reset_phase;
    case_start("random");
    reset_phase = 3 + random_below(4);
    register_reset_phase = 7 + random_below(3);
    pool_size = 8;
    for (int index = 0; index < 8; index++) begin
      pool_addr[index] = random_address();
      pool_addr[index][8:3] = index < 4 ? 6'd9 : 6'd40;
    end
    for (int phase = 0; phase < 16; phase++) begin
      store_rate = 20 + random_below(81);
      store_address_mode = random_below(4);
      one_set_index = 6'(random_below(64));
      data_mode = chance(70) ? DATA_RANDOM : DATA_IMMEDIATE;
      data_rate = 30 + random_below(61);
      retire_mode = chance(60) ? RETIRE_LAG : RETIRE_RANDOM;
      retire_lag = random_below(40);
      retire_rate = 20 + random_below(60);
      retire_burst = 1 + random_below(6);
      retire_needs_data = chance(80);
      squash_per_mille = random_below(25);
      load_rate = 30 + random_below(71);
      load_level_two_percent = random_below(50);
      load_recent_percent = 20 + random_below(41);
      load_pool_percent = 20 + random_below(41);
      load_inside_percent = 10 + random_below(21);
      drain_mode = random_below(3);
      drain_rate = 30 + random_below(61);
      $display("  phase %0d at edge %0d: stores %0d%% mode %0d, retire mode %0d lag %0d, squash %0d/1000, loads %0d%%, drain mode %0d",
               phase, edge_count, store_rate, store_address_mode, retire_mode, retire_lag, squash_per_mille,
               load_rate, drain_mode);
      if (phase % 4 == 1)
        reg_start(1'b1, 4'd0, 8'(random_below(40)));
      if (phase == reset_phase) begin
        wait_cycles(100 + random_below(100));
        while (reg_busy || reg_command_valid)
          @(cycle_done);
        $display("  rst_n asserted at edge %0d", edge_count);
        core_reset_request = 1'b1;
        wait_cycles(5 + random_below(20));
        core_reset_request = 1'b0;
      end
      if (phase == register_reset_phase) begin
        wait_cycles(random_below(200));
        $display("  reg_rst_n asserted at edge %0d", edge_count);
        reg_reset_request = 1'b1;
        wait_reg_edges(1 + random_below(3));
        reg_reset_request = 1'b0;
        reg_access(1'b0, 4'd0, 8'd0, rdata);
      end
      wait_cycles(400);
      if (reg_command_valid || reg_busy)
        reg_finish(rdata);
    end
    quiesce();
    filter_cross_sweep();
    case_end("random");
  endtask

  task automatic run_test();
    start_bench();
    case (test_name)
      "workload": test_workload();
      "reset_core": test_reset_core();
      "reset_reg": test_reset_reg();
      "squash": test_squash();
      "set_full": test_set_full();
      "backpressure": test_backpressure();
      "watermark": test_watermark();
      "collisions": test_collisions();
      "arbitration": test_arbitration();
      "ages": test_ages();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  task automatic finish_bench();
    $display("totals: %0d stores, %0d drained, %0d squashed, %0d loads, %0d register acks", stores_accepted,
             stores_drained, stores_squashed, loads_issued, reg_acks);
    $display("longest drain wait with dc_ready 1: %0d cycles", longest_drain_wait);
    $display("level one answers: %0d MISS, %0d HIT, %0d REPLAY, %0d PROBE", level_one_answers[0],
             level_one_answers[1], level_one_answers[2], level_one_answers[3]);
    $display("level two answers: %0d MISS, %0d HIT, %0d REPLAY", level_two_answers[0], level_two_answers[1],
             level_two_answers[2]);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask
