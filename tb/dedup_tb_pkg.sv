// Testbench types, page contents and the residue of a page
package dedup_tb_pkg;

  localparam int BEATS = 64;
  localparam int BEAT_BITS = 512;
  // 4 or 8, the engine's bank count
`ifdef DDE_NUM_BANKS
  localparam int NUM_BANKS = `DDE_NUM_BANKS;
`else
  localparam int NUM_BANKS = 8;
`endif
  localparam int BUCKETS = 256;
  localparam int WAYS = 2;
  localparam int SLOTS_PER_BANK = 2;
  localparam int MERGE_SLOTS = NUM_BANKS * SLOTS_PER_BANK;
  localparam int STAGING_SLOTS = 6;
  localparam int SHARE_LIMIT = 1023;
  localparam logic [63:0] POLY = 64'h42F0_E1EB_A9EA_3693;

  // Register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_PAGES_IN = 12'h010;
  localparam logic [11:0] REG_PAGES_MERGED = 12'h014;
  localparam logic [11:0] REG_PAGES_INSERTED = 12'h018;
  localparam logic [11:0] REG_VERIFY_MISMATCH = 12'h01C;
  localparam logic [11:0] REG_MERGES_ABORTED = 12'h020;
  localparam logic [11:0] REG_HITS_UNMERGED = 12'h024;
  localparam logic [11:0] REG_BREAKS_APPLIED = 12'h028;
  localparam logic [11:0] REG_BREAKS_DROPPED = 12'h02C;
  localparam logic [11:0] REG_FRAMING_ERRORS = 12'h030;
  localparam logic [31:0] ID_VALUE = 32'h0DDE_0100;

  // Check vectors from the reference model
  localparam logic [63:0] VECTOR_SEED = 64'h0123_4567_89AB_CDEF;
  localparam logic [63:0] RANDOM_FIRST_WORD = 64'h3F28_00D6_569E_01B4;
  localparam logic [63:0] RANDOM_LAST_WORD = 64'h2EA1_C10A_F4F3_0C5C;
  localparam logic [63:0] RESIDUE_BEAT0_BIT511 = 64'h6F50_11E9_BD07_66C1;
  localparam logic [63:0] RESIDUE_BEAT63_BIT0 = 64'h0000_0000_0000_0001;
  localparam logic [63:0] RESIDUE_BEAT0_BIT0 = 64'hC10D_9348_15E1_8D81;
  localparam logic [63:0] RESIDUE_BEAT17_BIT300 = 64'h180E_A748_3368_5A06;
  localparam logic [63:0] RESIDUE_ZERO = 64'h0000_0000_0000_0000;
  localparam logic [63:0] RESIDUE_ONES = 64'h4A60_1EB1_29FA_4481;
  localparam logic [63:0] RESIDUE_RANDOM = 64'h1807_67FF_BF36_F2F0;
  localparam logic [2:0] BANK8_BEAT0_BIT511 = 3'h1;
  localparam logic [1:0] BANK4_BEAT0_BIT511 = 2'h1;
  localparam logic [7:0] BUCKET_BEAT0_BIT511 = 8'hD8;
  localparam logic [23:0] TAG_BEAT0_BIT511 = 24'h37_A0EC;
  localparam logic [2:0] BANK8_BEAT0_BIT0 = 3'h1;
  localparam logic [7:0] BUCKET_BEAT0_BIT0 = 8'hB0;
  localparam logic [23:0] TAG_BEAT0_BIT0 = 24'h02_BC31;
  localparam logic [2:0] BANK8_BEAT17_BIT300 = 3'h6;
  localparam logic [1:0] BANK4_BEAT17_BIT300 = 2'h2;
  localparam logic [7:0] BUCKET_BEAT17_BIT300 = 8'h40;
  localparam logic [23:0] TAG_BEAT17_BIT300 = 24'h06_6D0B;
  localparam logic [2:0] BANK8_ONES = 3'h1;
  localparam logic [7:0] BUCKET_ONES = 8'h90;
  localparam logic [23:0] TAG_ONES = 24'h25_3F48;
  localparam logic [2:0] BANK8_RANDOM = 3'h0;
  localparam logic [7:0] BUCKET_RANDOM = 8'h5E;
  localparam logic [23:0] TAG_RANDOM = 24'hF7_E6DE;

  typedef logic [BEAT_BITS-1:0] beat_t;

  // A page content is named by a kind and a seed. The tweak is XORed into bits 63:0 of beat 63,
  // the coefficients of x^0 to x^63, so it adds itself to the residue.
  typedef enum logic [2:0] {
    CONTENT_ZERO,
    CONTENT_ONES,
    CONTENT_SINGLE,
    CONTENT_XORSHIFT,
    CONTENT_HASH
  } content_kind_e;

  typedef struct packed {
    content_kind_e kind;
    logic [63:0]   seed;
    logic [63:0]   tweak;
  } content_t;

  // Outcome of one page, as the completion port shows it
  typedef enum int {
    OUTCOME_NONE,
    OUTCOME_PRESENT,
    OUTCOME_NO_MERGE,
    OUTCOME_SATURATED,
    OUTCOME_BUSY,
    OUTCOME_INSERTED,
    OUTCOME_UNINSERTED,
    OUTCOME_MERGE
  } outcome_e;

  function automatic logic [63:0] mix64(input logic [63:0] value);
    /* verilator no_inline_task */
    logic [63:0] z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [63:0] xorshift64(input logic [63:0] state);
    /* verilator no_inline_task */
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  // Beat of the model's xorshift page
  function automatic beat_t xorshift_beat(input logic [63:0] seed, input int beat);
    /* verilator no_inline_task */
    logic [63:0] state;
    beat_t result;
    state = seed;
    for (int step = 0; step < beat * 8; step++) begin
      state = xorshift64(state);
    end
    for (int word = 0; word < 8; word++) begin
      state = xorshift64(state);
      result[64*word +: 64] = state;
    end
    return result;
  endfunction

  function automatic beat_t content_beat(input content_t content, input int beat);
    /* verilator no_inline_task */
    beat_t result;
    case (content.kind)
      CONTENT_ZERO: result = '0;
      CONTENT_ONES: result = '1;
      CONTENT_SINGLE: begin
        result = '0;
        if (content.seed[23:16] == 8'(beat)) begin
          result[content.seed[8:0]] = 1'b1;
        end
      end
      CONTENT_XORSHIFT: result = xorshift_beat(content.seed, beat);
      default: begin
        for (int word = 0; word < 8; word++) begin
          result[64*word +: 64] = mix64(content.seed ^ mix64(64'(beat * 8 + word)));
        end
      end
    endcase
    if (beat == BEATS - 1) begin
      result[63:0] ^= content.tweak;
    end
    return result;
  endfunction

  // One beat of the long division: R' = (R * x^512 + B(x)) mod P
  function automatic logic [63:0] residue_step(input logic [63:0] remainder, input beat_t beat);
    /* verilator no_inline_task */
    logic carry;
    for (int bit_index = BEAT_BITS - 1; bit_index >= 0; bit_index--) begin
      carry = remainder[63];
      remainder = {remainder[62:0], beat[bit_index]};
      if (carry) begin
        remainder ^= POLY;
      end
    end
    return remainder;
  endfunction

  function automatic logic [63:0] content_residue(input content_t content);
    /* verilator no_inline_task */
    logic [63:0] remainder;
    remainder = '0;
    for (int beat = 0; beat < BEATS; beat++) begin
      remainder = residue_step(remainder, content_beat(content, beat));
    end
    return remainder;
  endfunction

  function automatic int residue_bank(input logic [63:0] residue);
    return int'(residue[2:0]) % NUM_BANKS;
  endfunction

  function automatic int residue_bucket(input logic [63:0] residue);
    return int'(residue[10:3]);
  endfunction

  function automatic logic [23:0] residue_tag(input logic [63:0] residue);
    return residue[34:11];
  endfunction

  function automatic logic [63:0] residue_of_fields(input int bank, input int bucket, input logic [23:0] tag);
    return {29'd0, tag, 8'(bucket), 3'(bank)};
  endfunction

  function automatic logic [11:0] make_handle(input int bank, input int bucket, input int way);
    return {3'(bank), 8'(bucket), 1'(way)};
  endfunction

  function automatic content_t zero_content();
    content_t content;
    content.kind = CONTENT_ZERO;
    content.seed = '0;
    content.tweak = '0;
    return content;
  endfunction

  function automatic content_t single_content(input int beat, input int bit_index);
    content_t content;
    content.kind = CONTENT_SINGLE;
    content.seed = {40'd0, 8'(beat), 7'd0, 9'(bit_index)};
    content.tweak = '0;
    return content;
  endfunction

  function automatic content_t xorshift_content(input logic [63:0] seed);
    content_t content;
    content.kind = CONTENT_XORSHIFT;
    content.seed = seed;
    content.tweak = '0;
    return content;
  endfunction

  function automatic content_t ones_content();
    content_t content;
    content.kind = CONTENT_ONES;
    content.seed = '0;
    content.tweak = '0;
    return content;
  endfunction

  function automatic content_t hash_content(input logic [63:0] seed);
    content_t content;
    content.kind = CONTENT_HASH;
    content.seed = seed;
    content.tweak = '0;
    return content;
  endfunction

  function automatic string outcome_name(input outcome_e outcome);
    case (outcome)
      OUTCOME_PRESENT: return "present";
      OUTCOME_NO_MERGE: return "no_merge";
      OUTCOME_SATURATED: return "saturated";
      OUTCOME_BUSY: return "busy";
      OUTCOME_INSERTED: return "inserted";
      OUTCOME_UNINSERTED: return "uninserted";
      OUTCOME_MERGE: return "merge";
      default: return "none";
    endcase
  endfunction

endpackage
