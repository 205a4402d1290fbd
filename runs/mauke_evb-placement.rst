Chip placement
==============

The chip was placed with its pad ring, the four partitions as hard blocks
and its own cells in the south band and the east strip, at the slow corner
with ideal clocks.

Free-space adder
----------------

On the first run, with a partition outline estimated from the plan, the
free-space sum was left free. Its adder stretched across the band between
the four partitions' ``fs_held`` pins and missed ``core_clk`` by 0.91 ns.
With a fence at the south mouth of the vertical channel between the two
southern partitions, ``core_clk`` reached +2.0 ns.

Real abstract and scan
----------------------

The chip was then built on the placed partition's abstract and its own
chain was stitched. The forwarded clocks read about -5 ns because with ideal
clocks their delay line and pad are not yet in the clock path. They are
judged after the clock tree.

.. list-table:: ``build/mauke_evb/reports/place.summary``
   :header-rows: 1

   * - clock
     - setup WNS (ns)
     - hold WNS (ns)
   * - ``core_clk``
     - +0.866
     - +0.480
   * - ``in0_clk`` to ``in3_clk``
     - +2.858, +2.902, +2.654, +2.189
     - +5.747 or more
   * - ``tx_clk``
     - +3.994
     - +0.480
   * - ``out0_clk`` to ``out3_clk``
     - -4.95 to -4.98
     - +9.275 or more

Open after this run: the output lanes and the throttle pins against their
forwarded and mean clock arrivals, which need the clock tree; ``tx_rst_n``
in shift mode through the reset bypass, 2.89 ns over its 4.0 ns bound; the
falling-edge output data in shift mode, 1.46 ns over the budget that the
configuration gives the tester.
