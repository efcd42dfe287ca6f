A0 from a clean checkout with the incremental post-route route
==============================================================

This run is one clean ``--no-tags`` clone of ``78dac01``, built with ``make gds THREADS=12``
(2 h 39 min) and then ``make signoff THREADS=12`` in the same build folder, which carries on
from the GDS with the own scripts, stepping B0 and both sign-offs. A0's sign-off was also run
on its own, beside that, from a checkout of the same commit with the locked limits compared
(4 threads, ``--record``). It is the first complete run of the clock tree without non-default
rules (``49c9a5c``), of the repairs on calibrated wire RC (``1786c40``) and of the post-route
repair's incremental detailed route (``7ce0fec``). Figures at macro pins rest on the
typical-only macro views and are estimates.

Changes from ``10_post_route``
------------------------------

- The clock tree is built with ``-apply_ndr none``. The last seven detailed-route passes of
  ``08_signoff`` (1 h 50 min) worked on the level-one gated roots, which carried the tree's
  non-default rule.
- The global route's repair and the ``eco`` stage time estimated wires on the kit's signal RC
  raised by 15% (R) and 30% (C), the gap that ``10_post_route`` measured between the global
  router's estimates and extraction on the level-one gather.
- The ``eco`` stage destroys the wires of the nets that its repair changes and runs a plain
  ``detailed_route``. On a design with wires, the router's first passes route only the nets
  without wires and its later passes repair markers among all nets, so spacing is checked
  between changed and unchanged nets alike. ``10_post_route`` held the unchanged nets as
  special wiring instead, and left 572 routing violations between rerouted and held nets.

Results by stage
----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - ``08_signoff`` / ``10_post_route``
     - This run
   * - Placement
     - Setup WNS at SS, hold WNS at FF (ps)
     - +40.1, +9.8
     - +42.1, +10.2
   * - Clock tree
     - Setup WNS at SS, hold WNS at FF (ps)
     - +42.0, +4.5
     - +40.7, +7.0
   * - Global route
     - Setup at SS before repair; after round 1; after round 2 (ps)
     - -129.7; -48.3; -22.9 (kit's RC)
     - -275.0; -67.4; +4.6 (calibrated RC)
   * - Global route
     - Hold at FF after round 2 (ps); time of the repair
     - +8.0; not recorded
     - +7.2; 4,001 s
   * - Detailed route
     - Markers by pass; time on 12 threads
     - 23,445 to 0 in 12 passes; 3 h 52 min
     - 21,188, 3,680, 3,171, 70, 5, 5, 0 in 7 passes; 29 min 45 s (peak 11.0 GB)
   * - ``eco``, extracted routes before repair
     - Setup at SS, hold at FF (ps), pins over the slew limit
     - -119.9, +0.8, 4
     - +47.0, +2.0, 10
   * - ``eco``, after one round
     - Setup at SS, hold at FF (ps), slew pins; stage time
     - -75.4, +4.3, 0; 2,692 s for the second round
     - +47.3, +4.7, 0; 1,232 s in all
   * - Final
     - Standard cells besides 3,316 taps; cell area; utilization
     - 55,988; 7,604.7 µm²; 58.8%
     - 58,105; 7,858.8 µm²; 60.3%

Detailed routing took 30 minutes where ``08_signoff`` took 3 h 52 min on the same region and
outline. Pass 0 left about as many markers as before (21,188 against 23,445), but the passes
after it took minutes instead of hours, and the tail of stubborn markers at the gated clock
roots did not appear. The tree's rule is the only change at those roots, so it is taken as the
cause of the long tail. The calibrated RC raised the repair's work at global route (-275.0 ps
before repair on the calibrated estimates) and its time (4,001 s, now the longest stage).

The global route's figure of +4.6 ps on the calibrated estimates extracted at +47.0 ps once
routed in detail. The calibration, derived from the worst nets of ``08_signoff``, reads this
layout about 42 ps pessimistic, where the kit's RC read ``08_signoff`` 140 ps optimistic. The
worst endpoint at sign-off is again the level-one gather:

.. code-block:: text

   +47.3  u_level_one.entry_age[53]_reg -> gen_search[0].u_search.forward_data[58]_reg
   +56.4  load_addr[41]_reg -> gen_search[1].u_search.forward_status[1]_reg
   +58.1  load_addr[48]_reg -> gen_search[1].u_search.forward_data[1]_reg

The ``eco`` stage found 10 pins over the slew limit and no setup or hold miss. Its repair
changed 5 cells and added 5 buffers (10 nets touched, 5 wires removed), the incremental
detailed route took 568 s on 12 threads and left 0 markers, and the second round found nothing
to repair. The stage took 20.5 minutes in all, within the 30 minutes aimed at.

.. code-block:: text

   eco: round 1 before repair, setup WNS 47.0 ps TNS 0.0 ps at SS, hold WNS 1.99 ps at FF, 10 slew violators, 61416 cells
   eco: round 1, 5 cells changed, 5 added, 10 nets touched, 5 wires removed
   eco: detailed route took 568 s and left 0 markers
   eco: round 2 before repair, setup WNS 47.3 ps TNS 0.0 ps at SS, hold WNS 4.69 ps at FF, 0 slew violators, 61421 cells
   eco: nothing to repair in round 2

Where the global route's repair still loses slack
-------------------------------------------------

Round 1 reached +20.1 ps on its estimates and read -67.4 ps after the incremental global
route of the nets that it changed; round 2 reached +20.8 ps and kept +4.6 ps. The second round
is what holds the route stage above its -50 ps limit for detailed routing. The loss at the
incremental route was not read path by path in this run.

Sign-off of A0
--------------

``make signoff`` ran the own scripts on the final layout first: ``scan-shift`` (17 chains, 0
mismatches, its two damaged copies rejected), ``xcheck``, ``layout-figures`` (SLVT 14.1%,
utilization 60.3%, its two bad inputs rejected), ``trace`` and ``trace-selftest``. It then
stopped in stepping B0's ECO (below), so ``views``, ``check-views`` and the two sign-offs of
``make signoff`` did not run.

``signoff run signoff/store_queue.toml`` on the final layout from a checkout of ``78dac01``,
with the locked limits compared, failed only on the pending rows under which nothing failed any
more (setup, and the routing and DRC rows of ``10_post_route``). With those rows removed
(``6ae1112``, no other change), the same layout reads:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  slack        36 of 36 items passed
   PASS  routing      5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   SIGNOFF PASS store_queue: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures of that run (``runs/signoff.csv`` is recorded from it): setup +47.3 ps at SS, +210.9 ps
at TT, +293.2 ps at FF; hold +4.7 ps at FF, +28.3 ps at SS; no pin over the slew limit in any
mode or corner; 0 routing violations; 0 DRC markers in the 38 of 190 windows that the deck
ran; IR drop 1.92% on VDD (13.5 mV) and 1.58% on VSS (estimates, register file power); port
registers within 28.9 ps of the mean clock arrival at SS (limit 58.8 ps); clock slew 49.0 ps at
TT (limit 60 ps); power 136.6 mW on the workload, 118.3 mW of it the macros' stated figure;
wire 559,613 µm.

Stepping B0 on this A0
----------------------

``make signoff`` then ran B0's ECO (``78dac01``) on this final layout. It built the change
(level one 33 cells, searches 95 and 111), moved two new loads off A0 nets with under 50 ps
of slack, clocked the 10 new flops from ``clkbuf_leaf_84_clk_regs`` and joined them to chains
6 to 15. On A0's extraction, with the 361 changed nets on placement estimates, the new flops
read +2.6 ps of setup at SS and +38.8 ps of hold at FF. The whole design read hold -13.4 ps at
FF on two scan links out of new flops (into ``u_level_one.entry_addr[194]_reg`` and
``entry_data[828]_reg``), which the chain insertion had not timed. The incremental detailed
route of the 602 touched nets took 818 s on 12 threads and left 0 markers. The script then
stopped with DPL-0033: it put A0's fill back and called ``filler_placement``, which placed new
fillers over the restored ones.

``72d1846`` times both links of each new flop and leaves the fill to the final stage.
Run again with ``a5cf883`` (``make b0-gds THREADS=12`` on the same A0, in a build folder of its
own), the ECO chose chain positions on A0's extraction: every new flop keeps 22 to 36 ps of
hold on its link in and 10.7 to 21.8 ps on its link out, and the whole design read setup
+2.6 ps at SS and hold +4.7 ps at FF on A0's extraction with the 361 changed nets estimated.
It added 240 cells and resized 10 (250, at the limit), moved none, routed the 601 touched nets
in 1,195 s (7,604, 932, 577, 58, 13, 13, 0 markers) and wrote its database; the final stage
filled and extracted it, and its GDS was written.

On B0's own extraction, setup at SS reads -686.1 ps (TNS -40.1 ns), hold +3.8 ps at FF. The
worst paths end at the new ``forward_wait`` registers, and their new nets routed far longer
than the placement estimates had them:

.. code-block:: text

   710.3  u_level_one._11541_/Y (INVx1, A0 cell, 6 loads, 44.4 fF, slew 582 ps)
  1282.2  gen_search[0].u_search._5399_/Y (AO21x1, 43.1 fF, slew 362 ps)
  1816.4  b0_eco_70/Y (AND3x1, new, 40.6 fF, slew 342 ps)
  2190.6  gen_search[0].u_search.forward_wait_reg/D, slack -686.1 ps

The ECO has no repair after its detailed route, so small drivers stay on long routed nets.
B0's sign-off, its own layout scripts and the hand-off were not run on it.

Not run
-------

``make views``, ``check-views`` and ``handoff`` did not run on this layout, and neither did the
sign-off of B0. The global route's loss at the incremental route was not read path by path.
