Partition mutants and testbench checks
======================================

The partition's whole run caught 22 of 30 drawn mutants (bar 26) and 17 of
20 control mutants (bar 14). A rerun of the same bench with
``signoff run signoff/evb_port.toml --only bench,mutants`` caught 23, one of
them mutant 14, which the whole run had left. The RTL is unchanged. The
bench gained the checks below, and the figures after them come from
``build/tb_work/evb_port_final`` and ``build/tb_work/mauke_evb_final``.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - outcome
   * - 0
     - the lane clock of elastic buffer row 8 inverted at its clock gate,
       so the row is written on the falling edge
     - no test at the pins can see it, see below
   * - 1
     - a body word at the stated length is written instead of aborting the
       fragment, which goes on growing until its tail
     - caught by ``test=throttle``: with ``wm_high`` at 30, a 30-word
       fragment whose word 29 is a body must never raise the throttle
   * - 13
     - ``desc_complete_q`` keeps its value through a core reset
     - no test at the pins can see it, see below
   * - 14
     - a lane that leaves the live set does not abort its open fragment,
       which stays open until the lane's next head
     - caught by ``test=throttle``: a lane reset while the front end is
       stopped inside a fragment must let the throttle fall, and the abort
       counter must count it before anything more is sent
   * - 24
     - ``live_seen_q`` held at 1, so the partition leaves the live set
       whenever ``dsk_live`` is low, not only when it falls
     - no test of the chip can see it, see below
   * - 25
     - the queue write pointers keep their value through a core reset
     - no test at the pins can see it, see below
   * - 31
     - descriptor 15 of queue 2 is written on every clock while it is the
       ring's tail
     - caught by ``test=drr``: every descriptor ring is held full while its
       head goes once round, with one two-word fragment per input and turn
   * - 32
     - descriptor 14 of queue 2 is written by every bank write while it is
       the ring's tail
     - caught by ``test=drr``, as 31

Mutant 0: the row's gate latches the enable of the current lane cycle in
its high phase and writes the row on the falling edge. The write data come
from a lane register that changes only on rising edges, so the row takes
the same word half a cycle earlier. The core side reads the row only after
the write pointer, which still moves on the rising edge, has crossed its
synchronizer, so nothing at the pins changes at zero delay. A check that
every gated clock rises only with a clock pin catches it in both simulators
(bound to ``sg13g2_slgcp_1``, it caught mutant 0 in ``test=abort``), but the
design check rejects any ``bind`` in the bench (``bench/inside``), so the
check is not in the bench.

Mutant 13: a queue reads the complete bit of its head descriptor only while
its descriptor count is nonzero, and the bit of each descriptor is cleared on
the edge that allocates it. The count and both ring pointers are reset, so
after any core reset every descriptor is allocated, and its bit cleared,
before it can be read. The reset value of the bit is never used.

Mutant 24: the partition becomes live only on a release pulse, and the top
drives ``dsk_release`` and ``dsk_live`` from registers loaded on the same
edge with the same value. A live partition therefore sees ``dsk_live`` high
until the top lowers it, and the mutant takes the same decisions as the
design in every cycle. It differs only for a release pulse with ``dsk_live``
low, which the top never drives, so a bench of the partition alone could
show it and the chip's bench cannot.

Mutant 25: the write pointer decides only where the next fragment starts in
its bank. The start goes into the descriptor, every read starts from the
descriptor and counts on modulo the 512 words of the bank, and the word
counts and the room check do not use the pointer. A pointer that is not
reset moves every later fragment of the queue by the same offset and
changes no output. The proof cuts the SRAM out, so it stays undecided.

Other checks
------------

The throttle bound is now timed from the lane clock edge that captures the
last byte of the head that raises a term. The interface states that a head
is written to its bank 10 to 11 core cycles after the fourth lane clock edge
that follows, so the pin must rise between 11 and 16 core cycles after that
edge. A rise within six core cycles of the earliest write is within six of
every write the window allows. The three terms timed read:

.. code-block:: text

   in0_throttle rose 148.9 ns after the capture of the word that raises the watermark term (bound 141.4 to 183.0 ns)
   in0_throttle rose 146.6 ns after the capture of the word that raises the descriptor term (bound 141.4 to 183.0 ns)
   in0_throttle rose 145.5 ns after the capture of the word that raises the fair-share term (bound 141.4 to 183.0 ns)

After every transmit reset the first byte of each output must not come
before the 20th rising edge of ``tx_clk``, and it must come with exactly
that edge when a complete fragment waits and the reset caught no grant. The
transmit resets held while queues fill (``test=throttle``, ``registers``,
``drr`` and a new one at the end of ``reset_tx``) check the exact edge.

The transmit drop counter is checked against the words of each cut fragment
that never reached the pins, less at most ten that the reset clears
uncounted, and each transmit reset may add one fragment granted but not yet
seen. The former bound allowed only one such fragment in all, which failed
``test=reset_tx`` at ``+seed=8``. The model now allows 12 words of an output
between its queue and the pins, the figure derived in the specification,
where it allowed 16.

Each new check was seen to fail once:

.. list-table::
   :header-rows: 1

   * - check
     - wrong design or model
     - failure
   * - no tail at the stated length
     - mutant 1
     - ``in0_throttle rose on a fragment with no tail at its stated length of 30``
   * - abort at a lane reset
     - mutant 14
     - ``in0_throttle still high after a lane reset ended the open fragment``
   * - full descriptor rings
     - mutants 31 and 32
     - ``output 2: head 00000000 is for output 0``
   * - throttle window
     - a copy of ``admission.sv`` with the throttle pin six cycles late
     - ``in0_throttle rose 198.8 ns after the capture of the word that raises the watermark term, bound 141.4 to 183.0 ns``
   * - first byte after a transmit reset
     - a copy of ``output_serializer.sv`` whose byte counter resets to 2
     - ``output 0 sends its first byte after the transmit reset with tx_clk edge 21, expected 20``
   * - transmit drop count
     - the model allowing nine uncounted words
     - ``output 0 dropped 46 words in transmit resets, expected 48 to 194``
   * - words in flight
     - the model allowing 4 words per output
     - ``in1_throttle is 0, the model has it 1`` in ``test=throttle``, ``admission`` and ``workload``

The copies and the model edits were built in the scratch folder and are not
part of the project. The model still passes with 8 words in flight, so the
bench does not show that 12 is the least bound.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - partition mutants, all
     - 23 of 30 (76.7%)
     - 26 of 30 (86.7%)
   * - partition mutants, control
     - 17 of 20
     - 17 of 20
   * - chip mutants, all
     - 27 of 30
     - 27 of 30
   * - chip mutants, control
     - 18 of 20
     - 18 of 20
   * - bench time of the ten runs (``rtl_simulation_s``)
     - 22.6 s
     - 27.2 s

The ten runs also pass in the four-state simulator run of ``tools/sim.mk``.
The partition's run fails only on its pending row, which no longer has a
failure under it:

.. code-block:: text

   PASS  bench        14 of 14 items passed, 139 s
   FAIL  mutants      2 of 3 items passed, 496 s
           fail pending/all: nothing fails under the pending row evb_port:mutants:all: remove the row
   all: 86.667 % (at least 85), 26 of 30 caught (5 others proved equivalent)
   control: 85 % (at least 70), 17 of 20 caught (3 others proved equivalent)

The row was then removed, and the release run passes ``mutants`` with the
same 26 of 30 and 17 of 20 (``runs/release.rst``).

Not run or still open
---------------------

Gate-level simulation of the new bench was not run here; the release run's
``gatesim`` check runs it on the synthesized and final netlists and passes.
The partition's control
survivors 94, 103 and 106 and the chip's survivors 0, 6 and 21 (control 98
and 99) were not worked on. Chip survivor 21 is the select of the scan mux
of ``out3_data[0]``, which stays unchecked (see the pending list). With
``+seed=3``, ``7`` or ``8``, ``test=registers`` fails in its test-mode
window, because ``out0_data[1]`` then shows ``in0_data[1]``. The bench
before these changes fails the same way, and sign-off runs seed 1 only.
