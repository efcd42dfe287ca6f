# Four-state reset check

This check simulates `store_queue` in Icarus Verilog 13 (`iverilog -g2012`) with the files of
`design.json` and the macro models in `rtl/models/`. Icarus keeps X and Z, so a flop that reset
does not reach, or a macro word that is read before it was written, shows up at the ports. You run
it with `make xcheck`. It takes about 4 s, and the logs are written to `build/xcheck/`.

## Stimulus

Both resets are held with every input driven to known pseudo-random values. `rst_n` is driven
high after 36 clk edges and `reg_rst_n` after four `reg_clk` edges. The macro contents start
unknown. After reset the testbench runs 400 clk cycles of light traffic: loads on both pipes
(each pipe about three cycles in four), stores and their data, retire kept 30 stores behind
allocation so that stores migrate into level two, one squash into level two at cycle 250 after
reset, a random `dc_ready`, and a DEPTH read, a WATERMARK write and a WATERMARK read on the
register port.

## Checks

Ports are sampled at each falling edge of their own clock, where they hold the values that the
next rising edge will see. `rst_n` is registered at the port, so the `clk` domain is reset at a
reset edge, a rising edge whose preceding rising edge sampled `rst_n` low. `reg_rst_n` acts at the
rising edge that samples it low. The checks of a domain start at the first falling edge after its
reset has acted, that is after the first reset edge of `clk` or the first `reg_clk` edge that
sampled `reg_rst_n` low. The outputs fall into two groups:

| group | ports |
|---|---|
| control | `fwN_valid`, `fwN_status`, `fwN_wait`, `fwN_wait_index`, `fwN_l2_valid`, `fwN_l2_status`, `st_ready`, `sd_ready`, `dc_valid`, `scan_out`, `reg_ack` |
| data | `fwN_data`, `fwN_l2_data`, `dc_addr`, `dc_mask`, `dc_data`, `reg_rdata` |

The interface requires a data output to be 0 whenever its valid is 0, so data outputs are checked
at every edge and not only while their valid is 1.

| check | fails when |
|---|---|
| `control_known` | any bit of a control output is X or Z at a checked edge |
| `data_known` | any bit of a data output is X or Z at a checked edge |
| `zero_in_reset` | any `clk` output is not exactly 0 after a reset edge, or a `reg_clk` output after an edge that sampled `reg_rst_n` low |
| `traffic_ran` | fewer than 100 stores drained, fewer than 50 level-two answers, or not all three register accesses acknowledged |

`traffic_ran` makes sure that the run reached the drain, level two and the register port, because
an unknown can also show up as traffic that stops.

A further step runs the same testbench with `tests/cases/xcheck/sq_commit_no_reset.sv` in place of
`rtl/sq_commit.sv`. That copy leaves `commit_valid` out of reset, and the step passes only when
`control_known` fails on it. The driver prints each check, ends with a line such as
`5 passed, 0 failed`, and exits with status 1 if anything failed. A missing `iverilog` or `vvp`,
an Icarus older than 13, a compile error, or a simulation that does not finish in 50 s fails the
check.

## Limitations

Icarus 12 (`/usr/bin/iverilog` on this machine) did not finish the good run in 120 s, so the
driver refuses versions before 13. Icarus 13 prints `sorry: constant selects in always_*
processes are not fully supported` for several lines of the RTL. This only makes those processes
sensitive to the whole vector, so the driver shows these lines as notes and goes on. Note also
that Icarus 13 returns 1 from `$isunknown` for some fully known concatenations (for example a
1-bit and a 2-bit signal), so the testbench checks each port on its own.

RTL simulation takes the else branch of an `if` whose condition is X. An unknown that only steers
such a branch does not reach the ports and is not found. The broken copy shows this. Its unknown
`commit_valid` stops the drain (0 stores drained) while `dc_valid` stays known. The check finds it
only through `fw0_status` and `fw1_status` from cycle 291, after the squash at cycle 286, and
through `st_ready` from cycle 311.
