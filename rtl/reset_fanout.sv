// Reset fan-out

// Registered copies of a synchronized reset, one for each group of loads. Every
// copy loads the one synchronized reset on the same edge, so all copies assert
// and release together, one edge after it, and each copy is placed by the loads
// that it drives. A copy loads zero whenever the reset is asserted, which is its
// own synchronous reset. The copies carry no asynchronous clear, so the raw
// reset reaches only the synchronizer, and each is kept, since synthesis would
// otherwise merge the equal registers into one. In test mode the pin drives the
// copies' loads directly, as it does through the synchronizer.

module reset_fanout #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_pin_n,
  input  logic              rst_sync_n,
  input  logic              test_mode,
  output logic [COPIES-1:0] rst_out_n
);

  logic [COPIES-1:0] copy_q;

  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    (* keep *)
    always_ff @(posedge clk) begin
      copy_q[c] <= rst_sync_n;
    end
  end

  assign rst_out_n = test_mode ? {COPIES{rst_pin_n}} : copy_q;

endmodule
