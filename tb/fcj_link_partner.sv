// Thionville-FCJ link partner

package fcj_link_partner_pkg;

  import fcj_pkg::*;
  import fcj_tb_pkg::*;

  typedef enum int {LINK_PASSIVE, LINK_INITIATOR, LINK_RESPONDER} link_role_t;
  typedef enum int {LINK_ACTIVE, LINK_SEND_LR, LINK_SEND_LRR, LINK_SEND_IDLE} link_state_t;

  // A device on one port: it sends frames and R_RDYs into the block's receive port, and it receives
  // the block's transmit port into a BB_Credit buffer pool that fails on overrun.
  class tb_link_partner;
    string        name;
    tb_random     rng;

    // transmit side
    tb_frame      tx_frames[$];
    bit [31:0]    tx_words[$];
    tb_frame      tx_current;
    int unsigned  word_position;
    int unsigned  stalls_done;
    int unsigned  gap_min;
    int unsigned  gap_max;
    int unsigned  gap_target;
    int unsigned  gap_count;
    int unsigned  invalid_percent;
    int unsigned  rrdy_owed;
    bit           credit_on;
    int           credit;
    bit           sequence_on;
    bit [31:0]    sequence_word;
    bit [31:0]    last_logged_sequence;
    bit           paused;
    realtime      rx_period;
    tb_item       sent[$];
    int unsigned  frames_sent;
    int unsigned  rrdy_sent;
    realtime      first_sof_time;
    realtime      last_sof_time;

    // receive side
    int unsigned  buffers;
    int unsigned  occupied;
    int unsigned  peak_occupied;
    realtime      release_at[$];
    realtime      release_min;
    realtime      release_max;
    realtime      tx_period;
    bit           rx_in_frame;
    bit [31:0]    rx_words[$];
    realtime      rx_sof_time;
    bit [31:0]    rx_last_sequence;
    bit           rx_sequence_open;
    tb_item       received[$];
    int unsigned  frames_received;
    int unsigned  rrdy_received;
    int unsigned  overruns;
    bit           reply_abts;
    int unsigned  abts_received;
    int unsigned  abts_seen;
    tb_frame      last_abts;
    bit           credit_hold;
    realtime      fill_after_sequence_time;
    int unsigned  fill_after_sequence_count;
    bit           protocol_errors_allowed;

    // link initialization
    link_role_t   role;
    link_state_t  state;
    int unsigned  idle_seen;
    realtime      active_time;

    function new(string name_in, bit [63:0] seed);
      name = name_in;
      rng = new(seed);
      tx_current = null;
      word_position = 0;
      stalls_done = 0;
      gap_min = 6;
      gap_max = 6;
      gap_target = 6;
      gap_count = 6;
      invalid_percent = 0;
      rrdy_owed = 0;
      credit_on = 0;
      credit = 0;
      sequence_on = 0;
      sequence_word = OS_IDLE;
      last_logged_sequence = 32'h0;
      paused = 0;
      rx_period = 1.176;
      frames_sent = 0;
      rrdy_sent = 0;
      first_sof_time = 0;
      last_sof_time = 0;
      buffers = 255;
      occupied = 0;
      peak_occupied = 0;
      release_min = 20.0;
      release_max = 20.0;
      tx_period = 1.176;
      rx_in_frame = 0;
      rx_sof_time = 0;
      rx_last_sequence = 32'h0;
      rx_sequence_open = 0;
      frames_received = 0;
      rrdy_received = 0;
      overruns = 0;
      reply_abts = 0;
      abts_received = 0;
      abts_seen = 0;
      last_abts = null;
      credit_hold = 0;
      fill_after_sequence_time = 0;
      fill_after_sequence_count = 0;
      protocol_errors_allowed = 0;
      role = LINK_PASSIVE;
      state = LINK_ACTIVE;
      idle_seen = 0;
      active_time = 0;
    endfunction

    // transmit queue
    function void send(tb_frame frame);
      tx_frames.push_back(frame);
    endfunction

    function bit idle();
      return tx_frames.size() == 0 && tx_words.size() == 0 && rrdy_owed == 0;
    endfunction

    // forget everything in flight, as a device does after a link reset
    function void flush_transmit();
      tx_frames.delete();
    endfunction

    function void log_sent(item_kind_t kind, bit [31:0] word, tb_frame frame, realtime now);
      tb_item item;
      if (kind == ITEM_SEQUENCE) begin
        if (word == last_logged_sequence)
          return;
        last_logged_sequence = word;
      end else begin
        last_logged_sequence = 32'h0;
      end
      item = new(kind, word, frame, now + rx_period);
      sent.push_back(item);
    endfunction

    // word sent while no frame is in progress
    function bit [31:0] between_frames(realtime now, output bit [3:0] flags);
      bit [31:0] word;
      flags = CTRL_OS;

      // link initialization words replace everything else
      if (state == LINK_SEND_LR || state == LINK_SEND_LRR) begin
        word = state == LINK_SEND_LR ? OS_LR : OS_LRR;
        log_sent(ITEM_SEQUENCE, word, null, now);
        return word;
      end
      if (sequence_on) begin
        log_sent(ITEM_SEQUENCE, sequence_word, null, now);
        return sequence_word;
      end

      // credit returns go first, and count as part of the gap
      if (rrdy_owed > 0 && state == LINK_ACTIVE && (gap_count < gap_target || paused || tx_frames.size() == 0 ||
                                                    (credit_on && credit == 0))) begin
        rrdy_owed--;
        rrdy_sent++;
        gap_count++;
        log_sent(ITEM_RRDY, OS_RRDY, null, now);
        return OS_RRDY;
      end

      // next frame once the gap is long enough and a credit is held
      if (!paused && state == LINK_ACTIVE && tx_frames.size() > 0 && gap_count >= gap_target && (!credit_on || credit > 0)) begin
        tx_current = tx_frames.pop_front();
        tx_current.words(tx_words);
        tx_current.in_time = now + rx_period;
        word_position = 1;
        stalls_done = 0;
        if (credit_on)
          credit--;
        frames_sent++;
        if (frames_sent == 1)
          first_sof_time = now + rx_period;
        last_sof_time = now + rx_period;
        log_sent(ITEM_FRAME, 32'h0, tx_current, now);
        word = tx_words.pop_front();
        flags = CTRL_OS;
        return word;
      end

      gap_count++;
      return OS_IDLE;
    endfunction

    function bit [31:0] next_word(realtime now, output bit [3:0] flags);
      bit [31:0] word;
      if (tx_words.size() > 0) begin
        word = tx_words.pop_front();
        word_position++;
        flags = tx_words.size() == 0 && !tx_current.no_eof ? CTRL_OS : 4'b0000;
        if (tx_current.ordered_word != 32'h0 && word == tx_current.ordered_word)
          flags = CTRL_OS;
        if (tx_words.size() == 0) begin
          gap_count = 0;
          if (tx_current.gap_after >= 0)
            gap_target = tx_current.gap_after;
          else
            gap_target = rng.range(gap_min, gap_max);
          tx_current = null;
        end
        return word;
      end
      return between_frames(now, flags);
    endfunction

    // one receive-port cycle of the block: two words, word 0 in bits 31:0
    function void drive(realtime now, output bit [63:0] data, output bit [7:0] ctrl, output bit valid);
      bit [3:0] flags0;
      bit [3:0] flags1;

      // stall before a listed word of the frame in progress, in either lane of the next pair
      if (tx_current != null && stalls_done < tx_current.stalls.size() &&
          tx_current.stalls[stalls_done] <= word_position + 1) begin
        stalls_done++;
        data = {2{OS_IDLE}};
        ctrl = {CTRL_OS, CTRL_OS};
        valid = 0;
        return;
      end
      if (invalid_percent > 0 && rng.chance(invalid_percent)) begin
        data = {2{OS_IDLE}};
        ctrl = {CTRL_OS, CTRL_OS};
        valid = 0;
        return;
      end
      data[31:0] = next_word(now, flags0);
      data[63:32] = next_word(now, flags1);
      ctrl = {flags1, flags0};
      valid = 1;
    endfunction

    // free one receive buffer per elapsed release time
    function void release_buffers(realtime now);
      if (credit_hold)
        return;
      while (release_at.size() > 0 && release_at[0] <= now) begin
        void'(release_at.pop_front());
        if (occupied > 0)
          occupied--;
        rrdy_owed++;
      end
    endfunction

    // link initialization as the two ports see it
    function void protocol_word(bit [31:0] word, realtime now);
      if (role == LINK_PASSIVE)
        return;
      case (state)
        LINK_SEND_LR:
          if (word == OS_LRR) begin
            state = LINK_SEND_IDLE;
            idle_seen = 0;
          end
        LINK_SEND_LRR:
          if (is_fill(word)) begin
            idle_seen++;
            if (idle_seen >= 3) begin
              state = LINK_ACTIVE;
              active_time = now;
            end
          end else begin
            idle_seen = 0;
          end
        LINK_SEND_IDLE:
          if (is_fill(word)) begin
            idle_seen++;
            if (idle_seen >= 3) begin
              state = LINK_ACTIVE;
              active_time = now;
            end
          end else if (word == OS_LR) begin
            state = LINK_SEND_LRR;
            idle_seen = 0;
          end
        default:
          if (role == LINK_RESPONDER && word == OS_LR) begin
            state = LINK_SEND_LRR;
            idle_seen = 0;
          end
      endcase
    endfunction

    function void deliver(item_kind_t kind, bit [31:0] word, tb_frame frame, realtime now);
      tb_item item;
      item = new(kind, word, frame, now - tx_period);
      received.push_back(item);
    endfunction

    function void frame_end(realtime now);
      tb_frame frame;
      frame = new();
      frame.from_words(rx_words);
      frame.out_time = rx_sof_time;
      frames_received++;
      release_at.push_back(now + release_min + (release_max - release_min) * real'(rng.below(1001)) / 1000.0);
      deliver(ITEM_FRAME, 32'h0, frame, rx_sof_time + tx_period);
      if (!frame.truncated && frame.r_ctl() == RCTL_ABTS && frame.crc_ok()) begin
        abts_seen++;
        last_abts = frame;
      end
      if (reply_abts && !frame.truncated && frame.r_ctl() == RCTL_ABTS && frame.crc_ok())
        answer_abts(frame);
    endfunction

    // the recipient of an ABTS answers with BA_ACC on the same exchange
    function void answer_abts(tb_frame abts);
      tb_frame reply;
      abts_received++;
      reply = new();
      reply.tag = 32'hBA00_0000 | abts_received;
      reply.sof = OS_SOFI3;
      reply.eof = OS_EOFT;
      reply.header[0] = {RCTL_BA_ACC, abts.s_id()};
      reply.header[1] = {8'h00, abts.d_id()};
      reply.header[2] = {8'h00, abts.f_ctl() ^ 24'h800000 | 24'h090000};
      reply.header[2][FCTL_SEQUENCE_INITIATIVE] = 1'b0;
      reply.header[3] = {abts.header[3][31:16], 16'h0000};
      reply.header[4] = abts.header[4];
      reply.header[5] = 32'h0;
      reply.payload.push_back({abts.header[3][31:24], 8'h80, 16'h0000});
      reply.payload.push_back({abts.ox_id(), abts.rx_id()});
      reply.payload.push_back(32'h0000_FFFF);
      reply.seal();
      tx_frames.push_front(reply);
    endfunction

    // one transmit-port cycle of the block
    function void sample(realtime now, bit [63:0] data, bit [7:0] ctrl);
      release_buffers(now);
      for (int lane = 0; lane < 2; lane++)
        take_word(now, data[32*lane +: 32], ctrl[4*lane +: 4]);
    endfunction

    function void take_word(realtime now, bit [31:0] word, bit [3:0] flags);
      if (flags != 4'b0000 && flags != CTRL_OS) begin
        if (!protocol_errors_allowed)
          fail($sformatf("%s: control flags %b on word %08h", name, flags, word));
        if (rx_in_frame)
          rx_words.push_back(word);
        return;
      end
      if (flags == 4'b0000) begin
        if (rx_in_frame)
          rx_words.push_back(word);
        else if (!protocol_errors_allowed)
          fail($sformatf("%s: data word %08h outside a frame", name, word));
        return;
      end
      if (word[31:24] != K28_5) begin
        fail($sformatf("%s: ordered-set flag on %08h", name, word));
        return;
      end
      protocol_word(word, now);
      if (is_sof(word)) begin
        if (rx_in_frame && !protocol_errors_allowed)
          fail($sformatf("%s: SOF inside a frame", name));
        rx_in_frame = 1;
        rx_words.delete();
        rx_words.push_back(word);
        rx_sof_time = now - tx_period;
        rx_sequence_open = 0;
        rx_last_sequence = 32'h0;
        if (occupied >= buffers) begin
          overruns++;
          fail($sformatf("%s: receive buffer overrun, frame arrived with %0d of %0d buffers in use", name, occupied, buffers));
        end
        occupied++;
        if (occupied > peak_occupied)
          peak_occupied = occupied;
        return;
      end
      if (is_eof(word)) begin
        if (!rx_in_frame) begin
          if (!protocol_errors_allowed)
            fail($sformatf("%s: EOF outside a frame", name));
          return;
        end
        rx_words.push_back(word);
        rx_in_frame = 0;
        frame_end(now);
        return;
      end
      if (rx_in_frame) begin
        if (!protocol_errors_allowed)
          fail($sformatf("%s: ordered set %s inside a frame", name, word_name(word)));
        else
          rx_words.push_back(word);
        return;
      end
      if (is_fill(word)) begin
        if (rx_sequence_open) begin
          rx_sequence_open = 0;
          fill_after_sequence_count++;
          fill_after_sequence_time = now - tx_period;
        end
        return;
      end
      if (word == OS_RRDY) begin
        rrdy_received++;
        if (credit_on)
          credit++;
        rx_last_sequence = 32'h0;
        rx_sequence_open = 0;
        deliver(ITEM_RRDY, word, null, now);
        return;
      end
      if (is_primitive_sequence(word)) begin
        rx_sequence_open = 1;
        if (word != rx_last_sequence)
          deliver(ITEM_SEQUENCE, word, null, now);
        rx_last_sequence = word;
        return;
      end
      rx_last_sequence = 32'h0;
      deliver(ITEM_OTHER, word, null, now);
    endfunction
  endclass

endpackage
