Stepping B0 testbench: the wait pins checked by stepping (+stepping=B0), and the directed wait cases.

diff --git a/tb/sq_tb_cases.svh b/tb/sq_tb_cases.svh
index 95cc06e..60f45dc 100644
--- a/tb/sq_tb_cases.svh
+++ b/tb/sq_tb_cases.svh
@@ -111,6 +111,30 @@
     directed_load_valid[pipe] = 1'b1;
   endtask
 
+  // Issue a load and note the level-one answer that the case expects. A case runs between the drive
+  // for edge edge_count + 1 and the next one, so the load is registered at edge_count + 2.
+  task automatic expect_load(int pipe, logic [43:3] addr, logic [7:0] mask, logic [9:0] age, logic [1:0] status,
+                             int data_id, int wait_id, string what);
+    expected_answer_t expected;
+    issue_load(pipe, addr, mask, age);
+    expected.load_edge = edge_count + 2;
+    expected.pipe = pipe;
+    expected.status = status;
+    expected.data_id = data_id;
+    expected.wait_id = wait_id;
+    expected.what = what;
+    expected_answers.push_back(expected);
+  endtask
+
+  // Let the last expected answers arrive
+  task automatic finish_expected();
+    wait_cycles(3);
+    if (expected_answers.size() != 0)
+      fail($sformatf("%0d expected answers never came, the first for the load at edge %0d", expected_answers.size(),
+                     expected_answers[0].load_edge));
+    expected_answers.delete();
+  endtask
+
   task automatic squash_keep(int keep);
     directed_squash_keep = keep;
     directed_squash_valid = 1'b1;
@@ -148,6 +172,8 @@
     watermark_value = watermark_reset_value();
     reg_access(1'b0, 4'd0, 8'd0, rdata);
     $display("reset done: DEPTH %0d, WATERMARK %0d", depth_value, rdata);
+    if (stepping_b0 && depth_value != 16 && depth_value != 32)
+      fail($sformatf("stepping B0 is defined at depths 16 and 32, not at %0d", depth_value));
   endtask
 
   // Make a load address with a given field A(11:17) and given bits 10:4
@@ -896,6 +922,90 @@
     quiesce();
     filter_cross_sweep();
     case_end("squash_random");
+    test_wait_after_squash();
+  endtask
+
+  // Stores allocated after a squash wait in the entry given by their age
+  task automatic test_wait_after_squash();
+    logic [43:3] addrs [32];
+    logic [43:3] place [2];
+    int ids [32];
+    int waiting [2];
+    int count;
+    int watermark;
+    watermark = watermark_value;
+
+    // A squash that reaches level two empties level one
+    case_start("wait_after_squash_level_two");
+    quiesce();
+    wait_level_two_empty();
+    write_watermark(depth_value / 2);
+    for (int round = 0; round < 3; round++) begin
+      count = depth_value / 2 + 4;
+      data_mode = DATA_IMMEDIATE;
+      for (int index = 0; index < count; index++) begin
+        addrs[index] = random_address();
+        store_one(addrs[index], 8'hff, ids[index]);
+      end
+      wait_cycles(16);
+
+      // The four oldest have spilled, so the squash at the second reaches level two
+      expect_load(0, addrs[1], 8'hff, next_age, PROBE, -1, -1, "spilled store");
+      expect_load(1, addrs[4], 8'hff, next_age, HIT, ids[4], -1, "oldest store in level one");
+      @(cycle_done);
+      wait_cycles(2);
+      data_mode = DATA_WITHHOLD;
+      squash_keep(1);
+      for (int index = 0; index < 2; index++) begin
+        place[index] = random_address();
+        store_one(place[index], index == 0 ? 8'hff : 8'h0f, waiting[index]);
+      end
+      expect_load(0, place[0], 8'hff, next_age + 10'd1, REPLAY, -1, waiting[0], "first store after the squash");
+      expect_load(1, place[1], 8'h03, next_age, REPLAY, -1, waiting[1], "second store after the squash");
+      @(cycle_done);
+      $display("  round %0d: squash at age %0d with ages %0d to %0d in level two, new stores of ages %0d and %0d wait in entries %0d and %0d",
+               round, store_age[waiting[0]], store_age[ids[0]], store_age[ids[3]], store_age[waiting[0]],
+               store_age[waiting[1]], wait_index_of(waiting[0]), wait_index_of(waiting[1]));
+      finish_expected();
+      quiesce();
+    end
+    write_watermark(watermark);
+    case_end("wait_after_squash_level_two");
+
+    // At WATERMARK 0 every store with data spills, so the squash finds level one empty
+    case_start("wait_after_squash_empty_level_one");
+    write_watermark(0);
+    for (int round = 0; round < 3; round++) begin
+      data_mode = DATA_IMMEDIATE;
+      for (int index = 0; index < 6; index++) begin
+        addrs[index] = random_address();
+        store_one(addrs[index], 8'hff, ids[index]);
+      end
+      wait_cycles(12);
+      expect_load(0, addrs[5], 8'hff, next_age, PROBE, -1, -1, "youngest store spilled");
+      expect_load(1, addrs[3], 8'h0f, next_age, PROBE, -1, -1, "store in level two");
+      @(cycle_done);
+      wait_cycles(2);
+      data_mode = DATA_WITHHOLD;
+      squash_keep(3);
+      store_one(addrs[3], 8'hff, waiting[0]);
+      expect_load(0, addrs[3], 8'hff, next_age + 10'd1, REPLAY, -1, waiting[0], "store after the squash");
+      expect_load(1, addrs[2], 8'hff, next_age, PROBE, -1, -1, "kept store in level two");
+      @(cycle_done);
+
+      // The load at the data handshake waits again, the next sees the data before any spill
+      directed_data_id = waiting[0];
+      expect_load(1, addrs[3], 8'h3c, next_age, REPLAY, -1, waiting[0], "load at the data handshake");
+      @(cycle_done);
+      expect_load(0, addrs[3], 8'hff, next_age, HIT, waiting[0], -1, "load after the data");
+      @(cycle_done);
+      $display("  round %0d: squash at age %0d after ages %0d to %0d spilled, new store waits in entry %0d",
+               round, store_age[waiting[0]], store_age[ids[0]], store_age[ids[5]], wait_index_of(waiting[0]));
+      finish_expected();
+      quiesce();
+    end
+    write_watermark(watermark);
+    case_end("wait_after_squash_empty_level_one");
   endtask
 
   // Fill one level-two set and its level one, then drain, and return the peak number held
@@ -1491,6 +1601,229 @@
     end
     write_watermark(watermark);
     case_end("collision_spill_read_ahead");
+    test_wait_level_one();
+  endtask
+
+  // Pick a load mask inside a store's mask
+  function automatic logic [7:0] mask_inside(int id);
+    logic [7:0] mask;
+    mask = store_mask[id] & random_mask();
+    return mask == 0 ? store_mask[id] : mask;
+  endfunction
+
+  // Wait-on-store answers of level one. Stepping A0 gives the same answers with the wait pins at 0.
+  task automatic test_wait_level_one();
+    logic [43:3] place;
+    logic [43:3] addrs [8];
+    int ids [8];
+    int older_id;
+    int younger_id;
+    int partial_id;
+    int killed_id;
+    int extra_id;
+    int drain_edge;
+
+    // Every entry in turn, and loads that see no store
+    case_start("wait_index");
+    quiesce();
+    wait_level_two_empty();
+    for (int round = 0; round < depth_value / 8; round++) begin
+      data_mode = DATA_WITHHOLD;
+      for (int index = 0; index < 8; index++) begin
+        addrs[index] = random_address();
+        store_one(addrs[index], index == 0 ? 8'hff : store_mask_choice(), ids[index]);
+      end
+      for (int index = 0; index < 8; index++) begin
+        expect_load(0, addrs[index], mask_inside(ids[index]), next_age, REPLAY, -1, ids[index],
+                    "load covered by a store without data");
+        expect_load(1, addrs[index], store_mask[ids[index]], store_age[ids[index]], MISS, -1, -1,
+                    "load of the store's own age");
+        @(cycle_done);
+      end
+      expect_load(0, random_address(), 8'hff, next_age, MISS, -1, -1, "load of another address");
+      data_mode = DATA_IMMEDIATE;
+      wait_cycles(10);
+      for (int index = 0; index < 8; index++) begin
+        expect_load(index % 2, addrs[index], store_mask[ids[index]], next_age, HIT, ids[index], -1,
+                    "load covered by a store with data");
+        @(cycle_done);
+      end
+      finish_expected();
+      quiesce();
+    end
+    case_end("wait_index");
+
+    // A store that overlaps part of the load never gives a wait
+    case_start("wait_partial");
+    data_mode = DATA_WITHHOLD;
+    place = random_address();
+    store_one(place, 8'h0f, partial_id);
+    expect_load(0, place, 8'h3c, next_age, REPLAY, -1, -1, "partial overlap without data");
+    expect_load(1, place, 8'h03, next_age, REPLAY, -1, partial_id, "covered without data");
+    @(cycle_done);
+    expect_load(0, place, 8'hf0, next_age, MISS, -1, -1, "no overlap");
+    expect_load(1, place, 8'hff, next_age, REPLAY, -1, -1, "load wider than the store");
+    directed_data_id = partial_id;
+    @(cycle_done);
+    @(cycle_done);
+    expect_load(0, place, 8'h3c, next_age, REPLAY, -1, -1, "partial overlap with data");
+    expect_load(1, place, 8'h03, next_age, HIT, partial_id, -1, "covered with data");
+    @(cycle_done);
+    finish_expected();
+    quiesce();
+    case_end("wait_partial");
+
+    // Data handshake at L - 1 is seen by the load at L, a handshake at L is not
+    case_start("wait_data_edge");
+    for (int round = 0; round < 2; round++) begin
+      logic [7:0] load_mask_value;
+      load_mask_value = round == 0 ? 8'hff : 8'h3c;
+      data_mode = DATA_WITHHOLD;
+      place = random_address();
+      store_one(place, round == 0 ? 8'hff : 8'h0f, older_id);
+      @(cycle_done);
+      directed_data_id = older_id;
+      @(cycle_done);
+      expect_load(round, place, load_mask_value, next_age, round == 0 ? HIT : REPLAY, round == 0 ? older_id : -1, -1,
+                  "data handshake at L - 1");
+      @(cycle_done);
+      store_one(place, 8'hff, younger_id);
+      @(cycle_done);
+      directed_data_id = younger_id;
+      expect_load(round, place, load_mask_value, next_age, REPLAY, -1, younger_id, "data handshake at L");
+      @(cycle_done);
+      expect_load(round, place, load_mask_value, next_age, HIT, younger_id, -1, "load at L + 1 after the data");
+      @(cycle_done);
+      finish_expected();
+      quiesce();
+    end
+    case_end("wait_data_edge");
+
+    // Only the youngest older overlapping store decides
+    case_start("wait_youngest");
+    data_mode = DATA_WITHHOLD;
+    place = random_address();
+    store_one(place, 8'hff, older_id);
+    store_one(place, 8'hff, younger_id);
+    directed_data_id = younger_id;
+    @(cycle_done);
+    @(cycle_done);
+    expect_load(0, place, 8'hff, next_age, HIT, younger_id, -1, "younger store with data before an older one without");
+    expect_load(1, place, 8'h18, store_age[younger_id], REPLAY, -1, older_id, "load between the two stores");
+    @(cycle_done);
+    store_one(place, 8'h0f, partial_id);
+    directed_data_id = partial_id;
+    @(cycle_done);
+    @(cycle_done);
+    expect_load(0, place, 8'hff, next_age, REPLAY, -1, -1, "younger partial store with data before an older one without");
+    expect_load(1, place, 8'h03, next_age, HIT, partial_id, -1, "covered by the younger partial store");
+    @(cycle_done);
+    expect_load(0, place, 8'hf0, next_age, HIT, younger_id, -1, "load past the partial store");
+    @(cycle_done);
+    finish_expected();
+    quiesce();
+
+    // The reverse, with a younger store that covers only some of the loads
+    data_mode = DATA_WITHHOLD;
+    place = random_address();
+    store_one(place, 8'hff, older_id);
+    directed_data_id = older_id;
+    @(cycle_done);
+    store_one(place, 8'hff, younger_id);
+    store_one(place, 8'hf0, partial_id);
+    expect_load(0, place, 8'h0f, next_age, REPLAY, -1, younger_id, "younger store without data before an older one with data");
+    expect_load(1, place, 8'h81, store_age[younger_id], HIT, older_id, -1, "load between the two stores");
+    @(cycle_done);
+    expect_load(0, place, 8'h30, next_age, REPLAY, -1, partial_id, "covered by the youngest store");
+    expect_load(1, place, 8'h18, next_age, REPLAY, -1, -1, "partial overlap with the youngest store");
+    @(cycle_done);
+    finish_expected();
+    quiesce();
+    case_end("wait_youngest");
+
+    // Squash at L - 1 hides the removed stores, a squash at L does not
+    case_start("wait_squash");
+    data_mode = DATA_WITHHOLD;
+    place = random_address();
+    store_one(place, 8'hff, older_id);
+    store_one(place, 8'hff, killed_id);
+    store_one(place, 8'h0f, extra_id);
+    directed_squash_keep = 1;
+    directed_squash_valid = 1'b1;
+    @(cycle_done);
+    expect_load(0, place, 8'hff, next_age + 10'd2, REPLAY, -1, older_id, "squash at L - 1");
+    expect_load(1, place, 8'h0f, next_age + 10'd2, REPLAY, -1, older_id, "squash at L - 1");
+    @(cycle_done);
+    store_one(place, 8'hff, killed_id);
+    store_one(place, 8'h0f, partial_id);
+    directed_squash_keep = 1;
+    directed_squash_valid = 1'b1;
+
+    // The load of the squash age is kept, the younger one is squashed with the store it waits on
+    expect_load(0, place, 8'h0f, next_age, REPLAY, -1, partial_id, "squash at L, load removed by it");
+    expect_load(1, place, 8'hff, store_age[killed_id], REPLAY, -1, older_id, "squash at L, load of the squash age");
+    @(cycle_done);
+    expect_load(0, place, 8'h0f, next_age + 10'd1, REPLAY, -1, older_id, "load after the squash");
+    @(cycle_done);
+    directed_data_id = older_id;
+    @(cycle_done);
+    expect_load(1, place, 8'hff, next_age, HIT, older_id, -1, "load after the data");
+    @(cycle_done);
+    finish_expected();
+    quiesce();
+    case_end("wait_squash");
+
+    // One store without data decides for both pipes, and one handshake ends both waits
+    case_start("wait_both_pipes");
+    data_mode = DATA_WITHHOLD;
+    place = random_address();
+    store_one(place, 8'hff, older_id);
+    expect_load(0, place, 8'h0f, next_age, REPLAY, -1, older_id, "pipe 0 on the shared store");
+    expect_load(1, place, 8'hf0, next_age + 10'd1, REPLAY, -1, older_id, "pipe 1 on the shared store");
+    @(cycle_done);
+    directed_data_id = older_id;
+    expect_load(0, place, 8'hff, next_age, REPLAY, -1, older_id, "pipe 0 at the data handshake");
+    expect_load(1, place, 8'h01, next_age, REPLAY, -1, older_id, "pipe 1 at the data handshake");
+    @(cycle_done);
+    expect_load(0, place, 8'hff, next_age, HIT, older_id, -1, "pipe 0 after the data");
+    expect_load(1, place, 8'h01, next_age, HIT, older_id, -1, "pipe 1 after the data");
+    @(cycle_done);
+    finish_expected();
+    quiesce();
+    case_end("wait_both_pipes");
+
+    // A draining store has its data, so it never gives a wait
+    case_start("wait_drain");
+    data_mode = DATA_WITHHOLD;
+    drain_mode = DRAIN_NEVER;
+    place = random_address();
+    store_one(place, 8'hff, older_id);
+    directed_data_id = older_id;
+    @(cycle_done);
+    store_one(place, 8'hf0, partial_id);
+    retire_count(1);
+    while (dc_valid !== 1'b1)
+      @(cycle_done);
+    for (int cycle = 0; cycle < 12; cycle++) begin
+      if (cycle == 4) begin
+        drain_mode = DRAIN_ALWAYS;
+        drain_edge = edge_count + 2;
+      end
+      if (cycle <= 4) begin
+        expect_load(0, place, cycle[0] ? 8'h0f : 8'hff, store_age[partial_id], HIT, older_id, -1,
+                    "load before the younger store, store draining");
+        expect_load(1, place, 8'h0f, next_age, HIT, older_id, -1, "load past a younger store that does not overlap");
+      end else begin
+        issue_load(0, place, 8'hff, store_age[partial_id]);
+        expect_load(1, place, 8'h30, next_age, REPLAY, -1, partial_id, "younger store without data, older one drained");
+      end
+      @(cycle_done);
+    end
+    if (store_drain_edge[older_id] != drain_edge)
+      fail($sformatf("draining store taken at edge %0d, expected %0d", store_drain_edge[older_id], drain_edge));
+    finish_expected();
+    quiesce();
+    case_end("wait_drain");
   endtask
 
   task automatic test_arbitration();
@@ -1713,6 +2046,8 @@
              level_one_answers[1], level_one_answers[2], level_one_answers[3]);
     $display("level two answers: %0d MISS, %0d HIT, %0d REPLAY", level_two_answers[0], level_two_answers[1],
              level_two_answers[2]);
+    $display("stepping %s: %0d answers with a wait, %0d answers of directed cases checked", stepping, wait_answers,
+             expected_answers_checked);
     if (error_count == 0)
       $display("BENCH PASS");
     else
diff --git a/tb/sq_tb_scoreboard.svh b/tb/sq_tb_scoreboard.svh
index a24e2d9..ba8a396 100644
--- a/tb/sq_tb_scoreboard.svh
+++ b/tb/sq_tb_scoreboard.svh
@@ -33,6 +33,18 @@
   int load_record_youngest [2][LOAD_SLOTS];
   int load_record_level_two_status [2][LOAD_SLOTS] = '{default: '{default: -1}};
 
+  // Answers that the directed cases expect, checked with the level-one answer
+  typedef struct {
+    int load_edge;
+    int pipe;
+    logic [1:0] status;
+    int data_id;
+    int wait_id;
+    string what;
+  } expected_answer_t;
+  expected_answer_t expected_answers [$];
+  int expected_answers_checked = 0;
+
   // Reset history. rst_n is registered at the port, so the clk domain is reset at the edge after
   // one that samples it low (a reset edge).
   bit reset_acted = 1'b0;
@@ -77,6 +89,7 @@
   int loads_level_two_targeted = 0;
   int level_one_answers [4] = '{default: 0};
   int level_two_answers [4] = '{default: 0};
+  int wait_answers = 0;
   bit measure_active = 1'b0;
   int measure_stores = 0;
   int measure_answers = 0;
@@ -357,6 +370,63 @@
                      contention ? " or REPLAY" : "", load_text(pipe, slot), store_text(youngest)));
   endfunction
 
+  function automatic logic [4:0] wait_index_of(int id);
+    return 5'(store_age[id] % depth_value);
+  endfunction
+
+  // Check the wait pins of a level-one answer in stepping B0
+  function automatic void check_wait(int pipe, int slot);
+    int youngest;
+    bit wait_expected;
+    logic [4:0] index_expected;
+    if (fw_wait[pipe])
+      wait_answers++;
+    if (fw_wait[pipe] && fw_status[pipe] != REPLAY)
+      fail($sformatf("fw%0d_wait with status %s: %s", pipe, status_name(fw_status[pipe]), load_text(pipe, slot)));
+    if (!fw_wait[pipe] && fw_wait_index[pipe] != 0)
+      fail($sformatf("fw%0d_wait_index %0d without a wait: %s", pipe, fw_wait_index[pipe], load_text(pipe, slot)));
+    if (fw_wait_index[pipe] >= depth_value)
+      fail($sformatf("fw%0d_wait_index %0d at depth %0d: %s", pipe, fw_wait_index[pipe], depth_value,
+                     load_text(pipe, slot)));
+    if (load_record_undefined[pipe][slot])
+      return;
+
+    // Wait exactly when the deciding store covers the load and has no data yet
+    youngest = load_record_youngest[pipe][slot];
+    wait_expected = youngest >= 0 && !store_has_data_for(youngest, load_record_edge[pipe][slot])
+                    && store_covers(youngest, load_record_mask[pipe][slot]);
+    index_expected = wait_expected ? wait_index_of(youngest) : 5'd0;
+    if (fw_wait[pipe] !== wait_expected || fw_wait_index[pipe] !== index_expected)
+      fail($sformatf("fw%0d_wait %b index %0d with %s, expected wait %b index %0d: %s; %s", pipe, fw_wait[pipe],
+                     fw_wait_index[pipe], status_name(fw_status[pipe]), wait_expected, index_expected,
+                     load_text(pipe, slot), store_text(youngest)));
+  endfunction
+
+  // Check a directed case's own expectation of a level-one answer
+  function automatic void check_expected_answer(int pipe, int load_edge);
+    expected_answer_t expected;
+    bit wait_expected;
+    logic [4:0] index_expected;
+    logic [63:0] data_expected;
+    for (int index = 0; index < expected_answers.size(); index++) begin
+      expected = expected_answers[index];
+      if (expected.pipe != pipe || expected.load_edge != load_edge)
+        continue;
+      expected_answers.delete(index);
+      wait_expected = stepping_b0 && expected.wait_id >= 0;
+      index_expected = wait_expected ? wait_index_of(expected.wait_id) : 5'd0;
+      data_expected = expected.data_id >= 0 ? store_data[expected.data_id] : 64'd0;
+      expected_answers_checked++;
+      if (fw_valid[pipe] !== 1'b1 || fw_status[pipe] != expected.status || fw_data[pipe] != data_expected
+          || fw_wait[pipe] !== wait_expected || fw_wait_index[pipe] !== index_expected)
+        fail($sformatf("%s: pipe %0d load@%0d answered %s data %h wait %b index %0d, expected %s data %h wait %b index %0d",
+                       expected.what, pipe, load_edge, status_name(fw_status[pipe]), fw_data[pipe], fw_wait[pipe],
+                       fw_wait_index[pipe], status_name(expected.status), data_expected, wait_expected,
+                       index_expected));
+      return;
+    end
+  endfunction
+
   function automatic bit clk_outputs_zero();
     return fw_valid == 0 && fw_status[0] == 0 && fw_status[1] == 0 && fw_data[0] == 0 && fw_data[1] == 0
            && fw_wait == 0 && fw_wait_index[0] == 0 && fw_wait_index[1] == 0 && fw_l2_valid == 0
@@ -408,22 +478,28 @@
       fail($sformatf("st_ready 0 with %0d stores held and depth %0d", live_stores_upper(edge_number), depth_low()));
 
     // Tied pins of stepping A0
-    if (fw_wait != 0 || fw_wait_index[0] != 0 || fw_wait_index[1] != 0)
+    if (!stepping_b0 && (fw_wait != 0 || fw_wait_index[0] != 0 || fw_wait_index[1] != 0))
       fail("fw_wait or fw_wait_index not 0");
 
     // Load answers
     for (int pipe = 0; pipe < 2; pipe++) begin
       slot = (edge_number - 1) % LOAD_SLOTS;
       if (load_record_valid[pipe][slot] && load_record_edge[pipe][slot] == edge_number - 1) begin
-        if (fw_valid[pipe] !== 1'b1)
+        if (fw_valid[pipe] !== 1'b1) begin
           fail($sformatf("no level-one answer for %s", load_text(pipe, slot)));
-        else
+        end else begin
           check_level_one(pipe, slot);
+          if (stepping_b0)
+            check_wait(pipe, slot);
+        end
+        check_expected_answer(pipe, edge_number - 1);
       end else begin
         if (fw_valid[pipe] !== 1'b0)
           fail($sformatf("fw%0d_valid without a load", pipe));
         if (fw_data[pipe] != 0)
           fail($sformatf("fw%0d_data not 0 without valid", pipe));
+        if (stepping_b0 && (fw_wait[pipe] !== 1'b0 || fw_wait_index[pipe] !== 5'd0))
+          fail($sformatf("fw%0d_wait %b index %0d without a load", pipe, fw_wait[pipe], fw_wait_index[pipe]));
       end
       slot = (edge_number - 5) % LOAD_SLOTS;
       if (load_record_valid[pipe][slot] && load_record_edge[pipe][slot] == edge_number - 5
diff --git a/tb/store_queue_tb.sv b/tb/store_queue_tb.sv
index 8f4719c..8c76fe4 100644
--- a/tb/store_queue_tb.sv
+++ b/tb/store_queue_tb.sv
@@ -136,6 +136,8 @@ module store_queue_tb;
 
   // Run control
   string test_name = "workload";
+  string stepping = "A0";
+  bit stepping_b0 = 1'b0;
   int seed = 1;
   int error_count = 0;
   int watchdog_edges = 100000;
@@ -180,8 +182,13 @@ module store_queue_tb;
   initial begin
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("stepping=%s", stepping));
+    if (stepping == "B0")
+      stepping_b0 = 1'b1;
+    else if (stepping != "A0")
+      fail($sformatf("unknown stepping %s, expected A0 or B0", stepping));
     random_seed(seed);
-    $display("store_queue_tb: test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
+    $display("store_queue_tb: test %s seed %0d period %0.3f ns stepping %s", test_name, seed, period_ns, stepping);
     run_test();
     finish_bench();
   end
