Release 1.3 spare-cell base
===========================

The base of release 1.3 is the deep-buffer derivative with spare cells in
both levels and a reworked core tree. Its layout comes from the flow at
commit ``b3e5f86``; the later commits of this record change no layout stage.
Both levels were signed off with one whole ``signoff run --record`` each
(``evb_port_deep`` restarted at 23:16 and ``mauke_evb_deep`` from 22:17 to
00:12 UTC, four threads a layout tool), and the project's checks ran on those
runs (``make floorplan-check-deep checks-deep SIGNOFF_REPORTS=build/signoff``).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``signoff run signoff/evb_port_deep.toml --record``
     - SIGNOFF PASS, 28 checks
   * - ``signoff run signoff/mauke_evb_deep.toml --record``
     - SIGNOFF PASS, 30 checks, die goal met
   * - floorplan checks of both levels with their spare items
     - pass; every bad case fails, a group taken out or moved 200 um
       included (``make spares-bad-evb_port_deep spares-bad-mauke_evb_deep``)
   * - Gray buses, both levels
     - pass
   * - clocks, partition
     - pass
   * - clocks, chip
     - **fails**: core skew passes (0.590 ns of 0.75), but ``tx_clk`` spreads
       0.591 ns at the slow corner against the project's 0.5 ns, and the
       pairs between its edges 0.572 ns (see Transmit tree below)
   * - scan shift, partition and chip
     - pass: 3,431 flops on the partition's chain, 17,007 on the chip's
       five chains, the spare flops among them
   * - four-state reset (``xprop``)
     - pass
   * - flat timing
     - pass: func setup +0.115 ns at slow, hold +0.061 ns at fast
   * - IR sum
     - pass: VDD 0.603%, VSS 0.588% of 3%
   * - stricter antenna deck, partition GDS
     - pass, no item (851 s)
   * - stricter antenna deck, chip GDS
     - not finished in this session (over three hours on the loaded
       machine)

Against release 1.2
-------------------

Figures are sign-off's, from the release 1.2 run at ``f088d98`` and from
this base; the core tree's from ``make clocks-mauke_evb_deep`` on each run's
parasitics.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - base of release 1.3
   * - partition setup, hold
     - +0.102, +0.076 ns
     - +0.117, +0.061 ns
   * - chip setup, hold
     - +0.161, +0.063 ns
     - +0.498, +0.078 ns
   * - flat timing setup, hold
     - +0.101, +0.064 ns
     - +0.115, +0.061 ns
   * - core skew, slow and fast
     - 0.766, 0.334 ns
     - 0.590, 0.215 ns
   * - core insertion, slow
     - 3.407 ns
     - 3.006 ns
   * - bank clock pins, slow
     - 2.640 to 2.778 ns
     - 2.490 to 2.735 ns
   * - transmit port registers against their mean, slow
     - 0.204 ns
     - 0.448 ns (sign-off allows 0.5)
   * - static IR drop, partition, chip, sum (VDD)
     - 0.198%, 0.362%, 0.560%
     - 0.234%, 0.369%, 0.603%
   * - power, ``+test=workload``, typical
     - 151.388 mW (chip), 10.951 mW (partition)
     - 153.075 mW, 11.287 mW
   * - cell area, chip's own and partition
     - 336,306 and 313,895 um2
     - 340,724 and 319,080 um2
   * - spare groups and spare logic cells
     - none
     - 22 groups, 330 cells (chip); 15 groups, 225 cells (partition)
   * - die
     - 3720 x 3720 um
     - 3720 x 3720 um

Core tree
---------

Release 1.2's latest core sinks were the 34 registers of output 3's
transmit buffer row 7, 3.25 to 3.41 ns, behind a clock gate whose branch
root was a ``sg13g2_buf_4`` on 0.29 pF. Sign-off read 0.47 ns of slew there,
the only tree buffer over 0.2 ns, and the next latest sinks came at
3.11 ns. The base's chip tree makes every tree buffer with more than
0.15 ns of estimated slow-corner slew one size stronger (three of them), and
the latest sink moves to 3.006 ns. The earliest sink is now the top's core
lockup latch at 2.417 ns, so the skew of 0.590 ns holds the spare flops and
the 16 bank clock pins, with the bank clock lead kept (the partition's read
path meets at +0.117 ns).

Transmit tree
-------------

Resynthesis against the new partition views let the tree builder clone the
falling branch's inverter into 24 copies, and the release 1.0 delay line
on that branch then put the serializers' port registers 0.63 ns after the
mean of the transmit registers in a sign-off slow corner (limit 0.5). The
derivative drops the line and shifts the falling leaves in the leaf
evening. Counting them 0.3 ns late made them 0.56 ns early, and 0.15 ns late
0.448 ns early, which sign-off passes and which the signed-off base above
has. The project's clocks check is stricter, holding every transmit sink
within 0.5 ns, and fails there with 0.591 ns between
``g_output[1].u_path.u_serializer.data_q[0]`` (on an inverter clone without
a leaf buffer, 1.843 ns) and a rising register at 2.434 ns: the falling
branch routes faster than its placement estimate, so counting its leaves
late moved it the wrong way.

The flow now counts falling leaves 0.15 ns (slow) and 0.08 ns (fast)
early. On that layout a sign-off run of ``slack`` and ``clocks`` alone and
the project's clocks check on its parasitics give:

.. list-table::
   :header-rows: 1

   * - figure
     - falling leaves 0.15 ns late (signed off)
     - 0.15 ns early (current flow)
   * - port registers against the mean, slow, typical, fast
     - 0.448, 0.165, 0.117 ns
     - 0.178, 0.145, 0.214 ns
   * - transmit sinks, slow and fast (project, 0.5 ns)
     - 0.591 (fails), 0.198 ns
     - 0.346, 0.329 ns
   * - pairs between the edges, slow (project, 0.5 ns)
     - 0.572 ns (fails)
     - 0.253 ns
   * - core skew, slow and fast (0.75 ns)
     - 0.590, 0.215 ns
     - 0.657, 0.234 ns
   * - chip setup, hold
     - +0.498, +0.078 ns
     - +0.107, +0.084 ns

The current base has not had a whole sign-off run. Its core skew keeps
0.093 ns of the 0.75 ns, and its setup slack is the one of sign-off's slack
group alone.

Not run or not finished
-----------------------

- The chip's scan shift simulation ran on its own after the clocks check
  stopped ``make checks-deep``.
- A whole sign-off run of the current base, whose transmit tree differs
  from the signed-off one.
- The stricter antenna deck on this layout's chip GDS had not ended when
  this record was written and was not run again on it. The current base's
  chip and the changed chip pass it with no item
  (``antenna-strict.rst``).
- No gate-level simulation with delays.
