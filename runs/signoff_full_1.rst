First whole sign-off of A0
==========================

This is the first whole run of the sign-off command on A0
(``signoff run signoff/slider_decap.toml``), on the layout of run a0_route_02:
49,342 synthesized cells, 70,420 cells after the tree, repair and hold
buffers, 25 SRAMs, core 276.48 x 138.24 um. It ran both modes (func and
shift) at the slow, typical and fast corners, with the workload run's
activity for power.

Function, logic and placement pass. Setup passes in every mode and corner,
and so does func hold. What fails is hold in the shift mode, six slow pins,
router markers at one SRAM channel and the shorts in the GDS that they leave.
Each of these stands in ``signoff/pending`` with its figure.

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  crossings    6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   FAIL  lvs          6 of 7 items passed
           fail shorts: 25 shorts: _011058_ to net11623, _028944_ to net1426, ...
   PASS  coverage     3 of 3 items passed
   PASS  rtl          6 of 6 items passed
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 6 pins over; worst rebuffer10901/A 0.3365 ns (at most 0.32)
   PASS  corners      11 of 11 items passed
   FAIL  slack        36 of 39 items passed
           fail hold/shift/SS: -0.061012 ns (at least 0), u_ahb_slave.req$_DFFE_PP_/QN to
                u_cfg_regs.u_req_sync.meta$_DFF_P_/D; 102 of 28446 endpoints miss
   PASS  bench        17 of 17 items passed
   PASS  macros       15 of 15 items passed
   PASS  power        4 of 4 items passed
   FAIL  routing      3 of 22 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   FAIL  drc          3 of 4 items passed
           fail rule/V6.S.1-2-3: 2 of 'Min. spacing between V6 : 45nm' at (165.07, 47.28), (165.33, 47.22)
   PASS  mutants      2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       13 of 13 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          24 of 24 items passed
   PASS  goals        1 of 1 items passed
   SIGNOFF FAIL slider_decap (not signed off): 23 passed; failed: routing, drc, lvs, slack,
           electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Power and drop
--------------

The workload run gives 180 mW at the typical corner, the SRAMs with their
Liberty power and 1.5 mW each. The static drop is 8.86 mV on VDD (1.27%) and
5.69 mV on VSS (0.81%), fed over the 78 M9 pin shapes of each supply. Both
rest on the SRAMs' typical-only, abstract power views and are estimates. The
project's own check scales the drop to B0's power (the clock at 1.41 GHz and
an allowance for the ECO's cells), because the grid is frozen for B0.

Causes
------

Shift-mode hold. All 102 failing ends are the handshake's fabric-to-core
paths into the core's request synchronizer and held-data registers. In func
these are crossings, timed by a maximum delay with hold cut. In shift mode
both domains run on scan_clk, so the paths are timed within one clock, and the
fabric tree (about 205 ps) is about 130 ps shorter than the core tree (about
336 ps). The flow repairs hold against the func constraints with scan left
free, so it never sees these paths. The next run repairs hold for the shift
mode in a session of its own, and gives scan_clk a strong port buffer.

Slow pins. Four of the six are output port buffers that placement moved more
than 20 um from their pins, and that the flow keeps untouched so that repair
cannot turn them into inverters. Holding them at their pins is the fix.

Router markers and shorts. The router leaves 73 markers in its own count and
sign-off's check finds 80, 68 of them at the south mouth of bank pair 2's pin
channel (around x 161 to 165 um, y 43 to 48 um). The GDS carries 25 shorts at
the same places, and the DRC deck finds two V6 spacing markers there too. The
deck ran on 87 of the die's 435 windows. Padding or a soft blockage at that channel mouth is the next
fix.

The run took 71 minutes on 6 threads beside other runs, most of it in the
clock, DRC and gate-simulation checks. It was not made with ``--record``, so
``runs/signoff.csv`` does not exist yet and the record check fails; that
stands in ``signoff/pending`` too.
