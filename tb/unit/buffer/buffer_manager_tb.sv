// Buffer manager unit testbench

`timescale 1ns/1ps

module buffer_manager_tb;
  import hqos_pkg::*;
  import buffer_pkg::*;

  localparam int CELL_COUNT = 2000;
  localparam int PACKETS    = 4096;

  logic core_clk = 1'b0;
  logic sram_clk = 1'b0;
  logic core_reset = 1'b1;
  logic sram_reset = 1'b1;

  always #5.555 core_clk = !core_clk;
  always #3.75  sram_clk = !sram_clk;

  // unit ports
  logic                       ingress_valid;
  ingress_beat_t              ingress_beat;
  logic                       lookup_valid;
  logic [TERMINAL_WIDTH-1:0]  lookup_terminal;
  logic                       lookup_done;
  logic                       lookup_mapped;
  logic [BEAM_WIDTH-1:0]      lookup_beam;
  logic                       descriptor_valid;
  packet_descriptor_t         descriptor;
  logic                       descriptor_ready;
  logic                       charge_move_valid;
  charge_move_t               charge_move;
  logic                       charge_move_ready;
  logic                       packet_free_valid;
  packet_free_t               packet_free;
  logic                       packet_free_ready;
  logic [BEAMS-1:0]           dequeue_valid;
  dequeue_t [BEAMS-1:0]       dequeue;
  logic [BEAMS-1:0]           dequeue_ready;
  logic [BEAMS-1:0]           link_return_valid;
  link_return_t [BEAMS-1:0]   link_return;
  logic [BEAMS-1:0]           link_write_valid;
  link_write_t [BEAMS-1:0]    link_write;
  logic [BEAMS-1:0]           link_write_ready;
  logic [BEAMS-1:0]           link_write_ack;
  logic [BEAMS-1:0]           beam_word_valid;
  beam_word_t [BEAMS-1:0]     beam_word;
  host_request_t              host_request;
  host_response_t             host_response;
  logic                       scrub_request;
  logic                       corrected_pulse, uncorrected_pulse;
  logic [19:0]                error_address;
  logic [18:0]                sram0_address, sram1_address;
  wire  [35:0]                sram0_dq, sram1_dq;
  logic sram0_ce_n, sram0_we_n, sram0_adv_n, sram0_oe_n;
  logic sram1_ce_n, sram1_we_n, sram1_adv_n, sram1_oe_n;

  buffer_manager #(.CELL_COUNT(CELL_COUNT)) dut (
    .core_clk, .core_reset, .core_reset_por(core_reset), .sram_clk, .sram_reset,
    .ingress_valid, .ingress_beat,
    .lookup_valid, .lookup_terminal, .lookup_done, .lookup_mapped, .lookup_beam, .lookup_slot(8'd0),
    .descriptor_valid, .descriptor, .descriptor_ready,
    .charge_move_valid, .charge_move, .charge_move_ready,
    .packet_free_valid, .packet_free, .packet_free_ready,
    .dequeue_valid, .dequeue, .dequeue_ready, .link_return_valid, .link_return,
    .link_write_valid, .link_write, .link_write_ready, .link_write_ack,
    .beam_word_valid, .beam_word,
    .host_request, .host_response, .scrub_request,
    .corrected_pulse, .uncorrected_pulse, .error_address,
    .sram0_address, .sram0_dq, .sram0_ce_n, .sram0_we_n, .sram0_adv_n, .sram0_oe_n,
    .sram1_address, .sram1_dq, .sram1_ce_n, .sram1_we_n, .sram1_adv_n, .sram1_oe_n
  );

  // Forward the SRAM clock 20 PLL steps of 234.375 ps late, as the top level
  // does. +sram_steps=n moves it, to show the pin checks failing.
  logic sram_forward_clock = 1'b0;
  int   sram_steps = 20;

  initial begin
    if (!$value$plusargs("sram_steps=%d", sram_steps))
      sram_steps = 20;
    #(0.234375 * sram_steps);
    forever #3.75 sram_forward_clock = !sram_forward_clock;
  end

  // the FPGA side of the bus is seen through the tristate register of data pin 0
  sram_model #(.CHIP(0), .CLEAR(1'b1)) chip0 (
    .clock(sram_forward_clock), .address(sram0_address), .dq(sram0_dq), .ce_n(sram0_ce_n),
    .we_n(sram0_we_n), .adv_n(sram0_adv_n), .oe_n(sram0_oe_n), .fpga_clock(sram_clk),
    .fpga_drive(!dut.controller.data_pins[0].data0_pad.tristate_reg));
  sram_model #(.CHIP(1), .CLEAR(1'b1)) chip1 (
    .clock(sram_forward_clock), .address(sram1_address), .dq(sram1_dq), .ce_n(sram1_ce_n),
    .we_n(sram1_we_n), .adv_n(sram1_adv_n), .oe_n(sram1_oe_n), .fpga_clock(sram_clk),
    .fpga_drive(!dut.controller.data_pins[0].data1_pad.tristate_reg));

  // results
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition)
      passed++;
    else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // packet table
  int              packet_length   [PACKETS];
  int              packet_terminal [PACKETS];
  bit              packet_expect_drop [PACKETS];
  cell_pointer_t   packet_head     [PACKETS];
  cell_pointer_t   packet_tail     [PACKETS];
  int              sent = 0;

  function automatic logic [63:0] payload(input int id, input int word);
    return {id[15:0], word[15:0], 16'hC35A ^ id[15:0], 16'h1000 + word[15:0]};
  endfunction

  // expected descriptors, in arrival order
  int stored_order [PACKETS];
  int stored_count = 0;
  int descriptors_seen = 0;

  // map lookup, answered three cycles later
  logic [2:0] lookup_pipe;
  logic [TERMINAL_WIDTH-1:0] lookup_hold [3];

  always_ff @(posedge core_clk) begin
    lookup_pipe    <= {lookup_pipe[1:0], lookup_valid};
    lookup_hold[0] <= lookup_terminal;
    lookup_hold[1] <= lookup_hold[0];
    lookup_hold[2] <= lookup_hold[1];
  end

  assign lookup_done   = lookup_pipe[2];
  assign lookup_mapped = lookup_hold[2] != 11'd2047;
  assign lookup_beam   = lookup_hold[2][2:0];

  // ingress driver
  task automatic send_packet(input int length, input int terminal, input bit good, input bit expect_stored);
    int id;
    int beats;
    id = sent;
    sent++;
    packet_length[id]      = length;
    packet_terminal[id]    = terminal;
    packet_expect_drop[id] = 1'b0;
    if (expect_stored) begin
      stored_order[stored_count] = id;
      stored_count++;
    end
    beats = (length + 7) / 8;
    for (int w = 0; w < beats; w++) begin
      @(negedge core_clk);
      ingress_valid = 1'b1;
      ingress_beat            = '0;
      ingress_beat.start      = w == 0;
      ingress_beat.finish     = w == beats - 1;
      ingress_beat.good       = good;
      ingress_beat.data       = payload(id, w);
      ingress_beat.last_bytes = 3'(length % 8);
      ingress_beat.terminal   = 11'(terminal);
      ingress_beat.class_id   = 2'(id % 4);
      ingress_beat.length     = 11'(length);
      @(negedge core_clk);
      ingress_valid = 1'b0;
      @(negedge core_clk);
    end
    repeat (2) @(negedge core_clk);
  endtask

  // engine model: one queue per beam
  int  queue_ids   [BEAMS][PACKETS];
  int  queue_write [BEAMS];
  int  queue_read  [BEAMS];
  int  queue_sent  [BEAMS];
  bit  waiting     [BEAMS];
  bit  hold        [BEAMS];
  cell_pointer_t known_head [BEAMS];
  bit  head_known  [BEAMS];
  int  output_ids  [BEAMS][PACKETS];
  int  output_write[BEAMS];
  int  output_read [BEAMS];
  int  output_word [BEAMS];
  int  link_returns = 0;
  time dequeue_time [BEAMS];
  time fastest_return = 1s;
  int  sequence_number = 0;

  // arrivals waiting for their link write
  int  arrival_ids   [BEAMS][PACKETS];
  int  arrival_write [BEAMS];
  int  arrival_read  [BEAMS];

  assign descriptor_ready = 1'b1;

  // packets the dispatcher drops instead of enqueuing
  int drop_count = 0;
  int drop_ids [16];
  int drops_written = 0;
  int drops_sent = 0;

  always @(posedge core_clk) begin
    if (core_reset)
      packet_free_valid <= 1'b0;
    else if (packet_free_valid && packet_free_ready) begin
      packet_free_valid <= 1'b0;
      drops_sent++;
    end else if (!packet_free_valid && drops_sent < drops_written) begin
      packet_free_valid        <= 1'b1;
      packet_free.charged_beam <= 3'(packet_terminal[drop_ids[drops_sent % 16]] % 8);
      packet_free.cells        <= 6'((packet_length[drop_ids[drops_sent % 16]] + 63) / 64);
      packet_free.head         <= packet_head[drop_ids[drops_sent % 16]];
    end
  end

  always @(posedge core_clk) begin
    if (!core_reset && descriptor_valid) begin
      int id;
      int beam;
      id = stored_order[descriptors_seen];
      descriptors_seen++;
      check(descriptor.length == 11'(packet_length[id]) && descriptor.terminal == 11'(packet_terminal[id])
            && descriptor.class_id == 2'(id % 4)
            && descriptor.cells == 6'((packet_length[id] + 63) / 64)
            && descriptor.charged_beam == 3'(packet_terminal[id] % 8),
            $sformatf("descriptor of packet %0d", id));
      packet_head[id] = descriptor.head;
      packet_tail[id] = descriptor.tail;
      beam = descriptor.charged_beam;
      if (drop_count > 0) begin
        drop_count--;
        drop_ids[drops_written % 16] = id;
        drops_written++;
      end else begin
        arrival_ids[beam][arrival_write[beam]] = id;
        arrival_write[beam]++;
      end
    end
  end

  // enqueue, with the old tail's link write first
  for (genvar b = 0; b < BEAMS; b++) begin : engines
    always @(posedge core_clk) begin
      if (core_reset) begin
        link_write_valid[b] <= 1'b0;
        dequeue_valid[b]    <= 1'b0;
      end else begin
        if (link_write_valid[b] && link_write_ready[b]) begin
          link_write_valid[b] <= 1'b0;
          queue_ids[b][queue_write[b]] = arrival_ids[b][arrival_read[b]];
          queue_write[b]++;
          arrival_read[b]++;
        end else if (!link_write_valid[b] && arrival_read[b] != arrival_write[b]) begin
          int id;
          id = arrival_ids[b][arrival_read[b]];
          // A real engine decides and enqueues atomically, so it never links a tail whose last
          // dequeue (no want_next) is still offered. Wait for that dequeue to be taken.
          if (dequeue_valid[b] && !dequeue[b].want_next) begin
          end else if (queue_write[b] > queue_sent[b] || (queue_write[b] == queue_sent[b] && waiting[b])) begin
            // tail not yet dequeued, or dequeued with want_next pending
            link_write_valid[b] <= 1'b1;
            link_write[b].tail        <= packet_tail[queue_ids[b][queue_write[b]-1]];
            link_write[b].next        <= packet_head[id];
            link_write[b].next_length <= 11'(packet_length[id]);
          end else if (!(dequeue_valid[b])) begin
            queue_ids[b][queue_write[b]] = id;
            queue_write[b]++;
            arrival_read[b]++;
            known_head[b] = packet_head[id];
            head_known[b] = 1'b1;
          end
        end

        // dequeue
        if (dequeue_valid[b] && dequeue_ready[b]) begin
          dequeue_valid[b] <= 1'b0;
          output_ids[b][output_write[b]] = queue_ids[b][queue_sent[b]];
          output_write[b]++;
          queue_sent[b]++;
          waiting[b]    = dequeue[b].want_next;
          head_known[b] = 1'b0;
          dequeue_time[b] = $time;
        end else if (!dequeue_valid[b] && !hold[b] && queue_sent[b] < queue_write[b] && head_known[b]
                     && !waiting[b] && !link_write_valid[b]) begin
          int id;
          id = queue_ids[b][queue_sent[b]];
          check(known_head[b] == packet_head[id], $sformatf("head of packet %0d", id));
          dequeue_valid[b] <= 1'b1;
          dequeue[b].beam            <= 3'(b);
          dequeue[b].queue           <= 10'd0;
          dequeue[b].head            <= known_head[b];
          dequeue[b].length          <= 11'(packet_length[id]);
          dequeue[b].want_next       <= queue_sent[b] + 1 < queue_write[b];
          dequeue[b].sequence_number <= 16'(sequence_number);
          sequence_number++;
        end

        // next head from the last cell's link
        if (link_return_valid[b]) begin
          int next_id;
          next_id = queue_ids[b][queue_sent[b]];
          link_returns++;
          if ($time - dequeue_time[b] < fastest_return)
            fastest_return = $time - dequeue_time[b];
          check(waiting[b] && !link_return[b].failed && link_return[b].next == packet_head[next_id]
                && link_return[b].next_length == 11'(packet_length[next_id]),
                $sformatf("link return to packet %0d on beam %0d", next_id, b));
          waiting[b]    = 1'b0;
          known_head[b] = link_return[b].next;
          head_known[b] = 1'b1;
        end

        // framer words
        if (beam_word_valid[b]) begin
          int id;
          int words;
          id    = output_ids[b][output_read[b]];
          words = (packet_length[id] + 7) / 8;
          check(beam_word[b].start == (output_word[b] == 0)
                && beam_word[b].finish == (output_word[b] == words - 1)
                && (beam_word[b].data == payload(id, output_word[b]) || packet_expect_drop[id])
                && (!beam_word[b].finish || beam_word[b].last_bytes == 3'(packet_length[id] % 8))
                && (!beam_word[b].finish || beam_word[b].drop == packet_expect_drop[id]),
                $sformatf("word %0d of packet %0d on beam %0d", output_word[b], id, b));
          if (output_word[b] == words - 1) begin
            output_word[b] = 0;
            output_read[b]++;
          end else
            output_word[b]++;
        end
      end
    end
  end

  // host register access
  task automatic host_read(input logic [7:0] index, output logic [31:0] value);
    @(negedge core_clk);
    host_request         = '0;
    host_request.valid   = 1'b1;
    host_request.address = {4'h2, 12'h000, index};
    @(negedge core_clk);
    host_request = '0;
    value = 'x;
    for (int i = 0; i < HOST_READ_LATENCY; i++) begin
      @(posedge core_clk);
      if (host_response.valid) begin
        value = host_response.read_data;
        break;
      end
    end
  endtask

  task automatic host_write(input logic [7:0] index, input logic [31:0] value);
    @(negedge core_clk);
    host_request            = '0;
    host_request.valid      = 1'b1;
    host_request.write      = 1'b1;
    host_request.address    = {4'h2, 12'h000, index};
    host_request.write_data = value;
    @(negedge core_clk);
    host_request = '0;
    repeat (10) @(negedge core_clk);
  endtask

  task automatic scrub_pass();
    for (int i = 0; i < CACHE_DEPTH + 8; i++) begin
      @(negedge core_clk);
      scrub_request = 1'b1;
      @(negedge core_clk);
      scrub_request = 1'b0;
      repeat (3) @(negedge core_clk);
    end
    repeat (20) @(negedge core_clk);
  endtask

  function automatic bit drained();
    for (int b = 0; b < BEAMS; b++)
      if (output_read[b] != output_write[b] || queue_sent[b] != queue_write[b]
          || arrival_read[b] != arrival_write[b] || waiting[b])
        return 1'b0;
    return descriptors_seen == stored_count && drops_sent == drops_written;
  endfunction

  task automatic wait_drained(input string phase);
    int cycles;
    cycles = 0;
    while (!drained() && cycles < 400000) begin
      @(posedge core_clk);
      cycles++;
    end
    check(drained(), {phase, ": every packet delivered"});
    repeat (200) @(posedge core_clk);
  endtask

  task automatic expect_register(input logic [7:0] index, input logic [31:0] expected, input string what);
    logic [31:0] value;
    host_read(index, value);
    check(value === expected, $sformatf("%s: register 0x%02h is %0d, expected %0d", what, index, value, expected));
  endtask

  task automatic audit_clean(input string phase);
    logic [31:0] passes_before, passes_after;
    host_read(8'h61, passes_before);
    scrub_pass();
    host_read(8'h61, passes_after);
    check(passes_after == passes_before + 1, {phase, ": one audit pass per scrub pass"});
    expect_register(8'h60, 32'd0, {phase, ": audit difference"});
    expect_register(8'h30, 32'(CELL_COUNT), {phase, ": free cells after drain"});
  endtask

  // control outputs must be known once reset has ended, checked by reduction
  // because the Icarus $isunknown reported known vectors here
  int unknown_cycles = 0;

  always @(posedge core_clk)
    if (!core_reset && (^{dequeue_ready, link_write_ready, link_write_ack, descriptor_valid, beam_word_valid,
                          link_return_valid, lookup_valid, host_response.valid, charge_move_ready,
                          corrected_pulse, uncorrected_pulse}) === 1'bx)
      unknown_cycles++;

  always @(posedge sram_clk)
    if (!sram_reset && (^{sram0_ce_n, sram0_we_n, sram0_oe_n, sram1_ce_n, sram1_we_n, sram1_oe_n}) === 1'bx)
      unknown_cycles++;

  // control pins idle and data pins undriven from time zero until the reset ends
  int power_up_faults = 0;

  initial begin
    #0.1;
    while (sram_reset) begin
      if ({sram0_ce_n, sram0_we_n, sram0_oe_n, sram1_ce_n, sram1_we_n, sram1_oe_n} !== 6'b111111
          || dut.controller.data_pins[0].data0_pad.tristate_reg !== 1'b1
          || dut.controller.data_pins[35].data0_pad.tristate_reg !== 1'b1
          || dut.controller.data_pins[0].data1_pad.tristate_reg !== 1'b1
          || dut.controller.data_pins[35].data1_pad.tristate_reg !== 1'b1)
      begin
        if (power_up_faults == 0)
          $display("SRAM pins at %0t ps: controls %b, tristate %b%b%b%b", $realtime,
                   {sram0_ce_n, sram0_we_n, sram0_oe_n, sram1_ce_n, sram1_we_n, sram1_oe_n},
                   dut.controller.data_pins[0].data0_pad.tristate_reg,
                   dut.controller.data_pins[35].data0_pad.tristate_reg,
                   dut.controller.data_pins[0].data1_pad.tristate_reg,
                   dut.controller.data_pins[35].data1_pad.tristate_reg);
        power_up_faults++;
      end
      #1;
    end
  end

  // Uncorrectable errors must be reported only where a case injects a double
  // error. +buffer_selftest=uncorrected expects one in every clean phase, to
  // show the check failing.
  bit selftest_uncorrected = 1'b0;
  int uncorrected_pulses = 0;
  int pulses_at_phase = 0;
  logic [31:0] sram_uncorrected_at_phase, chip_uncorrected_at_phase;

  initial
    if ($test$plusargs("buffer_selftest=uncorrected"))
      selftest_uncorrected = 1'b1;

  always @(posedge core_clk)
    if (!core_reset && uncorrected_pulse === 1'b1)
      uncorrected_pulses++;

  task automatic start_phase();
    pulses_at_phase = uncorrected_pulses;
    host_read(8'h51, sram_uncorrected_at_phase);
    host_read(8'h56, chip_uncorrected_at_phase);
  endtask

  task automatic no_uncorrected(input string phase);
    logic [31:0] sram_uncorrected, chip_uncorrected;
    int pulses;
    pulses = uncorrected_pulses - pulses_at_phase;
    host_read(8'h51, sram_uncorrected);
    host_read(8'h56, chip_uncorrected);
    check((pulses == 0 && sram_uncorrected === sram_uncorrected_at_phase
           && chip_uncorrected === chip_uncorrected_at_phase) ^ selftest_uncorrected,
          $sformatf("%s: %0d uncorrectable pulses, SRAM count %0d to %0d, on-chip count %0d to %0d, none injected",
                    phase, pulses, sram_uncorrected_at_phase, sram_uncorrected, chip_uncorrected_at_phase,
                    chip_uncorrected));
  endtask

  // word address of a packet's cell slot
  function automatic int slot(input cell_pointer_t pointer, input int offset);
    return pointer.index * 11 + offset;
  endfunction

  task automatic flip_bit(input int address, input int bit_index);
    if (bit_index < 36)
      chip0.memory[address][bit_index] = !chip0.memory[address][bit_index];
    else
      chip1.memory[address][bit_index-36] = !chip1.memory[address][bit_index-36];
  endtask

  // check column of every data bit, the n-th odd weight of three or more
  logic [7:0] columns [64];

  task automatic fill_columns();
    int seen;
    seen = 0;
    for (int candidate = 0; candidate < 256; candidate++)
      if ($countones(candidate[7:0]) >= 3 && $countones(candidate[7:0]) % 2 == 1 && seen < 64) begin
        columns[seen] = candidate[7:0];
        seen++;
      end
  endtask

  // three data bits of the SRAM 1 half whose syndrome names a fourth data bit
  task automatic miscorrecting_bits(input int first, output logic [31:0] found);
    logic [7:0] syndrome;
    found = '0;
    fill_columns();
    for (int a = first; a < 64; a++)
      for (int b = a + 1; b < 64; b++)
        for (int c = b + 1; c < 64; c++) begin
          syndrome = columns[a] ^ columns[b] ^ columns[c];
          for (int d = first; d < 64; d++)
            if (found == 0 && d != a && d != b && d != c && syndrome == columns[d])
              found = {8'(a), 8'(b), 8'(c), 8'(d)};
        end
  endtask

  task automatic hold_all(input bit value);
    for (int b = 0; b < BEAMS; b++)
      hold[b] = value;
  endtask

  logic [31:0] value;
  int first_id;
  int max_list = 0;
  int refilled = 0;
  int last_list = 0;
  logic [31:0] seed = 32'd7;
  int per_beam [BEAMS];
  int returns_before, expected_returns;

  initial begin
    $display("buffer manager unit test, %0d cells", CELL_COUNT);
    ingress_valid     = 1'b0;
    ingress_beat      = '0;
    packet_free       = '0;
    charge_move_valid = 1'b0;
    charge_move       = '0;
    host_request      = '0;
    scrub_request     = 1'b0;
    for (int b = 0; b < BEAMS; b++) begin
      queue_write[b] = 0; queue_read[b] = 0; queue_sent[b] = 0; waiting[b] = 0; hold[b] = 0;
      head_known[b] = 0; output_write[b] = 0; output_read[b] = 0; output_word[b] = 0;
      arrival_write[b] = 0; arrival_read[b] = 0;
      dequeue[b] = '0; link_write[b] = '0;
    end

    repeat (20) @(posedge core_clk);
    core_reset = 1'b0;
    sram_reset = 1'b0;
    repeat (20) @(posedge core_clk);

    $display("reset: checking the register defaults");
    start_phase();

    // count from the end of the reset
    pulses_at_phase = 0;
    expect_register(8'h30, 32'(CELL_COUNT), "free cells at reset");
    expect_register(8'h00, 32'd2048, "reserve of beam 0");
    expect_register(8'h17, 32'(CELL_COUNT), "maximum of beam 7");
    no_uncorrected("reset");

    $display("phase 1: 64-byte packets to every beam");
    start_phase();
    for (int i = 0; i < 200; i++)
      send_packet(64, i % 8 + 8 * (i % 3), 1'b1, 1'b1);
    wait_drained("64-byte packets");
    expect_register(8'h41, 32'd200, "stored packets");
    no_uncorrected("phase 1");

    $display("phase 2: 65-byte packets");
    start_phase();
    for (int i = 0; i < 200; i++)
      send_packet(65, i % 8, 1'b1, 1'b1);
    wait_drained("65-byte packets");
    audit_clean("after 64 and 65 bytes");
    no_uncorrected("phase 2");

    $display("phase 2b: SRAM words per packet with every queue backlogged");
    start_phase();
    for (int size = 64; size <= 65; size++) begin
      int words_before, words_after, expected, switches_before;
      repeat (100) @(posedge core_clk);
      words_before = chip0.writes + chip0.reads;
      switches_before = chip0.switches;
      hold_all(1'b1);
      for (int i = 0; i < 80; i++)
        send_packet(size, i % 8, 1'b1, 1'b1);
      repeat (300) @(posedge core_clk);
      hold_all(1'b0);
      wait_drained($sformatf("%0d-byte backlog", size));
      words_after = chip0.writes + chip0.reads;
      // ten packets a beam, nine of them linked to a successor
      expected = size == 64 ? 80 * 16 + 72 * 5 : 80 * 18 + 80 * 5 + 72 * 5;
      check(words_after - words_before == expected,
            $sformatf("%0d-byte packets: %0d SRAM words for 80 packets, expected %0d", size,
                      words_after - words_before, expected));
      $display("  %0d bytes: %0.2f SRAM words and %0.2f turnaround cycles a packet", size,
               real'(words_after - words_before) / 80.0, real'(chip0.switches - switches_before) / 80.0);
    end
    no_uncorrected("phase 2b");

    $display("phase 3: mixed sizes, queues held to build chains");
    start_phase();
    hold_all(1'b1);
    returns_before = link_returns;
    for (int b = 0; b < BEAMS; b++)
      per_beam[b] = 0;
    for (int i = 0; i < 60; i++) begin
      seed = seed * 32'd1103515245 + 32'd12345;
      per_beam[seed[6:4]]++;
      send_packet(64 + int'(seed[26:16]) % 1984, int'(seed[6:4]), 1'b1, 1'b1);
    end
    repeat (500) @(posedge core_clk);
    hold_all(1'b0);
    wait_drained("mixed sizes");
    expected_returns = 0;
    for (int b = 0; b < BEAMS; b++)
      if (per_beam[b] > 0)
        expected_returns += per_beam[b] - 1;
    check(link_returns - returns_before == expected_returns,
          $sformatf("%0d link returns, expected %0d", link_returns - returns_before, expected_returns));
    audit_clean("after mixed sizes");
    no_uncorrected("phase 3");

    $display("phase 4: refused, unmapped and failed packets");
    start_phase();
    send_packet(64, 2047, 1'b1, 1'b0);
    send_packet(300, 5, 1'b0, 1'b0);
    send_packet(64, 6, 1'b1, 1'b1);
    wait_drained("drops");
    expect_register(8'h42, 32'd1, "unmapped drops");
    expect_register(8'h44, 32'd1, "failed-packet drops");
    audit_clean("after drops");
    no_uncorrected("phase 4");

    $display("phase 4b: admission limits and charge moves");
    start_phase();
    host_write(8'h10, 32'd3);
    hold_all(1'b1);
    for (int i = 0; i < 3; i++)
      send_packet(64, 0, 1'b1, 1'b1);
    send_packet(64, 0, 1'b1, 1'b0);
    repeat (100) @(posedge core_clk);
    expect_register(8'h20, 32'd3, "charge of beam 0 at its maximum");
    expect_register(8'h43, 32'd1, "refusal at the maximum");
    host_write(8'h10, 32'(CELL_COUNT));
    for (int b = 0; b < BEAMS; b++)
      host_write(8'(b), b == 0 ? 32'd1000 : 32'd0);
    for (int i = 0; i < 31; i++)
      send_packet(2047, 3, 1'b1, 1'b1);
    send_packet(2047, 3, 1'b1, 1'b0);
    send_packet(2047, 0, 1'b1, 1'b1);
    repeat (100) @(posedge core_clk);
    expect_register(8'h23, 32'd992, "charge of beam 3 at the shared limit");
    expect_register(8'h43, 32'd2, "refusal above the shared limit");
    expect_register(8'h20, 32'd35, "reserve of beam 0 still open");
    @(negedge core_clk);
    charge_move_valid = 1'b1;
    charge_move.from_beam = 3'd3;
    charge_move.to_beam   = 3'd6;
    charge_move.cells     = 16'd100;
    @(posedge core_clk);
    while (!charge_move_ready) @(posedge core_clk);
    @(negedge core_clk);
    charge_move_valid = 1'b0;
    repeat (20) @(posedge core_clk);
    expect_register(8'h23, 32'd892, "charge of beam 3 after a move");
    expect_register(8'h26, 32'd100, "charge of beam 6 after a move");
    @(negedge core_clk);
    charge_move_valid = 1'b1;
    charge_move.from_beam = 3'd6;
    charge_move.to_beam   = 3'd3;
    charge_move.cells     = 16'd100;
    @(posedge core_clk);
    while (!charge_move_ready) @(posedge core_clk);
    @(negedge core_clk);
    charge_move_valid = 1'b0;
    hold_all(1'b0);
    wait_drained("admission limits");
    for (int b = 0; b < BEAMS; b++)
      host_write(8'(b), 32'd2048);
    expect_register(8'h23, 32'd0, "charge of beam 3 after the drain");
    audit_clean("after admission limits");
    no_uncorrected("phase 4b");

    $display("phase 4c: packets dropped at dispatch have their cells walked and freed");
    start_phase();
    drop_count = 3;
    send_packet(64, 1, 1'b1, 1'b1);
    send_packet(700, 2, 1'b1, 1'b1);
    send_packet(2047, 3, 1'b1, 1'b1);
    wait_drained("dispatch drops");
    check(drops_sent == 3, $sformatf("%0d packets dropped at dispatch", drops_sent));
    expect_register(8'h22, 32'd0, "charge of beam 2 after its drop");
    audit_clean("after dispatch drops");
    no_uncorrected("phase 4c");

    $display("phase 5: single and double errors in data words");
    hold_all(1'b1);
    first_id = sent;
    send_packet(64, 1, 1'b1, 1'b1);
    send_packet(64, 2, 1'b1, 1'b1);
    repeat (400) @(posedge core_clk);
    flip_bit(slot(packet_head[first_id], 3), 40);
    flip_bit(slot(packet_head[first_id + 1], 5), 2);
    flip_bit(slot(packet_head[first_id + 1], 5), 9);
    packet_expect_drop[first_id + 1] = 1'b1;
    hold_all(1'b0);
    wait_drained("data errors");
    expect_register(8'h50, 32'd1, "corrected SRAM words");
    expect_register(8'h51, 32'd1, "uncorrected SRAM words");
    expect_register(8'h57, 32'(slot(packet_head[first_id + 1], 5)), "address of the double error");

    $display("phase 6: damaged link copies are outvoted");
    hold_all(1'b1);
    first_id = sent;
    send_packet(200, 3, 1'b1, 1'b1);
    repeat (400) @(posedge core_clk);
    flip_bit(slot(packet_head[first_id], 8), 10);
    flip_bit(slot(packet_head[first_id], 8), 50);
    hold_all(1'b0);
    wait_drained("double error in link copy 1");
    expect_register(8'h52, 32'd1, "link votes");

    $display("phase 7: a lost half-word link write");
    repeat (100) @(posedge core_clk);
    chip1.lose_kind = 1;
    hold_all(1'b1);
    first_id = sent;
    send_packet(130, 4, 1'b1, 1'b1);
    repeat (400) @(posedge core_clk);
    check(chip1.lose_kind < 0 && chip1.last_lost_address == slot(packet_head[first_id], 8),
          "SRAM 1 lost the first link copy of the new packet");
    hold_all(1'b0);
    wait_drained("lost half-word link write");
    expect_register(8'h52, 32'd2, "link votes after the lost half-word");

    $display("phase 7b: a stale half that passes as a correction is outvoted");
    start_phase();
    hold_all(1'b1);
    first_id = sent;
    send_packet(130, 5, 1'b1, 1'b1);
    repeat (400) @(posedge core_clk);
    miscorrecting_bits(36, value);
    check(value != 0, $sformatf("bits %0d, %0d and %0d alias data bit %0d", value[31:24], value[23:16],
                                value[15:8], value[7:0]));
    flip_bit(slot(packet_head[first_id], 8), value[31:24]);
    flip_bit(slot(packet_head[first_id], 8), value[23:16]);
    flip_bit(slot(packet_head[first_id], 8), value[15:8]);
    hold_all(1'b0);
    wait_drained("miscorrected link copy 1");
    expect_register(8'h52, 32'd3, "link votes after the miscorrected copy");
    audit_clean("after error injection");
    no_uncorrected("phase 7b");

    $display("phase 8: spill, refill and every never-used cell");
    start_phase();
    hold_all(1'b1);
    for (int i = 0; i < 150; i++)
      send_packet(600, i % 8, 1'b1, 1'b1);
    hold_all(1'b0);
    wait_drained("spill round");
    check(max_list > 0, $sformatf("free lists spilled to %0d cells", max_list));
    hold_all(1'b1);
    for (int i = 0; i < CELL_COUNT / 10; i++)
      send_packet(600, i % 8, 1'b1, 1'b1);
    repeat (2000) @(posedge core_clk);
    expect_register(8'h30, 32'd0, "free cells with the store full");
    expect_register(8'h34, 32'd0, "never-used cells with the store full");
    check(refilled > 0, $sformatf("free lists refilled %0d times", refilled));
    hold_all(1'b0);
    wait_drained("full store");
    audit_clean("after spill and refill");
    no_uncorrected("phase 8");

    $display("fastest dequeue to link return: %0t ps", fastest_return);
    check(unknown_cycles == 0, $sformatf("control outputs unknown in %0d cycles after reset", unknown_cycles));
    check(power_up_faults == 0, $sformatf("SRAM pins active or unknown in %0d samples before reset ended",
                                          power_up_faults));
    check(chip0.violations + chip1.violations == 0,
          $sformatf("SRAM pin timing: %0d setup or hold violations", chip0.violations + chip1.violations));
    check(chip0.contentions + chip1.contentions == 0,
          $sformatf("SRAM bus: %0d times both ends drove DQ", chip0.contentions + chip1.contentions));
    check(chip0.switches > 0, $sformatf("bus turnarounds exercised: %0d", chip0.switches));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // spill and refill seen
  always @(posedge core_clk) begin
    if (dut.list_count0 + dut.list_count1 > max_list)
      max_list = dut.list_count0 + dut.list_count1;
    if (dut.list_count0 + dut.list_count1 < last_list)
      refilled++;
    last_list = dut.list_count0 + dut.list_count1;
  end

  initial begin
    #200ms;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end
endmodule
