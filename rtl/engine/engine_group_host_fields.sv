// Host read fields of the engine group RAMs

module engine_group_host_fields
  import hqos_pkg::*;
  import engine_pkg::*;
  import engine_group_pkg::*;
(
  input  logic [16:0]                    host_address,
  input  logic [TERMINAL_DATA_WIDTH-1:0] terminal_read_data,
  input  logic [GROUP_DATA_WIDTH-1:0]    group_read_data,
  input  logic [QUEUE_DATA_WIDTH-1:0]    queue_read_data,
  output logic [31:0]                    field_data
);
  terminal_word_t terminal;
  group_record_t  group;
  queue_word_t    queue_entry;
  logic [31:0]    terminal_field;
  logic [31:0]    group_field;
  logic [31:0]    queue_field;

  assign terminal    = terminal_word_t'(terminal_read_data);
  assign group       = group_record_t'(group_read_data);
  assign queue_entry = queue_word_t'(queue_read_data);

  always_comb
    case (host_address[3:0])
      4'd0:    terminal_field = 32'(terminal.quantum);
      4'd1:    terminal_field = 32'(terminal.parent_group);
      4'd2:    terminal_field = 32'(terminal.in_use);
      4'd3:    terminal_field = 32'(terminal.terminal_id);
      4'd4:    terminal_field = 32'(terminal.class_quantum_1);
      4'd5:    terminal_field = 32'(terminal.class_quantum_2);
      4'd6:    terminal_field = 32'(terminal.class_quantum_3);
      4'd8:    terminal_field = 32'(terminal.deficit);
      4'd9:    terminal_field = 32'(terminal.cells);
      4'd10:   terminal_field = {18'd0, terminal.backlogged, terminal.class_pointer, 1'b0,
                                 terminal.class_current, terminal.class_current_valid, terminal.eligible};
      default: terminal_field = 32'd0;
    endcase

  always_comb
    case (host_address[2:0])
      3'd0:    group_field = 32'(group.increment);
      3'd1:    group_field = 32'(group.burst);
      3'd2:    group_field = group.tokens[36:5];
      3'd3:    group_field = {8'd0, group.pointer, 6'd0, group.waiting, group.current_valid, group.current};
      3'd4:    group_field = 32'(group.summary);
      default: group_field = 32'd0;
    endcase

  always_comb
    case (host_address[2:0])
      3'd0:    queue_field = {15'd0, queue_entry.waiting, queue_entry.record.packets};
      3'd1:    queue_field = 32'(queue_entry.record.bytes);
      3'd2:    queue_field = {1'b0, queue_entry.record.head_length, queue_entry.record.head};
      3'd3:    queue_field = 32'(queue_entry.record.tail);
      3'd4:    queue_field = 32'(queue_entry.record.deficit);
      default: queue_field = 32'd0;
    endcase

  // queue records from 0x10000, groups from 0x00100, terminals from 0x01000
  always_comb
    if (host_address[16])
      field_data = queue_field;
    else if (host_address[16:8] == 9'd1)
      field_data = group_field;
    else
      field_data = terminal_field;
endmodule
