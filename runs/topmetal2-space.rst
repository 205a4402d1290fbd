TopMetal2 space beside the core ring
====================================

The kit's rule TM2.bR: where at least one of two TopMetal2 lines is wider
than 5.0 um and they run side by side for more than 50.0 um, they stand at
least 5.0 um apart. The values are the kit's rule table's (``TM2_bR``,
``TM2_bR_w``, ``TM2_bR_cr``).

Release 1.5's layouts broke it
------------------------------

Both chips' power grid drew the core ring as two 10 um rails 3 um apart,
TopMetal1 on the west and east sides and TopMetal2 on the south and north
sides. On TopMetal2 the two rails run side by side over the whole side of
the ring. The release 1.5 layouts, rebuilt from commit ``0b44e34`` (the
same layouts as release 1.5's, since the flow repeats exactly), give with
``scripts/topmetal2_space.py``:

.. code-block:: text

   mauke_evb: 358 merged TopMetal2 shapes, 349 wide parts
     place (1664.88, 352.94), 2621.60 x 3.00 um, space 3.00 um
     place (1664.88, 2977.24), 2621.60 x 3.00 um, space 3.00 um
   TM2.bR FAIL: 2 places in mauke_evb

   mauke_evb_deep: 412 merged TopMetal2 shapes, 389 wide parts
     place (1860.00, 352.94), 3011.84 x 3.00 um, space 3.00 um
     place (1860.00, 3366.58), 3011.84 x 3.00 um, space 3.00 um
   TM2.bR FAIL: 2 places in mauke_evb_deep

Each place is the 3 um gap between the VDD and VSS rails of one side. TopMetal1
has no such rule, so the west and east sides were within the kit's rules.

Why sign-off's drc passed
-------------------------

Sign-off's drc runs the kit's deck with its recommended rules and passed on
both release 1.5 chips (``runs/release-1.5.rst``). The kit's deck was run
again on the rebuilt chip GDS with its TopMetal2 table alone and recommended
rules on: TM2.bR 0 items, in 44 s in deep mode and in 473 s in flat mode.

The deck takes the wide parts as TopMetal2 shrunk and grown by 2.5 um, and
measures the space from every TopMetal2 shape to them with shielding, its
default. A wide line and the wide part made from it lie on each other, so
the line's own edge shields the wide part from its neighbour. A probe on
two 10 um lines 3 um apart over 100 um found 0 pairs shielded and 2 pairs
unshielded. The deck flags a narrow line beside a wide one, but never two
wide lines side by side:

.. list-table:: The kit's deck (TopMetal2 table, recommended rules on) on the cases of ``tests/cases/topmetal2_wide_space.py``
   :header-rows: 1

   * - case
     - TM2.bR items
   * - ``fail_rails_3um``: two 10 um lines 3 um apart over 100 um
     - 0
   * - ``fail_narrow_beside_wide``: a 2 um line 4.9 um from a 10 um line over 60 um
     - 1
   * - ``fail_u_arms``: one polygon, a U whose 10 um arms stand 3 um apart over 92 um
     - 0

The project's check
-------------------

``scripts/topmetal2_space.py`` reads the rule's values from the kit's table,
takes the wide parts as the deck does and measures from every drawn
TopMetal2 shape (the inductor layer taken out, as in the deck) to them by
projection without shielding, for a run of more than 50 um. Markers that
overlap are one place. It fails when any place is found, and also when the
GDS or its top cell can't be read, the rule's values are not in the table
or the top cell has no TopMetal2. It can't report through another line:
with the kit's minimum width and space of 2 um, a third line between two
others puts them at least 6 um apart.

``make topmetal2-mauke_evb`` and ``make topmetal2-mauke_evb_deep`` run it on
each chip's filled GDS, as part of ``make signoff``. ``make topmetal2-bad``
runs the cases, in CI and in ``make signoff``: each ``fail_`` case must fail
on a place and each ``pass_`` case, just outside one of the rule's
conditions, must pass.

.. code-block:: text

   fail_rails_3um fails as it should: TM2.bR FAIL: 1 place in fail_rails_3um
   fail_narrow_beside_wide fails as it should: TM2.bR FAIL: 1 place in fail_narrow_beside_wide
   fail_u_arms fails as it should: TM2.bR FAIL: 1 place in fail_u_arms
   pass_rails_5um passes as it should
   pass_run_50um passes as it should
   pass_lines_5um passes as it should

The check also fails on the release 1.5 layouts, as shown above.

The repair
----------

``flow/mauke_evb/pdn.tcl``, which both chips use, now draws the ring's rails
5 um apart on both layers. The inner rail keeps its place 6 um outside the
core, and the outer rail moves 2 um outward, 19 um inside the pads. Nothing
else of the grid changes.

The ring changes the supply map, which the placement and repair stages read,
so both chips are laid out again from their power grid stage on, and the
chip's placement and clock tree came out different from release 1.5's.

Detailed route
  The derivative chip routed clean in its first detailed route call. The
  chip's first call left 7 violations (four TopMetal1 shorts in the channel
  between the partition columns at x 1373 to 1389 um, where the router found
  more nets than tracks, and three Metal3 spacing violations at ``u_port2``'s
  west edge), and so did not cure antennas (163 nets). Release 1.5's layout,
  rebuilt from ``0b44e34``, had closed in its first call. The chip's route
  stage now calls the router once more when the first call leaves
  violations, starting from its wires; the stage check still fails if any
  remain after that. On the new chip the second call closed the route, and
  its antenna pass found 163 nets and added 10 diodes.

Transmit tree
  With the ring alone, the chip's transmit tree came out two levels deeper
  than release 1.5's (72 leaf nets estimated at 1.870 to 2.261 ns at the slow
  corner after the tree, against 94 at 1.701 to 1.905 ns), and the
  project's clocks check failed on it with sign-off's parasitics: transmit
  skew 0.534 ns of 0.5 at the slow corner, from a falling-edge serializer
  register (``g_output[3]``'s ``data_q[7]``, 1.800 ns) to a synchronizer
  register of ``g_output[0]`` (2.334 ns) behind a ``sg13g2_buf_4`` on
  0.17 pF with 0.28 ns of slew. Sign-off's own groups passed on that layout
  (setup +0.460 ns, hold +0.046 ns). Two rules of the derivative's tree
  stage now serve the chip too: a tree buffer whose estimated slew at the
  slow corner passes 0.15 ns is made one size stronger (five on the new
  chip), and the falling branch's leaves are counted 0.15 ns (slow) and
  0.08 ns (fast) early when the transmit leaves are evened out, since that
  branch routes faster than its estimate (``g_output[3]``'s ``data_q[7]``
  was estimated at 2.06 ns after the tree). The derivative chip's tree
  stage runs the same steps in the same order as before.

Each stage was judged with sign-off's slack, clocks, parasitics and
electrical groups and the project's checks on the chip:

.. list-table:: Chip layouts of this work (sign-off groups, quick runs)
   :header-rows: 1

   * - layout
     - setup, hold (ns)
     - ``tx_clk`` skew, slow (limit 0.5 ns)
     - ``core_clk`` skew, slow (limit 0.8 ns)
     - flat timing setup, hold (ns)
     - shift offset
   * - ring 5 um apart, second route call
     - +0.460, +0.046
     - 0.534, FAIL
     - 0.354
     - +0.352, +0.053
     - PASS
   * - and the two tree rules
     - +0.409, +0.097
     - 0.434
     - 0.455
     - +0.362, +0.097
     - PASS

The release 1.6 run (``runs/release-1.6.rst``, a clean checkout of
``3e055ce``) laid out both chips from these scripts, signed off all four
levels and ran the check on both chips' filled GDS:

.. code-block:: text

   rule TM2.bR: space 5 um beside a line wider than 5 um over a run of more than 50 um
   mauke_evb: 358 merged TopMetal2 shapes, 349 wide parts
   TM2.bR PASS: no place in mauke_evb
   mauke_evb_deep: 412 merged TopMetal2 shapes, 389 wide parts
   TM2.bR PASS: no place in mauke_evb_deep

The kit's deck with its TopMetal2 table was not run again on the new
layouts, since it can't see the fault; sign-off's drc (which runs it) passed
on both.
