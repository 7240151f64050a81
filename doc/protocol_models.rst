Hulun-XMV protocol models
=========================

Two small Murphi models check the order of the engine's memory accesses. The message model
covers the messages between queue, translation units, walker, fetch unit, fabric and store
port. The translation pipeline model runs cycle by cycle, because its lookups read the cache
state that refills and the sweep write later. Both follow the design as Hulun-XMV
specification states it.

The models are checked by rumur, whose generated C is compiled with ``cc -O2 -mcx16`` and run
on two threads. ``make model`` runs them and fails if any check fails, a run passes five
minutes, or its output has no state count. ``make model-mutants`` breaks one design rule at a
time and checks that the named check catches it.

Message model
-------------

The message model (``model/xmv_messages.m``) holds two operations and two line slots, with
two 32-byte beats to a line and two page frames of one line each. An operation copies whole
lines, source line u to destination line u. It is empty, one line, two lines whose second
line lies on the second page of both operands, a split operation whose destination enters
its second page after the first beat of its only line, or a length error. The frame of a
page, or its fault, is chosen when its lookup hits or its walk answers, so every collision
between the lines of the two operations is reached.

The design rules are those of Hulun-XMV specification, Function, Exceptions and Ordering.

* Lookups run in operation order, page 0 before page 1, and both units look up a page
  together. A miss blocks every later lookup until its walks are answered.
* Decisions are taken in operation order. The winner among the faulting pages has the
  lowest entry offset, then the source before the destination. An exception halts the
  engine, and every younger operation completes not executed. RESUME takes effect once the
  engine holds no operation.
* Line 0 is fetched once page 0 of both operands has passed, the other lines once the
  operation is decided, and the fetch pointer passes an operation only once it is decided.
  Slots are taken as a ring in operation order, and a slot is free again once all its beats
  have arrived and the beats that its operation needs have been read.
* A fetch waits while an older operation still has store beats for its line that the store
  port has not accepted.
* The fabric reads memory when it takes a request and returns the beats of a line in order,
  with the lines of different slots interleaved in any way. Store beats and completions
  leave in operation order, each completion after its last store beat has been accepted.

Three relabelings keep the state space small and change no behaviour: the oldest operation
is always record 0, the slot that the ring hands out next is always slot 0, and the frames
form a symmetric set. Idle fields are left undefined.

The model runs in two configurations. The control run includes exceptions, the split
operation and the halt, and carries no data. The data run carries a value per line, which
is the address of the line that it was first read from, and compares memory with in-order
execution whenever the engine is empty. It has no faults, length errors, empty or split
operations, one beat per line and a completion port that is always ready. Memory takes a
value per line, so a second beat adds nothing that the values could show, and a fetch that
reads a partly stored line is caught by the control run.

A message that the receiving state does not expect is an error, for a fabric beat and for a
walk answer.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Property
     - Check
   * - ownership
     - A slot is given out only when no beat of its last line is still due, a fabric beat
       lands only in a busy slot that expects that beat, and every busy slot and the line
       that holds it name each other.
   * - data
     - A fetch is taken by the fabric only when no older operation still has a store beat
       for its line. An empty engine leaves memory as in-order execution does (data run).
   * - exceptions
     - No line is fetched and no beat stored before every page entered at or below its
       offset has passed. The reported exception has every higher-ranked page passed. An
       operation that is not executed never fetched, and one completes not executed exactly
       when an older exception has not yet been followed by RESUME.
   * - order
     - Slots are given out in operation order. Store beats are accepted in operation
       order. Completions leave in operation order, each after its last store beat.
   * - deadlock
     - No reachable state without an enabled rule. Only acceptance and RESUME can repeat,
       and acceptance needs a free record, so an operation that can never finish always
       leads to such a state.

Covers check that the cases that matter are reached, among them a fetch held by an older
store to its line, lines of both operations at the fabric at once, walks of both units in
flight, a slot drained after its line was cut, a younger operation not executed, RESUME
waiting for operations, and a line left unpredictable by its own operation. rumur counts
a cover that is never reached as an error.

Translation pipeline model
--------------------------

The translation pipeline model (``model/xmv_xlate_pipe.m``) follows ``xmv_op_queue``,
``xmv_xlate`` and ``xmv_walk_port`` one clock edge at a time. The queue holds two operations
and issues two lookups for each, page 0 then page 1, into slots 1 to 3 (read, words
registered, result registered) and the decision slot. A miss in slot 3 that still matters
flushes every younger lookup, starts the walks and rewinds the issue to page 0 of its
operation. No lookup is issued while a walk is out. A miss is dropped once the engine is
halted or the decision slot raises an exception, which is an older operation's or page 0
of the same one.

The destination unit is modelled in full, with two sets of two ways, the LRU bits with a
hit's update applied one edge late, the refill register with its way taken from the LRU
bits while the walk is out, the fault flag that the replay uses up, and the sweep of one set
an edge after reset and after PURGE has drained the queue. The source unit is the same
circuit, so it appears only through its misses, at most one for each page, and its requests
on the walk port, where it goes first. A request reaches the port register one edge after
the miss, the walker takes it at the earliest one edge later, and its answer is sampled at
the pins and written one edge after that.

The key of a page is its space and page number. Three keys index set 0 and one indexes
set 1, so set 0 sees replacements, and the two pages of an operand lie in different sets, as
they do under the index ``va[19:12] ^ space[7:0]``. Page tables are not stored. Instead an
entry or walk answer that began before the last sweep is marked old, because its mapping may
have changed since, and no lookup may return it.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Property
     - Check
   * - sweep and purge
     - No lookup reads a word that no write has set since reset, and none returns an old
       translation. A walk answer from before the last sweep is written only into a set that
       the sweep has yet to clear.
   * - refill and lookup in one cycle
     - No lookup reads a macro in the cycle in which a refill or the sweep writes it. The
       refill way is taken from LRU bits that no hit is still changing.
   * - cache entries
     - No key is held in both ways of a set. The destination unit has one walk at a time.
   * - fault answers
     - A fault answer is used by the replay of its own page, and by no other lookup, before
       its operation leaves or the unit walks again.
   * - decisions
     - Every decision goes to an entry that holds an undecided operation.
   * - deadlock
     - From every state the queue can empty and the engine return to running (rumur
       liveness).

Its covers include a refill into a full set, a miss that flushes a younger lookup, a fault
answer used by its replay, a miss dropped after an older exception, both units waiting for
the walk port, a younger operation decided while halted, and a purge sweep.

Results
-------

The figures are those of the last ``make model`` run, with rumur 2025.02.02.

.. list-table::
   :header-rows: 1
   :widths: 34 18 18 12 18

   * - Check
     - States
     - Rules fired
     - Time
     - Result
   * - message model, control run
     - 384,810
     - 1,745,116
     - 14 s
     - No error found.
   * - message model, data run
     - 407,384
     - 1,639,108
     - 14 s
     - No error found.
   * - translation pipeline model
     - 1,271,221
     - 4,161,751
     - 54 s
     - No error found.

``make model`` took 2 minutes 16 seconds with the compilation, on a shared machine. In
``make model-mutants`` (10 minutes) every one of the 32 mutants was caught by the check named
for it, and the two alternative designs described under Findings passed.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Mutant
     - Rule broken
     - Caught by
   * - messages 1
     - slots given out of order, with hits under a miss
     - slot allocated ahead of an older operation
   * - messages 2
     - hits under a miss, and a fetch pointer that passes undecided operations
     - operation not executed after an exception has fetched a line
   * - messages 3
     - the slot of a cut line freed before its last beats arrive
     - fabric beat that no slot expects
   * - messages 4
     - completion once the beats are formed, not accepted
     - completion before its last store beat is accepted
   * - messages 5
     - an exception taken while a higher-ranked page is still pending
     - exception reported ahead of a higher-ranked page
   * - messages 6
     - slots and decisions out of order, with hits under a miss (data run)
     - deadlock
   * - messages 7
     - completion of any finished operation
     - completion out of order
   * - messages 8
     - no line hold
     - fetch accepted while an older store to its line is pending
   * - messages 9
     - younger operations not stopped by an exception
     - operation executed after an older exception
   * - messages 10
     - store data taken from the other slot (data run)
     - memory matches in-order execution
   * - messages 11
     - as 2, with a hold that matches an untranslated page once the stores reach it
     - operation not executed after an exception has fetched a line
   * - messages 12
     - a cut or not executed operation leaves while its walk is out
     - walk response that no lookup waits for
   * - messages 13
     - a line fetched once its own source page has passed
     - fetch before its pages have passed their checks
   * - messages 14
     - beats stored without the page checks
     - store before its pages have passed their checks
   * - messages 15
     - a younger operation's beats formed past an older one's
     - store beat ahead of an older operation
   * - messages 16
     - RESUME leaves the engine halted
     - operation not executed without an older exception
   * - messages 17
     - a slot given out while busy
     - slot allocated while beats of its last line are outstanding
   * - messages 18
     - a slot never freed
     - slots and lines agree on ownership
   * - pipeline 1
     - younger lookups not flushed by a miss
     - second walk of the destination unit
   * - pipeline 2
     - misses not dropped while halted
     - fault answer not used by the replay of its page
   * - pipeline 3
     - lookups issued while a walk is out, misses then dropped
     - refill way taken from LRU bits that a hit is still changing
   * - pipeline 4
     - operations taken during the sweep after reset
     - lookup read and a write on the same macro in one cycle
   * - pipeline 5
     - the fault flag not used up by its replay
     - fault answer not used by the replay of its page
   * - pipeline 6
     - a walker that answers before it has taken the request
     - refill way taken from LRU bits that a hit is still changing
   * - pipeline 7
     - no rewind to page 0 after a miss
     - fault answer used by the lookup of another page
   * - pipeline 8
     - misses not dropped when the decision slot raises
     - fault answer not used by the replay of its page
   * - pipeline 9
     - the sweep stops after its first set
     - lookup read an entry not written since reset
   * - pipeline 10
     - a fault answer on page 0 leaves the walk busy
     - lookups drain (liveness)
   * - pipeline 11
     - as 2, with frame answers once halted
     - walk answer from before the last sweep written into the cache
   * - pipeline 12
     - a page-1 decision taken although page 0 did not pass
     - decision for an entry that holds no undecided operation
   * - pipeline 13
     - the purge sweep stops after its first set
     - lookup returned a translation from before the last sweep
   * - pipeline 14
     - refills written into the other set
     - no key in two ways of a set

Findings and decisions
----------------------

A younger operation that reads the frame behind an older operation's untranslated destination
page (review finding R2) is kept from fetching by any one of three rules: lookups that block on
a miss, a fetch pointer that waits for decisions, or a hold that matches every line for an
untranslated destination page that the older operation enters within its range. The built
design has the first two. With hits under a miss and neither of the others, the younger
operation fetches before the older page is known, so it may read stale data, and when the older
page then faults, an operation that will not be executed has fetched (messages 2). Both
alternative designs pass, hits under a miss with the decision gate (variant 19, 1,371,204
states) and hits under a miss with the hold instead of the gate (variant 20, 1,371,204 states).
The plan's words "entered but not yet translated" fail if entered is read as reached by the
stores (messages 11). The specification states the rule through blocking misses and decisions
(Hulun-XMV specification, Line hold).

Slot starvation, in which younger operations take every slot while an older one waits on
its walk, deadlocks the model when slots and decisions both go out of order while lookups
hit under a miss (messages 6). With decisions in order, a younger operation can take at most
one slot, for its line 0, ahead of an undecided older one, because its other lines wait for
its own decision.

The slot of a cut line stays busy until all eight beats of the line have arrived. Freeing it
once the needed beats are read lets a late beat land in a free or reused slot (messages 3).

An operation that is cut or not executed must not leave while a walk of its own is out,
or the walk answer reaches no lookup (messages 12). In the built design no walk starts
after an exception. If one did, a fault answer would be left unused (pipeline 2 and 8), and
a frame answer arriving after a purge sweep had passed its set would bring back a
translation from before the purge (pipeline 11).

Each line beyond line 0 waits for the decision, so an operation fetches only the lines below
its boundary (messages 13). Line 0 goes only once page 0 of both operands has passed.

With the walk latency of the ports, at least four edges pass from a miss to its refill, so
a hit's LRU update, applied one edge late, has settled before the refill way is used, as the
assertion ``lru_settled_before_refill`` in ``xmv_xlate`` requires. A walker answering on the
edge after the miss would break it (pipeline 6). A hit's update and a refill in the same
cycle leave the refilled way most recent.

An earlier version of the pipeline model let lookups hit under a miss, as the plan allowed.
It needed two more rules to keep a key out of both ways of a set: a lookup that read its set
before a refill to that set must read again rather than walk, and a miss that waits for the
walker must read again once the walker is free. The blocking miss of the built design makes
both unnecessary.

To write the models we decided the following where the specification is silent.

* In the message model a page's check result and its operation's decision change in one
  step. The pipeline model has the cycles between lookup and decision.
* The fault flag is compared with the whole key of a lookup. While the flag is set, the
  only lookups are the replay of its own operation, whose two pages lie in different sets.
* The fabric reads memory when it takes a request, as the testbench fabric does.
* For the data check, a line that an operation's own overlap makes unpredictable is left
  unknown in the in-order reference until the engine is next empty, and then takes the
  stored value.

Left out
--------

* Byte offsets and masks. Lines are copied whole, so a source that is not line-aligned, the
  ninth store beat and the rotator are not in the message model.
* More than two operations, two slots, two beats to a line and two pages to an operand,
  lines that span a page (only the split operation's destination does), and the queue
  entry freed once the last beat enters the store skid.
* The completion FIFO depth (one record), the store skid depth (one beat), the fabric write
  skid and bank scheduling (review finding R1), and the fabric request skid beyond one
  request.
* Purge in the message model. The pipeline model checks it, and in the message model the
  queue is empty when the sweep starts.
* In the pipeline model, RESUME and key faults on hits. A halt ends only with the engine
  empty, and no fault flag outlives its operation, so RESUME leads back to a state that the
  model reaches without a halt. Exceptions there come from the walker's fault answers, which
  can come on both pages.
* The source unit's cache, which is the destination unit's circuit.
* Resets in mid-traffic, the AHB-Lite side and the counters.

Test cases
----------

Each counterexample has a directed case in ``tests/cases``, written in the format of Directed
test cases. The testbench run ``test=hold`` replays every case listed in
``tests/cases/cases.list`` and checks its expectations, and all of them pass (``make sim``).
Before its reset, the case ``op_after_reset`` fills both ways of one set in each translation
unit through the ports, and after the reset each of its four pages must be walked again. A
sweep that cleared one way only fails the case.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - From
   * - ``line_hold_untranslated_page``
     - messages 2 and 11, with the older destination page's walk answering a frame
   * - ``halt_after_late_fault``
     - messages 2 and 11, with that walk answering a fault
   * - ``slot_release_after_cut``
     - messages 3
   * - ``exception_rank_late_walk``
     - messages 5
   * - ``slot_starvation``
     - messages 6 and 1
   * - ``line_hold_store_pending``
     - messages 8
   * - ``fetch_waits_for_lower_pages``
     - messages 13
   * - ``no_walk_after_exception``
     - messages 12, pipeline 2 and 8
   * - ``purge_after_halt``
     - pipeline 11
   * - ``purge_after_remap``
     - pipeline 13
   * - ``fault_flag_used_once``
     - pipeline 5 and 7
   * - ``refill_during_lookup``
     - pipeline 1, 3 and 14, and the earlier pipeline model's refill race
   * - ``miss_under_miss_same_page``
     - the earlier pipeline model's waiting miss
   * - ``op_after_reset``
     - pipeline 4 and 9
