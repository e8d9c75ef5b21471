Testbench, coverage and mutants on the RTL
==========================================

The sign-off command's function checks ran on the RTL with the twelve runs of
the top-level testbench (``signoff run signoff/slider_decap.toml --only
lock,design,bench,coverage,mutants``). Every group passed.

.. code-block:: text

   bench pass 142.4 s
   lines pass 100 % (at least 90), 992 of 992 covered
   branches pass 99.809 % (at least 90), 522 of 523 covered; not rtl/wrappers/clock_mux.sv:9 (cond_then)
   all pass 96.667 % (at least 85), 29 of 30 caught
   control pass 95 % (at least 70), 19 of 20 caught
   bench_cycles_per_packet 2.0

The twelve runs take 5 s together in Verilator and 1.4 to 2.1 s each in the
four-state simulator. They also pass from random and all-ones power-up states
(``--x-initial unique`` with ``+verilator+rand+reset+2`` and ``+1``), at the
B0 period of 0.7092 ns, and with bench seeds 2 to 20.

Causes and fixes
----------------

The first pass of the bench had been written against the first SID hash and
without a table clear, so lookups read entries that were never written. With
the full-rank hash in the model and ``CONTROL.CLEAR`` at bring-up every run
passed, and the first coverage pass met the bar. It missed only the request
falling while the core side waits in its access and table states, which two
fabric-reset cases now reach.

The first mutant pass caught 24 of 30 and 17 of 20. The survivors were header
walk compares and position flags, argument length and bits, an end-of-copy
compare against a stale end, and an engine that ignored a closing start beat.
A walk sweep over every header position and lane with values one bit away
from each next-header code, a ``fields`` run with random locator field widths,
a long copy streaming across the address where the last packet before a reset
ended, and unterminated packets closed by a start beat in each engine catch
them.

The RTL's own assertions fired at time 0 from a random start, because their
arming flop has no reset. The bench turns assertions off at time 0 and on once
both resets have been low for 20 core cycles.

Survivors
---------

Two mutants survive, and both are listed here as weaknesses of the bench:

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - mutant
     - change
     - why no port shows it
   * - 13
     - write clock of one replication-buffer column inverted
     - The write lands half a cycle earlier with the same data, and the
       sequencer never reads a beat in the cycle it is written, except the
       beat after a packet's last, whose bytes never reach the egress.
   * - 106
     - lookup turn rotating when idle instead of on issue
     - It reorders lookups only when two keys wait at once. With five
       engines and four result credits, at most one key waits during a
       credit stall. A test of one-beat packets against late, bursty credits
       did not show it either.

Not covered: the scan-clock arm of the clock mux, which needs ``scan_mode``
high. The scan shift simulation of the layout drives it, outside this check.
