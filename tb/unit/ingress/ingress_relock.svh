// Relock after a reset that keeps the taps

  localparam real RELOCK_RESET_PS  = 4.6e6;
  localparam real RELOCK_BOUND_PS  = 267.0e6;
  localparam real RETRAIN_BOUND_PS = 4.0 * 8192.0 * 4.0 * BIT_PS;
  localparam real BURST_BYTES      = 2100.0;

  // payload bytes that 1.6 Gb/s allows in one link word
  localparam real WORD_BYTES = 0.2e-3 * 4.0 * BIT_PS;

  int          relock_terminals [8];
  realtime     reset_end;
  logic [31:0] case_align_failures;
  logic [31:0] case_gap_errors;
  int          early_crc_errors;
  string       relock_label = "";

  // report a lock lost after the relock of a case
  initial begin : relock_loss
    string   label;
    realtime lost;
    forever begin
      @(negedge link_up);
      if (relock_label != "") begin
        label = relock_label;
        lost = $realtime;
        $display("%s: lock lost at %0.3f us", label, lost / 1.0e6);
        wait (link_up || relock_label == "");
        if (link_up)
          $display("%s: locked again %0.1f us later", label, ($realtime - lost) / 1.0e6);
      end
    end
  end

  // Pulse ref_reset, which keeps the taps as a host rx reset does. The frame being received and
  // those on the link may be dropped, and the relock marker excuses the rest up to the lock.
  task automatic rx_reset(input string label);
    foreach (expected[i])
      if (packet_start[expected[i]] < words_sent)
        packet_maybe[expected[i]] = 1'b1;
    if (current >= 0)
      packet_maybe[current] = 1'b1;
    relock_armed = 1'b1;
    ref_reset = 1'b1;
    #(RELOCK_RESET_PS);
    check(!link_up, {label, ": link down in the rx reset"});
    ref_reset = 1'b0;
    reset_end = $realtime;
    $display("%s: rx reset of %0.1f us ended at %0.3f us", label, RELOCK_RESET_PS / 1.0e6,
             reset_end / 1.0e6);
  endtask

  // draw eight terminals below those of the bad frames
  task automatic pick_terminals();
    for (int i = 0; i < 8; i++)
      relock_terminals[i] = 128 * i + int'($urandom_range(0, 127));
  endtask

  // Plan frames of 64 to 363 bytes, two to four idle words apart. No two frames of a train share
  // terminal and length, because the beat checker tells an excused frame that was lost from a
  // later one by those two alone.
  task automatic plan_terminals(input int count);
    int terminal;
    int length;
    bit repeated;
    for (int i = 0; i < count; i++) begin
      do begin
        terminal = relock_terminals[$urandom_range(0, 7)];
        length = int'($urandom_range(64, 363));
        repeated = 1'b0;
        foreach (plan_kind[j])
          if (plan_terminal[j] == terminal && plan_length[j] == length)
            repeated = 1'b1;
      end while (repeated);
      plan(int'($urandom_range(2, 4)), FRAME_PLAIN, length, terminal);
    end
  endtask

  // Lengthen the gaps where the payload would pass 1.6 Gb/s and its burst of 2,100 bytes, then
  // build and queue the train. A frame's bytes count at its start of frame, which errs on the safe
  // side.
  task automatic relock_send(input string label);
    real    credit;
    real    lowest;
    int     extra;
    longint bytes;

    credit = BURST_BYTES;
    lowest = BURST_BYTES;
    bytes = 0;
    foreach (plan_kind[i]) begin
      credit = credit + WORD_BYTES * plan_idle[i];
      if (credit > BURST_BYTES)
        credit = BURST_BYTES;
      if (credit < plan_length[i]) begin
        extra = int'($ceil((plan_length[i] - credit) / WORD_BYTES));
        plan_idle[i] += extra;
        credit = credit + WORD_BYTES * extra;
      end
      credit = credit - plan_length[i];
      if (credit < lowest)
        lowest = credit;
      credit = credit + WORD_BYTES * ((plan_length[i] + 1) / 2 + 5);
      bytes += plan_length[i];
    end

    train_plan(label, 0, 8'h00);
    train_send();
    $display("%s: %0d frames, %0d payload bytes in %0d words, at most %0.0f bytes ahead of 1.6 Gb/s",
             label, plan_kind.size(), bytes, train.size(), BURST_BYTES - lowest);
  endtask

  // The reference lanes take bit offsets 0 to 3 and a later lane its own offset plus its delay in
  // bits. The divider restarts in each reset, which can move the rotation by two bits, so lane 1's
  // rotation is taken from the select itself.
  function automatic logic [31:0] right_select(input logic [31:0] select, input int late_bits);
    logic [2:0] first;
    first = {1'b0, select[9:8]};
    return {5'b0, first, 5'b0, first, 5'b0, first, 5'b0, 3'(first + 3'(late_bits))};
  endfunction

  // Wait up to 1 ms for the lock and check it against bound_ps from start. The status is read every
  // microsecond to report a fall back to full training.
  task automatic wait_relock(input string label, input realtime start, input real bound_ps,
                             input string from);
    logic [31:0] status;
    logic [31:0] data;
    bit          full;
    bit          reached;
    real         taken;

    full = 1'b0;
    while (!link_up && $realtime < start + 1.0e9) begin
      host_read(REGISTER_STATUS, status);
      if (!full && !status[8] && status[7:4] >= 4'd1 && status[7:4] <= 4'd6) begin
        full = 1'b1;
        $display("%s: full training began %0.1f us after %s", label, ($realtime - start) / 1.0e6,
                 from);
      end
      wait_link(1'b1, 1.0, reached);
    end
    taken = ($realtime - start) / 1.0e6;
    check(link_up, $sformatf("%s: locked within 1 ms of %s", label, from));
    if (link_up)
      check(taken <= bound_ps / 1.0e6, $sformatf("%s: locked %0.1f us after %s, limit %0.1f us",
                                                 label, taken, from, bound_ps / 1.0e6));
    host_read(REGISTER_ALIGN_FAILURES, data);
    host_read(REGISTER_LANE_SELECT, status);
    $display("%s: locked %0.1f us after %s, %0d alignment failures, lane select %08h", label, taken,
             from, data - case_align_failures, status);

    // A frame taken in a wrong lane order before the lock can fail its CRC, so only the errors
    // after the lock are held against the case.
    host_read(REGISTER_CRC_ERRORS, data);
    early_crc_errors = int'(data - case_crc_errors);
    $display("%s: %0d CRC errors before the lock", label, early_crc_errors);
    relock_label = label;
  endtask

  // check the frames, the counters and the lane order
  task automatic relock_finish(input string label, input int late_bits, input int crc_errors,
                               input int retrains);
    logic [31:0] select;
    logic [31:0] crc;
    logic [31:0] gaps;
    logic [31:0] retrained;

    wait_checker();
    relock_label = "";

    // forget the excused frames that never came out
    forget_excused();

    // print the counters and the right order
    host_read(REGISTER_CRC_ERRORS, crc);
    host_read(REGISTER_GAP_ERRORS, gaps);
    host_read(REGISTER_RETRAINS, retrained);
    host_read(REGISTER_LANE_SELECT, select);
    $display("%s: %0d CRC errors, %0d gap errors, %0d retrains, lane select %08h, right order %08h",
             label, crc - case_crc_errors, gaps - case_gap_errors, retrained - case_retrains, select,
             right_select(select, late_bits));
    case_finish(label, crc_errors, retrains, right_select(select, late_bits));
  endtask

  // start a case with its counters and an empty plan
  task automatic relock_start();
    case_start();
    host_read(REGISTER_ALIGN_FAILURES, case_align_failures);
    host_read(REGISTER_GAP_ERRORS, case_gap_errors);
    pick_terminals();
    train_clear();
    plan_clear();
  endtask

  // Train fully with lane 0 late, reset the receiver before any frame and send 160 frames from the
  // end of the reset.
  task automatic relock_before_frames(input real late_ps, input int late_bits, input int round);
    string       label;
    logic [31:0] select;

    label = $sformatf("rx reset before the first frame, lane 0 late by %0.3f ns", late_ps / 1000.0);
    if (round > 0)
      label = $sformatf("%s, round %0d", label, round + 1);
    order_restart(label, 0.0, 0, late_ps, select);
    #(5.0e6);
    relock_start();
    rx_reset(label);

    plan_terminals(160);
    relock_send(label);
    wait_relock(label, reset_end, RELOCK_BOUND_PS, "the end of the rx reset");
    relock_finish(label, late_bits, early_crc_errors, 0);
  endtask

  // Train fully, let the first frames settle the lane order, and reset the receiver in the 41st.
  task automatic relock_in_traffic();
    string       label;
    logic [31:0] select;
    int          cut;

    label = "rx reset in mid-traffic, lane 0 late by 7.980 ns";
    order_restart(label, 0.0, 0, 7980.0, select);
    relock_start();
    plan_terminals(160);
    relock_send(label);

    cut = train_packets[40];
    wait (words_sent >= packet_start[cut] + 20);
    host_read(REGISTER_LANE_SELECT, select);
    check(select == right_select(select, 4),
          $sformatf("%s: lane select %08h before the reset, right order %08h", label, select,
                    right_select(select, 4)));
    rx_reset(label);
    wait_relock(label, reset_end, RELOCK_BOUND_PS, "the end of the rx reset");
    relock_finish(label, 4, early_crc_errors, 0);
  endtask

  // Start a retrain with eight bad frames in traffic, on the link that the case before left.
  task automatic retrain_in_traffic();
    string   label;
    int      eighth;
    bit      fell;
    realtime bad_end;

    label = "retrain in traffic, lane 0 late by 7.980 ns";
    $display("%s: eight bad frames after 20 good ones", label);
    relock_start();
    plan_terminals(20);
    plan_bad_frames();
    plan_terminals(100);
    relock_armed = 1'b1;
    relock_send(label);

    eighth = train_packets[27];
    wait (words_sent >= packet_start[eighth] + (packet_length[eighth] + 1) / 2 + 5);
    bad_end = $realtime;
    wait_link(1'b0, 10.0, fell);
    check(fell, {label, ": retrain within 10 us of the eighth bad frame"});
    wait_relock(label, bad_end, RETRAIN_BOUND_PS, "the eighth bad frame");
    relock_finish(label, 4, 8, 1);
  endtask

  // Run every case, or the one that +relock_case=n names, case 1 in as many rounds of new frames
  // as +relock_rounds=n gives. Cases 3 and 4 share a full training.
  task automatic relock_cases();
    real near_word [6] = '{7975.0, 7978.0, 7981.0, 7983.0, 7984.0, 7985.0};
    int  only;
    int  rounds;

    if (!$value$plusargs("relock_case=%d", only))
      only = 0;
    if (!$value$plusargs("relock_rounds=%d", rounds))
      rounds = 1;
    if (only == 0 || only == 1) begin
      $display("relock case 1: rx reset before the first frame, lane 0 about one word late, %0d rounds",
               rounds);
      for (int round = 0; round < rounds; round++)
        foreach (near_word[i])
          relock_before_frames(near_word[i], 4, round);
    end
    if (only == 0 || only == 2) begin
      $display("relock case 2: rx reset before the first frame, lane 0 three bits late or on time");
      relock_before_frames(6000.0, 3, 0);
      relock_before_frames(0.0, 0, 0);
    end
    if (only == 0 || only >= 3) begin
      $display("relock cases 3 and 4: rx reset and retrain in traffic");
      relock_in_traffic();
      retrain_in_traffic();
    end
  endtask
