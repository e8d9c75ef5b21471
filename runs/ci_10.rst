CI on a clean clone with revision D0
====================================

A clean clone at commit ff21d9b, with an empty ``build/`` and an empty
``HOME``, ran ``.ci/run`` in 1,490 s (24.8 minutes): 93 passed, 0 failed.
Since run ci_09 the check list runs D0 beside the other five: its sources,
then its whole layout from synthesis to the final database in the
background from the start, on the four threads that D0's settings pin,
beside A0's layout on eight. D0's own bench on C0's and D0's RTL, its
planted faults, C0's mutant 12, the bench with the gate checks bound in,
and the testbench, coverage and mutants on D0's RTL follow C0's function
checks. After a wait for the background layouts, D0's proofs, GDS, scan,
reset, layout, routing, spare and decap checks, its views, its abstract and
port-timing comparisons with C0's and its hand-off set run with the rest.
Nothing else ran on the machine.

.. code-block:: text

   PASS d0-src (1 s from 10 s)
   PASS d0 (745 s from 11 s)
   PASS d0-bench-c0 (7 s from 645 s)
   PASS d0-bench (6 s from 652 s)
   PASS d0-bench-faults (18 s from 658 s)
   PASS d0-bench-mutant12 (23 s from 677 s)
   PASS c0-cts (166 s from 740 s)
   PASS timing-correlation-check (1 s from 995 s)
   PASS signoff-function-d0 (244 s from 1015 s)
   PASS equiv-d0-synth (10 s from 1259 s)
   PASS equiv-d0 (13 s from 1259 s)
   PASS gds-d0 (51 s from 1259 s)
   PASS route-check-d0 (2 s from 1263 s)
   PASS views-d0 (13 s from 1323 s)
   PASS abstract-check-d0 (2 s from 1360 s)
   PASS port-timing-d0 (6 s from 1362 s)
   PASS handoff (20 s from 1470 s)

   93 passed, 0 failed in 1490 s

D0's layout took 12.4 minutes beside A0's, A1's and B1's work and stayed off
the critical path, which C0's layout (from 711 to 996 s) still sets. The
run is 26 s shorter than run ci_09 with one level more. Every revision's
final DEF from the empty build was the same, byte for byte, as the work
tree's: A0, B0, A1, B1 and C0 as their release layouts, and D0 as its
release layout of run d0_route_05. D0's hand-off set holds 20 files and its
manifest.

Not run here: the sign-off command's whole runs and the project checks that
follow them (power, current step, timing correlation against sign-off's
tables), which need a sign-off run of each level.

Second run
----------

After the D0 bench's change that makes a figure over its bound fail unless
``signoff/pending`` lists it, a clean clone at commit b01f4b7 ran
``.ci/run`` again the same way (run ci_11): 93 passed, 0 failed in 1,421 s
(23.7 minutes), with ``d0-bench`` showing the skipped-circuit case as a
listed miss. Every final DEF was again the same, byte for byte, as the work
tree's. Later commits change only the README.
