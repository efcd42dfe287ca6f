Run 19: B0 with its wait pins driven from the registers, on run 18's A0
=====================================================================

The B0 change takes 238 of the 250 cells that may be added or resized, and turning the ten tie
cells of the wait pins into inverters takes 10 more (run 18, ``runs/18_clean_signoff.rst``).
Two cells are left for the repair, which needs them for A0's own drivers that the change
slows. This run tried to free the ten: each wait register holds the complement of its bit and
drives its pin from ``QN``, and the tie cell is removed, which the cell limit does not count.
The trials and run 19 below all start from run 18's A0 (its final database, extraction,
synthesized netlist and chain file); none of them rebuilt A0.

The complement of each register's next state
--------------------------------------------

Each next state ends in an AO32: the reset and load-valid term R AND ((vetoed terms AND the
lower half's veto) OR gated terms). Its complement AOI32, and NOR5 for an OR5, exist only in
fractional sizes, which the flow keeps out. Two forms were tried:

- t19a: AOI32 in its fractional size. The ECO read -32.7 ps for the new flops on its
  estimates (run 18's ECO: +3.6 ps).
- t19b: one AND of the veto and R in each search, and an AOI22 of the vetoed terms with that
  AND and of the gated terms with R; the wait flag as the AND of the slot bits' complements and
  entry 0's. Whole sizes only, 240 cells, 10 left. The ECO read +24.3 ps for the new flops.

``flow/eco_b0.tcl`` checked both polarities of every next state against the RTL model on 4096
patterns in each run. t19a was stopped once t19b's estimates were read.

Trials
------

Each trial ran ``flow/eco_b0.tcl``, the repair and the final stage from a copy of the
repository in a build folder of its own, at 7 threads. Figures are setup at SS on the
repair's extraction.

.. list-table::
   :header-rows: 1

   * - Trial
     - What it changed
     - Result
   * - t19a
     - AOI32 complements
     - stopped in the ECO's detailed route
   * - t19b
     - AOI22 complements, run 18's repair
     - 240 added, 10 resized in the repair; -72.4 ps, TNS -2.25 ns, 44 slew pins after the
       first routed round; -73.5 ps, TNS -2.30 ns, hold +5.8 ps at FF in the final stage
   * - t19c
     - t19b with ``B0_TAP_RULE=arrival B0_RETAP_GUARD_PS=20``
     - stopped in the ECO for t19e and t19f
   * - t19e
     - t19b's change, repair choosing among A0's cells on the worst paths as well
     - -111.5 ps before routing; stopped: four of its ten cells went to AO32s of
       ``forward_data`` for 2 to 5 ps of TNS each
   * - t19g
     - run 19's scripts with ``B0_TAP_RULE=arrival B0_RETAP_GUARD_PS=20``
     - -300.8 ps before repair, -261.0 ps after sizing (new flops -209.5 ps); stopped

t19b's worst paths, read on its routed change, all passed ``gen_search[0].u_search._4856_``, an
``OR3x1`` of search 0 whose net took two new loads 2 to 3 um from it. Routed anew, that net
reads 37.3 fF against 15.4 fF in A0 (wire 10.4 fF), and 306 ps of slew; the ``OR5x2`` that it
drives 41 um away then takes 198 ps. No larger ``OR3`` fits beside it. The repair now also
chooses among A0's cells on the paths of the 20 worst endpoints of each group, and takes an A0
resize only where it gains 1% of the TNS or 1 ps of WNS.

Run 19
------

Run 18's clone was brought to ``86215ff`` (t19b's form with a NOR of the lower half's match
and R's complement in place of the AND, and the repair above) and ``make signoff THREADS=7``
ran in its build folder from 20:29. A0's stages were up to date and were not rebuilt; A0's
own scripts and sign-off ran again. B0 was rebuilt from its ECO.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - ECO
     - 1,405 s; 238 added, 10 tie cells removed, 0 resized, 0 moved; new flops +22.8 ps and
       design -20.9 ps on estimates, -236.1 ps (TNS -12.73 ns, 60 slew pins) on the global
       route; 0 markers after the detailed route
   * - Repair, round 1
     - -163.1 ps, TNS -8.10 ns, 46 slew pins before; 12 A0 cells resized (an ``entry_mask``
       inverter, search 0's select ``AND2``, A0 buffers; -82.7 ps, TNS -3.26 ns on the old wires)
   * - Repair, round 2 (routed)
     - -66.3 ps, TNS -1.56 ns, 24 slew pins; nothing left to size
   * - Final stage
     - -66.3 ps at SS (TNS -1.56 ns), hold +5.9 ps at FF

A0's sign-off in it read SIGNOFF PASS (29 passed). B0's read SIGNOFF FAIL: 26 passed, setup at
SS open (-66.3 ps, 74 endpoints, 54 of them through ``_4856_``), and three failed:

- ``electrical``: ``port_buffers``, ten ports meet logic with no buffer between. A port driven
  straight from a register's ``QN`` is not taken as buffered. Slew was over on 24 pins at SS
  and 5 at TT, none at FF, so the FF rows of ``signoff/pending`` no longer failed.
- ``rtl``: the next state of both ``forward_wait`` registers, and ``fw0_wait`` and
  ``fw1_wait``, read as different from the RTL. ``equiv`` proved the same netlist against the
  resynthesized RTL, and the index registers, which hold their complements too, passed both.
- ``record``: setup -66.3 ps against run 18's -134.3 ps.

``353dade`` put the flag's register back on the flag and its inverter back in the tie cell's
place. Its run was stopped at once: the eight index pins would still have failed
``port_buffers``. ``386f2fb`` takes back the ECO's tie removal and complements altogether, so
every wait pin keeps its inverter, and keeps the repair's wider choice. Freeing cells at the
ports is thus ruled out; the cell budget stays binding.

Figures come from the final stage and ``signoff`` reports of run 19 in its build folder; the
register-file figures rest on typical-only macro views and are estimates.

Run 20
------

Run 18's clone was brought to ``386f2fb`` and B0 alone was rebuilt in its build folder at 14
threads from 22:14 (``make THREADS=14`` of B0's GDS, ``b0-check-layout``, ``b0-repair-check``,
``b0-scan-shift`` and ``b0-xcheck``, exit 0), then ``signoff run signoff/store_queue_b0.toml
--record`` with the lock compared. The ECO was run 18's again: 238 cells added, 10 tie cells
turned into inverters, 0 moved, -272.3 ps on the global route. The repair's two free cells
went to ``place6037`` (``BUFx2`` to ``BUFx8``, -227.0 to -156.6 ps before routing) and
``u_level_one._8374_``, an ``INVx2`` on the worst path that drives no new cell (to -134.3 ps),
which the wider choice found; run 18 had given the second cell to an ``entry_mask`` inverter
for 18 ps of TNS. Routed, the change read -135.7 ps (TNS -8.36 ns, 55 slew pins), as run 18's
-134.3 ps. The final stage read -135.7 ps at SS and hold +5.7 ps at FF.

B0's sign-off read SIGNOFF OPEN: 27 passed, setup at SS (-135.7 ps, 125 endpoints) and slew
(55 pins at SS, 19 at TT, 13 at FF) open in ``signoff/pending``. ``runs/signoff.csv`` holds
run 20's figures for B0 and run 18's for A0. A0 was not built or signed off again in run 20;
``make signoff`` as a whole was not run at ``386f2fb``, and neither was ``make handoff``.
