// Register ring node

module register_ring
  import gsu_pkg::*;
(
  input  logic                  clk_ring,
  input  logic                  rst_ring_n,
  input  logic                  ring_in_valid,
  input  logic [31:0]           ring_in_data,
  output logic                  ring_out_valid,
  output logic [31:0]           ring_out_data,

  input  logic                  clk_core,
  input  logic                  rst_core_n,
  input  logic                  scan_en,
  input  logic [PARTITIONS-1:0] event_distance,
  input  logic [PARTITIONS-1:0] event_expansion,
  input  logic                  event_denied,
  input  logic [CHANNELS-1:0]   event_error,
  input  logic                  event_query,
  input  logic                  core_busy,
  input  logic                  bist_running,
  input  logic                  bist_done,
  output logic                  ordered
);

  localparam int COUNTERS = 6;

  localparam logic [1:0] OP_NONE = 2'b00;
  localparam logic [1:0] OP_WRITE = 2'b01;
  localparam logic [1:0] OP_READ = 2'b10;
  localparam logic [1:0] OP_RESPONSE = 2'b11;

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0004;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0008;
  localparam logic [15:0] ADDRESS_QUERIES = 16'h000C;

  function automatic logic [3:0] count_ones(input logic [7:0] bits);
    count_ones = '0;
    for (int i = 0; i < 8; i++) begin
      count_ones = count_ones + 4'(bits[i]);
    end
  endfunction

  // register the events
  logic [PARTITIONS-1:0] distance_q;
  logic [PARTITIONS-1:0] expansion_q;
  logic                  denied_q;
  logic [CHANNELS-1:0]   error_q;
  logic                  query_q;
  logic                  busy_q;
  logic [3:0]            distance_count;
  logic [3:0]            expansion_count;
  logic [3:0]            error_count;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      distance_q <= '0;
      expansion_q <= '0;
      denied_q <= 1'b0;
      error_q <= '0;
      query_q <= 1'b0;
      busy_q <= 1'b0;
      distance_count <= '0;
      expansion_count <= '0;
      error_count <= '0;
    end else begin
      distance_q <= event_distance;
      expansion_q <= event_expansion;
      denied_q <= event_denied;
      error_q <= event_error;
      query_q <= event_query;
      busy_q <= core_busy;
      distance_count <= count_ones(distance_q);
      expansion_count <= count_ones(expansion_q);
      error_count <= count_ones({4'b0000, error_q});
    end
  end

  // counters, in address order from QUERIES
  // Each counter is split into halves with a registered carry, because the ring sits far from the spine and a 32-bit carry chain spread over it missed the cycle. The snapshot adds the pending carry back, so it reads the exact count.
  logic [COUNTERS-1:0][3:0]  increment;
  logic [COUNTERS-1:0][16:0] counter_low;
  logic [COUNTERS-1:0][15:0] counter_high;

  assign increment[0] = 4'(query_q);
  assign increment[1] = distance_count;
  assign increment[2] = expansion_count;
  assign increment[3] = 4'(denied_q);
  assign increment[4] = error_count;
  assign increment[5] = 4'(busy_q);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      counter_low <= '0;
      counter_high <= '0;
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        counter_low[i] <= 17'(counter_low[i][15:0]) + 17'(increment[i]);
        counter_high[i] <= counter_high[i] + 16'(counter_low[i][16]);
      end
    end
  end

  // join the halves for the snapshot
  logic [COUNTERS-1:0][31:0] counter;

  always_comb begin
    for (int i = 0; i < COUNTERS; i++) begin
      counter[i] = {counter_high[i] + 16'(counter_low[i][16]), counter_low[i][15:0]};
    end
  end

  // snapshot on each request from the ring
  logic                      request_q;
  logic                      request_sync;
  logic                      acknowledge_q;
  logic                      acknowledge_sync;
  logic                      capture;
  logic                      holding_clk;
  logic [COUNTERS-1:0][31:0] holding;

  cdc_sync u_request_sync (
    .clk(clk_core),
    .d(request_q),
    .q(request_sync)
  );

  assign capture = request_sync ^ acknowledge_q;

  // acknowledge as the snapshot is taken
  always_ff @(posedge clk_core) begin
    acknowledge_q <= request_sync;
  end

  // Load the holding registers only at a capture. A core reset clears the counters, and the next capture carries the zeros, so no copy can see a load outside the handshake.
  clock_gate u_holding_gate (
    .clk(clk_core),
    .enable(capture),
    .scan_en(scan_en),
    .gated_clk(holding_clk)
  );

  always_ff @(posedge holding_clk) begin
    holding <= counter;
  end

  cdc_sync u_acknowledge_sync (
    .clk(clk_ring),
    .d(acknowledge_q),
    .q(acknowledge_sync)
  );

  // copy the snapshot and ask for the next
  logic                      refresh;
  logic                      copy_clk;
  logic [COUNTERS-1:0][31:0] copy;
  logic                      requested;

  assign refresh = acknowledge_sync == request_q;

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      request_q <= 1'b0;
      requested <= 1'b0;
    end else if (refresh) begin
      request_q <= !request_q;
      requested <= 1'b1;
    end
  end

  // Copy only a snapshot that answers a request made since the ring's reset. The refresh seen as the reset ends
  // answers no request, and the holding registers have no reset, so it would copy random bits at power-up.
  clock_gate u_copy_gate (
    .clk(clk_ring),
    .enable((refresh && requested) || !rst_ring_n),
    .scan_en(scan_en),
    .gated_clk(copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy <= rst_ring_n ? holding : '0;
  end

  // status levels and control
  logic [2:0] status_sync;
  logic       control_q;

  cdc_sync #(
    .WIDTH(3)
  ) u_status_sync (
    .clk(clk_ring),
    .d({bist_done, bist_running, core_busy}),
    .q(status_sync)
  );

  cdc_sync u_control_sync (
    .clk(clk_core),
    .d(control_q),
    .q(ordered)
  );

  // read a register
  logic [15:0] pending_address;
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (pending_address)
      ADDRESS_ID: read_value = IDCODE;
      ADDRESS_CONTROL: read_value[0] = control_q;
      ADDRESS_STATUS: read_value[2:0] = status_sync;
      default: begin
        for (int i = 0; i < COUNTERS; i++) begin
          if (pending_address == ADDRESS_QUERIES + 16'(4 * i)) begin
            read_value = copy[i];
          end
        end
      end
    endcase
  end

  // pass each word on a cycle later
  logic [1:0]  op;
  logic [5:0]  hop;
  logic        request;
  logic        owned;
  logic        valid_previous;
  logic        command_previous;
  logic        command_word;
  logic        data_word;
  logic [1:0]  pending_op;
  logic [31:0] word_out;
  logic        out_valid_q;
  logic [31:0] out_data_q;

  assign op = ring_in_data[31:30];
  assign hop = ring_in_data[29:24];
  assign request = op == OP_WRITE || op == OP_READ;
  assign owned = request && hop == 6'd0;

  // Sample the input valid in reset as well, so that the data word of a
  // packet cut by the reset is not taken for a command.
  always_ff @(posedge clk_ring) begin
    valid_previous <= ring_in_valid;
  end

  // frame the packet
  assign command_word = ring_in_valid && !valid_previous;
  assign data_word = ring_in_valid && command_previous;

  always_comb begin
    word_out = ring_in_data;
    if (data_word) begin
      if (pending_op == OP_READ) begin
        word_out = read_value;
      end
    end else if (command_word) begin
      if (owned) begin
        word_out[31:30] = (op == OP_READ) ? OP_RESPONSE : OP_NONE;
      end else if (request) begin
        word_out[29:24] = hop - 6'd1;
      end
    end
  end

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      command_previous <= 1'b0;
      pending_op <= OP_NONE;
      pending_address <= '0;
      control_q <= 1'b0;
      out_valid_q <= 1'b0;
      out_data_q <= '0;
    end else begin
      command_previous <= command_word;
      out_valid_q <= ring_in_valid;
      if (ring_in_valid) begin
        out_data_q <= word_out;
      end
      if (command_word) begin
        pending_op <= owned ? op : OP_NONE;
        pending_address <= ring_in_data[15:0];
      end
      if (data_word && pending_op == OP_WRITE && pending_address == ADDRESS_CONTROL) begin
        control_q <= ring_in_data[0];
      end
    end
  end

  assign ring_out_valid = out_valid_q & rst_ring_n;
  assign ring_out_data = out_data_q;

endmodule
