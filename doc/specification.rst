Specification
=============

Mauke-EVB is the event-building switch of a detector readout concentrator
chip in IHP SG13G2. Four front ends send event fragments over
source-synchronous byte lanes. The switch stores each fragment in a queue for
its destination and sends it on one of four output lanes to the DAQ board.
The fragments of one event carry one destination, so the switch gathers an
event from all four sources on one output.

The chip is built in two levels. The input port partition ``evb_port`` is
hardened once and placed four times as ``u_port0`` to ``u_port3``. The top
``mauke_evb`` holds the pad ring, the crossbar, the transmit buffers, the
free-space sum and the registers. Ports, word formats, registers, the
admission and throttle rules and the ordering rules are specified in
``doc/interface.rst`` and are not repeated here.

Figures marked *(estimate)* rest on the planned cell count or on a kit
figure at one operating point. The results of synthesis and placement
replace them.

Data flow
---------

A lane carries one byte and one control flag on each rising edge of its
80.16 MHz forwarded clock, so a lane at full rate delivers one word every
four lane cycles, which is 49.9 ns or six core cycles.

.. list-table::
   :header-rows: 1

   * - step
     - unit
     - clock
     - contents
   * - 1
     - lane receiver
     - lane
     - byte capture in the pad-side registers, word assembly, code check,
       word alignment
   * - 2
     - elastic buffer
     - lane to core
     - 16 entries of 32 data bits and a 3-bit type, Gray-coded 5-bit
       pointers
   * - 3
     - deskew buffer
     - core
     - 16 entries, released on the frame marker with the other live lanes
   * - 4
     - header parser
     - core
     - destination, class and length from the head word
   * - 5
     - admission
     - core
     - dynamic threshold per queue, descriptor and bank room, throttle
   * - 6
     - queue banks
     - core
     - four 512 x 32 single-port SRAMs, one queue per destination, ``N_DESC``
       descriptors per queue
   * - 7
     - crossbar
     - core
     - 4 x 4, a deficit round-robin arbiter per output, one word per output
       per cycle
   * - 8
     - transmit buffer
     - core to transmit
     - 8 entries of 32 data bits and a 2-bit type, Gray-coded 4-bit
       pointers
   * - 9
     - output serializer
     - transmit
     - one byte and flag per transmit cycle, forwarded clock

Steps 1 to 6 are in the partition and steps 7 to 9 in the top. The elastic
buffer entry type is one of head, body, tail, configuration, marker, code
error and overflow. Idle words are not written. The transmit buffer entry
type is one of head, body, tail and status.

Each partition reports whether its lane is aligned and whether a frame
marker waits at the head of its deskew buffer. The top decides the common
release and the live set, and returns a release or drop pulse to each
partition. Configuration words leave every partition, and the top decodes
only those of ``u_port0``.

The words of a fragment are stored contiguously in their bank. The
descriptor holds the start address, the length and the class, so the SRAM
holds data alone and the top rebuilds the word types from the length. A
queue offers a fragment to the crossbar only once its tail is stored, so a
front end that stops in mid-fragment never leaves a grant waiting. Each bank
has one port, and a write wins over a read in the same cycle. Admission
writes one word in six cycles on average for the whole partition, and never
two within four cycles, because the elastic buffer's phase can bring two
words closer than six. The reads of a bank therefore keep at least three
cycles in four. The transmit buffer drains one
word every four transmit cycles, the same rate as a lane.

Admission follows the dynamic threshold policy of the reference document
on buffer-threshold admission in on-chip routers (section 2.2), with the
class-dependent fraction of its section 3.2 reduced to two classes. The
shared buffer is all 16 banks, B = 8192 words. The threshold of a queue is
the free space ``F`` shifted right by ``k_norm`` or ``k_mon``, a
power-of-two fraction.

Parameters
----------

The parameters are in the package ``evb_pkg``. Nothing in the RTL may
assume a particular descriptor count.

.. list-table::
   :header-rows: 1

   * - name
     - value
     - origin
   * - ``N_DESC``
     - 16
     - descriptors per queue, 4 to 16 accepted, set at the first synthesis
       (see Sizing)
   * - ``L_MAX``
     - 64 words
     - longest fragment, 7-bit length field
   * - bank depth
     - 512 words
     - SRAM ``RM_IHPSG13_1P_512x32_c2_bm_bist``
   * - ``B``
     - 8192 words
     - 16 banks
   * - ``H``
     - 35 words
     - throttle headroom, derived below
   * - ``L_min``
     - 6 words
     - shortest fragment covered by the no-loss guarantee at the reset value
       of ``d_low``; 3 words with ``d_low`` written to 13
   * - ``D_LOW_RESET``
     - 7
     - reset value of ``d_low``, ``ceil(H / L_min) + 1``
   * - core period
     - 8.316 ns
     - 120.24 MHz, three times the 40.08 MHz bunch clock
   * - lane and transmit period
     - 12.475 ns
     - 80.16 MHz

Throttle headroom
-----------------

The headroom ``H`` is the number of words of one source that can still
reach its queues after the bank write that raises a throttle term. It has
two parts.

The first part is what the lane sends after that write. The pin rises at
most 43.3 ns after the write (see Throttle latency), and the front end
stops at most 1 us after the pin rises. At one word per 49.9 ns this is

   (1000 + 43.3) / 49.9 = 20.9, so 21 words.

The second part is what the elastic and deskew buffers already hold. A live
lane holds a marker at the head of its deskew buffer for at most the
84-cycle window before it is released or leaves the live set, and a lane
sends 84 / 6 = 14 words in that time. The words in the elastic buffer and
in the core pipeline up to the bank write were sent within the same window,
so the two buffers together hold at most 14 words that are not yet
written. Hence

   H = 21 + 14 = 35 words.

The admission check ``512 - q(i,d) >= L`` needs room for a whole fragment
at its head. The bank term must therefore rise early enough that a head of
``L_MAX`` words arriving as the last of the ``H`` words still finds room,
which gives

   ``q_head`` >= ``H`` + ``L_MAX`` = 35 + 64 = 99.

The descriptor term rises when fewer than ``d_low`` descriptors are free,
so ``d_low - 1`` are still free at the rise. The ``H`` words that follow
hold at most ``ceil(H / L_min)`` heads, so

   ``d_low`` >= ``ceil(H / L_min)`` + 1.

``d_low`` must also stay at or below ``N_DESC - 1``, because a queue whose
only fragment is open has exactly ``N_DESC - 1`` free descriptors and must
not raise the throttle (see Legal register settings). Both conditions hold
only when ``ceil(H / L_min) <= N_DESC - 2``, which gives the shortest
covered fragment for each descriptor count. The drain of the queue during
the headroom is left out, which makes the figures safe.

.. list-table:: Shortest covered fragment, H = 35
   :header-rows: 1

   * - ``N_DESC``
     - ``L_min`` = ceil(35 / (``N_DESC`` - 2))
     - ``d_low`` range
   * - 4
     - 18
     - 3
   * - 8
     - 6
     - 7
   * - 12
     - 4
     - 10 to 11
   * - 16
     - 3
     - 13 to 15

With ``N_DESC`` = 16 the guarantee can cover fragments of 3 to 64 words,
with ``d_low`` at 13. A queue is then throttled from its fourth fragment on,
which stopped the front ends about 15% of the time in the sustained workload
and held the output rate to 81 to 84%. The reset value of ``d_low`` is
therefore 7, which covers fragments of 6 to 64 words and throttles a queue
from its tenth fragment on. A system that sends shorter fragments writes
``d_low`` to ``ceil(35 / L_min) + 1`` for its own shortest fragment. Shorter fragments are still carried, but a burst of
them into one queue while the front end is stopping can exhaust the
descriptors, and the heads that find no descriptor are discarded and
counted. The sustained workload contains fragments of ``L_min`` and of
``L_MAX`` words, including bursts of ``L_min`` fragments into one queue.

Throttle latency
----------------

The throttle pin must rise at most six core cycles after the bank write
that crosses a watermark. The occupancy counter counts a write on the
write's own edge, and no register is placed between the throttle register
and the pad.

.. list-table::
   :header-rows: 1

   * - edge
     - watermark, bank, descriptor and threshold terms
     - fair-share term
   * - 0
     - bank write and occupancy counter
     - bank write, occupancy counter and ``fs_held``
   * - 1
     - throttle register
     - top capture register
   * - 2
     -
     - top ``F`` register
   * - 3
     -
     - partition ``fs_free`` register
   * - 4
     -
     - throttle register
   * - pin
     - 8.316 + 10 = 18.3 ns
     - 4 x 8.316 + 10 = 43.3 ns

The limit is 6 x 8.316 = 49.9 ns, which leaves 6.6 ns on the fair-share
path. A fifth edge on that path would put the pin at 51.6 ns and miss it.
Note that the ``F`` seen in the partition's compare lags the bank writes by
three edges. The threshold term takes the same four edges when
it is crossed by a fall of ``F`` that the writes of other sources cause.

Legal register settings
-----------------------

A front end that is stopped in mid-fragment can only be let go when the
throttle falls while that fragment is still open. The legal ranges in
``doc/interface.rst`` guarantee that one open fragment per source, of at
most ``L_MAX`` words, with nothing else stored, raises no term. In that
state ``h(i) <= 64``, ``q(i,d) <= 64`` for one queue, and
``F >= 8192 - 4 x 64 = 7936``.

.. list-table::
   :header-rows: 1

   * - term
     - condition with one open fragment
     - setting that keeps it clear
   * - watermark and lowering
     - 64 < ``wm_low`` < ``wm_high``
     - ``wm_low`` above ``L_MAX``
   * - descriptors
     - ``N_DESC - 1`` free >= ``d_low``
     - ``d_low`` <= ``N_DESC - 1``
   * - bank
     - 64 < 512 - ``q_head``
     - ``q_head`` <= 447
   * - threshold
     - 64 + ``q_head`` < 7936 >> ``k_mon``
     - ``q_head`` <= 183 at ``k_mon`` = 5, <= 431 at ``k_mon`` = 4
   * - fair share
     - 64 <= 7936 >> ``k_fair``
     - ``k_fair`` <= 6 (7936 >> 6 = 124)

The bank and threshold rows bound ``q_head`` from above as well, which the
register's 9 bits alone do not do. Software must keep ``q_head`` within
both bounds. The reset values (``q_head`` 99, ``k_mon`` 3) are inside them.

Raising wins over lowering in one cycle, and every term counts the words of
the open fragment. A fragment that would otherwise hold the throttle is
therefore never partly excluded from one comparison and counted in another,
and one priority can neither lose a fragment nor hang a source. The
threshold term uses ``k_mon`` for every queue because the class of the next
head is not known, and ``k_mon`` gives the smaller threshold.

Buffer depths
-------------

The markers of one frame arrive up to 12 words apart, and the release
window is 14 words (84 core cycles), which leaves two words for the
difference in synchronizer latency between lanes and for the marker report
through the top. A live lane whose marker opens the window receives at most
14 words behind its marker before the window ends.
With the marker that makes 15 entries, and the sixteenth covers the release
pulse, which reaches the partition a few cycles after the window ends. The
deskew buffer of a live lane therefore never fills, and after the window a
lane is either released or discards, so it never stalls its elastic buffer.

In normal operation the core reads each elastic buffer entry within five
core cycles of its write (three synchronizer stages, the read and a
margin), inside the six-cycle word interval, so the elastic buffer holds
one word. Its sixteen entries give 15 words (90 core cycles) of slack,
which covers one full window if the deskew buffer stops accepting. The
buffers never fill with a top that releases or drops every waiting marker
within the window. An overflow is counted with the code errors, and the
fragments in flight on that lane are then not defined.

The crossbar fills a transmit buffer at up to one word per core cycle and
the serializer empties it at one word per six. The crossbar pops a word
only while the buffer has room for it and for every word popped and not yet
returned. Eight entries cover the round trip from a word leaving the buffer
to the next word arriving, about three cycles through the read-pointer
synchronizer and up to five from pop to data, so an output with a queued
fragment never runs dry.
Between its queues and its pins an output holds at most 12 words that have
left a queue: two popped or waiting in the crossbar's two skid entries,
eight in the transmit buffer, one in the buffer's read register and one in
the serializer.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - insertion
     - skew
   * - ``core_clk``
     - pad at the southwest corner
     - 8.316 ns
     - 6.0 ns from the pad
     - 0.8 ns over every core sink of both levels, SRAM clock pins included
   * - ``in0_clk`` to ``in3_clk``
     - pad with each input lane (``lane_clk`` in the partition)
     - 12.475 ns
     - 3.5 ns
     - 0.5 ns per lane
   * - ``tx_clk``
     - pad near the southeast corner
     - 12.475 ns
     - 3.5 ns
     - 0.5 ns
   * - ``out0_clk`` to ``out3_clk``
     - generated from ``tx_clk`` at each output clock pad
     - 12.475 ns
     -
     -

The lane and transmit clocks share the bunch clock's source but drift in
phase, so they are asynchronous to the core and to each other. The only
crossings are the four elastic buffers, the four transmit buffers and the
resets. Setup uncertainty is 0.25 ns on ``core_clk`` and 0.375 ns on the
lane and transmit clocks, and hold uncertainty is 0.05 ns.

Core clock tree
~~~~~~~~~~~~~~~

The core tree reaches the far partition's SRAMs from the southwest corner
and must stay within 0.8 ns of the flops beside the pad. The insertion and
skew are shared out as below *(estimate)*.

.. list-table::
   :header-rows: 1

   * - segment
     - insertion
     - skew share
   * - input pad
     - 0.3 ns
     -
   * - top tree, pad to the four partition ``core_clk`` pins
     - 3.0 ns
     - 0.2 ns between the four pins
   * - partition tree, pin to sinks including SRAM clock pins
     - 2.5 ns
     - 0.4 ns
   * - top sinks against the partition sinks
     -
     - 0.2 ns
   * - total, limit 6.0 ns and 0.8 ns
     - 5.8 ns
     - 0.8 ns

SRAM read path
~~~~~~~~~~~~~~

The SRAM clock-to-output at the slow corner is 6.41 ns (rising, 0.1 ns
clock slew, 10 fF load) in the kit's Liberty for
``RM_IHPSG13_1P_512x32_c2_bm_bist`` at 1.08 V and 125 C. Of the 8.316 ns
period, 8.316 - 0.25 - 6.41 = 1.66 ns remain for the wire, the setup of the
read register and the skew between the SRAM clock pin and that register.
Only the read register may follow the SRAM in that cycle, and it is placed
at the SRAM's pins. It drives ``xbar_data`` directly. The SRAM pins
``A_DLY`` are tied to 1, the BIST inputs to 0 and ``A_BM`` to all ones.

Gray pointer buses
~~~~~~~~~~~~~~~~~~

The sixteen Gray buses are the write and read pointers of the four elastic
buffers (5 bits, inside the partitions) and of the four transmit buffers (4
bits, in the top). Each pointer bit has a maximum delay of 4.0 ns to its
first synchronizer stage. The spread of a bus is the largest minus the
smallest, over its bits, of the launch clock arrival plus the data delay
minus the capture clock arrival, and it must stay under 1.0 ns at both
corners. A project script reports it from routed parasitics.

The fastest pointer, the transmit write pointer in a crossbar burst,
changes at most once per core cycle. A 1.0 ns spread keeps two successive
changes 8.316 - 1.0 = 7.3 ns apart at the first stage, so the stage samples
either the old or the new code. The 4.0 ns bound keeps each change inside
half a core period, so the pointer seen after three stages is at most one
increment older than the synchronizer latency implies. The buffer data words
are read through a mux that the synchronized pointer qualifies and have the
same 4.0 ns bound. The pointer that announces a word is used at least two
capture periods (16.6 ns in the core, 24.9 ns in a lane or transmit
domain) after its first stage, so the word is stable long before it is
read. For the elastic buffers both clocks enter the same partition, and the
top's latency to its clock pins is common to every bit of a bus, so the
spread is a property of the partition alone.

Input lanes
~~~~~~~~~~~

Input data changes 5.0 to 6.8 ns after the forwarded rising edge at the
pin and is captured on the next rising edge in the pad-side registers of
the partition. With the lane clock at 3.5 ns insertion, the data path from
the pin to these registers may be up to 12.475 - 6.8 - 0.375 = 5.3 ns longer
than the clock path (less the register setup) and up to 5.0 - 0.05 = 4.95 ns
shorter (less its hold). Lane 3 runs about 1.5 mm from its pads down the
vertical channel to ``u_port3``, and its clock and data travel together, so
their difference stays well inside this range.

Output lanes
~~~~~~~~~~~~

The output budgets are 5.6 ns maximum and -1.2 ns minimum against the
forwarded clock at its pin, with 10 pF on every pin. Every data change must
therefore lie between 0.05 + 1.2 = 1.25 ns and 12.475 - 5.6 - 0.375 =
6.5 ns after a forwarded rising edge at the pin, which is the forwarded
clock's high phase.

Output data is launched on the falling edge of ``tx_clk``, 6.24 ns after
the rising edge from which the forwarded clock is made. Each forwarded
clock is delayed before its pad by about 2.3 ns at the slow corner, made of
delay cells that scale by about 0.44 to the fast corner
(``sg13g2_dlygate4sd3_1`` is about 0.75 ns slow and 0.33 ns fast), which
gives about 1.0 ns there. Data and clock pass the same
``sg13g2_IOPadOut16mA`` pad. From the kit's IO Liberty at 10 pF and 20 ps
input slew, the pad rises in 4.24 ns and falls in 4.05 ns at the slow corner
(1.08 V, 125 C), and in 1.81 and 1.49 ns at the fast corner (1.32 V,
-40 C).

The pad mismatch is taken with 5% OCV on both pads in opposite directions.
For setup the data pad rises late against an early clock rise, which gives
1.05 x 4.24 - 0.95 x 4.24 = 0.42 ns at slow and 0.18 ns at fast. For hold
the data pad falls early against a late clock rise, which gives
0.95 x 4.05 - 1.05 x 4.24 = -0.60 ns at slow and
0.95 x 1.49 - 1.05 x 1.81 = -0.49 ns at fast. The delay cells add 5% of
their delay, and the transmit tree may place the output register and the
clock forwarding register up to 0.3 ns apart, the bound that sign-off sets
for registers on port paths.

.. list-table:: Data change after the forwarded rising edge at the pin
   :header-rows: 1

   * - item
     - slow
     - fast
   * - nominal, 6.24 less the clock delay
     - 3.94 ns
     - 5.24 ns
   * - pad mismatch, late / early
     - +0.42 / -0.60 ns
     - +0.18 / -0.49 ns
   * - delay cell OCV
     - +/-0.12 ns
     - +/-0.05 ns
   * - register skew in the transmit tree
     - +/-0.30 ns
     - +/-0.30 ns
   * - latest change, limit 6.5 ns
     - 4.78 ns
     - 5.77 ns
   * - earliest change, limit 1.25 ns
     - 2.92 ns
     - 4.40 ns
   * - worst margin
     - 1.67 ns
     - 0.73 ns

Both corners meet the window. A plain falling-edge launch without the
clock delay would put the change at 6.24 ns plus the mismatch, beyond
6.5 ns at slow, and a rising-edge launch would put it at the forwarded
rising edge itself, before 1.25 ns. Setup at the fast corner has the least
margin, so the delay must not grow there.

Throttle and busy
~~~~~~~~~~~~~~~~~

Both pins are driven from a core register and must reach the pin within
10 ns with 10 pF. Against the mean core clock arrival this is an output
delay of 8.316 - 10 = -1.684 ns. The output pad takes 4.24 ns of it at the
slow corner, which leaves 5.76 ns for the wire and its buffers from the
partition's ``throttle`` pin to the pad.

Resets
------

Each domain has its own active-low reset pin: ``core_rst_n``,
``in0_rst_n`` to ``in3_rst_n`` and ``tx_rst_n``. Assertion is asynchronous
and release is synchronized by a ``reset_sync`` in the domain. In test mode
the synchronizer is bypassed, and the reset pin drives the reset directly.
The effect of each reset at the ports is specified in ``doc/interface.rst``.

Each of the eight crossing buffers is cleared on both sides by a reset of
either side, through ``fifo_reset_handshake``. The side in reset clears its
own pointer at once. The other side sees a request flag through a two-stage
synchronizer, blocks transfers and clears its own pointer on its own clock.
The reset side starts again only after it sees that acknowledge. A reset of
one side never clears flops of the other side asynchronously, because such a
clear can change the buffer's room inside the setup window of the other
domain's flops.

The pointer synchronizers have three stages, one more than the reset
request's. When one side clears its pointer, several Gray bits change at
once, and the request therefore reaches the other side one stage before the
jump emerges from its pointer synchronizer. Transfers are already blocked
when that happens.

Modes and test
--------------

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - case analysis
   * - ``func``
     - as above
     - ``scan_en`` 0, ``test_mode`` 0
   * - ``shift``
     - every clock pad driven by the tester at 40 ns (25 MHz)
     - ``scan_en`` 1, ``test_mode`` 1

Scan is full. The flow swaps every flop for a scan flop after synthesis and
stitches the chains by location after a first global placement.

.. list-table:: Scan chains
   :header-rows: 1

   * - chain
     - scan input
     - contents
     - scan output
   * - 0 to 3
     - ``in{i}_data[0]``
     - ``u_port{i}``: lane flops, a lockup latch, core flops
     - ``out{i}_data[0]``
   * - 4
     - ``in0_data[1]``
     - top: core flops, a lockup latch, transmit flops
     - ``out0_data[1]``

No chain ends on the first stage of a synchronizer. The storage arrays
(elastic buffer, deskew buffer, descriptors, transmit buffer) write through
``clock_gate`` wrappers of ``sg13g2_slgcp_1``, whose test enable is
``test_mode``. ``scan_en`` is distributed by a buffer tree.

Floorplan
---------

Sizing
~~~~~~

The descriptor count was set from the first synthesis of the partition at
the real clocks, counting cells without buffers and with the four SRAMs
(run record ``runs/first-synthesis.rst``).

.. list-table:: Partition cells against ``N_DESC``
   :header-rows: 1

   * - ``N_DESC``
     - cells
     - without buffers
     - registers
     - clock gates
   * - 4
     - 7,314
     - 7,077
     - 2,415
     - 48
   * - 8
     - 7,956
     - 7,571
     - 2,700
     - 64
   * - 12
     - 8,695
     - 8,270
     - 2,981
     - 80
   * - 16
     - 9,386
     - 8,922
     - 3,257
     - 96

Every count lies below the planned 15,000, so ``N_DESC`` is 16, the value
nearest to it. The plan's figure was an estimate, and the design is neither
padded nor cut to meet it. The shortest fragment that the count can cover is
3 words, and the reset value of ``d_low`` covers 6 (see the descriptor
headroom above). The top's own logic came to 9,809 cells without
buffers against the planned 14,000, with the partitions as black boxes.

Partition size
~~~~~~~~~~~~~~

The partition holds about 2,300 flops *(estimate)*. The elastic and deskew
buffers take 2 x 16 x 35 = 1,120, the descriptors 4 x ``N_DESC`` x 18 = 576
(start 9 bits, length 7, class and complete), and the read registers, queue
outputs, counters, occupancy, pointers, synchronizers and control about 600.
Each step of ``N_DESC`` adds 72 flops and their muxes.

.. list-table:: Partition area *(estimate)*
   :header-rows: 1

   * - item
     - count
     - unit area
     - area
   * - scan flops
     - 2,300
     - 63.5 um2 (``sg13g2_sdfrbpq_1``)
     - 0.146 mm2
   * - other cells
     - 12,700
     - 13 um2
     - 0.165 mm2
   * - SRAMs
     - 4
     - 416.64 x 191.34 um = 0.0797 mm2
     - 0.319 mm2
   * - total
     -
     -
     - 0.630 mm2

At the starting utilization of 52% the partition needs 0.630 / 0.52 =
1.211 mm2. Its width is set by two SRAMs side by side (833 um) with the
lane receiver, the elastic buffer and their channels beside them, and is
1180.32 um (2459 sites of 0.48 um). The height is then 1025 um, rounded up
to 272 rows of 3.78 um, 1028.16 um. The partition is 1180.32 x 1028.16 um
at 51.9%. The clock tree and the timing repairs add about 15 to 20% to the
cell area, so the placed partition ends near 56%.

The lane receiver and the elastic buffer sit at the lane pins near the
northwest corner, so the elastic Gray buses are short. The four SRAMs form
a 2 x 2 array in the southern half, with every pin on one long edge. The
lower row is in R0 and faces south towards the ``xbar_`` pins. The upper
row is mirrored (MX) and faces the logic above it. Each read register is
placed at its SRAM's pins.

Chip
~~~~

The four partitions form a 2 x 2 array at the north of the core, all in
orientation R0, with 60 um channels between them. ``u_port0`` is
southwest, ``u_port1`` northwest, ``u_port2`` northeast and ``u_port3``
southeast, so ``u_port0`` and ``u_port1`` face the west pads of lanes 0 and
1. Lanes 2 and 3 enter from north pads at the mouth of the vertical
channel. The top band along the south edge of the core holds the top's
14,000 cells. The crossbar and transmit buffers of outputs 0 and 1 sit at
the east end of the band, and those of outputs 2 and 3 along its eastern
half near their pads. An east strip beside the partitions gives the output
registers of outputs 0 and 1 room near the east pads.

Each pad stands 140 um in from the die edge, which holds its 70 um bond pad
and the 70 um seal ring. Pads are 80 x 180 um with 180 um corner cells, and
an I/O filler of at least 2 um is placed beside every pad, because some of
the kit's supply pads break its rules where they abut another pad.

.. list-table:: Chip size
   :header-rows: 1

   * - item
     - derivation
     - size
   * - west side, the fullest
     - 32 pads and 33 fillers, 32 x 80 + 33 x 2
     - 2626 um
   * - die from the pads
     - 2626 + 2 x (140 + 180)
     - 3266 um
   * - core width
     - 20 west margin + 2 x 1180.32 + 60 channel + 100 east strip
     - 2540.6 um
   * - core height
     - 300 band + 2 x 1028.16 + 60 channel + 40 north margin
     - 2456.3 um
   * - die from the core
     - 2540.6 + 2 x (140 + 180 + 50 for the core ring)
     - 3280.6 um
   * - die
     - the larger, rounded up to 10 um
     - 3290 x 3290 um
   * - core
     - 3290 - 2 x 370
     - 2550 x 2550 um
   * - top band
     - 2550 - 40 - 2 x 1028.16 - 60
     - about 390 um
   * - east strip
     - 2550 - 20 - 2 x 1180.32 - 60
     - about 110 um

The core limits the die, and the pad ring has 32 slots a side. The die
follows the partition abstract, so it is recomputed once the partition is
placed.

As built, the floorplan script sizes the partition from its synthesized
cell area with scan flops at 52%, which gives 1068.96 x 1092.42 um and a
placed utilization of 53.5%. The SRAM pair sets the width less than the
estimate assumed, so the partition is narrower and taller. The chip die is
then 3330 um square, with a 303 um south band and a 372 um east strip
(run records ``runs/evb_port-placement.rst`` and
``runs/mauke_evb-placement.rst``).

Pad ring
~~~~~~~~

The pad sides are inherited from the previous part. In test mode the five
scan inputs share lane data pads and the five scan outputs share output data
pads, so only ``scan_en`` and ``test_mode`` need pads of their own.

.. list-table:: Pads per side
   :header-rows: 1

   * - side
     - signals
     - signal pads
     - Vdd, Vss
     - IOVdd, IOVss
     - used of 32
   * - west
     - lanes 0 and 1 (11 each), ``in0_throttle``, ``in1_throttle``,
       ``core_clk`` and ``core_rst_n`` at the southwest corner
     - 26
     - 2 pairs
     - 1 pair
     - 32
   * - north
     - lanes 2 and 3 (11 each), ``in2_throttle``, ``in3_throttle``
     - 24
     - 2 pairs
     - 1 pair
     - 30
   * - east
     - outputs 0 and 1 (10 each), ``busy``, ``scan_en``
     - 22
     - 2 pairs
     - 2 pairs
     - 30
   * - south
     - outputs 2 and 3 (10 each), ``test_mode``, ``tx_clk`` and
       ``tx_rst_n`` at the southeast corner
     - 23
     - 2 pairs
     - 2 pairs
     - 31

The ring holds 95 signal pads and 28 supply pads. Every side has two core
supply pairs, and each output side has two I/O supply pairs for its output
pads. Each lane clock pad sits in the middle of its lane's data pads, and
each throttle pad beside its lane.

TopMetal1 feedthrough
~~~~~~~~~~~~~~~~~~~~~

The southern partitions face the top band directly. The northern
partitions (``u_port1``, ``u_port2``) have their core-side pins on their
south edge and must cross a southern partition or a channel to reach it.
Each brings 269 wires: the 303 south-edge pins of the partition less
``core_clk``, which the tree carries, and less ``cfg_valid`` and
``cfg_word``, which the top reads only from ``u_port0``. Of these, 61 are
the static settings shared by all partitions.

TopMetal1 runs vertically at a pitch of 3.28 um (1.64 um width and
spacing), which gives 1180 / 3.28 = 359 tracks across a partition. The
partition's own TopMetal1 straps are its supply pins, 2.2 um wide, VDD and
VSS each at a pitch of 75.6 um, which makes 31 straps across the width. A
strap with its spacing on both sides takes 2.2 + 2 x 1.64 + 1.64 = 7.1 um,
or 2.2 tracks, so the straps take about 67 tracks and leave about 292. These
tracks are the feedthrough region, and the abstract obstructs TopMetal1
nowhere else. The top keeps its own TopMetal1 straps off the partitions.

.. list-table:: Northern wires *(estimate)*
   :header-rows: 1

   * - route
     - capacity
     - wires
     - use
   * - TopMetal1 over the southern partition
     - 292 tracks
     - 190 per northern partition
     - 65%
   * - vertical channel, Metal2 and Metal4
     - 2 x 60 / 0.48 = 250 tracks
     - 2 x 80 from the northern partitions and 12 of lane 3
     - 69%

The top's global route decides which wire takes which route, and it must
end with no overflow. No strap is removed for the feedthrough, and the
partition's IR drop is checked with this strap pattern.

Power
-----

The partition routes Metal1 to Metal5 and places its grid on Metal5 and
TopMetal1, with its TopMetal1 straps as supply pins. The SRAMs' supply pins
``VDD!``, ``VDDARRAY!`` and ``VSS!`` run vertically on Metal4 and are
crossed by Metal5 stripes of a macro grid. The top routes up to TopMetal1,
places its grid on TopMetal2 and joins the partitions by a macro grid from
TopMetal2 to their TopMetal1 straps. The core ring lies between the pad
ring and the core. Its ``VDD`` and ``VSS`` rails are 10 um wide and stand
5 um apart on both layers, the kit's least space beside a TopMetal2 line
wider than 5 um over a run of more than 50 um (TM2.bR).

The static drop is limited to 3% per rail for the two levels together,
because the drops add. The top carries the whole chip's current from the
pads across more than a millimetre of TopMetal2, so it takes the larger
share.

.. list-table::
   :header-rows: 1

   * - level
     - from
     - to
     - static drop
   * - top
     - the supply pads
     - the partition straps and the top's cells
     - 2.0%
   * - partition
     - its TopMetal1 straps
     - its cells and SRAMs
     - 1.0%
   * - together
     -
     -
     - 3.0%

The drop is computed at the power of the sustained workload.

Levels and sign-off
-------------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - configuration
     - cell setting
     - routing
   * - partition
     - ``evb_port``
     - ``signoff/evb_port.toml``
     - 30,000
     - Metal1 to Metal5, supply TopMetal1
   * - chip
     - ``mauke_evb``
     - ``signoff/mauke_evb.toml``
     - 28,000 own cells
     - Metal1 to TopMetal1, supply TopMetal2

The cell settings of the sign-off configurations leave room for ``N_DESC``
up to 16. The plan expected about 74,000 placed cells. The synthesized
partition has 8,857 cells and the top's own logic 9,809 without buffers, so
the design is smaller than planned (see Sizing). The chip is filled,
checked for density and carries a seal ring.

The targets apply at the slow corner (1.08 V, 125 C) with 5% OCV, and hold
also at the fast corner (1.32 V, -40 C).

.. list-table:: Targets
   :header-rows: 1

   * - target
     - value
     - checked by
   * - timing
     - setup and hold met in ``func`` and ``shift``
     - sign-off
   * - core clock
     - 6.0 ns insertion from the pad, 0.8 ns skew chip-wide
     - flat timing script over both levels
   * - lane and transmit clocks
     - 3.5 ns insertion, 0.5 ns skew per domain
     - project script
   * - Gray buses
     - 4.0 ns per bit, 1.0 ns spread, both corners
     - sign-off (maximum delay) and project script (spread)
   * - throttle latency
     - at most four edges from the write to the throttle register
     - testbench assertion
   * - throttle and busy pins
     - 10 ns from the register, 10 pF
     - sign-off port budget
   * - static IR drop
     - 1.0% partition, 2.0% top
     - sign-off
   * - lost fragments
     - 0 in the sustained workload
     - ``FIGURE lost_fragments``
   * - output rate
     - at least 90%
     - ``FIGURE output_rate_pct``

The sustained workload runs four lanes at full rate with random phases, 12
words of skew and front ends that stop 1 us after the throttle rises. Each
event, a fragment on every lane, goes to the output that has been offered
the fewest words so far, except that the last four events of every 32 go to
one output, and a burst of 12 events to one output follows the measured
window. The output rate is the words sent on all outputs in the measured
window as a percentage of four outputs at one word per six core cycles.
With these destinations it falls below 100% only while throttled sources
leave an output's queues empty. With events sent to random outputs it is
lower, because an output whose queues run dry then idles while another's
fill.

RTL freeze
----------

The RTL is frozen at commit ``c3d098b``. The sign-off runs of both levels
on that RTL called for no RTL change: their misses lie in tests, constraints,
fill and the layout. From the freeze on, an RTL change needs a reason from
a report, a review or a failing test, and is recorded in ``runs/``.
Coverage (90% of lines and branches) runs in CI at both levels.

Release 1.1
-----------

Release 1.1 adds the status read at address ``0x94`` (see
``doc/interface.rst``, Status flags) as an ECO on release 1.0's routed and
filled chip. The RTL, constraints and layout scripts of release 1.0 stay as
they are, so ``make`` still rebuilds release 1.0's database, and the ECO stage
``flow/mauke_evb/eco.tcl`` edits a copy of it. The RTL and testbench change
is the patch ``eco/status_read.patch``, which ``make`` applies to a copy of
the sources in ``build/mauke_evb-status_read/src``. The partition is not
touched, and the chip keeps its pads, pin order, outline, placement and
clock tree.

In the RTL the register file takes the aligned flags, the live set, the
throttle registers and the busy register as four new inputs and answers
them at ``0x94``. Release 1.0 answers 0 at that address, so at gate level
each of the thirteen flags can be ORed into the D input of its status word
register in the cycle that loads the word. The ECO adds five gates that
decode the read address ``0x94`` with the settle count at 1, one AND-OR gate
per flag in front of its register, and the buffers and antenna diodes that
the long flag branches need. It adds no register, so the scan chains and the
clock tree are unchanged. Each flag is taken from the copy of its net, in
its true polarity through buffers and inverters, that lies nearest to its
register, and a flag from further than 300 um through a buffer beside that
tap. The
patched RTL, synthesized with release 1.0's script, is the reference for
the equivalence check.

The ECO chip is signed off with ``signoff/mauke_evb-status_read.toml``,
which includes the chip's locked limits, so every target above holds for it.
Its own targets are at most 40 added cells (the estimate made before the
first ECO run), no start cell moved and none removed.

Figures of release 1.0 that no longer describe the ECO chip are the chip's
cell count and cell area, its power, its setup and hold slack in each mode
and corner, the port slack of throttle and busy, its static IR drop and the
sign-off figures of its wires. The ECO chip's figures are in its run record
``runs/mauke_evb-status_read.rst`` and in its own row of
``runs/signoff.csv``. The partition's figures and views are release 1.0's.


Deep-buffer derivative
----------------------

The deep-buffer derivative serves the inner detector layers, whose front
ends send fragments of mostly 32 to 64 words in longer bursts. Its queue
banks hold 1024 words, twice release 1.0's depth. It carries release 1.1's
function (the status read at ``0x94``), keeps the pinout, clocks, modes,
port budgets and every target of release 1.0, and is built as two levels of
its own beside the released ones: the partition ``evb_port_deep`` and the
chip ``mauke_evb_deep``. Everything in the chapters above holds for the
derivative unless this chapter changes it.

Changes
~~~~~~~

The derivative replaces the 512-word bank by the kit's 1024-word macro of
the same width and changes only what follows from the depth. The shared
buffer doubles, so the words a source can hold, the free space ``F`` and
the register fields compared with them each grow by one bit. The headroom
``H`` and ``L_MAX`` stay as they are, because the front ends, the lane rate
and the 7-bit length field are unchanged.

.. list-table:: Parameters
   :header-rows: 1

   * - item
     - release 1.0 and 1.1
     - derivative
   * - queue bank
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``, 416.64 x 191.34 um
     - ``RM_IHPSG13_1P_1024x32_c2_bm_bist``, 416.64 x 336.46 um
   * - banks
     - 4 a partition, 16 in all
     - 4 a partition, 16 in all
   * - bank depth, address
     - 512 words, 9 bits
     - 1024 words, 10 bits
   * - queue occupancy counter
     - 10 bits
     - 11 bits
   * - shared buffer ``B``
     - 8192 words
     - 16384 words
   * - words held by a source, ``fs_held``
     - 0 to 2048, 12 bits, reset 0
     - 0 to 4096, 13 bits, reset 0
   * - free space ``F``, ``fs_free``
     - 0 to 8192, 14 bits, reset 8192
     - 0 to 16384, 15 bits, reset 16384
   * - ``wm_high``, ``wm_low``
     - 12 bits
     - 13 bits
   * - ``busy_on``, ``busy_off``
     - 14 bits
     - 15 bits
   * - ``q_head``
     - 9 bits
     - 10 bits
   * - ``N_DESC``
     - 16
     - 16
   * - ``H``, ``L_MAX``
     - 35, 64 words
     - 35, 64 words
   * - ``L_min`` of the package
     - 6 words
     - 32 words
   * - ``D_LOW_RESET``
     - 7
     - 3

Sixteen fragments of ``L_MAX`` words now fill a bank exactly. The reset
values of ``wm_high`` and ``wm_low`` (2048 and 1536) keep release 1.0's
proportion of the largest held-word count, and those of ``busy_on`` and
``busy_off`` (2048 and 4096) keep its proportion of ``B``. The fields, their
reset values and their legal ranges are listed in ``doc/interface.rst``
(Deep-buffer derivative). Status words keep their format.

The derivative's RTL is release 1.0's with the status read of release 1.1
and the patch ``deep/rtl.patch``, which ``make deep-source`` applies to a
copy in ``build/deep/src``. Release 1.0's ``rtl/``, ``tb/`` and
``constraints/`` are left as they are, so ``make`` still rebuilds release
1.0's database.

.. list-table:: Changes in ``deep/rtl.patch``
   :header-rows: 1

   * - file
     - change
   * - ``evb_pkg.sv``
     - bank depth and address, counter widths, ``B``, ``F``, ``L_MIN`` 32,
       the field widths ``WM_W``, ``Q_HEAD_W``, ``BUSY_W`` and their reset
       values
   * - ``sram_bank.sv``
     - the 1024-word macro, 10-bit address
   * - ``admission.sv``, ``queue_manager.sv``
     - widths of the watermark and ``q_head`` settings and of the headroom
   * - ``register_file.sv``
     - widths of ``wm_high``, ``wm_low``, ``q_head``, ``busy_on`` and
       ``busy_off``
   * - ``free_space.sv``
     - four 13-bit captures summed into a 15-bit ``F``, 15-bit busy
       thresholds
   * - ``evb_port.sv``
     - renamed ``evb_port_deep``, wider settings
   * - ``mauke_evb.sv``
     - renamed ``mauke_evb_deep``, instantiates ``evb_port_deep``, wider
       held-word, free-space and setting nets, and the fair-share assertion
       at 15 bits

Legal register settings of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0's rule holds. One open fragment per source of at most
``L_MAX`` words, with nothing else stored, must raise no term. In that state
``h(i) <= 64``, ``q(i,d) <= 64`` for one queue, and
``F >= 16384 - 4 x 64 = 16128``.

.. list-table::
   :header-rows: 1

   * - term
     - condition with one open fragment
     - setting that keeps it clear
     - release 1.0
   * - watermark and lowering
     - 64 < ``wm_low`` < ``wm_high``
     - ``wm_low`` above ``L_MAX``, ``wm_high`` at most 4096
     - ``wm_high`` at most 2048
   * - descriptors
     - ``N_DESC - 1`` free >= ``d_low``
     - ``d_low`` <= 15
     - unchanged
   * - bank
     - 64 < 1024 - ``q_head``
     - ``q_head`` <= 959
     - ``q_head`` <= 447
   * - threshold
     - 64 + ``q_head`` < 16128 >> ``k_mon``
     - ``q_head`` <= 943 at ``k_mon`` = 4, <= 439 at 5, <= 187 at 6
     - ``k_mon`` at most 5
   * - fair share
     - 64 <= 16128 >> ``k_fair``
     - every ``k_fair`` up to 7 (16128 >> 7 = 126)
     - ``k_fair`` at most 6
   * - busy
     - ``F`` can reach ``busy_off`` once the queues drain
     - ``busy_on`` < ``busy_off`` <= 16384
     - ``busy_off`` at most 8192

At ``k_mon`` = 7 the threshold bound falls to 61 words, below the floor of
``q_head`` (``H + L_MAX`` = 99), so ``k_mon`` is at most 6. The bank and
threshold rows bound ``q_head`` from above, which its 10 bits (up to 1023)
do not. The reset values (``q_head`` 99, ``k_mon`` 3, ``k_fair`` 2) are
inside every bound. A ``wm_high`` above 4096 is not illegal, but its term
never rises.

Headroom and usable depth
~~~~~~~~~~~~~~~~~~~~~~~~~

The headroom derivation of release 1.0 is unchanged, with ``H`` = 35 words
and ``q_head`` >= ``H + L_MAX`` = 99. The bank term rises at
1024 - 99 = 925 words and leaves room for the headroom and a head of
``L_MAX`` words.

The descriptor term rises at the head that takes descriptor
``17 - d_low``. At the reset value of 3 that is the fourteenth, and the
condition ``d_low >= ceil(H / L_min) + 1`` holds for every fragment of 18
words or more (ceil(35 / 18) + 1 = 3). The package names 32 words as
``L_min``, the shortest fragment the derivative is built for, so the
reset value covers its fragments of 32 to 64 words with room. A system with
shorter fragments writes ``d_low`` to ``ceil(35 / L_min) + 1`` as for
release 1.0, 7 for fragments of 6 words and 13 for fragments of 3 words.
Shorter fragments at a ``d_low`` that does not cover them are still
carried, but a burst of them into one queue while the front end is stopping
can exhaust the descriptors, and the heads that find none are discarded and
counted.

A queue's usable depth is the occupancy at which its first throttle term
rises, ``(16 - d_low)L + 1`` words for the descriptor term and 925 for the
bank term, whichever is lower. The peak adds the headroom, with the drain
left out.

.. list-table:: Usable depth of a queue, ``D`` = 1024, ``q_head`` = 99
   :header-rows: 1

   * - ``L``
     - ``d_low`` 3: binding term
     - rise, peak (words)
     - ``d_low`` 7: binding term
     - rise, peak (words)
   * - 6
     - descriptor, not covered
     - 79, 114
     - descriptor
     - 55, 90
   * - 12
     - descriptor, not covered
     - 157, 192
     - descriptor
     - 109, 144
   * - 18
     - descriptor
     - 235, 270
     - descriptor
     - 163, 198
   * - 24
     - descriptor
     - 313, 348
     - descriptor
     - 217, 252
   * - 32
     - descriptor
     - 417, 452
     - descriptor
     - 289, 324
   * - 40
     - descriptor
     - 521, 556
     - descriptor
     - 361, 396
   * - 48
     - descriptor
     - 625, 660
     - descriptor
     - 433, 468
   * - 56
     - descriptor
     - 729, 764
     - descriptor
     - 505, 540
   * - 64
     - descriptor
     - 833, 868
     - descriptor
     - 577, 612

At ``d_low`` 3 the descriptor term binds up to 71 words (13 x 71 + 1 = 924)
and at ``d_low`` 7 up to 102 words, so within the legal settings the bank
term never binds at a fragment length the lanes can carry. It remains the
bound that keeps a bank from overflowing. At 64 words a queue uses 81% of
its bank at the rise and 85% at its peak, against 56% and 60% with
``d_low`` at 7. At ``d_low`` 7 the derivative holds no more than release
1.0 for fragments of 45 words or fewer, whose descriptor term also rises
below release 1.0's bank term of 413 words.


Hot spot
~~~~~~~~

In the hot spot all four lanes send at full rate, one word per six core
cycles each, to one destination. The output drains one word per six core
cycles, and its deficit round-robin arbiter (quantum 64 at reset) shares it
among the four sources, so each queue of that destination gains about three
words in every four it receives. The figures below are for the reset
register values and an empty switch at the start.

.. list-table:: Settings of the hot spot
   :header-rows: 1

   * - setting
     - release 1.0
     - derivative
   * - bank depth ``D``
     - 512 words
     - 1024 words
   * - ``d_low``
     - 7
     - 3
   * - ``q_head``
     - 99
     - 99
   * - ``wm_high``
     - 1024
     - 2048
   * - ``B``
     - 8192 words
     - 16384 words
   * - ``k_norm``, ``k_mon``, ``k_fair``
     - 2, 3, 2
     - 2, 3, 2

Only one queue of each source fills, so a source's held words are the words
of that queue, ``q``. The raising terms of ``admission.sv`` count as follows.

.. list-table:: Throttle terms in the hot spot
   :header-rows: 1

   * - term
     - counts when
     - release 1.0
     - derivative
   * - descriptor
     - fewer than ``d_low`` of 16 descriptors are free, so at the head write
       that takes descriptor ``N = 17 - d_low``
     - ``N`` = 10
     - ``N`` = 14
   * - bank
     - ``q >= D - q_head``
     - ``q`` >= 413
     - ``q`` >= 925
   * - watermark
     - held words ``>= wm_high``
     - ``q`` >= 1024
     - ``q`` >= 2048, never
   * - threshold
     - ``q + q_head >= F >> k_mon``, with ``F = B - 4q``
     - ``q`` >= 617
     - ``q`` >= 1299, never
   * - fair share
     - held words ``> F >> k_fair``
     - ``q`` >= 1025
     - ``q`` >= 2049, never

Only the descriptor and bank terms can therefore rise first. The descriptor
count rises at a head write and the word count at every write, both on the
write's own edge, and the throttle register follows on the next edge.

Let ``T = 6L`` core cycles be the time a lane takes for one fragment of
``L`` words, and let time count from the bank write of the first head word
of the hot spot. The heads of a source are written at ``kT`` (``k`` = 0, 1,
...). The first fragments are complete at about ``T``, and from then on the
output frees one fragment every ``T`` in rotation over the four queues. Its
reads run about 11 words (66 cycles) ahead of the serializer, through the
skid entries, the transmit buffer and its read register, so the
``m``-th fragment sent is freed at about ``(m + 2)T - 66``. The queue served
last in the first round rises first. Before its head ``k`` it has had

   ``f(k) = floor((k - 1) / 4)``

fragments freed, so its descriptor term rises at the smallest ``k`` with
``k + 1 - f(k) >= N``, at

   ``t_desc = kT + 1``, with ``k`` = 11 for ``N`` = 10 and ``k`` = 16 for
   ``N`` = 14.

The queue then holds ``N - 1`` complete fragments and one head word, since
its oldest fragment is not yet being read, which is ``(N - 1)L + 1`` words.
Its bank term rises at the write that brings it to ``D - q_head`` words, at

   ``t_bank = 6(D - q_head - 1 + r) + 1``,

where ``r`` is the number of words already read from it, one fragment at
64 words and two at 48 words in release 1.0. Whenever
``(N - 1)L + 1 < D - q_head`` the descriptor term rises first. In the
derivative this holds for every fragment up to 71 words (13 x 71 + 1 = 924),
so the bank term never rises first between 32 and 64 words. In release 1.0
it holds at 32 words (289 < 413), and at 48 and 64 words the bank term wins.

Each queue's peak is the words at its rise plus the headroom that still
arrives. The bound ``R + H`` takes the full ``H`` = 35 words and leaves out
the drain.

.. list-table:: Hot spot, full rate, reset values
   :header-rows: 1

   * - level
     - ``L``
     - first term
     - words at the rise ``R``
     - peak bound ``R + H``
     - first throttle
     - with a marker every 48 slots
   * - release 1.0
     - 32
     - descriptor
     - 289
     - 324
     - 2113 cycles, 17.57 us
     - 2152 to 2166 cycles, 17.90 to 18.01 us
   * - release 1.0
     - 48
     - bank
     - 413
     - 448
     - 3049 cycles, 25.36 us
     - 3104 to 3118 cycles, 25.81 to 25.93 us
   * - release 1.0
     - 64
     - bank
     - 413
     - 448
     - 2857 cycles, 23.76 us
     - 2912 to 2929 cycles, 24.22 to 24.36 us
   * - derivative
     - 32
     - descriptor
     - 417
     - 452
     - 3073 cycles, 25.56 us
     - 3129 to 3141 cycles, 26.02 to 26.12 us
   * - derivative
     - 48
     - descriptor
     - 625
     - 660
     - 4609 cycles, 38.33 us
     - 4702 to 4713 cycles, 39.10 to 39.19 us
   * - derivative
     - 64
     - descriptor
     - 833
     - 868
     - 6145 cycles, 51.10 us
     - 6271 to 6285 cycles, 52.15 to 52.27 us

Times are in core cycles of 8.316 ns. At 64 words the derivative reaches its
first throttle after 6145 cycles against release 1.0's 2857, 2.15 times as
long (2.14 at the least with the markers of all lanes in one slot). At 48
words the ratio is 1.51 and at 32 words 1.45, because at these lengths the
derivative's fourteen descriptors fill before its bank does. With ``d_low``
written to 7 the derivative rises at the tenth descriptor, like release 1.0, at 2113, 3169 and 4225
cycles for 32, 48 and 64 words (1.0, 1.04 and 1.48 times release 1.0), and
its queues peak at 324, 468 and 612 words.

The column with frame markers is what a lane that gives every 48th word slot
to a frame marker produces, as the testbench's front ends do. Fragment words
then arrive at 47/48 of the full rate, and the deskew buffer holds the words
behind an early marker until the last lane's marker arrives. Each range is
the least and the most time measured in simulation of the chip's RTL with
the testbench's front ends, by ``make hotspot-markers``
(``runs/hotspot-markers.rst``). The markers of all lanes lie in one word
slot, and each lane's clock phase is drawn over a whole word slot. A burst
starts from an empty switch, a drawn number of slots after a marker, into a
drawn output. Each of 360 sets of lane phases runs ten bursts, so that every
length follows every other and the first burst follows the core reset.
Another 300 sets each run a burst of 32 words followed by a burst of 64 words
into the same output, started 3 to 20 slots after a marker. Every starting
turn of the output arbiter occurs, and so do first head words written in two
or more partitions on the same edge. The ranges are a sample, not a bound.
Of the 1,080 to 1,740 bursts of each row, the least and the most time each
came in one to six bursts, except the derivative's 6271 cycles at 64 words
(18 bursts). A longer run may find a cycle or two more on either side, which
the 96-cycle tolerance below covers.

In the measurement the start slot sets the time to within about 6 cycles,
which the lane phases spread. Past one start slot, different for each row,
the time is one word slot (6 cycles) longer, the time of one more marker
before the rising queue's last head. Without markers the same measurement gives 2 cycles less to 6 cycles more
than the full-rate column, whose figures are derived.

With the skews of 0, 4, 8 and 12 words that the testbench draws between the
lanes' markers, the same measurement over 48 sets of lane phases gave a first
throttle up to 70 cycles later than the column's latest, and up to 5 cycles
earlier than its earliest. Both are within the 96-cycle tolerance. Release
1.0's latest time measured at 64 words with these skews is 2989 cycles
(24.86 us), and the testbench holds the derivative's time at 64 words to at
least twice that, 5978 cycles. The derivative's least time in the same
measurement is 6266 cycles, 2.10 times 2989.

A simulation of the hot spot is held to the following.

* The time to the first throttle runs from the bank write of the first head
  word of the hot spot in any partition to the first rise of a partition's
  ``throttle`` output, and must lie within 96 core cycles (0.80 us) of the
  column with frame markers, or of the full-rate column for lanes without
  markers. Measured from the cycle in which the front ends start the burst
  to the ``in{i}_throttle`` pin, it is about 25 cycles longer: up to one
  word slot of wait, word assembly in the lane, the elastic buffer's
  synchronizer, the deskew buffer, the header parser and the two cycles of
  head judgement. The tolerance covers the lane phases (about 6 cycles), the
  deskew release, which holds the words behind an early lane's marker for up
  to 12 words (72 cycles) before they are written at the write gap of 4
  cycles, and a word more or less of lead in the transmit buffer's
  synchronized pointers. It is below half a fragment time at 32 words (96
  of 192 cycles), so a descriptor counted one off, or the wrong term rising
  first, falls outside it.
* Every source keeps sending until its own throttle has risen, so that each
  queue reaches its throttle level.
* Each queue's peak lies between ``R - L + 1`` and ``R + H``. The first
  queue to rise holds ``R`` words, and a queue whose oldest fragment is
  being read at its rise holds up to ``L - 1`` words fewer. With front ends
  that stop 1 us after the pin, the model's peaks lie 22 to 34 words above
  the words at each queue's rise.
* The first term to rise is the one in the table.

At 32 words a derivative queue holds at most 16 x 32 = 512 words, one
fragment per descriptor, so only the runs at 48 and 64 words take a bank
past its lower half.

Read path of the deeper bank
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 1024-word macro is slower from clock to ``A_DOUT`` than the 512-word
macro at every point of its tables, and its setup and hold constraints are
the same. The figures below are from the kit's Liberty of both macros.

.. list-table:: Clock to ``A_DOUT``, over the tables' clock slew (0.008 to 0.595 ns) and load (0.8 to 64 fF)
   :header-rows: 1

   * - corner
     - 512 x 32
     - 1024 x 32
     - difference at each point
   * - slow, 1.08 V, 125 C
     - 6.27 to 6.69 ns
     - 7.14 to 7.55 ns
     - 0.86 to 0.88 ns
   * - fast, 1.32 V, -55 C
     - 2.30 to 2.46 ns
     - 2.63 to 2.79 ns
     - 0.32 to 0.33 ns

At 0.107 ns clock slew and 10 fF the rising output takes 7.32 ns at the slow
corner. The access time grows by 0.17 ns over the clock slew range at 10 fF
and by 0.30 ns over the whole table. The slow corner's setup constraints
are below zero for the address, data and mask pins (-1.27 to -0.07 ns) and
at most 0.97 ns for ``A_MEN`` and ``A_WEN`` and 0.65 ns for ``A_REN``. Hold
constraints reach 1.38 ns on the address at the slow corner and 0.64 ns at
the fast corner.

In release 1.0 the worst setup path of the partition is this read path, at
+0.945 ns from ``A_DOUT`` to the read register in the hand-off report. With
the same structure and 5% OCV on the extra access time the derivative's
slack would be

   0.945 - 1.05 x (0.86 to 0.88) = +0.02 to +0.04 ns.

Two measures keep a margin. The read register stays at the macro's pins and
takes ``A_DOUT`` with no logic before it, as in release 1.0. The partition's
clock tree gives each macro's clock pin a lead of about 0.15 ns over the
read registers, from a driver placed close to ``A_CLK`` so that the pin's
slew stays low. The read path then has about +0.17 to +0.19 ns.

The lead comes out of the setup slack of the paths into the macro, which
start at registers of admission and the queue manager. In release 1.0 every
such path had at least the partition's worst sign-off setup slack of
+0.900 ns, so about +0.75 ns remains if the deeper floorplan does not
lengthen them. The first placement must show it. Hold at the macro inputs
gains the lead. The release's worst hold path, +0.082 ns at the fast corner
from ``write_data_q`` to ``A_DIN``, becomes about +0.23 ns. Hold from
``A_DOUT`` to the read register is safe by the access time itself, at least
2.63 ns.

A two-cycle read path is not taken, because a bank must start a read in
every core cycle for one word per output per cycle to leave a queue.

The lead puts the macro clock pins at the early end of the core tree, so it
counts against the 0.8 ns core skew, which includes the SRAM clock pins.

.. list-table:: Core clock skew budget
   :header-rows: 1

   * - share
     - derivative
     - release 1.0, measured
   * - tree, every core sink of both levels
     - at most 0.60 ns
     - 0.465 ns slow, 0.181 ns fast
   * - macro clock lead
     - 0.15 ns
     -
   * - margin
     - 0.05 ns
     -
   * - total, limit 0.8 ns
     - 0.80 ns
     -

The derivative's tree is longer (see Budgets to recheck) and may add about
a tenth to release 1.0's 0.465 ns, which leaves the tree share with room.

Size and floorplan
~~~~~~~~~~~~~~~~~~

The partition's size follows from its synthesis at 52% utilization with the
scan twins counted, as for release 1.0. Its first synthesis gave 9,657
cells, 3,401 of them registers, and 788,166 um2 including the four macros.

.. list-table:: Partition size from the first synthesis
   :header-rows: 1

   * - item
     - derivation
     - figure
   * - macros
     - 4 x 416.64 x 336.46 um
     - 560,731 um2
   * - standard cells
     - 788,166 - 560,731
     - 227,436 um2
   * - scan twins
     - 3,401 x (16.80 - 12.96) x 3.78 um (``sg13g2_sdfrbpq_1`` for
       ``sg13g2_dfrbpq_1``)
     - 49,366 um2
   * - total
     -
     - 837,533 um2
   * - core side at 52%
     - sqrt(837,533 / 0.52)
     - 1269.1 um
   * - core
     - the floorplan's 1269.2 um rounded up to 2645 sites of 0.48 um, and
       336 rows of 3.78 um
     - 1269.60 x 1270.08 um
   * - partition
     - core and a margin of 7.68 um (16 sites) and 7.56 um (two rows)
     - 1284.96 x 1285.20 um

The core is square because two rows of the deeper macros are 673 um tall.
A core only as wide as the array and its channels would come out tall and
narrow. The width the banks leave (435.8 um) is shared out in the release's
proportions of 70, 80 and 70 to the channels west of, between and east of
the banks, which gives 138.7, 158.5 and 138.7 um.

The partition's power grid is release 1.0's with one change. Its TopMetal1
straps, which are also its supply pins, run across the whole core at a
pitch of 65.6 um, where release 1.0 keeps a 400 um band in the middle free
of them for the chip's TopMetal1 wires. In the derivative that band lies
over the channel between the banks and the logic above it, which were then
fed over the Metal5 straps alone. The chip's TopMetal1 wires pass between
the straps, and the floorplan check holds every gap between two straps of
one supply to one pitch.

The banks form a 2 x 2 array along the south edge. The lower row is in R0
and faces south towards the ``xbar_`` pins, and the upper row is mirrored
(MX) and faces the logic above. With 40 um of rows below the array, a
40 um halo on each pin edge and 20 um between the rows' backs, the array
takes 40 + 40 + 336.46 + 20 + 336.46 + 40 = 812.9 um, 64% of the core
height. The read registers sit in the halo at their macro's pins, and about
450 um of rows above the array hold the rest of the logic. The lane
receiver and the elastic buffer stay at the lane pins near the northwest
corner.

The chip keeps release 1.0's arrangement: four partitions in a 2 x 2 array
at the north of the core, 60 um channels, the top band along the south edge
and the east strip beside the partitions. With the partition abstract
``W_p`` x ``H_p``, the top band ``b`` and the east strip ``e``

   core width = 20 + 2 ``W_p`` + 60 + ``e``

   core height = ``b`` + 2 ``H_p`` + 60 + 40

   die = the larger, plus 2 x 370 um, rounded up to 10 um, square.

The ring is release 1.0's, 370 um from core to die edge: 140 um of bond pad
and seal ring, the 180 um pad and a 50 um core ring. A side holds
``floor((die - 640 - 2) / 82)`` slots of 80 um pads with 2 um fillers.

.. list-table:: Chip size
   :header-rows: 1

   * - item
     - derivation
     - size
   * - core width
     - 20 + 2 x 1284.96 + 60 + 100
     - 2749.9 um
   * - core height
     - 300 + 2 x 1285.20 + 60 + 40
     - 2970.4 um
   * - die
     - 2970.4 + 740, rounded up
     - 3720 x 3720 um, 13.84 mm2
   * - core
     - 3720 - 740
     - 2980 x 2980 um
   * - top band, east strip
     - what the core leaves
     - 306.7 um, 329.8 um
   * - pad slots a side
     - floor((3720 - 640 - 2) / 82)
     - 37

The core height limits the die, as in release 1.0, and the die grows from
3330 to about 3720 um (11.09 to 13.84 mm2). Release 1.0 uses 32, 30, 30 and
31 slots on the west, north, east and south sides, so every side keeps at
least five slots spare. The pads stay on their release 1.0 sides next to the
partitions they feed. The west lanes' pads sit opposite their partitions'
lane pins, and lanes 2 and 3 enter from the north at the mouth of the
vertical channel, so lane 3 runs about 1.75 mm from its pads to
``u_port3``, against 1.5 mm in release 1.0.

The top band's height ``b`` comes from the chip top's own synthesis. Its
10,513 standard cells take 225,808 um2, and 272,736 um2 with scan twins,
which need 524,492 um2 at 52%. The 300 um band over the core width already
holds 894,000 um2, so ``b`` keeps release 1.0's minimum of 300 um and the
east strip its minimum ``e`` of 100 um. The floorplan stage places the
partitions from the north edge, so the band and the strip come out a little
larger than these minimums. The figures of the first synthesis and floorplan
(commit ``3820994``, runs/deep-first-synthesis.rst) are below.

.. list-table:: Size as built
   :header-rows: 1

   * - figure
     - value
   * - partition abstract ``W_p`` x ``H_p``, utilization placed
     - 1284.96 x 1285.20 um, 53.2% of the core
   * - chip top's own cells and cell area with scan twins
     - 10,513 cells, 272,736 um2
   * - top band ``b`` and east strip ``e``
     - 306.7 um and 329.8 um
   * - die and core
     - 3720 x 3720 um, core 2979.84 x 2978.64 um
   * - pads used and slots on each side
     - 32, 30, 30 and 31 pads west, north, east and south, of 37 slots

Budgets to recheck
~~~~~~~~~~~~~~~~~~

Every budget of release 1.0 holds for the derivative. The deeper banks,
the larger partitions and the larger die move the figures below, which were
rechecked on the derivative's layout with sign-off's parasitics
(runs/mauke_evb_deep-layout.rst).

.. list-table::
   :header-rows: 1

   * - budget
     - limit
     - release 1.0, measured
     - derivative, estimate
     - derivative, measured
   * - core insertion from the southwest pad
     - 6.0 ns
     - 3.22 ns
     - about 3.6 ns, the far partition's banks lying about 0.7 to 0.9 mm
       further from the pad
     - 3.094 ns, bank clock pins 2.660 to 2.873 ns
   * - core skew over every core sink, SRAM clock pins included
     - 0.8 ns
     - 0.465 ns
     - at most 0.6 ns for the tree and 0.15 ns of lead
     - 0.523 ns
   * - lane trees, insertion and skew
     - 3.5 ns, 0.5 ns
     - 1.63 ns, 0.111 ns
     - unchanged inside the partition, lane 3 about 0.25 mm longer
     - 1.684 ns, 0.189 ns
   * - Gray buses, each bit and the spread
     - 4.0 ns, 1.0 ns
     - 2.52 ns, 0.414 ns
     - unchanged for the elastic buffers inside the partition, the transmit
       buffers in the top as before
     - 2.128 ns, 0.515 ns
   * - static IR drop, partition, top, summed
     - 1.0%, 2.0%, 3%
     - 0.204%, 0.306%, 0.510%
     - recomputed at the sustained workload for the larger die and macros
     - 0.198%, 0.362%, 0.560% in the release 1.2 run, 0.863% for the
       partition before its straps crossed the core (runs/deep-closure.rst)
   * - throttle, write to pin
     - 6 core cycles
     - 4.94 cycles
     - unchanged, with one more bit in the free-space adder and the
       compares
     - 4.91 cycles (4 x 8.316 + 7.565 ns at ``in1_throttle``), hand-off
       timing report ``mauke_evb_deep.func.slow.rpt`` of the release 1.2
       run (runs/release-1.2.rst)
   * - cells, partition and chip's own
     - 30,000 and 28,000
     - 9,323 and 10,512 synthesized
     - 9,657 synthesized for the partition
     - 9,657 and 10,513 synthesized

The throttle path keeps its four edges. The extra bit adds one carry stage
to the sum of four held-word counts in the top and to the 15-bit compares
in admission. Both stay well inside their period at the slow corner: the
sum takes 4.762 ns with 2.891 ns of slack and the compares 4.845 ns with
2.776 ns in the release 1.2 run. The throttle pin changes at most 7.565 ns
after its register's edge, so the fair-share path leaves 9.1 ns of the
limit.

Verification
~~~~~~~~~~~~

Every test of release 1.1 runs on the derivative's sources with its
parameters. The sustained workload writes ``d_low`` to 7 first, because it
contains fragments of 6 words, and is held to the locked goals of no lost
fragment and an output rate of at least 90%.

The hot spot runs at 32, 48 and 64 words, each time to every destination in
turn, from empty queues, and checks its figures against the derivation
above. At 48 and 64 words it also checks that every one of the 16 banks
held more than 512 live words and that every word read back is the word
written. Words of a fragment are stored contiguously in a wrapping bank,
so with more than 512 words live the queue holds two words whose addresses
differ only in ``A_ADDR[9]``. A top address bit stuck in any bank therefore
overwrites a live word, and the run must be seen to fail on a derivative
with ``A_ADDR[9]`` of one bank outside the hot destination stuck at 0.

A partition's read word ``xbar_data`` holds its value in every cycle in
which its ``xbar_valid`` is low. The derivative's chip top asserts this for
each of the 16 queues (``read_word_held``). A bank whose ``A_REN`` stays
high during writes loads the written word into its output and changes the
read word only there, so no pin shows it, but the extra switching costs
power.

Levels and sign-off of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - module
     - configuration
     - limits
   * - derivative partition
     - ``evb_port_deep``
     - ``signoff/evb_port_deep.toml``
     - ``signoff/evb_port_deep.limits.toml``
   * - derivative chip
     - ``mauke_evb_deep``
     - ``signoff/mauke_evb_deep.toml``
     - ``signoff/mauke_evb_deep.limits.toml``

The derivative's limits are locked and are release 1.0's, level by level,
without the outline goal. The die of the derivative's RTL freeze becomes
its outline goal. ``make signoff`` builds and signs off release 1.0,
release 1.1's ECO chip and both derivative levels from one clean checkout.
The derivative reuses release 1.0's constraints where they apply unchanged.


Release 1.3 of the derivative
-----------------------------

Release 1.3 gives the deep-buffer derivative spare cells in both levels and
makes its first change with metal and vias alone. It replaces release 1.2
as the derivative's hand-off. Release 1.0 and 1.1 are not touched and keep
building with release 1.0's checksums.

Spare cells
~~~~~~~~~~~

The derivative's RTL stays frozen, so the spare cells enter the netlist in
the placement stage (``flow/lib/spares.tcl``). They stand in groups, and
one group can build a two-input function of either polarity, an AND-OR
term, a 2:1 multiplexer, a register and a strong buffer.

.. list-table:: Contents of one spare group
   :header-rows: 1

   * - cell
     - count
     - use
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - register, on the core clock, core reset and core scan chain
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_2``
     - 2 each
     - two-input functions of both polarities, inversion
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - AND-OR and OR-AND terms
   * - ``sg13g2_mux2_1``, ``sg13g2_xor2_1``, ``sg13g2_and2_1``, ``sg13g2_or2_1``
     - 1 each
     - select, compare, positive two-input functions
   * - ``sg13g2_buf_4``
     - 1
     - long net or high fanout
   * - ``sg13g2_antennanp``
     - 4, and 12 in the group beside the register file
     - antenna diodes for nets that a change reroutes
   * - ``sg13g2_tielo``
     - 4
     - every logic input tied low, at most 8 on one tie cell

Release 1.1's ECO took its gates from these kinds and needed four antenna
diodes beside gates driven by a partition pin, because the router judges
such a net only through the partition's abstract, which has no antenna
figures. A metal-only change cannot add a diode, so each group carries
four, and the group beside the register file, whose inputs come from lane
0's configuration word on ``u_port0``'s pins, carries twelve.

A group is a fixed block of three rows, 34.56 um wide. Every logic input is
tied through a tie cell of its own group, and no output drives a net. The
spare flops take the core clock from the nearest leaf of the base's tree,
the synchronized core reset and the scan enable, and the chain passes
through them, so a change that uses one moves only its D input and its Q
fanout. Repair may not touch a spare: the gates are held from placement
on and the flops once the tree is built, because the tree builder stops
on a flop it may not touch.

A group stands only where the level's own logic and clock tree are, and
every logic cell of the level lies within about 300 um of one.

.. list-table:: Spare groups
   :header-rows: 1

   * - level
     - places
     - groups
     - spare logic cells
   * - chip top
     - one beside each of nine top units (register file, free-space sum
       and busy, each of the four output paths with its transmit buffer
       and serializer, crossbar and arbiters, clock and reset, deskew
       release), found by their registers' names after the timing-driven
       placement; seven along the middle of the south band and six up the
       middle of the east strip, at most 480 um apart
     - 22
     - 330, 3.3% of 9,944 logic cells
   * - partition
     - a grid of 300 um over the core; a point that falls on a bank or its
       keep-out moves to the nearest side of it, and a point within 100 um
       of an earlier one is dropped
     - 15
     - 225, 2.5% of 9,142 logic cells

The count follows from the places. Points 480 um apart along the middle of
the 297 um band leave no band cell further than
sqrt(240^2 + 149^2) = 282 um from a group, and the same spacing up the
330 um east strip leaves 291 um. The 20 um west margin and the rows beside
the partitions hold no group, since the partitions face the west and north
pads themselves. A grid of 300 um leaves at most 212 um inside the
partition's logic, and the moves off the banks keep the far corners of the
south strip within reach. The floorplan check measures the furthest logic
cell: 267 um in the chip top and 275 um in the partition, both on the
placed layout.

A spare is used by taking its inputs off their tie cells and joining them
and its output to the new nets, and an unused diode by joining it to a net
beside the gate that the net drives. The ECO stage picks the nearest free
spare of each cell to the group that its gate names.

The floorplan check names each group's place, its contents, its ties, its
outputs and the reach of the groups, and fails with one group taken out or
moved 200 um (``make spares-bad-evb_port_deep spares-bad-mauke_evb_deep``).

Core clock tree of the base
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's core skew rose from 0.523 ns to 0.766 ns once the tree was
built on slow-corner capacitance. Its earliest sink was a bank clock pin,
2.640 ns after the pad, as the bank clock lead puts it, and its latest
were the 34 registers of output 3's transmit buffer row 7, 3.25 to
3.41 ns, against 3.11 ns for the next latest sink. The tree builder had
given that row's gated branch a ``sg13g2_buf_4`` root driving 0.29 pF, and
sign-off read 0.47 ns of slew there. Every other tree buffer stayed under
0.2 ns. The base's chip tree therefore makes each tree buffer whose
estimated slew at the slow corner passes 0.15 ns one size stronger, in up
to three rounds, before the timing repair. The spare flops are sinks of
this tree like any register. The base must hold its core skew to 0.75 ns
over every core sink, bank clock pins and spare flops included, at both
corners from sign-off's parasitics, which is the limit of 0.8 ns less the
derivative's margin of 0.05 ns; ``make clocks-mauke_evb_deep`` checks that
figure.

Busy during a transmit reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 adds one function to the derivative chip. The register
``busy_tx`` (``0x0A``, read at ``0x8A``) lets ``busy`` also rise while the
transmit side is in reset, and status flag 13 at ``0x94`` shows that state.
During a transmit reset every output sends idle and no fragment is granted,
so the queues only fill. ``busy``, which the trigger watches, rises only
once ``F`` falls below ``busy_on``. At the reset values the throttles stop
every front end first, at 2048 held words (``wm_high``) with ``F`` near
8192, so ``busy`` does not rise at all while the queues fill. With
``busy_tx`` set, ``busy`` rises within a few core cycles of the reset, and
the trigger stops before the queues fill. The register, the busy rule,
the flag and the ordering rules are given in ``doc/interface.rst``.

The change is made later on release 1.2's routed chip with metal and vias
alone, from spare cells, so the RTL change is kept to what those cells can
build, flat and with no new clock or crossing:

.. list-table:: RTL change
   :header-rows: 1

   * - unit
     - change
   * - ``register_file``
     - the register ``busy_tx`` with its write decode at ``0x0A``, bit 0 of
       the read value at ``0x8A``, and flag 13 as bit 13 of the status read
   * - ``output_path``
     - the core-side ready of its transmit buffer (``wr_ready`` of the
       transmit ``cdc_fifo``) as an output, ``buffer_ready``
   * - ``mauke_evb_deep``
     - flag 13, ``tx_in_reset``, the inverse of the AND of the four
       outputs' ``buffer_ready``
   * - ``free_space``
     - ``busy_tx && tx_in_reset`` ORed into the D input of the busy
       register, next to the ``busy_on`` compare, so the register holds the
       raised state and the existing hysteresis lowers it

The new register is reset by the core reset like the other registers and
is a scan flop with reset, clocked from the core tree. ``buffer_ready`` is
``done_q && !peer_request_seen && !acknowledge_q`` of the core-side
``fifo_reset_handshake``, all core-clock registers behind the handshake's
existing synchronizers, so the change adds no crossing. With ``busy_tx`` at
0 the busy register's D input is unchanged, and flag 13 is the one read
value that differs from release 1.2.

Flag 13 timing
~~~~~~~~~~~~~~

The figures in ``doc/interface.rst`` follow from the synchronizer stages of
``reset_sync`` and ``fifo_reset_handshake`` (two stages each), with a core
period of 8.316 ns and a transmit period of 12.475 ns.

.. list-table::
   :header-rows: 1

   * - event
     - path
     - time
     - core cycles
   * - rise after ``tx_rst_n`` falls
     - transmit request set at once by the reset, two core stages
     - 1 to 2 core periods
     - 1 to 2
   * - fall after ``tx_rst_n`` rises
     - two transmit stages of the reset, two of the acknowledge and the
       request's fall (4 to 5 periods, 49.9 to 62.4 ns), then two core
       stages and the acknowledge's fall (2 to 3 periods, 16.6 to 24.9 ns)
     - 66.5 to 87.3 ns
     - 8.0 to 10.5
   * - fall after ``tx_rst_n`` rises, a core reset inside the transmit
       reset
     - as above to the transmit request's fall, then the core side's own
       round trip: its request falls after two core stages (16.6 to
       24.9 ns), the transmit acknowledge after two transmit stages (25.0 to
       37.4 ns) and the core sees it after two core stages (16.6 to 24.9 ns)
     - 108.1 to 149.6 ns
     - 13.0 to 18.0
   * - fall after ``core_rst_n`` rises
     - two core stages of the reset, two of the acknowledge and the
       request's fall (4 to 5 periods), then the round trip above from the
       transmit stages on
     - 74.9 to 103.9 ns
     - 9.0 to 12.5

The bench holds the flag and ``busy`` to these bounds. ``busy`` follows the
flag by one core edge of its register and the pad's 10 ns.

Sources, tests and sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL, model and testbench change is the patch ``eco/busy_tx.patch`` on
the derivative's sources, which ``make busy-tx-source`` applies to a copy
in ``build/mauke_evb_deep-busy_tx/src``. ``make busy-tx-work`` makes a
working copy of it to edit, and ``make busy-tx-patch`` writes the patch
back from that copy. The derivative's own sources and ``deep/rtl.patch``
stay as they are.

``+test=busy_tx`` reads ``busy_tx`` back and checks ``busy`` and flag 13 at
rest, for a transmit reset alone with ``busy_tx`` at 1 and at 0 and with
writes of ``busy_tx`` inside it, with fragments held behind the reset so
that ``busy`` stays raised by the hysteresis after the handshake, in
mid-traffic, and around a core reset inside a transmit reset. It writes and
reads ``busy_tx`` in the first lane cycle after each reset ends, and checks
the read after a core reset that comes with the transmit side running,
because a status word held behind a transmit reset cannot be told from a
read that was lost. The
configuration ``designs/mauke_evb_deep.json`` runs it after the status test
in the run ``+test=status,busy_tx``, because sign-off takes at most twelve
runs and the derivative already has twelve. The status test
states flag 13's expectation through the model. ``make busy-tx-bad`` runs
the test on the derivative without the patch and the bench on fifteen
wrong versions of the change in ``tests/cases/busy_tx_*.patch``, each of which
must fail with its own message.

The function groups of sign-off run on ``signoff/mauke_evb_deep.toml`` in
CI.

Release 1.4
-----------

Release 1.4 repairs the lane receiver's search for the word boundary and the
release of a marker that waits at the deskew head of a lane that has lost
its alignment (``doc/interface.rst``, Word alignment and Frame markers), and
times scan chain 4's input against ``core_clk`` in shift
(``doc/integration.rst``, Test mode). The receiver serves both partitions
and the release logic both chips, so both products are laid out again from
synthesis: the chip from release 1.0's sources with the status read patch,
the derivative chip from the derivative's sources with the ``busy_tx``
patch, both derivative levels with their spare groups. The status read and
``busy_tx`` are synthesized with the rest of their chip. Release 1.4
replaces release 1.1 and release 1.3 as the hand-off of each product. The
ECOs of those releases, their configurations and checksums and the
base-layer check stay in the tree for the record. They are not built by
``make signoff`` or CI and run at commit ``2c68e7b``.

Release 1.5
-----------

Release 1.5 takes a lane's word boundary at the first marker after the first
idle word or marker that the lane received whole, whatever the bytes of the
words next to them (``doc/interface.rst``, Word alignment). A second
candidate one byte off the true position, which a flagged ``8'hBC`` or
``8'hFB`` at the end of a tail or the start of a head leaves next to an idle
word or marker, no longer puts the boundary off; where the byte after a
marker makes the window one byte later a marker on a candidate position too,
the boundary is left to that window. The receiver serves both partitions,
so both products are laid out again from synthesis, as in release 1.4.

The search is proved on the receiver alone for every legal stream and every
reset (``tests/formal/lane_receiver_align.sv``, ``make
lane-receiver-formal``): no word is written off the true boundary or as a
code error, and every marker on the true boundary is written once that
position has been a candidate. The legal stream of the proof has words from
the code table, fragments of a head, body words and a tail with idle words,
markers and configuration words anywhere between their words, and no two
markers in a row. The proof fails on release 1.4's receiver and on the
first-match receiver of releases 1.0 to 1.3 (``make
lane-receiver-formal-bad``). The testbench's ``+test=reset_lane`` resets a
lane in traffic with a flagged ``8'hFB`` one byte off its boundary at the
marker after its first, at the end of the tail before that marker or at the
start of a 64-word head after the first, and checks that a fragment sent
after that marker is delivered; on the chips it also reads ``0x94`` after
that frame's release. It also releases a lane inside idle words whose
joining marker is followed by a flagged byte, the first byte ``8'hFB`` of a
head with length 0 or an idle word inside a fragment whose head starts with
``8'hBC``, and checks that the lane joins at that marker.

Release 1.6
-----------

Release 1.6 draws the core ring's rails of both chips 5 um apart, where
releases 1.0 to 1.5 had 3 um. On the south and north sides the rails are
TopMetal2 and run side by side over the whole side, which broke the kit's
TM2.bR. Sign-off's design rule check runs the kit's deck, which does not
report that rule between two wide lines, so the project's check ``make
topmetal2-LEVEL`` runs it on each chip's GDS (``runs/topmetal2-space.rst``).
The RTL is release 1.5's. Both chips are laid out again from their power
grid stage, with the partitions unchanged. The chip's route stage calls the
router a second time when the first call leaves violations, and the chip's
clock tree stage takes two rules of the derivative's: weak tree buffers are
made stronger, and the transmit clock's falling branch counts early when the
transmit leaves are evened out.

