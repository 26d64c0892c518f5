// Dual-clock command FIFO

// Same Gray-pointer scheme as the common dual-clock FIFO, with the read side
// deciding emptiness by comparing Gray pointers directly and the write level
// registered, so that neither side has a pointer conversion in front of its
// read enable. The FIFO keeps its own hierarchy, so synthesis maps each side
// by the FIFO's own depth and not stretched to the deepest logic of the unit
// around it.
(* keep_hierarchy *)
module buffer_async_fifo #(
  parameter int WIDTH        = 64,
  parameter int ADDR_WIDTH   = 5,
  parameter int OUTPUT_PARTS = 1
) (
  input  logic                write_clk,
  input  logic                write_reset,
  input  logic                write_valid,
  input  logic [WIDTH-1:0]    write_data,
  output logic [ADDR_WIDTH:0] write_level,

  input  logic                read_clk,
  input  logic                read_reset,
  input  logic                read_ready,
  output logic                read_valid,
  output logic [WIDTH-1:0]    read_data
);
  logic [ADDR_WIDTH:0] write_binary, write_gray, read_gray_at_write;
  logic [ADDR_WIDTH:0] read_gray, write_gray_at_read;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ADDR_WIDTH:0] read_binary;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                read_take;

  function automatic logic [ADDR_WIDTH:0] to_gray(input logic [ADDR_WIDTH:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [ADDR_WIDTH:0] from_gray(input logic [ADDR_WIDTH:0] value);
    logic [ADDR_WIDTH:0] binary;
    binary[ADDR_WIDTH] = value[ADDR_WIDTH];
    for (int i = ADDR_WIDTH - 1; i >= 0; i--)
      binary[i] = binary[i+1] ^ value[i];
    return binary;
  endfunction

  // write side, the writer keeps its own margin against the level
  logic write_word;

  assign write_word = write_valid && !write_reset;

  always_ff @(posedge write_clk) begin
    if (write_reset) begin
      write_binary <= '0;
      write_gray   <= '0;
      write_level  <= '0;
    end else begin
      if (write_valid) begin
        write_binary <= write_binary + 1'b1;
        write_gray   <= to_gray(write_binary + 1'b1);
      end
      write_level <= write_binary + (ADDR_WIDTH+1)'(write_valid) - from_gray(read_gray_at_write);
    end
  end

  sync_bits #(.WIDTH(ADDR_WIDTH + 1)) read_pointer_sync (
    .clk     (write_clk),
    .async_in(read_gray),
    .sync_out(read_gray_at_write)
  );

  // read side with a registered output word
  sync_bits #(.WIDTH(ADDR_WIDTH + 1)) write_pointer_sync (
    .clk     (read_clk),
    .async_in(write_gray),
    .sync_out(write_gray_at_read)
  );

  // The pointer after the next one is kept ready, so a take only selects
  // registers and no increment stands behind it.
  logic [ADDR_WIDTH:0] read_binary_plus;
  logic [ADDR_WIDTH:0] read_gray_plus;

  logic unread;

  buffer_pointer_compare #(.WIDTH(ADDR_WIDTH + 1)) read_compare (
    .first(write_gray_at_read), .second(read_gray), .differ(unread)
  );

  assign read_take = unread && (!read_valid || read_ready);

  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      read_binary      <= '0;
      read_gray        <= '0;
      read_binary_plus <= (ADDR_WIDTH+1)'(1);
      read_gray_plus   <= to_gray((ADDR_WIDTH+1)'(1));
      read_valid       <= 1'b0;
    end else begin
      if (read_ready)
        read_valid <= 1'b0;
      if (read_take) begin
        read_binary      <= read_binary_plus;
        read_gray        <= read_gray_plus;
        read_binary_plus <= read_binary_plus + 1'b1;
        read_gray_plus   <= to_gray(read_binary_plus + 1'b1);
        read_valid       <= 1'b1;
      end
    end
  end

  // A word in fabric RAM can be kept in parts, each with its own copy of the
  // read address and its own take, so that no single net reaches every bit
  // of a wide word. A block RAM keeps one word and the one enable of its
  // output register.
  if (OUTPUT_PARTS == 1) begin : output_whole
    logic [WIDTH-1:0] storage [1 << ADDR_WIDTH];

    always_ff @(posedge write_clk)
      if (write_word)
        storage[write_binary[ADDR_WIDTH-1:0]] <= write_data;

    always_ff @(posedge read_clk)
      if (read_take)
        read_data <= storage[read_binary[ADDR_WIDTH-1:0]];
  end else begin : output_split
    for (genvar p = 0; p < OUTPUT_PARTS; p++) begin : output_parts
      localparam int LOW  = p * WIDTH / OUTPUT_PARTS;
      localparam int HIGH = (p + 1) * WIDTH / OUTPUT_PARTS;

      logic [HIGH-LOW-1:0]   storage [1 << ADDR_WIDTH];
      logic [HIGH-LOW-1:0]   part;
      logic [ADDR_WIDTH-1:0] part_address;
      logic                  part_take;

      always_ff @(posedge write_clk)
        if (write_word)
          storage[write_binary[ADDR_WIDTH-1:0]] <= write_data[HIGH-1:LOW];

      buffer_read_part #(.ADDR_WIDTH(ADDR_WIDTH)) reader (
        .clk(read_clk), .reset(read_reset), .write_gray(write_gray_at_read), .read_gray,
        .next_address(read_binary_plus[ADDR_WIDTH-1:0]), .read_valid, .read_ready,
        .take(part_take), .address(part_address)
      );

      always_ff @(posedge read_clk)
        if (part_take)
          part <= storage[part_address];

      assign read_data[HIGH-1:LOW] = part;
    end
  end
endmodule

// Pointer compare of the dual-clock FIFO
// The compare has a module of its own, so that synthesis maps it for depth
// alone and the take behind it stays one gate, whatever else the FIFO holds.
/* verilator lint_off DECLFILENAME */
(* keep_hierarchy *)
module buffer_pointer_compare #(
  parameter int WIDTH = 6
) (
  input  logic [WIDTH-1:0] first,
  input  logic [WIDTH-1:0] second,
  output logic             differ
);
  assign differ = first != second;
endmodule

// Read of one part of the dual-clock FIFO's output word
// Each part has its own compare, take and read address, which synthesis
// keeps apart because they sit in a module of their own, so they are formed
// beside the part that they load. The address follows the read pointer.
(* keep_hierarchy *)
module buffer_read_part #(
  parameter int ADDR_WIDTH = 5
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic [ADDR_WIDTH:0]   write_gray,
  input  logic [ADDR_WIDTH:0]   read_gray,
  input  logic [ADDR_WIDTH-1:0] next_address,
  input  logic                  read_valid,
  input  logic                  read_ready,
  output logic                  take,
  output logic [ADDR_WIDTH-1:0] address
);
  assign take = write_gray != read_gray && (!read_valid || read_ready);

  always_ff @(posedge clk)
    if (reset)
      address <= '0;
    else if (take)
      address <= next_address;
endmodule
/* verilator lint_on DECLFILENAME */
