A0's clock slew repaired after routing, and B0 with leaves near its flops
=========================================================================

This run continues run 12's build folder (``runs/12_b0_repair.rst``: a clean ``--no-tags``
clone of ``605693a``, ``make gds THREADS=12``), brought to later commits. A0's scripts before
the post-route repair are the same at all of them, so make took A0 again from its ``eco``
stage. It is therefore not one uninterrupted ``make signoff``. Figures at macro pins rest on
the typical-only macro views and are estimates.

A0: clock slew at TT after routing
----------------------------------

Run 12's A0 met every check but clock slew at TT: 60.591 ps against 60 ps at two far sinks of
``clknet_4_6__leaf_u_filter.gen_table[0].gen_group[5].group_clk``. Read at TT with the final
extraction, the leaf's driver (``BUFx16f_ASAP7_75t_R``) puts out 23.0 ps, and the wire to the
two sinks, 40 and 47 um away from it, takes the rest. The next worst register clock pin read
41.2 ps. The flow's own extraction gives the same 60.591 ps as sign-off's.

``f2a48cd`` adds a step to the end of the post-route repair (``flow/eco.tcl``, stage
``eco_clock_slew``): it extracts the final wires, loads TT alone, and moves the driver of any
register clock pin within 2 ps of the limit one threshold voltage faster (RVT, LVT, SLVT),
with the same footprint and pins and no new routing; a pin still over the limit fails the
stage. Tried by hand first on run 12's database, the driver in LVT gave 58.70 ps and in SLVT
57.66 ps. ``check-layout`` feeds the stage a leaf whose driver is made a ``HB1xp67`` and sees
it fail (168.1 ps after both swaps).

``make gds THREADS=12`` at ``f2a48cd`` ran the ``eco`` stage again (384 s: round 1 found
nothing to repair at +50.6 ps and +5.0 ps; the new step moved the filter leaf's driver to LVT
and then SLVT, worst register clock pin 57.7 ps), the final stage and the GDS. A0's own
scripts all passed: ``scan-shift`` (17 chains, its bad inputs rejected), ``xcheck``,
``layout-figures`` (utilization 59.9%, SLVT 15.1%), ``check-layout`` (its five bad inputs
rejected, the new one among them).

``signoff run signoff/store_queue.toml`` on this layout, from a checkout of ``f2a48cd`` with
the locked limits compared (12 jobs, 983 s), reads SIGNOFF PASS: 29 checks passed, 5 not
applicable (frozen, antenna, rebuilt, levels, faults), and ``record`` within 2% of
``runs/signoff.csv``. Clock slew at TT 57.655 ps (limit 60); port registers within 42.3 ps of
the mean clock arrival at SS (limit 58.8); setup +50.6 ps at SS; hold +6.4 ps at FF; power
136.5 mW; IR drop and DRC as in run 12.

``make handoff VIEW_STEPPINGS=a0 THREADS=4`` then built A0's hand-off folder (GDS, database,
LEF, Liberty at SS, TT and FF each in its own session, netlist, SPEF, SDC of both modes, pin
table, trace comparisons): ``check-views`` passed and its three bad views were rejected; the
gate-level trace of the final netlist equals the RTL's on 54 ports over 1,600 cycles
(``scan_out`` left out, as the RTL ties it); the pin check rejected a swapped pin order.

Where run 12's global route lost its setup margin
-------------------------------------------------

The first round of repair at global route reached +20.2 ps on
placement estimates after its hold buffers, and the incremental global route then read
-78.5 ps. The setup reports before and after that route (``build/global``) give, for the
endpoints in both lists:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Required (ps)
     - Arrival (ps)
     - Slack (ps)
   * - ``gen_bank[0].u_bank.read_valid[0]_reg/D``
     - 1,576.2 to 1,556.6
     - 1,553.1 to 1,635.1
     - +23.1 to -78.5
   * - ``gen_search[1].u_search.forward_status[1]_reg/D``
     - 1,542.4 to 1,536.2
     - 1,516.7 to 1,603.5
     - +25.7 to -67.3
   * - ``gen_bank[0].u_bank.read_valid[2]_reg/D``
     - 1,563.4 to 1,543.7
     - 1,539.2 to 1,600.7
     - +24.2 to -57.0
   * - ``gen_search[0].u_search.forward_data[0]_reg/D``
     - 1,565.6 to 1,535.2
     - 1,543.2 to 1,586.4
     - +22.4 to -51.2
   * - ``gen_search[0].u_search.forward_data[1]_reg/D``
     - 1,568.1 to 1,539.5
     - 1,545.6 to 1,587.0
     - +22.5 to -47.5
   * - ``gen_search[0].u_search.forward_data[17]_reg/D``
     - 1,571.5 to 1,521.1
     - 1,547.8 to 1,559.0
     - +23.7 to -37.9

The hold repair itself cost no setup on the estimates (+20.2 ps before and after its 1,182
cells). The loss comes with the global route's wires: the capture clock arrives 6 to 50 ps
earlier and the data 11 to 82 ps later. Both are the global route's estimates; the same
layout extracted after detailed routing read +50.6 ps. Only the endpoints were compared, not
each path's stages.

Stepping B0 on this A0
----------------------

B0 was built again from the new A0 final database in the same build folder, in two steps.

**ECO at** ``6e37d30`` (``make b0-gds THREADS=8``). Each new flop now takes the nearest leaf of
the register tree whose registers' clock arrival lies within 10 ps of the ``forward_status``
registers', two new flops a leaf at most: the ten flops went to ``clknet_leaf_96``, ``97``,
``88``, ``75`` and ``92_clk_regs``, 1.4 to 15.3 um from a pin of their leaf, at 264.2 to
267.2 ps against 265.1 ps (SS, estimates). The ECO otherwise did what it did in run 12: 238
cells added (208 logic, 10 flops, 20 buffers and inverters) and 10 tie cells turned into port
drivers (248), 14 new loads moved to nearer copies of their A0 signals, the new flops at
-119.3 ps on placement estimates after sizing (run 12: -93.6 ps; the far leaf of run 12 gave
them a late capture clock on estimates) and -5.8 ps on A0's extraction; detailed route of 602
touched nets in 1,375 s with 0 markers; 2,398 s in all on 8 threads. A placement trial of the
same ECO that drove the wait pins from ``QN`` with complement gates at D read -182.6 ps after
sizing and was dropped (see the specification's ECO steps).

**Repair at** ``3f4fc4b`` (``make b0-gds``, then B0's own scripts, ``THREADS=12``). The first
repair at ``6e37d30``, which took the A0 drivers over the slew limit by their worst slew, spent
the budget's two cells on drivers with one and three new loads for 37 ps of TNS each, and was
stopped. At ``3f4fc4b`` each pick takes the A0 driver change with the most setup TNS:

.. code-block:: text

   b0_repair: round 1 before repair, setup WNS -513.7 ps TNS -21912.7 ps at SS, hold WNS 3.87 ps at FF, 198 slew violators
   b0_repair: u_level_one._11478_ to INVx11_ASAP7_75t_R, setup TNS -21912.7 -> -16475.9 ps, WNS -513.7 -> -241.2 ps at SS, 1 left in the budget
   b0_repair: place5301 to BUFx5_ASAP7_75t_SL, setup TNS -16475.9 -> -15800.5 ps, WNS -241.2 -> -241.2 ps at SS, 0 left in the budget
   b0_repair: round 1 after sizing, setup WNS -209.7 ps TNS -15561.2 ps at SS, hold WNS 3.87 ps at FF, 157 slew violators
   b0_repair: detailed route took 863 s and left 0 markers
   b0_repair: round 2 before repair, setup WNS -447.0 ps TNS -17106.0 ps at SS, hold WNS 4.02 ps at FF, 190 slew violators
   b0_repair: round 2 gains under 1 ps, its sizes are dropped and its route left out

The routed result kept the TNS gain (-21.9 to -17.1 ns) but not the WNS that the sizing
estimated (-209.7 ps against -447.0 ps after routing). The cause of that gap was not found. A
resize on its own keeps its net's extraction (checked by hand on ``u_level_one._11478_``: WNS
-513.7 to -449.0 ps, as routed). The worst path after routing runs through
``u_level_one._11494_``, an INVx1 like ``_11478_`` (30 fF, 384 ps of slew), and
``place4257``, a ``BUFx6f`` with 22 loads whose new load ``b0_eco_43`` takes 360 ps. The
repair took 1,749 s.

B0's own scripts passed: ``b0-check-layout`` (238 added, 12 resized, 0 moved, 0 removed; each
new flop on its leaf and chain; its bad input rejected), ``b0-scan-shift`` (17 chains, 0
mismatches), ``b0-xcheck``, ``b0-trace`` (1,600 cycles identical on 51 ports, the wait pins
differ in 87) and ``layout-figures`` (utilization 60.1%, SLVT 15.3%).

``signoff run signoff/store_queue_b0.toml`` on it, from a checkout of ``3f4fc4b`` with the
locked limits compared (8 jobs), reads SIGNOFF FAIL with 26 checks passed, among them
``frozen`` (ports, pins, pin order, outline, clock tree, placement), ``equiv``, ``goals`` (250
added or resized, 0 moved), LVS, DRC, routing, gate-level simulation and mutants. Against run
12, clock slew now passes (57.655 ps at TT, the A0 filter leaf's; the new flops' leaves stay
below it) and so does capacitance. It fails on:

.. code-block:: text

   FAIL  slack        fail setup/func/SS: -0.44695 ns, u_level_one.entry_mask[102]_reg/QN to gen_search[0].u_search.forward_wait_reg/D; 185 of 14517 endpoints miss, by 17.11 ns in all
                      fail setup/func/TT: -0.13032 ns, load_addr[10]_reg/QN to gen_search[0].u_search.forward_wait_reg/D; 1 of 14517 endpoints miss
   FAIL  electrical   fail slew/func/SS: 190 pins over; worst u_level_one._11386_/A1 0.8437 ns (at most 0.32)   (and TT, FF and shift)
   ERROR record       runs/signoff.csv has no row for store_queue_b0

and on the pending rows of run 12 that no longer fail (clock slew, capacitance), since
removed. The worst slew pins hang on ``place5301``, a ``BUFx5`` with 34 A0 loads and one new
load; the repair gave it SLVT for TNS, which left its slew. A buffer for that load was judged
on the driver net's old extraction, which still holds the wire to the load, so its gain was
underrated. ``signoff/pending`` lists setup at SS and TT and the six slew items with these
figures. B0's figures: hold +4.0 ps at FF, setup +40.7 ps at FF, power 136.7 mW, wire
568,440 um.

Not run
-------

A run of ``signoff --record`` for B0, which signs nothing off. A0's and B0's layouts were not
made by one uninterrupted ``make signoff`` from a clean checkout.

B0's hand-off was built afterwards with ``make handoff VIEW_STEPPINGS=b0 THREADS=4`` on this
layout: ``check-views`` passed (worst clock-to-output at SS 759.5 ps on ``dc_valid``), and its
bad views were rejected; the gate-level trace of B0's final netlist equals B0's RTL on 54
ports over 1,600 cycles (``scan_out`` left out), and with the wait ports also left out it
equals A0's frozen trace on 50.
