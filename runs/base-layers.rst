Base layers of a metal-only change
==================================

A metal-only change of the derivative chip (``mauke_evb_deep``) may change
its metal, via and metal fill layers, but no layer that a base mask is made
from. ``make base-layers`` compares those layers of ``BASE_LAYERS_CHANGED``
(by default ``build/mauke_evb_deep-busy_tx/mauke_evb_deep_filled.gds``) with
``BASE_LAYERS_BASE`` (by default the derivative's own filled GDS) and passes
only when every one of them is equal. The changed chip has not been built
yet, so the check was tried at commit ``2c861bf`` on the filled GDS of the
release 1.2 run (``f088d98``), against itself and against cases made from it.

Layers
------

``scripts/base_layers.py`` names the base layers and takes their GDS
numbers from the kit's layer table (``sg13g2.lyp`` in the kit's KLayout
``tech`` folder) on every run. A name that the table does not have fails the
check. The layers are chosen by name because the kit's numbers do not follow
the process: NWell (31), pSD (14), SalBlock (28), ThickGateOx (44), PWell (46),
nBuLay (32) and EXTBlock (111) lie above Metal1 (8), and Passiv (9) lies
below it. The run resolved 57 layers:

.. list-table::
   :header-rows: 1

   * - group
     - layers (GDS layer/datatype)
   * - active and gate poly, with their fill
     - Activ.drawing 1/0, Activ.pin 1/2, Activ.mask 1/20, Activ.filler 1/22,
       Activ.OPC 1/26, Activ.iOPC 1/27, GatPoly.drawing 5/0, GatPoly.pin 5/2,
       GatPoly.filler 5/22, GatPoly.OPC 5/26, GatPoly.iOPC 5/27,
       Cont.drawing 6/0, Cont.OPC 6/26
   * - wells and buried layer
     - NWell.drawing 31/0, NWell.pin 31/2, isoNWell.drawing 257/0,
       PWell.drawing 46/0, PWell.pin 46/2, PWell.block 46/21,
       nBuLay.drawing 32/0, nBuLay.pin 32/2, nBuLay.block 32/21,
       nBuLayCut.drawing 131/0, RedBuLay.drawing 92/0
   * - implants
     - pSD.drawing 14/0, nSD.drawing 7/0, nSD.block 7/21, EXTBlock.drawing
       111/0, NLDB.drawing 15/0, PLDB.drawing 45/0, NLDD.drawing 112/0,
       PLDD.drawing 113/0, NExt.drawing 114/0, PExt.drawing 115/0,
       NExtHV.drawing 116/0, PExtHV.drawing 117/0, INLDPWL.drawing 127/0
   * - gate oxide, salicide block, poly resistors
     - ThickGateOx.drawing 44/0, SalBlock.drawing 28/0, PolyRes.drawing
       128/0, PolyRes.pin 128/2
   * - bipolar transistor
     - BiWind.drawing 3/0, BiWind.OPC 3/26, BasPoly.drawing 13/0,
       BasPoly.pin 13/2, EmWind.drawing 33/0, EmWind.OPC 33/26,
       EmWind3.drawing 90/0, EmWiHV.drawing 156/0, EmWiHV3.drawing 91/0,
       EmPoly.drawing 55/0, DeepCo.drawing 35/0, ColOpen.drawing 101/0,
       ColWind.drawing 139/0
   * - floating-gate memory
     - FGEtch.drawing 153/0, CtrGat.drawing 154/0, FGImp.drawing 155/0

The chip has shapes on ten of them. Their flat shape counts in release
1.2's GDS are Activ 9,561,692, Activ fill 49,821, GatPoly 7,289,273,
GatPoly fill 15,819, Cont 29,261,299, NWell 1,586,587, pSD 2,103,060,
EXTBlock 64, ThickGateOx 272 and SalBlock 64. The 16 SRAM macros hold
9,864,080 of the contacts. No cell of the chip draws nSD.

Comparison
----------

Both files are read whole, and each layer is taken from every cell below
the top cell, the partitions, SRAM macros, pads, seal ring and fill cells
included, as one flat layer. The XOR of the two is computed in KLayout's
hierarchical mode, four threads, and a layer passes when it is empty. The
shape counts are printed for reference only, so the same geometry drawn
with other shapes passes. ``--tiled`` computes the same XOR flat in 400 um
tiles. It gave the same areas and extents as the hierarchical mode on all
three failing cases and took three to five times as long.

The check also fails on a missing or unreadable GDS file or layer table,
on top cells of different names, on more than one top cell in a file, on
different database units, and on a base file without Activ, GatPoly or
Cont, which cannot be a chip layout. Every failure prints a ``FAIL`` line
and ``BASE LAYERS FAIL``, and the script exits with 1. The make targets
read the last line as well as the exit status, so a crash is never a pass.

Cases
-----

``make base-layers-bad`` writes the cases with
``scripts/base_layers_cases.py`` from ``BASE_LAYERS_BASE`` into
``build/base_layers/cases`` and passes only when the check fails on each
for its own layers. ``make base-layers-metal`` passes only when the two
metal changes pass. Both targets were run with ``BASE_LAYERS_BASE`` set to
release 1.2's GDS. The run times are those that the script reports once
it has compared the files, the first row's that of ``make base-layers``.

.. list-table::
   :header-rows: 1

   * - case
     - change
     - result
     - run time
   * - none, the GDS against itself
     -
     - BASE LAYERS PASS
     - 78 s
   * - ``moved_cell``
     - ``sg13g2_buf_1`` at (1269.12, 370.44) um moved by one site, 0.48 um
     - FAIL on Activ, GatPoly, Cont and pSD
     - 74 s
   * - ``psd_shape``
     - the larger pSD shape of the same cell, in a copy of the cell for that
       instance, moved by 0.1 um
     - FAIL on pSD alone
     - 82 s
   * - ``activ_fill``
     - one Activ fill square at (383.4, 669.6) um, taken out of its array,
       moved by 1 um
     - FAIL on Activ.filler alone
     - 51 s
   * - ``renamed_top``
     - top cell renamed ``mauke_evb_deep_renamed``
     - FAIL, top cells differ
     - 4 s
   * - ``no_psd``
     - the kit's layer table without pSD.drawing, copied into the build
       folder
     - FAIL, name not in the table
     - under 1 s
   * - ``missing``
     - a GDS file that does not exist
     - FAIL, file missing
     - under 1 s
   * - ``metal_fill``
     - one Metal1 fill square moved by 1 um
     - BASE LAYERS PASS
     - 70 s
   * - ``metal2_shape``
     - one Metal2 shape of the top level moved by 1 um
     - BASE LAYERS PASS
     - 75 s

The lines of the failing cases:

.. code-block:: text

   moved_cell fails as it should:
   Activ.drawing            1/0     9561692     9561692       1.9296 FAIL in (1269.12,370.29;1271.21,373.62)
   GatPoly.drawing          5/0     7289273     7289273       1.3324 FAIL in (1269.485,370.83;1270.82,373.8)
   Cont.drawing             6/0    29261299    29261299       0.5808 FAIL in (1269.28,370.36;1271.14,373.55)
   pSD.drawing             14/0     2103060     2103060       0.7590 FAIL in (1269.19,370.26;1269.535,374.04)
   BASE LAYERS FAIL
   psd_shape fails as it should:
   pSD.drawing             14/0     2103060     2103060       0.3835 FAIL in (1269.055,372.2;1271.11,374.14)
   BASE LAYERS FAIL
   activ_fill fails as it should:
   Activ.filler            1/22       49821       49821       8.2800 FAIL in (383.8,670;389.2,674.6)
   BASE LAYERS FAIL
   renamed_top fails as it should:
   FAIL top cells differ: mauke_evb_deep and mauke_evb_deep_renamed
   no_psd fails as it should:
   FAIL the layer table build/base_layers/cases/no_psd.lyp does not have pSD.drawing
   missing fails as it should:
   FAIL build/base_layers/cases/missing.gds is missing

The XOR areas are in um2. The moved cell's pSD differs as well, on a strip
along its left edge that the pSD of the cell to its left does not cover, so
the target allows pSD and NWell to differ in that case. The fill square's
XOR is 8.28 um2 and not 2 x 4.6 um2, because the moved square overlaps its
neighbour by 0.2 um. Both targets together ran in 6 min 35 s, 27 s of it
writing the cases, and in 5 min 48 s in an earlier run of the same code.
The run times vary by about 20 s from run to run. The check takes about
0.75 GB of memory, the tiled mode 1.3 GB. The tiled mode took 263 s, 328 s
and 270 s on the three failing cases.

Not checked
-----------

- When this record was written the changed chip did not exist, and
  ``make base-layers`` with its defaults failed on the missing file. Its
  comparison of the real change is in the next section.
- Drawn layers are compared, not the masks made from them. A derived mask
  (nSD as the complement of pSD, for example) follows from the compared
  layers, but the recognition and marker layers (Recog, TRANS, DigiBnd,
  SRAM, RES, Substrate and the like) and the purposes label, net, boundary,
  text, nofill and noqrc of the base layers are not compared. Neither are
  layers whose numbers the table does not have, nor the kit's optional
  modules that lie in or above the metal stack (MIM, ThinFilmRes, the
  memory, photonic, graphene, sensor and backside layers).
- The hierarchical XOR across two files was cross-checked with the tiled
  one on the three failing cases only. It used about one of its four
  threads (user time close to the wall time).
- Neither target is part of ``make ci`` or ``make signoff``.

The real change
---------------

In the release 1.3 run from a clean checkout of ``48aab66``
(``release-1.3.rst``), ``make signoff`` ran ``make base-layers`` on the
changed chip's filled GDS (after the ECO's fill fix) against the base
chip's, and the failing cases after it:

.. code-block:: text

   compared after 35 s, hierarchical, 4 threads
   layer                    GDS        base     changed      XOR um2
   Activ.drawing            1/0     9561254     9561254       0.0000 PASS
   Activ.filler            1/22       49821       49821       0.0000 PASS
   GatPoly.filler          5/22       15819       15819       0.0000 PASS
   pSD.drawing             14/0     2101523     2101523       0.0000 PASS
   ...
   BASE LAYERS PASS

All 57 layers passed; the lines shown are four of them. Each failing case
failed in the same run.
