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
For the probe the extra cycle is a second guard. Migration stays paused for as long as the
boundary is held, because a new store spilled with a reused age at or after the boundary
would read as empty, so the first spill after a walk comes two edges after the last free.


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

Clock slew is held to 60 ps at TT at every register clock pin. The tree builder splits the
registers of a clock between the two branches of each level, at most 60% to one side, so a
gated filter group whose registers are spread unevenly can get leaf buffers beside their
parents, tens of microns from their own registers, and such a leaf misses the limit once
routed. After the tree is built, every register further than 15 um from its leaf is
therefore handed to the nearest leaf of the same tree level that is at least 5 um nearer,
while no leaf takes more registers than the largest leaf of its level, and every leaf that
changed or lay more than 10 um outside its registers' box moves to their centroid. The clock
tree stage fails when a leaf still lies more than 15 um outside its registers' box or a
register is more than 35 um from its leaf. The tree is built and timed at SS and FF, so the
post-route repair (``flow/eco.tcl``) reads the final wires at TT alone and moves the driver
of any register clock pin within 2 ps of the limit to a faster threshold voltage of the same
cell (RVT, then LVT, then SLVT), which keeps its footprint and its wires. A pin still over
the limit stops the stage.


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

Repairs before detailed routing time the wires on the global route. On the extracted routes
of run 08, the long nets of the level-one gather carried 20 to 35% more capacitance than the
global route's estimate, and their wire delays were 30 to 50% longer, so the search-to-result
paths lost about 130 ps between the two. The global route's repair and the post-route repair
therefore use the kit's signal wire resistance raised by 15% and its capacitance by 30%. Short
nets, whose estimates were within 10%, are then overestimated, which costs little because
their pin load dominates.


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
taken 10% larger for the scan swap, would fill more than 45% of it. At depth 16 these units
have about 2,300 µm² of cells in the synthesis, so the region is widened to about 130 µm.
The filter and migration sit between the two halves, the drain and its order macro at the
north centre, and commit control near the east edge.

Each bank's compare logic sits in a region of its own beside the pin edge of its macros, just
outside the pin channel of the column nearest the centre, and above the level-one region.
The region holds the bank's read registers (``read_tag``, ``read_mask``, ``read_age`` and the
boundary), its ``result_data`` and ``result_status`` registers, and every combinational cell
between them and the macros. The script finds those cells by tracing back from the result
registers to registers and macros. The region spans the height from the level-one region to
the north edge, and its width is set for 40% density after the scan swap, at least 6 µm. At
depth 16 each bank's cone has about 1,600 cells and 190 µm², which gives about 13 x 45 µm.
Like the other regions it binds global placement only, and later stages may add buffers
outside it.

The region's density is kept below the average cell density of the core outside the
macros, which is about 46% after the scan swap. This leaves room for the wait-on-store logic
of the next stepping, and spreads the detailed router's work: with the region at 55%, it held
half the markers of the first detailed pass.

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
macros' M4 supply pins, M7 straps (upright, 5.4 µm pitch) that carry the current from the M8
straps down to M6, and M8 and M9 straps that form the block's supply pins. Signals use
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


Stepping B0
===========

Stepping B0 is A0 with the wait-on-store outputs driven. A load whose youngest older
overlapping level-one store covers its bytes but has no data yet still gets REPLAY, as in A0.
In B0 it also gets ``fwN_wait`` at 1 with the store's entry index on ``fwN_wait_index``, so
that the core's scheduler can wake the load when that store's data arrives instead of
replaying it blindly. So that the core can tell which store an index names, B0 also places
each store in the level-one entry given by its age modulo ``L1_DEPTH``. Every other output
keeps its A0 value in every cycle. The port rules and the outcome of each case are given in
*Store queue interface*, section *Stepping B0: wait on store*. Below they are derived from the
A0 RTL, and the limits of the ECO are set.

B0 is defined only at the depths that divide the 1,024 ages, which are 16 and 32 within the
legal range. It is not defined at depth 24 or at any other depth (see *Entry index*).

Select and encoder
------------------

In A0 the search marks an entry as covering (``covers``) when its data-valid bit is set and
its mask holds all of the load's bytes. Each half of the ring takes its youngest match if
that match covers, and the lower half, whose positions are younger, decides whenever it has
a match (``lower_any``). B0 takes the data-valid bit out of that term. An entry is pending
when it is the youngest match of the deciding half, its mask holds all of the load's bytes
and its data-valid bit is clear:

.. code-block:: text

   mask_covers[i] = (entry_mask[i] & load_mask) == load_mask
   covers[i]      = entry_data_valid[i] & mask_covers[i]        (A0's term, unchanged)
   youngest[i]    = lower_match[i] & ~lower_younger[i]
                  | upper_match[i] & ~upper_younger[i] & ~lower_any
   pending[i]     = youngest[i] & mask_covers[i] & ~entry_data_valid[i]
   wait           = |pending
   wait_index     = binary encoding of the one-hot pending vector

The pending vector is one-hot or zero, so an OR encoder gives the index and gives 0 when
there is no wait. The pending term must use the same half choice as the status, or an older
entry in the upper half could be reported while a younger one in the lower half decides.
The status, the data mux and ``probe_request`` keep A0's logic.

The flag and the index are registered at L+1 in the answer register of ``sq_l1_search``,
beside ``forward_status``, and are cleared by the same condition (``rst_n`` low or no load).
They are therefore 0 whenever ``fwN_valid`` is 0. The patch registers
$clog2(``L1_DEPTH``) index bits, four at depth 16, and holds the upper bits at 0. At depth 16
the ECO therefore adds 10 flops, one flag and four index bits for each pipe, and bit 4 of
each index keeps the tie cell that drives it in A0. Depth 32 needs all 12 flops,
2 x (1 + 5).

Outcomes
--------

A pending entry is never taken, so a wait comes only with REPLAY. A REPLAY without a wait
means that the deciding entry does not hold all of the load's bytes.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Case
     - Outcome
     - Reason in the A0 RTL
   * - Deciding entry holds all of the load's bytes, data-valid clear
     - REPLAY, wait with its slot
     - The match is the youngest, ``covers`` is 0, ``pending`` is set.
   * - Deciding entry overlaps only part of the load's bytes
     - REPLAY, no wait, with or without data
     - ``mask_covers`` is 0. Its data alone cannot make the load a HIT, which needs the store
       to leave the queue, as in A0.
   * - Data written at L, the edge that registers the load (handshake at L-1)
     - HIT (REPLAY for part of the bytes), no wait
     - ``entry_data_valid`` is set at L and read by the search in cycle 1.
   * - Data written at L+1, the edge that ends the search (handshake at L)
     - REPLAY, wait with its slot if the entry holds all of the load's bytes
     - The search reads the bit before L+1. The data is in the entry before the answer leaves
       the block.
   * - Deciding entry is draining, in the drain output register or counting down to its
       free at D+4
     - As in A0 (HIT, or REPLAY for part of the bytes), no wait
     - ``drain_ready`` needs the entry's data-valid bit, and the entry keeps its valid and
       data-valid bits until ``level_one_free``.
   * - Store in a level-two way counting down to its free
     - No wait. Level one answers as in A0.
     - Level two is not part of this search, and a spill needs ``head_data_valid``, so level
       two never holds a pending store.
   * - Squash handshake at L-1, applied at L
     - Killed entries are not seen. A wait can name an older entry that survives.
     - ``kill`` clears ``entry_valid`` at L, before the search.
   * - Squash handshake at L, applied at L+1
     - The killed entries are seen, and a wait can name one of them.
     - ``kill`` acts at the edge that ends the search. The named entry is older than the load
       and at or after the squash age, so the same squash removes the load.
   * - The load itself is squashed
     - Answered by the same rule
     - The block does not know the load's fate. The core discards the answer.
   * - Both pipes decide on one pending entry
     - Both wait, with the same index, in the same cycle
     - The two search copies read the same arrays and share no state.
   * - An entry younger than the load, or an older one that does not overlap
     - No effect, with or without data
     - ``match`` is 0, so the entry neither decides nor hides an older entry.
   * - An older pending entry behind a younger match that has data
     - The younger decides, HIT or REPLAY without wait
     - Only the youngest match is looked at.
   * - A younger pending entry in front of an older match that has data
     - REPLAY, wait with the younger entry's slot
     - Same.
   * - Status MISS or PROBE
     - No wait
     - ``match`` is 0 for every entry, so ``pending`` is 0.
   * - Status HIT
     - No wait
     - The deciding entry has its data, so ``pending`` is 0.

Entry index
-----------

The index is the slot, the entry's position in the arrays of ``sq_level_one``, from 0 to
``L1_DEPTH`` - 1. In A0 a store is allocated at the tail slot, and the tail moves on by one
slot for each store. A squash that reaches level two sets the tail back to the head, and a
squash that finds level one empty leaves it where it is, so the next store's slot does not
follow from its age. For example, after a reset, store 100 takes slot 0. Stores 100 to 113
arrive with data, 100 to 103 spill, and the head is at slot 4 (age 104). A squash at 101
then empties level one with head and tail at slot 4, and the new store 101 takes slot 4,
where counting on from store 100 at slot 0 gives slot 1. Which stores are in level two depends on WATERMARK, the free ways
and the walk pause, none of which the ports show, so with A0's allocation the core cannot map
the index to a store.

B0 therefore changes the allocation in ``sq_level_one``. A store allocated while level one is
empty (``count`` at 0) takes slot ``allocate_age`` mod ``L1_DEPTH``, which is bits 3:0 of its
age at depth 16. At the same edge ``head`` and ``drain_pointer`` are set to that slot, and
``head_plus`` and ``tail`` to the slot after it. A store allocated while level one holds
stores takes the tail slot, as in A0. No pop can come at that edge, because a spill needs
``count`` above 0 and a drain free needs an entry that is still counted.

Every valid entry then holds the store whose age modulo ``L1_DEPTH`` is its slot. While level
one holds stores, ``head`` is the slot of the oldest, ``tail`` is ``head`` + ``count`` and
``drain_pointer`` is ``head`` + ``sent_count``, all modulo ``L1_DEPTH``. The ages in level one
are consecutive, and each update of the RTL keeps these relations:

.. list-table::
   :header-rows: 1
   :widths: 24 34 42

   * - Event
     - Update
     - Why the relations hold
   * - Reset
     - ``head``, ``tail`` and ``drain_pointer`` to 0, ``count`` to 0
     - Level one is empty, so the first store is placed by its age. The reset values do not
       matter.
   * - Allocate, level one empty
     - Slot, ``head`` and ``drain_pointer`` from the age, ``tail`` and ``head_plus`` one
       further (B0)
     - By construction.
   * - Allocate, level one not empty
     - At ``tail``, which moves on by one
     - The new store's age is the youngest held plus 1, and ``tail`` is the slot after the
       youngest.
   * - Spill or drain free
     - ``head`` takes ``head_plus``
     - The oldest store leaves, and the next oldest is one age and one slot further on.
   * - Drain take
     - ``drain_pointer`` moves on by one
     - The drain takes level-one stores in age order from the head.
   * - Spill, drain pointer
     - ``drain_pointer`` takes ``head_plus``
     - A spill needs an uncommitted head, so no entry has been sent, and the pointer moves
       with the head.
   * - Squash at age A within level one
     - ``count`` becomes A - ``head_age``, and ``tail`` becomes ``head`` + ``count``
     - The tail moves back by the age difference to slot A mod ``L1_DEPTH``, the slot of the
       oldest killed store, and the next store has age A. Kept entries stay in place.
   * - Squash older than the head, which reaches level two
     - ``count`` becomes 0, and ``tail`` becomes ``head``
     - Level one is empty, so the next store is placed by its age.
   * - Squash that kills nothing in level one
     - None
     - Level one is empty, so the next store is placed by its age, or A is the age after the
       youngest store held, which takes ``tail``.

The relations mix age arithmetic modulo 1,024 with slot arithmetic modulo ``L1_DEPTH``, and
the two agree only when ``L1_DEPTH`` divides 1,024. At depth 24, store 0 follows store 1023
(slot 15) and would need slot 16, but 0 mod 24 is 0. This is why B0 is defined only at
depths 16 and 32.

The wait index is therefore the waited-on store's age modulo ``L1_DEPTH``. The scheduler sees
the data of a store only by its ``sd_age``, and with this rule it can compute the slot of any
store from ``sd_age`` or ``st_age``, with no offset, no reset rule and no restart after a
squash. The change is not visible at any other port. The search ranks the entries by their
position from ``head``, the drain and migration follow ``head`` and ``drain_pointer``, and
``count``, and with it ``st_ready``, does not change. Moving all the pointers while level one
is empty therefore changes no answer, no ``st_ready`` and no drain.

A slot is freed at the head, by a spill or by a drain free four cycles after the handshake,
or by a kill. A spill needs ``head_data_valid`` and a drain take needs the entry's data-valid
bit, so a pending entry keeps its slot until its data write or until a squash kills it, and
such a squash also removes the load. After a data write at T+1 the entry can spill at T+2 at
the earliest. ``st_ready`` is registered, so a new store is allocated in the freed slot at
T+4 at the earliest.

ECO
---

B0 is made by an ECO on A0's routed database. The RTL of ``rtl/`` stays as A0, so that make
rebuilds A0, and the B0 change is a patch in ``eco/`` that make applies to a copy. The patch
changes ``sq_l1_search`` (pending select, encoder and answer register), ``sq_level_one``
(allocate slot and pointers) and the wait outputs of ``store_queue``.

.. list-table::
   :header-rows: 1
   :widths: 28 20 52

   * - Limit
     - Value
     - Notes
   * - Frozen
     - Macros, clock tree, placement
     - No macro or clock buffer is added, moved or resized. The new flops' clock pins are
       routed to existing leaf nets. Only the ECO's own cells and the cells counted below may
       change.
   * - Cells added or resized
     - At most 250
     - A cell whose master changes counts once, whether its size or its function changes.
       Removed cells (the 10 tie cells of the driven wait pins) are not counted. The figures
       that follow are estimates from the structure of A0's synthesized netlist, and the
       ECO's own count on the routed database is the figure that counts. In that netlist the data-valid bit is
       folded into one byte term of each entry's mask test, so no mask test without data-valid
       exists, and the ECO rebuilds it for every entry and pipe (about 64 cells). The youngest
       select is split across several nets, so ``pending`` takes one AND per entry. The search
       logic comes to about 130 cells, with 10 flops and about 30 cells for the allocate slot
       and pointers. That leaves about 80 cells for buffering, hold repair and scan splicing.
   * - Instances moved
     - At most 2% of A0's standard cells
     - The count is read from the database that the ECO runs on. Tap cells, macros and
       fillers are left out, because they never move. The A0 database of run 10
       (``runs/10_post_route.rst``) has 55,988 standard cells, so at most 1,119 may move. An
       instance counts as moved when its location or orientation differs from A0. Added cells
       and fillers removed and placed again are not counted.
   * - New flops
     - 10 at depth 16
     - Scan flops like all others, each driving its wait pin from ``QN`` through the
       inverter that takes the place of the pin's tie cell. They are output port registers,
       so each joins a
       leaf net of the register tree whose clock arrival lies within 10 ps of the
       ``fwN_status`` registers', to stay inside the skew band of the port registers; of
       those it takes the leaf with a pin nearest to it, at most two new flops to a leaf.
       Each is spliced into the nearest ``clk`` chain, and the chains stay 16. The scan
       shift simulation is run again on B0.
   * - Timing
     - As A0
     - The new search logic is on the one-cycle search path (942 ps for logic and wire) in
       the level-one region, whose spare room is only what the floorplan left below the
       core's average density. Its depth is expected to be below that of the 64-bit gather
       beside it, but it loads the youngest-select nets and ``lower_any``. New cells use SLVT
       like the rest of the search. The allocate slot adds one mux level ahead of the tail
       decode on the entry-state path, which drives the entry valid bits and the address
       clock-gate enables. Its select, ``count`` at 0, and the store age both come from
       flops. The wait pins have the 590 ps output budget of the other forward outputs.
   * - Equivalence
     - Patched RTL
     - The ECO's netlist is proved equivalent to the RTL with the patch applied.
   * - Ports
     - A0's trace
     - B0's workload trace equals A0's on every port except the four wait ports (see
       *Verification* below).
   * - Sign-off
     - Own configuration
     - ``signoff/store_queue_b0.toml``, with A0's limits, a ``[frozen]`` table and its own
       targets.

ECO steps
---------

``flow/eco_b0.tcl`` reads A0's final database and its extraction. It builds the change from
A0's nets and turns the tie cells of the wait pins into their drivers. Driving the pins
from ``QN`` with the complement at D would save those ten cells, but the complements of the
last gates (a NOR5 for an OR5, an AOI32 for an AO32) exist only in the library's weakest
sizes, and on a placement trial on run 12's A0 they cost the new flops about 90 ps of setup
(-182.6 ps against -93.6 ps after sizing). With whole sizes only, the registers can hold
their complements at the cost of one NOR of the lower half's match and R in each search: the
complement of the last AO32, R AND ((vetoed terms AND veto) OR gated terms), is then an AOI22
of the vetoed terms with that NOR and of the gated terms with R. On run 18's A0 this left 12
cells for the repair and read -66.3 ps (run 19, ``runs/19_port_drivers.rst``), but a port
driven straight from a register's ``QN`` fails ``signoff``'s ``port_buffers`` item (a port
must meet a buffer, not logic), and with the wait flag's register holding its complement
``signoff``'s ``rtl`` check read the flag as different from the RTL, though ``equiv`` proved
it. The ports keep their inverters. The ECO moves new loads off A0 nets with under
50 ps of slack, places the new cells at the mean of their connections with every other
cell locked, and then takes each
new load of an A0 signal from the copy of that signal behind A0's buffers whose A0 pins lie
nearest, so that the change lengthens A0's nets as little as it can without adding a cell.
Each wait register is an ``SDFHx3``, the largest scan flop, in the VT of the
``forward_status`` registers (``SDFHx1``): its ``QN`` drives the port's inverter at the south
edge and a scan link, up to 114 um of wire, which the ``SDFHx1`` drove at 403 ps of slew at SS
on run 20's B0. It clocks each new flop from the nearest leaf net within the port registers' clock band,
splices them into the chains with hold timed on both links, and sizes the new cells on
placement estimates. It then routes the touched nets globally around A0's wires and in
detail. Hold on A0's extraction stops it; setup there is only reported, and left to the
repair after routing.

The change is timed on one parasitics file: A0's extraction for the nets whose pins did not
change, and estimates for the others, which ``flow/spef_merge.tcl`` adds with their names
written out and their values in the extraction's units. OpenSTA's ``read_spef`` replaces
every net's parasitics, so estimates made before it are lost and a net that it does not name
is timed without wire; up to run 13 the ECO timed the changed nets so, and read -5.8 ps where
the routed change read -513.7 ps. On run 13's A0 the merged file reads the change at
-102.7 ps on placement estimates and -192.9 ps on the global route.

The global route takes the changed nets only, with A0's wires as obstructions and the layer
adjustments of A0's own global route. Up to run 13 the ECO routed them incrementally
(``global_route -start_incremental`` before the change, ``-end_incremental`` after it). That
route counted A0's guides read back from the database, finished with congestion, and sent
118 of the 602 nets on detours: the guides of ``entry_mask[102]``, whose pins lie between
y = 32.9 and 34.8 um, reached the die's south edge and M7. Summed over those nets, the guide
boxes' half perimeters were 15,383 um against 10,972 um for the pins' boxes; the global route
around A0's wires gives 12,166 um, with 39 nets more than 10 um over. On the global route's
estimates the change read -482.6 ps (TNS -35.4 ns, 199 pins over the slew limit) with the
incremental route and -192.9 ps (TNS -2.4 ns, 57 pins) with this one.

A net of A0 that keeps its A0 driver, whether it gains loads, loses some or both, is still
joined well by its A0 route. Routed anew around A0's other wires, such a net can come back
on a detour up to the top layers in the dense level one and search regions, with several
times its A0 wire and a slew over the limit. The ECO therefore notes the A0 guides of every
changed net that keeps its A0 driver before the wires are removed, and puts them back beside
the guides of the new global route, so that the detailed route may take the tracks that the
net's own A0 wires leave free and reaches the new pins through the new guides. The repair
does the same for the nets of the cells it resizes. ``B0_A0_GUIDES=0`` leaves the step out.

``flow/eco_b0_repair.tcl`` then repairs the routed change on its own extraction, in rounds
that each end with a global route of the nets whose cells changed, as the ECO routes, and a
detailed route. A new cell may take any size and threshold voltage of its function. A cell
of A0 may be resized where it drives a pin over the slew limit or lies on the path of one of
the 20 worst endpoints of a path group, only in place (the larger cell must fit the free
sites beside it, since A0's placement is frozen) and only while the cells added and resized
stay within 250. Slew comes first, because it is signed off at every corner and the budget
is too small for both. The drivers of pins over the slew limit at SS are sized worst slew
first, each to the size that leaves the fewest pins over the limit: new cells freely, and
A0's drivers, scan flops among them, from the budget. A0 meets the slew limit everywhere, so
every A0 net over it in B0 is one that the change loaded or routed anew. Then the one resize
of an A0 cell that gains most setup TNS is taken, again and again while the budget lasts, as
long as it gains 1% of the TNS or 1 ps of WNS. The cells ahead of a slow net and behind it on
the same paths can be sized or take a faster threshold voltage in place where its driver has
no room. A setup resize that leaves more pins over the slew limit is taken back. No buffer
is added: a change of a net's pins cannot be judged on the extraction, since OpenSTA drops
the parasitics of a net whose pins are reconnected. A flop is resized only for slew, and a
size that breaks hold at FF, which times the scan links as well, is taken back. Each setup
size is chosen by setup TNS and then WNS at SS over the whole design, so that a new load's
effect on A0's own paths counts as well.

Room on A0's final layout
-------------------------

Measured on run 12's final A0 layout (``runs/12_b0_repair.rst``; register-file figures rest
on typical-only macro views and are estimates):

- Setup margin: A0 signs off at +50.6 ps at SS on its own extraction. With B0's change in place
  and its 360 changed nets meant to be on placement estimates over A0's extraction, the new
  flops read -3.3 ps, a figure taken with those nets timed without wire (see *ECO steps*);
  routed and extracted, the change reads -402.8 ps before its repair and -312.2 ps
  after it. The change does not fit in A0's margin.
- Free sites: both searches' ``forward_status`` registers sit on the south edge, at
  (152.8, 2.7) and (149.1, 2.8) um. Within 10 um of each there are 107.5 and 112.8 um2 of
  fill, and within 20 um 386.7 and 399.1 um2; B0's 238 added cells take 27.9 um2 in all.
- Clock leaf headroom: one leaf net, ``clknet_leaf_85_clk_regs``, clocks the
  ``forward_status`` registers of both searches. It has 23 sinks in A0, with a worst slew at
  its sinks of 22.9 ps at TT against the 60 ps limit; B0 adds its 10 flops to it.
- Cell budget: B0's logic, its scan-link delay cells and the 10 port drivers take 248 of the
  250 cells that may be added or resized, which leaves 2 for its repair. The repair after
  routing finds 8 A0 drivers with new loads over the slew limit (an ``INVx1`` with 16 A0 and
  11 new loads reads 751 ps), and resizing them would take the count to about 258.

On run 13's A0 (``runs/13_clock_slew.rst``, the same layout after the clock slew step) the
ten new flops took five leaves near them, and B0's clock slew at TT passed (57.655 ps, the
A0 filter leaf's). The change read -513.7 ps routed; the repair's two cells, spent on the A0
drivers whose change gained most setup TNS, brought it to -447.0 ps (TNS -17.1 ns), with
about a dozen A0 drivers with new loads still over the slew limit.

With the change routed around A0's wires and timed on the merged file (``runs/14_route_around_wires.rst``,
the same A0), it read -180.8 ps routed (TNS -1.92 ns, 49 pins over the slew limit) and
-130.1 ps after the repair (TNS -1.62 ns), with 248 + 2 cells and none moved. What is left
is the depth of the wait logic: the A0 select reaches the last A0 buffer at 1,299.7 ps, and
the five new gates behind it take 355 ps against about 225 ps to the wait register's
required time. A wait tree that takes the select in its last gate, with the data-valid and
covering terms formed ahead of it, is the next change; it has not been written.

On run 15's A0 (``runs/15_clean_signoff.rst``, one ``make signoff`` from a clean checkout),
which signs off at +29.3 ps at SS, the same scripts read the change at -221.5 ps on its global
route, -199.5 ps routed and -160.8 ps after the repair (TNS -3.31 ns, 50 pins over the slew
limit), with 240 + 10 cells and none moved, and a clock slew of 41.1 ps at TT. The free sites
beside the ``forward_status`` registers were not measured again on this layout.

On run 16's A0 (the release run) the change reads -158.3 ps after the repair (TNS -0.97 ns).
A trial rule that takes each new load from the copy of its A0 signal that arrives first,
rather than the nearest (``B0_TAP_RULE=arrival``, ``runs/17_tap_trials.rst``), mends the wait
registers' paths (worst -104.1 ps) but slows 96 ``forward_data`` registers of search 0 by up
to 84 ps through the ``INVx1`` inverters of ``entry_mask``, which the two free cells cannot
all resize (TNS -3.58 ns). The taps move the damage between A0's small drivers as long as the
change leaves no cells for them; a change of fewer cells is what room there is.

Verification
------------

The testbench checks the wait outputs according to the stepping of the design under test.
Run on A0 it expects ``fwN_wait`` and ``fwN_wait_index`` at 0 in every cycle, as before. Run
on B0 it checks them against the rule of the interface, and expects the index to be the
deciding store's age modulo ``L1_DEPTH``. Directed cases on B0 wait on a store allocated
after a squash that reaches level two, and on a store allocated after a squash that finds
level one empty because every store has spilled at WATERMARK 0.

The trace comparison of B0 against the frozen trace of A0 leaves out exactly the columns
``fw0_wait``, ``fw0_wait_index``, ``fw1_wait`` and ``fw1_wait_index``. It compares every other
port in every cycle and must still fail on a difference in any of them, which is shown once
on a B0 trace with one other port changed.
