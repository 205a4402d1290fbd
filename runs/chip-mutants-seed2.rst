Chip mutants of the second draw
===============================

Sign-off draws its mutants from the text of each expression, so the draw is
fixed for a given RTL. A second draw with ``--seed 2`` caught 24 of 30 on
release 1.0's chip (bar 26) and 15 of 20 control mutants (bar 14). It had
never been drawn on the derivative chip, where it caught 27 of 30 and 15 of
20. The release 1.1 record gives 24 of 30 for the patched sources as well.
The RTL is unchanged. Every answer is a change of ``tb/tb_mauke_evb.sv``,
which ``deep/bench.patch`` carries to the derivative unchanged in its hunks.

The draws were run with the commands below, release 1.0 and the derivative
side by side, after ``make deep-source``. The runs after the changes wrote
to ``.s2.after`` folders and ran on the bench of ``4c95ec9``, except that
the release 1.0 and derivative draws still had an older wording of one
comment in ``test=reset_tx``. Release 1.1's draw was run after the changes
only, after ``make eco-source``:

.. code-block:: text

   signoff run signoff/mauke_evb.toml --only mutants --seed 2 -j 4 --out build/mut/mauke_evb.s2
   signoff run signoff/mauke_evb_deep.toml --only mutants --seed 2 -j 4 --out build/mut/mauke_evb_deep.s2
   signoff run signoff/mauke_evb-status_read.toml --only mutants --seed 2 -j 4 --out build/mut/mauke_evb-status_read.s2.after

Both chips draw nearly the same places. From number 13 on a few are
numbered differently on the derivative, and the table gives both numbers
where they differ. Where the draw's flattened index does not name the queue
of a survivor, it was read from the mutated netlist or from the check that
fails on it.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no test saw it
     - answer
   * - 10, both chips
     - ``done_q`` of the write side of output 2's transmit buffer set on the
       first edge after a core reset, so the side takes words before its
       own reset handshake ends
     - after a core reset no word reaches an output until the lanes rejoin,
       long after the handshake
     - ``test=reset_tx`` holds the transmit reset over a core reset, and
       every output must then start exactly on ``tx_clk`` edge 24; the
       mutant's output 2 starts on 20
   * - 13 (22 on the derivative)
     - ``A_REN`` of one bank held high, so the macro also reads in a write
     - no test at the pins can see it, see below
     - none
   * - 16 (15 on the derivative)
     - the last two stages of a read pointer synchronizer of input 2's
       elastic buffer not reset
     - no test at the pins can see it, see below
     - none
   * - 25, release 1.0 (caught on the derivative)
     - bit 3 of the value that input 1 compares for the threshold term of
       queue 1 held at 0
     - the threshold term was raised but never met at its exact value
     - ``test=admission`` steps ``q_head`` for each queue in turn from one
       word short of the term to exactly at it, with 27 words held in that
       queue of every input and ``k_mon`` at 7; all four throttles must be
       low and then high
   * - 29, release 1.0 (caught on the derivative)
     - the complete flag of descriptor 8 of input 1's queue 2 inverted at
       every tail written to that queue, so the fragment there is complete
       only after the next tail
     - in every test another fragment followed it in its queue before its
       turn came
     - ``test=drr`` sends 16 rounds of one two-word fragment from each input
       to each output, each round only after the last is out, and a round
       must be out 400 cycles after its last tail
   * - 30, release 1.0 (caught on the derivative)
     - bit 1 of input 0's count of free descriptors of queue 3 held at 0, so
       the descriptor term rises with 7 free
     - the exact descriptor term was checked on queue 2 only
     - ``test=admission`` holds 9 fragments in each queue in turn and steps
       ``d_low`` from 7 to 8
   * - control 90, both chips
     - bit 3 of input 3's count of pending pops of queue 3 held at 0
     - pops wait behind bank writes only while an output drops the rest of
       a fragment at full rate in a transmit reset and its input keeps
       writing the same queue; no test let 8 of them wait
     - ``test=reset_tx`` resets the transmit side at the head of a long
       fragment of each output, with each output fed by one input that goes
       on writing its queue (up to 14 pops waiting at output 2 and 10 at
       output 3 on the RTL); the mutant's output 3 stops
   * - control 97, both chips
     - the entry register of input 0's receiver loaded with an overflow
       entry in every cycle without a word
     - no test at the pins can see it, see below
     - none
   * - control 100, both chips
     - input 0's malformed flag never set
     - heads of illegal length were sent on input 1 only
     - ``test=abort`` sends them on every input
   * - control 106, both chips
     - input 0's start of the open fragment loaded in every cycle, so an
       abort does not rewind the write pointer
     - the pointer only places later fragments, and they overwrite unread
       words only when the abort comes near the top of a full bank
     - ``test=abort`` aborts a 60-word fragment behind ``BANK_WORDS / 64 - 1``
       fragments of 64 words on every input, with the transmit reset held
   * - control 107, both chips
     - input 0's parser takes an entry while its output waits, so a code
       error that meets a stalled parser is counted in every cycle of the
       stall
     - entries meet a stalled parser only in the backlog behind a marker
       that the deskew releases, and no code error was sent into one
     - ``test=abort`` sends a code error two words after the release on each
       input whose markers lead, at the skew difference plus 2 words after
       its marker

Mutant 13: with ``A_REN`` high in a write cycle the macro writes through, so
``A_DOUT`` takes the written word on that edge and the partition's read
register takes it one edge later. A bank read is never issued in the cycle
of a bank write, so the word reaches ``xbar_data`` only in a cycle where
``xbar_valid`` is low. The output path loads its data and valid registers on
the same edge and uses the data only with the valid, and the next read
replaces the word before its own valid rises. No output can differ. The
derivative chip's RTL asserts ``read_word_held`` for exactly this case, but a
mutant runs on the RTL as Yosys reads it, without assertions, so no run of
the chip's draw can fail on it. Sign-off sets such a mutant aside when its
analysis finishes, which it did not on these chips.

Mutant 16: the first stage of the synchronizer is reset and the two others
take its value on every lane clock edge. The lane's reset synchronizer holds
the lane side in reset for at least two lane clock edges after the pin
rises, so both stages hold 0 at the release, as they would with a reset. A
lane clock stopped through the reset leaves the old bit for the first two
edges after it restarts. The bit is read only by the full compare of the
write side, which with every other bit at 0 can match only a write pointer
of ``11000`` or ``11001`` in Gray code, 16 or 17 pushes away, and the write
side pushes nothing and the receiver ignores the full flag until the write
side's reset handshake ends, several lane clock edges later.

Control mutant 97: the entry register goes into the elastic buffer only on
an edge where ``write_q`` is high. ``write_q`` is set only by the two
branches that load the register with the word or with the overflow entry in
the same cycle. The extra loads happen only in cycles that load ``write_q``
with 0, and the register is loaded again before its next write. No output
can differ.

Mutant 10 is answered by the interface's rule that a transmit buffer accepts
its first word in the first core cycle after the handshake ends. A core
reset inside a transmit reset adds the write side's own handshake, which
ends after the read side's, so the first byte comes one word slot after the
20th edge of a transmit reset alone. Edge 24 was measured on both chips at
seeds 1 to 7. The interface states only "or later" for this case, so the
exact edge is a property of this RTL that the bench now holds.

Checks seen failing
-------------------

Each new check was run on its mutant with the draw's own mutated netlist
(``mutants/mutated.v`` with ``+signoff_mutant=N``), built with the new bench
in a scratch folder under ``build/``:

.. list-table::
   :header-rows: 1

   * - check
     - mutant
     - failure
   * - threshold term at its exact value
     - 25
     - ``throttle 1101 with queue 1 of every input at the threshold term, expected 1111``
   * - descriptor term at its exact value
     - 30
     - ``throttle 0001 with queue 3 of every input one word short of the threshold term and one head short of the descriptor term, expected 0000``
   * - every descriptor the last in its queue
     - 29
     - ``fragment 1.486 (dest 2, 2 words) not out 400 cycles after the last tail of its round, the last in its queue``
   * - first byte after a core reset in a transmit reset
     - 10
     - ``output 2 sends its first byte after the transmit reset with tx_clk edge 20, expected 24``
   * - transmit reset at the head of a fragment
     - control 90
     - ``output 3 sent no head``
   * - illegal lengths on every input
     - control 100
     - ``counter 2 of input 0 is 0, the model has 4 to 4``
   * - abort at the top of a full bank
     - control 106
     - ``output 0: head cbdaa121 is for output 3`` (derivative: ``head 67c4722c is for output 1``)
   * - code error just after a release
     - control 107
     - ``counter 0 of input 0 is 4, the model has 1 to 2``

Every run of both benches passes at seeds 1 to 5 on each draw's mutated
netlist with no mutant on, and ``test=reset_tx``, ``admission``, ``drr`` and
``abort`` also at 6 and 7, except the one noted at the end.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - release 1.0 chip, second draw, all
     - 24 of 30 (80%)
     - 28 of 30 (93.3%)
   * - release 1.0 chip, second draw, control
     - 15 of 20
     - 19 of 20
   * - derivative chip, second draw, all
     - 27 of 30 (90%)
     - 28 of 30 (93.3%)
   * - derivative chip, second draw, control
     - 15 of 20
     - 19 of 20
   * - release 1.1 chip, second draw, all
     - 24 of 30 (release 1.1 record)
     - 28 of 30 (93.3%)
   * - release 1.1 chip, second draw, control
     - not recorded
     - 19 of 20
   * - simulated time of the release bench, ten runs
     - 1,110 us
     - 1,356 us
   * - simulated time of the derivative bench, twelve runs
     - 1,994 us
     - 2,292 us

The times are those of the unmutated runs in each draw's
``mutants/bench0``. With both draws running side by side, the derivative's
twelve runs took 37.2 s before and 42.5 s after, over the 40 s that sign-off
aims at, which its bench check reports as a note.

Sign-off's function checks were then run on every configuration, as
``make ci-function`` runs them but by hand with ``-j 4``, two at a time,
with ``make hotspot-bad`` after them:

.. code-block:: text

   signoff run signoff/<configuration>.toml --only lock,design,bench,coverage,mutants -j 4 --out build/ci/<configuration>

Every configuration ends in ``SIGNOFF PARTIAL`` with all five checks
passed, and the stuck-address case still fails as it should
(``output 2: fragment 1.48 (dest 2, 64 words) passes over fragment 1.40``).
Sign-off's own draw, before as the README gives it for the release and
derivative runs:

.. list-table::
   :header-rows: 1

   * - configuration
     - own draw before
     - own draw after
     - lines, branches
     - bench time
   * - ``evb_port``
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20
     - 98.8%, 98.3%
     - 22.6 s
   * - ``mauke_evb``
     - 27 of 30, 18 of 20
     - 27 of 30, 19 of 20
     - 99.2%, 99.0%
     - 21.5 s
   * - ``mauke_evb-status_read``
     - 27 of 30, 18 of 20
     - 27 of 30, 19 of 20
     - 99.2%, 99.0%
     - 29.1 s
   * - ``evb_port_deep``
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20
     - 98.8%, 98.3%
     - 51.7 s
   * - ``mauke_evb_deep``
     - 26 of 30, 18 of 20
     - 26 of 30, 19 of 20
     - 99.2%, 99.0%
     - 49.0 s

The bench times were taken with two configurations running side by side on
a shared machine. Both derivative levels pass with that note, for example
``the runs took 52 s in all; over 40 s makes gatesim and mutants slow``.
On release 1.0's chip, control mutant 98 of sign-off's own draw (the ready
of output 2's transmit buffer write side) is now caught by
``test=reset_tx``, and its survivors 0, 6 and 21 and control 99 are those
that ``runs/evb_port-mutants.rst`` left.

Not run or still open
---------------------

Gate-level simulation was not run, because this checkout has no netlists,
so the new checks have not been seen on the synthesized or final netlists.
The second draw of the two partitions was not run. Mutants 13, 16 and 97
remain survivors of the second draw on both chips. ``eco/status_read.patch``
applies with offsets after these changes and was left as release 1.1 made
it. At ``+seed=6`` the release bench's ``test=admission`` fails with
``counter 2 of input 0 is 1, the model has 2 to 2``, and so does the bench
before these changes; sign-off runs seed 1 only, and this was not worked on.
