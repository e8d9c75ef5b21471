power_d0_01: where D0's power goes, against C0's
================================================

``make power-d0`` ran the measurements of run power_c0_01 on D0's release
layout (run d0_route_05) at 625.0 ps: the duty of every SRAM port from an
RTL run of the workload with the gated buffer model, the split of the
sign-off figure by class from D0's sign-off run (signoff_d0_01), and the
power of the whole run, the traffic phases and configuration from
gate-level runs of D0's routed netlist with that run's TT parasitics. The
first try ran the gate-level windows at C0's period, which the power
record's macro gave every revision, and came to 95.0 mW against sign-off's
101.3 mW. The macro now takes the workload's plusargs and period, and D0's
target gives its own.

.. list-table:: Power on the workload at TT, mW (C0 from power_c0_01)
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - class
     - C0, whole run
     - D0, whole run
     - C0, traffic phases
     - D0, traffic phases
   * - buffer SRAMs, clock pins
     - 30.21
     - 33.27
     - 67.92
     - 77.07
   * - buffer SRAMs, other pins
     - 0.35
     - 0.60
     - 0.81
     - 1.40
   * - table SRAMs
     - 3.74
     - 4.14
     - 7.16
     - 8.15
   * - fixed SRAM power, 25 x 1.5
     - 37.50
     - 37.50
     - 37.50
     - 37.50
   * - clock tree and gates
     - 5.34
     - 6.49
     - 6.61
     - 8.19
   * - registers
     - 8.74
     - 10.49
     - 13.84
     - 16.60
   * - logic
     - 3.74
     - 5.07
     - 8.29
     - 11.06
   * - hold cells
     - 0.13
     - 0.15
     - 0.29
     - 0.35
   * - spares
     - 0.12
     - 0.13
     - 0.12
     - 0.14
   * - leakage
     - 3.34
     - 3.42
     - 3.34
     - 3.42
   * - total
     - 93.22
     - 101.27
     - 145.88
     - 163.87

D0's whole-run column splits sign-off's 101.27 mW and adds up to it (C0's
column is the project's own gate-level figure, 93.22 mW, 0.9% under its
sign-off). The same method gives D0 100.86 mW over the whole run, 0.40%
under sign-off's. Configuration takes 53.07 mW (C0 51.07).

The plan estimated about 101 mW before the sizing that speed costs, by
scaling C0's 53.2 mW of clocked power by 709.2/625 to 60.4 mW. D0's clocked
power, all but the fixed SRAM power and leakage, is 60.35 mW, so the two new
stages, the sizing of a shorter period and 16.6% SLVT cost nothing that the
figures resolve beyond the faster clock. Leakage rose from 3.34 to 3.42 mW.
The 110 mW goal holds with 8.7 mW to spare. The traffic phases alone come to
163.9 mW, over the goal, which is set on the whole workload run.

Not measured: glitch power (every run is without delays), other corners.
The SRAM views are typical only, so every SRAM figure is an estimate.
