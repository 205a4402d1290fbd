Interface
=========

Mauke-EVB is seen from outside through four input lanes, four output
lanes, four throttle pins, the busy pin, the clock and reset pins and two
test pins. Its registers are written and read in-band: writes arrive as
configuration words on input lane 0, and read answers leave as status words
on output lane 0. This chapter gives every port, word format, register and
ordering rule that a testbench needs. The partition ``evb_port`` is
described at the end, since the chip integrator sees its pins.

Lane format
-----------

A lane carries one byte and one control flag on every rising edge of its
forwarded clock (single data rate). Four consecutive bytes form a 32-bit
word, sent most significant byte first. The four control flags, first byte
first, form the word's 4-bit code.

.. list-table:: Word codes
   :header-rows: 1

   * - code
     - data
     - word
   * - ``1000``
     - see head word
     - head, the first word of a fragment
   * - ``0000``
     - any
     - body
   * - ``0001``
     - any
     - tail, the last word of a fragment
   * - ``0100``
     - ``{address[7:0], 8'h00, value[15:0]}``
     - configuration word (input) or status word (output)
   * - ``1111``
     - ``32'hBCBC_BCBC``
     - idle
   * - ``1111``
     - ``32'hFBFB_FBFB``
     - frame marker (inputs only)

Every other combination of code and data is a code error. A receiver that
has taken its word boundary counts it, discards the word and returns to the
search for word alignment.

A fragment is a head word, zero or more body words and a tail word, sent
contiguously except that idle words, frame markers and configuration words
may be placed between any two of its words. The head word gives:

.. list-table:: Head word
   :header-rows: 1

   * - bits
     - field
   * - 31:30
     - destination output (0 to 3)
   * - 29
     - class: 0 normal, 1 monitoring
   * - 28:7
     - event field, carried unchanged
   * - 6:0
     - length in words, head and tail included

Lengths from 2 to ``L_MAX`` = 64 are legal. A head with any other length is
a malformed fragment and is discarded whole. The output lane sends each
fragment word for word as it arrived, with the head code on the first word,
the tail code on the last and the body code between them. An output sends
idle words when it has nothing to send, and never sends frame markers.

Word alignment
--------------

After its reset, and after every code error, a receiver is unaligned and
searches for the word boundary. Each of the four byte positions at which a
word can start becomes a candidate at an idle word or frame marker that
starts there, with all four control flags set, and stops being one at a
word starting there that is outside the code table. The search looks only
at bytes received since the reset. After a code error it starts again with
the byte that follows the word in error, so an idle word or marker right
after that word is a candidate at once.

The receiver takes the boundary at a frame marker that starts on a
position that was a candidate before the marker, unless the byte after the
marker is a flagged ``8'hFB`` and the position one byte later is a candidate
too: the window that starts there is then a marker as well, and the boundary
is left to it. That marker is the first word the receiver passes on. Words
before it are discarded and not counted, and code errors are counted only
from it on. The aligned flag of the lane (status word and release rules) is
1 while the receiver holds a candidate or has taken the boundary.

A lane therefore takes its boundary at the first marker after the first idle
word or marker that it received whole since its reset or code error: a lane
that receives idle words and then a marker takes it at that marker, and a
lane that first finds a marker in traffic without idle words takes it at the
next marker. Because a lane at full rate sends no idle words, its front end
must send frame markers. A tail that ends, or a head that starts, with a
flagged ``8'hBC`` or ``8'hFB`` next to an idle word or marker makes a
position one byte off the true one a candidate as well; it neither delays
the boundary nor makes it false. On every legal stream, with words from the
code table, fragments as above and markers at their period, the receiver
never takes a false boundary and so never counts a code error.

Frame markers
-------------

Every front end sends a frame marker at a fixed period of lane words,
counting every word. The period is the same on all lanes, at least 32 words.
The markers of one frame may arrive up to 12 words apart on the four lanes.
The switch aligns the lanes in its deskew buffers and releases them together
on the marker, so that the words between two markers are admitted in step on
all live lanes.

A lane is live when it is aligned, out of reset and has taken part in the
last common release. The release rule is:

1. The first marker that reaches the head of the deskew buffer of a live lane
   opens a window of 84 core cycles (14 words).
2. The release happens when every aligned lane, live or not, holds a marker
   at its head, or at the end of the window, whichever comes first. Every
   lane that holds a marker then is released and is live.
3. A live lane without a marker at the end of the window leaves the live set.
4. A lane that is not live discards its words. When its marker reaches the
   head it waits for a window: the release of a window that is open or opens
   within 84 core cycles takes it along. When no window opens in that time,
   the marker is dropped and the lane goes on discarding up to its next
   marker. A lane whose markers lead the live lanes therefore rejoins at the
   next frame, and a marker that comes after a release is not kept for the
   following frame. A lane that loses its alignment while its marker waits
   keeps the marker for the window. If the lane is aligned again at the
   release it is released and live, otherwise the marker is dropped and the
   lane discards up to its next marker.
5. When no lane is live, the first marker of an aligned lane opens the
   window.

A lane that leaves the live set, or is reset, ends its open fragment as in
the abort rule below. Words that its deskew buffer still holds are
discarded and counted in counter 1, so a fragment whose tail arrived shortly
before is aborted too.

Throttle and busy
-----------------

``in{i}_throttle`` tells front end *i* to stop sending fragment words. It is
driven straight from a core-clock register in partition *i* with no register
after it, so it changes at most 10 ns after a core clock edge. A front end
is expected to stop within 1 us of the rise, in the middle of a fragment if
need be, and to go on sending frame markers while it is stopped.

``busy`` is high while the free buffer space of the whole chip is low, and
in release 1.3 of the derivative also while the transmit side is in reset
with ``busy_tx`` set. It is driven from a core-clock register, which is set
when any raising term holds and cleared only when no raising term holds and
``F >= busy_off``. Raising wins when both apply in one cycle.

.. list-table:: Raising terms of busy
   :header-rows: 1

   * - term
     - condition
   * - free space
     - ``F < busy_on``
   * - transmit reset (release 1.3 of the derivative)
     - ``busy_tx`` is 1 and status flag 13 is 1

A busy raised by a transmit reset therefore stays high after the handshake
ends until ``F`` reaches ``busy_off``. The register takes flag 13 one core
cycle after it changes.

Both pins are synchronized by the far end.

Admission and throttle rules
----------------------------

Each input *i* has four queues, one per destination *d*, each in its own
512-word bank with ``N_DESC`` fragment descriptors. ``q(i,d)`` is the words
that queue holds, open fragment included. ``h(i)`` is the sum of the four
``q(i,d)``. ``F`` is the free space of the whole buffer, 8192 less the sum of
``h(i)`` over all inputs, as seen through the free-space loop, so it reflects
the bank writes of three core clock edges before.

A head for queue ``(i,d)`` with length ``L`` and class ``c`` is accepted when
all of these hold, and otherwise discarded whole and counted:

* ``q(i,d) < F >> k_c``, with ``k_c`` the register ``k_norm`` or ``k_mon``;
* a descriptor of the queue is free;
* ``512 - q(i,d) >= L``.

The throttle register of input *i* is set when any raising term holds, and
cleared only when no raising term holds and ``h(i) < wm_low``. Raising wins
when both apply in one cycle. Every term counts the words of the open
fragment.

.. list-table:: Raising terms of input i
   :header-rows: 1

   * - term
     - condition
   * - watermark
     - ``h(i) >= wm_high``
   * - descriptors
     - any queue has fewer than ``d_low`` free descriptors
   * - bank
     - any ``q(i,d) >= 512 - q_head``
   * - threshold
     - any ``q(i,d) + q_head >= F >> k_mon``, whatever class the queue holds
   * - fair share
     - ``h(i) > F >> k_fair``

The monitoring exponent is used in the threshold term for every queue
because the class of the next head is not known when the term is evaluated,
and ``k_mon`` gives the smaller threshold.

The bank write that crosses a watermark and the rise of the throttle register
are at most four core clock edges apart (one for the watermark, bank,
threshold and descriptor terms, four for the fair-share term), and the pin
follows the register within 10 ns.

A body or tail word is written to its bank 8 to 9 core cycles after the
fourth rising edge of the lane clock that follows the edge capturing its last
byte, when its lane is live, its deskew buffer holds nothing ahead of it and
admission is idle. A head that finds no open fragment is written two core
cycles later.

A fragment is aborted, its words removed, its descriptor freed and the abort
counted, when any of these happens while it is open: a new head arrives; a
tail arrives before the stated length; the word at the stated length is not a
tail; the lane leaves the live set or is reset. No word past the stated
length is ever written.

Only a complete fragment is offered to the output arbiter. The words of two
fragments never interleave on an output.

Output arbitration
------------------

Each output has a deficit round-robin arbiter over the four inputs' queues
for that output, with the quantum of input *i* in register ``quantum_i``. On
its turn, a queue with a complete fragment adds its quantum to its deficit
and sends whole fragments while the next one's length is within the deficit.
A queue that holds no complete fragment during its turn, also one that
empties in it, has its deficit cleared, as in the usual deficit round robin.
A quantum at least ``L_MAX`` guarantees a fragment per turn.

Registers
---------

A configuration word on lane 0 with address bit 7 clear writes the register
at that address. Configuration words on lanes 1 to 3 are ignored. Words to
unlisted addresses are ignored. A write takes effect in the core cycle after
it reaches the register file. A fragment head that is judged in the same
cycle as a write that changes one of its settings uses either value; the
order is free.

.. list-table:: Registers
   :header-rows: 1

   * - address
     - name
     - bits
     - reset
     - legal range
   * - ``0x00``
     - ``k_norm``
     - 3
     - 2
     - 0 to 6, below ``k_mon``
   * - ``0x01``
     - ``k_mon``
     - 3
     - 3
     - 1 to 5
   * - ``0x02``
     - ``k_fair``
     - 3
     - 2
     - 1 to 6
   * - ``0x03``
     - ``wm_high``
     - 12
     - 1024
     - above ``wm_low``, at most 2048
   * - ``0x04``
     - ``wm_low``
     - 12
     - 768
     - above ``L_MAX``
   * - ``0x05``
     - ``d_low``
     - 5
     - 7
     - ``ceil(H / L_min) + 1`` to ``N_DESC - 1``
   * - ``0x06``
     - ``q_head``
     - 9
     - 99
     - at least ``H + L_MAX`` = 99, at most 447 and below
       ``(7936 >> k_mon) - 64`` (431 at ``k_mon`` 4, 183 at 5)
   * - ``0x07``
     - ``busy_on``
     - 14
     - 1024
     - below ``busy_off``
   * - ``0x08``
     - ``busy_off``
     - 14
     - 2048
     - at most 8192
   * - ``0x0A``
     - ``busy_tx`` (release 1.3 of the derivative)
     - 1
     - 0
     - 0 or 1
   * - ``0x10`` to ``0x13``
     - ``quantum_0`` to ``quantum_3``
     - 8
     - 64
     - at least ``L_MAX`` for the fairness guarantee

The legal ranges make sure that one open fragment per input, with nothing
else stored, raises no throttle term and stays below ``wm_low``, so a
front end that is stopped in mid-fragment is always let go again.

Writable addresses stay below ``0x14``, because a read of ``0x80 + 0x14``
is the status read at ``0x94``. ``0x09`` stays unlisted. ``busy_tx`` reads
back in bit 0 at ``0x8A``, with the other bits 0.

A configuration word with address bit 7 set is a read. The chip answers with
one status word on output lane 0, sent between two fragments,
``{address, 8'h00, value}`` with the code ``0100``. Reads are answered in
order. A read is held until its status word has entered output 0's transmit
buffer, and a read that arrives while the previous one is held is dropped.
A read is also lost when lane 0 is not live as it arrives (see the resets
below), and when a transmit reset clears its status word from output 0's
transmit path (Resets). Software repeats a read that has not been answered
after a time-out.

.. list-table:: Read addresses
   :header-rows: 1

   * - address
     - value
   * - ``0x80`` to ``0x93``
     - the register at address less ``0x80``
   * - ``0x94``
     - the status flags, below (release 1.1)
   * - ``0xC0 + 4*i + n``
     - counter *n* of input *i*, below
   * - ``0xD0 + d``
     - words of output *d* that the crossbar dropped during a transmit
       reset; the words that the reset clears from the transmit buffer,
       its read register and the serializer (at most ten) are not counted
   * - others
     - 0

.. list-table:: Counters of input i (16 bits, wrapping, cleared by the core reset)
   :header-rows: 1

   * - n
     - counts
   * - 0
     - code errors and elastic buffer overflows
   * - 1
     - words discarded by the deskew buffer while the lane was not live,
       those it held when the lane left the live set included; markers are
       never counted
   * - 2
     - fragments discarded at their head (malformed, no room, over threshold)
   * - 3
     - fragments aborted after admission

Status flags
------------

Release 1.1 answers address ``0x94`` with the state of the lanes and of the
flow-control pins. Release 1.0 answers 0 there. Release 1.3 of the
derivative adds flag 13, which earlier releases read as 0.

.. list-table:: Status flags at ``0x94``
   :header-rows: 1

   * - bits
     - value
   * - 3:0
     - aligned flag of lanes 0 to 3 (``dsk_aligned`` of each partition)
   * - 7:4
     - live set, lanes 0 to 3
   * - 11:8
     - throttle registers of inputs 0 to 3, as driven to the
       ``in{i}_throttle`` pads
   * - 12
     - busy register, as driven to the ``busy`` pad
   * - 13
     - transmit side in reset: the core side of the transmit buffers' reset
       handshake is not ready on at least one output (release 1.3 of the
       derivative)
   * - 15:14
     - 0

Flags 0 to 12 are core-clock registers, and flag 13 is a gate on
core-clock registers behind the handshake's synchronizers. They are sampled
together in the fourth core cycle after the read reaches the register file,
and the status word takes them at the end of that cycle, so one status word
is one snapshot.
A flag that changes in that cycle may be read with its old or its new value,
and either answer is correct. The throttle and busy pins show the sampled
value after their output delay of at most 10 ns.

Flag 13 is 1 from the core's sight of a transmit reset until its handshake
ends, whatever ``busy_tx`` holds. It rises 1 to 2 core cycles after
``tx_rst_n`` falls and falls 8 to 11 core cycles after ``tx_rst_n`` rises.
Where a core reset came during the transmit reset, the core side's own
handshake follows, and the flag falls 13 to 18 core cycles after
``tx_rst_n`` rises. After a core reset alone the flag is 1 until the core
side's own handshake ends, 9 to 13 core cycles after ``core_rst_n`` rises,
which is long before a read can be answered. A read after a core reset
therefore finds flag 13 at 0 unless a transmit reset is in progress. A
synchronizer stage that samples its input as it changes may add one period
of its clock to these figures.

A read answers only while lane 0 is live, as every configuration word does.
A read or a write of ``busy_tx`` written to lane 0 in the first cycle after
a reset ends has this outcome:

.. list-table:: Reads and writes after a reset
   :header-rows: 1

   * - reset
     - read in the first lane cycle after release
     - write of ``busy_tx`` in the first lane cycle after release
   * - ``core_rst_n``
     - lost, because no lane is live until the next common release, unless
       a marker of lane 0 arrives after the release and ahead of the read;
       no status word is sent
     - lost for the same reason, with the same exception; ``busy_tx`` keeps
       its reset value 0, so ``busy`` does not rise even while a transmit
       reset lasts
   * - ``in0_rst_n``
     - lost, because lane 0 passes on no word until it has taken its word
       boundary at a marker
     - lost; ``busy_tx`` keeps the value it had, since a lane reset does not
       touch the registers
   * - ``in{i}_rst_n``, *i* = 1 to 3
     - answered; bit 4+i (live) is 0 unless lane *i* has been taken along
       by a release before the sampling cycle; bit *i* (aligned) is 0 unless
       lane *i* received an idle word or marker before the sampling cycle
     - takes effect; a read in the next word returns the new value
   * - ``tx_rst_n``
     - answered with the current flags, flag 13 already 0, because the
       handshake has ended before the sampling cycle; the status word leaves
       once output 0 sends again
     - takes effect after the handshake has ended, so it does not raise
       ``busy`` for the reset just released

Ordering where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - bank write and bank read in one cycle
     - the write goes first, the read one cycle later; no word is lost
   * - configuration write during traffic
     - as in Registers: either value for a head judged in that cycle
   * - throttle raising and lowering in one cycle
     - raising wins
   * - two reads outstanding
     - the second is dropped
   * - status word and fragment ready on output 0
     - the status word goes first at the next fragment boundary
   * - release and end of window in one cycle
     - the release goes first; lanes holding a marker are released
   * - marker at head and lane leaving the live set in one cycle
     - the lane leaves; the marker waits for a window as in rule 4
   * - ``busy_tx`` written to 1 during a transmit reset
     - ``busy`` rises in the core cycle after the write takes effect
   * - ``busy_tx`` written to 0 during a transmit reset that raised
       ``busy``
     - the raising term ends, and ``busy`` falls by the hysteresis, in the
       next core cycle when ``F >= busy_off``
   * - end of the handshake with ``busy`` raised by ``busy_tx``
     - ``busy`` falls in the next core cycle when ``F >= busy_off``, and
       otherwise stays high until ``F`` reaches ``busy_off``
   * - ``busy_tx`` write and the fall of ``tx_rst_n`` in one cycle
     - the order is free; ``busy`` rises once both have taken effect
   * - core reset during a transmit reset with ``busy_tx`` 1
     - ``busy`` falls with the core reset and stays low after it, because
       the core reset clears ``busy_tx``; flag 13 stays 1 until both
       handshakes have ended

Resets
------

Each clock domain has its own active-low reset pin. Assertion is
asynchronous; release is synchronized in the domain. No port accepts a
transfer while the logic behind it is in reset. Each of the eight clock
domain crossing buffers (four elastic, four transmit) is cleared on both
sides by a reset of either side: the side in reset clears at once, the other
side sees the reset through a synchronizer, stops transfers and clears its
own pointer on its own clock, and the side that was reset starts again only
after the other side has acknowledged the clear.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``core_rst_n``
     - every queue, descriptor, deskew buffer, counter and register returns
       to reset, throttle and busy fall, every lane leaves the live set and
       discards its words at the elastic buffer, and every transmit buffer is
       cleared. An output finishes the word it is sending and then sends idle.
   * - ``in{i}_rst_n``
     - lane *i* is unaligned and delivers nothing, its elastic buffer is
       cleared on both sides, it leaves the live set and its open fragment is
       aborted. Complete fragments already stored are delivered.
   * - ``tx_rst_n``
     - every output sends idle (control 1, data ``8'hBC``), every transmit
       buffer is cleared on both sides and accepts nothing, and the rest of a
       fragment granted to an output is read from its queue, dropped and
       counted. Fragments not yet granted stay in their queues. A status
       word already in output 0's transmit path (skid entries, transmit
       buffer, serializer) is cleared with it, and its read is not answered.
       Status flag 13 is 1, and with ``busy_tx`` at 1 ``busy`` rises (release
       1.3 of the derivative).

After each release, a word written to the lane in the first cycle is handled
as any other: the receiver must first align, and a transmit buffer accepts
its first word in the first core cycle after the handshake ends.

After a transmit reset, an output launches its first byte on the falling
edge of ``tx_clk`` that follows the 19th rising edge after the release of
``tx_rst_n``, or later. It launches it on exactly that edge when a complete
fragment waits for the output and the reset caught no fragment granted to it.
A status word that still waits in the core through the reset is not read
from a queue and may leave earlier, from the falling edge that follows the
15th rising edge.

Chip pins
---------

.. list-table::
   :header-rows: 1

   * - pin
     - direction
     - clock
     - side
     - function
   * - ``in{i}_clk``
     - in
     - own
     - west (0, 1), north (2, 3)
     - forwarded lane clock, 80.16 MHz
   * - ``in{i}_data[7:0]``, ``in{i}_ctrl``
     - in
     - ``in{i}_clk``
     - as the clock
     - lane byte and flag; bit 0 is scan input *i* in test mode, and
       ``in0_data[1]`` is scan input 4
   * - ``in{i}_rst_n``
     - in
     - none
     - as the clock
     - lane reset
   * - ``in{i}_throttle``
     - out
     - ``core_clk``
     - beside lane *i*
     - throttle
   * - ``out{d}_clk``
     - out
     - ``tx_clk``
     - east (0, 1), south (2, 3)
     - forwarded transmit clock
   * - ``out{d}_data[7:0]``, ``out{d}_ctrl``
     - out
     - ``out{d}_clk``
     - as the clock
     - output byte and flag; bit 0 is scan output *d* in test mode, and
       ``out0_data[1]`` is scan output 4
   * - ``core_clk``, ``core_rst_n``
     - in
     -
     - west, at the southwest corner
     - core clock 120.24 MHz and its reset
   * - ``tx_clk``, ``tx_rst_n``
     - in
     -
     - south, near the southeast corner
     - transmit clock 80.16 MHz and its reset
   * - ``busy``
     - out
     - ``core_clk``
     - east
     - global busy
   * - ``scan_en``
     - in
     -
     - east
     - scan shift enable
   * - ``test_mode``
     - in
     -
     - south
     - test mode: reset synchronizers bypassed, clock gates enabled, scan
       pads shared

Partition pins
--------------

``evb_port`` has these pins. Every output comes from a register, and every
input other than clocks, resets, scan and the static ``cfg_`` settings goes
straight into a register. Vectors indexed by destination hold destination
*d* at ``[d*W +: W]``.

.. list-table::
   :header-rows: 1

   * - pin
     - dir
     - width
     - clock
     - function
   * - ``lane_clk``, ``lane_rst_n``
     - in
     - 1
     -
     - lane clock and reset from the pads
   * - ``lane_data``, ``lane_ctrl``
     - in
     - 8, 1
     - ``lane_clk``
     - lane byte and flag from the pads
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     -
     - core clock and the raw core reset
   * - ``throttle``
     - out
     - 1
     - ``core_clk``
     - throttle register
   * - ``xbar_ready``
     - out
     - 4
     - ``core_clk``
     - queue *d* has a complete fragment at its head
   * - ``xbar_len``
     - out
     - 4 x 7
     - ``core_clk``
     - length of that fragment
   * - ``xbar_pop``
     - in
     - 4
     - ``core_clk``
     - read the next word of queue *d*'s head fragment
   * - ``xbar_valid``, ``xbar_data``
     - out
     - 4, 4 x 32
     - ``core_clk``
     - read word of queue *d*
   * - ``fs_held``
     - out
     - 12
     - ``core_clk``
     - words held in the four queues
   * - ``fs_free``
     - in
     - 14
     - ``core_clk``
     - free space ``F`` from the top
   * - ``dsk_aligned``
     - out
     - 1
     - ``core_clk``
     - the lane is aligned and out of reset
   * - ``dsk_marker``
     - out
     - 1
     - ``core_clk``
     - a frame marker waits at the head of the deskew buffer
   * - ``dsk_live``
     - in
     - 1
     - ``core_clk``
     - the lane is in the live set
   * - ``dsk_release``, ``dsk_drop``
     - in
     - 1
     - ``core_clk``
     - one-cycle pulses: pass the marker and forward, or drop the marker
       and discard up to the next one
   * - ``cfg_k_norm``, ``cfg_k_mon``, ``cfg_k_fair``
     - in
     - 3 each
     - static
     - exponents
   * - ``cfg_wm_high``, ``cfg_wm_low``
     - in
     - 12 each
     - static
     - watermarks
   * - ``cfg_d_low``, ``cfg_q_head``
     - in
     - 5, 9
     - static
     - descriptor low mark and queue headroom
   * - ``cfg_count_sel``
     - in
     - 2
     - static
     - counter shown on ``cfg_count``
   * - ``cfg_valid``, ``cfg_word``
     - out
     - 1, 32
     - ``core_clk``
     - configuration word received on this lane
   * - ``cfg_count``
     - out
     - 16
     - ``core_clk``
     - the selected counter
   * - ``scan_en``, ``scan_in``, ``scan_out``, ``test_mode``
     - in, in, out, in
     - 1
     -
     - scan chain; ``scan_out`` is tied low until the chain is stitched

The pop protocol is per word. The top issues at most one pop per queue per
cycle, and only for the words of the head fragment it has granted. Words
return in pop order on ``xbar_valid`` and ``xbar_data``, at most one a
cycle. Each word returns three to five cycles after its pop reaches the
pin, or in the cycle after the word popped before it if that is later, and
one cycle later for each write to the same bank after both, because a bank
write wins over a read. ``xbar_ready`` and ``xbar_len`` describe the next fragment by
the time the last word of the previous one has returned, so the top
re-arbitrates a queue only after all the words it popped have returned. A
pop to a queue with no complete fragment is ignored.

``dsk_marker`` falls at most two cycles after a release or drop pulse
reaches the pin. The top ignores a lane's ``dsk_marker`` for three cycles
after it sends that lane a pulse, and it must release or drop a waiting
marker within the 84-cycle window of the release rules, or the deskew buffer
can overflow. An overflow is counted with the code errors, and the fragments
in flight on that lane are then not defined.

The top changes at most one static ``cfg_`` setting in a core cycle, because
``cfg_k_mon`` reaches the threshold term one edge later than ``cfg_q_head``.

Deep-buffer derivative
----------------------

The deep-buffer derivative ``mauke_evb_deep`` has release 1.1's pins,
word formats, registers, read addresses and status words, with queue banks
of 1024 words and a shared buffer of ``B`` = 16384 words. The fields that
hold a word count or a free-space figure are one bit wider, and their reset
values and legal ranges follow the doubled depth. Every field keeps its
address and its place at the low end of the configuration word, so a write
of release 1.0's value to one of them sets the same value, and a status word
still carries it in its low 16 bits.

.. list-table:: Registers that differ in the derivative
   :header-rows: 1

   * - address
     - name
     - release: bits, reset
     - release: legal range
     - derivative: bits, reset
     - derivative: legal range
   * - ``0x01``
     - ``k_mon``
     - 3, 3
     - 1 to 5
     - 3, 3
     - 1 to 6
   * - ``0x02``
     - ``k_fair``
     - 3, 2
     - 1 to 6
     - 3, 2
     - 1 to 7
   * - ``0x03``
     - ``wm_high``
     - 12, 1024
     - above ``wm_low``, at most 2048
     - 13, 2048
     - above ``wm_low``, at most 4096
   * - ``0x04``
     - ``wm_low``
     - 12, 768
     - above ``L_MAX``
     - 13, 1536
     - above ``L_MAX``
   * - ``0x05``
     - ``d_low``
     - 5, 7
     - ``ceil(H / L_min) + 1`` to ``N_DESC - 1``
     - 5, 3
     - ``ceil(H / L_min) + 1`` to ``N_DESC - 1``
   * - ``0x06``
     - ``q_head``
     - 9, 99
     - at least 99, at most 447 and below ``(7936 >> k_mon) - 64``
     - 10, 99
     - at least 99, at most 959 and below ``(16128 >> k_mon) - 64``
   * - ``0x07``
     - ``busy_on``
     - 14, 1024
     - below ``busy_off``
     - 15, 2048
     - below ``busy_off``
   * - ``0x08``
     - ``busy_off``
     - 14, 2048
     - at most 8192
     - 15, 4096
     - at most 16384

``k_norm`` and the quanta are unchanged. The reset value of ``d_low``
covers fragments of 18 words or more. A system whose front ends send
shorter fragments writes ``d_low`` to ``ceil(35 / L_min) + 1`` for its own
shortest fragment, 7 for fragments of 6 words. The ranges keep
release 1.0's rule that one open fragment per input, with nothing else
stored, raises no throttle term.

.. list-table:: Partition pins that differ in ``evb_port_deep``
   :header-rows: 1

   * - pin
     - dir
     - release bits
     - derivative bits
     - contents
   * - ``fs_held``
     - out
     - 12
     - 13
     - words held in the four queues, 0 to 4096
   * - ``fs_free``
     - in
     - 14
     - 15
     - free space ``F`` from the top, 0 to 16384
   * - ``cfg_wm_high``, ``cfg_wm_low``
     - in
     - 12 each
     - 13 each
     - watermarks
   * - ``cfg_q_head``
     - in
     - 9
     - 10
     - queue headroom

Every other pin of ``evb_port_deep`` is as listed for ``evb_port``, with the
same clock, direction and register rules.

Release 1.3 of the derivative adds the register ``busy_tx`` at ``0x0A``,
the transmit-reset term of ``busy`` and status flag 13, each described
above. With ``busy_tx`` at its reset value every pin behaves exactly as in
release 1.2, and flag 13 is the one read value that differs.
