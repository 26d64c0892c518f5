// Framer unit testbench

`timescale 1ps / 1ps

module tb_beam_framer;
  import hqos_pkg::*;
  import framer_pkg::*;

  localparam int BEAM = 5;
  localparam int INITIAL_CREDITS = 48;
  localparam int RESPONSE_LIMIT = HOST_READ_LATENCY;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("framer: FAIL %s", message);
    end
  endtask

  // +framer_selftest=words|timeout|credits|balance|charge|flush|first inverts
  // the verdict of that group of checks, to show each of them failing
  string selftest = "";

  initial
    if ($value$plusargs("framer_selftest=%s", selftest))
      $display("framer: self-test %s, the checks of that group must fail", selftest);

  // +framer_sweep=short cuts only the 228-byte frame in phase 10, for the
  // slower simulator
  string sweep_set = "full";

  initial
    void'($value$plusargs("framer_sweep=%s", sweep_set));

  task automatic check_planted(input string mode, input bit condition, input string message);
    check(condition ^ (selftest == mode), message);
  endtask

  // clocks: ref 25 MHz, core 90 MHz, edge 150 MHz
  logic ref_clk = 1'b0;
  logic core_clk = 1'b0;
  logic pll_eclk = 1'b0;
  logic tx_eclk, tx_clk;
  logic eclk_stop = 1'b1;
  logic divider_reset = 1'b1;

  always #20000 ref_clk = !ref_clk;
  always #5556 core_clk = !core_clk;
  always #3333 pll_eclk = !pll_eclk;

  ECLKSYNCB edge_sync (.ECLKI(pll_eclk), .STOP(eclk_stop), .ECLKO(tx_eclk));
  CLKDIVF #(.DIV("2.0")) divider (.CLKI(tx_eclk), .RST(divider_reset), .ALIGNWD(1'b0), .CDIVX(tx_clk));

  // resets
  logic ref_reset_por = 1'b1;
  logic tx_reset_por = 1'b1;
  logic tx_reset_flush = 1'b1;
  logic tx_reset = 1'b0;
  logic core_reset = 1'b1;
  logic gearing_reset = 1'b1;

  // device under test
  logic           beam_word_valid = 1'b0;
  beam_word_t     beam_word = '0;
  host_request_t  host_request = '0;
  host_response_t host_response;
  logic           overflow;
  logic           beam_credit = 1'b0;
  logic [3:0]     tx_nibble;
  logic [15:0]    words_consumed_gray, completed_gray;
  logic           credit_timeout;
  logic           beam_data, beam_clock;

  beam_framer #(.BEAM(BEAM)) dut (
    .core_clk(core_clk), .core_reset(core_reset),
    .beam_word_valid(beam_word_valid), .beam_word(beam_word),
    .host_request(host_request), .host_response(host_response), .overflow(overflow),
    .ref_clk(ref_clk), .ref_reset_por(ref_reset_por), .beam_credit(beam_credit),
    .tx_clk(tx_clk), .tx_reset_por(tx_reset_por), .tx_reset_flush(tx_reset_flush), .tx_reset(tx_reset),
    .tx_nibble(tx_nibble), .words_consumed_gray(words_consumed_gray), .completed_gray(completed_gray),
    .credit_timeout(credit_timeout));

  beam_link_out link (
    .tx_clk(tx_clk), .tx_eclk(tx_eclk), .gearing_reset(gearing_reset),
    .tx_nibble(tx_nibble), .beam_data(beam_data), .beam_clock(beam_clock));

  function automatic logic [15:0] gray_to_binary(input logic [15:0] gray);
    logic [15:0] binary;
    binary[15] = gray[15];
    for (int i = 14; i >= 0; i--)
      binary[i] = binary[i+1] ^ gray[i];
    return binary;
  endfunction

  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] value);
    logic [31:0] next;
    next = crc;
    for (int i = 0; i < 8; i++)
      next = (next >> 1) ^ ((next[0] ^ value[i]) ? 32'hEDB8_8320 : 32'h0);
    return next;
  endfunction

  // expected packets in send order
  int          expected_length[$];
  logic [7:0]  expected_bytes[$];
  int          packets_queued = 0;
  int          packets_dropped = 0;
  int          words_written = 0;

  // modulator clock with drift
  logic modulator_clk = 1'b0;
  int   modulator_half_period = 5000;
  bit   drain_enable = 1'b1;

  always #(modulator_half_period) modulator_clk = !modulator_clk;

  initial begin
    forever begin
      #1_000_000;
      modulator_half_period = 4800 + ($urandom % 400);
    end
  end

  // modulator buffer, filled by declared frame lengths, drained one byte per 4 cycles
  int occupancy = 0;
  int peak_occupancy = 0;
  longint bytes_freed = 0;
  int toggles_sent = 0;
  int drain_phase = 0;

  always @(posedge modulator_clk) begin
    drain_phase = (drain_phase + 1) % 4;
    if (drain_enable && drain_phase == 0 && occupancy > 0) begin
      occupancy--;
      bytes_freed++;
      if (bytes_freed % 64 == 0) begin
        beam_credit <= !beam_credit;
        toggles_sent++;
      end
    end
  end

  // The cut sweep gives the modulator a buffer of its granted credits and
  // takes the cut frame out of the expected packets while its cut is open.
  bit          sweeping = 1'b0;
  int          modulator_buffer = 64 * INITIAL_CREDITS;
  int          overrun = 0;
  int          cut_length = 0;
  logic [7:0]  cut_bytes[$];
  int          frames_cut = 0;
  int          headers_refused = 0;
  bit          first_seen = 1'b0;
  bit          last_seen = 1'b0;
  bit          recording = 1'b0;
  logic [3:0]  pin_record[$];

  int          first_length = 0;

  localparam int LAST_LENGTH  = 80;

  // modulator receiver: recover nibbles, then frames
  typedef enum int {HUNT, PREAMBLE_HIGH, SFD_LOW, SFD_HIGH, LENGTH, PAYLOAD, CHECK} receive_state_t;

  receive_state_t receive_state = HUNT;
  int          nibble_count = 0;
  logic [15:0] frame_length_field = '0;
  int          frame_length = 0;
  logic [7:0]  frame_bytes[$];
  logic [31:0] frame_check = '0;
  logic [31:0] frame_crc = '1;
  logic [7:0]  current_byte = '0;
  int          frames_good = 0;
  int          frames_bad = 0;
  int          frames_rejected = 0;
  bit          abort_pending = 1'b0;
  longint      bytes_declared = 0;
  int          aborted_length = 0;

  // match a frame against the cut frame of the sweep, sent whole or cut
  task automatic finish_cut_frame(input bit good);
    if (good) begin
      frames_good++;
      for (int i = 0; i < cut_length; i++)
        if (i < frame_bytes.size() && frame_bytes[i] != cut_bytes[i]) begin
          check(1'b0, $sformatf("uncut frame byte %0d is %02h, expected %02h", i, frame_bytes[i],
                                cut_bytes[i]));
          break;
        end
    end else begin
      frames_bad++;
      frames_cut++;
    end
    cut_length = 0;
  endtask

  task automatic finish_frame();
    bit good;
    int length;
    good = (~frame_crc) == frame_check;
    if (sweeping && cut_length != 0 && (!good || frame_length == cut_length)) begin
      finish_cut_frame(good);
    end else if (good) begin
      frames_good++;
      if (expected_length.size() == 0) begin
        check(1'b0, "frame received with no packet expected");
      end else begin
        length = expected_length.pop_front();
        if (sweeping && length == first_length)
          first_seen = 1'b1;
        if (sweeping && length == LAST_LENGTH)
          last_seen = 1'b1;
        check(length == frame_length, $sformatf("frame length %0d, expected %0d", frame_length, length));
        for (int i = 0; i < length; i++) begin
          logic [7:0] want;
          want = expected_bytes.pop_front();
          if (i < frame_bytes.size() && frame_bytes[i] != want) begin
            check(1'b0, $sformatf("frame %0d byte %0d is %02h, expected %02h", frames_good, i, frame_bytes[i], want));
            break;
          end
        end
      end
    end else begin
      frames_bad++;
      if (abort_pending && expected_length.size() != 0) begin
        abort_pending = 1'b0;
        length = expected_length.pop_front();
        aborted_length = length;
        check(length == frame_length, "aborted frame keeps its declared length");
        for (int i = 0; i < length; i++)
          void'(expected_bytes.pop_front());
      end else begin
        check(1'b0, $sformatf("frame with a bad check sequence, length %0d", frame_length));
      end
    end
  endtask

  task automatic take_nibble(input logic [3:0] nibble);
    if (recording && pin_record.size() < 80)
      pin_record.push_back(nibble);
    case (receive_state)
      HUNT:          if (nibble == 4'h5) receive_state = PREAMBLE_HIGH;
      PREAMBLE_HIGH: if (nibble == 4'h5) receive_state = SFD_LOW; else receive_state = HUNT;
      SFD_LOW:       if (nibble == 4'h5) receive_state = SFD_HIGH; else receive_state = HUNT;
      SFD_HIGH: begin
        if (nibble == 4'hD) receive_state = LENGTH; else receive_state = HUNT;
        nibble_count  = 0;
        frame_crc     = '1;
        frame_length_field = '0;
      end
      LENGTH: begin
        frame_length_field[4*nibble_count +: 4] = nibble;
        nibble_count++;
        if (nibble_count == 4) begin
          frame_crc = crc_byte(crc_byte(frame_crc, frame_length_field[7:0]), frame_length_field[15:8]);
          frame_length = int'(frame_length_field);
          if (frame_length < 64 || frame_length > 2047) begin
            if (sweeping)
              headers_refused++;
            else
              frames_rejected++;
            receive_state = HUNT;
          end else begin
            occupancy += frame_length;
            bytes_declared += frame_length;
            if (occupancy > peak_occupancy)
              peak_occupancy = occupancy;
            if (sweeping && occupancy - modulator_buffer > overrun)
              overrun = occupancy - modulator_buffer;
            if (!sweeping)
              check(occupancy <= 64 * INITIAL_CREDITS,
                    $sformatf("modulator buffer overrun, %0d bytes held", occupancy));
            frame_bytes.delete();
            nibble_count  = 0;
            receive_state = PAYLOAD;
          end
        end
      end
      PAYLOAD: begin
        if (nibble_count % 2 == 0) begin
          current_byte[3:0] = nibble;
        end else begin
          current_byte[7:4] = nibble;
          frame_bytes.push_back(current_byte);
          frame_crc = crc_byte(frame_crc, current_byte);
        end
        nibble_count++;
        if (nibble_count == 2 * frame_length) begin
          nibble_count  = 0;
          receive_state = CHECK;
        end
      end
      CHECK: begin
        frame_check[4*nibble_count +: 4] = nibble;
        nibble_count++;
        if (nibble_count == 8) begin
          finish_frame();
          receive_state = HUNT;
        end
      end
      default: receive_state = HUNT;
    endcase
  endtask

  // sample the four bits of each word clock period at their centres
  always @(posedge beam_clock) begin
    logic [3:0] nibble;
    #1667 nibble[0] = beam_data;
    #3333 nibble[1] = beam_data;
    #3333 nibble[2] = beam_data;
    #3333 nibble[3] = beam_data;
    take_nibble(nibble);
  end

  // read side model: reserve room, then write the packet's words
  logic [15:0] consumed_sync1 = '0, consumed_sync2 = '0;

  always @(posedge core_clk) begin
    consumed_sync1 <= words_consumed_gray;
    consumed_sync2 <= consumed_sync1;
  end

  // A write given cut_at stops before that word until a core reset, which
  // abandons the packet as it does in the buffer read side.
  int words_of_packet = 0;

  task automatic send_packet(input int length, input bit drop, input int cut_at = -1,
                             input bit no_zero_nibble = 1'b0);
    int          words;
    logic [7:0]  data[];
    words = (length + 7) / 8;
    data  = new[length];
    foreach (data[i])
      data[i] = no_zero_nibble ? {4'($urandom_range(1, 15)), 4'($urandom_range(1, 15))} : 8'($urandom);

    while (512 - (words_written - int'(gray_to_binary(consumed_sync2))) < words)
      @(negedge core_clk);

    for (int w = 0; w < words; w++) begin
      beam_word_t  word;
      logic [63:0] word_data;
      words_of_packet = w;
      if (w == cut_at)
        while (!core_reset)
          @(negedge core_clk);
      word = '0;
      word.start  = (w == 0);
      word.finish = (w == words - 1);
      word.drop   = drop && (w == words - 1);
      word.last_bytes = 3'(length % 8);
      word_data = '0;
      for (int b = 0; b < 8; b++)
        if (8 * w + b < length)
          word_data[8*b +: 8] = data[8*w + b];
      word.data = word_data;

      // a drop-marked finish word names the unwritten words, none here
      if (word.drop)
        word.data[7:0] = 8'd0;
      @(negedge core_clk);
      if (core_reset)
        return;
      beam_word_valid = 1'b1;
      beam_word       = word;
      @(negedge core_clk);
      beam_word_valid = 1'b0;
      words_written++;
    end

    packets_queued++;
    if (drop) begin
      packets_dropped++;
    end else begin
      expected_length.push_back(length);
      foreach (data[i])
        expected_bytes.push_back(data[i]);
    end
  endtask

  // host accesses
  function automatic logic [HOST_ADDR_WIDTH-1:0] framer_address(input logic [7:0] register);
    return {REGION_FRAMER, 9'd0, 3'(BEAM), register};
  endfunction

  // requests change on the falling edge so that the design samples them
  // settled on the next rising edge
  task automatic host_write(input logic [7:0] register, input logic [31:0] value);
    @(negedge core_clk);
    host_request            = '0;
    host_request.valid      = 1'b1;
    host_request.write      = 1'b1;
    host_request.address    = framer_address(register);
    host_request.write_data = value;
    @(negedge core_clk);
    host_request = '0;
    repeat (RESPONSE_LIMIT) @(negedge core_clk);
  endtask

  int latency_min = 1000;
  int latency_max = 0;

  task automatic host_read(input logic [7:0] register, output logic [31:0] value);
    @(negedge core_clk);
    host_request         = '0;
    host_request.valid   = 1'b1;
    host_request.address = framer_address(register);
    await_response(register, value);
  endtask

  // count from the rising edge that took the request, sampling on falling edges
  task automatic await_response(input logic [7:0] register, output logic [31:0] value);
    int cycles;
    @(negedge core_clk);
    host_request = '0;
    cycles = 1;
    while (!host_response.valid && cycles < 200) begin
      @(negedge core_clk);
      cycles++;
    end
    check(host_response.valid && cycles <= RESPONSE_LIMIT,
          $sformatf("register %02h answered after %0d cycles", register, cycles));
    value = host_response.read_data;
    if (cycles < latency_min)
      latency_min = cycles;
    if (cycles > latency_max)
      latency_max = cycles;
    @(negedge core_clk);
    check(!host_response.valid, "one response pulse per read");
  endtask

  // wait until every queued packet has left and the modulator is empty
  task automatic drain_all(input string phase);
    int timeout;
    timeout = 0;
    while ((int'(gray_to_binary(completed_gray)) != packets_queued || occupancy != 0) && timeout < 40000) begin
      #100_000;
      timeout++;
    end
    check(timeout < 40000, {phase, ": traffic drained"});
    #2_000_000;
  endtask

  // wait for a frame of this beam to be in its payload
  task automatic wait_for_payload();
    while (receive_state != PAYLOAD || nibble_count < 200)
      @(posedge beam_clock);
  endtask

  // the same with a limit, for frames that credits may hold back
  task automatic wait_for_frame(input string phase);
    int timeout;
    timeout = 0;
    while ((receive_state != PAYLOAD || nibble_count < 200) && timeout < 4000) begin
      #100_000;
      timeout++;
    end
    check(timeout < 4000, {phase, ": frame started"});
  endtask

  // wait for the next good frame
  task automatic wait_for_good_frame(input string phase);
    int frames_seen, timeout;
    frames_seen = frames_good;
    timeout     = 0;
    while (frames_good == frames_seen && timeout < 4000) begin
      #100_000;
      timeout++;
    end
    check(timeout < 4000, {phase, ": frame received"});
  endtask

  // stop the modulator and let the last toggles cross
  task automatic hold_credits();
    drain_enable = 1'b0;
    #4_000_000;
  endtask

  // balance of the register map, modulo 2^22 and signed
  function automatic int wrapped_balance(input int bytes);
    logic [21:0] low;
    low = bytes[21:0];
    return low[21] ? int'(low) - (1 << 22) : int'(low);
  endfunction

  // The credit registers must agree with each other and with the modulator.
  // Call it with no toggle and no frame start in flight.
  task automatic check_balance(input string phase, output int balance);
    logic [31:0] initial_credits, received, bytes, reading;
    host_read(REGISTER_INITIAL_CREDITS, initial_credits);
    host_read(REGISTER_CREDITS_RECEIVED, received);
    host_read(REGISTER_BYTES_SENT, bytes);
    host_read(REGISTER_CREDIT_BALANCE, reading);
    balance = int'($signed(reading));
    check_planted("balance",
                  balance == wrapped_balance(64 * int'(initial_credits[15:0] + received[15:0]) - int'(bytes[21:0])),
                  $sformatf("%s: balance %0d against 64 x (%0d + %0d) - %0d", phase, balance,
                            initial_credits[15:0], received[15:0], bytes[21:0]));
    check_planted("balance", received[15:0] == 16'(toggles_sent),
                  $sformatf("%s: credits received %0d, modulator sent %0d", phase, received[15:0], toggles_sent));
    check_planted("charge", bytes[21:0] == 22'(bytes_declared),
                  $sformatf("%s: bytes sent %0d, modulator took %0d", phase, bytes[21:0], bytes_declared));
  endtask

  // counts against the modulator, from the last core reset on
  int frames_at_reset = 0;

  task automatic final_accounting(input string phase);
    logic [31:0] value;
    $display("framer: final checks %s", phase);
    check(expected_length.size() == 0, $sformatf("%s: %0d packets never arrived", phase, expected_length.size()));
    check(frames_rejected == 0, {phase, ": no frame header rejected"});
    check(int'(gray_to_binary(words_consumed_gray)) == words_written, {phase, ": every written word consumed"});
    check(int'(gray_to_binary(completed_gray)) == packets_queued,
          {phase, ": completed count covers sent, dropped and aborted"});
    host_read(REGISTER_PACKETS_SENT, value);
    check(value == 32'(frames_good - frames_at_reset),
          $sformatf("%s: sent count %0d against %0d frames", phase, value, frames_good - frames_at_reset));
    host_read(REGISTER_WORDS_CONSUMED, value);
    check_planted("words", value[15:0] == 16'(words_written),
                  $sformatf("%s: words consumed register %0d", phase, value));
    host_read(REGISTER_CREDITS_RECEIVED, value);
    check(value == 32'(toggles_sent),
          $sformatf("%s: credits received %0d, modulator sent %0d", phase, value, toggles_sent));
    host_read(REGISTER_BYTES_SENT, value);
    check_planted("charge", value[21:0] == 22'(bytes_declared),
                  $sformatf("%s: bytes sent %0d, modulator took %0d", phase, value, bytes_declared));
    host_read(REGISTER_CREDIT_BALANCE, value);
    check($signed(value) == 64 * INITIAL_CREDITS - int'(bytes_freed % 64),
          $sformatf("%s: final balance %0d, expected %0d", phase, $signed(value),
                    64 * INITIAL_CREDITS - int'(bytes_freed % 64)));
    host_read(REGISTER_FRAME_ERRORS, value);
    check(value == 32'd0, $sformatf("%s: frame errors %0d", phase, value));
    host_read(REGISTER_STATUS, value);
    check(value[STATUS_OVERFLOW] == 1'b0 && !overflow, {phase, ": no FIFO overflow"});
  endtask

  // lengths at the word boundaries and the longest, with the FIFO words each
  // must fill
  localparam int BOUNDARY_COUNT = 8;

  function automatic int boundary_length(input int index);
    case (index)
      0: return 64;
      1: return 65;
      2: return 71;
      3: return 72;
      4: return 2040;
      5: return 2041;
      6: return 2046;
      default: return 2047;
    endcase
  endfunction

  function automatic int boundary_words(input int index);
    case (index)
      0: return 8;
      1, 2, 3: return 9;
      4: return 255;
      default: return 256;
    endcase
  endfunction

  // Nibbles of the cut frame that reached the pins, counted as far as the pins
  // can tell, since a cut before a zero nibble looks like a cut after it. A
  // frame that was not cut gives WHOLE_FRAME.
  localparam int WHOLE_FRAME = 1000;

  int         probe_length;
  logic [7:0] probe_bytes[$];

  function automatic logic [3:0] probe_nibble(input int index);
    logic [7:0] value;
    if (index < 4)
      return index == 3 ? 4'hD : 4'h5;
    if (index < 8)
      return 4'(probe_length >> (4 * (index - 4)));
    value = probe_bytes[(index - 8) / 2];
    return index % 2 == 1 ? value[7:4] : value[3:0];
  endfunction

  function automatic int nibbles_through();
    int start;
    start = 0;
    while (start < pin_record.size() && pin_record[start] == 4'h0)
      start++;
    if (start == pin_record.size())
      return 0;
    for (int i = 0; start + i < pin_record.size(); i++)
      if (pin_record[start + i] != probe_nibble(i))
        return pin_record[start + i] == 4'h0 ? i : -1;
    return WHOLE_FRAME;
  endfunction

  // Send frames F, P and Q back to back and cut P with a tx reset or a flush
  // asserted `offset` tx cycles after F has left the pins. Check that the
  // framer charged what the modulator took, then stall the modulator and
  // offer more than its room in 64-byte packets.
  task automatic cut_point(input bit flush, input int length, input int offset, output int through);
    logic [31:0] value;
    int          sent_before, charged, taken, fill, frames_seen, waited, lowest;
    longint      declared_before;
    string       label;

    // F covers the time to write P, so that P follows F without waiting
    first_length = 100 + length / 8;

    // wait for an empty FIFO and room for all three
    drain_enable = 1'b1;
    waited = 0;
    while ((int'(gray_to_binary(completed_gray)) != packets_queued ||
            occupancy > modulator_buffer - first_length - length - LAST_LENGTH - 128) && waited < 2000) begin
      #1_000_000;
      waited++;
    end
    check(waited < 2000, "cut sweep: room for the next frames");

    // Hold the credits from here on, because a credit job can delay the
    // start of P by a few cycles.
    hold_credits();
    host_read(REGISTER_BYTES_SENT, value);
    sent_before     = int'(value[21:0]);
    declared_before = bytes_declared;

    // queue F, P and Q, then wait for F at the pins
    first_seen = 1'b0;
    last_seen  = 1'b0;
    send_packet(first_length, 1'b0);
    send_packet(length, 1'b0, -1, 1'b1);
    send_packet(LAST_LENGTH, 1'b0);
    check(!first_seen, $sformatf("cut sweep: %0d-byte frame written before the first frame ended", length));
    waited = 0;
    while (!first_seen && waited < 4000) begin
      @(negedge tx_clk);
      waited++;
    end
    check(first_seen, "cut sweep: first frame received");

    // take P out of the expected packets while its cut is open
    cut_length   = expected_length.pop_front();
    probe_length = cut_length;
    cut_bytes.delete();
    for (int i = 0; i < cut_length; i++)
      cut_bytes.push_back(expected_bytes.pop_front());
    probe_bytes.delete();
    foreach (cut_bytes[i])
      probe_bytes.push_back(cut_bytes[i]);
    pin_record.delete();
    recording = 1'b1;
    // Resets change just after a tx_clk edge, as they leave their
    // synchronizers, so the gearing reset clears whole nibbles.
    repeat (offset + 1) @(posedge tx_clk);
    #100;

    if (!flush) begin
      // a short host tx reset, then Q must follow the muted frame
      tx_reset = 1'b1;
      repeat (4) @(posedge tx_clk);
      #100;
      tx_reset = 1'b0;
      waited = 0;
      while (!last_seen && waited < 1000) begin
        #100_000;
        waited++;
      end
      check(last_seen, $sformatf("cut sweep: frame after the tx reset at offset %0d received", offset));
    end else begin
      // core reset with flush and gearing reset, released as the reset sequencer does
      tx_reset_flush = 1'b1;
      gearing_reset  = 1'b1;
      @(negedge core_clk);
      core_reset = 1'b1;
      repeat (27) @(posedge tx_clk);
      #100;
      tx_reset_flush = 1'b0;
      gearing_reset  = 1'b0;
      #360_000;
      @(negedge core_clk);
      core_reset = 1'b0;
      words_written   = 0;
      packets_queued  = 0;
      frames_at_reset = frames_good;
      expected_length.delete();
      expected_bytes.delete();

      // idle link of 4,104 nibbles, in which a decoded cut frame runs out
      #56_000_000;
      check(receive_state == HUNT,
            $sformatf("cut sweep: modulator idle after the flush at offset %0d", offset));
    end
    recording = 1'b0;
    through   = nibbles_through();
    cut_length = 0;
    if (through < 0) begin
      string nibbles;
      nibbles = "";
      foreach (pin_record[i])
        nibbles = {nibbles, $sformatf("%h", pin_record[i])};
      check(1'b0, $sformatf("cut sweep: pins show a corrupted frame at offset %0d, nibbles %s", offset,
                            nibbles));
    end

    // charge against take
    host_read(REGISTER_BYTES_SENT, value);
    charged = int'(22'(int'(value[21:0]) - sent_before));
    // name every cut that leaves the pins the same
    lowest = through;
    while (lowest > 0 && lowest < WHOLE_FRAME && seen_through(length, lowest - 1) == through)
      lowest--;
    if (through == WHOLE_FRAME)
      label = "not cut";
    else if (lowest < through)
      label = $sformatf("cut after %0d to %0d nibbles", lowest, through);
    else
      label = $sformatf("cut after %0d nibbles", through);
    taken = int'(bytes_declared - declared_before);
    check_planted("charge", charged == taken,
                  $sformatf("%s, %0d-byte frame %s (offset %0d): framer charged %0d, modulator took %0d",
                            flush ? "flush" : "tx reset", length, label, offset, charged, taken));

    // offer three packets more than the stalled modulator has room for
    overrun = 0;
    fill    = (modulator_buffer - occupancy) / 64 + 3;
    for (int i = 0; i < fill; i++)
      send_packet(64, 1'b0);
    waited = 0;
    do begin
      frames_seen = frames_good;
      #4_000_000;
      waited++;
    end while ((frames_good != frames_seen || receive_state != HUNT) && waited < 100);
    check_planted("charge", overrun == 0,
                  $sformatf("%s, %0d-byte frame %s (offset %0d): framer sent %0d bytes beyond the %0d-byte buffer",
                            flush ? "flush" : "tx reset", length, label, offset, overrun, modulator_buffer));
    $display("framer: %s at offset %0d, %0d-byte frame %s, charged %0d, taken %0d, %0d bytes over the buffer",
             flush ? "flush" : "tx reset", offset, length, label, charged, taken, overrun);
    drain_enable = 1'b1;
  endtask

  // grant the modulator a buffer of this many credits, at an idle link
  task automatic set_credits(input int credits);
    drain_enable = 1'b1;
    while (int'(gray_to_binary(completed_gray)) != packets_queued || occupancy != 0)
      #1_000_000;
    #4_000_000;
    host_write(REGISTER_INITIAL_CREDITS, credits);
    modulator_buffer = 64 * credits;
  endtask

  // nibbles through for a cut after `cut` nibbles, as the pins show it
  function automatic int seen_through(input int length, input int cut);
    int through;
    through = cut;
    while ((through == 4 && length[3:0] == 4'h0) || (through == 5 && length[7:4] == 4'h0) ||
           (through == 6 && length[11:8] == 4'h0) || (through == 7 && length[15:12] == 4'h0))
      through++;
    return through;
  endfunction

  // Sweep the cut of one frame over offsets until the pins have shown every
  // cut from 0 to 10 nibbles, then cut once more 3 nibbles later. The first
  // series of each kind starts early enough to find the offset of a cut
  // after 0 nibbles, and the others start one offset before it.
  task automatic cut_series(input bit flush, input int length, inout int zero_offset);
    int    offset, through, last_offset;
    bit    seen[11];
    bit    complete, first_point;
    string covered;
    realtime started;

    started = $realtime;
    set_credits((100 + length / 8 + length + LAST_LENGTH + 256 + 63) / 64);
    offset      = zero_offset < 0 ? 10 : zero_offset - 1;
    last_offset = offset + 30;
    covered     = "";
    complete    = 1'b0;
    first_point = 1'b1;
    foreach (seen[i])
      seen[i] = 1'b0;
    while (!complete && offset <= last_offset) begin
      cut_point(flush, length, offset, through);
      if (through == WHOLE_FRAME)
        covered = {covered, " whole"};
      else
        covered = {covered, $sformatf(" %0d", through)};
      if (through >= 0 && through <= 10)
        seen[through] = 1'b1;

      // place the cut after 0 nibbles from a cut in the preamble
      if (zero_offset < 0 && through >= 1 && through <= 3)
        zero_offset = offset - through;

      // step back if the first cut already fell inside the header
      if (first_point && through >= 1 && through <= 10 && offset > 0) begin
        offset      = offset > through + 1 ? offset - through - 1 : 0;
        last_offset = offset + 30;
      end else begin
        offset++;
      end
      first_point = 1'b0;

      complete = 1'b1;
      for (int cut = 0; cut <= 10; cut++)
        if (!seen[seen_through(length, cut)])
          complete = 1'b0;
    end
    if (!complete) begin
      string missing;
      missing = "";
      for (int cut = 0; cut <= 10; cut++)
        if (!seen[seen_through(length, cut)])
          missing = {missing, $sformatf(" %0d", cut)};
      check(1'b0, $sformatf("%s sweep of the %0d-byte frame never showed a cut after%s nibbles",
                            flush ? "flush" : "tx reset", length, missing));
    end
    cut_point(flush, length, offset + 2, through);
    covered = {covered, $sformatf(" %0d", through)};
    $display("framer: %s sweep of the %0d-byte frame done in %0.0f us, nibbles through:%s",
             flush ? "flush" : "tx reset", length, ($realtime - started) / 1.0e6, covered);
  endtask

  localparam int TIMEOUT_CYCLES = 3000;
  localparam int LOW_CREDITS    = 16;

  logic [31:0] value;
  int          frames_before;
  int          bad_before;
  int          consumed_before;
  int          balance_before, balance_after;
  int          cycles;
  bit          writer_done;
  int          tx_first, flush_first;

  initial begin
    $display("framer: start, beam %0d, %0d initial credits", BEAM, INITIAL_CREDITS);

    // bring clocks and resets up in order
    #200_000;
    ref_reset_por = 1'b0;
    #100_000;
    divider_reset = 1'b0;
    #50_000;
    eclk_stop = 1'b0;
    #100_000;
    @(negedge tx_clk);
    gearing_reset = 1'b0;
    tx_reset_por  = 1'b0;
    #100_000;
    @(negedge tx_clk);
    tx_reset_flush = 1'b0;
    #100_000;
    @(negedge core_clk);
    core_reset = 1'b0;

    // set up through the host
    host_read(REGISTER_INITIAL_CREDITS, value);
    check(value == 32'd64, $sformatf("initial credits default %0d", value));
    host_read(REGISTER_CREDIT_TIMEOUT, value);
    check_planted("timeout", value == 32'd75000, $sformatf("credit time-out default %0d", value));
    host_write(REGISTER_INITIAL_CREDITS, INITIAL_CREDITS);
    host_write(REGISTER_CREDIT_TIMEOUT, 32'd7500);
    host_read(REGISTER_INITIAL_CREDITS, value);
    check(value == INITIAL_CREDITS, "initial credits written");
    host_read(REGISTER_CREDIT_TIMEOUT, value);
    check_planted("timeout", value == 32'd7500, $sformatf("credit time-out written, reads %0d", value));
    host_read(REGISTER_CREDIT_BALANCE, value);
    check(value == 64 * INITIAL_CREDITS, $sformatf("starting balance %0d", $signed(value)));
    $display("framer: host set-up done, balance %0d bytes", $signed(value));

    // minimum size
    $display("framer: phase 1, 40 packets of 64 bytes");
    for (int i = 0; i < 40; i++)
      send_packet(64, 1'b0);
    drain_all("64-byte packets");
    $display("framer: phase 1 done, %0d good frames, peak buffer %0d bytes", frames_good, peak_occupancy);

    // one byte over a word
    $display("framer: phase 2, 40 packets of 65 bytes");
    for (int i = 0; i < 40; i++)
      send_packet(65, 1'b0);
    drain_all("65-byte packets");
    $display("framer: phase 2 done, %0d good frames", frames_good);

    // mixed sizes with drops
    $display("framer: phase 3, 60 mixed packets, 6 marked drop");
    for (int i = 0; i < 60; i++)
      send_packet(64 + ($urandom % 1984), (i % 10) == 7);
    drain_all("mixed packets");
    $display("framer: phase 3 done, %0d good frames, %0d dropped", frames_good, packets_dropped);
    host_read(REGISTER_PACKETS_DROPPED, value);
    check(value == 32'(packets_dropped), $sformatf("dropped count %0d", value));

    // credit stall
    $display("framer: phase 4, modulator stalls for 300 us");
    drain_enable = 1'b0;
    fork
      for (int i = 0; i < 20; i++)
        send_packet(64 + ($urandom % 600), 1'b0);
    join_none
    #300_000_000;
    check(occupancy <= 64 * INITIAL_CREDITS, "stall held the buffer within its credits");
    check(credit_timeout, "credit time-out active during the stall");
    host_read(REGISTER_STATUS, value);
    check(value[STATUS_TIMEOUT_SEEN] && value[STATUS_TIMEOUT_ACTIVE], $sformatf("status %08h during stall", value));
    drain_enable = 1'b1;
    wait fork;
    drain_all("credit stall");
    host_write(REGISTER_STATUS, 32'(1 << STATUS_TIMEOUT_SEEN));
    host_read(REGISTER_STATUS, value);
    check(value == 32'd0, $sformatf("status %08h after clearing", value));
    $display("framer: phase 4 done, %0d good frames", frames_good);

    // tx reset in the middle of a frame
    $display("framer: phase 5, tx reset during a 1500-byte frame");
    frames_before = frames_good;
    send_packet(1500, 1'b0);
    for (int i = 0; i < 10; i++)
      send_packet(64 + ($urandom % 300), 1'b0);
    wait_for_payload();
    abort_pending = 1'b1;
    @(negedge tx_clk);
    tx_reset = 1'b1;
    repeat (25) @(negedge tx_clk);
    tx_reset = 1'b0;
    drain_all("tx reset");
    check(frames_bad == 1 && !abort_pending, $sformatf("one aborted frame seen, %0d bad", frames_bad));
    check(aborted_length == 1500, "the cut frame was the 1500-byte packet");
    check(frames_good == frames_before + 10, "packets queued behind the cut frame were kept");
    host_read(REGISTER_PACKETS_ABORTED, value);
    check(value == 32'd1, $sformatf("aborted count %0d", value));
    $display("framer: phase 5 done, %0d good frames, %0d bad", frames_good, frames_bad);

    // one packet at a time, so that each packet's consumed words show alone
    $display("framer: phase 6, lengths 64 to 72 and 2040 to 2047 bytes");
    for (int i = 0; i < BOUNDARY_COUNT; i++) begin
      consumed_before = int'(gray_to_binary(words_consumed_gray));
      frames_before   = frames_good;
      send_packet(boundary_length(i), 1'b0);
      drain_all($sformatf("%0d-byte packet", boundary_length(i)));
      check_planted("words", frames_good == frames_before + 1, $sformatf("%0d-byte packet sent", boundary_length(i)));
      check_planted("words", int'(16'(int'(gray_to_binary(words_consumed_gray)) - consumed_before))
                    == boundary_words(i),
                    $sformatf("%0d-byte packet consumed %0d FIFO words, expected %0d", boundary_length(i),
                    16'(int'(gray_to_binary(words_consumed_gray)) - consumed_before), boundary_words(i)));
    end

    // longest packets back to back, the FIFO filling to its last word
    frames_before = frames_good;
    for (int i = 0; i < 3; i++)
      for (int j = BOUNDARY_COUNT - 1; j >= 0; j--)
        send_packet(boundary_length(j), 1'b0);
    drain_all("boundary lengths back to back");
    check_planted("words", frames_good == frames_before + 3 * BOUNDARY_COUNT,
                  $sformatf("%0d of %0d boundary-length packets sent back to back", frames_good - frames_before,
                            3 * BOUNDARY_COUNT));
    host_read(REGISTER_STATUS, value);
    check_planted("words", value == 32'd0 && !overflow, $sformatf("status %08h after the longest packets", value));
    $display("framer: phase 6 done, %0d good frames", frames_good);

    // credit time-out: a packet held by credits raises it after the set time
    $display("framer: phase 7, credit time-out after %0d tx cycles", TIMEOUT_CYCLES);
    host_write(REGISTER_CREDIT_TIMEOUT, TIMEOUT_CYCLES);
    host_read(REGISTER_CREDIT_TIMEOUT, value);
    check_planted("timeout", value == TIMEOUT_CYCLES, $sformatf("credit time-out reads %0d", value));
    drain_enable = 1'b0;
    send_packet(2047, 1'b0);
    wait_for_good_frame("time-out set-up");
    #2_000_000;
    check_planted("timeout", !credit_timeout, "no time-out while no packet waits");
    send_packet(2047, 1'b0);
    cycles = 0;
    while (!credit_timeout && cycles < 3 * TIMEOUT_CYCLES) begin
      @(posedge tx_clk);
      cycles++;
    end
    // the packet becomes ready a few cycles after its last word, once its
    // descriptor has crossed
    check_planted("timeout", cycles >= TIMEOUT_CYCLES && cycles <= TIMEOUT_CYCLES + 40,
                  $sformatf("time-out raised %0d tx cycles after the packet was written, set to %0d",
                            cycles, TIMEOUT_CYCLES));
    host_read(REGISTER_STATUS, value);
    check_planted("timeout", value[STATUS_TIMEOUT_ACTIVE] && value[STATUS_TIMEOUT_SEEN],
                  $sformatf("status %08h at the time-out", value));
    drain_enable = 1'b1;
    wait_for_frame("time-out release");
    check_planted("timeout", !credit_timeout, "time-out cleared when the packet starts");
    host_read(REGISTER_STATUS, value);
    check_planted("timeout", !value[STATUS_TIMEOUT_ACTIVE] && value[STATUS_TIMEOUT_SEEN],
                  $sformatf("status %08h after the packet started", value));
    drain_all("credit time-out");
    host_write(REGISTER_STATUS, 32'(1 << STATUS_TIMEOUT_SEEN));
    host_write(REGISTER_CREDIT_TIMEOUT, 32'd7500);
    $display("framer: phase 7 done, time-out raised after %0d tx cycles", cycles);

    // initial credits lowered during a frame, then raised to release a packet
    $display("framer: phase 8, initial credits rewritten during traffic");
    drain_enable = 1'b0;
    send_packet(2040, 1'b0);
    wait_for_frame("rewrite set-up");
    #1_000_000;
    check_balance("before the rewrite", balance_before);
    host_write(REGISTER_INITIAL_CREDITS, LOW_CREDITS);
    host_read(REGISTER_CREDIT_BALANCE, value);
    balance_after = int'($signed(value));
    check_planted("credits", balance_after - balance_before == 64 * (LOW_CREDITS - INITIAL_CREDITS),
                  $sformatf("balance moved by %0d for %0d to %0d credits", balance_after - balance_before,
                            INITIAL_CREDITS, LOW_CREDITS));
    host_read(REGISTER_INITIAL_CREDITS, value);
    check_planted("credits", value == LOW_CREDITS, $sformatf("initial credits read %0d", value));
    wait_for_good_frame("lowered credits");

    // two packets of 256 words fill the FIFO while credits hold them
    frames_before = frames_good;
    send_packet(2047, 1'b0);
    send_packet(2041, 1'b0);
    #20_000_000;
    check_planted("credits", frames_good == frames_before && receive_state == HUNT,
                  "no frame starts on too little credit");
    check_planted("words", !overflow, "512 words fit the FIFO");
    drain_enable = 1'b1;
    while (occupancy != 0)
      #100_000;
    hold_credits();
    check_balance("with lowered credits", balance_before);
    check_planted("credits", frames_good == frames_before && receive_state == HUNT,
                  "freed credits alone do not cover 2047 bytes");
    host_write(REGISTER_INITIAL_CREDITS, INITIAL_CREDITS);
    wait_for_frame("raised credits");
    host_read(REGISTER_CREDIT_BALANCE, value);
    balance_after = int'($signed(value));
    check_planted("credits", balance_after - balance_before == 64 * (INITIAL_CREDITS - LOW_CREDITS) - 2047,
                  $sformatf("balance moved by %0d for %0d to %0d credits and a 2047-byte start",
                            balance_after - balance_before, LOW_CREDITS, INITIAL_CREDITS));
    check_balance("after raising the credits", balance_after);
    drain_enable = 1'b1;
    drain_all("initial credits rewrite");
    host_read(REGISTER_STATUS, value);
    check_planted("words", !value[STATUS_OVERFLOW] && !overflow, $sformatf("status %08h after the full FIFO", value));
    host_write(REGISTER_STATUS, 32'(1 << STATUS_TIMEOUT_SEEN));
    $display("framer: phase 8 done, balance %0d bytes after raising the credits", balance_after);

    final_accounting("before the core reset");

    // core reset with a frame on the link, packets queued and one half written
    $display("framer: phase 9, core reset during a 1500-byte frame");
    frames_before = frames_good;
    bad_before    = frames_bad;
    send_packet(1500, 1'b0);
    for (int i = 0; i < 5; i++)
      send_packet(64, 1'b0);
    writer_done = 1'b0;
    fork
      begin
        send_packet(2047, 1'b0, 100);
        writer_done = 1'b1;
      end
    join_none
    wait_for_payload();
    cycles = 0;
    while (words_of_packet != 100 && cycles < 1000) begin
      @(negedge core_clk);
      cycles++;
    end
    check_planted("flush", words_of_packet == 100 && receive_state == PAYLOAD,
                  $sformatf("write held at word %0d of the last packet during the frame", words_of_packet));
    abort_pending = 1'b1;

    // core and flush asserted together, flush released 9 ref_clk cycles first
    @(posedge core_clk);
    #1000;
    core_reset = 1'b1;
    @(posedge tx_clk);
    #1000;
    tx_reset_flush = 1'b1;
    #10_000_000;
    @(posedge tx_clk);
    #1000;
    tx_reset_flush = 1'b0;
    #360_000;

    // poll a flag, because a second wait fork here breaks the C++ build of
    // the Verilator 5.046 model
    while (!writer_done)
      #1000;
    words_written   = 0;
    packets_queued  = 0;
    frames_at_reset = frames_good;
    check_planted("flush", int'(gray_to_binary(words_consumed_gray)) == 0 && int'(gray_to_binary(completed_gray)) == 0,
                  $sformatf("consumed %0d and completed %0d after the core reset", gray_to_binary(words_consumed_gray),
                            gray_to_binary(completed_gray)));

    // host read in the first cycle after the core reset
    @(negedge core_clk);
    core_reset           = 1'b0;
    host_request         = '0;
    host_request.valid   = 1'b1;
    host_request.address = framer_address(REGISTER_INITIAL_CREDITS);
    await_response(REGISTER_INITIAL_CREDITS, value);
    check_planted("first", value == INITIAL_CREDITS, $sformatf("first-cycle read of initial credits gave %0d", value));

    // cut frame, flushed packets and cleared counts
    cycles = 0;
    while (abort_pending && cycles < 2000) begin
      #100_000;
      cycles++;
    end
    check_planted("flush", !abort_pending && aborted_length == 1500 && frames_bad == bad_before + 1,
                  $sformatf("cut frame of %0d bytes, %0d bad frames", aborted_length, frames_bad - bad_before));
    check_planted("flush", frames_good == frames_before,
                  $sformatf("%0d flushed packets sent", frames_good - frames_before));
    check_planted("flush", expected_length.size() == 5,
                  $sformatf("%0d packets flushed, expected 5", expected_length.size()));
    expected_length.delete();
    expected_bytes.delete();
    host_read(REGISTER_PACKETS_SENT, value);
    check_planted("flush", value == 32'd0, $sformatf("sent count %0d after the core reset", value));
    host_read(REGISTER_PACKETS_DROPPED, value);
    check_planted("flush", value == 32'd0, $sformatf("dropped count %0d after the core reset", value));
    host_read(REGISTER_PACKETS_ABORTED, value);
    check_planted("flush", value == 32'd0, $sformatf("aborted count %0d after the core reset", value));
    host_read(REGISTER_FRAME_ERRORS, value);
    check_planted("flush", value == 32'd0, $sformatf("frame errors %0d after the core reset", value));
    host_read(REGISTER_WORDS_CONSUMED, value);
    check_planted("flush", value == 32'd0, $sformatf("words consumed %0d after the core reset", value));
    host_read(REGISTER_STATUS, value);
    check_planted("flush", value == 32'd0, $sformatf("status %08h after the core reset", value));
    host_read(REGISTER_CREDIT_TIMEOUT, value);
    check_planted("flush", value == 32'd7500, $sformatf("credit time-out %0d after the core reset", value));
    hold_credits();
    check_balance("after the core reset", balance_after);
    drain_enable = 1'b1;

    // traffic after the reset
    for (int i = 0; i < 10; i++)
      send_packet(64 + ($urandom % 1984), 1'b0);
    drain_all("after the core reset");
    check_planted("flush", frames_good == frames_before + 10, $sformatf("%0d of 10 packets sent after the core reset",
                            frames_good - frames_before));
    $display("framer: phase 9 done, %0d good frames, %0d bad", frames_good, frames_bad);

    final_accounting("after the core reset");

    // a frame cut anywhere in its header
    if (sweep_set == "short")
      $display("framer: phase 10, tx reset and flush swept over the header of a 228-byte frame");
    else
      $display("framer: phase 10, tx reset and flush swept over the header of a 228, 1728 and 739-byte frame");
    sweeping = 1'b1;
    tx_first    = -1;
    flush_first = -1;
    cut_series(1'b0, 228, tx_first);
    if (sweep_set != "short") begin
      cut_series(1'b0, 1728, tx_first);
      cut_series(1'b0, 739, tx_first);
    end
    cut_series(1'b1, 228, flush_first);
    if (sweep_set != "short") begin
      cut_series(1'b1, 1728, flush_first);
      cut_series(1'b1, 739, flush_first);
    end
    set_credits(INITIAL_CREDITS);
    sweeping = 1'b0;
    drain_all("cut sweep");
    $display("framer: phase 10 done, %0d cut frames, %0d headers refused", frames_cut, headers_refused);

    final_accounting("after the cut sweep");

    $display("framer: %0d frames, %0d bytes freed, %0d credit toggles, peak buffer %0d bytes",
             frames_good, bytes_freed, toggles_sent, peak_occupancy);
    $display("framer: host reads answered in %0d to %0d core cycles", latency_min, latency_max);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #40_000_000_000;
    $display("framer: FAIL simulation time limit");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end
endmodule
