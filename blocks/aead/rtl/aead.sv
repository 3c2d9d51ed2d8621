// AES-128-GCM engine

module aead import aead_pkg::*; #(
  parameter int ROUNDS_PER_CYCLE = 2,
  parameter int GHASH_DIGIT      = 32
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [2:0]   in_kind,
  input  logic [127:0] in_data,
  input  logic [4:0]   in_bytes,
  input  logic         in_last,
  input  logic         in_decrypt,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic [4:0]   out_bytes,
  output logic         out_tag,
  output logic         out_auth_fail,

  output logic         busy
);

  localparam logic [2:0] KIND_KEY  = 3'd0;
  localparam logic [2:0] KIND_IV   = 3'd1;
  localparam logic [2:0] KIND_AAD  = 3'd2;
  localparam logic [2:0] KIND_TEXT = 3'd3;
  localparam logic [2:0] KIND_TAG  = 3'd4;

  typedef enum logic [2:0] {
    PHASE_IDLE, PHASE_AAD, PHASE_TEXT, PHASE_LENGTH, PHASE_FINAL
  } phase_t;

  typedef enum logic [1:0] {
    JOB_NONE, JOB_HASH_KEY, JOB_PRE_COUNTER, JOB_STREAM
  } job_t;

  logic reset_n;

  aead_reset_sync u_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .rst_n       (reset_n)
  );

  phase_t       phase;
  job_t         job, launch_job;
  logic         started, launch, decrypt, key_loaded;
  logic [127:0] key, hash_key, tag_mask, counter, keystream, pending;
  logic         keystream_valid, pending_valid;
  logic [20:0]  aad_bytes, text_bytes;

  logic         aes_start, aes_done, stream_step;
  logic [127:0] aes_result;
  logic         ghash_load, ghash_accept, ghash_idle;
  logic [127:0] ghash_product;

  // Input handshake
  logic         ready, take, tag_ready;
  logic         take_key, take_iv, take_aad, take_text, take_tag;
  logic [4:0]   bytes;
  logic [127:0] masked, text_out, tag;

  assign tag_ready = !pending_valid && ghash_idle;

  always_comb begin
    case (phase)
      PHASE_IDLE:  ready = !launch && job != JOB_HASH_KEY;
      PHASE_AAD:   ready = !pending_valid;
      PHASE_TEXT:  ready = keystream_valid && !pending_valid && !out_valid;
      PHASE_FINAL: ready = decrypt && tag_ready && !out_valid;
      default:     ready = 1'b0;
    endcase
  end

  assign in_ready = started && ready;
  assign take     = in_valid && in_ready;

  assign take_key  = take && phase == PHASE_IDLE && in_kind == KIND_KEY;
  assign take_iv   = take && phase == PHASE_IDLE && in_kind == KIND_IV && key_loaded;
  assign take_aad  = take && phase == PHASE_AAD && in_kind == KIND_AAD;
  assign take_text = take && phase == PHASE_TEXT && in_kind == KIND_TEXT;
  assign take_tag  = take && phase == PHASE_FINAL && in_kind == KIND_TAG;

  assign bytes    = in_bytes > 5'd16 ? 5'd16 : in_bytes;
  assign masked   = in_data & byte_mask(bytes);
  assign text_out = masked ^ (keystream & byte_mask(bytes));
  assign tag      = ghash_product ^ tag_mask;

  // AES job sequence
  assign stream_step = aes_done && job == JOB_STREAM && !keystream_valid
                       && (phase == PHASE_AAD || phase == PHASE_TEXT);
  assign aes_start   = launch || (aes_done && job == JOB_PRE_COUNTER) || stream_step;

  aead_aes #(.ROUNDS_PER_CYCLE(ROUNDS_PER_CYCLE)) u_aes (
    .clk    (clk),
    .rst_n  (reset_n),
    .start  (aes_start),
    .block  (counter),
    .key    (key),
    .result (aes_result),
    .done   (aes_done)
  );

  // GHASH feed
  logic length_step, emit_tag;

  assign length_step = phase == PHASE_LENGTH && !pending_valid;
  assign ghash_load  = pending_valid && ghash_accept;
  assign emit_tag    = decrypt ? take_tag : phase == PHASE_FINAL && tag_ready && !out_valid;

  aead_ghash #(.DIGIT(GHASH_DIGIT)) u_ghash (
    .clk      (clk),
    .rst_n    (reset_n),
    .clear    (take_iv),
    .load     (ghash_load),
    .block    (pending),
    .hash_key (hash_key),
    .accept   (ghash_accept),
    .idle     (ghash_idle),
    .product  (ghash_product)
  );

  // Message state
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      started    <= 1'b0;
      phase      <= PHASE_IDLE;
      decrypt    <= 1'b0;
      key_loaded <= 1'b0;
      key        <= '0;
      aad_bytes  <= '0;
      text_bytes <= '0;
    end else begin
      started <= 1'b1;

      if (take_key) begin
        key        <= in_data;
        key_loaded <= 1'b1;
      end

      if (take_iv) begin
        decrypt    <= in_decrypt;
        aad_bytes  <= '0;
        text_bytes <= '0;
      end
      if (take_aad)
        aad_bytes <= aad_bytes + 21'(bytes);
      if (take_text)
        text_bytes <= text_bytes + 21'(bytes);

      case (phase)
        PHASE_IDLE:   if (take_iv) phase <= PHASE_AAD;
        PHASE_AAD:    if (take_aad && in_last) phase <= PHASE_TEXT;
        PHASE_TEXT:   if (take_text && in_last) phase <= PHASE_LENGTH;
        PHASE_LENGTH: if (length_step) phase <= PHASE_FINAL;
        PHASE_FINAL:  if (emit_tag) phase <= PHASE_IDLE;
        default:      phase <= PHASE_IDLE;
      endcase
    end
  end

  // AES jobs and their results
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      launch          <= 1'b0;
      launch_job      <= JOB_NONE;
      job             <= JOB_NONE;
      counter         <= '0;
      hash_key        <= '0;
      tag_mask        <= '0;
      keystream       <= '0;
      keystream_valid <= 1'b0;
    end else begin
      launch <= take_key || take_iv;

      if (take_key || take_iv) begin
        launch_job <= take_key ? JOB_HASH_KEY : JOB_PRE_COUNTER;
        job        <= JOB_NONE;
      end else if (launch) begin
        job <= launch_job;
      end else if (aes_done && job == JOB_HASH_KEY) begin
        hash_key <= aes_result;
        job      <= JOB_NONE;
      end else if (aes_done && job == JOB_PRE_COUNTER) begin
        tag_mask <= aes_result;
        job      <= JOB_STREAM;
      end

      // The hash subkey is E_K(0), so a KEY word zeroes the counter
      if (take_key)
        counter <= '0;
      else if (take_iv)
        counter <= {in_data[127:32], 32'd1};
      else if (aes_start)
        counter <= inc32(counter);

      if (stream_step)
        keystream <= aes_result;

      if (take_key || take_iv || take_text)
        keystream_valid <= 1'b0;
      else if (stream_step)
        keystream_valid <= 1'b1;
    end
  end

  // Blocks waiting for GHASH
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pending       <= '0;
      pending_valid <= 1'b0;
    end else begin
      if (take_aad && bytes != 5'd0) begin
        pending       <= masked;
        pending_valid <= 1'b1;
      end else if (take_text && bytes != 5'd0) begin
        pending       <= decrypt ? masked : text_out;
        pending_valid <= 1'b1;
      end else if (length_step) begin
        pending       <= {40'h0, aad_bytes, 3'b000, 40'h0, text_bytes, 3'b000};
        pending_valid <= 1'b1;
      end else if (ghash_load) begin
        pending_valid <= 1'b0;
      end
    end
  end

  // Output word
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      out_valid     <= 1'b0;
      out_data      <= '0;
      out_bytes     <= '0;
      out_tag       <= 1'b0;
      out_auth_fail <= 1'b0;
    end else if (emit_tag) begin
      out_valid     <= 1'b1;
      out_data      <= tag;
      out_bytes     <= 5'd16;
      out_tag       <= 1'b1;
      out_auth_fail <= decrypt && tag != in_data;
    end else if (take_text && bytes != 5'd0) begin
      out_valid     <= 1'b1;
      out_data      <= text_out;
      out_bytes     <= bytes;
      out_tag       <= 1'b0;
      out_auth_fail <= 1'b0;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  assign busy = phase != PHASE_IDLE;

endmodule
