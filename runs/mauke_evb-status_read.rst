Release 1.1: status read by ECO
===============================

Integration asked that the readout software see, by a configuration read on
lane 0, which lanes are aligned, which are in the live set, which throttle
pins are raised and whether busy is raised. Release 1.1 answers these at
read address ``0x94`` (``doc/interface.rst``, Status flags). The change is
an ECO on release 1.0's routed and filled chip. Release 1.0's RTL, constraints
and scripts are unchanged, the partition is not touched, and the RTL and
testbench change is ``eco/status_read.patch``. The ECO stage
(``flow/mauke_evb/eco.tcl``) adds the cells on release 1.0's database.

Start database
--------------

``make`` rebuilds release 1.0's chip, and the ECO stage starts only when
the rebuilt files have the checksums that release 1.0's sign-off report
(``build/signoff/mauke_evb/report.json`` of the release run) lists for them.
They are kept in ``eco/release-1.0.sha256`` and were met in every run below:

.. code-block:: text

   be48b997d521ad00...  build/evb_port/abstract/evb_port.lef
   7ee48aa61e8c1fbe...  build/evb_port/abstract/evb_port_fast.lib
   5c0cbb3e0297a8c5...  build/evb_port/abstract/evb_port_slow.lib
   d934d6207cdfa6ed...  build/evb_port/abstract/evb_port_typ.lib
   33b998d244c496a6...  build/mauke_evb/finish.def
   f6199f2e52be71b6...  build/mauke_evb/synth.v

With one checksum changed, the stage stops before it starts:

.. code-block:: text

   sha256sum: WARNING: 1 computed checksum did NOT match
   the rebuilt database is not release 1.0's

The GDS files are not among them, because the merged layout carries the
time it was written.

Added cells
-----------

The cells were mapped by hand from the patched logic. Release 1.0 answers
0 at ``0x94``, so the new read value can be ORed into the D input of each
status word register in the cycle that loads the word, and the equivalence
check against the patched RTL, synthesized with release 1.0's script, proves
the result.

Estimate, written into the sign-off configuration's ``cells_added`` goal
before the first ECO run: at most 40 cells, that is 18 gates (the decode of
``0x94`` with the settle count at 1 in three gates, two drivers of the
select within the fanout limit of 8, and thirteen AND-OR gates), up to 13
buffers for the flag branches and fanout repairs, and up to 9 antenna
diodes. Sign-off turned out not to count the diodes.

.. list-table:: Cells of the final ECO run
   :header-rows: 1

   * - cells
     - count
     - where
   * - ``eco_status_decode0..2``, ``eco_status_select0..1``
     - 5
     - beside the settle counter of the register file
   * - ``eco_status_bit0..12`` (``sg13g2_a21o_1``)
     - 13
     - beside each status word register
   * - ``eco_status_tap*`` (``sg13g2_buf_4``)
     - 10
     - beside the tap of each flag from further than 300 um
   * - ``eco_status_chain*`` (``sg13g2_buf_4``)
     - 3
     - every 2 mm on the throttle branches of lanes 0, 1 and 2
   * - ``fanout1..4``, ``max_cap5`` (``sg13g2_buf_1``)
     - 5
     - repair of read address bits 0 to 2, of the first select net and of
       lane 0's aligned net
   * - ``eco_status_diode*`` (``sg13g2_antennanp``)
     - 4
     - beside the first gate on a net that a partition drives

Sign-off counts 36 added cells (the diodes left out), none moved, removed
or resized, and 100 nets rerouted. The picture shows the gates beside the
register file (``doc/figures/mauke_evb_eco_region.png``); the tap buffers
stand at the partitions and in the west and middle channels.

.. image:: ../doc/figures/mauke_evb_eco_region.png

ECO runs
--------

All on the same start database. Runs 1 to 4 and 6 were judged by
``signoff run --only`` electrical, slack, frozen and goals (run 1 by more).

1. Repair on placement estimates, flags taken from the nearest true copy
   of their nets: sign-off's netlist reader stopped, because a new net and
   a new cell shared the name ``eco_status_select0``. The nets were renamed
   and the ECO procedures now refuse such a name.
2. Same, renamed: electrical failed, ``max_cap8/X 327.6 fF (at most 300)``.
   Equivalence, structure, crossings, placement, antennas and slack passed.
3. Repair with a fifth of cap and slew margin: ``load_slew10/X 336.7 fF``,
   ``load_slew13/X 323.8 fF``. The repair buffers were ``sg13g2_buf_1``,
   whose limit is 300 fF, on branches of up to 3.4 mm.
4. A second repair on the global routes with two fifths of margin found
   nothing more (334.2 and 326.9 fF at sign-off), and the port slack of
   ``in0_throttle`` read +0.157 ns (release 1.0 +0.453 ns), because the new
   branch hung on the throttle net itself.
5. Repair with a maximum wire length of 850 um gave 42 cells, and chains of
   ``sg13g2_buf_2`` every 800 um 43, both over the estimate; neither was
   signed off. Repair had also resized the chain buffers down.
6. Each flag from further than 300 um taken through an ``sg13g2_buf_4``
   beside its tap (limit 1.2 pF) and buffered again every 2 mm, those
   buffers and every start cell held, repair left to the fanout of the read
   address and to what the global routes show: electrical passes,
   ``in0_throttle`` +0.417 ns, 36 cells. This is the final stage.

Routing of the touched nets took 4 s in the detailed router; the stage
takes about 4 minutes with extraction and fill. Metal fill was taken off
the 810 tiles of 20 um that the touched nets' guides cross (42,448 shapes)
and put back there after routing (45,484 shapes).

Tests
-----

``+test=status`` (in the patch, run 11 of the chip bench) reads ``0x94`` at
rest, with busy raised and lowered, each throttle raised and lowered, lane 1
leaving and rejoining the live set, lane 2 unaligned by a code error, lanes 1
to 3 each held in reset, read in the first lane cycle after its release and
rejoining, after lane 0's reset, after the core reset, in the first lane
cycle after the transmit reset and during traffic, about 90 to 135 reads per
seed in which every flag is exact and 35 to 50 in which one may go either
way. The read's sampling cycle is bounded from the lane and output pins, the
lane flags come from the model and throttle and busy from the pins. It also
reads ``0x93``, ``0x95`` to ``0x97``, ``0x9C``, ``0xB4`` and ``0xD4``, which
must answer as in release 1.0. It passes at seeds 1 to 64.

On release 1.0's RTL, which answers 0, the new bench fails every group of
``0x94`` reads (151 errors at seed 1), for example:

.. code-block:: text

   read 94 (at rest) gives 0000, expected busy 0 throttle 0000 live 1111 aligned 1111 (sampled in cycles 716..722)
   read 94 (busy and every throttle raised) gives 0000, expected busy 1 throttle 1111 live 1111 aligned 1111
   read 94 (lane 2 unaligned by a code error) gives 0000, expected ... live 1x11 aligned 1x11
   read 94 (first lane cycle after the reset of lane 1) gives 0000, expected ... live 1101 aligned 11x1
   read 94 (first lane cycle after the transmit reset) gives 0000, expected ... live 1111 aligned 1111

The checks that release 1.0 passes by design were seen failing on other bad
inputs, kept outside the project: the lost reads after the reset of lane 0
and after the core reset on a bench that expects an answer (``read 94
(negative: at rest) answered with 940000ff, expected no status word``), the
neighbouring addresses on an RTL with a looser decode (``read d4 (...)
gives 255, expected 0``), and the bench's own checks that every flag was read
as a sure 1 and a sure 0 and that a sampling cycle fits (with the busy steps
removed, and with a wrong latency). Eight hand-written mutants of the read
value (busy stuck, a throttle bit inverted, aligned and live swapped, bit 15
set, live stuck at 1, aligned stuck at 0 or 1, throttle bits reversed) were
all caught.

``tb:registers_seed``. ``+test=registers`` failed at seeds 3, 7 and 8
because the output monitor checked every bit in test mode, where bit 0 of
every output and bit 1 of output 0 carry scan outputs. In the RTL the top
chain's output follows the ``in0_data[1]`` pad, and at those seeds lane 0's
frame marker (``8'hFB``) fell inside the test-mode window:

.. code-block:: text

   seed 3: error: 79493.8 ns cycle 9559: output 0 sends bebebcbc with code 1111

The design is right. The monitor now takes a byte as idle when its other bits
are idle, while ``test_mode`` is high and for one core period after it falls
(the pad mux lags in a netlist). With the fix ``+test=registers`` passes at
every seed from 1 to 20 on release 1.0's RTL, and on the patched RTL; the
narrowed check still fails on a flipped bit 1 of output 1 and bit 2 of
output 0 in test mode. The fix is in release 1.0's bench (``tb/``) and in the
patch.

Sign-off
--------

Two ``make signoff SIGNOFF_FLAGS=--record`` runs from clean checkouts built
release 1.0's chip and the ECO chip and signed off all three configurations.
In both the rebuilt start database met release 1.0's checksums, and the ECO
stage wrote the same DEF.

The first, of commit ``f5e3b37``, gave

.. code-block:: text

   SIGNOFF PASS evb_port: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS mauke_evb: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS mauke_evb-status_read: 31 passed; not applicable: rebuilt, faults, record

and every project check passed on both chips but the IR-drop sum of the ECO
chip, which stopped on its own name check:

.. code-block:: text

   IR FAIL: build/signoff/mauke_evb-status_read/report.json is the report of 'mauke_evb-status_read', not of mauke_evb

The script now takes the run's name (commit ``dbdaa2e``), and on the same
run it reads VDD 0.510% and VSS 0.443% for both levels together. The
release 1.1 run is the second, of commit ``dbdaa2e``. It gave the same
verdicts, every project check on both chips passed, and ``make signoff``
ended with status 0 after 86 minutes, with both chips signed off side by
side. Its figures, below and in ``runs/signoff.csv``, equal the first run's
but for the simulators' run times.

Release 1.1 is commit ``dbdaa2e``. The ECO chip is signed off, and release
1.0's design still builds and signs off from the same checkout. The table
gives the targets of the ECO at the slow corner with 5% OCV, from the
release 1.1 run.

.. list-table:: ECO targets, release 1.0 against the ECO chip
   :header-rows: 1

   * - target or figure
     - specification or target
     - release 1.0
     - ECO chip
     - source
   * - cells added, moved, removed
     - at most 40, 0, 0
     -
     - 36, 0, 0
     - ECO ``frozen``, ``goals``
   * - ports, pins, pin order, outline, placement, clock tree
     - unchanged
     -
     - 0 changes
     - ECO ``frozen``
   * - nets rerouted
     -
     -
     - 100
     - ECO ``frozen``
   * - chip setup and hold, both modes, three corners
     - no negative slack
     - +0.410 ns, +0.092 ns
     - +0.410 ns, +0.092 ns
     - ``slack``
   * - throttle and busy to pin (timed 1.8 ns tighter)
     - 10 ns
     - +0.453 ns
     - +0.417 ns
     - ``slack``
   * - flat timing, func and shift, slow and fast
     - no negative slack
     - +0.195 ns, +0.082 ns
     - +0.159 ns, +0.082 ns
     - ``make flat-timing``, ``make checks-eco``
   * - equivalence with the patched RTL's synthesis, RTL check
     - proved
     -
     - pass, pass
     - ECO ``equiv``, ``rtl``
   * - testbench on RTL and netlists, eleven runs
     - pass
     -
     - pass
     - ECO ``bench``, ``gatesim``
   * - mutants of the patched RTL
     - 26 of 30, 14 of 20
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
     - ``mutants``
   * - DRC with density, LVS, antennas, routing, grid
     - clean
     - pass
     - pass
     - ``drc``, ``lvs``, ``antenna``, ``routing``, ``grid``
   * - Gray buses, clocks, scan shift, four-state reset
     - as release 1.0
     - pass
     - pass, within 1 ps
     - ``make checks-eco``
   * - static IR drop, chip and sum of both levels
     - 2.0%, 3%
     - VDD 0.306%, 0.510%
     - VDD 0.306%, 0.510%
     - ``ir``, ``make checks-eco``
   * - power, ``+test=workload``, typical corner
     -
     - 153.402 mW
     - 153.405 mW
     - ``power``
   * - cell area, placed cells
     -
     - 321,862 um2, 15,600
     - 322,334 um2, 15,640
     - ``placement``

.. list-table:: ECO frozen figures and targets
   :header-rows: 1

   * - figure
     - target
     - ECO chip
   * - ``cells_added``
     - at most 40
     - 36
   * - ``cells_moved``, ``cells_removed``
     - 0
     - 0, 0
   * - ``cells_resized``
     -
     - 0
   * - ``nets_rerouted``
     -
     - 100
   * - kept: ports, pins, pin order, outline, placement, clock tree
     - no change
     - 0 changes each

Nothing was left out of ``keep``. Scan chains are not a kept item of sign-off;
the ECO adds no register, and the scan shift simulation passes through all
five chains of the ECO netlist.

.. list-table:: Setup and hold slack (ns), sign-off, release 1.0 against the ECO chip
   :header-rows: 1

   * - mode and corner
     - setup 1.0
     - setup 1.1
     - hold 1.0
     - hold 1.1
   * - func, slow
     - +0.443
     - +0.417
     - +0.362
     - +0.362
   * - func, typical
     - +0.650
     - +0.650
     - +0.187
     - +0.187
   * - func, fast
     - +0.410
     - +0.410
     - +0.092
     - +0.092
   * - shift, slow
     - +1.102
     - +1.102
     - +0.129
     - +0.129
   * - shift, typical
     - +2.347
     - +2.347
     - +0.122
     - +0.122
   * - shift, fast
     - +2.996
     - +2.996
     - +0.092
     - +0.092

The one change is the worst setup path at slow, which is now the
``in0_throttle`` port (+0.453 ns in release 1.0, +0.417 ns), against the
port bound that is 1.8 ns tighter than the specification. The tap buffer
and diode of the throttle flag of lane 0 load that net. Flat timing across
the hierarchy reads the same path at +0.159 ns (release 1.0 +0.195 ns).
The new paths through the AND-OR gates have about 2 ns of setup slack at
slow in the ECO stage's own report.

.. list-table:: Other figures, release 1.0 against the ECO chip
   :header-rows: 1

   * - figure
     - release 1.0
     - ECO chip
   * - placed cells (sign-off, fill left out)
     - 15,600
     - 15,640
   * - cell area
     - 321,862 um2
     - 322,334 um2
   * - wire length
     - 2,843,818 um
     - 2,859,360 um
   * - power, ``+test=workload``, typical
     - 153.402 mW
     - 153.405 mW
   * - static IR drop of the chip, VDD
     - 0.306%
     - 0.306%
   * - Gray buses, clocks (insertion, skew)
     - pass
     - pass, each figure within 1 ps of release 1.0's
   * - mutants of the chip's draw
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20

The drawn mutants of the patched RTL fall outside the register file's new
logic, so the hand-written mutants above stand in for them there.

Hand-off
--------

``make handoff`` in the same checkout built ``build/handoff/mauke_evb-status_read``
(GDS, netlist, SPEF per corner, SDC per mode, pad order, six timing reports
and the run's report) next to release 1.0's folders, with the checksums of
the GDS and the constraints matching those that the run read.

Closed
------

Release 1.1 closes the status read at ``0x94`` in the interface, model,
bench and RTL patch, the ECO stage on release 1.0's database with its own
sign-off configuration and targets, the project's checks and hand-off views
of the ECO chip, and ``+test=registers`` at every seed from 1 to 20. The
testbench has eleven runs.

Not run
-------

No gate-level simulation with cell delays was run, as for release 1.0. The
stricter antenna deck of the kit was not run on the ECO chip. A mutant draw
with another seed (``--seed 2``) catches 24 of 30 on release 1.0 and on the
patched sources alike, below the bar of 26; sign-off's own draw is the one
that counts, and the survivors of the other draw were not worked on. The
status read's test reads lane 0's aligned and live flags only as 1, because a
read is answered only while lane 0 is live.
