// Delphinus-MOD top level
module delphinus_mod
  import dm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   reg_clk,
  input  logic                   reg_rst_n,
  input  logic                   reg_req,
  input  logic                   reg_we,
  input  logic [11:0]            reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,

  input  logic                   trig_in,

  input  logic [127:0]           thru_in_data,
  input  logic                   thru_in_valid,
  output logic [127:0]           thru_out_data,
  output logic                   thru_out_valid,

  output logic [95:0]            dac_data,
  output logic                   dac_valid,

  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  input  logic                   mbist_mode,
  output logic                   mbist_done,
  output logic                   mbist_fail
);

  logic                core_rst_n;
  logic                control_rst_n;
  logic                symbol_rst_n;
  logic [3:0]          lane_rst_n;
  logic                sample_rst_n;
  logic                mbist_mode_sync;

  logic                access_valid;
  logic                access_we;
  logic [11:0]         access_addr;
  logic [31:0]         access_wdata;
  logic [31:0]         access_rdata;

  logic [3:0]          cfg_bits;
  logic                cfg_table;
  logic                cfg_offset;
  logic [15:0]         cfg_patlen;
  logic                cfg_trig_en;
  logic                cmd_arm;
  logic                cmd_stop;
  logic                cmd_rate;
  logic [31:0]         cmd_rate_value;
  logic                cmd_slip;
  logic                cmd_slip_repeat;
  logic                st_armed;
  logic                st_running;
  logic                st_ready;
  logic                st_rate_pending;
  logic                st_slip_pending;
  logic [4:0]          st_fifo_level;
  logic                ev_underflow;
  logic                ev_trig_early;
  logic                ev_slip_dropped;
  logic                const_we;
  logic [4:0]          const_index;
  logic [15:0]         const_wdata;
  logic [15:0]         const_rdata;
  logic                pat_we;
  logic [9:0]          pat_word;
  logic                pat_half;
  logic [31:0]         pat_wdata;

  logic                tbl_we;
  logic [3:0]          tbl_bank;
  logic [7:0]          tbl_addr;
  logic                tbl_half;
  logic [31:0]         tbl_wdata;

  logic                mbist_start;
  logic                mbist_busy;
  logic                mbist_result_done;
  logic                mbist_result_fail;
  logic [19:0]         mbist_fail_flags;
  logic                bist_en;
  logic                bist_men;
  logic                bist_we;
  logic [7:0]          bist_addr;
  logic                bist_data;
  logic                bist_cmp;
  logic                bist_clear;
  logic [19:0]         bist_fail;

  logic [WIN_BITS-1:0] win_sym;
  logic [7:0]          win_offset;
  logic [63:0]         win_frac;
  logic                win_valid;
  logic                win_mode;

  logic [95:0]         lane_samples;
  logic                lane_valid;

  // Release the core reset
  reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n)
  );

  // Copy the core reset next to each group of registers
  // Every copy releases on the edge after the synchronizer, so all groups leave reset together.
  // The long wires then carry the copies' data inputs, which have a whole cycle, not reset pins.
  reset_copy u_control_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_n_sync (core_rst_n),
    .test_mode  (test_mode),
    .rst_n_copy (control_rst_n)
  );

  reset_copy u_symbol_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_n_sync (core_rst_n),
    .test_mode  (test_mode),
    .rst_n_copy (symbol_rst_n)
  );

  reset_copy u_lane0_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_n_sync (core_rst_n),
    .test_mode  (test_mode),
    .rst_n_copy (lane_rst_n[0])
  );

  reset_copy u_lane1_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_n_sync (core_rst_n),
    .test_mode  (test_mode),
    .rst_n_copy (lane_rst_n[1])
  );

  reset_copy u_lane2_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_n_sync (core_rst_n),
    .test_mode  (test_mode),
    .rst_n_copy (lane_rst_n[2])
  );

  reset_copy u_lane3_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_n_sync (core_rst_n),
    .test_mode  (test_mode),
    .rst_n_copy (lane_rst_n[3])
  );

  reset_copy u_sample_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_n_sync (core_rst_n),
    .test_mode  (test_mode),
    .rst_n_copy (sample_rst_n)
  );

  sync_bit u_mbist_mode_sync (
    .clk   (clk),
    .rst_n (control_rst_n),
    .d     (mbist_mode),
    .q     (mbist_mode_sync)
  );

  // Register port
  reg_port u_reg_port (
    .clk          (clk),
    .reg_clk      (reg_clk),
    .rst_n        (rst_n),
    .reg_rst_n    (reg_rst_n),
    .test_mode    (test_mode),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .access_valid (access_valid),
    .access_we    (access_we),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_rdata (access_rdata)
  );

  reg_bank u_reg_bank (
    .clk              (clk),
    .rst_n            (control_rst_n),
    .access_valid     (access_valid),
    .access_we        (access_we),
    .access_addr      (access_addr),
    .access_wdata     (access_wdata),
    .access_rdata     (access_rdata),
    .cfg_bits         (cfg_bits),
    .cfg_table        (cfg_table),
    .cfg_offset       (cfg_offset),
    .cfg_patlen       (cfg_patlen),
    .cfg_trig_en      (cfg_trig_en),
    .cmd_arm          (cmd_arm),
    .cmd_stop         (cmd_stop),
    .cmd_rate         (cmd_rate),
    .cmd_rate_value   (cmd_rate_value),
    .cmd_slip         (cmd_slip),
    .cmd_slip_repeat  (cmd_slip_repeat),
    .st_armed         (st_armed),
    .st_running       (st_running),
    .st_ready         (st_ready),
    .st_rate_pending  (st_rate_pending),
    .st_slip_pending  (st_slip_pending),
    .st_fifo_level    (st_fifo_level),
    .ev_underflow     (ev_underflow),
    .ev_trig_early    (ev_trig_early),
    .ev_slip_dropped  (ev_slip_dropped),
    .const_we         (const_we),
    .const_index      (const_index),
    .const_wdata      (const_wdata),
    .const_rdata      (const_rdata),
    .pat_we           (pat_we),
    .pat_word         (pat_word),
    .pat_half         (pat_half),
    .pat_wdata        (pat_wdata),
    .tbl_we           (tbl_we),
    .tbl_bank         (tbl_bank),
    .tbl_addr         (tbl_addr),
    .tbl_half         (tbl_half),
    .tbl_wdata        (tbl_wdata),
    .mbist_mode_sync  (mbist_mode_sync),
    .mbist_busy       (mbist_busy),
    .mbist_done       (mbist_result_done),
    .mbist_fail       (mbist_result_fail),
    .mbist_fail_flags (mbist_fail_flags),
    .mbist_start      (mbist_start)
  );

  // Memory test
  mbist_engine u_mbist (
    .clk        (clk),
    .rst_n      (control_rst_n),
    .start      (mbist_start),
    .busy       (mbist_busy),
    .done       (mbist_result_done),
    .fail       (mbist_result_fail),
    .fail_flags (mbist_fail_flags),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_cmp   (bist_cmp),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail)
  );

  assign mbist_done = mbist_result_done;
  assign mbist_fail = mbist_result_fail;

  // Symbol path
  symbol_path u_symbol_path (
    .clk             (clk),
    .rst_n           (symbol_rst_n),
    .scan_en         (scan_en),
    .cfg_bits        (cfg_bits),
    .cfg_table       (cfg_table),
    .cfg_offset      (cfg_offset),
    .cfg_patlen      (cfg_patlen),
    .cfg_trig_en     (cfg_trig_en),
    .cmd_arm         (cmd_arm),
    .cmd_stop        (cmd_stop),
    .cmd_rate        (cmd_rate),
    .cmd_rate_value  (cmd_rate_value),
    .cmd_slip        (cmd_slip),
    .cmd_slip_repeat (cmd_slip_repeat),
    .trig_in         (trig_in),
    .st_armed        (st_armed),
    .st_running      (st_running),
    .st_ready        (st_ready),
    .st_rate_pending (st_rate_pending),
    .st_slip_pending (st_slip_pending),
    .st_fifo_level   (st_fifo_level),
    .ev_underflow    (ev_underflow),
    .ev_trig_early   (ev_trig_early),
    .ev_slip_dropped (ev_slip_dropped),
    .const_we        (const_we),
    .const_index     (const_index),
    .const_wdata     (const_wdata),
    .const_rdata     (const_rdata),
    .pat_we          (pat_we),
    .pat_word        (pat_word),
    .pat_half        (pat_half),
    .pat_wdata       (pat_wdata),
    .bist_en         (bist_en),
    .bist_men        (bist_men),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_cmp        (bist_cmp),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[3:0]),
    .win_sym         (win_sym),
    .win_offset      (win_offset),
    .win_frac        (win_frac),
    .win_valid       (win_valid),
    .win_mode        (win_mode)
  );

  // Filter lanes, west to east
  filter_lane u_lane0 (
    .clk        (clk),
    .rst_n      (lane_rst_n[0]),
    .win_sym    (win_sym),
    .win_offset (win_offset[1:0]),
    .win_frac   (win_frac[15:0]),
    .win_valid  (win_valid),
    .win_mode   (win_mode),
    .tbl_we     (tbl_we),
    .tbl_bank   (tbl_bank),
    .tbl_addr   (tbl_addr),
    .tbl_wdata  (tbl_wdata),
    .tbl_half   (tbl_half),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_cmp   (bist_cmp),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[7:4]),
    .smp_i      (lane_samples[11:0]),
    .smp_q      (lane_samples[23:12]),
    .smp_valid  (lane_valid),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[8:5]),
    .scan_out   (scan_out[8:5])
  );

  filter_lane u_lane1 (
    .clk        (clk),
    .rst_n      (lane_rst_n[1]),
    .win_sym    (win_sym),
    .win_offset (win_offset[3:2]),
    .win_frac   (win_frac[31:16]),
    .win_valid  (win_valid),
    .win_mode   (win_mode),
    .tbl_we     (tbl_we),
    .tbl_bank   (tbl_bank),
    .tbl_addr   (tbl_addr),
    .tbl_wdata  (tbl_wdata),
    .tbl_half   (tbl_half),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_cmp   (bist_cmp),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[11:8]),
    .smp_i      (lane_samples[35:24]),
    .smp_q      (lane_samples[47:36]),
    .smp_valid  (),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[12:9]),
    .scan_out   (scan_out[12:9])
  );

  filter_lane u_lane2 (
    .clk        (clk),
    .rst_n      (lane_rst_n[2]),
    .win_sym    (win_sym),
    .win_offset (win_offset[5:4]),
    .win_frac   (win_frac[47:32]),
    .win_valid  (win_valid),
    .win_mode   (win_mode),
    .tbl_we     (tbl_we),
    .tbl_bank   (tbl_bank),
    .tbl_addr   (tbl_addr),
    .tbl_wdata  (tbl_wdata),
    .tbl_half   (tbl_half),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_cmp   (bist_cmp),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[15:12]),
    .smp_i      (lane_samples[59:48]),
    .smp_q      (lane_samples[71:60]),
    .smp_valid  (),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[16:13]),
    .scan_out   (scan_out[16:13])
  );

  filter_lane u_lane3 (
    .clk        (clk),
    .rst_n      (lane_rst_n[3]),
    .win_sym    (win_sym),
    .win_offset (win_offset[7:6]),
    .win_frac   (win_frac[63:48]),
    .win_valid  (win_valid),
    .win_mode   (win_mode),
    .tbl_we     (tbl_we),
    .tbl_bank   (tbl_bank),
    .tbl_addr   (tbl_addr),
    .tbl_wdata  (tbl_wdata),
    .tbl_half   (tbl_half),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_cmp   (bist_cmp),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[19:16]),
    .smp_i      (lane_samples[83:72]),
    .smp_q      (lane_samples[95:84]),
    .smp_valid  (),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[20:17]),
    .scan_out   (scan_out[20:17])
  );

  // Register the samples at the east edge
  always_ff @(posedge clk or negedge sample_rst_n) begin
    if (!sample_rst_n) begin
      dac_data <= '0;
      dac_valid <= 1'b0;
    end else begin
      dac_data <= lane_samples;
      dac_valid <= lane_valid;
    end
  end

  // Through bus
  thru_bus u_thru_bus (
    .clk       (clk),
    .in_data   (thru_in_data),
    .in_valid  (thru_in_valid),
    .out_data  (thru_out_data),
    .out_valid (thru_out_valid)
  );

  // Top chains are stitched by the scan insertion step
  assign scan_out[TOP_CHAINS-1:0] = '0;

endmodule
