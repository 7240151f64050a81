ECO stage
=========

The ECO stage (``make eco``, flow/eco.tcl) takes the routed database and repairs the last misses
at the parasitics that sign-off extracts, with the kit's extraction rules and via resistances.
It first gives the driver of each slew or capacitance miss the fastest Vt of the same layout,
which keeps its wires (since R7). It then repairs the clock drivers, then slew and capacitance
at the limits themselves, then
setup with a margin of 5 ps, by Vt swaps alone and by the full repair only if they are not
enough, then hold with a margin of 5 ps. A cell swapped for one of the same layout keeps its
wires. Any new, resized or moved cell is legalized with the other cells locked, the nets whose
pins changed lose their wires, and the block is routed again incrementally. The stage then
places the filler cells and writes the final database, DEF, netlist and constraints, and
reports the timing of the final database at extracted parasitics. It runs at 14 threads.

Trial on R5
-----------

The first version of the stage was tried on R5's routed database, at 6 threads beside other
runs. Its extraction gave sign-off's figures exactly::

   eco: before repair
   worst slack max -3.3
   tns max -6.1
   worst slack min 4.7

The repair then found 7 setup endpoints within its margin and fixed them with 4 Vt swaps,
inserted 4 buffers for slew within a 10% margin and 5 hold buffers, and marked 59 nets to be
routed again. Two faults of that version stopped the first tries. A clock driver that the clock
repair had moved was locked before legalization and failed the site check, and a padding of one
site was set for the legalization, which R5's routed cells, legalized without padding after
global route, did not meet (1,538 padding faults). Moving clock drivers is now left to the tree
stage, the padding is not set, and only cells that kept their master, place and orientation
are locked.

The detailed route then worked over the whole block, although only 59 nets had lost their
wires. It reached 20% of its first iteration in 18 minutes at 30 GB and was stopped, since a
full pass costs about as much as the first iteration of R5's route (40 minutes at 14 threads).
For that reason setup is now repaired first by Vt swaps, which the router does not see, and
the route runs only when a cell was added, resized to another layout or moved. The slew and
capacitance repair keeps to the limits themselves, since sign-off judges those.

The stage as it stands was not run on R5's database to its end. Its run on R6 follows in the
run record of R6.


R6
--

On R6's routed database the stage read, at the parasitics that sign-off extracts::

   eco: before repair
   worst slack max -3.7
   worst slack min 8.0
   eco: clock pin slew 80.1 ps at the slow corner

A first run with a clock target of 75 ps at the slow corner sized up six clock drivers, four
of them on leaves at 77 to 80 ps and two on the net above the south-west register leaves
(89.8 ps at buffer inputs, which sign-off does not judge), and so marked 7 nets for the
detailed route. It was stopped. The clock target is now the typical limit of 60 ps times the
slow-to-typical ratio of 1.4 read on R5's clock nets (84 ps), the clock repair runs only when a
register's clock pin is over it, and the stage ran again:

.. list-table::
   :header-rows: 1

   * - R6, ECO stage
     - Before
     - After
   * - setup WNS at SS (extracted)
     - -3.7 ps, 1 endpoint
     - +8.8 ps, on ``u_line_buffer.fabric_low[2]_reg`` to ``u_bank0_lane2``
   * - hold WNS at FF (extracted)
     - +8.0 ps
     - +8.0 ps
   * - cells changed
     - none
     - 2 Vt swaps, no cell added or moved, no net routed again

The stage took 8 minutes at 14 threads, with the extraction before and after the repair, the
filler cells and the final database.

The sign-off run on that final database then failed ``parasitics`` and ``lvs`` on four nets
without wires (``net1558``, ``net1559``, ``net1563`` and ``net1564``, the nets of two slew
buffers of the placement stage). Their wires were present in the routed database, and the two
Vt swaps were on those buffers. While the incremental global route is open, the repair removes
the wires of every net that it touches, whether or not its pins change. A version that left the
incremental global route open when no cell was added or moved lost the same four nets, and
the new check at the end of the stage, that no signal net with two or more pins is left without
wires, failed on them (``eco: 4 signal nets have no wires``). A version that repaired without
the incremental global route crashed in ``repair_timing`` (signal 11). The stage now routes such
nets again with the touched ones, which costs a detailed route of the whole block, and keeps
the check. This version has not run yet.

The stage also read the extraction at first in its own session, and the extraction drops the
router's patches from the database that it reads, which cost the first of R6's two sign-off
runs more LVS and DRC faults. The extraction now runs in a session of its own
(flow/extract.tcl).

The stage as committed for R7, tried on R6
------------------------------------------

The version that routes the wireless nets again was started on R6's routed database and R6's
extraction, at 8 threads beside R7's first stages. It read R6's figures (setup -3.7 ps at SS,
clock pin slew 80.1 ps), made the same two Vt swaps, and marked the four nets that they left
without wires (``eco: 4 nets to route again``). The detailed route again worked over the whole
block: its first iteration reached 70% in 37 minutes with 475 violations at 33.2 GB, and the
run was stopped there, since R7's detailed route needed the memory. The end of the route, the
check for nets without wires and the final database of this version were therefore not seen
on R6. Their run on R7 follows.


R7
--

On R7's routed database the stage read, at the parasitics that sign-off extracts::

   eco: before repair
   worst slack max 5.4
   worst slack min 10.4
   hold7017/Y                            320.00  323.28   -3.28 (VIOLATED)
   eco: clock pin slew 67.3 ps at the slow corner

Setup and hold were met within the margins of 5 ps, and the clock pins were under the stage's
clock target of 84 ps. The one miss was a slew of 323.3 ps at the slow corner on the output of
``hold7017``, an ``HB4xp67`` delay cell of the tree stage's hold repair, against the limit of
320 ps. The stage of commit d663611 mended it by resizing the cell, and with the incremental
global route open, that took the wires of its two nets. The detailed route then worked over the
whole block again, found 764 violations in its first iteration, and still 764 after the second
(20 minutes an iteration, 36.7 GB). It was stopped.

The stage now mends slew and capacitance misses first by giving the driver the fastest Vt of
the same layout (``HB4xp67_ASAP7_75t_SL`` here), before the incremental global route opens, so
the cell keeps its wires. Tried on R7's routed database at 2 threads, it made that one swap, and
the repair that follows found no slew, capacitance, setup or hold miss::

   eco: hold7017 from HB4xp67_ASAP7_75t_L to HB4xp67_ASAP7_75t_SL for slew or capacitance
   eco: clock pin slew 67.3 ps at the slow corner
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0033] No hold violations found.
   eco: 0 cells swapped for cells of the same layout
   eco: 0 nets to route again

The final database then read +5.4 ps of setup at the slow corner and +10.4 ps of hold at the
fast corner, extracted. ``make signoff`` of commit 7469866 ran the stage at 14 threads on the
same routed database, for the sign-off run in the sign-off run record.

Why the whole-block detailed route of an ECO stalls at hundreds of violations, here and on R6,
was not found. Any ECO that adds or moves a cell still needs it, so such an ECO on this block
remains a weakness of the flow.
