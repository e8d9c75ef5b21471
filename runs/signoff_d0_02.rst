signoff_d0_02: D0's sign-off with the core reset report
=======================================================

``signoff run signoff/slider_decap_d0.toml -j 8`` ran on D0's layout of run
d0_route_06 in the work tree at commit 96f3bf6, whose RTL, bench,
constraints, flow and sign-off configuration it read. It took 26 minutes.
Every check passed but the record check, which compares the figures with
D0's row of ``runs/signoff.csv`` from the layout before the mend:

.. code-block:: text

   PASS  crossings    6 of 6 items passed, 152 s
   PASS  bench        17 of 17 items passed, 180 s
   PASS  equiv        6 of 6 items passed, 184 s
   PASS  frozen       8 of 8 items passed, 255 s
   PASS  slack        39 of 39 items passed, 362 s
   PASS  power        4 of 4 items passed, 1017 s
   PASS  ir           2 of 2 items passed, 1176 s
   PASS  drc          3 of 3 items passed, 1356 s
   PASS  mutants      2 of 2 items passed, 1474 s
   PASS  clocks       13 of 13 items passed, 1559 s
   PASS  faults       3 of 3 items passed, 265 s
   FAIL  record       14 of 16 items passed, 0 s
           fail excepted_endpoints: 3196, recorded as 3192 (within 0.02)
           fail wire_length_um: 9.8005e+05, recorded as 9.4318e+05 (within 1.89e+04)
   figures: bench_cycles_per_packet=2 synth_cells=49745 die_area_um2=40031 core_area_um2=38221 cell_area_um2=9836.1 wire_length_um=9.8005e+05 power_mw=101.94 period_ns=0.625 setup_slack_ns=0.015396 hold_slack_ns=0.005184 timed_endpoints=58770 exceptions=13 excepted_endpoints=3196 max_delays_ns=1.6
   SIGNOFF FAIL slider_decap_d0 (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels

The record check fails as expected for a changed layout until the run
with ``--record`` writes its row. That is the release's ``make signoff
RECORD=--record``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - D0 before the mend (signoff_d0_01)
     - D0 with the report (this run)
   * - setup slack at SS (func)
     - +20.0 ps
     - +15.4 ps
   * - hold slack at FF
     - +4.1 ps
     - +5.2 ps
   * - power on the workload, TT
     - 101.27 mW
     - 101.94 mW
   * - leakage
     - 3.42 mW
     - 3.46 mW
   * - cell area
     - 9,906.7 um2
     - 9,836.1 um2
   * - mean core_clk arrival at SS, TT, FF
     - 321.7, 238.8, 192.2 ps
     - 311.5, 230.1, 184.7 ps
   * - clock skew (sign-off's figure), port skew
     - 64.1, 48.5 ps
     - 103.6, 84.4 ps
   * - static drop, worst rail
     - 0.81%
     - 0.77%
   * - coverage, lines and branches
     - 100%, 99.81%
     - 99.81%, 99.26%
   * - mutants, all and control
     - 96.7% (29 of 30), 100% (20 of 20)
     - 93.3% (28 of 30), 95% (19 of 20)

The clock skew is the spread of ``scan_clk`` in shift mode, where the core
and fabric trees meet, and its limit is 500 ps. It rose from 64.1 to
103.6 ps with the new layout's trees, and the cause was not traced. The
lines and branches left uncovered are in the report's state machine
(``cfg_regs.sv`` lines 108, 109, 117 and 122): a reset that meets the
report lowered, or done with a stale answer, and the wait for the answer to
fall. The locked bench's runs never reach them, and D0's own bench does
with its double pulses (run d0_reset_01).

Two mutants of the new handshake survive the sign-off command's runs, which
use the locked bench: mutant 9 raises the slave's answer without waiting
for its request to be low, and control mutant 102 lets the core take the
request as low while its report is still raised. Each moves the handshake by
a cycle without changing what the pins show in those runs. D0's bench now
holds both rules with probes, and both mutants are planted faults that its
reset_cut_write case catches (``d0_answer_with_request``,
``d0_armed_before_answer``). Mutant 11, C0's survivor 12 in the replication
buffer, survives as before.

The project's own checks of D0 then ran (``make gate-checks-d0 d0-bench
equiv-d0-synth equiv-d0 layout-check-d0 route-check-d0 scan-shift-d0
reset-check-d0 spare-check-d0 decap-check-d0 timing-correlation-d0
power-d0 current-step-d0 abstract-check-d0 port-timing-d0 slvt-check-d0``)
and passed, except ``timing-correlation-d0``, whose one register end over
1 ps now stands as a listed miss (run d0_correlation_02):

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): ... mode replace ...          (D0's synthesized netlist)
   Verdict: EQUIVALENT (exit 0): ... mode reset ...            (D0's final netlist)
   PASS  e every unit has a cluster: 9 of 9 units over 35 clusters
   PASS  h likely fixes within reach: 11 of 11 fixes find their gates, 0 listed misses
   PASS  decap at or above the need in all 32 tiles
   PASS  decap: DEF 32387 cells 91.741 pF, routing report 32387 cells 91.742 pF, sign-off table 32387 cells
   PASS  sum 101.937 mW against 101.937 mW, 0.000% apart, 0.1% allowed
   PASS  outline, pins and routing blockages are the same      (D0's abstract against C0's)
   Arcs compared 2386, only in the first model 0, only in the second 0.
   PASS  slvt_share: D0 12488 SLVT of 61793 cells, 20.21% (at most 28%), build/d0/final.def

Power by class on the workload at TT, and in the traffic phases by the
project's gate-level runs:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - class
     - workload (mW)
     - traffic phases (mW)
   * - buffer SRAMs
     - 33.91
     - 78.58
   * - table SRAMs
     - 4.14
     - 8.15
   * - fixed SRAM power
     - 37.50
     - 37.50
   * - clock tree
     - 6.45
     - 8.01
   * - registers
     - 10.82
     - 17.09
   * - logic, hold and spare cells
     - 5.66
     - 12.22
   * - leakage
     - 3.46
     - 3.45
   * - total
     - 101.94
     - 165.01

The current step at the start of traffic, cycle by cycle at TT
(``make current-step-d0``): 21.0 mA a rail at idle, and from cycle 10 on
every other cycle carries about 257 mA as the buffer SRAMs' clocks switch.
The largest rise from one cycle to the next is 132.5 mA, and the largest
4-cycle mean is 172.1 mA over idle. The decap (32,387 cells, 91.74 pF)
holds 51% of the first cycle's charge, 3.3% over 4 cycles and 1.2% over 8.

The port timing model differs from C0's more than before on the AHB-Lite
ports, whose registers moved with the slave's change: ``ahb_hrdata``
clock-to-output up to 173 ps and the ``ahb_haddr`` setup and hold
constraints up to 194 ps at SS, against 73 ps and 160 ps on the layout
before the mend. The core-domain ports stay within about 140 ps.
