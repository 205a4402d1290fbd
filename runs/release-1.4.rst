Release 1.4 run
===============

Release 1.4 repairs the lane receiver's word alignment and the release of a
marker that waits at the deskew head of a lane that has lost its alignment
(``runs/lane-alignment.rst``), and times scan chain 4's input against
``core_clk`` (``runs/shift-offset.rst``). Both products are laid out again
from synthesis: the chip from release 1.0's sources with the status read,
the derivative chip from the derivative's sources with ``busy_tx``. The
release run is one ``make -j3 signoff SIGNOFF_FLAGS=--record`` from a clean
checkout of commit ``11e2893``, started at 09:24 and ended at 11:08 UTC on
2026-12-23 (1 h 45 min, four threads a layout tool). ``make`` ended with
status 0, and all four configurations end in SIGNOFF PASS, so release 1.4
is signed off at ``11e2893``.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS evb_port: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS evb_port_deep: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS mauke_evb: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS mauke_evb_deep: 30 passed; not applicable: frozen, rebuilt, faults, record

   mauke_evb       PASS  drc  3 of 3 items passed, 3283 s     PASS  lvs  23 of 23 items passed, 1608 s
   mauke_evb_deep  PASS  drc  3 of 3 items passed, 4361 s     PASS  lvs  24 of 24 items passed, 2095 s

.. list-table:: Figures of the run
   :header-rows: 1

   * - figure
     - chip
     - derivative
   * - partition setup, hold (ns)
     - +0.916, +0.090
     - +0.085, +0.058
   * - chip setup, hold (ns)
     - +0.396, +0.079
     - +0.339, +0.094
   * - flat timing, worst setup, hold (ns)
     - +0.234, +0.080
     - +0.083, +0.058
   * - ``core_clk`` insertion, skew, slow corner (ns)
     - 3.017, 0.328 (limit 0.8)
     - 2.962, 0.470 (limit 0.75)
   * - static IR drop, VDD, both levels
     - 0.565%
     - 0.567%
   * - power, ``+test=workload``, typical
     - 152.24 mW
     - 152.59 mW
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
the start of the burst to the pin (about 25 cycles more than from the bank
write of the first head), within the bench's bound of 6201 to 6401.

Project checks
--------------

Every project check passed on both products with sign-off's parasitics of
this run: floorplan checks with their bad and spare-group cases, Gray buses,
clocks, scan shift through five chains, the four-state reset, flat timing,
the IR-drop sum and the new shift-offset check with each tester clock moved
10 ns either way. Every failing case failed as it must, among them the old
chip shift constraints (``FAIL in0_clk -10.000 fast hold: WNS -9.555 ns ...
worst in0_data[1] (in0_clk) -> g_output[0].u_path.data_q[2][17]$_DFF_P_/SCD
(core_clk)``).

Layout
------

The first layout of the derivative chip with the repaired receiver left one
Metal4 spacing violation at ``u_port0``'s ``cfg_word[31]``, where a
partition wire abutted the pin's joined shape as an obstruction, and the
violation stopped the router's antenna pass (261 nets). The abstract now
joins wires that abut a pin shape as well (``097d74d``), and the chip
routes clean. ``runs/signoff.csv`` is renewed from this run. ``make
handoff`` then built the views of the four levels.

Not run or open
---------------

The stricter antenna deck was not run on the new layouts. The partition's
control survivor 107, ``!word_take`` stuck at 1 in the receiver's overflow
write, changes only where the elastic buffer overflows, which the top's
release rules do not let happen, so no test reaches it; it is argued by
reading only, as survivors 96, 105 and 109. The run used ``--record``, not
``--release``, because four testbench limits stay in ``signoff/pending``.
