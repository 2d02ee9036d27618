// Two-stage 14 x 14 unsigned multiplier with the partial sums split at weight bit 7.
module pifo_multiplier (
  input  logic        clk,
  input  logic        advance,
  input  logic [13:0] multiplicand,
  input  logic [13:0] multiplier,
  output logic [27:0] product
);

  logic [20:0] low_sum;    // multiplicand * multiplier[6:0]
  logic [20:0] high_sum;   // multiplicand * multiplier[13:7]
  logic [20:0] upper;

  // FIRST STAGE
  always_ff @(posedge clk) begin
    if (advance) begin
      low_sum <= {7'd0, multiplicand} * {14'd0, multiplier[6:0]};
      high_sum <= {7'd0, multiplicand} * {14'd0, multiplier[13:7]};
    end
  end

  // SECOND STAGE
  // The low seven bits pass straight through, so only a 21-bit add remains.
  assign upper = high_sum + {7'd0, low_sum[20:7]};
  assign product = {upper, low_sum[6:0]};

endmodule
