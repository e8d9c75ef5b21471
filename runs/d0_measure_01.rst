d0_measure_01: C0 timed at D0's period of 625.0 ps
==================================================

Before choosing D0's cuts we timed C0 at 625.0 ps in two ways (``make
measure-c0-at-d0``, 8 threads). For *placed*, C0's RTL was synthesized at
625.0 ps and placed with C0's settings, with repair aimed at 625.0 ps, and
timed at SS with ideal clocks on placement parasitics. For *routed*, C0's
release layout (run c0_route_02) was timed at SS with the parasitics of its
sign-off run (signoff_full_7) and its clock tree. Both read
``constraints/func.sdc`` with ``constraints/d0.sdc``, 18.75 ps of setup
uncertainty. The profile script (``scripts/timing_profile.tcl``) loads one
corner in its session, and ``scripts/timing_profile.py`` sorts endpoints by
unit.

A first try of the placed case ran with C0's settings unchanged, and their
B0 step then set the placement's repair margin to 0.97 x (625.0 - 709.2) =
-81.7 ps, so repair left every path above -81.7 ps alone. Its worst was
-57.6 ps with the SID-to-flood chain at -47.5 ps. The make target now gives
the placement D0's period as the step, and the figures below are from that
run.

.. code-block:: text

   placed: 30732 endpoints, 227 with negative slack, worst -73.8 ps
   routed: 30733 endpoints, 434 with negative slack, worst -42.0 ps

Endpoints by unit
-----------------

.. list-table:: Setup slack at SS, endpoints by unit (ps)
   :header-rows: 1
   :widths: 22 12 11 11 11 11 11 11

   * - unit, case
     - worst
     - < -40
     - -40 to -20
     - -20 to 0
     - 0 to 20
     - 20 to 40
     - >= 40
   * - copy sequencer, placed
     - -57.9
     - 77
     - 56
     - 1
     - 7
     - 5
     - 1,045
   * - copy sequencer, routed
     - -42.0
     - 1
     - 15
     - 99
     - 41
     - 16
     - 1,019
   * - replication buffer, placed
     - -73.8
     - 14
     - 20
     - 31
     - 26
     - 26
     - 1,197
   * - replication buffer, routed
     - -33.2
     - 0
     - 9
     - 40
     - 37
     - 38
     - 1,190
   * - strip and rewrite, placed
     - -36.9
     - 0
     - 7
     - 2
     - 1
     - 0
     - 4,997
   * - strip and rewrite, routed
     - -17.1
     - 0
     - 0
     - 1
     - 2
     - 8
     - 4,996
   * - flood pruner, placed
     - -29.4
     - 0
     - 6
     - 13
     - 2
     - 1
     - 3,187
   * - flood pruner, routed
     - -26.7
     - 0
     - 10
     - 8
     - 10
     - 20
     - 3,161
   * - header engines, placed
     - +11.6
     - 0
     - 0
     - 0
     - 7
     - 88
     - 5,400
   * - header engines, routed
     - -39.1
     - 0
     - 85
     - 127
     - 99
     - 246
     - 4,938
   * - SID lookup, routed
     - -20.0
     - 0
     - 1
     - 14
     - 18
     - 11
     - 359
   * - configuration registers, routed
     - -25.7
     - 0
     - 2
     - 17
     - 44
     - 119
     - 9,859
   * - ingress, routed
     - -12.8
     - 0
     - 0
     - 5
     - 57
     - 126
     - 2,988

The SID lookup, configuration registers and ingress meet at placement
(+20.6 ps and better). The full tables, the ports and the top level are in
``build/d0_measure/profile.rst``.

Worst paths
-----------

Depth counts the cells between the launching register or SRAM and the end.
The SRAM share is a macro's clock-to-output at the start (239.8 ps with its
10% derate) and its setup at the end (50 ps). Skew is the capture clock less
the launch clock, with the pessimism removal.

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 7 8 8 9

   * - case
     - path
     - slack
     - depth
     - wire
     - SRAM
     - skew
   * - placed
     - rewrite table to ``u_repl_buffer.g_column[7].u_odd.u_macro/ren_in``
     - -73.8
     - 18
     - 64.6
     - 289.8
     - 0
   * - placed
     - rewrite table to ``u_copy_sequencer.copy_addr`` and ``copy_tag``
     - -57.9
     - 18
     - 30.1
     - 239.8
     - 0
   * - placed
     - ``find_bitmap`` to the rewrite table's ``addr_in[3]``
     - -53.1
     - about 16
     - n/r
     - 50.0
     - 0
   * - placed
     - rewrite table to ``u_strip_rewrite.read_bytes[6]``
     - -36.9
     - 16
     - 35.8
     - 239.8
     - 0
   * - placed
     - SID way 0 to ``u_flood_pruner.g_sram[0]`` ``addr_in[4]``
     - -29.4
     - 11
     - 34.3
     - 289.8
     - 0
   * - routed
     - ``find_bitmap[33]`` to the rewrite table's ``addr_in[2]``
     - -42.0
     - 16
     - 19.7
     - 50.0
     - -53.4
   * - routed
     - ``match_first[5]`` to ``key_function[31]``, engine 1
     - -39.1
     - 13
     - 21.2
     - 0
     - -15.6
   * - routed
     - rewrite table to the read gate enable of column 7
     - -33.2
     - 15
     - 30.6
     - 239.8
     - -52.4
   * - routed
     - SID way 0 to ``u_flood_pruner.g_sram[0]`` ``addr_in[7]``
     - -26.7
     - 9
     - 19.1
     - 289.8
     - -22.0
   * - routed
     - ``g_counter[6].value[0]`` to ``value[31]``
     - -25.7
     - 17
     - 4.0
     - 0
     - -1.2
   * - routed
     - key register to SID way 3 ``addr_in[3]``
     - -20.0
     - 9
     - 22.5
     - 50.0
     - -48.8

(n/r: the find path was not among the two reported for its unit, so only its
slack is taken from the endpoint table.)

What it shows
-------------

The plan put C0's worst path at about 648 ps with its uncertainty against
606.25 ps at D0, 42 ps short. That is confirmed for the routed layout
(-42.0 ps on the find into the rewrite table's address). It is not the
whole story. On the routed layout the rewrite table is clocked 53 ps and the
SID ways 49 ps ahead of the registers that launch into them, which the
paths out of those SRAMs were paid with. With ideal clocks the placed case
shows both sides of the rewrite table short at once: -53.1 ps into its
address and -73.8 ps out of it, about 125 ps across one SRAM, which no
clock offset or sizing recovers. Those are the two cuts (a stage after the
find, and the entry registered after the table read). The SID-to-flood
chain (-29.4 ps placed, SRAM to SRAM with 290 ps in the macros) and the
header engines (+11.6 ps placed, -39.1 ps routed with C0's netlist from
709.2 ps) are within reach of the layout. The strip network's misses all
start at the rewrite table.

First-copy latency
------------------

The locked testbench's latency test on C0's RTL (sign-off run
signoff_full_7, bench run ``test=latency``) gives, in cycles from the first
beat in to the first beat out:

.. code-block:: text

   [10418] latency: worst DX2 13, DT2M 11, pass-through 13 cycles
   [10905] latency: DX2 at 40 alone, 12 times: 11 cycles

The test's End.DT2M packets have no split-horizon mask, so D0's own bench
(``make d0-bench-c0``, on C0's RTL) sends the cases that the cuts must be
paid from, each alone with 32 credits, once through each engine:

.. code-block:: text

   LATENCY C0 minimum End.DX2, 40 + 60 bytes in two beats: 11 cycles (each engine: 11 11 11 11 11)
   LATENCY C0 End.DT2M, mask 2 prunes circuits 0, 128 and 255: 11 cycles (each engine: 11 11 11 11 11)
   LATENCY C0 End.DX2 after six extension headers: 13 cycles (each engine: 13 13 13 13 13)

So C0 has 5 cycles in hand against the 16-cycle bound at the minimum
End.DX2 frame and behind a split-horizon read, and 3 at its worst packet,
End.DX2 after six extension headers. Two cuts on the first copy's path cost
2 cycles and leave one.

Not done here: the placed case was not taken through the clock tree, and
neither case was timed at FF.
