// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic reset_pin_n,
  input  logic test_mode,
  output logic reset_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= reset_pin_n;
    stage2 <= stage1;
  end

  // Pass the pin straight through in test so that scan controls the reset.
  // Both arms are kept as gates of their own, so that test_mode low blocks the pin outright; a merged mux can keep
  // the pin in a consensus term behind the synchronizer's output.
  (* keep *) logic test_arm;
  (* keep *) logic sync_arm;
  assign test_arm = test_mode & reset_pin_n;
  assign sync_arm = !test_mode & stage2;
  assign reset_n = test_arm | sync_arm;

endmodule
