// Multiplier hold check for the project's own bench build
// The twiddle engine's product must hold from its last digit step until the next start, because a state may read it
// some cycles after the multiply ends. Bound into the engine, this check fails a run when the accumulator or the low
// word changes at an edge where neither a start nor a valid digit product asked for it.

module multiplier_hold_check (
  input logic        clk,
  input logic        mul_start,
  input logic        mul_partial_valid,
  input logic [33:0] mul_acc,
  input logic [35:0] mul_low
);

  bit              armed = 1'b0;
  logic [33:0]     held_acc;
  logic [35:0]     held_low;
  int unsigned     checked = 0;
  int unsigned     failures = 0;

  // Compare the words before this edge with those before the last one, which no step was allowed to change
  always @(posedge clk) begin
    if (armed) begin
      checked++;
      if (mul_acc !== held_acc || mul_low !== held_low) begin
        failures++;
        if (failures <= 3)
          $display("BENCH FAIL at %0t ps: multiplier hold check: the product changed while the multiplier was idle", $time);
      end
    end
    armed = (mul_start === 1'b0) && (mul_partial_valid === 1'b0);
    held_acc = mul_acc;
    held_low = mul_low;
  end

  final begin
    $display("- multiplier hold check: %0d idle edges checked, %0d failures", checked, failures);
    if (checked == 0)
      $display("BENCH FAIL: multiplier hold check: no idle edge was checked");
    else if (failures > 0)
      $display("BENCH FAIL: multiplier hold check, failures: %0d", failures);
  end

endmodule

bind twiddle_engine multiplier_hold_check u_multiplier_hold_check (
  .clk               (clk),
  .mul_start         (mul_start),
  .mul_partial_valid (mul_partial_valid),
  .mul_acc           (mul_acc),
  .mul_low           (mul_low)
);
