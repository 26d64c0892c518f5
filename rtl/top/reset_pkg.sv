// Reset sequence states

package reset_pkg;

  // release steps on ref_clk
  localparam logic [2:0] PHASE_POWER_ON = 3'd0;
  localparam logic [2:0] PHASE_LOCK     = 3'd1;
  localparam logic [2:0] PHASE_DIVIDER  = 3'd2;
  localparam logic [2:0] PHASE_EDGE     = 3'd3;
  localparam logic [2:0] PHASE_TX       = 3'd4;
  localparam logic [2:0] PHASE_CORE     = 3'd5;
  localparam logic [2:0] PHASE_RUN      = 3'd6;

  // 1,024 ref_clk cycles (41 us) after configuration and of stable lock
  localparam int WAIT_WIDTH = 10;
  localparam logic [WAIT_WIDTH-1:0] STEP_CYCLES = 10'd8;

  typedef struct packed {
    logic [2:0]            phase;
    logic [WAIT_WIDTH-1:0] count;
    logic                  configured;
    logic                  board;
    logic [3:0]            system_losses;
    logic [3:0]            sram_losses;
    logic                  system_lock;
    logic                  sram_lock;
  } reset_state_t;

  // levels on ref_clk, each synchronized into its own domain
  typedef struct packed {
    logic ref_por;
    logic ingress;
    logic core_por;
    logic core;
    logic sram;
    logic tx_por;
    logic tx_flush;
    logic divider;
    logic edge_stop;
    logic gearing;
    logic system_lost;
    logic sram_lost;
  } reset_levels_t;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic reset_levels_t reset_levels(input reset_state_t state, input logic rx_request);
    reset_levels_t levels;
    levels.ref_por   = state.phase == PHASE_POWER_ON;
    levels.divider   = state.phase < PHASE_DIVIDER;
    levels.edge_stop = state.phase < PHASE_EDGE;
    levels.gearing   = state.phase < PHASE_TX;
    levels.tx_por    = !state.configured;
    levels.core_por  = !state.configured || state.board;
    levels.tx_flush  = state.phase < PHASE_TX;
    levels.sram      = state.phase < PHASE_TX;
    levels.core      = state.phase < PHASE_CORE;
    levels.ingress   = state.phase < PHASE_RUN || rx_request;
    levels.system_lost = state.configured && !state.system_lock;
    levels.sram_lost   = state.configured && !state.sram_lock;
    return levels;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */
endpackage
