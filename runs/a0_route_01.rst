A0 clock tree, routing and GDS on a copy of the first placement
===============================================================

This run takes ``slider_decap`` from placement to a GDS for the first time.
It starts from a copy of the first A0 placement (51,838 cells, 62.0% placed,
setup WNS +6.2 ps at 740.7 ps with ideal clocks), not from the reworked macro
band of run a0_place_01. The clock tree, global and detailed routing, fill
and the GDS merge all ran through to the end. The block is not clean yet.
Sign-off finds 229 shorts at the pin edges of three bank pairs, a setup miss
of 45.7 ps at SS, hold misses of up to 22 ps on the scan inputs, and slow
edges on part of the scan_en tree.

Clock tree
----------

The trees of core_clk and fabric_clk are built on LVT buffers with a skew
limit of 40 ps, and clock wires are estimated on M5. The builder's own RVT
tree gave about 60 ps more insertion delay. scan_clk reaches the same trees
through the two root muxes, so the shift mode has no tree of its own. The
SRAM clocks are taken off before the tree is built and hung on the register
tree afterwards. The buffer SRAMs come off the root net by their pins, a
bank pair at a time, and each table and SID way comes off with its own clock
gate. The rewrite table's gate stood 147 um from its SRAM and was moved next
to it.

Skew and insertion delay are taken at the registers' clock pins, midway
between early and late arrival, with clock gates and SRAMs left out:

.. list-table::
   :header-rows: 1
   :widths: 20 12 14 14 14 14 12

   * - clock
     - corner
     - registers
     - first
     - mean
     - last
     - skew
   * - core_clk
     - SS
     - 9,894
     - 304.9 ps
     - 315.9 ps
     - 340.1 ps
     - 35.2 ps
   * - core_clk
     - FF
     - 9,894
     - 182.5 ps
     - 194.1 ps
     - 211.2 ps
     - 28.7 ps
   * - fabric_clk
     - SS
     - 97
     - 196.7 ps
     - 198.3 ps
     - 201.4 ps
     - 4.8 ps
   * - fabric_clk
     - FF
     - 97
     - 118.4 ps
     - 121.0 ps
     - 124.3 ps
     - 5.9 ps

Each SRAM group is aimed at the mean arrival of the registers that feed it.
At SS the SID ways, the flood pair and the bank pairs end between -10.4 and
+6.1 ps of that aim. The rewrite table is 18.5 ps late. Its gate stands in the
north-west corner, more than 100 um from the nearest tree net that arrives
early enough. The flood pair kept no lead, because its inputs had only 4.0
and 3.1 ps of setup slack. The mask pair had 67 ps and was aimed 40 ps ahead,
but reached -9.4 and +10.4 ps only:

.. code-block:: text

   Table mask_low: setup 67.3 ps, hold -26.6 ps at its inputs, lead 40.0 ps
   u_flood_pruner.g_sram\[2\].u_sram.u_macro        313.4   40.0     304.0    -9.4
   u_copy_sequencer.u_rewrite_table.u_macro         316.6    0.0     335.1    18.5

Setup repair left -36.9 ps at SS on paths from the rewrite table's read data
into the bank pairs' read addresses. These cross the block from the
north-west corner to the buffer row. Hold repair added 4,162 cells, and
2,084 of them drive a scan input directly.

Routing
-------

Signals and clocks are routed on M2 to M7, with M1 left to the cells' pins.
Global routing without adjustment filled M4 to 36% and M6 to 33%, with its
congestion horizontal, in the south pin band and beside the buffer row. M2
now gives up 5% of its tracks and M3 and M7 10%. M4, M5 and M6 keep all of
theirs. The global routes fit that capacity with no overflow:

.. code-block:: text

   M4              803436        290467           36.15%             0 /  0 /  0
   M5             1146956        216719           18.90%             0 /  0 /  0
   Total          5245892       1472695           28.07%             0 /  0 /  0

Detailed routing ends with 2,372 violations after nine rounds. Nearly all of
them are on M4 at the pin edges of bank pairs 2, 6 and 7:

.. code-block:: text

   Violations left: 1282 Metal Spacing on M4, 315 Lef58EolKeepOut on M4, 312 Lef58SpacingEndOfLine on M4,
   223 Short on M4, 152 Corner Spacing on M4, 40 Lef58EolKeepOut on M5, 9 Cut Spacing on V5, 8 Short on M5.
     34 at ( 157.84 59.14 ) - ( 157.94 60.46 ): pins or wires hemmed in by obstructions or supply wires

The signal wire is 855,582 um long with 805,511 vias, none above M7. Fill
placed 326,653 fillers of all three flavours, and the GDS holds the cells'
layouts as instances, with the three SRAM masters as empty cells.

.. figure:: ../doc/images/a0_congestion.png
   :width: 100%

   Global-route congestion of run a0_route_01, with the SRAMs in the colour
   of their blockage.

Causes and fixes
----------------

The first attempts hung each SRAM group on a tree net by a cell beside its
clock pins. The long branch from the tap then moved the registers behind
the tap by 20 to 45 ps, and the SRAMs missed their aim by as much once all
were hung. A feeder buffer now stands at the tap and drives the way to the
SRAMs, so the tap carries only a stub. Taps are tried in turn on the tree as
it stands, and a smaller feeder makes up for a tap that is early by up to
25 ps. Hanging all 17 groups now moves the register means by 4 to 13 ps.

The tables and SID ways have ICGx1 gates, and even an ICGx3 took 105 ps to
drive an SRAM clock pin. They are sized to ICGx5, which still fits the rows
between two tables. An ICGx8DC did not, and legalizing moved it away from its SRAM.

The first global route cut M5 by 10% and overflowed two gcell edges by one
track each, at the south edge of bank pair 0. The dense M5 straps over the
buffer SRAMs already take much of that layer. A cut of 5% still overflowed one
edge, so M5 now keeps all its tracks. The route stops with an error whenever
the router writes a congestion report, which it does only for overflow:

.. code-block:: text

   violation type: Vertical congestion
   	comment: capacity:10 usage:11 congestion:1
   	bbox = (122.5500, 45.0300) - (123.1200, 45.6000) on Layer -

The first sign-off of this trial had hold repaired to a margin of 5 ps. The
scan inputs then missed hold by up to 23 ps, and the scan_en tree kept slews
of 0.54 ns. This run repairs hold to 15 ps and lifts the case on scan_en for
repair_design after the tree. Hold improved little and the slews not at all,
as the table below shows.

Results
-------

Slacks in ps. The first three columns are the flow's own estimates, with
extraction for the routed one. The sign-off columns are the first trial with
a hold margin of 5 ps, and this run.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - figure
     - placed copy
     - clock tree
     - global routes
     - routed
     - sign-off, first
     - sign-off, this run
   * - setup WNS, SS
     - +6.2
     - -36.9
     - -83.9
     - -77.6
     - -40.8
     - -45.7
   * - setup TNS, SS
     - 0
     - -1,786
     - -8,951
     - -4,632
     - -1,848
     - -2,466
   * - hold WNS, SS
     - -3.8
     - +17.9
     - -1.1
     - -9.8
     - -23.4
     - -22.4
   * - hold WNS, FF
     -
     - +7.4
     - -7.5
     - -5.9
     - -12.5
     - -12.8
   * - hold cells
     -
     - 4,162
     -
     -
     - 3,292
     - 4,162
   * - router violations
     -
     -
     -
     - 2,372
     - 2,362
     - 2,384
   * - shorts
     -
     -
     -
     -
     - 224
     - 229
   * - pins over the slew limit, SS
     -
     -
     -
     -
     - 66
     - 65

Sign-off's hold misses are at SS and FF in both modes, worst in the shift
mode. They all start at the scan inputs, for example ``scan_in[10]`` to
``u_strip_rewrite.coarse_data[348]$_DFF_P_/SI``. Its setup miss at SS runs
from the locator fields of the configuration into the header engines'
``match_first``. TT and FF meet setup with 88.6 and 138.9 ps.

All steps ran on 8 threads:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - step
     - wall time
     - peak memory
   * - clock tree and repair, of which hanging the SRAMs 2 min
     - 190 s
     - 1.6 GB
   * - global routing
     - 5 s
     - 1.0 GB
   * - detailed routing
     - 215 s
     - 2.2 GB
   * - routing stage in all, with the congestion map
     - 298 s
     - 2.2 GB
   * - fill and final database
     - 3 s
     - 0.5 GB
   * - GDS merge in KLayout
     - 78 s
     - 0.5 GB
   * - sign-off of slack, electrical and routing
     - 644 s
     - 6.2 GB

Open points
-----------

The shorts and spacing faults sit on the pin edges of bank pairs 2, 6 and
7 alone, between the pins and the SRAMs' own M4 supply bars. These three
pairs share one phase of their pin edges to the M5 tracks, a track 8 nm
inside the even bank's edge and 6 nm inside the odd bank's, which no other
pair has. Placing the buffer SRAMs in the phase of a clean pair, on a step
of 0.432 um common to the sites and the M5 tracks, is the first thing to
try. That belongs to the floorplan.

Sign-off also asks for a buffer at each port that switches, and 378 ports
still meet logic directly. Port buffers belong to placement, ahead of its
repairs.

The scan_en tree's slew (0.57 ns against 0.32) shows only on the routed
wires. Placement's estimate sees none of it, even with the case on scan_en
lifted. A limit on wire length in that repair, or a repair on the global
routes, is the next thing to try. The same goes for the hold misses at the
scan inputs. A trial repair on the global routes cleared them, but added
2,300 hold cells for 35 failing ends, so it is not in the flow.

Not checked here are drc, lvs, antenna, power, IR drop and the clock checks
of sign-off, and the equivalence of ``final.v`` with the synthesized netlist.
The netlist that synthesis now writes is newer than the placement copy, so
sign-off's ``files.synth`` does not match this layout.
