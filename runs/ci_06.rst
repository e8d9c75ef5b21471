CI on a clean clone with the hand-off sets of all four revisions
================================================================

A clean clone at commit 25b1dfc, with an empty ``build/`` and an empty
``HOME``, ran ``.ci/run`` in 736 s (12.3 minutes): 47 passed, 0 failed. Since
run ci_05 the check list also builds the GDS of A1 and B1 beside the flow
and, once every background check has ended (the check runner's ``:wait``
entry), the hand-off sets of A0, B0, A1 and B1, with 13, 13, 18 and 18 files
in their manifests. Nothing else ran on the machine during the run.

.. code-block:: text

   PASS model-check (1 s from 0 s)
   PASS synth (10 s from 1 s)
   PASS floorplan (3 s from 11 s)
   PASS equiv (13 s from 11 s)
   PASS place (45 s from 14 s)
   PASS layout-check (4 s from 59 s)
   PASS signoff-function (216 s from 0 s)
   PASS cts (160 s from 63 s)
   PASS early (227 s from 59 s)
   PASS route (173 s from 223 s)
   PASS repair (9 s from 396 s)
   PASS route-check (1 s from 405 s)
   PASS finish (2 s from 406 s)
   PASS a1-src (1 s from 408 s)
   PASS a1-synth (9 s from 409 s)
   PASS equiv-layout (13 s from 408 s)
   PASS equiv-a1-synth (11 s from 418 s)
   PASS gds (59 s from 408 s)
   PASS a1 (69 s from 418 s)
   PASS spare-check (3 s from 487 s)
   PASS decap-check (4 s from 490 s)
   PASS equiv-a1 (16 s from 487 s)
   PASS scan-shift (12 s from 494 s)
   PASS reset-check (8 s from 506 s)
   PASS spare-check-a1 (3 s from 514 s)
   PASS reset-check-a1 (9 s from 517 s)
   PASS scan-shift-a1 (12 s from 517 s)
   PASS views (18 s from 517 s)
   PASS gds-a1 (68 s from 487 s)
   PASS eco (41 s from 535 s)
   PASS eco-check (1 s from 576 s)
   PASS b1 (72 s from 577 s)
   PASS spare-check-b0 (4 s from 649 s)
   PASS spare-check-b1 (4 s from 653 s)
   PASS reset-check-b1 (8 s from 657 s)
   PASS equiv-b1 (18 s from 649 s)
   PASS scan-shift-b1 (12 s from 657 s)
   PASS views-b0 (18 s from 657 s)
   PASS layout-signoff (268 s from 408 s)
   PASS equiv-b0 (30 s from 657 s)
   PASS views-a1 (16 s from 675 s)
   PASS views-b1 (20 s from 691 s)
   PASS pin-table (4 s from 711 s)
   PASS gds-b1 (67 s from 649 s)
   PASS gds-b0 (64 s from 657 s)
   PASS sdc-check (8 s from 715 s)
   PASS handoff (12 s from 723 s)

   47 passed, 0 failed in 735 s
