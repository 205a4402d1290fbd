Design review
=============

The plan was reviewed twice before design work by working concrete cases
through it. Findings R1 to R9 come from the first round and S1 to S5 from the
second. Every finding had a failing case, every one is fixed in the design,
and each names the testbench run or check that covers it. Testbench runs are
named by their ``+test=`` argument. The results of the covering runs in the
release run follow the table.

.. list-table::
   :header-rows: 1
   :widths: 4 14 30 6 30 16

   * - id
     - finding
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - output lanes change in the wrong half of the forwarded clock
     - The budgets allow a change only 1.25 to 6.5 ns after the forwarded
       rise, and the plan put it at 9.36 ns, so setup failed by 2.86 ns on
       all 36 output pins.
     - high
     - Output data is launched on the falling edge of ``tx_clk`` and each
       forwarded clock is delayed by about 2.3 ns at slow, which puts the
       change at 3.9 ns (slow) and 5.2 ns (fast).
     - ``func`` output setup and hold of ``out*_data*`` and ``out*_ctrl``
       at both corners in sign-off's slack check on the routed chip (pass;
       output hold +2.08 ns at slow)
   * - R2
     - one lane down stalls the deskew release of all four
     - ``in2_rst_n`` pulses in mid-traffic. The other lanes stop at their
       next marker, fill their deskew and elastic buffers in 192 cycles and
       drop words mid-fragment, and no throttle term rises.
     - high
     - Release on the live lanes only, within a 14-word window. A lane that
       leaves discards up to its next marker and rejoins at a common
       release. Every drop is counted.
     - ``+test=reset_lane`` (each lane reset alone in mid-traffic),
       ``+test=deskew`` (a stopped lane clock and a missing marker)
   * - R3
     - each FIFO pointer reset by its own domain only
     - A core reset alone with transmit write pointer 13 and read pointer 11
       makes the serializer send five stale words.
     - high
     - A reset of either domain clears both pointers, the other side
       through the handshake of S1.
     - ``+test=reset_core``, ``+test=reset_lane``, ``+test=reset_tx``
   * - R4
     - the throttle watches the source total while discards happen per
       queue
     - With 128-word fragments in four events to output 0, each queue
       (i,0) reaches 408 words and the fourth head finds 104 free. The
       event is lost in all partitions while every source is under
       ``wm_high``.
     - high
     - Bank and threshold terms per queue with the headroom ``q_head`` of
       at least ``H + L_MAX``.
     - ``+test=workload``, whose last burst to one output stops the front
       ends (``lost_fragments`` 0), and the bank and threshold terms timed at
       the pins in ``+test=admission``
   * - R5
     - descriptors cannot cover the headroom for short fragments
     - About 35 words arrive after the pin rises. With 2-word fragments
       that is 17 heads into a queue of 8 descriptors.
     - high
     - ``H`` = 35 is stated, and ``d_low`` at least ``ceil(H / L_min) + 1``.
       With ``N_DESC`` = 16 the reset value 7 covers 6-word fragments and
       13 covers 3-word fragments.
     - ``+test=throttle`` with 3-word fragments from every source into one
       queue at ``d_low`` 13 (no discard), ``+test=workload`` with 6-word
       fragments at the reset value
   * - R6
     - held words never fall below ``wm_low`` while a fragment is open
     - With ``wm_high`` 400, ``wm_low`` 300 and a 480-word fragment the
       front end stops at about 436 words. The fragment is never granted
       and the throttle never falls.
     - high
     - Only complete fragments are offered to the crossbar, and the open
       fragment is handled as in S2.
     - ``+test=throttle``
   * - R7
     - fair-share path to the throttle pin takes 6.2 cycles
     - Three top registers and the partition input register put the
       throttle register at edge 5 and the pin at 51.6 ns, beyond 49.9 ns.
     - medium
     - Two top registers and no pad-side register put the throttle
       register at edge 4 and the pin at 43.3 ns.
     - RTL assertions in every run (one edge for the watermark, bank,
       threshold and descriptor terms in ``admission``, four for the fair
       share in ``mauke_evb``), the pin timed in ``+test=throttle``, and the
       ``in*_throttle`` port budget in sign-off on the routed chip (+0.45 ns)
   * - R8
     - east and south pad rows overflow
     - East needs 21 signal pads and south 22, with 12 test pins and at
       least 8 supply pads, which is 63 pads for 62 slots.
     - medium
     - Scan inputs and outputs share lane and output data pads, and each
       output side has two I/O supply pairs.
     - the chip floorplan check (pad sides and counts per side) and the
       scan shift simulation through the five chains and the shared pads
       (``make scan-mauke_evb``), both passing
   * - R9
     - TopMetal1 over the southern partitions too full for the northern
       wires
     - A northern partition brings about 250 core-side wires against about
       258 TopMetal1 tracks between the southern partition's straps.
     - medium
     - The wires are split between the TopMetal1 feedthrough and the
       vertical channel on Metal2 and Metal4, and the top rebuilds word
       types from the length.
     - the top's global route (no edge short of real tracks, 140 mm of
       TopMetal1 over the partitions) and the partition's ``ir`` check in
       sign-off (pass)
   * - S1
     - asynchronous clearing of both FIFO sides corrupts the domain not in
       reset
     - A transmit reset just before a core edge changes the buffer's room
       inside the setup window of core flops.
     - high
     - The foreign reset is synchronized into each side, which blocks
       transfers and clears its pointer on its own clock. The reset side
       waits for the acknowledge. Pointer synchronizers have one stage more
       than the request's.
     - ``+test=reset_core``, ``+test=reset_lane``, ``+test=reset_tx`` with
       a transfer right after each release, and ``crossings`` in sign-off.
       The race itself does not show in RTL simulation, so the structure
       (no foreign reset on any flop's asynchronous pin) is what the
       crossings check holds.
   * - S2
     - the throttle is told to rise and fall in one cycle
     - With the open fragment left out of the lowering terms only, both
       apply at once. If lowering wins a fragment is lost, and if raising
       wins the source hangs.
     - high
     - Raising wins, and every term counts the open words. ``L_MAX`` and
       the legal register ranges keep one open fragment per source below
       every raising term and ``wm_low``.
     - ``+test=throttle`` (a front end stopped inside a fragment is let go
       and the fragment completes)
   * - S3
     - a late lane rejoins one frame off and expels the healthy lanes
     - A lane that returns late opens a window with its marker while the
       live lanes wait for the next frame, and they leave the live set at
       its end.
     - high
     - The window waits for every aligned lane, live or not. A marker that
       finds no window waits 84 cycles for one and is then dropped, so a
       leading lane still rejoins.
     - ``+test=reset_lane``, which resets the latest lane last and checks
       that it rejoins and that no other lane leaves the live set
   * - S4
     - a fragment whose tail is lost or whose length disagrees has no
       defined outcome
     - A tail before the stated length, or a body word at it, leaves the
       queue and its descriptor undefined.
     - medium
     - The abort rule of ``doc/interface.rst``. No word past the stated
       length is written.
     - ``+test=abort``
   * - S5
     - the throttle threshold names no class
     - Read with ``k_norm``, the term stays clear while monitoring
       fragments, judged against the smaller ``F >> k_mon``, are discarded
       unthrottled.
     - high
     - The threshold term uses ``k_mon`` for every queue.
     - ``+test=admission`` (monitoring fragments into one queue at
       ``k_mon`` 5), ``+test=workload`` with 12% monitoring fragments

Results in the release run
--------------------------

The release run is one ``make signoff`` from a clean checkout of commit
``6579941`` (``runs/release.rst``). The testbench runs are those of
sign-off's ``bench`` check at both levels (RTL) and its ``gatesim`` check,
which runs every ``+test=`` argument on the synthesized and the final
netlists from four start states.

.. list-table::
   :header-rows: 1
   :widths: 6 50 14

   * - id
     - covering run or check in the release run
     - result
   * - R1
     - chip ``slack``, ``func`` output setup and hold at every corner
     - pass
   * - R2
     - ``+test=reset_lane``, ``+test=deskew`` in ``bench`` and ``gatesim``
     - pass
   * - R3
     - ``+test=reset_core``, ``+test=reset_lane``, ``+test=reset_tx``
     - pass
   * - R4
     - ``+test=workload`` (0 lost fragments), ``+test=admission``
     - pass
   * - R5
     - ``+test=throttle``, ``+test=workload``
     - pass
   * - R6
     - ``+test=throttle``
     - pass
   * - R7
     - throttle assertions in every run, ``+test=throttle``, chip ``slack``
       on ``in*_throttle``
     - pass
   * - R8
     - ``make floorplan-check``, ``make scan-mauke_evb`` (five chains)
     - pass
   * - R9
     - chip ``routing``, partition ``ir``
     - pass
   * - S1
     - the three reset runs and ``crossings`` at both levels
     - pass
   * - S2
     - ``+test=throttle``
     - pass
   * - S3
     - ``+test=reset_lane``
     - pass
   * - S4
     - ``+test=abort``
     - pass
   * - S5
     - ``+test=admission``, ``+test=workload``
     - pass
