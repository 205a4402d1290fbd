Release 1.3 function: busy_tx and flag 13
=========================================

Release 1.3 of the derivative adds ``busy_tx`` at ``0x0A``, status flag 13
and the transmit-reset term of ``busy`` (``doc/specification.rst``,
Release 1.3 of the derivative). This run record covers the functional part:
the RTL, model and testbench patch ``eco/busy_tx.patch`` of ``2e1487c``, its
failing cases and the synthesis reference. The layout of the change is not
part of it.

Runs
----

Sign-off's function groups ran on the changed chip and its bench group on
release 1.2's derivative chip, from the checkout of ``2e1487c``:

.. code-block:: text

   signoff run signoff/mauke_evb_deep-busy_tx.toml --only lock,design,bench,coverage,mutants --out build/so-busy_tx
   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        20 of 20 items passed, 273 s
           note: the runs took 43 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 335 s
   PASS  mutants      2 of 2 items passed, 562 s
   SIGNOFF PARTIAL mauke_evb_deep-busy_tx (not signed off): 5 passed

   signoff run signoff/mauke_evb_deep.toml --only bench --out build/so-base
   PASS  bench        20 of 20 items passed, 151 s
   SIGNOFF PARTIAL mauke_evb_deep (not signed off): 1 passed

.. list-table:: Function figures
   :header-rows: 1

   * - figure
     - release 1.2, its run at ``f088d98``
     - release 1.3, this run
   * - bench runs passing
     - 12 of 12
     - 12 of 12, ``test=status,busy_tx`` in place of ``test=status``
   * - bench time, all runs
     - 43 s
     - 43 s
   * - lines, branches covered
     - 779 of 785, 312 of 315
     - 782 of 788, 314 of 317
   * - mutants caught, all and control
     - 26 of 30, 18 of 20
     - 26 of 30, 19 of 20
   * - workload: lost fragments, output rate
     - 0, 94.3%
     - 0, 94.3%

Two of the 50 drawn mutants lie in the new logic, ``&path_buffer_ready``
stuck at 0 (all, 23) and ``busy_tx_q`` stuck at 0 (control, 94), and
``test=status,busy_tx`` catches both. The survivors are 0, 6, 18 and 21 of
the first draw and 100 of the control draw, all outside the change. The
control survivor of release 1.2's run, the first term of the transmit
buffer's ``ready`` stuck at 1, is drawn again (99) and now caught by
``test=reset_tx``, whose exact first-byte edge after a core reset inside a
transmit reset came after the release 1.2 run.

``test=status,busy_tx`` simulates 232 us, of which the status test takes
120 us. ``test=busy_tx`` alone passes at bench seeds 1 to 10, and
``test=status``, ``test=reset_tx``, ``test=registers`` and
``test=reset_core`` pass at seeds 2 to 5 on the changed chip. Release 1.2's
bench, unchanged (``build/deep/src/tb``), passes all twelve runs at seed 1
on the changed RTL in Verilator, so with ``busy_tx`` at 0 no pin that it
checks differs from release 1.2.

Sign-off takes at most twelve runs, and the derivative has twelve, so the
new test runs after the status test in one run. A configuration with a
13th run failed the design check (``bench/runs: 13 runs (at most 12)``),
and one with the test as an ``[[extra_bench]]`` ran only the twelve runs in
``bench``, which would have left the new test out of that group.

With the check of the read after the core reset changed (Failing cases),
the bench group ran again on the patched sources of ``cdc6a62``:

.. code-block:: text

   signoff run signoff/mauke_evb_deep-busy_tx.toml --only bench -j 4 --out build/signoff-bench
   PASS  bench        20 of 20 items passed, 238 s
           note: the runs took 49 s in all; over 40 s makes gatesim and mutants slow
   SIGNOFF PARTIAL mauke_evb_deep-busy_tx (not signed off): 1 passed

``test=status,busy_tx`` now simulates 236 us. The group also passed on the
first form of the check (below), with the runs taking 35 s, so their time
follows the load of the machine, which other runs shared. Built alone at ``-O0``, the bench passes ``test=busy_tx`` at
seeds 1 to 10 and ``test=registers`` and ``test=status`` at seed 1. The
coverage and mutants groups did not run again.

Failing cases
-------------

``make busy-tx-bad`` builds the bench on the derivative without the patch
and on each wrong version in ``tests/cases/busy_tx_*.patch``, and passes
only when each run fails with its own message. The first five cases failed
as they should at ``c484bce`` and ``tx_pin`` at ``ab172d1``, and fourteen
at ``2ea4cc0``. With the bench's check of the read after the core reset
changed (below), all sixteen failed as they should at ``cdc6a62``, in one
run of ``make busy-tx-bad`` of 7 min 2 s:

.. list-table::
   :header-rows: 1

   * - case
     - run
     - first matching message
   * - the derivative without the change
     - ``test=busy_tx``
     - ``read 8a (busy_tx written to 1) gives 0, expected 1``
   * - flag 13 left out of busy (``ignored``)
     - ``test=busy_tx``
     - ``busy did not rise in the transmit reset with busy_tx 1``
   * - the term ORed at the pin, not into the register (``at_pin``)
     - ``test=busy_tx``
     - ``busy is 0 with busy_tx 1 after the handshake, free space below
       busy_off, expected 1``
   * - flag 13 from the transmit reset's synchronizer (``tx_pin``)
     - ``test=busy_tx``
     - ``busy fell 3 cycles after tx_rst_n rose with busy_tx 1, expected 8
       to 14``
   * - ``busy_tx`` kept through the core reset (``no_reset``)
     - ``test=busy_tx``
     - ``read 8a (busy_tx after the core reset) gives 1, expected 0``
   * - ``busy_tx`` written and read at ``0x09`` (``address_09``)
     - ``test=registers``
     - ``read 89 (write to an unlisted address) gives 1, expected 0``
   * - ``busy_tx`` set by the core reset (``reset_one``)
     - ``test=busy_tx``
     - ``read 8a (reset value of busy_tx) gives 1, expected 0``
   * - writes of 0 ignored, so ``busy_tx`` stays 1 once written
       (``sticky``)
     - ``test=busy_tx``
     - ``read 8a (busy_tx written to FFFE) gives 1, expected 0``
   * - flag 13 raises busy whatever ``busy_tx`` holds (``flag_only``)
     - ``test=busy_tx``
     - ``busy is 1 with busy_tx written to 0 in the transmit reset,
       expected 0``
   * - ``busy_tx`` raises busy without flag 13 (``register_only``)
     - ``test=busy_tx``
     - ``busy is 1 with busy_tx 1 and the transmit side out of reset,
       expected 0``
   * - the term three core cycles late (``late_rise``)
     - ``test=busy_tx``
     - ``busy rose 6 cycles after tx_rst_n fell with busy_tx 1, expected at
       most 5``
   * - lane 0's configuration words taken while it is out of the live set
       (``config_not_live``)
     - ``test=busy_tx``
     - ``busy is 1 after the core reset inside the transmit reset, expected
       0``
   * - configuration words taken as they leave the elastic buffer, ahead of
       the deskew buffer (``config_early``)
     - ``test=busy_tx``
     - ``read 8a (first lane cycle after the core reset) answered with
       8a000001, 32 cycles after it was sent, expected no status word``
   * - ``busy_tx`` cleared while lane 0 is unaligned (``lane_clear``)
     - ``test=busy_tx``
     - ``read 8a (busy_tx after a write lost to the reset of lane 0) gives
       0, expected 1``
   * - register accesses dropped while a lane is out of the live set
       (``all_live``)
     - ``test=busy_tx``
     - ``read 8a (busy_tx written in the first lane cycle after the reset
       of lane 1) gives -1, expected 1``
   * - lane 0's reset pin not wired to its partition (``lane_reset_open``)
     - ``test=busy_tx``
     - ``read 8a (first lane cycle after the reset of lane 0) answered with
       8a000000, 33 cycles after it was sent, expected no status word``

Without the change ``test=busy_tx`` ends on 20 errors, among them every
read of ``busy_tx`` that expects 1, ``busy`` low in every transmit reset with
``busy_tx`` 1, in mid-traffic and with 256 words held, and flag 13 read as
0 in each held transmit reset. With ``busy_tx`` at ``0x09`` the registers
test also sees ``busy`` held high in its threshold check under a held
transmit reset, as the review's finding S1 says.

The first error of ``flag_only``, ``register_only``, ``config_not_live``
and ``config_early`` is the pin check against the model, ``busy is 1, the
model has it 0 (F 16376..16384)``, which every wrong version that raises
``busy`` gives and the table therefore leaves out. ``flag_only`` also fails the rise check with ``busy_tx`` at 0
(``busy rose 3 cycles after tx_rst_n fell with busy_tx 0, expected it
low``), and ``sticky`` fails the same checks once ``busy_tx`` cannot return
to 0. ``config_not_live`` and ``config_early`` let both the write and the
read after a core reset through, so each fails the check of ``busy`` inside
the held transmit reset, the read of ``busy_tx`` after that reset and the
lost-read check after the second core reset. ``lane_reset_open`` also fails
the read of ``busy_tx`` after lane 0's reset, which gives 0, and ``busy``
then stays low in the next transmit reset.

The bound on the rise of ``busy`` is 5 core cycles after ``tx_rst_n``
falls (``TX_SEEN_MAX`` and ``BUSY_LAG``), and on the changed chip ``busy``
rises after 3. The term delayed by two cycles in place of three was built
once and passes ``test=busy_tx``, rising at the bound, so a delay inside
the interface's spread of the flag is not seen.

Every check of the first lane cycle after a reset now has a failing case.
A wrong version that removes only one of the two losses after lane 0's
reset (its word boundary and its return to the live set) still loses the
access, as the interface requires, so only a lane 0
that ignores its reset is seen. Likewise, a register file held in reset a
cycle longer after the core reset, or a write dropped in its first cycle,
loses only accesses that the interface already counts as lost, and no
case can show it at the pins.

Read after the core reset
~~~~~~~~~~~~~~~~~~~~~~~~~

Up to ``2ea4cc0``, ``test=busy_tx`` sent the write and the read of the first
lane cycle after the core reset while the transmit reset was held, and then
waited 600 cycles for a status word. Output 0 sends nothing in a transmit
reset, so a read answered by mistake left only after the release, and that
check could not fail. ``config_not_live`` was caught by the status read that
followed, whose answer was the stray one (``status word 8a000001 answers
read 94``). After the reset of lane 0 the access is lost twice, because
lane 0 must find its word boundary and then rejoin the live set, and no
wrong version had removed both.

The test now sends only the write inside the held transmit reset and checks
it through ``busy``. A second core reset follows with the transmit side
running. The read sent after the write in its first lane cycle must stay
unanswered for 600 cycles (``ANSWER_CYCLES``), and ``busy_tx`` must read 0
once the lanes are back. With output 0 idle, the three wrong versions that
answer such a read send their status word 32 to 38 cycles after it, well
inside that wait. The bench reports an error in place of a result when it
is asked to judge a read lost while the transmit reset is held.
``doc/interface.rst`` needed no change, since it already states that both
accesses are lost and that no status word is sent.

The first form of this check failed ``test=busy_tx`` at bench seed 3 on the
correct sources:

.. code-block:: text

   error: 120295.1 ns cycle 14465: read 8a (first lane cycle after the core reset) answered with 8a000000, 116 cycles after it was sent, expected no status word

The read goes out in the word after the write, and lane 0's marker had
taken the slot between them. With no lane live that marker opened a window,
lane 0 rejoined and the read was answered, which the interface allows,
since only the first lane cycle is lost. The second core reset is now
released only before two word slots of lane 0 without a marker
(``wait_word_end(0, 2)``), and ``test=busy_tx`` passes at seeds 1 to 10.

.. list-table:: Checks of the first lane cycle after a reset
   :header-rows: 1

   * - check
     - up to ``2ea4cc0``
     - at ``cdc6a62``
   * - read after the core reset unanswered
     - transmit reset held, no case can fail it
     - transmit side running, fails in ``config_not_live`` and
       ``config_early``
   * - write after the core reset lost, ``busy`` low in the transmit reset
     - ``config_not_live``
     - ``config_not_live`` and ``config_early``
   * - read after lane 0's reset unanswered
     - no case
     - ``lane_reset_open``
   * - ``test=busy_tx`` alone, simulated time
     - 112 us
     - 122 us
   * - ``make busy-tx-bad``
     - 14 cases, 6 min 29 s
     - 16 cases, 7 min 2 s

Run time
~~~~~~~~

``make busy-tx-bad`` builds the cases four at a time on one thread each and
then runs them four at a time. The bench's C++ is compiled at ``-O0``. At
``-Os`` its largest file, the testbench's, took 2 min 52 s to compile and
at ``-O0`` it takes 21 s, while a run takes 14.5 s in place of 3.3 s. The
fourteen run logs of the ``-O0`` builds equal those of the ``-Os`` builds
but for the simulator's speed lines. Other runs shared the machine, with a
load average of 4 at the start of the first run below, 27 later in it, and
16 to 38 during the others.

.. list-table:: Wall time of the failing cases
   :header-rows: 1

   * - commit
     - cases
     - builds
     - wall time
   * - ``1fdcc24``
     - 6
     - one at a time on four threads, ``-Os``
     - 20 min 7 s
   * - ``2ea4cc0``
     - 14
     - four at a time on one thread each, ``-O0``
     - 6 min 29 s (5 min 25 s in a run of the same cases before the
       commit)
   * - before ``2ea4cc0``, builds alone
     - 14
     - two at a time on two threads each, ``-O0``
     - 8 min 27 s
   * - before ``2ea4cc0``, builds alone
     - 8 new cases
     - four at a time on one thread each, ``-Os``
     - 8 min 41 s
   * - ``cdc6a62``
     - 16
     - four at a time on one thread each, ``-O0``
     - 7 min 2 s, at a load average of about 7

Cause and fix in the bench
--------------------------

The first run of ``test=busy_tx`` failed on the changed chip:

.. code-block:: text

   error: 16420.2 ns cycle 1975: output 0 sends its first byte after the transmit reset with tx_clk edge 16, expected at least 20

The read sampled inside the held transmit reset waits for output 0 as a
status word, and a status word is not popped from a queue, so it leaves
about four transmit edges before a fragment could. The interface gave edge
20 for every first byte. Release 1.2's chip does the same, since the path is
unchanged, but no test of release 1.2 left a read waiting through a
transmit reset. ``doc/interface.rst`` now states that such a status word may
leave from the falling edge after the 15th rising edge, and the bench holds
a status word to edge 16 and a fragment to edge 20. No status word left
before edge 16 in ``test=busy_tx`` at seeds 1 to 8, nor in ``test=status``
and ``test=reset_tx`` at seeds 1 to 3.

Synthesis reference
-------------------

``make synth-mauke_evb_deep-busy_tx`` with the release 1.2 run's partition
views gives ``build/mauke_evb_deep-busy_tx/synth.v``:

.. code-block:: text

   Note: [FLOW-040] 10641 cells, 3240 of them registers, area 7454307.3

against 10,579 cells and 3,239 registers for release 1.2's chip. The one
new register is ``busy_tx_q``. The cell difference is that of a new
synthesis, not of the change, which the layout makes from spare cells.

Layout of the change
--------------------

The ECO stage (``make metal-eco``, ``flow/mauke_evb_deep/eco.tcl``) builds the
change on the base's routed and filled chip from spares alone: 16
``sg13g2_nor2_1``, 12 ``sg13g2_nand2_1``, 3 ``sg13g2_and2_1``, 2
``sg13g2_or2_1``, 3 ``sg13g2_a21oi_1``, 3 ``sg13g2_inv_2``, one
``sg13g2_mux2_1``, the flop ``spare_register_file_1`` for ``busy_tx`` and 10
``sg13g2_antennanp`` beside the gates that ``u_port0``'s ``cfg_valid`` and
``cfg_word`` pins drive. The write decode stands near ``u_port0``'s pins and
the register file (groups ``band0``, ``band1``, ``deskew_release``), the
read decodes in the register file's groups, the four transmit buffers'
ready terms beside each output path (``output0`` to ``output3``,
``band3`` to ``band6``), and the last two gates of each register at the
register. The D inputs of ``u_register_file.status_word_q[0]``,
``status_word_q[13]`` and ``u_free_space.busy_q`` move to the new gates;
their old nets feed the new AND-OR gates. 104 nets are rerouted, the tie
nets of the taken spares among them. The region is in
``doc/figures/mauke_evb_deep_busy_tx_region.png``.

Metal fill is renewed on every 20 um tile that the touched nets' guides
cross and on every tile within 2 um of a wire shape that detailed routing
added. The stage takes each net's wire shapes before and after detailed
routing and compares them: 107 nets changed, the 104 touched and three
untouched neighbours. Before commit ``79d98d0`` fill was renewed on the
guides' tiles alone, and the first release run's design rule check failed
on two touched nets routed beside old fill outside those tiles
(``_00607_`` on Metal3, M3Fil.c, 5 markers; ``eco_write_high`` on Metal5,
M5Fil.c, 2 markers; 0.41 um against 0.42 um). The stage now also renews
the 55 further tiles near new shapes (2,467 fill shapes removed, 33,685
put back) and stops if any fill shape is within 0.42 um of a new wire
shape: 6 such shapes before the renewal, which shows the check failing, and
0 after.

.. list-table:: ECO runs on the base, slack at the stage's extraction, slow corner
   :header-rows: 1

   * - run
     - placement of the gates
     - worst of the four registers
   * - 1
     - stopped: a spare held against repair cannot be disconnected
       (ODB-0370); the stage now releases the spares it takes
     -
   * - 2
     - nearest free spare to a named group
     - -2.65 ns at ``status_word_q[13]``, gates zig-zagging over 1.3 mm
   * - 3
     - nearest to the mean of the inputs' sources
     - +0.14 ns
   * - 4
     - the flag moved into each register's last gate
     - -0.39 ns: the old D logic of bit 13 gained a long wire
   * - 5
     - the last gates taken at their register first
     - +0.10 ns
   * - final
     - the same, on the base with the reworked transmit tree
     - +0.13 ns (``status_word_q[13]``), busy +0.78, bit 0 +2.87,
       ``busy_tx`` +3.92; hold +0.45 ns at least

The stage's end checks (placement, routing, route violations, antennas)
pass, with no violation after detailed routing. ``make base-layers``
passes: all 57 base layers of the base's and the changed chip's GDS are
equal.

Whole sign-off
--------------

Two whole ``signoff run signoff/mauke_evb_deep-busy_tx.toml --record`` on an
earlier base were killed for lack of memory in their design rule checks,
whose decks took 36 GB beside the other runs; ``make signoff`` has since
signed the changed chip off after the other chips.

The first release run, from commit ``1fdcc24``, passed every group of the
changed chip but its design rules (``runs/release-1.3.rst``), which failed
on the fill beside two rerouted wires (Layout of the change).

After the fill fix (commit ``79d98d0``) a whole ``signoff run`` of the
changed chip, without ``--record``, on the layouts of a full rebuild in the
working build gave SIGNOFF FAIL with 31 groups passed and one failed:
design rules passed (three decks, 4,506 s) and LVS passed (24 of 24). The
failed group was ``mutants``, which reported an error of the run and no
result: the bench of the first mutant did not start, since its script was
still open for writing when it was run ("Text file busy"). The clean-clone
CI run was building beside it. That run is not a sign-off of the change.

The release run from a clean checkout of ``48aab66``
(``runs/release-1.3.rst``) signed the changed chip off: SIGNOFF PASS with
31 groups passed, design rules (three decks, 2,204 s), LVS (24 of 24) and
mutants (26 of 30 and 19 of 20) among them, and every project check of
the changed chip passing (flat timing, clocks, scan shift, four-state
reset, IR sum, Gray buses, base layers). The strict antenna deck found no
item on its GDS (``runs/antenna-strict.rst``).

Not checked
-----------

The flag 13 bounds leave out the extra period that a
synchronizer resolving late may add, which simulation does not show. After
the reset of lane 0 only the loss of the whole reset is seen, not the loss
of one of its two causes (Failing cases). The interface gives no upper
bound for the answer to a read, so the 600 cycles in which a lost read must
stay unanswered rest on the 32 to 38 cycles measured in the wrong versions.
The bench changes made after ``1fdcc24`` ran in the release run at
``48aab66``.
