Release 1.2 run
===============

Release 1.2 is the deep-buffer derivative. It was signed off by one
``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
``f088d98``, started at 16:40 and ended at 19:24 UTC (2 h 44 min, four
threads a tool). The run rebuilt every layout from synthesis: release 1.0's
partition and chip, release 1.1's ECO chip on release 1.0's database, and
both derivative levels. The two partitions were signed off first and the
three chips then side by side. All five configurations end in SIGNOFF
PASS, every project check passes on the three chips, and release 1.0's six
checksums in ``eco/release-1.0.sha256`` are met (``start.check`` of the ECO
stage). ``make handoff`` in the same checkout then built the hand-off views
of all five levels.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS evb_port: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS evb_port_deep: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS mauke_evb: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS mauke_evb-status_read: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF PASS mauke_evb_deep: 30 passed; not applicable: frozen, rebuilt, faults, record

The lock check passed at every level. The derivative chip's goals check
reads its die area at the outline goal of its RTL freeze, 13,838,400 um2
(3720 um square), and its levels check reads the derivative partition's run
as PASS. The record check wrote ``runs/signoff.csv`` with every figure of the
five configurations. Sign-off notes that the kit's extraction rules are
nominal only, and that its slow and fast corners take their capacitance
times 1.12 and 0.88. The derivative's layout stages now use the same factors
(``deep-closure.rst``).

Project checks
--------------

The run's own checks on the three chips, with sign-off's parasitics, all
passed: the floorplan checks of the four levels with their bad cases
(``evb_port`` 9, ``mauke_evb`` 19, ``evb_port_deep`` 10 and 6,
``mauke_evb_deep`` 27 items failing as they should), Gray buses, clocks,
scan shift, the four-state reset, flat timing across the hierarchy and the
IR-drop sum, each on release 1.0's chip, the ECO chip and the derivative
chip, and the failing cases of each check.

Derivative against release 1.0
------------------------------

Release 1.0's and 1.1's figures are those of their earlier runs to the
picosecond (chip setup +0.410 ns, hold +0.092 ns, IR drop 0.306%, power
153.402 and 153.405 mW), since their layouts are rebuilt unchanged. The
derivative's column before this release is its sign-off at ``f33125d``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - derivative at ``f33125d``
     - release 1.2
   * - partition setup, hold (ns)
     - +0.900, +0.082
     - +0.133, +0.061
     - +0.102, +0.076
   * - chip setup, hold (ns)
     - +0.410, +0.092
     - +0.276, +0.041
     - +0.161, +0.063
   * - flat timing, setup and hold, both modes and corners (ns)
     - +0.159, +0.082
     - +0.132, +0.054
     - +0.101, +0.064
   * - static IR drop VDD: partition, chip, sum
     - 0.204%, 0.306%, 0.510%
     - 0.863%, 0.348%, 1.211%
     - 0.198%, 0.362%, 0.560%
   * - ``core_clk`` insertion, skew over every core sink (slow, ns)
     - 3.216, 0.465
     - 3.094, 0.523
     - 3.407, 0.766
   * - SRAM clock pins, earliest to latest (slow, ns)
     -
     - 2.660 to 2.873
     - 2.640 to 2.778
   * - Gray buses, worst bit and spread (ns)
     - 2.52, 0.414
     - 2.128, 0.515
     - 2.186, 0.201
   * - throttle, bank write to pin
     - 4.94 cycles
     - 4.91 cycles (hand-off of the sign-off runs)
     - 4.91 cycles, 40.829 ns, latest pin change 7.565 ns (``in1_throttle``)
   * - output rate, lost fragments, sustained workload
     - 95.2%, 0
     - 94.3%, 0
     - 94.3%, 0
   * - mutants of sign-off's draw, chip
     - 27 of 30, 18 of 20
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - power, ``+test=workload``, typical (mW)
     - 153.402
     - 149.9
     - 151.388
   * - die
     - 3330 x 3330 um
     - 3720 x 3720 um
     - 3720 x 3720 um, at its goal

The derivative's core skew is 0.766 ns against the 0.8 ns limit, up from
0.523 ns. Its tree is now built on the slow corner's wire capacitance and
inserts 3.407 ns, and the margin left is 34 ps. The bench runs of the
derivative take 43 s, over the 40 s at which sign-off notes that gate-level
simulation and mutants grow slow.

Correlation and IR drop
-----------------------

``make correlation-mauke_evb_deep`` on this run's derivative chip gives the
table of ``deep-closure.rst``: the layout reads sign-off's 20 worst
endpoints at most 0.049 ns optimistic, against the repair stage's 0.10 ns
margin. The layout is the one that ``deep-closure.rst`` measured, with the
same checksums. The partition's static drop is 0.198% at (8.6, 933.8) um,
down from 0.863%.

Hand-off
--------

``make handoff`` built ``build/handoff/evb_port``, ``mauke_evb``,
``mauke_evb-status_read``, ``evb_port_deep`` and ``mauke_evb_deep`` from
this run's databases, every copied input matching a checksum of its run's
report. The derivative's views are the GDS of both levels, the partition's
LEF and three Liberty views, both netlists, SPEF and timing reports per
corner, SDC per mode, the partition's pin order and the chip's pad order.
The derivative chip's functional timing reports include the throttle
latency (``THROTTLE PASS: 4.91 core cycles from the bank write to the pin,
limit 6``).

Not run
-------

No gate-level simulation with cell delays was run, as for the earlier
releases. The stricter antenna deck of the kit was not run on the
derivative chip. The testbench additions of the second mutant draw
(``chip-mutants-seed2.rst``) and of the admission fix
(``admission-seed6.rst``) were committed after this run and are not in it.
Their function checks (lock, design, bench, coverage and sign-off's
mutants) were run on every configuration by CI on the final commit, but no
whole sign-off run has taken them.
