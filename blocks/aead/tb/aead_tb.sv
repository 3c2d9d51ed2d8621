// AES-128-GCM engine testbench

`timescale 1ns/1ps

module aead_tb;

  localparam logic [2:0] KIND_KEY = 3'd0, KIND_IV = 3'd1, KIND_AAD = 3'd2, KIND_TEXT = 3'd3, KIND_TAG = 3'd4;

  // Rising edges of clk from the release of rst_n to the first edge that takes a word
  localparam int READY_EDGES = 4;

  logic         clk = 0, rst_n = 0;
  logic         in_valid = 0, in_ready;
  logic [2:0]   in_kind = '0;
  logic [127:0] in_data = '0;
  logic [4:0]   in_bytes = '0;
  logic         in_last = 0, in_decrypt = 0;
  logic         out_valid, out_ready = 0;
  logic [127:0] out_data;
  logic [4:0]   out_bytes;
  logic         out_tag, out_auth_fail;
  logic         busy;

  aead dut (
    .clk(clk), .rst_n(rst_n),
    .in_valid(in_valid), .in_ready(in_ready), .in_kind(in_kind), .in_data(in_data),
    .in_bytes(in_bytes), .in_last(in_last), .in_decrypt(in_decrypt),
    .out_valid(out_valid), .out_ready(out_ready), .out_data(out_data), .out_bytes(out_bytes),
    .out_tag(out_tag), .out_auth_fail(out_auth_fail), .busy(busy)
  );

  string test = "random";
  bit    trace = 0;
  int    seed = 1;
  real   half_period = 5.0;
  int    failures = 0;

  longint cycle = 0;

  function automatic void fail(input string message);
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    failures++;
  endfunction

  initial forever #(half_period) clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  typedef logic [7:0] byte_queue_t [$];

  class gcm_message;
    bit           send_key = 0;
    logic [127:0] key;
    logic [95:0]  iv;
    bit           decrypt = 0;
    byte_queue_t  aad;
    byte_queue_t  text;
    logic [127:0] tag_in = '0;
    // Model results: the output text and the computed tag
    byte_queue_t  result;
    logic [127:0] tag;
  endclass

  // The model is a class so that Verilator compiles each of its functions once rather than inlining
  // them, fully unrolled, into every caller
  class gcm_reference;

    // Reference model: AES-128 cipher (Advanced Encryption Standard, sections 5.1 and 5.2)

    static logic [7:0] sbox_table [256];

    static function logic [7:0] gf8_multiply(input logic [7:0] a, input logic [7:0] b);
      logic [7:0] product = '0;
      for (int i = 0; i < 8; i++) begin
        if (b[i]) product ^= a;
        a = {a[6:0], 1'b0} ^ (a[7] ? 8'h1b : 8'h00);
      end
      return product;
    endfunction

    // Build the S-box from its definition: the inverse in GF(2^8), then the affine map
    static function logic [7:0] sbox_entry(input logic [7:0] value);
      logic [7:0] inverse = '0, result, constant = 8'h63;
      for (int candidate = 1; candidate < 256; candidate++)
        if (gf8_multiply(value, 8'(candidate)) == 8'h01) inverse = 8'(candidate);
      for (int i = 0; i < 8; i++)
        result[i] = inverse[i] ^ inverse[(i + 4) % 8] ^ inverse[(i + 5) % 8] ^ inverse[(i + 6) % 8]
                    ^ inverse[(i + 7) % 8] ^ constant[i];
      return result;
    endfunction

    static function void build_sbox();
      for (int i = 0; i < 256; i++) sbox_table[i] = sbox_entry(8'(i));
    endfunction

    // Byte n of a block sits in bits [127-8n -: 8], and the state holds byte r + 4c at row r, column c
    static function logic [7:0] byte_of(input logic [127:0] block, input int n);
      return block[127 - 8 * n -: 8];
    endfunction

    static function logic [127:0] sub_bytes(input logic [127:0] state);
      for (int n = 0; n < 16; n++) state[127 - 8 * n -: 8] = sbox_table[byte_of(state, n)];
      return state;
    endfunction

    static function logic [127:0] shift_rows(input logic [127:0] state);
      logic [127:0] shifted;
      for (int r = 0; r < 4; r++)
        for (int c = 0; c < 4; c++)
          shifted[127 - 8 * (r + 4 * c) -: 8] = byte_of(state, r + 4 * ((c + r) % 4));
      return shifted;
    endfunction

    static function logic [127:0] mix_columns(input logic [127:0] state);
      logic [7:0] a [4];
      for (int c = 0; c < 4; c++) begin
        for (int r = 0; r < 4; r++) a[r] = byte_of(state, r + 4 * c);
        for (int r = 0; r < 4; r++)
          state[127 - 8 * (r + 4 * c) -: 8] = gf8_multiply(a[r], 8'h02) ^ gf8_multiply(a[(r + 1) % 4], 8'h03)
                                              ^ a[(r + 2) % 4] ^ a[(r + 3) % 4];
      end
      return state;
    endfunction

    static function logic [31:0] sub_word(input logic [31:0] word);
      return {sbox_table[word[31:24]], sbox_table[word[23:16]], sbox_table[word[15:8]], sbox_table[word[7:0]]};
    endfunction

    static function logic [127:0] aes_encrypt(input logic [127:0] key, input logic [127:0] block);
      logic [31:0]  w [44];
      logic [31:0]  temp;
      logic [7:0]   rcon = 8'h01;
      logic [127:0] state;

      // Expand the key
      for (int i = 0; i < 4; i++) w[i] = key[127 - 32 * i -: 32];
      for (int i = 4; i < 44; i++) begin
        temp = w[i - 1];
        if (i % 4 == 0) begin
          temp = sub_word({temp[23:0], temp[31:24]}) ^ {rcon, 24'h0};
          rcon = gf8_multiply(rcon, 8'h02);
        end
        w[i] = w[i - 4] ^ temp;
      end

      // Run the ten rounds
      state = block ^ {w[0], w[1], w[2], w[3]};
      for (int round = 1; round <= 10; round++) begin
        state = shift_rows(sub_bytes(state));
        if (round != 10) state = mix_columns(state);
        state ^= {w[4 * round], w[4 * round + 1], w[4 * round + 2], w[4 * round + 3]};
      end
      return state;
    endfunction

    // Reference model: GCM (Recommendation for Block Cipher Modes of Operation: Galois/Counter Mode
    // (GCM) and GMAC, sections 6 and 7), with bit 0 of the standard in bit 127 of a block

    static function logic [127:0] gf128_multiply(input logic [127:0] x, input logic [127:0] y);
      logic [127:0] z = '0, v = y;
      for (int i = 0; i < 128; i++) begin
        if (x[127 - i]) z ^= v;
        v = v[0] ? (v >> 1) ^ {8'he1, 120'h0} : v >> 1;
      end
      return z;
    endfunction

    static function logic [127:0] inc32(input logic [127:0] block);
      return {block[127:32], block[31:0] + 32'd1};
    endfunction


    static function logic [127:0] block_from(input byte_queue_t bytes, input int first, input int count);
      logic [127:0] block = '0;
      for (int n = 0; n < count; n++) block[127 - 8 * n -: 8] = bytes[first + n];
      return block;
    endfunction

    static function int blocks_of(input int length);
      return length == 0 ? 1 : (length + 15) / 16;
    endfunction

    static function int bytes_in(input int length, input int index);
      return length - 16 * index < 16 ? length - 16 * index : 16;
    endfunction

    static function void model_message(gcm_message message);
      logic [127:0] hash_key, counter, ghash, text_block, result_block, keystream;
      int           count;
      hash_key = aes_encrypt(message.key, '0);
      counter  = {message.iv, 32'h1};
      ghash    = '0;

      // Hash the AAD
      for (int index = 0; 16 * index < message.aad.size(); index++)
        ghash = gf128_multiply(ghash ^ block_from(message.aad, 16 * index, bytes_in(message.aad.size(), index)), hash_key);

      // Run the counter over the text and hash the ciphertext
      message.result.delete();
      for (int index = 0; 16 * index < message.text.size(); index++) begin
        count        = bytes_in(message.text.size(), index);
        counter      = inc32(counter);
        keystream    = aes_encrypt(message.key, counter);
        text_block   = block_from(message.text, 16 * index, count);
        result_block = text_block ^ keystream;
        for (int n = 0; n < count; n++) message.result.push_back(byte_of(result_block, n));
        result_block = block_from(message.result, 16 * index, count);
        ghash = gf128_multiply(ghash ^ (message.decrypt ? text_block : result_block), hash_key);
      end

      // Hash the lengths and mask with the first counter block
      ghash = gf128_multiply(ghash ^ {64'(message.aad.size()) * 64'd8, 64'(message.text.size()) * 64'd8}, hash_key);
      message.tag = aes_encrypt(message.key, {message.iv, 32'h1}) ^ ghash;
    endfunction

  endclass

  // Stimulus and expected output

  typedef struct packed {
    logic [2:0]   kind;
    logic [127:0] data;
    logic [4:0]   bytes;
    logic         last;
    logic         decrypt;
    logic         dropped;
  } input_word_t;

  typedef struct packed {
    logic [127:0] data;
    logic [4:0]   bytes;
    logic         tag;
    logic         auth_fail;
  } output_word_t;

  input_word_t  send_queue [$];
  output_word_t expect_queue [$];

  int messages_queued = 0, messages_done = 0;
  int blocks_out = 0, words_taken = 0, words_dropped = 0;
  int dropped_by_kind [8] = '{default: 0};

  // Fill the bytes past the count with random bits, which the engine must ignore
  bit dirty_tails = 0;

  function automatic logic [127:0] part_word(input byte_queue_t bytes, input int index, input int count);
    logic [127:0] block;
    block = gcm_reference::block_from(bytes, 16 * index, count);
    if (dirty_tails && count < 16)
      block |= {$urandom, $urandom, $urandom, $urandom} & ~({128{1'b1}} << 8 * (16 - count));
    return block;
  endfunction

  // Words of the wrong kind, taken and dropped: extra_percent of the gaps between words get one
  int extra_percent = 0;

  typedef enum { PHASE_IDLE, PHASE_AAD, PHASE_TEXT, PHASE_TAG } phase_t;

  function automatic void maybe_extra(input phase_t phase);
    logic [2:0] kind;
    if ($urandom_range(99) >= extra_percent) return;
    case (phase)
      PHASE_IDLE: kind = 3'($urandom_range(2, 7));
      PHASE_AAD:  do kind = 3'($urandom); while (kind == KIND_AAD);
      PHASE_TEXT: do kind = 3'($urandom); while (kind == KIND_TEXT);
      default:    do kind = 3'($urandom); while (kind == KIND_TAG);
    endcase
    send_queue.push_back('{kind, random_block(), 5'($urandom), 1'($urandom), 1'($urandom), 1'b1});
  endfunction

  function automatic void queue_part(input logic [2:0] kind, input byte_queue_t bytes, input bit decrypt,
                                     input bit dropped);
    int blocks = gcm_reference::blocks_of(bytes.size());
    for (int index = 0; index < blocks; index++) begin
      int count = gcm_reference::bytes_in(bytes.size(), index);
      if (!dropped) maybe_extra(kind == KIND_AAD ? PHASE_AAD : PHASE_TEXT);
      send_queue.push_back('{kind, part_word(bytes, index, count), 5'(count), index == blocks - 1, decrypt, dropped});
    end
  endfunction

  // Queue the input words of a message and the output words that the model gives; a message without
  // a key since reset is dropped word by word and gives no output
  logic [127:0] current_key = 'x;

  function automatic void queue_message(gcm_message message, input bit dropped = 0);
    int blocks;
    if (message.send_key && !dropped)
      current_key = message.key;
    else if (!dropped && message.key !== current_key)
      fail("bench: message without a KEY word made for another key");
    gcm_reference::model_message(message);
    maybe_extra(PHASE_IDLE);
    if (message.send_key) begin
      send_queue.push_back('{KIND_KEY, message.key, 5'd16, 1'b0, 1'b0, 1'b0});
      maybe_extra(PHASE_IDLE);
    end
    send_queue.push_back('{KIND_IV, {message.iv, 32'($urandom)}, 5'd16, 1'b0, message.decrypt, dropped});
    queue_part(KIND_AAD, message.aad, message.decrypt, dropped);
    queue_part(KIND_TEXT, message.text, message.decrypt, dropped);
    if (message.decrypt) begin
      if (!dropped) maybe_extra(PHASE_TAG);
      send_queue.push_back('{KIND_TAG, message.tag_in, 5'd16, 1'b0, 1'b1, dropped});
    end
    if (dropped) return;

    blocks = message.text.size() == 0 ? 0 : gcm_reference::blocks_of(message.text.size());
    for (int index = 0; index < blocks; index++) begin
      int count = gcm_reference::bytes_in(message.text.size(), index);
      expect_queue.push_back('{gcm_reference::block_from(message.result, 16 * index, count), 5'(count), 1'b0, 1'b0});
    end
    expect_queue.push_back('{message.tag, 5'd16, 1'b1, message.decrypt && message.tag != message.tag_in});
    messages_queued++;
  endfunction

  function automatic byte_queue_t random_bytes(input int length);
    byte_queue_t bytes;
    for (int n = 0; n < length; n++) bytes.push_back(8'($urandom));
    return bytes;
  endfunction

  function automatic logic [127:0] random_block();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // Driver and monitor, in one process so that each edge sees them in a fixed order

  int     send_percent = 100, take_percent = 100;
  bit     offer_in_reset = 0, flush_input = 0;
  longint last_progress = 0, first_taken_cycle = -1, last_output_cycle = 0;
  longint release_cycle = 0, offer_cycle = 0;
  int     ready_edge = 0;

  output_word_t held_word;
  bit           held = 0;

  // Busy and latency bookkeeping
  int     open_messages = 0;
  bit     tag_noted = 0, message_decrypt = 0;
  bit     check_latency = 0;
  int     latency_checks = 0, part_blocks = 0;
  logic [2:0] previous_kind = KIND_TAG;
  logic [4:0] previous_bytes = '0;
  longint previous_take = 0, iv_take = 0, text_take = 0, tag_word_take = 0, tag_visible = -1;

  // Skip a gap when the bench offered the second word too late for it
  function automatic void expect_gap(input string what, input longint from, input longint to, input int clocks,
                                     input longint offered = 0);
    if (offered > from + clocks) return;
    latency_checks++;
    if (to - from != clocks) fail($sformatf("%s after %0d clocks, specified %0d", what, to - from, clocks));
  endfunction

  always @(posedge clk) begin
    output_word_t seen;
    input_word_t  word;
    seen = '{out_data, out_bytes, out_tag, out_auth_fail};

    // Check the ports during reset
    if (!rst_n) begin
      if (in_ready || out_valid) fail($sformatf("in_ready %b and out_valid %b while rst_n is low", in_ready, out_valid));
      if (busy) fail("busy high while rst_n is low");
      held          = 0;
      open_messages = 0;
      tag_noted     = 0;
      tag_visible   = -1;
      previous_kind = KIND_TAG;
    end else begin

      // Hold a stalled output word
      if (held && !out_valid)
        fail("out_valid fell before the word was taken");
      else if (held && seen != held_word)
        fail($sformatf("output word changed while stalled: %h/%0d/%b/%b, first %h/%0d/%b/%b",
                       seen.data, seen.bytes, seen.tag, seen.auth_fail,
                       held_word.data, held_word.bytes, held_word.tag, held_word.auth_fail));

      // Time each new output word. Gaps count to the edge at which out_valid is first seen, so the tag
      // words come one edge later than the latency table of the specification, which counts them to
      // the edge that loads the tag
      if (out_valid && !held && check_latency) begin
        if (!out_tag)
          expect_gap("text result valid after its TEXT block", text_take, cycle, 1);
        else if (message_decrypt)
          expect_gap("tag word valid after the TAG word", tag_word_take, cycle, 1);
        else
          expect_gap("tag word valid after the last TEXT block", text_take, cycle, previous_bytes == 0 ? 8 : 11);
      end
      held      = out_valid && !out_ready;
      held_word = seen;

      // Follow busy from the IV word to the loading of the tag word
      if (out_valid && out_tag && !tag_noted) begin
        tag_noted   = 1;
        tag_visible = cycle;
        if (open_messages > 0) open_messages--;
      end
      if (busy !== (open_messages > 0))
        fail($sformatf("busy %b with %0d messages between IV and tag", busy, open_messages));

      // Compare each output word with the model
      if (out_valid && out_ready) begin
        if (trace) $display("trace %0d out tag %b bytes %0d", cycle, out_tag, out_bytes);
        last_progress     = cycle;
        last_output_cycle = cycle;
        if (out_tag) tag_noted = 0;
        if (expect_queue.size() == 0)
          fail($sformatf("output word %h/%0d/%b/%b with none expected", seen.data, seen.bytes, seen.tag, seen.auth_fail));
        else begin
          if (seen !== expect_queue[0])
            fail($sformatf("output word %0d of message %0d: %h bytes %0d tag %b auth_fail %b, expected %h bytes %0d tag %b auth_fail %b",
                           blocks_out, messages_done, seen.data, seen.bytes, seen.tag, seen.auth_fail,
                           expect_queue[0].data, expect_queue[0].bytes, expect_queue[0].tag, expect_queue[0].auth_fail));
          if (expect_queue[0].tag) messages_done++;
          else blocks_out++;
          void'(expect_queue.pop_front());
        end
      end

      // Account for the input word taken at this edge. The GHASH input register takes the second AAD
      // block of a part early, and key stream blocks made during a long AAD part let the first TEXT
      // blocks follow at the multiplier's rate, so those gaps are shorter than the steady state
      if (in_valid && in_ready) begin
        word = send_queue[0];
        void'(send_queue.pop_front());
        if (trace) $display("trace %0d take kind %0d bytes %0d last %b dropped %b", cycle, word.kind, word.bytes, word.last, word.dropped);
        words_taken++;
        last_progress = cycle;
        if (first_taken_cycle < 0) first_taken_cycle = cycle;
        if (ready_edge == 0) ready_edge = int'(cycle - release_cycle) + 1;
        if (word.dropped) begin
          words_dropped++;
          dropped_by_kind[word.kind]++;
        end
        else begin
          if (check_latency) begin
            if (previous_kind == KIND_KEY)
              expect_gap("word after a KEY", previous_take, cycle, 7, offer_cycle + 1);
            if (word.kind == KIND_IV && previous_kind != KIND_KEY && tag_visible >= 0)
              expect_gap("IV after the tag word", tag_visible, cycle, 0, offer_cycle + 1);
            if (word.kind == KIND_AAD && previous_kind == KIND_IV)
              expect_gap("first AAD block after the IV", previous_take, cycle, 1, offer_cycle + 1);
            if (word.kind == KIND_AAD && previous_kind == KIND_AAD)
              expect_gap("AAD block after an AAD block", previous_take, cycle, part_blocks == 1 ? 2 : 4, offer_cycle + 1);
            if (word.kind == KIND_TEXT && previous_kind == KIND_TEXT && part_blocks >= 4)
              expect_gap("TEXT block after a TEXT block", previous_take, cycle, 5, offer_cycle + 1);
            else if (word.kind == KIND_TEXT && previous_kind == KIND_TEXT && (cycle - previous_take < 4 || cycle - previous_take > 5))
              fail($sformatf("TEXT block after a TEXT block after %0d clocks, 4 or 5 expected", cycle - previous_take));
            if (word.kind == KIND_TEXT && previous_kind == KIND_AAD && part_blocks == 1)
              expect_gap("first TEXT block after the IV", iv_take, cycle, 12, offer_cycle + 1);
            else if (word.kind == KIND_TEXT && previous_kind == KIND_AAD && cycle - iv_take < 12)
              fail($sformatf("first TEXT block %0d clocks after the IV, at least 12 specified", cycle - iv_take));
            if (word.kind == KIND_TAG)
              expect_gap("TAG word after the last TEXT block", previous_take, cycle, previous_bytes == 0 ? 7 : 10,
                       offer_cycle + 1);
          end
          case (word.kind)
            KIND_IV: begin
              open_messages++;
              iv_take         = cycle;
              message_decrypt = word.decrypt;
            end
            KIND_TEXT: text_take = cycle;
            KIND_TAG:  tag_word_take = cycle;
            default: ;
          endcase
          part_blocks    = word.kind == previous_kind ? part_blocks + 1 : 1;
          previous_kind  = word.kind;
          previous_bytes = word.bytes;
          previous_take  = cycle;
        end
      end
    end
    out_ready <= $urandom_range(99) < take_percent;

    // Offer the next word, or garbage with in_valid low
    if (!in_valid || in_ready || flush_input) begin
      flush_input = 0;
      if ((rst_n || offer_in_reset) && send_queue.size() > 0 && $urandom_range(99) < send_percent) begin
        in_valid   <= 1'b1;
        offer_cycle = cycle;
        in_kind    <= send_queue[0].kind;
        in_data    <= send_queue[0].data;
        in_bytes   <= send_queue[0].bytes;
        in_last    <= send_queue[0].last;
        in_decrypt <= send_queue[0].decrypt;
      end else begin
        in_valid   <= 1'b0;
        in_kind    <= 3'($urandom);
        in_data    <= random_block();
        in_bytes   <= 5'($urandom);
        in_last    <= 1'($urandom);
        in_decrypt <= 1'($urandom);
      end
    end

    // Stop on a stall with work outstanding
    if (!rst_n || (expect_queue.size() == 0 && send_queue.size() == 0))
      last_progress = cycle;
    else if (cycle - last_progress > 1000) begin
      fail($sformatf("no progress for 1000 cycles with %0d words to send and %0d outputs expected",
                     send_queue.size(), expect_queue.size()));
      $display("BENCH FAIL stalled");
      $finish;
    end
  end

  // Watchdog
  always @(posedge clk)
    if (cycle > 50000) begin
      fail($sformatf("watchdog expired in test %s", test));
      $display("BENCH FAIL watchdog");
      $finish;
    end

  // Sequences

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic drain();
    while (send_queue.size() > 0 || expect_queue.size() > 0) @(posedge clk);
    wait_cycles(4);
  endtask

  // Assert rst_n between edges and forget what was in flight
  task automatic assert_reset();
    #(half_period / 2);
    rst_n = 0;
    flush_input = 1;
    send_queue.delete();
    expect_queue.delete();
    current_key = 'x;
    #0.1;
    if (in_ready || out_valid || busy)
      fail($sformatf("in_ready %b, out_valid %b, busy %b just after rst_n fell", in_ready, out_valid, busy));
  endtask

  // Release rst_n between edges, with the first queued word offered from the first cycle after it,
  // and check the edge that takes it
  task automatic release_reset();
    int rate = send_percent;
    send_percent   = 100;
    offer_in_reset = 1;
    @(posedge clk);
    #(half_period / 2);
    ready_edge    = 0;
    release_cycle = cycle;
    rst_n         = 1;
    offer_in_reset = 0;
    while (ready_edge == 0) @(posedge clk);
    send_percent = rate;
    if (ready_edge != READY_EDGES)
      fail($sformatf("first word after the reset taken on edge %0d, specified edge %0d", ready_edge, READY_EDGES));
  endtask

  function automatic gcm_message random_message(input bit with_key, input bit decrypt, input int max_aad, input int max_text);
    gcm_message message = new;
    message.send_key = with_key;
    message.key      = with_key ? random_block() : current_key;
    message.iv       = 96'(random_block());
    message.decrypt  = decrypt;
    message.aad = random_bytes(pick_length(max_aad));
    message.text = random_bytes(pick_length(max_text));
    return message;
  endfunction

  // Favour the lengths at block boundaries
  function automatic int pick_length(input int limit);
    case ($urandom_range(9))
      0:       return 0;
      1:       return 16 * $urandom_range(1, 3);
      2:       return 16 * $urandom_range(1, 3) - 1;
      3:       return 16 * $urandom_range(0, 3) + 1;
      default: return $urandom_range(limit);
    endcase
  endfunction

  function automatic byte_queue_t hex_bytes(input string text);
    byte_queue_t bytes;
    for (int n = 0; n + 1 < text.len(); n += 2) bytes.push_back(8'(text.substr(n, n + 1).atohex()));
    return bytes;
  endfunction

  function automatic logic [127:0] hex_block(input string text);
    return gcm_reference::block_from(hex_bytes(text), 0, 16);
  endfunction

  function automatic gcm_message decrypt_of(gcm_message encrypted);
    gcm_message message = new;
    message.key     = encrypted.key;
    message.iv      = encrypted.iv;
    message.decrypt = 1;
    message.aad     = encrypted.aad;
    message.text    = encrypted.result;
    message.tag_in  = encrypted.tag;
    return message;
  endfunction

  // Known answers: the cipher examples of the Advanced Encryption Standard (appendices B and C.1)
  // and GCM test cases 1 to 4 of The Galois/Counter Mode of Operation (appendix B)
  typedef struct {
    string key, iv, plaintext, aad, ciphertext, tag;
  } known_answer_t;

  localparam string KEY_3 = "feffe9928665731c6d6a8f9467308308";
  localparam string IV_3  = "cafebabefacedbaddecaf888";
  localparam string PLAIN_3 = {"d9313225f88406e5a55909c5aff5269a86a7a9531534f7da2e4c303d8a318a72",
                               "1c3c0c95956809532fcf0e2449a6b525b16aedf5aa0de657ba637b391aafd255"};
  localparam string CIPHER_3 = {"42831ec2217774244b7221b784d0d49ce3aa212f2c02a4e035c17e2329aca12e",
                                "21d514b25466931c7d8f6a5aac84aa051ba30b396a0aac973d58e091473f5985"};

  known_answer_t known_answers [4];

  function automatic void set_known_answers();
    string zero_key = "00000000000000000000000000000000", zero_iv = "000000000000000000000000";
    known_answers[0] = '{zero_key, zero_iv, "", "", "", "58e2fccefa7e3061367f1d57a4e7455a"};
    known_answers[1] = '{zero_key, zero_iv, "00000000000000000000000000000000", "",
                         "0388dace60b6a392f328c2b971b2fe78", "ab6e47d42cec13bdf53a67b21257bddf"};
    known_answers[2] = '{KEY_3, IV_3, PLAIN_3, "", CIPHER_3, "4d5c2af327cd64a62cf35abd2ba6fab4"};
    known_answers[3] = '{KEY_3, IV_3, PLAIN_3.substr(0, 119), "feedfacedeadbeeffeedfacedeadbeefabaddad2",
                         CIPHER_3.substr(0, 119), "5bc94fbc3221a5db94fae95ae7121a47"};
  endfunction

  function automatic gcm_message known_message(input int index);
    gcm_message message = new;
    message.send_key = 1;
    message.key      = hex_block(known_answers[index].key);
    message.iv       = hex_block({known_answers[index].iv, "00000000"}) >> 32;
    message.aad = hex_bytes(known_answers[index].aad);
    message.text = hex_bytes(known_answers[index].plaintext);
    return message;
  endfunction

  // Check the model alone against the published figures
  function automatic void check_model();
    logic [127:0] result;
    gcm_message   message, reverse;
    byte_queue_t  expected;

    result = gcm_reference::aes_encrypt(hex_block("000102030405060708090a0b0c0d0e0f"), hex_block("00112233445566778899aabbccddeeff"));
    if (result != hex_block("69c4e0d86a7b0430d8cdb78070b4c55a")) fail($sformatf("model: AES-128 example gives %h", result));
    result = gcm_reference::aes_encrypt(hex_block("2b7e151628aed2a6abf7158809cf4f3c"), hex_block("3243f6a8885a308d313198a2e0370734"));
    if (result != hex_block("3925841d02dc09fbdc118597196a0b32")) fail($sformatf("model: cipher example gives %h", result));
    result = gcm_reference::aes_encrypt('0, '0);
    if (result != hex_block("66e94bd4ef8a2c3b884cfa59ca342b2e")) fail($sformatf("model: hash key of test case 1 is %h", result));

    for (int index = 0; index < 4; index++) begin
      message = known_message(index);
      gcm_reference::model_message(message);
      expected = hex_bytes(known_answers[index].ciphertext);
      if (message.result != expected) fail($sformatf("model: test case %0d ciphertext differs", index + 1));
      if (message.tag != hex_block(known_answers[index].tag))
        fail($sformatf("model: test case %0d tag %h", index + 1, message.tag));
      reverse = decrypt_of(message);
      gcm_reference::model_message(reverse);
      if (reverse.result != message.text || reverse.tag != message.tag)
        fail($sformatf("model: test case %0d decrypt differs", index + 1));
    end
    $display("bench: model checked on the cipher examples and GCM test cases 1 to 4");
  endfunction

  // Keep about two messages queued ahead of the engine, changing the stall rates as it goes
  bit vary_stalls = 0;

  task automatic feed(gcm_message message, input bit dropped = 0);
    while (send_queue.size() > 60) @(posedge clk);
    queue_message(message, dropped);
    if (vary_stalls) begin
      int rates [4] = '{100, 75, 40, 10};
      send_percent = rates[$urandom_range(3)];
      take_percent = rates[$urandom_range(3)];
    end
    if (!rst_n) release_reset();
  endtask

  function automatic gcm_message random_decrypt(input bit with_key, input int max_aad, input int max_text);
    gcm_message message;
    message = random_message(with_key, 0, max_aad, max_text);
    gcm_reference::model_message(message);
    message = decrypt_of(message);
    message.send_key = with_key;
    return message;
  endfunction

  // Long messages at full rate
  task automatic run_workload(input bit decrypt);
    gcm_message message;
    check_latency = 1;
    for (int index = 0; index < 6; index++) begin
      message = random_message(index % 3 == 0, 0, 0, 0);
      message.aad  = random_bytes(16 * (index % 3) + 8 * index);
      message.text = random_bytes(16 * 75 - index % 2 * 5);
      if (decrypt) begin
        gcm_reference::model_message(message);
        message = decrypt_of(message);
        message.send_key = index % 3 == 0;
      end
      queue_message(message);
    end
    release_reset();
    drain();
    $display("bench: %0d text blocks in %0d cycles from the first word to the last tag, %0d latencies checked",
             blocks_out, last_output_cycle - first_taken_cycle + 1, latency_checks);
    $display("FIGURE cycles %0d", last_output_cycle - first_taken_cycle + 1);
  endtask

  // Known answers, each encrypted and decrypted, then once more at full rate
  task automatic run_vectors();
    gcm_message message;
    set_known_answers();
    check_model();
    check_latency = 1;
    for (int index = 0; index < 4; index++) begin
      message = known_message(index);
      feed(message);
      drain();
      $display("bench: test case %0d encrypted", index + 1);
      message = decrypt_of(message);
      message.send_key = index % 2;
      feed(message);
      drain();
      $display("bench: test case %0d decrypted", index + 1);
    end
    for (int index = 0; index < 4; index++) begin
      message = known_message(index);
      message.send_key = index == 0 || index == 2;
      queue_message(message);
      message = decrypt_of(message);
      queue_message(message);
    end
    drain();
    $display("bench: test cases 1 to 4 back to back, %0d latencies checked", latency_checks);
  endtask

  // Random keys, lengths and directions with random stalls on both sides
  task automatic run_random();
    gcm_message message;
    vary_stalls = 1;
    dirty_tails = 1;
    for (int index = 0; index < 150; index++) begin
      if ($urandom_range(1)) begin
        message = random_decrypt(index == 0 || $urandom_range(3) == 0, 70, 90);
        if ($urandom_range(9) == 0) message.tag_in = random_block();
      end else
        message = random_message(index == 0 || $urandom_range(3) == 0, 0, 70, 90);
      feed(message);
      if (index % 50 == 49) $display("bench: %0d messages queued, %0d done", index + 1, messages_done);
    end
  endtask

  // Decrypts with one bit flipped in the ciphertext, the AAD or the tag, among correct ones
  task automatic run_tamper();
    gcm_message message;
    int flips = 0, place, position;
    logic [7:0] bit_mask;
    vary_stalls = 1;
    for (int index = 0; index < 100; index++) begin
      message  = random_decrypt(index == 0 || $urandom_range(4) == 0, 40, 60);
      place    = $urandom_range(3);
      position = $urandom_range(1 << 20);
      bit_mask = 8'(1 << $urandom_range(7));
      if (place == 0 && message.text.size() > 0) begin
        position %= message.text.size();
        message.text[position] ^= bit_mask;
        flips++;
      end else if (place == 1 && message.aad.size() > 0) begin
        position %= message.aad.size();
        message.aad[position] ^= bit_mask;
        flips++;
      end else if (place == 2) begin
        message.tag_in ^= 128'(1) << $urandom_range(127);
        flips++;
      end else
        place = 3;
      feed(message);
      if (expect_queue[$].auth_fail != (place != 3))
        fail("model: tag check disagrees with the flip");
    end
    $display("bench: %0d of 100 decrypts tampered", flips);
  endtask

  // Resets in mid-traffic, each followed by a word offered from the first cycle after release
  task automatic run_reset();
    gcm_message message;
    int target;
    for (int round = 0; round < 8; round++) begin
      send_percent = round % 2 == 0 ? 100 : 60;
      take_percent = round % 4 == 0 ? 0 : 60;
      message = round % 3 == 1 ? random_decrypt(1, 40, 70) : random_message(1, 0, 40, 70);
      feed(message);
      feed(random_decrypt($urandom_range(1), 40, 70));

      // Stop at a random word, with the output stalled in half the rounds
      target = words_taken + $urandom_range(2, 9);
      while (words_taken < target && send_queue.size() > 0 && !(take_percent == 0 && out_valid)) @(posedge clk);
      wait_cycles($urandom_range(4));
      $display("bench: reset %0d after %0d words, busy %b, out_valid %b, %0d words left", round, words_taken, busy,
               out_valid, send_queue.size());
      assert_reset();
      wait_cycles($urandom_range(1, 4));
      take_percent = 60;
      send_percent = 100;

      // Reset again right after the KEY word; the key is gone, so a message without one is dropped
      if (round % 3 == 2) begin
        feed(random_message(1, 0, 30, 30));
        assert_reset();
        expect_queue.delete();
        wait_cycles($urandom_range(1, 3));
        feed(random_decrypt(0, 30, 30), 1);
        drain();
        $display("bench: message without a key after the reset dropped");
      end
      feed(random_message(1, $urandom_range(1), 40, 70));
      drain();
    end
  endtask

  function automatic input_word_t dropped_word(input logic [2:0] kind);
    return '{kind, random_block(), 5'($urandom_range(16)), 1'($urandom), 1'($urandom), 1'b1};
  endfunction

  // Words of the wrong kind in every phase, with stalls
  task automatic run_protocol();
    gcm_message message;
    int first;

    // Send an IV before any KEY, then TEXT before an IV, a KEY and an IV inside a message and a TAG
    // after an encrypt, then a message without a KEY to show that the dropped KEY left the key alone
    feed(random_message(0, 0, 30, 30), 1);
    drain();
    message = random_message(1, 0, 0, 0);
    message.aad  = random_bytes(20);
    message.text = random_bytes(40);
    first = send_queue.size();
    queue_message(message);
    send_queue.insert(first + 7, dropped_word(KIND_TAG));
    send_queue.insert(first + 5, dropped_word(KIND_KEY));
    send_queue.insert(first + 3, dropped_word(KIND_IV));
    send_queue.insert(first + 2, dropped_word(KIND_KEY));
    send_queue.insert(first + 1, dropped_word(KIND_TEXT));
    send_queue.insert(first, dropped_word(KIND_TEXT));
    message = random_decrypt(0, 20, 40);
    first = send_queue.size();
    queue_message(message);
    send_queue.insert(send_queue.size() - 1, dropped_word(KIND_KEY));
    send_queue.insert(send_queue.size() - 1, dropped_word(KIND_TEXT));
    send_queue.insert(first + 1, dropped_word(KIND_TEXT));
    drain();
    $display("bench: directed words of the wrong kind dropped: %0d", words_dropped);

    // Add them at random
    vary_stalls = 1;
    extra_percent = 20;
    for (int index = 0; index < 100; index++) begin
      if ($urandom_range(1))
        message = random_decrypt(index == 0 || $urandom_range(3) == 0, 50, 50);
      else
        message = random_message(index == 0 || $urandom_range(3) == 0, 0, 50, 50);
      feed(message);
    end
    drain();
    $display("bench: words dropped by kind 0 to 7: %0d %0d %0d %0d %0d %0d %0d %0d", dropped_by_kind[0], dropped_by_kind[1],
             dropped_by_kind[2], dropped_by_kind[3], dropped_by_kind[4], dropped_by_kind[5], dropped_by_kind[6],
             dropped_by_kind[7]);
    foreach (dropped_by_kind[kind])
      if (dropped_by_kind[kind] == 0) fail($sformatf("no word of kind %0d dropped", kind));
  endtask

  initial begin
    real period;
    if ($value$plusargs("test=%s", test)) ;
    if ($value$plusargs("seed=%d", seed)) ;
    trace = $test$plusargs("trace");
    if ($value$plusargs("period_ns=%f", period)) half_period = period / 2.0;
    void'($urandom(seed));
    gcm_reference::build_sbox();
    $display("bench: test %s, seed %0d, clock %0.3f ns", test, seed, 2.0 * half_period);

    wait_cycles(3);

    case (test)
      "workload_encrypt": run_workload(0);
      "workload_decrypt": run_workload(1);
      "vectors":          run_vectors();
      "random":           run_random();
      "tamper":           run_tamper();
      "reset":            run_reset();
      "protocol":         run_protocol();
      default:            fail($sformatf("unknown test %s", test));
    endcase

    drain();
    $display("bench: %0d messages, %0d text blocks out, %0d words taken, %0d dropped, %0d cycles", messages_done,
             blocks_out, words_taken, words_dropped, cycle);
    if (failures == 0 && messages_done == 0) fail("no message completed");
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors in test %s", failures, test);
    $finish;
  end

endmodule
