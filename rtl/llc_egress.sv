// Mesh response egress

module llc_egress
  import llc_pkg::*;
  import llc_ctrl_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // Beat at the controller end of the west chain and its reserved header
  input  logic [BEAT_T_BITS-1:0]                west_beat,
  input  logic [$bits(response_slot_t)-1:0]     arrival,

  output logic                                  mrsp_valid,
  output logic [MRSP_HDR_BITS-1:0]              mrsp_hdr,
  output logic [BEAT_BITS-1:0]                  mrsp_data,
  input  logic                                  mrsp_ready,
  output logic                                  pop
);

  localparam int STORE_DEPTH = EGRESS_DEPTH - 1;
  localparam int POINTER_BITS = $clog2(STORE_DEPTH);

  typedef struct packed {
    logic [MRSP_HDR_BITS-1:0] hdr;
    logic [BEAT_BITS-1:0] data;
  } flit_t;

  beat_t                          beat;
  response_slot_t                 slot;
  logic [MRSP_HDR_BITS-1:0]       push_hdr;
  flit_t                          push_flit;
  logic                           push;
  flit_t                          head_q;
  logic                           head_valid_q;
  flit_t                          store_q [STORE_DEPTH];
  logic [POINTER_BITS-1:0]        read_pointer_q;
  logic [POINTER_BITS-1:0]        write_pointer_q;
  logic [POINTER_BITS:0]          count_q;
  logic                           load_head;
  logic                           store_read;
  logic                           store_write;
  logic                           error;

  assign beat = west_beat;
  assign slot = arrival;

  // Build the flit of the arriving beat
  assign push = slot.valid;
  assign error = slot.error || (!slot.local_data && beat.state[STATE_POISON]);

  always_comb begin
    push_hdr = '0;
    push_hdr[MRSP_ID_LSB +: REQUEST_ID_BITS] = slot.request_id;
    push_hdr[MRSP_WRITE_BIT] = slot.write;
    push_hdr[MRSP_ERROR_BIT] = error;
    push_hdr[MRSP_BEAT_BIT] = slot.beat;
    push_flit.hdr = push_hdr;
    push_flit.data = slot.local_data ? '0 : beat.data[BEAT_BITS-1:0];
  end

  // Move flits through the store into the head register
  assign pop = head_valid_q && mrsp_ready;
  assign load_head = !head_valid_q || mrsp_ready;
  assign store_read = load_head && count_q != 0;
  assign store_write = push && !(load_head && count_q == 0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      head_q <= '0;
    end else if (load_head) begin
      if (count_q != 0) begin
        head_valid_q <= 1'b1;
        head_q <= store_q[read_pointer_q];
      end else begin
        head_valid_q <= push;
        head_q <= push ? push_flit : '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (store_write) begin
      store_q[write_pointer_q] <= push_flit;
    end
  end

  // Form both counts ahead, so that mrsp_ready only picks one. A flit that
  // arrives at an empty store while the head loads goes straight to the head.
  logic [POINTER_BITS:0]          count_held;
  logic [POINTER_BITS:0]          count_loaded;

  assign count_held = count_q + (POINTER_BITS+1)'(push);
  assign count_loaded = (count_q == 0) ? '0 : count_held - 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer_q <= '0;
      write_pointer_q <= '0;
      count_q <= '0;
    end else begin
      if (store_read) begin
        read_pointer_q <= (read_pointer_q == POINTER_BITS'(STORE_DEPTH - 1)) ? '0 : read_pointer_q + 1'b1;
      end
      if (store_write) begin
        write_pointer_q <= (write_pointer_q == POINTER_BITS'(STORE_DEPTH - 1)) ? '0 : write_pointer_q + 1'b1;
      end
      count_q <= load_head ? count_loaded : count_held;
    end
  end

  assign mrsp_valid = head_valid_q;
  assign mrsp_hdr = head_q.hdr;
  assign mrsp_data = head_q.data;

  // Check that every reserved beat arrives and that the store never overflows
  reserved_beat_arrives: assert property (@(posedge clk) disable iff (!rst_n)
    !(slot.valid && !slot.local_data) || (beat.valid && beat.dest_ctrl));
  unreserved_beat: assert property (@(posedge clk) disable iff (!rst_n)
    !(beat.valid && beat.dest_ctrl) || (slot.valid && !slot.local_data));
  store_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(store_write && !store_read && count_q == (POINTER_BITS+1)'(STORE_DEPTH)));

endmodule
