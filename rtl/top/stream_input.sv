// Stream input and window framing

module stream_input
  import kilim_pkg::*;
#(
  parameter int GROUP_BITS = FRAME_BITS - 2
) (
  input  logic clk,
  input  logic reset,

  // west port
  input  logic smp_valid,
  input  logic [ROWS*SAMPLE_BITS-1:0] smp_data,
  input  logic [PIXEL_BITS-1:0] smp_pixel,
  input  logic [FRAME_BITS-1:0] smp_frame,
  input  logic smp_sweep_start,
  input  logic [ROWS-1:0] smp_sat,

  // core state
  input  logic ready,
  input  logic load,
  input  logic [GROUP_BITS-1:0] last_group,
  input  logic fill_done,

  // engine request
  output logic fill_start,
  output logic [GROUP_BITS-1:0] fill_group,

  // status
  output logic armed,
  output logic burst_error,
  output logic table_miss,
  output logic sweep_order,

  // next values of the row entry registers
  output logic entry_valid,
  output logic [1:0] entry_pos,
  output logic [PIXEL_BITS-1:0] entry_pixel,
  output logic entry_start,
  output logic entry_emit,
  output logic entry_drop,
  output logic [ROWS*SAMPLE_BITS-1:0] entry_data,
  output logic [ROWS-1:0] entry_sat,
  output logic [11:0] entry_twiddle_select
);

  // Input registers
  logic s1_valid;
  logic [ROWS*SAMPLE_BITS-1:0] s1_data;
  logic [PIXEL_BITS-1:0] s1_pixel;
  logic [FRAME_BITS-1:0] s1_frame;
  logic s1_sweep_start;
  logic [ROWS-1:0] s1_sat;
  logic [11:0] s1_twiddle_select;

  logic [2:0] table_select;
  logic [3:0] frame_select;

  // Decode the twiddle word at the pins. The group-0 table is picked by the
  // sweep-start tag and the ping-pong tables by the parity of the frame group,
  // which is exact for every burst that is not dropped.
  always_comb begin
    table_select[0] = smp_sweep_start;
    table_select[1] = !smp_sweep_start && smp_frame[2];
    table_select[2] = !smp_sweep_start && !smp_frame[2];
    for (int f = 0; f < 4; f++) begin
      frame_select[f] = smp_frame[1:0] == 2'(f);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= smp_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_data <= smp_data;
    s1_pixel <= smp_pixel;
    s1_frame <= smp_frame;
    s1_sweep_start <= smp_sweep_start;
    s1_sat <= smp_sat;
    for (int t = 0; t < 3; t++) begin
      for (int f = 0; f < 4; f++) begin
        s1_twiddle_select[4*t+f] <= table_select[t] && frame_select[f];
      end
    end
  end

  // Window state
  logic window_open;
  logic [1:0] window_pos;
  logic [PIXEL_BITS-1:0] window_pixel;
  logic [GROUP_BITS-1:0] window_group;
  logic window_sweep;
  logic window_passed;
  logic window_emit;
  logic window_broken;
  logic window_lost;

  // Table state
  logic [GROUP_BITS-1:0] current_group;
  logic [GROUP_BITS-1:0] next_group;
  logic next_filled;
  logic prev_start;
  logic load_delayed;

  logic [GROUP_BITS-1:0] s1_group;
  logic first;
  logic stray;
  logic opens_sweep;
  logic single_group;
  logic pixel_zero;
  logic armed_now;
  logic tags_good;
  logic hit_current;
  logic hit_next;
  logic passed;
  logic swap;
  logic cycle_broken;
  logic window_end;
  logic [GROUP_BITS-1:0] group_after_next;

  assign s1_group = s1_frame[FRAME_BITS-1:2];
  // Open a window only on a frame that starts a burst, so that the framing
  // finds the burst boundary again in a stream without idle cycles.
  assign first = s1_valid && !window_open && (s1_frame[1:0] == 2'd0);
  assign stray = s1_valid && !window_open && (s1_frame[1:0] != 2'd0);

  // First-cycle checks in their order
  // With one frame group a sweep every burst starts from zero and emits, so
  // no sweep boundary can be seen and none is needed: the core stays armed.
  assign single_group = last_group == '0;
  assign opens_sweep = s1_sweep_start && !prev_start && !single_group;
  assign pixel_zero = s1_pixel == '0;
  assign armed_now = single_group || (opens_sweep ? pixel_zero : armed);
  assign tags_good = s1_sweep_start == (s1_group == '0);
  assign hit_current = s1_group == current_group;
  assign hit_next = (s1_group == next_group) && next_filled;
  assign passed = ready && armed_now && tags_good && (hit_current || hit_next);
  assign swap = first && ready && armed_now && tags_good && hit_next && !hit_current;

  // Later cycles of a window
  assign cycle_broken = !s1_valid
                     || (s1_pixel != window_pixel)
                     || (s1_sweep_start != window_sweep)
                     || (s1_frame != {window_group, window_pos});
  assign window_end = window_open && (window_pos == 2'd3);

  assign group_after_next = (next_group == last_group) ? '0 : next_group + 1'b1;

  // Track the open window
  always_ff @(posedge clk) begin
    if (reset) begin
      window_open <= 1'b0;
      window_pos <= 2'd0;
    end else if (first) begin
      window_open <= 1'b1;
      window_pos <= 2'd1;
    end else if (window_open) begin
      window_open <= window_pos != 2'd3;
      window_pos <= window_pos + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (first) begin
      window_pixel <= s1_pixel;
      window_group <= s1_group;
      window_sweep <= s1_sweep_start;
      window_emit <= s1_group == last_group;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      window_passed <= 1'b0;
      window_broken <= 1'b0;
      window_lost <= 1'b0;
    end else if (first) begin
      window_passed <= passed;
      window_broken <= 1'b0;
      window_lost <= 1'b0;
    end else if (window_open) begin
      window_broken <= window_broken || cycle_broken;
      window_lost <= window_lost || !ready;
    end
  end

  // Arm on a sweep that opens with pixel group 0
  // A load forgets the last window's start tag, so that the first window of
  // frame group 0 after an apply opens a sweep as it does after a reset.
  always_ff @(posedge clk) begin
    if (reset) begin
      prev_start <= 1'b0;
      armed <= 1'b0;
    end else begin
      if (first) begin
        prev_start <= s1_sweep_start;
      end else if (load) begin
        prev_start <= 1'b0;
      end
      if (!ready) begin
        armed <= 1'b0;
      end else if (single_group) begin
        armed <= 1'b1;
      end else if (first && opens_sweep) begin
        armed <= pixel_zero;
      end
    end
  end

  // Swap the tables and request the next fill
  always_ff @(posedge clk) begin
    if (reset) begin
      load_delayed <= 1'b0;
      current_group <= '0;
      next_group <= '0;
      next_filled <= 1'b0;
      fill_start <= 1'b0;
      fill_group <= '0;
    end else begin
      load_delayed <= load;
      fill_start <= swap && (group_after_next != '0);
      fill_group <= group_after_next;
      if (load_delayed) begin
        current_group <= '0;
        next_group <= GROUP_BITS'(last_group != '0);
        next_filled <= 1'b0;
      end else if (swap) begin
        current_group <= next_group;
        next_group <= group_after_next;
        next_filled <= group_after_next == '0;
      end else if (fill_done) begin
        next_filled <= 1'b1;
      end
    end
  end

  // Status events
  always_comb begin
    sweep_order = first && ready && opens_sweep && !pixel_zero;
    burst_error = (first && ready && armed_now && !tags_good)
               || (stray && ready && (single_group || armed))
               || (window_end && window_passed && (window_broken || cycle_broken));
    table_miss = first && ready && armed_now && tags_good && !(hit_current || hit_next);
  end

  // Next values of the row entry registers
  always_comb begin
    entry_valid = first ? passed : (window_open && window_passed);
    entry_pos = first ? 2'd0 : window_pos;
    entry_pixel = first ? s1_pixel : window_pixel;
    entry_start = first ? s1_sweep_start : window_sweep;
    entry_emit = first ? (s1_group == last_group) : window_emit;
    entry_drop = window_end && (window_broken || cycle_broken || window_lost || !ready);
    entry_data = s1_data;
    entry_sat = s1_sat;
    entry_twiddle_select = s1_twiddle_select;
  end

endmodule
