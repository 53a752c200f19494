// Thionville-FCJ bench definitions

package fcj_tb_pkg;

  import fcj_pkg::*;

  // error count of the run
  int unsigned errors = 0;
  int unsigned errors_shown = 25;

  // report a mismatch, printing only the first few in full
  function automatic void fail(string message);
    errors++;
    if (errors <= errors_shown)
      $display("%0t ps ERROR %s", $time, message);
    else if (errors == errors_shown + 1)
      $display("further errors are counted, not printed");
  endfunction

  // report a step of the run
  function automatic void note(string message);
    $display("%0t ps %s", $time, message);
  endfunction

  // xorshift64* generator, seeded by the run so that a netlist run repeats the RTL run
  class tb_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'h1;
    endfunction

    function bit [31:0] next();
      bit [63:0] product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    function int unsigned below(int unsigned limit);
      if (limit == 0)
        return 0;
      return next() % limit;
    endfunction

    function int unsigned range(int unsigned low, int unsigned high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction
  endclass

  // CRC-32 of IEEE 802.3, reflected, over the bytes of a word from bits 31:24 down
  function automatic bit [31:0] crc_update(bit [31:0] state, bit [31:0] word);
    bit [31:0] remainder;
    remainder = state;
    for (int byte_index = 3; byte_index >= 0; byte_index--) begin
      remainder[7:0] = remainder[7:0] ^ word[8*byte_index +: 8];
      for (int step = 0; step < 8; step++)
        remainder = remainder[0] ? ((remainder >> 1) ^ 32'hEDB8_8320) : (remainder >> 1);
    end
    return remainder;
  endfunction

  // CRC word as carried in the frame: complemented, least significant byte in bits 31:24
  function automatic bit [31:0] crc_word(bit [31:0] state);
    bit [31:0] inverted;
    inverted = ~state;
    return {inverted[7:0], inverted[15:8], inverted[23:16], inverted[31:24]};
  endfunction

  // ordered set classes
  function automatic bit is_ordered_set(bit [31:0] word, bit [3:0] flags);
    return flags == CTRL_OS && word[31:24] == K28_5;
  endfunction

  function automatic bit is_fill(bit [31:0] word);
    return word == OS_IDLE || word == OS_ARBFF;
  endfunction

  function automatic bit is_sof(bit [31:0] word);
    return word[31:24] == K28_5 && word[23:16] == 8'hB5 && word[15:8] == word[7:0] &&
           (word[7:0] == 8'h55 || word[7:0] == 8'h35 || word[7:0] == 8'h56 || word[7:0] == 8'h36 || word[7:0] == 8'h58);
  endfunction

  function automatic bit is_eof(bit [31:0] word);
    return word[31:24] == K28_5 && (word[23:16] == 8'h95 || word[23:16] == 8'hB5) && word[15:8] == word[7:0] &&
           (word[7:0] == 8'h75 || word[7:0] == 8'hD5 || word[7:0] == 8'hF5);
  endfunction

  function automatic bit is_eofa(bit [31:0] word);
    return is_eof(word) && word[7:0] == 8'hF5;
  endfunction

  // set index of an exchange key in the exchange table: CRC-32 state after the 40 key bits, bit 39 first
  function automatic bit [8:0] set_index(bit [39:0] key);
    bit [31:0] state;
    state = 32'hFFFF_FFFF;
    for (int i = 39; i >= 0; i--)
      state = (state[0] ^ key[i]) ? ((state >> 1) ^ 32'hEDB8_8320) : (state >> 1);
    return state[8:0];
  endfunction

  function automatic bit is_primitive_sequence(bit [31:0] word);
    return word == OS_NOS || word == OS_OLS || word == OS_LR || word == OS_LRR;
  endfunction

  function automatic string word_name(bit [31:0] word);
    case (word)
      OS_IDLE:  return "IDLE";
      OS_ARBFF: return "ARB(ff)";
      OS_RRDY:  return "R_RDY";
      OS_NOS:   return "NOS";
      OS_OLS:   return "OLS";
      OS_LR:    return "LR";
      OS_LRR:   return "LRR";
      default:  return $sformatf("%08h", word);
    endcase
  endfunction

  // one frame as the bench builds or sees it
  class tb_frame;
    int unsigned tag;
    bit [31:0]   sof;
    bit [31:0]   header[6];
    bit [31:0]   payload[$];
    bit [31:0]   crc;
    bit [31:0]   eof;
    bit          crc_bad;
    bit          truncated;
    bit          no_eof;        // sent without its EOF, so the frame stays open until the next SOF
    bit          bare;          // an SOF and its EOF with no word between them
    int          gap_after;     // fill words after the frame, or -1 for the link partner's own choice
    bit [31:0]   ordered_word;  // a payload word of this value is sent as an ordered set (flags 1000)
    int unsigned stalls[$];     // word positions, SOF at 0 and ascending, each with one cycle of valid low before it
    int unsigned body_words;
    realtime     in_time;
    realtime     out_time;

    function new();
      tag = 0;
      sof = OS_SOFI3;
      eof = OS_EOFT;
      crc_bad = 0;
      truncated = 0;
      no_eof = 0;
      bare = 0;
      gap_after = -1;
      ordered_word = 32'h0;
      body_words = 0;
      in_time = 0;
      out_time = 0;
      foreach (header[i])
        header[i] = '0;
    endfunction

    function bit [31:0] good_crc();
      bit [31:0] state;
      state = 32'hFFFF_FFFF;
      foreach (header[i])
        state = crc_update(state, header[i]);
      foreach (payload[i])
        state = crc_update(state, payload[i]);
      return crc_word(state);
    endfunction

    // set the CRC word, flipping one bit when the frame is to carry a bad one
    function void seal();
      crc = good_crc() ^ (crc_bad ? 32'h0000_0100 : 32'h0);
    endfunction

    function bit crc_ok();
      return crc == good_crc();
    endfunction

    function tb_frame copy();
      tb_frame other;
      other = new();
      other.tag = tag;
      other.sof = sof;
      other.header = header;
      other.payload = payload;
      other.crc = crc;
      other.eof = eof;
      other.crc_bad = crc_bad;
      other.truncated = truncated;
      other.no_eof = no_eof;
      other.bare = bare;
      other.gap_after = gap_after;
      other.ordered_word = ordered_word;
      other.stalls = stalls;
      other.body_words = body_words;
      other.in_time = in_time;
      other.out_time = out_time;
      return other;
    endfunction

    // a stall before the word after the header delays the header, and so the frame's decision
    function bit header_stalled();
      foreach (stalls[i])
        if (stalls[i] <= 7)
          return 1;
      return 0;
    endfunction

    function int unsigned size();
      if (bare)
        return 2;
      return truncated ? 8 : 9 + payload.size();
    endfunction

    function void words(ref bit [31:0] list[$]);
      list.delete();
      list.push_back(sof);
      if (!bare) begin
        foreach (header[i])
          list.push_back(header[i]);
        foreach (payload[i])
          list.push_back(payload[i]);
        if (!truncated)
          list.push_back(crc);
      end
      if (!no_eof)
        list.push_back(eof);
    endfunction

    // rebuild from the words seen between SOF and EOF
    function void from_words(bit [31:0] list[$]);
      int unsigned count;
      count = list.size();
      payload.delete();
      truncated = count < 9;
      body_words = count >= 2 ? count - 2 : 0;
      sof = list[0];
      eof = list[count - 1];
      for (int i = 0; i < 6; i++)
        header[i] = (i + 1 < count - 1) ? list[i + 1] : 32'h0;
      for (int i = 7; i + 2 < count; i++)
        payload.push_back(list[i]);
      crc = count >= 9 ? list[count - 2] : 32'h0;
    endfunction

    // header fields
    function bit [23:0] d_id();      return header[0][23:0];  endfunction
    function bit [23:0] s_id();      return header[1][23:0];  endfunction
    function bit [7:0]  r_ctl();     return header[0][31:24]; endfunction
    function bit [23:0] f_ctl();     return header[2][23:0];  endfunction
    function bit [15:0] ox_id();     return header[4][31:16]; endfunction
    function bit [7:0]  type_code(); return header[2][31:24]; endfunction
    function bit [7:0]  seq_id();    return header[3][31:24]; endfunction
    function bit [15:0] seq_cnt();   return header[3][15:0];  endfunction
    function bit        first_sequence(); return header[2][FCTL_FIRST_SEQUENCE]; endfunction
    function bit        last_sequence();  return header[2][FCTL_LAST_SEQUENCE];  endfunction
    function bit        end_sequence();   return header[2][FCTL_END_SEQUENCE];   endfunction
    function bit [15:0] rx_id();     return header[4][15:0];  endfunction
    function bit        responder(); return header[2][FCTL_EXCHANGE_CONTEXT]; endfunction

    function bit [23:0] originator();
      return responder() ? d_id() : s_id();
    endfunction

    function bit [39:0] key();
      return {originator(), ox_id()};
    endfunction

    function string show();
      return $sformatf("tag %0d %s %08h %08h %08h %08h %08h %08h +%0d crc %08h %s", tag, word_name(sof),
                       header[0], header[1], header[2], header[3], header[4], header[5], payload.size(), crc, word_name(eof));
    endfunction

    // compare with a frame seen at a port, returning the first difference
    function string differs(tb_frame seen);
      if (seen.truncated != truncated)
        return "length class";
      if (seen.sof != sof)
        return $sformatf("SOF %08h, expected %08h", seen.sof, sof);
      foreach (header[i])
        if (seen.header[i] != header[i])
          return $sformatf("header word %0d %08h, expected %08h", i, seen.header[i], header[i]);
      if (seen.payload.size() != payload.size())
        return $sformatf("payload %0d words, expected %0d", seen.payload.size(), payload.size());
      foreach (payload[i])
        if (seen.payload[i] != payload[i])
          return $sformatf("payload word %0d %08h, expected %08h", i, seen.payload[i], payload[i]);
      if (seen.crc != crc)
        return $sformatf("CRC %08h, expected %08h", seen.crc, crc);
      if (seen.eof != eof)
        return $sformatf("EOF %08h, expected %08h", seen.eof, eof);
      return "";
    endfunction
  endclass

  // one item of a port's stream once fill words are removed
  typedef enum int {ITEM_FRAME, ITEM_RRDY, ITEM_SEQUENCE, ITEM_OTHER} item_kind_t;

  class tb_item;
    item_kind_t kind;
    bit [31:0]  word;
    tb_frame    frame;
    realtime    time_ns;

    // expectation flags set by the reference model
    bit         floating;      // injected or released: found anywhere ahead in the queue
    bit         may_lose;      // in flight across a reset: may be missing
    bit         may_cut;       // in flight across a reset: may end early with EOFa
    bit         exempt;        // not held to the latency bound
    bit         untimed;       // passes without lookup
    bit         loose;         // injected: only the fixed fields are compared
    bit         crc_any_bad;   // any bad CRC will do
    bit         may_corrupt;   // hit by an uncorrectable buffer error
    bit         may_damage;    // met an overflow: any frame in its place will do
    bit         either_edit;   // near a table clear: edited or as received
    bit         either_slot;   // meets a slot being rewritten: as the old or the new slot leaves it, whole
    tb_frame    original;      // the frame as it entered the block
    tb_frame    alternate;     // near a table clear: edited whatever the condition found; or the other slot's edit

    function new(item_kind_t kind_in, bit [31:0] word_in, tb_frame frame_in, realtime time_in);
      kind = kind_in;
      word = word_in;
      frame = frame_in;
      time_ns = time_in;
      floating = 0;
      may_lose = 0;
      may_cut = 0;
      exempt = 0;
      untimed = 0;
      loose = 0;
      crc_any_bad = 0;
      may_corrupt = 0;
      may_damage = 0;
      either_edit = 0;
      either_slot = 0;
      original = null;
      alternate = null;
    endfunction

    function string show();
      case (kind)
        ITEM_FRAME:    return $sformatf("frame %s", frame.show());
        ITEM_RRDY:     return "R_RDY";
        ITEM_SEQUENCE: return $sformatf("sequence %s", word_name(word));
        default:       return $sformatf("ordered set %08h", word);
      endcase
    endfunction
  endclass

endpackage
