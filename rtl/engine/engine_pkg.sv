// Beam engine records and arithmetic

package engine_pkg;
  import hqos_pkg::*;

  // RAM geometry
  localparam int QUEUE_DEPTH          = 1024;
  localparam int QUEUE_ADDRESS_WIDTH  = 10;
  localparam int NODE_ADDRESS_WIDTH   = 9;
  localparam int BITMAP_ADDRESS_WIDTH = 8;
  localparam int QUEUE_DATA_WIDTH     = 107;
  localparam int BITMAP_DATA_WIDTH    = 16;

  // beam limits
  localparam int FIFO_WORDS        = 512;
  localparam int LINK_RETURN_DEPTH = 64;
  localparam int LINK_ADDRESS_WIDTH = 6;
  localparam int EPOCH_WIDTH       = 11;

  // error address RAM codes
  localparam logic [1:0] RAM_QUEUE  = 2'd0;
  localparam logic [1:0] RAM_NODE   = 2'd1;
  localparam logic [1:0] RAM_BITMAP = 2'd2;
  localparam logic [1:0] RAM_LINK   = 2'd3;

  typedef struct packed {
    logic          waiting;
    queue_record_t record;
  } queue_word_t;

  typedef struct packed {
    logic [QUANTUM_WIDTH-1:0] quantum;
    logic [QUANTUM_WIDTH-1:0] class_quantum_3;
    logic [QUANTUM_WIDTH-1:0] class_quantum_2;
    logic [QUANTUM_WIDTH-1:0] class_quantum_1;
    logic [GROUP_WIDTH-1:0]   parent_group;
    logic                     in_use;
    logic [TERMINAL_WIDTH-1:0] terminal_id;
    logic [DEFICIT_WIDTH-1:0] deficit;
    logic [15:0]              cells;
    logic [CLASSES-1:0]       eligible;
    logic [CLASSES-1:0]       backlogged;
    logic                     class_current_valid;
    logic [CLASS_WIDTH-1:0]   class_current;
    logic [CLASS_WIDTH-1:0]   class_pointer;
  } terminal_word_t;

  // effective DRR quantum
  function automatic logic [DEFICIT_WIDTH-1:0] effective_quantum(input logic [QUANTUM_WIDTH-1:0] quantum);
    if (quantum < QUANTUM_WIDTH'(MIN_QUANTUM))
      return DEFICIT_WIDTH'(MIN_QUANTUM);
    return DEFICIT_WIDTH'(quantum);
  endfunction

  // deficit plus effective quantum, saturating
  function automatic logic [DEFICIT_WIDTH-1:0] add_quantum(input logic [DEFICIT_WIDTH-1:0] deficit,
                                                          input logic [QUANTUM_WIDTH-1:0] quantum);
    logic [DEFICIT_WIDTH:0] sum;
    sum = {1'b0, deficit} + {1'b0, effective_quantum(quantum)};
    return sum[DEFICIT_WIDTH] ? '1 : sum[DEFICIT_WIDTH-1:0];
  endfunction

  // lowest set bit, {found, index}
  function automatic logic [4:0] lowest_bit(input logic [15:0] mask);
    logic [4:0] result;
    result = 5'd0;
    for (int k = 15; k >= 0; k--)
      if (mask[k])
        result = {1'b1, 4'(k)};
    return result;
  endfunction

  // first set bit at or after start, circular, {found, index}
  function automatic logic [4:0] first_from(input logic [15:0] mask, input logic [3:0] start);
    logic [15:0] upper;
    logic [4:0]  low;
    upper = mask & (16'hFFFF << start);
    low   = lowest_bit((upper != '0) ? upper : mask);
    return {low[4], low[4] ? low[3:0] : start};
  endfunction

  // A current class that waits for its link return holds classes 1 to 3 back, so only
  // class 0 can make such a terminal ready.
  function automatic logic terminal_ready(input logic [3:0] eligible, input logic class_valid,
                                          input logic [1:0] class_id);
    if (eligible[0])
      return 1'b1;
    if (class_valid)
      return eligible[class_id];
    return eligible[3:1] != '0;
  endfunction

  // class after c among 1..3
  function automatic logic [1:0] next_class(input logic [1:0] class_id);
    return (class_id == 2'd3) ? 2'd1 : class_id + 2'd1;
  endfunction

  // first eligible class among 1..3 at or after pointer, {found, class}
  function automatic logic [2:0] class_from(input logic [3:0] eligible, input logic [1:0] pointer);
    logic [1:0] candidate;
    logic [2:0] result;
    candidate = (pointer == 2'd0) ? 2'd1 : pointer;
    result    = 3'd0;
    for (int k = 0; k < 3; k++) begin
      if (!result[2] && ((eligible >> candidate) & 4'd1) != 4'd0)
        result = {1'b1, candidate};
      candidate = next_class(candidate);
    end
    return result;
  endfunction

  // Gray count to binary
  function automatic logic [15:0] gray_to_binary(input logic [15:0] gray);
    logic [15:0] binary;
    binary[15] = gray[15];
    for (int k = 14; k >= 0; k--)
      binary[k] = binary[k+1] ^ gray[k];
    return binary;
  endfunction
endpackage
