Slider-DECAP integration notes
==============================

Slider-DECAP is delivered as one hard block, ``slider_decap``, placed once at
the egress of each of the chip's 16 packet pipes. It sits against the pipe
spine with every wide port on its south edge, takes one clock from the pipe and
one from the configuration fabric, and is configured over AHB-Lite. Revision A0
runs at 1.35 GHz. Revision B0 is a timing ECO of A0 for 1.41 GHz with the same
outline, pins and grid, so it drops into the same place.

The ports, registers and ordering rules are given in the Slider-DECAP
interface, and the design behind them in the Slider-DECAP specification. These
notes collect what the chip has to provide.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - port
     - frequency
     - relation
   * - ``clk``
     - 1.35 GHz (A0), 1.41 GHz (B0)
     - Pipe clock, from the pipe spine. It must run during and after every
       core reset, because all core flops reset synchronously.
   * - ``ahb_hclk``
     - 250 MHz
     - Fabric clock, asynchronous to ``clk``. The block synchronizes every
       crossing itself, so the chip declares the two clocks asynchronous and
       times no path between them at the block's pins.
   * - ``scan_clk``
     - 100 MHz
     - Used only when ``scan_mode`` is high. It then clocks both domains.

Both functional clocks may run slower than the figures above. ``scan_mode`` is
static and is tied low in functional use.

Resets
------

``rst_n`` resets the core domain. It may be asserted at any time, because the
block's reset synchronizer asserts asynchronously, and it may be released at
any time. While it is low ``in_ready`` is low, and ``out_restart`` rises within
three cycles. A core reset drops every packet in the block, a copy in
mid-frame included, and clears the locators, ``CONTROL``, the counters and the
credit count. The table SRAMs keep their contents.

``ahb_hresetn`` resets the fabric domain. It must be released synchronously to
``ahb_hclk``, as AHB-Lite requires, because the block takes it as a
synchronous reset timed like any other bus input. A fabric reset alone idles
the AHB-Lite slave and leaves traffic running.

The two resets need no order. Either can be applied alone, at bring-up or
later. While the core is in reset, and for up to 24 ``ahb_hclk`` cycles after
``rst_n`` rises, every access to registers or tables ends with an ERROR
response, so the fabric master must handle ERROR. A write that ends with ERROR
may or may not have taken effect and should be repeated.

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
* keep the credit round trip under 60 ``clk`` cycles.

``out_restart`` stays high until 64 cycles after the core leaves reset, so a
credit that was on its way when the reset began arrives while it is still high
and is ignored.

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
3. Clear the tables. The SRAMs are not cleared by any reset and hold unknown
   data after power-up, so software writes ``CONTROL`` with ``CLEAR`` and the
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

Power and grid
--------------

The block has one supply, VDD and VSS, with no power switch. Its supply pins
are M9 straps. The block routes its signals on M1 to M7. The M8 and M9 straps
over it belong to the chip's grid. Their pitch and offset are given in the LEF
and must line up with the chip's straps, and the chip runs no signal over the
block on M8 or M9.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - item (estimates)
     - A0, 1.35 GHz
     - B0, 1.41 GHz
   * - 25 SRAMs, clocks running, with 1.5 mW each on top of Liberty
     - 190 mW
     - 196 mW
   * - whole block, used to size the grid
     - 250 mW
     - 260 mW
   * - current per rail at 0.7 V
     - 360 mA
     - 370 mA

The chip's own power analysis should count the same 1.5 mW per SRAM macro on
top of its Liberty power. The block keeps its static drop within 3% per rail
(21 mV at 0.7 V) from its M9 pins to its cells. The chip's drop to those pins
adds to it, so it must fit the chip's own share of the supply budget.

Pins
----

All 1,165 wide-interface pins sit on the south edge, in the order of the pipe
spine, west to east:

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

``clk``, ``rst_n`` and the 35 test pins sit in the middle of the north edge.
The order inside each group and every pin's position are given by the LEF.

Port timing
-----------

The block takes the budgets below. Input figures are the delay outside the
block, output figures the time the chip needs after the block's output, both
counted from the mean arrival of the clock at the block's registers. The
Liberty model carries the block's clock insertion delay, so the chip's timing
includes it. Every port is timed with a BUFx4 driver and a 5 fF load.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - ports
     - budget
     - A0
     - B0
   * - ingress and ``out_credit`` inputs
     - 40% of period
     - 296 ps
     - 284 ps
   * - egress and ``in_ready`` outputs
     - 45% of period
     - 333 ps
     - 319 ps
   * - AHB-Lite inputs, ``ahb_hresetn`` included
     - 2.0 ns
     - 2.0 ns
     - 2.0 ns
   * - AHB-Lite outputs
     - 2.0 ns
     - 2.0 ns
     - 2.0 ns
   * - every port in scan shift
     - 4.0 ns
     - 4.0 ns
     - 4.0 ns

The minimum delay is 0 on every port, so inputs may change right at the clock
edge. ``rst_n`` is asynchronous and is not timed against a clock.

Hand-off views
--------------

Each revision is handed over as its own set, built by the Makefile from the
routed database. ``make handoff`` gathers both sets, A0's into
``build/handoff/a0`` and B0's into ``build/handoff/b0``. Each folder carries a
manifest with every file's size, SHA-256 and the make target that builds it
(``make gds views finish`` for A0, ``make gds-b0 views-b0 eco`` for B0, and
``make pin-table`` for both pin tables):

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - view
     - contents
   * - GDS
     - The block's layout, merged with the standard cells. The PDK's SRAM
       macros are abstracts without layout, so they appear as references
       only.
   * - LEF
     - Outline, pins, routing blockages on M1 to M7, and the M8 and M9 straps
       with the supply pins.
   * - Liberty
     - Timing model of the block for functional mode, at the slow corner for
       setup and the fast corner for hold. The model leaves out the
       constraints' exceptions that name ``-through`` or ``-to`` points, so
       it can be tighter than the block's own timing.
   * - netlist
     - The routed Verilog netlist with its scan chains.
   * - SPEF
     - Parasitics extracted from the routed layout.
   * - SDC
     - The block's constraints for functional mode at the revision's period,
       and for scan-shift mode at the period of ``scan_clk``. Each is written
       back out of a session that read the mode's constraints on the routed
       layout, so it stands alone and names the register that each port
       delay counts from.
   * - pin table
     - Every signal pin with its direction, edge, layer, position along the
       edge and byte lane, written from the routed DEF. ``make pin-table``
       holds it to the order of section Pins and B0's to A0's.
   * - routed database
     - The router's database of the routed layout, for an ECO or a rerun of
       the views. It is in the router's own format, so other tools take the
       layout from the GDS and LEF.

The pin order script, the ECO scripts and the run records are handed over with
them. The SRAM views are abstract and typical only, so the Liberty and power
figures that rest on them are estimates.

Status
------

A0's views are built from the layout of run a0_route_03, whose whole
sign-off is run signoff_full_2. B0's are built from the ECO of that layout.
The power and drop figures in these notes rest on the SRAMs' typical-only,
abstract views and remain estimates.
