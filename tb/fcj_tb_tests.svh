// Thionville-FCJ bench tests

  int unsigned next_tag = 1;

  // configuration commands, each answered in order on the event stream
  bit [7:0] cfg_tag = 8'h00;

  task automatic cfg_command(input bit [7:0] opcode, input bit [15:0] address, input bit [31:0] data,
                             input bit [63:0] extra[$], input bit [7:0] status, output tb_response response);
    bit [63:0] beats[$];
    cfg_tag++;
    beats.push_back({opcode, cfg_tag, address, data});
    foreach (extra[i])
      beats.push_back(extra[i]);
    response = model.expect_response(opcode, cfg_tag, address, status);
    cfg_send(beats, 8'hFF);
  endtask

  // wait for every outstanding response
  task automatic wait_responses(int unsigned limit_cycles = 3000);
    int unsigned waited;
    waited = 0;
    while (model.responses.size() > 0 && waited < limit_cycles) begin
      @(posedge fab_clk);
      waited++;
    end
    if (model.responses.size() > 0)
      fail($sformatf("%0d configuration responses missing after %0d fab_clk cycles", model.responses.size(), waited));
  endtask

  task automatic reg_write(bit [15:0] address, bit [31:0] value, bit [7:0] status = STATUS_OK);
    tb_response response;
    bit [63:0] none[$];
    cfg_command(OP_REG_WRITE, address, value, none, status, response);
  endtask

  task automatic reg_read(bit [15:0] address, bit [31:0] value, data_check_t check = DATA_EXACT,
                          bit [31:0] high = 32'h0);
    tb_response response;
    bit [63:0] none[$];
    cfg_command(OP_REG_READ, address, 32'h0, none, STATUS_OK, response);
    response.check = check;
    response.data.push_back({32'h0, value});
    response.low = {32'h0, value};
    response.high = {32'h0, high};
  endtask

  task automatic rule_write(int direction, int slot, rule_control_t control, bit [191:0] value, bit [191:0] mask,
                            bit [63:0] rewrite = 64'h0);
    tb_response response;
    bit [63:0] beats[$];
    for (int i = 0; i < 3; i++)
      beats.push_back(value[64*i +: 64]);
    for (int i = 0; i < 3; i++)
      beats.push_back(mask[64*i +: 64]);
    beats.push_back(rewrite);
    cfg_command(OP_RULE_WRITE, 16'({direction[0], slot[3:0]}), 32'(control), beats,
                slot < MODEL_RULES ? STATUS_OK : STATUS_ADDRESS, response);
    if (slot < MODEL_RULES) begin
      model.rule_control[direction][slot] = control;
      model.rule_value[direction][slot] = value;
      model.rule_mask[direction][slot] = mask;
      model.rule_rewrite[direction][slot] = rewrite;
    end
  endtask

  task automatic counter_read(int unsigned index, bit clear);
    tb_response response;
    bit [63:0] none[$];
    cfg_command(clear ? OP_COUNTER_READ_CLEAR : OP_COUNTER_READ, 16'(index), 32'h0, none, STATUS_OK, response);
    response.check = DATA_COUNTER;
    response.counter_index = index;
    response.counter_clear = clear;
    // A frame is counted after its jam decision, which precedes its SOF on the transmit port, and the update
    // waits at most four updates of 5 cycles in the counters' queue, so a frame that entered more than the
    // port-to-port bound plus 30 ns before the read must be in it. A later one may or may not be.
    response.low = model.counted_before(index, $realtime - latency_bound() * period_ns - 30.0);
  endtask

  task automatic inject_error(int unsigned buffer, bit double_bit);
    tb_response response;
    bit [63:0] none[$];
    cfg_command(OP_INJECT_ERROR, 16'(buffer), 32'(double_bit), none, STATUS_OK, response);
  endtask

  // link control of both directions
  task automatic configure_links(bit [7:0] credit, bit track, bit fill_two);
    link_control_t control;
    control = '0;
    control.bb_credit = credit;
    control.track_enable = track;
    control.fill_two = fill_two;
    for (int d = 0; d < 2; d++) begin
      model.link_control[d] = control;
      reg_write(REG_LINK_CONTROL + 16'(d), 32'(control));
    end
    for (int d = 0; d < 2; d++)
      reg_read(REG_LINK_CONTROL + 16'(d), 32'(control));
    wait_responses();
    model.close_config_window($realtime);
  endtask

  // resets: each held for at least the specification's minimum, counted in cycles of its own clock
  int unsigned reset_core_cycles = 4;
  int unsigned reset_fab_cycles = 4;
  int unsigned reset_phy_cycles = 2;
  int unsigned clear_cycles = 256;

  initial begin
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    rst_rxa_n = 1'b0;
    rst_rxb_n = 1'b0;
    rst_tx_n = 1'b0;
  end

  task automatic reset_all();
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    rst_rxa_n = 1'b0;
    rst_rxb_n = 1'b0;
    rst_tx_n = 1'b0;
    repeat (reset_core_cycles + 20) @(posedge core_clk);
    repeat (reset_phy_cycles + 10) @(posedge rxa_clk);
    #(rng.below(1000) * 0.001);
    rst_rxa_n = 1'b1;
    #(rng.below(1000) * 0.001);
    rst_rxb_n = 1'b1;
    #(rng.below(1000) * 0.001);
    rst_tx_n = 1'b1;
    @(posedge fab_clk);
    #(0.1);
    rst_fab_n = 1'b1;
    rst_core_n = 1'b1;
  endtask

  // wait until the configuration port takes beats and the table clear has ended
  task automatic wait_ready();
    int unsigned waited;
    waited = 0;
    while (cfg_tready !== 1'b1 && waited < 2000) begin
      @(posedge fab_clk);
      waited++;
    end
    if (cfg_tready !== 1'b1)
      fail("cfg_tready stayed low after reset");
    repeat (clear_cycles + 16) @(posedge core_clk);
  endtask

  // link partner settings for a credit loop: each partner's buffers are the other's credit
  task automatic set_credit(int unsigned buffers_a, int unsigned buffers_b);
    port_a.buffers = buffers_a;
    port_b.buffers = buffers_b;
    port_a.credit_on = 1;
    port_a.credit = buffers_b;
    port_b.credit_on = 1;
    port_b.credit = buffers_a;
  endtask

  // wait until both partners have sent everything and both streams have delivered it
  task automatic drain(real limit_ns);
    realtime start;
    start = $realtime;
    while ($realtime - start < limit_ns &&
           (!port_a.idle() || !port_b.idle() || stream[DIR_AB].pending_frames() > 0 || stream[DIR_BA].pending_frames() > 0))
      @(posedge core_clk);
    repeat (300) @(posedge core_clk);
  endtask

  // verdict of the run
  task automatic finish_run();
    wait_responses();
    for (int i = 0; i < 1000 && model.events_outstanding() > 0; i++)
      @(posedge core_clk);
    repeat (100) @(posedge core_clk);
    stream[DIR_AB].finish(1);
    stream[DIR_BA].finish(1);
    model.finish();
    if (port_a.overruns + port_b.overruns > 0)
      fail($sformatf("receive buffer overruns: port A %0d, port B %0d", port_a.overruns, port_b.overruns));
    note($sformatf("core cycles %0d, port A sent %0d frames and %0d R_RDYs, port B sent %0d frames and %0d R_RDYs",
                   core_cycles, port_a.frames_sent, port_a.rrdy_sent, port_b.frames_sent, port_b.rrdy_sent));
    if (tests_follow) begin
      note($sformatf("test %s done, %0d errors so far", current_test, errors));
      return;
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // Port-to-port bound of a minimum-size frame, from the receive port's sampling edge to the edge that
  // puts its SOF on the transmit port:
  //   receive buffer: the specification's L_rx of 4 x 1.177 + 3 x 1.0 + 5 x 1.0 = 12.7 ns
  //   core: the specification's 24 cycles
  //   transmit buffer: the rest of the frame (4 more pairs) written at the receive rate, the EOF count's
  //     crossing (1.0 ns, two stages and one more read cycle), three entries fetched, the output register
  //   six fill words already started: 3 tx cycles
  // Longer frames add up to 3 pairs, because the transmit side starts on 8 buffered entries.
  real slow_ns = 1.177;

  function automatic real latency_bound();
    real rx_buffer;
    real tx_buffer;
    rx_buffer = 4.0 * slow_ns + 3.0 * 1.0 + 5.0 * 1.0;
    tx_buffer = 4.0 * slow_ns + 1.0 + 3.0 * slow_ns + 3.0 * slow_ns + slow_ns;
    return rx_buffer + 24.0 * 1.0 + tx_buffer + 3.0 * slow_ns;
  endfunction

  // start of every run: reset, configuration, partners on
  task automatic bring_up(bit track = 1, bit [7:0] credit = 8'd32);
    reset_all();
    wait_ready();
    drive_on = 1;
    monitor_on = 1;
    evt_check_on = 1;
    stream[DIR_AB].latency_bound_ns = latency_bound() * period_ns;
    stream[DIR_BA].latency_bound_ns = latency_bound() * period_ns;
    reg_read(REG_ID, {24'h46434A, 8'(MODEL_RULES)});
    reg_read(REG_STATUS, 32'h0);
    configure_links(credit, track, 1'b0);
  endtask

  // an exchange identity for generated traffic: node picks the N_Port on each side
  function automatic bit [23:0] node_id(int side, int node);
    return side == 0 ? (24'h01_0A_10 + 24'(node)) : (24'h02_0B_20 + 24'(node));
  endfunction

  // next SEQ_CNT of each generated exchange
  bit [15:0] sequence_counts[bit [39:0]];

  // a frame of an exchange; side 0 is port A's device, side 1 port B's
  function automatic tb_frame exchange_frame(int direction, int originator_side, int node, bit [15:0] ox_id,
                                             int unsigned payload_words, bit [7:0] r_ctl = 8'h06,
                                             bit bad_crc = 0);
    tb_frame frame;
    bit responder;
    frame = new();
    responder = (direction == DIR_AB) != (originator_side == 0);
    frame.tag = next_tag++;
    frame.sof = OS_SOFN3;
    frame.eof = OS_EOFN;
    frame.header[0] = {r_ctl, node_id(direction == DIR_AB ? 1 : 0, node)};
    frame.header[1] = {8'h00, node_id(direction == DIR_AB ? 0 : 1, node)};
    frame.header[2] = {8'h08, 24'h09_0000};
    frame.header[2][FCTL_EXCHANGE_CONTEXT] = responder;
    frame.header[3] = {8'(ox_id), 8'h00, 16'(frame.tag)};
    frame.header[4] = {ox_id, responder ? 16'(ox_id ^ 16'h5A5A) : 16'hFFFF};
    frame.header[5] = {8'(direction + 1), 24'(frame.tag)};

    // each frame ends its sequence, so the next one of the exchange is in sequence with the count that follows
    if (!sequence_counts.exists(frame.key()))
      sequence_counts[frame.key()] = 16'h0;
    frame.header[3][15:0] = sequence_counts[frame.key()];
    sequence_counts[frame.key()]++;
    for (int i = 0; i < payload_words; i++)
      frame.payload.push_back(rng.next());
    frame.crc_bad = bad_crc;
    frame.seal();
    return frame;
  endfunction

  // a frame that ends after its header, so it carries no CRC and asks for no lookup
  function automatic tb_frame short_frame(int direction, int node, bit [15:0] ox_id);
    tb_frame frame;
    frame = exchange_frame(direction, direction == DIR_AB ? 0 : 1, node, ox_id, 0);
    frame.truncated = 1;
    frame.crc = 32'h0;
    return frame;
  endfunction

  // random traffic of both directions: exchanges of a few nodes, sizes up to the given payload
  task automatic queue_traffic(int unsigned count, int unsigned payload_max, int unsigned bad_crc_percent = 0);
    for (int i = 0; i < count; i++) begin
      int node;
      int side;
      bit [15:0] ox_id;
      node = rng.below(4);
      side = rng.below(2);
      ox_id = 16'(rng.below(32));
      port_a.send(exchange_frame(DIR_AB, side, node, ox_id, rng.chance(70) ? 0 : rng.below(payload_max + 1), 8'h06,
                                 rng.chance(bad_crc_percent)));
      side = rng.below(2);
      ox_id = 16'(rng.below(32));
      port_b.send(exchange_frame(DIR_BA, side, node, ox_id, rng.chance(70) ? 0 : rng.below(payload_max + 1), 8'h06,
                                 rng.chance(bad_crc_percent)));
    end
  endtask

  // a rule slot that matches header words under a mask
  function automatic rule_control_t rule(bit [2:0] action, bit [1:0] condition = COND_ANY, bit [2:0] rewrite_word = 0,
                                         bit [7:0] param = 0);
    rule_control_t control;
    control = '0;
    control.enable = 1;
    control.action = action;
    control.condition = condition;
    control.rewrite_word = rewrite_word;
    control.param = param;
    return control;
  endfunction

  // read back every hit count and both link controls once traffic has stopped
  task automatic check_registers();
    if (!model.hits_exact) begin
      note("hit counts: not compared, because a clear or a configuration change made them uncertain");
      return;
    end
    for (int d = 0; d < 2; d++)
      for (int s = 0; s < MODEL_RULES; s++)
        reg_read(REG_HIT_COUNT + 16'(16 * d + s), model.hit_count[d][s]);
    wait_responses();
  endtask

  // read every counter that traffic touched and compare exactly
  task automatic check_counters();
    if (!model.counts_exact) begin
      note("counters: not compared, because a reset or a clear made the counts uncertain");
      return;
    end
    for (int index = 0; index < 256; index++)
      if (model.frame_count[index] != 0 || index == 8'h10 || index == 8'h20)
        counter_read(index, 0);
    wait_responses();
  endtask

  // sustained minimum-size frames in both directions
  task automatic test_workload();
    int unsigned frames;
    real slot_ns;
    int unsigned offered;
    int unsigned delivered;
    bit [191:0] value;
    bit [191:0] mask;
    frames = 300;
    watchdog_ns = 12000.0;
    model.policy[EV_UNEXPECTED] = POLICY_ALLOW;
    bring_up();

    // rewrite CS_CTL of every fourth frame in both directions
    value = '0;
    mask = '0;
    mask[32 * 5 +: 2] = 2'b11;
    rule_write(DIR_AB, 0, rule(ACT_REWRITE, COND_ANY, 3'd1), value, mask, {32'hFF00_0000, 32'h5A00_0000});
    rule_write(DIR_BA, 0, rule(ACT_REWRITE, COND_ANY, 3'd1), value, mask, {32'hFF00_0000, 32'hA500_0000});
    wait_responses();

    set_credit(32, 32);
    port_a.release_min = 20.0;
    port_a.release_max = 40.0;
    port_b.release_min = 20.0;
    port_b.release_max = 40.0;
    for (int i = 0; i < frames; i++) begin
      port_a.send(exchange_frame(DIR_AB, i % 3 == 2, i % 4, 16'(i % 64), 0));
      port_b.send(exchange_frame(DIR_BA, i % 3 != 2, i % 4, 16'(i % 64), 0));
    end
    note($sformatf("workload: %0d minimum-size frames each way with six fill words", frames));
    drain(6000.0);

    // one frame slot at line rate: 15 words at two words a receive cycle
    slot_ns = 7.5 * rx_period_nominal;
    offered = 0;
    // a frame that came out in its place counts as delivered; its content is judged separately
    delivered = stream[DIR_AB].frames_matched + stream[DIR_BA].frames_matched + stream[DIR_AB].frames_wrong +
                stream[DIR_BA].frames_wrong;
    offered += int'((port_a.last_sof_time - port_a.first_sof_time) / slot_ns + 0.5) + 1;
    offered += int'((port_b.last_sof_time - port_b.first_sof_time) / slot_ns + 0.5) + 1;
    if (offered < 2 * frames)
      offered = 2 * frames;
    $display("FIGURE line_rate_pct %.2f", 100.0 * delivered / offered);
    $display("FIGURE cycles %0d", core_cycles);
    check_registers();
    check_counters();
    finish_run();
  endtask

  // back-to-back 8-word and minimum-size frames with two fill words
  task automatic test_short_frames();
    watchdog_ns = 10000.0;
    model.policy[EV_UNEXPECTED] = POLICY_ALLOW;
    bring_up();
    configure_links(8'd32, 1'b1, 1'b1);
    port_a.gap_min = 2;
    port_a.gap_max = 2;
    port_b.gap_min = 2;
    port_b.gap_max = 2;
    port_a.gap_target = 2;
    port_b.gap_target = 2;
    for (int i = 0; i < 160; i++) begin
      if ((i / 8) % 2 == 0) begin
        port_a.send(short_frame(DIR_AB, i % 4, 16'(i)));
        port_b.send(short_frame(DIR_BA, i % 4, 16'(i)));
      end else begin
        port_a.send(exchange_frame(DIR_AB, 0, i % 4, 16'(i), 0));
        port_b.send(exchange_frame(DIR_BA, 1, i % 4, 16'(i), 0));
      end
    end
    note("short frames: 160 each way, 8-word and 9-word frames in runs of 8, two fill words");
    drain(5000.0);
    check_counters();
    finish_run();
  endtask

  // each action of a rule slot, on directed frames of node 7 that background traffic never uses
  task automatic test_rules();
    bit [191:0] value;
    bit [191:0] mask;
    tb_frame frame;
    tb_response response;
    bit [63:0] beats[$];
    watchdog_ns = 30000.0;
    model.policy[EV_UNEXPECTED] = POLICY_ALLOW;
    bring_up();
    set_credit(32, 32);

    for (int d = 0; d < 2; d++) begin
      int sender_side;
      sender_side = d == DIR_AB ? 0 : 1;

      // first phase, match on R_CTL: slot 0 counts 0x07, slot 1 rewrites 0x0B, slot 2 withholds credit on 0x08,
      // slot 3 holds 0x09
      value = '0;
      mask = '0;
      mask[31:24] = 8'hFF;
      value[31:24] = 8'h07;
      rule_write(d, 0, rule(ACT_COUNT), value, mask);
      value[31:24] = 8'h0B;
      rule_write(d, 1, rule(ACT_REWRITE, COND_ANY, 3'd3), value, mask, {32'hFF00_00FF, 32'hEE00_0042});
      value[31:24] = 8'h08;
      rule_write(d, 2, rule(ACT_CREDIT), value, mask);
      value[31:24] = 8'h09;
      rule_write(d, 3, rule(ACT_REORDER), value, mask);
      wait_responses();
      note($sformatf("rules: direction %0d, slots 0 to 3 written for count, rewrite, credit and reorder", d));

      // count only, and rewrite with the CRC regenerated or left bad
      for (int i = 0; i < 4; i++) begin
        queue_directed(d, exchange_frame(d, sender_side, 7, 16'(16'h700 + i), i, 8'h07));
        queue_directed(d, exchange_frame(d, sender_side, 7, 16'(16'h710 + i), i * 3, 8'h0B, i == 2));
      end
      drain(2000.0);

      // move the rewrite to the parameter word, the highest word that a rule can edit
      value[31:24] = 8'h0B;
      rule_write(d, 1, rule(ACT_REWRITE, COND_ANY, 3'd5), value, mask, {32'h00FF_FF00, 32'h0012_3400});
      wait_responses();
      for (int i = 0; i < 2; i++)
        queue_directed(d, exchange_frame(d, sender_side, 7, 16'(16'h718 + i), i, 8'h0B));
      drain(2000.0);

      // credit loss: each hit takes one R_RDY from the receiver's stream for good; one at a time, so that
      // the previous removal has ended and the action is admissible
      for (int i = 0; i < 3; i++) begin
        queue_directed(d, exchange_frame(d, sender_side, 7, 16'(16'h720 + i), 0, 8'h08));
        drain(2000.0);
      end

      // hold one frame while later ones overtake it
      queue_directed(d, exchange_frame(d, sender_side, 7, 16'h730, 20, 8'h09));
      for (int i = 0; i < 12; i++)
        queue_directed(d, exchange_frame(d, sender_side, 6, 16'(16'h740 + i), 0));
      drain(3000.0);

      // the hold buffer has drained, so a second, longer hold must be admitted as the first was
      queue_directed(d, exchange_frame(d, sender_side, 7, 16'h731, 150, 8'h09));
      for (int i = 0; i < 4; i++)
        queue_directed(d, exchange_frame(d, sender_side, 6, 16'(16'h74C + i), 0));
      drain(3000.0);

      // second phase: slot 0 now aborts a new exchange on 0x0A, and slot 3 of the other direction counts
      // the receiver's BA_ACC only while the abort is outstanding
      model.policy[EV_UNEXPECTED] = POLICY_FORBID;
      port_a.reply_abts = 1;
      port_b.reply_abts = 1;
      value = '0;
      mask = '0;
      mask[31:24] = 8'hFF;
      value[31:24] = 8'h0A;
      rule_write(d, 0, rule(ACT_ABTS, COND_NEW), value, mask);
      value[31:24] = RCTL_BA_ACC;
      rule_write(1 - d, 3, rule(ACT_COUNT, COND_ABORTING), value, mask);
      wait_responses();
      note($sformatf("rules: direction %0d, slot 0 rewritten for ABTS, slot 3 of the other direction for BA_ACC", d));
      queue_directed(d, exchange_frame(d, sender_side, 7, 16'h750, 0, 8'h0A));
      drain(3000.0);
      model.policy[EV_UNEXPECTED] = POLICY_ALLOW;
      port_a.reply_abts = 0;
      port_b.reply_abts = 0;
      if ((d == DIR_AB ? port_b.abts_received : port_a.abts_received) != 1)
        fail($sformatf("rules: direction %0d, %0d ABTS frames reached the receiver, expected 1", d,
                       d == DIR_AB ? port_b.abts_received : port_a.abts_received));
      check_registers();
    end

    // the exchange protocol's counterexamples, each as a directed case
    exchange_cases();

    // with BB_Credit 0 an ABTS rule is refused: one EV_ABTS_DROP for each frame that hits it, no ABTS
    configure_links(8'd0, 1'b1, 1'b0);
    value = '0;
    mask = '0;
    mask[31:24] = 8'hFF;
    value[31:24] = 8'h0A;
    for (int d = 0; d < 2; d++)
      rule_write(d, 0, rule(ACT_ABTS), value, mask);
    wait_responses();
    note("rules: ABTS rules with BB_Credit 0");
    for (int i = 0; i < 2; i++) begin
      queue_directed(DIR_AB, exchange_frame(DIR_AB, 0, 7, 16'(16'h760 + i), 0, 8'h0A));
      queue_directed(DIR_BA, exchange_frame(DIR_BA, 1, 7, 16'(16'h760 + i), 0, 8'h0A));
      drain(1000.0);
    end
    configure_links(8'd32, 1'b1, 1'b0);

    // packets that the configuration refuses, a slot and a hit count at RULES included
    rule_write(DIR_AB, MODEL_RULES, rule(ACT_COUNT), '0, '0);
    rule_write(DIR_BA, MODEL_RULES, rule(ACT_COUNT), '0, '0);
    cfg_command(OP_REG_READ, REG_HIT_COUNT + 16'(MODEL_RULES), 32'h0, beats, STATUS_ADDRESS, response);
    cfg_command(OP_REG_READ, REG_HIT_COUNT + 16'(16 + MODEL_RULES), 32'h0, beats, STATUS_ADDRESS, response);
    reg_write(REG_ID, 32'h0, STATUS_ADDRESS);
    reg_write(16'h0777, 32'h0, STATUS_ADDRESS);
    beats.delete();
    cfg_tag++;
    response = model.expect_response(8'h33, cfg_tag, 16'h0001, STATUS_OPCODE);
    beats.push_back({8'h33, cfg_tag, 16'h0001, 32'h0});
    cfg_send(beats, 8'hFF);
    beats.delete();
    cfg_tag++;
    response = model.expect_response(OP_REG_READ, cfg_tag, REG_ID, STATUS_LENGTH);
    beats.push_back({OP_REG_READ, cfg_tag, REG_ID, 32'h0});
    beats.push_back(64'h0);
    cfg_send(beats, 8'hFF);
    beats.delete();
    cfg_tag++;
    response = model.expect_response(OP_REG_READ, cfg_tag, REG_ID, STATUS_LENGTH);
    beats.push_back({OP_REG_READ, cfg_tag, REG_ID, 32'h0});
    cfg_send(beats, 8'h0F);
    reg_read(REG_PACKET_ERRORS, 32'd9);
    wait_responses();
    check_counters();

    // last, because it leaves the hit counts and the jam counts inexact
    slot_swap_sweep();
    finish_run();
  endtask

  // A rule slot is written as a whole, so a frame meets the old slot or the new one, never the old slot's match
  // with the new slot's action. AB's slot 1 swaps between two versions while frames of S_ID X stream through
  // it: version 0 matches X and rewrites CS_CTL, version 1 matches Y and rewrites the parameter's top byte. An X
  // frame must leave with CS_CTL rewritten or unedited; a rewritten parameter is a mix of the two versions.
  // Each phase writes version 1 and then version 0 back; from phase to phase the first write starts one fab
  // cycle later or the stream one core cycle later, so that the slot's loading edge meets every core cycle
  // around the headers' compare.
  task automatic slot_swap_sweep();
    rule_slot_t versions[2];
    bit [23:0] s_id[2];
    tb_frame sent[$];
    tb_frame whole[2];
    tb_frame seen;
    tb_frame mixed;
    string treatments;
    int unsigned phases;
    int unsigned waited;
    int unsigned mixes;

    // the two versions
    s_id[0] = node_id(0, 5);
    s_id[1] = node_id(0, 6);
    for (int v = 0; v < 2; v++) begin
      versions[v].control = rule(ACT_REWRITE, COND_ANY, v == 0 ? 3'd1 : 3'd5);
      versions[v].value = '0;
      versions[v].mask = '0;
      versions[v].value[32 +: 24] = s_id[v];
      versions[v].mask[32 +: 24] = 24'hFF_FFFF;
    end
    versions[0].rewrite = {32'hFF00_0000, 32'hA100_0000};
    versions[1].rewrite = {32'hFF00_0000, 32'hB200_0000};
    rule_write(DIR_AB, 1, versions[0].control, versions[0].value, versions[0].mask, versions[0].rewrite);
    wait_responses();
    model.slot_swap(DIR_AB, 1, versions, $realtime, 1.0e15);
    stream[DIR_AB].log_on = 1;
    note($sformatf("rules: slot swap, AB slot 1 between S_ID %06h rewriting CS_CTL and S_ID %06h rewriting %s",
                   s_id[0], s_id[1], "the parameter"));

    phases = 14;
    mixes = 0;
    for (int phase = 0; phase < phases; phase++) begin
      sent.delete();
      stream[DIR_AB].seen_log.delete();

      // eight X frames at line rate, and the two writes
      @(posedge fab_clk);
      fork
        begin
          repeat (phase % 2) @(posedge core_clk);
          for (int i = 0; i < 8; i++) begin
            sent.push_back(exchange_frame(DIR_AB, 0, 5, 16'(16'h07C0 + i), 0));
            port_a.send(sent[i]);
          end
        end
        begin
          repeat (2 + phase / 2) @(posedge fab_clk);
          rule_write(DIR_AB, 1, versions[1].control, versions[1].value, versions[1].mask, versions[1].rewrite);
          rule_write(DIR_AB, 1, versions[0].control, versions[0].value, versions[0].mask, versions[0].rewrite);
        end
      join
      wait_responses();
      waited = 0;
      while ((!port_a.idle() || stream[DIR_AB].pending_frames() > 0) && waited < 2000) begin
        @(posedge core_clk);
        waited++;
      end

      // each frame as version 0 (0) or version 1 (1) leaves it, a mix (x), anything else (?) or missing (-)
      treatments = "";
      foreach (sent[i]) begin
        seen = null;
        foreach (stream[DIR_AB].seen_log[k])
          if (stream[DIR_AB].seen_log[k].header[5][23:0] == sent[i].tag[23:0] &&
              stream[DIR_AB].seen_log[k].s_id() == s_id[0])
            seen = stream[DIR_AB].seen_log[k];
        for (int v = 0; v < 2; v++)
          whole[v] = model.swap_outcome(DIR_AB, sent[i], v);
        mixed = model.rewritten(sent[i], versions[1].control, versions[1].rewrite);
        if (seen == null) begin
          treatments = {treatments, "-"};
          fail($sformatf("rules: slot swap phase %0d, frame tag %0d never came out", phase, sent[i].tag));
        end else if (whole[0].differs(seen) == "") begin
          treatments = {treatments, "0"};
        end else if (whole[1].differs(seen) == "") begin
          treatments = {treatments, "1"};
        end else if (mixed.differs(seen) == "") begin
          fail($sformatf("rules: slot swap phase %0d, frame tag %0d took version 0's match with version 1's %s, %s",
                         phase, sent[i].tag, "rewrite", version_one_seen(treatments) ?
                         "the new match with the old action" : "the old match with the new action"));
          treatments = {treatments, "x"};
          mixes++;
        end else begin
          treatments = {treatments, "?"};
          fail($sformatf("rules: slot swap phase %0d, frame tag %0d left as neither version: %s", phase, sent[i].tag,
                         seen.show()));
        end
      end
      note($sformatf("rules: slot swap phase %0d, write %0d fab cycles late, frames %0d core cycle late: %s", phase,
                     phase / 2, phase % 2, treatments));
      if (!version_one_seen(treatments) || treatments[0] != "0" || treatments[treatments.len() - 1] != "0")
        fail($sformatf("rules: slot swap phase %0d, the writes did not both land inside the stream: %s", phase,
                       treatments));
    end
    model.swap_to[DIR_AB] = $realtime;
    stream[DIR_AB].log_on = 0;
    note($sformatf("rules: slot swap, %0d frames of %0d phases mixed the two versions", mixes, phases));
  endtask

  function automatic bit version_one_seen(string treatments);
    foreach (treatments[i])
      if (treatments[i] == "1")
        return 1;
    return 0;
  endfunction

  // directed exchanges: the originator sits on link A and the responder on link B
  bit [23:0] case_originator = 24'h01_0A_3C;
  bit [23:0] case_responder = 24'h02_0B_3C;
  bit [31:0] case_trigger = 32'h7A1C_0001;
  int unsigned case_errors;
  string case_name;

  function automatic tb_frame flow_frame(bit from_responder, bit [15:0] ox_id, bit [7:0] r_ctl, bit [7:0] type_code,
                                         bit [7:0] seq_id, bit [15:0] seq_cnt, bit first, bit last, bit end_seq,
                                         bit initiative, bit [31:0] param_word = 32'h0,
                                         int unsigned payload_words = 0, bit bad_crc = 0);
    tb_frame frame;
    frame = new();
    frame.tag = next_tag++;
    frame.sof = OS_SOFN3;
    frame.eof = OS_EOFN;
    frame.header[0] = {r_ctl, from_responder ? case_originator : case_responder};
    frame.header[1] = {8'h00, from_responder ? case_responder : case_originator};
    frame.header[2] = {type_code, from_responder, 1'b0, first, last, end_seq, 2'b00, initiative, 16'h0000};
    frame.header[3] = {seq_id, 8'h00, seq_cnt};
    frame.header[4] = {ox_id, from_responder ? 16'(ox_id ^ 16'h3C3C) : 16'hFFFF};
    frame.header[5] = param_word;
    for (int i = 0; i < payload_words; i++)
      frame.payload.push_back(rng.next());
    frame.crc_bad = bad_crc;
    frame.seal();
    return frame;
  endfunction

  // a data frame of the case's exchange
  function automatic tb_frame case_data(bit from_responder, bit [15:0] ox_id, bit [7:0] seq_id, bit [15:0] seq_cnt,
                                        bit first, bit last, bit end_seq, bit initiative,
                                        bit [31:0] param_word = 32'h0, int unsigned payload_words = 0,
                                        bit bad_crc = 0);
    return flow_frame(from_responder, ox_id, 8'h06, 8'h08, seq_id, seq_cnt, first, last, end_seq, initiative, param_word,
                      payload_words, bad_crc);
  endfunction

  // an ABTS of the originator, or the responder's BA_ACC or BA_RJT
  function automatic tb_frame case_abts(bit [15:0] ox_id, bit [7:0] seq_id);
    return flow_frame(0, ox_id, RCTL_ABTS, 8'h00, seq_id, 16'h0, 0, 0, 1, 1);
  endfunction

  function automatic tb_frame case_answer(bit [15:0] ox_id, bit accept, bit [7:0] seq_id);
    return flow_frame(1, ox_id, accept ? RCTL_BA_ACC : RCTL_BA_RJT, 8'h00, seq_id, 16'h0, 0, 1, 1, 0, 32'h0, 3);
  endfunction

  function automatic bit [39:0] case_key(bit [15:0] ox_id);
    return {case_originator, ox_id};
  endfunction

  task automatic send_flow(tb_frame frame);
    if (frame.responder())
      port_b.send(frame);
    else
      port_a.send(frame);
  endtask

  // OX_IDs of the case's originator whose keys fall into the same set as the given key
  function automatic void colliding(bit [39:0] key, int unsigned count, ref bit [15:0] list[$]);
    list.delete();
    for (int ox = 16'h1000; ox < 16'hFFFF && list.size() < count; ox++)
      if (set_index({case_originator, 16'(ox)}) == set_index(key) && 16'(ox) != key[15:0])
        list.push_back(16'(ox));
  endfunction

  // the four ways of a set, read through TABLE_READ
  task automatic read_set(bit [8:0] set, output bit [127:0] ways[4]);
    tb_response answers[4];
    bit [63:0] none[$];
    for (int w = 0; w < 4; w++) begin
      cfg_command(OP_TABLE_READ, 16'({2'(w), set}), 32'h0, none, STATUS_OK, answers[w]);
      answers[w].check = DATA_ANY;
    end
    wait_responses();
    for (int w = 0; w < 4; w++)
      ways[w] = answers[w].received.size() == 3 ? {answers[w].received[2], answers[w].received[1]} : 128'h0;
  endtask

  // the valid copies of a key in its set; more than one is always an error
  task automatic entry_of(bit [39:0] key, output int unsigned count, output bit [127:0] entry);
    bit [127:0] ways[4];
    read_set(set_index(key), ways);
    count = 0;
    entry = '0;
    for (int w = 0; w < 4; w++)
      if (ways[w][127] && ways[w][126:87] == key) begin
        count++;
        entry = ways[w];
      end
    if (count > 1)
      fail($sformatf("%s: exchange %010h is in set %0d %0d times", case_name, key, set_index(key), count));
  endtask

  // check that an exchange is in the table, with its aborts outstanding and its sequence state
  task automatic expect_entry(bit [39:0] key, bit present, int aborts = -1, int state = -1, int seq_id = -1,
                              int partial = -1);
    int unsigned count;
    bit [127:0] entry;
    entry_of(key, count, entry);
    if (!present) begin
      if (count != 0)
        fail($sformatf("%s: exchange %010h still in the table, entry %032h", case_name, key, entry));
      return;
    end
    if (count == 0) begin
      fail($sformatf("%s: exchange %010h is not in the table", case_name, key));
      return;
    end
    if (aborts >= 0 && entry[68:67] != 2'(aborts))
      fail($sformatf("%s: exchange %010h has %0d aborts outstanding, expected %0d", case_name, key, entry[68:67], aborts));
    if (state >= 0 && entry[70:69] != 2'(state))
      fail($sformatf("%s: exchange %010h in state %0d, expected %0d", case_name, key, entry[70:69], state));
    if (seq_id >= 0 && entry[61:54] != 8'(seq_id))
      fail($sformatf("%s: exchange %010h has SEQ_ID %02h, expected %02h", case_name, key, entry[61:54], seq_id));
    if (partial >= 0 && entry[62] != 1'(partial))
      fail($sformatf("%s: exchange %010h has partial %0d, expected %0d", case_name, key, entry[62], partial));
  endtask

  // each case starts from an empty table, with the model's table exact and its context events required
  task automatic start_case(string name);
    tb_response response;
    bit [63:0] none[$];
    case_name = name;
    case_errors = errors;
    note($sformatf("case %s", name));
    cfg_command(OP_TABLE_CLEAR, 16'h0, 32'h0, none, STATUS_OK, response);
    wait_responses();
    model.clear_table();
    model.table_exact = 1;
    model.context_strict = 1;
  endtask

  task automatic end_case();
    drain(3000.0);
    model.context_strict = 0;
    note($sformatf("case %s: %s", case_name, errors == case_errors ? "pass" : $sformatf("FAIL, %0d errors",
                                                                                       errors - case_errors)));
  endtask

  task automatic wait_ns(real time_ns);
    #(time_ns * period_ns);
  endtask

  // wait until the receiver on link B has seen the given number of ABTS frames
  task automatic wait_abts(int unsigned count, real limit_ns = 2000.0);
    realtime start;
    start = $realtime;
    while (port_b.abts_seen < count && $realtime - start < limit_ns)
      @(posedge core_clk);
    if (port_b.abts_seen < count)
      fail($sformatf("%s: %0d ABTS frames reached link B, expected %0d", case_name, port_b.abts_seen, count));
  endtask

  // fill a key's set with it and three colliding exchanges, the key least recently used
  task automatic fill_set(bit [39:0] key, ref bit [15:0] others[$]);
    colliding(key, 4, others);
    send_flow(case_data(0, key[15:0], 8'h01, 16'h0, 1, 0, 1, 1));
    wait_ns(60.0);
    for (int i = 0; i < 3; i++) begin
      send_flow(case_data(0, others[i], 8'h01, 16'h0, 1, 0, 1, 1));
      wait_ns(60.0);
    end
    drain(1000.0);
  endtask

  // every exchange of the set once, and the key that failed its CRC nowhere
  task automatic expect_set(bit [39:0] key, bit [15:0] others[$], int seq_id);
    expect_entry(key, 1, 0, 1, seq_id, 0);
    for (int i = 0; i < 3; i++)
      expect_entry(case_key(others[i]), 1);
    expect_entry(case_key(others[3]), 0);
  endtask

  // send two frames with the second one's SOF about offset_ns after the first one's, either order
  task automatic race(tb_frame first, tb_frame second, real offset_ns);
    @(posedge rxa_clk);
    if (offset_ns < 0.0) begin
      send_flow(second);
      wait_ns(-offset_ns);
      send_flow(first);
    end else begin
      send_flow(first);
      wait_ns(offset_ns);
      send_flow(second);
    end
  endtask

  // Cases of the context pipeline model and of the review, through TABLE_READ and the context events. The
  // rules of the table run stay: AB rewrites the frame of a new exchange, BA the frame of a known one.
  task automatic context_cases();
    bit [15:0] others[$];
    bit [39:0] key;
    tb_frame frame;
    tb_response response;
    bit [63:0] beats[$];
    bit [63:0] none[$];
    int unsigned count;
    bit [127:0] entry;
    bit [47:0] restore_any;
    bit [47:0] restore_mask;
    model.policy[EV_UNEXPECTED] = POLICY_FORBID;
    restore_any = '0;
    restore_mask = {1'b1, 47'h0};

    // DR-8: a corrupted key misses in a full set, evicts E and fails its CRC; E comes back in its own way
    // and its next frame is tracked as before (not new, so AB's rule leaves it alone)
    start_case("DR-8 full set, corrupted key");
    key = case_key(16'h0B01);
    fill_set(key, others);
    send_flow(case_data(0, others[3], 8'h01, 16'h0, 1, 0, 1, 1, 32'h0, 0, 1));
    drain(1000.0);
    expect_set(key, others, 8'h01);
    send_flow(case_data(0, key[15:0], 8'h02, 16'h1, 0, 0, 1, 1));
    drain(1000.0);
    expect_entry(key, 1, 0, 1, 8'h02, 0);
    end_case();

    // An AB lookup of the exchange that a long BA frame has just allocated touches BA's kept victim. The
    // next BA allocation starts untouched, so its failed CRC must undo it with EV_RESTORE.
    start_case("BA victim touched, then a failed BA allocation");
    key = case_key(16'h0E01);
    send_flow(case_data(1, key[15:0], 8'h05, 16'h0, 0, 0, 1, 0, 32'h0, 200));
    wait_ns(50.0);
    send_flow(case_data(0, key[15:0], 8'h06, 16'h0, 1, 0, 1, 1));
    drain(1000.0);
    expect_entry(key, 1, 0, 1, 8'h06, 0);
    key = case_key(16'h0E02);
    send_flow(case_data(1, key[15:0], 8'h05, 16'h0, 0, 0, 1, 0, 32'h0, 0, 1));
    drain(1000.0);
    expect_entry(key, 0);
    end_case();

    // second review, case 4: a 537-word AB frame with a corrupted key evicts E; a good BA frame of E looks
    // up the set long before AB's verdict; E must keep BA's update, once, and nothing else may be lost
    start_case("second review 4, long frame");
    key = case_key(16'h0B02);
    fill_set(key, others);
    send_flow(case_data(0, others[3], 8'h01, 16'h0, 1, 0, 1, 1, 32'h0, 528, 1));
    wait_ns(60.0);
    send_flow(case_data(1, key[15:0], 8'h07, 16'h0, 0, 0, 1, 1));
    drain(2000.0);
    expect_set(key, others, 8'h07);
    end_case();

    // P1: the same with a minimum-size AB frame and the BA frame of E in each slot around it; which of E and
    // the next way is restored depends on the order, so the restore is checked by direction only
    for (int step = 0; step < 10; step++) begin
      real offset;
      offset = -3.0 + 0.6 * step;
      start_case($sformatf("P1 victims searched, BA %.1f ns after AB", offset));
      key = case_key(16'(16'h0C00 + step));
      fill_set(key, others);
      model.table_exact = 0;
      model.expect_event(EV_RESTORE, SOURCE_CONTEXT, restore_any, restore_mask);
      race(case_data(0, others[3], 8'h01, 16'h0, 1, 0, 1, 1, 32'h0, 0, 1),
           case_data(1, key[15:0], 8'h07, 16'h0, 0, 0, 1, 1), offset);
      drain(1000.0);
      expect_set(key, others, 8'h07);
      end_case();
    end

    // P2: the next AB frame right behind the evicting bad-CRC frame is held until the victim is back, so it
    // finds E (not new, left unedited). The pair starts at eight phases of the round, and a frame of a new
    // exchange follows each pair, so that a decision lost behind the held lookup shows on the next frame.
    for (int step = 0; step < 8; step++) begin
      start_case($sformatf("P2 lookup behind a restore, phase %.1f ns", 0.6 * step));
      key = case_key(16'(16'h0B10 + step));
      fill_set(key, others);
      port_a.gap_min = 2;
      port_a.gap_max = 2;
      port_a.gap_target = 2;
      @(posedge core_clk);
      wait_ns(0.6 * step);
      send_flow(case_data(0, others[3], 8'h01, 16'h0, 1, 0, 1, 1, 32'h0, 0, 1));
      send_flow(case_data(0, key[15:0], 8'h02, 16'h1, 0, 0, 1, 1));
      drain(1000.0);
      port_a.gap_min = 6;
      port_a.gap_max = 6;
      port_a.gap_target = 6;
      expect_set(key, others, 8'h02);
      send_flow(case_data(0, 16'(16'h0B20 + step), 8'h01, 16'h0, 1, 0, 1, 1));
      drain(1000.0);
      end_case();
    end

    // P3: a debug invalidate of E's way against E's lookup. Either the write goes first (the lookup misses,
    // allocates afresh with partial set, and AB's rule edits the frame) or the lookup does (E is gone).
    // An AB update of the removed entry would leave E with partial clear and the frame unedited.
    for (int step = 0; step < 8; step++) begin
      start_case($sformatf("P3 debug invalidate %0d fab cycles after the frame", 2 + step));
      key = case_key(16'(16'h0D00 + step));
      send_flow(case_data(0, key[15:0], 8'h01, 16'h0, 1, 0, 1, 1));
      drain(1000.0);
      model.unedited_window($realtime, $realtime + 200.0);
      model.expect_event(EV_RULE_ACTION, SOURCE_JAM + DIR_AB, '0, '0, 1);
      frame = case_data(0, key[15:0], 8'h02, 16'h1, 0, 0, 1, 1);
      send_flow(frame);
      repeat (2 + step) @(posedge fab_clk);
      beats.delete();
      beats.push_back(64'h0);
      beats.push_back(64'h0);
      cfg_command(OP_TABLE_WRITE, 16'({2'd0, set_index(key)}), 32'h0, beats, STATUS_OK, response);
      drain(1000.0);
      if (stream[DIR_AB].last_tag != frame.tag)
        fail($sformatf("%s: the probe frame was not the last one taken on link B", case_name));
      entry_of(key, count, entry);
      if (count == 1 && !(entry[62] && entry[61:54] == 8'h02 && stream[DIR_AB].last_frame.header[1] != frame.header[1]))
        fail($sformatf("%s: E kept as %032h, with its frame %s", case_name, entry,
                       stream[DIR_AB].last_frame.header[1] != frame.header[1] ? "edited" : "unedited"));
      if (count == 0 && stream[DIR_AB].last_frame.header[1] != frame.header[1])
        fail($sformatf("%s: E is gone although its frame was edited as a new exchange", case_name));
      note($sformatf("%s: %s", case_name, count == 0 ? "the lookup went first" : "the write went first"));
      end_case();
    end

    // P3: a debug read of E's way against E's lookup returns E before or after the update, never a mix
    for (int step = 0; step < 8; step++) begin
      start_case($sformatf("P3 debug read %0d fab cycles after the frame", 2 + step));
      key = case_key(16'(16'h0D10 + step));
      send_flow(case_data(0, key[15:0], 8'h01, 16'h0, 1, 0, 1, 1));
      drain(1000.0);
      send_flow(case_data(0, key[15:0], 8'h02, 16'h1, 0, 0, 1, 1));
      repeat (2 + step) @(posedge fab_clk);
      cfg_command(OP_TABLE_READ, 16'({2'd0, set_index(key)}), 32'h0, none, STATUS_OK, response);
      response.check = DATA_ANY;
      wait_responses();
      entry = {response.received[2], response.received[1]};
      if (!(entry[127] && entry[126:87] == key && entry[62] == 1'b0 &&
            ((entry[61:54] == 8'h01 && entry[53:38] == 16'h1) || (entry[61:54] == 8'h02 && entry[53:38] == 16'h2))))
        fail($sformatf("%s: read %032h, neither E before nor after its update", case_name, entry));
      drain(1000.0);
      end_case();
    end

    // P3: a debug read of the way that a BA lookup allocates returns it empty or whole
    for (int step = 0; step < 8; step++) begin
      start_case($sformatf("P3 debug read against a BA allocation, %0d fab cycles after the frame", 2 + step));
      key = case_key(16'(16'h0D20 + step));
      send_flow(case_data(1, key[15:0], 8'h05, 16'h0, 0, 0, 1, 0));
      repeat (2 + step) @(posedge fab_clk);
      cfg_command(OP_TABLE_READ, 16'({2'd0, set_index(key)}), 32'h0, none, STATUS_OK, response);
      response.check = DATA_ANY;
      wait_responses();
      entry = {response.received[2], response.received[1]};
      if (entry[127] && !(entry[126:87] == key && entry[62] == 1'b1 && entry[61:54] == 8'h05))
        fail($sformatf("%s: read %032h, neither empty nor the new entry", case_name, entry));
      drain(1000.0);
      expect_entry(key, 1, 0, 1, 8'h05, 1);
      end_case();
    end

    // P4: evicting bad-CRC frames at line rate both ways keep slot 2 busy with restores, and a debug read
    // must still be answered within three rounds and the event stream's own delays. Events may be lost here.
    start_case("P4 debug read among restores");
    key = case_key(16'h0B04);
    fill_set(key, others);
    model.table_exact = 0;
    model.counts_exact = 0;
    model.policy[EV_LOST] = POLICY_ALLOW;
    model.policy[EV_UNTRACKED] = POLICY_ALLOW;
    model.policy[EV_RESTORE] = POLICY_ALLOW;
    // two fill words in, so the transmit side must send two as well, or frames queue in its buffer
    configure_links(8'd32, 1'b1, 1'b1);
    port_a.gap_min = 2;
    port_a.gap_max = 2;
    port_a.gap_target = 2;
    port_b.gap_min = 2;
    port_b.gap_max = 2;
    port_b.gap_target = 2;
    // frames that find their direction's request still waiting pass untracked, so any frame may be unedited
    model.unedited_window($realtime, $realtime + 1000.0);
    colliding(key, 76, others);
    for (int i = 0; i < 36; i++) begin
      send_flow(case_data(0, others[4 + i], 8'h09, 16'h0, 1, 0, 1, 1, 32'h0, 0, 1));
      send_flow(case_data(1, others[40 + i], 8'h09, 16'h0, 0, 0, 1, 0, 32'h0, 0, 1));
    end
    wait_ns(60.0);
    for (int i = 0; i < 6; i++) begin
      cfg_command(OP_TABLE_READ, 16'({2'(i), set_index(key)}), 32'h0, none, STATUS_OK, response);
      response.check = DATA_ANY;
      wait_responses();
      if (response.done_time - response.sent_time > 100.0 * period_ns)
        fail($sformatf("%s: TABLE_READ answered %.1f ns after it was sent", case_name,
                       response.done_time - response.sent_time));
    end
    drain(2000.0);
    configure_links(8'd32, 1'b1, 1'b0);
    port_a.gap_min = 6;
    port_a.gap_max = 6;
    port_a.gap_target = 6;
    port_b.gap_min = 6;
    port_b.gap_max = 6;
    port_b.gap_target = 6;
    model.forget_events();
    model.policy[EV_LOST] = POLICY_FORBID;
    model.policy[EV_UNTRACKED] = POLICY_FORBID;
    model.policy[EV_RESTORE] = POLICY_FORBID;
    end_case();

    model.policy[EV_UNEXPECTED] = POLICY_ALLOW;
  endtask

  // X1 to X5 of the exchange model; the responder answers by hand, so the answer's moment is the case's
  task automatic exchange_cases();
    bit [191:0] value;
    bit [191:0] mask;
    bit [15:0] others[$];
    bit [39:0] key;
    int unsigned abts_before;
    tb_frame frame;

    // AB slot 0 aborts the frame that carries the trigger word, BA slot 0 counts an answer only while an abort
    // is outstanding, so its EV_RULE_ACTION shows that the answer found the abort
    value = '0;
    mask = '0;
    value[32 * 5 +: 32] = case_trigger;
    mask[32 * 5 +: 32] = 32'hFFFF_FFFF;
    rule_write(DIR_AB, 0, rule(ACT_ABTS), value, mask);
    value = '0;
    mask = '0;
    value[31:24] = RCTL_BA_ACC;
    mask[31:24] = 8'hFE;
    rule_write(DIR_BA, 0, rule(ACT_COUNT, COND_ABORTING), value, mask);
    for (int s = 1; s < MODEL_RULES; s++) begin
      rule_write(DIR_AB, s, rule_control_t'(0), '0, '0);
      rule_write(DIR_BA, s, rule_control_t'(0), '0, '0);
    end
    wait_responses();
    model.policy[EV_UNEXPECTED] = POLICY_FORBID;
    port_a.reply_abts = 0;
    port_b.reply_abts = 0;

    // X1: the injected abort is recorded until the BA_ACC answers it, then the entry is freed
    start_case("X1 abort recorded");
    key = case_key(16'h0A01);
    abts_before = port_b.abts_seen;
    port_b.credit_hold = 1;
    send_flow(case_data(0, 16'h0A01, 8'h01, 16'h0, 1, 0, 0, 0, case_trigger));
    wait_ns(300.0);
    expect_entry(key, 1, 1, 2, 8'h01, 0);
    port_b.credit_hold = 0;
    wait_abts(abts_before + 1);
    send_flow(case_answer(16'h0A01, 1, 8'h01));
    drain(2000.0);
    expect_entry(key, 0);
    end_case();

    // X2: the originator's own ABTS while the injected one waits; both answers find an abort
    start_case("X2 two aborts outstanding");
    key = case_key(16'h0A02);
    abts_before = port_b.abts_seen;
    port_b.credit_hold = 1;
    send_flow(case_data(0, 16'h0A02, 8'h01, 16'h0, 1, 1, 1, 1));
    wait_ns(200.0);
    send_flow(case_data(0, 16'h0A02, 8'h02, 16'h0, 1, 0, 0, 0, case_trigger));
    wait_ns(200.0);
    send_flow(case_abts(16'h0A02, 8'h03));
    wait_abts(abts_before + 1);
    wait_ns(100.0);
    expect_entry(key, 1, 2);
    send_flow(case_answer(16'h0A02, 0, 8'h03));
    wait_ns(200.0);
    expect_entry(key, 1, 1);
    port_b.credit_hold = 0;
    wait_abts(abts_before + 2);
    send_flow(case_answer(16'h0A02, 1, 8'h02));
    drain(2000.0);
    expect_entry(key, 0);
    end_case();

    // X3: the responder answers the frame that passed the initiative before the injected ABTS reaches it
    start_case("X3 responder during an abort");
    key = case_key(16'h0A03);
    abts_before = port_b.abts_seen;
    port_b.credit_hold = 1;
    send_flow(case_data(0, 16'h0A03, 8'h01, 16'h0, 1, 0, 1, 1, case_trigger));
    wait_ns(200.0);
    send_flow(case_data(1, 16'h0A03, 8'h02, 16'h0, 0, 1, 1, 0));
    wait_ns(200.0);
    expect_entry(key, 1, 1, 1);
    port_b.credit_hold = 0;
    wait_abts(abts_before + 1);
    send_flow(case_answer(16'h0A03, 1, 8'h01));
    drain(2000.0);
    expect_entry(key, 0);
    end_case();

    // X4: the ABTS leaves after its exchange ended, the OX_ID is reused, the entry is evicted between, and the
    // late BA_ACC of the old exchange meets the new exchange's abort
    start_case("X4 late answer after reuse");
    key = case_key(16'h0A04);
    colliding(key, 4, others);
    abts_before = port_b.abts_seen;
    port_b.credit_hold = 1;
    send_flow(case_data(0, 16'h0A04, 8'h01, 16'h0, 1, 0, 1, 1, case_trigger));
    wait_ns(200.0);
    send_flow(case_data(1, 16'h0A04, 8'h02, 16'h0, 0, 1, 1, 0));
    wait_ns(200.0);
    port_b.credit_hold = 0;
    wait_abts(abts_before + 1);
    foreach (others[i])
      send_flow(case_data(0, others[i], 8'h05, 16'h0, 1, 0, 1, 1));
    wait_ns(300.0);
    expect_entry(key, 0);
    send_flow(case_data(0, 16'h0A04, 8'h03, 16'h0, 1, 0, 1, 1, case_trigger));
    wait_ns(200.0);
    expect_entry(key, 1, 1, 1, 8'h03, 0);
    send_flow(case_answer(16'h0A04, 1, 8'h01));
    wait_ns(200.0);
    expect_entry(key, 0);
    send_flow(case_data(1, 16'h0A04, 8'h04, 16'h0, 0, 1, 1, 0));
    wait_abts(abts_before + 2);
    send_flow(case_answer(16'h0A04, 1, 8'h03));
    drain(2000.0);
    expect_entry(key, 0);
    end_case();

    // X5: the originator's ABTS, an eviction, then the BA_RJT passes without allocation
    start_case("X5 answer after eviction");
    key = case_key(16'h0A05);
    colliding(key, 4, others);
    abts_before = port_b.abts_seen;
    send_flow(case_abts(16'h0A05, 8'h01));
    wait_abts(abts_before + 1);
    wait_ns(100.0);
    expect_entry(key, 1, 1);
    foreach (others[i])
      send_flow(case_data(0, others[i], 8'h05, 16'h0, 1, 0, 1, 1));
    wait_ns(300.0);
    expect_entry(key, 0);
    send_flow(case_answer(16'h0A05, 0, 8'h01));
    drain(2000.0);
    expect_entry(key, 0);
    end_case();

    // X6: the abort of the originator's second sequence, whose frame carries the responder's RX_ID; the
    // injected ABTS must carry that RX_ID
    start_case("X6 abort with the responder's RX_ID");
    key = case_key(16'h0A06);
    abts_before = port_b.abts_seen;
    send_flow(case_data(0, 16'h0A06, 8'h01, 16'h0, 1, 0, 1, 1));
    wait_ns(200.0);
    send_flow(case_data(1, 16'h0A06, 8'h02, 16'h0, 0, 0, 1, 1));
    wait_ns(200.0);
    frame = case_data(0, 16'h0A06, 8'h03, 16'h0, 0, 0, 0, 0, case_trigger);
    frame.header[4][15:0] = 16'h0A06 ^ 16'h3C3C;
    frame.seal();
    send_flow(frame);
    wait_abts(abts_before + 1);
    wait_ns(100.0);
    expect_entry(key, 1, 1, 2, 8'h03, 0);
    send_flow(case_answer(16'h0A06, 1, 8'h03));
    drain(2000.0);
    expect_entry(key, 0);
    end_case();

    model.policy[EV_UNEXPECTED] = POLICY_ALLOW;
  endtask

  // directed frames go behind everything queued so far
  task automatic queue_directed(int direction, tb_frame frame);
    if (direction == DIR_AB)
      port_a.send(frame);
    else
      port_b.send(frame);
  endtask

  // a frame from the originator on the sending link, with the given CS_CTL
  function automatic tb_frame cs_ctl_frame(int direction, bit [7:0] cs_ctl, bit [15:0] ox_id,
                                           int unsigned payload_words);
    tb_frame frame;
    frame = exchange_frame(direction, direction == DIR_AB ? 0 : 1, 3, ox_id, payload_words);
    frame.header[1][31:24] = cs_ctl;
    frame.seal();
    return frame;
  endfunction

  // A held frame released at its own EOF drains through the hold buffer while the frames behind it queue
  // there at line rate. The buffer then holds little more than the held frame's 269 pairs, far below its 448,
  // so no word may be dropped and no EV_OVERFLOW raised.
  task automatic test_hold_drain();
    bit [191:0] value;
    bit [191:0] mask;
    tb_frame frame;
    int unsigned rounds;
    watchdog_ns = 40000.0;
    bring_up();

    // return no R_RDYs from port B, so that nothing enters on link B
    port_b.credit_hold = 1;

    // hold CS_CTL 1 on AB until its own EOF
    value = '0;
    mask = '0;
    value[32 + 24 +: 8] = 8'h01;
    mask[32 + 24 +: 8] = 8'hFF;
    rule_write(DIR_AB, 0, rule(ACT_REORDER), value, mask);
    wait_responses();

    // largest held frames with three frames of 9 to 209 words behind, then 1 us of fill words
    rounds = 12;
    for (int round = 0; round < rounds; round++) begin
      port_a.send(cs_ctl_frame(DIR_AB, 8'h01, 16'(16'h800 + 4 * round), 528));
      for (int i = 1; i < 4; i++) begin
        frame = cs_ctl_frame(DIR_AB, 8'h00, 16'(16'h800 + 4 * round + i), rng.below(201));
        if (i == 3)
          frame.gap_after = 1700;
        port_a.send(frame);
      end
    end
    note($sformatf("hold drain: %0d held 537-word frames, each with three frames of 9 to 209 words behind it", rounds));
    drain(30000.0);
    check_registers();
    finish_run();
  endtask

  // A 9-word frame held on BA and released at its own EOF sends all of link B's traffic through the hold buffer,
  // and 160 frames of 109 words follow at line rate with two fill words, each of a new exchange; then 3 us of
  // IDLE drain the buffer, and the round repeats. rxb_clk runs 100 ppm below 850 MHz and tx_clk 100 ppm above,
  // so the reader stays a row or so behind the writer and often reads a block's last row before that block's
  // flag row is written. Every row must still be read with the flags of its own round: each frame leaves link A
  // whole and unchanged, and no EV_OVERFLOW is raised. Every start state tried reached the failing case in the
  // first round, so the second round is margin.
  task automatic test_hold_block_flags();
    bit [191:0] value;
    bit [191:0] mask;
    tb_frame frame;
    int unsigned rounds;
    int unsigned frames;
    int unsigned idle_words;
    bit [15:0] ox_id;
    rounds = 2;
    frames = 160;
    watchdog_ns = 40000.0;

    // set rxb_clk 100 ppm slow and tx_clk 100 ppm fast against 850 MHz; the next test's bench starts nominal
    rxb_ppm = 1.0e6 * (1.0e3 / 850.0 * (1.0 + 100.0e-6) * period_ns / rx_period_nominal - 1.0);
    tx_ppm = 1.0e6 * (1.0e3 / 850.0 * (1.0 - 100.0e-6) * period_ns / rx_period_nominal - 1.0);
    port_b.rx_period = rx_period_nominal * (1.0 + rxb_ppm * 1.0e-6);
    port_a.tx_period = rx_period_nominal * (1.0 + tx_ppm * 1.0e-6);
    bring_up(1, 8'd16);

    // Keep every frame at port A and return no R_RDY, so that link A carries only IDLE. Its buffer count is
    // raised above the run's frames, because credit plays no part here.
    port_a.credit_hold = 1;
    port_a.buffers = 2 * rounds * (frames + 1);

    // hold CS_CTL 1 on BA until its own EOF
    value = '0;
    mask = '0;
    value[32 + 24 +: 8] = 8'h01;
    mask[32 + 24 +: 8] = 8'hFF;
    rule_write(DIR_BA, 0, rule(ACT_REORDER), value, mask);
    wait_responses();
    note($sformatf("hold block flags: rxb_clk %.3f ps, tx_clk %.3f ps, %0d rounds of a held frame and %0d frames",
                   1.0e3 * port_b.rx_period, 1.0e3 * port_a.tx_period, rounds, frames));

    // send each round: the held frame, the long frames, 3 us of IDLE
    idle_words = int'(3000.0 * period_ns / (port_b.rx_period / 2.0));
    ox_id = 16'h1000;
    for (int round = 0; round < rounds; round++) begin
      frame = cs_ctl_frame(DIR_BA, 8'h01, ox_id++, 0);
      frame.gap_after = 2;
      port_b.send(frame);
      for (int i = 0; i < frames; i++) begin
        frame = cs_ctl_frame(DIR_BA, 8'h00, ox_id++, 100);
        frame.gap_after = i + 1 < frames ? 2 : idle_words;
        port_b.send(frame);
      end

      // wait until the round's last frame has started on link B
      while (port_b.tx_frames.size() > 0)
        @(posedge core_clk);
      note($sformatf("hold block flags: round %0d on link B, %0d frames out on link A, %0d errors so far", round + 1,
                     port_a.frames_received, errors));
    end
    drain(6000.0);
    check_registers();
    finish_run();
  endtask

  // count the frames of link A's output log that left with RX_ID FFFF, by CS_CTL, and empty the log
  task automatic count_unedited(inout int unsigned stalled, inout int unsigned whole);
    foreach (stream[DIR_BA].seen_log[i])
      if (stream[DIR_BA].seen_log[i].rx_id() == 16'hFFFF) begin
        if (stream[DIR_BA].seen_log[i].header[1][31:24] == 8'h01) begin
          if (stalled == 0)
            note($sformatf("late decision: the stalled frame of OX_ID %04h left unedited",
                           stream[DIR_BA].seen_log[i].ox_id()));
          stalled++;
        end else begin
          whole++;
        end
      end
    stream[DIR_BA].seen_log.delete();
  endtask

  // One late decision is discarded with its frame, and every later frame must still get its own. BA slot 0
  // rewrites RX_ID of CS_CTL 1 to ABCD and slot 1 that of CS_CTL 2 to 1234. Frames of 11 words alternate, 213
  // receive cycles apart: CS_CTL 1 with one stalled cycle before each of header words 1 to 5, whose decision
  // may come late, and CS_CTL 2 with none. Receive clock B runs 22 ppm slow, so that each stalled frame meets
  // core_clk 13 ps earlier than the one before, and the sweep goes on until some stalled frame leaves unedited
  // and eight pairs more have passed.
  task automatic test_late_decision();
    bit [191:0] value;
    bit [191:0] mask;
    tb_frame frame;
    int unsigned pairs;
    int unsigned late;
    int unsigned after_late;
    int unsigned whole_unedited;
    watchdog_ns = 60000.0;
    rxb_ppm = 22.0;
    bring_up();

    // rewrite RX_ID by CS_CTL
    value = '0;
    mask = '0;
    mask[32 + 24 +: 8] = 8'hFF;
    value[32 + 24 +: 8] = 8'h01;
    rule_write(DIR_BA, 0, rule(ACT_REWRITE, COND_ANY, 3'd4), value, mask, {32'h0000_FFFF, 32'h0000_ABCD});
    value[32 + 24 +: 8] = 8'h02;
    rule_write(DIR_BA, 1, rule(ACT_REWRITE, COND_ANY, 3'd4), value, mask, {32'h0000_FFFF, 32'h0000_1234});
    wait_responses();
    stream[DIR_BA].log_on = 1;
    note("late decision: BA slots 0 and 1 rewrite RX_ID of CS_CTL 1 and 2, stalled and whole frames alternate");

    // send a pair at a time, as long as no stalled frame has left unedited, and then eight pairs more
    late = 0;
    whole_unedited = 0;
    after_late = 0;
    pairs = 0;
    while (pairs < 80 && after_late < 8) begin
      frame = cs_ctl_frame(DIR_BA, 8'h01, 16'(16'hA00 + 2 * pairs), 2);
      frame.stalls = '{2, 3, 4, 5, 6};
      frame.gap_after = 2 * (213 - 5) - 11;
      port_b.send(frame);
      frame = cs_ctl_frame(DIR_BA, 8'h02, 16'(16'hA01 + 2 * pairs), 2);
      frame.gap_after = 2 * 213 - 11;
      port_b.send(frame);
      pairs++;
      while (port_b.tx_frames.size() > 1)
        @(posedge core_clk);
      if (late > 0)
        after_late++;
      count_unedited(late, whole_unedited);
    end
    drain(3000.0);
    count_unedited(late, whole_unedited);
    note($sformatf("late decision: %0d pairs sent, %0d stalled and %0d whole frames left unedited", pairs, late,
                   whole_unedited));
    if (late == 0)
      fail("late decision: no stalled frame left unedited, so no decision came late and the case was not reached");
    check_registers();
    finish_run();
  endtask

  // line-rate injection: an ABTS asked for on every frame, and a largest frame held and released
  task automatic test_injection();
    bit [191:0] value;
    bit [191:0] mask;
    int unsigned frames;
    int unsigned abts_seen;
    int unsigned limit;
    watchdog_ns = 30000.0;
    model.policy[EV_UNEXPECTED] = POLICY_ALLOW;
    model.policy[EV_ABTS_DROP] = POLICY_ALLOW;
    model.policy[EV_RULE_ACTION] = POLICY_ALLOW;
    bring_up(1, 8'd32);
    set_credit(32, 32);
    port_a.release_min = 20.0;
    port_a.release_max = 30.0;
    port_b.release_min = 20.0;
    port_b.release_max = 30.0;
    port_b.reply_abts = 1;

    // an ABTS asked for on every command frame toward port B; the model cannot say which are admitted
    value = '0;
    mask = '0;
    mask[32 * 2 + 23] = 1'b1;
    rule_write(DIR_AB, 0, rule(ACT_ABTS), value, mask);
    wait_responses();
    model.abts_optional = 1;
    frames = 88;
    for (int i = 0; i < frames; i++)
      port_a.send(exchange_frame(DIR_AB, 0, i % 4, 16'(16'h100 + i), 0));
    note($sformatf("injection: ABTS asked for on each of %0d frames at line rate", frames));
    drain(4000.0);
    abts_seen = port_b.abts_received;
    limit = (frames * 4 + 10) / 11 + 8;
    note($sformatf("injection: %0d ABTS frames reached port B; line rate sustains %0d, with the queue %0d",
                   abts_seen, (frames * 4 + 10) / 11, limit));
    if (abts_seen == 0 || abts_seen > limit)
      fail($sformatf("injection: %0d ABTS frames sent for %0d frames at line rate", abts_seen, frames));
    if (port_a.last_sof_time - port_a.first_sof_time > (frames - 1) * 7.5 * rx_period_nominal + 1.0)
      fail("injection: port A was held back by credit, so the frames were not at line rate");

    // the same with BB_Credit 8, so that every ABTS must take its credit first
    configure_links(8'd8, 1'b1, 1'b0);
    set_credit(8, 8);
    port_a.release_min = 25.0;
    port_a.release_max = 35.0;
    port_b.release_min = 25.0;
    port_b.release_max = 35.0;
    for (int i = 0; i < 40; i++)
      port_a.send(exchange_frame(DIR_AB, 0, i % 4, 16'(16'h200 + i), 0));
    for (int i = 0; i < 20; i++)
      port_b.send(exchange_frame(DIR_BA, 1, i % 4, 16'(16'h300 + i), 0));
    note("injection: ABTS asked for on each of 40 frames with BB_Credit 8 and a receiver that fails on overrun");
    drain(4000.0);
    abts_seen = port_b.abts_received;
    stream[DIR_BA].rrdy_drops_expected = abts_seen;
    stream[DIR_AB].drop_floating();
    if (port_a.credit != 8)
      fail($sformatf("injection: port A holds %0d credits after the traffic, expected 8", port_a.credit));
    model.abts_optional = 0;
    model.counts_exact = 0;

    // Hold a largest frame each way and release it while minimum-size frames run at line rate behind it.
    // Link B sends with two fill words, so that its direction's hold buffer stays nearly full after the
    // release and every block's flag row is read back from the memory.
    rule_write(DIR_AB, 0, rule_control_t'(0), '0, '0);
    value = '0;
    mask = '0;
    mask[31:24] = 8'hFF;
    value[31:24] = 8'h09;
    rule_write(DIR_AB, 1, rule(ACT_REORDER), value, mask);
    rule_write(DIR_BA, 1, rule(ACT_REORDER), value, mask);
    wait_responses();
    set_credit(64, 64);
    configure_links(8'd64, 1'b1, 1'b0);
    model.link_control[DIR_BA].fill_two = 1;
    reg_write(REG_LINK_CONTROL + 16'(DIR_BA), 32'(model.link_control[DIR_BA]));
    wait_responses();
    port_b.gap_min = 2;
    port_b.gap_max = 2;
    port_b.gap_target = 2;
    port_b.reply_abts = 0;
    port_a.send(exchange_frame(DIR_AB, 0, 5, 16'h500, 528, 8'h09));
    port_b.send(exchange_frame(DIR_BA, 1, 5, 16'h500, 528, 8'h09));
    for (int i = 0; i < 120; i++) begin
      port_a.send(exchange_frame(DIR_AB, 0, i % 4, 16'(16'h600 + i), 0));
      port_b.send(exchange_frame(DIR_BA, 1, i % 4, 16'(16'h600 + i), 0));
    end
    note("injection: a 537-word frame held each way, 120 minimum-size frames behind each, link B at two fill words");
    drain(8000.0);
    overflow_both_editors();
    finish_run();
  endtask

  // With the transmit clock at a third of its rate and both links at line rate with two fill words, AB's hold
  // buffer (in FIFO mode after a hold) and BA's slip queue fill up. Each editor must drop what finds no room and
  // report EV_OVERFLOW, with data bit 0 set for the hold buffer and clear for the slip queue.
  task automatic overflow_both_editors();
    int unsigned frames;
    int unsigned received;
    realtime start_ns;
    real window_ns;
    frames = 250;
    port_a.credit_on = 0;
    port_b.credit_on = 0;
    port_a.reply_abts = 0;
    port_b.reply_abts = 0;
    set_gaps(2);
    model.policy[EV_OVERFLOW] = POLICY_ALLOW;
    model.policy[EV_LOST] = POLICY_ALLOW;
    model.policy[EV_FRAME_CUT] = POLICY_ALLOW;

    // hold that starts FIFO mode in AB
    port_a.send(exchange_frame(DIR_AB, 0, 5, 16'h510, 20, 8'h09));
    while (port_a.tx_frames.size() > 0)
      @(posedge rxa_clk);
    wait_ns(30.0);

    start_ns = $realtime;
    window_ns = frames * 5.5 * rx_period_nominal + 600.0;
    stream[DIR_AB].settle_rrdy(0);
    stream[DIR_BA].settle_rrdy(0);
    stream[DIR_AB].mark_damage(start_ns, start_ns + window_ns);
    stream[DIR_BA].mark_damage(start_ns, start_ns + window_ns);
    model.expect_event(EV_OVERFLOW, SOURCE_EDITOR + DIR_AB, 48'h1, 48'h1);
    model.expect_event(EV_OVERFLOW, SOURCE_EDITOR + DIR_BA, 48'h0, 48'h1);
    port_a.protocol_errors_allowed = 1;
    port_b.protocol_errors_allowed = 1;
    tx_ppm = 2.0e6;
    port_a.tx_period = rx_period_nominal * 3.0;
    port_b.tx_period = rx_period_nominal * 3.0;
    for (int i = 0; i < frames; i++) begin
      port_a.send(exchange_frame(DIR_AB, 0, i % 4, 16'(16'h800 + i), 0));
      port_b.send(exchange_frame(DIR_BA, 1, i % 4, 16'(16'h800 + i), 0));
    end
    note($sformatf("overflow: transmit clock at a third of its rate, %0d minimum-size frames each way, AB in FIFO mode",
                   frames));
    while (!port_a.idle() || !port_b.idle())
      @(posedge core_clk);

    tx_ppm = 0.0;
    port_a.tx_period = rx_period_nominal;
    port_b.tx_period = rx_period_nominal;
    if ($realtime < start_ns + window_ns)
      #(start_ns + window_ns - $realtime);
    note("overflow: transmit clock back at its rate, buffers draining");
    drain(6000.0);

    // both links quiet for 300 ns
    do begin
      received = port_a.frames_received + port_b.frames_received;
      wait_ns(300.0);
    end while (received != port_a.frames_received + port_b.frames_received);
    if (model.awaiting(EV_OVERFLOW, SOURCE_EDITOR + DIR_AB))
      fail("overflow: no EV_OVERFLOW of the hold buffer (data bit 0 set) from the editor of direction AB");
    if (model.awaiting(EV_OVERFLOW, SOURCE_EDITOR + DIR_BA))
      fail("overflow: no EV_OVERFLOW of the slip queue (data bit 0 clear) from the editor of direction BA");
    stream[DIR_AB].drop_damaged();
    stream[DIR_BA].drop_damaged();
    stream[DIR_AB].settle_rrdy(1);
    stream[DIR_BA].settle_rrdy(1);
    model.forget_events();
    model.policy[EV_OVERFLOW] = POLICY_FORBID;
    model.policy[EV_LOST] = POLICY_FORBID;
    model.policy[EV_FRAME_CUT] = POLICY_FORBID;
    port_a.protocol_errors_allowed = 0;
    port_b.protocol_errors_allowed = 0;

    // recovery at six fill words
    set_gaps(6);
    for (int i = 0; i < 8; i++) begin
      port_a.send(exchange_frame(DIR_AB, 0, i % 4, 16'(16'h900 + i), 0));
      port_b.send(exchange_frame(DIR_BA, 1, i % 4, 16'(16'h900 + i), 0));
    end
    drain(2000.0);
    note("overflow: traffic passes again after the drain");
  endtask

  // counter reads and clears while both directions carry frames of one originator
  task automatic test_counters();
    bit [191:0] value;
    bit [191:0] mask;
    watchdog_ns = 12000.0;
    model.policy[EV_UNEXPECTED] = POLICY_ALLOW;
    bring_up();
    set_credit(32, 32);

    // jam counts come from a rewrite of every third frame by parameter
    value = '0;
    mask = '0;
    mask[32 * 5 +: 2] = 2'b11;
    rule_write(DIR_AB, 0, rule(ACT_REWRITE, COND_ANY, 3'd1), value, mask, {32'h0000_0000, 32'h0});
    rule_write(DIR_BA, 0, rule(ACT_REWRITE, COND_ANY, 3'd1), value, mask, {32'h0000_0000, 32'h0});
    wait_responses();

    // P5: AB and BA frames of one originator side by side, so that both update its counter in one round;
    // every update must count
    case_name = "P5 one counter from both directions";
    case_errors = errors;
    note($sformatf("case %s", case_name));
    for (int i = 0; i < 20; i++) begin
      port_a.send(exchange_frame(DIR_AB, 0, 1, 16'(16'h40 + i % 4), 0));
      port_b.send(exchange_frame(DIR_BA, 0, 1, 16'(16'h40 + i % 4), 0));
    end
    drain(2000.0);
    counter_read(8'h11, 0);
    response_exact(8'h11);
    wait_responses();
    note($sformatf("case %s: %s", case_name, errors == case_errors ? "pass" : "FAIL"));

    // P6 and DR-12: port A's node 0 originates every exchange, so both directions update counter 8'h10 while
    // it is read and cleared; the clears and the final read must add up to every frame
    case_name = "P6 clear against updates";
    case_errors = errors;
    note($sformatf("case %s", case_name));
    for (int i = 0; i < 240; i++) begin
      port_a.send(exchange_frame(DIR_AB, 0, 0, 16'(i % 16), 0));
      port_b.send(exchange_frame(DIR_BA, 0, 0, 16'(i % 16), i % 5 == 0 ? 4 : 0));
    end
    note("counters: 240 frames each way of originator index 10, reads and clears during traffic");
    for (int i = 0; i < 24; i++) begin
      repeat (rng.range(20, 80)) @(posedge fab_clk);
      counter_read(8'h10, rng.chance(50));
      if (rng.chance(30))
        counter_read(8'h20, 1);
    end
    drain(6000.0);
    check_counters();
    counter_read(8'h10, 1);
    response_exact(8'h10);
    counter_read(8'h10, 0);
    wait_responses();
    note($sformatf("case %s: %s", case_name, errors == case_errors ? "pass" : "FAIL"));
    finish_run();
  endtask

  // the last counter read sent must return exactly the model's count, because traffic has stopped
  task automatic response_exact(int unsigned index);
    tb_response last;
    last = model.responses[$];
    last.low = {32'(model.jam_count[index]), 32'(model.frame_count[index])};
  endtask

  // SECDED: one flipped bit is corrected, two are detected, on each of the four buffers
  task automatic test_ecc();
    int unsigned sources[4];
    int direction_of[4];
    watchdog_ns = 12000.0;
    model.policy[EV_UNEXPECTED] = POLICY_ALLOW;
    bring_up();
    sources = '{SOURCE_RX + 0, SOURCE_RX + 1, SOURCE_TX + 1, SOURCE_TX + 0};
    direction_of = '{DIR_AB, DIR_BA, DIR_BA, DIR_AB};
    for (int buffer = 0; buffer < 4; buffer++) begin
      for (int double_bit = 0; double_bit < 2; double_bit++) begin
        tb_frame frame;
        tb_link_partner receiver;
        int d;
        d = direction_of[buffer];
        receiver = d == DIR_AB ? port_b : port_a;

        // quiet link, so that the next word written is the SOF of the probe frame
        drain(1000.0);
        inject_error(buffer, double_bit[0]);
        wait_responses();
        repeat (20) @(posedge core_clk);
        // the buffers leave bits 39:24 of their ECC event data at 0
        model.expect_event(double_bit ? EV_ECC_UNCORRECTED : EV_ECC_CORRECTED, sources[buffer], '0,
                           48'h00_FFFF_00_0000);
        frame = exchange_frame(d, d, 3, 16'(16'h900 + 2 * buffer + double_bit), 4);
        if (double_bit) begin
          model.policy[8'h13] = POLICY_ALLOW;
          model.policy[EV_CRC_ERROR] = POLICY_ALLOW;
          model.policy[EV_FRAME_CUT] = POLICY_ALLOW;
          receiver.protocol_errors_allowed = 1;
          stream[d].next_may_corrupt = 1;
        end
        queue_directed(d, frame);
        repeat (300) @(posedge core_clk);
        receiver.protocol_errors_allowed = 0;
        queue_directed(d, exchange_frame(d, d, 3, 16'(16'h920 + buffer), 2));
        drain(1000.0);
        note($sformatf("ecc: buffer %0d, %s error", buffer, double_bit ? "double-bit" : "single-bit"));
        model.policy[8'h13] = POLICY_FORBID;
        model.policy[EV_CRC_ERROR] = POLICY_EXACT;
        model.policy[EV_FRAME_CUT] = POLICY_FORBID;
      end
    end
    model.counts_exact = 0;
    finish_run();
  endtask

  // primitive sequences: link initialization through the block, and sequences across clock slip
  task automatic test_sequences();
    realtime run_end;
    bit [31:0] words[3];
    watchdog_ns = 16000.0;
    model.policy[EV_UNEXPECTED] = POLICY_ALLOW;
    bring_up();

    // port A starts a link reset; port B must see IDLE after its LRR is answered
    port_a.role = LINK_INITIATOR;
    port_b.role = LINK_RESPONDER;
    port_a.state = LINK_SEND_LR;
    note("sequences: port A sends LR, port B answers LRR, both must become active");
    for (int i = 0; i < 2000 && !(port_a.state == LINK_ACTIVE && port_b.state == LINK_ACTIVE); i++)
      @(posedge core_clk);
    if (port_a.state != LINK_ACTIVE || port_b.state != LINK_ACTIVE)
      fail($sformatf("sequences: link initialization did not complete, port A state %s, port B state %s",
                     port_a.state.name(), port_b.state.name()));
    else
      note($sformatf("sequences: both ports active at %.1f ns", port_b.active_time > port_a.active_time ?
                     port_b.active_time : port_a.active_time));
    port_a.role = LINK_PASSIVE;
    port_b.role = LINK_PASSIVE;
    port_a.state = LINK_ACTIVE;
    port_b.state = LINK_ACTIVE;
    for (int i = 0; i < 4; i++) begin
      port_a.send(exchange_frame(DIR_AB, 0, 1, 16'(16'hA00 + i), 0));
      port_b.send(exchange_frame(DIR_BA, 1, 1, 16'(16'hA00 + i), 0));
    end
    drain(2000.0);

    // LR, LRR and OLS runs with the transmit clock 1% slow, then the receive clock 1% slow
    words = '{OS_LR, OS_LRR, OS_OLS};
    for (int sign = 0; sign < 2; sign++) begin
      tx_ppm = sign == 0 ? 10000.0 : 0.0;
      rxa_ppm = sign == 0 ? 0.0 : 10000.0;
      port_a.rx_period = rx_period_nominal * (1.0 + rxa_ppm * 1.0e-6);
      port_b.tx_period = rx_period_nominal * (1.0 + tx_ppm * 1.0e-6);
      for (int w = 0; w < 3; w++) begin
        int unsigned fills_before;
        fills_before = port_b.fill_after_sequence_count;
        port_a.sequence_word = words[w];
        port_a.sequence_on = 1;
        repeat (500) @(posedge core_clk);
        run_end = $realtime;
        port_a.sequence_on = 0;
        repeat (200) @(posedge core_clk);
        if (port_b.fill_after_sequence_count != fills_before + 1)
          fail($sformatf("sequences: %s run showed %0d ends on link B, expected 1", word_name(words[w]),
                         port_b.fill_after_sequence_count - fills_before));
        else if (port_b.fill_after_sequence_time < run_end)
          fail($sformatf("sequences: fill word inside the %s run at %.1f ns, the run ended at %.1f ns",
                         word_name(words[w]), port_b.fill_after_sequence_time, run_end));
        note($sformatf("sequences: %s run with %s clock slow", word_name(words[w]), sign == 0 ? "transmit" : "receive"));
        port_a.send(exchange_frame(DIR_AB, 0, 1, 16'(16'hB00 + 3 * sign + w), 0));
        drain(1000.0);
      end
    end
    tx_ppm = 0.0;
    rxa_ppm = 0.0;
    port_a.rx_period = rx_period_nominal;
    port_b.tx_period = rx_period_nominal;

    // next SOF in lane 0, then in lane 1
    frame_without_eof(60);
    frame_without_eof(61);
    finish_run();
  endtask

  // A frame of link B that stops without its EOF: link A's transmit side runs dry inside it, ends it with EOFa,
  // reports EV_FRAME_CUT and drops what follows up to the next EOF or SOF. The next frame's SOF, after the given
  // number of fill words, ends the dropping, so that frame and the R_RDYs behind it must reach link A.
  task automatic frame_without_eof(int unsigned gap_words);
    tb_frame frame;
    int unsigned rrdy_sent_before;
    int unsigned rrdy_received_before;
    frame = exchange_frame(DIR_BA, 1, 1, 16'(16'hC40 + gap_words), 40, 8'h06, 1'b1);
    frame.no_eof = 1;
    frame.gap_after = gap_words;
    model.expect_event(EV_FRAME_CUT, SOURCE_TX + 1);
    port_b.send(frame);
    port_b.send(exchange_frame(DIR_BA, 1, 1, 16'(16'hC80 + gap_words), 0));
    drain(1000.0);
    note($sformatf("sequences: frame without its EOF on link B, next SOF after %0d fill words", gap_words));

    // R_RDYs from link B
    rrdy_sent_before = port_b.rrdy_sent;
    rrdy_received_before = port_a.rrdy_received;
    for (int i = 0; i < 3; i++)
      port_a.send(exchange_frame(DIR_AB, 0, 1, 16'(16'hCC0 + 4 * gap_words + i), 0));
    drain(1000.0);
    if (port_a.rrdy_received - rrdy_received_before != port_b.rrdy_sent - rrdy_sent_before)
      fail($sformatf("sequences: after the frame without its EOF, link B sent %0d R_RDYs and link A received %0d",
                     port_b.rrdy_sent - rrdy_sent_before, port_a.rrdy_received - rrdy_received_before));
  endtask

  // pulse one reset port low for the given time, starting now
  task automatic pulse_reset(string which, real length_ns);
    case (which)
      "rxa":  rst_rxa_n = 1'b0;
      "rxb":  rst_rxb_n = 1'b0;
      "tx":   rst_tx_n = 1'b0;
      "core": rst_core_n = 1'b0;
      "fab":  rst_fab_n = 1'b0;
      default: fail($sformatf("no reset %s", which));
    endcase
    #(length_ns);
    case (which)
      "rxa":  rst_rxa_n = 1'b1;
      "rxb":  rst_rxb_n = 1'b1;
      "tx":   rst_tx_n = 1'b1;
      "core": rst_core_n = 1'b1;
      "fab":  rst_fab_n = 1'b1;
      default: ;
    endcase
  endtask

  // the specification's minimum length of each reset, in ns, at the slowest clock of its domain
  function automatic real minimum_reset_ns(string which);
    case (which)
      "rxa":  return reset_phy_cycles * rx_period_nominal * (1.0 + rxa_ppm * 1.0e-6) + 0.01;
      "rxb":  return reset_phy_cycles * rx_period_nominal * (1.0 + rxb_ppm * 1.0e-6) + 0.01;
      "tx":   return reset_phy_cycles * rx_period_nominal * (1.0 + tx_ppm * 1.0e-6) + 0.01;
      "core": return reset_core_cycles * period_ns + 0.01;
      "fab":  return reset_fab_cycles * 2.0 * period_ns + 0.01;
      default: return 20.0;
    endcase
  endfunction

  // what a reset can cut: items that entered from a frame time before it to a settling time after it
  task automatic mark_reset(string which, realtime start_ns, realtime end_ns);
    realtime from_ns;
    realtime to_ns;
    from_ns = start_ns - latency_bound() - 20.0;
    to_ns = end_ns + 40.0;
    model.forget_events();
    if (which == "rxa" || which == "tx" || which == "core")
      stream[DIR_AB].mark_window(from_ns, to_ns);
    if (which == "rxb" || which == "tx" || which == "core")
      stream[DIR_BA].mark_window(from_ns, to_ns);
    if (which == "core") begin
      model.table_reset();
      model.forget_events();
      model.unedited_window(from_ns, end_ns + clear_cycles * period_ns + 60.0);
    end
    if (which == "fab") begin
      model.fab_reset();
      model.open_config_window(from_ns);
    end
  endtask

  // events that a reset may raise or cut short
  task automatic allow_reset_events();
    model.policy[EV_FRAME_CUT] = POLICY_ALLOW;
    model.policy[EV_CRC_ERROR] = POLICY_ALLOW;
    model.policy[EV_CLEAR_PASS] = POLICY_ALLOW;
    model.policy[EV_UNTRACKED] = POLICY_ALLOW;
    model.policy[EV_RESTORE] = POLICY_ALLOW;
    model.policy[EV_HIT_BAD_CRC] = POLICY_ALLOW;
    model.policy[EV_UNEXPECTED] = POLICY_ALLOW;
    model.policy[EV_RULE_ACTION] = POLICY_ALLOW;
  endtask

  // the same number of fill words between frames on both links
  task automatic set_gaps(int unsigned words);
    port_a.gap_min = words;
    port_a.gap_max = words;
    port_a.gap_target = words;
    port_b.gap_min = words;
    port_b.gap_max = words;
    port_b.gap_target = words;
  endtask

  // traffic that keeps both directions busy for the given number of frames
  task automatic steady_traffic(int unsigned count);
    for (int i = 0; i < count; i++) begin
      port_a.send(exchange_frame(DIR_AB, rng.below(2), rng.below(4), 16'(rng.below(64)), rng.chance(80) ? 0 : rng.below(12)));
      port_b.send(exchange_frame(DIR_BA, rng.below(2), rng.below(4), 16'(rng.below(64)), rng.chance(80) ? 0 : rng.below(12)));
    end
  endtask

  // a rewrite on every frame, so that a frame passed unedited during a clear shows
  task automatic rewrite_everything();
    rule_write(DIR_AB, 0, rule(ACT_REWRITE, COND_ANY, 3'd1), '0, '0, {32'hFF00_0000, 32'h3300_0000});
    rule_write(DIR_BA, 0, rule(ACT_REWRITE, COND_ANY, 3'd1), '0, '0, {32'hFF00_0000, 32'hCC00_0000});
    wait_responses();
  endtask

  // each reset alone in mid-traffic, then an access in the first cycle after it ends
  task automatic test_resets();
    string order[5];
    int unsigned cuts_before[2];
    realtime long_start_ns;
    watchdog_ns = 20000.0;
    allow_reset_events();
    model.policy[EV_RULE_ACTION] = POLICY_ALLOW;
    bring_up();
    rewrite_everything();
    order = '{"rxa", "rxb", "tx", "core", "fab"};
    for (int r = 0; r < 5; r++) begin
      realtime start_ns;
      real length_ns;
      steady_traffic(40);
      repeat (rng.range(150, 300)) @(posedge core_clk);
      #(rng.below(1000) * 0.001);
      start_ns = $realtime;
      length_ns = minimum_reset_ns(order[r]) + rng.below(500) * 0.001;
      note($sformatf("resets: %s alone for %.3f ns in mid-traffic", order[r], length_ns));
      mark_reset(order[r], start_ns, start_ns + length_ns);
      port_a.paused = 1;
      port_b.paused = 1;
      pulse_reset(order[r], length_ns);

      // first cycle after the release: a frame on both links and a configuration packet
      port_a.paused = 0;
      port_b.paused = 0;
      port_a.gap_count = port_a.gap_target;
      port_b.gap_count = port_b.gap_target;
      if (order[r] == "fab" || order[r] == "core") begin
        @(posedge fab_clk);
        reg_read(REG_ID, {24'h46434A, 8'(MODEL_RULES)});
        if (order[r] == "fab") begin
          rewrite_everything();
          configure_links(8'd32, 1'b1, 1'b0);
        end else begin
          table_read_any(0, 9'(rng.below(512)));
        end
      end
      drain(3000.0);
      model.policy[EV_RULE_ACTION] = POLICY_ALLOW;
    end

    cut_after_ordered_set();

    // Hold the transmit side in reset for 100 ns of traffic, so that SOFs reach both editors' outputs while
    // the buffer is in reset and each editor must report a cut. The frames are 24 fill words apart, because
    // a rule action on every frame at line rate already fills 91% of the event stream.
    for (int d = 0; d < 2; d++)
      cuts_before[d] = model.seen_from[SOURCE_EDITOR + d][EV_FRAME_CUT];
    set_gaps(24);
    steady_traffic(40);
    repeat (150) @(posedge core_clk);
    long_start_ns = $realtime;
    note("resets: tx held for 100 ns in mid-traffic");
    mark_reset("tx", long_start_ns, long_start_ns + 100.0);
    pulse_reset("tx", 100.0);
    drain(3000.0);
    set_gaps(6);
    for (int d = 0; d < 2; d++)
      if (model.seen_from[SOURCE_EDITOR + d][EV_FRAME_CUT] == cuts_before[d])
        fail($sformatf("resets: no EV_FRAME_CUT from the editor of direction %0d after 100 ns of transmit reset", d));

    steady_traffic(30);
    drain(3000.0);
    finish_run();
  endtask

  // A long frame of link A carries, in two neighbouring payload words, an ordered set that is not an EOF but has an
  // EOF's bytes 1 and 0 (BC97F5F5), so one of them travels in lane 1. A receive reset after those words and before
  // the EOF cuts the frame, which the parser must end with EOFa and report as EV_FRAME_CUT.
  task automatic cut_after_ordered_set();
    tb_frame frame;
    int unsigned cuts_before;
    realtime start_ns;
    frame = exchange_frame(DIR_AB, 0, 3, 16'h0E40, 120);
    frame.ordered_word = 32'hBC97_F5F5;
    frame.payload[4] = frame.ordered_word;
    frame.payload[5] = frame.ordered_word;
    frame.seal();
    cuts_before = model.seen_from[SOURCE_PARSER + DIR_AB][EV_FRAME_CUT];
    port_b.protocol_errors_allowed = 1;
    port_a.send(frame);
    while (port_a.tx_frames.size() > 0)
      @(posedge rxa_clk);

    // reset between the ordered sets and the EOF
    #(frame.in_time + 45.0 - $realtime);
    start_ns = $realtime;
    note("resets: rxa alone inside a frame that carries ordered sets");
    mark_reset("rxa", start_ns, start_ns + minimum_reset_ns("rxa"));
    pulse_reset("rxa", minimum_reset_ns("rxa"));
    drain(1000.0);
    port_b.protocol_errors_allowed = 0;
    if (model.seen_from[SOURCE_PARSER + DIR_AB][EV_FRAME_CUT] == cuts_before)
      fail({"resets: rst_rxa_n cut a frame with ordered sets inside it, and the parser of direction AB reported ",
            "no EV_FRAME_CUT"});
  endtask

  // resets at their minimum length, alone and together, from a random state
  task automatic test_reset_lengths();
    string names[5];
    real offset[5];
    watchdog_ns = 20000.0;
    allow_reset_events();
    bring_up();
    rewrite_everything();
    names = '{"rxa", "rxb", "tx", "core", "fab"};
    for (int round = 0; round < 8; round++) begin
      bit [4:0] chosen;
      realtime start_ns;
      realtime end_ns;
      steady_traffic(rng.range(5, 25));
      repeat (rng.range(50, 400)) @(posedge core_clk);
      chosen = round < 5 ? 5'(1 << round) : 5'(rng.range(1, 31));
      if (round == 5)
        chosen = 5'b11111;
      start_ns = $realtime;
      end_ns = start_ns;
      note($sformatf("reset lengths: round %0d, resets %b at their minimum", round, chosen));
      for (int r = 0; r < 5; r++) begin
        offset[r] = rng.below(3000) * 0.001;
        if (chosen[r])
          mark_reset(names[r], start_ns + offset[r], start_ns + offset[r] + minimum_reset_ns(names[r]));
      end
      fork
        if (chosen[0]) begin #(offset[0]); pulse_reset(names[0], minimum_reset_ns(names[0])); end
        if (chosen[1]) begin #(offset[1]); pulse_reset(names[1], minimum_reset_ns(names[1])); end
        if (chosen[2]) begin #(offset[2]); pulse_reset(names[2], minimum_reset_ns(names[2])); end
        if (chosen[3]) begin #(offset[3]); pulse_reset(names[3], minimum_reset_ns(names[3])); end
        if (chosen[4]) begin #(offset[4]); pulse_reset(names[4], minimum_reset_ns(names[4])); end
      join
      repeat (2) @(posedge fab_clk);
      if (chosen[4]) begin
        rewrite_everything();
        configure_links(8'd32, 1'b1, 1'b0);
      end
      reg_read(REG_ID, {24'h46434A, 8'(MODEL_RULES)});
      if (chosen[3])
        table_read_any(0, 9'(rng.below(512)));
      drain(3000.0);
    end
    steady_traffic(20);
    drain(3000.0);
    finish_run();
  endtask

  // the reset edge swept across the cycles in which a frame's pointer crosses between clocks
  task automatic test_reset_sweep();
    string names[3];
    watchdog_ns = 24000.0;
    allow_reset_events();
    bring_up();
    rewrite_everything();
    names = '{"rxa", "core", "tx"};
    for (int r = 0; r < 3; r++) begin
      for (int step = 0; step < 12; step++) begin
        realtime sof_ns;
        realtime start_ns;
        real length_ns;
        tb_frame frame;
        frame = exchange_frame(DIR_AB, 0, 2, 16'(16'hC00 + 16 * r + step), 0);
        port_a.send(frame);
        while (port_a.tx_frames.size() > 0)
          @(posedge rxa_clk);
        sof_ns = frame.in_time;

        // from the SOF's write to the pointer's arrival at the far side, in steps of 0.45 ns
        #(sof_ns + 0.45 * step + 0.05 - $realtime);
        start_ns = $realtime;
        length_ns = minimum_reset_ns(names[r]);
        mark_reset(names[r], start_ns, start_ns + length_ns);
        pulse_reset(names[r], length_ns);

        // a frame right after the release may be refused; one sent after the buffer is usable must pass
        port_a.send(exchange_frame(DIR_AB, 0, 2, 16'(16'hE00 + 16 * r + step), 0));
        #(60.0);
        port_a.send(exchange_frame(DIR_AB, 0, 2, 16'(16'hD00 + 16 * r + step), 0));
        port_b.send(exchange_frame(DIR_BA, 1, 2, 16'(16'hD00 + 16 * r + step), 0));
        drain(1500.0);
        note($sformatf("reset sweep: %s, reset %.2f ns after the SOF, pending %0d and %0d frames", names[r],
                       start_ns - sof_ns, stream[DIR_AB].pending_frames(), stream[DIR_BA].pending_frames()));
      end
      note($sformatf("reset sweep: %s, 12 edge positions", names[r]));
    end
    finish_run();
  endtask

  // a table read whose content the bench does not predict
  task automatic table_read_any(int way, bit [8:0] set);
    tb_response response;
    bit [63:0] none[$];
    cfg_command(OP_TABLE_READ, 16'({way[1:0], set}), 32'h0, none, STATUS_OK, response);
    response.check = DATA_ANY;
    response.status_may_reset = 1;
  endtask

  // the event stream under stalls and core and fabric resets
  task automatic test_events();
    int unsigned waited;
    tb_response response;
    bit [63:0] none[$];
    bit [63:0] entry[$];
    int unsigned lost_before;
    bit [191:0] value;
    bit [191:0] mask;
    watchdog_ns = 16000.0;
    model.policy[EV_UNEXPECTED] = POLICY_ALLOW;
    bring_up();

    // stall the stream while both parsers report bad CRCs, so the queue fills and events are lost
    model.policy[EV_LOST] = POLICY_ALLOW;
    model.policy[EV_CRC_ERROR] = POLICY_ALLOW;
    evt_ready_percent = 0;
    for (int i = 0; i < 40; i++) begin
      port_a.send(exchange_frame(DIR_AB, 0, 1, 16'(i), 0, 8'h06, 1'b1));
      port_b.send(exchange_frame(DIR_BA, 1, 1, 16'(i), 0, 8'h06, 1'b1));
    end
    note("events: 80 bad-CRC frames with evt_tready low");
    drain(2000.0);
    model.forget_events();
    waited = 0;
    while (evt_tvalid !== 1'b1 && waited < 100) begin
      @(posedge fab_clk);
      waited++;
    end
    if (evt_tvalid !== 1'b1)
      fail("events: no event offered while the stream was stalled");

    // a core reset while a beat waits must not withdraw it, and the packet must end with tlast
    note("events: core reset alone while an event beat waits for evt_tready");
    mark_reset("core", $realtime, $realtime + minimum_reset_ns("core"));
    pulse_reset("core", minimum_reset_ns("core"));
    repeat (10) @(posedge fab_clk);
    evt_ready_percent = 40;
    repeat (400) @(posedge fab_clk);
    evt_ready_percent = 100;
    repeat (400) @(posedge fab_clk);
    reg_read(REG_EVENT_LOST, 32'h0);
    wait_responses();
    model.policy[EV_LOST] = POLICY_FORBID;
    model.policy[EV_CRC_ERROR] = POLICY_EXACT;
    model.policy[EV_CLEAR_PASS] = POLICY_ALLOW;

    // a core reset in the middle of a rule write: the packet resumes and the slot is written whole
    note("events: core reset alone inside a RULE_WRITE packet");
    value = '0;
    mask = '0;
    mask[31:24] = 8'hFF;
    value[31:24] = 8'h0B;
    cfg_gap_percent = 70;
    fork
      rule_write(DIR_AB, 2, rule(ACT_REWRITE, COND_ANY, 3'd3), value, mask, {32'hFF00_0000, 32'h4400_0000});
      begin
        repeat (3) @(posedge fab_clk);
        mark_reset("core", $realtime, $realtime + minimum_reset_ns("core"));
        pulse_reset("core", minimum_reset_ns("core"));
      end
    join
    cfg_gap_percent = 0;
    wait_responses();
    repeat (clear_cycles + 40) @(posedge core_clk);
    model.clearing = 0;
    port_a.send(exchange_frame(DIR_AB, 0, 1, 16'h0E0, 2, 8'h0B));
    drain(1000.0);

    // a core reset right after a table read and a counter read are accepted
    note("events: core reset alone during a table and a counter command");
    cfg_command(OP_TABLE_READ, 16'h0123, 32'h0, none, STATUS_OK, response);
    response.check = DATA_ANY;
    response.status_may_reset = 1;
    cfg_command(OP_COUNTER_READ, 16'h0010, 32'h0, none, STATUS_OK, response);
    response.check = DATA_ANY;
    response.status_may_reset = 1;
    mark_reset("core", $realtime, $realtime + minimum_reset_ns("core"));
    pulse_reset("core", minimum_reset_ns("core"));
    wait_responses();

    // A core reset while the response of a finished table read waits on the stalled stream: the response
    // leaves after the reset with its status and data. A register read goes first and takes the packet that
    // the stalled stream has started, so the table read's response waits behind it.
    note("events: core reset while a table read's response waits for evt_tready");
    entry.push_back(64'h0000_0000_0000_00C3);
    entry.push_back(64'hA5A5_0000_1234_5678);
    repeat (clear_cycles + 40) @(posedge core_clk);
    cfg_command(OP_TABLE_WRITE, 16'h0155, 32'h0, entry, STATUS_OK, response);
    wait_responses();
    evt_ready_percent = 0;
    repeat (4) @(posedge fab_clk);
    reg_read(REG_ID, {24'h46434A, 8'(MODEL_RULES)});
    cfg_command(OP_TABLE_READ, 16'h0155, 32'h0, none, STATUS_OK, response);
    response.data = entry;
    repeat (100) @(posedge fab_clk);
    mark_reset("core", $realtime, $realtime + minimum_reset_ns("core"));
    pulse_reset("core", minimum_reset_ns("core"));
    repeat (20) @(posedge fab_clk);
    evt_ready_percent = 100;
    wait_responses();

    // a fabric reset while an event beat waits: the packet is cut and the registers return to 0
    note("events: fabric reset alone while an event beat waits");
    evt_ready_percent = 0;
    port_a.send(exchange_frame(DIR_AB, 0, 1, 16'h0F0, 0, 8'h06, 1'b1));
    drain(500.0);
    waited = 0;
    while (evt_tvalid !== 1'b1 && waited < 200) begin
      @(posedge fab_clk);
      waited++;
    end
    mark_reset("fab", $realtime, $realtime + minimum_reset_ns("fab"));
    fork
      pulse_reset("fab", minimum_reset_ns("fab"));
      begin
        // the domain is in reset from the second fab_clk edge after the port falls
        repeat (3) @(posedge fab_clk);
        if (evt_tvalid_seen !== 1'b0 || cfg_tready_seen !== 1'b0)
          fail($sformatf("events: in the first cycle of the fabric reset evt_tvalid is %b and cfg_tready %b",
                         evt_tvalid_seen, cfg_tready_seen));
      end
    join
    evt_ready_percent = 100;
    repeat (4) @(posedge fab_clk);
    reg_read(REG_LINK_CONTROL, 32'h0);
    reg_read(REG_PACKET_ERRORS, 32'h0);
    wait_responses();
    configure_links(8'd32, 1'b1, 1'b0);
    steady_traffic(10);
    drain(2000.0);

    // Stall with a single-bit error armed in the transmit buffer of link A while link A's bad-CRC frames
    // fill the queue. The R_RDYs that link B returns 300 ns later are the buffer's next writes. A second
    // error is armed once the first has been read, so the buffer's second ECC event finds its first one
    // still waiting, and an EV_LOST record must name source 10.
    note("events: two ECC events of the transmit buffer of link A while the stream is stalled");
    model.policy[EV_LOST] = POLICY_ALLOW;
    model.policy[EV_CRC_ERROR] = POLICY_ALLOW;
    model.policy[EV_UNTRACKED] = POLICY_ALLOW;
    model.policy[EV_ECC_CORRECTED] = POLICY_ALLOW;
    model.lost_total = 0;
    model.lost_sources = '0;
    inject_error(2, 1'b0);
    wait_responses();
    port_b.release_min = 300.0;
    port_b.release_max = 300.0;
    evt_ready_percent = 0;
    for (int i = 0; i < 40; i++)
      port_a.send(exchange_frame(DIR_AB, 0, 2, 16'(16'h180 + i), 0, 8'h06, 1'b1));
    wait_ns(500.0);
    inject_error(2, 1'b0);
    drain(2000.0);
    model.forget_events();
    evt_ready_percent = 100;
    repeat (400) @(posedge fab_clk);
    wait_responses();
    if (!model.lost_sources[SOURCE_TX + 1])
      fail("events: no EV_LOST record names the transmit buffer of link A");
    port_b.release_min = 20.0;
    port_b.release_max = 20.0;
    model.policy[EV_ECC_CORRECTED] = POLICY_EXACT;

    // stall again with no reset after it: the EV_LOST records must add up to EVENT_LOST
    note("events: event loss without a reset, EV_LOST records against EVENT_LOST");
    lost_before = model.lost_total;
    evt_ready_percent = 0;
    for (int i = 0; i < 40; i++) begin
      port_a.send(exchange_frame(DIR_AB, 0, 2, 16'(16'h100 + i), 0, 8'h06, 1'b1));
      port_b.send(exchange_frame(DIR_BA, 1, 2, 16'(16'h100 + i), 0, 8'h06, 1'b1));
    end
    drain(2000.0);
    evt_ready_percent = 100;
    repeat (400) @(posedge fab_clk);
    if (model.lost_total == lost_before)
      fail("events: no EV_LOST record after the stall");
    reg_read(REG_EVENT_LOST, model.lost_total);
    wait_responses();
    model.forget_events();
    model.policy[EV_LOST] = POLICY_FORBID;
    model.policy[EV_CRC_ERROR] = POLICY_EXACT;
    model.policy[EV_UNTRACKED] = POLICY_FORBID;
    finish_run();
  endtask


  // debug access to the exchange table against lookups, and the table clear
  task automatic test_table();
    bit [191:0] value;
    bit [191:0] mask;
    tb_response response;
    bit [63:0] beats[$];
    bit [63:0] none[$];
    bit [127:0] entry;
    bit [10:0] place;
    watchdog_ns = 90000.0;
    model.policy[EV_UNEXPECTED] = POLICY_ALLOW;
    bring_up();
    set_credit(32, 32);

    // write and read back entries while nothing is looked up
    for (int i = 0; i < 6; i++) begin
      place = 11'(rng.next());
      entry = {rng.next(), rng.next(), rng.next(), rng.next()};
      beats.delete();
      beats.push_back(entry[63:0]);
      beats.push_back(entry[127:64]);
      cfg_command(OP_TABLE_WRITE, 16'(place), 32'h0, beats, STATUS_OK, response);
      cfg_command(OP_TABLE_READ, 16'(place), 32'h0, none, STATUS_OK, response);
      response.data.push_back(entry[63:0]);
      response.data.push_back(entry[127:64]);
    end
    wait_responses();

    // a clear leaves every entry empty
    cfg_command(OP_TABLE_CLEAR, 16'h0, 32'h0, none, STATUS_OK, response);
    for (int i = 0; i < 4; i++) begin
      cfg_command(OP_TABLE_READ, 16'(rng.next()), 32'h0, none, STATUS_OK, response);
      response.data.push_back(64'h0);
      response.data.push_back(64'h0);
    end
    reg_read(REG_STATUS, 32'h0);
    wait_responses();
    model.clear_table();
    note("table: write, read back and clear done");

    // a new exchange's first frame is rewritten one way, a known exchange's frames another way
    value = '0;
    mask = '0;
    rule_write(DIR_AB, 0, rule(ACT_REWRITE, COND_NEW, 3'd1), value, mask, {32'hFF00_0000, 32'h1100_0000});
    rule_write(DIR_BA, 0, rule(ACT_REWRITE, COND_KNOWN, 3'd1), value, mask, {32'hFF00_0000, 32'h2200_0000});
    wait_responses();
    // port A's commands first, then port B's replies and port A's next commands, so that the order of
    // lookups between the directions is fixed by the traffic
    for (int i = 0; i < 40; i++)
      port_a.send(exchange_frame(DIR_AB, 0, i % 3, 16'(i % 20), 0));

    // debug reads in every slot of the round while lookups run
    note("table: reads of random entries while frames of 20 exchanges are looked up");
    for (int i = 0; i < 20; i++) begin
      repeat (rng.range(3, 12)) @(posedge fab_clk);
      table_read_any(rng.below(4), 9'(rng.next()));
    end
    drain(3000.0);
    // port B starts half a frame later, so that each exchange's AB frame is looked up before its BA frame
    for (int i = 0; i < 40; i++)
      port_a.send(exchange_frame(DIR_AB, 0, i % 3, 16'(i % 20), 0));
    wait_ns(5.0);
    for (int i = 0; i < 40; i++)
      port_b.send(exchange_frame(DIR_BA, 0, i % 3, 16'(i % 20), 0));
    for (int i = 0; i < 20; i++) begin
      repeat (rng.range(3, 12)) @(posedge fab_clk);
      table_read_any(rng.below(4), 9'(rng.next()));
    end
    drain(4000.0);
    wait_responses();

    // after a clear in a quiet moment every exchange is new again
    cfg_command(OP_TABLE_CLEAR, 16'h0, 32'h0, none, STATUS_OK, response);
    wait_responses();
    model.clear_table();
    for (int i = 0; i < 20; i++)
      port_a.send(exchange_frame(DIR_AB, 0, i % 3, 16'(i % 20), 0));
    drain(2000.0);
    for (int i = 0; i < 20; i++)
      port_b.send(exchange_frame(DIR_BA, 0, i % 3, 16'(i % 20), 0));
    drain(2000.0);

    // the context pipeline's counterexamples and the victim cases, each as a directed case
    context_cases();

    // a clear asked for during traffic: frames meet it at a time the bench cannot place
    steady_traffic(30);
    repeat (40) @(posedge core_clk);
    model.unedited_window($realtime - 100.0, $realtime + clear_cycles * period_ns + 200.0);
    model.policy[EV_CLEAR_PASS] = POLICY_ALLOW;
    model.counts_exact = 0;

    // A request staged when the clear starts waits until the clear has ended, so a header that completes
    // meanwhile may also pass untracked and be reported.
    model.policy[EV_UNTRACKED] = POLICY_ALLOW;
    cfg_command(OP_TABLE_CLEAR, 16'h0, 32'h0, none, STATUS_OK, response);

    // commands run in order, so the status read comes after the clear has finished
    reg_read(REG_STATUS, 32'h0);
    drain(3000.0);
    wait_responses();
    finish_run();
  endtask

  // Run selection. A run may name several tests, separated by commas, which run one after the other on
  // fresh bench objects; the DUT is reset by each test's own bring-up.
  string test_list[$];
  string current_test;
  bit    tests_follow = 0;

  function automatic void split_tests(string names);
    int start = 0;
    for (int i = 0; i <= names.len(); i++)
      if (i == names.len() || names[i] == ",") begin
        test_list.push_back(names.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  // stop the drivers and checkers and start the next test from the bench's defaults
  task automatic next_test();
    drive_on = 0;
    monitor_on = 0;
    evt_check_on = 0;
    repeat (20) @(posedge fab_clk);
    evt_beats.delete();
    evt_keeps.delete();
    evt_in_packet = 0;
    evt_offered = 0;
    cfg_gap_percent = 0;
    evt_ready_percent = 100;
    reset_core_cycles = 4;
    reset_fab_cycles = 4;
    reset_phy_cycles = 2;
    sequence_counts.delete();
    new_bench();
    watchdog_ns = 20000.0;
    test_start = $realtime;
  endtask

  task automatic run_test(string name);
    case (name)
      "workload":     test_workload();
      "short_frames": test_short_frames();
      "rules":        test_rules();
      "table":        test_table();
      "injection":    test_injection();
      "counters":     test_counters();
      "ecc":          test_ecc();
      "sequences":    test_sequences();
      "events":       test_events();
      "resets":       test_resets();
      "reset_lengths": test_reset_lengths();
      "reset_sweep":  test_reset_sweep();
      "hold_drain":   test_hold_drain();
      "late_decision": test_late_decision();
      "hold_block_flags": test_hold_block_flags();
      "parser_pair_ends": test_parser_pair_ends();
      "reads_across_reset": test_reads_across_reset();
      "buffer_power_up": test_buffer_power_up();
      "buffer_reset_bound": test_buffer_reset_bound();
      "transmit_power_up": test_transmit_power_up();
      default: begin
        fail($sformatf("unknown test %s", name));
        $display("BENCH FAIL");
        $finish;
      end
    endcase
  endtask

  initial begin
    #(0.01);
    split_tests(test_name);
    foreach (test_list[i]) begin
      if (i > 0)
        next_test();
      current_test = test_list[i];
      tests_follow = i + 1 < test_list.size();
      note($sformatf("run %s, seed %0d, core period %.3f ns", current_test, seed, period_ns));
      run_test(current_test);
    end
  end

  // Two frame ends in one pair on link A, with tracking off: a frame with no EOF whose last word is in lane 1,
  // then a pair with an SOF in lane 0 and an EOF in lane 1. The SOF ends the first frame and the EOF ends the
  // second before its CRC word, so the parser of direction AB must report both, in two EV_CRC_ERROR events or
  // in one whose count covers both, and then the next bad frame as frame 3.
  task automatic test_parser_pair_ends();
    tb_frame open_frame;
    tb_frame bare_frame;
    tb_frame bad_frame;
    int unsigned reported;
    bit second_seen;
    bit [47:0] data;
    watchdog_ns = 6000.0;
    bring_up(0);

    // the transmit side ends the open frame with EOFa when the next SOF reaches it, and may report the cut
    model.expect_event(EV_FRAME_CUT, SOURCE_TX + DIR_AB, '0, '0, 1);

    // an even number of words without the EOF, so that the next frame starts a pair
    open_frame = exchange_frame(DIR_AB, 0, 1, 16'h0D10, 2);
    open_frame.no_eof = 1;
    open_frame.gap_after = 0;
    bare_frame = new();
    bare_frame.tag = next_tag++;
    bare_frame.sof = OS_SOFN3;
    bare_frame.eof = OS_EOFN;
    bare_frame.bare = 1;
    bare_frame.truncated = 1;
    bare_frame.crc = 32'h0;
    bad_frame = exchange_frame(DIR_AB, 0, 1, 16'h0D11, 0, 8'h06, 1'b1);

    // start the first frame in lane 0 of a pair
    port_a.paused = 1;
    port_a.send(open_frame);
    port_a.send(bare_frame);
    port_a.send(bad_frame);
    @(negedge rxa_clk);
    port_a.paused = 0;
    note("parser pair ends: a frame without its EOF, then SOF and EOF in one pair, then a bad CRC");

    // check the stimulus on the port: the first SOF in lane 0, the pair of SOF and EOF five pairs later
    @(posedge rxa_clk);
    #(drive_delay + 0.05);
    if (rxa_data[31:0] != open_frame.sof || rxa_ctrl[3:0] != CTRL_OS)
      fail($sformatf("parser pair ends: stimulus starts with %016h, not an SOF in lane 0", rxa_data));
    repeat (5) @(posedge rxa_clk);
    #(drive_delay + 0.05);
    if (rxa_data != {bare_frame.eof, bare_frame.sof} || rxa_ctrl != {CTRL_OS, CTRL_OS})
      fail($sformatf("parser pair ends: stimulus pair %016h flags %02h, expected SOF in lane 0 and EOF in lane 1",
                     rxa_data, rxa_ctrl));
    drain(1500.0);
    wait_responses();
    repeat (200) @(posedge core_clk);

    // count the reported frames and look for the second one
    reported = model.crc_error_occurrences[DIR_AB];
    second_seen = 0;
    foreach (model.crc_error_data[DIR_AB][i]) begin
      data = model.crc_error_data[DIR_AB][i];
      note($sformatf("parser pair ends: EV_CRC_ERROR of direction AB, data %012h", data));
      if (data[9] && data[3:0] == 4'd2) begin
        second_seen = 1;
        // frame 2 ended at its EOF before the CRC word: bit 9 alone of bits 10:8, bit 11 without meaning,
        // every bit outside the named fields 0
        if (data[39:12] != 0 || data[10:8] != 3'b010 || data[7:4] != 0)
          fail($sformatf("parser pair ends: the EV_CRC_ERROR of frame 2 has data %012h, expected %s",
                         data, "bits 39:12 0, bits 10:8 = 010, bits 7:4 0"));
      end
    end
    if (reported != 3)
      fail($sformatf("parser pair ends: EV_CRC_ERROR of direction AB counts %0d frames, expected 3", reported));
    if (!second_seen)
      fail("parser pair ends: no EV_CRC_ERROR describes frame 2 (EOF before the CRC word, bit 9)");
    if (model.crc_error_data[DIR_AB].size() > 0 && model.crc_error_data[DIR_AB][0][3:0] != 4'd1)
      fail($sformatf("parser pair ends: the first EV_CRC_ERROR names frame %0d, expected 1",
                     model.crc_error_data[DIR_AB][0][3:0]));
    finish_run();
  endtask

  // Table and counter commands cut by a core reset of 6 ns that falls a few ns after the packet's last beat.
  // Each must be answered with CORE_RESET, or with OK and the data from before the reset, never with OK and
  // data that the reset cleared. The table read is the second access since the previous core reset, so its
  // request toggle has returned to 0.
  task automatic test_reads_across_reset();
    tb_response response;
    bit [63:0] beats[$];
    bit [63:0] none[$];
    bit [127:0] entry;
    bit [10:0] place;
    int node;
    bit [7:0] index;
    watchdog_ns = 30000.0;
    bring_up();

    // table write, then a read with the reset 0 to 16 ns after its last beat
    for (int step = 0; step <= 16; step++) begin
      place = 11'(rng.next());
      entry = {rng.next(), rng.next(), rng.next(), rng.next()};
      beats.delete();
      beats.push_back(entry[63:0]);
      beats.push_back(entry[127:64]);
      cfg_command(OP_TABLE_WRITE, 16'(place), 32'h0, beats, STATUS_OK, response);
      wait_responses();
      cfg_command(OP_TABLE_READ, 16'(place), 32'h0, none, STATUS_OK, response);
      response.data = beats;
      response.status_may_reset = 1;
      #(1.0 * step);
      mark_reset("core", $realtime, $realtime + 6.0);
      pulse_reset("core", 6.0);
      wait_responses();
      note($sformatf("reads across reset: table read, reset %0d ns after the last beat, status %02h", step,
                     response.received_status));
      repeat (clear_cycles + 20) @(posedge core_clk);
    end

    // counter reads of two counted frames, the second read with the reset 0 to 10 ns after its last beat
    for (int step = 0; step <= 10; step++) begin
      node = 16'h30 + step;
      index = 8'(node_id(0, node));
      for (int i = 0; i < 2; i++)
        port_a.send(exchange_frame(DIR_AB, 0, node, 16'(16'h0E00 + 4 * step + i), 0));
      drain(1000.0);
      counter_read(index, 0);
      wait_responses();
      cfg_command(step % 2 == 0 ? OP_COUNTER_READ : OP_COUNTER_READ_CLEAR, 16'(index), 32'h0, none, STATUS_OK,
                  response);
      response.check = DATA_COUNTER;
      response.counter_index = index;
      response.counter_clear = step % 2;
      response.low = model.counted_before(index, $realtime);
      response.status_may_reset = 1;
      #(1.0 * step);
      mark_reset("core", $realtime, $realtime + 6.0);
      pulse_reset("core", 6.0);
      wait_responses();
      note($sformatf("reads across reset: counter %02h read, reset %0d ns after the last beat, status %02h", index,
                     step, response.received_status));
      repeat (clear_cycles + 20) @(posedge core_clk);
    end

    // a table clear cannot finish within the reset, so it must be answered with CORE_RESET
    for (int step = 0; step <= 8; step++) begin
      cfg_command(OP_TABLE_CLEAR, 16'h0, 32'h0, none, STATUS_CORE_RESET, response);
      #(1.0 * step);
      mark_reset("core", $realtime, $realtime + 6.0);
      pulse_reset("core", 6.0);
      wait_responses();
      note($sformatf("reads across reset: table clear, reset %0d ns after the last beat, status %02h", step,
                     response.received_status));
      repeat (clear_cycles + 20) @(posedge core_clk);
    end
    finish_run();
  endtask

  // The core reset alone from a random power-up state of every flop, as +verilator+rand+reset+2 and a seed
  // give it. rst_core_n and rst_fab_n are held low for 40 ns from power-up while rst_rxa_n, rst_rxb_n and
  // rst_tx_n stay high, so each buffer is reset from its core side alone and must become usable on both sides.
  task automatic test_buffer_power_up();
    logic [63:0] power_up_word;
    watchdog_ns = 6000.0;
    rst_rxa_n = 1'b1;
    rst_rxb_n = 1'b1;
    rst_tx_n = 1'b1;
    // The transmit and event data ports come from flops, so before any clock edge they show the power-up state.
    power_up_word = txa_data | txb_data | evt_tdata;
    if (power_up_word === 64'h0 || $isunknown(power_up_word))
      fail("buffer power-up: the output flops started at zero; run with +verilator+rand+reset+2 and a seed");
    note($sformatf("buffer power-up: start word %016h, core and fabric reset alone for 40 ns", power_up_word));

    // release the core and fabric resets together
    #(40.0);
    @(posedge fab_clk);
    #(0.1);
    rst_fab_n = 1'b1;
    rst_core_n = 1'b1;

    // bring the ports up without any other reset
    wait_ready();
    drive_on = 1;
    monitor_on = 1;
    evt_check_on = 1;
    stream[DIR_AB].latency_bound_ns = latency_bound() * period_ns;
    stream[DIR_BA].latency_bound_ns = latency_bound() * period_ns;
    reg_read(REG_ID, {24'h46434A, 8'(MODEL_RULES)});
    configure_links(8'd32, 1'b1, 1'b0);

    // frames in both directions must pass every buffer
    steady_traffic(10);
    drain(2000.0);
    for (int d = 0; d < 2; d++)
      if (stream[d].pending_frames() > 0)
        fail($sformatf("buffer power-up: %s still owes %0d of 10 frames after the core reset", stream[d].name,
                       stream[d].pending_frames()));
    finish_run();
  endtask

  // Write-side resets of both receive buffers, held 24 to 40 ns so that the read side has seen the run flag fall
  // and finished its part of the handshake while the write side is still in reset. A frame whose SOF is sampled
  // on the 5th rising edge of the write clock after the reset port rises must then be kept whole and leave within
  // the port-to-port bound. The write pointer is left away from zero before each reset.
  task automatic test_buffer_reset_bound();
    tb_link_partner port;
    tb_frame        frame;
    realtime        start_ns;
    realtime        end_ns;
    realtime        fifth_edge_ns;
    real            length_ns;
    int             direction;
    watchdog_ns = 8000.0;
    allow_reset_events();
    bring_up();
    for (int round = 0; round < 8; round++) begin
      direction = round % 2 == 0 ? DIR_AB : DIR_BA;
      port = direction == DIR_AB ? port_a : port_b;

      // move the write pointer
      for (int i = 0; i < 3; i++)
        port.send(exchange_frame(direction, direction, 5, 16'(16'h0F00 + 4 * round + i), 0));
      drain(1000.0);

      // hold the write side in reset and release it inside a write clock cycle
      port.paused = 1;
      length_ns = 24.0 + rng.below(16000) * 0.001;
      start_ns = $realtime;
      if (direction == DIR_AB)
        rst_rxa_n = 1'b0;
      else
        rst_rxb_n = 1'b0;
      #(length_ns);
      if (direction == DIR_AB)
        @(posedge rxa_clk);
      else
        @(posedge rxb_clk);
      #(0.05 + rng.below(1000) * 0.001);
      end_ns = $realtime;
      if (direction == DIR_AB)
        rst_rxa_n = 1'b1;
      else
        rst_rxb_n = 1'b1;
      stream[direction].mark_window(start_ns - latency_bound() - 20.0, end_ns);
      model.forget_events();

      // Start the frame on the 4th edge after the release, so that its SOF is sampled on the 5th.
      frame = exchange_frame(direction, direction, 5, 16'(16'h0F03 + 4 * round), 0);
      port.send(frame);
      for (int edge_count = 1; edge_count <= 5; edge_count++) begin
        if (direction == DIR_AB)
          @(posedge rxa_clk);
        else
          @(posedge rxb_clk);
        if (edge_count == 3) begin
          #(0.1);
          port.gap_count = port.gap_target;
          port.paused = 0;
        end
      end
      fifth_edge_ns = $realtime;
      note($sformatf("buffer reset bound: %s reset for %.3f ns, SOF of tag %0d sampled %.3f ns after the release",
                     direction == DIR_AB ? "rst_rxa_n" : "rst_rxb_n", end_ns - start_ns, frame.tag,
                     frame.in_time - end_ns));

      // check the stimulus, then the frame
      if (frame.in_time < fifth_edge_ns - 0.01 || frame.in_time > fifth_edge_ns + 0.01)
        fail($sformatf("buffer reset bound: SOF sampled at %.3f ns, not on the 5th edge at %.3f ns", frame.in_time,
                       fifth_edge_ns));
      drain(1000.0);
      if (stream[direction].pending_frames() > 0)
        fail($sformatf("buffer reset bound: %s still owes %0d frames after the write-side reset (tag %0d on the 5th edge)",
                       stream[direction].name, stream[direction].pending_frames(), frame.tag));
    end
    finish_run();
  endtask

  // The transmit reset alone from a random power-up state, as +verilator+rand+reset+2 and a seed give it. The core
  // and fabric resets are held only for the fabric's minimum, so that the transmit buffers' handshake is still near
  // its power-up state when rst_tx_n falls just after their release. rst_tx_n is then held for its minimum, and
  // rst_rxa_n and rst_rxb_n stay high. Both directions must pass frames afterwards within the port-to-port bound.
  task automatic test_transmit_power_up();
    logic [63:0] power_up_word;
    realtime     start_ns;
    watchdog_ns = 6000.0;
    rst_rxa_n = 1'b1;
    rst_rxb_n = 1'b1;
    rst_tx_n = 1'b1;
    // The transmit and event data ports come from flops, so before any clock edge they show the power-up state.
    power_up_word = txa_data | txb_data | evt_tdata;
    if (power_up_word === 64'h0 || $isunknown(power_up_word))
      fail("transmit power-up: the output flops started at zero; run with +verilator+rand+reset+2 and a seed");

    // release the core and fabric resets together, then pulse the transmit reset
    #(minimum_reset_ns("fab"));
    @(posedge fab_clk);
    #(0.1);
    rst_fab_n = 1'b1;
    rst_core_n = 1'b1;
    #(0.1);
    start_ns = $realtime;
    note($sformatf("transmit power-up: start word %016h, core and fabric reset until %.3f ns, then rst_tx_n alone for %.3f ns",
                   power_up_word, start_ns - 0.1, minimum_reset_ns("tx")));
    pulse_reset("tx", minimum_reset_ns("tx"));

    // bring the ports up without any other reset
    wait_ready();
    drive_on = 1;
    monitor_on = 1;
    evt_check_on = 1;
    stream[DIR_AB].latency_bound_ns = latency_bound() * period_ns;
    stream[DIR_BA].latency_bound_ns = latency_bound() * period_ns;
    reg_read(REG_ID, {24'h46434A, 8'(MODEL_RULES)});
    configure_links(8'd32, 1'b1, 1'b0);

    // frames in both directions must pass both transmit buffers
    steady_traffic(10);
    drain(2000.0);
    for (int d = 0; d < 2; d++)
      if (stream[d].pending_frames() > 0)
        fail($sformatf("transmit power-up: %s still owes %0d of 10 frames after the transmit reset", stream[d].name,
                       stream[d].pending_frames()));
    finish_run();
  endtask
