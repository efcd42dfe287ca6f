A clean build stops on a pin without access point; B0 routed around A0's wires
==============================================================================

Two builds make this record. Figures at macro pins rest on the typical-only macro views and
are estimates.

- **Clean build.** A ``--no-tags`` clone of ``a30992c`` ran ``make signoff THREADS=12`` from an
  empty build folder (03:23 to 05:34, 2 h 11 min) and stopped in A0's post-route repair. The
  same clone, brought to ``73c201e``, then ran ``make signoff THREADS=12`` again in the same
  folder (from 05:38), which took A0 on from that repair. So this build is not one
  uninterrupted ``make signoff`` either.
- **B0 trial.** B0's ECO and repair at the scripts of ``73c201e`` ran on run 13's A0 database
  (``runs/13_clock_slew.rst``) in a build folder of its own, with 4 threads beside the clean
  build.

A0 of the clean build
---------------------

Synthesis of ``a30992c`` gave a netlist that differs from run 12's, which was built from the
same scripts, in a few gates of the drain unit, so the layouts differ from placement on.
Thread counts were equal (12), so runs here do not repeat exactly.

.. list-table::
   :header-rows: 1

   * - Stage
     - Clean build
     - Run 12
   * - Global route, before repair (SS)
     - -270.6 ps
     - -293.9 ps
   * - After the first incremental global route of the repair (SS)
     - -160.2 ps, TNS -13.1 ns
     - -78.5 ps, TNS -2.4 ns
   * - End of the global route stage (SS, FF)
     - -29.8 ps, hold +9.4 ps
     - +1.5 ps, hold +9.0 ps
   * - Detailed route
     - 1,921 s, 0 violations
     - 1,796 s, 0 violations
   * - Post-route repair, before (SS, FF)
     - +40.5 ps, hold +3.50 ps, 1 slew pin
     - +50.6 ps, hold +5.0 ps, no slew pin

The post-route repair (``flow/eco.tcl``) fixed the slew pin with four new cells and routed
the seven nets that they touched. The detailed route then stopped with DRT-1231: the scan
enable pin of ``u_level_one.entry_addr[263]_reg``, beside the new cells, had no access point.
That net was not one of the seven. ``make signoff`` ended there.

``73c201e`` makes the detailed route of the post-route repairs remove the wires of the nets
of such pins, write the database and exit 4. A session of its own (``flow/eco_markers.tcl``
with no marker report) then routes the nets that have no wires: globally around the others'
wires, then in detail. On the clean build that session routed eight nets (the scan enable
net among them) in 787 s with 0 markers. Round 2 found nothing to repair: +40.5 ps at SS,
hold +4.62 ps at FF, no slew pin. The clock slew step changed nothing. The whole stage took
1,843 s.

B0 on run 13's A0: the change routed around A0's wires
------------------------------------------------------

Run 13's B0 lost about 500 ps between its estimates and its routes (-5.8 ps on the ECO's
estimates, -513.7 ps routed). Two causes were found and fixed in ``0b80ede``. A third, in the
repair, was fixed in ``73c201e``.

Lost parasitics.
  The ECO made placement estimates and then read A0's extraction without the changed nets.
  ``read_spef`` replaces every net's parasitics, so the 364 changed nets were timed without
  wire. ``flow/spef_merge.tcl`` now writes the changed and new nets' estimates into the copy
  of A0's SPEF, with names written out and values converted to its units.
  ``tests/test_spef_merge.py`` checks it and sees it fail on an unknown unit.

Incremental global route.
  ``global_route -start_incremental`` and ``-end_incremental`` counted A0's guides read back
  from the database. The route finished with congestion and sent 118 of the 602 changed nets
  on detours. For example, ``entry_mask[102]``, whose pins lie between y = 32.9 and 34.8 um,
  got guides down to the south edge and up to M7. The ECO now routes globally only the nets
  without wires, with A0's wires as obstructions and A0's layer adjustments. That route saw
  1,177,716 of the 2,155,310 track resources of A0's own global route and left no overflow.

Trial buffers in the repair.
  The repair tried a buffer for the new loads of each A0 driver and took it back. The
  reconnection dropped those nets' parasitics, so the repair read -209.7 ps where its routed
  result read -447.0 ps. The same change and sizes read -449.0 ps on the extraction before
  the repair. The repair now only resizes, and routes as the ECO does.

.. list-table::
   :header-rows: 1

   * - Figure (SS unless named)
     - Run 13 (``6e37d30`` and ``3f4fc4b``)
     - This trial (``73c201e``)
   * - Guide boxes of the changed nets (half perimeters) against their pins' boxes
     - 15,383 against 10,972 um; 118 nets more than 10 um over
     - 12,166 against 10,924 um; 39 nets
   * - Change on the ECO's timing before routing
     - -5.8 ps (changed nets without wire)
     - -102.7 ps, TNS -0.23 ns (placement estimates over A0's extraction)
   * - Change on the global route
     - -482.6 ps, TNS -35.4 ns, 199 slew pins (global-route estimates of every net)
     - -192.9 ps, TNS -2.4 ns, 57 slew pins (A0's extraction and the changed nets' estimates)
   * - Routed and extracted, before repair
     - -513.7 ps, TNS -21.9 ns, 198 slew pins; ECO detailed route 1,375 s, pass 0 7,441 markers
     - -180.8 ps, TNS -1.92 ns, 49 slew pins, hold +6.12 ps at FF; ECO detailed route 2,396 s on 4 threads, pass 0 4,907 markers, 0 at the end
   * - Repair's estimate after sizing
     - -209.7 ps
     - -147.5 ps
   * - Routed and extracted, after repair
     - -447.0 ps, TNS -17.1 ns, 190 slew pins
     - -130.1 ps, TNS -1.62 ns, 49 slew pins, hold +6.17 ps at FF
   * - Cells added and resized; moved
     - 238 and 12; 0
     - 238 and 12; 0

The repair resized nine cells. Seven were new. The other two were the A0 buffers on the worst
path, ``rebuffer11490`` (to ``BUFx12f``) and ``place4325`` (to ``BUFx10``). Its detailed route
of 34 nets took 2,175 s on 4 threads beside the clean build.

What is left is the logic's depth. On the worst path the A0 select reaches ``place4325`` at
1,299.7 ps. The five new gates behind it (AND3, OR4, OR5, AO32, OR5) take 355 ps, against
about 225 ps to the wait register's required time. The 49 slew pins have three causes:

- ``gen_search[1].u_search._4948_`` (A0) reads 4 to 6 ps over on 28 pins;
- the ``QN`` of three new ``forward_wait_index`` flops of search 1 drive a port inverter and a
  scan link across 35 to 52 um (355 to 398 ps), and flops keep their masters;
- an A0 net of search 0 reads 100 to 118 ps over at twelve ``AO32`` pins.

The budget left no cell for them.
