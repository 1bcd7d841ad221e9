// Delphinus-MOD top-level testbench
`timescale 1ns / 1ps

module delphinus_mod_tb;
  import dm_pkg::*;

  localparam int COMMAND_WORDS = 4096;
  localparam int EXPECT_WORDS = 8192;
  localparam int COEF_WORDS = 4 * 1024;
  localparam int START_LATENCY = 12;
  localparam int ACCESS_LIMIT = 400;
  localparam int REPORT_LIMIT = 12;

  // Bench commands, as written by tests/generate_cases.py
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_COEF = 8'h03;
  localparam logic [7:0] OP_POLL = 8'h04;
  localparam logic [7:0] OP_START_TRIGGER = 8'h05;
  localparam logic [7:0] OP_TRIGGER = 8'h06;
  localparam logic [7:0] OP_WAIT_EDGE = 8'h07;
  localparam logic [7:0] OP_START_FREE = 8'h08;
  localparam logic [7:0] OP_WAIT_CHECK = 8'h09;
  localparam logic [7:0] OP_READ_RANGE = 8'h0A;
  localparam logic [7:0] OP_WAIT_CYCLES = 8'h0B;
  localparam logic [7:0] OP_EXPECT_IDLE = 8'h0C;
  localparam logic [7:0] OP_PINS = 8'h0D;
  localparam logic [7:0] OP_MBIST_MODE = 8'h0E;
  localparam logic [7:0] OP_SCENARIO = 8'h0F;
  localparam logic [7:0] OP_REG_PERIOD = 8'h10;
  localparam logic [7:0] OP_FIGURES = 8'h11;
  localparam logic [7:0] OP_EARLY_TRIGGER = 8'h12;
  localparam logic [7:0] OP_RESET_PULSE = 8'h13;
  localparam logic [7:0] OP_TRIGGER_NOW = 8'h14;
  localparam logic [7:0] OP_READ_EITHER = 8'h15;
  localparam logic [7:0] OP_TRIGGER_BACKGROUND = 8'h16;
  localparam logic [7:0] OP_PATTERN_FILL = 8'h17;
  localparam logic [7:0] OP_START_SAMPLED = 8'h18;
  localparam logic [7:0] OP_TEST_MODE = 8'h19;
  localparam logic [7:0] OP_RESET_WRITE = 8'h1A;

  // Registers used by the scenarios
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h001;
  localparam logic [11:0] ADDR_FORMAT = 12'h002;
  localparam logic [11:0] ADDR_RATE = 12'h003;
  localparam logic [11:0] ADDR_STATUS = 12'h006;
  localparam logic [11:0] ADDR_MBIST = 12'h007;
  localparam logic [11:0] ADDR_FIFO_LEVEL = 12'h009;
  localparam logic [11:0] ADDR_CONST = 12'h020;
  localparam logic [11:0] ADDR_COEF = 12'h400;
  localparam logic [11:0] ADDR_PATTERN = 12'h800;
  localparam logic [31:0] ID_VALUE = 32'h444D_0001 | (32'(SPAN) << 8);

  // Clocks
  real clk_period_ns = 7.5;
  real reg_period_ns = 40.0;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  // Ports
  logic                   rst_n = 1'b0;
  logic                   reg_rst_n = 1'b0;
  logic                   reg_req = 1'b0;
  logic                   reg_we = 1'b0;
  logic [11:0]            reg_addr = '0;
  logic [31:0]            reg_wdata = '0;
  logic                   reg_ack;
  logic [31:0]            reg_rdata;
  logic                   trig_in = 1'b0;
  logic [127:0]           thru_in_data = '0;
  logic                   thru_in_valid = 1'b0;
  logic [127:0]           thru_out_data;
  logic                   thru_out_valid;
  logic [95:0]            dac_data;
  logic                   dac_valid;
  logic                   scan_en = 1'b0;
  logic                   test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic                   mbist_mode = 1'b0;
  logic                   mbist_done;
  logic                   mbist_fail;

  delphinus_mod dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .trig_in        (trig_in),
    .thru_in_data   (thru_in_data),
    .thru_in_valid  (thru_in_valid),
    .thru_out_data  (thru_out_data),
    .thru_out_valid (thru_out_valid),
    .dac_data       (dac_data),
    .dac_valid      (dac_valid),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .mbist_mode     (mbist_mode),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail)
  );

  // Bench data
  logic [127:0] commands [COMMAND_WORDS];
  logic [95:0]  expect_words [EXPECT_WORDS];
  logic [31:0]  coef_words [COEF_WORDS];
  string        test_name = "";
  int           errors = 0;
  bit           monitors_on = 1'b0;
  longint       edge_count = 0;

  // Checker state
  bit           check_active = 1'b0;
  bit           check_wait_valid = 1'b0;
  bit           check_triggered = 1'b0;
  longint       check_base = 0;
  int           check_first = 0;
  int           check_count = 0;
  int           check_period = 0;
  int           check_stride = 0;
  int           check_chunk = 0;
  int           check_cycles = 0;
  int           check_waited = 0;
  int           check_mismatches = 0;
  longint       checked_cycles = 0;
  realtime      first_sample_time = 0;
  realtime      last_sample_time = 0;
  longint       sampled_cycles = 0;
  int           schedule_slack = 1 << 30;
  longint       longest_access = 0;

  // Through-bus history, by the cycle in which a value was presented
  logic [128:0] thru_history [16];
  longint       thru_first_edge = 0;
  int           thru_latency = -1;
  bit           thru_toggle = 1'b0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %s (time %0.1f ns, edge %0d)", message, $realtime, edge_count);
    if (errors >= REPORT_LIMIT) begin
      $display("BENCH FAIL too many errors, stopping");
      $finish;
    end
  endtask

  // Generate the clocks
  initial begin
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(1.3);
    forever begin
      #(reg_period_ns / 2.0);
      reg_clk = ~reg_clk;
    end
  end

  always @(posedge clk) edge_count <= edge_count + 1;

  // Watchdog
  initial begin
    #(4_000_000.0);
    fail("watchdog expired");
    $finish;
  end

  // Drive and check the through bus
  always @(negedge clk) begin
    logic [128:0] presented;
    logic [128:0] seen;
    seen = {thru_out_valid, thru_out_data};
    if (monitors_on && edge_count >= thru_first_edge + 2) begin
      if (seen !== thru_history[(edge_count - 2) % 16])
        fail($sformatf("thru_out %h, expected %h", seen, thru_history[(edge_count - 2) % 16]));
      if (thru_latency < 0) begin
        for (int latency = 1; latency < 8; latency++)
          if (seen === thru_history[(edge_count - latency) % 16] && thru_latency < 0)
            thru_latency = latency;
      end
    end
    // the virus toggles every bit once the latency has been measured on random data
    if (thru_toggle && thru_latency >= 0)
      presented = ~{thru_in_valid, thru_in_data};
    else
      presented = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
    thru_in_valid = presented[128];
    thru_in_data = presented[127:0];
    thru_history[edge_count % 16] = presented;
  end

  // Check the samples against the model's stream
  always @(negedge clk) begin
    longint offset;
    int index;
    if (monitors_on && !dac_valid && dac_data !== '0)
      fail($sformatf("dac_data %h while dac_valid is low", dac_data));
    if (check_active && check_wait_valid) begin
      check_waited++;
      if (dac_valid === 1'b1) begin
        check_wait_valid = 1'b0;
        check_base = edge_count - START_LATENCY;
      end else if (check_waited > 4000) begin
        fail("dac_valid never rose after a start");
        check_active = 1'b0;
      end
    end
    if (check_active && !check_wait_valid) begin
      offset = edge_count - check_base;
      if (check_triggered && offset <= START_LATENCY - 1 && offset >= 1 && dac_valid !== 1'b0)
        fail($sformatf("dac_valid high %0d edges after the starting edge", offset));
      if (offset >= START_LATENCY) begin
        offset -= START_LATENCY;
        if (check_stride > 0)
          index = check_first + int'(offset / check_stride) * check_chunk + int'(offset % check_stride);
        else if (offset < check_count)
          index = check_first + int'(offset);
        else
          index = check_first + check_count - check_period
                  + int'((offset - check_count) % check_period);
        if (check_stride > 0 && offset % check_stride >= check_chunk) begin
          // cycles between the sampled windows are not checked
        end else if (dac_valid !== 1'b1 || dac_data !== expect_words[index]) begin
          check_mismatches++;
          if (check_mismatches <= REPORT_LIMIT / 2)
            fail($sformatf("dac cycle %0d after start (expect line %0d): valid %b, got %h, expected %h",
                           offset, index + 2, dac_valid, dac_data, expect_words[index]));
          else
            errors++;
        end
        if (sampled_cycles == 0)
          first_sample_time = $realtime;
        last_sample_time = $realtime;
        sampled_cycles++;
        checked_cycles++;
        if (offset == check_cycles - 1)
          check_active = 1'b0;
      end
    end
  end

  // Check the register port outputs just after each rising edge, where reg_req is settled
  logic reg_ack_before = 1'b0;
  always @(posedge reg_clk) begin
    #(1.0);
    if (monitors_on) begin
      if (reg_ack !== 1'b1 && reg_rdata !== '0)
        fail($sformatf("reg_rdata %h while reg_ack is low", reg_rdata));
      if (!rst_n && reg_ack !== 1'b0)
        fail("reg_ack high while rst_n is low");
      if (!reg_rst_n && reg_ack !== 1'b0)
        fail("reg_ack high while reg_rst_n is low");
      if (reg_ack === 1'b1 && !reg_ack_before && !reg_req)
        fail("reg_ack rose with no request");
    end
    reg_ack_before = reg_ack === 1'b1;
  end

  // Register access, four-phase
  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata);
    int waited;
    longint start_edge;
    @(negedge reg_clk);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    start_edge = edge_count;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACCESS_LIMIT);
    if (waited >= ACCESS_LIMIT)
      fail($sformatf("no reg_ack for %s of 0x%03h", write ? "write" : "read", address));
    rdata = reg_rdata;
    if (write && reg_rdata !== '0)
      fail($sformatf("reg_rdata %h after a write", reg_rdata));
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < ACCESS_LIMIT);
    if (waited >= ACCESS_LIMIT)
      fail("reg_ack stuck high");
    if (edge_count - start_edge > longest_access)
      longest_access = edge_count - start_edge;
    if (reg_rdata !== '0)
      fail($sformatf("reg_rdata %h after reg_ack fell", reg_rdata));
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    reg_access(1'b0, address, '0, data);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] value,
                            input logic [31:0] mask);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("read 0x%03h gave %h, expected %h under mask %h", address, data, value, mask));
  endtask

  // Trigger pulses
  task automatic trigger_on_edge(input longint target);
    if (target - 1 - edge_count < schedule_slack)
      schedule_slack = int'(target - 1 - edge_count);
    forever begin
      @(negedge clk);
      if (edge_count == target - 1) begin
        trig_in = 1'b1;
        @(negedge clk);
        trig_in = 1'b0;
        break;
      end
      if (edge_count > target - 1) begin
        fail($sformatf("trigger for edge %0d missed, register accesses took too long", target));
        break;
      end
    end
  endtask

  task automatic start_check(input bit triggered, input int first, input int count,
                             input int period, input int cycles);
    check_first = first;
    check_count = count;
    check_period = period;
    check_cycles = cycles;
    check_triggered = triggered;
    check_stride = 0;
    check_chunk = 0;
    check_waited = 0;
    check_mismatches = 0;
    check_wait_valid = !triggered;
    check_active = 1'b1;
  endtask

  task automatic wait_check();
    int waited;
    waited = 0;
    while (check_active && waited < 100000) begin
      @(negedge clk);
      waited++;
    end
    if (check_active) begin
      fail("sample check did not finish");
      check_active = 1'b0;
    end
  endtask

  task automatic load_coefficients(input int table_index);
    $display("bench: loading coefficient table %0d", table_index);
    for (int index = 0; index < 1024; index++)
      reg_write(ADDR_COEF + 12'(index), coef_words[1024 * table_index + index]);
  endtask

  task automatic reset_pulse(input bit register_domain, input real width_ns);
    #(1.7);
    if (register_domain)
      reg_rst_n = 1'b0;
    else
      rst_n = 1'b0;
    #(width_ns);
    if (register_domain)
      reg_rst_n = 1'b1;
    else
      rst_n = 1'b1;
  endtask

  // An early trigger: pulses from the PLAY write's request until its acknowledge
  task automatic early_trigger();
    bit acknowledged;
    acknowledged = 1'b0;
    fork
      begin
        reg_write(ADDR_CTRL, 32'h3);
      end
      begin
        int cycles;
        wait (reg_req === 1'b1);
        cycles = 0;
        while (cycles < 12 && reg_ack !== 1'b1) begin
          @(negedge clk);
          trig_in = ~trig_in;
          cycles++;
        end
        trig_in = 1'b0;
      end
    join
  endtask

  // rst_n in mid-playback
  task automatic scenario_reset_playback();
    $display("bench: rst_n during playback");
    @(negedge clk);
    if (dac_valid !== 1'b1)
      fail("no valid sample before rst_n in mid-playback");
    #(clk_period_ns * 0.3);
    rst_n = 1'b0;

    // Check before the next edge, since the reset is asserted asynchronously
    #(1.0);
    if (dac_valid !== 1'b0 || dac_data !== '0)
      fail("dac output not cleared at once by rst_n");
    repeat (6) begin
      @(negedge clk);
      if (dac_valid !== 1'b0 || dac_data !== '0)
        fail("dac output not cleared by rst_n");
      if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
        fail("MBIST pins not cleared by rst_n");
    end
    #(3.1);
    rst_n = 1'b1;
    reg_expect(ADDR_STATUS, 32'h0, 32'h1FF);
    reg_expect(ADDR_CTRL, 32'h0, 32'h3);
    reg_expect(ADDR_FORMAT, 32'h2, 32'h3F);
    reg_expect(ADDR_RATE, 32'h0, 32'hFFFF_FFFF);
    reg_expect(ADDR_FIFO_LEVEL, 32'h0, 32'h1F);
    repeat (4) @(negedge clk);
    if (dac_valid !== 1'b0)
      fail("playback resumed after rst_n");
  endtask

  // rst_n during accesses: a held request is done once afterwards, a finished one never again
  int counter = 0;

  task automatic put_decoy(input logic [11:0] address);
    reg_we = 1'b1;
    reg_addr = address;
    reg_wdata = 32'h0000_DEAD;
  endtask

  task automatic access_with_reset(input bit register_domain, input real delay_ns,
                                   input real width_ns, input logic [11:0] address,
                                   output bit acknowledged, output bit completed);
    realtime reset_time;
    realtime ack_time;
    bit reset_seen;
    acknowledged = 1'b0;
    completed = 1'b0;
    reset_seen = 1'b0;
    ack_time = 0;
    reset_time = 0;
    @(negedge reg_clk);
    reg_we = 1'b1;
    reg_addr = address;
    reg_wdata = 32'(counter);
    reg_req = 1'b1;
    fork
      begin
        #(delay_ns);
        reset_time = $realtime;
        reset_seen = 1'b1;
        if (register_domain)
          reg_rst_n = 1'b0;
        else
          rst_n = 1'b0;
        #(width_ns);
        if (register_domain)
          reg_rst_n = 1'b1;
        else
          rst_n = 1'b1;
      end
      begin
        int waited;
        waited = 0;
        while (waited < ACCESS_LIMIT) begin
          @(negedge reg_clk);
          waited++;
          if (register_domain && reset_seen && !acknowledged) begin
            // the master shares reg_rst_n, so its request falls with it
            reg_req = 1'b0;
            put_decoy(ADDR_CONST + 12'd7);
            break;
          end
          if (reg_ack === 1'b1 && !acknowledged) begin
            acknowledged = 1'b1;
            ack_time = $realtime;
            reg_req = 1'b0;
            put_decoy(ADDR_CONST + 12'd7);
          end else if (acknowledged && reg_ack !== 1'b1) begin
            completed = 1'b1;
            break;
          end
        end
        if (!register_domain && !completed)
          fail($sformatf("access with rst_n at %0.1f ns never completed", delay_ns));
      end
    join
    if (register_domain && reset_seen && acknowledged && ack_time > reset_time)
      fail("acknowledge during reg_rst_n");
    if (!register_domain)
      acknowledged = acknowledged && ack_time < reset_time;
  endtask

  task automatic scenario_reset_access();
    real delays [12] = '{3.0, 23.0, 43.0, 63.0, 83.0, 103.0, 123.0, 143.0, 163.0, 203.0, 243.0, 283.0};
    real pulses [4] = '{22.0, 62.0, 102.0, 142.0};
    bit acknowledged;
    bit completed;
    logic [31:0] expected;
    $display("bench: rst_n during register accesses");
    for (int variant = 0; variant < 16; variant++) begin
      real delay_ns;
      real width_ns;
      counter++;
      if (variant < 12) begin
        delay_ns = delays[variant];
        width_ns = 150.0;
      end else begin
        // a 15 ns pulse between a rising and a falling edge of reg_clk
        delay_ns = pulses[variant - 12];
        width_ns = 15.0;
      end
      access_with_reset(1'b0, delay_ns, width_ns, ADDR_CONST + 12'd3, acknowledged, completed);
      expected = acknowledged ? 32'h0 : 32'(counter);
      reg_expect(ADDR_CONST + 12'd3, expected, 32'hFFFF);
      reg_expect(ADDR_CONST + 12'd7, 32'h0, 32'hFFFF);
    end

    // A pulse with no access in flight, then an access in the first cycle
    counter++;
    reg_write(ADDR_CONST + 12'd3, 32'(counter));
    @(posedge reg_clk);
    #(10.0);
    rst_n = 1'b0;
    #(15.0);
    rst_n = 1'b1;
    reg_expect(ADDR_CONST + 12'd3, 32'h0, 32'hFFFF);

    // A request raised while rst_n is low waits for the reset to end
    counter++;
    @(negedge reg_clk);
    rst_n = 1'b0;
    fork
      reg_write(ADDR_CONST + 12'd3, 32'(counter));
      begin
        #(400.0);
        rst_n = 1'b1;
      end
    join
    reg_expect(ADDR_CONST + 12'd3, 32'(counter), 32'hFFFF);
  endtask

  // A reset in cycle X-1, X or X+1 of a write that lands in cycle X
  task automatic write_with_reset(input bit register_domain, input logic [11:0] address,
                                  input logic [31:0] data, input int late, input real delay_ns,
                                  input real width_ns);
    string reset_name;
    string sign;
    reset_name = "rst_n";
    if (register_domain)
      reset_name = "reg_rst_n";
    sign = "+";
    if (late < 0)
      sign = "-";
    $display("bench: write of 0x%03h with %s %0.3f ns into cycle X%s%0d, low for %0.3f ns", address,
             reset_name, delay_ns, sign, late < 0 ? -late : late, width_ns);
    @(negedge reg_clk);
    reg_we = 1'b1;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;

    // Count from the reg_clk edge that takes the request, so that X starts on the fourth clk edge
    @(posedge reg_clk);
    repeat (4 + late) @(posedge clk);
    #(delay_ns);
    if (register_domain)
      reg_rst_n = 1'b0;
    else
      rst_n = 1'b0;

    // Lower the request during the reset, so that the write is not done again after it
    #(width_ns / 2.0);
    reg_req = 1'b0;
    put_decoy(ADDR_CONST + 12'd7);
    #(width_ns / 2.0);
    if (register_domain)
      reg_rst_n = 1'b1;
    else
      rst_n = 1'b1;
    reg_expect(ADDR_CONST + 12'd7, 32'h0, 32'hFFFF);
  endtask

  // reg_rst_n during accesses: a pending write is dropped or done, never invented
  task automatic scenario_reg_reset_access();
    real delays [10] = '{3.0, 23.0, 43.0, 63.0, 83.0, 103.0, 123.0, 163.0, 203.0, 22.0};
    bit acknowledged;
    bit completed;
    logic [31:0] previous;
    logic [31:0] data;
    $display("bench: reg_rst_n during register accesses");
    reg_write(ADDR_RATE, 32'h2468_ACE0);
    reg_read(ADDR_CONST + 12'd6, previous);
    for (int variant = 0; variant < 10; variant++) begin
      counter++;
      access_with_reset(1'b1, delays[variant], variant == 9 ? 15.0 : 90.0, ADDR_CONST + 12'd6,
                        acknowledged, completed);
      reg_read(ADDR_CONST + 12'd6, data);
      if (acknowledged && data[15:0] !== 16'(counter))
        fail($sformatf("acknowledged write lost: CONST[6] %h, expected %h", data, counter));
      if (data[15:0] !== 16'(counter) && data[15:0] !== previous[15:0])
        fail($sformatf("CONST[6] %h after reg_rst_n, expected %h or %h", data, previous, counter));
      reg_expect(ADDR_CONST + 12'd7, 32'h0, 32'hFFFF);
      previous = data;
    end
    reg_expect(ADDR_RATE, 32'h2468_ACE0, 32'hFFFF_FFFF);

    // A long reg_rst_n, then an access in the first cycle after it
    reset_pulse(1'b1, 300.0);
    counter++;
    reg_write(ADDR_CONST + 12'd6, 32'(counter));
    reg_expect(ADDR_CONST + 12'd6, 32'(counter), 32'hFFFF);
  endtask

  // Edges from the end of an rst_n pulse to mbist_done, with mbist_mode held high through it
  task automatic mbist_after_reset(input bit bypass, output int edges);
    @(negedge clk);
    test_mode = bypass;
    rst_n = 1'b0;
    mbist_mode = 1'b1;
    repeat (4) begin
      @(negedge clk);
      if (dac_valid !== 1'b0 || dac_data !== '0 || mbist_done !== 1'b0 || mbist_fail !== 1'b0)
        fail($sformatf("outputs not cleared by rst_n with test_mode %b", bypass));
    end
    #(1.1);
    rst_n = 1'b1;
    edges = 0;
    do begin
      @(posedge clk);
      #(0.1);
      edges++;
    end while (mbist_done !== 1'b1 && edges < 4000);
    if (mbist_done !== 1'b1)
      fail($sformatf("no mbist_done after a reset with test_mode %b", bypass));
    @(negedge clk);
    mbist_mode = 1'b0;
  endtask

  // Raise a read during a 15 ns reset pulse, so that it starts on the first reg_clk edge after it
  task automatic read_across_pulse(input bit register_domain, input logic [11:0] address,
                                   input logic [31:0] value);
    @(posedge reg_clk);
    fork
      reg_expect(address, value, 32'hFFFF);
      begin
        #(10.0);
        if (register_domain)
          reg_rst_n = 1'b0;
        else
          rst_n = 1'b0;
        #(15.0);
        if (register_domain)
          reg_rst_n = 1'b1;
        else
          rst_n = 1'b1;
      end
    join
  endtask

  // Resets with test_mode high, which bypasses the reset synchronizers and the core's copies
  task automatic scenario_test_mode_reset();
    int synchronized;
    int bypassed;
    $display("bench: core reset release with and without test_mode");
    mbist_after_reset(1'b0, synchronized);
    mbist_after_reset(1'b1, bypassed);
    $display("bench: mbist_done %0d edges after rst_n rose, %0d with test_mode high", synchronized,
             bypassed);
    if (synchronized - bypassed != 3)
      fail($sformatf("test_mode advanced the core's release by %0d edges, expected 3",
                     synchronized - bypassed));
    reg_expect(ADDR_MBIST, 32'h2, 32'h7);

    // A read raised during a short pulse of each reset, after an odd number of accesses
    $display("bench: short resets with test_mode high, a read raised during each");
    read_across_pulse(1'b0, ADDR_CONST + 12'd3, 32'h0);
    counter++;
    reg_write(ADDR_CONST + 12'd3, 32'(counter));
    reg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF);
    read_across_pulse(1'b1, ADDR_CONST + 12'd3, 32'(counter));
    reg_expect(ADDR_MBIST, 32'h0, 32'h7);
  endtask

  task automatic print_figures();
    logic [31:0] rate;
    real elapsed;
    real sample_rate;
    reg_read(ADDR_RATE, rate);
    elapsed = last_sample_time - first_sample_time;
    if (sampled_cycles < 2 || elapsed <= 0.0) begin
      fail("no samples to measure");
      return;
    end
    sample_rate = 4.0 * real'(sampled_cycles - 1) / elapsed * 1000.0;
    $display("FIGURE sample_rate_msps %0.3f", sample_rate);
    $display("FIGURE symbol_rate_mbd %0.3f", sample_rate * real'(rate) / 4294967296.0);
    $display("FIGURE thru_latency_cycles %0d", thru_latency);
    $display("FIGURE activity_start_ns %0.1f", first_sample_time);
    $display("FIGURE activity_end_ns %0.1f", last_sample_time);
    if (thru_latency != 2)
      fail($sformatf("through-bus latency %0d cycles", thru_latency));
  endtask

  // Command interpreter
  task automatic run_commands();
    int pc;
    logic [7:0] op;
    logic [23:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] d;
    logic [31:0] data;
    pc = 1;
    forever begin
      {op, a, b, c, d} = commands[pc];
      pc++;
      case (op)
        OP_END: break;
        OP_WRITE: reg_write(a[11:0], b);
        OP_READ: reg_expect(a[11:0], b, c);
        OP_COEF: load_coefficients(int'(a));
        OP_POLL: begin
          int reads;
          reads = 0;
          do begin
            reg_read(a[11:0], data);
            reads++;
          end while ((data & c) !== (b & c) && reads < int'(d));
          if ((data & c) !== (b & c))
            fail($sformatf("poll of 0x%03h ended at %h, waiting for %h under %h", a[11:0], data, b, c));
        end
        OP_START_TRIGGER: begin
          @(negedge clk);
          trig_in = 1'b1;
          check_base = edge_count + 1;
          start_check(1'b1, int'(a), int'(b), int'(c), int'(d));
          $display("bench: started by trigger at edge %0d, checking %0d cycles", check_base, d);
          @(negedge clk);
          trig_in = 1'b0;
        end
        OP_START_SAMPLED: begin
          @(negedge clk);
          trig_in = 1'b1;
          check_base = edge_count + 1;
          start_check(1'b1, int'(a), 0, 0, int'(d));
          check_stride = int'(b);
          check_chunk = int'(c);
          $display("bench: started by trigger at edge %0d, checking %0d of every %0d cycles", check_base, c, b);
          @(negedge clk);
          trig_in = 1'b0;
        end
        OP_PATTERN_FILL: begin
          logic [31:0] state;
          state = b;
          $display("bench: filling %0d pattern words", a);
          for (int word = 0; word < 2 * int'(a); word++) begin
            state ^= state << 13;
            state ^= state >> 17;
            state ^= state << 5;
            reg_write(ADDR_PATTERN + 12'(word), state);
          end
        end
        OP_START_FREE: begin
          start_check(1'b0, int'(a), int'(b), int'(c), int'(d));
          $display("bench: free start, checking %0d cycles from dac_valid", d);
        end
        OP_TRIGGER: trigger_on_edge(check_base + longint'(a));
        OP_TRIGGER_BACKGROUND: begin
          longint target;
          target = check_base + longint'(a);
          fork
            trigger_on_edge(target);
          join_none
        end
        OP_WAIT_EDGE: while (edge_count < check_base + longint'(a)) @(negedge clk);
        OP_WAIT_CHECK: wait_check();
        OP_READ_RANGE: begin
          reg_read(a[11:0], data);
          if ((data & d) < b || (data & d) > c)
            fail($sformatf("read 0x%03h gave %0d, expected %0d to %0d", a[11:0], data & d, b, c));
        end
        OP_READ_EITHER: begin
          reg_read(a[11:0], data);
          if ((data & d) !== (b & d) && (data & d) !== (c & d))
            fail($sformatf("read 0x%03h gave %h, expected %h or %h under mask %h", a[11:0], data, b, c, d));
        end
        OP_WAIT_CYCLES: repeat (int'(a)) @(negedge clk);
        OP_EXPECT_IDLE: begin
          @(negedge clk);
          if (dac_valid !== 1'b0 || dac_data !== '0)
            fail("dac output not idle after a stop");
        end
        OP_PINS: begin
          @(negedge clk);
          if (({mbist_fail, mbist_done} & b[1:0]) !== (a[1:0] & b[1:0]))
            fail($sformatf("mbist_fail, mbist_done %b%b, expected %b", mbist_fail, mbist_done, a[1:0]));
        end
        OP_MBIST_MODE: begin
          @(negedge clk);
          mbist_mode = a[0];
        end
        OP_SCENARIO: begin
          case (a)
            24'd1: scenario_reset_playback();
            24'd2: scenario_reset_access();
            24'd3: scenario_reg_reset_access();
            24'd4: scenario_test_mode_reset();
            default: fail($sformatf("unknown scenario %0d", a));
          endcase
        end
        OP_REG_PERIOD: reg_period_ns = real'(a) / 1000.0;
        OP_FIGURES: print_figures();
        OP_EARLY_TRIGGER: early_trigger();
        OP_RESET_PULSE: begin
          $display("bench: %s pulse of %0.1f ns", a[0] ? "reg_rst_n" : "rst_n", real'(b) / 1000.0);
          reset_pulse(a[0], real'(b) / 1000.0);
        end
        OP_RESET_WRITE: write_with_reset(a[23], a[11:0], b, int'($signed(a[22:12])), real'(c) / 1000.0,
                                         real'(d) / 1000.0);
        OP_TEST_MODE: begin
          @(negedge clk);
          test_mode = a[0];
          $display("bench: test_mode %b", test_mode);
        end
        OP_TRIGGER_NOW: begin
          @(negedge clk);
          trig_in = 1'b1;
          @(negedge clk);
          trig_in = 1'b0;
        end
        default: begin
          fail($sformatf("unknown command %h at line %0d", op, pc + 1));
          break;
        end
      endcase
    end
  endtask

  initial begin
    string case_file;
    real period;
    if ($value$plusargs("period_ns=%f", period))
      clk_period_ns = period;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    thru_toggle = test_name == "virus" || test_name == "virus_half";
    $display("bench: test %s, clk period %0.3f ns", test_name, clk_period_ns);

    // Read the case
    commands[0] = '1;
    expect_words[0] = '1;
    coef_words[0] = '1;
    case_file = {"tests/cases/", test_name, ".cmd.hex"};
    $readmemh(case_file, commands);
    $readmemh({"tests/cases/", test_name, ".dac.hex"}, expect_words);
    $readmemh("tests/cases/coef.hex", coef_words);
    if (commands[0][127:120] !== OP_REG_PERIOD || coef_words[0] === '1 || expect_words[0] === '1) begin
      fail($sformatf("case files for test %s are missing or unreadable", test_name));
      $finish;
    end
    reg_period_ns = real'(commands[0][119:96]) / 1000.0;

    // Reset both domains
    repeat (4) @(negedge reg_clk);
    #(2.3);
    rst_n = 1'b1;
    #(11.0);
    reg_rst_n = 1'b1;
    repeat (3) @(negedge reg_clk);
    thru_first_edge = edge_count + 2;
    monitors_on = 1'b1;
    reg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF);

    run_commands();
    wait_check();
    $display("bench: %0d sample cycles checked, longest register access %0d cycles", checked_cycles,
             longest_access);
    if (schedule_slack < (1 << 30))
      $display("bench: triggers placed with at least %0d cycles to spare", schedule_slack);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
