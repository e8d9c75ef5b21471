d0_current_01: D0's supply current at the start of traffic, cycle by cycle
==========================================================================

D0 gates the clock of every buffer macro port, as C0 does, so the block draws
little while it is configured and steps up when the first frame arrives.
Review finding 71 estimated that step for C0 at about 43 mA a rail for the
write ports from the first beat and 87 mA more for the read ports within
eight cycles, and asked for a measurement. This run measures it on D0's
release layout (run d0_route_05, signed off in run signoff_d0_01) at
1.6 GHz on the workload run. A first version of the script was tried on
D0's first layout (run d0_route_01) and gave the same step within 0.3 mA.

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
with the TT Liberty views and the TT parasitics of signoff_d0_01. The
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

``make current-step-d0`` ran with 8 threads after D0's sign-off. The RTL
run took about 1 s and the gate-level run 4 s, splitting the dump into 57
activity files (56 cycles and the whole window) 112 s, and the 57 power
reports 51 s.

Before the long run the script holds the parasitics against the netlist,
the netlist's 62,384 instances against sign-off's instance table (names and
masters), and the DEF's decap against the routing stage's report and the
table. After it, the toggles of the 56 cycles must add up to those of the
whole window, and the cycles' mean current must come within 0.5% of one
report on the whole window:

.. code-block:: text

   PASS  parasitics: 803 drivers unannotated and 0 in part, 0 of them with loads, 0.00% of 64381 nets, 0.1% allowed (1 s)
   PASS  layout: the 62540 netlist instances stand in sign-off's table with their masters
   PASS  decap: DEF 32417 cells 92.315 pF, routing report 32417 cells 92.315 pF, sign-off table 32417 cells
   PASS  gate-level run: 4 s, traffic at 5742.813 ns as in the phases
   PASS  activity: 276573 toggles in the 56 cycles, 276573 in the whole window, 41 SRAM clock pins (112 s)
   PASS  activity: at least 273225 of 273225 pins took the recorded activity in every cycle, 99% needed (51 s)
   PASS  power: the cycles' mean 124.904 mA against 124.705 mA from the whole window's activity, 0.5% allowed

The 803 drivers without parasitics drive nothing. They are the spare gates'
outputs, 11 unused full-adder outputs and 8 unused input ports.

Current by cycle
----------------

In the idle cycles before traffic the block draws 20.63 mA, 4.88 mA of it
leakage. Cycles -16 to -2 lie between 20.26 and 20.77 mA, the higher ones
being those that hold an edge of the fabric clock. In cycle -1 the bench
puts the first beat on the input pins at the falling edge, which adds
3.1 mA. The SRAM allowance of 1.5 mW a macro (37.5 mW, 53.6 mA) is the same
in every cycle and is left out of the table. With it the idle current is
74.20 mA.

.. code-block:: text

   Idle: 20.63 mA mean over cycles -16 to -1 (spread 3.47 mA), 74.20 mA with the SRAM allowance of 37.5 mW, at 0.70 V, which every cycle carries alike
   Step within 1 cycle: +132.54 mA, cycle 11 to 12; largest 1-cycle mean +235.68 mA over idle, from cycle 36
   Step within 4 cycles: +143.13 mA, cycle 11 to 14; largest 4-cycle mean +170.27 mA over idle, from cycle 30
   Step within 8 cycles: +150.36 mA, cycle 7 to 14; largest 8-cycle mean +170.04 mA over idle, from cycle 29

A step within n cycles is the largest rise from one cycle to a cycle at most
n later. The n-cycle mean is the largest mean of n consecutive cycles, less
the idle mean. The table gives each cycle in mA, with the standard cells'
internal and switching current, the SRAM clock pins by their edges, the
rest of the SRAMs' power as the tool reports it, and the count of buffer
and table SRAM clock edges. The first row is the mean of cycles -16 to -2.

=========  ========  ==========  =======  ===========  ===========  ========  =======  ======
    cycle     total   over idle    cells   SRAM clock   SRAM other   leakage   buffer   table
=========  ========  ==========  =======  ===========  ===========  ========  =======  ======
-16 to -2     20.42       -0.21    15.54         0.00         0.00      4.88        0       0
       -1     23.72       +3.10    18.85         0.00         0.00      4.87        0       0
        0     33.71      +13.09    28.60         0.00         0.24      4.87        0       0
        1     87.24      +66.61    32.70        49.19         0.48      4.88        8       0
        2     87.32      +66.69    32.78        49.19         0.48      4.88        8       0
        3     88.66      +68.04    33.94        49.19         0.65      4.88        8       0
        4    126.25     +105.62    34.57        86.08         0.71      4.89        8       6
        5    103.04      +82.41    35.95        61.49         0.71      4.89        8       2
        6    128.79     +108.16    37.05        86.08         0.76      4.90        8       6
        7    104.54      +83.91    37.40        61.49         0.74      4.90        8       2
        8    135.74     +115.12    37.81        92.23         0.80      4.90        8       7
        9    105.68      +85.05    38.06        61.49         1.22      4.91        8       2
       10    236.05     +215.43    39.16       190.61         1.38      4.91       24       7
       11    111.76      +91.13    44.14        61.49         1.22      4.91        8       2
       12    244.30     +223.67    45.09       190.61         3.68      4.91       24       7
       13    123.86     +103.23    56.24        61.49         1.22      4.91        8       2
       14    254.89     +234.26    55.67       190.61         3.71      4.91       24       7
       15    124.02     +103.40    56.41        61.49         1.22      4.91        8       2
       16    255.65     +235.02    56.33       190.61         3.80      4.91       24       7
       17    125.64     +105.01    58.02        61.49         1.22      4.91        8       2
       18    256.29     +235.66    57.17       190.61         3.60      4.91       24       7
       19    125.32     +104.69    57.70        61.49         1.22      4.91        8       2
       20    255.42     +234.80    56.12       190.61         3.78      4.91       24       7
       21    124.17     +103.55    56.56        61.49         1.22      4.91        8       2
       22    255.34     +234.71    55.89       190.61         3.93      4.91       24       7
       23    125.05     +104.42    57.43        61.49         1.22      4.91        8       2
       24    255.83     +235.20    56.59       190.61         3.72      4.91       24       7
       25    125.38     +104.75    57.76        61.49         1.22      4.91        8       2
       26    254.73     +234.10    55.60       190.61         3.62      4.91       24       7
       27    125.13     +104.50    57.51        61.49         1.22      4.91        8       2
       28    255.63     +235.00    56.35       190.61         3.76      4.91       24       7
       29    124.98     +104.36    57.37        61.49         1.22      4.91        8       2
       30    255.96     +235.33    56.66       190.61         3.79      4.91       24       7
       31    125.81     +105.18    58.19        61.49         1.22      4.91        8       2
       32    256.20     +235.57    56.87       190.61         3.80      4.91       24       7
       33    125.64     +105.01    58.02        61.49         1.22      4.91        8       2
       34    255.65     +235.02    56.34       190.61         3.79      4.91       24       7
       35    124.81     +104.18    57.19        61.49         1.22      4.91        8       2
       36    256.31     +235.68    57.11       190.61         3.68      4.91       24       7
       37    124.53     +103.91    56.92        61.49         1.22      4.91        8       2
       38    254.32     +233.69    55.18       190.61         3.62      4.91       24       7
       39    124.96     +104.33    57.35        61.49         1.22      4.91        8       2
=========  ========  ==========  =======  ===========  ===========  ========  =======  ======

The step follows the pipeline. In cycle 0 the ingress registers take the
beat and the next one arrives at the pins (+13 mA). From cycle 1 every beat
is written into one bank, so eight write clock pins pulse in every cycle,
49.2 mA. At C0's 1.41 GHz that would be 43.4 mA, as finding 71 estimated.
The lookup starts in cycle 4 with the four SID ways and the split-horizon
pair, the flood pair follows in the odd cycles, and the rewrite table joins
in cycle 8. The first copy's pair read comes in cycle 10, after D0's read
and entry stages (specification, section Revision D0). Its 16 read clock
pins add 98.4 mA, but only in every other cycle, because in this phase the
buffer is read once for every two beats written. From cycle 14 on the
current alternates between about 255 and 125 mA, 190 mA on average, and the
standard cells have risen from 15 to about 57 mA. So the step in the mean
is about 170 mA, reached by cycle 14 (8.75 ns after the first beat), where
the finding counted 130 mA (43 and 87) and left out the table SRAMs and the
logic. The largest rise from one cycle to the next is 133 mA.

Against the decap
-----------------

The routing stage placed 32,417 decap cells, 92.31 pF at TT, and the DEF's
DECAP cells at their TT capacitance from ``flow/cell_capacitance.csv`` give
the same. Within the specification's droop of 7% of 0.70 V (49 mV) they can
give 4.52 pC. With the 100.30 pF of quiet cells that the routing stage
credits, 9.44 pC. The charge of the step is the current above the idle
mean, summed from cycle 0:

.. list-table:: The step's charge against the decap, 92.31 pF within 49 mV
   :header-rows: 1

   * - cycles from the first beat
     - charge above idle
     - mean current above idle
     - decap holds (4.52 pC)
     - decap and quiet cells hold (9.44 pC)
   * - 1
     - 8.18 pC
     - 13.09 mA
     - 55.3%
     - 115.4%
   * - 2
     - 49.81 pC
     - 39.85 mA
     - 9.1%
     - 18.9%
   * - 4
     - 134.02 pC
     - 53.61 mA
     - 3.4%
     - 7.0%
   * - 8
     - 371.58 pC
     - 74.32 mA
     - 1.2%
     - 2.5%

The decap alone carries the largest one-cycle rise (132.5 mA) for 34 ps.
So the block's decap serves only the ripple within a cycle, as it was sized
to, and the step itself must be met by the grid and the chip's supply. Note
that the SRAM clock pins alone draw 119 pC in each of the cycles with 31
edges, and the macros model no internal capacitance to hold it.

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

Run by hand, the script also stopped on a sign-off folder that did not
exist yet (``FAIL  missing inputs``), on C0's instance table given with
D0's netlist, and on a layout whose parasitics belonged to another layout:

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
