Integration
===========

The input port partition ``evb_port`` is hardened once and placed four times
in ``mauke_evb`` as ``u_port0`` (southwest), ``u_port1`` (northwest),
``u_port2`` (northeast) and ``u_port3`` (southeast), all in orientation R0.
It is 1180.32 x 1028.16 um *(estimate, see the floorplan in
doc/specification.rst)* and holds four SRAMs
``RM_IHPSG13_1P_512x32_c2_bm_bist``. Its pins, their widths and their
protocol are listed in ``doc/interface.rst``.

Pins
----

Every partition output comes from a register, and every input other than
the clocks, the resets, scan and the static ``cfg_`` settings goes straight
into a register. Each path across the boundary is therefore a
register-to-register path with only the top's wire and buffers between the
two levels.

.. list-table::
   :header-rows: 1

   * - group
     - pins
     - edge
     - layer
   * - lane
     - ``lane_clk``, ``lane_rst_n``, ``lane_data[7:0]``, ``lane_ctrl``,
       ``throttle``
     - west, near the northwest corner
     - Metal3
   * - crossbar
     - ``xbar_ready``, ``xbar_len``, ``xbar_pop``, ``xbar_valid``,
       ``xbar_data``, grouped by destination
     - south
     - Metal4
   * - free space, deskew, configuration
     - ``fs_``, ``dsk_``, ``cfg_``
     - south
     - Metal4
   * - clock, reset and test
     - ``core_clk``, ``core_rst_n``, ``scan_en``, ``scan_in``, ``scan_out``,
       ``test_mode``
     - south, ``core_clk`` near the middle
     - Metal4

There are 315 signal pins: 13 on the west edge and 302 on the south edge.
The abstract gives their exact places, and the pin order file lists them.
For ``u_port2`` and ``u_port3`` the west edge faces the vertical channel,
where lanes 2 and 3 enter from the north pads.

Connections in the top
----------------------

.. list-table::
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
     - the raw ``core_rst_n`` pad. Each partition synchronizes the release
       itself, so the partitions and the top may leave reset one core cycle
       apart. Nothing depends on this, because every lane starts outside the
       live set.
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
     - ``in{i}_data[0]`` and ``out{i}_data[0]`` in test mode

The static ``cfg_`` settings are timed as ordinary single-cycle core paths.
They are called static only because the partition does not register them
at its pins.

Clocks and timing
-----------------

The partition's core tree starts at its ``core_clk`` pin and has about
2.5 ns of insertion, SRAM clock pins included *(estimate)*. The top
balances its own core sinks to the partition sinks. Its latency from the pad
to each partition pin is about 3.0 ns, so that the pad, the top and the
partition stay within the 6.0 ns insertion target, and it is matched within
0.2 ns over the four pins. The lane clock enters at ``lane_clk``, and its
3.5 ns insertion is counted from the chip pin, the top's route included.

The top is timed with the partition's Liberty, which leaves out the paths
inside the partition. A flat timing script reads the final netlists of both
levels, links the top, and reads each level's SPEF per corner, the
partition's once for every instance. It checks the chip-wide core skew and
the paths across the boundary.

The elastic buffers' Gray buses lie inside the partition, and both of their
clocks enter it through pins, so their 4.0 ns bound and 1.0 ns spread are
checked at the partition level. The top's latency to the two clock pins
moves every bit of a bus alike and does not change the spread.

Abstract
--------

The LEF is written from the placed partition until the routed one is
released, and its pins and outline are taken as estimates until then. It
obstructs Metal1 to Metal5 over the whole partition. On TopMetal1 it shows only the supply
straps, as ``VDD`` and ``VSS`` pins. Every other TopMetal1 track over the
partition is free for the top's feedthrough wires, about 292 tracks across
its width.

The abstract carries no antenna areas. The top therefore places an
``sg13g2_antennanp`` beside each partition input and beside each gate that
a partition output drives, before its global route.

Coupling between the top's TopMetal1 wires and the partition's Metal5
stripes is extracted at neither level. It is not checked.

Supply
------

The partition has one supply, ``VDD`` and ``VSS``. Its supply pins are
TopMetal1 straps 2.2 um wide over the full height of the partition, VDD and
VSS each at a pitch of 75.6 um, 31 in all. The SRAM array supply
``VDDARRAY!`` is joined to ``VDD`` inside the partition. The top's TopMetal2
grid runs horizontally across the straps and joins them by TopMetal2 to
TopMetal1 vias at every crossing.

The partition's static drop from its straps to its cells is limited to
1.0%, and the top's from the pads to the straps and its own cells to 2.0%.

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - corners or modes
     - notes
   * - GDS
     -
     - merged with the kit's cell and SRAM layouts
   * - LEF
     -
     - abstract as above
   * - Liberty
     - slow (1.08 V, 125 C, maximum RC), fast (1.32 V, -40 C, minimum RC)
     - one corner loaded per session, written from an SDC without driving
       cells
   * - netlist
     -
     - final Verilog with scan chains stitched
   * - SPEF
     - slow, fast
     - from the routed partition
   * - SDC
     - ``func``, ``shift``
     - the partition's constraints by mode
   * - pin order
     -
     - pin names, edges, layers and places
   * - timing reports
     - every mode and corner
     - from sign-off of the partition

The fast corner uses the SRAM's only fast view, at 1.32 V and -55 C, with
the standard cells at -40 C. The Makefile builds the LEF and the Liberty
views from a clean checkout (``make place-mauke_evb`` makes them first).
GDS, SPEF, the pin order file and the final netlist follow the routed
partition and are not built yet.
