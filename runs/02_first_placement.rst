First placement at depth 16
===========================

The first full run of the flow through placement, ``make place THREADS=8`` at commit
``d7582f6``, took the depth-16 netlist through floorplan, scan flop swap, timing-driven global
placement and repair at SS (setup) and FF (hold). Clocks are ideal at this stage. The macro
views are typical only and carry a 10% derate, so the figures at macro pins are estimates.

.. image:: 02_first_placement.png
   :width: 100%

The picture (from ``scripts/check_floorplan.py``) shows the macros in red, bank 0 in the
north-west and bank 1 in the north-east with their pin channels (orange) toward the centre,
the drain-order macro at the north centre, the level-one region in blue and the port
registers in green along the south edge.

Results
-------

From ``build/place/summary.txt``:

.. code-block:: text

   core_um 181.440 x 90.720
   cells 53996
   cell_area_um2 6796.2
   macro_area_um2 2072.7
   utilization_pct 53.9
   level_one_density_pct 52.5
   setup_wns_ss_ps -28.3
   setup_tns_ss_ps -1273.5
   hold_wns_ff_ps 10.0
   hold_tns_ff_ps 0.0

Worst slack is 28.3 ps short, inside the 59 ps (5% of the period) allowed at this stage.
Every one of the 104 failing endpoints starts at ``rst_n``. The port budget gives ``rst_n``
half the period (588 ps), and the reset then fans out to all 6,700 flops through the enable
logic in front of each D pin, since no ASAP7 scan flop has a reset pin:

.. code-block:: text

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: data_age[7]_reg (rising edge-triggered flip-flop clocked by clk)
                         588.0  588.0 v input external delay
        3    5.6   27.6   11.4  599.4 v rst_n (in)
       47   57.5   29.0   28.7  648.6 v load_slew1197/Y (BUFx24_ASAP7_75t_SL)
       56   52.9   16.7   25.2  858.7 v load_slew1167/Y (BUFx16f_ASAP7_75t_SL)
        2    3.0   60.7   42.3 1000.0 ^ _1044_/Y (NAND3x2_ASAP7_75t_SL)
        1    0.7   18.4   20.0 1127.7 ^ _1049_/Y (AO21x1_ASAP7_75t_SL)
                              1099.5   data required time
                               -28.3   slack (VIOLATED)

The worst path between registers is the level-one search of pipe 1, 4.1 ps above zero, and
the worst other input path is ``dc_ready`` into the drain output register, 10.6 ps above
zero:

.. code-block:: text

   Startpoint: load_addr[71]_reg (rising edge-triggered flip-flop clocked by clk)
   Endpoint: gen_search[1].u_search.forward_data[27]_reg
      1  132.9  132.9 ^ load_addr[71]_reg/QN (SDFHx1_ASAP7_75t_R)
      1   41.7  259.2 v gen_search[1].u_search._4268_/Y (XOR2x2_ASAP7_75t_SL)
      3   95.6  533.2 v gen_search[1].u_search._4294_/Y (AO221x2_ASAP7_75t_SL)
     10   78.0  977.6 ^ place3332/Y (BUFx6f_ASAP7_75t_SL)
      1   28.5 1096.6 ^ gen_search[1].u_search._6564_/Y (OA21x2_ASAP7_75t_SL)
                 4.1   slack (MET)

   u_drain.dc_data[31]_reg/D (SDFHx1_ASAP7_75t_R) 1076.7 1066.1   10.6 (MET)

The level-one region holds 52.5% of its area in cells, against 53.9% for the core as a
whole, so it is not yet the below-average region that the next stepping's change needs.

What follows
------------

* ``rst_n`` is the one input that reaches every flop in the same cycle. Registering it at the
  port, as every other input but ``dc_ready`` is, gives the reset a whole cycle to spread.
  This changes the reset timing seen at the ports by one cycle and so goes with the next
  RTL changes, with the specification and the testbench.
* The search path and the ``dc_ready`` path have almost no margin for clock skew, so the
  clock tree must keep the port and search registers balanced.
* This run's power grid has M7 straps, which the specification's grid does not have. The
  layout stages that follow use the specification's grid (M5 and M6, then M8 and M9).
* The level-one region was widened by the floorplan's own rule from 90 to 105.4 µm for
  2,277 µm² of cells. Its density should be brought below the core's average before the
  clock tree.

Not run here: clock tree, routing, extraction, and any sign-off timing. The ``signoff run
--early`` checks on the global placement (lock, placement taps, sdc, constrained,
exceptions) passed.
