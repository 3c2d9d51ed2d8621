Link controller
===============

``linkctl`` carries a stream of payload flits from one core to another over
a full-duplex lane, and recovers every frame that the lane corrupts or
loses. You hand it flits on a valid/ready port in the ``core_clk`` domain.
The transmitter, on ``tx_clk``, puts each flit into a frame of its own with
a sequence number and a CRC-32, keeps it in a replay buffer until the far
end acknowledges it, and sends only against credit from the far receiver.
The receiver, on the receive clock, checks CRC and sequence, answers with
ACK and NAK frames, and keeps good flits in a receive buffer until you take
them on the receive port.

The link rules (frame fields, the receiver's and transmitter's state, the
replay timer, the three-stage transmit pipeline and the reset of the link
state) are given in the *Link protocol* document. The RTL implements them
as stated there. This guide covers what you see at the block's ports.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Use
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     -
     - user clock and its reset, active low
   * - ``tx_clk``, ``tx_rst_n``
     - in
     - 1
     -
     - transmit clock and its reset, active low
   * - ``rx_clk``, ``rx_rst_n``
     - in
     - 1
     -
     - clock recovered from the lane, and the receive reset, active low
   * - ``loopback``
     - in
     - 1
     - static
     - selects loopback mode
   * - ``tx_valid``, ``tx_ready``
     - in, out
     - 1
     - ``core_clk``
     - transmit handshake
   * - ``tx_data``
     - in
     - ``FLIT_BITS``
     - ``core_clk``
     - flit to send
   * - ``rx_valid``, ``rx_ready``
     - out, in
     - 1
     - ``core_clk``
     - receive handshake
   * - ``rx_data``
     - out
     - ``FLIT_BITS``
     - ``core_clk``
     - flit received
   * - ``lane_tx_data``
     - out
     - ``FLIT_BITS + 47``
     - ``tx_clk``
     - transmit lane, one frame a cycle
   * - ``lane_rx_data``
     - in
     - ``FLIT_BITS + 47``
     - ``rx_clk``
     - receive lane
   * - ``csr_addr``
     - in
     - 4
     - ``core_clk``
     - register address
   * - ``csr_write``, ``csr_wdata``
     - in
     - 1, 16
     - ``core_clk``
     - register write
   * - ``csr_rdata``
     - out
     - 32
     - ``core_clk``
     - register read data, one cycle after the address

A flit moves on either user port in a cycle in which valid and ready are
both high. Hold ``tx_data`` and ``tx_valid`` until the flit is taken.
Flits arrive on ``rx_data`` in the order in which they were sent, each
exactly once.

A lane word is the frame of the *Link protocol* document with a valid bit
on top (bit ``FLIT_BITS + 46``), followed by ``kind``, ``seq``, the payload
or credit field and the CRC. A word with the valid bit low is an idle cycle.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Parameter
     - ``linkctl``
     - ``linkctl_lite``
     - ``linkctl_mini``
     - Meaning
   * - ``FLIT_BITS``
     - 128
     - 16
     - 12
     - payload bits of a flit
   * - ``SEQ_BITS``, ``CREDIT_BITS``
     - 12, 12
     - 12, 12
     - 12, 12
     - sequence and credit counters
   * - ``REPLAY_DEPTH``
     - 512
     - 32
     - 32
     - frames kept for replay
   * - ``RX_DEPTH``
     - 512
     - 512
     - 512
     - receive buffer entries, which is the credit you grant the far end
   * - ``ACK_BATCH``, ``ACK_LATENCY``
     - 16, 32
     - 16, 32
     - 16, 32
     - ACK coalescing
   * - ``REPLAY_TIMEOUT``
     - 256
     - 256
     - 256
     - reset value of the replay timeout register
   * - ``FC_REFRESH``
     - 1024
     - 1024
     - 1024
     - credit refresh interval
   * - ``PAYLOAD_FIFO_DEPTH``
     - 4
     - 4
     - 4
     - payload FIFO entries
   * - ``RECEIVE_FIFO_DEPTH``
     - 8
     - 8
     - 8
     - receive FIFO entries
   * - ``COUNTER_BITS``
     - 32
     - 16
     - 12
     - status counter width

``linkctl_lite`` is a thin top of its own that instantiates ``linkctl``
with the second column. Its replay buffer is in flip-flops.
``linkctl_mini`` (``blocks/linkctl/mini``) does the same with the third
column, and CI takes it through the stock flow and the tool. Its flit is
the narrowest that holds the credit field of an ACK or NAK frame, and its
constraints are ``linkctl_mini.sdc``, which repeats ``linkctl.sdc`` with
its own periods.

Registers
---------

You write the control register with ``csr_write`` high for one cycle. A
read of ``CONTROL`` whose address is given in the cycle of a write returns
the old value, and the next read the new one. Like ``tx_ready``, the
register port is held in reset for two or three ``core_clk`` cycles after
``core_rst_n`` rises: a write in those cycles is ignored and a read returns
0. A counter reads 0 while a link reset lasts, since it restarts from
zero, and its read data falls to 0 as the reset is asserted, not at a
``core_clk`` edge. A link reset does not affect a read of ``CONTROL``.

Every counter counts from the last link reset and wraps at
``2**COUNTER_BITS``. The counters reach the ``core_clk`` domain through the
status mailboxes, each of which captures a new snapshot as soon as the
last one has been taken, and each of whose toggles passes a two-flop
synchronizer. A read therefore shows a count that is at most three cycles
of the counter's own clock and six ``core_clk`` cycles old, one more of
each where a synchronizer resolves late.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0
     - ``CONTROL``
     - read, write
     - replay timeout in ``tx_clk`` cycles, bits 15 to 0
   * - 1
     - ``NEW_FRAMES``
     - read
     - data frames sent for the first time
   * - 2
     - ``REPLAYED_FRAMES``
     - read
     - data frames sent again
   * - 3
     - ``TIMEOUTS``
     - read
     - replays started by the replay timer
   * - 4
     - ``NAKS_RECEIVED``
     - read
     - NAKs applied by the transmitter
   * - 5
     - ``WINDOW_ERRORS``
     - read
     - ACKs and NAKs dropped outside the window
   * - 6
     - ``ACCEPTED_FRAMES``
     - read
     - data frames written to the receive buffer
   * - 7
     - ``BAD_FRAMES``
     - read
     - frames with a bad CRC or the reserved kind
   * - 8
     - ``AHEAD_FRAMES``
     - read
     - good frames ahead of a lost one
   * - 9
     - ``DUPLICATE_FRAMES``
     - read
     - good frames already accepted
   * - 10
     - ``NAK_REQUESTS``
     - read
     - NAKs written to the request FIFO
   * - 11
     - ``EVENT_DROPS``
     - read
     - good ACKs and NAKs dropped because the event FIFO was full
   * - 12
     - ``OVERFLOWS``
     - read
     - in-order frames dropped because the receive buffer was full

Addresses 13 to 15 read as zero. ``WINDOW_ERRORS`` and ``OVERFLOWS`` stay
at zero on a working link, and the RTL asserts this in simulation.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period, ``linkctl``
     - Period, ``linkctl_lite``
     - Period, ``linkctl_mini``
     - Drives
   * - ``core_clk``
     - 6.0 ns
     - 6.0 ns
     - 6.0 ns
     - user ports, registers, one side of the payload and receive FIFOs
   * - ``tx_clk``
     - 28.0 ns
     - 8.0 ns
     - 8.0 ns
     - transmitter, replay buffer, transmit lane
   * - receive clock
     - 22.0 ns
     - 8.0 ns
     - 8.0 ns
     - receiver, receive buffer, receive lane

The link clocks of ``linkctl`` are set at the limit that its flow closes. Its
transmit lane register takes the replay SRAM's read (6.7 ns at the slow
corner) and a CRC-32 over 142 bits in the same cycle, and its receiver checks
the CRC of a 175-bit frame in one cycle. Synthesis leaves each CRC as a chain
of about 80 cells, so the full configuration cannot run its link at 8 ns as
the reduced one does. A balanced CRC tree and a register after the SRAM would
remove that limit. How the periods were found is in the flow's run record.

In mission mode (``loopback`` low) the receive domain runs on ``rx_clk``,
which you derive from the far end's transmitter. Its frequency may differ
from ``tx_clk`` by a few parts in a thousand. In loopback mode (``loopback``
high) the clock mux ``u_rx_clk_mux`` (a ``sg13g2_mux2_2`` kit cell) puts the
receive domain on ``tx_clk``, and ``lane_tx_data`` is fed back to the
receiver in place of ``lane_rx_data``. Change ``loopback`` only while
``tx_rst_n`` or ``rx_rst_n`` is asserted.

Clock crossings
---------------

Every crossing is a FIFO with Gray-coded pointers and two-flop
synchronizers, a toggle handshake that carries a held word, or a
synchronizer of a reset. The data words of the FIFOs and handshakes are read only
after the synchronized pointer or toggle says that they are stable.

.. list-table::
   :header-rows: 1

   * - Crossing
     - From
     - To
     - Kind
     - Carries
   * - ``u_payload_fifo``
     - ``core_clk``
     - ``tx_clk``
     - Gray FIFO, 4 entries
     - flits from ``tx_data``
   * - ``u_event_fifo``
     - receive
     - ``tx_clk``
     - Gray FIFO, 4 entries
     - ACKs and NAKs received from the far end
   * - ``u_request_fifo``
     - receive
     - ``tx_clk``
     - Gray FIFO, 4 entries
     - ACKs and NAKs for the transmitter to send
   * - ``u_receive_fifo``
     - receive
     - ``core_clk``
     - Gray FIFO, 8 entries
     - flits from the receive buffer to ``rx_data``
   * - ``u_config_mailbox``
     - ``core_clk``
     - ``tx_clk``
     - toggle handshake
     - replay timeout
   * - ``u_tx_status_mailbox``
     - ``tx_clk``
     - ``core_clk``
     - toggle handshake
     - transmit counters
   * - ``u_rx_status_mailbox``
     - receive
     - ``core_clk``
     - toggle handshake
     - receive counters
   * - ``u_core_reset``
     - ``core_rst_n``
     - ``core_clk``
     - two-flop synchronizer, both edges
     - user port hold-off and registers
   * - ``u_core_link_reset``, ``u_tx_link_reset``, ``u_rx_link_reset``
     - ``tx_rst_n`` and ``rx_rst_n``
     - each domain
     - reset synchronizer
     - link reset
   * - ``loopback``
     - input
     - receive
     - static
     - clock mux and lane mux select

Each FIFO synchronizes its write pointer in ``u_wr_gray_sync`` and its read
pointer in ``u_rd_gray_sync``. Each handshake synchronizes its toggles in
``u_request_sync`` and ``u_acknowledge_sync``.

Resets
------

``tx_rst_n`` and ``rx_rst_n`` are asserted asynchronously and released
synchronously in each domain that they reach. ``core_rst_n`` is sampled by
a two-flop synchronizer on both edges, because it gates the FIFO
handshakes of state that it does not clear, and a flit must be taken whole
or not at all. It takes effect at the second rising edge of ``core_clk``
after it falls, the third where the synchronizer resolves late, and a
transfer at that edge or an earlier one completes. Hold ``core_rst_n`` low
for at least two rising edges of ``core_clk``; a shorter pulse may have no
effect.

.. list-table::
   :header-rows: 1

   * - Reset asserted alone
     - What it does
   * - ``core_rst_n``
     - Drops ``tx_ready`` and ``rx_valid`` and ignores ``tx_valid`` and
       ``rx_ready`` until it ends. Sets the control register to its reset
       value and ``csr_rdata`` to 0. The link, both FIFOs and both buffers
       keep their contents, so no flit is lost.
   * - ``tx_rst_n`` or ``rx_rst_n``
     - Resets the link state in all three domains, as the *Link protocol*
       document requires, and empties the payload, event, request and
       receive FIFOs, the replay buffer and the receive buffer. Flits that
       you handed over before the reset and that had not reached
       ``rx_data`` are lost. Counters restart from zero. The control
       register keeps its value.

While a link reset is asserted, and from the second ``core_clk`` edge of a
core reset, ``tx_ready`` and ``rx_valid`` are low. A transfer offered in
the first cycle after the reset ends is taken as soon as ``tx_ready``
rises, two or three ``core_clk`` cycles later, or once the payload FIFO has
room. The receiver samples the lane from the third rising edge of the
receive domain's clock after both ``tx_rst_n`` and ``rx_rst_n`` are high
(the fourth where the release falls close to an edge), and ignores earlier
words, which the protocol recovers. You must reset the far end together
with ``tx_rst_n`` or ``rx_rst_n``, and you must discard frames that were on
the lane when the reset began.

Memories
--------

Each buffer is built from the kit's single-port SRAMs (``A_DLY`` tied
high). The receive buffer is split into two banks by the lowest address
bit, so that a write from the lane and a read toward ``rx_data`` can both
happen in every cycle.

.. list-table::
   :header-rows: 1

   * - Buffer
     - Configuration
     - Macros
     - Area
   * - replay buffer, 512 x 128
     - ``linkctl``
     - 4 x ``RM_IHPSG13_1P_512x32``
     - 0.319 mm2
   * - receive buffer, 2 banks of 256 x 128
     - ``linkctl``
     - 8 x ``RM_IHPSG13_1P_256x32``
     - 0.396 mm2
   * - receive buffer, 2 banks of 256 x 16
     - ``linkctl_lite``
     - 2 x ``RM_IHPSG13_1P_256x16``
     - 0.056 mm2
   * - receive buffer, 2 banks of 256 x 12
     - ``linkctl_mini``
     - 2 x ``RM_IHPSG13_1P_256x16``, top 4 bits unused
     - 0.056 mm2

``linkctl`` holds twelve macros with 0.715 mm2 in all (416.64 um x
191.34 um and 416.64 um x 118.78 um each). No metadata SRAM is needed,
because a replay entry holds only the payload (its sequence number is its
address and its CRC is computed again) and a receive entry only the flit.
The twelve macros are therefore below the 1 mm2 that the plan allowed for.

Size
----

A Yosys synthesis against the typical IHP standard-cell library gives
15,835 cells for ``linkctl`` (4,028 of them flip-flops) and 7,235 cells for
``linkctl_lite`` (2,060 flip-flops), macros aside. The plan estimated about
32,000 cells for ``linkctl``. The difference is not filled, because the
link rules fix one frame a cycle with no further datapath.

Operating activity
------------------

The two workload runs of the testbench give the activity for power
analysis of each mode.

.. list-table::
   :header-rows: 1

   * - Run
     - Mode
     - Activity
   * - ``+test=workload``
     - mission
     - You offer a flit in every ``core_clk`` cycle and take every flit at
       once. Payloads are random. The lane corrupts one frame in 1,000 and
       loses none.
   * - ``+test=workload_loopback``
     - loopback
     - The same traffic looped back inside the block, with no errors.

Each run lasts 20,000 ``tx_clk`` cycles of traffic and then drains. The
data frames sent per ``tx_clk`` cycle in those cycles are:

.. list-table::
   :header-rows: 1

   * - Configuration and clocks
     - Mission
     - Loopback
     - Set by
   * - ``linkctl``, ``tx_clk`` 28 ns, receive 21.98 ns
     - 0.94
     - 0.94
     - the block's own ACK frames, one per ``ACK_BATCH`` data frames
       (16/17)
   * - ``linkctl_lite`` and ``linkctl_mini``, 8 ns and 7.96 ns
     - 0.68
     - 0.80
     - in mission mode the 32-frame replay window, whose ACKs come back
       through the testbench channel's six-cycle delay in each direction,
       and in loopback the four-entry payload FIFO, whose pointers take
       about six cycles to go round the two clock domains

Testbench
---------

The testbench (``blocks/linkctl/tb``) is the far end of the link. It
returns the transmit lane to the receive lane through a channel model that
delays frames by six ``tx_clk`` cycles, corrupts one random bit of a frame
or drops a frame at a set rate, and drifts ``rx_clk`` by 0.02 ns about its
period (7.96 ns on ``linkctl_lite`` and ``linkctl_mini``, 21.98 ns on ``linkctl``), so that no
clock runs faster than the constraints give it. Its reference model is the list of flits that you handed over,
which must come back in order, each exactly once. Only flits handed over
before a ``tx_rst_n`` or ``rx_rst_n`` reset may be missing. The testbench
also reads the control register and the counters through the register
port.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``+test=workload``
     - mission traffic, ``BAD_FRAMES`` equal to the frames corrupted
   * - ``+test=workload_loopback``
     - loopback traffic, no replay
   * - ``+test=errors +seed=1``
     - 2% corrupted and 1% lost frames: NAKs, replays, frames ahead
   * - ``+test=errors +seed=2``
     - as above with a 400-cycle outage: replay timer expiry
   * - ``+test=stalls +seed=3``
     - stalls on both user ports, the receive buffer full and no credit
   * - ``+test=reset_core +seed=4``
     - three core resets in mid-traffic, no flit lost
   * - ``+test=reset_tx +seed=5``
     - three transmit resets in mid-traffic, and three more of 10, 25 and 40
       ``core_clk`` cycles with ``CONTROL`` read at every edge of each and
       of the 12 cycles after it
   * - ``+test=reset_rx +seed=6``
     - three receive resets in mid-traffic, and three more of 10, 25 and 40
       ``core_clk`` cycles with ``CONTROL`` read at every edge of each and
       of the 12 cycles after it
   * - ``+test=protocol +seed=7``
     - all ACKs lost (timer replays, duplicates), and credit updates lost
       while the sender waits for credit (credit refresh)
   * - ``+test=registers +seed=8``
     - control register, counters against the flits sent
   * - ``+test=cases +seed=9``
     - every case of the *Link protocol* table drawn from the model
       counterexamples, and a far end that sends past its credit
       (``+case=NAME`` runs one alone)

To run every case of a configuration, use
``blocks/linkctl/tb/run_bench.sh linkctl`` (or ``linkctl_lite``, ``linkctl_mini``). It builds
the testbench with Verilator and prints one line per run. The eleven runs of
``linkctl`` take about 1.2 s of CPU together.

A lane monitor in the testbench checks that every replayed frame carries the
payload first sent with its sequence number and lies within the window, and
that no new frame raises the outstanding count above ``REPLAY_DEPTH``. A bench
assertion fails if ``tx_ready`` or ``rx_valid`` is high while a link reset
is asserted, or from the third ``core_clk`` edge of a core reset until it
ends.

In signoff's coverage check the runs reach 100% of lines and 98.1% of
branches in both configurations. The two branches left are saturation arms of
the receiver's request counter, which cannot be reached because the
transmitter takes a request every ``tx_clk`` cycle. On ``linkctl_lite``,
signoff's mutant check catches 29 of 30 mutants and 16 of 20 in control
logic. Mutants were not run on ``linkctl``, and no gate-level simulation was
run outside signoff.

Second revision
---------------

The second revision (``linkctl_r2``) changes what the transmit lane carries
in an idle cycle. In the first revision the lane register goes to zero
whenever no frame is sent, so every idle cycle after a frame switches about
half of its 174 data bits twice. In the second revision an idle word repeats
the frame before it with the valid bit low, so the data bits switch only
when a frame is sent. The receiver reads nothing of an idle word but its
valid bit, and the far end sees the same frames in the same cycles.

.. list-table::
   :header-rows: 1

   * - Lane word
     - First revision
     - Second revision
   * - during a link reset
     - zero
     - zero
   * - a frame is sent
     - valid bit high, the frame
     - valid bit high, the frame
   * - idle cycle
     - zero
     - valid bit low, the data bits of the word before it

Ports, parameters, registers, clocks and every other behaviour are those of
the first revision. The RTL differs in ``linkctl_tx.sv`` alone, which
``blocks/linkctl_r2/rtl`` holds, and the block takes its other sources from
``blocks/linkctl/rtl``.

Netlist change
~~~~~~~~~~~~~~

The revision is not synthesized and routed again. Its change is dropped into
the routed first revision as a netlist patch, and an ECO places and routes
the new cells. Each data bit of the lane register (``u_tx.lane_data``) gets a
``sg13g2_mux2_1`` in front of its D pin. The mux takes the start's D net when
``u_tx.t3_valid`` is high, since that net already carries the frame's bit,
and the register's own output otherwise. The valid bit keeps its logic.
``t3_valid`` drives the selects through one ``sg13g2_buf_2`` for every 16
muxes, taken in order along the die.

.. list-table::
   :header-rows: 1

   * - Figure
     - Count
   * - cells added (174 muxes, 11 buffers)
     - 185
   * - cells reconnected (lane register bits)
     - 174
   * - cells removed
     - 0
   * - nets added
     - 185
   * - nets reconnected (174 D nets, 174 register outputs, ``t3_valid``)
     - 349

These counts come from ``make linkctl-r2-netlist`` on the routed start. The
lane register spreads over most of the core's width. Of the 359 cells added
or reconnected, 118 lie within 100 um of the core clock's buffers at the
lower left of the die (``clkbuf_4_0_0_core_clk`` and
``clkbuf_4_1_0_core_clk``), where the tool's additions crowd, counting an
added cell at the median place of the placed cells on its nets
(``make linkctl-r2-region``). The pins of 185 of the 534 changed nets span a
box that reaches into that circle, so the new wires of the ECO cross the
region.

Synchronizer nets
~~~~~~~~~~~~~~~~~

The revision's constraints (``blocks/linkctl_r2/linkctl_r2.sdc``) read the
first revision's and mark the nets between the two flops of every
synchronizer dont-touch, so that neither the ECO nor a repair step buffers
or stretches them. There are 36 such paths: 26 Gray pointer bits, 6 mailbox
toggles and 4 reset synchronizers. The hold repair of the stock flow put a
delay cell (``sg13g2_dlygate4sd3_1``) into each of them, so each path is two
nets on the routed start and the constraints take the net at both flops.

Verification
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - What it shows
   * - ``make linkctl-r2-bench``
     - the eleven runs of the testbench pass, with a monitor that requires
       every idle word to repeat the word before it with the valid bit low,
       to be zero during a link reset, and at least one idle word after a
       frame in every run; the same bench fails on the first revision's
       transmitter
   * - ``make linkctl-r2-proof``
     - the patched netlist equals the revision's RTL as synthesized with the
       first revision's settings, register by register
   * - ``make linkctl-r2-wrong-patch``
     - the proof fails on a patch whose muxes of bits 40 and 41 take each
       other's register output, and names exactly those two registers
   * - ``make linkctl-r2-judge``
     - signoff's ``equiv`` check (against the resynthesized revision) and
       ``rtl`` check (against the revision's RTL) pass on the patched netlist
   * - ``make linkctl-r2-dont-touch``
     - the 36 synchronizer paths are dont-touch on the routed start over
       every net from flop to flop, none of them is among the nets that the
       patch changes, and the check fails with the first revision's
       constraints

The proof cuts both netlists at every register and SRAM, whose outputs
become inputs of the logic and whose inputs become outputs named after the
instance. A register is named after its instance without the synthesis
suffix, so the lane register bits, which synthesis of the revision maps as
enable flops, keep their names. ABC's combinational check then compares the
two logic clouds at all 12,269 outputs.

The targets read the routed start from ``LINKCTL_START``, which defaults to
the stock flow's result in the build folder.

Third revision
--------------

The third revision (``linkctl_r3``) makes the seven receive counters
saturate. In the first revision every counter wraps at
``2**COUNTER_BITS``, so if you read a receive counter after a long error
burst, a count that has gone past the top reads as a small one and a
failing link can look quiet. In the third revision each receive counter
stops at ``2**32 - 1`` (all ones) and holds that value until the next link
reset. This replaces the wrapping that *Registers* gives for the counters
at addresses 6 to 12. The five transmit counters still wrap.

.. list-table::
   :header-rows: 1

   * - Receive counter
     - First revision
     - Third revision
   * - an event below ``2**32 - 1``
     - counts up by one
     - counts up by one
   * - an event at ``2**32 - 1``
     - wraps to zero
     - stays at ``2**32 - 1``
   * - link reset
     - zero
     - zero

The revision is based on the first revision, not on the second, so its idle
lane words are zero as in the first. The RTL differs from the first
revision's in ``linkctl_rx.sv`` alone, which ``blocks/linkctl_r3/rtl``
holds, and the block takes its other sources from ``blocks/linkctl/rtl``.
Its constraints (``blocks/linkctl_r3/linkctl_r3.sdc``) are those of the
second revision, which keep the synchronizer nets dont-touch.

Netlist change
~~~~~~~~~~~~~~

Like the second revision, this one is not synthesized and routed again. Its
change is dropped into the routed first revision as a netlist patch, and an
ECO places and routes the new cells. Each of the 224 counter bits in
``u_rx`` (seven counters of 32 bits) gets an ``sg13g2_or2_1`` in front of
its D pin. The OR gate takes the start's D net and the counter's all-ones
signal, so every bit of a full counter loads a one again instead of the
wrapped zero. The all-ones signal of each counter is made by a tree of
``sg13g2_and4_1`` cells over the counter's 32 register outputs and drives
the OR gates through one ``sg13g2_buf_2`` for every 16, taken in order
along the die. The patch (``blocks/linkctl_r3/flow/saturate_patch.tcl``)
adds 315 cells and reconnects 224 registers.

.. list-table::
   :header-rows: 1

   * - Cells added per counter
     - Master
   * - 32
     - ``sg13g2_or2_1``
   * - 10
     - ``sg13g2_and4_1``
   * - 1
     - ``sg13g2_and2_1``
   * - 2
     - ``sg13g2_buf_2``

Unlike the second revision's change, this one lies on paths with slack.
The counters run on the receive clock, and at the first revision's start
their D pins have 6.6 ns or more of setup slack at the slow corner, where
the lane register that the second revision changes misses its clock.

Verification
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - What it shows
   * - ``make linkctl-r3-bench``
     - the eleven runs of the first revision's testbench and the saturation
       test (``+test=saturate +seed=10``) pass, and the same testbench fails
       the saturation test alone on the first revision's receiver
   * - ``make linkctl-r3-proof``
     - the patched netlist is equivalent to the revision's RTL synthesized
       with the first revision's settings
   * - ``make linkctl-r3-wrong-patch``
     - the proof fails on a patch that swaps the D nets of bits 3 and 4 of
       ``bad_frames``, and names exactly those two registers
   * - ``make linkctl-r3-region``
     - the changed cells and nets near the core clock's buffers at the lower
       left
   * - ``make linkctl-r3-dont-touch``
     - none of the 72 dont-touch synchronizer nets is changed

The saturation test loads every receive counter with ``2**32 - 5`` from
the testbench, then runs 6,000 ``tx_clk`` cycles of traffic with 2% of the
frames corrupted and 1% lost, and drains. The testbench counts the
receiver's events of each kind from the first clock edge after the load.
Each counter must then read its loaded value plus its events, capped at
all ones, and ``BAD_FRAMES`` must have seen exactly the frames that the
channel corrupted. Note that the other runs leave every counter far below
the top, so they check the counters as the first revision's testbench
does. The run gives these values on both receivers.

.. list-table::
   :header-rows: 1

   * - Counter
     - Events
     - Third revision
     - First revision
   * - ``ACCEPTED_FRAMES``
     - 3067
     - ``ffffffff``
     - ``00000bf6``
   * - ``BAD_FRAMES``
     - 118
     - ``ffffffff``
     - ``00000071``
   * - ``AHEAD_FRAMES``
     - 2418
     - ``ffffffff``
     - ``0000096d``
   * - ``DUPLICATE_FRAMES``
     - 58
     - ``ffffffff``
     - ``00000035``
   * - ``NAK_REQUESTS``
     - 84
     - ``ffffffff``
     - ``0000004f``
   * - ``EVENT_DROPS``
     - 3
     - ``fffffffe``
     - ``fffffffe``
   * - ``OVERFLOWS``
     - 0
     - ``fffffffb``
     - ``fffffffb``
