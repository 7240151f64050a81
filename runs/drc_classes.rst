DRC markers of the stock rule classes
=====================================

Sign-off's ``drc`` check cuts Hulun-XMV's final GDS into squares of about 10 um and runs the
flow's KLayout deck for ASAP7 on a fifth of them, drawn by seed, 93 of the die's 462 on R5, R6
and R7. Markers in the rules that stock ASAP7 blocks also break are counted as
``drc_stock_markers`` and let stand. A marker in any other rule fails the check. R7 (release
1.0) has no marker beyond those rules and 77,539 markers in 17 of them. R5 had 57,992 in 17 and
R6 77,983 in 16.

.. list-table::
   :header-rows: 1

   * - Rule
     - Layers
     - R7
     - R5
     - Cause (R7)
   * - ``V7.M8.AUX.2``
     - V7, M8
     - 35,140
     - 16,850
     - Power grid. Every cut of the 23 by 7 via arrays where an M7 strap crosses an M8 strap.
   * - ``V4.M5.AUX.2``
     - V4, M5
     - 11,026
     - 11,014
     - Power grid. Every cut of the two-cut vias under the M5 straps, on the rail stacks and the
       SRAM supply pins (656), and 68 single grid vias under one strap.
   * - ``V6.M7.AUX.2``
     - V6, M7
     - 8,870
     - 4,527
     - Power grid. Every cut of the 4 by 7 via arrays where an M6 strap crosses an M7 strap.
   * - ``V2.M3.AUX.2``
     - V2, M3
     - 5,134
     - 5,128
     - Power grid. The middle cut of the row of three V2 cuts in each M2-to-M5 stack on the
       cell rails.
   * - ``M1.S.2``
     - M1
     - 4,923
     - 4,848
     - Kit cell. One in each SDFHx1 scan flop (4,748). The other 175 are router V1 pads beside
       the M1 of AND3x1, OR3x1, OAI21x1 and AOI21x1 pins.
   * - ``LIG.S.4-5``
     - LIG
     - 4,756
     - 4,677
     - Kit cell. One in each SDFHx1 scan flop.
   * - ``V5.M6.AUX.2``
     - V5, M6
     - 4,236
     - 6,533
     - Deck and router. Every V5 in an east-west M6 wire (2,946, R5 5,243) or strap (1,290, R5
       1,290), since the rule looks for M6 edges on the V5's east and west sides.
   * - ``M4.S.5``
     - M4
     - 2,155
     - 2,915
     - Router. Short parallel runs of router wires and via pads on adjacent M4 tracks.
   * - ``V1.S.4``
     - V1
     - 941
     - 917
     - Pin access. A router V1 with its M2 end cap corner to corner with a V1 inside an
       SDFHx1 (847) or with another router V1 (94).
   * - ``M5.S.5``
     - M5
     - 124
     - 352
     - Router. Short parallel runs of router wires and via pads on adjacent M5 tracks.
   * - ``M1.S.6``
     - M1
     - 121
     - 124
     - Pin access. A router V1 pad corner to corner with the M1 of an OAI21x1 (84) or AOI21x1
       (37).
   * - ``V0.S.1``
     - V0
     - 30
     - 29
     - Kit cell. One in each ICGx2 clock gate (23) and TIELOx1 (7).
   * - ``LIG.LISD.S.7``
     - LIG, LISD
     - 28
     - 24
     - Kit cell. Four in each TIELOx1.
   * - ``GATE.S.1``
     - GATE
     - 22
     - 11
     - Cell abutment. Two places, 11 markers each, where a one-site filler stands between a
       BUFx4f or BUFx6f and the next cell.
   * - ``M4.S.3``
     - M4
     - 18
     - 20
     - Grid and router. Tip to tip between the M4 pad of a grid stack and a router M4 end or
       via pad.
   * - ``M4.S.4``
     - M4
     - 8
     - 16
     - Grid and router, as ``M4.S.3``.
   * - ``GATE.ACTIVE.S.4``
     - GATE, ACTIVE
     - 7
     - 7
     - Kit cell. One in each AO211x2.
   * - stock classes
     -
     - 77,539
     - 57,992
     -

The counts of both runs were printed by flow/drc_classes.py (see Counting below) from the
sign-off folder of R7 and from that of R5's second whole run (``--out build/signoff_r5b``),
which survives with R6's build. The R7 total is the report's ``drc_stock_markers``. The
causes are R7's. R5's final GDS was overwritten when R6 was built in the same folder, so R5's
markers were not placed on a layout. R5's V5 markers were split by size, since a grid cut is
288 nm tall and a router cut 32 nm.


Where the markers lie
---------------------

We placed every one of R7's 77,539 markers on R7's final GDS with a KLayout probe outside the
project. For each marker it lists the shapes of the rule's layers that touch the marker's box
and the cell, via or wire that holds them. For the cell rules it counts the markers in each
instance that lies wholly inside a window, and for the via rules it sets the markers against
the via cuts that touch the windows. We then read three markers of each rule and owner by
their coordinates (83 in all), the two ``GATE.S.1`` places shape by shape, five ``V2.M3.AUX.2``
markers against their via stacks, and the DEF entries of the 68 single grid vias. No marker
lies in a tap cell or a hold buffer, and filler cells appear only at the two ``GATE.S.1``
places. The 5,351 markers over the SRAM macros are all grid vias above them or router V5
cuts crossing them.

The power grid holds 61,460 of R7's markers (79%). Each ``AUX.2`` rule wants a via exactly
as wide as the metal above it, across that metal. M5 and M7 run north-south, and their straps
are wider than the via arrays under them (0.544 um of M7 over 0.5 um of cuts, 0.12 um of M5
over 82 nm), so every cut is marked. The windows hold 8,906 cuts of the M6-to-M7 arrays against
8,870 ``V6.M7.AUX.2`` markers and 11,038 cuts of the two-cut vias under the M5 straps against
10,958 ``V4.M5.AUX.2`` markers, 656 of these on the SRAM supply pins. The other 68 are single
vias at x = 44.739 um that the DEF lists as stripe vias of the supply nets. The router's V4
and V6 cuts sit in wires of their own width, and none of them is marked. The M2-to-M5 stacks
on the cell rails put three V2 cuts in an M3 pad exactly as long as the row, so the two end
cuts are flush with it and the middle one is marked, once in each stack.

The deck checks ``V7.M8.AUX.2`` and ``V5.M6.AUX.2`` on the east and west sides of the cut, as
for a north-south metal, but M8 and M6 run east-west in this kit. A V7 or V5 in the middle of
a strap or wire therefore meets no such edge and is marked whatever its width. The windows
hold 35,191 cuts of the M7-to-M8 arrays against 35,140 markers (these arrays, 1.75 um tall
under 1.8 um straps, would be marked in any case), 1,311 grid V5 cuts against 1,290 markers,
and 2,954 router V5 cuts against 2,946 markers. The ``M4.S.5`` and ``M5.S.5`` markers lie on
router wires and via pads alone, on rules that the technology LEF does not give the router.

The cell classes follow the kit's layouts. Each of the 4,013 SDFHx1 scan flops wholly inside a
window has exactly one ``LIG.S.4-5`` and one ``M1.S.2`` marker, and so does each ICGx2 for
``V0.S.1`` and each AO211x2 for ``GATE.ACTIVE.S.4``. Where a rule also needs a router via
(``M1.S.2`` outside the flops, ``M1.S.6``, ``V1.S.4``), the count depends on the pin access
that the router chose. For example 693 of those 4,013 flops carry a ``V1.S.4`` marker. The two
``GATE.S.1`` places lie in the row at y = 19.98 um, at x = 56.59 um (BUFx4f, filler, INVx1)
and x = 68.80 um (BUFx6f, filler, AO21x1), and each marker spans the filler's gate from the
buffer's last gate to the next cell's first. The windows hold one more such buffer, filler and
cell (BUFx6f, filler, HB4xp67) without a marker, so what trips the rule at these two places
was not found.


Rise since R5
-------------

The rise of 19,547 markers from R5 to R7 came with R6, which put an M7 strap of each rail
every 10.8 um instead of every 21.6 um (Static IR drop, Fix). That doubled the crossings of M7
with the M6 and M8 straps and the via arrays there. R6 read 35,336 ``V7.M8.AUX.2`` and 8,870
``V6.M7.AUX.2`` markers, R7 35,140 and 8,870.

.. list-table::
   :header-rows: 1

   * - Classes
     - R5
     - R7
     - Change
   * - power grid vias (the four ``AUX.2`` rules of the grid and the grid's V5)
     - 38,809
     - 61,460
     - +22,651
   * - router wires and vias (router V5, ``M4.S.3``, ``M4.S.4``, ``M4.S.5``, ``M5.S.5``)
     - 8,546
     - 5,251
     - -3,295
   * - kit cells, their abutment and the router's vias onto their pins
     - 10,637
     - 10,828
     - +191
   * - all
     - 57,992
     - 77,539
     - +19,547

The router classes fell because R7's route is shorter than R5's and uses fewer upper vias. R7 has
699,388 um of signal wire and 800,174 vias (R5 736,020 um and 833,529), and 8,085 M5-to-M6
vias in the whole block against R5's 11,676 (sign-off's ``routing/nets.def`` of each run).
More hold buffers (11,484 after R7's tree stage, 8,478 after R5's), the fill and the smaller
cell count (68,593 placed cells, R5 69,413) changed no class, since no marker lies in a hold
buffer or outside the two ``GATE.S.1`` places in a filler. R6 and R7 place all 12,575 flops on
the same sites, and in the windows that R5 and R7 share the flops carry 4,674
``LIG.S.4-5`` markers on both runs.

Both runs drew their windows with the default seed, since ``make signoff`` passes none. The
draw also weighs each square by its signal wire, so a new route can change it. R5 and R7 share
92 of their 93 windows. R5's other one is the square at x = 69.8 to 79.7 um, y = 0 to 9.5 um,
and R7's is at x = 179.4 to 189.4 um, y = 9.5 to 19.0 um. In the 92 shared windows R5 has
57,198 markers and R7 76,618, so the draw accounts for 127 markers of the rise and the layout
for 19,420. Sign-off writes no list of its windows. The probe located each one as the 10 um
square that holds most of the small shapes of its cut in the drc folder.


Counting
--------

flow/drc_classes.py reads a sign-off folder's ``report.json`` and ``drc/violations.txt`` and
prints the markers by rule as a table, with an earlier run beside it if asked. A rule that
sign-off judged is marked ``(judged)``. The script holds its stock and judged counts to the
report's ``drc_stock_markers`` and ``drc_violations`` and fails when either file is missing,
a marker line cannot be read, or the counts differ. For R8 the command is::

   python3 flow/drc_classes.py build/signoff/xmv_rev2 --name R8 --before build/signoff/xmv --before-name R7

On ``tests/cases/drc_truncated``, whose third marker line has lost a coordinate, it stops
with exit status 1::

   drc_classes: FAIL tests/cases/drc_truncated/drc/violations.txt:3: cannot parse 'V7.M8.AUX.2 98.392 81.976 98.424'

It failed the same way on ``build/signoff/xmv_rev2`` before R8's sign-off run had written it
(``report.json is missing``), so R8's counts and causes are not in this record.

Not inspected: the markers in the 369 windows that R7's draw left out, which were never counted,
R5's markers on its layout, and the deck's reason for ``GATE.S.1`` at the two places. The
causes rest on the shapes at each marker and the counts above. No marker was viewed as a
picture.
