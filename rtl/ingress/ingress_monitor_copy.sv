// Ingress clock monitor copy

(* keep_hierarchy *)
module ingress_monitor_copy (
  input  logic                        clk,
  input  logic                        reset,
  input  ingress_pkg::monitor_state_t state_a,
  input  ingress_pkg::monitor_state_t state_b,
  input  ingress_pkg::monitor_state_t state_c,
  output ingress_pkg::monitor_state_t state,

  input  logic [2:0]                  heartbeat,
  input  logic [2:0]                  command
);
  import ingress_pkg::*;

`ifdef HQOS_UPSET
  // upset hook, written by the testbench
  logic           upset = 1'b0;
  monitor_state_t upset_mask = '0;
`endif

  monitor_state_t voted;
  monitor_state_t next;

  // Configuration loads the starting state, because keep_taps must be known before the first reset.
  /* verilator lint_off PROCASSINIT */
  monitor_state_t current = '0;
  /* verilator lint_on PROCASSINIT */
  logic           heartbeat_voted;
  logic           command_voted;
  logic           changed;
  logic           lost;

  tmr_vote #(.WIDTH($bits(monitor_state_t))) state_vote (
    .a    (state_a),
    .b    (state_b),
    .c    (state_c),
    .voted(voted)
  );

  tmr_vote #(.WIDTH(2)) input_vote (
    .a    ({heartbeat[0], command[0]}),
    .b    ({heartbeat[1], command[1]}),
    .c    ({heartbeat[2], command[2]}),
    .voted({heartbeat_voted, command_voted})
  );

  always_comb begin
    next = voted;

    // measure the heartbeat gap
    changed             = heartbeat_voted != voted.heartbeat_last;
    next.heartbeat_last = heartbeat_voted;
    next.command_last   = command_voted;
    if (changed)
      next.gap = '0;
    else if (!voted.gap[4])
      next.gap = voted.gap + 5'd1;
    lost = voted.gap[4];

    next.count = voted.count + 5'd1;

    case (voted.phase)
      MONITOR_WATCH: begin
        if (lost) begin
          next.seen      = '0;
          next.keep_taps = 1'b0;
        end else if (changed) begin
          next.seen = voted.seen + 6'd1;
        end
        if (voted.seen == 6'(PRESENT_CHANGES)) begin
          next.phase = MONITOR_STOP;
          next.count = '0;
        end
      end

      MONITOR_STOP, MONITOR_RESET, MONITOR_RELEASE: begin
        // the divider is stopped here, so the heartbeat gap is not measured
        next.gap = '0;
        if (voted.count == 5'(SEQUENCE_CYCLES - 1)) begin
          next.phase = voted.phase + 3'd1;
          next.count = '0;
        end
      end

      // The link copies are held in reset until the run starts, so only then can they keep their
      // delays.
      MONITOR_START: begin
        if (lost) begin
          next.phase     = MONITOR_WATCH;
          next.seen      = '0;
          next.keep_taps = 1'b0;
        end else if (voted.count == 5'(START_CYCLES - 1)) begin
          next.phase     = MONITOR_RUN;
          next.keep_taps = 1'b1;
        end
      end

      // centre the lanes again after a clock loss or a restart command
      MONITOR_RUN: begin
        if (lost) begin
          next.phase      = MONITOR_WATCH;
          next.seen       = '0;
          next.loss_event = ~voted.loss_event;
          next.keep_taps  = 1'b0;
        end else if (command_voted != voted.command_last) begin
          next.phase     = MONITOR_STOP;
          next.count     = '0;
          next.keep_taps = 1'b0;
        end
      end

      default: begin
        next.phase = MONITOR_WATCH;
        next.seen  = '0;
      end
    endcase

    // register every output so that the voted levels never glitch
    next.stop          = next.phase == MONITOR_STOP || next.phase == MONITOR_RESET ||
                         next.phase == MONITOR_RELEASE;
    next.divider_reset = next.phase == MONITOR_RESET;
    next.hold          = next.phase != MONITOR_RUN;
  end

  // A reset keeps keep_taps, so that after a core, PLL, board or host rx reset the link copies keep
  // the centred lane delays and realign on the training words between frames. It keeps the loss
  // toggle too, because every change of the toggle counts as a clock loss.
  always_ff @(posedge clk) begin
    if (reset) begin
      current                <= '0;
      current.phase          <= MONITOR_WATCH;
      current.hold           <= 1'b1;
      current.heartbeat_last <= heartbeat_voted;
      current.command_last   <= command_voted;
      current.keep_taps      <= voted.keep_taps;
      current.loss_event     <= voted.loss_event;
    end else begin
      current <= next;
    end
`ifdef HQOS_UPSET
    if (upset)
      current <= next ^ upset_mask;
`endif
  end

  assign state = current;
endmodule
