A0 routed with no overflow and no router marker
===============================================

This run takes the frozen netlist (49,342 cells, 25 SRAMs) from synthesis
to a GDS with ``make synth floorplan place cts route repair finish gds``, on
8 threads, after the fixes for the misses of the first whole sign-off
(run signoff_full_1 on the layout of run a0_route_02): hold in the shift
mode, six slow pins, and router markers at the south mouth of bank pair 2's
channel. The layout routes with no overflow and no router marker, meets
setup and hold in both modes at both corners in the flow's own timing, and
after the new electrical repair stage has no slew, load or fanout violator.
The whole sign-off of this layout is run signoff_full_2.

Stages took 101 s (placement), 347 s (clock tree), 299 s (routing, 82 s of
it detailed routing), 73 s (electrical repair) and 4 s (fill), and the GDS
merge about 2 minutes.

Causes and fixes
----------------

Router markers at the bank pair channels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank pair's channel carries about 400 pin wires down to the strip band.
In run a0_route_02 the placer had put cells in the channels and at their
mouths, and 68 of the 73 router markers were at the mouth of pair 2. Three
more were M4 spacing markers between SRAM backs that stood 20 nm apart,
under the M4 spacing of 24 nm, since each SRAM's M4 obstruction reaches its
edge. The floorplan now takes the row pieces out of every channel (992
pieces), puts a soft blockage 5.4 um deep under each mouth, and starts the
second SRAM of each back-to-back pair on the next SRAM step that leaves at
least 24 nm.

With 5.4 um channels the global routes then overflowed in the gcell column
across an SRAM's pin edge, or in the gcell rows at a channel's ends, in
every adjustment tried. The first two rows are whole routing stages, with
timing-driven global routing. The others are global routing alone on the
same placed and clock-tree layout.

.. list-table::
   :header-rows: 1
   :widths: 56 22 22

   * - capacity held back (layer adjustment), 5.4 um channels
     - edges over
     - tracks over
   * - M3 and M7 0.10, channels' M3 at 0 by region
     - 50
     - 118
   * - M3 and M7 0.10, channels and their halos at 0 on M3 and M7
     - 36
     - 49
   * - M3 and M7 0.10, regions down over the mouths' blockages
     - 17
     - 24
   * - M3 and M7 0.05, channels and halos at 0
     - 20
     - 24
   * - M3 0, M7 0.10, channels and halos at 0 on M7
     - 4
     - 5
   * - no adjustment on any layer
     - 2
     - 2

The channels are now 6.48 um wide, the table channels' width, which the
core still holds (9.41 um left east of the row). On the new placement:

.. list-table::
   :header-rows: 1
   :widths: 56 22 22

   * - capacity held back, 6.48 um channels
     - edges over
     - tracks over
   * - M3 and M7 0.10 (global routing alone)
     - 3
     - 3
   * - M3 and M7 0.10, channels and halos at 0 (global routing alone)
     - 48
     - 80
   * - M3 0.05, M7 0.10 (routing stage)
     - 1
     - 1
   * - M3 and M7 0.05 (routing stage)
     - 1
     - 1
   * - M3 0.05 (routing stage)
     - 0
     - 0
   * - none (routing stage)
     - 0
     - 0

The three M3 edges in the first row had 33 of 34 tracks in use at pair 2's
odd bank, and the M7 edge 10 of 10. Both stages without overflow also ended
detailed routing with no marker. The routing stage now holds back a
twentieth of M3 and nothing else, which kept 5% of M3 for pin access and met
B0's period on more instances (107 failing, against 293 with no
adjustment). Global routing has no overflow, and detailed routing went from
12,440 to 0 violations in nine passes:

.. code-block:: text

   M3             1105338        318630           28.83%             0 /  0 /  0
   M4              891443        328840           36.89%             0 /  0 /  0
   M6             1011638        360034           35.59%             0 /  0 /  0
   M7              839784        184245           21.94%             0 /  0 /  0
   Total          5943282       1636317           27.53%             0 /  0 /  0
   Detailed routing leaves 0 violations

The global-route congestion map is ``doc/images/a0_congestion.png``
(from this run). The channels and the strip band below the buffer row are
the busiest areas, and nothing is over capacity.

.. image:: ../doc/images/a0_congestion.png
   :width: 600

Hold in the shift mode
~~~~~~~~~~~~~~~~~~~~~~

In signoff_full_1, 102 fabric-to-core handshake ends missed hold in shift
mode by up to 61 ps at SS. ``scan_clk`` reached the fabric clock mux at the
south-east corner over a 260 um net with no repeater, and the flow timed the
func mode only. The port buffer is now a BUFx12f, and the clock tree stage
places BUFx12f repeaters about every 40 um to each clock mux before it
builds the trees (six to the fabric mux, none to the core mux, which stands
within 40 um of the pin). The clock tree and routing stages read the shift
constraints into scenes of their own (shift_slow and shift_fast) and repair
hold in both modes at both corners. Clock arrivals after the tree, in ps:

.. code-block:: text

   clock      scene      registers      min     mean      max     skew
   core_clk   slow           12945    340.3    350.2    366.1     25.8
   fabric_clk slow              97    233.5    234.0    235.5      2.0
   scan_clk   shift_slow     13042    347.9    358.2    420.1     72.2
   scan_clk   shift_fast     13042    199.5    215.2    268.2     68.7

The shift tree's 72 ps of skew lies between the two domains. No chain
crosses a domain, so it costs hold buffers only on the few paths between
the domains, and sign-off's clock check passes it.

Slow pins
~~~~~~~~~

Six pins missed the 0.32 ns slew limit in signoff_full_1. Four were output
port buffers that the incremental placement had pulled more than 20 um
from their pins, and two were inputs of buffers fed by a held BUFx2 input
buffer 99 um away. Input ports now get BUFx4f buffers, and every port
buffer goes back to its pin's edge row before the cells are legalized.

After routing, one pin was still over: ``_073335_/A`` at 324.1 ps, at the
far end of a 113 um net from a configuration read-data flop, which the
global routes had priced under the limit with a fifth in hand. A new
stage between routing and fill extracts the routed wires and, where a
limit is missed, runs ``repair_design``, legalizes only the cells that it
added or resized, and routes their nets again:

.. code-block:: text

   Electrical violators on the extracted wires: 1 _073335_/A
   [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
   Repair changed or added 1 cells; 2 nets to route again
   Detailed routing leaves 0 violations
   Electrical violators left: 0

Results
-------

Slacks in ps, from the flow's own timing with the functional constraints
(slow and fast) and the shift constraints (shift_slow and shift_fast).
Sign-off's figures are in run signoff_full_2.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - clock tree, repaired
     - global routes, repaired
     - routed
     - after electrical repair
   * - setup WNS, slow
     - +5.9
     - +13.4
     - +26.8
     - +26.8
   * - setup WNS, fast
     - +167.1
     - +170.5
     - +158.1
     - +158.1
   * - hold WNS, slow
     - +18.3
     - +19.2
     - +13.2
     - +13.3
   * - hold WNS, fast
     - +15.0
     - +15.0
     - +11.2
     - +11.2
   * - hold WNS, shift_slow
     - +18.3
     - +19.2
     - +13.2
     - +13.3
   * - hold WNS, shift_fast
     - +15.0
     - +15.0
     - +8.9
     - +8.9

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - a0_route_02
     - this run
   * - global-route overflow
     - 0
     - 0
   * - router markers after detailed routing
     - 73
     - 0
   * - cells, taps and fill aside
     - 70,420
     - 73,289
   * - hold buffers
     - about 11,300
     - 13,270
   * - SLVT share
     - 0.20%
     - 0.16%
   * - routed wire length
     - not recorded
     - 951,502 um
   * - B0 readiness at 709.2 ps (flow's extraction)
     - 110 instances, -13.9 ps
     - 107 instances, -3.7 ps

The routed layout is ``doc/images/a0_route.png`` (from this run).

.. image:: ../doc/images/a0_route.png
   :width: 600

Open points
-----------

Hold repair now runs in both modes with a 15 ps margin and leaves 13,270
hold buffers, 18% of the cells, about half of them at scan inputs. The
margin was not lowered in this run. The scenes were built by hand in one
session, so the flow's shift timing carries the tree's latency from the
func corners, and its shift hold is about 3 ps more pessimistic than
sign-off's (8.9 against 11.8 ps at FF). The layer adjustment table above was
read on global routing alone, without timing-driven routing.
