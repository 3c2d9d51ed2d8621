# AES-GCM engine limits, from its specification

kind = "block"
kit = "ihp-sg13g2"
cells = 24000

# The clock runs near the limit that the block's flow closes
[timing]
max_delay_ns = 13.0

[[timing.clock]]
name = "*"
period_ns = 13.0
uncertainty_ns = [0.05, 0.2]

# Port budgets are assumed: the specification gives none for the input and output streams
[[timing.port]]
name = "*"
input_ns = [0.1, 5.2]
output_ns = [0.0, 5.2]
driver = "sg13g2_buf_4"
load_ff = 10

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "asynchronous reset, released through a two-flop reset synchronizer. On assertion it clears every register at once, so no register that it leaves samples one that it clears, and the clock gates of the later revisions drive only registers that it clears"
