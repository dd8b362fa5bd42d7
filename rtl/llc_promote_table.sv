// Promotion table and swap buffer busy bits

module llc_promote_table
  import llc_pkg::*;
  import llc_ctrl_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,

  // Read-hit promotion granted
  input  logic                                      alloc,
  input  logic [SET_BITS-1:0]                       alloc_set,
  input  logic [2:0]                                alloc_hit_way,
  input  logic [2:0]                                alloc_partner,
  output logic                                      free,
  output logic [2:0]                                free_slot,

  // Slots for the same-set check
  output logic [PROMOTE_SLOTS-1:0]                  slot_valid,
  output logic [PROMOTE_SLOTS-1:0][SET_BITS-1:0]    slot_set,
  output logic [PROMOTE_SLOTS-1:0]                  slot_complete,

  // Swap buffers
  input  logic [WAYS-1:0]                           busy_set,
  input  logic                                      busy_release_later,
  input  logic [2:0]                                busy_release_later_way,
  output logic [WAYS-1:0]                           busy,

  input  logic [WAYS*STATUS_T_BITS-1:0]             way_status
);

  // Release a swap buffer this many cycles after the grant that empties it,
  // once its last beat has left the way
  localparam int RELEASE_DELAY = 4;

  status_t [WAYS-1:0]                   status;
  logic [PROMOTE_SLOTS-1:0]             valid_q;
  logic [PROMOTE_SLOTS-1:0][SET_BITS-1:0] set_q;
  logic [PROMOTE_SLOTS-1:0][2:0]        hit_way_q;
  logic [PROMOTE_SLOTS-1:0][2:0]        partner_q;
  logic [PROMOTE_SLOTS-1:0]             hit_done_q;
  logic [PROMOTE_SLOTS-1:0]             partner_done_q;
  logic [PROMOTE_SLOTS-1:0]             hit_done;
  logic [PROMOTE_SLOTS-1:0]             partner_done;
  logic [WAYS-1:0]                      busy_q;
  logic [WAYS-1:0]                      complete_release;
  logic [RELEASE_DELAY-1:0]             release_valid_q;
  logic [RELEASE_DELAY-1:0][2:0]        release_way_q;

  for (genvar w = 0; w < WAYS; w++) begin : g_status
    assign status[w] = way_status[w*STATUS_T_BITS +: STATUS_T_BITS];
  end

  // Write a granted promotion into its slot one cycle after the grant, which
  // keeps the grant's fanout short. Until then the slot is shown from the
  // pending registers.
  logic [PROMOTE_SLOTS-1:0]             pending_onehot;
  logic [SET_BITS-1:0]                  pending_set_q;
  logic [2:0]                           pending_hit_way_q;
  logic [2:0]                           pending_partner_q;
  logic [PROMOTE_SLOTS-1:0]             taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_onehot <= '0;
    end else begin
      pending_onehot <= alloc ? PROMOTE_SLOTS'(1) << free_slot : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc) begin
      pending_set_q <= alloc_set;
      pending_hit_way_q <= alloc_hit_way;
      pending_partner_q <= alloc_partner;
    end
  end

  assign taken = valid_q | pending_onehot;

  // Find the lowest free slot
  always_comb begin
    free = 1'b0;
    free_slot = '0;
    for (int i = PROMOTE_SLOTS - 1; i >= 0; i--) begin
      if (!taken[i]) begin
        free = 1'b1;
        free_slot = 3'(i);
      end
    end
  end

  // Collect the write-done reports of both ways
  always_comb begin
    hit_done = '0;
    partner_done = '0;
    for (int s = 0; s < PROMOTE_SLOTS; s++) begin
      for (int w = 0; w < WAYS; w++) begin
        if (status[w].done_valid && status[w].done_id == ID_BITS'(PROMOTE_ID_BASE + s)) begin
          if (hit_way_q[s] == 3'(w)) begin
            hit_done[s] = 1'b1;
          end
          if (partner_q[s] == 3'(w)) begin
            partner_done[s] = 1'b1;
          end
        end
      end
    end
  end

  assign slot_complete = valid_q & hit_done_q & partner_done_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      hit_done_q <= '0;
      partner_done_q <= '0;
    end else begin
      for (int s = 0; s < PROMOTE_SLOTS; s++) begin
        if (slot_complete[s]) begin
          valid_q[s] <= 1'b0;
        end
        if (hit_done[s]) begin
          hit_done_q[s] <= 1'b1;
        end
        if (partner_done[s]) begin
          partner_done_q[s] <= 1'b1;
        end
        if (pending_onehot[s]) begin
          valid_q[s] <= 1'b1;
          hit_done_q[s] <= 1'b0;
          partner_done_q[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < PROMOTE_SLOTS; s++) begin
      if (pending_onehot[s]) begin
        set_q[s] <= pending_set_q;
        hit_way_q[s] <= pending_hit_way_q;
        partner_q[s] <= pending_partner_q;
      end
    end
  end

  assign slot_valid = taken;

  always_comb begin
    for (int s = 0; s < PROMOTE_SLOTS; s++) begin
      slot_set[s] = pending_onehot[s] ? pending_set_q : set_q[s];
    end
  end

  // Delay the release of sent swap buffers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid_q <= '0;
      release_way_q <= '0;
    end else begin
      release_valid_q <= {release_valid_q[RELEASE_DELAY-2:0], busy_release_later};
      release_way_q <= {release_way_q[RELEASE_DELAY-2:0], busy_release_later_way};
    end
  end

  // Release a swap buffer
  always_comb begin
    complete_release = '0;
    if (release_valid_q[RELEASE_DELAY-1]) begin
      complete_release[release_way_q[RELEASE_DELAY-1]] = 1'b1;
    end
  end

  // Mark a swap buffer busy one cycle after its grant, and show it busy from
  // the pending registers until then
  logic [WAYS-1:0]                      busy_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_pending <= '0;
    end else begin
      busy_pending <= busy_set;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= '0;
    end else begin
      busy_q <= (busy_q & ~complete_release) | busy_pending;
    end
  end

  assign busy = busy_q | busy_pending;

  // Check the swap buffer use
  swap_buffer_taken: assert property (@(posedge clk) disable iff (!rst_n) (busy_set & busy) == '0);
  promote_without_slot: assert property (@(posedge clk) disable iff (!rst_n) !alloc || free);

endmodule
