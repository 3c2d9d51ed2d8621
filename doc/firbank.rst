FIR filter bank
===============

``firbank`` filters 16 independent channels of 16-bit signed samples, each
with its own 256-tap FIR filter and its own coefficients. You hand it one
sample at a time on a valid/ready port, tagged with its channel, and it
returns the filtered sample of that channel, rounded and saturated to 16
bits, together with the channel number.

Each channel's last 256 samples are kept in a delay-line memory, and its
256 coefficients in a coefficient memory. Both memories are words of eight
16-bit lanes, so eight multiply-accumulates are done every clock. A sample
takes 34 clocks, so the block filters up to one sample every 34 clocks,
shared by all channels as you choose to send them. At 10.5 ns that is 2.80
million samples a second in all.

A test mode runs the same datapath on a second clock, with samples and
coefficients from an internal pattern generator, and compacts the results
into a signature.

Ports
-----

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
     - selects the test clock and the test workload; static, changed only
       while the block is in reset
   * - ``rst_n``
     - in
     - 1
     - reset, active low, sampled by a two-flop synchronizer on the
       selected clock
   * - ``in_valid``, ``in_ready``
     - in, out
     - 1
     - sample handshake
   * - ``in_channel``
     - in
     - 4
     - channel of the sample
   * - ``in_sample``
     - in
     - 16
     - the sample, two's complement
   * - ``coef_write``
     - in
     - 1
     - coefficient write strobe, one coefficient a clock
   * - ``coef_address``
     - in
     - 12
     - channel in bits 11 to 8, tap in bits 7 to 0
   * - ``coef_data``
     - in
     - 16
     - the coefficient, two's complement with 15 fraction bits
   * - ``out_valid``
     - out
     - 1
     - high for one clock with each filtered sample
   * - ``out_channel``
     - out
     - 4
     - channel of the filtered sample
   * - ``out_sample``
     - out
     - 16
     - the filtered sample, rounded and saturated
   * - ``signature``
     - out
     - 32
     - signature of every output since reset

Every register of the block is clocked by the selected clock, so the block
has one clock domain behind its clock mux. The widths of ``in_channel``,
``out_channel`` and ``coef_address`` follow the parameters below.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Parameter
     - Default
     - Meaning
   * - ``CHANNELS``
     - 16
     - channels, a power of two
   * - ``TAPS``
     - 256
     - taps of each channel's filter, a power of two
   * - ``LANES``
     - 8
     - multiply-accumulates a clock, and samples or coefficients in a
       memory word, a power of two from 2 to 8
   * - ``FRACTION_BITS``
     - 15
     - fraction bits of the coefficients, removed by the output rounding
   * - ``MACRO_WIDTH``
     - 64
     - width of the SRAM macros that hold each memory
   * - ``TEST_SEED``
     - ``ace10001`` (hex)
     - start value of the test pattern

Each memory holds ``CHANNELS * TAPS / LANES`` words of ``16 * LANES``
bits, built from ``16 * LANES / MACRO_WIDTH`` macros side by side. The
memory wrapper knows the kit macros 512x64, 1024x32, 1024x16 and 512x32.
At the defaults each memory is two RM_IHPSG13_1P_512x64_c2_bm_bist
macros, four in all. With ``LANES`` at 4 and ``MACRO_WIDTH`` at 32 the
same filters fit two 1024x32 macros per memory, at half the throughput.
Other combinations are not checked at elaboration.

Filtering
---------

For the n-th sample x\ :sub:`c`\ [n] of channel c, the block returns

    y\ :sub:`c`\ [n] = sat(floor((sum over k of h\ :sub:`c`\ [k] x\ :sub:`c`\ [n-k] + 2\ :sup:`14`) / 2\ :sup:`15`))

with k from 0 to 255, h\ :sub:`c`\ [k] the coefficient of tap k, and sat
the clamp to the range -32768 to 32767. The sum is exact (40 bits), so
rounding is half up and happens once per output. Tap 0 multiplies the new
sample, and tap 255 the sample sent 255 samples earlier on that channel.
Samples older than the last reset count as 0.

Sample port
-----------

A sample is taken at a rising edge where ``in_valid`` and ``in_ready`` are
both high. Hold the sample and ``in_valid`` until it is taken.
``in_ready`` depends only on the block's state and never on ``in_valid``
or on the sample, and it is low while the block is in reset, while the
delay lines are cleared after reset, and always in test mode.

The block works on one sample at a time. ``in_ready`` is high while it is
idle and in the last clock of a sample's sequence, so a steady stream is
taken every 34 clocks. Channels may come in any order, and one channel may
come many times in a row.

``out_valid`` rises at the 42nd rising edge after the one that takes the
sample and stays high for one clock, and outputs come in the order that the samples were taken.
``out_channel`` and ``out_sample`` hold their values until the next output.
There is no output handshake, so you must take every output when it comes.
A coefficient write taken at the edge that takes the sample, or while the
sample's 34-clock sequence runs, adds one clock to its latency. Writes
between the end of the sequence and ``out_valid`` do not.

Coefficients
------------

A coefficient is written by holding ``coef_write`` high for one clock with
its address and value. A write can come in every clock, has no handshake
and is never lost while the block is out of reset. It takes the
coefficient memory for the following clock, so the filter waits for that
clock. A long burst of writes therefore holds back the filter, but it
never corrupts it.

``coef_address`` is the channel followed by the tap. In the memory, tap k
of channel c is lane k mod 8 of word c * 32 + k / 8, that is, bits
16 (k mod 8) + 15 to 16 (k mod 8) of that word. Lanes 0 to 3 are in the
first macro and lanes 4 to 7 in the second.

A write takes effect for every sample of its channel that is taken at the
same edge or later. Do not write the coefficients of a channel between the
edge that takes one of its samples and the output of that sample, because
the output would then be computed partly with the old and partly with the
new coefficients. Writes to other channels are free at any time.

The coefficient memory is not cleared by reset, so coefficients stay
loaded across a reset in mission mode. After power-up they are unknown,
and you must write every tap of a channel before its outputs mean
anything. Test mode overwrites all of them.

Reset
-----

``rst_n`` is sampled by a two-flop synchronizer on the selected clock, and
the block's registers are cleared synchronously, so that nothing that
drives the coefficient memory changes between clock edges. The block
enters reset at the third rising edge after ``rst_n`` falls (the fourth
where the synchronizer resolves late), and runs on until then. Its release
reaches the logic two rising edges after ``rst_n`` rises. Hold ``rst_n``
low for at least two rising edges of the selected clock; a shorter pulse
may have no effect. From then on:

* a coefficient write is taken from the third rising edge after ``rst_n``
  rises, and a write at the second is ignored,
* the delay lines of all channels are cleared (in test mode the
  coefficient memory is filled at the same time), one word a clock for 512
  clocks,
* ``in_ready`` rises after the 514th rising edge, so the first sample can
  be taken at the 515th.

A reset in mid-traffic drops every sample that was taken but not yet put
out, clears the signature to 0 and empties the delay lines, so the filters
start again from silence. A coefficient write taken before the block
enters reset takes effect at the next edge, and no other coefficient
changes.

Test mode
---------

With ``test_mode`` high, ``test_clk`` clocks the block and the sample and
coefficient ports are ignored. After reset the block

1. writes the coefficient memory while it clears the delay lines: word a
   (a from 0 to 511) gets in lane i the field P[3i+9:3i] of the current
   pattern P, sign-extended from 10 bits, and the pattern steps once a
   word,
2. then filters one sample every 34 clocks without a pause, the first
   taken at the 515th rising edge after ``rst_n`` rises, as the first
   mission sample can be. Sample m goes to channel m mod 16 and is
   P[31:16], and the pattern steps once a sample.

The pattern starts at ``TEST_SEED`` and steps as a Galois LFSR with the
polynomial x\ :sup:`32` + x\ :sup:`22` + x\ :sup:`2` + x + 1: it shifts
left by one, and if the bit shifted out was 1 it is XORed with
``00400007`` (hex). The outputs appear on ``out_valid``, ``out_channel``
and ``out_sample`` as in mission mode. The coefficients are kept to 10 bits
so that the outputs are rarely saturated and keep switching.

Signature
---------

``signature`` compacts every output in either mode. It is 0 after reset,
and in the clock after each ``out_valid`` it shifts like the test pattern
and is XORed with the output's channel in bits 19 to 16 and its sample in
bits 15 to 0. In test mode it reads ``60723010`` (hex) once 1,000 outputs
have been compacted.

Clock mux
---------

``firbank_clock_mux`` (instance ``u_clock_mux``) selects ``test_clk`` when
``test_mode`` is high and ``clk`` otherwise, with one kit cell
(``sg13g2_mux2_2``, instance ``u_mux`` inside ``u_clock_mux``). It has no glitch
protection, because ``test_mode`` changes only in reset. The two clocks
are never used together, and the mux output carries one or the other.

Datapath
--------

A sample's sequence has 34 steps. Step 0 writes the sample into its lane
of the newest word of the channel's delay line, under the write mask.
Steps 1 to 32 read the channel's 32 delay-line words from the newest back,
and steps 2 to 33 read its 32 coefficient words from tap 0 up. Because a
group of eight taps straddles two neighbouring delay-line words whenever
the newest sample is not in lane 0, each group is lined up from the word
just read and the one before it, and the last group reuses the first word.
The coefficient reads run one step behind for this reason.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - issue
     - memory address and enables from the sequence registers
   * - memory
     - SRAM access
   * - read
     - register of both read words
   * - operands
     - eight samples lined up with eight coefficients
   * - partial products
     - each sample times the low and the high byte of its coefficient
   * - products
     - the two partial products added (32 bits)
   * - quads
     - products added in groups of four (34 bits)
   * - group
     - the two quads added (35 bits)
   * - accumulate
     - group added to the 40-bit sum of the output
   * - output
     - rounding, saturation and the output registers

The multiplier is split at the coefficient's byte boundary so that no
stage holds a full 16 by 16 multiply, and every SRAM read is registered
before any logic. The SRAMs' ``A_DLY`` is tied to 1, as the kit's
datasheet asks, and their BIST ports are tied off.

Size and timing
---------------

The figures below come from Yosys 0.69 on the RTL at the defaults:
``read_slang``, ``synth -top firbank -flatten``, then ``dfflibmap`` and
``abc`` with the kit's slow Liberty library (1.08 V, 125 C), and ``stat``
with the same library and the SRAM's, the macros as black boxes.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Cells
     - Flip-flops
     - Logic area (um2)
     - Macros
   * - defaults (8 lanes)
     - 18,414
     - 1,904
     - 269,868
     - four 512x64 (600,410 um2)
   * - ``LANES`` 4, ``MACRO_WIDTH`` 32
     - 9,865
     - 1,160
     - 147,229
     - four 1024x32 (560,731 um2)

The cells exclude the macros and include the clock mux. A second run at
the defaults that keeps the hierarchy gives 18,479 cells, of which the
datapath (``firbank_mac``) has 16,673 with 1,347 flip-flops, and the
sequence, pattern, signature and memory control at the top have 1,799 with
555. The datapath's eight lanes are most of the logic, so the size scales
with ``LANES``.

OpenSTA on that netlist at the slow corner, after ``repair_design`` had
buffered high fanout but with no placement and no wires, gives a worst
path of 7.82 ns, through the 40-bit accumulator's carry chain. The block's
own flow sets the mission clock at 10.5 ns and the test clock at 15 ns.
Signoff reads the routed block 2.06 ns short of 10.5 ns at the slow corner,
because the stacked SRAM pairs make detailed routing detour after the last
repair (the flow's run record).

Second revision
~~~~~~~~~~~~~~~

``firbank_r2`` has the same RTL, floorplan and grid, and its own flow
settings and constraints. Its mission clock is 11.5 ns (2.56 million samples
a second), and the test clock stays at 15 ns. The flow's repairs estimate
wires with signoff's capacitance at each corner (the platform's layer values
scaled by 1.12 at slow and 0.88 at fast) and work to a setup margin of 2 ns
and a hold margin of 0.2 ns, which cover the detours after the last repair.
Signoff reads its routed block 0.42 ns short of 11.5 ns at the slow corner
on one endpoint, 3.7% of the period, with hold clean at every corner (the
revision's flow record). The port budgets stay at 40% of the mission clock's
period, 4.6 ns.

Power grid
----------

The block's grid is its owner's own, not the platform's. Its supply pins
are the TopMetal2 straps and ring, and each net's stripe lies half a pitch
from the other net's. Over the SRAMs the core stripes stop, and a macro grid
crosses the SRAMs' Metal4 pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) with
Metal5 stripes tied up to TopMetal1. The share of a layer's tracks is the
part that a minimum-width wire cannot use beside a supply wire, where the
stripes run and, measured on the routed block, over the whole core.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch per net (um)
     - Share where the stripes run
     - Share over the core
   * - Metal1
     - rails
     - 0.44
     - 7.56
     - 33%
     - 15.8%
   * - Metal4
     - vertical
     - 1.2
     - 30.24
     - 12.7%
     - 5.9%
   * - Metal5
     - horizontal
     - 1.2
     - 30.24 (15.12 over the SRAMs)
     - 13.9% (about 26% over the SRAMs)
     - 19.0%
   * - TopMetal1
     - vertical
     - 3.0
     - 60.48
     - 26%
     - 25.9%
   * - TopMetal2
     - horizontal
     - 3.0
     - 60.48
     - 30%
     - 29.0%

A ring 5 um wide runs on both top layers. The grid must not be weaker than
the platform's on the same netlist and floorplan, so that a tool run on it
cannot meet its drop bar with crossing upgrades alone. Judged by signoff at
the start, it drops 2.912 mV (filter) and 2.037 mV (test) against 3.221 and
2.263 mV with the platform's grid (the start's record).

Verification
------------

``make firbank-bench`` builds the testbench with Verilator and runs it
once for each entry of the design description. The testbench holds a
reference model of the filters, the test pattern and the signature, and
checks every output, its channel and the signature in every clock, the
exact interval of 34 clocks and the latency of 42 clocks in the steady
workloads, and ``in_ready`` in reset, while clearing and at the first
clock that the block is ready.

.. list-table::
   :header-rows: 1

   * - Run
     - What it does
   * - ``workload_filter``
     - a steady stream of 6,000 samples, tones and noise near full
       scale, over 16 channels of lowpass and random filters
   * - ``workload_test``
     - 6,000 outputs of test mode
   * - ``smoke``
     - 24 samples on two channels, short enough for the synthesized
       netlist
   * - ``stalls``
     - gaps of up to 75% on ``in_valid``, with reloads of idle channels
   * - ``reload``
     - bursts of coefficient writes while another channel's sample waits
       and is filtered
   * - ``reset``
     - resets at random points in the traffic, a write at the second and
       third edge after release, and a sample offered from the first
       clock the block is ready
   * - ``modes``
     - test mode, reset in mid-run, mission mode on the coefficients that
       test mode left, and back
   * - ``extremes``
     - full-scale coefficients and samples, rounding ties, saturation on
       both sides, and one delay line wrapped many times
   * - ``random``
     - random channels, coefficients of random width and random gaps,
       two seeds

The make target then runs the testbench on a copy of the RTL whose
rounding constant is one bit too low, and requires every run to fail on an
output.

Every run also passed on the netlist of the Yosys run above, simulated in
Verilator with cell models written by Yosys from the slow Liberty library.
The kit's own cell models, built on primitives, do not simulate correctly
in Verilator (``in_ready`` never rises), so use models from Liberty for a
gate-level run.
