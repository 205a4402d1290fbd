Strict antenna deck on the derivative
=====================================

The derivative chip places four hardened ``evb_port_deep`` partitions, and
every signal between a partition and the top crosses the partition's edge.
The router judges such a net by the antenna areas of the partition's
abstract alone, so the chip's route stage places an ``sg13g2_antennanp``
beside each partition input and beside each gate that a partition output
drives (``flow/mauke_evb/route.tcl``). In the release 1.2 run, sign-off's
antenna check passed both levels (0 nets, 60 s on the partition and 400 s
on the chip), and the kit's ``antenna.drc`` passes them too. Neither sees a
gate whose only discharge path is joined by a metal above the wire that
charges it. This run checks the released layouts of both levels with a
stricter copy of the kit's deck, to tell whether the partitions' edges
need antenna diodes that they do not have now.

The kit's deck and the strict copy
----------------------------------

The kit's deck extracts the nets once for every metal and via, adding one
layer at a time, so that each layer's area is counted on the net as it
stands when that layer is etched. It divides that area by the gate area of
the net and adds the quotients from Metal1 upwards. A single flag then
chooses the limits, and it is set when diffusion of more than 0.16 um2 is
on the net once every layer up to TopMetal2 is joined. The diffusion counted is every
source and drain region, so the drain of the driving cell sets the flag as
well as an ``sg13g2_antennanp`` does. With the flag set the limits are
20000 on metal (Ant.e) and 500 on vias (Ant.f), without it 200 (Ant.b) and
20 (Ant.d). A gate that a long Metal2 wire charges while its driver is
joined only through Metal4 is therefore held to 20000.

``scripts/antenna_strict.py`` writes a copy of the deck into the output
folder at every run, with three edits. Each edit must match the kit's text
exactly once, or the check fails before klayout starts.

- The flag is always 0, so every gate is held to Ant.b (200) and Ant.d
  (20).
- A layer's quotient is taken as 0 where diffusion of more than 0.16 um2 is
  already on the net at that layer's own step. A driver or diode joined
  through the same layer or a lower one excuses the layer, and one joined
  higher up does not.
- The copy reads the rule values from the kit's folder, because it runs
  from ``build/``.

A quotient over the limit stays in the sums of every layer above it, so
one gate input gives an item at every metal from the one that broke the
rule up to TopMetal2, and the items come twice for an inverter's input
(one for each transistor gate). The counts therefore give gate shapes
apart from items.

Every item of the report is read with ``klayout.rdb``. The ratio of an
Ant.b or Ant.d item is the sum named by its layer (``sum_m1_m3`` for
``Ant.b_Metal3``). A ratio up to 1.1 times the limit stands (220 on metal,
22 on vias), and a higher one fails. Ant.a and Ant.c come from the deck's
``antenna_check``, which reports the gate without its ratio, and Ant.g to
Ant.i judge the diodes' own shapes, so each of their items fails. A missing
or unreadable report, an item without its value, a klayout error and a run
over the time-out (``ANTENNA_TIMEOUT``, 5 hours) fail as well. ``scripts/antenna_places.py``
finds each gate shape of a report in the routed DEF and names the cell, its
input nets, their diodes and the partition pins that they reach.

Commands
--------

The released layouts are those of the release 1.2 build, the same files
whose checksums that run's sign-off reports list (partition ``e85f7bb2``,
chip ``efc1a750``). The two levels were started side by side at 4 threads
each, and the kit's own deck ran on both beside them:

.. code-block:: text

   scripts/antenna_strict.py REL/evb_port_deep/evb_port_deep_filled.gds --top evb_port_deep \
     --out build/evb_port_deep/antenna_strict --threads 4
   scripts/antenna_strict.py REL/mauke_evb_deep/mauke_evb_deep_filled.gds --top mauke_evb_deep \
     --out build/mauke_evb_deep/antenna_strict --threads 4
   scripts/antenna_strict.py ... --out build/LEVEL/antenna_kit --kit
   make antenna-strict-evb_port_deep ANTENNA_LAYOUTS=REL
   make antenna-strict-bad

``REL`` stands for the release 1.2 build folder. The first two runs were
started from an early state of the script that ran the deck but did not
yet read its report, and their reports were judged afterwards with
``--report``. ``make antenna-strict-evb_port_deep`` then ran the partition
once more through the make target, from deck to verdict.

Results
-------

Neither level has an item under the strict copy, so no gate at the
partitions' edges, nor anywhere else, has a ratio over 200 once a driver
joined above the charging metal no longer counts. The 220 that may stand
was not needed. The 1180 ``partition_diode_*`` cells that the chip's route
stage placed are therefore enough, and the base layers need no further
antenna diodes. With no violation there is no net or partition pin to
name.

.. list-table::
   :header-rows: 1

   * - level
     - deck
     - items
     - verdict
     - wall time
     - peak memory
   * - ``evb_port_deep``
     - strict
     - 0
     - ``ANTENNA STRICT PASS``
     - 5 min 42 s beside the chip, 8 min 29 s by make beside both chip runs
     - 1.23 GB
   * - ``evb_port_deep``
     - kit
     - 0
     - ``ANTENNA KIT PASS``
     - 8 min 5 s
     - 1.92 GB
   * - ``mauke_evb_deep``
     - strict
     - 0
     - ``ANTENNA STRICT PASS``
     - 2 h 47 min 20 s
     - 2.24 GB
   * - ``mauke_evb_deep``
     - kit
     - 0
     - ``ANTENNA KIT PASS``
     - 2 h 50 min 25 s
     - 3.76 GB

The chip's runs shared the machine with sign-off runs of another build,
which held the load between 12 and 20 on 15 cores and its free memory
down to 3 GB at times. Each of the chip's 13 extraction steps took 6
minutes at the start and 14 to 20 minutes later, against 10 to 20 s for
the partition's.

.. code-block:: text

   deck build/mauke_evb_deep/antenna_strict/antenna_strict.drc on REL/mauke_evb_deep/mauke_evb_deep_filled.gds (mauke_evb_deep), 4 threads, 10040 s
   ANTENNA STRICT PASS: 0 items at 0 gate shapes, 0 over the limit, 0 over the allowance (1.1 times the limit, 220 for Ant.b), 0 unread
   deck build/evb_port_deep/antenna_strict/antenna_strict.drc on REL/evb_port_deep/evb_port_deep_filled.gds (evb_port_deep), 4 threads, 505 s
   ANTENNA STRICT PASS: 0 items at 0 gate shapes, 0 over the limit, 0 over the allowance (1.1 times the limit, 220 for Ant.b), 0 unread

Almost the whole run time is netlist extraction, which klayout does on one
core, so the four threads change little (347 s of processor time in 342 s
of the partition's deck). The first time-out of 3 hours would have failed
the chip on a loaded machine, so the check now waits 5 hours.

Chip without its partition diodes
---------------------------------

To see that the strict copy finds the partitions' edges at all, a scratch
copy of the released chip layout was written with its 1180
``partition_diode_*`` instances taken out of the top cell (matched by
their DEF placements, not committed) and checked as above. It fails with
282 gate shapes, 252 of them over 220, and every one of them is on a net
that crosses a partition edge:

.. code-block:: text

   deck .../antenna_strict.drc on .../mauke_evb_deep_no_partition_diodes.gds (mauke_evb_deep), 4 threads, 9808 s
   ANTENNA STRICT FAIL: 1182 items at 282 gate shapes, 1182 over the limit, 1062 over the allowance (1.1 times the limit, 220 for Ant.b), 0 unread, worst ratio 1585.2

``scripts/antenna_places.py`` on that report and the released DEF (the
DEF still lists the diodes):

.. code-block:: text

   Ant.b_Metal4 and 3 above, worst 1585.2, at (513.24, 649.36) in hold505 (sg13g2_dlygate4sd2_1): A _00505_ (3 pins, 1 diodes, block pin u_port0/xbar_data[73])
   Ant.b_Metal4 and 3 above, worst 1066.0, at (1861.57, 552.91) in hold644 (sg13g2_buf_1): A _00737_ (3 pins, 1 diodes, block pin u_port3/xbar_data[75])
   Ant.b_Metal3 and 4 above, worst 952.8, at (797.88, 2032.62) inside u_port1 (evb_port_deep) at (407.64, 10.32) in its own coordinates

.. list-table::
   :header-rows: 1

   * - where the gate is
     - gate shapes
     - nets
   * - top cells driven by a partition output (``xbar_data``, ``xbar_len``,
       ``xbar_valid``, ``xbar_ready``, ``cfg_count``, ``cfg_k_fair``,
       ``fs_held``, ``scan_out``)
     - 210 (40, 62, 52 and 56 at ``u_port0`` to ``u_port3``)
     - 105
   * - inside a partition on a net that leaves it (the partition alone
       passes), 66 within 21 um of its edge and 6 at 56 to 104 um
     - 72 (2, 18, 32 and 20 in ``u_port0`` to ``u_port3``)
     -

The first metal over the limit is Metal4 for 196 gate shapes, Metal3 for
64, Metal5 for 18 and Metal2 for 4. So the released chip passes only
because of its partition diodes, and the strict check would name the pins
of any that were missing. This run took 2 h 43 min (2.45 GB). The kit's
own deck was not run on this copy, so how many of the 282 it would pass
is not known.

Release 1.3's layouts
---------------------

The strict copy ran on release 1.3's base (spare cells in both levels, the
reworked transmit tree) and on its changed chip, with the GDS files of the
build at ``97d543e``. Their databases match the base checksums in
``eco/busy_tx-base.sha256``, and ``scripts/gds_content.py`` reads each of
the three GDS files as equal in content to the one that the release run
at ``1fdcc24`` built (the GDS merge writes a cell's elements in a varying
order, so the files differ byte for byte). The base chip's and the changed
chip's GDS differ in that reading, as they must.

.. list-table::
   :header-rows: 1

   * - GDS
     - items
     - verdict
     - wall time
   * - base partition ``evb_port_deep``
     - 0
     - ``ANTENNA STRICT PASS``
     - 14 min 11 s
   * - base chip ``mauke_evb_deep``
     - 0
     - ``ANTENNA STRICT PASS``
     - 2 h 38 min 56 s
   * - changed chip ``mauke_evb_deep-busy_tx``
     - 0
     - ``ANTENNA STRICT PASS``
     - 2 h 40 min 42 s

.. code-block:: text

   deck build/mauke_evb_deep/antenna_strict/antenna_strict.drc on build/mauke_evb_deep/mauke_evb_deep_filled.gds (mauke_evb_deep), 4 threads, 9536 s
   ANTENNA STRICT PASS: 0 items at 0 gate shapes, 0 over the limit, 0 over the allowance (1.1 times the limit, 220 for Ant.b), 0 unread
   deck build/mauke_evb_deep-busy_tx/antenna_strict/antenna_strict.drc on build/mauke_evb_deep-busy_tx/mauke_evb_deep_filled.gds (mauke_evb_deep), 4 threads, 9642 s
   ANTENNA STRICT PASS: 0 items at 0 gate shapes, 0 over the limit, 0 over the allowance (1.1 times the limit, 220 for Ant.b), 0 unread

The two chip runs went side by side, by ``make antenna-strict-mauke_evb_deep``
and ``make antenna-strict-busy-tx``, beside the release run's build and its
chip sign-off runs. No ratio over 200 was found, so no diode was added to
the base. The kit's own deck was not run on these layouts.

After the fill fix
------------------

The changed chip's metal fill was renewed after these runs (commit
``79d98d0``, ``mauke_evb_deep-busy_tx.rst``), so its GDS changed. The strict
copy ran again on the changed chip of the release run from a clean
checkout of ``48aab66`` (``release-1.3.rst``), by
``make antenna-strict-busy-tx`` at the lowest memory priority beside that
run's sign-off, started once the run's filled GDS existed:

.. code-block:: text

   deck build/mauke_evb_deep-busy_tx/antenna_strict/antenna_strict.drc on build/mauke_evb_deep-busy_tx/mauke_evb_deep_filled.gds (mauke_evb_deep), 4 threads, 5758 s
   ANTENNA STRICT PASS: 0 items at 0 gate shapes, 0 over the limit, 0 over the allowance (1.1 times the limit, 220 for Ant.b), 0 unread

The base's two levels were not checked again, since their databases meet
the same base checksums as before.

Failing cases
-------------

``tests/cases/antenna_gate_wire.py`` builds a small layout at run time from
the kit's cells, with two top cells. In ``antenna_no_diode`` the input of an
``sg13g2_inv_1`` (0.2418 um2 of gate) is joined to 400 um of Metal2 and to
nothing else. ``antenna_late_driver`` has the same wire, and an
``sg13g2_buf_8`` drives it through a via stack to Metal4 at its far end,
so the driver's drain reaches the gate only once Metal4 is drawn.
``make antenna-strict-bad`` must see the strict check fail on both and the
kit's own deck pass the second:

.. code-block:: text

   antenna_no_diode fails as it should:
   ANTENNA STRICT FAIL: 12 items at 2 gate shapes, 12 over the limit, 12 over the allowance (1.1 times the limit, 220 for Ant.b), 0 unread, worst ratio 331.5
   antenna_late_driver fails as it should:
   ANTENNA STRICT FAIL: 12 items at 2 gate shapes, 12 over the limit, 12 over the allowance (1.1 times the limit, 220 for Ant.b), 0 unread, worst ratio 332.1
   antenna_late_driver passes the kit's own deck:
   ANTENNA KIT PASS: 0 items at 0 gate shapes, 0 over the limit, 0 over the allowance (1.1 times the limit, 220 for Ant.b), 0 unread

The items of the late driver, one line for each transistor gate and metal:

.. code-block:: text

   Ant.b_Metal2         331.8 (sum_m1_m2, limit 200, most from m2_ratio 331.3)  (0.72, 0.96)  FAIL over 220
   Ant.b_Metal2         331.8 (sum_m1_m2, limit 200, most from m2_ratio 331.3)  (0.72, 2.64)  FAIL over 220
   Ant.b_Metal3         332.1 (sum_m1_m3, limit 200, most from m2_ratio 331.3)  (0.72, 0.96)  FAIL over 220
   ...
   Ant.b_TopMetal2      332.1 (sum_m1_tm2, limit 200, most from m2_ratio 331.3)  (0.72, 2.64)  FAIL over 220

The kit's deck fails ``antenna_no_diode`` as well (12 items, 331.5), so
only the late driver separates the two decks. A missing layout, a top cell
that is not in the layout (klayout stops with status 1) and a time-out of
1 s each ended in ``ANTENNA STRICT FAIL`` with the reason, and a copy of
the kit's deck whose diode flag read ``0.2`` in place of ``0.16`` stopped
the edits at the one that did not match.

Not checked
-----------

Release 1.0's levels and release 1.1's ECO chip were not checked with the
strict copy, and the make targets cover only the derivative's two levels.
The chip's strict run went through the script and not through
``make antenna-strict-mauke_evb_deep``, which was not run on the chip.

The strict copy still counts any drain that is joined at or below a metal
as protection for that metal, as the kit's rules intend, and it checks the
size of a diode only through the kit's Ant.g. The allowance of 1.1 times
the limit is also applied to the via rules (22 against 20), and no via
item occurred. Ant.a and Ant.c items carry no ratio and would fail
unjudged. None occurred.

The check is not part of ``make signoff`` or of CI, because the chip takes
about three hours. CI runs only the failing cases. No real layout with a
diode taken out is committed as a failing case, since its check takes
close to three hours.
