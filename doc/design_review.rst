Hulun-XMV design review
=======================

Before design work the plan of Hulun-XMV was reviewed against the requirements alone, by
reviewers who had no part in the plan. Concrete cases were worked through it step by step and
its budgets recomputed, and each fault below comes with the case that shows it. Rows R1 to R9
come from that review. The plan with those fixes was then reviewed a second time in the same
way, which gave rows S1 to S5. Every fix is in Hulun-XMV specification and Hulun-XMV interface.

The State column gives the result of each test or run as it stands. All twelve testbench runs,
among them every run named here, pass in ``make sim`` and in the sign-off bench check
(``signoff run signoff/xmv.toml --only lock,design,bench``), which passed 16 of 16 bench items.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 27 17 17

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - State
   * - R1
     - A 4 KB move with source offset 0x010 read two beats a cycle while the fabric returned
       eight lines interleaved beat by beat. Beats 0 and 4 of every line fall on bank 0, which
       full-rate reads left free half the time, so by cycle 17 five beats waited for a four-beat
       write skid. The fabric read data has no ready, so one beat was lost.
     - high
     - The window register keeps the last beat read, so a stream reads one new beat a cycle. A
       free bank is written from the three-entry write skid first, and once the skid is full
       every read waits. A read sees a beat only once it is written.
     - ``test=interleave``, with the assertion ``skid_never_overflows`` in ``xmv_line_buffer``
     - passes, with the assertion in the RTL
   * - R2
     - Operation A (512 bytes) missed on its second destination page, so its source fetches and
       first stores went ahead while the walker worked. Operation B read the frame that A's
       second page maps to, was compared only with A's known frames, fetched stale data, and
       stored it after A had written the frame.
     - high
     - Decisions are made in operation order, and the fetch pointer moves only past decided
       operations, so every older destination page is translated before a line is requested and
       the case cannot arise. The hold has no term that matches every line. The assertion
       ``older_destinations_known`` in ``xmv_fetch`` guards the order.
     - ``test=hold`` (this case, with the page walked slowly and with it faulting), and the same
       case in the message model
     - ``test=hold`` passes
   * - R3
     - A register write in the first ``hclk`` cycle after ``hresetn`` rose was lost. With ``hresetn``
       through a two-flop synchronizer the slave was still in reset, missed the address phase,
       and later answered OKAY. ``hreadyout`` also reset to 0, which AHB-Lite forbids.
     - high
     - ``hresetn`` is released synchronously to ``hclk`` and used directly as the slave's
       synchronous reset. ``hreadyout`` resets to 1.
     - ``test=ahb``, a write and its read-back in the first ``hclk`` cycle after ``hresetn``. The
       testbench checks ``hreadyout`` 1, ``hresp`` OKAY and ``hrdata`` 0 in every ``hclk`` cycle
       while ``hresetn`` is low.
     - passes
   * - R4
     - Counting the registered ``st_ready`` and ``op_ready``, an aligned 256-byte move held its queue
       entry 63 to 64 cycles against the 64 that 8 entries allow at one move per 8 cycles, and
       65 if the fabric's 40 cycles start when it takes the request.
     - high
     - The entry is freed one edge after the last beat is presented at ``st_*``. The line of
       that beat stays in the store port for the line hold and the completion record waits in
       the completion unit until acceptance, and ``op_ready`` is registered from the next-state
       free count. The entry is now held 62 cycles.
     - ``FIGURE move256_cycles`` in ``test=workload``, with at most 8 operations outstanding
     - ``move256_cycles`` 8.000
   * - R5
     - Eight aligned 256-byte moves inside one 4 KB frame, each copying a different line, waited
       for each other because each source frame equalled the previous destination frame. They ran
       at about one move per 56 cycles.
     - medium
     - The hold compares 256-byte real lines with each older operation's destination line range
       on each of its pages, and with the lines of the store beats not yet accepted.
     - ``test=workload``, whose ``move256_cycles`` moves lie in one page
     - the moves run in one page at 8.000 cycles each
   * - R6
     - A 256-byte move with its source at offset 0x80 fetches two lines, 16 fabric beats, so it
       cannot run faster than one per 16 cycles. A move of a line or less also costs 8 fabric
       beats, so above about 8 entries the queue depth no longer raises the short-move rate.
     - medium
     - None in the design, because a fetch is a whole line and each operation fetches its own
       lines. The specification states the fabric-bound rates, and the targets apply to
       line-aligned sources.
     - ``test=workload`` prints ``move256_unaligned_cycles`` and ``move32_cycles``
     - printed 16.000 and 8.000
   * - R7
     - Once entries were freed early, ``cpl_ready`` low for 30 cycles during 256-byte traffic left
       the fourth finished operation with no place for its completion.
     - medium
     - Four completion records, and an operation's last beat waits until a record is free.
     - ``test=cpl_stall``, ``cpl_ready`` held low for long stretches during sustained traffic
     - passes
   * - R8
     - A 12 um channel between facing buffer columns left 8 um of rows for about 525 um2 of write
       registers, hold buffers and read multiplexers (76% before the clock tree). With banks in
       columns, up to 1,024 bus bits had to cross one column on M6, the only horizontal signal
       layer over a macro.
     - medium
     - Columns are lanes, so each lane's write and read data stay in its own channel. Channels
       are about 20 um. Read buses leave through the strips north and south of the array, and
       the M6 tracks over each column are budgeted against the power straps.
     - First placement and global route, with the density and congestion maps of the buffer
       region in the congestion run record
     - Run on placement P5 (``make place``, then ``make maps``, which routes a copy globally).
       The two channels are 46.6% and 45.4% full, their mean usage is 53% horizontal and 71%
       vertical, and no gcell in the buffer region overflows. The global route's total overflow
       is 2, both in the strip south of column 2. The maps are in runs/maps and the figures in
       the congestion run record. The M6 tracks over each column were not counted against their
       budget.
   * - R9
     - The 35 um strip under the translation macros was to hold the queue, read registers, first
       crossbar stage, priority, walker port and AHB-Lite slave, about 63% before the tree and
       over 80% at ``QUEUE_DEPTH`` 12, while the east third held about 9%. The queue was also 86 um
       from its pins.
     - medium
     - The queue, fault priority and completion unit move to the north-east under their pins,
       and the AHB-Lite slave to the south-east.
     - The same placement run, with the density of each region in the congestion run record
     - Run on placement P5. The strip under the translation macros is 50.8% full and the east
       third 22.7%, with no overflowing gcell in either (runs/maps/regions.txt).
   * - S1
     - Software remaps page V from frame F1 to F2 while the core runs. The cached entry keeps
       hitting, so moves still use F1, and nothing can remove the entry short of a reset.
     - high
     - A PURGE control. It lowers ``op_ready``, drains the engine, sweeps both caches and sets
       ``purge_done``.
     - ``test=purge``, a remap in mid-traffic followed by PURGE, PURGE while busy, PURGE during
       the sweep after reset and PURGE while halted
     - passes
   * - S2
     - Operation A copies X to Y and faults. The younger operation B copies Z to X and still
       runs, so when software reissues A it copies Z's data to Y.
     - high
     - After an exception every younger operation completes with status 8 (not executed) until
       RESUME takes effect.
     - ``test=halt``, and the status codes in ``test=exceptions``
     - both pass
   * - S3
     - An older move waits for its walk while younger moves take all 32 line slots. The older move
       can get no slot, and the younger ones cannot store before it, so the engine deadlocks.
     - high
     - Line slots are allocated strictly in operation order.
     - ``test=slots``, an older move on a slow walk followed by many younger moves
     - passes
   * - S4
     - ``hresetn`` is asserted between ``hclk`` edges during a register write. At that edge some slave
       flops take the reset and others do not, so the ``clk`` side can see the request still high
       with a reset address, and writes the wrong register.
     - high
     - The handshake's address, data and direction flops have no reset. They load only while the
       request is low, at least one ``hclk`` cycle before it rises, so they hold while it is high.
       A request starts only when the synchronized acknowledge is low.
     - ``test=resets`` asserts ``hresetn`` between edges at eight phases while a write waits for
       the ``clk`` domain, then writes again in the first cycle after the release and checks that
       the register holds the new value, also 60 cycles later. Simulation cannot show a partial
       reset, and ``xmv_ahb_slave`` has no assertion that the fields hold while the request is
       high, so the row rests on the design of those flops and on this test.
     - passes
   * - S5
     - A 512-byte move whose second source page maps onto its own destination. The overlap rule
       promised a defined result for this layout, but the data stored depends on whether the
       second source page missed (fetched after the first stores) or hit (fetched before).
     - medium
     - The rule is stated by operation offset. A destination byte is unpredictable where its
       source byte is a real byte that the same operation stores at a lower offset.
     - ``test=overlap``, overlaps in both directions and this case with a hit and with a miss
     - passes

The first review also recomputed, and held, the pin total (1,225) and its split by edge,
the macro areas against the LEF, the core of about 303 by 121 um at 46%, the translation word
(102 of 128 bits), the bank mapping of adjacent beats, the issue and beat paths (7 cycles
each), the SRAM read timing with its derate, the port budgets inside the block, the exception
ranking and partial-completion fields, the sweep after ``rst_n``, walker ordering, the IR drop
with an M8 and M9 mesh, and the scan plan. As built, the beat path is one stage shorter, with
the merge in the cycle that loads ``st_*`` (Hulun-XMV specification, Pipelines), and the core of
the first floorplan is 325.620 by 130.140 um (Hulun-XMV specification, Sizes and margins).


Protocol model findings
-----------------------

The models found no counterexample against the design as built (``make model``, all three
checks pass). Each row below is a rule whose breach the models showed to fail, with the case
file that replays it in the testbench (``test=hold`` reads the cases in tests/cases). The models'
sizes, run times and decisions are in Hulun-XMV protocol models.

.. list-table::
   :header-rows: 1
   :widths: 34 10 34 22

   * - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - A younger operation fetches a line of an older operation's destination page before that
       page is translated, and is later not executed.
     - high
     - Misses block in operation order, decisions are taken in order, and the fetch pointer
       passes only decided operations (review finding R2).
     - ``line_hold_untranslated_page``, ``halt_after_late_fault``
   * - Younger operations take every slot ahead of an older one waiting on its walk.
     - high
     - Slots are taken in operation order and decisions in order, so a younger operation can
       be at most one slot ahead (second review case S3).
     - ``slot_starvation``, ``test=slots``
   * - A cut operation frees a slot before all eight beats of its line have arrived, and a late
       beat lands in a free or reused slot.
     - high
     - A slot is released only after its eighth beat has arrived.
     - ``slot_release_after_cut``
   * - A walk started after an exception leaves a fault answer unused, or brings back a
       translation from before a purge sweep.
     - medium
     - No walk starts for an operation younger than an exception.
     - ``no_walk_after_exception``, ``purge_after_halt``, ``purge_after_remap``,
       ``fault_flag_used_once``
   * - Lines beyond line 0 are fetched before the operation is decided, so lines past a cut are
       fetched.
     - medium
     - Only line 0 may go before the decision.
     - ``fetch_waits_for_lower_pages``
   * - A lower-ranked fault is reported while a higher-ranked page is still being walked.
     - medium
     - The decision waits for every walk of the operation.
     - ``exception_rank_late_walk``
   * - A refill takes its way from LRU bits that a hit is still updating.
     - low
     - This holds because at least four edges pass from a miss to its refill. The RTL assertion
       ``lru_settled_before_refill`` guards it.
     - ``refill_during_lookup``, ``miss_under_miss_same_page``
   * - An operation accepted during the sweep after reset, or a fetch of a line with a store
       still pending, breaks order.
     - low
     - ``op_ready`` stays low during the sweep, which clears both ways of every set, and the
       line hold covers pending stores.
     - ``op_after_reset``, with both ways of one set in each unit filled before the reset, and
       ``line_hold_store_pending``


Findings on R5
--------------

R5's records, scripts and pictures were then read as a whole, and six findings came of it.
Rows F1 to F6 give them with the run that tests each. R6 is the block built again from the
floorplan with the fixes, and R7, release 1.0, the block built by ``make signoff`` from an empty
build folder with the third attempt at the clock slew. Their whole sign-off runs are in the
sign-off run record.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 27 17 17

   * - Case
     - Finding
     - Severity
     - Fix, or reason for none
     - Test or run
     - State
   * - F1
     - Setup missed by 3.3 ps at SS on two queue endpoints. The operand select reached 198 loads
       through a synthesis buffer chain up to ten deep, and the global route repaired setup
       with no margin.
     - high
     - Synthesis buffer trees deeper than four levels are rebuilt at placement, the tree and
       global-route repair keep 15 ps of setup margin, and the ECO stage repairs what is left
       at extracted parasitics.
     - R6 and R7 (Setup closure run record), sign-off slack
     - Closed. R7 meets setup in both modes at every corner, +5.4 ps at SS in ``func``, with
       no setup repair in the ECO stage (R6: +8.8 ps after two Vt swaps).
   * - F2
     - Clock slew 81.2 ps at TT on leaves that carry SRAM clock pins and on long gated leaves,
       and port registers up to 56.7 ps from the mean arrival at SS.
     - high
     - One SRAM per leaf, clock drivers moved to their sinks, sized up or split until the
       estimated slew meets 60 ps at SS, and the port registers balanced to 35 ps of the mean.
     - R6 and R7 (Clock tree runs, Clock slew and port skew for R6, Third attempt at the clock
       slew), sign-off clocks
     - Closed. R7: clock slew 49.7 ps at TT on the register clock pins, after every leaf driver
       of the gated trees moved to its registers; port registers within 39.1 ps of the mean.
       One SRAM clock pin reads 60.5 ps at TT, which sign-off does not judge, and stays listed
       as a weakness.
   * - F3
     - VSS dropped 3.36% against 2.51% on VDD. M7 had one strap of each rail every 21.6 um,
       so some macro columns had only one rail's strap over them.
     - high
     - M7 straps every 10.8 um, and the chip's feed straps above M9 as the sources, the same
       for both rails.
     - R6 and R7 (Static IR drop run record), sign-off ir
     - Closed. R7 drops 1.50% on VDD and 1.17% on VSS (R6: 1.48% and 1.17%).
   * - F4
     - The flow had no ECO stage on the routed block.
     - medium
     - flow/eco.tcl, run by ``make eco`` and ``make signoff``.
     - R6 and R7 (ECO stage run record)
     - Closed. On R7 the stage mended its one slew miss by a Vt swap that keeps the wires,
       needed no detailed route, and left no net without wires. R7's first ECO stage, which
       added cells, stalled at 764 violations in the router. Since R11 the stage routes with
       the clock nets' rules at the layers' spacing and keeps the other clock wires aside, and
       on R11 it split three clock leaves and routed the 19 nets that changed with no violation
       (revision 4 run record).
   * - F5
     - The pending row for the size check's ``cells`` setting listed no miss.
     - low
     - The row is removed, and the specification explains the setting.
     - ``signoff/pending``
     - done
   * - F6
     - Listed weaknesses of the bench: the fetch unit's ``!line_first`` survivor, the one-way
       preload of ``op_after_reset``, and the seed-2 survivors.
     - medium
     - A proof for the fetch unit and for the ``entry_pass`` mutant, a two-way preload, and a
       directed case for the skid mutant. The ``ce`` survivor stays listed, since the interface
       leaves unmasked store bytes undefined.
     - ``make fetch-proof``, ``make sim``, sign-off mutants (the bench run record)
     - done, with the gaps listed in the bench run record


Review of the revision 2 ECO plan
---------------------------------

Revision 2 changes the ID register's revision field as an ECO on release 1.0's routed database
(Hulun-XMV specification, Layout revisions). Its plan was reviewed in the same way
before the ECO was built, and rows E1 to E5 give the findings. R8 is the ECO built on R7's
final database, and its record is the revision 2 ECO run record.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 27 17 17

   * - Case
     - Finding
     - Severity
     - Fix, or reason for none
     - Test or run
     - State
   * - E1
     - Legalization with every start cell fixed finds no free site, because R7's final database
       holds 595,741 filler cells and the frozen ECO stage locks them with the other cells.
     - high
     - The ECO script removes the filler cells before it places the new cells, and puts them
       back after the route under their own names, except where a new cell stands. Only then
       does the filler placement fill the gaps.
     - R8 (revision 2 ECO run record, legalization lines), the ``[frozen]`` trial on R8
     - Closed. R8 removed 595,741 filler cells, placed the three cells with at most 0.7 um of
       legalization, put 595,731 back under their names and placed one new one. ``frozen``
       found 0 placement changes.
   * - E2
     - The ECO's detailed route reroutes the whole block. R6 and R7 stood at 475 and 764
       violations after 37 and 40 minutes, with 33 to 37 GB.
     - high
     - The cause was found first. Read back from the database, the clock nets' non-default
       rule is checked against their unchanged wires, which break it at 583 places on R7's
       block without any change, and the router then works on those places over the whole
       block without clearing them. The ECO script takes the rule off for its route and puts
       it back, and no clock wire changes. ``nets_rerouted`` is reported as measured, and the
       slacks are tabled beside release 1.0's.
     - R8 (revision 2 ECO run record: the router's lines before and after, the rerouted nets,
       time and memory)
     - Closed for what the route changes: R8 routed the seven nets with no violation at a peak of
       19 GB (18 minutes on a quiet machine, 30 beside two sign-off runs), and no other wire
       changed. Each router iteration still passes over every window of the block, which stays
       listed.
   * - E3
     - Sizing the leaf driver of the SRAM clock pin at 60.5 ps moves the clock of the tightest
       macro paths, and a driver of its own eats the macro's input hold at FF.
     - high
     - The clock change is left out of the ECO. The pin stays a listed weakness, beside the
       macro's own Liberty limit on it (227 ps).
     - none
     - open weakness, listed in the README and the clock tree run record
   * - E4
     - A start rebuilt from the release commit's files fails in a shallow clone, and a shared
       build folder would turn a new synthesis into a new layout.
     - high
     - The frozen design stays in the tree unchanged. The RTL and bench changes are patches in
       ``eco/rev2/`` applied to a copy in ``build/rev2``, and the ECO has its own script, build
       folder and sign-off configuration ``eco/rev2/xmv_rev2.toml``.
     - one ``make signoff`` from an empty build folder on one commit, signing off both
       configurations
     - Closed with run R9: one ``make signoff`` from an empty build folder on commit 7d74d83
       rebuilt release 1.0 and revision 2 and ended SIGNOFF PASS for ``xmv`` and ``xmv_rev2``,
       every own check of both passing, with R7's and R8's worst slacks to the digits shown.
   * - E5
     - The clock report falls back to placement estimates when its SPEF is missing.
     - medium
     - ``make clock-report`` and ``make clock-report-rev2`` take the SPEF of the sign-off run of
       the configuration that they judge as a prerequisite, and the run must have judged the
       database as it is now. ``flow/clock_report.tcl`` no longer estimates.
     - ``make clock-report-selftest`` (missing SPEF, and a sign-off run of other content)
     - Closed. The self-test fails on both bad inputs, and the reports of R7 and R8 read their
       own sign-off SPEF.

Review of the revision 3 plan
-----------------------------

Revision 3 puts spare cell islands into the block and makes the ID register's revision field
settable by wiring, as an all-layer ECO on revision 2's final database (Hulun-XMV
specification, Revision 3). Its plan was reviewed in the same way before the ECO was built.
The findings carry the plan review's own labels, S1 to S5, in this table of their own; the S
rows of the first table are the second review of the original plan. R10 is the revision 3 ECO
built on a rebuild of release 1.0 and revision 2 from an empty build folder, and its record is
the revision 3 ECO run record.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 27 17 17

   * - Case
     - Finding
     - Severity
     - Fix, or reason for none
     - Test or run
     - State
   * - S1
     - ``make signoff`` for three layouts cannot end within six hours by adding stages end to
       end (R9 took 5 h 23 min for two).
     - high
     - ``make signoff`` runs each layout's sign-off run and own checks as a side line beside
       the next layout's ECO, and revision 3's sign-off run last; ``make signoff-all`` runs the
       same one step after another. Content stamps go through a file of each make's own, so
       that makes side by side judge one stamp.
     - the stage times of R10 and its memory trial (a sign-off run beside an ECO route), and
       the release run of revision 3 with its stage times
     - Open. R10 measured the stages on this machine (release 1.0 and revision 2 from an empty
       folder in 59 minutes, revision 3's ECO in 11 minutes, its sign-off run in 14 minutes at
       8 jobs) and a peak of 39.6 GB with a sign-off run at 4 jobs beside the revision 3 route
       (that run's drc and lvs stopped at once for want of release 1.0's GDS, so the trial is
       short of their memory).
       The one ``make signoff`` from an empty build folder that signs off all three layouts
       has not been run.
   * - S2
     - Sign-off's drc judges a weighted draw of 93 of 462 windows per seed, so some 60 islands
       straddling window lines leave many windows unjudged.
     - high
     - Each island's cells stand inside one window of the fixed grid, 0.8 um or more from its
       edges (``eco/rev3/islands.tcl``). Twelve fixed seeds run outside ``make signoff``, and
       ``eco/rev3/drc_windows.py`` (revision 2's script, carried over) names the windows left
       unjudged.
     - the drc runs with seeds 1 to 12 on R10 and the window script's listing
     - Open. On R10d the twelve seeds each passed and judged 78 of the 93 windows that hold a
       new cell or wire; 15 windows, each holding one standard island, were judged by no seed
       and are named in the revision 3 ECO run record, DRC.
   * - S3
     - A plain, clock-tied spare flip-flop breaks full scan and the frozen clock-tree
       comparison, and a fix that takes the nearest clock leaf may clock it from the wrong tree.
     - high
     - The spare flop is an ``SDFHx1`` with clock, scan enable, scan input and D tied low. The
       floorplan and scan check accepts a tied ``spare_*`` flop outside the chains and fails a
       working one; the spare flops stand under ``except`` in ``eco/rev3/xmv_rev3.toml``; the
       specification says how a fix splices the flop into a chain of its own domain and
       clocks it.
     - the one-island trial of the sign-off checks (R10a), ``make check-floorplan-rev3`` and
       ``make check-floorplan-rev3-selftest`` (a spare flop clocked from a clock leaf)
     - Closed for the checks: on R10a ``equiv``, ``rtl``, ``lvs``, ``electrical``, ``gatesim``
       and ``frozen`` passed with the tied flop and the open-output spares, ``frozen`` counting
       the flop as one clock-tree change that ``except`` allows. On R10d the floorplan check
       passed 59 tied spare flops and its self-test failed one clocked from an ``hclk`` leaf;
       the scan flush passed all 17 chains with the tied flops on no chain.
   * - S4
     - One regular island grid cannot reach every cell within 30 um with these macro
       positions.
     - medium
     - The islands are found by query: each window of the drc grid is tried, and a greedy
       cover of the placed cells takes windows until every cell is within reach.
     - the spare reach check on R10, and its self-test with one island removed
     - Closed on R10d: 100 islands (59 standard, 41 fast); every one of 68,605 placed cells
       within 30 um of each kind, worst 28.0 um; the self-test fails with island ``i11`` taken
       out (766 cells beyond 30 um) and, on the placed block in CI, with ``i38`` taken out.
   * - S5
     - A spare 30 um away is far too slow for the block's tightest 1.0 GHz paths.
     - medium
     - The specification derives the cost (``eco/rev3/spare_cost.py``: 87.0 ps for an LVT
       NAND2x1 at 30 um, 42.1 ps for an SLVT NAND2x2 at 20 um). The ECO adds fast islands (SLVT,
       drive 2) within 20 um of the risk regions' cells whose slack at SS lies between those
       two costs, and the reach check tables each island's served slack.
     - the reach check's report on R10
     - Closed as derived and tabled: on R10d 42 of 59 standard and 39 of 41 fast islands serve
       a cell below 87 ps (runs/spare_reach_rev3.txt); 271 cells of the risk regions lie below
       42 ps, where no spare can serve a fix.
