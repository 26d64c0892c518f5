// Reset controller

module reset_control (
  input  logic ref_clk,
  input  logic core_clk,
  input  logic sram_clk,
  input  logic tx_clk,

  input  logic reset_n,
  input  logic pll_system_lock,
  input  logic pll_sram_lock,
  input  logic soft_reset_core,
  input  logic soft_reset_rx,
  input  logic soft_reset_tx,

  output logic ref_reset_por,
  output logic ingress_reset,
  output logic core_reset_por,
  output logic core_reset,
  output logic sram_reset,
  output logic tx_reset_por,
  output logic tx_reset_flush,
  output logic tx_reset,
  output logic tx_divider_reset,
  output logic tx_edge_stop,
  output logic tx_gearing_reset,

  output logic ref_reset_configuration,
  output logic pll_alarm,
  output logic [7:0] lock_losses,
  output logic [1:0] lock_event
);
  import reset_pkg::*;

  // the domain levels leave through their own synchronizers, so only some voted bits are read
  /* verilator lint_off UNUSEDSIGNAL */
  reset_state_t  state_a, state_b, state_c, state_voted;
  reset_levels_t levels_a, levels_b, levels_c, levels_voted;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [8:0]    domain_a, domain_b, domain_c, domain_voted;

  if (1) begin : sequencer
    reset_control_copy copy_a (
      .ref_clk, .core_clk, .sram_clk, .tx_clk, .reset_n, .pll_system_lock, .pll_sram_lock,
      .core_request(soft_reset_core), .rx_request(soft_reset_rx), .tx_request(soft_reset_tx),
      .state_a, .state_b, .state_c, .state(state_a), .levels(levels_a),
      .core_reset(domain_a[0]), .sram_reset(domain_a[1]), .tx_reset_por(domain_a[2]),
      .tx_reset_flush(domain_a[3]), .tx_reset(domain_a[4]), .gearing_reset(domain_a[5]),
      .core_reset_por(domain_a[6]), .lock_event(domain_a[8:7]));
    reset_control_copy copy_b (
      .ref_clk, .core_clk, .sram_clk, .tx_clk, .reset_n, .pll_system_lock, .pll_sram_lock,
      .core_request(soft_reset_core), .rx_request(soft_reset_rx), .tx_request(soft_reset_tx),
      .state_a, .state_b, .state_c, .state(state_b), .levels(levels_b),
      .core_reset(domain_b[0]), .sram_reset(domain_b[1]), .tx_reset_por(domain_b[2]),
      .tx_reset_flush(domain_b[3]), .tx_reset(domain_b[4]), .gearing_reset(domain_b[5]),
      .core_reset_por(domain_b[6]), .lock_event(domain_b[8:7]));
    reset_control_copy copy_c (
      .ref_clk, .core_clk, .sram_clk, .tx_clk, .reset_n, .pll_system_lock, .pll_sram_lock,
      .core_request(soft_reset_core), .rx_request(soft_reset_rx), .tx_request(soft_reset_tx),
      .state_a, .state_b, .state_c, .state(state_c), .levels(levels_c),
      .core_reset(domain_c[0]), .sram_reset(domain_c[1]), .tx_reset_por(domain_c[2]),
      .tx_reset_flush(domain_c[3]), .tx_reset(domain_c[4]), .gearing_reset(domain_c[5]),
      .core_reset_por(domain_c[6]), .lock_event(domain_c[8:7]));
  end

  // vote each reset in its own domain
  tmr_vote #(.WIDTH($bits(reset_state_t))) state_vote (
    .a(state_a), .b(state_b), .c(state_c), .voted(state_voted));
  tmr_vote #(.WIDTH($bits(reset_levels_t))) levels_vote (
    .a(levels_a), .b(levels_b), .c(levels_c), .voted(levels_voted));
  tmr_vote #(.WIDTH(9)) domain_vote (
    .a(domain_a), .b(domain_b), .c(domain_c), .voted(domain_voted));

  assign ref_reset_por    = levels_voted.ref_por;
  assign ingress_reset    = levels_voted.ingress;
  assign tx_divider_reset = levels_voted.divider;
  assign tx_edge_stop     = levels_voted.edge_stop;
  assign core_reset       = domain_voted[0];
  assign sram_reset       = domain_voted[1];
  assign tx_reset_por     = domain_voted[2];
  assign tx_reset_flush   = domain_voted[3];
  assign tx_reset         = domain_voted[4];
  assign tx_gearing_reset = domain_voted[5];
  assign core_reset_por   = domain_voted[6];
  assign lock_event       = domain_voted[8:7];

  assign ref_reset_configuration = levels_voted.core_por;
  assign pll_alarm   = state_voted.configured && !(state_voted.system_lock && state_voted.sram_lock);
  assign lock_losses = {state_voted.sram_losses, state_voted.system_losses};
endmodule
