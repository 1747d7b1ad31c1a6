// Twiddle engine

module twiddle_engine
  import kilim_pkg::*;
#(
  parameter int GROUP_BITS = FRAME_BITS - 2
) (
  input  logic clk,
  input  logic reset,

  // configuration
  input  logic load,
  input  logic [31:0] phase_c0,
  input  logic [31:0] phase_c1,
  input  logic [31:0] phase_c2,
  input  logic [31:0] phase_c3,
  input  logic [11:0] bin_first,
  input  logic [GROUP_BITS-1:0] last_group,

  // fill requests
  input  logic fill_start,
  input  logic [GROUP_BITS-1:0] fill_group,
  output logic initialized,
  output logic fill_done,

  // table write port
  output logic write_valid,
  output logic [1:0] write_table,
  output logic [1:0] write_frame,
  output logic [$clog2(BINS)-1:0] write_bin,
  output logic [TWIDDLE_BITS-1:0] write_data
);

  localparam int BIN_INDEX_BITS = $clog2(BINS);

  typedef enum logic [3:0] {
    IDLE,
    DIVIDE,
    FRAME,
    SQUARE,
    CUBE,
    LINEAR,
    QUADRATIC,
    CUBIC,
    WINDOW_ANGLE,
    WINDOW,
    BIN_START,
    COSINE,
    REAL,
    IMAGINARY
  } state_t;

  typedef enum logic [2:0] {
    A_FRAME,
    A_SQUARE,
    A_C1,
    A_C2,
    A_C3,
    A_STEP,
    A_PHASE,
    A_SINE
  } operand_a_t;

  typedef enum logic [2:0] {
    B_FRAME,
    B_SQUARE,
    B_CUBE,
    B_BIN_FIRST,
    B_WINDOW
  } operand_b_t;

  state_t state;

  // Job
  logic [GROUP_BITS-1:0] group;
  logic [1:0] frame;
  logic [BIN_INDEX_BITS-1:0] bin;
  logic second_group;
  logic last_write;
  logic [FRAME_BITS-1:0] frame_number;

  assign frame_number = {group, frame};

  // Window-step divider
  logic [4:0] divide_count;
  logic [GROUP_BITS:0] remainder;
  logic [30:0] window_step;
  logic [GROUP_BITS:0] group_count;
  logic [GROUP_BITS+1:0] trial;

  assign group_count = {1'b0, last_group} + 1'b1;
  assign trial = {remainder, divide_count == 5'd0};

  // Frame terms
  logic [23:0] square;
  logic [35:0] cube;
  logic [31:0] phase;
  logic [31:0] theta;
  logic [14:0] window;
  logic [15:0] real_part;

  // Shared multiplier. Each step adds a times one 4-bit digit of b, from the
  // least significant digit up, and shifts the finished digit out. After s
  // steps {acc, low} holds the product scaled by 2^(36-4s). The digit product
  // is registered before the add to meet the core clock.
  // A multiply is issued one cycle before it starts, with its operands staged
  // in registers. The start then has the time to form 3a, so that a digit
  // product is two selected multiples of a and one add.
  logic mul_issue;
  logic mul_start;
  operand_a_t mul_a_select;
  operand_b_t mul_b_select;
  logic [3:0] mul_steps;
  logic signed [32:0] staged_a;
  logic [35:0] staged_b;
  logic [3:0] staged_steps;
  logic signed [32:0] mul_a;
  logic signed [34:0] mul_a_triple;
  logic [34:0] low_multiple;
  logic [34:0] high_multiple;
  logic [35:0] next_b;
  logic [35:0] mul_b;
  logic [2:0] low_select;
  logic [2:0] high_select;
  logic signed [33:0] mul_acc;
  logic [35:0] mul_low;
  logic [3:0] mul_count;
  logic mul_partial_valid;
  logic signed [37:0] mul_partial;
  logic mul_done;
  logic signed [37:0] mul_sum;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [69:0] product;
  logic [16:0] product_rounded;
  logic [16:0] product_less_one;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] product_word;
  logic signed [32:0] a_operand;
  logic [35:0] b_operand;

  // An issued multiply must not read as done before it starts, or the next
  // state would issue again with its count still zero.
  assign mul_done = mul_count == 4'd0 && !mul_partial_valid && !mul_start;
  assign mul_sum = 38'(mul_acc) + mul_partial;
  assign product = {mul_acc, mul_low};
  assign product_word = product[55:24];
  assign product_rounded = product[50:34] + 17'd1;

  // The negated rounded product equals the complement of the product less
  // one, which takes one carry chain instead of two.
  assign product_less_one = product[50:34] - 17'd1;

  // Sine unit
  logic sine_start;
  logic sine_cosine;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] sine_angle;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [11:0] sine_index;
  logic [10:0] sine_address;
  logic sine_negative;
  logic sine_pending;
  logic [14:0] sine_magnitude;
  logic [14:0] sine_lookup;
  logic sine_magnitude_negative;
  logic sine_ready;
  logic signed [15:0] sine_value;

  // The cube is issued in the cycle that the square is stored, so it takes the
  // square straight from the product.
  always_comb begin
    a_operand = '0;
    case (mul_a_select)
      A_FRAME: a_operand = 33'(frame_number);
      A_SQUARE: a_operand = 33'(product[47:24]);
      A_C1: a_operand = {1'b0, phase_c1};
      A_C2: a_operand = {phase_c2[31], phase_c2};
      A_C3: a_operand = {phase_c3[31], phase_c3};
      A_STEP: a_operand = {2'b0, window_step};
      A_PHASE: a_operand = {1'b0, phase};
      A_SINE: a_operand = 33'(sine_value);
      default: a_operand = '0;
    endcase
  end

  always_comb begin
    b_operand = '0;
    case (mul_b_select)
      B_FRAME: b_operand = 36'(frame_number);
      B_SQUARE: b_operand = 36'(square);
      B_CUBE: b_operand = cube;
      B_BIN_FIRST: b_operand = 36'(bin_first);
      B_WINDOW: b_operand = 36'(window);
      default: b_operand = '0;
    endcase
  end

  // Sequence the multiplies and lookups
  always_comb begin
    mul_issue = 1'b0;
    mul_a_select = A_FRAME;
    mul_b_select = B_FRAME;
    mul_steps = 4'd3;
    sine_start = 1'b0;
    sine_cosine = 1'b1;
    sine_angle = theta;
    case (state)
      FRAME: begin
        mul_issue = 1'b1;
      end
      SQUARE: begin
        mul_issue = mul_done;
        mul_a_select = A_SQUARE;
      end
      CUBE: begin
        mul_issue = mul_done;
        mul_a_select = A_C1;
      end
      LINEAR: begin
        mul_issue = mul_done;
        mul_a_select = A_C2;
        mul_b_select = B_SQUARE;
        mul_steps = 4'd6;
      end
      QUADRATIC: begin
        mul_issue = mul_done;
        mul_a_select = A_C3;
        mul_b_select = B_CUBE;
        mul_steps = 4'd9;
      end
      CUBIC: begin
        mul_issue = mul_done;
        mul_a_select = A_STEP;
      end
      WINDOW_ANGLE: begin
        mul_issue = mul_done;
        mul_a_select = A_PHASE;
        mul_b_select = B_BIN_FIRST;
        sine_start = mul_done;
        sine_angle = product_word;
      end
      BIN_START: begin
        sine_start = 1'b1;
      end
      COSINE: begin
        mul_issue = sine_ready;
        mul_a_select = A_SINE;
        mul_b_select = B_WINDOW;
        mul_steps = 4'd4;
        sine_start = sine_ready;
        sine_cosine = 1'b0;
      end
      REAL: begin
        mul_issue = mul_done;
        mul_a_select = A_SINE;
        mul_b_select = B_WINDOW;
        mul_steps = 4'd4;
      end
      default: begin
      end
    endcase
  end

  // Stage the operands of an issued multiply
  always_ff @(posedge clk) begin
    staged_a <= a_operand;
    staged_b <= b_operand;
    staged_steps <= mul_steps;
  end

  // Start a cycle after the issue
  always_ff @(posedge clk) begin
    if (reset || load) begin
      mul_start <= 1'b0;
    end else begin
      mul_start <= mul_issue;
    end
  end

  // Step the multiplier
  always_ff @(posedge clk) begin
    if (reset || load) begin
      mul_count <= 4'd0;
      mul_partial_valid <= 1'b0;
    end else if (mul_start) begin
      mul_count <= staged_steps;
      mul_partial_valid <= 1'b0;
    end else begin
      mul_partial_valid <= mul_count != 4'd0;
      if (mul_count != 4'd0) begin
        mul_count <= mul_count - 4'd1;
      end
    end
  end

  // Shift b a digit a step
  always_comb begin
    next_b = mul_b;
    if (mul_start) begin
      next_b = staged_b;
    end else if (mul_count != 4'd0) begin
      next_b = mul_b >> 4;
    end
  end

  // Load a and 3a at the start. Each half of the next digit is decoded into a
  // one-hot choice of a, 2a or 3a and registered beside b, so that the digit
  // product starts from flip-flops instead of a decode of b.
  always_ff @(posedge clk) begin
    if (mul_start) begin
      mul_a <= staged_a;
      mul_a_triple <= {staged_a[32], staged_a, 1'b0} + {{2{staged_a[32]}}, staged_a};
    end
    mul_b <= next_b;
    low_select <= {next_b[1:0] == 2'd3, next_b[1:0] == 2'd2, next_b[1:0] == 2'd1};
    high_select <= {next_b[3:2] == 2'd3, next_b[3:2] == 2'd2, next_b[3:2] == 2'd1};
  end

  // Pick the multiples of a for the two halves of the digit
  always_comb begin
    low_multiple = ({35{low_select[0]}} & {{2{mul_a[32]}}, mul_a})
      | ({35{low_select[1]}} & {mul_a[32], mul_a, 1'b0})
      | ({35{low_select[2]}} & mul_a_triple);
    high_multiple = ({35{high_select[0]}} & {{2{mul_a[32]}}, mul_a})
      | ({35{high_select[1]}} & {mul_a[32], mul_a, 1'b0})
      | ({35{high_select[2]}} & mul_a_triple);
  end

  always_ff @(posedge clk) begin
    mul_partial <= {{3{low_multiple[34]}}, low_multiple} + {high_multiple[34], high_multiple, 2'b00};
  end

  always_ff @(posedge clk) begin
    if (mul_start) begin
      mul_acc <= '0;
      mul_low <= '0;
    end else if (mul_partial_valid) begin
      mul_acc <= mul_sum[37:4];
      mul_low <= {mul_sum[3:0], mul_low[35:4]};
    end
  end

  // Look up the sine. The index is rounded to 12 bits, and a cosine is the
  // sine a quarter turn later.
  assign sine_index = sine_angle[31:20] + {11'd0, sine_angle[19]} + {sine_cosine, 10'd0};

  always_ff @(posedge clk) begin
    if (reset || load) begin
      sine_pending <= 1'b0;
      sine_ready <= 1'b0;
    end else begin
      sine_pending <= sine_start;
      if (sine_start) begin
        sine_ready <= 1'b0;
      end else if (sine_pending) begin
        sine_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sine_start) begin
      sine_address <= sine_index[10] ? 11'd1024 - {1'b0, sine_index[9:0]} : {1'b0, sine_index[9:0]};
      sine_negative <= sine_index[11];
    end
    if (sine_pending) begin
      sine_magnitude <= sine_lookup;
      sine_magnitude_negative <= sine_negative;
    end
  end

  sine_table u_sine_table (
    .address(sine_address),
    .value(sine_lookup)
  );

  assign sine_value = sine_magnitude_negative ? -$signed({1'b0, sine_magnitude}) : $signed({1'b0, sine_magnitude});

  // Controller
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      write_valid <= 1'b0;
      last_write <= 1'b0;
    end else if (load) begin
      state <= DIVIDE;
      write_valid <= 1'b0;
      last_write <= 1'b0;
    end else begin
      write_valid <= 1'b0;
      last_write <= 1'b0;
      case (state)
        IDLE: begin
          if (fill_start) begin
            state <= FRAME;
          end
        end
        DIVIDE: begin
          if (divide_count == 5'd30) begin
            state <= FRAME;
          end
        end
        FRAME: state <= SQUARE;
        SQUARE: if (mul_done) state <= CUBE;
        CUBE: if (mul_done) state <= LINEAR;
        LINEAR: if (mul_done) state <= QUADRATIC;
        QUADRATIC: if (mul_done) state <= CUBIC;
        CUBIC: if (mul_done) state <= WINDOW_ANGLE;
        WINDOW_ANGLE: if (mul_done) state <= WINDOW;
        WINDOW: if (mul_done && sine_ready) state <= BIN_START;
        BIN_START: state <= COSINE;
        COSINE: if (sine_ready) state <= REAL;
        REAL: if (mul_done) state <= IMAGINARY;
        IMAGINARY: begin
          if (mul_done) begin
            write_valid <= 1'b1;
            if (bin != BIN_INDEX_BITS'(BINS - 1)) begin
              state <= BIN_START;
            end else if (frame != 2'd3) begin
              state <= FRAME;
            end else if (second_group) begin
              state <= FRAME;
            end else begin
              state <= IDLE;
              last_write <= 1'b1;
            end
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // Report the fill once the last twiddle is in its table
  always_ff @(posedge clk) begin
    if (reset || load) begin
      fill_done <= 1'b0;
      initialized <= 1'b0;
    end else begin
      fill_done <= last_write;
      if (last_write) begin
        initialized <= 1'b1;
      end
    end
  end

  // Divide 2^30 by the group count, one quotient bit a step
  always_ff @(posedge clk) begin
    if (load) begin
      divide_count <= 5'd0;
      remainder <= '0;
    end else if (state == DIVIDE) begin
      divide_count <= divide_count + 5'd1;
      if (trial >= {1'b0, group_count}) begin
        remainder <= (GROUP_BITS+1)'(trial - {1'b0, group_count});
        window_step <= {window_step[29:0], 1'b1};
      end else begin
        remainder <= trial[GROUP_BITS:0];
        window_step <= {window_step[29:0], 1'b0};
      end
    end
  end

  // Step through groups, frames and bins
  always_ff @(posedge clk) begin
    if (state == DIVIDE) begin
      group <= '0;
      frame <= 2'd0;
      bin <= '0;
      second_group <= last_group != '0;
    end else if (state == IDLE) begin
      group <= fill_group;
      frame <= 2'd0;
      bin <= '0;
      second_group <= 1'b0;
    end else if (state == IMAGINARY && mul_done) begin
      bin <= bin + 1'b1;
      if (bin == BIN_INDEX_BITS'(BINS - 1)) begin
        frame <= frame + 2'd1;
        if (frame == 2'd3) begin
          group <= group + 1'b1;
          second_group <= 1'b0;
        end
      end
    end
  end

  // Evaluate the phase and the window. The phase starts from c0 in FRAME, so
  // that its three sums share one adder input with no choice in front.
  always_ff @(posedge clk) begin
    case (state)
      FRAME: phase <= phase_c0;
      SQUARE: if (mul_done) square <= product[47:24];
      CUBE: if (mul_done) cube <= product[59:24];
      LINEAR, QUADRATIC, CUBIC: if (mul_done) phase <= phase + product_word;
      WINDOW: begin
        if (mul_done && sine_ready) begin
          window <= 15'((17'sd32767 - 17'(sine_value)) >>> 1);
          theta <= product_word;
        end
      end
      REAL: if (mul_done) real_part <= product_rounded[16:1];
      IMAGINARY: if (mul_done) theta <= theta + phase;
      default: begin
      end
    endcase
  end

  // Write one twiddle
  always_ff @(posedge clk) begin
    if (state == IMAGINARY && mul_done) begin
      write_table <= (group == '0) ? 2'd0 : (group[0] ? 2'd1 : 2'd2);
      write_frame <= frame;
      write_bin <= bin;
      write_data <= {~product_less_one[16:1], real_part};
    end
  end

endmodule
