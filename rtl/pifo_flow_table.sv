// Flow table: sixteen 128 x 64 banks, two flows a word, shared word addresses.
module pifo_flow_table (
  input  logic              clk,
  input  logic [15:0]       read_enable,
  input  logic [6:0]        read_word,
  output logic [15:0][63:0] read_data,
  input  logic [15:0]       write_enable,
  input  logic [6:0]        write_word,
  input  logic [63:0]       write_data,
  input  logic [15:0][63:0] write_mask
);

  for (genvar b = 0; b < 16; b++) begin : g_bank
    pifo_sram #(
      .DEPTH (128),
      .WIDTH (64)
    ) u_ram (
      .clk           (clk),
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
