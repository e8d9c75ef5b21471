CI on a clean clone of release 1.1's records, on a new machine
==============================================================

The machine that ran signoff_full_4 and ci_02 was replaced, and its build
cache with it. A clean clone at commit 86e548f (the records of release 1.1),
with an empty ``build/`` and an empty ``HOME``, ran ``.ci/run`` on the new
machine in 1,378 s (23.0 minutes): 29 passed, 0 failed. The flow rebuilt A0
from the committed files alone; the spare-cell check found the same 35
clusters, 630 spares (0.96%) and 26.2 um farthest register as run a0_route_08.

.. code-block:: text

   PASS model-check (1 s)
   PASS synth (20 s)
   PASS floorplan (5 s)
   PASS equiv (24 s)
   PASS place (113 s)
   PASS layout-check (9 s)
   PASS signoff-function (477 s)
   PASS cts (339 s)
   PASS early (508 s)
   PASS route (317 s)
   PASS repair (21 s)
   PASS route-check (3 s)
   PASS finish (7 s)
   PASS spare-check (7 s)
   PASS decap-check (5 s)
   PASS scan-shift (20 s)
   PASS equiv-layout (24 s)
   PASS reset-check (13 s)
   PASS views (31 s)
   PASS gds (107 s)
   PASS eco (84 s)
   PASS eco-check (6 s)
   PASS spare-check-b0 (11 s)
   PASS views-b0 (35 s)
   PASS pin-table (7 s)
   PASS equiv-b0 (53 s)
   PASS sdc-check (13 s)
   PASS gds-b0 (106 s)
   PASS layout-signoff (531 s)
   29 passed, 0 failed in 1378 s

On the final DEFs of A0 and B0 from this run, the spare-cell check of the
next commit, with the likely fixes of ``flow/spare_fixes.txt``, passed with
6 of 11 fixes met and the 5 listed misses (header engines 1 to 3, the
rewrite's tag field, a hold fix). The whole sign-off was not run again on
this machine.
