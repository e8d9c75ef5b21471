A latency check for the lookup turn's survivor
==============================================

Mutant 106 of the sign-off command's control draw survived the bench of run
bench_01 (and of the whole sign-off runs signoff_full_2 and b0_eco_01). It
makes the SID lookup's turn rotate on every cycle without an issue instead
of on each issue. No packet goes out of order, because a key waits until
the turn reaches its engine, but the wait adds 0 to 4 cycles to the lookup,
depending on where the turn stood.

The latency run now sends the same 40-byte DX2 packet alone 12 times, after
gaps that grow by one cycle each time, so that the five engines take it in
every phase of the turn, and fails if its first copy does not leave after
the same number of cycles each time. On the RTL it leaves after 11 cycles
every time:

.. code-block:: text

   [10893] latency: DX2 at 40 alone, 12 times: 11 cycles
   BENCH PASS

With the turn changed by hand as the mutant changes it, the same run fails:

.. code-block:: text

   BENCH FAIL at 7797.750 ns, core cycle 10537: DX2 at 40 alone left 11 cycles after its first beat, 12 the first time
   BENCH FAIL at 7828.830 ns, core cycle 10579: DX2 at 40 alone left 15 cycles after its first beat, 12 the first time

The sign-off command's function checks (``make signoff-function``) then
passed with the new bench: 17 of 17 bench items, lines 100%, branches 99.8%,
and 29 of 30 and 20 of 20 mutants caught. Mutant 106 is caught now.

.. code-block:: text

   PASS  coverage     3 of 3 items passed
   PASS  bench        17 of 17 items passed
   PASS  mutants      2 of 2 items passed

One survivor is left, and it stays listed as a weakness of the bench:
mutant 13, which inverts the write clock of one replication-buffer SRAM. The
write then lands half a cycle early with the same data, and the sequencer
never reads a beat in the cycle that it is written, so no port shows it. A
check at the SRAM's clock pin would need a reference into the design's
hierarchy, which the gate-level runs of the same bench do not have.

The whole sign-off runs of A0 and B0 were made with the bench before this
change. With the new bench, the sign-off command's bench and gate
simulation checks were run again alone on each revision (``--only
gatesim,bench``): both passed, 17 of 17 and 24 of 24 items, on the
synthesized and the final netlists of A0 and of B0. The other checks of the
whole runs do not read the bench.
