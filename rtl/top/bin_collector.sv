// East bin collector

module bin_collector
  import kilim_pkg::*;
(
  input  logic clk,
  input  logic reset,

  // east partitions; the rows emit together, so row 0 tags the word
  input  logic row_valid,
  input  logic [PIXEL_BITS-1:0] row_pixel,
  input  logic [ROWS-1:0][ROW_BIN_BITS-1:0] row_data,

  // east port
  output logic bin_valid,
  output logic [PIXEL_BITS-1:0] bin_pixel,
  output logic [EAST_BITS-1:0] bin_data
);

  logic local_reset;
  logic take;

  // Register the reset here, at the east edge, so that no path runs from the
  // reset pin across the die to the collector.
  always_ff @(posedge clk) begin
    local_reset <= reset;
  end

  // Gate the data so that the port stays at zero between words whatever the
  // partitions hold.
  assign take = row_valid && !local_reset;

  always_ff @(posedge clk) begin
    bin_valid <= take;
    bin_pixel <= take ? row_pixel : '0;
    bin_data <= take ? row_data : '0;
  end

endmodule
