// RAM wrapper testbench

`timescale 1ps / 1ps

module ram_wrappers_tb;

  logic clk = 1'b0;
  int failures = 0;
  int seed = 1;

  logic small_read_enable = 1'b0;
  logic [4:0] small_read_address = '0;
  logic small_write_enable = 1'b0;
  logic [4:0] small_write_address = '0;
  logic [45:0] small_write_data = '0;
  logic [45:0] small_write_mask = '0;
  logic [45:0] small_read_data;
  logic [45:0] small_expected [32];

  logic large_read_enable = 1'b0;
  logic [5:0] large_read_address = '0;
  logic large_write_enable = 1'b0;
  logic [5:0] large_write_address = '0;
  logic [63:0] large_write_data = '0;
  logic [63:0] large_write_mask = '0;
  logic [63:0] large_read_data;
  logic [63:0] large_expected [64];
  logic [45:0] small_hold;
  logic [63:0] large_hold;

  ram_32x46 small_ram (
    .clk           (clk),
    .read_enable   (small_read_enable),
    .read_address  (small_read_address),
    .write_enable  (small_write_enable),
    .write_address (small_write_address),
    .write_data    (small_write_data),
    .write_mask    (small_write_mask),
    .read_data     (small_read_data)
  );

  ram_64x64 large_ram (
    .clk           (clk),
    .read_enable   (large_read_enable),
    .read_address  (large_read_address),
    .write_enable  (large_write_enable),
    .write_address (large_write_address),
    .write_data    (large_write_data),
    .write_mask    (large_write_mask),
    .read_data     (large_read_data)
  );

  always #588 clk = ~clk;

  task automatic fail(input string message);
    $display("FAIL %s (time %0t)", message, $time);
    failures++;
  endtask

  // Drive one cycle of random traffic on both RAMs and keep the expected contents
  task automatic step(input logic fill);
    logic [45:0] small_read_old;
    logic [63:0] large_read_old;
    logic small_read;
    logic large_read;
    small_read = fill ? 1'b0 : 1'($urandom(seed));
    large_read = fill ? 1'b0 : 1'($urandom(seed));
    small_read_enable = small_read;
    small_read_address = 5'($urandom(seed));
    small_write_enable = fill ? 1'b1 : 1'($urandom(seed));
    small_write_address = fill ? small_write_address + 5'd1 : 5'($urandom(seed));
    small_write_data = {$urandom(seed), $urandom(seed)};
    small_write_mask = fill ? '1 : {$urandom(seed), $urandom(seed)};
    large_read_enable = large_read;
    large_read_address = 6'($urandom(seed));
    large_write_enable = fill ? 1'b1 : 1'($urandom(seed));
    large_write_address = fill ? large_write_address + 6'd1 : 6'($urandom(seed));
    large_write_data = {$urandom(seed), $urandom(seed)};
    large_write_mask = fill ? '1 : {$urandom(seed), $urandom(seed)};

    // Force a read and a write of one word at some edges
    if (!fill && $urandom(seed) % 4 == 0) begin
      small_read_address = small_write_address;
      large_read_address = large_write_address;
    end

    small_read_old = small_expected[small_read_address];
    large_read_old = large_expected[large_read_address];
    @(posedge clk);
    if (small_write_enable) begin
      small_expected[small_write_address] = (small_write_data & small_write_mask)
          | (small_expected[small_write_address] & ~small_write_mask);
    end
    if (large_write_enable) begin
      large_expected[large_write_address] = (large_write_data & large_write_mask)
          | (large_expected[large_write_address] & ~large_write_mask);
    end
    #1;
    if (small_read && small_read_data !== small_read_old) begin
      fail($sformatf("ram_32x46 read %012h, expected %012h", small_read_data, small_read_old));
    end
    if (large_read && large_read_data !== large_read_old) begin
      fail($sformatf("ram_64x64 read %016h, expected %016h", large_read_data, large_read_old));
    end
    if (!small_read && small_read_data !== small_hold) begin
      fail("ram_32x46 read_data changed without a read");
    end
    if (!large_read && large_read_data !== large_hold) begin
      fail("ram_64x64 read_data changed without a read");
    end
    small_hold = small_read_data;
    large_hold = large_read_data;
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    $display("CASE fill");
    small_write_address = 5'd31;
    large_write_address = 6'd63;
    for (int i = 0; i < 64; i++) begin
      step(1'b1);
    end
    $display("CASE random");
    for (int i = 0; i < 20000; i++) begin
      step(1'b0);
    end
    $display("RESULT %0d failures", failures);
    $finish;
  end

endmodule
