power_b1_01: where B1's 186.8 mW on the workload goes
=====================================================

Run signoff_full_6 signed B1 off at 186.81 mW on the workload run
(``+test=workload +period_ns=0.7092``, typical corner, 1.5 mW added for each
of the 25 SRAMs). This run splits that figure by class, measures how often
each port of the 16 replication buffer macros is enabled in each phase of
the workload, and measures the power of the traffic phases alone on B1's
routed netlist. Revision C0 is to gate the buffer macros' clocks, and its
estimate rests on these figures.

What was run
------------

The scripts (``scripts/power_*``) and the monitor are new. The monitor,
``tests/power/power_monitor.sv``, is bound into ``slider_decap`` and into
every SRAM model. It follows the phases at the block's ports and counts the
rising clock edges at each SRAM clock pin, with and without the port's
enable high, in each phase and in a chosen window. Because it binds to the
models, the same monitor counts the edges at the macro pins of a gate-level
run, and for C0 it will count gated edges as they reach the macros rather
than assume them.

Phases and enable duty, from the patched RTL of A1 with the simulator (about
1 s):

.. code-block:: make

   python3 scripts/power_duty.py --design $(A1_DESIGN) \
     --simulate '$(call simulate,{top},1,{sources},{plusargs})' \
     --work build/power_b1/duty --self-test

Classes of the sign-off figure, from the sign-off's own table of instance
power (``power/instances.tsv`` of signoff_full_6), with the Liberty clock pin
energy and the edge rates of the run above (3 s):

.. code-block:: make

   python3 scripts/power_breakdown.py --instances build/signoff/slider_decap_b1/power/instances.tsv \
     --netlist $(B1_DIR)/final.v --edges build/power_b1/duty/edges_whole_run.json \
     --models $(A1_SRC_DIR)/tb/models --reference-mw 186.8127 \
     --json build/power_b1/signoff_classes.json --self-test

Power over a window, from B1's routed netlist (``build/b1/final.v``) with
the kit's cell models in a zero-delay gate-level run of the same bench. The
run dumps the netlist's top-level nets from the window's start and stops at
its end. ``scripts/power_saif.py`` turns the dump into toggle counts and time
at 0 and 1 on every instance pin, and ``scripts/power_report.tcl`` reads the
TT Liberty views, the netlist, the TT parasitics of signoff_full_6 and that
activity, and reports the power of every instance with OpenROAD's
``report_power``. A window took 16 to 90 s, most of it in the conversion of
the dump.

.. code-block:: make

   for window in whole traffic configuration; do \
     python3 scripts/power_window.py --netlist $(B1_DIR)/final.v \
       --spef build/signoff/slider_decap_b1/parasitics/TT.spef --design $(A1_DESIGN) \
       --duty build/power_b1/duty/duty.json --window $$window \
       --simulate '$(call simulate_gates,{top},{sources} {plusargs})' \
       --route '$(call place_and_route,{script},{log})' \
       --work build/power_b1/$$window $$([ $$window = whole ] && echo --reference-mw 186.81 --self-test) || exit 1; \
   done

Threads were held to 4 (``THREADS`` and ``CHECK_THREADS``). Every check that
these scripts make was seen to fail once on a bad input: the duty check on a
log with one SRAM port and the pass line taken out, the sum check of the
breakdown on the instance table without its clock tree, the annotation check
on activity read under a wrong scope (0 of 281,157 pins annotated), and the
whole-run check on a total without the buffer macros (62.3 mW).

Phases of the workload run
--------------------------

The bench prints its notes in core cycles, so the phase starts were taken at
the ports instead. Configuration ends at the first start beat taken, the
minimum End.DX2 frames end at the 1001st, and the mixed flood load ends with
the last end beat sent out. What follows is the bench's wait for the
counters to settle, its counter reads and 100 idle cycles.

.. list-table:: Phases, power_b1_01 (simulated core period 0.709 ns)
   :header-rows: 1
   :widths: 30 14 14 14 12 12

   * - phase
     - start (ns)
     - end (ns)
     - length (ns)
     - share
     - core cycles
   * - reset
     - 0.000
     - 16.662
     - 16.662
     - 0.14%
     - 24
   * - configuration
     - 16.662
     - 6,223.248
     - 6,206.586
     - 53.12%
     - 8,754
   * - 1000 minimum End.DX2 frames
     - 6,223.248
     - 7,678.116
     - 1,454.868
     - 12.45%
     - 2,052
   * - mixed flood load
     - 7,678.116
     - 11,418.800
     - 3,740.684
     - 32.01%
     - 5,276
   * - after the mixed load
     - 11,418.800
     - 11,684.675
     - 265.875
     - 2.28%
     - 375
   * - whole run
     - 0
     - 11,684.675
     - 11,684.675
     - 100%
     - 16,481

Note that this run is 128 ns (1.1%) shorter than signoff_full_6's
11,813.004 ns. The bench draws the fabric clock's offset and parts of the
mixed packets from the simulator's random generator, and the sign-off ran
its workload in another simulator, whose notes put the mixed load at 5,505
core cycles against 5,318 here. The traffic window used below is the one
measured here: 6,223.248 to 11,418.800 ns, 5,195.552 ns or 44.5% of the run.

Enable duty of the SRAM ports
-----------------------------

Duty is the share of core clock cycles whose rising edge finds the port's
enable high at the macro. All eight columns of a bank have exactly the same
enables, and the read enable is shared by both banks, so three rows cover
the 32 buffer ports.

.. list-table:: Enable duty by phase, power_b1_01
   :header-rows: 1
   :widths: 28 8 12 12 12 12 12

   * - port
     - pins
     - configuration
     - DX2 frames
     - mixed load
     - traffic window
     - whole run
   * - buffer read (``ren_in``), both banks
     - 16
     - 0
     - 48.73%
     - 99.73%
     - 85.45%
     - 38.00%
   * - buffer write (``wen_in``), even bank
     - 8
     - 0
     - 48.73%
     - 17.76%
     - 26.43%
     - 11.75%
   * - buffer write (``wen_in``), odd bank
     - 8
     - 0
     - 48.73%
     - 17.76%
     - 26.43%
     - 11.75%
   * - SID lookup and flood pruner tables (``ce_in``)
     - 8
     - 2.94 to 2.98%
     - 48.73%
     - 7.58%
     - 19.10%
     - 10.05 to 10.08%
   * - rewrite table (``ce_in``)
     - 1
     - 3.05%
     - 48.73%
     - 27.48%
     - 33.43%
     - 16.49%

No buffer port is enabled in the reset phase or after the mixed load. Each
minimum frame writes one beat into each bank and is read once, both banks
together, so both ports run at exactly one enable every 2.05 cycles in that
phase. In the mixed load the read port is enabled in all but 14 of 5,276
cycles. The sign-off's own activity agrees: it gives ``ren_in`` high 38.7%
and ``wen_in`` 11.8% of its run.

Power by class
--------------

Leakage is one class of its own; every other class counts internal and
switching power only. The buffer macros' clock-pin part is the Liberty
energy (1.345 pJ at each rising and each falling edge of ``rclk`` and
``wclk``) times the edges counted at the pins. Their other part is the rest
of the macros' dynamic power, which is their data, address and enable pins
and the nets they drive. The clock tree is every cell between the clock
ports and the clock pins of registers and macros, 1,324 cells with the 108
clock gates. Hold cells are the ``HB*xp67`` cells and the buffers named
``hold*``, spares are the ``spare_*`` instances, and registers are the
13,042 other cells with a clock pin and a Q output.

.. list-table:: B1 on the workload, TT, in mW
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - class
     - sign-off figure, signoff_full_6
     - whole run, power_b1_01
     - traffic window, power_b1_01
     - configuration, power_b1_01
   * - buffer macros, ``rclk`` and ``wclk`` (32 pins)
     - 121.41
     - 121.41
     - 121.41
     - 121.41
   * - buffer macros, other pins
     - 0.64
     - 0.62
     - 1.39
     - 0.00
   * - table SRAMs (9)
     - 3.70
     - 3.74
     - 7.17
     - 1.05
   * - fixed, 1.5 mW for each of 25 SRAMs
     - 37.50
     - 37.50
     - 37.50
     - 37.50
   * - clock tree
     - 5.80
     - 5.80
     - 7.06
     - 4.78
   * - registers
     - 9.14
     - 8.99
     - 14.35
     - 4.67
   * - logic
     - 4.85
     - 4.60
     - 10.21
     - 0.11
   * - hold cells
     - 0.34
     - 0.34
     - 0.76
     - 0.00
   * - spares
     - 0.12
     - 0.12
     - 0.12
     - 0.12
   * - leakage
     - 3.32
     - 3.32
     - 3.32
     - 3.32
   * - total
     - 186.81
     - 186.44
     - 203.28
     - 172.96

The first column sums to the sign-off's 186.813 mW to the last digit, as it
must, since it only regroups the sign-off's own instance table. The second
column is the method check: the whole run measured here comes to 186.44 mW,
0.20% under the sign-off figure. Registers and logic are 0.4 mW lower, which
the shorter run and the different packet draws can account for. The split of
the configuration window came to -0.007 mW on the buffers' other pins, where
the edges at the window's two ends round against the toggle count, and the
table shows it as 0.00.

Of the table SRAMs' 3.70 mW in the sign-off figure, 3.69 mW is clock-pin
energy: their clocks are already gated, and they draw almost nothing when
they are not accessed. The clock tree's 5.80 mW is what the sign-off reports
as its clock group.

The 121 mW and 54% figures
--------------------------

The 121 mW figure is confirmed. The Liberty view gives each buffer clock pin
1.345 pJ at every rising and every falling edge with no condition on the
port's enable, and the pins see every core clock edge. That is 2.69 pJ a
cycle at 1.410 GHz (0.709 ns as simulated), or 3.794 mW a pin, and
121.41 mW for the 32 pins: 65.0% of the sign-off figure. The pins draw it
in every window alike, in configuration too, where neither port is ever
enabled.

The 54% figure is corrected to 53%. Configuration, from reset release to the
first End.DX2 frame, took 6,206.6 ns of this run's 11,684.7 ns (53.1%). By
the sign-off's notes (first frame note at core cycle 8,765 of about 16,661)
it took about 52.5% of that run.

What this means for C0
----------------------

If every buffer clock pin saw an edge only in the cycles whose enable is
high, the 32 pins would draw 3.794 mW times their duty. In this run that is
30.20 mW over the whole run instead of 121.41 mW, so ideal gating would save
about 91.2 mW.

.. list-table:: Estimates with ideal gating by the port enables, in mW
   :header-rows: 1
   :widths: 34 22 22 22

   * - window
     - buffer clock pins, B1
     - buffer clock pins, gated
     - total, gated
   * - whole run (sign-off basis)
     - 121.41
     - 30.20
     - 95.6 (from 186.81)
   * - traffic window
     - 121.41
     - 67.92
     - 149.8 (from 203.28)
   * - configuration
     - 121.41
     - 0
     - 51.5 (from 172.96)

The whole-run estimate of about 96 mW takes the sign-off figure and replaces
only the buffer clock pins. The fixed 37.5 mW becomes the largest single
class after gating, and it does not change with clock activity. In the
traffic phases the read port is enabled 85% of the time, so gating saves
less than half of the clock-pin power there, and the saving comes mostly
from configuration.

Not measured
------------

- The clock gates that C0 adds, and the change in its clock tree, are not in
  the estimates above. The 108 clock gates and 1,324 tree cells of B1 draw
  5.8 mW together, so a few more gates should cost little, but that was not
  measured.
- The gated estimate assumes one full clock pulse at the macro for each
  enabled cycle and none otherwise, with the enable seen at the macro's
  edge. C0's own figure must come from ``scripts/power_window.py`` on its
  layout, which counts the edges that reach each macro pin.
- The gate-level runs are zero-delay, so glitches are not counted, and only
  the typical corner was run.
- The sign-off figure's class split uses the edge rates of this run. They
  equal the sign-off's for the free-running buffer clocks. For the table
  SRAMs this run has 1.3% more clock edges per second than the sign-off's
  own activity, which moves about 0.05 mW between their clock pins and their
  other pins.
- The phase lengths come from this run, not from the sign-off's, which lasts
  1.1% longer and has a mixed load 187 cycles longer.
- The 1.5 mW for each SRAM is a setting of the sign-off configuration, not a
  measurement.
