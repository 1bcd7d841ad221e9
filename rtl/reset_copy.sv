// Reset copy
module reset_copy (
  input  logic clk,
  input  logic rst_n,
  input  logic rst_n_sync,
  input  logic test_mode,
  output logic rst_n_copy
);

  logic copy;

  // assert at once, release one edge after the synchronizer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy <= 1'b0;
    end else begin
      copy <= rst_n_sync;
    end
  end

  // scan controls the reset directly in test mode
  assign rst_n_copy = test_mode ? rst_n : copy;

endmodule
