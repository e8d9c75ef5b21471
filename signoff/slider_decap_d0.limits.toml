# Limits of the specification for revision D0, the 1.6 GHz speed grade
# New base layers on A0's outline, pins, pin order and grid, with C0's
# function, clock gates and register map. The core clock is 1.6 GHz, the
# port budgets scale with it, and C0's power budget holds.
kind = "block"
kit = "asap7"
cells = 100000                 # a ceiling: about twice the 49,342 cells counted at RTL freeze of A0

[limits]
ir_drop_pct = 3                # static drop per rail, with 1.5 mW in each SRAM

[power]
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeram_256x128 = 1.5
macro_mw.fakeregfile_128x64 = 1.5

[routing]
top_layer = "M7"               # M8 and M9 carry the chip's grid

[timing]
max_delay_ns = 1.25            # longest bound on a clock-domain crossing: two core periods

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.625              # 1.6 GHz
uncertainty_ns = [0.008, 0.01875]

[[timing.clock]]
name = ["fabric_clk"]
modes = ["func"]
period_ns = 4.0                # 250 MHz
uncertainty_ns = [0.008, 0.12]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0               # 100 MHz
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["in_*", "out_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 45]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
optional = true
input_pct = [0, 40]
output_pct = [0, 45]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[goal]]
figure = "bench_cycles_per_packet"
max = 2.0                      # one minimum encapsulated frame every 2 cycles

[[goal]]
figure = "die_area_um2"
min = 40030
max = 40032                    # outline fixed at RTL freeze: die 280.80 x 142.56 um, core 276.48 x 138.24 um at 60%

[[goal]]
figure = "power_mw"
max = 110.0                    # workload run at TT, 1.5 mW in each SRAM: C0's budget, held at the faster clock
