Placement at 1.0 GHz
====================

The floorplan script sizes the core from the synthesized cell area, grown by the scan-flop
swap, plus the macro area at 46% utilization and 2.5 to 1. In P5 that is 8,242.3 um2 of
cells and 11,396.4 um2 of macros in a core of 326.700 x 130.680 um::

   floorplan: cells 8242.3 um2 (synthesis 7325.5, scan +916.8), macros 11396.4 um2
   floorplan: core 326.700 x 130.680 um, 42693.2 um2
   floorplan: utilization 46.0% without taps, 46.4% with them

Line buffer bank enables (P1)
-----------------------------

The first placement of the complete RTL missed setup by 168 ps on the path from the
captured fabric slot through the per-slot beat-count lookup to the ``ce_in`` pins of bank 3,
which run the height of a macro column through five wire buffers. The RTL of the line buffer
was changed before P2 so that the bank choice starts closer to flops.

st_ready and the written flags (P2 to P4)
-----------------------------------------

P2 to P4 missed by 45.7 to 70.0 ps. The worst path in each began at ``st_ready``, whose 550 ps
outside budget leaves about 420 ps inside, and went through six gates to ``last_in_skid_reg``
on the far side of two long wire buffers (P4)::

   550.0  550.0 ^ input external delay
    21.3  571.3 ^ st_ready (in)
   ...
    84.5  972.0 ^ _79724_/Y (AND4x1_ASAP7_75t_SL)
    15.5  987.5 ^ last_in_skid_reg/D (SDFHx1_ASAP7_75t_L)
                -62.0   slack (VIOLATED)

The next group were the line buffer's ``written[*]`` flags and macro enables (-45.6 ps and
-38.5 ps in P3). A trial setup repair on the P4 database took the worst slack from -70.0 to
+2.1 ps with seven resized cells, but the cause was in the RTL, so we fixed it there. The store
port now lets ``st_ready`` drive only two clock-gate enables and one gate into an acceptance
flop, and its skid catches up from the registered acceptance. The line buffer captures the
slot one-hot, keeps each slot's next bank one-hot and keeps a copy of the bank controls per
lane. A placement of the new datapath without setup repair (a copy of the flow in a scratch
folder) gave these slacks.

.. list-table::
   :header-rows: 1

   * - Path
     - P3 (ps)
     - After (ps)
   * - st_ready to a flop
     - -45.7
     - +127.5
   * - line buffer macro ce_in, we_in, addr_in
     - -38.5
     - +160.8
   * - written flags
     - -45.6
     - +201
   * - whole block
     - -45.7
     - +5.7

P5
--

P5 is the committed flow on commit 69f706f. It now runs a slow-corner setup repair after the
electrical repair and logs the slack before it. The placement met timing before the repair,
which changed nothing, and legalization left +5.7 ps::

   place: before setup repair
   worst slack max 11.1
   tns max 0.0
   ...
   worst slack max 5.7
   tns max 0.0
   worst slack min -15.2
   Design area 20129 um^2 47% utilization.

The worst path now runs from a one-hot select of the operation queue's lookup sequencer
through a chain of eight BUFx2 buffers, which the electrical repair built for its fanout,
to the address pins of a source translation macro. Duplicating that select in the RTL is the
next step if the clock tree uses up the margin. Synthesis gave 48,254 cells (12,575 flops,
12.2% SLVT) and the floorplan check passed.

Not checked yet: the clock tree, hold after the tree, routing, DRC, IR drop and the shift
mode's timing inside the flow. The ``signoff run --early`` check of constraints and taps is
part of ``make ci``.
