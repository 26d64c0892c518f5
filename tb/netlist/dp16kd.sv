// Block RAM model for netlist simulation

`timescale 1ps / 1ps

// The DP16KD in the installed yosys cell library is an empty box, so the
// netlist needs this model. It covers what synth_ecp5 asks of the cell:
// outputs not registered, chip select 0b000, output reset in either mode,
// widths 1 to 18 on either port and 36 on a pseudo dual port, byte enables
// on the low address pins at 18 and 36 bits, and the three write modes.
// Narrow words sit side by side in a wide one, lowest address in the low
// bits, as yosys assumes when it maps mixed widths. Anything else stops the
// simulation at elaboration.
module DP16KD #(
  parameter int DATA_WIDTH_A        = 18,
  parameter int DATA_WIDTH_B        = 18,
  parameter     REGMODE_A           = "NOREG",
  parameter     REGMODE_B           = "NOREG",
  parameter     RESETMODE           = "SYNC",
  parameter     ASYNC_RESET_RELEASE = "SYNC",
  parameter     CSDECODE_A          = "0b000",
  parameter     CSDECODE_B          = "0b000",
  parameter     WRITEMODE_A         = "NORMAL",
  parameter     WRITEMODE_B         = "NORMAL",
  parameter     CLKAMUX             = "CLKA",
  parameter     CLKBMUX             = "CLKB",
  parameter     GSR                 = "ENABLED",
  parameter     INIT_DATA           = "STATIC",
  parameter [319:0] INITVAL_00 = 320'h0,
  parameter [319:0] INITVAL_01 = 320'h0,
  parameter [319:0] INITVAL_02 = 320'h0,
  parameter [319:0] INITVAL_03 = 320'h0,
  parameter [319:0] INITVAL_04 = 320'h0,
  parameter [319:0] INITVAL_05 = 320'h0,
  parameter [319:0] INITVAL_06 = 320'h0,
  parameter [319:0] INITVAL_07 = 320'h0,
  parameter [319:0] INITVAL_08 = 320'h0,
  parameter [319:0] INITVAL_09 = 320'h0,
  parameter [319:0] INITVAL_0A = 320'h0,
  parameter [319:0] INITVAL_0B = 320'h0,
  parameter [319:0] INITVAL_0C = 320'h0,
  parameter [319:0] INITVAL_0D = 320'h0,
  parameter [319:0] INITVAL_0E = 320'h0,
  parameter [319:0] INITVAL_0F = 320'h0,
  parameter [319:0] INITVAL_10 = 320'h0,
  parameter [319:0] INITVAL_11 = 320'h0,
  parameter [319:0] INITVAL_12 = 320'h0,
  parameter [319:0] INITVAL_13 = 320'h0,
  parameter [319:0] INITVAL_14 = 320'h0,
  parameter [319:0] INITVAL_15 = 320'h0,
  parameter [319:0] INITVAL_16 = 320'h0,
  parameter [319:0] INITVAL_17 = 320'h0,
  parameter [319:0] INITVAL_18 = 320'h0,
  parameter [319:0] INITVAL_19 = 320'h0,
  parameter [319:0] INITVAL_1A = 320'h0,
  parameter [319:0] INITVAL_1B = 320'h0,
  parameter [319:0] INITVAL_1C = 320'h0,
  parameter [319:0] INITVAL_1D = 320'h0,
  parameter [319:0] INITVAL_1E = 320'h0,
  parameter [319:0] INITVAL_1F = 320'h0,
  parameter [319:0] INITVAL_20 = 320'h0,
  parameter [319:0] INITVAL_21 = 320'h0,
  parameter [319:0] INITVAL_22 = 320'h0,
  parameter [319:0] INITVAL_23 = 320'h0,
  parameter [319:0] INITVAL_24 = 320'h0,
  parameter [319:0] INITVAL_25 = 320'h0,
  parameter [319:0] INITVAL_26 = 320'h0,
  parameter [319:0] INITVAL_27 = 320'h0,
  parameter [319:0] INITVAL_28 = 320'h0,
  parameter [319:0] INITVAL_29 = 320'h0,
  parameter [319:0] INITVAL_2A = 320'h0,
  parameter [319:0] INITVAL_2B = 320'h0,
  parameter [319:0] INITVAL_2C = 320'h0,
  parameter [319:0] INITVAL_2D = 320'h0,
  parameter [319:0] INITVAL_2E = 320'h0,
  parameter [319:0] INITVAL_2F = 320'h0,
  parameter [319:0] INITVAL_30 = 320'h0,
  parameter [319:0] INITVAL_31 = 320'h0,
  parameter [319:0] INITVAL_32 = 320'h0,
  parameter [319:0] INITVAL_33 = 320'h0,
  parameter [319:0] INITVAL_34 = 320'h0,
  parameter [319:0] INITVAL_35 = 320'h0,
  parameter [319:0] INITVAL_36 = 320'h0,
  parameter [319:0] INITVAL_37 = 320'h0,
  parameter [319:0] INITVAL_38 = 320'h0,
  parameter [319:0] INITVAL_39 = 320'h0,
  parameter [319:0] INITVAL_3A = 320'h0,
  parameter [319:0] INITVAL_3B = 320'h0,
  parameter [319:0] INITVAL_3C = 320'h0,
  parameter [319:0] INITVAL_3D = 320'h0,
  parameter [319:0] INITVAL_3E = 320'h0,
  parameter [319:0] INITVAL_3F = 320'h0
) (
  input  logic DIA17,
  input  logic DIA16,
  input  logic DIA15,
  input  logic DIA14,
  input  logic DIA13,
  input  logic DIA12,
  input  logic DIA11,
  input  logic DIA10,
  input  logic DIA9,
  input  logic DIA8,
  input  logic DIA7,
  input  logic DIA6,
  input  logic DIA5,
  input  logic DIA4,
  input  logic DIA3,
  input  logic DIA2,
  input  logic DIA1,
  input  logic DIA0,
  input  logic ADA13,
  input  logic ADA12,
  input  logic ADA11,
  input  logic ADA10,
  input  logic ADA9,
  input  logic ADA8,
  input  logic ADA7,
  input  logic ADA6,
  input  logic ADA5,
  input  logic ADA4,
  input  logic ADA3,
  input  logic ADA2,
  input  logic ADA1,
  input  logic ADA0,
  input  logic CEA,
  input  logic OCEA,
  input  logic CLKA,
  input  logic WEA,
  input  logic RSTA,
  input  logic CSA2,
  input  logic CSA1,
  input  logic CSA0,
  output logic DOA17,
  output logic DOA16,
  output logic DOA15,
  output logic DOA14,
  output logic DOA13,
  output logic DOA12,
  output logic DOA11,
  output logic DOA10,
  output logic DOA9,
  output logic DOA8,
  output logic DOA7,
  output logic DOA6,
  output logic DOA5,
  output logic DOA4,
  output logic DOA3,
  output logic DOA2,
  output logic DOA1,
  output logic DOA0,
  input  logic DIB17,
  input  logic DIB16,
  input  logic DIB15,
  input  logic DIB14,
  input  logic DIB13,
  input  logic DIB12,
  input  logic DIB11,
  input  logic DIB10,
  input  logic DIB9,
  input  logic DIB8,
  input  logic DIB7,
  input  logic DIB6,
  input  logic DIB5,
  input  logic DIB4,
  input  logic DIB3,
  input  logic DIB2,
  input  logic DIB1,
  input  logic DIB0,
  input  logic ADB13,
  input  logic ADB12,
  input  logic ADB11,
  input  logic ADB10,
  input  logic ADB9,
  input  logic ADB8,
  input  logic ADB7,
  input  logic ADB6,
  input  logic ADB5,
  input  logic ADB4,
  input  logic ADB3,
  input  logic ADB2,
  input  logic ADB1,
  input  logic ADB0,
  input  logic CEB,
  input  logic OCEB,
  input  logic CLKB,
  input  logic WEB,
  input  logic RSTB,
  input  logic CSB2,
  input  logic CSB1,
  input  logic CSB0,
  output logic DOB17,
  output logic DOB16,
  output logic DOB15,
  output logic DOB14,
  output logic DOB13,
  output logic DOB12,
  output logic DOB11,
  output logic DOB10,
  output logic DOB9,
  output logic DOB8,
  output logic DOB7,
  output logic DOB6,
  output logic DOB5,
  output logic DOB4,
  output logic DOB3,
  output logic DOB2,
  output logic DOB1,
  output logic DOB0
);
  // Words of 9, 18 and 36 bits fill 36-bit rows, words of 1, 2 and 4 bits
  // fill 32-bit rows, so 512 rows hold either layout.
  localparam bit NINE_BIT  = DATA_WIDTH_A % 9 == 0;
  localparam int ROW_BITS  = NINE_BIT ? 36 : 32;
  localparam int INIT_BITS = 64 * 320;
  localparam logic [INIT_BITS-1:0] INITIAL_ROWS = {
    INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
    INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
    INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
    INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
    INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
    INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
    INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
    INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00
  };

  logic [35:0] memory [512];
  logic [35:0] read_a = '0, read_b = '0;
  logic [17:0] data_in_a, data_in_b;
  logic [13:0] address_a, address_b;
  logic [2:0]  select_a, select_b;
  logic        clock_a, clock_b;
  logic        async_reset_a, async_reset_b;

  assign data_in_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                   DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  assign data_in_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                   DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  assign address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5,
                   ADA4, ADA3, ADA2, ADA1, ADA0};
  assign address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5,
                   ADB4, ADB3, ADB2, ADB1, ADB0};
  assign select_a  = {CSA2, CSA1, CSA0};
  assign select_b  = {CSB2, CSB1, CSB0};
  assign clock_a   = CLKAMUX == "INV" ? !CLKA : CLKA;
  assign clock_b   = CLKBMUX == "INV" ? !CLKB : CLKB;

  // A reset also blocks the write of its port, as yosys expects of a
  // synchronous one
  assign async_reset_a = RESETMODE == "ASYNC" && RSTA;
  assign async_reset_b = RESETMODE == "ASYNC" && RSTB;

  // A 36-bit read leaves on both output buses, low half on port A
  logic [17:0] data_out_a, data_out_b;

  assign data_out_a = DATA_WIDTH_B == 36 ? read_b[17:0] : read_a[17:0];
  assign data_out_b = DATA_WIDTH_B == 36 ? read_b[35:18] : read_b[17:0];
  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
                   DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = data_out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
                   DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = data_out_b;

  function automatic bit width_supported(input int width);
    return width == 1 || width == 2 || width == 4 || width == 9 || width == 18 || width == 36;
  endfunction

  // Refuse settings the model does not cover
  initial begin
    if (!width_supported(DATA_WIDTH_A) || !width_supported(DATA_WIDTH_B)
        || (DATA_WIDTH_A % 9 == 0) != (DATA_WIDTH_B % 9 == 0))
      $fatal(1, "DP16KD model: widths %0d and %0d are not covered", DATA_WIDTH_A, DATA_WIDTH_B);
    if (DATA_WIDTH_B == 36 && DATA_WIDTH_A != 36)
      $fatal(1, "DP16KD model: a 36-bit read needs a 36-bit write port");
    if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG")
      $fatal(1, "DP16KD model: output registers are not covered");
    if (RESETMODE != "SYNC" && RESETMODE != "ASYNC")
      $fatal(1, "DP16KD model: reset mode %0s is not covered", RESETMODE);
    if (CSDECODE_A != "0b000" || CSDECODE_B != "0b000")
      $fatal(1, "DP16KD model: chip select decode other than 0b000 is not covered");
    if (!NINE_BIT && |INITIAL_ROWS)
      $fatal(1, "DP16KD model: initial values at widths 1 to 4 are not covered");
  end

  // Load the initial values, 16 rows of 18 bits in each 320-bit word
  initial
    for (int row = 0; row < 1024; row++)
      if (NINE_BIT)
        memory[row / 2][(row % 2) * 18 +: 18] = INITIAL_ROWS[320 * (row / 16) + 20 * (row % 16) +: 18];
      else if (row < 512)
        memory[row] = '0;

  function automatic int word_index(input logic [13:0] address, input int width);
    case (width)
      1:       return int'(address);
      2:       return int'(address[13:1]);
      4:       return int'(address[13:2]);
      9:       return int'(address[13:3]);
      18:      return int'(address[13:4]);
      default: return int'(address[13:5]);
    endcase
  endfunction

  // Byte enables take the low address pins at 18 and 36 bits
  function automatic logic [3:0] byte_enables(input logic [13:0] address, input int width);
    case (width)
      18:      return {2'b00, address[1:0]};
      36:      return address[3:0];
      default: return 4'b1111;
    endcase
  endfunction

  // Each port reads the store as it was before the edge, so a read on one
  // port of a word that the other port writes at the same edge returns the
  // old word.
  always @(posedge clock_a or posedge async_reset_a) begin : port_a
    int          bit_offset;
    logic [35:0] stored, incoming, merged, width_mask;
    logic [3:0]  enables;

    bit_offset = word_index(address_a, DATA_WIDTH_A) * DATA_WIDTH_A;
    stored     = memory[bit_offset / ROW_BITS] >> (bit_offset % ROW_BITS);
    incoming   = DATA_WIDTH_A == 36 ? {data_in_b, data_in_a} : {18'b0, data_in_a};
    enables    = byte_enables(address_a, DATA_WIDTH_A);
    width_mask = (36'b1 << DATA_WIDTH_A) - 36'b1;
    merged     = stored;
    for (int part = 0; part < 4; part++)
      if (enables[part] && 9 * part < DATA_WIDTH_A)
        merged[9 * part +: 9] = incoming[9 * part +: 9];
    if (DATA_WIDTH_A < 9)
      merged = incoming;

    if (async_reset_a)
      read_a <= '0;
    else if (select_a == 3'b000) begin
      if (RSTA)
        read_a <= '0;
      else if (CEA && WEA) begin
        if (DATA_WIDTH_A < 9)
          memory[bit_offset / ROW_BITS][bit_offset % ROW_BITS +: DATA_WIDTH_A] <= incoming[DATA_WIDTH_A-1:0];
        else
          for (int part = 0; part < DATA_WIDTH_A / 9; part++)
            if (enables[part])
              memory[bit_offset / ROW_BITS][bit_offset % ROW_BITS + 9 * part +: 9] <= incoming[9 * part +: 9];
        if (WRITEMODE_A == "WRITETHROUGH")
          read_a <= merged & width_mask;
        else if (WRITEMODE_A == "READBEFOREWRITE")
          read_a <= stored & width_mask;
      end else if (CEA)
        read_a <= stored & width_mask;
    end
  end

  always @(posedge clock_b or posedge async_reset_b) begin : port_b
    int          bit_offset;
    logic [35:0] stored, incoming, merged, width_mask;
    logic [3:0]  enables;

    bit_offset = word_index(address_b, DATA_WIDTH_B) * DATA_WIDTH_B;
    stored     = memory[bit_offset / ROW_BITS] >> (bit_offset % ROW_BITS);
    incoming   = {18'b0, data_in_b};
    enables    = byte_enables(address_b, DATA_WIDTH_B);
    width_mask = (36'b1 << DATA_WIDTH_B) - 36'b1;
    merged     = stored;
    for (int part = 0; part < 4; part++)
      if (enables[part] && 9 * part < DATA_WIDTH_B)
        merged[9 * part +: 9] = incoming[9 * part +: 9];
    if (DATA_WIDTH_B < 9)
      merged = incoming;

    // a 36-bit port B only reads, because its write data pins carry port A's
    if (async_reset_b)
      read_b <= '0;
    else if (select_b == 3'b000) begin
      if (RSTB)
        read_b <= '0;
      else if (CEB && WEB && DATA_WIDTH_B < 36) begin
        if (DATA_WIDTH_B < 9)
          memory[bit_offset / ROW_BITS][bit_offset % ROW_BITS +: DATA_WIDTH_B] <= incoming[DATA_WIDTH_B-1:0];
        else
          for (int part = 0; part < DATA_WIDTH_B / 9; part++)
            if (enables[part])
              memory[bit_offset / ROW_BITS][bit_offset % ROW_BITS + 9 * part +: 9] <= incoming[9 * part +: 9];
        if (WRITEMODE_B == "WRITETHROUGH")
          read_b <= merged & width_mask;
        else if (WRITEMODE_B == "READBEFOREWRITE")
          read_b <= stored & width_mask;
      end else if (CEB)
        read_b <= stored & width_mask;
    end
  end
endmodule
