// Scan shift testbench

`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 17;
  localparam int REPORTED_MISMATCHES = 4;

  reg clk = 0;
  reg reg_clk = 0;
  reg scan_en = 1;
  reg [CHAINS-1:0] scan_in = 0;
  wire [CHAINS-1:0] scan_out;

  // Functional inputs stay unconnected, so shift must not depend on them
  store_queue dut (
    .clk(clk),
    .reg_clk(reg_clk),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Chains as listed by the driver
  integer chain_clock [CHAINS];
  integer chain_length [CHAINS];
  integer chain_parity [CHAINS];
  integer fill;
  integer cycles;

  // Results by chain
  integer checked [CHAINS];
  integer mismatches [CHAINS];
  integer measured_length [CHAINS];
  integer measured_parity [CHAINS];
  reg previous [CHAINS];

  integer cycle_count [2];

  // Input bit of a chain at a cycle: zeros, a walking one, zeros, alternating, then pseudo-random
  function automatic reg pattern(input integer chain, input integer cycle);
    reg [31:0] mix;
    if (cycle < fill) return 0;
    if (cycle == fill) return 1;
    if (cycle <= 2 * fill) return 0;
    if (cycle <= 3 * fill) return (cycle + chain) % 2;
    mix = cycle * 32'h9e3779b1 ^ (chain + 1) * 32'h85ebca77;
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h2c1b3c6d;
    return mix[17];
  endfunction

  // Compare one output bit with the bit shifted in a chain length earlier
  task automatic sample(input integer chain, input integer cycle);
    reg value;
    reg expected;
    value = scan_out[chain];

    // Measure the latency and inversion by the arrival of the walking one
    if (measured_length[chain] < 0 && cycle >= fill && cycle <= 2 * fill
        && value !== 1'bx && value !== 1'bz && previous[chain] !== 1'bx && previous[chain] !== 1'bz
        && value !== previous[chain]) begin
      measured_length[chain] = cycle - fill + 1;
      measured_parity[chain] = !value;
    end
    previous[chain] = value;

    if (cycle >= chain_length[chain] - 1) begin
      expected = pattern(chain, cycle - chain_length[chain] + 1) ^ (chain_parity[chain] != 0);
      checked[chain] = checked[chain] + 1;
      if (value !== expected) begin
        if (mismatches[chain] < REPORTED_MISMATCHES) begin
          $display("scan: chain %0d cycle %0d: scan_out is %b, expected %b", chain, cycle, value, expected);
        end
        mismatches[chain] = mismatches[chain] + 1;
      end
    end
  endtask

  // Sample and drive the chains of one clock at its falling edge
  task automatic falling_edge(input integer clock);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_clock[chain] == clock) begin
        sample(chain, cycle_count[clock]);
        scan_in[chain] = pattern(chain, cycle_count[clock] + 1);
      end
    end
    cycle_count[clock] = cycle_count[clock] + 1;
  endtask

  // Read the chain list
  initial begin
    integer file;
    integer fields;
    integer index;
    integer clock;
    integer length;
    integer parity;
    string path;
    fill = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_clock[chain] = -1;
      checked[chain] = 0;
      mismatches[chain] = 0;
      measured_length[chain] = -1;
      measured_parity[chain] = -1;
      previous[chain] = 1'bx;
    end
    cycle_count[0] = 0;
    cycle_count[1] = 0;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("scan: FAIL no +chains= file given");
      $fatal(1);
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("scan: FAIL cannot open %s", path);
      $fatal(1);
    end
    while (!$feof(file)) begin
      fields = $fscanf(file, "%d %d %d %d\n", index, clock, length, parity);
      if (fields == 4 && index >= 0 && index < CHAINS) begin
        chain_clock[index] = clock;
        chain_length[index] = length;
        chain_parity[index] = parity;
        if (length > fill) fill = length;
      end
    end
    $fclose(file);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_clock[chain] < 0) begin
        $display("scan: FAIL chain %0d is not in %s", chain, path);
        $fatal(1);
      end
    end
    fill = fill + 16;
    cycles = 4 * fill + 1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern(chain, 0);
    end
    $display("scan: shifting %0d cycles into %0d chains, longest %0d flops", cycles, CHAINS, fill - 16);
  end

  // Run both clocks at 100 MHz, reg_clk a quarter period behind clk
  always #5 clk = ~clk;
  initial begin
    #2.5;
    forever #5 reg_clk = ~reg_clk;
  end

  always @(negedge clk) begin
    if (cycle_count[0] < cycles) begin
      falling_edge(0);
      if (cycle_count[0] % fill == 0) begin
        $display("scan: clk cycle %0d of %0d", cycle_count[0], cycles);
      end
    end
  end

  always @(negedge reg_clk) begin
    if (cycle_count[1] < cycles) begin
      falling_edge(1);
    end
  end

  // Report each chain and the verdict
  initial begin
    integer failures;
    failures = 0;
    wait (cycles > 0 && cycle_count[0] >= cycles && cycle_count[1] >= cycles);
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d: %0d flops, parity %0d, measured %0d flops, parity %0d, %0d bits checked, %0d mismatches",
               chain, chain_length[chain], chain_parity[chain], measured_length[chain], measured_parity[chain],
               checked[chain], mismatches[chain]);
      if (measured_length[chain] < 0) begin
        $display("scan: FAIL chain %0d: the walking one never reached scan_out[%0d]", chain, chain);
        failures = failures + 1;
      end else if (measured_length[chain] != chain_length[chain] || measured_parity[chain] != chain_parity[chain]) begin
        $display("scan: FAIL chain %0d: the netlist shifts through %0d flops with parity %0d, the chain file lists %0d with parity %0d",
                 chain, measured_length[chain], measured_parity[chain], chain_length[chain], chain_parity[chain]);
        failures = failures + 1;
      end
      if (mismatches[chain] > 0) begin
        $display("scan: FAIL chain %0d: %0d of %0d bits differ", chain, mismatches[chain], checked[chain]);
        failures = failures + 1;
      end
    end
    if (failures > 0) begin
      $display("scan: FAIL %0d failures", failures);
      $fatal(1);
    end
    $display("scan: PASS all %0d chains", CHAINS);
    $finish;
  end

endmodule
