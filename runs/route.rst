Routing runs
============

R1: first global and detailed route
-----------------------------------

The C3 database (commit 7d9c1fa, before RTL freeze) went through ``make grt`` and ``make route``
at 8 threads. Global routing on M2 to M7 with a capacity adjustment of 0.25 ended without
overflow on its first pass::

   Total          5211383       1193643           22.90%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 818728 um

Repair at the global-route parasitics took setup from -121.1 ps to -54.3 ps, on one endpoint
(``u_store_port.u_output_gate`` ENA, from ``st_ready``), and hold from -17.1 ps to +4.5 ps, in
13 minutes. Cell area was then 21,720 um2 (51% of the core).

The first detailed-route attempt stopped at once, because this OpenROAD no longer takes the
layer range on ``detailed_route``::

   [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The range now comes from ``set_routing_layers`` alone. The second attempt ran its first
iteration in 40.8 minutes at 8 threads and 26 GB::

   [INFO DRT-0199]   Number of violations = 26584.
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 30% with 19954 violations.

It was stopped there, 12.7 minutes into the second iteration, to give the machine to the
frozen RTL's run: two detailed routes of this size do not fit in memory side by side. R1 has
no routed database, GDS or sign-off figures.

R2: frozen RTL
--------------

The C4 database (commit 1130d75, frozen RTL) went through ``make grt`` in 20 minutes at 8
threads. Global routing ended without overflow on its first pass::

   Total          5211468       1237240           23.74%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 845905 um

Repair at the global-route parasitics::

   worst slack max -93.9        (before repair)
   worst slack min -23.1
   [INFO RSZ-0038] Inserted 44 buffers in 24 nets.
   [INFO RSZ-0051] Resized 715 instances: 247 up, 0 up match, 0 down, 468 VT
   [INFO RSZ-0032] Inserted 773 hold buffers.
   worst slack max -73.3        (after repair and legalization)
   tns max -12615.4
   worst slack min 5.2
   Design area 21416 um^2 50% utilization.

The remaining setup misses are the ``st_data`` bits, whose hold multiplexers ``st_ready``
selects through a buffer tree of 334 loads, 72 to 73 ps short at the slow corner.

The worst of these paths, read on the tree's database with placement parasitics at the slow
corner::

   484.9  1034.9 v input external delay          (reference register's clock, plus 550 ps)
    23.4  1058.2 v st_ready (in)
    ...   1441.7 v st_data[119]_reg/D            (13 cells, 407 ps)
   418.2  1418.2   clock network delay (propagated)
  -30.0  -19.2     uncertainty and setup
                 -72.7   slack (VIOLATED)

Two thirds of the miss is the clock: the input delay counts from a register clocked at 484.9
ps, while the capture register is clocked at 418.2 ps, and the mean over every register at
this corner is 427.6 ps (flow/clock_report.tcl). The flow's session holds the slow and the fast
corner at once, and the reference register that the constraints pick must suit both; sign-off
times one corner at a time. With both registers at the mean the path, 407 ps from the pin,
would still miss its 401 ps by about 6 ps.

Detailed routing at 12 threads, each iteration with the count at its end::

   Start 0th optimization iteration.     Number of violations = 27911.   (33 minutes)
   Start 1st optimization iteration.     Number of violations = 5323.    (47 minutes)
   Start 2nd optimization iteration.     Number of violations = 4204.    (29 minutes)
   Start 3rd optimization iteration.     Number of violations = 214.     (about 20 minutes)
   Start 4th optimization iteration.     Number of violations = 24.
   Start 5th guides tiles iteration.     Number of violations = 12.
   Start 6th guides tiles iteration.     Number of violations = 12.
   Start 7th stubborn tiles iteration.   Number of violations = 12.      (6 minutes)
   Start 10th guides tiles iteration.    Number of violations = 12.
   Start 11th stubborn tiles iteration.

Twelve violations stayed from the sixth iteration on, and the router, allowed 64 iterations,
would have gone on for about another hour at six minutes a stubborn-tiles iteration. The run
was stopped in its twelfth iteration, 2 hours 20 minutes after it started, to land within the
working session. The router writes its violation report only when it ends, so the kind and
place of the twelve are not known. R2 therefore has no routed database, GDS or sign-off run.
R3 routes the same global route again with a bounded search.

R3: R2's global route, routed to the end
----------------------------------------

R2's ``grt.odb`` was routed again at 14 threads with ``-droute_end_iter 8`` and a violation
report after each iteration (commit a79a13a). The router took the same path as in R2, to the
same counts, in 1 hour 47 minutes and 33.5 GB at its peak::

   Start 0th optimization iteration.     Number of violations = 27911.   (29 minutes)
   Start 1st optimization iteration.     Number of violations = 5323.    (30 minutes)
   Start 2nd optimization iteration.     Number of violations = 4204.    (20 minutes)
   Start 3rd optimization iteration.     Number of violations = 214.     (13 minutes)
   Start 4th optimization iteration.     Number of violations = 24.      (3 minutes)
   Start 5th guides tiles iteration.     Number of violations = 12.      (4 minutes)
   Start 6th guides tiles iteration.     Number of violations = 12.
   Start 7th stubborn tiles iteration.   Number of violations = 12.      (7 minutes)

The twelve are all of one kind::

   violation type: Metal Spacing
       srcs: inst:u_line_buffer.u_bank1_lane0.u_ram net:u_line_buffer.u_bank2_lane0.rdata\[0\]
       bbox = (26.7940, 66.4320) - (26.8180, 66.4800) on Layer M4

The line buffer's macros stand in four columns of four, each macro 21.6 um tall, and the
floorplan stacks them at a pitch of exactly 21.6 um, so they abut. ``rd_out[0]`` lies on M4
0.048 um above the macro's lower edge, and the macro below blocks M4 up to that edge, so the
wire that leaves the pin is 0.048 um from the neighbour's blockage. Each of the four columns
has three such joints, which makes twelve. No router setting can clear them: the floorplan
must leave a gap between stacked macros of at least the M4 spacing. The SRAM views have no
layout, so the GDS does not show this, but a real macro's metal would. The violations stand
in signoff/pending until the floorplan changes, which reruns the flow from the floorplan.

The filler step then stopped::

   [ERROR DPL-0050] No fillers found for SLVTN.

The filler placer fills a gap only with cells of its neighbours' implant, and the flow gave it
LVT fillers alone. The fillers now come in both Vts, and filling is a stage of its own
(``flow/fill.tcl``), so that a change to it does not rerun the detailed route. ``route.odb``
was kept: the commands that made it are those of the split ``flow/detail_route.tcl``, and its
stamp was recomputed for the new script, so that make took the database as current. Filling placed 626,545 cells in 1.5 minutes.
KLayout streamed the GDS in 33 seconds. Its top cell holds the routing vias (for example
425,016 ``VIA_VIA23`` and 187,362 ``VIA_VIA12`` instances) and the 20 macros as empty cells.

R4: repair of the routed block (stopped)
----------------------------------------

After R3's sign-off run, a repair stage between the detailed route and the fill was tried on
R3's ``route.odb``: extraction with the kit's rules, ``repair_design`` with a 15 ps slew
margin, setup and hold repair, legalization of the new and resized cells only, removal of the
wires of the 232 nets on those cells, an incremental global route and a detailed route. The
extraction in the flow read setup -56.5 ps and hold -1.5 ps against sign-off's -49.2 and
-7.2 ps, and 47 slew violations like sign-off. Repair then made::

   [INFO RSZ-0038] Inserted 106 buffers in 80 nets.
   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   [INFO RSZ-0051] Resized 6 instances: 3 up, 0 up match, 0 down, 3 VT
   [INFO RSZ-0032] Inserted 10 hold buffers.

The setup figure that repair reported after its changes (-6.9 ps) cannot be trusted, because
the changed nets lost their extracted parasitics and were timed with no wire at all.

The first attempt stopped in ``check_placement`` on the placement padding, which the global
route stage's legalization does not keep. The second reached the detailed route, which
counted 1,159,697 violations at 30% of its first iteration and 33.6 GB::

   Completing 20% with 0 violations.
   Completing 30% with 1159697 violations.

It was stopped there. The router evidently routed far more than the 232 nets whose wires were
removed, on top of the wires that were kept. A repair round on a routed database needs that
understood first, on a small part of the block, before it becomes a stage of the flow. The
stage was therefore left out of the flow, and R3 stays the routed result.

R5: the fixes of R3, from synthesis
-----------------------------------

R5 starts from an empty build folder with the changes that R3's sign-off run called for
(commit fd53322): the store port's ``st_ready`` select, the line-buffer macros two rows apart,
M8 and M9 straps of 1.8 um every 3.6 um, a 20% slew and capacitance margin in
``repair_design``, and a hold margin of 20 ps. Synthesis gave 51,056 standard cells (7,558 um2),
1,793 more than at RTL freeze, most of them the two next values of the 331 ``st_*`` bits. The
starting utilization rose from 46.2% to 46.5% in the fixed outline.

.. list-table::
   :header-rows: 1

   * - Stage (R5)
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Cell area (um2)
   * - placement, after repair
     - -9.3
     - -12.1
     - 20,485
   * - clock tree, after repair (8,478 hold buffers)
     - -42.0
     - -64.6
     - 22,153
   * - global route, before repair
     - -102.3
     - -39.2
     -
   * - global route, after repair
     - +0.3
     - +9.1
     - 22,252

The global route needed 14 of its congestion iterations and then had no overflow, with
875,795 um of wire::

   Total          5211189       1272133           24.41%             0 /  0 /  0

Setup repair at the global-route parasitics cleared all 115 failing endpoints, the
``st_data`` bits among them, which now meet with 0.7 ps to spare (R2: -73.3 ps at the same
stage)::

   u_xlate_src.u_way0.u_ram/addr_in[6] (fakeram_256x128) 1398.27 1398.01    0.26 (MET)
   u_store_port.st_last_reg/D (SDFHx1_ASAP7_75t_L) 1374.25 1373.83    0.42 (MET)
   st_data[94]_reg/D (SDFHx1_ASAP7_75t_L) 1363.59 1362.85    0.74 (MET)

The first global route left five pins over the slew limit, worst 503.8 ps on a repeater's
input, because setup repair removed seven buffers and hold repair added 979 weak ones after
the electrical repair. ``repair_design`` now runs once more after the hold repair, and the
second global route, with the same timing, had no slew, capacitance or fanout violation.

Detailed routing at 14 threads ended without a violation in its sixth iteration, after
2 hours 16 minutes and 34.6 GB at its peak::

   Start 0th optimization iteration.     Number of violations = 28813.   (40 minutes)
   Start 1st optimization iteration.     Number of violations = 5341.    (44 minutes)
   Start 2nd optimization iteration.     Number of violations = 4306.    (29 minutes)
   Start 3rd optimization iteration.     Number of violations = 184.     (18 minutes)
   Start 4th optimization iteration.     Number of violations = 6.       (4 minutes)
   Start 5th guides tiles iteration.     Number of violations = 0.

The twelve M4 spacing violations of R3 are gone with the gap between the stacked macros. The
routed signal wire is 736,020 um (M2 132,225, M3 227,902, M4 171,207, M5 89,746, M6 98,867,
M7 16,071) with 833,526 vias. Filling placed 593,744 cells, and KLayout streamed the GDS.

While the sign-off run read R5's final database, ``make views NUM_CORES=2`` was started beside
it. The thread count is a setting of the placement and clock-tree stages, because their results
repeat exactly only at a fixed count, so make placed the block again at 2 threads and began a
new tree. It was stopped in the tree's repair, before it wrote ``cts.odb``. The placement was
then made again at 8 threads, and its picture came out identical to R5's committed one, so the
placed database is R5's again. The tree stage's stamp was recomputed from it, and the tree,
route and final databases, which had not been touched, stayed R5's. The views were then built
at 8 threads.


R6: the closure fixes, from the floorplan
-----------------------------------------

R6 takes R5's synthesized netlist, which the fixes leave unchanged, and builds the block again
from the floorplan with the closure fixes of commit eda6335: M7 straps every 10.8 um
(Static IR drop run record), deep synthesis buffer trees rebuilt at placement (Setup closure
run record), the clock nets repaired for slew and the port registers balanced after the tree
(Clock tree runs, Clock slew and port skew for R6), a setup margin of 15 ps in the tree and
global-route repair, and the ECO stage after the detailed route. Its stages were started one
target at a time (``make place``, ``make grt``, ``make route``, ``make eco``, ``make gds``) on
the build folder of R5, so synthesis was not run again.

.. list-table::
   :header-rows: 1

   * - Stage (R6)
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Cell area (um2)
   * - placement, after repair (ideal clocks)
     - -9.3 (``scan_out[0]``)
     - -12.1
     - 20,535
   * - clock tree, before repair
     - -67.2
     - -70.1
     -
   * - clock tree, after repair (11,558 hold buffers)
     - -21.5
     - -17.6
     - 22,097
   * - global route, before repair
     - -32.5
     - -12.9
     -
   * - global route, after repair
     - -2.6
     - +19.5
     - 22,197

The placement stage removed 590 synthesis buffers from 20 nets whose trees were deeper than
four levels. The tree stage moved 14 clock drivers to their sinks and sized up 15, after which
no clock net's estimated slew exceeded 60 ps at the slow corner, and it brought the port
registers from 45.1 to 40.1 ps of the mean arrival by its estimate. The tree needed 3,080 more
hold buffers than R5's. Which clock changes called for them was not analysed. The global
route needed 4 of its congestion iterations (R5: 14) and had no overflow, with 835,642 um of
wire.

The global route's worst paths after repair come from ``st_ready`` to the ``st_data``
registers::

   st_data[181]_reg/D (SDFHx1_ASAP7_75t_L) 1373.99 1376.58   -2.59 (VIOLATED)
   st_data[130]_reg/D (SDFHx1_ASAP7_75t_L) 1391.25 1392.71   -1.46 (VIOLATED)
   st_data[123]_reg/D (SDFHx1_ASAP7_75t_L) 1390.82 1391.10   -0.27 (VIOLATED)

In R5 the same paths read +0.7 ps at global route and +32.9 ps at sign-off, so the global-route
estimate of these long input nets is pessimistic by about 30 ps, and the detailed route was
started.

Detailed routing at 14 threads ended without a violation in its fifth iteration, after 1 hour
55 minutes and 35.4 GB at its peak (R5: 2 hours 16 minutes)::

   Start 0th optimization iteration.     Number of violations = 26633.   (30 minutes)
   Start 1st optimization iteration.     Number of violations = 4754.    (42 minutes)
   Start 2nd optimization iteration.     Number of violations = 3666.    (23 minutes)
   Start 3rd optimization iteration.     Number of violations = 124.     (15 minutes)
   Start 4th optimization iteration.     Number of violations = 9.       (5 minutes)
   Start 5th guides tiles iteration.     Number of violations = 0.

The routed signal wire is 700,035 um (M2 129,391, M3 220,691, M4 163,729, M5 81,413, M6 92,651,
M7 12,157) with 802,198 vias.

The ECO stage then made two Vt swaps for the last setup miss (the ECO stage run record), and
KLayout streamed the GDS. The whole sign-off run on R6 is in the sign-off run record. It closes
setup, port-register skew and static IR drop, and fails on four nets that the ECO stage left
without wires and on the clock slew of the gated skid leaves.


R7: the whole flow from an empty build folder
---------------------------------------------

R7 began as one ``make signoff`` of commit d663611 in an empty build folder, meant to run from
synthesis to the sign-off run and the own checks. Against R6 it adds the third attempt at the clock slew: every
leaf driver more than 10 um from its registers moves to their centre before the slew rounds
(Clock tree runs, Third attempt at the clock slew). Synthesis gave R5's netlist again (51,056
cells, 12,575 flops, 67 clock gates, 20 SRAM macros), and placement gave R6's figures exactly.

.. list-table::
   :header-rows: 1

   * - Stage (R7)
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Cell area (um2)
     - Time
   * - synthesis
     -
     -
     - 7,558 (standard cells)
     - 3 min
   * - floorplan and scan-flop swap
     -
     -
     -
     - 2.5 min
   * - placement, after repair (ideal clocks)
     - -9.3
     - -12.1
     - 20,535
     - 4 min
   * - clock tree, before repair
     - -67.2
     - -70.4
     -
     - 1.5 min
   * - clock tree, after repair (11,484 hold buffers)
     - -21.5
     - -16.2
     - 22,090
     - 13 min
   * - global route, before repair
     - -24.8
     - -18.4
     -
     -
   * - global route, after repair
     - +6.9 (``st_ready`` to ``st_data[130]_reg``)
     - +14.4
     - 22,190
     - 20 min

The global route needed 5 of its congestion iterations and had no overflow, with 835,421 um of
wire. With the leaf drivers on their registers, the global route's repair ended 9.5 ps better
in setup than R6's and 5.1 ps worse in hold, with 74 fewer hold buffers from the tree stage.

Detailed routing at 14 threads ended without a violation in its fifth iteration, after 1 hour
56 minutes and 34.9 GB at its peak::

   Start 0th optimization iteration.     Number of violations = 27091.
   Start 1st optimization iteration.     Number of violations = 4726.
   Start 2nd optimization iteration.     Number of violations = 3735.
   Start 3rd optimization iteration.     Number of violations = 189.
   Start 4th optimization iteration.     Number of violations = 1.
   Start 5th guides tiles iteration.     Number of violations = 0.

The routed signal wire is 699,388 um (M2 129,156, M3 220,720, M4 164,552, M5 81,647, M6 91,459,
M7 11,851) with 800,174 vias.

The ECO stage of commit d663611 then resized one hold buffer for a slew miss and had to route
the whole block again. That detailed route stood at 764 violations after its first and second
iterations and was stopped. The ECO stage was changed (commit 7469866, the ECO stage run
record), and ``make signoff`` was started again on the same build folder. Since only the ECO
stage's inputs had changed, it rebuilt from the ECO stage on, and synthesis, floorplan,
placement, tree, global route and detailed route are those of d663611's ``make signoff`` from
the empty folder.
