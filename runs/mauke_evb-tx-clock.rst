Transmit clock skew
===================

The transmit clock ``tx_clk`` clocks the read side of the four transmit
buffers and the serializers on its rising edge, and the serializers' output
registers on its falling edge through inverters. The specification bounds
its skew to 0.5 ns. Two measurements of the same routed tree (commit
``ea15b3e``) disagreed:

.. list-table::
   :header-rows: 1

   * - measurement
     - slow
     - fast
   * - ``make clocks-mauke_evb``, sign-off parasitics
     - 0.977 ns (fail)
     - 0.372 ns
   * - finish stage's clock table, the layout's own extraction
     - 0.447 ns
     - 0.408 ns

Cause of the two figures
------------------------

The clock report took every register at the rising edge of ``tx_clk``. A
falling-edge register is a rising-edge cell behind an inverter, so at the
rising edge of ``tx_clk`` its clock pin falls, and the report read that
inactive edge. The timer's arrivals at two registers of output 1 show it:

.. code-block:: text

   u_serializer.data_q[4] (falling edge)   (tx_clk ^) r ---:---  f 1.0533:1.1642
                                           (tx_clk v) r 8.0313:8.2201  f ---:---
   u_tx_buffer.rd_data_q[11] (rising edge) (tx_clk ^) r 1.9265:2.1293  f ---:---

The active edge of ``data_q[4]`` arrives 8.2201 - 6.2375 = 1.983 ns after
the falling edge, not 1.164 ns. The finish stage already counted
falling-edge registers from the falling edge. ``scripts/clock_report.tcl``
now takes each flop's triggering edge and a lockup latch's closing edge,
and reports a second figure, the skew over the register pairs that pass
data between the two edges. On the same tree and parasitics it reads
0.497 ns at slow (0.410 ns at fast), and 0.352 ns (0.388 ns) over the 112
pairs. The one figure is now the clock report's, and the finish stage's
table agrees with it within the difference of the two extractions.

Cause of the skew
-----------------

0.497 ns leaves no margin, and the layout rebuilt with the new shift
constraints read 0.707 ns at slow in the finish stage. Two things spread
the tree. The tree builder hangs some leaves near the root one buffer
level higher and makes up the time with wire, which routes faster than
estimated (the rising-edge registers of output 1's serializer were
0.35 ns early). And the falling-edge inverters, which the clock tree
stage moves onto the root net so that the falling branch is not 0.7 ns
late, leave that branch early at slow and late at fast: the falling edge
through the pad and the root buffers changes less from slow to fast than
the rising edge does (seen in the arrivals, not traced to one cell).

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - transmit skew, slow / fast
     - outcome
   * - no skew spent on purpose (``-useful_skew 0 -may_skew 0``)
     - 0.393 / 0.389 ns at placement (0.399 / 0.395 before)
     - no effect, kept
   * - the router's tree repair after the inverter move
     - 0.342 ns at placement, 0.707 ns routed
     - worse once routed, and left a buffer without loads, dropped
   * - every rising-edge leaf as deep as the deepest
     - 0.640 / 0.328 ns at placement
     - the falling branch came 0.4 ns early, dropped
   * - evening of the leaf nets by estimated arrival at both corners
     - 0.292 / 0.239 ns at placement, 0.482 / 0.292 ns routed
     - kept, but the root buffer then drove 16 loads (fanout limit 8)
   * - inverters on buffers of their own (seven each), lockup latch counted
     - 0.130 / 0.325 ns at placement, 0.343 / 0.283 ns routed
     - kept

The clock tree stage (``flow/mauke_evb/cts.tcl``) now removes tree buffers
left without loads by the move, hangs the inverters on buffers of up to
seven each, and gives a leaf net one more buffer per round where its
registers come more than 0.12 ns before the latest at slow and at least
0.08 ns before the latest at fast, for at most six rounds (170 buffers on
the rebuilt chip).

Result
------

``make clocks-mauke_evb`` on the rebuilt chip with sign-off's extraction
of the chip (run ``build/so_check/mauke_evb``, ``--only`` the timing
groups):

.. code-block:: text

   tx_clk     slow      439      0     1.640     1.983     0.343       3.5       0.5  PASS
   tx_clk     fast      439      0     0.682     0.966     0.283       3.5       0.5  PASS
   tx_clk     slow      112 pairs between the edges, worst skew 0.150 ns  PASS
   tx_clk     fast      112 pairs between the edges, worst skew 0.276 ns  PASS

Sign-off's ``clocks``, ``electrical`` and ``slack`` groups pass on the same
layout. The partition's parasitics in that check were the layout's own,
scaled, because no sign-off run of the rebuilt partition existed yet; they
do not enter the transmit tree. The release run's figure is in
``runs/release.rst``. The clock report's failing case
(``tests/cases/clocks_late_sram.tcl``) still fails as it should.
