Closure runs after the first layout
===================================

These runs take the first layout's setup miss (``06_layout``, -62.1 ps at sign-off, every
failing path a register-file read into ``u_probe.result_data``) apart at placement, after
the tree and at global route. None of them was routed in detail to the end, so none was
signed off. They ran on 8 threads or fewer beside other work, so run times are only a rough
guide. Figures at macro pins rest on the typical-only macro views and are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Flow
     - Purpose
   * - ``L1``
     - ``rtl-freeze``
     - floorplan of ``48c1e13``, tree and route of ``01abeeb`` with one round of repair
     - probe regions and macro tap
   * - ``L1b``
     - ``rtl-freeze``
     - ``L1``'s tree, global route of ``01abeeb`` (two rounds)
     - repair after the incremental route
   * - ``T``
     - ``rtl-freeze``
     - ``L1``'s placement, macro branches two levels above the register subtree
     - macro tap
   * - ``L2``
     - ``4a0f572``
     - as ``L1``
     - probe compare restructured, first detailed pass
   * - ``L3``
     - ``4a0f572``
     - ``L2``'s tree, global route of ``01abeeb`` (two rounds)
     - the flow as committed
   * - ``L4``
     - ``4a0f572``
     - ``L2``'s synthesis, level-one region sized for 45% density
     - level-one density
   * - ``P``, ``P0``
     - ``4a0f572``
     - ``L3``'s global route legalized with one site of padding each side and routed again
       (``P``), and ``L3`` itself (``P0``), each through the first detailed pass
     - detailed routing time

Where the result registers were placed
--------------------------------------

The first layout's placement put bank 0's 64 result registers at x = 127 to 157 µm, next to
bank 1's (x = 132 to 164 µm), while bank 0's macros stand at x = 1 to 29 µm. The median of
bank 0's compare cone lay at x = 59 µm. The read therefore crossed the block, and the
specification's rule that each bank's answer is registered beside the bank was not met.
With the probe regions of ``48c1e13`` (``L1``), bank 0's registers lie at x = 35 to 44 µm
and its cone's cells between x = 35 and 41 µm (10th to 90th percentile), beside the pin
channel of its nearest macro column. Bank 1 is the mirror image.

.. list-table::
   :header-rows: 1

   * - At placement, SS, ideal clocks (ps)
     - ``06_layout`` placement
     - ``L1``
   * - Worst read into ``result_data``
     - +48.3
     - +94.2
   * - Worst setup
     - +44.4
     - +42.4
   * - Worst ``delay_data`` setup (next stage)
     - +543.2
     - +379.3
   * - Cells, standard-cell area (µm²)
     - 53,441, 6,771.4
     - 53,503, 6,780.9

Restructuring the probe's compare (``4a0f572``) shortened the same read by 91 ps at SS
without wires (910 to 819 ps arrival) and cut the cone from 1,724 to 1,242 cells. ``L2``
reached +42.2 ps at placement and +43.5 ps after the tree, against +42.4 ps and +39.1 ps for
``L1``.

Macro clock tap
---------------

The tree builder clocks registers only, and the flow hangs each group of macros on a branch
buffer of its own after the tree. With the branch driven from the register subtree's parent
net (``06_layout``), the macros arrived at 434.2 ps against the flops' mean of 403.0 ps at
SS. With the branch one level higher (``L1``) they arrived at 429.4 ps against 399.5 ps, at
the same depth as the register leaves. The 50 fF of a macro's two clock pins keep it slower
than a leaf of 20 flops. Two levels higher (``T``), the macros arrived at 415.7 ps, but the
four branch buffers on those nets slowed the port registers from 404.8 to 416.0 ps mean and
spread them from 386.7 to 423.2 ps, 29.3 ps from their mean against the 30 ps limit. ``T``
was not taken. In ``L1`` the worst read into ``result_data`` had +44.3 ps at global route
after repair, so the macro tap no longer decides the worst path.

Setup lost after the repair at global route
-------------------------------------------

At global route the repair times the nets it changes on estimates until the incremental
route ends. Each step now prints its slack (``flow/route.tcl``):

.. list-table::
   :header-rows: 1

   * - Step (setup WNS at SS / hold WNS at FF, ps)
     - ``L1``, ``L1b``
     - ``L2``, ``L3``
   * - Before repair
     - -97.8 / -12.0
     - -94.9 / -8.3
   * - Round 1, after setup repair
     - +20.1 / -12.0
     - +20.2 / -8.3
   * - Round 1, after hold repair
     - +20.1 / +10.0 (401 buffers)
     - +20.2 / +10.0 (314 buffers)
   * - Round 1, after legalization
     - +20.1 / +10.0
     - +20.2 / +10.0
   * - Round 1, after the incremental route
     - -84.5 / +0.3, TNS -20,876
     - -39.7 / -5.6, TNS -779
   * - Round 2, after setup and hold repair
     - not printed
     - +20.1 / +10.0
   * - Round 2, after the incremental route
     - +7.5 / +8.7
     - +20.1 / +9.3

The hold repair now keeps the setup margin of its stage, and it cost nothing (+20.1 ps
before and after it). The loss came with the incremental route itself. In ``L2`` the read
valid flag of bank 0 (``gen_bank[0].u_bank.read_valid[0]_reg``) went from +20.9 ps to
-33.8 ps, and the filter counters of table 0, fed by the drain's squash walk
(``u_drain.walk_stage_slot``), from at least +20.2 ps to -39.7 ps. The worst of them drives
a 16 fF net from an ``SDFHx1`` output at 264 ps of slew, and a ``NOR2x1`` with 17 loads. A
second round of the same repair on the routed nets held its margin through the next
incremental route, so the flow now repairs in two rounds. In ``06_layout`` the same loss took
+6.9 ps to -48.5 ps at global route, and sign-off read 13.6 ps worse again (-62.1 ps).

At global route ``L2`` left no pin over the slew limit with the 20% margin of the repair
(0 violators at SS on the global-route estimates).

First detailed pass
-------------------

``L2``'s first detailed pass took 56 minutes on 8 threads and left 22,434 markers, most of
them on M2:

.. code-block:: text

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    339      0    260      0     61      0      9      0
   EOL                  0      0   1182      0    188      0    200      0     34      0      7      0      0
   Metal Spacing      147      0    454      0   1161      0    722      0    148      0     41      0      1
   Recheck             15      0   3122      0   1859      0    585      0    186      0     66      0     12
   Short                0      1   1262     50    384     26    671     24    202     11    163     11      6
   eolKeepOut           0      0   7053      0    679      0    924      0    132      0     36      0      0

Its second pass was stopped at 10% after 10 minutes, to give the threads to the padding
trial below.

The first layout's placement keeps one site of padding on each side of every cell in global
placement but none in detailed placement, so legalization packs cells side by side again.
``P`` legalized ``L3``'s global-route database with the same padding in detailed placement and
routed it again (overflow 0, wire 634,031 µm against 613,454 µm for ``L2``), then ran the first
detailed pass alone on 8 threads. It left 22,404 markers, against 22,434 for ``L2``, with the
same mix (6,861 ``eolKeepOut`` and 3,418 ``Recheck`` on M2). It took 68 minutes, with the
machine also running CI and ``P0``, so its time says nothing. Padding does not address the
cause, and it was not taken. ``P0`` was stopped at 60% of its pass to give CI the threads.

``P``'s marker report places the markers as follows:

.. list-table::
   :header-rows: 1

   * - Place
     - Area (µm²)
     - Markers
   * - Level-one region
     - 4,648
     - 11,880
   * - North half between the compare regions (filter, migration, drain, commit, order macro)
     - 4,137
     - 5,217
   * - South-west and south-east of the level-one region (filter, drain)
     - 1,409 and 1,408
     - 1,680 and 1,587
   * - Bank 0 and bank 1 compare regions
     - 558 and 553
     - 450 and 477
   * - Port strip
     - 392
     - 438
   * - Register files with their pin channels
     - 1,659 and 1,653
     - 391 and 210

Half the markers lie in the level-one region, and the densest 10 µm squares lie at its
centre (x = 70 to 100 µm, y = 10 to 40 µm), where both search units gather 64 data bits and
compare 41 address bits from every entry. The region is sized for 55% cell density (52.1% at
placement), above the block's average of 54.1%, while the specification plans it below the
average to leave room for stepping B0. The next change is therefore to size the level-one
region for a lower density, which widens it from 107.6 µm toward the 130 µm that 45% gives,
and to judge that by the first detailed pass. The macro pin channels and the port strip are
not where the markers are.

``L4`` took ``L2``'s synthesis through placement with the region sized for 45% instead of 55%.
The region grew from 107.6 to 131.5 µm, its density at placement fell from 52.1% to 42.8%, and
setup at placement was +40.1 ps against +42.2 ps for ``L2`` (hold +9.8 ps in both). The south
corners beside it, which hold filter and drain cells, narrowed from about 37 to 25 µm. ``L4``
was not taken further, so its effect on the first detailed pass is not known, and the change
is not in the flow.

Trial placement of stepping B0
------------------------------

So that A0 is built with room for B0, A0 and B0 (``eco/b0/rtl.patch`` of ``084fb46``) were
synthesized with the same scripts and placed from scratch with the flow of ``4a0f572``, on 2
threads each. This is not the ECO, so the two placements differ by placement noise as well.

.. list-table::
   :header-rows: 1

   * - Setup at SS after placement (ps)
     - A0
     - B0
   * - All level-one answer registers (``gen_search*forward*``)
     - +46.5
     - +48.0
   * - Status registers, pipe 0 and pipe 1
     - +157.6, +77.8
     - +103.1, +175.1
   * - Data registers, pipe 0 and pipe 1
     - +46.5, +48.5
     - +48.0, +87.5
   * - Wait registers, pipe 0 and pipe 1
     - none
     - +129.6, +170.7
   * - Worst setup, cells placed
     - +44.2, 54,015
     - +43.1, 52,496

In pipe 0 of B0 the wait arrives at 969.6 ps, the status at 980.5 ps and the data at
1,050.9 ps, so the wait logic does not lengthen the search's critical path. The logic that
feeds only the wait registers is 159 cells (78 and 81 for the two pipes) besides the 10 new
flops, against about 130 in the specification's estimate. The cells of the slot rule in
``sq_level_one`` could not be told apart from synthesis noise, which moves a unit's count by
up to about 1,000 cells between runs of the same RTL. The new flops were placed in the
bottom rows, 11 to 31 µm east of their pipe's status registers.
