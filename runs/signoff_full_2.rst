Whole sign-off of A0: SIGNOFF PASS
==================================

This is the second whole run of the sign-off command on A0,
``signoff run signoff/slider_decap.toml -j 8 --record``, on the layout of
run a0_route_03: 49,342 synthesized cells, 73,289 cells after the tree,
repair and hold buffers, 25 SRAMs, core 276.48 x 138.24 um. It ran both
modes (func and shift) at the slow, typical and fast corners, with the
workload run's activity for power, and took 55 minutes on 8 threads. Its
verdict is SIGNOFF PASS, with 28 checks passed. The record check wrote the
run's main figures to ``runs/signoff.csv``, which that option generates, and
compared nothing this time.

.. code-block:: text

   PASS  size         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  grid         7 of 7 items passed
   PASS  crossings    6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  corners      11 of 11 items passed
   PASS  slack        39 of 39 items passed
   PASS  lvs          7 of 7 items passed
   PASS  rtl          6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  macros       15 of 15 items passed
   PASS  bench        17 of 17 items passed
   PASS  routing      5 of 5 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  clocks       13 of 13 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          24 of 24 items passed
   PASS  goals        1 of 1 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS slider_decap: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Timing
------

Worst slack in ps, over every path group of the mode:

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
     - +31.0
     - +137.5
     - +176.0
     - +13.1
     - +13.1
     - +11.8
   * - shift
     - +5,195
     - +5,345
     - +5,428
     - +13.1
     - +13.1
     - +11.8

.. code-block:: text

   setup/func/SS | 0.030967 ns (at least 0), in_data[72] to u_ingress.pin_data[72]$_DFFE_PP_/D
   hold/func/FF | 0.011765 ns (at least 0), u_cfg_regs.g_locator[0].g_prefix[3].value[23]$_DFF_P_/QN
                  to u_cfg_regs.g_locator[0].prefix_zeros[22]$_DFF_P_/SI
   hold/shift/SS | 0.013059 ns (at least 0), g_engine[4].u_header_engine.address[40]$_DFF_P_/QN
                  to g_engine[1].u_header_engine.address[40]$_DFF_P_/SI
   slew/func/SS | 0 pins over; worst output10617/A 0.282 ns (at most 0.32)
   port_skew/func/SS/core_clk | 0.0101 ns (at most 0.037035); 0 of 1095 port registers over
   port_skew/shift/SS/scan_clk | 0.056056 ns (at most 0.5); 0 of 1180 port registers over

The worst setup path is an input lane's port register, whose budget counts
from the mean clock arrival. The fabric-to-core handshake, which missed hold
by 61 ps in shift mode in signoff_full_1, now has its margin. The flow's own
routed figures were within 4.2 ps (setup +26.8 against +31.0 at SS) and
3 ps (hold at FF).

Power and drop
--------------

The workload run gives 181.1 mW at the typical corner: 161.4 mW in the
SRAMs (Liberty power and 1.5 mW each), 8.6 mW sequential, 5.7 mW clock,
5.4 mW combinational and 3.3 mW leakage. The static drop is 8.80 mV on VDD
(1.26%) and 6.09 mV on VSS (0.87%), worst at pair 4's even bank, fed over the
78 M9 pin shapes of each supply. The project's own check scales the drop to
B0's power and finds 1.31%, under the 3% limit. These figures rest on the
SRAMs' typical-only, abstract views and are estimates.

The map below is VDD's drop from the sign-off command's voltage table, drawn
by ``scripts/ir_map.py`` (worst drop in each 1 um square, blue for none to
red for 8.80 mV, the scale bar along the bottom). SRAM areas are black: the
table gives each SRAM one terminal at its centre, the red points in the
buffer row.

.. image:: ../doc/images/a0_ir_vdd.png
   :width: 600

Checks of the project's own
---------------------------

After the run, ``make signoff``'s own checks passed on the same layout: the
static drop at B0's power, the layout check (27 items), the routing check on
the routing and electrical repair summaries, the scan shift simulation of
all 16 chains (and its swapped copy failed, as it must), the four-state
reset simulation, and the layout netlist's equivalence with the RTL.

Notes of the run
----------------

The sign-off command notes that paths touching the SRAMs rest on their
typical-only views, that one set of RC rules serves the slow and the fast
corner, that ASAP7 has no LVS deck (the GDS's metal and vias are traced to
the cells' pins, and no device is extracted), that its DRC deck ran on 87 of
the die's 435 windows, and that 98,410 markers in 15 rules that stock blocks
also break are not judged. The equivalence and the RTL comparison hold
``scan_en`` and ``scan_mode`` at 0 and leave the 16 scan outputs out.
