// Row entry registers

module row_entry
  import kilim_pkg::*;
(
  input  logic clk,
  input  logic reset,

  // window from the stream input
  input  logic entry_valid,
  input  logic [1:0] entry_pos,
  input  logic [PIXEL_BITS-1:0] entry_pixel,
  input  logic entry_start,
  input  logic entry_emit,
  input  logic entry_drop,
  input  logic [ROWS*SAMPLE_BITS-1:0] entry_data,
  input  logic [ROWS-1:0] entry_sat,
  input  logic [11:0] entry_twiddle_select,

  // twiddle tables, [table][frame]
  input  logic [2:0][3:0][TWIDDLE_BUS_BITS-1:0] tables,

  // configuration and clear
  input  logic [BG_SHIFT_BITS-1:0] bg_shift,
  input  logic [OUT_SHIFT_BITS-1:0] out_shift,
  input  logic clear,

  // west partitions, one copy a row
  output logic [ROWS-1:0] dl_valid,
  output logic [ROWS-1:0][1:0] dl_pos,
  output logic [ROWS-1:0][PIXEL_BITS-1:0] dl_pixel,
  output logic [ROWS-1:0] dl_start,
  output logic [ROWS-1:0] dl_emit,
  output logic [ROWS-1:0] dl_drop,
  output logic [ROWS-1:0][SAMPLE_BITS-1:0] dl_sample,
  output logic [ROWS-1:0] dl_sat,
  output logic [ROWS-1:0][TWIDDLE_BUS_BITS-1:0] dl_twiddle,
  output logic [ROWS-1:0][BG_SHIFT_BITS-1:0] dl_bg_shift,
  output logic [ROWS-1:0][OUT_SHIFT_BITS-1:0] dl_out_shift,
  output logic [ROWS-1:0] dl_clear
);

  logic [TWIDDLE_BUS_BITS-1:0] twiddle;

  // Select the twiddle word
  always_comb begin
    twiddle = '0;
    for (int t = 0; t < 3; t++) begin
      for (int f = 0; f < 4; f++) begin
        twiddle |= {TWIDDLE_BUS_BITS{entry_twiddle_select[4*t+f]}} & tables[t][f];
      end
    end
  end

  // Copy a row
  always_ff @(posedge clk) begin
    for (int j = 0; j < ROWS; j++) begin
      if (reset) begin
        dl_valid[j] <= 1'b0;
      end else begin
        dl_valid[j] <= entry_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < ROWS; j++) begin
      dl_pos[j] <= entry_pos;
      dl_pixel[j] <= entry_pixel;
      dl_start[j] <= entry_start;
      dl_emit[j] <= entry_emit;
      dl_drop[j] <= entry_drop;
      dl_sample[j] <= entry_data[SAMPLE_BITS*j +: SAMPLE_BITS];
      dl_sat[j] <= entry_sat[j];
      dl_twiddle[j] <= twiddle;
      dl_bg_shift[j] <= bg_shift;
      dl_out_shift[j] <= out_shift;
      dl_clear[j] <= clear;
    end
  end

endmodule
