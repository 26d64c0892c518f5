// Engine group RAM and register paths

// banked RAM rows, beam lane in the upper address bits
`define ENGINE_QUEUE_ROW(lane, queue)   ((lane) * 1024 + (queue))
`define ENGINE_NODE_ROW(lane, slot)     ((lane) * 256 + (slot))

`define ENGINE_QUEUE_WORD(row)          dut.queue_ram.block.memory[row]
`define ENGINE_NODE_WORD(row)           dut.terminal_ram.block.memory[row]

// copy A's per-beam shaper views, present with the upset hooks
`define ENGINE_BEAM_TOKENS(lane)        dut.copy_a.beam_tokens[lane]
`define ENGINE_BEAM_BURST(lane)         dut.copy_a.beam_burst[lane]

// the same RAMs in the baseline RTL of run.sh equivalence
`define ENGINE_BASELINE_QUEUE_WORD(row) baseline.queue_ram.block.memory[row]
`define ENGINE_BASELINE_NODE_WORD(row)  baseline.terminal_ram.block.memory[row]
