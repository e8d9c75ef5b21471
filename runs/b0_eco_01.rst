B0 by timing ECO on A0's routed database
========================================

This run makes B0, at 1.41 GHz (709.2 ps), from A0's final database of run
a0_route_03 with ``make eco gds-b0``, and signs it off with
``signoff run signoff/slider_decap_b0.toml -j 8 --record``. The ECO stage
(``flow/eco.tcl``) reads A0's database at the B0 period, extracts its wires
and runs repair rounds until setup, hold and the electrical limits are met,
three at most.

The ECO
-------

A0's routed wires read setup -3.7 ps at SS against 709.2 ps (TNS -17.5 ps, 73
endpoints) in the flow's extraction, with hold and the electrical limits
met. One round sufficed. Threshold swaps alone repaired setup: 95 cells went
from LVT to SLVT (six of them LVT INVx1 inverters whose SLVT match is an
INVxp33 or INVxp67), and no cell was added, moved or removed. The round
then routed the 349 nets on the changed cells again. Fill was placed anew,
so 219 filler cells also changed flavour beside the swapped cells.

.. code-block:: text

   a0       func  slow setup WNS    -3.7 TNS     -17.5   hold WNS    13.3 TNS       0.0
   round1   func  slow setup WNS     8.0 TNS       0.0   hold WNS    13.1 TNS       0.0
   round1   func  fast setup WNS   140.8 TNS       0.0   hold WNS    11.5 TNS       0.0
   round1   shift slow setup WNS  5171.2 TNS       0.0   hold WNS    13.1 TNS       0.0
   round1   shift fast setup WNS  5414.4 TNS       0.0   hold WNS    10.9 TNS       0.0

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - count
     - B0
     - limit
   * - cells of A0 changed (swapped, resized, moved or removed)
     - 95 of 73,289 (0.13%)
     - 4%
   * - cells added
     - 0
     - 1,500
   * - SLVT cells
     - 211 of 73,289 (0.29%)
     - under 28%
   * - router markers after detailed routing
     - 0
     - none
   * - electrical violators on the extracted wires
     - 0
     - none

``make eco-check`` holds these counts to the limits and fails on its bad
case. ``make equiv-b0`` proved the round's netlist and B0's final netlist
equal to the RTL, with scan held off (both EQUIVALENT, about a minute in
all). The stage took about 90 s on 4 threads, 15 s of it in detailed routing.

The incremental global route of the round left 2 gcell edges one track over
their adjusted capacity, at (127.1, 37.6) and (128.3, 37.1) um, with free
tracks on them, and detailed routing finished with no marker. This is
listed here as a weakness of the stage: A0's own routing had no such edge.

Sign-off
--------

The third whole run (below) ends in SIGNOFF PASS, with 29 checks passed,
the frozen check among them. It took 58 minutes on 8 threads, and
``--record`` added B0's figures to ``runs/signoff.csv``.

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  slack        39 of 39 items passed
   PASS  electrical   13 of 13 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  sdc          24 of 24 items passed
   SIGNOFF PASS slider_decap_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   setup/func/SS | 0.01213 ns (at least 0), u_copy_sequencer.u_rewrite_table.u_macro/rd_out[33]
                   to u_copy_sequencer.known_bytes[2]$_DFFE_PP_/D
   hold/func/FF  | 0.011679 ns (at least 0), u_cfg_regs.g_locator[0].g_prefix[3].value[23]$_DFF_P_/QN
                   to u_cfg_regs.g_locator[0].prefix_zeros[22]$_DFF_P_/SI
   clock_tree | 0 changes      ports | 0 changes       pins | 0 changes
   pin_order  | 0 changes      outline | 0 changes     logic | 0 changes
   drop/VDD | 1.3031 % (at most 3), 9.12 mV at u_repl_buffer.g_column[4].u_even.u_macro

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - A0 (signoff_full_2)
     - B0
   * - period
     - 740.7 ps
     - 709.2 ps
   * - setup WNS, SS
     - +31.0 ps
     - +12.1 ps
   * - hold WNS, FF, both modes
     - +11.8 ps
     - +11.7 ps
   * - power on the workload, TT
     - 181.1 mW
     - 187.3 mW
   * - static drop, VDD
     - 1.26%
     - 1.30%
   * - worst slew, SS
     - 0.282 ns
     - 0.282 ns

The project's own estimate of B0's drop from A0's layout (1.31%) agrees with
the measured 1.30%. The flow's setup figure at SS (+8.0 ps) was 4.1 ps under
sign-off's.

The first whole run stopped on power: the workload ran the core clock at
A0's 0.7407 ns, and the sign-off command judges power at the mode's
0.7092 ns. B0's configuration now passes the bench that period with its
workload (``+period_ns=0.7092``). The second run failed the sdc check alone:
3% of 709.2 ps is 21.276 ps, and B0's limits ask for at least 21.3 ps of
setup uncertainty. ``constraints/b0.sdc`` now sets 21.3 ps after the
functional constraints, for B0's sign-off, ECO and views. The ECO gave the
same layout with it (the same final DEF, byte for byte).
