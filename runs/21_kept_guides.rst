Run 21: make signoff of a clean clone, and B0 with its A0 route guides kept
===========================================================================

A ``--no-tags`` clone of ``34b9531`` ran ``make signoff THREADS=8`` from an empty build
folder from 02:48, on a machine whose earlier build folders were gone, so A0 was built again
from its RTL. B0 was built from it with ``34b9531``'s scripts. Trial t21a then rebuilt B0
alone on run 21's A0, at 6 threads beside the run, with the scripts of ``1dc8ac4``: the A0
route guides of the nets that only gain loads are kept beside the new global route, the
repair keeps the guides of the nets it reroutes, and the wait registers are ``SDFHx3``.

Synthesis gave another netlist again (``runs/15_clean_signoff.rst`` says why), so A0 is a
layout of its own and its cell and net names differ from run 18's.

A0
--

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Global placement; clock tree
     - 481 s; 622 s
   * - Global route with its repair
     - 4,788 s (route 492 s, overflow 0; repair 4,181 s)
   * - Detailed route
     - 2,892 s
   * - Post-route repair (eco)
     - 580 s, nothing to repair; clock slew at TT 40.8 ps
   * - Final stage: setup at SS, hold at FF
     - +54.5 ps, +2.1 ps
   * - Cells; utilization
     - 60,410 with taps; 59.7%

B0 with the scripts of ``34b9531``
----------------------------------

The ECO took 2,460 s: 238 cells added and 10 tie cells resized, none moved. Its global
route read -97.6 ps (TNS -2.63 ns, 112 slew pins) on estimates. Routed in detail, the change
read -80.3 ps (TNS -1.74 ns) and 136 pins over the slew limit. The repair's two free cells went
to ``gen_search[1].u_search._5307_`` (``AND4x1`` to ``AND4x2``) and ``_5283_`` (``NOR3x1``
to ``NOR3x2``), and after its routed round the change read -44.0 ps (TNS -0.28 ns), still 136
slew pins, on eight A0 drivers that took new loads (``place4886``, ``place4606``,
``place4804``, ``place5582`` and four gates of the searches), which the repair may not size
past the budget. The final stage read -44.0 ps at SS (TNS -0.28 ns) and hold +2.2 ps at FF.
The worst path is an A0 ``forward_data`` path of search 1 through ``place4606``, a
``BUFx6f`` with 19 loads and 54.1 fF, whose far load takes 169.8 ps.

Trial t21a: B0 with the A0 guides kept
--------------------------------------

The same A0 files (final database, extraction, synthesized netlist and chain file) were copied
into a build folder of its own; ``make`` built B0's ECO, repair and final stage from a copy of
the working tree that ``1dc8ac4`` then committed unchanged, with ``B0_A0_GUIDES=1`` and
``B0_WAIT_FLOP_SIZE=3`` set (its defaults).

.. list-table::
   :header-rows: 1

   * - Stage
     - ``34b9531`` (run 21's B0)
     - ``1dc8ac4`` (t21a)
   * - ECO
     - 2,460 s, 8 threads
     - 3,088 s, 6 threads; 332 nets kept 3,328 A0 guides
   * - Global route, on estimates
     - -97.6 ps, TNS -2.63 ns, 112 slew pins
     - -99.9 ps, TNS -3.16 ns, 92 slew pins (on the kept and new guides together)
   * - Routed, before the repair
     - -80.3 ps, TNS -1.74 ns, 136 slew pins
     - -71.0 ps, TNS -1.44 ns, 5 slew pins
   * - Repair's A0 cells
     - ``_5307_`` ``AND4x2``, ``_5283_`` ``NOR3x2``
     - ``_5307_`` ``AND4x2``, ``wire12929`` ``BUFx16f`` to the L threshold voltage
   * - After the repair's routed rounds
     - -44.0 ps, TNS -0.28 ns, 136 slew pins
     - -60.0 ps, TNS -0.17 ns, 5 slew pins
   * - Final stage: setup at SS, hold at FF
     - -44.0 ps (TNS -0.28 ns), +2.2 ps
     - -60.0 ps (TNS -0.17 ns), +1.8 ps

With the guides kept, the A0 drivers that took new loads keep their A0 wires: seven of the
eight A0 drivers over the slew limit in run 21's B0 are within it, and the five pins left are
one A0 ``AOI221x1`` of search 1 and its loads (``_5648_``, 21.9 fF, 334 ps at SS), which is over
the limit in both. The two changes were run together, so what the ``SDFHx3`` wait registers
gain alone was not measured. The worst path moves from A0's own ``forward_data`` registers
to the wait flag of search 1: read on the repair's first routed round with ideal clocks, A0's
select leaves ``place4522`` at 829 ps, and the six new gates behind it (``NOR3``, ``AND4``,
``OR4``, ``OR5``, ``AO32``, ``OR5``) reach the ``SDFHx3`` at 1,151 ps. TNS falls by 39% and
WNS is 16 ps worse. The repairs also spent their second cell differently: t21a's went to an A0
buffer's threshold voltage for TNS, and ``_5283_`` (``NOR3x1``), which run 21's repair
resized, stayed as it was.

.. image:: 21_kept_guides.png
   :alt: t21a's final B0 layout by unit, with the clock tree's routes

The picture is t21a's final B0 layout, drawn by ``scripts/layout_picture.py`` from its final
DEF and run 21's floorplan DEF.

t21a's sign-off (``signoff run signoff/store_queue_b0.toml`` in its build folder, 6 threads; the
lock is not compared there, since the copy lies outside the project's folder): a first run
read setup at SS -60.0 ps on 18 of 14,517 endpoints (TNS -0.17 ns) and slew over on 5 pins at
SS and none at TT or FF, so the TT and FF slew rows of ``signoff/pending`` no longer fail and
were removed; it was stopped before its last checks. Run again with ``--record`` and the new
pending rows, it read SIGNOFF OPEN in 1,535 s: 26 passed (among them ``frozen``, ``equiv``,
``rtl``, ``gatesim``, ``goals``, ``lvs`` and ``drc``), setup at SS and slew at SS open, hold
+1.2 ps. Its 16 figures are B0's rows of ``runs/signoff.csv``.

Figures come from the final stage, the repair's reports and ``signoff`` in each build folder;
the register-file figures rest on typical-only macro views and are estimates.

Sign-off of run 21
------------------

A0's own scripts passed. A0's sign-off, with the lock compared, read SIGNOFF PASS: 29 passed,
setup +54.5 ps at SS, hold +1.7 ps at FF, and ``record`` passed against run 18's figures, which
stay A0's rows of ``runs/signoff.csv``. B0's sign-off with ``34b9531``'s scripts read SIGNOFF FAIL: 27 passed, setup and slew
open as its pending rows allowed, and ``record`` failed against run 20's figures (-44.0 ps
against -135.7 ps). ``make signoff`` exited 2 after 20,611 s (5 h 44 min, at 8 threads beside
trial t21a and continuous integration). ``make handoff`` was not run.
