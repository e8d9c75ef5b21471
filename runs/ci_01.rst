CI time with checks beside the layout flow
==========================================

``make test`` ran its checks one after the other, and a clean clone's
``.ci/run`` took 46 to 57 minutes here at the end of run b0_eco_01. The
checks that need only what is built before them now run in the background
beside the flow (``scripts/run_checks.sh``, checks marked ``+`` in
``TEST_TARGETS``): the sign-off command's function checks, its early run and
its placement, macro, grid and routing checks on the final layout, with 4
threads each, and the equivalence checks and GDS merges. The layout flow
keeps its 8 threads, so its results stay the same. A check may start in the
background only once the checks before it have built what it reads, and the
stage stamps are written through a file of their own, so two checks can stamp
the same stage.

A clean clone at commit 5e159b5, with an empty ``build/`` and an empty
``HOME``, ran ``.ci/run`` in 1,527 s (25.5 minutes): 26 passed, 0 failed.
Its final DEFs of A0 and B0 were the same, byte for byte, as those of the
whole sign-off signoff_full_3.

.. code-block:: text

   PASS model-check (1 s)
   PASS synth (22 s)
   PASS floorplan (5 s)
   PASS equiv (24 s)
   PASS place (99 s)
   PASS layout-check (10 s)
   PASS cts (362 s)
   PASS signoff-function (566 s)
   PASS early (610 s)
   PASS route (381 s)
   PASS repair (32 s)
   PASS route-check (3 s)
   PASS finish (6 s)
   PASS equiv-layout (25 s)
   PASS scan-shift (27 s)
   PASS reset-check (18 s)
   PASS views (38 s)
   PASS gds (152 s)
   PASS eco (97 s)
   PASS eco-check (6 s)
   PASS views-b0 (41 s)
   PASS pin-table (8 s)
   PASS equiv-b0 (58 s)
   PASS sdc-check (14 s)
   PASS gds-b0 (146 s)
   PASS layout-signoff (605 s)
   26 passed, 0 failed in 1526 s

The flow's stages run about 10% slower beside the background checks (the
clock tree stage took 362 s against 329 s alone). The longest path is now the
flow to the final layout (about 16 minutes) followed by the sign-off
command's checks of that layout (10 minutes), which start as soon as it is
written.
