// One register-file macro with a registered read port and a bit-masked write port.
module pifo_sram #(
  parameter int DEPTH = 128,
  parameter int WIDTH = 64,
  localparam int ADDRESS_BITS = $clog2(DEPTH)
) (
  input  logic                    read_clk,
  input  logic                    write_clk,
  input  logic                    read_enable,
  input  logic [ADDRESS_BITS-1:0] read_address,
  output logic [WIDTH-1:0]        read_data,
  input  logic                    write_enable,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [WIDTH-1:0]        write_data,
  input  logic [WIDTH-1:0]        write_mask
);

  // Each port has its own clock pin, so that either can be gated alone.
  if (DEPTH == 32 && WIDTH == 46) begin : g_32x46
    fakeregfile_32x46 u_macro (
      .rclk      (read_clk),
      .wclk      (write_clk),
      .ren_in    (read_enable),
      .raddr_in  (read_address),
      .rdata_out (read_data),
      .wen_in    (write_enable),
      .waddr_in  (write_address),
      .wdata_in  (write_data),
      .wmask_in  (write_mask)
    );
  end else if (DEPTH == 64 && WIDTH == 64) begin : g_64x64
    fakeregfile_64x64 u_macro (
      .rclk      (read_clk),
      .wclk      (write_clk),
      .ren_in    (read_enable),
      .raddr_in  (read_address),
      .rdata_out (read_data),
      .wen_in    (write_enable),
      .waddr_in  (write_address),
      .wdata_in  (write_data),
      .wmask_in  (write_mask)
    );
  end else if (DEPTH == 128 && WIDTH == 64) begin : g_128x64
    fakeregfile_128x64 u_macro (
      .rclk      (read_clk),
      .wclk      (write_clk),
      .ren_in    (read_enable),
      .raddr_in  (read_address),
      .rdata_out (read_data),
      .wen_in    (write_enable),
      .waddr_in  (write_address),
      .wdata_in  (write_data),
      .wmask_in  (write_mask)
    );
  end else begin : g_unsupported
    $error("pifo_sram: no macro of %0d x %0d", DEPTH, WIDTH);
  end

endmodule
