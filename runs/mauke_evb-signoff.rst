Chip sign-off
=============

The first whole sign-off run of the chip was made on the routed, filled
chip of commit ``ea15b3e`` with ``patience = 3``
(``signoff run signoff/mauke_evb.toml``). It took 82 minutes, 68 of them in
DRC with the density rules.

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
   FAIL  drc          3 of 10 items passed
           fail rule/AFil.g: Min. global Activ density [%]: 35.00
           fail rule/GFil.g: Min. global GatPoly density [%]: 15.00
           fail rule/M2Fil.h: 11 windows of 800 x 800 um under 25% Metal2 coverage
   FAIL  levels       0 of 1 items passed
   SIGNOFF FAIL mauke_evb (not signed off): 26 passed; failed: equiv, rtl, drc, levels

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

DRC failed on the density rules alone: the global Activ and gate poly
densities, and the 800 um window coverage of Metal1 (1 window), Metal2 (11),
Metal3 (8), Metal4 (4) and Metal5 (2). The fill runs the kit's filler
without its Activ and poly step, whose full run had not ended in half an
hour on a die of this size. An own fill in tiles, as the kit's notes
suggest, is the next step. The 1,469 markers where a bond pad meets its I/O
cell are not counted by sign-off.

The levels check fails while the partition's whole run is open on its mutant
bar. The record check found the main figures of the partial ``--record`` run
within 2%, and lacks the bench and exception figures until a whole run
records them.
