// Partition entry and burst registers
module partition_entry
  import kilim_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        side,
  input  logic                        scan_en,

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

  output logic                        entry_take,

  output logic                        burst_valid,
  output logic [1:0]                  burst_pos,
  output logic [LOCAL_PIXEL_BITS-1:0] burst_pixel,
  output logic                        burst_start,
  output logic                        burst_emit,
  output logic                        burst_drop,
  output logic                        burst_sat,
  output logic [TWIDDLE_BUS_BITS-1:0] burst_twiddle
);

  logic burst_clk;

  // Entry register
  always_ff @(posedge clk) begin
    if (rst) begin
      fw_valid <= 1'b0;
      fw_clear <= 1'b0;
    end else begin
      fw_valid <= dl_valid;
      fw_clear <= dl_clear;
    end
  end

  always_ff @(posedge clk) begin
    fw_pos       <= dl_pos;
    fw_pixel     <= dl_pixel;
    fw_start     <= dl_start;
    fw_emit      <= dl_emit;
    fw_drop      <= dl_drop;
    fw_sample    <= dl_sample;
    fw_sat       <= dl_sat;
    fw_twiddle   <= dl_twiddle;
    fw_bg_shift  <= dl_bg_shift;
    fw_out_shift <= dl_out_shift;
  end

  // Take the windows of this column
  assign entry_take = fw_valid && (fw_pixel[0] == side);

  // Burst register
  always_ff @(posedge clk) begin
    if (rst) burst_valid <= 1'b0;
    else burst_valid <= entry_take;
  end

  clock_gate u_burst_gate (
    .clk       (clk),
    .enable    (entry_take),
    .scan_en   (scan_en),
    .gated_clk (burst_clk)
  );

  always_ff @(posedge burst_clk) begin
    burst_pos     <= fw_pos;
    burst_pixel   <= fw_pixel[PIXEL_BITS-1:1];
    burst_start   <= fw_start;
    burst_emit    <= fw_emit;
    burst_drop    <= fw_drop;
    burst_sat     <= fw_sat;
    burst_twiddle <= fw_twiddle;
  end

endmodule
