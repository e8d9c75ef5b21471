Whole sign-off of release 1.2 rebuilt from an empty build on a replaced machine
===============================================================================

The machine that ran signoff_full_5 was replaced, and its build cache with
it. This is ``make signoff RECORD=--record`` at commit 0912270 (release 1.2
with its records and the fix stage's ``FIX_HOLD_NETS`` option, off by
default), in a fresh clone with an empty ``build/``. The run synthesized the
frozen RTL, laid A0 out, ran B0's ECO, made the patched sources of A1 and B1
and their synthesis, ran the fix stage on both routed databases, signed the
four revisions off one after the other, and ran each revision's project
checks. It took 6,274 s (1 h 45 min) on 8 threads: the A0 flow about 8
minutes, and each whole sign-off run 21 to 22 minutes.

.. code-block:: text

   SIGNOFF PASS slider_decap: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS slider_decap_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS slider_decap_a1: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS slider_decap_b1: 30 passed; not applicable: antenna, rebuilt, levels, record
   A0 sign-off and checks: passed
   B0 sign-off and checks: passed
   A1 sign-off and checks: passed
   B1 sign-off and checks: passed

With ``--record`` each run wrote its figures to ``runs/signoff.csv``, and the
file came out the same as the one that signoff_full_5 wrote: every figure of
the four revisions is repeated to the last digit. The final DEFs of A0, B0,
A1 and B1 were the same, byte for byte, as those that CI built at commit
8aad736 on this machine (run ci_05).

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - revision
     - setup SS
     - hold FF
     - drop VDD
     - power
     - cells changed
     - nets rerouted
   * - A0
     - +22.0 ps
     - +8.2 ps
     - 1.258%
     - 180.59 mW
     - n/a
     - n/a
   * - B0
     - +8.8 ps
     - +8.2 ps
     - 1.303%
     - 186.81 mW
     - 1 added, 72 resized, 1 moved
     - 686
   * - A1
     - +22.0 ps
     - +5.1 ps
     - 1.258%
     - 180.59 mW
     - 0
     - 81
   * - B1
     - +2.7 ps
     - +5.1 ps
     - 1.303%
     - 186.81 mW
     - 0
     - 72

Hold in the shift mode equals hold in the functional mode at each corner in
all four revisions. Lines of A1's report:

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 253 s
   PASS  equiv        6 of 6 items passed, 281 s
   PASS  gatesim      24 of 24 items passed, 1049 s
   PASS  mutants      2 of 2 items passed, 1188 s
   PASS  faults       1 of 1 items passed, 76 s

After the sign-off, ``make handoff`` built the four hand-off sets in the same
clone (A1's and B1's with 18 files each, the patches and the fix stage's
scripts among them), and their pin tables and SDC read-back passed: all four
pin tables follow the specification's order and equal A0's, and all eight
SDC views read back alone without a warning. The fast timing models were
written in a session of their own: B1's ``out_valid`` clock-to-output starts
at 181 ps there against 318 ps in the slow model. ``scripts/liberty_compare.py``
found 3 of the 7,142 values tables of A1's slow model different from A0's,
by 0.01 ps at most, and none of the fast model's; B1 against B0 the same.

Endpoints of A1 and B1 against A0 and B0
-----------------------------------------

``scripts/endpoint_slack_diff.py`` compared the sign-off command's timing
tables of this run (``timing/func/SS/sta.tsv`` and ``timing/func/FF/sta.tsv``
of each revision) endpoint by endpoint, B1 against B0 and A1 against A0, in
the functional mode. An endpoint counts as tight with under 30 ps of slack
before the fix.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - check
     - B1, all endpoints worse by over 0.5 ps
     - B1, tight ones worse
     - A1, all endpoints worse
     - A1, tight ones worse
   * - setup, SS
     - 589 of 28,446
     - 0 of 192
     - 607 of 28,446
     - 0 of 1
   * - hold, FF
     - 447 of 28,444
     - 12 of 13,560
     - 449 of 28,444
     - 12 of 13,539
   * - outputs, setup SS and hold FF
     - 1 and 0 of 593
     - none tight
     - 554 and 0 of 593
     - none tight

No setup endpoint that was tight in B0 or A0 lost more than 0.5 ps; B1's
largest loss among them is 0.2 ps. The setup losses are on the fix's own
paths: the walk steps of the five engines (up to 67.8 ps on engine 4 in B1,
from +117.7 to +49.9 ps), the read-back into ``ack_rdata[17]`` (97.2 ps, to
+65.5 ps at SS), the enable of CONTROL's clock gate (65.7 ps, to
+182.0 ps) and bit 17 of the locator registers (43.7 ps, to +196.7 ps),
whose load and write-data nets gained the fix's inputs. At hold, the new scan link into
``u_strip_rewrite.pair_data[444]`` lost 17.4 ps (to +5.1 ps); the other
eleven tight endpoints lost 1.0 ps at most in B1 and 1.7 ps in A1, on input
ports and scan inputs. A1's output setup moved by about 1.3 ps at SS on
almost every output, with 77.9 ps left; A1's fix also rerouted two clock
leaf nets (``clknet_leaf_18`` and ``clknet_leaf_52``), which the frozen
clock-tree item allows since their cells, places and sinks are unchanged.
B1 rerouted no clock net.

Not run in this run: the GDS comparison by layer of A1 with A0 and of B1
with B0 (design review, finding 62), which was written afterwards and ran
on this run's GDS files as run masks_01.
