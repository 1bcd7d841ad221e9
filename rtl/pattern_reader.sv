// Pattern reader
module pattern_reader (
  input  logic        clk,
  input  logic        rst_n,

  // configuration, held while stopped
  input  logic [3:0]  cfg_bits,
  input  logic [15:0] cfg_patlen,

  // flow control
  input  logic        clear,
  input  logic [4:0]  fifo_level,
  input  logic        slip_pending,
  input  logic        slip_repeat,
  output logic        fetch,

  // codes to the mapper
  output logic        code_valid,
  output logic [7:0]  code_first,
  output logic [7:0]  code_second,

  // pattern write
  input  logic        pat_we,
  input  logic [9:0]  pat_word,
  input  logic        pat_half,
  input  logic [31:0] pat_wdata,

  // MBIST command
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_cmp,
  input  logic        bist_clear,
  output logic [3:0]  bist_fail
);

  // fetch stage
  logic [15:0] position;
  logic [2:0]  in_flight;
  logic        skip_symbol;
  logic        repeat_symbol;
  logic [4:0]  bits_double;
  logic [4:0]  bits_triple;
  logic [4:0]  bits_consumed;
  logic [15:0] position_sum;
  logic [16:0] position_wrapped;
  logic [15:0] position_next;
  logic [15:0] bits_left;
  logic [4:0]  tail_bits;
  logic [9:0]  word;
  logic [7:0]  row_next;

  // address stage
  logic        address_valid;
  logic [1:0]  address_bank;
  logic [5:0]  address_offset;
  logic [4:0]  address_tail;
  logic        address_skip;
  logic        address_repeat;

  // read stage
  logic        read_valid;
  logic [1:0]  read_bank;
  logic [5:0]  read_offset;
  logic [4:0]  read_tail;
  logic        read_skip;
  logic        read_repeat;
  logic [4:0]  first_start;
  logic [4:0]  second_start;
  logic [5:0]  first_head_offset;
  logic [5:0]  second_head_offset;

  // align stage
  logic        align_valid;
  logic [1:0]  align_bank;
  logic [6:0]  align_first_data;
  logic [6:0]  align_second_data;
  logic [4:0]  align_first_head;
  logic [4:0]  align_second_head;
  logic        align_repeat;
  logic [63:0] word_low;
  logic [22:0] word_high;
  logic        head_loaded;
  logic [23:0] head;

  // shift stage
  logic        shift_valid;
  logic [86:0] shift_word;
  logic [6:0]  shift_first_data;
  logic [6:0]  shift_second_data;
  logic [4:0]  shift_first_head;
  logic [4:0]  shift_second_head;
  logic        shift_repeat;
  logic [31:0] head_extended;
  logic [7:0]  first_code;
  logic [7:0]  second_code;

  // SRAM ports
  logic [7:0]  sram_address [4];
  logic [3:0]  sram_enable;
  logic        sram_write;
  logic        write_high;
  logic [31:0] write_data;
  logic [63:0] sram_write_data;
  logic [63:0] sram_write_mask;
  logic [63:0] read_data [4];
  logic [63:0] pin_data [4];

  // MBIST pipeline
  logic        bist_enable_port;
  logic        bist_memory_enable_port;
  logic        bist_write_port;
  logic [7:0]  bist_address_port;
  logic        bist_data_port;
  logic        bist_compare_port;
  logic        bist_clear_port;
  logic        bist_compare_read;
  logic        bist_expect_read;
  logic        bist_compare_check;
  logic        bist_expect_check;
  logic [63:0] bist_write_data;

  // Take the code of B bits at one place of the fetched words
  // A bit at or past the loop end comes from the head copy, whose window starts 8 bits
  // below bit 0 so that a negative head offset selects no head bit at all.
  function automatic logic [7:0] extract_code(
    input logic [86:0] data,
    input logic [6:0]  data_position,
    input logic [31:0] head_bits,
    input logic [4:0]  head_position,
    input logic [3:0]  bits
  );
    logic [7:0] data_window;
    logic [7:0] head_window;
    logic [7:0] head_mask;
    logic [7:0] merged;
    logic [7:0] reversed;
    data_window = 8'(data >> data_position);
    head_window = 8'(head_bits >> head_position);
    head_mask = 8'(32'hFFFF_FF00 >> head_position);
    merged = head_window | (data_window & ~head_mask);
    for (int j = 0; j < 8; j++) begin
      reversed[7-j] = merged[j];
    end
    return reversed >> (4'd8 - bits);
  endfunction

  // Count fetches in flight
  assign in_flight = 3'(address_valid) + 3'(read_valid) + 3'(align_valid) + 3'(shift_valid) + 3'(code_valid);

  // Fetch while two more symbols fit
  assign fetch = ~clear & (({1'b0, fifo_level} + {2'b0, in_flight, 1'b0}) <= 6'd14);

  // Apply the pending slip to this fetch
  assign skip_symbol = slip_pending & ~slip_repeat;
  assign repeat_symbol = slip_pending & slip_repeat;

  // Count the bits consumed
  assign bits_double = {cfg_bits, 1'b0};
  assign bits_triple = bits_double + {1'b0, cfg_bits};

  always_comb begin
    bits_consumed = bits_double;
    if (skip_symbol) begin
      bits_consumed = bits_triple;
    end
    if (repeat_symbol) begin
      bits_consumed = {1'b0, cfg_bits};
    end
  end

  // Advance the position around the loop
  // Form both sums at once so that the wrap test is the sign of the second.
  assign position_sum = position + {11'd0, bits_consumed};
  assign position_wrapped = {1'b0, position} + {12'd0, bits_consumed} + ~{1'b0, cfg_patlen};
  assign position_next = position_wrapped[16] ? position_sum : position_wrapped[15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
    end else if (clear) begin
      position <= '0;
    end else if (fetch) begin
      position <= position_next;
    end
  end

  // Count the bits up to the loop end, at most 24
  assign bits_left = cfg_patlen - position;
  assign tail_bits = (bits_left > 16'd22) ? 5'd24 : bits_left[4:0] + 5'd1;

  // Address both words, the second one row later past SRAM 3
  assign word = position[15:6];
  assign row_next = word[9:2] + 8'd1;

  // Drive the SRAM pins from registers without reset, so that a write already taken
  // completes and the pins change only on clock edges when rst_n falls
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (pat_we) begin
        sram_address[s] <= pat_word[9:2];
        sram_enable[s] <= (pat_word[1:0] == 2'(s));
      end else begin
        sram_address[s] <= (2'(s) < word[1:0]) ? row_next : word[9:2];
        sram_enable[s] <= fetch & ((word[1:0] == 2'(s)) | ((word[1:0] + 2'd1) == 2'(s)));
      end
    end
    sram_write <= pat_we;
    write_high <= pat_half;
    write_data <= pat_wdata;
  end

  assign sram_write_data = {write_data, write_data};
  assign sram_write_mask = {{32{write_high}}, {32{~write_high}}};

  // Address stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
      address_bank <= '0;
      address_offset <= '0;
      address_tail <= '0;
      address_skip <= 1'b0;
      address_repeat <= 1'b0;
    end else begin
      address_valid <= fetch;
      address_bank <= word[1:0];
      address_offset <= position[5:0];
      address_tail <= tail_bits;
      address_skip <= skip_symbol;
      address_repeat <= repeat_symbol;
    end
  end

  // Read stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_bank <= '0;
      read_offset <= '0;
      read_tail <= '0;
      read_skip <= 1'b0;
      read_repeat <= 1'b0;
    end else begin
      read_valid <= address_valid & ~clear;
      read_bank <= address_bank;
      read_offset <= address_offset;
      read_tail <= address_tail;
      read_skip <= address_skip;
      read_repeat <= address_repeat;
    end
  end

  // Place both codes relative to the reader position
  always_comb begin
    first_start = 5'd0;
    second_start = {1'b0, cfg_bits};
    if (read_skip) begin
      first_start = {1'b0, cfg_bits};
      second_start = bits_double;
    end
    if (read_repeat) begin
      second_start = 5'd0;
    end
  end

  assign first_head_offset = {1'b0, first_start} + 6'd8 - {1'b0, read_tail};
  assign second_head_offset = {1'b0, second_start} + 6'd8 - {1'b0, read_tail};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align_valid <= 1'b0;
      align_bank <= '0;
      align_first_data <= '0;
      align_second_data <= '0;
      align_first_head <= '0;
      align_second_head <= '0;
      align_repeat <= 1'b0;
    end else begin
      align_valid <= read_valid & ~clear;
      align_bank <= read_bank;
      align_first_data <= {1'b0, read_offset} + {2'b0, first_start};
      align_second_data <= {1'b0, read_offset} + {2'b0, second_start};
      align_first_head <= first_head_offset[5] ? 5'd0 : first_head_offset[4:0];
      align_second_head <= second_head_offset[5] ? 5'd0 : second_head_offset[4:0];
      align_repeat <= read_repeat;
    end
  end

  // Register the SRAM outputs at their pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        pin_data[s] <= '0;
      end
    end else begin
      for (int s = 0; s < 4; s++) begin
        pin_data[s] <= read_data[s];
      end
    end
  end

  // Select both words
  assign word_low = pin_data[align_bank];
  assign word_high = pin_data[align_bank + 2'd1][22:0];

  // Copy the pattern head from the first fetch
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_loaded <= 1'b0;
      head <= '0;
    end else begin
      head_loaded <= ~clear & (head_loaded | align_valid);
      if (align_valid & ~head_loaded) begin
        head <= word_low[23:0];
      end
    end
  end

  // Register the selected words before the shifters
  // The bank multiplexer spans the four SRAMs, and with the shifters behind it the path missed
  // setup by 0.781 ns at top-route-1, so the words get a stage of their own.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_valid <= 1'b0;
      shift_first_data <= '0;
      shift_second_data <= '0;
      shift_first_head <= '0;
      shift_second_head <= '0;
      shift_repeat <= 1'b0;
    end else begin
      shift_valid <= align_valid & ~clear;
      shift_first_data <= align_first_data;
      shift_second_data <= align_second_data;
      shift_first_head <= align_first_head;
      shift_second_head <= align_second_head;
      shift_repeat <= align_repeat;
    end
  end

  always_ff @(posedge clk) begin
    if (align_valid) begin
      shift_word <= {word_high, word_low};
    end
  end

  // Align both codes
  assign head_extended = {head, 8'd0};
  assign first_code = extract_code(shift_word, shift_first_data, head_extended, shift_first_head, cfg_bits);
  assign second_code = extract_code(shift_word, shift_second_data, head_extended, shift_second_head, cfg_bits);

  // Register the codes, repeating the last one for a -1 slip
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_valid <= 1'b0;
      code_first <= '0;
      code_second <= '0;
    end else begin
      code_valid <= shift_valid & ~clear;
      if (shift_valid) begin
        code_first <= shift_repeat ? code_second : first_code;
        code_second <= second_code;
      end
    end
  end

  // Register the MBIST command at the input, the SRAM pins without reset
  always_ff @(posedge clk) begin
    bist_enable_port <= bist_en;
    bist_memory_enable_port <= bist_men;
    bist_write_port <= bist_we;
    bist_address_port <= bist_addr;
    bist_data_port <= bist_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_compare_port <= 1'b0;
      bist_clear_port <= 1'b0;
    end else begin
      bist_compare_port <= bist_cmp;
      bist_clear_port <= bist_clear;
    end
  end

  assign bist_write_data = {64{bist_data_port}};

  // Delay the compare to the registered read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_compare_read <= 1'b0;
      bist_expect_read <= 1'b0;
      bist_compare_check <= 1'b0;
      bist_expect_check <= 1'b0;
    end else begin
      bist_compare_read <= bist_compare_port;
      bist_expect_read <= bist_data_port;
      bist_compare_check <= bist_compare_read;
      bist_expect_check <= bist_expect_read;
    end
  end

  // Keep the fail flags sticky until cleared
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        bist_fail[s] <= (bist_fail[s] & ~bist_clear_port) | (bist_compare_check & (pin_data[s] != {64{bist_expect_check}}));
      end
    end
  end

  // Pattern SRAMs
  sram_256x64 u_sram0 (
    .clk                (clk),
    .enable             (sram_enable[0]),
    .write              (sram_write),
    .address            (sram_address[0]),
    .write_data         (sram_write_data),
    .write_mask         (sram_write_mask),
    .read_data          (read_data[0]),
    .bist_enable        (bist_enable_port),
    .bist_memory_enable (bist_memory_enable_port),
    .bist_write         (bist_write_port),
    .bist_address       (bist_address_port),
    .bist_write_data    (bist_write_data)
  );

  sram_256x64 u_sram1 (
    .clk                (clk),
    .enable             (sram_enable[1]),
    .write              (sram_write),
    .address            (sram_address[1]),
    .write_data         (sram_write_data),
    .write_mask         (sram_write_mask),
    .read_data          (read_data[1]),
    .bist_enable        (bist_enable_port),
    .bist_memory_enable (bist_memory_enable_port),
    .bist_write         (bist_write_port),
    .bist_address       (bist_address_port),
    .bist_write_data    (bist_write_data)
  );

  sram_256x64 u_sram2 (
    .clk                (clk),
    .enable             (sram_enable[2]),
    .write              (sram_write),
    .address            (sram_address[2]),
    .write_data         (sram_write_data),
    .write_mask         (sram_write_mask),
    .read_data          (read_data[2]),
    .bist_enable        (bist_enable_port),
    .bist_memory_enable (bist_memory_enable_port),
    .bist_write         (bist_write_port),
    .bist_address       (bist_address_port),
    .bist_write_data    (bist_write_data)
  );

  sram_256x64 u_sram3 (
    .clk                (clk),
    .enable             (sram_enable[3]),
    .write              (sram_write),
    .address            (sram_address[3]),
    .write_data         (sram_write_data),
    .write_mask         (sram_write_mask),
    .read_data          (read_data[3]),
    .bist_enable        (bist_enable_port),
    .bist_memory_enable (bist_memory_enable_port),
    .bist_write         (bist_write_port),
    .bist_address       (bist_address_port),
    .bist_write_data    (bist_write_data)
  );

endmodule
