// Bin output register
module bin_output
  import kilim_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,
  input  logic                        side,
  input  logic [OUT_SHIFT_BITS-1:0]   out_shift,

  input  logic [LANES-1:0]            lane_valid,
  input  logic [LOCAL_PIXEL_BITS-1:0] lane_pixel,
  input  logic [LANES*4*ACC_BITS-1:0] lane_sum,

  input  logic                        ub_valid,
  input  logic [PIXEL_BITS-1:0]       ub_pixel,
  input  logic [ROW_BIN_BITS-1:0]     ub_data,

  output logic                        bin_valid,
  output logic [PIXEL_BITS-1:0]       bin_pixel,
  output logic [ROW_BIN_BITS-1:0]     bin_data
);

  localparam int PARTS = 4 * LANES;
  localparam int PART_BITS = BIN_OUT_BITS / 2;

  logic                      output_clk;
  logic [OUT_SHIFT_BITS-1:0] shift;
  logic [PIXEL_BITS-1:0]     own_pixel;
  logic [ROW_BIN_BITS-1:0]   own_data;

  function automatic logic [PART_BITS-1:0] scale(input logic [ACC_BITS-1:0] value,
                                                 input logic [OUT_SHIFT_BITS-1:0] amount);
    logic [ACC_BITS-1:0] shifted;
    shifted = $signed(value) >>> amount;
    if (&shifted[ACC_BITS-1:PART_BITS-1] || !(|shifted[ACC_BITS-1:PART_BITS-1]))
      return shifted[PART_BITS-1:0];
    else
      return {shifted[ACC_BITS-1], {(PART_BITS-1){!shifted[ACC_BITS-1]}}};
  endfunction

  // Copy the shift to keep the load on the forwarded register low
  always_ff @(posedge clk) begin
    shift <= out_shift;
  end

  // Scale and saturate each part
  for (genvar part = 0; part < PARTS; part++) begin : g_part
    assign own_data[PART_BITS*part +: PART_BITS] =
        {PART_BITS{lane_valid[part/4]}} & scale(lane_sum[ACC_BITS*part +: ACC_BITS], shift);
  end

  assign own_pixel = {PIXEL_BITS{lane_valid[0]}} & {lane_pixel, side};

  // Output register
  always_ff @(posedge clk) begin
    if (rst) bin_valid <= 1'b0;
    else bin_valid <= ub_valid || lane_valid[0];
  end

  // Clock the word once more after it leaves to return the port to zero. The reset clears the
  // word as well, so the port is zero from the first reset edge and driven by flops alone.
  clock_gate u_output_gate (
    .clk       (clk),
    .enable    (ub_valid || lane_valid[0] || bin_valid || rst),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (rst) begin
      bin_pixel <= '0;
      bin_data  <= '0;
    end else begin
      bin_pixel <= ub_pixel | own_pixel;
      bin_data  <= ub_data | own_data;
    end
  end

endmodule
