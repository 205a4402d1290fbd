Release 1.3 run
===============

Release 1.3 gives the deep-buffer derivative spare cells in both levels and
makes its first metal-only change (``busy_tx`` and status flag 13). The
release run is one ``make signoff SIGNOFF_FLAGS=--record`` from a clean
checkout. Its first attempt, from commit ``1fdcc24``, started at 03:32 and
ended at 07:16 UTC (3 h 44 min, four threads a layout tool). It rebuilt every
layout from synthesis: release 1.0's partition and chip, release 1.1's ECO
chip, both levels of the derivative's base and the changed chip, whose ECO
stage started only after the base checksums in ``eco/busy_tx-base.sha256``
were met. Five configurations end in SIGNOFF PASS. The changed chip fails its
design rule checks, so release 1.3 is not signed off, and the run must be
repeated with the fix below.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS evb_port: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS evb_port_deep: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS mauke_evb: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS mauke_evb-status_read: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF PASS mauke_evb_deep: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF FAIL mauke_evb_deep-busy_tx (not signed off): 30 passed; failed: drc; not applicable: rebuilt, faults, record

The changed chip passed every other group, ``frozen`` (ports, pins, pin
order, outline, base layers, clock tree) and its goals of no cell added,
removed, moved or resized among them. Its design rule check failed on metal
fill:

.. code-block:: text

   FAIL  drc          3 of 5 items passed, 4828 s
           fail rule/M3Fil.c: 5 of '5.18. M3Fil.c : Min. Metal3:filler space to Metal3 is 0.42 um' at (526.70, 543.37) in mauke_evb_deep, ...
           fail rule/M5Fil.c: 2 of '5.18. M5Fil.c : Min. Metal5:filler space to Metal5 is 0.42 um' at (646.87, 520.15) in mauke_evb_deep, ...

Release 1.0's six checksums in ``eco/release-1.0.sha256`` were met
(``start.check`` of release 1.1's ECO stage), and so were the base checksums
of the changed chip.

Project checks
--------------

Every project check passed on the four chips, each with sign-off's
parasitics of this run: the floorplan checks of the four levels with their
bad cases and spare-group cases, Gray buses, clocks, scan shift, the
four-state reset, flat timing and the IR-drop sum on release 1.0's chip,
the ECO chip, the derivative chip and the changed chip, the base-layer check
on the changed chip (``BASE LAYERS PASS``, 57 layers) and its failing cases.

Cause and fix
-------------

The markers lie beside two nets that the ECO rerouted, ``_00607_`` (Metal3
at y = 543.06 um, from x = 526.7 to 597.1 um) and ``eco_write_high``
(Metal5). Their new wires leave the 20 um tiles of their routing guides, on
which the ECO stage had renewed the fill, and pass 0.41 um from old fill
shapes. Three untouched neighbours were also rerouted by the router. The
stage now compares every net's wire shapes before and after detailed
routing, renews the fill on every tile within 2 um of a new shape, and
stops if any fill shape lies within 0.42 um of a new wire
(``flow/mauke_evb_deep/eco.tcl``, ``79d98d0``). On the same base:

.. code-block:: text

   metal fill: 28530 shapes taken off 697 tiles
   metal fill: 107 nets with new wires, 3967 new wire shapes, 6 fill shapes within 0.42 um of them
   metal fill: 2467 shapes taken off 55 more tiles
   metal fill: 33685 shapes put back
   metal fill: no fill shape within 0.42 um of a new wire

The six shapes found before the renewal are the markers of the failed run,
so the stage's own check is seen to fail on the layout that sign-off
failed. The fix changes metal fill alone, and ``make base-layers`` passes
on the new GDS.

Derivative against release 1.2
------------------------------

Figures are sign-off's and the project checks' in this run, and release
1.2's from its run at ``f088d98``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3 base
     - changed chip (failed run)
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
   * - placed cells, chip and partition
     -
     - 16,861 and 13,905
     - 16,861 and 13,905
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

``make antenna-strict`` is no part of ``make signoff``. The strict copy of
the kit's antenna deck found no item on the base partition's, the base
chip's and the changed chip's GDS of a build whose databases meet the base
checksums. ``scripts/gds_content.py`` reads those three files as equal in
content to this run's (``antenna-strict.rst``).

Hand-off
--------

``make handoff`` in the same checkout then built the views of all six
levels in under two minutes, every copied input matching a checksum of its
run's report. The changed chip's views are those of the layout that failed
its design rules, and will be built again from the repeated run. Both
derivative chips' functional timing reports give the throttle latency:

.. code-block:: text

   THROTTLE PASS: 4.92 core cycles from the bank write to the pin, limit 6 (49.896 ns)

Not run
-------

No gate-level simulation with cell delays was run. The testbench
changes after ``1fdcc24`` (the wrong versions of ``make busy-tx-bad`` and
the check of the read after a core reset in ``test=busy_tx``) are not in
this run.
