Routing runs
============

R1: first global and detailed route
-----------------------------------

The C3 database (commit 7d9c1fa, before RTL freeze) went through ``make grt`` and ``make route``
at 8 threads. Global routing on M2 to M7 with a capacity adjustment of 0.25 ended without
overflow on its first pass::

   Total          5211383       1193643           22.90%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 818728 um

Repair at the global-route parasitics took setup from -121.1 ps to -54.3 ps, on one endpoint
(``u_store_port.u_output_gate`` ENA, from ``st_ready``), and hold from -17.1 ps to +4.5 ps, in
13 minutes. Cell area was then 21,720 um2 (51% of the core).

The first detailed-route attempt stopped at once, because this OpenROAD no longer takes the
layer range on ``detailed_route``::

   [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The range now comes from ``set_routing_layers`` alone. The second attempt ran its first
iteration in 40.8 minutes at 8 threads and 26 GB::

   [INFO DRT-0199]   Number of violations = 26584.
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 30% with 19954 violations.

It was stopped there, 12.7 minutes into the second iteration, to give the machine to the
frozen RTL's run: two detailed routes of this size do not fit in memory side by side. R1 has
no routed database, GDS or sign-off figures.
