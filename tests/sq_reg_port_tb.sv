// Register port bridge testbench

`timescale 1ps / 1ps

module sq_reg_port_tb;

  localparam int L1_DEPTH = 24;
  localparam logic [7:0] RESET_VALUE = 8'((2 * L1_DEPTH) / 3);
  localparam int CLK_HALF = 588;
  localparam int REG_HALF = 5000;
  localparam int CLK_PERIOD = 2 * CLK_HALF;
  localparam int REG_PERIOD = 2 * REG_HALF;
  localparam int ACK_LIMIT = 10;
  localparam int WAIT_LIMIT = 60;

  // A rst_n assertion this close before reg_ack rises cannot have reached the reg_clk side yet.
  // The assertion time is taken where the testbench drives rst_n, up to one clk cycle before
  // the edge that samples it.
  localparam longint RESET_SIGHT = 2 * REG_PERIOD + 2 * CLK_PERIOD;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [3:0] reg_addr = 4'd0;
  logic [7:0] reg_wdata = 8'd0;
  logic reg_ack;
  logic [7:0] reg_rdata;
  logic [7:0] watermark;

  int phase;
  string case_name = "none";
  int case_failures = 0;
  int cases_passed = 0;
  int cases_failed = 0;
  int ack_count = 0;
  int write_count = 0;
  longint ack_rise_time = 0;
  longint core_reset_time = 0;
  logic previous_ack = 1'b0;
  logic previous_reg_rst_n = 1'b0;
  logic ack_seen = 1'b0;
  int window_outcomes = 0;
  logic reset_sampled = 1'b1;
  longint read_value_change_time = 0;
  longint request_change_time = 0;
  int longest_ack = 0;
  logic [7:0] write_values [5] = '{8'ha5, 8'h00, 8'hff, 8'h5a, 8'h11};
  int reset_lengths [3] = '{1, 5, 30};

  sq_reg_port #(
    .L1_DEPTH (L1_DEPTH)
  ) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .watermark (watermark)
  );

  // Run both clocks, reg_clk from a chosen phase.
  // The period ratio is not an integer, so the phase drifts by 8 ps every two reg_clk cycles.
  always #CLK_HALF clk = ~clk;

  initial begin
    if (!$value$plusargs("phase=%d", phase)) begin
      phase = 0;
    end
    #(phase);
    forever #REG_HALF reg_clk = ~reg_clk;
  end

  task automatic fail(input string message);
    $display("FAIL %s: %s (time %0t)", case_name, message, $time);
    case_failures++;
  endtask

  task automatic start_case(input string name);
    case_name = name;
    case_failures = 0;
    $display("CASE %s", name);
  endtask

  task automatic finish_case;
    if (case_failures == 0) begin
      cases_passed++;
      $display("PASS %s", case_name);
    end else begin
      cases_failed++;
      $display("FAIL %s: %0d errors", case_name, case_failures);
    end
  endtask

  // Check the acknowledge rules on every reg_clk cycle
  always @(posedge reg_clk) begin
    if (reg_ack === 1'b1) begin
      ack_count++;
    end
    if ($isunknown(reg_ack) || $isunknown(reg_rdata)) begin
      if (reg_rst_n === 1'b1 && previous_reg_rst_n === 1'b1) begin
        fail("reg_ack or reg_rdata unknown out of reset");
      end
    end
    if (reg_ack === 1'b1 && previous_ack === 1'b1) begin
      fail("reg_ack high for two cycles");
    end
    if (reg_ack === 1'b0 && reg_rdata !== 8'd0) begin
      fail("reg_rdata not 0 without reg_ack");
    end
    if (reg_ack === 1'b1 && previous_reg_rst_n !== 1'b1) begin
      fail("reg_ack while reg_rst_n low");
    end
    previous_ack = reg_ack;
    previous_reg_rst_n = reg_rst_n;
  end

  // Record where reg_ack rises
  always @(posedge reg_clk) begin
    #1;
    if (reg_ack === 1'b1 && !ack_seen) begin
      ack_rise_time = $time - 1;
      if (!rst_n && ack_rise_time - core_reset_time > RESET_SIGHT) begin
        fail($sformatf("reg_ack while rst_n low since %0t", core_reset_time));
      end
    end
    ack_seen = (reg_ack === 1'b1);
  end

  // Check that the read value is stable for two reg_clk cycles before it is captured
  always @(dut.hold_rdata) begin
    read_value_change_time = $time;
  end

  always @(posedge reg_clk) begin
    if (dut.complete && $time - read_value_change_time < 2 * REG_PERIOD) begin
      fail($sformatf("hold_rdata changed %0d ps before its capture", $time - read_value_change_time));
    end
  end

  // Check that the request fields are stable for two clk cycles before they are used
  always @(dut.hold_write or dut.hold_address or dut.hold_wdata) begin
    request_change_time = $time;
  end

  always @(posedge clk) begin
    if (rst_n && dut.perform && $time - request_change_time < 2 * CLK_PERIOD) begin
      fail($sformatf("request fields changed %0d ps before their capture", $time - request_change_time));
    end
  end

  // Count writes applied to WATERMARK
  always @(posedge clk) begin
    if (rst_n && dut.perform && dut.hold_write && dut.hold_address == 4'd0) begin
      write_count++;
    end
  end

  // Check WATERMARK during reset
  always @(posedge clk) begin
    reset_sampled = !rst_n;
    #1;
    if (reset_sampled && watermark !== RESET_VALUE) begin
      fail("watermark not at its reset value during rst_n");
    end
  end

  // Run one access from the reg_clk side, called just after a reg_clk edge.
  // The host drops reg_req after the edge that ends the ack cycle, the latest the protocol allows.
  task automatic access(input logic write, input logic [3:0] address, input logic [7:0] data,
                        output logic [7:0] rdata, output int cycles, output logic acked);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    cycles = 0;
    acked = 1'b0;
    rdata = 8'd0;
    while (!acked && cycles < WAIT_LIMIT && reg_rst_n) begin
      @(posedge reg_clk);
      #1;
      cycles++;
      if (reg_ack === 1'b1) begin
        acked = 1'b1;
        rdata = reg_rdata;
      end
    end
    if (acked) begin
      @(posedge reg_clk);
      #1;
    end
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 4'd0;
    reg_wdata = 8'd0;
  endtask

  task automatic expect_access(input logic write, input logic [3:0] address, input logic [7:0] data,
                               input logic [7:0] expected, input int limit);
    logic [7:0] rdata;
    int cycles;
    logic acked;
    access(write, address, data, rdata, cycles, acked);
    if (!acked) begin
      fail($sformatf("no ack for %s of address %0d", write ? "write" : "read", address));
    end else begin
      if (limit == ACK_LIMIT && cycles > longest_ack) begin
        longest_ack = cycles;
      end
      if (cycles > limit) begin
        fail($sformatf("ack after %0d reg_clk cycles", cycles));
      end
      if (rdata !== expected) begin
        fail($sformatf("address %0d returned %02h, expected %02h", address, rdata, expected));
      end
    end
  endtask

  task automatic settle(input int reg_cycles);
    repeat (reg_cycles) @(posedge reg_clk);
    #1;
  endtask

  // Write and read back every register
  task automatic run_write_read;
    start_case("write_read");
    expect_access(1'b0, 4'd0, 8'h00, RESET_VALUE, ACK_LIMIT);
    expect_access(1'b0, 4'd1, 8'h00, 8'(L1_DEPTH), ACK_LIMIT);
    expect_access(1'b0, 4'd7, 8'h00, 8'h00, ACK_LIMIT);
    foreach (write_values[i]) begin
      expect_access(1'b1, 4'd0, write_values[i], 8'h00, ACK_LIMIT);
      if (watermark !== write_values[i]) begin
        fail($sformatf("watermark %02h after writing %02h", watermark, write_values[i]));
      end
      expect_access(1'b0, 4'd0, 8'h00, write_values[i], ACK_LIMIT);
    end
    expect_access(1'b1, 4'd1, 8'h03, 8'h00, ACK_LIMIT);
    expect_access(1'b0, 4'd1, 8'h00, 8'(L1_DEPTH), ACK_LIMIT);
    expect_access(1'b1, 4'd15, 8'h5a, 8'h00, ACK_LIMIT);
    expect_access(1'b0, 4'd15, 8'h00, 8'h00, ACK_LIMIT);
    expect_access(1'b0, 4'd0, 8'h00, write_values[$size(write_values) - 1], ACK_LIMIT);
    finish_case;
  endtask

  // Start a request in the first reg_clk cycle after reg_rst_n ends
  task automatic run_first_after_reg_reset;
    start_case("first_after_reg_reset");
    for (int length = 1; length <= 3; length++) begin
      reg_rst_n = 1'b0;
      settle(length);
      reg_rst_n = 1'b1;
      expect_access(1'b1, 4'd0, 8'(8'h20 + length), 8'h00, ACK_LIMIT);
      expect_access(1'b0, 4'd0, 8'h00, 8'(8'h20 + length), ACK_LIMIT);
    end
    finish_case;
  endtask

  // Start requests right after rst_n ends and while it is still low
  task automatic run_first_after_core_reset;
    start_case("first_after_core_reset");
    for (int length = 1; length <= 40; length += 13) begin
      expect_access(1'b1, 4'd0, 8'h77, 8'h00, ACK_LIMIT);
      @(posedge clk);
      #1;
      rst_n = 1'b0;
      core_reset_time = $time;
      repeat (length) @(posedge clk);
      #1;
      rst_n = 1'b1;
      if (watermark !== RESET_VALUE) begin
        fail("watermark not at its reset value after rst_n");
      end
      @(posedge reg_clk);
      #1;
      expect_access(1'b0, 4'd0, 8'h00, RESET_VALUE, ACK_LIMIT);
    end
    expect_access(1'b1, 4'd0, 8'h33, 8'h00, ACK_LIMIT);
    fork
      begin
        @(posedge clk);
        #1;
        rst_n = 1'b0;
        core_reset_time = $time;
        repeat (200) @(posedge clk);
        #1;
        rst_n = 1'b1;
      end
      begin
        settle(1);
        expect_access(1'b0, 4'd0, 8'h00, RESET_VALUE, WAIT_LIMIT);
        expect_access(1'b1, 4'd0, 8'h44, 8'h00, ACK_LIMIT);
      end
    join
    expect_access(1'b0, 4'd0, 8'h00, 8'h44, ACK_LIMIT);
    finish_case;
  endtask

  // Pulse rst_n at every offset through one access
  task automatic run_core_reset_mid_access(input logic write);
    logic [7:0] rdata;
    int cycles;
    logic acked;
    int acks_before;
    int writes_before;
    logic [7:0] written = 8'hc3;
    logic [7:0] prior = 8'h5c;
    logic [7:0] final_value;
    logic early;
    logic late;
    start_case(write ? "core_reset_mid_write" : "core_reset_mid_read");
    foreach (reset_lengths[n]) begin
      for (int delay = 0; delay < 70; delay++) begin
        expect_access(1'b1, 4'd0, prior, 8'h00, ACK_LIMIT);
        settle(2);
        acks_before = ack_count;
        writes_before = write_count;
        core_reset_time = 0;
        fork
          access(write, 4'd0, written, rdata, cycles, acked);
          begin
            repeat (delay) @(posedge clk);
            #1;
            rst_n = 1'b0;
            core_reset_time = $time;
            repeat (reset_lengths[n]) @(posedge clk);
            #1;
            rst_n = 1'b1;
          end
        join
        settle(20);
        if (!acked) begin
          fail($sformatf("no ack, reset at offset %0d for %0d cycles", delay, reset_lengths[n]));
          continue;
        end
        if (ack_count - acks_before != 1) begin
          fail($sformatf("%0d acks, reset at offset %0d", ack_count - acks_before, delay));
        end
        early = core_reset_time < ack_rise_time - RESET_SIGHT;
        late = core_reset_time > ack_rise_time;
        final_value = write ? watermark : rdata;
        if (early && final_value !== (write ? written : RESET_VALUE)) begin
          fail($sformatf("got %02h, reset at offset %0d for %0d cycles before the ack",
                         final_value, delay, reset_lengths[n]));
        end
        if (late && final_value !== (write ? RESET_VALUE : prior)) begin
          fail($sformatf("got %02h, reset at offset %0d after the ack", final_value, delay));
        end
        if (!early && !late) begin
          window_outcomes++;
          if (write && final_value !== written && final_value !== RESET_VALUE) begin
            fail($sformatf("got %02h, reset at offset %0d near the ack", final_value, delay));
          end
          if (!write && rdata !== prior && rdata !== RESET_VALUE) begin
            fail($sformatf("read %02h, reset at offset %0d near the ack", rdata, delay));
          end
        end
        if (write && !late && write_count == writes_before) begin
          fail($sformatf("write not applied, reset at offset %0d", delay));
        end
      end
    end
    finish_case;
  endtask

  // Pulse reg_rst_n at every offset through a write, then request in the first cycle after it
  task automatic run_reg_reset_mid_write;
    logic [7:0] rdata;
    int cycles;
    logic acked;
    int acks_before;
    int writes_before;
    logic [7:0] written = 8'h96;
    logic [7:0] prior = 8'h69;
    logic [7:0] next_value;
    start_case("reg_reset_mid_write");
    for (int length = 1; length <= 3; length += 2) begin
      for (int delay = 0; delay < 8 * REG_PERIOD; delay += 1000) begin
        expect_access(1'b1, 4'd0, prior, 8'h00, ACK_LIMIT);
        settle(2);
        acks_before = ack_count;
        writes_before = write_count;
        fork
          access(1'b1, 4'd0, written, rdata, cycles, acked);
          begin
            #(delay);
            @(posedge reg_clk);
            #1;
            reg_rst_n = 1'b0;
          end
        join
        if (reg_rst_n) begin
          fail("reset not applied before the access ended");
        end
        settle(length);
        next_value = 8'(8'h80 + delay / 1000);
        if (ack_count - acks_before != (acked ? 1 : 0)) begin
          fail($sformatf("ack count %0d, reset at %0d ps", ack_count - acks_before, delay));
        end
        if (acked && watermark !== written) begin
          fail("acknowledged write lost");
        end
        if (!acked && watermark !== written && watermark !== prior) begin
          fail($sformatf("watermark %02h after an aborted write", watermark));
        end
        if (write_count - writes_before > 1) begin
          fail($sformatf("write applied %0d times", write_count - writes_before));
        end
        reg_rst_n = 1'b1;
        expect_access(1'b1, 4'd0, next_value, 8'h00, ACK_LIMIT);
        if (watermark !== next_value) begin
          fail($sformatf("watermark %02h after writing %02h", watermark, next_value));
        end
      end
    end
    finish_case;
  endtask

  initial begin
    $display("phase %0d ps", phase);

    // Hold both resets, then release rst_n first
    start_case("reset_values");
    repeat (4) @(posedge reg_clk);
    #1;
    if (reg_ack !== 1'b0 || reg_rdata !== 8'd0) begin
      fail("outputs not 0 in reset");
    end
    if (watermark !== RESET_VALUE) begin
      fail("watermark not at its reset value");
    end
    @(posedge clk);
    #1;
    rst_n = 1'b1;
    settle(2);
    reg_rst_n = 1'b1;
    finish_case;

    run_write_read;
    run_first_after_reg_reset;
    run_first_after_core_reset;
    run_core_reset_mid_access(1'b1);
    run_core_reset_mid_access(1'b0);
    run_reg_reset_mid_write;

    $display("longest ack %0d reg_clk cycles, %0d resets near an ack", longest_ack, window_outcomes);
    $display("RESULT %0d passed, %0d failed", cases_passed, cases_failed);
    $finish;
  end

  // Stop a hung run
  initial begin
    #(200_000_000);
    $display("FAIL timeout");
    $display("RESULT %0d passed, %0d failed", cases_passed, cases_failed + 1);
    $finish;
  end

endmodule
