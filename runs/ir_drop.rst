Static IR drop
==============

Sign-off judges the static drop of each rail at the typical corner, with the bench's workload
power and each macro's power from the specification (2 mW for a ``fakeram7_128x64``, 5 mW for a
``fakeram_256x128``) added to its own Liberty power. The SRAM models are typical only and their
Liberty power already counts a read or write in every cycle, so the macro figure, 108.6 mW of
R5's 130.3 mW, is conservative. The limit is 3% of 0.7 V on each rail.

R5: VSS over the limit
----------------------

R5's whole sign-off run read::

   ir/VDD   2.51% (17.6 mV)
   ir/VSS   3.36% (23.5 mV), at u_line_buffer.u_bank2_lane0.u_ram (18.458, 77.136)

The feed points of R5 stood on every sixth M9 strap of each rail, VSS from x = 6.08 um and VDD
from x = 16.88 um, at y = 22, 66 and 110 um. The voltage map (``ir/VSS.voltage.csv``, binned by
10 um) showed VSS about twice as deep as VDD over the whole line buffer and the channels between
its columns, not only at the worst macro.

Diagnosis
---------

The grid is the same for both rails in every layer but M7. M7 carries one strap of each rail
every 21.6 um, and it is the only way from the M8 and M9 mesh down to M6 and the macros' M5
connections. The line buffer's columns are 16.72 um wide, so some of them lie between two
straps of one rail. In R5 lane 0 (x = 10.1 to 26.8 um) had the VDD strap at x = 17.4 um over
it and the VSS straps at 6.6 and 28.2 um beside it, and the vias in lane 0, bank 2 were:

.. list-table::
   :header-rows: 1

   * - Via (R5, over u_bank2_lane0)
     - VDD
     - VSS
   * - M4 to M5
     - 84
     - 84
   * - M5 to M6
     - 12
     - 12
   * - M6 to M7
     - 4
     - 0
   * - M7 to M8
     - 3
     - 0
   * - M8 to M9
     - 6
     - 6

The VSS current of that column had to run sideways in M5 and M6 to the next VSS strap. Lane 3
(x = 104.3 to 121.0 um) had the opposite case.

Fix
---

M7 now carries a strap of each rail every 10.8 um (flow/pdn.tcl), less than a column's width,
so that both rails come down over every macro column. The chip's feed is given as a pattern
that a chip grid can provide and that treats both rails alike: feed straps above M9, 44 um
apart for each rail, the rails alternating every 22 um (VDD at y = 11 + 44k um, VSS at
y = 33 + 44k um), each joined to every M9 strap of its own rail that it crosses. The sources in
signoff/xmv.toml are those crossings, 135 for each rail, written by flow/feed_points.py. The
drop from the chip's bumps to these straps is the chip's and adds to the block's.

To choose the fix, R5's final database was solved with OpenROAD's ``analyze_power_grid`` in a
session outside the flow, with sign-off's instance powers (``power/instances.tsv`` plus the
macros' specified power) and the same layer resistances. With R5's grid and feed points it gave
sign-off's 3.36% on VSS. The grid was then rebuilt with ``pdngen`` in the same session. This
session is a probe for choosing the change and is not part of the project; the figures that
count are sign-off's.

.. list-table::
   :header-rows: 1

   * - Grid (probe on R5's database)
     - Feed points
     - VDD drop
     - VSS drop
   * - R5, M7 every 21.6 um
     - R5's, every sixth strap at y = 22, 66, 110 um
     - 2.51%
     - 3.36%
   * - R5
     - VSS moved next to VDD (x = 20.48 + 43.2k um)
     - 2.51%
     - 3.87%
   * - R5
     - VDD and VSS pairs every 21.6 um, y = 22, 66, 110 um
     - 2.05%
     - 3.14%
   * - M7 every 10.8 um
     - R5's
     - 2.10%
     - 2.96%
   * - M7 every 10.8 um
     - VDD and VSS pairs every 21.6 um, y = 22, 66, 110 um
     - 1.47%
     - 2.13%
   * - R5
     - feed straps, every strap of each rail at its rows
     - 2.25%
     - 1.95%
   * - M7 every 10.8 um (the fix)
     - feed straps, every strap of each rail at its rows (the fix)
     - 1.48%
     - 1.17%

Moving the VSS points next to VDD's alone made VSS worse, which points at the grid rather than
the feed. The M7 change alone took 0.4 points from each rail, and the feed straps take the rest.
R6, built with the fix, passed sign-off's ``ir`` check::

   ir/VDD   1.48% (10.3 mV)
   ir/VSS   1.17% (8.2 mV)

These equal the probe's figures for the fix on R5's database, since the grid and the power
are the same and the probe used sign-off's powers.

R7, the release run, passed it again::

   pass drop/VDD: 1.5 % (at most 3), 10.5 mV at clkbuf_5_26__f_clk_regs (200.34, 116.91)
   pass drop/VSS: 1.171 % (at most 3), 8.2 mV at u_line_buffer.u_bank1_lane3.u_ram (112.634, 55.008)

The worst VDD point moved from a macro of the line buffer to a clock buffer of the register
tree, 0.2 mV higher than R6's, after the tree stage moved the leaf drivers of the gated trees.
The power, 130.0 mW at TT, is R6's to the tenth of a milliwatt.

.. list-table::
   :header-rows: 1

   * - Static IR drop (sign-off)
     - R5
     - R6
     - R7
   * - VDD
     - 2.51% (17.6 mV)
     - 1.48% (10.3 mV)
     - 1.50% (10.5 mV)
   * - VSS
     - 3.36% (23.5 mV)
     - 1.17% (8.2 mV)
     - 1.17% (8.2 mV)
