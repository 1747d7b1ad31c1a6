// Memory clock check for the project's own bench build
// Bound into every memory wrapper, it counts the rising edges at each of the macro's clock pins and the edges that
// the wrapper may send there: one for each rising edge of the core clock that finds the memory's enable or scan_en
// high. The two counts must agree at every falling edge of the core clock, so a macro
// clock that runs while its memory is idle (or stops while it is enabled) fails the run. Sign-off's bench is built
// without this file; tests/run_bench.sh adds it with the internal checks.

package memory_clock_totals;
  // Kinds of memory clock: 0 bin memory read, 1 bin memory write, 2 background memory
  longint unsigned core_edges [3];
  longint unsigned macro_edges [3];
  int unsigned     instances [3];
  int unsigned     failures;
endpackage

module memory_clock_check #(
  parameter int KIND = 0
) (
  input logic clk,
  input logic scan_en,
  input logic enable,
  input logic macro_clk
);

  import memory_clock_totals::*;

  longint unsigned core_count  = 0;
  longint unsigned allowed     = 0;
  longint unsigned macro_count = 0;
  int unsigned     reported    = 0;

  initial instances[KIND]++;

  // Compare while the clock is low, when every edge of the last high phase has been counted
  always @(negedge clk) begin
    if (macro_count != allowed) begin
      failures++;
      if (reported < 3 && failures <= 20) begin
        reported++;
        $display("BENCH FAIL at core clock edge %0d: %m: %0d edges at the macro's clock pin, %0d allowed by its enable and scan_en",
                 core_count, macro_count, allowed);
      end
      // Count again from here, so that one fault is reported once
      macro_count = allowed;
    end
  end

  // A gate passes the edge if its latch held the enable or scan_en high when the clock rose; this block reads the
  // values from before the edge, as the latch does
  always @(posedge clk) begin
    core_count++;
    core_edges[KIND]++;
    if ((enable | scan_en) === 1'b1) allowed++;
  end

  always @(posedge macro_clk) begin
    macro_count++;
    macro_edges[KIND]++;
  end

endmodule

// Totals, printed once at the end of a run as note lines that the run script does not read as a verdict
module memory_clock_report;

  import memory_clock_totals::*;

  final begin
    string names [3] = '{"bin memory read", "bin memory write", "background memory"};
    for (int kind = 0; kind < 3; kind++) begin
      if (instances[kind] == 0 || core_edges[kind] == 0) begin
        $display("BENCH FAIL: memory clock check: no %s clock was watched", names[kind]);
      end else begin
        $display("- memory clocks: %s, %0d macros, %0d of %0d core clock edges reached the macro (%.2f%%)",
                 names[kind], instances[kind], macro_edges[kind], core_edges[kind],
                 100.0 * real'(macro_edges[kind]) / real'(core_edges[kind]));
      end
    end
    if (failures != 0) $display("- memory clocks: %0d mismatches", failures);
  end

endmodule

bind bin_ram memory_clock_check #(.KIND(0)) u_read_clock_check (
  .clk       (clk),
  .scan_en   (scan_en),
  .enable    (read_enable),
  .macro_clk (u_macro.rclk)
);

bind bin_ram memory_clock_check #(.KIND(1)) u_write_clock_check (
  .clk       (clk),
  .scan_en   (scan_en),
  .enable    (write_enable),
  .macro_clk (u_macro.wclk)
);

bind background_ram memory_clock_check #(.KIND(2)) u_access_clock_check (
  .clk       (clk),
  .scan_en   (scan_en),
  .enable    (enable),
  .macro_clk (u_macro.clk)
);

bind kilim_dpu memory_clock_report u_memory_clock_report ();
