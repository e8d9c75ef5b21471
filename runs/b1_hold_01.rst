b1_hold_01: holding the untouched nets during the fix's routing (trial)
=========================================================================

The fix stage of release 1.2 routes the touched nets incrementally, and the
router then also rips up and reroutes neighbours: on B1 it changed 39 nets on
M5, 39 on M6 and 30 on M7 (run b1_fix_01), about half of them nets that the fix
does not touch. This trial held every untouched signal net as fixed wiring
while the fix was routed, on B0's routed database with the stage's
``FIX_HOLD_NETS=1`` (commit 573f8e8, with ``FIX_LAYERS`` as the table gives): each such net's wire was detached and
stood in for by special boxes of the same shapes, and attached again after
detailed routing. The 67,497 nets were converted in 2 s and restored at
once. The router ended with 0 violations and the wiring check with the 7
clock-leaf loops of the start, as without the hold.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - B1, stage's timing and layer report
     - no hold, M2 to M7 (release)
     - hold, M2 to M4
     - hold, M2 to M7
     - B0 before the fix
   * - nets changed on M5, M6, M7
     - 39, 39, 30
     - 13, 10, 6
     - 21, 17, 14
     - 0
   * - nets changed on M2, M3, M4
     - 54, 50, 42
     - 44, 40, 32
     - 44, 40, 32
     - 0
   * - setup WNS at SS, func (ps)
     - -6.0
     - -22.2
     - -9.4
     - +8.8 (sign-off)
   * - walk step of engine 1, 4 (ps)
     - -6.0, +6.5
     - -22.2, -10.4
     - -9.4, -0.5
     - +40.8, +70.4 (through the roots)
   * - hold WNS at FF, func (ps)
     - +4.9
     - +4.6
     - +4.7
     -
   * - stage time (s)
     - 45
     - 124
     - 106
     -

With the hold, every net that changes on M5 to M7 is one of the fix's own
nets: a net that lost its driver or gained a pin is routed anew, and where
the start had it on M5 to M7 those shapes go. Holding M5 to M7 in full would
need those nets to keep their old wires and gain only a branch, which the
incremental router does not do. The hold also takes the fix's nets the room
that the rerouted neighbours gave them, and B1's walk step lost 3 to 16 ps
against the release layout.

The release layouts of A1 and B1 are routed without the hold, because the
trial came after their sign-off run had started and because it costs B1
setup margin. Its layer counts show what the next layout of the fix can
reach: M5 to M7 changed on the fix's own nets only.
