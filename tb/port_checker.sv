// Port rules under reset and back-pressure

module port_checker (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic        trst_n,
  input  logic        tck,

  input  logic        query_tvalid,
  input  logic        query_tready,
  input  logic        result_tvalid,
  input  logic        result_tready,
  input  logic [63:0] result_tdata,
  input  logic        result_tlast,
  input  logic [3:0]  arvalid,
  input  logic [3:0]  rready,
  input  logic        ring_out_valid,
  input  logic        tdo,

  output int          errors,
  output int          core_reset_edges,
  output int          ring_reset_edges
);

  logic        result_waiting;
  realtime     core_reset_time;
  realtime     ring_reset_time;
  logic [63:0] result_data_held;
  logic        result_last_held;

  initial begin
    core_reset_time = -1.0;
    ring_reset_time = -1.0;
    errors = 0;
    core_reset_edges = 0;
    ring_reset_edges = 0;
    result_waiting = 1'b0;
  end

  function automatic void fail(string text);
    $display("PORT ERROR at %0t: %s", $realtime, text);
    errors++;
  endfunction

  function automatic void core_outputs_quiet(string when);
    if (query_tready)
      fail({"query_tready high ", when});
    if (result_tvalid)
      fail({"result_tvalid high ", when});
    if (arvalid != 4'b0)
      fail({"an HBM arvalid high ", when});
    if (rready != 4'b0)
      fail({"an HBM rready high ", when});
  endfunction

  // Check the forcing right after each reset is asserted
  always @(negedge rst_core_n) begin
    core_reset_time = $realtime;
    result_waiting = 1'b0;
    #0.001;
    if (!rst_core_n)
      core_outputs_quiet("just after rst_core_n fell");
  end

  always @(negedge rst_ring_n) begin
    ring_reset_time = $realtime;
    #0.001;
    if (!rst_ring_n && ring_out_valid)
      fail("ring_out_valid high just after rst_ring_n fell");
  end

  // Count edges seen under reset. An edge in the same step as the assertion is left to the check above.
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_reset_edges++;
      if ($realtime != core_reset_time)
        core_outputs_quiet("at a clk_core edge under rst_core_n");
    end
  end

  always @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      ring_reset_edges++;
      if (ring_out_valid && $realtime != ring_reset_time)
        fail("ring_out_valid high at a clk_ring edge under rst_ring_n");
    end
  end

  always @(negedge trst_n) begin
    #0.001;
    if (!trst_n && tdo)
      fail("tdo high just after trst_n fell");
  end

  always @(posedge tck) begin
    if (!trst_n && tdo)
      fail("tdo high under trst_n");
  end

  // Hold a result beat until it is taken
  always @(posedge clk_core) begin
    if (rst_core_n) begin
      if (result_waiting && !(result_tvalid && result_tdata == result_data_held && result_tlast == result_last_held))
        fail("result beat withdrawn or changed before result_tready");
      result_waiting = result_tvalid && !result_tready;
      result_data_held = result_tdata;
      result_last_held = result_tlast;
    end
  end

endmodule
