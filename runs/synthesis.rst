First synthesis and the queue depth
===================================

The run was ``make synth`` on the full RTL with ``QUEUE_DEPTH`` 8, using Yosys with
``read_slang``, LVT and SLVT cells, an empty adder map and DFFHQx4 excluded (flow/config.mk).
The RTL was the first complete version, before the control and datapath were finished, so the
count is an early one. Cell counts per unit came from the same script run on each unit as top.

.. code-block:: text

   standard cells            48606
   flops                     12171
   clock gates               54
   SLVT cells                7149 (14.7% of standard cells)
   SRAM macros               20
   standard cell area um2    7229.186820

.. list-table:: Cells per unit (unit synthesized alone, same script)
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
   * - xmv_op_queue (8 entries)
     - 13,117
     - 3,312
   * - xmv_line_buffer
     - 10,748
     - 2,165
   * - xmv_store_port
     - 9,918
     - 2,787
   * - xmv_byte_xbar
     - 5,001
     - 688
   * - xmv_xlate (each of two)
     - 4,460
     - 789
   * - xmv_fetch
     - 3,390
     - 154
   * - xmv_completion
     - 2,558
     - 782
   * - xmv_regs, xmv_ahb_slave, xmv_walk_port, xmv_fault_priority, xmv_merger, xmv_key_check
     - 3,072
     - 518

The queue costs about 1,640 cells an entry, so 7 entries would give about 47,000 cells and 9
about 50,200. Eight entries come nearest the planned 48,000, so ``QUEUE_DEPTH`` stays 8.
The finished RTL synthesizes to 48,452 cells (the flow's run before its last placement) and
48,798 (commit 695bc03), both with 20 macros and under 15% SLVT.
