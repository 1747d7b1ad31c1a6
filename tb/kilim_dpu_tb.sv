// Kilim-DPU top-level testbench
module kilim_dpu_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int STIM_DEPTH = 1 << 16;
  localparam int PROG_DEPTH = 4096;
  localparam int EVENT_DEPTH = 4096;
  localparam int EAST_BITS = 1024;
  localparam int STIM_BITS = 80;
  localparam int PROG_BITS = 128;
  localparam int EVENT_BITS = 1072;
  localparam int MAX_ERRORS = 10;

  // program operations
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_PRINT = 8'h01;
  localparam logic [7:0] OP_STREAM = 8'h02;
  localparam logic [7:0] OP_WAIT_STREAM = 8'h03;
  localparam logic [7:0] OP_WAIT_LINE = 8'h04;
  localparam logic [7:0] OP_WRITE = 8'h05;
  localparam logic [7:0] OP_READ = 8'h06;
  localparam logic [7:0] OP_POLL = 8'h07;
  localparam logic [7:0] OP_REG_RESET = 8'h08;
  localparam logic [7:0] OP_REG_IDLE = 8'h09;
  localparam logic [7:0] OP_CORE_IDLE = 8'h0A;
  localparam logic [7:0] OP_CHECK = 8'h0B;
  localparam logic [7:0] OP_RECOVER = 8'h0C;
  localparam logic [7:0] OP_FIGURES = 8'h0D;
  localparam logic [7:0] OP_WATCHDOG = 8'h0E;
  localparam logic [7:0] HEADER = 8'hA5;

  // STATUS bits
  localparam logic [31:0] READY = 32'h1;
  localparam logic [31:0] CONFIG_LOST = 32'h2;
  localparam logic [31:0] APPLY_PENDING = 32'h8;

  // check modes of the east port
  localparam logic [1:0] JUDGE_NONE = 2'd0;
  localparam logic [1:0] JUDGE_ZERO = 2'd1;
  localparam logic [1:0] JUDGE_STRICT = 2'd2;

  logic clk;
  logic rst_n;
  logic smp_valid;
  logic [47:0] smp_data;
  logic [8:0] smp_pixel;
  logic [11:0] smp_frame;
  logic smp_sweep_start;
  logic [3:0] smp_sat;
  logic bin_valid;
  logic [8:0] bin_pixel;
  logic [EAST_BITS-1:0] bin_data;
  logic reg_clk;
  logic reg_rst_n;
  logic reg_req;
  logic reg_we;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en;
  logic test_mode;
  logic [35:0] scan_in;
  logic [35:0] scan_out;

  kilim_dpu dut (
    .clk(clk),
    .rst_n(rst_n),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .smp_pixel(smp_pixel),
    .smp_frame(smp_frame),
    .smp_sweep_start(smp_sweep_start),
    .smp_sat(smp_sat),
    .bin_valid(bin_valid),
    .bin_pixel(bin_pixel),
    .bin_data(bin_data),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // case files
  logic [STIM_BITS-1:0] stimulus [STIM_DEPTH];
  logic [PROG_BITS-1:0] operations [PROG_DEPTH];
  logic [EVENT_BITS-1:0] events [EVENT_DEPTH];

  string test_name;
  string case_name;
  int revision;
  int seed;
  int errors;
  int event_count;
  int line_count;

  // clocks

  real period_ns;
  real clk_high_ns;
  real clk_low_ns;
  int reg_phase_ps;

  initial begin
    clk = 1'b0;
    period_ns = 0.7407;
    void'($value$plusargs("period_ns=%f", period_ns));

    // Split the period on whole picoseconds so that the mean period stays
    // within a picosecond of the requested one.
    clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
    clk_low_ns = $floor(period_ns * 1000.0 + 0.5) / 1000.0 - clk_high_ns;
    #(clk_low_ns);
    forever begin
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
      #(clk_low_ns);
    end
  end

  initial begin
    reg_clk = 1'b0;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    reg_phase_ps = 1000 + (seed * 3571) % 8000;
    void'($value$plusargs("reg_phase_ps=%d", reg_phase_ps));
    #(reg_phase_ps / 1000.0);
    forever begin
      reg_clk = 1'b1;
      #5.0;
      reg_clk = 1'b0;
      #5.0;
    end
  end

  // failure reports

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL at %0t ps: %s", $time, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: %0d errors, stopping", errors);
      $finish;
    end
  endfunction

  // stream player

  logic stream_request;
  logic playing;
  int stream_word;
  int stream_left;
  int next_line;
  int run_left;
  logic [STIM_BITS-1:0] run_word;
  logic [1:0] line_mode;
  logic [1:0] idle_mode;
  logic idle_rst_n;
  int current_line;
  int next_event;

  // figures
  int last_end [512];
  int latency_min;
  int latency_max;
  int accepted_lines;
  int accepted_first;
  int accepted_last;
  int emissions_seen;

  function automatic void drive_garbage();
    smp_data = {$urandom(), $urandom()};
    smp_pixel = 9'($urandom());
    smp_frame = 12'($urandom());
    smp_sweep_start = 1'($urandom());
    smp_sat = 4'($urandom());
  endfunction

  function automatic void drive_line(input logic [STIM_BITS-1:0] word);
    smp_data = word[47:0];
    smp_pixel = word[56:48];
    smp_frame = word[68:57];
    smp_sweep_start = word[69];
    smp_sat = word[73:70];
    smp_valid = word[74];
    rst_n = word[75];
    line_mode = word[77:76];
    if (word[74] && word[58:57] == 2'd3)
      last_end[word[56:48]] = next_line;
    if (word[78]) begin
      if (accepted_lines == 0)
        accepted_first = next_line;
      accepted_lines++;
      accepted_last = next_line;
    end
  endfunction

  function automatic logic [EVENT_BITS-1:0] event_at(input int index);
    if (index < event_count)
      return events[index];
    return '1;
  endfunction

  function automatic void report_bins(input int line, input logic [EAST_BITS-1:0] expected,
                                     input logic [EAST_BITS-1:0] mask);
    int wrong;
    string half;
    wrong = 0;
    for (int part = 0; part < 64; part++) begin
      if ((bin_data[16*part +: 16] & mask[16*part +: 16]) !== (expected[16*part +: 16] & mask[16*part +: 16])) begin
        half = part % 2 ? "imaginary" : "real";
        if (wrong == 0)
          fail($sformatf("line %0d: bin_data of pixel %0d bin %0d %s part expected %0d got %0d", line,
                         4 * bin_pixel + part / 16, (part % 16) / 2, half,
                         $signed(expected[16*part +: 16]), $signed(bin_data[16*part +: 16])));
        wrong++;
      end
    end
    $display("  %0d of 64 parts differ", wrong);
  endfunction

  function automatic void check_east(input logic [1:0] mode, input logic in_stream, input int line);
    logic [EVENT_BITS-1:0] expected;
    logic [EAST_BITS-1:0] mask;
    int event_line;

    if (mode == JUDGE_NONE)
      return;

    // zero when not valid
    if (bin_valid !== 1'b1) begin
      if (bin_valid !== 1'b0)
        fail($sformatf("line %0d: bin_valid is %b", line, bin_valid));
      if (bin_pixel !== '0)
        fail($sformatf("line %0d: bin_pixel is %h while bin_valid is low", line, bin_pixel));
      if (bin_data !== '0)
        fail($sformatf("line %0d: bin_data is %h while bin_valid is low", line, bin_data));
    end
    if (mode != JUDGE_STRICT)
      return;

    // skip words the model left out
    expected = event_at(next_event);
    event_line = int'(expected[1063:1040]);
    while (in_stream && next_event < event_count && event_line < line) begin
      if (!expected[1037])
        fail($sformatf("line %0d: east word of pixel group %0d never came", event_line, expected[1032:1024]));
      next_event++;
      expected = event_at(next_event);
      event_line = int'(expected[1063:1040]);
    end

    // compare with the expected word
    if (in_stream && next_event < event_count && event_line == line) begin
      next_event++;
      if (bin_valid === 1'b1) begin
        emissions_seen++;
        for (int lane = 0; lane < 4; lane++)
          mask[256*lane +: 256] = expected[1033 + lane] ? '1 : '0;
        if (bin_pixel !== expected[1032:1024])
          fail($sformatf("line %0d: bin_pixel expected %0d got %0d", line, expected[1032:1024], bin_pixel));
        else if ((bin_data & mask) !== (expected[1023:0] & mask))
          report_bins(line, expected[1023:0], mask);

        // latency from the fourth cycle of the group's last burst
        if (bin_pixel === expected[1032:1024]) begin
          latency_min = line - last_end[bin_pixel] < latency_min ? line - last_end[bin_pixel] : latency_min;
          latency_max = line - last_end[bin_pixel] > latency_max ? line - last_end[bin_pixel] : latency_max;
        end
      end else if (!expected[1037]) begin
        fail($sformatf("line %0d: east word of pixel group %0d expected, bin_valid low", line,
                       expected[1032:1024]));
      end
    end else if (bin_valid === 1'b1) begin
      fail($sformatf("line %0d: unexpected east word, pixel group %0d", line, bin_pixel));
    end
  endfunction

  always @(negedge clk) begin
    logic [STIM_BITS-1:0] word;

    if (stream_request && !playing) begin
      playing = 1'b1;
      stream_request = 1'b0;
      run_left = 0;
    end

    if (playing) begin
      current_line = next_line;
      if (run_left == 0) begin
        word = stimulus[stream_word];
        stream_word++;
        if (word[79]) begin
          run_left = int'(word[23:0]);
          run_word = word;
        end
      end
      if (run_left > 0) begin
        drive_garbage();
        smp_valid = 1'b0;
        rst_n = run_word[75];
        line_mode = run_word[77:76];
        run_left--;
      end else begin
        drive_line(word);
      end
      check_east(line_mode, 1'b1, current_line);
      next_line++;
      stream_left--;
      if (stream_left == 0) begin
        playing = 1'b0;
        idle_rst_n = rst_n;
      end
    end else begin
      drive_garbage();
      smp_valid = 1'b0;
      rst_n = idle_rst_n;
      check_east(idle_mode, 1'b0, -1);
    end
  end

  // register port

  logic reg_check;
  logic req_sampled;
  logic ack_seen;
  realtime reg_release_time;

  always @(posedge reg_clk)
    req_sampled <= reg_req;

  always @(negedge reg_clk) begin
    if (reg_check) begin
      if (reg_ack !== 1'b1) begin
        if (reg_ack !== 1'b0)
          fail($sformatf("reg_ack is %b", reg_ack));
        if (reg_rdata !== '0)
          fail($sformatf("reg_rdata is %h without reg_ack", reg_rdata));
      end else begin
        if (ack_seen)
          fail("reg_ack high for two cycles");
        if (!req_sampled)
          fail("reg_ack without a request");
      end
    end
    ack_seen = reg_ack === 1'b1;
  end

  task automatic reg_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int latency;
    int limit;

    // An access right after a register-port reset starts on the release edge.
    if ($realtime == reg_release_time) begin
      limit = 3;
    end else begin
      @(negedge reg_clk);
      limit = 1;
    end
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    latency = 0;
    do begin
      @(negedge reg_clk);
      latency++;
    end while (reg_ack !== 1'b1 && latency < 20);
    read_data = reg_rdata;
    if (reg_ack !== 1'b1)
      fail($sformatf("no reg_ack for %s of address %h", write ? "write" : "read", address));
    else if (latency > limit)
      fail($sformatf("reg_ack for address %h came %0d cycles after the request, expected %0d", address,
                     latency, limit));
    reg_req = 1'b0;
    reg_we = 1'($urandom());
    reg_addr = 8'($urandom());
    reg_wdata = $urandom();
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    reg_access(1'b0, address, '0, data);
  endtask

  // program

  task automatic print_text(inout int pc, input int words);
    string text;
    logic [127:0] word;
    text = "";
    for (int i = 0; i < words; i++) begin
      word = operations[pc];
      pc++;
      for (int b = 15; b >= 0; b--)
        text = {text, string'(word[8*b +: 8])};
    end
    while (text.len() > 0 && text[text.len() - 1] == " ")
      text = text.substr(0, text.len() - 2);
    $display("[%0t ps] %s: %s", $time, test_name, text);
  endtask

  task automatic poll(input logic [7:0] address, input logic [31:0] value, input logic [31:0] mask,
                      input int limit);
    logic [31:0] data;
    int tries;
    tries = 0;
    do begin
      reg_read(address, data);
      tries++;
    end while ((data & mask) !== value && tries < limit);
    if ((data & mask) !== value)
      fail($sformatf("address %h never showed %h under mask %h, last %h", address, value, mask, data));
  endtask

  task automatic recover(input int limit);
    logic [31:0] data;
    int tries;
    tries = 0;
    forever begin
      reg_read(8'h00, data);
      tries++;
      if (tries > limit) begin
        fail($sformatf("core never turned ready after a reset in the apply transfer, STATUS %h", data));
        break;
      end
      if (data & APPLY_PENDING)
        continue;
      if (data & READY)
        break;
      if (data & CONFIG_LOST) begin
        $display("[%0t ps] %s: configuration lost, applying again", $time, test_name);
        reg_write(8'h01, 32'h1);
      end
    end
  endtask

  task automatic run_program();
    logic [PROG_BITS-1:0] word;
    logic [7:0] code;
    logic [23:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] d;
    logic [31:0] data;
    int pc;

    pc = 2;
    forever begin
      word = operations[pc];
      pc++;
      {code, a, b, c, d} = word;
      case (code)
        OP_END: return;
        OP_PRINT: print_text(pc, int'(a));
        OP_STREAM: begin
          wait (!playing && !stream_request);
          stream_word = int'(a);
          stream_left = int'(b);
          next_line = int'(c);
          stream_request = 1'b1;
        end
        OP_WAIT_STREAM: wait (!playing && !stream_request);
        OP_WAIT_LINE: wait (next_line > int'(a) || (!playing && !stream_request));
        OP_WRITE: reg_write(a[7:0], b);
        OP_READ: begin
          reg_read(a[7:0], data);
          if ((data & c) !== b)
            fail($sformatf("read of address %h expected %h under mask %h, got %h", a[7:0], b, c, data));
        end
        OP_POLL: poll(a[7:0], b, c, int'(d));
        OP_REG_RESET: begin
          @(negedge reg_clk);
          reg_rst_n = 1'b0;
          repeat (int'(a)) @(negedge reg_clk);
          reg_rst_n = 1'b1;
          reg_release_time = $realtime;
        end
        OP_REG_IDLE: repeat (int'(a)) @(negedge reg_clk);
        OP_CORE_IDLE: repeat (int'(a)) @(negedge clk);
        OP_CHECK: begin
          idle_mode = a[1:0];
          reg_check = b[0];
        end
        OP_RECOVER: recover(int'(a));
        OP_FIGURES: begin
          $display("FIGURE samples_per_cycle %0.3f",
                   4.0 * accepted_lines / (accepted_last - accepted_first + 1));
          $display("FIGURE latency_cycles %0d", latency_max);
          if (latency_min != latency_max)
            fail($sformatf("latency varies from %0d to %0d cycles", latency_min, latency_max));
        end
        default: fail($sformatf("unknown operation %h at %0d", code, pc - 1));
      endcase
    end
  endtask

`ifdef KILIM_INTERNAL_CHECKS

  // lane checks

  // These reach inside dut, which the sign-off bench must not do and which
  // the flat gate-level and mutated netlists would not resolve, so they are
  // built only on the RTL with +define+KILIM_INTERNAL_CHECKS.
  localparam int LANE_COUNT = 4;
  localparam int HISTORY = 8;

  logic [7:0] watch_rst;
  logic [7:0] watch_side;
  logic [7:0] watch_valid;
  logic [7:0][1:0] watch_pos;
  logic [7:0][8:0] watch_pixel;
  logic [7:0] watch_drop;
  logic [7:0][LANE_COUNT-1:0] watch_pipe_enable;
  logic [7:0][LANE_COUNT-1:0] watch_sum_enable;
  logic [7:0][LANE_COUNT-1:0][3:0] watch_read;
  logic [7:0][LANE_COUNT-1:0][3:0][6:0] watch_read_address;
  logic [7:0][LANE_COUNT-1:0][3:0] watch_write;
  logic [7:0][LANE_COUNT-1:0][3:0][6:0] watch_write_address;

`define KILIM_WATCH_PARTITION(P) \
  assign watch_rst[P] = dut.u_partition``P.rst; \
  assign watch_side[P] = dut.u_partition``P.side; \
  assign watch_valid[P] = dut.u_partition``P.dl_valid; \
  assign watch_pos[P] = dut.u_partition``P.dl_pos; \
  assign watch_pixel[P] = dut.u_partition``P.dl_pixel; \
  assign watch_drop[P] = dut.u_partition``P.dl_drop; \
  for (genvar lane = 0; lane < LANE_COUNT; lane++) begin : g_watch``P \
    assign watch_pipe_enable[P][lane] = dut.u_partition``P.g_lane[lane].u_lane.u_pipe_gate.enable; \
    assign watch_sum_enable[P][lane] = dut.u_partition``P.g_lane[lane].u_lane.u_sum_gate.enable; \
    for (genvar memory = 0; memory < 4; memory++) begin : g_memory \
      assign watch_read[P][lane][memory] = \
        dut.u_partition``P.g_lane[lane].u_lane.g_memory[memory].u_bin_ram.read_enable; \
      assign watch_read_address[P][lane][memory] = \
        dut.u_partition``P.g_lane[lane].u_lane.g_memory[memory].u_bin_ram.read_address; \
      assign watch_write[P][lane][memory] = \
        dut.u_partition``P.g_lane[lane].u_lane.g_memory[memory].u_bin_ram.write_enable; \
      assign watch_write_address[P][lane][memory] = \
        dut.u_partition``P.g_lane[lane].u_lane.g_memory[memory].u_bin_ram.write_address; \
    end \
  end

  `KILIM_WATCH_PARTITION(0)
  `KILIM_WATCH_PARTITION(1)
  `KILIM_WATCH_PARTITION(2)
  `KILIM_WATCH_PARTITION(3)
  `KILIM_WATCH_PARTITION(4)
  `KILIM_WATCH_PARTITION(5)
  `KILIM_WATCH_PARTITION(6)
  `KILIM_WATCH_PARTITION(7)

`undef KILIM_WATCH_PARTITION

  // Cycles of each partition's taken windows, index 0 the current cycle
  logic [7:0][HISTORY-1:0] taken_valid;
  logic [7:0][HISTORY-1:0][1:0] taken_pos;
  logic [7:0][HISTORY-1:0][7:0] taken_pixel;
  logic [7:0][HISTORY-1:0] taken_drop;
  logic [7:0] reset_seen;
  logic [7:0] unarmed;
  int lane_faults [5];

  initial begin
    reset_seen = '0;
    unarmed = '0;
    taken_valid = '0;
    foreach (lane_faults[kind]) lane_faults[kind] = 0;
  end

  // Report the first three faults of each kind, so that one kind that
  // repeats every cycle cannot use up the error limit on its own.
  function automatic void lane_fail(input int kind, input int partition, input int lane, input string message);
    lane_faults[kind]++;
    if (lane_faults[kind] <= 3)
      fail($sformatf("partition %0d lane %0d: %s", partition, lane, message));
  endfunction

  // Find a taken window cycle from first to last cycles ago at the given
  // position (any position for -1), of a pixel held by the given memory.
  function automatic bit taken_at(input int partition, input int first, input int last, input int pos,
                                  input bit undropped, input int memory, input logic [6:0] address,
                                  input bit any_pixel);
    for (int age = first; age <= last; age++) begin
      if (!taken_valid[partition][age])
        continue;
      if (pos >= 0 && taken_pos[partition][age] != 2'(pos))
        continue;
      if (undropped && taken_drop[partition][age])
        continue;
      if (any_pixel)
        return 1'b1;
      if (taken_pixel[partition][age][7] == 1'(memory) && taken_pixel[partition][age][6:0] == address)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // The window cycle sampled at the partition on edge t is in stage n
  // (latency table) during cycle t + n - 2, so the lane's stages 5 to 8 take
  // their edges at the end of cycles t + 2 to t + 5. The first frame's bins
  // are read no later than stage 6, and a burst is written back from stage 8
  // or 9 after its fourth frame.
  always @(posedge clk) begin
    for (int partition = 0; partition < 8; partition++) begin
      taken_valid[partition][0] = watch_valid[partition] === 1'b1 &&
                                  watch_pixel[partition][0] === watch_side[partition];
      taken_pos[partition][0] = watch_pos[partition];
      taken_pixel[partition][0] = watch_pixel[partition][8:1];
      taken_drop[partition][0] = watch_drop[partition];

      if (reset_seen[partition]) begin
        for (int lane = 0; lane < LANE_COUNT; lane++) begin
          if (watch_pipe_enable[partition][lane] !== 1'b0 && !taken_at(partition, 2, 4, -1, 1'b0, 0, '0, 1'b1))
            lane_fail(0, partition, lane, $sformatf("u_pipe_gate enable %b while the copy, product and round stages are idle",
                                                 watch_pipe_enable[partition][lane]));
          if (watch_sum_enable[partition][lane] !== 1'b0 && !taken_at(partition, 5, 5, -1, 1'b0, 0, '0, 1'b1))
            lane_fail(1, partition, lane, $sformatf("u_sum_gate enable %b while the accumulate stage is idle",
                                                 watch_sum_enable[partition][lane]));
          for (int memory = 0; memory < 4; memory++) begin
            if (watch_read[partition][lane][memory] !== 1'b0 &&
                !taken_at(partition, 2, 4, 0, 1'b0, memory, watch_read_address[partition][lane][memory], 1'b0))
              lane_fail(2, partition, lane, $sformatf("memory %0d read at address %0d outside a first frame of a pixel it holds",
                                                   memory, watch_read_address[partition][lane][memory]));
            if (watch_write[partition][lane][memory] !== 1'b0 && unarmed[partition])
              lane_fail(3, partition, lane, $sformatf("memory %0d written at address %0d after a reset, before any window",
                                                   memory, watch_write_address[partition][lane][memory]));
            else if (watch_write[partition][lane][memory] !== 1'b0 &&
                     !taken_at(partition, 6, 7, 3, 1'b1, memory, watch_write_address[partition][lane][memory], 1'b0))
              lane_fail(4, partition, lane, $sformatf("memory %0d written at address %0d outside the write-back of a pixel it holds",
                                                   memory, watch_write_address[partition][lane][memory]));
          end
        end
      end

      // Arm each lane at its partition's first window after a reset
      if (watch_rst[partition] === 1'b1) begin
        reset_seen[partition] = 1'b1;
        unarmed[partition] = 1'b1;
      end else if (taken_valid[partition][0]) begin
        unarmed[partition] = 1'b0;
      end

      taken_valid[partition] = taken_valid[partition] << 1;
      taken_pos[partition] = taken_pos[partition] << 2;
      taken_pixel[partition] = taken_pixel[partition] << 8;
      taken_drop[partition] = taken_drop[partition] << 1;
    end
  end

  // twiddle table checks

  int quarter_wave [1025];
  int table_group [3];
  int fill_group_now;
  int fill_writes;
  int table_faults;

  initial begin
    for (int r = 0; r <= 1024; r++)
      quarter_wave[r] = int'($floor(32767.0 * $sin(3.141592653589793 * r / 2048.0) + 0.5));
    foreach (table_group[t]) table_group[t] = -1;
    fill_group_now = 0;
    fill_writes = 0;
    table_faults = 0;
  end

  function automatic int sine_of(input int index);
    int quadrant;
    int offset;
    quadrant = (index >> 10) & 3;
    offset = index & 1023;
    case (quadrant)
      0: return quarter_wave[offset];
      1: return quarter_wave[1024 - offset];
      2: return -quarter_wave[offset];
      default: return -quarter_wave[1024 - offset];
    endcase
  endfunction

  function automatic int cosine_of(input int index);
    return sine_of((index + 1024) % 4096);
  endfunction

  function automatic int index_of(input logic [31:0] theta);
    return int'((({1'b0, theta} + 33'(1 << 19)) >> 20) % 4096);
  endfunction

  function automatic logic [31:0] expected_twiddle(input int frame, input int bin);
    logic [31:0] c0;
    logic [31:0] c1;
    logic signed [95:0] c2;
    logic signed [95:0] c3;
    logic signed [95:0] n;
    logic signed [95:0] sum;
    logic [31:0] phase;
    logic [31:0] theta;
    logic [31:0] step;
    int frames;
    int window;
    int index;
    int real_part;
    int imaginary_part;

    c0 = dut.u_twiddle_engine.phase_c0;
    c1 = dut.u_twiddle_engine.phase_c1;
    c2 = 96'(signed'(dut.u_twiddle_engine.phase_c2));
    c3 = 96'(signed'(dut.u_twiddle_engine.phase_c3));
    frames = 4 * (int'(dut.u_twiddle_engine.last_group) + 1);
    n = 96'(frame);
    sum = 96'(c0) + 96'(c1) * n + ((c2 * n * n) >>> 12) + ((c3 * n * n * n) >>> 24);
    phase = sum[31:0];
    step = 32'((64'd1 << 32) / 64'(frames));
    window = (32767 - cosine_of(index_of(32'(frame) * step))) >>> 1;
    theta = 32'((64'(dut.u_twiddle_engine.bin_first) + 64'(bin)) * 64'(phase));
    index = index_of(theta);
    real_part = (window * cosine_of(index) + (1 << 14)) >>> 15;
    imaginary_part = -((window * sine_of(index) + (1 << 14)) >>> 15);
    return {16'(imaginary_part), 16'(real_part)};
  endfunction

  // Follow the group of each table write, and judge every table that a
  // finished fill has written.
  always @(posedge clk) begin
    logic [31:0] expected;
    logic [31:0] actual;
    int group;

    if (dut.u_twiddle_engine.reset === 1'b1 || dut.u_twiddle_engine.load === 1'b1) begin
      foreach (table_group[t]) table_group[t] = -1;
      fill_group_now = 0;
      fill_writes = 0;
    end else begin
      if (dut.u_twiddle_engine.fill_start === 1'b1) begin
        fill_group_now = int'(dut.u_twiddle_engine.fill_group);
        fill_writes = 0;
      end
      if (dut.u_twiddle_engine.write_valid === 1'b1) begin
        group = fill_group_now + fill_writes / 32;
        fill_writes++;
        if (int'(dut.u_twiddle_engine.write_table) != (group == 0 ? 0 : (group % 2 ? 1 : 2)))
          fail($sformatf("twiddle of group %0d written to table %0d", group, dut.u_twiddle_engine.write_table));
        table_group[dut.u_twiddle_engine.write_table] = group;
      end
      if (dut.u_twiddle_engine.fill_done === 1'b1) begin
        for (int t = 0; t < 3; t++) begin
          if (table_group[t] < 0)
            continue;
          for (int frame = 0; frame < 4; frame++) begin
            for (int bin = 0; bin < 8; bin++) begin
              expected = expected_twiddle(4 * table_group[t] + frame, bin);
              actual = dut.u_twiddle_tables.tables[t][frame][32*bin +: 32];
              if (actual !== expected) begin
                table_faults++;
                if (table_faults <= 10)
                  fail($sformatf("twiddle table %0d frame %0d bin %0d: expected re %0d im %0d, got re %0d im %0d",
                                 t, 4 * table_group[t] + frame, bin, $signed(expected[15:0]),
                                 $signed(expected[31:16]), $signed(actual[15:0]), $signed(actual[31:16])));
              end
            end
          end
        end
        $display("[%0t ps] %s: twiddle tables checked after a fill, groups %0d %0d %0d", $time, test_name,
                 table_group[0], table_group[1], table_group[2]);
      end
    end
  end

`endif

  // load case files

  function automatic bit load_cases();
    string base;
    int fd;
    base = {"tests/cases/", case_name};
    fd = $fopen({base, ".prog"}, "r");
    if (fd == 0) begin
      fail({"missing case file ", base, ".prog"});
      return 1'b0;
    end
    $fclose(fd);
    $readmemh({base, ".prog"}, operations);
    $readmemh({base, ".stim"}, stimulus);
    if (operations[0][127:120] !== HEADER) begin
      fail({"bad header in ", base, ".prog"});
      return 1'b0;
    end
    line_count = int'(operations[0][95:64]);
    event_count = int'(operations[0][63:32]);
    if (revision == 2 && operations[0][0])
      $readmemh({base, ".r2.exp"}, events);
    else if (event_count > 0)
      $readmemh({base, ".r1.exp"}, events);
    return 1'b1;
  endfunction

  // main

  initial begin
    errors = 0;
    stream_request = 1'b0;
    playing = 1'b0;
    run_left = 0;
    next_line = 0;
    next_event = 0;
    idle_mode = JUDGE_NONE;
    idle_rst_n = 1'b0;
    line_mode = JUDGE_NONE;
    reg_check = 1'b0;
    ack_seen = 1'b0;
    reg_release_time = -1.0;
    latency_min = 1 << 30;
    latency_max = 0;
    accepted_lines = 0;
    accepted_first = 0;
    accepted_last = 0;
    emissions_seen = 0;
    foreach (last_end[i]) last_end[i] = 0;

    // hold both resets from time zero
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    smp_valid = 1'b0;
    drive_garbage();
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    revision = 1;
    void'($value$plusargs("rev=%d", revision));
    case_name = test_name == "random" ? $sformatf("random_s%0d", seed) : test_name;
    $display("[%0t ps] %s: revision %0d, clk %0.4f ns, reg_clk phase %0d ps", $time, case_name, revision,
             period_ns, reg_phase_ps);

    if (load_cases()) begin
      fork
        begin
          #(real'(operations[1][119:96]) * 1000.0);
          fail("watchdog expired");
          $finish;
        end
      join_none
      run_program();
      if (next_event != event_count)
        fail($sformatf("%0d of %0d east words were never checked", event_count - next_event, event_count));
      $display("[%0t ps] %s: %0d lines, %0d east words compared", $time, case_name, line_count, emissions_seen);
    end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
