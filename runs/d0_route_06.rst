d0_route_06: D0's layout with the core reset report
==================================================

D0's RTL now carries ``eco/d0_reset.patch`` on top of ``eco/d0_speed.patch``
(the specification, section Revision D0, paragraph Core reset report). The
patch removes the slave's 4-bit reset window and adds the report's state,
its flop and two synchronizers, so synthesis at 625.0 ps gave 49,745 cells
and 13,163 flops against 49,754 and 13,159 before. The layout ran
``make gds-d0`` from an empty ``build/d0`` with the stage scripts and
``flow/d0_settings.tcl`` of run d0_route_05, on D0's 4 threads, in 16
minutes.

The first try stopped at the placement stage:

.. code-block:: text

   Spare clusters on the grid: 32
   Error: place.tcl, 430 No room for a spare cluster beside the unit replication buffer

The replication buffer has one logic cell and its clock gates of its own.
Its other members are its 32 SRAMs, which count by their centres, deep
inside the macros. A run of the spare step with every member's spot
printed showed that no free spot within reach of a buffer cell had that
cell as its nearest unit cell: ingress, configuration-register and strip
cells stand all round the clock gates in the channels between the SRAM
rows. A search of spots up to 6 um around each member found none either.
In earlier layouts the one logic cell had happened to win the test. So D0
now sets ``spare_macro_outline 1.0``: an SRAM counts for its unit also by
points 1 um apart on its outline, in the flow and in ``make
spare-check-d0``. A0 to C0 set nothing, and their placed databases came
out with the same hashes.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - d0_route_05
     - d0_route_06
   * - setup at SS, func (as sign-off reads it)
     - +19.7 ps
     - +15.5 ps
   * - hold at FF, func and shift (as sign-off reads it)
     - +4.2, +4.1 ps
     - +5.1, +5.1 ps
   * - hold cells added on the extracted wires
     - 68
     - 1
   * - global-route overflow, routing violations
     - 0, 0
     - 0, 0
   * - cells in the final layout
     - 62,447
     - 61,792
   * - SLVT share of cells (``make slvt-check-d0``)
     - 16.6%
     - 20.21%
   * - spare clusters, likely fixes within reach
     - 34, 11 of 11
     - 35, 11 of 11

.. code-block:: text

   repaired   slow       setup WNS   -11.9 TNS     -30.7   hold WNS    17.5 TNS       0.0   (clock tree stage)
   routed   slow       setup WNS    15.5 TNS       0.0   hold WNS    16.6 TNS       0.0
   routed   fast       setup WNS   122.7 TNS       0.0   hold WNS     5.1 TNS       0.0
   Hold repair on the extracted wires added 1 cells
   Detailed routing leaves 0 violations
   PASS  e every unit has a cluster: 9 of 9 units over 35 clusters
   PASS  slvt_share: D0 12488 SLVT of 61793 cells, 20.21% (at most 28%), build/d0/final.def

The clock tree stage left -11.9 ps at SS, which the routing stage's repair
closed (+3.7 ps before detailed routing). The SLVT share rose by 3.6 points.
The stages swap cells to SLVT on paths with less than their margin, and this
placement left more such cells; the share was not traced further. It stays
under the cap of 28%. The layout-check, route-check and
decap-check of D0 passed on this layout. This is D0's release layout.

.. image:: ../doc/images/d0_route_06.png
   :width: 480

.. image:: ../doc/images/d0_route_06_congestion.png
   :width: 480

Routed layout and global-route congestion of D0 (run d0_route_06).
