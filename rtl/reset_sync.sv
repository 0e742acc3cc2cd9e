// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage_one;
  logic stage_two;

  // assert at once, release on the second edge
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage_one <= 1'b0;
      stage_two <= 1'b0;
    end else begin
      stage_one <= 1'b1;
      stage_two <= stage_one;
    end
  end

  // In test mode the pin drives the reset directly, so scan can control it
  // while these two flops stay off the chains.
  assign rst_out_n = test_mode ? rst_in_n : stage_two;

endmodule
