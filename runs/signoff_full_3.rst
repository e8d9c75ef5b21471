Whole sign-off of A0 and B0 from one clean checkout: SIGNOFF PASS
=================================================================

This is ``make signoff RECORD=--record`` at commit 2da2b2e, run in a fresh
clone with an empty ``build/``. It synthesized the frozen RTL, ran the layout
flow to A0's GDS (the layout of run a0_route_05), signed A0 off with the
project's own checks, ran B0's ECO on A0's routed database (run b0_eco_02)
and signed B0 off with its own checks. Both whole runs end in SIGNOFF PASS
and every project check passed. The run took 2 hours and 10 minutes on 8 threads. With
``--record`` each whole run wrote its main figures to ``runs/signoff.csv``
and compared none, and the file was committed from this run.

The first run of the same kind, at commit fc463e9 (the same layout), ended
in SIGNOFF FAIL on the record check alone, which holds the main figures
within 2% of ``runs/signoff.csv``:

.. code-block:: text

   FAIL  record       15 of 16 items passed
           fail cell_area_um2: 10026, recorded as 10743 (within 215)

The cell area fell by 6.7% with the hold cells of run a0_route_05, as
intended, so the file needed recording anew. It was stopped during B0's
sign-off, and ``make signoff`` now takes ``RECORD=--record`` for such a run.
Every other check of A0 passed in it, with the same figures as below.

A0
--

The sign-off command ran both modes at the slow, typical and fast corners
and took 52 minutes:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  grid         7 of 7 items passed
   PASS  crossings    6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        17 of 17 items passed
   PASS  lvs          7 of 7 items passed
   PASS  rtl          6 of 6 items passed
   PASS  macros       15 of 15 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        39 of 39 items passed
   PASS  corners      11 of 11 items passed
   PASS  coverage     3 of 3 items passed
   PASS  power        4 of 4 items passed
   PASS  routing      5 of 5 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       13 of 13 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          24 of 24 items passed
   PASS  goals        3 of 3 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS slider_decap: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   setup/func/SS  | 0.02812 ns (at least 0), u_sid_lookup.g_way[0].u_sram.u_macro/rd_out[45]
                    to u_flood_pruner.stage_status[1]$_DFF_P_/D
   hold/func/FF   | 0.008041 ns (at least 0), u_ingress.skid_data[379]$_DFFE_PP_/QN
                    to u_repl_buffer.g_column[5].u_odd.u_macro/wdata_in[59]
   hold/shift/SS  | 0.019162 ns (at least 0), g_engine[2].u_header_engine.address[71]$_DFF_P_/QN
                    to g_engine[1].u_header_engine.address[71]$_DFF_P_/SI
   port_skew/func/SS/core_clk | 0.0095072 ns (at most 0.037035); 0 of 1095 port registers over
   slew/func/SS   | 0 pins over; worst hold30626/Y 0.2835 ns (at most 0.32)
   drop/VDD       | 1.2577 % (at most 3), 8.8 mV at u_repl_buffer.g_column[4].u_even.u_macro
   drop/VSS       | 0.93157 % (at most 3), 6.52 mV at sram_clock_buffer_11
   die_area_um2   | 40031 (at least 40030, at most 40032)

Worst slack in ps:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func
     - +28.1
     - +131.5
     - +171.1
     - +19.2
     - +14.1
     - +8.0
   * - shift
     - +4,986
     - +5,202
     - +5,316
     - +19.2
     - +14.1
     - +8.0

The worst hold path at FF now ends at a buffer SRAM's write data, whose
library hold is 50 ps, and the worst SI link has 19.2 ps at SS. The flow's
routed figures were 7.7 ps under sign-off for setup at SS (+20.4) and 0.4 ps
over it for hold at FF (+8.4).

The project's own checks after A0's run all passed: the static drop at B0's
power estimated from A0's drop (1.309%, and its bad case failed), the IR-drop
maps, the layout check (29 items, the frozen outline among them), the routing
check, the scan shift through all 16 chains, the reset check, and the
equivalence of the routed netlist with the RTL.

B0
--

B0's ECO (run b0_eco_02) took 88 s and gave one round of 91 threshold swaps
and 10 resized cells. Its whole sign-off took 57 minutes and ends in SIGNOFF
PASS with 29 checks, the frozen check among them:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  slack        39 of 39 items passed
   PASS  goals        3 of 3 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS slider_decap_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   setup/func/SS | 0.011469 ns (at least 0), u_copy_sequencer.u_rewrite_table.u_macro/rd_out[32]
                   to u_repl_buffer.g_column[4].u_even.u_macro/raddr_in[6]
   hold/func/FF  | 0.008041 ns (at least 0), u_ingress.skid_data[379]$_DFFE_PP_/QN
                   to u_repl_buffer.g_column[5].u_odd.u_macro/wdata_in[59]
   drop/VDD      | 1.303 % (at most 3), 9.12 mV at u_repl_buffer.g_column[4].u_even.u_macro
   drop/VSS      | 0.97171 % (at most 3), 6.8 mV at sram_clock_buffer_11

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func
     - +11.5
     - +115.2
     - +154.8
     - +19.4
     - +13.2
     - +8.0
   * - shift
     - +4,987
     - +5,201
     - +5,317
     - +19.4
     - +13.2
     - +8.0

The project's own checks after B0's run all passed: the ECO budget (101
cells changed, 0.16% of 4%; none added; SLVT 0.33%), the equivalence of the
round's and the final netlist with the RTL, and the scan shift and reset
check on B0's final netlist.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - A0
     - B0
   * - period
     - 740.7 ps
     - 709.2 ps
   * - setup WNS, SS
     - +28.1 ps
     - +11.5 ps
   * - hold WNS, FF, both modes
     - +8.0 ps
     - +8.0 ps
   * - power on the workload, TT (estimate)
     - 180.7 mW
     - 186.9 mW
   * - static drop, VDD and VSS (estimate)
     - 1.26%, 0.93%
     - 1.30%, 0.97%
   * - cells placed, cell area
     - 64,846, 10,026 um2
     - 64,846, 10,026 um2
   * - die area
     - 40,030.8 um2
     - 40,030.8 um2
   * - DRC markers judged, LVS shorts and opens
     - 0, 0, 0
     - 0, 0, 0

What the run did not check: the DRC deck ran on 87 of the 435 windows of
each die, and the markers in 15 rules that stock blocks also break were not
judged (100,140 in A0, 100,845 in B0). ASAP7 has no LVS deck, so LVS traced
metal to the cells' pins. The SRAMs are black boxes with typical-only
views, so paths through them, power and drop are estimates.
