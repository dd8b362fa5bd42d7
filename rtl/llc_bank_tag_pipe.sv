// Bank tag pipeline

module llc_bank_tag_pipe (
  input  logic clk,
  input  logic rst_n,
  input  logic op_read,
  input  logic [llc_pkg::SET_BITS-1:0] op_read_set,
  input  logic invalidate,
  input  logic [llc_pkg::SET_BITS-1:0] invalidate_set,
  input  logic init,
  input  logic [llc_pkg::SET_BITS-1:0] init_set,
  input  logic line_write,
  input  logic [llc_pkg::SET_BITS-1:0] line_write_set,
  input  logic [llc_pkg::TAG_ENTRY_BITS-1:0] line_write_entry,
  input  logic search_admit,
  input  llc_pkg::search_t search,
  input  logic head_pop,
  output logic stage_valid,
  output logic [1:0] deferral_count,
  output logic head_valid,
  output logic head_wants_read,
  output llc_pkg::search_t head_search,
  output logic head_hit,
  output logic [llc_pkg::STATE_BITS-1:0] head_state,
  output logic head_tag_error,
  output logic [llc_pkg::TAG_BITS-1:0] swap_tag,
  output logic [llc_pkg::STATE_BITS-1:0] swap_state,
  output logic ecc_corrected,
  output logic ecc_uncorrectable
);

  import llc_pkg::*;

  localparam int CHECK_LSB = TAG_PAYLOAD_BITS;
  localparam int TAG_CHECK_BITS = TAG_ENTRY_BITS - TAG_PAYLOAD_BITS;

  // Deferral queue entry
  typedef struct packed {
    search_t search;
    logic hit;
    logic [STATE_BITS-1:0] state;
    logic tag_error;
  } result_t;

  logic access;
  logic [SET_BITS-1:0] access_set;
  logic [TAG_ENTRY_BITS-1:0] write_entry;
  logic [1:0] macro_enable;
  logic [TAG_ENTRY_BITS-1:0] read_entry [2];
  logic read_valid;
  logic read_half;
  logic read_is_search;
  search_t stage_search;
  logic [TAG_CHECK_BITS-1:0] search_check;
  logic [TAG_CHECK_BITS-1:0] stage_search_check;
  logic [TAG_ENTRY_BITS-1:0] entry;
  logic [TAG_PAYLOAD_BITS-1:0] flip;
  logic corrected;
  logic uncorrectable;
  logic [TAG_BITS-1:0] entry_tag;
  logic [STATE_BITS-1:0] entry_state;
  logic [STATE_BITS-1:0] corrected_state;
  logic [TAG_CHECK_BITS-1:0] state_column [STATE_BITS];
  logic [TAG_CHECK_BITS-1:0] state_check;
  logic [TAG_CHECK_BITS-1:0] search_syndrome;
  logic [TAG_BITS-1:0] tag_difference;
  logic [TAG_BITS/4-1:0] group_differs;
  logic [TAG_BITS/4-1:0] group_at_most_one;
  logic difference_none;
  logic difference_at_most_one;
  logic syndrome_none;
  logic syndrome_single_check;
  logic syndrome_keeps_tag;
  result_t stage_result;
  result_t slot [2];
  result_t head;
  logic [1:0] slot_valid;
  logic load_first_from_stage;
  logic load_first_from_second;
  logic load_second_from_stage;

  // Select the tag access of this cycle
  assign access = op_read || invalidate || init || line_write || search_admit;

  always_comb begin
    if (op_read) begin
      access_set = op_read_set;
    end else if (invalidate) begin
      access_set = invalidate_set;
    end else if (init) begin
      access_set = init_set;
    end else if (line_write) begin
      access_set = line_write_set;
    end else begin
      access_set = search.set;
    end
  end

  // Write an all-zero entry to invalidate, which is a valid code word
  assign write_entry = line_write ? line_write_entry : '0;

  // Tag macros, one per half of the sets
  for (genvar half = 0; half < 2; half++) begin : g_macro
    assign macro_enable[half] = access && (access_set[SET_BITS-1] == half[0]);
    llc_sram_tag u_sram (
      .clk       (clk),
      .enable    (macro_enable[half]),
      .write     (invalidate || init || line_write),
      .address   (access_set[SET_BITS-2:0]),
      .write_data(write_entry),
      .read_data (read_entry[half])
    );
  end

  // Track the reads in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_is_search <= 1'b0;
    end else begin
      read_valid <= op_read || search_admit;
      read_is_search <= search_admit && !op_read;
    end
  end

  // Encode the search tag a cycle ahead, for the compare
  llc_secded_tag_encode u_search_encode (
    .data ({{STATE_BITS{1'b0}}, search.tag}),
    .check(search_check)
  );

  always_ff @(posedge clk) begin
    read_half <= access_set[SET_BITS-1];
    stage_search <= search;
    stage_search_check <= search_check;
  end

  assign stage_valid = read_is_search;

  // Correct the entry for its state, error flags and the swap buffer
  assign entry = read_half ? read_entry[1] : read_entry[0];
  assign entry_tag = entry[TAG_BITS-1:0];
  assign entry_state = entry[TAG_BITS +: STATE_BITS];

  llc_secded_tag_correct u_correct (
    .data_in      (entry[TAG_PAYLOAD_BITS-1:0]),
    .check_in     (entry[CHECK_LSB +: TAG_CHECK_BITS]),
    .data_flip    (flip),
    .corrected    (corrected),
    .uncorrectable(uncorrectable)
  );

  assign corrected_state = entry_state ^ flip[TAG_BITS +: STATE_BITS];

  // Columns and check bits of the state bits
  for (genvar row = 0; row < TAG_CHECK_BITS; row++) begin : g_state_row
    localparam logic [TAG_PAYLOAD_BITS-1:0] MASK = llc_secded_pkg::tag_parity_mask(row);
    for (genvar index = 0; index < STATE_BITS; index++) begin : g_state_bit
      assign state_column[index][row] = MASK[TAG_BITS + index];
    end
    assign state_check[row] = ^(entry_state & MASK[TAG_BITS +: STATE_BITS]);
  end

  // Decide the hit without waiting for the correction. The syndrome is taken
  // with the search tag in place of the stored tag, so it is zero when the
  // stored tag differs from the search tag in at most the one bit that the
  // code corrects. With equal tags the syndrome may still name one state or
  // check bit, and a valid bit that reads 0 is corrected to 1.
  assign search_syndrome = stage_search_check ^ state_check ^ entry[CHECK_LSB +: TAG_CHECK_BITS];
  assign tag_difference = entry_tag ^ stage_search.tag;

  // Count differing bits in groups of four, which keeps the tree shallow
  for (genvar group = 0; group < TAG_BITS/4; group++) begin : g_group
    logic [3:0] group_bits;
    assign group_bits = tag_difference[4*group +: 4];
    assign group_differs[group] = |group_bits;
    assign group_at_most_one[group] = ((group_bits & (group_bits - 1'b1)) == '0);
  end

  assign difference_none = (group_differs == '0);
  assign difference_at_most_one = (&group_at_most_one) && ((group_differs & (group_differs - 1'b1)) == '0);
  assign syndrome_none = (search_syndrome == '0);
  assign syndrome_single_check = !syndrome_none && ((search_syndrome & (search_syndrome - 1'b1)) == '0);
  assign syndrome_keeps_tag = (search_syndrome == state_column[STATE_VALID] && !entry_state[STATE_VALID])
                           || ((search_syndrome == state_column[STATE_DIRTY]
                                || search_syndrome == state_column[STATE_POISON]
                                || syndrome_single_check) && entry_state[STATE_VALID]);

  assign stage_result.search = stage_search;
  assign stage_result.hit = (syndrome_none && entry_state[STATE_VALID] && difference_at_most_one)
                         || (difference_none && syndrome_keeps_tag);
  assign stage_result.state = corrected_state;
  assign stage_result.tag_error = uncorrectable;

  // Report the entry of a SWAP or READ_LINE, poisoned when uncorrectable
  assign swap_tag = entry_tag ^ flip[TAG_BITS-1:0];
  always_comb begin
    swap_state = corrected_state;
    if (uncorrectable) begin
      swap_state[STATE_POISON] = 1'b1;
    end
  end

  // Count errors of every tag read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ecc_corrected <= 1'b0;
      ecc_uncorrectable <= 1'b0;
    end else begin
      ecc_corrected <= read_valid && corrected;
      ecc_uncorrectable <= read_valid && uncorrectable;
    end
  end

  // Deferral queue, with its head always in the first slot, so that the
  // arbiter reads the head straight from flip-flops
  assign load_first_from_second = head_pop && slot_valid[1];
  assign load_first_from_stage = read_is_search && (head_pop ? !slot_valid[1] : !slot_valid[0]);
  assign load_second_from_stage = read_is_search && (head_pop ? slot_valid[1] : slot_valid[0]);

  always_ff @(posedge clk) begin
    if (load_first_from_second) begin
      slot[0] <= slot[1];
    end else if (load_first_from_stage) begin
      slot[0] <= stage_result;
    end
    if (load_second_from_stage) begin
      slot[1] <= stage_result;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 2'b00;
    end else begin
      slot_valid[0] <= head_pop ? (slot_valid[1] || read_is_search) : (slot_valid[0] || read_is_search);
      slot_valid[1] <= head_pop ? (slot_valid[1] && read_is_search) : (slot_valid[1] || (slot_valid[0] && read_is_search));
    end
  end

  assign deferral_count = {1'b0, slot_valid[0]} + {1'b0, slot_valid[1]};
  assign head_valid = slot_valid[0];
  // Read the fields through a whole-slot copy, since Icarus cannot select a
  // member of an unpacked array element
  assign head = slot[0];
  assign head_search = head.search;
  assign head_hit = head.hit;
  assign head_state = head.state;
  assign head_tag_error = head.tag_error;
  assign head_wants_read = slot_valid[0] && head.search.read && head.hit;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      no_deferral_overflow: assert (!(read_is_search && !head_pop && slot_valid[1]));
      hit_as_corrected: assert (!read_is_search || stage_result.hit == ((entry_tag ^ stage_search.tag) == flip[TAG_BITS-1:0]
                                                                       && corrected_state[STATE_VALID] && !uncorrectable));
    end
  end

endmodule
