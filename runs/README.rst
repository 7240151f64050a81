Hulun-XMV runs
==============

Runs P1 to P5 were made with ``make place`` (synthesis, floorplan, scan-flop swap, global and
detailed placement) at 1.0 GHz, before scan stitching. Runs C1 to C4 continue with the scan
chains and the clock trees (``make cts``), R1 to R5 with global and detailed routing
(``make grt``, ``make route``), and R3 and R5 with the GDS and ``make signoff``. Timing is the slow
corner for setup and the fast corner for hold, with scan flops, clock gates, 5% derates (10%
on the SRAM macros), 30 ps setup and 8 ps hold uncertainty, ideal clocks up to placement and
propagated clocks after the tree, and placement or global-route parasitics up to R2. From R3
on it is sign-off's, with extracted parasitics, worst over both modes, and the cell area is
the flow's after global route. Overflow is the global placement's final overflow up to
P5 and the global route's total overflow from R1 on. DRC is the detailed router's count of
violations.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - P1
     - first complete RTL
     - placement
     - -168
     - not kept
     - not kept
     - not kept
     - n/a
     - not kept
   * - P2
     - control and datapath mid-development
     - placement
     - -62.0
     - -815.9
     - -0.6
     - 0.0999
     - n/a
     - 20,052
   * - P3
     - as P2, later
     - placement
     - -45.7
     - -1010.5
     - -0.4
     - 0.0997
     - n/a
     - 20,032
   * - P4
     - commit 695bc03 (control finished)
     - placement
     - -70.0
     - -707.4
     - -0.6
     - 0.0999
     - n/a
     - 20,064
   * - P5
     - commit 69f706f (datapath restructured)
     - placement with setup repair
     - +5.7 (+11.1 before repair)
     - 0.0
     - -15.2
     - 0.1031
     - n/a
     - 20,129
   * - C3
     - commit 7d9c1fa
     - clock tree with repair
     - -113.5
     - -117.8
     - -9.7
     - n/a
     - n/a
     - 21,653
   * - C4
     - commit 1130d75 (frozen RTL)
     - clock tree with repair
     - -83.5
     - -18,741.8
     - -57.2
     - n/a
     - n/a
     - 21,335
   * - R1
     - commit 7d9c1fa
     - detailed route, stopped in its second iteration
     - -54.3 (global route)
     - -54.3
     - +4.5
     - 0
     - 26,584 after the first iteration
     - 21,720
   * - R2
     - commit 1130d75 (frozen RTL)
     - detailed route, stopped in its twelfth iteration
     - -73.3 (global route)
     - -12,615.4
     - +5.2
     - 0
     - 12, unchanged since the sixth iteration
     - 21,416
   * - R3
     - commit 1130d75 (frozen RTL), R2's global route
     - GDS and whole sign-off run
     - -49.2 (sign-off, SS)
     - -5,632
     - -7.2 (sign-off, FF)
     - 0
     - 12 (M4 spacing at the macro joints)
     - 21,416
   * - R4
     - as R3
     - repair of R3's routed database, stopped in its detailed route
     - not measured
     - not measured
     - not measured
     - n/a
     - 1,159,697 at 30% of the first iteration
     - not kept
   * - R5
     - commit fd53322 (store port select after freeze)
     - GDS and whole sign-off run, from an empty build folder
     - -3.3 (sign-off, SS)
     - -6.1
     - +4.7 (sign-off, FF)
     - 0
     - 0
     - 22,252
   * - R6
     - commit fd53322, R5's synthesis, stages of eda6335 and ECO stage of 5c33d86
     - ECO stage, GDS and whole sign-off run, on R5's build folder
     - +8.8 (sign-off, SS)
     - 0
     - +11.9 (sign-off, FF)
     - 0
     - 0 (4 nets left without wires by the ECO stage)
     - 22,197
   * - R7
     - commit d663611 to the detailed route, ECO stage and sign-off of 7469866
     - ECO stage, GDS, views and whole sign-off run, from an empty build folder (release 1.0)
     - +5.4 (sign-off, SS)
     - 0
     - +12.6 (sign-off, FF)
     - 0
     - 0
     - 22,190
   * - R8
     - revision 2 patches and ECO script of commit 4610a3e, on R7's final database
     - ECO of three gates and seven nets, GDS, views and release run of ``xmv_rev2``
       (revision 2)
     - +5.4 (sign-off, SS)
     - 0
     - +12.6 (sign-off, FF)
     - n/a
     - 0
     - 22,190
   * - R9
     - commit 7d74d83 (release 1.0's frozen design and revision 2's patches and ECO script)
     - ``make signoff`` from an empty build folder: release 1.0 to GDS, revision 2's ECO, both
       sign-off runs, own checks, views and release runs (release 1.1)
     - +5.4 (sign-off, SS)
     - 0
     - +12.6 (sign-off, FF)
     - 0
     - 0
     - 22,190
   * - R10
     - commit a984b3f to revision 2, then revision 3's patches and ECO script of commits
       4a3951e (R10a, R10b), b4215b4 (R10c) and ef3fd92 (R10d)
     - development build from an empty folder: release 1.0 and revision 2 rebuilt, revision 3's
       one-island trial (R10a), ECO runs (R10d the layout of record), sign-off, release and
       twelve drc runs of ``xmv_rev3`` on R10d; not a release
     - +5.4 (sign-off, SS, R10d)
     - 0
     - +12.1 (sign-off, FF, R10d)
     - 0
     - 0
     - 22,335 (R10d; its revision 2: 22,190)
   * - R11
     - commits 52df4fc (RTL of revision 4), 15ce9c1 and b37ce50 (store port fence, ECO stage)
     - revision 4 from an empty build folder to GDS, again from placement with the store port
       fence and from the ECO stage with the leaf split, ``make signoff`` and the release run
       (release 1.2)
     - +4.9 (sign-off, SS)
     - 0
     - +2.8 (sign-off, FF)
     - 0
     - 0
     - 22,117 (global route; 22,119 in the final database)

The classes that R5's whole sign-off run left open, by run (each class's record gives the
tool's lines, the diagnosis and the fix):

.. list-table::
   :header-rows: 1

   * - Class
     - R5
     - R6
     - R7 (release 1.0)
     - Record
   * - setup at SS, ``func``
     - -3.3 ps
     - +8.8 ps
     - +5.4 ps
     - setup.rst, eco.rst
   * - clock slew at TT
     - 81.2 ps, 31 pins over
     - 75.3 ps, 17 pins over
     - 49.7 ps, none over
     - cts.rst
   * - port-register skew
     - 56.7 ps
     - 42.2 ps
     - 39.1 ps
     - cts.rst
   * - static IR drop, VDD and VSS
     - 2.51% and 3.36%
     - 1.48% and 1.17%
     - 1.50% and 1.17%
     - ir_drop.rst
   * - whole sign-off run
     - SIGNOFF OPEN
     - SIGNOFF FAIL (4 nets without wires, clock slew)
     - SIGNOFF PASS
     - signoff.rst

P1 to P3 were made while the RTL was still changing, and only their reported figures were
kept. Hold is negative before the clock tree because the hold repair belongs to the clock
tree stage. C1 and C2, which did not finish, are described in cts.rst.

Records:

- synthesis.rst: first synthesis and the choice of ``QUEUE_DEPTH``
- placement.rst: the placements P1 to P5 and the RTL changes they led to
- bench.rst: the first bench runs on the full RTL, mutants and coverage
- congestion.rst: density and congestion of the line buffer and the strip under the
  translation macros (review findings R8 and R9)
- cts.rst: the clock tree runs C1 to C4, the SRAM clock pins, hold repair and the clock-gate
  enables that led to the last RTL changes, and the clock slew and port skew repair of R6 and R7
- route.rst: the routing runs R1 to R7
- setup.rst: the setup miss of R5 and the buffer trees rebuilt at placement
- ir_drop.rst: the static drop of R5, the M7 straps and the chip's feed straps
- eco.rst: the ECO stage on the routed block, tried on R5 and run on R6 and R7
- eco_rev2.rst: revision 2 as an ECO on R7's database (R8) and on R9's rebuild, and the cause of the whole-block
  route of R6's and R7's ECO stages
- drc_classes.rst: the DRC markers of the stock rule classes by rule, R5, R7 and R8
- drc_eco_rev2.rst: sign-off DRC runs with further seeds over the windows of R8's ECO region
- eco_rev3.rst: revision 3 (spare islands and the revision field from tie nets) as an ECO on
  R10's revision 2: stage times, the one-island trial, the islands, spare reach, sign-off, DRC
  windows and open items
- spare_reach_rev3.txt: the spare reach check's table of R10d (eco/rev3/reach.py)
- drc_windows_rev3.txt: the windows of R10d that hold a new cell or rerouted wire, and the drc
  seeds that judged each (eco/rev3/drc_windows.py)
- xmv_rev3_routed.png: R10d's routed block with the standard islands framed in black and the
  fast ones in magenta
- signoff.rst: the checks of ``signoff`` run on the tree's databases before routing, the fault
  in the scan reorder that they found, and the whole sign-off runs on the routed block
