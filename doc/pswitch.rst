Packet switch
=============

``pswitch`` is an input-queued packet switch with ``PORTS`` input ports and
``PORTS`` output ports. Every packet is one flit of ``WIDTH`` bits. You hand
a flit to an input port on a valid/ready port, tagged with the output port
it goes to, and it leaves that output port on another valid/ready port,
tagged with the input port it came from.

Each input port keeps its flits in one single-port SRAM, split into one
queue per output port (virtual output queues), so that a flit for a busy
output holds back flits for other outputs only once that output's queue is
full. A separable
round-robin allocator matches inputs to outputs every clock, and a crossbar
carries the matched flits from the input SRAMs to small output queues.
Statistics counters count flits, stalls and the traffic between each pair
of ports.

A loopback test mode runs the same switch on a second clock, with the
output ports looped back into the input ports and flits that an internal
generator injects after reset.

Ports
-----

``PORTS`` is written N, ``WIDTH`` is written W and ``$clog2(PORTS)`` is
written P below. A per-port bus holds port k's field in bits
``k*F`` to ``k*F+F-1``, where F is the field's width.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Use
   * - ``clk``
     - in
     - 1
     - mission clock, rising edge
   * - ``test_clk``
     - in
     - 1
     - test clock, rising edge
   * - ``test_mode``
     - in
     - 1
     - selects the test clock and the loopback workload; static, changed
       only while ``rst_n`` is asserted
   * - ``rst_n``
     - in
     - 1
     - switch reset, active low, asserted asynchronously and released
       through a two-flop synchronizer on the selected clock
   * - ``stats_rst_n``
     - in
     - 1
     - statistics reset, active low, asserted asynchronously and released
       through a two-flop synchronizer on the selected clock
   * - ``in_valid``, ``in_ready``
     - in, out
     - N
     - flit handshake of each input port
   * - ``in_dest``
     - in
     - N * P
     - output port of each input port's flit
   * - ``in_data``
     - in
     - N * W
     - each input port's flit
   * - ``out_valid``, ``out_ready``
     - out, in
     - N
     - flit handshake of each output port
   * - ``out_src``
     - out
     - N * P
     - input port that each output port's flit came from
   * - ``out_data``
     - out
     - N * W
     - each output port's flit
   * - ``stat_address``
     - in
     - 16
     - statistics register to read
   * - ``stat_data``
     - out
     - 32
     - the register that ``stat_address`` named two clocks earlier

Every register of the block is clocked by the selected clock, so the block
has one clock domain behind its clock mux.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Parameter
     - Default
     - Meaning
   * - ``PORTS``
     - 16
     - input and output ports, a power of two from 4 to 16
   * - ``WIDTH``
     - 64
     - flit width in bits, a multiple of 64
   * - ``QUEUE_WORDS``
     - 256
     - words of each input port's SRAM, 256 or 512
   * - ``OUT_DEPTH``
     - 4
     - flits each output queue holds, a power of two of 4 or more
   * - ``INJECT``
     - ``QUEUE_WORDS / PORTS / PORTS``
     - flits each input port injects after reset in loopback mode
   * - ``SEED``
     - ``64'h9e37_79b9_7f4a_7c15``
     - seed of the loopback generator

Each input port's SRAM is ``WIDTH / 64`` kit macros of ``QUEUE_WORDS`` x
64 bits side by side (RM_IHPSG13_1P_256x64_c2_bm_bist or
RM_IHPSG13_1P_512x64_c2_bm_bist). Each virtual output queue holds
``QUEUE_WORDS / PORTS`` flits, and takes the words from
``j * QUEUE_WORDS / PORTS`` on for output port j. The block is built in two
configurations: ``PORTS = 16`` (the full size, sixteen SRAMs) and
``PORTS = 8`` (the quarter size, eight SRAMs), both with ``WIDTH = 64`` and
``QUEUE_WORDS = 256``.

Input ports
-----------

A flit is taken at a rising edge where ``in_valid[i]`` and ``in_ready[i]``
are both high. Hold the flit, its destination and ``in_valid[i]`` until it
is taken. ``in_ready[i]`` does not depend on ``in_valid[i]`` or on the
flit. It is low while the switch is in reset, in loopback mode, and while
the port's two-flit input buffer is full; the buffer fills when the port's
queue for the buffered flit's destination is full or when the port's SRAM
is busy with reads. A steady stream of flits into an idle port is taken
every clock until the buffer fills.

The SRAM does one access a clock. A read for the crossbar has priority, so
a flit in the input buffer moves into its queue in a clock where the port
is not matched and its queue has room. In steady state an input port
therefore carries up to half a flit a clock.

Allocation and crossbar
-----------------------

Every clock, each input port that has a flit for an output with room in
its output queue asks for one such output, the first with a flit after the
output it was last granted, in round-robin order. Each output asked by one
or more inputs grants one of them, the first after the input it last
granted, in round-robin order. An input's pointer moves past its output
only when that output grants it, and an output's pointer moves past the
input that it grants. A granted flit is read from the SRAM in that clock
and crosses the crossbar in the next.

Output ports
------------

A flit leaves output port j at a rising edge where ``out_valid[j]`` and
``out_ready[j]`` are both high; ``out_valid[j]`` stays high and the flit and
``out_src[j]`` stay unchanged until then. Each output queue holds
``OUT_DEPTH`` flits, and the allocator counts the flits granted but not yet
delivered, so an output queue never overflows and ``out_ready[j]`` may stay
low for as long as you like; the inputs' queues for that output then fill,
and those inputs' buffers hold flits for that output too.

Delivery
--------

Every flit taken at input i for output j leaves output j exactly once,
with ``out_src[j]`` equal to i and the data as taken. Flits from one input
to one output leave in the order they were taken. Flits from different
inputs, or to different outputs, have no order between them. A flit taken
in the clock after the synchronized reset ends is delivered like any
other. At the earliest, ``out_valid`` rises at the fourth rising edge after
the edge that takes a flit into the input buffer, so the flit can leave at
the fifth. At those edges it is written into the SRAM, matched and read,
carried across the crossbar and written into the output queue.

No flit waits for ever. With ``out_ready`` held high, an input that asks
an output keeps asking it and is granted within ``PORTS`` clocks, because
the output's round robin passes every other input at most once. Between
two grants of one output, an input takes at most one grant from each other
output, so a flit at the head of its queue is granted within
``PORTS * PORTS`` clocks. A flit in the input buffer enters its queue in
the first clock in which the port is not matched and its queue has room,
which can take as long as the port's other flits take to be read, up to
``QUEUE_WORDS`` clocks.

Statistics
----------

Every counter is 32 bits and wraps. Each event is registered at the edge
where it happens and counted at the next edge. The read port registers
``stat_address`` at a rising edge and selects the register it names at the
next edge, so ``stat_data`` gives the register that ``stat_address`` named two
rising edges earlier, as it stood before the later of those edges, so a
read that names a counter in the clock after an event's edge shows it.

.. list-table::
   :header-rows: 1

   * - Address
     - Counter
   * - ``i`` (0 to N-1)
     - flits taken at input port i
   * - ``N + j``
     - flits delivered at output port j
   * - ``2N + i``
     - clocks with ``in_valid[i]`` high and ``in_ready[i]`` low (out of
       reset and in mission mode)
   * - ``3N + j``
     - clocks with ``out_valid[j]`` high and ``out_ready[j]`` low (in
       mission mode)
   * - ``4N + i*N + j``
     - flits read from input i's queue for output j
   * - ``4N + N*N``
     - loopback signature
   * - any other
     - reads as 0

In loopback mode the input counters count the flits that enter each input
port's buffer, injected or looped back, and the output counters the flits
that leave each output port.

The pair counters count a flit when it is matched, which is two clocks
before it can reach its output queue, so they equal the delivered flits of
each pair once the switch is idle.

``rst_n`` clears every counter, ``stat_data`` and the queues. ``stats_rst_n``
clears only the counters, the signature and ``stat_data``: flits keep
flowing, and an event while the statistics reset is held is not counted.
Both resets are released through their synchronizers, so the switch takes
its first flit, and the counters register their first event, at the third
rising edge after the reset rises.

Loopback test mode
------------------

With ``test_mode`` high, the switch runs on ``test_clk``, the input ports
take no flits, and ``out_ready`` is not read. After the synchronized reset
ends, each input port i injects ``INJECT`` flits, one a clock, before any
other flit. A port is not matched while it injects, so that its buffer
empties into its SRAM in every clock. The first has every 64-bit lane equal to ``SEED`` with bits 0
to 7 replaced by ``i``, and each next one the step of the one before; a flit's destination is always its bits 0 to P-1. Every flit
that leaves output j is shown on ``out_valid[j]``, ``out_src[j]`` and
``out_data[j]`` for that clock and goes back into input port j with its
data stepped. A step shifts every 64-bit lane left by one bit and feeds
back bit 63 XOR bit 62 XOR bit 60 XOR bit 59, the 64-bit maximal-length
LFSR with taps 64, 63, 61 and 60.

A looped flit is written into input j's buffer, and counted as entering
it, at the edge at which it leaves output j, and an output queue hands over its flit only when that buffer has room.
``INJECT * PORTS`` flits circulate for ever, at most as many as one virtual
output queue holds, so a queue never fills and the loop never stalls for
room.

The signature is the XOR of every output port's own 32-bit signature. A
port's signature is 0 after reset, and with each flit that leaves the port
it is shifted left by one bit, with bit 31 XOR bit 21 XOR bit 1 XOR bit 0
fed into bit 0, and then XORed with bits 0 to 31 XOR bits 32 to 63 of the
flit's first 64-bit lane. It is counted in both modes, like the other
counters, one clock after the flit leaves.

Size and timing
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pswitch``
     - ``pswitch_quarter``
   * - Ports, flit width, SRAM words a port
     - 16, 64, 256
     - 8, 64, 256
   * - Logic cells after synthesis (buffers and ties aside)
     - 137,498
     - 48,658
   * - SRAMs (RM_IHPSG13_1P_256x64_c2_bm_bist)
     - 16
     - 8
   * - Die (um)
     - 3400.32 x 2101.68
     - 2419.68 x 1145.34
   * - Core (um)
     - 3352.32 x 2048.76
     - 2371.68 x 1092.42
   * - Crossbar band between the SRAM columns (um)
     - 1783
     - 803
   * - Mission clock ``clk``
     - 14.0 ns
     - 10.0 ns
   * - Test clock ``test_clk``
     - 15.0 ns
     - 15.0 ns

The crossbar and the allocator grow with the square of the ports, and the
queues, counters and SRAM ports with the ports, so the quarter size keeps
about a third of the full size's cells. Each configuration's core holds its
cells after the tree and repairs at about 60 to 65% of the area that the SRAMs
and their halos leave. The SRAMs stand in two columns along the core's left and
right edges, in back-to-back pairs whose pin edges face channels of logic.
The SRAMs block every vertical routing layer (Metal2 and Metal4), so each
route from one channel to another runs through the crossbar band, whose width
is set by that traffic rather than by the crossbar's cells. To keep the ports'
own routes out of the band, each port's pins stand on the side edge beside the
channel that its SRAM faces, and the clocks, resets, test mode and statistics
port on the bottom edge under the band.

The mission clock of each configuration is set from its own stock flow, so
that signoff's slow corner reads the routed block near zero setup slack. The
longest paths run from the queue counts through the allocator to the SRAM
addresses and the queue pointers, and from the SRAMs' read data through the
crossbar, both of which cross the die at full size. Flit and statistics
ports have 40% of the period outside the block on either side. The
statistics read port registers its address first, because a selection across
every counter behind the input budget missed the quarter size's 10.0 ns by
0.955 ns in signoff while every other path met it.

Power grid
----------

The block has a grid of its own, built by the flow's grid step and never
thinned after routing. Its supply pins are the TopMetal2 stripes. The
TopMetal1 mesh is denser over the crossbar band, between the two SRAM
columns, than over the columns, where the input queues lie.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Width (um)
     - Pitch per net (um)
     - Share of tracks
   * - Metal1
     - rails on every row boundary
     - 0.44
     - 7.56
     - the cells' own rails
   * - Metal4
     - vertical stripes, VSS half a pitch from VDD
     - 1.2
     - 30.24
     - 8 of 63 tracks (12.7%)
   * - Metal5
     - horizontal stripes, VSS half a pitch from VDD
     - 1.2
     - 30.24
     - 9 of 72 tracks (12.5%)
   * - TopMetal1, crossbar band
     - vertical stripes, VSS half a pitch from VDD
     - 3.0
     - 60.48
     - 9.9% of the width; no signal routing
   * - TopMetal1, SRAM columns
     - vertical stripes, VSS half a pitch from VDD
     - 3.0
     - 120.96
     - 5.0% of the width; no signal routing
   * - TopMetal2
     - horizontal stripes and supply pins, VSS half a pitch from VDD
     - 3.0
     - 60.48
     - 9.9% of the height; no signal routing
   * - TopMetal1, TopMetal2 ring
     - around the core, 4.5 um outside it
     - 5.0
     -
     -
   * - Metal5 over each SRAM
     - horizontal stripes across its Metal4 supply pins
     - 1.2
     - 15.12
     - over the SRAM only

A track counts as taken when a minimum-width wire on it would break the
spacing to a stripe. Metal1 is joined to Metal4 by via stacks wherever the
rails cross a Metal4 stripe, and each pair of the next layers wherever
their stripes cross. Signals route on Metal2 to Metal5.

In each mode, and in each region of one pitch (the crossbar band and each
SRAM column), the worst instance's static drop on the block's grid must be
no higher than the platform's grid gives in the same region, with the same
netlist and floorplan. The platform's grid has Metal1 rails tied straight to
TopMetal1 and TopMetal2 stripes of 2.2 um every 75.6 um, and Metal5 stripes
of 2.0 um every 20 um over the SRAMs.
