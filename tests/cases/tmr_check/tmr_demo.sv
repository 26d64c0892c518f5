// Copy check test design

`ifndef TMR_CHECK_FLATTEN
(* keep_hierarchy *)
`endif
module demo_copy #(
  parameter int EXTRA = 0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic [11:0] step,
  input  logic [11:0] peek,
  input  logic [11:0] state_a,
  input  logic [11:0] state_b,
  input  logic [11:0] state_c,
  output logic [11:0] state,
  output logic        wrap
);
  logic [11:0] voted;
  logic        spare;

  // vote the three copies
  assign voted = (state_a & state_b) | (state_a & state_c) | (state_b & state_c);

  always_ff @(posedge clk)
    if (reset)
      state <= '0;
    else
      state <= voted + step + peek;

  // The unequal variant keeps one more register in this copy.
  if (EXTRA != 0) begin : extra
    always_ff @(posedge clk)
      spare <= voted[0];
  end else begin : plain
    assign spare = 1'b0;
  end

  assign wrap = (voted > 12'd3000) ^ spare;
endmodule

module tmr_demo (
  input  logic        clk,
  input  logic        reset,
  input  logic [11:0] step,
  input  logic [11:0] offset,
  output logic [11:0] count,
  output logic        wrap
);
  logic [11:0] state_a, state_b, state_c;
  logic [11:0] peek_a;
  logic        wrap_a, wrap_b, wrap_c;

  // The cross-read variant feeds copy B's register into copy A unvoted.
`ifdef TMR_CHECK_CROSS_READ
  assign peek_a = state_b;
`else
  assign peek_a = offset;
`endif

  demo_copy copy_a (
    .clk, .reset, .step, .peek(peek_a), .state_a, .state_b, .state_c, .state(state_a), .wrap(wrap_a)
  );

  demo_copy copy_b (
    .clk, .reset, .step, .peek(offset), .state_a, .state_b, .state_c, .state(state_b), .wrap(wrap_b)
  );

`ifdef TMR_CHECK_UNEQUAL
  demo_copy #(.EXTRA(1)) copy_c (
`else
  demo_copy copy_c (
`endif
    .clk, .reset, .step, .peek(offset), .state_a, .state_b, .state_c, .state(state_c), .wrap(wrap_c)
  );

  // vote the outputs
  assign count = (state_a & state_b) | (state_a & state_c) | (state_b & state_c);
  assign wrap  = (wrap_a & wrap_b) | (wrap_a & wrap_c) | (wrap_b & wrap_c);
endmodule
