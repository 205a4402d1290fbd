Partition clock tree, routing and first sign-off
================================================

The partition was taken from placement through clock tree, routing, antenna
repair, fill and GDS, and then through a whole sign-off run. Figures are
from the build of commit ``3dac091`` (rebuilt twice with byte-identical DEFs)
and from ``signoff run signoff/evb_port.toml`` on it, which took 20.7 minutes.

Causes and fixes
----------------

The constant SRAM pins (byte mask, BIST inputs, ``A_DLY``) hung on one tie
cell of each kind, and placement had buffered those nets into long inverter
trees. The byte mask pin ``A_BM[4]`` of bank 3 then saw a 0.82 ns slew at the
slow corner against the 0.595 ns limit. The clock-tree stage now gives every
eight neighbouring SRAM pins a tie cell of their own and removes the dead
trees.

Shift mode was not repaired at first, and the first stage of a handshake
synchronizer (``u_rd_handshake.u_acknowledge_sync.meta_q``) missed hold by
7 ps at the fast corner. The flow now times and repairs ``func`` and
``shift`` together at both corners.

Hold into the SRAM inputs needs 0.3 ns at the fast corner. A 0.05 ns hold
uncertainty on the SRAM clock pins alone, in place of a margin on every
endpoint, took the hold buffers added at routing from 335 to 59.

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - slew at SRAM constant pins, slow
     - 0.82 ns (limit 0.595)
     - within the limit
   * - shift hold at a synchronizer first stage, fast
     - -0.007 ns
     - +0.098 ns worst hold of the design
   * - worst setup, slow
     - +0.136 ns
     - +0.897 ns (setup margin 0.3 ns at tree and route)
   * - hold buffers added at routing
     - 335
     - 59

Sign-off
--------

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   FAIL  mutants      1 of 2 items passed
           fail all: 73.333 % (at least 85), 22 of 30 caught (5 others proved equivalent)
   ERROR record       0 of 1 items passed
   figures: setup_slack_ns=0.89741 hold_slack_ns=0.097886 power_mw=10.66
            synth_cells=9323 cell_area_um2=3.0613e+05 wire_length_um=1.0763e+06

Twenty-seven checks passed. The mutant bar was missed on the survivors of the
draw over the partition's modules, and the record check had no row yet.
Density was not checked at this level, and the SRAMs were checked as black
boxes in DRC and LVS.

.. list-table:: Clock figures of the routed partition (flow's own report)
   :header-rows: 1

   * - clock
     - insertion from the partition pin
     - skew
   * - ``core_clk``
     - 0.97 to 1.10 ns slow, 0.43 to 0.48 ns fast
     - 0.125 ns slow, SRAM clock pins included
   * - ``lane_clk``
     - 0.91 to 0.99 ns slow
     - 0.081 ns slow

Not run at this stage: flat timing with the chip, and the Gray-bus report
from sign-off's parasitics.
