Hulun-XMV integration notes
===========================

Each of the chip's eight cores carries one Hulun-XMV, the flat ASAP7 block ``xmv``. Its outline,
fixed at RTL freeze, is a die of 328.914 by 132.840 um with a core of 326.754 by 130.680 um
inside a margin of 1.08 um. It sits between the core's operation decoder and table
walker on its north edge, the cache fabric on its west edge and the store path on its east
edge, and it has an AHB-Lite register port and the scan pins on its south edge. The ports,
handshakes, registers and reset behaviour are specified in Hulun-XMV interface.

The block to integrate is release 1.2, revision 4, run R11, whose whole sign-off run in both
modes at SS, TT and FF ended SIGNOFF PASS with an empty pending list (Sign-off runs, Release 1.2).
Its outline, pins, clocks and budgets are those of release 1.0 (run R7), with which these notes
were first written. A figure names the run that made it, and the figures that a chip needs to
time and feed the block (clock arrivals, port slacks, power, drop, scan chains, views) come from
R11.


Clocks
------

The block has two clocks, each with a separate tree inside. The chip drives both pins at these
periods.

.. list-table::
   :header-rows: 1
   :widths: 12 24 12 12 40

   * - Pin
     - Position
     - ``func``
     - ``shift``
     - Drives
   * - ``clk``
     - north edge, near the middle
     - 1.0 ns
     - 10 ns
     - every register outside the AHB-Lite slave, and the 20 macro clock pins
   * - ``hclk``
     - south edge, east end
     - 4.0 ns or longer (250 MHz or slower)
     - 10 ns
     - the AHB-Lite slave and its half of the register handshake

In both modes the constraints give both clocks 30 ps of setup and 8 ps of hold uncertainty, and
the chip's jitter must fit inside them. On-chip variation is modelled by derating early cell and
net delays by 0.95 and late ones by 1.05. The cell delays of the SRAM macros get 0.90 and 1.10.
The target corner is SS (0.63 V, 100 C), and sign-off times both modes at SS, TT and FF, hold
included.

``clk`` and ``hclk`` are asynchronous. The chip may take them from unrelated sources, because
every signal that crosses between them passes a two-flop synchronizer or the four-phase register
handshake. It must not run ``hclk`` faster than 250 MHz, because the handshake's recovery from
an ``hresetn`` alone relies on ``clk`` seeing a request that was high for a single ``hclk``
cycle (Hulun-XMV specification, Resets). ``hclk`` may stop while no register transfer is under
way, and the ``clk`` domain runs without it.

The scan shift clock is the pair of clock pins, driven at 10 ns (100 MHz) while ``scan_en`` is
high. One shift clock may drive both pins, as it does in the scan flush, or two clocks may,
because no chain mixes the domains and the shift constraints keep them asynchronous.

Port budgets count from the mean clock arrival at the block's registers, not from the clock
pin. ``make clock-report`` gives the insertion delay of each tree at SS, TT and FF on the final
database, and sign-off gives R11's mean arrival at each corner: 430, 313 and 248 ps on ``clk``
and 159, 112 and 86 ps on ``hclk`` at SS, TT and FF (R7: 390, 282 and 222, and 127, 88 and 67).

The kit's Liberty for both SRAM macros is a single typical model (tt, 25 C), which is why the
macros are derated twice as much as the cells. Every timing figure on a path through a macro is
therefore an estimate. The port figures below are not estimates, because every port is
registered next to its pin and no port path passes a macro. The power and IR-drop figures under
Power and floorplan rest on the macros' typical models and the specification's power per macro,
and are estimates as well.


Resets
------

Each clock domain has a separate active-low reset, and either may be asserted alone in
mid-traffic. Both act as synchronous resets inside, because no ASAP7 scan flop has an
asynchronous one, and each therefore needs its clock running.

``rst_n`` resets the ``clk`` domain, which is the core side as a whole. The chip may assert it
at any time, without regard to ``clk``, and must hold it low for at least 4 ``clk`` cycles. It
passes a two-flop synchronizer, and the domain enters and leaves reset a fixed number of edges
after the pin changes (Hulun-XMV interface, Resets, gives the edges). While the domain is in
reset, every valid and ready output of the ``clk`` ports is 0, and incoming operations, walk
responses and fabric beats are ignored. Every operation, fetch, store beat and completion in
flight is dropped, and the registers take their reset values. The AHB-Lite slave is not reset
by ``rst_n``, and it answers every transfer with ERROR once it sees the ``clk`` domain in reset.
The chip must reset the fabric, the walker, the store path and the core's operation and
completion logic together with ``rst_n``, because the block expects no answer to a request made
before the reset.

After ``rst_n`` is released, the translation caches are swept invalid in 256 cycles, and
``op_ready`` stays low until the sweep ends. STATUS shows the sweep meanwhile. Register
transfers get their normal response again as soon as the slave sees the domain out of reset.

``hresetn`` resets the AHB-Lite slave alone. The chip may assert it at any time and must release
it synchronously to ``hclk``, within the port's budget. While it is low, ``hreadyout`` is 1,
``hresp`` is OKAY, ``hrdata`` is 0, and a transfer under way is abandoned. A write that such a
transfer carried is made once or not at all, and only to the register it addresses. The ``clk``
domain runs on with its operations, walks, fetches, stores and completions, and keeps its
register contents and counters. A transfer whose address phase falls on the first ``hclk`` edge
after the release is taken.

The testbench run ``test=resets`` asserts each reset alone in mid-traffic and makes an access in
the first cycle after each ends, and three further runs cross register transfers with short
``rst_n`` pulses at many phases of the two clocks. In the four-state reset simulation (``make
fourstate``, run in R11's ``make signoff``), each of the 10 control outputs (29 bits) is known
once its reset has acted, over 1,000 ``clk`` and 245 ``hclk`` cycles.


Port budgets
------------

Every budget is an external delay against the mean clock arrival at the block's registers, and
the chip's part of each path must fit inside it. For an input, that part runs from the arrival
to valid data at the pin, and it includes the partner's clock offset from the block's mean, its
clock-to-output, its logic and the wire. For an output, it runs from the pin to the partner's
register and includes that register's setup time and clock offset.

.. list-table::
   :header-rows: 1
   :widths: 42 12 23 23

   * - Ports
     - Clock
     - ``func``
     - ``shift``
   * - ``op_*``, ``cpl_*``, ``walk_req_*``, ``walk_rsp_*``
     - ``clk``
     - 450 ps
     - 4.0 ns
   * - ``fab_req_*``
     - ``clk``
     - 500 ps
     - 4.0 ns
   * - ``fab_rd_*`` (inputs only)
     - ``clk``
     - 550 ps
     - 4.0 ns
   * - ``st_*``
     - ``clk``
     - 550 ps
     - 4.0 ns
   * - AHB-Lite, including ``hresetn``
     - ``hclk``
     - 1.6 ns
     - 4.0 ns
   * - ``scan_en``, and ``scan_in`` and ``scan_out`` of chains 0 to 15
     - ``clk``
     - 450 ps
     - 4.0 ns
   * - ``scan_in[16]``, ``scan_out[16]``
     - ``hclk``
     - 450 ps
     - 4.0 ns
   * - ``rst_n``
     - none
     - none
     - none

The minimum external delay is 0 on all ports in both modes. An input must therefore hold its
value until the block's mean clock arrival, and an output may change from that arrival on, so
any further hold time that a partner's register needs must come from the chip. Each input was
timed as driven by a ``BUFx2_ASAP7_75t_R`` and each port with a 5 fF load. ``rst_n`` has no
budget. Its path from the pin to the first flop of the reset synchronizer is bounded to 1.0 ns
without clock latency, with no hold check.

What each budget leaves inside the block is derived in Hulun-XMV specification, Port budgets. In
R11, every port path meets its budget for setup and for hold, in both modes at SS, TT and FF with
sign-off's extracted parasitics. The worst setup path of the block lies between registers, from
``u_byte_xbar.coarse_info[11]_reg`` to ``beat_data[144]_reg`` at SS (4.9 ps to spare), and the
worst hold path starts at the input ``fab_rd_data[132]`` at FF (2.8 ps), so a chip that times
the block flat has little hold margin on the fabric data inputs. The rest of this paragraph
gives R7's figures. The ``st_ready`` paths, which select the next value of each
``st_*`` register bit, are the worst setup paths between registers at TT and FF, with 114.4 and
158.1 ps to spare, and the ``st_data`` outputs the worst of all at TT and FF (108.5 and
156.4 ps). The worst hold paths of the whole block start at inputs: ``op_len[6]`` at SS
(22.9 ps) and ``fab_rd_data[216]`` at TT and FF (20.1 and 12.6 ps). The slack of the other port
groups is not recorded. A timing report from and to each group on R7's final database, with
sign-off's parasitics, would give it.


Pin order
---------

The pins follow the data from west to east. Operations, completions and table walks use the
north edge over the translation macros and the queue, fabric lines enter on the west edge at the
line buffer, store beats leave on the east edge beside the store port, and the register port and
the scan pins use the south edge. ``flow/xmv.pins`` gives each group its span of an edge. The
floorplan step spreads a group's pins evenly over its span in the order given, bus bits from bit
0 upward, and puts each pin on the nearest free track that no power strap of the pin layer
covers. Pins are 0.4 um deep, on M5 on the north and south edges and on M4 on the west and east
edges.

The positions are pin centres in R5's final database, measured from the west end of the north
and south edges and from the south end of the west and east edges (die 328.914 by 132.840 um).
Each group runs in the order given, west to east on the north and south edges and south to
north on the west and east edges. R5 places all 1,225 pins in the order and the spans of
``flow/xmv.pins``.

.. list-table::
   :header-rows: 1
   :widths: 16 7 8 7 16 46

   * - Interface
     - Pins
     - Edge
     - Layer
     - Position (um)
     - Order
   * - ``walk_req_*``
     - 71
     - north
     - M5
     - 131.8 to 162.6
     - ``walk_req_valid``, ``walk_req_ready``, ``walk_req_side``, ``walk_req_space``,
       ``walk_req_vpn``
   * - clock and reset
     - 2
     - north
     - M5
     - 163.7 and 165.3
     - ``clk``, ``rst_n``
   * - ``walk_rsp_*``
     - 45
     - north
     - M5
     - 166.8 to 229.5
     - ``walk_rsp_valid``, ``walk_rsp_ready``, ``walk_rsp_side``, ``walk_rsp_fault``,
       ``walk_rsp_frame``, ``walk_rsp_key``, ``walk_rsp_fp``
   * - ``op_*``
     - 189
     - north
     - M5
     - 233.4 to 279.5
     - ``op_valid``, ``op_ready``, ``op_tag``, ``op_len``, ``op_src_key``, ``op_dst_key``,
       ``op_src_space``, ``op_dst_space``, ``op_src_addr``, ``op_dst_addr``
   * - ``cpl_*``
     - 153
     - north
     - M5
     - 283.0 to 325.7
     - ``cpl_valid``, ``cpl_ready``, ``cpl_tag``, ``cpl_status``, ``cpl_len``, ``cpl_src_addr``,
       ``cpl_dst_addr``
   * - ``fab_rd_*``
     - 262
     - west
     - M4
     - 2.8 to 108.7
     - ``fab_rd_valid``, ``fab_rd_id``, ``fab_rd_data``
   * - ``fab_req_*``
     - 47
     - west
     - M4
     - 111.8 to 130.0
     - ``fab_req_valid``, ``fab_req_ready``, ``fab_req_id``, ``fab_req_addr``
   * - ``st_*``
     - 333
     - east
     - M4
     - 2.8 to 92.8
     - ``st_valid``, ``st_ready``, ``st_mask``, ``st_addr``, ``st_data``
   * - ``scan_*``, chains 0 to 15
     - 33
     - south
     - M5
     - 19.5 to 210.8
     - ``scan_en``, then ``scan_in[k]`` and ``scan_out[k]`` for k from 0 to 15
   * - ``scan_*``, chain 16
     - 2
     - south
     - M5
     - 243.9 and 244.8
     - ``scan_in[16]``, ``scan_out[16]``
   * - AHB-Lite
     - 86
     - south
     - M5
     - 245.7 to 323.3
     - ``hsel``, ``htrans``, ``hwrite``, ``hsize``, ``haddr``, ``hwdata``, ``hready``,
       ``hreadyout``, ``hresp``, ``hrdata``
   * - clock and reset
     - 2
     - south
     - M5
     - 324.3 and 325.2
     - ``hresetn``, ``hclk``

The north edge has no pins over the line buffer, whose partner is the fabric on the west edge.
Its pins begin at 40% of the edge, over the translation macros. The walker port sits in the
strip under these macros, with ``walk_req_*`` over the source unit and ``walk_rsp_*`` over
the destination unit. ``clk`` and ``rst_n`` stand between them at the middle of the edge, so
that the branches of the tree to the west and east ends are of about equal length. ``op_*`` and
``cpl_*`` lie over the operation queue, fault priority and completion unit in the north-east,
with the completions last.

On the west edge the fabric read data registers sit in a strip along the line buffer. The data
bits run in lane order with lane 0 at the south, and each lane's 64 bits arrive as one group for
the write registers in its channel. ``fab_req_*`` follows at the north end, beside the fetch
unit in the strip north of the array.

On the east edge ``st_*`` takes the southern 70%, beside the merger, the store skid and the
output registers at the end of the beat path. The north end faces the queue and completion unit,
whose pins are on the north edge, and stays free.

On the south edge, chain k of the sixteen ``clk`` chains takes the k-th of sixteen stripes of
``clk`` flops counted from the west, and the scan ports run in chain order from the west. A chain
runs up the west half of its stripe and down the east half, which brings both of its ends near
the south edge, and its input and output pins sit side by side. The east end of the edge holds
the AHB-Lite pins, next to the AHB-Lite slave and register file in the south-east. Chain 16 (the
``hclk`` flops) lies to their west, and ``hresetn`` and ``hclk`` at the very end, so that the
small ``hclk`` tree stays in that corner.


Obligations of the partners
---------------------------

The fabric must meet these rules.

* It returns all eight beats of each accepted fetch request, in address order, tagged with the
  request's ``fab_req_id``.
* It presents at most one beat per cycle. Gaps are allowed, and lines may interleave beat by
  beat.
* Its data includes every store beat that the store path accepted before it accepted the fetch
  request.
* It presents no beat while ``rst_n`` is low, and none that belongs to a request made before the
  last reset.

There is no ready on the read data, and the block never has more than 32 lines outstanding.

The walker must answer as follows.

* It answers every accepted request exactly once on ``walk_rsp_*``, with the request's side,
  after any delay and in either order between the two sides.
* It answers with ``walk_rsp_fault`` when the page has no translation, and otherwise with the
  frame, its storage key and its fetch-protect bit.
* Its answer is for the space ID and VPN requested, as its tables stand when it answers.

The block has at most one request in flight per side, and ``walk_rsp_ready`` is high whenever
the ``clk`` domain is out of reset.

The store path may hold ``st_ready`` low for any time. A store beat that it has accepted must be
visible to the fabric's later fetches, as stated above.

The core must take completions in order and may hold ``cpl_ready`` low, in which case the block
stops taking operations once its buffers are full. After a completion with status 1 to 5, the
core must follow the resume sequence below before it issues again.


Register programming
--------------------

After a mapping, a storage key or a fetch-protect bit has changed, software purges the
translation caches.

#. Change the translation tables so that the walker gives the new values.
#. Write 0x00000001 to CONTROL (PURGE).
#. Read STATUS until ``purge_done`` is 1 and ``purge_busy`` is 0. Meanwhile ``op_ready`` stays low,
   and the operations already accepted complete as usual.
#. Every operation accepted from then on uses the new values.

A translation fault is not cached, so mapping a page that faulted needs no purge.

After a completion with status 1 to 5, software resumes the engine.

#. Keep the failing completion's tag, status, ``cpl_src_addr``, ``cpl_dst_addr`` and ``cpl_len``.
   Every younger operation completes with status 8 and must still be accepted at ``cpl_*``.
#. Write 0x00000002 to CONTROL (RESUME), and issue nothing until STATUS shows ``halted`` 0 and
   ``resume_pending`` 0. The halt ends once every completion has been accepted.
#. Resolve the fault. A protection fault on a page whose key or fetch-protect bit changes also
   needs a purge.
#. Reissue the failed operation with the completion's addresses and remaining length, then the
   operations that completed with status 8, in their original order.

To count the events of some traffic, write 0x00000004 to CONTROL (CLEAR_COUNTERS) while the
engine is idle, run the traffic, and then read OPS_DONE, BEATS, EXCEPTIONS, WALKS and LINES.


Power and floorplan
-------------------

The supply pins are the M9 straps, 1.8 um wide and alternating every 3.6 um, with VSS centred
at x = 6.08 + 7.2k um and VDD at x = 9.68 + 7.2k um from the die's west edge, each over the
block's full height. The chip feeds them through straps of its own above M9, running west to
east over the whole block. Each rail has one every 44 um, the two alternating every 22 um, with
VDD centred at y = 11 + 44k um and VSS at y = 33 + 44k um from the die's south edge, and each
is joined by V9 vias to every M9 strap of its own rail that it crosses (135 crossings a rail).
The block's static drop is measured from those crossings (signoff/xmv.toml, written by
flow/feed_points.py), so the drop from the chip's bumps down to its feed straps adds to the
block's own and must be budgeted at the chip level, within the 3% that the two levels share.

The plan estimated 72 to 92 mW at the typical corner, of which 52 mW came from the macros at
the specification's 2 mW per ``fakeram7_128x64`` and 5 mW per ``fakeram_256x128``. Sign-off adds
that specified power to each macro's own Liberty power, which already counts a read or write in
every cycle, so its figure for the macros is conservative and the drop with it. On the bench's
workload at TT it measured 129.6 mW for R11, of which 108.7 mW is in the macros and 2.7 mW is
leakage, and a static drop of 1.47% (10.3 mV) on VDD and 1.17% (8.2 mV) on VSS from the feed
straps (R7: 130.0 mW, 1.50% and 1.17%). The chip's own
drop down to the feed straps may therefore take up to 1.5% of the supply.

Signals use M2 to M7 and the block's power mesh uses M8 and M9 over the whole block, so the chip
routes nothing over it. The pins stay on the edges given in Hulun-XMV specification, Floorplan,
which follow the data from west to east.


Scan
----

Every flop is a scan flop, in seventeen chains with the ports ``scan_in[k]`` and ``scan_out[k]``
and one ``scan_en``. Chains 0 to 15 hold the ``clk`` flops and chain 16 the ``hclk`` flops, and no
chain mixes the two. For a shift the chip drives ``scan_en`` high and both clock pins at 10 ns
(100 MHz). ``scan_en`` also opens every clock gate through its test enable, and it must be held
low in ``func``.

.. list-table::
   :header-rows: 1
   :widths: 34 12 18 36

   * - Chains
     - Clock
     - Flops (R11)
     - ``scan_out`` delivers
   * - 0, 2, 5, 8, 10, 13
     - ``clk``
     - 780
     - the bits shifted in
   * - 1, 3, 4, 6, 7, 9, 11, 12, 14, 15
     - ``clk``
     - 781
     - the bits shifted in, inverted
   * - 16
     - ``hclk``
     - 90
     - the bits shifted in

The chains hold all 12,580 flops of R11's final netlist, 12,490 of them on ``clk``. The scan flops
(SDFH) have only an inverted output, and a chain of odd length therefore delivers its input
inverted. An inverter that the flow places on a link would invert it once more. The scan flush
takes each chain's polarity from the netlist for that reason, and in R11 the polarity follows
the length.

Stitching cuts the ``clk`` flops into sixteen stripes of equal count from west to east. The
lengths therefore change only with the number of flops, while the flops of each chain change
with the placement. ``build/flow/scan_chains.rpt`` lists each chain's flops in shift order for
the build at hand. The clock-tree stage writes it when it reorders each chain by clock leaf.

In R11, ``make scan-flush`` shifted 512 bits through each chain of the final netlist, 1,293 shift
cycles in all, and all 17 chains delivered them correctly.

A ``rst_n`` reset must follow any scan session, because the SRAM macros are not in the chains
and their contents are undefined after a shift. Both modes hold ``scan_en`` constant, and
neither times its fan-out to the scan flops and the clock gates. The chip's test controller should
change ``scan_en`` only while the clocks are stopped, or time that fan-out at the chip level from
the netlist and SPEF views.


Rebuilding the block
--------------------

Every stage and view is built by make from a clean checkout with the installed tools. A stage
reruns when the content of its inputs or of its settings changes, not because of a file date.
The results go to ``build/flow/results`` and the views to ``build/flow/views``.

.. list-table::
   :header-rows: 1
   :widths: 26 18 24 32

   * - Stage
     - Target
     - Result
     - Time
   * - ASAP7 platform copy without the withdrawn macro
     - ``make platform``
     - ``build/platform/asap7``
     - under a minute (R11)
   * - synthesis
     - ``make synth``
     - ``synth.v``
     - 1.2 minutes (R11; R7: 3)
   * - floorplan, pins, power grid and scan flops
     - ``make floorplan``
     - ``floorplan.odb``
     - 1.1 minutes at 8 threads (R11; R7: 2.5)
   * - placement and scan stitching
     - ``make place``
     - ``place.odb``
     - 1.6 minutes at 8 threads (R11; R7: 4)
   * - clock trees, chain reorder and repair
     - ``make cts``
     - ``cts.odb``, ``scan_chains.rpt``
     - 8.7 minutes at 8 threads (R11; R7: 14.5)
   * - global route and repair
     - ``make grt``
     - ``grt.odb``
     - 11.7 minutes at 8 threads (R11; R7: 20)
   * - detailed route
     - ``make route``
     - ``route.odb``
     - 46 minutes at 14 threads and 34.7 GB (R11; R7: 1 hour 56 minutes)
   * - ECO stage: extraction, repair, filler cells
     - ``make eco``
     - ``final.odb``, ``final.v``, ``final.def``, ``final.sdc``
     - 11.6 minutes at 14 threads with the extraction, three clock leaves split and 19 nets
       routed again (R11). The router passes over the whole block for any change.
   * - GDS
     - ``make gds``
     - ``final.gds``
     - 15 seconds (R11)
   * - hand-off views
     - ``make views``
     - GDS, LEF, Liberty, netlist, SPEF and SDC (Hand-off views)
     - 4.5 minutes for the three corners (R11)
   * - sign-off and the project's own checks
     - ``make signoff``
     - ``build/signoff/xmv``, ``runs/signoff.csv``
     - sign-off run 17 minutes at 12 jobs, own checks 13 minutes beside the release run (R11)

``make signoff`` builds all stages up to the GDS, then runs sign-off and the project's checks
(scan flush, four-state reset, Vt mix, withdrawn macro, floorplan and chains, clock report,
views and their check). R11 was built from an empty build folder, then again from the placement
and from the ECO stage once those steps changed, and ``make signoff`` then found every stage
current (Sign-off runs, Release 1.2). Its stages took about 1 hour 40 minutes from synthesis to
the end of the sign-off run, counting each stage once.

The thread count (``NUM_CORES``, 8) is a setting of the placement and clock-tree stages, because
their results repeat only at a fixed count. A target started with another count, such as
``make views NUM_CORES=2``, places the block again. The detailed route runs at ``ROUTE_CORES``
(14) and needs the machine to itself.


Hand-off views
--------------

The hand-off views describe the block as it stands in the final database. ``make views`` writes
them into the ``views`` folder of the build from the final database and its GDS, and writes
them again whenever the database, the views script or the constraints change. ``make
check-views`` then holds the timing models and the abstract against the final database itself.
The views described here were written by the current scripts from the final database of R11,
revision 4 (release 1.2), in 4.5 minutes. Its module keeps the name ``xmv``, and its ports, pins and outline are
those of the earlier releases. Its placement and clock trees are new, so a chip that takes
revision 4 swaps the folder and times the block again with its models. Software tells
the layouts apart by the ID register (Hulun-XMV interface, Registers). The views of releases 1.0
and 1.1 come from ``make views`` at commit ba464b0, which writes those of revision 2 into
``build/rev2/views`` and those of revision 3, with its listing of spare cells, into
``build/rev3/views``.

.. list-table::
   :header-rows: 1
   :widths: 12 26 62

   * - View
     - File
     - Content
   * - GDS
     - ``xmv.gds``
     - The final layout with its filler cells, streamed from the final database. The SRAMs are
       empty cells of their LEF names, because the kit has no layout for them.
   * - LEF
     - ``xmv.lef``
     - Abstract with the outline, the signal pins, the supply pins and the obstructions below.
   * - Liberty
     - ``xmv_SS.lib``, ``xmv_TT.lib``, ``xmv_FF.lib``
     - Timing model of the ``func`` mode at one corner each, written by OpenROAD's
       ``write_timing_model`` in a session of its own. With several corners loaded, every model
       gets the slow corner's clock to output.
   * - netlist
     - ``xmv.v``
     - The final Verilog netlist with its seventeen scan chains, without filler and tap cells.
   * - SPEF
     - ``xmv_SS.spef``, ``xmv_TT.spef``, ``xmv_FF.spef``
     - Parasitics extracted by OpenRCX with the kit's rules and via resistances. The kit ships
       one extraction corner, so the three files hold the same extraction and differ only in
       their date line.
   * - SDC
     - ``xmv_func.sdc``, ``xmv_shift.sdc``
     - The block's constraints as sign-off reads them, with the budgets of Port budgets above.
       They source the sign-off command's Tcl file ``/opt/signoff/sdc.tcl``, whose
       ``at_mean_arrival`` counts each budget from the register nearest the mean clock arrival
       at the corner being timed.

Each signal pin stands where the pin order of Hulun-XMV specification, Floorplan puts it, on M5
on the north and south edges and on M4 on the west and east edges, 0.4 um deep. VDD and VSS are
the 90 straps on M9. The obstructions follow the block's own use of each layer, and the chip
reaches each signal pin through a channel from the edge.
OpenROAD's ``write_abstract_lef -bloat_occupied_layers`` obstructs the whole outline on M1 to M9
and on the four implant layers, over every pin, so the views script keeps the tool's pins and
writes the obstructions itself.

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - Layer
     - Obstruction
     - Abstract of R5
   * - M1 to M3, M6 to M8
     - The whole outline. Rails, signal routing and the M5 to M8 straps cover the block.
     - 1 rectangle each, 100%
   * - M4
     - The whole outline but a channel in front of each west and east pin, as wide as the pin
       and 72 nm on either side, the spacing that a wide shape needs on M4
     - 645 rectangles, 99.88%
   * - M5
     - The same for the north and south pins
     - 569 rectangles, 99.90%
   * - M9
     - None. The block's only shapes on M9 are the straps, which are the supply pins, and the
       1.8 um gaps between them are narrower than the 1.0 um that a strap of that width needs
       on either side.
     -

The timing model describes the block from its pins. Its inputs carry setup and hold arcs
against ``clk`` or ``hclk``, its outputs a clock-to-output table over the load, and the two
clock pins their insertion delay (at SS, 252 to 375 ps on ``clk`` and 63 to 72 ps on ``hclk``,
R5). The model is written with an ideal edge and no load at every input, without the ports'
driving cell and loads of the constraints, because the chip times its own drivers and wires and
the tool would count the driver on ``clk`` into every arc. ``write_timing_model`` also leaves
out the constraints' derates, so every arc is nominal. A chip that times the block by its model
should note four things.

* The clock-to-output arcs take the chip's cell derates like any cell. The setup and hold arcs
  lack the block's own variation between its clock tree and the path from the pin, which is 5%
  of the two, up to 32, 25 and 22 ps at SS, TT and FF at the checked ports (R5). The chip must
  add it as margin on the block's inputs.
* A slower edge at a pin moves the arcs. With the specification's port driver, a
  ``BUFx2_ASAP7_75t_R`` into 5 fF, the ``clk`` pin sees an edge of up to 150 ps at SS, and
  the input arcs move by up to 18.0, 11.3 and 7.6 ps at SS, TT and FF (R7; R5: 32, 17 and 9).
* The model puts each output's load straight on its driving cell and leaves out the wire from
  that cell to the pin. This matters only where the cell stands away from its pin. At 5 fF the
  model is fast by 5.6, 3.9 and 3.0 ps on ``walk_req_valid`` and by 10.2, 6.9 and 5.2 ps on
  ``walk_rsp_ready`` at SS, TT and FF (R7), and by under 1 ps on the other checked outputs.
* The kit's Liberty for both SRAM macros is a single typical model, so the block's timing model
  is an estimate wherever a path runs through a macro.

``make check-views`` reads the views and builds none. At each corner it times the final
database flat in OpenSTA, in a session of its own, with that corner's SPEF from the views and
the corner's libraries. The ``func`` constraints are read as the model is written, without
derates and port drivers and with an ideal edge at every input. The check compares the model
with this at one port of each interface: setup and hold for an input, at the worst register that
it reaches, and clock to output for an output, over its worst path at the constraints' 5 fF.
A second pass puts the port drivers back and shows how far they move the arcs, and is not
judged. ``make check-views CHECKED_VIEWS=folder`` judges another set of views.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Interface
     - Input
     - Output
   * - fabric read data
     - ``fab_rd_data[0]``
     -
   * - fetch requests
     - ``fab_req_ready``
     - ``fab_req_valid``
   * - store beats
     - ``st_ready``
     - ``st_valid``
   * - operations
     - ``op_valid``
     - ``op_ready``
   * - completions
     - ``cpl_ready``
     - ``cpl_valid``
   * - walk requests
     - ``walk_req_ready``
     - ``walk_req_valid``
   * - walk responses
     - ``walk_rsp_valid``
     - ``walk_rsp_ready``
   * - AHB-Lite
     - ``hsel``
     - ``hrdata[0]``
   * - scan
     - ``scan_in[0]``
     - ``scan_out[0]``

With the same conditions on both sides, the model and the flat run time the same paths on the
same extraction, so little can set them apart. The model's tables are read by linear
interpolation between loads of 2.88 and 5.76 fF, where the kit's tables are so nearly straight
that it costs under 0.1 ps. The model's values carry five decimals, and its own path search
gave values up to 0.9 ps from the flat run's on R5. We allow 2 ps for these. An output is
allowed its own wire as well, which the model leaves out: the wire's delay from the driving
cell to the pin, plus the model's slope in ps per fF times the wire's capacitance, both taken
from the flat run. That adds 7 to 14 ps on ``walk_req_valid`` and ``walk_rsp_ready`` and under
1 ps on the other outputs at SS (R5).

The check also requires every view file, and it holds the abstract to the pin order. Each
signal pin must stand on its edge and layer, in the order of its line of the pin order, and
within that line's span or 0.5 um past it, because a pin moves to the nearest free track and
the tracks beside a strap are taken. VDD and VSS must lie on M9 alone, M1 to M8 must be
obstructed over all but the pin channels, and no pin may lie under an obstruction.
``make check-views-selftest`` makes bad copies of the views (a model with the clock to
``st_valid`` scaled by 1.1, an abstract with ``st_valid`` on the west edge, one with
``op_tag[0]`` and ``op_tag[1]`` swapped, and one with M5 obstructed over its pins), a flat report
without ``cpl_ready``, and a missing model and SPEF, and it passes only if the check fails on
each for its own reason.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Views of the database
     - SS
     - TT
     - FF
   * - R7 (release 1.0), largest difference at an input
     - 0.4 ps, pass
     - 0.5 ps, pass
     - 0.2 ps, pass
   * - R7, largest difference at an output other than the two above
     - 0.6 ps, pass
     - 0.5 ps, pass
     - 0.4 ps, pass
   * - R7, ``walk_req_valid`` and ``walk_rsp_ready`` against their limits with the own wire
     - 5.6 of 9.2 ps and 10.2 of 15.0 ps, pass
     - 3.9 of 7.5 ps and 6.9 of 11.6 ps, pass
     - 3.0 of 6.5 ps and 5.2 of 9.8 ps, pass
   * - R5, current scripts, largest difference at an input
     - 0.9 ps, pass
     - 0.5 ps, pass
     - 0.5 ps, pass
   * - R5, current scripts, largest difference at an output other than the two above
     - 0.6 ps, pass
     - 0.4 ps, pass
     - 0.4 ps, pass
   * - Views first built for R5, clock to output
     - 73 to 102 ps slow, fail
     - 45 to 61 ps slow, fail
     - 30 to 40 ps slow, fail

On R11 the timing models pass at SS, TT and FF and the abstract passes (1,225 signal pins, 90
supply straps), and ``make check-views-selftest`` failed on every bad input of R11's views, each
for its own reason; the table's differences were not tabled for R11. The abstract written by the
current scripts passes on R7 and on R5 as well. The views first built for R5 fail every arc
at every corner, because their models count the port drivers in, and their abstract fails
because it covers every pin.
