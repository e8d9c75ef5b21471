Slider-DECAP design review
==========================

The plan of the block was reviewed before any design work, against the
requirements alone. The review worked concrete cases through the plan step by
step, recomputed its area, timing and power budgets, and kept only the faults
it could show with a failing case. Each fault was fixed in the plan, and each
fix has a test or a run that covers it. The fixes now stand in the
Slider-DECAP specification and the Slider-DECAP interface.

Severity is serious where the fault would lose or corrupt traffic or
configuration, hang the block, or make a target unreachable, and moderate
where it would cost margin or a wait state, or rests on a wrong estimate.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 30 23

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A tagged 64-byte frame floods to circuit 3 (push) and circuit 9. The
       push is learnt only after copy 3 has spent one beat's credit and read
       its beat pair, so copy 3 drops its last 4 bytes or runs into copy 9.
       With a one-segment SRH and a push, the second output beat reads the
       wrong pair.
     - serious
     - The rewrite entry is read the cycle before the copy's first buffer
       read, so length, credits, lane shift and pair addresses all follow from
       offset, inner length and VLAN operation. Find and clear runs one copy
       ahead. The first beat leaves in cycle 12.
     - Testbench runs of push, pop and translate on one-beat and multi-beat
       copies in a flood, with the inner frame at bytes 40 and 64, checked by
       the scoreboard and a credit-overrun assertion.
   * - 2
     - A lone End.DX2 packet with a one-segment SRH (60-byte inner frame at
       byte 64, beats 0 and 1) reads pair (1, 2). Beat 2 is never written when
       no traffic follows, so the copy, and the last beat of any pass-through
       packet, waits forever.
     - serious
     - A copy waits only for beats up to its packet's last. The beat after it
       is read without waiting and its bytes are masked.
     - One packet of each kind followed by idle input, each checked to leave
       within 16 cycles.
   * - 3
     - With a 142 um core, 84 um tables along the north edge above the 22 um
       pin band and the 33.6 um buffer row leave 2.4 um, less than two halos
       and no rows at all for the lookup, pruner and sequencer. A more
       realistic, taller core still lacks the 18 um that the strip band
       needs.
     - serious
     - The tables stand at the west end beside the buffer row. The SID ways
       stand north of the buffer row next to the flood pair. Column heights
       are derived with their halos.
     - First trial floorplan and placement, with its picture, column heights
       and the wire lengths of the three hard paths in its run record.
   * - 4
     - AHB-Lite inputs registered at the pins reach the slave a cycle late, so
       the registered HREADYOUT of the data phase is set before the slave has
       seen the transfer. A read returns stale data, or every IDLE costs a
       wait state.
     - moderate
     - The slave samples the address phase on the clock edge and drives
       HREADYOUT, HRESP and HRDATA from registers. IDLE and BUSY get a
       zero-wait OKAY.
     - Back-to-back reads and writes, IDLE and BUSY transfers, and an
       assertion on the zero-wait IDLE response.
   * - 5
     - The egress holds all 32 credits when ``rst_n`` pulses. The count is
       cleared, the receiver has nothing left to return, and the egress stops
       for good. A copy cut in mid-frame leaves the receiver's frame open.
     - serious
     - ``out_restart`` tells the receiver to drop an open frame and to give
       back its free space as credits after the reset.
     - Core-reset run, with a reset in mid-copy and the receiver model
       following ``out_restart``, then traffic at full rate.
   * - 6
     - ``ahb_hresetn`` rises just after an edge and the master writes at once.
       A two-stage synchronizer keeps the slave in reset through both phases
       with HREADYOUT high, so the write ends OKAY and is lost.
     - serious
     - ``ahb_hresetn`` is taken as a synchronous reset, timed as a bus input,
       because AHB-Lite releases it synchronously. The slave leaves reset on
       the first edge.
     - Reset run, with an access in the first cycle after each reset ends,
       read back and checked.
   * - 7
     - The core stays in reset while a write waits. A busy core and a core in
       reset look alike, so HREADYOUT stays low for the whole reset. A core
       reset shorter than a fabric cycle slips past a level synchronizer, and
       a stale request can run twice or lock the handshake.
     - serious
     - A reset synchronizer on ``rst_n`` in the fabric domain catches any
       pulse and ends waiting and new core-side accesses with ERROR. The
       handshake synchronizers have no reset, and each side acts only after
       it has seen the other side's line low.
     - Core-reset and fabric-reset runs, with a reset during a waiting access
       and a short core reset pulse, each followed by accesses that must
       complete once and correctly.
   * - 8
     - A 313-beat packet fills the 256-beat buffer before its end beat, which
       can then never be written, so the buffer is never freed. A packet that
       loses its end beat runs into the next one the same way.
     - serious
     - Each packet is capped at 150 beats and at its payload length plus 40
       bytes, beats past the cap are dropped up to the end beat, a start beat
       closes an open packet, and every copy of a cut packet carries
       ``out_error``.
     - Packets of 150 and 151 beats, a payload length over the maximum, a
       missing end beat and a length mismatch, each followed by normal
       traffic.
   * - 9
     - An IPv6 header followed by 27 destination-options headers ending at
       byte 256 walks until cycle 28. Twelve such headers already put the
       first beat out in cycle 17.
     - serious
     - The walk takes at most six extension headers and ends by cycle 8.
       Longer chains pass through marked.
     - Walk run, with six and seven extension headers, asserting the
       16-cycle bound and the pass-through code.
   * - 10
     - A 16-bit argument 0x0103 selects split-horizon mask 0x03 by its low
       byte, so the frame floods back to Ethernet segment 0x103.
     - moderate
     - The argument is at most 8 bits, as wide as the mask index. A larger
       ``ARG_LEN`` is stored as 8.
     - Register test that an ``ARG_LEN`` over 8 reads back as 8.
   * - 11
     - The coarse shift needs at least 512 nets across every cut between byte
       lanes 16 and 59. Over a buffer pair only M6 runs east and west, with
       about 457 tracks left by stock straps.
     - moderate
     - A macro-free strip band of about 18 um holds the beat-pair register and
       the coarse shift. M6 straps are kept sparse over the buffer row.
     - Global-route congestion map of the first routed layout, in its run
       record.
   * - 12
     - Sign-off adds 1.5 mW to each SRAM's Liberty power, whose clock pins
       take 2.69 pJ a cycle, so the macros draw about 190 mW, not 37.5 mW.
       With stock straps the buffer row alone drops about 16 mV before M7.
     - serious
     - The grid is sized for about 250 mW and is denser over the buffer row.
       Table SRAM clocks are gated by their enables.
     - Sign-off power and static IR drop on the first full run, with the drop
       map in its run record.
   * - 13
     - The B0 ECO may change about 3,600 instances, but an LVT to SLVT swap
       gains only 4 to 8 ps against a 31 ps step. An A0 repaired to zero slack
       at 740.7 ps could leave more failing paths at 709.2 ps than the budget
       can fix.
     - moderate
     - A0 is implemented with about 15 ps of setup margin beyond its
       uncertainty and with SLVT under 15% of cells. Every A0 layout records
       the instances on paths that fail at 709.2 ps, which must stay under
       about 2,500.
     - The readiness figure in every A0 run record and in the runs table.
   * - 14
     - About 14,000 scan flops at 0.36 um2 and other cells of 0.087 um2 or
       more give about 11,600 um2 at synthesis, not 10,000. Hold repair adds
       about 7,000 buffers, not 4,000.
     - moderate
     - The estimates are restated, and the outline is taken from the counted
       area at RTL freeze.
     - Cell and area counts of the first synthesis, in its run record.

The review found no fault in the line rate and latency of ordinary header
chains, the bank interleave and the use of the 1R1W ports, realignment at every
offset that occurs, buffer capacity for a 9,600-byte packet, the SID entry and
compare, the bound on AHB-Lite waiting, scan chains by domain, macro areas,
clock periods, port budgets and pin density.

Second review
-------------

A second pass over the plan, made the same way by reading it against the
requirements, found five more cases.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 30 23

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 15
     - A packet with payload length 24 and one 24-byte SRH (Segments Left 0,
       next header 143) ends at byte 64, just where its inner frame would
       start. It matched no pass-through rule, and the walk could wait for a
       beat that never comes and hang the pipe.
     - serious
     - The packet passes through with code 5, and the packet's end beat ends
       the walk.
     - Testbench walk run (``+test=walk``).
   * - 16
     - The reset synchronizer asserts its output as soon as ``rst_n`` falls,
       and that output drove the synchronous resets directly. The assertion
       could land anywhere in a cycle and corrupt a table write in progress.
     - serious
     - Each reset synchronizer is followed by two plain flops, so both edges
       of the reset reach the logic synchronously and are timed.
     - Testbench core-reset run (``+test=core_reset``), and sign-off timing
       of the reset paths (recovery and setup pass in the first whole run).
   * - 17
     - Credits could be lost or counted twice around a core reset, depending
       on when the receiver saw the reset and when its credits arrived.
     - serious
     - ``out_restart`` stays high for 64 cycles after the core leaves reset,
       credits are ignored while it is high, and the receiver rule is stated
       in the interface (a credit sent before ``out_restart`` rose reaches
       ``out_credit`` within 60 cycles of the rise).
     - Testbench core-reset run, with resets of 3 and 100 cycles.
   * - 18
     - After a short fabric reset, the next access could change the address
       or data of a table write that was still waiting in the core.
     - serious
     - The core abandons an access not yet performed when it sees the request
       fall, and the slave waits four cycles after its reset before it raises
       a request.
     - Testbench fabric-reset run (``+test=bus_reset``).
   * - 19
     - The grid was frozen on A0's IR drop, with no allowance for B0's higher
       clock (about 3.8% more power) or the cells that the ECO adds and
       speeds up. The B0 ECO may not touch the grid, so a miss there could
       not be repaired.
     - serious
     - A0's static drop must meet 3% with its power scaled to 1.41 GHz plus
       an allowance for the ECO's added and faster cells, as derived in the
       Slider-DECAP specification, section Power.
     - The project's own check of the drop at B0's power, run by ``make
       signoff`` on the whole sign-off's report (1.27% at A0's power in the
       first whole run).

Review of the changed plan
--------------------------

The plan as changed for the second review was reviewed again, against the
requirements alone, by working concrete cases through it. These are its
findings.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 30 23

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 20
     - Keys (L=0,F=1), (1,0), (2,3), (3,2) and (4,5) take the same index in
       all four ways, because the first hash rotated the locator and the low
       function byte alike. Eight locators with functions 0 to 63 could place
       only 256 of 512 SIDs.
     - serious
     - The hash is a product in GF(2^8) with its own constants for each way,
       of full rank on the 35-bit key. The same load places 512 of 512.
     - Model of the hash in the testbench's reference model and a directed
       test placing colliding keys in every way.
   * - 21
     - The core acknowledges a read and rst_n falls 0.1 ns later. The
       synchronous reset clears the acknowledge and read data before the
       fabric sees the core reset, so the read ends OKAY with zero, or with a
       mix of old and new bits.
     - serious
     - The acknowledge, read data and error flag carry no reset. The
       acknowledge falls only after the request falls, so a read acknowledged
       before the reset completes with its value.
     - Bench run with a core reset at every phase of a waiting read.
   * - 22
     - The plan as changed gave no floorplan, pin count or grid arithmetic,
       so nothing showed that 1,165 pins fit the south edge or that the
       buffer row fits beside the tables.
     - serious
     - The specification's Floorplan, Timing budgets and Power sections
       derive the outline, bands, macro columns, pin pitch and grid.
     - First trial floorplan and placement, with its picture and column
       heights in the run record.
   * - 23
     - A registered in_ready cannot see that the next beat is a start beat,
       so a busy engine can only be handled by dropping in_ready for every
       beat or by a skid buffer.
     - moderate
     - The ingress holds beats in a small skid buffer and drops in_ready a
       cycle later. Engines are free within 8 cycles at line rate, so the
       workload never stalls.
     - Workload run (cycles per packet at most 2.0).
   * - 24
     - At inner offset 64 a push reads the first pair at beat 0 and other
       operations at beat 1, so the first buffer address depends on the
       rewrite SRAM output of the cycle before.
     - moderate
     - No change of structure. The path (SRAM clock to output, a small adder
       and the buffer address setup, about 400 ps by estimate) is a named
       timing path.
     - Placement timing report of that path.
   * - 25
     - B0 takes 30.6 ps from every path, and the ECO cannot add stages.
       Thousands of equal strip-datapath endpoints at a few resized cells
       each could exceed the 4% budget.
     - moderate
     - A0 is repaired with 15 ps of setup margin beyond its uncertainty and
       SLVT under 15%. Each A0 layout records the instances on paths that
       fail at 709.2 ps, which must stay under about 2,500. Building A0
       against B0's period was not taken, because the plan keeps A0's cells
       and SLVT share for the ECO.
     - B0 readiness figure in each A0 run record.
   * - 26
     - A rewrite entry is read one copy ahead, so a copy can leave long after
       a write with the old port, against a rule of 24 cycles after the
       write.
     - moderate
     - The visibility rule is stated per packet: a packet whose beat 0 is
       taken after the write's completion sees the new entry.
     - Bench register run writing an entry between packets.
   * - 27
     - A 4-byte packet whose bus carries FF beyond in_bytes is dropped by the
       length rule, and the same packet with 00 there passes through.
     - moderate
     - Bytes above in_bytes are taken as zero by every rule. The length drop
       applies to version 6 only.
     - Bench length run with random bytes above in_bytes.
   * - 28
     - Beats are taken for up to three edges after rst_n falls, although
       in_ready is specified low in reset.
     - moderate
     - The interface states that in_ready falls within three cycles and that
       beats taken then are dropped with the rest.
     - Bench core-reset run.
   * - 29
     - A clock gate enabled only on writes keeps a locator's VALID bit
       through a synchronous reset.
     - moderate
     - Every gate whose flops have a reset is enabled during reset.
     - Bench core-reset run, locators read back after reset.
   * - 30
     - 32 credits and a 50-cycle credit round trip give at most 0.64 beats a
       cycle.
     - moderate
     - The interface states that full egress rate needs a credit round trip
       of at most 27 edges.
     - Interface text. No test.
   * - 31
     - The nearest-to-80,000 rule could choose three engines, below line
       rate.
     - moderate
     - ENGINES is 4 or 5, whichever comes nearer 80,000 cells.
     - Workload run and the synthesis record.
   * - 32
     - A 160-byte hop-by-hop header followed by five 8-byte headers keeps an
       engine 9 cycles, not 8.
     - minor
     - The specification states that a walk that must wait for a later beat
       keeps its engine longer. The copy still leaves by cycle 14.
     - Bench walk run with a long first header.
   * - 33
     - Pop's first beat draws from 17 lanes of the pair at offset 40, where
       the shifter gives 16.
     - minor
     - Lanes 0 to 2 of a first beat come from their own small selector on the
       pair.
     - Bench pop tests at every offset.
   * - 34
     - Next header 17 at byte 264 could be code 5 or code 6.
     - minor
     - An unknown next header is code 6 wherever it lies.
     - Bench walk run.
   * - 35
     - The text claimed no idle cycle between copies, which a skipped circuit
       or a table access breaks.
     - minor
     - The specification states both exceptions.
     - Specification text.
   * - 36
     - Outcomes left open: the pass-through port when CONTROL is written mid-
       packet, reads while the core is in reset, counters of a dropped packet
       with errors, counter read ordering, SRAM contents at power-up.
     - minor
     - Each is stated in the interface document, and CONTROL.CLEAR clears the
       tables at bring-up.
     - Bench register run.
   * - 37
     - The held configuration bus has no stated bound across the crossing.
     - minor
     - Every crossing path, the held address and data included, is bounded by
       set_max_delay within the specification's 1.4 ns.
     - Sign-off constrained and exceptions checks.

The review found sound the SRAM count and buffer arithmetic, freedom from
deadlock under the caps, copies that start before their packet has arrived,
the realignment shifts at every offset that occurs, the latency table and line
rate for two-beat packets, the restart arithmetic, the reset synchronizers,
the AHB-Lite error responses and the scan-chain domains.

Review of the restated floorplan
--------------------------------

Synthesis counted 45,791 cells with five engines, far below the estimate, and
the plan's outline and macro arrangement were restated from that count. The
changed plan was reviewed again against the requirements alone.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 30 23

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 38
     - The B0 readiness cap of about 2,500 failing-path instances rested on
       4% of about 90,000 instances. With the counted 45,791 cells the whole
       4% budget is about 2,200, so an A0 within the cap could still break
       the ECO's limit.
     - serious
     - The budget is restated from A0's counted instances (about 54,500
       placed, more after the tree and hold repair), and the cap is about
       1,450, 70% of the budget. A0 gets more than 15 ps of extra margin if
       it cannot meet it.
     - B0 readiness figure in each A0 run record (0 at the reworked
       placement).
   * - 39
     - With the buffer pairs standing 42 to 98 um east of their byte lanes,
       the coarse shift needs up to 640 nets across a cut of the 18 um strip
       band, which offers 656 tracks on M4 and M6 before the band's own
       wiring.
     - moderate
     - Judged on the global-route congestion map of the first routed layout.
       The strip band is deepened if it overflows there.
     - Global-route congestion map in the first routing run record.
   * - 40
     - The plan put denser straps over the buffer row, which it defined as
       pairs 0 to 6, so pair 7 on the second tier would sit on the standard
       grid at about 34 mA per 1,000 um2.
     - moderate
     - The grid's dense M5 straps are a macro grid over every buffer SRAM,
       pair 7 included, and the specification now says so.
     - Sign-off static IR drop, with the drop map in its run record.
   * - 41
     - 37 ports (clock, reset and test) had no edge or order stated, so the
       pin check had no target for them.
     - minor
     - The specification gives their edge and order, in the middle of the
       north edge.
     - Layout check of pin sides and order.
   * - 42
     - Figures carried over from the estimate: about 14,000 scan flops, the
       utilization rise blamed on scan flops, a rounding of the core area.
     - minor
     - Restated from the counted netlist.
     - Specification text.

The review found sound the outline arithmetic, the macro columns, the pin
pitch, the coarse shift's longest net, the read timing of the second tier,
the rewrite entry's distance to the buffer read addresses, the SID-to-flood
distance, the remaining long paths, the power arithmetic and the setting of
five engines.

Review of the widened pin channels and the shift clock
------------------------------------------------------

The first routed layouts moved the bank pairs' pin channels from 5.4 to
6.48 um, took their rows out, and put a repeater chain on ``scan_clk`` to
both clock muxes, with hold repaired in both modes. The changed plan was
reviewed again against the requirements alone.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 30 23

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 43
     - The floorplan section still gave the outline of the netlist before
       freeze, a 272.16 x 136.08 um core. On that core the table group
       (103 um) and the widened buffer row (163.5 um) leave about 5.6 um east
       of pair 6, not the 9.4 um that the macro section states, and the
       outline disagrees with the one stated at RTL freeze.
     - minor
     - The floorplan section now gives the frozen netlist's count and the
       frozen outline, a 276.48 x 138.24 um core, on which 9.4 um is left
       east of the row.
     - The floorplan stage's macro band report (9.41 um east of the row in
       run a0_route_03).

The review found sound the pair pitch on the common step of sites and M5
tracks, the column heights, the outline arithmetic with rowless channels,
the vertical track count of a channel against its pin wires, the length and
repeater count of the ``scan_clk`` route, the shift-mode skew between the two
domains, which only adds hold margin at the handshake, and the SRAM clocking
in shift mode.

Review of the spare cells and decap
-----------------------------------

Release 1.1 added spare-cell clusters and decap to A0's base layers. The
changed plan (the specification's sections Spare cells and Decoupling
capacitance, and the integration notes on both) was reviewed against the
requirements alone, after run a0_route_08 and before the whole sign-off
signoff_full_4. There was no time in that release to change the layout
again, so most findings stand open, and the README lists them as
weaknesses.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 30 23

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 44
     - The droop budget counts the static drop once. The limit is 3% per
       rail, so with both rails at their limit the cells lose 6% of the 10%
       that SS allows, which leaves 4%, and the need becomes about 249 pF.
       The chip gets no share.
     - major
     - Open. The budget now states its condition: the block's measured
       static drops (1.26% on VDD, 0.93% on VSS in signoff_full_3) add to
       under 3%, so 7% stands while their sum does. At 4% the need (about
       249 pF) is more than the frozen outline holds (about 101 pF with one
       site free in each gap).
     - The static drops of both rails in signoff_full_4.
   * - 45
     - The local shares do not follow from one model. Under the grid's
       mean current the tree keeps 0.22, not 0.36. A buffer tree draws most
       of its charge from VDD at the rising edge, so halving it per edge
       understates the tree's burst (96 to 134 pF against 48 pF). The
       0.17 Ohm between tiles counts one rail of one layer and no vias.
     - major
     - Open. 0.36 lies above the 0.22 of the consistent model. The per-edge
       halving and the shares of the registers and the logic rest on
       reasoning only, with no current waveform by tile.
     - Nothing yet; a supply current waveform by tile from a timed gate
       simulation would settle it.
   * - 46
     - The SRAMs draw about twice the standard cells' charge and are left
       out.
     - major
     - Open. The SRAM views model neither internal capacitance nor peak
       charge per access, so the macros' decoupling is unknown.
     - Nothing yet.
   * - 47
     - The decap takes most of the free area, first in the strip band,
       where B0's ECO needs room, and one free site holds no cell.
     - major
     - Partly answered. The free site is for the size-up of a neighbour.
       B0's ECO on this layout needed one round, changed 73 cells and added
       1, and routed clean. 2,603 um2 of fill is left. No rule yet lets a
       later ECO replace decap with logic.
     - Run b0_eco_03 and signoff_full_4.
   * - 48
     - The quiet-cell credit (102.3 pF) rests on subtracting switched
       capacitance, which is mostly wire and pin load, from the cells' own
       capacitance, which bounds nothing. The method and corner are not
       stated.
     - major
     - Method now stated in the table's header: ngspice, TT, small signal
       between VDD and VSS, inputs on the rails, outputs open. The bound
       stays loose, and the credit is open.
     - ``flow/cell_capacitance.csv``; nothing yet for the bound.
   * - 49
     - The charge comes from the workload's mean, not its worst cycle or a
       clock-gate wake-up, at mixed corners.
     - minor
     - Open.
     - Nothing yet.
   * - 50
     - Spare flops stand off the chains, so a fix that adds state is not
       testable unless the chains are stitched again.
     - major
     - The integration notes now say that a fix which uses a spare flop
       also stitches it into the nearest chain in metal. Test coverage of a
       fix stays a weakness.
     - Nothing yet.
   * - 51
     - The mix does not match the stated fixes: one AO22 per cluster, 35 in
       all, where a 12-bit field change needs 12, and no delay cell for
       hold. No fix has been tried and timed.
     - major
     - Open in the layout. The likely fixes and their gates are now listed
       in ``flow/spare_fixes.txt``, and the spare-cell check finds 6 of 11
       within 30 um on A0's layout; the five misses (header engines 1 to 3,
       the 12-bit tag field, a hold fix) are listed. The mix that meets all
       eleven needs the base layers again.
     - ``make spare-check`` (likely fixes), listing 5 misses; a trial fix in
       metal would settle the timing.
   * - 52
     - Spare flops hang on the ungated root while their neighbours are
       gated. The table gives no clock domain, and one reset gate gives one
       reset value per polarity.
     - minor
     - Open for the gated neighbours and the reset values. The spare-cell
       table now gives each spare flop's clock net.
     - Nothing yet.
   * - 53
     - One tie pair holds up to 41 inputs over up to ten rows. Long tie nets
       may break fanout, load or antenna rules, and a metal fix cannot add
       a diode.
     - minor
     - Tie nets are held by sign-off's electrical check. The kit has no
       antenna rules. Reach per cell kind is open.
     - signoff_full_4 electrical and antenna.
   * - 54
     - Spare flops are not dont-touch, and the proofs do not say how they
       are matched.
     - minor
     - The repairs leave them alone because they lie on no timing path,
       and B0's spare check finds all 35 clusters as placed in A0. The
       equivalence proofs leave registers free rather than paired, so an
       unloaded spare flop cannot affect them, while a spare that a fix
       wires is compared like any other register.
     - ``make spare-check-b0``, ``make equiv-layout`` and ``make
       equiv-b0`` in signoff_full_4.
   * - 55
     - The counting rules are not stated, and the hand-off lacks the
       block's total capacitance, its charge by tile and the decap leakage.
     - minor
     - Spares and ties are LVT and count as cells in the spare share, the
       SLVT share and the ECO's budget. Decap, fill and taps do not. The
       record gives the decap's capacitance and leakage at each corner and
       the need by tile.
     - Run a0_route_08.


Review of the routing-header fix (A1 and B1)
--------------------------------------------

The plan of revisions A1 and B1 (the specification, sections Header walk and
Revisions A1 and B1, and the interface document's new code table, register
bit and ordering rows) was reviewed against the requirements alone, before
any layout of the fix was signed off. The review tried to break it with
concrete packets, paths, spares, resets and mode changes. These are its
findings, with what was done and what covers each.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 30 23

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 56
     - The plan says a core reset loads ``RH_STRICT`` with zero because the
       write value is then zero, but the write data come from the
       crossing's data register, which no reset clears. After
       ``CONTROL`` = 0x0002_0005 and a core reset alone the bit would stay 1.
     - serious, if it held
     - It does not hold. The configuration registers' shared write value is
       forced to zero while the core reset is asserted, before it reaches
       any register, so every ``CONTROL`` bit and every locator word loads
       zero on reset. The fix stage checks that the net it takes is exactly
       that forced value (bit 17 of the data when the reset is low, zero
       when it is high) by simulating its cone, and the text of the
       specification now says so.
     - The routing run of bench_04 (``RH_STRICT`` 1, core reset, first OKAY
       read returns 0), the reset check of both layouts, and the
       equivalence proofs of A1 and B1.
   * - 57
     - The plan's own slack figures do not close the walk loop: at 80 ps of
       cost B1's engine 1 ends near -39 ps, and the estimate leaves out the
       new load on the Segments Left root.
     - serious
     - The stage times the walk step on the start database before it
       chooses gates, lets the tightest engine choose first, uses an
       inverting select with an INVx4 behind it rather than an AO22x1, puts
       the ``RH_STRICT`` flop among the engines behind its own inverters,
       and lets the fix's nets use M5 and M6. A1 meets with 25 ps to spare
       at SS in the stage's timing. B1's engine 1 ends at -6.0 ps there;
       sign-off found the same path at +2.7 ps, B1's worst.
     - Runs a1_fix_01 and b1_fix_01 (walk-step slack of every engine
       before and after), and sign-off slack of A1 and B1 in the
       release 1.2 record.
   * - 58
     - ``load`` is the control word's clock-gate enable. If that gate were
       shared with other registers, a locator write with bit 17 set would
       set ``RH_STRICT``.
     - moderate
     - The control word has a gate of its own, opened by a ``CONTROL`` write
       or a core reset and by nothing else. The stage finds it by its
       instance and the proofs hold the result against the patched RTL.
     - Equivalence of A1 and B1 with the patched RTL; the registers run of
       the patched bench writes every register with all ones.
   * - 59
     - The spare flop on a scan chain splits one link into two that may
       cross clock-tree leaves, with no delay cell left to mend hold in
       shift mode, and its QN flips the rest of the chain.
     - moderate
     - The flop joins the core chain whose link passes nearest (0 um of
       detour on both layouts), its clock pin stays on the leaf A0 gave it,
       and the chain file records the new length and inversions. The new
       link to the next flop is the worst hold path of A1 and B1, at
       +5.1 ps at FF in both modes in sign-off, against +8.2 ps in A0.
     - ``make scan-shift-a1 scan-shift-b1`` and sign-off hold in shift mode.
   * - 60
     - Letting the router reroute neighbours on M5 to M7 can push B0 paths
       that were signed off with a few ps below zero, and no cell may be
       resized to recover them.
     - moderate
     - Not held in the release layouts. The fix stage can hold every
       untouched net as fixed wiring (``FIX_HOLD_NETS=1``); in trials on
       both revisions that cost the tightest walk steps 3 to 16 ps and
       left M5 to M7 changing on the fix's own nets, so the same masks
       change either way. The whole design is timed again after the fix,
       in the stage and in sign-off, at both corners and in both modes.
     - Sign-off slack of A1 and B1; runs b1_hold_01 and a1_hold_01. Run
       signoff_full_6 compares every endpoint of B1 with B0 and of A1 with
       A0: no setup endpoint within 30 ps of failing lost over 0.5 ps.
   * - 61
     - Antenna repair would add diodes, and long fix nets on x1 spare
       inputs may break antenna rules.
     - moderate
     - The kit has no antenna rules (finding 53). No repair runs in the
       stage, and the frozen table fails any added cell.
     - Sign-off antenna (N/A with that reason) and frozen base layers.
   * - 62
     - The frozen table leaves out the grid, the macros and the instance
       list, and nothing compares the masks said to be unchanged.
     - moderate
     - ``base_layers`` covers every instance, fill, taps and macros with
       their places. The table also holds V7, M8, V8 and M9, the grid's
       layers. The stage compares the routed DEF with its start layer by
       layer and reports the nets that differ on each. ``make masks-a1
       masks-b1`` compares the GDS of each fix revision with its start's
       by XOR on every layer, and fails if a drawing layer other than M1
       to M7 and V1 to V6 differs; B0 against A0 is its bad case.
     - Sign-off frozen of A1 and B1, the layer report of runs a1_fix_01
       and b1_fix_01, and run masks_01 (M2 to M7 and V1 to V6 changed,
       every other layer the same).
   * - 63
     - Next header 0 is accepted anywhere in every revision, so a type 0
       routing header with Segments Left 0 followed by a hop-by-hop header
       is decapsulated by A1, although RFC 8200 section 4.1 allows
       hop-by-hop only first.
     - moderate
     - Left as it is, as a deviation of every revision that the interface
       document states. A metal fix of it was not planned.
     - Listed here; no test.
   * - 64
     - Writing bit 17 and reading it back to tell revisions apart also
       writes ``PASS_PORT`` and ``CLEAR``, A1 cannot be told from B1, and
       the reading and writing of reserved bits is not stated.
     - moderate
     - The interface document states that software keeps ``PASS_PORT``,
       writes ``CLEAR`` as 0 in the probe and probes before traffic is
       admitted, that unused bits read 0, and that A1 and B1 differ only
       in their clock. A read-only revision bit was not added.
     - The registers run of the patched bench (unused bits read 0).
   * - 65
     - The four-state check reads no register and sends no packet, and
       three cases are untested: a change of bit 17 between two routing
       headers of one packet, a skipped routing header as the seventh
       header, and a type 0 header that pushes the next header past byte
       256.
     - minor
     - The patched bench's routing run covers the last two and changes
       ``RH_STRICT`` under traffic with either outcome allowed for packets
       taken before the write completed. The four-state check was not
       extended.
     - Run bench_04.

Review of revision C0
---------------------

The plan of revision C0 (the specification, section Revision C0, with the
sections that it relies on, and the interface document) was reviewed against
the requirements alone, after C0's first layout and before its release
sign-off. The review worked concrete cases through the gates, the buffer
model, resets, scan, the clock tree and the budgets. It found sound that each
gate's enable equals its port's enable for every copy, bank and wrap, that a
write followed by a read of the row in the next cycle is unaffected, that
scan shift opens every gate and the buffer holds no state that a shift or a
reset must keep, that one access may complete on the edge where the core
reset asserts and the first access after release is clean, that the gates'
hold checks gain from the gate delay and the write leads, that
``RH_STRICT`` keeps A1's load condition, reset, read-back and ordering, and
that a spare flop on a chain keeps the chain's parity in the chain file.
These are its findings, with what was done and what covers each.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 30 23

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 66
     - The plan does not say what the 10,000 um2 cell-area goal counts. On
       the routed layout, with placement, tree and repair adding 5.7 points
       of utilization as on A0, the standard cells would come to about
       10,760 um2, and the hold-cell cut alone is worth 200 to 300 um2.
     - serious, if it held
     - It does not hold. The goal is sign-off's ``cell_area_um2``, which
       counts every standard cell but decap, fill and taps. C0's release
       layout has 9,601.6 um2 against B1's 10,099.2, mostly from the hold
       cells (1,767 against 5,097) and a smaller repair (run c0_route_02).
     - Sign-off goals of C0; the cell classes of the C0 run record.
   * - 67
     - The power goal rests on the traffic duties. With long frames at full
       rate (read and write duty near 0.5 over half the run) C0 would reach
       about 111 mW before the gates' own power.
     - moderate
     - The duties of the workload run are measured (run power_b1_01: read
       85%, each write bank 26% over the traffic phases, 0 in
       configuration), and sign-off's power of C0 counts each gated pin by
       its own toggles. Opening only the read bank that a beat needs was not
       done. A workload at full rate throughout would raise the figure, and
       the integration notes give the power of the traffic phases alone.
     - Sign-off power of C0; the power record of C0 (whole run and traffic
       phases).
   * - 68
     - The gated model checks in core periods, so a shift simulation at
       ``scan_clk`` with the ports enabled, or a run with cell delays, would
       fail it.
     - moderate
     - The gated model serves the zero-delay runs at the core clock:
       sign-off's bench, gate-level and power runs and the project's power
       runs. The scan shift and reset checks keep the locked model, whose
       every-edge check is right with every gate open. No run with cell
       delays is made. Checking against the ungated clock at the gate's
       input was not done, because the macro model has no such pin.
     - ``make model-check-c0``; sign-off bench and gatesim of C0; ``make
       scan-shift-c0 reset-check-c0``.
   * - 69
     - The write lead is not tied to a pin or a corner. Measured at the
       gate, the macro pin would lead by only about 15 ps at FF, and at SS
       the lead comes off the write enable's clock-gating setup.
     - moderate
     - The lead is measured at the macro's clock pin at SS, against the
       mean arrival of the registers that launch into the port, and only
       as far as the setup slack at the write inputs and the gates' enables
       allows, less 10 ps. Sign-off times the clock-gating setup and hold
       of every gate at SS and FF.
     - The SRAM table of the clock tree stage (lead and offset of each
       port), sign-off slack of C0.
   * - 70
     - Cutting the insertion from about 335 to 250 ps would clock C0's
       registers 85 ps earlier than B0's, so a chip balanced to B0 loses
       that much hold at its registers that C0's outputs feed.
     - moderate
     - C0's insertion stayed near A0's (336 ps at SS at the clock tree
       stage, run c0_route_02, where two trials of the builder's settings
       saved at most 14 ps). The integration
       notes give C0's clock latency against B0's from the timing models,
       and a chip that takes C0 must use C0's model.
     - Port timing comparison of C0 with B1 (``make port-timing-c0``).
   * - 71
     - Gating makes a current step at the start of traffic: the write
       ports add about 43 mA a rail from the first beat, and the read ports
       about 87 mA within eight cycles, where B1 drew this all the time.
     - moderate
     - Given in the integration notes for the chip's power analysis. The
       block does not ramp its enables.
     - Nothing yet; a cycle-by-cycle power trace at the start of traffic
       would measure it.
   * - 72
     - With a write lead the write clock edges before the read clock, so a
       read of the row being written in the same cycle returns the new word
       in silicon, where the model gives the old one.
     - minor
     - Such a collision reads only the second beat of a pair past the last
       written beat, which the copy sequencer never uses. The specification
       now calls the outcome undefined. The model was not changed to return
       unknown data.
     - The locked bench's scoreboard checks every output beat.
   * - 73
     - The hold trim picks cells by master and could take the spare HB1
       delay cells. Chains of two hold cells are never trimmed.
     - minor
     - The trim picks the repair's own cells by their names (``hold*``), so
       spares stand apart, and it leaves chains of two or more alone. The
       larger cut came from repairing only the ends that miss the margin.
     - ``make spare-check-c0`` (the delay cells are counted as spares);
       the hold classes of C0.
   * - 74
     - The plan's counts were off: 23 gates are 25 cells with the ties, a
       bank pair has four gates, not eight, and the pair channels hold no
       rows for the gates to stand in.
     - minor
     - Corrected in the specification, where the mix now has three AO22
       (24 gates, 26 cells with the ties). The gates stand in the nearest
       rows at the north end of their channel.
     - ``make spare-check-c0`` (share), the placed gates in the layout.
   * - 75
     - The interface document names only A1 and B1 for ``RH_STRICT`` and
       its ordering, so a bench written from it has no rule for C0, and
       software cannot tell C0 from B1.
     - minor
     - C0 is named wherever the bit is, and the document says that A1, B1
       and C0 differ only in clock and power and that ``ID`` does not
       change.
     - The patched bench's registers and routing runs on C0's RTL, netlist
       and layout.
   * - 76
     - B0's limits come with B0's frozen table against A0's tree, which a
       rebuilt stepping cannot meet.
     - minor
     - C0 has a configuration of its own with its locked limits, and a
       frozen table for ports, pins, pin order, outline and the V7 to M9
       grid only.
     - Sign-off frozen of C0.

Review of revision D0
---------------------

The plan of revision D0 (the specification, section Revision D0, with the
latency section it relies on, the architecture plan and the copy
sequencer's change) was reviewed against the requirements alone, after D0's
first layout. The first pass stopped partway through its findings, so a
second pass was made the same way over the plan as revised for the first
pass's two findings. Both passes found sound that the read, entry and
next stages keep tokens in order and never let a copy mix two entries, that
a token's read and a configuration access never share the table's port on
one edge, that the interface's ordering rules hold (a packet whose beat 0
comes after a write's completion reads the table at least 8 cycles later),
that the design has no bypass and needs none, that an urgent access costs
one idle cycle as in C0, that one token moves a cycle so one-beat copies
follow each other without a gap, and the counts of added flops (116) and
the power estimate (101.2 mW). These are their findings, numbered on from
the review of C0.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 30 23

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 77
     - The latency table and the measured figures disagree by one (the
       table puts C0's egress register in cycle 12, the test measures 11),
       and the six-header case measures 13 on C0 where the latency section
       said 13 by its own numbering. Counted as the table counts, D0's
       six-header copy reaches cycle 16, the bound itself, and the claimed
       cycle in hand is not shown.
     - moderate
     - The specification now states the count (the locked testbench's,
       one less than the cycle of the egress register in the table),
       corrects the six-header case to cycle 14 on C0, and gives both
       numberings for D0: 15 by the testbench's count, cycle 16 by the
       table's, against a bound of 16.
     - The locked bench's latency test; ``make d0-bench-c0 d0-bench``
       (minimum End.DX2, End.DT2M with split horizon, six headers, each
       through every engine).
   * - 78
     - The evidence that D0 meets rests on placed runs with ideal clocks
       that cannot be reconciled: the SID-to-flood chain moved from -29.2
       to +43 ps and the header engine from -2.5 to +47 ps between C0's
       measurement and D0's placement, with no RTL change on either path.
     - serious, if it held
     - It held for the figures as first written. C0's measurement had
       left C0's B0 step in its settings, so repair aimed at -81.7 ps, and
       D0's figures came from a trial with SLVT free in every repair (17%
       of cells). The measurement now aims repair at 625 ps (run
       d0_measure_01), and the specification quotes D0's placement with its
       own settings (+9.1 ps at worst, the chain at +14.6 ps).
     - Run d0_measure_01; sign-off of D0's layouts.
   * - 79
     - A skipped circuit costs a cycle. End.DT2M after six extension
       headers whose lowest pruned member has an invalid rewrite entry
       reaches 16 in D0 by the testbench's count, and with two such members
       17, with nothing older in the way. The plan's second urgent stall on
       one packet cannot happen, since accesses are serialized by the
       handshake and each waits 16 cycles before it is urgent.
     - moderate
     - Not changed in the RTL. C0 had the same property with three skipped
       members in hand, D0 has one. The specification states the bound for
       a first copy with no skipped circuit ahead of it, and the
       sentence on a second urgent stall is withdrawn.
     - The skipped-circuit latency case of D0's bench: 13, 14 and 15 cycles
       on C0 with none, one and two skipped members, 15, 16 and 17 on D0.
       D0's 17 is over the bound and stands in ``signoff/pending``.
   * - 80
     - The rewrite table's clock gate enable now ends the whole
       backpressure chain (read stage, entry stage, next copy's take,
       credits, written-beat compare), and a gate's enable is checked
       earlier than a register's data.
     - moderate
     - No change. The enable met with room on every D0 layout (the find
       gate's enable, on the same chain, +20.7 ps on the global routes of
       run d0_route_02), and sign-off times every gate's enable.
     - Sign-off slack (gating checks) of D0.
   * - 81
     - The egress outputs have 43.8 ps less inside the block than in C0,
       and with an insertion of 250 ps or more they would fail.
     - minor
     - It does not hold as stated, because the port budgets count from the
       mean clock arrival at the registers, not from the clock pin. The
       outputs are timed by sign-off with the rest.
     - Sign-off slack (output items) of D0.
   * - 82
     - The decap is sized from the power averaged over the whole workload
       run, more than half of which is configuration with the data path
       idle, so it is about half of what a flood at 1.6 GHz draws.
     - moderate
     - The current step at the start of traffic is measured cycle by cycle
       from a gate-level run with D0's parasitics and set against the decap
       placed: from 20.6 mA to about 190 mA a rail by cycle 14, which the
       92.3 pF of decap holds only 1 to 3% of over 4 to 8 cycles. The decap
       stays sized for the ripple within a cycle, and the step is left to
       the chip's supply, as the integration notes say.
     - Run d0_current_01.
   * - 83
     - The read stage's hazards have no stated test: an urgent write to
       circuit c granted in the cycle a token for c would leave the read
       stage, an urgent read while the entry stage is stalled, a core reset
       with every new stage full followed by an AHB-Lite access, a fabric
       reset while a core access waits behind a full read stage, and a
       flood of one-beat copies checked for idle cycles. A mutant that
       drops the grant from the read stage's move would go unseen.
     - moderate
     - Each is a case of D0's bench (urgent write on the read stage's
       cycle, urgent read-back behind a held entry stage, 17 core resets with
       every stage full and an access in flight, fabric resets behind a full
       read stage, 256 copies of one packet with no idle cycle), and the
       mutant is a planted fault (``tests/faults/d0_urgent_no_hold.patch``)
       that the ordering case must catch. The core-reset case found that an
       access acknowledged less than one fabric cycle before ``rst_n`` fell
       may end in ERROR, on C0 as on D0, and the interface document now
       says so.
     - ``make d0-bench d0-bench-c0 d0-bench-faults``.
   * - 84
     - The review saw only the first part of the copy sequencer's change.
       If the unchanged rest still used the find's signals or the removed
       ``next_fresh``, a copy would take another token's geometry, or the
       buffer gate would fire out of step with its address.
     - minor
     - It does not hold. The rest of the sequencer reads only the
       next-copy registers, which load with the entry on one edge, and the
       removed signal is nowhere else.
     - Sign-off design and bench of D0 on its RTL and both netlists; the
       gated buffer model's checks in every run.
   * - 85
     - The SID-to-flood chain was met only at placement with ideal
       clocks, and its SRAM delays come from typical-only views.
     - moderate
     - It held on D0's second layout, where the chain was the worst path
       (-3.5 ps at SS) with the flood tables clocked 24 ps ahead of the SID
       ways once routed. The flood tables are now clocked 30 ps late, which
       their outputs (146 ps of setup slack) and input holds (103 ps) pay
       for. The SRAM figures stay estimates, as the specification says for
       every SRAM path.
     - Runs d0_route_02 and d0_route_03; sign-off slack of D0.

Review of D0's core reset report
--------------------------------

D0's core reset report and the clock range of the configuration handshake
(the specification, sections Clocks, resets and modes and Revision D0, the
interface's rows on resets and accesses, and the integration notes'
sections Clocks and Resets) were reviewed against the requirements alone.
The review worked a core reset through every phase of both handshakes and
found sound that no access taken before a core reset is performed after
it, at any clock ratio, that a stale answer never releases the core, that a
reset while the report is up merges with it, that the slave drops the
request at least two ``ahb_hclk`` cycles before the answer so the core
cannot misorder the two synchronized lines, that no access ends in OKAY
unperformed while the slave waits for the acknowledge to be low before a
request, that the handshake cannot deadlock, and that the pair recovers on
silicon from any start. These are its findings, numbered on from the review
of D0.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 30 23

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 86
     - The report and answer flops have no reset. If the answer has none
       either, a four-state power-up leaves report and answer unknown for
       good, and ``ahb_hreadyout`` and ``ahb_hresp`` with them.
     - serious
     - It does not hold for the RTL: ``ahb_hresetn`` clears the answer, and
       the core raises its report once it sees the answer low. The
       specification now says so and when the lines settle.
     - Case power_up of D0's bench: ten reset orders at 625 ps and 1.0 ns
       from unknown flops, no unknown response after both releases, ID
       within 24 cycles; planted faults power_up_known and
       power_up_late_reads.
   * - 87
     - The clock bound, one third of ``ahb_hclk``'s period, leaves no
       margin: with the request's wire delay the core's third sample of an
       old request can meet the next access's address after a fabric
       reset.
     - serious
     - The bound is now three ``clk`` cycles plus the 1,000 ps crossing
       bound within one ``ahb_hclk`` cycle, 1.0 ns at 250 MHz (integration
       notes, section Clocks), and the specification no longer claims the
       fabric-reset rule at any ratio.
     - Cases reset_cut_write, reset_cut_register and fabric_reset_report
       at 1.0 ns; the metastable extra sample is argued, not simulated.
   * - 88
     - A short second reset can end before its report is raised, while the
       last answer is still up. If the core only blocks accesses from the
       report's fall, an access raised just before the second reset could
       be performed after it.
     - moderate
     - The core blocks accesses from the cycle after every reset begins
       until the report's own round trip ends, and the specification now
       states the rules in that order.
     - Double pulses of reset_cut_write and reset_cut_register, the second
       0.3 ns pulse 1.5 to 48 core cycles after the first, 14 of them
       meeting the last answer up at 625 ps.
   * - 89
     - What a fabric reset does to the report is not stated, and the
       fabric-reset row's "the first access after the reset is performed
       once and correctly" is false while a report is pending.
     - moderate
     - The specification says that a fabric reset clears the answer and the
       handshake completes from any phase, and the interface row excepts a
       core side that is not yet available again.
     - Case fabric_reset_report: a one-cycle fabric reset 0 to 20 cycles
       after a short core reset, 63 a clock, every phase hit as the slave
       sees it; planted fault d0_startup_refuses.
   * - 90
     - "An access taken before a core reset ends with ERROR" contradicts
       the interface row for an access already acknowledged, and with two
       synchronizers that may go metastable the window in which an
       acknowledged access may end either way is two ``ahb_hclk`` cycles,
       not one.
     - moderate
     - The specification says that such an access ends with ERROR unless
       the core acknowledged it before the reset, and the interface now
       gives two cycles in every revision.
     - Case reset_access, which holds the RTL to one cycle in simulation,
       where no synchronizer goes metastable.
   * - 91
     - The availability figure lacks its derivation, and its worst case, a
       second reset that meets a stale answer, is untested. It is also
       stated in several places.
     - minor
     - The specification derives it (about 11 ``ahb_hclk`` and 8 ``clk``
       cycles, 13.0 at the slowest ``clk``), and the interface states the
       bound once, counted from the later of the two reset releases.
     - reset_cut_write's summary, at most 11.7 cycles over the double
       pulses that met the last answer up (run d0_reset_01).
   * - 92
     - D0 and its period are not in the requirements, and the
       specification's clock table lacks D0's period.
     - minor
     - D0 is the speed grade that the release adds after A0 and B0; its
       period is now in the table. D0 is new base layers, not an ECO, so
       the ECO budgets do not apply.
     - The specification, sections Clocks, resets and modes and Revision
       D0.
   * - 93
     - Several rules are left to the reader: when the slave drops the
       answer, the conditions for it to raise a request again, from when
       the request must be seen low, and what "the crossing bounds" are.
     - minor
     - The specification's paragraph Core reset report now lists the rules
       of each side and names section Crossings.
     - The same cases as findings 88 and 89.
