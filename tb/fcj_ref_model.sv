// Thionville-FCJ reference model

package fcj_ref_model_pkg;

  import fcj_pkg::*;
  import fcj_tb_pkg::*;
  import fcj_scoreboard_pkg::*;

  localparam int MODEL_RULES = 4;

  // configuration opcodes and response status
  localparam bit [7:0] OP_REG_WRITE          = 8'h01;
  localparam bit [7:0] OP_REG_READ           = 8'h02;
  localparam bit [7:0] OP_RULE_WRITE         = 8'h03;
  localparam bit [7:0] OP_TABLE_READ         = 8'h04;
  localparam bit [7:0] OP_TABLE_WRITE        = 8'h05;
  localparam bit [7:0] OP_COUNTER_READ       = 8'h06;
  localparam bit [7:0] OP_COUNTER_READ_CLEAR = 8'h07;
  localparam bit [7:0] OP_TABLE_CLEAR        = 8'h08;
  localparam bit [7:0] OP_INJECT_ERROR       = 8'h09;

  localparam bit [7:0] STATUS_OK         = 8'h00;
  localparam bit [7:0] STATUS_LENGTH     = 8'h01;
  localparam bit [7:0] STATUS_OPCODE     = 8'h02;
  localparam bit [7:0] STATUS_ADDRESS    = 8'h03;
  localparam bit [7:0] STATUS_CORE_RESET = 8'h04;

  // registers
  localparam bit [15:0] REG_ID            = 16'h0000;
  localparam bit [15:0] REG_STATUS        = 16'h0001;
  localparam bit [15:0] REG_EVENT_LOST    = 16'h0002;
  localparam bit [15:0] REG_PACKET_ERRORS = 16'h0003;
  localparam bit [15:0] REG_LINK_CONTROL  = 16'h0010;
  localparam bit [15:0] REG_CREDIT        = 16'h0012;
  localparam bit [15:0] REG_HIT_COUNT     = 16'h0100;

  // event sources
  localparam int SOURCE_PARSER  = 0;
  localparam int SOURCE_JAM     = 2;
  localparam int SOURCE_EDITOR  = 4;
  localparam int SOURCE_CONTEXT = 6;
  localparam int SOURCE_RX      = 7;
  localparam int SOURCE_TX      = 9;
  localparam int SOURCE_LOST    = 15;

  // how the event checker treats a code that the model did not predict
  typedef enum int {POLICY_EXACT, POLICY_ALLOW, POLICY_FORBID} event_policy_t;

  // how a response's data beats are judged
  typedef enum int {DATA_EXACT, DATA_ANY, DATA_COUNTER, DATA_RANGE} data_check_t;

  class tb_response;
    bit [7:0]    opcode;
    bit [7:0]    tag;
    bit [7:0]    status;
    bit          status_may_reset;
    bit [15:0]   address;
    data_check_t check;
    bit [63:0]   data[$];
    bit [63:0]   low;
    bit [63:0]   high;
    int unsigned counter_index;
    bit          counter_clear;
    bit [63:0]   received[$];
    bit          done;
    bit [7:0]    received_status;
    realtime     sent_time;
    realtime     done_time;
  endclass

  // one exchange table entry as the model keeps it
  typedef struct {
    bit [1:0]  state;
    bit [1:0]  aborts;
    bit        own_abort;
    bit        abort_responder;
    bit        block_abort;
    bit        answer_accepted;
    bit        partial;
    bit [7:0]  seq_id;
    bit [15:0] seq_cnt;
    bit [15:0] rx_id;
  } model_entry_t;

  // one rule slot as a RULE_WRITE carries it
  typedef struct {
    rule_control_t control;
    bit [191:0]    value;
    bit [191:0]    mask;
    bit [63:0]     rewrite;
  } rule_slot_t;

  class tb_event;
    bit [7:0]    code;
    bit [15:0]   sources;
    bit [47:0]   data;
    bit [47:0]   data_mask;
    bit          optional;
    int unsigned tag;
  endclass

  class fcj_ref_model;
    tb_random rng;

    // configuration as written through the configuration port
    bit [191:0]    rule_value[2][MODEL_RULES];
    bit [191:0]    rule_mask[2][MODEL_RULES];
    rule_control_t rule_control[2][MODEL_RULES];
    bit [63:0]     rule_rewrite[2][MODEL_RULES];
    link_control_t link_control[2];
    int unsigned   hit_count[2][MODEL_RULES];

    // the slots as they were before the last fabric reset
    bit            saved_valid;
    bit [191:0]    saved_value[2][MODEL_RULES];
    bit [191:0]    saved_mask[2][MODEL_RULES];
    rule_control_t saved_control[2][MODEL_RULES];
    bit [63:0]     saved_rewrite[2][MODEL_RULES];
    int unsigned   packet_errors;

    // per-originator counts since the last clear
    longint unsigned frame_count[256];
    longint unsigned jam_count[256];
    realtime         frame_times[256][$];
    realtime         jam_times[256][$];
    bit              counts_exact;
    bit              hits_exact;

    // exchange table by key, and each set's keys from least to most recently used
    model_entry_t    entries[bit [39:0]];
    bit [39:0]       set_keys[bit [8:0]][$];
    bit              clearing;

    // The table is predicted exactly only while no frame met a clear, a reset, a configuration change or an
    // injection that the model cannot place; context events are then required, otherwise only allowed.
    bit              table_exact;
    bit              context_strict;

    // responses and events
    tb_response    responses[$];
    tb_event       events_expected[16][$];
    event_policy_t policy[256];
    int unsigned   events_seen[256];
    int unsigned   events_matched;
    int unsigned   events_extra;
    int unsigned   seen_from[16][256];

    // A parser collects repeats of one code into one event whose bits 47:40 count them, so each frame that
    // ends badly adds to the occurrences of its parser's EV_CRC_ERROR, one event or many.
    int unsigned   crc_error_occurrences[2];
    bit [47:0]     crc_error_data[2][$];
    bit [31:0]     last_timestamp[16];
    bit            timestamp_seen[16];
    bit            timestamp_restart[16];
    int unsigned   responses_seen;
    tb_response    last_response;

    // frames entering in these windows may pass unedited because of a table clear or a configuration change
    realtime       unedited_from[$];
    realtime       unedited_to[$];
    bit            abts_optional;
    int unsigned   lost_total;
    bit [10:0]     lost_sources;
    bit            config_window_open;
    int unsigned   config_window_index;

    int unsigned   current_tag;

    // A slot that the bench rewrites while frames stream through it. A frame of the direction that enters from
    // swap_from to swap_to may meet either of its two versions, as a whole: the model expects the frame as the
    // first leaves it, with the second's edit as the alternate.
    bit            swap_on[2];
    int            swap_slot[2];
    rule_slot_t    swap_versions[2][2];
    realtime       swap_from[2];
    realtime       swap_to[2];

    // the two output streams, index by direction
    tb_stream_check streams[2];

    // actions predicted for the streams
    int unsigned   rrdy_drops[2];
    int unsigned   abts_injected[2];
    int unsigned   frames_counted[2];

    function new(bit [63:0] seed);
      rng = new(seed);
      foreach (rule_value[d, s]) begin
        rule_value[d][s] = '0;
        rule_mask[d][s] = '0;
        rule_control[d][s] = '0;
        rule_rewrite[d][s] = '0;
        hit_count[d][s] = 0;
      end
      foreach (link_control[d]) begin
        link_control[d] = '0;
        swap_on[d] = 0;
        rrdy_drops[d] = 0;
        abts_injected[d] = 0;
        frames_counted[d] = 0;
      end
      foreach (frame_count[i]) begin
        frame_count[i] = 0;
        jam_count[i] = 0;
      end
      foreach (policy[i]) begin
        policy[i] = POLICY_FORBID;
        events_seen[i] = 0;
      end
      policy[EV_CRC_ERROR] = POLICY_EXACT;
      policy[EV_RULE_ACTION] = POLICY_EXACT;
      policy[EV_ECC_CORRECTED] = POLICY_EXACT;
      policy[EV_ECC_UNCORRECTED] = POLICY_EXACT;
      foreach (crc_error_occurrences[d])
        crc_error_occurrences[d] = 0;
      foreach (last_timestamp[i]) begin
        last_timestamp[i] = 0;
        timestamp_seen[i] = 0;
        timestamp_restart[i] = 0;
      end
      counts_exact = 1;
      hits_exact = 1;
      saved_valid = 0;
      table_exact = 1;
      context_strict = 0;
      abts_optional = 0;
      config_window_open = 0;
      packet_errors = 0;
      events_matched = 0;
      events_extra = 0;
      responses_seen = 0;
      clearing = 0;
      last_response = null;
    endfunction

    // an item that a link partner sent into the block
    function void enter(int direction, tb_item item, tb_stream_check check);
      tb_item out;
      if (item.kind == ITEM_FRAME) begin
        predict_frame(direction, item, check);
        return;
      end
      out = new(item.kind, item.word, null, item.time_ns);
      out.may_lose = item.may_lose;
      check.expect_item(out);
    endfunction

    // first enabled slot whose masked value equals the masked header
    function int match_rule(int direction, tb_frame frame);
      bit [191:0] header;
      for (int i = 0; i < 6; i++)
        header[32*i +: 32] = frame.header[i];
      for (int s = 0; s < MODEL_RULES; s++)
        if (rule_control[direction][s].enable && ((header ^ rule_value[direction][s]) & rule_mask[direction][s]) == '0)
          return s;
      return -1;
    endfunction

    function void expect_event(bit [7:0] code, int source, bit [47:0] data = '0, bit [47:0] data_mask = '0,
                               bit optional = 0);
      tb_event item;
      item = new();
      item.code = code;
      item.sources = 16'(1) << source;
      item.data = data;
      item.data_mask = data_mask;
      item.optional = optional;
      item.tag = current_tag;
      events_expected[source].push_back(item);
    endfunction

    // the frame's way through the block: lookup, rule, action, counters and events
    function void predict_frame(int direction, tb_item item, tb_stream_check check);
      tb_item out;
      tb_frame frame;
      tb_frame input_frame;
      int slot;
      bit looked_up;
      bit act;
      bit found;
      bit restart;
      bit [2:0] action;
      bit [7:0] index;
      input_frame = item.frame;
      current_tag = input_frame.tag;
      frame = input_frame.copy();
      out = new(ITEM_FRAME, 32'h0, frame, item.time_ns);
      out.may_lose = item.may_lose;
      out.may_cut = item.may_cut;
      out.exempt = item.exempt;
      out.original = input_frame;

      // frame sent without its EOF
      if (input_frame.no_eof) begin
        frame.no_eof = 0;
        out.may_cut = 1;
        out.exempt = 1;
      end
      if (check.in_window(input_frame.in_time))
        out.either_edit = 1;
      if (in_unedited_window(input_frame.in_time)) begin
        out.either_edit = 1;
        counts_exact = 0;
        hits_exact = 0;
      end
      if (out.either_edit || item.may_lose || item.may_cut)
        table_exact = 0;

      // a frame ended by the next SOF with no EOF is reported like a bad CRC
      if ((!input_frame.crc_ok() || input_frame.no_eof) && !item.may_lose)
        expect_event(EV_CRC_ERROR, SOURCE_PARSER + direction, '0, '0, item.may_cut || input_frame.truncated);

      // a frame needs a header and one more word before the EOF to be looked up
      looked_up = input_frame.payload.size() > 0 || !input_frame.truncated;
      looked_up = looked_up && link_control[direction].track_enable && !clearing && !item.untimed;
      act = 0;
      slot = -1;

      // near a clear or a configuration change the frame may also be edited by the slot that matches now,
      // or by the one that matched before a fabric reset
      if (out.either_edit && (input_frame.payload.size() > 0 || !input_frame.truncated)) begin
        slot = match_rule(direction, input_frame);
        if (slot >= 0)
          out.alternate = rewritten(input_frame, rule_control[direction][slot], rule_rewrite[direction][slot]);
        else if (saved_valid && match_saved(direction, input_frame) >= 0)
          out.alternate = rewritten(input_frame, saved_control[direction][match_saved(direction, input_frame)],
                                    saved_rewrite[direction][match_saved(direction, input_frame)]);
        slot = -1;
      end
      if (looked_up) begin
        found = entries.exists(input_frame.key());
        restart = is_data(input_frame) && !input_frame.responder() && input_frame.first_sequence() &&
                  input_frame.seq_cnt() == 0;
        slot = match_rule(direction, input_frame);
        if (slot >= 0) begin
          hit_count[direction][slot]++;
          action = rule_control[direction][slot].action;
          case (rule_control[direction][slot].condition)
            COND_ANY:      act = 1;
            COND_NEW:      act = !found || restart;
            COND_KNOWN:    act = found && !restart;
            COND_ABORTING: act = found && entries[input_frame.key()].aborts > 0;
          endcase

          // an ABTS is never admitted with BB_Credit 0, whatever the condition
          if (action == ACT_ABTS && link_control[direction].bb_credit == 8'd0) begin
            expect_event(EV_ABTS_DROP, SOURCE_JAM + direction, '0, '0, out.either_edit);
            act = 0;
          end
          if (act)
            apply_action(direction, slot, action, input_frame, out, check);
        end
        track(direction, input_frame, act && action == ACT_ABTS);
        index = input_frame.originator()[7:0];
        frame_count[index]++;
        frame_times[index].push_back(input_frame.in_time);
        if (act) begin
          jam_count[index]++;
          jam_times[index].push_back(input_frame.in_time);
        end
        frames_counted[direction]++;
      end
      if (looked_up && swap_on[direction] && input_frame.in_time >= swap_from[direction] &&
          input_frame.in_time <= swap_to[direction])
        expect_either_version(direction, input_frame, out);

      // A stall in the header can bring the decision after the SOF has passed the editor's decision stage,
      // where it is discarded and the frame passes as received. The jam engine still reports its action.
      if (input_frame.header_stalled())
        out.either_edit = 1;
      if (out != null)
        check.expect_item(out);
    endfunction

    // From start_ns to end_ns the bench rewrites a slot of the direction back and forth between two versions.
    // Only the count and rewrite actions with COND_ANY are modelled this way.
    function void slot_swap(int direction, int slot, rule_slot_t versions[2], realtime start_ns, realtime end_ns);
      foreach (versions[v])
        if (versions[v].control.condition != COND_ANY ||
            !(versions[v].control.action inside {ACT_COUNT, ACT_REWRITE}))
          fail($sformatf("model: slot swap with action %0d and condition %0d", versions[v].control.action,
                         versions[v].control.condition));
      swap_on[direction] = 1;
      swap_slot[direction] = slot;
      swap_versions[direction] = versions;
      swap_from[direction] = start_ns;
      swap_to[direction] = end_ns;
    endfunction

    // the winning slot of the direction with the swapped slot in the given version, or -1
    function int match_version(int direction, tb_frame frame, int version, output rule_slot_t winner);
      bit [191:0] header;
      rule_slot_t slot;
      for (int i = 0; i < 6; i++)
        header[32*i +: 32] = frame.header[i];
      for (int s = 0; s < MODEL_RULES; s++) begin
        if (s == swap_slot[direction])
          slot = swap_versions[direction][version];
        else
          slot = '{rule_control[direction][s], rule_value[direction][s], rule_mask[direction][s],
                   rule_rewrite[direction][s]};
        if (slot.control.enable && ((header ^ slot.value) & slot.mask) == '0) begin
          winner = slot;
          return s;
        end
      end
      return -1;
    endfunction

    // the frame as the direction's slots leave it with the swapped slot in the given version
    function tb_frame swap_outcome(int direction, tb_frame frame, int version);
      rule_slot_t winner;
      tb_frame edited;
      if (match_version(direction, frame, version, winner) >= 0) begin
        edited = rewritten(frame, winner.control, winner.rewrite);
        if (edited != null)
          return edited;
      end
      return frame.copy();
    endfunction

    // A frame that may meet either version: its edit is one version's or the other's, its rule event comes
    // if the swapped slot wins in the version it met, and the hit counts and jam counts are no longer exact.
    function void expect_either_version(int direction, tb_frame frame, tb_item out);
      rule_slot_t winner;
      bit swapped;
      bit expected;
      out.frame = swap_outcome(direction, frame, 0);
      out.alternate = swap_outcome(direction, frame, 1);
      out.either_slot = 1;
      swapped = 0;
      for (int v = 0; v < 2; v++)
        swapped |= match_version(direction, frame, v, winner) == swap_slot[direction];
      if (swapped) begin
        expected = 0;
        foreach (events_expected[SOURCE_JAM + direction][i])
          if (events_expected[SOURCE_JAM + direction][i].tag == frame.tag &&
              events_expected[SOURCE_JAM + direction][i].code == EV_RULE_ACTION) begin
            events_expected[SOURCE_JAM + direction][i].optional = 1;
            expected = 1;
          end
        if (!expected)
          expect_event(EV_RULE_ACTION, SOURCE_JAM + direction, '0, '0, 1);
      end
      hits_exact = 0;
      counts_exact = 0;
    endfunction

    // the frame as a rewrite slot would leave it, or null for another action
    function tb_frame rewritten(tb_frame frame, rule_control_t control, bit [63:0] rewrite);
      tb_frame edited;
      if (control.action != ACT_REWRITE || control.rewrite_word >= 6)
        return null;
      edited = frame.copy();
      edited.header[control.rewrite_word] = (frame.header[control.rewrite_word] & ~rewrite[63:32]) |
                                            (rewrite[31:0] & rewrite[63:32]);
      edited.crc = edited.good_crc() ^ (frame.crc ^ frame.good_crc());
      return edited;
    endfunction

    function int match_saved(int direction, tb_frame frame);
      bit [191:0] header;
      for (int i = 0; i < 6; i++)
        header[32*i +: 32] = frame.header[i];
      for (int s = 0; s < MODEL_RULES; s++)
        if (saved_control[direction][s].enable && ((header ^ saved_value[direction][s]) & saved_mask[direction][s]) == '0)
          return s;
      return -1;
    endfunction

    function bit is_abts(tb_frame frame);
      return frame.r_ctl() == RCTL_ABTS && frame.type_code() == 8'h00;
    endfunction

    function bit is_answer(tb_frame frame);
      return (frame.r_ctl() == RCTL_BA_ACC || frame.r_ctl() == RCTL_BA_RJT) && frame.type_code() == 8'h00;
    endfunction

    function bit is_data(tb_frame frame);
      return !is_abts(frame) && !is_answer(frame);
    endfunction

    // an event of the context engine, required only while the model places the table exactly
    function void expect_context(bit [7:0] code, int direction, bit [39:0] key, bit valid_known = 0,
                                 bit valid = 0);
      bit [47:0] data;
      bit [47:0] mask;
      data = {1'(direction), 6'h0, valid, key};
      mask = {1'b1, 6'h0, valid_known, 40'hFF_FFFF_FFFF};
      expect_event(code, SOURCE_CONTEXT, data, mask, !(table_exact && context_strict));
    endfunction

    function void set_touch(bit [39:0] key);
      bit [8:0] set;
      set = set_index(key);
      for (int i = 0; i < set_keys[set].size(); i++)
        if (set_keys[set][i] == key) begin
          set_keys[set].delete(i);
          break;
        end
      set_keys[set].push_back(key);
    endfunction

    function void set_remove(bit [39:0] key);
      bit [8:0] set;
      set = set_index(key);
      for (int i = 0; i < set_keys[set].size(); i++)
        if (set_keys[set][i] == key) begin
          set_keys[set].delete(i);
          break;
        end
      entries.delete(key);
    endfunction

    // The exchange rules of the specification applied to the found or fresh entry, with the allocation,
    // the eviction of the least recently used way and, for a bad CRC, the restore or the standing update.
    function void track(int direction, tb_frame frame, bit abts_act);
      model_entry_t entry;
      model_entry_t victim_entry;
      bit [39:0] key;
      bit [39:0] victim;
      bit [8:0] set;
      bit found;
      bit unexpected;
      bit freed;
      bit answered;
      bit has_victim;
      key = frame.key();
      set = set_index(key);
      found = entries.exists(key);
      unexpected = 0;
      freed = 0;
      answered = 0;
      if (found) begin
        entry = entries[key];
      end else begin
        entry = '{default: '0};
        entry.state = 2'd1;
        entry.partial = 1;
        entry.rx_id = frame.rx_id();
      end

      if (is_data(frame)) begin
        if (!frame.responder() && frame.first_sequence() && frame.seq_cnt() == 0) begin
          entry = '{default: '0};
          entry.state = 2'd1;
          entry.rx_id = frame.rx_id();
        end else if (found) begin
          bit [1:0] own_state;
          own_state = frame.responder() ? 2'd3 : 2'd2;
          if (!((entry.state == own_state && entry.seq_id == frame.seq_id() && frame.seq_cnt() == entry.seq_cnt) ||
                (entry.state == 2'd1 && (frame.seq_cnt() == 0 || frame.seq_cnt() == entry.seq_cnt))))
            unexpected = 1;
          if (entry.aborts > 0 && entry.own_abort && entry.abort_responder == frame.responder() && !entry.partial)
            unexpected = 1;
        end
        entry.seq_id = frame.seq_id();
        entry.seq_cnt = frame.seq_cnt() + 16'd1;
        entry.state = frame.end_sequence() ? 2'd1 : (frame.responder() ? 2'd3 : 2'd2);
        if (frame.responder() && frame.rx_id() != 16'hFFFF)
          entry.rx_id = frame.rx_id();
      end else if (is_abts(frame)) begin
        if (!entry.own_abort) begin
          entry.aborts = entry.aborts == 2'd3 ? 2'd3 : entry.aborts + 2'd1;
          entry.own_abort = 1;
          entry.abort_responder = frame.responder();
        end
      end else if (found && entry.aborts > 0) begin
        entry.aborts--;
        if (frame.r_ctl() == RCTL_BA_ACC)
          entry.answer_accepted = 1;
        if (entry.aborts == 0) begin
          entry.own_abort = 0;
          entry.block_abort = 0;
          answered = 1;
        end
      end
      if (abts_act) begin
        entry.aborts = entry.aborts == 2'd3 ? 2'd3 : entry.aborts + 2'd1;
        entry.block_abort = 1;
      end
      if (is_data(frame) && frame.end_sequence() && frame.last_sequence() && entry.aborts == 0)
        freed = 1;
      if (answered && entry.answer_accepted)
        freed = 1;

      if (unexpected)
        expect_context(EV_UNEXPECTED, direction, key);

      // a hit's update stands whatever the CRC
      if (found) begin
        if (!frame.crc_ok() && !unexpected)
          expect_context(EV_HIT_BAD_CRC, direction, key);
        if (freed) begin
          set_remove(key);
        end else begin
          entries[key] = entry;
          set_touch(key);
        end
        return;
      end

      // a miss allocates only an entry that stays valid, and never for an answer
      if (freed || is_answer(frame))
        return;
      has_victim = set_keys.exists(set) && set_keys[set].size() >= 4;
      if (has_victim) begin
        victim = set_keys[set][0];
        victim_entry = entries[victim];
      end

      // a bad CRC undoes the allocation: the victim goes back, or the invalid way stays empty
      if (!frame.crc_ok()) begin
        expect_context(EV_RESTORE, direction, has_victim ? victim : key, 1, has_victim);
        return;
      end
      if (has_victim)
        set_remove(victim);
      entries[key] = entry;
      set_touch(key);
    endfunction

    function bit in_unedited_window(realtime entered);
      foreach (unedited_from[i])
        if (entered >= unedited_from[i] && entered <= unedited_to[i])
          return 1;
      return 0;
    endfunction

    // forget every exchange, as a table clear does
    function void clear_table();
      entries.delete();
      set_keys.delete();
    endfunction

    function void apply_action(int direction, int slot, bit [2:0] action, tb_frame input_frame, ref tb_item out,
                               input tb_stream_check check);
      rule_control_t control;
      bit [31:0] mask;
      bit [31:0] value;
      int word;
      control = rule_control[direction][slot];
      expect_event(EV_RULE_ACTION, SOURCE_JAM + direction, '0, '0,
                   out.either_edit || (abts_optional && action == ACT_ABTS));
      case (action)
        ACT_REWRITE: begin
          word = control.rewrite_word;
          mask = rule_rewrite[direction][slot][63:32];
          value = rule_rewrite[direction][slot][31:0];
          if (word < 6) begin
            out.frame.header[word] = (out.frame.header[word] & ~mask) | (value & mask);
            out.frame.crc = out.frame.good_crc() ^ (input_frame.crc ^ input_frame.good_crc());
            out.crc_any_bad = !input_frame.crc_ok();
          end
        end
        ACT_CREDIT: begin
          rrdy_drops[direction]++;
          streams[1 - direction].rrdy_drops_expected++;
        end
        ACT_REORDER: begin
          out.floating = 1;
          out.exempt = 1;
        end
        ACT_ABTS: begin
          tb_item abts;
          tb_frame header;
          abts_injected[direction]++;
          if (abts_optional)
            table_exact = 0;
          header = input_frame.copy();
          header.header[0][31:24] = RCTL_ABTS;
          header.payload.delete();
          abts = new(ITEM_FRAME, 32'h0, header, out.time_ns);
          abts.floating = 1;
          abts.loose = 1;
          abts.exempt = 1;
          abts.may_lose = abts_optional || out.either_edit;
          streams[direction].expect_item(abts);
          if (!abts_optional)
            streams[1 - direction].rrdy_drops_expected++;
        end
        default: ;
      endcase
    endfunction

    // expected answer to a configuration packet
    function tb_response expect_response(bit [7:0] opcode, bit [7:0] tag, bit [15:0] address, bit [7:0] status);
      tb_response item;
      item = new();
      item.opcode = opcode;
      item.tag = tag;
      item.address = address;
      item.status = status;
      item.status_may_reset = 0;
      item.check = DATA_EXACT;
      item.done = 0;
      item.sent_time = $realtime;
      responses.push_back(item);
      return item;
    endfunction

    // a whole packet taken from the event stream
    function void event_packet(bit [63:0] beats[$], bit [7:0] keeps[$]);
      foreach (keeps[i])
        if (keeps[i] != 8'hFF)
          fail($sformatf("event stream: evt_tkeep %02h", keeps[i]));
      if (beats.size() == 0)
        return;
      case (beats[0][63:56])
        8'h01: take_response(beats);
        8'h02: take_event(beats);
        default: fail($sformatf("event stream: packet of type %02h, header %016h", beats[0][63:56], beats[0]));
      endcase
    endfunction

    function void take_response(bit [63:0] beats[$]);
      tb_response want;
      bit [7:0] status;
      int unsigned length;
      responses_seen++;
      status = beats[0][39:32];
      if (responses.size() == 0) begin
        fail($sformatf("event stream: response %016h with no request outstanding", beats[0]));
        return;
      end
      // a response that skips requests leaves them unanswered
      for (int i = 1; i < responses.size(); i++)
        if (beats[0][55:48] == responses[i].opcode && beats[0][47:40] == responses[i].tag &&
            !(beats[0][55:48] == responses[0].opcode && beats[0][47:40] == responses[0].tag)) begin
          for (int k = 0; k < i; k++)
            fail($sformatf("no response to opcode %02h tag %02h address %04h before the response to tag %02h",
                           responses[0].opcode, responses[0].tag, responses[0].address, beats[0][47:40]));
          for (int k = 0; k < i; k++)
            void'(responses.pop_front());
          break;
        end
      want = responses.pop_front();
      want.done = 1;
      want.done_time = $realtime;
      want.received_status = status;
      want.received = beats;
      last_response = want;
      if (beats[0][55:48] != want.opcode || beats[0][47:40] != want.tag || beats[0][15:0] != want.address ||
          beats[0][31:16] != 16'h0)
        fail($sformatf("response %016h: expected opcode %02h tag %02h address %04h", beats[0], want.opcode, want.tag,
                       want.address));
      if (!(status == want.status || (want.status_may_reset && status == STATUS_CORE_RESET))) begin
        fail($sformatf("response to opcode %02h tag %02h: status %02h, expected %02h", want.opcode, want.tag, status,
                       want.status));
        return;
      end
      length = 1;
      if (status == STATUS_OK)
        case (want.opcode)
          OP_REG_READ, OP_COUNTER_READ, OP_COUNTER_READ_CLEAR: length = 2;
          OP_TABLE_READ: length = 3;
          default: length = 1;
        endcase
      if (beats.size() != length) begin
        fail($sformatf("response to opcode %02h tag %02h: %0d beats, expected %0d", want.opcode, want.tag, beats.size(),
                       length));
        return;
      end
      if (status != STATUS_OK || length == 1)
        return;
      case (want.check)
        DATA_EXACT:
          for (int i = 1; i < length; i++)
            if (i - 1 < want.data.size() && beats[i] != want.data[i - 1])
              fail($sformatf("response to opcode %02h address %04h: beat %0d %016h, expected %016h", want.opcode,
                             want.address, i, beats[i], want.data[i - 1]));
        DATA_RANGE:
          if (beats[1] < want.low || beats[1] > want.high)
            fail($sformatf("response to opcode %02h address %04h: %0d, expected %0d to %0d", want.opcode, want.address,
                           beats[1], want.low, want.high));
        DATA_COUNTER: check_counter(want, beats[1]);
        default: ;
      endcase
    endfunction

    // counts of the frames that entered the block before the given time
    function bit [63:0] counted_before(int unsigned index, realtime limit);
      bit [31:0] frames;
      bit [31:0] jams;
      frames = 0;
      jams = 0;
      foreach (frame_times[index][i])
        frames += frame_times[index][i] <= limit;
      foreach (jam_times[index][i])
        jams += jam_times[index][i] <= limit;
      return {jams, frames};
    endfunction

    // A counter read during traffic returns at least what was counted when it was sent and at most what is
    // counted now. A clear leaves exactly the updates made after it.
    function void check_counter(tb_response want, bit [63:0] value);
      longint unsigned frames_now;
      longint unsigned jams_now;
      int unsigned index;
      index = want.counter_index;
      frames_now = frame_count[index];
      jams_now = jam_count[index];
      if (value[31:0] < want.low[31:0] || value[31:0] > frames_now)
        fail($sformatf("counter %0d: frame count %0d, expected %0d to %0d", index, value[31:0], want.low[31:0],
                       frames_now));
      if (value[63:32] < want.low[63:32] || value[63:32] > jams_now)
        fail($sformatf("counter %0d: jam count %0d, expected %0d to %0d", index, value[63:32], want.low[63:32], jams_now));
      if (want.counter_clear) begin
        frame_count[index] = frames_now >= value[31:0] ? frames_now - value[31:0] : 0;
        jam_count[index] = jams_now >= value[63:32] ? jams_now - value[63:32] : 0;
        for (longint unsigned i = 0; i < value[31:0] && frame_times[index].size() > 0; i++)
          void'(frame_times[index].pop_front());
        for (longint unsigned i = 0; i < value[63:32] && jam_times[index].size() > 0; i++)
          void'(jam_times[index].pop_front());
      end
    endfunction

    // The bits of a parser's event data that the interface's Event data table names, by code: the count in
    // 47:40 and, for EV_CRC_ERROR, bits 11:8 and the frame number in 3:0; for EV_FRAME_CUT, the frame number;
    // for EV_CODE_ERROR, the frame number in 5:2 and the words in 1:0. A code that the parsers do not raise
    // names every bit, so that the policy check alone judges it.
    function bit [47:0] parser_data_fields(bit [7:0] code);
      case (code)
        EV_CRC_ERROR:  return {8'hFF, 28'd0, 4'hF, 4'd0, 4'hF};
        EV_FRAME_CUT:  return {8'hFF, 36'd0, 4'hF};
        EV_CODE_ERROR: return {8'hFF, 34'd0, 6'h3F};
        default:       return '1;
      endcase
    endfunction

    function void take_event(bit [63:0] beats[$]);
      bit [7:0] code;
      int source;
      int found;
      tb_event want;
      if (beats.size() != 2) begin
        fail($sformatf("event packet of %0d beats, header %016h", beats.size(), beats[0]));
        return;
      end
      code = beats[0][55:48];
      source = beats[0][43:40];
      events_seen[code]++;
      seen_from[source][code]++;
      if (beats[0][47:44] != 0 || beats[0][39:32] != 0 || beats[1][63:48] != 0)
        fail($sformatf("event packet %016h %016h: reserved bits set", beats[0], beats[1]));
      if (timestamp_seen[source] && beats[0][31:0] - last_timestamp[source] > 32'h8000_0000) begin
        if (timestamp_restart[source])
          timestamp_restart[source] = 0;
        else
          fail($sformatf("event from source %0d: timestamp %0d after %0d", source, beats[0][31:0],
                         last_timestamp[source]));
      end
      timestamp_seen[source] = 1;
      last_timestamp[source] = beats[0][31:0];
      // a parser's event data holds only the fields that the interface names for its code, other bits 0
      if (source < 2 && (beats[1][47:0] & ~parser_data_fields(code)) != 0)
        fail($sformatf("event %02h from source %0d, data %012h: bits outside the code's fields set", code, source,
                       beats[1][47:0]));
      if (code == EV_CRC_ERROR && source < 2) begin
        crc_error_occurrences[source] += beats[1][47:40];
        crc_error_data[source].push_back(beats[1][47:0]);
      end
      if (code == EV_LOST) begin
        if (source != SOURCE_LOST)
          fail($sformatf("EV_LOST from source %0d", source));
        if (policy[EV_LOST] == POLICY_FORBID)
          fail($sformatf("events were lost: %0d, sources %b", beats[1][31:0], beats[1][42:32]));
        if (beats[1][31:0] == 0 || beats[1][42:32] == 0)
          fail($sformatf("EV_LOST record %012h without a count or a source", beats[1][47:0]));
        lost_total += beats[1][31:0];
        lost_sources |= beats[1][42:32];
        return;
      end

      // the first waiting event of this source with this code that must come, else one that may
      found = -1;
      foreach (events_expected[source][i]) begin
        want = events_expected[source][i];
        if (want.code == code && !want.optional && ((beats[1][47:0] ^ want.data) & want.data_mask) == 0) begin
          found = i;
          break;
        end
      end
      if (found < 0)
        foreach (events_expected[source][i]) begin
          want = events_expected[source][i];
          if (want.code == code && ((beats[1][47:0] ^ want.data) & want.data_mask) == 0) begin
            found = i;
            break;
          end
        end
      if (found >= 0) begin
        for (int i = 0; i < found; i++)
          if (events_expected[source][i].code == code && !events_expected[source][i].optional)
            fail($sformatf("event %02h from source %0d out of order", code, source));
        events_expected[source].delete(found);
        events_matched++;

        return;
      end
      events_extra++;
      if (policy[code] != POLICY_ALLOW)
        fail($sformatf("event %02h from source %0d, data %012h, was not expected", code, source, beats[1][47:0]));
    endfunction

    // a core reset clears the table, the hit counts and possibly the counters
    function void table_reset();
      foreach (timestamp_restart[i])
        timestamp_restart[i] = 1;
      clear_table();
      foreach (hit_count[d, s])
        hit_count[d][s] = 0;
      counts_exact = 0;
    endfunction

    // a fabric reset returns every configuration register to 0 and loses waiting responses
    function void fab_reset();
      saved_valid = 1;
      saved_value = rule_value;
      saved_mask = rule_mask;
      saved_control = rule_control;
      saved_rewrite = rule_rewrite;
      foreach (rule_value[d, s]) begin
        rule_value[d][s] = '0;
        rule_mask[d][s] = '0;
        rule_control[d][s] = '0;
        rule_rewrite[d][s] = '0;
      end
      foreach (link_control[d])
        link_control[d] = '0;
      packet_errors = 0;
      responses.delete();
      forget_events();
    endfunction

    // frames entering from start_ns to end_ns may meet a table clear or a configuration change
    function void unedited_window(realtime start_ns, realtime end_ns);
      unedited_from.push_back(start_ns);
      unedited_to.push_back(end_ns);
      table_exact = 0;
      hits_exact = 0;
      foreach (streams[d])
        foreach (streams[d].expected[i])
          if (streams[d].expected[i].kind == ITEM_FRAME && streams[d].expected[i].frame.in_time >= start_ns) begin
            streams[d].expected[i].either_edit = 1;
            foreach (events_expected[s])
              foreach (events_expected[s][k])
                if (events_expected[s][k].tag == streams[d].expected[i].frame.tag)
                  events_expected[s][k].optional = 1;
          end
    endfunction

    // A fabric reset returns LINK_CONTROL and the rule slots to 0, and the bench writes them again. A frame
    // whose header arrives before the new LINK_CONTROL's response may see either value (interface, requests
    // that meet), so the window stays open until the bench has seen that response.
    function void open_config_window(realtime start_ns);
      if (config_window_open)
        return;
      unedited_window(start_ns, 1.0e15);
      config_window_index = unedited_to.size() - 1;
      config_window_open = 1;
    endfunction

    function void close_config_window(realtime end_ns);
      if (!config_window_open)
        return;
      unedited_to[config_window_index] = end_ns;
      config_window_open = 0;
    endfunction

    // drop what a reset discards
    function void forget_events();
      foreach (events_expected[s])
        foreach (events_expected[s][i])
          events_expected[s][i].optional = 1;
    endfunction

    // required event still missing
    function bit awaiting(bit [7:0] code, int source);
      foreach (events_expected[source][i])
        if (events_expected[source][i].code == code && !events_expected[source][i].optional)
          return 1;
      return 0;
    endfunction

    function int unsigned events_outstanding();
      int unsigned count;
      count = 0;
      foreach (events_expected[s])
        foreach (events_expected[s][i])
          count += !events_expected[s][i].optional;
      return count;
    endfunction

    // checks at the end of a run
    function void finish();
      int unsigned missing;
      missing = 0;
      foreach (events_expected[s])
        foreach (events_expected[s][i])
          if (!events_expected[s][i].optional) begin
            missing++;
            if (missing <= 5)
              fail($sformatf("event %02h from source %0d never came (frame tag %0d)", events_expected[s][i].code, s,
                             events_expected[s][i].tag));
          end
      foreach (responses[i])
        if (i < 5)
          fail($sformatf("no response to opcode %02h tag %02h", responses[i].opcode, responses[i].tag));
      note($sformatf("events: %0d matched, %0d allowed extras; %0d responses", events_matched, events_extra,
                     responses_seen));
    endfunction
  endclass

endpackage
