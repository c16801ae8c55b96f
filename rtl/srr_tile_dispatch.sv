module srr_tile_dispatch
  import srr_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic [1:0]   pick_valid,
  input  tile_pick_t   pick_lane0,
  input  tile_pick_t   pick_lane1,
  input  logic [1:0]   picked,
  output logic         credit_one,
  output logic         credit_two,
  input  logic [1:0]   disp_credit,
  output logic [1:0]   disp_valid,
  output logic [255:0] disp_quad
);

  function automatic quad_fields_t form(input tile_pick_t pick);
    quad_fields_t quad;
    logic [3:0] nibble;
    logic [1:0] step_x;
    logic [1:0] step_y;
    logic [63:0] split_cov;
    logic [63:0] pass_cov;
    nibble = pick.payload.cov[4*pick.quad +: 4];
    step_x = pick.payload.rate ? pick.quad[1:0] : {1'b0, pick.quad[0]};
    step_y = pick.payload.rate ? pick.quad[3:2] : {1'b0, pick.quad[1]};
    split_cov = '0;
    pass_cov = '0;
    for (int lane = 0; lane < 4; lane++) begin
      split_cov[16*lane] = nibble[lane];
      for (int k = 0; k < 4; k++) begin
        for (int j = 0; j < 4; j++) begin
          if (pick.payload.rate) begin
            pass_cov[16*lane+4*k+j] = pick.payload.cov[4*(2*(lane%2) + 8*(lane/2) + (k%2) + 4*(k/2)) + j];
          end else if (k == 0) begin
            pass_cov[16*lane+j] = pick.payload.cov[4*lane+j];
          end
        end
      end
    end
    // a passing entry always carries quad 0, so one sum gives both positions
    quad.lanecov = pick.split ? split_cov : pass_cov;
    quad.dzdx = pick.payload.dzdx;
    quad.dzdy = pick.payload.dzdy;
    quad.qx = {pick.payload.x + 12'(step_x[1]), step_x[0]};
    quad.qy = {pick.payload.y + 12'(step_y[1]), step_y[0]};
    quad.rate = pick.split ? RATE_1X1 : (pick.payload.rate ? RATE_4X4 : RATE_2X2);
    quad.last = pick.last;
    quad.disc = pick.payload.disc;
    quad.reserved = pick.payload.reserved;
    return quad;
  endfunction

  logic [1:0] credit_return;
  logic [5:0] credit;
  logic [6:0] credit_sum;
  logic [5:0] credit_capped;
  logic [1:0] returned;
  logic [1:0] spent;
  logic quad_clk0;
  logic quad_clk1;
  quad_fields_t quad0;
  quad_fields_t quad1;

  // credit is the receiver's free entries less the quads already picked and not yet sent, so a pick never outruns the counter
  // the quads that leave the pick registers are the ones sent, so the cap applies after they are paid for
  assign returned = {1'b0, credit_return[0]} + {1'b0, credit_return[1]};
  assign spent = {1'b0, picked[0]} + {1'b0, picked[1]};
  assign credit_sum = {1'b0, credit} + {5'd0, returned};
  assign credit_capped = credit_sum[6] ? 6'd63 : credit_sum[5:0];
  assign credit_one = (credit != 6'd0);
  assign credit_two = |credit[5:1];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_return <= '0;
      credit <= '0;
    end else begin
      credit_return <= disp_credit;
      credit <= credit_capped - {4'd0, spent};
    end
  end

  // dispatch registers, each lane holds its last quad while not valid
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      disp_valid <= '0;
    end else begin
      disp_valid <= pick_valid;
    end
  end

  srr_clock_gate u_quad_clock_gate0 (
    .clk       (clk),
    .enable    (pick_valid[0] | !reset_n),
    .scan_en   (scan_en),
    .gated_clk (quad_clk0)
  );

  always_ff @(posedge quad_clk0) begin
    if (!reset_n) begin
      quad0 <= '0;
    end else begin
      quad0 <= form(pick_lane0);
    end
  end

  srr_clock_gate u_quad_clock_gate1 (
    .clk       (clk),
    .enable    (pick_valid[1] | !reset_n),
    .scan_en   (scan_en),
    .gated_clk (quad_clk1)
  );

  always_ff @(posedge quad_clk1) begin
    if (!reset_n) begin
      quad1 <= '0;
    end else begin
      quad1 <= form(pick_lane1);
    end
  end

  assign disp_quad = {quad1, quad0};

endmodule
