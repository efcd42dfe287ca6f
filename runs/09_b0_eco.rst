Stepping B0 ECO on a global-route A0
====================================

The B0 ECO (``flow/eco_b0.tcl``) was brought under the cell limit and its effect on A0's
timing was reduced on a copy of the global-route database of ``07_closure`` run ``L3`` (RTL
``4a0f572``, level-one region at 55%), with the ECO on 1 or 2 threads. That database has no
detailed routes, so the ECO's own detailed route, its fill handling and the sign-off of B0
did not run. Timing is on global-route estimates at SS for setup and FF for hold.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``8b80210``
     - ``a74829e``
     - ``bfe8f25``
   * - Cells added (logic, flops, buffers and inverters)
     - 247 (221, 10, 16)
     - 238 (208, 10, 20)
     - 240
   * - Cells resized (tie cells turned into the wait pins' inverters)
     - 10
     - 10
     - 10
   * - Added and resized, against at most 250
     - 257
     - 248
     - 250
   * - Cells moved
     - 0
     - 0
     - 0
   * - Setup into the new wait registers (ps)
     - not measured
     - +36.7
     - +51.5
   * - Setup of the whole design, A0 at +20.1 (ps)
     - not measured
     - -22.3
     - -9.0
   * - Hold of the whole design (ps)
     - not measured
     - +9.3
     - +9.3
   * - Sign-off ``equiv`` against the resynthesized patched RTL
     - PASS
     - PASS
     - PASS

``a74829e`` shares the index encoder's OR terms, builds each entry's two pending terms as a
pair, and lets level one's pointers take their new value at the hold pin through A0's own
logic. It also selects tail's slot by the early test of an empty count, because the select
by ``head_allocate`` had taken the ECO's worst path to -533.5 ps. Its sign-off ``frozen``
check and goals passed, with the ten wait registers excepted as new clock sinks, and the scan
shift passed on all 17 chains.

The loss of A0's slack came from the new sinks on A0's search nets. On the worst path, three
nets of search 1 gained three loads, and the arrival rose by 42.4 ps:

.. code-block:: text

   _1734_ (AND3x1)  fanout 2 -> 3   2.3 -> 3.7 fF    64.2 -> 71.4 ps
   _1733_ (AND4x1)  fanout 6 -> 8   5.2 -> 9.9 fF    52.1 -> 74.4 ps
   _905_  (AND5x1)  fanout 9 -> 10  12.4 -> 13.4 fF  74.8 -> 78.6 ps

``bfe8f25`` records A0's slack before it routes the change, and moves the new sinks of each
A0 net with less than 50 ps to an existing buffer of the same signal with more slack (7 nets,
no cell), or behind one new buffer while the limit allows (2 nets). The remaining miss, -9.0
ps, runs from ``port_rst_n_reg`` through a tap whose buffer has exactly the same slack, so the
rule passed it by. 31 nets keep their new loads for want of cells, and the next worst path is
+2.0 ps, so the change still takes about 18 ps from A0 on these estimates. The 50 ps bound and
the order of the nets are judgement, not measured.
