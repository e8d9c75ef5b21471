CI on a clean clone with the routing-header fix of A1 and B1
============================================================

The machine was replaced again, and its build cache with it. A clean clone
at commit 8aad736 (release 1.2 with its records), with an empty ``build/``
and an empty ``HOME``, ran ``.ci/run`` in 685 s (11.4 minutes): 44 passed,
0 failed. Besides A0's flow to GDS and B0's ECO, it built the patched sources
and their synthesis, proved that synthesis against the patched RTL, ran the
fix stage on A0's and B0's routed databases (A1 and B1, 63 s and 65 s), and
proved both layouts against the patched RTL with their scan shift, reset,
spare-cell checks, views and pin tables. The new machine is faster than the
one of run ci_04 (1,675 s for 29 checks); the same checks that both runs
hold took under half the time here, so the figure says little about a
slower machine. Nothing else ran on the machine during the run.

Both fix stages ended as in runs a1_fix_01 and b1_fix_01: the wiring check
listed the same 7 ring loops on M1 of clock leaves that A0's routing already
has, and the spare-cell checks of A1 and B1 passed with the used spares
listed and the rest tied and unloaded.

.. code-block:: text

   PASS model-check (0 s from 0 s)
   PASS synth (10 s from 0 s)
   PASS floorplan (2 s from 10 s)
   PASS equiv (10 s from 10 s)
   PASS place (43 s from 12 s)
   PASS layout-check (4 s from 55 s)
   PASS signoff-function (205 s from 0 s)
   PASS cts (151 s from 59 s)
   PASS early (213 s from 55 s)
   PASS route (161 s from 210 s)
   PASS repair (10 s from 371 s)
   PASS route-check (2 s from 381 s)
   PASS finish (2 s from 383 s)
   PASS a1-src (0 s from 385 s)
   PASS a1-synth (10 s from 385 s)
   PASS equiv-layout (14 s from 385 s)
   PASS equiv-a1-synth (11 s from 395 s)
   PASS gds (59 s from 385 s)
   PASS a1 (65 s from 395 s)
   PASS spare-check (4 s from 460 s)
   PASS decap-check (3 s from 464 s)
   PASS equiv-a1 (14 s from 460 s)
   PASS scan-shift (11 s from 467 s)
   PASS reset-check (7 s from 478 s)
   PASS spare-check-a1 (3 s from 485 s)
   PASS reset-check-a1 (7 s from 488 s)
   PASS scan-shift-a1 (10 s from 488 s)
   PASS views (16 s from 488 s)
   PASS eco (37 s from 504 s)
   PASS eco-check (1 s from 541 s)
   PASS b1 (66 s from 542 s)
   PASS spare-check-b0 (6 s from 608 s)
   PASS spare-check-b1 (4 s from 614 s)
   PASS reset-check-b1 (10 s from 618 s)
   PASS equiv-b1 (22 s from 608 s)
   PASS scan-shift-b1 (16 s from 618 s)
   PASS views-b0 (22 s from 618 s)
   PASS layout-signoff (261 s from 385 s)
   PASS equiv-b0 (33 s from 618 s)
   PASS views-a1 (14 s from 640 s)
   PASS views-b1 (14 s from 654 s)
   PASS pin-table (3 s from 668 s)
   PASS sdc-check (7 s from 671 s)
   PASS gds-b0 (66 s from 618 s)

   44 passed, 0 failed in 684 s
