CI after the design review's and README's wording of the credit and reset rules
===============================================================================

A clean clone at commit 237d2ec, with an empty ``build/`` and an empty
``HOME``, ran ``.ci/run`` in 2,039 s (34.0 minutes): 104 passed, 0 failed.
Nothing else ran on the machine. The commit changes two documents only; the
order of the checks is that of run ci_15.

.. code-block:: text

   PASS d0 (1261 s from 14 s)
   PASS c0-cts (246 s from 1127 s)
   PASS c0-route (114 s from 1373 s)
   PASS signoff-function-d0 (493 s from 1373 s)
   PASS early-d0 (253 s from 1506 s)
   PASS masks-b1 (122 s from 1866 s)
   PASS views-d0 (16 s from 1962 s)
   PASS handoff (23 s from 2015 s)

   104 passed, 0 failed in 2039 s

D0's layout took 1,261 s against 1,104 s in run ci_15 with the same inputs
and thread counts, so this machine ran about 14% slower than that one; the
run is 239 s over the 30-minute aim. Every final DEF, A0 to D0, was the same,
byte for byte, as the work tree's (D0's sha256 begins be83559104871608).
