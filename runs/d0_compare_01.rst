d0_compare_01: D0 beside C0, each at its own period
===================================================

D0's release layout (run d0_route_05, sign-off signoff_d0_01) and C0's
(run c0_route_02, sign-off signoff_full_7), each timed at its own period.
The worst paths come from the sign-off command's reports. The endpoint
histograms come from ``scripts/timing_profile.tcl`` on each final database
with its sign-off run's SS parasitics, one corner in the session, and
``scripts/timing_profile.py``. That timer reads the egress outputs up to
22.9 ps worse than sign-off (run d0_correlation_01), so the port rows below
are pessimistic.

Worst paths
-----------

.. list-table::
   :header-rows: 1
   :widths: 14 44 21 21

   * - check
     - path
     - C0 at 709.2 ps
     - D0 at 625.0 ps
   * - setup, SS, core_clk
     - C0: ``find_bitmap[33]`` to the rewrite table's address. D0: SID way 2
       to flood table 0's address, SRAM to SRAM
     - +39.7 ps
     - +20.0 ps
   * - setup, SS, crossing bound
     - ``u_ahb_slave.req_addr`` to ``u_cfg_regs.ack_rdata``, within the
       1,000 ps bound
     - +165.8 ps
     - +127.5 ps
   * - hold, FF, func
     - C0: spare flop ``spare_c23_sdff_0`` to ``stage_mask[189]``/SI. D0:
       ``u_ingress.skid_data[112]`` to engine 2's ``address[8]``
     - +0.1 ps
     - +4.3 ps
   * - hold, FF, shift
     - C0: as in func. D0: ``ack_rdata[13]`` to ``u_ahb_slave.hrdata[13]``
     - +0.1 ps
     - +4.1 ps

Endpoint setup slack at SS by unit
----------------------------------

.. list-table:: Endpoints by worst setup slack (ps); C0 / D0
   :header-rows: 1
   :widths: 22 14 16 16 16 16

   * - unit
     - worst
     - 0 to 20
     - 20 to 40
     - >= 40
     - endpoints
   * - copy sequencer
     - 39.7 / 47.9
     - 0 / 0
     - 1 / 0
     - 1,190 / 1,423
     - 1,191 / 1,423
   * - flood pruner
     - 55.0 / 20.0
     - 0 / 1
     - 0 / 17
     - 3,209 / 3,191
     - 3,209 / 3,209
   * - header engines
     - 42.5 / 28.2
     - 0 / 0
     - 0 / 15
     - 5,495 / 5,480
     - 5,495 / 5,495
   * - replication buffer
     - 48.4 / 36.3
     - 0 / 0
     - 0 / 2
     - 1,314 / 1,312
     - 1,314 / 1,314
   * - configuration registers
     - 56.0 / 42.3
     - 0 / 0
     - 0 / 0
     - 10,041 / 10,041
     - 10,041 / 10,041
   * - SID lookup
     - 61.6 / 48.4
     - 0 / 0
     - 0 / 0
     - 403 / 403
     - 403 / 403
   * - strip and rewrite
     - 64.5 / 89.8
     - 0 / 0
     - 0 / 0
     - 5,007 / 5,007
     - 5,007 / 5,007
   * - ingress
     - 68.9 / 48.8
     - 0 / 0
     - 0 / 0
     - 3,176 / 3,176
     - 3,176 / 3,176
   * - ports (pessimistic here)
     - 64.4 / 5.6
     - 0 / 18
     - 0 / 75
     - 593 / 500
     - 593 / 593
   * - all
     - 39.7 / 5.6
     - 0 / 19
     - 1 / 109
     - 30,732 / 30,837
     - 30,733 / 30,965

D0 has 116 more registers in the copy sequencer (the two new stages), and
its copy sequencer now has more room at 625 ps than C0's at 709.2 ps. The
SID-to-flood chain is D0's tightest register path, as it was meant to be
once the rewrite table's paths were cut.

Cells by class
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - class
     - C0
     - D0
   * - hold cells (``make hold-classes``)
     - 1,767
     - 1,763, 68 of them from the repair on the extracted wires
   * - clock tree cells and gates (power record's class)
     - 984
     - 1,213
   * - spare cells
     - 816 gates and 68 ties in 34 clusters
     - 816 gates and 68 ties in 34 clusters
   * - decap
     - 31,107 cells, 90.2 pF
     - 32,417 cells, 92.3 pF
   * - SLVT share
     - 7.4%
     - 16.6%
   * - cell area (sign-off)
     - 9,601.6 um2
     - 9,906.7 um2

Power by class, leakage, clock insertion and skew, and the static drop are
in runs power_d0_01 and signoff_d0_01, and the layout picture in run
d0_route_01.
