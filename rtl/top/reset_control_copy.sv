// Reset sequencer copy

(* keep_hierarchy *)
module reset_control_copy
  import reset_pkg::*;
(
  input  logic          ref_clk,
  input  logic          core_clk,
  input  logic          sram_clk,
  input  logic          tx_clk,

  input  logic          reset_n,
  input  logic          pll_system_lock,
  input  logic          pll_sram_lock,
  input  logic          core_request,
  input  logic          rx_request,
  input  logic          tx_request,

  input  reset_state_t  state_a,
  input  reset_state_t  state_b,
  input  reset_state_t  state_c,
  output reset_state_t  state,

  // ref_clk levels
  output reset_levels_t levels,

  // levels synchronized into their domains
  output logic          core_reset_por,
  output logic          core_reset,
  output logic          sram_reset,
  output logic          tx_reset_por,
  output logic          tx_reset_flush,
  output logic          tx_reset,
  output logic          gearing_reset,

  // core_clk lock-loss events, PLL_SRAM in bit 1
  output logic [1:0]    lock_event
);
  reset_state_t  voted;
  reset_state_t  next;
  // configuration loads the starting state, so these registers have no reset
  /* verilator lint_off PROCASSINIT */
  reset_state_t  current = '0;
  reset_levels_t levels_register = '1;
  /* verilator lint_on PROCASSINIT */
  logic          system_lock, sram_lock, pin_request, host_core_request, host_rx_request;
  logic          locked, restart;

  // synchronize inputs onto ref_clk
  sync_bits #(.WIDTH(5)) input_sync (
    .clk(ref_clk),
    .async_in({pll_system_lock, pll_sram_lock, !reset_n, core_request, rx_request}),
    .sync_out({system_lock, sram_lock, pin_request, host_core_request, host_rx_request}));

  tmr_vote #(.WIDTH($bits(reset_state_t))) state_vote (
    .a(state_a), .b(state_b), .c(state_c), .voted(voted));

  assign locked  = system_lock && sram_lock;
  assign restart = pin_request || host_core_request;

  always_comb begin
    next             = voted;
    next.system_lock = system_lock;
    next.sram_lock   = sram_lock;

    // count lock losses after configuration
    // The counts wrap, so bit 0 flips on every loss and serves as its event toggle.
    if (voted.configured && voted.system_lock && !system_lock)
      next.system_losses = voted.system_losses + 1'b1;
    if (voted.configured && voted.sram_lock && !sram_lock)
      next.sram_losses = voted.sram_losses + 1'b1;

    case (voted.phase)
      PHASE_POWER_ON: begin
        next.count = voted.count + 1'b1;
        if (voted.count == '1) begin
          next.phase = PHASE_LOCK;
          next.count = '0;
        end
      end

      // wait for both locks to hold for 1,024 cycles with no reset request
      PHASE_LOCK: begin
        next.count = voted.count + 1'b1;
        if (!locked || restart)
          next.count = '0;
        else if (voted.count == '1) begin
          next.phase = PHASE_DIVIDER;
          next.count = '0;
        end
      end

      PHASE_RUN: ;

      default: begin
        next.count = voted.count + 1'b1;
        if (voted.count == STEP_CYCLES) begin
          next.phase = voted.phase + 1'b1;
          next.count = '0;
          if (voted.phase == PHASE_EDGE) begin
            next.configured = 1'b1;
            next.board      = 1'b0;
          end
        end
      end
    endcase

    // clear configuration again after a board reset, keeping the credit counts
    if (pin_request)
      next.board = 1'b1;

    // hold every domain but credit counting on a lock loss or a board reset
    if (voted.phase > PHASE_LOCK && (!locked || pin_request)) begin
      next.phase = PHASE_LOCK;
      next.count = '0;
    end

    // restart a host core reset at the edge step
    // The clocks are locked, so waiting 41 us for stable lock would only keep the ingress away.
    else if (voted.phase >= PHASE_EDGE && host_core_request) begin
      next.phase = PHASE_EDGE;
      next.count = '0;
    end
  end

  // start from the configuration values
  always_ff @(posedge ref_clk) begin
    current         <= next;
    levels_register <= reset_levels(next, host_rx_request);
  end

  assign state  = current;
  assign levels = levels_register;

  // carry each level into its domain
  sync_bits #(.WIDTH(2)) core_sync (
    .clk(core_clk),
    .async_in({levels_register.core_por, levels_register.core}),
    .sync_out({core_reset_por, core_reset}));
  sync_bits #(.WIDTH(1)) sram_sync (.clk(sram_clk), .async_in(levels_register.sram), .sync_out(sram_reset));
  sync_bits #(.WIDTH(4)) tx_sync (
    .clk(tx_clk),
    .async_in({levels_register.tx_por, levels_register.tx_flush, tx_request, levels_register.gearing}),
    .sync_out({tx_reset_por, tx_reset_flush, tx_reset, gearing_reset}));

  // raise a lock-loss event on each loss and while the lock is lost
  // The toggles hold their new value while core_clk is stopped, so a loss of
  // PLL_SYS is seen once the core clock runs again.
  logic [1:0] loss_toggle, loss_toggle_last, lock_lost;

  sync_bits #(.WIDTH(4)) lock_sync (
    .clk(core_clk),
    .async_in({current.sram_losses[0], current.system_losses[0],
               levels_register.sram_lost, levels_register.system_lost}),
    .sync_out({loss_toggle, lock_lost}));

  always_ff @(posedge core_clk)
    loss_toggle_last <= loss_toggle;

  assign lock_event = (loss_toggle ^ loss_toggle_last) | lock_lost;
endmodule
