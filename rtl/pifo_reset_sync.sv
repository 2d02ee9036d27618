// Reset synchronizer: asserts with the raw reset, releases on the second clock edge.
module pifo_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic [1:0] release_stages;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_stages <= 2'b00;
    end else begin
      release_stages <= {release_stages[0], 1'b1};
    end
  end

  // Scan shift and capture run with the synchronized reset held inactive.
  assign rst = ~release_stages[1] & ~test_mode;

endmodule
