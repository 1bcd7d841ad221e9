// Filter lane testbench
`timescale 1ns / 1ps

module filter_lane_tb;
  import dm_pkg::*;

  localparam int VECTORS = 4096;
  localparam int LATENCY = 9;
  localparam int REPORT_LIMIT = 12;

  // Tables in coef.hex
  localparam int TABLE_RRC = 0;
  localparam int TABLE_ALTERNATING = 1;
  localparam int TABLE_RANDOM = 2;

  // Rows set to ones after MBIST, with every address bit differing, and a row left at zeros
  localparam int BIST_ONES_ROW = 8'h4D;
  localparam int BIST_SPARE_ROW = 8'hB2;
  localparam int BIST_ZEROS_ROW = 8'h21;

  // Clock
  real clk_period_ns = 7.5;
  logic clk = 1'b0;

  // Ports
  logic                   rst_n = 1'b0;
  logic [WIN_BITS-1:0]    win_sym = '0;
  logic [1:0]             win_offset = '0;
  logic [15:0]            win_frac = '0;
  logic                   win_valid = 1'b0;
  logic                   win_mode = 1'b0;
  logic                   tbl_we = 1'b0;
  logic [3:0]             tbl_bank = '0;
  logic [7:0]             tbl_addr = '0;
  logic [31:0]            tbl_wdata = '0;
  logic                   tbl_half = 1'b0;
  logic                   bist_en = 1'b0;
  logic                   bist_men = 1'b0;
  logic                   bist_we = 1'b0;
  logic [7:0]             bist_addr = '0;
  logic                   bist_data = 1'b0;
  logic                   bist_cmp = 1'b0;
  logic                   bist_clear = 1'b0;
  logic [3:0]             bist_fail;
  logic [11:0]            smp_i;
  logic [11:0]            smp_q;
  logic                   smp_valid;
  logic                   scan_en = 1'b0;
  logic                   test_mode = 1'b0;
  logic [LANE_CHAINS-1:0] scan_in = '0;
  logic [LANE_CHAINS-1:0] scan_out;

  filter_lane dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .win_sym    (win_sym),
    .win_offset (win_offset),
    .win_frac   (win_frac),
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
    .bist_fail  (bist_fail),
    .smp_i      (smp_i),
    .smp_q      (smp_q),
    .smp_valid  (smp_valid),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Bench data
  logic [WIN_BITS+19:0] inputs [VECTORS];
  logic [24:0]  outputs [VECTORS];
  logic [31:0]  coef_words [4 * 1024];
  string        test_name = "";
  int           errors = 0;
  int           input_count = 0;
  longint       edge_count = 0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %s (time %0.1f ns, edge %0d)", message, $realtime, edge_count);
    if (errors >= REPORT_LIMIT) begin
      $display("BENCH FAIL too many errors, stopping");
      $finish;
    end
  endtask

  // Generate the clock
  initial begin
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk) edge_count <= edge_count + 1;

  // Watchdog
  initial begin
    #(400_000.0);
    fail("watchdog expired");
    $finish;
  end

  // Samples must be zero while smp_valid is low
  bit monitors_on = 1'b0;
  always @(negedge clk) begin
    if (monitors_on && smp_valid !== 1'b1 && {smp_q, smp_i} !== '0)
      fail($sformatf("smp_i %h, smp_q %h while smp_valid is low", smp_i, smp_q));
  end

  task automatic table_write(input logic [3:0] banks, input int entry, input logic [31:0] data);
    @(negedge clk);
    tbl_we = 1'b1;
    tbl_bank = banks;
    tbl_addr = 8'(entry >> 1);
    tbl_half = entry[0];
    tbl_wdata = data;
  endtask

  task automatic write_table(input int table_index, input logic [3:0] bank0, input logic [3:0] bank1);
    for (int entry = 0; entry < 1024; entry++)
      table_write(entry < 512 ? bank0 : bank1, entry, coef_words[1024 * table_index + entry]);
  endtask

  // Load the Q pairs by broadcast, as the top does, then the I pairs alone if their table differs
  task automatic load_table(input int i_table, input int q_table);
    $display("bench: loading coefficient table %0d into the I pairs, %0d into the Q pairs",
             i_table, q_table);
    write_table(q_table, 4'b0101, 4'b1010);
    if (i_table != q_table)
      write_table(i_table, 4'b0001, 4'b0010);
    @(negedge clk);
    tbl_we = 1'b0;
    tbl_bank = '0;
    repeat (4) @(negedge clk);
  endtask

  task automatic read_vectors(input string name);
    for (int index = 0; index < VECTORS; index++)
      inputs[index] = '1;
    outputs[0] = '1;
    $readmemh({"tests/cases/", name, ".in.hex"}, inputs);
    $readmemh({"tests/cases/", name, ".out.hex"}, outputs);
    if (inputs[0] === '1 || outputs[0] === '1) begin
      fail($sformatf("vector files %s are missing or unreadable", name));
      $finish;
    end

    // offset 3 never occurs in a vector, so all ones marks the end
    input_count = 0;
    while (input_count < VECTORS && inputs[input_count] !== '1)
      input_count++;
  endtask

  // Drive the model's vectors, one a cycle, and compare each output 8 cycles later
  task automatic run_vectors(input string name, input bit sustained = 1'b0);
    longint first_input = -1;
    longint first_output = -1;
    longint last_output = -1;
    longint valid_outputs = 0;
    realtime first_output_time = 0;
    realtime last_output_time = 0;
    int mismatches = 0;
    read_vectors(name);
    $display("bench: %0d input cycles from %s", input_count, name);
    for (int cycle = 0; cycle < input_count + LATENCY + 4; cycle++) begin
      @(negedge clk);
      if (smp_valid === 1'b1) begin
        if (first_output < 0) begin
          first_output = edge_count;
          first_output_time = $realtime;
        end
        last_output = edge_count;
        last_output_time = $realtime;
        valid_outputs++;
      end
      if (cycle >= LATENCY && cycle - LATENCY < input_count) begin
        logic [24:0] expected;
        expected = outputs[cycle - LATENCY];
        if ({smp_valid, smp_q, smp_i} !== expected) begin
          mismatches++;
          if (mismatches <= REPORT_LIMIT / 2)
            fail($sformatf("%s cycle %0d (input line %0d): got valid %b i %0d q %0d, expected valid %b i %0d q %0d",
                           name, cycle - LATENCY, cycle - LATENCY + 2, smp_valid, $signed(smp_i),
                           $signed(smp_q), expected[24], $signed(expected[11:0]),
                           $signed(expected[23:12])));
          else
            errors++;
        end
      end else if (smp_valid !== 1'b0) begin
        fail("smp_valid high with no valid input in flight");
      end
      if (cycle < input_count) begin
        {win_mode, win_valid, win_offset, win_frac, win_sym} = inputs[cycle];
        if (first_input < 0 && win_valid)
          first_input = edge_count;
      end else begin
        {win_mode, win_valid, win_offset, win_frac, win_sym} = '0;
      end
    end
    if (first_input < 0 || first_output < 0)
      fail("no valid sample seen");
    else if (name == "lane")
      $display("FIGURE lane_latency_cycles %0d", first_output - first_input);
    if (first_output - first_input != LATENCY)
      fail($sformatf("lane latency %0d cycles", first_output - first_input));

    // A playback stream gives the activity for power: valid samples in every cycle between its ends
    if (sustained) begin
      if (valid_outputs < 2 || last_output - first_output + 1 != valid_outputs)
        fail($sformatf("%0d valid samples over %0d cycles, not a sustained stretch", valid_outputs,
                       last_output - first_output + 1));
      else
        $display("bench: %0d valid samples in a row", valid_outputs);
      $display("FIGURE activity_start_ns %0.1f", first_output_time);
      $display("FIGURE activity_end_ns %0.1f", last_output_time);
    end
  endtask

  // Assert rst_n between two edges in mid-stream, as the top's reset synchronizer can. The outputs
  // must clear at once, and no sample in flight may come out after the release.
  task automatic reset_in_stream();
    read_vectors("lane");
    $display("bench: rst_n in mid-stream");
    for (int cycle = 0; cycle < 24; cycle++) begin
      @(negedge clk);
      {win_mode, win_valid, win_offset, win_frac, win_sym} = inputs[cycle];
    end
    @(posedge clk);
    if (smp_valid !== 1'b1)
      fail("no valid sample before the reset in mid-stream");
    #(1.0);
    rst_n = 1'b0;
    {win_mode, win_valid, win_offset, win_frac, win_sym} = '0;

    // Check before the next edge, and while the reset is held
    repeat (3) begin
      @(negedge clk);
      if (smp_valid !== 1'b0 || {smp_q, smp_i} !== '0 || bist_fail !== 4'b0000)
        fail($sformatf("outputs valid %b i %h q %h fail %b while rst_n is low", smp_valid, smp_i,
                       smp_q, bist_fail));
    end
    #(1.1);
    rst_n = 1'b1;
  endtask

  // Hold rst_n low for two to seven edges with inputs at every edge, then release it 1 ns after
  // edge R, the last edge in reset, and play the model's first vectors from edge R + 1. No input
  // present at an edge in reset may give a sample: the first valid sample comes from the inputs
  // at edge R + 1, in cycle R + 9, whether win_valid was high or low at edge R. Then MBIST
  // compares present at every edge of a reset may set no flag.
  task automatic reset_with_inputs();
    int played = 16;
    int first = 0;
    read_vectors("lane");

    // Play from the first valid vector, so that win_valid is high from edge R + 1
    while (first < input_count && inputs[first][WIN_BITS + 18] !== 1'b1)
      first++;
    if (first + played > input_count) begin
      fail("the lane vectors hold too few valid inputs");
      return;
    end
    $display("bench: inputs at every edge of a reset");
    for (int trial = 0; trial < 12; trial++) begin
      int edges = 2 + trial % 6;
      bit valid_at_release = (trial < 6) || trial[0];
      @(posedge clk);
      #(1.0);
      rst_n = 1'b0;
      for (int edge_index = 0; edge_index < edges; edge_index++) begin
        @(negedge clk);
        win_sym = {(WIN_BITS + 31) / 32{$urandom}};
        win_offset = 2'($urandom_range(2));
        win_frac = 16'($urandom);
        win_mode = 1'($urandom);
        win_valid = edge_index == edges - 1 ? valid_at_release : 1'($urandom);
      end
      @(posedge clk);
      #(1.0);
      rst_n = 1'b1;
      for (int cycle = 0; cycle < played + LATENCY + 2; cycle++) begin
        @(negedge clk);
        if (cycle >= LATENCY && cycle - LATENCY < played) begin
          if ({smp_valid, smp_q, smp_i} !== outputs[first + cycle - LATENCY])
            fail($sformatf("reset of %0d edges, win_valid %b at its last: cycle R + %0d gave valid %b i %0d q %0d, expected valid %b i %0d q %0d",
                           edges, valid_at_release, cycle, smp_valid, $signed(smp_i), $signed(smp_q),
                           outputs[first + cycle - LATENCY][24], $signed(outputs[first + cycle - LATENCY][11:0]),
                           $signed(outputs[first + cycle - LATENCY][23:12])));
        end else if (smp_valid !== 1'b0) begin
          fail($sformatf("reset of %0d edges, win_valid %b at its last: smp_valid high in cycle R + %0d",
                         edges, valid_at_release, cycle));
        end
        if (cycle < played)
          {win_mode, win_valid, win_offset, win_frac, win_sym} = inputs[first + cycle];
        else
          {win_mode, win_valid, win_offset, win_frac, win_sym} = '0;
      end
    end

    // MBIST compares at every edge of a reset, against all ones or all zeros at random
    // addresses of the loaded tables: none may set a flag
    $display("bench: MBIST compares at every edge of a reset");
    bist_idle(1, 1'b0);
    bist_en = 1'b1;
    bist_idle(2, 1'b0);
    for (int trial = 0; trial < 6; trial++) begin
      int edges = 2 + trial;
      @(posedge clk);
      #(1.0);
      rst_n = 1'b0;
      for (int edge_index = 0; edge_index < edges; edge_index++) begin
        @(negedge clk);
        bist_men = 1'b1;
        bist_we = 1'b0;
        bist_cmp = 1'b1;
        bist_addr = 8'($urandom);
        bist_data = edge_index == edges - 1 ? trial[0] : 1'($urandom);
      end
      @(posedge clk);
      #(1.0);
      rst_n = 1'b1;
      bist_idle(6, 1'b0);
      if (bist_fail !== 4'b0000)
        fail($sformatf("reset of %0d edges: fail flags %b from compares present in reset", edges, bist_fail));
    end
    bist_en = 1'b0;
    bist_idle(1, 1'b0);
    bist_we = 1'b0;
    bist_data = 1'b0;
    repeat (3) @(negedge clk);
  endtask

  // Idle MBIST cycles drive a write of the wrong background with bist_men low
  task automatic bist_idle(input int cycles, input bit background);
    repeat (cycles) begin
      @(negedge clk);
      bist_men = 1'b0;
      bist_we = 1'b1;
      bist_cmp = 1'b0;
      bist_data = ~background;
    end
  endtask

  task automatic bist_command(input bit write, input bit data, input logic [7:0] address);
    @(negedge clk);
    bist_men = 1'b1;
    bist_we = write;
    bist_cmp = !write;
    bist_data = data;
    bist_addr = address;
  endtask

  // One March element: at each address, an optional read and compare, then an optional write
  task automatic march_element(input bit descending, input bit read, input bit read_data,
                               input bit write, input bit write_data);
    for (int step = 0; step < 256; step++) begin
      logic [7:0] address;
      address = descending ? 8'(255 - step) : 8'(step);
      if (read)
        bist_command(1'b0, read_data, address);
      if (write)
        bist_command(1'b1, write_data, address);
    end
    bist_idle(2, write ? write_data : read_data);
  endtask

  task automatic run_mbist();
    $display("bench: MBIST through the bist_ port");
    bist_idle(1, 1'b0);
    bist_en = 1'b1;
    bist_idle(2, 1'b0);

    // March C-
    march_element(1'b0, 1'b0, 1'b0, 1'b1, 1'b0);
    march_element(1'b0, 1'b1, 1'b0, 1'b1, 1'b1);
    march_element(1'b0, 1'b1, 1'b1, 1'b1, 1'b0);
    march_element(1'b1, 1'b1, 1'b0, 1'b1, 1'b1);
    march_element(1'b1, 1'b1, 1'b1, 1'b1, 1'b0);
    march_element(1'b1, 1'b1, 1'b0, 1'b0, 1'b0);
    bist_idle(4, 1'b0);
    if (bist_fail !== 4'b0000)
      fail($sformatf("MBIST reports fails %b on good SRAMs", bist_fail));

    // A compare against the wrong background flags every SRAM from cycle c + 4
    bist_command(1'b0, 1'b1, 8'd77);
    bist_idle(3, 1'b0);
    if (bist_fail !== 4'b0000)
      fail($sformatf("fail flags %b before cycle c + 4", bist_fail));
    @(negedge clk);
    if (bist_fail !== 4'b1111)
      fail($sformatf("fail flags %b at cycle c + 4, expected 1111", bist_fail));

    // Clear the flags
    bist_clear = 1'b1;
    @(negedge clk);
    bist_clear = 1'b0;
    bist_idle(3, 1'b0);
    if (bist_fail !== 4'b0000)
      fail($sformatf("fail flags %b after bist_clear", bist_fail));

    // Set two complementary rows to ones, for the functional reads that follow
    bist_command(1'b1, 1'b1, 8'(BIST_ONES_ROW));
    bist_command(1'b1, 1'b1, 8'(BIST_SPARE_ROW));
    bist_idle(3, 1'b0);
    bist_en = 1'b0;
    bist_idle(1, 1'b0);
    bist_we = 1'b0;
    bist_data = 1'b0;
    repeat (3) @(negedge clk);
    if (bist_fail !== 4'b0000)
      fail($sformatf("fail flags %b after MBIST", bist_fail));
  endtask

  // Read table writes back through the BIST port, which sees all 64 bits of every bank. Bank 1's
  // upper half holds no tap at SPAN 6, so no sample shows its data bits.
  task automatic table_readback();
    $display("bench: table writes read back through the bist_ port");

    // Clear a row of ones and set a row of zeros in both halves of every bank
    for (int half = 0; half < 2; half++) begin
      table_write(4'b1111, 2 * BIST_ONES_ROW + half, 32'h0000_0000);
      table_write(4'b1111, 2 * BIST_ZEROS_ROW + half, 32'hFFFF_FFFF);
    end

    // Clear the upper half of the other row of ones in Q1 alone
    table_write(4'b1000, 2 * BIST_SPARE_ROW + 1, 32'h0000_0000);
    @(negedge clk);
    tbl_we = 1'b0;
    tbl_bank = '0;
    repeat (2) @(negedge clk);

    // Compare each row with its background
    bist_idle(1, 1'b0);
    bist_en = 1'b1;
    bist_idle(2, 1'b0);
    bist_command(1'b0, 1'b0, 8'(BIST_ONES_ROW));
    bist_command(1'b0, 1'b1, 8'(BIST_ZEROS_ROW));
    bist_idle(4, 1'b0);
    if (bist_fail !== 4'b0000)
      fail($sformatf("fail flags %b after reading back table writes, expected 0000", bist_fail));
    bist_command(1'b0, 1'b1, 8'(BIST_SPARE_ROW));
    bist_idle(4, 1'b0);
    if (bist_fail !== 4'b1000)
      fail($sformatf("fail flags %b after a Q1 write of one half, expected 1000", bist_fail));

    // Clear the flags and leave BIST
    bist_clear = 1'b1;
    @(negedge clk);
    bist_clear = 1'b0;
    bist_idle(3, 1'b0);
    bist_en = 1'b0;
    bist_idle(1, 1'b0);
    bist_we = 1'b0;
    bist_data = 1'b0;
    repeat (3) @(negedge clk);
    if (bist_fail !== 4'b0000)
      fail($sformatf("fail flags %b after the table readback", bist_fail));
  endtask

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period))
      clk_period_ns = period;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "vectors";
    $display("bench: test %s, clk period %0.3f ns", test_name, clk_period_ns);

    // Read the tables
    coef_words[0] = '1;
    $readmemh("tests/cases/coef.hex", coef_words);
    if (coef_words[0] === '1) begin
      fail("coefficient file is missing or unreadable");
      $finish;
    end

    // Reset
    repeat (3) @(negedge clk);
    #(1.1);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    monitors_on = 1'b1;
    if (bist_fail !== 4'b0000)
      fail($sformatf("bist_fail %b after reset", bist_fail));

    case (test_name)
      "vectors": begin
        load_table(TABLE_RRC, TABLE_RANDOM);
        reset_in_stream();
        run_vectors("lane");
        load_table(TABLE_RANDOM, TABLE_RRC);
        run_vectors("lane_saturation");
      end
      "mbist": begin
        run_mbist();
        run_vectors("lane_bist");
        table_readback();
        load_table(TABLE_RRC, TABLE_RANDOM);
        run_vectors("lane");
      end
      "workload": begin
        load_table(TABLE_RRC, TABLE_RRC);
        run_vectors("lane_workload", 1'b1);
      end
      "virus": begin
        load_table(TABLE_ALTERNATING, TABLE_ALTERNATING);
        run_vectors("lane_virus", 1'b1);
      end
      "reset_inputs": begin
        load_table(TABLE_RRC, TABLE_RANDOM);
        reset_with_inputs();
      end
      "virus_half": begin
        load_table(TABLE_ALTERNATING, TABLE_ALTERNATING);
        run_vectors("lane_virus_half", 1'b1);
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
