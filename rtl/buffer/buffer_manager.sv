// Buffer manager and SRAM controller

module buffer_manager
  import hqos_pkg::*;
  import buffer_pkg::*;
#(
  parameter int CELL_COUNT = CELLS
) (
  input  logic                       core_clk,
  input  logic                       core_reset,
  input  logic                       core_reset_por,
  input  logic                       sram_clk,
  input  logic                       sram_reset,

  // ingress and admission
  input  logic                       ingress_valid,
  input  ingress_beat_t              ingress_beat,
  output logic                       lookup_valid,
  output logic [TERMINAL_WIDTH-1:0]  lookup_terminal,
  input  logic                       lookup_done,
  input  logic                       lookup_mapped,
  input  logic [BEAM_WIDTH-1:0]      lookup_beam,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SLOT_WIDTH-1:0]      lookup_slot,
  /* verilator lint_on UNUSEDSIGNAL */

  // dispatcher
  output logic                       descriptor_valid,
  output packet_descriptor_t         descriptor,
  input  logic                       descriptor_ready,
  input  logic                       charge_move_valid,
  input  charge_move_t               charge_move,
  output logic                       charge_move_ready,
  input  logic                       packet_free_valid,
  input  packet_free_t               packet_free,
  output logic                       packet_free_ready,

  // engines
  input  logic [BEAMS-1:0]           dequeue_valid,
  input  dequeue_t [BEAMS-1:0]       dequeue,
  output logic [BEAMS-1:0]           dequeue_ready,
  output logic [BEAMS-1:0]           link_return_valid,
  output link_return_t [BEAMS-1:0]   link_return,
  input  logic [BEAMS-1:0]           link_write_valid,
  input  link_write_t [BEAMS-1:0]    link_write,
  output logic [BEAMS-1:0]           link_write_ready,
  output logic [BEAMS-1:0]           link_write_ack,

  // framers
  output logic [BEAMS-1:0]           beam_word_valid,
  output beam_word_t [BEAMS-1:0]     beam_word,

  // host, scrubber and error log
  input  host_request_t              host_request,
  output host_response_t             host_response,
  input  logic                       scrub_request,
  output logic                       corrected_pulse,
  output logic                       uncorrected_pulse,
  output logic [19:0]                error_address,

  // SRAM pins
  output logic [SRAM_ADDR_WIDTH-1:0] sram0_address,
  inout  wire  [35:0]                sram0_dq,
  output logic                       sram0_ce_n,
  output logic                       sram0_we_n,
  output logic                       sram0_adv_n,
  output logic                       sram0_oe_n,
  output logic [SRAM_ADDR_WIDTH-1:0] sram1_address,
  inout  wire  [35:0]                sram1_dq,
  output logic                       sram1_ce_n,
  output logic                       sram1_we_n,
  output logic                       sram1_adv_n,
  output logic                       sram1_oe_n
);
  localparam int COMMAND_ADDR_WIDTH = 5;

  // write side
  logic                        admit_valid, admit_ready, result_valid, result_admitted;
  logic [BEAM_WIDTH-1:0]       admit_beam, release_beam;
  logic [CELL_COUNT_WIDTH-1:0] admit_cells, release_cells;
  logic                        release_valid, release_ready;
  logic                        spare_valid, spare_take;
  cell_pointer_t               spare_pointer;
  logic                        write_request, write_more, write_grant;
  cell_command_t               write_command;
  logic                        count_admitted, count_stored, count_unmapped, count_refused, count_error;
  logic                        write_corrected, write_uncorrected;

  buffer_write write_side (
    .clk(core_clk), .reset(core_reset),
    .ingress_valid, .ingress_beat,
    .lookup_valid, .lookup_terminal, .lookup_done, .lookup_mapped, .lookup_beam,
    .admit_valid, .admit_beam, .admit_cells, .admit_ready, .result_valid, .result_admitted,
    .release_valid, .release_beam, .release_cells, .release_ready,
    .spare_valid, .spare_pointer, .spare_take,
    .request_valid(write_request), .request_more(write_more), .request_command(write_command),
    .request_grant(write_grant),
    .descriptor_valid, .descriptor, .descriptor_ready,
    .count_admitted, .count_stored, .count_unmapped, .count_refused, .count_error,
    .corrected_pulse(write_corrected), .uncorrected_pulse(write_uncorrected)
  );

  // charges
  logic                        free_packet_valid, free_packet_ready;
  logic [BEAM_WIDTH-1:0]       free_packet_beam;
  logic [CELL_COUNT_WIDTH-1:0] free_packet_cells, free_packet_freed;
  logic                        free_valid, free_ready;
  cell_pointer_t               free_pointer;
  logic [15:0]                 charge_value, total_charge, free_cells, pending_cells, freeing_cells;
  logic                        charge_corrected, charge_uncorrected;
  logic [BEAM_WIDTH-1:0]       charge_error_beam;

  buffer_charge #(.CELL_COUNT(CELL_COUNT)) charges (
    .clk(core_clk), .reset(core_reset), .power_on_reset(core_reset_por),
    .admit_valid, .admit_beam, .admit_cells, .admit_ready, .result_valid, .result_admitted,
    .release_valid, .release_beam, .release_cells, .release_ready,
    .free_packet_valid, .free_packet_beam, .free_packet_cells, .free_packet_freed, .free_packet_ready,
    .move_valid(charge_move_valid), .move(charge_move), .move_ready(charge_move_ready),
    .host_request, .allocate_strobe(spare_take), .free_strobe(free_valid && free_ready), .scrub_request,
    .read_value(charge_value), .total_charge, .free_cells, .pending_cells, .freeing_cells,
    .corrected_pulse(charge_corrected), .uncorrected_pulse(charge_uncorrected), .error_beam(charge_error_beam)
  );

  // free cells
  logic                        cells_request, cells_read, cells_urgent, cells_grant;
  cell_command_t               cells_command;
  read_track_t                 cells_track;
  logic                        link_valid;
  logic [REQUESTERS-1:0]       link_owner;
  link_result_t                link_result;
  logic [CACHE_ADDR_WIDTH:0]   cache_level;
  logic [15:0]                 list_count0, list_count1, never_used_left, audit_passes, audit_failures;
  logic [17:0]                 audit_difference;
  logic                        cache_corrected, cache_uncorrected, list_broken;
  logic [CACHE_ADDR_WIDTH-1:0] cache_error_address;
  logic [SRAM_ADDR_WIDTH-1:0]  list_broken_address;

  buffer_cells #(.CELL_COUNT(CELL_COUNT)) cells (
    .clk(core_clk), .reset(core_reset),
    .spare_take, .spare_valid, .spare_pointer,
    .free_valid, .free_pointer, .free_ready,
    .request_valid(cells_request), .request_command(cells_command), .request_track(cells_track),
    .request_read(cells_read), .request_urgent(cells_urgent), .request_grant(cells_grant),
    .link_owner(link_owner[REQUESTER_LIST0 +: FREE_LISTS]), .link_result, .scrub_request,
    .total_charge, .pending_cells, .freeing_cells,
    .cache_level, .list_count0, .list_count1, .never_used_left,
    .audit_difference, .audit_passes, .audit_failures,
    .cache_corrected, .cache_uncorrected, .cache_error_address,
    .list_broken, .list_broken_address
  );

  // read side
  logic                        read_request, read_abort, read_grant;
  cell_command_t               read_command;
  read_track_t                 read_track;
  logic                        link_failure, context_corrected, context_uncorrected;
  logic [SRAM_ADDR_WIDTH-1:0]  link_failure_address;

  buffer_read read_side (
    .clk(core_clk), .reset(core_reset),
    .dequeue_valid, .dequeue, .dequeue_ready, .link_write_valid,
    .link_return_valid, .link_return,
    .discard_valid(packet_free_valid), .discard(packet_free), .discard_ready(packet_free_ready),
    .request_valid(read_request), .request_command(read_command), .request_track(read_track),
    .request_abort(read_abort), .request_grant(read_grant),
    .link_owner(link_owner[CONTEXTS-1:0]), .link_result,
    .free_valid, .free_pointer, .free_ready,
    .free_packet_valid, .free_packet_beam, .free_packet_cells, .free_packet_freed, .free_packet_ready,
    .link_failure, .link_failure_address,
    .context_corrected, .context_uncorrected
  );

  // ordered command stream
  logic                        command_valid, track_push, command_space, track_space, return_take;
  cell_command_t               command;
  read_track_t                 track;

  buffer_arbiter arbiter (
    .clk(core_clk), .reset(core_reset),
    .write_valid(write_request), .write_more, .write_command, .write_grant,
    .link_write_valid, .link_write, .link_write_ready, .link_write_ack,
    .cells_valid(cells_request), .cells_command, .cells_track, .cells_read, .cells_urgent, .cells_grant,
    .read_valid(read_request), .read_command, .read_track, .read_abort, .read_grant,
    .command_space, .track_space, .word_taken(return_take),
    .command_valid, .command, .track_push, .track
  );

  // encode the granted command, two cycles after its grant
  logic                       push_valid;
  logic [SRAM_CHECK_WIDTH-1:0] word_check [0:2];
  /* verilator lint_off UNUSEDSIGNAL */
  cell_command_t              push_command;
  /* verilator lint_on UNUSEDSIGNAL */
  sram_command_t              element;
  logic [SRAM_ADDR_WIDTH-1:0] push_address;
  logic [COMMAND_ADDR_WIDTH:0] command_level;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [RETURN_ADDR_WIDTH:0] return_level_sram;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [TRACK_ADDR_WIDTH-1:0] track_error_address;

  // the word address is computed a stage ahead of the encoders
  always_ff @(posedge core_clk) begin
    push_valid   <= command_valid && !core_reset;
    push_command <= command;
    push_address <= slot_address(command.pointer.index, command.offset);
  end

  assign element.control.write         = push_command.write;
  assign element.control.count         = push_command.count;
  assign element.control.address       = push_address;
  assign element.data                  = push_command.data;

  logic [CONTROL_CHECK_WIDTH-1:0] control_check;

  secded_encode #(.DATA_WIDTH(CONTROL_WIDTH), .EXTRA_WIDTH(0)) control_encoder (
    .message(element.control),
    .check  (control_check)
  );

  assign element.control_check = control_check;

  secded_encode #(.DATA_WIDTH(64), .EXTRA_WIDTH(TAG_WIDTH + SRAM_ADDR_WIDTH)) word_encoder (
    .message({push_command.pointer.tag, push_address, push_command.data}),
    .check  (word_check[0])
  );

  // the link copies differ from the first word only in their address
  logic [SRAM_CHECK_WIDTH-1:0] copy_adjust [1:2];

  for (genvar k = 1; k <= 2; k++) begin : copy_checks
    secded_encode #(.DATA_WIDTH(64), .EXTRA_WIDTH(TAG_WIDTH + SRAM_ADDR_WIDTH)) adjust_encoder (
      .message({4'b0000, push_address ^ (push_address + SRAM_ADDR_WIDTH'(k)), 64'd0}),
      .check  (copy_adjust[k])
    );
    assign word_check[k] = word_check[0] ^ copy_adjust[k];
  end

  assign element.check = {word_check[2], word_check[1], word_check[0]};

  logic                command_valid_sram, command_take;
  sram_command_t       command_sram;

  buffer_async_fifo #(.WIDTH($bits(sram_command_t)), .ADDR_WIDTH(COMMAND_ADDR_WIDTH), .OUTPUT_PARTS(4)) command_fifo (
    .write_clk(core_clk), .write_reset(core_reset),
    .write_valid(push_valid), .write_data(element), .write_level(command_level),
    .read_clk(sram_clk), .read_reset(sram_reset),
    .read_ready(command_take), .read_valid(command_valid_sram), .read_data(command_sram)
  );

  // the level is two cycles old and up to five granted commands may be on their way
  always_ff @(posedge core_clk)
    command_space <= command_level <= (COMMAND_ADDR_WIDTH+1)'((1 << COMMAND_ADDR_WIDTH) - 10) && !core_reset;

  // read bookkeeping
  logic        track_valid, track_take;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        track_ready;
  /* verilator lint_on UNUSEDSIGNAL */
  read_track_t track_head;
  logic        track_corrected, track_uncorrected;

  // three granted entries may be on their way when the room is seen
  buffer_ecc_fifo #(.WIDTH($bits(read_track_t)), .ADDR_WIDTH(TRACK_ADDR_WIDTH), .ROOM(4)) track_fifo (
    .clk(core_clk), .reset(core_reset),
    .write_valid(track_push), .write_data(track), .write_ready(track_ready), .write_room(track_space),
    .read_valid(track_valid), .read_data(track_head), .read_ready(track_take),
    .corrected_pulse(track_corrected), .uncorrected_pulse(track_uncorrected),
    .error_address(track_error_address)
  );

  // SRAM clock domain
  logic                       return_valid_sram;
  logic [SRAM_WORD_WIDTH-1:0] return_word_sram;
  logic                       command_corrected, command_uncorrected;

  sram_controller controller (
    .sram_clk, .sram_reset,
    .command_valid(command_valid_sram), .command(command_sram), .command_take,
    .return_valid(return_valid_sram), .return_word(return_word_sram),
    .command_corrected, .command_uncorrected,
    .sram0_address, .sram0_dq, .sram0_ce_n, .sram0_we_n, .sram0_adv_n, .sram0_oe_n,
    .sram1_address, .sram1_dq, .sram1_ce_n, .sram1_we_n, .sram1_adv_n, .sram1_oe_n
  );

  // read words back to the core, room reserved by the read credit
  logic                       return_valid;
  logic [SRAM_WORD_WIDTH-1:0] return_word;

  buffer_async_fifo #(.WIDTH(SRAM_WORD_WIDTH), .ADDR_WIDTH(RETURN_ADDR_WIDTH)) return_fifo (
    .write_clk(sram_clk), .write_reset(sram_reset),
    .write_valid(return_valid_sram), .write_data(return_word_sram), .write_level(return_level_sram),
    .read_clk(core_clk), .read_reset(core_reset),
    .read_ready(return_take), .read_valid(return_valid), .read_data(return_word)
  );

  logic                       sram_corrected, sram_uncorrected;
  logic [SRAM_ADDR_WIDTH-1:0] sram_error_address;

  buffer_return return_path (
    .clk(core_clk), .reset(core_reset),
    .track_valid, .track(track_head), .track_take,
    .return_valid, .return_word, .return_take,
    .beam_word_valid, .beam_word, .link_valid, .link_owner, .link_result,
    .sram_corrected, .sram_uncorrected, .sram_error_address
  );

  // command check results cross as toggles
  logic [1:0] command_toggle, command_toggle_core, command_toggle_seen;
  logic       command_corrected_core, command_uncorrected_core;

  always_ff @(posedge sram_clk)
    if (sram_reset)
      command_toggle <= '0;
    else
      command_toggle <= command_toggle ^ {command_uncorrected, command_corrected};

  sync_bits #(.WIDTH(2)) command_toggle_sync (
    .clk(core_clk), .async_in(command_toggle), .sync_out(command_toggle_core)
  );

  always_ff @(posedge core_clk)
    command_toggle_seen <= command_toggle_core;

  assign command_corrected_core   = command_toggle_core[0] != command_toggle_seen[0];
  assign command_uncorrected_core = command_toggle_core[1] != command_toggle_seen[1];

  // host registers and error reports
  logic [COUNTERS-1:0]        events;
  logic                       chip_corrected, chip_uncorrected, address_update;
  logic [SRAM_ADDR_WIDTH-1:0] address_value;

  assign chip_corrected   = cache_corrected || write_corrected || track_corrected || command_corrected_core
                            || charge_corrected || context_corrected;
  assign chip_uncorrected = cache_uncorrected || write_uncorrected || track_uncorrected
                            || command_uncorrected_core || charge_uncorrected || context_uncorrected;
  assign events = {chip_uncorrected, chip_corrected, list_broken, link_failure,
                   link_valid && link_result.status == LINK_OK && link_result.voted,
                   sram_uncorrected, sram_corrected,
                   count_error, count_refused, count_unmapped, count_stored, count_admitted};
  assign address_update = sram_uncorrected || link_failure || list_broken;
  assign address_value  = sram_uncorrected ? sram_error_address
                        : link_failure ? link_failure_address : list_broken_address;

  buffer_registers #(.CELL_COUNT(CELL_COUNT)) registers (
    .clk(core_clk), .reset(core_reset),
    .host_request, .host_response, .charge_value,
    .events, .error_update(address_update), .error_value(address_value),
    .free_cells, .cache_level, .list_count0, .list_count1, .never_used_left,
    .audit_difference, .audit_passes, .audit_failures
  );

  // An on-chip report has bit 19 set, the RAM in bits 18:16 and the entry
  // below, where the RAM's owner gives one.
  function automatic logic [19:0] chip_address(input logic from_cache, input logic from_charge,
                                                input logic from_track, input logic from_context,
                                                input logic from_write,
                                                input logic [CACHE_ADDR_WIDTH-1:0] cache_entry,
                                                input logic [BEAM_WIDTH-1:0] charge_entry,
                                                input logic [TRACK_ADDR_WIDTH-1:0] track_entry);
    if (from_cache)
      return {1'b1, 3'd0, 16'(cache_entry)};
    if (from_charge)
      return {1'b1, 3'd1, 16'(charge_entry)};
    if (from_track)
      return {1'b1, 3'd2, 16'(track_entry)};
    if (from_context)
      return {1'b1, 3'd3, 16'd0};
    if (from_write)
      return {1'b1, 3'd4, 16'd0};
    return {1'b1, 3'd5, 16'd0};
  endfunction

  // keep the address of the report that the error log takes, uncorrectable first
  always_ff @(posedge core_clk) begin
    corrected_pulse   <= sram_corrected || chip_corrected;
    uncorrected_pulse <= address_update || chip_uncorrected;
    if (address_update)
      error_address <= {1'b0, address_value};
    else if (chip_uncorrected)
      error_address <= chip_address(cache_uncorrected, charge_uncorrected, track_uncorrected,
                                    context_uncorrected, write_uncorrected,
                                    cache_error_address, charge_error_beam, track_error_address);
    else if (sram_corrected)
      error_address <= {1'b0, sram_error_address};
    else if (chip_corrected)
      error_address <= chip_address(cache_corrected, charge_corrected, track_corrected,
                                    context_corrected, write_corrected,
                                    cache_error_address, charge_error_beam, track_error_address);
    if (core_reset) begin
      corrected_pulse   <= 1'b0;
      uncorrected_pulse <= 1'b0;
    end
  end
endmodule
