// Testbench reference functions

package esf_tb_pkg;

  // Run state shared by the bench modules
  int unsigned cycle = 0;
  int unsigned error_count = 0;
  int unsigned error_limit = 40;

  // Register offsets
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CTRL        = 12'h004;
  localparam logic [11:0] REG_STATUS      = 12'h008;
  localparam logic [11:0] REG_ERR_STATUS  = 12'h00C;
  localparam logic [11:0] REG_ERR_SEG     = 12'h010;
  localparam logic [11:0] REG_REPLAY_MAX  = 12'h014;
  localparam logic [11:0] REG_KEY_EPOCH   = 12'h018;
  localparam logic [11:0] REG_CHANNEL     = 12'h01C;
  localparam logic [11:0] REG_SEG_BASE_LO = 12'h020;
  localparam logic [11:0] REG_SEG_BASE_HI = 12'h024;
  localparam logic [11:0] REG_TAG_BASE_LO = 12'h028;
  localparam logic [11:0] REG_TAG_BASE_HI = 12'h02C;
  localparam logic [11:0] REG_CTR_BASE_LO = 12'h030;
  localparam logic [11:0] REG_CTR_BASE_HI = 12'h034;

  localparam logic [31:0] ID_VALUE = 32'h4553_4601;

  // CTRL commands
  localparam logic [31:0] CMD_DRAIN    = 32'h1;
  localparam logic [31:0] CMD_RESUME   = 32'h2;
  localparam logic [31:0] CMD_KEY_LOAD = 32'h4;
  localparam logic [31:0] CMD_FLUSH    = 32'h8;

  // STATUS bits
  localparam int ST_KEY_VALID     = 0;
  localparam int ST_IDLE          = 1;
  localparam int ST_DRAINING      = 2;
  localparam int ST_KEY_LOADING   = 3;
  localparam int ST_FLUSHING      = 4;
  localparam int ST_SPILL_BLOCKED = 5;

  // ERR_STATUS bits
  localparam int ERR_WRAP      = 0;
  localparam int ERR_FRAME     = 1;
  localparam int ERR_SPILL_AXI = 2;
  localparam int ERR_POISON    = 3;
  localparam int ERR_CTR_WB    = 4;
  localparam int ERR_CTR_FILL  = 5;
  localparam int ERR_CMD       = 6;

  // spill_done_err codes
  localparam logic [1:0] DONE_OK    = 2'd0;
  localparam logic [1:0] DONE_WRAP  = 2'd1;
  localparam logic [1:0] DONE_FRAME = 2'd2;
  localparam logic [1:0] DONE_AXI   = 2'd3;

  // AES request ids
  localparam logic [3:0] AES_SPILL_KS   = 4'd0;
  localparam logic [3:0] AES_SPILL_MASK = 4'd1;
  localparam logic [3:0] AES_REFILL_KS  = 4'd2;
  localparam logic [3:0] AES_REFILL_MASK = 4'd3;
  localparam logic [3:0] AES_KEY        = 4'd4;
  localparam logic [3:0] AES_FENCE      = 4'd15;

  // Write burst seen by the memory model: its first beat, and the word it replaces
  typedef struct {
    int unsigned  cycle;
    logic [3:0]   id;
    logic [39:0]  address;
    int unsigned  length;
    logic [1:0]   response;
    logic [127:0] old_first;
    logic [127:0] new_first;
  } write_record_t;

  // Report a failed check
  function automatic void fail(input string message);
    error_count++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (error_count >= error_limit) begin
      $display("error limit reached");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // Report a check that would fail in every cycle once
  bit reported [string];

  function automatic void fail_once(input string check, input string message);
    if (reported.exists(check)) return;
    reported[check] = 1'b1;
    fail({message, " (reported once)"});
  endfunction

  // Report progress
  function automatic void note(input string message);
    $display("cycle %0d: %s", cycle, message);
  endfunction

  // Reverse the bytes of a block
  function automatic logic [127:0] swap16(input logic [127:0] value);
    /* verilator no_inline_task */
    logic [127:0] result;
    for (int k = 0; k < 16; k++) begin
      result[8 * k +: 8] = value[8 * (15 - k) +: 8];
    end
    return result;
  endfunction

  // Bus block from a big-endian literal (byte 0 written first)
  function automatic logic [127:0] be(input logic [127:0] literal);
    /* verilator no_inline_task */
    return swap16(literal);
  endfunction

  function automatic logic [7:0] xtime(input logic [7:0] b);
    /* verilator no_inline_task */
    return {b[6:0], 1'b0} ^ (b[7] ? 8'h1b : 8'h00);
  endfunction

  function automatic logic [7:0] gf8_mult(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product = 8'h00;
    logic [7:0] term = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) product ^= term;
      term = {term[6:0], 1'b0} ^ (term[7] ? 8'h1b : 8'h00);
    end
    return product;
  endfunction

  // AES S-box: inverse in GF(2^8), then the affine map of FIPS-197 section 5.1.1
  function automatic logic [2047:0] make_sbox();
    logic [2047:0] table_bits;
    for (int x = 0; x < 256; x++) begin
      logic [7:0] inverse;
      logic [7:0] base;
      inverse = 8'h01;
      base = x[7:0];
      // x^254 is the inverse, and maps 0 to 0
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        if (bit_index != 0) inverse = gf8_mult(inverse, base);
        base = gf8_mult(base, base);
      end
      if (x == 0) inverse = 8'h00;
      table_bits[8 * x +: 8] = inverse ^ {inverse[6:0], inverse[7]} ^ {inverse[5:0], inverse[7:6]} ^
                               {inverse[4:0], inverse[7:5]} ^ {inverse[3:0], inverse[7:4]} ^ 8'h63;
    end
    return table_bits;
  endfunction

  localparam logic [2047:0] SBOX = make_sbox();

  function automatic logic [7:0] sbox(input logic [7:0] x);
    /* verilator no_inline_task */
    return SBOX[8 * x +: 8];
  endfunction

  // Expand an AES-128 key; round key r is bits [128r+127:128r], bus byte order
  function automatic logic [1407:0] aes_expand(input logic [127:0] key);
    /* verilator no_inline_task */
    logic [31:0] w [44];
    logic [31:0] temp;
    logic [7:0] rcon = 8'h01;
    logic [1407:0] round_keys;
    for (int i = 0; i < 4; i++) begin
      w[i] = {key[8 * (4 * i) +: 8], key[8 * (4 * i + 1) +: 8], key[8 * (4 * i + 2) +: 8], key[8 * (4 * i + 3) +: 8]};
    end
    for (int i = 4; i < 44; i++) begin
      temp = w[i - 1];
      if (i % 4 == 0) begin
        temp = {temp[23:0], temp[31:24]};
        temp = {sbox(temp[31:24]), sbox(temp[23:16]), sbox(temp[15:8]), sbox(temp[7:0])};
        temp = temp ^ {rcon, 24'h0};
        rcon = xtime(rcon);
      end
      w[i] = w[i - 4] ^ temp;
    end
    for (int r = 0; r < 11; r++) begin
      for (int k = 0; k < 16; k++) begin
        round_keys[128 * r + 8 * k +: 8] = w[4 * r + k / 4][31 - 8 * (k % 4) -: 8];
      end
    end
    return round_keys;
  endfunction

  // Encrypt one block with expanded keys (FIPS-197 section 5.1)
  function automatic logic [127:0] aes_encrypt(input logic [1407:0] round_keys, input logic [127:0] block);
    /* verilator no_inline_task */
    logic [7:0] state [16];
    logic [7:0] shifted [16];
    logic [7:0] a0, a1, a2, a3;
    logic [127:0] result;
    for (int k = 0; k < 16; k++) begin
      state[k] = block[8 * k +: 8] ^ round_keys[8 * k +: 8];
    end
    for (int round = 1; round <= 10; round++) begin
      // SubBytes and ShiftRows; byte k is row k%4, column k/4
      for (int c = 0; c < 4; c++) begin
        for (int r = 0; r < 4; r++) begin
          shifted[r + 4 * c] = sbox(state[r + 4 * ((c + r) % 4)]);
        end
      end

      // MixColumns
      if (round != 10) begin
        for (int c = 0; c < 4; c++) begin
          a0 = shifted[4 * c];
          a1 = shifted[4 * c + 1];
          a2 = shifted[4 * c + 2];
          a3 = shifted[4 * c + 3];
          shifted[4 * c]     = xtime(a0) ^ xtime(a1) ^ a1 ^ a2 ^ a3;
          shifted[4 * c + 1] = a0 ^ xtime(a1) ^ xtime(a2) ^ a2 ^ a3;
          shifted[4 * c + 2] = a0 ^ a1 ^ xtime(a2) ^ xtime(a3) ^ a3;
          shifted[4 * c + 3] = xtime(a0) ^ a0 ^ a1 ^ a2 ^ xtime(a3);
        end
      end

      // AddRoundKey
      for (int k = 0; k < 16; k++) begin
        state[k] = shifted[k] ^ round_keys[128 * round + 8 * k +: 8];
      end
    end
    for (int k = 0; k < 16; k++) begin
      result[8 * k +: 8] = state[k];
    end
    return result;
  endfunction

  // Multiply in GF(2^128), big-endian bit strings (NIST SP 800-38D section 6.3, Algorithm 1)
  function automatic logic [127:0] gf_mult_string(input logic [127:0] x, input logic [127:0] y);
    /* verilator no_inline_task */
    logic [127:0] z = 128'h0;
    logic [127:0] v = y;
    for (int i = 0; i < 128; i++) begin
      if (x[127 - i]) z ^= v;
      if (v[0]) v = (v >> 1) ^ {8'hE1, 120'h0};
      else v = v >> 1;
    end
    return z;
  endfunction

  // Multiply two bus blocks in GF(2^128)
  function automatic logic [127:0] gf_mult(input logic [127:0] x, input logic [127:0] y);
    /* verilator no_inline_task */
    return swap16(gf_mult_string(swap16(x), swap16(y)));
  endfunction

  // Counter block IV || counter, bus order
  function automatic logic [127:0] iv_block(input logic [31:0] epoch, input logic [2:0] channel,
                                            input logic [24:0] seg, input logic [31:0] version,
                                            input logic [31:0] counter);
    /* verilator no_inline_task */
    return swap16({epoch, 4'b0, channel, seg, version, counter});
  endfunction

  // Length block of a segment: 128 bits of A and 16384 bits of C
  function automatic logic [127:0] length_block();
    /* verilator no_inline_task */
    return swap16({64'd128, 64'd16384});
  endfunction

  // Mix 64 bits (splitmix64 finaliser)
  function automatic logic [63:0] mix64(input logic [63:0] z);
    /* verilator no_inline_task */
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  // Plaintext beat i of spill number serial
  function automatic logic [127:0] plain_beat(input int unsigned serial, input int unsigned beat);
    /* verilator no_inline_task */
    logic [63:0] seed = {serial, beat};
    return {mix64(seed + 64'h9E37_79B9_7F4A_7C15), mix64(seed ^ 64'hD1B5_4A32_D192_ED03)};
  endfunction

  // Plaintext of spills whose data the test gives, keyed by {serial, beat}
  logic [127:0] given_beats [logic [63:0]];

  function automatic logic [127:0] spill_beat(input int unsigned serial, input int unsigned beat);
    if (given_beats.exists({serial, beat})) return given_beats[{serial, beat}];
    return plain_beat(serial, beat);
  endfunction

  // Expected outcome of a spill
  typedef enum int {
    SPILL_PREDICT,
    SPILL_OK,
    SPILL_WRAP,
    SPILL_FRAME,
    SPILL_REFUSED,
    SPILL_WRITE_ERROR,
    SPILL_OK_OR_REFUSED,
    SPILL_COMMIT_ERROR
  } spill_expect_t;

  // Expected outcome of a refill
  typedef enum int {
    REFILL_PREDICT,
    REFILL_DATA,
    REFILL_POISON,
    REFILL_EITHER
  } refill_expect_t;

  function automatic string spill_expect_name(input spill_expect_t outcome);
    /* verilator no_inline_task */
    case (outcome)
      SPILL_OK: return "OK";
      SPILL_WRAP: return "WRAP";
      SPILL_FRAME: return "FRAME";
      SPILL_REFUSED: return "AXI (refused)";
      SPILL_WRITE_ERROR: return "AXI (write error)";
      SPILL_OK_OR_REFUSED: return "OK or AXI";
      SPILL_COMMIT_ERROR: return "AXI (counter commit failed)";
      default: return "?";
    endcase
  endfunction

  // GHASH over A, the 128 ciphertext blocks and L, then the tag mask
  function automatic logic [127:0] segment_tag(input logic [1407:0] round_keys, input logic [127:0] hash_key,
                                               input logic [31:0] epoch, input logic [2:0] channel,
                                               input logic [24:0] seg, input logic [31:0] version,
                                               input logic [127:0] cipher [128], output logic [127:0] ghash);
    /* verilator no_inline_task */
    logic [127:0] sum;
    sum = gf_mult(iv_block(epoch, channel, seg, version, 32'h0), hash_key);
    for (int i = 0; i < 128; i++) sum = gf_mult(sum ^ cipher[i], hash_key);
    sum = gf_mult(sum ^ length_block(), hash_key);
    ghash = sum;
    return sum ^ aes_encrypt(round_keys, iv_block(epoch, channel, seg, version, 32'h1));
  endfunction

  // Segment with a chosen counter-cache set and tag
  function automatic logic [24:0] seg_of(input int unsigned tag, input int unsigned set, input int unsigned word);
    /* verilator no_inline_task */
    return {tag[14:0], set[7:0], word[1:0]};
  endfunction

endpackage
