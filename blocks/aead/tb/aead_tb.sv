// AES-128-GCM engine testbench

`timescale 1ns/1ps

module aead_tb;

  localparam logic [2:0] KIND_KEY = 3'd0, KIND_IV = 3'd1, KIND_AAD = 3'd2, KIND_TEXT = 3'd3, KIND_TAG = 3'd4;

  // Rising edges of clk from the release of rst_n to the first edge that takes a word
  localparam int READY_EDGES = 3;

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
  int    seed = 1;
  real   half_period = 5.0;
  int    failures = 0;

  function automatic void fail(input string message);
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    failures++;
  endfunction

  initial forever #(half_period) clk = ~clk;

  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // ---------------------------------------------------------------------------------------------
  // Reference model: AES-128 cipher (Advanced Encryption Standard, sections 5.1 and 5.2)
  // ---------------------------------------------------------------------------------------------

  logic [7:0] sbox_table [256];

  function automatic logic [7:0] gf8_multiply(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product = '0;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) product ^= a;
      a = {a[6:0], 1'b0} ^ (a[7] ? 8'h1b : 8'h00);
    end
    return product;
  endfunction

  // Build the S-box from its definition: the inverse in GF(2^8), then the affine map
  function automatic logic [7:0] sbox_entry(input logic [7:0] value);
    logic [7:0] inverse = '0, result, constant = 8'h63;
    for (int candidate = 1; candidate < 256; candidate++)
      if (gf8_multiply(value, 8'(candidate)) == 8'h01) inverse = 8'(candidate);
    for (int i = 0; i < 8; i++)
      result[i] = inverse[i] ^ inverse[(i + 4) % 8] ^ inverse[(i + 5) % 8] ^ inverse[(i + 6) % 8]
                  ^ inverse[(i + 7) % 8] ^ constant[i];
    return result;
  endfunction

  initial for (int i = 0; i < 256; i++) sbox_table[i] = sbox_entry(8'(i));

  // Byte n of a block sits in bits [127-8n -: 8], and the state holds byte r + 4c at row r, column c
  function automatic logic [7:0] byte_of(input logic [127:0] block, input int n);
    return block[127 - 8 * n -: 8];
  endfunction

  function automatic logic [127:0] sub_bytes(input logic [127:0] state);
    for (int n = 0; n < 16; n++) state[127 - 8 * n -: 8] = sbox_table[byte_of(state, n)];
    return state;
  endfunction

  function automatic logic [127:0] shift_rows(input logic [127:0] state);
    logic [127:0] shifted;
    for (int r = 0; r < 4; r++)
      for (int c = 0; c < 4; c++)
        shifted[127 - 8 * (r + 4 * c) -: 8] = byte_of(state, r + 4 * ((c + r) % 4));
    return shifted;
  endfunction

  function automatic logic [127:0] mix_columns(input logic [127:0] state);
    logic [7:0] a [4];
    for (int c = 0; c < 4; c++) begin
      for (int r = 0; r < 4; r++) a[r] = byte_of(state, r + 4 * c);
      for (int r = 0; r < 4; r++)
        state[127 - 8 * (r + 4 * c) -: 8] = gf8_multiply(a[r], 8'h02) ^ gf8_multiply(a[(r + 1) % 4], 8'h03)
                                            ^ a[(r + 2) % 4] ^ a[(r + 3) % 4];
    end
    return state;
  endfunction

  function automatic logic [31:0] sub_word(input logic [31:0] word);
    return {sbox_table[word[31:24]], sbox_table[word[23:16]], sbox_table[word[15:8]], sbox_table[word[7:0]]};
  endfunction

  function automatic logic [127:0] aes_encrypt(input logic [127:0] key, input logic [127:0] block);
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

  // ---------------------------------------------------------------------------------------------
  // Reference model: GCM (Recommendation for Block Cipher Modes of Operation: GCM and GMAC,
  // sections 6 and 7), with bit 0 of the standard in bit 127 of a block
  // ---------------------------------------------------------------------------------------------

  function automatic logic [127:0] gf128_multiply(input logic [127:0] x, input logic [127:0] y);
    logic [127:0] z = '0, v = y;
    for (int i = 0; i < 128; i++) begin
      if (x[127 - i]) z ^= v;
      v = v[0] ? (v >> 1) ^ {8'he1, 120'h0} : v >> 1;
    end
    return z;
  endfunction

  function automatic logic [127:0] inc32(input logic [127:0] block);
    return {block[127:32], block[31:0] + 32'd1};
  endfunction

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

  function automatic logic [127:0] block_from(input byte_queue_t bytes, input int first, input int count);
    logic [127:0] block = '0;
    for (int n = 0; n < count; n++) block[127 - 8 * n -: 8] = bytes[first + n];
    return block;
  endfunction

  function automatic int blocks_of(input int length);
    return length == 0 ? 1 : (length + 15) / 16;
  endfunction

  function automatic int bytes_in(input int length, input int index);
    return length - 16 * index < 16 ? length - 16 * index : 16;
  endfunction

  function automatic void model_message(gcm_message message);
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

  // ---------------------------------------------------------------------------------------------
  // Stimulus and expected output
  // ---------------------------------------------------------------------------------------------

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

  // Fill the bytes past the count with random bits, which the engine must ignore
  bit dirty_tails = 0;

  function automatic logic [127:0] part_word(input byte_queue_t bytes, input int index, input int count);
    logic [127:0] block;
    block = block_from(bytes, 16 * index, count);
    if (dirty_tails && count < 16)
      block |= {$urandom, $urandom, $urandom, $urandom} & ~({128{1'b1}} << 8 * (16 - count));
    return block;
  endfunction

  function automatic void queue_part(input logic [2:0] kind, input byte_queue_t bytes, input bit decrypt);
    int blocks = blocks_of(bytes.size());
    for (int index = 0; index < blocks; index++) begin
      int count = bytes_in(bytes.size(), index);
      send_queue.push_back('{kind, part_word(bytes, index, count), 5'(count), index == blocks - 1, decrypt, 1'b0});
    end
  endfunction

  function automatic void queue_extra(input logic [2:0] kind, input bit decrypt);
    send_queue.push_back('{kind, {$urandom, $urandom, $urandom, $urandom}, 5'($urandom_range(16)),
                           1'($urandom), decrypt, 1'b1});
  endfunction

  // Queue the input words of a message and the output words that the model gives
  function automatic void queue_message(gcm_message message);
    int blocks;
    model_message(message);
    if (message.send_key)
      send_queue.push_back('{KIND_KEY, message.key, 5'd16, 1'b0, 1'b0, 1'b0});
    send_queue.push_back('{KIND_IV, {message.iv, 32'h0}, 5'd16, 1'b0, message.decrypt, 1'b0});
    queue_part(KIND_AAD, message.aad, message.decrypt);
    queue_part(KIND_TEXT, message.text, message.decrypt);
    if (message.decrypt)
      send_queue.push_back('{KIND_TAG, message.tag_in, 5'd16, 1'b0, 1'b1, 1'b0});

    blocks = message.text.size() == 0 ? 0 : blocks_of(message.text.size());
    for (int index = 0; index < blocks; index++) begin
      int count = bytes_in(message.text.size(), index);
      expect_queue.push_back('{block_from(message.result, 16 * index, count), 5'(count), 1'b0, 1'b0});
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

  // ---------------------------------------------------------------------------------------------
  // Driver, with gaps on in_valid and garbage on the input while it is low
  // ---------------------------------------------------------------------------------------------

  int  send_percent = 100, take_percent = 100;
  bit  hold_input = 0;
  longint last_progress = 0, first_taken_cycle = -1;

  always @(posedge clk) begin
    if (in_valid && in_ready) begin
      words_taken++;
      if (first_taken_cycle < 0) first_taken_cycle = cycle;
      if (send_queue[0].dropped) words_dropped++;
      void'(send_queue.pop_front());
      last_progress <= cycle;
    end
    if (!in_valid || in_ready) begin
      if (rst_n && !hold_input && send_queue.size() > 0 && $urandom_range(99) < send_percent) begin
        in_valid   <= 1'b1;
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
  end

  // ---------------------------------------------------------------------------------------------
  // Monitor: every output word against the model, held while stalled, nothing during reset
  // ---------------------------------------------------------------------------------------------

  output_word_t held_word;
  bit           held = 0;
  longint       last_output_cycle = 0;

  always @(posedge clk) begin
    output_word_t seen;
    seen = '{out_data, out_bytes, out_tag, out_auth_fail};

    if (!rst_n) begin
      if (in_ready || out_valid)
        fail($sformatf("in_ready %b and out_valid %b while rst_n is low", in_ready, out_valid));
      if (busy)
        fail("busy high while rst_n is low");
      held = 0;
    end else begin
      if (held && !out_valid)
        fail("out_valid fell before the word was taken");
      else if (held && seen != held_word)
        fail($sformatf("output word changed while stalled: %h/%0d/%b/%b, first %h/%0d/%b/%b",
                       seen.data, seen.bytes, seen.tag, seen.auth_fail,
                       held_word.data, held_word.bytes, held_word.tag, held_word.auth_fail));
      held      = out_valid && !out_ready;
      held_word = seen;

      if (out_valid && out_ready) begin
        last_progress     <= cycle;
        last_output_cycle  = cycle;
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
    end
    out_ready <= $urandom_range(99) < take_percent;
  end

  // Watch for a stall with work outstanding
  always @(posedge clk) begin
    if (rst_n && expect_queue.size() == 0 && send_queue.size() == 0)
      last_progress <= cycle;
    else if (rst_n && cycle - last_progress > 4000) begin
      fail($sformatf("no progress for 4000 cycles with %0d words to send and %0d outputs expected",
                     send_queue.size(), expect_queue.size()));
      $finish;
    end
  end

  initial begin
    #50ms;
    fail($sformatf("watchdog expired in test %s", test));
    $finish;
  end

  // ---------------------------------------------------------------------------------------------
  // Sequences
  // ---------------------------------------------------------------------------------------------

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic drain();
    while (send_queue.size() > 0 || expect_queue.size() > 0) @(posedge clk);
    wait_cycles(4);
  endtask

  // Release rst_n between edges and count the edges until a word offered from the first one is taken
  int reset_epoch = 0;

  task automatic apply_reset(input int low_cycles);
    #(half_period / 2);
    rst_n = 0;
    send_queue.delete();
    expect_queue.delete();
    held = 0;
    reset_epoch++;
    wait_cycles(low_cycles);
    #(half_period / 2);
    rst_n = 1;
  endtask

  function automatic gcm_message random_message(input bit with_key, input bit decrypt, input int max_aad, input int max_text);
    gcm_message message = new;
    message.send_key = with_key;
    message.key      = random_block();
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
    return block_from(hex_bytes(text), 0, 16);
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

    result = aes_encrypt(hex_block("000102030405060708090a0b0c0d0e0f"), hex_block("00112233445566778899aabbccddeeff"));
    if (result != hex_block("69c4e0d86a7b0430d8cdb78070b4c55a")) fail($sformatf("model: AES-128 example gives %h", result));
    result = aes_encrypt(hex_block("2b7e151628aed2a6abf7158809cf4f3c"), hex_block("3243f6a8885a308d313198a2e0370734"));
    if (result != hex_block("3925841d02dc09fbdc118597196a0b32")) fail($sformatf("model: cipher example gives %h", result));
    result = aes_encrypt('0, '0);
    if (result != hex_block("66e94bd4ef8a2c3b884cfa59ca342b2e")) fail($sformatf("model: hash key of test case 1 is %h", result));

    for (int index = 0; index < 4; index++) begin
      message = known_message(index);
      model_message(message);
      expected = hex_bytes(known_answers[index].ciphertext);
      if (message.result != expected) fail($sformatf("model: test case %0d ciphertext differs", index + 1));
      if (message.tag != hex_block(known_answers[index].tag))
        fail($sformatf("model: test case %0d tag %h", index + 1, message.tag));
      reverse = decrypt_of(message);
      model_message(reverse);
      if (reverse.result != message.text || reverse.tag != message.tag)
        fail($sformatf("model: test case %0d decrypt differs", index + 1));
    end
    $display("bench: model checked on the cipher examples and GCM test cases 1 to 4");
  endfunction

  // Keep about two messages queued ahead of the engine, changing the stall rates as it goes
  bit vary_stalls = 0;

  task automatic feed(gcm_message message);
    while (send_queue.size() > 60) @(posedge clk);
    queue_message(message);
    if (vary_stalls) begin
      int rates [4] = '{100, 75, 40, 10};
      send_percent = rates[$urandom_range(3)];
      take_percent = rates[$urandom_range(3)];
    end
  endtask

  // Long messages at full rate
  task automatic run_workload(input bit decrypt);
    gcm_message message;
    for (int index = 0; index < 6; index++) begin
      message = random_message(index % 3 == 0, 0, 0, 0);
      message.aad = random_bytes(16 * (index % 3) + 8 * index);
      message.text = random_bytes(16 * 75 - index % 2 * 5);
      if (decrypt) begin
        model_message(message);
        message = decrypt_of(message);
        message.send_key = index % 3 == 0;
      end
      queue_message(message);
    end
    while (first_taken_cycle < 0) @(posedge clk);
    drain();
    $display("bench: %0d text blocks in %0d cycles from the first word to the last tag", blocks_out,
             last_output_cycle - first_taken_cycle + 1);
    $display("FIGURE cycles %0d", last_output_cycle - first_taken_cycle + 1);
  endtask

  // Known answers, each encrypted and decrypted
  task automatic run_vectors();
    gcm_message message;
    set_known_answers();
    check_model();
    for (int index = 0; index < 4; index++) begin
      message = known_message(index);
      queue_message(message);
      drain();
      $display("bench: test case %0d encrypted", index + 1);
      message = decrypt_of(message);
      message.send_key = index % 2;
      queue_message(message);
      drain();
      $display("bench: test case %0d decrypted", index + 1);
    end
  endtask

  // Random keys, lengths and directions with random stalls on both sides
  task automatic run_random();
    gcm_message message;
    vary_stalls = 1;
    dirty_tails = 1;
    for (int index = 0; index < 60; index++) begin
      message = random_message(index == 0 || $urandom_range(3) == 0, 0, 70, 90);
      if ($urandom_range(1)) begin
        model_message(message);
        message = decrypt_of(message);
        message.send_key = $urandom_range(5) == 0;
        if ($urandom_range(9) == 0) message.tag_in = random_block();
      end
      feed(message);
      if (index % 20 == 19) $display("bench: %0d messages queued, %0d done", index + 1, messages_done);
    end
  endtask

  // Decrypts with one bit flipped in the ciphertext, the AAD or the tag, among correct ones
  task automatic run_tamper();
    gcm_message message;
    int flips = 0, place, position;
    logic [7:0] bit_mask;
    vary_stalls = 1;
    for (int index = 0; index < 48; index++) begin
      message = random_message(index == 0 || $urandom_range(4) == 0, 0, 40, 60);
      model_message(message);
      message = decrypt_of(message);
      place = $urandom_range(3);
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
      end
      feed(message);
      if (expect_queue[$].auth_fail != (place <= 2 && (place == 2 || (place == 0 && message.text.size() > 0)
                                                        || (place == 1 && message.aad.size() > 0))))
        fail("model: tag check disagrees with the flip");
    end
    $display("bench: %0d of 48 decrypts tampered", flips);
  endtask

  initial begin
    real period;
    if ($value$plusargs("test=%s", test)) ;
    if ($value$plusargs("seed=%d", seed)) ;
    if ($value$plusargs("period_ns=%f", period)) half_period = period / 2.0;
    void'($urandom(seed));
    $display("bench: test %s, seed %0d, clock %0.3f ns", test, seed, 2.0 * half_period);

    wait_cycles(3);
    #(half_period / 2);
    rst_n = 1;
    wait_cycles(READY_EDGES + 2);

    case (test)
      "workload_encrypt": run_workload(0);
      "workload_decrypt": run_workload(1);
      "vectors":          run_vectors();
      "random":           run_random();
      "tamper":           run_tamper();
      default:            fail($sformatf("unknown test %s", test));
    endcase

    drain();
    $display("bench: %0d messages, %0d text blocks out, %0d words taken, %0d dropped", messages_done, blocks_out,
             words_taken, words_dropped);
    if (failures == 0 && messages_done == 0) fail("no message completed");
    if (failures == 0) $display("BENCH PASS");
    $finish;
  end

endmodule
