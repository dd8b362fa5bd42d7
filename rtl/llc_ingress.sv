// Mesh request ingress

module llc_ingress
  import llc_pkg::*;
  import llc_ctrl_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          mreq_valid,
  input  logic [MREQ_HDR_BITS-1:0]      mreq_hdr,
  input  logic [BEAT_BITS-1:0]          mreq_data,
  output logic                          mreq_ready,

  input  logic                          init_done,
  input  logic                          tracker_free,
  input  logic                          write_buffer_free,
  input  logic [1:0]                    write_buffer_slot,
  input  logic                          walker_request,
  input  logic [SET_BITS-1:0]           walker_set,
  input  logic [2:0]                    walker_way,

  // Write buffer port
  output logic                          write_valid,
  output logic [1:0]                    write_slot,
  output logic                          write_beat,
  output logic [BEAT_BITS-1:0]          write_data,

  // Tracker allocation port
  output logic                          alloc_valid,
  output logic [1:0]                    alloc_kind,
  output logic [SET_BITS-1:0]           alloc_set,
  output logic [TAG_BITS-1:0]           alloc_tag,
  output logic [REQUEST_ID_BITS-1:0]    alloc_request_id,
  output logic [1:0]                    alloc_write_slot,
  output logic [2:0]                    alloc_way,
  output logic [SET_BITS-1:0]           request_set,
  output logic                          walker_alloc
);

  logic                         half_write_q;
  logic [1:0]                   half_slot_q;
  logic                         walker_turn;
  logic                         accept;
  logic                         request_write;
  logic                         request_beat;
  logic [LINE_ADDR_BITS-1:0]    request_addr;

  assign request_addr = mreq_hdr[MREQ_ADDR_LSB +: LINE_ADDR_BITS];
  assign request_write = mreq_hdr[MREQ_WRITE_BIT];
  assign request_beat = mreq_hdr[MREQ_BEAT_BIT];

  // Give the flush walker the allocation port between the two flits of no write
  assign walker_turn = walker_request && !half_write_q;
  assign walker_alloc = walker_turn && tracker_free;

  // Ready from registered state only
  assign mreq_ready = init_done && tracker_free && (half_write_q || write_buffer_free) && !walker_turn;
  assign accept = mreq_valid && mreq_ready;

  // Pair the two flits of a write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_write_q <= 1'b0;
      half_slot_q <= '0;
    end else if (accept && request_write) begin
      half_write_q <= !request_beat;
      if (!request_beat) begin
        half_slot_q <= write_buffer_slot;
      end
    end
  end

  // Store write beats
  assign write_valid = accept && request_write;
  assign write_slot = request_beat ? half_slot_q : write_buffer_slot;
  assign write_beat = request_beat;
  assign write_data = mreq_data;

  // Allocate reads, second write flits and flushes
  assign request_set = request_addr[CLUSTER_BITS +: SET_BITS];

  always_comb begin
    alloc_valid = walker_alloc || (accept && (!request_write || request_beat));
    alloc_kind = request_write ? KIND_WRITE : KIND_READ;
    alloc_set = request_addr[CLUSTER_BITS +: SET_BITS];
    alloc_tag = request_addr[CLUSTER_BITS+SET_BITS +: TAG_BITS];
    alloc_request_id = mreq_hdr[MREQ_ID_LSB +: REQUEST_ID_BITS];
    alloc_write_slot = half_slot_q;
    alloc_way = walker_way;
    if (walker_alloc) begin
      alloc_kind = KIND_FLUSH;
      alloc_set = walker_set;
      alloc_tag = '0;
      alloc_request_id = '0;
    end
  end

endmodule
