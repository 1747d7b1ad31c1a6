// Twiddle tables

module twiddle_tables
  import kilim_pkg::*;
(
  input  logic clk,

  // engine write port
  input  logic write_valid,
  input  logic [1:0] write_table,
  input  logic [1:0] write_frame,
  input  logic [$clog2(BINS)-1:0] write_bin,
  input  logic [TWIDDLE_BITS-1:0] write_data,

  // group 0, odd groups, even groups; [table][frame]
  output logic [2:0][3:0][TWIDDLE_BUS_BITS-1:0] tables
);

  always_ff @(posedge clk) begin
    for (int t = 0; t < 3; t++) begin
      for (int f = 0; f < 4; f++) begin
        for (int b = 0; b < BINS; b++) begin
          if (write_valid && write_table == 2'(t) && write_frame == 2'(f) && write_bin == $clog2(BINS)'(b)) begin
            tables[t][f][TWIDDLE_BITS*b +: TWIDDLE_BITS] <= write_data;
          end
        end
      end
    end
  end

endmodule
