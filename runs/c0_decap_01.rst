C0's decap need with the corrected derivation
=============================================

This run derives C0's decap need per tile with the corrections that the
Slider-DECAP design review asks for in section "Review of the spare cells and
decap" (findings 44 to 49), and holds it against the decap and quiet cells of
a routed C0 layout. The need is computed from the layout that sign-off run
signoff_c0_try1 signed off (its ``layout/final.def``), from that run's
instance power table (``power/instances.tsv``, TT, workload, 93.96 mW) and
static IR voltages (``ir/VDD.voltage.csv``, ``ir/VSS.voltage.csv``), and from
``flow/cell_capacitance.csv`` (TT, 1 GHz).

C0's own layout in ``build/c0`` was rebuilt twice while this ran (02:47 and
02:54). Both builds carry 5,441 to 5,450 instances with 1.97 mW of dynamic
power that the sign-off table does not hold (new repair, tree and hold cells),
so the script refuses them (exit 2) and they are not assessed here. The
routing stage's report of the 02:54 build gives, by the old derivation,
184.7 pF need, 96.3 pF quiet credit, 63.2 pF decap placed in the tiles and
27.5 pF shared from neighbours.

.. code-block:: make

   python3 scripts/decap_need.py --def build/signoff_c0_try1/layout/final.def \
     $(SPARE_LEFS) $(foreach macro,$(call design_field,macros),--lef $(PLATFORM_DIR)/lef/$(macro).lef) \
     --power build/signoff_c0_try1/power/instances.tsv \
     --ir-vdd build/signoff_c0_try1/ir/VDD.voltage.csv --ir-vss build/signoff_c0_try1/ir/VSS.voltage.csv \
     --capacitance flow/cell_capacitance.csv --period-ps 709.2 \
     --fast-over-slow clock=1.09,sequential=1.05,combinational=1.01 --insertion-ps 194 \
     --wake-up clock=1.22,sequential=1.60,combinational=2.22 --read-duty 0.387 --write-duty 0.118 \
     --case measured --check

A run takes about 6 s. The logs are in ``build/decap_c0``.

Classes
-------

Cells are classed as sign-off classes them: a cell that drives a clock net or
passes a clock on is in the clock tree, flops, latches and clock gates off the
tree are registers, and the rest is logic. The sums match the sign-off's
report to 1 uW (5.247, 9.033 and 4.232 mW with leakage). Only dynamic power
(internal and switching) counts towards the charge. The FF over SS factors are
those that the routing stage prints for C0, and the insertion delay is the
sign-off's FF arrival of ``core_clk`` (194 ps).

Current model
-------------

We take one model for every class. The grid delivers each tile's mean current
over the cycle, so the decap must supply the largest swing of the drawn charge
against that mean. An output's load is drawn from VDD when the output rises,
and a cell's internal charge is split evenly between the two clock edges. This
gives the following draw in a cycle (rising edge of ``clk`` at 0, FF timing):

- The clock tree draws its rising share uniformly over its insertion delay
  after the rising edge and the rest over the same time after the falling
  edge. Its rising share is 0.80, from its switching and internal power.
- The registers draw at their clock's arrival (194 ps) and at the falling
  edge's, each time over 60 ps. Their rising share is 0.55.
- The logic draws from the registers' launch, falling linearly to zero over
  the cycle.

The local share of each class is the swing that its own draw makes against
its own mean, in a 2,000-point cycle. The need of a tile is the sum over the
classes of share times switched capacitance at FF, over the droop. When the
three classes are taken together against the tile's mean the swing is about
half (63.8 pF against 122.5 pF for the block at 10% droop), because the
logic's tail fills the dips. We do not take that credit, since the shapes are
assumed and not measured.

.. list-table:: Local shares
   :header-rows: 1

   * - class
     - switched, TT
     - FF over SS
     - share, old derivation
     - share, this model
   * - clock tree
     - 7.59 pF
     - 1.09
     - 0.36
     - 0.523
   * - registers
     - 13.01 pF
     - 1.05
     - 0.50
     - 0.468
   * - logic
     - 6.02 pF
     - 1.01
     - 0.50
     - 0.250

The tree's share rises because it draws 80% of its charge at the rising edge,
and the logic's falls because its draw is spread over the cycle. Both the
logic's shape and the registers' 60 ps window are assumptions.

Droop
-----

The slow corner allows 10% under nominal. In the measured case each tile
loses the worst static VDD drop and the worst VSS rise found in it (at most
3.52 and 3.37 mV, 6.17 mV summed in one tile), which leaves 9.12% to 9.88%.
In the limit case both rails stand at their 3% limit, which leaves 4% in
every tile. Either way the chip's own drop to the M9 pins is not included.

Quiet-cell credit
-----------------

The credit is bounded from below per tile: the quiet capacitance of the
tile's registers and logic, less the switched capacitance at FF of every class
in the tile, tree included, since the tree moves the registers' clock pins.
This subtracts the wire load too, so it can only be low. It gives 89.5 pF,
against 97.7 pF with the old per-class ratio over the whole block. The clock
tree's cells count for nothing, as before.

Results by class and case
-------------------------

.. list-table:: Need of the standard cells, block total (sum of the tiles)
   :header-rows: 1

   * - class
     - old derivation, 7% (02:54 build)
     - measured drops
     - both rails at 3%
   * - clock tree
     - 42.6 pF
     - 46.4 pF
     - 108.2 pF
   * - registers
     - 97.8 pF
     - 69.0 pF
     - 159.9 pF
   * - logic
     - 44.3 pF
     - 16.4 pF
     - 38.0 pF
   * - total
     - 184.7 pF
     - 131.8 pF
     - 306.2 pF
   * - quiet credit
     - 96.3 pF (per class)
     - 89.5 pF (bound)
     - 89.5 pF (bound)

Worst cycle and mixed corners
-----------------------------

The wake-up line takes the cycle in which every buffer gate opens at the start
of traffic. The 32 gate cells run at full rate instead of their workload duty
(38.7% for read, 11.8% for each write bank), and the rest of each class
scales by its traffic-window over whole-run power on B1 (run power_b1_01,
1.22, 1.60 and 2.22). It needs 208.3 pF at the measured droop and 483.8 pF
in the limit case, with a bound credit of 71.2 pF. These factors are window
means on B1, not a measured worst cycle on C0.

The mixed-corner line takes the FF charge at 0.77 V against the droop that
the slow corner allows at 0.63 V (63 mV less the static drops), and the SS
charge at 0.63 V against 10% of 0.77 V, and keeps the worse. The first is
worse in every tile. It needs 162.4 pF on the workload mean with measured
drops, 1.23 times the measured case.

SRAM clock pins
---------------

In C0's worst cycle every read gate and one bank's write gates are open, and
the table SRAMs are all enabled, so 33 clock pins see an edge together (16
read, 8 write, 9 tables). At 1.345 pJ an edge over 0.7 V, a pin draws
1.921 pC, 63.4 pC for the block at each edge. Held as local charge at the
tile of each macro's centre, this needs 976.7 pF at the measured droop and
2,264.5 pF at 4%. The macro views model no internal capacitance, so how much
of this the SRAMs hold themselves is unknown. If they hold none, the block
cannot hold it: every free site filled with DECAPx10 would give 160.1 pF.

What fits
---------

The free row area (rows less every cell but decap and fill) is 9,392.5 um2.
The placed decap takes 6,710.5 um2 of it (71.4%), 106.9 pF, and 2,682.0 um2
is left as fill. At 17.04 fF per um2 the whole free area would hold
160.1 pF.

.. list-table:: Need after the bound credit, against what is placed and what could be
   :header-rows: 1

   * - case
     - need
     - credit
     - need left
     - placed (106.9 pF)
     - all free rows (160.1 pF)
   * - measured drops
     - 131.8 pF
     - 89.5 pF
     - 42.3 pF
     - holds in total, 5 tiles short
     - holds
   * - measured drops, no credit
     - 131.8 pF
     - none
     - 131.8 pF
     - short by 24.9 pF
     - holds
   * - both rails at 3%
     - 306.2 pF
     - 89.5 pF
     - 216.7 pF
     - short, 16 tiles
     - does not hold
   * - wake-up, measured drops
     - 208.3 pF
     - 71.2 pF
     - 137.1 pF
     - short by 30.2 pF
     - holds with 86% of the free rows as decap
   * - wake-up, both rails at 3%
     - 483.8 pF
     - 71.2 pF
     - 412.7 pF
     - short
     - does not hold
   * - mixed corners, measured drops
     - 162.4 pF
     - 89.5 pF
     - 72.9 pF
     - holds in total
     - holds
   * - SRAM clock pins, measured drops
     - 976.7 pF
     - none
     - 976.7 pF
     - short
     - does not hold (6.1 times)

Tiles
-----

The tile table of the measured case, in pF (credit is the bound, short is the
need less decap and credit in the tile alone):

   =====  ======  ========  =======  =======  =======  =======  =======  ========
   tile    droop  measured    limit   credit    decap    short  wake-up      SRAM
   =====  ======  ========  =======  =======  =======  =======  =======  ========
   0,3     9.88%      0.05     0.13     0.00     0.25     0.00     0.07       0.0
   1,3     9.80%      0.22     0.54     0.15     0.97     0.00     0.35       0.0
   2,3     9.83%      0.24     0.58     0.34     0.70     0.00     0.39       0.0
   3,3     9.53%      0.54     1.29     0.65     0.20     0.00     0.78      57.6
   4,3     9.48%      0.47     1.10     0.11     0.94     0.00     0.67      28.9
   5,3     9.53%      0.86     2.06     5.48     3.74     0.00     1.12      28.8
   6,3     9.58%      1.75     4.20     9.71     4.05     0.00     2.22       0.0
   7,3     9.45%      0.84     1.99     5.68     4.54     0.00     1.72       0.0
   0,2     9.77%      0.00     0.00     0.00     0.00     0.00     0.00      56.2
   1,2     9.23%      0.64     1.49     0.13     0.91     0.00     0.80      29.7
   2,2     9.49%      1.00     2.36     0.73     0.40     0.00     1.35      57.9
   3,2     9.49%      2.05     4.86     4.07     1.77     0.00     3.42       0.0
   4,2     9.36%      4.82    11.28     3.45     2.20     0.00     7.98       0.0
   5,2     9.46%      3.46     8.19     5.78     2.47     0.00     5.41       0.0
   6,2     9.52%      2.66     6.34     6.98     2.67     0.00     4.76       0.0
   7,2     9.14%      1.92     4.38     1.48     1.74     0.00     3.24      90.1
   0,1     9.83%      0.28     0.68     1.42     0.60     0.00     0.42       0.0
   1,1     9.51%      1.60     3.81     4.39     2.89     0.00     2.18       0.0
   2,1     9.30%      6.51    15.12     3.98     2.19     0.34     9.62       0.0
   3,1     9.18%      0.81     1.87     0.54     2.66     0.00     1.31     149.5
   4,1     9.21%      1.90     4.38     0.60     2.13     0.00     3.47     119.2
   5,1     9.15%      2.53     5.79     0.64     1.87     0.02     4.37     150.0
   6,1     9.18%      1.56     3.59     0.70     2.17     0.00     2.62     119.6
   7,1     9.24%      0.46     1.07     1.83     4.10     0.00     0.84      89.1
   0,0     9.71%      1.35     3.27     1.35    13.87     0.00     2.26       0.0
   1,0     9.30%      8.84    20.55     6.66     6.55     0.00    13.30       0.0
   2,0     9.24%     21.23    49.03     4.83     4.96    11.44    32.69       0.0
   3,0     9.36%     10.60    24.79     6.86     4.82     0.00    16.12       0.0
   4,0     9.35%     17.36    40.57     3.47     8.02     5.87    28.22       0.0
   5,0     9.12%     21.79    49.67     4.95     4.59    12.25    35.30       0.0
   6,0     9.25%     11.56    26.74     1.66    12.28     0.00    18.32       0.0
   7,0     9.55%      1.85     4.41     0.86     5.62     0.00     2.93       0.0
   =====  ======  ========  =======  =======  =======  =======  =======  ========
   all              131.75   306.15    89.47   106.86    29.93   208.25     976.7
   =====  ======  ========  =======  =======  =======  =======  =======  ========

The check asks each tile to hold its own need. On the signed-off layout it
fails in five tiles of the two southern tile rows, short by 29.9 pF
together:

.. code-block:: text

   case measured, credit bound, sharing within 0 tiles: 5 tiles short by 29.927 pF
   FAIL  5 tiles short of their decap need (measured, credit bound): 2,1 5,1 2,0 4,0 5,0

The placement lets a tile take gaps up to three tiles away. With
``--share-reach 3`` the measured case passes, and with ``--share-reach 2`` it
does too. With three tiles' decap taken out (4,0, 5,0 and 6,0) it still
passes at reach 3, so that rule comes close to a block total on an 8 by 4
grid. At reach 1 tiles 4,0 and 5,0 stay short. The limit case fails in 16
tiles even at reach 3, short by 109.8 pF.

Checks
------

A copy of the layout with the 1,890 decap cells of tile 3,0 taken out
(``build/decap_c0/bad_decap_3_0.def``) adds 3,0 to the short tiles:

.. code-block:: text

   3,0     9.36   10.598   24.792    6.857    7.207    0.022    3.720 ...
   FAIL  6 tiles short of their decap need (measured, credit bound): 2,1 5,1 2,0 3,0 4,0 5,0

The script stops with exit 2 on a layout whose instances the power table does
not match (both C0 rebuilds, as above) and on an IR file with no voltages
(``build/decap_c0/bad_ir.log``), both tried. It also stops on a capacitance
table without decap masters, which was not tried.

Not measured
------------

- There is no supply current waveform by tile. The draw shapes, the 60 ps
  register window and the logic's decay are assumptions, and the local shares
  follow from them.
- The macro views model no internal capacitance and no current shape, so the
  SRAM line counts each edge's whole charge as local and credits the macros
  with nothing.
- The wake-up factors are B1's window means, not a worst cycle of C0, and the
  gate cells' duty is the workload's.
- The FF over SS factors are taken from the routing stage's report, and the
  charge is the TT workload scaled by them, not a power run at FF.
- Static drops are from the sign-off's TT analysis at the workload mean. The
  chip's drop to the M9 pins is not included.
- Quiet capacitance of 22 SL masters is not in the table and is estimated
  from the table's median density, as the routing stage does.
- Each cell and macro is counted in the tile of its centre. The buffer macros
  straddle tile edges.
- C0's rebuilt layouts of 02:47 and 02:54 were not assessed, for want of a
  sign-off of their own.

On the release layout
---------------------

``make decap-need-c0`` runs the same derivation on C0's release layout
(run c0_route_02) with the instance power and static drops of its sign-off
run (signoff_c0_try3, 94.07 mW), with the measured drops and the flow's own
sharing over three tiles, and checks every tile. It passed. Taking every
decap cell out, its bad case, leaves 18 tiles short, and the check fails.

.. code-block:: text

   class          dynamic_mW  leak_mW switched_pF  FF/SS  rising  local  cells_pF  meas_pF limit_pF
   clock               5.356    0.004        7.75   1.09    0.80  0.528       0.0     47.8    111.5
   sequential          9.026    0.042       13.06   1.05    0.55  0.469      52.1     69.1    160.9
   combinational       4.113    0.076        5.95   1.01    0.85  0.250      64.9     16.1     37.6
   all   meas 132.984  limit 309.984  bound 88.827  decap 90.218  wake 209.644  mixed 163.859  sram 975.5 pF
   free row area 9473.4 um2, decap 5712.6 um2 (60.3%), fill 3760.7 um2; all free rows as decap would hold 161.4 pF
   case measured, credit bound, sharing within 3 tiles: 0 tiles short by 0.000 pF

So on the release layout the corrected need with the measured drops (133.0
pF, 44.2 pF after the bounded credit) is held by the 90.2 pF of decap placed
to the flow's own derivation. The case with both rails at their limit (310
pF), the wake-up of the buffer gates (210 pF) and the charge that the 33
SRAM clock pins draw at one edge of the worst cycle (975.5 pF) are more
than the 161 pF that every free row could hold, as on the first layout.
