Layout with the level-one region at 45%
=======================================

This run is one ``make signoff THREADS=12`` from a clean checkout of ``c297260``, the first
with the post-route repair (``eco``) as a regular stage and with the level-one region sized
for 45% density. Detailed routing ended clean after 3 h 52 min, and the run was in the
``eco`` stage's detailed route when this record was written, so the record stops there (see
the last section). Figures at macro pins
rest on the typical-only macro views and are estimates.

Changes from ``07_closure``
---------------------------

The level-one region is sized so that its cells, taken 10% larger for the scan swap, fill
45% of it instead of 55%. The plan asks for a region below the core's average density, to
leave room for stepping B0, and the first detailed pass of ``07_closure`` (``L2``) put half
its markers there. The region grew from 107.6 to 131.5 µm. The final stage now reads the
database of the ``eco`` stage, which repairs slew, capacitance, setup and hold on the
extracted routes and routes the changed nets again.

Results by stage
----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - ``07_closure`` (``L2``/``L3``)
     - This run
   * - Placement
     - Setup WNS at SS, hold WNS at FF (ps)
     - +42.2, +9.8
     - +40.1, +9.8
   * - Placement
     - Level-one region density
     - 52.1%
     - 42.8%
   * - Clock tree
     - Setup WNS at SS, hold WNS at FF (ps)
     - +43.5, +6.5
     - +42.0, +4.5
   * - Global route
     - Time of the first global route
     - 978 s
     - 403 s
   * - Global route
     - Setup at SS before repair (ps)
     - -94.9
     - -129.7
   * - Global route
     - Setup / TNS at SS after two rounds (ps)
     - +20.1 / 0.0 (``L3``)
     - -22.9 / -95.5
   * - Global route
     - Hold at FF after two rounds (ps)
     - +9.3 (``L3``)
     - +8.0
   * - Detailed route
     - Markers after the first pass, and its time
     - 22,434 in 56 min on 8 threads (``L2``)
     - 23,445 in 28 min on 12 threads

Both rounds of the global-route repair reached +20 ps on the estimates, and each lost it
again once the repaired nets were routed: round 1 fell to -48.3 ps and round 2 to -22.9 ps.
The endpoints that miss after round 2 are no longer the probe's reads. They are the counters
of filter table 1, on the path from the watermark compare in ``u_reg_port`` through the
migration's spill decision to the counters' increment, behind two buffers with 33 loads each:

.. code-block:: text

   436.1 ^ u_reg_port.watermark[0]_reg/CLK
   934.9 v place4407/Y (BUFx6f_ASAP7_75t_SL, 33 loads)
  1082.5 ^ u_filter._16698_/Y (NAND2x2_ASAP7_75t_SL)     147.5 ps
  1165.2 ^ place4207/Y (BUFx5_ASAP7_75t_L, 33 loads)
  1445.6 ^ u_filter.gen_table[1].gen_group[6].gen_counter[1].counter[7]_reg/D
   -22.9 ps slack at global route

The filter and drain cells sit in the south corners beside the level-one region, which the
wider region narrowed from about 37 to 25 µm, so the spill's fan-out to the counters crosses a
longer distance. Before the incremental route of round 2, the counters were not among the 20
worst endpoints, which all had +20.1 ps or more. The routes of the spill's fan-out nets, not
the repair itself, lost them at least 43 ps. The ``eco`` stage would repair this on the
extracted routes.

Detailed routing
----------------

.. list-table::
   :header-rows: 1

   * - Pass
     - Markers
     - Time
   * - 0
     - 23,445
     - 28.4 min
   * - 1
     - 4,470
     - 42.6 min
   * - 2
     - 3,708
     - 37.5 min
   * - 3
     - 203
     - 24.5 min
   * - 4
     - 34
     - 10.0 min
   * - 5 (guide tiles)
     - 13
     - 21.7 min
   * - 6 (guide tiles)
     - 12
     - 24.3 min
   * - 7 (guide tiles)
     - 3
     - 18.6 min
   * - 8 to 10 (guide tiles)
     - 2, 2, 2
     - 4.1, 2.2, 2.4 min
   * - 11 (stubborn tiles)
     - 0
     - 16.3 min
   * - All
     - 0
     - 3 h 52 min (14,197 s)

The sparser region did not lower the markers of the first pass (23,445 against 22,434), and
their kinds hardly changed: M2 end-of-line keep-out is still the largest (7,161), then M2 and
M3 ``Recheck``, M3 metal spacing and M2 shorts. The router's reports of passes 1 and 2, binned
in 20 x 15 µm tiles, put most markers in the south half between x 40 and 160 µm, densest at
x 60 to 100 µm and y 15 to 45 µm, the middle of the two search units, and about 100 to 150 a
tile in the port strip below. So the markers follow the search units' wiring (each load
address and age fanning out to 16 comparators, and the 64-bit gathers), not the cell density.
The passes over guide tiles from pass 5 on ran on about one thread (25.7 CPU minutes in
21.7 minutes), so the last dozen markers took as long as the first pass.

The twelve markers left after pass 6 lay in the level-one region (x 71 to 88 µm, y 11 to
33 µm), and every one but two involves a clock net: the roots of the entries' gated clocks
(``clknet_0_u_level_one.gen_entry[N].address_clk`` and ``data_clk``) and ``clknet_0_clk``,
as shorts or spacing against signal nets on M2 to M5 and against the VSS and VDD straps on
M4. Clock nets are routed from M4 up, so each clock pin in the region is reached by a via
stack through M2 and M3 among the search units' signal wires. Passes 5 to 11 took 1 h 50 min
for these last markers.

.. figure:: 08_signoff.png

   Placement of this run by unit, with the level-one region (131.5 x 43.2 µm) in the south
   half, the register files in the north corners and the filter spread around them.

Timing on the routed wires
--------------------------

The ``eco`` stage extracts the routed database before it repairs. On those parasitics, setup
at SS reads -119.9 ps (TNS -5,877.6 ps), hold at FF +0.84 ps, and 4 pins are over the slew
limit. Global route had estimated -22.9 ps, so the level-one search lost about 140 ps from
the estimates to the extracted wires, against about 14 ps from the flow's last figure to
sign-off in ``06_layout``. Every failing endpoint but a few is a ``forward_data`` register of
search 0:

.. code-block:: text

    387.7 ^ load_addr[9]_reg/CLK
   1034.5 v gen_search[0].u_search._5542_/Y (OR5x1, youngest select)   120.8 ps, 23.9 fF
   1229.9 v place4259/Y (BUFx6f, 17 loads)
   1390.0 v place4258/Y (BUFx12f, 20 loads, 42.3 fF)                  160.1 ps
   1494.7 v gen_search[0].u_search._6592_/Y (AO221x1)                 104.7 ps
   1592.5 v gen_search[0].u_search.forward_data[18]_reg/D
   -119.9 ps slack at SS on the extracted routes

The select buffers' nets reach the 64-bit gather across the region, which is now 131.5 µm
wide instead of 107.6 µm, so the gather's wires are likely longer than at 55%. Which part of the
140 ps is the wire length and which the difference between the global router's estimates and
the extraction has not been separated. The repair of the ``eco`` stage (setup margin 5 ps)
resized 162 cells (68 up, 94 to a faster threshold), cloned 2, swapped pins on 29 and
buffered 32 nets for slew, and ended at +5.0 ps on its own estimates for the changed nets.

``scripts/slew_nets.tcl`` names the nets of the 4 pins over the slew limit on the same
parasitics. All three are long nets in the level-one region driven by small cells, not the
load-address fan-out that ``06_layout`` suspected:

.. code-block:: text

   slew: net head_mask[0] driver u_level_one._8498_/Y (INVx3_ASAP7_75t_R) fanout 3, pins span 124.7 um, 2 pins over, worst 342.3 ps
   slew: net net6506 driver place6506/Y (BUFx2_ASAP7_75t_L) fanout 2, pins span 95.7 um, 1 pins over, worst 336.9 ps
   slew: net net4259 driver place4259/Y (BUFx6f_ASAP7_75t_L) fanout 17, pins span 110.0 um, 1 pins over, worst 323.3 ps

The 20% margin at global route held them to the limit on the estimates; the extracted wires
of these spans are likely longer than the estimates, the same gap as in the setup loss above.
The ``eco`` stage buffered 32 nets for slew with a 10% margin.

Where the run stopped
---------------------

The detailed route took 3 h 52 min on 12 threads, against 170 min for ``06_layout`` and the
90 minutes aimed at. The ``eco`` stage then changed 166 cells (40 of them new) and removed the
wires of 402 nets, but its detailed route again worked through every tile: its first pass
had reached 30% after 8.3 minutes with 1,739 markers, about the pace of the full route's
first pass. The record was written at that point, so the ``eco`` stage's figures after
routing, the final stage, the GDS, the own scripts, the views and the sign-off are missing,
and the latest complete sign-off remains that of ``06_layout``.

Stepping B0's ECO (script of ``662ec0c``, 2 threads) was started on a copy of this run's
routed database, the first time on a detailed-routed A0. It placed and stitched its cells
(each new flop into a ``clk`` chain at 18.7 to 58.3 µm from its neighbour) and reached its
own detailed route. Before that route, on its estimates, the new flops' setup was -63.6 ps
at SS after sizing and hold +64.5 ps at FF. It had not finished either.

The findings point at three changes before the next full run:

* The gated-clock roots of the level-one entries (``clknet_0_...``) carry the clock tree's
  non-default rule, which the global router of the B0 ECO dropped for two of them "to reduce
  congestion" (``GRT-0273``). They hold the last markers of the detailed route. Building the
  tree without that rule on the gated roots, or routing them from a lower layer, is the
  first thing to try.
* The ``eco`` stage's detailed route must route only the changed nets. ``detailed_route`` on
  the whole routed block does not, so the changed nets need routing in a session where every
  other net is held as special wiring, with their wires then joined to the repaired database.
* The level-one gather lost about 140 ps between the global-route estimates and extraction.
  Whether the 45% region's width or the estimates cause it must be found on this database
  before the region is sized again.

None of them has been tried.
