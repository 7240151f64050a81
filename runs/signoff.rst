Sign-off runs
=============

The checks of ``signoff`` that read only a netlist were run early on the databases of the
clock-tree stage, from a scratch copy of signoff/xmv.toml in build/ whose ``files.odb`` named
that stage's database instead of the final one. These runs are no sign-off: they only show,
before routing, whether the tree stage keeps the logic and the crossings intact.

First reordered tree (C4, first attempt)
----------------------------------------

``signoff run --only gatesim,equiv,structure,crossings,rtl`` on the tree's database::

   FAIL  equiv        5 of 6 items passed, 180 s
           fail registers: 9 of 12575 registers' next states differ from the synthesised netlist:
           beat_data[200]_reg, beat_data[206]_reg, beat_data[214]_reg, beat_data[224]_reg,
           beat_data[232]_reg and 4 more
   FAIL  gatesim      12 of 24 items passed, 297 s
           fail final/test=workload: ... store beat 20001fe0 byte 29 is ec, expected ed

The bench passed on the synthesized netlist and failed on the tree's. The placed database
passed equiv (6 of 6), and so did the first run's tree (C3), so the fault lay in the scan
reorder: the old end of a chain reached its output buffer through a buffer that also drove
functional logic, and the reorder moved that buffer's input to the new last flop. Now only the
input of the buffer that drives ``scan_out[k]`` moves (commit 2f12ea7).

The same run also failed ``structure``, on an unread-input entry written as ``haddr[1:0]``
while the check names bits, and ``crossings``, whose entries used the RTL's hierarchical
register names (``u_ahb_slave.req``) where the flat netlist has ``req_reg``. Both entries were
rewritten from the check's own draft.

Reordered tree after the fix (C4)
---------------------------------

On the tree's database of the final attempt::

   PASS  structure    7 of 7 items passed, 30 s
   PASS  equiv        6 of 6 items passed, 40 s
   PASS  crossings    7 of 7 items passed, 62 s

   PASS  gatesim      24 of 24 items passed, 515 s
   PASS  rtl          6 of 6 items passed, 631 s

Whole run
---------

No whole run has been made yet: the detailed route of R2 had not finished when this record was
written (runs/route.rst). Every check that needs the routed database or the GDS stands in
signoff/pending.
