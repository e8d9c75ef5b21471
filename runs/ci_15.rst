CI waiting for D0's layout alone before the early runs
======================================================

A clean clone at commit 56cbebe, with an empty ``build/`` and an empty
``HOME``, ran ``.ci/run`` in 1,853 s (30.9 minutes): 104 passed, 0 failed,
on the machine of runs ci_13 and ci_14. Nothing else ran on the machine.
Against run ci_13, three things changed in the order of the same 104
checks: D0's function checks start beside C0's routing, the wait after
C0's layout waits for D0's layout alone (the check runner's ``:wait=d0``),
and the mask comparisons of A1 and B1 run beside D0's checks and the views.

.. code-block:: text

   PASS d0 (1104 s from 12 s)
   PASS c0-cts (193 s from 1011 s)
   PASS c0-route (111 s from 1204 s)
   PASS signoff-function-d0 (458 s from 1204 s)
   PASS early-d0 (253 s from 1332 s)
   PASS masks-b1 (145 s from 1662 s)
   PASS views-d0 (18 s from 1767 s)
   PASS handoff (25 s from 1828 s)

   104 passed, 0 failed in 1853 s

The run took 275 s less than run ci_13 on the same machine. It is still
53 s over the 30-minute aim here; run ci_12, on the faster machine of the
earlier runs, took 1,725 s with the old order. D0's function checks (458 s
from 1,204 s) now end last before the final checks. Starting them before
C0's clock tree stage would put five four- and eight-thread jobs on 15
cores beside D0's layout, and was not tried. Every final DEF, A0 to D0,
was the same, byte for byte, as the work tree's (D0's sha256 begins
be83559104871608).
