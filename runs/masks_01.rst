masks_01: the GDS of A1 and B1 compared with A0's and B0's, layer by layer
=========================================================================

``make masks-a1 masks-b1`` at commit 831321b, in the clone of run
signoff_full_6 on its GDS files, ran ``scripts/mask_changes.py`` on 4
processes: each layer and datatype of both files is flattened from the top
cell and XORed, and every drawing layer other than M1 to M7 and V1 to V6 must
show no XOR area. Each comparison took about 56 s. The bad case, B0 against
A0, failed as it must, on the layers that B0's ECO changed by resizing and
swapping cells: GCut, Active, LIG, LISD, V0, SDT, SLVT and LVT.

Both fix revisions change the same 12 masks, M2 to M7 and V1 to V6, and no
other layer. M1 keeps A0's and B0's geometry although 20 polygons were
added: every new V1's M1 pad lies within a cell's M1 pin. The earlier
records and the README had named M1 among the changed layers; the index
rows of runs a1_fix_01 and b1_fix_01 are corrected.

A1 against A0 (``build/a1/reports/masks.txt``, label and pin layers left out
of this excerpt):

.. code-block:: text

     1/0   well drawing              204188    204188       0.0000       0
     2/0   fin drawing              2043380   2043380       0.0000       0
     7/0   Gate drawing             1345280   1345280       0.0000       0
    10/0   GCut drawing              739245    739245       0.0000       0
    11/0   Active drawing            335550    335550       0.0000       0
    12/0   Nselect drawing           204338    204338       0.0000       0
    13/0   Pselect drawing           204338    204338       0.0000       0
    16/0   LIG drawing               924392    924392       0.0000       0
    17/0   LISD drawing             1490315   1490315       0.0000       0
    18/0   V0 drawing               3649308   3649308       0.0000       0
    19/0   M1 drawing               1327380   1327400       0.0000       0
    20/0   M2 drawing               1064746   1064853       1.3019     200
    21/0   V1 drawing               2434240   2434260       0.0629     194
    25/0   V2 drawing                411790    411851       0.0956     295
    30/0   M3 drawing                844249    844416       1.2006     221
    31/0   placement blockage (DEF)         8         8       0.0000       0
    35/0   V3 drawing                172195    172243       0.0804     186
    40/0   M4 drawing                407540    407723       4.8229     185
    45/0   V4 drawing                169917    169976       0.1077     187
    50/0   M5 drawing                284502    284855       4.6721     184
    55/0   V5 drawing                 51852     51952       0.1490     194
    60/0   M6 drawing                114768    115217      29.4345     222
    65/0   V6 drawing                 63468     63663       0.2652     259
    70/0   M7 drawing                 42711     43004      10.8217     129
    75/0   V7 drawing                194922    194922       0.0000       0
    80/0   M8 drawing                  2028      2028       0.0000       0
    85/0   V8 drawing                132496    132496       0.0000       0
    88/0   SDT drawing              1553259   1553259       0.0000       0
    90/0   M9 drawing                   728       728       0.0000       0
    97/0   SLVT drawing                 289       289       0.0000       0
    98/0   LVT drawing               203899    203899       0.0000       0
   100/0   BOUNDARY drawing          204188    204188       0.0000       0
   235/0   DIEAREA                        1         1       0.0000       0
   masks changed: M2 V1 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
   masks allowed to change: M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6
   held masks changed: none

B1 against B0 (``build/b1/reports/masks.txt``), M1 to M7 and V1 to V6:

.. code-block:: text

    19/0   M1 drawing               1327368   1327388       0.0000       0
    20/0   M2 drawing               1064664   1064786       1.2909     193
    21/0   V1 drawing               2434227   2434247       0.0635     196
    25/0   V2 drawing                411736    411808       0.0901     278
    30/0   M3 drawing                844176    844373       1.2457     198
    35/0   V3 drawing                172206    172262       0.0700     162
    40/0   M4 drawing                407824    408024       4.5069     158
    45/0   V4 drawing                170079    170141       0.0956     166
    50/0   M5 drawing                285170    285532       4.3528     170
    55/0   V5 drawing                 52019     52122       0.1452     189
    60/0   M6 drawing                115387    115823      29.4959     212
    65/0   V6 drawing                 63700     63883       0.2509     245
    70/0   M7 drawing                 43069     43343      11.2847     122
   masks changed: M2 V1 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
   masks allowed to change: M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6
   held masks changed: none
