// Credit toggle counter copy

(* keep_hierarchy *)
module beam_credit_copy
  import framer_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_por,
  input  logic                    credit,

  input  credit_state_t           state_a,
  input  credit_state_t           state_b,
  input  credit_state_t           state_c,
  output credit_state_t           state,
  output logic [CREDIT_WIDTH-1:0] toggles_gray
);
  credit_state_t voted;
  credit_state_t next;
  logic          sampled;

  // sample the toggle through three flops
  (* async_reg = "true" *) logic [2:0] credit_sync;

  always_ff @(posedge clk)
    credit_sync <= {credit_sync[1:0], credit};

  assign sampled = credit_sync[2];

  tmr_vote #(.WIDTH($bits(credit_state_t))) state_vote (
    .a(state_a), .b(state_b), .c(state_c), .voted(voted));

  // count each level change once against the voted level
  always_comb begin
    next              = voted;
    next.credit_level = sampled;
    next.toggles      = voted.toggles + CREDIT_WIDTH'(sampled != voted.credit_level);
  end

  // clear by configuration only, taking the line level as it is
  always_ff @(posedge clk) begin
    if (reset_por) begin
      state              <= '0;
      state.credit_level <= sampled;
      toggles_gray       <= '0;
    end else begin
      state        <= next;
      toggles_gray <= voted.toggles ^ (voted.toggles >> 1);
    end
  end
endmodule
