AES-128-GCM engine
==================

``aead`` encrypts or decrypts one message at a time with AES-128 in
Galois/Counter Mode and computes its 128-bit tag. You hand it 128-bit words
on a valid/ready input port: a key, an initialization vector, the
additional authenticated data (AAD) and the text. It returns the text
result block by block on a valid/ready output port, followed by the tag.
The cipher follows *Advanced Encryption Standard (AES)* (FIPS 197) and the
mode follows *Recommendation for Block Cipher Modes of Operation:
Galois/Counter Mode (GCM) and GMAC* (NIST SP 800-38D). Only the forward
cipher is built, because GCM decrypts with the same key stream as it
encrypts.

The datapath computes two AES rounds a clock and multiplies in GHASH 32
bits of the operand a clock, and the two run side by side. A long message
therefore moves one 16-byte block every five clocks. The block has one
clock, ``clk``, no memories and no latches.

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
     - the only clock, rising edge
   * - ``rst_n``
     - in
     - 1
     - reset, active low, asserted asynchronously and released through a
       two-flop synchronizer
   * - ``in_valid``, ``in_ready``
     - in, out
     - 1
     - input handshake
   * - ``in_kind``
     - in
     - 3
     - kind of the input word: 0 KEY, 1 IV, 2 AAD, 3 TEXT, 4 TAG
   * - ``in_data``
     - in
     - 128
     - the word, first byte of the block in bits 127 to 120
   * - ``in_bytes``
     - in
     - 5
     - valid bytes of an AAD or TEXT block, counted from bit 127 down
   * - ``in_last``
     - in
     - 1
     - marks the last block of the AAD part and of the TEXT part
   * - ``in_decrypt``
     - in
     - 1
     - with an IV word, 1 for decrypt and 0 for encrypt
   * - ``out_valid``, ``out_ready``
     - out, in
     - 1
     - output handshake
   * - ``out_data``
     - out
     - 128
     - a text result block, with the bytes past ``out_bytes`` at 0, or the
       tag
   * - ``out_bytes``
     - out
     - 5
     - valid bytes of a text result block, 16 with the tag
   * - ``out_tag``
     - out
     - 1
     - high when ``out_data`` carries the tag
   * - ``out_auth_fail``
     - out
     - 1
     - with the tag word of a decrypt, high when the computed tag differs
       from the TAG word, and low with every other output word
   * - ``busy``
     - out
     - 1
     - a message is in progress

A word moves on either port in a cycle in which valid and ready are both
high. Hold the word and ``in_valid`` until it is taken. ``in_ready`` is a
function of the engine's state alone and never depends on ``in_valid`` or
on the word's fields. The output word is held until you take it, and you
may hold ``out_ready`` low for as long as you like. The output port has no
combinational path from any input.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Parameter
     - Default
     - Values
     - Meaning
   * - ``ROUNDS_PER_CYCLE``
     - 2
     - 1, 2
     - AES rounds computed per clock, with the key expansion keeping pace
   * - ``GHASH_DIGIT``
     - 32
     - 32, 64, 128
     - operand bits consumed per clock in the GHASH multiply, which takes
       ``128 / GHASH_DIGIT`` clocks a block

Other values are not supported and are not checked at elaboration.

Messages
--------

A message is a sequence of words in this order:

1. a KEY word, which you may leave out to keep the previous key,
2. an IV word,
3. the AAD part,
4. the TEXT part,
5. for a decrypt only, a TAG word with the expected tag.

The IV word carries the 96-bit IV in ``in_data[127:32]`` (bits 31 to 0
are ignored), and ``in_decrypt`` is sampled with it. Other IV lengths are not supported.
Each of the AAD and TEXT parts is one or more blocks of its own kind, and
its last block has ``in_last`` high. Every block but the last carries 16
bytes. The last carries 1 to 16 bytes, and the bytes past ``in_bytes`` are
ignored. A part with no data is given as a single block with ``in_bytes``
0 and ``in_last`` high, so ``in_bytes`` is 0 only there. An empty block
produces no output word and is not hashed. Each part may hold up to 2\
:sup:`16` blocks.

For every TEXT block with data the engine returns one output word with the
same ``out_bytes``, ciphertext for an encrypt and plaintext for a decrypt,
in the order of the input blocks. After the last one it returns the tag
word (``out_tag`` high). For a decrypt, the tag word comes after the TAG
word has been taken, and ``out_auth_fail`` says whether the two tags
differ. The engine compares all 128 bits, and a shorter tag is not
supported. Note that the plaintext words of a decrypt leave the engine
before the tag is checked, so you must hold them back until the tag word
arrives and discard them if ``out_auth_fail`` is high, as
*Recommendation for Block Cipher Modes of Operation: Galois/Counter Mode
(GCM) and GMAC*, section 7.2, requires of the whole system.

The key is kept from message to message until the next KEY word or a
reset.

Words of the wrong kind
~~~~~~~~~~~~~~~~~~~~~~~

The engine is always in one of five phases. In each phase ``in_ready``
rises when the resources named in the table are free, and the word then
taken is used only if its kind is the one listed. A word of any other kind
(``in_kind`` 5 to 7 included) is taken and dropped, and it changes no
state. TEXT before an IV, a KEY or an IV inside a message and a TAG in an
encrypt are all dropped in this way.

.. list-table::
   :header-rows: 1

   * - Phase
     - Kinds used
     - ``in_ready`` high when
     - Next phase
   * - idle
     - KEY, and IV once a key has been given since reset
     - no hash subkey is being computed
     - AAD after an IV
   * - AAD
     - AAD
     - the GHASH input register is free
     - TEXT after the block with ``in_last``
   * - TEXT
     - TEXT
     - a key stream block is ready, and the GHASH input register and the
       output register are free
     - length after the block with ``in_last``
   * - length
     - none
     - never
     - final, once the length block is queued for GHASH
   * - final, encrypt
     - none
     - never
     - idle, when the tag word is loaded into the output register
   * - final, decrypt
     - TAG
     - the tag is computed and the output register is free
     - idle, when the TAG word is taken

An IV before any KEY since reset is dropped, so after a reset the first
message must carry a KEY word. A word that you offer in the length or final
phase of an encrypt waits until the engine is idle. ``busy`` is high from
the IV word up to the cycle in which the tag word is loaded into the
output register.

Blocks outside these rules are processed as given, and the tag then does
not follow the standard: an ``in_bytes`` above 16 counts as 16, a block of
0 bytes without ``in_last`` adds nothing to the hash, the lengths or the
output, but uses up a key stream block, and a short block without
``in_last`` is hashed as its own padded block.

Reset
-----

``rst_n`` clears every register of the block as soon as it falls. It is
released inside through ``u_reset_sync``, whose output goes high on the
second rising edge of ``clk`` after ``rst_n`` rises. A start flag, set on
the next edge, enables ``in_ready``.

.. list-table::
   :header-rows: 1

   * - Signal
     - In reset
     - After ``rst_n`` rises
   * - ``in_ready``
     - low
     - high after the third rising edge, so a word offered from the first
       cycle after release is taken on the fourth
   * - ``out_valid``
     - low
     - low until a result is ready
   * - ``busy``
     - low
     - low until an IV is taken

No port takes a transfer while the logic behind it is in reset. A reset in
the middle of a message ends the message, discards the result word waiting
in the output register and clears the key and the hash subkey. You must
then start again with a KEY word.

Datapath
--------

Cipher
~~~~~~

``u_aes`` holds the cipher state, the current round key, the round
constant and a step count. In each clock it applies ``ROUNDS_PER_CYCLE``
full rounds (*Advanced Encryption Standard (AES)*, section 5.1), so at the
default it finishes a block in five clocks. In the first clock of a block
the input is the counter block XORed with the cipher key, and the key
schedule starts from the cipher key. The tenth round leaves out
MixColumns. A new block can start in the clock in which the previous one
is taken, so the cipher runs without a gap.

Each round has its own key expansion step (*Advanced Encryption Standard
(AES)*, section 5.2), which turns the previous round key into the next one
with four S-boxes, so the round keys are made on the fly at the rate at
which the rounds use them, and no key schedule is stored. With two rounds
a clock the datapath holds 40 S-boxes: 32 in the rounds and 8 in the key
expansion.

The S-box is built as combinational logic in the composite field
GF((2\ :sup:`4`)\ :sup:`2`). The byte is mapped into the composite field by
an 8 by 8 bit matrix, inverted there through its norm in GF(2\ :sup:`4`)
(a 16-entry inverse table and three GF(2\ :sup:`4`) products), and mapped
back by a second matrix that also holds the linear part of the affine
step. The field polynomials, the two matrices and the inverse table are
computed at elaboration by constant functions in ``aead_pkg`` from the
AES polynomial, so the RTL contains no typed table. Each S-box synthesizes
to about 156 cells.

Counter mode
~~~~~~~~~~~~

An IV word sets the counter to the pre-counter block J0, the IV followed by
31 zero bits and a one (*Recommendation for Block Cipher Modes of
Operation: Galois/Counter Mode (GCM) and GMAC*, section 7.1). The cipher
first computes E(K, J0), which masks the tag, and then the key stream for
J0 + 1, J0 + 2 and so on, incrementing the low 32 bits only. Each key
stream block waits in a register until a TEXT block uses it, and the cipher
computes the next block meanwhile. A KEY word zeroes the counter and runs
the cipher once to give the hash subkey H = E(K, 0\ :sup:`128`).

GHASH
~~~~~

``u_ghash`` multiplies in GF(2\ :sup:`128`) with the field and bit order of
*Recommendation for Block Cipher Modes of Operation: Galois/Counter Mode
(GCM) and GMAC*, sections 6.3 and 6.4. It is digit-serial in Horner form:
each clock it takes ``GHASH_DIGIT`` bits of the operand, highest powers
first, and forms

  P ← P · x\ :sup:`d` + Σ\ :sub:`k` z\ :sub:`k` · H · x\ :sup:`k`

with d = ``GHASH_DIGIT``. The products H · x\ :sup:`k` come from H through a
chain of shifts with four XORs each, and P · x\ :sup:`d` is a fixed XOR
network. The digit step is an array of d × 128 AND gates and a XOR tree,
4,096 products at the default. H stays fixed for a message, so the operand
alone is shifted.

An AAD block, a TEXT block (the ciphertext in both directions) and finally
the length block, with the AAD and TEXT lengths in bits, go through a one-
block GHASH input register. The multiplier loads the next operand,
the running hash XORed with the block, in its last digit clock, so it
finishes one block every ``128 / GHASH_DIGIT`` clocks without a gap. The
tag is the hash of the length block XORed with E(K, J0).

Overlap
~~~~~~~

A TEXT block is taken when its key stream block is ready. The cipher then
starts on the next counter block while the multiplier hashes the block
just taken, so the two run in parallel on successive blocks. At the
defaults the cipher takes five clocks a block and the multiplier four, and
the cipher sets the rate.

Latency and throughput
----------------------

With A = 10 / ``ROUNDS_PER_CYCLE`` clocks per cipher block and G =
128 / ``GHASH_DIGIT`` clocks per multiply, the engine takes a word as
follows when you offer it at once and take every output at once. The
clock counts are rising edges from the edge that takes the first word of
the pair to the edge that takes the second, or to the first edge at which
``out_valid`` is seen with the output word. The testbench checks the
column at the defaults.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Rule
     - Clocks at the defaults
   * - KEY taken
     - next word taken
     - A + 2
     - 7
   * - IV taken
     - first AAD block taken
     - 1
     - 1
   * - IV taken
     - first TEXT block taken, after a one-block AAD part
     - 2A + 2
     - 12
   * - first AAD block of a part taken
     - second AAD block taken
     - 2
     - 2
   * - later AAD block taken
     - next AAD block taken
     - G, at least 2
     - 4
   * - TEXT block taken
     - next TEXT block taken, in steady state
     - A, since G is at most A
     - 5
   * - TEXT block taken
     - its result word valid
     - 1
     - 1
   * - last TEXT block taken
     - TAG word taken (decrypt)
     - 2G + 2, and 5 when G is 1
     - 10
   * - last TEXT block taken
     - tag word valid (encrypt)
     - 2G + 3, and 6 when G is 1
     - 11
   * - empty TEXT block taken
     - TAG word taken (decrypt)
     - G + 3
     - 7
   * - empty TEXT block taken
     - tag word valid (encrypt)
     - G + 4
     - 8
   * - TAG word taken
     - tag word valid
     - 1
     - 1
   * - tag word valid
     - next IV taken
     - 0, the IV can be taken at the edge that shows the tag word
     - 0

After an AAD part of several blocks, the cipher has computed key stream
blocks ahead, so the first three TEXT gaps are G (4) rather than A. A long
message runs at 128 bits per five clocks, 25.6 bits a clock, at the
defaults, and at 128 bits per ten clocks with one round a clock. A message
of n TEXT blocks and an empty AAD part takes 5n + 18 clocks from its IV to
the edge that shows its tag word.

Choice of the defaults
----------------------

AES-128 has ten rounds. Two rounds a clock give five clocks a block, with
two S-box levels, two MixColumns and two key expansion steps between
registers. The multiplier then needs at most five clocks a block to keep
pace. A 32-bit digit takes four (128 / 32), one clock under the cipher. A
16-bit digit would take eight and halve the rate, and a 64-bit digit would
take two and double the AND and XOR array for no gain in the TEXT rate.
32 is therefore the narrowest digit that keeps pace.

Hot region
----------

The two rounds and their key expansion switch harder than the rest of the
block, and the floorplan places them together in one region of the core, so
that the drop map has one clear hot spot for the grid to relieve. The
figures of that region are this specification's own: the region takes at
most about half of the core, and its power density, over the tiles where the
rounds draw at least half of the power, is at least 1.5 times that of the
rest of the core in both modes. A region of half the core at 1.5 times the
rest's density draws 60% of the block's power on half its area, which is a
load that a uniform grid does not relieve evenly. A larger region would
spread the rounds towards the rest, and a lower ratio would leave the worst
drop where a uniform block has it. The power-density map of a start
(``tools/power_map.tcl``) judges both figures.

Size and timing
---------------

The figures below come from a Yosys 0.69 run on the RTL of commit dff5720 at
the defaults:
``read_slang``, ``synth -top aead``, then ``dfflibmap`` and ``abc`` with
the kit's slow Liberty library (1.08 V, 125 C), and ``stat`` with the same
library. The flat run gives 22,845 cells and 313,023 um2, of which 1,494
are flip-flops (73,189 um2). No latch and no memory is inferred. A second
run that keeps the hierarchy gives 22,109 cells, split by unit as follows.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
     - Area (um2)
   * - 40 S-boxes (about 156 cells each)
     - 6,226
     -
     - 71,564
   * - ShiftRows, MixColumns and AddRoundKey of two rounds
     - 1,612
     -
     - 20,702
   * - key expansion XORs of two steps
     - 288
     -
     - 4,035
   * - cipher state, round key and input select (``u_aes``)
     - 1,087
     - 268
     - 24,563
   * - GHASH multiplier (``u_ghash``)
     - 9,441
     - 265
     - 112,545
   * - control, key, H, E(K, J0), counter, key stream, GHASH input and
       output registers
     - 3,453
     - 959
     - 76,226
   * - reset synchronizer
     - 2
     - 2
     - 98

The cipher takes 9,213 cells and the multiplier 9,441. The multiplier is
mostly its 32 by 128 AND array and XOR tree. With one round a clock the
cipher loses 20 S-boxes, one round and one key expansion step, and the same
flat run at ``ROUNDS_PER_CYCLE`` 1 gives 19,232 cells (267,231 um2).

Mapped with the stock flow's ABC area script and a 10 ns target instead,
which buffers and sizes for delay, the same RTL gives 36,970 cells
(465,415 um2), 7,331 of them buffers. OpenSTA on that netlist at the slow
corner, with an ideal clock and no wires, gives a worst register-to-register
arrival of 12.53 ns plus 0.20 ns of setup. The path runs from the cipher's
step register through the start select, two S-box levels, two MixColumns
and the key expansion of both rounds into the state register. The reset
synchronizer's output drives every flip-flop's reset pin and is left
unbuffered by synthesis, so its recovery check is met only once the flow
has buffered that net.

Checks run
----------

The RTL lints clean in Verilator 5.046 (``--lint-only -Wall``) at every
supported parameter setting and reads in Yosys ``read_slang`` with no
warning. A simulation harness outside the repository ran it at
``ROUNDS_PER_CYCLE`` 1 and 2 with ``GHASH_DIGIT`` 32, 64 and 128 against
test cases 1 to 4 of McGrew and Viega, *The Galois/Counter Mode of
Operation (GCM)*, appendix B, their decrypts with the right and a wrong
tag, 40 random messages from a software model, words of the wrong kind and
random stalls on both ports, and at the two settings (2, 32) and (1, 128)
with resets in mid-message. Every output word matched, and neither port
was open during a reset. The project's own testbench is separate and is not described
here.

Second revision
---------------

The second revision (``aead_r2``) has the same function, ports, parameters
and testbench as the first, and differs in two places that a block owner
would change to keep the rounds' wires short and the idle registers quiet.

Seven wide registers take a gated clock from the kit's latch-based clock
gate (``sg13g2_lgcp_1``). Each loads at most once a block, and in the first
revision each drew clock power in every cycle. The enables are the load
conditions of the first revision's RTL, so every register takes the same
value on the same edge.

.. list-table::
   :header-rows: 1

   * - Register
     - Width
     - Enable
   * - ``key``
     - 128
     - a KEY word is taken
   * - ``hash_key``
     - 128
     - the cipher ends the E(K, 0) job
   * - ``tag_mask``
     - 128
     - the cipher ends the E(K, J0) job
   * - ``counter``
     - 128
     - a KEY or IV word is taken, or the cipher starts
   * - ``keystream``
     - 128
     - a key stream block is stored
   * - ``pending``
     - 128
     - an AAD or TEXT word with data is taken, or the length block is due
   * - ``out_data``, ``out_bytes``, ``out_tag``, ``out_auth_fail``
     - 135
     - the tag is sent, or a TEXT word with data is taken

``out_valid`` and ``pending_valid`` stay on the free-running clock, since
they also clear on a handshake.

The physical flow places the two rounds and the key expansion in one region
at the centre of the core. The group is seeded by the registers
``u_aes.result*``, ``u_aes.round_key*``, ``u_aes.rcon*`` and the round
counter ``u_aes.step*``, and takes in every cell of their input cones back
to other registers and ports. A ``PRE_GLOBAL_PLACE_TCL`` hook creates the
region with OpenROAD's own region and group objects, sized so that the
group's synthesized cell area fills ``HOT_REGION_UTILIZATION`` of it (60%)
and shaped like the core, and global placement keeps the group inside and every
other cell outside. A ``POST_GLOBAL_PLACE_TCL`` hook drops the region
again, so that resizing, the clock tree and timing repair place their
buffers where their nets need them. The die, the core, the clock period of
13.0 ns and every other setting are the first revision's.

Third revision
--------------

The third revision (``aead_r3``) has the second revision's RTL, region
hooks and settings, with two changes to the physical flow. The region is
sized for a fill of 50%, which makes it 564 by 563 um, 45.5% of the core.
At 60% the second revision's region overflowed global routing at the
13.0 ns clock, and its routed start missed the clock by 21 ns. With no
overflow left, the stock flow's repair at global routing and its antenna
repair before detailed routing run again, as in the first revision.
