Slider-DECAP interface
======================

This document gives everything that can be seen at the ports and registers of
``slider_decap``. The behaviour behind it is in the Slider-DECAP specification.
Where two requests can meet on one address or resource, the outcome is stated,
or the order is stated to be free.

Ports
-----

All data ports are registered at the pins. Byte 0 of a beat is in bits 7:0 of
its data bus, byte 63 in bits 511:504.

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 68

   * - port
     - dir
     - clock
     - meaning
   * - ``clk``
     - in
     - core_clk
     - Core clock, 1.35 GHz in A0 and A1, 1.41 GHz in B0, B1 and C0, 1.6 GHz in D0.
   * - ``rst_n``
     - in
     - async
     - Core reset, active low. Asserted asynchronously, released through a
       reset synchronizer.
   * - ``in_valid``
     - in
     - core_clk
     - A beat is offered. It may fall again before the beat is taken.
   * - ``in_ready``
     - out
     - core_clk
     - The block takes the offered beat at this edge. A beat moves when
       ``in_valid`` and ``in_ready`` are both high at a rising edge.
   * - ``in_sop``
     - in
     - core_clk
     - First beat of a packet.
   * - ``in_eop``
     - in
     - core_clk
     - Last beat of a packet. ``in_sop`` and ``in_eop`` may both be high.
   * - ``in_bytes[6:0]``
     - in
     - core_clk
     - Valid bytes in the last beat, 1 to 64 (0 is read as 64). Ignored on
       other beats, which are always full.
   * - ``in_data[511:0]``
     - in
     - core_clk
     - Beat data.
   * - ``out_valid``
     - out
     - core_clk
     - A beat is on the egress bus. Each beat spends one credit.
   * - ``out_sop``, ``out_eop``
     - out
     - core_clk
     - First and last beat of a copy.
   * - ``out_bytes[6:0]``
     - out
     - core_clk
     - Valid bytes in the beat: 64 on every beat but the last, 1 to 64 on the
       last (a full beat reads 64). Bytes above ``out_bytes`` are zero.
   * - ``out_data[511:0]``
     - out
     - core_clk
     - Beat data.
   * - ``out_port[7:0]``
     - out
     - core_clk
     - Egress port of the copy, the same on every beat.
   * - ``out_circuit[7:0]``
     - out
     - core_clk
     - Attachment circuit of a DX2 or DT2M copy. For a pass-through packet it
       carries the pass-through reason code.
   * - ``out_kind[1:0]``
     - out
     - core_clk
     - 0 End.DX2 copy, 1 End.DT2M copy, 2 pass-through packet. 3 is not used.
   * - ``out_error``
     - out
     - core_clk
     - High on the last beat of every copy of a packet that was capped,
       shortened or closed by a start beat, and low on every other beat.
   * - ``out_restart``
     - out
     - core_clk
     - The block is in reset or has just left it. See Credits and restart.
   * - ``out_credit``
     - in
     - core_clk
     - One credit (one beat of receiver space) for each cycle it is high.
   * - ``ahb_hclk``
     - in
     - fabric_clk
     - AHB-Lite clock, 250 MHz, asynchronous to ``clk``.
   * - ``ahb_hresetn``
     - in
     - fabric_clk
     - AHB-Lite reset, active low, released synchronously to ``ahb_hclk``.
       Taken as a synchronous reset.
   * - ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``,
       ``ahb_hprot[3:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - fabric_clk
     - AHB-Lite slave inputs. ``ahb_hburst`` and ``ahb_hprot`` are not used.
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     - fabric_clk
     - AHB-Lite slave outputs, driven from registers.
   * - ``scan_clk``
     - in
     - scan_clk
     - Scan shift clock, 100 MHz.
   * - ``scan_mode``
     - in
     - static
     - Selects ``scan_clk`` for both domains and holds every reset inactive.
   * - ``scan_en``
     - in
     - scan_clk
     - Shift enable, also the test enable of every clock gate.
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - scan_clk
     - Scan chains 0 to 15. Chains 0 to 14 hold core flops, chain 15 the
       fabric flops.

Packets
-------

A packet arrives as beats from a start beat to an end beat, and starts with its
outer IPv6 header. The ingress bus takes one beat a cycle. ``in_ready`` falls
when the replication buffer has fewer than 4 free beats, when the next header
engine in turn is still busy at a start beat, or when 14 packets are already in
the block, and it is low while the core is in reset. Fourteen is a bound, not a
guaranteed capacity: a busy engine can stop admission earlier. Beats that arrive outside a packet (with no start beat
since the last end beat, or since reset) are discarded.

Each copy leaves on the egress bus as consecutive beats, one per cycle while
credits last, and copies never interleave. Packets leave in arrival order, and
the copies of one packet leave in ascending circuit order.

While ``out_valid`` is low, ``out_sop``, ``out_eop``, ``out_bytes``,
``out_data``, ``out_port``, ``out_circuit``, ``out_kind`` and ``out_error`` are
all zero. ``ahb_hrdata`` is zero except in the last cycle of a read transfer (OKAY or
ERROR).

Pass-through reason codes
~~~~~~~~~~~~~~~~~~~~~~~~~

A pass-through packet leaves unchanged, whole, with ``out_kind`` 2, the port in
``CONTROL.PASS_PORT`` and one of these codes in ``out_circuit``. Where several
apply, the first in the table is given. The header walk stops at its first
failing step, so a later header never changes the code of an earlier one. The
payload-length drop, cap and shortening apply to IP version 6 only.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - code
     - reason
   * - 8
     - The IP version in byte 0 is not 6.
   * - 1
     - The destination address matches no valid locator.
   * - 4
     - The walk meets a seventh extension header.
   * - 5
     - A header, or the inner frame's first 16 bytes, lies beyond the 256-byte
       window or beyond the end of the packet as capped.
   * - 6
     - The chain meets a next header other than 0, 43, 60 or 143, or a routing
       header whose routing type is not 4 and whose Segments Left is not zero.
       In A0 and B0, and in A1, B1, C0 and D0 with ``CONTROL.RH_STRICT`` at 1, every
       routing header whose routing type is not 4 gives code 6, whatever its
       Segments Left.
   * - 7
     - An SRH (routing type 4) has Segments Left other than zero.
   * - 2
     - The SID misses in all four ways.
   * - 3
     - The SID entry's behavior is neither End.DX2 nor End.DT2M.

*Routing headers by revision.* In A1, B1, C0 and D0 with ``CONTROL.RH_STRICT`` at 0
(the reset value), a routing header (next header 43) whose routing type (its
byte 2) is not 4 and whose Segments Left (its byte 3) is zero is walked like
the other extension headers, as "Internet Protocol, Version 6 (IPv6)
Specification" (RFC 8200), section 4.4, asks: its Hdr Ext Len (byte 1) gives
its length, its next header (byte 0) is followed, it counts toward the seventh
extension header of code 4, and its bytes 0 to 3 must lie inside the window
and the packet (code 5). Such a header never gives code 7, which belongs to
routing type 4. A routing header of any type other than 4 with Segments Left
not zero gives code 6, and an SRH with Segments Left not zero code 7, in every
revision. A0 and B0, and A1, B1, C0 and D0 with ``RH_STRICT`` at 1, end the walk with
code 6 at every routing header whose type is not 4.

Note that every revision walks a hop-by-hop header (next header 0) wherever
it appears in the chain, where RFC 8200, section 4.1, allows it only right
after the IPv6 header. With ``RH_STRICT`` at 0, A1, B1, C0 and D0 therefore also
decapsulate a chain such as a type 0 routing header with Segments Left 0
followed by a hop-by-hop header.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - routing header at the walk position
     - A0, B0
     - A1, B1, C0, D0, ``RH_STRICT`` = 0
     - A1, B1, C0, D0, ``RH_STRICT`` = 1
   * - type 4, Segments Left 0
     - walked
     - walked
     - walked
   * - type 4, Segments Left not 0
     - code 7
     - code 7
     - code 7
   * - type not 4, Segments Left 0
     - code 6
     - walked
     - code 6
   * - type not 4, Segments Left not 0
     - code 6
     - code 6
     - code 6

Credits and restart
-------------------

The egress holds a credit count from 0 to 32. It starts at 0 after reset, rises
by one in each cycle that ``out_credit`` was high (credits beyond 32 are lost)
and falls by one for each beat sent. A beat is sent only when the count is above
zero.

``out_restart`` rises within three cycles of ``rst_n`` falling and stays high
until 64 cycles after the core leaves reset. While it is high, no beat is sent,
the credit count is held at zero and ``out_credit`` is ignored. The receiver
drops any open frame when ``out_restart`` rises, sends no credit while it is
high, and returns all of its free space (up to 32 beats) as credits after it
falls. A credit that the receiver sent before it saw ``out_restart`` rise must
reach ``out_credit`` within 60 cycles of the rise, so that it arrives while
``out_restart`` is still high and is not counted.

Bytes of the last beat above ``in_bytes`` are taken as zero by every rule of
the block, and never reach the egress bus. ``in_ready`` falls within three
cycles of ``rst_n`` falling, and beats taken in those cycles are dropped with
the rest of the traffic.

The credit round trip is counted at the pins in ``clk`` edges, from the edge
that drives a beat to the edge that takes ``out_credit`` high for it. The
block needs 5 edges from taking a credit to driving the beat that spends it
(count, buffer read, pair and coarse shift registers, egress register), and
it holds at most 32 credits, so full egress rate needs a round trip of at most
27 edges. With a longer round trip R the block sends 32 beats in every 5 + R
edges.

Registers
---------

The registers and tables sit in the core domain and are reached from AHB-Lite
through a request and acknowledge handshake, so every access to them has wait
states. Only 32-bit transfers at word addresses are allowed. Any other size, a
non-zero ``ahb_haddr[1:0]`` or a table number over 8 gets an ERROR response and
has no effect. Reads of unused addresses return zero, and writes to them or to
read-only registers are ignored with an OKAY response. IDLE and BUSY transfers
get a zero-wait OKAY response.

.. list-table::
   :header-rows: 1
   :widths: 12 20 8 60

   * - address
     - name
     - access
     - fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x5344_0001.
   * - 0x0004
     - ``CONTROL``
     - RW
     - [7:0] ``PASS_PORT``, the egress port of pass-through packets. Reset 0.
       [16] ``CLEAR``: writing 1 starts writing zero to every entry of the
       nine tables. It reads as 1 until the last entry is written (about
       4,900 core cycles, two to three cycles an entry), then as 0. Writing 0 has no effect.
       [17] ``RH_STRICT`` (A1, B1, C0 and D0; read-write, reset 0): at 1 a routing
       header whose routing type is not 4 gives code 6 whatever its Segments
       Left, as in A0 and B0; at 0 one with Segments Left zero is walked
       (section Pass-through reason codes). It is written with the rest of
       ``CONTROL`` and reads back what was written. In A0 and B0 the bit does
       not exist: it reads 0 and writing it has no effect, so software tells
       A1, B1, C0 or D0 from A0 or B0 by writing 1 and reading it back. The
       probe should run before traffic is admitted and after ``CLEAR`` reads
       0, and write the ``PASS_PORT`` that it read with ``CLEAR`` as 0. A1,
       B1, C0 and D0 differ only in their clock, power and timing, and no
       register tells them apart (``ID`` is the same in every revision).
   * - 0x0008
     - ``STATUS``
     - RO
     - [5:0] credit count, [8] ``out_restart``.
   * - 0x0010
     - ``PKT_IN``
     - RO
     - Packets admitted (with a start beat and not dropped at beat 0).
   * - 0x0014
     - ``PKT_PASS``
     - RO
     - Packets passed through.
   * - 0x0018
     - ``DROP_EMPTY``
     - RO
     - End.DT2M packets dropped because the pruned bitmap was empty.
   * - 0x001C
     - ``DROP_LENGTH``
     - RO
     - Packets dropped at beat 0 because the payload length is over 9,560.
   * - 0x0020
     - ``PKT_ERROR``
     - RO
     - Packets that were capped, shortened or closed by a start beat.
   * - 0x0024
     - ``COPIES``
     - RO
     - Copies sent (pass-through packets included).
   * - 0x0028
     - ``COPY_SKIP``
     - RO
     - Copies skipped because the circuit's rewrite entry is not valid.
   * - 0x0100 + 0x20 L
     - ``LOC_PREFIX0`` of locator L (0 to 7)
     - RW
     - Address bytes 0 to 3 of the locator, byte 0 in [31:24].
   * - 0x0104 + 0x20 L
     - ``LOC_PREFIX1``
     - RW
     - Address bytes 4 to 7.
   * - 0x0108 + 0x20 L
     - ``LOC_PREFIX2``
     - RW
     - Address bytes 8 to 11.
   * - 0x010C + 0x20 L
     - ``LOC_PREFIX3``
     - RW
     - Address bytes 12 to 15.
   * - 0x0110 + 0x20 L
     - ``LOC_CONTROL``
     - RW
     - [0] ``VALID``, [15:8] ``PREFIX_LEN`` in bits, 0 to 128. A larger value
       is stored as 128.
   * - 0x0114 + 0x20 L
     - ``LOC_FIELDS``
     - RW
     - [6:0] ``FUNC_OFFSET``, [13:8] ``FUNC_LEN`` (0 to 32, a larger value is
       stored as 32), [22:16] ``ARG_OFFSET``, [27:24] ``ARG_LEN`` (0 to 8, a
       larger value is stored as 8).
   * - 0x0200 to 0x020C
     - ``TBL_DATA0`` to ``TBL_DATA3``
     - RW
     - Table entry staging, bits [31:0] to [127:96].
   * - 0x0210
     - ``TBL_COMMAND``
     - RW
     - [7:0] ``INDEX``, [11:8] ``TABLE``, [31] ``WRITE``. Writing it performs
       one table access, and the transfer completes when the access is done.

Counters are 32 bits wide, wrap, and are cleared by a core reset only.
``TBL_DATA0`` to ``TBL_DATA3`` and ``TBL_COMMAND`` are cleared by a core reset
too. Each
register read returns the value at the cycle the core performs it, and reads
of several counters are not taken at one instant. Against the pins, ``PKT_IN``
and ``DROP_LENGTH`` count a packet two edges after the edge that takes its
beat 0, or later when the start beat waits for an engine. ``PKT_ERROR`` counts
two edges after the edge that takes the beat that ends, caps or closes the
packet. ``COPIES`` counts a copy two edges before the edge that drives its
first beat, and ``PKT_PASS`` counts a pass-through packet before that, when
its copy is queued. ``DROP_EMPTY`` and ``COPY_SKIP`` have no event at the
pins. A packet dropped at beat 0
counts in ``DROP_LENGTH`` only, whatever else is wrong with it. Unused
register bits read as zero.

The SRAMs hold unknown data after power-up and are not cleared by any reset.
Software clears them with ``CONTROL.CLEAR`` before traffic is admitted, and a
core reset alone keeps them. A ``TBL_COMMAND`` access that arrives while a
clear runs completes after it. Lookups during a clear may see an entry's old
value or zero.

Locators
~~~~~~~~

Address bits are numbered from 0 (the most significant bit of destination
address byte 0) to 127. A destination address matches locator L when L is valid
and its first ``PREFIX_LEN`` bits equal those of ``LOC_PREFIX``. The lowest
matching L is taken. The function is the ``FUNC_LEN`` address bits from bit
``FUNC_OFFSET``, and the argument the ``ARG_LEN`` bits from bit
``ARG_OFFSET``, each right-aligned with zeros above. Bits past bit 127 read as
zero. A length of 0 gives 0.

Tables
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 25 20 45

   * - ``TABLE``
     - table
     - indexed by
     - entry
   * - 0 to 3
     - SID way 0 to 3
     - hash of way
     - [63] ``VALID``, [62:60] ``LOCATOR``, [59:28] ``FUNCTION``, [27:26]
       ``BEHAVIOR`` (0 End.DX2, 1 End.DT2M, 2 and 3 other), [25:18]
       ``TARGET`` (circuit for End.DX2, bridge domain for End.DT2M). Bits
       [17:0] are stored and not used.
   * - 4, 5
     - flood bitmap, circuits 0 to 127 and 128 to 255
     - bridge domain
     - Bit i is circuit i (table 4) or 128 + i (table 5).
   * - 6, 7
     - split-horizon mask, the same halves
     - argument
     - Bit i is circuit i or 128 + i.
   * - 8
     - rewrite
     - circuit
     - [63] ``VALID``, [47:40] ``PORT``, [33:32] ``OP`` (0 none, 1 push,
       2 pop, 3 translate), [31:0] ``TAG``. Bits [127:64] and the rest are
       stored and not used.

SID ways use the low 64 bits of ``TBL_DATA``. A read returns the whole stored
entry in ``TBL_DATA0`` to ``TBL_DATA3`` (the upper 64 bits read as zero for a
SID way).

The index of a SID entry in way w (0 to 3) is computed from its locator L and
function F, with the function bytes B0 = F[7:0] to B3 = F[31:24] and B4 =
{5'b0, L}. Each byte is multiplied by a constant of its way in GF(2^8) with the
polynomial x^8 + x^4 + x^3 + x^2 + 1 (0x11D), and the products are added
(XOR):

    index(w) = B0 * C(w,0) ^ B1 * C(w,1) ^ B2 * C(w,2) ^ B3 * C(w,3) ^ B4 * C(w,4)

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 18 18 16

   * - way
     - C(w,0)
     - C(w,1)
     - C(w,2)
     - C(w,3)
     - C(w,4)
   * - 0
     - 0x01
     - 0x01
     - 0x01
     - 0x01
     - 0x01
   * - 1
     - 0x02
     - 0x03
     - 0x05
     - 0x07
     - 0x0B
   * - 2
     - 0x04
     - 0x05
     - 0x11
     - 0x31
     - 0x79
   * - 3
     - 0x08
     - 0x0F
     - 0x55
     - 0x5B
     - 0x3D

Way 0 is the plain XOR of the five bytes. Taken together the four indices are a
map of full rank (32) from the 35-bit key, so keys that differ only in how the
locator and the low function byte combine still land apart in some way.

Software places each entry in one of its four candidate slots. An entry whose
locator and function appear in more than one way is found in the lowest way.

Ordering where requests meet
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - A table write and a lookup of the same entry
     - The lookup sees the whole old entry or the whole new one. A packet
       whose beat 0 is taken after the write's completion sees the new entry.
       An earlier packet may see either.
   * - The two halves of a flood bitmap or split-horizon mask
     - They are written by separate accesses, so a lookup between them may see
       one half old and one half new.
   * - A ``CONTROL`` write and a packet in flight
     - A packet whose beat 0 is taken after the write's completion uses the
       new ``PASS_PORT``. An earlier one may use either.
   * - A ``CONTROL`` write that changes ``RH_STRICT`` and a packet in flight
       (A1, B1, C0, D0)
     - A packet whose beat 0 is taken after the write's completion is walked
       with the new ``RH_STRICT``. An earlier one may be walked with either,
       and a walk may meet two routing headers on either side of the change.
   * - A core reset and ``RH_STRICT`` (A1, B1, C0, D0)
     - The core reset clears ``RH_STRICT`` with the rest of ``CONTROL``. A
       read of ``CONTROL`` after the core side is available again returns 0
       in bit 17 until software writes it.
   * - A locator write and a packet in flight
     - A packet whose beat 0 is taken after the write's completion uses the new
       value. An earlier one may use either.
   * - AHB-Lite table access and the data path
     - An access waits for a cycle in which the data path leaves that SRAM
       free. After 16 cycles of waiting it takes the SRAM and stalls the data
       path for one cycle. Traffic is never corrupted.
   * - Core reset and traffic
     - Every packet in the block is dropped, a copy in mid-frame included (the
       receiver sees ``out_restart``). Locators, ``CONTROL``, counters and the
       credit count are cleared. SRAM contents are kept.
   * - Core reset and an AHB-Lite access
     - An access to registers or tables that waits while the core is, or has
       just been, in reset gets an ERROR response, unless the core had already
       acknowledged it, in which case it completes normally with its data.
       An acknowledge that reaches the slave on the same fabric edge as the
       reset does not count. The acknowledge and the slave's copy of ``rst_n``
       each pass a synchronizer whose first stage may go metastable, so an
       access that the core acknowledged less than two ``ahb_hclk`` cycles
       before ``rst_n`` fell may end either way. The
       core reset never changes the acknowledge, read data or error flag on its
       way to the fabric, so a completed read always returns the value read. A
       write that ends so may have taken effect before the reset or not at all,
       so a register holds its reset value, and a table entry its old value or
       the value staged in ``TBL_DATA0`` to ``TBL_DATA3``. This holds in D0. In
       A0 to C0 the core can also perform the write just after the reset, so a
       register may hold the value written, and a ``TBL_COMMAND`` write may
       write the staged data as the reset left it, all zeros. A new access in
       that time gets ERROR at once.
       The core side is available again within 24 ``ahb_hclk`` cycles after
       ``rst_n`` rises, or after ``ahb_hresetn`` rises if that is later, at
       every ``clk`` period that the integration notes allow (section Clocks).
   * - Fabric reset and traffic
     - Traffic is not affected.
   * - Fabric reset and an AHB-Lite access
     - The slave idles. A write whose request was already raised completes in
       the core or is abandoned, but the core never performs it with another
       access's address or data. The first access after the reset is
       performed once and correctly, unless the core side is not yet
       available again after a core reset, when it ends with ERROR.
   * - Credits and core reset
     - See Credits and restart.
