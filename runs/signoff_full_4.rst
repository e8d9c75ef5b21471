Whole sign-off of release 1.1 from one clean checkout: SIGNOFF PASS
===================================================================

This is ``make signoff RECORD=--record`` at commit 43c935f, run in a fresh
clone with an empty ``build/``. It synthesized the frozen RTL, ran the layout
flow to A0's GDS with the spare cells and decap (the layout of run
a0_route_08, whose final DEF it rebuilt byte for byte), signed A0 off with
the project's own checks, ran B0's ECO on A0's routed database (run
b0_eco_03) and signed B0 off with its own checks. Both whole runs end in
SIGNOFF PASS and every project check passed. With ``--record`` each whole
run wrote its main figures to ``runs/signoff.csv`` and compared none, and
the file was committed from this run.

For its first half hour a partial sign-off of the same layout (placement,
structure, routing, LVS and DRC) and the hand-off build ran beside it in the
working build, so its flow stages took longer than in run a0_route_08 (clock
tree 602 s against 311 s), with the same results.

A0
--

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  grid         7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  bench        17 of 17 items passed
   PASS  coverage     3 of 3 items passed
   PASS  macros       15 of 15 items passed
   PASS  rtl          6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        39 of 39 items passed
   PASS  corners      11 of 11 items passed
   PASS  power        4 of 4 items passed
   PASS  routing      5 of 5 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       13 of 13 items passed
   PASS  sdc          24 of 24 items passed
   PASS  goals        3 of 3 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS slider_decap: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   setup/func/SS  | 0.022005 ns (at least 0), u_sid_lookup.g_way[0].u_sram.u_macro/rd_out[34]
                    to u_flood_pruner.g_sram[1].u_sram.u_macro/addr_in[7]
   hold/func/FF   | 0.008175 ns (at least 0), u_cfg_regs.g_locator[4].g_prefix[3].value[30]$_DFF_P_/QN
                    to u_cfg_regs.g_locator[1].prefix_zeros[27]$_DFF_P_/SI
   hold/shift/SS  | 0.017332 ns (at least 0), u_strip_rewrite.out_data[350]$_DFF_P_/QN
                    to u_ingress.pin_data[130]$_DFFE_PP_/SI
   port_skew/func/SS/core_clk | 0.02064 ns (at most 0.037035); 0 of 1095 port registers over
   slew/func/SS   | 0 pins over; worst output10177/A 0.2648 ns (at most 0.32)
   drop/VDD       | 1.2576 % (at most 3), 8.8 mV at u_repl_buffer.g_column[4].u_even.u_macro
   drop/VSS       | 0.93371 % (at most 3), 6.54 mV at sram_clock_buffer_11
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
     - +22.0
     - +143.1
     - +193.8
     - +17.3
     - +14.3
     - +8.2
   * - shift
     - +4,992
     - +5,215
     - +5,335
     - +17.3
     - +14.3
     - +8.2

The structure check passed with the 630 spare gates, their 70 tie cells and
the open spare outputs, and needed no entry for them. The equivalence and
gate-simulation checks passed on the final netlist with the spares in it.
Setup at SS fell by 6.1 ps against signoff_full_3, and the worst path is
still a SID way's read into a flood table's address. The flow's routed
figure was 4.1 ps under sign-off (+17.9 ps).

The project's own checks after A0's run all passed: the static drop at B0's
power estimated from A0's (1.309%, and its bad case failed), the IR-drop
maps, the layout check (29 items), the routing check, the scan shift through
all 16 chains with the 70 spare flops counted apart, the reset check, the
equivalence of the routed netlist with the RTL, the spare-cell check and the
decap check (101.0 pF against 98.7 pF, no tile short). Every one of these
checks that has a bad case saw it fail.

B0
--

The whole run of ``slider_decap_b0`` ended in ``SIGNOFF PASS
slider_decap_b0: 29 passed``: the 28 checks that passed for A0 and the
frozen check, 6 of 6 items (clock tree, ports, pins, pin order, outline and
logic unchanged against A0). The B0 report's full check list was not kept
with this record; its figures were:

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
   * - func and shift, worst
     - +8.8
     - +116.5
     - +171.4
     - +17.2
     - +14.2
     - +8.2

The worst setup path at 709.2 ps runs from the copy sequencer's rewrite
table read (``rd_out[32]``) to ``copy_addr[3]`` in ``u_copy_sequencer``.
Port skew was 20.7 ps of 35.5 at SS. The static drop was 1.303% (9.12 mV)
on VDD and 0.974% (6.82 mV) on VSS, and the power on the workload 186.8 mW
at TT. B0's final DEF in this run was the same, byte for byte, as that of
the working build of run b0_eco_03.

The project's own checks after B0's run all passed: the ECO budget check,
the spare-cell check against A0's clusters, the equivalence of every round's
netlist with the RTL, scan shift and the reset check on B0's final netlist,
the pin tables against A0's and the SDC read-back of the hand-off views.

The whole run, A0 and B0 with their own checks, took about 2 hours 15
minutes (05:13 to about 07:28), and its exit status was 0.
