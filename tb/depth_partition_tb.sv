// Partition bench: the forward hop at the partition's own ports
//
// The partition's fw_* outputs are the registered copy of its dl_* inputs, and fw_valid and fw_clear are 0 after
// every clock edge at which rst is high (Kilim-DPU specification, partition ports). The top-level bench sees them
// only through the east partitions, which are in reset whenever the west ones are. This bench drives random dl_*
// words and random reset pulses at the partition alone and checks every fw_* output at every edge.

`timescale 1ns / 1ps

module depth_partition_tb;
  import kilim_pkg::*;

  localparam int CYCLES = 4000;

  real period_ns = 0.7407;
  logic clk = 1'b0;
  logic rst = 1'b1;

  logic                        dl_valid;
  logic [1:0]                  dl_pos;
  logic [PIXEL_BITS-1:0]       dl_pixel;
  logic                        dl_start;
  logic                        dl_emit;
  logic                        dl_drop;
  logic [SAMPLE_BITS-1:0]      dl_sample;
  logic                        dl_sat;
  logic [TWIDDLE_BUS_BITS-1:0] dl_twiddle;
  logic [BG_SHIFT_BITS-1:0]    dl_bg_shift;
  logic [OUT_SHIFT_BITS-1:0]   dl_out_shift;
  logic                        dl_clear;

  logic                        fw_valid;
  logic [1:0]                  fw_pos;
  logic [PIXEL_BITS-1:0]       fw_pixel;
  logic                        fw_start;
  logic                        fw_emit;
  logic                        fw_drop;
  logic [SAMPLE_BITS-1:0]      fw_sample;
  logic                        fw_sat;
  logic [TWIDDLE_BUS_BITS-1:0] fw_twiddle;
  logic [BG_SHIFT_BITS-1:0]    fw_bg_shift;
  logic [OUT_SHIFT_BITS-1:0]   fw_out_shift;
  logic                        fw_clear;

  logic [PARTITION_CHAINS-1:0] scan_out;
  logic                        bin_valid;
  logic [PIXEL_BITS-1:0]       bin_pixel;
  logic [ROW_BIN_BITS-1:0]     bin_data;

  depth_partition dut (
    .clk(clk),
    .rst(rst),
    .side(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
    .dl_valid(dl_valid),
    .dl_pos(dl_pos),
    .dl_pixel(dl_pixel),
    .dl_start(dl_start),
    .dl_emit(dl_emit),
    .dl_drop(dl_drop),
    .dl_sample(dl_sample),
    .dl_sat(dl_sat),
    .dl_twiddle(dl_twiddle),
    .dl_bg_shift(dl_bg_shift),
    .dl_out_shift(dl_out_shift),
    .dl_clear(dl_clear),
    .fw_valid(fw_valid),
    .fw_pos(fw_pos),
    .fw_pixel(fw_pixel),
    .fw_start(fw_start),
    .fw_emit(fw_emit),
    .fw_drop(fw_drop),
    .fw_sample(fw_sample),
    .fw_sat(fw_sat),
    .fw_twiddle(fw_twiddle),
    .fw_bg_shift(fw_bg_shift),
    .fw_out_shift(fw_out_shift),
    .fw_clear(fw_clear),
    .ub_valid(1'b0),
    .ub_pixel('0),
    .ub_data('0),
    .bin_valid(bin_valid),
    .bin_pixel(bin_pixel),
    .bin_data(bin_data)
  );

  // The words that the partition must show after the next edge
  logic expect_valid;
  logic expect_clear;
  logic [1:0] expect_pos;
  logic [PIXEL_BITS-1:0] expect_pixel;
  logic expect_start;
  logic expect_emit;
  logic expect_drop;
  logic [SAMPLE_BITS-1:0] expect_sample;
  logic expect_sat;
  logic [TWIDDLE_BUS_BITS-1:0] expect_twiddle;
  logic [BG_SHIFT_BITS-1:0] expect_bg_shift;
  logic [OUT_SHIFT_BITS-1:0] expect_out_shift;

  int errors = 0;
  int checked = 0;
  int reset_edges = 0;

  task automatic fail(input string text);
    errors++;
    $display("BENCH FAIL at %0t: %s", $time, text);
  endtask

  task automatic drive_random();
    dl_valid = 1'($urandom);
    dl_pos = 2'($urandom);
    dl_pixel = PIXEL_BITS'($urandom);
    dl_start = 1'($urandom);
    dl_emit = 1'($urandom);
    dl_drop = 1'($urandom);
    dl_sample = SAMPLE_BITS'($urandom);
    dl_sat = 1'($urandom);
    for (int i = 0; i < TWIDDLE_BUS_BITS; i += 32) begin
      dl_twiddle[i +: 32] = $urandom;
    end
    dl_bg_shift = BG_SHIFT_BITS'($urandom);
    dl_out_shift = OUT_SHIFT_BITS'($urandom);
    dl_clear = 1'($urandom);
  endtask

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    drive_random();
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Watchdog
  initial begin
    #(period_ns * (CYCLES + 100));
    $display("BENCH FAIL: watchdog after %0d checked edges", checked);
    $finish;
  end

  initial begin
    // Start in reset, so that the first checked edge has a known expectation
    rst = 1'b1;
    @(posedge clk);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      // Take the expectation from the inputs that this edge samples
      expect_valid = rst ? 1'b0 : dl_valid;
      expect_clear = rst ? 1'b0 : dl_clear;
      expect_pos = dl_pos;
      expect_pixel = dl_pixel;
      expect_start = dl_start;
      expect_emit = dl_emit;
      expect_drop = dl_drop;
      expect_sample = dl_sample;
      expect_sat = dl_sat;
      expect_twiddle = dl_twiddle;
      expect_bg_shift = dl_bg_shift;
      expect_out_shift = dl_out_shift;
      if (rst) reset_edges++;
      @(posedge clk);
      #(period_ns / 4.0);
      if (fw_valid !== expect_valid) fail($sformatf("fw_valid %b, expected %b (rst was %b)", fw_valid, expect_valid, rst));
      if (fw_clear !== expect_clear) fail($sformatf("fw_clear %b, expected %b", fw_clear, expect_clear));
      if (fw_pos !== expect_pos) fail("fw_pos is not the registered dl_pos");
      if (fw_pixel !== expect_pixel) fail("fw_pixel is not the registered dl_pixel");
      if (fw_start !== expect_start) fail("fw_start is not the registered dl_start");
      if (fw_emit !== expect_emit) fail("fw_emit is not the registered dl_emit");
      if (fw_drop !== expect_drop) fail("fw_drop is not the registered dl_drop");
      if (fw_sample !== expect_sample) fail("fw_sample is not the registered dl_sample");
      if (fw_sat !== expect_sat) fail("fw_sat is not the registered dl_sat");
      if (fw_twiddle !== expect_twiddle) fail("fw_twiddle is not the registered dl_twiddle");
      if (fw_bg_shift !== expect_bg_shift) fail("fw_bg_shift is not the registered dl_bg_shift");
      if (fw_out_shift !== expect_out_shift) fail("fw_out_shift is not the registered dl_out_shift");
      checked++;
      if (errors >= 10) begin
        $display("BENCH FAIL: %0d errors, stopping", errors);
        $finish;
      end
      // New inputs, and reset pulses of four cycles on average, about one in 36 cycles
      drive_random();
      if (rst) rst = ($urandom % 4) != 0;
      else rst = ($urandom % 32) == 0;
    end
    if (errors == 0 && reset_edges > 0 && reset_edges < checked) begin
      $display("depth_partition_tb: %0d edges checked, %0d of them in reset", checked, reset_edges);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, %0d edges, %0d in reset", errors, checked, reset_edges);
    end
    $finish;
  end

endmodule
