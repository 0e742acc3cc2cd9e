// Fetch sequencer

module fetch_sequencer
  import gsu_pkg::*;
#(
  parameter int SIDE_BITS = NODE_BITS + 3
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [2:0]            partition_id,
  input  logic                  bist_mode,

  input  logic                  query_valid,
  input  logic [63:0]           query_data,
  input  logic                  query_last,

  output logic                  mem_req_valid,
  output logic [31:0]           mem_req_addr,
  output logic [7:0]            mem_req_len,
  output logic [TAG_BITS-1:0]   mem_req_tag,
  input  logic                  mem_req_ready,

  output logic                  claim_valid,
  output logic [NODE_BITS-1:0]  claim_node,
  input  logic                  claim_ready,
  input  logic                  grant_valid,
  input  logic                  grant_ok,
  output logic                  round_done,
  input  logic                  round_go,

  output logic                  result_valid,
  output logic [63:0]           result_data,
  output logic                  result_last,
  input  logic                  result_ready,

  output logic                  event_distance,
  output logic                  event_expansion,
  output logic                  busy,

  input  logic                  slot_done_valid,
  input  logic [3:0]            slot_done_tag,
  input  logic [3:0]            slot_done_slot,
  input  logic                  slot_done_error,

  output logic                  range_load,
  output logic [ATTR_BITS-1:0]  range_lo,
  output logic [ATTR_BITS-1:0]  range_hi,
  input  logic                  list_done_valid,
  input  logic [2:0]            list_done_list,
  input  logic [5:0]            list_done_count,
  input  logic                  list_done_error,
  output logic                  read_start_valid,
  output logic [2:0]            read_start_list,
  output logic [5:0]            read_start_count,
  input  logic                  read_start_ready,
  input  logic                  nb_valid,
  input  logic [NODE_BITS-1:0]  nb_node,
  input  logic                  nb_last,
  output logic                  nb_ready,

  output logic                  new_query,
  input  logic                  sweep_busy,
  output logic                  lookup_valid,
  output logic [NODE_BITS-1:0]  lookup_node,
  input  logic                  ready_for_lookup,
  input  logic                  verdict_valid,
  input  logic [NODE_BITS-1:0]  verdict_node,
  input  logic [1:0]            verdict_kind,

  output logic                  query_load_valid,
  output logic [63:0]           query_load_word,
  output logic [3:0]            query_load_index,
  output logic                  job_valid,
  output logic [3:0]            job_slot,
  output logic [SIDE_BITS-1:0]  job_tag,
  input  logic                  job_ready,
  input  logic                  distance_valid,
  input  logic [DIST_BITS-1:0]  distance_value,
  input  logic [SIDE_BITS-1:0]  distance_side,

  output logic                  beam_clear,
  output logic                  insert_valid,
  output beam_entry_t           insert_entry,
  input  logic                  spill_valid,
  input  beam_entry_t           spill_entry,
  output logic                  select_valid,
  output logic                  drain_valid,
  input  logic                  pick_valid,
  input  logic                  pick_found,
  /* verilator lint_off UNUSEDSIGNAL */
  input  beam_entry_t           pick_entry,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  pick_last,
  input  logic                  has_unexpanded,

  output logic                  pool_ce,
  output logic                  pool_we,
  output logic [6:0]            pool_addr,
  output logic [63:0]           pool_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]           pool_rdata
  /* verilator lint_on UNUSEDSIGNAL */
);

  // Expansions allowed in flight in pipelined mode
  // Fewer starve the vector path while adjacency reads are outstanding, and
  // more only run further ahead of the beam.
  localparam int LIST_LIMIT = 6;
  localparam int VERDICT_DEPTH = 8;
  localparam int ENTRY_BITS = DIST_BITS + NODE_BITS + 2;

  typedef struct packed {
    logic                 error;
    logic                 expanded;
    logic                 in_range;
    logic [NODE_BITS-1:0] node;
  } side_t;

  typedef struct packed {
    logic [NODE_BITS-1:0] node;
    logic [1:0]           kind;
    logic                 in_range;
    logic                 expanded;
  } verdict_t;

  typedef struct packed {
    logic [2:0] list;
    logic [5:0] count;
  } list_t;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_LOAD,
    PHASE_ENTRY,
    PHASE_SEARCH,
    PHASE_DRAIN,
    PHASE_DONE
  } phase_t;

  typedef enum logic [2:0] {
    CLAIM_HOLD,
    CLAIM_START,
    CLAIM_PICK,
    CLAIM_POP,
    CLAIM_SEND,
    CLAIM_WAIT,
    CLAIM_WORK,
    CLAIM_ROUND
  } claim_t;

  phase_t phase;
  claim_t claim_state;

  // Query fields
  logic [4:0]           word_index;
  logic                 query_start;
  logic [15:0]          budget;
  logic [31:0]          adj_base;
  logic [31:0]          vec_base;
  logic                 ordered;
  logic [NODE_BITS-1:0] entry_node;
  logic [ATTR_BITS-1:0] entry_attr;
  logic                 entry_in_range;
  logic                 entry_verdict;
  logic                 entry_claim;
  logic                 entry_claimed;
  logic [15:0]          expansions;
  logic                 finished;

  // Lists and neighbor stream
  logic [LISTS-1:0]     list_busy;
  logic [LISTS-1:0]     list_set;
  logic [LISTS-1:0]     list_clear;
  logic [2:0]           list_free;
  logic                 list_available;
  logic [3:0]           lists_in_flight;
  list_t                ready_lists [LISTS];
  logic [2:0]           ready_write;
  logic [2:0]           ready_read;
  logic [3:0]           ready_count;
  logic                 ready_push;
  logic                 ready_pop;
  logic                 reading;
  logic [2:0]           reading_list;
  logic                 nb_take;
  logic                 entry_issue;
  logic                 lookup_space;

  // Verdicts
  verdict_t             verdicts [VERDICT_DEPTH];
  logic [2:0]           verdict_write;
  logic [2:0]           verdict_read;
  logic [3:0]           verdict_count;
  logic [3:0]           reserved;
  verdict_t             verdict_head;
  logic                 verdict_drop;
  logic                 verdict_score;
  logic                 verdict_pop;

  // Vector tags and jobs
  logic [SLOTS-1:0]     tag_busy;
  logic [SLOTS-1:0]     tag_loaded;
  logic [SLOTS-1:0]     tag_set;
  logic [SLOTS-1:0]     tag_release;
  logic [3:0]           tag_free;
  logic                 tag_available;
  side_t                tag_side [SLOTS];
  logic [3:0]           tag_slot [SLOTS];
  logic [3:0]           job_order [SLOTS];
  logic [3:0]           job_write;
  logic [3:0]           job_read;
  logic [4:0]           job_count;
  logic                 job_push;
  logic [3:0]           job_push_tag;
  logic [3:0]           job_head;
  logic                 job_take;
  logic [2:0]           jobs_running;
  side_t                distance_tag;

  // Requests
  logic                 adj_request;
  logic [31:0]          adj_address;
  logic [TAG_BITS-1:0]  adj_tag;
  logic                 vector_request;
  logic                 vector_settled;
  logic                 vector_launch;
  logic [24:0]          vector_node;
  logic [31:0]          vector_address;
  logic [TAG_BITS-1:0]  vector_tag;

  // Claims and pool
  logic [NODE_BITS-1:0] candidate;
  logic                 candidate_null;
  logic                 claim_granted;
  logic                 can_expand;
  logic                 select_start;
  logic                 pool_push;
  logic                 pool_pop;
  logic [7:0]           pool_count;
  logic [1:0]           pop_step;
  /* verilator lint_off UNUSEDSIGNAL */
  beam_entry_t          pool_entry;
  /* verilator lint_on UNUSEDSIGNAL */

  // Results
  logic                 draining;
  logic                 result_hold;
  logic [63:0]          result_beat;
  logic                 result_final;

  logic                 work_idle;

  // Add a scaled node ID to a base address
  // The upper half is summed for both carries and picked by the carry of the
  // lower half, so a ripple adder still fits the cycle.
  function automatic logic [31:0] offset_address(input logic [31:0] base, input logic [31:0] offset);
    logic [16:0] low;
    logic [15:0] high;
    logic [15:0] high_carried;
    low = {1'b0, base[15:0]} + {1'b0, offset[15:0]};
    high = base[31:16] + offset[31:16];
    high_carried = base[31:16] + offset[31:16] + 16'd1;
    return {low[16] ? high_carried : high, low[15:0]};
  endfunction

  // Count broadcast words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_index <= '0;
    end else if (query_valid) begin
      word_index <= query_last ? 5'd0 : word_index + 5'd1;
    end
  end

  assign query_start = query_valid && word_index == 5'd0;

  // Capture the header and this partition's entry point
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      budget <= '0;
      range_lo <= '0;
      range_hi <= '0;
      adj_base <= '0;
      vec_base <= '0;
      ordered <= 1'b0;
      entry_node <= '0;
      entry_attr <= '0;
    end else if (query_valid) begin
      if (word_index == 5'd0) begin
        budget <= query_data[31:16];
        range_lo <= query_data[63:32];
      end
      if (word_index == 5'd1) begin
        range_hi <= query_data[31:0];
        adj_base <= query_data[63:32];
      end
      if (word_index == 5'd2) begin
        vec_base <= query_data[31:0];
      end
      if (word_index == 5'd3) begin
        ordered <= query_data[63];
      end
      if (word_index == {3'b001, partition_id[2:1]}) begin
        entry_node <= partition_id[0] ? query_data[63:32] : query_data[31:0];
      end
      if (word_index == {3'b010, partition_id[2:1]}) begin
        entry_attr <= partition_id[0] ? query_data[63:32] : query_data[31:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_in_range <= 1'b0;
    end else if (phase == PHASE_LOAD) begin
      entry_in_range <= range_lo <= entry_attr && entry_attr <= range_hi;
    end
  end

  // Pass the query vector and the interval on
  assign query_load_valid = query_valid && word_index >= 5'd12;
  assign query_load_word = query_data;
  assign query_load_index = 4'(word_index - 5'd12);
  // Words 0 and 1 carry the interval, so it is loaded at word 2, before the entry point's early adjacency request leaves at word 8.
  assign range_load = query_valid && word_index == 5'd2;
  assign new_query = query_start;
  assign beam_clear = query_start;

  // Step through the query
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
    end else if (query_start) begin
      phase <= PHASE_LOAD;
    end else begin
      case (phase)
        PHASE_LOAD: begin
          if (query_valid && query_last) begin
            phase <= PHASE_ENTRY;
          end
        end
        PHASE_ENTRY: begin
          if (entry_issue) begin
            phase <= PHASE_SEARCH;
          end
        end
        PHASE_SEARCH: begin
          if (finished && work_idle) begin
            phase <= PHASE_DRAIN;
          end
        end
        PHASE_DRAIN: begin
          if (result_valid && result_last) begin
            phase <= PHASE_DONE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= (phase != PHASE_IDLE && phase != PHASE_DONE) || query_valid || sweep_busy || bist_mode;
    end
  end

  // Track work in flight
  assign work_idle = reserved == '0
                  && list_busy == '0
                  && tag_busy == '0
                  && jobs_running == '0
                  && !insert_valid
                  && !spill_valid;

  // Look up the entry point, then every neighbor read back
  // The lookup register holds its node until the visited set takes it.
  assign lookup_space = !lookup_valid || ready_for_lookup;
  assign entry_issue = phase == PHASE_ENTRY && lookup_space;
  assign nb_ready = reading && lookup_space && reserved < 4'(VERDICT_DEPTH);
  assign nb_take = nb_valid && nb_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else if (entry_issue || nb_take) begin
      lookup_valid <= 1'b1;
    end else if (ready_for_lookup) begin
      lookup_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_issue || nb_take) begin
      lookup_node <= entry_issue ? entry_node : nb_node;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + 4'(entry_issue || nb_take) - 4'(verdict_pop);
    end
  end

  // Queue verdicts in lookup order
  // The first verdict of a query belongs to the entry point, which carries its own range flag.
  always_ff @(posedge clk) begin
    if (!rst_n || query_start) begin
      entry_verdict <= 1'b1;
    end else if (verdict_valid) begin
      entry_verdict <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (verdict_valid) begin
      verdicts[verdict_write].node <= verdict_node;
      verdicts[verdict_write].kind <= verdict_kind;
      verdicts[verdict_write].in_range <= entry_verdict ? entry_in_range : 1'b1;
      verdicts[verdict_write].expanded <= entry_verdict && entry_claimed;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verdict_write <= '0;
      verdict_read <= '0;
      verdict_count <= '0;
    end else begin
      if (verdict_valid) begin
        verdict_write <= verdict_write + 3'd1;
      end
      if (verdict_pop) begin
        verdict_read <= verdict_read + 3'd1;
      end
      verdict_count <= verdict_count + 4'(verdict_valid) - 4'(verdict_pop);
    end
  end

  // Drop visited nodes and give every other one a vector tag
  assign verdict_head = verdicts[verdict_read];
  assign verdict_drop = verdict_count != '0 && verdict_head.kind == VERDICT_VISITED;
  assign verdict_score = verdict_count != '0 && verdict_head.kind != VERDICT_VISITED && tag_available && !vector_request;
  assign verdict_pop = verdict_drop || verdict_score;

  always_comb begin
    tag_free = '0;
    for (int t = SLOTS - 1; t >= 0; t--) begin
      if (!tag_busy[t]) begin
        tag_free = 4'(t);
      end
    end
  end

  // Free a tag when its distance job starts
  // The response buffer holds the staging slot until the distance unit has
  // read it, so the tag need not wait for those reads.
  assign tag_available = tag_busy != '1;
  assign tag_set = verdict_score ? SLOTS'(1) << tag_free : '0;
  assign tag_release = job_take ? SLOTS'(1) << job_head : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_busy <= '0;
    end else begin
      tag_busy <= (tag_busy & ~tag_release) | tag_set;
    end
  end

  always_ff @(posedge clk) begin
    if (verdict_score) begin
      tag_side[tag_free].error <= 1'b0;
      tag_side[tag_free].expanded <= verdict_head.kind == VERDICT_FULL || verdict_head.expanded;
      tag_side[tag_free].in_range <= verdict_head.in_range;
      tag_side[tag_free].node <= verdict_head.node;
    end
    if (slot_done_valid) begin
      tag_side[slot_done_tag].error <= slot_done_error;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_done_valid) begin
      tag_slot[slot_done_tag] <= slot_done_slot;
    end
  end

  // Prepare the vector request
  // The address is added a cycle after the node is taken, to keep the adder
  // off the verdict FIFO read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vector_request <= 1'b0;
      vector_settled <= 1'b0;
    end else if (verdict_score) begin
      vector_request <= 1'b1;
      vector_settled <= 1'b0;
    end else if (vector_launch) begin
      vector_request <= 1'b0;
      vector_settled <= 1'b0;
    end else begin
      vector_settled <= vector_request;
    end
  end

  always_ff @(posedge clk) begin
    if (verdict_score) begin
      vector_node <= verdict_head.node[24:0];
      vector_tag <= {1'b0, tag_free};
    end
  end

  always_ff @(posedge clk) begin
    vector_address <= offset_address(vec_base, {vector_node, 7'd0});
  end

  // Launch requests only while the registered stop is clear
  // Adjacency goes first because a whole expansion waits on it.
  assign vector_launch = mem_req_ready && !adj_request && vector_request && vector_settled;
  assign mem_req_valid = (mem_req_ready && adj_request) || vector_launch;
  assign mem_req_addr = adj_request ? adj_address : vector_address;
  assign mem_req_len = adj_request ? 8'd7 : 8'd3;
  assign mem_req_tag = adj_request ? adj_tag : vector_tag;

  // Mark tags whose vector has landed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_loaded <= '0;
    end else begin
      if (job_take) begin
        tag_loaded[job_head] <= 1'b0;
      end
      if (slot_done_valid) begin
        tag_loaded[slot_done_tag] <= 1'b1;
      end
    end
  end

  // Order distance jobs
  // Ordered mode queues a tag when it is requested, so distances retire in
  // neighbor-list order whatever order the vectors land in. Pipelined mode
  // queues a tag when its vector lands.
  assign job_push = ordered ? verdict_score : slot_done_valid;
  assign job_push_tag = ordered ? tag_free : slot_done_tag;

  always_ff @(posedge clk) begin
    if (job_push) begin
      job_order[job_write] <= job_push_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_write <= '0;
      job_read <= '0;
      job_count <= '0;
    end else begin
      if (job_push) begin
        job_write <= job_write + 4'd1;
      end
      if (job_take) begin
        job_read <= job_read + 4'd1;
      end
      job_count <= job_count + 5'(job_push) - 5'(job_take);
    end
  end

  assign job_head = job_order[job_read];
  assign job_valid = job_count != '0 && tag_loaded[job_head];
  assign job_slot = tag_slot[job_head];
  assign job_tag = tag_side[job_head];
  assign job_take = job_valid && job_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      jobs_running <= '0;
    end else begin
      jobs_running <= jobs_running + 3'(job_take) - 3'(distance_valid);
    end
  end

  // Insert every good distance into the beam
  assign distance_tag = distance_side;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      insert_valid <= 1'b0;
      event_distance <= 1'b0;
    end else begin
      insert_valid <= distance_valid && !distance_tag.error;
      event_distance <= distance_valid && !distance_tag.error;
    end
  end

  always_ff @(posedge clk) begin
    insert_entry.distance <= distance_value;
    insert_entry.node <= distance_tag.node;
    insert_entry.expanded <= distance_tag.expanded;
    insert_entry.in_range <= distance_tag.in_range;
  end

  // Push spills that can still be expanded
  // A push and a pop never share a cycle, and the pop waits, so a spill of the
  // last insert is on the stack before the next pop reads it.
  assign pool_push = spill_valid && !spill_entry.expanded && pool_count != 8'(POOL_DEPTH);
  assign pool_pop = claim_state == CLAIM_POP && pop_step == 2'd0 && !pool_push;

  always_ff @(posedge clk) begin
    if (!rst_n || query_start) begin
      pool_count <= '0;
    end else if (pool_push) begin
      pool_count <= pool_count + 8'd1;
    end else if (pool_pop) begin
      pool_count <= pool_count - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pool_ce <= 1'b0;
      pool_we <= 1'b0;
    end else begin
      pool_ce <= pool_push || pool_pop;
      pool_we <= pool_push;
    end
  end

  always_ff @(posedge clk) begin
    pool_addr <= pool_push ? pool_count[6:0] : pool_count[6:0] - 7'd1;
    pool_wdata <= {(64 - ENTRY_BITS)'(0), spill_entry};
  end

  assign pool_entry = pool_rdata[ENTRY_BITS-1:0];

  // Keep the list buffers
  always_comb begin
    list_free = '0;
    for (int l = LISTS - 1; l >= 0; l--) begin
      if (!list_busy[l]) begin
        list_free = 3'(l);
      end
    end
  end

  always_comb begin
    lists_in_flight = '0;
    for (int l = 0; l < LISTS; l++) begin
      lists_in_flight = lists_in_flight + 4'(list_busy[l]);
    end
  end

  assign list_available = lists_in_flight < 4'(LIST_LIMIT);
  assign claim_granted = claim_state == CLAIM_WAIT && grant_valid && grant_ok && !candidate_null;
  assign list_set = claim_granted ? LISTS'(1) << list_free : '0;

  always_comb begin
    list_clear = '0;
    if (list_done_valid && (list_done_count == '0 || list_done_error)) begin
      list_clear[list_done_list] = 1'b1;
    end
    if (nb_take && nb_last) begin
      list_clear[reading_list] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_busy <= '0;
    end else begin
      list_busy <= (list_busy & ~list_clear) | list_set;
    end
  end

  // Request the adjacency record of a granted node
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      adj_request <= 1'b0;
    end else if (claim_granted) begin
      adj_request <= 1'b1;
    end else if (mem_req_valid) begin
      adj_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (claim_granted) begin
      adj_address <= offset_address(adj_base, {candidate[23:0], 8'd0});
      adj_tag <= ADJ_TAG_BASE | TAG_BITS'(list_free);
    end
  end

  // Queue filtered lists for read back
  // A list with no kept neighbor, or with a bad beat, is released at once.
  assign ready_push = list_done_valid && list_done_count != '0 && !list_done_error;
  assign read_start_valid = !reading && ready_count != '0 && phase == PHASE_SEARCH;
  assign read_start_list = ready_lists[ready_read].list;
  assign read_start_count = ready_lists[ready_read].count;
  assign ready_pop = read_start_valid && read_start_ready;

  always_ff @(posedge clk) begin
    if (ready_push) begin
      ready_lists[ready_write].list <= list_done_list;
      ready_lists[ready_write].count <= list_done_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_write <= '0;
      ready_read <= '0;
      ready_count <= '0;
    end else begin
      if (ready_push) begin
        ready_write <= ready_write + 3'd1;
      end
      if (ready_pop) begin
        ready_read <= ready_read + 3'd1;
      end
      ready_count <= ready_count + 4'(ready_push) - 4'(ready_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      reading_list <= '0;
    end else if (ready_pop) begin
      reading <= 1'b1;
      reading_list <= read_start_list;
    end else if (nb_take && nb_last) begin
      reading <= 1'b0;
    end
  end

  // Claim the entry point early in pipelined mode
  // The entry point is the only candidate of a fresh beam, so it is claimed
  // as soon as word 8 has brought every entry in, and its adjacency fetch
  // overlaps its own vector fetch. Its score then goes in already expanded.
  assign entry_claim = claim_state == CLAIM_HOLD && !entry_claimed && query_valid && word_index == 5'd8
                    && !ordered && budget != '0 && entry_node != NO_NODE;

  // Choose the next claim
  assign can_expand = expansions != budget && (has_unexpanded || pool_count != '0);
  assign select_start = claim_state == CLAIM_START && !finished && expansions != budget
                     && has_unexpanded && (ordered || (list_available && !adj_request));

  // Register the select so that the beam sees it straight from a flop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= select_start && !query_start;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || query_start) begin
      claim_state <= CLAIM_HOLD;
      finished <= 1'b0;
      candidate <= NO_NODE;
      candidate_null <= 1'b1;
      pop_step <= '0;
      round_done <= 1'b0;
      entry_claimed <= 1'b0;
    end else begin
      case (claim_state)
        CLAIM_HOLD: begin
          if (entry_claim) begin
            candidate <= entry_node;
            candidate_null <= 1'b0;
            entry_claimed <= 1'b1;
            claim_state <= CLAIM_SEND;
          end else if (phase == PHASE_SEARCH && (entry_claimed || work_idle)) begin
            claim_state <= CLAIM_START;
          end
        end
        CLAIM_START: begin
          if (ordered) begin
            if (finished || !can_expand) begin
              finished <= 1'b1;
              candidate <= NO_NODE;
              candidate_null <= 1'b1;
              claim_state <= CLAIM_SEND;
            end else if (has_unexpanded) begin
              claim_state <= CLAIM_PICK;
            end else begin
              claim_state <= CLAIM_POP;
            end
          end else if (!finished) begin
            if (expansions == budget) begin
              finished <= work_idle;
            end else if (list_available && !adj_request) begin
              if (has_unexpanded) begin
                claim_state <= CLAIM_PICK;
              end else if (pool_count != '0) begin
                claim_state <= CLAIM_POP;
              end else begin
                finished <= work_idle;
              end
            end
          end
        end
        CLAIM_PICK: begin
          if (pick_valid && pick_found) begin
            candidate <= pick_entry.node;
            candidate_null <= 1'b0;
            claim_state <= CLAIM_SEND;
          end else if (pick_valid) begin
            claim_state <= CLAIM_START;
          end
        end
        CLAIM_POP: begin
          if (pool_pop || pop_step != 2'd0) begin
            pop_step <= pop_step + 2'd1;
          end
          if (pop_step == 2'd2) begin
            candidate <= pool_entry.node;
            candidate_null <= 1'b0;
            pop_step <= '0;
            claim_state <= CLAIM_SEND;
          end
        end
        CLAIM_SEND: begin
          if (claim_ready) begin
            claim_state <= CLAIM_WAIT;
          end
        end
        CLAIM_WAIT: begin
          if (grant_valid && ordered) begin
            claim_state <= CLAIM_WORK;
          end else if (grant_valid) begin
            claim_state <= phase == PHASE_SEARCH ? CLAIM_START : CLAIM_HOLD;
          end
        end
        CLAIM_WORK: begin
          if (work_idle) begin
            round_done <= 1'b1;
            claim_state <= CLAIM_ROUND;
          end
        end
        CLAIM_ROUND: begin
          if (round_go) begin
            round_done <= 1'b0;
            claim_state <= CLAIM_START;
          end
        end
        default: begin
          claim_state <= CLAIM_HOLD;
        end
      endcase
    end
  end

  // Send the claim
  assign claim_valid = claim_state == CLAIM_SEND && claim_ready;
  assign claim_node = candidate;

  always_ff @(posedge clk) begin
    if (!rst_n || query_start) begin
      expansions <= '0;
    end else if (claim_granted) begin
      expansions <= expansions + 16'd1;
    end
  end

  assign event_expansion = claim_granted;

  // Drain in-range entries as result beats
  // Start the next pick in the cycle the held beat leaves
  assign drain_valid = phase == PHASE_DRAIN && !draining && (!result_hold || (result_valid && !result_final));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draining <= 1'b0;
      result_hold <= 1'b0;
    end else begin
      if (drain_valid) begin
        draining <= 1'b1;
      end else if (pick_valid) begin
        draining <= 1'b0;
      end
      if (draining && pick_valid) begin
        result_hold <= 1'b1;
      end else if (result_valid) begin
        result_hold <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (draining && pick_valid) begin
      result_beat <= pick_found ? {8'd0, pick_entry.distance, pick_entry.node} : EMPTY_RESULT;
    end
  end

  // Reset the last flag, which leaves the partition as result_last
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_final <= 1'b0;
    end else if (draining && pick_valid) begin
      result_final <= !pick_found || pick_last;
    end
  end

  assign result_valid = result_hold && result_ready;
  assign result_data = result_beat;
  assign result_last = result_final;

  // Check the rules of the ports and units
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(grant_valid && claim_state != CLAIM_WAIT));
      assert (!(verdict_valid && verdict_count == 4'(VERDICT_DEPTH)));
      assert (!(job_push && job_count == 5'(SLOTS)));
      assert (!(ordered && round_go && claim_state != CLAIM_HOLD && claim_state != CLAIM_ROUND));
      assert (!(select_valid && drain_valid));
      assert (!(ordered && pick_valid && !pick_found && claim_state == CLAIM_PICK));
      assert (!(claim_granted && adj_request));
      assert (!(mem_req_valid && !mem_req_ready));
    end
  end

endmodule
