// Scheduler top level

module gigue_hqos_top (
  input  logic        ref_clk,
  input  logic        reset_n,
  output logic        alarm_n,

  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  input  logic        rx_clock,
  input  logic [3:0]  rx_lane,

  output logic [7:0]  beam_data,
  output logic [7:0]  beam_clock,
  input  logic [7:0]  beam_credit,

  output logic [18:0] sram0_address,
  inout  wire  [35:0] sram0_dq,
  output logic        sram0_clock,
  output logic        sram0_ce_n,
  output logic        sram0_we_n,
  output logic        sram0_adv_n,
  output logic        sram0_oe_n,

  output logic [18:0] sram1_address,
  inout  wire  [35:0] sram1_dq,
  output logic        sram1_clock,
  output logic        sram1_ce_n,
  output logic        sram1_we_n,
  output logic        sram1_adv_n,
  output logic        sram1_oe_n
);
  import hqos_pkg::*;

  // unused outputs of the cells and units are left open on purpose
  /* verilator lint_off PINCONNECTEMPTY */

  localparam int UNITS = 2 * BEAMS + 3;

  // The SRAM clock phase counts steps of 1/8 VCO cycle (234 ps). 20 steps
  // (4.69 ns, 225 degrees) balance address hold at the SRAM against read
  // capture three sram_clk edges after the address, as the SRAM timing
  // budget derives.
  localparam int SRAM_CLOCK_STEPS = 20;

  logic core_clk, tx_eclk, tx_eclk_upper, tx_eclk_lower, tx_clk;
  logic sram_clk, sram_fwd_clk;
  logic pll_system_lock, pll_sram_lock;

  // system PLL in the lower right corner: 25 MHz in, VCO 450 MHz
  (* BEL = "X124/Y94/EHXPLL_LR" *)
  EHXPLLL #(
    .CLKI_DIV(5), .CLKFB_DIV(18), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(5), .CLKOP_CPHASE(2), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(3), .CLKOS_CPHASE(2), .CLKOS_FPHASE(0)
  ) pll_system (
    .CLKI(ref_clk), .CLKFB(core_clk), .CLKOP(core_clk), .CLKOS(tx_eclk), .LOCK(pll_system_lock),
    .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOS2(), .CLKOS3(), .INTLOCK(), .REFCLK(), .CLKINTFB());

  // SRAM PLL in the upper right corner: VCO 533.33 MHz
  (* BEL = "X125/Y4/EHXPLL_UR" *)
  EHXPLLL #(
    .CLKI_DIV(3), .CLKFB_DIV(16), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(4), .CLKOP_CPHASE(2), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(4),
    .CLKOS_CPHASE(2 + SRAM_CLOCK_STEPS / 8), .CLKOS_FPHASE(SRAM_CLOCK_STEPS % 8)
  ) pll_sram (
    .CLKI(ref_clk), .CLKFB(sram_clk), .CLKOP(sram_clk), .CLKOS(sram_fwd_clk), .LOCK(pll_sram_lock),
    .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOS2(), .CLKOS3(), .INTLOCK(), .REFCLK(), .CLKINTFB());

  // resets
  logic ref_reset_por, ingress_reset, core_reset_por, core_reset, sram_reset;
  logic tx_reset_por, tx_reset_flush, tx_reset;
  logic tx_divider_reset, tx_edge_stop, tx_gearing_reset;
  logic soft_reset_core, soft_reset_rx, soft_reset_tx;
  logic ref_reset_configuration, pll_alarm;
  logic [7:0] lock_losses;
  logic [1:0] lock_event;

  reset_control resets (
    .ref_clk, .core_clk, .sram_clk, .tx_clk,
    .reset_n, .pll_system_lock, .pll_sram_lock,
    .soft_reset_core, .soft_reset_rx, .soft_reset_tx,
    .ref_reset_por, .ingress_reset, .core_reset_por, .core_reset, .sram_reset,
    .tx_reset_por, .tx_reset_flush, .tx_reset,
    .tx_divider_reset, .tx_edge_stop, .tx_gearing_reset,
    .ref_reset_configuration, .pll_alarm, .lock_losses, .lock_event);

  // beam edge clocks, one per right bank, and the word clock from the bank 2 edge
  ECLKSYNCB tx_edge_upper (.ECLKI(tx_eclk), .STOP(tx_edge_stop), .ECLKO(tx_eclk_upper));
  ECLKSYNCB tx_edge_lower (.ECLKI(tx_eclk), .STOP(tx_edge_stop), .ECLKO(tx_eclk_lower));

  CLKDIVF #(.DIV("2.0")) tx_divider (
    .CLKI(tx_eclk_upper), .RST(tx_divider_reset), .ALIGNWD(1'b0), .CDIVX(tx_clk));

  // forwarded SRAM clocks
  ODDRX1F sram0_clock_out (.D0(1'b1), .D1(1'b0), .SCLK(sram_fwd_clk), .RST(1'b0), .Q(sram0_clock));
  ODDRX1F sram1_clock_out (.D0(1'b1), .D1(1'b0), .SCLK(sram_fwd_clk), .RST(1'b0), .Q(sram1_clock));

  // host bus
  host_request_t  host_request;
  host_response_t [BEAMS/4-1:0] engine_response;
  host_response_t [BEAMS-1:0] framer_response;
  host_response_t buffer_response, dispatcher_response, ingress_response;
  logic [UNITS*$bits(host_response_t)-1:0] unit_response;
  logic [127:0] dscp_class;

  always_comb begin
    unit_response = '0;
    for (int g = 0; g < BEAMS / 4; g++)
      unit_response[g*$bits(host_response_t) +: $bits(host_response_t)]           = engine_response[g];
    for (int b = 0; b < BEAMS; b++)
      unit_response[(BEAMS+b)*$bits(host_response_t) +: $bits(host_response_t)]  = framer_response[b];
    unit_response[2*BEAMS*$bits(host_response_t) +: $bits(host_response_t)]       = buffer_response;
    unit_response[(2*BEAMS+1)*$bits(host_response_t) +: $bits(host_response_t)]   = dispatcher_response;
    unit_response[(2*BEAMS+2)*$bits(host_response_t) +: $bits(host_response_t)]   = ingress_response;
  end

  // ingress link
  logic                       rx_clk;
  logic [15:0]                rx_nibbles;
  logic                       rx_edge_stop, rx_divider_reset, rx_delay_load_n;
  logic [3:0]                 rx_delay_move;
  logic                       ingress_valid;
  ingress_pkg::ingress_beat_t ingress_beat;
  logic                       link_up, clock_lost, clock_loss;

  ingress_io ingress_pins (
    .rx_clock, .rx_lane,
    .eclk_stop(rx_edge_stop), .divider_reset(rx_divider_reset),
    .delay_load_n(rx_delay_load_n), .delay_move(rx_delay_move), .delay_limit(),
    .rx_clk, .rx_nibbles);

  ingress_receiver ingress (
    .ref_clk, .ref_reset(ingress_reset), .core_clk, .core_reset,
    .rx_clk, .rx_nibbles,
    .eclk_stop(rx_edge_stop), .divider_reset(rx_divider_reset),
    .delay_load_n(rx_delay_load_n), .delay_move(rx_delay_move),
    .dscp_class, .ingress_valid, .ingress_beat, .link_up, .clock_lost, .clock_loss,
    .host_request, .host_response(ingress_response));

  // buffer and dispatcher
  logic                          lookup_valid, lookup_done, lookup_mapped;
  logic [TERMINAL_WIDTH-1:0]     lookup_terminal;
  logic [BEAM_WIDTH-1:0]         lookup_beam;
  logic [SLOT_WIDTH-1:0]         lookup_slot;
  logic                          descriptor_valid, descriptor_ready;
  packet_descriptor_t            descriptor;
  logic                          charge_valid, charge_ready;
  host_pkg::charge_transfer_t    charge_transfer;
  buffer_pkg::charge_move_t      charge_move;
  logic                          free_valid, free_ready;
  // the buffer walks the chain from the head, so the tail is not passed on
  /* verilator lint_off UNUSEDSIGNAL */
  host_pkg::free_request_t       free_request;
  /* verilator lint_on UNUSEDSIGNAL */
  buffer_pkg::packet_free_t      packet_free;

  logic [BEAMS-1:0]              enqueue_valid, enqueue_ready;
  logic [BEAMS*$bits(enqueue_t)-1:0] enqueue;
  logic [BEAMS-1:0]              dequeue_valid, dequeue_ready;
  dequeue_t [BEAMS-1:0]          dequeue;
  logic [BEAMS-1:0]              link_return_valid;
  link_return_t [BEAMS-1:0]      link_return;
  logic [BEAMS-1:0]              link_write_valid, link_write_ready, link_write_ack;
  link_write_t [BEAMS-1:0]       link_write;
  logic [BEAMS-1:0]              beam_word_valid;
  beam_word_t [BEAMS-1:0]        beam_word;
  logic [BEAMS*16-1:0]           words_consumed_gray, completed_gray;

  logic                          buffer_corrected, buffer_uncorrected;
  logic [19:0]                   buffer_error_address;
  logic [host_pkg::DISPATCH_ERRORS-1:0] dispatch_corrected, dispatch_uncorrected;
  logic [host_pkg::DISPATCH_ERRORS*host_pkg::ERROR_ADDRESS_WIDTH-1:0] dispatch_error_address;

  assign charge_move.from_beam = charge_transfer.source_beam;
  assign charge_move.to_beam   = charge_transfer.target_beam;
  assign charge_move.cells     = 16'(charge_transfer.cells);

  assign packet_free.charged_beam = free_request.charged_beam;
  assign packet_free.cells        = free_request.cells;
  assign packet_free.head         = free_request.head;

  buffer_manager buffer (
    .core_clk, .core_reset, .core_reset_por, .sram_clk, .sram_reset,
    .ingress_valid, .ingress_beat(buffer_pkg::ingress_beat_t'(ingress_beat)),
    .lookup_valid, .lookup_terminal, .lookup_done, .lookup_mapped, .lookup_beam, .lookup_slot,
    .descriptor_valid, .descriptor, .descriptor_ready,
    .charge_move_valid(charge_valid), .charge_move, .charge_move_ready(charge_ready),
    .packet_free_valid(free_valid), .packet_free, .packet_free_ready(free_ready),
    .dequeue_valid, .dequeue, .dequeue_ready,
    .link_return_valid, .link_return,
    .link_write_valid, .link_write, .link_write_ready, .link_write_ack,
    .beam_word_valid, .beam_word,
    .host_request, .host_response(buffer_response), .scrub_request(1'b0),
    .corrected_pulse(buffer_corrected), .uncorrected_pulse(buffer_uncorrected),
    .error_address(buffer_error_address),
    .sram0_address, .sram0_dq, .sram0_ce_n, .sram0_we_n, .sram0_adv_n, .sram0_oe_n,
    .sram1_address, .sram1_dq, .sram1_ce_n, .sram1_we_n, .sram1_adv_n, .sram1_oe_n);

  dispatcher dispatch (
    .clk(core_clk), .reset(core_reset), .por(core_reset_por),
    .host_request, .host_response(dispatcher_response), .scrub_request(1'b0),
    .lookup_valid, .lookup_terminal, .lookup_done, .lookup_mapped, .lookup_beam, .lookup_slot,
    .descriptor_valid, .descriptor, .descriptor_ready,
    .enqueue_valid, .enqueue, .enqueue_ready,
    .free_valid, .free_request, .free_ready,
    .charge_valid, .charge_transfer, .charge_ready,
    .error_corrected(dispatch_corrected), .error_uncorrected(dispatch_uncorrected),
    .error_address(dispatch_error_address));

  // beams
  logic [BEAMS-1:0]  engine_corrected, engine_uncorrected;
  logic [BEAMS*12-1:0] engine_error_address;
  logic [BEAMS-1:0]  framer_overflow, credit_timeout;
  logic [BEAMS*4-1:0] tx_nibble;
  logic [BEAMS-1:0]   beam_eclk;

  // beams 0 to 3 sit in bank 2, beams 4 to 7 in bank 3
  assign beam_eclk = {{(BEAMS/2){tx_eclk_lower}}, {(BEAMS/2){tx_eclk_upper}}};

  // engine groups, beams 0 to 3 and 4 to 7
  for (genvar g = 0; g < BEAMS / 4; g++) begin : group
    engine_group #(.FIRST_BEAM(4 * g)) engine (
      .clock(core_clk), .reset(core_reset), .power_on_reset(core_reset_por),
      .enqueue_valid(enqueue_valid[4*g +: 4]),
      .enqueue(enqueue[4*g*$bits(enqueue_t) +: 4*$bits(enqueue_t)]),
      .enqueue_ready(enqueue_ready[4*g +: 4]),
      .dequeue_valid(dequeue_valid[4*g +: 4]), .dequeue(dequeue[4*g +: 4]),
      .dequeue_ready(dequeue_ready[4*g +: 4]),
      .link_return_valid(link_return_valid[4*g +: 4]), .link_return(link_return[4*g +: 4]),
      .link_write_valid(link_write_valid[4*g +: 4]), .link_write(link_write[4*g +: 4]),
      .link_write_ready(link_write_ready[4*g +: 4]), .link_write_ack(link_write_ack[4*g +: 4]),
      .words_consumed_gray(words_consumed_gray[64*g +: 64]), .completed_gray(completed_gray[64*g +: 64]),
      .host_request, .host_response(engine_response[g]),
      .scrub_request(4'd0), .scrub_done(),
      .corrected_pulse(engine_corrected[4*g +: 4]), .uncorrected_pulse(engine_uncorrected[4*g +: 4]),
      .error_address(engine_error_address[48*g +: 48]),
      .refresh_event(), .refresh_group());
  end

  for (genvar b = 0; b < BEAMS; b++) begin : beam
    beam_framer #(.BEAM(b)) framer (
      .core_clk, .core_reset,
      .beam_word_valid(beam_word_valid[b]), .beam_word(beam_word[b]),
      .host_request, .host_response(framer_response[b]), .overflow(framer_overflow[b]),
      .ref_clk, .ref_reset_por, .beam_credit(beam_credit[b]),
      .tx_clk, .tx_reset_por, .tx_reset_flush, .tx_reset,
      .tx_nibble(tx_nibble[4*b +: 4]),
      .words_consumed_gray(words_consumed_gray[16*b +: 16]), .completed_gray(completed_gray[16*b +: 16]),
      .credit_timeout(credit_timeout[b]));

    beam_link_out link (
      .tx_clk, .tx_eclk(beam_eclk[b]), .gearing_reset(tx_gearing_reset),
      .tx_nibble(tx_nibble[4*b +: 4]), .beam_data(beam_data[b]), .beam_clock(beam_clock[b]));
  end

  // alarms, status and error log
  logic [host_pkg::ALARM_INPUTS-1:0] alarm_event;
  logic [15:0]                       status;
  logic [host_pkg::ERROR_UNITS-1:0]  error_corrected, error_uncorrected;
  logic [host_pkg::ERROR_UNITS*host_pkg::ERROR_ADDRESS_WIDTH-1:0] error_address;
  logic                              host_alarm_n;
  logic [9:0]                        status_synced;
  logic                              timeout_synced;

  sync_bits #(.WIDTH(10)) status_sync (
    .clk(core_clk),
    .async_in({lock_losses, pll_sram_lock, pll_system_lock}),
    .sync_out(status_synced));

  sync_bits #(.WIDTH(1)) timeout_sync (
    .clk(core_clk), .async_in(|credit_timeout), .sync_out(timeout_synced));

  assign status = {4'd0, status_synced[9:2], link_up, !clock_lost, status_synced[1:0]};

  always_comb begin
    alarm_event = '0;
    alarm_event[host_pkg::ALARM_PLL_SYS]        = lock_event[0];
    alarm_event[host_pkg::ALARM_PLL_SRAM]       = lock_event[1];
    alarm_event[host_pkg::ALARM_INGRESS_CLOCK]  = clock_loss;
    alarm_event[host_pkg::ALARM_FIFO_OVERFLOW]  = |framer_overflow;
    alarm_event[host_pkg::ALARM_CREDIT_TIMEOUT] = timeout_synced;

    error_corrected   = '0;
    error_uncorrected = '0;
    error_address     = '0;
    for (int b = 0; b < BEAMS; b++) begin
      error_corrected[b]   = engine_corrected[b];
      error_uncorrected[b] = engine_uncorrected[b];
      error_address[b*host_pkg::ERROR_ADDRESS_WIDTH +: host_pkg::ERROR_ADDRESS_WIDTH] =
        host_pkg::ERROR_ADDRESS_WIDTH'(engine_error_address[12*b +: 12]);
    end
    error_corrected[host_pkg::ERROR_UNIT_BUFFER]   = buffer_corrected;
    error_uncorrected[host_pkg::ERROR_UNIT_BUFFER] = buffer_uncorrected;
    error_address[host_pkg::ERROR_UNIT_BUFFER*host_pkg::ERROR_ADDRESS_WIDTH +: host_pkg::ERROR_ADDRESS_WIDTH] =
      buffer_error_address;
    for (int k = 0; k < host_pkg::DISPATCH_ERRORS; k++) begin
      error_corrected[host_pkg::ERROR_UNIT_MAP_LOOKUP + k]   = dispatch_corrected[k];
      error_uncorrected[host_pkg::ERROR_UNIT_MAP_LOOKUP + k] = dispatch_uncorrected[k];
      error_address[(host_pkg::ERROR_UNIT_MAP_LOOKUP + k)*host_pkg::ERROR_ADDRESS_WIDTH +: host_pkg::ERROR_ADDRESS_WIDTH] =
        dispatch_error_address[k*host_pkg::ERROR_ADDRESS_WIDTH +: host_pkg::ERROR_ADDRESS_WIDTH];
    end
  end

  host_interface #(.UNITS(UNITS)) host (
    .clk(core_clk), .reset(core_reset_por),
    .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso,
    .host_request, .unit_response,
    .alarm_event, .status,
    .error_corrected, .error_uncorrected, .error_address,
    .dscp_class, .soft_reset_core, .soft_reset_rx, .soft_reset_tx,
    .alarm_n(host_alarm_n));

  // drive the pin low in the resets without core_clk
  // The register file is cleared by por and board resets and has no clock while
  // PLL_SYS is unlocked, so these causes come from the reset pin and the ref_clk
  // levels, which hold from configuration on.
  assign alarm_n = host_alarm_n && reset_n && !ref_reset_configuration && !pll_alarm;

  /* verilator lint_on PINCONNECTEMPTY */
endmodule
