Whole sign-off of release 1.2 from one clean checkout: SIGNOFF PASS for A0, B0, A1 and B1
=========================================================================================

This is ``make signoff RECORD=--record`` at commit a2e2b7f, run in a fresh
clone whose ``build/`` was the working cache of this session. Every stage of
A0 and B0 found its inputs unchanged by content and was not run again, and
the fix stages of A1 and B1 had been built from the same content in the
working checkout. The run signed off A0 and B0 with their own checks, made
the patched sources of A1 and B1 and their synthesis, signed A1 and then B1
off, and ran each revision's project checks. All four whole runs end in
SIGNOFF PASS and every project check passed (``A0, B0, A1, B1 sign-off and
checks: passed``). With ``--record`` each run wrote its main figures to
``runs/signoff.csv``; A0's and B0's rows are those of release 1.1, and A1's
and B1's rows are new. Each whole run took 24 to 29 minutes on 8 threads,
the four together 1 h 55 min.

.. code-block:: text

   SIGNOFF PASS slider_decap: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS slider_decap_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS slider_decap_a1: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS slider_decap_b1: 30 passed; not applicable: antenna, rebuilt, levels, record

A0 and B0 gave the figures of release 1.1 to the last digit (run
signoff_full_4): setup +22.0 and +8.8 ps at SS, hold +8.2 ps at FF, drop
1.258% and 1.303% on VDD.

A1 and B1
---------

Both fix revisions passed the 28 checks of A0, the frozen check and the
planted fault. Lines of A1's report:

.. code-block:: text

   PASS  frozen       10 of 10 items passed
         base_layers, clock_tree, ports, pins, pin_order, outline: 0 changes
         layer/V7, layer/M8, layer/V8, layer/M9: 0 changes
   PASS  equiv        6 of 6 items passed
         registers | 13052 of 13052 registers' next states proved equal to the synthesised netlist
   PASS  faults       1 of 1 items passed
         undo_routing_fix | caught by bench:run/test=walk: BENCH FAIL at 6582.855 ns, core cycle 8896:
                            packet 11 (routing type 2 at the end) beat 0: expected port 165 circuit 5 kind 2, got port 165 circuit 6 kind 2
   setup/func/SS  | 0.02199 ns (at least 0), u_sid_lookup.g_way[0].u_sram.u_macro/rd_out[34]
                    to u_flood_pruner.g_sram[1].u_sram.u_macro/addr_in[7]
   hold/func/FF   | 0.005104 ns (at least 0), spare_c22_sdff_0/QN to u_strip_rewrite.pair_data[444]$_DFF_P_/SI
   slew/func/SS   | 0 pins over; worst spare_c10_nand2_1/B 0.268 ns (at most 0.32)
   drop/VDD       | 1.2576 % (at most 3), 8.8 mV at u_repl_buffer.g_column[4].u_even.u_macro

and of B1's:

.. code-block:: text

   setup/func/SS  | 0.002726 ns (at least 0), g_engine[1].u_header_engine.pos_hot[27]$_DFFE_PP_/QN
                    to g_engine[1].u_header_engine.walk_status[0]$_DFFE_PP_/D
   hold/func/FF   | 0.005114 ns (at least 0), spare_c22_sdff_0/QN to u_strip_rewrite.pair_data[444]$_DFF_P_/SI
   slew/func/SS   | 0 pins over; worst spare_c10_nand2_1/B 0.2716 ns (at most 0.32)
   drop/VDD       | 1.3029 % (at most 3), 9.12 mV at u_repl_buffer.g_column[4].u_even.u_macro

Worst slack in ps, both modes:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - revision
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - A0
     - +22.0
     - +143.1
     - +193.8
     - +17.3
     - +14.3
     - +8.2
   * - A1
     - +22.0
     - +143.1
     - +195.2
     - +16.5
     - +10.8
     - +5.1
   * - B0
     - +8.8
     - +116.5
     - +171.4
     - +17.2
     - +14.2
     - +8.2
   * - B1
     - +2.7
     - +116.5
     - +171.4
     - +16.5
     - +10.8
     - +5.1

The fix took 3.1 ps of hold at FF in both revisions, on the new scan link
from the RH_STRICT flop to the next flop of chain 10 (design review,
finding 59). In B1 the walk step of engine 1 is now the worst setup path at
+2.7 ps; the fix stage's own timing had it at -6.0 ps (run b1_fix_01), so
that figure is pessimistic by some 9 ps against sign-off's. A1's setup is
A0's, since its walk steps keep 24.8 ps and more. Power moved by 0.001 mW
and the drop not at all. Sign-off counted 81 nets routed again in A1 and 72
in B1, and no cell added, removed, resized or moved.

The project's checks of A1 and B1 all passed: the proof of the patched
synthesis netlist with the patched RTL, the proofs of both layouts with the
patched RTL (every register, the RH_STRICT flop paired by name), the scan
shift through all 16 chains with chain 10 at 864 flops and the 69 unused
spare flops counted apart, the reset check, and the spare-cell check with
the 19 used spares listed and the other 611 still tied and unloaded. Each of
these checks that has a bad case saw it fail.

Not run here: the hand-off sets and the SDC read-back, which ``make
handoff`` built in the working checkout at the same content (all passed),
and a GDS comparison by layer of A1 with A0.
