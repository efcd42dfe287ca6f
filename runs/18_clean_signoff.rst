Run 18: make signoff of a clean clone, resumed at the B0 repair
================================================================

A ``--no-tags`` clone of ``bcad0f8`` (the flow of release 1.0 with the B0 ECO's DRT-1231
recovery, the ECO's cell count and ``global_connect`` ahead of its detailed route, and the
trial switches off) ran ``make signoff THREADS=12`` from an empty build folder from 14:25,
beside continuous integration for its first 9 minutes. A0 was built to its GDS and its own
scripts passed. The B0 ECO ran (1,010 s) and its repair then stopped at 15:58: the first
round's global route of its 42 rerouted nets left overflow of 1 in four gcells beside the new
cells, and the repair failed on that before any detailed route. ``9d81e5b`` makes the repair
note such overflow and leave it to the detailed route, as the ECO does, and markers left
after the marker repair still fail the stage. The clone was brought to ``9d81e5b`` and
``make signoff THREADS=12`` ran again in the same build folder from 16:41: A0's stages were up
to date and were not rebuilt, A0's own scripts ran again, and B0 went on from its repair.
This is therefore not one uninterrupted run.

Synthesis gave another netlist again (``runs/15_clean_signoff.rst`` says why), so A0 is a
layout of its own.

A0
--

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Global placement; clock tree; global route with its repair; detailed route
     - 188 s; 298 s; 1,464 s, overflow 0; 701 s
   * - Post-route repair (eco)
     - 646 s, 0 markers
   * - Final stage: setup at SS, hold at FF
     - +55.7 ps, +5.8 ps
   * - Standard cells and taps; utilization; SLVT
     - 56,838 and 3,316; 59.8%; 14.2%
   * - Port registers' clock arrival at SS (min, mean, max)
     - 396.1, 422.9, 431.7 ps

B0
--

The ECO took 1,010 s: 238 cells added and 10 tie cells resized, none moved, 19 new loads moved
to a nearer copy of their A0 signal, 0 markers after its detailed route. Its estimates read
+3.6 ps for the new flops and -20.9 ps for the design; routed, the design read -227.0 ps
(TNS -17.07 ns, 97 slew pins). In the repair's first round the detailed route stopped on a
pin without access point, and the nets of that pin were routed in a session of their own (0
markers), as ``73c201e`` provides. After three rounds the repair read the figures below.

.. list-table::
   :header-rows: 1

   * - Repair round
     - Setup at SS
     - Slew pins
   * - 1, before
     - -227.0 ps, TNS -17.07 ns
     - 97
   * - 2, before
     - -134.3 ps, TNS -8.31 ns
     - 47
   * - 3, before
     - -134.3 ps, TNS -8.29 ns
     - 47

The repair's two free cells went to an A0 buffer of search 0's select (``place6037``,
``BUFx2`` to ``BUFx8``, TNS -17.07 to -9.45 ns) and to an ``entry_mask`` inverter.

The final stage then read -134.3 ps at SS (TNS -8.29 ns) and hold +5.7 ps at FF for B0, and
``b0-check-layout`` and ``b0-repair-check`` passed, each with its bad inputs rejected (the
repair report read 550 cells for the short list of A0's cells and named the unparsed line).
B0 misses setup at SS by less than runs 15 and 16 and on more endpoints, on an A0 that differs
from theirs.

Sign-off
--------

Both sign-offs of the resumed ``make signoff`` (lock compared) read SIGNOFF FAIL on ``record``
alone, since ``runs/signoff.csv`` held run 15's figures: A0's setup slack of +54.8 ps
against the recorded +29.3 ps, and B0's -134.3 ps against -160.8 ps, each more than 23.5 ps
apart. Every other check of A0 passed (28 passed, 5 not applicable). B0 passed 27 checks, with
setup at SS and slew open in ``signoff/pending``. ``make signoff`` exited 2 for that. A0's
sign-off was then run again with ``--record`` in the same build folder: SIGNOFF PASS, 28
passed, 6 not applicable (``record`` writes, and compares nothing), setup +54.8 ps at SS and
hold +4.8 ps at FF, 136.5 mW. B0's, run the same way, reads SIGNOFF OPEN (27 passed; open:
setup at SS and slew, as ``signoff/pending`` lists). ``runs/signoff.csv`` holds both designs'
figures from these two runs.
