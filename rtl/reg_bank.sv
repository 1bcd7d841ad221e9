// Core register bank
module reg_bank
  import dm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // register access from the port
  input  logic        access_valid,
  input  logic        access_we,
  input  logic [11:0] access_addr,
  input  logic [31:0] access_wdata,
  output logic [31:0] access_rdata,

  // configuration
  output logic [3:0]  cfg_bits,
  output logic        cfg_table,
  output logic        cfg_offset,
  output logic [15:0] cfg_patlen,
  output logic        cfg_trig_en,

  // playback commands
  output logic        cmd_arm,
  output logic        cmd_stop,
  output logic        cmd_rate,
  output logic [31:0] cmd_rate_value,
  output logic        cmd_slip,
  output logic        cmd_slip_repeat,

  // playback status
  input  logic        st_armed,
  input  logic        st_running,
  input  logic        st_ready,
  input  logic        st_rate_pending,
  input  logic        st_slip_pending,
  input  logic [4:0]  st_fifo_level,
  input  logic        ev_underflow,
  input  logic        ev_trig_early,
  input  logic        ev_slip_dropped,

  // constellation table
  output logic        const_we,
  output logic [4:0]  const_index,
  output logic [15:0] const_wdata,
  input  logic [15:0] const_rdata,

  // pattern write
  output logic        pat_we,
  output logic [9:0]  pat_word,
  output logic        pat_half,
  output logic [31:0] pat_wdata,

  // coefficient write to the lanes
  output logic        tbl_we,
  output logic [3:0]  tbl_bank,
  output logic [7:0]  tbl_addr,
  output logic        tbl_half,
  output logic [31:0] tbl_wdata,

  // memory test
  input  logic        mbist_mode_sync,
  input  logic        mbist_busy,
  input  logic        mbist_done,
  input  logic        mbist_fail,
  input  logic [19:0] mbist_fail_flags,
  output logic        mbist_start
);

  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CTRL       = 12'h001;
  localparam logic [11:0] ADDR_FORMAT     = 12'h002;
  localparam logic [11:0] ADDR_RATE       = 12'h003;
  localparam logic [11:0] ADDR_SLIP       = 12'h004;
  localparam logic [11:0] ADDR_PATLEN     = 12'h005;
  localparam logic [11:0] ADDR_STATUS     = 12'h006;
  localparam logic [11:0] ADDR_MBIST      = 12'h007;
  localparam logic [11:0] ADDR_MBIST_FAIL = 12'h008;
  localparam logic [11:0] ADDR_FIFO_LEVEL = 12'h009;

  localparam logic [31:0] ID_VALUE   = {16'h444D, 8'(SPAN), 8'h01};
  localparam logic [31:0] RATE_LIMIT = 32'h8000_0000;
  localparam logic [15:0] PATLEN_MIN = 16'd23;

  logic        write_valid;
  logic        select_ctrl;
  logic        select_format;
  logic        select_rate;
  logic        select_slip;
  logic        select_patlen;
  logic        select_status;
  logic        select_mbist;
  logic        select_const;
  logic        select_coef;
  logic        select_pattern;
  logic        select_stopped;

  logic        ctrl_play;
  logic        playback_stopped;
  logic        playback_active;
  logic        write_stopped;
  logic        write_rejected;
  logic        play_request;
  logic        play_rejected;
  logic        play_accepted;
  logic        slip_valid;

  logic        mode_last;
  logic        mbist_request;
  logic        mbist_refused;

  logic        sticky_underflow;
  logic        sticky_write_rejected;
  logic        sticky_trig_early;
  logic        sticky_slip_dropped;
  logic        sticky_mbist_refused;
  logic [31:0] status_value;
  logic [31:0] slip_value;

  // Decode the access
  assign write_valid = access_valid && access_we;
  assign select_ctrl = access_addr == ADDR_CTRL;
  assign select_format = access_addr == ADDR_FORMAT;
  assign select_rate = access_addr == ADDR_RATE;
  assign select_slip = access_addr == ADDR_SLIP;
  assign select_patlen = access_addr == ADDR_PATLEN;
  assign select_status = access_addr == ADDR_STATUS;
  assign select_mbist = access_addr == ADDR_MBIST;
  assign select_const = access_addr[11:5] == 7'h01;
  assign select_coef = access_addr[11:10] == 2'b01;
  assign select_pattern = access_addr[11];
  assign select_stopped = select_format || select_patlen || select_const || select_coef || select_pattern;

  // Gate writes that need playback stopped
  assign playback_stopped = !ctrl_play && !mbist_busy;
  assign write_stopped = write_valid && select_stopped && playback_stopped;

  assign play_request = write_valid && select_ctrl && access_wdata[0] && !ctrl_play;
  assign play_rejected = play_request && (mbist_busy || mbist_mode_sync);
  assign play_accepted = play_request && !play_rejected;

  assign write_rejected = (write_valid && select_stopped && !playback_stopped) || play_rejected;

  // Control register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_play <= 1'b0;
      cfg_trig_en <= 1'b0;
    end else if (write_valid && select_ctrl) begin
      ctrl_play <= access_wdata[0] && (ctrl_play || play_accepted);
      cfg_trig_en <= access_wdata[1];
    end
  end

  // Format and pattern length, clamped on write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_bits <= 4'd2;
      cfg_table <= 1'b0;
      cfg_offset <= 1'b0;
    end else if (write_stopped && select_format) begin
      if (access_wdata[3:0] == 4'd0) begin
        cfg_bits <= 4'd1;
      end else if (access_wdata[3:0] > 4'd8) begin
        cfg_bits <= 4'd8;
      end else begin
        cfg_bits <= access_wdata[3:0];
      end
      cfg_table <= access_wdata[4];
      cfg_offset <= access_wdata[5];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_patlen <= 16'hFFFF;
    end else if (write_stopped && select_patlen) begin
      cfg_patlen <= (access_wdata[15:0] < PATLEN_MIN) ? PATLEN_MIN : access_wdata[15:0];
    end
  end

  // Rate, saturated on write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_rate_value <= '0;
    end else if (write_valid && select_rate) begin
      cmd_rate_value <= (access_wdata > RATE_LIMIT) ? RATE_LIMIT : access_wdata;
    end
  end

  // Issue playback commands with the registers they carry
  assign slip_valid = write_valid && select_slip && (access_wdata[0] != access_wdata[1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_arm <= 1'b0;
      cmd_stop <= 1'b0;
      cmd_rate <= 1'b0;
      cmd_slip <= 1'b0;
    end else begin
      cmd_arm <= play_accepted;
      cmd_stop <= write_valid && select_ctrl && !access_wdata[0];
      cmd_rate <= write_valid && select_rate;
      cmd_slip <= slip_valid;
    end
  end

  // Keep the direction of the pending slip for reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_slip_repeat <= 1'b0;
    end else if (slip_valid && !st_slip_pending) begin
      cmd_slip_repeat <= access_wdata[1];
    end
  end

  // Start or refuse the memory test
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_last <= 1'b0;
    end else begin
      mode_last <= mbist_mode_sync;
    end
  end

  assign playback_active = ctrl_play || st_armed || st_running;
  assign mbist_request = (write_valid && select_mbist && access_wdata[0]) || (mbist_mode_sync && !mode_last);
  assign mbist_refused = mbist_request && playback_active;
  assign mbist_start = mbist_request && !playback_active && !mbist_busy;

  // Sticky status bits, an event wins over a clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky_underflow <= 1'b0;
      sticky_write_rejected <= 1'b0;
      sticky_trig_early <= 1'b0;
      sticky_slip_dropped <= 1'b0;
      sticky_mbist_refused <= 1'b0;
    end else begin
      if (ev_underflow) begin
        sticky_underflow <= 1'b1;
      end else if (write_valid && select_status && access_wdata[2]) begin
        sticky_underflow <= 1'b0;
      end
      if (write_rejected) begin
        sticky_write_rejected <= 1'b1;
      end else if (write_valid && select_status && access_wdata[3]) begin
        sticky_write_rejected <= 1'b0;
      end
      if (ev_trig_early) begin
        sticky_trig_early <= 1'b1;
      end else if (write_valid && select_status && access_wdata[4]) begin
        sticky_trig_early <= 1'b0;
      end
      if (ev_slip_dropped) begin
        sticky_slip_dropped <= 1'b1;
      end else if (write_valid && select_status && access_wdata[5]) begin
        sticky_slip_dropped <= 1'b0;
      end
      if (mbist_refused) begin
        sticky_mbist_refused <= 1'b1;
      end else if (write_valid && select_status && access_wdata[8]) begin
        sticky_mbist_refused <= 1'b0;
      end
    end
  end

  // Route constellation and pattern accesses
  assign const_we = write_stopped && select_const;
  assign const_index = access_addr[4:0];
  assign const_wdata = access_wdata[15:0];

  // Register pattern and coefficient writes before the SRAMs
  // These registers have no reset, so a write that the bank has taken reaches the SRAM whole
  // when rst_n falls. Only the one-bit write enable sees the state that the reset clears;
  // address and data load on any write to their range, from registers that change on edges.
  always_ff @(posedge clk) begin
    pat_we <= write_stopped && select_pattern;
    tbl_we <= write_stopped && select_coef;
  end

  always_ff @(posedge clk) begin
    if (write_valid && select_pattern) begin
      pat_word <= access_addr[10:1];
      pat_half <= access_addr[0];
      pat_wdata <= access_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid && select_coef) begin
      tbl_bank <= access_addr[9] ? 4'b1010 : 4'b0101;
      tbl_addr <= access_addr[8:1];
      tbl_half <= access_addr[0];
      tbl_wdata <= access_wdata;
    end
  end

  // Read back
  assign status_value = {23'd0, sticky_mbist_refused, st_slip_pending, st_rate_pending,
                         sticky_slip_dropped, sticky_trig_early, sticky_write_rejected,
                         sticky_underflow, st_ready, st_running};
  assign slip_value = {30'd0, st_slip_pending && cmd_slip_repeat, st_slip_pending && !cmd_slip_repeat};

  always_comb begin
    access_rdata = '0;
    case (access_addr)
      ADDR_ID:         access_rdata = ID_VALUE;
      ADDR_CTRL:       access_rdata = {30'd0, cfg_trig_en, ctrl_play};
      ADDR_FORMAT:     access_rdata = {26'd0, cfg_offset, cfg_table, cfg_bits};
      ADDR_RATE:       access_rdata = cmd_rate_value;
      ADDR_SLIP:       access_rdata = slip_value;
      ADDR_PATLEN:     access_rdata = {16'd0, cfg_patlen};
      ADDR_STATUS:     access_rdata = status_value;
      ADDR_MBIST:      access_rdata = {29'd0, mbist_fail, mbist_done, mbist_busy};
      ADDR_MBIST_FAIL: access_rdata = {12'd0, mbist_fail_flags};
      ADDR_FIFO_LEVEL: access_rdata = {27'd0, st_fifo_level};
      default: begin
        if (select_const) begin
          access_rdata = {16'd0, const_rdata};
        end
      end
    endcase
  end

endmodule
