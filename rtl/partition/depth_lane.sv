// Depth lane, two bins
module depth_lane
  import kilim_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  input  logic                        in_valid,
  input  logic [1:0]                  in_pos,
  input  logic [LOCAL_PIXEL_BITS-1:0] in_pixel,
  input  logic                        in_start,
  input  logic                        in_emit,
  input  logic                        in_drop,
  // verilator lint_off UNUSEDSIGNAL
  // The saturation flag is wired through for the sample clear of revision 2.
  input  logic                        in_sat,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [SAMPLE_BITS+3:0]      in_x,
  input  logic [2*TWIDDLE_BITS-1:0]   in_twiddle,

  output logic                        out_valid,
  output logic [LOCAL_PIXEL_BITS-1:0] out_pixel,
  output logic [4*ACC_BITS-1:0]       out_sum
);

  localparam int X_BITS = SAMPLE_BITS + 4;
  localparam int PARTS = 4;
  localparam int PART_BITS = TWIDDLE_BITS / 2;
  localparam int HALF_BITS = PART_BITS / 2;
  localparam int HIGH_BITS = X_BITS + HALF_BITS;
  localparam int LOW_BITS = X_BITS;
  localparam int TERM_BITS = HIGH_BITS - 2;
  localparam int WORD_BITS = 2 * ACC_BITS;

  logic pipe_clk;
  logic sum_clk;

  // Copy stage
  logic                        copy_valid;
  logic [1:0]                  copy_pos;
  logic [LOCAL_PIXEL_BITS-1:0] copy_pixel;
  logic                        copy_start;
  logic                        copy_emit;
  logic                        copy_drop;
  logic signed [X_BITS-1:0]    copy_x;
  logic [2*TWIDDLE_BITS-1:0]   copy_twiddle;

  // Product stage
  logic                        product_valid;
  logic [1:0]                  product_pos;
  logic [LOCAL_PIXEL_BITS-1:0] product_pixel;
  logic                        product_start;
  logic                        product_emit;
  logic                        product_drop;
  logic signed [HIGH_BITS-1:0] product_high [PARTS];
  logic signed [LOW_BITS-1:0]  product_low [PARTS];

  // Round stage
  logic                        round_valid;
  logic [1:0]                  round_pos;
  logic [LOCAL_PIXEL_BITS-1:0] round_pixel;
  logic                        round_emit;
  logic                        round_drop;
  logic                        select_ram;
  logic                        select_sum;
  logic signed [TERM_BITS-1:0] round_term [PARTS];
  logic [WORD_BITS-1:0]        read_word [2];

  // Sum stage
  logic                        sum_valid;
  logic [1:0]                  sum_pos;
  logic [LOCAL_PIXEL_BITS-1:0] sum_pixel;
  logic                        sum_emit;
  logic                        sum_drop;
  logic [ACC_BITS-1:0]         sum [PARTS];

  logic                        written_valid;
  logic [LOCAL_PIXEL_BITS-1:0] written_pixel;
  logic                        written_emit;

  logic                        read_request;
  logic                        write_request;
  logic [WORD_BITS-1:0]        read_data [4];
  logic                        finish;
  logic [WORD_BITS-1:0]        store_word [2];
  logic                        match_round;
  logic                        match_sum;
  logic                        match_written;
  logic                        hit;
  logic                        hit_emit;

  // Valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      copy_valid    <= 1'b0;
      product_valid <= 1'b0;
      round_valid   <= 1'b0;
      sum_valid     <= 1'b0;
      written_valid <= 1'b0;
    end else begin
      copy_valid    <= in_valid;
      product_valid <= copy_valid;
      round_valid   <= product_valid;
      sum_valid     <= round_valid;
      written_valid <= finish;
    end
  end

  // Gate the copy, product and round stages
  clock_gate u_pipe_gate (
    .clk       (clk),
    .enable    (in_valid || copy_valid || product_valid),
    .scan_en   (scan_en),
    .gated_clk (pipe_clk)
  );

  // Copy the sample and twiddles
  always_ff @(posedge pipe_clk) begin
    copy_pos     <= in_pos;
    copy_pixel   <= in_pixel;
    copy_start   <= in_start;
    copy_emit    <= in_emit;
    copy_drop    <= in_drop;
    copy_x       <= in_x;
    copy_twiddle <= in_twiddle;
  end

  // Product stage
  always_ff @(posedge pipe_clk) begin
    product_pos   <= copy_pos;
    product_pixel <= copy_pixel;
    product_start <= copy_start;
    product_emit  <= copy_emit;
    product_drop  <= copy_drop;
  end

  // Multiply by the two halves of each twiddle part
  for (genvar part = 0; part < PARTS; part++) begin : g_product
    logic signed [HALF_BITS-1:0] twiddle_high;
    logic signed [HALF_BITS:0]   twiddle_low;
    logic signed [HIGH_BITS-1:0] high;
    // verilator lint_off UNUSEDSIGNAL
    logic signed [HIGH_BITS-1:0] low;
    // verilator lint_on UNUSEDSIGNAL

    assign twiddle_high = copy_twiddle[PART_BITS*part+HALF_BITS +: HALF_BITS];
    assign twiddle_low  = {1'b0, copy_twiddle[PART_BITS*part +: HALF_BITS]};
    assign high = HIGH_BITS'(copy_x * twiddle_high);
    assign low  = HIGH_BITS'(copy_x * twiddle_low);

    // Drop bits 7:0 of the low product. Added to the high product shifted by 8 they give no
    // carry, so the rounded term is (high + (low >>> 8) + 4) >>> 3.
    always_ff @(posedge pipe_clk) begin
      product_high[part] <= high;
      product_low[part]  <= low[HIGH_BITS-1:HALF_BITS];
    end
  end

  // Find a sum in flight of the same pixel. The last burst is in flight from its fourth product
  // in the round stage until the cycle after its write, because a read on the write edge sees the
  // old word.
  assign match_round   = round_valid && (round_pos == 2'd3) && !round_drop &&
                         (round_pixel == product_pixel);
  assign match_sum     = sum_valid && (sum_pos == 2'd3) && !sum_drop &&
                         (sum_pixel == product_pixel);
  assign match_written = written_valid && (written_pixel == product_pixel);
  assign hit           = match_round || match_sum || match_written;
  assign hit_emit      = (match_round && round_emit) || (match_sum && sum_emit) ||
                         (match_written && written_emit);

  // Round the products and pick the loop operand
  always_ff @(posedge pipe_clk) begin
    round_pos   <= product_pos;
    round_pixel <= product_pixel;
    round_emit  <= product_emit;
    round_drop  <= product_drop;
    select_ram  <= (product_pos == 2'd0) && !product_start && !hit;
    select_sum  <= (product_pos != 2'd0) || (hit && !hit_emit);
  end

  for (genvar part = 0; part < PARTS; part++) begin : g_round
    // verilator lint_off UNUSEDSIGNAL
    logic signed [HIGH_BITS:0] total;
    // verilator lint_on UNUSEDSIGNAL

    assign total = (HIGH_BITS+1)'(product_high[part]) + (HIGH_BITS+1)'(product_low[part]) +
                   (HIGH_BITS+1)'(4);

    always_ff @(posedge pipe_clk) begin
      round_term[part] <= total[HIGH_BITS:3];
    end
  end

  // Register the bin words read for the first frame
  for (genvar bin = 0; bin < 2; bin++) begin : g_read
    always_ff @(posedge pipe_clk) begin
      read_word[bin] <= product_pixel[LOCAL_PIXEL_BITS-1] ? read_data[2*bin+1] : read_data[2*bin];
    end
  end

  // Accumulate loop
  clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (round_valid),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_pos   <= round_pos;
    sum_pixel <= round_pixel;
    sum_emit  <= round_emit;
    sum_drop  <= round_drop;
  end

  for (genvar part = 0; part < PARTS; part++) begin : g_sum
    logic [ACC_BITS-1:0] operand;

    assign operand = ({ACC_BITS{select_ram}} & read_word[part/2][ACC_BITS*(part%2) +: ACC_BITS]) |
                     ({ACC_BITS{select_sum}} & sum[part]);

    always_ff @(posedge sum_clk) begin
      sum[part] <= operand + ACC_BITS'(round_term[part]);
    end
  end

  // Write back the finished sums, zero after an emit
  assign finish = sum_valid && (sum_pos == 2'd3) && !sum_drop;

  always_ff @(posedge clk) begin
    if (finish) begin
      written_pixel <= sum_pixel;
      written_emit  <= sum_emit;
    end
  end

  for (genvar bin = 0; bin < 2; bin++) begin : g_store
    assign store_word[bin] = {WORD_BITS{!sum_emit}} & {sum[2*bin+1], sum[2*bin]};
  end

  // Request the bin memories' accesses a cycle ahead
  // The read of a first frame is requested from the lane's input and the write-back from the round stage. The
  // memories register the requests, with the same reset as the valid bits.
  assign read_request  = in_valid && (in_pos == 2'd0) && !in_start;
  assign write_request = round_valid && (round_pos == 2'd3) && !round_drop;

  // Bin memories, bin b of pixel p in memory 2b + p[7]
  for (genvar memory = 0; memory < 4; memory++) begin : g_memory
    bin_ram u_bin_ram (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .read_request  (read_request && (in_pixel[LOCAL_PIXEL_BITS-1] == memory[0])),
      .read_address  (copy_pixel[LOCAL_PIXEL_BITS-2:0]),
      .read_data     (read_data[memory]),
      .write_request (write_request && (round_pixel[LOCAL_PIXEL_BITS-1] == memory[0])),
      .write_address (sum_pixel[LOCAL_PIXEL_BITS-2:0]),
      .write_data    (store_word[memory/2])
    );
  end

  // Emitted sums
  assign out_valid = finish && sum_emit;
  assign out_pixel = sum_pixel;
  assign out_sum   = {sum[3], sum[2], sum[1], sum[0]};

endmodule
