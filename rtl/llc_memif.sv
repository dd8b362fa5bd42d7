// Memory interface

module llc_memif
  import llc_pkg::*;
  import llc_ctrl_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  async_rst_n,
  input  logic [CLUSTER_BITS-1:0]               cluster_id,

  // Spine
  input  logic [OP_T_BITS-1:0]                  op,
  input  logic [BEAT_T_BITS-1:0]                east_beat,
  output logic [BEAT_T_BITS-1:0]                west_beat,
  output logic [$bits(memif_status_t)-1:0]      status,

  // Fill channel
  input  logic                                  fill_valid,
  input  logic [FILL_HDR_BITS-1:0]              fill_hdr,
  input  logic [BEAT_BITS-1:0]                  fill_data,
  output logic                                  fill_ready,

  // Eviction channel
  output logic                                  evict_valid,
  output logic [EVICT_HDR_BITS-1:0]             evict_hdr,
  output logic [BEAT_BITS-1:0]                  evict_data,
  input  logic                                  evict_ready,

  input  logic                                  init_done
);

  localparam int ENTRIES = MAX_TRACKER_ENTRIES;
  localparam int POINTER_BITS = $clog2(EVICT_FIFO_DEPTH);

  typedef struct packed {
    logic [EVICT_HDR_BITS-1:0] hdr;
    logic [BEAT_BITS-1:0] data;
  } flit_t;

  op_t                                  op_in;
  beat_t                                east_in;
  memif_status_t                        status_q;

  // Waiting reads, one per tracker entry
  logic [ENTRIES-1:0]                   waiting_q;
  logic [ENTRIES-1:0]                   filled_q;
  logic [ENTRIES-1:0][2:0]              wait_way_q;
  logic [ENTRIES-1:0][SET_BITS-1:0]     wait_set_q;
  logic [ENTRIES-1:0][TAG_BITS-1:0]     wait_tag_q;

  assign op_in = op;

  // Register the write-back beats as they arrive from the east chain, which
  // keeps the FIFO's write logic off the chain. The read request of the same
  // miss can then reach the FIFO in the cycle of the second beat, and the
  // beat is written ahead of it.
  beat_t                                east_beat_in;
  logic                                 east_valid_q;

  assign east_beat_in = east_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_valid_q <= 1'b0;
    end else begin
      east_valid_q <= east_beat_in.valid && east_beat_in.dest_memif;
    end
  end

  always_ff @(posedge clk) begin
    if (east_beat_in.valid && east_beat_in.dest_memif) begin
      east_in <= east_beat_in;
    end
  end

  // Synchronize the reset again at the east edge, so that the gates of the
  // east ports need no wire from the controller's synchronizer
  logic                                 port_open;
  logic                                 init_done_q;

  llc_reset_sync u_port_reset_sync (
    .clk(clk),
    .async_rst_n(async_rst_n),
    .sync_rst_n(port_open)
  );

  // Keep a copy of init_done at this end of the die
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_done_q <= 1'b0;
    end else begin
      init_done_q <= init_done;
    end
  end

  // Record memory reads
  logic read_mem;
  logic send_fill;

  assign read_mem = op_in.valid && op_in.memif && op_in.code == OP_READ_LINE;
  assign send_fill = op_in.valid && op_in.memif && op_in.code == OP_SEND;

  always_ff @(posedge clk) begin
    if (read_mem) begin
      wait_way_q[op_in.id] <= op_in.dest_way;
      wait_set_q[op_in.id] <= op_in.set;
      wait_tag_q[op_in.id] <= op_in.tag;
    end
  end

  // Eviction FIFO, write-backs from the east chain and read requests from READ_MEM
  flit_t                                store_q [EVICT_FIFO_DEPTH];
  logic [POINTER_BITS-1:0]              read_pointer_q;
  logic [POINTER_BITS-1:0]              write_pointer_q;
  logic [POINTER_BITS:0]                count_q;
  flit_t                                head_q;
  logic                                 head_valid_q;
  logic                                 push_writeback;
  logic                                 push_request;
  logic [EVICT_HDR_BITS-1:0]            writeback_hdr;
  logic [EVICT_HDR_BITS-1:0]            request_hdr;
  flit_t                                writeback_flit;
  flit_t                                request_flit;
  logic                                 load_head;
  logic                                 store_read;
  logic [1:0]                           push_count;

  assign push_writeback = east_valid_q;
  assign push_request = read_mem;
  assign push_count = 2'(push_writeback) + 2'(push_request);

  always_comb begin
    writeback_hdr = '0;
    writeback_hdr[EVICT_ADDR_LSB +: LINE_ADDR_BITS] = {east_in.tag, east_in.set, cluster_id};
    writeback_hdr[EVICT_WRITEBACK_BIT] = 1'b1;
    writeback_hdr[EVICT_BEAT_BIT] = east_in.beat;
    writeback_hdr[EVICT_POISON_BIT] = east_in.state[STATE_POISON];
    writeback_flit.hdr = writeback_hdr;
    writeback_flit.data = east_in.data[BEAT_BITS-1:0];
    request_hdr = '0;
    request_hdr[EVICT_ADDR_LSB +: LINE_ADDR_BITS] = {op_in.tag, op_in.set, cluster_id};
    request_hdr[EVICT_TAG_LSB +: ID_BITS] = op_in.id;
    request_flit.hdr = request_hdr;
    request_flit.data = '0;
  end

  always_ff @(posedge clk) begin
    if (push_writeback) begin
      store_q[write_pointer_q] <= writeback_flit;
    end
    if (push_request) begin
      store_q[push_writeback ? POINTER_BITS'(write_pointer_q + 1'b1) : write_pointer_q] <= request_flit;
    end
  end

  assign load_head = !head_valid_q || (evict_ready && port_open);
  assign store_read = load_head && count_q != 0;

  // Form both counts ahead, so that evict_ready only picks one
  logic [POINTER_BITS:0]                count_pushed;
  logic [POINTER_BITS:0]                count_popped;

  assign count_pushed = count_q + (POINTER_BITS+1)'(push_count);
  assign count_popped = count_pushed - 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer_q <= '0;
      write_pointer_q <= '0;
      count_q <= '0;
      head_valid_q <= 1'b0;
    end else begin
      write_pointer_q <= write_pointer_q + POINTER_BITS'(push_count);
      if (store_read) begin
        read_pointer_q <= read_pointer_q + 1'b1;
      end
      count_q <= store_read ? count_popped : count_pushed;
      if (load_head) begin
        head_valid_q <= store_read;
      end
    end
  end

  // Load the head flit without a reset, which keeps evict_ready off its data input
  always_ff @(posedge clk) begin
    if (store_read) begin
      head_q <= store_q[read_pointer_q];
    end
  end

  assign evict_valid = head_valid_q && port_open;
  assign evict_hdr = head_q.hdr;
  assign evict_data = head_q.data;

  // Fill buffer
  logic [FILL_BUFFER_LINES-1:0]                  line_used_q;
  logic [FILL_BUFFER_LINES-1:0]                  line_ready_q;
  logic [FILL_BUFFER_LINES-1:0][ID_BITS-1:0]     line_entry_q;
  logic [FILL_BUFFER_LINES-1:0]                  line_error_q;
  logic [FILL_BUFFER_LINES-1:0][1:0][BEAT_BITS-1:0] line_data_q;
  logic                                          receiving_q;
  logic                                          receive_line_q;
  logic                                          free_line;
  logic                                          free_found;
  logic                                          accept;
  logic [ID_BITS-1:0]                            fill_tag;
  logic                                          fill_beat;
  logic                                          fill_error;
  logic                                          receive_line;
  logic                                          complete;
  logic                                          complete_waiting;

  always_comb begin
    free_found = 1'b0;
    free_line = 1'b0;
    for (int i = FILL_BUFFER_LINES - 1; i >= 0; i--) begin
      if (!line_used_q[i]) begin
        free_found = 1'b1;
        free_line = 1'(i);
      end
    end
  end

  assign fill_ready = port_open && init_done_q && (receiving_q || free_found);
  assign accept = fill_valid && fill_ready;
  assign fill_tag = fill_hdr[FILL_TAG_LSB +: ID_BITS];
  assign fill_beat = fill_hdr[FILL_BEAT_BIT];
  assign fill_error = fill_hdr[FILL_ERROR_BIT];
  assign receive_line = receiving_q ? receive_line_q : free_line;
  assign complete = accept && fill_beat;

  // Check a received line against the waiting reads one cycle after its
  // second beat, which keeps the lookup off the fill port's input paths
  logic                                          complete_q;
  logic                                          complete_line_q;
  logic [ID_BITS-1:0]                            complete_tag_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete_q <= 1'b0;
    end else begin
      complete_q <= complete;
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      complete_line_q <= receive_line;
      complete_tag_q <= fill_tag;
    end
  end

  assign complete_waiting = complete_q && complete_tag_q < ID_BITS'(ENTRIES)
    && waiting_q[complete_tag_q] && !filled_q[complete_tag_q] && line_entry_q[complete_line_q] == complete_tag_q;

  for (genvar i = 0; i < FILL_BUFFER_LINES; i++) begin : g_line
    always_ff @(posedge clk) begin
      if (accept && receive_line == 1'(i)) begin
        line_data_q[i][fill_beat] <= fill_data;
      end
    end
  end

  // Record each line's tag and error one cycle after its beat, before its
  // completion is checked
  logic                                 accepted_q;
  logic                                 accepted_line_q;
  logic                                 accepted_beat_q;
  logic [ID_BITS-1:0]                   accepted_tag_q;
  logic                                 accepted_error_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted_q <= 1'b0;
    end else begin
      accepted_q <= accept;
    end
  end

  always_ff @(posedge clk) begin
    accepted_line_q <= receive_line;
    accepted_beat_q <= fill_beat;
    accepted_tag_q <= fill_tag;
    accepted_error_q <= fill_error;
  end

  always_ff @(posedge clk) begin
    if (accepted_q) begin
      if (!accepted_beat_q) begin
        line_entry_q[accepted_line_q] <= accepted_tag_q;
        line_error_q[accepted_line_q] <= accepted_error_q;
      end else begin
        line_error_q[accepted_line_q] <= line_error_q[accepted_line_q] || accepted_error_q;
      end
    end
  end

  // Send a filled line west two and three cycles after the operation
  logic                                 send_valid_q;
  logic                                 send_line_q;
  logic [ID_BITS-1:0]                   send_entry_q;
  logic                                 send_second_q;
  logic                                 send_match;
  logic                                 send_line;
  beat_t                                west_d;
  beat_t                                west_q;
  logic [1:0][BEAT_BITS-1:0]            send_line_data;

  always_comb begin
    send_match = 1'b0;
    send_line = 1'b0;
    for (int i = 0; i < FILL_BUFFER_LINES; i++) begin
      if (line_ready_q[i] && line_entry_q[i] == op_in.id) begin
        send_match = 1'b1;
        send_line = 1'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_ready_q <= '0;
      receiving_q <= 1'b0;
      receive_line_q <= 1'b0;
      waiting_q <= '0;
      filled_q <= '0;
      status_q <= '0;
      send_valid_q <= 1'b0;
      send_second_q <= 1'b0;
      send_line_q <= 1'b0;
      send_entry_q <= '0;
    end else begin
      status_q <= '0;
      status_q.evict_credit <= evict_valid && evict_ready;

      // Receive a fill
      if (accept && !fill_beat) begin
        receiving_q <= 1'b1;
        receive_line_q <= free_line;
      end
      if (complete) begin
        receiving_q <= 1'b0;
      end
      if (complete_q) begin
        if (complete_waiting) begin
          line_ready_q[complete_line_q] <= 1'b1;
          filled_q[complete_tag_q] <= 1'b1;
          status_q.fill_request <= 1'b1;
          status_q.fill_entry <= complete_tag_q;
        end else begin
          status_q.fill_dropped <= 1'b1;
        end
      end

      // Wait for fills of memory reads
      if (read_mem && op_in.id < ID_BITS'(ENTRIES)) begin
        waiting_q[op_in.id] <= 1'b1;
        filled_q[op_in.id] <= 1'b0;
      end

      // Send the line and free it
      send_valid_q <= send_fill && send_match;
      send_second_q <= send_valid_q;
      if (send_fill && send_match) begin
        send_line_q <= send_line;
        send_entry_q <= op_in.id;
      end
      if (send_second_q) begin
        line_ready_q[send_line_q] <= 1'b0;
        waiting_q[send_entry_q] <= 1'b0;
        filled_q[send_entry_q] <= 1'b0;
      end
    end
  end

  // Take and free fill buffer lines. The line that a fill would take comes
  // from registered state, so the fill's valid and beat bits only gate it.
  logic [FILL_BUFFER_LINES-1:0]                  line_take;
  logic [FILL_BUFFER_LINES-1:0]                  line_free;

  always_comb begin
    line_take = '0;
    line_take[free_line] = fill_ready;
    line_free = '0;
    if (complete_q && !complete_waiting) begin
      line_free[complete_line_q] = 1'b1;
    end
    if (send_second_q) begin
      line_free[send_line_q] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_used_q <= '0;
    end else begin
      line_used_q <= (line_used_q | (line_take & {FILL_BUFFER_LINES{fill_valid && !fill_beat}})) & ~line_free;
    end
  end

  assign send_line_data = line_data_q[send_line_q];

  always_comb begin
    west_d = '0;
    if (send_valid_q || send_second_q) begin
      west_d.valid = 1'b1;
      west_d.data[BEAT_BITS-1:0] = send_line_data[send_second_q];
      west_d.raw = 1'b1;
      west_d.set = wait_set_q[send_entry_q];
      west_d.tag = wait_tag_q[send_entry_q];
      west_d.state[STATE_VALID] = 1'b1;
      west_d.state[STATE_POISON] = line_error_q[send_line_q];
      west_d.beat = send_second_q;
      west_d.id = send_entry_q;
      west_d.dest_way_valid = 1'b1;
      west_d.dest_way = wait_way_q[send_entry_q];
      west_d.dest_ctrl = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_q <= '0;
    end else begin
      west_q <= west_d;
    end
  end

  assign west_beat = west_q;
  assign status = status_q;

  // Check the FIFO and the fill sends
  evict_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    count_q + (POINTER_BITS+1)'(push_count) <= (POINTER_BITS+1)'(EVICT_FIFO_DEPTH));
  send_without_fill: assert property (@(posedge clk) disable iff (!rst_n) !send_fill || send_match);
  send_overlap: assert property (@(posedge clk) disable iff (!rst_n) !(send_fill && send_match && send_valid_q));

endmodule
