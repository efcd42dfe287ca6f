First pass of the layout stages
===============================

The first run of the stages after placement, ``make -f Makefile -f flow/layout.mk
BUILD=build/hP THREADS=8`` with the scripts as first committed (``flow/stitch.tcl``,
``flow/cts.tcl``, ``flow/route.tcl``, ``flow/finish.tcl``, ``flow/layout.mk`` and the
specification's power grid in ``flow/pdn.tcl``). The netlist of this run was synthesized from
the RTL of commit ``d7582f6``, before ``rst_n`` was registered and before the shorter search,
so its timing is that of the older RTL. Figures at macro pins rest on the typical-only macro
views and are estimates.

Scan stitch
-----------

Seventeen chains were stitched by location: 16 on ``clk`` of 417 or 418 flops and one on
``reg_clk`` of 29, with no chain ending on a synchronizer's first stage. ``make scan-shift`` on
the stitched database shifted a walking one and a pattern through every chain with no
mismatch (6,707 flops, 1,737 cycles).

Clock tree
----------

The macros' clock pins were taken off the clock net before the tree was built and joined to
the nearest register leaves after it. Setup was repaired at SS and hold at FF with the SDC
read again after the tree. From ``build/hP/cts/summary.txt`` and ``make layout-figures
STAGE=cts`` (arrival of the rising edge at the clock pins, in ps):

.. code-block:: text

   setup_wns_ss_ps 1.3
   setup_tns_ss_ps 0.0
   hold_wns_ff_ps 5.4
   hold_tns_ff_ps 0.0

   group           clock    corner  pins      min     mean      max     skew
   flops           clk      ss      6678    361.2    397.7    437.1     75.9
   macros          clk      ss        19    429.0    464.6    493.0     64.0
   port_registers  clk      ss       439    381.9    397.3    413.4     31.4
   flops           reg_clk  ss        29     76.5     76.8     77.1      0.6

   utilization 57.3%
   standard cells 54907, taps 3316
   SLVT cells 7694, 14.0% of standard cells (limit 35%)

Timing repair after the tree took 2,020 s, which is most of the stage, and hold repair added
3,062 buffers (2.4% of the area). The macros are clocked
about 65 ps after the flops on average, because their pins hang on leaves 26 to 59 µm away.

Global route
------------

Global routing on M2 to M7 finished with no overflow in 510 s. Setup read 121 ps short at SS
on the routed estimates before repair, and repair at global route (1,541 s) left:

.. code-block:: text

   route: global route setup WNS -41.3 ps TNS -483.3 ps at SS, hold WNS -6.5 ps TNS -25.0 ps at FF

Detailed route
--------------

Detailed routing started from the repaired global routes. Its first pass took 39.6 minutes on
8 threads and ended with 23,378 violations, most of them on M2:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 23378.
   [INFO DRT-0195] Start 1st optimization iteration.

   eolKeepOut 7545   Recheck 3048   Short 2038   (M2, first pass)

The run was stopped after 62 minutes, with the first repair iteration at 30% and 18,070
violations, so no routed database, DRC count, extracted timing or GDS of this pass exists.
The global route put 51.9% of M2's capacity to use. A global route alone with layer
adjustments of 0.5 on M2, 0.35 on M3 and 0.15 on M4 to M7 also finished without overflow, in
1 minute 41 s, and cut the M2 demand from 195,000 to 144,000. A detailed route with those
settings has not been tried.

The kit's LEF has no antenna rules and no diode cell, so ``repair_antennas`` found nothing to
repair. The finish stage has only been tried on the unrouted database, where it stops at the
extraction, and the GDS rule streamed that trial layout with empty cells for the two register
file masters.

What follows
------------

* The layout must be run again from the current RTL, which registers ``rst_n`` and shortens the
  search. Its placement meets setup with ideal clocks (``03_placement``).
* The 80 ps that setup loses between the tree and global route, and the long repair times,
  point at wire load that placement did not see. The drain's ``dc_ready`` path and the search
  are the paths to watch.
* Not run here: sign-off timing on extracted parasitics, the full ``signoff run``, DRC, LVS,
  antennas and IR drop.
