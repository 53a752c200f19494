// Thionville-FCJ stream scoreboard

package fcj_scoreboard_pkg;

  import fcj_pkg::*;
  import fcj_tb_pkg::*;

  // Compares what one transmit port sends with what the reference model expects of its direction.
  // Frames and primitive sequences keep their order; injected and released frames float; R_RDYs are
  // counted, because the model knows how many are removed but not which.
  class tb_stream_check;
    string       name;
    tb_item      expected[$];
    int unsigned rrdy_expected;
    int unsigned rrdy_seen;
    int unsigned rrdy_drops_expected;
    int unsigned rrdy_drops_optional;
    int unsigned frames_expected;
    int unsigned frames_matched;
    int unsigned frames_lost;
    int unsigned frames_cut;
    int unsigned frames_extra;
    int unsigned frames_wrong;
    real         latency_bound_ns;
    real         latency_worst_ns;
    int unsigned latency_checked;
    realtime     last_floating_out;
    int unsigned last_floating_words;
    int unsigned lookahead;

    function new(string name_in);
      name = name_in;
      rrdy_expected = 0;
      rrdy_seen = 0;
      rrdy_drops_expected = 0;
      rrdy_drops_optional = 0;
      frames_expected = 0;
      frames_matched = 0;
      frames_lost = 0;
      frames_cut = 0;
      frames_extra = 0;
      frames_wrong = 0;
      latency_bound_ns = 1.0e9;
      latency_worst_ns = 0;
      latency_checked = 0;
      last_floating_out = -1.0e6;
      last_floating_words = 0;
      lookahead = 64;
      pair_ns = 1.177;
      next_may_corrupt = 0;
      log_on = 0;
    endfunction

    realtime     rrdy_times[$];
    bit          next_may_corrupt;

    // the last frame taken, for directed cases that judge its edit themselves
    int unsigned last_tag;
    tb_frame     last_frame;

    // every frame seen while the log is on, matched or not
    bit          log_on;
    tb_frame     seen_log[$];

    // forget injected frames that were allowed but never sent
    function void drop_floating();
      for (int i = 0; i < expected.size(); i++)
        if (expected[i].floating && expected[i].may_lose) begin
          expected.delete(i);
          i--;
        end
    endfunction

    function void expect_item(tb_item item);
      realtime entered;
      entered = item.kind == ITEM_FRAME ? item.frame.in_time : item.time_ns;
      foreach (window_from[i])
        if (entered >= window_from[i] && entered <= window_to[i]) begin
          if (item.kind == ITEM_RRDY)
            rrdy_drops_optional++;
          item.may_lose = 1;
          item.may_cut = 1;
          item.exempt = 1;
        end
      foreach (damage_from[i])
        if (entered >= damage_from[i] && entered <= damage_to[i])
          item.may_damage = 1;
      if (next_may_corrupt && item.kind == ITEM_FRAME) begin
        next_may_corrupt = 0;
        item.may_corrupt = 1;
        item.may_lose = 1;
        item.exempt = 1;
      end
      if (item.kind == ITEM_RRDY) begin
        rrdy_expected++;
        rrdy_times.push_back(item.time_ns);
        if (rrdy_times.size() > 4096)
          void'(rrdy_times.pop_front());
        return;
      end
      if (item.kind == ITEM_FRAME)
        frames_expected++;
      expected.push_back(item);
    endfunction

    // everything that entered the block from start_ns on may be lost or cut by a reset
    realtime     window_from[$];
    realtime     window_to[$];

    function bit in_window(realtime entered);
      foreach (window_from[i])
        if (entered >= window_from[i] && entered <= window_to[i])
          return 1;
      return 0;
    endfunction

    function void mark_window(realtime start_ns, realtime end_ns);
      window_from.push_back(start_ns);
      window_to.push_back(end_ns);
      foreach (expected[i]) begin
        realtime entered;
        entered = expected[i].kind == ITEM_FRAME ? expected[i].frame.in_time : expected[i].time_ns;
        if (entered >= start_ns && entered <= end_ns) begin
          expected[i].may_lose = 1;
          expected[i].may_cut = 1;
          expected[i].exempt = 1;
        end
      end
      foreach (rrdy_times[i])
        if (rrdy_times[i] >= start_ns && rrdy_times[i] <= end_ns)
          rrdy_drops_optional++;
    endfunction

    // Everything that enters from start_ns to end_ns may meet an overflow of the editor: frames may be lost, cut,
    // merged or short of words, and R_RDYs may be lost.
    realtime     damage_from[$];
    realtime     damage_to[$];

    function void mark_damage(realtime start_ns, realtime end_ns);
      mark_window(start_ns, end_ns);
      damage_from.push_back(start_ns);
      damage_to.push_back(end_ns);
      foreach (expected[i]) begin
        realtime entered;
        entered = expected[i].kind == ITEM_FRAME ? expected[i].frame.in_time : expected[i].time_ns;
        if (entered >= start_ns && entered <= end_ns)
          expected[i].may_damage = 1;
      end
    endfunction

    // Judge the R_RDYs so far and start counting afresh, so that the losses allowed in a later overflow window
    // cannot hide a loss before it. The stream must have drained.
    function void settle_rrdy(bit losses_allowed);
      if (!losses_allowed && rrdy_seen + rrdy_drops_expected + rrdy_drops_optional < rrdy_expected)
        fail($sformatf("%s: %0d R_RDYs sent into the block and %0d came out, with only %0d to be removed", name,
                       rrdy_expected, rrdy_seen, rrdy_drops_expected + rrdy_drops_optional));
      if (rrdy_seen + rrdy_drops_expected > rrdy_expected)
        fail($sformatf("%s: %0d R_RDYs sent into the block and %0d came out, but %0d were to be removed", name,
                       rrdy_expected, rrdy_seen, rrdy_drops_expected));
      rrdy_expected = 0;
      rrdy_seen = 0;
      rrdy_drops_expected = 0;
      rrdy_drops_optional = 0;
      rrdy_times.delete();
    endfunction

    // overflow losses
    function void drop_damaged();
      for (int i = 0; i < expected.size(); i++)
        if (expected[i].may_damage) begin
          if (expected[i].kind == ITEM_FRAME)
            frames_lost++;
          expected.delete(i);
          i--;
        end
    endfunction

    function int unsigned pending_frames();
      int unsigned count;
      count = 0;
      foreach (expected[i])
        if (expected[i].kind == ITEM_FRAME && !expected[i].may_lose)
          count++;
      return count;
    endfunction

    // an item that the port has sent
    function void observe(tb_item seen);
      int found;
      string why;
      if (log_on && seen.kind == ITEM_FRAME)
        seen_log.push_back(seen.frame);
      if (seen.kind == ITEM_RRDY) begin
        rrdy_seen++;
        if (rrdy_seen > rrdy_expected)
          fail($sformatf("%s: R_RDY number %0d was never sent into the block", name, rrdy_seen));
        return;
      end

      // find the item: the first ordered one that may not be lost, else a floating one anywhere, so that a
      // frame of the link that looks like an injected one is not taken for it
      found = -1;
      why = "";
      begin
        int ordered;
        int floating_found;
        ordered = 0;
        floating_found = -1;
        for (int i = 0; i < expected.size(); i++) begin
          string reason;
          if (expected[i].floating) begin
            if (floating_found < 0 && mismatch(expected[i], seen) == "")
              floating_found = i;
            continue;
          end
          reason = mismatch(expected[i], seen);
          if (ordered == 0)
            why = reason;
          if (reason == "") begin
            found = i;
            break;
          end
          ordered++;
          if (!expected[i].may_lose || ordered >= lookahead)
            break;
        end
        if (found < 0)
          found = floating_found;

        // else the first damaged frame
        for (int i = 0; found < 0 && seen.kind == ITEM_FRAME && i < expected.size(); i++) begin
          if (expected[i].floating)
            continue;
          if (expected[i].kind == ITEM_FRAME && expected[i].may_damage)
            found = i;
          else if (!expected[i].may_lose)
            break;
        end
      end

      if (found < 0) begin
        frames_extra += seen.kind == ITEM_FRAME;
        if (expected.size() == 0)
          fail($sformatf("%s: unexpected %s", name, seen.show()));
        else
          fail($sformatf("%s: %s; expected %s (%s)", name, seen.show(), expected[0].show(), why));

        // take the differing frame as the one expected, so that one fault gives one error
        for (int i = 0; i < expected.size(); i++)
          if (!expected[i].floating) begin
            if (expected[i].kind == seen.kind) begin
              expected.delete(i);
              frames_wrong += seen.kind == ITEM_FRAME;
            end
            break;
          end
        return;
      end

      // items skipped over were lost in a reset
      for (int i = 0; i < found; i++) begin
        if (!expected[i].floating) begin
          if (expected[i].kind == ITEM_FRAME)
            frames_lost++;
          expected.delete(i);
          found--;
          i--;
        end
      end
      check_timing(expected[found], seen);
      if (seen.kind == ITEM_FRAME) begin
        last_tag = expected[found].frame.tag;
        last_frame = seen.frame;
        frames_matched++;
        if (seen.frame.eof != expected[found].frame.eof && is_eofa(seen.frame.eof))
          frames_cut++;
      end
      expected.delete(found);
    endfunction

    function string mismatch(tb_item want, tb_item seen);
      string why;
      if (want.kind != seen.kind)
        return $sformatf("kind %s", seen.kind.name());
      if (want.kind == ITEM_SEQUENCE || want.kind == ITEM_OTHER)
        return want.word == seen.word ? "" : $sformatf("word %08h", seen.word);
      if (want.loose)
        return loose_differs(want.frame, seen.frame);
      why = want.frame.differs(seen.frame);
      if (why.substr(0, 2) == "CRC" && want.crc_any_bad && !seen.frame.crc_ok())
        why = "";
      if (why != "" && want.may_cut && cut_prefix(want.frame, seen.frame))
        return "";

      // A frame cut before the word after its sixth header word asked for no lookup, so it leaves unedited.
      // A cut on the transmit side can still show the edited header, which the check above accepts.
      if (why != "" && want.may_cut && want.original != null && seen.frame.body_words < 7 &&
          cut_prefix(want.original, seen.frame))
        return "";
      if (why != "" && want.may_cut && want.either_edit && want.original != null && cut_prefix(want.original, seen.frame))
        return "";
      if (why != "" && want.may_cut && want.either_edit && want.alternate != null &&
          cut_prefix(want.alternate, seen.frame))
        return "";
      if (why != "" && want.may_corrupt && seen.frame.size() == want.frame.size())
        return "";
      if (why != "" && want.either_edit && want.original != null && want.original.differs(seen.frame) == "")
        return "";
      if (why != "" && want.either_edit && want.alternate != null && want.alternate.differs(seen.frame) == "")
        return "";
      if (why != "" && want.either_slot && want.alternate.differs(seen.frame) == "")
        return "";
      return why;
    endfunction

    // an injected frame: the fields that the specification fixes
    function string loose_differs(tb_frame want, tb_frame seen);
      if (seen.truncated || seen.payload.size() != want.payload.size())
        return $sformatf("length %0d", seen.size());
      if (seen.r_ctl() != want.r_ctl())
        return $sformatf("R_CTL %02h", seen.r_ctl());
      if (seen.ox_id() != want.ox_id() || seen.key() != want.key())
        return $sformatf("exchange %010h", seen.key());
      if (seen.header[4] != want.header[4])
        return $sformatf("OX_ID and RX_ID %08h, expected %08h", seen.header[4], want.header[4]);
      if (seen.header[3] != {8'(want.header[3][31:24] + 8'd1), 24'h0})
        return $sformatf("SEQ_ID, DF_CTL and SEQ_CNT %08h", seen.header[3]);
      if (seen.header[5] != 32'h0)
        return $sformatf("parameter %08h", seen.header[5]);
      if (!seen.crc_ok())
        return "bad CRC";
      return "";
    endfunction

    // a frame cut by a reset: its words so far, then EOFa
    function bit cut_prefix(tb_frame want, tb_frame seen);
      bit [31:0] want_words[$];
      bit [31:0] seen_words[$];
      want.words(want_words);
      seen.words(seen_words);
      if (seen.truncated) begin
        seen_words.delete();
        seen_words.push_back(seen.sof);
        for (int i = 0; i < 6 && seen.header[i] != 0; i++)
          seen_words.push_back(seen.header[i]);
        seen_words.push_back(seen.eof);
      end
      if (!is_eofa(seen_words[$]))
        return 0;
      if (seen_words.size() > want_words.size())
        return 0;
      for (int i = 0; i + 1 < seen_words.size(); i++)
        if (seen_words[i] != want_words[i] && i + 2 < seen_words.size())
          return 0;
      return 1;
    endfunction

    function void check_timing(tb_item want, tb_item seen);
      real latency;
      if (want.kind != ITEM_FRAME)
        return;
      if (want.floating) begin
        last_floating_out = seen.time_ns;
        last_floating_words = want.frame.size();
        return;
      end
      latency = seen.time_ns - want.frame.in_time;
      if (want.exempt || want.untimed)
        return;

      // frames behind a held, released or injected frame are exempt until the hold buffer has drained at
      // four words per minimum-size frame of 15 word times, which is 2.2 ns per word held at line rate
      if (want.frame.in_time < last_floating_out + 2.3 * last_floating_words + 50.0)
        return;
      foreach (expected[i])
        if (expected[i].floating && expected[i].kind == ITEM_FRAME && expected[i].frame.in_time <= want.frame.in_time)
          return;
      latency_checked++;
      if (latency - bound_extra(want.frame) > latency_worst_ns)
        latency_worst_ns = latency - bound_extra(want.frame);
      if (latency > latency_bound_ns + bound_extra(want.frame))
        fail($sformatf("%s: frame tag %0d took %.3f ns port to port, over the bound of %.3f ns", name, want.frame.tag,
                       latency, latency_bound_ns + bound_extra(want.frame)));
    endfunction

    // The transmit side starts a frame once its EOF is written or 8 entries are buffered, so a frame of
    // more than 5 pairs may wait for up to 3 more pairs at the receive rate. Each cycle that the sender
    // stalls inside the frame adds one receive cycle.
    real pair_ns;

    function real bound_extra(tb_frame frame);
      int unsigned pairs;
      pairs = (frame.size() + 1) / 2;
      if (pairs > 8)
        pairs = 8;
      return (pairs > 5 ? (pairs - 5) * pair_ns : 0.0) + frame.stalls.size() * pair_ns;
    endfunction

    // what is still owed at the end of a run
    function void finish(bit drained);
      int unsigned owed_frames;
      owed_frames = 0;
      foreach (expected[i]) begin
        if (expected[i].may_lose) begin
          if (expected[i].kind == ITEM_FRAME)
            frames_lost++;
          continue;
        end
        owed_frames++;
        if (owed_frames <= 3)
          fail($sformatf("%s: never sent %s", name, expected[i].show()));
      end
      if (drained && rrdy_seen + rrdy_drops_expected + rrdy_drops_optional < rrdy_expected)
        fail($sformatf("%s: %0d R_RDYs sent into the block and %0d came out, with only %0d to be removed", name,
                       rrdy_expected, rrdy_seen, rrdy_drops_expected + rrdy_drops_optional));
      if (drained && rrdy_seen + rrdy_drops_expected > rrdy_expected)
        fail($sformatf("%s: %0d R_RDYs sent into the block and %0d came out, but %0d were to be removed", name,
                       rrdy_expected, rrdy_seen, rrdy_drops_expected));
      note($sformatf("%s: %0d frames matched, %0d wrong, %0d lost, %0d cut, %0d R_RDYs of %0d, worst latency %.3f ns over %0d frames",
                     name, frames_matched, frames_wrong, frames_lost, frames_cut, rrdy_seen, rrdy_expected, latency_worst_ns,
                     latency_checked));
    endfunction
  endclass

endpackage
