Revision 3 ECO
==============

Revision 3 puts spare cell islands into the block and wires the ID register's revision field
from two tie nets, set to 0x03 (Hulun-XMV specification, Revision 3), as an all-layer ECO on
revision 2's final database. The script is ``eco/rev3/eco.tcl`` (with ``eco/rev3/islands.tcl``)
up to the route and ``eco/rev3/finish.tcl`` from the filler cells on, run by ``make rev3`` at 14
threads.

R10 is this record's build folder: release 1.0 and revision 2 rebuilt from an empty build folder
by ``make build/rev2/results/final.odb`` on commit a984b3f (release 1.1's records), in a clean
clone, then revision 3's ECO run on that revision 2 by the commits named below. R10 is a
development build. It is not the one ``make signoff`` from an empty build folder on one commit
that release 1.2 needs; that run has not been made (Open items, below).

Stage times
-----------

From the logs of R10, on a quiet 15-core machine (``NUM_CORES`` 8, ``ROUTE_CORES`` 14):

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis, floorplan, placement
     - 3 min (16:50:57 to 16:53:58)
   * - clock trees and repair
     - 3.5 min
   * - global route with repair
     - 7 min
   * - detailed route of release 1.0
     - 34 min 36 s (peak 34.5 GB)
   * - release 1.0's ECO stage (extraction, repair, fill)
     - 2 min
   * - revision 2's ECO and finish
     - 6.5 min (route 5 min)
   * - release 1.0 and revision 2 from an empty folder, together
     - 59 min (16:50:57 to 17:49:50)
   * - revision 3's ECO, finish, GDS, timing check and picture (R10d)
     - 12 min 7 s (route 6 min 56 s, peak 20.5 GB)
   * - sign-off run of ``xmv_rev3`` at 8 jobs, beside three drc runs at 2 jobs
     - about 14 min
   * - sign-off's drc with one seed at 2 jobs, three side by side
     - 16.5 to 19 min each

Memory trial for the side lines of ``make signoff``: a sign-off run of ``xmv`` at 4 jobs beside
revision 3's ECO route (R10c) peaked at 39.6 GB in use on the machine (``free`` every 5 s,
20:11:28), against 48 GB. That run lacked release 1.0's GDS in this folder, so its drc and lvs
stopped at once and the trial left their memory out.

The netlist change
------------------

Revision 2's three gates (``eco_rev2_select``, ``eco_rev2_bit0``, ``eco_rev2_bit1``) are
removed, and the eight-bit selection takes their place in front of the registers
``ack_rdata[7:0]``. Each edit first checks the connection that it expects:

.. list-table::
   :header-rows: 1

   * - Cell
     - Kind
     - Connections
   * - ``eco_rev3_word0``
     - NOR2x1, LVT
     - A ``_16303_``, B ``_16292_`` (the decodes of register word 0), Y ``eco_rev3_word0_y``
   * - ``eco_rev3_other``
     - OR2x2, LVT
     - A ``_16303_``, B ``_16292_``, Y ``eco_rev3_other_y``
   * - ``eco_rev3_bit0`` to ``eco_rev3_bit7``
     - AO22x1, LVT
     - A1 ``eco_rev3_word0_y``, A2 ``revision_one`` (bits 0 and 1) or ``revision_zero`` (bits 2
       to 7), B1 ``eco_rev3_other_y``, B2 the bit's read data (``_13623_`` to ``_13616_``), Y
       into the bit's hold buffer (``hold9023``, ``hold8618``, ``hold8415``, ``hold8613``,
       ``hold9487``, ``hold8292``, ``hold8056``) or, for bit 3, which has none, into
       ``ack_rdata[3]_reg/D``
   * - ``eco_rev3_tie_one``, ``eco_rev3_tie_zero``
     - TIEHIx1, TIELOx1, LVT
     - drive ``revision_one`` and ``revision_zero``

The twelve cells stand at x 273 to 278 um, y 28 to 34 um, beside the register file, legalized
with every start cell locked. In the first trial the select nets bore their cells' names, which
the Verilog netlist cannot hold: ``equiv``, ``rtl``, ``gatesim`` and ``frozen`` stopped reading
it (commit 4a3951e renamed the nets).

One-island trial (R10a)
-----------------------

Commit 4a3951e with ``REV3_ISLANDS=1``: the revision field and one island, ``i00`` in window
17,2 (14 cells at 174.15, 23.03 um), on R10's revision 2. The ECO took 8 min 20 s, routed 23
nets in 5 min 13 s at a peak of 20.1 GB, and ended with 0 violations. Each check ran on its own
(``signoff run signoff/xmv_rev3.toml --only CHECK --out build/exp/trial_CHECK -j 2``):

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - What it did with the open-output spares and the tied flip-flop
   * - ``equiv``
     - PASS, 6 of 6 (27 s)
     - proved the netlist against the patched synthesis; the spares drive nothing and the tied
       flop is no register of the RTL, and no setting was needed
   * - ``rtl``
     - PASS, 6 of 6 (104 s)
     - the same against the patched RTL
   * - ``lvs``
     - PASS, 7 of 7 (106 s)
     - traced the spares' pins and tie wiring in the GDS to the database's nets; open outputs
       are no fault
   * - ``electrical``
     - PASS, 13 of 13 (290 s)
     - the tie nets stay within slew and capacitance; "neither Liberty nor the SDC limits
       fanout", so the fanout of a tie cell (up to 25 pins) is not judged
   * - ``gatesim``
     - PASS, 24 of 24 (206 s)
     - ran the patched bench, which reads 0x584D5603, on the final netlist with the tied flop
   * - ``frozen``
     - PASS, 6 of 6 (105 s)
     - ``cells_added`` 26, ``cells_removed`` 3, ``cells_resized`` 0, ``cells_moved`` 0,
       ``nets_rerouted`` 38; "placement: frozen.except allows 3 changes" (revision 2's gates)
       and "clock_tree: frozen.except allows 1 changes" (the tied flop, counted as a sink)

No check rejected a spare, so no setting or pending row was needed. The trial also showed the
router changing the wires of 12 nets that the ECO did not touch (7 beside the revision field,
5 beside the island), which ``nets_rerouted`` counts: 10 of the script's own nets plus 13 new,
3 removed and those 12.

The islands
-----------

``eco/rev3/islands.tcl`` tries an island in each of the 462 windows of sign-off's drc grid
(33 by 14 windows of 9.967 by 9.489 um), in the free sites nearest the window's centre at least
0.8 um inside it, and a greedy cover takes windows until every placed standard cell lies within
30 um less the island's spread and 2.5 um of an island's centre. R10b (commit 4a3951e, all
islands) placed 57 standard and 35 fast islands. Its route moved 200 neighbour nets, and its
sign-off run failed ``routing`` on one place: the tie net of island ``i15`` at M2 spacing from a
clock net's wire that the ECO puts back after its route (``rules/Lef58EolKeepOut/M2`` and
``rules/Metal_Spacing/M2`` at 94.707, 70.821 um).

Commit b4215b4 therefore reads the start's wires (``eco/rev3/route_map.py`` from revision 2's
final DEF) and tries each window first clear of every other net's M2 wire, and in any case
0.3 um off the clock nets' M2 and M3 wires; the cover takes clear windows while any reaches a
new cell. R10c, on that commit, stopped after its route on a check of the clock wires that
could not work (the router writes all 150 clock nets back with other marks), which commit
ef3fd92 took out. R10d, on commit ef3fd92, is the layout of this record:

- 59 standard islands (13 spares and a tie cell each) and 41 fast islands (10 SLVT spares and a
  tie cell each), 1,277 spare and tie cells; the standard islands fitted clear of other nets'
  M2 wires in 181 of the 313 windows where they fitted at all.
- Fast islands cover the 1,388 cells of the risk regions whose setup slack at SS lay between
  42 and 87 ps at revision 2's extracted parasitics; 271 such cells lay below 42 ps, which no
  spare can serve (specification, Revision 3, Cost of a spare fix). The regions, found by query:
  operation queue and fault priority x 224.6 to 265.9, y 28.1 to 99.1 um (the middle 90% of the
  ``u_op_queue`` registers, grown by 5 um); store port x 23.9 to 187.9, y -1.1 to 47.3 um (the
  same for ``u_store_port``); translation channels and strip x 123.0 to 221.9 um, the core's
  height.
- 122 nets routed (tie nets, the revision field's nets and the read data nets), 0 violations
  after the route's iterations; 85 other nets moved by the router as neighbours
  (``python3 eco/rev3/wire_changes.py build/rev2/results/final.def build/rev3/results/final.def
  build/rev3/rerouted_nets.txt``), down from 200 in R10b.
- 4,905 of the start's filler cells gave way to new cells; the rest came back under their names.

Spare reach
-----------

``make reach`` on R10d with the SPEF of its sign-off run::

   reach: pass, 68605 cells within 30 um of every spare kind, worst 28.0 um to sdfh; 59 standard and 41 fast islands; slacks from build/signoff/xmv_rev3/parasitics/SS.spef

The table of ``build/rev3/reach/reach.rpt`` gives each island's served cells and worst served
setup slack at SS. Of the 59 standard islands, 42 serve a cell below the 87.0 ps of an LVT fix at
30 um and 16 a cell below 42 ps; of the 41 fast islands, 39 serve a cell below 87 ps and 27 one
below 42 ps. Those islands serve such cells only by fixes that first win slack back elsewhere on
the path. The self-test on the placed block (``make reach-selftest-placed``, also in CI) fails
with island ``i38`` taken out (1,157 cells beyond 30 um, worst 39.6 um) and on 11 damaged inputs.

Sign-off of R10d
----------------

``signoff run signoff/xmv_rev3.toml -j 8`` on R10d, beside three drc runs::

   SIGNOFF FAIL xmv_rev3 (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels

``record`` failed only because runs/signoff.csv had no row for ``xmv_rev3`` before a run with
``--record``. The same configuration with ``--record -j 6`` on the same database, and then the
release run into a folder of its own, ended::

   signoff run signoff/xmv_rev3.toml --record -j 6
   SIGNOFF PASS xmv_rev3: 30 passed; not applicable: antenna, rebuilt, levels, record

   signoff run signoff/xmv_rev3.toml --release --out build/signoff/release_rev3 -j 6
   SIGNOFF PASS xmv_rev3: 31 passed; not applicable: antenna, rebuilt, levels

runs/signoff.csv holds the recorded figures. These verdicts are of the development build R10d;
they do not make a release (Open items). ``frozen`` measured ``cells_added`` 1,289, ``cells_removed`` 3, ``cells_resized``
0, ``cells_moved`` 0 and ``nets_rerouted`` 209. Power was 130.1 mW at TT (revision 2: 130.0 mW in
R8 and in this build's run of ``xmv``), IR drop 1.50% on VDD and 1.17% on VSS. Leakage alone was
not read out.

Worst slack of each mode and corner (ps): R7 and R8 from the sign-off record, R10d's
``xmv_rev3``:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup R7
     - Setup R8
     - Setup R10d
     - Hold R7
     - Hold R8
     - Hold R10d
   * - func
     - SS
     - +5.4
     - +5.4
     - +5.4 (5.363)
     - +22.9
     - +22.3
     - +20.3
   * - func
     - TT
     - +108.5
     - +109.9
     - +114.3
     - +20.1
     - +18.6
     - +20.0
   * - func
     - FF
     - +156.4
     - +156.4
     - +157.6
     - +12.6
     - +12.6
     - +12.1
   * - shift
     - SS
     - +423.9
     - +423.6
     - +395.1
     - +22.9
     - +22.3
     - +20.3
   * - shift
     - TT
     - +583.4
     - +582.0
     - +578.8
     - +20.1
     - +18.6
     - +20.0
   * - shift
     - FF
     - +673.2
     - +673.2
     - +672.7
     - +12.6
     - +12.6
     - +12.1

The setup paths of ``shift`` at SS and TT now end in the revision field (``req_addr[10]_reg`` to
``ack_rdata[6]_reg`` at SS, +395.1 ps), a change inside the field. The others end where R7's
and R8's do and moved by up to 2 ps (hold at SS, ``op_len[6]`` to
``u_op_queue.entry_len[97]_reg``, +22.3 to +20.3 ps). Those moves were not traced: the 85 nets
that the router moved are candidates, and so is sign-off's port-budget reference pin, as in
revision 2; the registers' clock arrivals of the two layouts were not compared.

Clock report of R10d from its sign-off SPEF (``make clock-report-rev3``): port-register spread
39.1, 33.2 and 31.3 ps at SS, TT and FF (revision 2: 39.1, 33.3 and 31.4), mean ``clk``
arrival 282.2 ps at TT.

DRC
---

The sign-off run's default seed judged 93 of the 462 windows, and its markers lie in the 17
stock rules of R7 (``python3 flow/drc_classes.py build/signoff/xmv_rev3 --name R10d``; R7's
column from the record of the DRC marker classes). The counts rose in five kit-cell and via
rules, with spare cells in the judged windows (one ``M1.S.2`` and one ``LIG.S.4-5`` marker
stand in each ``SDFHx1``); the cause of each new marker was not traced.

.. list-table::
   :header-rows: 1

   * - Rule
     - R7
     - R10d
   * - ``V7.M8.AUX.2``
     - 35,140
     - 35,140
   * - ``V4.M5.AUX.2``
     - 11,026
     - 11,026
   * - ``V6.M7.AUX.2``
     - 8,870
     - 8,870
   * - ``V2.M3.AUX.2``
     - 5,134
     - 5,134
   * - ``M1.S.2``
     - 4,923
     - 4,939
   * - ``LIG.S.4-5``
     - 4,756
     - 4,770
   * - ``V5.M6.AUX.2``
     - 4,236
     - 4,260
   * - ``M4.S.5``
     - 2,155
     - 2,153
   * - ``V1.S.4``
     - 941
     - 950
   * - ``LIG.LISD.S.7``
     - 28
     - 132
   * - ``M5.S.5``
     - 124
     - 128
   * - ``M1.S.6``
     - 121
     - 121
   * - ``V0.S.1``
     - 30
     - 56
   * - ``GATE.S.1``
     - 22
     - 22
   * - ``M4.S.3``
     - 18
     - 18
   * - ``M4.S.4``
     - 8
     - 8
   * - ``GATE.ACTIVE.S.4``
     - 7
     - 7
   * - stock classes
     - 77,539
     - 77,734

``make drc-seeds-rev3 REV3_DRC_JOBS=2`` ran seeds 1 to 12 on R10d, three at a time, beside the
sign-off runs, 16 to 18 minutes each; every one ended ``PASS  drc  3 of 3 items passed``.
``make drc-windows-rev3`` (``eco/rev3/drc_windows.py``, revision 2's window script carried
over) found 93 windows that hold a new cell or a rerouted wire, 78 of them judged by at least
one seed, and named the 15 that no seed judged::

   drc_windows: FAIL 15 of 93 ECO windows judged by no run: 0,5 0,6 0,10 0,11 4,12 12,13 19,12 20,0 24,0 29,0 30,9 30,13 31,10 32,1 32,6

Each of the 15 holds one standard island and its tie net and nothing else of the ECO; they lie
along the west edge (column 0), the north and south strips and the sparse east, where the draw,
weighted towards signal wire, seldom falls. Their DRC is not judged. (The first listing counted
an island's tie net among its cells, 15 for 14; the script now counts cells alone.)

Own checks of R10d
------------------

All passed: ``vt-mix-rev3`` (SLVT share 9.4% of 69,660 standard cells, including the fast
islands), ``check-withdrawn-rev3``, ``fourstate-rev3``, ``check-floorplan-rev3`` (17 chains, 0
flops outside them and 59 tied spare flops), ``check-floorplan-rev3-selftest`` (a spare flop
clocked from a leaf of ``hclk`` fails the chain check), ``scan-flush-rev3`` (17 chains, 1,293
shift cycles; 59 tied spare flops on no chain), ``eco-timing-rev3-selftest``, ``reach``,
``reach-selftest`` (fails with island ``i11`` taken out: 766 cells beyond 30 um, worst 36.0 um,
and on 11 damaged inputs) and ``clock-report-rev3``. The views of revision 3 and their check
were not run in R10. The
floorplan check and the scan flush first failed on R10d, since neither had been run on a final
database with spares: the first did not follow hold buffers along chains and clock paths, the
second counted the tied spares as scan flops on no chain (commit 9eb8340 fixed both; each
still fails a working flop outside a chain).

Open items
----------

- The one ``make signoff`` from an empty build folder on one commit that builds and signs off
  ``xmv``, ``xmv_rev2`` and ``xmv_rev3`` has not been run; release 1.2 is not signed off.
- The router moves neighbour nets that the ECO did not touch (85 in R10d), so the ECO's route
  is not limited to the new nets.
- Slack moves of up to 2 ps outside the revision field are not traced.
- Leakage of revision 3 beside revision 2's was not read out.
- 15 windows that hold a standard island were judged by none of the twelve drc seeds (DRC).
- The views of revision 3 (``make views``) and their check were not run.
- The side lines of ``make signoff`` have been tried only as the memory trial above.
