Derivative hand-off views and throttle latency
==============================================

``make handoff-evb_port_deep handoff-mauke_evb_deep`` at commit ``056faa4``
built the hand-off views of both derivative levels in
``build/handoff/evb_port_deep`` and ``build/handoff/mauke_evb_deep`` from
the sign-off runs of ``evb_port_deep-layout.rst`` and
``mauke_evb_deep-layout.rst`` (both SIGNOFF PASS), with four threads, in
31 s. It rebuilt no layout. The GDS of both levels, the partition's
LEF and its three Liberty views and release 1.0's four constraint files
matched the checksums that the runs' reports list, so every view is the
file that was signed off. The partition's pin order has 320 signal pins and
follows ``flow/evb_port_deep/pin_order.txt`` along both edges, with
``throttle`` on the west edge above the lane pins. The chip's pad order has
123 pads, 95 signal and 28 supply.

Throttle latency
----------------

The RTL of ``build/deep/src/rtl`` keeps release 1.0's registers on the
throttle path. Only the widths change (``free_space.sv`` sums four 13-bit
held-word counts into the 15-bit ``F``, and ``admission.sv`` compares 15
bits). The edges from the bank write are:

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - level
   * - 0
     - bank write, ``words_q``, ``words_headroom_q``, ``desc_count_q``,
       ``held_q``
     - partition
   * - 1
     - ``throttle_q`` for the watermark, bank and descriptor terms,
       ``capture_q`` of the held words
     - partition, top
   * - 2
     - ``free_q`` (``F``) after the sum
     - top
   * - 3
     - ``free_q`` in ``admission``
     - partition
   * - 4
     - ``throttle_q`` for the fair-share term
     - partition

The hand-off timing report of each level now times every stage at its
worst path. The chip's report adds the two stages inside the partition from
the partition's report of the same corner and checks that each
``in{i}_throttle`` is driven from ``u_port{i}`` with no register between.
From ``mauke_evb_deep.func.slow.rpt``:

.. code-block:: text

   edges stage    launch_ns arrival_ns  delay_ns  slack_ns  startpoint -> endpoint
   0-1   counts       1.731     6.439     4.708     2.833  u_queues.words_q[3][1]$_DFF_PN0_/Q -> u_admission.throttle_q$_DFFE_PN0P_/D
   0-1   held         1.362     8.022     6.660     2.158  u_port2/fs_held[2] -> u_free_space.capture_q[2][2]$_DFF_PN0_/D
   1-2   sum          2.835     7.514     4.679     2.961  u_free_space.capture_q[0][2]$_DFF_PN0_/Q -> u_free_space.free_q[14]$_DFF_PN1_/D
   2-3   free         2.830     6.284     3.455     3.930  u_free_space.free_q[13]$_DFF_PN0_/Q -> u_port0/fs_free[13]
   3-4   compare      1.698     6.484     4.785     2.809  u_admission.free_q[4]$_DFF_PN0_/Q -> u_admission.throttle_q$_DFFE_PN0P_/D
   register to pin, latest change after the mean core clock edge: 7.598 ns (in2_throttle)
   watermark, bank and descriptor terms: 1 x 8.316 + 7.598 = 15.914 ns, 1.91 core cycles
   fair-share term, and threshold through F: 4 x 8.316 + 7.598 = 40.862 ns, 4.91 core cycles
   THROTTLE PASS: 4.91 core cycles from the bank write to the pin, limit 6 (49.896 ns)

The launch of the ``held`` stage is the partition's clock pin, so its delay
holds the partition's own clock tree. Every stage meets its period with at
least 2.158 ns, so the four edges hold, and the pin follows the bank write
within 4 x 8.316 + 7.598 = 40.862 ns. This is the derivation of release
1.0's figure in ``release.rst`` (Throttle bound).

.. list-table:: write to pin, slow corner, fair-share term
   :header-rows: 1

   * - figure
     - release 1.0
     - derivative
   * - latest change of the pin after its register's edge
     - 7.790 ns (``in0_throttle``)
     - 7.598 ns (``in2_throttle``)
   * - bank write to pin
     - 41.05 ns, 4.94 cycles
     - 40.862 ns, 4.91 cycles
   * - sum and compares, delay and slack
     - not reported
     - 4.679 ns and +2.961 ns, 4.785 ns and +2.809 ns

The typical and fast corners give 4.57 and 4.39 cycles. Sign-off's own
output setup slack on ``in2_throttle`` is +0.636 ns at the slow corner,
0.200 ns more than the hand-off report's +0.436 ns, because the layout
tool's timer takes another reference register for the mean clock arrival.
The hand-off figure is the later of the two.

Failing cases
-------------

Each of these was run and failed the target or the report:

.. code-block:: text

   HANDOFF_THROTTLE_CYCLES=4.5:
   HANDOFF FAIL: throttle latency 40.862 ns (4.91 cycles) exceeds 4.5 core cycles (37.422 ns)
   partition report without its compare row:
   HANDOFF FAIL: .../timing/evb_port_deep.func.slow.rpt has not both throttle stages of the partition
   HANDOFF_ABSTRACT_DEEP with one line added to the LEF:
   .../evb_port_deep.lef is not the file that build/signoff/mauke_evb_deep/report.json signed off

Not run
-------

Release 1.0's and 1.1's targets (``handoff-evb_port``,
``handoff-mauke_evb``, ``handoff-eco``) and ``make handoff`` as a whole were
not run, because this build folder holds no sign-off run of
``evb_port``, ``mauke_evb`` or ``mauke_evb-status_read``. Their recipes, as
``make -n`` prints them, are the same as before apart from three added
variables that name the partition (``evb_port``), the SRAM
(``RM_IHPSG13_1P_512x32_c2_bm_bist``) and an empty throttle budget, which
leaves their reports as they were. The derivative's views come from its
snapshot sign-off runs, not from a release run of ``make signoff`` from a
clean checkout, which the derivative does not have yet.
