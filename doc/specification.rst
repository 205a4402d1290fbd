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
which covers one full window if the deskew buffer stops accepting. An
overflow is counted with the code errors.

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

.. list-table:: Chip size *(estimate)*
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
ring and the core.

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
words of skew and front ends that stop 1 us after the throttle rises. The
output rate is the words sent on all outputs in the measured window as a
percentage of four outputs at one word per six core cycles. It falls below
100% only while throttled sources leave an output's queues empty.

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

