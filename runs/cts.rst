Clock tree runs
===============

The clock tree stage (``make cts``, flow/cts.tcl) builds the ``clk`` and ``hclk`` trees on the
placed block with the stitched scan chains, hangs the twenty SRAM clock pins on the register
tree, reads the functional constraints again so that port budgets count from the built tree,
and repairs setup and then hold at the slow and fast corners. All three runs below started
from the same placed database (commit a460967, setup slack -15.6 ps at the slow corner with
ideal clocks, on ``scan_out[0]``).

C1: hold repair stopped
-----------------------

The tree itself was built (``-sink_clustering_enable``, BUFx4, x8 and x12 in LVT, clock wires
estimated on M5), and the SRAM pins were hung on the nearest ungated leaf, 6 to 31 um from its
buffer. Before repair the tool reported::

   worst slack max -219.8
   worst slack min -99.4

Setup repair brought the ten failing clock-gate enables to -110.2 ps. Hold repair then
stopped the stage::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 11751 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

C2: SRAM clock pins two levels above the leaf
---------------------------------------------

To clock the SRAMs ahead of the registers that write them, their pins were hung on the net two
levels above the nearest leaf. Those nets' buffers stood up to 91 um away, and the SRAM clock
arrived at 711.9 ps against 374.1 ps at the earliest register (setup skew 367.8 ps, worst hold
-283.5 ps). The run was stopped and the change dropped.

C3: leaf hang, delay cells for hold
-----------------------------------

As C1, with the kit's HB delay cells allowed for hold repair (the platform's ``*xp*`` pattern
bars them) and up to 40% new buffers. After repair::

   [INFO RSZ-0046] Found 8871 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 10071 hold buffers.
   worst slack max -113.5
   tns max -117.8
   worst slack min -9.7
   Design area 21653 um^2 51% utilization.

The clock gates are clocked about 200 ps before the registers that they gate (231 ps against
477 ps at the slow corner), because each gated sub-tree takes that long. The worst setup paths
all end on a gate's ENA pin, whose setup is 57 to 61 ps:

.. list-table::
   :header-rows: 1

   * - Gate enable
     - Slack before repair (ps)
     - Start of the path
   * - ``u_store_port.u_request_gate``
     - -219.9
     - ``output_credit_reg``, ten gate levels through the beat issue
   * - ``u_store_port.u_output_gate``
     - -216.7
     - ``st_ready`` (550 ps input delay)
   * - ``u_line_buffer.u_pending_gate``
     - -191.1
     - ``output_credit_reg``
   * - ``u_line_buffer.g_skid[2].u_gate``
     - -115.0
     - ``u_line_buffer.fabric_high[5]_reg``

Of the hold buffers, 6,007 sat directly in front of an SI pin: the chains, stitched by place
before the tree existed, join flops on different leaves, gated and ungated, whose clocks differ
by up to 140 ps.

Fixes that followed
-------------------

- The chains are reordered by clock leaf right after the tree is built (flow/scan_reorder.tcl).
  Tried on the C3 database, it left 2,517 of 12,575 shift paths between leaves, removed 5,555
  buffers that had served only the old shift paths, and the reordered netlist passed the scan
  flush on all 17 chains.
- The registers behind the request, output, state and pending gates lose their clock gates
  and take their enables on the D side, and each line-buffer skid entry gets four gates of a
  quarter of its bits (commit c7b5803, which became the frozen RTL).

C4: frozen RTL, chains reordered by leaf
----------------------------------------

The same flow from synthesis on, at commit c7b5803 (49,263 cells, 67 clock gates). Placement
ended at -11.5 ps of setup with ideal clocks (-203.2 before repair, 339 endpoints, most of them
``st_data`` bits behind the new hold multiplexers that ``st_ready`` selects). After the tree::

   scan_reorder: 17 chains reordered by leaf, 2361 shift paths between leaves, 1 buffers removed
   worst slack max -81.4
   worst slack min -67.8
   [INFO RSZ-0046] Found 3648 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5353 hold buffers.
   worst slack max -41.3
   tns max -6062.0
   worst slack min -27.3
   Design area 21240 um^2 50% utilization.

Against C3, the hold endpoints fell from 8,871 to 3,648 and the hold buffers from 10,071 to
5,353, and no clock-gate enable is among the failing paths. The worst setup paths now end on
``st_data`` bits, from ``st_ready`` through the buffer tree that drives the 334 hold-multiplexer
selects, 41 ps short; the global route stage repairs them further.


Clock slew and port skew for R6
-------------------------------

R5's whole sign-off run failed the clock checks::

   slew/func/TT            81.167 ps (at most 60), u_line_buffer.head_slot[0]_reg/CLK; 31 of 12575 pins over
   port_skew/func/SS/clk   0.056691 ns (at most 0.05), st_data[126]_reg/CLK at 0.452, mean 0.3953; 61 of 2588 port registers over
   port_skew/func/TT/clk   0.05149 ns (at most 0.05), st_data[126]_reg/CLK at 0.3374, mean 0.2859; 31 of 2588 port registers over

Reading R5's extracted tree at TT, clock net by clock net, gave three kinds of slow net. Leaves
that carried one or two SRAM clock pins (25 fF each) behind a BUFx8 reached 60 to 81 ps. The
leaves of the translation unit's stage-3 gate spanned 90 to 107 um behind a BUFx12 and reached
65 to 68 ps. And on the placed tree, several nets of the level above the register leaves had
their driver 20 to 76 um away from its sinks, where the tree builder had left the branch point
beside the line-buffer macros (``clknet_5_1__leaf_clk_regs``, 126.7 ps at the sinks with a
driver slew of 20 ps). Sizing such a driver up changed nothing, since the wire sets the slew.

The R5 estimates correlate with the extraction. On clock nets, extraction at TT read 1.0 to
1.2 times the placement estimate with M5 clock wires for leaves that carry SRAMs, and less for
long nets, and the slow corner read 1.4 times the typical one. A target of 60 ps at the slow
corner on those estimates keeps every clock pin near 50 ps at TT.

The tree stage now does the following after the tree builder (flow/cts.tcl, flow/cts_repair.tcl
and flow/clock_slew.tcl).

- Each SRAM clock pin joins the nearest ungated register leaf that has no SRAM yet, so no leaf
  carries two.
- Every clock net whose estimated slew at the slow corner exceeds 60 ps is repaired, one step a
  round: a driver more than 10 um from the centre of its sinks moves there once, otherwise it is
  sized up (BUFx4, x8, x12, x16f, x24), and a leaf whose driver is already the largest is split
  in two by location.
- The clock arrival of each port register at the slow corner is compared with the mean over
  every register of ``clk``, as the port budgets count from it. A leaf whose port registers
  arrive more than 35 ps after the mean has its driver and the driver above it sized up one
  step, and one that arrives that much before the mean gets a buffer in front of its driver. A
  round that leaves the worst port register further from the mean is undone, and the balance
  stops.

The steps were tried on R5's placed database before R6.

.. list-table::
   :header-rows: 1

   * - Try (on R5's placement)
     - Outcome
   * - SRAM pins on a buffer of their own, fed from the net above the nearest leaf
     - the nets above the leaves reached 127 ps, because their drivers stood far from the
       SRAMs; dropped
   * - slew repair by sizing and splitting only
     - did not converge, since the slow nets were set by their wires
   * - SRAM pins kept off leaves that clock port registers
     - SRAM pins ended on leaves 50 to 95 um away; dropped
   * - the steps above, without port balance
     - 14 drivers moved and 15 sized up, no clock net over 60 ps at the slow corner after three
       rounds; port registers within 45.1 ps of the mean (R5's tree by the same estimate, 48.3 ps)
   * - late leaves moved up a level, onto the net above their driver's driver
     - the worst port register went from 45.1 to 69.3 ps, as the nets above were overloaded;
       dropped
   * - late leaves' drivers and the drivers above them sized up (the step above)
     - 45.1 ps, then 40.1 ps after one round; the next round read 48.8 ps and was undone

A repair round first read some slews from before the estimate that it had just made, and the
rounds saw no change. The rounds now compute the delays afresh after each estimate.

R6's whole sign-off run (the sign-off run record) read the port registers within 42.2 ps of
the mean at every corner, against 56.7 ps in R5, so the port skew is closed. The clock slew is
not::

   fail slew/func/TT: 75.337 ps (at most 60), u_line_buffer.g_skid[2].data[20]_reg/CLK;
        17 of 12575 pins over

The pins over the limit are on the leaves of the line buffer's skid gates, which the tree
stage's estimate put under 60 ps at the slow corner. Extracted, the same leaves read 80.1 ps at
the slow corner in the ECO stage and 75.3 ps at TT in sign-off, a ratio of 1.06 where the
estimates had given 1.4, so the estimate of these leaves, not the target, is what falls short.

Third attempt at the clock slew: leaf drivers on their registers (R7)
---------------------------------------------------------------------

All 17 pins over the limit in R6 hang on one leaf,
``clknet_3_1__leaf_u_line_buffer.g_skid[2].g_lane[0].u_gate.gated_clk``: 18 registers spread
over 20 um at x = 29 to 37 um, y = 51 to 71 um, driven by a BUFx12 at (42.7, 86.0), 33 um from
their centre. The next pin below the limit, at 58.9 ps, is an SRAM clock pin on an ungated
leaf. Counted on R6's repaired tree, 44 of the 1,547 leaves had their driver more than 10 um
from the centre of their registers, 11 of them more than 30 um, and all 44 belong to gated
trees: the skid gates of the line buffer and the translation units' stage-3 and refill gates.
The tree builder puts the leaf buffers of such a small tree on its taps, and where the gate's
registers are scattered (skid entry 2's reach from x = 29 to 115 um), the taps stand away from
the registers that each leaf drives. The slew repair moved a driver only on a net over its
target, and the estimate put this leaf under 60 ps at the slow corner, so it stayed.

The tree stage now moves every leaf driver that stands more than 10 um from the centre of its
registers to that centre before the slew rounds (flow/clock_slew.tcl), whether or not its
estimate is over the target. In R7's tree stage, which started from a placement identical to
R6's, this moved 49 leaf drivers. The rounds then moved 9 more drivers on the nets above and
sized up 16, and no clock net read over 60 ps at the slow corner after three rounds (R6: 14
drivers moved and 15 sized up). Port registers came within 41.8 ps of the mean on the estimate
after the balance's second round (R6: 40.1 ps). On R7's repaired tree, 9 leaves had their
driver more than 10 um from their registers' centre, none more than 24.1 um (R6: 44 and 48.6 um).

.. list-table::
   :header-rows: 1

   * - Sign-off, clocks
     - R5
     - R6
     - R7
   * - clock slew at TT, register clock pins
     - 81.2 ps, 31 pins over
     - 75.3 ps, 17 pins over
     - 49.7 ps, none over
   * - port registers from the mean arrival, SS
     - 56.7 ps
     - 42.2 ps
     - 39.1 ps
   * - the same, TT
     - 51.5 ps
     - 35.0 ps
     - 33.3 ps
   * - the same, FF
     - not recorded
     - 33.1 ps
     - 31.4 ps
   * - mean arrival of ``clk``, SS, TT and FF
     - 395, 286 and 225 ps
     - 392, 283 and 223 ps
     - 390, 282 and 222 ps
   * - clock skew over all registers (sign-off's figure)
     - not recorded
     - 105.3 ps
     - 99.5 ps

The clock slew is closed. The ECO stage read R7's clock pins at up to 67.3 ps at the slow
corner, extracted (R6: 80.1 ps), and left the tree as it was. One weakness remains: the clock
pin of the SRAM ``u_line_buffer.u_bank0_lane2.u_ram`` reads 60.5 ps at TT (R6: 58.9 ps), which
sign-off does not judge, since its clock slew counts register clock pins only (the sign-off run
record, Whole run on R7).

Clock trees of R7 at every corner (``make clock-report`` on the final database with sign-off's
SPEF of each corner; latency over every register and macro clock pin, mean over every register,
spread the port registers' largest distance from the mean, in ps)::

   corner clock latency min latency max   skew port regs    mean  spread
   SS     clk         311.2       463.1  151.9      2588   390.2    39.1
   SS     hclk        116.9       138.3   21.3        85   127.2     1.9
   TT     clk         226.2       342.2  116.0      2588   282.2    33.2
   TT     hclk         80.9        96.6   15.7        85    88.5     1.8
   FF     clk         179.5       276.0   96.5      2588   221.9    31.3
   FF     hclk         61.2        73.8   12.6        85    67.2     1.7

On the rising edge of ``clk``, the latest pin is ``ack_rdata[10]_reg`` at SS and the clock pin of
``u_line_buffer.u_bank0_lane0.u_ram`` at TT, and the earliest is
``u_store_port.entry_data[1430]_reg`` at both. Sign-off's own skew figure is 99.5 ps.
