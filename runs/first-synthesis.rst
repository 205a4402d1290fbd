First synthesis and the descriptor count
========================================

The partition was synthesized at the real clocks (slow corner, kit LEFs in
place of a wire-load model) with ``N_DESC`` at 4, 8, 12 and 16, to set the
descriptor count nearest the planned 15,000 cells. The RTL was that of
commit ``b40591b``, with only ``N_DESC`` changed in a copy of ``evb_pkg``.

.. list-table::
   :header-rows: 1

   * - ``N_DESC``
     - cells
     - without buffers
     - registers
     - clock gates
     - worst setup slack (ns)
   * - 4
     - 7,314
     - 7,077
     - 2,415
     - 48
     - +0.56
   * - 8
     - 7,956
     - 7,571
     - 2,700
     - 64
     - +1.15
   * - 12
     - 8,695
     - 8,270
     - 2,981
     - 80
     - +0.86
   * - 16
     - 9,386
     - 8,922
     - 3,257
     - 96
     - +0.81

Slack is the synthesis tool's estimate with its own throwaway constraints.
Every count is far below the plan's 15,000, which assumed more storage in
flops than the design needs. ``N_DESC`` was set to 16. The plan's 14,000
cells for the top compare with 9,809 without buffers in the top's own
first synthesis, with the partitions as black boxes.

The worst paths at that stage were the word count that includes
``q_head`` (+1.15 ns at 8 descriptors) and the SRAM read path (+1.46 ns).
Before this run the static ``cfg_`` settings were registered inside
admission, bank reads were started from a registered head-complete flag, and
the head decision was split into a judge and an issue cycle.
