Word alignment and waiting markers
==================================

Two faults of the lanes lost data and counted errors that no front end
sent, on both products. Release 1.5 changed the boundary rule once more; its
section is at the end. Both faults are repaired in the RTL of release 1.4
(``rtl/lane_receiver.sv`` in both partitions, ``rtl/deskew_release.sv`` in
both chips), and the interface states the repaired rules (Word alignment,
Frame markers rule 4).

Faults
------

The receiver compared every byte-shifted window of four bytes with the idle
word and the marker and took the first match. In a run of idle words every
byte position matches, and a tail whose last byte is a flagged ``8'hFB``
(``8'hBC``) matches one byte early ahead of a marker (an idle word). After a
lane reset released inside idle words, or in traffic ahead of such a tail,
the lane took a false boundary, counted a code error on the first word that
was not idle, searched again and joined one frame late.

The release logic formed ``held = marker & aligned & ~blanked``. A marker at
the deskew head of a lane that lost its alignment while the window was open
was neither released nor dropped, stayed there until the lane was aligned
again and then stood in for the lane's next marker. The lane was released a
frame early, its real marker opened a window of its own, and the other lanes
left the live set at its end and aborted their open fragments.

Repair
------

The search keeps a candidate for each byte position from an idle word or
marker that starts there until a word starting there is outside the code
table, and takes the boundary only at a marker on a position that was a
candidate before it, with no other candidate left. That marker is the first
word passed on. A false candidate is always one byte off a true idle word or
marker, so at a false marker window the true position is still a candidate
and no boundary is taken. The search reads only bytes received since the
reset and restarts after a code error with the byte that follows the word in
error.

The release logic now lets a waiting marker of an unaligned lane wait for the
window: at the window's end it is released if the lane is aligned again and
dropped otherwise, and outside a window it is dropped after the same 84
cycles as any waiting marker. An unaligned lane does not hold the release
back.

Two rules were tried before the one kept, on the standalone test below.
Confirming a candidate by any later head, tail or configuration word at its
position, and taking the boundary when one confirmed candidate was left, took
false boundaries (seeds 2 to 8 of 3000 resets each failed, for example a code
error entry ``fbfbfb13``): a window across a body word and a marker reads as
a tail, and a release inside an idle word could leave only the false
candidate one byte after it. Treating the bytes before the reset as unknown,
so that a partly seen idle word or marker made a candidate, was worse (16 to
44 errors a seed), because a tail ending in ``8'hFB`` and a head starting
with it then made a candidate of their own.

Checks
------

``make lane-receiver`` runs the receiver alone on random legal streams
(fragments of 2 to 64 words whose heads start and tails end with ``8'hBC``
or ``8'hFB`` in half the cases, idle words, markers every 36 words and
configuration words inside fragments) and releases the reset 3000 times at
random byte phases. Every word taken must be the next word sent, no code
error may be counted, and the boundary must be taken within eight marker
periods.

.. list-table:: Standalone receiver, 3000 resets a seed
   :header-rows: 1

   * - receiver
     - seeds
     - result
   * - first match (releases 1.0 to 1.3, ``tests/cases/lane_receiver_first_match.sv``)
     - 1
     - FAIL, 510 errors (``ERROR code error entry f9fb8e42`` after the reset
       released at word 128)
   * - repaired
     - 1 to 8
     - PASS, boundary at the first marker after the release in about 69%,
       at the second in 30% and at the third in 1%
   * - repaired, an illegal word every 997 words
     - 1
     - FAIL as it must (``ERROR code error entry bc1d4c19``)

A boundary at the second marker is mostly a release just before a marker,
which then only makes the candidate. The stream here has far more sync
bytes at word edges than real traffic, so the cases where a second candidate
puts the boundary off by a frame are more frequent than in use.

The testbench gained the cases of both faults inside existing runs, and its
model follows the repaired rules, without the code-error allowance it had
kept for locks on idle words at a wrong boundary:

* ``test=reset_lane``: a lane reset released in each of the four lane
  cycles of an idle word, on lanes 0 to 3 in turn, with idle words up to the
  lane's marker and three fragments right after it; lane 2 reset in traffic
  ahead of a tail ending in ``8'hFB`` before its marker M, and lane 1 ahead of
  a tail ending in ``8'hBC`` before an idle word. No code error may be
  counted, the fragments after the expected marker must be delivered, and
  the status word shows the lane's flags where the configuration has it.
* ``test=deskew``: a code error on the word after the marker of the third
  lane while the window waits for the last, once with idle words from seven
  words before the next frame and once without. The other lanes must deliver
  every fragment with no discard and no abort and stay live, and the lane
  must join at the next frame's marker, or one frame later without idle
  words, with exactly one abort.

On the RTL of release 1.3 the new cases fail at both chip configurations, for
example ``lane 0 released in lane cycle 0 of an idle word: fragment 0.28 ...
not delivered`` with ``counter 0 (code errors) ... rose by 1, expected 0``,
``fragment 2.36 ... not delivered ... expected the lane to join at its marker
of word 2976`` for the ``8'hFB`` tail, and, with the code error and idle
words, fragments 0.28, 2.28 and 3.28 of the other lanes lost and counter 1
up by 24, 23 and 32 on inputs 0, 2 and 3. The idle-word case in lane cycle 3
passed on the old RTL too, and the old RTL also counted one abort on the lane,
so those two checks were not seen failing. With the allowance gone,
``test=reset_lane``, ``test=abort``, ``test=registers`` and ``test=status``
failed on the old RTL as well.

On the repaired RTL the bench passes at all four configurations
(``signoff run ... --only bench``: evb_port 14 of 14, mauke_evb 19 of 19,
evb_port_deep 16 of 16, mauke_evb_deep 20 of 20 items). The two runs grew
by about 1 s each in Verilator.

Not checked
-----------

The repaired search has no formal proof; its argument is the one above and
the standalone test. A second candidate next to the true one puts the
boundary off by a frame, so a lane can join one frame later than the first
marker after its idle words; the interface says so. The scan shift
simulation and the hand-off timing do not exercise the receiver's search.

Release 1.5: a second candidate
-------------------------------

Release 1.4's rule took the boundary only with no other candidate left. A
flagged ``8'hFB`` or ``8'hBC`` at the end of a tail or the start of a head
next to a marker or idle word leaves a candidate one byte off the true one,
and it put the boundary off by a frame: with a tail ending in ``8'hFB`` right
before the lane's second marker after a reset in traffic, the four bytes
ending one byte before that marker made the position one byte early a
candidate; with a 64-word head starting with ``8'hFB`` right after the first
marker, the bytes 1 to 3 of the marker and that byte made the position one
byte late a candidate, which the fragment's body words kept alive past the
second marker. The fragments sent between the second and third marker were
lost uncounted.

Before the change, ``test=reset_lane`` gained both cases (lane 3 with the
tail, lane 2 with the head, reset 15 words before the first marker, all
word slots filled with fragment words). On the receiver of commit
``6f4c2c7`` with release 1.0's chip bench at seed 1 both failed:
``fragment 3.35 (dest 0, 12 words) not delivered (0 words out), expected the
lane to join at its marker of word 2556`` and ``fragment 2.41 (dest 0, 12
words) not delivered ... expected the lane to join at its marker of word
3120``, each with the 20-word fragment after it.

The receiver now takes the boundary at a marker on a position that was a
candidate before it unless the next byte, already in the capture register,
is a flagged ``8'hFB`` and the position one byte later is a candidate too;
the boundary is then left to that window. The reasoning: a marker window
that is not on the true boundary overlaps a true marker one byte before or
after it (two bytes off needs two markers in a row), and of two marker
windows one byte apart on candidate positions the later one is true, since
a candidate one byte late cannot survive the word before a marker that a
head follows. The bench model decides with the byte after the marker in the
same way.

Checks of the change
~~~~~~~~~~~~~~~~~~~~

``make lane-receiver-formal`` proves the receiver alone unbounded (SymbiYosys,
ABC's PDR, 4 s) against a stream generator that may send any legal word in
any cycle and pulse the reset in any cycle. Proved: every word written
starts on the true boundary and is no code error, and every marker on the
true boundary is written once that position has been a candidate. The proof
fails on release 1.4's receiver (``join_marker`` at step 20) and on the
first-match receiver (``correct_boundary`` at step 19); both runs are
``make lane-receiver-formal-bad``. A copy of the repaired receiver without
the next-byte condition failed ``correct_boundary`` at step 23, so the
condition is needed.

The standalone test now requires the boundary exactly at the first marker
after the first idle word or marker received whole. Release 1.4's receiver
fails it with 2779 errors in 3000 resets at seed 1 (``ERROR boundary taken
at word 7992, expected at the marker of word 7956``); the repaired receiver
passes seeds 1 to 8, with the boundary at the first marker after the reset
in 71 to 73% of resets and at the second in the rest.

The first release run of the repaired receiver (``runs/release-1.5.rst``)
left both mutants of the next-byte condition alive: the candidate bit of the
position one byte later inverted (survivor 7 of both chips) and the byte
compare inverted (control survivor 95 of the chip, 96 of the derivative chip,
101 of both partitions), which brought the derivative chip to 25 of 30 and
failed its ``mutants`` group. No bench case had a flagged byte after the
marker at which a lane joins. ``test=reset_lane`` now also releases a lane
inside idle words whose joining marker is followed by the first byte
``8'hFB`` of a head with length 0 (discarded whole and counted as refused),
and another whose joining marker is followed by an idle word inside a
fragment whose head, four words before the marker, starts with ``8'hBC``, so
that the position one byte late is still a candidate there. On release 1.0's
chip bench at seed 1 the first mutant fails the first case and the second the
second (``fragment 1.37 ... not delivered ... expected the lane to join at its
marker of word 2888``, ``fragment 3.38 ... not delivered ... word 3036``), and
the repaired receiver passes.

With the change every bench run passed at seed 1 in Verilator on release
1.0's chip bench, the chip's with the status read and the derivative chip's
(10, 11 and 12 runs); on the chips the new cases also read ``0x94`` after
the release of the frame of the lane's second marker (``00ff``).

Layout
~~~~~~

The partition's new layout missed the route stage's hold check on extracted
wires by 0.025 ns at bank 1's ``A_DIN[6]``, behind an inverter driving
0.27 pF to six bank pins that the estimates read about 0.13 ns slower than
the extracted wires. The repair on global routes now gives the bank clock
pins 0.2 ns of hold uncertainty (the check keeps 0.1 ns), and the stage
passes; sign-off's ``slack`` and ``clocks`` groups then passed on all four
levels of the working build (partition hold +0.109 ns, derivative partition
setup +0.146 ns).

The first release run (``runs/release-1.5.rst``) failed the derivative
chip's spare reach and core skew checks, besides its mutants. Global
placement had left 14 registers of output 0 that capture ``u_port1``'s read
word in the channel between the partition rows or just over a partition's
edge; the legalizer put the six west of the vertical channel into the
strip above ``u_port1`` (2.1 mm from every spare group) and the others into
the east strip, and the clock tree's latest sinks came 0.5 ns later than in
release 1.4 (skew 0.804 of 0.75 ns). Three layouts of the derivative chip
followed, each judged with its floorplan check and sign-off's ``slack`` and
``clocks`` groups:

.. list-table:: Derivative chip, registers left in the partition area
   :header-rows: 1

   * - rule in the place stage
     - result
   * - every cell in a channel or on a partition to the band (331 cells)
     - reach and skew pass (0.509 ns); lane 3's repeaters, whose pads are on
       the north side, were taken off their path: hold -0.043 ns in shift from
       ``in3_data[7]``
   * - registers alone to the band (14)
     - global route overflowed in the vertical channel between ``u_port0``
       and ``u_port3`` (352 nets for 298 tracks)
   * - registers from the channel between the rows and the northern
       partitions to the east strip, the rest to the nearer of band and east
       strip (13 and 1)
     - floorplan check passes (reach 266.6 um), slack +0.161 / +0.071 ns,
       project clocks check passes (core skew 0.702 ns of 0.75); in the
       second release run all four levels passed sign-off, but the
       shift-offset check failed at 10 ns of tester offset (setup -0.252 ns
       from ``in0_data[1]`` to the chain's first flop, now in the east strip
       2.9 mm from the scan input)
   * - the same rule before the chain is ordered as well
     - transmit clock skew 0.602 ns of 0.5 (clocks check fails)
   * - the same rule after placement only, the chain's first flop to the band
       (12 and 2)
     - floorplan check passes, slack +0.365 / +0.074 ns, clocks check passes
       (core skew 0.707 ns of 0.75, transmit 0.316 of 0.5), shift-offset
       check passes

The last rule is kept, and the repair stage on extracted wires also
repairs functional hold to 0.05 ns. The derivative's core skew keeps 43 ps
of its 0.75 ns limit, against 0.470 ns in release 1.4.
