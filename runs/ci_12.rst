CI with the SLVT cap and every level's early sign-off run
========================================================

A clean clone at commit 3146abf, with an empty ``build/`` and an empty
``HOME``, ran ``.ci/run`` in 1,725 s (28.8 minutes): 104 passed, 0 failed.
Since run ci_11 the check list holds every level's final DEF to the SLVT
cap (``slvt-check`` with its four bad cases, then ``slvt-check-b0`` to
``slvt-check-d0``) and runs the sign-off command's early check on every
level: A0's as before, C0's on its placed DEF beside C0's clock tree stage,
and, after a wait for D0's background layout once C0's is done, D0's on its
placed DEF and B0's, A1's and B1's on their synthesized netlists. D0 now
carries the core reset report, and its bench the new cases and faults.
Nothing else ran on the machine.

.. code-block:: text

   PASS d0 (876 s from 12 s)
   PASS early (232 s from 68 s)
   PASS slvt-check (4 s from 494 s)
   PASS d0-bench (11 s from 679 s)
   PASS d0-bench-faults (38 s from 690 s)
   PASS c0-cts (182 s from 796 s)
   PASS early-c0 (199 s from 796 s)
   PASS c0 (2 s from 1076 s)
   PASS early-b0 (102 s from 1081 s)
   PASS early-a1 (104 s from 1081 s)
   PASS early-b1 (103 s from 1081 s)
   PASS early-d0 (206 s from 1081 s)
   PASS signoff-function-d0 (371 s from 1108 s)
   PASS slvt-check-d0 (3 s from 1490 s)
   PASS handoff (22 s from 1703 s)

   104 passed, 0 failed in 1725 s

Every early run ended in SIGNOFF PARTIAL, the best verdict of that check.
The SLVT shares were A0 and A1 0.36%, B0 and B1 0.47%, C0 7.37% and D0
20.21%. Every revision's final DEF from the empty build was the same, byte
for byte, as the work tree's, D0's as its layout of run d0_route_06.

The run took 235 s more than run ci_11. D0's layout took 14.6 minutes
(12.4 before) and the four early runs after C0's layout ran beside D0's
function checks, which took 371 s against 244 s. The margin under the
30-minute limit is 75 s. Moving the three netlist runs ahead, to where
their netlists exist, was not tried.

Not run here: the sign-off command's whole runs and the project checks that
follow them, which the release's ``make signoff`` ran in this clone
afterwards (run signoff_full_8).
