Spare cells and decap in A0's base layers
=========================================

Release 1.0's rows held fillers only. This run takes the same frozen netlist,
outline, pins, grid and SRAM placement as run a0_route_05 through
``make floorplan place cts route repair finish`` on 8 threads, with two new
steps: the placement stage places spare-cell clusters after global
placement (``flow/spares.tcl``), and the routing stage places decap cells to
a derived need after the repairs on the global routes and before detailed
routing (``flow/decap.tcl``). The Slider-DECAP specification (sections Spare
cells and Decoupling capacitance) gives both plans and their reasons. This
is the layout that the whole sign-off signoff_full_4 was run on.

Stages took 89 s (placement), 311 s (clock tree), 402 s (routing, 226 s of
it detailed routing, against 336 and 159 s in run a0_route_05) and 22 s
(electrical repair) on 8 threads.

Spare cells
-----------

35 clusters: 32 near the points of the 8 by 4 grid, and 3 more beside units
that no grid cluster had as its nearest unit. No cluster was needed for
reach, and the farthest register is 26.2 um from a cluster's centre. 28
clusters stand on two rows, and 7, in the channels between SRAMs, on eight
narrower ones.

.. code-block:: text

   PASS  a spare inputs tied: 1435 inputs tied on 630 cells, 70 of 70 flop clocks on clock nets
   PASS  b spare outputs unloaded: 630 of 630 outputs unloaded
   PASS  c tie nets load their own cluster only: 70 tie nets, 1435 spare inputs
   PASS  d registers near a cluster: largest 26.2 um (at most 30), 0 of 13042 registers farther
   PASS  e every unit has a cluster: 9 of 9 units over 35 clusters
   PASS  f spare share: 630 spare cells of 65514 placed cells, 0.96% (from 0.8% to 1.5%)
   PASS  g spares placed: 700 of 700 spares placed in 35 clusters

The 70 spare flops joined the clock trees as sinks (68 on ``core_clk``, 2
on ``fabric_clk``). Their arrivals at SS lie between 337.7 and 366.5 ps,
inside the spread of the other registers. The scan checks count them apart
from the chains. A trial of the flow (build ``a1``, not kept) proved the
routed netlist with spares equal to the RTL and passed sign-off's structure
check before this run.

Decap
-----

The need and the decap by tile, from ``build/a0/reports/4_route_decap.txt``
(pF, tile column and row from the southwest corner):

.. code-block:: text

   clock     5.7 mW  8.62 pF switched, fast/slow 1.09, local 0.36,  48.1 pF against the droop
   sequential 8.6 mW 13.00 pF switched, fast/slow 1.05, local 0.50,  97.3 pF against the droop, cells 52.9 pF, 0.74 at rest
   combinational 5.0 mW 7.56 pF switched, fast/slow 1.03, local 0.50, 55.6 pF against the droop, cells 70.8 pF, 0.89 at rest

   tile      need_pF   quiet_pF decap_need   decap_pF  shared_pF    cells   area_um2
   1,0        14.316      8.269      6.047      4.281      2.023     1780      279.1
   5,0        14.346      7.740      6.605      5.463      1.146     2173      353.2
   6,0        19.055      8.319     10.736      3.876      6.971     1827      258.1
   5,2        14.009      5.025      8.984      2.324      6.900     1088      154.1
   3,3         5.827      0.775      5.053      0.110      4.994       90        8.1
   all       200.992    102.288     98.705     67.035     33.976    33941     6373.2
   tiles_short 0

Every tile has at least its need. The dense tiles of the strip band and
those beside the clock root under the tables hold only part of theirs in
their own gaps, and take the rest from gaps up to three tiles away
(``shared_pF``). The map (``doc/images/a0_route_08_decap.png``) shows the
decap in green over the SRAMs in grey, with the tile borders. The empty
rows west of the tables and east of the SID ways are full of decap that
serves the tiles beside them.

.. image:: ../doc/images/a0_route_08_decap.png
   :width: 600

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - decap
     - x10
     - x6
     - x4
     - x2
     - x1
   * - cells
     - 11,980
     - 4,592
     - 4,122
     - 7,533
     - 5,714

In all, 33,941 cells in 6,373 um2 hold 101.0 pF at TT (87.9 pF at SS,
119.9 pF at FF). Their leakage is gate leakage only, 0.41 uW at TT by the
simulated table, which reads about two thirds of the Liberty leakage of the
cells that both give, so we take it as under 1 uW. Fillers now cover
2,603 um2, against 9,049 um2 before.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - a0_route_05
     - a0_route_08
   * - standard cells after routing
     - 64,846
     - 65,584 (700 of them spares and ties)
   * - hold cells
     - 4,943
     - 5,097 (+3.1%)
   * - spare cells
     - none
     - 630 in 35 clusters, 0.96%
   * - decap
     - none
     - 33,941 cells, 6,373 um2, 101.0 pF at TT
   * - wire length
     - 968,626 um
     - 962,471 um
   * - ``core_clk`` insertion, SS (min, mean, max, skew)
     - 340.3, 350.2, 366.1, 25.8 ps
     - 332.5, 345.2, 369.7, 37.2 ps
   * - ``core_clk`` insertion, FF
     - 193.3, 208.6, 220.6, 27.3 ps
     - 191.9, 207.1, 223.7, 31.7 ps
   * - setup WNS, flow, SS
     - +20.4 ps
     - +17.9 ps
   * - hold WNS, flow, FF, func and shift
     - +8.4, +8.4 ps
     - +6.5, +6.5 ps
   * - B0 readiness (flow)
     - 73 instances, -10.2 ps
     - 96 instances, -12.7 ps
   * - global-route overflow, router markers
     - 0, 0
     - 0, 0
   * - SLVT share (flow)
     - 0.18%
     - 0.36%
   * - setup WNS, sign-off, func (SS, FF)
     - +28.1, +171.1 ps
     - +22.0, +193.8 ps
   * - hold WNS, sign-off, func and shift (SS, FF)
     - +19.2, +8.0 ps
     - +17.3, +8.2 ps
   * - utilization (cells, taps and SRAMs over the core, sign-off)
     - 64.1% (from its cell area)
     - 64.3%
   * - cell area (sign-off, no fill, decap or tap)
     - 10,026 um2
     - 10,099 um2
   * - power on the workload, TT
     - 180.7 mW (5.7 clock, 8.6 sequential, 5.0 combinational)
     - 180.6 mW (5.5 clock, 8.8 sequential, 5.0 combinational)
   * - static drop, VDD and VSS
     - 1.26%, 0.93%
     - 1.26%, 0.93%

The tree builder clustered the 70 new sinks with their neighbours, so the
mean insertion fell by 5 ps and the skew at SS rose by 11 ps, between a
configuration register of the locators (earliest) and the flood pruner's
head registers (latest), none of them spares. Hold cells rose by 154 with
the skew.

The sign-off figures come from signoff_full_3 and signoff_full_4, which
rebuilt this layout from a clean checkout, byte for byte the same final DEF.
The decap drew no power that sign-off can see, since the kit's Liberty has
no view of it, and the static drop did not move. The drop on VDD from
signoff_full_4 is ``doc/images/a0_route_08_ir_vdd.png``.

What was not done
-----------------

The review of the changed plan (Slider-DECAP design review, findings 44 to
55) found the decap derivation optimistic in its droop budget and its local
shares, the SRAMs left out, the spare flops off the scan chains and the
cluster mix thin for wide fixes. There was no time for another layout in
this release, so those findings stand open with their figures in the
review. No fix in metal was tried on the spares, and the need was not
checked against a supply current waveform by tile.
