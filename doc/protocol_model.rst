Protocol models
===============

The ordering, forwarding and replay rules of the store queue are checked with two Murphi models
beside the RTL. The message model (``model/murphi/messages.m``) treats every transfer between the
core, level one, level two with its filter, and the data cache as one atomic message, and the
receiver of each message asserts that its own state expects it. The pipeline model
(``model/murphi/pipeline.m``) steps the queue one clock edge at a time, with the port registers,
the tables and the load pipes of the specification. Both models are checked exhaustively by rumur
at the smallest size where requests collide.

Running the models
------------------

You run both models with ``make model``. For each model NAME (``messages``, then ``pipeline``)
the rule runs these commands and fails if the checker reports an error, does not print
``No error found``, or runs past 300 s.

.. code-block:: sh

   rumur --deadlock-detection stuck --pack-state off --threads 4 \
         --output build/model/NAME.c model/murphi/NAME.m
   cc -O2 -mcx16 -o build/model/NAME build/model/NAME.c -lpthread
   timeout 300 build/model/NAME > build/model/NAME.log

rumur comes from the Debian package ``rumur``. The rule installs nothing and fails with
``rumur is not installed`` when the tool is missing. The error trace of a failing run is in
``build/model/NAME.log``.

``make model-faults`` shows that the checks can fail. It copies each model with the switch
``SPILL_PAST_DRAINED`` set to true, which brings back the first finding below, and passes only if
rumur reports an error for both copies. The logs are ``build/model/fault-NAME-SPILL_PAST_DRAINED.log``.

Message model
-------------

The core keeps its own view of every accepted store in program order (address, mask, data, and
whether it is committed). Level one is an age-ordered list, level two is one set of two ways with
its order records and filter counters, and the data cache holds one value a byte. Every rule below
is one message. Its sender decides from its own state alone, and its receiver asserts what it
expects.

.. list-table::
   :header-rows: 1

   * - Message
     - Sender and guard
     - Receiver expects
   * - allocate
     - core, when level one has a free entry
     - the age is held nowhere
   * - data
     - core, once per accepted store
     - level one holds the store without data
   * - retire
     - core, an accepted uncommitted store
     - level one or level two holds it
   * - squash
     - core, an uncommitted store
     - no committed store at or after the age, and the squashed stores at the tail
   * - walk
     - level two, one squashed way a step
     - the way is still held
   * - spill
     - level one, an uncommitted head with data, a free way, no walk
     - the way is free and an order record is free
   * - drain
     - level two head record, or the level-one head once no record is left
     - the data cache gets the oldest held store, committed, with its data
   * - free
     - the oldest drained store
     - a drained way or entry
   * - search
     - core, any load age after the youngest committed store
     - see the data check below

Pipeline model
--------------

Each rule is one clock edge. The rule picks the core's inputs for that edge and takes every
decision from the registers held before the edge: the drain handshake, the spill, the drain read
and the bank grants. It then moves the load stages, frees drained stores whose four cycles are up,
and applies the drain handshake, the read-ahead, the squash walk, the spill and the port registers
in turn, before it loads the port registers with the core's new requests. The model holds these
tables.

.. list-table::
   :header-rows: 1

   * - Table
     - Contents
   * - port registers
     - store, data, retire and squash, each applied at the next edge
   * - level one
     - entries held, read ahead by the drain, or drained and visible with a cycle count
   * - level two
     - ways with valid bits, order records, filter counters
   * - squash
     - boundary age, walk list, and the extra cycle the boundary is held after the walk
   * - drain
     - read-ahead queue of two stores, the output register, ``dc_ready``
   * - load pipes
     - search stage, first and retry bank requests, compare stage with the sampled ways
   * - core view
     - accepted stores, retire pointer, data cache bytes

Bank arbitration follows the specification. The drain wins its bank while the read-ahead queue
holds fewer than two stores, and otherwise the oldest load wins, pipe 0 before pipe 1 at equal
ages and a retry before a new request of the same pipe. A load that is not read in its second or
third cycle answers REPLAY. The valid bits are sampled with the read address, and the squash
boundary is applied in the compare cycle after the read.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Parameter
     - Message model
     - Pipeline model
   * - level-one entries
     - 2
     - 2 (WATERMARK 1)
   * - level two
     - 1 bank, 1 set, 2 ways
     - 1 bank, 1 set, 1 way
   * - read-ahead queue
     - not held
     - 2
   * - ages
     - modulo 16, older when 1 to 7 apart
     - modulo 16, older when 1 to 7 apart
   * - addresses
     - 2
     - 1
   * - bytes a doubleword
     - 2
     - 2
   * - loads in flight
     - one atomic search
     - 2
   * - state size
     - 307 bits
     - 299 bits

All ages are shifted after every step so that the next store age is 0, because ages are only
compared with each other. Loads use address 0 and masks 1 and 3, because exchanging the addresses
or the bytes maps every other load onto these. Data is one bit a store, and at most one store at a
time carries the value 1. Any mix-up of two stores then shows in the run where the expected store
carries the 1.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - ownership
     - Every accepted, undrained store is in exactly one place (store port register, level one,
       or level two outside the squash boundary). Level two holds only stores older than every
       held level-one store, and only stores with data. Each filter counter equals the number of
       occupied ways at its index.
   * - data
     - The expected answer is taken from the core view when the load is registered. HIT must
       return the data of the youngest older store writing each byte of the load, or the data
       cache's byte where no held store writes it. MISS is accepted only when no held older store
       overlaps the load. REPLAY is always accepted.
   * - order
     - At every drain handshake the store must be the oldest accepted store, committed, with the
       address, mask and data the core sent.
   * - progress
     - Message model: from every state, a state with no committed store left is reachable
       (a rumur ``liveness`` property). Pipeline model: while the oldest held store is committed
       and has its data, the drain output register is never empty for 8 edges in a row. Both
       models also fail on a state with no enabled rule.

Results
-------

These figures are from ``make model`` and ``make model-faults`` on this machine, with rumur
2025.02.02 (Debian package), gcc 12.4 and four checker threads on a 2.0 GHz Xeon that other jobs
shared at the time.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - messages
     - 693,319
     - 7,878,624
     - 54 s
     - No error found
   * - pipeline
     - 2,944,810
     - 25,046,118
     - 117 s
     - No error found

With two checker threads the same state spaces took 98 s to 102 s and 263 s to 284 s, so the
pipeline model needs its four threads to stay well inside the 300 s limit. If it passes the
limit, the model must be cut down further and the cuts listed below.

.. list-table::
   :header-rows: 1

   * - ``make model-faults``
     - Error reported
     - States at the error
   * - messages, ``SPILL_PAST_DRAINED``
     - ``load forwarded wrong data``
     - 1,313
   * - pipeline, ``SPILL_PAST_DRAINED``
     - ``load forwarded wrong data``
     - 149,669

The fault figures come from runs with two threads. With several threads the number of states
explored before the first error varies from run to run
(7,027 and 147,691 in other runs of the same copies).

What the models leave out
-------------------------

- Register port, WATERMARK writes and resets. The pipeline model fixes WATERMARK at 1.
- Filter false positives. Each address has its own counter, so a filter hit always means a
  matching way. A false positive only adds a probe that answers MISS.
- Two banks and more than one set. The pipeline model has one way, so the choice among several
  matching ways of a set and a full set behind a drained way are checked only in the message model.
- The answer registers after the compare stage. They carry the answer unchanged to the port.
- Read latency of the drain. A granted drain read puts its store into the read-ahead queue at the
  same edge, and the queue holds two stores instead of four.
- Pacing of the squash walk. The pipeline model frees one squashed way in each cycle from the edge
  after the squash is applied, and the walk never waits for the order macro. In the design the
  walk shares the order macro's read port with the drain and skips a cycle whose free would meet
  a drained way's free, so a walk over a full level two takes 192 cycles while the drain is idle
  and at most 288 cycles otherwise.
- In the pipeline model, loads are registered only on edges without a store-side request, data
  arrives in age order, each retire commits one store, a squash in the cycle of a store removes
  just that store, pipe 1 takes a load only while another load is in flight, and no load runs
  ahead of an unaccepted store. These cuts keep the run under five minutes.
- With one way, the pipeline model's walk frees its only way at the second edge after the squash
  handshake. A load that samples that way before it is freed was registered before the squash,
  so it is either older than every squashed store or squashed itself. The hazard that the extra
  boundary cycle closes (third finding) is therefore out of the model's reach.
- The message model has no cycle timing. A walk there can last any number of steps, so the
  allocate guard stops more than two stores being accepted during a walk. It stands in for the
  design's bound of 230 new ages accepted while the boundary is held, which the specification
  derives from the walk's pacing.

Decisions
---------

Both models fix the points below. The specification states the first three and the rule for a
second squash, and the RTL follows it. Its level-one head pointer stays on a drained entry until
the entry is freed, and its occupancy count includes sent entries.

- The spill candidate is the oldest occupied level-one entry. An entry that the drain has read
  ahead, or one that is drained and still visible, stops migration like a committed head.
- Level one is drained once no order record of level two is left to read. Ways that are drained
  and still visible do not hold it back. The specification and the RTL also wait until the
  read-ahead queue has passed its last level-two store to the output register.
- Occupancy for the WATERMARK compare counts drained entries that are still visible.
- The walk frees its first way at the edge after the squash is applied. In the RTL the walk first
  reads the record from the order macro and frees the way at the second edge after that read, so
  its first free comes one edge later at the earliest.
- A second squash during a walk moves the boundary back when its age is older, and adds its ways
  to the walk.
- A load whose age is after a squash age is squashed by the core and is not checked.
- A load that the queue answers with MISS reads the data cache as it stands at the load's
  register edge, so the check requires every older overlapping store to have drained before it.

Findings
--------

.. list-table::
   :header-rows: 1

   * - Finding
     - Model test
     - Testbench or unit test
   * - 1. Migration past a read-ahead or drained head
     - ``make model-faults`` (both models)
     - ``tests/cases/model_murphi_spill_past_drained.txt`` (reference model), and
       ``+test=collisions``, case ``collision_spill_read_ahead``
   * - 2. Walk length against the age window (a fault of the model)
     - the allocate guard in ``messages.m``
     - ``+test=squash``, case ``squash_deep``
   * - 3. Boundary held one cycle after the walk
     - none, out of the pipeline model's reach
     - ``+test=squash``, case ``squash_walk_end``, which probes both banks in every cycle up to
       and past the end of a walk, and case ``squash_walk_pause``, which catches the RTL mutant
       with the extra cycle removed

1. **Migration past a read-ahead or drained head.** With the literal reading that a drained
   level-one entry is only "not migrated", migration spills the next entry behind it. The older
   store stays visible in level one, the younger one moves to level two, and a younger load
   forwards the older store's data. Both models find it when ``SPILL_PAST_DRAINED`` is set, and
   the first decision above closes it. The pipeline model's trace, at the ports and with
   ``dc_ready`` low, is:

   ========  ==============================================================================
   Edge      Request
   ========  ==============================================================================
   1         store A (address P, age n)
   2         store B (address P, same mask, age n+1)
   3         retire, age n
   4         data of age n, value DA
   5         data of age n+1, value DB
   6         none (the drain reads A ahead)
   7         load on pipe 0 (address P, age n+2), while B is spilled
   ========  ==============================================================================

   The search in the next cycle finds A, still visible in level one, and answers HIT with DA.
   The answer must be HIT with DB, or PROBE followed by HIT with DB or REPLAY. The reference-model
   trace holds this sequence with WATERMARK written to 1, checks the allowed answers before and
   after A drains, and flags HIT with DA as an error. In the RTL the level-one head pointer stays
   on A until it is freed four cycles after its drain handshake, and a committed head stops
   migration. The testbench case ``collision_spill_read_ahead`` drives the same sequence at the
   ports in four rounds. Both load pipes search the address in every cycle from the second edge
   after the data, with ``dc_ready`` held low for the first 16 cycles and then high. A round fails
   on any answer with the older store's data, and unless A reaches the data cache exactly once and
   ahead of B.

2. **Walk length against the age window.** Without the allocate guard, a walk that is never
   scheduled lets ages advance by more than half the window in the message model, after which a
   second squash compares its age with the boundary the wrong way and a squashed way looks live
   again. That run fails the invariant ``level two holds no stale store`` after 1,285,249 states
   (129 s). The guard fixes the model. In the design, migration is paused for the whole walk,
   so new stores can leave level one only by draining, which waits until level two has no order
   record left. Until then at most 32 new stores fit in level one. From then on the walk reads one
   record a cycle, apart from at most four cycles that it skips for level-two stores that the
   drain had already taken. With the cycle of the last free and the cycle that the boundary is
   held after it, at most 32 + 192 + 6 = 230 new ages are accepted while the boundary is held.
   That is well inside the 511 that the compare allows.

3. **Boundary held one cycle after the walk.** With the boundary released at the edge that frees
   the last way, the pipeline model still runs to completion with ``No error found`` (2,944,355
   states in 261 s), because its one-way walk cannot produce the case (see above). The extra
   cycle stays in the design and in the model. The RTL probe does not depend on it, because it
   registers the squash boundary in the load's search cycle, two edges before it samples the way
   valid bits, so no probe of the testbench shows the hazard. The extra cycle also holds the
   migration pause, and that is observable at the ports. Without it the first spill after a walk
   comes one edge after the last free instead of two. The testbench case ``squash_walk_pause``
   sees the last free as the first MISS on the address of the store that the walk frees last,
   and the spill as the first PROBE on the address of a store that waits in level one. It fails
   when the spill comes less than two edges after the free, which catches the mutant that holds
   ``walk_guard`` in ``rtl/sq_commit.sv`` at 0.
