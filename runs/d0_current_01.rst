d0_current_01: D0's supply current at the start of traffic, cycle by cycle
==========================================================================

D0 gates the clock of every buffer macro port, as C0 does, so the block draws
little while it is configured and steps up when the first frame arrives.
Review finding 71 estimated that step for C0 at about 43 mA a rail for the
write ports from the first beat and 87 mA more for the read ports within
eight cycles, and asked for a measurement. This run measures it on D0's
routed layout (``build/d0`` of 07:53, the layout that sign-off run
signoff_d0_try1 checked) at 1.6 GHz on the workload run.

What was run
------------

``make current-step-d0`` takes the phases of the workload from an RTL run
with the gated buffer model (``scripts/power_duty.py``, as the power record
does). Configuration ends when the first start beat is taken, at the rising
edge of 5742.500 ns, which we call cycle 0. ``scripts/current_step.py`` then
makes one zero-delay gate-level run of D0's routed netlist and dumps its
nets from 16 cycles before cycle 0 to 40 cycles after it. It splits the dump
at the rising edges of ``clk`` into one activity file a cycle, and the
layout tool's power report (``scripts/current_step.tcl``) reads each of them
with the TT Liberty views and the TT parasitics of signoff_d0_try1. The
SRAM clock pins are counted as the power scripts count them, at their
Liberty energy for each edge (1.345 pJ rising and 1.345 pJ falling, so
2.69 pJ for a gated pulse), in the cycle of the rising edge. A cycle's
current is its energy over the period and 0.70 V, and it flows in VDD and
out of VSS alike.

.. code-block:: make

   python3 scripts/current_step.py --netlist $(D0_DIR)/final.v \
     --spef $(D0_SIGNOFF_DIR)/parasitics/TT.spef --instances $(D0_SIGNOFF_DIR)/power/instances.tsv \
     --def $(D0_DIR)/final.def --decap-report $(D0_DIR)/reports/4_route_decap.txt \
     --capacitance flow/cell_capacitance.csv --design $(D0_DESIGN) --models $(D0_SRC_DIR)/gated_models \
     --plusargs '+test=workload +period_ns=0.625' --core-period-ns 0.625 \
     --duty build/current_step/d0/duty/duty.json \
     --simulate '$(call simulate_gates,{top},{sources} {plusargs})' \
     --route '$(call place_and_route,{script},{log})' --work build/current_step/d0

Sign-off's folder was copied first, and the run read the copy
(``D0_SIGNOFF_DIR=build/current_step/signoff_d0_try1``) with
``CHECK_THREADS=4``. The layout in ``build/d0`` was rebuilt at 08:37 while
this ran. The first runs read the 07:53 layout in place, and the last one
read copies of its netlist and DEF, and of its decap report as the first
runs had printed it (``D0_DIR=build/current_step/d0_0753``), with the same
figures. The whole target took 2 min 58 s. The RTL run took about 1 s and
the gate-level run 2 s, splitting the dump into 57 activity files (56 cycles
and the whole window) took 104 s, and the 57 power reports took 65 s.

Before the long run the script holds the parasitics against the netlist,
the netlist's 62,384 instances against sign-off's instance table (names and
masters), and the DEF's decap against the routing stage's report and the
table. After it, the toggles of the 56 cycles must add up to those of the
whole window, and the cycles' mean current must come within 0.5% of one
report on the whole window:

.. code-block:: text

   PASS  parasitics: 801 drivers unannotated and 0 in part, 0 of them with loads, 0.00% of 64223 nets, 0.1% allowed (1 s)
   PASS  layout: the 62384 netlist instances stand in sign-off's table with their masters
   PASS  decap: DEF 29334 cells 82.189 pF, routing report 29334 cells 82.189 pF, sign-off table 29334 cells
   PASS  gate-level run: 2 s, traffic at 5742.813 ns as in the phases
   PASS  activity: 270936 toggles in the 56 cycles, 270936 in the whole window, 41 SRAM clock pins (104 s)
   PASS  activity: at least 272991 of 272991 pins took the recorded activity in every cycle, 99% needed (65 s)
   PASS  power: the cycles' mean 124.496 mA against 124.299 mA from the whole window's activity, 0.5% allowed

The 801 drivers without parasitics drive nothing. They are the spare gates'
outputs, 11 unused full-adder outputs and 8 unused input ports.

Current by cycle
----------------

In the idle cycles before traffic the block draws 20.40 mA: about 7.2 mA in
the clock tree, 8.0 mA in the clock pins of the registers and 4.86 mA of
leakage. Cycles -16 to -2 lie between 20.03 and 20.54 mA, the higher ones
being those that hold an edge of the fabric clock. In cycle -1 the bench
puts the first beat on the input pins at the falling edge, which adds
3.2 mA. The SRAM allowance of 1.5 mW a macro (37.5 mW, 53.6 mA) is the same
in every cycle and is left out of the table. With it the idle current is
73.97 mA.

.. code-block:: text

   Idle: 20.40 mA mean over cycles -16 to -1 (spread 3.55 mA), 73.97 mA with the SRAM allowance of 37.5 mW, at 0.70 V, which every cycle carries alike
   Step within 1 cycle: +132.80 mA, cycle 11 to 12; largest 1-cycle mean +235.55 mA over idle, from cycle 18
   Step within 4 cycles: +143.15 mA, cycle 11 to 14; largest 4-cycle mean +169.93 mA over idle, from cycle 30
   Step within 8 cycles: +150.25 mA, cycle 7 to 14; largest 8-cycle mean +169.72 mA over idle, from cycle 29

A step within n cycles is the largest rise from one cycle to a cycle at most
n later. The n-cycle mean is the largest mean of n consecutive cycles, less
the idle mean. The table gives each cycle in mA, with the standard cells'
internal and switching current, the SRAM clock pins by their edges, the
rest of the SRAMs' power as the tool reports it, and the count of buffer
and table SRAM clock edges. The first row is the mean of cycles -16 to -2.

=========  ========  ==========  =======  ===========  ===========  ========  =======  ======
    cycle     total   over idle    cells   SRAM clock   SRAM other   leakage   buffer   table
=========  ========  ==========  =======  ===========  ===========  ========  =======  ======
-16 to -2     20.19       -0.21    15.33         0.00         0.00      4.86        0       0
       -1     23.58       +3.18    18.73         0.00         0.00      4.85        0       0
        0     33.44      +13.03    28.35         0.00         0.24      4.85        0       0
        1     86.99      +66.59    32.47        49.19         0.48      4.86        8       0
        2     87.09      +66.68    32.57        49.19         0.48      4.86        8       0
        3     88.35      +67.95    33.65        49.19         0.65      4.86        8       0
        4    126.00     +105.59    34.34        86.08         0.71      4.87        8       6
        5    102.70      +82.30    35.63        61.49         0.71      4.87        8       2
        6    128.60     +108.20    36.88        86.08         0.77      4.87        8       6
        7    104.01      +83.61    36.90        61.49         0.74      4.88        8       2
        8    135.53     +115.12    37.60        92.23         0.81      4.88        8       7
        9    105.27      +84.87    37.68        61.49         1.22      4.89        8       2
       10    235.61     +215.20    38.72       190.61         1.39      4.89       24       7
       11    111.11      +90.71    43.52        61.49         1.22      4.89        8       2
       12    243.91     +223.51    44.73       190.61         3.69      4.89       24       7
       13    123.14     +102.74    55.55        61.49         1.22      4.89        8       2
       14    254.26     +233.86    55.05       190.61         3.71      4.89       24       7
       15    123.40     +103.00    55.81        61.49         1.22      4.89        8       2
       16    255.29     +234.89    55.96       190.61         3.84      4.89       24       7
       17    125.12     +104.72    57.53        61.49         1.22      4.89        8       2
       18    255.95     +235.55    56.84       190.61         3.62      4.89       24       7
       19    124.80     +104.39    57.20        61.49         1.22      4.89        8       2
       20    254.75     +234.35    55.46       190.61         3.80      4.89       24       7
       21    123.44     +103.04    55.85        61.49         1.22      4.89        8       2
       22    254.80     +234.40    55.38       190.61         3.93      4.89       24       7
       23    124.48     +104.08    56.89        61.49         1.22      4.89        8       2
       24    255.30     +234.90    56.08       190.61         3.73      4.89       24       7
       25    124.74     +104.34    57.15        61.49         1.22      4.89        8       2
       26    254.28     +233.88    55.15       190.61         3.64      4.89       24       7
       27    124.46     +104.06    56.87        61.49         1.22      4.89        8       2
       28    255.15     +234.74    55.87       190.61         3.78      4.89       24       7
       29    124.52     +104.11    56.92        61.49         1.22      4.89        8       2
       30    255.48     +235.08    56.21       190.61         3.77      4.89       24       7
       31    125.15     +104.75    57.56        61.49         1.22      4.89        8       2
       32    255.65     +235.25    56.34       190.61         3.82      4.89       24       7
       33    125.03     +104.63    57.44        61.49         1.22      4.89        8       2
       34    255.14     +234.74    55.84       190.61         3.81      4.89       24       7
       35    124.20     +103.80    56.61        61.49         1.22      4.89        8       2
       36    255.84     +235.44    56.65       190.61         3.70      4.89       24       7
       37    123.99     +103.59    56.40        61.49         1.22      4.89        8       2
       38    254.01     +233.61    54.85       190.61         3.66      4.89       24       7
       39    124.35     +103.95    56.76        61.49         1.22      4.89        8       2
=========  ========  ==========  =======  ===========  ===========  ========  =======  ======

The step follows the pipeline. In cycle 0 the ingress registers take the
beat and the next one arrives at the pins (+13 mA). From cycle 1 every beat
is written into one bank, so eight write clock pins pulse in every cycle,
49.2 mA. At C0's 1.41 GHz that
would be 43.4 mA, as finding 71 estimated. The lookup starts in cycle 4 with
the four SID ways and the split-horizon pair, the flood pair follows in the
odd cycles, and the rewrite table joins in cycle 8. The first copy's pair
read comes in cycle 10, after D0's read and entry stages (the table is read
in cycle 8 and the entry registered in cycle 9, specification section
Revision D0). Its 16 read clock pins add 98.4 mA, but only in every other
cycle, because in this phase the buffer is read once for every two beats
written. From cycle 14 on the current alternates between 254 and 256
mA and between 123 and 125 mA, 189.8 mA on average, and the standard cells
have risen from 15 to about 56 mA. So the step in the mean is about 170 mA,
reached by cycle 14 (8.75 ns after the first beat), where the finding
counted 130 mA (43 and 87) and left out the table SRAMs and the logic. The
largest rise from one cycle to the next is 133 mA.

Against the decap
-----------------

The routing stage placed 29,334 decap cells, 65.74 pF in their own tiles
and 16.45 pF for neighbouring tiles (``4_route_decap.txt``). The DEF's DECAP
cells at their TT capacitance at 1 GHz from ``flow/cell_capacitance.csv``
give the same 82.19 pF. Within the specification's droop of 7% of 0.70 V
(49 mV) they can give 4.03 pC. With the 101.75 pF of quiet cells that the
routing stage credits, 9.01 pC. The charge of the step is the current above
the idle mean, summed from cycle 0:

.. list-table:: The step's charge against the decap, 82.19 pF within 49 mV
   :header-rows: 1

   * - cycles from the first beat
     - charge above idle
     - mean current above idle
     - decap holds (4.03 pC)
     - decap and quiet cells hold (9.01 pC)
   * - 1
     - 8.15 pC
     - 13.03 mA
     - 49.4%
     - 110.6%
   * - 2
     - 49.76 pC
     - 39.81 mA
     - 8.1%
     - 18.1%
   * - 4
     - 133.91 pC
     - 53.56 mA
     - 3.0%
     - 6.7%
   * - 8
     - 371.22 pC
     - 74.24 mA
     - 1.1%
     - 2.4%

The decap alone would carry the largest one-cycle rise (132.8 mA) for about
30 ps. So the block's decap serves only the ripple within a cycle, as it was
sized to, and the step itself must be met by the grid and the chip's
supply. Note that the SRAM clock pins alone draw 119 pC in each of the
cycles with 31 edges, and the macros model no internal capacitance to hold
it.

Checks
------

The target also runs two bad cases, and each must fail.
``tests/cases/bad_current_step.spef`` gives parasitics for ``rst_n`` alone:

.. code-block:: text

   FAIL  parasitics: 64978 drivers unannotated and 1 in part, 62258 of them with loads, 96.94% of 64223 nets, 0.1% allowed (0 s)

``tests/cases/bad_current_step_duty.json`` gives phases in which traffic
never starts:

.. code-block:: text

   FAIL  empty window: no traffic phase in tests/cases/bad_current_step_duty.json, or fewer than 1 idle and 8 traffic cycles asked

Run by hand, the script also stopped on the sign-off folder that
``D0_SIGNOFF_DIR`` names by default, which does not exist yet (``FAIL
missing inputs``), and on C0's instance table given with D0's netlist, as
the table of another layout. On the layout rebuilt at 08:37 with the
parasitics of signoff_d0_try1 it stops too, as it must until that layout
has a sign-off of its own. While the rebuild had replaced the decap report
but not yet the DEF, it stopped on the decap check (32,074 cells and
90.34 pF in the report against 29,334 cells in the DEF).

.. code-block:: text

   FAIL  parasitics: 6329 drivers unannotated and 16866 in part, 22208 of them with loads, 34.46% of 64437 nets, 0.1% allowed (1 s)

Not measured
------------

- The SRAMs' internal capacitance and current shape. The macro views have
  neither, so each clock pulse's 2.69 pJ is booked whole into the cycle of
  its rising edge, and the macros are credited with no charge of their own.
- Glitches. The run has no cell delays, so each net toggles at most as its
  zero-delay value does.
- The shape within a cycle. Each figure is a cycle's mean, with the rising
  and falling edges' draw together.
- Other corners and supplies. This is TT at 0.70 V, with no feedback of the
  droop on the current.
- The chip's supply network, the grid's own response and any split by tile.
- Other starts of traffic, such as the mixed load or traffic after a core
  reset in mid-run. This is the workload's first frames at full rate.
- D0's own sign-off folder (``build/signoff/slider_decap_d0``) was not there,
  so the run read the copy of signoff_d0_try1. That run passed every check
  but the record item, for want of a row for D0 in the run table.
