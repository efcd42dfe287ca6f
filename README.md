# Store queue

`store_queue` is the two-level store queue of a server core's load-store unit, for ASAP7 at
850 MHz. Stores enter a 16-entry level one in flops, which both load pipes search every cycle
for store-to-load forwarding. Past a programmable watermark the oldest stores move into level
two, two banks of three ways by 32 sets in 18 register-file macros, behind a counting filter.
Committed stores drain to the data cache in age order, one per cycle, with their order kept in
a 19th macro. The block is flat, with 19 macros and about 56,000 placed standard cells.

![Layout](runs/11_clean_run.png)

The picture shows the final A0 layout of the latest run (`runs/11_clean_run.rst`): cells
coloured by unit, the register files in the north corners with their pin channels, the
level-one region in the south half, the port strip along the south edge and the clock tree's
routes.

Stepping A0 meets every sign-off check on the layout of run 11, a clean clone of `78dac01`
built with `make gds` and then `make signoff` in the same build folder: setup +47.3 ps at SS,
hold +4.7 ps at FF, routing and DRC clean, LVS, equivalence, bench, gate-level simulation and
IR drop passing. `signoff run signoff/store_queue.toml` on that layout, from a checkout of
`6ae1112` (the same flow, with `signoff/pending` emptied) and with the locked limits compared,
reads SIGNOFF PASS (28 checks passed, 6 not applicable; `runs/signoff.csv` is recorded from
it). `make signoff` itself stopped in stepping B0's ECO after A0's own scripts had passed, so
its own two sign-offs and the views did not run. The RTL was frozen at `rtl-freeze` and changed once since, for closure,
in the probe's compare (`4a0f572`, equivalent by proof and with an identical port trace).

Three changes closed A0 after `runs/10_post_route.rst`: the clock tree without non-default
rules (detailed routing 30 minutes instead of 3 h 52 min), repairs on wire RC calibrated to
extraction (the global route's figure of +4.6 ps extracted at +47.0 ps), and a post-route
repair that routes its changed nets with a plain incremental detailed route (20.5 minutes, 0
markers) instead of holding the other nets as special wiring.

A later rebuild from an empty machine (run 12, `runs/12_b0_repair.rst`, a clean clone of
`605693a`) missed clock slew at TT by 0.6 ps (60.591 ps on two far sinks of a gated filter
leaf). The post-route repair now ends with a clock slew step at TT (`f2a48cd`): it moves the
driver of any register clock pin within 2 ps of the limit to a faster threshold voltage of the
same cell, and fails the stage if a pin stays over. Run 13 (`runs/13_clock_slew.rst`) took
run 12's build on from that stage: `signoff run signoff/store_queue.toml` from a checkout of
`f2a48cd`, lock compared, reads SIGNOFF PASS (29 passed, clock slew 57.655 ps), and A0's
hand-off folder was built with `check-views` passing. That layout was not made by one
uninterrupted `make signoff` from a clean checkout.

Stepping B0 (the wait-on-store pins) exists as patches on a copy of the RTL, testbench and
model (`eco/b0/`), as an ECO script on A0's database (`flow/eco_b0.tcl`) and as a repair of the
routed change on its own extraction (`flow/eco_b0_repair.tcl`). On run 13's A0 the ECO added
238 cells and turned 10 tie cells into port drivers (248 of the 250 allowed), moved no A0 cell,
clocked each new flop from the nearest existing leaf within 10 ps of the port registers' clock,
joined them to existing chains, and routed with 0 markers. Routed and extracted it read
-513.7 ps at SS (TNS -21.9 ns); the repair spent the 2 cells left on the A0 drivers whose
change gained most TNS, and reached -447.0 ps (TNS -17.1 ns). B0's sign-off (lock compared)
passes 26 checks, among them `frozen`, `equiv` against the patched RTL, the cell goals, clock
slew and capacitance, and fails on setup (at SS and, by 130 ps on one endpoint, at TT), on slew
at about a dozen A0 drivers that took new loads, and on `record`; `signoff/pending` lists the
setup and slew items with their causes. The change needs more cells than the 250 allowed to
buffer those drivers. B0 is not signed off; its hand-off folder was built on run 13 and `check-views` passed.

## Targets and results

| Target | Required | Measured | Run |
| --- | --- | --- | --- |
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.176 ns | WNS +47.3 ps, TNS 0 (sign-off of the layout of run 11, clean clone of `78dac01`) | `runs/11_clean_run.rst` |
| Hold at FF | met | +4.7 ps (same layout) | `runs/11_clean_run.rst` |
| Slew, capacitance, fanout | Liberty and SDC limits | no pin over, every mode and corner (same layout) | `runs/11_clean_run.rst` |
| Standard-cell instances | about 48,000 | 49,142 at synthesis, 58,105 in the layout besides 3,316 taps (`L1_DEPTH` = 16) | `runs/11_clean_run.rst` |
| Macros | 19 | 19 (18 `fakeregfile_32x46`, 1 `fakeregfile_64x64`) | same |
| Outline | 2:1, 50% starting utilization; die at most 17,053 um2 | die 183.60 x 92.88 um (17,052.8 um2), core 181.44 x 90.72 um, fixed in the floorplan; 60.3% in the layout | `runs/11_clean_run.rst` |
| SLVT share | at most 35% | 14.1% of the layout's standard cells | `runs/11_clean_run.rst` |
| Stores drained per cycle (workload) | 1.0 | 1.0 (`FIGURE stores_per_cycle`) | `make function`, commit `4a0f572` |
| Searches per cycle (workload) | 2.0 | 2.0 (`FIGURE searches_per_cycle`) | `make function`, commit `4a0f572` |
| Stepping B0: testbench, and port trace against the frozen A0 trace | pass; identical but for the wait pins | bench 16 of 16 items; 1,600 cycles identical on 51 ports, the wait pins differ in 87 | `make b0-bench b0-trace`, commit `084fb46` |
| Stepping B0: cells added or resized, instances moved | at most 250; at most 1,119 (2% of run 10's 55,988) | 250 (238 added, 12 resized), 0 moved, on run 13's routed A0; setup -447.0 ps at SS (TNS -17.1 ns) after its repair, slew over at A0 drivers with new loads, not signed off | `runs/13_clock_slew.rst` |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 (the survivor, `acknowledge_level`, cannot be observed at the specified clocks: `doc/design_review.rst`) | `make function`, commit `4a0f572` |
| Line and branch coverage | 90% | 100% and 100% | `make function`, commit `4a0f572` |
| Static IR drop | 3% | 1.92% on VDD (13.5 mV), 1.58% on VSS (estimate, register file power) | `runs/11_clean_run.rst` |
| Routing, DRC, LVS | clean | 0 routing violations, 0 DRC markers in the 38 of 190 windows that the deck ran, LVS clean | `runs/11_clean_run.rst` |
| Port registers from the mean clock arrival, clock slew at TT | within 58.8 ps (5% of the period), at most 60 ps | 28.9 ps (SS), 49.0 ps; run 12's rebuild: 42.3 ps, 60.591 ps on 2 pins (missed); run 13, the same layout with the clock slew step: 42.3 ps, 57.655 ps | `runs/11_clean_run.rst`, `runs/12_b0_repair.rst`, `runs/13_clock_slew.rst` |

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
takes the flow through global placement, holds the placed design to the floorplan and scan targets
(`scripts/check_floorplan.py`, which is also shown to reject bad inputs), and runs
`signoff run --early` on the placed database. It takes about 20 minutes on 8 threads.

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
| `make signoff` | everything from the RTL to A0's GDS, then B0 by the ECO on A0's final database, the own scripts on both (`scan-shift`, `xcheck`, `layout-figures`, `check-layout`, `trace`, `trace-selftest`, `b0-check-layout`, `views`, `check-views`), and the whole `signoff run` of `store_queue` and of `store_queue_b0` |
| `make b0-eco`, `make b0-finish`, `make b0-check-layout`, `make b0-scan-shift`, `make b0-xcheck` | stepping B0's ECO on A0's final database (`B0_INPUT` names another, `flow/eco_b0.tcl`) and its repair on its own extraction (`flow/eco_b0_repair.tcl`), its fill, extraction and GDS, the check of its new flops' clocks and chains and of the cell counts, its scan shift and its four-state reset check |
| `make views`, `make check-views` | LEF abstract and one Liberty model per corner, each corner in its own session, and their check |
| `make handoff` | one folder for each stepping, `build/handoff/a0` and `build/handoff/b0`, with the GDS, database, abstract, Liberty at SS, TT and FF, netlist, SPEF, SDC, pin table and the port trace comparisons of the RTL and the final netlist (`doc/integration.rst`) |
| `make check-layout` | chain and stage checks on the stitched, clock-tree and post-route databases, with their bad inputs (the clock slew step among them) |
| `make synth-depths` | synthesis at several `L1_DEPTH` values |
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
