Placement with the registered reset and the shorter search
==========================================================

``make place THREADS=8`` at commit ``f23dfb3``, in a clean checkout. Two RTL changes separate
this run from ``02_first_placement``: ``rst_n`` passes through a port register
(commit ``19202ca``), and the level-one search selects above and below the head in parallel
(commit ``f23dfb3``). The power grid, floorplan and placement scripts are unchanged. Clocks
are ideal, and figures at macro pins rest on the typical-only macro views (estimates).

.. image:: 03_placement.png
   :width: 100%

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``02_first_placement`` (``d7582f6``)
     - This run (``f23dfb3``)
   * - Standard cells at synthesis
     - 49,318
     - 48,871
   * - Placed cells
     - 53,996
     - 53,784
   * - Cell area (µm²)
     - 6,796.2
     - 6,795.4
   * - Utilization
     - 53.9%
     - 53.9%
   * - Level-one region density
     - 52.5%
     - 52.2%
   * - Setup WNS at SS (ps)
     - -28.3
     - +2.6
   * - Setup TNS at SS (ps)
     - -1,273.5
     - 0.0
   * - Hold WNS at FF (ps)
     - +10.0
     - +9.8
   * - ``repair_timing`` run time
     - 210 s
     - 32 s
   * - SLVT share at synthesis
     - 15.9%
     - 15.2%

No endpoint fails. The worst paths are now ``dc_ready`` into the drain output register
(+2.6 ps) and the drain's order pointer update (+2.8 ps). The ``dc_ready`` path crosses from
the south pin to the drain logic and back to the output register in the port strip:

.. code-block:: text

   Startpoint: dc_ready (input port clocked by clk)
   Endpoint: u_drain.dc_data[21]_reg
                      470.0  470.0 ^ input external delay
        6   26.0   22.4   58.3  573.5 ^ wire3599/Y (BUFx16f_ASAP7_75t_R)
       31   34.2   75.6   86.5  821.9 v place5406/Y (BUFx5_ASAP7_75t_L)
        1   18.3  152.5   99.3  921.2 v u_drain._7671_/Y (OR3x1_ASAP7_75t_SL)
        1   10.6  138.1   88.5 1061.8 ^ u_drain._7673_/Y (AO32x1_ASAP7_75t_L)
                               1075.3   data required time
                                  2.6   slack (MET)

The last two gates drive 18 and 11 fF of wire toward the port strip, with slews of 140 to
150 ps. The clock tree will take margin from this path and from the search, so the drain's
output multiplexer should sit near its output registers.

Not run here: clock tree, routing and sign-off timing.
