rtl/srr_pkg.sv
rtl/srr_top_pkg.sv
rtl/srr_clock_gate.sv
rtl/srr_queue_ram.sv
rtl/srr_reset_sync.sv
rtl/srr_sync.sv
rtl/srr_tile.sv
rtl/srr_tile_dispatch.sv
rtl/srr_tile_input_buffer.sv
rtl/srr_tile_loop.sv
rtl/srr_tile_recirc_buffer.sv
rtl/srr_tile_test.sv
rtl/srr_top.sv
rtl/srr_top_apb.sv
rtl/srr_top_arbiter.sv
rtl/srr_top_config_core.sv
rtl/srr_top_config_pclk.sv
rtl/srr_top_distribution.sv
rtl/srr_top_fp16_compare.sv
rtl/srr_top_mbist.sv
rtl/srr_top_neighbour.sv
rtl/srr_top_port.sv
rtl/srr_top_slot.sv
rtl/srr_top_steer.sv
rtl/srr_top_tap.sv
model/fakeregfile_128x64.sv
model/asap7_icg.sv
model/srr_model_pkg.sv
tb/srr_top_tb.sv
