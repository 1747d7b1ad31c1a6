// Kilim-DPU top level

module kilim_dpu
  import kilim_pkg::*;
(
  // core clock and reset
  input  logic clk,
  input  logic rst_n,

  // west sample port
  input  logic smp_valid,
  input  logic [ROWS*SAMPLE_BITS-1:0] smp_data,
  input  logic [PIXEL_BITS-1:0] smp_pixel,
  input  logic [FRAME_BITS-1:0] smp_frame,
  input  logic smp_sweep_start,
  input  logic [ROWS-1:0] smp_sat,

  // east bin port
  output logic bin_valid,
  output logic [PIXEL_BITS-1:0] bin_pixel,
  output logic [EAST_BITS-1:0] bin_data,

  // register port
  input  logic reg_clk,
  input  logic reg_rst_n,
  input  logic reg_req,
  input  logic reg_we,
  input  logic [7:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  // test
  input  logic scan_en,
  input  logic test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int GROUP_BITS = FRAME_BITS - 2;

  // Resets
  logic core_reset_n;
  logic core_reset;
  logic reg_reset_n;
  logic reg_reset;

  reset_sync u_core_reset_sync (
    .clk(clk),
    .reset_pin_n(rst_n),
    .test_mode(test_mode),
    .reset_n(core_reset_n)
  );

  reset_sync u_reg_reset_sync (
    .clk(reg_clk),
    .reset_pin_n(reg_rst_n),
    .test_mode(test_mode),
    .reset_n(reg_reset_n)
  );

  assign core_reset = !core_reset_n;
  assign reg_reset = !reg_reset_n;

  // Register port and staging registers
  logic apply_request;
  logic apply_ack;
  logic core_in_reset;
  logic [12:2] staged_sweep_frames;
  logic [11:0] staged_bin_first;
  logic [BG_SHIFT_BITS-1:0] staged_bg_shift;
  logic [OUT_SHIFT_BITS-1:0] staged_out_shift;
  logic [31:0] staged_phase_c0;
  logic [31:0] staged_phase_c1;
  logic [31:0] staged_phase_c2;
  logic [31:0] staged_phase_c3;
  logic ready;
  logic config_lost;
  logic armed;
  logic burst_error;
  logic table_miss;
  logic sweep_order;

  register_block u_register_block (
    .reg_clk(reg_clk),
    .reset(reg_reset),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .apply_request(apply_request),
    .apply_ack(apply_ack),
    .core_in_reset(core_in_reset),
    .sweep_frames(staged_sweep_frames),
    .bin_first(staged_bin_first),
    .bg_shift(staged_bg_shift),
    .out_shift(staged_out_shift),
    .phase_c0(staged_phase_c0),
    .phase_c1(staged_phase_c1),
    .phase_c2(staged_phase_c2),
    .phase_c3(staged_phase_c3),
    .core_ready(ready),
    .core_config_lost(config_lost),
    .core_armed(armed),
    .core_burst_error(burst_error),
    .core_table_miss(table_miss),
    .core_sweep_order(sweep_order)
  );

  // Core control
  logic load;
  logic [GROUP_BITS-1:0] last_group;
  logic [11:0] bin_first;
  logic [BG_SHIFT_BITS-1:0] bg_shift;
  logic [OUT_SHIFT_BITS-1:0] out_shift;
  logic [31:0] phase_c0;
  logic [31:0] phase_c1;
  logic [31:0] phase_c2;
  logic [31:0] phase_c3;
  logic tables_filled;
  logic set_burst_error;
  logic set_table_miss;
  logic set_sweep_order;
  logic [ROWS-1:0] partition_reset;
  logic clear;

  core_control u_core_control (
    .clk(clk),
    .reset(core_reset),
    .apply_request(apply_request),
    .apply_ack(apply_ack),
    .staged_sweep_frames(staged_sweep_frames),
    .staged_bin_first(staged_bin_first),
    .staged_bg_shift(staged_bg_shift),
    .staged_out_shift(staged_out_shift),
    .staged_phase_c0(staged_phase_c0),
    .staged_phase_c1(staged_phase_c1),
    .staged_phase_c2(staged_phase_c2),
    .staged_phase_c3(staged_phase_c3),
    .load(load),
    .last_group(last_group),
    .bin_first(bin_first),
    .bg_shift(bg_shift),
    .out_shift(out_shift),
    .phase_c0(phase_c0),
    .phase_c1(phase_c1),
    .phase_c2(phase_c2),
    .phase_c3(phase_c3),
    .tables_filled(tables_filled),
    .ready(ready),
    .set_burst_error(set_burst_error),
    .set_table_miss(set_table_miss),
    .set_sweep_order(set_sweep_order),
    .config_lost(config_lost),
    .burst_error(burst_error),
    .table_miss(table_miss),
    .sweep_order(sweep_order),
    .core_in_reset(core_in_reset),
    .partition_reset(partition_reset),
    .clear(clear)
  );

  // Stream input
  logic fill_done;
  logic fill_start;
  logic [GROUP_BITS-1:0] fill_group;
  logic entry_valid;
  logic [1:0] entry_pos;
  logic [PIXEL_BITS-1:0] entry_pixel;
  logic entry_start;
  logic entry_emit;
  logic entry_drop;
  logic [ROWS*SAMPLE_BITS-1:0] entry_data;
  logic [ROWS-1:0] entry_sat;
  logic [11:0] entry_twiddle_select;

  stream_input u_stream_input (
    .clk(clk),
    .reset(core_reset),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .smp_pixel(smp_pixel),
    .smp_frame(smp_frame),
    .smp_sweep_start(smp_sweep_start),
    .smp_sat(smp_sat),
    .ready(ready),
    .load(load),
    .last_group(last_group),
    .fill_done(fill_done),
    .fill_start(fill_start),
    .fill_group(fill_group),
    .armed(armed),
    .burst_error(set_burst_error),
    .table_miss(set_table_miss),
    .sweep_order(set_sweep_order),
    .entry_valid(entry_valid),
    .entry_pos(entry_pos),
    .entry_pixel(entry_pixel),
    .entry_start(entry_start),
    .entry_emit(entry_emit),
    .entry_drop(entry_drop),
    .entry_data(entry_data),
    .entry_sat(entry_sat),
    .entry_twiddle_select(entry_twiddle_select)
  );

  // Twiddle engine and tables
  logic write_valid;
  logic [1:0] write_table;
  logic [1:0] write_frame;
  logic [$clog2(BINS)-1:0] write_bin;
  logic [TWIDDLE_BITS-1:0] write_data;
  logic [2:0][3:0][TWIDDLE_BUS_BITS-1:0] tables;

  twiddle_engine u_twiddle_engine (
    .clk(clk),
    .reset(core_reset),
    .load(load),
    .phase_c0(phase_c0),
    .phase_c1(phase_c1),
    .phase_c2(phase_c2),
    .phase_c3(phase_c3),
    .bin_first(bin_first),
    .last_group(last_group),
    .fill_start(fill_start),
    .fill_group(fill_group),
    .initialized(tables_filled),
    .fill_done(fill_done),
    .write_valid(write_valid),
    .write_table(write_table),
    .write_frame(write_frame),
    .write_bin(write_bin),
    .write_data(write_data)
  );

  twiddle_tables u_twiddle_tables (
    .clk(clk),
    .write_valid(write_valid),
    .write_table(write_table),
    .write_frame(write_frame),
    .write_bin(write_bin),
    .write_data(write_data),
    .tables(tables)
  );

  // Row entry
  logic [ROWS-1:0] dl_valid;
  logic [ROWS-1:0][1:0] dl_pos;
  logic [ROWS-1:0][PIXEL_BITS-1:0] dl_pixel;
  logic [ROWS-1:0] dl_start;
  logic [ROWS-1:0] dl_emit;
  logic [ROWS-1:0] dl_drop;
  logic [ROWS-1:0][SAMPLE_BITS-1:0] dl_sample;
  logic [ROWS-1:0] dl_sat;
  logic [ROWS-1:0][TWIDDLE_BUS_BITS-1:0] dl_twiddle;
  logic [ROWS-1:0][BG_SHIFT_BITS-1:0] dl_bg_shift;
  logic [ROWS-1:0][OUT_SHIFT_BITS-1:0] dl_out_shift;
  logic [ROWS-1:0] dl_clear;

  row_entry u_row_entry (
    .clk(clk),
    .reset(core_reset),
    .entry_valid(entry_valid),
    .entry_pos(entry_pos),
    .entry_pixel(entry_pixel),
    .entry_start(entry_start),
    .entry_emit(entry_emit),
    .entry_drop(entry_drop),
    .entry_data(entry_data),
    .entry_sat(entry_sat),
    .entry_twiddle_select(entry_twiddle_select),
    .tables(tables),
    .bg_shift(bg_shift),
    .out_shift(out_shift),
    .clear(clear),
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
    .dl_clear(dl_clear)
  );

  // Partitions, west column then east column
  logic [ROWS-1:0] fw_valid;
  logic [ROWS-1:0][1:0] fw_pos;
  logic [ROWS-1:0][PIXEL_BITS-1:0] fw_pixel;
  logic [ROWS-1:0] fw_start;
  logic [ROWS-1:0] fw_emit;
  logic [ROWS-1:0] fw_drop;
  logic [ROWS-1:0][SAMPLE_BITS-1:0] fw_sample;
  logic [ROWS-1:0] fw_sat;
  logic [ROWS-1:0][TWIDDLE_BUS_BITS-1:0] fw_twiddle;
  logic [ROWS-1:0][BG_SHIFT_BITS-1:0] fw_bg_shift;
  logic [ROWS-1:0][OUT_SHIFT_BITS-1:0] fw_out_shift;
  logic [ROWS-1:0] fw_clear;
  logic [ROWS-1:0] west_bin_valid;
  logic [ROWS-1:0][PIXEL_BITS-1:0] west_bin_pixel;
  logic [ROWS-1:0][ROW_BIN_BITS-1:0] west_bin_data;
  // Only row 0 tags the east word.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ROWS-1:0] east_bin_valid;
  logic [ROWS-1:0][PIXEL_BITS-1:0] east_bin_pixel;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [ROWS-1:0][ROW_BIN_BITS-1:0] east_bin_data;

  // The east column leaves its forward outputs open.
  /* verilator lint_off PINCONNECTEMPTY */

  // Row 0
  depth_partition u_partition0 (
    .clk(clk),
    .rst(partition_reset[0]),
    .side(1'b0),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0]),
    .dl_valid(dl_valid[0]),
    .dl_pos(dl_pos[0]),
    .dl_pixel(dl_pixel[0]),
    .dl_start(dl_start[0]),
    .dl_emit(dl_emit[0]),
    .dl_drop(dl_drop[0]),
    .dl_sample(dl_sample[0]),
    .dl_sat(dl_sat[0]),
    .dl_twiddle(dl_twiddle[0]),
    .dl_bg_shift(dl_bg_shift[0]),
    .dl_out_shift(dl_out_shift[0]),
    .dl_clear(dl_clear[0]),
    .fw_valid(fw_valid[0]),
    .fw_pos(fw_pos[0]),
    .fw_pixel(fw_pixel[0]),
    .fw_start(fw_start[0]),
    .fw_emit(fw_emit[0]),
    .fw_drop(fw_drop[0]),
    .fw_sample(fw_sample[0]),
    .fw_sat(fw_sat[0]),
    .fw_twiddle(fw_twiddle[0]),
    .fw_bg_shift(fw_bg_shift[0]),
    .fw_out_shift(fw_out_shift[0]),
    .fw_clear(fw_clear[0]),
    .ub_valid(1'b0),
    .ub_pixel('0),
    .ub_data('0),
    .bin_valid(west_bin_valid[0]),
    .bin_pixel(west_bin_pixel[0]),
    .bin_data(west_bin_data[0])
  );

  depth_partition u_partition4 (
    .clk(clk),
    .rst(partition_reset[0]),
    .side(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16]),
    .dl_valid(fw_valid[0]),
    .dl_pos(fw_pos[0]),
    .dl_pixel(fw_pixel[0]),
    .dl_start(fw_start[0]),
    .dl_emit(fw_emit[0]),
    .dl_drop(fw_drop[0]),
    .dl_sample(fw_sample[0]),
    .dl_sat(fw_sat[0]),
    .dl_twiddle(fw_twiddle[0]),
    .dl_bg_shift(fw_bg_shift[0]),
    .dl_out_shift(fw_out_shift[0]),
    .dl_clear(fw_clear[0]),
    .fw_valid(),
    .fw_pos(),
    .fw_pixel(),
    .fw_start(),
    .fw_emit(),
    .fw_drop(),
    .fw_sample(),
    .fw_sat(),
    .fw_twiddle(),
    .fw_bg_shift(),
    .fw_out_shift(),
    .fw_clear(),
    .ub_valid(west_bin_valid[0]),
    .ub_pixel(west_bin_pixel[0]),
    .ub_data(west_bin_data[0]),
    .bin_valid(east_bin_valid[0]),
    .bin_pixel(east_bin_pixel[0]),
    .bin_data(east_bin_data[0])
  );

  // Row 1
  depth_partition u_partition1 (
    .clk(clk),
    .rst(partition_reset[1]),
    .side(1'b0),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .dl_valid(dl_valid[1]),
    .dl_pos(dl_pos[1]),
    .dl_pixel(dl_pixel[1]),
    .dl_start(dl_start[1]),
    .dl_emit(dl_emit[1]),
    .dl_drop(dl_drop[1]),
    .dl_sample(dl_sample[1]),
    .dl_sat(dl_sat[1]),
    .dl_twiddle(dl_twiddle[1]),
    .dl_bg_shift(dl_bg_shift[1]),
    .dl_out_shift(dl_out_shift[1]),
    .dl_clear(dl_clear[1]),
    .fw_valid(fw_valid[1]),
    .fw_pos(fw_pos[1]),
    .fw_pixel(fw_pixel[1]),
    .fw_start(fw_start[1]),
    .fw_emit(fw_emit[1]),
    .fw_drop(fw_drop[1]),
    .fw_sample(fw_sample[1]),
    .fw_sat(fw_sat[1]),
    .fw_twiddle(fw_twiddle[1]),
    .fw_bg_shift(fw_bg_shift[1]),
    .fw_out_shift(fw_out_shift[1]),
    .fw_clear(fw_clear[1]),
    .ub_valid(1'b0),
    .ub_pixel('0),
    .ub_data('0),
    .bin_valid(west_bin_valid[1]),
    .bin_pixel(west_bin_pixel[1]),
    .bin_data(west_bin_data[1])
  );

  depth_partition u_partition5 (
    .clk(clk),
    .rst(partition_reset[1]),
    .side(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in[23:20]),
    .scan_out(scan_out[23:20]),
    .dl_valid(fw_valid[1]),
    .dl_pos(fw_pos[1]),
    .dl_pixel(fw_pixel[1]),
    .dl_start(fw_start[1]),
    .dl_emit(fw_emit[1]),
    .dl_drop(fw_drop[1]),
    .dl_sample(fw_sample[1]),
    .dl_sat(fw_sat[1]),
    .dl_twiddle(fw_twiddle[1]),
    .dl_bg_shift(fw_bg_shift[1]),
    .dl_out_shift(fw_out_shift[1]),
    .dl_clear(fw_clear[1]),
    .fw_valid(),
    .fw_pos(),
    .fw_pixel(),
    .fw_start(),
    .fw_emit(),
    .fw_drop(),
    .fw_sample(),
    .fw_sat(),
    .fw_twiddle(),
    .fw_bg_shift(),
    .fw_out_shift(),
    .fw_clear(),
    .ub_valid(west_bin_valid[1]),
    .ub_pixel(west_bin_pixel[1]),
    .ub_data(west_bin_data[1]),
    .bin_valid(east_bin_valid[1]),
    .bin_pixel(east_bin_pixel[1]),
    .bin_data(east_bin_data[1])
  );

  // Row 2
  depth_partition u_partition2 (
    .clk(clk),
    .rst(partition_reset[2]),
    .side(1'b0),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .dl_valid(dl_valid[2]),
    .dl_pos(dl_pos[2]),
    .dl_pixel(dl_pixel[2]),
    .dl_start(dl_start[2]),
    .dl_emit(dl_emit[2]),
    .dl_drop(dl_drop[2]),
    .dl_sample(dl_sample[2]),
    .dl_sat(dl_sat[2]),
    .dl_twiddle(dl_twiddle[2]),
    .dl_bg_shift(dl_bg_shift[2]),
    .dl_out_shift(dl_out_shift[2]),
    .dl_clear(dl_clear[2]),
    .fw_valid(fw_valid[2]),
    .fw_pos(fw_pos[2]),
    .fw_pixel(fw_pixel[2]),
    .fw_start(fw_start[2]),
    .fw_emit(fw_emit[2]),
    .fw_drop(fw_drop[2]),
    .fw_sample(fw_sample[2]),
    .fw_sat(fw_sat[2]),
    .fw_twiddle(fw_twiddle[2]),
    .fw_bg_shift(fw_bg_shift[2]),
    .fw_out_shift(fw_out_shift[2]),
    .fw_clear(fw_clear[2]),
    .ub_valid(1'b0),
    .ub_pixel('0),
    .ub_data('0),
    .bin_valid(west_bin_valid[2]),
    .bin_pixel(west_bin_pixel[2]),
    .bin_data(west_bin_data[2])
  );

  depth_partition u_partition6 (
    .clk(clk),
    .rst(partition_reset[2]),
    .side(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in[27:24]),
    .scan_out(scan_out[27:24]),
    .dl_valid(fw_valid[2]),
    .dl_pos(fw_pos[2]),
    .dl_pixel(fw_pixel[2]),
    .dl_start(fw_start[2]),
    .dl_emit(fw_emit[2]),
    .dl_drop(fw_drop[2]),
    .dl_sample(fw_sample[2]),
    .dl_sat(fw_sat[2]),
    .dl_twiddle(fw_twiddle[2]),
    .dl_bg_shift(fw_bg_shift[2]),
    .dl_out_shift(fw_out_shift[2]),
    .dl_clear(fw_clear[2]),
    .fw_valid(),
    .fw_pos(),
    .fw_pixel(),
    .fw_start(),
    .fw_emit(),
    .fw_drop(),
    .fw_sample(),
    .fw_sat(),
    .fw_twiddle(),
    .fw_bg_shift(),
    .fw_out_shift(),
    .fw_clear(),
    .ub_valid(west_bin_valid[2]),
    .ub_pixel(west_bin_pixel[2]),
    .ub_data(west_bin_data[2]),
    .bin_valid(east_bin_valid[2]),
    .bin_pixel(east_bin_pixel[2]),
    .bin_data(east_bin_data[2])
  );

  // Row 3
  depth_partition u_partition3 (
    .clk(clk),
    .rst(partition_reset[3]),
    .side(1'b0),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .dl_valid(dl_valid[3]),
    .dl_pos(dl_pos[3]),
    .dl_pixel(dl_pixel[3]),
    .dl_start(dl_start[3]),
    .dl_emit(dl_emit[3]),
    .dl_drop(dl_drop[3]),
    .dl_sample(dl_sample[3]),
    .dl_sat(dl_sat[3]),
    .dl_twiddle(dl_twiddle[3]),
    .dl_bg_shift(dl_bg_shift[3]),
    .dl_out_shift(dl_out_shift[3]),
    .dl_clear(dl_clear[3]),
    .fw_valid(fw_valid[3]),
    .fw_pos(fw_pos[3]),
    .fw_pixel(fw_pixel[3]),
    .fw_start(fw_start[3]),
    .fw_emit(fw_emit[3]),
    .fw_drop(fw_drop[3]),
    .fw_sample(fw_sample[3]),
    .fw_sat(fw_sat[3]),
    .fw_twiddle(fw_twiddle[3]),
    .fw_bg_shift(fw_bg_shift[3]),
    .fw_out_shift(fw_out_shift[3]),
    .fw_clear(fw_clear[3]),
    .ub_valid(1'b0),
    .ub_pixel('0),
    .ub_data('0),
    .bin_valid(west_bin_valid[3]),
    .bin_pixel(west_bin_pixel[3]),
    .bin_data(west_bin_data[3])
  );

  depth_partition u_partition7 (
    .clk(clk),
    .rst(partition_reset[3]),
    .side(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in[31:28]),
    .scan_out(scan_out[31:28]),
    .dl_valid(fw_valid[3]),
    .dl_pos(fw_pos[3]),
    .dl_pixel(fw_pixel[3]),
    .dl_start(fw_start[3]),
    .dl_emit(fw_emit[3]),
    .dl_drop(fw_drop[3]),
    .dl_sample(fw_sample[3]),
    .dl_sat(fw_sat[3]),
    .dl_twiddle(fw_twiddle[3]),
    .dl_bg_shift(fw_bg_shift[3]),
    .dl_out_shift(fw_out_shift[3]),
    .dl_clear(fw_clear[3]),
    .fw_valid(),
    .fw_pos(),
    .fw_pixel(),
    .fw_start(),
    .fw_emit(),
    .fw_drop(),
    .fw_sample(),
    .fw_sat(),
    .fw_twiddle(),
    .fw_bg_shift(),
    .fw_out_shift(),
    .fw_clear(),
    .ub_valid(west_bin_valid[3]),
    .ub_pixel(west_bin_pixel[3]),
    .ub_data(west_bin_data[3]),
    .bin_valid(east_bin_valid[3]),
    .bin_pixel(east_bin_pixel[3]),
    .bin_data(east_bin_data[3])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // The flow stitches the top's own chains.
  assign scan_out[SCAN_CHAINS-1:PARTITIONS*PARTITION_CHAINS] = '0;

  // Collector
  bin_collector u_bin_collector (
    .clk(clk),
    .reset(core_reset),
    .row_valid(east_bin_valid[0]),
    .row_pixel(east_bin_pixel[0]),
    .row_data(east_bin_data),
    .bin_valid(bin_valid),
    .bin_pixel(bin_pixel),
    .bin_data(bin_data)
  );

endmodule
