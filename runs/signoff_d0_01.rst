signoff_d0_01: D0's first recorded sign-off
===========================================

``make signoff-d0 RECORD=--record`` ran on D0's release layout (run
d0_route_05) in the work tree at commit 80f62cd, whose RTL, bench,
constraints, flow and sign-off configuration it read, with documents and
records not yet committed. The stage outputs were the work tree's, built
from that commit. The sign-off command took 33 minutes on 8 threads and
wrote D0's row of ``runs/signoff.csv``. The rows of A0, B0, A1, B1 and C0
did not move.

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 180 s
   PASS  electrical   13 of 13 items passed, 224 s
   PASS  slack        39 of 39 items passed, 231 s
   PASS  equiv        6 of 6 items passed, 467 s
   PASS  bench        17 of 17 items passed, 550 s
   PASS  power        4 of 4 items passed, 842 s
   PASS  ir           2 of 2 items passed, 1005 s
   PASS  drc          3 of 3 items passed, 1008 s
   PASS  mutants      2 of 2 items passed, 1038 s
   PASS  clocks       13 of 13 items passed, 1615 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       3 of 3 items passed, 261 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles_per_packet=2 synth_cells=49754 die_area_um2=40031 core_area_um2=38221 cell_area_um2=9906.7 wire_length_um=9.4318e+05 power_mw=101.27 period_ns=0.625 setup_slack_ns=0.020023 hold_slack_ns=0.004076 timed_endpoints=58750 exceptions=13 excepted_endpoints=3192 max_delays_ns=1.6
   SIGNOFF PASS slider_decap_d0: 30 passed; not applicable: antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - C0 (signoff_full_7)
     - D0 (this run)
   * - core clock
     - 709.2 ps
     - 625.0 ps
   * - setup slack at SS (func)
     - +39.7 ps
     - +20.0 ps
   * - hold slack at FF (func, shift)
     - +0.1, +0.1 ps
     - +4.3, +4.1 ps
   * - power on the workload, TT
     - 94.07 mW
     - 101.27 mW
   * - leakage
     - 3.34 mW
     - 3.42 mW
   * - cell area
     - 9,601.6 um2
     - 9,906.7 um2
   * - mean core_clk arrival at SS, TT, FF
     - 328.0, 243.7, 196.6 ps
     - 321.7, 238.8, 192.2 ps
   * - clock skew (sign-off's figure), port skew
     - 26.3, 15.8 ps
     - 64.1, 48.5 ps
   * - static drop, VDD and VSS
     - 0.58% at most
     - 0.67% and 0.81%
   * - coverage, lines and branches
     - 100%, 99.8%
     - 100%, 99.81% (526 of 527)
   * - mutants, all and control
     - 96.7%, 100%
     - 96.7% (29 of 30), 100% (20 of 20)

The clock skew figure is the spread in shift mode, where the core and
fabric trees meet on ``scan_clk``. D0 rebuilt only the core domain's root
mux, so the two domains' trees now differ by about 50 ps (run d0_route_01).
The port skew limit in shift mode is 500 ps. The one uncovered branch is the
root mux wrapper's test-clock arm, which no functional run takes, as in C0.
The surviving mutant is C0's survivor 12 in D0's replication buffer, the
odd write enable tied to the write pointer, which no input has been found
to observe (run bench_05).

The project's own checks of D0 then ran (``make gate-checks-d0 d0-bench
equiv-d0-synth equiv-d0 layout-check-d0 route-check-d0 scan-shift-d0
reset-check-d0 spare-check-d0 decap-check-d0 timing-correlation-d0
power-d0 current-step-d0 abstract-check-d0 port-timing-d0`` and ``make
hold-classes-d0``) and passed, after two fixes made on the way:

- ``route-check-d0`` first failed on the routing stage's own hold (-7.0 ps
  at FF), which D0's repair stage mends on the extracted wires. D0's check
  now holds the routing stage to routing alone and the repair stage's
  timing, its per-corner readings included, to zero.
- ``power-d0`` first ran its gate-level windows at C0's period (95.0 mW
  against 101.3 mW). The power record now takes D0's plusargs and period
  (run power_d0_01).

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): ... mode replace ...          (D0's synthesized netlist)
   Verdict: EQUIVALENT (exit 0): ... mode reset ...            (D0's final netlist)
   PASS  h likely fixes within reach: 11 of 11 fixes find their gates, 0 listed misses
   PASS  decap at or above the need in all 32 tiles
   PASS  outline, pins and routing blockages are the same      (D0's abstract against C0's)
   Arcs compared 2386, only in the first model 0, only in the second 0.

Not part of this run: the other five revisions, which keep signoff_full_7's
figures, and the clean sign-off of all six from an empty build.
