Slider-DECAP specification
==========================

Slider-DECAP terminates SRv6 Ethernet services at the egress of one packet pipe.
Packets arrive as 64-byte beats on a 512-bit valid/ready bus, starting with the
outer IPv6 header. A header engine walks the extension headers to the inner
Ethernet frame and cuts the function and argument out of the destination
address. The SID lookup resolves them to one attachment circuit (End.DX2) or to
a bridge domain (End.DT2M). The flood pruner turns a bridge domain into a
bitmap of circuits, less the split-horizon mask that the argument selects. The
copy sequencer then sends one copy of the inner frame per circuit from the
replication buffer, and strip and rewrite realigns each copy and applies that
circuit's VLAN edit on the way out to a 512-bit credit bus. Packets that are
not for a local End.DX2 or End.DT2M SID leave unchanged and marked. An
AHB-Lite slave on the fabric clock loads the locators and tables.

Ports, registers, table formats, the SID hash and the ordering rules are in the
Slider-DECAP interface document. This document gives the behaviour and the
structure that produces it.

Level and size
--------------

The block is one flat level, ``slider_decap``, in ASAP7. It holds 25 SRAMs and
ENGINES header engines (range 1 to 5). Line rate needs at least four, so
ENGINES is set from the first synthesis to 4 or 5, whichever comes nearer
80,000 cells, as recorded in the runs table.

Header walk
-----------

The outer IPv6 header starts at byte 0. The engine reads the version (byte 0,
bits 7:4), the payload length (bytes 4 and 5), the next header (byte 6) and the
destination address (bytes 24 to 39).

The walk starts at byte 40 with the next header of the IPv6 header. At each
step, with the current next header ``nh`` at byte position ``pos``:

1. ``nh`` = 143 (Ethernet) ends the walk. The inner frame starts at ``pos``.
2. ``nh`` = 0 (hop-by-hop), 60 (destination options) or 43 (routing) is an
   extension header at ``pos``. A seventh one fails the walk with code 4. Its bytes ``pos`` to ``pos + 3`` must lie
   inside the window and the packet. Byte ``pos`` is the next ``nh`` and the
   header is ``8 * (byte pos+1 + 1)`` bytes long. A routing header must have
   routing type 4 (SRH, byte ``pos + 2``) and Segments Left 0 (byte ``pos + 3``).
   In A1 and B1 a routing header of another type with Segments Left 0 is
   walked too, unless ``CONTROL.RH_STRICT`` is 1 (section Revisions A1 and B1).
3. Any other ``nh`` fails the walk with code 6, wherever ``pos`` lies.

The walk takes one header a cycle and at most six extension headers. Meeting a
seventh fails it. After the walk, the inner frame's first 16 bytes must lie
inside both the 256-byte window and the packet as capped. The failure codes are
those of the pass-through table in the interface document.

An engine holds the first four beats of its packet (the 256-byte window). A
header whose beat has not arrived yet stalls the walk. The packet's end beat
ends the walk too: a header beyond it fails with code 5, so a packet cut short
can never hold an engine.

Example: a packet with one SRH carrying one segment has next header 43 in the
IPv6 header, the SRH at byte 40 with length byte 2 (24 bytes), and next header
143 in the SRH. The inner frame starts at byte 64, in beat 1.

Locators, function and argument
-------------------------------

The engine compares the destination address with the eight locators, takes the
lowest valid match, and cuts out the function (up to 32 bits) and the argument
(up to 8 bits) at that locator's offsets. The key is the locator number with
the function. An argument field wider than 8 bits cannot be set, because the
register stores at most 8, so the argument always fits the split-horizon mask
index.

SID lookup
----------

The key is hashed four ways, as the interface document gives, and the four ways
are read at once. A way hits when its entry is valid and its locator and
function equal the key's. The lowest hitting way is taken. A miss, or a
behavior other than End.DX2 or End.DT2M, makes the packet pass through.

Flood pruning
-------------

For End.DT2M the flood bitmap of the entry's bridge domain (``TARGET``) is read,
and so is the split-horizon mask selected by the argument. The pruned bitmap is
flood AND NOT mask. A locator whose ``ARG_LEN`` is 0 gives argument 0, so it
uses mask entry 0. An empty pruned bitmap drops the packet and counts it in
``DROP_EMPTY``. For End.DX2 the bitmap holds only the entry's circuit.

Copies
------

The sequencer takes the members of the pruned bitmap in ascending order. For
each it reads the circuit's rewrite entry. A circuit whose entry is not valid
gets no copy and is counted in ``COPY_SKIP``. Every other circuit gets one copy
of the inner frame, from the inner frame's byte 0 to the packet's last byte,
sent to the entry's ``PORT`` with ``out_circuit`` the circuit and ``out_kind``
0 (End.DX2) or 1 (End.DT2M).

The VLAN operation acts on bytes 12 to 15 of the inner frame:

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - ``OP``
     - length
     - output
   * - 0 none
     - L
     - The inner frame unchanged.
   * - 1 push
     - L + 4
     - Bytes 0 to 11, then ``TAG`` (``TAG[31:24]`` first), then bytes 12 on.
   * - 2 pop
     - L - 4
     - Bytes 0 to 11, then bytes 16 on.
   * - 3 translate
     - L
     - Bytes 0 to 11, then ``TAG``, then bytes 16 on.

L is the inner frame's length (the packet's capped length less the inner
frame's offset), which is at least 16. The operations do not look at the
frame's own type field.

A pass-through packet leaves as one copy of the whole packet from byte 0, with
no VLAN operation, to ``CONTROL.PASS_PORT`` with ``out_kind`` 2 and the reason
code in ``out_circuit``.

Lengths, caps and errors
------------------------

The ingress caps each packet at 150 beats (9,600 bytes) and, for IP version 6,
at its payload length plus 40 bytes. A packet whose payload length is over
9,560 is dropped at beat 0: none of its beats is written and it is counted in
``DROP_LENGTH``. Beats beyond a cap are discarded up to the end beat. A start
beat that arrives while a packet is open closes the open packet at its last
written beat and starts the new one.

A packet has an error when it was capped (it carried more bytes than a cap
allows), shortened (it ended before its payload length plus 40 bytes) or closed
by a start beat. Every copy of such a packet carries ``out_error`` on its last
beat, and the packet is counted once in ``PKT_ERROR``. A copy of a shortened
packet ends at the packet's last byte.

Buffering and flow
------------------

Every admitted beat is written to the replication buffer of 256 beats, in
order, wrapping around. A packet's beats are freed after its last copy, or when
it is dropped, in arrival order. ``in_ready`` falls when fewer than 4 beats are
free, when the next header engine in turn is still busy at a start beat, or
when 14 packets are already between the ingress and the end of their last copy.

A copy may start before its packet has fully arrived. It waits for each beat
up to the packet's last that is not yet written, so a gap in the ingress stream
stalls the copy and does not corrupt it. The beat after the packet's last is
read without waiting, and its bytes never reach the egress bus.

Latency and throughput
----------------------

Latency is counted at the pins in ``clk`` edges, from the edge that takes beat
0 to the edge that drives the copy's first beat. The first copy of a packet
leaves within 16 cycles when nothing older is in the way and credits are
available. The table numbers the edges the same way, for C0 and the revisions
before it.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - step
   * - 0
     - Beat 0 taken at the pins into the ingress register.
   * - 1
     - Buffer write, engine captures beat 0.
   * - 2
     - Locator match.
   * - 3
     - Function and argument cut out, key to the SID lookup.
   * - 4
     - Four hashes, SID read, split-horizon read by the argument.
   * - 5
     - Way compare and behavior decode, flood read.
   * - 6
     - Pruned bitmap registered.
   * - 7
     - First circuit found and cleared, rewrite read.
   * - 8
     - Rewrite entry registered, copy length computed, buffer read of the
       first beat pair.
   * - 9
     - Beat pair registered.
   * - 10
     - Coarse shift registered.
   * - 11
     - Fine shift, VLAN edit and byte mask into the egress register, which
       drives the first beat.

A chain of six extension headers ends its walk two cycles later than the
table allows for, and its copy leaves in cycle 13 (``make d0-bench-c0``).
Each engine is busy for at most 8 cycles per packet, and the ingress sees an
engine free one cycle after it is, so one engine takes a packet at most
every 9 cycles. With ENGINES at 5, the default, the engines take a packet
every 1.8 cycles even then, which is line rate for the smallest encapsulated
frame, a 40-byte IPv6 header and a 60-byte inner frame in 2 beats. The
workload run of the testbench measures it.

Copies of one packet follow each other with no idle cycle when credits allow,
including one-beat copies, because the next circuit is found and its rewrite
entry read one copy ahead. A skipped circuit or a table access that stalls the
data path costs a cycle. The 8-cycle engine bound holds when each header's beat
has arrived by the time the walk reaches it. A walk that must wait for a later
beat (a long first header followed by more headers in beat 3, say) keeps its
engine a cycle or two longer.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 15 15 25 20 25

   * - clock
     - port
     - period
     - uncertainty (hold, setup)
     - modes
   * - core_clk
     - ``clk``
     - 0.7407 ns (A0, A1), 0.7092 ns (B0, B1, C0), 0.625 ns (D0)
     - 8 ps, 3%
     - func
   * - fabric_clk
     - ``ahb_hclk``
     - 4.0 ns
     - 8 ps, 3%
     - func
   * - scan_clk
     - ``scan_clk``
     - 10.0 ns
     - 8 ps, 3%
     - shift

The core and fabric clocks are asynchronous. A clock mux at each domain's root
selects ``scan_clk`` when ``scan_mode`` is high. Clock gates cover the header
engines' windows, the lookup and pruner stages, the strip pipeline, the
configuration registers and each table SRAM's clock, and their test enables
take ``scan_en``.

``rst_n`` is asserted asynchronously and released through a two-stage reset
synchronizer in the core domain, followed by two plain flops, so that both of
its edges reach the core logic synchronously and timed. A second synchronizer
with its own two plain flops carries it into the fabric domain, where it tells
the AHB-Lite slave that ``rst_n`` is low. In A0 to C0 the slave holds
accesses off for 8 ``ahb_hclk`` cycles after it sees ``rst_n`` rise, and in
D0 the core reports each of its resets instead (section Revision D0).
``ahb_hresetn`` is released synchronously, so the fabric domain takes it as a
synchronous reset and leaves reset on the first edge. The reset
synchronizers' flops are the only ones with an asynchronous reset and the only
ones off the scan chains. All other flops reset synchronously. ``scan_mode`` holds every reset
inactive.

Configuration crosses by a four-phase request and acknowledge, each line
through a two-stage synchronizer without reset. Address, data and direction
are held in registers without reset while the request is up. The core performs
an access only after it has seen the request low since its own reset, and
abandons an access not yet performed when it sees the request fall. After its
reset the slave waits four ``ahb_hclk`` cycles and for the acknowledge to be low
before it raises a request. Read data and the error flag return in registers
that are stable while the acknowledge is high.

The modes are func (``scan_mode`` 0, ``scan_en`` 0) and shift (``scan_mode`` 1,
``scan_en`` 1). Capture is not a signed-off mode.

Unit structure
--------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - module
     - function
   * - ``ingress``
     - Pin registers, packet framing and caps, buffer writes, dispatch of the
       first four beats to the header engines in turn, packet and end records
       for the sequencer.
   * - ``header_engine``
     - Header window, locator match, function and argument, header walk.
   * - ``sid_lookup``
     - Takes keys in dispatch order, hashes, reads the four ways and the
       split-horizon mask, compares and decodes, drives the flood read.
   * - ``flood_pruner``
     - Flood and split-horizon SRAMs, pruned bitmap, result queue.
   * - ``copy_sequencer``
     - Find and clear, rewrite SRAM, copy length and beat pairs, waiting on
       unwritten beats, credits and restart, buffer freeing.
   * - ``repl_buffer``
     - 16 SRAMs in two banks by beat address bit 0, one write and one pair read
       a cycle.
   * - ``strip_rewrite``
     - Beat pair register, coarse and fine shift, VLAN edit, masking, egress
       register.
   * - ``ahb_slave``
     - AHB-Lite protocol on the fabric clock, fabric side of the handshake.
   * - ``cfg_regs``
     - Core side of the handshake, registers, counters, table access
       arbitration.
   * - wrappers
     - ``sram_1rw_256x64``, ``sram_1rw_256x128``, ``sram_1r1w_128x64``,
       ``clock_gate``, ``clock_mux``, ``sync_2ff``, ``reset_sync``.

The internal interfaces between the units are given with the RTL in the
micro-architecture notes below.

Micro-architecture notes
------------------------

Beat addresses are 8 bits (256 beats). The ingress keeps a 9-bit write pointer
and the sequencer a 9-bit free pointer, and the free space is 256 less their
difference.

The replication buffer's bank is beat address bit 0 and its row is bits 7:1.
Column c of a bank (SRAM c, 0 to 7) holds bytes 8c to 8c + 7. A pair read at
beat address a returns beat a in the low 512 bits and beat a + 1 in the high
512 bits, in the cycle after the read.

Realignment works in 4-byte lanes. A beat pair has 32 lanes, lanes 0 to 15 from
beat a. With the inner frame at byte offset ``off`` (a multiple of 8, or 0 for
a pass-through packet), lane ``off/4 + 16k + j`` of the packet is lane j of
output beat k without a VLAN operation. Push moves the lanes after the tag one
lane up (shift ``off/4 - 1``) and pop one lane down (shift ``off/4 + 1``), and
output lanes 0 to 2 of the first beat come from the unmodified shift. The
sequencer gives each output beat its pair address and lane shift (0 to 15);
strip and rewrite shifts by 0, 4, 8 or 12 lanes, then by 0 to 3, and applies
the edit to lanes 0 to 3 of a first beat.

Floorplan
---------

The block is a 2:1 rectangle, long side on the south edge, sized so that
standard cells and macros fill 60% of the core. The cell area is counted from
the synthesized netlist with every flop at the size of its scan twin, and the
outline is fixed from that count at RTL freeze. The plan had estimated about
80,000 cells (12,000 um2). The frozen RTL with five engines synthesizes to
49,342 cells, and the figures below come from that netlist (run record: A0
from the frozen netlist to sign-off).

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - item
     - size
     - area (um2)
   * - standard cells with scan flops
     - 49,342 cells
     - 8,578
   * - SID ways, 4 x ``fakeram_256x64``
     - 16.72 x 42 um
     - 2,809
   * - flood, split-horizon and rewrite tables, 5 x ``fakeram_256x128``
     - 16.72 x 84 um
     - 7,022
   * - replication buffer, 16 x ``fakeregfile_128x64``
     - 8.36 x 33.6 um
     - 4,494
   * - total
     -
     - 22,904

At 60% this gives 38,173 um2. The outline is set on a 2.16 um grid (eight
rows), which gives a core of 276.48 x 138.24 um at 59.93% and a die of
280.80 x 142.56 um. Placement, repair buffers and taps raise the
utilization to about 62% before the clock tree.

Since freeze the outline is an input of the layout flow, not a result. The
floorplan stage reports the utilization that the netlist gives on the frozen
core and stops above 62%, because placement, the clock tree and repair added
5.7 points on the layout of run a0_route_03 and placement aims at a density
of 68%. The die area of 40,030.8 um2 is one of the specification's limits.

Bands
~~~~~

The core is built in bands that follow the data from the pins northwards.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - band
     - depth
     - contents
   * - pin band
     - 22 um
     - Ingress and egress pin registers byte lane by byte lane under their
       pins, fine shift and VLAN edit, the control group in the middle, and
       the AHB-Lite slave with its synchronizers in the south-east corner.
   * - strip band
     - 18 um
     - Beat-pair register and coarse shift, free of macros.
   * - macro band
     - 96 um
     - Tables at the west end, the buffer row east of them, the SID ways
       north of the buffer row.

The strip band exists for the coarse shift, which needs at least 512
east-west nets across every cut between byte lanes 16 and 59. The band gives
375 M4 tracks (48 nm pitch) and 281 M6 tracks (64 nm pitch). The buffer macros
block only M1 to M4, so M6 also crosses the buffer row, where its straps are
kept sparse.

The south edge carries the 1,165 pins of the ingress, egress and AHB-Lite
interfaces in 272 um, one every 0.23 um on average, on M5. West to east, byte
lane L of ``in_data`` is followed by lane L of ``out_data``, lane 0 at the
south-west corner. The ingress and egress controls and sideband (``in_valid``,
``in_ready``, ``in_sop``, ``in_eop``, ``in_bytes``, the egress controls,
``out_port``, ``out_circuit``, ``out_kind``, ``out_error``, ``out_restart``,
``out_credit``) sit between lanes 31 and 32, and the AHB-Lite group with
``ahb_hclk`` and ``ahb_hresetn`` at the east end. The other 37 ports sit in the
middle of the north edge, west to east: ``scan_in``, ``scan_clk``,
``scan_mode``, ``clk``, ``rst_n``, ``scan_en`` and ``scan_out``, so that the
core clock enters at the middle of the block.

Macros
~~~~~~

The counted area gives a core about 20 um narrower than the plan's, and the plan's
single row of five tables and sixteen buffer macros (at least 272 um with its
channels) no longer fits it. From west to east along the north edge stand the
split-horizon pair, the flood pair and the rewrite table. The rewrite table
faces east into a 6.48 um channel that it shares with the first bank pair.
This puts the rewrite entry's read data next to the buffer row, whose read
addresses it sets in the next cycle, and next to the copy sequencer. The tag
reaches the VLAN lanes three cycles later through registers, so its distance
from the west end of the pin row costs nothing. The table group is 103 um
wide.

The sixteen buffer macros stand east of the tables, directly behind the strip
band, as facing bank pairs of 8.36 + 6.48 + 8.36 um. Pairs 0 to 6 stand back
to back in one row, 163.5 um wide, and pair 7 stands in a second tier above
pair 6, which leaves 9.4 um of core east of the row. A pair's channel carries
about 400 pin wires: it holds no rows, and a soft placement blockage 5.4 um
deep keeps the first placement off its south mouth, where the wires leave
for the strip band. Repair buffers may still go there. The four SID ways stand as two
facing pairs, flush with the north edge from the rewrite table's channel
eastwards (80 um), so the SID-to-flood chain crosses only the rewrite table.
The header engines and the lookup fill the rows between the ways and the
buffer row, the north-east, and the bands.

The macro columns fit the 138.24 um core with room for logic:

.. list-table::
   :header-rows: 1
   :widths: 25 55 20

   * - column
     - stack, south to north (um)
     - rows left
   * - table
     - bands 40, rows, halo 2, table 84, edge 0.24
     - 12.0 um
   * - buffer and SID way
     - bands 40, gap 3.2, buffer 33.6, halos, SID way 42, edge 1.2
     - 14.2 um
   * - two tiers
     - bands 40, gap 3.2, buffer 33.6, gap 5.3, buffer 33.6, halo
     - 20.6 um

Every macro is placed in R0 or MY. The SRAMs have their pins on M4 along one
vertical edge (the west edge in R0), so the left macro of a pair is MY and the
right one R0, and the two face a shared pin channel of at least 5 um. Other
edges keep a 2 um halo, except the back edges of pairs, which carry no pins
and stand together, at least 24 nm apart (M4 spacing, since each SRAM's M4
obstruction reaches its edge) and on the common step of sites and M5 tracks. R90 is avoided because it would turn the pin edge
horizontal, with M4 pins at 48 nm spacing that only M5 could reach, one track
per pin, which this flow has not tried. The macro and pin placement, regions
and keep-outs are scripts that find instances and ports by query.

Grid
~~~~

M1 and M2 rails follow the rows. M5 and M7 straps run north and south over the
whole core and M6 straps east and west. Over every buffer SRAM, the second
tier included, a macro grid adds M5 straps three times as dense as the core's
(0.312 um every 1.44 um), and the M6 straps stay at one pair every 10.8 um, half
the platform's density, to leave M6 tracks for the coarse shift. M7 straps are
0.544 um wide every 5.4 um. The chip's M8 and M9 straps run over the block, and the block's supply
pins are on M9. Signals route on M1 to M7 only.

The buffer SRAMs need the denser straps because they draw about 200 mA of the
block's 360 mA per rail (estimate, from the figures under Power) in 4,500 um2,
about 45 mA per 1,000 um2 against about 10 mA per 1,000 um2 for the block as a
whole.
The strap pitches are set in the grid script and confirmed by the static IR
analysis.

Spare cells
~~~~~~~~~~~

A0's base layers carry spare gates, so that a functional fix after tapeout
needs new metal masks only. The spares stand in clusters of 20 cells. Each
cluster holds the gates that the likely fixes need: a changed compare in a
header engine or the SID lookup (XOR2, XNOR2, NAND2, NOR2), a mask or enable
bit in the flood pruner or the copy sequencer (AOI21, OAI21, AOI22, OAI22), a
changed field in strip and rewrite (AO22 with an inverter as a 2:1 select,
since the kit has no MUX2), drive for a longer wire (inverters and buffers in
two strengths) and new state bits (scan flops).

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - cell
     - per cluster
     - use in a fix
   * - INVx2, INVx4
     - 2, 1
     - inversion, select polarity, drive
   * - BUFx2, BUFx4f
     - 1, 1
     - drive and delay
   * - NAND2x1, NOR2x1
     - 2, 2
     - compare reduction, masks, the reset term of a spare flop
   * - AOI21x1, OAI21x1, AOI22x1, OAI22x1
     - 1 each
     - enable and mask terms
   * - AO22x1
     - 1
     - 2:1 select, with a spare inverter
   * - XOR2x1, XNOR2x1
     - 1 each
     - compare bits, parity
   * - SDFHx1
     - 2
     - new state bits
   * - TIEHIx1, TIELOx1
     - 1 each
     - hold every spare input of the cluster

The placement stage places the clusters after global placement, as fixed
cells. One cluster goes near each point of an 8 by 4 grid over the core where
a register lies within 30 um, one beside each unit that has none yet, and
more until no register is farther than 30 um from a cluster's centre. In the
channels between SRAMs a cluster is cut into up to ten narrower rows. Each
unit (ingress, header engines, SID lookup, flood pruner, copy sequencer,
replication buffer, strip and rewrite, configuration registers and AHB-Lite
slave) must be the nearest unit of at least one cluster, where the nearest
unit of a place is the unit of the nearest cell that carries a unit's name.
The spares come to about 1% of the placed standard cells.

Every spare input is on the cluster's tie-high or tie-low net and every
spare output is open. The logic spares and both tie nets are dont-touch, so
no repair sizes, buffers or removes them.

A spare flop is a clock-tree sink from the start. Its clock pin joins the
root clock net of the nearest registers' domain before the tree is built, so
the tree builder balances it with its neighbours, and D, SI and SE are tied
low. A fix in metal then rewires only D and the QN output, and the clock tree
and its timing stay as signed off. Apart from the reset synchronizers, the
block's registers take their reset through their D logic from the domain's
synchronized reset, and a spare flop does the same through a spare NAND2 or
NOR2 on D (QN inverts, so the reset value sets the choice). The spare flops stay off the scan chains, and
the scan checks count them apart, until a fix in metal stitches one into a
chain (A1 and B1 do, section Revisions A1 and B1), when it counts as a chain
flop.

``make spare-check`` writes each revision's spare table from its routed DEF
(instance, master, location, cluster, nearest unit and a spare flop's clock
net) and checks the ties, the open outputs, the tie nets, the 30 um reach,
the units, the share and the likely fixes.

*Likely fixes.* ``flow/spare_fixes.txt`` lists the fixes that the mix is
meant for, each with the registers whose D logic it changes and the gates it
needs: a changed 8-bit compare in each header engine and in the SID lookup
(8 XOR or XNOR, 5 NAND2, 2 NOR2, an inverter), a mask of one port byte in the
flood pruner (8 NOR2, AOI21 or OAI21 and an inverter), a 12-bit field of the
rewrite (12 AO22 and an inverter), an enable term of the copy sequencer, a
new configuration bit (a scan flop, an AO22 and a reset gate) and a hold fix
(two delay cells). A fix is met when the clusters within 30 um of at least
one of its registers hold its gates. The mix above meets 6 of the 11 on A0's
layout of release 1.1. The other five are listed misses of that layout: three
header engines find 4 of 8 XOR or XNOR bits in their two clusters, the tag
field finds 8 of 12 AO22, and no cluster holds a delay cell. By count at the same
cluster places, two XOR2, two XNOR2, three NAND2, two AO22 and one HB1 delay
cell a cluster (23 gates, about 1.2% of the cells) would meet all eleven; it
needs the base layers laid out again, was not laid out and is not in this
release.

Decoupling capacitance
~~~~~~~~~~~~~~~~~~~~~~

The decap that A0 carries is derived from the charge that its standard cells
and clock tree draw in a core cycle at B0's period (709.2 ps), the droop that
the cells may see within a cycle, and the capacitance that the cells at rest
already hold between the rails. The SRAMs are left out: their charge is the
macros' own to decouple, and the fakeram views model no internal
capacitance.

*Charge.* Sign-off's power on the workload at TT (run signoff_full_3) gives
5.7 mW in the clock tree, 8.6 mW in the registers and 5.0 mW in the logic at
A0's period. Divided by V² f, that is a switched capacitance of 8.62, 13.00
and 7.56 pF a cycle, which holds at any period. The flow prices every cell at
SS and FF with the same activity, and where FF switches more (by 9%, 5% and
3%) the need takes the FF figure.

*The share that must come from decap.* The grid delivers the mean current,
as the static analysis assumes, so the decap must hold the charge that is
drawn faster than that. The clock tree and the registers' clock pins draw
theirs in two bursts, at the rising and the falling edge, half a cycle
apart, so one burst is half the charge. The tree's burst spreads over its
insertion delay (about 200 ps at FF), and the grid delivers 200/709 of it in
that time, which leaves 0.36 of the tree's charge and 0.50 of the registers'.
The logic switches over the cycle after the rising edge, and we count half
of it as local.

*Droop.* Sign-off times the block at SS, 0.63 V, 10% under the nominal 0.70 V,
so the cells may see up to 10% less than nominal. We take 3% for the static
drop between the rails, which leaves 7% for the droop within a cycle. The
limit is 3% on each rail, but the two rails' measured drops add to under 3%
(1.26% on VDD and 0.93% on VSS in run signoff_full_3), and the budget holds
only while they do. With both rails at their limit the droop allowed would
be 4% and the need about 249 pF, more than the frozen outline holds. The
budget also holds only while the chip keeps the block's M9 supply pins at
nominal, as the static analysis assumes. A chip that cannot must take its
own droop out of the block's 7%, and the integration notes say so.

*Quiet cells.* ngspice gives each cell's small-signal capacitance between
VDD and VSS at rest, at 100 MHz and 1 GHz and at each corner (TT counts
here), with its inputs on the rails and its outputs open, from the kit's
extracted netlists and BSIM-CMG models (``flow/cell_capacitance.csv``, made
by ``make cell-capacitance``). The registers hold 52.9 pF and the logic
70.8 pF. A class's switched capacitance is at most the part of its own that
moves in a cycle, so 0.74 of the registers' and 0.89 of the logic's stays at
rest and counts. The clock tree's cells count for nothing, and the wires'
capacitance is not counted.

.. list-table::
   :header-rows: 1
   :widths: 22 16 14 14 18 16

   * - class
     - switched, TT
     - FF over SS
     - local share
     - against 7% droop
     - quiet cells
   * - clock tree
     - 8.62 pF
     - 1.09
     - 0.36
     - 48.1 pF
     - none
   * - registers
     - 13.00 pF
     - 1.05
     - 0.50
     - 97.3 pF
     - 39.1 pF
   * - logic
     - 7.56 pF
     - 1.03
     - 0.50
     - 55.6 pF
     - 63.0 pF
   * - total
     -
     -
     -
     - 201.0 pF
     - 102.3 pF

The need is therefore about 99 pF of decap for the whole block. The routing
stage computes it per tile of 34.56 x 34.56 um (8 by 4 over the core), from
each tile's share of each class's power at SS, less its quiet cells, after
the repairs on the global routes and before detailed routing. Decap cells
(DECAPx10 down to DECAPx1, 9.7 to 16.9 fF per um2 at TT) then go into the
tile's gaps with 5% headroom: first beside the clock tree's buffers and clock
gates (within 5 um), then in the strip band and the bank-pair channels (row
pieces under 10 um wide), then anywhere. Every gap keeps one site free for
later sizing and hold cells. A tile whose gaps cannot hold its need, as in
the dense strip band or beside the clock root under the tables, takes the
gaps left in the tiles up to three away. The M8 and M9 straps (1.6 um every
10.8 um, 8.4 and 8.9 mOhm a square) join tiles 104 um apart through about
0.17 Ohm, so 10 pF there answers within about 2 ps, far inside the clock's
burst. Fillers take what is left. ``make decap-check`` holds every tile's
decap to its need and draws the map.

Timing budgets
--------------

At B0's 709.2 ps, less the 3% setup uncertainty (21.3 ps), a path between
registers has 687.9 ps. A0 is built against 740.7 - 22.2 - 15 = 703.5 ps, with
the 15 ps of extra margin explained below.

The SRAM views are typical only and are derated by 10%, so the clock-to-output
delay of 218 ps becomes 240 ps and the 50 ps setup becomes 55 ps. The plan
tapped every SRAM clock about 40 ps ahead of its input registers, to save
hold buffers at the SRAM inputs. The layout does that for the four flood and
split-horizon tables only, where their inputs miss hold and setup can pay
(up to 40 ps each). The rewrite table, SID ways and buffer SRAMs are clocked
with their input registers, because the rewrite table's address ends the
tightest path. An early clock costs its lead on every path into the SRAM and
gives it to every path out of one.

.. list-table::
   :header-rows: 1
   :widths: 38 8 20 34

   * - path
     - cycle
     - estimate
     - effect of the early SRAM clock
   * - SID way output, 36-bit compare, way select, flood address setup
     - 5
     - 470 to 635 ps
     - none, both ends are SRAMs
   * - pruned bitmap, 256-bit find and clear, rewrite address
     - 7
     - about 580 ps
     - 40 ps more, about 620 ps
   * - beat-pair register, coarse shift across the row, register
     - 10
     - about 430 ps
     - none (wires up to about 250 um)

All three fit 687.9 ps by estimate, and the first trial placement records
their wire lengths.

Ports
~~~~~

The port budgets count from the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - ports
     - outside
     - inside at A0
     - inside at B0
   * - ingress and ``out_credit`` inputs
     - 40%
     - 444 ps
     - 426 ps
   * - egress and ``in_ready`` outputs
     - 45%
     - 407 ps
     - 390 ps
   * - AHB-Lite inputs and outputs
     - 2.0 ns
     - 2.0 ns
     - 2.0 ns

Every ingress and egress port is registered at its pin, so the inside path is
a buffer and a short wire, and what these budgets really hold is the skew at
the port registers, which sign-off checks. The AHB-Lite slave has 2.0 ns less
120 ps uncertainty for its address-phase decode.

Crossings
~~~~~~~~~

The only paths between ``core_clk`` and ``fabric_clk`` are the handshake lines
and the held address, data, read data and error. The core acts on the held
lines no earlier than the second core edge after its synchronizer first
samples the request, so they must settle within two core periods of the
request, 1,418 ps at B0. The limit of 1.4 ns stays under that, and the
constraints use 1,000 ps, which leaves the held lines more than half a B0
period to settle before the core acts on them. The lines back to the fabric
have two fabric cycles (8 ns) and take the same bound. The ``rst_n`` wiring to
the two reset synchronizers is bounded by 700 ps, under one B0 period.

Margin for the B0 ECO
~~~~~~~~~~~~~~~~~~~~~

From A0 to B0 the period shrinks by 31.5 ps and the usable period by 30.6 ps
(718.5 to 687.9 ps). With A0 built against 703.5 ps, a path that just meets
A0's target is 15.6 ps short at B0. An LVT to SLVT swap gains only 4 to 8 ps
per cell at the slow corner, so such a path needs two to four swaps, and a
path whose cells are already SLVT needs sizing or buffering. A0 therefore
keeps SLVT under 15% of cells. That also leaves 13 points below the 28% cap,
about 7,000 cells of A0's 54,500 placed instances, three times the whole ECO
budget, so the cap does not bind B0.

The ECO may change 4% of A0's instances. The placed A0 holds about 54,500
(45,791 synthesized cells with taps, repair buffers and scan-enable buffers),
and the clock tree and hold repair add more, so the budget is about 2,200
instances, counted from the routed database that B0 starts from. Every A0
layout records the number of instances on paths that fail at 709.2 ps, and
that figure must stay under about 1,450 (70% of the budget). That keeps the
rest for hold repair after the swaps and for paths that a round uncovers. If
A0 cannot meet it, A0 is repaired with more than 15 ps of extra margin. The
1,500 added cells are about 2.7% of the instances.

Power
-----

Sign-off counts each SRAM at its Liberty power plus an allowance of 1.5 mW. The Liberty charges 2.69 pJ a cycle on each clock pin and 0.13 mW of
leakage, and the views are typical only, so the figures below are estimates.

.. list-table::
   :header-rows: 1
   :widths: 26 8 14 14 14 12 12

   * - macro
     - count
     - clock at 1.35 GHz
     - leakage
     - allowance
     - each
     - total
   * - table, one clock pin
     - 9
     - 3.63 mW
     - 0.13 mW
     - 1.5 mW
     - 5.3 mW
     - 47 mW
   * - buffer, two clock pins
     - 16
     - 7.26 mW
     - 0.13 mW
     - 1.5 mW
     - 8.9 mW
     - 142 mW

With every SRAM clock running, the macros take about 190 mW. The table SRAM
clocks are gated by their enables, so this is a bound. With about 60 mW of
logic (estimate) the grid is sized for about 250 mW, about 360 mA a rail at
0.7 V. The static drop must stay within 3% per rail, 21 mV at the typical
corner, counted from the block's M9 supply pins. The chip's drop to those pins
adds to it and is budgeted by the chip.

The grid is frozen for B0, so A0 must already meet 3% with its power scaled to
1.41 GHz plus an allowance for the ECO. Everything but the 37.5 mW of SRAM
allowances scales with the clock, 212.5 mW x 1.41 / 1.35 = 221.9 mW, which
adds 9.4 mW (3.8%). The ECO adds up to 1,500 cells (about 2.7% of the
instances) and changes up to 4%. If every changed cell doubled its power, the logic's
63 mW at 1.41 GHz would grow by about 6%, 4 mW (estimate). A0's static drop is
therefore checked at about 263 mW, which is the same as holding it to about
20 mV at 250 mW. The project's own IR check scales A0's power this way and runs the
static analysis on A0's routed database.

Test
----

Every flop is a scan flop except those of the two reset synchronizers, which
have an asynchronous clear that ASAP7's scan flops lack. The two plain flops
after each reset synchronizer are on the chains, and ``scan_mode`` holds their
output inactive. There are 16 chains. Core flops take chains 0 to 14 and fabric
flops chain 15, so no chain crosses a domain. The 13,038 scan flops of the
frozen netlist give core chains of 862 or 863 flops, which load in 8.6 us at
100 MHz, and chain 15 holds the 95 fabric flops.

Placement stitches the chains by location, in stripes that run down and back
up the core. Once the clock tree is built, the flops between each chain's two
ends are grouped by the clock-tree leaf that drives them, each group where its
first flop stood, and stitched again. A link between two leaves carries the
skew between them and the 5% derate on the part of the tree that they do not
share, 13 ps at FF on average, and on the layout before this step 5,540 of
the 6,357 links that needed hold cells were such links. Regrouping leaves
about 1,300 links between leaves, and the same-leaf links need no hold cell.
The ends stay where placement put them.

No chain ends on the first stage of a synchronizer, because a value that this
stage captures from the other domain must pass one more flop before it
reaches a scan output. In shift mode the clock muxes give both domains
``scan_clk``, and every clock gate's test enable takes ``scan_en``, so every
chain shifts on one clock.

``scan_clk`` enters at the middle of the north edge, but the fabric clock mux
stands by ``ahb_hclk`` at the south-east corner. The port's buffer is a
BUFx12f, and the clock tree stage places BUFx12f repeaters about every 40 um
along the way to each clock mux before it builds the trees, so that the
fabric domain's shift clock does not trail the core domain's over a long
plain net. Hold is repaired in both modes at both corners, after the tree
and again on the global routes. The second repair aims at 6 ps over the
constraints' 8 ps uncertainty: on the earlier layout sign-off's hold ended
3.2 ps under the flow's figure at that repair, in both modes. Hold repair
may use the kit's hold buffers (HB1xp67 to HB4xp67), which the flow bars
elsewhere. They give two to three times the delay of a BUFx2 for their area.

Two simulations are the project's own scripts, outside the sign-off command:

* a shift simulation of the routed netlist that loads a pattern into every
  chain and checks it at every scan output after the chain's length,
* a short four-state simulation, starting with every flop and SRAM output
  unknown, which applies both resets and checks that no control output
  (``in_ready``, ``out_valid``, ``out_sop``, ``out_eop``, ``out_error``,
  ``out_restart``, ``ahb_hreadyout``, ``ahb_hresp``) is unknown after reset.

Timing ECO for B0
-----------------

B0 starts from A0's routed database. A0's RTL and scripts stay as they are,
so make still rebuilds that database, and the ECO is a script that works on a
copy of it. B0 changes no RTL, because it only repairs timing.

The ECO runs at most three rounds. Each round first repairs slew, load and
fanout, then setup at 709.2 ps, first by swapping cells to a faster threshold
voltage, then by resizing, and last by adding buffers, and then hold in both
modes at both corners. It then legalizes the new and changed cells alone,
routes their nets again, extracts and times the result. A round runs only
while setup, hold or an electrical limit is missed.

The outline, macros, pins, clock tree and grid stay frozen. The changes are
counted against A0 over all rounds together:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - count
     - limit
   * - instances whose cell or location differs from A0, or that are removed
     - at most 4% of A0's instances
   * - instances added
     - at most 1,500
   * - SLVT cells
     - at most 28% of cells

Each round's netlist is proved equivalent to the frozen RTL. The proof holds
``scan_mode`` and ``scan_en`` at 0 and leaves ``scan_out`` out, because the
chains are stitched in the layout and the RTL drives ``scan_out`` to zero. B0
is signed off with its own configuration, which has the same limits as A0,
the 1.41 GHz clock and a frozen table for what the ECO may not change. Its
setup uncertainty on ``core_clk`` is 21.3 ps, the limit's figure, since 3%
of 709.2 ps is 21.276 ps. Power is judged on the workload run at 709.2 ps. If B0
still misses after the third round, the miss stays listed as pending with its
best figure, and B0 is handed over from its best routed database.

Revisions A1 and B1
-------------------

A0 and B0 end the walk with code 6 at every routing header whose routing type
is not 4. "Internet Protocol, Version 6 (IPv6) Specification" (RFC 8200),
section 4.4, asks a node to skip a routing header of an unrecognized type
whose Segments Left is zero and go on to the next header, so a packet whose
inner frame follows a type 0, 2 or 3 header with Segments Left 0 is passed
through where it should be decapsulated. A1 and B1 correct that in metal
alone, on the spare cells that A0's base layers carry. A1 is A0's routed
database with the fix, at 1.35 GHz, and B1 is B0's with the same fix, at
1.41 GHz. A0 and B0 stay as released.

The behaviour is in the interface document (sections Pass-through reason
codes and Registers). A skipped routing header is walked like any other
extension header: its length, its next header, the seventh-header rule and
the window rule all apply. ``CONTROL[17]`` ``RH_STRICT`` (reset 0) brings back
A0's behaviour. A0 and B0 read the bit as 0, so software tells the revisions
apart by writing 1 and reading it back.

*Logic.* In the header engine the code 6 condition of a routing header was
``cur_routing & ~type_ok`` at the walk position. It becomes
``cur_routing & ~type_ok & (~sl_zero | RH_STRICT)``. The layout already holds
both roots of the walk step, ``cur_routing & ~type_ok`` and
``cur_routing & ~sl_zero``, so each engine needs one more gate level,
``root6 & (root7 | RH_STRICT)``, after them. ``RH_STRICT`` is a new register in
the configuration registers, loaded from write data bit 17 whenever the
control word loads (a core reset loads zero) and read back in bit 17 of
``CONTROL``. The RTL change and the matching testbench change are patches
(``eco/rtl.patch`` and ``eco/bench.patch``) that make applies to a copy of the
frozen sources. The patched RTL is synthesized only to prove the layouts
against.

*Gates.* The fix uses spare cells only, and changes metal and vias alone:

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - function
     - spares
     - placed
   * - each engine's select, ``~((root7 | RH_STRICT) & root6)`` and an
       inverter that drives the old root's three loads
     - OAI21x1 and INVx4 (AOI22x1 or OAI22x1 where a cluster's OAI21 is
       taken)
     - the cluster with the least distance to the root's driver and loads,
       engines with the least walk-step slack choosing first
   * - ``RH_STRICT`` flop and its hold select
     - SDFHx1, NAND2x1, OAI21x1
     - the cluster nearest the engines, because the walk step is a one-cycle
       loop and the configuration path has hundreds of ps to spare
   * - drive of the bit to the five engines, and back to the read select
     - two INVx2
     - the flop's cluster
   * - read back: ``D(ack_rdata[17]) | page0 & word1 & load & ~write & RH_STRICT``
     - two NAND2x1, NOR2x1, AO22x1
     - the cluster nearest the read data register

The flop takes its reset as every other register does, through its D logic:
the control word's clock gate opens on a core reset, and the configuration
registers' shared write value is forced to zero while the core reset is
asserted, so the flop loads zero like every other bit of ``CONTROL``. The
flop holds the bit itself. Its only output is QN, so the select is built
inverting, ``D = ~((load | QN) & ~(load & write17))`` on a NAND2x1 and an
OAI21x1, and two spare INVx2 drive the bit to the engines and back to the
read select. The flop's clock pin stayed on the core clock tree where A0 put
it, so the tree is unchanged. The stage finds every net by query on the
routed database, not by name: it takes each engine's roots as the first nets
that see all 27 slots of a field and checks their function by simulating
their cone from the cells' Liberty functions, finds the read data register's
load condition as the net that equals "D no longer follows the register",
and the address decodes by their function. The equivalence proof of each
layout against the patched RTL then checks the whole. The flop joins the core
scan chain whose link passes nearest, in metal, and the revision's chain file
records it.

*Timing.* The walk step of each engine is a one-cycle loop, so the stage
times it before it chooses the gates. Setup slack through the two roots at SS
before the fix, in ps:

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - start
     - engine 0
     - engine 1
     - engine 2
     - engine 3
     - engine 4
   * - A0 (740.7 ps)
     - 103.8
     - 71.6
     - 113.0
     - 132.4
     - 101.0
   * - B0 (709.2 ps)
     - 73.2
     - 40.8
     - 82.4
     - 101.8
     - 70.4

The select and the wire to a cluster up to 35 um away cost 40 to 80 ps, so
B0's tightest engines come close to zero. The fix's nets may use every
signal layer up to M7: the incremental detailed router reroutes neighbours on
M5 to M7 in any case, and the low resistance of M5 and M6 is worth 10 to 20
ps on these selects. Hold is not at risk on these paths (over 60 ps at FF).
The runs of each revision give the slack after the fix.

*Masks.* No cell is added, removed, moved, resized or swapped, and decap, fill
and taps stay. The base layers are therefore A0's (B0's for B1). The masks
that change are M2 to M7 and V1 to V6: M2 to M4 and V1 to V3 for the spare
inputs and outputs, and M5 to M7 because the router reroutes the touched
nets and some of their neighbours there. M1 may change, but does not: every
new V1 lands within a cell's M1 pin, so the M1 mask is A0's. The grid on M8
and M9 does not change. ``make masks-a1 masks-b1`` compares each revision's
GDS with its start's layer by layer and fails if any drawing layer other
than M1 to M7 and V1 to V6 differs (run masks_01). With every other
net held as fixed special wiring while the fix is routed (the stage's
``FIX_HOLD_NETS=1``), M5 to M7 still change on the fix's own nets, because
the router reroutes the nets that only gain a pin as well as those that lose
one, even with the fix's nets kept to M2 to M4; the hold costs the walk
steps 3 to 26 ps and is not used (runs b1_hold_01 and a1_hold_01). Holding
M5 to M7 would need those nets to keep their old wires and gain branches.

*Sign-off.* A1 and B1 have configurations of their own with the same limits
as A0 and B0, which sign off the patched RTL and its netlist, and a frozen
table on A0's and B0's final layouts for the base layers, clock tree, ports,
pins, pin order and outline.


Revision C0
-----------

C0 is a new base-layer stepping for lower power. Its function is that of A1
and B1, with the routing-header fix now in the RTL, and it runs at B0's
period (709.2 ps, 1.41 GHz) in both port modes. It keeps A0's outline, pins,
pin order, M8 and M9 grid, the 25 SRAMs at their sizes and places, and the
register map, so it drops into the chip where A0 and B0 stand. Its limits
are B0's, with two goals added: at most 110 mW on the workload run and at
most 10,000 um2 of standard cells.

*Where the power went.* On the workload run B1 takes 186.8 mW (run
signoff_full_6), and the 16 buffer macros take 124.1 mW of it. Their Liberty
views charge 1.345 pJ on every edge of each read and write clock pin, used
or not, so the 32 free-running clock pins alone come to about 121 mW at
1.41 GHz. The ports are idle through configuration, about half of the run,
and busy only in part of the traffic phases (run power_b1_01 gives the
duty of each port by phase). The table SRAMs' clocks were already gated by
their enables. So C0 gives every buffer macro port a clock gate of its own.

*Buffer clock gates.* Each of the 16 buffer macros has two integrated clock
gates, one for its read clock and one for its write clock, 32 in all:

.. list-table::
   :header-rows: 1
   :widths: 18 32 26 24

   * - gate
     - enable
     - clock
     - stands
   * - read, both banks
     - ``rd_en``, the copy sequencer's beat issue
     - ``core_clk`` behind the root mux
     - beside the macro's ``rclk`` pin
   * - write, even bank
     - ``wr_en & ~wr_addr[0]``
     - ``core_clk`` behind the root mux
     - beside the macro's ``wclk`` pin
   * - write, odd bank
     - ``wr_en & wr_addr[0]``
     - ``core_clk`` behind the root mux
     - beside the macro's ``wclk`` pin

A gate's enable is the same signal as its port's ``ren_in`` or ``wen_in``,
so a port gets an edge in exactly the cycles that it reads or writes. The
ports keep their enables, and a read and a write of one row in one cycle
still return the old word in the model. In silicon a write lead puts the
write clock ahead of the read clock, so the outcome of a read of the row
being written in the same cycle is undefined. The copy sequencer reads such
a row only as the second beat of a pair past the last written beat, which
it never uses. The gates are the kit's ICG cells
(instantiated as ICGx1 in the RTL's clock gate wrapper, sized to ICGx5 by
the clock tree stage), and their test enable takes ``scan_en``, as every
other gate of the block does. In shift mode every gate is therefore open and
the buffer macros are clocked on every ``scan_clk`` cycle, as in A0 to B1.
Their contents are not on the chains and are not kept across a shift.
Capture is not a signed-off mode.

The gate's latch is open while its clock is low and closes on the rising
edge. The enable leaves core-clock registers on a rising edge and must
settle before the next rising edge reaches the gate, which sign-off times as
a clock-gating setup check, and hold past that edge, its clock-gating hold
check. Because the gate stands at the macro's pin, its clock arrives one
gate delay ahead of the macro's, so the enable has that much less time than
the macro's own enable pin had in B1. ``rd_en`` fans out to 16 gates and 16
enable pins.

While the core reset is asserted the copy sequencer issues no beat and the
ingress writes none, so every gate is shut from the first cycle after reset
asserts. An access whose enable was latched in the cycle in which the reset
asserts completes on that edge, into a buffer whose pointers the reset
clears. The buffer holds no state that outlives a reset.

*The buffer model.* The locked model of the buffer macro checks that a
port's inputs have not moved since its last clock edge, which assumes a
clock that ticks every cycle. C0 simulates with a model of the same macro
whose check holds for a gated port (``tests/models/fakeregfile_128x64.sv``):
at each edge with the port enabled, the inputs must have last moved a whole
number of core periods earlier, and exactly one period earlier if they moved
since the port's previous edge, and an access that is presented must get its
edge within one period. ``make model-check-c0`` shows that the check passes
a gated sequence and fails an input that moves half a period after an edge
while the clock is open, a gate that opens a cycle late and a gate held
shut, on each port.

*RH_STRICT.* In C0 ``RH_STRICT`` is an ordinary bit of the control register.
It shares the control word's clock gate with ``pass_port``, loads write
data bit 17 whenever the control word loads, loads zero on a core reset
(the shared write value is forced to zero then) and reads back in bit 17 of
``CONTROL``. Its behaviour, reset value and ordering against traffic are
those of A1 and B1 (Slider-DECAP interface, section Registers), where the
bit is a spare flop on the ungated clock with its hold select built in D.

*RTL changes.* C0's RTL is A1's patched RTL with ``eco/c0_power.patch`` on
top, which make applies to a copy of the frozen sources after the fix's
patches:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - change
     - reason
   * - a read and a write clock gate for each buffer macro, in the
       replication buffer, with ``scan_en`` as their test enable
     - the power record of B1 (run power_b1_01): about 121 mW of 186.8 mW
       in the 32 free-running buffer clock pins
   * - the buffer macro wrapper takes a read and a write clock
     - a gate for each port
   * - ``RH_STRICT`` loads with ``pass_port`` behind the control gate
     - the fix of A1 and B1 (section Revisions A1 and B1, review findings
       56 to 65) made in the RTL, where a spare flop stood in for it

*Clock tree.* C0's tree is built as A0's: LVT buffers, a 40 ps skew bound,
and every SRAM taken off the tree before it is built and hung on the
register tree afterwards by a feeder from a chosen tap. A buffer pair's
four gates come off with their two macros, and each gate is placed at its
macro's pin. The channel holds no rows, and legal placement puts the gates
in the nearest rows at the channel's north end. The pair's read gates and its write gates hang as two groups,
each fed by a buffer of its own, so each port is clocked against the
registers that launch into it. A write port whose inputs miss hold before
repair, while its inputs and gates have setup slack, is clocked up to 30 ps
ahead of its registers, as the flood and mask tables are. The read ports
stay on time, because the read address ends the tightest path of the
block. The tree's insertion at SS from the ``clk`` pin is about 345 ps on
A0's tree (run a0_route_05): the port buffer and the root mux take 85 ps
before the root, the first branch runs about 95 um south from the pin at the
middle of the north edge, and the builder pads the free branches to the
gated ones. C0 aimed at 250 ps and did not get there: its tree comes to
336 ps at SS at the clock tree stage (run c0_route_02). The pin and its
place are A0's, the root mux is in the RTL, and a tree 85 ps shorter would
also move every port's timing against B0's, which the chip is balanced to
(review finding 70). Of the builder's own settings, a looser skew bound
saved nothing and larger sink clusters saved 14 ps for twice the shift skew
(run c0_route_02).

*Hold.* Hold is repaired as in A0, at the clock tree stage on placement
parasitics and again on the global routes, at 6 ps over the constraints'
uncertainty. On A0 about 2,000 hold cells stand over the chains' need
(``make hold-classes``, run a0_route_05): cells placed at the tree stage on
paths that meet the margin on the global routes, SRAM write inputs against
the macros' 50 ps library hold, and scan links between two clock-tree
leaves. C0 takes them out at these causes. At the routing stage, after the
repair, a hold cell that stands alone between two other cells is removed
when its worst hold path's slack, less the cell's own delay, still clears
the margin by 2 ps, and the repair then mends any end that the estimate
missed. The write leads above remove the SRAM input cells, and scan links
keep the regrouping by leaf.

The trim found the larger cause. On C0's first layouts the routing stage's
repair found 8 ends under the margin and placed 1,929 hold cells, because
the router's repair also pads ends that meet the margin narrowly. C0's
repairs, at the tree and on the global routes, mend only the ends that miss
the margin (a setting of the router's own, in the tools folder). Most ends
then sit at the margin, and detailed routing took up to 5.5 ps of it at FF,
so C0's routing stage aims at 10 ps where A0's aims at 6. C0 carries about
1,800 hold cells against A0's 5,097 (run c0_route_02).

*Spares.* C0's clusters hold the mix that meets all eleven likely fixes of
``flow/spare_fixes.txt`` (section Spare cells): two XOR2, two XNOR2, three
NAND2, three AO22 and an HB1xp67 delay cell, 24 gates and 26 cells with the
ties. The third AO22 is there because C0's tag registers have four clusters
within reach where A0's had eight. The spare-cell check of C0 takes no
listed miss. A unit's own cluster must stand 3 um nearer the unit's cells
than any other unit's, where the unit allows it, because the second
placement moves cells around the fixed clusters. On one C0 layout it moved
the AHB-Lite slave's cells so that its cluster counted for its neighbour.

Every spare flop joins the scan chain of its clock domain after the chain
flop nearest to it, at placement, so a fix that takes one is already
scanned. Its SI and SE come from the chain, its QN drives the next SI, and D
stays tied low until a fix wires it. The regrouping by clock leaf then
treats it like any other chain flop, and hold repair may put buffers into
its links. A spare flop never becomes a chain's last flop, so every chain
keeps its end, its scan_out buffer and the rule on synchronizer first
stages. The spare check of C0 reads the chain file and follows each
stitched flop's SI and QN through buffers and pairs of inverters to its
chain neighbours.

*Floorplan.* The outline, pins, SRAM places and grid are A0's. Two things
differ. The split-horizon and flood pairs' channels get a soft placement
blockage 5.4 um deep below their mouths, as the bank pairs' channels have,
because C0's first global route overflowed by one M3 track at the flood
pair's mouth. And the 41 clock gates that drive a single SRAM clock pin (32
buffer ports, 9 tables) go to their pins right after the first global
placement, where the clock tree stage puts them anyway, so that the spare
clusters and the repairs see them in their place.

*Decap.* The routing stage derives C0's decap from C0's own power on the
workload at its period (clock 5.25, registers 9.03, logic 4.23 mW, run
c0_route_01) with A0's method. The measured static drops of both rails
(0.50% at most on either) add to under 3%, so the 7% droop stands. The
derivation with the corrections of review findings 44 to 49 (both rails,
one current model for the local shares, the SRAMs' charge, a bound on the
quiet credit, the gate wake-up and mixed corners) is recorded against the
placed decap tile by tile in run c0_decap_01 and by ``make decap-need-c0``.
With the measured drops the corrected need of the standard cells fits the
free rows. With both rails at the 3% limit, or at the wake-up of the buffer
gates, it does not, and the charge that the SRAM clock pins draw at an edge
is several times what the free rows could hold. The macro views model no
internal capacitance, so that part stays with the macros and the chip.

*Sign-off.* ``signoff/slider_decap_c0.toml`` includes C0's locked limits
(B0's, with the power and cell-area goals) and signs off both modes. It
takes the gated buffer model for the buffer macros, holds the ports, pins,
pin order, outline and V7 to M9 to A0's final layout, and plants three
faults: the routing fix undone and one bank's write gate held shut, which
the bench must catch, and an odd-bank write enable that no longer waits for
a write, which ``make gate-checks-c0`` must catch (the bench with the
buffer's gate checks bound in).

Revision D0
-----------

D0 is the 1.6 GHz speed grade, a new base-layer stepping for the chip's
next port mode. Its function is C0's exactly: the routing-header fix,
``RH_STRICT``, the buffer clock gates and the register map. It keeps A0's
outline, pins, pin order, M8 and M9 grid and the 25 SRAMs at their sizes, so
it drops into the chip where A0, B0 and C0 stand. Its limits are C0's with
the core clock at 625.0 ps and C0's power goal of at most 110 mW on the
workload run. Software sees no change.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - C0
     - D0
   * - core clock period
     - 709.2 ps
     - 625.0 ps
   * - setup uncertainty (3%)
     - 21.3 ps
     - 18.75 ps
   * - register to register
     - 687.9 ps
     - 606.25 ps
   * - ingress and ``out_credit`` inputs (40%)
     - 283.7 ps outside
     - 250.0 ps outside
   * - egress and ``in_ready`` outputs (45%)
     - 319.1 ps outside
     - 281.25 ps outside
   * - longest crossing bound (limit)
     - 1.4 ns
     - 1.25 ns, two core periods
   * - ``rst_n`` wire bound
     - 700 ps
     - 600 ps, under one core period

The fabric clock, scan shift, AHB-Lite budgets and hold uncertainty are
C0's. The crossing bound in the constraints stays 1,000 ps, which leaves the
held configuration lines 250 ps to settle before the core acts on them two
core periods after its synchronizer first samples the request.
``constraints/d0.sdc`` gives the setup uncertainty as 18.75 ps and bounds the
``rst_n`` wires to 600 ps, after ``func.sdc``.

*Where C0 stands at 625 ps.* Run d0_measure_01 timed C0 at D0's period in
two ways. C0's routed layout, with sign-off's parasitics at SS, has 434
endpoints with negative slack and a worst of -42.0 ps. A netlist of C0's RTL
synthesized at 625 ps and placed with C0's settings, repair aimed at
625 ps, has 227, worst -73.8 ps, with ideal clocks:

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 32

   * - path
     - placed
     - routed
     - C0 cycle (section Latency and throughput)
   * - rewrite table output to the next copy's registers, the buffer read
       enable and address and the strip pipeline's beat length
     - -73.8
     - -33.2
     - 8
   * - bitmap find to the rewrite table address
     - -53.1
     - -42.0
     - 7
   * - SID way output, compare and way select, flood table address
     - -29.4
     - -26.7
     - 5
   * - header engine locator match to the function and argument key
     - +11.6
     - -39.1
     - 3

The routed figures differ from the placed ones mostly by clock skew: C0's
routed tree clocks the rewrite table 53 ps and the SID ways 49 ps ahead of
the registers that launch into them, which costs the paths into those
SRAMs and pays the paths out of them. The sum over a cut is what a stage
must pay. So the rewrite table's two sides together are about 125 ps short,
which no clock offset or sizing recovers, while the SID-to-flood chain and the header
engine are within reach of placement, sizing and the clock.

*Pipeline cuts.* D0 adds two stages to the copy sequencer, between the find
and the next-copy registers:

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - stage
     - holds
     - path it removes
   * - read
     - the token (circuit index or pass code, base, lanes, kind, last
       flag) as the find leaves it
     - find to the rewrite table address: the address now comes from
       ``read_circuit``, a register
   * - entry
     - the token while the table's output arrives, and the entry (valid,
       port, VLAN operation, tag) if the next stage is busy
     - table output to the next copy's logic: the next-copy stage now
       starts from registered entry fields

A token moves on when the stage after it is free, so the four stages (find,
read, entry, next) and the copy in progress form an in-order pipeline with
backpressure. Tokens never pass one another, so packets still leave in
arrival order and the copies of one packet in ascending circuit order. Each
copy token reads the table exactly once, at the edge on which it leaves the
read stage, and the entry stage registers that read's output in the next
cycle, so a copy never sees a mix of two entries. Pass and drop tokens read
nothing and keep the last entry, as C0's did. With every stage free the
pipeline moves one token a cycle, so one-beat copies still follow each
other with no idle cycle.

The find-and-clear of the next member stays a one-cycle loop on its 256-bit
register (``find_bitmap``): the read stage registers only the find's
outputs. The SID-to-flood chain stays one read after the other in cycle 5,
because a stage there would delay every lookup behind it by a cycle. It is
met in the layout instead (below).

*Configuration access.* The rewrite table's port now serves the read stage
rather than the find. A table access without urgency takes a cycle in which
no token is in the read stage and none can enter it (no find busy, no result
waiting). An urgent access, one that has waited 16 cycles, holds the read
stage for its cycle, so traffic stalls one cycle as before. The ordering
rules of the interface document (section Ordering where requests meet) hold:
a packet whose beat 0 is taken after a write's completion reaches the read
stage at least seven cycles later, so it reads the new entry.

*Core reset report.* The slave's copy of ``rst_n`` tells it that a reset
has begun, but not when the core has left it, and at 625 ps a short pulse on
``rst_n`` is over in the core before the slave sees it. So in D0 the core
reports each of its resets through a second four-phase handshake, and the
slave's fixed 8-cycle window after ``rst_n`` is gone. The rules are these:

- From the cycle after its reset begins the core takes no access. It raises
  ``reset_report`` from a flop of its own as soon as it sees the slave's
  ``reset_answer`` low, keeps it up until its reset has ended and it has
  seen the answer high, and then drops it. It takes accesses again once it
  has seen the answer low and, after seeing the answer high, the request
  low.
- The slave ends every access that it holds with ERROR once it sees the
  report, raises the answer once its request is low, and drops the answer
  when it sees the report fall. It raises a request again only when it sees
  the report low, the answer is low, its own copy of ``rst_n`` is high and
  the acknowledge that it sees is low. A fabric reset clears the answer, and
  the slave raises it again if it still sees the report, so the handshake
  completes from any phase. Traffic never waits on it.

An access that the slave took before a core reset is therefore never
performed after it. It ends with ERROR unless the core acknowledged it
before the reset (interface, section Ordering where requests meet). A reset
that comes while the last answer is still up merges into a report that is
up, or else waits for the answer to fall before it raises a new one, so a
stale answer never releases the core. The handshake's flops have no reset,
because a core reset must restart it wherever it stands. At power-up they
settle within three cycles of each clock after ``ahb_hresetn`` has cleared
the answer, which the power-up sequence gives. Its two lines pass
two-stage synchronizers under the bounds of section Crossings. The slave
still fails accesses from its own copy of ``rst_n``, which only makes ERROR
come sooner.

After ``rst_n`` rises the core side is available again once the core has
left reset (four or five core cycles), the report's round trip has ended and
the slave has seen the report withdrawn. The worst case is a second reset
that finds the last answer still up: about 11 ``ahb_hclk`` and 8 ``clk``
cycles, 13.0 ``ahb_hclk`` cycles at the slowest ``clk`` that the integration
notes allow, against the bound of 24. D0's bench gives at most 11.7
``ahb_hclk`` cycles for such resets and 4.1 to 9.0 for single resets at
625 ps (run d0_reset_01).

*Latency.* Each stage adds a cycle to every first copy, and nothing else
moves. Figures are counted in edges as in section Latency and throughput,
which is also how the locked testbench counts them. The
locked testbench's latency test and the directed cases of D0's own bench
(``make d0-bench-c0 d0-bench``, each packet alone with 32 credits, once
through each engine) give:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - packet, alone
     - C0
     - D0
     - bound
   * - End.DX2, 40-byte header, 60-byte inner frame
     - 11
     - 13
     - 16
   * - End.DT2M whose split-horizon mask prunes circuits
     - 11
     - 13
     - 16
   * - End.DX2 after six extension headers
     - 13
     - 15
     - 16
   * - worst End.DX2 of the locked latency test
     - 13
     - 15
     - 16
   * - worst pass-through of the locked latency test
     - 13
     - 15
     - 16

The split-horizon read runs beside the SID read in cycle 4, so it adds
nothing. In D0 the found circuit is registered in cycle 7, the table is read
in cycle 8 and the entry registered in cycle 9, and every later step comes
two cycles after C0's. A third stage on the first copy's path would bring
the six-header case to the bound, so D0 takes no other cut there.

The six-header case drives its first beat at edge 15. The bound holds for a first
copy with nothing in the way and no skipped circuit ahead of it. A skipped
circuit (one whose rewrite entry is not valid) costs a cycle, so a
six-header End.DT2M packet whose lowest member is skipped comes to 16, and
with two skipped members to 17. C0 had three
such cycles in hand, D0 has one. An urgent table access (one that has
waited 16 cycles) that meets a first copy on its way also holds it for a
cycle. Accesses are serialized by the handshake and each waits 16 cycles
before it is urgent, so urgent accesses come more than 16 cycles apart.

*Paths left to the layout.* After the cuts, D0's RTL synthesized at 625 ps
and placed with D0's settings meets with ideal clocks at +9.1 ps (run
d0_route_01). The worst paths are the find into the read stage (+9.1 ps),
the SID-to-flood chain (+14.6 ps), the header engines (+16.6 ps) and the
strip pipeline (+45.1 ps). The strip network needs no stage.

*Floorplan.* The outline, pins, SRAM places, channels and grid are C0's.
The cuts removed the paths that would have called for a move: the rewrite
table's address now comes from a register beside it and its output goes to
registers, so the table no longer needs to stand between the sequencer and
the buffer row, and the SID-to-flood chain meets at placement with the
tables where they stand. D0's first layout (run d0_route_01) signed off at
+15.1 ps of setup at SS with C0's floorplan.

*Clock tree.* The tree is C0's (LVT buffers, a 40 ps skew bound, every SRAM
hung on the register tree by a feeder) with two changes. On C0's tree the
core clock spends about 85 ps before the root: the port buffer (25 ps) and
the root mux, which synthesis builds as one OA222 with the consensus term
(50 ps at SS, the clock through two of its inputs). The select is static in
both modes, so D0's placement stage rebuilds the core domain's mux as one
AO22 (the functional clock with the inverted select, the scan clock with the
select). That took the mean arrival at SS from 355.6 to 318.6 ps at the
clock tree stage. The fabric domain keeps its OA222, because with both
muxes made faster the fabric tree came 105 ps ahead of the core's and the
shift skew between the domains rose from 37 to 114 ps at SS. It is 55 ps
with the core mux alone. The aim of 250 ps is missed. What remains is the
port buffer, the trunk of about 95 um from A0's pin at the middle of the
north edge, five to seven buffer levels and the subtrees behind the 140
clock gates, and a shorter tree needs a pin nearer the registers' centre,
which the drop-in forbids (run d0_route_01).

The second change is at the flood tables. The SID-to-flood chain stays one
read after the other, SRAM to SRAM in one cycle, and on D0's second layout
it was the worst path (-3.5 ps at SS), with the flood tables clocked 24 ps
ahead of the SID ways once routed. The paths out of the flood tables had
146 ps of setup slack and their inputs 103 ps of hold slack, so the clock
tree stage clocks the two flood tables 30 ps after their registers, where C0
clocked them up to 40 ps early to save hold cells.

*Hold and timing correlation.* On C0 the routing stage read at least 3.6 ps
of hold where sign-off read +0.13 ps. The cause is the router's own
extraction, which gives C0 8% more wire capacitance than sign-off's, and
for setup its timer's reading of inputs that one net drives as switching
together (run c0_correlation_01). D0's routing and repair stages extract the
routed DEF with sign-off's rules, model and cut resistances, time it with
sign-off's reading, and check each corner and mode in a session of its own.
On C0's release layout that agrees with sign-off within 0.93 ps on the worst
100 setup ends at SS and 0.17 ps on the worst 100 hold ends at FF. Port
paths stay apart in the shared session, where the router's timer takes an
output's reference from another register's early arrival (up to 53 ps on
shift-mode outputs at 5.4 ns of slack).

With the flow reading as sign-off does, D0's repair margins were set from
what detailed routing took. The routing stage repairs hold on the global
routes at 10 ps, mending only the ends that miss, as in C0. Detailed
routing then took up to 10 ps of it at 15 ends (-5.2 ps at FF), so the
repair stage mends the ends under 4 ps on the extracted wires, places only
the new cells and routes only their nets again (68 hold cells on the layout
of run d0_route_05, one on the release layout of run d0_route_06).

*Spares, decap and thresholds.* The spare mix and the spare flops on the
chains are C0's. The decap need follows D0's own power on the workload
(clock tree 6.29, registers 10.50, logic 5.36 mW at 625 ps, from the
sign-off of run d0_route_01). SLVT stays a threshold swap of the cells on
failing paths, as in C0, and comes to 20.2% of cells against the cap of
28% (run d0_route_06). In D0 an SRAM counts for its unit's spare cluster by
points on its outline as well as by its centre, because the replication
buffer's few cells of its own have other units' cells all round them. D0's stages run on 4 threads, so that its layout fits beside A0's in
continuous integration.

*RTL changes.* D0's RTL is C0's with ``eco/d0_speed.patch`` and then
``eco/d0_reset.patch`` on top:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - change
     - reason
   * - read stage in the copy sequencer, the rewrite address from a
       register
     - find to rewrite address, -53.1 ps at placement at 625 ps (run
       d0_measure_01)
   * - entry stage in the copy sequencer, the rewrite entry registered
     - rewrite table output to the next copy, -73.8 ps at placement
   * - table accesses wait for an empty read stage unless urgent
     - the table's port moves from the find to the read stage
   * - only copy tokens read the table
     - a pass or drop token's read was never used
   * - the core reports each of its resets to the slave, which drops its
       fixed window after ``rst_n`` (``eco/d0_reset.patch``)
     - a write that the slave took before a short core reset could be
       performed after it (run d0_reset_01)

*Sign-off.* ``signoff/slider_decap_d0.toml`` includes D0's locked limits
(C0's, with the core clock at 625.0 ps, its uncertainty and port budgets, a
longest crossing bound of 1.25 ns and the power goal of 110 mW) and signs
off both modes with ``constraints/func.sdc`` and ``constraints/d0.sdc``.
It takes the gated buffer model for the buffer macros, holds the ports,
pins, pin order, outline and V7 to M9 to A0's final layout, and plants
C0's three faults in D0's RTL. D0's release layout signed off at +15.4 ps
of setup at SS, +5.2 ps of hold at FF and 101.94 mW (run signoff_d0_02).

*Power.* C0 takes 94.07 mW on the workload run: 37.5 mW of fixed SRAM
power, 3.3 mW of leakage and 53.2 mW that scales with the clock. At 625 ps
the last part comes to 60.4 mW, so D0 is estimated at about 101 mW before
the sizing that speed costs, inside the 110 mW goal. The two stages add 116
flops (13,159 against C0's 13,043 after synthesis), and the core reset
report four more. D0 signed off at 101.94 mW, with 60.98 mW of clocked power
against the 60.4 mW of the estimate (run signoff_d0_02).
