=========================
Store queue design review
=========================

Before design work began, the plan of the store queue was reviewed against the
requirements. Each finding was shown with a failing case worked through the plan step by
step, and the plan was then fixed. A second review of the fixed plan found five more cases,
which are fixed in the specification as it stands. Figures in the failing cases are those of
the plan, which had a depth of 24 (WATERMARK 16). This implementation uses depth 16.

Tests are named as testbench runs (``+test=NAME``) and, for directed cases inside a run, by
the ``CASE`` name that the run prints. A finding that no run covers yet says so.


First review
============

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 29 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - 1
     - ``dc_ready`` was registered at the port. When the data cache takes store 100 at edge
       X, the drain learns of it only at X+1 and presents store 100 again. Avoiding that
       needs a bubble after each transfer, which halves the drain rate to 0.5 stores per
       cycle.
     - serious
     - ``dc_ready`` is the one input not registered at the port. It enables the drain
       output register and the read-ahead pop directly.
     - ``backpressure`` (``backpressure_toggle``, ``backpressure_random``,
       ``backpressure_stopped``), and ``workload`` (``workload``), which fails below one
       store drained per cycle and prints ``stores_per_cycle``
   * - 2
     - Migration and the level-one drain both took the head. With WATERMARK at 16, level two
       empty and stores 100 to 103 committed, the drain reads 100 and 101 ahead while
       migration spills 100, and store 100 is sent twice.
     - serious
     - Migration moves only uncommitted entries. A committed head stops migration and
       drains from level one once level two is empty.
     - ``watermark`` (``watermark_retire_burst``), ``collisions``
       (``collision_spill_read_ahead``, a committed head read ahead by the drain), and the
       drain order check of the pipeline model (``make model``)
   * - 3
     - Ages were compared against the oldest store. Store 99 drains at edge E and the oldest
       age becomes 100. A load of age 100 registered at E-1 probes in cycle 3, finds the
       way of 99 still valid, judges it younger and reads the cache without it.
     - serious
     - Ages are compared against the load's own age, with the older window fixed by the
       age width.
     - ``collisions`` (``collision_drain_probe``, ``collision_drain``)
   * - 4
     - A spill into the probed set at the read edge. The macro returns the old word, but
       the new way's valid bit is already set, so the load forwards a stale store's data.
     - serious
     - The way valid bits are sampled at the same edge as the read address, so a way
       written at that edge reads as empty. Its store was still in level one when the load
       searched.
     - ``collisions`` (``collision_stale_way``)
   * - 5
     - Level-two read bandwidth. Two probes and the drain on one bank cannot all be read
       in a cycle, and a one-cycle wait left no cycle for the answer path. With level two
       full, about 60% of level-one misses hit the filter.
     - serious
     - The answer path after the read is two cycles, so a probe can retry once in cycle 3.
       The drain takes its bank first only while its read-ahead queue holds fewer than two
       stores. A probe read in neither cycle answers REPLAY.
     - ``arbitration`` (``arbitration_one_bank``), and ``workload`` (``workload``), which
       fails when fewer than one load in four probes
   * - 6
     - A squash and a spill at one edge. With level two holding 100 to 139 and a squash at
       140, migration is not paused and spills 140 at the squash edge, after which the
       squashed store drains and forwards. An allocate at that edge has the same gap.
     - serious
     - At the edge where a squash is applied, a spill or allocate of an age at or after the
       squash age is dropped.
     - ``squash`` (``squash_at_spill``, ``squash_at_allocate``)
   * - 7
     - Squashed level-two ways stayed live during the walk. After a squash at age 50 into a
       full level two the walk takes 192 cycles or more, and meanwhile store 51 still
       forwards and store 50 drains after 49.
     - serious
     - The order tail moves back at once, the squash age is held as a boundary, and probes
       and the drain treat ways at or after it as empty until the walk has freed them.
     - ``squash`` (``squash_deep``, and ``squash_longest_walk``, which squashes the younger half
       of a full level two while the drain takes the older half and fails a walk over 288
       cycles. Its walk of 96 records takes 283 cycles.)
   * - 8
     - The level-one region was the middle third of the south half, 2,821 µm². The entry
       array and both search units need about 1,613 µm² before select, update, gates and
       buffers, or about 4,100 µm² at 45% density.
     - serious
     - The array and search units take the middle of the south half, 90 µm wide up to
       depth 24 and 120 µm at depth 32, widened further where their synthesized cells would
       fill more than 45%. The port and result registers take the rows along the south
       edge.
     - First placement run record (density map and layout picture of the region), not yet
       run. At depth 16 the first synthesis gives these units about 2,300 µm² of cells.
   * - 9
     - The one-cycle budget is about 940 ps and not 1,000 ps, because the scan flop's clock
       to output is about 100 ps at SS. The search estimates at 955 ps in RVT.
     - minor
     - The specification states 940 ps, and the search units use SLVT cells.
     - Placed timing at SS within 5% of the period, not yet run. The SLVT share at most 35%,
       15.9% in the first synthesis (``runs/01_first_synthesis.rst``).
   * - 10
     - One entry is about 350 cells, so the depth moves the count by only about 6% either
       way, and the outline was sized before the depth was set.
     - minor
     - The depth is chosen from the first synthesis, and the outline is sized from the
       synthesis at that depth.
     - First synthesis run record (``runs/01_first_synthesis.rst``), with counts at depths
       16 and 24 and the depth chosen. Depth 32 was not synthesized. An entry costs about
       945 cells, not 350, so the depth moves the count far more than estimated.
   * - 11
     - The cell limit of 96,000 is twice the 48,000 of the requirements and lets the design
       grow to twice its planned size unnoticed.
     - minor
     - None. The limit is a ceiling at twice the estimate, because synthesis settings alone
       move a count by half. The count against 48,000 is reported separately.
     - Count of the first synthesis (49,318 at depth 16, ``runs/01_first_synthesis.rst``).
       The placed count is not yet available.
   * - 12
     - A clock gate of a filter counter group that is off during reset leaves the counters
       at their scan-shift values. A counter at 255 wraps to 0 on the next spill, and the
       filter misses a store.
     - minor
     - All clock gates are enabled while their domain is in reset (for ``clk``, while
       ``port_rst_n``, the registered ``rst_n``, is low).
     - Four-state reset check of the RTL (``tests/xcheck/run_xcheck.py``), in which flops
       start unknown. Gate-level runs from random starts are not yet run.
   * - 13
     - A macro input driven straight from a flop is about 13 ps short of the macro's 50 ps
       hold at FF.
     - minor
     - None in the plan. Hold repair at FF fixes it, and a channel in front of each macro's
       pin edge leaves room for about five buffers per macro input.
     - Hold at FF after the clock tree, not yet run


Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 29 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - 1
     - The drain moves from level two to level one. A level-one store drains and its entry
       is freed at once, while an older drained level-two store of the same doubleword is
       still visible for four cycles. A load in that window misses the younger store and
       forwards the older one's stale data.
     - serious
     - A drained level-one entry stays visible to searches until four cycles after its
       drain handshake, like a level-two way, and is neither drained again nor migrated.
     - ``collisions`` (``collision_level_two_to_level_one``, and
       ``collision_spill_read_ahead`` for migration past a read-ahead head)
   * - 2
     - 9-bit ages fail for loads that run ahead of stores not yet accepted. With both levels
       full at the plan's depth of 24, 45 unaccepted older stores give a distance of 261,
       outside the older window of 1 to 255.
     - serious
     - Ages are 10 bits. The interface bounds the unaccepted older stores at 283.
     - ``ages`` (``ages_wrap``)
   * - 3
     - A probe forwards a squashed store as the squash walk ends. The probe samples the way
       valid bit at its read edge, which is also the edge that frees the last way and
       releases the boundary, and compares the age one cycle later against no boundary.
     - serious
     - The boundary and the migration pause are held for one more ``clk`` cycle after the
       last way is freed.
     - ``set_full`` (``set_squash_every_set``) and ``squash`` (``squash_deep``,
       ``squash_walk_end``, ``squash_walk_pause``). The probe does not need the extra cycle,
       because it registers the boundary in the load's search cycle, two edges before it
       samples the way valid bits. The migration pause does show it. Without the extra cycle
       the first spill after a walk comes one edge after the last free instead of two.
       ``squash_walk_pause`` sees the last free as the first MISS on the address of the
       store freed last, and the spill as the first PROBE on the address of a store that
       waits in level one, and it catches the mutant ``walk_guard`` stuck at 0
       (``rtl/sq_commit.sv``).
   * - 4
     - Bank arbitration had no progress rule. An older load that loses to a stream of
       younger replaying loads on the other pipe can replay for ever.
     - serious
     - The oldest load by age wins among new and retried probes, pipe 0 at equal age. The
       drain keeps its priority rule.
     - ``arbitration`` (``arbitration_old_load``)
   * - 5
     - A reset of one clock domain alone was not specified. The domain of WATERMARK and the
       outcome of an interrupted register request were open.
     - serious
     - WATERMARK is in the ``clk`` domain and reset by ``rst_n``. The bridge is a four-phase
       handshake with each domain's reset state synchronized, and the interface states the
       outcome of each reset.
     - ``reset_core`` (``reset_core_mid_traffic_0`` to ``reset_core_mid_traffic_2``,
       ``reset_core_edges``, ``reset_core_register_read``, ``reset_core_register_sweep``,
       ``reset_both``) and ``reset_reg`` (``reset_reg_idle``,
       ``reset_reg_in_flight_0`` to ``reset_reg_in_flight_7``, ``reset_reg_long``). The
       bridge testbench (``make unit``) asserts each reset at every offset through an access
       (``core_reset_mid_write``, ``core_reset_mid_read``, ``reg_reset_mid_write``).


Findings of the first layout
============================

The first layout that one ``make signoff`` built missed setup at SS by 62.1 ps on 95
endpoints, all of them reads from a register file into the probe's result registers. The
findings below come from its timing reports and placement, and from the placement and
global route of the runs that followed.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 29 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - 1
     - The probe picked the youngest older way only after the tag, age and boundary
       compares had settled, by three distance compares in series with the hit terms, and
       then muxed the 64 data bits by the encoded way behind one buffer with 45 loads. At SS
       with no wire load the worst read into ``result_data`` arrived at 910 ps after the
       macro's clock.
     - serious
     - ``rtl/sq_probe.sv`` orders the three ways by age in parallel with the hit terms, forms
       a one-hot select with the same priority on equal distances (way 0, then way 1), and
       gathers status and data by AND-OR. The registers, their names and the pipeline are
       unchanged. The same read arrives at 819 ps, and the cone has 1,242 cells instead of
       1,724.
     - An equivalence proof of the old and new module in Yosys (2,261 points, none
       unproven; a copy with the tie priority reversed fails), ``make freeze-check``
       (identical), ``make bench``, and ``equiv`` at sign-off.
   * - 2
     - The specification registers each bank's answer beside the bank, but the placer put
       bank 0's 64 result registers 100 to 150 µm east of its macros, next to bank 1's, and
       the compare cone in between (median at x = 59 µm against macro pins at x = 7 to 29
       µm). The read crossed the block twice in one cycle.
     - serious
     - The floorplan keeps each bank's result and read registers and the combinational
       cone between them in a region beside the pin edge of its macros, above the level-one
       region. The cone is found from the netlist, not by name.
     - First placement with the regions: the result registers lie within 10 µm of the
       bank, and the worst read into ``result_data`` has +94 ps at placement, against +48
       ps without the regions.


Review of stepping B0
=====================

The plan of stepping B0 (the wait-on-store pins, specification section "Stepping B0") was
reviewed against the requirements before its patch was written, by a reviewer who had no
part in it. The plan was then fixed as below.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 29 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - 1
     - After a squash that reaches level two, the wait index no longer maps to a store.
       After a reset store 100 takes slot 0. Stores 100 to 113 arrive with data, 100 to 103
       spill, and the head is at slot 4 (age 104) with a count of 10. A squash at 101 reaches
       level two, so the count becomes 0 and head and tail stay at 4. Store 101, without
       data, takes slot 4, and a load of age 103 on its doubleword gets REPLAY with wait
       index 4, where the scheduler, which sees only ``sd_age``, expects 1. With WATERMARK 0,
       stores 200 to 205 all spill, and after a squash at 203 store 203 takes slot 6 where
       3 is expected. The core cannot tell these cases apart, so a load can wait for a store
       that never comes.
     - serious
     - A store allocated while level one is empty takes slot age mod ``L1_DEPTH``, and the
       head, tail and drain pointers follow it. Every store's slot is then its age mod
       ``L1_DEPTH``, and so is the wait index. B0 is defined at depths 16 and 32 only.
     - None yet. The B0 directed cases wait on a store allocated after a squash that reaches
       level two, and after a squash that finds level one empty at WATERMARK 0, and check the
       index as age mod depth.
   * - 2
     - The trace comparison cannot run on B0. The A0 scoreboard expects the wait pins at 0,
       and the comparison of port traces takes every column, so every correct wait fails
       both.
     - minor
     - The testbench checks the wait pins by stepping, and an A0 run still expects zeros.
       The comparison of B0 with the frozen A0 trace leaves out exactly ``fw0_wait``,
       ``fw0_wait_index``, ``fw1_wait`` and ``fw1_wait_index``.
     - None yet. The comparison must be seen to fail on a B0 trace with one other port
       changed.
   * - 3
     - The cell estimate of the plan (about 100 gates, 140 cells to spare) was not taken
       from the A0 netlist. There the data-valid bit is folded into one byte term of each
       entry's mask test, so the change must rebuild that test for every entry and pipe
       (about 64 cells), and the youngest select is split over several nets.
     - minor
     - The specification gives about 130 logic cells, 10 flops and about 30 cells for the
       slot rule as an estimate, which leaves about 80 of the 250 for buffers, hold and scan.
       The ECO's own count on the routed database is the figure that counts.
     - None yet. The cell and move counts of the ECO, judged by the B0 sign-off.


Limits of the checks
====================

An access that the ``clk`` side served at R or earlier, where R is the first edge that samples
``rst_n`` low, can still be acknowledged after R. R+1 clears the acknowledge level and the
out-of-reset flag, and the ``reg_clk`` side completes the access only if it sampled both high,
at an edge at or before R+1. ``reg_ack`` then rises two ``reg_clk`` cycles later, so the latest
such acknowledge comes 20 ns after R+1, which is 21.176 ns after R at the 1.176 ns period. The
testbench accepts an acknowledge across the reset exactly up to that bound and fails any later
one while ``clk`` is in reset or waits out its 24 cycles. ``reset_core_register_sweep`` raises
its last 24 writes on alternate ``reg_clk`` edges, so that R also falls in the last ``clk``
cycle before the bound, and it fails unless some acknowledge crossed more than 20 ns after R.
The latest one crosses 21.061 ns after R. The check was seen to fail on two copies of the
sources outside the repository. With the bound narrowed to 20 ns after R, ``reset_core``
fails with ``reg_ack 21.061 ns after R while rst_n holds the clk domain in reset``. With the
``clk`` side of ``sq_reg_port`` reset one edge later, so that the acknowledge can cross up to
22.352 ns after R, ``reset_core`` fails with ``reg_ack 16.9 ns after the clk domain left reset,
inside its 24-cycle wait``. The former bound of 30 ns passed that copy.

The reference model (``model/store_queue_model.py``) counts a squashed store in the filter
until the walk that frees it can have ended. A walk whose reads end in cycle S+W frees its last
way at S+W+2, where S is the squash edge. W is bounded in two ways, and the model uses the
smaller bound. From the sizes at the squash, W is at most n + 2 x min(n, m) plus the frees
already under way, and never more than 288, where n counts the squashed stores and m the other
stores that may be in level two. From the drain handshakes seen since the squash, each
handshake of a store that may be in level two adds at most one drain read and one skipped
cycle, on top of the five reads that the drain can hold. With no other store in level two the
bound is exact, and with the longest walk of ``squash_longest_walk`` the model allows PROBE up
to S+289 where the design last answers PROBE at S+284. The unit tests ``test_longest_walk`` and
``test_idle_walk_end`` (``tests/test_model.py``) replay both cases, and each also shows a late
PROBE flagged as an error. Port traces of the testbench runs ``squash``, ``set_full``,
``collisions``, ``reset_core`` and ``random`` (seeds 1 and 2) pass the model. They were
recorded with a copy of the testbench that prints its port events, which is not kept in the
repository. The former window, twice the walk plus 8 edges and at most 200 edges, failed the
``squash`` trace 84 times from S+202 onwards in ``squash_longest_walk``.

The mutant ``acknowledge_level`` stuck at 0 in ``rtl/sq_reg_port.sv`` survives the bench, and
no test at the specified clocks can catch it. The mutant sits only in the term
``~acknowledge_level`` of ``perform``. The acknowledge register, its synchronizer and
``reg_ack`` are unchanged, so ``reg_ack`` behaves as before in every run, and every run makes
register accesses. Without the term the ``clk`` side serves a request again in each cycle
while it still sees the request level high, with the request fields held since the first
service, so each repeat writes the WATERMARK and read data that are already held. A repeat
could only differ if the ``reg_clk`` side took a new request while the ``clk`` side still saw
the old level. The ``clk`` side sees the level fall within two ``clk`` edges (2.4 ns), while
the ``reg_clk`` side takes a new request no sooner than two of its edges (20 ns) after
``reg_rst_n`` or after the acknowledge has dropped. An equivalence check of ``sq_reg_port``
against the mutant (SymbiYosys, ``abc pdr``, both clocks free, from a start of zeros) agrees
with this. It finds a difference only when ``clk`` has no rising edge between two rising
``reg_clk`` edges, and it proves the outputs equal when at least one ``clk`` edge falls between
them. That check is not part of the repository's flow.
