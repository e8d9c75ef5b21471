c0_route_01: first layout of C0 at 709.2 ps
===========================================

C0's RTL (A1's patched RTL with ``eco/c0_power.patch``) was synthesized at
709.2 ps (``make c0-synth``: 49,277 cells, 7,642.6 um2, 140 clock gates, 3.2%
SLVT) and laid out with A0's stage scripts on A0's outline, pins and grid
(``make c0``, 8 threads, about 7 minutes from the floorplan to the final
database). The layout used A0's settings except the netlist, the period and
one change to the clock tree stage. The sign-off command then ran on it
(``signoff run signoff/slider_decap_c0.toml``, run signoff_c0_try1, 22
minutes).

The clock tree stage takes every SRAM off the tree before it is built and
hangs it on the register tree afterwards. On the first try it found the four
clock pins of a bank pair each on a gate's own net and took the pins off
those nets, which would have clocked the macros ungated. The stage now
recognizes a group whose every pin has a gate of its own, takes the gates'
clock inputs off instead, places each gate at its pin, and hangs the gates
on a new pair buffer. With the gates at their ICGx1 size, columns 2 to 7
were clocked 31 to 83 ps after their registers, because the feeder search
could not find taps early enough for the added gate delay on a weak cell.
Sized to ICGx5, as the table SRAMs' gates are, every buffer SRAM came within
5 ps of its registers but column 3 (21 ps early).

.. code-block:: text

   clock      scene      registers      min     mean      max     skew
   core_clk   slow           13008    324.5    333.7    356.9     32.4
   repaired   slow       setup WNS     0.5 TNS       0.0   hold WNS    22.7
   routed     slow       setup WNS    31.2 TNS       0.0   hold WNS    23.8
   routed     fast       setup WNS   186.7 TNS       0.0   hold WNS     8.9
   overflow 0, drc_violations 0, cells 61689, slvt_pct 6.52

Sign-off (signoff_c0_try1) passed 29 checks and failed two:

.. code-block:: text

   ERROR mutants      0 of 1 items passed
         error run: Yosys cannot read the RTL: .../mutants/boxes.v:32: ERROR: syntax error, unexpected TOK_TIME_SCALE
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for slider_decap_c0: run once with --record, and commit it
   figures: cell_area_um2=9682.4 power_mw=93.965 setup_slack_ns=0.03625 hold_slack_ns=0.008842

The mutant check read the gated buffer model's ``1ps`` time literal, which
the check's Yosys cannot parse. The model now writes the tolerance as a plain
number in its own time unit (ns), and a later ``--only mutants`` run passed.
The record check fails for any new level until its first recorded run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - B1 (signoff_full_6)
     - C0 (signoff_c0_try1)
   * - power on the workload, TT
     - 186.8 mW
     - 94.0 mW
   * - buffer SRAMs' power
     - 124.1 mW
     - 33.1 mW
   * - cell area
     - 10,099 um2
     - 9,682 um2
   * - hold cells (HB)
     - 4,742
     - 3,383
   * - setup, hold at sign-off
     - +2.7, +5.1 ps
     - +36.3, +8.8 ps

This layout had A0's spare mix, spare flops off the chains and A0's hold
repair, so it is not the release layout. Its sign-off power (clock 5.25,
registers 9.03, logic 4.23 mW) sets the decap need of C0's later layouts.
Run c0_route_02 follows.
