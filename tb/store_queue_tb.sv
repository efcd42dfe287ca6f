// Store queue testbench

`timescale 1ns/1ps

module store_queue_tb;

  // Status codes and limits
  localparam logic [1:0] MISS = 2'd0;
  localparam logic [1:0] HIT = 2'd1;
  localparam logic [1:0] REPLAY = 2'd2;
  localparam logic [1:0] PROBE = 2'd3;
  localparam int SLOTS = 4096;
  localparam int LOAD_SLOTS = 16;
  localparam int ERROR_LIMIT = 30;
  localparam int LEVEL_TWO_WAYS = 192;

  // Clocks
  real period_ns = 1.176;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Start reg_clk off a multiple of the core period so that the two drift
  initial begin
    #3.713;
    forever #5.0 reg_clk = ~reg_clk;
  end

  // Driven inputs
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic [1:0] load_valid = '0;
  logic [43:3] load_addr [2] = '{default: '0};
  logic [7:0] load_mask [2] = '{default: '0};
  logic [9:0] load_age [2] = '{default: '0};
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

  // Observed outputs
  logic [1:0] fw_valid;
  logic [1:0] fw_status [2];
  logic [63:0] fw_data [2];
  logic [1:0] fw_wait;
  logic [4:0] fw_wait_index [2];
  logic [1:0] fw_l2_valid;
  logic [1:0] fw_l2_status [2];
  logic [63:0] fw_l2_data [2];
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
    .ld0_valid(load_valid[0]),
    .ld0_addr(load_addr[0]),
    .ld0_mask(load_mask[0]),
    .ld0_age(load_age[0]),
    .ld1_valid(load_valid[1]),
    .ld1_addr(load_addr[1]),
    .ld1_mask(load_mask[1]),
    .ld1_age(load_age[1]),
    .fw0_valid(fw_valid[0]),
    .fw0_status(fw_status[0]),
    .fw0_data(fw_data[0]),
    .fw0_wait(fw_wait[0]),
    .fw0_wait_index(fw_wait_index[0]),
    .fw0_l2_valid(fw_l2_valid[0]),
    .fw0_l2_status(fw_l2_status[0]),
    .fw0_l2_data(fw_l2_data[0]),
    .fw1_valid(fw_valid[1]),
    .fw1_status(fw_status[1]),
    .fw1_data(fw_data[1]),
    .fw1_wait(fw_wait[1]),
    .fw1_wait_index(fw_wait_index[1]),
    .fw1_l2_valid(fw_l2_valid[1]),
    .fw1_l2_status(fw_l2_status[1]),
    .fw1_l2_data(fw_l2_data[1]),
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

  // Run control
  string test_name = "workload";
  int seed = 1;
  int error_count = 0;
  int watchdog_edges = 100000;
  bit finished = 1'b0;

  function automatic void fail(string message);
    error_count++;
    $display("ERROR edge %0d (%0t): %s", edge_count, $realtime, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  `include "sq_tb_random.svh"
  `include "sq_tb_scoreboard.svh"
  `include "sq_tb_driver.svh"
  `include "sq_tb_register.svh"
  `include "sq_tb_cases.svh"

  // Clock-domain processes
  always @(negedge clk) begin
    edge_count++;
    if (edge_count > watchdog_edges) begin
      $display("ERROR watchdog expired in test %s at edge %0d", test_name, edge_count);
      $display("BENCH FAIL");
      $finish;
    end
    check_outputs();
    drive_inputs();
    -> cycle_done;
  end

  always @(negedge reg_clk) begin
    reg_edge_count++;
    reg_check_outputs();
    reg_drive_inputs();
  end

  // Test selection
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_seed(seed);
    $display("store_queue_tb: test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    run_test();
    finish_bench();
  end

endmodule
