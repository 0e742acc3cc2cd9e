// Expansion dedupe unit bench

`timescale 1ns/1ps

module expansion_dedupe_tb;

  import gsu_pkg::*;

  localparam int TABLE_ENTRIES = 64;
  localparam int ERROR_LIMIT = 12;

  // Eight claims served at one a cycle, behind the three register stages,
  // are all answered well inside this bound.
  localparam int ANSWER_LIMIT = 16;

  logic                                 clk = 1'b0;
  logic                                 rst_n = 1'b0;
  logic                                 query_start = 1'b0;
  logic [PARTITIONS-1:0]                claim_valid = '0;
  logic [PARTITIONS-1:0][NODE_BITS-1:0] claim_node = '0;
  logic [PARTITIONS-1:0]                claim_ready;
  logic [PARTITIONS-1:0]                grant_valid;
  logic [PARTITIONS-1:0]                grant_ok;
  logic                                 round_go;
  logic                                 denied_event;

  always #0.625 clk = !clk;

  expansion_dedupe dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .query_start(query_start),
    .ordered(1'b0),
    .results_started(1'b0),
    .claim_valid(claim_valid),
    .claim_ready(claim_ready),
    .claim_node(claim_node),
    .grant_valid(grant_valid),
    .grant_ok(grant_ok),
    .round_done('0),
    .round_go(round_go),
    .denied_event(denied_event)
  );

  // bench state
  int                   cycle = 0;
  int                   errors = 0;
  int                   answers = 0;
  int                   granted = 0;
  int                   denied = 0;
  bit                   checking = 1'b0;
  bit                   outstanding [PARTITIONS];
  bit                   overdue [PARTITIONS];
  bit                   last_ok [PARTITIONS];
  int                   sent_cycle [PARTITIONS];
  logic [NODE_BITS-1:0] sent_node [PARTITIONS];
  logic [NODE_BITS-1:0] table_model [$];

  function automatic void fail(string text);
    errors++;
    $display("FAIL at %0t, cycle %0d: %s", $realtime, cycle, text);
    if (errors >= ERROR_LIMIT) begin
      $display("EXPANSION DEDUPE FAIL: %0d errors, stopped", errors);
      $fatal(1);
    end
  endfunction

  function automatic bit in_table(logic [NODE_BITS-1:0] node);
    foreach (table_model[i]) begin
      if (table_model[i] == node) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Check each answer against the table, in the order the dedupe gives them
  function automatic void take_answer(int port);
    logic [NODE_BITS-1:0] node;
    bit                   expect_ok;
    bit                   expect_denied;

    node = sent_node[port];
    if (!outstanding[port] && !overdue[port]) begin
      fail($sformatf("port %0d answered with no claim outstanding", port));
      return;
    end
    if (overdue[port]) begin
      fail($sformatf("port %0d answered node %h after more than %0d cycles", port, node, ANSWER_LIMIT));
    end
    outstanding[port] = 1'b0;
    overdue[port] = 1'b0;
    answers++;

    expect_ok = node != NO_NODE && !in_table(node);
    expect_denied = node != NO_NODE && !expect_ok;
    last_ok[port] = grant_ok[port];
    if (grant_ok[port] !== expect_ok) begin
      fail($sformatf("port %0d node %h answered grant_ok %b, expected %b", port, node, grant_ok[port], expect_ok));
    end
    if (denied_event !== expect_denied) begin
      fail($sformatf("port %0d node %h answered with denied_event %b, expected %b", port, node, denied_event,
                     expect_denied));
    end
    if (expect_ok) begin
      granted++;
      table_model.push_back(node);
      if (table_model.size() > TABLE_ENTRIES) begin
        void'(table_model.pop_front());
      end
    end else if (expect_denied) begin
      denied++;
    end
  endfunction

  // Watch the outputs at every edge
  always @(posedge clk) begin
    cycle++;
    if (checking) begin
      // Test each output on its own, because Icarus can report an unknown in a concatenation of known nets
      if ($isunknown(claim_ready) || $isunknown(grant_valid) || $isunknown(grant_ok) || $isunknown(denied_event)
          || $isunknown(round_go)) begin
        fail($sformatf("unknown output: claim_ready %b grant_valid %b grant_ok %b denied_event %b round_go %b",
                       claim_ready, grant_valid, grant_ok, denied_event, round_go));
      end
      if (round_go === 1'b1) begin
        fail("round_go pulsed in pipelined mode");
      end
      if ($countones(grant_valid) > 1) begin
        fail($sformatf("more than one answer in a cycle (grant_valid %b)", grant_valid));
      end
      if ((grant_ok & ~grant_valid) != '0) begin
        fail($sformatf("grant_ok %b without grant_valid %b", grant_ok, grant_valid));
      end
      if (grant_valid == '0 && denied_event === 1'b1) begin
        fail("denied_event with no answer");
      end
      for (int p = 0; p < PARTITIONS; p++) begin
        if (grant_valid[p] === 1'b1) begin
          take_answer(p);
        end
      end
      for (int p = 0; p < PARTITIONS; p++) begin
        if (outstanding[p] && cycle - sent_cycle[p] > ANSWER_LIMIT) begin
          fail($sformatf("port %0d claim of node %h not answered within %0d cycles", p, sent_node[p], ANSWER_LIMIT));
          outstanding[p] = 1'b0;
          overdue[p] = 1'b1;
        end
      end
    end
    if (query_start === 1'b1) begin
      table_model.delete();
    end
  end

  // Record the claims about to be sent
  function automatic void note_claims(logic [PARTITIONS-1:0] ports, logic [PARTITIONS-1:0][NODE_BITS-1:0] nodes);
    for (int p = 0; p < PARTITIONS; p++) begin
      if (ports[p]) begin
        if (claim_ready[p] !== 1'b1) begin
          fail($sformatf("port %0d claim_ready is %b outside reset", p, claim_ready[p]));
        end
        if (outstanding[p]) begin
          fail($sformatf("bench sent a second claim on port %0d", p));
        end
        outstanding[p] = 1'b1;
        sent_cycle[p] = cycle;
        sent_node[p] = nodes[p];
      end
    end
  endfunction

  // Send one claim from each port in a mask, in one cycle
  task automatic claim(logic [PARTITIONS-1:0] ports, logic [PARTITIONS-1:0][NODE_BITS-1:0] nodes);
    @(negedge clk);
    note_claims(ports, nodes);
    claim_valid = ports;
    claim_node = nodes;
    @(negedge clk);
    claim_valid = '0;
  endtask

  // Send one node from two ports in consecutive cycles
  task automatic claim_pair(int first, int second, logic [NODE_BITS-1:0] node);
    logic [PARTITIONS-1:0][NODE_BITS-1:0] pair;

    pair = '0;
    pair[first] = node;
    pair[second] = node;
    @(negedge clk);
    note_claims(PARTITIONS'(1) << first, pair);
    claim_valid = PARTITIONS'(1) << first;
    claim_node = pair;
    @(negedge clk);
    note_claims(PARTITIONS'(1) << second, pair);
    claim_valid = PARTITIONS'(1) << second;
    @(negedge clk);
    claim_valid = '0;
  endtask

  task automatic claim_one(int port, logic [NODE_BITS-1:0] node);
    logic [PARTITIONS-1:0][NODE_BITS-1:0] nodes;

    nodes = '0;
    nodes[port] = node;
    claim(PARTITIONS'(1) << port, nodes);
  endtask

  // Wait until every claim is answered
  // Stop the run at a lost claim, because its partition would never claim again.
  task automatic settle();
    bit waiting;
    bit lost;

    do begin
      @(negedge clk);
      waiting = 1'b0;
      lost = 1'b0;
      for (int p = 0; p < PARTITIONS; p++) begin
        waiting |= outstanding[p];
        lost |= overdue[p];
      end
    end while (waiting);
    if (lost) begin
      $display("EXPANSION DEDUPE FAIL: %0d errors, a claim was never answered", errors);
      $fatal(1);
    end
    repeat (2) @(negedge clk);
  endtask

  task automatic expect_answer(string what, int port, bit ok);
    if (last_ok[port] !== ok) begin
      fail($sformatf("%s: port %0d was %s", what, port, last_ok[port] ? "granted" : "denied"));
    end
  endtask

  task automatic start_query();
    @(negedge clk);
    query_start = 1'b1;
    @(negedge clk);
    query_start = 1'b0;
  endtask

  function automatic logic [NODE_BITS-1:0] node_of(int query, int index);
    return NODE_BITS'(query) << 16 | NODE_BITS'(index);
  endfunction

  logic [PARTITIONS-1:0][NODE_BITS-1:0] nodes;
  logic [PARTITIONS-1:0]                ports;
  int                                   winners;
  int                                   total;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    foreach (outstanding[p]) begin
      outstanding[p] = 1'b0;
      overdue[p] = 1'b0;
      last_ok[p] = 1'b0;
    end

    // Hold reset for the core's minimum of 32 cycles
    $display("Reset for 32 cycles");
    repeat (32) @(negedge clk);
    if (claim_ready !== '0) begin
      fail($sformatf("claim_ready is %b in reset", claim_ready));
    end
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    checking = 1'b1;
    if (claim_ready !== '1) begin
      fail($sformatf("claim_ready is %b two cycles after reset", claim_ready));
    end

    // Claim each entry point right after a query start
    for (int p = 0; p < PARTITIONS; p++) begin
      $display("Entry point of partition %0d after a query start", p);
      start_query();
      repeat (8) @(negedge clk);
      claim_one(p, node_of(1, 16 + p));
      settle();
      expect_answer("first claim after a query start", p, 1'b1);
    end

    // Claim a new node from each port in turn
    $display("One claim from each port in turn");
    start_query();
    for (int p = 0; p < PARTITIONS; p++) begin
      claim_one(p, node_of(2, p));
      settle();
      expect_answer("new node", p, 1'b1);
    end

    // Claim new nodes from all ports at once
    $display("New nodes from all ports together");
    for (int p = 0; p < PARTITIONS; p++) begin
      nodes[p] = node_of(2, 8 + p);
    end
    claim('1, nodes);
    settle();
    for (int p = 0; p < PARTITIONS; p++) begin
      expect_answer("new node claimed together", p, 1'b1);
    end

    // Claim nodes that other ports were granted
    $display("Repeated nodes from every port");
    for (int p = 0; p < PARTITIONS; p++) begin
      nodes[p] = node_of(2, (p + 3) % PARTITIONS);
    end
    claim('1, nodes);
    settle();
    for (int p = 0; p < PARTITIONS; p++) begin
      expect_answer("repeated node", p, 1'b0);
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      claim_one(p, node_of(2, 8 + p));
      settle();
      expect_answer("repeat of its own node", p, 1'b0);
    end

    // Claim one node from two ports, one cycle apart
    $display("One node from two ports, one cycle apart");
    for (int p = 0; p < PARTITIONS; p++) begin
      claim_pair(p, (p + 5) % PARTITIONS, node_of(3, p));
      settle();
      expect_answer("earlier of two claims one cycle apart", p, 1'b1);
      expect_answer("later of two claims one cycle apart", (p + 5) % PARTITIONS, 1'b0);
    end

    // Claim one node from every port in one cycle
    $display("One node from all ports together");
    for (int round = 0; round < 4; round++) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        nodes[p] = node_of(4, round);
      end
      claim('1, nodes);
      settle();
      winners = 0;
      for (int p = 0; p < PARTITIONS; p++) begin
        winners += last_ok[p];
      end
      if (winners != 1) begin
        fail($sformatf("%0d of 8 claims of node %h granted, expected 1", winners, node_of(4, round)));
      end
    end

    // Send null claims
    $display("Null claims from all ports");
    for (int p = 0; p < PARTITIONS; p++) begin
      nodes[p] = NO_NODE;
    end
    claim('1, nodes);
    settle();
    for (int p = 0; p < PARTITIONS; p++) begin
      expect_answer("null claim", p, 1'b0);
    end

    // Fill the table past its 64 entries
    $display("Oldest entry replaced once the table is full");
    start_query();
    for (int n = 0; n <= TABLE_ENTRIES; n++) begin
      claim_one(n % PARTITIONS, node_of(5, n));
      settle();
      expect_answer("new node while filling", n % PARTITIONS, 1'b1);
    end
    claim_one(6, node_of(5, 0));
    settle();
    expect_answer("node that left the table", 6, 1'b1);
    claim_one(7, node_of(5, 2));
    settle();
    expect_answer("node still in the table", 7, 1'b0);
    claim_one(4, node_of(5, 1));
    settle();
    expect_answer("node replaced by the regrant", 4, 1'b1);

    // Clear the table with a query start
    $display("Table cleared at a query start");
    start_query();
    claim_one(5, node_of(5, 10));
    settle();
    expect_answer("node claimed in the previous query", 5, 1'b1);

    // Claim from random ports out of a small pool of nodes
    $display("Random claims, 400 steps");
    total = answers;
    for (int step = 0; step < 400; step++) begin
      ports = PARTITIONS'($urandom & $urandom);
      for (int p = 0; p < PARTITIONS; p++) begin
        if (outstanding[p]) begin
          ports[p] = 1'b0;
        end
        nodes[p] = ($urandom % 16 == 0) ? NO_NODE : node_of(6, $urandom % 48);
      end
      if (step % 100 == 99) begin
        settle();
        start_query();
      end else if (ports != '0) begin
        claim(ports, nodes);
      end else begin
        @(negedge clk);
      end
    end
    settle();
    $display("Random claims answered: %0d", answers - total);

    $display("Answers %0d, granted %0d, denied %0d", answers, granted, denied);
    if (errors != 0) begin
      $display("EXPANSION DEDUPE FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("EXPANSION DEDUPE PASS");
    $finish;
  end

endmodule
