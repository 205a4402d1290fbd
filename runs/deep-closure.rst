Derivative closure: correlation, placement timing and partition IR drop
=======================================================================

The derivative's two levels were signed off at ``f33125d`` with a repair
stage that repaired the routed chip to 0.35 ns of setup margin, a placed
chip that read -3.94 ns at ``in3_throttle`` and a partition static IR drop
of 0.863%. Each of these was traced to its cause on the layouts and
sign-off runs of that commit. The figures after the fixes come from the
layouts built at four threads on the commits named below and from sign-off
runs of slack, electrical, clocks and IR on them. The whole sign-off runs of
the release are in ``release-1.2.rst``.

Sign-off correlation
--------------------

Sign-off extracts each layout once and writes one SPEF per corner with the
capacitance unit scaled: 1.12 pF at the slow corner, 1 pF at the typical
and 0.88 pF at the fast one (``*C_UNIT`` of the SPEF files in
``parasitics/``). The layout stages timed their routed wires on the
router's own extraction at nominal capacitance and estimated placed wires
with the platform's nominal layer values. The router's extraction gives
the same total capacitance as sign-off's within a few percent (median net
0.97, 95% of nets within 0.90 to 1.01), so the scale was the difference.

``scripts/correlation.tcl`` (``make correlation-mauke_evb_deep``) reads the
layout that a sign-off run timed, extracts it as the layout stages do,
loads only the slow corner and the main mode as sign-off does, and writes
the layout's slack at every late endpoint that sign-off lists beside
sign-off's own. ``scripts/correlation_table.py`` prints the 20 worst of
each and fails when the layout reads sign-off's 20 worst endpoints more
optimistically than the repair margin. It fails on the layout and sign-off
run of ``f33125d``:

.. code-block:: text

   endpoint                                      sign-off   layout    diff
   g_output[1].u_path.skid_q[0][6]$_DFFE_PP_/D      0.276    0.796  +0.520
   u_register_file.status_word_q[3]$_DFFE_PN0P_/D   0.306    0.781  +0.475
   u_register_file.status_word_q[9]$_DFFE_PN0P_/D   0.463    0.931  +0.468
   g_output[1].u_path.skid_q[0][8]$_DFFE_PP_/D      0.512    1.024  +0.512
   in2_throttle                                     0.636    0.539  -0.098
   u_port1/cfg_q_head[1]                            0.719    1.134  +0.416
   layout minus sign-off over 341 endpoints below 2 ns: mean +0.240,
   most optimistic +0.842, most pessimistic -0.110 ns
   FAIL correlation: the layout reads sign-off's 20 worst endpoints at most
   +0.520 ns optimistic (margin 0.100 ns)

The same layout timed in the layout tool on sign-off's own slow SPEF read
every register endpoint within 3 ps of sign-off (0.274 against 0.276 ns at
the skid register above), so the timer and the constraints agree and the
whole difference is the wire capacitance.

The derivative's setup files now set ``wire_cap_scale`` to sign-off's
factors, and ``flow/lib/parasitics.tcl`` applies them. Before routing, the
platform's layer and wire capacitances are scaled per corner. On routed
wires the extraction is written as a SPEF, scaled per corner and read into
every scene of that corner, and the constraints are read after it and the
parasitics once more, as sign-off does. The partition's timing views are
written from the same scaled extraction of their own corner. Release 1.0's
levels set no factor and time as before.

On the derivative chip rebuilt this way (layout at four threads from commit
``ab3ad81``) the table passes:

.. code-block:: text

   endpoint                                      sign-off   layout    diff
   g_output[2].u_path.skid_q[0][6]$_DFFE_PP_/D      0.161    0.131  -0.030
   g_output[1].u_path.skid_q[0][0]$_DFFE_PP_/D      0.374    0.374  -0.000
   g_output[2].u_path.skid_q[0][5]$_DFFE_PP_/D      0.408    0.410  +0.002
   g_output[3].u_path.skid_q[0][27]$_DFFE_PP_/D     0.598    0.646  +0.049
   busy                                             0.604    0.247  -0.358
   in1_throttle                                     0.684    0.135  -0.549
   layout minus sign-off over 419 endpoints below 2 ns: mean -0.030,
   most optimistic +0.133, most pessimistic -0.668 ns
   PASS correlation: the layout reads sign-off's 20 worst endpoints at most
   +0.049 ns optimistic (margin 0.100 ns)

The layout reads register endpoints within 0.05 ns of sign-off either way.
The repair stage's margin covers that and the repaired nets, which are
timed on global routes until they are routed again: on this chip the worst
setup moved from +0.153 ns after the repair to +0.131 ns once they were
routed. The margin is therefore 0.10 ns, down from 0.35. Two groups of
endpoints stay apart, both pessimistic in the layout and so left as they
are. The pad nets of the ports read 2.05 pF in the layout tool against
0.23 pF in sign-off (``in3_ctrl``), which makes the lane inputs 3.4 to
3.5 ns and the throttle and ``busy`` outputs 0.36 to 0.67 ns more
pessimistic than sign-off. A few ``length_q`` endpoints of the output
paths with more than 1.3 ns of slack read up to 0.57 ns better in the
layout, which was not traced further.

The skid path
-------------

The path that failed sign-off at ``bc02486`` (-0.144 ns) and was the worst
at ``f33125d`` (+0.276 ns) runs from an output's source select register
``source_q`` through its fan-out buffers to the first AND-OR of the read
word mux, and from there across the die to the skid register beside the
output's transmit buffer. The read word registers ``data_q`` of a source
stand at that source partition's pins, and the first mux stage, which takes
two sources, stands beside them. In output 1 at ``f33125d`` the select
register was at x = 2324 um, the mux at x = 1353 um and the skid register
at x = 3233 um, so the select crossed 1 mm west and the mux result 1.9 mm
east. Repair sized these cells against nominal wire capacitance and
without a limit on wire length, which left an ``a22oi_1`` and a ``buf_1``
driving 121 and 339 fF (134 and 382 fF at sign-off's slow corner).

Two settings of the derivative chip's flow address this. Every stage now
sees sign-off's slow wire capacitance, and the placement's repair leaves no
wire longer than 1 mm unbuffered (``place_max_wire_length``). On the
rebuilt chip the same structure is the worst path at +0.161 ns at sign-off
without the 0.35 ns margin, and the select chain and the mux still drive
180 fF behind a ``buf_1``. The placement of the mux cells themselves was
not changed. Channels open to repair's repeaters at placement were tried:
every clock met at placement, but with 792 repeaters in the channels the
vertical channel between ``u_port0`` and ``u_port3`` overflowed at global
route (561 nets over 306 tracks), so the channels stay closed, as in
release 1.0.

Chip timing before the clock tree
---------------------------------

The reading of ``f33125d`` that the placed chip counts the partition's
internal clock latency as skew was wrong. With ideal clocks the timer
starts a partition's clock at minus the view's clock tree latency
(``clock network delay (ideal) -1.380`` at ``u_port3/core_clk``, the slow
view's ``max_clock_tree_path`` at zero slew), so the partition's registers
are already timed level with the top's. A lead of the view's 1.438 ns set on
the partition clock pins counted it twice and took the throttle path from
-2.73 to -1.29 ns, so it was not kept.

The placed chip missed for two other reasons. The forwarded clocks'
delay lines and pads lie in their clock networks, which are ideal before the
tree, so the output lanes read -5.0 ns. The derivative's placement stage now
sets the forwarded clocks' latency to the delay line's 2.3 ns and the pad's
4.24 ns less the 0.6 ns by which the tree reaches the falling-edge output
registers after the delay line's input (8.30 ns against 2.35 ns on the
routed chip), and the sign-off constraints hold none of it. The other paths
were long nets through the channels, where placement allows no cell.

.. list-table:: placed chip, slow corner, worst setup per group (``reports/place.summary``)
   :header-rows: 1

   * - group
     - ``f33125d``
     - with the model and the wire limit
   * - ``core_clk``
     - -3.942 (``in3_throttle``)
     - -2.025 (``in3_throttle``)
   * - ``in0_clk`` to ``in3_clk``
     - +3.258, +3.158, +2.574, +0.700
     - +3.314, +3.220, +2.581, +0.674
   * - ``tx_clk``
     - +2.859
     - +2.683
   * - ``out0_clk`` to ``out3_clk``
     - -5.084, -4.972, -5.003, -5.005
     - +0.521, +0.629, +0.726, +0.806

Every path but one is within 5% of the 8.316 ns period (0.42 ns). The next
worst is ``u_port2/dsk_aligned`` to ``u_deskew_release.blank_q[0]`` at
-0.040 ns. ``in3_throttle`` misses by 2.03 ns because lane 3's throttle pad
is at the north end of the vertical channel and its net from ``u_port3``
runs up the channel, where no repeater may stand until the tree stage lifts
the keep-outs. After the tree every core path meets, the worst at
+0.366 ns.

Partition IR drop
-----------------

The drop map of the sign-off run at ``f33125d`` put the worst static drop,
10.4 mV (0.863%), at (691.7, 373.7) um in the channel between the bank
columns, with 7.7 to 10.4 mV over the whole channel and at most 4.2 mV
elsewhere. The partition's 14 VDD and 14 VSS pins are its TopMetal1 straps,
and none of them lay over x = 439 to 878 um, because release 1.0's grid
keeps a 400 um band in the middle of the partition free of straps for the
chip's TopMetal1 wires. In release 1.0 that band covered the narrow middle
channel, whose logic drew little. In the derivative it covers the channel
between the four 1024-word banks, which holds the queue and read logic, and
that area was fed over the 2.2 um Metal5 straps alone, about 220 um from the
nearest TopMetal1 strap. The banks' own current enters through their
macro grid below TopMetal1 and was not the cause.

The derivative's grid now runs the TopMetal1 straps across the whole core
at the same pitch, 19 pairs. The chip at ``f33125d`` routed 32 TopMetal1
wires across each southern partition, and they pass between the straps. The
floorplan check's band item became a gap item: no gap between two straps of
one supply, or between the core edge and the first strap, may exceed the
65.6 um pitch. The band layout of ``f33125d`` fails it at 443.4 um and the
committed bad case at 892.3 um.

.. list-table:: static IR drop of the partition, VDD (sign-off ``ir``)
   :header-rows: 1

   * - layout
     - worst drop
     - where
   * - ``f33125d``, strap-free band
     - 0.863% (10.4 mV)
     - (691.7, 373.7) um, channel between the banks
   * - straps across the core
     - 0.198% (2.38 mV)
     - (8.6, 933.8) um, lane logic at the west edge
   * - release 1.0
     - 0.204%
     -

.. figure:: ../doc/figures/evb_port_deep_ir_drop.png

   VDD drop of the partition before (left) and after (right), on one colour
   scale from 0 to 10.4 mV, drawn by ``scripts/ir_map.py`` from the two
   runs' ``ir/VDD.voltage.csv``.

Not run
-------

Hold was not correlated endpoint by endpoint. Sign-off's smallest hold
margins on the rebuilt chip are +0.063 ns inside a transmit buffer at the
fast corner and +0.075 ns at lane 3's inputs in scan shift at the slow
corner. A fence for the read word muxes of each output was not tried.
