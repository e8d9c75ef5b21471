C0's routed timing against sign-off
===================================

On C0 the routing and repair stages read at least 3.6 ps of hold slack at FF
on every endpoint, where sign-off read +0.13 ps on its worst one, the scan
link from ``spare_c23_sdff_0`` into ``u_flood_pruner.stage_mask[189]$_DFF_P_/SI``
(func and shift). D0 must have the two agree within 1 ps before its repair
margins are set. This run times C0's release layout (``build/c0/final.odb``,
the layout of signoff_full_7) as the routing stage does and as sign-off does,
and compares every endpoint with C0's sign-off tables
(``timing/{func,shift}/{SS,FF}/sta.tsv``). The lists are the worst 100 setup
endpoints at SS and the worst 100 hold endpoints at FF by sign-off's slack,
in each mode.

.. code-block:: make

   make timing-correlation-c0      # both styles on C0, then the comparison
   make timing-correlation-check   # the bad case, which must fail

The recipes were run by hand with 4 threads (``CORRELATION_STYLE=flow`` and
``signoff``, then ``scripts/timing_correlation.py``), not through make. A
style takes 15 s in the flow's way and 50 s in sign-off's, 31 s of it
OpenROAD's extraction.

Cause
-----

The router's own extraction is the cause of the hold error. It gives C0
154.7 pF of wire and coupling capacitance against sign-off's 142.9 pF, and
2% less resistance, with either ``-for_timing`` or a full extraction read
back as SPEF. On the worst end the capture clock arrives 3.0 ps earlier than
at sign-off (227.8 against 230.8 ps), spread over the tree's nets, and the
launch path moves by 0.4 ps:

.. code-block:: text

   sign-off SPEF   u_flood_pruner.stage_mask[189]$_DFF_P_/CLK  230.81   slack 0.17
   router's own    u_flood_pruner.stage_mask[189]$_DFF_P_/CLK  227.81   slack 3.60

OpenROAD's extraction of C0's own ``final.def`` or ``4_route.def``, with the
rules, model 0 and cut resistances that sign-off uses, gives a SPEF equal to
sign-off's but for its date line. So the correction has OpenROAD extract the
routed DEF and the router's timer read the SPEF.

The second cause is in the router's timer and touches setup only. It counts
the inputs of a gate that one net drives as switching together, which adds
up to 6.3 ps on an AO33 and put ``g_engine[3].u_header_engine.key_argument[6]``
at 53.35 ps against sign-off's 59.87. The hooks file turns that off for a
stage that times as sign-off (``signoff_timing_commands`` in
``tools/flow_hooks.tcl``). With both corrections the router's timer matches
an OpenROAD session of our own on that path to 0.01 ps.

Contrary to what was assumed, the routed databases do carry cut resistances.
``setRC.tcl`` writes the platform's via values into the technology from
placement on, so V1 to V8 hold sign-off's values and only V9, which no signal
uses, is 0 against 6.3 ohm. Without any cut resistance hold would read up to
7.5 ps off.

What is left is on port paths. The router's timer takes the required time of
an output with a reference pin at another register's early arrival, where
sign-off takes the reference pin's late arrival, so the outputs read up to
53 ps worse than at sign-off, in setup and hold (in shift mode, at 5.4 ns of
slack, they are 12 of the worst 100 setup ends). The SDC helper picks the
reference pin in one way in the router and in another in OpenROAD, so inputs
read up to 1.8 ps better at FF in func mode. No port is among C0's worst 100
hold ends (the first ranks 334th, at 13.6 ps). Loading the parasitics before
the shift mode's scenes are defined leaves those scenes without wires (shift
hold up to 40 ps off), so the script refuses that order.

Factors
-------

Each row changes one setting of the flow's way, or of sign-off's way for the
rows marked so, and gives the largest and mean difference from sign-off over
the 100 endpoints, in ps, with the count over 1 ps. Hold is the same in both
modes unless the row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - setting
     - func setup at SS
     - shift setup at SS
     - hold at FF
   * - flow's way (routing stage now)
     - 13.98 / 6.61 (94)
     - 59.53 / 9.48 (100)
     - 3.47 / 1.17 (49)
   * - full extraction through SPEF, not ``-for_timing``
     - same
     - same
     - same
   * - sign-off's cuts (V9 6.3 ohm)
     - same
     - same
     - same
   * - no cut resistance at all
     - 10.54 / 3.50 (87)
     - 53.18 / 6.66 (97)
     - 7.49 / 1.31 (55)
   * - one corner a session
     - same
     - 55.26 / 13.47 (100)
     - same
   * - one mode a session
     - same
     - same
     - same
   * - clocks propagated again after the SDC
     - same
     - same
     - same
   * - on-chip variation set
     - same
     - same
     - same
   * - derates
     - same lines in both (``write_sdc``)
     -
     -
   * - sign-off's SEQ Liberty copies
     - same
     - same
     - same
   * - 4_route.odb or 5_repair.odb for final.odb
     - same
     - same
     - same
   * - joint inputs off
     - 13.73 / 6.31 (94)
     - 55.36 / 5.73 (66)
     - same
   * - OpenROAD's extraction, read as SPEF
     - 6.52 / 0.55 (7)
     - 59.27 / 4.74 (100)
     - 0.17 / 0.03 (0)
   * - sign-off's way
     - 0.93 / 0.19 (0)
     - 53.41 / 4.19 (12)
     - 0.17 / 0.03 (0)
   * - sign-off's way, router's extraction
     - 13.73 / 6.31 (94)
     - 52.60 / 7.63 (84)
     - 3.47 / 1.17 (49)
   * - sign-off's way, no cut resistance
     - 12.18 / 4.38 (100)
     - 45.24 / 5.42 (100)
     - 4.66 / 1.24 (48)
   * - sign-off's way, joint inputs on
     - 6.52 / 0.55 (7)
     - 56.11 / 7.25 (100)
     - same
   * - sign-off's way, parasitics after the SDC
     - same
     - 51.10 / 4.32 (12)
     - same
   * - sign-off's way, both corners in a session
     - same
     - 52.47 / 4.93 (13)
     - same
   * - sign-off's way, parasitics before both modes' SDC
     - same
     - 132.31 / 45.10 (100)
     - shift 39.61 / 10.31 (93)
   * - sign-off's way, propagation or on-chip variation left out
     - same
     - same
     - same

Sign-off's SEQ copies drop the ``when`` of the clock gates' clock arc. The
router's timer reads both copies alike; an OpenROAD session with the
platform's copies times only 5,650 of the 29,141 shift setup endpoints.

Fix
---

A revision that sets ``signoff_like_timing`` (D0's settings file is to turn
it on) has the routing stage, after detailed routing, and the repair stage,
at its start and after its repairs, extract the routed DEF with OpenROAD into
``4_route.spef`` or ``5_repair.spef``, run the hooks' timer commands and read
the SPEF at both corners and in both modes (``flow/signoff_timing.tcl``).
Each stage then times every corner and mode in a session of its own on the
same SPEF and adds the worst slacks to its summary
(``signoff_setup_func_ss_ps`` and the like). The finishing stage does not
time. A0 to C0 set nothing, and their stages run the same commands as before.

Both stages were run with the setting on C0's own inputs, in
``build/correlation`` with 4 threads. The routing stage gave a ``4_route.def``
equal to C0's, and the repair stage changed no cell. Their summaries read:

.. code-block:: text

   routed   fast       setup WNS   180.8 TNS       0.0   hold WNS     0.2 TNS       0.0
   routed   slow       setup WNS    39.7 TNS       0.0   hold WNS    17.9 TNS       0.0
   signoff_setup_func_ss_ps 39.7
   signoff_hold_func_ff_ps 0.2

.. list-table:: C0 against sign-off, largest / mean difference in ps (count over 1 ps)
   :header-rows: 1
   :widths: 31 23 23 23

   * - timing
     - func setup at SS
     - shift setup at SS
     - hold at FF
   * - routing stage now
     - 13.98 / 6.61 (94)
     - 59.53 / 9.48 (100)
     - 3.47 / 1.17 (49)
   * - corrected, stage's own session
     - 0.93 / 0.19 (0)
     - 55.00 / 5.94 (100)
     - 0.17 / 0.03 (0)
   * - corrected, a session a corner
     - 0.93 / 0.19 (0)
     - 53.41 / 4.19 (12)
     - 0.17 / 0.03 (0)

The worst hold now reads +0.17 ps against sign-off's +0.13, and the worst
setup +39.69 against +39.71. The 12 shift setup ends over 1 ps are the
outputs ``scan_out[15]`` (53.4 ps) and eleven ``out_data`` bits (30.8 to
31.0 ps), all read worse than at sign-off.

Not done
--------

A0, B0, A1 and B1 were not rebuilt. Their route and repair stamps change
with the scripts, and their commands are the same with the setting off. With
it off, the routing and repair stages rerun on C0's inputs gave DEFs equal to
C0's. No make target and no CI run was made, and D0's settings file was not
changed. The port path differences above stay, and they are not covered by
the 1 ps hold on shift setup.
