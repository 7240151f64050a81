Revision 4: the reset crossing
==============================

Revision 4 mends the way a reset of the ``clk`` domain alone reaches the AHB-Lite slave, and is
built from the RTL by the flow (Hulun-XMV specification, Resets and Revision 4). R11 is its
build from an empty build folder and its sign-off.

The defect
----------

In release 1.0 and revisions 2 and 3 the ``clk`` domain's reset ``rst`` reaches the slave only as
a level through the two-flop ``u_core_reset_sync``. ``rst`` is high for exactly as many ``clk``
cycles as ``rst_n`` was sampled low, and the legal minimum of 4 cycles is 4.0 ns, shorter than
an ``hclk`` cycle at 4.1 ns. Two failures follow.

* No ``hclk`` edge samples the pulse. A transfer waiting in ``WAIT_ACK_HIGH`` leaves only on the
  synchronized acknowledge or reset, and the ``clk`` side's reset has cleared ``req_low_seen``
  while the request stayed high, so ``xmv_regs`` never serves it. ``hreadyout`` stays low until
  ``hresetn``.
* The slave sees the reset two or three ``hclk`` edges late. A request that it raises after the
  ``clk`` side has left reset is served, while the slave, seeing the reset before the
  acknowledge, answers ERROR. The write then holds after the reset, and a refused PURGE or
  CLEAR_COUNTERS acts.

The crossing reason that the sign-off configuration gave for ``rst_reg`` held only for pulses
longer than an ``hclk`` period.

The mend
--------

The ``clk`` side now reports its reset in a four-phase handshake of its own
(``u_regs.hs_reset`` and ``u_ahb_slave.core_reset_seen``, each behind a two-flop synchronizer).
The report rises two edges after ``rst``, once the answer to the previous report has fallen, and
falls once the slave has answered and ``rst`` has ended. Until then ``reset_pending`` holds the
``clk`` half of the register handshake in reset. The slave answers one ``hclk`` cycle after its
synchronizer shows the report, ends with ERROR any transfer in ``LOAD`` or ``WAIT_ACK_LOW`` that
saw it, without raising its request, and drops the request of one in ``WAIT_ACK_HIGH``. The
acknowledge is no longer cleared by ``rst``: it is held until the request falls, so an access
made before the reset still ends with OKAY. The new cells are five flip-flops (``core_reset``,
``reset_pending``, ``core_reset_seen`` and the synchronizer's two stages) and their gates. The
ID register's revision field becomes 0x04.

The interface gives the figures that follow (Hulun-XMV interface, Resets): the slave sees the
reset within 5 ``hclk`` cycles of ``rst_n`` falling (unchanged), a waiting transfer then ends
within 2, and the normal response returns within 9 ``hclk`` cycles of ``rst_n`` rising (5 before
the mend, when the slave could miss the reset altogether), with up to 5 more for a reset that
follows the previous one closely.

Tests
-----

Three testbench tests were added from the interface, and the bench's response checks now
follow the figures above. They were run on the RTL of commit ba464b0 (release 1.0's RTL, whose
reset crossing the first three layouts share) and on the mended RTL, in ``make sim``:

.. list-table::
   :header-rows: 1

   * - Run
     - RTL of ba464b0
     - Mended RTL
   * - ``test=reset_pulse,reset_write,reset_pair +hclk_ns=4.0``
     - fails: a SCRATCH write of 0x5C000003 ended with ERROR and was made (trial 3)
     - passes, 2.0 s
   * - ``test=reset_write`` alone
     - fails: a PURGE refused with ERROR acted (``op_ready`` still low 265 cycles after the
       reset, STATUS 0x30), and ERROR SCRATCH writes were made
     - passes
   * - ``test=reset_pair`` alone
     - fails: SCRATCH held 0x5C000017 after the second reset
     - passes
   * - ``test=reset_pulse +hclk_ns=4.1``
     - fails: an ERROR write made (trial 11); 10 transfers hang
     - passes, 0.8 s
   * - ``test=reset_pulse +hclk_ns=8.0``
     - fails: a read made after the reset returned OKAY (trial 34); 37 transfers hang
     - passes, 1.4 s

The hangs were counted in a copy of the bench without its stop after ten errors, which ends the
real runs before they reach those trials. At 4.0 ns the old RTL hangs only through a metastable
first stage, which zero-delay simulation does not model, so no hang is seen there. The worst
figures on the mended RTL: a transfer waiting at the fall ended 6 ``hclk`` cycles after it, the
first address phase with the normal response came 5 cycles after the rise (7 for close pulses),
and the longest data phase was 7 cycles.

``tests/cases/reset_report_fault.patch`` makes the slave raise its request after it has seen the
report. The sign-off faults check plants it, and only the 4.0 ns run catches it (about 14
``reset_write`` trials and one ``reset_pair`` trial).

Not tested: both resets overlapping, ``hclk`` stopped across a reset, ``hresetn`` pulses inside
the reset windows, and a refused CLEAR_COUNTERS, which cannot be observed because the counters
are 0 after reset and nothing counts during the sweep. The bench judges "within N cycles" by
the address phase more than N ``hclk`` periods after the edge, not by the specification's
tighter 4T + 4H.

The layout (R11)
----------------

R11 built the mended RTL from an empty build folder with ``make gds eco`` at 8 threads (14 for
the routes), and then again from each stage that changed. Its layout of record is that of commit
b37ce50, whose RTL is commit 52df4fc's.

The first route met no timing. Its global route read -47.3 ps of setup after repair, and the
ECO stage, at extracted parasitics, -21.9 ps at ``st_data[113]_reg`` with 103 endpoints failing,
all on the ``st_ready`` tree. The ECO stage's full repair then stopped on RSZ-0074 (no global
route for a net of that tree). The worst path crossed the block::

   st_ready (in)          pin at x 328.5, y 3.1 um
   wire3328/Y             x 305.6      rebuffer3334/A after 44.5 ps of wire
   _53535_/Y              x 145.0      rebuffer16102/A after 50.0 ps of wire
   _53639_/Y              x 44.2       st_data[113]_reg/D
                          -21.9  slack (VIOLATED)

196 of the 256 ``st_data`` registers stood in the west half, beside the data that they take from
the crossbar and the skid, and the ``st_ready`` tree that selects every one of them had to follow.
The interface gives ``st_ready`` 450 ps inside the block, and the specification's floorplan puts
the output registers along the east edge. ``flow/store_region.tcl`` now holds the store port's
335 registers (those that ``st_ready`` reaches and those that drive ``st_*``) in a fence beside
the ``st_*`` pins, 5.45 by 90.18 um. At half density the fence held one padded register a row
beside its tap cell, and the legalizer could not place the last one (DPL-0017), so it is sized
for a quarter. Placement, clock tree and routes were run again from there:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Time
   * - placement, after repair (ideal clocks)
     - +7.0
     - -11.8
     - 1.6 min
   * - clock tree, after repair
     - (port registers within 39.0 ps of the mean)
     -
     - 8.7 min
   * - global route, before repair
     - -23.4
     - -41.1
     -
   * - global route, after repair
     - +9.4
     - +10.9
     - 11.7 min
   * - detailed route
     -
     -
     - 46 min at 14 threads, 34.7 GB at its peak
   * - ECO stage, before repair (extracted)
     - -4.8
     - -1.0
     -
   * - ECO stage, final database (extracted)
     - +4.9
     - +6.9
     - 11.6 min

The global route had no overflow, with 817,964 um of wire. The detailed route ended without a
violation in its seventh iteration (19,561, 4,185, 3,178, 103, 5, 1, 1, 0), with 681,800 um of
signal wire and 800,025 vias. Synthesis (1.2 minutes) and the floorplan (1.1 minutes) were kept
from the first build, since their inputs did not change.

The first ECO stage on this route mended setup with three Vt swaps and one resize and hold with
two buffers, but read 129.0 ps of clock slew at the slow corner, which its clock repair could
not lower. Three leaves of the line buffer's skid gates each drove registers of lane 0's entry
at x 33 to 35 um and skid registers at x 162 um from one BUFx24, 127 to 129 um apart; the fence
had drawn the skid east. The ECO stage now splits such a leaf at its widest gap, the far part on
a copy of the driver. It split the three, and routed the 19 nets that changed with the clock
nets' non-default rules at the layers' spacing and the other clock wires kept aside, as in
revision 2's ECO, and the route ended with no violation.

Sign-off
--------

``make signoff`` on R11's build found every stage current and ended ``SIGNOFF PASS xmv: 29
passed`` with an empty pending list, then ran every own check, each passing and each self-test
failing on its bad inputs, in 30 minutes in all (Sign-off runs, Release 1.2). Against R7:

.. list-table::
   :header-rows: 1

   * - Figure
     - R7 (release 1.0)
     - R11 (revision 4)
   * - synthesized cells, flops
     - 51,056, 12,575
     - 51,469, 12,580
   * - setup at SS, TT, FF in ``func``
     - +5.4, +108.5, +156.4 ps
     - +4.9, +145.9, +196.2 ps
   * - hold at SS, TT, FF
     - +22.9, +20.1, +12.6 ps
     - +7.9, +10.7, +2.8 ps
   * - clock slew at TT, port registers from the mean at SS
     - 49.7 ps, 39.1 ps
     - 47.6 ps, 38.7 ps
   * - power at TT, IR drop on VDD and VSS
     - 130.0 mW, 1.50%, 1.17%
     - 129.6 mW, 1.47%, 1.17%
   * - signal wire, vias
     - 699,388 um, 800,174
     - 681,338 um, 800,123
   * - SLVT share, scan chains
     - 8.9%, 780 or 781 and 89
     - 8.7%, 780 or 781 and 90

The hold margin at FF fell from 12.6 to 2.8 ps, on the fabric data input ``fab_rd_data[132]``,
one of the two hold misses that the ECO stage mended with a buffer. The ECO stage's own session,
which holds both corners, read +6.9 ps there. Hold was not repaired with a larger margin, and a
chip that times the block flat has that little margin on the fabric data inputs.

Not measured on R11: the SRAM clock pin slew that read 60.5 ps at TT in R7, and the view
check's differences by port, which passed at every corner but were not tabled.
