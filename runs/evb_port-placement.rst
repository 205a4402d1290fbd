Partition placement
===================

The partition was placed with scan flops, clock gates, 5% OCV and the locked
uncertainties, at the slow corner with ideal clocks.

First run
---------

The worst core path ran from bank 3 to ``u_queues.read_data_q[3][13]`` with
+0.25 ns. The read registers of the upper banks had drifted south towards
the output pins, and 0.142 pF hung on the SRAM's output pin. Each bank's read
registers are now held in a strip just beyond the keep-out in front of its
pins.

.. list-table::
   :header-rows: 1

   * - read path of bank
     - before (ns)
     - after (ns)
   * - worst of 0 to 3
     - +0.25
     - +0.97

The deepest logic left is the per-queue word count with ``q_head``
(``u_admission.abort_q`` to ``u_queues.words_headroom_q[2][9]``, 24 levels,
+0.92 ns) and the held count (``u_queues.pop_q[3]`` to
``u_queues.held_q[11]``, 25 levels, +0.94 ns). They are the first candidates
for another pipeline stage if routing costs more than expected.

Throttle pin on the west edge
-----------------------------

The ``throttle`` pin was moved from the south edge to the west edge beside
the lane pins, since its pad stands beside its lane. Core setup fell from
+0.919 to +0.660 ns, with the throttle register now placed further from the
queue logic. Hold reads -0.33 ns at the SRAM ``A_DIN`` pins with ideal
clocks. It is repaired after the clock tree.

.. list-table:: ``build/evb_port/reports/place.summary``
   :header-rows: 1

   * - clock
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
   * - ``core_clk``
     - +0.660
     - 0
     - -0.329
   * - ``lane_clk``
     - +3.884
     - 0
     - +0.403

Not checked at this stage: the fast corner, the clock tree, routing and
IR drop.
