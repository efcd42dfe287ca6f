// Store queue four-state reset check

`timescale 1ns/1ps

module xcheck_tb;

  // Run plan in clk cycles
  localparam int CORE_RESET_CYCLES = 36;
  localparam int REG_RESET_EDGES = 4;
  localparam int TRAFFIC_CYCLES = 400;
  localparam int SQUASH_CYCLE = 250;
  localparam int RETIRE_LAG = 30;
  localparam int REPORT_LIMIT = 10;
  localparam int DRAINED_AT_LEAST = 100;
  localparam int LEVEL_TWO_ANSWERS_AT_LEAST = 50;
  localparam logic [43:3] ADDRESS_BASE = 41'h0_0345_6700;

  // Clocks
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  initial begin
    forever #0.588 clk = ~clk;
  end

  initial begin
    #3.713;
    forever #5.0 reg_clk = ~reg_clk;
  end

  // Inputs, all driven from time 0
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic ld0_valid = 1'b0;
  logic [43:3] ld0_addr = '0;
  logic [7:0] ld0_mask = '0;
  logic [9:0] ld0_age = '0;
  logic ld1_valid = 1'b0;
  logic [43:3] ld1_addr = '0;
  logic [7:0] ld1_mask = '0;
  logic [9:0] ld1_age = '0;
  logic st_valid = 1'b0;
  logic [43:3] st_addr = '0;
  logic [7:0] st_mask = '0;
  logic [9:0] st_age = '0;
  logic sd_valid = 1'b0;
  logic [9:0] sd_age = '0;
  logic [63:0] sd_data = '0;
  logic dc_ready = 1'b0;
  logic rob_retire_valid = 1'b0;
  logic [9:0] rob_retire_age = '0;
  logic rob_squash_valid = 1'b0;
  logic [9:0] rob_squash_age = '0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [3:0] reg_addr = '0;
  logic [7:0] reg_wdata = '0;
  logic scan_en = 1'b0;
  logic [16:0] scan_in = '0;

  // Outputs
  logic fw0_valid;
  logic [1:0] fw0_status;
  logic [63:0] fw0_data;
  logic fw0_wait;
  logic [4:0] fw0_wait_index;
  logic fw0_l2_valid;
  logic [1:0] fw0_l2_status;
  logic [63:0] fw0_l2_data;
  logic fw1_valid;
  logic [1:0] fw1_status;
  logic [63:0] fw1_data;
  logic fw1_wait;
  logic [4:0] fw1_wait_index;
  logic fw1_l2_valid;
  logic [1:0] fw1_l2_status;
  logic [63:0] fw1_l2_data;
  logic st_ready;
  logic sd_ready;
  logic dc_valid;
  logic [43:3] dc_addr;
  logic [7:0] dc_mask;
  logic [63:0] dc_data;
  logic reg_ack;
  logic [7:0] reg_rdata;
  logic [16:0] scan_out;

  store_queue dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .ld0_valid(ld0_valid),
    .ld0_addr(ld0_addr),
    .ld0_mask(ld0_mask),
    .ld0_age(ld0_age),
    .ld1_valid(ld1_valid),
    .ld1_addr(ld1_addr),
    .ld1_mask(ld1_mask),
    .ld1_age(ld1_age),
    .fw0_valid(fw0_valid),
    .fw0_status(fw0_status),
    .fw0_data(fw0_data),
    .fw0_wait(fw0_wait),
    .fw0_wait_index(fw0_wait_index),
    .fw0_l2_valid(fw0_l2_valid),
    .fw0_l2_status(fw0_l2_status),
    .fw0_l2_data(fw0_l2_data),
    .fw1_valid(fw1_valid),
    .fw1_status(fw1_status),
    .fw1_data(fw1_data),
    .fw1_wait(fw1_wait),
    .fw1_wait_index(fw1_wait_index),
    .fw1_l2_valid(fw1_l2_valid),
    .fw1_l2_status(fw1_l2_status),
    .fw1_l2_data(fw1_l2_data),
    .st_valid(st_valid),
    .st_ready(st_ready),
    .st_addr(st_addr),
    .st_mask(st_mask),
    .st_age(st_age),
    .sd_valid(sd_valid),
    .sd_ready(sd_ready),
    .sd_age(sd_age),
    .sd_data(sd_data),
    .dc_valid(dc_valid),
    .dc_ready(dc_ready),
    .dc_addr(dc_addr),
    .dc_mask(dc_mask),
    .dc_data(dc_data),
    .rob_retire_valid(rob_retire_valid),
    .rob_retire_age(rob_retire_age),
    .rob_squash_valid(rob_squash_valid),
    .rob_squash_age(rob_squash_age),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Pseudo-random source
  logic [31:0] random_state = 32'h1357_9bdf;

  function automatic logic [31:0] random_bits();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic logic [63:0] random_word();
    logic [31:0] high;
    high = random_bits();
    return {high, random_bits()};
  endfunction

  function automatic bit chance(int percent);
    logic [31:0] bits;
    bits = random_bits();
    return (bits % 100) < percent;
  endfunction

  function automatic logic [7:0] random_mask();
    logic [7:0] mask;
    mask = random_bits();
    return (mask == 8'h00) ? 8'h80 : mask;
  endfunction

  // Core state: ages commit_age .. data_age - 1 have data, data_age .. next_age - 1 wait for it
  logic [43:3] store_addr [1024];
  logic [7:0] store_mask [1024];
  logic [63:0] store_data [1024];
  logic [9:0] next_age = '0;
  logic [9:0] data_age = '0;
  logic [9:0] commit_age = '0;
  bit store_presented = 1'b0;
  int store_number = 0;

  // Start the history with known stores, because loads look back before the first store
  initial begin
    for (int age = 0; age < 1024; age++) begin
      store_addr[age] = ADDRESS_BASE;
      store_mask[age] = 8'hff;
      store_data[age] = '0;
    end
  end

  // Reset seen by each domain. rst_n is registered at the port, so a clk edge resets the domain
  // when the edge before it sampled rst_n low. reg_rst_n acts at the edge that samples it.
  bit core_reset_acted = 1'b0;
  bit core_in_reset = 1'b0;
  bit core_sampled_low = 1'b0;
  bit reg_reset_acted = 1'b0;
  bit reg_in_reset = 1'b0;

  always @(posedge clk) begin
    core_in_reset = core_sampled_low;
    core_sampled_low = (rst_n === 1'b0);
    if (core_in_reset) core_reset_acted = 1'b1;
  end

  always @(posedge reg_clk) begin
    reg_in_reset = (reg_rst_n === 1'b0);
    if (reg_in_reset) reg_reset_acted = 1'b1;
  end

  // Check results
  int cycle = 0;
  bit core_released = 1'b0;
  bit reg_released = 1'b0;
  int control_edges = 0;
  int control_errors = 0;
  int data_edges = 0;
  int data_errors = 0;
  int reset_edges = 0;
  int reset_errors = 0;
  int stores_accepted = 0;
  int stores_drained = 0;
  int level_two_answers = 0;
  int register_acks = 0;

  function automatic void report(string kind, string port, string value);
    if (kind == "control") control_errors++;
    else if (kind == "data") data_errors++;
    else reset_errors++;
    if (control_errors + data_errors + reset_errors <= REPORT_LIMIT) begin
      $display("XFAIL %s cycle %0d: %s is %s", kind, cycle, port, value);
    end
  endfunction

  // Flag every clk control output that is not 0 or 1.
  // Each port is checked on its own, because Icarus 13 reports some known concatenations as unknown.
  function automatic void check_control();
    control_edges++;
    if ($isunknown(fw0_valid)) report("control", "fw0_valid", $sformatf("%b", fw0_valid));
    if ($isunknown(fw0_status)) report("control", "fw0_status", $sformatf("%b", fw0_status));
    if ($isunknown(fw0_wait)) report("control", "fw0_wait", $sformatf("%b", fw0_wait));
    if ($isunknown(fw0_wait_index)) report("control", "fw0_wait_index", $sformatf("%b", fw0_wait_index));
    if ($isunknown(fw0_l2_valid)) report("control", "fw0_l2_valid", $sformatf("%b", fw0_l2_valid));
    if ($isunknown(fw0_l2_status)) report("control", "fw0_l2_status", $sformatf("%b", fw0_l2_status));
    if ($isunknown(fw1_valid)) report("control", "fw1_valid", $sformatf("%b", fw1_valid));
    if ($isunknown(fw1_status)) report("control", "fw1_status", $sformatf("%b", fw1_status));
    if ($isunknown(fw1_wait)) report("control", "fw1_wait", $sformatf("%b", fw1_wait));
    if ($isunknown(fw1_wait_index)) report("control", "fw1_wait_index", $sformatf("%b", fw1_wait_index));
    if ($isunknown(fw1_l2_valid)) report("control", "fw1_l2_valid", $sformatf("%b", fw1_l2_valid));
    if ($isunknown(fw1_l2_status)) report("control", "fw1_l2_status", $sformatf("%b", fw1_l2_status));
    if ($isunknown(st_ready)) report("control", "st_ready", $sformatf("%b", st_ready));
    if ($isunknown(sd_ready)) report("control", "sd_ready", $sformatf("%b", sd_ready));
    if ($isunknown(dc_valid)) report("control", "dc_valid", $sformatf("%b", dc_valid));
    if ($isunknown(scan_out)) report("control", "scan_out", $sformatf("%b", scan_out));
  endfunction

  // Flag clk data outputs with an unknown bit, whatever their valid, because a data output is 0
  // whenever its valid is 0
  function automatic void check_data();
    data_edges++;
    if ($isunknown(fw0_data)) report("data", "fw0_data", $sformatf("%h", fw0_data));
    if ($isunknown(fw1_data)) report("data", "fw1_data", $sformatf("%h", fw1_data));
    if ($isunknown(fw0_l2_data)) report("data", "fw0_l2_data", $sformatf("%h", fw0_l2_data));
    if ($isunknown(fw1_l2_data)) report("data", "fw1_l2_data", $sformatf("%h", fw1_l2_data));
    if ($isunknown(dc_addr)) report("data", "dc_addr", $sformatf("%h", dc_addr));
    if ($isunknown(dc_mask)) report("data", "dc_mask", $sformatf("%h", dc_mask));
    if ($isunknown(dc_data)) report("data", "dc_data", $sformatf("%h", dc_data));
  endfunction

  // Flag clk outputs that are not exactly 0 after a reset edge
  function automatic void check_core_zero();
    reset_edges++;
    if (fw0_valid !== 1'b0) report("reset", "fw0_valid", $sformatf("%b", fw0_valid));
    if (fw0_status !== '0) report("reset", "fw0_status", $sformatf("%b", fw0_status));
    if (fw0_data !== '0) report("reset", "fw0_data", $sformatf("%h", fw0_data));
    if (fw0_wait !== 1'b0) report("reset", "fw0_wait", $sformatf("%b", fw0_wait));
    if (fw0_wait_index !== '0) report("reset", "fw0_wait_index", $sformatf("%b", fw0_wait_index));
    if (fw0_l2_valid !== 1'b0) report("reset", "fw0_l2_valid", $sformatf("%b", fw0_l2_valid));
    if (fw0_l2_status !== '0) report("reset", "fw0_l2_status", $sformatf("%b", fw0_l2_status));
    if (fw0_l2_data !== '0) report("reset", "fw0_l2_data", $sformatf("%h", fw0_l2_data));
    if (fw1_valid !== 1'b0) report("reset", "fw1_valid", $sformatf("%b", fw1_valid));
    if (fw1_status !== '0) report("reset", "fw1_status", $sformatf("%b", fw1_status));
    if (fw1_data !== '0) report("reset", "fw1_data", $sformatf("%h", fw1_data));
    if (fw1_wait !== 1'b0) report("reset", "fw1_wait", $sformatf("%b", fw1_wait));
    if (fw1_wait_index !== '0) report("reset", "fw1_wait_index", $sformatf("%b", fw1_wait_index));
    if (fw1_l2_valid !== 1'b0) report("reset", "fw1_l2_valid", $sformatf("%b", fw1_l2_valid));
    if (fw1_l2_status !== '0) report("reset", "fw1_l2_status", $sformatf("%b", fw1_l2_status));
    if (fw1_l2_data !== '0) report("reset", "fw1_l2_data", $sformatf("%h", fw1_l2_data));
    if (st_ready !== 1'b0) report("reset", "st_ready", $sformatf("%b", st_ready));
    if (sd_ready !== 1'b0) report("reset", "sd_ready", $sformatf("%b", sd_ready));
    if (dc_valid !== 1'b0) report("reset", "dc_valid", $sformatf("%b", dc_valid));
    if (dc_addr !== '0) report("reset", "dc_addr", $sformatf("%h", dc_addr));
    if (dc_mask !== '0) report("reset", "dc_mask", $sformatf("%h", dc_mask));
    if (dc_data !== '0) report("reset", "dc_data", $sformatf("%h", dc_data));
    if (scan_out !== '0) report("reset", "scan_out", $sformatf("%b", scan_out));
  endfunction

  // Drive arbitrary known values while rst_n is low
  function automatic void drive_reset();
    logic [63:0] word;
    word = random_word();
    {ld1_valid, ld0_valid, st_valid, sd_valid, dc_ready, rob_retire_valid, rob_squash_valid} = word[6:0];
    ld0_age = word[16:7];
    ld1_age = word[26:17];
    st_age = word[36:27];
    sd_age = word[46:37];
    rob_retire_age = word[56:47];
    rob_squash_age = {word[63:57], word[2:0]};
    ld0_addr = random_word();
    ld1_addr = random_word();
    st_addr = random_word();
    sd_data = random_word();
    ld0_mask = random_mask();
    ld1_mask = random_mask();
    st_mask = random_mask();
    scan_in = random_bits();
  endfunction

  // Aim loads at recent stores and at stores old enough to sit in level two
  task automatic choose_load(output logic valid, output logic [43:3] addr, output logic [7:0] mask,
                                  output logic [9:0] age);
    logic [31:0] choice;
    logic [9:0] target;
    choice = random_bits();
    target = next_age - 10'(1 + choice[12:10]);
    if (choice[1:0] == 2'd0) begin
      target = next_age - 10'(12 + int'(choice[17:13]) % 16);
    end
    valid = choice[3] | choice[4];
    addr = (choice[1:0] == 2'd3) ? random_word() : store_addr[target];
    mask = random_mask();
    age = next_age + 10'(choice[9:8] == 2'd3 ? 0 : choice[9:8]);
  endtask

  function automatic void drive_retire();
    int uncommitted;
    int with_data;
    int count;
    uncommitted = int'(10'(next_age - commit_age));
    with_data = int'(10'(data_age - commit_age));
    count = uncommitted - RETIRE_LAG;
    if (count > 2) count = 2;
    if (count > with_data) count = with_data;
    rob_retire_valid = 1'b0;
    rob_retire_age = random_bits();
    if (count > 0) begin
      rob_retire_valid = 1'b1;
      rob_retire_age = commit_age + 10'(count - 1);
      commit_age = commit_age + 10'(count);
    end
  endfunction

  function automatic void drive_data();
    sd_valid = 1'b0;
    sd_age = random_bits();
    sd_data = random_word();
    if (data_age != next_age && chance(70)) begin
      sd_valid = 1'b1;
      sd_age = data_age;
      sd_data = store_data[data_age];
      if (sd_ready === 1'b1) data_age = data_age + 1'b1;
    end
  endfunction

  function automatic void drive_store();
    if (!store_presented && chance(60)) begin
      store_addr[next_age] = ADDRESS_BASE + 41'(store_number % 80);
      store_mask[next_age] = chance(40) ? 8'hff : random_mask();
      store_data[next_age] = random_word();
      store_number++;
      store_presented = 1'b1;
    end
    st_valid = store_presented;
    st_addr = store_presented ? store_addr[next_age] : random_word();
    st_mask = store_presented ? store_mask[next_age] : random_mask();
    st_age = next_age;
    if (store_presented && st_ready === 1'b1) begin
      next_age = next_age + 1'b1;
      store_presented = 1'b0;
      stores_accepted++;
    end
  endfunction

  // Squash all but the four oldest uncommitted stores, with no other store traffic at that edge
  function automatic void drive_squash();
    logic [9:0] keep_age;
    logic [9:0] distance;
    keep_age = commit_age + 10'd4;
    distance = next_age - keep_age;
    if (distance[9]) keep_age = next_age;
    rob_squash_valid = 1'b1;
    rob_squash_age = keep_age;
    rob_retire_valid = 1'b0;
    st_valid = 1'b0;
    sd_valid = 1'b0;
    next_age = keep_age;
    distance = data_age - keep_age;
    if (!distance[9]) data_age = keep_age;
    store_presented = 1'b0;
  endfunction

  // Check the outputs of the last edge, then drive the next one
  always @(negedge clk) begin
    cycle++;
    if (core_reset_acted) begin
      check_control();
      check_data();
      if (core_in_reset) check_core_zero();
      if (fw0_l2_valid === 1'b1) level_two_answers++;
      if (fw1_l2_valid === 1'b1) level_two_answers++;
    end
    if (cycle % 100 == 0) begin
      $display("xcheck: cycle %0d, %0d stores accepted, %0d drained, %0d level-two answers",
               cycle, stores_accepted, stores_drained, level_two_answers);
    end
    if (cycle >= CORE_RESET_CYCLES + TRAFFIC_CYCLES) begin
      finish_run();
    end

    if (cycle < CORE_RESET_CYCLES) begin
      drive_reset();
    end else begin
      if (!core_released) $display("xcheck: rst_n released at cycle %0d", cycle);
      rst_n = 1'b1;
      core_released = 1'b1;
      scan_in = random_bits();
      choose_load(ld0_valid, ld0_addr, ld0_mask, ld0_age);
      choose_load(ld1_valid, ld1_addr, ld1_mask, ld1_age);
      if (cycle == CORE_RESET_CYCLES + SQUASH_CYCLE) begin
        drive_squash();
      end else begin
        drive_retire();
        drive_data();
        drive_store();
        rob_squash_valid = 1'b0;
        rob_squash_age = random_bits();
      end
      dc_ready = chance(60);
      if (dc_valid === 1'b1 && dc_ready) stores_drained++;
    end
  end

  // Register port host: read DEPTH, write WATERMARK, read it back
  localparam int REQUESTS = 3;
  localparam logic [7:0] WATERMARK_WRITTEN = 8'd10;

  int reg_edges = 0;
  int request_index = 0;

  always @(negedge reg_clk) begin
    reg_edges++;
    if (reg_reset_acted) begin
      control_edges++;
      data_edges++;
      if ($isunknown(reg_ack)) report("control", "reg_ack", $sformatf("%b", reg_ack));
      if ($isunknown(reg_rdata)) report("data", "reg_rdata", $sformatf("%h", reg_rdata));
      if (reg_in_reset) begin
        reset_edges++;
        if (reg_ack !== 1'b0) report("reset", "reg_ack", $sformatf("%b", reg_ack));
        if (reg_rdata !== '0) report("reset", "reg_rdata", $sformatf("%h", reg_rdata));
      end
    end
    if (reg_edges < REG_RESET_EDGES) begin
      reg_req = random_bits();
      reg_write = random_bits();
      reg_addr = random_bits();
      reg_wdata = random_bits();
    end else begin
      if (!reg_released) $display("xcheck: reg_rst_n released at cycle %0d", cycle);
      reg_rst_n = 1'b1;
      reg_released = 1'b1;
      if (reg_req && reg_ack === 1'b1) begin
        $display("xcheck: register %0s of address %0d acknowledged, rdata %h",
                 reg_write ? "write" : "read", reg_addr, reg_rdata);
        reg_req = 1'b0;
        register_acks++;
        request_index++;
      end else if (!reg_req && request_index < REQUESTS && rst_n) begin
        reg_req = 1'b1;
        reg_write = (request_index == 1);
        reg_addr = (request_index == 0) ? 4'd1 : 4'd0;
        reg_wdata = (request_index == 1) ? WATERMARK_WRITTEN : 8'd0;
      end else if (!reg_req) begin
        reg_write = random_bits();
        reg_addr = random_bits();
        reg_wdata = random_bits();
      end
    end
  end

  // Print one line per check for the driver
  task automatic finish_run();
    int errors;
    errors = control_errors + data_errors + reset_errors;
    $display("xcheck: %0d stores accepted, %0d drained, %0d level-two answers, %0d register acks",
             stores_accepted, stores_drained, level_two_answers, register_acks);
    if (errors > REPORT_LIMIT) begin
      $display("XFAIL ... %0d more", errors - REPORT_LIMIT);
    end
    $display("CHECK control_known %0s %0d edges, %0d unknown values",
             (control_errors == 0 && control_edges > 0) ? "PASS" : "FAIL", control_edges, control_errors);
    $display("CHECK data_known %0s %0d edges, %0d unknown values",
             (data_errors == 0 && data_edges > 0) ? "PASS" : "FAIL", data_edges, data_errors);
    $display("CHECK zero_in_reset %0s %0d edges, %0d values not 0",
             (reset_errors == 0 && reset_edges > 0) ? "PASS" : "FAIL", reset_edges, reset_errors);
    $display("CHECK traffic_ran %0s %0d drained, %0d level-two answers, %0d of %0d register acks",
             (stores_drained >= DRAINED_AT_LEAST && level_two_answers >= LEVEL_TWO_ANSWERS_AT_LEAST
              && register_acks == REQUESTS) ? "PASS" : "FAIL",
             stores_drained, level_two_answers, register_acks, REQUESTS);
    $display("DONE");
    $finish;
  endtask

endmodule
