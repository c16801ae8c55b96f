// phase toggles on every solver step; first marks the power-up step and checked the steps after reset
module formal_clock #(
  parameter RESET_STEPS = 4
) (
  output reg phase,
  output     first,
  output     checked
);

  reg [3:0] steps;

  initial begin
    phase = 1'b0;
    steps = 4'd0;
  end

  always @($global_clock) begin
    phase <= !phase;
    if (steps != RESET_STEPS) begin
      steps <= steps + 4'd1;
    end
  end

  assign first = steps == 4'd0;
  assign checked = steps == RESET_STEPS;

  always @* begin
    assert (steps <= RESET_STEPS);
  end

endmodule

// a free value on every step, for the outputs of a box
module formal_free (
  output [2047:0] value
);

  assign value = $anyseq;

endmodule
