// SRAM sequencer, one copy

(* keep_hierarchy *)
module sram_controller_copy
  import hqos_pkg::*;
  import buffer_pkg::*;
#(
  parameter int W = $bits(sram_state_t)
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic [3*W-1:0]             peers,
  output logic [W-1:0]               state,

  // FIFO head, and the command corrected one cycle after it was taken
  input  logic                       command_valid,
  output logic                       command_ready,
  input  sram_control_t              corrected,

  output logic                       slot_write,
  output logic                       slot_store,
  output logic [1:0]                 slot_store_index,
  output logic [1:0]                 slot_read_index,
  output logic                       access_valid,
  output logic                       access_write,
  output logic [SRAM_ADDR_WIDTH-1:0] access_address,
  output logic [3:0]                 access_word,
  output logic                       drive,
  output logic                       capture,
  output logic                       enabled
);
  sram_state_t voted, next;
  logic [W-1:0] voted_bits;

  tmr_vote #(.WIDTH(W)) voter (
    .a(peers[0 +: W]), .b(peers[W +: W]), .c(peers[2*W +: W]), .voted(voted_bits)
  );
  assign voted = sram_state_t'(voted_bits);

  logic          take, pop, head_valid, turnaround, issue;
  sram_control_t head;

  // The corrected command waits a register before it steers the sequencer.
  // Each copy keeps that register beside its own logic, with the one-word
  // flag decoded ahead.
  sram_control_t control;
  logic          control_one_word;

  always_ff @(posedge clk) begin
    control          <= corrected;
    control_one_word <= corrected.count <= 4'd1;
  end

  logic          following_single;
  // Slot contents and the word address are loaded from the decoded command
  // and only driven out, so they are held per copy and outvoted at the pins.
  sram_control_t [3:0]        slots;
  logic [SRAM_ADDR_WIDTH-1:0] address;

  // The head command is kept in its own register, loaded from the next slot
  // or from the command in decode, so that no slot multiplexer stands in
  // front of the issue decision.
  logic following_written;

  assign following_written = voted.available > 3'd1;

  // The slot enables are decoded from the next state, so each slot
  // register takes its enable straight from a flip-flop. Like the state,
  // they start clear before the first reset.
  /* verilator lint_off PROCASSINIT */
  logic [3:0] slot_load = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk)
    for (int k = 0; k < 4; k++)
      slot_load[k] <= next.decoded && next.write_slot == 2'(k);

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++)
      if (slot_load[k])
        slots[k] <= control;
    if (reset)
      head <= '0;
    else if (take)
      head <= following_written ? slots[voted.read_slot + 1'b1] : control;
    else if (!head_valid && voted.decoded)
      head <= control;
  end

  // The word address adder has a module of its own, so that synthesis maps
  // the sequencer's decisions for their own depth and not stretched to the
  // adder's carry chain.
  sram_word_address word_address (.clk, .base(head.address), .word(voted.word), .address);

  // four slots counted with the command in decode, each with a one-word flag
  logic [3:0] single_word;

  always_ff @(posedge clk)
    for (int k = 0; k < 4; k++)
      if (slot_load[k])
        single_word[k] <= control_one_word;

  assign following_single = single_word[voted.read_slot + 1'b1];
  // The issue decision reads this copy's own registers, taken from its next
  // state, so no voter stands in front of it. A differing copy is outvoted
  // at the pins and in the state.
  logic available_local, enabled_local, turn_pending, next_turns;

  // The direction can only change after a take, when the command that
  // follows goes the other way, so that is decided with the take.
  assign next_turns = (following_written ? slots[voted.read_slot + 1'b1].write : control.write) != head.write;

  always_ff @(posedge clk) begin
    available_local <= next.available != '0;
    enabled_local   <= next.enabled;
    turn_pending    <= take && next_turns;
  end

  assign head_valid    = available_local;

  // Leave one idle cycle wherever the bus changes direction, because the
  // SRAM and the FPGA output buffers overlap by up to 3.7 ns otherwise.
  assign turnaround    = head_valid && turn_pending;
  assign issue         = head_valid && !turnaround && enabled_local;
  assign take          = issue && voted.last;
  assign pop           = voted.ready && command_valid;

  // the FIFO's take follows this flag, so it leaves from this copy's own register
  /* verilator lint_off PROCASSINIT */
  logic ready_local = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk)
    ready_local <= next.ready;

  assign command_ready = ready_local;

  // The slot RAM write leaves from this copy's own registers, taken from
  // its next state, so only the port voter stands in front of the RAM.
  always_ff @(posedge clk) begin
    slot_store       <= voted.arriving && !reset;
    slot_store_index <= voted.write_slot + 2'(voted.decoded);
  end

  always_comb begin
    next = voted;
    next.enabled = voted.started;

    // taken, corrected, then into its slot
    next.arriving     = pop;
    next.decoded      = voted.arriving;
    if (voted.decoded)
      next.write_slot = voted.write_slot + 1'b1;
    next.available = voted.available + 3'(voted.decoded) - 3'(take);

    // access one word of the head command
    next.access_valid   = issue;
    next.access_write   = head.write;
    if (issue) begin
      next.word = voted.word + 1'b1;
      next.last = voted.word + 4'd2 >= head.count;
    end

    // move to the next slot, whose count may arrive this cycle
    if (take || (!head_valid && voted.decoded)) begin
      next.word = '0;
      if (take)
        next.read_slot = voted.read_slot + 1'b1;
      if (take && following_written)
        next.last = following_single;
      else if (voted.decoded)
        next.last = control_one_word;
    end
    next.held  = voted.held + 3'(pop) - 3'(take);
    next.ready = voted.held + 3'(pop) - 3'(take) <= 3'd3;

    // write data two edges after the address, read capture later
    next.write_delay = {voted.write_delay[0], voted.access_valid && voted.access_write};
    next.read_delay  = {voted.read_delay[READ_RETURN-1:0], voted.access_valid && !voted.access_write};

    // The bus is enabled only after a reset has been seen, so the pins stay
    // idle while the reset synchronizer fills after PLL_SRAM locks. A write
    // whose address has left keeps its data phase through the reset, so the
    // SRAM never takes a write from an undriven bus.
    if (reset) begin
      next = '0;
      next.started     = 1'b1;
      next.write_delay = {voted.write_delay[0], voted.access_valid && voted.access_write};
    end
  end

  /* verilator lint_off PROCASSINIT */
  logic [W-1:0] state_register = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk)
    state_register <= next;

  assign state = state_register;

  // The ports leave from this copy's own state, which equals the voted state
  // in every copy that is not upset, so the voters serve only this copy's
  // own logic and the port voters outvote an upset copy.
  /* verilator lint_off UNUSEDSIGNAL */
  sram_state_t own;
  /* verilator lint_on UNUSEDSIGNAL */

  assign own             = sram_state_t'(state_register);
  assign slot_write      = own.decoded;
  assign slot_read_index = own.read_slot;
  assign access_word     = own.word;
  assign access_valid    = own.access_valid;
  assign access_write    = own.access_write;
  assign access_address  = address;
  assign drive           = own.write_delay[0];
  assign capture         = own.read_delay[READ_RETURN];
  assign enabled         = own.enabled;
endmodule

// Word address of one sequencer copy
/* verilator lint_off DECLFILENAME */
(* keep_hierarchy *)
module sram_word_address
  import hqos_pkg::*;
(
  input  logic                       clk,
  input  logic [SRAM_ADDR_WIDTH-1:0] base,
  input  logic [3:0]                 word,
  output logic [SRAM_ADDR_WIDTH-1:0] address
);
  always_ff @(posedge clk)
    address <= base + SRAM_ADDR_WIDTH'(word);
endmodule
/* verilator lint_on DECLFILENAME */
