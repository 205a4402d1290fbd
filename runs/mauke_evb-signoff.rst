Chip sign-off
=============

The first whole sign-off run of the chip was made on the routed, filled
chip of commit ``ea15b3e`` with ``patience = 3``
(``signoff run signoff/mauke_evb.toml``, started on the build of that
commit).

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  crossings    8 of 8 items passed
   PASS  bench        18 of 18 items passed
   PASS  slack        45 of 45 items passed
   PASS  coverage     3 of 3 items passed
   FAIL  equiv        5 of 6 items passed
           fail outputs: 1 of 45 outputs differ from the synthesised netlist: out0_data[1]
   PASS  gatesim      20 of 20 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        8 of 8 items passed
   FAIL  rtl          4 of 6 items passed
           fail outputs: 1 of 45 outputs differ from the RTL: out0_data[1]
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          23 of 23 items passed

Equivalence failed on ``out0_data[1]`` only. The chip's own scan chain,
stitched after synthesis, ends on the scan mux of that pad, whose test-mode
input the RTL ties to the chain's scan input, and the run compared with
``test_mode`` free. The configuration now holds ``test_mode`` at 0 as well as
``scan_en``, and ``--only equiv,rtl`` then passed both checks (6 of 6 each).
Test mode is covered by the scan shift simulation through all five chains.

Static IR drop at the pads' supply pins: VDD 0.30%, VSS 0.28% (chip limit
2.0%). With the partition's 0.210% and 0.171% the two levels drop 0.51% and
0.45% together against 3%, added by hand from the two runs' reports.

The main figures were recorded with ``--record`` in ``runs/signoff.csv``:
setup +0.311 ns, hold +0.081 ns, power 152.19 mW (pads included), cell area
325,680 um2 at this level.

Open: the levels check cannot pass while the partition's run is open on its
mutant bar. DRC with the density rules had not finished when this record
was written; the flow's own run of the kit's density deck fails on Activ,
gate poly and 26 windows of Metal1 to Metal5 (``runs/mauke_evb-route.rst``).
