Runs
====

One row per run that decided something. Slack is setup and hold at the slow
and fast corners with 5% OCV and the locked uncertainties. Before the clock
tree, clocks are ideal. Area is the placed standard-cell area or the
utilization of the core.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
   * - first synthesis, ``N_DESC`` 4 to 16 (first-synthesis.rst)
     - ``b40591b``
     - partition
     - synthesis
     - +0.81 at 16
     - 0
     -
     -
     -
     - 9,386 cells
   * - first placement (evb_port-placement.rst)
     - ``f980556``
     - partition
     - placement
     - +0.919 core
     - 0
     - -0.383
     -
     -
     - 53.5%
   * - throttle pin west (evb_port-placement.rst)
     - ``0c43244``
     - partition
     - placement
     - +0.660 core
     - 0
     - -0.329
     -
     -
     - 53.5%
   * - free-space fence (mauke_evb-placement.rst)
     - ``d6d4b26``
     - chip
     - placement
     - +2.0 core
     - 0
     -
     -
     -
     -
   * - real abstract and scan (mauke_evb-placement.rst)
     - ``186aca9``
     - chip
     - placement
     - +0.866 core, -4.95 out (ideal clocks)
     - -43 per out clock
     - +0.480
     -
     -
     -
   * - route and whole sign-off (evb_port-route.rst)
     - ``3dac091``
     - partition
     - sign-off
     - +0.897
     - 0
     - +0.098
     - 0
     - 0
     - 306,130 um2
   * - chip route (mauke_evb-route.rst)
     - ``147814f``
     - chip
     - routed, sign-off timing and layout groups
     - +0.311
     - 0
     - +0.081
     - none short of real tracks
     - 0
     -
   * - shift strobe on the falling edge (mauke_evb-route.rst)
     - ``ea15b3e``
     - chip
     - sign-off slack
     - +0.311, shift outputs met
     - 0
     - +0.081
     -
     -
     -
   * - chip whole sign-off (mauke_evb-signoff.rst)
     - ``ea15b3e``
     - chip
     - sign-off
     - +0.311
     - 0
     - +0.081
     - none short of real tracks
     - density rules only (7 items)
     - 325,680 um2
   * - shift constraints across the hierarchy (shift-constraints.rst)
     - ``ebe64b8``
     - both
     - flat timing, sign-off parasitics
     - shift +0.630 slow, +2.829 fast
     - 0
     - +0.074
     -
     -
     -
   * - transmit clock skew (mauke_evb-tx-clock.rst)
     - ``aa58b15``
     - chip
     - routed, sign-off timing groups
     - tx skew 0.343 slow, 0.283 fast
     - 0
     -
     -
     -
     -
   * - partition mutants (evb_port-mutants.rst)
     - ``0d3f475``
     - partition
     - bench and mutants
     - 26 of 30 caught
     -
     -
     -
     -
     -
   * - density fill at both levels (mauke_evb-fill.rst)
     - ``6fa7b83``
     - both
     - finish, GDS and the kit's density deck
     - setup +0.41, hold +0.092 (sign-off slack)
     - 0
     - +0.092
     -
     - density deck 0 markers
     -
   * - release run (release.rst)
     - ``6579941``
     - both
     - sign-off, SIGNOFF PASS at both levels
     - +0.900 partition, +0.410 chip
     - 0
     - +0.082, +0.092
     - none short of real tracks
     - 0
     - 305,930 um2, 321,862 um2
   * - status read ECO, four attempts (mauke_evb-status_read.rst)
     - ``6145f26``
     - chip
     - ECO stage, sign-off electrical, slack, frozen
     - +0.417 (``in0_throttle``), after 327.6 and 336.7 fF on repair buffers
     - 0
     - +0.092
     -
     - 0
     - 36 cells added
   * - release 1.1 run (mauke_evb-status_read.rst)
     - ``dbdaa2e``
     - both chips
     - sign-off, SIGNOFF PASS for all three configurations
     - +0.410 chip, +0.410 ECO chip
     - 0
     - +0.092, +0.092
     - none short of real tracks
     - 0
     - 321,862 um2, 322,334 um2
   * - derivative first synthesis (deep-first-synthesis.rst)
     - ``3820994``
     - both derivative levels
     - synthesis
     - +0.01 partition at the estimate
     - 0
     -
     -
     -
     - 9,657 and 10,612 cells
   * - derivative partition (evb_port_deep-layout.rst)
     - ``f1d40c4``
     - derivative partition
     - sign-off, SIGNOFF PASS
     - +0.133
     - 0
     - +0.061
     - 0
     - 0
     - 54.2%, 313,617 um2
   * - derivative chip, first route (mauke_evb_deep-layout.rst)
     - ``bc02486``
     - derivative chip
     - sign-off, stopped in ``drc``; ``slack`` failed
     - -0.144 (one skid path)
     - -0.144
     -
     - 0
     - not finished
     -
   * - derivative chip with the repair stage (mauke_evb_deep-layout.rst)
     - ``f1d40c4``
     - derivative chip
     - sign-off, SIGNOFF PASS, and ``make checks-deep``
     - +0.276, flat +0.132
     - 0
     - +0.041
     - 0
     - 0
     - 78.1%, 330,034 um2
   * - derivative hand-off views and throttle latency (deep-handoff.rst)
     - ``056faa4``
     - both derivative levels
     - hand-off from the sign-off runs, throttle write to pin 4.91 of 6
       core cycles
     - +0.436 (``in2_throttle``, hand-off report)
     -
     -
     -
     -
     -
   * - derivative closure: correlation, placement, partition grid (deep-closure.rst)
     - ``ab3ad81``
     - both derivative levels
     - slack, electrical, clocks and IR of sign-off on the rebuilt layouts
     - +0.161 chip, +0.102 partition
     - 0
     - +0.063, +0.076
     -
     -
     -
   * - chip mutants, second draw (chip-mutants-seed2.rst)
     - ``4c95ec9``
     - all three chips
     - bench and mutants, ``--seed 2``
     - 24 to 28 of 30 release 1.0 and 1.1, 27 to 28 of 30 derivative
     -
     -
     -
     -
     -
   * - admission counter at seed 6 (admission-seed6.rst)
     - ``91efcd0``
     - all three chips
     - bench, ``test=admission`` at seeds 1 to 20
     - seeds 6, 8 and 16 failing on release 1.0 and 1.1 before, none after
     -
     -
     -
     -
     -
   * - release 1.2 run (release-1.2.rst)
     - ``f088d98``
     - all five configurations
     - sign-off, SIGNOFF PASS for all five, every project check, hand-off
     - +0.161 derivative chip, +0.102 derivative partition, +0.410 chip
     - 0
     - +0.063, +0.076
     -
     - 0
     -
   * - base layers of a metal-only change (base-layers.rst)
     - ``7e2b292``
     - derivative chip
     - filled GDS of release 1.2, base-layer check and its cases
     - 57 base layers equal against itself, three cases failing on their
       layers, two metal changes passing
     -
     -
     -
     -
     -
   * - release 1.3 function, busy_tx and flag 13 (mauke_evb_deep-busy_tx.rst)
     - ``2e1487c``
     - derivative chip
     - lock, design, bench, coverage and mutants; failing cases; synthesis
     - 12 of 12 runs, mutants 26 of 30 and 19 of 20
     -
     -
     -
     -
     - 10,641 cells synthesized
   * - release 1.3 spare-cell base (release-1.3-base.rst)
     - ``b3e5f86``
     - both derivative levels
     - sign-off, SIGNOFF PASS at both; project checks, the chip's clocks
       check failing on the transmit tree
     - +0.498 chip, +0.117 partition
     - 0
     - +0.078, +0.061
     -
     - 0
     - 340,724 and 319,080 um2
   * - release 1.3 base, transmit tree reworked (release-1.3-base.rst)
     - ``8f9c6db``
     - derivative chip
     - sign-off's slack and clocks groups, the project's clocks check
     - +0.107
     - 0
     - +0.084
     -
     -
     -
   * - release 1.3 metal-only change (mauke_evb_deep-busy_tx.rst)
     - ``8f9c6db``
     - derivative chip
     - ECO stage on the base, base-layer check; whole sign-off killed twice
       in its design rule checks
     - +0.13 at the changed registers
     - 0
     - +0.45 at the changed registers
     -
     - 0
     - no cell added
   * - strict antenna deck on the released derivative (antenna-strict.rst)
     - ``e87e421``
     - both derivative levels
     - filled layouts of release 1.2, the strict copy and the kit's own antenna deck
     - no antenna item at either level, by either deck; 282 gate shapes on
       partition nets once the 1180 partition diodes are taken out
     -
     -
     -
     - 0 antenna items
     -
   * - strict antenna deck on release 1.3 (antenna-strict.rst)
     - ``97d543e``
     - base partition, base chip, changed chip
     - filled layouts, the strict copy
     - no antenna item on any of the three
     -
     -
     -
     - 0 antenna items
     -
   * - first release 1.3 run (release-1.3.rst)
     - ``1fdcc24``
     - all six configurations
     - ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout: five
       SIGNOFF PASS, the changed chip SIGNOFF FAIL on design rules
     - +0.107 derivative chip, +0.106 changed chip
     - 0
     - +0.084
     -
     - 7 fill markers (M3Fil.c, M5Fil.c) on the changed chip
     -
   * - changed chip after the fill fix (mauke_evb_deep-busy_tx.rst)
     - ``79d98d0``
     - changed chip
     - whole sign-off without ``--record`` in the working build: SIGNOFF
       FAIL, 31 groups passed (slack, drc and lvs among them), mutants an
       error of the run ("Text file busy") with no result
     -
     -
     -
     -
     - 0, three decks
     -
   * - release 1.3 run (release-1.3.rst)
     - ``48aab66``
     - all six configurations
     - ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout: six
       SIGNOFF PASS, every project check passing on the four chips,
       ``make handoff`` building all six levels' views
     - +0.107 derivative chip, +0.106 changed chip
     - 0
     - +0.084
     -
     - 0, three decks on each level
     -
   * - strict antenna deck on the changed chip after the fill fix (antenna-strict.rst)
     - ``48aab66``
     - changed chip
     - filled layout of the release 1.3 run, the strict copy
     -
     -
     -
     -
     - 0 antenna items
     -
   * - scan shift with the tester's clocks 10 ns apart (shift-offset.rst)
     - ``6a802df``
     - all four levels
     - sign-off timing groups of this build, layouts equal to the release
       checksums; the check with each tester clock moved by 10 ns
     - +1.584 kept crossing setup, derivative chip
     - 0
     - +0.061
     -
     -
     -
   * - derivative chip routed with the repaired receiver (release-1.4.rst)
     - ``b64131d``
     - derivative chip
     - route stage: one Metal4 spacing violation at ``u_port0``'s
       ``cfg_word[31]`` and 261 antenna nets, since the violation stopped the
       router's antenna pass; with the abstract's pin shapes joined by
       abutment (``097d74d``) the chip routes clean
     -
     -
     -
     -
     - 1, then 0
     -
   * - lane receiver alone, 3000 resets a seed (lane-alignment.rst)
     - ``11e2893``
     - lane receiver
     - first-match receiver 510 errors at seed 1; repaired receiver passes
       seeds 1 to 8
     -
     -
     -
     -
     -
     -
   * - release 1.4 run (release-1.4.rst)
     - ``11e2893``
     - all four configurations
     - ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout: four
       SIGNOFF PASS, every project check passing on both products, ``make
       handoff`` building the four levels' views
     - +0.339 derivative chip, +0.396 chip
     - 0
     - +0.058
     -
     - 0, three decks on each level
     -
   * - lane receiver's word alignment proved, and the standalone test exact (lane-alignment.rst)
     - ``f1d9fd2``
     - lane receiver
     - unbounded proof passes in 4 s; release 1.4's receiver fails it
       (join_marker) and the first-match one (correct_boundary); standalone
       test: release 1.4's receiver 2779 errors, repaired passes seeds 1 to 8
     -
     -
     -
     -
     -
     -
   * - first release run of the repaired receiver (release-1.5.rst)
     - ``674680c``
     - all four configurations
     - partitions and chip SIGNOFF PASS; derivative chip mutants 25 of 30,
       spare reach (six registers in the strip above ``u_port1``) and core
       skew 0.804 of 0.75 ns failed
     - +0.373 derivative chip
     - 0
     - +0.081
     -
     - 0
     -
   * - second release run (release-1.5.rst)
     - ``6d6cbae``
     - all four configurations
     - four SIGNOFF PASS; derivative chip shift-offset check failed (setup
       -0.252 ns from ``in0_data[1]`` to the chain's first flop)
     - +0.161 derivative chip
     - 0
     - +0.071
     -
     - 0
     -
   * - release 1.5 run (release-1.5.rst)
     - ``79ebb0c``
     - all four configurations
     - ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout: four
       SIGNOFF PASS, every project check passing on both products, ``make
       handoff`` building the four levels' views
     - +0.365 derivative chip, +0.450 chip
     - 0
     - +0.074
     -
     - 0, three decks on each level
     -
   * - TopMetal2 space on the release 1.5 layouts (topmetal2-space.rst)
     - ``0b44e34``
     - both chips
     - the project's TM2.bR check: 2 places on each chip, the core ring's
       TopMetal2 rails 3 um apart; the kit's deck, TopMetal2 table with
       recommended rules: 0 items
     -
     -
     -
     -
     - TM2.bR 2 and 2
     -
   * - core ring 5 um apart, second route call (topmetal2-space.rst)
     - ``0203e88`` and the ring and route changes of ``3e055ce``
     - chip
     - sign-off's slack, clocks, parasitics and electrical groups pass; the
       project's clocks check fails on transmit skew 0.534 ns of 0.5
     - +0.460
     - 0
     - +0.046
     -
     - route 7 violations after the first call, 0 after the second
     -
   * - and the two tree rules (topmetal2-space.rst)
     - ``3e055ce``
     - both chips
     - sign-off's four groups pass on both chips; the project's clocks,
       flat timing, shift offset, floorplan and TM2.bR checks pass
     - +0.409 chip, +0.382 derivative chip
     - 0
     - +0.083
     -
     - TM2.bR 0
     -
   * - release 1.6 run (release-1.6.rst)
     - ``3e055ce``
     - all four configurations
     - ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout: four
       SIGNOFF PASS, every project check passing on both products, the
       TopMetal2 space check on both chips among them, ``make handoff``
       building the four levels' views
     - +0.382 derivative chip, +0.409 chip
     - 0
     - +0.083
     -
     - 0, three decks on each level; TM2.bR 0
     -
   * - hot spot with frame markers, both chips' RTL (hotspot-markers.rst)
     - ``fcb007a``
     - both chips
     - ``make hotspot-markers``: first throttle measured over 5,040 bursts
       a chip; ranges of the specification's column with frame markers
       (derivative 3129 to 3141, 4702 to 4713, 6271 to 6285 cycles)
     -
     -
     -
     -
     -
     -
