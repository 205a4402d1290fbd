Deep-buffer derivative, state before its release
================================================

The derivative serves the inner detector layers with queues twice as deep.
Each partition holds four 1024-word banks (``RM_IHPSG13_1P_1024x32_c2_bm_bist``,
B = 16384 words), and the free-space buses and the register fields compared
with them grow by one bit. It is a second product beside the released one,
with levels of its own names, the partition ``evb_port_deep`` and the chip
``mauke_evb_deep``, and its release will be release 1.2.

Release 1.0's ``rtl/`` and ``constraints/`` are unchanged. ``make
deep-source`` copies release 1.0's RTL and testbench to ``build/deep/src``
and applies release 1.1's status read and the derivative's two patches,
``deep/rtl.patch`` and ``deep/bench.patch``. Both levels use release 1.0's
constraints as they are. The specification's chapter "Deep-buffer
derivative" states every change, the reset values and legal ranges, the
usable depth per fragment length, the hot spot's peaks and times to the
first throttle at both depths, the bank read path with its clock lead and
the sizes of both levels.

Sign-off runs
-------------

Both levels were built to GDS at commit ``f1d40c4`` and run whole through
sign-off. The partition's run is recorded in ``evb_port_deep-layout.rst``
(commit ``f1d40c4``) and the chip's in ``mauke_evb_deep-layout.rst`` (commit
``f33125d``). The figures of both are in ``runs/signoff.csv``, and the first
synthesis is in ``deep-first-synthesis.rst``.

.. code-block:: text

   SIGNOFF PASS evb_port_deep: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS mauke_evb_deep: 30 passed; not applicable: frozen, rebuilt, faults, record

Every project check passed on the derivative chip with sign-off's
parasitics (``make checks-deep``): flat timing across the hierarchy in both
modes at both corners, the Gray buses and clocks, the IR-drop sum, scan
shift through all five chains and the four-state reset simulation.

Two fixes were needed on the way, both described in the chip's record. The
partition's abstract now writes each partition wire inside a pin as a shape
of the pin, after which the chip routes clean. A repair stage on the routed
chip mended one skid path that sign-off read 0.144 ns short.

Figures
-------

Every figure in the table comes from these two runs. The slow corner and
5% OCV apply unless a row says otherwise. The derivative's release run will
renew them.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - derivative
     - source
   * - lost fragments, sustained workload with ``d_low`` 7
     - 0
     - 0 at both levels, RTL and final netlists
     - ``bench``, ``gatesim``
   * - output rate, sustained workload
     - at least 90%
     - 94.3%
     - ``bench``
   * - first throttle of the hot spot at 64 words
     - at least twice release 1.0's 2982 cycles
     - 6308 to 6366 cycles from the start of the burst, at least 2.1 times
     - ``bench``, ``+test=hotspot``
   * - hot spot at 32, 48 and 64 words, each destination
     - within 96 cycles of the derivation, peaks within bounds
     - all 12 bursts within
     - ``bench``, ``+test=hotspot``
   * - partition setup and hold, both modes, three corners
     - no negative slack
     - +0.133 ns, +0.061 ns
     - partition ``slack``
   * - chip setup and hold, both modes, three corners
     - no negative slack
     - +0.276 ns, +0.041 ns
     - chip ``slack``
   * - flat timing across the hierarchy, func and shift, slow and fast
     - no negative slack
     - setup +0.132 ns, hold +0.054 ns
     - ``make checks-deep``
   * - ``core_clk`` skew over every core sink with the bank clock pins, both levels
     - 0.8 ns
     - 0.236 ns in the partition, 0.523 ns over the chip's 13,558 sinks
     - ``make checks-deep``
   * - ``core_clk`` insertion to the far partition's banks
     - 6.0 ns
     - banks 2.660 to 2.873 ns, all sinks 3.094 ns
     - ``make checks-deep``
   * - bank clock lead over the read registers
     - about 0.15 ns
     - 0.109 to 0.175 ns
     - partition ``finish.lead.rpt``
   * - Gray buses, scan shift through five chains, four-state reset
     - as release 1.0
     - pass, 16 buses with the worst bit at 2.128 ns and a spread of 0.515 ns, 5 chains, reset
     - ``make checks-deep``
   * - static IR drop, partition, chip and the sum
     - 1.0%, 2.0%, 3%
     - 0.863%, 0.348%, 1.211%
     - ``ir``, ``make checks-deep``
   * - DRC, LVS, antennas, routing, grid
     - clean
     - pass at both levels
     - ``drc``, ``lvs``, ``antenna``, ``routing``, ``grid``
   * - mutants, partition draw and chip draw
     - 26 of 30, 14 of 20
     - partition 26 of 30 and 17 of 20, chip 26 of 30 and 18 of 20
     - ``mutants``
   * - die
     - derived
     - 3720 x 3720 um, partitions 1284.96 x 1285.20 um
     - chip ``size``, floorplan check
   * - power, ``+test=workload``, typical corner
     -
     - 149.9 mW (partition 10.89 mW each)
     - chip ``power``

Release 1.0's six checksums in ``eco/release-1.0.sha256`` are met on a
fresh build after every change that the derivative made to the shared
layout scripts (the last check at commit ``f1d40c4``), so release 1.1's ECO
still starts.

RTL freeze
----------

The derivative's RTL is frozen at commit ``39e4386``, which is
``deep/rtl.patch`` as it stands there over release 1.0's RTL and
``eco/status_read.patch``. The die that the specification derives from the
first synthesis is 3720 x 3720 um (13,838,400 um2), with 1284.96 x 1285.20 um
partitions. The chip's limits take it as the outline goal from commit
``a3f39c6``, after the sign-off runs above. From the freeze on, an RTL
change needs a reason from a report, a review or a failing test.

Closed
------

The specification's chapter and the interface's derivative fields, the
reference model at the derivative's parameters, the RTL and bench patches,
the hot spot and its failing case with a stuck bank address bit, and the
review rows D1 to D5 with their results are closed. So are both levels'
first synthesis, floorplans with their checks and bad cases, power grids,
scan, placement, clock trees with the bank clock lead, routing, the chip's
repair stage, density fill and GDS, a whole sign-off run of each level
(SIGNOFF PASS), the project's own checks on the derivative chip, and the
RTL freeze with the derived die.

Open at this state
------------------

These items were open at ``f33125d``. The release run, the hand-off views,
the throttle's write-to-pin time (4.91 of 6 core cycles) and the
partition's IR drop (0.198%) were closed in release 1.2
(``release-1.2.rst``, ``deep-closure.rst``).

The partition's mutants 0, 13, 24 and 25 survive for the reasons given in
``evb_port-mutants.rst``, which hold at 1024 words as at 512.

Nothing of the derivative stands in ``signoff/pending``.
