// Flow table: sixteen 128 x 64 banks, two flows a word, shared word addresses.
module pifo_flow_table (
  input  logic              clk,
  input  logic              scan_en,
  input  logic [15:0]       read_enable,
  input  logic [6:0]        read_word,
  output logic [15:0][63:0] read_data,
  input  logic [15:0]       write_enable,
  input  logic [6:0]        write_word,
  input  logic [63:0]       write_data,
  input  logic [15:0][63:0] write_mask
);

  for (genvar b = 0; b < 16; b++) begin : g_bank
    logic read_clk;
    logic write_clk;

    // One gate a macro and port
    pifo_clock_gate #(
      .DRIVE (5)
    ) u_read_gate (
      .clk         (clk),
      .enable      (read_enable[b]),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    pifo_clock_gate #(
      .DRIVE (5)
    ) u_write_gate (
      .clk         (clk),
      .enable      (write_enable[b]),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    pifo_sram #(
      .DEPTH (128),
      .WIDTH (64)
    ) u_ram (
      .read_clk      (read_clk),
      .write_clk     (write_clk),
      .read_enable   (read_enable[b]),
      .read_address  (read_word),
      .read_data     (read_data[b]),
      .write_enable  (write_enable[b]),
      .write_address (write_word),
      .write_data    (write_data),
      .write_mask    (write_mask[b])
    );
  end

endmodule
