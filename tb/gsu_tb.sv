// showerhead-GSU testbench

`timescale 1ns/1ps

module gsu_tb;

  localparam logic [31:0] IDCODE = 32'h1A55_0C01;
  localparam logic [63:0] EMPTY = 64'h8000_0000_0000_0000;
  localparam logic [31:0] NO_NODE = 32'hFFFF_FFFF;
  localparam int NODES = 2048;
  localparam int MAX_QUERIES = 300;
  localparam int VECTOR_WORD = 32'h0010_0000 / 32;
  localparam logic [31:0] ALIAS_BASE = 32'h0014_0000;
  localparam logic [31:0] DIRECTED_BASE = 32'h001C_0000;

  // ring registers
  localparam logic [15:0] REG_ID = 16'h00;
  localparam logic [15:0] REG_CONTROL = 16'h04;
  localparam logic [15:0] REG_STATUS = 16'h08;
  localparam logic [15:0] REG_QUERIES = 16'h0C;
  localparam logic [15:0] REG_DISTANCES = 16'h10;
  localparam logic [15:0] REG_EXPANSIONS = 16'h14;
  localparam logic [15:0] REG_DENIED = 16'h18;
  localparam logic [15:0] REG_RSP_ERRORS = 16'h1C;
  localparam logic [15:0] REG_CYCLES = 16'h20;

  // TAP instructions
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [3:0] IR_SCAN_MODE = 4'b0010;
  localparam logic [3:0] IR_MBIST = 4'b0011;
  localparam logic [3:0] IR_STATUS = 4'b0100;

  // clocks and resets
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic tck = 1'b0;
  // Start the resets high and lower them in power_on before the first clock
  // edge. A declaration value raises no event, and only a falling edge starts
  // the asynchronous clears of the reset synchronizers and the TAP.
  logic rst_core_n = 1'b1;
  logic rst_ring_n = 1'b1;
  logic trst_n = 1'b1;
  bit   tck_run = 1'b1;
  real  core_half = 0.625;

  // streams
  logic         query_tvalid = 1'b0;
  logic         query_tready;
  logic [255:0] query_tdata = '0;
  logic         query_tlast = 1'b0;
  logic         result_tvalid;
  logic         result_tready = 1'b0;
  logic [63:0]  result_tdata;
  logic         result_tlast;

  // ring and TAP
  logic        ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [31:0] ring_out_data;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        scan_en = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  // HBM channels
  logic [3:0]        arvalid;
  logic [3:0]        arready;
  logic [3:0][31:0]  araddr;
  logic [3:0][5:0]   arid;
  logic [3:0][7:0]   arlen;
  logic [3:0]        rvalid;
  logic [3:0]        rready;
  logic [3:0][255:0] rdata;
  logic [3:0][5:0]   rid;
  logic [3:0][1:0]   rresp;
  logic [3:0]        rlast;

  // HBM controls and counts
  bit hbm_jitter = 1'b1;
  bit hbm_stalls = 1'b0;
  bit hbm_clear = 1'b0;
  int hbm_error_beats = 0;
  int hbm_adjacency_errors = 0;
  int adjacency_bursts;
  int vector_bursts;
  int repeat_expansions;
  int adjacency_total;
  int vector_total;
  int outstanding;
  int error_beats_sent;
  int hbm_errors;
  int port_errors;
  int core_reset_edges;
  int ring_reset_edges;

  gsu_top dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .tck            (tck),
    .trst_n         (trst_n),
    .hbm0_arvalid   (arvalid[0]),
    .hbm0_arready   (arready[0]),
    .hbm0_araddr    (araddr[0]),
    .hbm0_arid      (arid[0]),
    .hbm0_arlen     (arlen[0]),
    .hbm0_rvalid    (rvalid[0]),
    .hbm0_rready    (rready[0]),
    .hbm0_rdata     (rdata[0]),
    .hbm0_rid       (rid[0]),
    .hbm0_rresp     (rresp[0]),
    .hbm0_rlast     (rlast[0]),
    .hbm1_arvalid   (arvalid[1]),
    .hbm1_arready   (arready[1]),
    .hbm1_araddr    (araddr[1]),
    .hbm1_arid      (arid[1]),
    .hbm1_arlen     (arlen[1]),
    .hbm1_rvalid    (rvalid[1]),
    .hbm1_rready    (rready[1]),
    .hbm1_rdata     (rdata[1]),
    .hbm1_rid       (rid[1]),
    .hbm1_rresp     (rresp[1]),
    .hbm1_rlast     (rlast[1]),
    .hbm2_arvalid   (arvalid[2]),
    .hbm2_arready   (arready[2]),
    .hbm2_araddr    (araddr[2]),
    .hbm2_arid      (arid[2]),
    .hbm2_arlen     (arlen[2]),
    .hbm2_rvalid    (rvalid[2]),
    .hbm2_rready    (rready[2]),
    .hbm2_rdata     (rdata[2]),
    .hbm2_rid       (rid[2]),
    .hbm2_rresp     (rresp[2]),
    .hbm2_rlast     (rlast[2]),
    .hbm3_arvalid   (arvalid[3]),
    .hbm3_arready   (arready[3]),
    .hbm3_araddr    (araddr[3]),
    .hbm3_arid      (arid[3]),
    .hbm3_arlen     (arlen[3]),
    .hbm3_rvalid    (rvalid[3]),
    .hbm3_rready    (rready[3]),
    .hbm3_rdata     (rdata[3]),
    .hbm3_rid       (rid[3]),
    .hbm3_rresp     (rresp[3]),
    .hbm3_rlast     (rlast[3]),
    .query_tvalid   (query_tvalid),
    .query_tready   (query_tready),
    .query_tdata    (query_tdata),
    .query_tlast    (query_tlast),
    .result_tvalid  (result_tvalid),
    .result_tready  (result_tready),
    .result_tdata   (result_tdata),
    .result_tlast   (result_tlast),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  hbm_model hbm (
    .clk               (clk_core),
    .rst_n             (rst_core_n),
    .arvalid           (arvalid),
    .arready           (arready),
    .araddr            (araddr),
    .arid              (arid),
    .arlen             (arlen),
    .rvalid            (rvalid),
    .rready            (rready),
    .rdata             (rdata),
    .rid               (rid),
    .rresp             (rresp),
    .rlast             (rlast),
    .jitter            (hbm_jitter),
    .stalls            (hbm_stalls),
    .clear_counts      (hbm_clear),
    .error_beats       (hbm_error_beats),
    .adjacency_errors  (hbm_adjacency_errors),
    .adjacency_bursts  (adjacency_bursts),
    .vector_bursts     (vector_bursts),
    .repeat_expansions (repeat_expansions),
    .adjacency_total   (adjacency_total),
    .vector_total      (vector_total),
    .outstanding       (outstanding),
    .error_beats_sent  (error_beats_sent),
    .errors            (hbm_errors)
  );

  port_checker ports (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .clk_ring         (clk_ring),
    .rst_ring_n       (rst_ring_n),
    .trst_n           (trst_n),
    .tck              (tck),
    .query_tvalid     (query_tvalid),
    .query_tready     (query_tready),
    .result_tvalid    (result_tvalid),
    .result_tready    (result_tready),
    .result_tdata     (result_tdata),
    .result_tlast     (result_tlast),
    .arvalid          (arvalid),
    .rready           (rready),
    .ring_out_valid   (ring_out_valid),
    .tdo              (tdo),
    .errors           (port_errors),
    .core_reset_edges (core_reset_edges),
    .ring_reset_edges (ring_reset_edges)
  );

  // Run settings
  string test_name;
  int    seed;
  int    errors = 0;
  int    checks = 0;

  // Case data
  string        case_name;
  logic [255:0] case_queries [0:7*MAX_QUERIES-1];
  logic [63:0]  case_expected [0:16*MAX_QUERIES-1];
  logic [63:0]  case_exhaustive [0:16*MAX_QUERIES-1];
  logic [31:0]  case_info [0:15];
  int           case_count;
  bit           case_ordered;

  // Graph attributes, gathered from the adjacency records
  logic [31:0] attribute_of [0:NODES-1];
  bit          attribute_known [0:NODES-1];

  // Result collection
  typedef logic [15:0][63:0] result_t;
  result_t     results [$];
  int          result_adjacency [$];
  int          result_vectors [$];
  int          result_repeats [$];
  logic [63:0] partial [$];
  longint      core_cycle = 0;
  longint      first_accept_cycle = -1;
  longint      last_result_cycle = 0;
  int          queries_accepted = 0;
  int          ready_mode = 0;
  bit          ready_hold = 1'b0;
  bit          abort_queries = 1'b0;
  bit          recall_floors = 1'b1;

  // Query sender and the queries awaiting their results
  typedef struct {
    int q;
    bit exact;
  } pending_t;
  pending_t send_queue [$];
  pending_t check_queue [$];
  int       sending = -1;
  bit       sending_exact;
  int       sending_beat = 0;
  int       last_beat_gap = 0;
  int       gap_left = 0;
  realtime  last_accept_time;

  // Ring collection and requests
  logic [31:0] ring_words [$];
  longint      ring_word_cycle [$];
  longint      ring_cycle = 0;
  longint      ring_sent;
  bit          ring_busy = 1'b0;
  bit          ring_go = 1'b0;
  int          ring_commands = 0;
  logic [31:0] ring_request_command;
  logic [31:0] ring_request_data;

  // TAP requests
  bit tap_tms [$];
  bit tap_tdi [$];
  bit tap_tdo [$];
  bit tap_go = 1'b0;
  bit tap_abort = 1'b0;

  // Recall figures
  real recall_sum;
  real recall_lowest;
  int  recall_queries;

  // Reads of each partition in the query in progress
  logic [31:0] current_adj_base;
  logic [31:0] current_vec_base;
  bit          listed [longint];
  int          burst_word [4][64];
  bit          burst_failed [4][64];
  int          partition_vectors [8];
  int          partition_lists [8];
  logic [31:0] slot_holders [int][$];
  logic [31:0] burst_node [4][64];
  bit          wanted [longint];
  bit          fetched [longint];
  logic [31:0] current_lo;
  logic [31:0] current_hi;
  logic [31:0] entry_of [8];
  bit          entry_landed [8];
  bit          query_ordered;

  // High node bits that the records of the query in progress carry, 0 for the plain graph
  logic [31:0] alias_high = '0;
  logic [31:0] current_alias;

  // SRAM paths in fail-bit order
  string sram_units [6] = '{"u_visited.u_way0", "u_visited.u_way1", "u_reader.u_adjacency", "u_staging_lo",
                            "u_staging_hi", "u_pool"};

  function automatic void fail(string text);
    $display("ERROR at %0t (cycle %0d): %s", $realtime, core_cycle, text);
    errors++;
  endfunction

  // Stop early once a run has clearly failed
  always @(posedge clk_ring)
    if (errors + hbm_errors + port_errors > 20)
      finish_run();

  function automatic void expect_equal(string what, longint seen, longint wanted);
    checks++;
    if (seen != wanted)
      fail($sformatf("%s is %0d, expected %0d", what, seen, wanted));
  endfunction

  // Clocks
  initial begin
    real period;
    if (!$value$plusargs("period_ns=%f", period))
      period = 1.25;
    core_half = period / 2.0;
    forever #(core_half) clk_core = ~clk_core;
  end

  initial begin
    #(3.3);
    forever #(5.0) clk_ring = ~clk_ring;
  end

  initial begin
    #(7.1);
    forever begin
      wait (tck_run);
      #(10.0) tck = 1'b1;
      #(10.0) tck = 1'b0;
    end
  end

  // Collect result beats and check each against its query
  always @(posedge clk_core) begin
    core_cycle++;
    if (hbm_clear)
      hbm_clear <= 1'b0;
    if (!rst_core_n) begin
      partial.delete();
      check_queue.delete();
      clear_reads(current_adj_base, current_vec_base);
    end else begin
      if (query_tvalid && query_tready) begin
        if (sending_beat == 0) begin
          if (check_queue.size() != 0)
            fail("query accepted before the previous result was complete");
          clear_reads(query_tdata[127:96], query_tdata[159:128]);
          query_ordered = sending_exact;
          current_lo = query_tdata[63:32];
          current_hi = query_tdata[95:64];
          if (first_accept_cycle < 0)
            first_accept_cycle = core_cycle;
          last_accept_time = $realtime;
          hbm_clear <= 1'b1;
          check_queue.push_back('{sending, sending_exact});
          queries_accepted++;
        end
        if (sending_beat == 1)
          for (int p = 0; p < 8; p++) begin
            listed[{p[31:0], query_tdata[32 * p +: 32]}] = 1'b1;
            entry_of[p] = query_tdata[32 * p +: 32];
          end
        sending_beat++;
        if (sending_beat == 7)
          sending = -1;
      end
      if (result_tvalid && result_tready) begin
        partial.push_back(result_tdata);
        last_result_cycle = core_cycle;
        if (result_tlast || partial.size() == 16) begin
          result_t group;
          if (!result_tlast)
            fail("result_tlast low on the 16th beat");
          if (partial.size() != 16)
            fail($sformatf("result_tlast on beat %0d", partial.size()));
          for (int i = 0; i < 16; i++)
            group[i] = i < partial.size() ? partial[i] : EMPTY;
          if (check_queue.size() == 0) begin
            fail("result with no query in progress");
          end else begin
            pending_t entry;
            entry = check_queue.pop_front();
            check_result(entry.q, group, entry.exact);
            check_fetched();
            $display("  %s query %0d %s at cycle %0d", case_name, entry.q, entry.exact ? "matches the model" : "checked",
                     core_cycle);
          end
          results.push_back(group);
          result_adjacency.push_back(adjacency_bursts);
          result_vectors.push_back(vector_bursts);
          result_repeats.push_back(repeat_expansions);
          partial.delete();
        end
      end
    end
  end

  function automatic logic [7:0] visited_index(logic [31:0] node);
    return node[7:0] ^ node[15:8] ^ node[23:16] ^ node[31:24];
  endfunction

  function automatic void clear_reads(logic [31:0] adj_base, logic [31:0] vec_base);
    current_adj_base = adj_base;
    current_vec_base = vec_base;
    current_alias = alias_high;
    listed.delete();
    wanted.delete();
    fetched.delete();
    slot_holders.delete();
    for (int p = 0; p < 8; p++) begin
      partition_vectors[p] = 0;
      partition_lists[p] = 0;
      entry_landed[p] = 1'b0;
    end
  endfunction

  // Watch the reads of each partition
  // The first four distinct nodes scored at one visited index hold its slots for the rest of the query, so a
  // second read of one of them means that a verdict missed a pending insert. A vector or an adjacency record is
  // read only for an entry point or a neighbor in an adjacency record that arrived without an error, at the base
  // that the query gives. In ordered mode a partition claims its entry point only once the entry point is in the
  // beam, so its first adjacency read must come after the last beat of the entry point's vector.
  always @(posedge clk_core) begin
    if (rst_core_n) begin
      for (int c = 0; c < 4; c++) begin

        // Collect the neighbors of each good adjacency record, and note a good entry-point vector
        if (rvalid[c] && rready[c] && rlast[c]) begin
          int owner;
          bit good;
          owner = c + 4 * int'(rid[c][5]);
          good = !burst_failed[c][rid[c]] && rresp[c] == 2'b00;
          if (good && rid[c][4:0] >= 16)
            for (int beat = 0; beat < 8; beat++)
              for (int m = 0; m < 4; m++) begin
                logic [63:0] slot;
                slot = hbm.image[burst_word[c][rid[c]] + beat][64 * m +: 64];
                listed[{owner[31:0], slot[31:0]}] = 1'b1;
                if (slot[31:0] != NO_NODE && current_lo <= slot[63:32] && slot[63:32] <= current_hi)
                  wanted[{owner[31:0], slot[31:0]}] = 1'b1;
              end
          if (good && rid[c][4:0] < 16 && burst_node[c][rid[c]] == entry_of[owner])
            entry_landed[owner] = 1'b1;
          burst_failed[c][rid[c]] = 1'b0;
        end else if (rvalid[c] && rready[c] && rresp[c] != 2'b00) begin
          burst_failed[c][rid[c]] = 1'b1;
        end

        if (arvalid[c] && arready[c]) begin
          int p;
          p = c + 4 * int'(arid[c][5]);
          burst_failed[c][arid[c]] = 1'b0;
          if (arlen[c] == 8'd7) begin
            logic [31:0] offset;
            logic [31:0] node;
            offset = araddr[c] - current_adj_base;
            node = {8'd0, offset[31:8]} | current_alias;
            partition_lists[p]++;
            if (offset[7:0] != 0 || !listed.exists({p[31:0], node}))
              fail($sformatf("partition %0d read an adjacency record at %h, which is no listed node's at base %h", p,
                             araddr[c], current_adj_base));
            if (query_ordered && !entry_landed[p])
              fail($sformatf("partition %0d read an adjacency record in ordered mode before its entry point's vector",
                             p));
            burst_word[c][arid[c]] = araddr[c] / 32;
          end else begin
            logic [31:0] offset;
            logic [31:0] node;
            int set;
            bit held;
            offset = araddr[c] - current_vec_base;
            node = {7'd0, offset[31:7]} | current_alias;
            burst_node[c][arid[c]] = node;
            fetched[{p[31:0], node}] = 1'b1;
            set = 256 * p + int'(visited_index(node));
            held = 1'b0;
            foreach (slot_holders[set][k])
              held |= slot_holders[set][k] == node;
            partition_vectors[p]++;
            if (!listed.exists({p[31:0], node}))
              fail($sformatf("partition %0d read the vector of node %h, which no good record of the query lists", p,
                             node));
            if (held)
              fail($sformatf("partition %0d read the vector of node %h again while its visited set holds it", p,
                             node));
            else if (slot_holders[set].size() < 4)
              slot_holders[set].push_back(node);
          end
        end
      end
    end
  end

  // Every in-range neighbor of a good record is either new or full, and then fetched, or visited, which means
  // that an earlier lookup fetched it. So each of them must have been fetched by the time the result is complete.
  function automatic void check_fetched();
    int missed;
    missed = 0;
    checks++;
    foreach (wanted[key])
      if (!fetched.exists(key)) begin
        if (missed < 3)
          fail($sformatf("partition %0d never read the vector of node %h from a good record", key[63:32], key[31:0]));
        missed++;
      end
    if (missed > 3)
      fail($sformatf("%0d more in-range neighbors of good records never read", missed - 3));
  endfunction

  // Offer queued queries back to back
  always @(negedge clk_core) begin

    // Drop a packet cut by a core reset, because the block counts beats afresh after it.
    if (abort_queries || !rst_core_n && sending >= 0 && sending_beat > 0) begin
      send_queue.delete();
      sending = -1;
    end
    if (sending < 0 && send_queue.size() > 0) begin
      pending_t entry;
      entry = send_queue.pop_front();
      sending = entry.q;
      sending_exact = entry.exact;
      sending_beat = 0;
      gap_left = last_beat_gap;
    end

    // Hold back the last beat
    if (sending >= 0 && sending_beat == 6 && gap_left > 0) begin
      gap_left--;
      query_tvalid = 1'b0;
      query_tdata = '0;
      query_tlast = 1'b0;
    end else begin
      query_tvalid = sending >= 0;
      query_tdata = sending >= 0 ? case_queries[7 * sending + sending_beat] : '0;
      query_tlast = sending >= 0 && sending_beat == 6;
    end
  end

  // Drive result_tready
  always @(negedge clk_core) begin
    case (ready_mode)
      0: result_tready <= !ready_hold;
      default: result_tready <= !ready_hold && $urandom_range(99, 0) < 70;
    endcase
  end

  // Collect ring words
  always @(posedge clk_ring) begin
    ring_cycle++;
    if (ring_out_valid) begin
      ring_words.push_back(ring_out_data);
      ring_word_cycle.push_back(ring_cycle);
    end
  end

  // Send requested ring packets
  initial begin
    forever begin
      @(negedge clk_ring);
      if (ring_go) begin
        ring_words.delete();
        ring_word_cycle.delete();
        ring_in_valid = 1'b1;
        ring_in_data = ring_request_command;
        ring_sent = ring_cycle;
        ring_commands++;
        @(negedge clk_ring);
        ring_in_data = ring_request_data;
        @(negedge clk_ring);
        ring_in_valid = 1'b0;
        ring_in_data = '0;
        repeat (4)
          @(negedge clk_ring);
        ring_go = 1'b0;
      end
    end
  end

  // Run requested TAP sequences, sampling tdo at each rising edge
  initial begin
    forever begin
      wait (tap_go);
      tap_tdo.delete();
      foreach (tap_tms[i]) begin
        @(negedge tck);
        if (tap_abort)
          break;
        tms = tap_tms[i];
        tdi = tap_tdi[i];
        @(posedge tck);
        tap_tdo.push_back(tdo);
      end
      tap_go = 1'b0;
    end
  end

  // Watchdog
  initial begin
    longint limit_us;
    if (!$value$plusargs("limit_us=%d", limit_us))
      limit_us = 400;
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: run still going after %0d us", limit_us));
    finish_run();
  end

  // case files

  task automatic load_case(string name);
    string folder;
    if (name == case_name)
      return;
    folder = {"tests/cases/", name, "/"};
    for (int i = 0; i < 16; i++)
      case_info[i] = '0;
    $readmemh({folder, "queries.hex"}, case_queries);
    $readmemh({folder, "expected.hex"}, case_expected);
    $readmemh({folder, "exhaustive.hex"}, case_exhaustive);
    $readmemh({folder, "info.hex"}, case_info);
    case_name = name;
    case_count = case_info[0];
    case_ordered = case_info[1][0];
    if (case_count == 0 || case_count > MAX_QUERIES)
      fail($sformatf("case %s has %0d queries", name, case_count));
    $display("case %s: %0d queries, %s, expansions %0d, distances %0d, denied %0d, repeats %0d",
             name, case_count, case_ordered ? "ordered" : "pipelined", case_info[3], case_info[4],
             case_info[5], case_info[6]);
  endtask

  task automatic gather_attributes();
    int words;
    for (int node = 0; node < NODES; node++)
      attribute_known[node] = 1'b0;
    for (int node = 0; node < NODES; node++) begin
      for (int beat = 0; beat < 8; beat++) begin
        logic [255:0] word;
        word = hbm.image[8 * node + beat];
        for (int m = 0; m < 4; m++) begin
          logic [31:0] neighbor;
          logic [31:0] attribute;
          neighbor = word[64 * m +: 32];
          attribute = word[64 * m + 32 +: 32];
          if (neighbor != NO_NODE && neighbor < NODES) begin
            if (attribute_known[neighbor] && attribute_of[neighbor] != attribute)
              fail($sformatf("graph gives node %0d two attributes", neighbor));
            attribute_of[neighbor] = attribute;
            attribute_known[neighbor] = 1'b1;
            words++;
          end
        end
      end
    end
    $display("graph: %0d neighbor slots read", words);
  endtask

  function automatic logic [23:0] distance_of(int q, logic [31:0] node);
    logic [255:0] header;
    int base;
    int sum;
    header = case_queries[7 * q];
    base = int'((header[159:128] + (node << 7)) / 32);
    sum = 0;
    for (int j = 0; j < 4; j++) begin
      logic [255:0] query_word;
      logic [255:0] vector_word;
      query_word = case_queries[7 * q + 3 + j];
      vector_word = hbm.image[base + j];
      for (int b = 0; b < 32; b++) begin
        int difference;
        difference = int'($signed(query_word[8 * b +: 8])) - int'($signed(vector_word[8 * b +: 8]));
        sum += difference * difference;
      end
    end
    return sum[23:0];
  endfunction

  // scoreboard

  // Check a result against the graph, and against the model in ordered mode
  task automatic check_result(int q, result_t group, bit exact);
    logic [255:0] header;
    logic [31:0]  lo;
    logic [31:0]  hi;
    logic [55:0]  previous_key;
    bit           padding;
    int           found;
    int           top;
    real          recall;
    header = case_queries[7 * q];
    lo = header[63:32];
    hi = header[95:64];
    padding = 1'b0;
    previous_key = '0;
    checks++;

    // Compare exactly in ordered mode
    if (exact) begin
      for (int i = 0; i < 16; i++) begin
        if (group[i] !== case_expected[16 * q + i]) begin
          fail($sformatf("%s query %0d beat %0d is %h, model gives %h", case_name, q, i, group[i],
                         case_expected[16 * q + i]));
          break;
        end
      end
    end

    // Check every beat against the graph
    for (int i = 0; i < 16; i++) begin
      logic [63:0] beat;
      logic [31:0] node;
      logic [31:0] plain;
      logic [31:0] attribute;
      bit          known;
      beat = group[i];
      node = beat[31:0];
      if (beat[63]) begin
        if (beat !== EMPTY)
          fail($sformatf("%s query %0d beat %0d: malformed empty beat %h", case_name, q, i, beat));
        padding = 1'b1;
        continue;
      end
      if (padding)
        fail($sformatf("%s query %0d beat %0d: result after padding", case_name, q, i));
      if (beat[62:56] != 0)
        fail($sformatf("%s query %0d beat %0d: bits 62:56 set in %h", case_name, q, i, beat));
      known = 1'b0;
      plain = node & ~current_alias;
      if (plain < NODES && (node & current_alias) == current_alias) begin
        known = attribute_known[plain];
        attribute = attribute_of[plain];
      end
      for (int p = 0; p < 8; p++) begin
        if (case_queries[7 * q + 1][32 * p +: 32] == node) begin
          known = 1'b1;
          attribute = case_queries[7 * q + 2][32 * p +: 32];
        end
      end
      if (!known)
        fail($sformatf("%s query %0d beat %0d: node %0d is not in the graph", case_name, q, i, node));
      else if (!(lo <= attribute && attribute <= hi))
        fail($sformatf("%s query %0d beat %0d: node %0d attribute %h outside [%h, %h]", case_name, q, i,
                       node, attribute, lo, hi));
      if (known && beat[55:32] != distance_of(q, node))
        fail($sformatf("%s query %0d beat %0d: node %0d distance %0d, expected %0d", case_name, q, i, node,
                       beat[55:32], distance_of(q, node)));
      if (i > 0 && beat[55:0] <= previous_key)
        fail($sformatf("%s query %0d beat %0d: not after the previous beat in (distance, node) order",
                       case_name, q, i));
      previous_key = beat[55:0];
    end

    // Count recall against the exhaustive top 16
    found = 0;
    top = 0;
    for (int j = 0; j < 16; j++) begin
      logic [63:0] reference;
      reference = case_exhaustive[16 * q + j];
      if (reference[63])
        continue;
      top++;
      for (int i = 0; i < 16; i++)
        if (!group[i][63] && group[i][31:0] == reference[31:0])
          found++;
    end
    recall = top == 0 ? 1.0 : real'(found) / real'(top);
    recall_sum += recall;
    recall_queries++;
    if (recall < recall_lowest)
      recall_lowest = recall;
    if (!exact && recall_floors && case_info[8] != 0 && recall * 1000.0 < real'(case_info[8]))
      fail($sformatf("%s query %0d recall %.3f below the floor of %.3f", case_name, q, recall,
                     real'(case_info[8]) / 1000.0));
  endtask

  // query stream

  task automatic queue_query(int q, bit exact);
    send_queue.push_back('{q, exact});
  endtask

  task automatic send_queries(int first, int count, bit exact);
    for (int q = first; q < first + count; q++)
      queue_query(q, exact);
  endtask

  task automatic wait_results(int count, int limit);
    int waited;
    waited = 0;
    while (results.size() < count && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (results.size() < count)
      fail($sformatf("time-out: %0d of %0d results after %0d cycles", results.size(), count, limit));
  endtask

  task automatic clear_results();
    results.delete();
    result_adjacency.delete();
    result_vectors.delete();
    result_repeats.delete();
    queries_accepted = 0;
  endtask

  // register ring

  function automatic logic [31:0] command(logic [1:0] op, logic [5:0] hops, logic [15:0] address);
    return {op, hops, 8'h00, address};
  endfunction

  // Send a packet and collect what leaves the node
  task automatic ring_packet(input logic [31:0] command_word, input logic [31:0] data_word,
                             output logic [31:0] command_out, output logic [31:0] data_out,
                             output int words);
    while (ring_busy)
      @(posedge clk_ring);
    ring_busy = 1'b1;
    ring_request_command = command_word;
    ring_request_data = data_word;
    ring_go = 1'b1;
    wait (!ring_go);
    words = ring_words.size();
    command_out = words > 0 ? ring_words[0] : '0;
    data_out = words > 1 ? ring_words[1] : '0;
    if (words == 2 && (ring_word_cycle[0] != ring_sent + 2 || ring_word_cycle[1] != ring_sent + 3))
      fail($sformatf("ring words left %0d and %0d cycles after the command", ring_word_cycle[0] - ring_sent - 1,
                     ring_word_cycle[1] - ring_sent - 1));
    ring_busy = 1'b0;
  endtask

  task automatic ring_read(input logic [15:0] address, output logic [31:0] value);
    logic [31:0] command_out;
    int words;
    ring_packet(command(2'b10, 6'd0, address), 32'hDEAD_BEEF, command_out, value, words);
    checks++;
    if (words != 2 || command_out != command(2'b11, 6'd0, address))
      fail($sformatf("ring read of %h: %0d words, command %h", address, words, command_out));
  endtask

  task automatic ring_write(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] command_out;
    logic [31:0] data_out;
    int words;
    ring_packet(command(2'b01, 6'd0, address), value, command_out, data_out, words);
    checks++;
    if (words != 2 || command_out != command(2'b00, 6'd0, address) || data_out != value)
      fail($sformatf("ring write of %h: %0d words, command %h, data %h", address, words, command_out,
                     data_out));
  endtask

  task automatic set_ordered(bit ordered);
    logic [31:0] value;
    ring_write(REG_CONTROL, {31'd0, ordered});
    ring_read(REG_CONTROL, value);
    expect_equal("CONTROL", value, ordered);
  endtask

  typedef struct {
    logic [31:0] queries;
    logic [31:0] distances;
    logic [31:0] expansions;
    logic [31:0] denied;
    logic [31:0] rsp_errors;
    logic [31:0] cycles;
  } counters_t;

  // Let the snapshot settle before reading
  task automatic read_counters(output counters_t counters);
    repeat (12)
      @(posedge clk_ring);
    ring_read(REG_QUERIES, counters.queries);
    ring_read(REG_DISTANCES, counters.distances);
    ring_read(REG_EXPANSIONS, counters.expansions);
    ring_read(REG_DENIED, counters.denied);
    ring_read(REG_RSP_ERRORS, counters.rsp_errors);
    ring_read(REG_CYCLES, counters.cycles);
  endtask

  // TAP

  task automatic tap_scan();
    tap_go = 1'b1;
    wait (!tap_go);
    tap_tms.delete();
    tap_tdi.delete();
  endtask

  task automatic tap_push(bit tms_value, bit tdi_value);
    tap_tms.push_back(tms_value);
    tap_tdi.push_back(tdi_value);
  endtask

  task automatic tap_idle();
    for (int i = 0; i < 5; i++)
      tap_push(1'b1, 1'b0);
    tap_push(1'b0, 1'b0);
    tap_scan();
  endtask

  // Shift an instruction from Run-Test/Idle and return the captured IR
  task automatic tap_ir(input logic [3:0] code, output logic [3:0] captured);
    tap_push(1'b1, 1'b0);
    tap_push(1'b1, 1'b0);
    tap_push(1'b0, 1'b0);
    tap_push(1'b0, 1'b0);
    for (int i = 0; i < 4; i++)
      tap_push(i == 3, code[i]);
    tap_push(1'b1, 1'b0);
    tap_push(1'b0, 1'b0);
    tap_scan();
    for (int i = 0; i < 4; i++)
      captured[i] = tap_tdo.size() > 4 + i ? tap_tdo[4 + i] : 1'b0;
  endtask

  // Shift a data register of up to 64 bits from Run-Test/Idle
  task automatic tap_dr(input int length, input logic [63:0] value, output logic [63:0] captured);
    captured = '0;
    tap_push(1'b1, 1'b0);
    tap_push(1'b0, 1'b0);
    tap_push(1'b0, 1'b0);
    for (int i = 0; i < length; i++)
      tap_push(i == length - 1, value[i]);
    tap_push(1'b1, 1'b0);
    tap_push(1'b0, 1'b0);
    tap_scan();
    for (int i = 0; i < length; i++)
      captured[i] = tap_tdo.size() > 3 + i ? tap_tdo[3 + i] : 1'b0;
  endtask

  task automatic tap_instruction(logic [3:0] code);
    logic [3:0] captured;
    tap_ir(code, captured);
    checks++;
    if (captured != 4'b0101)
      fail($sformatf("IR captured %b, expected 0101", captured));
  endtask

  task automatic tap_status(output logic [63:0] status);
    tap_instruction(IR_STATUS);
    tap_dr(64, '0, status);
    if (status[63:51] != 0)
      fail($sformatf("STATUS bits 63:51 are %h", status[63:51]));
    if (!status[48] && status[47:0] != 0)
      fail("STATUS fail bits set while done is 0");
  endtask

  // Pulse trst_n with tms high, then follow tms from the first edge 10 ns later
  task automatic tap_reset_pulse(bit idcode_now);
    logic [63:0] captured;
    @(posedge tck);
    #(2.0);
    tap_abort = 1'b1;
    tms = 1'b1;
    trst_n = 1'b0;
    #(20.0);
    wait (!tap_go);
    @(negedge tck);
    trst_n = 1'b1;
    tap_abort = 1'b0;
    #(1.0);
    tms = 1'b0;
    @(posedge tck);
    if (idcode_now) begin
      tap_dr(32, '0, captured);
      expect_equal("IDCODE after trst_n", captured[31:0], IDCODE);
    end
  endtask

  // resets

  task automatic power_on();
    checks++;
    if (core_cycle != 0 || ring_cycle != 0)
      fail("power-on reset asserted after a clock edge");
`ifdef VERILATOR
    // The design's own assertions are judged only once reset has acted. A gate-level run starts every register,
    // a partition's registered reset among them, at a random value, and the assertions that it guards would be
    // judged on that state at the first edge. Icarus has no assertion control and starts from X, where the
    // guards are false.
    $assertoff;
`endif
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    #(60.0);
    trst_n = 1'b1;
    repeat (5)
      @(posedge clk_ring);
    rst_ring_n = 1'b1;
    repeat (40)
      @(posedge clk_core);
`ifdef VERILATOR
    // Every reset has been held low for 40 core cycles: the partitions' registered resets are low by now.
    $asserton;
`endif
    #(0.3);
    rst_core_n = 1'b1;
    repeat (4)
      @(posedge clk_ring);
  endtask

  // Assert rst_core_n at an arbitrary phase for a number of nanoseconds
  task automatic core_reset(real length_ns);
    int edges;
    #(0.2);
    edges = core_reset_edges;
    rst_core_n = 1'b0;
    #(length_ns);
    rst_core_n = 1'b1;
    if (core_reset_edges - edges < 32)
      fail($sformatf("core reset held for only %0d edges", core_reset_edges - edges));
  endtask

  task automatic ring_reset(real length_ns);
    rst_ring_n = 1'b0;
    #(length_ns);
    rst_ring_n = 1'b1;
  endtask

  task automatic wait_idle(int limit);
    logic [31:0] status;
    for (int i = 0; i < limit; i++) begin
      ring_read(REG_STATUS, status);
      if (!status[0])
        return;
      repeat (20)
        @(posedge clk_ring);
    end
    fail("core still busy");
  endtask

  // case runs

  // Run a case back to back and check every result and the counters
  task automatic run_case(string name, int first, int count, int limit);
    counters_t opening;
    counters_t closing;
    int adjacency;
    int vectors;
    int repeats;
    bit exact;
    load_case(name);
    if (count == 0)
      count = case_count - first;
    exact = case_ordered;
    set_ordered(case_ordered);
    read_counters(opening);
    clear_results();
    recall_sum = 0.0;
    recall_lowest = 1.0;
    recall_queries = 0;
    $display("run %s queries %0d to %0d, %s", name, first, first + count - 1, exact ? "ordered" : "pipelined");
    send_queries(first, count, exact);
    adjacency = 0;
    vectors = 0;
    repeats = 0;
    for (int i = 0; i < count; i++) begin
      wait_results(i + 1, limit);
      if (results.size() <= i)
        return;
      adjacency += result_adjacency[i];
      vectors += result_vectors[i];
      repeats += result_repeats[i];
    end
    read_counters(closing);

    // Compare the counters with what HBM served
    expect_equal({name, " QUERIES"}, closing.queries - opening.queries, count);
    expect_equal({name, " EXPANSIONS against adjacency reads"}, closing.expansions - opening.expansions, adjacency);
    expect_equal({name, " DISTANCES against vector reads"}, closing.distances - opening.distances, vectors);
    expect_equal({name, " RSP_ERRORS"}, closing.rsp_errors - opening.rsp_errors, 0);
    if (closing.cycles == opening.cycles)
      fail("CYCLES did not advance");
    $display("  %0d queries: expansions %0d, distances %0d, denied %0d, repeated expansions %0d, recall %.3f (lowest %.3f)",
             count, closing.expansions - opening.expansions, closing.distances - opening.distances,
             closing.denied - opening.denied, repeats, recall_sum / recall_queries, recall_lowest);

    // Hold the whole case to the model's figures
    if (exact && first == 0 && count == case_count) begin
      expect_equal({name, " expansions"}, closing.expansions - opening.expansions, case_info[3]);
      expect_equal({name, " distances"}, closing.distances - opening.distances, case_info[4]);
      expect_equal({name, " denied claims"}, closing.denied - opening.denied, case_info[5]);
      expect_equal({name, " repeated expansions"}, repeats, case_info[6]);
    end
    if (!exact && case_info[7] != 0 && recall_sum / recall_queries * 1000.0 < real'(case_info[7]))
      fail($sformatf("%s mean recall %.3f below the floor of %.3f", name, recall_sum / recall_queries,
                     real'(case_info[7]) / 1000.0));
  endtask

  // Run one query alone in its case's mode and check it
  task automatic run_one(string name, int q);
    logic [31:0] value;
    load_case(name);
    ring_read(REG_CONTROL, value);
    if (value[0] != case_ordered)
      set_ordered(case_ordered);
    clear_results();
    queue_query(q, case_ordered);
    wait_results(1, 60000);
  endtask

  // tests

  task automatic test_workload();
    counters_t opening;
    counters_t closing;
    longint cycles;
    real figure;
    load_case("workload");
    set_ordered(1'b0);
    read_counters(opening);
    first_accept_cycle = -1;
    run_case("workload", 0, 0, 60000);
    read_counters(closing);
    cycles = last_result_cycle - first_accept_cycle + 1;
    figure = 1000.0 * real'(closing.distances - opening.distances) / real'(cycles);
    $display("workload: %0d distances and %0d expansions in %0d cycles, k = %.2f",
             closing.distances - opening.distances, closing.expansions - opening.expansions, cycles,
             real'(closing.distances - opening.distances) / real'(closing.expansions - opening.expansions));
    $display("FIGURE distances_per_kcycle %.1f", figure);
    if (figure < 700.0)
      $display("workload: %.1f distances per kcycle is below the goal of 700", figure);
  endtask

  task automatic test_ordered();
    run_case("ordered1", 0, 0, 60000);
    run_case("ordered8", 0, 0, 60000);
  endtask

  // Give the result of a query with budget 1 and one entry point in every partition
  // Every partition scores the entry point and one of them expands it. The beam keeps the 16 best of the entry point
  // and the neighbors in range, and sends the ones in range among them.
  function automatic result_t single_expansion(int q, logic [31:0] entry, logic [31:0] neighbors [$]);
    logic [255:0] header;
    logic [31:0]  lo;
    logic [31:0]  hi;
    logic [31:0]  entry_attribute;
    logic [55:0]  keys [$];
    result_t      expected;
    int           count;
    header = case_queries[7 * q];
    lo = header[63:32];
    hi = header[95:64];
    entry_attribute = case_queries[7 * q + 2][31:0];
    keys.push_back({distance_of(q, entry), entry});
    foreach (neighbors[i])
      if (lo <= attribute_of[neighbors[i]] && attribute_of[neighbors[i]] <= hi)
        keys.push_back({distance_of(q, neighbors[i]), neighbors[i]});
    keys.sort();
    for (int i = 0; i < 16; i++)
      expected[i] = EMPTY;
    count = 0;
    for (int i = 0; i < keys.size() && i < 16; i++)
      if (keys[i][31:0] != entry || lo <= entry_attribute && entry_attribute <= hi) begin
        expected[count] = {8'd0, keys[i]};
        count++;
      end
    return expected;
  endfunction

  // Filter the entry point's early adjacency record with the interval of its own query
  // Query A keeps every neighbor of the entry point and query B none. B holds back its last beat until the record
  // has returned, which the query stream allows, so a partition that still filtered with A's interval would report
  // the neighbors.
  task automatic early_entry_list();
    logic [31:0] entry;
    logic [31:0] split;
    logic [31:0] neighbors [$];
    int first;
    load_case("pipelined");
    entry = 32'h0000_0100;
    split = attribute_of[entry];

    // Write the directed record
    for (int node = 0; node < NODES && neighbors.size() < 32; node++)
      if (node != entry && attribute_known[node] && attribute_of[node] < split)
        neighbors.push_back(node);
    patch_record(DIRECTED_BASE, entry, neighbors);

    // Build queries A and B
    first = case_count;
    for (int k = 0; k < 2; k++) begin
      logic [255:0] header;
      int q;
      q = first + k;
      header = case_queries[0];
      header[31:16] = 16'd1;
      header[63:32] = k == 0 ? 32'h0000_0000 : split;
      header[95:64] = k == 0 ? split - 1 : 32'hFFFF_FFFF;
      header[127:96] = DIRECTED_BASE;
      case_queries[7 * q] = header;
      case_queries[7 * q + 1] = {8{entry}};
      case_queries[7 * q + 2] = {8{split}};
      for (int j = 3; j < 7; j++)
        case_queries[7 * q + j] = case_queries[j];
      for (int i = 0; i < 16; i++)
        case_exhaustive[16 * q + i] = EMPTY;
    end

    // Send A, then a late B
    $display("pipelined: early entry-point record, node %0d with attribute %h", entry, split);
    set_ordered(1'b0);
    clear_results();
    queue_query(first, 1'b0);
    wait_results(1, 20000);
    last_beat_gap = 300;
    queue_query(first + 1, 1'b0);
    wait_results(2, 20000);
    last_beat_gap = 0;
    if (results.size() < 2)
      return;

    // Compare both results
    for (int k = 0; k < 2; k++) begin
      result_t expected;
      checks++;
      expected = single_expansion(first + k, entry, neighbors);
      for (int i = 0; i < 16; i++)
        if (results[k][i] !== expected[i]) begin
          fail($sformatf("early entry-point query %s beat %0d is %h, expected %h", k == 0 ? "A" : "B", i,
                         results[k][i], expected[i]));
          break;
        end
    end
    expect_equal("lists read for query B", result_adjacency[1], 1);
    expect_equal("vectors read for query B", result_vectors[1], 8);
  endtask

  task automatic test_pipelined();
    run_case("pipelined", 0, 0, 60000);

    // Repeat with HBM stalls and a random result_tready
    $display("pipelined: HBM stalls and random result_tready");
    hbm_stalls = 1'b1;
    ready_mode = 1;
    run_case("pipelined", 0, 0, 60000);
    hbm_stalls = 1'b0;
    ready_mode = 0;

    early_entry_list();
  endtask

  task automatic test_edge_cases();
    run_case("edge", 0, 0, 60000);
    hbm_jitter = 1'b0;
    run_case("edge", 3, 1, 60000);
    hbm_jitter = 1'b1;
  endtask

  // Count the vectors that one expansion of an entry point reads, by the visited-set rules
  function automatic int expected_vectors(int q, logic [31:0] entry);
    logic [255:0] header;
    logic [31:0]  held [256][$];
    int           count;
    header = case_queries[7 * q];
    held[visited_index(entry)].push_back(entry);
    count = 1;
    for (int beat = 0; beat < 8; beat++) begin
      logic [255:0] word;
      word = hbm.image[header[127:96] / 32 + 8 * entry + beat];
      for (int m = 0; m < 4; m++) begin
        logic [31:0] node;
        logic [31:0] attribute;
        logic [7:0]  index;
        bit          seen;
        node = word[64 * m +: 32];
        attribute = word[64 * m + 32 +: 32];
        if (node == NO_NODE || attribute < header[63:32] || attribute > header[95:64])
          continue;
        index = visited_index(node);
        seen = 1'b0;
        foreach (held[index][k])
          seen |= held[index][k] == node;
        if (seen)
          continue;
        if (held[index].size() < 4)
          held[index].push_back(node);
        count++;
      end
    end
    return count;
  endfunction

  // Rotate the first query's entry points so that every partition expands both collision hubs once
  task automatic collide_hubs();
    int first;
    first = case_count;
    for (int p = 0; p < 8; p++) begin
      logic [255:0] header;
      int q;
      q = first + p;
      header = case_queries[0];
      header[31:16] = 16'd1;
      case_queries[7 * q] = header;
      for (int r = 0; r < 8; r++) begin
        case_queries[7 * q + 1][32 * r +: 32] = case_queries[1][32 * ((r + 8 - p) % 8) +: 32];
        case_queries[7 * q + 2][32 * r +: 32] = case_queries[2][32 * ((r + 8 - p) % 8) +: 32];
      end
      for (int j = 3; j < 7; j++)
        case_queries[7 * q + j] = case_queries[j];
      for (int i = 0; i < 16; i++)
        case_exhaustive[16 * q + i] = EMPTY;
    end
    set_ordered(1'b0);
    for (int p = 0; p < 8; p++) begin
      int q;
      q = first + p;
      $display("collide: hubs %0d and %0d in partitions %0d and %0d", case_queries[1][31:0], case_queries[1][63:32],
               p, (p + 1) % 8);
      clear_results();
      queue_query(q, 1'b0);
      wait_results(1, 20000);
      for (int r = 0; r < 8; r++) begin
        logic [31:0] entry;
        entry = case_queries[7 * q + 1][32 * r +: 32];
        expect_equal($sformatf("vectors read by partition %0d", r), partition_vectors[r],
                     expected_vectors(q, entry));
        expect_equal($sformatf("lists read by partition %0d", r), partition_lists[r], 1);
      end
    end
  endtask

  // Copy every record to ALIAS_BASE with the mask set in each neighbor ID
  task automatic alias_records(logic [31:0] mask);
    for (int node = 0; node < NODES; node++) begin
      for (int beat = 0; beat < 8; beat++) begin
        logic [255:0] word;
        word = hbm.image[8 * node + beat];
        for (int m = 0; m < 4; m++)
          if (word[64 * m +: 32] != NO_NODE)
            word[64 * m +: 32] = word[64 * m +: 32] | mask;
        hbm.image[ALIAS_BASE / 32 + 8 * node + beat] = word;
      end
    end
  endtask

  // Repeat queries of a case with the mask set in every node ID
  // The mask sets bits above the graph's 11-bit IDs, and its three high bytes XOR to zero, so no visited index
  // moves and every set, verdict and result stays the same but for those bits. Both bases are moved back by the
  // mask's own offset, so each address wraps modulo 2^32 to the same record or vector.
  task automatic run_aliased(string name, int first, int count, logic [31:0] mask);
    int start;
    load_case(name);
    start = case_count + 8;
    alias_records(mask);
    for (int i = 0; i < count; i++) begin
      logic [255:0] header;
      int q;
      int a;
      q = first + i;
      a = start + i;
      header = case_queries[7 * q];
      header[127:96] = ALIAS_BASE - (mask << 8);
      header[159:128] = header[159:128] - (mask << 7);
      case_queries[7 * a] = header;
      for (int p = 0; p < 8; p++)
        case_queries[7 * a + 1][32 * p +: 32] = case_queries[7 * q + 1][32 * p +: 32] | mask;
      for (int j = 2; j < 7; j++)
        case_queries[7 * a + j] = case_queries[7 * q + j];
      for (int j = 0; j < 16; j++) begin
        logic [63:0] expected;
        logic [63:0] reference;
        expected = case_expected[16 * q + j];
        reference = case_exhaustive[16 * q + j];
        if (!expected[63])
          expected[31:0] = expected[31:0] | mask;
        if (!reference[63])
          reference[31:0] = reference[31:0] | mask;
        case_expected[16 * a + j] = expected;
        case_exhaustive[16 * a + j] = reference;
      end
    end
    $display("%s: queries %0d to %0d with node IDs ORed with %h", name, first, first + count - 1, mask);
    alias_high = mask;
    run_case(name, start, count, 60000);
    alias_high = '0;
  endtask

  function automatic logic [31:0] node_at(logic [7:0] index, int high);
    return {21'd0, 3'(high), index ^ 8'(high)};
  endfunction

  // Replace the record of a node at a base
  task automatic patch_record(logic [31:0] base, logic [31:0] node, logic [31:0] neighbors [$]);
    for (int beat = 0; beat < 8; beat++) begin
      logic [255:0] word;
      for (int m = 0; m < 4; m++) begin
        logic [31:0] neighbor;
        neighbor = 4 * beat + m < neighbors.size() ? neighbors[4 * beat + m] : NO_NODE;
        word[64 * m +: 64] = {neighbor == NO_NODE ? 32'd0 : attribute_of[neighbor], neighbor};
      end
      hbm.image[base / 32 + 8 * node + beat] = word;
    end
  endtask

  // Look a node up again while its word sits four writes deep in the pending table
  // Eight back-to-back lookups put the word that deep: the node, four new nodes of other sets, two of those again,
  // which hold off the writes without adding entries, and the node once more. Partition 0 leaves the word in
  // way 0. Partition 1 first fills way 0 with its entry point and a neighbor, so the word goes to way 1, and it
  // expands that neighbor second.
  task automatic deep_bypass();
    logic [31:0] entries [8];
    logic [31:0] first [$];
    logic [31:0] filled [$];
    logic [31:0] second [$];
    logic [255:0] header;
    int q;
    load_case("collide");
    q = case_count + 8;
    for (int p = 0; p < 8; p++)
      entries[p] = case_queries[1][32 * p +: 32];
    entries[0] = node_at(8'h30, 0);
    entries[1] = node_at(8'h55, 0);
    first = '{node_at(8'h11, 1), node_at(8'h22, 1), node_at(8'h33, 1), node_at(8'h44, 1), node_at(8'h33, 2),
              node_at(8'h44, 1), node_at(8'h33, 1), node_at(8'h11, 1)};
    filled = '{node_at(8'h55, 1)};
    second = '{node_at(8'h55, 2), node_at(8'h66, 1), node_at(8'h77, 1), node_at(8'h88, 1), node_at(8'h77, 2),
               node_at(8'h88, 1), node_at(8'h77, 1), node_at(8'h55, 2)};
    alias_records('0);
    patch_record(ALIAS_BASE, entries[0], first);
    patch_record(ALIAS_BASE, entries[1], filled);
    patch_record(ALIAS_BASE, filled[0], second);
    header = case_queries[0];
    header[31:16] = 16'd2;
    header[63:32] = 32'h0000_0000;
    header[95:64] = 32'hFFFF_FFFF;
    header[127:96] = ALIAS_BASE;
    case_queries[7 * q] = header;
    for (int p = 0; p < 8; p++) begin
      case_queries[7 * q + 1][32 * p +: 32] = entries[p];
      case_queries[7 * q + 2][32 * p +: 32] = attribute_of[entries[p]];
    end
    for (int j = 3; j < 7; j++)
      case_queries[7 * q + j] = case_queries[j];
    for (int i = 0; i < 16; i++)
      case_exhaustive[16 * q + i] = EMPTY;
    $display("collide: nodes %0d and %0d looked up again four pending writes deep", first[0], second[0]);
    set_ordered(1'b1);
    clear_results();
    queue_query(q, 1'b0);
    wait_results(1, 20000);
    expect_equal("lists read by partition 0", partition_lists[0], 2);
    expect_equal("lists read by partition 1", partition_lists[1], 2);
  endtask

  task automatic test_collide();
    run_case("collide", 0, 0, 60000);
    collide_hubs();
    deep_bypass();

    // Set the high bits of every visited tag in two halves
    run_aliased("collide", 0, 4, 32'h07FF_F800);
    run_aliased("collide", 0, 4, 32'hFF07_F800);
  endtask

  // Send a ring packet without judging it, for writes that a reset may cut
  task automatic ring_write_loose(logic [15:0] address, logic [31:0] value);
    logic [31:0] command_out;
    logic [31:0] data_out;
    int words;
    ring_packet(command(2'b01, 6'd0, address), value, command_out, data_out, words);
  endtask

  // Wait for the clk_ring edge that samples the next command word
  task automatic wait_command_edge();
    int start;
    start = ring_commands;
    wait (ring_commands != start);
    @(posedge clk_ring);
  endtask

  // Abort whatever query is in flight and start the next one inside the reset
  task automatic core_reset_with_query(real length_ns, string name, int q);
    abort_queries = 1'b1;
    fork
      core_reset(length_ns);
      begin
        repeat (2)
          @(negedge clk_core);
        load_case(name);
        clear_results();
        abort_queries = 1'b0;
        queue_query(q, 1'b1);
      end
    join
  endtask

  task automatic test_resets();
    logic [31:0] value;
    logic [31:0] command_out;
    logic [31:0] data_out;
    logic [63:0] captured;
    int words;
    bit seen_beat;

    // Reset the core with HBM bursts in flight
    $display("resets: rst_core_n with reads outstanding");
    load_case("ordered8");
    set_ordered(1'b1);
    clear_results();
    send_queries(0, 1, case_ordered);
    seen_beat = 1'b0;
    while (!(outstanding >= 12 && seen_beat)) begin
      @(posedge clk_core);
      seen_beat = (rvalid & rready) != 0;
    end
    repeat ($urandom_range(7, 0))
      @(posedge clk_core);
    #($urandom_range(1000, 1) / 1000.0);
    $display("  reset at cycle %0d with %0d bursts outstanding", core_cycle, outstanding);
    fork
      core_reset_with_query(40.0 + $urandom_range(40, 0), "ordered1", 0);
      begin
        // Keep the ring working during the core reset
        #(5.0);
        ring_read(REG_CONTROL, value);
        expect_equal("CONTROL during a core reset", value, 1);
        ring_read(REG_ID, value);
        expect_equal("ID during a core reset", value, IDCODE);
      end
    join
    ring_read(REG_QUERIES, value);
    expect_equal("QUERIES after the core reset", value, 0);
    wait_results(1, 60000);
    $display("  query offered from the first cycle after release matches the model");

    // Reset the core while result beats are held
    $display("resets: rst_core_n during the result");
    load_case("edge");
    clear_results();
    ready_hold = 1'b1;
    send_queries(3, 1, case_ordered);
    while (!result_tvalid)
      @(posedge clk_core);
    repeat (30)
      @(posedge clk_core);
    ready_hold = 1'b0;
    ready_mode = 1;
    while (partial.size() < 3)
      @(posedge clk_core);
    core_reset_with_query(40.0, "edge", 5);
    wait_results(1, 60000);
    ready_mode = 0;

    // Reset the core between query beats
    $display("resets: rst_core_n inside a query packet");
    clear_results();
    send_queries(1, 1, case_ordered);
    while (!(query_tvalid && query_tdata == case_queries[7 * 1 + 3]))
      @(posedge clk_core);
    core_reset_with_query(40.0, "edge", 2);
    wait_results(1, 60000);

    // Reset the ring with a query and a packet in flight
    $display("resets: rst_ring_n in mid-traffic");
    load_case("ordered1");
    clear_results();
    send_queries(1, 1, case_ordered);
    repeat (400)
      @(posedge clk_core);
    fork
      ring_write_loose(REG_CONTROL, 32'h1);
      begin
        wait_command_edge();
        #(2.0);
        ring_reset(40.0 + $urandom_range(20, 0));
      end
    join

    // Offer a packet from the first, second and third ring edge after release
    for (int edge_number = 1; edge_number <= 3; edge_number++) begin
      @(posedge clk_ring);
      #(1.0);
      ring_reset(40.0);
      repeat (edge_number - 1)
        @(posedge clk_ring);
      ring_packet(command(2'b10, 6'd0, REG_CONTROL), command(2'b10, 6'd0, REG_ID), command_out, data_out, words);
      checks++;
      if (edge_number < 3 && !(words == 0 || words == 1 && command_out == command(2'b10, 6'd0, REG_ID)))
        fail($sformatf("packet from ring edge %0d after reset gave %0d words, %h", edge_number, words, command_out));
      if (edge_number == 3 && !(words == 2 && command_out == command(2'b11, 6'd0, REG_CONTROL) && data_out == 0))
        fail($sformatf("packet from ring edge 3 after reset gave %0d words, %h %h", words, command_out, data_out));
      ring_read(REG_ID, value);
      expect_equal($sformatf("ID read after the packet from edge %0d", edge_number), value, IDCODE);
    end
    ring_read(REG_CONTROL, value);
    expect_equal("CONTROL after rst_ring_n", value, 0);
    wait_results(1, 60000);
    $display("  query across the ring reset matches the model");

    // Reset the TAP in the middle of a scan, with core and ring traffic
    $display("resets: trst_n in mid-traffic");
    load_case("ordered1");
    set_ordered(1'b1);
    clear_results();
    send_queries(0, 1, case_ordered);
    tap_idle();
    tap_instruction(IR_BYPASS);
    fork
      tap_dr(64, 64'h0123_4567_89AB_CDEF, captured);
      begin
        repeat (20)
          @(posedge tck);
        tap_reset_pulse(1'b0);
      end
      begin
        for (int i = 0; i < 8; i++) begin
          ring_read(REG_ID, value);
          expect_equal("ID during trst_n", value, IDCODE);
        end
      end
    join
    tap_reset_pulse(1'b1);
    wait_results(1, 60000);
  endtask

  // Each reset at its minimum length, stepped through a CONTROL write
  task automatic test_reset_lengths();
    string kinds [4] = '{"rst_core_n", "rst_ring_n", "trst_n", "all three"};
    int cheap [3] = '{1, 2, 5};
    logic [31:0] value;
    logic [31:0] control;
    control = 0;
    load_case("edge");
    for (int kind = 0; kind < 4; kind++) begin
      bit core;
      bit ring;
      bit tap;
      core = kind == 0 || kind == 3;
      ring = kind == 1 || kind == 3;
      tap = kind == 2 || kind == 3;
      $display("reset_lengths: %s", kinds[kind]);
      for (int offset = 0; offset < (tap && !core ? 4 : 13); offset++) begin
        logic [31:0] written;
        written = control ^ 32'h1;

        // Start a query from a random point
        clear_results();
        send_queries(cheap[$urandom_range(2, 0)], 1, 1'b0);
        repeat ($urandom_range(300, 20))
          @(posedge clk_core);

        // Step the resets through the write and its crossing
        abort_queries = core;
        fork
          ring_write_loose(REG_CONTROL, written);
          begin
            wait_command_edge();
            #(1.25 * offset + $urandom_range(1000, 1) / 1000.0);
            fork
              if (core) core_reset(40.0);
              if (ring) ring_reset(40.0);
              if (tap) begin
                tms = 1'b1;
                trst_n = 1'b0;
                #(20.0);
                trst_n = 1'b1;
              end
            join
          end
        join
        abort_queries = 1'b0;
        repeat (4)
          @(posedge clk_ring);
        control = ring ? 0 : written;
        ring_read(REG_CONTROL, value);
        expect_equal($sformatf("CONTROL after %s at step %0d", kinds[kind], offset), value, control);
        if (!core)
          wait_results(1, 60000);
        wait_idle(200);
      end

      // Check the block whole after the series
      if (control == 0)
        set_ordered(1'b1);
      control = 1;
      run_one("edge", 3);
      tap_idle();
      tap_instruction(IR_IDCODE);
    end
  endtask

  task automatic test_backpressure();
    counters_t opening;
    counters_t closing;
    int sent;

    // Hold the result for a long time with HBM stalls, in ordered mode
    $display("backpressure: result_tready held low, HBM stalls");
    hbm_stalls = 1'b1;
    load_case("ordered8");
    set_ordered(1'b1);
    clear_results();
    ready_hold = 1'b1;
    send_queries(0, 2, case_ordered);
    while (!result_tvalid)
      @(posedge clk_core);
    repeat (3000)
      @(posedge clk_core);
    checks++;
    if (results.size() != 0 || partial.size() != 0)
      fail("result beats moved while result_tready was low");
    ready_hold = 1'b0;
    ready_mode = 1;
    for (int i = 0; i < 2; i++) begin
      wait_results(i + 1, 80000);
    end
    $display("  both queries match the model");

    // Mark some response beats as errors
    $display("backpressure: RRESP errors");
    load_case("pipelined");
    set_ordered(1'b0);
    read_counters(opening);
    clear_results();
    sent = error_beats_sent;
    send_queries(0, 1, case_ordered);
    repeat (400)
      @(posedge clk_core);
    hbm_error_beats = error_beats_sent + 6;
    wait_results(1, 80000);
    read_counters(closing);
    expect_equal("RSP_ERRORS", closing.rsp_errors - opening.rsp_errors, error_beats_sent - sent);
    expect_equal("QUERIES with errors", closing.queries - opening.queries, 1);
    hbm_stalls = 1'b0;
    ready_mode = 0;

    // Fail one beat of every fourth adjacency record, which must then give no neighbors
    $display("backpressure: failed adjacency records");
    recall_floors = 1'b0;
    read_counters(opening);
    clear_results();
    sent = error_beats_sent;
    hbm_adjacency_errors = 4;
    send_queries(1, 1, case_ordered);
    wait_results(1, 60000);
    hbm_adjacency_errors = 0;
    read_counters(closing);
    $display("  %0d beats failed", error_beats_sent - sent);
    expect_equal("RSP_ERRORS of failed records", closing.rsp_errors - opening.rsp_errors, error_beats_sent - sent);
    expect_equal("QUERIES with failed records", closing.queries - opening.queries, 1);
    recall_floors = 1'b1;
  endtask

  task automatic test_ring();
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] command_out;
    logic [31:0] data_out;
    logic [15:0] registers [9] = '{REG_ID, REG_CONTROL, REG_STATUS, REG_QUERIES, REG_DISTANCES, REG_EXPANSIONS,
                                   REG_DENIED, REG_RSP_ERRORS, REG_CYCLES};
    int words;
    int vectors_start;
    longint start_cycle;
    realtime sampled;

    // Read every register once the reset sweep is over
    $display("ring: registers");
    wait_idle(200);
    for (int i = 0; i < 9; i++) begin
      ring_read(registers[i], value);
      $display("  register %h reads %h", registers[i], value);
      case (registers[i])
        REG_ID: expect_equal("ID", value, IDCODE);
        REG_CONTROL: expect_equal("CONTROL after reset", value, 0);
        REG_STATUS: expect_equal("STATUS when idle", value, 0);
        REG_CYCLES: ;
        default: expect_equal($sformatf("counter %h after reset", registers[i]), value, 0);
      endcase
    end

    // Write CONTROL and the read-only registers
    ring_write(REG_CONTROL, 32'hFFFF_FFFF);
    ring_read(REG_CONTROL, value);
    expect_equal("CONTROL after writing all ones", value, 1);
    ring_write(REG_CONTROL, 32'h0);
    ring_read(REG_CONTROL, value);
    expect_equal("CONTROL after writing 0", value, 0);
    ring_write(REG_ID, 32'h0);
    ring_read(REG_ID, value);
    expect_equal("ID after a write", value, IDCODE);
    ring_write(REG_QUERIES, 32'h55);
    ring_read(REG_QUERIES, value);
    expect_equal("QUERIES after a write", value, 0);
    ring_write(16'h0024, 32'h1);
    ring_read(16'h0024, value);
    expect_equal("unmapped address 0x24", value, 0);
    ring_read(16'hFFFC, value);
    expect_equal("unmapped address 0xFFFC", value, 0);

    // Forward packets for other nodes and words that are not requests
    $display("ring: forwarding");
    ring_packet(command(2'b10, 6'd5, REG_ID), 32'h1234_5678, command_out, data_out, words);
    checks++;
    if (words != 2 || command_out != command(2'b10, 6'd4, REG_ID) || data_out != 32'h1234_5678)
      fail($sformatf("read for hop 5 left as %h %h", command_out, data_out));
    ring_packet(command(2'b01, 6'd1, REG_CONTROL), 32'h1, command_out, data_out, words);
    checks++;
    if (words != 2 || command_out != command(2'b01, 6'd0, REG_CONTROL) || data_out != 32'h1)
      fail($sformatf("write for hop 1 left as %h %h", command_out, data_out));
    ring_read(REG_CONTROL, value);
    expect_equal("CONTROL after a write for another node", value, 0);
    ring_packet(command(2'b11, 6'd0, REG_CONTROL), 32'hCAFE_0001, command_out, data_out, words);
    checks++;
    if (words != 2 || command_out != command(2'b11, 6'd0, REG_CONTROL) || data_out != 32'hCAFE_0001)
      fail($sformatf("read response left as %h %h", command_out, data_out));
    ring_packet(command(2'b11, 6'd3, REG_STATUS), 32'hCAFE_0002, command_out, data_out, words);
    checks++;
    if (words != 2 || command_out != command(2'b11, 6'd3, REG_STATUS) || data_out != 32'hCAFE_0002)
      fail($sformatf("read response with hop 3 left as %h %h", command_out, data_out));
    ring_packet(command(2'b00, 6'd2, REG_CONTROL), 32'h1, command_out, data_out, words);
    checks++;
    if (words != 2 || command_out != command(2'b00, 6'd2, REG_CONTROL) || data_out != 32'h1)
      fail($sformatf("consumed packet with hop 2 left as %h %h", command_out, data_out));
    ring_packet(command(2'b00, 6'd0, REG_CONTROL), 32'h1, command_out, data_out, words);
    checks++;
    if (words != 2 || command_out != command(2'b00, 6'd0, REG_CONTROL) || data_out != 32'h1)
      fail($sformatf("consumed packet left as %h %h", command_out, data_out));
    ring_read(REG_CONTROL, value);
    expect_equal("CONTROL after passing packets", value, 0);

    // Start a query 4 cycles after the write of CONTROL, which must then apply
    $display("ring: CONTROL write against a query start");
    load_case("ordered1");
    clear_results();
    fork
      ring_write(REG_CONTROL, 32'h1);
      begin
        wait_command_edge();
        @(posedge clk_ring);
        sampled = $realtime;
        start_cycle = core_cycle;
        while (core_cycle < start_cycle + 4)
          @(negedge clk_core);
        queue_query(1, 1'b0);
      end
    join
    wait_results(1, 60000);
    $display("  query accepted %.2f ns after the edge that sampled the write", last_accept_time - sampled);
    checks++;
    if (last_accept_time - sampled >= 5.0 && results.size() > 0)
      for (int i = 0; i < 16; i++)
        if (results[0][i] !== case_expected[16 * 1 + i])
          fail($sformatf("query after the CONTROL write is not in ordered mode (beat %0d)", i));

    // Write CONTROL as the query starts, where either value may apply
    clear_results();
    fork
      ring_write(REG_CONTROL, 32'h0);
      begin
        wait_command_edge();
        @(posedge clk_ring);
        queue_query(0, 1'b0);
      end
    join
    wait_results(1, 60000);

    // Read counters while they move
    $display("ring: counter snapshots during a query");
    load_case("pipelined");
    clear_results();
    vectors_start = vector_total;
    ring_read(REG_DISTANCES, previous);
    send_queries(2, 1, case_ordered);
    while (results.size() == 0) begin
      ring_read(REG_DISTANCES, value);
      checks++;
      if (value < previous || value - previous > vector_total - vectors_start)
        fail($sformatf("DISTANCES read %0d after %0d, with %0d vectors served", value, previous,
                       vector_total - vectors_start));
      ring_read(REG_STATUS, value);
      if (results.size() == 0 && vector_total != vectors_start)
        expect_equal("STATUS busy during a query", value[0], 1);
    end
    repeat (10)
      @(posedge clk_ring);
    ring_read(REG_DISTANCES, value);
    expect_equal("DISTANCES 10 ring cycles after the result", value - previous, vector_total - vectors_start);
    ring_read(REG_QUERIES, value);
    expect_equal("QUERIES", value, 3);
    ring_read(REG_STATUS, value);
    expect_equal("STATUS after the query", value, 0);
  endtask

  task automatic check_modes(bit test_mode, bit bist_mode);
    logic [63:0] captured;
    tap_instruction(IR_SCAN_MODE);
    tap_dr(1, {63'd0, test_mode}, captured);
    expect_equal("test_mode captured by SCAN_MODE", captured[0], test_mode);
    tap_instruction(IR_MBIST);
    tap_dr(1, {63'd0, bist_mode}, captured);
    expect_equal("bist_mode captured by MBIST", captured[0], bist_mode);
  endtask

  // Walk the pause states of both scans from Run-Test/Idle
  task automatic tap_pauses();
    logic [31:0] shifted;
    logic [63:0] captured;
    bit quiet;
    $display("tap: scans through Pause-IR and Pause-DR");

    // Load IDCODE with a pause after the third bit
    tap_push(1'b1, 1'b0);
    tap_push(1'b1, 1'b0);
    tap_push(1'b0, 1'b0);
    tap_push(1'b0, 1'b0);
    for (int i = 0; i < 3; i++)
      tap_push(i == 2, IR_IDCODE[i]);
    tap_push(1'b0, 1'b0);
    tap_push(1'b0, 1'b0);
    tap_push(1'b1, 1'b0);
    tap_push(1'b0, 1'b0);
    tap_push(1'b1, IR_IDCODE[3]);
    tap_push(1'b1, 1'b0);
    tap_push(1'b0, 1'b0);
    tap_scan();
    expect_equal("IR captured through Pause-IR", {tap_tdo[11], tap_tdo[6], tap_tdo[5], tap_tdo[4]}, 4'b0101);
    quiet = 1'b1;
    for (int i = 7; i <= 10; i++)
      quiet &= !tap_tdo[i];
    checks++;
    if (!quiet)
      fail("tdo high in Exit1-IR, Pause-IR or Exit2-IR");

    // Shift IDCODE through Exit1-DR and Pause-DR, before the first bit and after bit 15
    tap_push(1'b1, 1'b0);
    tap_push(1'b0, 1'b0);
    tap_push(1'b1, 1'b0);
    tap_push(1'b0, 1'b0);
    tap_push(1'b1, 1'b0);
    tap_push(1'b0, 1'b0);
    for (int i = 0; i < 16; i++)
      tap_push(i == 15, 1'b0);
    tap_push(1'b0, 1'b0);
    tap_push(1'b0, 1'b0);
    tap_push(1'b1, 1'b0);
    tap_push(1'b0, 1'b0);
    for (int i = 16; i < 32; i++)
      tap_push(i == 31, 1'b0);
    tap_push(1'b1, 1'b0);
    tap_push(1'b0, 1'b0);
    tap_scan();
    for (int i = 0; i < 32; i++)
      shifted[i] = tap_tdo[i < 16 ? 6 + i : 10 + i];
    expect_equal("IDCODE shifted through Pause-DR", shifted, IDCODE);
    quiet = 1'b1;
    for (int i = 2; i < 6; i++)
      quiet &= !tap_tdo[i] && !tap_tdo[20 + i];
    checks++;
    if (!quiet)
      fail("tdo high in Exit1-DR, Pause-DR or Exit2-DR");

    // Update the IR straight from Capture-IR, which loads 0101 and selects BYPASS
    tap_push(1'b1, 1'b0);
    tap_push(1'b1, 1'b0);
    tap_push(1'b0, 1'b0);
    tap_push(1'b1, 1'b0);
    tap_push(1'b1, 1'b0);
    tap_push(1'b0, 1'b0);
    tap_scan();
    tap_dr(16, 64'hFFFF, captured);
    expect_equal("BYPASS after an IR update with no shift", captured[15:0], 16'hFFFE);
  endtask

  task automatic test_tap();
    logic [63:0] captured;
    logic [63:0] status;
    logic [31:0] value;
    logic [3:0] undefined [3] = '{4'b0000, 4'b1010, 4'b0110};
    bit quiet;

    // Follow tms from the first edge after trst_n
    $display("tap: IDCODE from the first edge after trst_n");
    tap_reset_pulse(1'b1);
    tap_idle();
    for (int i = 0; i < 4; i++)
      tap_push(1'b0, 1'b1);
    tap_scan();
    quiet = 1'b1;
    foreach (tap_tdo[i])
      quiet &= !tap_tdo[i];
    checks++;
    if (!quiet)
      fail("tdo high in Run-Test/Idle");

    // Check each instruction
    $display("tap: instructions");
    tap_instruction(IR_IDCODE);
    tap_dr(32, '0, captured);
    expect_equal("IDCODE", captured[31:0], IDCODE);
    tap_instruction(IR_BYPASS);
    tap_dr(32, 64'hA5C3_0F96, captured);
    expect_equal("BYPASS", captured[31:0], 32'h4B86_1F2C);
    foreach (undefined[i]) begin
      tap_instruction(undefined[i]);
      tap_dr(16, 64'hFFFF, captured);
      expect_equal($sformatf("undefined code %b as BYPASS", undefined[i]), captured[15:0], 16'hFFFE);
    end
    check_modes(1'b0, 1'b0);
    tap_status(status);
    expect_equal("STATUS busy when idle", status[50], 0);
    tap_pauses();

    // Set and clear test_mode, and check that MBIST clears it
    tap_instruction(IR_SCAN_MODE);
    tap_dr(1, 64'h1, captured);
    check_modes(1'b1, 1'b0);
    tap_instruction(IR_MBIST);
    tap_dr(1, 64'h1, captured);
    check_modes(1'b0, 1'b1);
    tap_instruction(IR_SCAN_MODE);
    tap_dr(1, 64'h1, captured);
    check_modes(1'b1, 1'b0);
    tap_instruction(IR_SCAN_MODE);
    tap_dr(1, 64'h0, captured);
    check_modes(1'b0, 1'b0);

    // Stop tck, then reset the TAP with a BIST run in progress
    $display("tap: trst_n with tck stopped during BIST");
    tap_instruction(IR_MBIST);
    tap_dr(1, 64'h1, captured);

    // Wait for the status snapshot, which may be ten ring cycles old
    repeat (12)
      @(posedge clk_ring);
    ring_read(REG_STATUS, value);
    expect_equal("ring STATUS running after MBIST", value[1], 1);
    @(negedge tck);
    tck_run = 1'b0;
    #(30.0);
    trst_n = 1'b0;
    #(20.0);
    trst_n = 1'b1;
    repeat (20)
      @(posedge clk_ring);
    ring_read(REG_STATUS, value);
    expect_equal("ring STATUS running after trst_n", value[1], 0);
    wait_idle(200);
    run_one("edge", 5);

    // Restart tck and check that both modes fell
    #(15.0);
    tck_run = 1'b1;
    tap_idle();
    check_modes(1'b0, 1'b0);

    // Do the same with test_mode set
    $display("tap: trst_n with tck stopped in scan mode");
    tap_instruction(IR_SCAN_MODE);
    tap_dr(1, 64'h1, captured);
    @(negedge tck);
    tck_run = 1'b0;
    #(30.0);
    trst_n = 1'b0;
    #(20.0);
    trst_n = 1'b1;
    run_one("edge", 3);
    #(15.0);
    tck_run = 1'b1;
    tap_idle();
    check_modes(1'b0, 1'b0);

    // Read busy during a query
    $display("tap: STATUS during a query");
    load_case("ordered1");
    set_ordered(1'b1);
    clear_results();
    send_queries(0, 1, case_ordered);
    repeat (200)
      @(posedge clk_core);
    tap_status(status);
    expect_equal("STATUS busy during a query", status[50], 1);
    wait_results(1, 60000);
  endtask

  // Run BIST through the TAP and wait for done
  task automatic bist_run(output logic [63:0] status);
    logic [63:0] captured;
    bit seen_running;
    tap_instruction(IR_MBIST);
    tap_dr(1, 64'h1, captured);
    seen_running = 1'b0;
    for (int poll = 0; poll < 20; poll++) begin
      tap_status(status);
      seen_running |= status[49];
      if (status[48] && !status[49])
        break;
    end
    checks++;
    if (!status[48])
      fail("BIST not done after 20 STATUS reads");
    if (!seen_running)
      $display("  BIST finished before the first STATUS read");
  endtask

  task automatic test_bist_epoch();
    logic [63:0] status;
    logic [63:0] captured;
    logic [31:0] value;

    // Run March C- on all 48 SRAMs
    $display("bist_epoch: BIST run");
    tap_idle();
    bist_run(status);
    expect_equal("BIST fail bits", status[47:0], 0);
    ring_read(REG_STATUS, value);
    expect_equal("ring STATUS done", value[2:1], 2'b10);

    // Reset the core during a second run, then start it again
    $display("bist_epoch: rst_core_n during BIST");
    tap_instruction(IR_MBIST);
    tap_dr(1, 64'h1, captured);
    repeat (500)
      @(posedge clk_core);
    core_reset(40.0);
    tap_status(status);
    expect_equal("STATUS done after a core reset", status[48], 0);
    expect_equal("STATUS running after a core reset", status[49], 0);
    check_modes(1'b0, 1'b1);
    bist_run(status);
    expect_equal("BIST fail bits after a restart", status[47:0], 0);

    // Leave BIST and send a query straight away
    $display("bist_epoch: query straight after BIST");
    load_case("epoch");
    set_ordered(1'b1);
    fork
      begin
        tap_instruction(IR_MBIST);
        tap_dr(1, 64'h0, captured);
      end
      run_one("epoch", 0);
    join

    // Run more queries than the epoch holds
    $display("bist_epoch: epoch wrap");
    run_case("epoch", 0, 0, 60000);

    // Revisit nodes at epochs 225 and 226, which set the top three epoch bits in every tag written
    $display("bist_epoch: revisits at epochs 225 and 226");
    run_case("epoch", 1, 221, 60000);
    run_case("collide", 0, 2, 60000);
  endtask

  // Tell whether an SRAM path contains one of the comma-separated names
  function automatic bit path_named(string path, string names);
    int start;
    start = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names[i] == ",") begin
        for (int j = 0; i > start && j + i - start <= path.len(); j++)
          if (path.substr(j, j + i - start - 1) == names.substr(start, i - 1))
            return 1'b1;
        start = i + 1;
      end
    end
    return 1'b0;
  endfunction

  // Run BIST with the SRAMs named by +sram_fault stuck at 0 in one bit
  task automatic test_bist_fault();
    logic [63:0] status;
    logic [63:0] captured;
    logic [47:0] expected;
    logic [31:0] value;
    string names;
    int column;
    expected = '0;
    if (!$value$plusargs("sram_fault=%s", names))
      names = "";
    if (!$value$plusargs("sram_fault_bit=%d", column))
      column = 0;
    for (int p = 0; p < 8; p++)
      for (int s = 0; s < 6; s++)
        expected[6 * p + s] = path_named($sformatf("gsu_tb.dut.u_partition_%0d.%s.u_macro", p, sram_units[s]), names);
    $display("bist_fault: bit %0d stuck at 0 in %s, expecting fail bits %h", column, names.len() > 0 ? names : "none",
             expected);
    tap_idle();
    bist_run(status);
    expect_equal("BIST fail bits with a planted fault", status[47:0], expected);
    ring_read(REG_STATUS, value);
    expect_equal("ring STATUS done", value[2:1], 2'b10);

    // Leave BIST and wait for the sweep
    tap_instruction(IR_MBIST);
    tap_dr(1, 64'h0, captured);
    wait_idle(200);
  endtask

  task automatic finish_run();
    #(100.0);
    errors += hbm_errors + port_errors;
    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  initial begin
    int unused;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "ordered";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    unused = $urandom(seed);
    $display("test %s, seed %0d, first draw %0d", test_name, seed, unused);
    case_name = "";
    #(0.1);
    gather_attributes();
    power_on();
    case (test_name)
      "workload": test_workload();
      "ordered": test_ordered();
      "pipelined": test_pipelined();
      "edge_cases": test_edge_cases();
      "collide": test_collide();
      "resets": test_resets();
      "reset_lengths": test_reset_lengths();
      "backpressure": test_backpressure();
      "ring": test_ring();
      "tap": test_tap();
      "bist_epoch": test_bist_epoch();
      "bist_fault": test_bist_fault();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
