// Operation slot scheduler

module llc_scheduler
  import llc_pkg::*;
  import llc_ctrl_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 16
) (
  input  logic                                      clk,
  input  logic                                      rst_n,

  // Statuses of the level-0 ways and of memif
  input  logic [WAYS*STATUS_T_BITS-1:0]             way_status,
  input  logic [WAYS*TRACKER_ENTRIES-1:0]           search_onehot,
  input  logic [$bits(memif_status_t)-1:0]          memif_status,

  // Level-0 read hits straight from their status
  input  logic [TRACKER_ENTRIES-1:0]                read_searching,
  input  logic [TRACKER_ENTRIES-1:0][REQUEST_ID_BITS-1:0] request_ids,
  input  logic [TRACKER_ENTRIES-1:0][WAYS-1:0]      entry_received,
  input  logic [TRACKER_ENTRIES-1:0][WAYS-1:0]      entry_line_valid,
  input  logic [TRACKER_ENTRIES-1:0][SET_BITS-1:0]  entry_sets,
  output logic [1:0]                                fast_grant,
  output logic                                      far_grant,
  output logic [ID_BITS-1:0]                        far_grant_entry,

  // Candidates and their grants
  input  candidate_t                                cand_send,
  input  candidate_t                                cand_promote_near,
  input  candidate_t                                cand_promote_far,
  input  candidate_t                                cand_fill,
  input  candidate_t                                cand_write,
  input  candidate_t                                cand_read_line,
  input  candidate_t                                cand_victim,
  input  candidate_t                                cand_read_mem,
  input  candidate_t                                cand_respond,
  output logic                                      grant_send,
  output logic                                      grant_promote,
  output logic                                      grant_promote_far,
  output logic                                      grant_fill,
  output logic                                      grant_write,
  output logic                                      grant_read_line,
  output logic                                      grant_victim,
  output logic                                      grant_read_mem,
  output logic                                      grant_respond,
  output logic [2:0]                                grant_partner,
  output logic [2:0]                                grant_target,

  // Promotion table and swap buffers
  input  logic                                      promote_free,
  input  logic [2:0]                                promote_slot,
  output logic                                      promote_alloc,
  output logic [SET_BITS-1:0]                       promote_set,
  output logic [2:0]                                promote_hit_way,
  output logic [2:0]                                promote_partner,
  input  logic [WAYS-1:0]                           busy,
  output logic [WAYS-1:0]                           busy_set,
  output logic                                      busy_release_later,
  output logic [2:0]                                busy_release_later_way,

  // Way adaptation
  input  logic [WAYS-1:0]                           fill_mask,
  input  logic                                      adapt_request,
  input  logic [OP_BITS-1:0]                        adapt_code,
  input  logic [WAYS-1:0]                           adapt_way_mask,
  input  logic [SET_BITS-1:0]                       adapt_set,
  output logic                                      adapt_grant,

  // Egress
  input  logic                                      egress_pop,
  output logic [$bits(response_slot_t)-1:0]         arrival,

  // Slots
  output logic [OP_T_BITS-1:0]                      op,
  output logic [$bits(east_send_t)-1:0]             east_send
);

  localparam int T = TRACKER_ENTRIES;
  localparam int D = RESERVE_DEPTH;
  localparam int DW = WEST_RESERVE_DEPTH;
  localparam int COUNT_BITS = $clog2(EGRESS_DEPTH + 1);
  localparam int EVICT_BITS = $clog2(EVICT_FIFO_DEPTH + 1);

  typedef struct packed {
    logic [DW-1:0] west;
    logic [D-1:0] east;
    logic [WAYS-1:0][D-1:0] din;
    logic [WAYS-1:0][D-1:0] dout;
  } need_t;

  status_t [WAYS-1:0]               status;
  memif_status_t                    memif;

  // Reservations, index i is the cycle i cycles from now
  response_slot_t                   west_q [DW];
  logic [DW-1:0]                    west_busy;
  logic [D-1:0]                     east_q;
  logic [WAYS-1:0][D-1:0]           din_q;
  logic [WAYS-1:0][D-1:0]           dout_q;
  logic [COUNT_BITS-1:0]            committed_q;
  logic [EVICT_BITS-1:0]            evict_credit_q;
  logic [2:0]                       writeback_gap_q;
  logic [LEVELS-1:0]                round_robin_q;
  logic [LEVELS-1:0]                round_robin;
  logic [LEVELS-1:0]                turn_pending_q;
  logic                             turn_value_q;
  op_t                              op_q;
  east_send_t                       east_send_q;

  for (genvar w = 0; w < WAYS; w++) begin : g_status
    assign status[w] = way_status[w*STATUS_T_BITS +: STATUS_T_BITS];
  end
  assign memif = memif_status;

  always_comb begin
    for (int i = 0; i < DW; i++) begin
      response_slot_t reserved;
      reserved = west_q[i];
      west_busy[i] = reserved.valid;
    end
  end

  // Two consecutive cycles starting at index
  function automatic logic [D-1:0] pair(input int index);
    return D'(2'b11) << index;
  endfunction

  function automatic logic [DW-1:0] west_pair(input int index);
    return DW'(2'b11) << index;
  endfunction

  function automatic logic [WAYS-1:0][D-1:0] at_way(input logic [2:0] way, input logic [D-1:0] cycles);
    logic [WAYS-1:0][D-1:0] result;
    result = '0;
    result[way] = cycles;
    return result;
  endfunction

  function automatic logic clash(input need_t need, input logic [DW-1:0] west, input logic [D-1:0] east,
                                 input logic [WAYS-1:0][D-1:0] din, input logic [WAYS-1:0][D-1:0] dout);
    return ((need.west & west) != '0) || ((need.east & east) != '0) || ((need.din & din) != '0)
      || ((need.dout & dout) != '0);
  endfunction

  // Choose one way of a level: invalid first, else the round-robin way, never a busy swap buffer
  function automatic logic [3:0] choose(input logic [1:0] level, input logic [WAYS-1:0] allowed,
                                        input logic [WAYS-1:0] line_valid, input logic [WAYS-1:0] busy_ways,
                                        input logic round_robin);
    logic [2:0] first;
    logic [2:0] second;
    logic first_ok;
    logic second_ok;
    logic prefer_second;
    first = {level, 1'b0};
    second = {level, 1'b1};
    first_ok = allowed[first] && !busy_ways[first];
    second_ok = allowed[second] && !busy_ways[second];
    if (!allowed[second]) begin
      prefer_second = 1'b0;
    end else if (!allowed[first]) begin
      prefer_second = 1'b1;
    end else if (!line_valid[first]) begin
      prefer_second = 1'b0;
    end else if (!line_valid[second]) begin
      prefer_second = 1'b1;
    end else begin
      prefer_second = round_robin;
    end
    if (prefer_second) begin
      return second_ok ? {1'b1, second} : {first_ok, first};
    end
    return first_ok ? {1'b1, first} : {second_ok, second};
  endfunction

  logic                             room_two;

  assign room_two = committed_q <= COUNT_BITS'(EGRESS_DEPTH - 2);

  // Level-0 read hits, pending and fresh
  logic                             send_ok;
  need_t                            send_need;
  logic [1:0]                       fresh;
  logic [1:0]                       fresh_ok;
  need_t                            fresh_need [2];

  always_comb begin
    send_need = '0;
    send_need.west = west_pair(3);
    send_need.dout = at_way(cand_send.way, pair(3));
    send_ok = cand_send.valid && room_two && !clash(send_need, west_busy, east_q, din_q, dout_q);
    for (int w = 0; w < 2; w++) begin
      need_t need;
      fresh[w] = (search_onehot[w*T +: T] & read_searching) != '0 && status[w].search_hit;
      need = '0;
      need.west = west_pair(3);
      need.dout = at_way(3'(w), pair(3));
      fresh_need[w] = need;
      fresh_ok[w] = fresh[w] && room_two && !clash(need, west_busy, east_q, din_q, dout_q);
    end
  end

  // Read-hit promotion, one candidate with its hit at level 1 and one farther
  typedef struct packed {
    logic ok;
    logic [2:0] partner;
    need_t need;
  } promote_check_t;

  // Reservations of a read-hit promotion with a given partner
  function automatic need_t promote_reservations(input logic [2:0] hit_way, input logic [2:0] partner_way);
    need_t need;
    need = '0;
    need.east = pair(6);
    case (hit_way[2:1])
      2'd1: begin
        need.west = west_pair(3);
        need.dout = at_way(hit_way, pair(3)) | at_way(partner_way, pair(5));
        need.din = at_way(partner_way, pair(3)) | at_way(hit_way, pair(5));
      end
      2'd2: begin
        need.west = west_pair(5);
        need.dout = at_way(hit_way, pair(4)) | at_way(partner_way, pair(5));
        need.din = at_way(partner_way, pair(5)) | at_way(hit_way, pair(6));
      end
      default: begin
        need.west = west_pair(5);
        need.dout = at_way(hit_way, pair(4)) | at_way(partner_way, pair(6));
        need.din = at_way(partner_way, pair(4)) | at_way(hit_way, pair(6));
      end
    endcase
    return need;
  endfunction

  // Check both possible partners against the reservations while the partner
  // is chosen, so that the choice only selects a result
  function automatic promote_check_t check_promote(input candidate_t cand, input logic [WAYS-1:0] busy_ways,
                                                   input logic [LEVELS-1:0] round_robin,
                                                   input logic [DW-1:0] west, input logic [D-1:0] east,
                                                   input logic [WAYS-1:0][D-1:0] din,
                                                   input logic [WAYS-1:0][D-1:0] dout);
    promote_check_t result;
    logic [2:0] hit_way;
    logic [1:0] level;
    logic [3:0] choice;
    need_t need_first;
    need_t need_second;
    logic free_first;
    logic free_second;
    hit_way = cand.way;
    level = hit_way[2:1];
    choice = choose(level - 2'd1, '1, WAYS'(cand.pair_valid) << {level - 2'd1, 1'b0}, busy_ways, round_robin[level - 2'd1]);
    need_first = promote_reservations(hit_way, {level - 2'd1, 1'b0});
    need_second = promote_reservations(hit_way, {level - 2'd1, 1'b1});
    free_first = !clash(need_first, west, east, din, dout);
    free_second = !clash(need_second, west, east, din, dout);
    result.partner = choice[2:0];
    result.need = choice[0] ? need_second : need_first;
    result.ok = cand.valid && choice[3] && (choice[0] ? free_second : free_first);
    return result;
  endfunction

  promote_check_t                   near_check;
  promote_check_t                   far_check;
  logic                             near_ok;
  logic                             far_ok;
  logic                             promote_far;
  candidate_t                       cand_promote;
  logic [2:0]                       promote_way;
  logic [2:0]                       partner;
  need_t                            promote_need;
  logic                             promote_ok;

  always_comb begin
    near_check = check_promote(cand_promote_near, busy, round_robin, west_busy, east_q, din_q, dout_q);
    far_check = check_promote(cand_promote_far, busy, round_robin, west_busy, east_q, din_q, dout_q);
    near_ok = near_check.ok && promote_free && room_two;
    far_ok = far_check.ok && promote_free && room_two;
    promote_far = !near_ok;
    promote_ok = near_ok || far_ok;
    cand_promote = promote_far ? cand_promote_far : cand_promote_near;
    promote_way = cand_promote.way;
    partner = promote_far ? far_check.partner : near_check.partner;
    promote_need = promote_far ? far_check.need : near_check.need;
  end

  // Fresh promotions of hits at levels 1 to 3, granted from the status like
  // level-0 sends. Each hit way is checked on its own, with the reservations
  // of every hit way and partner pair checked ahead from registered state, so
  // the status only picks among them.
  logic [5:0]                       far_hit_ok;
  logic [5:0][2:0]                  far_partners;
  logic [5:0][ID_BITS-1:0]          far_entries;
  logic [5:0][SET_BITS-1:0]         far_sets;
  logic [5:0]                       far_buffers;
  logic [2:0]                       far_index;
  logic [5:0]                       far_first;
  logic [WAYS-1:0]                  far_partner_mask;
  logic [2:0]                       far_way;
  logic [ID_BITS-1:0]               far_entry;
  logic [SET_BITS-1:0]              far_set;
  logic                             far_buffer;
  logic [2:0]                       far_partner;
  need_t                            far_need [6][2];
  logic [1:0]                       far_free [6];
  logic                             fresh_far_ok;

  always_comb begin
    for (int h = 0; h < 6; h++) begin
      for (int j = 0; j < 2; j++) begin
        logic [2:0] hit_way;
        logic [2:0] partner_way;
        hit_way = 3'(h + 2);
        partner_way = {hit_way[2:1] - 2'd1, 1'(j)};
        far_need[h][j] = promote_reservations(hit_way, partner_way);
        far_free[h][j] = !clash(far_need[h][j], west_busy, east_q, din_q, dout_q) && !busy[partner_way];
      end
    end
  end

  always_comb begin
    for (int h = 0; h < 6; h++) begin
      logic [2:0] hit_way;
      logic [1:0] level;
      logic [ID_BITS-1:0] entry;
      logic read;
      logic [WAYS-1:0] received;
      logic [WAYS-1:0] line_valid;
      logic [WAYS-1:0] partner_in;
      logic [WAYS-1:0] partner_valid;
      logic [3:0] choice;
      hit_way = 3'(h + 2);
      level = hit_way[2:1] - 2'd1;
      entry = status[h+2].search_entry;
      read = 1'b0;
      received = '0;
      line_valid = '0;
      far_sets[h] = '0;
      for (int e = 0; e < T; e++) begin
        if (search_onehot[(h+2)*T + e]) begin
          read = read | read_searching[e];
          received = received | entry_received[e];
          line_valid = line_valid | entry_line_valid[e];
          far_sets[h] = far_sets[h] | entry_sets[e];
        end
      end
      for (int w = 0; w < WAYS; w++) begin
        logic arriving;
        arriving = (search_onehot[w*T +: T] & search_onehot[(h+2)*T +: T]) != '0;
        partner_in[w] = received[w] || arriving;
        partner_valid[w] = arriving ? status[w].search_state[STATE_VALID] : line_valid[w];
      end
      choice = choose(level, '1, partner_valid, busy, round_robin[level]);
      far_partners[h] = choice[2:0];
      far_entries[h] = entry;
      far_buffers[h] = status[h+2].search_buffer;
      far_hit_ok[h] = status[h+2].search_hit && read && choice[3]
        && partner_in[{level, 1'b0}] && partner_in[{level, 1'b1}] && far_free[h][choice[0]];
    end

    // Take the nearest hit way that can go, selecting with a one-hot vector
    far_first = far_hit_ok & ~(far_hit_ok << 1) & ~(far_hit_ok << 2) & ~(far_hit_ok << 3)
      & ~(far_hit_ok << 4) & ~(far_hit_ok << 5);
    far_index = '0;
    far_entry = '0;
    far_set = '0;
    far_buffer = 1'b0;
    far_partner = '0;
    far_partner_mask = '0;
    for (int h = 0; h < 6; h++) begin
      if (far_first[h]) begin
        far_index = far_index | 3'(h);
        far_entry = far_entry | far_entries[h];
        far_set = far_set | far_sets[h];
        far_buffer = far_buffer | far_buffers[h];
        far_partner = far_partner | far_partners[h];
        far_partner_mask = far_partner_mask | (WAYS'(1) << far_partners[h]);
      end
    end
    far_way = far_index + 3'd2;
    fresh_far_ok = (far_hit_ok != '0) && promote_free && room_two;
  end

  // Fill from memif
  logic [2:0]                       fill_way;
  need_t                            fill_need;
  logic                             fill_ok;

  always_comb begin
    fill_way = cand_fill.way;
    fill_need = '0;
    fill_need.west = west_pair(5);
    fill_need.din = at_way(fill_way, fill_way[2] ? pair(4) : pair(5));
    fill_ok = cand_fill.valid && room_two && !clash(fill_need, west_busy, east_q, din_q, dout_q);
  end

  // Write data, in place or with a promotion
  logic [2:0]                       write_way;
  logic [1:0]                       write_level;
  logic [3:0]                       write_choice;
  logic [2:0]                       write_partner;
  logic [2:0]                       write_dest;
  need_t                            write_need;
  logic                             write_ok;

  // Reservations of a write with a given partner, in place when it does not promote
  function automatic need_t write_reservations(input logic [2:0] way, input logic promote, input logic [2:0] partner_way);
    need_t need;
    need = '0;
    need.east = pair(4);
    if (promote) begin
      need.east = pair(4) | pair(6);
      case (way[2:1])
        2'd1: begin
          need.din = at_way(partner_way, pair(3)) | at_way(way, pair(5));
          need.dout = at_way(partner_way, pair(5));
        end
        2'd2: begin
          need.din = at_way(partner_way, pair(3)) | at_way(way, pair(6));
          need.dout = at_way(partner_way, pair(5));
        end
        default: begin
          need.din = at_way(partner_way, pair(4)) | at_way(way, pair(6));
          need.dout = at_way(partner_way, pair(6));
        end
      endcase
    end else begin
      need.din = at_way(way, way[2] ? pair(4) : pair(3));
    end
    return need;
  endfunction

  always_comb begin
    need_t need_first;
    need_t need_second;
    logic free_first;
    logic free_second;
    write_way = cand_write.way;
    write_level = write_way[2:1];
    write_choice = choose(write_level - 2'd1, '1, WAYS'(cand_write.pair_valid) << {write_level - 2'd1, 1'b0}, busy,
      round_robin[write_level - 2'd1]);
    write_partner = write_choice[2:0];
    write_dest = cand_write.promote ? write_partner : write_way;

    // Check both partners while the partner is chosen
    need_first = write_reservations(write_way, cand_write.promote, {write_level - 2'd1, 1'b0});
    need_second = write_reservations(write_way, cand_write.promote, {write_level - 2'd1, 1'b1});
    free_first = !clash(need_first, west_busy, east_q, din_q, dout_q);
    free_second = !clash(need_second, west_busy, east_q, din_q, dout_q);
    write_need = (cand_write.promote && write_partner[0]) ? need_second : need_first;
    write_ok = cand_write.valid && (!cand_write.promote || write_choice[3])
      && ((cand_write.promote && write_partner[0]) ? free_second : free_first);
  end

  // Victim read of a miss or a flush
  logic [1:0]                       far_level;
  logic [WAYS-1:0]                  far_ways;
  logic [3:0]                       target_choice;
  logic [2:0]                       target;
  logic                             read_line_ok;
  logic                             read_line_flush;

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
    far_ways = fill_mask & (WAYS'(2'b11) << {far_level, 1'b0});
    // A miss waits for a busy target instead of changing it
    target_choice = choose(far_level, far_ways, WAYS'(cand_read_line.pair_valid) << {far_level, 1'b0}, '0,
      round_robin[far_level]);
    read_line_flush = cand_read_line.kind == KIND_FLUSH;
    if (read_line_flush) begin
      target = cand_read_line.way;
      read_line_ok = cand_read_line.valid && !busy[target];
    end else begin
      target = target_choice[2:0];
      read_line_ok = cand_read_line.valid && target_choice[3] && !busy[target];
    end
  end

  // Victim write-back or drop
  logic [2:0]                       victim_way;
  need_t                            victim_need;
  logic                             victim_ok;

  always_comb begin
    victim_way = cand_victim.way;
    victim_need = '0;
    if (cand_victim.victim_dirty) begin
      victim_need.east = pair(4);
      victim_need.dout = at_way(victim_way, victim_way[2] ? pair(4) : pair(3));
    end
    victim_ok = cand_victim.valid && (!cand_victim.victim_dirty || evict_credit_q >= EVICT_BITS'(2))
      && !clash(victim_need, west_busy, east_q, din_q, dout_q);
  end

  // Memory read
  logic                             read_mem_ok;

  assign read_mem_ok = cand_read_mem.valid && evict_credit_q != '0 && writeback_gap_q >= 3'd4;

  // Write acknowledges and error responses, placed behind every grant window
  logic                             respond_two;
  logic                             respond_ok;

  always_comb begin
    respond_two = cand_respond.kind == KIND_READ;
    if (respond_two) begin
      respond_ok = cand_respond.valid && !west_busy[7] && !west_busy[8]
        && committed_q <= COUNT_BITS'(EGRESS_DEPTH - 4);
    end else begin
      respond_ok = cand_respond.valid && !west_busy[7] && committed_q <= COUNT_BITS'(EGRESS_DEPTH - 3);
    end
  end

  // Grant in priority order. The classes below the fresh level-0 hits are
  // ordered among themselves from registered state, and a fresh hit masks
  // them at the end. A fresh promotion from levels 1 to 3 follows every class
  // but INIT and COUNT, so that no grant waits for its status lookup. INIT
  // and COUNT give way to any hit status of those levels instead.
  logic g_send;
  logic g_fast0;
  logic g_fast1;
  logic fast_any;
  logic slow_any;
  logic p_promote;
  logic p_fill;
  logic p_write;
  logic p_read_line;
  logic p_victim;
  logic p_read_mem;
  logic p_adapt;
  logic g_promote;
  logic g_fill;
  logic g_write;
  logic g_read_line;
  logic g_victim;
  logic g_read_mem;
  logic g_adapt;

  logic far_fast;
  logic far_hit_any;

  always_comb begin
    far_hit_any = 1'b0;
    for (int w = 2; w < WAYS; w++) begin
      far_hit_any = far_hit_any || (status[w].search_valid && status[w].search_hit);
    end
  end

  always_comb begin
    g_send = send_ok;
    p_promote = !send_ok && promote_ok;
    p_fill = !send_ok && !promote_ok && fill_ok;
    p_write = !send_ok && !promote_ok && !fill_ok && write_ok;
    p_read_line = !send_ok && !promote_ok && !fill_ok && !write_ok && read_line_ok;
    p_victim = !send_ok && !promote_ok && !fill_ok && !write_ok && !read_line_ok && victim_ok;
    p_read_mem = !send_ok && !promote_ok && !fill_ok && !write_ok && !read_line_ok && !victim_ok && read_mem_ok;
    p_adapt = !send_ok && !promote_ok && !fill_ok && !write_ok && !read_line_ok && !victim_ok && !read_mem_ok
      && adapt_request;
    slow_any = send_ok || promote_ok || fill_ok || write_ok || read_line_ok || victim_ok || read_mem_ok;
    g_fast0 = !send_ok && fresh_ok[0];
    g_fast1 = !send_ok && !fresh_ok[0] && fresh_ok[1];
    fast_any = g_fast0 || g_fast1;
    far_fast = !slow_any && !fresh_ok[0] && !fresh_ok[1] && fresh_far_ok;
    g_promote = p_promote && !fast_any;
    g_fill = p_fill && !fast_any;
    g_write = p_write && !fast_any;
    g_read_line = p_read_line && !fast_any;
    g_victim = p_victim && !fast_any;
    g_read_mem = p_read_mem && !fast_any;
    g_adapt = p_adapt && !fast_any && !far_hit_any;
  end

  assign fast_grant = {g_fast1, g_fast0};
  assign far_grant = far_fast;
  assign far_grant_entry = far_entry;
  assign grant_send = g_send;
  assign grant_promote = g_promote;
  assign grant_promote_far = promote_far;
  assign grant_fill = g_fill;
  assign grant_write = g_write;
  assign grant_read_line = g_read_line;
  assign grant_victim = g_victim;
  assign grant_read_mem = g_read_mem;
  assign grant_respond = respond_ok;
  assign grant_partner = g_write ? write_partner : partner;
  assign grant_target = target;
  assign adapt_grant = g_adapt;

  assign promote_alloc = g_promote || far_fast;
  assign promote_set = far_fast ? far_set : cand_promote.set;
  assign promote_hit_way = far_fast ? far_way : promote_way;
  assign promote_partner = far_fast ? far_partner : partner;

  always_comb begin
    busy_set = (g_promote ? WAYS'(1) << partner : '0)
      | (far_fast ? far_partner_mask : '0)
      | ((g_write && cand_write.promote) ? WAYS'(1) << write_partner : '0)
      | (g_read_line ? WAYS'(1) << target : '0);
  end

  // Every swap buffer grant is also the grant that empties it
  always_comb begin
    busy_release_later = g_victim || g_promote || far_fast || (g_write && cand_write.promote);
    busy_release_later_way = victim_way;
    if (g_promote || far_fast) begin
      busy_release_later_way = promote_partner;
    end
    if (g_write) begin
      busy_release_later_way = write_partner;
    end
  end

  // Build the operation of every class
  op_t op_send;
  op_t op_fast;
  op_t op_promote;
  op_t op_fill;
  op_t op_write;
  op_t op_read_line;
  op_t op_victim;
  op_t op_read_mem;
  op_t op_adapt;
  op_t op_far;
  op_t op_slow;
  op_t op_d;

  always_comb begin
    op_send = '0;
    op_send.valid = 1'b1;
    op_send.code = OP_SEND;
    op_send.dir = DIR_WEST;
    op_send.dest_ctrl = 1'b1;
    op_fast = op_send;
    op_send.way_mask = WAYS'(1) << cand_send.way;
    op_send.buffer = {1'b0, cand_send.buffer};
    op_send.id = cand_send.entry;
    op_fast.way_mask = fresh_ok[0] ? WAYS'(1) : WAYS'(2);
    op_fast.buffer = {1'b0, fresh_ok[0] ? status[0].search_buffer : status[1].search_buffer};
    op_fast.id = fresh_ok[0] ? status[0].search_entry : status[1].search_entry;

    op_promote = '0;
    op_promote.valid = 1'b1;
    op_promote.code = OP_PROMOTE;
    op_promote.way_mask = (WAYS'(1) << promote_way) | (WAYS'(1) << partner);
    op_promote.set = cand_promote.set;
    op_promote.buffer = {1'b0, cand_promote.buffer};
    op_promote.dir = DIR_WEST;
    op_promote.id = ID_BITS'(PROMOTE_ID_BASE) + ID_BITS'(promote_slot);
    op_promote.dest_way_valid = 1'b1;
    op_promote.dest_way = partner;
    op_promote.dest_ctrl = 1'b1;
    op_promote.hit_way = promote_way;

    op_far = '0;
    op_far.valid = 1'b1;
    op_far.code = OP_PROMOTE;
    op_far.way_mask = (WAYS'(1) << far_way) | (WAYS'(1) << far_partner);
    op_far.set = far_set;
    op_far.buffer = {1'b0, far_buffer};
    op_far.dir = DIR_WEST;
    op_far.id = ID_BITS'(PROMOTE_ID_BASE) + ID_BITS'(promote_slot);
    op_far.dest_way_valid = 1'b1;
    op_far.dest_way = far_partner;
    op_far.dest_ctrl = 1'b1;
    op_far.hit_way = far_way;

    op_fill = '0;
    op_fill.valid = 1'b1;
    op_fill.memif = 1'b1;
    op_fill.code = OP_SEND;
    op_fill.dir = DIR_WEST;
    op_fill.id = cand_fill.entry;
    op_fill.dest_way_valid = 1'b1;
    op_fill.dest_way = fill_way;
    op_fill.dest_ctrl = 1'b1;

    // A write in place needs no operation, only the east beats
    op_write = '0;
    op_write.valid = cand_write.promote;
    op_write.code = OP_SWAP;
    op_write.way_mask = cand_write.promote ? (WAYS'(1) << write_partner) : '0;
    op_write.set = cand_write.set;
    op_write.buffer = BUFFER_SWAP;
    op_write.dir = DIR_EAST;
    op_write.id = cand_write.entry;
    op_write.dest_way_valid = 1'b1;
    op_write.dest_way = write_way;

    op_read_line = '0;
    op_read_line.valid = 1'b1;
    op_read_line.code = OP_READ_LINE;
    op_read_line.way_mask = WAYS'(1) << target;
    op_read_line.set = cand_read_line.set;
    op_read_line.buffer = BUFFER_SWAP;
    op_read_line.mode = read_line_flush ? MODE_INVALIDATE : MODE_KEEP;
    op_read_line.id = cand_read_line.entry;

    op_victim = '0;
    op_victim.valid = 1'b1;
    op_victim.code = cand_victim.victim_dirty ? OP_SEND : OP_DROP;
    op_victim.way_mask = WAYS'(1) << victim_way;
    op_victim.buffer = BUFFER_SWAP;
    op_victim.dir = DIR_EAST;
    op_victim.id = cand_victim.entry;
    op_victim.dest_memif = cand_victim.victim_dirty;

    op_read_mem = '0;
    op_read_mem.valid = 1'b1;
    op_read_mem.memif = 1'b1;
    op_read_mem.code = OP_READ_LINE;
    op_read_mem.set = cand_read_mem.set;
    op_read_mem.tag = cand_read_mem.tag;
    op_read_mem.id = cand_read_mem.entry;
    op_read_mem.dest_way_valid = 1'b1;
    op_read_mem.dest_way = cand_read_mem.way;

    op_adapt = '0;
    op_adapt.valid = 1'b1;
    op_adapt.code = adapt_code;
    op_adapt.way_mask = adapt_way_mask;
    op_adapt.set = adapt_set;
  end

  // Select the granted operation
  always_comb begin
    op_slow = ({OP_T_BITS{g_send}} & op_send)
      | ({OP_T_BITS{p_promote}} & op_promote)
      | ({OP_T_BITS{p_fill}} & op_fill)
      | ({OP_T_BITS{p_write}} & op_write)
      | ({OP_T_BITS{p_read_line}} & op_read_line)
      | ({OP_T_BITS{p_victim}} & op_victim)
      | ({OP_T_BITS{p_read_mem}} & op_read_mem)
      | ({OP_T_BITS{p_adapt && !far_hit_any}} & op_adapt);
    // No slow class is granted in a cycle of a fresh promotion
    op_d = fast_any ? op_fast : op_slow | ({OP_T_BITS{far_fast}} & op_far);
  end

  // Collect the new reservations
  need_t                            need_slow;
  need_t                            need_new;
  response_slot_t                   west_new [DW];
  logic [DW-1:0]                    west_need;
  logic [DW-1:0]                    west_first;
  response_slot_t                   respond_slot;

  always_comb begin
    need_slow = ({$bits(need_t){g_send}} & send_need)
      | ({$bits(need_t){p_promote}} & promote_need)
      | ({$bits(need_t){p_fill}} & fill_need)
      | ({$bits(need_t){p_write}} & write_need)
      | ({$bits(need_t){p_victim}} & victim_need);
    need_new = fast_any ? (fresh_ok[0] ? fresh_need[0] : fresh_need[1])
      : need_slow | ({$bits(need_t){far_fast}} & far_need[far_index][far_partner[0]]);
    for (int i = 0; i < DW; i++) begin
      west_new[i] = '0;
    end

    // Headers of the beats that will reach the egress
    west_need = need_new.west;
    west_first = west_need & ~(west_need << 1);
    for (int i = 0; i < DW; i++) begin
      response_slot_t reserved;
      reserved = west_new[i];
      if (west_need[i]) begin
        reserved.valid = 1'b1;
        reserved.beat = !west_first[i];
        reserved.lookup = 1'b1;
      end
      west_new[i] = reserved;
    end
    respond_slot = west_new[7];
    if (respond_ok) begin
      respond_slot.valid = 1'b1;
      respond_slot.request_id = cand_respond.request_id;
      respond_slot.write = cand_respond.kind != KIND_READ;
      respond_slot.error = cand_respond.error;
      respond_slot.beat = 1'b0;
      respond_slot.local_data = 1'b1;
      west_new[7] = respond_slot;
      if (respond_two) begin
        respond_slot.beat = 1'b1;
        west_new[8] = respond_slot;
      end
    end
  end

  // Fill in the request identifiers of last cycle's grant one cycle later,
  // which keeps the identifier mux off the grant path.
  logic                             lookup_valid_q;
  logic [ID_BITS-1:0]               lookup_entry_q;
  logic [REQUEST_ID_BITS-1:0]       lookup_id;
  response_slot_t                   west_next [DW];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid_q <= 1'b0;
      lookup_entry_q <= '0;
    end else begin
      lookup_valid_q <= g_send || g_fast0 || g_fast1 || g_promote || far_fast || g_fill;
      if (g_send) begin
        lookup_entry_q <= cand_send.entry;
      end
      if (g_fast0) begin
        lookup_entry_q <= status[0].search_entry;
      end
      if (g_fast1) begin
        lookup_entry_q <= status[1].search_entry;
      end
      if (g_promote) begin
        lookup_entry_q <= cand_promote.entry;
      end
      if (g_fill) begin
        lookup_entry_q <= cand_fill.entry;
      end
      if (far_fast) begin
        lookup_entry_q <= far_entry;
      end
    end
  end

  always_comb begin
    lookup_id = '0;
    for (int e = 0; e < T; e++) begin
      if (lookup_entry_q == ID_BITS'(e)) begin
        lookup_id = request_ids[e];
      end
    end
    for (int i = 0; i < DW - 1; i++) begin
      response_slot_t reserved;
      response_slot_t slot;
      reserved = west_q[i+1];
      slot = reserved | west_new[i+1];
      if (reserved.lookup) begin
        slot.request_id = lookup_id;
        slot.lookup = 1'b0;
      end
      west_next[i] = slot;
    end
    west_next[DW-1] = '0;
  end

  // Advance the reservation windows
  logic [WAYS-1:0][D-1:0]           need_din;
  logic [WAYS-1:0][D-1:0]           need_dout;

  assign need_din = need_new.din;
  assign need_dout = need_new.dout;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < DW; i++) begin
        west_q[i] <= '0;
      end
      east_q <= '0;
      din_q <= '0;
      dout_q <= '0;
    end else begin
      for (int i = 0; i < DW; i++) begin
        west_q[i] <= west_next[i];
      end
      east_q <= (east_q | need_new.east) >> 1;
      for (int w = 0; w < WAYS; w++) begin
        din_q[w] <= (din_q[w] | need_din[w]) >> 1;
        dout_q[w] <= (dout_q[w] | need_dout[w]) >> 1;
      end
    end
  end

  assign arrival = west_q[0];

  // Count egress beats in flight, eviction credits and the write-back gap.
  // Both sums are formed from registered state, and the line grant only
  // picks one.
  logic [COUNT_BITS-1:0] committed_base;
  logic [COUNT_BITS-1:0] committed_line;
  logic                  line_granted;

  always_comb begin
    committed_base = committed_q - (egress_pop ? COUNT_BITS'(1) : COUNT_BITS'(0));
    if (respond_ok) begin
      committed_base = committed_base + (respond_two ? COUNT_BITS'(2) : COUNT_BITS'(1));
    end
    committed_line = committed_base + COUNT_BITS'(2);
    line_granted = g_send || g_fast0 || g_fast1 || g_promote || far_fast || g_fill;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      committed_q <= '0;
      evict_credit_q <= EVICT_BITS'(EVICT_FIFO_DEPTH);
      writeback_gap_q <= 3'd7;
    end else begin
      committed_q <= line_granted ? committed_line : committed_base;
      evict_credit_q <= evict_credit_q
        - ((g_victim && cand_victim.victim_dirty) ? EVICT_BITS'(2) : EVICT_BITS'(0))
        - (g_read_mem ? EVICT_BITS'(1) : EVICT_BITS'(0))
        + (memif.evict_credit ? EVICT_BITS'(1) : EVICT_BITS'(0));
      if (g_victim && cand_victim.victim_dirty) begin
        writeback_gap_q <= 3'd1;
      end else if (writeback_gap_q != 3'd7) begin
        writeback_gap_q <= writeback_gap_q + 3'd1;
      end
    end
  end

  // Turn each level's round-robin bit away from the way just chosen. The
  // turn is written one cycle after its grant and read through the pending
  // registers until then, which keeps the grant's fanout short.
  always_comb begin
    for (int l = 0; l < LEVELS; l++) begin
      round_robin[l] = turn_pending_q[l] ? turn_value_q : round_robin_q[l];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_robin_q <= '0;
      turn_pending_q <= '0;
      turn_value_q <= 1'b0;
    end else begin
      round_robin_q <= round_robin;
      turn_pending_q <= '0;
      if (g_promote || far_fast) begin
        turn_pending_q <= LEVELS'(1) << promote_partner[2:1];
        turn_value_q <= !promote_partner[0];
      end
      if (g_write && cand_write.promote) begin
        turn_pending_q <= LEVELS'(1) << write_partner[2:1];
        turn_value_q <= !write_partner[0];
      end
      if (g_read_line && !read_line_flush) begin
        turn_pending_q <= LEVELS'(1) << target[2:1];
        turn_value_q <= !target[0];
      end
    end
  end

  // Register the operation and the write data send
  east_send_t east_send_d;

  always_comb begin
    east_send_d = '0;
    if (g_write) begin
      east_send_d.valid = 1'b1;
      east_send_d.write_slot = cand_write.write_slot;
      east_send_d.entry = cand_write.entry;
      east_send_d.dest_way = write_dest;
      east_send_d.set = cand_write.set;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_q <= '0;
      east_send_q <= '0;
    end else begin
      op_q <= op_d;
      east_send_q <= east_send_d;
    end
  end

  assign op = op_q;
  assign east_send = east_send_q;

  // Check that every grant holds its reservations
  logic [3:0] grant_count;

  always_comb begin
    grant_count = 4'(g_send) + 4'(g_fast0) + 4'(g_fast1) + 4'(g_promote) + 4'(far_fast) + 4'(g_fill) + 4'(g_write)
      + 4'(g_read_line) + 4'(g_victim) + 4'(g_read_mem) + 4'(g_adapt);
  end


  logic [DW-1:0] west_lookup;

  always_comb begin
    for (int i = 0; i < DW; i++) begin
      response_slot_t reserved;
      reserved = west_q[i];
      west_lookup[i] = reserved.lookup;
    end
  end

  lookup_in_time: assert property (@(posedge clk) disable iff (!rst_n) !west_lookup[0]);
  lookup_from_grant: assert property (@(posedge clk) disable iff (!rst_n) west_lookup == '0 || lookup_valid_q);
  one_grant: assert property (@(posedge clk) disable iff (!rst_n) grant_count <= 4'd1);
  grant_reserved: assert property (@(posedge clk) disable iff (!rst_n)
    !clash(need_new, west_busy, east_q, din_q, dout_q));
  egress_room: assert property (@(posedge clk) disable iff (!rst_n) committed_q <= COUNT_BITS'(EGRESS_DEPTH));
  evict_credit_range: assert property (@(posedge clk) disable iff (!rst_n) evict_credit_q <= EVICT_BITS'(EVICT_FIFO_DEPTH));

endmodule
