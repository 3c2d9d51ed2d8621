# FIR filter bank limits, second revision, from its specification

kind = "block"
kit = "ihp-sg13g2"
cells = 30000

# The mission clock runs near the limit that sign-off's slow corner reads on the routed block.
# The test clock comes from the tester at 15 ns.
[timing]
max_delay_ns = 11.5

[[timing.clock]]
name = "*"
period_ns = 15.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk"
period_ns = 11.5

# Port budgets are assumed: the specification gives none for the sample, coefficient and
# output ports
[[timing.port]]
name = "*"
input_ns = [0.1, 4.6]
output_ns = [0.0, 4.6]
driver = "sg13g2_buf_4"
load_ff = 10

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
reason = "reset, sampled by a two-flop synchronizer on the selected clock on assertion and release alike and applied synchronously, so that nothing that drives the coefficient memory, which the reset keeps, changes between clock edges"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "mode select, changed only while the block is in reset"
