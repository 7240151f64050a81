Setup closure
=============

R5: two queue endpoints short
-----------------------------

R5's whole sign-off run read, in ``func`` at SS::

   setup/func/SS   -0.0033 ns, u_op_queue.seq_next_select[2]_reg to u_op_queue.page1_dst_index[0]_reg/D, 2 endpoints, -6.1 ps in all

The global route stage had left this path at +0.3 ps, with setup repaired at its estimates and
no margin, so extraction took 3.6 ps.

Diagnosis
---------

The start point is one bit of the operation queue's one-hot operand select, which drives the
AND-OR multiplexers of every queue field, 198 loads in all. Synthesis buffered the net as a
chain of fanout ten, and the sign-off path passes eight BUFx2 and BUFx3 in series before the
multiplexer of ``page1_dst_index``::

     8   11.6    66.5    49.4   565.0 ^ _49725_/Y (BUFx2_ASAP7_75t_SL)
    10   16.1    90.5    62.1   627.2 ^ _49736_/Y (BUFx2_ASAP7_75t_SL)
    ...
    10   17.1    96.6    67.7  1048.2 ^ _64464_/Y (BUFx2_ASAP7_75t_SL)

In R5's placed database the loads of that bit sat at depths of up to ten buffers, 70 of them
at the tenth.

Fix
---

The placement stage removes every synthesis buffer tree that is deeper than four levels below
a cell's output (flow/place.tcl), and the electrical repair rebuilds those nets from the
placement. Nets driven from an input port keep their trees, since the store port's
``st_ready`` tree served better as synthesized. A removal of every synthesis buffer was tried
first, on R5's floorplan, and left placement at -73.8 ps on the ``st_ready`` paths, against
-9.3 ps in R5.

.. list-table::
   :header-rows: 1

   * - Placement stage (R5's floorplan)
     - Buffers removed
     - Setup WNS before repair (ps)
     - Setup WNS after repair (ps)
   * - R5, synthesis buffers kept
     - 0
     - not kept
     - -9.3 (``scan_out[0]``, ideal clocks)
   * - every synthesis buffer removed
     - 4,358
     - -426.4
     - -73.8 (``st_data`` behind ``st_ready``)
   * - trees deeper than four levels rebuilt, on R5's placed database
     - 776 in 30 nets
     - -15.0
     - +4.8
   * - R6, the same in the placement stage
     - 590 in 20 nets
     - -238.3
     - -9.3 (``scan_out[0]``, ideal clocks)

The tree and global-route stages now repair setup with a margin of 15 ps
(``SETUP_MARGIN``), four times what extraction took from R5's last path, and the ECO stage
repairs what is left at extracted parasitics with a margin of 5 ps.

.. list-table::
   :header-rows: 1

   * - Setup WNS at SS, ``func``
     - R5
     - R6
     - R7
   * - global route, after repair (estimate)
     - +0.7
     - -2.6
     - +6.9
   * - extracted, before the ECO stage's repair
     - -3.3
     - -3.7
     - +5.4
   * - sign-off
     - -3.3
     - +8.8 (after 2 Vt swaps)
     - +5.4 (no setup repair needed)

In R7 the extraction kept what the global route's repair had left (+5.4 against +6.9 ps), and
the ECO stage's setup repair found no endpoint under its margin of 5 ps. R7's worst path at SS
runs from ``u_byte_xbar.coarse_info[12]_reg`` to ``beat_data[1]_reg``, and the ``st_ready``
paths that bound R5 are no longer the worst at SS. The margin at SS is 5.4 ps, the ECO stage's
margin, and no more.
