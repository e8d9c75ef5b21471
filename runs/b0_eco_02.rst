B0 by timing ECO on the database of run a0_route_05
===================================================

A0 changed in run a0_route_05 (scan chains regrouped by clock leaf, 4,943
hold cells in place of 13,270), so B0's ECO (``make eco``,
``flow/eco.tcl``, unchanged since run b0_eco_01) ran again on A0's new
final database, at 709.2 ps with 21.3 ps of setup uncertainty. It ran in
the clean checkout of the whole sign-off signoff_full_3, and gave the same
final DEF, byte for byte, as the run in the working build before it.

The ECO
-------

A0's routed wires read setup -10.2 ps at SS against 709.2 ps (TNS -34.1
ps), with hold and the electrical limits met. One round repaired it, by
threshold swaps and sizing alone: 91 cells went from LVT to SLVT and 10
were resized, and no cell was added, moved or removed. The round routed the
344 nets on the changed cells again.

.. code-block:: text

   a0       func  slow setup WNS   -10.2 TNS     -34.1   hold WNS    17.2 TNS       0.0
   a0       func  fast setup WNS   139.0 TNS       0.0   hold WNS     8.4 TNS       0.0
   round1   func  slow setup WNS     9.5 TNS       0.0   hold WNS    17.2 TNS       0.0
   round1   func  fast setup WNS   139.0 TNS       0.0   hold WNS     8.4 TNS       0.0
   round1   shift slow setup WNS  4951.9 TNS       0.0   hold WNS    17.2 TNS       0.0
   round1   shift fast setup WNS  5292.9 TNS       0.0   hold WNS     8.4 TNS       0.0

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - count
     - b0_eco_01
     - b0_eco_02
     - limit
   * - ECO rounds
     - 1
     - 1
     - 3
   * - cells of A0 changed (swapped, resized, moved or removed)
     - 95 of 73,289 (0.13%)
     - 101 of 64,846 (0.16%)
     - 4%
   * - cells added
     - 0
     - 0
     - 1,500
   * - SLVT cells
     - 211 (0.29%)
     - 215 (0.33%)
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
     - 2
     - 7
     - none asked

``make eco-check`` held these counts to the limits, and ``make equiv-b0``
proved the round's netlist and B0's final netlist equal to the RTL, with
scan held off, in the sign-off run. The stage took 88 s on 4 threads.

The incremental global route left 7 gcell edges one track each over their
adjusted capacity, all with free tracks on them, and detailed routing
finished with no marker. As in run b0_eco_01, this stays listed as a
weakness of the stage.

Sign-off
--------

The whole sign-off of B0 in signoff_full_3 ended in SIGNOFF PASS, with 29
checks passed, the frozen check among them. It took 57 minutes on 8
threads.

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  slack        39 of 39 items passed
   PASS  electrical   13 of 13 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  goals        3 of 3 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS slider_decap_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   setup/func/SS | 0.011469 ns (at least 0), u_copy_sequencer.u_rewrite_table.u_macro/rd_out[32]
                   to u_repl_buffer.g_column[4].u_even.u_macro/raddr_in[6]
   hold/func/FF  | 0.008041 ns (at least 0), u_ingress.skid_data[379]$_DFFE_PP_/QN
                   to u_repl_buffer.g_column[5].u_odd.u_macro/wdata_in[59]
   clock_tree | 0 changes      ports | 0 changes       pins | 0 changes
   pin_order  | 0 changes      outline | 0 changes     logic | 0 changes
   drop/VDD | 1.303 % (at most 3), 9.12 mV at u_repl_buffer.g_column[4].u_even.u_macro

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - b0_eco_01 (signoff of that run)
     - b0_eco_02 (signoff_full_3)
   * - setup WNS, SS
     - +12.1 ps
     - +11.5 ps
   * - hold WNS, FF, both modes
     - +11.7 ps
     - +8.0 ps
   * - power on the workload, TT
     - 187.3 mW
     - 186.9 mW
   * - static drop, VDD and VSS
     - 1.30%, 0.90%
     - 1.30%, 0.97%
   * - worst slew, SS
     - 0.282 ns
     - 0.284 ns

The flow's setup figure at SS (+9.5 ps) was 2.0 ps under sign-off's. The
project's estimate of B0's drop from A0's layout, made in A0's part of
``make signoff``, gave 1.309% against the measured 1.303%. The budget check,
the equivalence of the round's netlist and of the final netlist (both
EQUIVALENT), the scan shift through all 16 chains and the reset check passed
on B0 in the same run.
