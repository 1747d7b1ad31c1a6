// Twiddle fill and readiness check

`ifndef KILIM_FILL_BOUND
`define KILIM_FILL_BOUND 1024
`endif
`ifndef KILIM_READY_BOUND
`define KILIM_READY_BOUND 2048
`endif

module twiddle_fill_check #(
  parameter int FILL_BOUND  = `KILIM_FILL_BOUND,
  parameter int READY_BOUND = `KILIM_READY_BOUND
) (
  input logic clk,
  input logic reset,
  input logic load,
  input logic fill_start,
  input logic fill_done,
  input logic ready
);

  longint unsigned cycle = 0;
  bit              reset_seen = 0;

  bit              fill_running = 0;
  bit              fill_late = 0;
  longint unsigned fill_begin = 0;
  longint unsigned fills = 0;
  longint unsigned fill_cycles_max = 0;

  bit              ready_waiting = 0;
  bit              ready_late = 0;
  longint unsigned ready_begin = 0;
  longint unsigned loads = 0;
  longint unsigned ready_cycles_max = 0;

  int unsigned     failures = 0;

  // Print the first ten failures and count the rest
  function automatic void fail(input string message);
    failures++;
    if (failures <= 10) $display("BENCH FAIL at clk cycle %0d: twiddle fill check: %s", cycle, message);
  endfunction

  // Sample as the engine's flip-flops do, with the values from before the edge
  always @(posedge clk) begin
    cycle++;

    // Ignore power-up values until the first core reset
    if (reset === 1'b1) begin
      reset_seen = 1;
      fill_running = 0;
      ready_waiting = 0;
    end else if (reset_seen) begin

      // Fail as soon as a bound is passed, including at the edge that ends the wait
      if (fill_running && !fill_late && cycle - fill_begin > FILL_BOUND) begin
        fill_late = 1;
        fail($sformatf("fill from cycle %0d not done within %0d cycles", fill_begin, FILL_BOUND));
      end
      if (ready_waiting && !ready_late && cycle - ready_begin > READY_BOUND) begin
        ready_late = 1;
        fail($sformatf("load at cycle %0d not ready within %0d cycles", ready_begin, READY_BOUND));
      end

      // Close a fill at its done, and drop one that a load abandons
      if (fill_running && fill_done === 1'b1) begin
        fills++;
        if (cycle - fill_begin > fill_cycles_max) fill_cycles_max = cycle - fill_begin;
        fill_running = 0;
      end
      if (load === 1'b1) begin
        fill_running = 0;
      end else if (fill_start === 1'b1) begin
        if (fill_running) fail($sformatf("fill requested while the fill from cycle %0d runs", fill_begin));
        fill_running = 1;
        fill_late = 0;
        fill_begin = cycle;
      end

      // Close a wait at the first ready, and start one at every load
      if (ready_waiting && ready === 1'b1) begin
        loads++;
        if (cycle - ready_begin > ready_cycles_max) ready_cycles_max = cycle - ready_begin;
        ready_waiting = 0;
      end
      if (load === 1'b1) begin
        ready_waiting = 1;
        ready_late = 0;
        ready_begin = cycle;
      end
    end
  end

  // Report as note lines, which the run script does not take for a verdict
  final begin
    if (fills == 0)
      $display("- twiddle fills: none seen in this run, so no fill_cycles_max (bound %0d)", FILL_BOUND);
    else
      $display("- twiddle fills: fill_cycles_max %0d (bound %0d), fills measured %0d",
               fill_cycles_max, FILL_BOUND, fills);
    if (fill_running)
      $display("- twiddle fills: one fill still running at the end, %0d cycles so far", cycle - fill_begin);

    if (loads == 0)
      $display("- readiness: no load seen in this run, so no ready_cycles_max (bound %0d)", READY_BOUND);
    else
      $display("- readiness: ready_cycles_max %0d (bound %0d), loads measured %0d",
               ready_cycles_max, READY_BOUND, loads);
    if (ready_waiting)
      $display("- readiness: one load still waiting at the end, %0d cycles so far", cycle - ready_begin);

    if (!reset_seen)
      $display("BENCH FAIL: twiddle fill check: no core reset seen, nothing was measured");
    if (failures != 0)
      $display("BENCH FAIL: twiddle fill check, failures: %0d", failures);
  end

endmodule

bind kilim_dpu twiddle_fill_check u_twiddle_fill_check (
  .clk        (clk),
  .reset      (u_twiddle_engine.reset),
  .load       (u_twiddle_engine.load),
  .fill_start (u_twiddle_engine.fill_start),
  .fill_done  (u_twiddle_engine.fill_done),
  .ready      (u_register_block.core_ready)
);
