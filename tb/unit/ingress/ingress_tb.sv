// Ingress receiver unit testbench

`timescale 1ps / 1fs

module ingress_tb;
  import hqos_pkg::*;
  import ingress_pkg::*;

  // The link runs 150 ppm fast and core_clk 100 ppm slow, the worst case for the FIFO.
  localparam real BIT_PS            = 2000.0 * (1.0 - 150.0e-6);
  localparam real CORE_HALF_PS      = 5555.5556 * (1.0 + 100.0e-6);
  localparam real REF_HALF_PS       = 20000.0 * (1.0 - 50.0e-6);
  localparam real TIMEOUT_PS        = 20.0e9;
  localparam real SKEW_TIMEOUT_PS   = 80.0e9;
  localparam real RELOCK_TIMEOUT_PS = 80.0e9;
  localparam real JITTER_PS         = 200.0;
  localparam int  MAX_PACKETS       = 8192;
  localparam int  MIN_PACKET        = 64;

  wire [3:0] rx_lane;

  `include "ingress_bench.svh"

  // ------------------------------------------------------- transmitter

  logic [15:0] tx_queue [$];
  bit          tx_running = 1'b1;
  bit          idle_is_b = 1'b0;
  real         skew_ps [4] = '{150.0, 900.0 + BIT_PS, 400.0 + BIT_PS, 1300.0};
  real         clock_phase_ps = 0.0;
  real         zone_ps [4] = '{2.0 * JITTER_PS, 2.0 * JITTER_PS, 2.0 * JITTER_PS, 2.0 * JITTER_PS};
  bit          zone_every_bit = 1'b1;
  logic [3:0]  slot_bits;
  event        slot;
  longint      words_sent = 0;

  function automatic logic [15:0] idle_word();
    idle_word = idle_is_b ? TRAINING_B : TRAINING_A;
    idle_is_b = !idle_is_b;
  endfunction

  // send one bit a lane on each edge of the forwarded clock, the edge clock_phase_ps into the bit
  initial begin : transmitter
    logic [15:0] word;
    forever begin
      if (!tx_running)
        wait (tx_running);
      word = (tx_queue.size() != 0) ? tx_queue.pop_front() : idle_word();
      words_sent++;
      for (int b = 0; b < 4; b++) begin
        for (int k = 0; k < 4; k++)
          slot_bits[k] = word[4*k + b];
        ->slot;
        #(BIT_PS);
      end
    end
  end

  // toggle the forwarded clock clock_phase_ps into each bit, below one bit
  initial begin : forwarded_clock
    forever begin
      @(slot);
      if (clock_phase_ps > 0.0)
        #(clock_phase_ps);
      rx_clock = !rx_clock;
    end
  end

  // Drive each lane late by its skew, with a random level in its own transition zone centred on
  // the lane's nominal edge. The zone comes at every bit, or only where the level changes as on
  // the top-level link. Every lane is one whole bit later still, so that a zone can start ahead of
  // its edge while the clock keeps its phase to the bits. The delay line takes whole picoseconds,
  // so it carries LINE_PS of that bit and the schedule waits the rest.
  localparam int  LINE_PS = 1000;
  localparam real LEAD_PS = BIT_PS - LINE_PS;

  for (genvar k = 0; k < 4; k++) begin : lane_driver
    logic source = 1'b0;

    initial begin : schedule
      logic value;
      logic last;
      real  zone;
      last = 1'b0;
      forever begin
        @(slot);
        value = slot_bits[k];
        zone = zone_ps[k];
        if (zone > 0.0 && (zone_every_bit || value != last)) begin
          #(LEAD_PS - zone / 2.0);
          source = 1'($urandom);
          #(zone);
        end else begin
          #(LEAD_PS);
        end
        source = value;
        last = value;
      end
    end

    transport_delay #(.WIDTH(1)) skew (.in(source), .delay(int'(skew_ps[k]) + LINE_PS),
                                       .out(rx_lane[k]));
  end

  // ------------------------------------------------------ packet source

  int         current = -1;
  int         beat_index = 0;
  bit         mismatch = 1'b0;
  int         received_good = 0;
  int         received_bad = 0;
  int         lost_maybe = 0;
  longint     received_bytes = 0;
  int         checker_errors = 0;
  logic [63:0] beat_data;
  bit         slip_window = 1'b0;
  int         expected [$];
  int         packet_terminal [MAX_PACKETS];
  int         packet_length [MAX_PACKETS];
  int         packet_class [MAX_PACKETS];
  logic [7:0] packet_byte0 [MAX_PACKETS];
  logic [7:0] packet_byte1 [MAX_PACKETS];
  bit         packet_good [MAX_PACKETS];
  bit         packet_maybe [MAX_PACKETS];
  bit         relock_armed = 1'b0;
  bit         stray_packet = 1'b0;
  int         stray_packets = 0;
  int         packet_count = 0;
  realtime    next_start = 0;
  longint     sent_good_bytes = 0;
  logic [7:0] crafted_bytes [$];
  int         packet_crafted [MAX_PACKETS];
  longint     packet_start [MAX_PACKETS];
  bit         packet_delivered [MAX_PACKETS];

  function automatic logic [7:0] payload_byte(input int id, input int index);
    if (packet_crafted[id] >= 0)
      return crafted_bytes[packet_crafted[id] + index];
    else if (index == 0)
      return packet_byte0[id];
    else if (index == 1)
      return packet_byte1[id];
    else
      return 8'(id * 131 + index * 7 + (index >> 3) + 8'h5A);
  endfunction

  function automatic logic [31:0] crc32_bytes(input logic [31:0] crc, input logic [7:0] value);
    logic [31:0] result;
    result = crc;
    for (int i = 0; i < 8; i++)
      result = (result >> 1) ^ ((result[0] ^ value[i]) ? 32'hEDB88320 : 32'h0);
    return result;
  endfunction

  function automatic int class_of(input logic [7:0] byte0, input logic [7:0] byte1);
    logic [5:0]   code;
    logic [127:0] table_value;
    if (byte0[7:4] == 4'd4)
      code = byte1[7:2];
    else if (byte0[7:4] == 4'd6)
      code = {byte0[3:0], byte1[7:6]};
    else
      code = 6'd0;
    table_value = dscp_class >> (2 * code);
    return int'(table_value[1:0]);
  endfunction

  // build one frame, optionally with a bad CRC or cut after some payload words
  task automatic send_packet(input int length, input bit bad_crc, input int cut_words);
    int          id;
    logic [31:0] header;
    logic [31:0] crc;
    logic [7:0]  frame_bytes [$];
    int          words;
    realtime     now;
    bit          repeated;

    id = packet_count;
    packet_count++;
    // Give no two of the last 256 packets the same terminal, because the beat checker tells a
    // lost packet from a received one by its terminal and length.
    do begin
      repeated = 1'b0;
      packet_terminal[id] = int'($urandom_range(0, 2047));
      for (int j = id - 256; j < id; j++)
        if (j >= 0 && packet_terminal[j] == packet_terminal[id])
          repeated = 1'b1;
    end while (repeated);
    packet_length[id]   = length;
    case ($urandom_range(0, 3))
      0, 1:    packet_byte0[id] = 8'h45;
      2:       packet_byte0[id] = {4'd6, 4'($urandom)};
      default: packet_byte0[id] = {4'($urandom_range(0, 3)), 4'($urandom)};
    endcase
    packet_byte1[id] = 8'($urandom);
    packet_class[id] = class_of(packet_byte0[id], packet_byte1[id]);
    packet_good[id]  = !bad_crc && cut_words < 0 && length >= MIN_PACKET;
    packet_maybe[id] = 1'b0;
    packet_crafted[id] = -1;

    // pace frames at 1.6 Gb/s of payload
    now = $realtime;
    if (next_start < now)
      next_start = now;
    wait ($realtime >= next_start && tx_queue.size() == 0);
    next_start = next_start + 5000.0 * length;

    header = {11'(packet_terminal[id]), 11'(length), 10'b0};
    for (int i = 0; i < 4; i++)
      frame_bytes.push_back(header[8*i +: 8]);
    for (int i = 0; i < length; i++)
      frame_bytes.push_back(payload_byte(id, i));
    if (length % 2 == 1)
      frame_bytes.push_back(8'h00);
    crc = '1;
    foreach (frame_bytes[i])
      crc = crc32_bytes(crc, frame_bytes[i]);
    crc = ~crc;
    if (bad_crc)
      crc[5] = !crc[5];
`ifdef INGRESS_TB_BREAK_CRC
    if (id == 40)
      crc[0] = !crc[0];
`endif
    for (int i = 0; i < 4; i++)
      frame_bytes.push_back(crc[8*i +: 8]);

    packet_maybe[id] = slip_window;
    if (length >= MIN_PACKET)
      expected.push_back(id);
    if (packet_good[id])
      sent_good_bytes += length;

    packet_start[id] = words_sent + tx_queue.size() + 1;
    tx_queue.push_back(idle_word());
    tx_queue.push_back(START_OF_FRAME);
    words = frame_bytes.size() / 2;
    for (int i = 0; i < words; i++) begin
      if (cut_words >= 0 && i >= 2 + cut_words)
        break;
      tx_queue.push_back({frame_bytes[2*i + 1], frame_bytes[2*i]});
    end

    // a cut frame is followed by idle words until the receiver has counted out its length
    if (cut_words >= 0) begin
      for (int i = 0; i < words - 2 - cut_words + 2; i++)
        tx_queue.push_back(idle_word());
    end
  endtask

  task automatic send_mixed(input int count, input int fixed_length);
    for (int i = 0; i < count; i++)
      send_packet(fixed_length > 0 ? fixed_length : int'($urandom_range(64, 2047)), 1'b0, -1);
  endtask

  // mark frames on the link or in the receiver as possibly lost, and clear the link
  task automatic disrupt();
    foreach (expected[i])
      packet_maybe[expected[i]] = 1'b1;
    if (current >= 0)
      packet_maybe[current] = 1'b1;
    tx_queue.delete();
  endtask


  // ------------------------------------------------------ beat checker


  task automatic checker_fail(input string message);
    checker_errors++;
    if (checker_errors <= 10)
      $display("FAIL at %0.3f us: %s", $realtime / 1.0e6, message);
  endtask

  function automatic bit header_matches(input int id);
    return packet_terminal[id] == int'(ingress_beat.terminal) &&
           packet_length[id] == int'(ingress_beat.length);
  endfunction

  always @(posedge core_clk) begin
    int skip;
    if (core_reset && ingress_valid)
      checker_fail("ingress_valid during core reset");
    if (ingress_valid) begin
      if (ingress_beat.start) begin
        if (current >= 0)
          checker_fail("start inside an open packet");
        while (expected.size() != 0 && packet_maybe[expected[0]] && !header_matches(expected[0])) begin
          void'(expected.pop_front());
          lost_maybe++;
        end

        // Skip the frames ahead of one whose header matches, so that a lost frame is reported as
        // lost and does not shift every later comparison. Until the lock that follows an armed
        // disruption, a frame that passes its CRC can arrive before the lock shows, so the frames
        // it skips may be lost, and a frame taken in a wrong lane order can arrive as a bad packet
        // that matches no frame sent.
        skip = 0;
        if (expected.size() != 0 && !header_matches(expected[0])) begin
          for (int i = 1; i < expected.size() && skip == 0; i++)
            if (header_matches(expected[i]))
              skip = i;
          stray_packet = relock_armed && skip == 0;
        end
        if (expected.size() == 0)
          stray_packet = relock_armed;
        repeat (skip) begin
          if (packet_maybe[expected[0]] || relock_armed) begin
            packet_maybe[expected[0]] = 1'b1;
            lost_maybe++;
          end else begin
            checker_fail($sformatf("packet %0d lost", expected[0]));
          end
          void'(expected.pop_front());
        end
        if (stray_packet) begin
          stray_packets++;
        end else if (expected.size() == 0) begin
          checker_fail("packet start with nothing expected");
        end else begin
          current = expected.pop_front();
          beat_index = 0;
          mismatch = 1'b0;
          if (int'(ingress_beat.terminal) != packet_terminal[current] ||
              int'(ingress_beat.length) != packet_length[current])
            checker_fail($sformatf("packet %0d header %0d/%0d, expected %0d/%0d", current,
                                   ingress_beat.terminal, ingress_beat.length,
                                   packet_terminal[current], packet_length[current]));
          if (int'(ingress_beat.class_id) != packet_class[current])
            checker_fail($sformatf("packet %0d class %0d, expected %0d", current,
                                   ingress_beat.class_id, packet_class[current]));
        end
      end else if (current < 0 && !stray_packet) begin
        checker_fail("beat outside a packet");
      end

      if (stray_packet && ingress_beat.finish) begin
        if (ingress_beat.good)
          checker_fail("a packet that matches no frame sent delivered as good");
        stray_packet = 1'b0;
      end

      if (current >= 0) begin
        // compare the data bytes of a packet sent with a good CRC
        beat_data = ingress_beat.data;
        for (int i = 0; i < 8; i++) begin
          if (8 * beat_index + i < packet_length[current] && packet_good[current] &&
              beat_data[8*i +: 8] != payload_byte(current, 8 * beat_index + i))
            mismatch = 1'b1;
        end
        if (mismatch && packet_good[current] && !packet_maybe[current] && !ingress_beat.finish)
          checker_fail($sformatf("packet %0d data differs in beat %0d", current, beat_index));
        beat_index++;

        if (ingress_beat.finish) begin
          if (ingress_beat.good) begin
            received_good++;
            packet_delivered[current] = 1'b1;
            received_bytes += packet_length[current];
            if (!packet_good[current])
              checker_fail($sformatf("packet %0d with a bad frame delivered as good", current));
            if (mismatch)
              checker_fail($sformatf("packet %0d delivered good with wrong data", current));
            if (beat_index != (packet_length[current] + 7) / 8)
              checker_fail($sformatf("packet %0d has %0d beats", current, beat_index));
            if (int'(ingress_beat.last_bytes) != packet_length[current] % 8)
              checker_fail($sformatf("packet %0d last_bytes %0d", current, ingress_beat.last_bytes));
          end else begin
            received_bad++;
            if (packet_good[current] && !packet_maybe[current])
              checker_fail($sformatf("packet %0d delivered as bad", current));
            if (beat_index > (packet_length[current] + 7) / 8)
              checker_fail($sformatf("bad packet %0d has %0d beats", current, beat_index));
          end
          current = -1;
        end
      end
    end
  end

  // ---------------------------------------------------------- host bus

  task automatic host_read(input logic [7:0] index, output logic [31:0] data);
    bit answered;
    answered = 1'b0;
    @(negedge core_clk);
    host_request = {1'b1, 1'b0, REGION_INGRESS, 12'h000, index, 32'h0};
    @(negedge core_clk);
    host_request = '0;
    data = '0;
    for (int i = 0; i < HOST_READ_LATENCY && !answered; i++) begin
      if (host_response.valid) begin
        answered = 1'b1;
        data = host_response.read_data;
      end else begin
        @(negedge core_clk);
      end
    end
    check(answered, $sformatf("register %02h answered", index));
  endtask

  task automatic host_write(input logic [7:0] index, input logic [31:0] data);
    @(negedge core_clk);
    host_request = {1'b1, 1'b1, REGION_INGRESS, 12'h000, index, data};
    @(negedge core_clk);
    host_request = '0;
  endtask

  // poll the status register until the link is locked
  task automatic wait_lock(input string label, input real limit_us, output real taken_us);
    logic [31:0] status;
    realtime     start;
    start = $realtime;
    status = '0;
    while (!status[0] && ($realtime - start) < limit_us * 1.0e6) begin
      #(2.0e6);
      host_read(REGISTER_STATUS, status);
    end
    taken_us = ($realtime - start) / 1.0e6;
    check(status[0] == 1'b1, {label, ": link locked"});
    $display("%s: locked after %0.1f us", label, taken_us);
  endtask

  function automatic int ideal_tap(input int k);
    real delay;
    // sample in the middle of the bit, after the 50 ps DELAYF insertion delay
    delay = clock_phase_ps - skew_ps[k] - BIT_PS / 2.0 - 50.0;
    while (delay < 0.0)
      delay = delay + BIT_PS;
    return int'(delay / 25.0);
  endfunction

  task automatic check_taps(input string label);
    logic [31:0] taps;
    int          tap;
    int          error;
    host_read(REGISTER_LANE_TAPS, taps);
    // A lane without a transition zone is centred from the single unclean taps at its bit edges,
    // and its tap is not checked.
    for (int k = 0; k < 4; k++) begin
      if (zone_ps[k] > 0.0) begin
        tap = int'(taps[8*k +: 7]);
        error = tap - ideal_tap(k);
        while (error > 40)
          error = error - 80;
        while (error < -40)
          error = error + 80;
        check(error >= -6 && error <= 6,
              $sformatf("%s: lane %0d tap %0d, eye centre %0d", label, k, tap, ideal_tap(k)));
      end
    end
    check(io.lane[0].delay.tap == int'(taps[6:0]) && io.lane[1].delay.tap == int'(taps[14:8]) &&
          io.lane[2].delay.tap == int'(taps[22:16]) && io.lane[3].delay.tap == int'(taps[30:24]),
          $sformatf("%s: DELAYF taps %0d %0d %0d %0d match the register", label, io.lane[0].delay.tap,
                    io.lane[1].delay.tap, io.lane[2].delay.tap, io.lane[3].delay.tap));
    $display("%s: lane taps %0d %0d %0d %0d", label, taps[6:0], taps[14:8], taps[22:16], taps[30:24]);
  endtask

  task automatic check_register(input logic [7:0] index, input longint value, input string label);
    logic [31:0] data;
    host_read(index, data);
    check(data == 32'(value), $sformatf("%s register %0d, expected %0d", label, data, value));
  endtask

  task automatic wait_checker();
    wait (tx_queue.size() == 0);
    #(30.0e6);
    check(current < 0, "no packet left open");
  endtask

  task automatic report(input string label);
    $display("%s: %0d good, %0d bad, %0d lost in disruptions, checker errors %0d", label,
             received_good, received_bad, lost_maybe, checker_errors);
  endtask

`ifdef HQOS_UPSET
  // flip one bit of one copy for one cycle
  task automatic flip_link(input int copy, input int bit_index);
    link_state_t mask;
    mask = '0;
    mask[bit_index] = 1'b1;
    @(negedge rx_clk);
    case (copy)
      0: begin dut.copy_a.upset_mask = mask; dut.copy_a.upset = 1'b1; end
      1: begin dut.copy_b.upset_mask = mask; dut.copy_b.upset = 1'b1; end
      default: begin dut.copy_c.upset_mask = mask; dut.copy_c.upset = 1'b1; end
    endcase
    @(negedge rx_clk);
    dut.copy_a.upset = 1'b0;
    dut.copy_b.upset = 1'b0;
    dut.copy_c.upset = 1'b0;
  endtask

  task automatic flip_monitor(input int copy, input int bit_index);
    monitor_state_t mask;
    mask = '0;
    mask[bit_index] = 1'b1;
    @(negedge ref_clk);
    case (copy)
      0: begin dut.monitor_copy_a.upset_mask = mask; dut.monitor_copy_a.upset = 1'b1; end
      1: begin dut.monitor_copy_b.upset_mask = mask; dut.monitor_copy_b.upset = 1'b1; end
      default: begin dut.monitor_copy_c.upset_mask = mask; dut.monitor_copy_c.upset = 1'b1; end
    endcase
    @(negedge ref_clk);
    dut.monitor_copy_a.upset = 1'b0;
    dut.monitor_copy_b.upset = 1'b0;
    dut.monitor_copy_c.upset = 1'b0;
  endtask

  event start_upsets;
  bit   upsets_done = 1'b0;
  int   upset_flips = 0;

  initial begin : upsets_under_traffic
    @(start_upsets);
    for (int copy = 0; copy < 3; copy++) begin
      for (int i = 0; i < $bits(link_state_t); i++) begin
        flip_link(copy, i);
        upset_flips++;
        repeat (16) @(posedge rx_clk);
      end
    end
    for (int copy = 0; copy < 3; copy++) begin
      for (int i = 0; i < $bits(monitor_state_t); i++) begin
        flip_monitor(copy, i);
        upset_flips++;
      end
    end
    upsets_done = 1'b1;
  end

  // flip every control flip-flop once under traffic, then every one during a relock
  task automatic upset_campaign();
    logic [31:0] taps_before;
    logic [31:0] taps_after;
    logic [31:0] data;
    real         taken;
    int          bad_before;
    int          flips;

    $display("upset campaign: every link and monitor control bit under 64-byte traffic");
    bad_before = received_bad;
    flips = 0;
    upsets_done = 1'b0;
    ->start_upsets;
    send_mixed(400, 64);
    wait (upsets_done);
    flips = upset_flips;
    wait_checker();
    check(received_bad == bad_before, "no packet lost to an upset under traffic");
    check_register(REGISTER_RETRAINS, 0, "retrains after upsets");
    check_register(REGISTER_CLOCK_LOSSES, 0, "clock losses after upsets");
    $display("upset campaign: %0d flips under traffic", flips);
    report("upsets under traffic");

    $display("upset campaign: every link control bit during a relock");
    host_read(REGISTER_LANE_TAPS, taps_before);
    host_write(REGISTER_CONTROL, 32'h1);
    #(2.0e6);
    flips = 0;
    for (int copy = 0; copy < 3; copy++) begin
      for (int i = 0; i < $bits(link_state_t); i++) begin
        flip_link(copy, i);
        flips++;
        #(0.4e6);
      end
    end
    wait_lock("relock under upsets", 1000.0, taken);
    host_read(REGISTER_LANE_TAPS, taps_after);
    check(taps_after == taps_before, $sformatf("same taps after upsets in training (%h, %h)",
                                              taps_before, taps_after));
    host_read(REGISTER_ALIGN_FAILURES, data);
    check(data == 0, "no alignment failure from upsets in training");
    $display("upset campaign: %0d flips during the relock", flips);
    send_mixed(50, 0);
    wait_checker();
    report("after upsets in training");
  endtask
`endif

  // disturbances that run beside the packet source
  event start_core_reset;
  event start_clock_stop;
  bit   core_reset_done = 1'b0;
  bit   clock_stop_done = 1'b0;

  initial begin : core_reset_in_traffic
    @(start_core_reset);
    #(20.0e6);
    @(negedge core_clk);
    core_reset = 1'b1;
    repeat (20) @(negedge core_clk);
    check(!ingress_valid && !host_response.valid, "outputs quiet during core reset");
    core_reset = 1'b0;
    foreach (expected[i])
      packet_maybe[expected[i]] = 1'b1;
    if (current >= 0)
      packet_maybe[current] = 1'b1;
    current = -1;
    host_request = {1'b1, 1'b0, REGION_INGRESS, 12'h000, REGISTER_STATUS, 32'h0};
    @(negedge core_clk);
    host_request = '0;
    check(host_response.valid && host_response.read_data[0], "status read right after core reset");
    core_reset_done = 1'b1;
  end

  initial begin : core_clock_stop
    @(start_clock_stop);
    #(10.0e6);
    core_clock_run = 1'b0;
    foreach (expected[i])
      packet_maybe[expected[i]] = 1'b1;
    #(3.0e6);
    foreach (expected[i])
      packet_maybe[expected[i]] = 1'b1;
    core_clock_run = 1'b1;
    clock_stop_done = 1'b1;
  end

  // slip one lane by a bit under traffic and wait for the retrain
  event    start_slip;
  bit      slip_done = 1'b0;
  realtime slip_time;
  realtime relock_time;

  initial begin : lane_slip
    @(start_slip);
    #(20.0e6);
    slip_window = 1'b1;
    foreach (expected[i])
      packet_maybe[expected[i]] = 1'b1;
    if (current >= 0)
      packet_maybe[current] = 1'b1;
    skew_ps[2] = skew_ps[2] + BIT_PS;
    slip_time = $realtime;
    wait (!link_up);
    wait (link_up);
    relock_time = $realtime;
    #(2.0e6);
    foreach (expected[i])
      packet_maybe[expected[i]] = 1'b1;
    slip_window = 1'b0;
    slip_done = 1'b1;
  end

  // restart the link under new transmitter conditions, then pass traffic
  task automatic link_condition(input string label, input real phase_ps, input real skew0_ps,
                                input real skew1_ps, input real skew2_ps, input real skew3_ps,
                                input real zone0_ps, input real zone1_ps, input real zone2_ps,
                                input real zone3_ps, input int packets = 100);
    real         taken;
    logic [31:0] select;
    logic [31:0] status;
    logic [31:0] failures;
    int          good_before;

    $display("%s: edge %0.0f ps into the bit, skew %0.0f %0.0f %0.0f %0.0f ps, zones %0.0f %0.0f %0.0f %0.0f ps",
             label, phase_ps, skew0_ps, skew1_ps, skew2_ps, skew3_ps, zone0_ps, zone1_ps, zone2_ps,
             zone3_ps);
    host_write(REGISTER_CONTROL, 32'h1);
    disrupt();
    wait (!link_up);
    clock_phase_ps = phase_ps;
    skew_ps        = '{skew0_ps, skew1_ps, skew2_ps, skew3_ps};
    zone_ps        = '{zone0_ps, zone1_ps, zone2_ps, zone3_ps};
    zone_every_bit = 1'b0;
    wait_lock(label, 1000.0, taken);
    check(taken < 1000.0, {label, ": relock within 1 ms"});
    host_read(REGISTER_STATUS, status);
    host_read(REGISTER_ALIGN_FAILURES, failures);
    if (!status[0])
      $display("%s: not locked, training phase %0d, %0d alignment failures", label, status[7:4], failures);
    check_taps(label);
    host_read(REGISTER_LANE_SELECT, select);
    $display("%s: lane select %08h", label, select);
    good_before = received_good;
    send_mixed(packets, 0);
    wait_checker();
    check(received_good - good_before == packets,
          $sformatf("%s: every packet received (%0d of %0d)", label, received_good - good_before, packets));
    report(label);
  endtask

  // restart a link without jitter, the clock edge in the middle of the bit
  task automatic clean_condition(input string label, input real skew0_ps, input real skew1_ps,
                                 input real skew2_ps, input real skew3_ps);
    link_condition(label, 0.5 * BIT_PS, skew0_ps, skew1_ps, skew2_ps, skew3_ps, 0.0, 0.0, 0.0, 0.0,
                   20);
  endtask

  // restart at eight clock edge positions, 250 ps apart
  task automatic sweep_edges(input string label, input real late_ps, input real zone0_ps,
                             input real zone1_ps, input real zone2_ps, input real zone3_ps);
    real edge_ps;
    for (int position = 0; position < 8; position++) begin
      edge_ps = 250.0 * position;
      link_condition($sformatf("%s, lane 0 late by %0.0f ps, edge at %0.0f ps", label, late_ps,
                               edge_ps),
                     edge_ps, late_ps, 0.0, 0.0, 0.0, zone0_ps, zone1_ps, zone2_ps, zone3_ps, 20);
    end
  endtask

  // Skew close to one word between lanes whose zones differ, and eyes of the minimum width. These
  // run as a scenario of their own (+lane_skew) beside the main one, to save time.
  task automatic lane_skew_cases();
    real narrow_ps;

    $display("lane skew near one word, one lane without jitter");
    sweep_edges("clean lane 0", 7840.0, 0.0, 300.0, 300.0, 300.0);
    sweep_edges("clean lane 0", 7940.0, 0.0, 300.0, 300.0, 300.0);

    $display("lane skew near one word, one lane with jitter");
    sweep_edges("jittered lane 0", 7840.0, 300.0, 0.0, 0.0, 0.0);
    sweep_edges("jittered lane 0", 7940.0, 300.0, 0.0, 0.0, 0.0);

    // The zone is the bench's short bit less 200 ps, which leaves the narrowest eye allowed.
    $display("eyes of 200 ps on every lane");
    narrow_ps = BIT_PS - 200.0;
    sweep_edges("200 ps eyes", 0.0, narrow_ps, narrow_ps, narrow_ps, narrow_ps);
    sweep_edges("200 ps eyes", 7800.0, narrow_ps, narrow_ps, narrow_ps, narrow_ps);

    $display("lane skew near one word on a clean link");
    clean_condition("lane 0 early by 7.9 ns, no jitter", 0.0, 7900.0, 7900.0, 7900.0);
    clean_condition("lane 0 late by 7.975 ns, no jitter", 7975.0, 0.0, 0.0, 0.0);
    clean_condition("lane 0 late by 7.99 ns, no jitter", 7990.0, 0.0, 0.0, 0.0);
  endtask

  // check that nothing is left over, then print the result line
  task automatic finish_run();
    check(expected.size() == 0, $sformatf("%0d expected packets never came out", expected.size()));
    check(checker_errors == 0, $sformatf("%0d beat checker errors", checker_errors));
    $display("%0d packets sent, %0d good and %0d bad received, %0d lost in disruptions",
             packet_count, received_good, received_bad, lost_maybe);
    if (stray_packets != 0)
      $display("%0d bad packets that match no frame sent arrived before a relock", stray_packets);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  endtask

  `include "ingress_order.svh"
  `include "ingress_relock.svh"

  // --------------------------------------------------------------- run

  initial begin : run
    real taken;

    dscp_class = {$urandom, $urandom, $urandom, $urandom};

    // check the CRC against the framing example
    begin
      logic [31:0] crc;
      logic [31:0] header;
      header = {11'd5, 11'd64, 10'b0};
      crc = '1;
      for (int i = 0; i < 4; i++)
        crc = crc32_bytes(crc, header[8*i +: 8]);
      for (int i = 0; i < 64; i++)
        crc = crc32_bytes(crc, 8'(i));
      check(~crc == 32'hF7B1CF97, "CRC of the framing example");
    end

    // The lane order and relock cases release the resets themselves, because the first one needs a
    // power-up under its own link conditions.
    if ($test$plusargs("lane_order")) begin
      lane_order_cases();
      finish_run();
    end
    if ($test$plusargs("relock")) begin
      time_limit = RELOCK_TIMEOUT_PS;
      relock_cases();
      finish_run();
    end

    release_resets();

    $display("power-on lock, idle link");
    wait_lock("power-on", 1000.0, taken);
    check(taken < 1000.0, "power-on lock within 1 ms");
    check_taps("power-on");

    // pick the scenario
    if ($test$plusargs("lane_skew")) begin
      time_limit = SKEW_TIMEOUT_PS;
      lane_skew_cases();
    end else begin
      main_cases();
    end
    finish_run();
  end

  task automatic main_cases();
    real         taken;
    logic [31:0] data;
    realtime     clock_back;
    int          good_before;

    $display("traffic: 300 packets of 64 bytes at 1.6 Gb/s");
    send_mixed(300, 64);
    wait_checker();
    report("64 bytes");

    $display("traffic: 300 packets of 65 bytes at 1.6 Gb/s");
    send_mixed(300, 65);
    wait_checker();
    report("65 bytes");

    $display("traffic: 200 packets of mixed sizes");
    send_mixed(200, 0);
    wait_checker();
    report("mixed");

`ifdef HQOS_UPSET
    upset_campaign();
`endif

    $display("CRC errors and truncated frames");
    for (int i = 0; i < 60; i++) begin
      if (i % 10 == 3)
        send_packet(int'($urandom_range(64, 300)), 1'b1, -1);
      else if (i % 20 == 7)
        send_packet(200, 1'b0, 30);
      else if (i == 50)
        send_packet(40, 1'b0, -1);
      else
        send_packet(int'($urandom_range(64, 300)), 1'b0, -1);
    end
    wait_checker();
    report("errors");
    check_register(REGISTER_CRC_ERRORS, 9, "CRC errors");
    check_register(REGISTER_LENGTH_ERRORS, 1, "length errors");
    check_register(REGISTER_PACKETS, received_good, "packets");
    check_register(REGISTER_BYTES_LOW, received_bytes, "bytes");
    check_register(REGISTER_RETRAINS, 0, "retrains");
    check_register(REGISTER_OVERFLOWS, 0, "FIFO overflows");
    check(received_bytes == sent_good_bytes, "every good byte received");

    $display("retrain after 8 bad frames");
    for (int i = 0; i < 8; i++)
      send_packet(int'($urandom_range(64, 200)), 1'b1, -1);
    wait (tx_queue.size() == 0);
    wait_lock("retrain", 1000.0, taken);
    check_register(REGISTER_RETRAINS, 1, "retrains");
    send_mixed(50, 0);
    wait_checker();
    report("after retrain");

    $display("lane slip under full traffic, retrain without an idle stretch");
    slip_done = 1'b0;
    ->start_slip;
    send_mixed(600, 64);
    wait (slip_done);
    wait_checker();
    check((relock_time - slip_time) < 1.0e9, "retrain under traffic within 1 ms");
    $display("retrain under traffic: locked %0.1f us after the slip", (relock_time - slip_time) / 1.0e6);
    check_register(REGISTER_RETRAINS, 2, "retrains");
    good_before = received_good;
    send_mixed(100, 64);
    wait_checker();
    check(received_good - good_before == 100, "every packet after the retrain under traffic received");
    report("after retrain under traffic");

    $display("rx reset from the host in mid-packet");
    send_packet(2000, 1'b0, -1);
    #(4.0e6);
    host_write(REGISTER_CONTROL, 32'h1);
    disrupt();
    wait_lock("host restart", 1000.0, taken);
    check(taken < 1000.0, "relock after host restart within 1 ms");
    check_register(REGISTER_TRUNCATED, 1, "truncated");
    send_mixed(50, 0);
    wait_checker();
    report("after host restart");

    $display("clock loss in mid-packet, new lane skew on return");
    send_packet(2000, 1'b0, -1);
    #(4.0e6);
    tx_running = 1'b0;
    disrupt();
    #(50.0e6);
    check(clock_lost, "clock loss seen");
    skew_ps = '{700.0 + BIT_PS, 100.0, 1250.0 + BIT_PS, 300.0 + BIT_PS};
    clock_back = $realtime;
    tx_running = 1'b1;
    wait_lock("clock return", 1000.0, taken);
    check(taken < 1000.0, "relock after clock return within 1 ms");
    check_taps("clock return");
    check_register(REGISTER_CLOCK_LOSSES, 1, "clock losses");
    check_register(REGISTER_TRUNCATED, 2, "truncated");
    send_mixed(100, 0);
    wait_checker();
    report("after clock loss");

    $display("core reset in mid-traffic, read in its first cycle after");
    core_reset_done = 1'b0;
    ->start_core_reset;
    send_mixed(40, 0);
    wait (core_reset_done);
    wait_checker();
    good_before = received_good;
    send_mixed(40, 0);
    wait_checker();
    check(received_good - good_before == 40,
          $sformatf("every packet after the core reset received (%0d of 40)", received_good - good_before));
    report("after core reset");

    $display("core clock stopped for 3 us to force a FIFO overflow");
    clock_stop_done = 1'b0;
    ->start_clock_stop;
    send_mixed(40, 64);
    wait (clock_stop_done);
    wait_checker();
    host_read(REGISTER_OVERFLOWS, data);
    check(data != 0, "FIFO overflow counted");
    $display("overflows counted: %0d", data);
    report("after overflow");
    wait_checker();
    good_before = received_good;
    send_mixed(40, 0);
    wait_checker();
    check(received_good - good_before == 40, "every packet after the overflow received");

    $display("link conditions of the top-level cases");
    link_condition("clock edge in mid-bit", 0.5 * BIT_PS, 0.0, 0.0, 0.0, 0.0,
                   300.0, 300.0, 300.0, 300.0);
    link_condition("lane skew to 7.1 ns", 0.25 * BIT_PS, 0.0, 700.0, 3300.0, 7100.0,
                   300.0, 300.0, 300.0, 300.0);
    link_condition("no transition jitter", 0.25 * BIT_PS, 0.0, 0.0, 0.0, 0.0,
                   0.0, 0.0, 0.0, 0.0);
    link_condition("lane skew to 7.8 ns, last lane first", 0.75 * BIT_PS, 7800.0, 5000.0, 2500.0, 0.0,
                   300.0, 300.0, 300.0, 300.0);
    link_condition("lane skew to 7.8 ns, edge at the bit start", 0.0, 1200.0, 7800.0, 0.0, 3900.0,
                   300.0, 300.0, 300.0, 300.0);

`ifndef HQOS_UPSET
    // Skew just below one word on a clean link. The upset run leaves these out to save time.
    clean_condition("lane 0 late by 7.5 ns, no jitter", 7500.0, 0.0, 0.0, 0.0);
    clean_condition("lane 0 late by 7.7 ns, no jitter", 7700.0, 0.0, 0.0, 0.0);
    clean_condition("lane 0 late by 7.9 ns, no jitter", 7900.0, 0.0, 0.0, 0.0);
    clean_condition("lane 0 early by 7.7 ns, no jitter", 0.0, 7700.0, 7700.0, 7700.0);
`endif

    link_condition("lane skew to 7.1 ns, edge in mid-bit", 0.5 * BIT_PS, 0.0, 700.0, 3300.0, 7100.0,
                   300.0, 300.0, 300.0, 300.0);
  endtask
endmodule
