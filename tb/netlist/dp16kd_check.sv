// Block RAM model check

`timescale 1ps / 1ps

module dp16kd_check;
  logic        clock = 1'b0;
  int          failures = 0;

  always #5000 clock = !clock;

  // 18-bit true dual port, write-through on A, read-before-write on B
  logic [17:0] wide_in_a = '0, wide_in_b = '0, wide_out_a, wide_out_b;
  logic [13:0] wide_address_a = '0, wide_address_b = '0;
  logic        wide_write_a = 1'b0, wide_write_b = 1'b0, wide_reset = 1'b0;

  DP16KD #(.DATA_WIDTH_A(18), .DATA_WIDTH_B(18), .WRITEMODE_A("WRITETHROUGH"),
           .WRITEMODE_B("READBEFOREWRITE"), .INITVAL_00(320'h00000_00000_12345)) dual (
    .DIA17(wide_in_a[17]), .DIA16(wide_in_a[16]), .DIA15(wide_in_a[15]), .DIA14(wide_in_a[14]),
    .DIA13(wide_in_a[13]), .DIA12(wide_in_a[12]), .DIA11(wide_in_a[11]), .DIA10(wide_in_a[10]),
    .DIA9(wide_in_a[9]), .DIA8(wide_in_a[8]), .DIA7(wide_in_a[7]), .DIA6(wide_in_a[6]),
    .DIA5(wide_in_a[5]), .DIA4(wide_in_a[4]), .DIA3(wide_in_a[3]), .DIA2(wide_in_a[2]),
    .DIA1(wide_in_a[1]), .DIA0(wide_in_a[0]),
    .ADA13(wide_address_a[13]), .ADA12(wide_address_a[12]), .ADA11(wide_address_a[11]),
    .ADA10(wide_address_a[10]), .ADA9(wide_address_a[9]), .ADA8(wide_address_a[8]),
    .ADA7(wide_address_a[7]), .ADA6(wide_address_a[6]), .ADA5(wide_address_a[5]),
    .ADA4(wide_address_a[4]), .ADA3(wide_address_a[3]), .ADA2(wide_address_a[2]),
    .ADA1(wide_address_a[1]), .ADA0(wide_address_a[0]),
    .CEA(1'b1), .OCEA(1'b1), .CLKA(clock), .WEA(wide_write_a), .RSTA(wide_reset),
    .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
    .DOA17(wide_out_a[17]), .DOA16(wide_out_a[16]), .DOA15(wide_out_a[15]), .DOA14(wide_out_a[14]),
    .DOA13(wide_out_a[13]), .DOA12(wide_out_a[12]), .DOA11(wide_out_a[11]), .DOA10(wide_out_a[10]),
    .DOA9(wide_out_a[9]), .DOA8(wide_out_a[8]), .DOA7(wide_out_a[7]), .DOA6(wide_out_a[6]),
    .DOA5(wide_out_a[5]), .DOA4(wide_out_a[4]), .DOA3(wide_out_a[3]), .DOA2(wide_out_a[2]),
    .DOA1(wide_out_a[1]), .DOA0(wide_out_a[0]),
    .DIB17(wide_in_b[17]), .DIB16(wide_in_b[16]), .DIB15(wide_in_b[15]), .DIB14(wide_in_b[14]),
    .DIB13(wide_in_b[13]), .DIB12(wide_in_b[12]), .DIB11(wide_in_b[11]), .DIB10(wide_in_b[10]),
    .DIB9(wide_in_b[9]), .DIB8(wide_in_b[8]), .DIB7(wide_in_b[7]), .DIB6(wide_in_b[6]),
    .DIB5(wide_in_b[5]), .DIB4(wide_in_b[4]), .DIB3(wide_in_b[3]), .DIB2(wide_in_b[2]),
    .DIB1(wide_in_b[1]), .DIB0(wide_in_b[0]),
    .ADB13(wide_address_b[13]), .ADB12(wide_address_b[12]), .ADB11(wide_address_b[11]),
    .ADB10(wide_address_b[10]), .ADB9(wide_address_b[9]), .ADB8(wide_address_b[8]),
    .ADB7(wide_address_b[7]), .ADB6(wide_address_b[6]), .ADB5(wide_address_b[5]),
    .ADB4(wide_address_b[4]), .ADB3(wide_address_b[3]), .ADB2(wide_address_b[2]),
    .ADB1(wide_address_b[1]), .ADB0(wide_address_b[0]),
    .CEB(1'b1), .OCEB(1'b1), .CLKB(clock), .WEB(wide_write_b), .RSTB(1'b0),
    .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
    .DOB17(wide_out_b[17]), .DOB16(wide_out_b[16]), .DOB15(wide_out_b[15]), .DOB14(wide_out_b[14]),
    .DOB13(wide_out_b[13]), .DOB12(wide_out_b[12]), .DOB11(wide_out_b[11]), .DOB10(wide_out_b[10]),
    .DOB9(wide_out_b[9]), .DOB8(wide_out_b[8]), .DOB7(wide_out_b[7]), .DOB6(wide_out_b[6]),
    .DOB5(wide_out_b[5]), .DOB4(wide_out_b[4]), .DOB3(wide_out_b[3]), .DOB2(wide_out_b[2]),
    .DOB1(wide_out_b[1]), .DOB0(wide_out_b[0])
  );

  // 36-bit write port A, 9-bit read port B
  logic [35:0] packed_in = '0;
  logic [8:0]  narrow_out;
  logic [13:0] packed_address = '0, narrow_address = '0;
  logic [3:0]  packed_enables = '0;
  logic [17:0] unused_out_a, unused_out_b;

  DP16KD #(.DATA_WIDTH_A(36), .DATA_WIDTH_B(9)) pseudo (
    .DIA17(packed_in[17]), .DIA16(packed_in[16]), .DIA15(packed_in[15]), .DIA14(packed_in[14]),
    .DIA13(packed_in[13]), .DIA12(packed_in[12]), .DIA11(packed_in[11]), .DIA10(packed_in[10]),
    .DIA9(packed_in[9]), .DIA8(packed_in[8]), .DIA7(packed_in[7]), .DIA6(packed_in[6]),
    .DIA5(packed_in[5]), .DIA4(packed_in[4]), .DIA3(packed_in[3]), .DIA2(packed_in[2]),
    .DIA1(packed_in[1]), .DIA0(packed_in[0]),
    .ADA13(packed_address[13]), .ADA12(packed_address[12]), .ADA11(packed_address[11]),
    .ADA10(packed_address[10]), .ADA9(packed_address[9]), .ADA8(packed_address[8]),
    .ADA7(packed_address[7]), .ADA6(packed_address[6]), .ADA5(packed_address[5]),
    .ADA4(1'b0), .ADA3(packed_enables[3]), .ADA2(packed_enables[2]),
    .ADA1(packed_enables[1]), .ADA0(packed_enables[0]),
    .CEA(1'b1), .OCEA(1'b0), .CLKA(clock), .WEA(1'b1), .RSTA(1'b0),
    .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
    .DOA17(unused_out_a[17]), .DOA16(unused_out_a[16]), .DOA15(unused_out_a[15]),
    .DOA14(unused_out_a[14]), .DOA13(unused_out_a[13]), .DOA12(unused_out_a[12]),
    .DOA11(unused_out_a[11]), .DOA10(unused_out_a[10]), .DOA9(unused_out_a[9]),
    .DOA8(unused_out_a[8]), .DOA7(unused_out_a[7]), .DOA6(unused_out_a[6]), .DOA5(unused_out_a[5]),
    .DOA4(unused_out_a[4]), .DOA3(unused_out_a[3]), .DOA2(unused_out_a[2]), .DOA1(unused_out_a[1]),
    .DOA0(unused_out_a[0]),
    .DIB17(packed_in[35]), .DIB16(packed_in[34]), .DIB15(packed_in[33]), .DIB14(packed_in[32]),
    .DIB13(packed_in[31]), .DIB12(packed_in[30]), .DIB11(packed_in[29]), .DIB10(packed_in[28]),
    .DIB9(packed_in[27]), .DIB8(packed_in[26]), .DIB7(packed_in[25]), .DIB6(packed_in[24]),
    .DIB5(packed_in[23]), .DIB4(packed_in[22]), .DIB3(packed_in[21]), .DIB2(packed_in[20]),
    .DIB1(packed_in[19]), .DIB0(packed_in[18]),
    .ADB13(narrow_address[13]), .ADB12(narrow_address[12]), .ADB11(narrow_address[11]),
    .ADB10(narrow_address[10]), .ADB9(narrow_address[9]), .ADB8(narrow_address[8]),
    .ADB7(narrow_address[7]), .ADB6(narrow_address[6]), .ADB5(narrow_address[5]),
    .ADB4(narrow_address[4]), .ADB3(narrow_address[3]), .ADB2(1'b0), .ADB1(1'b0), .ADB0(1'b0),
    .CEB(1'b1), .OCEB(1'b1), .CLKB(clock), .WEB(1'b0), .RSTB(1'b0),
    .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
    .DOB17(unused_out_b[17]), .DOB16(unused_out_b[16]), .DOB15(unused_out_b[15]),
    .DOB14(unused_out_b[14]), .DOB13(unused_out_b[13]), .DOB12(unused_out_b[12]),
    .DOB11(unused_out_b[11]), .DOB10(unused_out_b[10]), .DOB9(unused_out_b[9]),
    .DOB8(narrow_out[8]), .DOB7(narrow_out[7]), .DOB6(narrow_out[6]), .DOB5(narrow_out[5]),
    .DOB4(narrow_out[4]), .DOB3(narrow_out[3]), .DOB2(narrow_out[2]), .DOB1(narrow_out[1]),
    .DOB0(narrow_out[0])
  );

  task automatic expect_value(input string what, input logic [35:0] value, input logic [35:0] wanted);
    if (value !== wanted) begin
      failures++;
      $display("dp16kd: %s reads %h, expected %h", what, value, wanted);
    end
  endtask

  task automatic edge_passes();
    @(posedge clock);
    #1000;
  endtask

  initial begin
    #2000;

    // initial value of row 0, then a write-through of both bytes
    wide_address_a = 14'd0 << 4;
    edge_passes();
    expect_value("initial row 0", wide_out_a, 18'h12345);
    wide_address_a = (14'd5 << 4) | 14'b11;
    wide_in_a      = 18'h2ABCD;
    wide_write_a   = 1'b1;
    edge_passes();
    expect_value("write-through", wide_out_a, 18'h2ABCD);

    // one byte enable, read-before-write on B
    wide_address_a = (14'd5 << 4) | 14'b01;
    wide_in_a      = 18'h00011;
    edge_passes();
    wide_write_a   = 1'b0;
    wide_address_b = (14'd5 << 4) | 14'b11;
    wide_in_b      = 18'h3FFFF;
    wide_write_b   = 1'b1;
    edge_passes();
    expect_value("byte write then read-before-write", wide_out_b, 18'h2AA11);
    wide_write_b   = 1'b0;
    edge_passes();
    expect_value("read after B write", wide_out_b, 18'h3FFFF);

    // old word across ports at the same edge
    wide_address_a = 14'd5 << 4;
    wide_address_b = (14'd5 << 4) | 14'b11;
    wide_in_b      = 18'h01234;
    wide_write_b   = 1'b1;
    edge_passes();
    expect_value("cross-port read at a write", wide_out_a, 18'h3FFFF);
    wide_write_b   = 1'b0;

    // output reset
    wide_reset = 1'b1;
    edge_passes();
    expect_value("reset output", wide_out_a, 18'h0);
    wide_reset = 1'b0;

    // 36-bit words read back as four 9-bit words, lowest address low
    packed_address = 14'd3 << 5;
    packed_enables = 4'b1111;
    packed_in      = {9'h1A1, 9'h0B2, 9'h1C3, 9'h0D4};
    edge_passes();
    packed_enables = 4'b0100;
    packed_in      = {9'h000, 9'h155, 9'h000, 9'h000};
    edge_passes();
    packed_enables = 4'b0000;
    for (int part = 0; part < 4; part++) begin
      narrow_address = 14'((3 * 4 + part) << 3);
      edge_passes();
      expect_value($sformatf("9-bit word %0d", part), narrow_out,
                   part == 0 ? 9'h0D4 : part == 1 ? 9'h1C3 : part == 2 ? 9'h155 : 9'h1A1);
    end

    if (failures == 0)
      $display("dp16kd: PASS");
    else
      $display("dp16kd: FAIL (%0d failed checks)", failures);
    $finish;
  end
endmodule
