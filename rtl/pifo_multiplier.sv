// Two-stage 14 x 14 unsigned multiplier with radix-4 partial products, split at multiplier bit 8.
module pifo_multiplier (
  input  logic        clk,
  input  logic        advance,
  input  logic [13:0] multiplicand,
  input  logic [13:0] multiplier,
  output logic [27:0] product
);

  logic [15:0]      triple;       // 3 * multiplicand
  logic [6:0][15:0] row;          // multiplicand * one radix-4 digit of the multiplier
  logic [21:0]      low_sum;      // multiplicand * multiplier[7:0]
  logic [19:0]      high_sum;     // multiplicand * multiplier[13:8]
  logic [19:0]      upper;

  // PARTIAL PRODUCTS
  assign triple = {2'b00, multiplicand} + {1'b0, multiplicand, 1'b0};

  for (genvar d = 0; d < 7; d++) begin : g_row
    always_comb begin
      case (multiplier[2 * d +: 2])
        2'd0: row[d] = '0;
        2'd1: row[d] = {2'b00, multiplicand};
        2'd2: row[d] = {1'b0, multiplicand, 1'b0};
        default: row[d] = triple;
      endcase
    end
  end

  // FIRST STAGE
  always_ff @(posedge clk) begin
    if (advance) begin
      low_sum <= {6'd0, row[0]} + {4'd0, row[1], 2'd0} + {2'd0, row[2], 4'd0} + {row[3], 6'd0};
      high_sum <= {4'd0, row[4]} + {2'd0, row[5], 2'd0} + {row[6], 4'd0};
    end
  end

  // SECOND STAGE
  // The low eight bits pass straight through, so only a 20-bit add remains.
  assign upper = high_sum + {6'd0, low_sum[21:8]};
  assign product = {upper, low_sum[7:0]};

endmodule
