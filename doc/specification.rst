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
ENGINES header engines (range 1 to 5). ENGINES is set from the first synthesis
to come nearest 80,000 cells, as recorded in the runs table.

Header walk
-----------

The outer IPv6 header starts at byte 0. The engine reads the version (byte 0,
bits 7:4), the payload length (bytes 4 and 5), the next header (byte 6) and the
destination address (bytes 24 to 39).

The walk starts at byte 40 with the next header of the IPv6 header. At each
step, with the current next header ``nh`` at byte position ``pos``:

1. ``nh`` = 143 (Ethernet) ends the walk. The inner frame starts at ``pos``.
2. ``nh`` = 0 (hop-by-hop), 60 (destination options) or 43 (routing) is an
   extension header at ``pos``. Its bytes ``pos`` to ``pos + 3`` must lie
   inside the window and the packet. Byte ``pos`` is the next ``nh`` and the
   header is ``8 * (byte pos+1 + 1)`` bytes long. A routing header must have
   routing type 4 (SRH, byte ``pos + 2``) and Segments Left 0 (byte ``pos + 3``).
3. Any other ``nh`` fails the walk.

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

The first copy of a packet leaves within 16 cycles of its first beat when
nothing older is in the way and credits are available. The cycle of each step
is given below, with cycle 0 the edge at which beat 0 is taken at the pins.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - step
   * - 0
     - Beat 0 taken at the pins.
   * - 1
     - Ingress register, buffer write, engine captures beat 0.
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
     - Coarse shift.
   * - 11
     - Fine shift and VLAN edit.
   * - 12
     - Egress register, first beat on the bus.

A chain of six extension headers ends its walk in cycle 8, so its copy leaves
by cycle 13. Each engine is busy for at most 8 cycles per packet, so four
engines take a new packet every 2 cycles. That is line rate for the smallest
encapsulated frame, a 40-byte IPv6 header and a 60-byte inner frame in 2
beats. The workload run of the testbench measures it.

Copies of one packet follow each other with no idle cycle when credits allow,
including one-beat copies, because the next circuit is found and its rewrite
entry read one copy ahead.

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
     - 0.7407 ns (A0), 0.7092 ns (B0)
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
the AHB-Lite slave that the core is, or has just been, in reset.
``ahb_hresetn`` is released synchronously, so the fabric domain takes it as a
synchronous reset and leaves reset on the first edge. The synchronizers' flops
are the only ones with an asynchronous reset and the only ones off the scan
chains. All other flops reset synchronously. ``scan_mode`` holds every reset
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
