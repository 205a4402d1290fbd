Release 1.3 run
===============

Release 1.3 gives the deep-buffer derivative spare cells in both levels and
makes its first metal-only change (``busy_tx`` and status flag 13). Its
release run is one ``make -j3 signoff SIGNOFF_FLAGS=--record`` from a clean
checkout of commit ``48aab66``, started at 16:56 and ended at 18:41 UTC on
2026-12-22 (1 h 44 min, four threads a layout tool, three make jobs). It
rebuilt every layout from synthesis: release 1.0's partition and chip,
release 1.1's ECO chip, both levels of the derivative's spare-cell base and
the changed chip, whose ECO stage started only after the six base checksums
in ``eco/busy_tx-base.sha256`` were met (``start.check``: 6 of 6 OK).
Release 1.0's six checksums in ``eco/release-1.0.sha256`` were met in the
same way by release 1.1's ECO stage. ``make`` ended with status 0. All six
configurations end in SIGNOFF PASS, and every project check passed on the
four chips, so release 1.3 is signed off at ``48aab66``.

This run is the second release attempt. The first, from ``1fdcc24``, failed
the changed chip's design rules on metal fill (First attempt, below).

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS evb_port: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS evb_port_deep: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS mauke_evb: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS mauke_evb-status_read: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF PASS mauke_evb_deep: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS mauke_evb_deep-busy_tx: 31 passed; not applicable: rebuilt, faults, record

The changed chip's groups include ``frozen`` (ports, pins, pin order,
outline, base layers and clock tree, each with 0 changes) and its goals of
no cell added, removed, moved or resized (each 0 of at most 0). Its design
rules and LVS, the groups that failed or gave no result before:

.. code-block:: text

   PASS  lvs          24 of 24 items passed, 782 s
   PASS  drc          3 of 3 items passed, 2204 s
   PASS  mutants      2 of 2 items passed, 548 s

Mutants caught 26 of 30 (at least 85%) and 19 of 20 (at least 70%) on both
derivative chips. ``runs/signoff.csv`` from this run is equal, line for
line, to the one of the first attempt, the changed chip's row included
(its fill is not among the recorded figures).

Project checks
--------------

Every project check passed on the four chips, each with sign-off's
parasitics of this run: the floorplan checks of the four levels with their
bad cases and spare-group cases, Gray buses, clocks, scan shift, the
four-state reset, flat timing and the IR-drop sum on release 1.0's chip,
the ECO chip, the derivative chip and the changed chip; the base-layer check
on the changed chip (``BASE LAYERS PASS``, 57 layers from the kit's layer
table) and its failing cases, each of which failed as it must. The
``FAIL`` lines in the run's log are those failing cases. The changed
chip's checks (``make checks-busy-tx``):

.. code-block:: text

   parasitics: mauke_evb_deep sign-off extraction, evb_port_deep sign-off extraction
   mode  corner  setup_wns   setup_tns  failing   hold_wns    hold_tns  failing  result
   func  slow        0.105       0.000        0      0.263       0.000        0  PASS
   func  fast        0.437       0.000        0      0.061       0.000        0  PASS
   shift slow        0.106       0.000        0      0.146       0.000        0  PASS
   shift fast        2.677       0.000        0      0.061       0.000        0  PASS

   clock      corner  sinks  srams    min_ns insert_ns   skew_ns  limit_in  limit_sk  result
   core_clk   slow    13722     16     2.414     3.072     0.657       6.0      0.75  PASS
   core_clk   fast    13722     16     1.055     1.289     0.234       6.0      0.75  PASS

   rail    part_pct  part_mv  chip_pct  chip_mv  sum_pct   sum_mv  limit
   VDD        0.234     2.80     0.343     4.12    0.577     6.92    3.0
   VSS        0.259     3.11     0.312     3.75    0.572     6.86    3.0

   SCAN PASS: 5 chains, 10357 shift cycles at 40.0 ns
   XPROP PASS: 13 control pins known in 3492 samples, in reset and after release

Derivative against release 1.2
------------------------------

Figures are sign-off's and the project checks' in this run, and release
1.2's from its run at ``f088d98``. Each figure below that the first attempt
also gave is equal in both runs; between the two commits the flow changed
only in the changed chip's metal fill.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3 base
     - changed chip
   * - partition setup, hold (ns)
     - +0.102, +0.076
     - +0.117, +0.061
     -
   * - chip setup, hold (ns)
     - +0.161, +0.063
     - +0.107, +0.084
     - +0.106, +0.084
   * - flat timing setup, hold, both modes and corners (ns)
     - +0.101, +0.064
     - +0.106, +0.061
     - +0.105, +0.061
   * - ``core_clk`` insertion, skew over every core sink, slow (ns)
     - 3.407, 0.766
     - 3.071, 0.657
     - 3.072, 0.657
   * - ``core_clk`` skew, fast (ns)
     -
     - 0.234
     - 0.234
   * - SRAM clock pins, earliest to latest, slow (ns)
     - 2.640 to 2.778
     - 2.486 to 2.715
     - 2.486 to 2.715
   * - ``tx_clk`` spread, slow and fast (ns)
     -
     - 0.346, 0.329
     - 0.347, 0.329
   * - static IR drop VDD: partition, chip, sum
     - 0.198%, 0.362%, 0.560%
     - 0.234%, 0.343%, 0.577%
     - 0.234%, 0.343%, 0.577%
   * - power, ``+test=workload``, typical (mW)
     - 151.388
     - 151.678
     - 151.680
   * - components in the final DEF (fill and taps included), chip and partition
     -
     - 146,662 and 61,589
     - 146,662 and 61,589
   * - spare logic cells, chip and each partition
     - none
     - 330 in 22 groups, 225 in 15 groups
     - 41 taken (40 gates and one flop), 10 spare diodes
   * - mutants of sign-off's draw, chip
     - 26 of 30
     - 26 of 30
     - 26 of 30
   * - die
     - 3720 x 3720 um
     - 3720 x 3720 um, at its goal
     - 3720 x 3720 um

Release 1.0's and 1.1's figures equal those of their earlier runs (chip
setup +0.410 ns, hold +0.092 ns, power 153.402 and 153.405 mW), since
their layouts are rebuilt unchanged. The release 1.2 column of core skew is
taken over every core sink, as the release 1.3 columns.

Strict antenna deck
-------------------

``make antenna-strict`` is no part of ``make signoff``. In the same
checkout, ``make antenna-strict-busy-tx`` ran beside the sign-off runs on
this run's changed chip, after the fill fix, and found no item (5,758 s):

.. code-block:: text

   ANTENNA STRICT PASS: 0 items at 0 gate shapes, 0 over the limit, 0 over the allowance (1.1 times the limit, 220 for Ant.b), 0 unread

The base partition and the base chip had no item in the runs recorded in
``antenna-strict.rst``, on a build whose databases meet the base checksums
that this run's ECO stage also met; no file of the base's flow changed
between ``1fdcc24`` and ``48aab66``.

Hand-off
--------

``make handoff`` in the same checkout then built the views of all six
levels in 43 s, every copied input matching a checksum of its run's
report. Both derivative chips' functional timing reports give the throttle
latency:

.. code-block:: text

   THROTTLE PASS: 4.92 core cycles from the bank write to the pin, limit 6 (49.896 ns)

First attempt
-------------

The first release run, from a clean checkout of ``1fdcc24``, started at
03:32 and ended at 07:16 UTC (3 h 44 min). It gave SIGNOFF PASS at the five
other configurations with every project check passing, and SIGNOFF FAIL at
the changed chip, whose 30 other groups passed:

.. code-block:: text

   FAIL  drc          3 of 5 items passed, 4828 s
           fail rule/M3Fil.c: 5 of '5.18. M3Fil.c : Min. Metal3:filler space to Metal3 is 0.42 um' at (526.70, 543.37) in mauke_evb_deep, ...
           fail rule/M5Fil.c: 2 of '5.18. M5Fil.c : Min. Metal5:filler space to Metal5 is 0.42 um' at (646.87, 520.15) in mauke_evb_deep, ...

The markers lay beside two nets that the ECO rerouted, ``_00607_`` (Metal3
at y = 543.06 um, from x = 526.7 to 597.1 um) and ``eco_write_high``
(Metal5). Their new wires left the 20 um tiles of their routing guides, on
which the ECO stage had renewed the fill, and passed 0.41 um from old fill
shapes. Three untouched neighbours were also rerouted by the router. The
stage now compares every net's wire shapes before and after detailed
routing, renews the fill on every tile within 2 um of a new shape, and
stops if any fill shape lies within 0.42 um of a new wire
(``flow/mauke_evb_deep/eco.tcl``, ``79d98d0``). In this run's ECO stage:

.. code-block:: text

   metal fill: 28530 shapes taken off 697 tiles
   metal fill: 107 nets with new wires, 3967 new wire shapes, 6 fill shapes within 0.42 um of them
   metal fill: 2467 shapes taken off 55 more tiles
   metal fill: 33685 shapes put back
   metal fill: no fill shape within 0.42 um of a new wire

The six shapes found before the renewal are the markers of the first
attempt, so the stage's own check is seen to fail on the layout that
sign-off failed. The fix changes metal fill alone.

Not run
-------

No gate-level simulation with cell delays was run beyond sign-off's own.
The release run used ``--record`` and not ``--release``, whose bars fail
on any open item; the four testbench limits in ``signoff/pending`` are
open. The kit's own antenna deck was not run on these layouts apart from
sign-off's antenna check, and the strict copy was not run on release 1.0's
levels or release 1.1's ECO chip.
