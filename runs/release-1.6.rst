Release 1.6 run
===============

Release 1.6 draws the core ring's rails of both chips 5 um apart, the kit's
least space beside a TopMetal2 line wider than 5 um over a run of more than
50 um (TM2.bR), and lays out both chips again from their power grid stage
(``runs/topmetal2-space.rst``). The RTL, the benches and the partitions'
flow are release 1.5's. The release run is one ``make -j3 signoff
SIGNOFF_FLAGS=--record`` from a clean checkout of commit ``3e055ce``,
started at 16:02 and ended at 17:43 UTC on 2026-12-24, with CI running
beside it. ``make`` ended with status 0, and all four configurations end in
SIGNOFF PASS, so release 1.6 is signed off at ``3e055ce``.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS evb_port: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS evb_port_deep: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS mauke_evb: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS mauke_evb_deep: 30 passed; not applicable: frozen, rebuilt, faults, record

.. code-block:: text

   mauke_evb       PASS  drc  3 of 3 items passed, 2554 s     PASS  lvs  23 of 23 items passed, 1231 s
   mauke_evb_deep  PASS  drc  3 of 3 items passed, 3883 s     PASS  lvs  24 of 24 items passed, 1507 s

.. list-table:: Figures of the run
   :header-rows: 1

   * - figure
     - chip
     - derivative
   * - partition setup, hold (ns)
     - +0.893, +0.109
     - +0.146, +0.108
   * - chip setup, hold (ns)
     - +0.409, +0.097
     - +0.382, +0.083
   * - flat timing, worst setup, hold (ns)
     - +0.362, +0.097
     - +0.145, +0.083
   * - ``core_clk`` insertion, skew, slow corner (ns)
     - 3.320, 0.455 (limit 0.8)
     - 3.326, 0.622 (limit 0.75)
   * - ``tx_clk`` skew, slow corner (ns)
     - 0.434 (limit 0.5)
     - 0.365 (limit 0.5)
   * - static IR drop, VDD, both levels
     - 0.571%
     - 0.739%
   * - power, ``+test=workload``, typical
     - 150.98 mW
     - 150.88 mW
   * - output rate, sustained workload; lost fragments
     - 95.2%; 0
     - 94.3%; 0
   * - mutants caught, chip (all, control)
     - 27 of 30, 19 of 20
     - 26 of 30, 19 of 20
   * - mutants caught, partition (all, control)
     - 26 of 30, 16 of 20
     - 26 of 30, 16 of 20
   * - TopMetal2 space (TM2.bR), places
     - 0
     - 0

The partitions' figures and ``runs/signoff.csv`` rows are those of release
1.5, as their layouts are. The hot spot at 64 words gives its first throttle
6308 to 6366 cycles from the start of the burst to the pin, within the
bench's bound of 6201 to 6401.

Project checks
--------------

Every project check passed on both products with sign-off's parasitics of
this run: floorplan checks with their bad and spare-group cases (derivative
chip spare reach 266.6 um), Gray buses, clocks, scan shift through five
chains, the four-state reset, flat timing, the IR-drop sum, the shift-offset
check with each tester clock moved 10 ns either way, and the TopMetal2 space
check on both chips' GDS with its cases. Every failing case failed as it
must. ``runs/signoff.csv`` is renewed from this run; ``make handoff`` then
built the views of the four levels in 36 s.

CI beside the run
-----------------

``.ci/run`` on a clean clone of ``3e055ce`` with an empty HOME, at the lowest
priority beside the release run, passed in 21 minutes (16:02 to 16:23 UTC).

Not run or open
---------------

The stricter antenna deck has not run on either chip of this release; the
derivative partition, on which it passed in release 1.5 (0 items, 168 s), is
unchanged. Sign-off's drc runs the kit's deck, whose TM2.bR does not report
two wide TopMetal2 lines side by side, so the project's TopMetal2 space
check stands in for that rule. The run used ``--record``, not
``--release``, because four testbench limits stay in ``signoff/pending``.
The mutant survivors are those of release 1.5 and are argued by reading
only.
