// Background clear check

package background_clear_totals;
  int unsigned clears;
  int unsigned failures;
endpackage

module background_clear_check (
  input logic        clk,
  input logic        rst,
  input logic        clear,
  input logic        enable,
  input logic        write_enable,
  input logic [7:0]  address,
  input logic [31:0] write_data
);

  import background_clear_totals::*;

  string           where;
  longint unsigned cycle = 0;
  bit              running = 0;
  int unsigned     written = 0;
  int unsigned     reported [5] = '{default: 0};

  initial where = $sformatf("%m");

  // Report each kind of fault three times at most
  function automatic void fail(input int kind, input string message);
    failures++;
    if (reported[kind] < 3) begin
      reported[kind]++;
      $display("BENCH FAIL at core clock edge %0d: %s: %s", cycle, where, message);
    end
  endfunction

  // Sample as the memory does, with the values from before the edge
  always @(posedge clk) begin
    cycle++;

    if (rst === 1'b1) begin
      running = 0;
      written = 0;
    end else if (clear === 1'b1) begin
      running = 1;

      // Hold the port for the clear alone
      // The top sends no window until the core is ready, so a read or write-back here means that the clear and the
      // traffic overlap. The clear counter must then stall for the access, so the next clear write still goes to
      // the address after the last one.
      if (enable !== 1'b1) begin
        fail(0, $sformatf("no clear write in a clear cycle, %0d addresses written", written));
      end else if (write_enable !== 1'b1) begin
        fail(1, $sformatf("read at address %0d while the clear runs", address));
      end else if (write_data !== '0) begin
        fail(2, $sformatf("write of %h at address %0d while the clear runs", write_data, address));
      end else if (address !== 8'(written)) begin
        fail(3, $sformatf("clear write at address %0d, expected address %0d", address, 8'(written)));
        written = int'(address) + 1;
      end else begin
        written++;
      end
    end else if (running) begin

      // Close the clear, which writes each address exactly once
      running = 0;
      if (written != 256) fail(4, $sformatf("clear ended after %0d writes, expected 256", written));
      else clears++;
      written = 0;
    end
  end

endmodule

// Totals, as note lines that the run script does not read as a verdict
module background_clear_report;

  import background_clear_totals::*;

  final begin
    if (clears == 0) $display("BENCH FAIL: background clear check: no whole clear was seen");
    else $display("- background clears: %0d checked, every address written with zero in order", clears);
    if (failures != 0) $display("- background clears: %0d mismatches", failures);
  end

endmodule

bind background_unit background_clear_check u_clear_check (
  .clk          (clk),
  .rst          (rst),
  .clear        (entry_clear),
  .enable       (u_background_ram.enable),
  .write_enable (u_background_ram.write_enable),
  .address      (u_background_ram.address),
  .write_data   (u_background_ram.write_data)
);

bind kilim_dpu background_clear_report u_background_clear_report ();
