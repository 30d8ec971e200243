Barnstaple-RTX bank map
=======================

The block holds eight ``sky130_sram_1kbyte_1rw1r_32x256_8`` macros, each 256 words of 32 bits with a read-write port 0 and a read-only port 1. Both ports of every bank run on ``core_clk``. The withdrawn 512x32 macro is not used, and the floorplan check fails if one appears in a netlist or DEF.

.. list-table::
   :header-rows: 1

   * - Instance
     - Contents
     - Word addresses
     - Port 0
     - Port 1
   * - ``u_queue/u_queue0/u_macro``
     - staging queue of class 0
     - circular, 0 to 255
     - ingress write
     - frame builder read
   * - ``u_queue/u_queue1/u_macro``
     - staging queue of class 1
     - circular, 0 to 255
     - ingress write
     - frame builder read
   * - ``u_queue/u_queue2/u_macro``
     - staging queue of class 2
     - circular, 0 to 255
     - ingress write
     - frame builder read
   * - ``u_queue/u_queue3/u_macro``
     - staging queue of class 3
     - circular, 0 to 255
     - ingress write
     - frame builder read
   * - ``u_fbuf/u_fbuf_a0/u_macro``
     - frame A, words 0 to 255
     - frame word bits 7 to 0, bit 8 = 0
     - builder write, then natural-order read (pre-pass and transmission)
     - interleaved-order read
   * - ``u_fbuf/u_fbuf_a1/u_macro``
     - frame A, words 256 to 511
     - frame word bits 7 to 0, bit 8 = 1
     - likewise
     - likewise
   * - ``u_fbuf/u_fbuf_b0/u_macro``
     - frame B, words 0 to 255
     - frame word bits 7 to 0, bit 8 = 0
     - likewise
     - likewise
   * - ``u_fbuf/u_fbuf_b1/u_macro``
     - frame B, words 256 to 511
     - frame word bits 7 to 0, bit 8 = 1
     - likewise
     - likewise

Couple ``j`` of a frame lies in frame word ``j div 16``, so the natural-order read of couple ``j`` goes to bank ``(j div 16) div 256`` and the interleaved read to bank ``(pi(j) div 16) div 256`` of the same frame. Each bank has its own address and chip-select register placed at the macro, and only the addressed bank is enabled.

A frame buffer is in one phase at a time: written by the builder (port 0 only), read by the circulation pre-pass (both ports), or read for transmission (both ports). The other frame's banks can be in another phase at the same time. A port-1 read of the word that port 0 writes in the same cycle never occurs, because a frame is never written and read at once, and a queue is read only at words whose write completed in an earlier cycle.

Placement
---------

The queue banks form a 2 by 2 group in the north half of the west arm, and the frame-buffer banks a 2 by 2 group in the middle of the south arm, with 60 um channels between the banks. The queue group keeps 60 um from the core's west and north edges. Port 0 of every bank faces west, toward the ingress. Positions are the lower-left and upper-right corners of each macro's outline in the block's coordinates (generated).

.. include:: generated/banks.rst
