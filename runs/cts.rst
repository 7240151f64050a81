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
