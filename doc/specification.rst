=========================
Store queue specification
=========================

The store queue holds the stores of one core between address generation and the data
cache. It forwards store data to younger loads, keeps the stores in program order, and
writes committed stores to the data cache at one store per cycle. The block is
``store_queue``, implemented flat on ASAP7 at 850 MHz (period 1.176 ns), with 19 SRAM
macros and about 49,000 standard cells at synthesis.

Stores enter level one, a buffer of ``L1_DEPTH`` entries in flops that both load pipes
search in each cycle. When level one fills past a programmable watermark, the oldest store
moves to level two, which is two banks of three ways by 32 sets held in macros. A filter of
counters tells a load whether level two may hold a store to its doubleword, and only those
loads probe level two. The drain sends committed stores to the data cache in age order,
from level two first and from level one once level two is empty.

``L1_DEPTH`` is a parameter with a legal range of 16 to 32. It is set to the depth whose
instance count comes nearest 48,000, and the outline is sized from the synthesis at that
depth. The first synthesis gave 49,318 standard cells at depth 16 and 56,874 at depth 24,
which is about 945 cells for each entry, against the 350 that were first estimated. Placement
only adds cells to these counts, so depth 16 is the nearest, and this implementation uses
``L1_DEPTH`` = 16, the default of the RTL. The run is recorded in
``runs/01_first_synthesis.rst``. You can read the depth of a built block from its DEPTH
register.

The rules seen at the ports, which the testbench checks, are given in *Store queue
interface*.


Stores, loads and ages
======================

Each store carries a 10-bit age, its store sequence number. The core gives ages
consecutively in program order and, after a squash at age A, gives the next store age A
again. A load carries the age of the next store after it in program order. A store is
older than a load when (load age - store age) mod 1024 lies in 1 to 511. The level-one
search and the probe compare against the load's own age rather than the oldest store held, because the
oldest store changes at each drain handshake.

The comparison is exact only while all stores that a load can meet lie within 511 ages
behind the load. The queue holds at most 32 + 192 + 4 = 228 stores: 32 level-one entries at
the largest depth, 192 level-two ways, and four more for the drained stores that stay
visible for four cycles after their handshake (counted on top as a margin). A load can also
run ahead of older stores that the core has not yet handed over while ``st_ready`` is low,
and each of them adds one to the distance. The core must therefore issue a load ahead of at
most 511 - 228 = 283 older stores that the queue has not accepted. Stores younger than the
load are all uncommitted, because none can retire before the load, so they are at most
227 ages ahead of it. Their distance is then 0 or at least 1024 - 227 = 797, outside the older
window.

Ages are 10 bits and not 9 for this reason. With 9 bits the older window is 1 to 255, which
would leave room for only 255 - 228 = 27 unaccepted older stores over the legal range, and
for 255 - 212 = 43 at depth 16.

Addresses are doubleword addresses (bits 43:3). Each access covers the bytes of its 8-bit
mask within one doubleword, and the core does not send an access that crosses a doubleword.
Level one holds the youngest stores and level two holds stores older than every level-one
store. Each level holds a contiguous range of ages, which the search, drain and squash
logic rely on.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Unit
     - Module
     - Function
   * - Level one
     - ``sq_level_one``
     - ``L1_DEPTH`` entries in flops, a circular buffer in age order. An entry holds valid,
       data valid, committed and drained bits, a drain countdown, the address, mask, age
       and data. Stores are allocated at the tail, data is written by age, and entries are
       freed at the head.
   * - Level-one search (two copies)
     - ``sq_l1_search``
     - Compares the load with each valid older entry, picks the youngest older store that
       overlaps the load's bytes and gathers its data. One cycle from the port register to
       the result register.
   * - Filter
     - ``sq_filter``
     - Two tables of 128 eight-bit counters that count the level-two stores per hash index.
   * - Migration
     - ``sq_migration``
     - Moves the oldest level-one entry to level two, at most one per cycle.
   * - Level-two bank (two copies)
     - ``sq_l2_bank``
     - Three ways by 32 sets, nine ``ram_32x46`` macros and the way valid bits in flops.
   * - Probe
     - ``sq_probe``
     - Arbitrates each bank's read port, reads the set, compares the three ways and returns
       the level-two answer.
   * - Drain
     - ``sq_drain``
     - Keeps the level-two order in one ``ram_64x64``, fills a read-ahead queue of four
       stores and drives the data cache port.
   * - Commit control
     - ``sq_commit``
     - Holds the retire pointer, applies squashes and runs the level-two squash walk.
   * - Register port
     - ``sq_reg_port``
     - Request and acknowledge bridge from ``reg_clk``, WATERMARK and DEPTH registers.

SRAMs, clock gates and synchronizers are used only through the wrappers ``ram_32x46``,
``ram_64x64``, ``clock_gate`` and ``synchronizer``. The macros have one read port and one
write port, both on ``clk``. A read address is sampled at a clock edge, and a read and a
write of one word at one edge return the old word. The simulation models shipped with the
kit OR each write into the old word and ignore the write mask, so the project simulates the
macros with its own models (``rtl/models``), written from the kit's LEF and Liberty pin
lists.


Load pipeline
=============

All inputs except ``dc_ready`` are registered at the port. A load is registered at edge L,
and cycle *n* ends at edge L+n. Both pipes are identical and do not stall.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Cycle
     - Read granted in cycle 2
     - Read granted in cycle 3 (retry)
   * - 1
     - Level-one search and filter lookup. The level-one answer is registered at L+1.
     - Same.
   * - 2
     - The probing load requests its bank. The bank samples the set address and the way
       valid bits at L+2.
     - The request loses arbitration.
   * - 3
     - Way compare, age check, youngest-older select and data mux, registered near the
       bank at L+3.
     - The load requests again. The bank samples the set and valid bits at L+3.
   * - 4
     - Wire toward the south edge, registered at L+4.
     - Compare and select, registered near the bank at L+4.
   * - 5
     - One more register, so that the answer leaves at L+5.
     - Wire toward the south edge, registered at L+5.

The level-one answer is therefore seen at the ports in the cycle after L+1 and the
level-two answer in the cycle after L+5, which meets the requirement of a probe answer
within five cycles of the port register.

Level-one answer
----------------

The search compares the load's doubleword address with each valid entry that is older
than the load, and picks the youngest overlapping one with a priority scheme that starts
at the head pointer. A per-entry older flag is one 10-bit subtract against the load's age,
and the data is gathered with a one-hot AND-OR mux. The chosen entry decides the status:
HIT when it covers the load and its data has arrived, REPLAY when it does not cover the load
or has no data yet. When no older entry overlaps, the status is PROBE if both filter
counters of the load's address are nonzero, and MISS otherwise. Drained entries that are
still counting down take part in the search.

Level-two answer
----------------

Address bit 3 selects the bank, bits 8:4 the set, and bits 43:9 form the tag. A probe reads
the three ways of its set in one access. The way valid bits are sampled at the same edge as
the read address, so a way written by a spill at that edge reads as empty (its store was
still in level one when the load searched). In the following cycle each valid way is
checked for a tag match, for being older than the load, and against the squash boundary.
The youngest older overlapping way decides: HIT with its data when it covers the load,
REPLAY when it does not, and MISS when no way qualifies. Level two never holds a store
without data. A probe that is read neither in cycle 2 nor in cycle 3 answers REPLAY.

Bank arbitration
----------------

Each bank has one read port per cycle, and three requesters: the drain's read-ahead and
the two pipes' probes, each either new (cycle 2) or retried (cycle 3). The drain wins while
its read-ahead queue holds fewer than two stores. Otherwise the oldest load by age wins
among all probe requests for the bank. Pipe 0 wins over pipe 1 at equal age, and a retry
wins over a new request of the same pipe at equal age. Granting by age means that an older
load cannot be locked out by a stream of younger replaying loads.


Filter
======

The filter holds two tables of 128 counters, indexed by the two hash functions of
*Implementing Software-Hardware Cooperative Memory Disambiguation*, Section 5, Table 1. In
that notation, table 0 is indexed by A(10:4) XOR (A(11:17) AND 0x55) and table 1 by
A(10:4) XOR (A(11:17) AND 0xAA). A(11:17) is the 7-bit field whose most significant bit is
address bit 11 and whose least significant bit is address bit 17, so bit *k* of the field is
``addr[17-k]``. Bit 7 of 0xAA lies outside the 7-bit field and is dropped. In the project's
bit numbering the indexes are:

=========  =========================  =========================
Index bit  Table 0                    Table 1
=========  =========================  =========================
0          ``addr[4] ^ addr[17]``     ``addr[4]``
1          ``addr[5]``                ``addr[5] ^ addr[16]``
2          ``addr[6] ^ addr[15]``     ``addr[6]``
3          ``addr[7]``                ``addr[7] ^ addr[14]``
4          ``addr[8] ^ addr[13]``     ``addr[8]``
5          ``addr[9]``                ``addr[9] ^ addr[12]``
6          ``addr[10] ^ addr[11]``    ``addr[10]``
=========  =========================  =========================

Both counters of a store's address increment when it enters level two and decrement when
its way is freed. A load hits when both counters of its address are nonzero. Hits can be
false positives, but a store in level two always makes both of its counters nonzero, so a
miss is exact. Each counter keeps a registered nonzero flag so that the lookup is a 128:1
mux of one bit.

In one cycle a counter can see one increment (a spill) and one decrement (a way freed
after a drain or by the squash walk), and the two cancel. The walk never frees a way at the
edge at which a drained way is freed (see *Retire, squash and the squash walk*), so the filter
has one decrement port. Eight bits do not saturate, because no more than 192 stores can share
an index.


Migration
=========

When level-one occupancy exceeds WATERMARK, migration spills the head, the oldest level-one
entry, to level two, at most one per cycle. It spills only an entry that is uncommitted, has
its data, and whose set in its bank has a free way. A committed head stops migration, because
the drain then takes that store from level one once level two is empty, and one store must
not be moved by two units. Migration also pauses during a level-two squash walk and for one
cycle after it. The spill decision at an edge uses WATERMARK as held before that edge.

Occupancy counts every level-one entry that is not yet freed, so a drained entry still counts
during its four visible cycles. In the same way the head is the oldest entry still in level
one, which can be an entry that the drain has taken into its output register, or one that it
has drained and that is still visible. Such an entry is committed, so it stops migration like
any committed head.
Spilling the entry behind it instead would leave an older store visible in level one and a
younger one in level two, and a younger load would forward the older store's data.

At the spill edge the three macros of the chosen way are written, the way's valid bit is
set, both filter counters increment, an order record is appended for the drain, and the
level-one entry is freed. All of this happens at one edge, so a store is always held in one of
the levels. A spill of an age at or after the squash age is dropped at the edge where a
squash is applied.


Drain
=====

The drain sends committed stores with data to the data cache in age order, each exactly
once, and never a squashed store. Level-two stores drain first, in the order kept in the
``ram_64x64`` order macro. Migration appends a 17-bit record for each spill (bank, set,
way and address bits 17:9), three records to a word, using the write mask so that no read
is needed. The drain reads the records at the head one at a time.

Level two counts as empty for the drain once every order record has been read and the
read-ahead queue has passed its last store to the output register. Drained ways that still
wait out their four cycles do not hold the drain back, and neither do squashed ways that the
walk has not yet freed. From then on the drain takes committed stores with data directly from
level one, oldest first, starting behind the entries that it has already sent.

A read-ahead queue of four stores is filled from the bank read ports in cycles that no probe
takes, following the arbitration rule above. The output register drives ``dc_valid``,
``dc_addr``, ``dc_mask`` and ``dc_data``. ``dc_ready`` is the one input that is not
registered at the port, because it must enable the output register and the queue's pop in
the same cycle to reach one store per cycle. A registered ``dc_ready`` would see each
handshake one cycle late and either send the store twice or need a bubble after each
transfer.

A drained store stays visible to searches for four cycles. For a drain handshake at edge D,
its level-two way is freed at D+4 (valid bit cleared, both counters decremented), and a
drained level-one entry is also freed at D+4. The drained entry is neither drained again nor
migrated. The four cycles follow from the probe timing. A load registered at L <= D must
still find the store, and its latest valid-bit sample is the retry read at L+3 <= D+3.
Without the delay in level one, a load could miss a younger level-one store that has just
drained and then forward an older drained level-two store of the same doubleword.


Retire, squash and the squash walk
==================================

Commit control holds the retire pointer. A retire handshake at edge R names the youngest
committed store, and all stores up to it are committed at R+1. A squash handshake at edge S
with age A removes all uncommitted stores whose age is at or after A, that is
(store age - A) mod 1024 < 512, including a store accepted at S itself. Retire and squash
in one cycle are both applied.

The squash is applied to level one at S+1. At that edge an allocate or a spill of an age at
or after A is dropped, which closes the gap where a store crosses between levels in the
squash cycle.

When the squash reaches into level two, the order tail moves back at once by the number of
squashed level-two stores, which is known from the ages because level two holds a
contiguous range. Age A is held as a boundary, and probes and the drain treat all
level-two ways at or after it as empty. A walk then reads the removed records from the
order macro, youngest first and one record per read, and frees each way and decrements its
filter counters at the second edge after the read. The address bits 17:9 in the record, with
the set index, supply all hash inputs (bits 4 to 17), so the walk does not read the bank
macros. During the walk, new stores reuse the squashed ages in level one and migration is
paused.

A second squash during the walk that also reaches level two moves the boundary back to its
own age, and the ways that it removes join the walk. A squash that removes only level-one
stores leaves the boundary and the walk as they are.

The walk shares the order macro's read port with the drain, which also reads one record per
read. While the walk has records left, the drain may read only in a cycle right after a walk
read, so the two alternate when both need the port. The walk also skips a cycle whose read
would free its way at the edge at which a drained level-two way is freed, so that the filter
sees one decrement in a cycle. A walk of n records therefore takes n cycles when the drain
reads and frees no level-two store meanwhile, which is 192 cycles over a full level two.
Otherwise each walk read can be followed by one drain read and one skipped cycle. The walk's
records, the drain's reads and the stores that the drain frees all come from the 192 ways, so
a walk takes at most 288 cycles.

A later squash age is compared with the boundary, so new ages must not run 512 or more
ahead of it while it is held. While level two still has order records to read, level one
neither spills nor drains, so it takes at most 32 new stores. Once level two counts as empty
for the drain, one store per cycle can be accepted, but the walk then reads one record per
cycle, apart from at most four cycles skipped for level-two stores that the drain had already
taken. With the cycle of the last free and the cycle that the boundary is held after it, at
most 32 + 192 + 6 = 230 new ages are accepted while the boundary is held.

The boundary and the migration pause are held for one ``clk`` cycle after the last way is
freed. A probe compares its ways' ages one cycle after the read edge at which it sampled
their valid bits, so a boundary released at the edge that frees the last way must not reach
that compare. The probe registers the boundary with the load in its search cycle, two edges
before the read, and keeps that copy through the compare, which already covers this case.
The extra cycle is kept as a second guard, and the bench cannot observe it at the ports.
Migration stays paused for as long as the boundary is held, because a new store spilled with
a reused age at or after the boundary would read as empty.


Register port
=============

The register port connects a host on ``reg_clk`` to two registers on ``clk`` through a
four-phase level handshake. The request level crosses into ``clk`` and the acknowledge
level crosses back, each through one ``synchronizer`` wrapper. The requester side holds the
write flag, address and write data stable from raising the request until it sees the
acknowledge, and the ``clk`` side captures them only when it sees the synchronized request.
The read data is held stable by the ``clk`` side while its acknowledge is high and captured
on the synchronized acknowledge. All multi-bit fields therefore cross qualified by a
synchronized control bit. The reset state of the ``clk`` side also crosses into ``reg_clk``
through a synchronizer, and the ``reg_clk`` side takes a new request only while it sees the
``clk`` side out of reset with its acknowledge low.

Let R be the first ``clk`` edge that samples ``rst_n`` low, so that R+1 is the first reset
edge, and let E be the first edge that samples it high again (see *Clocks, resets and
modes*). From E+1 the ``clk`` side serves no request for 24 ``clk`` cycles (28 ns), so the
first request after the reset can be served at E+25. The wait keeps one access from being
served twice. An access served at R or earlier has its acknowledge raised, and R+1 clears
that acknowledge and, at the same edge, the ``clk`` side's out-of-reset flag. Both cross into
``reg_clk`` through two flops, and the ``reg_clk`` side completes the access only if it
sampled both high at the same edge. That edge is at or before R+1, so ``reg_ack`` rises at
the latest two ``reg_clk`` cycles (20 ns) after R+1, and the read data register is sampled
then. The request level drops at that edge and reaches the ``clk`` side within three ``clk``
edges, about 24 ns after R+1, while E+25 is at least 25 ``clk`` cycles (29.4 ns) after R+1.
The access is therefore not served again. The read data register and the request fields
have no reset, so the reset does not change them while they are sampled.

WATERMARK (address 0) lives in the ``clk`` domain and is reset by ``rst_n`` to
(2 * ``L1_DEPTH``) / 3. DEPTH (address 1) reads ``L1_DEPTH``. The register map is in the
interface document.

An access is acknowledged within 10 ``reg_clk`` cycles. Each crossing takes at most three
edges of the destination clock. The worst case is a request raised right after the previous
acknowledge, which first waits for the return to zero, so it needs four crossings. The two
crossings into ``clk`` and the action there take under half a ``reg_clk`` cycle each, which
gives about 2 x (3 + 0.5) + 1 = 8 ``reg_clk`` cycles, including the edge that drives
``reg_ack``. The 24-cycle wait from E+1 runs while the reset state crosses into
``reg_clk``, so a request raised in the first ``reg_clk`` cycle after the reset also stays
within 10 cycles (case ``first_after_core_reset`` of the bridge testbench).


Clocks, resets and modes
========================

=============  ==============================  ==========================================
Clock          Period                          Use
=============  ==============================  ==========================================
``clk``        1.176 ns (func), 10 ns (shift)  All units and macros
``reg_clk``    10 ns, asynchronous to ``clk``  Requester side of the register port
=============  ==============================  ==========================================

``rst_n`` and ``reg_rst_n`` are active low and synchronous to their own clocks. ``rst_n`` is
registered at the port like the other inputs, in a flop without reset (``port_rst_n``). The
registered reset is the synchronous reset of every other ``clk`` flop, including the ``clk``
side of the register port, and it has a whole cycle to reach them. A reset edge is therefore
a ``clk`` edge whose preceding edge sampled ``rst_n`` low, and every reset edge resets the
whole ``clk`` domain. The first edge that samples ``rst_n`` low (R) is still a normal edge.
``reg_rst_n`` is not registered and acts at the ``reg_clk`` edge that samples it.

No ``clk`` port takes a transfer at a reset edge, apart from a drain handshake at R+1, which
completes because ``dc_valid`` is still driven from before the reset. The ``clk`` outputs are 0 from the first reset
edge to the last, and the interface document gives each edge. All clock gates are enabled
while ``port_rst_n`` is low so that the synchronous reset reaches all flops, including flops
left at random values by scan shift.

A reset of ``clk`` alone empties the queue. Level one and the drain queue empty, the
level-two valid bits, filter counters and order pointers clear, the squash boundary turns
off and WATERMARK returns to its reset value. A register request in flight, or one raised
during the reset, is held by the bridge and completed once after the reset ends. The
exception is an access that the ``clk`` side had already served at R or earlier. If the
``reg_clk`` side samples its acknowledge before the reset clears it, the access completes as
one done before the reset, with ``reg_ack`` at the latest two ``reg_clk`` cycles after R+1,
and the acknowledge can arrive while ``clk`` is still in reset. Apart from that, the
``reg_clk`` side acknowledges nothing while the ``clk`` side is in reset.

A reset of ``reg_clk`` alone clears the requester side of the bridge. A request in flight
is not acknowledged, and its write has been applied once or not at all. The ``clk`` domain
and all core traffic continue undisturbed. New requests are taken after the reset ends,
once the ``clk`` side has dropped its acknowledge.

The two modes are ``func`` (``scan_en`` at 0) and ``shift`` (``scan_en`` at 1, both clocks at
100 MHz). All flops are scan flops, and no chain mixes the two clocks. There are 16 ``clk`` chains
(``scan_in[15:0]``, ``scan_out[15:0]``) and one ``reg_clk`` chain (``scan_in[16]``,
``scan_out[16]``), stitched by location after placement. ``scan_en`` is also the test
enable of all clock gates, so shift reaches all flops. Each level-one entry has two gates,
one for its address, mask and age and one for its data. One more gate sits on each group of
16 filter counters and one on the drain read-ahead queue, which makes 2 x ``L1_DEPTH`` + 17
gates in all (49 at depth 16, as counted by the first synthesis).


Sizes and margins
=================

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Quantity
     - Value
     - Derivation
   * - Level-one entries
     - ``L1_DEPTH``
     - 16 in this implementation, legal from 16 to 32. An entry index of 5 bits covers 32.
   * - Level-two capacity
     - 192
     - 2 banks x 32 sets x 3 ways.
   * - Stores held at most
     - 228
     - 32 entries + 192 ways + 4 drained stores still visible.
   * - Unaccepted older stores
     - 283
     - 511 - 228, the older window less the stores held.
   * - Macros
     - 19
     - 2 banks x 3 ways x 3 ``ram_32x46``, plus one ``ram_64x64`` for the order.
   * - Macro bits per way
     - 138, 21 spare
     - 3 x 46. Tag (35) and mask (8) take 43 bits of the first macro, data bits 45:0 all
       46 of the second, age (10) and data bits 63:46 (18) take 28 of the third. 117 are
       used.
   * - Order record
     - 17 bits
     - Bank (1), set (5), way (2), address bits 17:9 (9).
   * - Order macro
     - 192 records
     - 64 words x 3 records. 51 of 64 bits used, 13 spare.
   * - Filter counter
     - 8 bits
     - Holds 255, and at most 192 stores share an index.
   * - Drained store visible
     - 4 cycles
     - Latest valid-bit sample of a load registered at L <= D is L+3 <= D+3.
   * - Read-ahead queue
     - 4 stores
     - Two queued stores set the drain's priority, and two reads can be in flight behind
       them.
   * - Squash walk
     - up to 288 cycles
     - One record per cycle, so 192 cycles when all of a full level two is squashed. At most
       one drain read and one skipped cycle follow each walk read, and all three come from the
       192 ways.
   * - New ages while the boundary is held
     - 230
     - 32 level-one entries + 192 records + 4 skipped cycles + 2 cycles at the end, against
       the 511 of the age comparison.
   * - Order macro reads
     - 1 per record
     - One read returns a word of three records, but the drain and the walk read once for each
       record. Each can use the port in every cycle, and they alternate when both need it.

Derived sizes assume the largest depth of 32 wherever the depth enters, so they hold over
the whole legal range.


Timing budget
=============

All timing is judged at SS, 0.63 V, 100 C with 5% OCV, and hold is also met at FF. Setup
uncertainty is 35 ps and hold uncertainty 8 ps. A one-cycle flop-to-flop path keeps about
940 ps for logic and wire:

=================================================  ======
Item                                               ps
=================================================  ======
Period                                             1,176
Setup uncertainty                                  -35
5% derate, taken on the whole period               -59
Scan flop clock to output (SDFH at SS)             -100
Scan flop setup at SS                              -40
Left for logic and wire                            942
=================================================  ======

A path into a macro keeps about 930 ps, because the macro's setup is 50 ps. A path out of a
macro starts 218 ps after the clock, and the macros carry a 10% derate (240 ps) because the
kit gives only a typical view of them, which leaves about 840 ps for the way compare and
select. Figures that rest on the macro's typical-only view are estimates.

The one-cycle paths are the level-one search, the entry-state update (allocate, data write,
spill pick, squash), the spill write into the macros, and the drain pop on ``dc_ready``. The
search is estimated at about 955 ps in RVT, so both search units are mapped to SLVT cells.
SLVT cells must stay at or below 35% of all cells. In the first synthesis at depth 16 they
are 7,827 cells, 15.9% of the total.

Port budgets are counted from the mean clock arrival at the port registers. The outside
share of each budget is set by the neighbour, and the block keeps the rest of the period
less the 35 ps uncertainty (before the 5% derate):

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 38

   * - Ports
     - Outside (ps)
     - Inside (ps)
     - Path inside
   * - ``ld0_*``, ``ld1_*`` in
     - 530
     - 611
     - Pin to port register
   * - ``st_*``, ``sd_*`` in
     - 470
     - 671
     - Pin to port register
   * - ``dc_ready`` in
     - 470
     - 671
     - Pin to the enable of the drain output register (114 flops) and the queue pop
   * - ``rob_*`` in
     - 640
     - 501
     - Pin to port register
   * - ``fw0_*``, ``fw1_*`` out
     - 590
     - 551
     - Output register to pin
   * - ``st_ready``, ``sd_ready``, ``dc_*`` out
     - 470
     - 671
     - Output register to pin
   * - ``rst_n``, ``scan_*`` (func)
     - 588
     - 553
     - Port register
   * - ``reg_*`` in and out
     - 5,000
     - 4,965
     - Against ``reg_clk``
   * - All ports (shift)
     - 5,000
     - 4,965
     - Half the 10 ns shift period

All outputs are flop outputs, because the output budgets leave no room for logic after
the register. ``dc_ready`` is the tightest input path. After the flop's setup it has about
630 ps to fan out to 114 register enables and the pop. ``rst_n`` is registered at the
port like the other inputs, so the reset acts one edge after it is sampled and its tree to
all ``clk`` flops has a whole cycle. Unregistered, it had about 510 ps after setup, which the
first placement missed by 28 ps (``runs/02_first_placement.rst``).

A macro input driven straight from a flop is estimated to be about 13 ps short of the
macro's 50 ps hold at FF, a figure that rests on the typical macro view. Hold repair at FF
adds buffers, and the floorplan leaves room for them beside the macro pins.


Floorplan
=========

The outline is a 2:1 rectangle with its long side on the south edge, against the data
cache. It was sized once, from the frozen netlist, so that cells and macros fill 50% of the
core. With a core height H and width 2H, the core area 2H² equals twice the cell and macro
area, so H is the square root of that area in square micrometres. The macros count at their
LEF outlines, 18 x 6.08 x 16.8 + 8.36 x 28.0 = 2,073 µm², although the synthesis report
gives their Liberty area of 1,713 µm². With the 6,071 µm² of standard cells of the
depth-16 synthesis, H is 90.2 µm. Rounded up to a pair of cell rows (0.54 µm) this gives a
core of 181.44 x 90.72 µm, and with a margin of 1.08 µm on each side a die of
183.60 x 92.88 µm (17,052.8 µm²).

The floorplan script (``flow/floorplan.tcl``) uses these figures as they stand, so a
restructured netlist does not move the outline. It stops with an error when the netlist
would fill less than 40% or more than 60% of the core.

Regions
-------

The south half holds the level-one entry array and both search units in a region at its
middle. The port and result registers sit in a strip of at least eight rows along the south
edge below it. The region is 90 µm wide at depths up to 24, and 3.75 µm wider for each entry
above 24 (120 µm at depth 32). The script widens it further when the cells of these units,
taken 10% larger for the scan swap, would fill more than 55% of it. At depth 16 these units
have about 2,300 µm² of cells in the synthesis, so the region is expected to be widened to
about 105 µm. The filter and migration sit between the two halves, the drain and its order
macro at the north centre, and commit control near the east edge.

Note that 55% is above the average cell density of the core outside the macros, which is
about 46% after the scan swap. The region should be placed below the average, to leave room
for the wait-on-store logic of the next stepping, so its density must be checked in the
first placement.

Macros
------

Bank 0's nine macros are placed in the north-west and bank 1's in the north-east, with
their pins facing the probe logic in the centre. The fakeregfile signal pins all lie on one
vertical edge on M4 (the west edge in R0), so bank 0 is placed MY and bank 1 R0. Macros stay
in R0 or MY. The order macro sits at the north centre beside the drain.

Each bank is placed as three columns, one for each way, of three macros stacked from the
north edge. A bank is therefore 50.4 µm tall, a few micrometres more than the north half,
and about 33 µm wide, which keeps it clear of the level-one region. The nine macros take
919 µm², about 22% of the bank's quarter of the core. Each macro has a 1.08 µm halo and, in
front of its pin edge, a channel that global placement keeps free. The channel is sized for
five hold buffers (``BUFx2``) per macro input at 60% density over the macro's height, which
is about 3.8 µm for the 104 inputs of a ``fakeregfile_32x46``.

Pins
----

================  ======  ===============================================================
Edge              Pins    Ports
================  ======  ===============================================================
South             652     ``ld*``, ``fw*``, ``st_*``, ``sd_*``, ``dc_*``
East              22      ``rob_*``
North             62      ``reg_*``, ``scan_*``, ``clk``, ``rst_n``, ``reg_clk``,
                          ``reg_rst_n``
================  ======  ===============================================================

The south edge follows the data cache's pin order, west to east. First come the address
slices, for each address bit from 3 to 43 the bits of ``ld0_addr``, ``ld1_addr``,
``st_addr`` and ``dc_addr``. Then come the eight byte lanes, for each lane its four mask
bits (``ld0``, ``ld1``, ``st``, ``dc``) and then, for each of its eight data bits,
``fw0_data``, ``fw0_l2_data``, ``fw1_data``, ``fw1_l2_data``, ``sd_data`` and ``dc_data``.
The control pins come last, port by port in the order ``ld0``, ``ld1``, ``fw0``, ``fw1``,
``st``, ``sd``, ``dc``, with ``fwN_wait`` and ``fwN_wait_index`` in their places. The
order is generated by ``flow/pin_order.py`` into ``flow/south_pins.txt``. The 652 pins on
about 181 µm give a pin pitch of about 0.28 µm, near one track in six on M5 (48 nm pitch).
The order interleaves load and store bits without regard to the bank split on address
bit 3, so neither bank can sit behind its own pins. The macros therefore go to the north
half, and the search array and the port registers share the south strip.

Power grid
----------

The grid uses M1 and M2 rails under the cell rows, M5 and M6 straps that also cover the
macros' M4 supply pins, and M8 and M9 straps that form the block's supply pins. Signals use
M2 to M7. Static IR drop must stay within 3% of the supply on each rail, with each macro
taken at 1.5 mW (28.5 mW for the 19 macros).


Verification
============

A Python reference model (``model/store_queue_model.py``) gives, for each load, the set of
correct answers by the interface rules and the exact drain sequence. The self-checking
testbench (``tb/store_queue_tb.sv``) is written from the interface document alone, and its
runs are listed with the review findings they cover in *Store queue design review*. The
register port bridge has a testbench of its own (``tests/sq_reg_port_tb.sv``, run by
``make unit``), which asserts each reset at every offset through an access and checks the
outcomes stated in the interface document. Two Murphi models check the message protocol and
the cycle-by-cycle pipeline for ownership, data, order and deadlock, and ``make model`` runs
them.
