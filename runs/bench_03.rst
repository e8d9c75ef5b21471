An input check in the register file model
=========================================

Mutant 13 of the sign-off command's draw survived the bench of runs bench_01
and bench_02. It inverts the write clock of one replication-buffer register
file (``u_repl_buffer.g_column[6].u_even``), so that each write lands on the
falling edge, half a cycle before the rising edge that should make it. The
ingress drives the write port from flops, so address and data are already
the right ones half a cycle early, and the sequencer never reads a beat in
the cycle that it is written. No port shows the change.

The bench's model of the register file macro (``fakeregfile_128x64``) now
checks the timing of its own inputs. In this block both ports of every
register file are driven from flops on the core clock, which reaches the
macros ungated, so in a zero-delay run a port's inputs change only in the
time step of its rising clock. The model notes when the inputs of each port
last changed, and fails a write or a read whose inputs changed after the
previous rising edge of that port's clock. This is the full-cycle path that
static timing assumes for the macro's pins, and it also catches a port
driven from another clock. The check names nothing inside the design, so it
runs unchanged wherever the model stands in for the macro, in the RTL runs
and on the gate netlists. We preferred it to a comparison with the bench's
core clock, which would have tied the kit macro's model to this bench.

Before, in the function run of bench_02, the mutant passed every run:

.. code-block:: text

   13,all,survived,,rtl/wrappers/sram_1r1w_128x64.sv:12: g_engine[0].u_header_engine.g_window_gate[0].u_window_gate.clk inverted at pin wclk of u_repl_buffer.g_column[6].u_even.u_macro
   [35043] table accesses waited at most 6 fabric cycles
   BENCH PASS

Now the first run that the sign-off command gives it fails at the first write
to that bank:

.. code-block:: text

   13,all,caught,test=lengths,rtl/wrappers/sram_1r1w_128x64.sv:12: (as above)
   BENCH FAIL at 6371.770 ns: slider_decap_tb.dut.u_repl_buffer.g_column[6].u_even.u_macro write inputs changed at 6371.400 ns, between write clock edges at 6371.030 and 6371.770 ns

The same inversion, made in a copy of the flattened synthesized netlist,
fails at the same time, from all ones and from a random start:

.. code-block:: text

   BENCH FAIL at 6371.770 ns: slider_decap_tb.dut.u_u_repl_buffer.g_column[6].u_even.u_macro write inputs changed at 6371.400 ns, between write clock edges at 6371.030 and 6371.770 ns

A small bench in ``tests/cases/bad_regfile_clock_tb.sv`` writes and reads
the model from flops on the rising edge. With both clocks inverted it fails
on both ports, in Verilator and in the four-state simulator. With
``+aligned`` it passes in both.

Results
-------

The sign-off command's function checks were run with the new model (``--only
lock,design,bench,coverage,mutants --out build/mutant13_work``), and its gate
simulation alone (``--only gatesim --out build/mutant13_gates``) on the
synthesized netlist and on A0's final netlist.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - bench_02
     - bench_03
   * - bench items
     - 17 of 17
     - 17 of 17
   * - lines
     - 100% (999 of 999)
     - 100% (999 of 999)
   * - branches
     - 99.8% (518 of 519)
     - 99.8% (518 of 519)
   * - mutants, all
     - 29 of 30
     - 30 of 30
   * - mutants, control
     - 20 of 20
     - 20 of 20
   * - twelve RTL runs in Verilator
     - 5.6 s
     - 6.1 s
   * - gate simulation, synthesized and A0 final
     - 24 of 24
     - 24 of 24

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 124 s
   PASS  bench        17 of 17 items passed, 233 s
   PASS  mutants      2 of 2 items passed, 483 s
   PASS  gatesim      24 of 24 items passed, 688 s

The twelve runs also pass in the four-state simulator on the RTL.

Not checked
-----------

The two single-port SRAM models have no such check. Their clocks come
through clock gates, so their inputs may change on core edges while their
own clock is held, and the rule above does not hold for them.

The check holds in zero-delay runs only. With SDF delays the inputs settle
some time after the edge, and every access would fail. Static timing covers
that case.

B0's final netlist was not simulated with the new model in these runs,
because its layout database changed while they were made. The whole sign-off
of B0 runs the bench on it. ``make model-check`` runs the bad case both ways.
