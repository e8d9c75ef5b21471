d0_reset_01: table writes cut by a short core reset
==================================================

A ``TBL_COMMAND`` write cut by a short ``rst_n`` pulse could write zeros
into its entry. The slave took the core's reset from its own synchronizer
on ``rst_n`` and held accesses off for a fixed 8 ``ahb_hclk`` cycles after
it saw ``rst_n`` rise. At 625 ps a pulse of 0.3 ns resets the core, clears
``TBL_DATA0`` to ``TBL_DATA3`` and lets the core take requests again about
3 ns later, before the slave has seen the reset at all. The slave's
``PENDING`` state then raises the request of the write that it took before
the reset, the core performs it with the cleared staging registers, and
only afterwards does the write end with ERROR. D0 now carries
``eco/d0_reset.patch``, in which the core reports each reset to the slave
(the specification, section Revision D0, paragraph Core reset report).
A0 to C0 keep the fault in their frozen databases.

How it was run
--------------

``make d0-bench d0-bench-faults d0-bench-c0`` (57 s). The new cases of
D0's bench:

- reset_cut_write. Table 8 entry 0x83 holds Y and ``TBL_DATA0`` to
  ``TBL_DATA3`` hold X. ``rst_n`` falls at the edge that takes the address
  phase of the write of 0x8000_0883, or up to 31 thirds of a ``clk`` cycle
  later, for 0.3 ns, one ``clk`` cycle, 12 ns, or twice 0.3 ns with the
  second pulse 1.5 to 48 ``clk`` cycles after the first: 128 cut writes a
  clock, at 625 ps and at 1.0 ns, the slowest ``clk`` that the integration
  notes allow, with ENGINES 5 and 1. The entry must read Y or X, a write
  that the core had not acknowledged must end with ERROR, and the core
  side must be available again within 24 ``ahb_hclk`` cycles.
- reset_cut_register. The same sweep over a write of ``LOC_PREFIX0`` of
  locator 3 and one of ``CONTROL`` (``PASS_PORT`` only). The register must
  read its reset value afterwards, and no write may take effect after its
  core reset.
- fabric_reset_report. A one-cycle fabric reset 0 to 20 ``ahb_hclk``
  cycles after a 0.3 ns core reset, 63 a clock, so that it meets every
  phase of the report as the slave sees it. The first write after both
  resets must be performed once, or end with ERROR only where the reset
  met the handshake.
- power_up (``tests/d0_power_up_tb.sv``). Ten orders of the two reset
  releases a clock, from unknown flops. No unknown response after both
  releases, and ``ID`` within 24 cycles.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - cut ``TBL_COMMAND`` writes, entries left all zeros
     - 625 ps
     - 1.0 ns
     - 709.2 ps
   * - D0 with the mend (``make d0-bench``)
     - 0 of 128
     - 0 of 128
     -
   * - D0 with the mend reversed (``d0_reset_unmended``)
     - 30 of 128
     - 1 of 128
     -
   * - C0 (``c0_reset_cut``)
     -
     -
     - 21 of 128

.. code-block:: text

   CUTWRITE D0 ENGINES=5 clk 0.625 ns: 128 cut writes, 0 erased; ... 128 ended in ERROR, 0 in OKAY;
     entry old 109 times, new 19 times; 0 writes performed after their core reset; ...
     first OKAY at most 11.7 fabric cycles after rst_n rose over the 14 whose second pulse met
     the last answer up (bound 24, derived 12.2)
   CUTWRITE D0 ENGINES=5 clk 1.000 ns: 128 cut writes, 0 erased; ... entry old 76 times, new 52 times;
     0 writes performed after their core reset; ... first OKAY at most 11.4 fabric cycles ...
     (bound 24, derived 13.0)

On D0 without the mend the erased entries are the writes that the core
performed after its reset: the 0.3 ns pulses from 0 to 2.29 ns after the
address phase and the one-cycle pulses from 0 to 1.875 ns. Of the 96
single pulses at 625 ps, 22 erased the entry. A0 and A1 at 740.7 ps, run
by hand the same way, also erased entries. B0 and B1 have the same slave and
were not run.

The register cuts left every locator and ``CONTROL`` at its reset value on
D0. At 625 ps every cut ended with ERROR; at 1.0 ns 32 of each register's
128 ended in OKAY, each with the value written in place when the core reset
began. C0 and the unmended D0 fail the case with writes that took effect
after the reset. In fabric_reset_report the first write after both resets
was performed once in 51 of 63 runs at 625 ps and ended with ERROR in 12,
all where the fabric reset met the handshake, and the first OKAY came at
most 10.2 ``ahb_hclk`` cycles after ``rst_n`` rose. At power-up the first
OKAY read of ``ID`` came at most 16.8 cycles after ``rst_n`` rose and 7.5
after the later of the two releases.

Availability after a core reset, from the reset_access case (17 resets with
the copy stages full, reads of ``ID`` from the first fabric cycle after
``rst_n`` rose):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - first OKAY after ``rst_n`` rose
     - D0, 625 ps
     - C0, 709.2 ps
   * - ``ahb_hclk`` cycles
     - 4.1 to 9.0
     - 12.2 to 14.8

C0's case at 1.333 ns, run by hand, gave 12.4 to 14.4.

What was not checked
--------------------

- The simulator does not model a synchronizer that settles late. The pulse
  phases step by a third of a ``clk`` cycle, and the extra core sample of
  the clock bound's derivation is argued, not simulated.
- At 625 ps no cut write was acknowledged a full fabric cycle before the
  reset, so the OKAY path of a cut write is exercised only at 1.0 ns.
- Availability is timed by the address phases of back-to-back reads, to
  within two or three fabric cycles, and the double pulses step by 1.5 core
  cycles, so the exact worst case may have been missed.
- No packet traffic runs during the cut writes, and fabric_reset_report
  runs packets at 625 ps only.
- The new checks read the report and answer lines by their RTL names.
