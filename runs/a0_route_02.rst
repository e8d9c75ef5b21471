A0 from the derived-locator netlist to a GDS, with the first trial's faults worked
==================================================================================

This run takes ``slider_decap`` from synthesis to a GDS with the flow's own
stages, ``make synth floorplan place cts route finish gds``, on the netlist of
the derived locator terms (49,342 cells, 13,042 flops, 13,038 of them scan
flops on 16 chains). It works on the five faults that sign-off found in the
first routed trial (run a0_route_01): shorts at the pin edges of three bank
pairs, setup misses at SS, hold misses at the scan inputs, slow edges on the
scan_en tree, and ports without a buffer. Sign-off then ran its slack,
electrical, routing and clock checks on the result.

The whole chain ran through on 8 threads in about 16 minutes. Sign-off's
setup now passes at every corner (+20.8 ps at SS, on the flood pruner's
status register), its port check passes, and no marker is
left against the SRAMs' supply bars. It still fails on three counts: hold in
shift mode (102 ends at SS, worst -61.0 ps, on paths from the fabric domain
into the core domain), 6 pins over the slew limit at SS (worst 0.3365 ns
against 0.32), and 80 routing markers, 68 of them at the south mouth of bank
pair 2's channel.
Sign-off's clock check had not finished when this record was written, 40
minutes after the run started.

Causes and fixes
----------------

Shorts at the buffer SRAMs' pin edges
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An SRAM's signal pins are M4 stubs 24 nm deep at one edge, and its own M4
supply bars start 24 nm further in. The first trial placed the SRAMs on the
site grid alone, so each pin edge fell at a different distance from the M5
tracks. Pairs 2, 6 and 7 had a track 8 nm inside the even bank's edge and
6 nm inside the odd bank's, and only there did the router's vias break M4
spacing to the bars. Every other phase that the trial had routed clean:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - SRAM and orientation
     - clean in the trial (nm)
     - faulty (nm)
   * - buffer SRAM, MY (even bank)
     - 20, 32, 44
     - 8
   * - buffer SRAM, R0 (odd bank)
     - 18, 30, 42
     - 6
   * - table or SID way, MY
     - 4, 16, 40
     -
   * - table or SID way, R0
     - 12, 36
     -

Distances are from the pin edge to the nearest M5 track inside the SRAM.
The floorplan now starts each group of SRAMs on 0.432 um, the common step of
sites (0.054 um) and M5 tracks (0.048 um), counted from the core corner,
which is itself on that step. The SRAMs after the first of a group stand at
their channel or abut as before. A bank pair starts four sites into the step.
The floorplan then prints these phases:

.. code-block:: text

   u_repl_buffer.g_column\[2\].u_even.u_macro   MY   150.552 (pin edge 158.912)   20 nm
   u_repl_buffer.g_column\[2\].u_odd.u_macro    R0   164.322                      42 nm
   u_copy_sequencer.u_rewrite_table.u_macro     MY    82.404 (pin edge  99.124)   40 nm
   u_sid_lookup.g_way\[1\].u_sram.u_macro       R0   129.168                      12 nm

All 16 buffer SRAMs now have pair 3's phases (20 and 42 nm), and the tables
and SID ways 4, 12 or 40 nm. Backs that abut now stand up to one step apart
(0.33 um at most), and the layout check allows that. It passes all 27 checks
on this layout and still fails the deliberate bad case.

Sign-off's routing check finds no marker against a supply net (VDD or VSS)
in this run, against 2,384 markers in the first trial, nearly all of them on
M4 between signal wires and the supply bars of pairs 2, 6 and 7.

Ports without a buffer
~~~~~~~~~~~~~~~~~~~~~~

Placement had buffered only the port nets whose wires needed it. It now
runs ``buffer_ports`` on inputs and outputs right after the chains are
stitched, so the scan ports are connected, and before any repair. The cases
on ``scan_en``, ``scan_mode`` and ``scan_clk`` are lifted for it, since these
ports switch in test. The clock ports, which ``buffer_ports`` leaves out, get a
BUFx6f ahead of their clock muxes. The buffers do not all stay at their pins:
the median lies 6.8 um from its pin, but 357 of 1,109 lie more than 20 um
away and 174 more than 50 um, the worst ``out_data[18]``'s, 168 um away.
Such a buffer drives the long wire itself. The first try showed repair
turning some port buffers into inverters, so they are now ``dont_touch``.
539 input and 593 output buffers went in. On the
final database 9 ports still meet no buffer: 8 unread AHB inputs
(``ahb_hburst``, ``ahb_hprot``, ``ahb_htrans[0]``), and ``in_data[72]``,
which drives an inverter. Sign-off's port check now passes, against 378 ports
in the first trial.

Hold at the scan inputs, and the shift mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the first trial, hold at the scan inputs fell by up to 37 ps between the
clock tree's estimate and sign-off. Part of that is routing, part the shift
mode: there the input budgets count from ``scan_clk``'s mean arrival, and its
leg of the root mux spreads early and late arrival more than ``clk``'s. Two
changes:

* Hold is repaired with both ``scan_en`` and ``scan_mode`` free, at the clock
  tree and again on the global routes, where the wires are close to their
  final length. The flow's own routed estimate now has hold at
  +28.3 ps (SS) and +12.3 ps (FF) with the functional constraints.
* Loading ``shift.sdc`` as a second mode beside ``func.sdc`` in one session
  was tried at the clock tree of the first trial. It reported hold misses of
  383 ps at the AHB write-data registers in shift mode, which sign-off never
  found on that database, so the flow does not use it.

Setup on the global routes
~~~~~~~~~~~~~~~~~~~~~~~~~~

The new netlist registers the locator terms in the configuration registers,
and the header engines' match and cut drop from about 20 to about 12 levels.
Placement met 740.7 ps with 32.5 ps to spare. The clock tree stage meets
+6.0 ps at SS on its estimate, but the global routes read -91.3 ps
(TNS -7,806 ps), on configuration read-back, ``out_data`` and the rewrite
table's address. The routing stage therefore repairs setup on the global
routes as well, on LVT first (+5.9 ps), and by a threshold swap alone if that
leaves a miss. It reached +17.4 ps, and the extracted routes read +16.7 ps.

Slow edges on the scan_en tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Placement's estimate sees the scan_en tree's wires as straight, and the routed
ones reached 0.57 ns at SE pins in the first trial. The routing stage now runs
``repair_design`` on the global routes, with ``scan_en`` free and a fifth of
each limit in hand for the detailed routes. It found 73 slew and 2 load
misses and inserted 34 buffers. Sign-off finds no SE pin over the limit now
(65 in the first trial). Six pins are still over it at SS: four output port
buffers (BUFx2, held by ``dont_touch``), of which ``output8900`` and
``output8766`` stand 163 and 168 um from their pins, and the inputs of two
buffers in the pin band:

.. code-block:: text

   rebuffer10901/A      0.320000    0.336522   -0.016522 (VIOLATED)
   rebuffer10898/A      0.320000    0.334708   -0.014708 (VIOLATED)
   output8900/Y         0.320000    0.333546   -0.013546 (VIOLATED)
   output8766/Y         0.320000    0.329559   -0.009559 (VIOLATED)

Routing capacity and pin-band congestion
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first full try of these fixes (routing stage as in the first trial, plain
timing-driven placement) overflowed 7 gcell edges by one track each on M2, four
of them in the pin band, where the port buffers now stand; M2 had given up 5%
of its tracks. M2 now keeps all of them, and global routing has no overflow.
Detailed routing then stopped after four rounds with 317 violations, most of them in
the middle of the pin and strip bands beside M5 straps (x 140 to 165 um), where
the router found more nets than tracks. Global placement now also swells cells
where routes crowd (``-routability_driven``, in both passes). Placement took
80 s instead of 160 s and still met 740.7 ps with 32.5 ps, and detailed routing
went to 73 violations after seven rounds, 53 of them at the south mouth of
bank pair 2's channel (x 160 to 165 um, y 40 to 50 um):

.. code-block:: text

   Violations left: 17 Short on M6, 8 Lef58EolKeepOut on M4, 8 Lef58EolKeepOut on M6, 5 Short on M2,
   4 Cut Spacing on V4, 4 Cut Spacing on V6, 4 Lef58EolKeepOut on M5, 4 Short on M4.
     15 at ( 161.84 43.51 ) - ( 162.18 43.85 ): more nets than tracks
     13 at ( 164.25 45.09 ) - ( 164.48 45.54 ): more nets than tracks
     12 at ( 164.27 46.27 ) - ( 165.34 47.50 ): more nets than tracks

Results
-------

Slacks in ps. The flow's own figures are those of its stage reports at SS
and FF, with the functional constraints. Sign-off's are the worst over both
modes. The first trial's column is its sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 24 12 12 12 12 14 14

   * - figure
     - clock tree, repaired
     - global routes
     - global routes, repaired
     - routed
     - sign-off, first trial
     - sign-off, this run
   * - setup WNS, SS
     - +6.0
     - -91.3
     - +17.4
     - +16.7
     - -45.7
     - +20.8
   * - setup TNS, SS
     - 0
     - -7,806
     - 0
     - 0
     - -2,466
     - 0
   * - setup WNS, FF
     - +170.1
     - +140.6
     - +178.5
     - +179.0
     - +138.9
     - +200.2
   * - hold WNS, SS
     - +25.7
     - +8.3
     - +25.9
     - +28.3
     - -22.4
     - -61.0
   * - hold TNS, SS
     - 0
     - 0
     - 0
     - 0
     - -38
     - -1,182
   * - hold WNS, FF
     - +15.0
     - -0.5
     - +15.0
     - +12.3
     - -12.8
     - -35.0
   * - hold TNS, FF
     - 0
     - -1
     - 0
     - 0
     - -72
     - -412
   * - router violations
     -
     -
     -
     - 73
     - 2,384
     - 80
   * - shorts
     -
     -
     -
     - 28
     - 229
     - 28
   * - overflow
     -
     - 0
     - 0
     -
     - 0
     -
   * - pins over the slew limit, SS
     -
     -
     -
     - 7
     - 65
     - 6
   * - ports without a buffer
     -
     -
     -
     -
     - 378
     - 0

Sign-off's hold misses in shift mode are all on paths from the fabric domain
into the core domain. In functional mode these crossings have no hold check,
so the flow's repair never sees them, and functional hold passes at SS
(+29.5 ps) and FF (+12.1 ps). In shift mode both domains take ``scan_clk``,
and the fabric tree (205 ps at SS) is 130 ps shorter than the core tree
(336 ps). The port buffer on ``scan_clk`` is a BUFx2 that drives the three
clock muxes with a slew of 0.22 ns, which adds about 80 ps ahead of them:

.. code-block:: text

   Startpoint: u_ahb_slave.req$_DFFE_PP_ (rising edge-triggered flip-flop clocked by scan_clk)
   Endpoint: u_cfg_regs.u_req_sync.meta$_DFF_P_ (rising edge-triggered flip-flop clocked by scan_clk)
        4   33.0634    0.2192    0.0759    0.0807 ^ input8598/Y (BUFx2_ASAP7_75t_L)
                                            -0.0610   slack (VIOLATED)

The other figures of this run:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - first trial
     - this run
   * - cells after routing (without taps and fill)
     -
     - 70,420
   * - hold cells, clock tree and global routes
     - 4,162 and none
     - 8,738 and 2,523
   * - SLVT share after routing
     - 18.1% (placed copy)
     - 0.20%
   * - B0 readiness, instances with a data pin on a path failing at 709.2 ps
     - 3,133 (placed copy)
     - 110 (routed, WNS -13.9 ps)
   * - utilization: floorplan, placed, routed
     - 59.95%, 62.0%, not recorded
     - 59.93%, 62.3%, 65.4%
   * - port buffers
     -
     - 1,132 and 2 clock buffers
   * - signal wire
     - 855,582 um
     - 870,345 um

The B0 figure is the flow's own, from its extraction of the routed wires,
and stays well under the 1,450 that the specification allows (Timing
budgets, Margin for the B0 ECO). The routed utilization counts cells, taps and SRAMs over the core.

Steps on 8 threads: synthesis 33 s, floorplan 3 s, placement 80 s, clock tree
and repair 213 s, routing 526 s (detailed routing 392 s of it, global routing
and its repair about 1.5 minutes), fill and final database 3 s, GDS merge
about 2 minutes. Sign-off's slack, electrical and routing checks took
10.5 to 14.5 minutes.

.. figure:: ../doc/images/a0_route.png
   :width: 100%

   Routed layout of this run (``doc/images/a0_route.png``).

Open points
-----------

Hold in shift mode fails on the crossings from the fabric domain into the
core domain, which the functional constraints exclude from hold and so from
the flow's repair. Two steps come next: a strong clock buffer on ``scan_clk``
in place of ``buffer_ports``' BUFx2, as ``clk`` and ``ahb_hclk`` have, and a
hold repair that reads ``shift.sdc`` in a session of its own, since loading
both modes into one session gave figures that sign-off does not confirm.
Delaying the fabric tree towards the core tree's 336 ps would remove the
cause.

The 80 routing markers stand where the buffer row's pair 2 channel opens onto
the strip band. A soft placement blockage over each channel mouth, or padding
there, is the next thing to try at placement, judged on detailed routing.

The port buffers are held by ``dont_touch`` so that repair keeps them as
buffers, but placement moves a third of them more than 20 um from their
pins, and then they cannot grow to drive the wire. Fixing them at their pins
after legalizing, or a larger buffer, belongs to placement. Four of the six
slew misses are such buffers.

Sign-off's clock check (tree, clock-pin slew, port skew) had not finished
when this record was written, so its verdict is open. The report
``build/signoff_a0_trial/report.json`` is written only at the end of the run.

Not checked here: sign-off's drc, lvs, antenna, power, IR drop, equivalence
of ``final.v`` with the RTL, the scan-shift and reset simulations on this
layout. The layout check passes all 27 checks on this floorplan and placement
and still fails the deliberate bad case. After the run one comment in
``flow/place.tcl`` was corrected (the port buffers do not keep to their pins),
so the stage stamps call for placement and the later stages again; the
commands are those of this run.
