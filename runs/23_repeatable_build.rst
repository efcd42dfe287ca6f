Run 23: a build that repeats, and clock leaves beside their registers
=====================================================================

``make signoff THREADS=8`` of a clean clone of ``5c33b48`` on another machine stopped in
A0's post-route stage on clock slew at TT::

   eco: clock slew at TT, worst 103.0 ps over 6726 register clock pins, 4 drivers made faster, 16 pins over 60 ps
   check: FAIL clock slew 103.0 ps at TT at u_filter.gen_table[1].gen_group[6].gen_counter[6].counter[4]_reg/CLK

B0, built on the same layout from the detailed route, read -118.6 ps at SS against the
-28.1 ps recorded from another build, and met slew at SS where a pending row expected a
miss. Every clean build was a netlist and a layout of its own, so neither the pending rows
nor ``runs/signoff.csv`` of one build fitted the next, and run 22's first A0 had stopped on
the same kind of clock leaf.

Synthesis that repeats
----------------------

Two clones of ``5c33b48`` at different paths, synthesized side by side with ``make synth``,
gave netlists that differ in 2,926 lines. Yosys keeps different equivalent bits unless it
runs on one thread, without address randomization, from the same path and in the same
environment (``runs/15_clean_signoff.rst``). ``flow/synth_run.sh`` now copies the sources
and synthesis scripts to ``/tmp/store_queue-synth`` and runs Yosys there with
``YOSYS_MAX_THREADS=1``, ``read_slang`` on one thread, ``env -i`` with a fixed set of
variables and ``setarch -R``, one run at a time under a lock, and copies the results back.
Two clones at different paths, one with another ``HOME``, an extra variable and
``THREADS=3``, then gave the same netlist.

``make synth-repeat``, which CI runs, synthesizes a copy of the checkout at another path,
with another ``HOME`` and thread count, and compares the netlist with the build's. Run on a
netlist of the old rule, it failed::

   synth-repeat: FAIL the netlists differ in 2752 lines

and it passes on the new rule. Every OpenROAD stage that writes the layout, A0's and B0's,
now runs on 8 threads whatever ``THREADS`` is (``FLOW_THREADS``), and without address
randomization.

Clock leaves beside their registers
-----------------------------------

The tree builder splits the registers of a clock between the two branches of each level, at
most 60% to one side. A gated filter group whose registers are spread unevenly therefore gets
leaf buffers beside their parents. On run 22's first A0 the group clock of table 1, group 5
has 144 registers over x = 60.6 to 152.4 um, its clock gate at x = 107.6 um, and its leaves
``clkbuf_4_8__f`` to ``clkbuf_4_15__f`` at x = 111 to 115 um drive registers at x = 60 to
85 um. Detailed placement moves those buffers by at most 5.6 um, so the tree itself places
them there. After routing, the far pins of four such leaves read 169.6, 104.4, 92.6 and
83.1 ps at TT while the leaves' outputs switch in about 10 ps: the slew is the wire's, which
a faster leaf driver cannot recover. The placement estimate read only 55.6 ps.

``flow/cts.tcl`` now hands every register further than 15 um from its leaf to the nearest
leaf of the same tree level that lies at least 5 um nearer, with no leaf taking more
registers than the largest of its level, and moves every leaf that changed or lay more than
10 um outside its registers' box to their centroid. The stage then fails when a leaf lies
more than 15 um outside its registers' box or a register more than 35 um from its leaf.

The same stitched databases of run 22, built again through the tree stage with this step:

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Run 22 first A0
     - Run 22 second A0
   * - Leaves more than 15 um outside their registers' box, before
     - 35, worst 46.9 um
     - 27, worst 50.9 um
   * - Registers more than 35 um from their leaf, before
     - 88, worst 69.7 um
     - 48, worst 57.1 um
   * - After: registers handed over, leaves moved
     - 229, 180
     - 193, 152
   * - After: worst leaf outside its box, worst register from its leaf
     - 9.3 um, 27.2 um
     - 8.6 um, 29.0 um
   * - After: setup at SS, hold at FF (placement estimates)
     - +40.5 ps, +7.3 ps (+40.3 ps, +7.3 ps before)
     - +43.4 ps, +1.2 ps

The first A0's new tree was then taken through the global route, the detailed route and the
post-route stage on 4 threads. Its clock slew at TT reads 36.4 ps, where the old tree read
169.6 ps on the same netlist, and the stage ended at +34.7 ps at SS and +3.65 ps hold at FF
with no driver made faster. The second A0's new tree was not routed.

Two clean builds
----------------

``make signoff THREADS=7`` ran twice side by side, from clean ``--no-tags`` clones of
``ca2e837`` at ``/var/cache/sq/r23a`` and ``/var/cache/sq/run23/other/r23b``, on one
machine without earlier builds. Each took 3 h 54 min. The synthesized netlists, the placed,
routed and final DEF files and netlists of A0, and B0's synthesized netlist and final DEF
and netlist are byte for byte the same in both folders, and so are the GDS files once the
dates in their library and structure headers are set aside. Every figure that the stages
print is the same in both logs, only the run times differ.

.. list-table::
   :header-rows: 1

   * - Stage
     - Both builds
   * - Synthesis
     - 49,142 cells
   * - Clock tree (534 s)
     - 241 registers handed over, 193 leaves moved; worst leaf 9.9 um outside its box,
       worst register 26.4 um from its leaf
   * - Global route with its repair (3,030 s)
     - overflow 0; -330.7 ps before repair, -23.3 ps (TNS -257.1 ps) and hold +9.2 ps after
   * - Detailed route (1,769 s)
     - 0 violations
   * - Post-route stage (1,051 s)
     - +30.4 ps to +30.2 ps, hold +5.24 ps, one slew pin repaired; clock slew at TT 34.3 ps,
       no driver made faster
   * - Final stage
     - +30.2 ps at SS, hold +5.2 ps at FF, 61,827 cells, 60.6% utilization
   * - B0 ECO (1,289 s)
     - 240 added, 10 resized, 0 moved; the whole budget of 250 cells
   * - B0 repair (2,095 s)
     - -118.9 ps (TNS -3.57 ns, 14 slew pins) before, -109.7 ps (TNS -3.14 ns, 7 slew pins)
       after; only new cells resized

Both sign-offs in each folder failed only on ``record``, whose figures came from other
builds, so ``make signoff`` exited 2::

   FAIL  record       16 of 17 items passed, 0 s
           fail setup_slack_ns: 0.030237, recorded as 0.054804 (within 0.0235)
   SIGNOFF FAIL store_queue (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL store_queue_b0 (not signed off): 26 passed; failed: record; open: slack, electrical; not applicable: lock, antenna, rebuilt, levels, faults

B0's misses were already open under pending rows written for another build. ``99cdb60``
restated the rows with this build's figures and renewed ``runs/signoff.csv`` with
``signoff run --record``, A0's in the first folder and B0's in the second. It changes no
input of the build. ``make signoff THREADS=7`` of ``99cdb60`` was then run again in both
folders on the builds above, which make took as up to date, so it ran the own scripts and
both sign-offs alone. It exited 0 in both, after 49 and 50 minutes::

   SIGNOFF PASS store_queue: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN store_queue_b0 (not signed off): 27 passed; open: slack, electrical; not applicable: lock, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - A0
     - B0
   * - Setup at SS, TT, FF
     - +30.2 ps, +189.5 ps, +253.0 ps
     - -109.7 ps (62 endpoints, TNS -3.14 ns), +188.9 ps, +250.9 ps
   * - Hold at FF
     - +5.2 ps
     - +4.5 ps
   * - Slew
     - no pin over
     - 7 pins over at SS, on the net of ``gen_search[1].u_search._4747_``; none at TT or FF
   * - Clock slew
     - 31.4 ps
     - 31.5 ps
   * - Placed cells, utilization
     - 58,511, 60.6%
     - 58,751, 60.8%
   * - Power on the workload
     - 136.66 mW
     - 136.76 mW

This build's ECO takes all 250 cells, where the builds of run 22 left one or two, so B0's
repair may resize no A0 cell, and B0 reads worse than the -28.1 ps of run 22's second A0. That figure belonged to
a build that can no longer be made. With the build repeating, B0's figures now hold for
every clean build of this commit.

Not run or not shown
--------------------

- Both builds ran on one machine. That another machine of the same tools gives the same
  layout follows from the fixed thread count, environment and path, and was not tried.
- No clean ``make signoff`` of ``99cdb60`` or later was run. The two clean runs are of
  ``ca2e837``, whose build inputs are the same.
- The lock was not compared, because the clones lie outside the project's folder.
- ``make handoff`` was not run.
- The second A0's new tree was checked at the tree stage only.
