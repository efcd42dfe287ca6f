Run 22: B0 slew at TT, and the A0 nets that the change routes anew
===================================================================

``make signoff`` of ``836fe0f`` from a clean checkout failed on two other machines on B0's
slew at TT, which no pending row covered, since trial t21a had met it::

   store_queue_b0:electrical:slew/func/TT: 8 pins over; worst u_level_one._11348_/A1 0.3262 ns (at most 0.32), u_level_one._11353_/A1 0.3259 ns (at most 0.32)
   store_queue_b0:electrical:slew/shift/TT: 8 pins over; worst u_level_one._11348_/A1 0.3262 ns (at most 0.32), u_level_one._11353_/A1 0.3259 ns (at most 0.32)

Those builds were not available here. This run built A0 twice from clean ``--no-tags``
clones of ``836fe0f`` on a machine without earlier builds, and B0 on each A0, with the
scripts of ``836fe0f`` and with the changes that follow.

Two builds of A0
----------------

.. list-table::
   :header-rows: 1

   * - Build
     - First (``make gds THREADS=12``)
     - Second (``make gds THREADS=8``)
   * - Synthesis
     - 49,142 cells
     - 49,142 cells; the netlists differ in a few lines
   * - Global route with its repair; detailed route
     - 1,867 s; 1,075 s
     - 2,769 s; 1,588 s
   * - Post-route stage
     - stopped on clock slew at TT: 169.6 ps against 60 ps, 48 pins over
     - nothing to repair; clock slew at TT 40.2 ps
   * - Final stage: setup at SS, hold at FF
     - not reached (+49.7 ps, +4.4 ps after the post-route repair)
     - +54.9 ps, +0.7 ps; 60,410 cells

The first build's clock slew misses are all on the gated clock of one filter group
(``u_filter.gen_table[1].gen_group[5].group_clk``), whose registers spread over x = 60 to
152 um. The tree builder left its leaf buffers far from their registers:
``clkbuf_4_13__f`` at x = 111.5 um drives ten registers at x = 60.6 to 66.4 um, and the
threshold-voltage step of the post-route stage, which swapped 16 of those buffers, cannot
make up 50 um of wire. This is open and was not worked on here. B0 was built on that
build's post-route database all the same, to study its slew.

The cause on the first build
----------------------------

Routed, the change on the first A0 read 8 pins over the slew limit at SS and none at TT,
all on one net: ``u_level_one.head[0]_reg`` (``SDFHx1``) and its seven loads. The change
moves one of them, the pin of the register's hold term, to a new ``AO22x1`` 18 um east. The
ECO routes every net whose pins change anew, around A0's other wires, and kept A0's guides
only for nets that gain loads. Its global route sent this net 25 um north and up to M7:

.. list-table::
   :header-rows: 1

   * - Net of ``head[0]_reg``
     - A0
     - B0 routed (t22a, the same route before and after its repair)
   * - Wire by layer (um)
     - M2 3.2, M3 3.5, M4 14.1
     - M2 3.2, M3 9.3, M4 17.7, M5 29.7, M6 18.0, M7 18.9
   * - Wire capacitance
     - 4.7 fF
     - 18.2 fF
   * - Slew at ``QN``, SS; TT
     - 154.8 ps; not read
     - 348.8 ps; 220.6 ps

The repair of ``836fe0f`` (trial t22a) kept every flop's master, so it left the net as it
was and gave its last cell to an A0 buffer for setup: -76.8 ps at SS (TNS -0.09 ns), 8 pins
over the slew limit at SS, none at TT. The cells named by the failing builds exist under the
same names in both syntheses here. On the first build both pins lie on the net of
``place5392``, a ``BUFx5`` with 40 loads of the level one, which the change takes one load
from and so routes anew; there that net reads 112 ps at TT. Which route took the failing
builds' net over the limit is not known, but the mechanism is the same: an A0 net that the
change routes anew, whose driver the repair did not size because it drives no new cell.

Changes
-------

* ``a1b6c87``: the repair sizes the drivers of pins over the slew limit before any setup
  resize, A0's drivers from the budget, each to the size that leaves the fewest pins over
  the limit; a setup resize that adds a pin over the limit is taken back.
* ``f688210``, ``5c67d7e``: a scan flop that drives a pin over the limit may take another
  size or threshold voltage, within the budget and hold at FF. The flow keeps ``SDF*`` out
  of its own repair, which had kept the flops out of the family list (trial t22c gave the
  same result as t22a).
* ``5dc3c57``: the ECO keeps the A0 guides of every changed net that keeps its A0 driver,
  not only of the nets that gain loads, and the repair sizes any A0 driver of a pin over
  the limit, clock cells apart, since A0 meets the limit everywhere.

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - First A0, t22a (``836fe0f``)
     - First A0, t22d (``5c67d7e``)
     - Second A0, ``make signoff`` (``5c67d7e``)
     - Second A0, t22e (``5dc3c57``)
   * - ECO: cells added and resized; nets that kept A0 guides
     - 239 and 10; 328
     - t22a's change
     - 238 and 10; 332
     - 238 and 10; 356
   * - Routed, before the repair: setup at SS; pins over the slew limit at SS
     - -98.9 ps; 8
     - the same
     - -57.6 ps; 5
     - -60.8 ps; 5
   * - Repair's A0 cells
     - ``wire10680`` ``BUFx16f`` to SL
     - ``head[0]_reg`` ``SDFHx1`` to ``SDFHx4``
     - ``_5307_`` ``AND4x2`` SL, ``place4526`` ``BUFx6f`` SL
     - the same
   * - After the repair: setup at SS (TNS); hold at FF
     - -76.8 ps (-0.09 ns); +4.4 ps
     - -95.2 ps (-0.15 ns); +4.4 ps
     - -34.5 ps (-0.26 ns); +0.4 ps
     - -28.1 ps (-0.23 ns); +0.3 ps
   * - Pins over the slew limit at SS; at TT
     - 8; none
     - none; none
     - 5; none
     - 5; none
   * - B0 sign-off
     - not run
     - SIGNOFF FAIL (25 passed): clock slew at TT on the first A0's filter clock (173.1 ps), pending slew rows under which nothing fails, and ``record``; setup open on 3 endpoints
     - SIGNOFF FAIL (26 passed) on ``record`` alone, against t21a's -60.0 ps; setup and slew at SS open
     - SIGNOFF OPEN (26 passed), run with ``--record``: setup and slew at SS open, hold +0.3 ps

On the first A0 the repair now gives its last cell to ``head[0]_reg``, whose net it routes
again with its guides kept: 8.3 fF of wire and 64.0 ps at SS, 42.5 ps at TT. Setup loses
18 ps against t22a, where that cell went to a buffer of the worst path. On the second A0
every pin over the limit is on ``gen_search[1].u_search._5648_``, an A0 ``AO32x1`` already at
the SL threshold voltage whose net takes a new load; no larger ``AO32`` fits beside it, so
the repair leaves it and spends its two cells on setup, as ``836fe0f``'s repair would. Its
slew at TT is within the limit. The wider rule for kept guides covers 24 more nets there.
Setup reads 3.2 ps worse before the repair and 6.4 ps better after it; how much of that
comes from the rule, and how much from one route to the next, was not measured. The ECO's
detailed route left 7 markers there, which its marker repair cleared. The slew at TT of
t22a was read with OpenSTA on its final extraction, the others by ``signoff``.

``make signoff`` of the second build
------------------------------------

The second build's clone ran ``make gds THREADS=8`` at ``836fe0f`` (about 1 h 38 min beside
the other builds), was then brought to ``5c67d7e``, whose A0 scripts are the same, and ran
``make signoff THREADS=8`` in the same folder, which took A0 as built and B0 from its ECO
(1 h 53 min). A0's own scripts passed, and A0's sign-off read SIGNOFF PASS: 28 passed, setup
+55.1 ps at SS, hold +0.7 ps at FF, and ``record`` within 2% of run 18's figures; the lock is
not compared in a folder outside the project's. B0's sign-off failed on ``record`` alone, and
``make signoff`` exited with an error for that reason. ``make handoff`` was not run.

.. image:: 22_slew_at_tt.png
   :alt: t22e's final B0 layout by unit, with the clock tree's routes

The picture is t22e's final B0 layout, drawn by ``scripts/layout_picture.py`` from its final
DEF and the second A0's floorplan DEF.

t22e's sign-off (``signoff run signoff/store_queue_b0.toml --record`` in its build folder, 6
threads, with the same pending keys as this commit) read SIGNOFF OPEN: 26 passed, setup at SS
-28.1 ps on 17 of 14,517 endpoints (TNS -0.23 ns), slew over on 5 pins at SS (worst
345.1 ps), none at TT or FF, hold +0.3 ps at FF. Its figures are B0's rows of
``runs/signoff.csv``.

What is not known: whether the new rules clear the failing builds of other machines, which
could not be built here; and the first A0's clock slew, which is open.

Figures come from the repair's and the final stage's reports and from ``signoff`` in each
build folder. The register-file figures rest on typical-only macro views and are estimates.
