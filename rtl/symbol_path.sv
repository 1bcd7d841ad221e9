// Symbol path: pattern reader, mapper, FIFO and symbol timing
module symbol_path
  import dm_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // configuration, held while stopped
  input  logic [3:0]          cfg_bits,
  input  logic                cfg_table,
  input  logic                cfg_offset,
  input  logic [15:0]         cfg_patlen,
  input  logic                cfg_trig_en,

  // playback commands, one-cycle pulses
  input  logic                cmd_arm,
  input  logic                cmd_stop,
  input  logic                cmd_rate,
  input  logic [31:0]         cmd_rate_value,
  input  logic                cmd_slip,
  input  logic                cmd_slip_repeat,

  input  logic                trig_in,

  // playback status
  output logic                st_armed,
  output logic                st_running,
  output logic                st_ready,
  output logic                st_rate_pending,
  output logic                st_slip_pending,
  output logic [4:0]          st_fifo_level,
  output logic                ev_underflow,
  output logic                ev_trig_early,
  output logic                ev_slip_dropped,

  // constellation table
  input  logic                const_we,
  input  logic [4:0]          const_index,
  input  logic [15:0]         const_wdata,
  output logic [15:0]         const_rdata,

  // pattern write
  input  logic                pat_we,
  input  logic [9:0]          pat_word,
  input  logic                pat_half,
  input  logic [31:0]         pat_wdata,

  // MBIST command, timed as at a lane
  input  logic                bist_en,
  input  logic                bist_men,
  input  logic                bist_we,
  input  logic [7:0]          bist_addr,
  input  logic                bist_data,
  input  logic                bist_cmp,
  input  logic                bist_clear,
  output logic [3:0]          bist_fail,

  // broadcast to the lanes
  output logic [WIN_BITS-1:0] win_sym,
  output logic [7:0]          win_offset,
  output logic [63:0]         win_frac,
  output logic                win_valid,
  output logic                win_mode
);

  logic        clear;
  logic        fetch;
  logic        slip_pending;
  logic        slip_repeat;
  logic        code_valid;
  logic [7:0]  code_first;
  logic [7:0]  code_second;
  logic [15:0] symbol_first;
  logic [15:0] symbol_second;
  logic [1:0]  pop_request;
  logic [15:0] head_first;
  logic [15:0] head_second;
  logic [4:0]  fifo_level;
  logic [15:0] const_entry;

  // Pattern memory and bit alignment
  pattern_reader u_reader (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg_bits        (cfg_bits),
    .cfg_patlen      (cfg_patlen),
    .clear           (clear),
    .fifo_level      (fifo_level),
    .slip_pending    (slip_pending),
    .slip_repeat     (slip_repeat),
    .fetch           (fetch),
    .code_valid      (code_valid),
    .code_first      (code_first),
    .code_second     (code_second),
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
    .bist_fail       (bist_fail)
  );

  // Codes to I/Q symbols
  symbol_mapper u_mapper (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .cfg_bits        (cfg_bits),
    .cfg_table       (cfg_table),
    .code_first      (code_first),
    .code_second     (code_second),
    .symbol_first    (symbol_first),
    .symbol_second   (symbol_second),
    .const_we        (const_we),
    .const_index     (const_index),
    .const_wdata     (const_wdata),
    .const_rdata     (const_entry)
  );

  // Register the table entry for the register port
  // The port samples its read data two cycles after it sets the address, so this register
  // costs no time; it splits the index decode from the read multiplexer (-0.949 ns at top-route-1).
  always_ff @(posedge clk) begin
    const_rdata <= const_entry;
  end

  // Elastic FIFO
  symbol_fifo u_fifo (
    .clk             (clk),
    .rst_n           (rst_n),
    .clear           (clear),
    .write           (code_valid),
    .write_first     (symbol_first),
    .write_second    (symbol_second),
    .pop_request     (pop_request),
    .head_first      (head_first),
    .head_second     (head_second),
    .level           (fifo_level),
    .underflow       (ev_underflow)
  );

  assign st_fifo_level = fifo_level;

  // Playback control, phase accumulator and broadcast register
  symbol_timing u_timing (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg_trig_en     (cfg_trig_en),
    .cfg_offset      (cfg_offset),
    .cmd_arm         (cmd_arm),
    .cmd_stop        (cmd_stop),
    .cmd_rate        (cmd_rate),
    .cmd_rate_value  (cmd_rate_value),
    .cmd_slip        (cmd_slip),
    .cmd_slip_repeat (cmd_slip_repeat),
    .trig_in         (trig_in),
    .fetch           (fetch),
    .fifo_full       (fifo_level[4]),
    .head_first      (head_first),
    .head_second     (head_second),
    .clear           (clear),
    .slip_pending    (slip_pending),
    .slip_repeat     (slip_repeat),
    .pop_request     (pop_request),
    .st_armed        (st_armed),
    .st_running      (st_running),
    .st_ready        (st_ready),
    .st_rate_pending (st_rate_pending),
    .st_slip_pending (st_slip_pending),
    .ev_trig_early   (ev_trig_early),
    .ev_slip_dropped (ev_slip_dropped),
    .win_sym         (win_sym),
    .win_offset      (win_offset),
    .win_frac        (win_frac),
    .win_valid       (win_valid),
    .win_mode        (win_mode)
  );

endmodule
