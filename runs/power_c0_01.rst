power_c0_01: where C0's power goes, against B1's
================================================

``make power-c0`` ran the measurements of run power_b1_01 on C0's release
layout (run c0_route_02): the duty of every SRAM port from an RTL run of
the workload with the gated buffer model, the split of the sign-off figure
by class from sign-off's instance table (signoff_c0_try3, the release
layout), and the power of the whole run, the traffic phases and
configuration from gate-level runs of C0's routed netlist with the TT
parasitics of that sign-off run. A gated buffer port must now have a clock
edge exactly where it has an access, once reset has set the enables. The
first form of that check counted three edges during reset, where
the enables are still unknown, and failed. The check for a free-running
clock (an edge every cycle) fails on C0 as it should: 6,265 edges in 16,481
cycles on one read port.

The enables are the same as B1's, cycle for cycle (read 38.0% of the run,
each write bank 11.75%), because C0 has B1's function and the same bench.
C0's clocks follow them.

.. list-table:: Power on the workload at TT, mW (B1 from power_b1_01)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - class
     - B1, whole run
     - C0, whole run
     - B1, traffic phases
     - C0, traffic phases
   * - buffer SRAMs, clock pins
     - 121.41
     - 30.22
     - 121.41
     - 67.92
   * - buffer SRAMs, other pins
     - 0.64
     - 0.81
     - 1.39
     - 0.81
   * - table SRAMs
     - 3.70
     - 3.70
     - 7.17
     - 7.16
   * - fixed SRAM power, 25 x 1.5
     - 37.50
     - 37.50
     - 37.50
     - 37.50
   * - clock tree and gates
     - 5.80
     - 5.36
     - 7.06
     - 6.61
   * - registers
     - 9.14
     - 8.91
     - 14.35
     - 13.84
   * - logic
     - 4.85
     - 3.98
     - 10.21
     - 8.29
   * - hold cells
     - 0.34
     - 0.13
     - 0.76
     - 0.29
   * - spares
     - 0.12
     - 0.12
     - 0.12
     - 0.12
   * - leakage
     - 3.32
     - 3.35
     - 3.32
     - 3.34
   * - total
     - 186.81
     - 94.07
     - 203.28
     - 145.88

The whole-run columns split the sign-off figures (signoff_full_6 for B1,
signoff_c0_try3 for C0) and add up to them. The traffic columns come from
the project's own gate-level runs over the window from the first End.DX2
frame to the end of the mixed load (6,223 to 11,419 ns). The same method
gives 93.22 mW over C0's whole run, 0.9% under sign-off's. Configuration
alone falls from 172.96 to 51.07 mW.

C0 saves 92.7 mW over the whole run, 91.2 of it in the buffer clock pins,
against the 91.2 mW that ideal gating by the port enables would save by
run power_b1_01's estimate. In the traffic phases it saves 57.4 mW: the
read ports are enabled in 85% of those cycles, so gating by the port enable
cannot take much more there. Opening only the read bank that a beat needs
was not done (review finding 67).

Not measured: glitch power (every run is without delays), other corners,
and the cycle-by-cycle current at the start of traffic (review finding 71).
