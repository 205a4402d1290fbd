Release 1.1: status read by ECO
===============================

Integration asked that the readout software see, by a configuration read on
lane 0, which lanes are aligned, which are in the live set, which throttle
pins are raised and whether busy is raised. Release 1.1 answers these at
read address ``0x94`` (``doc/interface.rst``, Status flags). The change is
an ECO on release 1.0's routed and filled chip. Release 1.0's RTL, constraints
and scripts are unchanged, the partition is not touched, and the RTL and
testbench change is ``eco/status_read.patch``.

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
buffers on the flag branches and the fanout repairs, and the antenna diodes,
which sign-off does not count.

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

All on the same start database, judged by ``signoff run --only``
electrical, slack, frozen and goals.

1. Repair on placement estimates, flags taken from the nearest true copy
   of their nets: sign-off's netlist reader stopped, because a new net and
   a new cell shared the name ``eco_status_select0``. The nets were renamed
   and the ECO procedures now refuse such a name.
2. Same, renamed: electrical failed, ``max_cap8/X 327.6 fF (at most 300)``.
3. Repair with a fifth of cap and slew margin, then again on the global
   routes: ``load_slew10/X 336.7 fF``, ``load_slew13/X 323.8 fF``, and the
   port slack of ``in0_throttle`` fell from +0.429 to +0.157 ns, because
   the new branch hung on the throttle net itself. The buffers that repair
   chose were ``sg13g2_buf_1``, whose limit is 300 fF, on branches of up to
   3.4 mm.
4. Each far flag taken through an ``sg13g2_buf_4`` beside its tap (limit
   1.2 pF) and buffered again every 2 mm, repair held to the touched nets:
   electrical passes, ``in0_throttle`` +0.417 ns, 36 cells. This is the
   final stage.

Routing of the touched nets took 4 s in the detailed router; the stage
takes about 4 minutes with extraction and fill. Metal fill was taken off
the 810 tiles of 20 um that the touched nets' guides cross (42,448 shapes)
and put back there after routing (45,484 shapes).

Sign-off
--------

To be filled from the release 1.1 run.

Not run
-------

To be filled.
