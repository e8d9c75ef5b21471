CI at the integration notes' correction
=======================================

A clean clone at commit 195fb51, with an empty ``build/`` and an empty
``HOME``, ran ``.ci/run`` in 2,128 s (35.5 minutes): 104 passed, 0 failed.
Since run ci_12 only the integration notes changed, so the check list and
its order were those of run ci_12. Nothing else ran on the machine.

.. code-block:: text

   PASS d0 (1080 s from 13 s)
   PASS early (276 s from 75 s)
   PASS c0-cts (223 s from 984 s)
   PASS early-c0 (240 s from 984 s)
   PASS slvt-check-c0 (3 s from 1325 s)
   PASS early-d0 (244 s from 1328 s)
   PASS signoff-function-d0 (468 s from 1361 s)
   PASS slvt-check-d0 (3 s from 1845 s)
   PASS masks-b1 (128 s from 1974 s)
   PASS handoff (25 s from 2102 s)

   104 passed, 0 failed in 2128 s

Every check took longer than in run ci_12, by 20 to 30% on the long ones
(D0's layout 1,080 s against 876 s, A0's clock tree stage 214 s against
178 s), with the same commands and thread counts, so this machine runs
slower than that of run ci_12. The run is over the 30-minute aim. Its
last 470 s were D0's function checks on four threads, alone from 1,572 s,
then the views and other checks one at a time, then the mask comparisons
of A1 and B1. Run ci_14 and run ci_15 change the order.
