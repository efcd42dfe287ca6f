// Core traffic driver

  // Address choices for stores
  localparam int ADDRESS_SEQUENTIAL = 0;
  localparam int ADDRESS_POOL = 1;
  localparam int ADDRESS_ONE_SET = 2;
  localparam int ADDRESS_RANDOM = 3;
  localparam int ADDRESS_BANK_ZERO = 4;

  // Data choices
  localparam int DATA_IMMEDIATE = 0;
  localparam int DATA_RANDOM = 1;
  localparam int DATA_WITHHOLD = 2;

  // Retire choices
  localparam int RETIRE_NONE = 0;
  localparam int RETIRE_LAG = 1;
  localparam int RETIRE_RANDOM = 2;
  localparam int RETIRE_ALL = 3;

  // Drain handshake choices
  localparam int DRAIN_ALWAYS = 0;
  localparam int DRAIN_TOGGLE = 1;
  localparam int DRAIN_RANDOM = 2;
  localparam int DRAIN_NEVER = 3;
  localparam int DRAIN_PATTERN = 4;

  // Traffic settings, changed by the cases between cycles
  bit core_reset_request = 1'b1;
  int store_rate = 0;
  int store_address_mode = ADDRESS_SEQUENTIAL;
  int data_mode = DATA_IMMEDIATE;
  int data_rate = 50;
  int retire_mode = RETIRE_NONE;
  int retire_lag = 0;
  int retire_rate = 30;
  int retire_burst = 4;
  bit retire_needs_data = 1'b1;
  int squash_per_mille = 0;
  int load_rate = 0;
  int load_level_two_percent = 0;
  int load_recent_percent = 30;
  int load_pool_percent = 30;
  int load_inside_percent = 10;
  int load_age_spread = 3;
  int load_covering_percent = 60;
  bit focus_valid = 1'b0;
  logic [43:3] focus_addr = '0;
  int focus_percent = 0;
  int drain_mode = DRAIN_ALWAYS;
  int drain_rate = 50;
  bit [15:0] drain_pattern = '1;
  int drain_pattern_length = 1;
  int drain_pattern_origin = 0;
  logic [43:3] pool_addr [16] = '{default: '0};
  int pool_size = 0;
  logic [43:3] sequence_base = 41'h0_1234_5670;
  logic [43:3] sequence_next = '0;
  logic [8:3] one_set_index = '0;

  // Directed actions, taken at the next drive
  bit directed_load_valid [2] = '{default: 1'b0};
  logic [43:3] directed_load_addr [2] = '{default: '0};
  logic [7:0] directed_load_mask [2] = '{default: '0};
  logic [9:0] directed_load_age [2] = '{default: '0};
  bit directed_store_valid = 1'b0;
  logic [43:3] directed_store_addr = '0;
  logic [7:0] directed_store_mask = '0;
  int directed_retire_count = -1;
  int directed_data_id = -1;
  logic [43:3] address_script [$];
  bit directed_squash_valid = 1'b0;
  int directed_squash_keep = 0;
  bit squash_on_accept = 1'b0;
  bit retire_with_squash = 1'b0;

  // Core state
  logic [9:0] next_age = '0;
  bit store_presented = 1'b0;
  logic [43:3] presented_addr = '0;
  logic [7:0] presented_mask = '0;
  logic [63:0] presented_data = '0;
  logic [9:0] retire_age = '0;
  int last_accept_edge = -1;
  int last_accept_id = -1;
  int last_drain_edge = -1;
  int last_retire_edge = -1;
  bit accepted_now = 1'b0;
  int last_squash_size = 0;
  bit drain_stall_reported = 1'b0;
  int longest_drain_wait = 0;

  function automatic logic [43:3] random_address();
    logic [63:0] word;
    word = random_word();
    return word[40:0];
  endfunction

  function automatic logic [43:3] next_store_address();
    logic [43:3] addr;
    if (address_script.size() > 0)
      return address_script.pop_front();
    case (store_address_mode)
      ADDRESS_SEQUENTIAL: begin
        addr = sequence_base + sequence_next;
        sequence_next = sequence_next + 1;
      end
      ADDRESS_BANK_ZERO: begin
        addr = sequence_base + (sequence_next << 1);
        addr[3] = 1'b0;
        sequence_next = sequence_next + 1;
      end
      ADDRESS_POOL:
        addr = pool_addr[random_below(pool_size)];
      ADDRESS_ONE_SET: begin
        addr = random_address();
        addr[8:3] = one_set_index;
      end
      default:
        addr = random_address();
    endcase
    return addr;
  endfunction

  function automatic logic [7:0] store_mask_choice();
    if (chance(40))
      return 8'hff;
    return random_mask();
  endfunction

  // Pick a load address, mask and age, aimed at held stores as the settings ask
  function automatic void choose_load(output logic [43:3] addr, output logic [7:0] mask, output logic [9:0] age,
                                      output bit level_two_target);
    int target;
    int older_count;
    int recent_count;
    target = -1;
    level_two_target = 1'b0;
    addr = random_address();
    if (focus_valid && chance(focus_percent)) begin
      addr = focus_addr;
    end else begin
      older_count = drain_order.size() - (watermark_low() + 4);
      recent_count = drain_order.size() < 8 ? drain_order.size() : 8;
      if (older_count > 0 && chance(load_level_two_percent)) begin
        target = drain_order[random_below(older_count)];
        level_two_target = 1'b1;
      end else if (recent_count > 0 && chance(load_recent_percent)) begin
        target = drain_order[drain_order.size() - 1 - random_below(recent_count)];
      end else if (pool_size > 0 && chance(load_pool_percent)) begin
        addr = pool_addr[random_below(pool_size)];
      end
    end
    if (target >= 0)
      addr = store_addr[target];
    mask = random_mask();
    if (target >= 0 && chance(load_covering_percent)) begin
      mask = store_mask[target] & random_mask();
      if (mask == 0)
        mask = store_mask[target];
    end
    age = next_age + 10'(random_below(load_age_spread + 1));
    if (target >= 0 && store_commit_edge[target] < 0 && chance(load_inside_percent))
      age = store_age[target] + 10'(random_below(2));
  endfunction

  function automatic void record_load(int pipe, int edge_number, logic [43:3] addr, logic [7:0] mask,
                                      logic [9:0] age, bit level_two_target);
    int slot;
    slot = edge_number % LOAD_SLOTS;
    load_record_valid[pipe][slot] = 1'b1;
    load_record_edge[pipe][slot] = edge_number;
    load_record_addr[pipe][slot] = addr;
    load_record_mask[pipe][slot] = mask;
    load_record_age[pipe][slot] = age;
    load_record_undefined[pipe][slot] = 1'b0;
    load_record_targets_level_two[pipe][slot] = level_two_target;
    load_record_status[pipe][slot] = -1;
    load_record_youngest[pipe][slot] = -1;
    load_record_level_two_status[pipe][slot] = -1;
    loads_issued++;
    if (level_two_target)
      loads_level_two_targeted++;
    if (measure_active && level_two_target)
      measure_loads_level_two++;
  endfunction

  function automatic void drive_loads(int edge_number);
    logic [43:3] addr;
    logic [7:0] mask;
    logic [9:0] age;
    bit level_two_target;
    bit go;
    logic [63:0] word;
    for (int pipe = 0; pipe < 2; pipe++) begin
      load_record_valid[pipe][edge_number % LOAD_SLOTS] = 1'b0;
      go = 1'b0;
      level_two_target = 1'b0;
      addr = random_address();
      mask = random_mask();
      word = random_word();
      age = word[9:0];
      if (directed_load_valid[pipe]) begin
        go = 1'b1;
        addr = directed_load_addr[pipe];
        mask = directed_load_mask[pipe];
        age = directed_load_age[pipe];
        directed_load_valid[pipe] = 1'b0;
      end else if (load_rate > 0 && chance(load_rate)) begin
        go = 1'b1;
        choose_load(addr, mask, age, level_two_target);
      end
      load_valid[pipe] = go;
      load_addr[pipe] = addr;
      load_mask[pipe] = mask;
      load_age[pipe] = age;
      if (go)
        record_load(pipe, edge_number, addr, mask, age, level_two_target);
    end
  endfunction

  function automatic void drive_data(int edge_number);
    int index;
    int id;
    logic [63:0] word;
    index = -1;
    if (directed_data_id >= 0) begin
      for (int position = 0; position < data_pending.size(); position++)
        if (data_pending[position] == directed_data_id)
          index = position;
      directed_data_id = -1;
    end else if (data_pending.size() > 0) begin
      if (data_mode == DATA_IMMEDIATE)
        index = 0;
      else if (data_mode == DATA_RANDOM && chance(data_rate))
        index = random_below(data_pending.size());
    end
    if (index < 0) begin
      word = random_word();
      sd_valid = 1'b0;
      sd_age = word[9:0];
      sd_data = random_word();
      return;
    end
    id = data_pending[index];
    sd_valid = 1'b1;
    sd_age = store_age[id];
    sd_data = store_data[id];
    if (sd_ready === 1'b1) begin
      store_sd_edge[id] = edge_number;
      data_pending.delete(index);
    end
  endfunction

  function automatic void accept_store(int edge_number);
    int id;
    id = next_store_number % SLOTS;
    next_store_number++;
    store_age[id] = next_age;
    store_addr[id] = presented_addr;
    store_mask[id] = presented_mask;
    store_data[id] = presented_data;
    store_st_edge[id] = edge_number;
    store_sd_edge[id] = -1;
    store_commit_edge[id] = -1;
    store_squash_edge[id] = -1;
    store_drain_edge[id] = -1;
    held.push_back(id);
    drain_order.push_back(id);
    uncommitted.push_back(id);
    data_pending.push_back(id);
    next_age = next_age + 1;
    store_presented = 1'b0;
    stores_accepted++;
    last_accept_edge = edge_number;
    last_accept_id = id;
    accepted_now = 1'b1;
  endfunction

  function automatic void drive_store(int edge_number);
    accepted_now = 1'b0;
    if (!store_presented && (directed_store_valid || (store_rate > 0 && chance(store_rate)))) begin
      store_presented = 1'b1;
      if (directed_store_valid) begin
        presented_addr = directed_store_addr;
        presented_mask = directed_store_mask;
        directed_store_valid = 1'b0;
      end else begin
        presented_addr = next_store_address();
        presented_mask = store_mask_choice();
      end
      presented_data = random_word();
    end
    st_valid = store_presented;
    st_age = next_age;
    st_addr = store_presented ? presented_addr : random_address();
    st_mask = store_presented ? presented_mask : random_mask();
    if (store_presented && st_ready === 1'b1)
      accept_store(edge_number);
  endfunction

  // Commit the oldest count stores at edge_number
  function automatic void commit_stores(int edge_number, int count);
    int id;
    for (int index = 0; index < count; index++) begin
      id = uncommitted.pop_front();
      store_commit_edge[id] = edge_number;
      retire_age = store_age[id];
    end
    rob_retire_valid = 1'b1;
    rob_retire_age = retire_age;
    last_retire_edge = edge_number;
  endfunction

  function automatic int retire_eligible(int edge_number);
    int count;
    int id;
    count = 0;
    foreach (uncommitted[index]) begin
      id = uncommitted[index];
      if (store_st_edge[id] > edge_number - 1)
        break;
      if (retire_needs_data && store_sd_edge[id] < 0)
        break;
      count++;
    end
    return count;
  endfunction

  function automatic void drive_retire(int edge_number);
    int eligible;
    int count;
    logic [63:0] word;
    word = random_word();
    rob_retire_valid = 1'b0;
    rob_retire_age = word[9:0];
    eligible = retire_eligible(edge_number);
    count = 0;
    if (directed_retire_count >= 0) begin
      count = directed_retire_count;
      directed_retire_count = -1;
    end else if (retire_mode == RETIRE_LAG) begin
      count = uncommitted.size() - retire_lag;
      if (count > retire_burst)
        count = retire_burst;
    end else if (retire_mode == RETIRE_RANDOM) begin
      if (chance(retire_rate))
        count = 1 + random_below(retire_burst);
    end else if (retire_mode == RETIRE_ALL) begin
      count = eligible;
    end
    if (count > eligible)
      count = eligible;
    if (count > 0)
      commit_stores(edge_number, count);
  endfunction

  // Remove every uncommitted store from position keep onwards
  function automatic void apply_squash(int edge_number, int keep);
    int squashed_now;
    logic [9:0] squash_age;
    logic [9:0] distance;
    int id;
    int slot;
    squash_age = keep < uncommitted.size() ? store_age[uncommitted[keep]] : next_age;
    squashed_now = 0;
    while (uncommitted.size() > keep) begin
      squashed_now++;
      id = uncommitted.pop_back();
      store_squash_edge[id] = edge_number;
      remove_from(drain_order, id);
      remove_from(data_pending, id);
      stores_squashed++;
    end
    next_age = squash_age;
    store_presented = 1'b0;
    last_squash_size = squashed_now;
    rob_squash_valid = 1'b1;
    rob_squash_age = squash_age;
    last_squash_edge = edge_number;

    // The core squashes loads after the squash point, so their answers are free
    for (int pipe = 0; pipe < 2; pipe++)
      for (int back = 0; back <= 6; back++) begin
        slot = (edge_number - back) % LOAD_SLOTS;
        if (!load_record_valid[pipe][slot] || load_record_edge[pipe][slot] != edge_number - back)
          continue;
        distance = load_record_age[pipe][slot] - squash_age;
        if (distance >= 10'd1 && distance <= 10'd511)
          load_record_undefined[pipe][slot] = 1'b1;
      end
  endfunction

  function automatic void drive_squash(int edge_number);
    logic [63:0] word;
    int keep;
    word = random_word();
    rob_squash_valid = 1'b0;
    rob_squash_age = word[9:0];
    if (squash_on_accept) begin
      if (accepted_now) begin
        squash_on_accept = 1'b0;
        apply_squash(edge_number, uncommitted.size() - 1);
      end
      return;
    end
    if (directed_squash_valid) begin
      directed_squash_valid = 1'b0;
      keep = directed_squash_keep;
      if (keep > uncommitted.size())
        keep = uncommitted.size();
      apply_squash(edge_number, keep);
      return;
    end
    if (squash_per_mille > 0 && random_below(1000) < squash_per_mille)
      apply_squash(edge_number, random_below(uncommitted.size() + 1));
  endfunction

  // A squash walk frees one level-two way a cycle, and the drain may wait for it
  function automatic int squash_walk_bound(int edge_number);
    if (edge_number - last_squash_edge > last_squash_size + 64)
      return 0;
    return last_squash_size + 8;
  endfunction

  function automatic bit drain_head_ready(int edge_number);
    int head;
    if (drain_order.size() == 0)
      return 1'b0;
    head = drain_order[0];
    return store_commit_edge[head] >= 0 && store_commit_edge[head] <= edge_number - 3
           && store_sd_edge[head] >= 0 && store_sd_edge[head] <= edge_number - 3;
  endfunction

  function automatic void drive_drain(int edge_number);
    bit taken;
    int id;
    case (drain_mode)
      DRAIN_ALWAYS: dc_ready = 1'b1;
      DRAIN_TOGGLE: dc_ready = edge_number[0];
      DRAIN_RANDOM: dc_ready = chance(drain_rate);
      DRAIN_PATTERN: dc_ready = drain_pattern[(edge_number - drain_pattern_origin) % drain_pattern_length];
      default: dc_ready = 1'b0;
    endcase
    taken = dc_valid === 1'b1 && dc_ready;
    dc_previous_taken = taken;
    if (taken && drain_order.size() > 0) begin
      id = drain_order.pop_front();
      store_drain_edge[id] = edge_number;
      stores_drained++;
      last_drain_edge = edge_number;
      if (measure_active)
        measure_stores++;
    end

    // Committed stores with data must keep leaving while the cache takes them
    if (taken || !drain_head_ready(edge_number)) begin
      if (drain_stall_cycles > 64 && !drain_stall_reported)
        $display("  note: drain waited %0d cycles during a squash walk", drain_stall_cycles);
      drain_stall_cycles = 0;
      drain_stall_reported = 1'b0;
    end else if (dc_ready) begin
      drain_stall_cycles++;
      if (drain_stall_cycles > longest_drain_wait)
        longest_drain_wait = drain_stall_cycles;
      if (drain_stall_cycles >= 64 + squash_walk_bound(edge_number) && !drain_stall_reported) begin
        drain_stall_reported = 1'b1;
        fail($sformatf("drain stalled %0d cycles with dc_ready 1: %s", drain_stall_cycles,
                       store_text(drain_order[0])));
      end
    end
  endfunction

  // Drive a reset edge. The queue ignores every input there but dc_ready, which can still take the
  // store shown after R at the first reset edge.
  function automatic void drive_reset_edge(int edge_number);
    logic [63:0] word;
    word = random_word();
    if (reset_acted && !is_reset_edge(edge_number - 1))
      drive_drain(edge_number);
    else
      dc_ready = word[44];
    last_reset_edge = edge_number;

    // Empty the queue as the reset does
    held.delete();
    drain_order.delete();
    uncommitted.delete();
    data_pending.delete();
    store_presented = 1'b0;
    next_age = '0;
    retire_age = '0;
    level_two_possible = 1'b0;
    drain_stall_cycles = 0;
    dc_previous_valid = 1'b0;
    for (int pipe = 0; pipe < 2; pipe++)
      for (int slot = 0; slot < LOAD_SLOTS; slot++)
        load_record_valid[pipe][slot] = 1'b0;
    for (int slot = 0; slot < LOAD_SLOTS; slot++)
      drain_busy_at[slot] = 1'b0;
    if (depth_known) begin
      watermark_known = 1'b1;
      watermark_value = watermark_reset_value();
    end
    watermark_uncertain = 1'b0;

    // Drive random values, which the queue must ignore
    load_valid = word[1:0];
    load_addr[0] = random_address();
    load_addr[1] = random_address();
    load_mask[0] = random_mask();
    load_mask[1] = random_mask();
    load_age[0] = word[11:2];
    load_age[1] = word[21:12];
    st_valid = word[22];
    st_addr = random_address();
    st_mask = random_mask();
    st_age = word[32:23];
    sd_valid = word[33];
    sd_age = word[43:34];
    sd_data = random_word();
    rob_retire_valid = word[45];
    rob_retire_age = word[55:46];
    rob_squash_valid = word[56];
    rob_squash_age = {word[63:57], word[2:0]};
  endfunction

  // Drive inputs for edge edge_count + 1
  function automatic void drive_inputs();
    int edge_number;
    edge_number = edge_count + 1;
    rst_n = !core_reset_request;
    reset_low_at[edge_number % LOAD_SLOTS] = core_reset_request;

    // Note R, the first edge that samples rst_n low, which still runs normally
    if (core_reset_request && !core_in_reset) begin
      core_in_reset = 1'b1;
      core_reset_start_time = $realtime + period_ns / 2.0;
      watermark_before_reset_known = watermark_known;
      watermark_before_reset = watermark_value;
      watermark_before_alternative = watermark_uncertain ? watermark_alternative : watermark_value;
    end
    if (is_reset_edge(edge_number)) begin
      drive_reset_edge(edge_number);
      return;
    end

    // Leave reset at E + 1, the first edge that registers loads and rob inputs again
    if (core_in_reset && !core_reset_request) begin
      core_in_reset = 1'b0;
      core_reset_end_time = $realtime + period_ns / 2.0;
    end
    drive_loads(edge_number);
    drive_data(edge_number);
    drive_store(edge_number);
    if (retire_with_squash) begin
      retire_with_squash = 1'b0;
      directed_retire_count = 1000;
      drive_retire(edge_number);
      directed_squash_valid = 1'b1;
      directed_squash_keep = 1;
      drive_squash(edge_number);
    end else begin
      drive_retire(edge_number);
      drive_squash(edge_number);
    end
    drive_drain(edge_number);
    prune_records(edge_number);
    update_level_two(edge_number);
  endfunction
