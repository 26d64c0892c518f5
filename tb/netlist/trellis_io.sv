// I/O buffer model for netlist simulation

`timescale 1ps / 1ps

// The TRELLIS_IO of the installed yosys cell library compares T with z,
// which Verilator rejects on a tristate pin ("tristate in top-level IO"). The
// netlist build therefore reads this model first, and Verilator keeps the
// first of two declarations. It drives B the same way, and an open T still
// means drive.
module TRELLIS_IO #(
  parameter DIR = "INPUT"
) (
  inout  wire  B,
  input  logic I,
  input  logic T,
  output logic O
);
  logic drive;

`ifdef VERILATOR
  assign drive = !T;
`else
  assign drive = T !== 1'b1;
`endif

  if (DIR == "INPUT") begin : input_buffer
    assign B = 1'bz;
    assign O = B;
  end else if (DIR == "OUTPUT") begin : output_buffer
    assign B = drive ? I : 1'bz;
    assign O = 1'b0;
  end else if (DIR == "BIDIR") begin : bidirectional_buffer
    assign B = drive ? I : 1'bz;
    assign O = B;
  end else begin : unknown_direction
    initial $fatal(1, "TRELLIS_IO model: direction %0s is not covered", DIR);
  end
endmodule
