Sign-off runs
=============

The checks of ``signoff`` that read only a netlist were run early on the databases of the
clock-tree stage, from a scratch copy of signoff/xmv.toml in build/ whose ``files.odb`` named
that stage's database instead of the final one. These runs are no sign-off: they only show,
before routing, whether the tree stage keeps the logic and the crossings intact.

First reordered tree (C4, first attempt)
----------------------------------------

``signoff run --only gatesim,equiv,structure,crossings,rtl`` on the tree's database::

   FAIL  equiv        5 of 6 items passed, 180 s
           fail registers: 9 of 12575 registers' next states differ from the synthesised netlist:
           beat_data[200]_reg, beat_data[206]_reg, beat_data[214]_reg, beat_data[224]_reg,
           beat_data[232]_reg and 4 more
   FAIL  gatesim      12 of 24 items passed, 297 s
           fail final/test=workload: ... store beat 20001fe0 byte 29 is ec, expected ed

The bench passed on the synthesized netlist and failed on the tree's. The placed database
passed equiv (6 of 6), and so did the first run's tree (C3), so the fault lay in the scan
reorder: the old end of a chain reached its output buffer through a buffer that also drove
functional logic, and the reorder moved that buffer's input to the new last flop. Now only the
input of the buffer that drives ``scan_out[k]`` moves (commit 2f12ea7).

The same run also failed ``structure``, on an unread-input entry written as ``haddr[1:0]``
while the check names bits, and ``crossings``, whose entries used the RTL's hierarchical
register names (``u_ahb_slave.req``) where the flat netlist has ``req_reg``. Both entries were
rewritten from the check's own draft.

Reordered tree after the fix (C4)
---------------------------------

On the tree's database of the final attempt::

   PASS  structure    7 of 7 items passed, 30 s
   PASS  equiv        6 of 6 items passed, 40 s
   PASS  crossings    7 of 7 items passed, 62 s

   PASS  gatesim      24 of 24 items passed, 515 s
   PASS  rtl          6 of 6 items passed, 631 s

Whole run on R3
---------------

``make signoff`` ran ``signoff run signoff/xmv.toml --record -j 12`` on R3's routed database,
GDS and synthesized netlist, in both modes at SS, TT and FF, in 40 minutes. The pending list
was still the one written before routing, so every check that passed on a row of it failed
with ``nothing fails under the pending row ... remove the row``. These are not misses of the
design, and the rows were removed after the run. The verdict::

   SIGNOFF FAIL xmv (not signed off): 7 passed; failed: gatesim, equiv, rtl, structure,
   crossings, placement, macros, grid, antenna, power, drc, lvs, corners, parasitics, sdc,
   constrained, exceptions, record; open: routing, ir, slack, clocks, electrical

The checks that failed on the design itself, by class, with the tool's lines:

Timing (``slack``)::

   fail setup/func/SS: -0.049238 ns (at least 0), st_ready to st_data[119]_reg/D;
        260 of 26817 endpoints miss, by 5.632 ns in all
   fail hold/func/SS: -0.001966 ns (at least 0), scan_in[12] to entry_src_last_line[31]_reg/SI;
        1 of 26813 endpoints miss
   fail hold/func/FF: -0.007249 ns (at least 0), fab_rd_data[55] to
        u_line_buffer.fabric_data[55]_reg/D; 6 of 26813 endpoints miss, by 0.01942 ns in all

The shift mode gave the same hold misses, and its setup was met.

Electrical (``electrical``)::

   fail slew/func/SS: 47 pins over; worst _45205_/A 0.3656 ns (at most 0.32)

Clock tree (``clocks``)::

   fail slew/func/TT: 134.53 ps (at most 60), u_line_buffer.g_skid[2].data[32]_reg/CLK;
        62 of 12575 pins over

Power grid (``ir``)::

   fail drop/VDD: 10.668 % (at most 3), 74.7 mV at u_line_buffer.u_bank1_lane2.u_ram
   fail drop/VSS: 5.4569 % (at most 3), 38.2 mV at u_line_buffer.u_bank1_lane2.u_ram

Routing (``routing``)::

   fail rules/Metal_Spacing/M4: 12 in .../routing/violations.txt:
        inst:u_line_buffer.u_bank0_lane0.u_ram and u_line_buffer.u_bank1_lane0.rdata[0]
        at 26.806 44.856 um, ... and 9 more

Passed on the routed block: lock, size, design, bench, coverage, mutants, goals, and, apart from
their stale rows, gatesim (24 of 24 bench runs on the final netlist), equiv, rtl, structure,
crossings, placement, macros, grid, antenna (the kit has no antenna rules), power (129.5 mW),
drc (45,971 markers in the 15 rules that stock blocks also break, which are not judged),
lvs (metal and vias traced to the cells' pins, since ASAP7 has no LVS deck), corners,
parasitics, sdc, constrained and exceptions.

Worst path of each mode and corner (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ps)
     - Worst setup path
     - Hold (ps)
     - Worst hold path
   * - func
     - SS
     - -49.2
     - ``st_ready`` to ``st_data[119]_reg``
     - -2.0
     - ``scan_in[12]`` to ``entry_src_last_line[31]_reg``
   * - func
     - TT
     - +59.4
     - ``st_ready`` to ``st_data[119]_reg``
     - -2.5
     - ``scan_in[12]`` to ``entry_src_last_line[31]_reg``
   * - func
     - FF
     - +113.2
     - ``st_ready`` to ``st_data[152]_reg``
     - -7.2
     - ``fab_rd_data[55]`` to ``u_line_buffer.fabric_data[55]_reg``
   * - shift
     - SS
     - +436.1
     - ``rst_n`` to ``u_reset_sync.rst_n_first_reg``
     - -2.0
     - ``scan_in[12]`` to ``entry_src_last_line[31]_reg``
   * - shift
     - TT
     - +597.1
     - ``rst_n`` to ``u_reset_sync.rst_n_first_reg``
     - -2.5
     - ``scan_in[12]`` to ``entry_src_last_line[31]_reg``
   * - shift
     - FF
     - +686.8
     - ``rst_n`` to ``u_reset_sync.rst_n_first_reg``
     - -7.2
     - ``fab_rd_data[55]`` to ``u_line_buffer.fabric_data[55]_reg``

Causes:

* Setup. ``st_ready`` arrives 550 ps after the mean clock and selects the hold multiplexers of
  every ``st_data`` and ``st_mask`` bit in the same cycle, through three gates and a buffer
  tree of 334 loads. A slow-corner session of its own on R2's global route gives the same
  -73.3 ps as the flow's two-corner session, so the reference register of the port budgets is
  not the cause, as runs/route.rst first supposed. The path itself is too long for its
  budget, and the fix belongs in the store port. ``st_ready`` cannot be registered first,
  because a beat must transfer in the cycle that ``st_ready`` is high, so the gates between
  the pin and the hold multiplexers must go (R5).
* Hold. Ports with a minimum input delay of 0 reach registers near the pins, and the flow
  repaired hold at global-route estimates with a 10 ps margin, which the extracted wires
  used up.
* Slew. The flow's ``repair_design`` ran at global-route estimates with no slew margin.
* Clock slew. The skid buffer's lane-0 clock gates drive registers spread over up to 79 um,
  and the tree builder left their leaf nets long.
* IR drop. 129 mW on 0.044 mm2. The west half, around the 16 line-buffer macros, drops 50 to
  75 mV, and the east half 7 to 12 mV (``ir/VDD.voltage.csv`` in 25 by 22 um tiles). The
  M8 and M9 straps are 1.6 um wide at 0.4 ohm a square, and the M7 straps that join M6 to
  M8 stand 21.6 um apart.
* Routing. The twelve M4 spacing violations of runs/route.rst, at the joints of the stacked
  line-buffer macros.

The run's figures were recorded in runs/signoff.csv (setup -0.049238 ns, hold -0.007249 ns,
129.49 mW, 715,015 um of wire). The own checks of ``make signoff`` were stopped after the scan
flush, which passed on R3's netlist (17 chains, 512 bits each), and its self-test, because the
flow had gained the ECO stage in the meantime.

Whole runs on R5
----------------

R5 was built from an empty build folder one stage target at a time (the routing run record),
and ``make signoff`` then ran ``signoff run signoff/xmv.toml --record -j 12`` on it, in 33
minutes. The pending list still
held R3's rows, and the two that R5 fixed failed the run::

   FAIL  electrical   fail pending/*: nothing fails under the pending row xmv:electrical: remove the row
   FAIL  routing      fail pending/*: nothing fails under the pending row xmv:routing: remove the row
   SIGNOFF FAIL xmv (not signed off): 23 passed; failed: routing, electrical; open: ir, slack,
   clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make signoff`` then ran every own check, and all passed (scan flush through 17 chains in
1,293 shift cycles, four-state reset, Vt mix 9.7% SLVT, withdrawn macro, floorplan and chains,
clock report, each self-test failing on its bad input), so it ended with
``make signoff: failed: signoff-run`` for the verdict alone.

The pending list was then rewritten to R5's misses, and the whole run was made again with
``--record`` (below). A recorded run rewrites runs/signoff.csv with its own figures, so the
file holds the second R5 run's, and R3's stay in its history.

The second run, at 10 jobs into a folder of its own (``--out build/signoff_r5b``), took
36 minutes, gave the same figures, and ended::

   SIGNOFF OPEN xmv (not signed off): 25 passed; open: ir, slack, clocks; not applicable:
   frozen, antenna, rebuilt, levels, faults, record

What R5 still misses, with the tool's lines:

Timing (``slack``)::

   fail setup/func/SS: -0.003288 ns (at least 0), u_op_queue.seq_next_select[2]_reg/QN to
        u_op_queue.page1_dst_index[0]_reg/D; 2 of 26817 endpoints miss, by 0.006116 ns in all

Clock tree (``clocks``)::

   fail port_skew/func/SS/clk: 0.056691 ns (at most 0.05), st_data[126]_reg/CLK at 0.452,
        mean 0.3953; 61 of 2588 port registers over
   fail slew/func/TT: 81.167 ps (at most 60), u_line_buffer.head_slot[0]_reg/CLK;
        31 of 12575 pins over
   fail port_skew/func/TT/clk: 0.05149 ns (at most 0.05), st_data[126]_reg/CLK at 0.3374,
        mean 0.2859; 31 of 2588 port registers over

The shift mode gave the same clock slew.

Power grid (``ir``)::

   fail drop/VSS: 3.3594 % (at most 3), 23.5 mV at u_line_buffer.u_bank2_lane0.u_ram (18.458, 77.136)

VDD dropped 2.51% (17.6 mV), within its 3%.

Passed on R5, besides the checks that passed on R3: ``electrical`` (no pin over a slew,
capacitance or fanout limit), ``routing`` (no router violation; 736,020 um of signal wire),
hold in both modes at every corner, and setup at TT and FF. ``drc`` passed with 57,992
markers in the rules that stock blocks also break. Power is 130.3 mW at TT on the bench's
workload, 108.6 mW of it in the macros.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ps)
     - Worst setup path
     - Hold (ps)
     - Worst hold path
   * - func
     - SS
     - -3.3
     - ``u_op_queue.seq_next_select[2]_reg`` to ``u_op_queue.page1_dst_index[0]_reg``
     - +17.1
     - ``op_dst_addr[55]`` to ``u_op_queue.entry_dst_addr[375]_reg``
   * - func
     - TT
     - +90.0
     - ``st_data[124]_reg`` to ``st_data[124]``
     - +14.6
     - ``op_src_addr[28]`` to ``u_op_queue.entry_src_addr[156]_reg``
   * - func
     - FF
     - +123.9
     - ``st_data[124]_reg`` to ``st_data[124]``
     - +4.7
     - ``u_line_buffer.g_lane[1].entry_word[16]_reg`` to ``u_line_buffer.u_bank0_lane1.u_ram``
   * - shift
     - SS
     - +416.7
     - ``rst_n`` to ``u_reset_sync.rst_n_first_reg``
     - +17.1
     - as in func
   * - shift
     - TT
     - +577.3
     - as at SS
     - +14.6
     - as in func
   * - shift
     - FF
     - +669.5
     - as at SS
     - +4.7
     - as in func

Against R3, the ``st_ready`` paths went from -49.2 ps to +32.9 ps at SS (worst
``st_ready`` to ``st_data[78]_reg``), hold from -7.2 ps to +4.7 ps, the slew misses from 47
to none, VDD's drop from 10.67% to 2.51% and VSS's from 5.46% to 3.36%, and the twelve
routing violations to none.

Causes of what is left:

* Setup. ``u_op_queue.seq_next_select[2]_reg`` reaches about 70 loads through a chain of
  BUFx2 buffers, and the same registers feed the translation macros' address, which met by
  only 0.3 ps at global route. Setup repair ran at global-route estimates without a margin.
* Clock slew. The 31 pins over 60 ps sit on leaf nets of up to about 100 um under the tree
  builder's upper levels (``u_line_buffer.head_slot``, the line buffer's candidate registers)
  and under the translation unit's stage-3 gate, and on the leaves that carry the SRAM clock
  pins, which the flow hangs on the nearest register leaf without resizing its buffer. The
  skid buffer's lane-0 gates of R3 are down to 61 ps.
* Port skew. The ``st_*`` registers at the east edge are clocked up to 57 ps after the mean
  at SS, and the tree builder does not balance them against it.
* IR drop. The worst point lies in lane 0's column, 18.5 um from the west edge. The nearest
  VSS feeds stand at x = 6.08 um, west of the column, while VDD is fed over it at
  x = 16.88 um. This reading of the voltage map was not tested by a run.


Whole runs on R6
----------------

R6 (the routing run record) was judged whole by ``make signoff-run`` with an empty pending
list, at 14 jobs, twice. The first run read a final database that the ECO stage had written
after an extraction in the same session, which drops the router's patches, and it was stopped
once its LVS and DRC had failed. The second run, on the database of the ECO stage as it then
stood (commit 5c33d86), took 32 minutes and ended::

   SIGNOFF FAIL xmv (not signed off): 24 passed; failed: routing, lvs, parasitics, clocks; not
   applicable: frozen, antenna, rebuilt, levels, faults, record

Three of the failures are one fault of the ECO stage, four nets that it left without wires::

   fail routing opens: 4 of 70709 signal nets open: net1558 (_48142_/A1 on M1 at 80.487 8.520 um
        does not reach _48072_/B), net1559 ..., net1564 ..., net1563 ...
   fail parasitics SS: 4 of 70600 loaded nets have no or partial parasitics (unrouted or open?):
        net1563, net1559, net1558, net1564

The fourth is the clock slew of the gated skid leaves::

   fail slew/func/TT: 75.337 ps (at most 60), u_line_buffer.g_skid[2].data[20]_reg/CLK;
        17 of 12575 pins over

Passed on R6: setup and hold in both modes at every corner, port-register skew within
42.2 ps of the mean at every corner (R5: 56.7 ps), static IR drop, electrical rules, DRC,
the die-area goal (43,693 um2, at most 43,700) and every check that passed on R5. Since four
nets had no parasitics, the timing figures of paths through them are not final.

.. list-table::
   :header-rows: 1

   * - R6, sign-off
     - SS
     - TT
     - FF
   * - setup WNS, ``func`` (ps)
     - +8.8
     - +100.7
     - +145.5
   * - setup WNS, ``shift`` (ps)
     - +403.9
     - +573.8
     - +669.6
   * - hold WNS, both modes (ps)
     - +19.5
     - +16.8
     - +11.9

.. list-table::
   :header-rows: 1

   * - Class
     - R5
     - R6
   * - setup at SS, ``func``
     - -3.3 ps
     - +8.8 ps
   * - clock slew at TT
     - 81.2 ps, 31 pins over
     - 75.3 ps, 17 pins over
   * - port-register skew
     - 56.7 ps at SS
     - 42.2 ps
   * - static IR drop, VDD and VSS
     - 2.51% and 3.36%
     - 1.48% and 1.17%

The ECO stage read the skid leaves' clock pins at 80.1 ps at the slow corner, extracted, which
is only 1.06 times what sign-off reads at TT, where the placement estimates of the tree stage
had given 1.4. Its clock target of 84 ps at the slow corner rests on that ratio and missed them.

``make signoff``'s own checks that need no sign-off output were run on R6's final database:
the scan flush, the four-state reset, the Vt mix (9.1% SLVT), the withdrawn macro, the
floorplan and chains, the self-tests of these and of the clock report and the overflow check,
and ``make views``. All passed. The clock report, ``check-views`` and its self-test were not
run on R6.


Whole run on R7
---------------

R7 is the block built by ``make signoff`` from an empty build folder: commit d663611 from
synthesis to the detailed route, and commit 7469866 from the ECO stage on, which ``make
signoff`` rebuilt in the same folder once the ECO stage had changed (the routing run record,
R7). The pending list was empty. Sign-off ran at 12 jobs in 25 minutes and ended::

   SIGNOFF PASS xmv: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The checks that do not apply: nothing is frozen, the kit has no antenna rules, no view is
committed for ``rebuilt``, the block is flat for ``levels``, the configuration plants no
project fault, and ``record`` writes runs/signoff.csv in this run instead of comparing with it.

Worst path of each mode and corner (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``), setup
counting the output paths too:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ps)
     - Worst setup path
     - Hold (ps)
     - Worst hold path
   * - func
     - SS
     - +5.4
     - ``u_byte_xbar.coarse_info[12]_reg`` to ``beat_data[1]_reg``
     - +22.9
     - ``op_len[6]`` to ``u_op_queue.entry_len[97]_reg``
   * - func
     - TT
     - +108.5
     - ``st_data[178]_reg`` to the output ``st_data[178]`` (+114.4 between registers, ``st_ready``
       to ``st_data[181]_reg``)
     - +20.1
     - ``fab_rd_data[216]`` to ``u_line_buffer.fabric_data[216]_reg``
   * - func
     - FF
     - +156.4
     - ``st_data[178]_reg`` to the output ``st_data[178]`` (+158.1 between registers, ``st_ready``
       to ``st_data[181]_reg``)
     - +12.6
     - ``fab_rd_data[216]`` to ``u_line_buffer.fabric_data[216]_reg``
   * - shift
     - SS
     - +423.9
     - ``rst_reg`` to ``u_ahb_slave.u_core_reset_sync.first_stage_reg``
     - +22.9
     - ``op_len[6]`` to ``u_op_queue.entry_len[97]_reg``
   * - shift
     - TT
     - +583.4
     - ``rst_n`` to ``u_reset_sync.rst_n_first_reg``
     - +20.1
     - ``fab_rd_data[216]`` to ``u_line_buffer.fabric_data[216]_reg``
   * - shift
     - FF
     - +673.2
     - ``rst_n`` to ``u_reset_sync.rst_n_first_reg``
     - +12.6
     - ``fab_rd_data[216]`` to ``u_line_buffer.fabric_data[216]_reg``

The tool's lines of the classes that R5 and R6 missed::

   pass setup/func/SS: 0.005391 ns (at least 0), u_byte_xbar.coarse_info[12]_reg/QN to beat_data[1]_reg/D
   pass slew/func/TT: 49.683 ps (at most 60), u_line_buffer.fabric_data[163]_reg/CLK; 0 of 12575 pins over
   pass port_skew/func/SS/clk: 0.039145 ns (at most 0.05), ack_rdata[30]_reg/CLK at 0.4293, mean 0.3902
   pass port_skew/func/TT/clk: 0.033263 ns (at most 0.05), u_line_buffer.fabric_data[25]_reg/CLK at 0.3154, mean 0.2821
   pass port_skew/func/FF/clk: 0.031402 ns (at most 0.05), u_line_buffer.fabric_data[25]_reg/CLK at 0.2532, mean 0.2218
   pass drop/VDD: 1.5 % (at most 3), 10.5 mV at clkbuf_5_26__f_clk_regs (200.34, 116.91)
   pass drop/VSS: 1.171 % (at most 3), 8.2 mV at u_line_buffer.u_bank1_lane3.u_ram (112.634, 55.008)
   pass routing opens, lvs and parasitics: no open net, every loaded net extracted at SS, TT and FF

.. list-table::
   :header-rows: 1

   * - Class
     - R5
     - R6
     - R7
   * - setup at SS, ``func``
     - -3.3 ps
     - +8.8 ps
     - +5.4 ps
   * - clock slew at TT
     - 81.2 ps, 31 pins over
     - 75.3 ps, 17 pins over
     - 49.7 ps, none over
   * - port-register skew (worst corner)
     - 56.7 ps at SS
     - 42.2 ps at SS
     - 39.1 ps at SS
   * - static IR drop, VDD and VSS
     - 2.51% and 3.36%
     - 1.48% and 1.17%
     - 1.50% and 1.17%
   * - nets without wires
     - 0
     - 4 (ECO stage)
     - 0
   * - whole sign-off run
     - SIGNOFF OPEN
     - SIGNOFF FAIL
     - SIGNOFF PASS

Other figures of R7: 130.0 mW at TT on the workload, 108.6 mW of it in the macros; hold at
least +12.6 ps at FF; 46,697 logic cells (buffers and ties aside) of 51,056 after synthesis
and 68,593 placed; cell area 10,616 um2 with the macros' 11,396 um2 at 52.0% of the core; no
router violation; DRC passes with 77,539 markers in the rule classes that stock blocks also
break, which are not judged.

The clock pin of one SRAM, ``u_line_buffer.u_bank0_lane2.u_ram/clk``, read 60.5 ps at TT when
R7's final database was timed in a session of its own with the TT libraries and sign-off's TT
SPEF, outside the flow. Sign-off's clock slew counts the 12,575 register clock pins and not the
20 macro clock pins, so it does not judge that pin (R6: 58.9 ps). It stands 0.5 ps over the
60 ps that the registers are held to, and is listed here as a weakness.


Release run
-----------

``signoff run signoff/xmv.toml --release --out build/signoff/release -j 8`` was run on R7's build
once the whole run had ended, beside ``make signoff``'s own checks, in 30 minutes. With
``--release`` nothing may be open. It ended::

   SIGNOFF PASS xmv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``record`` passes here, 21 of 21 items: the release run's figures lie within 2% of
runs/signoff.csv, which the whole run recorded. Its report has ``release`` true and no check
left unrun.

``make signoff``'s own checks on R7 all passed: the scan flush through all 17 chains (1,293
shift cycles), the four-state reset simulation, the Vt mix (8.9% SLVT), the withdrawn macro on
every netlist, the floorplan and chains, the clock report at each corner (Clock tree runs), the
hand-off views and their check (Hulun-XMV integration notes, Hand-off views), and the
self-test of each, every one failing on its bad inputs as it must. The target ended ``make
signoff: signoff and every own check ran``.


Revision 2 (R8)
---------------

R8 is revision 2 built by ``make rev2`` on R7's final database in R7's build folder, whose
frozen stages the content stamps found current, and judged by ``make signoff-run-rev2``
(``signoff run signoff/xmv_rev2.toml --record``) at 10 jobs. The configuration includes the
same locked limits as ``xmv``. Its design is the patched copy in ``build/rev2``, its
``files.synth`` the patched RTL's synthesis, and its ``[frozen]`` table keeps placement, pins,
pin order, outline and clock tree against R7's final database, with no cell under ``except``.

A first run, on the route that kept the clock nets' wires as the router wrote them back (the
revision 2 ECO run record), served as the trial of ``[frozen]``. It ended::

   SIGNOFF PASS xmv_rev2: 30 passed; not applicable: antenna, rebuilt, levels, record

with ``frozen`` at ``cells_added`` 3, ``cells_removed`` 0, ``cells_resized`` 0,
``cells_moved`` 0 and ``nets_rerouted`` 104. The check counts the filler cells with the other
cells: the ten start filler cells that gave way to the new cells, and the one filler cell that
the ECO placed, count neither as removed nor as added, and ``placement`` passed with 0 changes.
The 104 rerouted nets were the seven nets of the change and 97 clock nets whose wires the router
had written back with other TAPER marks on their pin segments, the same shapes otherwise. The
script now puts those clock wires back as they were, and the run below is on that route.

The whole run on R8 with ``--record`` was started beside the release runs of both
configurations and a drc run of further seeds, and the machine ran out of memory: the kernel
stopped it after its ``placement`` check (``Out of memory: Killed process 7421 (python3)``). It
was not made again in this session. R8 is judged by its release run below, which runs every
check, and runs/signoff.csv holds the figures of ``xmv_rev2`` that the trial recorded. The
release run's ``record`` check compares R8's figures with them.

Release runs
~~~~~~~~~~~~

``signoff run signoff/xmv.toml --release --out build/signoff/release -j 5`` on R7's build, with
the configuration that now plants the ID constant fault, ended::

   SIGNOFF PASS xmv: 30 passed; not applicable: frozen, antenna, rebuilt, levels

and ``signoff run signoff/xmv_rev2.toml --release --out build/signoff/release_rev2 -j 6`` on
R8 ended::

   SIGNOFF PASS xmv_rev2: 31 passed; not applicable: antenna, rebuilt, levels

Against the trial, ``faults`` and ``record`` pass here too: the revision field fault of
``tests/cases/id_revision_fault.patch`` was caught by the patched bench (``register 000 reads
584d5603, expected 584d5602`` in ``test=ahb``), and ``record`` found R8's figures within 2% of
the trial's, 21 of 21 items. ``frozen`` measured ``cells_added`` 3, ``cells_removed`` 0,
``cells_resized`` 0, ``cells_moved`` 0 and ``nets_rerouted`` 7, and kept placement, pins, pin
order, outline and clock tree with 0 changes each.

Worst slack of each mode and corner, R7's release run beside R8's (ps):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup R7
     - Setup R8
     - Hold R7
     - Hold R8
   * - func
     - SS
     - +5.4
     - +5.4
     - +22.9
     - +22.3
   * - func
     - TT
     - +108.5
     - +109.9
     - +20.1
     - +18.6
   * - func
     - FF
     - +156.4
     - +156.4
     - +12.6
     - +12.6
   * - shift
     - SS
     - +423.9
     - +423.6
     - +22.9
     - +22.3
   * - shift
     - TT
     - +583.4
     - +582.0
     - +20.1
     - +18.6
   * - shift
     - FF
     - +673.2
     - +673.2
     - +12.6
     - +12.6

The worst paths of R8 end where R7's do (``fab_rd_data[216]`` to
``u_line_buffer.fabric_data[216]_reg`` for hold at TT, ``rst_n`` to
``u_reset_sync.rst_n_first_reg`` for setup at TT), far from the change, and yet their slack
moved by up to 1.5 ps at TT and 0.6 ps at SS. The move is that of sign-off's port-budget
reference pin, which names another register at SS and TT in R8 than in R7 (the revision 2 ECO
run record, Sign-off of R8); what moved the mean clock arrival that picks it was not traced. Clock slew (49.7 ps at
TT), port-register skew (39.1, 33.3 and 31.4 ps), IR drop (1.50% and 1.17%), power (130.0 mW),
coverage and mutants are R7's to the digits shown.

The DRC markers of ``xmv_rev2`` in the stock rule classes are R7's, 77,539 in the same 17 rules
(``python3 flow/drc_classes.py build/signoff/release_rev2 --name R8 --before build/signoff/xmv
--before-name R7``), since the default seed draws the same windows and none of them holds the
ECO region. The windows of the ECO region were judged by further seeds (DRC runs over the ECO
region). The table by rule and the cause of each class are in the record of the DRC marker
classes.

Release 1.1 (R9)
----------------

R9 is one ``make signoff`` on commit 7d74d83, from a clean clone and an empty build folder on a
quiet 15-core machine (``NUM_CORES`` 8, ``ROUTE_CORES`` 14). It built release 1.0 from
synthesis to GDS, then revision 2 (the patched copy and its synthesis, the ECO script, filler
cells, GDS, the timing check of the new cells and the pictures), and ran both sign-off runs with
``--record -j 12``, one after the other. They ended::

   SIGNOFF PASS xmv: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS xmv_rev2: 29 passed; not applicable: lock, antenna, rebuilt, levels, record

``lock`` was not applicable there because the clean clone stood where no locked copy of the
limits lay beside it; ``record`` wrote the figures. The figures of ``xmv`` in runs/signoff.csv
came out unchanged, and those of ``xmv_rev2`` are now R9's, which differ from the trial's of the
route before the last fix in ``setup_slack_ns`` (0.005391, before 0.005371) and
``hold_slack_ns`` (0.012586, before 0.012231). ``frozen`` measured ``cells_added`` 3,
``cells_removed`` 0, ``cells_resized`` 0, ``cells_moved`` 0 and ``nets_rerouted`` 7, with 0
changes to placement, pins, pin order, outline and clock tree.

Every worst slack of R9's ``xmv`` equals R7's, and every one of R9's ``xmv_rev2`` equals R8's, in
both modes at SS, TT and FF (the table of Revision 2 above): the frozen design rebuilt exactly,
and the ECO repeated at 14 threads.

``make signoff`` then ran every own check of both layouts, and all passed: the scan flush through
all 17 chains (1,293 shift cycles), the four-state reset simulation, the Vt mix (8.9% SLVT), the
withdrawn-macro check on every netlist, the floorplan and scan-chain check, the clock report at
each corner from each sign-off run's SPEF, the hand-off views with the check of their timing
models at SS, TT and FF and of their abstract, and the timing check of the new cells, each
self-test failing on its bad inputs as it must. It ended ``make signoff: signoff and every own
check ran`` with exit status 0, 5 hours 23 minutes after it started.

Release runs
~~~~~~~~~~~~

On R9's build folder, beside the end of ``make signoff``, with the locked limits beside the
clone for ``lock``::

   signoff run signoff/xmv.toml --release --out build/signoff/release -j 4
   SIGNOFF PASS xmv: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   signoff run signoff/xmv_rev2.toml --release --out build/signoff/release_rev2 -j 4
   SIGNOFF PASS xmv_rev2: 31 passed; not applicable: antenna, rebuilt, levels

DRC of the ECO region on R9: ``signoff run signoff/xmv_rev2.toml --only drc --seed 5 --out
build/signoff/drc_seed5 -j 4`` on R9's revision 2 ended ``PASS  drc  3 of 3 items passed``
(76,491 markers in the 17 stock rules of its 93 windows, not judged), and
``eco/rev2/drc_windows.py`` with that run alone found both windows of the ECO region judged::

   window 27,2 x 269.111 to 279.079 y 18.977 to 28.466: _13623_, _16292_, _16303_, eco_rev2_bit0, eco_rev2_bit0_d, eco_rev2_select, eco_rev2_word0; judged by build/signoff/drc_seed5
   window 27,3 x 269.111 to 279.079 y 28.466 to 37.954: _13622_, _13623_, _16303_, eco_rev2_bit0_d, eco_rev2_bit1, eco_rev2_bit1_d, eco_rev2_word0; judged by build/signoff/drc_seed5
   drc_windows: every one of the 2 ECO windows was judged

Not checked on R9: R8's build folder was no longer there, so R9's final DEF was not compared
with R8's. R9's ECO placed the three cells at R8's places, rerouted the same seven nets and gave
R8's slacks and ``frozen`` figures, but that the seven nets took R8's exact wires was not
checked.


Release 1.2 (R11)
-----------------

R11 is revision 4, built from the RTL (the revision 4 run record). ``make signoff`` in R11's
build folder found every stage current and ran ``signoff run signoff/xmv.toml --record -j 12``
from 08:46 to 09:03, 17 minutes, with an empty pending list. It ended::

   SIGNOFF PASS xmv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

``faults`` passed with both planted faults caught by the bench: the ID register's revision field
at 0x03 (``tests/cases/id_constant_fault.patch``) and the slave raising its request after it has
seen the reset report (``tests/cases/reset_report_fault.patch``). ``crossings`` passed with the
reset report and the slave's answer listed as a synchronized handshake, and ``rst_reg`` no longer
crosses. The figures went to runs/signoff.csv:

.. list-table::
   :header-rows: 1

   * - Check
     - R11
     - R7
   * - ``slack``, setup at SS, TT, FF in ``func``
     - +4.9, +145.9, +196.2 ps
     - +5.4, +108.5, +156.4 ps
   * - ``slack``, setup in ``shift``
     - +392.4, +567.7, +664.0 ps
     - +423.9, +583.4, +673.2 ps
   * - ``slack``, hold at SS, TT, FF
     - +7.9, +10.7, +2.8 ps
     - +22.9, +20.1, +12.6 ps
   * - ``clocks``, slew at TT, port registers from the mean at SS, TT, FF
     - 47.6 ps; 38.7, 35.0, 32.0 ps
     - 49.7 ps; 39.1, 33.3, 31.4 ps
   * - ``ir``, VDD and VSS
     - 1.47%, 1.17%
     - 1.50%, 1.17%
   * - ``power`` at TT
     - 129.6 mW (108.7 in the macros, 2.7 leakage)
     - 130.0 mW
   * - ``drc``, default seed
     - pass, 78,788 markers in stock classes
     - pass, 77,539
   * - ``size``
     - 51,469 cells
     - 51,056
   * - ``coverage``, lines and branches
     - 99.9%, 99.2%
     - 99.8%, 98.8%

The worst setup path at SS runs from ``u_byte_xbar.coarse_info[11]_reg`` to
``beat_data[144]_reg``, and the worst hold path at FF from ``fab_rd_data[132]`` to
``u_line_buffer.fabric_data[132]_reg``, one of the two that the ECO stage gave a hold buffer::

   Startpoint: fab_rd_data[132] (input port clocked by clk)
   Endpoint: u_line_buffer.fabric_data[132]_reg
                                           0.0028   slack (MET)

``size`` was also run, with the locked limits' 48,000 cells, on the configurations of the
earlier layouts in a worktree of commit ba464b0 (``--only size``, each with its own
``--out``): ``xmv`` 51,056, ``xmv_rev2`` 51,175 and ``xmv_rev3`` 51,097 synthesized cells, each
a pass against the 72,000 that it allows.

``make signoff``'s own checks on R11 all passed, from 09:03 to 09:16: the scan flush through all
17 chains (1,293 shift cycles), the four-state reset simulation (10 control outputs, 29 bits,
known), the Vt mix (8.7% SLVT), the withdrawn macro on every netlist, the floorplan and chains
(780 or 781 flops on each ``clk`` chain, 90 on ``hclk``), the clock report at each corner, the
hand-off views (4.5 minutes) and their check, and the self-test of each, every one failing on
its bad inputs as it must. The target ended ``make signoff: signoff and every own check ran``.

Release run
~~~~~~~~~~~

``signoff run signoff/xmv.toml --release --out build/signoff/release -j 8`` on R11's build, beside
the own checks, from 09:03 to 09:22, ended::

   SIGNOFF PASS xmv: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``record`` passed, 26 of 26 items: the release run's figures lie within 2% of those that the
whole run wrote to runs/signoff.csv.
