// Reset synchronizer

module reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_in_n,
  input  logic              test_mode,
  output logic [COPIES-1:0] rst_out_n
);

  logic              stage_one;
  logic [COPIES-1:0] stage_two;

  // assert at once, release on the second edge
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage_one <= 1'b0;
    end else begin
      stage_one <= 1'b1;
    end
  end

  // One second stage for each group of loads
  // Every copy samples the one first stage on the same edge, so all copies
  // release together, and each is placed by the loads that it drives. Each is
  // kept, since synthesis would otherwise merge the equal registers into one.
  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    (* keep *)
    always_ff @(posedge clk or negedge rst_in_n) begin
      if (!rst_in_n) begin
        stage_two[c] <= 1'b0;
      end else begin
        stage_two[c] <= stage_one;
      end
    end
  end

  // In test mode the pin drives the reset directly, so scan can control it
  // while these flops stay off the chains.
  assign rst_out_n = test_mode ? {COPIES{rst_in_n}} : stage_two;

endmodule
