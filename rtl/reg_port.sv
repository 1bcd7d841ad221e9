// Register port handshake
module reg_port (
  input  logic        clk,
  input  logic        reg_clk,
  input  logic        rst_n,
  input  logic        reg_rst_n,
  input  logic        test_mode,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        access_valid,
  output logic        access_we,
  output logic [11:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  logic        handshake_rst_n;
  logic        port_rst_n;
  logic        end_rst_n;

  logic        request_toggle;
  logic        request_pending;
  logic        request_start;
  logic        hold_we;
  logic [11:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        ack_sync;
  logic        ack_arrived;

  logic        request_sync;
  logic        request_new;
  logic        read_valid;
  logic        ack_toggle;
  logic [31:0] read_hold;

  // Clear both ends on either reset
  assign handshake_rst_n = rst_n & reg_rst_n;

  reset_sync u_port_reset (
    .clk        (reg_clk),
    .rst_n      (handshake_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (port_rst_n)
  );

  reset_sync u_end_reset (
    .clk        (clk),
    .rst_n      (handshake_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (end_rst_n)
  );

  // Start a request on reg_clk
  assign request_start = reg_req && !request_pending && !reg_ack;
  assign ack_arrived = request_pending && (ack_sync == request_toggle);

  always_ff @(posedge reg_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      request_toggle <= 1'b0;
      request_pending <= 1'b0;
    end else if (request_start) begin
      request_toggle <= !request_toggle;
      request_pending <= 1'b1;
    end else if (ack_arrived) begin
      request_pending <= 1'b0;
    end
  end

  // Hold the request while it crosses
  always_ff @(posedge reg_clk) begin
    if (request_start) begin
      hold_we <= reg_we;
      hold_addr <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  // Acknowledge and return read data
  sync_bit u_ack_sync (
    .clk   (reg_clk),
    .rst_n (port_rst_n),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  always_ff @(posedge reg_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else if (ack_arrived) begin
      reg_ack <= 1'b1;
      reg_rdata <= read_hold;
    end else if (reg_ack && !reg_req) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end
  end

  // Take the request on clk
  sync_bit u_request_sync (
    .clk   (clk),
    .rst_n (end_rst_n),
    .d     (request_toggle),
    .q     (request_sync)
  );

  assign request_new = (request_sync != ack_toggle) && !access_valid && !read_valid;

  // Carry out an access for one cycle
  // The registers behind access_valid are not cleared by reg_rst_n, so it has no reset and
  // changes only on clock edges. A reset clears the toggles, which ends the next access.
  always_ff @(posedge clk) begin
    access_valid <= request_new;
  end

  always_ff @(posedge clk or negedge end_rst_n) begin
    if (!end_rst_n) begin
      read_valid <= 1'b0;
      ack_toggle <= 1'b0;
    end else begin
      read_valid <= access_valid;
      if (read_valid) begin
        ack_toggle <= !ack_toggle;
      end
    end
  end

  // Take the held request whenever no access is under way
  // Loading on request_new would let a reset that clears the toggles near an edge
  // take access_valid without the whole address and data. The held request is
  // stable for two clk edges before its toggle can start an access.
  always_ff @(posedge clk) begin
    if (!access_valid) begin
      access_we <= hold_we;
      access_addr <= hold_addr;
      access_wdata <= hold_wdata;
    end
  end

  // Sample read data one cycle after the access lands
  always_ff @(posedge clk) begin
    if (read_valid) begin
      read_hold <= access_we ? '0 : access_rdata;
    end
  end

endmodule
