// Filter lane
module filter_lane
  import dm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [WIN_BITS-1:0]    win_sym,
  input  logic [1:0]             win_offset,
  input  logic [15:0]            win_frac,
  input  logic                   win_valid,
  input  logic                   win_mode,

  input  logic                   tbl_we,
  input  logic [3:0]             tbl_bank,
  input  logic [7:0]             tbl_addr,
  input  logic [31:0]            tbl_wdata,
  input  logic                   tbl_half,

  input  logic                   bist_en,
  input  logic                   bist_men,
  input  logic                   bist_we,
  input  logic [7:0]             bist_addr,
  input  logic                   bist_data,
  input  logic                   bist_cmp,
  input  logic                   bist_clear,
  output logic [3:0]             bist_fail,

  output logic [11:0]            smp_i,
  output logic [11:0]            smp_q,
  output logic                   smp_valid,

  input  logic                   scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                   test_mode,
  input  logic [LANE_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [LANE_CHAINS-1:0] scan_out
);

  // size the sums from the largest product (coefficient -1024, slope -16, fraction 255, symbol -128)
  localparam int PRODUCT_LIMIT = 128 * 16639;
  localparam int PRODUCT_BITS = $clog2(PRODUCT_LIMIT + 1) + 1;
  localparam int FAR_TAPS = SPAN - 4;
  localparam int NEAR_BITS = $clog2(4 * PRODUCT_LIMIT + 1) + 1;
  localparam int FAR_BITS = $clog2(FAR_TAPS * PRODUCT_LIMIT + 1) + 1;
  localparam int SUM_BITS = $clog2(SPAN * PRODUCT_LIMIT + 1) + 1;

  logic [WIN_BITS-1:0]         window;
  logic [1:0]                  offset;
  logic [15:0]                 fraction;
  logic [3:1]                  mode_stage;
  logic                        read_stage;
  logic [8:1]                  valid_stage;
  logic [7:0]                  low_fraction_read;
  logic [7:0]                  low_fraction;

  logic                        table_clk;
  logic                        table_write;
  logic [3:0]                  table_bank;
  logic [7:0]                  table_address;
  logic [31:0]                 table_data;
  logic                        table_half;

  logic                        bist_enable;
  logic                        bist_memory_enable;
  logic                        bist_write;
  logic [7:0]                  bist_address;
  logic [3:1]                  bist_value_stage;
  logic [3:1]                  bist_compare_stage;
  logic [3:1]                  bist_clear_stage;
  logic [63:0]                 bist_write_data;
  logic [63:0]                 bist_expected;
  logic                        bist_read;

  logic [7:0]                  address_i;
  logic [7:0]                  address_q;
  logic                        read_i;
  logic                        read_q;
  logic [3:0]                  bank_enable;
  logic [63:0]                 write_data;
  logic [63:0]                 write_mask;
  logic                        capture_i;
  logic                        capture_q;
  logic                        read_clk_i;
  logic                        read_clk_q;
  logic [63:0]                 read_data_i0;
  logic [63:0]                 read_data_i1;
  logic [63:0]                 read_data_q0;
  logic [63:0]                 read_data_q1;
  logic [63:0]                 word_i0;
  logic [63:0]                 word_i1;
  logic [63:0]                 word_q0;
  logic [63:0]                 word_q1;
  logic [3:0]                  mismatch;

  logic [8*SPAN-1:0]           symbols_i;
  logic [8*SPAN-1:0]           symbols_q;
  logic signed [NEAR_BITS-1:0] near_i;
  logic signed [NEAR_BITS-1:0] near_q;
  logic signed [FAR_BITS-1:0]  far_i;
  logic signed [FAR_BITS-1:0]  far_q;

  // register the window at the ports
  always_ff @(posedge clk) begin
    window <= win_sym;
    offset <= win_offset;
    fraction <= win_frac;
  end

  // enable the SRAM reads from a register without reset, so that the read enables
  // change only on clock edges when rst_n falls
  always_ff @(posedge clk) begin
    read_stage <= win_valid;
  end

  // track valid samples down the pipeline in stages that rst_n clears, so that an
  // input present while the lane is in reset is dropped
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_stage <= '0;
      smp_valid <= 1'b0;
    end else begin
      valid_stage <= {valid_stage[7:1], win_valid};
      smp_valid <= valid_stage[8];
    end
  end

  // carry mode and low fraction to the interpolation
  always_ff @(posedge clk) begin
    mode_stage <= {mode_stage[2:1], win_mode};
    low_fraction_read <= fraction[7:0];
    low_fraction <= low_fraction_read;
  end

  // register table writes, loading the data only on a write
  clock_gate u_table_gate (
    .clk       (clk),
    .enable    (tbl_we),
    .scan_en   (scan_en),
    .gated_clk (table_clk)
  );

  // Drive the SRAM pins from registers without reset, so that a write already taken
  // completes and the pins change only on clock edges when rst_n falls
  always_ff @(posedge clk) begin
    table_write <= tbl_we;
  end

  always_ff @(posedge table_clk) begin
    table_bank <= tbl_bank;
    table_address <= tbl_addr;
    table_data <= tbl_wdata;
    table_half <= tbl_half;
  end

  // register the MBIST command
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_compare_stage <= '0;
      bist_clear_stage <= '0;
    end else begin
      bist_compare_stage <= {bist_compare_stage[2:1], bist_cmp};
      bist_clear_stage <= {bist_clear_stage[2:1], bist_clear};
    end
  end

  always_ff @(posedge clk) begin
    bist_enable <= bist_en;
    bist_memory_enable <= bist_men;
    bist_write <= bist_we;
    bist_address <= bist_addr;
    bist_value_stage <= {bist_value_stage[2:1], bist_data};
  end

  assign bist_write_data = {64{bist_value_stage[1]}};
  assign bist_read = bist_enable & bist_memory_enable & ~bist_write;

  // address the banks at each rail's phase, or at the table write
  assign address_i = table_write ? table_address : fraction[15:8];
  assign address_q = table_write ? table_address : {~fraction[15], fraction[14:8]};

  // read the Q pair only in offset mode
  assign read_i = read_stage;
  assign read_q = read_stage & mode_stage[1];
  assign bank_enable = table_write ? table_bank : {read_q, read_q, read_i, read_i};

  // write one half of the word
  assign write_data = {table_data, table_data};
  assign write_mask = table_half ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  // coefficient banks
  sram_256x64 u_bank_i0 (
    .clk                (clk),
    .enable             (bank_enable[0]),
    .write              (table_write),
    .address            (address_i),
    .write_data         (write_data),
    .write_mask         (write_mask),
    .read_data          (read_data_i0),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write         (bist_write),
    .bist_address       (bist_address),
    .bist_write_data    (bist_write_data)
  );

  sram_256x64 u_bank_i1 (
    .clk                (clk),
    .enable             (bank_enable[1]),
    .write              (table_write),
    .address            (address_i),
    .write_data         (write_data),
    .write_mask         (write_mask),
    .read_data          (read_data_i1),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write         (bist_write),
    .bist_address       (bist_address),
    .bist_write_data    (bist_write_data)
  );

  sram_256x64 u_bank_q0 (
    .clk                (clk),
    .enable             (bank_enable[2]),
    .write              (table_write),
    .address            (address_q),
    .write_data         (write_data),
    .write_mask         (write_mask),
    .read_data          (read_data_q0),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write         (bist_write),
    .bist_address       (bist_address),
    .bist_write_data    (bist_write_data)
  );

  sram_256x64 u_bank_q1 (
    .clk                (clk),
    .enable             (bank_enable[3]),
    .write              (table_write),
    .address            (address_q),
    .write_data         (write_data),
    .write_mask         (write_mask),
    .read_data          (read_data_q1),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write         (bist_write),
    .bist_address       (bist_address),
    .bist_write_data    (bist_write_data)
  );

  // note which pairs return data in the next cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_i <= 1'b0;
      capture_q <= 1'b0;
    end else begin
      capture_i <= (read_i & ~table_write) | bist_read;
      capture_q <= (read_q & ~table_write) | bist_read;
    end
  end

  // register read data at the SRAM pins, clocked only after a read
  clock_gate u_read_gate_i (
    .clk       (clk),
    .enable    (capture_i),
    .scan_en   (scan_en),
    .gated_clk (read_clk_i)
  );

  clock_gate u_read_gate_q (
    .clk       (clk),
    .enable    (capture_q),
    .scan_en   (scan_en),
    .gated_clk (read_clk_q)
  );

  always_ff @(posedge read_clk_i) begin
    word_i0 <= read_data_i0;
    word_i1 <= read_data_i1;
  end

  always_ff @(posedge read_clk_q) begin
    word_q0 <= read_data_q0;
    word_q1 <= read_data_q1;
  end

  // compare every bit of each bank with the MBIST background
  assign bist_expected = {64{bist_value_stage[3]}};
  assign mismatch[0] = |(word_i0 ^ bist_expected);
  assign mismatch[1] = |(word_i1 ^ bist_expected);
  assign mismatch[2] = |(word_q0 ^ bist_expected);
  assign mismatch[3] = |(word_q1 ^ bist_expected);

  // keep fails until cleared, a clear acting in command order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= '0;
    end else begin
      bist_fail <= (bist_fail & ~{4{bist_clear_stage[3]}}) | ({4{bist_compare_stage[3]}} & mismatch);
    end
  end

  // select each tap's symbols
  lane_select u_select (
    .clk         (clk),
    .window      (window),
    .offset      (offset),
    .offset_mode (mode_stage[1]),
    .upper_half  (fraction[15]),
    .symbols_i   (symbols_i),
    .symbols_q   (symbols_q)
  );

  // taps 0 to 3 between I0 and Q0
  lane_band #(
    .TAPS         (4),
    .PRODUCT_BITS (PRODUCT_BITS),
    .SUM_BITS     (NEAR_BITS)
  ) u_band_a (
    .clk         (clk),
    .offset_mode (mode_stage[3]),
    .fraction    (low_fraction),
    .word_i      (word_i0),
    .word_q      (word_q0),
    .symbols_i   (symbols_i[31:0]),
    .symbols_q   (symbols_q[31:0]),
    .sum_i       (near_i),
    .sum_q       (near_q)
  );

  // taps 4 and up between I1 and Q1
  lane_band #(
    .TAPS         (FAR_TAPS),
    .PRODUCT_BITS (PRODUCT_BITS),
    .SUM_BITS     (FAR_BITS)
  ) u_band_b (
    .clk         (clk),
    .offset_mode (mode_stage[3]),
    .fraction    (low_fraction),
    .word_i      (word_i1[16*FAR_TAPS-1:0]),
    .word_q      (word_q1[16*FAR_TAPS-1:0]),
    .symbols_i   (symbols_i[8*SPAN-1:32]),
    .symbols_q   (symbols_q[8*SPAN-1:32]),
    .sum_i       (far_i),
    .sum_q       (far_q)
  );

  // add the bands, round and saturate
  lane_output #(
    .NEAR_BITS (NEAR_BITS),
    .FAR_BITS  (FAR_BITS),
    .SUM_BITS  (SUM_BITS)
  ) u_output_i (
    .clk          (clk),
    .rst_n        (rst_n),
    .valid        (valid_stage[8]),
    .partial_near (near_i),
    .partial_far  (far_i),
    .sample       (smp_i)
  );

  lane_output #(
    .NEAR_BITS (NEAR_BITS),
    .FAR_BITS  (FAR_BITS),
    .SUM_BITS  (SUM_BITS)
  ) u_output_q (
    .clk          (clk),
    .rst_n        (rst_n),
    .valid        (valid_stage[8]),
    .partial_near (near_q),
    .partial_far  (far_q),
    .sample       (smp_q)
  );

  // scan chains are stitched after synthesis, so the RTL ties them off
  assign scan_out = '0;

endmodule
