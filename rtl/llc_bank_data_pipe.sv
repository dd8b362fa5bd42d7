// Bank data pipeline

module llc_bank_data_pipe (
  input  logic clk,
  input  logic rst_n,
  input  logic op_read,
  input  logic [llc_pkg::SET_BITS-1:0] op_read_set,
  input  logic hit_read,
  input  logic hit_register,
  input  llc_pkg::search_t hit_search,
  input  logic [llc_pkg::STATE_BITS-1:0] hit_state,
  input  logic write_candidate,
  input  logic [llc_pkg::SET_BITS-1:0] write_set,
  input  logic [2*llc_pkg::CHAIN_DATA_BITS-1:0] write_line,
  input  logic [1:0] line_release,
  input  logic swap_load,
  input  logic [llc_pkg::SET_BITS-1:0] swap_load_set,
  input  logic [llc_pkg::TAG_BITS-1:0] swap_load_tag,
  input  logic [llc_pkg::STATE_BITS-1:0] swap_load_state,
  output logic [1:0] line_allocated,
  output logic [2*llc_pkg::CHAIN_DATA_BITS-1:0] line_data [2],
  output logic [2*llc_pkg::CHECK_BITS-1:0] line_syndrome [2],
  output logic [llc_pkg::SET_BITS-1:0] line_set [2],
  output logic [llc_pkg::TAG_BITS-1:0] line_tag [2],
  output logic [llc_pkg::STATE_BITS-1:0] line_state [2],
  output logic [2*llc_pkg::CHAIN_DATA_BITS-1:0] swap_data,
  output logic [2*llc_pkg::CHECK_BITS-1:0] swap_syndrome,
  output logic [llc_pkg::SET_BITS-1:0] swap_set,
  output logic [llc_pkg::TAG_BITS-1:0] swap_tag,
  output logic [llc_pkg::STATE_BITS-1:0] swap_state
);

  import llc_pkg::*;

  localparam int ROW_BITS = 128;
  localparam int CHECK_ROW_BITS = 2 * CHECK_BITS;
  localparam int LINE_BITS = 2 * CHAIN_DATA_BITS;
  localparam int BEAT_WORDS = BEAT_BITS / WORD_BITS;
  localparam int LINE_WORDS = 2 * BEAT_WORDS;
  localparam int WORD_CHECK_BITS = CHECK_BITS / BEAT_WORDS;

  logic early_access;
  logic [SET_BITS-1:0] early_set;
  logic [1:0] macro_enable;
  logic macro_write;
  logic [SET_BITS-2:0] macro_address;
  logic access_half;
  logic [ROW_BITS-1:0] read_row [2][2][2];
  logic [CHECK_ROW_BITS-1:0] read_check [2];
  logic [CHECK_ROW_BITS-1:0] write_check;
  logic read_valid;
  logic read_to_swap;
  logic read_register;
  logic [SET_BITS-1:0] read_set;
  logic [TAG_BITS-1:0] read_tag;
  logic [STATE_BITS-1:0] read_state;
  logic [LINE_BITS-1:0] read_line;
  logic [2*CHECK_BITS-1:0] read_syndrome;

  // Select the data access of this cycle. The hit read settles last, so it
  // picks between the hit and the access that flip-flops already decide.
  assign early_access = op_read || write_candidate;
  assign early_set = op_read ? op_read_set : write_set;

  assign macro_enable[0] = hit_read ? !hit_search.set[SET_BITS-1] : (early_access && !early_set[SET_BITS-1]);
  assign macro_enable[1] = hit_read ? hit_search.set[SET_BITS-1] : (early_access && early_set[SET_BITS-1]);
  assign macro_address = hit_read ? hit_search.set[SET_BITS-2:0] : early_set[SET_BITS-2:0];
  assign access_half = hit_read ? hit_search.set[SET_BITS-1] : early_set[SET_BITS-1];

  // Drive the write pins from the read decision alone. An enabled access that
  // is no read is the line write, and this keeps the pins' long net apart
  // from the line-write logic.
  assign macro_write = !op_read && !hit_read;

  assign write_check = {write_line[CHAIN_DATA_BITS + BEAT_BITS +: CHECK_BITS], write_line[BEAT_BITS +: CHECK_BITS]};

  // Data macros {half, beat, word[1]}, each row holding two words
  for (genvar half = 0; half < 2; half++) begin : g_half
    for (genvar beat = 0; beat < 2; beat++) begin : g_beat
      for (genvar pair = 0; pair < 2; pair++) begin : g_pair
        llc_sram_data u_sram (
          .clk       (clk),
          .enable    (macro_enable[half]),
          .write     (macro_write),
          .address   (macro_address),
          .write_data(write_line[beat*CHAIN_DATA_BITS + pair*ROW_BITS +: ROW_BITS]),
          .read_data (read_row[half][beat][pair])
        );
      end
    end

    // Check macro, byte {beat, word[1:0]}
    llc_sram_check u_sram_check (
      .clk       (clk),
      .enable    (macro_enable[half]),
      .write     (macro_write),
      .address   (macro_address),
      .write_data(write_check),
      .read_data (read_check[half])
    );
  end

  // Track the read in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= op_read || hit_read;
    end
  end

  always_ff @(posedge clk) begin
    read_to_swap <= op_read;
    read_register <= hit_register;
    read_set <= hit_search.set;
    read_tag <= hit_search.tag;
    read_state <= hit_state;
  end

  // Assemble the line of the half that was read. Each word and each beat's
  // check bytes get their own copy of the half select, kept apart in
  // synthesis, since one select would need a buffer tree across the band.
  for (genvar beat = 0; beat < 2; beat++) begin : g_read_beat
    for (genvar pair = 0; pair < 2; pair++) begin : g_read_pair
      for (genvar word = 0; word < 2; word++) begin : g_read_word
        logic read_half;

        (* keep *)
        always_ff @(posedge clk) begin
          read_half <= access_half;
        end

        assign read_line[beat*CHAIN_DATA_BITS + pair*ROW_BITS + word*WORD_BITS +: WORD_BITS] = read_half
          ? read_row[1][beat][pair][word*WORD_BITS +: WORD_BITS]
          : read_row[0][beat][pair][word*WORD_BITS +: WORD_BITS];
      end
    end

    logic read_check_half;

    (* keep *)
    always_ff @(posedge clk) begin
      read_check_half <= access_half;
    end

    assign read_line[beat*CHAIN_DATA_BITS + BEAT_BITS +: CHECK_BITS] = read_check_half
      ? read_check[1][beat*CHECK_BITS +: CHECK_BITS]
      : read_check[0][beat*CHECK_BITS +: CHECK_BITS];
  end

  // Form every word's syndrome on the way in. The send path classifies and
  // corrects the words from the stored syndromes, which keeps the read cycle
  // to the syndrome alone.
  for (genvar word = 0; word < LINE_WORDS; word++) begin : g_check_word
    localparam int BEAT_INDEX = word / BEAT_WORDS;
    localparam int WORD_IN_BEAT = word % BEAT_WORDS;
    llc_secded_word_check u_check (
      .data         (read_line[BEAT_INDEX*CHAIN_DATA_BITS + WORD_IN_BEAT*WORD_BITS +: WORD_BITS]),
      .check        (read_line[BEAT_INDEX*CHAIN_DATA_BITS + BEAT_BITS + WORD_IN_BEAT*WORD_CHECK_BITS +: WORD_CHECK_BITS]),
      .syndrome     (read_syndrome[word*WORD_CHECK_BITS +: WORD_CHECK_BITS]),
      .corrected    (),
      .uncorrectable()
    );
  end

  // Output line registers. A hit read may take a register in the cycle of its
  // last line's beat 0, so the sideband is written with the data a cycle later,
  // after beat 1 has left.
  for (genvar index = 0; index < 2; index++) begin : g_line
    always_ff @(posedge clk) begin
      if (read_valid && !read_to_swap && read_register == index[0]) begin
        line_data[index] <= read_line;
        line_syndrome[index] <= read_syndrome;
        line_set[index] <= read_set;
        line_tag[index] <= read_tag;
        line_state[index] <= read_state;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        line_allocated[index] <= 1'b0;
      end else if (hit_read && hit_register == index[0]) begin
        line_allocated[index] <= 1'b1;
      end else if (line_release[index]) begin
        line_allocated[index] <= 1'b0;
      end
    end
  end

  // Swap buffer
  always_ff @(posedge clk) begin
    if (read_valid && read_to_swap) begin
      swap_data <= read_line;
      swap_syndrome <= read_syndrome;
    end
  end

  always_ff @(posedge clk) begin
    if (swap_load) begin
      swap_set <= swap_load_set;
      swap_tag <= swap_load_tag;
      swap_state <= swap_load_state;
    end
  end

endmodule
