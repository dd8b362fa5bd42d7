// Bank send path

module llc_bank_send_path (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic [2:0] start_select,
  input  logic [1:0] start_buffer,
  input  logic start_dir,
  input  logic [llc_pkg::ID_BITS-1:0] start_id,
  input  logic start_dest_way_valid,
  input  logic [2:0] start_dest_way,
  input  logic start_dest_ctrl,
  input  logic start_dest_memif,
  input  logic [2*llc_pkg::CHAIN_DATA_BITS-1:0] line_data [2],
  input  logic [2*llc_pkg::CHECK_BITS-1:0] line_syndrome [2],
  input  logic [llc_pkg::SET_BITS-1:0] line_set [2],
  input  logic [llc_pkg::TAG_BITS-1:0] line_tag [2],
  input  logic [llc_pkg::STATE_BITS-1:0] line_state [2],
  input  logic [2*llc_pkg::CHAIN_DATA_BITS-1:0] swap_data,
  input  logic [2*llc_pkg::CHECK_BITS-1:0] swap_syndrome,
  input  logic [llc_pkg::SET_BITS-1:0] swap_set,
  input  logic [llc_pkg::TAG_BITS-1:0] swap_tag,
  input  logic [llc_pkg::STATE_BITS-1:0] swap_state,
  output logic [1:0] line_sent,
  output logic swap_sent,
  output logic busy,
  output logic ecc_corrected,
  output logic ecc_uncorrectable,
  output llc_pkg::beat_t dout,
  output logic dout_dir
);

  import llc_pkg::*;

  localparam int BEAT_WORDS = BEAT_BITS / WORD_BITS;
  localparam int WORD_CHECK_BITS = CHECK_BITS / BEAT_WORDS;
  localparam int LINE_WORDS = 2 * BEAT_WORDS;

  // Sideband that the operation gives the beats
  typedef struct packed {
    logic [1:0] buffer;
    logic dir;
    logic [ID_BITS-1:0] id;
    logic dest_way_valid;
    logic [2:0] dest_way;
    logic dest_ctrl;
    logic dest_memif;
  } send_t;

  send_t starting;
  send_t pending;
  logic pending_valid;
  logic [2:0] pending_select;
  send_t current;
  logic active;
  logic beat;
  logic [2*CHECK_BITS-1:0] stored_syndrome [3];
  logic [LINE_WORDS-1:0] word_corrected [3];
  logic [LINE_WORDS-1:0] word_uncorrectable [3];
  logic [5:0] select;
  logic [CHAIN_DATA_BITS-1:0] beat_raw;
  logic [CHECK_BITS-1:0] beat_syndrome;
  logic [SET_BITS-1:0] set;
  logic [TAG_BITS-1:0] tag;
  logic [STATE_BITS-1:0] state;
  logic [1:0] line_corrected;
  logic [1:0] line_uncorrectable;
  logic swap_corrected;
  logic swap_uncorrectable;
  logic line_corrected_any;
  logic [CHAIN_DATA_BITS-1:0] beat_data;
  logic poison;
  beat_t next_dout;
  beat_t dout_payload;
  logic dout_valid;

  assign starting.buffer = start_buffer;
  assign starting.dir = start_dir;
  assign starting.id = start_id;
  assign starting.dest_way_valid = start_dest_way_valid;
  assign starting.dest_way = start_dest_way;
  assign starting.dest_ctrl = start_dest_ctrl;
  assign starting.dest_memif = start_dest_memif;

  // Send beat 0 at the start and beat 1 in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_select <= '0;
    end else begin
      pending_valid <= start;
      pending_select <= start_select;
    end
  end

  always_ff @(posedge clk) begin
    pending <= starting;
  end

  assign active = start || pending_valid;
  assign beat = !start;
  assign current = start ? starting : pending;
  assign busy = pending_valid;

  // Select the beat of the buffer, beat 1 straight from the pending register
  assign select[0] = start_select[0];
  assign select[1] = pending_select[0];
  assign select[2] = start_select[1];
  assign select[3] = pending_select[1];
  assign select[4] = start_select[2];
  assign select[5] = pending_select[2];

  always_comb begin
    beat_raw = ({CHAIN_DATA_BITS{select[0]}} & line_data[0][0 +: CHAIN_DATA_BITS])
             | ({CHAIN_DATA_BITS{select[1]}} & line_data[0][CHAIN_DATA_BITS +: CHAIN_DATA_BITS])
             | ({CHAIN_DATA_BITS{select[2]}} & line_data[1][0 +: CHAIN_DATA_BITS])
             | ({CHAIN_DATA_BITS{select[3]}} & line_data[1][CHAIN_DATA_BITS +: CHAIN_DATA_BITS])
             | ({CHAIN_DATA_BITS{select[4]}} & swap_data[0 +: CHAIN_DATA_BITS])
             | ({CHAIN_DATA_BITS{select[5]}} & swap_data[CHAIN_DATA_BITS +: CHAIN_DATA_BITS]);
  end

  // Select the syndromes of the beat, computed when the line was read
  always_comb begin
    beat_syndrome = ({CHECK_BITS{select[0]}} & line_syndrome[0][0 +: CHECK_BITS])
                  | ({CHECK_BITS{select[1]}} & line_syndrome[0][CHECK_BITS +: CHECK_BITS])
                  | ({CHECK_BITS{select[2]}} & line_syndrome[1][0 +: CHECK_BITS])
                  | ({CHECK_BITS{select[3]}} & line_syndrome[1][CHECK_BITS +: CHECK_BITS])
                  | ({CHECK_BITS{select[4]}} & swap_syndrome[0 +: CHECK_BITS])
                  | ({CHECK_BITS{select[5]}} & swap_syndrome[CHECK_BITS +: CHECK_BITS]);
  end

  // Classify every word of each buffer by its stored syndrome, since every
  // column has odd weight. An odd syndrome that matches no column flips
  // nothing and counts as corrected.
  assign stored_syndrome[0] = line_syndrome[0];
  assign stored_syndrome[1] = line_syndrome[1];
  assign stored_syndrome[2] = swap_syndrome;

  for (genvar buffer = 0; buffer < 3; buffer++) begin : g_classify_buffer
    for (genvar word = 0; word < LINE_WORDS; word++) begin : g_classify_word
      logic [WORD_CHECK_BITS-1:0] syndrome;
      assign syndrome = stored_syndrome[buffer][word*WORD_CHECK_BITS +: WORD_CHECK_BITS];
      assign word_corrected[buffer][word] = (|syndrome) && (^syndrome);
      assign word_uncorrectable[buffer][word] = (|syndrome) && !(^syndrome);
    end
  end

  // Combine the word flags of each buffer. A SWAP may take the line of an
  // invalid tag entry, whose words were never written and hold the macros'
  // power-up bits, so the swap buffer's flags count only for a valid line.
  assign line_corrected[0] = |word_corrected[0];
  assign line_corrected[1] = |word_corrected[1];
  assign line_uncorrectable[0] = |word_uncorrectable[0];
  assign line_uncorrectable[1] = |word_uncorrectable[1];
  assign swap_corrected = swap_state[STATE_VALID] && (|word_corrected[2]);
  assign swap_uncorrectable = swap_state[STATE_VALID] && (|word_uncorrectable[2]);

  // Poison both beats when any word of the line is uncorrectable
  assign poison = ((select[0] || select[1]) && line_uncorrectable[0])
               || ((select[2] || select[3]) && line_uncorrectable[1])
               || ((select[4] || select[5]) && swap_uncorrectable);
  assign line_corrected_any = (select[0] && line_corrected[0])
                           || (select[2] && line_corrected[1])
                           || (select[4] && swap_corrected);

  // Select the line's own sideband
  always_comb begin
    set = ({SET_BITS{select[0] || select[1]}} & line_set[0])
        | ({SET_BITS{select[2] || select[3]}} & line_set[1])
        | ({SET_BITS{select[4] || select[5]}} & swap_set);
    tag = ({TAG_BITS{select[0] || select[1]}} & line_tag[0])
        | ({TAG_BITS{select[2] || select[3]}} & line_tag[1])
        | ({TAG_BITS{select[4] || select[5]}} & swap_tag);
    state = ({STATE_BITS{select[0] || select[1]}} & line_state[0])
          | ({STATE_BITS{select[2] || select[3]}} & line_state[1])
          | ({STATE_BITS{select[4] || select[5]}} & swap_state);
  end

  // Correct the words of the beat
  for (genvar word = 0; word < BEAT_WORDS; word++) begin : g_word
    llc_secded_word_correct u_correct (
      .data_in  (beat_raw[word*WORD_BITS +: WORD_BITS]),
      .check_in (beat_raw[BEAT_BITS + word*WORD_CHECK_BITS +: WORD_CHECK_BITS]),
      .syndrome (beat_syndrome[word*WORD_CHECK_BITS +: WORD_CHECK_BITS]),
      .data_out (beat_data[word*WORD_BITS +: WORD_BITS]),
      .check_out(beat_data[BEAT_BITS + word*WORD_CHECK_BITS +: WORD_CHECK_BITS])
    );
  end

  // Leave the beat all zero when idle, since the chains OR the beats in
  always_comb begin
    next_dout = '0;
    if (active) begin
      next_dout.valid = 1'b1;
      next_dout.data = beat_data;
      next_dout.raw = 1'b0;
      next_dout.set = set;
      next_dout.tag = tag;
      next_dout.state = state;
      next_dout.state[STATE_POISON] = state[STATE_POISON] || poison;
      next_dout.beat = beat;
      next_dout.id = current.id;
      next_dout.dest_way_valid = current.dest_way_valid;
      next_dout.dest_way = current.dest_way;
      next_dout.dest_ctrl = current.dest_ctrl;
      next_dout.dest_memif = current.dest_memif;
    end
  end

  // Output register
  // Reset only the valid and direction bits, which keeps the reset off the wide beat path. The payload
  // still clears in the first cycle of reset, since no send is active then.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dout_valid <= 1'b0;
      dout_dir <= 1'b0;
    end else begin
      dout_valid <= next_dout.valid;
      dout_dir <= active && current.dir;
    end
  end

  always_ff @(posedge clk) begin
    dout_payload <= next_dout;
  end

  always_comb begin
    dout = dout_payload;
    dout.valid = dout_valid;
  end

  // Report beat 1 of each buffer
  assign line_sent = pending_select[1:0];
  assign swap_sent = pending_select[2];

  // Count errors once a line, with beat 0
  assign ecc_corrected = line_corrected_any;
  assign ecc_uncorrectable = start && poison;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      no_send_overlap: assert (!(start && pending_valid));
    end
  end

endmodule
