First synthesis and the level-one depth
=======================================

The first synthesis of the full RTL was run at two legal depths with
``make synth-depths SYNTH_DEPTHS="16 24" THREADS=4`` (Yosys with ``flow/synth.tcl``, SS Liberty,
ABC target 900 ps, flops in RVT, search units in SLVT, other logic in LVT). The macro views are
typical only, so the macro area below is exact but nothing here times them.

.. list-table::
   :header-rows: 1

   * - ``L1_DEPTH``
     - standard cells
     - cell area (µm²)
     - flops
     - clock gates
     - buffers
     - tie cells
     - SLVT share
   * - 16
     - 49,318
     - 6,065
     - 6,706
     - 49
     - 2,872
     - 1,009
     - 15.9%
   * - 24
     - 56,874
     - 7,052
     - 7,715
     - 65
     - 3,352
     - 1,009
     - 19.3%

Both runs have the same 19 macros (18 ``fakeregfile_32x46`` and one ``fakeregfile_64x64``,
1,713 µm² together). Each level-one entry costs about 945 cells with its share of both search
units (the difference of the two runs over eight entries), nearly three times the 350 of the
first estimate. The filter
(16,400 cells, two tables of 128 eight-bit counters with their increment and decrement paths)
and level one are the largest units.

The cells of the unit prefixes at depth 16, from ``build/depth16/synth/report.txt``:

.. code-block:: text

   (top)                            1908
   gen_bank[0]                       887
   gen_bank[1]                       887
   gen_search[0]                    4417
   gen_search[1]                    3544
   u_commit                          174
   u_drain                          4507
   u_filter                        16364
   u_level_one                     10733
   u_migration                       780
   u_probe                          4908
   u_reg_port                        209

Decision
--------

The aim is the depth whose placed standard-cell count comes nearest 48,000. Placement adds tap
cells, port buffers and repair buffers to the synthesized count, so every depth lands above
its synthesis figure, and depth 16 is already 1,300 cells over the aim before placement. The
next legal step, depth 24, is 7,600 cells further away. ``L1_DEPTH`` is therefore set to 16,
the RTL default, and the outline is sized from the depth-16 synthesis. All twelve testbench
runs pass at depth 16.
