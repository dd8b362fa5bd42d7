// Cluster spine

module llc_spine
  import llc_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // Way resets and clock enables
  input  logic                                  way_reset_release,
  input  logic [WAYS-1:0]                       way_en,
  output logic [WAYS-1:0]                       bank_rst_n,
  output logic [WAYS-1:0]                       bank_way_en,

  // Controller side
  input  logic [SEARCH_T_BITS-1:0]              ctrl_search,
  input  logic [WAYS-1:0]                       ctrl_search_mask,
  input  logic [OP_T_BITS-1:0]                  ctrl_op,
  input  logic [BEAT_T_BITS-1:0]                ctrl_east_beat,
  input  logic [$bits(inject_t)-1:0]            ctrl_inject,
  input  logic [2:0]                            ctrl_inject_way,
  output logic [WAYS*STATUS_T_BITS-1:0]         ctrl_way_status,
  output logic [$bits(memif_status_t)-1:0]      ctrl_memif_status,
  output logic [BEAT_T_BITS-1:0]                ctrl_west_beat,

  // Bank side
  output logic [WAYS*SEARCH_T_BITS-1:0]         bank_cmd_search,
  output logic [WAYS*BANK_OP_T_BITS-1:0]        bank_cmd_op,
  output logic [WAYS*BEAT_T_BITS-1:0]           bank_din_beat,
  input  logic [WAYS*BEAT_T_BITS-1:0]           bank_dout_beat,
  input  logic [WAYS-1:0]                       bank_dout_dir,
  input  logic [WAYS*STATUS_T_BITS-1:0]         bank_status,

  // Memory interface side
  output logic [OP_T_BITS-1:0]                  memif_op,
  output logic [BEAT_T_BITS-1:0]                memif_east_beat,
  input  logic [BEAT_T_BITS-1:0]                memif_west_beat,
  input  logic [$bits(memif_status_t)-1:0]      memif_status
);

  // Ways 0 to 3 (levels 0 and 1) sit west of the stage, ways 4 to 7 east of it
  localparam int NEAR_WAYS = 4;

  // Bank operation for one way
  function automatic bank_op_t decode_op(input op_t op, input logic selected, input logic [2:0] way,
                                         input inject_t inject);
    bank_op_t bank_op;
    bank_op.valid = selected;
    bank_op.inject = inject;
    bank_op.code = op.code;
    bank_op.set = op.set;
    bank_op.buffer = op.buffer;
    bank_op.mode = op.mode;
    bank_op.dir = op.dir;
    bank_op.id = op.id;
    bank_op.dest_way_valid = op.dest_way_valid;
    bank_op.dest_way = op.dest_way;
    bank_op.dest_ctrl = op.dest_ctrl;
    bank_op.dest_memif = op.dest_memif;

    // Split a PROMOTE into the hit way's SEND and the partner's SWAP
    if (op.code == OP_PROMOTE) begin
      if (op.hit_way == way) begin
        bank_op.code = OP_SEND;
        bank_op.dir = DIR_WEST;
        bank_op.dest_way_valid = 1'b1;
        bank_op.dest_way = op.dest_way;
        bank_op.dest_ctrl = 1'b1;
        bank_op.dest_memif = 1'b0;
      end else begin
        bank_op.code = OP_SWAP;
        bank_op.buffer = BUFFER_SWAP;
        bank_op.dir = DIR_EAST;
        bank_op.dest_way_valid = 1'b1;
        bank_op.dest_way = op.hit_way;
        bank_op.dest_ctrl = 1'b0;
        bank_op.dest_memif = 1'b0;
      end
    end
    return bank_op;
  endfunction

  // Give each way its own last reset and enable flops, placed by the way.
  // The reset flops hold their own output, so synthesis cannot merge the eight.
  logic [WAYS-1:0] bank_rst_n_q;
  logic [WAYS-1:0] bank_way_en_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_rst_n_q <= '0;
      bank_way_en_q <= '1;
    end else begin
      bank_rst_n_q <= bank_rst_n_q | {WAYS{way_reset_release}};
      bank_way_en_q <= way_en;
    end
  end

  assign bank_rst_n = bank_rst_n_q;
  assign bank_way_en = bank_way_en_q;

  search_t       search_near;
  search_t       search_stage;
  logic [WAYS-1:NEAR_WAYS] search_mask_stage;
  op_t           op_near;
  op_t           op_stage;
  beat_t         ctrl_source;
  beat_t         memif_source;

  assign search_near = ctrl_search;
  assign op_near = ctrl_op;
  assign ctrl_source = ctrl_east_beat;
  assign memif_source = memif_west_beat;

  // Stage the command slots
  always_ff @(posedge clk) begin
    search_stage <= search_near;
    search_mask_stage <= ctrl_search_mask[WAYS-1:NEAR_WAYS];
    op_stage <= op_near;
    if (!rst_n) begin
      search_stage.valid <= 1'b0;
      op_stage.valid <= 1'b0;
    end
  end

  assign memif_op = op_stage;

  // Stage the error injection once for every way and again for the far ways,
  // with each way's arming decoded into a flop of its own
  inject_t         inject_in;
  inject_t         inject_near;
  inject_t         inject_stage;
  logic [WAYS-1:0] inject_armed_near;
  logic [WAYS-1:NEAR_WAYS] inject_armed_stage;

  assign inject_in = ctrl_inject;

  always_ff @(posedge clk) begin
    inject_near <= inject_in;
    inject_stage <= inject_near;
    if (!rst_n) begin
      inject_armed_near <= '0;
      inject_armed_stage <= '0;
    end else begin
      for (int w = 0; w < WAYS; w++) begin
        inject_armed_near[w] <= inject_in.armed && ctrl_inject_way == 3'(w);
      end
      inject_armed_stage <= inject_armed_near[WAYS-1:NEAR_WAYS];
    end
  end

  logic [WAYS-1:0] op_near_mask;
  logic [WAYS-1:0] op_stage_mask;

  assign op_near_mask = op_near.way_mask;
  assign op_stage_mask = op_stage.way_mask;

  // Broadcast searches and decode operations
  for (genvar w = 0; w < WAYS; w++) begin : g_command
    search_t way_search;
    bank_op_t way_op;
    inject_t way_inject;

    if (w < NEAR_WAYS) begin : g_near
      always_comb begin
        way_search = search_near;
        way_search.valid = search_near.valid && ctrl_search_mask[w];
        way_inject = inject_near;
        way_inject.armed = inject_armed_near[w];
      end
      assign way_op = decode_op(op_near, op_near.valid && op_near_mask[w], 3'(w), way_inject);
    end else begin : g_far
      always_comb begin
        way_search = search_stage;
        way_search.valid = search_stage.valid && search_mask_stage[w];
        way_inject = inject_stage;
        way_inject.armed = inject_armed_stage[w];
      end
      assign way_op = decode_op(op_stage, op_stage.valid && op_stage_mask[w], 3'(w), way_inject);
    end

    assign bank_cmd_search[w*SEARCH_T_BITS +: SEARCH_T_BITS] = way_search;
    assign bank_cmd_op[w*BANK_OP_T_BITS +: BANK_OP_T_BITS] = way_op;
  end

  // Split each way's beat onto its chain
  beat_t west_source [WAYS];
  beat_t east_source [WAYS];
  logic [WAYS-1:0] west_source_valid;
  logic [WAYS-1:0] east_source_valid;
  logic [WAYS-1:0] source_dest_valid;
  logic [WAYS-1:0][2:0] source_dest_way;

  for (genvar w = 0; w < WAYS; w++) begin : g_source
    beat_t dout;
    assign dout = bank_dout_beat[w*BEAT_T_BITS +: BEAT_T_BITS];
    assign west_source_valid[w] = dout.valid && bank_dout_dir[w] == DIR_WEST;
    assign east_source_valid[w] = dout.valid && bank_dout_dir[w] == DIR_EAST;
    assign source_dest_valid[w] = dout.dest_way_valid;
    assign source_dest_way[w] = dout.dest_way;
    assign west_source[w] = west_source_valid[w] ? dout : '0;
    assign east_source[w] = east_source_valid[w] ? dout : '0;
  end

  // Merge the west chain
  beat_t west_far;
  beat_t west_stage;
  beat_t west_near;

  assign west_far = memif_source | west_source[4] | west_source[5] | west_source[6] | west_source[7];

  always_ff @(posedge clk) begin
    west_stage <= west_far;
    if (!rst_n) begin
      west_stage.valid <= 1'b0;
    end
  end

  assign west_near = west_stage | west_source[0] | west_source[1] | west_source[2] | west_source[3];
  assign ctrl_west_beat = west_near;

  // Merge the east chain
  beat_t east_near;
  beat_t east_stage;
  beat_t east_far;

  assign east_near = ctrl_source | east_source[0] | east_source[1] | east_source[2] | east_source[3];

  always_ff @(posedge clk) begin
    east_stage <= east_near;
    if (!rst_n) begin
      east_stage.valid <= 1'b0;
    end
  end

  assign east_far = east_stage | east_source[4] | east_source[5] | east_source[6] | east_source[7];
  assign memif_east_beat = east_far;

  // Decode each source's destination beside its pins, before the merge, so
  // that a way's selection crosses the half as one wide OR and not behind
  // the merge. At most one source of a half is valid, and idle sources
  // drive zero (both checked below), so the OR of the sources' hits equals
  // the hit of the merged beat.
  logic [WAYS-1:0] ctrl_source_hit;
  logic [WAYS-1:0] memif_source_hit;
  logic [WAYS-1:0][WAYS-1:0] west_source_hit;
  logic [WAYS-1:0][WAYS-1:0] east_source_hit;

  for (genvar w = 0; w < WAYS; w++) begin : g_source_hit
    assign ctrl_source_hit[w] = ctrl_source.valid && ctrl_source.dest_way_valid && ctrl_source.dest_way == 3'(w);
    assign memif_source_hit[w] = memif_source.valid && memif_source.dest_way_valid && memif_source.dest_way == 3'(w);
    for (genvar s = 0; s < WAYS; s++) begin : g_source
      assign west_source_hit[s][w] = west_source_valid[s] && source_dest_valid[s] && source_dest_way[s] == 3'(w);
      assign east_source_hit[s][w] = east_source_valid[s] && source_dest_valid[s] && source_dest_way[s] == 3'(w);
    end
  end

  // Merge the hits of each half
  logic [WAYS-1:0] west_far_hit;
  logic [WAYS-1:0] west_near_source_hit;
  logic [WAYS-1:0] east_near_hit;
  logic [WAYS-1:0] east_far_source_hit;

  assign west_far_hit = memif_source_hit | west_source_hit[4] | west_source_hit[5] | west_source_hit[6] | west_source_hit[7];
  assign west_near_source_hit = west_source_hit[0] | west_source_hit[1] | west_source_hit[2] | west_source_hit[3];
  assign east_near_hit = ctrl_source_hit | east_source_hit[0] | east_source_hit[1] | east_source_hit[2] | east_source_hit[3];
  assign east_far_source_hit = east_source_hit[4] | east_source_hit[5] | east_source_hit[6] | east_source_hit[7];

  // Stage the hits of the beats that cross the middle, so that the taps
  // behind it are selected from a flop
  logic [NEAR_WAYS-1:0]    west_stage_hit;
  logic [WAYS-1:NEAR_WAYS] east_stage_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_stage_hit <= '0;
      east_stage_hit <= '0;
    end else begin
      west_stage_hit <= west_far_hit[NEAR_WAYS-1:0];
      east_stage_hit <= east_near_hit[WAYS-1:NEAR_WAYS];
    end
  end

  // Tap the chains for each way's din
  logic [WAYS-1:0] west_hit;
  logic [WAYS-1:0] east_hit;

  for (genvar w = 0; w < WAYS; w++) begin : g_tap
    beat_t west_tap;
    beat_t east_tap;

    if (w < NEAR_WAYS) begin : g_near
      assign west_tap = west_near;
      assign east_tap = east_near;
      assign west_hit[w] = west_stage_hit[w] || west_near_source_hit[w];
      assign east_hit[w] = east_near_hit[w];
    end else begin : g_far
      assign west_tap = west_far;
      assign east_tap = east_far;
      assign west_hit[w] = west_far_hit[w];
      assign east_hit[w] = east_stage_hit[w] || east_far_source_hit[w];
    end

    assign bank_din_beat[w*BEAT_T_BITS +: BEAT_T_BITS] = (west_hit[w] ? west_tap : '0) | (east_hit[w] ? east_tap : '0);
  end

  // Return the statuses
  for (genvar w = 0; w < WAYS; w++) begin : g_status
    if (w < NEAR_WAYS) begin : g_near
      assign ctrl_way_status[w*STATUS_T_BITS +: STATUS_T_BITS] = bank_status[w*STATUS_T_BITS +: STATUS_T_BITS];
    end else begin : g_far
      status_t status_stage;

      always_ff @(posedge clk) begin
        status_stage <= bank_status[w*STATUS_T_BITS +: STATUS_T_BITS];
        if (!rst_n) begin
          status_stage.search_valid <= 1'b0;
          status_stage.credit <= 1'b0;
          status_stage.done_valid <= 1'b0;
          status_stage.swap_valid <= 1'b0;
          status_stage.ecc_corrected <= 1'b0;
          status_stage.ecc_uncorrectable <= 1'b0;
          status_stage.inject_used <= 1'b0;
        end
      end

      assign ctrl_way_status[w*STATUS_T_BITS +: STATUS_T_BITS] = status_stage;
    end
  end

  memif_status_t memif_status_stage;

  always_ff @(posedge clk) begin
    memif_status_stage <= memif_status;
    if (!rst_n) begin
      memif_status_stage.fill_request <= 1'b0;
      memif_status_stage.evict_credit <= 1'b0;
      memif_status_stage.fill_dropped <= 1'b0;
    end
  end

  assign ctrl_memif_status = memif_status_stage;

  // Check that no two beats meet at a bank or a chain point
  for (genvar w = 0; w < WAYS; w++) begin : g_check_bank
    one_beat_per_bank: assert property (@(posedge clk) disable iff (!rst_n) !(west_hit[w] && east_hit[w]));
  end

  logic [4:0] west_far_sources;
  logic [4:0] west_near_sources;
  logic [4:0] east_near_sources;
  logic [4:0] east_far_sources;

  assign west_far_sources = {memif_source.valid, west_source_valid[7:4]};
  assign west_near_sources = {west_stage.valid, west_source_valid[3:0]};
  assign east_near_sources = {ctrl_source.valid, east_source_valid[3:0]};
  assign east_far_sources = {east_stage.valid, east_source_valid[7:4]};

  one_west_far_source: assert property (@(posedge clk) disable iff (!rst_n) (west_far_sources & (west_far_sources - 5'd1)) == 5'd0);
  one_west_near_source: assert property (@(posedge clk) disable iff (!rst_n) (west_near_sources & (west_near_sources - 5'd1)) == 5'd0);
  one_east_near_source: assert property (@(posedge clk) disable iff (!rst_n) (east_near_sources & (east_near_sources - 5'd1)) == 5'd0);
  one_east_far_source: assert property (@(posedge clk) disable iff (!rst_n) (east_far_sources & (east_far_sources - 5'd1)) == 5'd0);

  // Check that the unmasked sources drive zero while idle
  ctrl_beat_idle_zero: assert property (@(posedge clk) disable iff (!rst_n) ctrl_source.valid || ctrl_source == '0);
  memif_beat_idle_zero: assert property (@(posedge clk) disable iff (!rst_n) memif_source.valid || memif_source == '0);

  // Check that a PROMOTE names exactly its hit way and its partner
  promote_ways: assert property (@(posedge clk) disable iff (!rst_n)
    !(op_near.valid && op_near.code == OP_PROMOTE)
    || (op_near.way_mask == ((WAYS'(1) << op_near.hit_way) | (WAYS'(1) << op_near.dest_way)) && op_near.hit_way != op_near.dest_way));

endmodule
