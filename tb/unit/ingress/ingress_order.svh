// Open lane order cases

  // A lane pair one word apart looks the same in both orders on training words. In the other order
  // the later lane of the pair takes its nibble from the word before and every other lane from the
  // word after, so that lane moves two words against the others.

  logic [7:0]  payload [$];
  logic [15:0] train [$];
  int          train_packets [$];
  int          train_offsets [$];
  bit          order_released = 1'b0;
  longint      lock_word = 0;
  int          case_first;
  int          case_failed;
  int          case_errors;
  logic [31:0] case_crc_errors;
  logic [31:0] case_retrains;

  // Excuse the frames whose start of frame left before the first lock that follows a disruption
  // that a case arms. A later relock excuses nothing, so a frame lost to a wrong order is never
  // hidden by the retrain that the loss causes.
  initial begin : relock_marker
    forever begin
      @(posedge link_up);
      lock_word = words_sent;
      if (relock_armed) begin
        relock_armed = 1'b0;
        foreach (expected[i])
          if (packet_start[expected[i]] < lock_word)
            packet_maybe[expected[i]] = 1'b1;
        if (current >= 0 && packet_start[current] < lock_word)
          packet_maybe[current] = 1'b1;
        $display("relock at %0.3f us, link word %0d", $realtime / 1.0e6, lock_word);
      end
    end
  end

  // ------------------------------------------------------ train of words

  task automatic train_clear();
    train.delete();
    train_packets.delete();
    train_offsets.delete();
  endtask

  task automatic train_idle(input int count);
    for (int i = 0; i < count; i++)
      train.push_back(idle_word());
  endtask

  // start a payload with its first two bytes, the rest random
  task automatic payload_fill(input int length, input logic [7:0] byte0, input logic [7:0] byte1);
    payload.delete();
    payload.push_back(byte0);
    payload.push_back(byte1);
    for (int i = 2; i < length; i++)
      payload.push_back(8'($urandom));
  endtask

  // append whole words to the payload
  task automatic payload_word(input logic [15:0] word);
    payload.push_back(word[7:0]);
    payload.push_back(word[15:8]);
  endtask

  // append alternating training words to the payload, starting with A
  task automatic payload_training(input int count);
    for (int i = 0; i < count; i++)
      payload_word(i % 2 == 0 ? TRAINING_A : TRAINING_B);
  endtask

  function automatic logic [31:0] payload_crc(input int terminal);
    logic [31:0] header;
    logic [31:0] crc;
    header = {11'(terminal), 11'(payload.size()), 10'b0};
    crc = '1;
    for (int i = 0; i < 4; i++)
      crc = crc32_bytes(crc, header[8*i +: 8]);
    foreach (payload[i])
      crc = crc32_bytes(crc, payload[i]);
    if (payload.size() % 2 == 1)
      crc = crc32_bytes(crc, 8'h00);
    return ~crc;
  endfunction

  // Change the last payload byte until the last CRC word carries the start of frame's nibble on
  // the late lane. One idle word later comes the next start of frame, so the other order reads a
  // start of frame just ahead of it.
  task automatic payload_crc_nibble(input int terminal, input int late_lane);
    logic [31:0] crc;
    logic [3:0]  want;
    logic [15:0] start_word;
    start_word = START_OF_FRAME;
    want = 4'(start_word >> (4 * late_lane));
    for (int value = 0; value < 256; value++) begin
      payload[payload.size() - 1] = 8'(value);
      crc = payload_crc(terminal);
      if (4'(crc >> (16 + 4 * late_lane)) == want)
        break;
    end
  endtask

  // append a frame with the payload built so far
  task automatic train_frame(input int terminal, input bit bad_crc);
    int          id;
    int          length;
    logic [31:0] header;
    logic [31:0] crc;
    logic [7:0]  low;
    logic [7:0]  high;

    length = payload.size();
    id = packet_count;
    packet_count++;
    packet_terminal[id] = terminal;
    packet_length[id]   = length;
    packet_byte0[id]    = payload[0];
    packet_byte1[id]    = payload[1];
    packet_class[id]    = class_of(payload[0], payload[1]);
    packet_good[id]     = !bad_crc && length >= MIN_PACKET;
    packet_maybe[id]    = 1'b0;
    packet_crafted[id]  = crafted_bytes.size();
    packet_delivered[id] = 1'b0;
    foreach (payload[i])
      crafted_bytes.push_back(payload[i]);

    header = {11'(terminal), 11'(length), 10'b0};
    crc = payload_crc(terminal);
    if (bad_crc)
      crc[5] = !crc[5];

    train_packets.push_back(id);
    train_offsets.push_back(train.size());
    train.push_back(START_OF_FRAME);
    train.push_back(header[15:0]);
    train.push_back(header[31:16]);
    for (int i = 0; i < length; i += 2) begin
      low  = payload[i];
      high = (i + 1 < length) ? payload[i + 1] : 8'h00;
      train.push_back({high, low});
    end
    train.push_back(crc[15:0]);
    train.push_back(crc[31:16]);
  endtask

  // queue the train behind whatever the transmitter holds, in zero time
  task automatic train_send();
    longint base;
    int     id;
    base = words_sent + tx_queue.size();
    foreach (train_packets[i]) begin
      id = train_packets[i];
      packet_start[id] = base + train_offsets[i];
      if (packet_length[id] >= MIN_PACKET)
        expected.push_back(id);
      if (packet_good[id])
        sent_good_bytes += packet_length[id];
    end
    foreach (train[i])
      tx_queue.push_back(train[i]);
  endtask

  function automatic int train_last_start();
    return train_offsets[train_offsets.size() - 1];
  endfunction

  // word of the train at index as the other order shows it, late_lane being the later lane
  function automatic logic [15:0] other_order(input int index, input int late_lane);
    logic [15:0] earlier;
    logic [15:0] later;
    logic [15:0] mask;
    earlier = train[index - 1];
    later   = train[index + 1];
    mask   = 16'hF << (4 * late_lane);
    return (earlier & mask) | (later & ~mask);
  endfunction

  function automatic bit is_training(input logic [15:0] word);
    return word == TRAINING_A || word == TRAINING_B;
  endfunction

  // ---------------------------------------------------- case bookkeeping

  task automatic case_start();
    case_first  = packet_count;
    case_failed = failed;
    case_errors = checker_errors;
    host_read(REGISTER_CRC_ERRORS, case_crc_errors);
    host_read(REGISTER_RETRAINS, case_retrains);
  endtask

  // check every frame of the case that was not excused, the error counters and the lane select
  task automatic case_finish(input string label, input int crc_errors, input int retrains,
                             input logic [31:0] select);
    logic [31:0] data;
    int          required;
    int          arrived;
    int          excused;
    string       lost;

    wait_checker();
    check(expected.size() == 0, $sformatf("%s: %0d frames still expected", label, expected.size()));
    required = 0;
    arrived = 0;
    excused = 0;
    lost = "";
    for (int id = case_first; id < packet_count; id++) begin
      if (packet_good[id] && packet_maybe[id]) begin
        excused++;
      end else if (packet_good[id]) begin
        required++;
        if (packet_delivered[id])
          arrived++;
        else
          lost = {lost, $sformatf(" %0d", id)};
      end
    end
    check(arrived == required, $sformatf("%s: %0d of %0d frames arrived, lost:%s", label, arrived,
                                         required, lost));
    host_read(REGISTER_CRC_ERRORS, data);
    check(data - case_crc_errors == 32'(crc_errors),
          $sformatf("%s: %0d CRC errors, expected %0d", label, data - case_crc_errors, crc_errors));
    host_read(REGISTER_RETRAINS, data);
    check(data - case_retrains == 32'(retrains),
          $sformatf("%s: %0d retrains, expected %0d", label, data - case_retrains, retrains));
    host_read(REGISTER_LANE_SELECT, data);
    check(data == select, $sformatf("%s: lane select %08h at the end, expected %08h", label, data,
                                    select));
    $display("%s: %0d of %0d frames arrived, %0d excused", label, arrived, required, excused);
    if (failed == case_failed && checker_errors == case_errors)
      $display("%s: case passed", label);
    else
      $display("%s: case FAILED, %0d checks and %0d checker errors", label, failed - case_failed,
               checker_errors - case_errors);
  endtask

  // drop the excused frames at the head of the expected queue
  task automatic forget_excused();
    while (expected.size() != 0 && packet_maybe[expected[0]]) begin
      void'(expected.pop_front());
      lost_maybe++;
    end
  endtask

  // ------------------------------------------------------- link control

  // wait up to limit_us for link_up to reach level
  task automatic wait_link(input bit level, input real limit_us, output bit reached);
    realtime stop;
    stop = $realtime + limit_us * 1.0e6;
    while (link_up != level && $realtime < stop)
      #(10.0e3);
    reached = link_up == level;
  endtask

  // set a link without jitter, with the clock edge phase_ps into the bit and one lane late
  task automatic order_link(input real phase_ps, input int late_lane, input real late_ps);
    clock_phase_ps = phase_ps;
    for (int k = 0; k < 4; k++) begin
      skew_ps[k] = (k == late_lane) ? late_ps : 0.0;
      zone_ps[k] = 0.0;
    end
    zone_every_bit = 1'b0;
  endtask

  // train from power-up or after a host restart, and return the lane select at the lock
  task automatic order_restart(input string label, input real phase_ps, input int late_lane,
                               input real late_ps, output logic [31:0] select);
    realtime     start;
    logic [31:0] taps;
    bit          locked;

    $display("%s: clock edge %0.0f ps into the bit, lane %0d late by %0.0f ps, no jitter", label,
             phase_ps, late_lane, late_ps);
    if (!order_released) begin
      order_link(phase_ps, late_lane, late_ps);
      release_resets();
      order_released = 1'b1;
    end else begin
      host_write(REGISTER_CONTROL, 32'h1);
      disrupt();
      wait (!link_up);
      order_link(phase_ps, late_lane, late_ps);
    end
    start = $realtime;
    wait_link(1'b1, 1000.0, locked);
    check(locked, {label, ": locked within 1 ms"});

    // forget the frames that the restart cut, so that a case does not inherit them
    forget_excused();
    host_read(REGISTER_LANE_TAPS, taps);
    host_read(REGISTER_LANE_SELECT, select);
    $display("%s: locked after %0.1f us, lane taps %08h, lane select %08h", label,
             ($realtime - start) / 1.0e6, taps, select);
  endtask

  // read the lane select every microsecond while the link is locked
  task automatic watch_select(input string label, input logic [31:0] select, input real length_us);
    logic [31:0] status;
    logic [31:0] data;
    bit          reported;
    realtime     stop;
    reported = 1'b0;
    stop = $realtime + length_us * 1.0e6;
    while ($realtime < stop) begin
      #(1.0e6);
      host_read(REGISTER_STATUS, status);
      if (status[0]) begin
        host_read(REGISTER_LANE_SELECT, data);
        if (data != select && !reported) begin
          reported = 1'b1;
          check(1'b0, $sformatf("%s: lane select %08h, expected %08h", label, data, select));
        end
      end
    end
  endtask

  // -------------------------------------------------------------- cases

  // Each case builds a plan of frames first and then the train from it in one place. The
  // simulator builds a copy of a task for each call, and one copy keeps the build short.
  localparam int FRAME_PLAIN    = 0;
  localparam int FRAME_BAD      = 1;
  localparam int FRAME_REPORTED = 2;
  localparam int FRAME_TRAINING = 3;
  localparam int FRAME_CRAFTED  = 4;
  localparam int FRAME_CONTENT  = 5;

  int plan_idle [$];
  int plan_kind [$];
  int plan_length [$];
  int plan_terminal [$];

  task automatic plan_clear();
    plan_idle.delete();
    plan_kind.delete();
    plan_length.delete();
    plan_terminal.delete();
  endtask

  task automatic plan(input int idle, input int kind, input int length, input int terminal);
    plan_idle.push_back(idle);
    plan_kind.push_back(kind);
    plan_length.push_back(length);
    plan_terminal.push_back(terminal);
  endtask

  // plan frames of random size to one terminal, fewest_idle to 4 idle words apart
  task automatic plan_traffic(input int count, input int terminal, input int shortest,
                              input int longest, input int fewest_idle);
    for (int i = 0; i < count; i++)
      plan(int'($urandom_range(fewest_idle, 4)), FRAME_PLAIN,
           int'($urandom_range(shortest, longest)), terminal);
  endtask

  // plan eight frames with a bad CRC, which start a retrain
  task automatic plan_bad_frames();
    for (int i = 0; i < 8; i++)
      plan(int'($urandom_range(1, 3)), FRAME_BAD, int'($urandom_range(64, 200)),
           int'($urandom_range(1024, 2047)));
  endtask

  // Build the planned frames, and check what the other order shows.
  //  FRAME_REPORTED  payload 0xFB, byte1 and random bytes, where the other order reads a start of
  //                  frame two words after the frame's own (with header nibble D from lengths 116
  //                  and 180)
  //  FRAME_TRAINING  48 training words and random bytes, with the CRC of FRAME_CRAFTED
  //  FRAME_CRAFTED   random bytes, the last one chosen so that the other order reads a start of
  //                  frame ahead of the next frame one idle word later
  //  FRAME_CONTENT   48 training words, then lanes 0 to 2 and lane 3 broken a word apart, so
  //                  that the other order alone shows a training word and a start of frame
  task automatic train_plan(input string label, input int late_lane, input logic [7:0] byte1);
    logic [15:0] start_word;
    int          kind;
    int          start;
    int          run;
    int          found;
    int          follows;
    bit          crafted_before;
    bit          crafted_good;

    start_word = START_OF_FRAME;
    crafted_before = 1'b0;
    crafted_good = 1'b1;
    follows = 0;
    for (int i = 0; i < plan_kind.size(); i++) begin
      kind = plan_kind[i];
      train_idle(plan_idle[i]);

      // fill the payload
      payload_fill((kind == FRAME_TRAINING || kind == FRAME_CONTENT) ? 2 : plan_length[i],
                   kind == FRAME_REPORTED ? 8'hFB : 8'h45,
                   kind == FRAME_REPORTED ? byte1 : 8'($urandom));
      if (kind == FRAME_TRAINING || kind == FRAME_CONTENT)
        payload_training(48);
      if (kind == FRAME_CONTENT) begin
        payload_word({start_word[15:12], TRAINING_A[11:0]});
        payload_word(TRAINING_B);
        payload_word({TRAINING_A[15:12], start_word[11:0]});
      end
      if (kind == FRAME_TRAINING || kind == FRAME_CONTENT)
        for (int j = 0; j < 20; j++)
          payload.push_back(8'($urandom));
      if (kind == FRAME_TRAINING || kind == FRAME_CRAFTED)
        payload_crc_nibble(plan_terminal[i], late_lane);
      train_frame(plan_terminal[i], kind == FRAME_BAD);
      start = train_last_start();

      // check what the other order shows
      if (crafted_before && plan_idle[i] == 1) begin
        follows++;
        if (other_order(start - 1, late_lane) != START_OF_FRAME)
          crafted_good = 1'b0;
      end
      crafted_before = kind == FRAME_TRAINING || kind == FRAME_CRAFTED;
      run = 0;
      found = 0;
      for (int j = start + 1; j < start + 60 && j < train.size() - 1; j++) begin
        if (other_order(j, late_lane) == START_OF_FRAME && (kind == FRAME_REPORTED ||
            (run >= 32 && !is_training(train[j - 1]))))
          found = run + 1;
        run = is_training(other_order(j, late_lane)) ? run + 1 : 0;
      end
      if (kind == FRAME_REPORTED)
        check(found > 0, {label, ": the other order reads a start of frame in the first frame"});
      if (kind == FRAME_CONTENT)
        check(found > 32, $sformatf("%s: the other order shows %0d training words, then a start of frame",
                                    label, found - 1));
    end
    if (follows > 0)
      check(crafted_good, $sformatf("%s: the other order reads a start of frame ahead of %0d frames",
                                    label, follows));
  endtask

  // fill the link with words that are neither training words nor a start of frame
  task automatic train_stray();
    logic [15:0] word;
    train_idle(4);
    for (int i = 0; i < 240; i++) begin
      do
        word = 16'($urandom);
      while (is_training(word) || word == START_OF_FRAME);
      train.push_back(word);
    end
  endtask

  // Run case n in one or two stages.
  //  1 to 3  The reported frame first after the lock, lane 3 late, the order right and open.
  //  4       Lane 0 late, so the provisional order is wrong. The first frame swaps it, and after a
  //          retrain no frame may be lost to a missed swap.
  //  5, 6    Training words and a start of frame in the other order inside a frame, first after
  //          the lock or where a retrain relocks, must not change the right order.
  //  7       Stray words start a retrain before any frame. It takes the other order, and the first
  //          frame after 1,250 training words takes the right one again.
  task automatic order_case(input int n);
    real         reported_late [3] = '{7975.0, 7985.0, 7978.0};
    int          reported_length [3] = '{116, 116, 180};
    logic [7:0]  reported_byte1 [3] = '{8'h05, 8'h05, 8'h35};
    string       label;
    string       stage_label;
    int          late_lane;
    real         late_ps;
    int          stages;
    bit          bad_frames;
    logic [31:0] select;
    logic [31:0] want;
    bit          reached;

    late_lane = 3;
    late_ps = 7980.0;
    stages = (n == 4 || n == 6 || n == 7) ? 2 : 1;
    case (n)
      1, 2, 3: begin
        late_ps = reported_late[n - 1];
        label = $sformatf("reported frame of %0d bytes, lane 3 late by %0.3f ns",
                          reported_length[n - 1], late_ps / 1000.0);
      end
      4: begin
        late_lane = 0;
        label = "missed swap, lane 0 late by 7.98 ns";
      end
      5: label = "training words in the first frame, lane 3 late by 7.98 ns";
      6: label = "training words at a retrain, lane 3 late by 7.98 ns";
      default: label = "retrain before the first frame, lane 3 late by 7.98 ns";
    endcase

    order_restart(label, 0.0, late_lane, late_ps, select);
    if (n <= 3)
      check(select[10:8] == select[2:0] && select[18:16] == select[2:0] &&
            select[26:24] == 3'(select[2:0] + 3'd4),
            $sformatf("%s: lane 3 one word after lanes 0 to 2 (select %08h)", label, select));

    for (int stage = 0; stage < stages; stage++) begin
      bad_frames = stage == 1 && n != 7;
      if (stages == 1)
        stage_label = label;
      else if (n == 7)
        stage_label = {label, stage == 0 ? ", stray words" : ", first frames"};
      else
        stage_label = {label, stage == 0 ? ", first frames" : ", after a retrain"};
      want = (n == 4 || (n == 7 && stage == 0)) ? select ^ 32'h04040404 : select;

      // plan and send the train
      if (n == 7 && stage == 1)
        #(10.0e6);
      case_start();
      relock_armed = bad_frames;
      train_clear();
      plan_clear();
      if (bad_frames) begin
        plan_bad_frames();
        if (n == 4) begin
          plan(1, FRAME_TRAINING, 0, 303);
          for (int i = 0; i < 4; i++)
            plan(1, FRAME_CRAFTED, int'($urandom_range(64, 160)), 304 + i);
        end else begin
          plan(1, FRAME_CONTENT, 0, 322);
        end
        plan_traffic(6, 310, 64, 300, 2);
      end else if (n <= 3) begin
        plan(4, FRAME_REPORTED, reported_length[n - 1], 47);
        plan_traffic(10, 300, 64, 563, 1);
      end else if (n == 5) begin
        plan(4, FRAME_CONTENT, 0, 322);
        plan_traffic(6, 323, 64, 300, 2);
      end else if (n == 7 && stage == 1) begin
        plan_traffic(6, 330, 64, 300, 2);
      end else if (n != 7) begin
        plan(4, FRAME_PLAIN, int'($urandom_range(64, 300)), 301);
        plan_traffic(4, 302, 64, 300, 2);
      end
      if (n == 7 && stage == 0)
        train_stray();
      else
        train_plan(label, late_lane, n <= 3 ? reported_byte1[n - 1] : 8'h00);
      train_send();
      if (stage == 0 && n != 7)
        $display("%s: first start of frame %0d words after the lock", label,
                 packet_start[train_packets[0]] - lock_word);

      // let the stray words start a retrain
      if (n == 7 && stage == 0) begin
        wait_link(1'b0, 20.0, reached);
        wait_link(1'b1, 100.0, reached);
        check(reached, {label, ": locked again after a retrain"});
      end

      watch_select(stage_label, want, 40.0);
      case_finish(stage_label, bad_frames ? 8 : 0, (bad_frames || (n == 7 && stage == 0)) ? 1 : 0,
                  want);
    end
  endtask

  // run every case, or the one that +lane_order_case=n names
  task automatic lane_order_cases();
    int only;
    if (!$value$plusargs("lane_order_case=%d", only))
      only = 0;
    for (int n = 1; n <= 7; n++)
      if (only == 0 || only == n)
        order_case(n);
  endtask
