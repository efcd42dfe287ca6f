=====================
Store queue interface
=====================

The store queue sits between the core's two load pipes, its store address and store data
ports, the reorder buffer and the data cache. Each load pipe sends one search per cycle and
receives a level-one answer two edges later and, for a load that must probe level two, a
level-two answer four edges after that. Stores arrive in age order, their data later, and
the queue drains committed stores to the data cache over a valid and ready port. A register
port on its own clock sets the spill watermark.

All ports are on ``clk`` except the register port, which is on ``reg_clk``. All inputs
except ``dc_ready`` are registered at the port, and all outputs are flop outputs. An
output is 0 while the logic behind it is in reset. A data output is 0 whenever its
valid is 0, ``fwN_data`` also whenever ``fwN_status`` is not HIT, and ``fwN_l2_data`` also
whenever ``fwN_l2_status`` is not HIT.

In the tables, N is 0 or 1, and the budget is the outside share of the clock period,
counted from the mean clock arrival at the port registers. In shift mode the budget of
all ports is 5,000 ps, half the 10 ns shift period.


Ports
=====

Clocks, resets and scan
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 16 8 9 10 13 44

   * - Port
     - Dir
     - Width
     - Clock
     - Budget (ps)
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - Core clock, 1.176 ns in func, 10 ns in shift
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - in 588
     - Reset of the ``clk`` domain, active low, synchronous
   * - ``reg_clk``
     - in
     - 1
     -
     -
     - Register port clock, 10 ns, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - ``reg_clk``
     - in 5,000
     - Reset of the register port's requester side, active low, synchronous
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - in 588
     - Scan shift enable and test enable of all clock gates. 0 in func.
   * - ``scan_in``
     - in
     - [16:0]
     - ``clk``, ``reg_clk``
     - in 588
     - Chain inputs. Bits 15:0 feed the ``clk`` chains and bit 16 the ``reg_clk`` chain.
       Unread in the RTL, because the chains are stitched in layout.
   * - ``scan_out``
     - out
     - [16:0]
     - ``clk``, ``reg_clk``
     - out 588
     - Chain outputs, numbered as ``scan_in``. Tied to 0 in the RTL.

Load pipes
----------

.. list-table::
   :header-rows: 1
   :widths: 16 8 9 10 13 44

   * - Port
     - Dir
     - Width
     - Clock
     - Budget (ps)
     - Meaning
   * - ``ldN_valid``
     - in
     - 1
     - ``clk``
     - in 530
     - Load search request. There is no ready, so a load is always taken.
   * - ``ldN_addr``
     - in
     - [43:3]
     - ``clk``
     - in 530
     - Doubleword address
   * - ``ldN_mask``
     - in
     - [7:0]
     - ``clk``
     - in 530
     - Bytes read, never 0
   * - ``ldN_age``
     - in
     - [9:0]
     - ``clk``
     - in 530
     - Age of the next store after the load in program order
   * - ``fwN_valid``
     - out
     - 1
     - ``clk``
     - out 590
     - Level-one answer valid
   * - ``fwN_status``
     - out
     - [1:0]
     - ``clk``
     - out 590
     - 0 MISS, 1 HIT, 2 REPLAY, 3 PROBE
   * - ``fwN_data``
     - out
     - [63:0]
     - ``clk``
     - out 590
     - Forwarded store data word on HIT, else 0
   * - ``fwN_wait``
     - out
     - 1
     - ``clk``
     - out 590
     - Wait on store, see *Stepping B0: wait on store*. Tied to 0 in stepping A0.
   * - ``fwN_wait_index``
     - out
     - [4:0]
     - ``clk``
     - out 590
     - Level-one entry of the store waited on, which is that store's age mod ``L1_DEPTH``.
       0 without a wait. Tied to 0 in stepping A0.
   * - ``fwN_l2_valid``
     - out
     - 1
     - ``clk``
     - out 590
     - Level-two answer valid
   * - ``fwN_l2_status``
     - out
     - [1:0]
     - ``clk``
     - out 590
     - 0 MISS, 1 HIT, 2 REPLAY (3 is never given)
   * - ``fwN_l2_data``
     - out
     - [63:0]
     - ``clk``
     - out 590
     - Forwarded store data word on a level-two HIT, else 0

Stores, store data and drain
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 8 9 10 13 44

   * - Port
     - Dir
     - Width
     - Clock
     - Budget (ps)
     - Meaning
   * - ``st_valid``
     - in
     - 1
     - ``clk``
     - in 470
     - Store address valid
   * - ``st_ready``
     - out
     - 1
     - ``clk``
     - out 470
     - Store address accepted when 1 with ``st_valid``. Registered.
   * - ``st_addr``
     - in
     - [43:3]
     - ``clk``
     - in 470
     - Doubleword address
   * - ``st_mask``
     - in
     - [7:0]
     - ``clk``
     - in 470
     - Bytes written, never 0
   * - ``st_age``
     - in
     - [9:0]
     - ``clk``
     - in 470
     - Store age
   * - ``sd_valid``
     - in
     - 1
     - ``clk``
     - in 470
     - Store data valid
   * - ``sd_ready``
     - out
     - 1
     - ``clk``
     - out 470
     - Store data accepted when 1 with ``sd_valid``. Registered.
   * - ``sd_age``
     - in
     - [9:0]
     - ``clk``
     - in 470
     - Age of the store that the data belongs to
   * - ``sd_data``
     - in
     - [63:0]
     - ``clk``
     - in 470
     - Store data word
   * - ``dc_valid``
     - out
     - 1
     - ``clk``
     - out 470
     - Drain store valid
   * - ``dc_ready``
     - in
     - 1
     - ``clk``
     - in 470
     - Data cache takes the store. Not registered at the port.
   * - ``dc_addr``
     - out
     - [43:3]
     - ``clk``
     - out 470
     - Doubleword address of the drained store
   * - ``dc_mask``
     - out
     - [7:0]
     - ``clk``
     - out 470
     - Byte mask of the drained store
   * - ``dc_data``
     - out
     - [63:0]
     - ``clk``
     - out 470
     - Data word of the drained store

Reorder buffer and register port
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 8 9 10 13 44

   * - Port
     - Dir
     - Width
     - Clock
     - Budget (ps)
     - Meaning
   * - ``rob_retire_valid``
     - in
     - 1
     - ``clk``
     - in 640
     - Retire request
   * - ``rob_retire_age``
     - in
     - [9:0]
     - ``clk``
     - in 640
     - Age of the youngest committed store
   * - ``rob_squash_valid``
     - in
     - 1
     - ``clk``
     - in 640
     - Squash request
   * - ``rob_squash_age``
     - in
     - [9:0]
     - ``clk``
     - in 640
     - Age of the oldest store removed
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - in 5,000
     - Register access request
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - out 5,000
     - Access done, 1 for one ``reg_clk`` cycle
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - in 5,000
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - [3:0]
     - ``reg_clk``
     - in 5,000
     - Register address
   * - ``reg_wdata``
     - in
     - [7:0]
     - ``reg_clk``
     - in 5,000
     - Write data
   * - ``reg_rdata``
     - out
     - [7:0]
     - ``reg_clk``
     - out 5,000
     - Read data, valid with ``reg_ack`` and 0 in all other cycles


Registers
=========

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 28 36

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0
     - WATERMARK
     - RW
     - (2 * ``L1_DEPTH``) / 3, by ``rst_n``
     - Level-one occupancy above which stores spill to level two
   * - 1
     - DEPTH
     - RO
     - ``L1_DEPTH``
     - Number of level-one entries
   * - 2 to 15
     -
     - RO
     - 0
     - Read 0, writes ignored

WATERMARK is 8 bits, and any value is legal. Its reset value is two thirds of
``L1_DEPTH``, rounded down, which is 10 at depth 16. At 0 each eligible store spills, and a
value at or above ``L1_DEPTH`` stops migration, so that all stores stay in level one.
WATERMARK is reset by ``rst_n``, not by ``reg_rst_n``. A write takes effect for spill
decisions from the edge after it is applied in the ``clk`` domain.


Load answers
============

A store *overlaps* a load when their doubleword addresses are equal and
(store mask & load mask) != 0. It *covers* the load when
(store mask & load mask) == load mask. A store is *older* than a load when
(load age - store age) mod 1024 lies in 1 to 511.

Timing
------

A load is registered at edge L when ``ldN_valid`` is sampled 1 at L outside reset. Its
level-one answer is registered at L+1, so ``fwN_valid`` is 1 in the cycle after L+1 with
``fwN_status`` and ``fwN_data``, and the core samples it at L+2. If the status is PROBE,
exactly one level-two answer follows, registered at L+5, with ``fwN_l2_valid`` at 1 in the
cycle after L+5. ``fwN_l2_valid`` is never 1 otherwise. Because each pipe can take a load in each
cycle, ``fwN_valid`` and ``fwN_l2_valid`` can be 1 in the same cycle for different loads.
Loads that the core squashes get answers of undefined content, with the same timing.

What a load sees
----------------

A load registered at edge L sees the stores whose ``st`` handshake was at an edge up to
L-1, with the data whose ``sd`` handshake was at an edge up to L-1, less the stores removed
by a squash whose handshake was at an edge up to L-1. Of these it sees the stores that are
still held. A store whose drain handshake is at edge D is still held for all loads
registered at L <= D. For a load registered after D the data cache holds the store, and
the queue may still return it or not. Of the drained stores that overlap the load, only the
youngest can still decide, so the answer agrees with the cache.

Status
------

Among the stores that the load sees, the youngest older overlapping store decides.

================================================  ==========  =============================
Youngest older overlapping store in level one     Status      ``fwN_data``
================================================  ==========  =============================
Covers the load and its data has arrived          HIT         That store's whole data word
Does not cover the load, or has no data yet       REPLAY      0
None, and the filter hits                         PROBE       0
None, and the filter misses                       MISS        0
================================================  ==========  =============================

The filter hits when both counters for the load's address are nonzero, and a hit can be a
false positive. When the filter misses, level two holds no older overlapping store either.

For the level-two answer, the probe considers the valid, unsquashed ways of the load's set
that match its address and are older than the load. The youngest overlapping one decides:
HIT with its data when it covers the load, REPLAY when it does not, and MISS when there is
none. A probe that cannot read its bank in cycle 2 or 3 answers REPLAY. Level two never
holds a store without data.

The level that holds a store is not visible at the ports. Level two holds only stores older
than all level-one stores, so the youngest older overlapping store of the whole queue
decides both answers, and you can check these outcomes in a testbench:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Youngest older overlapping store that the load sees
     - Level-one answer
     - Level-two answer (after PROBE)
   * - None
     - MISS, or PROBE
     - MISS, or REPLAY when the read was not granted
   * - Covers the load, data arrived
     - HIT with its data, or PROBE
     - HIT with its data, or REPLAY when the read was not granted
   * - Covers the load, no data yet
     - REPLAY
     - None
   * - Does not cover the load
     - REPLAY, or PROBE
     - REPLAY


Stores and store data
=====================

A store address handshake at edge T (``st_valid`` and ``st_ready`` both 1) allocates the
store in level one at T+1. ``st_ready`` is registered. It is 1 when level one has a free
entry for one more store after the store already in the port register, and it drops when
level one is full.

A store data handshake at edge T (``sd_valid`` and ``sd_ready`` both 1) writes the data into
the level-one entry of age ``sd_age`` at T+1. Data for an age that level one does not hold,
such as a squashed store, is discarded. ``sd_ready`` is 1 whenever the queue is out of
reset.

Retire and squash
=================

A retire at edge R (``rob_retire_valid`` at 1) commits all stores up to and including
``rob_retire_age`` at R+1.

A squash at edge S (``rob_squash_valid`` at 1) with ``rob_squash_age`` A removes, at S+1,
all uncommitted stores whose age is at or after A, that is (store age - A) mod 1024 < 512,
and that were accepted at an edge up to S. A store accepted at S itself is removed too, and
its allocate is dropped. Stores accepted after S are new stores and may reuse the removed
ages. A retire and a squash at the same edge are both applied.

Drain
=====

The queue sends committed stores that have their data to the data cache in age order,
exactly once each, and never a squashed store. ``dc_valid``, ``dc_addr``, ``dc_mask`` and
``dc_data`` come from the drain output register. Once ``dc_valid`` is 1 it stays 1 with a
stable payload until ``dc_valid`` and ``dc_ready`` are both 1 at an edge D, the drain
handshake. The next store can be presented in the cycle right after D, so one store per
cycle is sustained while ``dc_ready`` stays 1. ``dc_ready`` may be 1 while ``dc_valid`` is 0.
Because ``dc_ready`` is not registered at the port, it must be stable by its budget in each
cycle.

Register port
=============

The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` and holds all
four until the cycle in which ``reg_ack`` is 1, which lasts one ``reg_clk`` cycle.
``reg_req`` can still be 1 at the ``reg_clk`` edge that ends the ``reg_ack`` cycle, and must
be 0 at the edge after it. A new request may follow at any edge after that. ``reg_rdata``
carries the read data in the ``reg_ack`` cycle of a read and is 0 for writes and in all
other cycles. The acknowledge comes within 10 ``reg_clk`` cycles of the request, counted
from the first ``reg_clk`` edge that samples ``reg_req`` at 1 to the edge after which
``reg_ack`` is 1, while ``clk`` runs at its nominal rate and neither domain is in reset. No
request is acknowledged while ``reg_rst_n`` is low. While ``rst_n`` is low, the only
acknowledge that can come is the one of an access done just before the reset, as described
under *Reset*.


Reset
=====

``rst_n`` is registered at the port like the other inputs, so the ``clk`` domain is reset one
edge after ``rst_n`` is sampled low. A reset edge is a ``clk`` edge whose preceding edge
sampled ``rst_n`` low. At every reset edge the whole ``clk`` domain is reset. The queue
empties, the filter and order state clear, the squash boundary turns off and WATERMARK
returns to its reset value. From the first reset edge until the last, ``st_ready``,
``sd_ready``, ``dc_valid``, ``fwN_valid`` and ``fwN_l2_valid`` are 0. Loads, stores, data,
retires and squashes presented at a reset edge are ignored, and answers still pending at
the first reset edge are not given.

Let R be the first edge that samples ``rst_n`` low. The queue runs normally up to R+1, the
first reset edge, and transfers at R complete as usual. A store that the data cache takes
at R+1 has left the queue, so it is not sent again.

Let E be the first edge at which ``rst_n`` is sampled high again. E is the last reset edge.
The ``ld*`` and ``rob_*`` inputs are registered normally at E+1, and a load registered at
E+1 answers MISS. ``st_ready`` and ``sd_ready`` are 1 from the cycle after E+1, so the first
store and data handshakes can be at E+2. The register port serves no request in the first
24 ``clk`` cycles from E+1, so the first request can be served at E+25.

A register request in flight when ``rst_n`` falls, or raised while the ``clk`` domain is in
reset, is held and completed after the reset ends, with exactly one acknowledge. The
exception is an access that the ``clk`` side served at R or earlier. R+1 clears its
acknowledge, but if the ``reg_clk`` side has already sampled it, the access counts as done
before the reset. You can tell the two cases apart by the time of ``reg_ack``. This needs
``reg_clk`` running. With ``reg_clk`` stopped across the reset, the access completes once, as
either case, and you cannot tell which. A ``reg_ack``
that rises no later than two ``reg_clk`` cycles (20 ns) after R+1 completes an access done
before the reset, and it can come while ``clk`` is still in reset. The host samples that
``reg_ack`` at the next ``reg_clk`` edge, so up to three ``reg_clk`` cycles after R+1. The
bound holds because the acknowledge and the reset state of the ``clk`` side are cleared
together at R+1 and cross into ``reg_clk`` through two flops each. Every later ``reg_ack``
completes an access served after the reset. It rises more than two ``reg_clk`` cycles after
E+25, the first edge that can serve a request, which is more than 49 ns after R+1.

``reg_rst_n`` sampled low at a ``reg_clk`` edge clears the requester side of the register
port, and ``reg_ack`` stays 0. The ``clk`` domain and all other ports are not affected. From
the first ``reg_clk`` edge at which ``reg_rst_n`` is sampled high the host may raise a new
request. The bridge takes it once the ``clk`` side has dropped its acknowledge of the
interrupted request, within the 10-cycle bound. At power-up, reset both domains before the
first register access. With ``reg_clk`` running, ``reg_rst_n`` must be sampled low at a
``reg_clk`` edge no later than E of the first core reset. Until then the requester side can
start an access that no host made.

Each reset alone has these outcomes for a register access:

.. list-table::
   :header-rows: 1
   :widths: 14 34 52

   * - Reset
     - Register access
     - Outcome
   * - ``rst_n``
     - None in flight
     - WATERMARK returns to its reset value.
   * - ``rst_n``
     - In flight and not yet acknowledged by two ``reg_clk`` cycles after R+1, or raised
       during the reset
     - Served once after the reset and the 24-cycle wait. A write takes effect on top of the
       reset value, and a read returns the value after the reset. One acknowledge.
   * - ``rst_n``
     - Acknowledged no later than two ``reg_clk`` cycles after R+1
     - Done before the reset. A written WATERMARK value is replaced by the reset value, and a
       read returns the value before the reset. One acknowledge, possibly while ``clk`` is
       in reset.
   * - ``reg_rst_n``
     - None in flight
     - WATERMARK keeps its value. New requests are taken after the reset.
   * - ``reg_rst_n``
     - In flight
     - Not acknowledged. A write has been applied either once or not at all, and WATERMARK
       otherwise keeps its value.


Rules for the core
==================

The answers above hold only while your core keeps these rules:

* Load and store masks are never 0, and no access crosses a doubleword.
* Stores are presented in age order with consecutive ages. After a squash at age A, the
  next store accepted has age A.
* Each store's data is sent exactly once, at an edge after that store's address handshake.
  Data for a store removed by a squash at edge S must not be presented after S, because a new
  store can take the same age from S+1 on.
* A retire names only stores accepted at an earlier edge, and ``rob_retire_age`` does not move
  backward.
* The squash age is always younger than the youngest committed store.
* A load is issued ahead of at most 283 older stores that the queue has not yet accepted.
* The register port host follows the handshake above.


Collisions
==========

Where two requests meet on one address or one resource, you get the outcome below. Where
either outcome is correct, the table says that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Requests that meet
     - Outcome
   * - Search and store allocate of the same address at one edge
     - The load registered at that edge does not see the store. Loads registered from the
       next edge on see it.
   * - Search and data write of the same store at one edge
     - The load registered at that edge sees the store without data (REPLAY if it decides).
       Loads registered from the next edge on see the data.
   * - Search and spill of the same store
     - Loads registered before the spill edge see the store in level one, loads registered
       at or after it see it in level two (filter and way). It is always in one of them,
       and the answer at the ports is the same.
   * - Search and drain handshake of the same store
     - A load registered at or before the handshake edge D sees the store. For a load
       registered after D the order is free.
   * - Search and squash at one edge
     - The load registered at the squash edge S still sees the squashed stores. Loads
       registered after S do not.
   * - Two loads of the two pipes to the same address
     - Both are answered from the same state, and neither affects the other.
   * - Two probes to one bank in one cycle
     - The older load by age reads first, pipe 0 at equal age, and a retry before a new
       request of the same pipe. A new request that loses retries in cycle 3, and a retry
       that loses answers REPLAY.
   * - Probe and drain read on one bank
     - The drain reads first while its read-ahead queue holds fewer than two stores,
       otherwise the probes do.
   * - Squash and retire at one edge
     - Both are applied at the next edge.
   * - Squash and store allocate at one edge
     - A store accepted at the squash edge with an age at or after the squash age is removed.
       A store accepted after it is a new store.
   * - Squash and data write at one edge
     - Data for a removed store is discarded.
   * - Register write and migration
     - The spill decision at an edge uses WATERMARK as held before that edge.
   * - Register request and ``rst_n``
     - The request is held and completed once after the reset ends, on the reset value,
       unless its acknowledge rises no later than two ``reg_clk`` cycles after R+1, the
       first reset edge. Then it was done before the reset, and a write is lost to the reset
       value.
   * - Register request and ``reg_rst_n``
     - The request is not acknowledged, and its write is applied once or not at all.


Stepping B0: wait on store
==========================

In stepping B0 a load that must replay because its store has no data yet is told which store
it waits for, so that your scheduler can wake it when that store's data arrives instead of
replaying it blindly. B0 drives ``fwN_wait`` and ``fwN_wait_index``, which A0 holds at 0.
Every other port behaves exactly as in A0, cycle for cycle. A port trace of B0 therefore
equals the trace of A0 under the same inputs on every port except ``fw0_wait``,
``fw0_wait_index``, ``fw1_wait`` and ``fw1_wait_index``.

Stepping B0 is defined only at depths 16 and 32, the legal depths that divide the 1,024
ages, because its entry index is taken from the age (see *Entry index*). You can read the
depth from the DEPTH register.

Timing
------

The wait outputs are part of the level-one answer. For a load registered at edge L they are
registered at L+1 with ``fwN_valid``, ``fwN_status`` and ``fwN_data``, so they are valid in the
cycle after L+1 and you sample them at L+2. They are 0 whenever ``fwN_valid`` is 0, which
includes every cycle of a reset. A load registered at E+1 answers MISS without a wait. No
wait comes with a level-two answer, and the level-two outputs are as in A0.

Rule
----

``fwN_wait`` is 1 exactly when the youngest older overlapping store that the load sees covers
the load and its data has not arrived, that is, its ``sd`` handshake was not at an edge up to
L-1. ``fwN_wait_index`` then carries the level-one entry of that store, which is its age
modulo ``L1_DEPTH``. In every other answer both are 0. Such a store is always in level one,
because a store moves to level two or drains only with its data, so the level does not enter
the rule. A wait therefore comes only with REPLAY, and a REPLAY without a wait means that the
deciding store does not cover the load.

.. list-table::
   :header-rows: 1
   :widths: 40 24 12 24

   * - Youngest older overlapping store that the load sees
     - ``fwN_status``
     - ``fwN_wait``
     - ``fwN_wait_index``
   * - Covers the load, data arrived
     - HIT, or PROBE
     - 0
     - 0
   * - Covers the load, no data yet
     - REPLAY
     - 1
     - Its age mod ``L1_DEPTH``
   * - Does not cover the load, with or without data
     - REPLAY, or PROBE
     - 0
     - 0
   * - None
     - MISS, or PROBE
     - 0
     - 0

Cases
-----

The cases below follow from the rule. Edges are those of the handshakes, and the load is
registered at L.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Case
     - Outcome
   * - The deciding store overlaps only part of the load's bytes
     - REPLAY without a wait, whether its data has arrived or not. Its data alone cannot
       complete the load, which must replay until the store has left the queue, as in A0.
   * - A covering deciding store with its data handshake at L-1 (written at L, the edge that
       registers the load)
     - The load sees the data. HIT, no wait.
   * - A covering deciding store with its data handshake at L (written at L+1, the edge that
       ends the search)
     - The load does not see the data. REPLAY with a wait. The data is already in the queue
       when you sample the answer at L+2.
   * - The deciding store is being drained, presented on ``dc_*`` or already handshaken
     - As in A0 (HIT, or REPLAY when it does not cover the load), no wait. The drain sends
       only stores with data.
   * - The deciding store has drained from level two and its way waits to be freed
     - Level one answers as in A0 (PROBE, then the level-two answer), no wait. Level two
       holds only stores with data.
   * - Squash handshake at L-1
     - The load does not see the removed stores, and no wait names them. It can wait on an
       older store that the squash keeps.
   * - Squash handshake at L (search and squash at one edge)
     - The load still sees the removed stores and can wait on one of them. Such a store is
       older than the load and at or after the squash age, so the same squash removes the
       load, and you discard its answer.
   * - The load itself is removed by a squash
     - The answer, wait outputs included, has undefined content, as for any squashed load.
   * - Loads of both pipes, registered at one edge, with the same deciding store
     - Both answers carry a wait with the same index in the same cycle. One data handshake
       ends both waits.
   * - A store younger than the load, or an older one that does not overlap it
     - Never decides and never gives a wait, with or without data, and does not hide an
       older overlapping store.
   * - An older overlapping store without data behind a younger overlapping store with data
     - The younger store decides. HIT when it covers the load, otherwise REPLAY without a
       wait. The older store's missing data gives no wait.
   * - A younger covering store without data in front of an older one with data
     - REPLAY with a wait on the younger store.
   * - Status MISS, HIT or PROBE
     - No wait, index 0.

Entry index
-----------

In B0 every store is held in the level-one entry whose number is its age modulo
``L1_DEPTH``, so ``fwN_wait_index`` is the age of the store waited on modulo ``L1_DEPTH``.

=====  ==================  ======================
Depth  ``fwN_wait_index``  Bits of the store age
=====  ==================  ======================
16     [3:0], bit 4 is 0   [3:0]
32     [4:0]               [4:0]
=====  ==================  ======================

The mapping has no offset and needs no reset or restart. It holds from the first store after
a reset and through every squash, whether the squash reaches level two or not, whatever the
WATERMARK setting, the free level-two ways and the squash walk do. Your scheduler can
therefore compute the entry of any store from its ``st_age`` or ``sd_age``, and at each
``sd`` handshake wake the loads that wait on entry ``sd_age`` mod ``L1_DEPTH``. Two stores
that both lack their data are never in the same entry, because only level one holds stores
without data, and it holds at most ``L1_DEPTH`` consecutive ages.

You may assume the following of a wait answer for a load registered at L:

* The load waits for the data of the store in that entry, the youngest older overlapping
  store. Its ``sd`` handshake is at an edge T at or after L, so it can come before you sample
  the wait (T = L or L+1). Your scheduler must count such a handshake and not wait for it
  again.
* A load registered at T+1 or later sees the data. A load registered at T can get the same
  wait again.
* The store keeps its entry at least until its data is written at T+1. A store leaves level
  one only with its data, or by a squash, and a squash that removes it removes the load too.
* Once the data is written, the store can move to level two or drain, and its entry can be
  given to a new store before the load retries. Keep the index only until the wake. The
  retry is answered afresh and can give any answer, including a wait on another store, for
  example one that was accepted after L and lies between the two.
* Each wait ends, because every store's data is sent (see *Rules for the core*) and the store,
  being older, does not depend on the load.
