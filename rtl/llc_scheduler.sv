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

  // Read hits straight from their status
  input  logic [WAYS-1:0]                           search_read,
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
  output logic                                      send_retry_grant,
  output logic [ID_BITS-1:0]                        send_retry_entry,
  output logic                                      grant_promote,
  output logic                                      grant_promote_far,
  output logic                                      grant_fill,
  output logic                                      grant_write,
  output logic                                      grant_read_line,
  output logic                                      grant_victim,
  output logic                                      grant_read_mem,
  output logic                                      grant_respond,
  output logic [ID_BITS-1:0]                        grant_entry,
  output logic                                      grant_write_promote,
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

  function automatic need_t fill_reservations(input logic [2:0] way);
    need_t need;
    need = '0;
    need.west = west_pair(5);
    need.din = at_way(way, way[2] ? pair(4) : pair(5));
    return need;
  endfunction

  function automatic need_t victim_reservations(input logic [2:0] way);
    need_t need;
    need = '0;
    need.east = pair(4);
    need.dout = at_way(way, way[2] ? pair(4) : pair(3));
    return need;
  endfunction

  // A level-0 read hit refused at its status, tried once more in the next
  // cycle. The tracker has already moved its entry to the SEND phase, and is
  // told of the grant as of a SEND from the entry.
  typedef struct packed {
    logic valid;
    logic way;
    logic buffer;
    logic [ID_BITS-1:0] entry;
  } send_retry_t;

  send_retry_t                      send_retry_q;
  logic                             room_two;

  assign room_two = committed_q <= COUNT_BITS'(EGRESS_DEPTH - 2);

  // Level-0 read hits, pending and fresh
  logic [WAYS-1:0]                  send_free;
  logic                             send_ok;
  need_t                            send_need;
  logic                             send_retry_ok;
  need_t                            send_retry_need;
  logic [1:0]                       fresh;
  logic [1:0]                       fresh_ok;
  need_t                            fresh_need [2];

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      need_t need;
      need = '0;
      need.west = west_pair(3);
      need.dout = at_way(3'(w), pair(3));
      send_free[w] = !clash(need, west_busy, east_q, din_q, dout_q);
    end
  end

  always_comb begin
    send_need = '0;
    send_need.west = west_pair(3);
    send_need.dout = at_way(cand_send.way, pair(3));
    send_ok = cand_send.valid && room_two && send_free[cand_send.way];
    send_retry_need = '0;
    send_retry_need.west = west_pair(3);
    send_retry_need.dout = at_way({2'b00, send_retry_q.way}, pair(3));
    send_retry_ok = send_retry_q.valid && room_two && send_free[{2'b00, send_retry_q.way}];
    for (int w = 0; w < 2; w++) begin
      need_t need;
      fresh[w] = search_read[w] && status[w].search_hit;
      need = '0;
      need.west = west_pair(3);
      need.dout = at_way(3'(w), pair(3));
      fresh_need[w] = need;
      fresh_ok[w] = fresh[w] && room_two && send_free[w];
    end
  end

  // Check every hit way and partner pair against the reservations from
  // registered state, so that the partner choice only selects a result
  need_t                            pair_need [6][2];
  logic [2*WAYS-1:0]                pair_free;

  always_comb begin
    pair_free = '0;
    for (int h = 0; h < 6; h++) begin
      for (int j = 0; j < 2; j++) begin
        logic [2:0] hit_way;
        logic [2:0] partner_way;
        hit_way = 3'(h + 2);
        partner_way = {hit_way[2:1] - 2'd1, 1'(j)};
        pair_need[h][j] = promote_reservations(hit_way, partner_way);
        pair_free[{hit_way, 1'(j)}] = !clash(pair_need[h][j], west_busy, east_q, din_q, dout_q) && !busy[partner_way];
      end
    end
  end

  // Fresh promotions of hits at levels 1 to 3, granted from the status like
  // level-0 sends. Each hit way is checked on its own, with the reservations
  // of every hit way and partner pair checked ahead from registered state, so
  // the status only picks among them.
  logic [5:0]                       far_hit_ready;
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
  logic                             fresh_far_ok;
  logic [5:0]                       retry_first;
  logic [2:0]                       retry_index;
  logic [ID_BITS-1:0]               retry_entry;
  logic [SET_BITS-1:0]              retry_set;
  logic                             retry_buffer;
  logic [2:0]                       retry_partner;
  logic [WAYS-1:0]                  retry_partner_mask;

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
      read = search_read[h+2];
      received = '0;
      line_valid = '0;
      far_sets[h] = '0;
      for (int e = 0; e < T; e++) begin
        if (search_onehot[(h+2)*T + e]) begin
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
      far_hit_ready[h] = status[h+2].search_hit && read && choice[3]
        && partner_in[{level, 1'b0}] && partner_in[{level, 1'b1}];
      far_hit_ok[h] = far_hit_ready[h] && pair_free[{hit_way, choice[0]}];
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

    // Take the nearest hit way that has its partner, for a try in the next cycle
    retry_first = far_hit_ready & ~(far_hit_ready << 1) & ~(far_hit_ready << 2) & ~(far_hit_ready << 3)
      & ~(far_hit_ready << 4) & ~(far_hit_ready << 5);
    retry_index = '0;
    retry_entry = '0;
    retry_set = '0;
    retry_buffer = 1'b0;
    retry_partner = '0;
    retry_partner_mask = '0;
    for (int h = 0; h < 6; h++) begin
      if (retry_first[h]) begin
        retry_index = retry_index | 3'(h);
        retry_entry = retry_entry | far_entries[h];
        retry_set = retry_set | far_sets[h];
        retry_buffer = retry_buffer | far_buffers[h];
        retry_partner = retry_partner | far_partners[h];
        retry_partner_mask = retry_partner_mask | (WAYS'(1) << far_partners[h]);
      end
    end
  end

  // PROMOTE, the SEND of a fill and the writes are arbitrated over two cycles.
  // In the first, each class chooses its partner and checks its
  // reservations against the windows as they will stand in the next cycle
  // with this cycle's selection granted, and the winner is registered as the
  // selection. In the second, the selection is checked once more against
  // the windows, busy bits, egress room and promotion slots as they stand
  // then, and granted unless a level-0 send takes the slot. A candidate that holds the entry
  // of the current selection or retry, or of a retry granted last cycle, is
  // passed over, because the tracker only learns of a grant at the end of
  // its cycle.
  localparam int CLASS_PROMOTE = 0;
  localparam int CLASS_FILL = 1;
  localparam int CLASS_WRITE = 2;
  localparam int CLASSES = 3;

  typedef struct packed {
    logic valid;
    logic [CLASSES-1:0] class_onehot;
    logic promote_far;
    logic [ID_BITS-1:0] entry;
    logic [SET_BITS-1:0] set;
    logic [2:0] way;
    logic [2:0] partner;
    logic write_promote;
    logic [1:0] write_slot;
    logic [2:0] write_dest;
    logic line;
    logic [WAYS-1:0] busy_mask;
    logic release_later;
    logic [2:0] release_way;
    logic turn;
    logic [2:0] turn_way;
    op_t op;
    need_t need;
  } selection_t;

  selection_t                       selection_q;
  selection_t                       retry_q;
  selection_t                       retried_q;

  // Windows, busy bits and round-robin bits as they will stand in
  // the next cycle if this cycle's selection is granted. Other grants of this
  // cycle are left to the second check.
  logic [DW-1:0]                    west_ahead;
  logic [D-1:0]                     east_ahead;
  logic [WAYS-1:0][D-1:0]           din_ahead;
  logic [WAYS-1:0][D-1:0]           dout_ahead;
  logic [WAYS-1:0]                  busy_ahead;
  logic [LEVELS-1:0]                round_robin_ahead;

  logic [WAYS-1:0][D-1:0]           reserved_din;
  logic [WAYS-1:0][D-1:0]           reserved_dout;

  assign reserved_din = selection_q.need.din;
  assign reserved_dout = selection_q.need.dout;

  always_comb begin
    west_ahead = (west_busy | selection_q.need.west) >> 1;
    east_ahead = (east_q | selection_q.need.east) >> 1;
    for (int w = 0; w < WAYS; w++) begin
      din_ahead[w] = (din_q[w] | reserved_din[w]) >> 1;
      dout_ahead[w] = (dout_q[w] | reserved_dout[w]) >> 1;
    end
    busy_ahead = busy | selection_q.busy_mask;
    round_robin_ahead = round_robin;
    if (selection_q.turn) begin
      round_robin_ahead[selection_q.turn_way[2:1]] = !selection_q.turn_way[0];
    end
  end

  // Check the reservations of every way and pair ahead, so that a
  // candidate's way and partner only select a result
  logic [2*WAYS-1:0]                promote_ahead_free;
  logic [2*WAYS-1:0]                write_ahead_free;
  logic [WAYS-1:0]                  place_ahead_free;
  logic [WAYS-1:0]                  fill_ahead_free;

  always_comb begin
    promote_ahead_free = '0;
    write_ahead_free = '0;
    for (int h = 2; h < WAYS; h++) begin
      for (int j = 0; j < 2; j++) begin
        logic [2:0] hit_way;
        logic [2:0] partner_way;
        need_t promote_need;
        need_t write_need;
        hit_way = 3'(h);
        partner_way = {hit_way[2:1] - 2'd1, 1'(j)};
        promote_need = promote_reservations(hit_way, partner_way);
        write_need = write_reservations(hit_way, 1'b1, partner_way);
        promote_ahead_free[{hit_way, 1'(j)}] = !clash(promote_need, west_ahead, east_ahead, din_ahead, dout_ahead);
        write_ahead_free[{hit_way, 1'(j)}] = !clash(write_need, west_ahead, east_ahead, din_ahead, dout_ahead);
      end
    end
    for (int w = 0; w < WAYS; w++) begin
      need_t place_need;
      need_t fill_need;
      place_need = write_reservations(3'(w), 1'b0, '0);
      fill_need = fill_reservations(3'(w));
      place_ahead_free[w] = !clash(place_need, west_ahead, east_ahead, din_ahead, dout_ahead);
      fill_ahead_free[w] = !clash(fill_need, west_ahead, east_ahead, din_ahead, dout_ahead);
    end
  end

  // Keep out the entry that the selection holds
  logic [CLASSES-1:0]               class_allowed;
  logic                             near_allowed;
  logic                             far_allowed;

  function automatic logic allowed(input selection_t selection, input int class_index, input candidate_t cand);
    logic [CLASSES-1:0] classes;
    classes = selection.class_onehot;
    return !(selection.valid && classes[class_index] && selection.entry == cand.entry);
  endfunction

  always_comb begin
    near_allowed = (selection_q.promote_far || allowed(selection_q, CLASS_PROMOTE, cand_promote_near))
      && allowed(retry_q, CLASS_PROMOTE, cand_promote_near) && allowed(retried_q, CLASS_PROMOTE, cand_promote_near);
    far_allowed = (!selection_q.promote_far || allowed(selection_q, CLASS_PROMOTE, cand_promote_far))
      && allowed(retry_q, CLASS_PROMOTE, cand_promote_far) && allowed(retried_q, CLASS_PROMOTE, cand_promote_far);
    class_allowed = '1;
    class_allowed[CLASS_FILL] = allowed(selection_q, CLASS_FILL, cand_fill);
    class_allowed[CLASS_WRITE] = allowed(selection_q, CLASS_WRITE, cand_write);
  end

  // Read-hit promotion, one candidate with its hit at level 1 and one farther
  logic [3:0]                       near_choice;
  logic [3:0]                       far_choice;
  logic                             near_ok;
  logic                             far_ok;
  logic                             promote_far;
  candidate_t                       cand_promote;
  logic [2:0]                       promote_way;
  logic [2:0]                       partner;
  logic                             promote_ok;

  function automatic logic [3:0] promote_choice(input candidate_t cand, input logic [WAYS-1:0] busy_ways,
                                                input logic [LEVELS-1:0] round_robin);
    logic [1:0] level;
    logic [3:0] choice;
    level = cand.way[2:1] - 2'd1;
    choice = choose(level, '1, WAYS'(cand.pair_valid) << {level, 1'b0}, busy_ways, round_robin[level]);
    return choice;
  endfunction

  always_comb begin
    near_choice = promote_choice(cand_promote_near, busy_ahead, round_robin_ahead);
    far_choice = promote_choice(cand_promote_far, busy_ahead, round_robin_ahead);
    near_ok = near_allowed && cand_promote_near.valid && near_choice[3]
      && promote_ahead_free[{cand_promote_near.way, near_choice[0]}];
    far_ok = far_allowed && cand_promote_far.valid && far_choice[3]
      && promote_ahead_free[{cand_promote_far.way, far_choice[0]}];
    promote_far = !near_ok;
    promote_ok = (near_ok || far_ok) && promote_free && room_two;
    cand_promote = promote_far ? cand_promote_far : cand_promote_near;
    promote_way = cand_promote.way;
    partner = promote_far ? far_choice[2:0] : near_choice[2:0];
  end

  // Fill from memif
  logic [2:0]                       fill_way;
  logic                             fill_ok;

  always_comb begin
    fill_way = cand_fill.way;
    fill_ok = class_allowed[CLASS_FILL] && cand_fill.valid && room_two && fill_ahead_free[fill_way];
  end

  // Write data, in place or with a promotion
  logic [2:0]                       write_way;
  logic [1:0]                       write_level;
  logic [3:0]                       write_choice;
  logic [2:0]                       write_partner;
  logic [2:0]                       write_dest;
  logic                             write_ok;

  always_comb begin
    write_way = cand_write.way;
    write_level = write_way[2:1];
    write_choice = choose(write_level - 2'd1, '1, WAYS'(cand_write.pair_valid) << {write_level - 2'd1, 1'b0},
      busy_ahead, round_robin_ahead[write_level - 2'd1]);
    write_partner = write_choice[2:0];
    write_dest = cand_write.promote ? write_partner : write_way;
    if (cand_write.promote) begin
      write_ok = cand_write.valid && write_choice[3] && write_ahead_free[{write_way, write_partner[0]}];
    end else begin
      write_ok = cand_write.valid && place_ahead_free[write_way];
    end
    write_ok = write_ok && class_allowed[CLASS_WRITE];
  end

  // Victim reads, victims and memory reads need no partner and are granted
  // in one cycle from the windows as they stand, below the selection
  logic [WAYS-1:0]                  victim_free;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      need_t need;
      need = victim_reservations(3'(w));
      victim_free[w] = !clash(need, west_busy, east_q, din_q, dout_q);
    end
  end

  // Victim read of a miss or a flush
  logic [1:0]                       far_level;
  logic [WAYS-1:0]                  far_ways;
  logic [3:0]                       target_choice;
  logic [2:0]                       target;
  logic                             read_line_ok;
  logic                             read_line_flush;

  // Decode the farthest fill level one cycle after the fill mask changes,
  // which keeps the decode off the grant. A miss that chooses a draining way
  // in that cycle is filled before the drain's flush of its set.
  logic [1:0]                       far_level_d;

  always_comb begin
    if (fill_mask[7:6] != '0) begin
      far_level_d = 2'd3;
    end else if (fill_mask[5:4] != '0) begin
      far_level_d = 2'd2;
    end else if (fill_mask[3:2] != '0) begin
      far_level_d = 2'd1;
    end else begin
      far_level_d = 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      far_level <= 2'd3;
      far_ways <= WAYS'(2'b11) << 6;
    end else begin
      far_level <= far_level_d;
      far_ways <= fill_mask & (WAYS'(2'b11) << {far_level_d, 1'b0});
    end
  end

  always_comb begin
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
    victim_need = cand_victim.victim_dirty ? victim_reservations(victim_way) : '0;
    victim_ok = cand_victim.valid
      && (!cand_victim.victim_dirty || (evict_credit_q >= EVICT_BITS'(2) && victim_free[victim_way]));
  end

  // Memory read
  logic                             read_mem_ok;

  assign read_mem_ok = cand_read_mem.valid && evict_credit_q != '0 && writeback_gap_q >= 3'd4;

  // Build the operation of every class
  op_t op_send;
  op_t op_send_retry;
  op_t op_fast;
  op_t op_promote;
  op_t op_fill;
  op_t op_write;
  op_t op_read_line;
  op_t op_victim;
  op_t op_read_mem;
  op_t op_adapt;
  op_t op_far;

  always_comb begin
    op_send = '0;
    op_send.valid = 1'b1;
    op_send.code = OP_SEND;
    op_send.dir = DIR_WEST;
    op_send.dest_ctrl = 1'b1;
    op_fast = op_send;
    op_send_retry = op_send;
    op_send_retry.way_mask = WAYS'(1) << send_retry_q.way;
    op_send_retry.buffer = {1'b0, send_retry_q.buffer};
    op_send_retry.id = send_retry_q.entry;
    op_send.way_mask = WAYS'(1) << cand_send.way;
    op_send.buffer = {1'b0, cand_send.buffer};
    op_send.id = cand_send.entry;
    op_fast.way_mask = fresh_ok[0] ? WAYS'(1) : WAYS'(2);
    op_fast.buffer = {1'b0, fresh_ok[0] ? status[0].search_buffer : status[1].search_buffer};
    op_fast.id = fresh_ok[0] ? status[0].search_entry : status[1].search_entry;

    // The promotion's slot number is filled in at the grant
    op_promote = '0;
    op_promote.valid = 1'b1;
    op_promote.code = OP_PROMOTE;
    op_promote.way_mask = (WAYS'(1) << promote_way) | (WAYS'(1) << partner);
    op_promote.set = cand_promote.set;
    op_promote.buffer = {1'b0, cand_promote.buffer};
    op_promote.dir = DIR_WEST;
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

  // Select the first class in priority order and register it
  selection_t                       selection_d;

  always_comb begin
    selection_d = '0;
    if (promote_ok) begin
      selection_d.valid = 1'b1;
      selection_d.class_onehot[CLASS_PROMOTE] = 1'b1;
      selection_d.promote_far = promote_far;
      selection_d.entry = cand_promote.entry;
      selection_d.set = cand_promote.set;
      selection_d.way = promote_way;
      selection_d.partner = partner;
      selection_d.line = 1'b1;
      selection_d.busy_mask = WAYS'(1) << partner;
      selection_d.release_later = 1'b1;
      selection_d.release_way = partner;
      selection_d.turn = 1'b1;
      selection_d.turn_way = partner;
      selection_d.op = op_promote;
      selection_d.need = promote_reservations(promote_way, partner);
    end else if (fill_ok) begin
      selection_d.valid = 1'b1;
      selection_d.class_onehot[CLASS_FILL] = 1'b1;
      selection_d.entry = cand_fill.entry;
      selection_d.way = fill_way;
      selection_d.line = 1'b1;
      selection_d.op = op_fill;
      selection_d.need = fill_reservations(fill_way);
    end else if (write_ok) begin
      selection_d.valid = 1'b1;
      selection_d.class_onehot[CLASS_WRITE] = 1'b1;
      selection_d.entry = cand_write.entry;
      selection_d.set = cand_write.set;
      selection_d.way = write_way;
      selection_d.partner = write_partner;
      selection_d.write_promote = cand_write.promote;
      selection_d.write_slot = cand_write.write_slot;
      selection_d.write_dest = write_dest;
      selection_d.busy_mask = cand_write.promote ? WAYS'(1) << write_partner : '0;
      selection_d.release_later = cand_write.promote;
      selection_d.release_way = write_partner;
      selection_d.turn = cand_write.promote;
      selection_d.turn_way = write_partner;
      selection_d.op = op_write;
      selection_d.need = write_reservations(write_way, cand_write.promote, write_partner);
    end
  end


  // Check the selection against the state of its grant cycle
  logic                             selection_ok;
  logic                             selection_room;
  op_t                              op_selection;

  always_comb begin
    selection_room = !selection_q.line || room_two;
    if (selection_q.class_onehot[CLASS_PROMOTE]) begin
      selection_room = room_two && promote_free;
    end
    selection_ok = selection_q.valid && selection_room && (selection_q.busy_mask & busy) == '0
      && !clash(selection_q.need, west_busy, east_q, din_q, dout_q);
    op_selection = selection_q.op;
    if (selection_q.class_onehot[CLASS_PROMOTE]) begin
      op_selection.id = ID_BITS'(PROMOTE_ID_BASE) + ID_BITS'(promote_slot);
    end
  end

  // Give a fresh promotion that did not get the slot, or found its
  // reservations taken, one more try in the next cycle, with the partner
  // chosen from its status, before it falls back to its tracker entry. Its
  // check is the selection's.
  logic                             retry_ok;
  op_t                              op_retry;
  selection_t                       retry_d;

  always_comb begin
    retry_d = '0;
    retry_d.class_onehot[CLASS_PROMOTE] = 1'b1;
    retry_d.entry = retry_entry;
    retry_d.set = retry_set;
    retry_d.way = retry_index + 3'd2;
    retry_d.partner = retry_partner;
    retry_d.line = 1'b1;
    retry_d.busy_mask = retry_partner_mask;
    retry_d.release_later = 1'b1;
    retry_d.release_way = retry_partner;
    retry_d.turn = 1'b1;
    retry_d.turn_way = retry_partner;
    retry_d.op = '0;
    retry_d.op.valid = 1'b1;
    retry_d.op.code = OP_PROMOTE;
    retry_d.op.way_mask = (WAYS'(1) << (retry_index + 3'd2)) | retry_partner_mask;
    retry_d.op.set = retry_set;
    retry_d.op.buffer = {1'b0, retry_buffer};
    retry_d.op.dir = DIR_WEST;
    retry_d.op.dest_way_valid = 1'b1;
    retry_d.op.dest_way = retry_partner;
    retry_d.op.dest_ctrl = 1'b1;
    retry_d.op.hit_way = retry_index + 3'd2;
    retry_d.need = pair_need[retry_index][retry_partner[0]];
    retry_ok = retry_q.valid && room_two && promote_free && (retry_q.busy_mask & busy) == '0
      && !clash(retry_q.need, west_busy, east_q, din_q, dout_q);
    op_retry = retry_q.op;
    op_retry.id = ID_BITS'(PROMOTE_ID_BASE) + ID_BITS'(promote_slot);
  end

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

  // Grant in priority order: a SEND from an entry, the fresh level-0 hits,
  // the selection, the retry, the level-0 hit retried from last cycle,
  // READ_LINE, the victim, READ_MEM, a fresh promotion from levels 1 to 3,
  // and INIT and COUNT, which also give way to any hit status of levels 1 to 3
  logic g_send;
  logic g_send_retry;
  logic send_retry_first;
  logic g_fast0;
  logic g_fast1;
  logic fast_any;
  logic g_selection;
  logic g_retry;
  logic direct_free;
  logic direct_any;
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
    g_fast0 = !send_ok && fresh_ok[0];
    g_fast1 = !send_ok && !fresh_ok[0] && fresh_ok[1];
    fast_any = g_fast0 || g_fast1;
    g_selection = selection_ok && !send_ok && !fast_any;
    g_retry = retry_ok && !send_ok && !fast_any && !selection_ok;
    send_retry_first = send_retry_ok && !send_ok && !selection_ok && !retry_ok;
    g_send_retry = send_retry_first && !fast_any;
    g_promote = g_selection && selection_q.class_onehot[CLASS_PROMOTE];
    g_fill = g_selection && selection_q.class_onehot[CLASS_FILL];
    g_write = g_selection && selection_q.class_onehot[CLASS_WRITE];
    direct_free = !send_ok && !send_retry_first && !fast_any && !selection_ok && !retry_ok;
    g_read_line = direct_free && read_line_ok;
    g_victim = direct_free && !read_line_ok && victim_ok;
    g_read_mem = direct_free && !read_line_ok && !victim_ok && read_mem_ok;
    direct_any = read_line_ok || victim_ok || read_mem_ok;
    far_fast = !send_ok && !send_retry_first && !selection_ok && !retry_ok && !direct_any && !fresh_ok[0] && !fresh_ok[1] && fresh_far_ok;
    g_adapt = adapt_request && !send_ok && !send_retry_first && !selection_ok && !retry_ok && !direct_any && !fast_any && !far_hit_any;
  end

  // Register the selection, a fresh promotion that missed the slot, and a
  // fresh level-0 hit that missed it, way 0 first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      selection_q <= '0;
      retry_q <= '0;
      retried_q <= '0;
      send_retry_q <= '0;
    end else begin
      send_retry_q.valid <= (fresh[0] && !g_fast0) || (fresh[1] && !g_fast1);
      send_retry_q.way <= !(fresh[0] && !g_fast0);
      send_retry_q.buffer <= (fresh[0] && !g_fast0) ? status[0].search_buffer : status[1].search_buffer;
      send_retry_q.entry <= (fresh[0] && !g_fast0) ? status[0].search_entry : status[1].search_entry;
      selection_q <= selection_d;
      retry_q <= retry_d;
      retry_q.valid <= far_hit_ready != '0 && !far_fast;
      retried_q <= retry_q;
      retried_q.valid <= g_retry;
    end
  end

  assign fast_grant = {g_fast1, g_fast0};
  assign far_grant = far_fast || g_retry;
  assign far_grant_entry = g_retry ? retry_q.entry : far_entry;
  assign grant_send = g_send;
  assign send_retry_grant = g_send_retry;
  assign send_retry_entry = send_retry_q.entry;
  assign grant_promote = g_promote;
  assign grant_promote_far = selection_q.promote_far;
  assign grant_fill = g_fill;
  assign grant_write = g_write;
  assign grant_read_line = g_read_line;
  assign grant_victim = g_victim;
  assign grant_read_mem = g_read_mem;
  assign grant_respond = respond_ok;
  assign grant_entry = selection_q.entry;
  assign grant_write_promote = selection_q.write_promote;
  assign grant_partner = selection_q.partner;
  assign grant_target = target;
  assign adapt_grant = g_adapt;

  // Fill in the promotion table from the grant, with the registered ones
  // picked ahead of the fresh one
  selection_t                       granted_ahead;

  assign granted_ahead = g_retry ? retry_q : selection_q;
  assign promote_alloc = g_promote || g_retry || far_fast;
  assign promote_set = far_fast ? far_set : granted_ahead.set;
  assign promote_hit_way = far_fast ? far_way : granted_ahead.way;
  assign promote_partner = far_fast ? far_partner : granted_ahead.partner;

  always_comb begin
    busy_set = ((g_selection || g_retry) ? granted_ahead.busy_mask : '0) | (far_fast ? far_partner_mask : '0)
      | (g_read_line ? WAYS'(1) << target : '0);
  end

  // Every swap buffer grant is also the grant that empties it
  always_comb begin
    busy_release_later = ((g_selection || g_retry) && granted_ahead.release_later) || far_fast || g_victim;
    busy_release_later_way = granted_ahead.release_way;
    if (far_fast) begin
      busy_release_later_way = far_partner;
    end
    if (g_victim) begin
      busy_release_later_way = victim_way;
    end
  end

  // Select the granted operation
  op_t                              op_d;

  always_comb begin
    // No other class is granted in a cycle of a fresh level-0 hit
    op_d = fast_any ? op_fast : ({OP_T_BITS{g_send}} & op_send)
      | ({OP_T_BITS{send_retry_first}} & op_send_retry)
      | ({OP_T_BITS{g_selection}} & op_selection)
      | ({OP_T_BITS{g_retry}} & op_retry)
      | ({OP_T_BITS{g_read_line}} & op_read_line)
      | ({OP_T_BITS{g_victim}} & op_victim)
      | ({OP_T_BITS{g_read_mem}} & op_read_mem)
      | ({OP_T_BITS{far_fast}} & op_far)
      | ({OP_T_BITS{g_adapt}} & op_adapt);
  end

  // Collect the new reservations
  need_t                            need_new;
  response_slot_t                   west_new [DW];
  logic [DW-1:0]                    west_need;
  logic [DW-1:0]                    west_first;
  response_slot_t                   respond_slot;

  always_comb begin
    need_new = fast_any ? (fresh_ok[0] ? fresh_need[0] : fresh_need[1])
      : ({$bits(need_t){g_send}} & send_need)
      | ({$bits(need_t){send_retry_first}} & send_retry_need)
      | ({$bits(need_t){selection_ok && !send_ok}} & selection_q.need)
      | ({$bits(need_t){retry_ok && !send_ok && !selection_ok}} & retry_q.need)
      | ({$bits(need_t){g_victim}} & victim_need)
      | ({$bits(need_t){far_fast}} & pair_need[far_index][far_partner[0]]);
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
      lookup_valid_q <= g_send || g_send_retry || g_fast0 || g_fast1 || g_promote || g_retry || far_fast || g_fill;
      if (g_send) begin
        lookup_entry_q <= cand_send.entry;
      end
      if (g_send_retry) begin
        lookup_entry_q <= send_retry_q.entry;
      end
      if (g_fast0) begin
        lookup_entry_q <= status[0].search_entry;
      end
      if (g_fast1) begin
        lookup_entry_q <= status[1].search_entry;
      end
      if (g_promote || g_fill) begin
        lookup_entry_q <= selection_q.entry;
      end
      if (g_retry) begin
        lookup_entry_q <= retry_q.entry;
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
    line_granted = g_send || g_send_retry || g_fast0 || g_fast1 || (g_selection && selection_q.line) || g_retry || far_fast;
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
      if (far_fast) begin
        turn_pending_q <= LEVELS'(1) << far_partner[2:1];
        turn_value_q <= !far_partner[0];
      end
      if ((g_selection || g_retry) && granted_ahead.turn) begin
        turn_pending_q <= LEVELS'(1) << granted_ahead.turn_way[2:1];
        turn_value_q <= !granted_ahead.turn_way[0];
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
      east_send_d.write_slot = selection_q.write_slot;
      east_send_d.entry = selection_q.entry;
      east_send_d.dest_way = selection_q.write_dest;
      east_send_d.set = selection_q.set;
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
    grant_count = 4'(g_send) + 4'(g_send_retry) + 4'(g_fast0) + 4'(g_fast1) + 4'(g_promote) + 4'(g_retry) + 4'(far_fast) + 4'(g_fill)
      + 4'(g_write) + 4'(g_read_line) + 4'(g_victim) + 4'(g_read_mem) + 4'(g_adapt);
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
