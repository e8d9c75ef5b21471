Slider-DECAP integration notes
==============================

Slider-DECAP is delivered as one hard block, ``slider_decap``, placed once at
the egress of each of the chip's 16 packet pipes. It sits against the pipe
spine with every wide port on its south edge, takes one clock from the pipe and
one from the configuration fabric, and is configured over AHB-Lite. It has one
supply, and its die is 280.80 x 142.56 um.

The ports, registers and ordering rules are given in the Slider-DECAP
interface, and the design behind them in the Slider-DECAP specification. These
notes give what the chip has to provide and what it gets in each revision's
hand-off set. A figure that a run measured names that run. The power and drop
figures rest on the SRAMs' typical-only views and are estimates.

Revisions
---------

Revision A0 is built by the layout flow from the frozen RTL. Revision B0 is a
timing ECO of A0's routed database for a shorter period, with the same
outline, pins, clock tree and grid, so it drops into the same place. Both are
signed off.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - A0
     - B0
     - run
   * - ``core_clk`` period
     - 740.7 ps (1.35 GHz)
     - 709.2 ps (1.41 GHz)
     -
   * - layout
     - flow from the frozen netlist
     - ECO of A0's routed layout
     - a0_route_08, b0_eco_03
   * - whole sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS
     - signoff_full_4
   * - setup WNS at SS, func
     - +22.0 ps
     - +8.8 ps
     - signoff_full_4
   * - hold WNS at FF, func and shift
     - +8.2 ps
     - +8.2 ps
     - signoff_full_4
   * - cells after the tree and repair
     - 65,584, 5,097 of them hold cells and 700 spares and ties
     - 65,585, 73 of them swapped, resized or moved, 1 added
     - a0_route_08, b0_eco_03
   * - SLVT share of cells
     - 0.36%
     - 0.47% (306 cells)
     - a0_route_08, b0_eco_03

The ECO may change cell sizes and threshold voltages and add buffers, within
4% of A0's instances changed and 1,500 added. At 709.2 ps, A0's routed wires
missed setup by 12.7 ps (TNS -29.8 ps) in the flow's own extraction, and one
round of threshold swaps and sizing repaired that (run b0_eco_03). It turned
67 cells from LVT to SLVT, resized 5, moved one flop by one site and added
one buffer. The 244 nets of the changed cells were routed again, and the
fill was placed anew. The spare cells and the decap are A0's, unchanged.
Sign-off's frozen check found no change to the clock tree, ports, pins, pin
order, outline or logic (run signoff_full_4). The RTL, the grid and the scan
chains are A0's.

B0's functional constraints differ from A0's in the period and in the setup
uncertainty on ``core_clk``, which is 21.3 ps instead of 3% of the period.

Revisions A1 and B1
~~~~~~~~~~~~~~~~~~~

A1 and B1 are A0 and B0 with the routing-header fix, made in metal alone on
the spare cells (the specification, section Revisions A1 and B1). A1 runs
at A0's 1.35 GHz and B1 at B0's 1.41 GHz. They drop into the same place as
A0 and B0 with nothing changed at the chip level:

- the outline, pins, pin order, abstract and grid are A0's (B0's), and the
  pin tables compare equal;
- every cell, the clock tree and the SRAMs stand where A0 (B0) has them, so
  the clock latency, port timing and timing model change only by what the
  rerouted wires change, and the hand-off views are written anew from each
  revision's layout. In the views of run signoff_full_6, 3 of the 7,142
  values tables of A1's slow timing model differ from A0's, by 0.01 ps at
  most, and none of the fast model's; B1 against B0 gives the same counts
  (``scripts/liberty_compare.py``);
- the chip-level constraints are those of A0 (B0);
- the masks that change are M2 to M7 and V1 to V6; every other layer of the
  GDS, M1 and V7 to M9 among them, is A0's (B0's), and each fix revision's
  hand-off set carries the comparison as ``masks.txt`` (run masks_01).

For software, a routing header whose type is not 4 and whose Segments Left
is zero is now skipped, as RFC 8200 asks, so packets behind such a header
are decapsulated instead of passed through with code 6. ``CONTROL[17]``
``RH_STRICT`` brings back the old behaviour, and writing it and reading it
back tells A1 or B1 from A0 or B0 (the interface document, section Registers,
gives the rule). Drivers written for A0 keep working, because bit 17 reads 0
after a core reset and unused bits of ``CONTROL`` read 0 in every revision.

For test, each fix revision has its own scan chain file: the fix's flop was
stitched into core chain 10 (864 flops, scan_out no longer inverted), and the
other 15 chains are A0's. A tester program of A0 must take the new chain file.

Revision C0
~~~~~~~~~~~

C0 is a new base-layer stepping at B0's 1.41 GHz with the routing-header fix
in its RTL and gated clocks on the sixteen replication-buffer SRAMs (the
specification, section Revision C0). It drops into the place of A0 and B0:

- the outline, pins, pin order and the M8 and M9 grid are A0's. Its pin
  table equals A0's and B0's (``make pin-table``), its abstract equals B0's
  in outline, pins and routing blockages on M1 to M9 (``make
  abstract-check-c0``), and sign-off holds its ports, pins, outline and V7 to
  M9 to A0's final layout;
- the chip-level constraints are B0's;
- the timing model is written anew from C0's layout and differs from B1's,
  because every cell and the clock tree are new. ``make port-timing-c0``
  compares it with B1's arc by arc at each corner: the same 2,386 arcs,
  pin capacitance within 0.7 fF, clock-to-output within 45 ps (7 ps on
  average at SS), and the setup and hold constraints at the inputs within
  165 ps at the corners of their tables (39 to 44 ps on average at SS).
  C0 meets the same port budgets as B0, but a chip timing run must take
  C0's models, not B0's or B1's;
- the scan chain file is C0's own. The spare flops are on the chains, so
  the core chains are longer than A0's, and a tester program must take
  C0's file.

What changes for the chip is power. On the workload at TT the block takes
about 94 mW against B1's 186.8 mW, and the buffer SRAMs draw their clock
current only in the cycles that they read or write. The static drop falls
with it, to about 0.5% of the supply on either rail. The current now steps
when traffic starts: the write ports add about 43 mA a rail from the first
beat and the read ports about 87 mA within eight cycles, where B1 drew
this all the time. The chip's power network should allow for that step on
each pipe that starts at once (review finding 71).

For software nothing changes against A1 and B1. ``CONTROL[17]``
``RH_STRICT`` behaves as it does there, with the same reset value,
read-back and ordering, and no register tells A1, B1 and C0 apart.

Revision D0
~~~~~~~~~~~

D0 is the 1.6 GHz speed grade: new base layers with C0's function, clock
gates and register map, and the core clock at 625.0 ps (the specification,
section Revision D0). It drops into the place of A0, B0 and C0:

- the outline, pins, pin order and the M8 and M9 grid are A0's. Its pin
  table equals the other five revisions' (``make pin-table``), its abstract
  equals C0's in outline, pins and routing blockages on M1 to M9 (``make
  abstract-check-d0``), and sign-off holds its ports, pins, outline and V7
  to M9 to A0's final layout;
- the chip-level constraints take the new period: 3% of setup uncertainty
  (18.75 ps), 40% of the period outside for the ingress and ``out_credit``
  inputs (250.0 ps) and 45% for the egress and ``in_ready`` outputs
  (281.25 ps), counted from the mean clock arrival at the block's
  registers, as before. The AHB-Lite budgets, fabric clock and scan shift
  are C0's. The ``rst_n`` wires are bounded to 600 ps, under one core
  period;
- the timing model is written anew from D0's layout and differs from C0's
  at every arc. ``make port-timing-d0`` compares the two arc by arc at each
  corner: the same 2,386 arcs, pin capacitance within 0.7 fF,
  clock-to-output within 173 ps at SS (27 ps on average) and 91 ps at FF,
  and the setup and hold constraints at the inputs within 194 ps at SS at
  the corners of their tables (36 to 45 ps on average). The largest
  differences are on the AHB-Lite ports, whose registers moved with D0's
  change to the slave. A chip timing run must take D0's models;
- the core domain's root mux is an AO22 in D0, not synthesis's OA222 with
  the consensus term, so in a timer the select alone removes the other
  clock. The chip keeps the unused clocks low in each mode all the same;
- the scan chain file is D0's own, with the spare flops on the chains as in
  C0.

What changes for the chip is the clock and, with it, power. On the workload
at TT the block takes 101.9 mW against C0's 94.1 mW, 165.0 mW in the traffic
phases alone (145.9 mW in C0), and 3.46 mW of it is leakage. The static drop
is at most 0.77% of the supply. The current steps when traffic starts, as in
C0 but faster: from 21.0 mA a rail at idle to about 257 mA in every other
cycle from the 10th cycle after the first beat, when the buffer SRAMs' clocks
switch, with a rise of up to 132.5 mA from one cycle to the next and a
4-cycle mean of up to 172 mA over idle. The block's 91.7 pF of decap holds
half of the first cycle's charge and only 1 to 3% of the step's charge over
4 to 8 cycles, so the chip's supply network must carry the step on each pipe
that starts at once (run signoff_d0_02). The mean core clock arrival at the
registers is 311.5 ps at SS and 184.7 ps at FF. Every first copy leaves two
cycles later than in C0, 13 cycles at the minimum End.DX2 frame and 15 at
the worst packet of the test, against the bound of 16.

For software D0 behaves as C0 but after a core reset. ``RH_STRICT`` and
every register behave as there, and no register tells C0 and D0 apart.
Table accesses keep their ordering rules. A write that a core reset cuts is
never performed after the reset in D0, and the core side is available again
sooner (interface, section Ordering where requests meet).

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 24 22 26

   * - port
     - clock
     - period
     - uncertainty (hold, setup)
     - use
   * - ``clk``
     - core_clk
     - 740.7 ps (A0, A1), 709.2 ps (B0, B1, C0), 625.0 ps (D0)
     - 8 ps, 22.2 ps (A0, A1), 21.3 ps (B0, B1, C0), 18.75 ps (D0)
     - Pipe clock, from the pipe spine.
   * - ``ahb_hclk``
     - fabric_clk
     - 4.0 ns (250 MHz)
     - 8 ps, 120 ps
     - Fabric clock, asynchronous to ``clk``.
   * - ``scan_clk``
     - scan_clk
     - 10.0 ns (100 MHz)
     - 8 ps, 300 ps
     - Shift clock of both domains, used only while ``scan_mode`` is high.

``ahb_hclk`` may run slower than this figure. ``clk`` may run slower too,
as long as three ``clk`` cycles and the 1,000 ps crossing bound fit in one
``ahb_hclk`` cycle, which is a ``clk`` period of at most 1.0 ns with
``ahb_hclk`` at 4 ns. That is the slowest ``clk`` at which the configuration
handshake keeps every rule of the interface document, and it comes from a
fabric reset in mid-access. The slave drops the request at the reset and can
take the next access's address one ``ahb_hclk`` cycle later, while the core
can still act on the old request for three of its cycles (two synchronizer
stages, and one more when the first stage goes metastable) after the
request's fall has crossed.

Each domain's clock root is a clock mux that passes ``scan_clk`` when ``scan_mode`` is high. The
block was timed with ``scan_clk`` held low in functional mode and with
``clk`` and ``ahb_hclk`` held low in shift mode. Synthesis builds each mux
with a consensus term, so the select alone does not remove the other clock in
a timer. The chip keeps the unused clocks low in each mode and sets the same
cases in its own constraints.

Integrated clock gates cover the header engines' windows, the lookup and
pruner stages, the strip pipeline, the configuration registers and each table
SRAM's clock. Their test enable is ``scan_en``, so every gate is open in
shift. The sixteen replication-buffer SRAMs are clocked ungated in A0 to B1
and through a gate on each port in C0.

The clock arrival at the block's registers is given below as the clock tree
stage of run a0_route_08 measured it, with placement parasitics. B0 keeps
this tree. On the extracted layout sign-off found a mean arrival of 345.7 ps
at SS and 208.7 ps at FF for ``core_clk`` (run signoff_full_4). The counts
include the 70 spare flops, which are sinks of the trees.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - clock
     - registers
     - mean
     - skew
     - scene
   * - core_clk
     - 13,013
     - 345.2 ps
     - 37.2 ps
     - func, SS
   * - fabric_clk
     - 99
     - 223.8 ps
     - 3.3 ps
     - func, SS
   * - scan_clk
     - 13,112
     - 369.2 ps
     - 53.4 ps
     - shift, SS
   * - scan_clk
     - 13,112
     - 223.2 ps
     - 52.6 ps
     - shift, FF

The shift tree's skew lies between the two domains, and no scan chain crosses
a domain. The Liberty models carry the insertion delay, so a chip timing run
that uses them includes it.

Crossings
~~~~~~~~~

No path between ``core_clk`` and ``fabric_clk`` starts or ends at a port, so
the chip declares ``clk`` and ``ahb_hclk`` asynchronous and times nothing
between them at the block's pins. Inside, the configuration handshake is the
only crossing. Its request and acknowledge each pass a two-stage
synchronizer, and the address, data, direction, read data and error are held
in registers while they are sampled. The core acts on the held lines two core
periods after the request at the earliest (1,418 ps at B0's period). The
block's constraints bound every crossing path to 1,000 ps each way, with clock
latency ignored and hold not checked, so the held lines settle first. The
wires from ``rst_n`` to the two reset synchronizers are bounded to 700 ps.
Both bounds lie within the sign-off limit of 1.4 ns and are in the functional
SDC view.

Resets
------

``rst_n`` resets the core domain. It goes to two reset synchronizers, one on
each clock, and clears both of them asynchronously. Each is released on the
second edge of its clock and followed by two plain flops, so both edges of the
reset reach the logic synchronously. The core synchronizer resets the core
logic, and the fabric one tells the AHB-Lite slave that ``rst_n`` is low. In
A0 to C0 the slave also takes it as the end of the core's reset, and in D0
the core reports each of its resets to the slave itself (specification,
section Revision D0). Every core flop resets synchronously, so ``clk`` must
run during and after every core reset. ``rst_n`` is not timed against a
clock and may rise or fall at any time, but it must be free of glitches,
because any low pulse resets the core.

A core reset drops every packet in the block, a copy in mid-frame included,
and clears the locators, ``CONTROL``, the counters and the credit count. The
table SRAMs keep their contents. While the core is in reset, and for up to 24
``ahb_hclk`` cycles after ``rst_n`` rises, or after ``ahb_hresetn`` rises if
that is later, every access to registers or tables ends with an ERROR
response. A write that ends with ERROR may or may not have taken effect and
should be repeated. The reset clears ``TBL_DATA0`` to ``TBL_DATA3``, so a
``TBL_COMMAND`` write is repeated with its staging writes, and in A0 to C0 the
entry that it addressed is written again even if the write is not needed any
more (interface, section Ordering where requests meet).

``ahb_hresetn`` resets the fabric domain. The block takes it as a synchronous
reset, timed like any other AHB-Lite input, so it must be released
synchronously to ``ahb_hclk`` as AHB-Lite requires, and ``ahb_hclk`` must run
while it is low. A fabric reset alone idles the AHB-Lite slave and leaves
traffic running.

The two resets need no order, and either can be applied alone. ``scan_mode``
holds every reset inactive, both synchronizers included.

Power-up
~~~~~~~~

At power-up the chip:

1. holds ``scan_mode``, ``scan_en`` and ``scan_clk`` low,
2. holds ``rst_n`` and ``ahb_hresetn`` low while ``clk`` and ``ahb_hclk``
   start,
3. releases both resets once both clocks run, ``ahb_hresetn`` on an
   ``ahb_hclk`` edge,
4. runs the bring-up below before the pipe spine offers traffic.

The SRAMs hold unknown data after power-up and no reset clears them, so the
bring-up clears them.

Test mode
~~~~~~~~~

In scan shift, ``scan_mode`` and ``scan_en`` are high and static, ``clk`` and
``ahb_hclk`` are held low, and ``scan_clk`` runs at up to 100 MHz. ``rst_n``
and ``ahb_hresetn`` have no effect then. Capture is not a signed-off mode,
and the views give no timing for ``scan_en`` switching.

After a test, ``scan_mode`` returns low while all three clocks are low, and
the chip applies both resets and the whole bring-up, the table clear
included.
Shift leaves pattern data in every flop, and it clocks every SRAM while
nothing holds their enables, so the tables hold unknown data as after
power-up.

Bring-up
--------

Configuration runs over AHB-Lite with 32-bit transfers at word addresses. Every
register and table access has wait states, because it crosses into the core
domain. We recommend this order, with traffic held off on the pipe spine until
it is done:

1. Read ``ID`` until it returns OKAY with 0x5344_0001. This shows that the core
   side has left reset.
2. Write the locators. For each locator used, write ``LOC_PREFIX0`` to
   ``LOC_PREFIX3`` and ``LOC_FIELDS`` first and ``LOC_CONTROL`` with ``VALID``
   last, so that a half-written locator never matches.
3. Clear the tables. Software writes ``CONTROL`` with ``CLEAR`` and the
   pass-through port, and polls ``CONTROL`` until ``CLEAR`` reads 0 (about
   4,900 core cycles). Then the SID entries, flood bitmaps, split-horizon
   masks and rewrite entries in use are written.
4. Write ``CONTROL`` with the pass-through port if it changed.

Traffic is held off because a packet that arrives earlier can go astray. Before
step 2 it passes through to port 0 with code 1, because no locator is valid and
``PASS_PORT`` resets to 0. During step 3 it can hit a table entry that has not
been written yet.

Placing a SID entry
~~~~~~~~~~~~~~~~~~~

Each SID entry has one candidate slot in each of the four ways, given by the
hash in the Slider-DECAP interface, section Tables. Software keeps its own copy
of the four ways and puts a new entry in a free candidate slot. When all four
are taken, one occupant can be moved to another of its own candidates first.

Take locator 2 set to 2001:db8:100::/48 with a 16-bit function at address bit
48 and an 8-bit argument at bit 64. Its registers, in the order they are
written, are:

.. list-table::
   :header-rows: 1
   :widths: 12 20 20 48

   * - address
     - register
     - value
     - fields
   * - 0x0140
     - ``LOC_PREFIX0``
     - 0x2001_0DB8
     - address bytes 0 to 3
   * - 0x0144
     - ``LOC_PREFIX1``
     - 0x0100_0000
     - address bytes 4 to 7
   * - 0x0154
     - ``LOC_FIELDS``
     - 0x0840_1030
     - ``FUNC_OFFSET`` 48, ``FUNC_LEN`` 16, ``ARG_OFFSET`` 64, ``ARG_LEN`` 8
   * - 0x0150
     - ``LOC_CONTROL``
     - 0x0000_3001
     - ``PREFIX_LEN`` 48, ``VALID``

The SID 2001:db8:100:1234:: then has locator L = 2 and function F = 0x1234,
so B0 = 0x34, B1 = 0x12, B2 = B3 = 0 and B4 = 0x02. In way 1 the constants
are 0x02, 0x03, 0x05, 0x07 and 0x0B, and the products in GF(2^8) are:

.. code-block:: text

   0x34 * 0x02 = 0x68
   0x12 * 0x03 = 0x36
   0x00 * 0x05 = 0x00
   0x00 * 0x07 = 0x00
   0x02 * 0x0B = 0x16
   index(1)    = 0x68 ^ 0x36 ^ 0x16 = 0x48

The same sum gives 0x24 in way 0, 0x78 in way 2 and 0x29 in way 3. To make
this SID an End.DT2M service for bridge domain 5 in way 1, the entry is
``VALID`` 1, ``LOCATOR`` 2, ``FUNCTION`` 0x1234, ``BEHAVIOR`` 1 and ``TARGET``
5, which is 0xA000_0123_4414_0000. Software writes 0x4414_0000 to
``TBL_DATA0``, 0xA000_0123 to ``TBL_DATA1``, and then 0x8000_0148 to
``TBL_COMMAND`` (``WRITE``, ``TABLE`` 1, ``INDEX`` 0x48).

Egress credits and restart
--------------------------

The egress sends a beat only against a credit and starts with none, so the
receiver on the pipe spine must give credits (``out_credit``, one beat a cycle)
before anything leaves. It must follow the rule in the Slider-DECAP interface,
section Credits and restart:

* drop any open frame when ``out_restart`` rises,
* send no credit while ``out_restart`` is high,
* return all of its free space, up to 32 beats, as credits after
  ``out_restart`` falls,
* return a credit that it sent before ``out_restart`` rose within 60 ``clk``
  cycles of the rise.

``out_restart`` stays high until 64 cycles after the core leaves reset, so a
credit that was on its way when the reset began arrives while it is still high
and is ignored. Full egress rate needs a credit round trip of at most 27
edges (interface, section Credits and restart).

Pins
----

All 1,165 wide-interface pins sit on the south edge on M5, in the order of the
pipe spine, west to east:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - position
     - pins
   * - west end
     - Byte lane 0, ``in_data[7:0]`` followed by ``out_data[7:0]``.
   * - west half
     - Byte lanes 1 to 31 in the same way, ``in_data[8L+7:8L]`` followed by
       ``out_data[8L+7:8L]``.
   * - middle
     - The ingress and egress controls and sideband (42 pins): ``in_valid``,
       ``in_ready``, ``in_sop``, ``in_eop``, ``in_bytes``, ``out_valid``,
       ``out_sop``, ``out_eop``, ``out_bytes``, ``out_port``,
       ``out_circuit``, ``out_kind``, ``out_error``, ``out_restart``,
       ``out_credit``.
   * - east half
     - Byte lanes 32 to 63 in the same way.
   * - east end
     - The AHB-Lite group (99 pins) with ``ahb_hclk`` and ``ahb_hresetn``.

The other 37 pins sit in the middle of the north edge, west to east
``scan_in``, ``scan_clk``, ``scan_mode``, ``clk``, ``rst_n``, ``scan_en`` and
``scan_out``. Every pin's position is given by the LEF and the pin table, and
B0's pins are A0's.

Port timing
-----------

The chip budgets each port against the figures below. An input figure is the
delay outside the block, from the clock edge to the data at the block's pin.
An output figure is the time the chip needs after the block's output. Both
count from the mean arrival of the clock at the block's registers, not from
the clock pin. In the SDC views each port delay names a reference pin, the
clock pin of the register whose arrival lies nearest that mean.

.. list-table::
   :header-rows: 1
   :widths: 34 14 16 18 18

   * - ports
     - clock
     - budget (max)
     - A0
     - B0
   * - ingress inputs (``in_valid``, ``in_sop``, ``in_eop``, ``in_bytes``,
       ``in_data``) and ``out_credit``
     - core_clk
     - 40% of period
     - 296 ps
     - 284 ps
   * - ``in_ready`` and the egress outputs (``out_valid`` to
       ``out_restart``)
     - core_clk
     - 45% of period
     - 333 ps
     - 319 ps
   * - AHB-Lite inputs, ``ahb_hresetn`` included
     - fabric_clk
     - 2.0 ns
     - 2.0 ns
     - 2.0 ns
   * - AHB-Lite outputs
     - fabric_clk
     - 2.0 ns
     - 2.0 ns
     - 2.0 ns
   * - ``scan_in[14:0]``, ``scan_out[14:0]`` in functional mode
     - core_clk
     - 40% in, 45% out
     - 296 ps, 333 ps
     - 284 ps, 319 ps
   * - ``scan_in[15]``, ``scan_out[15]`` in functional mode
     - fabric_clk
     - 40% in, 45% out
     - 1.6 ns, 1.8 ns
     - 1.6 ns, 1.8 ns
   * - every port but the clocks, ``scan_mode`` and ``scan_en``, in shift
     - scan_clk
     - 4.0 ns
     - 4.0 ns
     - 4.0 ns

The minimum delay is 0 on every port. An input may therefore change right at
the mean clock arrival at the block's registers, and no earlier. An output of
the block may change as early as that arrival, so the chip's flop that takes
it must need no hold time beyond it. ``rst_n`` is asynchronous and is not timed
against a clock. ``scan_mode`` and ``scan_en`` are held constant in each mode.

Every port was timed with a BUFx4 driver and a 5 fF load. A slower edge at an
input pin or a larger load on an output spends part of the chip's budget.
Every ingress and egress port is registered at its pin, so the budgets rest
on how closely the port registers' clocks follow the mean arrival. Sign-off's
port skew check gave 20.6 ps on ``core_clk`` over 1,095 port registers,
against a limit of 37.0 ps, for A0 (run signoff_full_4).

Power and grid
--------------

The block has one supply, VDD and VSS, with no power switch. Its supply pins
are M9 straps. The block routes its signals on M1 to M7, which the LEF
blocks, and the chip runs no signal over the block on M8 or M9. The M8 and M9
straps over it belong to the chip's grid. They are 1.6 um wide every
10.8 um, at an offset of 2.7 um, as the LEF gives them, and must line up with
the chip's straps.

The block's static analysis feeds each rail at its 78 M9 pin shapes (run
signoff_full_4), so the chip's grid must reach every one of them. The block
keeps its own drop within 3% per rail (21 mV at 0.7 V) from those pins to its
cells. The chip's drop to the pins comes on top, out of the chip's own share
of the supply budget. The grid was sized for about 250 mW, 360 mA a rail at
0.7 V, with every SRAM clock running (estimate, Slider-DECAP specification,
section Power).

Power is taken at the typical corner on the testbench's workload run, at each
revision's period, with each SRAM at its Liberty power plus 1.5 mW. The
chip's own power analysis should count the same 1.5 mW per SRAM on top of its
Liberty power. All figures below are estimates.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure (estimates)
     - A0
     - B0
     - run
   * - power on the workload, TT
     - 180.6 mW
     - 186.8 mW
     - signoff_full_4
   * - static drop, VDD
     - 8.80 mV (1.26%)
     - 9.12 mV (1.30%)
     - signoff_full_4
   * - static drop, VSS
     - 6.54 mV (0.93%)
     - 6.82 mV (0.97%)
     - signoff_full_4

Of A0's 180.6 mW, 161.4 mW is in the SRAMs, 8.8 mW sequential, 5.5 mW
clock, 5.0 mW combinational and 3.3 mW leakage (run signoff_full_4). The
decap adds under 1 uW of gate leakage by simulation, which sign-off does not
see. The worst drop on VDD lies at the even bank of buffer pair 4 in both
revisions. The grid is frozen for B0, so A0's drop is also scaled to B0's
power in ``make signoff``, which gave 1.31% (run signoff_full_4).

Decoupling capacitance
~~~~~~~~~~~~~~~~~~~~~~

A0 carries about 100 pF of the kit's decap cells beside its logic, placed to
the need that the Slider-DECAP specification (section Decoupling
capacitance) derives for each 35 um tile, first beside the clock tree's
buffers and clock gates, in the strip band and in the bank-pair channels
(run a0_route_08). The need allows a droop of 7% of VDD within a cycle on
top of the block's 3% static drop, which holds while the chip keeps the
block's M9 supply pins at nominal. A chip whose own droop at those pins
exceeds that must take it out of the block's 7%, or add decap at the top.
The decap serves the standard cells and the clock tree only. The SRAMs'
supply currents, most of the block's power, are the macros' own to decouple.
The decap is part of A0's base layers and stays unchanged in B0.

Spare cells and fixes in metal
------------------------------

A0's base layers hold 35 clusters of spare cells, about 1% of the standard
cells, so that a functional fix can be made in metal alone (run
a0_route_08). No register of the block lies more than 30 um from a cluster,
and every unit has a cluster beside it. Each cluster holds two INVx2, an
INVx4, a BUFx2, a BUFx4f, two NAND2x1, two NOR2x1, an AOI21x1, an OAI21x1, an
AOI22x1, an OAI22x1, an AO22x1, an XOR2x1, an XNOR2x1 and two SDFHx1 scan
flops, with a TIEHIx1 and a TIELOx1 that hold every spare input. Every spare
output is open. The hand-off set lists every spare in
``slider_decap.spares.txt`` (instance, master, location, cluster, nearest
unit and, for a spare flop, its clock net).

The likely fixes that the mix was chosen for, and the gates that each needs,
are listed in ``flow/spare_fixes.txt``, and ``make spare-check`` finds each
fix's gates in the clusters within 30 um of its registers. On A0's layout of
release 1.1, 6 of the 11 fixes find their gates. Three header engines (1 to
3) have two clusters within reach, which hold 4 of the 8 XOR or XNOR bits of
a changed 8-bit compare, the tag field of the rewrite finds 8 of its 12 AO22,
and no cluster holds a delay cell for a hold fix. Such a fix must take gates
from farther clusters, with the longer wires timed, or wait for base layers
again. The check lists these five as known misses.

A fix in metal takes the gates that it needs from the clusters nearest the
logic that changes. Each input that the fix uses is cut from the cluster's
tie net and wired to its new net, and the output is wired to its loads. The
unused spares stay on their ties. A spare flop is already a sink of its
domain's clock tree, with D, SI and SE tied low, so a fix wires only D and the
QN output and leaves the tree as signed off. QN is the inverted state, and
the reset comes through a spare NAND2 or NOR2 on D from the domain's
synchronized reset, as for the block's other registers. Spare flops are on
no scan chain, so a fix that uses one should also stitch it into the
nearest chain in metal (one SI link cut and rewired through the spare's SI
and QN, with SE moved to the scan enable), or its state is unknown to the
test patterns. A fix changes the netlist, so it is proved equal to its new
RTL and signed off like an ECO, with the base layers frozen.

The routing-header fix of A1 and B1 used 19 of the 630 spares in five
clusters (runs a1_fix_01 and b1_fix_01). Its flop was stitched into core
chain 10 in metal, and each revision's spare table marks the used spares;
``make spare-check-a1 spare-check-b1`` finds every other spare still tied
and unloaded. The flop's reset comes through its D logic from the control
word's load and write value, which a core reset forces to zero, so no
separate reset gate was needed.

Scan test
---------

Every flop is a scan flop except the four of the two reset synchronizers,
which have an asynchronous clear. Of the 13,042 flops, 13,038 are scan flops
on 16 chains (run a0_route_08). The 70 spare flops stand off the chains.

.. list-table::
   :header-rows: 1
   :widths: 16 22 30 32

   * - chains
     - ports
     - domain
     - length
   * - 0 to 14
     - ``scan_in[14:0]``, ``scan_out[14:0]``
     - core, behind the ``clk`` mux
     - 862 or 863 flops each, the core's scan flops in 15 equal shares.
   * - 15
     - ``scan_in[15]``, ``scan_out[15]``
     - fabric, behind the ``ahb_hclk`` mux
     - 95 flops, every fabric scan flop.

Chain 15 is the only chain on the fabric clock, and no chain crosses a
domain. In shift both muxes pass ``scan_clk`` and every clock gate is open,
so all 16 chains shift together on ``scan_clk`` at 10 ns. Loading a pattern
takes as many ``scan_clk`` cycles as the longest chain has flops. No chain
ends on the first stage of a synchronizer, so a ``scan_out`` never carries a
value fresh from the other domain.

The scan flops are SDFH cells with only a QN output, and each flop's scan
input takes the QN of the flop before it. Every stage therefore inverts. A
flop at an odd position from ``scan_in`` holds the complement of the bit
shifted in, and ``scan_out`` gives the complement of the chain's input when
the chain has an odd number of flops. Pattern tools must take the chain file
below for this, and not assume a plain shift register.

The clock tree stage regroups each chain's flops by clock leaf, keeping each
chain's two ends and ports, and writes the final order to
``build/a0/scan_chains.txt`` (``make cts``). The order that placement writes
to ``build/a0/2_scan_chains.txt`` comes before that regrouping and does not
match the routed netlist. B0 keeps A0's chains, so A0's chain file serves
both revisions and is in both hand-off sets as ``slider_decap.scan_chains.txt``. For each chain it
gives a line with the index, the domain, the length, the two ports and
whether ``scan_out`` is inverted, and then one line per flop with its
position (0 next to ``scan_in``), its instance, whether it holds the
complement, and a ``sync_first`` mark on a synchronizer's first stage:

.. code-block:: text

   chain INDEX DOMAIN LENGTH SCAN_IN SCAN_OUT out_inverted 0|1
   POSITION INSTANCE INVERTED [sync_first]

``make scan-shift`` loads a pattern into every chain of A0's routed netlist in
the simulator, checks it at every ``scan_out`` against this file, and must
fail on a copy with two links swapped. It passed on all 16 chains of A0 and
of B0 in the project's own checks of run signoff_full_4.

Hand-off views
--------------

Each revision is handed over as its own set, built by the Makefile from the
routed database. ``make handoff`` gathers the six sets, A0's into
``build/handoff/a0``, B0's into ``build/handoff/b0``, A1's into
``build/handoff/a1``, B1's into ``build/handoff/b1``, C0's into
``build/handoff/c0`` and D0's into ``build/handoff/d0``. Each folder carries
``manifest.txt``, which gives every file's size, SHA-256 and the make target
that builds it (``make gds``, ``make finish`` and ``make views`` for A0,
``make gds-b0``, ``make eco`` and ``make views-b0`` for B0, ``make gds-a1``,
``make a1`` and ``make views-a1`` for A1 and the same for B1, and
``make pin-table`` for all pin tables). A0's and B0's sets hold 13 files,
A1's and B1's 19: the table's files, and the fix's patches
(``rtl.patch``, ``bench.patch``), its stage scripts (``metal_fix.tcl``,
``metal_fix_plan.py``, ``layer_changes.py``) and the mask comparison with
the start revision (``masks.txt``). C0's set holds 19 files: the table's
files, its RTL patches (``rtl.patch``, ``c0_power.patch``), the gated
buffer model (``fakeregfile_128x64.sv``), the abstract comparison with B0's
(``abstract.txt``) and the port timing comparison with B1's at each corner
(``port_timing.slow.txt``, ``port_timing.fast.txt``). D0's set holds 20
files: C0's kinds, with ``d0_speed.patch`` as a third RTL patch, and the
abstract and port timing compared with C0's.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - file
     - contents
   * - ``slider_decap.gds``
     - The block's layout, merged with the standard cells.
   * - ``slider_decap.lef``
     - Abstract with the outline, the pins, routing blockages on M1 to M7,
       and the M8 and M9 straps with the supply pins.
   * - ``slider_decap.slow.lib``, ``slider_decap.fast.lib``
     - Timing models of the block in functional mode, at the slow corner
       (SS) for setup and the fast corner (FF) for hold.
   * - ``slider_decap.v``
     - The routed netlist with its scan chains, without tap and filler
       cells.
   * - ``slider_decap.spef``
     - Parasitics extracted from the routed layout.
   * - ``slider_decap.func.sdc``
     - Constraints of functional mode at the revision's period.
   * - ``slider_decap.shift.sdc``
     - Constraints of scan-shift mode at the period of ``scan_clk``.
   * - ``slider_decap.def``
     - The routed layout in DEF.
   * - ``slider_decap.odb``
     - The router's database of the routed layout, for an ECO or a rerun of
       the views.
   * - ``slider_decap.pins.txt``
     - Every signal pin with its direction, edge, layer, position along the
       edge and byte lane, written from the routed DEF.
   * - ``slider_decap.scan_chains.txt``
     - The scan chains in shift order, with their inversions (section Scan
       test).
   * - ``slider_decap.spares.txt``
     - The spare-cell table: every spare with its master, place, cluster,
       nearest unit, a spare flop's clock net, and whether a fix uses it
       (section Spare cells and fixes in metal).

Each SDC view is written back out of a session that read the mode's
constraints on the routed layout, so it stands alone and names the reference
pins of its own revision's netlist. ``make handoff`` first runs
``make sdc-check``, which reads every SDC view back alone on its revision's
netlist and fails on a ``source`` line, a path into ``/opt`` or a warning,
and ``make pin-table``, which holds each pin table to the order of section
Pins and B0's to A0's. Both checks fail on bad cases of their own.

The pin order script, the ECO scripts and the run records are handed over
beside the sets.

Limits of the views
-------------------

The timing models and the SPEF rest on these choices:

* Each corner's model is written in a session that holds only that corner's
  libraries, so the fast model's clock-to-output arcs are the fast corner's.
  There is no typical-corner model.
* The SRAMs have a typical view only. Their cell delays are derated by 10%
  each way (0.90 early, 1.10 late) at both corners, where the other cells
  take the 5% on-chip variation derate. Paths through an SRAM are therefore
  estimates at both corners.
* The models cover functional mode only. Shift mode is given by its SDC view,
  to be timed with the netlist and SPEF.
* The model's arcs start at the ports, which are driven ideally, so the
  BUFx4 driving cell of the constraints is not in them. The chip's own
  drivers and wires are timed by the chip.
* One set of RC rules serves the slow and the fast corner, in the SPEF and in
  sign-off (run signoff_full_4).

The views also leave out these parts of the block:

* The PDK's SRAM macros are abstracts without layout, so in the GDS they are
  empty cells of their own names (``fakeram_256x64``, ``fakeram_256x128``,
  ``fakeregfile_128x64``). The chip's DRC and LVS cannot see inside them.
* ASAP7 has no LVS deck. Sign-off traced the GDS's metal and vias to the
  cells' pins and extracted no device. Its DRC deck ran on 87 of the die's
  435 windows, and 100,199 markers in 15 rules that stock blocks also break
  were not judged, for A0 (run signoff_full_4).
* The RTL drives ``scan_out`` to zero, because the chains are stitched in the
  layout. Each revision's routed netlist was proved equivalent to the RTL
  with ``scan_mode`` and ``scan_en`` held at 0 and the 16 scan outputs left
  out (run signoff_full_4), and a chip-level equivalence check
  must do the same.
* The routed database is in the router's own format. Other tools take the
  layout from the GDS, DEF and LEF.
