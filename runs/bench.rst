Bench on the full RTL
=====================

The bench was first written against a serial stand-in of the engine and then run on the
full RTL. All twelve runs failed, and three causes came out.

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
``+verilator+rand+reset+2`` at seeds 7 and 11). test=purge showed that a PURGE written during
the sweep after reset was dropped; it now waits for the sweep and runs its own.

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
earlier draw (``'!line_first'`` stuck at 1 in ``u_fetch.advance``) was judged unreachable by
reading the RTL and probing the condition in all runs and eight random seeds; the tool did
not prove it. A survivor of seed 2 (``ce`` stuck at 1 on one line-buffer macro) changes only
unmasked store bytes, which the interface leaves undefined, so no check was added for it.

``move32_cycles`` first read 8.226, 0.226 above the fabric bound. A cycle trace of
``test=workload`` showed no stall anywhere: ``fab_rd_valid`` was high in each of the 384 cycles
of the 32-byte section, the fetch unit never held a line, and operation k+8 was accepted exactly
64 cycles after operation k. Move k stores one beat taken from source beat k mod 8, so the
store beats, and the handshakes that follow them, come 9 cycles apart seven times and 1 cycle
apart once in every eight. The window from handshake 16 to 47 spans 31 gaps, 28 of 9 cycles and
3 of 1 (255 / 31 = 8.226). It now runs from handshake 15 to 47, four whole rounds, and gives
8.000 (``make sim TEST=workload``). The other two rates have even gaps, so their windows
stay.
