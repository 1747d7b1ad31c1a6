// Register block

module register_block
  import kilim_pkg::*;
(
  input  logic reg_clk,
  input  logic reset,

  // register port
  input  logic reg_req,
  input  logic reg_we,
  input  logic [7:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  // apply handshake
  output logic apply_request,
  input  logic apply_ack,
  input  logic core_in_reset,

  // staging registers
  output logic [12:2] sweep_frames,
  output logic [11:0] bin_first,
  output logic [BG_SHIFT_BITS-1:0] bg_shift,
  output logic [OUT_SHIFT_BITS-1:0] out_shift,
  output logic [31:0] phase_c0,
  output logic [31:0] phase_c1,
  output logic [31:0] phase_c2,
  output logic [31:0] phase_c3,

  // core flags, each crossing on its own
  input  logic core_ready,
  input  logic core_config_lost,
  input  logic core_armed,
  input  logic core_burst_error,
  input  logic core_table_miss,
  input  logic core_sweep_order
);

  localparam logic [7:0] ADDR_STATUS = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_SWEEP_FRAMES = 8'h02;
  localparam logic [7:0] ADDR_BIN_FIRST = 8'h03;
  localparam logic [7:0] ADDR_BG_SHIFT = 8'h04;
  localparam logic [7:0] ADDR_OUT_SHIFT = 8'h05;
  localparam logic [7:0] ADDR_PHASE_C0 = 8'h08;
  localparam logic [7:0] ADDR_PHASE_C1 = 8'h09;
  localparam logic [7:0] ADDR_PHASE_C2 = 8'h0A;
  localparam logic [7:0] ADDR_PHASE_C3 = 8'h0B;

  localparam int FLAGS = 6;

  logic [FLAGS-1:0] flags_core;
  logic [FLAGS-1:0] flags;
  logic ack_seen;
  logic core_reset_seen;

  // Synchronize the core side
  assign flags_core = {core_sweep_order, core_table_miss, core_burst_error, core_armed, core_config_lost, core_ready};

  for (genvar i = 0; i < FLAGS; i++) begin : g_flag_sync
    sync_2ff u_sync (
      .clk(reg_clk),
      .data_in(flags_core[i]),
      .data_out(flags[i])
    );
  end

  sync_2ff u_ack_sync (
    .clk(reg_clk),
    .data_in(apply_ack),
    .data_out(ack_seen)
  );

  sync_2ff u_core_reset_sync (
    .clk(reg_clk),
    .data_in(core_in_reset),
    .data_out(core_reset_seen)
  );

  logic apply_pending;
  logic serve;
  logic write;
  logic staging_write;
  logic apply_write;
  logic cancel;
  logic hold;
  logic reset_hold;
  logic ack_fallen;
  logic config_lost_seen;

  assign config_lost_seen = flags[1];
  assign serve = !reset && reg_req && !reg_ack;
  assign write = serve && reg_we;
  assign staging_write = write && !apply_pending;
  assign apply_write = staging_write && reg_addr == ADDR_CONTROL && reg_wdata[0];

  // A port reset keeps a pending apply and its frozen values, except when the
  // core is in reset too. That case is taken as a power-up, where a pending
  // flag left from before cannot be told from a real one.
  assign cancel = reset && core_reset_seen;
  assign hold = (apply_pending || reset_hold) && !cancel;

  // Keep holding for the rest of a port reset that met a pending apply,
  // because the handshake can end before the reset does.
  always_ff @(posedge reg_clk) begin
    reset_hold <= reset && hold;
  end

  // Serve a request
  always_ff @(posedge reg_clk) begin
    if (reset) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= serve;
      reg_rdata <= '0;
      if (serve && !reg_we) begin
        case (reg_addr)
          ADDR_STATUS: reg_rdata <= {21'd0, flags[5:3], 4'd0, apply_pending, flags[2:0]};
          ADDR_SWEEP_FRAMES: reg_rdata <= {19'd0, sweep_frames, 2'd0};
          ADDR_BIN_FIRST: reg_rdata <= {20'd0, bin_first};
          ADDR_BG_SHIFT: reg_rdata <= 32'(bg_shift);
          ADDR_OUT_SHIFT: reg_rdata <= 32'(out_shift);
          ADDR_PHASE_C0: reg_rdata <= phase_c0;
          ADDR_PHASE_C1: reg_rdata <= phase_c1;
          ADDR_PHASE_C2: reg_rdata <= phase_c2;
          ADDR_PHASE_C3: reg_rdata <= phase_c3;
          default: reg_rdata <= '0;
        endcase
      end
    end
  end

  // Write the staging registers
  always_ff @(posedge reg_clk) begin
    if (reset && !hold) begin
      sweep_frames <= 11'(4096 >> 2);
      bin_first <= '0;
      bg_shift <= BG_SHIFT_BITS'(4);
      out_shift <= OUT_SHIFT_BITS'(8);
      phase_c0 <= '0;
      phase_c1 <= 32'h0010_0000;
      phase_c2 <= '0;
      phase_c3 <= '0;
    end else if (staging_write) begin
      case (reg_addr)
        ADDR_SWEEP_FRAMES: sweep_frames <= reg_wdata[12:2];
        ADDR_BIN_FIRST: bin_first <= reg_wdata[11:0];
        ADDR_BG_SHIFT: bg_shift <= reg_wdata[BG_SHIFT_BITS-1:0];
        ADDR_OUT_SHIFT: out_shift <= reg_wdata[OUT_SHIFT_BITS-1:0];
        ADDR_PHASE_C0: phase_c0 <= reg_wdata;
        ADDR_PHASE_C1: phase_c1 <= reg_wdata;
        ADDR_PHASE_C2: phase_c2 <= reg_wdata;
        ADDR_PHASE_C3: phase_c3 <= reg_wdata;
        default: begin
        end
      endcase
    end
  end

  // Run the request side of the apply handshake
  // A core reset clears the acknowledge and sets CONFIG_LOST on one clk edge,
  // and a reset of 16 clk cycles can pass between two reg_clk edges unseen.
  // So the port waits a cycle after the acknowledge has fallen and asks again
  // when it sees CONFIG_LOST, with the staging registers still frozen.
  always_ff @(posedge reg_clk) begin
    if (cancel || (reset && !apply_pending)) begin
      apply_request <= 1'b0;
      apply_pending <= 1'b0;
      ack_fallen <= 1'b0;
    end else if (apply_write) begin
      apply_request <= 1'b1;
      apply_pending <= 1'b1;
      ack_fallen <= 1'b0;
    end else begin
      ack_fallen <= apply_pending && !apply_request && !ack_seen && !ack_fallen;
      if (apply_request && ack_seen) begin
        apply_request <= 1'b0;
      end
      if (ack_fallen && !ack_seen) begin
        if (config_lost_seen) begin
          apply_request <= 1'b1;
        end else begin
          apply_pending <= 1'b0;
        end
      end
    end
  end

endmodule
