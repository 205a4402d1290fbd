Chip clock trees and routing
============================

The chip was taken from placement through clock trees, routing, antenna
repair, fill, seal ring and GDS on the routed partition's views (commits
``b270719`` and ``147814f``), then through sign-off's timing and layout
groups, and through the project's Gray-bus and clock reports.

Vertical channel
----------------

On the first run global route showed 11,579 tracks over capacity, 8,328 of
them on Metal2, in the vertical channel between the partitions. Placement
had put the repeaters of the northern partitions' buses in the channels,
which held the buses there, and only 21 TopMetal1 segments crossed the
southern partitions. Hard keep-outs over the channels during placement
moved those wires to the TopMetal1 feedthrough (140 mm of TopMetal1 wire).
No global-route edge is then short of real tracks. 3,204 edges are over the
derated capacity, by 7,541 tracks in all (107% at the tightest, in the
vertical channel), all with free tracks left, and detailed routing ended
with no violation.

Clock trees
-----------

The keep-outs are lifted for the clock tree, because the leaf buffers of the
northern partitions' ``core_clk`` pins must sit beside those pins. Core skew
was about 1.0 ns with them in place. A skew bound of 0.05 ns in the tree
builder took the routed core skew from 0.68 to 0.23 ns. The 36 falling-edge
serializer registers failed sign-off's port-skew check by 0.69 ns. Their
inverters now hang off the root of the ``tx_clk`` tree, and port skew is
0.054 ns.

Shift mode
----------

Sign-off's slack check failed ``output_setup/shift`` by 3.41 ns at slow and
0.86 ns at typical on ``out3_ctrl``: the serializer registers launch on the
falling edge of ``tx_clk``, and the shift constraints strobed them on the
rising edge. They are now strobed against the falling edge with the same
16 ns budget.

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - Metal2 overflow in the vertical channel
     - 8,328 tracks
     - none short of real tracks
   * - routed core skew, both levels
     - 0.68 ns
     - 0.23 ns (flow), 0.251 ns (flat)
   * - port skew of the falling-edge serializer registers
     - 0.69 ns over
     - 0.054 ns
   * - sign-off slack items
     - 43 of 45
     - 45 of 45

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  antenna      1 of 1 items passed
   figures: setup_slack_ns=0.31102 hold_slack_ns=0.081113

.. list-table:: Clock figures (flat analysis of both levels, from each pad)
   :header-rows: 1

   * - clock
     - slow insertion / skew (ns)
     - fast insertion / skew (ns)
   * - ``core_clk``, 13,199 sinks with the SRAM clock pins
     - 2.60 / 0.251
     - 1.13 / 0.105
   * - ``in0_clk`` to ``in3_clk``
     - 1.35 to 1.56 / 0.085
     - 0.59 to 0.68 / 0.040
   * - ``tx_clk``, falling-edge registers included
     - 2.05 / 0.447
     - 1.09 / 0.408

The project's clock report (``make clocks-mauke_evb``) reads the transmit
skew at 0.977 ns at slow, from the falling-edge serializer register of
output 1 to a rising-edge transmit buffer register, and fails it against
0.5 ns. It reads the chip's parasitics from the layout's own extraction
with scaled capacitance, since the chip has no sign-off parasitics yet, and
the two figures have not been reconciled. The item stays open.

The Gray-bus report passes on all sixteen buses at both corners: worst
spread 0.353 ns, every bit at most 2.05 ns.

Not met or not run: the kit's density deck fails on Activ (29.1% against
35%), gate poly (14.7% against 15%) and 26 windows of 800 um on Metal1 to
Metal5, because the fill runs without its Activ and poly step. The stricter
antenna deck of the closing notes did not finish.
