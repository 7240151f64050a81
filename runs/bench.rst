Bench on the full RTL
=====================

The bench was first written against a serial stand-in of the engine and then run on the
full RTL. All twelve runs failed, for three causes.

Inputs written from class methods (bench)
-----------------------------------------

The bench's partner models are methods of one class, so that Verilator compiles them once.
Verilator did not re-evaluate the design's combinational logic after those methods wrote the
design's inputs. In test=ahb at 28.45 ns the bench drove ``hsel`` = 1, ``htrans`` = 2'b10 and
``hready`` = 1, yet the slave's ``transfer`` was still 0 at the hclk edge at 30.46 ns, so the
address phase was taken one cycle late::

   BENCH FAIL test=ahb cycle=62: write and read-back after hresetn: responses 0 0, read 00000000
   BENCH FAIL test=ahb cycle=71: hreadyout 0 hresp 0 with no transfer in its data phase

The same staleness made the queue seem to capture the payload of the cycle after the
handshake. The class now writes a packed ``drive`` record that a module-level process copies
onto the pins in the same time step. With it, 11 of 12 runs passed on the RTL built without
assertions.

RTL assertions before reset, and PURGE during the reset sweep (RTL)
-------------------------------------------------------------------

Assertions written as ``rst || ...`` fired at the first edge, before the reset synchronizer
had asserted ``rst``. They now hold off until reset has been seen, with a guard that starts
at 0 so that random start values cannot arm it early (checked with
``+verilator+rand+reset+2`` at seeds 7 and 11). ``test=purge`` showed that a PURGE written
during the sweep after reset was dropped. It now waits for the sweep and runs its own.

Result
------

``make sim`` and ``signoff run signoff/xmv.toml --only lock,design,bench,mutants,coverage``
on commit 69f706f (out folder build/signoff/ci_check)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 20 s
   PASS  bench        16 of 16 items passed, 50 s
   PASS  coverage     3 of 3 items passed, 53 s
   PASS  mutants      2 of 2 items passed, 154 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Target
   * - bench_beat_latency_cycles
     - 8
     - at most 9
   * - bench_issue_latency_cycles
     - 8
     - at most 8
   * - bench_beats_per_cycle
     - 1.000
     - at least 1.0
   * - bench_move256_cycles
     - 8.000
     - at most 8.0
   * - bench_move256_unaligned_cycles
     - 16.000
     - fabric bound 16
   * - bench_move32_cycles
     - 8.000 (8.226 before the window fix below)
     - fabric bound 8
   * - lines_percent
     - 99.8
     - at least 90
   * - branches_percent
     - 98.8
     - at least 90
   * - mutants_percent, control_mutants_percent
     - 100, 100
     - at least 85, 70

The first mutant draw caught 25 of 30 (limit 26). The bench then gained length-0 moves under
completion stalls, slot-ring pressure with one-beat moves across line ends, a residency check
on walk requests, four space IDs with their own page tables per random run, a line-hold age
window, write-skid timing sweeps and exact LRU walk counts after a purge. One survivor of an
earlier draw (``!line_first`` stuck at 1 in ``u_fetch.advance``) and one of seed 2 (``ce`` stuck
at 1 on one line-buffer macro) are taken up under Survivors of other draws below.

``move32_cycles`` first read 8.226, 0.226 above the fabric bound. A cycle trace of
``test=workload`` showed no stall anywhere. ``fab_rd_valid`` was high in each of the 384 cycles
of the 32-byte section, the fetch unit never held a line, and operation k+8 was accepted
exactly 64 cycles after operation k. Move k stores one beat taken from source beat k mod 8, so
the store beats, and the handshakes that follow them, come 9 cycles apart seven times and 1
cycle apart once in every eight. The window from handshake 16 to 47 spans 31 gaps, 28 of 9
cycles and 3 of 1 (255 / 31 = 8.226). It now runs from handshake 15 to 47, four whole rounds,
and gives 8.000 (``make sim TEST=workload``). The other two rates have even gaps, so their
windows stay.

Survivors of other draws
------------------------

The fetch pointer's ``!line_first`` term
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fetch pointer moves on when ``present && op_decided && !line_valid && (!op_has_beats ||
(!line_first && line > op_last_line))``. The mutant drops the ``!line_first`` term, so it would
move the pointer past a decided operation whose first line has not been requested yet, if
``line > op_last_line`` held there. Reading the RTL and probing the condition in every run and
at eight random seeds had shown no such cycle, which is not a proof.

``make fetch-proof`` now proves it. The harness (``tb/xmv_fetch_proof.sv``) holds
``xmv_op_queue``, ``xmv_fault_priority`` and ``xmv_fetch`` as built, at ``QUEUE_DEPTH`` 8, and
asserts that the condition without the term equals the real one in every cycle after the
first. It assumes only the following.

* The start state is free and ``rst`` is high in the first cycle. Later resets are free.
* ``scan_en`` is low.
* ``src_walk_busy`` and ``dst_walk_busy`` behave as the walk state of ``xmv_xlate``, which is set
  in the cycle after a miss start and cleared after the refill, itself a free input.
* Every other input from the rest of the block is free: the operation pins, the translation
  results and faults, the sweep flags, the completion and store flags, ``slot_release`` and
  ``fab_req_ready``. The line hold (``u_fetch.conflict``) is cut to a free value, because it only
  delays a request.

The copies that the proof reads leave out the RTL's own assertions, because ``read_slang`` does
not take their ``$stable``. The result holds because, while ``line_first`` is set and no line is
valid, the line register follows the entry's first line one cycle behind, and a decided
entry's address does not change. The page-1 decision writes a last line no lower than the
first, because the bytes stored lie between 1 and 4096. Induction needs 29 invariants of the
queue, the lookup pipeline and the fetch unit besides the assertion, 197 assertions in all
once the loops over entries and stages are unrolled. With them, smtbmc with yices closes by
k-induction at depth 2::

   SBY [xmv_fetch_proof_prove] summary: engine_0 (smtbmc yices) returned pass for basecase
   SBY [xmv_fetch_proof_prove] summary: engine_0 (smtbmc yices) returned pass for induction
   SBY [xmv_fetch_proof_prove] summary: successful proof by k-induction.
   SBY [xmv_fetch_proof_cover] summary:   reached cover statement xmv_fetch_proof.decided_line0_waiting at xmv_fetch_proof.sv:405.7-406.84 step 11

The cover shows that the state in which only the term holds the pointer is reached, 11 cycles
after reset. The two tasks ran in 23 s. ``make fetch-proof-selftest`` gives the page-1 decision
a free last line and keeps only the main assertion, and bounded model checking then fails it
at step 11, as it must. Without the free last line the same check passes to depth 24. Before
the invariants were written, ``abc pdr`` on a first harness without them, and with the walk
flags free, ran 16 minutes to frame 14 without a verdict and was stopped.

The mutant changes nothing but this condition, so from the second cycle on it goes through
states that the design itself reaches after a reset, and no test that starts with a reset can
tell the two apart. The mutant is equivalent.

Both ways of a set at reset (``op_after_reset``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The case preloaded one page per translation unit, which the refill after the preload's
purge put into way 0, so a reset sweep that skipped way 0 showed and one that skipped way 1
did not. It now preloads two pages into one set of each unit (source set 0x01, destination
set 0x02), and the LRU bit sends the second refill to the other way. The testbench runs the
preload moves a second time and fails the case if a preloaded page is walked again, so both
entries are known to be held when the reset comes. After the reset both operations must walk
all four pages.

The mutants were copies of ``xmv_xlate`` built into the testbench with ``make sim-build
SIM_DIR=build/bench_fix/NAME/sim SIM_RTL=...`` and run as ``Vxmv_tb +test=hold
+case_list=LIST``, with a list that names only ``op_after_reset``.

.. list-table::
   :header-rows: 1

   * - RTL
     - Case as before (one way)
     - Case now (both ways)
   * - as built
     - passes
     - passes
   * - sweep writes way 0 only (``way1_we`` without ``sweep_active``)
     - passes
     - fails with 12 errors. Source 1 0x200 and destination 2 0x300 are not walked, and tag 11
       stores to line 0x94000, its stale frame, instead of 0x21000.
   * - sweep writes way 1 only (``way0_we`` without ``sweep_active``)
     - fails
     - fails with 12 errors. Source 1 0x100 and destination 2 0x200 are not walked, and tag 10
       stores to line 0x92000 instead of 0x20000.
   * - refill way stuck at 0 (``refill_way <= 1'b0``)
     - not run
     - fails in the preload, where each of the four pages is walked twice

The last row is the self-test of the second preload round. The new checks on preload lines
(at most two pages in a set, a page once, none in the set of the preload's scratch page) are
tested by ``make sim-case-selftest``, which passes only if the testbench refuses
``tests/cases/preload_faults.txt`` with all three reports.

Unmasked store bytes (seed 2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The survivor of seed 2 holds ``ce`` of ``u_line_buffer.u_bank1_lane1`` at 1, so that macro also
reads in cycles without a read request, and its output no longer holds the beat read last.
Hulun-XMV interface, Ports, East edge, gives ``st_data`` as beat data that is meaningful in the
masked bytes only, and Hulun-XMV interface, Store port, gives a value for the masked bytes
alone. The unmasked bytes therefore have no defined value, and no check may expect one, so the
survivor stays listed with that rule as its reason.

To check in simulation that the mutant changes only unmasked bytes, both designs ran all twelve
runs with a copy of the testbench that prints every accepted store beat. Of 20,542 accepted
beats, one beat in ``test=interleave`` differed, in 8 bytes whose mask bits were clear. No
masked byte differed anywhere, and every run passed on both designs.

Two beats for one bank in the write skid (seed 2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant holds the ``skid_wants[1][0]`` term of ``skid_first[1][1]`` at 0 (the draw names the
net ``skid_first[3]``), so entry 1 of the write skid counts as the first entry for bank 1 even
while entry 0 waits for the same bank. The lanes decode the macro controls from their own
copies of the skid state and still write entry 0. The central flags, however, drain both
entries, and the written flag is set for the OR of the two beats' words. One beat never
reaches its macro and is never marked as written, so a read of it waits for ever and its slot
is never released. The mutant can therefore be seen at the ports.

Entries 0 and 1 hold beats for one bank only when such beats arrive in consecutive cycles
while reads keep taking that bank. Before the case below was added, a copy of the line buffer
that prints this state showed it in the twelve runs for bank 3 alone, 11 times in
``test=interleave`` and twice in ``test=random +seed=1``, where the interleaved fabric returns
beat 7 of many lines in a row.

The new case ``skid_same_bank_beats`` brings it about for bank 1. An older 1024-byte move
waits behind ``st_ready`` low with its four lines present, while the fabric holds six more
lines after their beat 0. Once ``st_ready`` rises, the move reads one beat a cycle, so each bank
is read once in four cycles. Moving the six holds to beat 2 then lets beat 1 of each line in
on six consecutive cycles. Each of the six younger moves reads beat 1 of its own line, so a
lost beat stops it. The case sweeps the delay from the rise of ``st_ready`` to the burst from 0
to 7, which puts the burst on each read phase twice. The printing copy showed entries 0 and 1
waiting for bank 1 at delays 2, 3, 6 and 7.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``skid_same_bank_beats``
     - Twelve runs
   * - as built
     - passes at all eight delays
     - all pass
   * - mutant
     - fails at delay 2, because no completion of tag 7 is accepted within 50,000 cycles
     - ``test=hold`` fails, the other 11 pass

The case reaches the state through timing alone, and no check at the ports confirms that it
still does after a timing change. It covers bank 1, ``test=interleave`` reaches bank 3, and no
run reaches the state for banks 0 and 2, so a fault in their skid terms would not show.

The mutant was a copy of the RTL with ``skid_first[1][1] = skid_wants[1][1]``, built with
``make sim-build SIM_DIR=build/bench_fix2/mut93/sim SIM_RTL=...`` and run as ``Vxmv_tb
+test=hold +case_list=LIST`` with a list that names only the new case, and then in all twelve
runs.

A pass flag set by every decision (seed 2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant writes 1 into ``entry_pass[1]`` at every decision for entry 1, in place of
``entry_pass[1] || decision.pass``. Only the fetch unit reads the flag, in ``next_ok`` for the
first line of the operation at the fetch pointer. The two flags differ only after a page-0
decision that ends the operation (halted, a length error, a length of 0 or an exception at
offset 0), and that decision sets ``entry_decided`` and clears ``entry_has_beats`` at the same
edge. At the fetch pointer such an operation makes ``advance`` true in every cycle in which no
line is waiting, and ``advance`` comes before the branch that loads ``line_valid`` from
``next_ok``. No line ever waits for it, because ``line_valid`` is loaded only from a passing
decision. The flag is therefore never read while it differs.

``make fetch-proof`` now proves this as well, in the same harness and under the same
assumptions. The harness keeps a flag per entry that every decision sets and the entry's
completion record clears, as the mutant's ``entry_pass`` does. The assertion ``pass_unchanged``
states that in every cycle without ``advance`` and without a waiting line, ``next_ok`` formed
from these flags equals the real one. The flags stand for all entries at once, and since the
fetch select is one-hot, this also covers the mutant of any single entry. Induction needs one
more invariant, ``pass_differs_once_ended``, which states that each entry's flag equals
``entry_pass || (entry_decided && !entry_has_beats)``. Without it, induction at depth 2 fails on
``pass_unchanged`` and the proof is undecided. With it, the harness holds 206 assertions and
closes at depth 2::

   SBY [xmv_fetch_proof_prove] summary: engine_0 (smtbmc yices) returned pass for basecase
   SBY [xmv_fetch_proof_prove] summary: engine_0 (smtbmc yices) returned pass for induction
   SBY [xmv_fetch_proof_prove] summary: successful proof by k-induction.
   SBY [xmv_fetch_proof_cover] summary:   reached cover statement xmv_fetch_proof.ended_with_pass_flag at xmv_fetch_proof.sv:437.7-438.80 step 8
   SBY [xmv_fetch_proof_cover] summary:   reached cover statement xmv_fetch_proof.decided_line0_waiting at xmv_fetch_proof.sv:429.7-430.84 step 11

The new cover reaches an ended operation at the fetch pointer whose shadow flag alone is set, 8
cycles after reset. ``make fetch-proof-selftest`` has a second task, which makes the queue's
has-beats flags free so that an ended operation can hold the pointer, and keeps only
``pass_unchanged``. Bounded model checking then fails it at step 8, as it must. Proof and cover
ran in 25 s, the two self-tests in 5 s. A copy of the RTL with the mutant also passes all twelve
runs.

The sign-off's own proof gives the mutant about 20 s of CPU time and leaves no verdict in its
log, so the draw still counts the mutant as a survivor. By the proof above it is equivalent.

Runs of this change
~~~~~~~~~~~~~~~~~~~

``make sim SIM_DIR=build/bench_fix/sim`` passed all twelve runs with the figures unchanged,
and test=hold ran its 14 case files (30 case runs with the sweeps) in about 1 s.
``signoff run signoff/xmv.toml --only mutants,bench,coverage --out build/bench_fix/signoff -j 4``
gave::

   PASS  bench        16 of 16 items passed, 125 s
   PASS  coverage     3 of 3 items passed, 128 s
   PASS  mutants      2 of 2 items passed, 320 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Target
   * - bench_beat_latency_cycles, bench_issue_latency_cycles
     - 8, 8
     - at most 9, at most 8
   * - bench_beats_per_cycle
     - 1.000
     - at least 1.0
   * - bench_move256_cycles, bench_move256_unaligned_cycles, bench_move32_cycles
     - 8.000, 16.000, 8.000
     - at most 8.0, fabric bounds 16 and 8
   * - lines_percent, branches_percent
     - 99.8, 98.8
     - at least 90
   * - mutants_percent, control_mutants_percent
     - 100 (30 of 30), 100 (20 of 20)
     - at least 85, 70

The same check with ``--seed 2 --out build/bench_fix/seed2_after`` caught 29 of 30 and 18 of
20 in control logic (96.7% and 90%), as it did before this change, so its limits were met.
Besides the ``ce`` mutant it left two control mutants, ``skid_first[3]`` stuck at 0 in the write
skid's drain order of ``xmv_line_buffer`` and the term ``entry_pass[i] || decision.pass`` stuck
at 1 in ``xmv_op_queue``. Both are taken up above.

Runs for the two control survivors of seed 2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make sim SIM_DIR=build/bench_fix2/sim``
     - 12 of 12 runs pass with the figures unchanged. ``test=hold`` runs 15 case files (38 case
       runs with the sweeps) in 1.4 s.
   * - ``make fetch-proof SIM_DIR=build/bench_fix2/sim``
     - proof by k-induction at depth 2 and both covers reached, 25 s
   * - ``make fetch-proof-selftest SIM_DIR=build/bench_fix2/sim``
     - both tasks find their counterexample, at steps 11 and 8, 5 s
   * - ``signoff run signoff/xmv.toml --only mutants --seed 2 --out build/bench_fix2/signoff -j 4``
     - PASS in 389 s. 29 of 30 caught (96.7%, one more proved equivalent by the sign-off) and 19
       of 20 in control logic (95%). ``test=hold`` catches the ``skid_first[3]`` mutant. The
       ``ce`` mutant and the ``entry_pass`` mutant survive.
   * - ``signoff run signoff/xmv.toml --only bench,coverage,mutants --out
       build/bench_fix2/signoff_default -j 4``
     - PASS. Bench 16 of 16 items with the same six figures, 5.5 s of simulation for the twelve
       runs. Lines 99.8% and branches 98.8%. The default draw is caught in full, 30 of 30 and 20
       of 20 in control logic, in 341 s.

``make ci`` runs ``make fetch-proof``, ``make fetch-proof-selftest`` and ``make
sim-case-selftest`` as well.

Checks stricter than the interface
----------------------------------

Reading the interface against the bench found three checks that fail behaviour which the
Hulun-XMV interface allows. They stay as they are, and a design that took the freedom would be
reported wrongly by them.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Interface
   * - The walker model fails a second walk of a page that was refilled while no other page
       was refilled into its set (``tb/xmv_tb_partners.svh``).
     - Where requests meet: two operations that miss on one page get one or two walk requests,
       and a lookup racing a refill is order free.
   * - ``miss_under_miss_same_page`` and ``refill_during_lookup`` expect exactly one walk.
     - The same rows.
   * - ``op_after_reset`` requires ``op_ready`` no earlier than 258 cycles after ``rst_n`` is first
       sampled high, and the reset checker accepts 257 to 265.
     - Resets, rst_n: 256 to 264 cycles. The two count from edges one cycle apart.

The bench also holds a purge to start within 400 cycles after two PURGE writes, a figure that
the interface does not give.
