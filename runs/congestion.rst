Density and congestion of the line buffer and the translation strip
===================================================================

The line buffer fills the west of the core with four columns of four ``fakeram7_128x64``
macros, and its lane logic sits in the two channels where columns face each other. The four
``fakeram_256x128`` translation macros stand against the north edge in the middle, with the
translation read registers, the first crossbar stage and the walker port in the strip below
them. Rows R8 and R9 of Hulun-XMV design review ask for the placement density and the
global-route usage of both regions.

Run
---

``make maps`` (mk/maps.mk, flow/region_maps.tcl, flow/region_maps.py) was run on the placed
database of P5 (``make place``, the RTL of commit 69f706f, unchanged up to commit 0a4a41f at
which the maps were made). The target copies place.odb and routes the copy with
``global_route`` on M2 to M7, the 25% layer adjustment of the placement and 4 threads, so the
placed database is not written. The extra iterations that clear overflow are capped at 10,
because a first attempt at the default 50 spent about five minutes in its 13th iteration and
was stopped. The capped route took 3 min 10 s. The router's gcell grid (``getCapacity`` and
``getUsage`` of the block's gcell grid, per layer) gives the congestion maps, and the placed
rows and cells give the density maps. ``make maps`` was run with ``-o
build/flow/results/place.odb``, because the synthesis stamp differs from the current RTL by
the assertion-guard initial values of 69f706f, and a rebuild would have replaced the placement.
A comment in the RTL says that synthesis drops those guards, which was not checked here. The
router reported:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              824744        226342           27.44%             0 /  0 /  0
   M3             1111491        347934           31.30%             0 /  0 /  0
   M4              857135        232441           27.12%             1 /  0 /  1
   M5              942638        129326           13.72%             0 /  0 /  0
   M6              708182        150051           21.19%             1 /  0 /  1
   M7              761004         20837            2.74%             0 /  0 /  0
   Total          5205194       1106931           21.27%             2 /  0 /  2
   [INFO GRT-0018] Total wirelength: 754092 um
   [INFO GRT-0014] Routed nets: 52525
   [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 22%
   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The two overflows are one track each, on M6 and on M4, in adjacent gcells at x 82.4 um and y 8.8
to 10.5 um, in the strip south of line buffer column 2. The nets there are crossbar nets
(``u_byte_xbar.fine_next[63]`` and ``[64]`` among them).

Figures per region
------------------

The regions are found from the macro placements: the channels are the gaps between line
buffer columns that hold rows, the strip runs under the translation macros from the core's
south edge to their lowest edge, and the east third lies east of the translation macros.
Utilization is standard-cell area (taps, ties and repair buffers included) over the free row
area. Usage is the mean over the region's gcells of usage over capacity, with the horizontal
layers (M2, M4, M6) and the vertical layers (M3, M5, M7) each summed.

.. list-table:: P5, ``make maps`` at commit 0a4a41f (runs/maps/regions.txt)
   :header-rows: 1

   * - Region
     - Free rows (um2)
     - Cells (um2)
     - Utilization
     - Mean usage H / V
     - Worst gcell H / V
   * - line buffer channel 0-1 (x 26.8 to 46.8 um)
     - 1,376
     - 641
     - 46.6%
     - 53% / 71%
     - 89% / 94%
   * - line buffer channel 2-3 (x 84.3 to 104.3 um)
     - 1,376
     - 625
     - 45.4%
     - 53% / 71%
     - 100% / 92%
   * - strip under the translation macros (y 1.1 to 47.7 um)
     - 4,264
     - 2,166
     - 50.8%
     - 67% / 43%
     - 97% / 92%
   * - east third (x 219.9 to 327.8 um)
     - 13,920
     - 3,158
     - 22.7%
     - 50% / 41%
     - 94% / 94%
   * - whole core
     - 27,999
     - 8,732
     - 31.2%
     - 63% / 53%
     - 103% / 97%

The router's gcell usage counts the tracks that obstructions, power straps and the layer
adjustment take, as well as its wires. M7 averages 38% in the grid while the router's own
demand on M7 is 2.7%, and M2 to M4 read 100% over every macro. The usage figures therefore
show how much of each gcell is taken, not the wire demand alone.

R8 and R9
---------

For R8, the 20 um channels leave 1,376 um2 of rows each, and the placement filled 46% of them,
against the 38% that the specification expects of the lane logic alone before the clock tree.
The channels route with no overflow. Their vertical layers are the busiest (M3 averages 79%,
M5 73%), and M6 over the line buffer macros averages 57% with its worst gcell full. The
horizontal map is busiest in the strip south of the array, from column 1 to column 3, where
the only overflow is.

For R9, the strip under the translation macros holds 50.8% of its rows, below the review's 63%
for the first plan's 35 um strip. The east third, which the review put at about 9%, now holds
22.7%. Neither region stands out in routing beyond the strip's horizontal usage (67% mean).

Not checked
-----------

The route was a global route only, with no detailed route or DRC, and timing was not rerun on
its parasitics. Scan chains are not stitched and the clock tree is not built, so the SI tie
net and the scan enable (about 12,600 pins each) and the ideal clock (2,800 pins) were routed
as plain signal nets. Their share of the usage was not measured. The wire demand per gcell
without obstructions and adjustment was not extracted, and the M6 tracks over each column were
not counted against the specification's budget of about 1,010. Whether the default 50 extra
iterations would clear the two overflows is not known.

The maps are in runs/maps: density_block.png, density_line_buffer.png,
density_xlate_strip.png, congestion_block.png, congestion_line_buffer.png and
congestion_xlate_strip.png, with regions.txt. They are generated by ``make maps``.
