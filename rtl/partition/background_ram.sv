// Background memory
// The macro's clock is gated by the access enable that it samples at the same edge, so an idle cycle sends it no edge.
// The gate passes every edge while scan_en is high, as every other gate in the design does.
module background_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic access_clk;

  // Gate the clock by the access enable
  clock_gate u_access_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (access_clk)
  );

  fakeram7_256x32 u_macro (
    .clk     (access_clk),
    .ce_in   (enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
