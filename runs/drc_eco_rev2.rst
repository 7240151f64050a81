DRC of the revision 2 ECO windows
=================================

Revision 2 adds three gates to Hulun-XMV's routed block and reroutes seven nets (Revision 2
ECO, The netlist change). Sign-off's ``drc`` check runs the deck on a fifth of the die, drawn by
seed, so a run of ``xmv_rev2`` with the default seed may leave the ECO unjudged. We ran ``drc``
on R8's layout with seeds 1, 2, 3 and so on until every window that holds a new cell or a
rerouted wire had been judged, and stopped at seed 5.


Windows
-------

Sign-off writes no list of its windows, so we took them from the cuts that it leaves in the
check's folder (``drc/windowN.gds`` and the deck's markers ``drc/windowN.lyrdb``). The die,
328.914 by 132.840 um, is split evenly into 33 by 14 squares of 9.967 by 9.489 um, 462 in all.
Each drawn square is cut with a halo of about 0.6 um, the deck runs on the cut, and sign-off
keeps the markers that touch the square. Of the even splits into 28 to 42 columns and 12 to
17 rows, only 33 by 14 puts every kept marker of R7's run and of the five runs below in touch
with the square of a cut that holds it. The lines are exact to a few nm. Moving the column lines
5 nm east leaves 40 of R7's kept markers outside their squares, and moving the row lines 5 nm
south leaves 36 outside. The markers that a cut reports and sign-off drops lie outside the square, or over an
SRAM black box (1,137 M4 markers in R7's run). A cut holds whole shapes, and now and then a
stray cell far from its square, so each cut is placed on the grid by the median of its small
shapes. On R7 this gives the same 93 windows as the earlier probe (DRC markers of the stock rule
classes, Rise since R5).

The ECO's shapes were taken from R8's ``final.def``: the outline of each new cell (its LEF size
at its place) and every wire, via and patch of the seven nets in ``build/rev2/rerouted_nets.txt``.
They lie within x = 269.149 to 277.223 um and y = 20.659 to 32.999 um, and so touch two squares.
The west end of ``_16303_`` lies 38 nm inside column 27. A marker at an ECO shape touches the
square that holds the shape, and the cut's halo brings every neighbour within 0.6 um into the
deck, so these two squares are the whole of what the ECO can change.

.. list-table::
   :header-rows: 1

   * - Window (column, row)
     - x (um)
     - y (um)
     - New cells and rerouted nets
     - Judged by
   * - 27, 2
     - 269.111 to 279.079
     - 18.977 to 28.466
     - ``eco_rev2_select``, ``eco_rev2_bit0``, ``_13623_``, ``_16292_``, ``_16303_``,
       ``eco_rev2_bit0_d``, ``eco_rev2_word0``
     - seed 2, seed 5
   * - 27, 3
     - 269.111 to 279.079
     - 28.466 to 37.954
     - ``eco_rev2_bit1``, ``_13622_``, ``_13623_``, ``_16303_``, ``eco_rev2_bit0_d``,
       ``eco_rev2_bit1_d``, ``eco_rev2_word0``
     - seed 5


Runs
----

Each run was ``signoff run signoff/xmv_rev2.toml --only drc --seed N --out
build/exp/drc_rev2_seedN -j 4``, one at a time. Each ended as seed 1 did, with the check's time
between 1,690 and 1,942 s::

   PASS  drc          3 of 3 items passed, 1706 s
   SIGNOFF PARTIAL xmv_rev2 (not signed off): 1 passed; not run: lock, design, bench, ...

R8's layout was built again between seed 2 and seed 3. The two builds' GDS files differ
(SHA-256 ``eb693b68...`` for seeds 1 and 2, ``1de1ca00...`` for seeds 3 to 5, as each run's
``report.json`` records), but the cuts of window 27, 2 from seed 2 and seed 5 hold the same
136,967 shapes, and sign-off kept the same 894 markers that touch that square in both. The new
cells stand at the same places in the two DEF files, and each rerouted net has the same number
of shapes within the same extent. Seed 5 alone judged both windows on the present build.

.. list-table::
   :header-rows: 1

   * - Run
     - GDS
     - ``drc``
     - Stock markers (rules)
     - Markers in other rules
     - ECO windows judged
   * - seed 1
     - ``eb693b68``
     - pass
     - 76,319 (16)
     - 0
     - none
   * - seed 2
     - ``eb693b68``
     - pass
     - 78,397 (16)
     - 0
     - 27, 2
   * - seed 3
     - ``1de1ca00``
     - pass
     - 76,480 (15)
     - 0
     - none
   * - seed 4
     - ``1de1ca00``
     - pass
     - 78,122 (17)
     - 0
     - none
   * - seed 5
     - ``1de1ca00``
     - pass
     - 76,491 (17)
     - 0
     - 27, 2 and 27, 3

Every run drew 93 of the 462 windows. flow/drc_classes.py counted each run's markers by rule
from its folder and agreed with the report's ``drc_stock_markers`` and ``drc_violations``.
In seed 5 the two ECO windows hold 894 and 825 kept markers, all in rules that R7 also breaks,
and most of them (761 and 709) in the five ``AUX.2`` via rules. Only one marker lies on a shape
that the ECO drew. It is an ``M1.S.6`` marker at x = 276.533 um, y = 32.994 um, between the V1
pad of ``_13623_`` on the Y pin of its driver ``_50221_`` (an OAI21x1) and the M1 of that same
cell. R7 reached this pin 0.36 um further east. This is the pin access class that R7 shows 121
times (DRC markers of the stock rule classes). The other markers whose boxes overlap a new cell
or a rerouted wire in plan view are on other layers: grid vias above M4, two grid via stacks on
the rail along the top edge of ``eco_rev2_select``, and one ``LIG.S.4-5`` marker in a scan flop
under ``_13623_``.

Coverage script
---------------

eco/rev2/drc_windows.py derives the grid from the cuts of the runs that it is given, finds the
ECO's windows in the DEF, and names the runs that judged each. It fails when any of them was
judged by no run, and on a missing or unreadable input::

   python3 eco/rev2/drc_windows.py build/rev2/results/final.def build/rev2/rerouted_nets.txt \
       build/exp/drc_rev2_seed1 build/exp/drc_rev2_seed2 build/exp/drc_rev2_seed3 \
       build/exp/drc_rev2_seed4 build/exp/drc_rev2_seed5
   window grid: 33 by 14 squares of 9.967 by 9.489 um, from the cuts of 5 runs
   ...
   drc_windows: every one of the 2 ECO windows was judged

With ``tests/cases/drc_windows_truncated_nets.txt`` as the net list, whose last name has lost
its end, it stops with exit status 1::

   drc_windows: FAIL net eco_rev2_wor has no routed wire in build/rev2/results/final.def

Not checked: the 276 windows of the present build that none of seeds 3 to 5 drew (they drew
186 between them), and the draw of R8's whole sign-off run with the default seed, which was not
in hand when these runs were made. The script reads no wire with a non-default rule and no via
defined in the DEF, and stops if a rerouted net has one. None of the seven does.

R9, the release build of revision 2, was judged again with seed 5 alone, and both ECO windows
were judged with no marker outside the stock classes (the sign-off run record, Release 1.1).
