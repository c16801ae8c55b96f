rtl/srr_pkg.sv
model/asap7_icg.sv
rtl/srr_clock_gate.sv
rtl/srr_tile_input_buffer.sv
rtl/srr_tile_test.sv
rtl/srr_tile_recirc_buffer.sv
rtl/srr_tile_loop.sv
rtl/srr_tile_dispatch.sv
rtl/srr_tile.sv
model/srr_model_pkg.sv
tb/srr_tile_tb.sv
