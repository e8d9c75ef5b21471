d0_route_01 to d0_route_05: D0's layouts at 625.0 ps
====================================================

D0's RTL (C0's with ``eco/d0_speed.patch``) was synthesized at 625.0 ps
(``make d0-synth``: 49,754 cells, 7,755.7 um2, 13,159 flops, 6.9% SLVT) and
laid out on A0's outline, pins and grid with A0's stage scripts and
``flow/d0_settings.tcl``. Each run went from the floorplan to the final
database, and each change came from what the run before it showed. The
first ran on 8 threads (7 minutes), the others on the 4 threads that D0's
settings now pin (9 to 12 minutes).

.. list-table::
   :header-rows: 1
   :widths: 14 30 14 14 14 14

   * - run
     - change
     - core_clk mean at SS, tree stage
     - setup at SS, routed
     - hold at FF, routed
     - SLVT, cells
   * - d0_route_01
     - C0's settings with D0's period (8 threads)
     - 355.6 ps
     - +11.2 (flow); +15.1 (sign-off)
     - +4.9 (flow); +4.2 (sign-off)
     - 14.9%, 62,349
   * - d0_route_02
     - 4 threads; core root mux as one AO22; decap from D0's currents
     - 318.5 ps
     - -3.5 (flow)
     - +0.1 (flow)
     - 20.6%, 62,569
   * - d0_route_03
     - flood tables clocked 30 ps late
     - 318.6 ps
     - +13.9 (flow)
     - -5.1 (flow)
     - 16.6%, 62,447
   * - d0_route_04
     - routed timing as sign-off reads it (same layout as d0_route_03)
     - 318.6 ps
     - +19.6 (as sign-off)
     - -5.2 (as sign-off)
     - 16.6%, 62,447
   * - d0_route_05
     - hold mended on the extracted wires (release layout)
     - 318.6 ps
     - +19.7 (as sign-off)
     - +4.2 (as sign-off)
     - 16.6%, 62,447 and 68 hold cells

Every run had no global-route overflow and no detailed-routing violation.

What each run showed
--------------------

*d0_route_01.* D0 met 1.6 GHz on its first layout, and its sign-off
(signoff_d0_try1, 32 minutes) passed every check but the record check, which
fails for a new level until its first run with ``--record``:

.. code-block:: text

   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for slider_decap_d0: run once with --record, and commit it
   figures: cell_area_um2=9910.1 power_mw=101.07 period_ns=0.625 setup_slack_ns=0.015073 hold_slack_ns=0.00421

The clock's path from the ``clk`` pin showed where the insertion goes before
the root:

.. code-block:: text

   6.3    6.3 ^ clk (in)
  25.5   32.8 ^ buf11322/Y (BUFx6f_ASAP7_75t_L)
  50.1   85.9 ^ _055962_/Y (OA222x2_ASAP7_75t_L)
  26.1  112.5 ^ clkbuf_0_u_core_clk_mux_clk_out/Y (BUFx12f_ASAP7_75t_L)

Synthesis builds the root mux as an OA222 with the consensus term, and the
clock passes two of its inputs.

*d0_route_02.* The layout stage now rebuilds the core domain's mux as one
AO22, which the select, static in both modes, allows. That took the mean
arrival at SS from 355.6 to 318.5 ps. Two other forms were tried on a
scratch copy first. Three NAND2 stages came to 296.7 and 315.1 ps, but the
tree builder moved two of the three cells to the tree's centre and left the
scan clock's stage behind, with a 65 ps wire in shift mode. Rebuilding the
fabric domain's mux too took the fabric tree 105 ps ahead of the core's and
the shift skew from 37 to 114 ps, so the fabric mux stays an OA222. The
shift skew is 55 ps with the core mux alone. The run's worst path was the
SID-to-flood chain, which stays one read after the other:

.. code-block:: text

   323.8  323.8   clock network delay (propagated)     SID way 1, launch
   239.8  563.6 ^ u_sid_lookup.g_way[1].u_sram.u_macro/rd_out[56] (fakeram_256x64)
   ...                                                   nine cells, compare and way select
     3.0  847.8 v u_flood_pruner.g_sram[0].u_sram.u_macro/addr_in[6] (fakeram_256x128)
   269.8  894.8   clock network delay (propagated)     flood table 0, capture
    18.2  894.3   clock reconvergence pessimism
                 -3.5   slack (VIOLATED)

The clock tree stage had put the flood tables 3.5 ps ahead of their
registers, and routed they came 24 ps ahead of the SID ways, with the
derates on the part of the tree that the two do not share.

*d0_route_03.* The flood tables' own paths had room to spare on that
layout: 146 ps of setup slack out of them (to the configuration read-back)
and 103 ps of hold slack into them at SS. So the clock tree stage now
clocks them 30 ps after their registers (``table_lags``), where C0 clocked
them up to 40 ps early for hold. The chain went from -3.5 to +13.9 ps, and
the worst setup path moved elsewhere. Hold at FF on the routed layout came
to -5.1 ps, on ingress pin registers and three register pairs.

*d0_route_04.* With the correction of run c0_correlation_01 the routing
and repair stages extract the routed DEF as sign-off does and check every
corner and mode in a session of its own. The same layout then read
+19.6 ps of setup at SS and -5.2 ps of hold at FF, against the flow's own
+9.9 and -7.0 ps. Detailed routing and the corrected extraction had taken up
to 10 ps from ends that the routing stage's repair had left at its margin,
at 15 ends:

.. code-block:: text

   func FF  u_ingress.pin_data[258]$_DFFE_PP_/D                      -5.17  from in_data[258]
   func FF  u_ingress.pin_data[290]$_DFFE_PP_/D                      -4.25  from in_data[290]
   func FF  g_engine[0].u_header_engine.g_slot[9].type_ok_q/SI       -3.71
   func FF  u_strip_rewrite.pair_port[3]$_DFF_P_/D                   -2.75

*d0_route_05.* The repair stage now mends the hold ends under 4 ps on the
extracted wires (``routed_hold_margin``), places only the new cells and
routes only their nets again: 68 hold cells and 148 nets, with no routing
violation. The stage then read +4.2 ps at FF in func mode and +4.1 ps in
shift mode, and +19.7 ps of setup at SS. This is the release layout.

.. code-block:: text

   Hold repair on the extracted wires added 68 cells
   Repair changed or added 72 cells; 148 nets to route again
   signoff_setup_func_ss_ps 19.7
   signoff_hold_func_ff_ps 4.2
   signoff_hold_shift_ff_ps 4.1

.. image:: ../doc/images/d0_route_05.png
   :width: 480

.. image:: ../doc/images/d0_route_05_congestion.png
   :width: 480

Routed layout and global-route congestion of D0 (run d0_route_05).

Clock insertion
---------------

The aim was 250 ps at SS from the ``clk`` pin, and D0 reaches about 319 ps
at the clock tree stage. The AO22 root saved 37 ps. The rest is the port
buffer (25 ps, which sign-off's rule of a buffer at each switching port
keeps), the trunk of about 95 um from the pin at the middle of the north
edge, where A0's pin stays, and five to seven buffer levels with the
subtrees behind the 140 clock gates. A shorter tree needs the pin nearer
the registers' centre, which the drop-in forbids. Not tried: larger sink
clusters (14 ps on C0 for twice the shift skew, run c0_route_02).

Not done
--------

The floorplan is C0's. The cuts removed the paths that would have asked for
a move of the rewrite table, and the SID-to-flood chain met with the flood
tables clocked late, so no macro moved. Write leads follow C0's rule, which
gave two of D0's eight write ports a lead on the release layout (columns 2
and 5, 21.2 and 30.0 ps), where the others' inputs had no setup slack for
one.
