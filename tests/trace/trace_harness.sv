// Store queue port trace

`timescale 1ns/1ps

module trace_recorder (
  input logic clk,
  input logic rst_n,
  input logic reg_clk,
  input logic reg_rst_n,
  input logic ld0_valid,
  input logic [43:3] ld0_addr,
  input logic [7:0] ld0_mask,
  input logic [9:0] ld0_age,
  input logic ld1_valid,
  input logic [43:3] ld1_addr,
  input logic [7:0] ld1_mask,
  input logic [9:0] ld1_age,
  input logic fw0_valid,
  input logic [1:0] fw0_status,
  input logic [63:0] fw0_data,
  input logic fw0_wait,
  input logic [4:0] fw0_wait_index,
  input logic fw0_l2_valid,
  input logic [1:0] fw0_l2_status,
  input logic [63:0] fw0_l2_data,
  input logic fw1_valid,
  input logic [1:0] fw1_status,
  input logic [63:0] fw1_data,
  input logic fw1_wait,
  input logic [4:0] fw1_wait_index,
  input logic fw1_l2_valid,
  input logic [1:0] fw1_l2_status,
  input logic [63:0] fw1_l2_data,
  input logic st_valid,
  input logic st_ready,
  input logic [43:3] st_addr,
  input logic [7:0] st_mask,
  input logic [9:0] st_age,
  input logic sd_valid,
  input logic sd_ready,
  input logic [9:0] sd_age,
  input logic [63:0] sd_data,
  input logic dc_valid,
  input logic dc_ready,
  input logic [43:3] dc_addr,
  input logic [7:0] dc_mask,
  input logic [63:0] dc_data,
  input logic rob_retire_valid,
  input logic [9:0] rob_retire_age,
  input logic rob_squash_valid,
  input logic [9:0] rob_squash_age,
  input logic reg_req,
  input logic reg_ack,
  input logic reg_write,
  input logic [3:0] reg_addr,
  input logic [7:0] reg_wdata,
  input logic [7:0] reg_rdata,
  input logic scan_en,
  input logic [16:0] scan_in,
  input logic [16:0] scan_out
);

  // Sample 100 ps after each rising clk edge, once the edge's updates have settled and before the
  // testbench drives the next inputs at the falling edge. No reg_clk edge falls on these instants.
  localparam realtime SAMPLE_DELAY = 0.1ns;
  localparam int PROGRESS_CYCLES = 500;

  int cycle = 0;
  int trace_file = 0;
  string trace_path;

  // Open the trace and write the port names
  initial begin
    if (!$value$plusargs("trace=%s", trace_path)) begin
      $display("trace: no +trace=FILE given");
      $fatal(1);
    end
    trace_file = $fopen(trace_path, "w");
    if (trace_file == 0) begin
      $display("trace: cannot open %s", trace_path);
      $fatal(1);
    end
    $fwrite(trace_file, "cycle clk rst_n reg_clk reg_rst_n");
    $fwrite(trace_file, " ld0_valid ld0_addr ld0_mask ld0_age ld1_valid ld1_addr ld1_mask ld1_age");
    $fwrite(trace_file, " fw0_valid fw0_status fw0_data fw0_wait fw0_wait_index fw0_l2_valid fw0_l2_status fw0_l2_data");
    $fwrite(trace_file, " fw1_valid fw1_status fw1_data fw1_wait fw1_wait_index fw1_l2_valid fw1_l2_status fw1_l2_data");
    $fwrite(trace_file, " st_valid st_ready st_addr st_mask st_age sd_valid sd_ready sd_age sd_data");
    $fwrite(trace_file, " dc_valid dc_ready dc_addr dc_mask dc_data");
    $fwrite(trace_file, " rob_retire_valid rob_retire_age rob_squash_valid rob_squash_age");
    $fwrite(trace_file, " reg_req reg_ack reg_write reg_addr reg_wdata reg_rdata scan_en scan_in scan_out\n");
    $display("trace: writing %s", trace_path);
  end

  // Write one line per rising clk edge
  always @(posedge clk) begin
    #(SAMPLE_DELAY);
    cycle++;
    $fwrite(trace_file, "%0d %h %h %h %h", cycle, clk, rst_n, reg_clk, reg_rst_n);
    $fwrite(trace_file, " %h %h %h %h %h %h %h %h",
            ld0_valid, ld0_addr, ld0_mask, ld0_age, ld1_valid, ld1_addr, ld1_mask, ld1_age);
    $fwrite(trace_file, " %h %h %h %h %h %h %h %h",
            fw0_valid, fw0_status, fw0_data, fw0_wait, fw0_wait_index, fw0_l2_valid, fw0_l2_status, fw0_l2_data);
    $fwrite(trace_file, " %h %h %h %h %h %h %h %h",
            fw1_valid, fw1_status, fw1_data, fw1_wait, fw1_wait_index, fw1_l2_valid, fw1_l2_status, fw1_l2_data);
    $fwrite(trace_file, " %h %h %h %h %h %h %h %h %h",
            st_valid, st_ready, st_addr, st_mask, st_age, sd_valid, sd_ready, sd_age, sd_data);
    $fwrite(trace_file, " %h %h %h %h %h", dc_valid, dc_ready, dc_addr, dc_mask, dc_data);
    $fwrite(trace_file, " %h %h %h %h", rob_retire_valid, rob_retire_age, rob_squash_valid, rob_squash_age);
    $fwrite(trace_file, " %h %h %h %h %h %h %h %h %h\n",
            reg_req, reg_ack, reg_write, reg_addr, reg_wdata, reg_rdata, scan_en, scan_in, scan_out);
    if (cycle % PROGRESS_CYCLES == 0) begin
      $display("trace: %0d cycles recorded", cycle);
    end
  end

  final begin
    if (trace_file != 0) begin
      $fclose(trace_file);
    end
    $display("trace: %0d cycles recorded in total", cycle);
  end

endmodule

// Record the ports of every store_queue instance, which is the testbench's dut
bind store_queue trace_recorder recorder (.*);
