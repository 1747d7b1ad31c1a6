// Depth partition
module depth_partition
  import kilim_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        side,
  input  logic                        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  // Scan chains are stitched in the layout.
  input  logic [PARTITION_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [PARTITION_CHAINS-1:0] scan_out,

  input  logic                        dl_valid,
  input  logic [1:0]                  dl_pos,
  input  logic [PIXEL_BITS-1:0]       dl_pixel,
  input  logic                        dl_start,
  input  logic                        dl_emit,
  input  logic                        dl_drop,
  input  logic [SAMPLE_BITS-1:0]      dl_sample,
  input  logic                        dl_sat,
  input  logic [TWIDDLE_BUS_BITS-1:0] dl_twiddle,
  input  logic [BG_SHIFT_BITS-1:0]    dl_bg_shift,
  input  logic [OUT_SHIFT_BITS-1:0]   dl_out_shift,
  input  logic                        dl_clear,

  output logic                        fw_valid,
  output logic [1:0]                  fw_pos,
  output logic [PIXEL_BITS-1:0]       fw_pixel,
  output logic                        fw_start,
  output logic                        fw_emit,
  output logic                        fw_drop,
  output logic [SAMPLE_BITS-1:0]      fw_sample,
  output logic                        fw_sat,
  output logic [TWIDDLE_BUS_BITS-1:0] fw_twiddle,
  output logic [BG_SHIFT_BITS-1:0]    fw_bg_shift,
  output logic [OUT_SHIFT_BITS-1:0]   fw_out_shift,
  output logic                        fw_clear,

  input  logic                        ub_valid,
  input  logic [PIXEL_BITS-1:0]       ub_pixel,
  input  logic [ROW_BIN_BITS-1:0]     ub_data,

  output logic                        bin_valid,
  output logic [PIXEL_BITS-1:0]       bin_pixel,
  output logic [ROW_BIN_BITS-1:0]     bin_data
);

  logic                        entry_take;
  logic                        burst_valid;
  logic [1:0]                  burst_pos;
  logic [LOCAL_PIXEL_BITS-1:0] burst_pixel;
  logic                        burst_start;
  logic                        burst_emit;
  logic                        burst_drop;
  logic                        burst_sat;
  logic [TWIDDLE_BUS_BITS-1:0] burst_twiddle;
  logic [SAMPLE_BITS+3:0]      sample_x;

  logic [LANES-1:0]            lane_valid;
  logic [LOCAL_PIXEL_BITS-1:0] lane_pixel [LANES];
  logic [LANES*4*ACC_BITS-1:0] lane_sum;
  logic                        column_side;

  assign scan_out = '0;

  // Register the column strap
  // The top ties side, so the copy equals it from the first edge of reset on. The entry's clock gate and the
  // background read then take it from a register instead of through the port's input budget.
  always_ff @(posedge clk) begin
    column_side <= side;
  end

  partition_entry u_entry (
    .clk           (clk),
    .rst           (rst),
    .side          (column_side),
    .scan_en       (scan_en),
    .dl_valid      (dl_valid),
    .dl_pos        (dl_pos),
    .dl_pixel      (dl_pixel),
    .dl_start      (dl_start),
    .dl_emit       (dl_emit),
    .dl_drop       (dl_drop),
    .dl_sample     (dl_sample),
    .dl_sat        (dl_sat),
    .dl_twiddle    (dl_twiddle),
    .dl_bg_shift   (dl_bg_shift),
    .dl_out_shift  (dl_out_shift),
    .dl_clear      (dl_clear),
    .fw_valid      (fw_valid),
    .fw_pos        (fw_pos),
    .fw_pixel      (fw_pixel),
    .fw_start      (fw_start),
    .fw_emit       (fw_emit),
    .fw_drop       (fw_drop),
    .fw_sample     (fw_sample),
    .fw_sat        (fw_sat),
    .fw_twiddle    (fw_twiddle),
    .fw_bg_shift   (fw_bg_shift),
    .fw_out_shift  (fw_out_shift),
    .fw_clear      (fw_clear),
    .entry_take    (entry_take),
    .burst_valid   (burst_valid),
    .burst_pos     (burst_pos),
    .burst_pixel   (burst_pixel),
    .burst_start   (burst_start),
    .burst_emit    (burst_emit),
    .burst_drop    (burst_drop),
    .burst_sat     (burst_sat),
    .burst_twiddle (burst_twiddle)
  );

  background_unit u_background (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .side           (column_side),
    .next_valid     (dl_valid),
    .next_pos       (dl_pos),
    .next_pixel     (dl_pixel),
    .entry_take     (entry_take),
    .entry_pos      (fw_pos),
    .entry_pixel    (fw_pixel[PIXEL_BITS-1:1]),
    .entry_sample   (fw_sample),
    .entry_bg_shift (fw_bg_shift),
    .entry_clear    (fw_clear),
    .burst_valid    (burst_valid),
    .burst_pos      (burst_pos),
    .burst_pixel    (burst_pixel),
    .burst_drop     (burst_drop),
    .burst_sat      (burst_sat),
    .sample_x       (sample_x)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    depth_lane u_lane (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .in_valid   (burst_valid),
      .in_pos     (burst_pos),
      .in_pixel   (burst_pixel),
      .in_start   (burst_start),
      .in_emit    (burst_emit),
      .in_drop    (burst_drop),
      .in_sat     (burst_sat),
      .in_x       (sample_x),
      .in_twiddle (burst_twiddle[2*TWIDDLE_BITS*lane +: 2*TWIDDLE_BITS]),
      .out_valid  (lane_valid[lane]),
      .out_pixel  (lane_pixel[lane]),
      .out_sum    (lane_sum[4*ACC_BITS*lane +: 4*ACC_BITS])
    );
  end

  bin_output u_output (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .side       (column_side),
    .out_shift  (fw_out_shift),
    .lane_valid (lane_valid),
    .lane_pixel (lane_pixel[0]),
    .lane_sum   (lane_sum),
    .ub_valid   (ub_valid),
    .ub_pixel   (ub_pixel),
    .ub_data    (ub_data),
    .bin_valid  (bin_valid),
    .bin_pixel  (bin_pixel),
    .bin_data   (bin_data)
  );

endmodule
