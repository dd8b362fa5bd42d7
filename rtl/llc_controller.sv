// Cluster controller

module llc_controller
  import llc_pkg::*;
  import llc_ctrl_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 8
) (
  input  logic                                  clk,
  input  logic                                  rst_n,

  // Mesh
  input  logic                                  mreq_valid,
  input  logic [MREQ_HDR_BITS-1:0]              mreq_hdr,
  input  logic [BEAT_BITS-1:0]                  mreq_data,
  output logic                                  mreq_ready,
  output logic                                  mrsp_valid,
  output logic [MRSP_HDR_BITS-1:0]              mrsp_hdr,
  output logic [BEAT_BITS-1:0]                  mrsp_data,
  input  logic                                  mrsp_ready,

  // Spine
  output logic [SEARCH_T_BITS-1:0]              search,
  output logic [WAYS-1:0]                       search_mask,
  output logic [OP_T_BITS-1:0]                  op,
  output logic [BEAT_T_BITS-1:0]                east_beat,
  input  logic [WAYS*STATUS_T_BITS-1:0]         way_status,
  input  logic [$bits(memif_status_t)-1:0]      memif_status,
  input  logic [BEAT_T_BITS-1:0]                west_beat,

  // Ways and registers
  output logic [WAYS-1:0]                       way_en,
  input  logic                                  cfg_adapt_enable,
  input  logic [3:0]                            cfg_way_count,
  input  logic                                  cfg_way_count_write,
  input  logic [20:0]                           cfg_interval,
  input  logic [8:0]                            cfg_t_off,
  input  logic [8:0]                            cfg_t_on,
  output logic [3:0]                            way_count,
  output logic [WAYS-1:0]                       fill_mask,
  output logic [WAYS-1:0]                       active_search_mask,
  output logic [WAYS*HIT_COUNT_BITS-1:0]        hit_counts,
  output logic                                  init_done,
  output logic [WAYS-1:0]                       ecc_corrected,
  output logic [WAYS-1:0]                       ecc_uncorrectable,
  output logic [WAYS-1:0]                       inject_used,
  output logic                                  fill_dropped
);

  // Ingress and write buffer
  logic                                         tracker_free;
  logic                                         write_buffer_free;
  logic [1:0]                                   write_buffer_slot;
  logic                                         walker_request;
  logic [SET_BITS-1:0]                          walker_set;
  logic [2:0]                                   walker_way;
  logic                                         walker_alloc;
  logic                                         write_valid;
  logic [1:0]                                   write_slot;
  logic                                         write_beat;
  logic [BEAT_BITS-1:0]                         write_data;
  logic                                         alloc_valid;
  logic [1:0]                                   alloc_kind;
  logic [SET_BITS-1:0]                          alloc_set;
  logic [TAG_BITS-1:0]                          alloc_tag;
  logic [REQUEST_ID_BITS-1:0]                   alloc_request_id;
  logic [1:0]                                   alloc_write_slot;
  logic [2:0]                                   alloc_way;
  logic [SET_BITS-1:0]                          request_set;
  logic [WRITE_BUFFER_LINES-1:0]                write_release;
  logic [$bits(east_send_t)-1:0]                east_send;
  logic [ID_BITS-1:0]                           write_lookup_entry;
  logic [TAG_BITS-1:0]                          write_lookup_tag;

  // Tracker and scheduler
  logic [PROMOTE_SLOTS-1:0]                     slot_valid;
  logic [PROMOTE_SLOTS-1:0][SET_BITS-1:0]       slot_set;
  logic [PROMOTE_SLOTS-1:0]                     slot_complete;
  logic                                         promote_free;
  logic [2:0]                                   promote_slot;
  logic                                         promote_alloc;
  logic [SET_BITS-1:0]                          promote_set;
  logic [2:0]                                   promote_hit_way;
  logic [2:0]                                   promote_partner;
  logic [WAYS-1:0]                              busy;
  logic [WAYS-1:0]                              busy_set;
  logic                                         busy_release_later;
  logic [2:0]                                   busy_release_later_way;
  logic [TRACKER_ENTRIES-1:0]                   read_searching;
  logic [TRACKER_ENTRIES-1:0][REQUEST_ID_BITS-1:0] request_ids;
  logic [1:0]                                   fast_grant;
  logic                                         far_grant;
  logic [ID_BITS-1:0]                           far_grant_entry;
  logic [TRACKER_ENTRIES-1:0][WAYS-1:0]         entry_received;
  logic [TRACKER_ENTRIES-1:0][WAYS-1:0]         entry_line_valid;
  logic [TRACKER_ENTRIES-1:0][SET_BITS-1:0]     entry_sets;
  candidate_t                                   cand_send;
  candidate_t                                   cand_promote_near;
  candidate_t                                   cand_promote_far;
  candidate_t                                   cand_fill;
  candidate_t                                   cand_write;
  candidate_t                                   cand_read_line;
  candidate_t                                   cand_victim;
  candidate_t                                   cand_read_mem;
  candidate_t                                   cand_respond;
  logic                                         grant_send;
  logic                                         send_retry_grant;
  logic [ID_BITS-1:0]                           send_retry_entry;
  logic                                         grant_promote;
  logic                                         grant_promote_far;
  logic                                         grant_fill;
  logic                                         grant_write;
  logic                                         grant_read_line;
  logic                                         grant_victim;
  logic                                         grant_read_mem;
  logic                                         grant_respond;
  logic [ID_BITS-1:0]                           grant_entry;
  logic                                         grant_write_promote;
  logic [2:0]                                   grant_partner;
  logic [2:0]                                   grant_target;
  logic [WAYS-1:0]                              credits_full;
  logic                                         flush_pending;
  logic                                         flush_unissued;

  // Way adaptation and egress
  logic                                         walker_hold;
  logic                                         adapt_request;
  logic [OP_BITS-1:0]                           adapt_code;
  logic [WAYS-1:0]                              adapt_way_mask;
  logic [SET_BITS-1:0]                          adapt_set;
  logic                                         adapt_grant;
  logic                                         egress_pop;
  logic [$bits(response_slot_t)-1:0]            arrival;

  // Register every status where it enters the controller, so that no path
  // runs from a way's port into the grant logic. The status of a gated way
  // is frozen, so its event bits are cleared ahead of the register. Level 0
  // never switches off.
  logic [WAYS*STATUS_T_BITS-1:0]                status_in;
  logic [WAYS-1:0][TRACKER_ENTRIES-1:0]         search_onehot;
  logic [WAYS-1:0]                              search_read;
  memif_status_t                                memif_status_q;

  for (genvar w = 0; w < WAYS; w++) begin : g_status
    status_t way_in;
    status_t way_open;
    status_t way_q;

    assign way_in = way_status[w*STATUS_T_BITS +: STATUS_T_BITS];

    if (w < 2) begin : g_always_on
      assign way_open = way_in;
    end else begin : g_gated
      always_comb begin
        way_open = way_in;
        if (!way_en[w]) begin
          way_open.search_valid = 1'b0;
          way_open.credit = 1'b0;
          way_open.done_valid = 1'b0;
          way_open.swap_valid = 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      way_q <= way_open;
      if (!rst_n) begin
        way_q.search_valid <= 1'b0;
        way_q.credit <= 1'b0;
        way_q.done_valid <= 1'b0;
        way_q.swap_valid <= 1'b0;
        way_q.ecc_corrected <= 1'b0;
        way_q.ecc_uncorrectable <= 1'b0;
        way_q.inject_used <= 1'b0;
      end
    end

    // Decode the entry of a search status ahead of the register, and note
    // whether that entry is a read still searching, which takes the decoder
    // and the entry's state out of the tracker and the grant logic. An entry
    // that a status answers keeps its search state across this cycle.
    logic [TRACKER_ENTRIES-1:0] onehot_d;
    logic [TRACKER_ENTRIES-1:0] onehot_q;
    logic                       read_q;

    always_comb begin
      for (int e = 0; e < TRACKER_ENTRIES; e++) begin
        onehot_d[e] = way_open.search_valid && way_open.search_entry == ID_BITS'(e);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        onehot_q <= '0;
        read_q <= 1'b0;
      end else begin
        onehot_q <= onehot_d;
        read_q <= (onehot_d & read_searching) != '0;
      end
    end

    assign status_in[w*STATUS_T_BITS +: STATUS_T_BITS] = way_q;
    assign search_onehot[w] = onehot_q;
    assign search_read[w] = read_q;
    assign ecc_corrected[w] = way_q.ecc_corrected;
    assign ecc_uncorrectable[w] = way_q.ecc_uncorrectable;
    assign inject_used[w] = way_q.inject_used;
  end

  always_ff @(posedge clk) begin
    memif_status_q <= memif_status;
    if (!rst_n) begin
      memif_status_q.fill_request <= 1'b0;
      memif_status_q.evict_credit <= 1'b0;
      memif_status_q.fill_dropped <= 1'b0;
    end
  end

  assign fill_dropped = memif_status_q.fill_dropped;

  llc_ingress u_ingress (
    .clk(clk),
    .rst_n(rst_n),
    .mreq_valid(mreq_valid),
    .mreq_hdr(mreq_hdr),
    .mreq_data(mreq_data),
    .mreq_ready(mreq_ready),
    .init_done(init_done),
    .tracker_free(tracker_free),
    .write_buffer_free(write_buffer_free),
    .write_buffer_slot(write_buffer_slot),
    .walker_request(walker_request),
    .walker_set(walker_set),
    .walker_way(walker_way),
    .write_valid(write_valid),
    .write_slot(write_slot),
    .write_beat(write_beat),
    .write_data(write_data),
    .alloc_valid(alloc_valid),
    .alloc_kind(alloc_kind),
    .alloc_set(alloc_set),
    .alloc_tag(alloc_tag),
    .alloc_request_id(alloc_request_id),
    .alloc_write_slot(alloc_write_slot),
    .alloc_way(alloc_way),
    .request_set(request_set),
    .walker_alloc(walker_alloc)
  );

  llc_write_buffer u_write_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .write_valid(write_valid),
    .write_slot(write_slot),
    .write_beat(write_beat),
    .write_data(write_data),
    .free(write_buffer_free),
    .free_slot(write_buffer_slot),
    .release_slots(write_release),
    .send(east_send),
    .lookup_entry(write_lookup_entry),
    .lookup_tag(write_lookup_tag),
    .east_beat(east_beat)
  );

  llc_tracker #(
    .TRACKER_ENTRIES(TRACKER_ENTRIES)
  ) u_tracker (
    .clk(clk),
    .rst_n(rst_n),
    .alloc_valid(alloc_valid),
    .alloc_kind(alloc_kind),
    .alloc_set(alloc_set),
    .alloc_tag(alloc_tag),
    .alloc_request_id(alloc_request_id),
    .alloc_write_slot(alloc_write_slot),
    .alloc_way(alloc_way),
    .alloc_walker(walker_alloc),
    .request_set(request_set),
    .walker_set(walker_set),
    .tracker_free(tracker_free),
    .slot_valid(slot_valid),
    .slot_set(slot_set),
    .slot_complete(slot_complete),
    .promote_slot(promote_slot),
    .active_search_mask(active_search_mask),
    .fill_mask(fill_mask),
    .search(search),
    .search_mask(search_mask),
    .way_status(status_in),
    .search_onehot(search_onehot),
    .memif_status(memif_status_q),
    .read_searching(read_searching),
    .request_ids(request_ids),
    .fast_grant(fast_grant),
    .far_grant(far_grant),
    .far_grant_entry(far_grant_entry),
    .entry_received(entry_received),
    .entry_line_valid(entry_line_valid),
    .entry_sets(entry_sets),
    .cand_send(cand_send),
    .cand_promote_near(cand_promote_near),
    .cand_promote_far(cand_promote_far),
    .cand_fill(cand_fill),
    .cand_write(cand_write),
    .cand_read_line(cand_read_line),
    .cand_victim(cand_victim),
    .cand_read_mem(cand_read_mem),
    .cand_respond(cand_respond),
    .grant_send(grant_send),
    .send_retry_grant(send_retry_grant),
    .send_retry_entry(send_retry_entry),
    .grant_promote(grant_promote),
    .grant_promote_far(grant_promote_far),
    .grant_fill(grant_fill),
    .grant_write(grant_write),
    .grant_read_line(grant_read_line),
    .grant_victim(grant_victim),
    .grant_read_mem(grant_read_mem),
    .grant_respond(grant_respond),
    .grant_entry(grant_entry),
    .grant_write_promote(grant_write_promote),
    .grant_partner(grant_partner),
    .grant_target(grant_target),
    .lookup_entry(write_lookup_entry),
    .lookup_tag(write_lookup_tag),
    .write_release(write_release),
    .credits_full(credits_full),
    .flush_pending(flush_pending),
    .flush_unissued(flush_unissued)
  );

  llc_promote_table u_promote_table (
    .clk(clk),
    .rst_n(rst_n),
    .alloc(promote_alloc),
    .alloc_set(promote_set),
    .alloc_hit_way(promote_hit_way),
    .alloc_partner(promote_partner),
    .free(promote_free),
    .free_slot(promote_slot),
    .slot_valid(slot_valid),
    .slot_set(slot_set),
    .slot_complete(slot_complete),
    .busy_set(busy_set),
    .busy_release_later(busy_release_later),
    .busy_release_later_way(busy_release_later_way),
    .busy(busy),
    .way_status(status_in)
  );

  llc_scheduler #(
    .TRACKER_ENTRIES(TRACKER_ENTRIES)
  ) u_scheduler (
    .clk(clk),
    .rst_n(rst_n),
    .way_status(status_in),
    .search_onehot(search_onehot),
    .memif_status(memif_status_q),
    .search_read(search_read),
    .request_ids(request_ids),
    .fast_grant(fast_grant),
    .far_grant(far_grant),
    .far_grant_entry(far_grant_entry),
    .entry_received(entry_received),
    .entry_line_valid(entry_line_valid),
    .entry_sets(entry_sets),
    .cand_send(cand_send),
    .cand_promote_near(cand_promote_near),
    .cand_promote_far(cand_promote_far),
    .cand_fill(cand_fill),
    .cand_write(cand_write),
    .cand_read_line(cand_read_line),
    .cand_victim(cand_victim),
    .cand_read_mem(cand_read_mem),
    .cand_respond(cand_respond),
    .grant_send(grant_send),
    .send_retry_grant(send_retry_grant),
    .send_retry_entry(send_retry_entry),
    .grant_promote(grant_promote),
    .grant_promote_far(grant_promote_far),
    .grant_fill(grant_fill),
    .grant_write(grant_write),
    .grant_read_line(grant_read_line),
    .grant_victim(grant_victim),
    .grant_read_mem(grant_read_mem),
    .grant_respond(grant_respond),
    .grant_entry(grant_entry),
    .grant_write_promote(grant_write_promote),
    .grant_partner(grant_partner),
    .grant_target(grant_target),
    .promote_free(promote_free),
    .promote_slot(promote_slot),
    .promote_alloc(promote_alloc),
    .promote_set(promote_set),
    .promote_hit_way(promote_hit_way),
    .promote_partner(promote_partner),
    .busy(busy),
    .busy_set(busy_set),
    .busy_release_later(busy_release_later),
    .busy_release_later_way(busy_release_later_way),
    .fill_mask(fill_mask),
    .adapt_request(adapt_request),
    .adapt_code(adapt_code),
    .adapt_way_mask(adapt_way_mask),
    .adapt_set(adapt_set),
    .adapt_grant(adapt_grant),
    .egress_pop(egress_pop),
    .arrival(arrival),
    .op(op),
    .east_send(east_send)
  );

  llc_egress u_egress (
    .clk(clk),
    .rst_n(rst_n),
    .west_beat(west_beat),
    .arrival(arrival),
    .mrsp_valid(mrsp_valid),
    .mrsp_hdr(mrsp_hdr),
    .mrsp_data(mrsp_data),
    .mrsp_ready(mrsp_ready),
    .pop(egress_pop)
  );

  // Hold the flush walker for a cycle after any allocation or promotion grant
  assign walker_hold = alloc_valid || promote_alloc;

  llc_way_adapt u_way_adapt (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_adapt_enable(cfg_adapt_enable),
    .cfg_way_count(cfg_way_count),
    .cfg_way_count_write(cfg_way_count_write),
    .cfg_interval(cfg_interval),
    .cfg_t_off(cfg_t_off),
    .cfg_t_on(cfg_t_on),
    .way_status(status_in),
    .credits_full(credits_full),
    .flush_pending(flush_pending),
    .flush_unissued(flush_unissued),
    .walker_hold(walker_hold),
    .walker_request(walker_request),
    .walker_set(walker_set),
    .walker_way(walker_way),
    .walker_alloc(walker_alloc),
    .adapt_request(adapt_request),
    .adapt_code(adapt_code),
    .adapt_way_mask(adapt_way_mask),
    .adapt_set(adapt_set),
    .adapt_grant(adapt_grant),
    .way_en(way_en),
    .fill_mask(fill_mask),
    .active_search_mask(active_search_mask),
    .way_count(way_count),
    .hit_counts(hit_counts),
    .init_done(init_done)
  );

  // Check the ready rule
  mreq_ready_needs_init: assert property (@(posedge clk) disable iff (!rst_n) !mreq_ready || init_done);

endmodule
