a1_fix_01: routing-header fix in metal on A0
=============================================

``make a1`` ran the fix stage on A0's routed database of release 1.1 at
commit bffd359 (4 threads, 44 s, of which 3 s detailed routing). The stage
found the walk-step roots of the five engines, the control word's load, write
value bit 17, the read data register's load condition and the address
decodes by query, checked each by simulating its cone from the cells' Liberty
functions, timed the walk step, and then wired 19 spares. No cell was added,
removed, moved, resized or swapped. The router left 0 violations, and the
wiring check found the 7 ring loops on clock leaves that A0 already has.

Earlier tries of the same stage in this session, not kept, decided the
design: an AO22x1 select cost 70 ps where an OAI21x1 with an INVx4 behind it
costs about 50, the flop beside the configuration registers put a 170 um
wire into every engine's one-cycle loop (-115 ps), a flop holding the
inverse of the bit could not be paired by the equivalence checker, and one
read select had its fourth input left on tie-low (caught by the proof). Those
tries also showed that the incremental router reroutes neighbours up to M7
even when the fix's own nets keep to M2 to M4.

Spares used
-----------

.. list-table::
   :header-rows: 1
   :widths: 26 20 8 26 20

   * - spare
     - cell
     - cluster
     - drives
     - um to nearest load
   * - spare_c22_sdff_0
     - SDFHx1
     - c22
     - ``RH_STRICT`` (QN, inverted)
     - 1.2
   * - spare_c22_nand2_0, spare_c22_oai21_0
     - NAND2x1, OAI21x1
     - c22
     - the flop's hold select
     - 1.0, 1.6
   * - spare_c22_inv2_1, spare_c22_inv2_0
     - INVx2
     - c22
     - the bit to the engines, and to the read select
     - 36.1, 170.9
   * - spare_c10_nand2_0, _1, spare_c10_nor2_0, spare_c10_ao22_0
     - NAND2x1, NOR2x1, AO22x1
     - c10
     - read back into ``ack_rdata[17]``
     - 0.3, 0.5, 1.3, 23.8
   * - spare_c30_oai21_0, spare_c30_inv4_0
     - OAI21x1, INVx4
     - c30
     - engine 0 select
     - 1.3, 29.3
   * - spare_c23_oai21_0, spare_c23_inv4_0
     - OAI21x1, INVx4
     - c23
     - engine 1 select
     - 1.3, 27.3
   * - spare_c30_aoi22_0, spare_c30_inv2_0
     - AOI22x1, INVx2
     - c30
     - engine 2 select
     - 1.6, 22.6
   * - spare_c30_oai22_0, spare_c30_inv2_1
     - OAI22x1, INVx2
     - c30
     - engine 3 select
     - 2.5, 17.8
   * - spare_c31_oai21_0, spare_c31_inv4_0
     - OAI21x1, INVx4
     - c31
     - engine 4 select
     - 1.3, 46.9

The flop joined core chain 10 between ``u_strip_rewrite.pair_data[433]`` and
``pair_data[444]`` (0 um of detour), which grew from 863 to 864 flops with
scan_out no longer inverted. Its clock pin stayed on the leaf that A0 gave it.

Timing
------

Worst setup slack at SS and hold slack at FF through each engine's code 6
root (type) and code 7 root (Segments Left), in ps, from the stage's own
extraction:

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - root
     - SS before
     - SS after
     - FF before
     - FF after
     - change SS
     - change FF
   * - engine 0 type, zero
     - 103.8, 116.6
     - 68.6, 82.4
     - 91.3, 86.9
     - 100.4, 92.0
     - -35.2
     - +5.1
   * - engine 1 type, zero
     - 78.6, 71.6
     - 24.8, 24.8
     - 75.5, 91.7
     - 81.1, 93.4
     - -46.8
     - +5.6
   * - engine 2 type, zero
     - 113.0, 126.3
     - 40.5, 40.5
     - 83.3, 80.5
     - 91.0, 84.7
     - -72.5
     - +4.2
   * - engine 3 type, zero
     - 132.4, 178.1
     - 84.0, 122.7
     - 78.1, 65.1
     - 83.6, 69.2
     - -48.4
     - +4.1
   * - engine 4 type, zero
     - 113.1, 101.0
     - 36.7, 36.7
     - 92.1, 93.0
     - 100.6, 99.2
     - -64.3
     - +7.1
   * - read data (acknowledge load, request write)
     - 155.9, 183.2
     - 77.5, 44.4
     - 96.6, 41.5
     - 99.5, 50.6
     -
     -

The whole design after the fix: setup WNS +17.8 ps at SS and +176.8 at FF,
hold WNS +15.7 at SS and +4.9 at FF in the functional mode, hold +15.7 and
+4.9 in shift. The address decode through which the read select is gated
was taken from the copy driven nearest the read gates (``_037169_``, 238.5
ps after); the before figure of 215.5 ps in the report is that of another
copy.

Masks
-----

The stage's comparison of the routed DEF with A0's gives the nets whose
wires or vias differ on each layer: M2 58, M3 56, M4 51, M5 46, M6 45, M7 32,
V1 50, V2 52, V3 45, V4 36, V5 41, V6 32. Of the 43 nets of the fix, 19 are
new, 12 were routed again and 13 kept their wires and gained a pin. Nothing
on V7, M8, V8 or M9 changed. M5 to M7 were not held, as the specification
(section Revisions A1 and B1) says.

Checks
------

The proof against the patched RTL (with the spare flop named after its RTL
register for the pairing), the scan shift, reset and spare checks and the
sign-off of this layout ran in the release 1.2 sign-off run, whose record
gives them (run signoff_full_5): all passed, and sign-off timed A1 at
+22.0 ps of setup at SS and +5.1 ps of hold at FF, the latter on the new scan
link from the flop to chain 10's next flop.
