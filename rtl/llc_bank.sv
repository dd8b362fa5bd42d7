// Cache way partition

module llc_bank (
  input  logic clk,
  input  logic rst_n,
  input  logic way_en,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [llc_pkg::BANK_SCAN_CHAINS-1:0] scan_in,
  output logic [llc_pkg::BANK_SCAN_CHAINS-1:0] scan_out,
  input  logic [llc_pkg::SEARCH_T_BITS-1:0] cmd_search,
  input  logic [llc_pkg::BANK_OP_T_BITS-1:0] cmd_op,
  input  logic [llc_pkg::BEAT_T_BITS-1:0] din_beat,
  output logic [llc_pkg::BEAT_T_BITS-1:0] dout_beat,
  output logic dout_dir,
  output logic [llc_pkg::STATUS_T_BITS-1:0] sts_status
);

  import llc_pkg::*;

  localparam int LINE_BITS = 2 * CHAIN_DATA_BITS;

  // Sideband of a SWAP's beats
  typedef struct packed {
    logic [ID_BITS-1:0] id;
    logic dest_way_valid;
    logic [2:0] dest_way;
    logic dest_ctrl;
    logic dest_memif;
  } swap_send_t;

  // Second cycle of a SWAP or READ_LINE
  typedef struct packed {
    logic valid;
    logic swap;
    logic read_line;
    logic invalidate;
    logic [SET_BITS-1:0] set;
    swap_send_t send;
  } swap_op_t;

  // Third cycle of a SWAP
  typedef struct packed {
    logic valid;
    swap_send_t send;
  } swap_send_op_t;

  logic gated_clk;
  bank_op_t op_in;
  search_t search_q;
  bank_op_t op_q;
  beat_t din_q;
  swap_op_t swap_op_second;
  swap_send_op_t swap_op_third;

  logic op_send;
  logic op_swap;
  logic op_read_line;
  logic op_drop;
  logic op_init;
  logic op_count;
  logic op_in_read;
  logic op_in_init;
  logic op_read_flag;
  logic op_init_flag;
  logic invalidate_flag;
  logic tag_taken_flag;
  logic [1:0] drop_line_flag;
  logic swap_busy;
  logic swap_filled;
  logic swap_release;

  logic candidate_valid;
  search_t candidate;
  logic queue_empty;

  logic tag_op_read;
  logic tag_invalidate;
  logic tag_init;
  logic write_candidate;
  logic line_write;
  logic hit_read;
  logic hit_register;
  logic hit_read_previous;
  logic head_pop;
  logic search_admit;

  logic tag_stage_valid;
  logic [1:0] deferral_count;
  logic head_valid;
  logic head_wants_read;
  search_t head_search;
  logic head_hit;
  logic [STATE_BITS-1:0] head_state;
  logic head_tag_error;
  logic [TAG_BITS-1:0] read_swap_tag;
  logic [STATE_BITS-1:0] read_swap_state;
  logic tag_corrected;
  logic tag_uncorrectable;

  logic [1:0] buffer_count;
  logic line_assembling;
  logic line_waiting;
  logic write_forced;
  logic [LINE_BITS-1:0] oldest_line;
  logic [SET_BITS-1:0] oldest_set;
  logic [TAG_ENTRY_BITS-1:0] oldest_entry;
  logic [ID_BITS-1:0] oldest_id;
  logic [LINE_BITS-1:0] line_error;
  logic [TAG_ENTRY_BITS-1:0] entry_error;
  logic inject_used;

  logic [1:0] line_allocated;
  logic [1:0] line_release;
  logic [1:0] line_free;
  logic [LINE_BITS-1:0] line_data [2];
  logic [2*CHECK_BITS-1:0] line_syndrome [2];
  logic [SET_BITS-1:0] line_set [2];
  logic [TAG_BITS-1:0] line_tag [2];
  logic [STATE_BITS-1:0] line_state [2];
  logic [LINE_BITS-1:0] swap_data;
  logic [2*CHECK_BITS-1:0] swap_syndrome;
  logic [SET_BITS-1:0] swap_set;
  logic [TAG_BITS-1:0] swap_tag;
  logic [STATE_BITS-1:0] swap_state;

  logic send_start;
  logic swap_send_next;
  logic send_in;
  logic [2:0] send_select_flag;
  logic [1:0] send_buffer;
  logic send_dir;
  bank_op_t send_op;
  logic [1:0] line_sent;
  logic [1:0] line_fill;
  logic [1:0] line_owed;
  logic swap_sent;
  logic send_busy;
  logic send_corrected;
  logic send_uncorrectable;
  beat_t dout;

  logic work_idle;
  status_t status;
  logic send_of_empty_buffer;

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  // Way clock gate at the clock root
  llc_clock_gate u_clock_gate (
    .clk      (clk),
    .enable   (way_en),
    .test_mode(test_mode),
    .gated_clk(gated_clk)
  );

  // Input registers. The cluster already drives rst_n from a flop, so it is
  // used directly: a local stage would drop a command in the first cycle
  // after reset.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      search_q.valid <= 1'b0;
      op_q.valid <= 1'b0;
      din_q.valid <= 1'b0;
    end else begin
      search_q.valid <= cmd_search[SEARCH_T_BITS-1];
      op_q.valid <= cmd_op[BANK_OP_T_BITS-1];
      din_q.valid <= din_beat[BEAT_T_BITS-1];
    end
  end

  always_ff @(posedge gated_clk) begin
    search_q[SEARCH_T_BITS-2:0] <= cmd_search[SEARCH_T_BITS-2:0];
    op_q[BANK_OP_T_BITS-2:0] <= cmd_op[BANK_OP_T_BITS-2:0];
    din_q[BEAT_T_BITS-2:0] <= din_beat[BEAT_T_BITS-2:0];
  end

  // Decode the operations that claim the macros a cycle early, so that the
  // arbiter starts from flip-flops
  assign op_in = cmd_op;
  assign op_in_read = op_in.valid && (op_in.code == OP_SWAP || op_in.code == OP_READ_LINE);
  assign op_in_init = op_in.valid && op_in.code == OP_INIT;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      op_read_flag <= 1'b0;
      op_init_flag <= 1'b0;
      invalidate_flag <= 1'b0;
      tag_taken_flag <= 1'b0;
      drop_line_flag <= 2'b00;
    end else begin
      op_read_flag <= op_in_read;
      op_init_flag <= op_in_init;
      invalidate_flag <= op_read_line && op_q.mode == MODE_INVALIDATE;
      tag_taken_flag <= op_in_read || op_in_init || (op_read_line && op_q.mode == MODE_INVALIDATE);
      drop_line_flag[0] <= op_in.valid && op_in.code == OP_DROP && op_in.buffer == BUFFER_LINE0;
      drop_line_flag[1] <= op_in.valid && op_in.code == OP_DROP && op_in.buffer == BUFFER_LINE1;
    end
  end

  // Decode the operation
  assign op_send = op_q.valid && op_q.code == OP_SEND;
  assign op_swap = op_q.valid && op_q.code == OP_SWAP;
  assign op_read_line = op_q.valid && op_q.code == OP_READ_LINE;
  assign op_drop = op_q.valid && op_q.code == OP_DROP;
  assign op_init = op_q.valid && op_q.code == OP_INIT;
  assign op_count = op_q.valid && op_q.code == OP_COUNT;

  // Follow a SWAP or READ_LINE through its fixed cycles
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      swap_op_second.valid <= 1'b0;
      swap_op_third.valid <= 1'b0;
    end else begin
      swap_op_second.valid <= op_swap || op_read_line;
      swap_op_third.valid <= swap_op_second.valid && swap_op_second.swap;
    end
  end

  always_ff @(posedge gated_clk) begin
    swap_op_second.swap <= op_swap;
    swap_op_second.read_line <= op_read_line;
    swap_op_second.invalidate <= op_read_line && op_q.mode == MODE_INVALIDATE;
    swap_op_second.set <= op_q.set;
    swap_op_second.send.id <= op_q.id;
    swap_op_second.send.dest_way_valid <= op_q.dest_way_valid;
    swap_op_second.send.dest_way <= op_q.dest_way;
    swap_op_second.send.dest_ctrl <= op_q.dest_ctrl;
    swap_op_second.send.dest_memif <= op_q.dest_memif;
    swap_op_third.send <= swap_op_second.send;
  end

  // Swap buffer occupancy
  assign swap_release = swap_sent || (op_drop && op_q.buffer == BUFFER_SWAP);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      swap_busy <= 1'b0;
      swap_filled <= 1'b0;
    end else begin
      if (op_swap || op_read_line) begin
        swap_busy <= 1'b1;
      end else if (swap_release) begin
        swap_busy <= 1'b0;
      end
      if (swap_op_second.valid) begin
        swap_filled <= 1'b1;
      end else if (swap_release) begin
        swap_filled <= 1'b0;
      end
    end
  end

  // Search queue
  llc_bank_search_queue u_search_queue (
    .clk            (gated_clk),
    .rst_n          (rst_n),
    .in_valid       (search_q.valid),
    .in_search      (search_q),
    .admit          (search_admit),
    .candidate_valid(candidate_valid),
    .candidate      (candidate),
    .empty          (queue_empty)
  );

  // Free a line register in the cycle of its beat 0. A hit read may take it
  // then, since the new line lands a cycle later, as beat 1 leaves.
  assign line_release = send_select_flag[1:0] | drop_line_flag;

  // Macro arbiter
  assign line_free = ~line_allocated | line_release;
  assign write_candidate = !tag_taken_flag && line_waiting;

  llc_bank_arbiter u_arbiter (
    .op_read_request   (op_read_flag),
    .invalidate_request(invalidate_flag),
    .init_request      (op_init_flag),
    .tag_taken_by_op   (tag_taken_flag),
    .write_forced      (write_forced),
    .write_candidate   (write_candidate),
    .head_valid        (head_valid),
    .head_wants_read   (head_wants_read),
    .hit_read_previous (hit_read_previous),
    .line_free         (line_free),
    .search_available  (candidate_valid),
    .deferral_count    (deferral_count),
    .tag_stage_valid   (tag_stage_valid),
    .tag_op_read       (tag_op_read),
    .tag_invalidate    (tag_invalidate),
    .tag_init          (tag_init),
    .line_write        (line_write),
    .hit_read          (hit_read),
    .hit_register      (hit_register),
    .head_pop          (head_pop),
    .search_admit      (search_admit)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      hit_read_previous <= 1'b0;
    end else begin
      hit_read_previous <= hit_read;
    end
  end

  // Tag pipeline
  llc_bank_tag_pipe u_tag_pipe (
    .clk              (gated_clk),
    .rst_n            (rst_n),
    .op_read          (tag_op_read),
    .op_read_set      (op_q.set),
    .invalidate       (tag_invalidate),
    .invalidate_set   (swap_op_second.set),
    .init             (tag_init),
    .init_set         (op_q.set),
    .line_write       (line_write),
    .line_write_set   (oldest_set),
    .line_write_entry (oldest_entry),
    .search_admit     (search_admit),
    .search           (candidate),
    .head_pop         (head_pop),
    .stage_valid      (tag_stage_valid),
    .deferral_count   (deferral_count),
    .head_valid       (head_valid),
    .head_wants_read  (head_wants_read),
    .head_search      (head_search),
    .head_hit         (head_hit),
    .head_state       (head_state),
    .head_tag_error   (head_tag_error),
    .swap_tag         (read_swap_tag),
    .swap_state       (read_swap_state),
    .ecc_corrected    (tag_corrected),
    .ecc_uncorrectable(tag_uncorrectable)
  );

  // Error injection into the next complete input line
  llc_bank_inject u_inject (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .command      (op_q.inject),
    .line_complete(din_q.valid && din_q.beat),
    .line_error   (line_error),
    .entry_error  (entry_error),
    .used         (inject_used)
  );

  // Input line buffers
  llc_bank_line_buffers u_line_buffers (
    .clk         (gated_clk),
    .rst_n       (rst_n),
    .din         (din_q),
    .arriving    (din_beat[BEAT_T_BITS-1]),
    .write_done  (line_write),
    .line_error  (line_error),
    .entry_error (entry_error),
    .count       (buffer_count),
    .assembling  (line_assembling),
    .waiting     (line_waiting),
    .write_forced(write_forced),
    .oldest_line (oldest_line),
    .oldest_set  (oldest_set),
    .oldest_entry(oldest_entry),
    .oldest_id   (oldest_id)
  );

  // Data pipeline
  llc_bank_data_pipe u_data_pipe (
    .clk            (gated_clk),
    .rst_n          (rst_n),
    .op_read        (tag_op_read),
    .op_read_set    (op_q.set),
    .hit_read       (hit_read),
    .hit_register   (hit_register),
    .hit_search     (head_search),
    .hit_state      (head_state),
    .write_candidate(write_candidate),
    .write_set      (oldest_set),
    .write_line     (oldest_line),
    .line_release   (line_release),
    .swap_load      (swap_op_second.valid),
    .swap_load_set  (swap_op_second.set),
    .swap_load_tag  (read_swap_tag),
    .swap_load_state(read_swap_state),
    .line_allocated (line_allocated),
    .line_data      (line_data),
    .line_syndrome  (line_syndrome),
    .line_set       (line_set),
    .line_tag       (line_tag),
    .line_state     (line_state),
    .swap_data      (swap_data),
    .swap_syndrome  (swap_syndrome),
    .swap_set       (swap_set),
    .swap_tag       (swap_tag),
    .swap_state     (swap_state)
  );

  // Decode the buffer of the next send a cycle early, since its select fans
  // out over every bit of the send path. A SWAP's own send goes first.
  assign swap_send_next = swap_op_second.valid && swap_op_second.swap;
  assign send_in = op_in.valid && op_in.code == OP_SEND && !swap_send_next;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      send_select_flag <= 3'b000;
    end else begin
      send_select_flag[0] <= send_in && op_in.buffer == BUFFER_LINE0;
      send_select_flag[1] <= send_in && op_in.buffer == BUFFER_LINE1;
      send_select_flag[2] <= swap_send_next || (send_in && op_in.buffer == BUFFER_SWAP);
    end
  end

  // Send a SEND at once and a SWAP east in its third cycle
  assign send_start = op_send || swap_op_third.valid;
  assign send_buffer = swap_op_third.valid ? BUFFER_SWAP : op_q.buffer;
  assign send_dir = swap_op_third.valid ? DIR_EAST : op_q.dir;

  always_comb begin
    send_op = op_q;
    if (swap_op_third.valid) begin
      send_op.id = swap_op_third.send.id;
      send_op.dest_way_valid = swap_op_third.send.dest_way_valid;
      send_op.dest_way = swap_op_third.send.dest_way;
      send_op.dest_ctrl = swap_op_third.send.dest_ctrl;
      send_op.dest_memif = swap_op_third.send.dest_memif;
    end
  end

  llc_bank_send_path u_send_path (
    .clk                 (gated_clk),
    .rst_n               (rst_n),
    .start               (send_start),
    .start_select        (send_select_flag),
    .start_buffer        (send_buffer),
    .start_dir           (send_dir),
    .start_id            (send_op.id),
    .start_dest_way_valid(send_op.dest_way_valid),
    .start_dest_way      (send_op.dest_way),
    .start_dest_ctrl     (send_op.dest_ctrl),
    .start_dest_memif    (send_op.dest_memif),
    .line_data           (line_data),
    .line_syndrome       (line_syndrome),
    .line_set            (line_set),
    .line_tag            (line_tag),
    .line_state          (line_state),
    .swap_data           (swap_data),
    .swap_syndrome       (swap_syndrome),
    .swap_set            (swap_set),
    .swap_tag            (swap_tag),
    .swap_state          (swap_state),
    .line_sent           (line_sent),
    .swap_sent           (swap_sent),
    .busy                (send_busy),
    .ecc_corrected       (send_corrected),
    .ecc_uncorrectable   (send_uncorrectable),
    .dout                (dout),
    .dout_dir            (dout_dir)
  );

  assign dout_beat = dout;

  // Idle when nothing is held anywhere
  assign work_idle = !search_q.valid
                  && queue_empty
                  && !tag_stage_valid
                  && (deferral_count == 2'd0)
                  && !op_q.valid
                  && !swap_op_second.valid
                  && !swap_op_third.valid
                  && !send_busy
                  && !swap_busy
                  && (line_allocated == 2'b00)
                  && !din_q.valid
                  && !line_assembling
                  && (buffer_count == 2'd0)
                  && !tag_corrected
                  && !tag_uncorrectable;

  // Status register
  llc_bank_status u_status (
    .clk                 (gated_clk),
    .rst_n               (rst_n),
    .search_done         (head_pop),
    .search              (head_search),
    .search_hit          (head_hit),
    .search_state        (head_state),
    .search_tag_error    (head_tag_error),
    .search_buffer       (hit_read && hit_register),
    .credit              (search_admit),
    .line_written        (line_write),
    .line_id             (oldest_id),
    .swap_read           (swap_op_second.valid && swap_op_second.read_line),
    .swap_state          (read_swap_state),
    .corrected_events    ({tag_corrected, send_corrected}),
    .uncorrectable_events({tag_uncorrectable, send_uncorrectable}),
    .inject_used         (inject_used),
    .count_request       (op_count),
    .work_idle           (work_idle),
    .status              (status)
  );

  assign sts_status = status;

  // Track each line register from its fill to its beat 1, for the checks below
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      line_fill <= 2'b00;
      line_owed <= 2'b00;
    end else begin
      line_fill <= {hit_read && hit_register, hit_read && !hit_register};
      line_owed <= line_fill | (line_owed & ~line_sent & ~drop_line_flag);
    end
  end

  // Contract of the controller
  assign send_of_empty_buffer = (op_q.buffer == BUFFER_LINE0 && !line_allocated[0])
                             || (op_q.buffer == BUFFER_LINE1 && !line_allocated[1])
                             || (op_q.buffer == BUFFER_SWAP && !swap_filled)
                             || (op_q.buffer == 2'd3);

  always_ff @(posedge gated_clk) begin
    if (rst_n) begin
      no_send_of_empty_buffer: assert (!(op_send && send_of_empty_buffer));
      no_swap_while_busy: assert (!((op_swap || op_read_line) && swap_busy));
      no_promote_at_bank: assert (!(op_q.valid && op_q.code == OP_PROMOTE));
      no_fill_before_beat1: assert ((line_fill & line_owed & ~line_sent) == 2'b00);
      no_send_before_fill: assert ((send_select_flag[1:0] & ~line_owed) == 2'b00);
      no_init_with_invalidate: assert (!(op_init && swap_op_second.valid && swap_op_second.invalidate));
      send_flags_match: assert (send_select_flag == {send_start && send_buffer == BUFFER_SWAP,
                                                     send_start && send_buffer == BUFFER_LINE1,
                                                     send_start && send_buffer == BUFFER_LINE0});
      flags_match_operation: assert (op_read_flag == (op_swap || op_read_line) && op_init_flag == op_init
                                     && invalidate_flag == (swap_op_second.valid && swap_op_second.invalidate));
    end
  end

endmodule
