// Filter tap
module lane_tap #(
  parameter int PRODUCT_BITS = 23
) (
  input  logic                           clk,
  input  logic        [15:0]             field,
  input  logic        [7:0]              fraction,
  input  logic signed [7:0]              symbol,
  output logic signed [PRODUCT_BITS-1:0] product
);

  logic signed [10:0] coefficient;
  logic signed [4:0]  slope;
  logic signed [12:0] step;
  logic signed [19:0] position;
  logic signed [15:0] interpolated;
  logic signed [7:0]  symbol_held;
  logic signed [7:0]  symbol_aligned;
  logic signed [19:0] partial_low;
  logic signed [19:0] partial_high;

  // split the coefficient field
  assign coefficient = field[15:5];
  assign slope = field[4:0];

  // interpolate toward the next phase
  assign step = 13'(slope) * 13'($signed({1'b0, fraction}));
  assign position = (20'(coefficient) <<< 8) + 20'(step);

  always_ff @(posedge clk) begin
    interpolated <= 16'(position >>> 4);
  end

  // hold the symbol until the coefficient is ready
  always_ff @(posedge clk) begin
    symbol_held <= symbol;
    symbol_aligned <= symbol_held;
  end

  // multiply by each half of the symbol, the low half unsigned
  always_ff @(posedge clk) begin
    partial_low <= 20'(interpolated) * 20'($signed({1'b0, symbol_aligned[3:0]}));
    partial_high <= 20'(interpolated) * 20'($signed(symbol_aligned[7:4]));
  end

  // add the halves
  always_ff @(posedge clk) begin
    product <= PRODUCT_BITS'(partial_low) + (PRODUCT_BITS'(partial_high) <<< 4);
  end

endmodule
