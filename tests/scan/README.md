# Scan shift simulation

This check shifts a known pattern through every scan chain of a stitched database and compares
each bit that leaves `scan_out` with the bit that entered `scan_in` a chain length earlier. You run
it with `make scan-shift`, which reads `$(BUILD)/stitch/store_queue.odb` and the chain file
`$(BUILD)/stitch/chains.txt`. With `SCAN_STAGE=cts` (or `route`, `final`) you simulate a later
database against the same chain file. The results go to `$(BUILD)/scan_shift/` (or
`SCAN_SHIFT_DIR`), one folder for each run.

## Simulation

The driver `run_scan_shift.py` writes the netlist of the database with OpenROAD
(`write_netlist.tcl`, taps and fill left out, no power pins) and compiles it in Icarus Verilog 13
(`iverilog -g2012`) with the kit's cell models from `$FLOW_HOME/platforms/asap7/verilog/stdcell`
and the register file models in `rtl/models/`. The kit ships RVT models only. The driver writes
run-time copies into the run folder, one for each of the R, L and SL flavours, with the cell names
changed and the models otherwise as shipped. The copies also differ in two ways:

- Each primitive is defined once, because every kit file repeats them.
- The output of every flop and latch is delayed by 10 ps (one step of the models' timescale).

All cells have zero delay, so a flop whose clock passes through more cells than the flop before it
(a clock gate, or a deeper branch of the tree) could capture that flop's new value. The 10 ps delay
rules this out. Runs on the stitch and clock tree databases of one layout also passed without it.

The testbench `scan_shift_tb.sv` holds `scan_en` at 1 and runs `clk` and `reg_clk` at 100 MHz,
with `reg_clk` a quarter period behind. All functional inputs are left unconnected, so their X
values reach the logic. A chain can only pass if shift does not depend on them, and a clock gate
passes its clock only if its test enable is on `scan_en`. Each chain is driven and sampled at the
falling edge of its own clock.

The pattern on each chain runs in four phases, each `F` cycles long, where `F` is the longest chain
plus 16:

| phase | bits shifted in |
|---|---|
| fill | zeros |
| walking one | a single one, then zeros |
| alternating | 0101..., opposite in neighbouring chains |
| random | a hash of the chain and the cycle |

## Checks

The driver reads the chain file and fails unless it holds exactly 16 `clk` chains (0 to 15) and one
`reg_clk` chain (16), each with its flop count equal to its flop lines and closed by its `out` line.
The parity of a chain is the number of `inverted` links, the `out` link included, modulo 2.

| check | fails when |
|---|---|
| latency | the walking one does not reach `scan_out` within `F` cycles, or reaches it after a number of flops or with a parity other than the chain file's |
| bits | any `scan_out` bit from the cycle the chain is full to the end is X, Z or differs from the input bit a chain length earlier, inverted when the parity is 1 |

The latency check measures the chain in the netlist itself, so a chain file that no longer matches
the netlist fails even when its own count is consistent. The driver prints the progress and one
line for each chain, for example:

    scan: chain 5: 418 flops, parity 0, measured 418 flops, parity 0, 1320 bits checked, 0 mismatches
    scan: PASS all 17 chains

A missing tool, database, chain file or model, an Icarus older than 13, a compile error, a
simulation without a verdict, or one longer than 30 minutes fails the check.

## Bad inputs

`make scan-shift` also runs the simulation on two damaged netlists. The driver applies a Tcl case
from `tests/cases/scan/` to the database before it writes the netlist, and with `--must-fail` it
passes only when the simulation runs to a verdict and finds a failing chain.

| case | damage | result on the stitch database |
|---|---|---|
| `bypassed_flop.tcl` | the eleventh flop of chain 5 is taken out of the chain | chain 5 measured at 417 flops with parity 1 against 418 and 0, 879 of 1,320 bits differ |
| `gate_test_enable_low.tcl` | the test enable of the drain queue's clock gate is tied low | chains 1 to 14 each have 223 to 229 of about 1,320 bits wrong, from the alternating phase on |

## Run time

One run takes about 4 minutes: 1 s for the netlist, 10 s to compile and 225 to 240 s to simulate
the 1,737 cycles of about 54,000 cells. The three runs of `make scan-shift` are independent, so
`make -j3 scan-shift` takes about as long as one.

## Limitations

Only shift is simulated. Capture, timing of the shift paths and the scan ports' constraints are
left to static timing. The kit's models are typical-corner RVT, and the L and SL copies assume
that the flavours have the same function, which holds for the cells of this kit. Icarus prints
`sorry: ifnone with an edge-sensitive path is not supported` for nine lines of the models' specify
blocks. Specify blocks are not simulated, so the driver only counts these lines.
