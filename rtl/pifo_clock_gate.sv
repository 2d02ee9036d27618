// Integrated clock gate with its test enable on scan_en.
module pifo_clock_gate #(
  parameter int DRIVE = 1
) (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // A gate that drives a macro clock pin by itself needs the stronger cell,
  // since the tree builder puts no buffer under a single sink.
  if (DRIVE == 1) begin : g_x1
    ICGx1_ASAP7_75t_R u_cell (
      .CLK  (clk),
      .ENA  (enable),
      .SE   (test_enable),
      .GCLK (gated_clk)
    );
  end else if (DRIVE == 5) begin : g_x5
    ICGx5_ASAP7_75t_R u_cell (
      .CLK  (clk),
      .ENA  (enable),
      .SE   (test_enable),
      .GCLK (gated_clk)
    );
  end else begin : g_unsupported
    $error("pifo_clock_gate: no gate of drive %0d", DRIVE);
  end

endmodule
