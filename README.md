# Store queue

`store_queue` is the two-level store queue of a server core's load-store unit, for ASAP7 at
850 MHz. Stores enter a 16-entry level one in flops, which both load pipes search every cycle
for store-to-load forwarding. Past a programmable watermark the oldest stores move into level
two, two banks of three ways by 32 sets in 18 register-file macros, behind a counting filter.
Committed stores drain to the data cache in age order, one per cycle, with their order kept in
a 19th macro. The block is flat, with 19 macros and about 56,000 placed standard cells.

![Layout](runs/16_release.png)

The picture shows the final A0 layout of run 16, the release run (`runs/15_clean_signoff.rst`): cells coloured
by unit, the register files in the north corners with their pin channels, the level-one region
in the south half, the port strip along the south edge and the clock tree's routes.

## Status

A clean build repeats exactly. Run 23 (`runs/23_repeatable_build.rst`) ran
`make signoff THREADS=7` twice side by side, from clean `--no-tags` clones of `ca2e837` at
two different paths on one machine, and both folders hold the same netlists, DEF files and
GDS (apart from its date stamps) for both steppings, with the same figures at every stage.
Every figure below therefore holds for any clean build of these scripts with the same tools.

Stepping A0 is signed off. Its sign-off reads SIGNOFF PASS (28 passed; setup +30.2 ps at
SS, hold +5.2 ps at FF, clock slew 31.4 ps at TT), with A0's own scripts passing. In the two
clean runs both sign-offs failed only on `record`, whose figures came from an earlier build.
`99cdb60` renewed `runs/signoff.csv` from run 23 with `signoff run --record` and restated the
pending rows, and `make signoff` of `99cdb60`, run again in both folders on their builds,
exited 0 in each: A0 SIGNOFF PASS, B0 SIGNOFF OPEN. `99cdb60` changes no input of the
build, so a clean build of it is the same layout, but no clean run of `99cdb60` itself has
been made. The clock tree stage hands every register far from its leaf buffer to a nearer
leaf of the same level, moves leaves to their registers, and fails when a leaf still lies
more than 15 um outside its registers' box or a register more than 35 um from its leaf.

Stepping B0 is not signed off. The ECO on A0's routed database adds 240 cells and resizes
10, the whole budget of 250, moves no cell, clocks its 10 new flops from existing leaves
and joins them to existing chains. Its sign-off reads SIGNOFF OPEN on run 23 (27 passed): setup at SS
misses by 109.7 ps on 62 endpoints (TNS -3.14 ns), A0's `forward_data` registers of search 1
and the new wait registers behind A0's select, whose gates the change's taps load, and slew
at SS is over on 7 pins of one A0 `AOI211x1` that takes new loads. With no cell left, the
repair can size only the new cells. Both misses stand in `signoff/pending`, and every other
check passes, among them `frozen`, `equiv` against the patched RTL, hold, slew at TT and FF,
and the cell goals.

Release 1.0 is commit `1640f43` (annotated tag `v1.0`), made from run 16, with B0's setup at
SS and slew left open in `signoff/pending`. `make handoff` has not been run since run 16.
`make docs` fails on `runs/19_port_drivers.rst`, whose title underline is too short; every
other document builds without a warning.

## Targets and results

Figures come from the sign-off of run 23 (`runs/23_repeatable_build.rst`, `ca2e837`) unless
another run is named.

| Target | Required | A0 | B0 |
| --- | --- | --- | --- |
| Core clock, setup at SS (0.63 V, 100 C, 5% OCV, 35 ps uncertainty) | 1.176 ns (850 MHz) | WNS +30.2 ps, TNS 0 | WNS -109.7 ps, 62 endpoints, TNS -3.14 ns (open) |
| Setup at TT and FF | met | +189.5 ps, +253.0 ps | +188.9 ps, +250.9 ps |
| Hold at FF (8 ps uncertainty) | met | +5.2 ps | +4.5 ps |
| Register port 100 MHz asynchronous, scan shift 100 MHz | met | shift mode and crossings pass | shift mode and crossings pass |
| Port budgets; port registers from their mean clock arrival at SS | interface budgets; within 58.8 ps | met; 30.5 ps | met; 31.2 ps |
| Slew, capacitance, fanout | Liberty and SDC limits | no pin over, every mode and corner | 7 pins over slew at SS, none at TT and FF (open) |
| Clock slew at TT | at most 60 ps | 31.4 ps | 31.5 ps |
| Standard-cell instances | about 48,000 | 49,142 at synthesis; 58,511 in the layout besides 3,316 taps | 58,751 in the layout |
| Macros | 19 | 19 (18 `fakeregfile_32x46`, 1 `fakeregfile_64x64`) | the same 19 |
| Outline | 2:1, 50% starting utilization; die at most 17,053 um2 | die 183.60 x 92.88 um (17,052.8 um2), core 181.44 x 90.72 um; 60.6% in the layout | the same; 60.8% |
| Signal layers | M1 to M7 | no net above M7 | no net above M7 |
| SLVT share | at most 35% | 14.3% | 14.6% |
| Static IR drop, 1.5 mW per macro | 3% per rail | 1.92% on VDD (13.5 mV), 1.58% on VSS (estimate) | 1.92%, 1.58% (estimate) |
| Routing, DRC, LVS | clean | 0 violations, 0 DRC markers in the 38 of 190 windows that the deck ran beyond the rules that stock blocks break too, LVS clean | the same |
| Stores drained per cycle; searches per cycle (workload) | 1.0; 2.0 | 1.0; 2.0 | 1.0; 2.0 |
| Port traces on the workload against the frozen RTL | identical | identical on 1,600 cycles, RTL (`make freeze-check`, CI) and final netlist (`make handoff` on runs 15 and 16, `scan_out` left out) | identical on every port but the wait pins, RTL (`make b0-trace`) and final netlist (`make handoff` on runs 15 and 16) |
| ECO: cells added or resized; instances moved | at most 250; at most 1,119 (2% of run 10's 55,988) | | 250 (240 added, 10 resized); 0 |
| ECO: frozen ports, pins, outline, clock tree, macros, placement; equivalence to the patched RTL | unchanged; proved | | unchanged; proved |
| Mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 |
| Line and branch coverage | 90% | 100% and 100% | 100% and 100% |

The macro views of the kit are typical only, so every figure at a macro pin is an estimate.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only a
`SIGNOFF PASS` from `signoff run signoff/store_queue.toml` signs the block off. It also needs
Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog 13, Python 3 with pytest and
docutils, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and, for `make model`
only, the Debian package `rumur`.

## Building and testing

The test command, which CI runs, is

    make ci

It checks the locked limits, `design.json`, the testbench, its coverage and its mutants with
`signoff`, compares the port traces of the workload with those of the frozen RTL, runs the unit
tests of the reference model and scripts and the four-state reset simulation, builds the
stepping B0 copy and runs its testbench, model tests and trace comparison (about 3 minutes),
synthesizes a copy of the checkout at another path and expects the same netlist, takes the
flow through global placement, holds the placed design to the floorplan and scan targets
(`scripts/check_floorplan.py`, which is also shown to reject bad inputs), and runs
`signoff run --early` on the placed database. It takes about 20 minutes on 8 threads.

A build repeats exactly wherever it runs. `flow/synth_run.sh` copies the sources and
synthesis scripts to `/tmp/store_queue-synth` and runs Yosys there on one thread, in a fixed
environment and without address randomization, one synthesis at a time on a machine. Every
stage that writes the layout runs OpenROAD on 8 threads (`FLOW_THREADS` in `flow/flow.mk`),
also without address randomization, so `THREADS` sets only the thread count of checks, views
and sign-off.

| Target | What it does |
| --- | --- |
| `make bench` | testbench runs through `signoff --only lock,design,bench` |
| `make mutants` | the same with mutants |
| `make function` | the same with coverage and mutants, as CI runs it |
| `make freeze-check` | port trace of the working tree against the recorded trace of the frozen RTL |
| `make freeze-trace` | records the frozen RTL's trace again from the tag (`tests/cases/freeze/`) |
| `make synth`, `make floorplan`, `make scan`, `make gpl`, `make place`, `make stitch`, `make cts`, `make global`, `make route`, `make eco`, `make finish` | flow stages, each saving `build/STAGE/store_queue.odb` (`finish` writes `build/final/`); `eco` repairs slew, setup and hold on the extracted routes, routes the changes again, and brings clock slew at TT under 60 ps by the threshold voltage of the leaf drivers; `finish` reads it, or the detailed route with `FINAL_INPUT=route` |
| `make gds` | the final database streamed to `build/final/store_queue.gds` |
| `make b0-rtl`, `make b0-synth` | stepping B0: copies the RTL, testbench and model to `build/b0/`, applies the patches in `eco/b0/`, and synthesizes the patched RTL |
| `make b0-bench`, `make b0-unit`, `make b0-trace` | the B0 testbench through `signoff run signoff/store_queue_b0.toml --only lock,design,bench`, the patched model's unit tests, and the B0 workload trace compared with the frozen A0 trace on every port but `fw0_wait*` and `fw1_wait*` |
| `make layout-picture` | the final DEF drawn into `build/final/store_queue.png`, cells coloured by unit, with the macros, pin channels, regions, pins and clock tree |
| `make signoff` | everything from the RTL to A0's GDS, then B0 by the ECO on A0's final database, the own scripts on both (`scan-shift`, `xcheck`, `layout-figures`, `check-layout`, `trace`, `trace-selftest`, `b0-check-layout`, `b0-repair-check`, `views`, `check-views`), and the whole `signoff run` of `store_queue` and of `store_queue_b0` |
| `make b0-eco`, `make b0-finish`, `make b0-check-layout`, `make b0-repair-check`, `make b0-scan-shift`, `make b0-xcheck` | stepping B0's ECO on A0's final database (`B0_INPUT` names another, `flow/eco_b0.tcl`) and its repair on its own extraction (`flow/eco_b0_repair.tcl`), its fill, extraction and GDS, the check of its new flops' clocks and chains and of the cell counts, the repair report's rejection of a change over the cell limit and of an unreadable list of A0's cells, its scan shift and its four-state reset check |
| `make views`, `make check-views` | LEF abstract and one Liberty model per corner, each corner in its own session, and their check |
| `make handoff` | one folder for each stepping, `build/handoff/a0` and `build/handoff/b0`, with the GDS, database, abstract, Liberty at SS, TT and FF, netlist, SPEF, SDC, pin table and the port trace comparisons of the RTL and the final netlist (`doc/integration.rst`) |
| `make check-layout` | chain and stage checks on the stitched, clock-tree and post-route databases, with their bad inputs (the clock slew step among them) |
| `make synth-depths` | synthesis at several `L1_DEPTH` values |
| `make synth-repeat` | synthesizes a copy of the checkout at another path, in another environment, and compares the netlist with `build/synth/store_queue.v` |
| `make model` | the Murphi protocol models (outside CI) |
| `make xcheck` | four-state reset simulation in Icarus |
| `make trace`, `make trace-compare REF=rev` | port traces of the workload and their comparison |
| `make scan-shift` | shifts patterns through every scan chain of the stitched netlist in Icarus |
| `make layout-figures` | utilization, SLVT share, insertion delay and skew from a database |
| `make docs` | the documents, failing on any warning |

## RTL freeze

The RTL is frozen at the tag `rtl-freeze`. An RTL change after it needs a reason from a report,
a review or a failing test, and must reproduce the frozen revision's port traces cycle for cycle
on the sustained workload. `make freeze-check`, which CI runs, records every port in every cycle
of the workload for the working tree and compares it with `tests/cases/freeze/rtl-freeze.trace.gz`,
the trace that `make freeze-trace` recorded from the tagged revision (commit `14005a6`). The trace
is committed because a checkout need not carry the tag. Line and branch coverage is part of CI
from the freeze.

One change has been made since: `4a0f572` restructures the probe's compare for setup, with its
reason in `doc/design_review.rst` (findings of the first layout). A Yosys equivalence proof of
the old and new module closed every point, `make freeze-check` is identical, and sign-off's
`equiv` proves each final netlist against the current RTL.

## Documents

* `doc/specification.rst`: the design, floorplan and clocking, with sizes and margins
* `doc/interface.rst`: ports, registers and the outcome of colliding requests
* `doc/integration.rst`: notes for chip integration
* `doc/design_review.rst`: review findings and the tests that cover them
* `doc/protocol_model.rst`: the Murphi models
* `runs/runs.rst`: the table of runs, with a record of each run that decided something
