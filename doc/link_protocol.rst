Link protocol
=============

The ``linkctl`` block carries payload flits over a full-duplex link with a
go-back-N retry scheme in the style of a PCIe data link layer. Every data
frame holds a sequence number, one payload flit and a CRC-32. The
transmitter keeps each frame that it has sent in a replay buffer until the
far receiver acknowledges it. The receiver accepts frames strictly in
order and answers with cumulative ACK and NAK frames, which also carry its
credit limit. A frame that is lost or corrupted is recovered by a NAK or,
failing that, by the transmitter's replay timer.

This guide gives the rules that the RTL implements and that the testbench
checks. The rules were model-checked in Murphi before the replay logic was
written. The models and their results are described at the end.

Frames
------

A frame is sent in one ``tx_clk`` cycle and received in one ``rx_clk``
cycle. A cycle without a frame is idle. The CRC covers every field above
it, taken as one word with ``kind`` at the most significant end and shifted
in most significant bit first. It uses the IEEE 802.3 polynomial, starts
from all ones and is inverted at the end.

.. list-table:: Data frame
   :header-rows: 1

   * - Field
     - Bits
     - Content
   * - ``kind``
     - 2
     - ``2'b01`` (DATA)
   * - ``seq``
     - ``SEQ_BITS``
     - sequence number of the frame
   * - ``payload``
     - ``FLIT_BITS``
     - one payload flit
   * - ``crc``
     - 32
     - CRC-32 of the fields above

.. list-table:: ACK and NAK frame
   :header-rows: 1

   * - Field
     - Bits
     - Content
   * - ``kind``
     - 2
     - ``2'b10`` (ACK) or ``2'b11`` (NAK)
   * - ``seq``
     - ``SEQ_BITS``
     - last sequence number received in order (``expected_seq - 1``)
   * - ``credit_limit``
     - ``CREDIT_BITS``
     - receiver's credit limit
   * - ``crc``
     - 32
     - CRC-32 of the fields above

An ACK or NAK frame has the width of a data frame. ``credit_limit`` fills
the top ``CREDIT_BITS`` bits of the payload field, just below ``seq``, and
the bits below it are zeros, so ``FLIT_BITS`` must be at least
``CREDIT_BITS``. The receiver reads ``credit_limit`` from the same bits.
Kind ``2'b00`` is reserved. A frame of that kind is handled as a frame
with a bad CRC.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Rule
   * - ``SEQ_BITS``
     - 12
     - sequence numbers count modulo 4096
   * - ``REPLAY_DEPTH``
     - 512
     - power of two, at most ``2**(SEQ_BITS-1)``
   * - ``RX_DEPTH``
     - 512
     - receive buffer entries, below ``2**CREDIT_BITS``
   * - ``CREDIT_BITS``
     - 12
     - credit counters count modulo 4096
   * - ``ACK_BATCH``
     - 16
     - frames delivered before an ACK is due
   * - ``ACK_LATENCY``
     - 32
     - ``rx_clk`` cycles that an ACK or credit update may be held
   * - ``REPLAY_TIMEOUT``
     - 256
     - ``tx_clk`` cycles without ACK progress before a replay
   * - ``FC_REFRESH``
     - 1024
     - ``rx_clk`` cycles without any ACK or NAK before the credit limit is
       sent again

The reduced configuration keeps ``SEQ_BITS`` and the timer values and may
use a smaller ``REPLAY_DEPTH`` and ``RX_DEPTH``.

``REPLAY_DEPTH`` must be at most half the sequence space. The receiver can
see a frame up to ``REPLAY_DEPTH`` behind its expected number (a replay
after every ACK was lost) and up to ``REPLAY_DEPTH - 1`` ahead of it (the
frames after a lost one). It classifies the distance
``d = (seq - expected_seq) mod 2**SEQ_BITS`` by halves, so both ranges fit
only when ``REPLAY_DEPTH <= 2**(SEQ_BITS-1)``. With 512 entries the design
uses a quarter of the space, and the 12-bit field matches the PCIe data
link layer.

``REPLAY_TIMEOUT`` must exceed the longest time from sending a frame to
the ACK that covers it taking effect. That is three transmit stages, the
link latency, the far receive pipeline (taken as up to eight cycles),
``ACK_LATENCY``, the far request crossing (up to six cycles), three
transmit stages for the ACK, the link latency back, the near receive
pipeline and the near event crossing. The two clocks are taken to run at
about the same rate. For a link latency of up to 64 cycles
each way this is below 3 + 64 + 8 + 32 + 6 + 3 + 64 + 8 + 6 = 194 cycles,
so 256 leaves margin. A timer that is too short only causes extra replays,
which the receiver drops as duplicates.

Receiver rules
--------------

The receiver runs on ``rx_clk`` and holds the state below.

.. list-table::
   :header-rows: 1

   * - Register
     - Reset
     - Meaning
   * - ``expected_seq``
     - 0
     - sequence number of the next frame to accept
   * - ``nak_scheduled``
     - 0
     - a NAK was requested and no good frame has arrived since
   * - ``nak_pending``
     - 0
     - a NAK is due and not yet written to the request FIFO
   * - ``ack_now``
     - 0
     - an ACK is due at once (a duplicate arrived)
   * - ``ack_pending``
     - 0
     - frames were delivered since the last ACK or NAK was requested
   * - ``ack_count``
     - 0
     - frames delivered since the last ACK or NAK was requested
   * - ``ack_timer``
     - 0
     - cycles since ``ack_pending`` or ``credit_dirty`` was set
   * - ``credit_limit``
     - ``RX_DEPTH``
     - ``RX_DEPTH`` plus the entries drained by the user, modulo
       ``2**CREDIT_BITS``
   * - ``credit_dirty``
     - 1
     - ``credit_limit`` changed since the last ACK or NAK was requested
   * - ``refresh_timer``
     - 0
     - cycles since the last ACK or NAK was requested

A data frame is handled as follows.

1. A frame with a bad CRC is dropped, whatever its ``kind`` field says,
   because that field may be the corrupted one. If ``nak_scheduled`` is
   clear, ``nak_pending`` and ``nak_scheduled`` are set.
2. A good frame with ``d = 0`` is written to the receive buffer and
   delivered. ``expected_seq`` advances, ``nak_scheduled`` is cleared,
   ``ack_pending`` is set and ``ack_count`` counts up.
3. A good frame with ``1 <= d < 2**(SEQ_BITS-1)`` is ahead of a lost frame.
   It is dropped and treated as in step 1.
4. A good frame with ``d >= 2**(SEQ_BITS-1)`` is a duplicate. It is dropped
   and ``ack_now`` is set.

The receive buffer never overflows, because every frame that can be
accepted was sent against a credit. An accepted frame that finds the buffer
full is a protocol error. It is dropped and counted, and the RTL asserts it
in simulation.

A NAK is requested while ``nak_pending`` is set, and an ACK while
``ack_now`` is set. Other ACKs are coalesced. An ACK is requested when
``ack_pending`` is set and either ``ack_count`` reaches ``ACK_BATCH`` or ``ack_timer`` reaches
``ACK_LATENCY``. A credit update is an ACK as well. It is requested when
``credit_dirty`` is set and ``ack_timer`` reaches ``ACK_LATENCY``, and when
``refresh_timer`` reaches ``FC_REFRESH``. The refresh is needed because a
corrupted update could otherwise leave the transmitter with no credit and
nothing outstanding, so that no timer would ever fire.

Every ACK or NAK carries ``seq = expected_seq - 1`` and the current
``credit_limit``, both taken in the cycle in which it is written to the
request FIFO. A request of either kind clears ``nak_pending``, ``ack_now``,
``ack_pending``, ``ack_count``, ``ack_timer``, ``credit_dirty`` and
``refresh_timer``, because a NAK acknowledges the same frames as an ACK.
When both are due, a NAK is requested.

Requests go to the transmitter through the request FIFO (see Clock
crossings). When that FIFO is full, every flag stays set and the request is
retried in the next cycle.

A bad frame of any kind can therefore cause a NAK that the far
transmitter did not need. That costs one replay, which the receiver drops
as duplicates, and it keeps the receiver simple.

Transmitter rules
-----------------

The transmitter runs on ``tx_clk`` and holds the state below. All
arithmetic on sequence numbers is modulo ``2**SEQ_BITS``.

.. list-table::
   :header-rows: 1

   * - Register
     - Reset
     - Meaning
   * - ``next_seq``
     - 0
     - sequence number of the next new frame
   * - ``acked_seq``
     - ``2**SEQ_BITS - 1``
     - last sequence number acknowledged
   * - ``replay_active``
     - 0
     - a replay is in progress
   * - ``replay_seq``
     - 0
     - next sequence number to replay
   * - ``credits_used``
     - 0
     - new frames sent, modulo ``2**CREDIT_BITS``
   * - ``credit_limit``
     - 0
     - last credit limit received
   * - ``replay_timer``
     - stopped
     - cycles since the last ACK progress or replay start

The number of frames outstanding is
``outstanding = next_seq - acked_seq - 1``. Entry ``seq mod REPLAY_DEPTH``
of the replay buffer holds the payload of frame ``seq``.

New frames
~~~~~~~~~~

A new frame is sent only when no replay is in progress, ``outstanding``
is below ``REPLAY_DEPTH`` and ``credit_limit - credits_used`` (modulo
``2**CREDIT_BITS``) is above zero. It gets ``seq = next_seq``, its payload
is written to the replay buffer, and ``next_seq`` and ``credits_used``
count up. The transmitter starts with no credit and waits for the first
update, which the receiver sends after reset because ``credit_dirty``
resets to 1. Replayed frames take no credit, because each sequence number
is accepted at most once and its credit was taken when it was first sent.

ACK and NAK
~~~~~~~~~~~

An ACK or NAK with sequence number ``n`` is checked against the window
first, using the registers at the start of the cycle. With
``progress = n - acked_seq``, it is in the window when
``progress <= outstanding``. An ACK or NAK outside the window cannot occur
on a working link. It is dropped whole (its credit limit too) and counted
in ``window_errors``, and the RTL asserts it in simulation.

In the window, the frame does the following.

1. ``acked_seq`` becomes ``n``, which frees ``progress`` entries (none when
   ``progress`` is zero).
2. ``credit_limit`` takes the frame's credit limit.
3. A NAK starts a replay from ``n + 1`` if any frame is still outstanding.
   A NAK that arrives during a replay restarts it from ``n + 1``.
4. An ACK that arrives during a replay lets the replay go on. If it freed
   frames that were not yet replayed, ``replay_seq`` moves up to ``n + 1``.
   That is the case when ``replay_seq - n - 1 > next_seq - n - 1``, both
   taken modulo ``2**SEQ_BITS``.
   The replay ends when ``replay_seq`` reaches ``next_seq``.

A replay sends every outstanding frame in order, from ``replay_seq`` up to
``next_seq - 1``, and then ends. No new frame is sent until it ends.

Replay timer
~~~~~~~~~~~~

The timer runs while ``outstanding`` is above zero and no replay is in
progress.

* It starts from zero when a frame is sent and it is stopped.
* It restarts from zero when an ACK or NAK makes progress and frames are
  still outstanding, and when a replay starts.
* It holds its value during a replay, so it cannot expire in the middle of
  one.
* It stops when ``outstanding`` becomes zero.
* It is 0 in the cycle after it starts or restarts, counts once a cycle
  outside a replay, and expires when it has reached ``REPLAY_TIMEOUT``.
  T1 then issues the first replayed frame, ``acked_seq + 1``, in the next
  cycle, ``REPLAY_TIMEOUT + 2`` cycles after the one in which the timer
  started, unless an ACK or NAK request takes T1 first. If an ACK or NAK
  with progress arrives in the cycle in which the timer expires, that frame
  is handled and the timer restarts instead.

Transmit pipeline
-----------------

The transmitter has three stages. Each stage takes one ``tx_clk`` cycle,
and the pipeline never stalls once a frame has entered it, because the
link accepts a frame in every cycle.

.. list-table::
   :header-rows: 1

   * - Stage
     - Reads
     - Does
   * - T1 issue
     - every register of the transmitter, the head of the event FIFO and of
       the request FIFO, the head of the payload FIFO
     - chooses one of ACK or NAK request, replay frame, new frame or idle,
       in that order of priority, and applies the event at the head of the
       event FIFO
   * - T2 buffer
     - the frame chosen in T1
     - writes the payload of a new frame to the replay buffer, or reads the
       entry of a replayed frame
   * - T3 frame
     - the frame from T2, the buffer's read data
     - takes the payload from the buffer for a replayed frame or from the
       T2 register for a new one, computes the CRC and drives the frame
       onto the link

In T1 every decision uses the registers as they were at the start of the
cycle. The updates of the cycle are written at its end, in this order:

1. The frame chosen in the cycle moves ``next_seq`` and ``credits_used``
   (new frame) or ``replay_seq`` (replayed frame) on by one.
2. The ACK or NAK at the head of the event FIFO, if any, is applied to the
   result of step 1 as described under ACK and NAK. A NAK therefore
   overrides the replay step of the same cycle, and a replay restarted by
   it includes a new frame sent in the same cycle.
3. A timer expiry, if no ACK or NAK made progress in the cycle, starts a
   replay.
4. ``replay_active`` is cleared when ``replay_seq`` equals ``next_seq``.

The replay buffer is a single-port SRAM with a read latency of one cycle.
Only T2 accesses it, and only for the one frame that it holds, so a write
and a read never meet in one cycle.

The design has exactly these stalls and bypasses.

* An ACK or NAK applied in cycle c gives room and credit to T1 from cycle
  c + 1. Nothing bypasses it into the decision of cycle c.
* A new frame is written to the replay buffer in T2 and carried on to T3
  in a register, so T3 never reads the buffer for a new frame.
* An ACK or NAK request from the receiver takes T1 for one cycle and holds
  back any data frame in that cycle.

A frame in T2 or T3 can be freed by an ACK before it leaves. It is still
sent and is dropped by the receiver as a duplicate. Its buffer entry cannot
be overwritten first, because the next frame that uses the entry is
``REPLAY_DEPTH`` numbers later and can only be chosen in T1 after the
frame in flight has passed T2.

Clock crossings
---------------

Three crossings carry the protocol between the domains. Each is an
asynchronous FIFO of four entries with Gray-coded pointers and two-flop
synchronizers.

.. list-table::
   :header-rows: 1

   * - FIFO
     - From
     - To
     - Entry
     - When full
   * - event
     - ``rx_clk``
     - ``tx_clk``
     - kind, ``seq``, ``credit_limit`` of each good ACK or NAK received
     - the frame is dropped and counted, as if corrupted
   * - request
     - ``rx_clk``
     - ``tx_clk``
     - kind, ``seq``, ``credit_limit`` of each ACK or NAK to send
     - the receiver keeps the request and retries
   * - payload
     - ``core_clk``
     - ``tx_clk``
     - one payload flit
     - the user is held off

Dropping an event is safe because ACK, NAK and credit limit are all
cumulative, and a lost NAK is recovered by the replay timer. In loopback
mode the receive domain runs on ``tx_clk`` and the FIFOs stay in place.

Reset
-----

The link state is the registers in this guide on both sides of the link.
A reset of ``tx_clk`` or of ``rx_clk`` alone resets the link state of both
domains, because sequence numbers and credits on one side have no meaning
without the other. The reset is carried into the other domain by a reset
synchronizer, and the three crossing FIFOs are emptied. The far end must
be reset at the same time. In loopback mode the far end is the block
itself. A reset of ``core_clk`` alone holds off the user's ports until it ends.
The payload FIFO and the receive buffer are reset with the link state, not
with ``core_clk``, so flits already written are still sent and frames
already received can still be read.

Models
------

Two Murphi models check these rules at the smallest size at which frames,
ACKs, NAKs and replays collide. ``make model`` runs them with Rumur. Both models use ``SEQ_BITS = 2`` and
``REPLAY_DEPTH = 2``, so the replay depth is exactly half the sequence
space, the largest that the window rule allows. The receive buffer holds
two frames, credits count modulo 4, and each payload carries a tag that
counts modulo 8 so that a wrong or repeated frame shows.

The message model (``link_messages.m``) has the transmitter and receiver
of one direction and a channel of two frames each way. It allows one fault
in a run: a lost data frame, a corrupted data frame, a lost or corrupted
ACK or NAK, or a NAK caused by a bad frame of the other direction. Timers
are free, so the replay timer can expire in any state in which it runs,
and the receiver can send an ACK, a NAK or a credit update at any time.
This covers every timer value, too short ones included. A second run
allows two faults and channels of three frames.

The pipeline model (``tx_pipeline.m``) steps the transmitter one
``tx_clk`` cycle at a time through T1 to T3, with the update order and the
stalls and bypasses of Transmit pipeline and no others. An ideal receiver
takes the frames from T3, and any frame can be dropped. In every cycle an
ACK or NAK can arrive with any sequence number between ``acked_seq`` and
the receiver's last frame in order, with the receiver's credit limit. The
timer can expire, a request can take T1, a payload can wait and the user
can drain one entry. Because events can come in any cycle, every latency
of the clock crossings is covered.

Both models check the following.

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - ownership
     - exactly the outstanding frames hold replay buffer entries, an entry
       is freed once, no entry is freed before the receiver has its frame,
       and T1 replays and T2 overwrites no entry that it does not own
   * - data
     - a delivered frame carries the payload sent with its sequence number
   * - order
     - the n-th frame delivered carries the n-th payload, so none is
       delivered twice or out of order
   * - window and credit
     - at most ``REPLAY_DEPTH`` frames are outstanding, no ACK or NAK falls
       outside the window, the receive buffer never overflows
   * - deadlock
     - Murphi's own check on the message model
   * - progress
     - from every state, a state with nothing outstanding can be reached
       (a Rumur liveness property)

The models leave out the CRC (a corrupted frame is always detected), the
timer values and the timeout derivation, the depth of the crossing FIFOs
(an event dropped at a full FIFO is a lost ACK or NAK, which the message
model covers within its fault budget), the receive pipeline, the traffic
of the other direction apart from its bad frames, and reset.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Time
     - Result
   * - ``link_messages``
     - one fault, channels of 2
     - 146,848
     - 2 s
     - no error
   * - ``link_messages_wide``
     - two faults, channels of 3
     - 1,833,496
     - 33 s
     - no error
   * - ``tx_pipeline``
     - unbounded drops
     - 4,864
     - 2 s
     - no error

The models found no fault in the rules as written above. The first run of
the message model stopped on an unsigned underflow in the model's own
modulo arithmetic, which was fixed in the model and not in the rules.

Each check is also seen to fail. ``make model`` runs a variant of a model
with one rule broken and passes only when the variant reports the expected
error. Cover variants stop at a collision to show that the models reach
it.

.. list-table::
   :header-rows: 1

   * - Variant
     - Rule broken or point covered
     - Error reported
   * - ``link_no_refresh``
     - credit limit sent only when it changes
     - deadlock after 2 steps
   * - ``link_no_trim``
     - an ACK during a replay does not move ``replay_seq``
     - replay of a frame that is not outstanding
   * - ``link_accept_ahead``
     - a frame ahead of ``expected_seq`` is delivered
     - frame delivered out of order
   * - ``pipeline_no_trim``
     - as ``link_no_trim``, cycle by cycle
     - T1 replays a frame that is not outstanding
   * - ``pipeline_room_bypass``
     - room check allows ``REPLAY_DEPTH`` outstanding plus one
     - window invariant
   * - ``pipeline_no_replay``
     - neither a NAK nor the timer starts a replay
     - progress property violated
   * - ``cover_nak_in_replay``
     - a NAK arrives during a replay
     - reached
   * - ``cover_ack_trims_replay``
     - an ACK frees frames that the replay has not sent yet
     - reached
   * - ``cover_duplicate``
     - a duplicate reaches the receiver after a fault
     - reached
   * - ``cover_nak_beside_new``
     - a NAK is applied in the cycle in which T1 issues a new frame
     - reached
   * - ``cover_freed_in_flight``
     - a replayed frame in T3 was freed by an ACK
     - reached

Decisions
~~~~~~~~~

The following choices were made while the rules and models were written.

* A NAK during a replay restarts it. A variant of the message model that
  ignores such a NAK also passed (143,824 states, run once by hand and not
  part of ``make model``), so both are safe. Restarting sends the
  lost frame again at once instead of after a timeout.
* The replay timer holds during a replay, so that a replay of
  ``REPLAY_DEPTH`` frames, which is longer than ``REPLAY_TIMEOUT``, is not
  cut short by the timer.
* The credit limit is cumulative and sent in every ACK and NAK, so that a
  lost update is repaired by the next one. The refresh covers the case in
  which no next one comes (``link_no_refresh``).
* Replayed frames take no credit, because a sequence number is accepted
  at most once.
* An ACK or NAK outside the window is dropped whole. The models show that
  it never occurs, so in the RTL it can only mean a fault that the CRC
  missed.
* A bad frame of any kind causes a NAK. The cost is one extra replay,
  which the message model includes as a fault.
* An event that finds the crossing FIFO full is dropped, because the
  models show a lost ACK or NAK to be safe. A request from the receiver
  is never dropped.
* With ``REPLAY_DEPTH`` a power of two, the window rule is the same as
  ``REPLAY_DEPTH < 2**SEQ_BITS``. The models therefore test the tightest
  legal depth, and a larger one cannot be built.

Testbench cases
~~~~~~~~~~~~~~~

Each counterexample and each covered collision above gives a case for the
block's testbench. The RTL must pass each with the delivered stream equal
to the stream sent.

.. list-table::
   :header-rows: 1

   * - Case
     - Sequence of events
     - What must happen
   * - ``lost_first_credit_update``
     - After reset, corrupt the first ACK that the receiver sends, then
       offer payload.
     - The credit limit arrives by refresh within ``FC_REFRESH`` cycles
       plus the crossings, and the payload is delivered.
   * - ``ack_during_replay``
     - Deliver frame k and hold its ACK until the replay timer expires.
       Apply ACK(k) while T1 is taken by an ACK or NAK request, before
       frame k is issued again.
     - ``replay_seq`` moves to ``next_seq`` and the replay ends. No freed
       entry is read by a replay that T1 issues after the ACK.
   * - ``replay_buffer_full``
     - Fill the replay buffer with credits left and payload waiting, then
       apply an ACK of the oldest frame.
     - At most ``REPLAY_DEPTH`` frames are ever outstanding. The next new
       frame is issued in the cycle after the ACK is applied, not in the
       same cycle.
   * - ``frame_after_lost``
     - Drop frame k on the link and let frame k + 1 through.
     - Frame k + 1 is not delivered. Exactly one NAK(k - 1) is sent, and
       frames k and k + 1 are then delivered once, in order.
   * - ``lost_last_frame``
     - Drop the last frame of a burst and offer no more payload.
     - The replay timer expires after ``REPLAY_TIMEOUT`` cycles and the
       frame is delivered.
   * - ``nak_during_replay``
     - Start a replay with a NAK and corrupt the second replayed frame.
     - The receiver sends its NAK once the first replayed frame is good.
       The replay restarts from the frame after that NAK's sequence number
       and every frame is delivered once, in order.
   * - ``nak_beside_new``
     - Apply a NAK in the cycle in which T1 issues a new frame.
     - The replay includes the new frame. The receiver drops its second
       copy as a duplicate.
   * - ``duplicate_after_lost_ack``
     - Corrupt an ACK and let the replay timer expire.
     - The receiver drops the replayed frames and sends an ACK at once,
       which frees them.
   * - ``freed_in_flight``
     - Apply an ACK that covers a replayed frame while it is in T2 or T3.
     - The frame is still sent and is dropped as a duplicate. The replay
       buffer entry is not overwritten before it is read.
   * - ``event_fifo_full``
     - Send ACKs from the far end faster than ``tx_clk`` takes them, with
       ``tx_clk`` slowest.
     - Dropped events are counted. Every frame is still delivered and
       freed.
   * - ``window_error``
     - Inject an ACK with a good CRC and a sequence number outside the
       window.
     - It is dropped whole and counted in ``window_errors``. The credit
       limit and ``acked_seq`` do not change.

The last two cases are not counterexamples. They test the two error paths
that the models show to be unreachable on a working link.
