# Functional constraints of D0, read after func.sdc (ps)

# Setup uncertainty
# 3% of 625.0 ps, given exactly rather than as a product of the period.
set_clock_uncertainty -setup 18.75 [get_clocks core_clk]

# Core reset
# The wires of rst_n to the two reset synchronizers stay within one core
# period. This bound replaces func.sdc's 700 ps on the same paths.
set_max_delay -ignore_clock_latency 600 -from [get_ports rst_n]

# Core reset report
# The report and its answer are the two lines of a second handshake between
# the clocks, each into a two-stage synchronizer, so func.sdc's crossing
# bounds cover them.
