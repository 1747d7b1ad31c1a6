// Core control

module core_control
  import kilim_pkg::*;
#(
  parameter int GROUP_BITS = FRAME_BITS - 2
) (
  input  logic clk,
  input  logic reset,

  // apply handshake
  input  logic apply_request,
  output logic apply_ack,

  // staging registers, held still by the register side during the handshake
  input  logic [12:2] staged_sweep_frames,
  input  logic [11:0] staged_bin_first,
  input  logic [BG_SHIFT_BITS-1:0] staged_bg_shift,
  input  logic [OUT_SHIFT_BITS-1:0] staged_out_shift,
  input  logic [31:0] staged_phase_c0,
  input  logic [31:0] staged_phase_c1,
  input  logic [31:0] staged_phase_c2,
  input  logic [31:0] staged_phase_c3,

  // core configuration
  output logic load,
  output logic [GROUP_BITS-1:0] last_group,
  output logic [11:0] bin_first,
  output logic [BG_SHIFT_BITS-1:0] bg_shift,
  output logic [OUT_SHIFT_BITS-1:0] out_shift,
  output logic [31:0] phase_c0,
  output logic [31:0] phase_c1,
  output logic [31:0] phase_c2,
  output logic [31:0] phase_c3,

  // readiness
  input  logic tables_filled,
  output logic ready,

  // status events from the stream
  input  logic set_burst_error,
  input  logic set_table_miss,
  input  logic set_sweep_order,

  // status flags
  output logic config_lost,
  output logic burst_error,
  output logic table_miss,
  output logic sweep_order,

  // resets and background clear
  output logic core_in_reset,
  output logic [ROWS-1:0] partition_reset,
  output logic clear
);

  typedef enum logic [1:0] {
    APPLY_IDLE,
    APPLY_WAIT,
    APPLY_ACK
  } apply_state_t;

  apply_state_t apply_state;
  logic request_seen;
  logic [3:0] wait_count;
  logic config_loaded;
  logic request_arrives;
  logic clear_reset;
  logic [7:0] clear_count;
  logic cleared;
  logic [GROUP_BITS:0] staged_groups;

  sync_2ff u_request_sync (
    .clk(clk),
    .data_in(apply_request),
    .data_out(request_seen)
  );

  // Answer a request only once the background clear after a core reset has
  // ended. By then the register side has seen the reset end, and no longer
  // cancels the request and returns the staging registers to their reset
  // values (256 clk cycles against at most three reg_clk cycles).
  assign request_arrives = apply_state == APPLY_IDLE && request_seen && cleared;
  assign load = apply_state == APPLY_WAIT && wait_count == 4'd15;

  // Run the apply handshake
  always_ff @(posedge clk) begin
    if (reset) begin
      apply_state <= APPLY_IDLE;
      wait_count <= 4'd0;
      apply_ack <= 1'b0;
    end else begin
      case (apply_state)
        APPLY_IDLE: begin
          wait_count <= 4'd0;
          if (request_arrives) begin
            apply_state <= APPLY_WAIT;
          end
        end
        APPLY_WAIT: begin
          wait_count <= wait_count + 4'd1;
          if (load) begin
            apply_state <= APPLY_ACK;
            apply_ack <= 1'b1;
          end
        end
        APPLY_ACK: begin
          if (!request_seen) begin
            apply_state <= APPLY_IDLE;
            apply_ack <= 1'b0;
          end
        end
        default: apply_state <= APPLY_IDLE;
      endcase
    end
  end

  // Load the configuration. A sweep length of 0 or above 4,096 frames is
  // taken as 4,096.
  assign staged_groups = staged_sweep_frames;

  always_ff @(posedge clk) begin
    if (load) begin
      if (staged_groups == '0 || staged_groups > (GROUP_BITS+1)'(1 << GROUP_BITS)) begin
        last_group <= '1;
      end else begin
        last_group <= GROUP_BITS'(staged_groups - 1'b1);
      end
      bin_first <= staged_bin_first;
      bg_shift <= staged_bg_shift;
      out_shift <= staged_out_shift;
      phase_c0 <= staged_phase_c0;
      phase_c1 <= staged_phase_c1;
      phase_c2 <= staged_phase_c2;
      phase_c3 <= staged_phase_c3;
    end
  end

  // Track readiness
  always_ff @(posedge clk) begin
    if (reset) begin
      config_loaded <= 1'b0;
      ready <= 1'b0;
    end else begin
      if (request_arrives) begin
        config_loaded <= 1'b0;
      end else if (load) begin
        config_loaded <= 1'b1;
      end
      ready <= config_loaded && !request_arrives && tables_filled && cleared;
    end
  end

  // Keep the sticky flags
  always_ff @(posedge clk) begin
    if (reset) begin
      config_lost <= 1'b1;
      burst_error <= 1'b0;
      table_miss <= 1'b0;
      sweep_order <= 1'b0;
    end else if (load) begin
      config_lost <= 1'b0;
      burst_error <= 1'b0;
      table_miss <= 1'b0;
      sweep_order <= 1'b0;
    end else begin
      burst_error <= burst_error || set_burst_error;
      table_miss <= table_miss || set_table_miss;
      sweep_order <= sweep_order || set_sweep_order;
    end
  end

  // Pipeline the reset to the partitions
  always_ff @(posedge clk) begin
    core_in_reset <= reset;
    clear_reset <= core_in_reset;
    for (int j = 0; j < ROWS; j++) begin
      partition_reset[j] <= core_in_reset;
    end
  end

  // Clear the background memory. The sequencer leaves reset together with
  // the partitions, and the row entry register adds one cycle, so the first
  // partition cycle out of reset sees the clear.
  always_ff @(posedge clk) begin
    if (clear_reset) begin
      clear_count <= 8'd0;
      cleared <= 1'b0;
    end else if (clear_count != 8'd255) begin
      clear_count <= clear_count + 8'd1;
    end else begin
      cleared <= 1'b1;
    end
  end

  assign clear = clear_count != 8'd255;

endmodule
