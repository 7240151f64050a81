ECO stage
=========

The ECO stage (``make eco``, flow/eco.tcl) takes the routed database and repairs the last misses
at the parasitics that sign-off extracts, with the kit's extraction rules and via resistances.
It repairs the clock drivers first, then slew and capacitance at the limits themselves, then
setup with a margin of 5 ps, by Vt swaps alone and by the full repair only if they are not
enough, then hold with a margin of 5 ps. A cell swapped for one of the same layout keeps its
wires. Any new, resized or moved cell is legalized with the other cells locked, the nets whose
pins changed lose their wires, and the block is routed again incrementally. The stage then
places the filler cells and writes the final database, DEF, netlist and constraints, and
reports the timing of the final database at extracted parasitics. It runs at 14 threads.

Trial on R5
-----------

The first version of the stage was tried on R5's routed database, at 6 threads beside other
runs. Its extraction gave sign-off's figures exactly::

   eco: before repair
   worst slack max -3.3
   tns max -6.1
   worst slack min 4.7

The repair then found 7 setup endpoints within its margin and fixed them with 4 Vt swaps,
inserted 4 buffers for slew within a 10% margin and 5 hold buffers, and marked 59 nets to be
routed again. Two faults of that version stopped the first tries. A clock driver that the clock
repair had moved was locked before legalization and failed the site check, and a padding of one
site was set for the legalization, which R5's routed cells, legalized without padding after
global route, did not meet (1,538 padding faults). Moving clock drivers is now left to the tree
stage, the padding is not set, and only cells that kept their master, place and orientation
are locked.

The detailed route then worked over the whole block, although only 59 nets had lost their
wires. It reached 20% of its first iteration in 18 minutes at 30 GB and was stopped, since a
full pass costs about as much as the first iteration of R5's route (40 minutes at 14 threads).
For that reason setup is now repaired first by Vt swaps, which the router does not see, and
the route runs only when a cell was added, resized to another layout or moved. The slew and
capacitance repair keeps to the limits themselves, since sign-off judges those.

The stage as it stands was not run on R5's database to its end. Its run on R6 follows in the
run record of R6.
