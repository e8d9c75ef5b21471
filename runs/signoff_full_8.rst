Whole sign-off of release 1.4: six revisions at one commit
==========================================================

``make signoff RECORD=--record`` ran at commit 3146abf in a clean clone
whose ``build/`` began empty: the same clone had just run ``.ci/run`` (run
ci_12), which built every level from synthesis to its final layout, and
``make signoff`` found every stage's input hashes unchanged, so no layout
ran again. The six sign-off runs and every project check ran afresh, one
after the other on 8 threads, in 9,597 s (2 h 40 min).

.. code-block:: text

   SIGNOFF PASS slider_decap: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS slider_decap_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS slider_decap_a1: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS slider_decap_b1: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS slider_decap_c0: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS slider_decap_d0: 30 passed; not applicable: antenna, rebuilt, levels, record
   A0 sign-off and checks: passed
   B0 sign-off and checks: passed
   A1 sign-off and checks: passed
   B1 sign-off and checks: passed
   C0 sign-off and checks: passed
   D0 sign-off and checks: passed
   PASS  slvt_share: A0 236 SLVT of 65584 cells, 0.36% (at most 28%), build/a0/final.def
   PASS  slvt_share: C0 4439 SLVT of 60219 cells, 7.37% (at most 28%), build/c0/final.def
   PASS  slvt_share: D0 12488 SLVT of 61793 cells, 20.21% (at most 28%), build/d0/final.def

With ``--record`` each run wrote its figures to ``runs/signoff.csv``. The
rows of A0, B0, A1, B1 and C0 came out the same as release 1.3's to the
last digit. D0's row is that of its layout with the core reset report (run
d0_route_06) and repeats run signoff_d0_02's figures exactly. Each level's
project checks now end with its SLVT share.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 12 12 14 14 10

   * - revision
     - setup SS
     - hold FF
     - drop
     - power
     - cell area
     - core_clk arrival, skew
     - leakage
   * - A0
     - +22.0 ps
     - +8.2 ps
     - 1.258%
     - 180.59 mW
     - 10,099.1 um2
     - 345.7, 51.6 ps
     - 3.32 mW
   * - B0
     - +8.8 ps
     - +8.2 ps
     - 1.303%
     - 186.81 mW
     - 10,099.2 um2
     - 346.0, 52.1 ps
     - 3.32 mW
   * - A1
     - +22.0 ps
     - +5.1 ps
     - 1.258%
     - 180.59 mW
     - 10,099.1 um2
     - 345.7, 51.6 ps
     - 3.32 mW
   * - B1
     - +2.7 ps
     - +5.1 ps
     - 1.303%
     - 186.81 mW
     - 10,099.2 um2
     - 346.0, 52.1 ps
     - 3.32 mW
   * - C0
     - +39.7 ps
     - +0.1 ps
     - 0.584%
     - 94.07 mW
     - 9,601.6 um2
     - 328.0, 26.3 ps
     - 3.34 mW
   * - D0
     - +15.4 ps
     - +5.2 ps
     - 0.769%
     - 101.94 mW
     - 9,836.1 um2
     - 311.5, 103.6 ps
     - 3.46 mW

The mutant scores were 100% and 100% for A0 to B1, 96.7% and 100% for C0
(survivor 12) and 93.3% and 95% for D0 (survivors 9, 11 and control 102;
run signoff_d0_02 on the two new ones). The static drop of D0 on VDD is
below.

.. image:: ../doc/images/d0_route_06_ir_vdd.png
   :width: 600

Not part of this run: the hand-off sets, which CI built in the same clone
(run ci_12).
