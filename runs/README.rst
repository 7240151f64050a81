Hulun-XMV runs
==============

Every run below was made with ``make place`` (synthesis, floorplan, scan-flop swap, global
and detailed placement) at 1.0 GHz, unless its record says otherwise. Timing is the slow
corner with ideal clocks, scan flops, clock gates, 5% derates (10% on the SRAM macros),
30 ps setup and 8 ps hold uncertainty, and placement parasitics. No run has reached the
clock tree or detailed routing yet, so the DRC count is not available (n/a). Overflow is
the global placement's final overflow, except where a global route was made (P5: total
routing overflow 2, in runs/congestion.rst).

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

P1 to P3 were made while the RTL was still changing, and only their reported figures were
kept. Hold is negative before the clock tree because the hold repair belongs to the clock
tree stage.

Records:

- synthesis.rst: first synthesis and the choice of ``QUEUE_DEPTH``
- placement.rst: the placements P1 to P5 and the RTL changes they led to
- bench.rst: the first bench runs on the full RTL, mutants and coverage
- congestion.rst: density and congestion of the line buffer and the strip under the
  translation macros (review findings R8 and R9)
