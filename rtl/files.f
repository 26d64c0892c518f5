# Design sources in elaboration order
rtl/common/hqos_pkg.sv
rtl/common/secded_pkg.sv
rtl/common/secded_encode.sv
rtl/common/secded_decode.sv
rtl/common/tmr_vote.sv
rtl/common/sync_bits.sv
rtl/top/ecp5_cells.sv
rtl/buffer/ecp5_bb_stub.sv
rtl/host/host_pkg.sv
rtl/ingress/ingress_pkg.sv
rtl/buffer/buffer_pkg.sv
rtl/engine/engine_pkg.sv
rtl/engine/engine_group_pkg.sv
rtl/framer/framer_pkg.sv
rtl/top/reset_pkg.sv
rtl/buffer/buffer_arbiter.sv
rtl/buffer/buffer_arbiter_copy.sv
rtl/buffer/buffer_async_fifo.sv
rtl/buffer/buffer_cells.sv
rtl/buffer/buffer_cells_copy.sv
rtl/buffer/buffer_charge.sv
rtl/buffer/buffer_charge_copy.sv
rtl/buffer/buffer_ecc_fifo.sv
rtl/buffer/buffer_fifo_control_copy.sv
rtl/buffer/buffer_manager.sv
rtl/buffer/buffer_read.sv
rtl/buffer/buffer_read_copy.sv
rtl/buffer/buffer_registers.sv
rtl/buffer/buffer_registers_copy.sv
rtl/buffer/buffer_return.sv
rtl/buffer/buffer_return_copy.sv
rtl/buffer/buffer_write.sv
rtl/buffer/buffer_write_copy.sv
rtl/buffer/sram_controller.sv
rtl/buffer/sram_controller_copy.sv
rtl/buffer/sram_data_pad.sv
rtl/buffer/sram_output_pad.sv
rtl/engine/engine_ram.sv
rtl/engine/engine_group_link_fifo.sv
rtl/engine/engine_group_host_fields.sv
rtl/engine/engine_group_copy.sv
rtl/engine/engine_group.sv
rtl/framer/beam_credit_copy.sv
rtl/framer/beam_framer.sv
rtl/framer/beam_framer_core_copy.sv
rtl/framer/beam_framer_tx_copy.sv
rtl/framer/beam_link_out.sv
rtl/framer/descriptor_ram.sv
rtl/host/dispatch_copy.sv
rtl/host/dispatcher.sv
rtl/host/error_gather.sv
rtl/host/host_bridge.sv
rtl/host/host_bridge_copy.sv
rtl/host/host_interface.sv
rtl/host/map_decode.sv
rtl/host/map_ram.sv
rtl/host/register_copy.sv
rtl/host/register_file.sv
rtl/host/spi_target.sv
rtl/host/syndrome_check.sv
rtl/ingress/ingress_datapath.sv
rtl/ingress/ingress_fifo.sv
rtl/ingress/ingress_io.sv
rtl/ingress/ingress_link_copy.sv
rtl/ingress/ingress_monitor_copy.sv
rtl/ingress/ingress_output.sv
rtl/ingress/ingress_receiver.sv
rtl/ingress/ingress_sync_vote.sv
rtl/top/gigue_hqos_top.sv
rtl/top/reset_control.sv
rtl/top/reset_control_copy.sv
