Integration
===========

The chip ``mauke_evb`` is a square die of 3330 um with a seal ring, a pad
ring of 123 pads and a core of 2589.6 x 2589.3 um. The input port partition
``evb_port`` is hardened once and placed four times at the north of the
core, all in orientation R0, with 60 um channels between the copies. The
top's own logic fills the band along the south edge of the core and the
strip east of the partitions.

.. list-table:: Partition placement (lower left corner)
   :header-rows: 1

   * - instance
     - lane
     - position
     - x (um)
     - y (um)
   * - ``u_port0``
     - 0
     - southwest
     - 390.24
     - 673.32
   * - ``u_port1``
     - 1
     - northwest
     - 390.24
     - 1825.74
   * - ``u_port2``
     - 2
     - northeast
     - 1519.20
     - 1825.74
   * - ``u_port3``
     - 3
     - southeast
     - 1519.20
     - 673.32

Measured figures in this chapter come from the release run, which is one
``make signoff`` from a clean checkout of commit ``6579941``. Its sign-off
folders are ``build/signoff/evb_port`` and ``build/signoff/mauke_evb``.
Each table names its source, which is either a level's ``report.json`` of
that run or the hand-off timing reports that ``make handoff`` wrote from the
run's netlists and parasitics. Each measured figure appears once, so that a
later run replaces it in one place.

Hand-off views
--------------

``make handoff`` builds the views of both levels in ``build/handoff/evb_port``
and ``build/handoff/mauke_evb`` from the databases of one ``make signoff``
run. It rebuilds no layout. The run is read from ``SIGNOFF_RUNS``
(``build/signoff`` by default). The GDS, the abstract and the constraints
are copied from the project only when their checksums are the ones that the
run's ``report.json`` lists, so the views are exactly the files that were
signed off. ``HANDOFF_INPUTS=current`` takes the present files with a note
instead, which serves to try the target on an older run and gives views
that were not signed off. A file that is missing, a section of a report
that cannot be written and a port or clock without a timed path all fail
the target, and a level's folder appears only when all of its files were
written.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``evb_port.gds``, ``mauke_evb.gds``
     - layout, merged with the kit's cell, pad and SRAM layouts, and for the
       chip with its seal ring and metal fill
   * - ``evb_port.lef``
     - abstract of the partition, pins and obstructions
   * - ``evb_port_slow.lib``, ``evb_port_typ.lib``, ``evb_port_fast.lib``
     - timing views of the partition, one per corner
   * - ``NAME.v``
     - final netlist with the scan chains stitched
   * - ``NAME.slow.spef``, ``NAME.typ.spef``, ``NAME.fast.spef``
     - parasitics of sign-off's extraction, maximum, nominal and minimum RC
   * - ``NAME.func.sdc``, ``NAME.shift.sdc``
     - constraints of each mode
   * - ``evb_port.pins.csv``
     - signal pins of the partition with edge, order along it, direction,
       layer and place
   * - ``mauke_evb.pads.csv``
     - pads of the chip with cell, side, order along it, place, signal,
       direction and the clock that the functional constraints time the
       signal against (``-`` for clocks, resets, test pins and supplies)
   * - ``timing/NAME.MODE.CORNER.rpt``
     - timing report of each mode and corner, described below
   * - ``NAME.signoff.json``
     - the sign-off run's report
   * - ``SHA256SUMS``
     - checksums of the files above

Order along a side runs from south to north on the west and east sides and
from west to east on the north and south sides. The constraints take the
mean clock arrival from ``at_mean_arrival``, which they source from the
sign-off command's ``sdc.tcl``. A user of the views needs that file, or the
``effective.sdc`` that sign-off writes for each mode and corner in
``timing/MODE/CORNER`` of its run.

Each timing report is written by the layout tool from the level's final
netlist, the SPEF and the cell, pad and SRAM Liberty of its corner, and, for
the chip, the partition's Liberty of that corner. It contains the worst
paths of every clock group (the check with its launch and capture clocks),
with the full path of the worst one, the port timing of the lanes, of
throttle and of busy, the forwarded clocks at their pins, and the insertion
and skew of every clock. The layout tool's timer takes a different register
than sign-off as the reference for the mean core clock arrival, and times
it with early derates, so its slack on throttle and busy is up to 0.14 ns
lower than sign-off's in the release run. Sign-off's figure is the one that
counts.

Release 1.1
-----------

Release 1.1 is release 1.0's chip with one more read address. A
configuration read of ``0x94`` on lane 0 answers the aligned flags of the
four lanes (bits 3:0), the live set (7:4), the four throttle registers as
driven to the ``in{i}_throttle`` pads (11:8) and the busy register (12),
sampled together in one core cycle. ``doc/interface.rst`` (Status flags)
gives the sampling cycle and the answers after each reset. All other
addresses, pins and timings are release 1.0's.

From release 1.4 the status read is part of the chip's own layout, so
``build/handoff/mauke_evb`` holds the chip with it, on the partition's views
in ``build/handoff/evb_port``. The figures of release 1.4 are in
``runs/release-1.4.rst``.

Partition boundary
------------------

The partition is 1068.96 x 1092.42 um. Its 315 signal pins are on two
edges. On ``u_port0`` and ``u_port1`` the lane pins face the west pads of
lanes 0 and 1. For ``u_port2``
and ``u_port3`` the west edge faces the vertical channel, where lanes 2 and
3 enter from the north pads.

.. list-table:: Partition pins
   :header-rows: 1

   * - edge
     - layer
     - pins
     - count
   * - west, from south to north
     - Metal3
     - ``scan_in``, ``lane_ctrl``, ``lane_clk``, ``lane_rst_n``,
       ``lane_data[7:0]``, ``throttle``
     - 13
   * - south
     - Metal2 and Metal4
     - ``xbar_``, ``fs_``, ``dsk_``, ``cfg_``, ``core_clk``,
       ``core_rst_n``, ``scan_en``, ``scan_out``, ``test_mode``
     - 302 (255 on Metal2, 47 on Metal4)

Every partition output comes from a register. Every input other than the
clocks, the resets, scan and the static ``cfg_`` settings goes straight into
a register. The static settings feed logic without a register, so they get
a smaller share of the period. Core-side budgets are taken against the mean
core clock arrival at the partition's own registers, and the top must meet
them on its side of the pins. Every input is driven by ``sg13g2_buf_4`` and
every output is loaded with 20 fF.

.. list-table:: Port budgets of the partition, functional mode
   :header-rows: 1

   * - pins
     - clock
     - max (ns)
     - min (ns)
   * - ``lane_data``, ``lane_ctrl``
     - ``lane_clk`` at the pin
     - 6.8
     - 5.0
   * - ``xbar_pop``, ``fs_free``, ``dsk_live``, ``dsk_release``,
       ``dsk_drop``
     - ``core_clk``
     - 4.990 (0.6 of the period)
     - 0.3
   * - static ``cfg_`` settings, ``cfg_count_sel``
     - ``core_clk``
     - 3.326 (0.4 of the period)
     - 0.3
   * - every output but ``scan_out``
     - ``core_clk``
     - 4.990 (0.6 of the period)
     - 0.0
   * - ``scan_in``
     - ``lane_clk``
     - 7.485 (0.6 of the period)
     - 0.3
   * - ``scan_out``
     - ``core_clk``
     - 4.990
     - 0.0

The top takes 60% of the core period because its wires from the northern
partitions run about 1.3 mm. In scan shift every budget is 24 ns maximum
and 0.3 ns minimum for inputs and 24 ns and 0 ns for outputs, against the
40 ns shift clock.

.. list-table:: Connections in the top
   :header-rows: 1

   * - partition pins
     - top connection
   * - ``lane_clk``, ``lane_rst_n``, ``lane_data``, ``lane_ctrl``
     - input pads of lane *i*, with no logic between
   * - ``throttle``
     - output pad ``in{i}_throttle``, with no register between
   * - ``core_clk``
     - core clock tree from the pad at the southwest corner
   * - ``core_rst_n``
     - the raw ``core_rst_n`` pad
   * - ``xbar_``
     - the arbiter and crossbar of each destination
   * - ``fs_held``, ``fs_free``
     - the free-space capture register and the ``F`` register, which is
       sent to all four partitions
   * - ``dsk_aligned``, ``dsk_marker``, ``dsk_live``, ``dsk_release``,
       ``dsk_drop``
     - the deskew release logic
   * - static ``cfg_`` settings
     - the register file, the same nets to all four partitions
   * - ``cfg_count_sel``, ``cfg_count``
     - the register file's counter read
   * - ``cfg_valid``, ``cfg_word``
     - the register file from ``u_port0``, left open on the other three
   * - ``scan_en``, ``test_mode``
     - their pads, ``scan_en`` through a buffer tree
   * - ``scan_in``, ``scan_out``
     - ``in{i}_data[0]`` and ``out{i}_data[0]``, used in test mode

Each partition synchronizes the release of ``core_rst_n`` itself, so the
partitions and the top may leave reset one core cycle apart. Nothing
depends on this, because every lane starts outside the live set.

Abstract and supply of the partition
-------------------------------------

The LEF is written from the routed partition. It obstructs Metal1 over the
whole outline and Metal2 to Metal5 where the partition has shapes, and it
carries the antenna areas of every pin. The top still places an
``sg13g2_antennanp`` beside each partition input and beside each gate that
a partition output drives, because the router judges a net that crosses
the partition edge by the abstract alone.

The supply pins are the TopMetal1 straps, 10 for ``VDD`` and 10 for
``VSS``. Each is 4 um wide and runs from y = 7.34 to 1085.08 um, and the
straps of one net are 65.6 um apart. They stand in two groups of ten,
between x = 32 and 331 um and between x = 738 and 1037 um. The band of
about 400 um between the groups, and every track between straps, is free
for the top's TopMetal1 feedthrough from the northern partitions. The top's
TopMetal2 grid crosses the straps and joins them by vias at every crossing.
The SRAM array supply ``VDDARRAY!`` is joined to ``VDD`` inside the
partition.

Coupling between the top's TopMetal1 wires and the partition's Metal5 is
extracted at neither level and is not checked.

Pad ring
--------

Every pad stands 140 um in from the die edge, with its 70 um bond pad
outside it. Each lane clock pad sits in the middle of its lane's data pads
and each throttle pad beside its lane. The pad order file lists every pad
with its place.

.. list-table:: Pads per side
   :header-rows: 1

   * - side
     - signals
     - signal pads
     - supply pads
   * - west
     - ``core_clk`` and ``core_rst_n`` at the southwest corner, lanes 0
       and 1 with ``in0_throttle`` and ``in1_throttle``
     - 26
     - 2 ``VDD``/``VSS`` pairs, 1 ``IOVDD``/``IOVSS`` pair
   * - north
     - lanes 3 and 2 with ``in3_throttle`` and ``in2_throttle``
     - 24
     - 2 ``VDD``/``VSS`` pairs, 1 ``IOVDD``/``IOVSS`` pair
   * - east
     - outputs 0 and 1, ``busy``, ``scan_en``
     - 22
     - 2 ``VDD``/``VSS`` pairs, 2 ``IOVDD``/``IOVSS`` pairs
   * - south
     - ``test_mode``, outputs 2 and 3, ``tx_clk`` and ``tx_rst_n`` at the
       southeast corner
     - 23
     - 2 ``VDD``/``VSS`` pairs, 2 ``IOVDD``/``IOVSS`` pairs

The ring holds 50 input pads (``sg13g2_IOPadIn``), 45 output pads
(``sg13g2_IOPadOut16mA``), 8 ``VDD`` and 8 ``VSS`` core supply pads and 6
``IOVDD`` and 6 ``IOVSS`` pad supply pads. Every output pad drives 10 pF on
the board.

Board-level timing
------------------

Input lanes
~~~~~~~~~~~

The front end changes ``in{i}_data`` and ``in{i}_ctrl`` 5.0 to 6.8 ns after
the rising edge of ``in{i}_clk`` at the pin, and the chip captures them on
the next rising edge. The chip needs each pin to hold still only within
the window below, given against the capturing edge at the pin (negative
before it). The window lies well inside what the front end delivers, which
is from 5.675 ns before the edge to 5.0 ns after it.

.. list-table:: Input lanes, functional mode, hand-off timing reports of
   the release run
   :header-rows: 1

   * - corner
     - window, worst lane (ns)
     - worst setup slack (ns)
     - worst hold slack (ns)
   * - slow
     - -2.688 to -0.047 (lane 3)
     - 2.987 (``in3_data[4]``)
     - 5.047 (``in3_data[6]``)
   * - typical
     - -1.676 to +0.039 (lane 3)
     - 3.999 (lane 3)
     - 4.961 (lane 3)
   * - fast
     - -1.125 to +0.088 (lane 3)
     - 4.542 (lane 2)
     - 4.912 (lane 3)

Lane 3, which runs about 1.5 mm from its north pads down the vertical
channel to ``u_port3``, has the widest window at every corner, with lane 2
close behind.

Output lanes
~~~~~~~~~~~~

Output data leave on the falling edge of ``tx_clk``, and each forwarded
clock ``out{d}_clk`` is delayed before its pad, so that data change in the
high phase of the forwarded clock at the pin. The budgets are 5.6 ns
maximum and -1.2 ns minimum against the forwarded clock at its pin, with
10 pF on every pin, so a change must come between 1.25 and 6.5 ns after a
forwarded rising edge.

.. list-table:: Output lanes, functional mode, hand-off timing reports of
   the release run
   :header-rows: 1

   * - corner
     - forwarded clock at its pin after ``tx_clk`` at its pin, late (ns)
     - latest change (ns)
     - earliest change (ns)
     - worst setup slack (ns)
     - worst hold slack (ns)
   * - slow
     - 8.651 to 8.805
     - 5.470 (``out0_data[0]``)
     - 3.294 (``out3_data[1]``)
     - 1.073
     - 2.087
   * - typical
     - 5.347 to 5.432
     - 5.873 (output 0)
     - 4.367 (output 3)
     - 0.653
     - 3.143
   * - fast
     - 3.678 to 3.734
     - 6.105 (output 0)
     - 4.982 (output 2)
     - 0.411
     - 3.747

Setup at the fast corner has the least margin, so the clock delay must not
grow there.

Throttle and busy
~~~~~~~~~~~~~~~~~

Both pins are driven from a core register (``busy`` from the top,
``in{i}_throttle`` from partition *i*) and are synchronized by the far end.
The specification allows 10 ns from the register to the pin with 10 pF,
which is an output delay of 8.316 - 10 = -1.684 ns against the mean core
clock arrival.

Throttle and busy are timed 1.8 ns tighter than specified on the setup
side. Their maximum output delay is +0.1 ns against the mean clock arrival
instead of -1.684 ns, because sign-off takes no negative maximum output
delay there. With the specified figure sign-off fails its ``sdc`` check
with::

   output_delay/func: busy, in0_throttle, in1_throttle and 2 more: [-1.684, -1.684] ns against the mean clock arrival at slow_1p08V_125C (max above 0)

The hold side keeps the specified -1.684 ns.

.. list-table:: Throttle and busy, functional mode
   :header-rows: 1

   * - figure
     - slow
     - typical
     - fast
     - source
   * - setup slack against +0.1 ns, worst pin (ns)
     - 0.453 (``in0_throttle``)
     -
     -
     - ``report.json`` of build/signoff/mauke_evb, release run
   * - setup slack against the specified -1.684 ns, worst pin (ns)
     - 2.237 (0.453 + 1.784)
     -
     -
     - derived from the row above
   * - latest change after the mean core clock edge (ns)
     - 7.790 (``in0_throttle``)
     - 4.808 (``in0_throttle``)
     - 3.274 (``in0_throttle``)
     - hand-off timing reports of the release run
   * - earliest change after the mean core clock edge (ns)
     - 5.828 (``in2_throttle``)
     - 3.369 (``in2_throttle``)
     - 2.229 (``in2_throttle``)
     - hand-off timing reports of the release run
   * - hold slack against -1.684 ns, worst pin (ns)
     -
     - 1.809 (``in2_throttle``)
     - 0.612 (``in2_throttle``)
     - ``report.json`` of build/signoff/mauke_evb, release run

Sign-off's report names only the worst pin of the chip for each check and
corner, so it has no throttle or busy figure where an output lane is worse,
which is setup at the typical and fast corners and hold at the slow corner.
The hand-off reports list every pin.

The throttle pin must rise at most six core cycles after the bank write that
crosses a watermark. The throttle register is set at most four core clock
edges after that write, which assertions in the RTL check in every
testbench run. With the latest change at the slow corner from the table
above, the pin follows the bank write within 4 x 8.316 + 7.790 = 41.05 ns,
which is 4.94 core cycles.

Clocks
------

.. list-table:: Clock insertion and skew at the slow corner, hand-off timing
   reports and clock report of the release run
   :header-rows: 1

   * - clock
     - sinks
     - insertion (ns)
     - skew (ns)
     - target
   * - ``core_clk``, partition registers from ``core_clk`` pin
     - 2598
     - 1.105 to 1.219
     - 0.113
     -
   * - ``core_clk``, partition SRAM clock pins from ``core_clk`` pin
     - 4
     - 1.098 to 1.141
     - 0.042
     -
   * - ``lane_clk``, partition registers from ``lane_clk`` pin
     - 717
     - 0.981 to 1.092
     - 0.111
     -
   * - ``core_clk``, top registers from the pad
     - 2792
     - 2.751 to 3.115
     - 0.364
     -
   * - ``core_clk``, partition pins from the pad
     - 4
     - 1.779 to 2.017
     - 0.238
     -
   * - ``core_clk``, chip-wide, flat
     - 13,200 with 16 SRAMs
     - 2.751 to 3.216
     - 0.465
     - 6.0 ns and 0.8 ns
   * - ``in0_clk`` to ``in3_clk``, partition pins from the pad
     - 1 each
     - 0.473 to 0.676
     -
     -
   * - ``in0_clk`` to ``in3_clk``, chip-wide, flat
     - 717 each
     - 1.317 to 1.632
     - 0.111 per lane
     - 3.5 ns and 0.5 ns
   * - ``tx_clk``, top registers from the pad
     - 439
     - 1.640 to 1.983
     - 0.343
     - 3.5 ns and 0.5 ns

Insertion is the late arrival of the edge that clocks each sink, and the
skew is the spread of these arrivals. Clock gates are no sinks. The
chip-wide rows come from the project's clock report
(``make clocks-mauke_evb``), which times the chip with each partition copy as
its own netlist and sign-off's parasitics of both levels. For ``tx_clk`` it
reads the same 0.343 ns as the hand-off report, and 0.150 ns over the 112
register pairs that pass data between the rising and the falling edge.

Resets
------

Each clock domain has its own active-low reset pin: ``core_rst_n``,
``in0_rst_n`` to ``in3_rst_n`` and ``tx_rst_n``. Assertion is asynchronous.
Release passes a two-stage synchronizer in its domain, so it takes effect
on the second rising edge of that domain's clock. Each of the eight
crossing buffers is cleared on both sides by a reset of either side, through
a handshake that runs on both clocks.

The board must follow this sequence at power-up:

1. Hold every reset pin low, with ``scan_en`` and ``test_mode`` low, until
   every clock runs.
2. Keep the resets low for at least 6 core cycles, 8 lane cycles and 7
   transmit cycles, with every clock running. These are the shortest pulses
   the testbench applies. Shorter pulses, and pulses with a clock stopped,
   are not verified.
3. Release the resets. The order is free, because each crossing buffer is
   cleared by a reset of either side. Every clock must keep running, since
   the handshake of a crossing buffer completes only on both of its clocks.
4. Send idle words and then frame markers on every lane. A lane takes its
   word boundary at the first marker after the first idle word or marker
   that it receives whole, and joins the live set with it: after idle words
   at the first marker, with markers alone at the second, whatever the
   bytes of the words next to them.

Any reset may later be pulsed alone during traffic. Its effect at the
ports is specified in ``doc/interface.rst``. Throttle and busy are low
while ``core_rst_n`` is low.

Test mode
---------

In test mode the reset synchronizers are bypassed, so every reset pin
drives its flops directly, and the clock gates are held open. The five
scan chains share lane pads with the functional signals.

.. list-table:: Scan chains
   :header-rows: 1

   * - chain
     - scan input
     - input driven against
     - contents, in shift order
     - scan output
     - output strobed against
   * - 0 to 3
     - ``in{i}_data[0]``
     - ``in{i}_clk``
     - lane flops of ``u_port{i}``, a lockup latch, its core flops
     - ``out{i}_data[0]``
     - ``core_clk``
   * - 4
     - ``in0_data[1]``
     - ``core_clk``
     - core flops of the top, a lockup latch, its transmit flops
     - ``out0_data[1]``
     - ``tx_clk``

The tester must follow this sequence:

1. Drive ``test_mode`` and ``scan_en`` high, and hold every reset pin
   high (released) for the whole shift.
2. Drive every clock pad (``core_clk``, ``in0_clk`` to ``in3_clk`` and
   ``tx_clk``) at 40 ns, with the rising edges of any two pads at most
   10 ns apart.
3. Drive each scan input at most 24 ns and at least 0.3 ns after the rising
   edge of the clock of its chain's first flop, given in the table above.
   Chain 4 starts on core flops of the top, so ``in0_data[1]`` is driven
   against ``core_clk`` and not against ``in0_clk``.
4. Strobe each scan output 16 ns after the rising edge of the clock in the
   table above. The other output pads launch on the falling edge of
   ``tx_clk`` and are strobed 16 ns after it. Throttle and busy are strobed
   16 ns after the rising edge of ``core_clk``.
5. After the test, drive ``scan_en`` and ``test_mode`` low and apply the
   power-up reset sequence, because the flops, the reset synchronizers
   among them, hold scan data.

No mode with ``test_mode`` high and ``scan_en`` low is constrained, so
capture cycles are not timed by sign-off.

The 10 ns bound between clock pads follows from the lockup latches. In
shift every scan input and output is timed against the clock of the flop
at that end of its chain, so the only scan paths from one clock to another
are the hops through the lockup latches. A lockup latch opens while its
clock is low, so its output changes half a period (20 ns) after the edge
that launched the data and holds until half a period after the next one.
The flop after it therefore has about 20 ns of setup margin, less the delay
of the hop, and about 20 ns of hold margin. Sign-off times the shift with
every clock on one edge. In the release run the tightest hop was the top's core to transmit
hop through ``scan_lockup_core``, with 16.607 ns of setup slack at the slow
corner, and the partition's hop had 18.908 ns of setup slack and 20.037 ns
of hold slack. A quarter of the shift period, 10 ns, leaves the tightest
hop 6.6 ns. ``make shift-offset-LEVEL`` times a level's sign-off run in
shift with each tester clock in turn 10 ns earlier and 10 ns later than the
others, and fails on any negative setup or hold slack.

.. list-table:: Shift mode at the pins, ``report.json`` of
   build/signoff/mauke_evb, release run
   :header-rows: 1

   * - figure
     - slow
     - typical
     - fast
   * - hold slack of the scan and lane inputs (ns)
     - 0.129 (``in3_data[6]``)
     - 0.122 (``in3_data[6]``)
     - 0.123 (``in3_data[6]``, hand-off report)
   * - setup slack of the outputs (ns)
     - 10.81 (``out2_data[0]``)
     - 15.85 (``out2_data[0]``)
     - 18.53 (``out2_data[0]``)

At the fast corner sign-off's worst hold path in shift lies inside the top,
at a handshake synchronizer of a transmit buffer, so its report has no pin
figure there. That figure is taken from the hand-off timing report of the
release run.

Power and IR drop
-----------------

Power is computed for the sustained workload of the testbench
(``+test=workload``) in functional mode at the typical corner. The static
IR drop is computed from that power with ideal supplies at the level's
supply pins: the partition's TopMetal1 straps and the chip's ``VDD`` and
``VSS`` pads. The drops of the two levels add, against 1.0% for the
partition, 2.0% for the top and 3% together.

.. list-table:: Power and IR drop, ``report.json`` of
   build/signoff/evb_port and build/signoff/mauke_evb, release run
   :header-rows: 1

   * - figure
     - partition
     - chip
   * - total power (mW)
     - 10.65
     - 153.40
   * - of which pads (mW)
     -
     - 92.40
   * - of which partitions (mW)
     -
     - 42.62 (4 x 10.65)
   * - of which clock network (mW)
     - 3.34
     - 7.30
   * - of which SRAMs (mW)
     - 1.18
     -
   * - leakage (mW)
     - 0.005
     - 0.004
   * - static drop ``VDD``
     - 0.204% (2.45 mV)
     - 0.306% (3.67 mV)
   * - static drop ``VSS``
     - 0.171% (2.05 mV)
     - 0.272% (3.27 mV)
   * - both levels added, ``VDD`` and ``VSS``
     -
     - 0.51% and 0.44%

The pads' own current is left out of the chip's drop, and ``IOVDD`` and
``IOVSS`` feed no core logic and are not analysed.

Models behind the figures
-------------------------

.. list-table::
   :header-rows: 1

   * - figures
     - rest on
   * - power and IR drop of both levels
     - the typical corner only, with activity from a simulation without
       cell delays, so glitch power is left out
   * - SRAM power in the partition
     - the kit's typical Liberty of ``RM_IHPSG13_1P_512x32_c2_bm_bist``,
       its table power and leakage, with no view inside the macro
   * - partition power in the chip
     - the partition's own run, once per copy, not the chip's activity
   * - chip timing through a partition
     - the partition's Liberty views, which fold the SRAM read paths and
       the partition's clock tree into arcs at its pins
   * - fast-corner timing of the SRAM paths
     - the SRAM's only fast view, at 1.32 V and -55 C, with the cells at
       -40 C
   * - minimum and maximum RC at every level
     - the kit's nominal extraction rules, with capacitance scaled by 0.88
       and 1.12

Timing exceptions
-----------------

Every exception below is written in the constraint file of its level and
mode, with its reason beside it. The table below counts the exception lines
of each file. Each maximum delay has a hold false path on the same paths
beside it, and the scan lockup pair of each level is written only when the
latch exists, which it does in the final netlist. The chip's shift file
has two more hold false paths, for chain 4's scan input.

.. list-table:: Exceptions per constraint file
   :header-rows: 1

   * - file
     - mode
     - ``set_max_delay``
     - ``set_false_path``
     - ``set_case_analysis``
   * - ``constraints/evb_port.func.sdc``
     - func
     - 5
     - 5
     - 2
   * - ``constraints/evb_port.shift.sdc``
     - shift
     - 3
     - 3
     - 3
   * - ``constraints/mauke_evb.func.sdc``
     - func
     - 5
     - 5
     - 2
   * - ``constraints/mauke_evb.shift.sdc``
     - shift
     - 3
     - 5
     - 3

Sign-off's exception check also counts the ``set_case_analysis`` lines, and
finds 21 at the partition and 23 at the chip, every one with a reason and
every one matching a path.

.. list-table:: Partition, ``constraints/evb_port.func.sdc`` and
   ``constraints/evb_port.shift.sdc``
   :header-rows: 1

   * - exception
     - modes
     - reason
   * - ``set_case_analysis`` 0 on ``scan_en`` and ``test_mode``
     - func
     - scan shift and the test bypasses are off in functional mode
   * - ``set_case_analysis`` 1 on ``scan_en`` and ``test_mode``
     - shift
     - every scan flop takes its scan input, the synchronizers are
       bypassed and the clock gates held open
   * - 4.0 ns maximum delay without clock latency, no hold, from
       ``core_rst_n`` and ``lane_rst_n``
     - func
     - assertion is asynchronous and release is synchronized in each
       domain, so the raw pin is bounded like a crossing, and it has no
       launching clock for a hold check
   * - ``set_case_analysis`` 1 on ``core_rst_n`` and ``lane_rst_n``
     - shift
     - the tester holds every reset pin high while it shifts, and with the
       synchronizers bypassed the pins would reach every flop through a tree
       that this mode never switches
   * - 4.0 ns maximum delay without clock latency, no hold, from the Gray
       pointer bits (``wr_gray_q``, ``rd_gray_q``) to the first
       synchronizer stages
     - func, shift
     - the bits of one pointer must change within one period of the
       capturing clock, and the synchronizer takes the metastable window
   * - the same bound from the reset handshake and alignment flags
       (``request_q``, ``acknowledge_q``, ``aligned_q``) to the first
       stages
     - func, shift
     - each flag is held for many cycles on both sides, so only its skew
       to the next edge matters
   * - the same bound from the elastic buffer words (``u_elastic`` ...
       ``mem_q``) to ``core_clk``
     - func, shift
     - a word is read through a mux that the synchronized write pointer
       selects, only after that pointer has passed the synchronizer
   * - the same bound from ``scan_lockup`` to ``core_clk``
     - func
     - the latch passes lane-side scan data to the first core flop, which
       ignores it while ``scan_en`` is low

.. list-table:: Chip, ``constraints/mauke_evb.func.sdc`` and
   ``constraints/mauke_evb.shift.sdc``
   :header-rows: 1

   * - exception
     - modes
     - reason
   * - ``set_case_analysis`` 0 on ``scan_en`` and ``test_mode``
     - func
     - scan shift is off, and the reset synchronizers and clock gates work
       normally
   * - ``set_case_analysis`` 1 on ``scan_en`` and ``test_mode``
     - shift
     - every scan flop takes its scan input, the synchronizers are
       bypassed, the clock gates held open and the scan pads shared with
       the lanes
   * - 4.0 ns maximum delay without clock latency, no hold, from
       ``core_rst_n``, ``tx_rst_n`` and ``in0_rst_n`` to ``in3_rst_n``
     - func
     - assertion is asynchronous and release is synchronized in each
       domain, so the raw pins get the crossing bound, and they have no
       launching clock for a hold check
   * - ``set_case_analysis`` 1 on every reset pin
     - shift
     - as for the partition
   * - 4.0 ns maximum delay without clock latency, no hold, from the
       transmit buffers' core-side Gray pointers and handshake flags to
       ``tx_clk``, and from their transmit-side ones to ``core_clk``
     - func, shift
     - each bit is bounded from its register to the first stage of its
       synchronizer, which keeps the bits of one pointer within a fraction
       of either period, and a first stage has no hold relation to the
       other clock
   * - the same bound from the transmit buffer words (``u_tx_buffer`` ...
       ``mem_q``) to ``tx_clk``
     - func, shift
     - a word is read through a mux that the synchronized write pointer
       qualifies, only after that pointer has passed the synchronizer
   * - the same bound from ``scan_lockup_core`` to ``tx_clk``
     - func
     - the latch passes core-side scan data to the first transmit flop,
       which ignores it while ``scan_en`` is low
   * - no hold from ``in0_clk`` through ``in0_data[1]`` to ``core_clk``
     - shift
     - the pad is chain 4's scan input, which the tester drives against
       ``core_clk``, and it keeps its ``in0_clk`` delays only for lane 0's
       receiver flop; setup stays timed as the bound of the crossing
   * - no hold from ``core_clk`` through ``in0_data[1]`` to ``in0_clk``
     - shift
     - lane 0's receiver flop behind ``u_port0/lane_data[1]`` takes its own
       scan input in shift; setup stays timed as the bound of the crossing
   * - +0.1 ns maximum output delay on ``in*_throttle`` and ``busy``
     - func
     - a budget, not a path exception, 1.8 ns tighter than specified (see
       Throttle and busy)

Both levels keep the crossing bounds in shift, because the clock pads may
rise up to a quarter period apart there, which leaves the synchronizers no
edge relation to rely on. The crossings inside the partitions have no
constraint at the chip, because the chip is timed with the partition's
Liberty views, in which no path inside the partition remains. They are
signed off with the partition.

Deep-buffer derivative
----------------------

The deep-buffer derivative is integrated like release 1.1's chip. Its
partition ``evb_port_deep`` holds four 1024-word banks
(``RM_IHPSG13_1P_1024x32_c2_bm_bist``) and is placed four times as
``u_port0`` to ``u_port3`` in its chip ``mauke_evb_deep``, in release 1.0's
arrangement and orientation. The chip keeps release 1.1's pads, pad sides,
pin names, clocks, modes and port budgets on a larger die. Its layout views
carry the derivative's module names (``evb_port_deep.lef``,
``evb_port_deep_slow.lib`` and the other corners, and the GDS of each
level), so neither level can be taken for release 1.0's.

.. list-table::
   :header-rows: 1

   * - item
     - derivative
   * - sources
     - ``build/deep/src``, made by ``make deep-source`` from release 1.0's
       ``rtl/`` and ``tb/`` with ``eco/status_read.patch`` and
       ``deep/rtl.patch``
   * - design files
     - ``designs/evb_port_deep.json``, ``designs/mauke_evb_deep.json``
   * - constraints
     - release 1.0's ``constraints/evb_port.*.sdc`` and
       ``constraints/mauke_evb.*.sdc``
   * - sign-off
     - ``signoff/evb_port_deep.toml``, ``signoff/mauke_evb_deep.toml``
   * - hand-off views
     - ``build/handoff/evb_port_deep``, ``build/handoff/mauke_evb_deep``

Measured figures in this section come from the derivative's sign-off runs
(``runs/evb_port_deep-layout.rst`` and ``runs/mauke_evb_deep-layout.rst``)
and from the hand-off views that ``make handoff-evb_port_deep
handoff-mauke_evb_deep`` built from them (``runs/deep-handoff.rst``). The
derivative has no release run from a clean checkout yet.

Hand-off views of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both targets are part of ``make handoff`` and build the same files as
release 1.0's, under the derivative's names: the GDS, netlist, SPEF per
corner and SDC per mode of each level, the partition's LEF and Liberty per
corner as the chip's sign-off run read them, ``evb_port_deep.pins.csv``,
``mauke_evb_deep.pads.csv``, the timing reports per mode and corner and the
runs' reports. The SDC files are release 1.0's constraints under the
derivative's level names. Every copied input must have a checksum that the
run's report lists, as for release 1.0.

The functional timing reports also time the throttle latency. The
partition's report lists its two stages, from the counts and from the
free-space register to the throttle register. The chip's report adds them
to its own three stages and the change at the pin, and fails when a stage
has no path or negative slack, when a register lies between
``u_port{i}`` and ``in{i}_throttle``, or when the fair-share term reaches
the pin later than ``HANDOFF_THROTTLE_CYCLES`` core cycles (6 by default)
after the bank write.

.. list-table:: Throttle latency, bank write to ``in{i}_throttle``,
   functional mode, hand-off timing reports of the derivative
   :header-rows: 1

   * - corner
     - latest change after the mean core clock edge (ns)
     - fair-share term, 4 edges (ns)
     - core cycles
   * - slow
     - 7.598 (``in2_throttle``)
     - 40.862
     - 4.91
   * - typical
     - 4.702 (``in2_throttle``)
     - 37.966
     - 4.57
   * - fast
     - 3.229 (``in2_throttle``)
     - 36.493
     - 4.39

The watermark, bank and descriptor terms take one edge, 15.914 ns to the
pin at the slow corner. The derivation and the stages are in
``runs/deep-handoff.rst``.

Partition outline and placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition is 1284.96 x 1285.20 um, and the die is 3720 um square with a
core of 2979.84 x 2978.64 um. The four copies stand at the north of the
core in orientation R0 with 60 um channels between them. The top's band
along the south edge of the core and its strip east of the partitions hold
the top's own logic.

.. list-table:: Partition placement in ``mauke_evb_deep`` (lower left
   corner)
   :header-rows: 1

   * - instance
     - lane
     - position
     - x (um)
     - y (um)
   * - ``u_port0``
     - 0
     - southwest
     - 390.24
     - 677.10
   * - ``u_port1``
     - 1
     - northwest
     - 390.24
     - 2022.30
   * - ``u_port2``
     - 2
     - northeast
     - 1735.20
     - 2022.30
   * - ``u_port3``
     - 3
     - southeast
     - 1735.20
     - 677.10

Partition pins
~~~~~~~~~~~~~~

The partition has 320 signal pins on the same two edges as release 1.0's.
Along each edge they follow the released order of
``flow/evb_port_deep/pin_order.txt``, with each bit that the derivative adds
to a bus next to that bus's former top bit, and ``throttle`` keeps its
place on the west edge above the lane pins. ``evb_port_deep.pins.csv`` of
the hand-off gives the edge, order, layer and place of every pin, and
follows the released order on both edges.

.. list-table:: Partition pins of ``evb_port_deep``
   :header-rows: 1

   * - edge
     - layer
     - pins
     - count
     - span along the edge (um)
   * - west, from south to north
     - Metal3
     - ``scan_in``, ``lane_ctrl``, ``lane_clk``, ``lane_rst_n``,
       ``lane_data[7:0]``, ``throttle``
     - 13
     - y = 942.06 to 1043.28
   * - south
     - Metal2 and Metal4
     - ``xbar_``, ``fs_``, ``dsk_``, ``cfg_``, ``core_clk``,
       ``core_rst_n``, ``scan_en``, ``scan_out``, ``test_mode``
     - 307 (261 on Metal2, 46 on Metal4)
     - x = 10.56 to 1135.68

Between partition and top, ``fs_held`` grows to 13 bits and ``fs_free`` to
15 bits, and the static settings ``cfg_wm_high`` and ``cfg_wm_low`` to 13
bits and ``cfg_q_head`` to 10 bits. Every other partition pin, and every
port budget, is ``evb_port``'s.

Abstract and supply of the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The LEF obstructs Metal1 over the whole outline, Metal2 to Metal5 where the
partition has shapes and TopMetal1 at its supply straps. Every partition
wire that overlaps a pin on the pin's own layer is written as a shape of
that pin, so a pin can have several rectangles (three or four on every
signal pin of the signed-off abstract). The top's router then treats the
partition's own wire inside a pin as the pin's net, where an obstruction
had left ``core_rst_n`` without a clean access. A router or checker that
reads only the first rectangle of a pin will miss part of it.

The supply pins are TopMetal1 straps of ``VDD`` and ``VSS``, 4 um wide and
running over nearly the whole height of the partition. The chip's macro
grid reaches them from its TopMetal2 straps, with vias wherever the two
cross. The SRAM array supply ``VDDARRAY!`` is joined to ``VDD`` inside the
partition. The straps run across the whole core at a pitch of 65.6 um, 19
of each supply, including the middle band that release 1.0 keeps free for
the top's TopMetal1 feedthrough, which lowers the partition's static IR drop
from 0.863% to 0.198% (runs/deep-closure.rst). The top's TopMetal1 wires
over a partition pass between the straps, which the LEF obstructs, so the
feedthrough cannot count on a free band. The number and places of the
straps are taken from the released LEF, not from this document.

Clocks of the partition
~~~~~~~~~~~~~~~~~~~~~~~

The partition's clock tree inside its ``core_clk`` and ``lane_clk`` pins is
folded into its Liberty views, so the chip sees it only as latency at those
pins. The slow view gives ``core_clk`` a clock tree path of 1.443 ns at a
sharp input edge, up to 1.938 ns at a 2.49 ns input transition, and
``lane_clk`` 0.903 to 1.382 ns.

Each bank's clock pin is driven by a buffer of its own from an earlier net
of the tree, so the bank clock leads the bank's read registers by 0.109 to
0.175 ns at the slow corner and 0.043 to 0.072 ns at the fast corner
(``finish.lead.rpt``, ``runs/evb_port_deep-layout.rst``). The lead gives
the read path from the bank into ``read_data_q`` its margin (+0.128 ns at
the slow corner after routing). It lies inside the partition and is already
in its timing views, so the top must not balance its tree against it.

.. list-table:: Clock insertion inside the partition from its clock pins,
   hand-off timing reports of ``evb_port_deep``
   :header-rows: 1

   * - sinks
     - count
     - slow (ns)
     - typical (ns)
     - fast (ns)
   * - ``core_clk``, registers
     - 2685
     - 1.609 to 1.746
     - 0.999 to 1.088
     - 0.649 to 0.720
   * - ``core_clk``, bank clock pins
     - 4
     - 1.509 to 1.525
     - 0.942 to 0.956
     - 0.619 to 0.632
   * - ``lane_clk``, registers
     - 717
     - 0.926 to 1.115
     - 0.577 to 0.693
     - 0.387 to 0.464

At the chip the tree reaches the partitions' ``core_clk`` pins 1.276 to
1.473 ns after the pad at the slow corner (hand-off timing report of
``mauke_evb_deep``). Over every core sink of the chip, the 16 bank clock
pins among them, the skew is 0.523 ns against 0.8 ns, and the bank clock
pins arrive 2.660 to 2.873 ns after the pad (``make checks-deep``).

Registers and reset
~~~~~~~~~~~~~~~~~~~

The fields that hold a word count or a free-space figure are one bit wider,
at the same addresses, and keep their place at the low end of the
configuration word. A write of release 1.0's value therefore sets the same
value, and a status word still carries it in its low 16 bits. The legal
ranges are in ``doc/interface.rst`` (Deep-buffer derivative).

.. list-table:: Register fields that grow
   :header-rows: 1

   * - address
     - field
     - release 1.0: bits, reset
     - derivative: bits, reset
   * - ``0x03``
     - ``wm_high``
     - 12, 1024
     - 13, 2048
   * - ``0x04``
     - ``wm_low``
     - 12, 768
     - 13, 1536
   * - ``0x06``
     - ``q_head``
     - 9, 99
     - 10, 99
   * - ``0x07``
     - ``busy_on``
     - 14, 1024
     - 15, 2048
   * - ``0x08``
     - ``busy_off``
     - 14, 2048
     - 15, 4096

The reset value of ``d_low`` is 3, against 7 in release 1.0, which covers
fragments of 18 words or more. A system that sends shorter fragments must
write ``d_low`` to ``ceil(35 / L_min) + 1`` for its shortest fragment after
every core reset, 7 for fragments of 6 words as in release 1.0's reset
value. Until it does, a burst of short fragments into one queue while the
front end is stopping can exhaust the descriptors, and the heads that find
none are discarded and counted.

A partition's read word ``xbar_data`` holds its value while its
``xbar_valid`` is low, which the derivative's top asserts.

Release 1.3 of the derivative
-----------------------------

Release 1.3 gave both derivative levels spare cells and the chip
``busy_tx``. From release 1.4 ``busy_tx`` is part of the derivative chip's
own layout, so ``make handoff`` builds the derivative's partition and chip
(``handoff-evb_port_deep``, ``handoff-mauke_evb_deep``), both with their
spare groups.

Spare groups
~~~~~~~~~~~~

A spare group is a fixed block of three rows, 34.56 um wide and 11.34 um
tall, named ``spare_<group>_<n>``. It holds two ``sg13g2_sdfrbpq_1``, two
each of ``sg13g2_nand2_1``, ``sg13g2_nor2_1`` and ``sg13g2_inv_2``, one
each of ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_mux2_1``,
``sg13g2_xor2_1``, ``sg13g2_and2_1``, ``sg13g2_or2_1`` and
``sg13g2_buf_4``, four ``sg13g2_antennanp`` (twelve in
``spare_register_file``) and four ``sg13g2_tielo``. Every logic input is
tied low, and no gate output drives a net. The flops are on the core clock
tree, the synchronized core reset and the core scan chain, so their Q
drives the next flop's scan input.

.. list-table:: Spare groups of release 1.3
   :header-rows: 1

   * - level
     - groups
     - places
   * - ``mauke_evb_deep``
     - ``register_file``, ``free_space``, ``output0`` to ``output3``,
       ``crossbar``, ``clock_reset``, ``deskew_release``
     - beside the top unit of that name as placed
   * - ``mauke_evb_deep``
     - ``band0`` to ``band6``, ``strip0`` to ``strip5``
     - along the middle of the south band and up the middle of the east
       strip, at most 480 um apart
   * - ``evb_port_deep``
     - ``grid_<column>_<row>``, 15 groups
     - on a 300 um grid over the core, moved off the banks and their
       keep-outs

A later change uses a spare by taking its inputs off the tie net and
joining them and its output to its own nets; ``flow/lib/eco.tcl`` does this
for gates by name, picking the free spare nearest to where the gate is
needed. A spare flop keeps its clock, reset, scan enable and scan chain,
and only its D input and Q fanout change. A net that a partition pin drives
gets a free spare diode beside each gate that it reaches. Every logic cell
lies within 300 um of a group (267 um in the chip top and 275 um in the
partition, at most).

The change of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~

The change adds register ``busy_tx`` and status flag 13 (see
``doc/interface.rst``). The stage ``flow/mauke_evb_deep/eco.tcl`` starts
from the base's routed and filled database, once the rebuilt base has met
the checksums in ``eco/busy_tx-base.sha256``, and builds the function from
40 spare gates, the spare flop ``spare_register_file_1`` (``busy_tx``) and
10 spare diodes. It rewires the D inputs of ``u_register_file``'s status word
bits 0 and 13 and of ``u_free_space``'s busy register, reroutes the 104
touched nets incrementally and renews the metal fill on the 20 um tiles that
they cross. No cell is added, removed, moved or resized, and the base layers
of both GDS files are equal (``make base-layers``). The change's region is
shown in ``doc/figures/mauke_evb_deep_busy_tx_region.png``.

An integrator sees the same pins, pin order, outline, pads and timing views
of the partition as in the base. The chip's netlist, SPEF, GDS and timing
reports are the changed chip's, from its own sign-off run.
