One ``make signoff`` from a clean checkout: A0 signs off, B0 stays open
=======================================================================

A ``--no-tags`` clone of ``a84db3c`` ran ``make signoff THREADS=12`` from an empty build
folder on an otherwise idle machine, from 06:50 to 09:02 (2 h 11 min), without a stop or a
restart. It built A0 from the RTL to its GDS, ran A0's own scripts, built B0 by the ECO on
A0's final database, ran B0's own scripts, the views and their check, and both sign-offs.
Figures at macro pins rest on the typical-only macro views and are estimates.

``make signoff`` exited 1: A0's sign-off read SIGNOFF PASS, and B0's read SIGNOFF FAIL on two
items of bookkeeping besides its open items. ``runs/signoff.csv`` had no row for
``store_queue_b0``, so its ``record`` check could not run, and setup at TT, listed in
``signoff/pending`` since run 13, passed, so its row had to go. ``aac3cd0`` renews the
pending rows from this run and records both designs' figures from it. B0's sign-off, run again
on the same build with those files, reads SIGNOFF OPEN (27 passed; open: setup at SS, slew).

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - Floorplan, scan, global placement, placement, stitch
     - 11, 3, 296, 111, 49
     - 17 chains (16 of 417 or 418 flops on ``clk``, 29 on ``reg_clk``)
   * - Clock tree
     - 488
     -
   * - Global route and its repair
     - 1,773
     - overflow 0; before repair -270.6 ps; round 1 +18.8 ps, then -160.2 ps after the
       incremental route; round 2 +20.2 ps, then -29.8 ps (TNS -89.6 ps), hold +9.4 ps;
       60,130 instances
   * - Detailed route
     - 795
     - 789 s of routing, 0 violations
   * - Post-route repair (``eco``)
     - 665
     - before: +29.2 ps, hold +3.09 ps, 1 slew pin; round 1 added 5 cells and routed 10 nets
       in 297 s with 0 markers; after: +29.3 ps, hold +5.21 ps, no slew pin; clock slew at
       TT 41.0 ps, no driver changed
   * - Final (fill, extraction, GDS)
     - 158
     -
   * - B0 ECO
     - 728
     - 240 cells added (208 logic, 10 flops, 22 buffers and inverters), 10 resized, 0 moved;
       global route of 608 nets in 32 s; detailed route 365 s, 0 markers
   * - B0 repair
     - 607
     - 9 new cells resized; -199.5 ps before, -160.8 ps after
   * - B0 final
     - 159
     -

The clean build of run 14 (``runs/14_route_around_wires.rst``), from the same scripts up to
global route, gave the same global route figures to the tenth of a picosecond. Its detailed
route took 1,921 s beside other runs, and its post-route repair started at +40.5 ps and
stopped on a pin without access (DRT-1231). Here the detailed route took 789 s on an idle
machine and gave another layout, whose repair routed without that stop. Detailed routing
does not repeat exactly from one run to the next at the same thread count.

A0
--

``signoff run signoff/store_queue.toml`` (within ``make signoff``, lock compared): SIGNOFF
PASS, 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15
     - Limit
   * - Setup WNS at SS (TT, FF)
     - +29.3 ps, on ``u_level_one.entry_addr[598]_reg`` (+208.9, +279.3 ps)
     - 0
   * - Hold WNS at FF (SS, TT)
     - +5.2 ps (+23.6, +14.6 ps)
     - 0
   * - Slew, capacitance, fanout
     - no pin over, every mode and corner
     - Liberty and SDC
   * - Clock slew at TT; port registers from their mean clock arrival at SS
     - 41.0 ps; 27.2 ps
     - 60 ps; 58.8 ps
   * - Routing; DRC (38 of 190 windows); LVS
     - 0 violations, 553,882 um of wire; 0 markers; clean
     - clean
   * - Static IR drop
     - 1.92% on VDD (13.5 mV), 1.58% on VSS
     - 3%
   * - Power at TT on the workload
     - 136.5 mW, 118.2 mW of it in the register files
     - none
   * - Standard cells, taps; utilization; SLVT share
     - 56,800 and 3,316; 59.8%; 14.6%
     - SLVT at most 35%

Own scripts within ``make signoff``: scan shift through all 17 chains and its two bad copies
rejected, four-state reset simulation, layout figures with their two bad inputs rejected, the
layout checks with their bad inputs rejected, the port trace against the frozen RTL and its
self-test, and ``check-views`` on A0's views with its bad views rejected. The views report
setup and hold slack at their own corner: SS +32.3 and +19.3 ps, TT +214.1 and +14.8 ps, FF
+286.7 and +6.6 ps.

B0
--

B0's own scripts within ``make signoff`` passed: its layout check (each new flop's clock net
and chain position, 250 cells added or resized, 0 moved), scan shift through all 17 chains,
the four-state reset simulation, the trace and ``check-views``.

``signoff run signoff/store_queue_b0.toml`` with the renewed pending rows and the recorded
figures: SIGNOFF OPEN, 27 passed (``frozen``, ``equiv`` against the patched RTL, the cell
goals, clock slew 41.1 ps, port registers within 27.2 ps, hold +5.6 ps at FF, setup at TT
+168.9 ps and at FF +277.5 ps among them); open: setup at SS and slew.

Setup at SS reads -160.8 ps over 83 of 14,517 endpoints (TNS -3.31 ns). Only 7 of them are
wait registers. 74 are A0's ``forward_data`` registers (60 of search 1, 14 of search 0, TNS
-2.58 ns of the -3.31) and 2 are ``forward_status`` registers, which A0 meets. The change's
taps load A0's match and select logic. The worst ``forward_data`` path, from
``load_addr[51]_reg`` to ``gen_search[1].u_search.forward_data[18]_reg``, read on both final
databases with their own extraction:

.. list-table::
   :header-rows: 1

   * - Stage
     - A0: loads, fF, delay (ps)
     - B0: loads, fF, delay (ps)
   * - ``gen_search[1].u_search._5306_`` (``AND3x1``)
     - 2, 2.1, 44.4
     - 3, 5.5, 61.6
   * - ``gen_search[1].u_search._5307_`` (``AND4x1``)
     - 6, 6.2, 56.2 (slew 76 ps)
     - 8, 23.0, 126.5 (slew 257 ps)
   * - ``gen_search[1].u_search._6036_`` (``AOI221x1``)
     - 2, 2.8, 40.7
     - 2, 2.8, 71.2
   * - ``gen_search[1].u_search._6135_`` (``AND5x1``)
     - 5, 6.5, 58.2
     - 6, 8.7, 69.6
   * - ``place4342`` (``BUFx4f``), arrival
     - 18, 37.0, 69.7, at 1,238.0
     - 20, 41.5, 61.4, at 1,364.3
   * - ``gen_search[1].u_search._8475_`` (``AO221x1``, far pin of ``place4342``)
     - 95.5
     - 176.1
   * - Slack at ``forward_data[18]_reg``
     - +68.5 (this path +75.8)
     - -125.9

The path loses 202 ps against A0. The wait flag's own worst path leaves ``place4342`` at
1,364 ps too, and its four new gates (``AND2``, ``OR5``, ``AO32``, ``OR5``) take 311 ps where
about 150 ps remain to ``gen_search[1].u_search.forward_wait_reg``. The trial of run 14
reached -130.1 ps with the same scripts on run 13's A0. The ECO judges its taps on placement
estimates of the new nets, which read -65.5 ps here against -199.5 ps routed, so the loads
that the routes add to small A0 gates are not seen when the taps are chosen.

Slew reads 50 pins over at SS (31 at TT, 27 at FF) on seven nets (``scripts/slew_nets.tcl``
on B0's final database and extraction):

- ``net4326``, driven by ``place4326`` (an A0 ``BUFx3`` with 30 loads over 64.5 um, three of
  them new): 27 pins over, up to 500.7 ps;
- ``net4342``, ``net5027`` and ``net4308``, A0 buffers with 18 to 21 loads, one or two of
  them new: 13 pins at 320 to 328 ps;
- the ``QN`` of two new ``forward_wait_index`` flops of search 1, each driving a port
  inverter and a scan link across 99 to 114 um: up to 403.2 ps;
- the ``QN`` of ``u_level_one.head_data[29]_reg``, whose scan link now runs 58 um to a new
  flop: 548.5 ps.

The change uses all 250 cells that may be added or resized (240 added, 10 tie cells
resized into port drivers), so the repair could resize only the new cells; flops keep
their masters. ``signoff/pending`` keeps setup at SS and slew with these figures.

Hand-off
--------

``make handoff THREADS=3`` then ran in the same build folder (17 minutes, beside the next
run). Both folders were written, with ``check-views`` passing and its three bad views
rejected. The gate-level trace of A0's final netlist equals A0's RTL on 54 ports over 1,600
cycles (``scan_out`` left out, as the RTL ties it). B0's equals B0's RTL on 54 ports, and
with the four wait ports also left out it equals the frozen A0 trace on 50. The netlist
self-test (a swapped netlist) and the pin check (a swapped south order) were rejected.

Run 16: the release run
-----------------------

A ``--no-tags`` clone of ``aac3cd0`` (the flow of ``a84db3c`` with the renewed pending rows
and figures) ran ``make signoff THREADS=12`` from an empty build folder, from 09:24 to 11:43
(2 h 19 min), beside the hand-off of run 15 for its first 17 minutes. It exited 0: A0 reads
SIGNOFF PASS (29 passed, lock compared) and B0 SIGNOFF OPEN (28 passed; open: setup at SS,
slew), and every own script passed.

Synthesis gave a netlist that differs from run 15's in a few gates of the drain unit (353
lines), as in run 14, so this layout differs from placement on. Its post-route repair met a
pin without access (DRT-1231 on a net of ``u_filter``) and routed it again in a session of its
own, as ``73c201e`` provides, without a stop.

Why synthesis does not repeat
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Later, ``flow/synth.tcl`` of ``bcad0f8`` (the same as run 16's) was run by hand several times
on this machine, one run a minute each, and the netlists compared:

- Two runs from one checkout with ``THREADS=1`` gave different netlists, and so did every
  further pair, with or without address randomization (``setarch -R``). Written out as RTLIL
  after each step, the design is the same through the mapping of adders and comparators, and
  differs once the flops are mapped and optimized, or before the logic mapping, in which
  equivalent bits (of a mapped multiplexer, of ``bank_read_age``) the optimizer keeps. Yosys 0.69
  runs some passes on several threads of its own.
- With ``YOSYS_MAX_THREADS=1``, three runs from one checkout gave the same netlist. Runs from
  two checkouts of one commit at different paths still differed, and so did one of three runs of
  one checkout, unless address randomization was also off: with one Yosys
  thread and ``setarch -R``, two runs from each of two checkouts gave one netlist for each
  checkout, but not the same one for both. Reading the sources by relative paths, so that
  no path reaches the design, did not change that.

So a synthesis run repeats only on one Yosys thread, without address randomization and from
the same path; a clean clone elsewhere gives another netlist of the same design. The flow was
left as it is, and figures stay per run.

.. list-table::
   :header-rows: 1

   * - Figure
     - A0
     - B0
   * - Global route, after its repair (SS; FF)
     - -4.7 ps, TNS -6.2 ps; hold +5.3 ps
     -
   * - Detailed route; post-route repair
     - 748 s, 0 violations; 921 s, +51.6 ps, hold +4.18 ps, no slew pin
     - ECO 858 s (238 added, 10 resized, 0 moved); repair 586 s (2 A0 cells resized)
   * - Setup at SS (TT)
     - +51.6 ps (+214.9 ps)
     - -158.3 ps, 42 endpoints, TNS -0.97 ns (+157.9 ps)
   * - Hold at FF
     - +4.2 ps
     - +4.4 ps
   * - Slew pins over (SS, TT, FF)
     - none
     - 92, 40, 40
   * - Clock slew at TT; port registers from their mean at SS
     - 47.0 ps; 26.4 ps
     - 47.0 ps; 26.5 ps
   * - Power at TT; IR drop on VDD
     - 136.6 mW; 1.92%
     - 136.7 mW; 1.92%
   * - Standard cells and taps; utilization; SLVT
     - 57,955 and 3,316; 60.3%; 14.0%
     - 58,193 and 3,316; 60.4%; 14.3%

Run 16 is the release run. Its B0 misses setup at SS by about as much as run 15's, on half
as many endpoints, and has more slew pins, because its A0 differs.

``make handoff THREADS=1`` later ran in run 16's build folder (19 minutes; the views and
abstracts were already built by ``make signoff``). Both folders were written and
``check-views`` passed on both, with its three bad views rejected. The gate-level trace of
A0's final netlist equals A0's RTL on 54 ports over 1,600 cycles (``scan_out`` left out);
B0's equals B0's RTL on 54 ports and the frozen A0 trace on 50 (the four wait ports also left
out). The swapped netlist and the swapped south pin order were rejected. The views'
own sessions, which leave the input driving cell out, read setup +52.1 ps at SS for A0 and
-158.3 ps for B0, and hold +4.4 ps at FF for both.
