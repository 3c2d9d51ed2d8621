# Packet switch, full size, limits from its specification

kind = "block"
kit = "ihp-sg13g2"
cells = 120000

# The mission clock runs near the limit that sign-off's slow corner reads on the routed block.
# The test clock comes from the tester at 15 ns.
[timing]
max_delay_ns = 14.0

[[timing.clock]]
name = "*"
period_ns = 15.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk"
period_ns = 14.0

# Port budgets are assumed: the specification gives none for the flit and statistics ports
[[timing.port]]
name = "*"
input_ns = [0.1, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[crossing]]
scheme = "reset"
from = ["rst_n", "stats_rst_n"]
reason = "asynchronous resets, each released through a two-flop reset synchronizer. On assertion rst_n clears every control register, and the words that it leaves (input buffers, SRAMs, crossbar and output queues, signature terms) are read only under counts, pointers and valid bits that it clears. No register that stats_rst_n leaves samples one that it clears"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "mode select, changed only while rst_n is asserted"
