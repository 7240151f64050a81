Revision 2 ECO
==============

Revision 2 sets the ID register's revision field to 0x02 (Hulun-XMV interface, Registers) as an
ECO on release 1.0's final database, R7's ``build/flow/results/final.odb``. The script is
``eco/rev2/eco.tcl`` up to the route and ``eco/rev2/finish.tcl`` from the filler cells on, run
by ``make rev2`` at 14 threads. R8 is its run on R7's database, in R7's build folder, where the
content stamps found every stage of the frozen design current.

The netlist change
------------------

The patched synthesis maps the register read multiplexer afresh, with 119 cells more than
release 1.0's and new names throughout, so its netlist cannot be laid over the routed one name
by name. Its cones of ``ack_rdata[0]`` and ``ack_rdata[1]`` show the change instead: the cone of
bit 1 now takes the decode of register word 0 (its net ``_20079_``, a NAND of two partial decodes
that together cover address bits 11 to 2), which release 1.0's cone of bit 1 lacks. At word 0 bit 0
falls from 1 to 0 and bit 1 rises from 0 to 1, and every other word reads as before. In the
routed netlist the two decodes are the nets ``_16303_`` (low when address bits 11 to 3 are
clear) and ``_16292_`` (address bit 2), and the ECO writes the change as three gates in front
of the two hold buffers that feed the registers:

.. list-table::
   :header-rows: 1

   * - Edit
     - Cell
     - Connections
   * - add ``eco_rev2_select``
     - NOR2x1, LVT
     - A ``_16303_``, B ``_16292_``, Y ``eco_rev2_word0`` (word 0 selected)
   * - add ``eco_rev2_bit0``
     - OA21x2, LVT
     - A1 ``_16303_``, A2 ``_16292_``, B ``_13623_`` (old bit 0), Y ``eco_rev2_bit0_d``
   * - add ``eco_rev2_bit1``
     - OR2x2, LVT
     - A ``_13622_`` (old bit 1), B ``eco_rev2_word0``, Y ``eco_rev2_bit1_d``
   * - move ``hold9023/A``
     -
     - from ``_13623_`` to ``eco_rev2_bit0_d``
   * - move ``hold8618/A``
     -
     - from ``_13622_`` to ``eco_rev2_bit1_d``

Each edit first checks the connection that it expects (for example that ``hold9023`` drives
``ack_rdata[0]_reg/D``), so the script stops on any start other than release 1.0. Sign-off's
``equiv`` proves the result against the patched synthesis.

Filler cells and placement
--------------------------

R7's final database holds 595,741 filler cells, and with every start cell locked the
legalizer would find no site for a new cell. The script therefore removes them first and keeps
their names, masters and places in ``build/rev2/start_fill.txt``. Each new cell starts at the
centre of the cells that it connects to, and ``detailed_placement`` runs with every other cell
locked::

   eco: 595741 filler cells removed
   total displacement          1.0 u
   average displacement        0.0 u
   max displacement            0.7 u
   eco: eco_rev2_select (NOR2x1_ASAP7_75t_L) at 271.566 25.920
   eco: eco_rev2_bit0 (OA21x2_ASAP7_75t_L) at 272.808 26.730
   eco: eco_rev2_bit1 (OR2x2_ASAP7_75t_L) at 270.162 32.670

After the route ``eco/rev2/finish.tcl`` puts every filler cell back under its own name where
no new cell stands, and the filler placement fills what is left::

   eco: 595731 filler cells restored
   [INFO DPL-0001] Placed 1 filler instances.

So ten filler cells of the start give way to the three new cells, and one new filler cell
(``ECO_FILLER_*``) fills the rest of their sites.

The whole-block route
---------------------

In R6 and R7 the frozen flow's ECO stage routed the whole block after a single resized cell.
R7's first ECO stage marked two nets and then read::

   eco: 2 nets to route again
   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 764.
   Viol/Layer          M1     M2     M3
   Metal Spacing      382    381      1
   [INFO DRT-0267] cpu time = 05:00:21, elapsed time = 00:22:44, memory = 31931.02 (MB), peak = 35665.89 (MB)
   [INFO DRT-0199]   Number of violations = 764.     (1st iteration, 21 min)
   [INFO DRT-0199]   Number of violations = 764.     (2nd iteration, 8 min)

and was stopped in its fourth iteration. The wire length after the first iteration,
699,388 um, and the 800,174 vias were those of the route before, so the router had kept every
wire and still found 764 violations that it could not clear.

To separate the two, R7's final database was routed again with no change at all, its filler
cells removed, for one iteration at 12 threads (``build/exp/drt0``, not part of the flow)::

   [INFO DRT-0199]   Number of violations = 583.
   Viol/Layer          M1     M2     M3
   Metal Spacing      201    381      1
   [INFO DRT-0267] cpu time = 05:17:31, elapsed time = 00:28:02, memory = 31149.29 (MB), peak = 33982.73 (MB)

Every one of the 583 markers has a clock net among its sources: 499 lie between a clock net and
the VDD or VSS rail, 62 between a clock net and a signal net, 9 between two clock nets and 13 at
a clock net alone or at a clock gate's pins. The 150 nets of the clock trees carry the 70
non-default rules that the tree builder wrote (``CTS_NDR_0`` to ``CTS_NDR_69``), which keep the
kit's widths and double the spacing, 36 nm on M1 to M3. The main route had ended clean against
those rules. Read back from the database, its clock wires at the cell pins and next to the rails
are checked against the doubled spacing as well, and there they break it. The router cannot
move a rail or a pin, so every later iteration works again over the whole block at those 583
places and clears none of them. That is why R6 and R7 stalled. R7's ECO stage read the
route's own database rather than the final one, and its 382 markers on M1 against 201 here
were not traced further. The sign-off deck knows no
non-default rule, and judges the same wires clean (the R7 sign-off run record).

The first iteration itself also passes over every window of the block, whether a window holds a
net to route or not, so even a clean route costs one pass of the whole block.

The fix, and the route of R8
----------------------------

A first version of the script took the rules off the clock nets for the route and put them back
afterwards. Its route read::

   eco: 7 nets to route: _13622_ _13623_ _16292_ _16303_ eco_rev2_bit0 eco_rev2_bit1 eco_rev2_select
   eco: non-default rule off for 150 clock nets during the route
   [INFO DRT-0199]   Number of violations = 22.      (0th iteration, 11 min 52 s)
   [INFO DRT-0199]   Number of violations = 0.       (1st iteration)
   [INFO DRT-0267] cpu time = 04:43:04, elapsed time = 00:22:54, memory = 31215.15 (MB), peak = 34993.87 (MB)

The router writes every net back to the database, though, and it wrote the clock nets' wires
without their rule, which put a TAPER mark on each of their segments once the rule was back.
That run also named two new nets like the cells that drive them, which Yosys rejects when it
reads the netlist, so it was not used. The second version keeps every rule on its nets and
sets only the rules' spacing to each layer's own for the route, then back (700 layer rules of
70 rules). It routed in 18 min 16 s at a peak of 19.4 GB, also with 22 violations after the
first iteration and none after the second. The router still wrote the clock nets back, and
R7's route had put TAPER marks on some of their pin segments that the new write-back placed
differently, so sign-off's ``frozen`` check counted 104 rerouted nets in a trial (the sign-off
run record, Revision 2): the seven nets of the change and 97 clock nets of unchanged shape.
The script now also copies the wires of the 150 clock nets aside before the route and attaches
the copies again afterwards. R8's route, with two sign-off runs beside it on the machine::

   eco: 7 nets to route: _13622_ _13623_ _16292_ _16303_ eco_rev2_bit0_d eco_rev2_bit1_d eco_rev2_word0
   eco: 700 layer rules of 70 non-default rules at the layers' spacing for the route
   eco: wires of 150 clock nets kept aside
   [INFO DRT-0199]   Number of violations = 22.      (0th iteration)
   [INFO DRT-0267] cpu time = 01:58:39, elapsed time = 00:16:54, memory = 16770.84 (MB), peak = 18624.88 (MB)
   [INFO DRT-0199]   Number of violations = 0.       (1st iteration)
   [INFO DRT-0267] cpu time = 01:48:33, elapsed time = 00:13:02, memory = 17392.34 (MB), peak = 19207.38 (MB)
   [INFO DRT-0267] cpu time = 03:47:12, elapsed time = 00:29:57, memory = 17392.38 (MB), peak = 19207.38 (MB)
   eco: 0 routing violations

Its processor time is that of the second version, whose 18 minutes on a quiet machine are the
figure to expect. The first iteration routed the seven nets and left 22 violations beside them
(shorts and spacing on M2 to M4), which the second cleared. Where those 22 stood was not written
down, because the router writes its per-iteration report only from the first optimization
iteration on.

.. list-table::
   :header-rows: 1

   * - Route
     - Violations, iteration 0
     - End
     - Time (14 threads)
     - Peak memory
   * - R7's first ECO stage (2 nets)
     - 764
     - stopped at 764 after 3 iterations
     - over 52 min to the stop
     - 37 GB
   * - R7 routed again without change
     - 583
     - one iteration only (12 threads)
     - 28 min
     - 34 GB
   * - rules off the clock nets (7 nets)
     - 22
     - 0 after 2 iterations
     - 23 min
     - 35 GB
   * - rules at the layers' spacing (7 nets)
     - 22
     - 0 after 2 iterations
     - 18 min
     - 19 GB
   * - R8, as above with the clock wires kept (7 nets)
     - 22
     - 0 after 2 iterations
     - 30 min, beside two sign-off runs
     - 19 GB
   * - R9, the same script from an empty build folder (7 nets)
     - 22
     - 0 after 2 iterations
     - 19 min, on a quiet machine
     - 19 GB

R9 is the single ``make signoff`` from an empty build folder on commit 7d74d83, whose ECO
script is R8's. Its frozen stages rebuilt R7's final database, and the ECO on it read::

   eco: 595741 filler cells removed
   eco: 7 nets to route: _13622_ _13623_ _16292_ _16303_ eco_rev2_bit0_d eco_rev2_bit1_d eco_rev2_word0
   eco: 700 layer rules of 70 non-default rules at the layers' spacing for the route
   eco: wires of 150 clock nets kept aside
   [INFO DRT-0199]   Number of violations = 22.      (0th iteration)
   [INFO DRT-0267] cpu time = 02:01:58, elapsed time = 00:09:34, memory = 16962.57 (MB), peak = 18685.79 (MB)
   [INFO DRT-0199]   Number of violations = 0.       (1st iteration)
   [INFO DRT-0267] cpu time = 04:04:37, elapsed time = 00:19:07, memory = 17490.39 (MB), peak = 19342.44 (MB)
   eco: 0 routing violations

with the three new cells at R8's places. Its sign-off run measured the same ECO size as R8's
(``cells_added`` 3, ``cells_removed`` 0, ``cells_resized`` 0, ``cells_moved`` 0,
``nets_rerouted`` 7) and R8's worst slack in every mode and corner (the table below). The
effective SDC of each of its two sign-off runs names R7's and R8's reference pins at SS and TT,
so the choice of reference repeats with the layout.

Comparing the nets of R7's and R8's final DEF text, exactly the seven nets above differ, and
sign-off's ``frozen`` check on R8 counts the rerouted nets below.

Each iteration still passes over every window of the block, because the router builds a
worker for every window whether it holds a net to route or not, and that cost (about 9 minutes
an iteration at 14 threads) stays. It is the residue of the whole-block route, not a cause of
it, and no attempt was made to narrow it further.

Sign-off of R8
--------------

``signoff run signoff/xmv_rev2.toml --release`` judged R8 with every check (the sign-off run
record, Revision 2; the whole run with ``--record`` was stopped when the machine ran out of
memory) and ended::

   SIGNOFF PASS xmv_rev2: 31 passed; not applicable: antenna, rebuilt, levels

Its ``frozen`` check, against R7's final database, kept placement, pins, pin order, outline and
clock tree with 0 changes each, with no cell under ``except``, and measured:

.. list-table::
   :header-rows: 1

   * - ``cells_added``
     - ``cells_removed``
     - ``cells_resized``
     - ``cells_moved``
     - ``nets_rerouted``
   * - 3
     - 0
     - 0
     - 0
     - 7

The filler cells are not counted: the ten that gave way and the one placed anew appear in none
of these figures. ``equiv`` proved R8's final netlist against the patched synthesis (6 of 6),
``rtl`` against the patched RTL, and ``gatesim`` ran the patched bench, which expects
0x584D5602 in the ID register, on the final netlist (24 of 24 runs).

Worst slack of each mode and corner, extracted, R7 beside R8 (ps):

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

The worst paths of both layouts are port paths far from the change (``st_data[178]`` out and
``st_ready`` in for setup, ``fab_rd_data[216]`` in for hold), and they moved by 1.4 ps of setup
and 1.5 ps of hold at TT and 0.6 ps of hold at SS, but not at FF. Sign-off counts the port
budgets from the register whose clock arrival lies nearest the mean over all registers, and
writes it as ``-reference_pin`` into each corner's effective SDC. Those files of the two release
runs name different registers at SS and TT and the same at FF:

.. list-table::
   :header-rows: 1

   * - Corner
     - Reference pin, R7
     - Reference pin, R8
   * - SS
     - ``st_data[60]_reg/CLK``
     - ``u_op_queue.entry_nbytes[1][32]_reg/CLK``
   * - TT
     - ``u_line_buffer.written[132]_reg/CLK``
     - ``u_byte_xbar.coarse_info[30]_reg/CLK``
   * - FF
     - ``u_op_queue.desc_select[7]_reg/CLK``
     - ``u_op_queue.desc_select[7]_reg/CLK``

At TT the new reference's rising arrival is 1.4 ps later (301.3 against 299.9 ps) and its
arrival at the hold check 1.4 ps earlier (262.9 against 264.3 ps), which is the whole move of
the port paths. What shifted the mean enough to change the choice between two registers so
near it was not traced: the clock nets' wires are R7's, as the final DEFs differ in the seven
changed nets alone. The paths through the three new cells have hundreds of picoseconds of setup slack and at least
42.3 ps of hold (``build/rev2/timing.rpt``, from ``eco/rev2/timing.tcl``)::

   eco timing: max slow slack 435.4 ps through eco_rev2_bit1/Y, from req_addr[2]_reg/QN to ack_rdata[1]_reg/D
   eco timing: max slow slack 509.0 ps through eco_rev2_bit1/Y, from halted_reg/QN to ack_rdata[1]_reg/D
   eco timing: max slow slack 436.9 ps through eco_rev2_bit0/Y, from req_addr[6]_reg/QN to ack_rdata[0]_reg/D
   eco timing: max slow slack 446.4 ps through eco_rev2_bit0/Y, from dst_sweep_busy_reg/QN to ack_rdata[0]_reg/D
   eco timing: max slow slack 564.4 ps through eco_rev2_select/Y, from req_addr[9]_reg/QN to ack_rdata[1]_reg/D
   eco timing: min fast slack 42.3 ps through eco_rev2_bit1/Y, from u_regs.counter[2][1]_reg/QN to ack_rdata[1]_reg/D
   eco timing: min fast slack 58.0 ps through eco_rev2_bit0/Y, from u_regs.counter[1][0]_reg/QN to ack_rdata[0]_reg/D
   eco timing: min fast no path through eco_rev2_select/Y, whose inputs cross from hclk

Clock report at each corner, from each configuration's sign-off SPEF: R7's from ``make
clock-report`` on R7's sign-off run, R8's from ``make clock-report-rev2
CLOCK_SIGNOFF_REV2=build/signoff/release_rev2``, since R8's whole run did not finish. Latency
minimum and maximum are over every register, and the spread is the port registers' largest
distance from the mean (ps).

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - Latency R7
     - Latency R8
     - Mean R7
     - Mean R8
     - Spread R7
     - Spread R8
   * - SS
     - clk
     - 311.2 to 463.1
     - 311.2 to 463.1
     - 390.2
     - 390.2
     - 39.1
     - 39.1
   * - SS
     - hclk
     - 116.9 to 138.3
     - 116.9 to 138.2
     - 127.2
     - 127.2
     - 1.9
     - 1.9
   * - TT
     - clk
     - 226.2 to 342.2
     - 226.2 to 342.2
     - 282.2
     - 282.2
     - 33.2
     - 33.2
   * - TT
     - hclk
     - 80.9 to 96.6
     - 80.9 to 96.6
     - 88.5
     - 88.5
     - 1.8
     - 1.8
   * - FF
     - clk
     - 179.5 to 276.0
     - 179.5 to 276.0
     - 221.9
     - 221.9
     - 31.3
     - 31.3
   * - FF
     - hclk
     - 61.2 to 73.8
     - 61.2 to 73.8
     - 67.2
     - 67.2
     - 1.7
     - 1.7

Picture
-------

.. image:: xmv_rev2_eco_region.png

The ECO region, 14 by 18 um around the new cells, with the seven rerouted nets dark over the
other wiring of M2 to M7 (``eco/rev2/region_image.py``, from R8's final DEF).

Not checked
-----------

Where the 22 violations of the route's first iteration stood was not recorded. The ECO's timing
check stops on a miss and does not repair one, since a repair would place or size cells after
the route; R8 needed none. The router's pass over every window of the block stays, at about 9
minutes an iteration on a quiet machine.
