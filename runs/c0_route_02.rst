c0_route_02: C0's release layout, with its hold repair, spares and gates
========================================================================

After run c0_route_01 the layout got C0's own settings
(``flow/c0_settings.tcl``) in steps, each judged at the clock tree and the
global routes, 8 threads, about 7 minutes a run from the floorplan. The
last run is the release layout (``make c0``), and a copy made into a
scratch folder with the same inputs gave a byte-identical final DEF.

What each step found
--------------------

- *Port groups and write leads.* The read gates and the write gates of a
  bank pair hang as two groups, and a write port whose inputs missed hold
  before repair was clocked up to 30 ps ahead of its registers. The SRAM
  input class of hold cells fell from 394 to 166.
- *Spare mix and flops on the chains.* With the 23-gate clusters the first
  global route overflowed by one M3 track at the flood pair's channel
  mouth (``Tightest area (107.2, 104.9) ... 118%``). The table pairs'
  mouths now get soft blockages like the bank pairs', and the overflow went.
- *Hold trim.* The trim at the routing stage took out 940 of 3,693 hold
  cells whose paths kept the margin without them, and the repair after it
  put back 958. Its log showed why:

  .. code-block:: text

     [INFO RSZ-0046] Found 8 endpoints with hold violations.
         0 |       0 |       0 |            0 |    +0.0% |   4.202 |   0.000 | u_ingress.pin_data\[213\]$_DFFE_PP_/D
     final |       5 |    1929 |            0 |    +0.5% |   7.972 |   0.000 | u_copy_sequencer.copy_tag\[16\]$_DFFE_PP_/SI
     [INFO RSZ-0032] Inserted 1929 hold buffers.

  The router's hold repair pads ends that meet the margin narrowly, 1,929
  cells for 8 ends that missed. Routing the trimmed nets before the second
  repair, and taking the shift scenes into the estimate, changed nothing.
  With the router's own option to mend only the ends that miss (in
  ``tools/flow_hooks.tcl``), C0 came to 1,602 HB cells, but hold at FF on
  the routed layout fell to +0.9 ps in the flow: most ends sat at the 6 ps
  margin, and detailed routing took up to 5.5 ps. The routing stage's margin
  became 10 ps.
- *Sign-off of that layout* (signoff_c0_try2: 93.9 mW, 9,537 um2, setup
  +19.0 ps, hold +6.4 ps) failed electrical and structure on
  ``scan_out[7]``: a spare flop spliced after a chain's last flop took its
  QN straight to the port, past the port buffer. A spare flop now goes in
  before the last flop, so every chain keeps its end. The planted fault of
  a stray odd-bank write also went uncaught there, because an extra bench
  counts only for coverage and mutants. It is now caught by ``make
  gate-checks-c0``.
- *Units and clusters.* On two layouts the spare check found a unit with
  no cluster of its own (the AHB-Lite slave, then the replication buffer):
  the second placement moved the cells next to a cluster, and the clock
  tree stage moved the buffer gates to their pins after the clusters stood.
  The gates now go to their pins after the first global placement, a
  unit's cluster must stand 3 um nearer its cells than any other unit's
  where it can, and a third AO22 a cluster meets the rewrite tag field's
  twelve selects, which found four clusters within reach on C0.

Release layout
--------------

.. code-block:: text

   Clock gates moved to their SRAM pins: 41
   Spare cells: 34 clusters (30 on the grid, 4 beside units, 0 for reach) of 26 cells each
   Spare flops on the chains: 68
   clock      scene      registers      min     mean      max     skew
   core_clk   slow           13012    325.1    336.1    354.6     29.6
   core_clk   fast           13012    191.0    201.9    218.4     27.4
   Hold trim: 29 of 1796 hold cells taken out, 0 put back by the repair
   routed   slow       setup WNS    35.7 TNS       0.0   hold WNS    18.6 TNS       0.0
   routed   fast       setup WNS   181.7 TNS       0.0   hold WNS     3.6 TNS       0.0
   overflow 0, drc_violations 0, cells 60219, slvt_pct 7.37

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - A0 (a0_route_08)
     - C0, c0_route_01
     - C0, this run
   * - hold cells (``make hold-classes``)
     - 5,097
     - 3,275
     - 1,767
   * - of them scan links, SRAM inputs, register to register
     - 934, 716, 1,978 (a0_route_05)
     - 830, 394, 621
     - 341, 22, 164
   * - need by the estimate
     - 1,627 at 5 ps (a0_route_05)
     - 1,081 at 6 ps, in HB3 cells
     - 1,393 at 6 ps, in HB3 cells
   * - spare clusters, cells
     - 35, 700
     - 32, 640
     - 34, 884
   * - likely fixes met
     - 6 of 11, 5 listed misses
     - 6 of 11
     - 11 of 11 (``make spare-check-c0``)
   * - core_clk insertion at SS (mean, skew)
     - 345.2, 37.2 ps
     - 333.7, 32.4 ps
     - 336.1, 29.6 ps
   * - decap
     - 33,941 cells
     - 34,678 cells
     - 31,107 cells, to C0's own currents

The input-port class (1,216 cells) is what the port budgets ask for: the
estimate puts it at 820 to 1,772 cells by the cell used. The scan links and
the register-to-register class are now within 100 of their need.

The insertion stayed at A0's 336 ps at SS, against the aim of 250 ps. Its
causes are A0's pin at the middle of the north edge, the port buffer and
RTL root mux ahead of the root (85 ps), the 95 um branch south to the
registers, and the padding of free branches to the gated ones. A tree 85 ps
shorter would also move every port's timing against B0's (review finding
70). Two trials of the clock tree stage on this run's placement (scratch
folder, 4 threads) tested the builder's own settings:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - tree
     - core_clk mean, SS
     - scan_clk skew, SS
     - hold cells at the tree
   * - release: skew bound 40 ps
     - 336.1 ps
     - 32.7 ps
     - 1,352
   * - skew bound 100 ps
     - 335.5 ps
     - 33.4 ps
     - not compared
   * - sink clusters up to 64 sinks and 80 um
     - 321.8 ps
     - 75.8 ps
     - 1,677

The skew bound costs no insertion, and larger sink clusters save 14 ps at
the price of the shift skew (the fabric domain's tree came 27 ps later) and
325 more hold cells. Neither was taken.

Not done: a write lead on more ports (the rule gave one port a lead on this
layout, because the others' write inputs had no setup slack before
repair).

Sign-off of the release layout
------------------------------

``signoff run signoff/slider_decap_c0.toml`` on this layout (run
signoff_c0_try3, 24 minutes beside the rebuild of A0's views) passed 30
checks and failed only the record check, which fails for any level until
its first run with ``--record``:

.. code-block:: text

   PASS  frozen       8 of 8 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        39 of 39 items passed
   PASS  power        4 of 4 items passed
   PASS  goals        5 of 5 items passed
   PASS  faults       3 of 3 items passed
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for slider_decap_c0: run once with --record, and commit it
   figures: cell_area_um2=9601.6 power_mw=94.066 period_ns=0.7092 setup_slack_ns=0.039708 hold_slack_ns=0.000134

The worst hold path is a scan link from a spare flop into a flood pruner
register behind its stage gate, at +0.13 ps at FF in both modes, with no
hold cell on it. The routing stage had read every end at 3.6 ps or more
after extraction, and this link above the 10 ps margin on the global
routes, so its repair left it alone. ``make model-check-c0
gate-checks-c0 equiv-c0-synth equiv-c0 layout-check-c0 route-check-c0
scan-shift-c0 reset-check-c0 spare-check-c0 decap-check-c0 decap-need-c0
power-c0 abstract-check-c0 port-timing-c0`` passed on it, the layout
check after clock inverters were allowed in a scan link (a CKINVDCx16 and
an INVx1 that placement's repair put into one).
