// Graph search unit top

module gsu_top
  import gsu_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_ring,
  input  logic         rst_ring_n,
  input  logic         tck,

  output logic         hbm0_arvalid,
  input  logic         hbm0_arready,
  output logic [31:0]  hbm0_araddr,
  output logic [5:0]   hbm0_arid,
  output logic [7:0]   hbm0_arlen,
  input  logic         hbm0_rvalid,
  output logic         hbm0_rready,
  input  logic [255:0] hbm0_rdata,
  input  logic [5:0]   hbm0_rid,
  input  logic [1:0]   hbm0_rresp,
  input  logic         hbm0_rlast,

  output logic         hbm1_arvalid,
  input  logic         hbm1_arready,
  output logic [31:0]  hbm1_araddr,
  output logic [5:0]   hbm1_arid,
  output logic [7:0]   hbm1_arlen,
  input  logic         hbm1_rvalid,
  output logic         hbm1_rready,
  input  logic [255:0] hbm1_rdata,
  input  logic [5:0]   hbm1_rid,
  input  logic [1:0]   hbm1_rresp,
  input  logic         hbm1_rlast,

  output logic         hbm2_arvalid,
  input  logic         hbm2_arready,
  output logic [31:0]  hbm2_araddr,
  output logic [5:0]   hbm2_arid,
  output logic [7:0]   hbm2_arlen,
  input  logic         hbm2_rvalid,
  output logic         hbm2_rready,
  input  logic [255:0] hbm2_rdata,
  input  logic [5:0]   hbm2_rid,
  input  logic [1:0]   hbm2_rresp,
  input  logic         hbm2_rlast,

  output logic         hbm3_arvalid,
  input  logic         hbm3_arready,
  output logic [31:0]  hbm3_araddr,
  output logic [5:0]   hbm3_arid,
  output logic [7:0]   hbm3_arlen,
  input  logic         hbm3_rvalid,
  output logic         hbm3_rready,
  input  logic [255:0] hbm3_rdata,
  input  logic [5:0]   hbm3_rid,
  input  logic [1:0]   hbm3_rresp,
  input  logic         hbm3_rlast,

  input  logic         query_tvalid,
  output logic         query_tready,
  input  logic [255:0] query_tdata,
  input  logic         query_tlast,

  output logic         result_tvalid,
  input  logic         result_tready,
  output logic [63:0]  result_tdata,
  output logic         result_tlast,

  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,

  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic         trst_n,

  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  // resets
  logic ring_rst_n;
  logic test_mode;

  // The core reset reaches its loads through a registered copy for each group
  // (partitions, fabric, distributor, dedupe, merge, ring, BIST controller),
  // so that no one register drives the whole die. With the synchronizer alone
  // driving every load, every setup miss of the routed top in the functional
  // mode but three input paths started at it (270 endpoints, worst -147 ps at
  // the ring's holding gate, sign-off run t11s).
  localparam int CORE_RESET_COPIES = 7;
  logic                         core_rst_n;
  logic [CORE_RESET_COPIES-1:0] core_rst_copy_n;

  reset_sync u_core_reset (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n)
  );

  reset_fanout #(
    .COPIES(CORE_RESET_COPIES)
  ) u_core_reset_fanout (
    .clk(clk_core),
    .rst_pin_n(rst_core_n),
    .rst_sync_n(core_rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_copy_n)
  );

  reset_sync u_ring_reset (
    .clk(clk_ring),
    .rst_in_n(rst_ring_n),
    .test_mode(test_mode),
    .rst_out_n(ring_rst_n)
  );

  // port gate resets
  // The valid and ready gates take synchronizers of their own, one by the HBM
  // pins and one by the stream pins, to keep the core's reset tree off the
  // output paths. Either may release one edge apart from u_core_reset, which
  // is harmless because no transfer is pending on any of these ports then.
  logic hbm_port_rst_n;
  logic stream_port_rst_n;

  reset_sync u_hbm_port_reset (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(hbm_port_rst_n)
  );

  reset_sync u_stream_port_reset (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(stream_port_rst_n)
  );

  // HBM channels as arrays
  logic [CHANNELS-1:0]        hbm_arvalid;
  logic [CHANNELS-1:0]        hbm_arready;
  logic [CHANNELS-1:0][31:0]  hbm_araddr;
  logic [CHANNELS-1:0][5:0]   hbm_arid;
  logic [CHANNELS-1:0][7:0]   hbm_arlen;
  logic [CHANNELS-1:0]        hbm_rvalid;
  logic [CHANNELS-1:0]        hbm_rready;
  logic [CHANNELS-1:0][255:0] hbm_rdata;
  logic [CHANNELS-1:0][5:0]   hbm_rid;
  logic [CHANNELS-1:0][1:0]   hbm_rresp;
  logic [CHANNELS-1:0]        hbm_rlast;

  assign hbm0_arvalid = hbm_arvalid[0];
  assign hbm_arready[0] = hbm0_arready;
  assign hbm0_araddr = hbm_araddr[0];
  assign hbm0_arid = hbm_arid[0];
  assign hbm0_arlen = hbm_arlen[0];
  assign hbm_rvalid[0] = hbm0_rvalid;
  assign hbm0_rready = hbm_rready[0];
  assign hbm_rdata[0] = hbm0_rdata;
  assign hbm_rid[0] = hbm0_rid;
  assign hbm_rresp[0] = hbm0_rresp;
  assign hbm_rlast[0] = hbm0_rlast;

  assign hbm1_arvalid = hbm_arvalid[1];
  assign hbm_arready[1] = hbm1_arready;
  assign hbm1_araddr = hbm_araddr[1];
  assign hbm1_arid = hbm_arid[1];
  assign hbm1_arlen = hbm_arlen[1];
  assign hbm_rvalid[1] = hbm1_rvalid;
  assign hbm1_rready = hbm_rready[1];
  assign hbm_rdata[1] = hbm1_rdata;
  assign hbm_rid[1] = hbm1_rid;
  assign hbm_rresp[1] = hbm1_rresp;
  assign hbm_rlast[1] = hbm1_rlast;

  assign hbm2_arvalid = hbm_arvalid[2];
  assign hbm_arready[2] = hbm2_arready;
  assign hbm2_araddr = hbm_araddr[2];
  assign hbm2_arid = hbm_arid[2];
  assign hbm2_arlen = hbm_arlen[2];
  assign hbm_rvalid[2] = hbm2_rvalid;
  assign hbm2_rready = hbm_rready[2];
  assign hbm_rdata[2] = hbm2_rdata;
  assign hbm_rid[2] = hbm2_rid;
  assign hbm_rresp[2] = hbm2_rresp;
  assign hbm_rlast[2] = hbm2_rlast;

  assign hbm3_arvalid = hbm_arvalid[3];
  assign hbm_arready[3] = hbm3_arready;
  assign hbm3_araddr = hbm_araddr[3];
  assign hbm3_arid = hbm_arid[3];
  assign hbm3_arlen = hbm_arlen[3];
  assign hbm_rvalid[3] = hbm3_rvalid;
  assign hbm3_rready = hbm_rready[3];
  assign hbm_rdata[3] = hbm3_rdata;
  assign hbm_rid[3] = hbm3_rid;
  assign hbm_rresp[3] = hbm3_rresp;
  assign hbm_rlast[3] = hbm3_rlast;

  // partition pins as arrays
  logic [PARTITIONS-1:0]                mem_req_valid;
  logic [PARTITIONS-1:0]                mem_req_ready;
  logic [PARTITIONS-1:0][31:0]          mem_req_addr;
  logic [PARTITIONS-1:0][7:0]           mem_req_len;
  logic [PARTITIONS-1:0][TAG_BITS-1:0]  mem_req_tag;
  logic [PARTITIONS-1:0]                mem_rsp_valid;
  logic [PARTITIONS-1:0]                mem_rsp_ready;
  logic [PARTITIONS-1:0][255:0]         mem_rsp_data;
  logic [PARTITIONS-1:0][TAG_BITS-1:0]  mem_rsp_tag;
  logic [PARTITIONS-1:0]                mem_rsp_last;
  logic [PARTITIONS-1:0]                mem_rsp_error;
  logic [PARTITIONS-1:0]                claim_valid;
  logic [PARTITIONS-1:0]                claim_ready;
  logic [PARTITIONS-1:0][NODE_BITS-1:0] claim_node;
  logic [PARTITIONS-1:0]                grant_valid;
  logic [PARTITIONS-1:0]                grant_ok;
  logic [PARTITIONS-1:0]                round_done;
  logic                                 round_go;
  logic [PARTITIONS-1:0]                result_valid;
  logic [PARTITIONS-1:0]                result_ready;
  logic [PARTITIONS-1:0][63:0]          result_data;
  logic [PARTITIONS-1:0]                result_last;
  logic [PARTITIONS-1:0]                event_distance;
  logic [PARTITIONS-1:0]                event_expansion;
  logic [PARTITIONS-1:0]                busy;
  logic [PARTITIONS-1:0]                bist_done;
  logic [PARTITIONS-1:0][5:0]           bist_fail;
  logic [PARTITIONS:0][7:0]             scan_link;
  logic                                 query_valid;
  logic [63:0]                          query_data;
  logic                                 query_last;
  logic                                 bist_mode;
  logic [15:0]                          bist_cmd;

  // Partition chains run 1, 0, 4, 5, 6, 7, 3, 2, so every hop is between
  // neighbours and both ends sit by the scan pins between P1 and P2.
  assign scan_link[0] = scan_in[7:0];
  assign scan_out[7:0] = scan_link[PARTITIONS];
  assign scan_out[11:8] = 4'b0000;

  beam_partition u_partition_0 (
    .clk_core(clk_core),
    .rst_sync_n(core_rst_copy_n[0]),
    .partition_id(3'd0),
    .mem_req_valid(mem_req_valid[0]),
    .mem_req_addr(mem_req_addr[0]),
    .mem_req_len(mem_req_len[0]),
    .mem_req_tag(mem_req_tag[0]),
    .mem_req_ready(mem_req_ready[0]),
    .mem_rsp_valid(mem_rsp_valid[0]),
    .mem_rsp_data(mem_rsp_data[0]),
    .mem_rsp_tag(mem_rsp_tag[0]),
    .mem_rsp_last(mem_rsp_last[0]),
    .mem_rsp_error(mem_rsp_error[0]),
    .mem_rsp_ready(mem_rsp_ready[0]),
    .query_valid(query_valid),
    .query_data(query_data),
    .query_last(query_last),
    .claim_valid(claim_valid[0]),
    .claim_node(claim_node[0]),
    .claim_ready(claim_ready[0]),
    .grant_valid(grant_valid[0]),
    .grant_ok(grant_ok[0]),
    .round_done(round_done[0]),
    .round_go(round_go),
    .result_valid(result_valid[0]),
    .result_data(result_data[0]),
    .result_last(result_last[0]),
    .result_ready(result_ready[0]),
    .event_distance(event_distance[0]),
    .event_expansion(event_expansion[0]),
    .busy(busy[0]),
    .bist_mode(bist_mode),
    .bist_cmd(bist_cmd),
    .bist_done(bist_done[0]),
    .bist_fail(bist_fail[0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_link[1]),
    .scan_out(scan_link[2])
  );

  beam_partition u_partition_1 (
    .clk_core(clk_core),
    .rst_sync_n(core_rst_copy_n[0]),
    .partition_id(3'd1),
    .mem_req_valid(mem_req_valid[1]),
    .mem_req_addr(mem_req_addr[1]),
    .mem_req_len(mem_req_len[1]),
    .mem_req_tag(mem_req_tag[1]),
    .mem_req_ready(mem_req_ready[1]),
    .mem_rsp_valid(mem_rsp_valid[1]),
    .mem_rsp_data(mem_rsp_data[1]),
    .mem_rsp_tag(mem_rsp_tag[1]),
    .mem_rsp_last(mem_rsp_last[1]),
    .mem_rsp_error(mem_rsp_error[1]),
    .mem_rsp_ready(mem_rsp_ready[1]),
    .query_valid(query_valid),
    .query_data(query_data),
    .query_last(query_last),
    .claim_valid(claim_valid[1]),
    .claim_node(claim_node[1]),
    .claim_ready(claim_ready[1]),
    .grant_valid(grant_valid[1]),
    .grant_ok(grant_ok[1]),
    .round_done(round_done[1]),
    .round_go(round_go),
    .result_valid(result_valid[1]),
    .result_data(result_data[1]),
    .result_last(result_last[1]),
    .result_ready(result_ready[1]),
    .event_distance(event_distance[1]),
    .event_expansion(event_expansion[1]),
    .busy(busy[1]),
    .bist_mode(bist_mode),
    .bist_cmd(bist_cmd),
    .bist_done(bist_done[1]),
    .bist_fail(bist_fail[1]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_link[0]),
    .scan_out(scan_link[1])
  );

  beam_partition u_partition_2 (
    .clk_core(clk_core),
    .rst_sync_n(core_rst_copy_n[0]),
    .partition_id(3'd2),
    .mem_req_valid(mem_req_valid[2]),
    .mem_req_addr(mem_req_addr[2]),
    .mem_req_len(mem_req_len[2]),
    .mem_req_tag(mem_req_tag[2]),
    .mem_req_ready(mem_req_ready[2]),
    .mem_rsp_valid(mem_rsp_valid[2]),
    .mem_rsp_data(mem_rsp_data[2]),
    .mem_rsp_tag(mem_rsp_tag[2]),
    .mem_rsp_last(mem_rsp_last[2]),
    .mem_rsp_error(mem_rsp_error[2]),
    .mem_rsp_ready(mem_rsp_ready[2]),
    .query_valid(query_valid),
    .query_data(query_data),
    .query_last(query_last),
    .claim_valid(claim_valid[2]),
    .claim_node(claim_node[2]),
    .claim_ready(claim_ready[2]),
    .grant_valid(grant_valid[2]),
    .grant_ok(grant_ok[2]),
    .round_done(round_done[2]),
    .round_go(round_go),
    .result_valid(result_valid[2]),
    .result_data(result_data[2]),
    .result_last(result_last[2]),
    .result_ready(result_ready[2]),
    .event_distance(event_distance[2]),
    .event_expansion(event_expansion[2]),
    .busy(busy[2]),
    .bist_mode(bist_mode),
    .bist_cmd(bist_cmd),
    .bist_done(bist_done[2]),
    .bist_fail(bist_fail[2]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_link[7]),
    .scan_out(scan_link[8])
  );

  beam_partition u_partition_3 (
    .clk_core(clk_core),
    .rst_sync_n(core_rst_copy_n[0]),
    .partition_id(3'd3),
    .mem_req_valid(mem_req_valid[3]),
    .mem_req_addr(mem_req_addr[3]),
    .mem_req_len(mem_req_len[3]),
    .mem_req_tag(mem_req_tag[3]),
    .mem_req_ready(mem_req_ready[3]),
    .mem_rsp_valid(mem_rsp_valid[3]),
    .mem_rsp_data(mem_rsp_data[3]),
    .mem_rsp_tag(mem_rsp_tag[3]),
    .mem_rsp_last(mem_rsp_last[3]),
    .mem_rsp_error(mem_rsp_error[3]),
    .mem_rsp_ready(mem_rsp_ready[3]),
    .query_valid(query_valid),
    .query_data(query_data),
    .query_last(query_last),
    .claim_valid(claim_valid[3]),
    .claim_node(claim_node[3]),
    .claim_ready(claim_ready[3]),
    .grant_valid(grant_valid[3]),
    .grant_ok(grant_ok[3]),
    .round_done(round_done[3]),
    .round_go(round_go),
    .result_valid(result_valid[3]),
    .result_data(result_data[3]),
    .result_last(result_last[3]),
    .result_ready(result_ready[3]),
    .event_distance(event_distance[3]),
    .event_expansion(event_expansion[3]),
    .busy(busy[3]),
    .bist_mode(bist_mode),
    .bist_cmd(bist_cmd),
    .bist_done(bist_done[3]),
    .bist_fail(bist_fail[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_link[6]),
    .scan_out(scan_link[7])
  );

  beam_partition u_partition_4 (
    .clk_core(clk_core),
    .rst_sync_n(core_rst_copy_n[0]),
    .partition_id(3'd4),
    .mem_req_valid(mem_req_valid[4]),
    .mem_req_addr(mem_req_addr[4]),
    .mem_req_len(mem_req_len[4]),
    .mem_req_tag(mem_req_tag[4]),
    .mem_req_ready(mem_req_ready[4]),
    .mem_rsp_valid(mem_rsp_valid[4]),
    .mem_rsp_data(mem_rsp_data[4]),
    .mem_rsp_tag(mem_rsp_tag[4]),
    .mem_rsp_last(mem_rsp_last[4]),
    .mem_rsp_error(mem_rsp_error[4]),
    .mem_rsp_ready(mem_rsp_ready[4]),
    .query_valid(query_valid),
    .query_data(query_data),
    .query_last(query_last),
    .claim_valid(claim_valid[4]),
    .claim_node(claim_node[4]),
    .claim_ready(claim_ready[4]),
    .grant_valid(grant_valid[4]),
    .grant_ok(grant_ok[4]),
    .round_done(round_done[4]),
    .round_go(round_go),
    .result_valid(result_valid[4]),
    .result_data(result_data[4]),
    .result_last(result_last[4]),
    .result_ready(result_ready[4]),
    .event_distance(event_distance[4]),
    .event_expansion(event_expansion[4]),
    .busy(busy[4]),
    .bist_mode(bist_mode),
    .bist_cmd(bist_cmd),
    .bist_done(bist_done[4]),
    .bist_fail(bist_fail[4]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_link[2]),
    .scan_out(scan_link[3])
  );

  beam_partition u_partition_5 (
    .clk_core(clk_core),
    .rst_sync_n(core_rst_copy_n[0]),
    .partition_id(3'd5),
    .mem_req_valid(mem_req_valid[5]),
    .mem_req_addr(mem_req_addr[5]),
    .mem_req_len(mem_req_len[5]),
    .mem_req_tag(mem_req_tag[5]),
    .mem_req_ready(mem_req_ready[5]),
    .mem_rsp_valid(mem_rsp_valid[5]),
    .mem_rsp_data(mem_rsp_data[5]),
    .mem_rsp_tag(mem_rsp_tag[5]),
    .mem_rsp_last(mem_rsp_last[5]),
    .mem_rsp_error(mem_rsp_error[5]),
    .mem_rsp_ready(mem_rsp_ready[5]),
    .query_valid(query_valid),
    .query_data(query_data),
    .query_last(query_last),
    .claim_valid(claim_valid[5]),
    .claim_node(claim_node[5]),
    .claim_ready(claim_ready[5]),
    .grant_valid(grant_valid[5]),
    .grant_ok(grant_ok[5]),
    .round_done(round_done[5]),
    .round_go(round_go),
    .result_valid(result_valid[5]),
    .result_data(result_data[5]),
    .result_last(result_last[5]),
    .result_ready(result_ready[5]),
    .event_distance(event_distance[5]),
    .event_expansion(event_expansion[5]),
    .busy(busy[5]),
    .bist_mode(bist_mode),
    .bist_cmd(bist_cmd),
    .bist_done(bist_done[5]),
    .bist_fail(bist_fail[5]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_link[3]),
    .scan_out(scan_link[4])
  );

  beam_partition u_partition_6 (
    .clk_core(clk_core),
    .rst_sync_n(core_rst_copy_n[0]),
    .partition_id(3'd6),
    .mem_req_valid(mem_req_valid[6]),
    .mem_req_addr(mem_req_addr[6]),
    .mem_req_len(mem_req_len[6]),
    .mem_req_tag(mem_req_tag[6]),
    .mem_req_ready(mem_req_ready[6]),
    .mem_rsp_valid(mem_rsp_valid[6]),
    .mem_rsp_data(mem_rsp_data[6]),
    .mem_rsp_tag(mem_rsp_tag[6]),
    .mem_rsp_last(mem_rsp_last[6]),
    .mem_rsp_error(mem_rsp_error[6]),
    .mem_rsp_ready(mem_rsp_ready[6]),
    .query_valid(query_valid),
    .query_data(query_data),
    .query_last(query_last),
    .claim_valid(claim_valid[6]),
    .claim_node(claim_node[6]),
    .claim_ready(claim_ready[6]),
    .grant_valid(grant_valid[6]),
    .grant_ok(grant_ok[6]),
    .round_done(round_done[6]),
    .round_go(round_go),
    .result_valid(result_valid[6]),
    .result_data(result_data[6]),
    .result_last(result_last[6]),
    .result_ready(result_ready[6]),
    .event_distance(event_distance[6]),
    .event_expansion(event_expansion[6]),
    .busy(busy[6]),
    .bist_mode(bist_mode),
    .bist_cmd(bist_cmd),
    .bist_done(bist_done[6]),
    .bist_fail(bist_fail[6]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_link[4]),
    .scan_out(scan_link[5])
  );

  beam_partition u_partition_7 (
    .clk_core(clk_core),
    .rst_sync_n(core_rst_copy_n[0]),
    .partition_id(3'd7),
    .mem_req_valid(mem_req_valid[7]),
    .mem_req_addr(mem_req_addr[7]),
    .mem_req_len(mem_req_len[7]),
    .mem_req_tag(mem_req_tag[7]),
    .mem_req_ready(mem_req_ready[7]),
    .mem_rsp_valid(mem_rsp_valid[7]),
    .mem_rsp_data(mem_rsp_data[7]),
    .mem_rsp_tag(mem_rsp_tag[7]),
    .mem_rsp_last(mem_rsp_last[7]),
    .mem_rsp_error(mem_rsp_error[7]),
    .mem_rsp_ready(mem_rsp_ready[7]),
    .query_valid(query_valid),
    .query_data(query_data),
    .query_last(query_last),
    .claim_valid(claim_valid[7]),
    .claim_node(claim_node[7]),
    .claim_ready(claim_ready[7]),
    .grant_valid(grant_valid[7]),
    .grant_ok(grant_ok[7]),
    .round_done(round_done[7]),
    .round_go(round_go),
    .result_valid(result_valid[7]),
    .result_data(result_data[7]),
    .result_last(result_last[7]),
    .result_ready(result_ready[7]),
    .event_distance(event_distance[7]),
    .event_expansion(event_expansion[7]),
    .busy(busy[7]),
    .bist_mode(bist_mode),
    .bist_cmd(bist_cmd),
    .bist_done(bist_done[7]),
    .bist_fail(bist_fail[7]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_link[5]),
    .scan_out(scan_link[6])
  );

  // shared core logic
  logic [CHANNELS-1:0] error_event;
  logic                query_start;
  logic                ordered;
  logic                ordered_control;
  logic                core_busy;
  logic                merge_idle;
  logic                results_started;
  logic                query_done;
  logic                denied_event;
  logic                bist_start;
  logic                bist_running;
  logic                bist_complete;
  logic [47:0]         bist_result;

  read_fabric u_fabric (
    .clk(clk_core),
    .rst_n(core_rst_copy_n[1]),
    .port_rst_n(hbm_port_rst_n),
    .scan_en(scan_en),
    .hbm_arvalid(hbm_arvalid),
    .hbm_arready(hbm_arready),
    .hbm_araddr(hbm_araddr),
    .hbm_arid(hbm_arid),
    .hbm_arlen(hbm_arlen),
    .hbm_rvalid(hbm_rvalid),
    .hbm_rready(hbm_rready),
    .hbm_rdata(hbm_rdata),
    .hbm_rid(hbm_rid),
    .hbm_rresp(hbm_rresp),
    .hbm_rlast(hbm_rlast),
    .mem_req_valid(mem_req_valid),
    .mem_req_ready(mem_req_ready),
    .mem_req_addr(mem_req_addr),
    .mem_req_len(mem_req_len),
    .mem_req_tag(mem_req_tag),
    .mem_rsp_valid(mem_rsp_valid),
    .mem_rsp_ready(mem_rsp_ready),
    .mem_rsp_data(mem_rsp_data),
    .mem_rsp_tag(mem_rsp_tag),
    .mem_rsp_last(mem_rsp_last),
    .mem_rsp_error(mem_rsp_error),
    .error_event(error_event)
  );

  query_distributor u_distributor (
    .clk(clk_core),
    .rst_n(core_rst_copy_n[2]),
    .port_rst_n(stream_port_rst_n),
    .scan_en(scan_en),
    .query_tvalid(query_tvalid),
    .query_tready(query_tready),
    .query_tdata(query_tdata),
    .query_tlast(query_tlast),
    .partition_busy(busy),
    .bist_mode(bist_mode),
    .bist_running(bist_running),
    .merge_idle(merge_idle),
    .ordered_control(ordered_control),
    .query_valid(query_valid),
    .query_data(query_data),
    .query_last(query_last),
    .query_start(query_start),
    .ordered(ordered),
    .core_busy(core_busy)
  );

  expansion_dedupe u_dedupe (
    .clk(clk_core),
    .rst_n(core_rst_copy_n[3]),
    .scan_en(scan_en),
    .query_start(query_start),
    .ordered(ordered),
    .results_started(results_started),
    .claim_valid(claim_valid),
    .claim_ready(claim_ready),
    .claim_node(claim_node),
    .grant_valid(grant_valid),
    .grant_ok(grant_ok),
    .round_done(round_done),
    .round_go(round_go),
    .denied_event(denied_event)
  );

  result_merge u_merge (
    .clk(clk_core),
    .rst_n(core_rst_copy_n[4]),
    .port_rst_n(stream_port_rst_n),
    .scan_en(scan_en),
    .query_start(query_start),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_data(result_data),
    .result_last(result_last),
    .result_tvalid(result_tvalid),
    .result_tready(result_tready),
    .result_tdata(result_tdata),
    .result_tlast(result_tlast),
    .merge_idle(merge_idle),
    .results_started(results_started),
    .query_done(query_done)
  );

  // ring, TAP and BIST
  register_ring u_ring (
    .clk_ring(clk_ring),
    .rst_ring_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .clk_core(clk_core),
    .rst_core_n(core_rst_copy_n[5]),
    .scan_en(scan_en),
    .event_distance(event_distance),
    .event_expansion(event_expansion),
    .event_denied(denied_event),
    .event_error(error_event),
    .event_query(query_done),
    .core_busy(core_busy),
    .bist_running(bist_running),
    .bist_done(bist_complete),
    .ordered(ordered_control)
  );

  jtag_tap u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .test_mode(test_mode),
    .bist_mode(bist_mode),
    .bist_start(bist_start),
    .bist_done(bist_complete),
    .bist_running(bist_running),
    .core_busy(core_busy),
    .bist_fail(bist_result)
  );

  mbist_controller u_mbist (
    .clk(clk_core),
    .rst_n(core_rst_copy_n[6]),
    .scan_en(scan_en),
    .bist_mode(bist_mode),
    .bist_start(bist_start),
    .bist_cmd(bist_cmd),
    .partition_done(bist_done),
    .partition_fail(bist_fail),
    .running(bist_running),
    .done(bist_complete),
    .fail(bist_result)
  );

endmodule
