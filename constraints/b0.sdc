# Functional constraints of B0, read after func.sdc (ps)

# Setup uncertainty
# 3% of 709.2 ps is 21.276 ps, and B0's limits ask for at least 21.3 ps.
set_clock_uncertainty -setup 21.3 [get_clocks core_clk]
