bench_05: D0's own bench on C0's and D0's RTL
=============================================

D0's bench (``tests/d0_bench_tb.sv``, with the reference model of the locked
bench's package) holds the tests that D0 needs beyond the locked bench:
first-copy latency by case, table writes and resets in mid-traffic, the
review's cases for the new stages, and C0's mutant 12. Every copy is
compared beat by beat with the reference model, and each case also checks
that it reached the condition it was written for. ``make d0-bench-c0
d0-bench`` ran every case on C0's RTL at 709.2 ps and on D0's at 625.0 ps
in 12.5 s. ``make d0-bench-faults`` ran 30 planted faults and bad stimuli,
each of which must fail with its own message, and ``make
d0-bench-mutant12`` ran C0's mutant 12.

First-copy latency
------------------

Each packet was sent alone with 32 credits, once through each of the five
engines, and counted as the locked bench counts (from the cycle that takes
beat 0 to the cycle with the first beat on the egress bus, less one). Every
engine gave the same figure.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - packet
     - C0
     - D0
     - bound
   * - End.DX2, 40 + 60 bytes in two beats
     - 11
     - 13
     - 16
   * - End.DT2M, split-horizon mask 2 pruning circuits 0, 128 and 255
     - 11
     - 13
     - 16
   * - End.DX2 after six extension headers
     - 13
     - 15
     - 16
   * - End.DT2M after six extension headers, every member valid
     - 13
     - 15
     - 16
   * - the same, lowest member's rewrite entry not valid
     - 14
     - 16
     - 16
   * - the same, lowest two members not valid
     - 15
     - 17, over
     - 16

.. code-block:: text

   LATENCY D0 End.DT2M after six extension headers, lowest two members not valid: 17 cycles (each engine: 17 17 17 17 17), OVER the 16-cycle bound
   PENDING  D0 skip_latency, 0 s: 1 figure over the bound (a skipped circuit costs D0 a cycle, ...)

The last row is a miss of D0 (review finding 79). A skipped circuit costs a
cycle, C0 had three such cycles in hand at its worst packet and D0 has one.
A case with a figure over its bound fails the target unless
``signoff/pending`` lists it, and this one stands there as
``d0_bench_D0_skip_latency``. Without the row ``make d0-bench`` fails:

.. code-block:: text

   FAIL  D0 skip_latency, 1 figure over the bound, not listed in signoff/pending

Cases
-----

.. list-table::
   :header-rows: 1
   :widths: 18 58 12 12

   * - case
     - what it checks
     - C0
     - D0
   * - latency
     - the figures above, at most 16 cycles
     - pass
     - pass
   * - ordering
     - rewrite, SID and flood writes in mid-traffic: no copy mixes two
       entries, a packet taken after the write's completion sees the new
       one, one that ended before the write the old one
     - pass
     - pass
   * - reset
     - six core resets of 1 to 64 cycles during floods, tokens in every
       stage, ``out_restart`` on time, no stale copy, the next 16 packets
       right
     - pass
     - pass
   * - stray
     - five traffic patterns that put the write pointer odd with no beat to
       write (mutant 12's stray writes)
     - pass
     - pass
   * - urgent_write
     - an urgent rewrite write granted in the cycle in which a token for
       the same circuit would leave the read stage: that token reads the new
       entry, the one ahead keeps the old (3 of 6 writes hit that cycle)
     - n/a
     - pass
   * - urgent_read
     - urgent read-backs with the entry stage (C0: the next-copy stage)
       held behind a long copy
     - pass
     - pass
   * - reset_access
     - 17 core resets with a read in flight and every stage full, then
       reads from the first fabric cycle and traffic
     - pass
     - pass
   * - fabric_reset
     - fabric resets while a table write waits behind a full read stage
     - pass
     - pass
   * - back_to_back
     - one End.DT2M to all 256 circuits, one-beat and multi-beat copies, no
       idle egress cycle from the first beat to the last
     - pass
     - pass
   * - skip_latency
     - the skipped-circuit rows above
     - pass
     - over, listed in ``signoff/pending``

The reset_access case found that a read which the core acknowledged less
than one fabric cycle before ``rst_n`` fell can end in ERROR, on C0 as on
D0, because the acknowledge and the reset reach the slave on the same edge
and the slave gives the reset priority. The interface document said such a
read completes normally, and now says that it may end either way.

Mutant 12
---------

C0's mutant 12 ties the odd bank's write enable to the write pointer's bit 0,
so the odd macros are written with whatever is on the write bus in every
cycle in which the pointer is odd. No input was found that makes it visible
at the egress. The argument, from C0's RTL, with a bound check of each step
(``tests/c0_stray_write_checks.sv``):

1. A stray write lands only on beat ``wr_ptr``, the next beat that a real
   write takes (the write address always equals the count of writes since
   reset).
2. That beat is never in use: the buffer holds at most 255 beats, because
   ``in_ready`` falls with more than 252 in use and at most three more can
   arrive.
3. Until its real write, the beat is read only as the unused second beat of
   a pair after a packet's last beat.
4. No byte of such a beat reaches the bus: for every byte kept, its source
   lane is computed as strip and rewrite selects it, and its source beat must
   have been written since the last reset and not touched by a stray write.
5. A core reset clears both pointers, and the steps hold again from there.

The mutant, the mutant with a marker byte in every stray write and C0 itself
each passed the locked bench's 12 runs and the four first cases, 16 of 16,
with the checks bound in. Over each variant's runs 73,527 cycles had a stray
write, 9,041 of them with 253 or more beats in use, and 253 pair reads had a
stray-written second beat, all masked. Moved one odd row back
(``tests/faults/c0_stray_write_behind.patch``), the marked write reaches the
bus and the bench fails. This is an argument checked by simulation, not a
formal proof. Forcing the buffer to 256 beats
(``tests/faults/c0_buffer_overfill.patch``) also deadlocks C0, so the
255-beat limit is what keeps the sequencer from hanging as well.

Not checked: latency with an urgent access in the way, reads only (no
writes) across a core reset, and a fault run on C0 for the review's new
cases.
