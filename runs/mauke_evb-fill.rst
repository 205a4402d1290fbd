Density fill
============

Both levels are filled after routing, each at its own level. Metal1 to Metal5
fill is placed in the layout database by the finish stage, before extraction,
so that the DEF, the SPEF and the GDS all carry it. Activ and GatPoly fill,
which are not routing layers, are added to the merged GDS by
``flow/lib/fill.py``. The partition's GDS carries its own fill, and the
chip's GDS takes the filled partition.

.. list-table::
   :header-rows: 1

   * - step
     - input
     - output
     - run time
   * - partition finish stage with metal fill (``finish-evb_port``)
     - ``route.def``
     - ``finish.def``, ``finish.spef``, ``finish.v``
     - 13 s, fill 0.5 s of it
   * - partition GDS merge (``gds-evb_port``)
     - ``finish.def``
     - ``evb_port.gds``
     - 25 s
   * - partition Activ and GatPoly fill (``fill-evb_port``)
     - ``evb_port.gds``
     - ``evb_port_filled.gds``
     - 10 s
   * - chip finish stage with metal fill (``finish-mauke_evb``)
     - ``route.def``
     - ``finish.def``, ``finish.spef``, ``finish.v``
     - 29 s, fill 3 s of it
   * - chip GDS merge (``gds-mauke_evb``)
     - ``finish.def``, ``evb_port_filled.gds``, ``sealring.gds``
     - ``mauke_evb.gds``
     - 16 s
   * - chip Activ and GatPoly fill (``fill-mauke_evb``)
     - ``mauke_evb.gds``
     - ``mauke_evb_filled.gds``
     - 19 s

The kit's filler, which this replaces, took 16 minutes for the metal alone
on the chip, and its Activ and GatPoly step had not ended in half an hour.

The fill is rebuilt with the rest of the layout, and the density map and the
kit's density deck are run on the result:

.. code-block:: text

   make THREADS=4 fill-evb_port fill-mauke_evb
   $PYTHON_EXE flow/lib/density_map.py build/mauke_evb/mauke_evb_filled.gds density.json --threads 6
   klayout -b -r $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/density.drc \
     -rd input=build/mauke_evb/mauke_evb_filled.gds -rd report=density.lyrdb \
     -rd topcell=mauke_evb -rd top_cell=mauke_evb -rd threads=8 -rd thr=8 -rd run_mode=deep

Rules
-----

All values come from the kit's rule values (``sg13g2_tech_default.json``)
and the filler rules of its decks.

.. list-table::
   :header-rows: 1

   * - fill
     - shapes
     - space to fill
     - space to other shapes
     - kit rules
   * - Metal1 to Metal5, partition (``flow/lib/fill_rules.json``)
     - 5 x 2, 5 x 1, 2 x 2, 2 x 1, 1 x 1 um, long side in the preferred direction
     - 1.0 (Metal1), 0.6 (Metal2), 1.2 (Metal3, Metal4), 1.5 um (Metal5)
     - 1.0 (Metal1, Metal3, Metal4), 0.6 (Metal2), 1.5 um (Metal5)
     - MFil.a1 width 1.0, MFil.a2 width 5.0, MFil.b 0.42, MFil.c 0.42
   * - Metal1 to Metal5, chip (``flow/lib/fill_rules_chip.json``)
     - as the partition
     - as the partition
     - 1.0 (Metal1, Metal2), 2.0 um (Metal3 to Metal5)
     - as above
   * - Activ
     - 4.6 x 4.6 um squares on a 5.4 um grid
     - 0.8 um
     - 1.5 um from every cell outline and every front-end shape outside cells
     - AFil.a 5.0, AFil.a1 1.0, AFil.b 0.42, AFil.c 1.1, AFil.c1 0.42, AFil.d 1.0, AFil.e 1.0, AFil.i 1.5
   * - GatPoly
     - 4.6 x 4.6 um, one site in four of the Activ grid, never over Activ fill
     - 0.8 um
     - as Activ
     - GFil.a 5.0, GFil.b 0.7, GFil.c 0.8, GFil.d 1.1, GFil.e 1.1, GFil.f 1.1

The keep-out of 1.5 um is the largest front-end fill distance (AFil.i), so
one sizing covers all of them. Every placed cell is kept out by its outline.
Rows leave no room for Activ fill, which must keep 1.0 um from NWell on both
sides, and an outline is quicker to test than the cell's own shapes. Activ
and GatPoly fill therefore lie in the SRAM halos, the channels, the ring
space between pads and core, between the bond pads and in the corners.

Metal2 is filled closest because its global density was the lowest before
fill (15.9%). Metal5 is spaced widest because at 0.6 um it reached 60.1%
over the chip, above the maximum of 60% (M5.k). The chip keeps 2.0 um from
its own Metal3 to Metal5 wires to hold down the load on its long wires (see
timing below).

The margins are set as follows:

* Partition metal fill stays 3.0 um inside the partition outline. The
  abstract closes Metal1 to Metal5 from 2.0 um inside the edge and lists
  the wires and pins in that band, but not the partition's vias, so the
  chip's finish stage removes every fill shape within 1.0 um of a partition
  (16,140 shapes). Chip and partition metal fill are then at least 4.0 um
  apart.
* Partition Activ fill keeps the same 3.0 um, and chip Activ fill keeps
  1.5 um outside the partition outline.
* Chip metal fill stays 70 um inside the die edge, the width that the
  floorplan leaves for the seal ring. The seal ring, which is only in the
  GDS, ends 36.4 um in along the sides but further in at its chamfered
  corners.
* The SRAM view has no Metal3 obstruction over the macro's own Metal3, so
  the partition's finish stage removes Metal3 fill within 1.0 um of each
  macro. It removed 700 shapes when Metal3 was filled at 0.6 um and none at
  the final 1.2 um.

TopMetal1 and TopMetal2 are not filled. Without fill they cover 29.2% and
30.9% of the chip, against a minimum of 25% (TM1.c, TM2.c).

Result
------

Before is the last whole sign-off run (``build/signoff_full/mauke_evb``),
with the kit's metal fill and no Activ or GatPoly fill. After is the final
fill in ``build/fill_work/mauke_evb/mauke_evb_filled.gds``, measured by
``flow/lib/density_map.py``. Window figures are the lowest 800 x 800 um
window.

.. list-table::
   :header-rows: 1

   * - rule
     - limit
     - unfilled
     - before
     - after
   * - AFil.g, AFil.g1 (global Activ)
     - 35 to 55%
     - 29.08%
     - 29.08%
     - 37.53%
   * - AFil.g2, AFil.g3 (Activ window)
     - 25 to 65%
     -
     - 25.3 to 38.5%
     - 30.1 to 44.2%
   * - GFil.g (global GatPoly)
     - at least 15%
     - 14.66%
     - 14.66%
     - 17.40%
   * - M1.j, M1.k (global Metal1)
     - 35 to 60%
     - 24.62%
     - 36.70%
     - 36.95%
   * - M2.j, M2.k (global Metal2)
     - 35 to 60%
     - 15.85%
     - 35.18%
     - 38.16%
   * - M3.j, M3.k (global Metal3)
     - 35 to 60%
     - 29.65%
     - 41.01%
     - 43.56%
   * - M4.j, M4.k (global Metal4)
     - 35 to 60%
     - 31.16%
     - 41.42%
     - 45.03%
   * - M5.j, M5.k (global Metal5)
     - 35 to 60%
     - 29.54%
     - 41.27%
     - 43.74%
   * - M1Fil.h (Metal1 window)
     - at least 25%
     -
     - 23.6%, 1 window
     - 32.4%
   * - M2Fil.h (Metal2 window)
     - at least 25%
     -
     - 20.3%, 11 windows
     - 31.0%
   * - M3Fil.h (Metal3 window)
     - at least 25%
     -
     - 21.0%, 8 windows
     - 27.3%
   * - M4Fil.h (Metal4 window)
     - at least 25%
     -
     - 22.2%, 4 windows
     - 29.9%
   * - M5Fil.h (Metal5 window)
     - at least 25%
     -
     - 22.4%, 2 windows
     - 27.4%
   * - MnFil.k (window, all metals)
     - at most 75%
     -
     - 54.2%
     - 57.7%
   * - TM1.c, TM2.c (global TopMetal)
     - at least 25%
     - 29.22%, 30.87%
     - 45.46%, 42.79%
     - 29.22%, 30.87%

The kit's density deck (``density.drc``) was run directly by KLayout on the
fill before its last change, which kept chip metal fill 40 um from the die
edge and left the fill next to the partitions (the figures below). It found
no marker in 1,956 s at 8 threads, and its figures agree with the density
map to 0.01%. The last change lowered the chip's metal densities by up to
2.2%, as in the table above, and the deck was not run again on it. Its
summary of that run:

.. code-block:: text

   Activ      Density % = 37.53%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 17.40%  [Min = 15.00%]
   Metal1     Density % = 39.13%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 40.76%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 45.44%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 46.88%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 45.37%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % = 29.22%  [Min = 25.00%,  Max = 70.00%]
   TopMetal2  Density % = 30.87%  [Min = 25.00%,  Max = 70.00%]

The filler tables of the kit's main deck (``activfiller``, ``gatpolyfiller``,
``metalnfiller``) found no marker on the filled partition
(``build/fill_work/evb_port/evb_port_filled.gds``, 153 s):

.. code-block:: text

   AFil.c1 0, AFil.c 0, AFil.d 0, AFil.e 0, AFil.j 0, GFil.d 0, GFil.e 0, GFil.i 0,
   M1Fil.c 0, M1Fil.a2 0, M2Fil.c 0, M2Fil.a2 0, M3Fil.c 0, M3Fil.a2 0, M4Fil.c 0,
   M4Fil.a2 0, M5Fil.c 0, M5Fil.a2 0

The same tables on the chip found 35 markers on the fill before its last
change, all of them Metal fill too close to drawn metal (M1Fil.c 11, M2Fil.c
17, M3Fil.c 2, M4Fil.c 5): 29 at the seal ring's chamfered corners, inside
the 40 um that the fill kept then, and 6 at the partitions' edges, where
chip fill came within 0.42 um of a partition's via in the 2 um band. Both
causes were removed by the last change (70 um from the die edge, 1 um off
the partitions), and on the final fill the tables found no marker (531 s).

Cause
-----

The low windows all lay over the partitions. Their rows are routed densely
on Metal1 to Metal4, and the kit's filler, which ran on the merged chip,
keeps 1.5 um (Metal1, Metal2) or 2.0 um (Metal3 to Metal5) from drawn metal
with squares of at least 1 um, so it found little room between the routes.
The worst windows (Metal2 at 20.3%) take in the partitions' standard-cell
rows and the SRAMs, whose own Metal2 covers 37% of the macro. The two low
Metal5 windows take in the band and the SRAMs of the south-east
partition.

Activ and GatPoly fell short globally because nothing was filled on them.

Fix
---

The partition now fills its own database in its finish stage, with shapes
down to 1 x 1 um and spacings down to 0.6 um, so fill reaches the gaps
between the routes. In the partition's own 800 um windows this gives Metal1
37.7 to 39.4%, Metal2 36.6 to 39.1%, Metal3 30.8 to 33.5%, Metal4 35.6 to
38.4% and Metal5 34.6 to 35.6%. The chip fills only its own area in the same
way, and Activ and GatPoly fill at both levels bring the global densities to
37.5% and 17.4%.

Density per window
------------------

Figures are the coverage of each 800 um window before and after fill, in
percent, at the window's centre as the deck reports it. Bold marks a window
under the 25% minimum. They were computed by ``flow/lib/density_map.py``
(400 um tiles summed in fours, 2 to 3 minutes at 6 threads), which gives the
same global figures as the deck to 0.01% and the same failing windows
before fill.

Activ:

======  =========  =========  =========  =========  =========  =========  =========  =========
y \\ x  400        800        1200       1600       2000       2400       2800       2930
======  =========  =========  =========  =========  =========  =========  =========  =========
2930    30.0/42.7  33.0/40.7  31.9/39.8  31.9/39.7  33.2/40.8  31.7/39.2  32.8/40.7  28.0/39.4
2800    34.9/44.2  38.3/40.9  37.0/39.9  36.9/39.8  38.5/41.2  36.7/39.2  37.4/40.6  31.6/39.5
2400    31.7/41.5  31.9/34.6  29.5/32.6  29.9/32.6  32.3/34.9  30.0/32.1  30.6/33.4  26.3/33.4
2000    29.4/40.1  27.6/32.4  25.3/30.2  26.3/30.8  27.8/32.5  26.5/30.1  29.7/32.9  26.3/33.4
1600    30.8/40.5  31.5/33.7  29.3/31.6  29.8/32.1  31.6/33.8  29.9/31.4  31.1/33.7  26.8/33.9
1200    31.9/41.7  31.8/34.7  29.5/32.8  29.9/32.7  32.3/34.9  30.9/33.1  31.5/34.4  27.2/34.3
800     29.6/40.6  28.2/33.4  27.5/32.7  28.5/33.2  29.5/34.6  29.5/33.4  32.4/35.6  28.5/35.7
400     28.4/43.2  26.6/37.6  26.4/37.2  27.3/38.1  27.2/38.3  27.3/37.6  32.3/41.8  28.5/41.0
======  =========  =========  =========  =========  =========  =========  =========  =========

Metal1:

======  =========  =========  =========  =========  =========  =============  =========  =========
y \\ x  400        800        1200       1600       2000       2400           2800       2930
======  =========  =========  =========  =========  =========  =============  =========  =========
2930    44.8/37.9  40.0/39.1  38.6/38.9  39.1/38.4  39.9/39.0  37.0/38.4      40.5/40.3  40.1/36.3
2800    45.2/41.7  38.3/43.7  37.0/43.3  37.4/42.8  38.4/43.6  35.0/42.9      39.0/44.0  39.0/39.0
2400    41.9/39.3  32.4/38.7  30.0/37.4  30.3/37.4  33.5/38.9  26.7/36.8      28.5/37.6  29.2/32.6
2000    41.7/38.7  32.0/39.2  28.6/37.6  30.0/37.8  32.7/39.3  25.4/37.0      28.1/37.4  29.2/32.4
1600    39.6/37.8  28.4/37.6  26.1/36.3  27.1/36.7  28.8/37.7  **23.6**/35.9  27.8/37.2  29.5/32.5
1200    42.3/39.5  32.9/38.7  30.7/37.5  30.9/37.4  34.1/38.9  29.3/37.2      30.7/37.5  31.2/32.5
800     39.8/38.6  30.3/38.7  29.9/37.9  31.3/37.9  33.4/39.1  29.5/37.7      33.2/38.7  33.8/33.6
400     42.3/37.2  35.0/34.8  36.4/34.4  37.5/34.7  37.4/35.0  36.2/34.3      42.4/39.2  42.1/36.0
======  =========  =========  =========  =========  =========  =============  =========  =========

Metal2:

======  =========  =============  =============  =============  =============  =============  =========  =========
y \\ x  400        800            1200           1600           2000           2400           2800       2930
======  =========  =============  =============  =============  =============  =============  =========  =========
2930    40.6/34.9  35.5/37.1      38.1/39.4      36.9/38.7      35.7/37.1      39.8/41.6      45.4/42.2  46.3/41.7
2800    38.8/34.8  29.5/35.6      32.3/37.9      31.3/37.6      29.2/35.0      34.5/40.7      43.1/42.4  45.8/43.1
2400    36.3/35.7  **23.2**/35.9  25.8/39.8      26.6/40.7      **22.9**/34.9  28.8/44.1      38.1/45.8  42.5/46.9
2000    38.1/38.2  29.0/40.9      31.7/44.6      30.8/44.5      30.0/41.0      33.9/47.9      37.9/45.8  41.0/45.7
1600    33.6/35.9  **20.3**/37.7  **23.5**/40.6  **22.5**/39.9  **20.3**/37.3  25.9/43.4      34.7/44.1  39.3/44.5
1200    35.8/34.5  **23.8**/35.5  **24.4**/36.7  25.6/38.1      **23.5**/34.4  **23.8**/36.4  31.0/37.8  35.5/39.1
800     40.2/41.2  29.9/42.3      26.0/37.9      25.3/36.6      26.2/35.8      **23.6**/35.0  27.0/31.4  31.4/32.8
400     44.7/41.1  38.7/43.0      33.2/34.6      32.4/33.6      33.3/34.7      33.2/35.0      36.3/31.0  38.6/31.9
======  =========  =============  =============  =============  =============  =============  =========  =========

Metal3:

======  =========  =============  =============  =============  =============  =============  =========  =========
y \\ x  400        800            1200           1600           2000           2400           2800       2930
======  =========  =============  =============  =============  =============  =============  =========  =========
2930    50.0/49.4  42.9/45.2      44.3/46.8      43.8/45.9      43.0/45.1      45.9/48.1      53.9/55.2  53.2/53.0
2800    49.8/51.2  37.4/42.3      38.9/43.9      38.6/43.3      37.2/41.8      40.9/45.4      53.0/56.5  54.2/55.7
2400    44.7/46.9  25.3/31.3      25.9/32.3      27.7/33.3      25.4/30.7      28.0/34.0      43.8/48.9  47.5/50.6
2000    45.9/48.1  29.7/35.4      30.5/36.5      31.4/36.5      30.6/35.2      31.2/36.9      43.7/48.9  46.5/49.7
1600    41.5/44.5  **21.1**/28.2  **22.4**/29.4  **22.5**/29.2  **21.0**/27.3  **23.9**/30.3  41.1/46.6  45.5/48.7
1200    44.7/46.9  25.8/31.7      **24.9**/31.2  26.9/32.5      26.1/31.1      **24.3**/29.7  39.0/43.7  42.8/45.4
800     46.8/49.4  29.9/35.7      27.2/32.2      28.3/32.1      28.5/32.1      **24.6**/28.5  35.9/39.3  39.0/40.7
400     51.6/52.1  44.2/47.3      42.3/43.9      41.9/43.1      41.7/43.2      40.8/41.9      47.6/47.9  47.5/46.4
======  =========  =============  =============  =============  =============  =============  =========  =========

Metal4:

======  =========  =============  =============  =============  =============  =========  =========  =========
y \\ x  400        800            1200           1600           2000           2400       2800       2930
======  =========  =============  =============  =============  =============  =========  =========  =========
2930    49.3/49.3  42.8/47.2      44.8/49.7      43.3/47.0      43.1/47.7      46.9/51.6  53.8/56.1  52.9/53.1
2800    49.2/51.6  37.5/45.8      39.6/48.2      38.2/45.7      37.5/46.0      42.1/50.4  52.9/57.7  53.7/55.7
2400    45.3/48.1  28.7/36.7      28.5/37.2      28.8/36.6      29.2/37.4      31.3/40.2  43.3/50.0  46.7/50.5
2000    46.3/48.6  32.8/38.7      32.5/38.4      31.5/37.7      33.8/39.5      34.1/40.0  41.3/47.0  44.0/47.5
1600    41.2/45.1  **22.5**/33.0  **24.8**/35.5  **23.5**/33.5  **22.2**/33.1  25.4/35.2  37.4/43.6  41.6/44.5
1200    45.5/47.9  29.8/37.3      29.7/37.9      30.6/38.0      30.3/38.0      27.8/35.0  36.6/41.2  40.1/41.8
800     47.4/49.6  32.7/38.1      28.9/33.6      28.7/33.2      30.3/34.5      26.3/29.9  35.3/37.5  39.0/39.3
400     51.4/51.8  43.8/47.4      41.1/43.8      40.3/42.8      39.7/42.6      39.2/41.3  47.4/47.4  48.0/46.4
======  =========  =============  =============  =============  =============  =========  =========  =========

Metal5:

======  =========  =========  =========  =========  =============  =============  =========  =========
y \\ x  400        800        1200       1600       2000           2400           2800       2930
======  =========  =========  =========  =========  =============  =============  =========  =========
2930    51.7/49.8  45.8/47.4  46.4/48.1  45.0/46.0  44.5/46.6      47.1/49.0      54.0/53.9  53.1/51.2
2800    51.9/51.9  41.4/45.5  42.3/46.3  40.7/44.0  39.9/44.5      43.2/47.4      53.5/55.3  54.2/53.8
2400    45.1/47.8  26.8/35.5  28.4/36.1  28.3/34.8  26.2/35.2      29.7/36.9      44.2/47.5  48.0/48.7
2000    44.7/47.5  27.4/35.2  29.8/36.0  29.4/35.7  27.7/35.9      30.3/36.3      43.7/46.9  47.1/47.9
1600    43.8/45.4  25.9/32.1  27.9/33.4  27.2/31.9  26.0/32.3      28.1/33.6      42.4/45.4  46.1/46.9
1200    44.7/47.9  26.5/35.9  27.3/35.6  27.0/34.5  25.8/35.7      25.5/33.1      38.5/42.0  42.3/43.2
800     44.4/47.7  26.2/33.9  26.6/32.5  26.2/32.4  **24.2**/31.8  **22.4**/27.3  34.2/37.0  38.2/38.7
400     51.2/49.8  43.6/44.5  43.1/43.5  43.1/43.4  41.1/41.4      39.8/39.4      46.8/46.1  46.8/44.8
======  =========  =========  =========  =========  =============  =============  =========  =========

Timing
------

The finish stage of each level was run on the same routed DEF with the
metal fill block and without it, and the extracted totals and the stage's
worst slack per clock, as the stage prints it, were compared.

.. list-table::
   :header-rows: 1

   * - level
     - figure
     - without fill
     - with fill
   * - partition
     - total net capacitance
     - 165.59 pF
     - 171.33 pF (+3.5%)
   * - partition
     - core_clk setup, hold
     - +0.950, +0.095 ns
     - +0.946, +0.098 ns
   * - partition
     - lane_clk setup, hold
     - +3.889, +0.128 ns
     - +3.879, +0.128 ns
   * - chip
     - total net capacitance
     - 603.11 pF
     - 609.79 pF (+1.1%)
   * - chip
     - core_clk setup, hold
     - +0.027, +0.130 ns
     - +0.018, +0.130 ns
   * - chip
     - in2_clk setup, hold
     - +0.377, +0.161 ns
     - +0.332, +0.164 ns
   * - chip
     - in3_clk setup, hold
     - +0.109, +0.016 ns
     - **-0.018**, +0.039 ns
   * - chip
     - tx_clk setup, hold
     - +2.867, +0.140 ns
     - +2.766, +0.140 ns

The other clocks moved by 8 ps or less. The partition changes within
noise. At the chip, fill costs up to 130 ps on the long lane inputs, and
in3_clk fails by 18 ps at ``in3_data[7]`` to ``u_port3/lane_data[7]``
(2.45 mm, two ``sg13g2_inv_1`` driving most of it):

.. code-block:: text

   without fill   rebuffer701/Y  load 0.109 pF  delay 0.705 ns   slack  0.109
   with fill      rebuffer701/Y  load 0.122 pF  delay 0.765 ns   slack -0.018

The load grows with the density of fill on the neighbouring layers more than
with the space beside the wire. With 0.6 um fill spacing on every layer the
chip's total grew by 4.1% and in3_clk fell to -0.143 ns, and with 2.0 um
from all chip wires Metal1 and Metal2 fell under 25% in windows at the east
edge. The chip's timing repair runs before fill, so these inputs need more
drive or a setup margin there.

Bond-pad markers
----------------

The 1,469 markers are the recommended rule Pad.fR of the kit's pad table
(``Pad.fR_M2`` to ``Pad.fR_TM2``: a metal that leaves a pad must run on for at
least 7.00 um). The deck takes every metal that touches the pad opening, cuts
away the pad itself, extends each edge where the metal crosses the pad's
outline by 7 um into the metal, and marks what the metal does not cover. It
runs only with recommended rules on, as sign-off runs the deck.

Each of the 123 bond pads has markers, in a fixed number for each I/O cell
and at the same places relative to the pad, 5 um outside its 70 um square,
where the bond pad's metal meets the I/O cell's pad terminal:

.. list-table::
   :header-rows: 1

   * - I/O cell
     - pads
     - markers per pad
   * - ``sg13g2_IOPadIn``
     - 50
     - 8
   * - ``sg13g2_IOPadOut16mA``
     - 45
     - 11
   * - ``sg13g2_IOPadVdd``, ``sg13g2_IOPadIOVdd``
     - 14
     - 32
   * - ``sg13g2_IOPadVss``, ``sg13g2_IOPadIOVss``
     - 14
     - 9

They come from the kit's own bond pad and I/O cell layouts as they meet.
The pad script places each bond pad 5.0 um along its I/O cell, as the
platform's own pad script does. Sign-off checks the kit's I/O cells and
bond pads as black boxes and does not count markers inside them, so they
are not errors of this design.

Not run or failed
-----------------

* ``density_fill -area`` in database units placed no fill at all. The area is
  given in microns, and the finish stage stops when no fill was placed. That
  stop was seen once, with an empty rules file (``metal fill placed no
  shapes``).
* One chip finish run under ``--run-record`` ended without a message while
  filling Metal2. It was not seen again in five later runs of the same stage.
* The chip's finish stage was run by hand on its copied ``route.def``, with
  the environment of its make rule, because edits in the working tree to the
  shift constraints and ``flow/mauke_evb/cts.tcl`` would have rerun the
  chip's clock tree and routing. Its GDS merge and fill were run by hand
  with the commands of their make rules. The partition was rebuilt by make
  from the floorplan on for the same reason. The chip's timing above was
  taken on the working tree's constraints.
* The partition's abstract and Liberty views were not rebuilt. Fill changes
  the partition's extraction, so its views change and the chip is
  resynthesized and laid out again from them.
* The kit's density deck was run on the final fill only after the whole
  flow was rebuilt from the committed scripts (``make fill-evb_port
  fill-mauke_evb`` in the main build, with the new clock tree): 0 markers in
  1,916 s at 8 threads. The window figures above come from the density map
  of the copied build, whose placement is slightly different.
* The main deck was run only with its filler tables. The whole deck runs
  in the release sign-off run (``runs/release.rst``).
* The lane input ``in3_data[7]`` to ``u_port3`` lost about 0.13 ns to fill
  in the finish stage's own timing (-0.025 ns there on the rebuilt chip).
  Sign-off's slack check on the same layout passes (setup +0.41 ns, hold
  +0.092 ns), and flat timing across the hierarchy with sign-off's
  parasitics passes func at +0.195 ns slow.
