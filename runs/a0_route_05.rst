Hold cells and the clock tree of A0 on the frozen outline
=========================================================

Run a0_route_03 signed off, but 13,270 of its 73,289 cells were hold
buffers, and ``core_clk`` reached its registers 340 to 366 ps after the pin
at SS. This run takes the same frozen netlist and outline through
``make floorplan place cts route repair finish`` on 8 threads with the fixes
that the analysis below justified, and is the layout that the whole
sign-off of both revisions was run on (record signoff_full_3).

Stages took 111 s (placement), 329 s (clock tree), 336 s (routing, 159 s of
it detailed routing) and 32 s (electrical repair).

Where the hold buffers were
---------------------------

``make hold-classes`` (``scripts/hold_classes.tcl``) groups a routed
database's hold cells into chains, classes each chain by the pins that it
ends on, and breaks the worst hold path of each class into clock-to-output,
logic, chain, skew, derate, uncertainty and library hold, at FF on the
global routes. On run a0_route_03:

.. code-block:: text

   class                       placed margin 15 margin 10  margin 5  margin 0
   scan SI link                  8308      6557      4361      2265      1190
   SRAM input                    1166       695       522       402       293
   input-port path               1854      1710      1500      1294      1108
   clock-domain crossing          120        25        17        11         7
   register to register          1822      1004       544       284       116
   total                        13270      9991      6944      4256      2714

   class                      paths   clk-Q   logic   cells   wires    skew  derate  uncert    hold
   SI, one leaf                 817    31.6     0.0    12.7     0.2     0.0     0.4     8.0     6.6
   SI, two leaves              5540    34.9     0.0    18.4     0.4     0.4    13.3     8.0     6.5

The columns after ``placed`` give the cells that each class would need on
that layout at each margin, from each chain's slack without it. We read four
causes from it:

- Scan links between clock-tree leaves. 5,540 of the 6,357 SI chains joined
  two flops on different leaves, most of them under 5 um apart. Their skew
  was 0.4 ps, but the 5% derate on the part of the tree that the two do not
  share took 13.3 ps, against 0.4 ps on one leaf.
- The margin. The clock tree and routing stages repaired hold to 15 ps over
  the constraints' 8 ps uncertainty, while sign-off ended 3.2 ps under the
  routing stage's figure in both modes (15 ps there, 11.8 ps at sign-off).
  4,175 SI links needed a cell for the margin alone.
- The cells. Hold repair had only BUFx2 and BUFx4 (11 and 16 ps at FF),
  because the flow's dont-use list bars the kit's hold buffers with every
  ``*xp*`` cell.
- Port paths. The input ports' minimum delay of 0 counts from the early
  arrival at the reference register, against the late arrival at the
  capturing one, with no common path to credit, a 40 ps gap at FF. This is
  the port budget that the chip is given, so these cells stay.

The SI check in functional mode, where ``scan_en`` is tied low, added
nothing: the SI hold checks read the same at FF in both modes, and sign-off
times them in both.

Fixes
-----

- After the tree, the clock tree stage regroups each chain's flops by the
  leaf net at their clock pins, each group where its first flop stood, and
  stitches them again. The first and last flop of each chain stay. Links
  between leaves went from 7,662 to 1,331.
- Hold repair may use HB1xp67 to HB4xp67 (up to 29 ps at FF for the area
  of a BUFx4), and only hold repair.
- The routing stage repairs hold to 6 ps, which leaves about 3 ps at
  sign-off by the correlation above, and the clock tree stage to 5 ps.

Trials that were not taken
--------------------------

Run a0_route_04 also changed the tree: no BUFx2 to BUFx5 in it and leaves
of up to 30 sinks. A trial of the tree alone on the same placement had given
340 ps mean insertion delay at SS against 360 and 1,119 buffers against
1,273. In the whole run the mean fell by 5 ps only, skew rose from 25.8 to
38.6 ps, and setup fell to -3.1 ps at SS in the flow, with 1,715 instances
failing B0's period (-33.7 ps), against 73 in this run. Moving the clock mux
and root buffer to the registers' centroid, in a trial of the tree alone,
made the mean 424 ps, because the long wire from the pin to the mux then got
repeaters of its own.

Runs a0_route_06 and a0_route_07 repaired hold only below -15 ps at the
clock tree, to leave the rest to the global routes. In a0_route_06 the
routing stage's setup repair was taken back whole, because it cost hold
slack while hold failed, and setup stayed at -95.6 ps. Run a0_route_07
repaired hold before and after setup there, and needed about 5,800 hold
cells. Both were stopped before detailed routing.

The clock tree
--------------

The tree is the one of run a0_route_03. At SS, on the global routes of this
run, ``clk`` reaches a gated configuration register through:

.. code-block:: text

   instance                                   master      wire      cell   arrival
   clk                                          port         -      5.98      5.98
   buf10682 (port buffer)                   BUFx6f L      1.19     25.05     32.22
   _054627_ (clock mux, from the RTL)      OA222x2 L      2.75     49.53     84.50
   clkbuf_0 (root)                         BUFx12f L      0.10     25.26    109.86
   clkbuf_2_0                              BUFx16f L     16.59     40.02    166.47
   clkbuf_3_0                              BUFx12f L     15.00     36.89    218.36
   clkbuf_4_0                              BUFx12f L     10.33     29.93    258.62
   clkbuf_leaf_9                           BUFx12f L      3.19     27.93    289.75
   clkbuf_6_2                                BUFx3 L      3.28     23.63    316.66
   clkbuf_leaf_23, clkbuf_leaf_70           BUFx6f L      0.51     45.22    362.39
   u_cfg_regs...g_gate[5] (clock gate)     ICGx8DC L      0.49     20.21    383.09
   clkbuf_leaf_0__015006_                   BUFx4f L      0.80     27.92    411.81
   register clock pin                       SDFHx1 L      0.71         -    412.52

The pin sits at the middle of the north edge, as the pin order puts it, and
the port buffer and the mux of the frozen RTL take 85 ps before the tree's
root. The root stands beside them, and its first branch runs about 95 um
south to the middle of the registers. The builder balances the ungated
branches against the gated ones, which pass a clock gate and one or two
buffers more, and pads them with small buffers on the lower levels. The two
trials above show that neither the padding nor the root's place is
avoidable with this builder. The tree stays, and the regrouping takes its
derate off the scan links, where most of its cost in hold cells was. The
SRAMs hang on the register tree by feeders from chosen taps, as before: 374
ps at the rewrite table, 397 ps at a buffer SRAM and 396 ps at a SID way.

What is left
------------

.. code-block:: text

   hold cells      4943 in 3273 chains, among 64846 standard cells
   by class        scan SI link 934, SRAM input 716, output port 0, input-port path 1261,
                   clock-domain crossing 54, register to register 1978, other 0
   HB cells        4585 (HB1xp67 L 3414, HB2xp67 L 586, HB3xp67 L 313, HB4xp67 L 272)
   BUF cells       358 (BUFx2 L 292, BUFx3 L 21, BUFx4 L 45)

   class                       placed margin 15 margin 10  margin 5  margin 0
   scan SI link                   934       795       540       293       173
   SRAM input                     716       501       445       380       329
   input-port path               1261      1008       853       724       638
   clock-domain crossing           54         6         3         2         1
   register to register          1978       829       456       228        86
   total                         4943      3139      2297      1627      1227

- Scan links (934): the 1,277 links that still join two leaves, one at each
  group boundary. The same-leaf links need none.
- SRAM inputs (716): the SRAM views' library hold of 50 ps at every data
  and address pin sets the need. A buffer SRAM clocked no later than its
  launching registers would save about 60 by the estimate on run
  a0_route_03's layout.
- Input ports (1,261): the port budget above.
- Register to register (1,978) and, in part, the others: the repair places
  more cells than the chains' slack without them asks for (228 at 5 ps).
  Most were placed at the clock tree, on placement parasitics, and on the
  global routes the register-to-register paths that they sit on have 13.9 ps
  of hold slack without them on average at FF. Leaving them to the
  global routes (runs a0_route_06 and a0_route_07 above) broke setup repair
  or placed more cells, so we keep this split and list the surplus, about
  2,000 cells by the estimate, as a weakness of the flow.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - a0_route_03
     - a0_route_05
   * - hold cells
     - 13,270 (BUFx2, BUFx4)
     - 4,943 (4,585 HB)
   * - cells after routing
     - 73,289
     - 64,846
   * - wire length
     - 951,502 um
     - 968,626 um
   * - core_clk insertion, SS (min, mean, max, skew)
     - 340.3, 350.2, 366.1, 25.8 ps
     - the same tree
   * - core_clk insertion, FF
     - 193.3, 208.6, 220.6, 27.3 ps
     - the same tree
   * - fabric_clk insertion, SS (mean, skew)
     - 234.0, 2.0 ps
     - the same tree
   * - scan_clk insertion, shift SS (mean, skew)
     - 358.2, 72.2 ps
     - the same tree
   * - setup WNS, flow, SS
     - +26.8 ps
     - +20.4 ps
   * - hold WNS, flow, FF, func and shift
     - +11.2, +8.9 ps
     - +8.4, +8.4 ps
   * - B0 readiness (flow)
     - 107 instances, -3.7 ps
     - 73 instances, -10.2 ps
   * - global-route overflow, router markers
     - 0, 0
     - 0, 0
   * - setup WNS, sign-off, func (SS, FF)
     - +31.0, +176.0 ps
     - +28.1, +171.1 ps
   * - setup WNS, sign-off, shift (SS, FF)
     - +5,195, +5,428 ps
     - +4,986, +5,316 ps
   * - hold WNS, sign-off, func (SS, FF)
     - +13.1, +11.8 ps
     - +19.2, +8.0 ps
   * - hold WNS, sign-off, shift (SS, FF)
     - +13.1, +11.8 ps
     - +19.2, +8.0 ps
   * - power on the workload, TT
     - 181.1 mW (5.7 clock, 5.4 combinational)
     - 180.7 mW (5.7 clock, 5.0 combinational)
   * - cell area (sign-off)
     - 10,743 um2
     - 10,026 um2
   * - static drop, VDD and VSS
     - 1.26%, 0.87%
     - 1.26%, 0.93%

The sign-off figures come from signoff_full_2 and signoff_full_3. Sign-off's
hold at FF ended 0.4 ps under the flow's routed figure and 2 ps over the
margin of the routing stage's repair, because the hold cells come in steps
of 10 to 30 ps. The power fell by 0.4 mW only: the hold cells sit on paths
that switch little in the workload, and the SRAMs take 161 of the 181 mW.

The congestion map of this run's global routes (``doc/images/a0_route_05_congestion.png``)
shows the bank-pair channels and the strip band as the busiest areas, as in
run a0_route_03, with nothing over capacity. The routed layout is
``doc/images/a0_route_05.png`` and the static drop on VDD from signoff_full_3
is ``doc/images/a0_route_05_ir_vdd.png``.

.. image:: ../doc/images/a0_route_05_congestion.png
   :width: 600

What was not done
-----------------

The SRAM clock taps were left as they were, though the analysis shows that a
buffer SRAM clocked no later than its launching registers would save about
60 cells. The surplus of the hold repair over the chains' need (about 2,000
cells by the estimate) is listed above as a weakness. B0's ECO on this
layout is run b0_eco_02.
