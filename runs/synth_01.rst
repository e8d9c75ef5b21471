First synthesis and the engine count
====================================

The first full synthesis of ``slider_decap`` at core_clk 740.7 ps, on the
slow-corner Liberty with registers kept as written, came to far fewer cells
than the plan's estimate. The plan expected 8,000 to 13,000 cells per header
engine and 55,500 to 78,500 cells in all. The engines came to about 3,700
cells each, because an engine keeps a per-position summary of the header
window (11 bits for each 8-byte position) and not the raw 256 bytes, and the
whole block with four engines to 44,122 standard cells.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - run
     - ENGINES 4, LVT/RVT/SLVT
     - ENGINES 5, LVT/RVT/SLVT
     - ENGINES 5, LVT/SLVT
   * - standard cells
     - 44,122
     - 46,515
     - 45,791
   * - cell area (um2)
     - 6,450.8
     - not recorded
     - 6,789.8
   * - SRAM area (um2)
     - 14,034.6
     - 14,034.6
     - 14,034.6
   * - flops
     - 9,991
     - not recorded
     - 10,554
   * - SLVT share
     - 8.2%
     - not recorded
     - 7.6%

Five engines come nearer 80,000 than four, and line rate needs at least
four, so ENGINES is 5. Even five engines fall short of 80,000 cells, so the
planned size is corrected to the counted one (about 46,000 cells and 25 SRAMs)
and nothing is added to reach the estimate. The specification's ceiling of
160,000 cells still holds as a ceiling.

The third column is the run after the first round of RTL changes (full-rank SID
hash, table clear, masked tail bytes) and with RVT taken out of synthesis. RVT
had been 80% of the cells, which is too slow a base at 0.63 V. LVT is now the
base and SLVT stays at 7.6%.

The synthesis tool's layout estimate met 740.7 ps in each run, by 3 ps and
then by 2.5 ps. Its ideal-clock report without buffering reads -479 ps, from
nets that only placement buffers (one inverter on the write pointer drives 37
loads). It is not a timing figure.

The counted area changes the floorplan: at 60% utilization on a 2:1 core the
outline is about 270 x 135 um, and the single row of tables and buffer SRAMs
no longer fits its width. The first placement record takes that up.
