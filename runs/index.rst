Runs
====

One row for each run that decided something. Timing is at the slow corner
(SS) against A0's 740.7 ps unless the row says otherwise. The records beside
this table give the causes, fixes and report lines.

.. list-table::
   :header-rows: 1
   :widths: 14 14 10 10 12 8 8 10 14

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - area
   * - synth_01
     - synthesis
     - +2.5 (estimate)
     - 0 (estimate)
     - not timed
     - n/a
     - n/a
     - 45,791
     - 6,790 um2 cells, 14,035 um2 SRAMs
   * - a0_place_01
     - placement
     - +31.3
     - 0
     - +8.3 (not repaired)
     - n/a
     - n/a
     - 54,496
     - core 272.16 x 136.08 um, 61.7% placed
   * - a0_route_01 (first placement)
     - GDS
     - -77.6 (routed)
     - -4,632
     - -9.8 / -5.9 (SS / FF)
     - 0
     - 2,372
     - 62,000 about
     - core 267.84 x 133.92 um
   * - bench_01
     - RTL sign-off function checks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - lines 100%, branches 99.8%, mutants 29/30 and 19/20
   * - a0_route_02
     - GDS
     - +16.7 routed (flow); +20.8 sign-off
     - 0
     - +28.3 / +12.3 func (SS / FF); shift -61.0 at sign-off
     - 0
     - 80
     - 70,420
     - core 276.48 x 138.24 um, 65.4% routed
   * - signoff_full_1
     - whole sign-off of a0_route_02
     - +20.8
     - 0
     - shift -61.0 (102 ends)
     - n/a
     - 80 markers, 25 LVS shorts
     - 70,420
     - see its record
   * - a0_route_03
     - GDS
     - +26.8 routed (flow); +31.0 sign-off
     - 0
     - +13.3 / +11.2 func, +13.3 / +8.9 shift (SS / FF, flow); +11.8 sign-off
     - 0
     - 0
     - 73,289
     - core 276.48 x 138.24 um, 66.0% placed
   * - signoff_full_2
     - whole sign-off of a0_route_03: SIGNOFF PASS
     - +31.0
     - 0
     - +11.8 (FF, both modes)
     - n/a
     - 0 markers, 0 LVS shorts, 0 DRC
     - 73,289
     - see its record; figures in ``runs/signoff.csv``
   * - b0_eco_01
     - B0 ECO and its whole sign-off: SIGNOFF PASS
     - +12.1 at 709.2 ps (sign-off); +8.0 (flow)
     - 0
     - +11.7 (FF, both modes)
     - 2 edges in the incremental route, one track each
     - 0
     - 73,289 (95 swapped)
     - see its record; figures in ``runs/signoff.csv``
   * - bench_02
     - RTL sign-off function checks, with a latency check added
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - lines 100%, branches 99.8%, mutants 29/30 and 20/20
   * - bench_03
     - RTL sign-off function checks, with an input check in the register file model
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - lines 100%, branches 99.8%, mutants 30/30 and 20/20
   * - a0_route_04 (tree trial)
     - GDS; not taken
     - -3.1 routed (flow)
     - -3.1
     - +9.9 FF (flow)
     - 0
     - 0
     - 65,336
     - B0 readiness -33.7 ps, 1,715 instances; see a0_route_05
   * - a0_route_05
     - GDS
     - +20.4 routed (flow); +28.1 sign-off
     - 0
     - +8.4 FF, both modes (flow); +8.0 sign-off
     - 0
     - 0
     - 64,846 (4,943 hold cells)
     - core 276.48 x 138.24 um, 64.1% routed
   * - a0_route_06, a0_route_07 (hold split trials)
     - global routing; stopped
     - -95.6 (06), +9.4 (07) after repair
     - n/a
     - +10.8, +11.9 FF after repair
     - n/a
     - n/a
     - about 5,800 hold cells in 07
     - see a0_route_05
   * - signoff_full_3 (first try, commit fc463e9)
     - whole sign-off of a0_route_05: SIGNOFF FAIL on the record check alone
     - +28.1
     - 0
     - +8.0 (FF, both modes)
     - n/a
     - 0
     - 64,846
     - cell area 10,026 um2 against 10,743 recorded; stopped in B0
   * - signoff_full_3
     - ``make signoff RECORD=--record`` from a clean checkout at 2da2b2e: SIGNOFF PASS for A0 and B0
     - +28.1 (A0), +11.5 at 709.2 ps (B0)
     - 0
     - +8.0 (FF, both modes, both revisions)
     - n/a
     - 0 markers, 0 LVS shorts, 0 DRC
     - 64,846
     - see its record; figures in ``runs/signoff.csv``
   * - b0_eco_02
     - B0 ECO on a0_route_05, signed off in signoff_full_3
     - +11.5 at 709.2 ps (sign-off); +9.5 (flow)
     - 0
     - +8.0 (FF, both modes)
     - 7 edges in the incremental route, one track each
     - 0
     - 64,846 (91 swapped, 10 resized)
     - see its record
   * - ci_01
     - ``.ci/run`` on a clean clone at 5e159b5, checks beside the flow
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 26 passed, 0 failed in 1,527 s (46 to 57 minutes before)
   * - a0_route_08
     - GDS, with 35 spare-cell clusters and decap to the derived need
     - +17.9 (flow)
     - 0
     - +6.5 (FF, flow)
     - 0
     - 0
     - 65,584 (700 spares and ties, 5,097 hold cells)
     - 33,941 decap cells, 6,373 um2, 101.0 pF against a need of 98.7 pF
   * - b0_eco_03
     - B0 ECO on a0_route_08
     - +10.1 at 709.2 ps (flow)
     - 0
     - +6.5 (FF, flow)
     - 0 edges in the incremental route
     - 0
     - 65,585 (67 swapped, 5 resized, 1 moved, 1 added)
     - spares and decap as in A0
   * - signoff_full_4
     - ``make signoff RECORD=--record`` from a clean checkout at 43c935f: SIGNOFF PASS for A0 and B0 (release 1.1)
     - +22.0 (A0), +8.8 at 709.2 ps (B0)
     - 0
     - +8.2 (FF, both modes, both revisions)
     - n/a
     - 0 markers, 0 LVS shorts, 0 DRC
     - 65,584
     - see its record; figures in ``runs/signoff.csv``
   * - ci_02
     - ``.ci/run`` on a clean clone at 5c51e13, with the spare and decap checks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 29 passed, 0 failed in 1,529 s
   * - ci_03
     - ``.ci/run`` on a clean clone at 86e548f, on a replaced machine
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 29 passed, 0 failed in 1,378 s
   * - ci_04
     - ``.ci/run`` on a clean clone at 2ec3d8c, with the likely-fix item
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 29 passed, 0 failed in 1,675 s
   * - bench_04
     - patched bench of the routing-header fix: 12 runs on the patched RTL, the new routing run on release 1.1's RTL, the planted fault
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 12 of 12 pass on the patch; walk, registers and routing fail on release 1.1; fault caught
   * - a1_fix_01
     - routing-header fix in metal on A0's routed database (A1), 19 spares
     - +17.8 (stage's timing; walk step +24.8 worst)
     - 0
     - +4.9 (FF)
     - n/a
     - 0 markers
     - 65,584 (none added, moved or resized)
     - M2 to M7 and V1 to V6 changed, V7 to M9 held
   * - b1_fix_01
     - routing-header fix in metal on B0's routed database (B1), 19 spares
     - -6.0 at 709.2 ps (stage's timing; +2.7 in sign-off)
     - -6.0
     - +4.9 (FF)
     - n/a
     - 0 markers
     - 65,585 (none added, moved or resized)
     - M2 to M7 and V1 to V6 changed, V7 to M9 held
   * - b1_hold_01
     - trial: the fix on B0 with the untouched nets held as fixed wiring
     - -9.4 (M2 to M7), -22.2 (M2 to M4), stage's timing
     - n/a
     - +4.7 (FF)
     - n/a
     - 0 markers
     - 65,585
     - M5 to M7 changed on the fix's own nets only
   * - signoff_full_5
     - ``make signoff RECORD=--record`` from a clean checkout at a2e2b7f: SIGNOFF PASS for A0, B0, A1 and B1 (release 1.2)
     - +22.0 (A0, A1), +8.8 (B0), +2.7 (B1)
     - 0
     - +8.2 (A0, B0), +5.1 (A1, B1), FF
     - n/a
     - 0 markers, 0 LVS shorts, 0 DRC
     - 65,584 (A0, A1), 65,585 (B0, B1)
     - see its record; figures in ``runs/signoff.csv``
   * - ci_05
     - ``.ci/run`` on a clean clone at 8aad736, with A1 and B1, on a replaced machine
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 44 passed, 0 failed in 685 s
   * - signoff_full_6
     - ``make signoff RECORD=--record`` from an empty build at 0912270 on a replaced machine: SIGNOFF PASS for A0, B0, A1 and B1, figures as signoff_full_5
     - +22.0 (A0, A1), +8.8 (B0), +2.7 (B1)
     - 0
     - +8.2 (A0, B0), +5.1 (A1, B1), FF
     - n/a
     - 0 markers, 0 LVS shorts, 0 DRC
     - 65,584 (A0, A1), 65,585 (B0, B1)
     - ``runs/signoff.csv`` unchanged by its ``--record``
   * - a1_hold_01
     - trial: the fix on A0 with the untouched nets held, fix on M2 to M4 and on M2 to M7
     - -7.7 (M2 to M4), +12.6 (M2 to M7), stage's timing
     - n/a
     - +4.9 (FF)
     - n/a
     - 0 markers
     - 65,584
     - M5 to M7 still change on the fix's own nets (13, 10, 6 at M2 to M4); not used
   * - ci_06
     - ``.ci/run`` on a clean clone at 25b1dfc, with the GDS of A1 and B1 and the four hand-off sets
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 47 passed, 0 failed in 736 s
   * - masks_01
     - GDS of A1 and B1 against A0's and B0's, layer by layer (``make masks-a1 masks-b1``)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - M2 to M7 and V1 to V6 changed in both; M1, V7 to M9 and base layers the same; the bad case B0 against A0 fails
   * - ci_07
     - ``.ci/run`` on a clean clone at e1233fc, with the mask comparison (run twice, see ci_08)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 49 passed, 0 failed in 968 s
   * - ci_08
     - ``.ci/run`` on a clean clone at 8704d38, with the mask comparison and the four hand-off sets
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 49 passed, 0 failed in 839 s
   * - power_b1_01
     - B1's power by class and phase: sign-off table, RTL duty run, gate-level windows
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 186.8 mW, 121.4 mW in the 32 buffer clock pins; traffic phases 203.3 mW; configuration 53% of the run
   * - c0_route_01
     - C0's first layout at 709.2 ps, signed off (signoff_c0_try1)
     - +36.3 (sign-off)
     - 0
     - +8.8 (sign-off, FF)
     - 0
     - 0
     - 61,689
     - 9,682 um2 cells; 94.0 mW; mutants and record failed
   * - c0_route_02
     - C0's release layout: port groups, hold repair of missed ends, spares on chains, full spare mix
     - +35.7 (flow)
     - 0
     - +3.6 (flow, FF)
     - 0
     - 0
     - 60,219
     - 1,767 hold cells; 11 of 11 likely fixes; insertion 336 ps at SS
   * - c0_decap_01
     - C0's decap need with the review's corrections against what is placed (``scripts/decap_need.py``)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - measured drops: need fits the free rows; 3% limit, gate wake-up and the SRAMs' charge do not
   * - power_c0_01
     - C0's power by class and phase against B1's (``make power-c0``)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 94.07 mW (B1 186.81); traffic phases 145.9 mW (203.3); configuration 51.1 mW (173.0)
   * - signoff_full_7
     - ``make signoff RECORD=--record`` of all five revisions at f56bf73, stage outputs reused
     - +39.7 (C0)
     - 0
     - +0.1 (C0, FF)
     - 0
     - 0
     - 60,219 (C0)
     - SIGNOFF PASS for A0, B0, A1, B1 and C0, every project check passed; A0 to B1 figures unchanged
   * - ci_09
     - ``.ci/run`` on a clean clone at e1f186c, with C0 through routing, proofs, checks and hand-off
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 72 passed, 0 failed in 1,516 s
   * - c0_correlation_01
     - C0's release layout timed as the routing stage does and as sign-off does, against sign-off's tables (``make timing-correlation-c0``)
     - +39.7 (sign-off's way)
     - 0
     - +0.2 (sign-off's way, FF)
     - n/a
     - n/a
     - 60,219
     - hold 3.47 ps off sign-off at worst, 0.17 with OpenROAD's extraction; func setup 13.98, then 0.93 with joint inputs off
   * - d0_measure_01
     - C0 at D0's 625.0 ps: synthesized and placed at 625 ps, and C0's routed layout with its sign-off parasitics (``make measure-c0-at-d0``)
     - -73.8 placed, -42.0 routed (625.0 ps)
     - -7,701 placed
     - not timed
     - n/a
     - n/a
     - 58,055 placed
     - both sides of the rewrite table short at once (-53.1 in, -73.8 out); first copy 11, 11 and 13 cycles
   * - d0_route_01
     - D0's first layout at 625.0 ps, C0's settings (8 threads), and its sign-off signoff_d0_try1
     - +15.1 (sign-off)
     - 0
     - +4.2 (sign-off, FF)
     - 0
     - 0
     - 62,349
     - every sign-off check passed but the record; 101.07 mW; 9,910.1 um2; clock 355.6 ps at SS
   * - d0_route_02 to d0_route_04
     - AO22 core root mux, 4 threads, D0's decap; flood tables 30 ps late; timing as sign-off reads it
     - -3.5, +13.9, +19.6 (as sign-off)
     - 0
     - +0.1, -5.1, -5.2 (as sign-off)
     - 0
     - 0
     - 62,447 to 62,569
     - clock 318.6 ps at SS; SID-to-flood chain from -3.5 to +13.9 ps
   * - d0_route_05
     - D0's release layout: hold mended on the extracted wires (``make d0``)
     - +19.7 (as sign-off)
     - 0
     - +4.2 (as sign-off, FF)
     - 0
     - 0
     - 62,447 and 68 hold cells
     - 16.6% SLVT
   * - bench_05
     - D0's own bench on C0's and D0's RTL, 30 planted faults and bad stimuli, C0's mutant 12 (``make d0-bench-c0 d0-bench d0-bench-faults d0-bench-mutant12``)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - first copy 13, 13 and 15 cycles on D0 (11, 11, 13 on C0); 17 with two skipped circuits, a miss
   * - signoff_d0_01
     - ``make signoff-d0 RECORD=--record`` at 80f62cd on the release layout d0_route_05
     - +20.0 (625.0 ps)
     - 0
     - +4.1 (FF, shift)
     - 0
     - 0
     - 62,515
     - SIGNOFF PASS for slider_decap_d0 and its project checks; 101.27 mW; 9,906.7 um2; 0.81% drop
   * - power_d0_01
     - D0's power by class and phase against C0's (``make power-d0``)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 101.27 mW (C0 94.07); traffic phases 163.9 mW (145.9); configuration 53.1 mW (51.1)
   * - d0_current_01
     - D0's supply current by cycle at the start of traffic against its decap (``make current-step-d0``)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 20.6 to about 190 mA by cycle 14; 133 mA in one cycle; decap holds 1 to 3% of the step over 4 to 8 cycles
   * - d0_correlation_01
     - D0's release layout timed as sign-off does, against its sign-off tables (``make timing-correlation-d0``)
     - +19.7 (flow), +20.0 (sign-off)
     - 0
     - +4.1 (both)
     - n/a
     - n/a
     - 62,515
     - register ends within 0.34 ps (setup) and 0.16 ps (hold); port paths up to 22.9 ps, listed
   * - d0_compare_01
     - D0 beside C0 at their own periods: worst paths, endpoint histogram by unit, cells by class
     - +20.0 (D0), +39.7 (C0)
     - 0
     - +4.1 (D0), +0.1 (C0)
     - n/a
     - n/a
     - n/a
     - D0's tightest register path is the SID-to-flood chain; 1,213 clock cells against C0's 984
   * - ci_10
     - ``.ci/run`` on a clean clone at ff21d9b, with D0 through routing, proofs, checks and hand-off beside the other five
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 93 passed, 0 failed in 1,490 s; every final DEF byte-identical to the work tree's
   * - ci_11
     - ``.ci/run`` on a clean clone at b01f4b7, after the D0 bench's listed-miss rule (recorded in ci_10)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 93 passed, 0 failed in 1,421 s; every final DEF byte-identical
   * - d0_reset_01
     - D0's bench with cut writes, register cuts, fabric resets across the core reset report and power-up orders (``make d0-bench d0-bench-faults d0-bench-c0``)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 of 128 cut table writes erased on D0 at 625 ps and 1.0 ns; 30 with the mend reversed, 21 on C0
   * - d0_route_06
     - D0's layout with the core reset report, spare clusters counting the SRAMs' outlines (``make gds-d0``)
     - +15.5 (as sign-off)
     - 0
     - +5.1 (as sign-off, FF)
     - 0
     - 0
     - 61,792 and 1 hold cell
     - 20.21% SLVT
   * - signoff_d0_02
     - D0's sign-off of the layout of run d0_route_06 and its project checks, at 96f3bf6 (``signoff run``, then D0's checks)
     - +15.4 (sign-off, SS)
     - 0
     - +5.2 (sign-off, FF)
     - 0
     - 0
     - 9,836.1 um2 cells
     - all checks passed but the record check (figures of the layout before the mend); 101.94 mW
   * - d0_correlation_02
     - D0's routed timing against sign-off on the layout of run d0_route_06 (``make timing-correlation-d0``)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - one SRAM address end 1.06 ps and three shift-mode port paths up to 1.22 ps apart, listed
   * - ci_12
     - ``.ci/run`` on a clean clone at 3146abf, with the SLVT cap and every level's early run
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 104 passed, 0 failed in 1,725 s; every final DEF byte-identical
   * - signoff_full_8
     - ``make signoff RECORD=--record`` of all six levels at 3146abf in the clean clone of run ci_12, release 1.4
     - +15.4 (D0) to +39.7 (C0)
     - 0
     - +0.1 (C0) to +8.2 (A0, B0)
     - 0
     - 0
     - n/a
     - SIGNOFF PASS for all six and every project check passed, in 9,597 s; A0 to C0 rows unchanged
   * - ci_13
     - ``.ci/run`` on a clean clone at 195fb51 (integration notes corrected), order of run ci_12
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 104 passed, 0 failed in 2,128 s, every check 20 to 30% slower than in run ci_12; over the 30-minute aim
   * - ci_14
     - ``.ci/run`` at 1a8a7af, D0's function checks beside C0's routing
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 104 passed, 0 failed in 2,020 s; the early runs waited for D0's function checks
   * - ci_15
     - ``.ci/run`` at 56cbebe, the wait after C0's layout for D0's layout alone
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 104 passed, 0 failed in 1,853 s on the machine of run ci_13; every final DEF byte-identical
   * - ci_16
     - ``.ci/run`` at 237d2ec (design review and README wording), order of run ci_15
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 104 passed, 0 failed in 2,039 s, D0's layout 14% slower than in run ci_15; every final DEF byte-identical
