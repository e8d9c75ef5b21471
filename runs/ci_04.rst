CI on a clean clone with the likely-fix item of the spare-cell check
====================================================================

A clean clone at commit 2ec3d8c, with an empty ``build/`` and an empty
``HOME``, ran ``.ci/run`` in 1,675 s (27.9 minutes): 29 passed, 0 failed.
The spare-cell checks of A0 and B0 passed with 6 of 11 likely fixes met and
5 listed misses, and the bad case failed on the new item as it must. The
run took 5 minutes longer than run ci_03 at the same flow, mostly in the
sign-off command's layout checks (707 s against 531 s); nothing else ran on
the machine at the time that this record can name, and the cause was not
found. CI stays under 30 minutes with little room.

.. code-block:: text

   PASS model-check (1 s)
   PASS synth (23 s)
   PASS floorplan (5 s)
   PASS equiv (26 s)
   PASS place (104 s)
   PASS layout-check (12 s)
   PASS signoff-function (478 s)
   PASS cts (349 s)
   PASS early (532 s)
   PASS route (409 s)
   PASS repair (28 s)
   PASS route-check (5 s)
   PASS finish (8 s)
   PASS spare-check (13 s)
   PASS decap-check (11 s)
   PASS scan-shift (27 s)
   PASS equiv-layout (29 s)
   PASS reset-check (19 s)
   PASS views (41 s)
   PASS gds (122 s)
   PASS eco (95 s)
   PASS eco-check (5 s)
   PASS spare-check-b0 (12 s)
   PASS views-b0 (61 s)
   PASS equiv-b0 (67 s)
   PASS pin-table (9 s)
   PASS sdc-check (16 s)
   PASS gds-b0 (129 s)
   PASS layout-signoff (707 s)
   29 passed, 0 failed in 1675 s
