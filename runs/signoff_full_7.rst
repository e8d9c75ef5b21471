Whole sign-off of release 1.3: five revisions at one commit
===========================================================

``make signoff RECORD=--record`` ran at commit f56bf73 in a clean clone.
Its ``build/`` held copies of the stage outputs of the work tree's build
(the layouts of A0, B0, A1, B1 and C0, the two syntheses and the patched
sources), and every stage found its inputs' hashes unchanged, so no layout
ran again. The sign-off runs and every project check ran afresh. It took
about 2 h 23 min on 8 threads, each whole sign-off run 21 to 27 minutes.

.. code-block:: text

   SIGNOFF PASS slider_decap: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS slider_decap_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS slider_decap_a1: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS slider_decap_b1: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS slider_decap_c0: 30 passed; not applicable: antenna, rebuilt, levels, record
   A0 sign-off and checks: passed
   B0 sign-off and checks: passed
   A1 sign-off and checks: passed
   B1 sign-off and checks: passed
   C0 sign-off and checks: passed

With ``--record`` each run wrote its figures to ``runs/signoff.csv``. The
rows of A0, B0, A1 and B1 came out the same as release 1.2's to the last
digit, and C0's row is new. The layouts of A0, B0 and B1 had been rebuilt
in the work tree from the changed stage scripts before this run, and their
final DEFs were the same, byte for byte, as those of release 1.2's hand-off
sets.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 12 12 14 14 10

   * - revision
     - setup SS
     - hold FF
     - drop
     - power
     - cell area
     - core_clk arrival, skew
     - leakage
   * - A0
     - +22.0 ps
     - +8.2 ps
     - 1.258%
     - 180.59 mW
     - 10,099.1 um2
     - 345.7, 51.6 ps
     - 3.32 mW
   * - B0
     - +8.8 ps
     - +8.2 ps
     - 1.303%
     - 186.81 mW
     - 10,099.2 um2
     - 346.0, 52.1 ps
     - 3.32 mW
   * - A1
     - +22.0 ps
     - +5.1 ps
     - 1.258%
     - 180.59 mW
     - 10,099.1 um2
     - 345.7, 51.6 ps
     - 3.32 mW
   * - B1
     - +2.7 ps
     - +5.1 ps
     - 1.303%
     - 186.81 mW
     - 10,099.2 um2
     - 346.0, 52.1 ps
     - 3.32 mW
   * - C0
     - +39.7 ps
     - +0.1 ps
     - 0.584%
     - 94.07 mW
     - 9,601.6 um2
     - 328.0, 26.3 ps
     - 3.34 mW

C0's report, and its worst paths:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 242 s
   PASS  electrical   13 of 13 items passed, 321 s
   PASS  slack        39 of 39 items passed, 326 s
   PASS  bench        17 of 17 items passed, 587 s
   PASS  power        4 of 4 items passed, 860 s
   PASS  gatesim      24 of 24 items passed, 1102 s
   PASS  mutants      2 of 2 items passed, 1212 s
   PASS  clocks       13 of 13 items passed, 1627 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       3 of 3 items passed, 309 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: cell_area_um2=9601.6 power_mw=94.066 period_ns=0.7092 setup_slack_ns=0.039708 hold_slack_ns=0.000134

   setup, SS: u_copy_sequencer.find_bitmap[33]$_DFF_P_ -> u_copy_sequencer.u_rewrite_table.u_macro, +39.7 ps
   hold, FF:  spare_c23_sdff_0 -> u_flood_pruner.stage_mask[189]$_DFF_P_ (SI), +0.1 ps, func and shift

C0's cells by class on its final layout: 1,767 hold cells, 793 clock
buffers and 140 clock gates (32 of them on the buffer ports), 884 spares
(816 gates, 68 ties) and 31,107 decap cells, among 60,219 placed cells.
Its own checks (``make model-check-c0 gate-checks-c0 equiv-c0-synth
equiv-c0 layout-check-c0 route-check-c0 scan-shift-c0 reset-check-c0
spare-check-c0 decap-check-c0 decap-need-c0 power-c0 abstract-check-c0
port-timing-c0``) passed, and ``power-c0`` repeated run power_c0_01's
figures. The hand-off sets were not built in this run; CI builds all five
(run ci_09).

The record check is not applicable in a run that writes the file, so the
figures are compared only from the next sign-off on.

The static drop on C0's VDD from this run is ``doc/images/c0_route_02_ir_vdd.png``
(0.58% at worst, on VSS).

.. image:: ../doc/images/c0_route_02_ir_vdd.png
   :width: 600
