// Store queue scoreboard

  int edge_count = 0;
  event cycle_done;

  // Store records, indexed by store number modulo SLOTS
  logic [9:0] store_age [SLOTS];
  logic [43:3] store_addr [SLOTS];
  logic [7:0] store_mask [SLOTS];
  logic [63:0] store_data [SLOTS];
  int store_st_edge [SLOTS];
  int store_sd_edge [SLOTS];
  int store_commit_edge [SLOTS];
  int store_squash_edge [SLOTS];
  int store_drain_edge [SLOTS];
  int next_store_number = 0;

  // Store lists in acceptance order
  int held [$];
  int drain_order [$];
  int uncommitted [$];
  int data_pending [$];

  // Load records per pipe, indexed by registering edge modulo LOAD_SLOTS
  bit load_record_valid [2][LOAD_SLOTS] = '{default: '{default: 1'b0}};
  int load_record_edge [2][LOAD_SLOTS] = '{default: '{default: -100}};
  logic [9:0] load_record_age [2][LOAD_SLOTS];
  logic [43:3] load_record_addr [2][LOAD_SLOTS];
  logic [7:0] load_record_mask [2][LOAD_SLOTS];
  bit load_record_undefined [2][LOAD_SLOTS];
  bit load_record_targets_level_two [2][LOAD_SLOTS];
  int load_record_status [2][LOAD_SLOTS] = '{default: '{default: -1}};
  int load_record_youngest [2][LOAD_SLOTS];
  int load_record_level_two_status [2][LOAD_SLOTS] = '{default: '{default: -1}};

  // Reset history. rst_n is registered at the port, so the clk domain is reset at the edge after
  // one that samples it low (a reset edge).
  bit reset_acted = 1'b0;
  bit core_in_reset = 1'b1;
  int last_reset_edge = 0;
  bit reset_low_at [LOAD_SLOTS] = '{default: 1'b1};
  realtime core_reset_start_time = 0.0;
  realtime core_reset_end_time = 0.0;

  // Level-two state seen from outside
  bit level_two_possible = 1'b0;
  int last_squash_edge = -1000;
  bit drain_busy_at [LOAD_SLOTS] = '{default: 1'b0};

  // Drain output history
  bit dc_previous_valid = 1'b0;
  bit dc_previous_taken = 1'b0;
  logic [43:3] dc_previous_addr = '0;
  logic [7:0] dc_previous_mask = '0;
  logic [63:0] dc_previous_data = '0;
  int drain_stall_cycles = 0;

  // Register model shared with the clk domain
  bit depth_known = 1'b0;
  int depth_value = 24;
  bit watermark_known = 1'b0;
  int watermark_value = 0;
  bit watermark_uncertain = 1'b0;
  int watermark_alternative = 0;
  bit watermark_write_outstanding = 1'b0;
  int watermark_write_value = 0;
  bit watermark_before_reset_known = 1'b0;
  int watermark_before_reset = 0;
  int watermark_before_alternative = 0;
  int reg_acks_across_reset = 0;

  // Statistics
  int stores_accepted = 0;
  int stores_drained = 0;
  int stores_squashed = 0;
  int loads_issued = 0;
  int loads_level_two_targeted = 0;
  int level_one_answers [4] = '{default: 0};
  int level_two_answers [4] = '{default: 0};
  bit measure_active = 1'b0;
  int measure_stores = 0;
  int measure_answers = 0;
  int measure_probes = 0;
  int measure_loads_level_two = 0;
  int measure_cycles = 0;
  int case_errors = 0;
  int case_stores = 0;
  int case_drained = 0;
  int case_loads = 0;

  function automatic bit is_reset_edge(int edge_number);
    return edge_number >= 2 && reset_low_at[(edge_number - 1) % LOAD_SLOTS];
  endfunction

  function automatic int depth_low();
    return depth_known ? depth_value : 16;
  endfunction

  function automatic int depth_high();
    return depth_known ? depth_value : 32;
  endfunction

  function automatic int watermark_reset_value();
    return (2 * depth_value) / 3;
  endfunction

  // Return the lowest WATERMARK that may be in effect
  function automatic int watermark_low();
    int value;
    if (!watermark_known)
      return 0;
    value = watermark_value;
    if (watermark_uncertain && watermark_alternative < value)
      value = watermark_alternative;
    if (watermark_write_outstanding && watermark_write_value < value)
      value = watermark_write_value;
    return value;
  endfunction

  function automatic bit is_older(logic [9:0] store_age_value, logic [9:0] load_age_value);
    logic [9:0] distance;
    distance = load_age_value - store_age_value;
    return distance >= 10'd1 && distance <= 10'd511;
  endfunction

  function automatic string status_name(int status);
    case (status)
      0: return "MISS";
      1: return "HIT";
      2: return "REPLAY";
      3: return "PROBE";
      default: return "NONE";
    endcase
  endfunction

  // Filter indices of the two counter tables. Field bit k of A(11:17) is address bit 17 - k.
  function automatic logic [6:0] filter_field(logic [43:3] addr);
    logic [6:0] field;
    for (int k = 0; k < 7; k++)
      field[k] = addr[17 - k];
    return field;
  endfunction

  function automatic logic [6:0] filter_index_zero(logic [43:3] addr);
    return addr[10:4] ^ (filter_field(addr) & 7'h55);
  endfunction

  function automatic logic [6:0] filter_index_one(logic [43:3] addr);
    return addr[10:4] ^ (filter_field(addr) & 7'h2a);
  endfunction

  // Tell whether both counters of a load may be nonzero. A squash walk frees its ways within 300 cycles.
  function automatic bit filter_may_hit(int load_edge, logic [43:3] addr);
    logic [6:0] index_zero;
    logic [6:0] index_one;
    bit hit_zero;
    bit hit_one;
    int id;
    index_zero = filter_index_zero(addr);
    index_one = filter_index_one(addr);
    hit_zero = 1'b0;
    hit_one = 1'b0;
    foreach (held[index]) begin
      id = held[index];
      if (store_st_edge[id] > load_edge - 1)
        continue;
      if (store_drain_edge[id] >= 0 && store_drain_edge[id] < load_edge - 8)
        continue;
      if (store_squash_edge[id] >= 0 && store_squash_edge[id] < load_edge - 300)
        continue;
      if (filter_index_zero(store_addr[id]) == index_zero)
        hit_zero = 1'b1;
      if (filter_index_one(store_addr[id]) == index_one)
        hit_one = 1'b1;
    end
    return hit_zero && hit_one;
  endfunction

  function automatic bit store_has_data_for(int id, int load_edge);
    return store_sd_edge[id] >= 0 && store_sd_edge[id] <= load_edge - 1;
  endfunction

  function automatic bit store_covers(int id, logic [7:0] mask);
    return (store_mask[id] & mask) == mask;
  endfunction

  // Find the youngest older overlapping store that a load registered at load_edge sees
  function automatic int youngest_older_store(int load_edge, logic [9:0] age, logic [43:3] addr, logic [7:0] mask);
    int id;
    for (int index = held.size() - 1; index >= 0; index--) begin
      id = held[index];
      if (store_st_edge[id] > load_edge - 1)
        continue;
      if (store_squash_edge[id] >= 0 && store_squash_edge[id] <= load_edge - 1)
        continue;
      // Every level frees a drained store four edges after its handshake, so eight is safe
      if (store_drain_edge[id] >= 0 && store_drain_edge[id] < load_edge - 8)
        continue;
      if (!is_older(store_age[id], age))
        continue;
      if (store_addr[id] != addr || (store_mask[id] & mask) == 0)
        continue;
      return id;
    end
    return -1;
  endfunction

  function automatic string load_text(int pipe, int slot);
    return $sformatf("pipe %0d load@%0d age %0d addr %h mask %h", pipe, load_record_edge[pipe][slot],
                     load_record_age[pipe][slot], load_record_addr[pipe][slot], load_record_mask[pipe][slot]);
  endfunction

  function automatic string store_text(int id);
    if (id < 0)
      return "no older overlapping store";
    return $sformatf("store age %0d addr %h mask %h data %h st@%0d sd@%0d commit@%0d drain@%0d", store_age[id],
                     store_addr[id], store_mask[id], store_data[id], store_st_edge[id], store_sd_edge[id],
                     store_commit_edge[id], store_drain_edge[id]);
  endfunction

  // Decide whether a level-two REPLAY can come from a lost bank read
  function automatic bit bank_contention(int pipe, int slot);
    int load_edge;
    bit bank;
    bit busy;
    bit outranked;
    int other_slot;
    load_edge = load_record_edge[pipe][slot];
    bank = load_record_addr[pipe][slot][3];
    busy = 1'b0;
    outranked = 1'b0;
    for (int edge_number = load_edge - 1; edge_number <= load_edge + 4; edge_number++)
      if (drain_busy_at[edge_number % LOAD_SLOTS])
        busy = 1'b1;
    for (int other = 0; other < 2; other++) begin
      for (int edge_number = load_edge - 1; edge_number <= load_edge + 1; edge_number++) begin
        other_slot = edge_number % LOAD_SLOTS;
        if (other == pipe && edge_number == load_edge)
          continue;
        if (!load_record_valid[other][other_slot] || load_record_edge[other][other_slot] != edge_number)
          continue;
        if (load_record_status[other][other_slot] != 3 || load_record_addr[other][other_slot][3] != bank)
          continue;
        busy = 1'b1;
        // The oldest probe wins its first read unless the drain takes the bank
        if (edge_number <= load_edge && !is_older(load_record_age[pipe][slot], load_record_age[other][other_slot]))
          outranked = 1'b1;
      end
    end
    if (!outranked) begin
      for (int edge_number = load_edge - 1; edge_number <= load_edge + 4; edge_number++)
        if (drain_busy_at[edge_number % LOAD_SLOTS])
          outranked = 1'b1;
    end
    return busy && outranked;
  endfunction

  // Check a level-one answer
  function automatic void check_level_one(int pipe, int slot);
    logic [1:0] status;
    logic [63:0] data;
    int youngest;
    int load_edge;
    bit held_for_sure;
    bit allowed;
    bit probe_allowed;
    string expected;
    status = fw_status[pipe];
    data = fw_data[pipe];
    load_edge = load_record_edge[pipe][slot];
    load_record_status[pipe][slot] = int'(status);
    level_one_answers[status]++;
    if (measure_active) begin
      measure_answers++;
      if (status == PROBE)
        measure_probes++;
    end
    if (status != HIT && data != 0)
      fail($sformatf("fw%0d_data %h with status %s", pipe, data, status_name(status)));
    youngest = youngest_older_store(load_edge, load_record_age[pipe][slot], load_record_addr[pipe][slot],
                                    load_record_mask[pipe][slot]);
    load_record_youngest[pipe][slot] = youngest;
    if (load_record_undefined[pipe][slot])
      return;
    probe_allowed = level_two_possible && filter_may_hit(load_edge, load_record_addr[pipe][slot]);
    allowed = status == PROBE && probe_allowed;
    if (youngest < 0) begin
      expected = probe_allowed ? "MISS or PROBE" : "MISS (filter counters zero)";
      if (status == MISS)
        allowed = 1'b1;
    end else begin
      held_for_sure = store_drain_edge[youngest] < 0 || store_drain_edge[youngest] >= load_edge;
      if (!store_has_data_for(youngest, load_edge)) begin
        expected = "REPLAY (store has no data)";
        allowed = status == REPLAY;
      end else if (store_covers(youngest, load_record_mask[pipe][slot])) begin
        expected = $sformatf("HIT with %h", store_data[youngest]);
        if (status == HIT && data == store_data[youngest])
          allowed = 1'b1;
      end else begin
        expected = "REPLAY (store does not cover)";
        if (status == REPLAY)
          allowed = 1'b1;
      end
      if (!held_for_sure && status == MISS)
        allowed = 1'b1;
    end
    if (!allowed)
      fail($sformatf("level-one %s data %h, expected %s: %s; %s", status_name(status), data, expected,
                     load_text(pipe, slot), store_text(youngest)));
  endfunction

  // Check a level-two answer
  function automatic void check_level_two(int pipe, int slot);
    logic [1:0] status;
    logic [63:0] data;
    int youngest;
    int load_edge;
    bit held_for_sure;
    bit allowed;
    bit contention;
    string expected;
    status = fw_l2_status[pipe];
    data = fw_l2_data[pipe];
    load_edge = load_record_edge[pipe][slot];
    level_two_answers[status]++;
    load_record_level_two_status[pipe][slot] = int'(status);
    if (status == 2'd3)
      fail($sformatf("fw%0d_l2_status 3: %s", pipe, load_text(pipe, slot)));
    if (status != HIT && data != 0)
      fail($sformatf("fw%0d_l2_data %h with status %s", pipe, data, status_name(status)));
    if (load_record_undefined[pipe][slot])
      return;
    youngest = load_record_youngest[pipe][slot];
    contention = bank_contention(pipe, slot);
    allowed = status == REPLAY && contention;
    if (youngest < 0) begin
      expected = "MISS";
      if (status == MISS)
        allowed = 1'b1;
    end else begin
      held_for_sure = store_drain_edge[youngest] < 0 || store_drain_edge[youngest] >= load_edge;
      if (store_covers(youngest, load_record_mask[pipe][slot])) begin
        expected = $sformatf("HIT with %h", store_data[youngest]);
        if (status == HIT && data == store_data[youngest])
          allowed = 1'b1;
      end else begin
        expected = "REPLAY (store does not cover)";
        if (status == REPLAY)
          allowed = 1'b1;
      end
      if (!held_for_sure && status == MISS)
        allowed = 1'b1;
    end
    if (!allowed)
      fail($sformatf("level-two %s data %h, expected %s%s: %s; %s", status_name(status), data, expected,
                     contention ? " or REPLAY" : "", load_text(pipe, slot), store_text(youngest)));
  endfunction

  function automatic bit clk_outputs_zero();
    return fw_valid == 0 && fw_status[0] == 0 && fw_status[1] == 0 && fw_data[0] == 0 && fw_data[1] == 0
           && fw_wait == 0 && fw_wait_index[0] == 0 && fw_wait_index[1] == 0 && fw_l2_valid == 0
           && fw_l2_status[0] == 0 && fw_l2_status[1] == 0 && fw_l2_data[0] == 0 && fw_l2_data[1] == 0
           && st_ready == 0 && sd_ready == 0 && dc_valid == 0 && dc_addr == 0 && dc_mask == 0 && dc_data == 0;
  endfunction

  // Count stores that may still occupy an entry after edge_number
  function automatic int live_stores_upper(int edge_number);
    int count;
    int id;
    count = 0;
    foreach (held[index]) begin
      id = held[index];
      if (store_st_edge[id] > edge_number)
        continue;
      if (store_squash_edge[id] >= 0 && store_squash_edge[id] < edge_number - 3)
        continue;
      if (store_drain_edge[id] >= 0 && store_drain_edge[id] < edge_number - 8)
        continue;
      count++;
    end
    return count;
  endfunction

  // Check every clk-domain output after edge edge_count
  function automatic void check_outputs();
    int edge_number;
    int slot;
    int head;
    edge_number = edge_count;
    if (is_reset_edge(edge_number)) begin
      reset_acted = 1'b1;
      if (!clk_outputs_zero())
        fail($sformatf("outputs not 0 after reset edge %0d (fw_valid %b fw_l2_valid %b st_ready %b sd_ready %b dc_valid %b)",
                       edge_number, fw_valid, fw_l2_valid, st_ready, sd_ready, dc_valid));
      dc_previous_valid = 1'b0;
      return;
    end
    if (!reset_acted)
      return;
    if (measure_active)
      measure_cycles++;

    // Ready outputs, with three entries of slack for the registered st_ready and the port register
    if (sd_ready !== 1'b1)
      fail("sd_ready not 1 out of reset");
    if (st_ready !== 1'b1 && live_stores_upper(edge_number) + 3 <= depth_low())
      fail($sformatf("st_ready 0 with %0d stores held and depth %0d", live_stores_upper(edge_number), depth_low()));

    // Tied pins of stepping A0
    if (fw_wait != 0 || fw_wait_index[0] != 0 || fw_wait_index[1] != 0)
      fail("fw_wait or fw_wait_index not 0");

    // Load answers
    for (int pipe = 0; pipe < 2; pipe++) begin
      slot = (edge_number - 1) % LOAD_SLOTS;
      if (load_record_valid[pipe][slot] && load_record_edge[pipe][slot] == edge_number - 1) begin
        if (fw_valid[pipe] !== 1'b1)
          fail($sformatf("no level-one answer for %s", load_text(pipe, slot)));
        else
          check_level_one(pipe, slot);
      end else begin
        if (fw_valid[pipe] !== 1'b0)
          fail($sformatf("fw%0d_valid without a load", pipe));
        if (fw_data[pipe] != 0)
          fail($sformatf("fw%0d_data not 0 without valid", pipe));
      end
      slot = (edge_number - 5) % LOAD_SLOTS;
      if (load_record_valid[pipe][slot] && load_record_edge[pipe][slot] == edge_number - 5
          && load_record_status[pipe][slot] == 3 && last_reset_edge < edge_number - 5) begin
        if (fw_l2_valid[pipe] !== 1'b1)
          fail($sformatf("no level-two answer for %s", load_text(pipe, slot)));
        else
          check_level_two(pipe, slot);
      end else begin
        if (fw_l2_valid[pipe] !== 1'b0)
          fail($sformatf("fw%0d_l2_valid without a probing load", pipe));
        if (fw_l2_data[pipe] != 0)
          fail($sformatf("fw%0d_l2_data not 0 without valid", pipe));
      end
    end

    // Drain output
    if (dc_valid !== 1'b1) begin
      if (dc_addr != 0 || dc_mask != 0 || dc_data != 0)
        fail("dc payload not 0 without dc_valid");
      dc_previous_valid = 1'b0;
    end else begin
      if (dc_previous_valid && !dc_previous_taken
          && (dc_addr != dc_previous_addr || dc_mask != dc_previous_mask || dc_data != dc_previous_data))
        fail("dc payload changed while waiting for dc_ready");
      if (drain_order.size() == 0) begin
        fail($sformatf("dc_valid with no committed store (addr %h mask %h data %h)", dc_addr, dc_mask, dc_data));
      end else begin
        head = drain_order[0];
        if (dc_addr != store_addr[head] || dc_mask != store_mask[head] || dc_data != store_data[head])
          fail($sformatf("drain out of order: addr %h mask %h data %h, expected %s", dc_addr, dc_mask, dc_data,
                         store_text(head)));
        else if (store_commit_edge[head] < 0 || store_commit_edge[head] > edge_number - 1)
          fail($sformatf("drain of an uncommitted store: %s", store_text(head)));
        else if (store_sd_edge[head] < 0 || store_sd_edge[head] > edge_number - 1)
          fail($sformatf("drain of a store without data: %s", store_text(head)));
      end
      dc_previous_valid = 1'b1;
      dc_previous_addr = dc_addr;
      dc_previous_mask = dc_mask;
      dc_previous_data = dc_data;
    end
  endfunction

  // Drop records that no load can reach any more
  function automatic void prune_records(int edge_number);
    int kept [$];
    int id;
    foreach (held[index]) begin
      id = held[index];
      if (store_drain_edge[id] >= 0 && store_drain_edge[id] < edge_number - 24)
        continue;
      if (store_squash_edge[id] >= 0 && store_squash_edge[id] < edge_number - 320)
        continue;
      kept.push_back(id);
    end
    held = kept;
  endfunction

  // Track whether level two and the filter may hold anything
  function automatic void update_level_two(int edge_number);
    int live;
    bit recent_drain;
    live = live_stores_upper(edge_number);
    if (live > watermark_low())
      level_two_possible = 1'b1;
    recent_drain = 1'b0;
    foreach (held[index])
      if (store_drain_edge[held[index]] >= edge_number - 8)
        recent_drain = 1'b1;
    if (level_two_possible && live == 0 && !recent_drain && edge_number - last_squash_edge > 300)
      level_two_possible = 1'b0;
    drain_busy_at[edge_number % LOAD_SLOTS] = drain_order.size() > 0 && store_commit_edge[drain_order[0]] >= 0;

    // Stores without data and stores while level two is empty must fit in level one
    if (data_pending.size() > depth_high())
      fail($sformatf("%0d stores accepted without data, level one holds %0d", data_pending.size(), depth_high()));
    if (!level_two_possible && drain_order.size() > depth_high())
      fail($sformatf("%0d stores accepted with level two unused, level one holds %0d", drain_order.size(),
                     depth_high()));
  endfunction

  function automatic void remove_from(ref int list [$], input int id);
    for (int index = 0; index < list.size(); index++)
      if (list[index] == id) begin
        list.delete(index);
        return;
      end
  endfunction
