B0 by timing ECO on the database of run a0_route_08
===================================================

A0 gained spare cells and decap in run a0_route_08, so B0's ECO
(``make eco``, ``flow/eco.tcl``) ran again on A0's new final database, at
709.2 ps with 21.3 ps of setup uncertainty. Two things changed in the
stage: it now removes only the fillers before its repairs, where it took
every spacer cell before and would have taken the decap with them, and it
counts cells without the decap. The spares and the decap are part of A0's
base and stay where A0 placed them.

The ECO
-------

A0's routed wires read setup -12.7 ps at SS against 709.2 ps (TNS -29.8 ps).
One round repaired it: 67 threshold swaps, 5 resized cells, one flop moved by
one site to make room, and one buffer added by the slew repair. The round
routed 244 nets again.

.. code-block:: text

   a0       func  slow setup WNS   -12.7 TNS     -29.8   hold WNS    15.7 TNS       0.0
   a0       func  fast setup WNS   160.4 TNS       0.0   hold WNS     6.5 TNS       0.0
   round1   func  slow setup WNS    10.1 TNS       0.0   hold WNS    15.6 TNS       0.0
   round1   func  fast setup WNS   160.4 TNS       0.0   hold WNS     6.5 TNS       0.0
   round1   shift slow setup WNS  4963.6 TNS       0.0   hold WNS    15.6 TNS       0.0
   round1   shift fast setup WNS  5319.9 TNS       0.0   hold WNS     6.5 TNS       0.0

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - count
     - b0_eco_02
     - b0_eco_03
     - limit
   * - ECO rounds
     - 1
     - 1
     - 3
   * - cells of A0 changed (swapped, resized, moved or removed)
     - 101 of 64,846 (0.16%)
     - 73 of 65,584 (0.11%)
     - 4%
   * - cells added
     - 0
     - 1
     - 1,500
   * - SLVT cells
     - 215 (0.33%)
     - 306 (0.47%)
     - under 28%
   * - router markers after detailed routing
     - 0
     - 0
     - none
   * - electrical violators on the extracted wires
     - 0
     - 0
     - none
   * - gcell edges over their adjusted capacity after the incremental route
     - 7
     - 0
     - none asked

``make eco-check`` held these counts to the limits, and ``make
spare-check-b0`` found the 35 clusters, their ties and open outputs as in
A0. A comparison of the two final DEFs found one flop moved by one site and
one buffer added, and no other cell moved, added or removed, so no spare or
decap cell changed. The stage took 83 s on 4 threads, 20 s of it detailed
routing. The whole sign-off signoff_full_4 ran it again in its clean
checkout and got the same final DEF, byte for byte.

The cells of A0 now count 65,584 with the 700 spares and ties, so the budget
of 4% is 2,623 cells.
