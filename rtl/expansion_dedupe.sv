// Expansion dedupe

module expansion_dedupe
  import gsu_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  input  logic                                 query_start,
  input  logic                                 ordered,
  input  logic                                 results_started,

  input  logic [PARTITIONS-1:0]                claim_valid,
  output logic [PARTITIONS-1:0]                claim_ready,
  input  logic [PARTITIONS-1:0][NODE_BITS-1:0] claim_node,
  output logic [PARTITIONS-1:0]                grant_valid,
  output logic [PARTITIONS-1:0]                grant_ok,

  input  logic [PARTITIONS-1:0]                round_done,
  output logic                                 round_go,

  output logic                                 denied_event
);

  localparam int PORT_BITS = 3;

  // claim holding registers
  logic [PARTITIONS-1:0]                pending;
  logic [PARTITIONS-1:0][NODE_BITS-1:0] pending_node;
  logic [PARTITIONS-1:0]                select;
  logic                                 ready_q;

  // A partition has at most one claim unanswered, so one register a port
  // never overflows and the stop can stay clear outside reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= 1'b1;
    end
  end

  assign claim_ready = {PARTITIONS{ready_q}};

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_port
    logic                 node_clk;
    logic                 take;
    logic [NODE_BITS-1:0] node;

    assign take = claim_valid[p] & ready_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending[p] <= 1'b0;
      end else if (take) begin
        pending[p] <= 1'b1;
      end else if (select[p]) begin
        pending[p] <= 1'b0;
      end
    end

    clock_gate u_gate (
      .clk(clk),
      .enable(take || !rst_n),
      .scan_en(scan_en),
      .gated_clk(node_clk)
    );

    always_ff @(posedge node_clk) begin
      node <= rst_n ? claim_node[p] : '0;
    end

    assign pending_node[p] = node;
  end

  // select a port: round-robin, or strict turns in ordered mode
  logic [PORT_BITS-1:0] last_port;
  logic [PORT_BITS-1:0] turn;
  logic [PORT_BITS-1:0] chosen;
  logic                 found;

  always_comb begin
    chosen = turn;
    found = 1'b0;
    if (ordered) begin
      found = pending[turn];
    end else begin
      for (int offset = PARTITIONS; offset >= 1; offset--) begin
        if (pending[last_port + PORT_BITS'(offset)]) begin
          chosen = last_port + PORT_BITS'(offset);
          found = 1'b1;
        end
      end
    end
  end

  always_comb begin
    select = '0;
    select[chosen] = found;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_port <= '0;
      turn <= '0;
    end else if (query_start) begin
      last_port <= '0;
      turn <= '0;
    end else if (found) begin
      last_port <= chosen;
      turn <= chosen + PORT_BITS'(1);
    end
  end

  // stage 1: compare against every entry
  logic                     compare_valid;
  logic [PORT_BITS-1:0]     compare_port;
  logic [NODE_BITS-1:0]     compare_node;
  logic [DEDUPE_ENTRIES-1:0] entry_valid;
  logic [NODE_BITS-1:0]     entry_node [DEDUPE_ENTRIES];
  logic [DEDUPE_ENTRIES-1:0] match;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      compare_port <= '0;
      compare_node <= '0;
    end else begin
      compare_valid <= found;
      compare_port <= chosen;
      compare_node <= pending_node[chosen];
    end
  end

  for (genvar e = 0; e < DEDUPE_ENTRIES; e++) begin : g_compare
    assign match[e] = entry_valid[e] & (entry_node[e] == compare_node);
  end

  // stage 2: decide and insert
  logic                      decide_valid;
  logic [PORT_BITS-1:0]      decide_port;
  logic [NODE_BITS-1:0]      decide_node;
  logic                      decide_null;
  logic [DEDUPE_ENTRIES-1:0] decide_match;
  logic                      decide_follows;
  logic [DEDUPE_ENTRIES-1:0] evicted;
  logic                      previous_inserted;
  logic [DEDUPE_ENTRIES-1:0] write_slot;
  logic                      hit;
  logic                      insert;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide_valid <= 1'b0;
      decide_port <= '0;
      decide_node <= '0;
      decide_null <= 1'b0;
      decide_match <= '0;
      decide_follows <= 1'b0;
    end else begin
      decide_valid <= compare_valid;
      decide_port <= compare_port;
      decide_node <= compare_node;
      decide_null <= compare_node == NO_NODE;
      decide_match <= match;
      decide_follows <= compare_node == decide_node;
    end
  end

  // The compare ran before the previous claim was written. Mask the slot that
  // write replaced and test the written node itself, so a repeat claim one
  // cycle behind is still denied.
  assign hit = |(decide_match & ~evicted) | (decide_follows & previous_inserted);
  assign insert = decide_valid & !decide_null & !hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evicted <= '0;
      previous_inserted <= 1'b0;
      write_slot <= DEDUPE_ENTRIES'(1);
      entry_valid <= '0;
    end else if (query_start) begin
      evicted <= '0;
      previous_inserted <= 1'b0;
      write_slot <= DEDUPE_ENTRIES'(1);
      entry_valid <= '0;
    end else begin
      evicted <= insert ? write_slot : '0;
      previous_inserted <= insert;
      if (insert) begin
        write_slot <= {write_slot[DEDUPE_ENTRIES-2:0], write_slot[DEDUPE_ENTRIES-1]};
        entry_valid <= entry_valid | write_slot;
      end
    end
  end

  // table entries, written oldest first
  logic [NODE_BITS-1:0] write_node;

  assign write_node = rst_n ? decide_node : '0;

  for (genvar e = 0; e < DEDUPE_ENTRIES; e++) begin : g_entry
    logic                 entry_clk;
    logic [NODE_BITS-1:0] node;

    clock_gate u_gate (
      .clk(clk),
      .enable((insert && write_slot[e]) || !rst_n),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      node <= write_node;
    end

    assign entry_node[e] = node;
  end

  // answer the claim
  logic [PARTITIONS-1:0] grant_valid_q;
  logic [PARTITIONS-1:0] grant_ok_q;
  logic                  denied_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid_q <= '0;
      grant_ok_q <= '0;
      denied_q <= 1'b0;
    end else begin
      for (int p = 0; p < PARTITIONS; p++) begin
        grant_valid_q[p] <= decide_valid && decide_port == PORT_BITS'(p);
        grant_ok_q[p] <= insert && decide_port == PORT_BITS'(p);
      end
      denied_q <= decide_valid & !decide_null & hit;
    end
  end

  assign grant_valid = grant_valid_q;
  assign grant_ok = grant_ok_q;
  assign denied_event = denied_q;

  // ordered rounds
  logic [PARTITIONS-1:0] round_done_q;
  logic [3:0]            guard;
  logic                  round_go_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_done_q <= '0;
      guard <= '0;
      round_go_q <= 1'b0;
    end else begin
      round_done_q <= round_done;
      round_go_q <= 1'b0;
      if (query_start) begin
        guard <= '0;
      end else if (guard != 0) begin
        guard <= guard - 4'd1;
      end else if (ordered && &round_done_q && !results_started) begin
        round_go_q <= 1'b1;
        guard <= 4'(ROUND_GUARD);
      end
    end
  end

  assign round_go = round_go_q;

endmodule
