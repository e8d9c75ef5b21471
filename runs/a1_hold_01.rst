a1_hold_01: holding the untouched nets during A1's fix (trial)
==============================================================

Run b1_hold_01 held every untouched signal net as fixed wiring while B1's
fix was routed. This trial does the same on A0's routed database, to see
whether A1, which has more walk-step margin than B1, could keep M5 to M7
unchanged. Both runs are the fix stage of commit 0912270 at 8 threads, on
A0's final database from run signoff_full_6, with ``FIX_HOLD_NETS=1``; one
with ``FIX_LAYERS=M2-M4`` and one with the default M2 to M7. The same two
runs at 4 threads gave the same figures. The release column is A1 as
signed off. Slack is the stage's own timing (setup at SS, hold at FF, in
ps), which read A1's worst setup 4 ps lower than sign-off did.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - A1
     - release (no hold, M2 to M7)
     - hold, M2 to M4
     - hold, M2 to M7
   * - nets changed on M2, M3, M4
     - 58, 56, 51
     - 44, 41, 32
     - 44, 41, 32
   * - nets changed on M5, M6, M7
     - 46, 45, 32
     - 13, 10, 6
     - 22, 17, 12
   * - walk step, engines 0 to 4
     - +68.6, +24.8, +40.5, +84.0, +36.7
     - +59.4, +8.8, +41.3, +81.4, +10.9
     - +62.0, +21.3, +36.7, +83.2, +30.0
   * - CONTROL read-back into ``ack_rdata[17]``
     - +44.4
     - -7.7
     - +12.6
   * - setup WNS, func, SS
     - +17.8
     - -7.7
     - +12.6
   * - hold WNS, func and shift, FF
     - +4.9
     - +4.9
     - +5.0
   * - router violations, wiring faults
     - 0, 7 loops
     - 0, 7 loops
     - 0, 7 loops
   * - stage time (s)
     - 44
     - 56
     - 45

With the fix's nets kept to M2 to M4, 13, 10 and 6 nets still change on
M5, M6 and M7, and every one of them is a net of the fix: the five old walk
roots, whose driver moved to the select, lose their wires and are routed
anew, and the router also rips up and reroutes nets that only gained a pin
(three engines' zero nets, the CONTROL read and page nets ``_012391_``,
``_020256_`` and ``_037169_``, and the write and acknowledge nets
``net18000`` and ``net5438``), although the stage leaves their wires in
place. Where these nets had shapes on M5 to M7,
those shapes go. So M5 to M7 change in every variant tried, and masks V4 to
M7 would stay only if those nets kept their old wires and gained branches,
which this router does not do. The M2 to M4 variant also misses the
read-back path into ``ack_rdata[17]`` by 7.7 ps, whose route from cluster
c10 to the configuration registers got longer without M5 and M6.

Neither variant was taken: in neither does the set of changed masks
shrink, and the hold costs A1's tightest walk steps (engines 1 and 4) 3.5
and 6.7 ps on M2 to M7, and 16.0 and 25.8 ps on M2 to M4. A1 stays as
released (run a1_fix_01).
