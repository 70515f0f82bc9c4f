==================================================
R14 The kit's extra DRC rules on the R13 layouts
==================================================

R14 rebuilt both layouts of release 1.0 from commit d891810 with ``make
finish eco`` in an empty build folder (3 minutes 31 seconds), and ran the
kit's extra DRC rules on both with ``make -j2 drc-extra DRC_CORES=5`` (commit
7964d68, whose make files differ from d891810's only in how the targets are
defined). ``make drc-extra`` runs ``signoff run --only drc`` with a copy of
each sign-off configuration that sets ``extra_rules = true``, so the sign-off
command runs the kit's main and extra rules on the merged GDS after holding
it to the database. The two runs started together at the start of the
session, with nothing else on the machine but a latency probe on four cores
for its first ten minutes, ten cores for the two runs and the load average
below 15.

The rebuilt DEF files are those of run R13 (MD5 4ae57577 for the base,
390ff122 for the ECO revision). The GDS files differ from R13's only in the
date fields that the merge writes.

::

  base:  PASS  drc          3 of 3 items passed, 2356 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_2P_256x16_c2_bm_bist, RM_IHPSG13_2P_512x16_c2_bm_bist (the kit's)
           note: density was not checked
         deck: ran 862 KLayout rules
  ECO:   PASS  drc          3 of 3 items passed, 2367 s
         deck: ran 862 KLayout rules

Both layouts have 0 markers in 862 rules. Both runs took 39 minutes 54
seconds side by side. The deck runs in parts, each on one core, and its own
logs give each part's time (base / ECO, seconds):

.. list-table:: Deck parts
   :header-rows: 1
   :widths: 52 16 16 16

   * - Part
     - Base
     - ECO
     - Markers
   * - extra rules, front end (NW, PWB, NBL, Act, AFil, TGO, Gat, GFil, pSD,
       nSDB, EXTB, Sal and the rest of that part)
     - 2068
     - 2082
     - 0
   * - extra rule LU.c and LU.c1
     - 1214
     - 1195
     - 0
   * - extra rule LU.d1
     - 772
     - 765
     - 0
   * - extra rule LU.d
     - 703
     - 706
     - 0
   * - extra rules, metals, fill and slots (M1.c to M5.d, fills, V1.b1 to
       V4.c1, Slt)
     - 493
     - 493
     - 0
   * - extra rule LU.a
     - 394
     - 397
     - 0
   * - main rules, back end
     - 396
     - 397
     - 0
   * - main rules, wells
     - 364
     - 363
     - 0
   * - main rules, front end
     - 361
     - 370
     - 0

The front-end part of the extra rules sets the run time. The runs on the R13
layouts that were started after R13 had not finished after 97 minutes, while
other runs shared the machine; these ran on cores of their own.

Not checked: metal density, since the block carries no fill (Kerry-CE
Integration Notes, Metal fill and density), and the inside of the SRAM macros,
which the deck takes as the kit's black boxes.
