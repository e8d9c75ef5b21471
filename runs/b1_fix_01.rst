b1_fix_01: routing-header fix in metal on B0
=============================================

``make b1`` ran the same fix stage as run a1_fix_01 on B0's routed database
at 709.2 ps with B0's constraints (4 threads, 45 s, 3 s of it detailed
routing). B0 kept every cell of A0 where it was, so the stage found the same
nets and chose the same 19 spares in clusters c10, c22, c23, c30 and c31,
with the flop stitched into core chain 10 at the same link. The router left
0 violations and the 7 clock-leaf loops of the start.

Timing
------

Worst setup slack at SS and hold slack at FF through each engine's code 6
and code 7 roots, in ps, from the stage's own extraction:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - root
     - SS before
     - SS after
     - FF before
     - FF after
   * - engine 0 type, zero
     - 73.2, 86.0
     - 36.6, 50.8
     - 91.3, 86.9
     - 100.7, 92.0
   * - engine 1 type, zero
     - 47.8, 40.8
     - -6.0, -6.0
     - 75.5, 91.7
     - 81.1, 93.4
   * - engine 2 type, zero
     - 82.4, 95.8
     - 9.7, 9.7
     - 83.3, 80.5
     - 91.0, 84.7
   * - engine 3 type, zero
     - 101.8, 147.6
     - 56.7, 92.4
     - 78.1, 65.1
     - 83.4, 69.2
   * - engine 4 type, zero
     - 82.5, 70.4
     - 6.5, 6.5
     - 92.0, 93.0
     - 100.4, 99.2
   * - read data (acknowledge load, request write)
     - 155.3, 183.7
     - 68.7, 35.3
     - 96.5, 41.5
     - 99.4, 51.9

The stage's timing put engine 1's walk step at -6.0 ps. Sign-off, which
reads its own extraction with its derates, found the same path at +2.7 ps,
the worst setup path of B1 (run signoff_full_5), so B1 meets 1.41 GHz with
little room. Engine 1's select stands in cluster c23, 27.3 um from the old
root's loads, and engine 4's in c31, 46.9 um away: the clusters are some 35
um apart, so every select pays a wire. Five well-founded changes were tried
before this layout, each on the stage's timing: an OAI21x1 with an INVx4 in
place of the AO22x1 (+25 ps), the flop among the engines behind its own
drivers in place of beside the configuration registers (+110 ps on the
strict path), the OAI21's faster input for the late root (+3 ps), the
cluster chosen by the wire to the loads and half the wires from the roots
(+15 ps on engine 2), and every signal layer for the fix's nets (+10 to 20
ps). Holding the untouched nets cost 3 to 16 ps (run b1_hold_01).

The whole design after the fix, in the stage's timing: setup WNS -6.0 ps at
SS and +160.4 at FF, hold +15.6 at SS and +4.9 at FF in both modes.

Masks
-----

Against B0's routed DEF the nets whose wires or vias differ: M2 54, M3 50,
M4 42, M5 39, M6 39, M7 30, V1 51, V2 48, V3 39, V4 28, V5 37, V6 30. V7,
M8, V8 and M9 did not change. About half of the changes on M5 to M7 are
neighbours that the router moved (run b1_hold_01).
