// Kokako-LLC cluster top

module llc_cluster
  import llc_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        cfg_clk,
  input  logic                        cfg_rst_n,
  input  logic [CLUSTER_BITS-1:0]     cluster_id,

  // Mesh request
  input  logic                        mreq_valid,
  output logic                        mreq_ready,
  input  logic [MREQ_HDR_BITS-1:0]    mreq_hdr,
  input  logic [BEAT_BITS-1:0]        mreq_data,

  // Mesh response
  output logic                        mrsp_valid,
  input  logic                        mrsp_ready,
  output logic [MRSP_HDR_BITS-1:0]    mrsp_hdr,
  output logic [BEAT_BITS-1:0]        mrsp_data,

  // Memory fill
  input  logic                        fill_valid,
  output logic                        fill_ready,
  input  logic [FILL_HDR_BITS-1:0]    fill_hdr,
  input  logic [BEAT_BITS-1:0]        fill_data,

  // Memory request and eviction
  output logic                        evict_valid,
  input  logic                        evict_ready,
  output logic [EVICT_HDR_BITS-1:0]   evict_hdr,
  output logic [BEAT_BITS-1:0]        evict_data,

  // Mesh link
  input  logic [LINK_BITS-1:0]        link_eb_in,
  output logic [LINK_BITS-1:0]        link_eb_out,
  input  logic [LINK_BITS-1:0]        link_wb_in,
  output logic [LINK_BITS-1:0]        link_wb_out,

  // Register port
  input  logic                        cfg_req,
  output logic                        cfg_ack,
  input  logic                        cfg_we,
  input  logic [7:0]                  cfg_addr,
  input  logic [31:0]                 cfg_wdata,
  output logic [31:0]                 cfg_rdata,

  // Test
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [SCAN_CHAINS-1:0]      scan_in,
  output logic [SCAN_CHAINS-1:0]      scan_out
);

  localparam int MEMIF_STATUS_BITS = $bits(memif_status_t);

  // Synchronize the resets
  logic clk_rst_n;
  logic cfg_clk_rst_n;

  llc_reset_sync u_clk_reset_sync (
    .clk(clk),
    .async_rst_n(rst_n),
    .sync_rst_n(clk_rst_n)
  );

  // Give memif a synchronizer of its own at the east end, so that no reset
  // net crosses the die in one cycle. Its release may differ from the west
  // one by a cycle, which init_done and the walker's length cover.
  logic memif_rst_n;

  llc_reset_sync u_memif_reset_sync (
    .clk(clk),
    .async_rst_n(rst_n),
    .sync_rst_n(memif_rst_n)
  );

  llc_reset_sync u_cfg_reset_sync (
    .clk(cfg_clk),
    .async_rst_n(cfg_rst_n),
    .sync_rst_n(cfg_clk_rst_n)
  );

  // Release the ways' resets one cycle after the synchronizer, and once
  // more in the spine next to each way
  logic            way_reset_release;
  logic [WAYS-1:0] way_rst_n;
  logic [WAYS-1:0] bank_way_en;

  always_ff @(posedge clk) begin
    if (!clk_rst_n) begin
      way_reset_release <= 1'b0;
    end else begin
      way_reset_release <= 1'b1;
    end
  end

  // Controller
  logic                             ctrl_mreq_ready;
  logic                             ctrl_mrsp_valid;
  logic [SEARCH_T_BITS-1:0]         ctrl_search;
  logic [WAYS-1:0]                  ctrl_search_mask;
  logic [OP_T_BITS-1:0]             ctrl_op;
  logic [BEAT_T_BITS-1:0]           ctrl_east_beat;
  logic [WAYS*STATUS_T_BITS-1:0]    ctrl_way_status;
  logic [MEMIF_STATUS_BITS-1:0]     ctrl_memif_status;
  logic [BEAT_T_BITS-1:0]           ctrl_west_beat;
  logic [WAYS-1:0]                  way_en;
  logic                             cfg_adapt_enable;
  logic [3:0]                       cfg_way_count;
  logic                             cfg_way_count_write;
  logic [20:0]                      cfg_interval;
  logic [8:0]                       cfg_t_off;
  logic [8:0]                       cfg_t_on;
  logic [3:0]                       way_count;
  logic [WAYS-1:0]                  fill_mask;
  logic [WAYS-1:0]                  active_search_mask;
  logic [WAYS*HIT_COUNT_BITS-1:0]   hit_counts;
  logic                             init_done;
  logic [WAYS-1:0]                  ecc_corrected;
  logic [WAYS-1:0]                  ecc_uncorrectable;
  logic [WAYS-1:0]                  inject_used;
  logic [$bits(inject_t)-1:0]       inject;
  logic [2:0]                       inject_way;
  logic                             fill_dropped;

  llc_controller #(
    .TRACKER_ENTRIES(TRACKER_ENTRIES)
  ) u_controller (
    .clk(clk),
    .rst_n(clk_rst_n),
    .mreq_valid(mreq_valid),
    .mreq_hdr(mreq_hdr),
    .mreq_data(mreq_data),
    .mreq_ready(ctrl_mreq_ready),
    .mrsp_valid(ctrl_mrsp_valid),
    .mrsp_hdr(mrsp_hdr),
    .mrsp_data(mrsp_data),
    .mrsp_ready(mrsp_ready),
    .search(ctrl_search),
    .search_mask(ctrl_search_mask),
    .op(ctrl_op),
    .east_beat(ctrl_east_beat),
    .way_status(ctrl_way_status),
    .memif_status(ctrl_memif_status),
    .west_beat(ctrl_west_beat),
    .way_en(way_en),
    .cfg_adapt_enable(cfg_adapt_enable),
    .cfg_way_count(cfg_way_count),
    .cfg_way_count_write(cfg_way_count_write),
    .cfg_interval(cfg_interval),
    .cfg_t_off(cfg_t_off),
    .cfg_t_on(cfg_t_on),
    .way_count(way_count),
    .fill_mask(fill_mask),
    .active_search_mask(active_search_mask),
    .hit_counts(hit_counts),
    .init_done(init_done),
    .ecc_corrected(ecc_corrected),
    .ecc_uncorrectable(ecc_uncorrectable),
    .inject_used(inject_used),
    .fill_dropped(fill_dropped)
  );

  // Memory interface
  logic [OP_T_BITS-1:0]             memif_op;
  logic [BEAT_T_BITS-1:0]           memif_east_beat;
  logic [BEAT_T_BITS-1:0]           memif_west_beat;
  logic [MEMIF_STATUS_BITS-1:0]     memif_status;

  // Register the cluster number at the west edge for memif at the east end.
  // It is a strap, so the cycle that the register adds changes nothing.
  logic [CLUSTER_BITS-1:0] memif_cluster_id;

  always_ff @(posedge clk) begin
    memif_cluster_id <= cluster_id;
  end

  llc_memif u_memif (
    .clk(clk),
    .rst_n(memif_rst_n),
    .async_rst_n(rst_n),
    .cluster_id(memif_cluster_id),
    .op(memif_op),
    .east_beat(memif_east_beat),
    .west_beat(memif_west_beat),
    .status(memif_status),
    .fill_valid(fill_valid),
    .fill_hdr(fill_hdr),
    .fill_data(fill_data),
    .fill_ready(fill_ready),
    .evict_valid(evict_valid),
    .evict_hdr(evict_hdr),
    .evict_data(evict_data),
    .evict_ready(evict_ready),
    .init_done(init_done)
  );

  // Gate the west handshakes with the asynchronously asserted reset. memif
  // gates the east ones with a synchronizer of its own.
  assign mreq_ready = ctrl_mreq_ready & clk_rst_n;
  assign mrsp_valid = ctrl_mrsp_valid & clk_rst_n;

  // Spine
  logic [WAYS*SEARCH_T_BITS-1:0]    bank_cmd_search;
  logic [WAYS*BANK_OP_T_BITS-1:0]   bank_cmd_op;
  logic [WAYS*BEAT_T_BITS-1:0]      bank_din_beat;
  logic [WAYS*BEAT_T_BITS-1:0]      bank_dout_beat;
  logic [WAYS-1:0]                  bank_dout_dir;
  logic [WAYS*STATUS_T_BITS-1:0]    bank_status;

  llc_spine u_spine (
    .clk(clk),
    .rst_n(clk_rst_n),
    .way_reset_release(way_reset_release),
    .way_en(way_en),
    .bank_rst_n(way_rst_n),
    .bank_way_en(bank_way_en),
    .ctrl_search(ctrl_search),
    .ctrl_search_mask(ctrl_search_mask),
    .ctrl_op(ctrl_op),
    .ctrl_east_beat(ctrl_east_beat),
    .ctrl_inject(inject),
    .ctrl_inject_way(inject_way),
    .ctrl_way_status(ctrl_way_status),
    .ctrl_memif_status(ctrl_memif_status),
    .ctrl_west_beat(ctrl_west_beat),
    .bank_cmd_search(bank_cmd_search),
    .bank_cmd_op(bank_cmd_op),
    .bank_din_beat(bank_din_beat),
    .bank_dout_beat(bank_dout_beat),
    .bank_dout_dir(bank_dout_dir),
    .bank_status(bank_status),
    .memif_op(memif_op),
    .memif_east_beat(memif_east_beat),
    .memif_west_beat(memif_west_beat),
    .memif_status(memif_status)
  );

  // Register both ends of every way chain next to the scan ports. A far
  // way's wire to the west edge is about 900 um, too long for the 40% port
  // budget, so it gets a whole cycle. Every way gets the stages, so that
  // each bank chain is exactly two flops longer at the ports than in its way.
  localparam int BANK_CHAINS = WAYS * BANK_SCAN_CHAINS;

  logic [BANK_CHAINS-1:0] bank_scan_in_stage;
  logic [BANK_CHAINS-1:0] bank_scan_out;
  logic [BANK_CHAINS-1:0] bank_scan_out_stage;

  always_ff @(posedge clk) begin
    bank_scan_in_stage <= scan_in[BANK_CHAINS-1:0];
    bank_scan_out_stage <= bank_scan_out;
  end

  assign scan_out[BANK_CHAINS-1:0] = bank_scan_out_stage;

  // Ways
  llc_bank u_way0 (
    .clk(clk),
    .rst_n(way_rst_n[0]),
    .way_en(bank_way_en[0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(bank_scan_in_stage[0*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out(bank_scan_out[0*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .cmd_search(bank_cmd_search[0*SEARCH_T_BITS +: SEARCH_T_BITS]),
    .cmd_op(bank_cmd_op[0*BANK_OP_T_BITS +: BANK_OP_T_BITS]),
    .din_beat(bank_din_beat[0*BEAT_T_BITS +: BEAT_T_BITS]),
    .dout_beat(bank_dout_beat[0*BEAT_T_BITS +: BEAT_T_BITS]),
    .dout_dir(bank_dout_dir[0]),
    .sts_status(bank_status[0*STATUS_T_BITS +: STATUS_T_BITS])
  );

  llc_bank u_way1 (
    .clk(clk),
    .rst_n(way_rst_n[1]),
    .way_en(bank_way_en[1]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(bank_scan_in_stage[1*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out(bank_scan_out[1*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .cmd_search(bank_cmd_search[1*SEARCH_T_BITS +: SEARCH_T_BITS]),
    .cmd_op(bank_cmd_op[1*BANK_OP_T_BITS +: BANK_OP_T_BITS]),
    .din_beat(bank_din_beat[1*BEAT_T_BITS +: BEAT_T_BITS]),
    .dout_beat(bank_dout_beat[1*BEAT_T_BITS +: BEAT_T_BITS]),
    .dout_dir(bank_dout_dir[1]),
    .sts_status(bank_status[1*STATUS_T_BITS +: STATUS_T_BITS])
  );

  llc_bank u_way2 (
    .clk(clk),
    .rst_n(way_rst_n[2]),
    .way_en(bank_way_en[2]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(bank_scan_in_stage[2*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out(bank_scan_out[2*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .cmd_search(bank_cmd_search[2*SEARCH_T_BITS +: SEARCH_T_BITS]),
    .cmd_op(bank_cmd_op[2*BANK_OP_T_BITS +: BANK_OP_T_BITS]),
    .din_beat(bank_din_beat[2*BEAT_T_BITS +: BEAT_T_BITS]),
    .dout_beat(bank_dout_beat[2*BEAT_T_BITS +: BEAT_T_BITS]),
    .dout_dir(bank_dout_dir[2]),
    .sts_status(bank_status[2*STATUS_T_BITS +: STATUS_T_BITS])
  );

  llc_bank u_way3 (
    .clk(clk),
    .rst_n(way_rst_n[3]),
    .way_en(bank_way_en[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(bank_scan_in_stage[3*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out(bank_scan_out[3*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .cmd_search(bank_cmd_search[3*SEARCH_T_BITS +: SEARCH_T_BITS]),
    .cmd_op(bank_cmd_op[3*BANK_OP_T_BITS +: BANK_OP_T_BITS]),
    .din_beat(bank_din_beat[3*BEAT_T_BITS +: BEAT_T_BITS]),
    .dout_beat(bank_dout_beat[3*BEAT_T_BITS +: BEAT_T_BITS]),
    .dout_dir(bank_dout_dir[3]),
    .sts_status(bank_status[3*STATUS_T_BITS +: STATUS_T_BITS])
  );

  llc_bank u_way4 (
    .clk(clk),
    .rst_n(way_rst_n[4]),
    .way_en(bank_way_en[4]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(bank_scan_in_stage[4*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out(bank_scan_out[4*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .cmd_search(bank_cmd_search[4*SEARCH_T_BITS +: SEARCH_T_BITS]),
    .cmd_op(bank_cmd_op[4*BANK_OP_T_BITS +: BANK_OP_T_BITS]),
    .din_beat(bank_din_beat[4*BEAT_T_BITS +: BEAT_T_BITS]),
    .dout_beat(bank_dout_beat[4*BEAT_T_BITS +: BEAT_T_BITS]),
    .dout_dir(bank_dout_dir[4]),
    .sts_status(bank_status[4*STATUS_T_BITS +: STATUS_T_BITS])
  );

  llc_bank u_way5 (
    .clk(clk),
    .rst_n(way_rst_n[5]),
    .way_en(bank_way_en[5]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(bank_scan_in_stage[5*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out(bank_scan_out[5*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .cmd_search(bank_cmd_search[5*SEARCH_T_BITS +: SEARCH_T_BITS]),
    .cmd_op(bank_cmd_op[5*BANK_OP_T_BITS +: BANK_OP_T_BITS]),
    .din_beat(bank_din_beat[5*BEAT_T_BITS +: BEAT_T_BITS]),
    .dout_beat(bank_dout_beat[5*BEAT_T_BITS +: BEAT_T_BITS]),
    .dout_dir(bank_dout_dir[5]),
    .sts_status(bank_status[5*STATUS_T_BITS +: STATUS_T_BITS])
  );

  llc_bank u_way6 (
    .clk(clk),
    .rst_n(way_rst_n[6]),
    .way_en(bank_way_en[6]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(bank_scan_in_stage[6*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out(bank_scan_out[6*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .cmd_search(bank_cmd_search[6*SEARCH_T_BITS +: SEARCH_T_BITS]),
    .cmd_op(bank_cmd_op[6*BANK_OP_T_BITS +: BANK_OP_T_BITS]),
    .din_beat(bank_din_beat[6*BEAT_T_BITS +: BEAT_T_BITS]),
    .dout_beat(bank_dout_beat[6*BEAT_T_BITS +: BEAT_T_BITS]),
    .dout_dir(bank_dout_dir[6]),
    .sts_status(bank_status[6*STATUS_T_BITS +: STATUS_T_BITS])
  );

  llc_bank u_way7 (
    .clk(clk),
    .rst_n(way_rst_n[7]),
    .way_en(bank_way_en[7]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(bank_scan_in_stage[7*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out(bank_scan_out[7*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .cmd_search(bank_cmd_search[7*SEARCH_T_BITS +: SEARCH_T_BITS]),
    .cmd_op(bank_cmd_op[7*BANK_OP_T_BITS +: BANK_OP_T_BITS]),
    .din_beat(bank_din_beat[7*BEAT_T_BITS +: BEAT_T_BITS]),
    .dout_beat(bank_dout_beat[7*BEAT_T_BITS +: BEAT_T_BITS]),
    .dout_dir(bank_dout_dir[7]),
    .sts_status(bank_status[7*STATUS_T_BITS +: STATUS_T_BITS])
  );

  // Tie the top's own chains until scan insertion stitches them
  assign scan_out[SCAN_CHAINS-1:BANK_CHAINS] = '0;

  // Register port and register file
  llc_regs u_regs (
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_clk_rst_n),
    .cfg_req(cfg_req),
    .cfg_ack(cfg_ack),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .clk(clk),
    .rst_n(clk_rst_n),
    .cluster_id(cluster_id),
    .cfg_adapt_enable(cfg_adapt_enable),
    .cfg_way_count(cfg_way_count),
    .cfg_way_count_write(cfg_way_count_write),
    .cfg_interval(cfg_interval),
    .cfg_t_off(cfg_t_off),
    .cfg_t_on(cfg_t_on),
    .way_count(way_count),
    .way_en(way_en),
    .active_search_mask(active_search_mask),
    .fill_mask(fill_mask),
    .hit_counts(hit_counts),
    .init_done(init_done),
    .ecc_corrected(ecc_corrected),
    .ecc_uncorrectable(ecc_uncorrectable),
    .inject_used(inject_used),
    .inject(inject),
    .inject_way(inject_way),
    .fill_dropped(fill_dropped)
  );

  // Mesh link
  llc_link u_link (
    .clk(clk),
    .eb_in(link_eb_in),
    .eb_out(link_eb_out),
    .wb_in(link_wb_in),
    .wb_out(link_wb_out)
  );

  // Check that the spine's way reset and enable flops load their reset
  // values in the first cycle after the reset release. The functional
  // constraints give the release two cycles to reach them.
  release_keeps_way_flops: assert property (@(posedge clk) !$rose(clk_rst_n) ||
    (way_en == '1 && !way_reset_release && way_rst_n == '0));

endmodule
