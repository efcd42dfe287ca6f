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
