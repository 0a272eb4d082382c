// ----------------------------------------------------------------------------
// rxdf_model.sv : reference model of frames, compaction and columns
// ----------------------------------------------------------------------------

package rxdf_model;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int WORD_BITS          = 512;
  localparam int INFO_BITS_PER_OTUC = 122368;
  localparam int WORDS_PER_OTUC     = 239;
  localparam int NUM_REMOVAL_STAGES = 2;
  localparam int BUFFER_WORDS       = 128;
  localparam int HEADROOM           = NUM_REMOVAL_STAGES + 8;

  typedef logic [WORD_BITS-1:0] word_t;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam logic [11:0] REG_ID               = 12'h000;
  localparam logic [11:0] REG_CTRL             = 12'h004;
  localparam logic [11:0] REG_STATUS           = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS       = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE       = 12'h010;
  localparam logic [11:0] REG_CLEAR            = 12'h014;
  localparam logic [11:0] REG_FRAMES_IN        = 12'h020;
  localparam logic [11:0] REG_FRAMES_PADDED    = 12'h024;
  localparam logic [11:0] REG_FRAMES_TRUNCATED = 12'h028;
  localparam logic [11:0] REG_DESC_ERRORS      = 12'h02C;
  localparam logic [11:0] REG_WORDS_DISCARDED  = 12'h030;
  localparam logic [11:0] REG_FRAMES_DROPPED   = 12'h034;
  localparam logic [11:0] REG_LAST_DESC0       = 12'h038;
  localparam logic [11:0] REG_LAST_DESC1       = 12'h03C;
  localparam logic [11:0] REG_FRAMES_OUT       = 12'h040;
  localparam logic [11:0] REG_FRAMES_ZEROED    = 12'h044;
  localparam logic [11:0] REG_REQ_IGNORED      = 12'h048;

  localparam logic [31:0] ID_VALUE   = 32'h5258_4446;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0003;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // IRQ_STATUS bits
  localparam int IRQ_DESC_ERROR      = 0;
  localparam int IRQ_FRAME_PADDED    = 1;
  localparam int IRQ_FRAME_TRUNCATED = 2;
  localparam int IRQ_WORDS_DISCARDED = 3;
  localparam int IRQ_FRAME_DROPPED   = 4;
  localparam int IRQ_REQ_IGNORED     = 5;
  localparam int IRQ_FRAME_ZEROED    = 6;
  localparam logic [6:0] IRQ_DSP_MASK = 7'h1F;
  localparam logic [6:0] IRQ_OTN_MASK = 7'h60;

  function automatic bit reg_in_map(logic [11:0] address);
    logic [11:0] word_address = {address[11:2], 2'b00};
    return (word_address <= REG_CLEAR) || (word_address >= REG_FRAMES_IN && word_address <= REG_REQ_IGNORED);
  endfunction

  // --------------------------------------------------------------------------
  // Hashing and random numbers
  // --------------------------------------------------------------------------
  function automatic logic [31:0] mix32(logic [31:0] key, logic [31:0] index);
    logic [31:0] x;
    x = key ^ (index * 32'h9E37_79B9);
    x = x ^ (x >> 16);
    x = x * 32'h85EB_CA6B;
    x = x ^ (x >> 13);
    x = x * 32'hC2B2_AE35;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic word_t hash_word(logic [31:0] key, logic [31:0] index);
    word_t w;
    for (int j = 0; j < WORD_BITS / 32; j++) begin
      w[32*j +: 32] = mix32(key, index * 16 + j);
    end
    return w;
  endfunction

  class rxdf_random;
    logic [63:0] state;

    function new(logic [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 64'h1;
      void'(next());
    endfunction

    function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    // uniform in lo .. hi, both included
    function int range(int lo, int hi);
      return lo + int'(next() % (hi - lo + 1));
    endfunction

    function bit chance(int percent);
      return (next() % 100) < percent;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Stream items: one frame, or words where no frame is expected
  // --------------------------------------------------------------------------
  typedef enum {ITEM_FRAME, ITEM_JUNK} item_kind_t;

  class rxdf_frame;
    item_kind_t  kind;
    int unsigned info_len;
    int unsigned short_len;
    int unsigned pad_len;
    int unsigned otucn;
    logic [31:0] seed;
    logic [12:0] desc_spare;

    // Injected faults (body word indices count from 0)
    int tlast_word;        // word with tlast; -1 puts it on the descriptor beat, -2 sends none
    int sent_words;        // body words sent before the next item
    int extra_words;       // words after the last information word (late tlast)
    int junk_words;        // ITEM_JUNK length, or body words after an out-of-range descriptor

    // Derived
    bit          in_range;
    int unsigned block_len;
    longint      info_total;
    longint      body_positions;
    int          body_words;
    int          column_words;
    longint      info_kept;     // information bits written; the rest of the frame is zero
    bit          padded;
    bit          truncated;

    // Scoreboard state
    int          number;
    realtime     accept_time;
    realtime     word_ready_time[];
    bit          may_drop;      // a flush may discard it
    bit          must_drop;     // a flush discards it
    bit          may_zero;      // a dsp flush may complete it with zeros
    bit          gap_exempt;    // no gap-free check on its delivery

    // Body generator
    longint      gen_offset;    // offset in the current block
    longint      gen_info;      // information bits emitted
    int          gen_word;
    int          cache_index[2];
    word_t       cache_word[2];
    int          group_index;
    word_t       group_word[4];

    function new(item_kind_t kind = ITEM_FRAME);
      this.kind = kind;
      tlast_word = 0;
      sent_words = 0;
      extra_words = 0;
      junk_words = 0;
      desc_spare = 0;
      seed = 0;
      number = -1;
      accept_time = 0;
      may_drop = 0;
      must_drop = 0;
      may_zero = 0;
      gap_exempt = 0;
      padded = 0;
      truncated = 0;
      cache_index = '{-1, -1};
      group_index = -1;
    endfunction

    // Well-formed frame of the given descriptor
    function void setup(int unsigned info_len, int unsigned short_len, int unsigned pad_len,
                        int unsigned otucn, logic [31:0] seed);
      longint last_info;
      longint last_position;
      this.info_len = info_len;
      this.short_len = short_len;
      this.pad_len = pad_len;
      this.otucn = otucn;
      this.seed = seed;
      desc_spare = seed[12:0];
      in_range = (info_len >= 32) && (otucn >= 2) && (otucn <= 4);
      if (!in_range) begin
        body_words = junk_words;
        sent_words = junk_words;
        tlast_word = junk_words - 1;
        return;
      end
      block_len = short_len + info_len + pad_len;
      info_total = longint'(otucn) * INFO_BITS_PER_OTUC;
      last_info = info_total - 1;
      last_position = (last_info / info_len) * block_len + short_len + (last_info % info_len);
      body_positions = last_position + 1;
      body_words = int'((body_positions + WORD_BITS - 1) / WORD_BITS);
      column_words = WORDS_PER_OTUC * otucn;
      sent_words = body_words;
      tlast_word = body_words - 1;
      info_kept = info_total;
      word_ready_time = new[column_words];
      foreach (word_ready_time[k]) word_ready_time[k] = 0;
    endfunction

    // Information bits in the positions below a position
    function longint info_before(longint position);
      longint blocks = position / block_len;
      longint rest = position % block_len;
      longint count = blocks * info_len;
      if (rest > short_len) count += (rest - short_len < info_len) ? rest - short_len : info_len;
      return (count < info_total) ? count : info_total;
    endfunction

    // Faults on a well-formed frame
    function void set_early_tlast(int word);
      tlast_word = word;
      sent_words = word + 1;
      padded = 1;
      info_kept = (word < 0) ? 0 : info_before(longint'(word + 1) * WORD_BITS);
    endfunction

    function void set_late_tlast(int extra, bit with_tlast);
      extra_words = extra;
      sent_words = body_words + extra;
      tlast_word = with_tlast ? sent_words - 1 : -2;
      truncated = 1;
    endfunction

    function void set_cut(int words);
      sent_words = words;
      tlast_word = -2;
      padded = 1;
      info_kept = info_before(longint'(words) * WORD_BITS);
    endfunction

    function word_t descriptor_word();
      word_t w = hash_word(seed ^ 32'h3C6E_F372, 32'hFFFF_FFFF);
      w[15:0] = info_len[15:0];
      w[31:16] = short_len[15:0];
      w[47:32] = pad_len[15:0];
      w[50:48] = otucn[2:0];
      return w;
    endfunction

    // Information word k as sent, before padding
    function word_t info_word(int k);
      if (cache_index[0] == k) return cache_word[0];
      if (cache_index[1] == k) return cache_word[1];
      cache_index[0] = cache_index[1];
      cache_word[0] = cache_word[1];
      cache_index[1] = k;
      cache_word[1] = hash_word(seed, k);
      return cache_word[1];
    endfunction

    // Buffered word k as the frame is written
    function word_t buffered_word(int k);
      longint first = longint'(k) * WORD_BITS;
      word_t w;
      if (first + WORD_BITS <= info_kept) return info_word(k);
      if (first >= info_kept) return '0;
      w = info_word(k);
      return w & ((word_t'(1) << (info_kept - first)) - 1);
    endfunction

    // Column word c, byte interleaved over each group of n words
    function word_t column_word(int c);
      int group = c / int'(otucn);
      int m = c % int'(otucn);
      word_t w;
      if (group != group_index) begin
        for (int i = 0; i < int'(otucn); i++) group_word[i] = buffered_word(group * int'(otucn) + i);
        group_index = group;
      end
      for (int j = 0; j < 64; j++) begin
        int source = 64 * m + j;
        w[8*j +: 8] = group_word[source % int'(otucn)][8 * (source / int'(otucn)) +: 8];
      end
      return w;
    endfunction

    // Body words in order, with the fill runs of each
    function void body_start();
      gen_offset = 0;
      gen_info = 0;
      gen_word = 0;
    endfunction

    function word_t junk_word(int w);
      return hash_word(seed ^ 32'h5BD1_E995, w);
    endfunction

    function word_t next_body_word(output int runs, output int info_words_done);
      word_t w = junk_word(gen_word);
      word_t mask = '0;
      word_t bits = '0;
      int position = 0;
      bit pending_fill = 0;
      runs = 0;
      while (position < WORD_BITS && gen_info < info_total) begin
        longint length;
        if (gen_offset < short_len) begin
          length = short_len - gen_offset;
          if (length > WORD_BITS - position) length = WORD_BITS - position;
          pending_fill = 1;
        end else if (gen_offset < short_len + info_len) begin
          logic [2*WORD_BITS-1:0] pair;
          word_t chunk;
          word_t ones;
          int k = int'(gen_info / WORD_BITS);
          length = short_len + info_len - gen_offset;
          if (length > WORD_BITS - position) length = WORD_BITS - position;
          if (length > info_total - gen_info) length = info_total - gen_info;
          if (pending_fill) runs++;
          pending_fill = 0;
          pair = {info_word(k + 1), info_word(k)};
          chunk = word_t'(pair >> (gen_info % WORD_BITS));
          ones = (length == WORD_BITS) ? '1 : ((word_t'(1) << length) - 1);
          bits |= (chunk & ones) << position;
          mask |= ones << position;
          gen_info += length;
        end else begin
          length = block_len - gen_offset;
          if (length > WORD_BITS - position) length = WORD_BITS - position;
          pending_fill = 1;
        end
        gen_offset += length;
        if (gen_offset == block_len) gen_offset = 0;
        position += int'(length);
      end
      gen_word++;
      info_words_done = int'(gen_info / WORD_BITS);
      return (w & ~mask) | bits;
    endfunction

    function int passes(int runs);
      int p = (runs + NUM_REMOVAL_STAGES - 1) / NUM_REMOVAL_STAGES;
      return (p < 1) ? 1 : p;
    endfunction

    function string describe();
      return $sformatf("frame %0d (I=%0d S=%0d P=%0d n=%0d)", number, info_len, short_len, pad_len, otucn);
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Counters and interrupt bits
  // --------------------------------------------------------------------------
  class rxdf_counters;
    longint frames_in;
    longint frames_padded;
    longint frames_truncated;
    longint desc_errors;
    longint words_discarded;
    longint frames_dropped_min;
    longint frames_dropped_max;
    longint frames_out;
    longint frames_zeroed;
    longint req_ignored;
    logic [31:0] last_desc0;
    logic [31:0] last_desc1;
    logic [6:0] irq_status;
    logic [6:0] irq_unknown;    // bits whose state the specification leaves open here
    bit words_discarded_unknown;

    function new();
      clear_dsp();
      clear_otn();
      irq_status = 0;
      irq_unknown = 0;
    endfunction

    function void clear_dsp();
      frames_in = 0;
      frames_padded = 0;
      frames_truncated = 0;
      desc_errors = 0;
      words_discarded = 0;
      frames_dropped_min = 0;
      frames_dropped_max = 0;
      words_discarded_unknown = 0;
    endfunction

    function void clear_otn();
      frames_out = 0;
      frames_zeroed = 0;
      req_ignored = 0;
    endfunction

    function void reset_dsp();
      clear_dsp();
      last_desc0 = 0;
      last_desc1 = 0;
      irq_status &= ~IRQ_DSP_MASK;
      irq_unknown &= ~IRQ_DSP_MASK;
    endfunction

    function void set_irq(int bit_index);
      irq_status[bit_index] = 1'b1;
    endfunction
  endclass

endpackage
