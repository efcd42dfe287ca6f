# Port trace harness

The trace harness records every port of `store_queue` at every rising clk edge of the testbench's
workload run. Two traces taken with the same testbench are identical when the two versions of the
RTL behave the same at the ports, so you can use a trace comparison to confirm that a change (a
retiming, a renaming, a rewrite of a unit) did not alter behaviour.

The harness is the testbench of `design.json` (`tb/store_queue_tb.sv` and its include files) run
with `+test=workload` and `+period_ns` set to the period of `clk`, exactly as in the bench run.
`trace_harness.sv` adds a recorder module, bound into `store_queue`, that writes the trace. It is
built with Verilator (`--binary --timing`, one simulation thread, two compile jobs). Every X
assignment and every initial value is fixed to 0, so the result does not depend on the build. The
C++ is compiled at `-O0`, which cut the build from 71 s to about 30 s, while the run itself takes
about 0.5 s.

## Running

| command | result |
|---|---|
| `make trace` | writes `build/trace/current.trace` from the working tree |
| `make trace-compare REF=<revision>` | exports `design.json` and `rtl/` of the revision into `build/trace/ref-<commit>/src`, traces it with the testbench and recorder of the working tree, and compares it with the current trace |
| `python3 tests/trace/compare_traces.py REF CURRENT --leave-out fw0_wait,fw0_wait_index,fw1_wait,fw1_wait_index` | compares all other ports, as for stepping B0, whose wait pins differ from A0 by design, and prints in how many cycles the left-out ports differ |
| `make trace-selftest` | applies `tests/cases/trace/sd_ready_late.patch` to a copy of the working tree and passes only when the comparison rejects it with `sd_ready` among the differing ports |

`make trace` takes about 30 to 50 s, and the other two targets about 60 to 75 s, because they
build twice. The revision given as `REF` must contain `design.json`, every file it lists and
`rtl/models/`, otherwise the comparison fails before it starts. A missing `verilator`, a failed
build, or a run that crashes or does not finish in 60 s fails the target.

The testbench still checks the RTL during the run and prints its verdict. A run that ends in
`BENCH FAIL` still gives a valid trace, so the harness only notes it. This is what happens in
`make trace-selftest`, where the testbench reports `sd_ready not 1 out of reset` at edge 31.

## Netlist trace

`run_gate_trace.py` records the same trace from a final netlist instead of the RTL. `make handoff`
runs it on the final netlist of each stepping and compares the result with the frozen trace, for
B0 without the wait ports, and with the trace of the stepping's own RTL on every port but `scan_out`:

    python3 tests/trace/run_gate_trace.py --netlist build/final/store_queue.v \
        --out build/trace/gate_a0 --trace build/trace/gate_a0.trace
    python3 tests/trace/run_gate_trace.py --netlist build/b0/final/store_queue.v \
        --bench-root build/b0 --plusargs +stepping=B0 --out build/trace/gate_b0 --trace build/trace/gate_b0.trace

The testbench, its plusargs and the recorder are those of the RTL trace, and the testbench holds
`scan_en` at 0, so the clock gates follow their functional enables. The netlist is built in
Verilator with the register file models of `rtl/models/` and run-time copies of the kit's cell
models, written by `prepare_models` of `tests/scan/run_scan_shift.py`: one copy for each
threshold flavour, each primitive once, and every flop and latch output 10 ps late, so that a flop
whose clock passes more buffers than the flop before it cannot capture that flop's new value. The
specify blocks are not simulated, so every cell has zero delay apart from those 10 ps.

Every X and initial value is 0, as in the RTL trace, so the register files start empty. The kit's
flops store the complement of D and drive it on QN, and synthesis feeds D with the register's next
value, so a flop primitive starting at 0 would start its register at 1. The copies therefore give
the flop primitive (`altos_dff`) an initial value of 1, and every register starts at 0, as in the
RTL. Registers that reset do not depend on this, but data registers that reach a port before their
first write do.

Icarus Verilog cannot compile the testbench, which is why Verilator is used. Verilator joins its
C++ into one file for each compile job unless `--output-groups` says otherwise, and one file of the
whole netlist took more than 4 GB in the compiler. With `--output-groups 48` the 254 parts of the
netlist were compiled one by one, about 5 s each at `-O0`.

The netlist's `scan_out` carries the last flop of each chain, while the RTL ties it to 0, so `make
handoff` leaves `scan_out` out of every netlist comparison. `make gate-trace-selftest` traces a copy
of A0's netlist in which `tests/cases/views/netlist_swapped_mask.sed` swaps the loads of
`ld0_mask[0]` and `ld0_mask[1]`, and passes only when the comparison rejects it at a `fw0` output.

A missing tool or file, a failed build, a run that crashes, or a run that does not finish within
`--time-limit` (3,600 s) fails the driver.

No final database of the current flow existed when the driver was written. It was run on the
global-route database of run `L3` (`runs/07_closure.rst`) taken through the final stage without
detailed routes (58,719 cells besides taps and fill), and on the B0 ECO of that database, placed
but not routed. The
build took 875 s with one compile job and 548 s with two, about 160 s of it in Verilator itself,
and the run of 1,600 cycles took 77 to 97 s. The testbench passed on both netlists, and both traces
equalled the frozen trace on every compared port.

## Comparison

The comparison passes only when both traces have the same header and the same lines. Otherwise it
prints the first differing cycle, the ports that differ there with both values, and the number of
differing cycles, and it fails. Note that the testbench follows `st_ready`, `sd_ready` and the
answers, so after the first difference the two runs see different inputs and only the first
difference is meaningful.

| exit status of `compare_traces.py` | meaning |
|---|---|
| 0 | identical |
| 1 | different |
| 2 | a trace is missing, empty or malformed |

## Trace format

The first line names the ports in the order of the `store_queue` port list, starting with
`cycle`. Each following line holds the cycle number and every port value in hexadecimal. Line N
is written 100 ps after rising clk edge N, so it contains the inputs sampled at edge N and the
outputs registered at that edge. `reg_ack` and `reg_rdata` are shown as they are at that moment,
and no `reg_clk` edge falls on these instants. Cycle N is also edge N in the messages of the
testbench.

## Limitations

The stimulus is whatever the testbench of the working tree does for `+test=workload`, so a change
to `tb/` changes every trace. Both sides of `make trace-compare` use the same testbench, so the
comparison remains valid. The recorder lists the ports by name. A port added to `store_queue` is
not recorded until it is added to `trace_recorder`, and a port that a revision lacks stops that
build.
