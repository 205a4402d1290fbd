Release 1.5 run
===============

Release 1.5 takes a lane's word boundary at the first marker after the first
idle word or marker that the lane received whole, whatever the bytes of the
words next to them (``runs/lane-alignment.rst``, release 1.5). The receiver
serves both partitions, so both products are laid out again from synthesis,
as in release 1.4. The release run is one ``make -j3 signoff
SIGNOFF_FLAGS=--record`` from a clean checkout of commit ``79ebb0c``,
started at 20:37 and ended at 21:47 UTC on 2026-12-23, with CI running
beside it. ``make`` ended with status 0, and all four configurations
end in SIGNOFF PASS, so release 1.5 is signed off at ``79ebb0c``.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS evb_port: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS evb_port_deep: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS mauke_evb: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS mauke_evb_deep: 30 passed; not applicable: frozen, rebuilt, faults, record

.. code-block:: text

   mauke_evb       PASS  drc  3 of 3 items passed, 1900 s     PASS  lvs  23 of 23 items passed, 894 s
   mauke_evb_deep  PASS  drc  3 of 3 items passed, 2758 s     PASS  lvs  24 of 24 items passed, 1212 s

.. list-table:: Figures of the run
   :header-rows: 1

   * - figure
     - chip
     - derivative
   * - partition setup, hold (ns)
     - +0.893, +0.109
     - +0.146, +0.108
   * - chip setup, hold (ns)
     - +0.450, +0.081
     - +0.365, +0.074
   * - flat timing, worst setup, hold (ns)
     - +0.346, +0.081
     - +0.145, +0.073
   * - ``core_clk`` insertion, skew, slow corner (ns)
     - 2.902, 0.486 (limit 0.8)
     - 3.744, 0.707 (limit 0.75)
   * - static IR drop, VDD, both levels
     - 0.523%
     - 0.728%
   * - power, ``+test=workload``, typical
     - 150.28 mW
     - 151.22 mW
   * - output rate, sustained workload; lost fragments
     - 95.2%; 0
     - 94.3%; 0
   * - mutants caught, chip (all, control)
     - 27 of 30, 19 of 20
     - 26 of 30, 19 of 20
   * - mutants caught, partition (all, control)
     - 26 of 30, 16 of 20
     - 26 of 30, 16 of 20
   * - shift exceptions of the chip
     - 23
     - 23

The hot spot at 64 words gives its first throttle 6308 to 6366 cycles from
the start of the burst to the pin, within the bench's bound of 6201 to 6401.

Project checks
--------------

Every project check passed on both products with sign-off's parasitics of
this run: floorplan checks with their bad and spare-group cases (derivative
chip spare reach 266.6 um), Gray buses, clocks (``core_clk`` skew 0.486 ns
on the chip, 0.707 ns of 0.75 on the derivative chip), scan shift through
five chains, the four-state reset, flat timing, the IR-drop sum and the
shift-offset check with each tester clock moved 10 ns either way. Every
failing case failed as it must. ``runs/signoff.csv`` is renewed from this
run; ``make handoff`` then built the views of the four levels.

Runs before this one
--------------------

Two release runs of the repaired receiver came first, each from a clean
checkout. The first (commit ``674680c``, 17:14 to 18:13 UTC) signed off
the partitions and the chip; the derivative chip failed its ``mutants``
group at 25 of 30 (the next-byte condition's two mutants survived, and
no bench case had a flagged byte after a joining marker), and its floorplan
check (spare reach) and clocks check (core skew 0.804 of 0.75 ns) failed
on six registers that the legalizer had put in the strip above
``u_port1``. The second (commit ``6d6cbae``, 19:01 to 20:09 UTC), with the
new bench cases and the registers taken out of the partition area, signed
off all four levels, and every project check passed except the
derivative chip's shift-offset check (setup -0.252 ns at 10 ns of tester
offset from ``in0_data[1]`` to the chain's first flop, moved to the east
strip). This run keeps that flop on the band. ``runs/lane-alignment.rst``
has the layouts tried between the runs.

Not run or open
---------------

The stricter antenna deck passed on the derivative partition of this
layout (0 items, 168 s; the partition is the same as in the first run, whose
GDS it read). On the derivative chip it was started on the second run's GDS
and stopped when that layout changed; it has not run on this layout. The
derivative chip's core skew keeps 43 ps of its 0.75 ns limit (0.470 ns in
release 1.4), and its chip setup slack is +0.365 ns. The run used
``--record``, not ``--release``, because four testbench limits stay in
``signoff/pending``. The partitions' survivors 1, 13, 26, 27 and control 96,
106, 108 and 110 (108 is the receiver's overflow guard) and the chips' 0, 6,
18 (derivative) and 21 and control 100/101 are argued by reading only, as in
release 1.4.
