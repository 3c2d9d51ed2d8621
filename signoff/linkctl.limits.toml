# Link controller limits, from its specification

kind = "block"
kit = "ihp-sg13g2"
cells = 32000

# The link clocks of linkctl run at the limit that its flow closes (28 ns and 22 ns);
# linkctl_lite runs them at 8 ns, within these bounds. Each crossing is bounded to the shorter
# of its two periods, so the longest bound is the link clocks' 22 ns.
[timing]
max_delay_ns = 22.0

[[timing.clock]]
name = "*"
period_ns = 28.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "core_clk"
period_ns = 6.0

[[timing.clock]]
name = "rx_clk"
period_ns = 22.0

# Port budgets are assumed: the specification gives none for the user, register and lane ports
[[timing.port]]
name = "*"
input_ns = [0.1, 2.4]
output_ns = [0.0, 2.4]
driver = "sg13g2_buf_4"
load_ff = 10

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
reason = "core reset, sampled by a two-flop synchronizer on assertion and release alike, so that it gates the FIFO handshakes and clears the register port only at core_clk edges"

[[crossing]]
scheme = "reset"
from = ["tx_rst_n", "rx_rst_n"]
reason = "link resets, asserted asynchronously and released through a reset synchronizer in each domain. On assertion they clear every register that samples what they clear (the counters' read register included), and what they leave uncleared (FIFO words, buffer SRAMs, datapath registers) is read only under pointers and valid bits that they clear"

[[crossing]]
scheme = "synchroniser"
from = ["*_fifo.wr_gray", "*_fifo.rd_gray"]
reason = "Gray-coded FIFO pointers"

[[crossing]]
scheme = "synchroniser"
from = ["*_mailbox.request", "*_mailbox.acknowledge"]
reason = "mailbox request and acknowledge toggles"

[[crossing]]
scheme = "qualified"
from = ["*_fifo.storage", "*_mailbox.held"]
reason = "FIFO words read behind the synchronized write pointer, and mailbox words held until the request is synchronized"

[[crossing]]
scheme = "static"
from = ["loopback"]
reason = "mode select, changed only while tx_rst_n or rx_rst_n is asserted"
