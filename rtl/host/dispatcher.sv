// Enqueue dispatcher and terminal map

module dispatcher (
  input  logic                                     clk,
  input  logic                                     reset,
  input  logic                                     por,

  input  hqos_pkg::host_request_t                  host_request,
  output hqos_pkg::host_response_t                 host_response,
  input  logic                                     scrub_request,

  input  logic                                     lookup_valid,
  input  logic [hqos_pkg::TERMINAL_WIDTH-1:0]      lookup_terminal,
  output logic                                     lookup_done,
  output logic                                     lookup_mapped,
  output logic [hqos_pkg::BEAM_WIDTH-1:0]          lookup_beam,
  output logic [hqos_pkg::SLOT_WIDTH-1:0]          lookup_slot,

  input  logic                                     descriptor_valid,
  input  hqos_pkg::packet_descriptor_t             descriptor,
  output logic                                     descriptor_ready,

  output logic [hqos_pkg::BEAMS-1:0]               enqueue_valid,
  output logic [hqos_pkg::BEAMS*$bits(hqos_pkg::enqueue_t)-1:0] enqueue,
  input  logic [hqos_pkg::BEAMS-1:0]               enqueue_ready,

  output logic                                     free_valid,
  output host_pkg::free_request_t                  free_request,
  input  logic                                     free_ready,

  output logic                                     charge_valid,
  output host_pkg::charge_transfer_t               charge_transfer,
  input  logic                                     charge_ready,

  output logic [host_pkg::DISPATCH_ERRORS-1:0]     error_corrected,
  output logic [host_pkg::DISPATCH_ERRORS-1:0]     error_uncorrected,
  output logic [host_pkg::DISPATCH_ERRORS*host_pkg::ERROR_ADDRESS_WIDTH-1:0] error_address
);
  import hqos_pkg::*;
  import host_pkg::*;

  localparam int P = FIFO_POINTER_WIDTH;

  dispatch_state_t            state_a, state_b, state_c;
  // only the working registers that leave the unit are read here
  /* verilator lint_off UNUSEDSIGNAL */
  dispatch_work_t             work_a, work_b, work_c;
  /* verilator lint_on UNUSEDSIGNAL */
  dispatch_port_t             port_a, port_b, port_c, port;
  logic [MAP_WORD_WIDTH-1:0]  lookup_word;
  logic [MAP_WORD_WIDTH-1:0]  read_word;
  logic [MAP_WORD_WIDTH-1:0]  lookup_raw;
  logic [MAP_WORD_WIDTH-1:0]  read_raw;
  logic [MAP_WORD_WIDTH-1:0]  write_word;
  logic [MAP_WORD_WIDTH-1:0]  bypass_word;
  logic [MAP_CHECK_WIDTH-1:0] write_check;
  map_entry_t                 lookup_entry;
  logic                       lookup_single;
  logic                       lookup_double;
  map_entry_t                 read_entry;
  logic                       read_single;
  logic                       read_double;
  logic [MAP_CHECK_WIDTH-1:0] address_check;
  logic [MAP_CHECK_WIDTH-1:0] lookup_address_check;
  logic                       lookup_collide;
  logic                       lookup_done_voted;
  map_entry_t                 lookup_result;
  logic [BEAMS-1:0]           push;
  logic [BEAMS-1:0]           present;
  logic [BEAMS*ENGINE_FIFO_INDEX-1:0] read_indexes;
  enqueue_t                       push_data;
  logic [ENGINE_FIFO_INDEX-1:0]   push_index;
  logic [ENQUEUE_CHECK_WIDTH-1:0] push_check;
  logic [ENQUEUE_WORD_WIDTH-1:0]  push_word;
  logic [DISPATCH_ERRORS-1:0]     corrected;
  logic [DISPATCH_ERRORS-1:0]     uncorrected;
  logic [TERMINAL_WIDTH-1:0]      lookup_error_address;
  logic [TERMINAL_WIDTH-1:0]      sequencer_error_address;
  logic [BEAM_WIDTH+ENGINE_FIFO_INDEX-1:0] descriptor_error_address;
  (* ram_style = "block", no_rw_check *)
  logic [ENQUEUE_WORD_WIDTH-1:0]  storage [BEAMS*ENGINE_FIFO_DEPTH];
  logic [ENQUEUE_WORD_WIDTH-1:0]  fifo_word;
  logic [ENQUEUE_WORD_WIDTH-1:0]  fifo_raw;
  logic [ENQUEUE_WORD_WIDTH-1:0]  fifo_held;
  logic [BEAM_WIDTH-1:0]          turn;
  logic                           reading;
  logic                           decoding;
  logic [ENGINE_FIFO_INDEX-1:0]   turn_index;
  logic [ENQUEUE_CHECK_WIDTH-1:0] fifo_check;
  logic [ENQUEUE_CHECK_WIDTH-1:0] fifo_syndrome;
  logic [ENQUEUE_WIDTH-1:0]       fifo_data;
  logic [STAGE_WORD_WIDTH-1:0]    stage_input;
`ifdef HQOS_UPSET
  logic [BEAMS-1:0]                    upset_strobes;
  logic [BEAMS*ENGINE_FIFO_INDEX-1:0]  upset_indexes;
  logic [BEAMS*ENQUEUE_WORD_WIDTH-1:0] upset_masks;
`endif

  // triplicated control
  (* keep_hierarchy *)
  dispatch_copy copy_a (
    .clk, .reset, .por, .state_a, .state_b, .state_c, .state(state_a), .work(work_a), .port(port_a),
    .host_request, .scrub_request, .lookup_valid, .lookup_terminal,
    .descriptor_valid, .descriptor_terminal(descriptor.terminal), .descriptor_beam(descriptor.charged_beam),
    .enqueue_ready, .free_ready, .charge_ready,
    .lookup_entry, .lookup_single, .lookup_double, .read_entry, .read_single, .read_double,
    .fifo_syndrome
  );

  (* keep_hierarchy *)
  dispatch_copy copy_b (
    .clk, .reset, .por, .state_a, .state_b, .state_c, .state(state_b), .work(work_b), .port(port_b),
    .host_request, .scrub_request, .lookup_valid, .lookup_terminal,
    .descriptor_valid, .descriptor_terminal(descriptor.terminal), .descriptor_beam(descriptor.charged_beam),
    .enqueue_ready, .free_ready, .charge_ready,
    .lookup_entry, .lookup_single, .lookup_double, .read_entry, .read_single, .read_double,
    .fifo_syndrome
  );

  (* keep_hierarchy *)
  dispatch_copy copy_c (
    .clk, .reset, .por, .state_a, .state_b, .state_c, .state(state_c), .work(work_c), .port(port_c),
    .host_request, .scrub_request, .lookup_valid, .lookup_terminal,
    .descriptor_valid, .descriptor_terminal(descriptor.terminal), .descriptor_beam(descriptor.charged_beam),
    .enqueue_ready, .free_ready, .charge_ready,
    .lookup_entry, .lookup_single, .lookup_double, .read_entry, .read_single, .read_double,
    .fifo_syndrome
  );

  // vote the ports
  tmr_vote #(.WIDTH($bits(dispatch_port_t))) port_vote (
    .a    (port_a),
    .b    (port_b),
    .c    (port_c),
    .voted(port)
  );

  tmr_vote #(.WIDTH(2*MAP_CHECK_WIDTH + 1)) check_vote (
    .a    ({work_a.address_check, work_a.lookup_address_check, work_a.lookup_collide}),
    .b    ({work_b.address_check, work_b.lookup_address_check, work_b.lookup_collide}),
    .c    ({work_c.address_check, work_c.lookup_address_check, work_c.lookup_collide}),
    .voted({address_check, lookup_address_check, lookup_collide})
  );

  // encode the map write
  secded_encode #(.DATA_WIDTH(MAP_ENTRY_WIDTH), .EXTRA_WIDTH(TERMINAL_WIDTH)) map_encoder (
    .message({port.map_address, port.map_data}),
    .check  (write_check)
  );

  assign write_word = {write_check, port.map_data};

  map_ram #(.WIDTH(MAP_WORD_WIDTH), .ADDR_WIDTH(TERMINAL_WIDTH)) map (
    .clk,
    .lookup_address(lookup_terminal),
    .lookup_data   (lookup_word),
    .address       (port.map_address),
    .write         (port.map_write),
    .write_data    (write_word),
    .read_data     (read_word)
  );

  // Register both read words before decoding. A lookup that meets a write to
  // the same entry takes the written word, because the EBR returns undefined
  // data on a read that collides with the other port's write.
  always_ff @(posedge clk) begin
    bypass_word <= write_word;
    lookup_raw  <= lookup_collide ? bypass_word : lookup_word;
    read_raw    <= read_word;
  end

  map_decode lookup_decoder (
    .word         (lookup_raw),
    .address_check(lookup_address_check),
    .entry        (lookup_entry),
    .single_error (lookup_single),
    .double_error (lookup_double)
  );

  map_decode read_decoder (
    .word         (read_raw),
    .address_check(address_check),
    .entry        (read_entry),
    .single_error (read_single),
    .double_error (read_double)
  );

  // engine descriptor FIFOs
  assign push               = port.push;
  assign push_data.slot     = port.push_slot;
  assign push_data.class_id = descriptor.class_id;
  assign push_data.length   = descriptor.length;
  assign push_data.cells    = descriptor.cells;
  assign push_data.head     = descriptor.head;
  assign push_data.tail     = descriptor.tail;

  // Encode the FIFO word a cycle ahead of the push, so the eight FIFOs take a
  // registered word. The word is held in its codeword form.
  assign push_index = port.push_index;

  secded_encode #(.DATA_WIDTH(ENQUEUE_WIDTH), .EXTRA_WIDTH(ENQUEUE_EXTRA)) push_encoder (
    .message({port.push_beam, push_index, push_data}),
    .check  (push_check)
  );

  always_ff @(posedge clk)
    push_word <= {push_check, push_data};

  // The eight FIFOs share one block RAM, the engine number in the upper
  // address bits. Only the engine whose turn it is reads, so the read port is
  // never contended, and a read never meets the push to the same word because
  // a FIFO is read only when it holds a word.

  tmr_vote #(.WIDTH(BEAM_WIDTH + 2)) turn_vote (
    .a    ({state_a.turn, state_a.reading, state_a.decoding}),
    .b    ({state_b.turn, state_b.reading, state_b.decoding}),
    .c    ({state_c.turn, state_c.reading, state_c.decoding}),
    .voted({turn, reading, decoding})
  );

  always_comb begin
    turn_index = '0;
    for (int beam = 0; beam < BEAMS; beam++)
      if (turn == BEAM_WIDTH'(beam))
        turn_index = read_indexes[beam*ENGINE_FIFO_INDEX +: ENGINE_FIFO_INDEX];
  end

  always_ff @(posedge clk) begin
    if (push != '0)
      storage[{port.push_beam, push_index}] <= push_word;
`ifdef HQOS_UPSET
    for (int beam = 0; beam < BEAMS; beam++)
      if (upset_strobes[beam])
        storage[{BEAM_WIDTH'(beam), upset_indexes[beam*ENGINE_FIFO_INDEX +: ENGINE_FIFO_INDEX]}] <=
          storage[{BEAM_WIDTH'(beam), upset_indexes[beam*ENGINE_FIFO_INDEX +: ENGINE_FIFO_INDEX]}]
          ^ upset_masks[beam*ENQUEUE_WORD_WIDTH +: ENQUEUE_WORD_WIDTH];
`endif
    fifo_word <= storage[{turn, turn_index}];
  end

  // Register the word as it left the RAM, still a codeword, and check it
  // against the engine and slot that the copies asked for. The copies
  // register the syndrome, and the word waits a cycle for their vote.
  always_ff @(posedge clk) begin
    if (reading)
      fifo_raw <= fifo_word;
    if (decoding)
      fifo_held <= fifo_raw;
  end

  secded_encode #(.DATA_WIDTH(ENQUEUE_WIDTH), .EXTRA_WIDTH(ENQUEUE_EXTRA)) fifo_encoder (
    .message({BEAM_WIDTH'(0), ENGINE_FIFO_INDEX'(0), fifo_raw[ENQUEUE_WIDTH-1:0]}),
    .check  (fifo_check)
  );

  assign fifo_syndrome = fifo_check ^ port.decode_check ^ fifo_raw[ENQUEUE_WORD_WIDTH-1:ENQUEUE_WIDTH];

  always_comb begin
    fifo_data = fifo_held[ENQUEUE_WIDTH-1:0];
    for (int n = 0; n < ENQUEUE_WIDTH; n++)
      if (port.syndrome == secded_pkg::COLUMNS[n*secded_pkg::MAX_CHECK +: ENQUEUE_CHECK_WIDTH])
        fifo_data[n] = ~fifo_held[n];
  end

  // A stage holds the corrected descriptor twice with one parity bit per
  // group of the first copy. An upset in either copy or in a parity bit
  // leaves the other copy selected for that group.
  always_comb begin
    stage_input = {{STAGE_GROUPS{1'b0}}, fifo_data, fifo_data};
    for (int n = 0; n < ENQUEUE_WIDTH; n++)
      stage_input[2*ENQUEUE_WIDTH + n / STAGE_GROUP_BITS] = stage_input[2*ENQUEUE_WIDTH + n / STAGE_GROUP_BITS] ^ fifo_data[n];
  end

  for (genvar beam = 0; beam < BEAMS; beam++) begin : engine_fifo
    logic [ENGINE_FIFO_INDEX-1:0]   read_index;
    /* verilator lint_off UNUSEDSIGNAL */
    logic                           load;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [STAGE_WORD_WIDTH-1:0]    stage_word;
    logic [STAGE_GROUPS-1:0]        syndrome;
    logic [ENQUEUE_WIDTH-1:0]       head;

    // vote the read pointer where it addresses the RAM
    tmr_vote #(.WIDTH(ENGINE_FIFO_INDEX + 1)) pointer_vote (
      .a    ({state_a.read_pointer[beam*P +: ENGINE_FIFO_INDEX], state_a.present[beam]}),
      .b    ({state_b.read_pointer[beam*P +: ENGINE_FIFO_INDEX], state_b.present[beam]}),
      .c    ({state_c.read_pointer[beam*P +: ENGINE_FIFO_INDEX], state_c.present[beam]}),
      .voted({read_index, present[beam]})
    );

    assign load = port.load[beam];
    assign read_indexes[beam*ENGINE_FIFO_INDEX +: ENGINE_FIFO_INDEX]  = read_index;

`ifdef HQOS_UPSET
    logic                          upset_strobe = 1'b0;
    logic                          upset_stage  = 1'b0;
    logic [ENGINE_FIFO_INDEX-1:0]  upset_index  = '0;
    logic [ENQUEUE_WORD_WIDTH-1:0] upset_mask   = '0;

    assign upset_strobes[beam] = upset_strobe;
    assign upset_indexes[beam*ENGINE_FIFO_INDEX +: ENGINE_FIFO_INDEX] = upset_index;
    assign upset_masks[beam*ENQUEUE_WORD_WIDTH +: ENQUEUE_WORD_WIDTH] = upset_mask;
`endif

    // output stage
    always_ff @(posedge clk)
      if (port.stage_load[beam])
        stage_word <= stage_input;
`ifdef HQOS_UPSET
      else if (upset_stage)
        stage_word <= stage_word ^ STAGE_WORD_WIDTH'(upset_mask);
`endif

    // offer the copy whose group parity holds
    always_comb begin
      syndrome = stage_word[2*ENQUEUE_WIDTH +: STAGE_GROUPS];
      for (int n = 0; n < ENQUEUE_WIDTH; n++)
        syndrome[n / STAGE_GROUP_BITS] = syndrome[n / STAGE_GROUP_BITS] ^ stage_word[n];
      for (int n = 0; n < ENQUEUE_WIDTH; n++)
        head[n] = syndrome[n / STAGE_GROUP_BITS] ? stage_word[ENQUEUE_WIDTH + n] : stage_word[n];
    end

    assign enqueue[beam*ENQUEUE_WIDTH +: ENQUEUE_WIDTH] = head;
    assign enqueue_valid[beam] = present[beam];
  end

  // vote the outputs
  tmr_vote #(.WIDTH(1 + MAP_ENTRY_WIDTH)) lookup_vote (
    .a    ({work_a.lookup_done, work_a.lookup_result}),
    .b    ({work_b.lookup_done, work_b.lookup_result}),
    .c    ({work_c.lookup_done, work_c.lookup_result}),
    .voted({lookup_done_voted, lookup_result})
  );

  tmr_vote #(.WIDTH($bits(host_response_t))) response_vote (
    .a    ({work_a.response_valid, work_a.response_data}),
    .b    ({work_b.response_valid, work_b.response_data}),
    .c    ({work_c.response_valid, work_c.response_data}),
    .voted(host_response)
  );

  tmr_vote #(.WIDTH(2*DISPATCH_ERRORS + 2*TERMINAL_WIDTH + BEAM_WIDTH + ENGINE_FIFO_INDEX)) error_vote (
    .a    ({work_a.corrected, work_a.uncorrected, work_a.lookup_error_address,
            work_a.sequencer_error_address, work_a.descriptor_error_address}),
    .b    ({work_b.corrected, work_b.uncorrected, work_b.lookup_error_address,
            work_b.sequencer_error_address, work_b.descriptor_error_address}),
    .c    ({work_c.corrected, work_c.uncorrected, work_c.lookup_error_address,
            work_c.sequencer_error_address, work_c.descriptor_error_address}),
    .voted({corrected, uncorrected, lookup_error_address, sequencer_error_address, descriptor_error_address})
  );

  // outputs
  // Take no descriptor in the first cycle of a core reset, before the copies have cleared.
  assign descriptor_ready = port.descriptor_ready && !reset;

  assign lookup_done   = lookup_done_voted;
  assign lookup_mapped = lookup_result.mapped;
  assign lookup_beam   = lookup_result.beam;
  assign lookup_slot   = lookup_result.slot;

  assign free_valid                = port.free_valid;
  assign free_request.charged_beam = descriptor.charged_beam;
  assign free_request.cells        = descriptor.cells;
  assign free_request.head         = descriptor.head;
  assign free_request.tail         = descriptor.tail;

  assign charge_valid                = port.charge_valid;
  assign charge_transfer.source_beam = descriptor.charged_beam;
  assign charge_transfer.target_beam = port.push_beam;
  assign charge_transfer.cells       = descriptor.cells;

  assign error_corrected   = corrected;
  assign error_uncorrected = uncorrected;
  always_comb begin
    error_address = '0;
    error_address[ERROR_LOOKUP*ERROR_ADDRESS_WIDTH +: TERMINAL_WIDTH]    = lookup_error_address;
    error_address[ERROR_SEQUENCER*ERROR_ADDRESS_WIDTH +: TERMINAL_WIDTH] = sequencer_error_address;
    error_address[ERROR_DESCRIPTOR*ERROR_ADDRESS_WIDTH +: BEAM_WIDTH + ENGINE_FIFO_INDEX] = descriptor_error_address;
  end
endmodule
