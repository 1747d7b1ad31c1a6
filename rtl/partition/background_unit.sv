// Background removal
module background_unit
  import kilim_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,
  input  logic                        side,

  input  logic                        next_valid,
  input  logic [1:0]                  next_pos,
  input  logic [PIXEL_BITS-1:0]       next_pixel,

  input  logic                        entry_take,
  input  logic [1:0]                  entry_pos,
  input  logic [LOCAL_PIXEL_BITS-1:0] entry_pixel,
  input  logic [SAMPLE_BITS-1:0]      entry_sample,
  input  logic [BG_SHIFT_BITS-1:0]    entry_bg_shift,
  input  logic                        entry_clear,

  input  logic                        burst_valid,
  input  logic [1:0]                  burst_pos,
  input  logic [LOCAL_PIXEL_BITS-1:0] burst_pixel,
  input  logic                        burst_drop,
  // verilator lint_off UNUSEDSIGNAL
  // The saturation flag is wired through for the update hold of revision 2.
  input  logic                        burst_sat,
  // verilator lint_on UNUSEDSIGNAL

  output logic [SAMPLE_BITS+3:0]      sample_x
);

  localparam int HIGH_BITS = AVG_BITS - 17;
  localparam int MASK_BITS = (1 << BG_SHIFT_BITS) - 1;
  localparam int STEP_LOW = 20 - MASK_BITS;

  logic                        read_now;
  logic                        read_taken;
  logic                        base_load;
  logic                        write_back;
  logic                        clearing;
  logic                        finish;
  logic                        pending;
  logic                        hit_next;
  logic [LOCAL_PIXEL_BITS-1:0] clear_address;

  logic                        ram_enable;
  logic [LOCAL_PIXEL_BITS-1:0] ram_address;
  logic [AVG_BITS-1:0]         ram_write_data;
  logic [AVG_BITS-1:0]         ram_read_data;

  logic                        word_clk;
  logic [AVG_BITS-1:0]         ram_word;

  logic                        stage_clk;
  logic                        update_clk;
  logic [SAMPLE_BITS-1:0]      burst_sample;
  logic [AVG_BITS-1:STEP_LOW]  sample_step;
  logic [BG_SHIFT_BITS-1:0]    shift;
  logic [MASK_BITS-1:0]        remainder_mask;
  logic                        ram_select;
  logic                        base_select;

  logic [AVG_BITS-1:0]         update;
  logic [LOCAL_PIXEL_BITS-1:0] update_pixel;

  logic [AVG_BITS-1:0]         average;
  logic [HIGH_BITS-1:0]        average_high;
  logic [AVG_BITS-1:0]         shifted;
  logic                        remainder;
  logic [AVG_BITS-1:0]         updated;

  // Share the port: read, then write-back, then clear
  // The read is decided from the ports and the write-back buffer, because with no gap between two bursts the
  // entry register still holds the previous burst in the read cycle.
  assign read_now   = next_valid && (next_pos == 2'd0) && (next_pixel[0] == side);
  assign write_back = pending && !read_now;
  assign clearing   = entry_clear && !read_now && !pending;
  assign ram_enable = read_now || pending || entry_clear;

  always_comb begin
    if (read_now) ram_address = next_pixel[PIXEL_BITS-1:1];
    else if (pending) ram_address = update_pixel;
    else ram_address = clear_address;
  end

  assign ram_write_data = {AVG_BITS{pending}} & update;

  background_ram u_background_ram (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (ram_enable),
    .write_enable (!read_now),
    .address      (ram_address),
    .write_data   (ram_write_data),
    .read_data    (ram_read_data)
  );

  // Clear counter
  always_ff @(posedge clk) begin
    if (rst || !entry_clear) clear_address <= '0;
    else if (clearing) clear_address <= clear_address + 1'b1;
  end

  // Track the write-back. The update register doubles as the write-back buffer, because reads
  // are at least four cycles apart and a pending value is written no later than the edge at which
  // the next burst first loads the register.
  assign finish = burst_valid && (burst_pos == 2'd3) && !burst_drop;

  always_ff @(posedge clk) begin
    if (rst) pending <= 1'b0;
    else if (finish) pending <= 1'b1;
    else if (write_back) pending <= 1'b0;
  end

  // Take the average from the update register while its write-back is still pending
  // A write-back that the read defers is still pending in the entry cycle, which covers the early read too.
  assign hit_next = (pending && (update_pixel == entry_pixel)) ||
                    (finish && (burst_pixel == entry_pixel));

  // Word register
  // It takes the read word in the entry cycle. When the burst starts from the update register instead, it takes
  // that average in the burst's first stage cycle, so that it always holds the base that the later frames subtract.
  assign read_taken = entry_take && (entry_pos == 2'd0);
  assign base_load  = burst_valid && !base_select && !ram_select;

  clock_gate u_word_gate (
    .clk       (clk),
    .enable    (read_taken || base_load),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    ram_word <= read_taken ? ram_read_data : update;
  end

  // Burst stage
  clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (entry_take),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    burst_sample   <= entry_sample;
    sample_step    <= {entry_sample, {(20-STEP_LOW){1'b0}}} >> entry_bg_shift;
    shift          <= entry_bg_shift;
    remainder_mask <= ~({MASK_BITS{1'b1}} << entry_bg_shift);
    ram_select     <= (entry_pos == 2'd0) && !hit_next;
    base_select    <= (entry_pos != 2'd0);
  end

  // Select the average
  assign average      = ram_select ? ram_word : update;
  assign average_high = base_select ? ram_word[AVG_BITS-1:17] : average[AVG_BITS-1:17];

  // Correct the sample
  assign sample_x = {1'b0, burst_sample, 3'b000} - {1'b0, average_high};

  // Step the average. Because s << 20 is a multiple of 2^n, the shifted difference equals
  // (s << 20 - n) - ceil(a / 2^n), which removes the subtract ahead of the shift.
  assign shifted   = average >> shift;
  assign remainder = |(average[MASK_BITS-1:0] & remainder_mask);
  assign updated   = average + ~shifted + {sample_step, {STEP_LOW{1'b0}}} +
                     {{(AVG_BITS-1){1'b0}}, !remainder};

  // Update register
  clock_gate u_update_gate (
    .clk       (clk),
    .enable    (burst_valid),
    .scan_en   (scan_en),
    .gated_clk (update_clk)
  );

  always_ff @(posedge update_clk) begin
    update       <= updated;
    update_pixel <= burst_pixel;
  end

endmodule
