Hulun-XMV integration notes
===========================

Each of the chip's eight cores carries one Hulun-XMV, the flat ASAP7 block ``xmv``. Its outline,
fixed at RTL freeze, is a die of 328.914 by 132.840 um with a core of 326.754 by 130.680 um
inside a margin of 1.08 um. It sits between the core's operation decoder and table
walker on its north edge, the cache fabric on its west edge and the store path on its east
edge, and it has an AHB-Lite register port and the scan pins on its south edge. The ports,
handshakes, registers and reset behaviour are specified in Hulun-XMV interface, and the pin
order in Hulun-XMV specification, Floorplan.

The block is not signed off. Its RTL is frozen, and the routed block of run R5 has a GDS and a
whole sign-off run in both modes at SS, TT and FF (runs/signoff.rst). What that run missed
stands in ``signoff/pending`` with its figure and cause, and the budgets below are those that
the block is designed to.


Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - Pin
     - ``func``
     - ``shift``
     - Notes
   * - ``clk``
     - 1.0 GHz
     - 100 MHz
     - North edge, near the middle. The block's own tree drives every register and macro.
   * - ``hclk``
     - 250 MHz
     - 100 MHz
     - South edge, east end. Asynchronous to ``clk`` and not derived from it.
   * - ``rst_n``
     - asynchronous
     -
     - North edge. Synchronized inside. Hold low for at least 4 ``clk`` cycles with ``clk`` running.
   * - ``hresetn``
     -
     -
     - South edge. May be asserted at any time and must be released synchronously to ``hclk``.

The block's timing assumes 30 ps of setup and 8 ps of hold uncertainty on both clocks, so chip
jitter must fit inside them. The chip must reset the fabric, the walker, the store path and the
core's operation and completion logic together with ``rst_n``, because the block discards every
request in flight when it is reset and expects no answer to one afterwards. ``hresetn`` may be
asserted alone, and the block keeps running.


Port budgets
------------

The budgets are external delays against the mean clock arrival at the block's registers. The
chip owns that part of the cycle, from the partner's register through its logic and the wire to
our pin for an input, and from our pin to the partner's register for an output, including the
clock skew between the two.

.. list-table::
   :header-rows: 1
   :widths: 14 46 20 20

   * - Edge
     - Ports
     - Budget
     - Clock
   * - north
     - ``op_*``, ``cpl_*``, ``walk_req_*``, ``walk_rsp_*``
     - 450 ps
     - ``clk``
   * - west
     - ``fab_req_*``
     - 500 ps
     - ``clk``
   * - west
     - ``fab_rd_*``
     - 550 ps
     - ``clk``
   * - east
     - ``st_*``
     - 550 ps
     - ``clk``
   * - south
     - AHB-Lite, including ``hresetn``
     - 1.6 ns
     - ``hclk``
   * - south
     - ``scan_*`` in ``func``
     - 450 ps
     - ``clk``
   * - all
     - every port in ``shift``
     - 4.0 ns
     - 10 ns clocks

The minimum external delay is 0 everywhere. Each port is modelled with a ``BUFx2_ASAP7_75t_R``
driver and a 5 fF load.


Obligations of the partners
---------------------------

The fabric must meet these rules.

* It returns exactly eight beats for each accepted fetch request, in address order, tagged with
  the request's ``fab_req_id``.
* It presents at most one beat per cycle. Gaps are allowed, and lines may interleave beat by
  beat.
* Its data includes every store beat that the store path accepted before it accepted the fetch
  request.
* It presents no beat while ``rst_n`` is low, and none that belongs to a request made before the
  last reset.

There is no ready on the read data, and the block never has more than 32 lines outstanding.

The walker must meet these rules.

* It answers every accepted request exactly once on ``walk_rsp_*``, with the request's side,
  after any delay and in either order between the two sides.
* It answers with ``walk_rsp_fault`` when the page has no translation, and otherwise with the
  frame, its storage key and its fetch-protect bit.
* Its answer is for the space ID and VPN requested, as its tables stand when it answers.

The block has at most one request in flight per side, and ``walk_rsp_ready`` is high whenever
the ``clk`` domain is out of reset.

The store path may hold ``st_ready`` low for any time. A store beat that it has accepted must be
visible to the fabric's next fetches as stated above.

The core must take completions in order and may hold ``cpl_ready`` low. The block then stops
taking operations once its buffers are full. After a completion with status 1 to 5 it must
follow the resume sequence below before issuing again.


Register programming
--------------------

Purge, after changing a mapping, a storage key or a fetch-protect bit:

#. Change the translation tables so that the walker gives the new values.
#. Write 0x00000001 to CONTROL (PURGE).
#. Read STATUS until ``purge_done`` is 1 and ``purge_busy`` is 0. Meanwhile ``op_ready`` stays low,
   and the operations already accepted complete as usual.
#. Every operation accepted from then on uses the new values.

A translation fault is not cached, so mapping a page that faulted needs no purge.

Resume, after a completion with status 1 to 5:

#. Keep the failing completion's tag, status, ``cpl_src_addr``, ``cpl_dst_addr`` and ``cpl_len``.
   Every younger operation completes with status 8 and must still be accepted at ``cpl_*``.
#. Write 0x00000002 to CONTROL (RESUME), and issue nothing until STATUS shows ``halted`` 0 and
   ``resume_pending`` 0. The halt ends once every completion has been accepted.
#. Resolve the fault. A protection fault on a page whose key or fetch-protect bit changes also
   needs a purge.
#. Reissue the failed operation with the completion's addresses and remaining length, then the
   operations that completed with status 8, in their original order.

Counters: write 0x00000004 to CONTROL (CLEAR_COUNTERS) while the engine is idle, run the
traffic, then read OPS_DONE, BEATS, EXCEPTIONS, WALKS and LINES.


Power and floorplan
-------------------

The supply pins are the M9 straps, 1.8 um wide and alternating every 3.6 um, with VSS centred
at x = 6.08 + 7.2k um and VDD at x = 9.68 + 7.2k um from the die's west edge, each over the
block's full height. The block's static IR-drop figure is measured from feed points on every
sixth strap of each rail (43.2 um apart, VSS from x = 6.08 um and VDD from x = 16.88 um) at
y = 22, 66 and 110 um, 24 points a rail. The chip must feed the M9
straps at least that densely, from its bumps or its own grid. The drop from the bumps down to
those points adds to the block's own and must be budgeted at the chip level. The plan estimated 72 to 92 mW at the typical corner, of which 52 mW came from the
macros at the specification's 2 mW per ``fakeram7_128x64`` and 5 mW per ``fakeram_256x128``.
Sign-off's power check measured 130.3 mW at TT on the bench's workload for R5, of which
108.6 mW is in the macros as their Liberty models give it. The static drop from the feed
points was 2.51% on VDD and 3.36% on VSS, against 3% (runs/signoff.rst).

Signals use M2 to M7 and the block's power mesh uses M8 and M9 over the whole block, so the chip
routes nothing over it. The pins stay on the edges given in Hulun-XMV specification, Floorplan,
which follow the data from west to east.


Scan
----

The block has seventeen scan chains. Chains 0 to 15 are on ``clk`` and chain 16 on ``hclk``, and no
chain mixes the two. In ``shift`` the chip drives ``scan_en`` high and both clocks at 10 ns. The
SRAM macros are not in the chains, so a ``rst_n`` reset must follow any scan session.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length (flops)
     - Polarity
   * - 0 to 15
     - ``clk``
     - 780 or 781 (12,486 flops in all)
     - inverted where the length is odd
   * - 16
     - ``hclk``
     - 89
     - inverted

Every scan flop has only an inverted output, so a chain of odd length delivers its input
inverted. ``build/flow/scan_chains.rpt`` lists each chain's flops in shift order; it is
written when the chains are reordered by clock leaf after the tree is built.


Hand-off views
--------------

``make views`` builds the views from the routed database into ``build/flow/views``, each Liberty
file in an OpenROAD session of its own, since with several corners loaded a model gets the slow
corner's delays at the fast one. They have been built from the routed database of R5. The
block is not signed off (runs/signoff.rst), so they serve trial integration only.

.. list-table::
   :header-rows: 1
   :widths: 16 56 28

   * - View
     - Content
     - State
   * - GDS
     - layout of the block (``xmv.gds``), the SRAMs as empty cells of their LEF names
     - built (R5)
   * - LEF
     - abstract with pins, blockages and supply pins (``xmv.lef``)
     - built (R5)
   * - Liberty
     - timing model at SS, TT and FF (``xmv_SS.lib`` and so on), written without the ports' driving
       cell
     - built (R5); clock to ``st_valid`` 714, 523 and 414 ps at SS, TT and FF at the
       smallest load
   * - netlist
     - final Verilog netlist with scan (``xmv.v``)
     - built (R5)
   * - SPEF
     - parasitics from the kit's extraction rules, one file a corner (``xmv_SS.spef`` and so
       on), with the kit's via resistances
     - built (R5); the kit has one extraction corner, so the three files are equal but for
       their date line
   * - SDC
     - constraints for ``func`` and ``shift`` as timed on the routed block
     - built (R5)

The kit's Liberty for both SRAM macros is a single typical model, so the block's timing model is
an estimate wherever a path runs through a macro.
