CI on a clean clone with the mask comparison of A1 and B1
=========================================================

A clean clone at commit 8704d38, with an empty ``build/`` and an empty
``HOME``, ran ``.ci/run`` in 839 s (14.0 minutes): 49 passed, 0 failed.
Since run ci_06 the check list compares the GDS of A1 and B1 with A0's and
B0's layer by layer once every background check has ended (``masks-a1``
beside ``masks-b1``, which also runs the bad case), and then builds the four
hand-off sets, which now carry the comparisons. Nothing else ran on the
machine during the run.

Run ci_07, at commit e1233fc, passed the same 49 checks in 968 s; there the
comparisons wrote no file that make kept, so the hand-off ran them a second
time (2 minutes). Commit 8704d38 writes them as files, and here the hand-off
took 12 s.

.. code-block:: text

   PASS model-check (1 s from 0 s)
   PASS synth (9 s from 1 s)
   PASS floorplan (3 s from 10 s)
   PASS equiv (12 s from 10 s)
   PASS place (46 s from 13 s)
   PASS layout-check (4 s from 59 s)
   PASS signoff-function (221 s from 0 s)
   PASS cts (163 s from 63 s)
   PASS early (232 s from 59 s)
   PASS route (164 s from 226 s)
   PASS repair (10 s from 390 s)
   PASS route-check (1 s from 400 s)
   PASS finish (2 s from 401 s)
   PASS a1-src (1 s from 403 s)
   PASS a1-synth (11 s from 404 s)
   PASS equiv-layout (18 s from 403 s)
   PASS equiv-a1-synth (13 s from 415 s)
   PASS gds (73 s from 403 s)
   PASS a1 (81 s from 415 s)
   PASS spare-check (5 s from 496 s)
   PASS decap-check (4 s from 501 s)
   PASS equiv-a1 (18 s from 496 s)
   PASS scan-shift (11 s from 505 s)
   PASS reset-check (10 s from 516 s)
   PASS spare-check-a1 (4 s from 526 s)
   PASS reset-check-a1 (7 s from 530 s)
   PASS scan-shift-a1 (10 s from 530 s)
   PASS views (18 s from 530 s)
   PASS gds-a1 (69 s from 496 s)
   PASS eco (38 s from 548 s)
   PASS eco-check (2 s from 586 s)
   PASS b1 (60 s from 588 s)
   PASS spare-check-b0 (3 s from 648 s)
   PASS spare-check-b1 (4 s from 651 s)
   PASS reset-check-b1 (9 s from 655 s)
   PASS equiv-b1 (17 s from 648 s)
   PASS scan-shift-b1 (13 s from 655 s)
   PASS views-b0 (20 s from 655 s)
   PASS layout-signoff (278 s from 403 s)
   PASS equiv-b0 (29 s from 655 s)
   PASS views-a1 (14 s from 675 s)
   PASS views-b1 (15 s from 689 s)
   PASS pin-table (3 s from 704 s)
   PASS gds-b1 (64 s from 648 s)
   PASS sdc-check (8 s from 707 s)
   PASS gds-b0 (66 s from 655 s)
   PASS masks-a1 (55 s from 721 s)
   PASS masks-b1 (106 s from 721 s)
   PASS handoff (12 s from 827 s)

   49 passed, 0 failed in 839 s
