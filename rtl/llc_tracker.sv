// Request tracker

module llc_tracker
  import llc_pkg::*;
  import llc_ctrl_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 16
) (
  input  logic                                      clk,
  input  logic                                      rst_n,

  // Allocation
  input  logic                                      alloc_valid,
  input  logic [1:0]                                alloc_kind,
  input  logic [SET_BITS-1:0]                       alloc_set,
  input  logic [TAG_BITS-1:0]                       alloc_tag,
  input  logic [REQUEST_ID_BITS-1:0]                alloc_request_id,
  input  logic [1:0]                                alloc_write_slot,
  input  logic [2:0]                                alloc_way,
  input  logic                                      alloc_walker,
  input  logic [SET_BITS-1:0]                       request_set,
  input  logic [SET_BITS-1:0]                       walker_set,
  output logic                                      tracker_free,

  // Promotion table
  input  logic [PROMOTE_SLOTS-1:0]                  slot_valid,
  input  logic [PROMOTE_SLOTS-1:0][SET_BITS-1:0]    slot_set,
  input  logic [PROMOTE_SLOTS-1:0]                  slot_complete,
  input  logic [2:0]                                promote_slot,

  // Search slot and fill targets
  input  logic [WAYS-1:0]                           active_search_mask,
  input  logic [WAYS-1:0]                           fill_mask,
  output logic [SEARCH_T_BITS-1:0]                  search,
  output logic [WAYS-1:0]                           search_mask,

  // Statuses
  input  logic [WAYS*STATUS_T_BITS-1:0]             way_status,
  input  logic [WAYS*TRACKER_ENTRIES-1:0]           search_onehot,
  input  logic [$bits(memif_status_t)-1:0]          memif_status,

  // Level-0 read hits granted straight from their status
  output logic [TRACKER_ENTRIES-1:0]                read_searching,
  output logic [TRACKER_ENTRIES-1:0][REQUEST_ID_BITS-1:0] request_ids,
  input  logic [1:0]                                fast_grant,
  input  logic                                      far_grant,
  input  logic [ID_BITS-1:0]                        far_grant_entry,
  output logic [TRACKER_ENTRIES-1:0][WAYS-1:0]      entry_received,
  output logic [TRACKER_ENTRIES-1:0][WAYS-1:0]      entry_line_valid,
  output logic [TRACKER_ENTRIES-1:0][SET_BITS-1:0]  entry_sets,

  // Candidates of the action classes
  output candidate_t                                cand_send,
  output candidate_t                                cand_promote_near,
  output candidate_t                                cand_promote_far,
  output candidate_t                                cand_fill,
  output candidate_t                                cand_write,
  output candidate_t                                cand_read_line,
  output candidate_t                                cand_victim,
  output candidate_t                                cand_read_mem,
  output candidate_t                                cand_respond,

  // Grants of the candidates
  input  logic                                      grant_send,
  input  logic                                      send_retry_grant,
  input  logic [ID_BITS-1:0]                        send_retry_entry,
  input  logic                                      grant_promote,
  input  logic                                      grant_promote_far,
  input  logic                                      grant_fill,
  input  logic                                      grant_write,
  input  logic                                      grant_read_line,
  input  logic                                      grant_victim,
  input  logic                                      grant_read_mem,
  input  logic                                      grant_respond,
  input  logic [ID_BITS-1:0]                        grant_entry,
  input  logic                                      grant_write_promote,
  input  logic [2:0]                                grant_partner,
  input  logic [2:0]                                grant_target,

  // Tag of the write whose data goes east
  input  logic [ID_BITS-1:0]                        lookup_entry,
  output logic [TAG_BITS-1:0]                       lookup_tag,

  // Releases and drain support
  output logic [WRITE_BUFFER_LINES-1:0]             write_release,
  output logic [WAYS-1:0]                           credits_full,
  output logic                                      flush_pending,
  output logic                                      flush_unissued
);

  localparam int T = TRACKER_ENTRIES;
  localparam logic [3:0] FULL_CREDITS = 4'(SEARCH_QUEUE_DEPTH);

  status_t [WAYS-1:0]                   status;
  memif_status_t                        memif;

  // Entry state
  logic [T-1:0]                         valid_q;
  logic [T-1:0][1:0]                    kind_q;
  logic [T-1:0][REQUEST_ID_BITS-1:0]    request_id_q;
  logic [T-1:0][SET_BITS-1:0]           set_q;
  logic [T-1:0][TAG_BITS-1:0]           tag_q;
  logic [T-1:0][1:0]                    write_slot_q;
  logic [T-1:0]                         issued_q;
  logic [T-1:0][WAYS-1:0]               search_mask_q;
  logic [T-1:0][WAYS-1:0]               received_q;
  logic [T-1:0][WAYS-1:0]               line_valid_q;
  logic [T-1:0][WAYS-1:0]               done_q;
  logic [T-1:0][WAYS-1:0]               expect_q;
  logic [T-1:0]                         hit_q;
  logic [T-1:0][2:0]                    hit_way_q;
  logic [T-1:0]                         hit_buffer_q;
  logic [T-1:0]                         error_q;
  logic [T-1:0]                         settled_q;
  logic [T-1:0]                         victim_dirty_q;
  logic [T-1:0][2:0]                    way_q;
  logic [T-1:0][3:0]                    phase_q;
  logic [T-1:0][T-1:0]                  depend_q;
  logic [T-1:0][PROMOTE_SLOTS-1:0]      depend_slot_q;
  logic [T-1:0][T-1:0]                  depend_now;
  logic [T-1:0][PROMOTE_SLOTS-1:0]      depend_slot_now;
  logic                                 new_clear;
  logic [T-1:0]                         held_clear;
  logic [T-1:0]                         fresh_q;
  logic [T-1:0]                         depend_new_q;
  logic [PROMOTE_SLOTS-1:0]             depend_slot_new_q;
  logic [T-1:0][T-1:0]                  older_q;

  // Swap status owners, one per way
  logic [WAYS-1:0][ID_BITS-1:0]         swap_owner_q;
  logic [WAYS-1:0]                      swap_wait_q;

  // Search credits
  logic [WAYS-1:0][3:0]                 credit_q;
  logic                                 credits_ok;

  // Status matches
  logic [WAYS-1:0]                      search_match [T];
  logic [WAYS-1:0]                      done_match [T];
  logic [T-1:0]                         swap_match;
  logic [STATE_BITS-1:0]                swap_state [T];
  logic [WAYS-1:0]                      received_next [T];
  logic [T-1:0][WAYS-1:0]               done_next;
  logic [T-1:0]                         hit_in;
  logic [T-1:0][2:0]                    hit_way_in;
  logic [T-1:0]                         hit_buffer_in;
  logic [T-1:0]                         error_in;
  logic [T-1:0]                         level0_read_hit;
  logic [T-1:0]                         fast_granted;
  logic [T-1:0]                         fill_match;
  logic [T-1:0]                         hit_now;
  logic [2:0]                           way_now [T];
  logic [T-1:0]                         partner_in;

  // Events
  logic [T-1:0]                         retire;
  logic [T-1:0]                         eligible;
  logic [T-1:0]                         issue_select;
  logic                                 issue_fire;
  logic                                 issue_flush;
  logic [T-1:0]                         flush_kind;
  logic [ID_BITS-1:0]                   alloc_index;
  logic [T-1:0]                         alloc_onehot;
  logic [T-1:0]                         depend_new;
  logic [PROMOTE_SLOTS-1:0]             depend_slot_new;
  search_t                              search_d;
  search_t                              search_q;
  logic [WAYS-1:0]                      search_mask_d;
  logic [WAYS-1:0]                      search_mask_out_q;

  // Candidate views of every entry
  candidate_t [T-1:0]                   view;

  for (genvar w = 0; w < WAYS; w++) begin : g_status
    assign status[w] = way_status[w*STATUS_T_BITS +: STATUS_T_BITS];
  end
  assign memif = memif_status;

  // Grants, applied to the entries one cycle later to keep the grant path short
  typedef struct packed {
    logic valid;
    logic [ID_BITS-1:0] entry;
  } granted_t;

  granted_t                             granted_send_q;
  granted_t                             granted_promote_q;
  granted_t                             granted_fill_q;
  granted_t                             granted_write_q;
  granted_t                             granted_read_line_q;
  granted_t                             granted_victim_q;
  granted_t                             granted_read_mem_q;
  granted_t                             granted_respond_q;
  logic                                 granted_write_promote_q;
  logic [2:0]                           granted_partner_q;
  logic [2:0]                           granted_target_q;
  logic [2:0]                           granted_slot_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted_send_q <= '0;
      granted_promote_q <= '0;
      granted_fill_q <= '0;
      granted_write_q <= '0;
      granted_read_line_q <= '0;
      granted_victim_q <= '0;
      granted_read_mem_q <= '0;
      granted_respond_q <= '0;
      granted_write_promote_q <= 1'b0;
      granted_partner_q <= '0;
      granted_target_q <= '0;
      granted_slot_q <= '0;
    end else begin
      granted_send_q <= {grant_send || send_retry_grant, send_retry_grant ? send_retry_entry : cand_send.entry};
      granted_promote_q <= {grant_promote || far_grant, far_grant ? far_grant_entry : grant_entry};
      granted_fill_q <= {grant_fill, grant_entry};
      granted_write_q <= {grant_write, grant_entry};
      granted_read_line_q <= {grant_read_line, cand_read_line.entry};
      granted_victim_q <= {grant_victim, cand_victim.entry};
      granted_read_mem_q <= {grant_read_mem, cand_read_mem.entry};
      granted_respond_q <= {grant_respond, cand_respond.entry};
      granted_write_promote_q <= grant_write_promote;
      granted_partner_q <= grant_partner;
      granted_target_q <= grant_target;
      granted_slot_q <= promote_slot;
    end
  end

  // Select the oldest requesting entry
  function automatic logic [T-1:0] oldest(input logic [T-1:0] request, input logic [T-1:0][T-1:0] older);
    logic [T-1:0] result;
    for (int e = 0; e < T; e++) begin
      result[e] = request[e] && ((request & older[e]) == '0);
    end
    return result;
  endfunction

  // Pick one candidate view
  function automatic candidate_t pick(input logic [T-1:0] onehot, input candidate_t [T-1:0] views);
    candidate_t result;
    result = '0;
    for (int e = 0; e < T; e++) begin
      if (onehot[e]) begin
        result = result | views[e];
      end
    end
    return result;
  endfunction

  // Match the statuses to the entries
  always_comb begin
    for (int e = 0; e < T; e++) begin
      hit_in[e] = 1'b0;
      hit_way_in[e] = '0;
      hit_buffer_in[e] = 1'b0;
      error_in[e] = 1'b0;
      swap_match[e] = 1'b0;
      swap_state[e] = '0;
      for (int w = 0; w < WAYS; w++) begin
        search_match[e][w] = search_onehot[w*T + e];
        done_match[e][w] = status[w].done_valid && status[w].done_id == ID_BITS'(e);
        if (search_match[e][w] && status[w].search_hit) begin
          hit_in[e] = 1'b1;
          hit_way_in[e] = 3'(w);
          hit_buffer_in[e] = status[w].search_buffer;
        end
        if (search_match[e][w] && status[w].search_tag_error) begin
          error_in[e] = 1'b1;
        end
        if (status[w].swap_valid && swap_wait_q[w] && swap_owner_q[w] == ID_BITS'(e)) begin
          swap_match[e] = 1'b1;
          swap_state[e] = status[w].swap_state;
        end
      end
      received_next[e] = received_q[e] | search_match[e];
      done_next[e] = done_q[e] | done_match[e];
      level0_read_hit[e] = valid_q[e] && kind_q[e] == KIND_READ && phase_q[e] == PHASE_SEARCH
        && ((search_match[e][0] && status[0].search_hit) || (search_match[e][1] && status[1].search_hit));
      fast_granted[e] = (fast_grant[0] && search_match[e][0]) || (fast_grant[1] && search_match[e][1]);
      fill_match[e] = memif.fill_request && memif.fill_entry == ID_BITS'(e);
      hit_now[e] = hit_q[e] || hit_in[e];
      way_now[e] = hit_in[e] ? hit_way_in[e] : hit_way_q[e];
      case (way_now[e][2:1])
        2'd1: partner_in[e] = received_next[e][0] && received_next[e][1];
        2'd2: partner_in[e] = received_next[e][2] && received_next[e][3];
        default: partner_in[e] = received_next[e][4] && received_next[e][5];
      endcase
    end
  end

  // Entries that wait for a level-0 read hit status
  always_comb begin
    for (int e = 0; e < T; e++) begin
      read_searching[e] = valid_q[e] && issued_q[e] && kind_q[e] == KIND_READ && phase_q[e] == PHASE_SEARCH;
    end
  end
  assign request_ids = request_id_q;
  assign entry_received = received_q;
  assign entry_line_valid = line_valid_q;
  assign entry_sets = set_q;

  // Retire entries whose response is out and whose statuses are all in
  always_comb begin
    for (int e = 0; e < T; e++) begin
      retire[e] = valid_q[e] && phase_q[e] == PHASE_END && received_q[e] == search_mask_q[e];
    end
  end

  // Pick the allocation slot
  always_comb begin
    tracker_free = 1'b0;
    alloc_index = '0;
    for (int e = T - 1; e >= 0; e--) begin
      if (!valid_q[e]) begin
        tracker_free = 1'b1;
        alloc_index = ID_BITS'(e);
      end
    end
    alloc_onehot = '0;
    if (alloc_valid) begin
      alloc_onehot[alloc_index] = 1'b1;
    end
  end

  // Compare the new set with the entries and the promotion slots. A promotion
  // granted in this cycle needs no term here: the new entry depends on its
  // owner, and the transfer to the slot one cycle later covers it. The
  // walker's set is compared one cycle ahead, which keeps it off the compare
  // of the request's set. The walker allocates only after a cycle without
  // an allocation or a promotion grant, so the sets that it was compared
  // with still stand.
  logic [T-1:0]                         entry_open;
  logic [PROMOTE_SLOTS-1:0]             slot_open;
  logic [T-1:0]                         walker_match_q;
  logic [PROMOTE_SLOTS-1:0]             walker_slot_match_q;

  always_ff @(posedge clk) begin
    for (int j = 0; j < T; j++) begin
      walker_match_q[j] <= set_q[j] == walker_set;
    end
    for (int s = 0; s < PROMOTE_SLOTS; s++) begin
      walker_slot_match_q[s] <= slot_set[s] == walker_set;
    end
  end

  always_comb begin
    for (int j = 0; j < T; j++) begin
      entry_open[j] = valid_q[j] && !retire[j] && !settled_q[j] && !level0_read_hit[j];
      depend_new[j] = entry_open[j] && (alloc_walker ? walker_match_q[j] : set_q[j] == request_set);
    end
    for (int s = 0; s < PROMOTE_SLOTS; s++) begin
      slot_open[s] = slot_valid[s] && !slot_complete[s];
      depend_slot_new[s] = slot_open[s] && (alloc_walker ? walker_slot_match_q[s] : slot_set[s] == request_set);
    end
  end

  // Issue the oldest eligible entry
  always_comb begin
    credits_ok = 1'b1;
    for (int w = 0; w < WAYS; w++) begin
      if (active_search_mask[w] && credit_q[w] == '0) begin
        credits_ok = 1'b0;
      end
    end
    for (int e = 0; e < T; e++) begin
      eligible[e] = valid_q[e] && !issued_q[e] && (fresh_q[e] ? new_clear : held_clear[e]);
    end
    issue_select = oldest(eligible, older_q);
    search_d = '0;
    for (int e = 0; e < T; e++) begin
      flush_kind[e] = kind_q[e] == KIND_FLUSH;
      if (issue_select[e]) begin
        search_d.read = search_d.read | (kind_q[e] == KIND_READ);
        search_d.set = search_d.set | set_q[e];
        search_d.tag = search_d.tag | tag_q[e];
        search_d.entry = search_d.entry | ID_BITS'(e);
      end
    end
    issue_flush = (issue_select & flush_kind) != '0;
    search_d.valid = credits_ok && (issue_select & ~flush_kind) != '0;
    issue_fire = issue_flush || search_d.valid;
    search_mask_d = search_d.valid ? active_search_mask : '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      search_q <= '0;
      search_mask_out_q <= '0;
    end else begin
      search_q <= search_d;
      search_mask_out_q <= search_mask_d;
    end
  end

  assign search = search_q;
  assign search_mask = search_mask_out_q;

  // Count the search credits of every way. Both counts are formed ahead of
  // the issue, which only picks one.
  logic [WAYS-1:0][3:0]                 credit_kept;
  logic [WAYS-1:0][3:0]                 credit_taken;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      credit_kept[w] = credit_q[w] + 4'(status[w].credit);
      credit_taken[w] = credit_kept[w] - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int w = 0; w < WAYS; w++) begin
        credit_q[w] <= FULL_CREDITS;
      end
    end else begin
      for (int w = 0; w < WAYS; w++) begin
        credit_q[w] <= search_mask_d[w] ? credit_taken[w] : credit_kept[w];
      end
    end
  end

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      credits_full[w] = credit_q[w] == FULL_CREDITS;
    end
  end

  // Track the owners of pending swap statuses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swap_wait_q <= '0;
      swap_owner_q <= '0;
    end else begin
      for (int w = 0; w < WAYS; w++) begin
        if (status[w].swap_valid) begin
          swap_wait_q[w] <= 1'b0;
        end
      end
      if (granted_read_line_q.valid) begin
        swap_wait_q[granted_target_q] <= 1'b1;
        swap_owner_q[granted_target_q] <= granted_read_line_q.entry;
      end
    end
  end

  // Dependency vectors. The allocation compare is registered once, and the
  // entry allocated in that cycle reads it from there in its first cycle,
  // which keeps the fanout to the entries off the mesh input. The vectors
  // have no reset, since nothing reads them while an entry is free.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh_q <= '0;
    end else begin
      fresh_q <= alloc_onehot;
    end
  end

  always_ff @(posedge clk) begin
    depend_new_q <= depend_new;
    depend_slot_new_q <= depend_slot_new;
  end

  // Reduce both kinds of vector before the first-cycle select, which keeps
  // the select off the issue loop
  always_comb begin
    new_clear = depend_new_q == '0 && depend_slot_new_q == '0;
    for (int e = 0; e < T; e++) begin
      held_clear[e] = depend_q[e] == '0 && depend_slot_q[e] == '0;
      depend_now[e] = fresh_q[e] ? depend_new_q : depend_q[e];
      depend_slot_now[e] = fresh_q[e] ? depend_slot_new_q : depend_slot_q[e];
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < T; e++) begin
      logic [T-1:0] depend;
      logic [PROMOTE_SLOTS-1:0] depend_slot;

      // Clear dependencies on retired and settled entries and completed promotions
      depend = depend_now[e];
      depend_slot = depend_slot_now[e] & ~slot_complete;
      if (granted_promote_q.valid && depend[granted_promote_q.entry]) begin
        depend_slot[granted_slot_q] = 1'b1;
      end
      depend_q[e] <= depend & ~retire & ~level0_read_hit;
      depend_slot_q[e] <= depend_slot;
    end
  end

  // Entry control state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      issued_q <= '0;
      phase_q <= '0;
      older_q <= '0;
      settled_q <= '0;
    end else begin
      for (int e = 0; e < T; e++) begin
        older_q[e] <= older_q[e] & ~retire;

        if (retire[e]) begin
          valid_q[e] <= 1'b0;
        end

        if (issue_fire && issue_select[e]) begin
          issued_q[e] <= 1'b1;
        end

        if (level0_read_hit[e]) begin
          settled_q[e] <= 1'b1;
        end

        case (phase_q[e])
          PHASE_SEARCH: begin
            if (granted_promote_q.valid && granted_promote_q.entry == ID_BITS'(e)) begin
              phase_q[e] <= PHASE_END;
            end else if (issue_fire && issue_select[e] && kind_q[e] == KIND_FLUSH) begin
              phase_q[e] <= PHASE_READ_LINE;
            end else if (issued_q[e]) begin
              if (level0_read_hit[e]) begin
                phase_q[e] <= fast_granted[e] ? PHASE_END : PHASE_SEND;
              end else if (hit_now[e] && kind_q[e] == KIND_READ && way_now[e][2:1] != 2'd0 && partner_in[e]) begin
                phase_q[e] <= PHASE_PROMOTE;
              end else if (hit_now[e] && kind_q[e] == KIND_WRITE && way_now[e][2:1] == 2'd0) begin
                phase_q[e] <= PHASE_WRITE;
              end else if (hit_now[e] && kind_q[e] == KIND_WRITE && partner_in[e]) begin
                phase_q[e] <= PHASE_PROMOTE_WRITE;
              end else if (!hit_now[e] && received_next[e] == search_mask_q[e]) begin
                phase_q[e] <= (error_q[e] || error_in[e]) ? PHASE_ERROR : PHASE_READ_LINE;
              end
            end
          end
          PHASE_SEND: begin
            if (granted_send_q.valid && granted_send_q.entry == ID_BITS'(e)) begin
              phase_q[e] <= PHASE_END;
            end
          end
          PHASE_PROMOTE: begin
            if (granted_promote_q.valid && granted_promote_q.entry == ID_BITS'(e)) begin
              phase_q[e] <= PHASE_END;
            end
          end
          PHASE_WRITE, PHASE_PROMOTE_WRITE: begin
            if (granted_write_q.valid && granted_write_q.entry == ID_BITS'(e)) begin
              phase_q[e] <= PHASE_DONE_WAIT;
            end
          end
          PHASE_READ_LINE: begin
            if (granted_read_line_q.valid && granted_read_line_q.entry == ID_BITS'(e)) begin
              phase_q[e] <= PHASE_SWAP_WAIT;
            end
          end
          PHASE_SWAP_WAIT: begin
            if (swap_match[e]) begin
              phase_q[e] <= PHASE_VICTIM;
            end
          end
          PHASE_VICTIM: begin
            if (granted_victim_q.valid && granted_victim_q.entry == ID_BITS'(e)) begin
              case (kind_q[e])
                KIND_READ: phase_q[e] <= PHASE_READ_MEM;
                KIND_WRITE: phase_q[e] <= PHASE_WRITE;
                default: phase_q[e] <= PHASE_END;
              endcase
            end
          end
          PHASE_READ_MEM: begin
            if (granted_read_mem_q.valid && granted_read_mem_q.entry == ID_BITS'(e)) begin
              phase_q[e] <= PHASE_FILL_WAIT;
            end
          end
          PHASE_FILL_WAIT: begin
            if (fill_match[e]) begin
              phase_q[e] <= PHASE_FILL;
            end
          end
          PHASE_FILL: begin
            if (granted_fill_q.valid && granted_fill_q.entry == ID_BITS'(e)) begin
              phase_q[e] <= PHASE_DONE_WAIT;
            end
          end
          PHASE_DONE_WAIT: begin
            if ((done_next[e] & expect_q[e]) == expect_q[e]) begin
              phase_q[e] <= (kind_q[e] == KIND_WRITE) ? PHASE_ACK : PHASE_END;
            end
          end
          PHASE_ACK, PHASE_ERROR: begin
            if (granted_respond_q.valid && granted_respond_q.entry == ID_BITS'(e)) begin
              phase_q[e] <= PHASE_END;
            end
          end
          default: begin
          end
        endcase

        // Allocate last, so that it overrides the clearing above. A free
        // entry loads its age vector in every cycle, which keeps the
        // request's valid and kind bits off its input.
        if (!valid_q[e]) begin
          older_q[e] <= valid_q & ~retire;
        end
        if (alloc_onehot[e]) begin
          valid_q[e] <= 1'b1;
          issued_q[e] <= 1'b0;
          settled_q[e] <= 1'b0;
          phase_q[e] <= PHASE_SEARCH;
        end
      end
    end
  end

  // Entry data state
  always_ff @(posedge clk) begin
    for (int e = 0; e < T; e++) begin
      logic [WAYS-1:0] line_valid;
      received_q[e] <= received_next[e];
      done_q[e] <= done_next[e];
      line_valid = line_valid_q[e];
      for (int w = 0; w < WAYS; w++) begin
        if (search_match[e][w]) begin
          line_valid[w] = status[w].search_state[STATE_VALID];
        end
      end
      line_valid_q[e] <= line_valid;
      if (hit_in[e]) begin
        hit_q[e] <= 1'b1;
        hit_way_q[e] <= hit_way_in[e];
        hit_buffer_q[e] <= hit_buffer_in[e];
      end
      if (error_in[e]) begin
        error_q[e] <= 1'b1;
      end
      if (issue_fire && issue_select[e]) begin
        search_mask_q[e] <= search_mask_d;
      end
      if (swap_match[e]) begin
        victim_dirty_q[e] <= swap_state[e][STATE_VALID] && swap_state[e][STATE_DIRTY];
      end

      // Record the way that the next action uses
      if (phase_q[e] == PHASE_SEARCH && hit_in[e]) begin
        way_q[e] <= hit_way_in[e];
      end
      if (granted_read_line_q.valid && granted_read_line_q.entry == ID_BITS'(e)) begin
        way_q[e] <= granted_target_q;
      end
      if (granted_write_q.valid && granted_write_q.entry == ID_BITS'(e)) begin
        if (granted_write_promote_q) begin
          way_q[e] <= granted_partner_q;
          expect_q[e] <= (WAYS'(1) << granted_partner_q) | (WAYS'(1) << hit_way_q[e]);
        end else begin
          expect_q[e] <= WAYS'(1) << way_q[e];
        end
      end
      if (granted_fill_q.valid && granted_fill_q.entry == ID_BITS'(e)) begin
        expect_q[e] <= WAYS'(1) << way_q[e];
      end

      if (!valid_q[e]) begin
        kind_q[e] <= alloc_kind;
        request_id_q[e] <= alloc_request_id;
        set_q[e] <= alloc_set;
        tag_q[e] <= alloc_tag;
        write_slot_q[e] <= alloc_write_slot;
        way_q[e] <= alloc_way;
        search_mask_q[e] <= '0;
        received_q[e] <= '0;
        done_q[e] <= '0;
        expect_q[e] <= '0;
        hit_q[e] <= 1'b0;
        error_q[e] <= 1'b0;
      end
    end
  end

  // Build the candidate views, with the line states of the level that the action chooses from
  logic [1:0]                           far_level;
  logic [T-1:0][1:0]                    pair_level;

  always_comb begin
    if (fill_mask[7:6] != '0) begin
      far_level = 2'd3;
    end else if (fill_mask[5:4] != '0) begin
      far_level = 2'd2;
    end else if (fill_mask[3:2] != '0) begin
      far_level = 2'd1;
    end else begin
      far_level = 2'd0;
    end
    for (int e = 0; e < T; e++) begin
      logic [2:0] way;
      way = way_q[e];
      pair_level[e] = (phase_q[e] == PHASE_READ_LINE) ? far_level : way[2:1] - 2'd1;
    end
  end

  always_comb begin
    for (int e = 0; e < T; e++) begin
      candidate_t item;
      logic [WAYS-1:0] line_valid;
      line_valid = line_valid_q[e];
      item.valid = 1'b1;
      item.entry = ID_BITS'(e);
      item.kind = kind_q[e];
      item.promote = phase_q[e] == PHASE_PROMOTE_WRITE;
      item.way = way_q[e];
      item.buffer = hit_buffer_q[e];
      item.pair_valid = line_valid[{pair_level[e], 1'b0} +: 2];
      item.victim_dirty = victim_dirty_q[e];
      item.error = error_q[e] && !hit_q[e];
      item.set = set_q[e];
      item.tag = tag_q[e];
      item.request_id = request_id_q[e];
      item.write_slot = write_slot_q[e];
      view[e] = item;
    end
  end

  // Entries that want each action class
  logic [T-1:0] request_send;
  logic [T-1:0] request_promote_near;
  logic [T-1:0] request_promote_far;
  logic [T-1:0] request_fill;
  logic [T-1:0] request_write;
  logic [T-1:0] request_read_line;
  logic [T-1:0] request_victim;
  logic [T-1:0] request_read_mem;
  logic [T-1:0] request_respond;

  function automatic logic applying(input granted_t granted, input int e);
    return granted.valid && granted.entry == ID_BITS'(e);
  endfunction

  always_comb begin
    for (int e = 0; e < T; e++) begin
      logic [2:0] way;
      way = way_q[e];
      request_send[e] = valid_q[e] && !applying(granted_send_q, e) && phase_q[e] == PHASE_SEND;
      request_promote_near[e] = valid_q[e] && !applying(granted_promote_q, e) && phase_q[e] == PHASE_PROMOTE && way[2:1] == 2'd1;
      request_promote_far[e] = valid_q[e] && !applying(granted_promote_q, e) && phase_q[e] == PHASE_PROMOTE && way[2:1] != 2'd1;
      request_fill[e] = valid_q[e] && !applying(granted_fill_q, e) && phase_q[e] == PHASE_FILL;
      request_write[e] = valid_q[e] && !applying(granted_write_q, e) && (phase_q[e] == PHASE_WRITE || phase_q[e] == PHASE_PROMOTE_WRITE);
      request_read_line[e] = valid_q[e] && !applying(granted_read_line_q, e) && phase_q[e] == PHASE_READ_LINE;
      request_victim[e] = valid_q[e] && !applying(granted_victim_q, e) && phase_q[e] == PHASE_VICTIM;
      request_read_mem[e] = valid_q[e] && !applying(granted_read_mem_q, e) && phase_q[e] == PHASE_READ_MEM;
      request_respond[e] = valid_q[e] && !applying(granted_respond_q, e) && (phase_q[e] == PHASE_ACK || phase_q[e] == PHASE_ERROR);
    end
  end

  // Take each class's entries in turn, starting after the one granted last
  function automatic logic [T-1:0] first_one(input logic [T-1:0] request);
    logic [T-1:0] result;
    logic seen;
    seen = 1'b0;
    for (int e = 0; e < T; e++) begin
      result[e] = request[e] && !seen;
      seen = seen || request[e];
    end
    return result;
  endfunction

  function automatic logic [T-1:0] in_turn(input logic [T-1:0] request, input logic [ID_BITS-1:0] start);
    logic [T-1:0] upper;
    for (int e = 0; e < T; e++) begin
      upper[e] = ID_BITS'(e) >= start;
    end
    return ((request & upper) != '0) ? first_one(request & upper) : first_one(request);
  endfunction

  function automatic logic [ID_BITS-1:0] next_start(input logic [ID_BITS-1:0] entry);
    return (entry == ID_BITS'(T - 1)) ? '0 : entry + 1'b1;
  endfunction

  logic [ID_BITS-1:0] start_send_q;
  logic [ID_BITS-1:0] start_promote_near_q;
  logic [ID_BITS-1:0] start_promote_far_q;
  logic [ID_BITS-1:0] start_fill_q;
  logic [ID_BITS-1:0] start_write_q;
  logic [ID_BITS-1:0] start_read_line_q;
  logic [ID_BITS-1:0] start_victim_q;
  logic [ID_BITS-1:0] start_read_mem_q;
  logic [ID_BITS-1:0] start_respond_q;

  // A class that was granted this cycle sits out the next one, and the granted
  // entry is masked in the cycle after, since its new phase is not yet written.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_send <= '0;
      cand_promote_near <= '0;
      cand_promote_far <= '0;
      cand_fill <= '0;
      cand_write <= '0;
      cand_read_line <= '0;
      cand_victim <= '0;
      cand_read_mem <= '0;
      cand_respond <= '0;
      start_send_q <= '0;
      start_promote_near_q <= '0;
      start_promote_far_q <= '0;
      start_fill_q <= '0;
      start_write_q <= '0;
      start_read_line_q <= '0;
      start_victim_q <= '0;
      start_read_mem_q <= '0;
      start_respond_q <= '0;
    end else begin
      cand_send <= (grant_send || send_retry_grant) ? '0 : pick(in_turn(request_send, start_send_q), view);
      cand_promote_near <= (grant_promote && !grant_promote_far) ? '0 : pick(in_turn(request_promote_near, start_promote_near_q), view);
      cand_promote_far <= (grant_promote && grant_promote_far) ? '0 : pick(in_turn(request_promote_far, start_promote_far_q), view);
      cand_fill <= grant_fill ? '0 : pick(in_turn(request_fill, start_fill_q), view);
      cand_write <= grant_write ? '0 : pick(in_turn(request_write, start_write_q), view);
      cand_read_line <= grant_read_line ? '0 : pick(in_turn(request_read_line, start_read_line_q), view);
      cand_victim <= grant_victim ? '0 : pick(in_turn(request_victim, start_victim_q), view);
      cand_read_mem <= grant_read_mem ? '0 : pick(in_turn(request_read_mem, start_read_mem_q), view);
      cand_respond <= grant_respond ? '0 : pick(in_turn(request_respond, start_respond_q), view);
      if (grant_send) begin
        start_send_q <= next_start(cand_send.entry);
      end
      if (grant_promote && !grant_promote_far) begin
        start_promote_near_q <= next_start(grant_entry);
      end
      if (grant_promote && grant_promote_far) begin
        start_promote_far_q <= next_start(grant_entry);
      end
      if (grant_fill) begin
        start_fill_q <= next_start(grant_entry);
      end
      if (grant_write) begin
        start_write_q <= next_start(grant_entry);
      end
      if (grant_read_line) begin
        start_read_line_q <= next_start(cand_read_line.entry);
      end
      if (grant_victim) begin
        start_victim_q <= next_start(cand_victim.entry);
      end
      if (grant_read_mem) begin
        start_read_mem_q <= next_start(cand_read_mem.entry);
      end
      if (grant_respond) begin
        start_respond_q <= next_start(cand_respond.entry);
      end
    end
  end

  // Look up the tag of a write
  always_comb begin
    lookup_tag = '0;
    for (int e = 0; e < T; e++) begin
      if (lookup_entry == ID_BITS'(e)) begin
        lookup_tag = tag_q[e];
      end
    end
  end

  // Release write buffer slots and report flushes
  always_comb begin
    write_release = '0;
    flush_pending = 1'b0;
    flush_unissued = 1'b0;
    for (int e = 0; e < T; e++) begin
      if (retire[e] && kind_q[e] == KIND_WRITE) begin
        write_release[write_slot_q[e]] = 1'b1;
      end
      if (valid_q[e] && kind_q[e] == KIND_FLUSH) begin
        flush_pending = 1'b1;
        if (!issued_q[e]) begin
          flush_unissued = 1'b1;
        end
      end
    end
  end

  // Check that statuses only reach entries that wait for them
  for (genvar e = 0; e < T; e++) begin : g_check
    for (genvar w = 0; w < WAYS; w++) begin : g_way
      unexpected_search_status: assert property (@(posedge clk) disable iff (!rst_n)
        !search_match[e][w] || (valid_q[e] && issued_q[e] && search_mask_q[e][w] && !received_q[e][w]));
    end
    unexpected_fill: assert property (@(posedge clk) disable iff (!rst_n)
      !fill_match[e] || (valid_q[e] && phase_q[e] == PHASE_FILL_WAIT));
  end

  for (genvar w = 0; w < WAYS; w++) begin : g_check_credit
    credit_overflow: assert property (@(posedge clk) disable iff (!rst_n) credit_q[w] <= FULL_CREDITS);
    unexpected_swap_status: assert property (@(posedge clk) disable iff (!rst_n) !status[w].swap_valid || swap_wait_q[w]);
  end

  // Check that an issue never overtakes a set-changing entry or promotion of its set
  logic issue_set_conflict;

  always_comb begin
    issue_set_conflict = 1'b0;
    for (int j = 0; j < T; j++) begin
      if (issue_fire && !issue_select[j] && valid_q[j] && issued_q[j] && !settled_q[j] && set_q[j] == search_d.set) begin
        issue_set_conflict = 1'b1;
      end
    end
    for (int s = 0; s < PROMOTE_SLOTS; s++) begin
      if (issue_fire && slot_valid[s] && !slot_complete[s] && slot_set[s] == search_d.set) begin
        issue_set_conflict = 1'b1;
      end
    end
  end

  // Check that a retried SEND finds its entry waiting for it and not yet sent
  logic send_retry_waiting;

  always_comb begin
    send_retry_waiting = 1'b0;
    for (int e = 0; e < T; e++) begin
      if (send_retry_entry == ID_BITS'(e)) begin
        send_retry_waiting = request_send[e];
      end
    end
    if (cand_send.valid && cand_send.entry == send_retry_entry) begin
      send_retry_waiting = 1'b0;
    end
  end

  send_retry_once: assert property (@(posedge clk) disable iff (!rst_n) !send_retry_grant || send_retry_waiting);

  one_operation_per_set: assert property (@(posedge clk) disable iff (!rst_n) !issue_set_conflict);
  issue_without_credit: assert property (@(posedge clk) disable iff (!rst_n) !search_d.valid || credits_ok);
  alloc_when_full: assert property (@(posedge clk) disable iff (!rst_n) !alloc_valid || tracker_free);

endmodule
