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

R2: frozen RTL
--------------

The C4 database (commit 1130d75, frozen RTL) went through ``make grt`` in 20 minutes at 8
threads. Global routing ended without overflow on its first pass::

   Total          5211468       1237240           23.74%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 845905 um

Repair at the global-route parasitics::

   worst slack max -93.9        (before repair)
   worst slack min -23.1
   [INFO RSZ-0038] Inserted 44 buffers in 24 nets.
   [INFO RSZ-0051] Resized 715 instances: 247 up, 0 up match, 0 down, 468 VT
   [INFO RSZ-0032] Inserted 773 hold buffers.
   worst slack max -73.3        (after repair and legalization)
   tns max -12615.4
   worst slack min 5.2
   Design area 21416 um^2 50% utilization.

The remaining setup misses are the ``st_data`` bits, whose hold multiplexers ``st_ready``
selects through a buffer tree of 334 loads, 72 to 73 ps short at the slow corner.

The worst of these paths, read on the tree's database with placement parasitics at the slow
corner::

   484.9  1034.9 v input external delay          (reference register's clock, plus 550 ps)
    23.4  1058.2 v st_ready (in)
    ...   1441.7 v st_data[119]_reg/D            (13 cells, 407 ps)
   418.2  1418.2   clock network delay (propagated)
  -30.0  -19.2     uncertainty and setup
                 -72.7   slack (VIOLATED)

Two thirds of the miss is the clock: the input delay counts from a register clocked at 484.9
ps, while the capture register is clocked at 418.2 ps, and the mean over every register at
this corner is 427.6 ps (flow/clock_report.tcl). The flow's session holds the slow and the fast
corner at once, and the reference register that the constraints pick must suit both; sign-off
times one corner at a time. With both registers at the mean the path, 407 ps from the pin,
would still miss its 401 ps by about 6 ps.

Detailed routing at 12 threads, each iteration with the count at its end::

   Start 0th optimization iteration.     Number of violations = 27911.   (33 minutes)
   Start 1st optimization iteration.     Number of violations = 5323.    (47 minutes)
   Start 2nd optimization iteration.     Number of violations = 4204.    (29 minutes)
   Start 3rd optimization iteration.     Number of violations = 214.     (about 20 minutes)
   Start 4th optimization iteration.     Number of violations = 24.
   Start 5th guides tiles iteration.     Number of violations = 12.
   Start 6th guides tiles iteration.     Number of violations = 12.
   Start 7th stubborn tiles iteration.   Number of violations = 12.      (6 minutes)
   Start 10th guides tiles iteration.    Number of violations = 12.
   Start 11th stubborn tiles iteration.

Twelve violations stayed from the sixth iteration on, and the router, allowed 64 iterations,
would have gone on for about another hour at six minutes a stubborn-tiles iteration. The run
was stopped in its twelfth iteration, 2 hours 20 minutes after it started, to land within the
working session. The router writes its violation report only when it ends, so the kind and
place of the twelve are not known. R2 therefore has no routed database, GDS or sign-off run.
The next run should bound the iterations (a count that stops once the total holds), ask for a
report at each iteration, and fix the cause of what is left.
