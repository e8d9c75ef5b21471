CI with D0's function checks beside C0's routing
================================================

A clean clone at commit 1a8a7af ran ``.ci/run`` in 2,020 s (33.7 minutes),
104 passed, 0 failed, on the machine of run ci_13. D0's function checks
started beside C0's routing, and the mask comparisons of A1 and B1 beside
D0's checks and the views.

.. code-block:: text

   PASS c0-cts (217 s from 926 s)
   PASS signoff-function-d0 (436 s from 1143 s)
   PASS slvt-check-c0 (4 s from 1256 s)
   PASS early-d0 (249 s from 1579 s)
   PASS masks-b1 (146 s from 1828 s)
   PASS handoff (26 s from 1994 s)

   104 passed, 0 failed in 2020 s

The mask comparisons saved 108 s at the end, but the wait after C0's layout
waited for every background check, D0's function checks too, so the early
runs of D0, B0, A1 and B1 started at 1,579 s, 251 s later than in run ci_13.
Run ci_15 waits there for D0's layout alone.
