// SRAM controller

// The controller keeps its own hierarchy, so synthesis maps its sram_clk
// logic by its own depth and not stretched to the deepest core_clk logic of
// the unit around it.
(* keep_hierarchy *)
module sram_controller
  import hqos_pkg::*;
  import buffer_pkg::*;
(
  input  logic                       sram_clk,
  input  logic                       sram_reset,

  // ordered command stream
  input  logic                       command_valid,
  input  sram_command_t              command,
  output logic                       command_take,
  output logic                       return_valid,
  output logic [SRAM_WORD_WIDTH-1:0] return_word,
  output logic                       command_corrected,
  output logic                       command_uncorrected,

  // SRAM 0, word bits 35:0
  output logic [SRAM_ADDR_WIDTH-1:0] sram0_address,
  inout  wire  [35:0]                sram0_dq,
  output logic                       sram0_ce_n,
  output logic                       sram0_we_n,
  output logic                       sram0_adv_n,
  output logic                       sram0_oe_n,

  // SRAM 1, word bits 71:36
  output logic [SRAM_ADDR_WIDTH-1:0] sram1_address,
  inout  wire  [35:0]                sram1_dq,
  output logic                       sram1_ce_n,
  output logic                       sram1_we_n,
  output logic                       sram1_adv_n,
  output logic                       sram1_oe_n
);
  localparam int W = $bits(sram_state_t);

  typedef struct packed {
    logic                       command_ready;
    logic                       slot_write;
    logic                       slot_store;
    logic [1:0]                 slot_store_index;
    logic [1:0]                 slot_read_index;
    logic                       access_valid;
    logic                       access_write;
    logic [SRAM_ADDR_WIDTH-1:0] access_address;
    logic [3:0]                 access_word;
    logic                       drive;
    logic                       capture;
    logic                       enabled;
  } outputs_t;

  logic [W-1:0]   state_a, state_b, state_c;
  logic [3*W-1:0] peers;
  outputs_t       out_a, out_b, out_c;
  outputs_t       out_voted;
  sram_control_t  control;
  logic           control_single, control_double;

  assign peers = {state_c, state_b, state_a};

  // take the FIFO head and its syndrome, then correct it a cycle later
  // the arriving check field is only needed through the syndrome
  /* verilator lint_off UNUSEDSIGNAL */
  sram_command_t                  arriving;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [CONTROL_CHECK_WIDTH-1:0] expected_check, syndrome;
  logic [CONTROL_WIDTH-1:0]       control_mask;

  secded_encode #(.DATA_WIDTH(CONTROL_WIDTH), .EXTRA_WIDTH(0)) control_encoder (
    .message(command.control),
    .check  (expected_check)
  );

  always_ff @(posedge sram_clk) begin
    arriving <= command;
    syndrome <= expected_check ^ command.control_check;
  end

  // The error flags take a second decoder a cycle later, because their
  // column search is deeper than the correction mask.
  logic [CONTROL_CHECK_WIDTH-1:0] syndrome_late;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [CONTROL_WIDTH-1:0]       mask_unused;
  logic                           single_unused, double_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  secded_decode #(.DATA_WIDTH(CONTROL_WIDTH), .EXTRA_WIDTH(0)) control_decoder (
    .message     ('0),
    .check       (syndrome),
    .corrected   (control_mask),
    .single_error(single_unused),
    .double_error(double_unused)
  );

  always_ff @(posedge sram_clk)
    syndrome_late <= syndrome;

  secded_decode #(.DATA_WIDTH(CONTROL_WIDTH), .EXTRA_WIDTH(0)) flag_decoder (
    .message     ('0),
    .check       (syndrome_late),
    .corrected   (mask_unused),
    .single_error(control_single),
    .double_error(control_double)
  );

  // the corrected command waits a register in each copy before it steers the sequencer
  logic [63:0]                      decoded_data;
  logic [2:0][SRAM_CHECK_WIDTH-1:0] decoded_check;
  logic                             decoded_single, decoded_double, decoded_write;

  always_ff @(posedge sram_clk) begin
    decoded_data   <= arriving.data;
    decoded_check  <= arriving.check;
    decoded_single <= control_single;
    decoded_double <= control_double;
    decoded_write  <= out_voted.slot_write;
  end

  assign control = sram_control_t'(arriving.control ^ control_mask);

  (* keep_hierarchy *) sram_controller_copy copy_a (
    .clk(sram_clk), .reset(sram_reset), .peers, .state(state_a), .command_valid, .corrected(control),
    .command_ready(out_a.command_ready), .slot_write(out_a.slot_write),
    .slot_store(out_a.slot_store), .slot_store_index(out_a.slot_store_index), .slot_read_index(out_a.slot_read_index),
    .access_valid(out_a.access_valid), .access_write(out_a.access_write), .access_address(out_a.access_address),
    .access_word(out_a.access_word), .drive(out_a.drive), .capture(out_a.capture), .enabled(out_a.enabled)
  );
  (* keep_hierarchy *) sram_controller_copy copy_b (
    .clk(sram_clk), .reset(sram_reset), .peers, .state(state_b), .command_valid, .corrected(control),
    .command_ready(out_b.command_ready), .slot_write(out_b.slot_write),
    .slot_store(out_b.slot_store), .slot_store_index(out_b.slot_store_index), .slot_read_index(out_b.slot_read_index),
    .access_valid(out_b.access_valid), .access_write(out_b.access_write), .access_address(out_b.access_address),
    .access_word(out_b.access_word), .drive(out_b.drive), .capture(out_b.capture), .enabled(out_b.enabled)
  );
  (* keep_hierarchy *) sram_controller_copy copy_c (
    .clk(sram_clk), .reset(sram_reset), .peers, .state(state_c), .command_valid, .corrected(control),
    .command_ready(out_c.command_ready), .slot_write(out_c.slot_write),
    .slot_store(out_c.slot_store), .slot_store_index(out_c.slot_store_index), .slot_read_index(out_c.slot_read_index),
    .access_valid(out_c.access_valid), .access_write(out_c.access_write), .access_address(out_c.access_address),
    .access_word(out_c.access_word), .drive(out_c.drive), .capture(out_c.capture), .enabled(out_c.enabled)
  );

  tmr_vote #(.WIDTH($bits(outputs_t))) output_voter (.a(out_a), .b(out_b), .c(out_c), .voted(out_voted));

  assign command_take = out_voted.command_ready;

  always_ff @(posedge sram_clk) begin
    command_corrected   <= decoded_write && decoded_single;
    command_uncorrected <= decoded_write && decoded_double;
    if (sram_reset) begin
      command_corrected   <= 1'b0;
      command_uncorrected <= 1'b0;
    end
  end

  // word data of the four slots in LUT RAM, then the write delay
  localparam int SLOT_BITS = 64 + 3 * SRAM_CHECK_WIDTH;

  logic [SLOT_BITS-1:0]       slot_ram [4];
  logic [SLOT_BITS-1:0]       head_word;
  logic [SRAM_WORD_WIDTH-1:0] access_word_value, drive_word;
  logic [1:0]                 data_slot, data_copy;

  always_ff @(posedge sram_clk)
    if (out_voted.slot_store)
      slot_ram[out_voted.slot_store_index] <= {decoded_check, decoded_data};

  assign head_word = slot_ram[data_slot];

  // The slot and word of an access are registered before they select its
  // data. A slot is refilled two cycles after its last word at the earliest,
  // so the data is still there.
  always_ff @(posedge sram_clk) begin
    data_slot <= out_voted.slot_read_index;
    data_copy <= out_voted.access_word[1:0];
    case (data_copy)
      2'd0:    access_word_value <= {head_word[64 +: SRAM_CHECK_WIDTH], head_word[63:0]};
      2'd1:    access_word_value <= {head_word[64 + SRAM_CHECK_WIDTH +: SRAM_CHECK_WIDTH], head_word[63:0]};
      default: access_word_value <= {head_word[64 + 2*SRAM_CHECK_WIDTH +: SRAM_CHECK_WIDTH], head_word[63:0]};
    endcase
    drive_word <= access_word_value;
  end

  // pins, every one registered in its I/O cell
  logic [SRAM_ADDR_WIDTH-1:0] address_value;
  logic                       select_n, write_n, output_enable_n;
  logic [SRAM_WORD_WIDTH-1:0] read_word;

  assign address_value   = out_voted.access_address;
  assign select_n        = !(out_voted.access_valid && out_voted.enabled);
  assign write_n         = !(out_voted.access_valid && out_voted.access_write && out_voted.enabled);
  assign output_enable_n = !out_voted.enabled;

  for (genvar i = 0; i < SRAM_ADDR_WIDTH; i++) begin : address_pins
    sram_output_pad address0_pad (.clk(sram_clk), .value(address_value[i]), .pad(sram0_address[i]));
    sram_output_pad address1_pad (.clk(sram_clk), .value(address_value[i]), .pad(sram1_address[i]));
  end

  sram_output_pad #(.INITIAL(1'b1)) ce0_pad (.clk(sram_clk), .value(select_n), .pad(sram0_ce_n));
  sram_output_pad #(.INITIAL(1'b1)) we0_pad (.clk(sram_clk), .value(write_n), .pad(sram0_we_n));
  sram_output_pad adv0_pad (.clk(sram_clk), .value(1'b0), .pad(sram0_adv_n));
  sram_output_pad #(.INITIAL(1'b1)) oe0_pad (.clk(sram_clk), .value(output_enable_n), .pad(sram0_oe_n));
  sram_output_pad #(.INITIAL(1'b1)) ce1_pad (.clk(sram_clk), .value(select_n), .pad(sram1_ce_n));
  sram_output_pad #(.INITIAL(1'b1)) we1_pad (.clk(sram_clk), .value(write_n), .pad(sram1_we_n));
  sram_output_pad adv1_pad (.clk(sram_clk), .value(1'b0), .pad(sram1_adv_n));
  sram_output_pad #(.INITIAL(1'b1)) oe1_pad (.clk(sram_clk), .value(output_enable_n), .pad(sram1_oe_n));

  // The data enable reaches 72 pins, so it leaves the voter a cycle early
  // into one register per group of nine pins. Each register has a module of
  // its own, because synthesis merges equal registers of one module, and
  // holds the tristate level itself, so no inverter stands before the pins.
  logic [7:0] tristate_group;

  for (genvar g = 0; g < 8; g++) begin : tristate_groups
    sram_tristate_group group (.clk(sram_clk), .value(!out_voted.drive), .tristate(tristate_group[g]));
  end

  for (genvar i = 0; i < 36; i++) begin : data_pins
    sram_data_pad data0_pad (.clk(sram_clk), .out_value(drive_word[i]), .tristate(tristate_group[i / 9]),
                             .in_value(read_word[i]), .pad(sram0_dq[i]));
    sram_data_pad data1_pad (.clk(sram_clk), .out_value(drive_word[36+i]), .tristate(tristate_group[4 + i / 9]),
                             .in_value(read_word[36+i]), .pad(sram1_dq[i]));
  end

  // captured words back to the core
  assign return_valid = out_voted.capture;
  assign return_word  = read_word;
endmodule

// Tristate register of one group of data pins
/* verilator lint_off DECLFILENAME */
(* keep_hierarchy *)
module sram_tristate_group (
  input  logic clk,
  input  logic value,
  output logic tristate
);
  // start high, so the pins stay undriven until sram_clk runs
  /* verilator lint_off PROCASSINIT */
  logic level = 1'b1;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk)
    level <= value;

  assign tristate = level;
endmodule
/* verilator lint_on DECLFILENAME */
