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

Deep-buffer derivative
----------------------

The derivative was reviewed once before its design work, against the
budgets and at limits and mode changes, from the requirements, the
architecture and the kit's data. Findings D1 to D5 are fixed in the
derivative or, for D4, answered with the reason for no change. The covering
runs belong to the derivative's levels, ``evb_port_deep`` and
``mauke_evb_deep``.

.. list-table::
   :header-rows: 1
   :widths: 4 14 30 6 30 16

   * - id
     - finding
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - descriptors, not the bank, limit the deeper queue
     - With 16 descriptors and ``d_low`` 7 the throttle rises at the tenth
       descriptor. A queue of 64-word fragments peaks at
       9 x 64 + 1 + 35 = 612 words, so 40% of each bank is never used, and
       with fragments of 45 words or fewer the derivative holds no more
       than release 1.0. Four full-rate lanes into one output reach the
       first throttle after 1.48 times release 1.0's time at 64 words and
       after the same time at 32 words.
     - high
     - The reset value of ``d_low`` is 3 (ceil(35 / 32) + 1), so a queue of
       64-word fragments rises at 833 words and peaks at 868, below the
       bank term at 925. ``N_DESC`` stays 16, the top of its range. The
       sustained workload writes ``d_low`` to 7 for its short fragments,
       and the specification states the usable depth for each fragment
       length.
     - ``+test=hotspot`` at 32, 48 and 64 words on the derivative, with
       the first throttle and each queue's peak held to the derivation
       (at 64 words 2.15 times release 1.0's time), and ``+test=workload``
       with ``d_low`` written to 7
   * - D2
     - the upper-half test reaches 4 of the 16 banks
     - A hot spot to one destination takes only bank *d* of each partition
       past 512 live words. A stuck ``A_ADDR[9]`` in any other bank writes
       word 512 + *k* over word *k*, which is still unread only with more
       than 512 words live, so the fault passes every test on 12 banks.
     - medium
     - The hot spot runs to each destination in turn and checks that each
       of the 16 banks held more than 512 live words, with every word read
       back. A queue of 32-word fragments holds at most 512 words, so the
       check applies to the runs at 48 and 64 words.
     - ``+test=hotspot`` to every destination, and the same run seen to
       fail on a derivative with ``A_ADDR[9]`` of one bank outside the hot
       destination stuck at 0
   * - D3
     - a 0.3 ns macro clock lead leaves no skew margin
     - The lead puts the macro clock pins at the early end of the core
       tree, so it adds to the skew: 0.465 + 0.3 = 0.765 ns against
       0.8 ns. With the insertion growing from 3.22 to about 3.6 ns the
       tree alone may reach 0.52 ns, and the skew 0.82 ns.
     - medium
     - A lead of about 0.15 ns, from a driver close to each macro clock
       pin for a low slew. The read path keeps about +0.18 ns, and the skew
       is budgeted as at most 0.6 ns for the tree, 0.15 ns of lead and
       0.05 ns of margin.
     - the core skew over every core sink with the SRAM clock pins at both
       corners after the chip's clock trees (``make clocks-mauke_evb_deep``),
       and the read path's slack with the lead built in the partition's
       sign-off
   * - D4
     - pad slots and clock distance from a different ring depth
     - From a first estimate of a 2850 um die and a 2420 um core the ring
       is 215 um deep, which gives 41 slots a side at a 3680 um die and a
       far macro 0.97 mm further from the clock pad than in release 1.0.
     - low, partly rejected
     - None for the ring. Release 1.0 as built has 370 um from core to die
       edge (140 um of bond pad and seal ring, the 180 um pad and a 50 um
       core ring), which the derivative keeps, so 37 slots a side and about
       0.7 to 0.9 mm more to the far banks stand. The specification states
       the ring's parts.
     - the chip floorplan check of pad sides and counts
       (``make floorplan-check-deep``), and the insertion to the far
       partition's macros from sign-off's parasitics
   * - D5
     - the macro array does not fit in half the partition
     - Two rows of 336.46 um make 673 um, more than half of a 1270 um
       partition before halos and the read-register band.
     - low
     - The array stands along the south edge of a square core, 813 um deep
       with its halos, and the partition's size follows from the first
       synthesis at 52%.
     - the partition floorplan check of keep-outs and macro placement
       (``make floorplan-check-deep``)

The results come from the whole sign-off runs of both derivative levels
(``runs/evb_port_deep-layout.rst``, ``runs/mauke_evb_deep-layout.rst``) and
the project's checks on them.

.. list-table::
   :header-rows: 1
   :widths: 6 50 14

   * - id
     - covering run or check
     - result
   * - D1
     - ``+test=hotspot`` and ``+test=workload`` in ``bench`` at both
       derivative levels
     - passes: at 64 words the first throttle comes 6308 to 6366 cycles
       after the burst starts (bound 6201 to 6401), 2.11 times release
       1.0's 2982 at the least; every queue peaks within its bound (820 to
       859 words at 64, bound 770 to 868); the workload with ``d_low`` 7
       loses no fragment at 94.3%
   * - D2
     - ``+test=hotspot`` on the derivative and on the derivative with one
       stuck address bit
     - passes on the derivative, with every bank above 512 live words at
       48 and 64 words; fails as it should with ``A_ADDR[9]`` of bank 2 in
       ``u_port1`` stuck at 0 (``output 2: fragment 1.48 ... passes over
       fragment 1.40``, ``make hotspot-bad``, in CI)
   * - D3
     - ``make clocks-mauke_evb_deep`` at both corners, partition ``slack``
     - passes: core skew over 13,558 core sinks with the 16 bank clock pins
       0.523 ns slow and 0.200 ns fast (0.8 ns); the built lead is 0.109 to
       0.175 ns at the slow corner, and the read path has +0.128 ns with it
       on the layout's extraction; partition ``slack`` +0.133 ns
   * - D4
     - ``make floorplan-check-deep``, chip ``clocks`` insertion
     - passes: 37 slots a side with 32, 30, 30 and 31 pads on release 1.0's
       sides and a 370 um ring; the banks' clock pins arrive 2.660 to
       2.873 ns after the pad at the slow corner and the core insertion is
       3.094 ns (6.0 ns)
   * - D5
     - ``make floorplan-check-deep``
     - passes: the array with its keep-outs and read band reaches 838.8 um
       of the 1270.08 um core and leaves 438.9 um of rows above it; the
       bad case with a misfit array fails

Spare cells and metal-only change
---------------------------------

Release 1.3's plan was reviewed once before its design work, from the
requirements and the derivative's plan, with the landed design at hand,
for faults in ordinary operation, at resets and mode changes, and against
the budgets. Findings S1 to S5 are fixed in the plan and the design.

.. list-table::
   :header-rows: 1
   :widths: 4 14 30 6 30 16

   * - id
     - finding
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - the new register sits on the address that the testbench uses to
       check that unlisted writes are ignored
     - ``+test=registers`` writes 77 to ``0x09`` and expects 0 at ``0x89``.
       With ``busy_tx`` at ``0x09`` bit 0 of 77 sets it, and the read
       returns 1. Flag 13 also reads 1 during a transmit reset with
       ``busy_tx`` at 0, where release 1.2 reads 0, so the chip does not
       behave exactly as release 1.2 with ``busy_tx`` at 0.
     - high
     - ``busy_tx`` at ``0x0A``, read at ``0x8A``. Writable addresses stay
       below ``0x14``, since ``0x80 + 0x14`` is the status read. Every pin
       behaves as in release 1.2 with ``busy_tx`` at 0, and flag 13 is the
       one changed expectation.
     - every testbench run on the changed chip, ``+test=registers``
       unchanged, ``+test=status`` with flag 13 stated in the test patch,
       and ``+test=registers`` seen to fail with ``busy_tx`` at ``0x09``
       (``make busy-tx-bad``)
   * - S2
     - a metal-only change cannot add the antenna diodes that nets from a
       partition need
     - The write decode of ``busy_tx`` reads lane 0's configuration word
       and its valid straight from ``u_port0``'s pins. The router judges
       such nets only through the partition's abstract, which has no
       antenna figures, and release 1.1's ECO needed four diodes beside
       such gates. A diode is a base-layer cell.
     - medium
     - Four ``sg13g2_antennanp`` in every spare group and twelve in the
       group beside the register file. The ECO joins a spare diode beside
       each gate input that a partition pin drives. Sign-off's antenna
       check and the kit's stricter deck run on the base's GDS before the
       change.
     - ``make antenna-strict-evb_port_deep antenna-strict-mauke_evb_deep``
       on the base and on the changed chip, sign-off ``antenna``
   * - S3
     - edge groups cannot stand in the 20 um west margin, and the count
       was wrong
     - Rows are cut 10 um around each partition, so beside ``u_port0`` and
       ``u_port1`` the free rows are 10 um wide under a soft blockage,
       narrower than a 16.8 um ``sg13g2_sdfrbpq_1``. Groups every 600 um
       along the whole core edge would be 28 groups and over 500 cells.
     - medium
     - Top groups only in the south band and the east strip, where the
       top's logic and tree are, one beside each top unit and the rest
       along the band and strip at most 480 um apart; partition groups on
       a 300 um grid over its logic rows. The specification derives the
       count from the places (22 and 15 groups).
     - the floorplan check's spare items and their failing cases
       (``make floorplan-check-deep``)
   * - S4
     - the skew budget is spent before spare flops are added
     - Release 1.2 reads 0.766 ns of core skew over every sink (earliest a
       bank clock pin at 2.640 ns, latest 3.407 ns). Spare flops far from
       today's sinks would push it past 0.8 ns.
     - medium
     - Spare flops only where the tree already reaches. The cause of the
       rise from 0.523 ns was one gated branch's weak root (a
       ``sg13g2_buf_4`` on 0.29 pF, 0.47 ns of slew): the base's tree
       makes each tree buffer above 0.15 ns of estimated slew one size
       stronger. The base is held to 0.75 ns over every sink, bank clock
       pins and spare flops included.
     - ``make clocks-mauke_evb_deep`` at both corners from sign-off's
       parasitics, with its limit of 0.75 ns
   * - S5
     - a base-layer check of the layers numbered below Metal1 misses most
       wells and implants
     - In the kit's layer table NWell, PWell, nBuLay, pSD, SalBlock,
       ThickGateOx and EXTBlock have GDS numbers above Metal1's, while
       Passiv lies below it and is not a base layer. A check of layers 1
       to 7 would still fail on a moved cell, through Activ, GatPoly and
       Cont, and miss an implant change.
     - low
     - The base layers are listed by name and resolved from the kit's
       layer table, with the Activ and GatPoly fill datatypes.
     - ``make base-layers`` on the changed chip, and its failing cases
       with one cell moved, one pSD shape changed and one Activ fill shape
       changed (``make base-layers-bad``)

The results come from the release 1.3 run at ``48aab66``
(``runs/release-1.3.rst``; its first attempt at ``1fdcc24`` gave the same
figures), the failing cases
(``runs/mauke_evb_deep-busy_tx.rst``) and the strict antenna runs
(``runs/antenna-strict.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 50 14

   * - id
     - covering run or check
     - result
   * - S1
     - every run in ``bench`` on ``mauke_evb_deep-busy_tx``, with
       ``+test=registers`` unchanged and ``+test=busy_tx`` after
       ``+test=status``; ``make busy-tx-bad``
     - passes: 12 of 12 runs, mutants 26 of 30 and 19 of 20; with
       ``busy_tx`` at ``0x09`` ``+test=registers`` fails as it should
       (``read 89 (write to an unlisted address) gives 1, expected 0``)
   * - S2
     - sign-off ``antenna`` on both levels of the base; the stricter deck on
       the base partition's and chip's GDS
     - passes: sign-off's antenna check passes on both levels of the base
       and on the changed chip in the release run, and the stricter deck
       finds no item on the base partition's and the base chip's GDS, nor
       on the changed chip's GDS of the release run, after the fill fix
   * - S3
     - ``make floorplan-check-deep`` with ``make spares-bad-evb_port_deep
       spares-bad-mauke_evb_deep``
     - passes: 22 groups in the chip top and 15 in the partition at their
       places, every logic cell within 267 and 275 um of one; a group taken
       out or moved 200 um fails
   * - S4
     - ``make clocks-mauke_evb_deep`` on the base's sign-off run
     - passes in the release run: core skew 0.657 ns slow and 0.234 ns
       fast over 13,722 core sinks, bank clock pins and spare flops included
       (0.75 ns), against 0.766 ns in release 1.2, which fails at 0.75 ns;
       ``tx_clk`` 0.346 ns (0.5 ns). The earlier base with 0.590 ns of core
       skew failed on ``tx_clk`` (0.591 ns) and was replaced
   * - S5
     - ``make base-layers`` on the changed chip and ``make base-layers-bad``
     - passes: the 57 base layers of the base and the changed chip are
       equal in the release run, after the ECO's fill fix; the moved
       cell, pSD shape and Activ fill cases, made from release 1.2's GDS,
       fail on their layers (``runs/base-layers.rst``)
