Run 17: B0 tap trials on the release A0
========================================

Question
--------

Run 15 traced B0's setup miss at SS to the taps of the new logic on A0's nets. On run 16's B0
(the release run, -158.3 ps after the repair) the worst path is a wait register of search 1
whose select input comes from the last of six A0 buffers at 1,345 ps, while a copy of the same
signal 8 um away arrives at 1,211 ps. The ECO takes each new load from the nearest copy of its
A0 signal. These trials ask whether choosing the copy by its arrival closes setup.

How the trials ran
------------------

Each trial ran ``flow/eco_b0.tcl``, ``flow/eco_b0_repair.tcl`` and ``flow/finish.tcl`` through
``make BUILD=<folder> THREADS=7 <folder>/b0/final/store_queue.odb`` on a copy of run 16's A0
(final database, extraction, synthesized netlist and chain file of the clean clone of
``aac3cd0``), two trials side by side. The rule is the trial switch ``B0_TAP_RULE=arrival`` of
``flow/eco_b0.tcl``: a copy costs its latest A0 arrival plus 1 ps a um to the new cell, and the
load moves to the cheapest copy where that gains 5 ps. ``B0_RETAP_GUARD_PS`` takes back the moves
on the worst paths of A0 endpoints under 20 ps on estimates, and ``B0_TAP_MIN_DRIVE`` limits the
copies to stronger drivers (commit ``53caea2``; the trials ran the same scripts before that
commit moved the cell count and ``global_connect`` ahead of the detailed route, which on run
16's A0 leaves the default's figures and its route unchanged). The default, the nearest-copy
rule, is what ``make`` runs. The
ECO stage took 20 to 33 minutes a trial (t1 and t2 with one session of marker repair), the
repair 20 to 30 minutes. No
sign-off was run on the trials; the figures are the flow's own, at SS on the extracted wires
unless "estimate" is said.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Trial
     - Loads moved (taken back)
     - New flops, estimate
     - Routed, before repair
     - After repair
   * - Run 16 (nearest copy, the default)
     - 9
     - -118.0 ps
     - -201.8 ps, TNS -2.68 ns, 128 slew pins
     - -158.3 ps, TNS -0.97 ns, 92 slew pins
   * - t1: arrival
     - 63
     - +132.4 ps (design -60.1 ps)
     - -225.4 ps, TNS -22.37 ns, 168 slew pins
     - stopped
   * - t2: arrival, ``B0_LATE_MARGIN=100``
     - 57, and 2 buffers
     - +11.5 ps (design -60.1 ps)
     - -214.3 ps, TNS -15.68 ns, 43 slew pins
     - stopped
   * - t3: arrival, guard 20 ps
     - 63 (22)
     - -82.6 ps
     - -274.1 ps, TNS -15.04 ns, 46 slew pins
     - -104.1 ps, TNS -3.58 ns, 36 slew pins
   * - t4: arrival, guard 20 ps, drivers x4 and up
     - 38 (8)
     - -87.4 ps
     - -331.3 ps, TNS -17.66 ns, 98 slew pins
     - -235.4 ps, TNS -10.09 ns, 83 slew pins

t1 and t2 were stopped in the repair, once their routed figures were read. Hold stayed at +4.3
to +4.4 ps at FF, and every trial used 248 or 250 of the 250 cells.

What the paths show
-------------------

- In t1 the rule moved loads onto the QN of a level-one age register (an ``SDFHx1``), which
  then took 185 ps, and a migration path fell to -60.1 ps on estimates; the guard of t3 took
  such moves back.
- t3 has the best worst slack of all runs on this A0: only three wait registers fail (-104.1
  and -50.0 ps and less), where run 16 had six down to -158.3 ps. But 96 ``forward_data``
  registers of search 0 fail by up to 84.0 ps, against none in run 16's B0. Their paths pass
  ``u_level_one._11542_``, the ``INVx1`` of an ``entry_mask`` bit, which drives two new loads and
  takes 181.8 ps. The repair gave its two free cells to ``_11574_``, another such inverter
  (TNS -15.0 to -8.8 ns), and an ``OR4`` of search 1.
- In t1, t3 and t4 the repair's best gains all came from sizing one of these ``entry_mask``
  inverters (2 to 6 ns of TNS each); in run 16 its best gain was 0.5 ns. The new cells sit
  elsewhere once the taps move, and the inverters' new loads lie farther away.
- The placement estimates do not predict the routed result: t1 read +132.4 ps for the new
  flops on estimates and -225.4 ps for the design once routed. The global route's estimates
  of t3 and t4 (-372.0 and -460.9 ps) lay far below their routed figures.

Conclusion
----------

Taking the select earlier mends the wait registers' paths but moves the damage to A0's own
paths through other small drivers, and with at most two cells left in the 250 the repair
cannot mend them. The nearest-copy rule stays the default, and the arrival rule stays in
``flow/eco_b0.tcl`` as a trial switch so that these figures rebuild. B0's setup at SS stays
open; closing it needs cells for A0's drivers, that is, a smaller change.
