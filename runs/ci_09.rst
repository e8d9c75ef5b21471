CI on a clean clone with revision C0
====================================

A clean clone at commit e1f186c, with an empty ``build/`` and an empty
``HOME``, ran ``.ci/run`` in 1,516 s (25.3 minutes): 72 passed, 0 failed.
Since run ci_08 the check list runs C0 after B1's fix: its sources, the
buffer model's bad cases, the bench with the gate checks bound in, the
testbench, coverage and mutants on C0's RTL (in the background), C0's
synthesis and proof, its six layout stages, the proof of the routed
netlist, its layout, routing, spare, decap, scan and reset checks, its GDS,
views, abstract and port-timing comparisons, and C0's hand-off set beside
the other four. The last project checks of C0 in run signoff_full_7 (its
proofs, simulations, power record and views) ran beside the first five
minutes of this run, and nothing else ran.

.. code-block:: text

   PASS c0-src (1 s from 802 s)
   PASS model-check-c0 (1 s from 803 s)
   PASS gate-checks-c0 (3 s from 804 s)
   PASS c0-synth (15 s from 807 s)
   PASS c0-place (45 s from 825 s)
   PASS c0-cts (242 s from 870 s)
   PASS signoff-function-c0 (366 s from 803 s)
   PASS c0-route (121 s from 1112 s)
   PASS equiv-c0 (21 s from 1247 s)
   PASS spare-check-c0 (9 s from 1258 s)
   PASS gds-c0 (70 s from 1247 s)
   PASS abstract-check-c0 (3 s from 1369 s)
   PASS port-timing-c0 (9 s from 1372 s)
   PASS handoff (19 s from 1497 s)

   72 passed, 0 failed in 1516 s

C0's layout took 8.2 minutes of the run's critical path, and the whole run
stays under the 30 minutes that CI allows. C0's final DEF from the empty
build was the same, byte for byte, as the release layout of run
c0_route_02, and so was A0's as the work tree's. C0's hand-off set holds 19
files and its manifest.
