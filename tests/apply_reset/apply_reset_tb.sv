// Apply handshake against core reset

module apply_reset_tb;

  timeunit 1ns;
  timeprecision 1fs;

  import kilim_pkg::*;

  localparam real CLK_PERIOD = 0.6666;
  localparam int GROUP_BITS = FRAME_BITS - 2;
  localparam int FILL_CYCLES = 1100;
  localparam int READY_CYCLES = 4000;
  localparam int PENDING_CYCLES = 4000;
  localparam int ACK_LIMIT = 16;
  localparam int TRIES = 3;

  localparam logic [7:0] ADDR_STATUS = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_SWEEP_FRAMES = 8'h02;
  localparam logic [7:0] ADDR_BIN_FIRST = 8'h03;
  localparam logic [7:0] ADDR_BG_SHIFT = 8'h04;
  localparam logic [7:0] ADDR_OUT_SHIFT = 8'h05;
  localparam logic [7:0] ADDR_PHASE_C0 = 8'h08;

  localparam int READY = 0;
  localparam int CONFIG_LOST = 1;
  localparam int APPLY_PENDING = 3;

  typedef struct {
    int unsigned groups;
    logic [11:0] bin_first;
    logic [BG_SHIFT_BITS-1:0] bg_shift;
    logic [OUT_SHIFT_BITS-1:0] out_shift;
    logic [31:0] phase [4];
  } config_t;

  function automatic real real_plusarg(input string name, input real fallback);
    real value;
    if ($value$plusargs({name, "=%f"}, value)) return value;
    return fallback;
  endfunction

  function automatic int int_plusarg(input string name, input int fallback);
    int value;
    if ($value$plusargs({name, "=%d"}, value)) return value;
    return fallback;
  endfunction

  real reg_period = real_plusarg("reg_period_ns", 10.0);
  real offset_step = real_plusarg("offset_step_ns", CLK_PERIOD / 3);
  int seed = int_plusarg("seed", 1);
  int print_limit = int_plusarg("print_limit", 10);
  bit trace = $test$plusargs("trace");

  // Clocks
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  real phase_origin = 0.0;
  real phase_target = 0.0;
  bit phase_shift_pending = 0;

  always #(CLK_PERIOD / 2) clk = !clk;

  // Time since the last rising edge of clk
  function automatic real clk_phase(input real moment);
    real since;
    since = moment - CLK_PERIOD / 2;
    return since - CLK_PERIOD * $floor(since / CLK_PERIOD);
  endfunction

  function automatic real wrap(input real delay);
    return delay - CLK_PERIOD * $floor(delay / CLK_PERIOD);
  endfunction

  // Stretch one low phase of reg_clk on request, so that its next rising edge falls at the phase asked for
  initial begin
    forever begin
      #(reg_period / 2) reg_clk = 1'b1;
      #(reg_period / 2) reg_clk = 1'b0;
      if (phase_shift_pending) begin
        #(wrap(phase_target - clk_phase($realtime + reg_period / 2)));
        phase_shift_pending = 0;
      end
    end
  end

  // Resets
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic core_reset_n;
  logic core_reset;
  logic reg_reset_n;
  logic reg_reset;

  reset_sync u_core_reset_sync (
    .clk(clk),
    .reset_pin_n(rst_n),
    .test_mode(1'b0),
    .reset_n(core_reset_n)
  );

  reset_sync u_reg_reset_sync (
    .clk(reg_clk),
    .reset_pin_n(reg_rst_n),
    .test_mode(1'b0),
    .reset_n(reg_reset_n)
  );

  assign core_reset = !core_reset_n;
  assign reg_reset = !reg_reset_n;

  // Register port and staging registers
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic apply_request;
  logic apply_ack;
  logic core_in_reset;
  logic [12:2] staged_sweep_frames;
  logic [11:0] staged_bin_first;
  logic [BG_SHIFT_BITS-1:0] staged_bg_shift;
  logic [OUT_SHIFT_BITS-1:0] staged_out_shift;
  logic [31:0] staged_phase_c0;
  logic [31:0] staged_phase_c1;
  logic [31:0] staged_phase_c2;
  logic [31:0] staged_phase_c3;
  logic ready;
  logic config_lost;
  logic burst_error;
  logic table_miss;
  logic sweep_order;

  register_block u_register_block (
    .reg_clk(reg_clk),
    .reset(reg_reset),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .apply_request(apply_request),
    .apply_ack(apply_ack),
    .core_in_reset(core_in_reset),
    .sweep_frames(staged_sweep_frames),
    .bin_first(staged_bin_first),
    .bg_shift(staged_bg_shift),
    .out_shift(staged_out_shift),
    .phase_c0(staged_phase_c0),
    .phase_c1(staged_phase_c1),
    .phase_c2(staged_phase_c2),
    .phase_c3(staged_phase_c3),
    .core_ready(ready),
    .core_config_lost(config_lost),
    .core_armed(1'b0),
    .core_burst_error(burst_error),
    .core_table_miss(table_miss),
    .core_sweep_order(sweep_order)
  );

  // Core control
  logic load;
  logic [GROUP_BITS-1:0] last_group;
  logic [11:0] bin_first;
  logic [BG_SHIFT_BITS-1:0] bg_shift;
  logic [OUT_SHIFT_BITS-1:0] out_shift;
  logic [31:0] phase_c0;
  logic [31:0] phase_c1;
  logic [31:0] phase_c2;
  logic [31:0] phase_c3;
  logic tables_filled;
  logic [ROWS-1:0] partition_reset;
  logic clear;

  core_control u_core_control (
    .clk(clk),
    .reset(core_reset),
    .apply_request(apply_request),
    .apply_ack(apply_ack),
    .staged_sweep_frames(staged_sweep_frames),
    .staged_bin_first(staged_bin_first),
    .staged_bg_shift(staged_bg_shift),
    .staged_out_shift(staged_out_shift),
    .staged_phase_c0(staged_phase_c0),
    .staged_phase_c1(staged_phase_c1),
    .staged_phase_c2(staged_phase_c2),
    .staged_phase_c3(staged_phase_c3),
    .load(load),
    .last_group(last_group),
    .bin_first(bin_first),
    .bg_shift(bg_shift),
    .out_shift(out_shift),
    .phase_c0(phase_c0),
    .phase_c1(phase_c1),
    .phase_c2(phase_c2),
    .phase_c3(phase_c3),
    .tables_filled(tables_filled),
    .ready(ready),
    .set_burst_error(1'b0),
    .set_table_miss(1'b0),
    .set_sweep_order(1'b0),
    .config_lost(config_lost),
    .burst_error(burst_error),
    .table_miss(table_miss),
    .sweep_order(sweep_order),
    .core_in_reset(core_in_reset),
    .partition_reset(partition_reset),
    .clear(clear)
  );

  // Twiddle engine stand-in
  // The tables count as filled a fixed time after each load, and a core reset or a new load empties them.
  int fill_count;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      tables_filled <= 1'b0;
      fill_count <= 0;
    end else if (load) begin
      tables_filled <= 1'b0;
      fill_count <= FILL_CYCLES;
    end else if (fill_count > 0) begin
      fill_count <= fill_count - 1;
      tables_filled <= fill_count == 1;
    end
  end

  // Totals
  int trials = 0;
  int answered = 0;
  int ended_lost = 0;
  int failures = 0;
  int cut_answers = 0;
  int unseen_resets = 0;
  int printed = 0;

  config_t expected;
  bit checking_loads = 0;
  string trial_fault;

  function automatic void note_fault(input string message);
    if (trial_fault == "") trial_fault = message;
  endfunction

  function automatic logic [31:0] staging_value(input config_t values, input int index);
    case (index)
      0: return 32'(values.groups * 4);
      1: return 32'(values.bin_first);
      2: return 32'(values.bg_shift);
      3: return 32'(values.out_shift);
      default: return values.phase[index-4];
    endcase
  endfunction

  function automatic logic [7:0] staging_address(input int index);
    return index < 4 ? ADDR_SWEEP_FRAMES + 8'(index) : ADDR_PHASE_C0 + 8'(index - 4);
  endfunction

  function automatic string describe(input config_t values);
    return $sformatf("groups %0d bin_first %0d bg_shift %0d out_shift %0d phases %h %h %h %h", values.groups,
                     values.bin_first, values.bg_shift, values.out_shift, values.phase[0], values.phase[1],
                     values.phase[2], values.phase[3]);
  endfunction

  // Check every load against the frozen staging values, as the core takes them
  always @(posedge clk) begin
    if (checking_loads && load === 1'b1) begin
      if (staged_sweep_frames !== 11'(expected.groups) || staged_bin_first !== expected.bin_first
          || staged_bg_shift !== expected.bg_shift || staged_out_shift !== expected.out_shift
          || staged_phase_c0 !== expected.phase[0] || staged_phase_c1 !== expected.phase[1]
          || staged_phase_c2 !== expected.phase[2] || staged_phase_c3 !== expected.phase[3]) begin
        note_fault($sformatf("load at %.3f ns took staging values %h %h %h %h %h %h %h %h, expected %s", $realtime,
                             staged_sweep_frames, staged_bin_first, staged_bg_shift, staged_out_shift,
                             staged_phase_c0, staged_phase_c1, staged_phase_c2, staged_phase_c3,
                             describe(expected)));
      end
    end
  end

  function automatic bit loaded_match(input config_t values);
    return last_group === GROUP_BITS'(values.groups - 1) && bin_first === values.bin_first
        && bg_shift === values.bg_shift && out_shift === values.out_shift && phase_c0 === values.phase[0]
        && phase_c1 === values.phase[1] && phase_c2 === values.phase[2] && phase_c3 === values.phase[3];
  endfunction

  function automatic string describe_loaded();
    return $sformatf("last_group %0d bin_first %0d bg_shift %0d out_shift %0d phases %h %h %h %h", last_group,
                     bin_first, bg_shift, out_shift, phase_c0, phase_c1, phase_c2, phase_c3);
  endfunction

  // Trial watch
  // The reset and the fall of the acknowledge are taken from the values before each clk edge, as the flops see
  // them. A fall is found one edge late and dated back to the edge that made it.
  bit watching = 0;
  bit reset_started;
  bit ack_rose;
  bit ack_lowered;
  bit port_saw_reset;
  bit load_edge_seen;
  realtime reset_edge;
  realtime ack_rise;
  realtime ack_fall;
  realtime load_reg_edge;
  logic ack_last = 1'b0;
  logic reset_last = 1'b0;
  realtime edge_last = 0;

  always @(posedge clk) begin
    if (watching) begin
      if (!reset_started && core_reset === 1'b1) begin
        reset_started = 1;
        reset_edge = $realtime;
      end
      if (!ack_lowered && ack_last === 1'b1 && apply_ack === 1'b0 && reset_last === 1'b0) begin
        ack_lowered = 1;
        ack_fall = edge_last;
      end
    end
    ack_last = apply_ack;
    reset_last = core_reset;
    edge_last = $realtime;
  end

  always @(posedge apply_ack) begin
    if (watching && !ack_rose) begin
      ack_rose = 1;
      ack_rise = $realtime;
    end
  end

  always @(posedge reg_clk) begin
    if (watching) begin
      if (core_in_reset === 1'b1) port_saw_reset = 1;
      if (!load_edge_seen && ack_rose && $realtime > ack_rise) begin
        load_edge_seen = 1;
        load_reg_edge = $realtime;
      end
    end
  end

  function automatic void arm_watch();
    watching = 1;
    reset_started = 0;
    ack_rose = 0;
    ack_lowered = 0;
    port_saw_reset = 0;
    load_edge_seen = 0;
  endfunction

  // Stop the run
  task automatic report_and_finish();
    $display("apply_reset: reg_clk %g ns: %0d trials, %0d answered again, %0d ended with CONFIG_LOST after the core lowered its acknowledge, %0d failures",
             reg_period, trials, answered, ended_lost, failures);
    $display("apply_reset: %0d resets cut the core's answer between load and acknowledge fall, %0d were never seen by the port",
             cut_answers, unseen_resets);
    if (failures == 0 && trials > 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  task automatic abort(input string message);
    failures++;
    $display("apply_reset: FAIL %s, run stopped at %.3f ns", message, $realtime);
    report_and_finish();
  endtask

  // Register port
  realtime sample_edge;

  task automatic start_access(input logic write, input logic [7:0] address, input logic [31:0] data);
    @(posedge reg_clk);
    reg_req <= 1'b1;
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= data;
  endtask

  task automatic end_access(output logic [31:0] read_data);
    int cycles = 0;
    do begin
      @(posedge reg_clk);
      if (cycles == 0) sample_edge = $realtime;
      cycles++;
      if (cycles > ACK_LIMIT) abort($sformatf("no reg_ack in %0d reg_clk cycles", ACK_LIMIT));
    end while (reg_ack !== 1'b1);
    read_data = reg_rdata;
    reg_req <= 1'b0;
    reg_we <= 1'b0;
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    start_access(1'b1, address, data);
    end_access(unused);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    start_access(1'b0, address, '0);
    end_access(data);
  endtask

  // Configurations
  function automatic config_t random_config();
    config_t values;
    values.groups = $urandom_range(1024, 1);
    values.bin_first = 12'($urandom);
    values.bg_shift = BG_SHIFT_BITS'($urandom);
    values.out_shift = OUT_SHIFT_BITS'($urandom);
    foreach (values.phase[i]) values.phase[i] = $urandom;
    return values;
  endfunction

  task automatic write_staging(input config_t values);
    for (int index = 0; index < 8; index++) write_register(staging_address(index), staging_value(values, index));
  endtask

  // Poll STATUS for the end of an apply or for READY
  task automatic wait_apply_end(output bit ended, output realtime ended_at, output logic [31:0] status);
    realtime deadline = $realtime + PENDING_CYCLES * CLK_PERIOD + 40 * reg_period;
    do read_register(ADDR_STATUS, status);
    while (status[APPLY_PENDING] !== 1'b0 && $realtime < deadline);
    ended = status[APPLY_PENDING] === 1'b0;
    ended_at = sample_edge;
  endtask

  task automatic wait_ready(output logic [31:0] status);
    realtime deadline = $realtime + READY_CYCLES * CLK_PERIOD + 4 * reg_period;
    do read_register(ADDR_STATUS, status);
    while (status[READY] !== 1'b1 && $realtime < deadline);
  endtask

  // Apply a configuration without a reset and check that the core takes it
  task automatic apply_clean(input config_t values, output string fault, output realtime length);
    logic [31:0] status;
    realtime write_edge;
    realtime ended_at;
    bit ended;
    fault = "";
    write_staging(values);
    expected = values;
    write_register(ADDR_CONTROL, 32'd1);
    write_edge = sample_edge;
    wait_apply_end(ended, ended_at, status);
    length = ended_at - write_edge;
    if (!ended) begin
      fault = "APPLY_PENDING stuck at 1 on an apply without reset";
      return;
    end
    wait_ready(status);
    if (status[READY] !== 1'b1 || status[CONFIG_LOST] !== 1'b0) begin
      fault = $sformatf("apply without reset left STATUS %b", status[3:0]);
    end else if (!loaded_match(values)) begin
      fault = $sformatf("apply without reset loaded %s, expected %s", describe_loaded(), describe(values));
    end
  endtask

  // Start from both resets and a loaded configuration
  task automatic power_up();
    string fault;
    realtime length;
    checking_loads = 0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (8) @(posedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (4) @(posedge reg_clk);
    @(negedge clk);
    rst_n = 1'b1;
    checking_loads = 1;
    apply_clean(random_config(), fault, length);
    if (fault != "") abort({"power-up: ", fault});
  endtask

  // Pulse the core reset pin
  bit reset_released;
  realtime reset_fall;

  task automatic pulse_reset(input real delay, input int cycles);
    #(delay) rst_n = 1'b0;
    reset_fall = $realtime;
    #(cycles * CLK_PERIOD) rst_n = 1'b1;
    reset_released = 1;
  endtask

  // Try each offset three times, twice with the shortest reset and once with a longer one
  function automatic int reset_cycles(input int trial);
    if (trial % TRIES != TRIES - 1) return 16;
    case (trial / TRIES % 3)
      0: return 17;
      1: return 40;
      default: return 300;
    endcase
  endfunction

  // Run one trial
  task automatic run_trial(input int trial, input real offset);
    config_t values;
    logic [31:0] status;
    logic [31:0] unused;
    realtime write_edge;
    realtime ended_at;
    realtime apply_length;
    bit ended;
    bit lowered_before;
    int cycles;
    int freeze_index;
    string fault;

    // Turn reg_clk to this trial's phase
    // The phase steps by the golden ratio of a clk period, which spreads it evenly over any run of trials, and
    // the seed sets where it starts.
    phase_target = phase_origin + real'(trial) * 0.6180339887;
    phase_target = CLK_PERIOD * (phase_target - $floor(phase_target));
    phase_shift_pending = 1;

    values = random_config();
    write_staging(values);
    expected = values;
    trial_fault = "";
    cycles = reset_cycles(trial);
    if (phase_shift_pending) abort("reg_clk phase not placed before the apply write");

    // Write CONTROL with the reset pulse running from the write's first edge
    start_access(1'b1, ADDR_CONTROL, 32'd1);
    arm_watch();
    reset_released = 0;
    fork
      pulse_reset(reg_period + offset, cycles);
    join_none
    end_access(unused);
    write_edge = sample_edge;

    // Write a staging register at once, while the apply is still pending
    // APPLY_PENDING cannot fall within the next three reg_clk cycles, and a write that lands later is followed by
    // no load, so the check cannot fail a sound port.
    freeze_index = trial % 8;
    write_register(staging_address(freeze_index), ~staging_value(values, freeze_index));

    wait (reset_released);
    wait_apply_end(ended, ended_at, status);
    watching = 0;
    trials++;
    lowered_before = ack_lowered && ack_fall < reset_edge;
    if (ack_rose && ack_rise < reset_edge && !lowered_before) cut_answers++;
    if (!port_saw_reset) unseen_resets++;

    if (!reset_started) begin
      note_fault("the core reset did not start");
    end else if (!ended) begin
      note_fault("APPLY_PENDING stuck at 1");
    end else begin
      wait_ready(status);
      if (status[READY] === 1'b1 && status[CONFIG_LOST] === 1'b0 && status[APPLY_PENDING] === 1'b0) begin
        if (loaded_match(values)) answered++;
        else note_fault($sformatf("core loaded %s, expected %s", describe_loaded(), describe(values)));
      end else if (status[READY] === 1'b0 && status[CONFIG_LOST] === 1'b1 && status[APPLY_PENDING] === 1'b0) begin
        if (lowered_before) ended_lost++;
        else note_fault("apply lost: APPLY_PENDING fell and the core kept CONFIG_LOST 1, READY 0");

        // Apply again after a lost configuration
        apply_clean(random_config(), fault, apply_length);
        if (fault != "") note_fault({"apply after CONFIG_LOST: ", fault});
      end else begin
        note_fault($sformatf("STATUS %b fits neither outcome", status[3:0]));
      end
    end

    if (trace) begin
      $display("apply_reset: trial %0d offset %.4f ns, %0d cycles, reset edge %.3f, ack %s %.3f, lowered %0d %.3f, seen %0d, STATUS %b, %s",
               trial, reset_fall - write_edge, cycles, reset_edge, ack_rose ? "rose" : "flat", ack_rise, ack_lowered,
               ack_fall, port_saw_reset, status[3:0], trial_fault == "" ? "ok" : trial_fault);
    end

    if (trial_fault != "") begin
      failures++;
      if (printed < print_limit) begin
        printed++;
        $display("apply_reset: FAIL trial %0d: %s", trial, trial_fault);
        $display("apply_reset:   rst_n low at %.3f ns for %0d clk cycles, %.4f ns after the write's sampling edge at %.3f ns (reg_clk edge %.4f ns after a clk edge)",
                 reset_fall, cycles, reset_fall - write_edge, write_edge, clk_phase(write_edge));
        $display("apply_reset:   core reset from the clk edge at %.3f ns, port saw core_in_reset %s",
                 reset_edge, port_saw_reset ? "yes" : "no");
        if (ack_rose) begin
          $display("apply_reset:   acknowledge rose at %.3f ns, %s", ack_rise,
                   ack_lowered ? $sformatf("lowered by the handshake at %.3f ns", ack_fall) : "not lowered by the handshake");
        end else begin
          $display("apply_reset:   acknowledge did not rise before the reset");
        end
        if (load_edge_seen && ack_rise < reset_edge) begin
          $display("apply_reset:   first reg_clk edge after the load at %.3f ns, rst_n fell %.3f reg_clk cycles after it",
                   load_reg_edge, (reset_fall - load_reg_edge) / reg_period);
        end
        $display("apply_reset:   frozen values %s", describe(values));
      end
      if (!ended) power_up();
    end
  endtask

  // Sweep the reset across the handshake
  initial begin
    string fault;
    real first;
    real last;
    realtime handshake;
    int count;

    void'($urandom(seed));
    phase_origin = real'($urandom_range(999_999)) / 1.0e6;
    $display("apply_reset: clk %g ns, reg_clk %g ns, seed %0d", CLK_PERIOD, reg_period, seed);
    power_up();

    // Measure an apply without reset
    apply_clean(random_config(), fault, handshake);
    if (fault != "") abort(fault);
    first = -4 * CLK_PERIOD;
    last = handshake + 3 * reg_period;
    count = TRIES * (int'($ceil((last - first) / offset_step)) + 1);
    $display("apply_reset: apply without reset ends %.3f ns after its write; rst_n falls from %.3f to %.3f ns after it in steps of %.4f ns, %0d trials",
             handshake, first, first + (count / TRIES - 1) * offset_step, offset_step, count);

    for (int trial = 0; trial < count; trial++) begin
      run_trial(trial, first + trial / TRIES * offset_step);
      if ((trial + 1) % (count / 5 + 1) == 0) begin
        $display("apply_reset: %0d of %0d trials, %0d failures", trial + 1, count, failures);
      end
    end
    report_and_finish();
  end

endmodule
