rtl/common/hqos_pkg.sv
rtl/common/secded_pkg.sv
rtl/common/secded_encode.sv
rtl/common/secded_decode.sv
rtl/common/tmr_vote.sv
rtl/common/sync_bits.sv
rtl/buffer/buffer_async_fifo.sv
rtl/buffer/buffer_pkg.sv
rtl/buffer/buffer_fifo_control_copy.sv
rtl/buffer/buffer_ecc_fifo.sv
rtl/buffer/buffer_cells_copy.sv
rtl/buffer/buffer_cells.sv
rtl/buffer/buffer_charge_copy.sv
rtl/buffer/buffer_charge.sv
rtl/buffer/buffer_write_copy.sv
rtl/buffer/buffer_write.sv
rtl/buffer/buffer_read_copy.sv
rtl/buffer/buffer_read.sv
rtl/buffer/buffer_return_copy.sv
rtl/buffer/buffer_return.sv
rtl/buffer/buffer_arbiter_copy.sv
rtl/buffer/buffer_arbiter.sv
rtl/buffer/buffer_registers_copy.sv
rtl/buffer/buffer_registers.sv
rtl/buffer/sram_output_pad.sv
rtl/buffer/sram_data_pad.sv
rtl/buffer/sram_controller_copy.sv
rtl/buffer/sram_controller.sv
rtl/buffer/buffer_manager.sv
