// Bin memory
module bin_ram (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        read_request,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_request,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);

  logic read_enable;
  logic write_enable;
  logic read_clk;
  logic write_clk;

  // Register the enables beside their gates
  // The lane requests each access a cycle ahead. The tree clocks the gates one stage before the registers, which
  // leaves too little of the cycle for enable logic in front of a gate, so each enable starts here at a register.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_enable  <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      read_enable  <= read_request;
      write_enable <= write_request;
    end
  end

  // Gate each macro clock by the enable sampled at the same edge
  // An idle cycle sends the macro no edge. The gates pass every edge while scan_en is high, as every other gate in
  // the design does.
  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_enable),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_enable),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
