=======================
Store queue integration
=======================

``store_queue`` is a flat hard block, one instance in each core, placed with its long south
edge against the data cache. It is delivered in two steppings. A0 is the first layout, and
B0 is A0 changed by an ECO that drives the wait-on-store outputs. Both have the same
outline, pins and macros. The port-level behaviour you must design against is given in
*Store queue interface*.

The figures below name the run whose layout they describe. Most come from the layouts of
run ``15_clean_signoff`` (``runs/15_clean_signoff.rst``), one ``make signoff`` from a clean
checkout: its A0 signs off, and its B0 does not.
Where no run has reported a figure, the text names the make target that reports it.


Hand-off package
================

``make handoff`` reads each stepping's final database (``build/final`` for A0 and
``build/b0/final`` for B0) and writes one folder for each, ``build/handoff/a0`` and
``build/handoff/b0``, with these files:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``store_queue.gds``
     - Layout streamed with the kit's cell GDS. The kit has no GDS of the register files, so
       their 19 instances are empty cells.
   * - ``store_queue.odb``
     - Final OpenROAD database, routed and filled
   * - ``store_queue.lef``
     - Abstract with outline, pins, obstructions and the supply straps
   * - ``store_queue_ss.lib``, ``store_queue_tt.lib``, ``store_queue_ff.lib``
     - Timing models of the ports in the ``func`` mode, one for each corner
   * - ``store_queue.v``
     - Final netlist with scan flops and chains, without taps and fill
   * - ``store_queue.spef``
     - Extracted parasitics of the routed block
   * - ``store_queue_func.sdc``, ``store_queue_shift.sdc``
     - The block's constraints of both modes, with the port budgets resolved on this layout
   * - ``store_queue_pins.csv``
     - Every signal pin with its direction, edge, layer and centre in µm
   * - ``trace_rtl.txt``, ``trace_netlist.txt``, ``trace_netlist_rtl.txt``,
       ``trace_netlist.trace.gz``
     - Port trace comparisons and the netlist's trace (see *Checks of the package*)
   * - ``SHA256SUMS``
     - Checksums of all the files above

The corners are those of the kit's libraries:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Corner
     - Supply
     - Temperature
     - Used for
   * - SS
     - 0.63 V
     - 100 C
     - Setup, IR drop
   * - TT
     - 0.70 V
     - 25 C
     - Power, clock skew and slew
   * - FF
     - 0.77 V
     - 0 C
     - Hold

The kit's extraction rules describe a single process corner, so the flow extracts one SPEF
and reads the same file at every corner. There is no SPEF of its own for each corner.

Each Liberty model is written in an OpenROAD session of its own, because with several
corners loaded the fast model takes the slow corner's clock-to-output times. The models are
written from a copy of the ``func`` constraints without ``set_driving_cell``, so that your
own driver is counted once and not a second time inside every arc. OpenROAD's model writer
lists ``VDD`` and ``VSS`` as untimed input pins. ``flow/views.tcl`` therefore rewrites each
model after it is written. The two pins become ``pg_pin`` groups (``primary_power`` and
``primary_ground``) on ``voltage_map`` entries at the corner's supply, and every signal
pin names them as ``related_power_pin`` and ``related_ground_pin``. The model's area is not
that of the outline, so take the outline from the abstract.

The project's own SDC takes each port budget from the mean clock arrival at the port
registers, by a procedure of the sign-off command. The hand-off copies are written by the
timer after reading that SDC on the final layout, so they hold the resulting figures and
load without that procedure. Each port delay refers to the register clock pin that carries
the mean arrival (``-reference_pin``). The Liberty models carry the same port timing, so you
need the SDC only to rerun the block's own timing.


Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - Pin
     - What you supply
     - Notes
   * - ``clk``
     - Core clock, 1.176 ns
     - 10 ns in shift
   * - ``reg_clk``
     - Register port clock, 10 ns
     - Asynchronous to ``clk``. 10 ns in shift.
   * - ``rst_n``
     - Active low, synchronous to ``clk``
     - Registered at the port. Resets the whole ``clk`` domain one edge later.
   * - ``reg_rst_n``
     - Active low, synchronous to ``reg_clk``
     - Resets the register port's requester side only

Both resets are synchronous, so each clock must run while its reset is low, and you must
release each reset synchronously to its own clock. ``rst_n`` is registered at the port like
the other inputs, so the ``clk`` domain is reset one edge after ``rst_n`` is sampled low. The
edge that first samples it low still runs normally, and the edge that first samples it high
again is the last reset edge. ``reg_rst_n`` is not registered and acts at each ``reg_clk``
edge where it is sampled low. Once both domains have been reset at power-up (see the
interface's *Reset*), you may reset either domain alone. The interface document
states what survives each reset, edge by edge, and what happens to a register access that is
in flight.

The block contains all synchronizers it needs between ``reg_clk`` and ``clk``. You need
no phase relation between the two clocks.

Insertion delay
---------------

Each clock has its own tree inside the block, built by the flow from the clock pin. The
Liberty models include the insertion delay in their clock-to-output, setup and hold arcs,
and state it in their clock tree arcs (``min_clock_tree_path`` and ``max_clock_tree_path``
on ``clk`` and ``reg_clk``), which you need to balance the block's tree with the top's. On the
A0 layout of run ``15_clean_signoff`` the ``clk`` port registers are reached at 402.1 to
432.2 ps at SS (mean 421.9) and 228.0 to 240.0 ps at FF, the flops at 416.6 ps on average
at SS and the register files at 450.6 ps; ``reg_clk`` reaches its flops at 77.3 to 78.6 ps
at SS. Sign-off read the port registers within 27.2 ps of their mean clock arrival at SS
and a clock slew of 41.0 ps at TT, against limits of 58.8 ps (5% of the period) and 60 ps.
B0 adds ten port registers on existing leaves; its port registers stay within 27.2 ps of
their mean, and its clock slew at TT is 41.1 ps.

For a hand-off layout, ``make layout-figures STAGE=final`` reports the insertion delay and
skew by group, clock and corner, and ``make check-views`` prints the latest clock arrival in
each corner's model.


Pins
====

The signal pins sit on three edges:

* South: ``ld*``, ``fw*``, ``st_*``, ``sd_*`` and ``dc_*``, on M5, in the data cache's pin
  order.
* East: ``rob_*``, on M4, toward the reorder buffer.
* North: ``reg_*``, ``scan_*``, the clocks and the resets, on M5.

``store_queue_pins.csv`` lists the pins as they are in the final database, counter-clockwise
from the south-west corner, with the centre of each pin shape in µm from the die's origin.
``scripts/pin_table.py`` writes it and fails when the south edge does not follow
``flow/south_pins.txt``. That file is generated by ``flow/pin_order.py`` and read by the
floorplan, so change the order only through the generator, to keep the file and the layout
in step with the data cache. The order interleaves the load, store and drain bits address
bit by address bit and byte lane by byte lane, matching the data cache's own pins from west
to east.

``fwN_wait`` and ``fwN_wait_index`` are tied to 0 in A0, but their pins already stand in
their places in the south order. B0 drives them, so your wiring does not change between
steppings.

The die is 183.60 x 92.88 µm, with a core of 181.44 x 90.72 µm. Signal and clock routing
stays on M2 to M7.


Port timing
===========

In the ``func`` mode each port has the budget given in the interface document, the share of
the period that your side may use, counted from the mean clock arrival at the block's port
registers. In the ``shift`` mode every port has 5,000 ps. The block is timed with a
``BUFx4_ASAP7_75t_R`` driving each input and 5 fF on each output, so a longer wire or a larger
load outside must be buffered on your side.

All inputs except ``dc_ready`` are registered at the port, and all outputs come straight
from flops. ``dc_ready`` enables the drain output register directly, so the data cache
must meet its budget in each cycle, also while ``dc_valid`` is 0.

The Liberty models describe the ``func`` mode only, with ``scan_en`` held at 0. They have
no arcs on ``scan_en``, and in A0 none on the wait outputs, which are tied. Time the
``shift`` mode with ``store_queue_shift.sdc`` on the netlist and SPEF.


Setup and hold margins
======================

Setup is judged at SS and hold at FF, with 5% on-chip variation, 35 ps of setup and 8 ps of
hold uncertainty. The register files are derated by 10% instead of 5%.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Layout
     - Setup WNS at SS
     - Hold WNS at FF
     - Source
   * - ``06_layout``, sign-off
     - -62.1 ps
     - +2.2 ps
     - ``runs/06_layout.rst``
   * - Current flow, at global route (``L3``)
     - +20.1 ps
     - +9.3 ps
     - ``runs/07_closure.rst``
   * - A0 layout of run ``13_clock_slew`` (signed off)
     - +50.6 ps (TT +233.6 ps, FF +298.8 ps)
     - +6.4 ps (SS +17.8 ps, TT +11.9 ps)
     - ``runs/13_clock_slew.rst``
   * - A0 hand-off layout, run ``15_clean_signoff`` (signed off)
     - +29.3 ps (TT +208.9 ps, FF +279.3 ps)
     - +5.2 ps (SS +23.6 ps, TT +14.6 ps)
     - ``runs/15_clean_signoff.rst``
   * - B0 hand-off layout, run ``15_clean_signoff`` (not signed off)
     - -160.8 ps, 83 endpoints (TT +168.9 ps, FF +277.5 ps)
     - +5.6 ps (SS +23.0 ps, TT +16.1 ps)
     - ``runs/15_clean_signoff.rst``

All 95 endpoints that missed setup in ``06_layout`` are reads from a register file into the
probe's ``result_data`` registers, inside the block. ``make finish`` writes the setup and hold
WNS and TNS at SS and FF to ``build/final/summary.txt``, and each views session of ``make
views`` prints the worst setup and hold slack of its own corner, TT included.


Power and IR drop
=================

The supply pins are the block's M8 and M9 straps (``VDD`` and ``VSS``), 1.6 µm wide, each
net at a 10.8 µm pitch (M8 across, M9 upright). Connect your grid to them.

The block's limit for static IR drop is 3% of the supply on each rail, measured from these
pins, with each of its 19 macros taken at 1.5 mW. Sign-off of run ``15_clean_signoff`` read
136.5 mW at TT on the workload for A0 (136.6 mW for B0), 118.2 mW of it in the register
files, and a worst static drop of 1.92% on VDD (13.5 mV) and 1.58% on VSS, with the block
fed at its M9 straps. The drop of your own grid adds to that of the block, so
your budget for the chip grid must leave room for it.

For a hand-off layout, ``make finish`` writes the worst drop of each rail at SS to
``build/final/summary.txt``, and ``make signoff`` reports the power and the drop in its
``power`` and ``ir`` checks.


Scan
====

All flops are scan flops. There are 17 chains, stitched by location in layout:

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Chain
     - Pins
     - Clock
   * - 0 to 15
     - ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``clk``
   * - 16
     - ``scan_in[16]``, ``scan_out[16]``
     - ``reg_clk``

Set ``scan_en`` to 1 and run both clocks at 100 MHz to shift. ``scan_en`` is also the test
enable of all clock gates, so all flops shift. Hold ``scan_en`` at 0 in functional
operation. The chain lengths are set by the scan stitch after placement, and B0 adds its
new flops to the shortest ``clk`` chains.


Register port software
======================

WATERMARK (address 0) sets the level-one occupancy above which stores move to level two,
and DEPTH (address 1) reads the number of level-one entries. Read DEPTH rather than assuming
a depth, because the depth is a parameter of the block.

WATERMARK is reset by ``rst_n`` and not by ``reg_rst_n``. After a core reset it holds its
reset value again (10 at depth 16), so you must rewrite it if you use another value. This
includes a write whose ``reg_ack`` rose no later than two ``reg_clk`` cycles (20 ns) after the
first reset edge, one ``clk`` edge after ``rst_n`` was first sampled low, because that write
was applied before the reset and then replaced. After the core reset ends, the block serves no
register access for 24 ``clk`` cycles from the edge after the last reset edge, which still
fits in the 10-cycle bound below.

A reset of the register port alone leaves WATERMARK as it was, but a write that was in flight
may or may not have been applied, so write it again. A value at or above DEPTH stops
migration, and level one then fills and holds back stores sooner. Keep WATERMARK below DEPTH
in normal operation.

Wait for ``reg_ack`` before you drop ``reg_req``. ``reg_req`` can still be 1 at the
``reg_clk`` edge that ends the ``reg_ack`` cycle, and must be 0 at the edge after it (see the
interface's *Register port*). The acknowledge comes within 10 ``reg_clk`` cycles while
neither domain is in reset, so a host may treat a longer wait as a fault.


Stepping B0
===========

B0 drives ``fwN_wait`` and ``fwN_wait_index`` with the wait-on-store flag and the level-one
entry index of the store that a load waits for. Every other port behaves as in A0, cycle
for cycle. For you, B0 differs from A0 in these ways:

* The outline, the pins and their places, the macros and the clock trees are those of A0,
  so ``store_queue.lef`` and ``store_queue_pins.csv`` of both steppings agree.
* The Liberty models of B0 have clock-to-output arcs on the wait outputs, which take the
  590 ps budget of the other forward outputs. At depth 16 ``fwN_wait_index[4]`` keeps its
  tie cell and stays 0, without an arc.
* The netlist, the SPEF and the GDS contain the ECO's cells, among them 10 new scan flops
  spliced into the ``clk`` chains. The chain count stays 17.
* The trace comparison of B0 leaves out the four wait ports, which differ from A0 by
  design, and compares every other port.

B0 is judged by its own configuration (``signoff/store_queue_b0.toml``). It has not signed
off: on run ``23_repeatable_build`` it misses setup at SS by 109.7 ps on A0's
``forward_data`` registers of search 1 and the new wait registers, and slew at SS on 7 pins
of one A0 gate that took new loads (``signoff/pending``). Slew at TT and FF, setup at TT and
FF, hold and every other check pass there. A clean build of the same commit gives the same
layout, so these figures hold for every build of it.


Figures that rest on typical-only macro views
=============================================

The kit gives only a typical view of the register files, and the same view is read at
every corner. The following figures therefore rest on that view and are estimates:

* Every timing arc of the Liberty models whose path passes through a register file, and
  the setup and hold slack at register file pins. The block's worst setup paths, the reads
  into ``result_data``, are among them. The SDC derates the register files by 10% to cover
  part of the error.
* The clock arrival at the register files, since their clock pin capacitance is typical.
* The power (118.2 of the 136.5 mW of run ``15_clean_signoff`` is register file power) and the
  IR drop, whose macro currents come from the 1.5 mW given to each register file.

Timing between standard cells and at the ports that do not see a register file uses the
kit's SS, TT and FF libraries and is not affected.


Checks of the package
=====================

``make check-views`` reads the views of both steppings. It compares the pins of the abstract
and of each model with the netlist's ports and the abstract's size with the die, checks that
``VDD`` and ``VSS`` are ``pg_pin`` groups on voltage maps at the model's nominal supply and that
every signal pin is related to them, and checks that each output's clock-to-output time
scales from corner to corner about as the clock latency does. It is also run on three damaged
fast models in ``tests/cases/views/`` and must reject each: one lacks a pin, one has nearly
the slow clock-to-output times, and one lists the supplies as plain input pins.

``make handoff`` traces the sustained workload (1,600 cycles) on the stepping's RTL and on its
final netlist, and compares the traces with each other and with the trace of the frozen RTL,
``tests/cases/freeze/rtl-freeze.trace.gz``:

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - Report
     - Compared traces
     - Ports left out
   * - ``trace_rtl.txt``
     - Frozen RTL and the stepping's RTL, as ``make freeze-check`` (A0) and ``make b0-trace``
       (B0) compare them
     - None in A0, the four wait ports in B0
   * - ``trace_netlist.txt``
     - Frozen RTL and the final netlist
     - ``scan_out``, and in B0 also the four wait ports
   * - ``trace_netlist_rtl.txt``
     - The stepping's RTL and its final netlist
     - ``scan_out``

The netlist is simulated in Verilator with the kit's cell models and the project's register
file models ``rtl/models/``, under the same testbench, which holds ``scan_en`` at 0. The RTL
ties ``scan_out`` to 0, and in the netlist it carries the last flop of each chain, so the
netlist comparisons leave it out. In B0 only ``trace_netlist_rtl.txt`` compares the wait
ports. A comparison that finds a difference stops ``make handoff`` and leaves its report
beside the folder's files as ``.part``. ``make handoff`` also traces a copy of A0's netlist
with two load mask pins swapped, which the comparison must reject, and gives the pin table a
south order with two pins exchanged, which it must reject. The netlist simulation and its
limits are described in ``tests/trace/README.md``.
