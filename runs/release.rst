Release run
===========

Release 1.0 was signed off by one ``make signoff SIGNOFF_FLAGS=--record``
from a clean checkout of commit ``6579941`` (79 minutes at four threads a
tool, layouts of both levels rebuilt from synthesis). Both levels end in
SIGNOFF PASS and every project check passes.

The project's Gray-bus and clock checks in that run read the layout's own
extraction instead of sign-off's, because the make rule did not hand them
the run. Commit ``bd9ee71`` makes them take sign-off's parasitics and fail
without them. They were run again in the same checkout at that commit,
after the sign-off runs and with no layout input changed
(``make SIGNOFF_REPORTS=build/signoff floorplan-check checks-evb_port
checks-mauke_evb checks-cases flat-timing ir-sum``), and the figures below
are from that second pass. All checks passed in both passes. The release
1.1 run (``mauke_evb-status_read.rst``), which carries the fix, passed the
same checks on release 1.0's rebuilt layout within their targets.

The RTL is frozen at commit ``c3d098b``. From there on an RTL change needs a
reason from a report, a review or a failing test, and none was needed.

Sign-off
--------

Partition, ``build/signoff/evb_port``:

.. code-block:: text

   PASS  structure    7 of 7       PASS  crossings    7 of 7       PASS  equiv        6 of 6
   PASS  bench        14 of 14     PASS  electrical   19 of 19     PASS  slack        36 of 36
   PASS  coverage     3 of 3       PASS  clocks       16 of 16     PASS  exceptions   3 of 3
   PASS  routing      6 of 6       PASS  sdc          23 of 23     PASS  gatesim      20 of 20
   PASS  rtl          6 of 6       PASS  power        4 of 4       PASS  ir           2 of 2
   PASS  mutants      2 of 2       PASS  lvs          10 of 10     PASS  drc          3 of 3
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS evb_port: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record

Chip, ``build/signoff/mauke_evb``:

.. code-block:: text

   PASS  equiv        6 of 6       PASS  grid         11 of 11     PASS  electrical   19 of 19
   PASS  slack        42 of 42     PASS  crossings    7 of 7       PASS  bench        18 of 18
   PASS  clocks       16 of 16     PASS  exceptions   3 of 3       PASS  sdc          27 of 27
   PASS  gatesim      20 of 20     PASS  rtl          6 of 6       PASS  power        8 of 8
   PASS  ir           2 of 2       PASS  mutants      2 of 2       PASS  routing      6 of 6
   PASS  lvs          23 of 23     PASS  drc          3 of 3       PASS  levels       1 of 1
   PASS  goals        3 of 3
      deck pass ran 863 KLayout rules, density
      die_area_um2 pass 1.1089e+07 (at most 1.1089e+07)
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mauke_evb: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The lock check was not applicable in the clean checkout, which has no
locked limits beside it. The working tree's limits files are equal to the
locked ones. The record check wrote ``runs/signoff.csv`` with every figure
of both levels (bench and exception figures included) instead of comparing.
DRC ran the kit's whole deck with the density rules in 52 minutes. It does
not count 1,469 markers inside the kit's pad cells where a bond pad meets
its I/O cell, explained in ``runs/mauke_evb-fill.rst``.

Main figures
------------

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - chip
   * - setup slack, worst mode and corner
     - +0.900 ns
     - +0.410 ns
   * - hold slack, worst mode and corner
     - +0.082 ns
     - +0.092 ns
   * - throttle and busy setup slack (+0.1 ns against the mean arrival)
     -
     - +0.453 ns (``in0_throttle``)
   * - cells after synthesis, cell area
     - 9,323, 305,930 um2
     - 10,512, 321,862 um2
   * - die
     - 1,167,753 um2
     - 3330 x 3330 um (goal at most 11,088,900 um2)
   * - power, ``+test=workload`` at typical
     - 10.65 mW
     - 153.4 mW, partitions included
   * - static IR drop VDD, VSS
     - 0.204%, 0.171%
     - 0.306%, 0.272%
   * - mutants, drawn and control
     - 26 of 30, 17 of 20
     - 27 of 30, 18 of 20
   * - line and branch coverage
     - 98.8%, 98.3%
     - 99.2%, 99.0%
   * - sustained workload
     - 0 lost, 95.2%
     - 0 lost, 95.2%

Both levels run the workload at RTL in ``bench`` and on the synthesized and
final netlists from four start states in ``gatesim``; every run passes.

Targets
-------

Every figure comes from the release run unless the source says otherwise,
at the slow corner with 5% OCV.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - measured
     - source
   * - lost fragments, sustained workload
     - 0
     - 0 at both levels, RTL and final netlists
     - ``bench``, ``gatesim``, ``+test=workload``
   * - output rate, sustained workload
     - at least 90%
     - 95.2%
     - ``bench``, ``+test=workload``
   * - partition setup and hold, both modes, three corners
     - no negative slack
     - +0.900 ns, +0.082 ns
     - partition ``slack``
   * - chip setup and hold, both modes, three corners
     - no negative slack
     - +0.410 ns, +0.092 ns
     - chip ``slack``
   * - flat timing across the hierarchy, func and shift, slow and fast
     - no negative slack
     - setup +0.195 ns, hold +0.082 ns
     - ``make flat-timing``
   * - output lanes against ``out*_clk``
     - 5.6 ns max, -1.2 ns min
     - met, setup +0.410 ns, hold +2.09 ns
     - chip ``slack``
   * - throttle and busy to pin
     - 10 ns (timed at +0.1 ns, 1.8 ns tighter)
     - +0.453 ns against the tighter bound
     - chip ``slack``
   * - throttle from watermark write
     - at most 6 core cycles
     - 4.94 cycles (4 edges and 7.79 ns)
     - assertions, hand-off timing report
   * - ``core_clk`` insertion and skew, both levels
     - 6.0 ns from the pad, 0.8 ns
     - 3.22 ns, 0.465 ns
     - ``make clocks-mauke_evb``
   * - lane clock insertion and skew
     - 3.5 ns, 0.5 ns
     - 1.63 ns, 0.111 ns
     - ``make clocks-mauke_evb``
   * - ``tx_clk`` insertion and skew, both edges
     - 3.5 ns, 0.5 ns
     - 1.98 ns, 0.343 ns (pairs across the edges 0.276 ns)
     - ``make clocks-mauke_evb``
   * - Gray buses, all sixteen, slow and fast
     - 4.0 ns a bit, 1.0 ns spread
     - 2.52 ns, 0.414 ns
     - ``make gray-mauke_evb``
   * - chip DRC, the kit's whole deck with density
     - clean
     - pass
     - chip ``drc``
   * - partition DRC, LVS, antennas
     - clean
     - pass
     - partition sign-off
   * - chip LVS, routing, antennas, grid, electrical
     - clean
     - pass
     - chip sign-off
   * - static IR drop, partition and chip
     - 1.0%, 2.0%
     - VDD 0.204%, 0.306%
     - ``ir`` at both levels
   * - static IR drop, sum of both levels
     - 3%
     - VDD 0.510%, VSS 0.443%
     - ``make ir-sum``
   * - power, ``+test=workload``, typical corner
     -
     - 153.4 mW (partition 10.65 mW each)
     - chip ``power``
   * - die
     - at most 11,088,900 um2
     - 3330 x 3330 um, 11,088,900 um2
     - chip ``goals``
   * - mutants caught, partition draw
     - 26 of 30, 14 of 20
     - 26 of 30, 17 of 20
     - partition ``mutants``
   * - mutants caught, chip draw
     - 26 of 30, 14 of 20
     - 27 of 30, 18 of 20
     - chip ``mutants``
   * - partition cells
     - 30,000 ceiling
     - 9,323 after synthesis
     - partition ``size``

Throttle and busy are timed 1.8 ns tighter than the specification on the
setup side (see Throttle bound below). Sign-off's power figure rests on the
activity of ``+test=workload`` (mode ``func``, typical corner), simulated
without cell delays, so glitch power is left out. Each partition counts with
the figure of its own run.

Project checks
--------------

Flat timing of the chip with each partition copy as its own netlist and
sign-off's parasitics of both levels (setup includes recovery, hold
includes removal):

.. code-block:: text

   mode  corner  setup_wns   setup_tns  failing   hold_wns    hold_tns  failing  result
   func  slow        0.195       0.000        0      0.325       0.000        0  PASS
   func  fast        0.411       0.000        0      0.082       0.000        0  PASS
   shift slow        0.899       0.000        0      0.119       0.000        0  PASS
   shift fast        2.899       0.000        0      0.082       0.000        0  PASS

Clocks, late arrivals at each sink's triggering edge, sign-off's
parasitics:

.. code-block:: text

   clock      corner  sinks  srams    min_ns insert_ns   skew_ns  limit_in  limit_sk  result
   core_clk   slow    13200     16     2.751     3.216     0.465       6.0       0.8  PASS
   core_clk   fast    13200     16     1.164     1.345     0.181       6.0       0.8  PASS
   in0_clk    slow      717      0     1.325     1.436     0.111       3.5       0.5  PASS
   in3_clk    slow      717      0     1.520     1.632     0.111       3.5       0.5  PASS
   tx_clk     slow      439      0     1.640     1.983     0.343       3.5       0.5  PASS
   tx_clk     fast      439      0     0.682     0.966     0.283       3.5       0.5  PASS
   tx_clk     slow      112 pairs between the edges, worst skew 0.150 ns  PASS
   tx_clk     fast      112 pairs between the edges, worst skew 0.276 ns  PASS

Gray buses, every bit's delay from its launch to its first synchronizer
stage beyond the capturing clock's arrival (``bit_ns``, limit 4.0 ns) and
the spread of each bus (limit 1.0 ns), sign-off's parasitics of both
levels. The full per-bit table is in ``build/scripts/mauke_evb/gray.log``.

.. code-block:: text

   bus                                      corner bits  worst_ns spread_ns  result
   g_output[0].u_path.u_tx_buffer.rd_gray_q slow      4     0.267     0.211  PASS
   g_output[0].u_path.u_tx_buffer.wr_gray_q slow      4     1.878     0.188  PASS
   g_output[1].u_path.u_tx_buffer.rd_gray_q slow      4     0.198     0.382  PASS
   g_output[1].u_path.u_tx_buffer.wr_gray_q slow      4     2.206     0.414  PASS
   g_output[2].u_path.u_tx_buffer.rd_gray_q slow      4    -0.351     0.024  PASS
   g_output[2].u_path.u_tx_buffer.wr_gray_q slow      4     1.697     0.047  PASS
   g_output[3].u_path.u_tx_buffer.rd_gray_q slow      4    -0.395     0.029  PASS
   g_output[3].u_path.u_tx_buffer.wr_gray_q slow      4     1.965     0.282  PASS
   u_port0/u_elastic.rd_gray_q              slow      5     2.358     0.111  PASS
   u_port0/u_elastic.wr_gray_q              slow      5    -0.844     0.051  PASS
   u_port1/u_elastic.rd_gray_q              slow      5     2.515     0.111  PASS
   u_port1/u_elastic.wr_gray_q              slow      5    -0.987     0.051  PASS
   u_port2/u_elastic.rd_gray_q              slow      5     2.284     0.111  PASS
   u_port2/u_elastic.wr_gray_q              slow      5    -0.774     0.051  PASS
   u_port3/u_elastic.rd_gray_q              slow      5     2.110     0.111  PASS
   u_port3/u_elastic.wr_gray_q              slow      5    -0.584     0.051  PASS
   GRAY PASS: 16 buses within 4.0 ns a bit and 1.0 ns spread at slow and fast
   all sixteen buses, slow: worst bit 2.515 ns, widest spread 0.414 ns
   all sixteen buses, fast: worst bit 1.032 ns, widest spread 0.172 ns

IR drop of both levels added per rail:

.. code-block:: text

   rail    part_pct  part_mv  chip_pct  chip_mv  sum_pct   sum_mv  limit
   VDD        0.204     2.45     0.306     3.67    0.510     6.12    3.0
   VSS        0.171     2.05     0.272     3.27    0.443     5.32    3.0

Also passing: the floorplan checks of both levels, the scan shift
simulation through the partition's chain and the chip's five chains
(10,006 shift cycles at 40 ns on the final netlists), the four-state reset
simulation (13 control pins known in 3,492 samples), and every failing case
of these checks, each failing for the reason it was made for.

Throttle bound
--------------

The throttle register is set at most four core clock edges after the bank
write that crosses a watermark (RTL assertions in every bench run). The
hand-off timing report of the release run gives the latest change of
``in0_throttle`` 7.790 ns after its register's clock edge at the slow
corner (``mauke_evb.func.slow.rpt``), so the pin follows the bank write
within 4 x 8.316 + 7.790 = 41.05 ns, which is 4.94 core cycles against the
limit of 6. Sign-off's setup slack on the throttle and busy pins is
+0.453 ns against a max output delay of +0.1 ns, which is 1.8 ns tighter
than the specification, because sign-off refuses a max output delay of 0 or
below against the mean clock arrival::

   output_delay/func: busy, in0_throttle, in1_throttle and 2 more: [-1.684, -1.684] ns against the mean clock arrival at slow_1p08V_125C (max above 0)

Worst path of each clock group
------------------------------

From the hand-off timing reports of the release run (the layout tool's
timer on sign-off's netlists and parasitics, one session a level, mode and
corner). Paths to and from ports are timed against the port budgets of each
level. Sign-off's own slack check is the one that counts; its worst figures
are in the table above.

.. code-block:: text

   evb_port func slow
     hold  core_clk  core_clk    0.325  u_queues.read_pointer_q[3][2]_DFFE_PN0P_/Q -> u_queues.g_bank[3].u_...
     hold  lane_clk  lane_clk    0.375  u_elastic.g_row[3].mem_q[27]_DFF_P_/Q -> u_elastic.g_row[2].mem_q[1...
     setup core_clk  core_clk    0.945  u_queues.g_bank[2].u_bank.u_macro/A_DOUT[14] -> u_queues.read_data_...
     setup lane_clk  lane_clk    3.897  scan_in -> u_elastic.g_row[0].mem_q[23]_DFF_P_/SCD
   evb_port func fast
     hold  core_clk  core_clk    0.082  u_admission.write_data_q[25]_DFFE_PN0P_/Q -> u_queues.g_bank[2].u_b...
     hold  lane_clk  lane_clk    0.122  u_elastic.g_row[3].mem_q[27]_DFF_P_/Q -> u_elastic.g_row[2].mem_q[1...
     setup core_clk  core_clk    2.646  xbar_pop[0] -> u_queues.pop_q[0]_DFF_PN0_/D
     setup lane_clk  lane_clk    4.353  scan_in -> u_elastic.g_row[0].mem_q[23]_DFF_P_/SCD
   evb_port shift slow
     hold  core_clk  core_clk    0.325  u_queues.read_pointer_q[3][2]_DFFE_PN0P_/Q -> u_queues.g_bank[3].u_...
     hold  lane_clk  lane_clk    0.375  u_elastic.g_row[3].mem_q[27]_DFF_P_/Q -> u_elastic.g_row[2].mem_q[1...
     hold  lane_clk  core_clk   20.226  scan_lockup/Q -> u_elastic.rd_data_q[16]_DFFE_PP_/SCD
     setup core_clk  core_clk   12.585  cfg_q_head[1] -> u_admission.bank_limit_q[9]_DFF_PN0_/D
     setup lane_clk  lane_clk   14.900  lane_data[0] -> u_receiver.byte_q[0]_DFF_PN0_/D
     setup lane_clk  core_clk   18.908  scan_lockup/Q -> u_elastic.rd_data_q[16]_DFFE_PP_/SCD
   evb_port shift fast
     hold  core_clk  core_clk    0.082  u_admission.write_data_q[25]_DFFE_PN0P_/Q -> u_queues.g_bank[2].u_b...
     hold  lane_clk  lane_clk    0.122  u_elastic.g_row[3].mem_q[27]_DFF_P_/Q -> u_elastic.g_row[2].mem_q[1...
     hold  lane_clk  core_clk   20.037  scan_lockup/Q -> u_elastic.rd_data_q[16]_DFFE_PP_/SCD
     setup core_clk  core_clk   14.489  cfg_q_head[1] -> u_admission.bank_limit_q[9]_DFF_PN0_/D
     setup lane_clk  lane_clk   15.357  lane_data[0] -> u_receiver.byte_q[0]_DFF_PN0_/D
     setup lane_clk  core_clk   19.360  scan_lockup/Q -> u_elastic.rd_data_q[16]_DFFE_PP_/SCD
   mauke_evb func slow
     hold  core_clk  core_clk    0.361  g_output[0].u_path.u_tx_buffer.u_wr_handshake.acknowledge_q_DFF_PN0...
     hold  tx_clk    tx_clk      0.378  g_output[1].u_path.u_serializer.word_q[23]_DFF_PN1_/Q -> g_output[1...
     hold  in3_clk   in3_clk     5.047  in3_data[6] -> u_port3/lane_data[6]
     hold  in2_clk   in2_clk     5.060  in2_data[0] -> u_port2/lane_data[0]
     hold  in1_clk   in1_clk     5.140  in1_data[3] -> u_port1/lane_data[3]
     hold  in0_clk   in0_clk     5.153  in0_data[5] -> u_port0/lane_data[5]
     setup core_clk  core_clk    0.443  g_output[3].u_path.source_q[1]_DFFE_PN0P_/Q -> g_output[3].u_path.s...
     setup in3_clk   in3_clk     2.987  in3_data[4] -> u_port3/lane_data[4]
     setup in2_clk   in2_clk     3.015  in2_data[5] -> u_port2/lane_data[5]
     setup tx_clk    tx_clk      3.422  g_output[3].u_path.u_serializer.data_q[6]_DFF_NN0_/Q -> g_output[1]...
     setup in0_clk   in0_clk     3.567  in0_ctrl -> u_port0/lane_ctrl
     setup in1_clk   in1_clk     3.718  in1_data[1] -> u_port1/lane_data[1]
   mauke_evb func fast
     hold  core_clk  core_clk    0.092  g_output[0].u_path.u_tx_buffer.u_wr_handshake.acknowledge_q_DFF_PN0...
     hold  tx_clk    tx_clk      0.116  g_output[1].u_path.u_serializer.word_q[23]_DFF_PN1_/Q -> g_output[1...
     hold  in3_clk   in3_clk     4.912  in3_data[6] -> u_port3/lane_data[6]
     hold  in2_clk   in2_clk     4.923  in2_data[6] -> u_port2/lane_data[6]
     hold  in0_clk   in0_clk     4.986  in0_data[0] -> u_port0/lane_data[0]
     hold  in1_clk   in1_clk     4.995  in1_data[0] -> u_port1/lane_data[0]
     setup in2_clk   in2_clk     4.542  in2_data[5] -> u_port2/lane_data[5]
     setup in3_clk   in3_clk     4.550  in3_data[4] -> u_port3/lane_data[4]
     setup in0_clk   in0_clk     4.614  in0_ctrl -> u_port0/lane_ctrl
     setup in1_clk   in1_clk     4.687  in1_data[1] -> u_port1/lane_data[1]
     setup tx_clk    tx_clk      4.701  g_output[3].u_path.u_serializer.data_q[6]_DFF_NN0_/Q -> g_output[1]...
     setup core_clk  core_clk    5.195  g_output[1].u_path.u_tx_buffer.u_wr_handshake.done_q_DFFE_PN0P_/Q -...
   mauke_evb shift slow
     hold  in3_clk   in3_clk     0.130  in3_data[6] -> u_port3/lane_data[6]
     hold  in2_clk   in2_clk     0.143  in2_data[0] -> u_port2/lane_data[0]
     hold  in1_clk   in1_clk     0.223  in1_data[3] -> u_port1/lane_data[3]
     hold  in0_clk   in0_clk     0.237  in0_data[5] -> u_port0/lane_data[5]
     hold  core_clk  core_clk    0.361  g_output[0].u_path.u_tx_buffer.u_wr_handshake.acknowledge_q_DFF_PN0...
     hold  tx_clk    tx_clk      0.378  g_output[1].u_path.u_serializer.word_q[23]_DFF_PN1_/Q -> g_output[1...
     hold  in0_clk   core_clk    2.008  in0_data[1] -> g_output[1].u_path.data_q[1][4]_DFF_P_/SCD
     hold  core_clk  tx_clk     22.197  scan_lockup_core/Q -> g_output[1].u_path.u_serializer.code_q[0]_DFF...
     setup in0_clk   core_clk   12.563  in0_data[1] -> g_output[1].u_path.data_q[1][4]_DFF_P_/SCD
     setup in3_clk   in3_clk    13.440  in3_data[4] -> u_port3/lane_data[4]
     setup in2_clk   in2_clk    13.467  in2_data[5] -> u_port2/lane_data[5]
     setup in0_clk   in0_clk    14.019  in0_ctrl -> u_port0/lane_ctrl
     setup in1_clk   in1_clk    14.170  in1_data[1] -> u_port1/lane_data[1]
     setup core_clk  tx_clk     16.607  scan_lockup_core/Q -> g_output[1].u_path.u_serializer.code_q[0]_DFF...
     setup tx_clk    tx_clk     17.184  g_output[3].u_path.u_serializer.data_q[6]_DFF_NN0_/Q -> g_output[1]...
     setup core_clk  core_clk   32.002  g_output[3].u_path.source_q[1]_DFFE_PN0P_/Q -> g_output[3].u_path.s...
   mauke_evb shift fast
     hold  core_clk  core_clk    0.091  g_output[0].u_path.u_tx_buffer.u_wr_handshake.acknowledge_q_DFF_PN0...
     hold  tx_clk    tx_clk      0.116  g_output[1].u_path.u_serializer.word_q[23]_DFF_PN1_/Q -> g_output[1...
     hold  in3_clk   in3_clk     0.123  in3_data[6] -> u_port3/lane_data[6]
     hold  in2_clk   in2_clk     0.134  in2_data[6] -> u_port2/lane_data[6]
     hold  in0_clk   in0_clk     0.196  in0_data[0] -> u_port0/lane_data[0]
     hold  in1_clk   in1_clk     0.206  in1_data[0] -> u_port1/lane_data[0]
     hold  in0_clk   core_clk    0.719  in0_data[1] -> g_output[1].u_path.data_q[1][4]_DFF_P_/SCD
     hold  core_clk  tx_clk     21.066  scan_lockup_core/Q -> g_output[1].u_path.u_serializer.code_q[0]_DFF...
     setup in0_clk   core_clk   14.403  in0_data[1] -> g_output[1].u_path.data_q[1][4]_DFF_P_/SCD
     setup in2_clk   in2_clk    14.703  in2_data[5] -> u_port2/lane_data[5]
     setup in3_clk   in3_clk    14.711  in3_data[4] -> u_port3/lane_data[4]
     setup in0_clk   in0_clk    14.775  in0_ctrl -> u_port0/lane_ctrl
     setup in1_clk   in1_clk    14.849  in1_data[1] -> u_port1/lane_data[1]
     setup core_clk  tx_clk     18.175  scan_lockup_core/Q -> g_output[1].u_path.u_serializer.code_q[0]_DFF...
     setup tx_clk    tx_clk     18.464  g_output[3].u_path.u_serializer.data_q[6]_DFF_NN0_/Q -> g_output[1]...
     setup core_clk  core_clk   36.754  g_output[1].u_path.u_tx_buffer.u_wr_handshake.done_q_DFFE_PN0P_/Q -...

Hand-off
--------

``make handoff`` in the same checkout built every view in
``build/handoff/evb_port`` and ``build/handoff/mauke_evb`` from this run,
with the checksums of GDS, abstract and constraints matching those that the
run read.

Closed
------

The release closes the specification, interface and review table, the
reference model, the RTL of both levels, the testbench with ten runs,
constraints for both modes at both levels, and synthesis, scan, floorplans,
power grids, placement, clock trees, routing, density fill and GDS of both
levels. It also closes the partition's abstract and timing views per corner,
sign-off of both levels, the project's own checks (floorplan, Gray buses,
clocks, flat timing, IR-drop sum, four-state reset simulation, scan shift
through all five chains), each with a failing case, and the hand-off views.

Not run
-------

The partition's DRC does not judge density, which is judged on the chip
with the partitions' fill in it. A second ``make signoff`` from a clean
checkout of ``f522d6c``, which carries the check fix, was started to run the
Gray-bus and clock checks inside the target itself. It was stopped during
the partition's DRC, after every other partition check had passed, to keep
the machine for the last CI run, so it confirms nothing beyond that.
