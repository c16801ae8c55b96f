module srr_top_steer (
  input  logic [11:0] x,
  input  logic [11:0] y,
  input  logic [1:0]  square_size,
  output logic [2:0]  queue
);

  logic [2:0] column;
  logic [2:0] row;

  // only the low three bits of each square index reach the queue number
  always_comb begin
    case (square_size)
      2'd0: begin
        column = x[3:1];
        row = y[3:1];
      end
      2'd1: begin
        column = x[4:2];
        row = y[4:2];
      end
      default: begin
        column = x[5:3];
        row = y[5:3];
      end
    endcase
  end

  assign queue = column + 3'(3 * row);

endmodule
