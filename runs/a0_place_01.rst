A0 placement on the reworked macro band
=======================================

This run places ``slider_decap`` with five header engines, from the netlist
of 45,791 cells (LVT with 7.6% SLVT from synthesis). The core comes to
272.16 x 136.08 um at 59.09% utilization, with 10,550 scan flops on 16 chains.
The first placement had put the rewrite table at the west edge and the buffer
row far to its east. We rearranged the macro band and changed how placement
repairs timing, and the block now meets 740.7 ps with 31.3 ps to spare.

Macro band
----------

From west to east along the north edge stand the split-horizon pair, the flood
pair and the rewrite table, which faces east into a 6.48 um channel. The
buffer row follows at 105.3 um on the strip band, with bank pairs 0 to 6 in
the row and pair 7 in a second tier above pair 6. The four SID ways stand
flush north from 105.3 um, right behind the rewrite table's channel. The
floorplan prints the widths and column heights:

.. code-block:: text

   split-horizon pair 39.94, flood pair 39.96, rewrite table and its channel 23.24, 103.14 in all
   buffer row 154.97 (7 pairs), second tier 22.14 (1 pairs), 14.05 of core east of the row
   SID ways 79.90, from x 105.30 to 185.20, second tier from x 238.13 to 260.27
   table:          bands 40.0, rows 9.84, halo 2.0, table 84.00, edge 0.24
   buffer and way: bands 40.0, gap 3.20, buffer 33.60, rows 12.08 between halos, way 42.00, edge 1.20
   two tiers:      bands 40.0, gap 3.20, buffer 33.60, gap 5.28, buffer 33.60, rows 18.40 above the halo

The layout check now also holds the order of the tables, the buffer row and
its tier, and the place of the SID ways. It passes all 27 checks on this
layout, and still fails the deliberate bad case.

Causes and fixes
----------------

The B0 readiness figure of the first placement, 12,677, was mostly clock
pins. Under ideal clocks their slack is no path's slack, yet the count took
them. Counted on data pins only, the same database has 3,133 instances on
paths that fail at 709.2 ps. Placement now counts that way.

The new arrangement alone did not close timing. With the old placement
script on this netlist, the worst paths ran from the rewrite table's read
data into the copy sequencer, and placement reported this:

.. code-block:: text

   The worst path runs from u_copy_sequencer.u_rewrite_table.u_macro/clk to
   u_copy_sequencer.copy_port[4]$_DFFE_PP_/D, with slack -89.730.

At the default timing weights of global placement, the control cells of the
copy sequencer sat near x = 190 um, while registers such as ``credit_q`` and
``copy_port`` were drawn to loads with slack to spare (status read-back, the
egress side) at x = 60 um in the pin band. One path of this kind carried
419 um of wire and nine repeaters. We raised the timing weights of global
placement (a cap of 10, over the worst 20% of endpoints). Placement then runs
a second time, incrementally, with the slack of the repaired netlist, and the
control cells close up. After legalizing, which moves cells by up to 24 um,
the repair runs once more. Sizing and buffering on LVT aim at the B0 step
(30.6 ps) in every pass. SLVT comes last, as a threshold swap alone on the
cells of paths still under the margin, first for A0's 15 ps and then for the
B0 step:

.. code-block:: text

   SLVT swap on 81 cells of paths under 15.0 ps
   SLVT swap on 285 cells of paths under 30.6 ps
   B0 readiness: 0 instances on paths failing at 709.2 ps (WNS 0.7 ps, TNS 0.0 ps)
   SLVT: 1.16% of 54496 cells

Two other seeds of the placer gave 30.6 and 30.7 ps, SLVT at 2.7% and 3.9%
and no failing instance at 709.2 ps. With the default timing weights one of
those seeds still missed 740.7 ps by 46 ps, so the stronger weights stay.

Results
-------

The first column is the first placement (four engines, RVT base). The second
and third run the old placement script on this netlist, with the old and the
new arrangement. Wire lengths are those of each hard path's worst endpoint.

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - figure
     - first placement
     - old scripts
     - new band, old placement
     - this run
   * - setup WNS at 740.7 ps
     - +6.2 ps
     - -32.8 ps
     - -23.1 ps
     - +31.3 ps
   * - setup TNS
     - 0
     - -3,249 ps
     - -573 ps
     - 0
   * - hold WNS
     - -3.8 ps
     - +3.8 ps
     - +4.6 ps
     - +8.3 ps
   * - SLVT share
     - 18.1%
     - 24.8%
     - 22.9%
     - 1.2%
   * - utilization, floorplan and placed
     - 59.95%, 62.0%
     - 59.09%, 61.2%
     - 59.09%, 61.3%
     - 59.09%, 61.7%
   * - B0 readiness as counted then
     - 12,677
     - 14,921
     - 14,651
     -
   * - B0 readiness on data pins
     - 3,133
     - 4,934
     - 4,596
     - 0
   * - SID way to flood address
     - 162.9 um
     - 96.0 um
     - 134.8 um
     - 120.3 um
   * - find and clear to rewrite address
     - 159.5 um
     - 189.2 um
     - 222.2 um
     - 206.4 um
   * - coarse shift
     - 139.5 um
     - 138.9 um
     - 152.6 um
     - 137.5 um

The find-and-clear path is longer than before because the rewrite table's
address pins sit 78 um up its east edge, 80 um above the rows where the
search logic stands. It keeps 34.6 ps. Synthesis took about 30 s, the
floorplan 3 s and placement 111 to 133 s over our runs. The early sign-off
run passed its five checks in under 6 minutes.

.. figure:: ../doc/images/a0_place.png
   :width: 100%

   Placement of run a0_place_01 (``doc/images/a0_place.png``).

Open points
-----------

The tightest paths left are the rewrite table's read data into the copy
sequencer's registers (31.3 ps, about 80 um of wire before the first gate
and 11 levels of logic) and the locator fields of the configuration into
each engine's cut of function and argument (32.5 ps, about 20 levels and
little wire). Both are better pipelined in the RTL than closed later by SLVT.

Cells crowd the pin and strip bands, and the north-east beside the second
tier holds few. Routing congestion was not judged here. The grid leaves 165
vias between M4 and M5 out along two SRAM edges (110 where the split-horizon
and flood pairs abut, 55 on the second SID way's pin edge, as in the first
placement), which the static drop analysis has not yet seen. Hold is not repaired at placement.
