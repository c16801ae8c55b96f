// the neighbour unit against its model: with the disc valid bits equal at power-up, they stay equal
// whatever the clock, the reset and the inputs do
module srr_top_neighbour_model_check
  import srr_top_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_en,
  input  logic [PORTS-1:0]        accepting,
  input  logic [PORTS-1:0]        valid,
  input  logic [PORTS-1:0][127:0] footprint,
  input  logic [PORTS-1:0][11:0]  left_x,
  input  logic [PORTS-1:0][11:0]  up_y,
  input  core_config_t            config_set
);

  logic [PORTS-1:0] disc_valid;
  logic [PORTS-1:0] disc;
  logic [PORTS-1:0] model_disc_valid;
  logic [PORTS-1:0] model_disc;
  logic phase;
  logic first;
  logic checked;

  formal_clock u_clock (.phase, .first, .checked);

  srr_top_neighbour u_unit (.*);

  srr_top_neighbour_model u_model (
    .*,
    .disc_valid (model_disc_valid),
    .disc       (model_disc)
  );

  always_comb begin
    if (first) assume (model_disc_valid == disc_valid);
    assert (model_disc_valid == disc_valid);
  end

endmodule
