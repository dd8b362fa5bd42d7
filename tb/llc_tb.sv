// Cluster testbench

`timescale 1ns / 1ps

module llc_tb;

  import llc_model_pkg::*;
  import llc_tb_pkg::*;

  // Register map
  localparam bit [7:0] ADDRESS_ID = 8'h00;
  localparam bit [7:0] ADDRESS_CTRL = 8'h04;
  localparam bit [7:0] ADDRESS_WAY_STATUS = 8'h08;
  localparam bit [7:0] ADDRESS_INTERVAL = 8'h0C;
  localparam bit [7:0] ADDRESS_T_OFF = 8'h10;
  localparam bit [7:0] ADDRESS_T_ON = 8'h14;
  localparam bit [7:0] ADDRESS_ECC_CORRECTED = 8'h18;
  localparam bit [7:0] ADDRESS_ECC_UNCORRECTABLE = 8'h1C;
  localparam bit [7:0] ADDRESS_FILL_DROPPED = 8'h20;
  localparam bit [7:0] ADDRESS_ECC_INJECT = 8'h24;
  localparam bit [7:0] ADDRESS_HIT_COUNT0 = 8'h40;

  // Limits from the requirements
  localparam real LIMIT_CYCLES_PER_LINE = 2.0;
  localparam int LIMIT_LATENCY_NEAR = 11;
  localparam int LIMIT_LATENCY_FAR = 15;
  localparam int INIT_CYCLES = 512;
  localparam bit [6:0] CLUSTER_NUMBER = 7'h2D;

  // Clocks and resets
  real period_ns = 1.0;
  logic clk = 0;
  logic cfg_clk = 0;
  logic rst_n = 1;
  logic cfg_rst_n = 1;
  logic [6:0] cluster_id = CLUSTER_NUMBER;

  // Mesh, memory, link and register ports
  logic mreq_valid = 0;
  wire mreq_ready;
  logic [79:0] mreq_hdr = '0;
  logic [255:0] mreq_data = '0;
  wire mrsp_valid;
  logic mrsp_ready = 1;
  wire [15:0] mrsp_hdr;
  wire [255:0] mrsp_data;
  logic fill_valid = 0;
  wire fill_ready;
  logic [15:0] fill_hdr = '0;
  logic [255:0] fill_data = '0;
  wire evict_valid;
  logic evict_ready = 1;
  wire [63:0] evict_hdr;
  wire [255:0] evict_data;
  logic [287:0] link_eb_in = '0;
  logic [287:0] link_wb_in = '0;
  wire [287:0] link_eb_out;
  wire [287:0] link_wb_out;
  logic cfg_req = 0;
  wire cfg_ack;
  logic cfg_we = 0;
  logic [7:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire [31:0] cfg_rdata;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [llc_pkg::SCAN_CHAINS-1:0] scan_in = '0;
  wire [llc_pkg::SCAN_CHAINS-1:0] scan_out;

  llc_cluster dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .cluster_id(cluster_id),
    .mreq_valid(mreq_valid),
    .mreq_ready(mreq_ready),
    .mreq_hdr(mreq_hdr),
    .mreq_data(mreq_data),
    .mrsp_valid(mrsp_valid),
    .mrsp_ready(mrsp_ready),
    .mrsp_hdr(mrsp_hdr),
    .mrsp_data(mrsp_data),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_hdr(fill_hdr),
    .fill_data(fill_data),
    .evict_valid(evict_valid),
    .evict_ready(evict_ready),
    .evict_hdr(evict_hdr),
    .evict_data(evict_data),
    .link_eb_in(link_eb_in),
    .link_eb_out(link_eb_out),
    .link_wb_in(link_wb_in),
    .link_wb_out(link_wb_out),
    .cfg_req(cfg_req),
    .cfg_ack(cfg_ack),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Bench state
  string test_name = "";
  longint cycle = 0;
  int error_count = 0;
  int generation = 0;
  llc_cache_model model;
  llc_line_store store;
  request_record records [$];
  int poison_source_of [line_key_t];
  bit touched [line_key_t];

  // Injected errors: the flipped bits that a poisoned line's write-back must
  // carry, lines whose tag entry is uncorrectable, and lines memory holds poisoned
  line_data_t poison_mask [line_key_t];
  bit tag_error_lines [line_key_t];
  bit memory_poisoned [line_key_t];

  // Traffic knobs
  int mrsp_stall_pct = 0;
  int evict_stall_pct = 0;
  bit evict_hold = 0;
  int fill_delay_min = 4;
  int fill_delay_max = 4;
  bit fill_in_order = 1;
  int fill_error_pct = 0;
  bit force_fill_error = 0;
  int fill_gap_pct = 0;
  bit fill_gap_chosen = 0;
  int fill_gap_left = 0;
  int mesh_gap_pct = 0;
  int write_gap_pct = 0;
  bit random_cluster_bits = 0;
  bit predict = 0;

  // Progress counters
  int issued = 0;
  int responded = 0;
  int dropped = 0;
  longint last_response_cycle = 0;
  int stray_fills_accepted = 0;
  int fills_accepted = 0;
  int writebacks_seen = 0;
  int memory_reads_seen = 0;
  int acceptances = 0;

  // Failure report
  function automatic void fail(string message);
    error_count++;
    bench_log::fail(test_name, cycle, message);
  endfunction

  function automatic void note(string message);
    bench_log::note(test_name, cycle, message);
  endfunction

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Start the register clock out of phase with clk, as it is asynchronous.
  // A run may stop it low with cfg_clock_stopped, and it then resumes in phase.
  bit cfg_clock_stopped = 0;

  initial begin
    #1.37;
    forever begin
      #5.0;
      if (cfg_clk || !cfg_clock_stopped)
        cfg_clk = ~cfg_clk;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Mesh link: drive random words and check the two-cycle delay, also in reset
  logic [287:0] link_eb_seen [2];
  logic [287:0] link_wb_seen [2];
  int link_cycles = 0;

  function automatic logic [287:0] random_link_word();
    logic [287:0] word;
    for (int i = 0; i < 9; i++)
      word[i*32 +: 32] = $urandom();
    return word;
  endfunction

  always @(posedge clk) begin
    if (link_cycles >= 3) begin
      if (link_eb_out !== link_eb_seen[1])
        fail($sformatf("link_eb_out %h differs from link_eb_in two cycles earlier %h",
                       link_eb_out, link_eb_seen[1]));
      if (link_wb_out !== link_wb_seen[1])
        fail($sformatf("link_wb_out %h differs from link_wb_in two cycles earlier %h",
                       link_wb_out, link_wb_seen[1]));
    end
    link_eb_seen[1] <= link_eb_seen[0];
    link_wb_seen[1] <= link_wb_seen[0];
    link_eb_seen[0] <= link_eb_in;
    link_wb_seen[0] <= link_wb_in;
    link_eb_in <= random_link_word();
    link_wb_in <= random_link_word();
    link_cycles <= link_cycles + 1;
  end

  // Reset state of the clk domain as the ports must show it
  bit clk_domain_held = 1;
  longint reset_release_cycle = 0;
  realtime clk_reset_time = 0;
  longint first_ready_cycle = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (mreq_ready !== 1'b0)
        fail("mreq_ready is not low while rst_n is asserted");
      if (fill_ready !== 1'b0)
        fail("fill_ready is not low while rst_n is asserted");
      if (mrsp_valid !== 1'b0)
        fail("mrsp_valid is not low while rst_n is asserted");
      if (evict_valid !== 1'b0)
        fail("evict_valid is not low while rst_n is asserted");
    end else if (clk_domain_held) begin
      if (mreq_ready === 1'b1 || fill_ready === 1'b1) begin
        clk_domain_held <= 0;
        first_ready_cycle <= cycle;
        if (cycle - reset_release_cycle < INIT_CYCLES)
          fail($sformatf("a ready rose %0d cycles after reset, before the %0d-cycle tag clear",
                         cycle - reset_release_cycle, INIT_CYCLES));
      end
    end
  end

  // Address of a line, with the cluster bits the mesh may set freely
  function automatic bit [39:0] line_address(int set, bit [23:0] tag);
    bit [6:0] cluster_bits;
    cluster_bits = random_cluster_bits ? 7'($urandom()) : cluster_id;
    return {tag, 9'(set), cluster_bits};
  endfunction

  function automatic line_data_t random_line();
    line_data_t data;
    for (int i = 0; i < 16; i++)
      data[i*32 +: 32] = $urandom();
    return data;
  endfunction

  // Idle bus values come from their own generator, so that they leave the traffic of every run as it was
  bit [63:0] noise_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] noise();
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 7;
    noise_state ^= noise_state << 17;
    return noise_state[31:0];
  endfunction

  function automatic logic [255:0] noise_beat();
    logic [255:0] beat;
    for (int i = 0; i < 8; i++)
      beat[i*32 +: 32] = noise();
    return beat;
  endfunction

  function automatic bit roll(int percent);
    return $urandom_range(99) < percent;
  endfunction

  // ---------------------------------------------------------------------------
  // Mesh requester

  request_record mesh_queue [$];
  request_record mesh_record = null;
  bit mesh_beat = 0;
  bit [11:0] next_id = 0;
  request_record by_id [bit [11:0]];

  function automatic int issue(bit write, bit [39:0] address, line_data_t data);
    request_record record;
    record = new(records.size(), write, address, write ? data : '0);
    record.generation = generation;
    records.push_back(record);
    mesh_queue.push_back(record);
    touched[record.key] = 1;
    issued++;
    return record.number;
  endfunction

  function automatic bit [11:0] allocate_id();
    while (by_id.exists(next_id))
      next_id++;
    allocate_id = next_id;
    next_id++;
  endfunction

  // Take an accepted request into the scoreboard
  function automatic void accept_request(request_record record);
    line_key_t key;
    key = record.key;
    record.accepted = 1;
    record.accept_cycle = cycle;
    acceptances++;
    if (record.write) begin
      store.write(key, record.data);
      record.expected_version = store.version_of(key);
      poison_source_of[key] = record.number;
      if (!tag_error_lines.exists(key))
        poison_mask.delete(key);
    end else begin
      record.expected = store.view(key);
      record.expected_version = store.version_of(key);
      record.poison_source = poison_source_of.exists(key) ? poison_source_of[key] : -1;
      poison_source_of[key] = record.number;
    end
    if (predict) begin
      record.snapshot = model.save(set_of(key));
      record.predicted = model.certain[set_of(key)];
      record.outcome = model.access(record.write, key, 0);
    end else begin
      model.forget_order(set_of(key));
    end
  endfunction

  always @(posedge clk) begin
    bit taken;
    bit offer;
    bit loaded;
    taken = rst_n && mreq_valid && mreq_ready === 1'b1;
    if (taken) begin
      if (mesh_record.write && !mesh_beat) begin
        mesh_beat = 1;
      end else begin
        accept_request(mesh_record);
        mesh_record = null;
        mesh_beat = 0;
      end
    end

    // Keep a flit offered until it is taken, also in reset
    // Compare the handle once into a bit: Verilator 5.046 misjudged a null compare inside a wider condition
    loaded = mesh_record != null;
    if (!mreq_valid || taken) begin
      offer = 0;
      if (loaded) begin
        offer = !roll(write_gap_pct);
      end else if (mesh_queue.size() > 0 && !roll(mesh_gap_pct)) begin
        mesh_record = mesh_queue.pop_front();
        mesh_record.id = allocate_id();
        mesh_record.presented = 1;
        by_id[mesh_record.id] = mesh_record;
        mesh_beat = 0;
        offer = 1;
      end
      if (offer) begin
        mreq_hdr <= {26'b0, mesh_record.id, mesh_beat, mesh_record.write, mesh_record.address};
        mreq_data <= mesh_record.write ? mesh_record.data[mesh_beat*256 +: 256] : 256'($urandom());
        mreq_valid <= 1;
      end else begin
        // Drive random values while valid is low, which the cluster must ignore
        mreq_valid <= 0;
        mreq_hdr <= {16'(noise()), noise(), noise()};
        mreq_data <= noise_beat();
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Mesh responses

  bit awaiting_beat1 = 0;
  request_record beat1_record = null;
  bit response_was_stalled = 0;
  logic [15:0] stalled_hdr = '0;
  logic [255:0] stalled_data = '0;

  // Allowed poison values after a request: bit 0 for clean, bit 1 for poisoned
  function automatic bit [1:0] poison_after(int number, int depth = 0);
    request_record record;
    bit [1:0] inherited;
    bit [1:0] own;
    record = records[number];
    if (record.poison_resolved)
      return record.poison_allowed;
    if (record.write)
      return 2'b01;
    own = record.fill_error ? 2'b10 : 2'b01;
    if (record.memory_read && !record.memory_read_shared)
      return own;
    if (record.poison_source < 0 || depth > 4000)
      inherited = 2'b01;
    else
      inherited = poison_after(record.poison_source, depth + 1);
    if (record.memory_read_shared)
      return inherited | own;
    return inherited;
  endfunction

  function automatic void finish_read(request_record record);
    bit [1:0] allowed;
    allowed = poison_after(record.number);
    if (tag_error_lines.exists(record.key)) begin
      allowed = 2'b10;
      if (record.received != '0)
        fail($sformatf("read id %0h line %h, whose tag entry is uncorrectable, carries data %h, expected 0",
                       record.id, record.address, record.received));
    end
    record.poison_allowed = allowed;
    record.poison_resolved = 1;
    if (!allowed[record.received_error])
      fail($sformatf("read id %0h line %h: error bit %0d, expected %s", record.id,
                     record.address, record.received_error,
                     allowed == 2'b10 ? "1 (poisoned line)" : "0"));
    if (!record.received_error && record.received != record.expected)
      fail($sformatf("read id %0h line %h accepted at cycle %0d: data %h, expected version %0d %h",
                     record.id, record.address, record.accept_cycle, record.received,
                     record.expected_version, record.expected));
  endfunction

  function automatic void take_response(logic [15:0] header, logic [255:0] data);
    bit [11:0] id;
    bit write;
    bit error;
    bit beat;
    request_record record;
    id = header[11:0];
    write = header[12];
    error = header[13];
    beat = header[14];
    if (header[15] !== 1'b0)
      fail($sformatf("response header %h has its reserved bit set", header));
    if (awaiting_beat1) begin
      record = beat1_record;
      if (write || !beat || id != record.id)
        fail($sformatf("response %h is not beat 1 of read id %0h, taken in the cycle before",
                       header, record.id));
      if (error != record.received_error)
        fail($sformatf("read id %0h: error bit differs between beats", id));
      record.received[511:256] = data;
      awaiting_beat1 = 0;
      beat1_record = null;
      record.responded = 1;
      responded++;
      by_id.delete(id);
      finish_read(record);
      return;
    end
    if (!by_id.exists(id))
      fail($sformatf("response %h for id %0h, which has no outstanding request", header, id));
    record = by_id[id];
    if (!record.accepted)
      fail($sformatf("response for id %0h before its request was accepted", id));
    last_response_cycle = cycle;
    record.response_cycle = cycle;
    if (record.write) begin
      if (error && write && !beat && tag_error_lines.exists(record.key))
        store.cancel_write(record.key);
      else if (!write || beat || error)
        fail($sformatf("write id %0h answered with header %h", id, header));
      if (!error && tag_error_lines.exists(record.key))
        fail($sformatf("write id %0h of line %h, whose tag entry is uncorrectable, was acknowledged without error",
                       id, record.address));
      if (data !== '0)
        fail($sformatf("write acknowledge for id %0h carries data %h", id, data));
      record.responded = 1;
      responded++;
      by_id.delete(id);
      return;
    end
    if (write || beat)
      fail($sformatf("read id %0h answered with header %h, expected beat 0 of read data",
                     id, header));
    record.beat0_taken = 1;
    record.received[255:0] = data;
    record.received_error = error;
    awaiting_beat1 = 1;
    beat1_record = record;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      awaiting_beat1 = 0;
      beat1_record = null;
      response_was_stalled = 0;
    end else begin
      if (response_was_stalled) begin
        if (mrsp_valid !== 1'b1 || mrsp_hdr !== stalled_hdr || mrsp_data !== stalled_data)
          fail("a response flit changed or was withdrawn while mrsp_ready was low");
      end
      if (awaiting_beat1 && mrsp_valid !== 1'b1)
        fail($sformatf("beat 1 of read id %0h is not in the valid cycle after beat 0",
                       beat1_record.id));
      if (mrsp_valid === 1'b1 && mrsp_ready)
        take_response(mrsp_hdr, mrsp_data);
      response_was_stalled = (mrsp_valid === 1'b1) && !mrsp_ready;
      stalled_hdr = mrsp_hdr;
      stalled_data = mrsp_data;
      if (mrsp_valid === 1'bx)
        fail("mrsp_valid is unknown");
    end
    mrsp_ready <= !roll(mrsp_stall_pct);
  end

  // Name the oldest unanswered request for a hang report
  function automatic string describe_outstanding();
    foreach (records[i])
      if (!records[i].responded && records[i].generation == generation)
        return $sformatf("oldest %s id %0h line %h %s at cycle %0d", records[i].write ? "write" : "read",
                         records[i].id, records[i].address,
                         records[i].accepted ? "accepted" : (records[i].presented ? "offered" : "queued"),
                         records[i].accept_cycle);
    return "none of this reset generation";
  endfunction

  // Stop a run whose requests stop being answered
  always @(posedge clk) begin
    if (issued - responded - dropped == 0 || !rst_n || clk_domain_held)
      last_response_cycle <= cycle;
    else if (cycle - last_response_cycle > 40000)
      fail($sformatf("watchdog: no response for 40000 cycles with %0d requests outstanding, %s",
                     issued - responded - dropped, describe_outstanding()));
  end

  // ---------------------------------------------------------------------------
  // Memory side

  typedef struct {
    bit writeback;
    line_key_t key;
    longint at;
  } evict_event_t;

  fill_item fills_owed [$];
  fill_item fill_current = null;
  bit fill_beat = 0;
  bit [31:0] tags_owed = '0;
  bit writeback_open = 0;
  logic [63:0] writeback_hdr = '0;
  logic [255:0] writeback_beat0 = '0;
  bit evict_was_stalled = 0;
  logic [63:0] evict_stalled_hdr = '0;
  logic [255:0] evict_stalled_data = '0;
  evict_event_t evict_log [$];
  longint last_memory_activity = 0;

  // Find the reads of a line that may have caused a memory read, oldest first
  function automatic void waiting_reads(line_key_t key, ref int found[$]);
    found.delete();
    foreach (by_id[id]) begin
      request_record record;
      record = by_id[id];
      if (record.accepted && !record.write && !record.responded && !record.beat0_taken
          && !record.memory_read && record.key == key)
        found.push_back(record.number);
    end
    found.sort();
  endfunction

  function automatic void take_memory_read(logic [63:0] header);
    bit [4:0] tag;
    line_key_t key;
    int found[$];
    fill_item item;
    bit sending;
    tag = header[47:43];
    key = header[39:7];
    memory_reads_seen++;
    if (tags_owed[tag])
      fail($sformatf("memory read %h reuses tag %0d, whose fill is still owed", header, tag));
    foreach (fills_owed[i])
      if (!fills_owed[i].stray && fills_owed[i].key == key)
        fail($sformatf("memory read %h for a line whose fill is still owed", header));
    sending = fill_current != null;
    if (sending)
      if (!fill_current.stray && fill_current.key == key)
        fail($sformatf("memory read %h for a line whose fill is being sent", header));
    waiting_reads(key, found);
    if (found.size() == 0)
      fail($sformatf("memory read %h for line %h, which no waiting read asked for", header, key));
    item = new();
    item.tag = tag;
    item.key = key;
    item.data = store.memory_data(key);
    item.error = 0;
    if (found.size() == 1)
      item.error = force_fill_error || roll(fill_error_pct);
    force_fill_error = 0;
    if (memory_poisoned.exists(key))
      item.error = 1;
    item.due_cycle = cycle + $urandom_range(fill_delay_max, fill_delay_min);
    item.stray = 0;
    fills_owed.push_back(item);
    tags_owed[tag] = 1;
    records[found[0]].memory_read = 1;
    records[found[0]].fill_error = item.error;
    if (found.size() > 1)
      foreach (found[i]) begin
        records[found[i]].memory_read_shared = 1;
        if (i > 0)
          records[found[i]].fill_error = 0;
      end
    evict_log.push_back('{writeback: 0, key: key, at: cycle});
  endfunction

  function automatic void take_writeback(logic [63:0] header, line_data_t data);
    line_key_t key;
    int unsigned version;
    key = header[39:7];
    writebacks_seen++;
    if (header[42]) begin
      // The flipped bits of an uncorrectable word go out as they are stored
      if (!poison_mask.exists(key))
        fail($sformatf("write-back %h is marked poisoned, but no written line holds an error", header));
      else if (store.write_back(key, data ^ poison_mask[key], version))
        fail($sformatf("poisoned write-back of line %h carries %h, which is no version newer than memory's with the injected bits %h",
                       header[39:0], data, poison_mask[key]));
      poison_mask.delete(key);
      memory_poisoned[key] = 1;
    end else begin
      if (poison_mask.exists(key))
        fail($sformatf("write-back %h of a line that holds an uncorrectable error is not marked poisoned", header));
      if (store.write_back(key, data, version))
        fail($sformatf("write-back of line %h carries %h, which is no version newer than memory's (version %0d, current %0d)",
                       header[39:0], data, store.memory_version_of(key), store.version_of(key)));
      memory_poisoned.delete(key);
    end
    evict_log.push_back('{writeback: 1, key: key, at: cycle});
  endfunction

  function automatic void take_evict(logic [63:0] header, logic [255:0] data);
    if (header[63:48] !== '0)
      fail($sformatf("eviction header %h has reserved bits set", header));
    if (header[6:0] !== cluster_id)
      fail($sformatf("eviction header %h carries cluster bits %h, expected %h", header,
                     header[6:0], cluster_id));
    last_memory_activity = cycle;
    if (header[40]) begin
      if (!writeback_open) begin
        if (header[41])
          fail($sformatf("write-back %h starts with beat 1", header));
        writeback_open = 1;
        writeback_hdr = header;
        writeback_beat0 = data;
      end else begin
        if (!header[41] || {header[63:42], header[40:0]} !== {writeback_hdr[63:42], writeback_hdr[40:0]})
          fail($sformatf("write-back beat 1 header %h does not match beat 0 header %h", header,
                         writeback_hdr));
        writeback_open = 0;
        take_writeback(header, {data, writeback_beat0});
      end
    end else begin
      if (writeback_open)
        fail($sformatf("memory read %h between the two beats of write-back %h", header,
                       writeback_hdr));
      take_memory_read(header);
    end
  endfunction

  // Pick the next fill that is due
  function automatic fill_item next_fill();
    int due[$];
    int pick;
    fill_item item;
    foreach (fills_owed[i])
      if (fills_owed[i].due_cycle <= cycle)
        due.push_back(i);
    if (due.size() == 0)
      return null;
    pick = fill_in_order ? due[0] : due[$urandom_range(due.size() - 1)];
    item = fills_owed[pick];
    fills_owed.delete(pick);
    return item;
  endfunction

  always @(posedge clk) begin
    bit present;
    bit fill_idle;
    bit gap;
    if (!rst_n) begin
      evict_was_stalled = 0;
    end else begin
      if (evict_was_stalled) begin
        if (evict_valid !== 1'b1 || evict_hdr !== evict_stalled_hdr
            || evict_data !== evict_stalled_data)
          fail("an eviction flit changed or was withdrawn while evict_ready was low");
      end
      if (evict_valid === 1'b1 && evict_ready)
        take_evict(evict_hdr, evict_data);
      evict_was_stalled = (evict_valid === 1'b1) && !evict_ready;
      evict_stalled_hdr = evict_hdr;
      evict_stalled_data = evict_data;
      if (fill_valid && fill_ready) begin
        last_memory_activity = cycle;
        if (!fill_beat) begin
          fill_beat = 1;
        end else begin
          fills_accepted++;
          if (fill_current.stray)
            stray_fills_accepted++;
          else
            tags_owed[fill_current.tag] = 0;
          fill_current = null;
          fill_beat = 0;
        end
      end
    end
    evict_ready <= !evict_hold && !roll(evict_stall_pct);

    // Offer the next due fill once the channel is free, comparing the handle apart as above
    present = fill_valid && !(rst_n && fill_ready);
    fill_idle = fill_current == null;
    if (!present && fill_idle) begin
      fill_current = next_fill();
      fill_beat = 0;
      fill_gap_chosen = 0;
    end

    // Hold back beat 1 of a fill for one to three cycles now and then, with random values on the bus
    fill_idle = fill_current == null;
    if (!present && !fill_idle && fill_beat && !fill_gap_chosen) begin
      fill_gap_chosen = 1;
      if (fill_gap_pct > 0 && noise() % 100 < fill_gap_pct)
        fill_gap_left = 1 + noise() % 3;
    end
    gap = fill_gap_left > 0;
    if (gap)
      fill_gap_left--;
    if (!fill_idle && !gap) begin
      fill_valid <= 1;
      fill_hdr <= {9'b0, fill_current.error, fill_beat, fill_current.tag};
      fill_data <= fill_current.data[fill_beat*256 +: 256];
    end else begin
      fill_valid <= 0;
      fill_hdr <= 16'(noise());
      fill_data <= noise_beat();
    end
  end

  // ---------------------------------------------------------------------------
  // Register requester on cfg_clk

  // A test posts one access at a time; the requester clears cfg_command when it is done or abandoned
  bit cfg_command = 0;
  bit cfg_command_write = 0;
  bit [7:0] cfg_command_address = '0;
  bit [31:0] cfg_command_data = '0;
  bit [31:0] cfg_result = '0;
  bit cfg_abandoned = 0;
  int cfg_state = 0;
  int cfg_waited = 0;
  logic cfg_ack_before = 0;
  logic cfg_req_before = 0;
  bit cfg_reset_seen = 0;

  // cfg_clk cycles for which the requester keeps cfg_req high after it sees cfg_ack
  int cfg_hold_after_ack = 0;
  int cfg_hold_left = 0;
  realtime cfg_request_time = 0;
  longint cfg_request_cycle = 0;
  int cfg_ack_rises = 0;
  longint cfg_ack_rise_cycle = 0;
  int cfg_reset_edges = 0;

  // Catch a cfg_rst_n pulse that falls between two cfg_clk edges
  always @(negedge cfg_rst_n) begin
    cfg_reset_seen = 1;
    cfg_reset_edges = 3;
  end

  // No acknowledge while the register port or the clk domain behind it is held, none without a
  // request, and none that falls while cfg_req is high. Only a request that was raised before rst_n
  // fell may be acknowledged during the clk reset and the tag clear, since its access may have been
  // performed before the reset.
  always @(posedge cfg_clk) begin
    bit rise;
    bit fall;
    rise = cfg_ack === 1'b1 && cfg_ack_before !== 1'b1;
    fall = cfg_ack === 1'b0 && cfg_ack_before === 1'b1;
    if (!cfg_rst_n && cfg_ack !== 1'b0)
      fail("cfg_ack is not low while cfg_rst_n is asserted");
    if (cfg_rst_n && clk_domain_held && rise && !(cfg_req_before === 1'b1 && cfg_request_time < clk_reset_time))
      fail("cfg_ack rose while the clk domain was in reset or clearing its tags, for a request raised after rst_n fell");
    if (rise && cfg_req_before !== 1'b1)
      fail("cfg_ack rose while cfg_req was low");
    if (fall && cfg_req === 1'b1 && cfg_req_before === 1'b1 && cfg_reset_edges == 0)
      fail("cfg_ack fell while cfg_req was high");
    if (rise) begin
      cfg_ack_rises++;
      cfg_ack_rise_cycle = cycle;
    end
    if (!cfg_rst_n)
      cfg_reset_edges = 3;
    else if (cfg_reset_edges > 0)
      cfg_reset_edges--;
    cfg_ack_before <= cfg_ack;
    cfg_req_before <= cfg_req;
  end

  // Four-phase requester; it waits for cfg_ack low before each request, also after its own reset
  always @(posedge cfg_clk) begin
    if (!cfg_rst_n || cfg_reset_seen) begin
      cfg_reset_seen = 0;
      cfg_req <= 0;
      if (cfg_command) begin
        cfg_abandoned = 1;
        cfg_command = 0;
      end
      cfg_state = 0;
      cfg_waited = 0;
    end else begin
      cfg_waited++;
      case (cfg_state)
        0: begin
          if (cfg_command && cfg_ack === 1'b0) begin
            cfg_we <= cfg_command_write;
            cfg_addr <= cfg_command_address;
            cfg_wdata <= cfg_command_data;
            cfg_req <= 1;
            cfg_request_time = $realtime;
            cfg_request_cycle = cycle;
            cfg_state = 1;
            cfg_waited = 0;
          end else if (!cfg_command || cfg_ack === 1'b0) begin
            cfg_waited = 0;
          end else if (cfg_waited > 4000) begin
            fail("cfg_ack stays high before a request");
          end
        end
        1: begin
          if (cfg_ack === 1'b1) begin
            cfg_result = cfg_rdata;
            if (^cfg_rdata === 1'bx)
              fail($sformatf("cfg_rdata of register %h is unknown", cfg_command_address));
            if (cfg_hold_after_ack > 0) begin
              cfg_hold_left = cfg_hold_after_ack;
              cfg_state = 3;
            end else begin
              cfg_req <= 0;
              cfg_state = 2;
            end
            cfg_waited = 0;
          end else if (cfg_waited > 4000) begin
            fail($sformatf("no cfg_ack for the access of register %h", cfg_command_address));
          end
        end
        3: begin
          cfg_hold_left--;
          if (cfg_hold_left == 0) begin
            cfg_req <= 0;
            cfg_state = 2;
            cfg_waited = 0;
          end
        end
        default: begin
          if (cfg_ack === 1'b0) begin
            cfg_command = 0;
            cfg_state = 0;
            cfg_waited = 0;
          end else if (cfg_waited > 4000) begin
            fail("cfg_ack does not fall after the request");
          end
        end
      endcase
    end
  end

  task automatic cfg_access(bit write, bit [7:0] address, bit [31:0] wdata,
                            output bit [31:0] rdata);
    while (cfg_command)
      @(posedge cfg_clk);
    cfg_command_write = write;
    cfg_command_address = address;
    cfg_command_data = wdata;
    cfg_result = 0;
    cfg_command = 1;
    while (cfg_command)
      @(posedge cfg_clk);
    rdata = cfg_result;
  endtask

  task automatic cfg_write(bit [7:0] address, bit [31:0] data);
    bit [31:0] unused;
    cfg_access(1, address, data, unused);
  endtask

  task automatic cfg_read(bit [7:0] address, output bit [31:0] data);
    cfg_access(0, address, 0, data);
  endtask

  task automatic expect_register(bit [7:0] address, bit [31:0] mask, bit [31:0] expected);
    bit [31:0] value;
    cfg_read(address, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, value,
                     expected, mask));
  endtask

  // Set once a run arms ECC_INJECT
  bit errors_injected = 0;

  // Check both ECC counters at the end of a run. Only ECC_INJECT can store an ECC error, and a line
  // that was never written must not count, also when the macros start from random words (+sram_random).
  task automatic expect_no_ecc_errors();
    bit [31:0] corrected;
    bit [31:0] uncorrectable;
    if (errors_injected) begin
      note("ECC counters at the end: not checked, since this run injected errors");
      return;
    end
    cfg_read(ADDRESS_ECC_CORRECTED, corrected);
    cfg_read(ADDRESS_ECC_UNCORRECTABLE, uncorrectable);
    note($sformatf("ECC counters at the end: %0d corrected, %0d uncorrectable", corrected, uncorrectable));
    if (corrected != 0 || uncorrectable != 0)
      fail($sformatf("ECC_CORRECTED reads %0d and ECC_UNCORRECTABLE %0d, expected 0, since no stored word was ever corrupted",
                     corrected, uncorrectable));
  endtask

  // ---------------------------------------------------------------------------
  // Waits

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic wait_responses(int limit = 100000);
    longint start;
    start = cycle;
    while (issued - responded - dropped > 0) begin
      @(posedge clk);
      if (cycle - start > limit)
        fail($sformatf("%0d requests still unanswered after %0d cycles",
                       issued - responded - dropped, limit));
    end
  endtask

  // Wait until no fill is owed, no write-back is open and the memory side has been idle
  task automatic wait_quiet(int idle = 40);
    longint start;
    bit sending;
    start = cycle;
    forever begin
      sending = fill_current != null;
      if (fills_owed.size() == 0 && !sending && !writeback_open
          && cycle - last_memory_activity >= idle && evict_valid !== 1'b1)
        break;
      @(posedge clk);
      if (cycle - start > 100000)
        fail("the memory side does not become idle");
    end
  endtask

  task automatic wait_ready(int limit = 5000);
    longint start;
    start = cycle;
    while (mreq_ready !== 1'b1) begin
      @(posedge clk);
      if (cycle - start > limit)
        fail("mreq_ready does not rise after reset");
    end
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  int probe_number = 0;

  // Reset the clk domain at a moment between edges, as the mesh and memory do with it
  task automatic reset_clk_domain(real hold_cycles, bit offer_stray_fill = 0);
    #(period_ns * 0.37);
    rst_n = 0;
    clk_domain_held = 1;
    clk_reset_time = $realtime;
    generation++;
    evict_hold = 0;
    drop_outstanding();

    // Offer a read through the reset, so that it is also offered in the first cycle after it
    probe_number = issue(0, line_address(5, 24'h001600), '0);
    if (offer_stray_fill) begin
      fill_item stray;
      stray = new();
      stray.tag = 5'd3;
      stray.stray = 1;
      stray.due_cycle = 0;
      stray.data = random_line();
      fills_owed.push_back(stray);
    end
    #(period_ns * hold_cycles);
    rst_n = 1;
    reset_release_cycle = cycle;
  endtask

  // Forget every request and fill that the reset cancels
  function automatic void drop_outstanding();
    bit sending;
    foreach (by_id[id]) begin
      if (!by_id[id].responded)
        dropped++;
    end
    foreach (mesh_queue[i])
      dropped++;
    mesh_queue.delete();
    mesh_record = null;
    mreq_valid <= 0;
    by_id.delete();
    awaiting_beat1 = 0;
    beat1_record = null;
    fills_owed.delete();
    sending = fill_current != null;
    if (sending)
      if (!fill_current.stray) begin
        fill_current = null;
        sending = 0;
      end
    if (!sending)
      fill_valid <= 0;
    fill_beat = 0;
    fill_gap_left = 0;
    tags_owed = '0;
    writeback_open = 0;
    store.reset_cache();
    model.reset();
    poison_source_of.delete();
    poison_mask.delete();
    tag_error_lines.delete();
  endfunction

  task automatic initial_reset();
    // Hold the design's assertions off until reset has acted. A way's reset
    // comes from a spine register, which a gate-level run starts at a random
    // value, so the way's checks would otherwise judge random state.
    $assertoff;
    #(period_ns * 0.25);
    rst_n = 0;
    cfg_rst_n = 0;
    clk_reset_time = $realtime;
    #(period_ns * 20.3);
    $asserton;
    cfg_rst_n = 1;
    rst_n = 1;
    reset_release_cycle = cycle;
    wait_ready(5000);
    note($sformatf("reset done, mreq_ready rose %0d cycles after rst_n", cycle - reset_release_cycle));
  endtask

  // ---------------------------------------------------------------------------
  // Sequential access with placement prediction

  int latency_by_level [4][$];

  task automatic sequential(bit write, bit [39:0] address, line_data_t data,
                            output request_record record);
    int number;
    int writebacks[$];
    int reads[$];
    outcome_t outcome;
    bit matched;
    int set;
    int latency;
    // Start from an idle cluster, with every promotion and line write of the last request done
    wait_quiet(10);
    wait_cycles(30);
    evict_log.delete();
    predict = 1;
    number = issue(write, address, data);
    wait_responses(20000);
    wait_quiet(30);
    predict = 0;
    record = records[number];
    set = set_of(record.key);
    foreach (evict_log[i]) begin
      if (evict_log[i].writeback)
        writebacks.push_back(i);
      else
        reads.push_back(i);
    end
    outcome = record.outcome;

    // Replay an open victim choice the other way when the write-backs show it
    matched = victim_matches(outcome, writebacks, reads);
    if (!matched && outcome.open_choice && !outcome.hit) begin
      model.restore(set, record.snapshot);
      outcome = model.access(record.write, record.key, 0, outcome.other_way);
      matched = victim_matches(outcome, writebacks, reads);
      record.outcome = outcome;
    end else if (matched && outcome.open_choice && !outcome.hit && !outcome.victim_dirty
                 && !(record.snapshot.valid[outcome.other_way]
                      && record.snapshot.dirty[outcome.other_way])) begin
      // Both candidates were clean, so the choice cannot be seen
      model.forget_order(set);
    end
    if (!record.predicted)
      return;
    if (!matched)
      fail($sformatf("%s of line %h: expected %s, saw %0d write-backs and %0d memory reads",
                     write ? "write" : "read", address, describe(outcome), writebacks.size(),
                     reads.size()));
    if (reads.size() > 0 && writebacks.size() > 0 && evict_log[reads[0]].at < evict_log[writebacks[0]].at)
      fail($sformatf("memory read of line %h was sent before the write-back of its victim",
                     address));
    if (!write && outcome.hit) begin
      latency = int'(record.response_cycle - record.accept_cycle);
      latency_by_level[outcome.hit_level].push_back(latency);
      if (latency > (outcome.hit_level <= 1 ? LIMIT_LATENCY_NEAR : LIMIT_LATENCY_FAR))
        fail($sformatf("read id %0h of line %h, a hit at level %0d accepted at cycle %0d, took %0d cycles to its first beat, limit %0d",
                       record.id, address, outcome.hit_level, record.accept_cycle, latency,
                       outcome.hit_level <= 1 ? LIMIT_LATENCY_NEAR : LIMIT_LATENCY_FAR));
    end
  endtask

  function automatic bit victim_matches(outcome_t outcome, int writebacks[$], int reads[$]);
    if (outcome.memory_read != (reads.size() == 1) || reads.size() > 1)
      return 0;
    if (outcome.victim_dirty)
      return writebacks.size() == 1 && evict_log[writebacks[0]].key == outcome.victim_key;
    return writebacks.size() == 0;
  endfunction

  function automatic string describe(outcome_t outcome);
    if (outcome.hit)
      return $sformatf("a hit in way %0d (level %0d)", outcome.hit_way, outcome.hit_level);
    if (outcome.victim_dirty)
      return $sformatf("a miss into way %0d%s with write-back of line %h", outcome.target_way,
                       outcome.memory_read ? " and a memory read" : "", {outcome.victim_key, cluster_id});
    return $sformatf("a miss into way %0d%s and no write-back", outcome.target_way,
                     outcome.memory_read ? " with a memory read" : "");
  endfunction

  task automatic seq_read(int set, bit [23:0] tag);
    request_record record;
    sequential(0, line_address(set, tag), '0, record);
  endtask

  task automatic seq_write(int set, bit [23:0] tag);
    request_record record;
    sequential(1, line_address(set, tag), random_line(), record);
  endtask

  // Move a line to level 0 with three promoting reads after its write
  task automatic seq_walk(int set, bit [23:0] tag);
    seq_write(set, tag);
    repeat (3)
      seq_read(set, tag);
  endtask

  // ---------------------------------------------------------------------------
  // Way count

  function automatic bit [31:0] steady_way_status(int count);
    bit [7:0] mask;
    mask = 8'((1 << count) - 1);
    return {mask, mask, mask, 4'b0, 4'(count)};
  endfunction

  function automatic void check_way_status(bit [31:0] value);
    int count;
    bit [7:0] clock_mask;
    bit [7:0] search_mask;
    bit [7:0] fill_mask;
    count = value[3:0];
    clock_mask = value[15:8];
    search_mask = value[23:16];
    fill_mask = value[31:24];
    if (count < 2 || count > 8)
      fail($sformatf("WAY_STATUS %h shows a way count outside 2 to 8", value));
    if ((clock_mask & (clock_mask + 8'd1)) != 0 || (search_mask & (search_mask + 8'd1)) != 0
        || (fill_mask & (fill_mask + 8'd1)) != 0)
      fail($sformatf("WAY_STATUS %h shows a mask that is not ways 0 to E-1", value));
    if (fill_mask[1:0] != 2'b11 || search_mask[1:0] != 2'b11 || clock_mask[1:0] != 2'b11)
      fail($sformatf("WAY_STATUS %h shows level 0 switched off", value));
    if ((fill_mask & ~search_mask) != 0 || (search_mask & ~clock_mask) != 0)
      fail($sformatf("WAY_STATUS %h: the fill mask must lie in the search mask and that in the clock mask",
                     value));
    if ($countones(clock_mask) - $countones(fill_mask) > 1)
      fail($sformatf("WAY_STATUS %h shows more than one change at a time", value));
  endfunction

  task automatic wait_way_count(int count, int limit = 100000);
    bit [31:0] value;
    longint start;
    start = cycle;
    forever begin
      cfg_read(ADDRESS_WAY_STATUS, value);
      check_way_status(value);
      if ((value & 32'hFFFF_FF0F) == steady_way_status(count))
        break;
      if (cycle - start > limit)
        fail($sformatf("WAY_STATUS %h after %0d cycles, expected %h", value, limit,
                       steady_way_status(count)));
    end
  endtask

  // Set the way count through CTRL and keep the model in step
  task automatic set_way_count(int count);
    note($sformatf("way count %0d", count));
    cfg_write(ADDRESS_CTRL, 32'(count << 4));
    wait_way_count(count < 2 ? 2 : (count > 8 ? 8 : count));
    follow_way_count(count);
  endtask

  // Sets with a line at a level that changes lose their exact placement: the flushes run under traffic
  function automatic void follow_way_count(int count);
    line_key_t lost[$];
    while (model.way_count > count && model.way_count > 2) begin
      for (int s = 0; s < SETS; s++)
        for (int w = (model.way_count - 1) & ~1; w < WAYS; w++)
          if (model.valid[w][s])
            model.forget_order(s);
      model.drain(lost);
    end
    while (model.way_count < count && model.way_count < 8)
      model.enable();
  endfunction

  // ---------------------------------------------------------------------------
  // Traffic

  bit traffic_on = 0;
  int traffic_mode = 0;
  line_key_t traffic_pool [$];
  int traffic_write_pct = 40;
  int traffic_fresh_set = 0;
  bit [23:0] traffic_fresh_tag = 24'h800000;
  int traffic_backlog = 24;

  // Issue requests while traffic_on is set, keeping a short queue in front of the port
  task automatic traffic_loop();
    while (traffic_on) begin
      if (mesh_queue.size() < traffic_backlog) begin
        if (traffic_mode == 1 && roll(60)) begin
          // Read two fresh lines of one set twice each, so that the farthest way gets hits
          bit [39:0] first;
          bit [39:0] second;
          first = line_address(traffic_fresh_set, traffic_fresh_tag);
          second = line_address(traffic_fresh_set, traffic_fresh_tag + 1);
          void'(issue(0, first, '0));
          void'(issue(0, first, '0));
          void'(issue(0, second, '0));
          void'(issue(0, second, '0));
          traffic_fresh_set = (traffic_fresh_set + 37) % SETS;
          traffic_fresh_tag += 2;
        end else begin
          line_key_t key;
          bit [39:0] address;
          key = traffic_pool[$urandom_range(traffic_pool.size() - 1)];
          address = line_address(set_of(key), tag_of(key));
          if (roll(traffic_write_pct))
            void'(issue(1, address, random_line()));
          else
            void'(issue(0, address, '0));
        end
      end
      @(posedge clk);
    end
  endtask

  function automatic void pool_add(int set, bit [23:0] tag);
    traffic_pool.push_back(make_key(set, tag));
  endfunction

  // Read every line the run touched and compare it with the reference
  task automatic final_sweep();
    line_key_t keys[$];
    int saved_mrsp;
    int saved_evict;
    saved_mrsp = mrsp_stall_pct;
    saved_evict = evict_stall_pct;
    wait_responses();
    foreach (touched[key])
      keys.push_back(key);
    note($sformatf("sweep: reading back %0d lines", keys.size()));
    foreach (keys[i]) begin
      void'(issue(0, line_address(set_of(keys[i]), tag_of(keys[i])), '0));
      while (mesh_queue.size() > 32)
        @(posedge clk);
    end
    wait_responses();
    wait_quiet(20);
    mrsp_stall_pct = saved_mrsp;
    evict_stall_pct = saved_evict;
  endtask

  // Issue a batch, one request per list entry, then wait for all answers
  task automatic batch_reads(int sets[$], bit [23:0] tags[$]);
    foreach (sets[i])
      void'(issue(0, line_address(sets[i], tags[i]), '0));
    wait_responses();
  endtask

  // Response span of a range of records, first beat 0 to last beat 1
  function automatic real cycles_per_line(int first, int last);
    longint start;
    longint stop;
    start = 64'h7FFF_FFFF_FFFF_FFFF;
    stop = 0;
    for (int i = first; i <= last; i++) begin
      if (records[i].response_cycle < start)
        start = records[i].response_cycle;
      if (records[i].response_cycle > stop)
        stop = records[i].response_cycle;
    end
    // The last line's beat 1 is taken one cycle after its beat 0
    return real'(stop + 1 - start + 1) / real'(last - first + 1);
  endfunction

  // Beat-0 span of reads FROM to TO of a stream over the number of lines between them
  function automatic real stream_rate(int first, int from, int to);
    return real'(records[first + to].response_cycle - records[first + from].response_cycle)
         / real'(to - from);
  endfunction

  // Stream 1200 reads over 64 lines at level 0 and time reads 100 to 1100
  task automatic one_way_stream(string figure, int base_set, bit [23:0] base_tag);
    int first;
    real measured;
    note($sformatf("streaming 1200 read hits over the 64 lines of sets %0d to %0d", base_set,
                   base_set + 63));
    first = records.size();
    for (int i = 0; i < 1200; i++)
      void'(issue(0, line_address(base_set + i % 64, base_tag + 24'(i % 64)), '0));
    wait_responses();
    measured = stream_rate(first, 100, 1100);
    $display("FIGURE %s %0.3f", figure, measured);
    if (measured > LIMIT_CYCLES_PER_LINE)
      fail($sformatf("%s: %0.3f cycles per line, limit %0.1f", figure, measured,
                     LIMIT_CYCLES_PER_LINE));
  endtask

  // Read each line once within an interval and expect every hit in way 0. The
  // INTERVAL write restarts the interval, and the reads start after its first end.
  task automatic expect_way0_hits(int base_set, bit [23:0] base_tag);
    int unsigned counts[8];
    longint start;
    cfg_write(ADDRESS_INTERVAL, 4000);
    start = cycle;
    wait_cycles(4050);
    for (int i = 0; i < 64; i++)
      void'(issue(0, line_address(base_set + i, base_tag + 24'(i)), '0));
    wait_responses();
    if (cycle - start > 7900)
      fail("the reads of the hit count check did not end within one interval");
    wait_cycles(int'(start + 8050 - cycle));
    read_hit_counts(counts);
    if (counts[0] != 64 || counts[1] != 0)
      fail($sformatf("HIT_COUNT0 %0d and HIT_COUNT1 %0d, expected 64 and 0 with every line in way 0",
                     counts[0], counts[1]));
  endtask

  // ---------------------------------------------------------------------------
  // Runs

  // Sustained read hits at level 0
  task automatic run_workload();
    int first;
    int last;
    real measured;
    longint start_cycle;
    note("placing 128 lines at level 0, one a set");
    for (int s = 0; s < 128; s++)
      void'(issue(1, line_address(s, 24'h001000 + 24'(s)), random_line()));
    wait_responses();
    repeat (3) begin
      for (int s = 0; s < 128; s++)
        void'(issue(0, line_address(s, 24'h001000 + 24'(s)), '0));
      wait_responses();
    end
    wait_quiet(50);
    note("streaming 512 read hits");
    first = records.size();
    start_cycle = cycle;
    for (int pass = 0; pass < 4; pass++)
      for (int s = 0; s < 128; s++)
        void'(issue(0, line_address(s, 24'h001000 + 24'(s)), '0));
    last = records.size() - 1;
    wait_responses();
    measured = cycles_per_line(first, last);
    $display("FIGURE workload_start_ns %0.1f", real'(start_cycle) * period_ns);
    $display("FIGURE workload_end_ns %0.1f", real'(cycle) * period_ns);
    $display("FIGURE read_hit_cycles_per_line %0.3f", measured);
    if (measured > LIMIT_CYCLES_PER_LINE)
      fail($sformatf("%0.3f cycles per line, limit %0.1f", measured, LIMIT_CYCLES_PER_LINE));

    // Fill 64 empty sets at two ways, where the first line of a set lands in way 0
    set_way_count(2);
    note("writing 64 lines into empty sets at two ways");
    for (int s = 256; s < 320; s++)
      void'(issue(1, line_address(s, 24'h002000 + 24'(s - 256)), random_line()));
    wait_responses();
    expect_way0_hits(256, 24'h002000);
    one_way_stream("one_way_cycles_per_line", 256, 24'h002000);

    // Walk 64 more lines of empty sets to level 0 at eight ways, one request at a
    // time, so that each promotion takes the lower, invalid way
    set_way_count(8);
    note("walking 64 lines of empty sets from level 3 to way 0 at eight ways");
    for (int s = 320; s < 384; s++)
      seq_walk(s, 24'h003000 + 24'(s - 320));
    expect_way0_hits(320, 24'h003000);
    one_way_stream("one_way_eight_ways_cycles_per_line", 320, 24'h003000);
    final_sweep();
  endtask

  // Read-hit latency at every level, with no other traffic
  task automatic run_latency();
    int worst [4];
    note("walking four written lines and two filled lines from level 3 to level 0");
    for (int i = 0; i < 4; i++) begin
      seq_write(20 + i, 24'h000200 + 24'(i));
      repeat (4)
        seq_read(20 + i, 24'h000200 + 24'(i));
    end
    for (int i = 0; i < 2; i++) begin
      seq_read(30 + i, 24'h000300 + 24'(i));
      repeat (4)
        seq_read(30 + i, 24'h000300 + 24'(i));
    end
    for (int level = 0; level < 4; level++) begin
      worst[level] = 0;
      if (latency_by_level[level].size() == 0)
        fail($sformatf("no read hit at level %0d was measured", level));
      foreach (latency_by_level[level][i])
        if (latency_by_level[level][i] > worst[level])
          worst[level] = latency_by_level[level][i];
      note($sformatf("level %0d: %0d hits, latency %p", level, latency_by_level[level].size(),
                     latency_by_level[level]));
    end
    $display("FIGURE hit_latency_level0_cycles %0d", worst[0]);
    $display("FIGURE hit_latency_level1_cycles %0d", worst[1]);
    $display("FIGURE hit_latency_level2_cycles %0d", worst[2]);
    $display("FIGURE hit_latency_level3_cycles %0d", worst[3]);
    final_sweep();
  endtask

  // Same set and same line from many identifiers at once
  task automatic run_collisions();
    int first;
    int last;
    real measured;
    bit [39:0] address;
    note("hot line: 64 reads of one level-0 line back to back");
    seq_walk(40, 24'h000400);
    wait_quiet(50);
    first = records.size();
    for (int i = 0; i < 64; i++)
      void'(issue(0, line_address(40, 24'h000400), '0));
    last = records.size() - 1;
    wait_responses();
    measured = cycles_per_line(first, last);
    $display("FIGURE hot_line_cycles_per_line %0.3f", measured);
    if (measured > 8.0)
      fail($sformatf("hot line: %0.3f cycles per line, more than 8", measured));

    note("one line at level 0: 96 mixed reads and writes");
    seq_walk(41, 24'h000410);
    for (int i = 0; i < 96; i++) begin
      address = line_address(41, 24'h000410);
      void'(issue(roll(40), address, random_line()));
    end
    wait_responses();

    note("one line at level 3: 96 mixed reads and writes");
    seq_write(42, 24'h000420);
    for (int i = 0; i < 96; i++) begin
      address = line_address(42, 24'h000420);
      void'(issue(roll(40), address, random_line()));
    end
    wait_responses();

    note("one set, twelve lines: 300 mixed requests with stalls");
    mrsp_stall_pct = 20;
    evict_stall_pct = 30;
    fill_delay_min = 5;
    fill_delay_max = 60;
    fill_in_order = 0;
    for (int i = 0; i < 300; i++) begin
      address = line_address(43, 24'h000430 + 24'($urandom_range(11)));
      void'(issue(roll(45), address, random_line()));
    end
    wait_responses();

    note("two sets and a hot line interleaved: 300 requests");
    for (int i = 0; i < 300; i++) begin
      case ($urandom_range(2))
        0: address = line_address(44, 24'h000440 + 24'($urandom_range(9)));
        1: address = line_address(45, 24'h000450 + 24'($urandom_range(9)));
        default: address = line_address(40, 24'h000400);
      endcase
      void'(issue(roll(35), address, random_line()));
    end
    wait_responses();
    mrsp_stall_pct = 0;
    evict_stall_pct = 0;
    final_sweep();
  endtask

  // A write hit at level 2 must promote into the empty way of level 1 while level 3 is full. A
  // partner choice that read level 3's validity would follow the level-1 round-robin bit, which
  // names way 2 for one of each two sets, and demote that set's level-1 line. Its next read would
  // then take the level-2 latency. Every tracker entry keeps its own view of the line states, and
  // a request takes the lowest free entry, so pairs of sets send their write hit behind 0 to 7
  // misses that hold the lower entries.
  task automatic partner_choice();
    request_record record;
    note("partner choice: write hits at level 2 from each tracker entry, with an empty way at level 1 and level 3 full");
    for (int s = 464; s < 480; s++) begin
      seq_write(s, 24'h000680);
      seq_read(s, 24'h000680);
      seq_read(s, 24'h000680);
    end
    for (int s = 464; s < 480; s++) begin
      seq_write(s, 24'h000681);
      seq_read(s, 24'h000681);
      seq_write(s, 24'h000682);
      seq_write(s, 24'h000683);
    end
    for (int s = 464; s < 480; s++)
      write_behind_misses(s, 24'h000681, (s - 464) / 2);
    for (int s = 464; s < 480; s++) begin
      sequential(0, line_address(s, 24'h000680), '0, record);
      if (!record.predicted || !record.outcome.hit || record.outcome.hit_level != 1)
        fail($sformatf("partner choice: the model does not place line %h at level 1 (%s)",
                       record.address, describe(record.outcome)));
    end
  endtask

  // Send a write to an idle cluster behind misses to other sets, whose slow fills hold the lower tracker entries
  task automatic write_behind_misses(int set, bit [23:0] tag, int ahead);
    int saved_min;
    int saved_max;
    wait_quiet(10);
    wait_cycles(30);
    saved_min = fill_delay_min;
    saved_max = fill_delay_max;
    fill_delay_min = 150;
    fill_delay_max = 150;
    predict = 1;
    for (int i = 0; i < ahead; i++)
      void'(issue(0, line_address(480 + i, 24'h0006C0 + 24'(set)), '0));
    void'(issue(1, line_address(set, tag), random_line()));
    wait_responses();
    wait_quiet(30);
    predict = 0;
    fill_delay_min = saved_min;
    fill_delay_max = saved_max;
  endtask

  // Promotion chains
  task automatic run_promotion();
    int sets[$];
    bit [23:0] tags[$];
    int first;
    int last;
    real measured;
    note("lines walking from level 3 to level 0");
    for (int s = 60; s < 62; s++) begin
      seq_walk(s, 24'h000600);
      seq_walk(s, 24'h000601);
      seq_walk(s, 24'h000602);
      seq_read(s, 24'h000600);
      seq_read(s, 24'h000601);
    end
    partner_choice();

    note("back-to-back promoting hits into a full level 0");
    for (int step = 0; step < 11; step++) begin
      for (int s = 70; s < 86; s++) begin
        bit [23:0] tag;
        tag = (step < 4) ? 24'h000700 : (step < 8) ? 24'h000701 : 24'h000702;
        void'(issue(step == 0 || step == 4 || step == 8, line_address(s, tag), random_line()));
      end
    end
    wait_responses();
    wait_quiet(50);
    for (int s = 70; s < 86; s++)
      void'(issue(0, line_address(s, 24'h000702), '0));
    wait_responses();
    for (int round = 0; round < 3; round++)
      for (int s = 70; s < 86; s++)
        void'(issue(0, line_address(s, 24'h000700 + 24'($urandom_range(2))), '0));
    wait_responses();

    note("eight lines a set walked in eight sets, then 512 promoting reads");
    for (int line = 0; line < 8; line++) begin
      for (int s = 90; s < 98; s++)
        void'(issue(1, line_address(s, 24'h000900 + 24'(line)), random_line()));
      for (int step = 0; step < 3; step++)
        for (int s = 90; s < 98; s++)
          void'(issue(0, line_address(s, 24'h000900 + 24'(line)), '0));
    end
    wait_responses();
    wait_quiet(50);
    window_open();
    first = records.size();
    for (int i = 0; i < 512; i++)
      void'(issue(0, line_address(90 + (i % 8), 24'h000900 + 24'($urandom_range(7))), '0));
    last = records.size() - 1;
    wait_responses();
    window_close("eight sets");
    measured = cycles_per_line(first, last);
    $display("FIGURE promote_cycles_per_line %0.3f", measured);

    note("write hits at level 0 mixed with promoting reads from level 1");
    for (int line = 0; line < 4; line++) begin
      for (int s = 100; s < 116; s++)
        void'(issue(1, line_address(s, 24'h000A00 + 24'(line)), random_line()));
      for (int step = 0; step < (line < 2 ? 3 : 2); step++)
        for (int s = 100; s < 116; s++)
          void'(issue(0, line_address(s, 24'h000A00 + 24'(line)), '0));
    end
    wait_responses();
    wait_quiet(50);
    for (int i = 0; i < 400; i++) begin
      int line;
      line = $urandom_range(3);
      if (line < 2)
        void'(issue(roll(70), line_address(100 + $urandom_range(15), 24'h000A00 + 24'(line)),
                    random_line()));
      else
        void'(issue(roll(25), line_address(100 + $urandom_range(15), 24'h000A00 + 24'(line)),
                    random_line()));
    end
    wait_responses();
    wait_quiet(50);
    overlapping_promotions();
    slot_chases();
    spread_promotions();
    final_sweep();
  endtask

  // Promotions in many slots at once, from every level of 64 sets in both halves, some chased at
  // once by another request to the same line. A slot that took another operation's write-done for
  // its own would free its set early and let the chasing request see a half-done swap.
  task automatic overlapping_promotions();
    int sets[$];
    bit [23:0] tags[$];
    int chased;
    note("eight lines in each of 64 sets, walked to fill all eight ways");
    for (int k = 0; k < 32; k++) begin
      sets.push_back(128 + 2 * k);
      sets.push_back(300 + 5 * k);
    end
    foreach (sets[i])
      for (int line = 0; line < 8; line++)
        tags.push_back(24'($urandom()));
    for (int line = 0; line < 8; line++) begin
      foreach (sets[i])
        void'(issue(1, line_address(sets[i], tags[8 * i + line]), random_line()));
      for (int step = 0; step < 3 - line / 2; step++)
        foreach (sets[i])
          void'(issue(0, line_address(sets[i], tags[8 * i + line]), '0));
      wait_responses();
    end
    wait_quiet(50);

    // Visit the sets in turn, so that most reads promote and many promotions overlap
    note("1600 reads over the 64 sets in turn, a third chased by a request to the same line");
    chased = 0;
    for (int i = 0; i < 1600; i++) begin
      int pick;
      bit [39:0] address;
      pick = i % sets.size();
      address = line_address(sets[pick], tags[8 * pick + $urandom_range(7)]);
      void'(issue(0, address, '0));
      if (roll(33)) begin
        void'(issue(roll(60), address, random_line()));
        chased++;
      end
      while (mesh_queue.size() > 8)
        @(posedge clk);
    end
    wait_responses();
    note($sformatf("%0d reads chased", chased));
  endtask

  // Promotions out of level 1 in the high slots of the promotion table. Each group of six sets
  // first reads lines placed at levels 2 and 3 in five sets, whose promotions take the lower
  // slots, then promotes a line out of level 1 in the sixth set and chases it at once with reads
  // of both level-0 lines. One of them is the line that the promotion demotes, and the reads wait
  // until both ways have reported their line written. The level-1 way writes the demoted line
  // last, so a slot that freed its set on another write-done of that way would let a chasing read
  // search that way before the line is written.
  task automatic slot_chases();
    int first;
    bit [23:0] tags[$];
    note("slot chases: eight lines in each of 48 sets, walked to fill all eight ways");
    for (int i = 0; i < 48 * 8; i++)
      tags.push_back(24'h00D000 + 24'(i));
    for (int line = 0; line < 8; line++) begin
      for (int s = 0; s < 48; s++)
        void'(issue(1, line_address(192 + s, tags[8 * s + line]), random_line()));
      for (int step = 0; step < 3 - line / 2; step++)
        for (int s = 0; s < 48; s++)
          void'(issue(0, line_address(192 + s, tags[8 * s + line]), '0));
      wait_responses();
    end
    wait_quiet(50);

    note("slot chases: 24 groups of five far reads, a promotion out of level 1 and four chasing reads");
    for (int round = 0; round < 3; round++) begin
      for (int group = 0; group < 8; group++) begin
        first = 6 * group;

        // Take the lower slots from levels 2 and 3
        for (int k = 0; k < 5; k++)
          void'(issue(0, line_address(192 + first + k,
                                      tags[8 * (first + k) + (k % 2 == 0 ? 6 : 4) + $urandom_range(1)]), '0));

        // Delay the level-1 promotion by zero to two flits
        repeat (round)
          void'(issue(0, line_address(192 + first, tags[8 * first]), '0));

        // Promote out of level 1 and chase both level-0 lines
        void'(issue(0, line_address(192 + first + 5, tags[8 * (first + 5) + 2 + $urandom_range(1)]), '0));
        for (int c = 0; c < 4; c++)
          void'(issue(0, line_address(192 + first + 5, tags[8 * (first + 5) + c % 2]), '0));
        wait_responses();
        wait_quiet(20);
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Promotion throughput

  // Read a stream of promoting hits through the mesh ports alone: reads in
  // flight, refused flits, response beats, latency, and how closely each read
  // follows the last read of its own set
  localparam int GAP_CLASSES = 5;
  localparam int SPREAD_SETS = 64;
  localparam int SPREAD_INTERVAL = 4096;
  localparam int SPREAD_WALK_SPACING = 16;

  bit window_on = 0;
  bit window_started = 0;
  int window_cycles = 0;
  longint window_in_flight_sum = 0;
  int window_in_flight = 0;
  int window_in_flight_peak = 0;
  int window_refused = 0;
  int window_beats = 0;
  int window_reads = 0;
  longint window_latency_sum = 0;
  int window_latency_peak = 0;
  int window_gap_reads [GAP_CLASSES];
  longint window_gap_latency [GAP_CLASSES];
  int window_set_open [SETS];
  longint window_set_answered [SETS];
  longint window_accepted_at [bit [11:0]];
  int window_gap_of [bit [11:0]];
  int window_set_of [bit [11:0]];
  int window_memory_reads = 0;

  // Class of a read by the last read of its set: 0 still unanswered, then
  // answered 0 to 7, 8 to 15, 16 to 31, and 32 or more cycles before
  function automatic int gap_class(int set);
    longint gap;
    if (window_set_open[set] > 0)
      return 0;
    gap = cycle - window_set_answered[set];
    if (gap < 8)
      return 1;
    if (gap < 16)
      return 2;
    if (gap < 32)
      return 3;
    return 4;
  endfunction

  function automatic void window_open();
    window_on = 1;
    window_started = 0;
    window_cycles = 0;
    window_in_flight_sum = 0;
    window_in_flight = 0;
    window_in_flight_peak = 0;
    window_refused = 0;
    window_beats = 0;
    window_reads = 0;
    window_latency_sum = 0;
    window_latency_peak = 0;
    for (int c = 0; c < GAP_CLASSES; c++) begin
      window_gap_reads[c] = 0;
      window_gap_latency[c] = 0;
    end
    for (int s = 0; s < SETS; s++) begin
      window_set_open[s] = 0;
      window_set_answered[s] = -1000;
    end
    window_accepted_at.delete();
    window_gap_of.delete();
    window_set_of.delete();
    window_memory_reads = memory_reads_seen;
  endfunction

  always @(posedge clk) begin
    bit [11:0] id;
    int set;
    int kind;
    if (window_on && rst_n) begin
      // Count from the first accepted read
      if (mreq_valid && mreq_ready === 1'b1 && !mreq_hdr[40])
        window_started = 1;
      if (window_started) begin
        window_cycles++;
        window_in_flight_sum += window_in_flight;
        if (mreq_valid && mreq_ready !== 1'b1)
          window_refused++;
      end

      // Take an accepted read
      if (mreq_valid && mreq_ready === 1'b1 && !mreq_hdr[40]) begin
        id = mreq_hdr[53:42];
        set = int'(mreq_hdr[15:7]);
        kind = gap_class(set);
        window_accepted_at[id] = cycle;
        window_gap_of[id] = kind;
        window_set_of[id] = set;
        window_set_open[set]++;
        window_in_flight++;
        if (window_in_flight > window_in_flight_peak)
          window_in_flight_peak = window_in_flight;
      end

      // Count response beats, and take the first beat of a read
      if (mrsp_valid === 1'b1 && mrsp_ready)
        window_beats++;
      if (mrsp_valid === 1'b1 && mrsp_ready && !mrsp_hdr[12] && !mrsp_hdr[14]
          && window_accepted_at.exists(mrsp_hdr[11:0])) begin
        id = mrsp_hdr[11:0];
        set = window_set_of[id];
        kind = window_gap_of[id];
        window_reads++;
        window_latency_sum += cycle - window_accepted_at[id];
        if (cycle - window_accepted_at[id] > window_latency_peak)
          window_latency_peak = int'(cycle - window_accepted_at[id]);
        window_gap_reads[kind]++;
        window_gap_latency[kind] += cycle - window_accepted_at[id];
        window_set_open[set]--;
        window_set_answered[set] = cycle;
        window_in_flight--;
        window_accepted_at.delete(id);
      end
    end
  end

  function automatic real mean(longint sum, longint count);
    return count == 0 ? 0.0 : real'(sum) / real'(count);
  endfunction

  function automatic void window_close(string name);
    string classes;
    window_on = 0;
    note($sformatf("%s: %0d reads answered over %0d cycles from the first acceptance, %0d of them misses",
                   name, window_reads, window_cycles, memory_reads_seen - window_memory_reads));
    note($sformatf("%s: reads in flight %0.2f on average and %0d at most, a flit refused in %0d cycles",
                   name, mean(window_in_flight_sum, window_cycles), window_in_flight_peak,
                   window_refused));
    note($sformatf("%s: %0d response beats, %0.1f%% of the cycles", name, window_beats,
                   100.0 * mean(window_beats, window_cycles)));
    note($sformatf("%s: latency to the first beat %0.2f cycles on average and %0d at most", name,
                   mean(window_latency_sum, window_reads), window_latency_peak));
    classes = "";
    for (int c = 0; c < GAP_CLASSES; c++)
      classes = {classes, $sformatf(" %0d (%0.1f)", window_gap_reads[c],
                                     mean(window_gap_latency[c], window_gap_reads[c]))};
    note($sformatf("%s: reads by the last read of their set, unanswered, answered 0-7, 8-15, 16-31 and 32+ cycles before, with mean latency:%s",
                   name, classes));
  endfunction

  // Promoting reads over 64 sets in both halves, visited in turn, so that a
  // read meets a promotion of its own set only rarely. The hit counts of one
  // interval that holds the whole stream give its hits by level.
  task automatic spread_promotions();
    int sets[$];
    int first;
    int last;
    real measured;
    longint restart_earliest;
    longint restart_latest;
    int unsigned counts[8];
    int unsigned level_hits[4];
    int unsigned total;
    int unsigned promotions;

    // Walk each line only as far as the nearest level with a free way, and
    // space the walking reads apart. A partner whose swap buffer is busy is
    // passed over for the valid line of the level, which leaves a free way
    // above level 3 and makes a later fill evict a line of the set.
    note("spread: eight lines in each of 64 sets, walked to fill all eight ways");
    for (int k = 0; k < SPREAD_SETS / 2; k++) begin
      sets.push_back(k);
      sets.push_back(256 + k);
    end
    for (int line = 0; line < 8; line++) begin
      foreach (sets[i])
        void'(issue(1, line_address(sets[i], 24'h000B00 + 24'(line)), random_line()));
      for (int step = 0; step < 3 - line / 2; step++)
        foreach (sets[i]) begin
          void'(issue(0, line_address(sets[i], 24'h000B00 + 24'(line)), '0));
          wait_cycles(SPREAD_WALK_SPACING);
        end
    end
    wait_responses();
    wait_quiet(50);

    // Clear the hit counters with a short interval, then restart a long one
    // for the stream. An INTERVAL write restarts the cycle count but leaves
    // the ways' hit counters running from the last interval end.
    cfg_write(ADDRESS_INTERVAL, 64);
    wait_cycles(100);
    restart_earliest = cycle;
    cfg_write(ADDRESS_INTERVAL, SPREAD_INTERVAL);
    restart_latest = cycle;

    note("spread: 512 promoting reads over the 64 sets in turn");
    window_open();
    first = records.size();
    for (int i = 0; i < 512; i++)
      void'(issue(0, line_address(sets[i % SPREAD_SETS], 24'h000B00 + 24'($urandom_range(7))), '0));
    last = records.size() - 1;
    wait_responses();
    window_close("spread");
    measured = cycles_per_line(first, last);
    wait_quiet(50);
    if (cycle + 20 > restart_earliest + SPREAD_INTERVAL)
      fail($sformatf("spread: the stream ended %0d cycles after the interval restart, too close to its end",
                     cycle - restart_earliest));

    // Read the hits of the interval that holds the stream alone
    wait_cycles(int'(restart_latest + SPREAD_INTERVAL + 20 - cycle));
    read_hit_counts(counts);
    total = 0;
    for (int level = 0; level < 4; level++) begin
      level_hits[level] = counts[2 * level] + counts[2 * level + 1];
      total += level_hits[level];
    end
    promotions = total - level_hits[0];
    note($sformatf("spread: hits at levels 0 to 3: %0d %0d %0d %0d, %0d promotions", level_hits[0],
                   level_hits[1], level_hits[2], level_hits[3], promotions));
    note($sformatf("spread: the east chain carries two demoted beats a promotion, %0d beats, %0.1f%% of the %0d cycles",
                   2 * promotions, 100.0 * mean(2 * promotions, window_cycles), window_cycles));
    if (cycle > restart_earliest + 2 * SPREAD_INTERVAL)
      fail("spread: the hit counts were read after the next interval end");
    if (total != 512)
      fail($sformatf("spread: the interval counted %0d hits, expected the 512 reads of the stream", total));
    // Print the figure as a note, since a FIGURE line that the sign-off record does not hold fails it
    note($sformatf("spread: %0.3f cycles per line, from the first beat 0 to the last beat 1", measured));
  endtask

  // Misses with dirty victims, memory stalls and delayed fills
  task automatic run_evict();
    int first;
    int last;
    real measured;
    evict_stall_pct = 30;
    fill_delay_min = 5;
    fill_delay_max = 80;
    fill_in_order = 0;
    set_way_count(2);

    note("two ways: dirty victims in sequence, write-back before memory read");
    for (int s = 150; s < 158; s++) begin
      seq_write(s, 24'h000B00);
      seq_write(s, 24'h000B01);
      seq_read(s, 24'h000B02);
      seq_write(s, 24'h000B03);
      seq_read(s, 24'h000B00);
      seq_read(s, 24'h000B01);
      seq_write(s, 24'h000B02);
    end

    note("poisoned fill, then a hit, then a write that clears it");
    force_fill_error = 1;
    seq_read(160, 24'h000C00);
    seq_read(160, 24'h000C00);
    seq_write(160, 24'h000C00);
    seq_read(160, 24'h000C00);

    note("two ways: 600 mixed requests over 64 sets with stalls");
    evict_stall_pct = 40;
    fill_delay_max = 150;
    fill_error_pct = 3;
    for (int i = 0; i < 600; i++)
      void'(issue(roll(50), line_address(170 + $urandom_range(63), 24'h000D00 + 24'($urandom_range(3))),
                  random_line()));
    wait_responses();
    fill_error_pct = 0;
    wait_quiet(50);

    fill_levels_then_mix();

    note("eight ways: misses and level-3 hits back to back");
    evict_stall_pct = 10;
    fill_delay_min = 3;
    fill_delay_max = 20;
    for (int s = 260; s < 324; s++)
      void'(issue(1, line_address(s, 24'h000E00), random_line()));
    wait_responses();
    wait_quiet(50);
    first = records.size();
    for (int s = 260; s < 324; s++) begin
      void'(issue(0, line_address(s, 24'h000E00), '0));
      void'(issue(0, line_address(s + 64, 24'h000E01), '0));
    end
    last = records.size() - 1;
    wait_responses();
    measured = cycles_per_line(first, last);
    $display("FIGURE level3_mixed_cycles_per_line %0.3f", measured);
    evict_stall_pct = 0;
    final_sweep();
  endtask

  // Fill every level of 32 sets in both halves with fresh code words, one level per way count,
  // half of the lines poisoned, then promote and demote them at eight ways. The ECC counters must
  // not move, since no line of these sets is read before it was written.
  task automatic fill_levels_then_mix();
    int sets[$];
    bit [23:0] tags[$];
    bit [31:0] corrected_before;
    bit [31:0] uncorrectable_before;
    bit [31:0] value;
    for (int k = 0; k < 16; k++) begin
      sets.push_back(3 + 9 * k);
      sets.push_back(390 + 7 * k);
    end
    cfg_read(ADDRESS_ECC_CORRECTED, corrected_before);
    cfg_read(ADDRESS_ECC_UNCORRECTABLE, uncorrectable_before);
    note($sformatf("filling 32 sets level by level with random tags, ECC counters %0d and %0d",
                   corrected_before, uncorrectable_before));
    evict_stall_pct = 20;
    fill_delay_min = 3;
    fill_delay_max = 40;
    for (int count = 2; count <= 8; count += 2) begin
      if (count > 2)
        set_way_count(count);
      fill_error_pct = 100;
      foreach (sets[i]) begin
        bit [23:0] written;
        bit [23:0] poisoned;
        written = 24'($urandom());
        poisoned = written ^ 24'($urandom_range(24'hFFFFFF, 1));
        tags.push_back(written);
        tags.push_back(poisoned);
        void'(issue(1, line_address(sets[i], written), random_line()));
        void'(issue(0, line_address(sets[i], poisoned), '0));
      end
      wait_responses();
      fill_error_pct = 0;
      wait_quiet(20);
    end

    // Mostly reads, so that poisoned lines move between levels before a write clears them
    note("eight ways: 1200 requests over the 256 lines, with new lines now and then");
    fill_error_pct = 50;
    for (int i = 0; i < 1200; i++) begin
      int pick;
      pick = $urandom_range(sets.size() - 1);
      if (roll(4))
        void'(issue(0, line_address(sets[pick], 24'($urandom())), '0));
      else
        void'(issue(roll(15), line_address(sets[pick], tags[64 * $urandom_range(3) + 2 * pick + $urandom_range(1)]),
                    random_line()));
    end
    wait_responses();
    fill_error_pct = 0;
    wait_quiet(50);
    cfg_read(ADDRESS_ECC_CORRECTED, value);
    if (value != corrected_before)
      fail($sformatf("ECC_CORRECTED went from %0d to %0d with no error in any line read",
                     corrected_before, value));
    cfg_read(ADDRESS_ECC_UNCORRECTABLE, value);
    if (value != uncorrectable_before)
      fail($sformatf("ECC_UNCORRECTABLE went from %0d to %0d with no error in any line read",
                     uncorrectable_before, value));
  endtask

  // Drain under full search traffic, and decisions inside a drain
  task automatic run_adapt_drain();
    bit [31:0] value;
    int last_count;
    longint start;
    note("writing two lines in each of 256 sets");
    for (int s = 0; s < 256; s++) begin
      void'(issue(1, line_address(s, 24'h001100), random_line()));
      void'(issue(1, line_address(s, 24'h001101), random_line()));
      pool_add(s, 24'h001100);
      pool_add(s, 24'h001101);
    end
    for (int s = 256; s < 320; s++)
      pool_add(s, 24'h001102);
    wait_responses();

    note("draining way 7 under back-to-back traffic");
    fill_delay_min = 3;
    fill_delay_max = 30;
    fill_in_order = 0;
    traffic_on = 1;
    fork
      traffic_loop();
    join_none
    wait_cycles(200);
    cfg_write(ADDRESS_CTRL, 32'h70);
    wait_way_count(7);
    wait_cycles(500);

    note("adaptation with an interval of 100 cycles, shorter than a drain");
    cfg_write(ADDRESS_INTERVAL, 100);
    cfg_write(ADDRESS_T_OFF, 511);
    cfg_write(ADDRESS_T_ON, 511);
    cfg_write(ADDRESS_CTRL, 32'h71);
    last_count = 7;
    start = cycle;
    forever begin
      cfg_read(ADDRESS_WAY_STATUS, value);
      check_way_status(value);
      if (value[3:0] > last_count)
        fail($sformatf("WAY_STATUS %h: a way came on while every decision was to switch off", value));
      last_count = value[3:0];
      if (value == steady_way_status(2))
        break;
      if (cycle - start > 60000)
        fail($sformatf("way count still %0d after 60000 cycles of switch-off decisions", last_count));
    end
    note($sformatf("down to two ways after %0d cycles", cycle - start));
    traffic_mode = 1;
    cfg_write(ADDRESS_T_OFF, 0);
    cfg_write(ADDRESS_T_ON, 0);
    start = cycle;
    forever begin
      cfg_read(ADDRESS_WAY_STATUS, value);
      check_way_status(value);
      if (value[3:0] < last_count)
        fail($sformatf("WAY_STATUS %h: a way went off while every decision was to switch on", value));
      last_count = value[3:0];
      if (value == steady_way_status(8))
        break;
      if (cycle - start > 60000)
        fail($sformatf("way count still %0d after 60000 cycles of switch-on decisions", last_count));
    end
    note($sformatf("back to eight ways after %0d cycles", cycle - start));
    cfg_write(ADDRESS_T_ON, 511);
    cfg_write(ADDRESS_CTRL, 32'h80);
    traffic_mode = 0;
    wait_cycles(300);
    traffic_on = 0;
    wait_responses();
    wait_way_count(8);
    final_sweep();
  endtask

  // Periodic reads: one request every period cycles until stopped
  bit periodic_on = 0;

  function automatic void periodic_request(int kind, int step);
    int group;
    int set;
    bit [23:0] tag;
    if (kind == 0) begin
      void'(issue(0, line_address(300 + (step % 4), 24'h001300), '0));
      return;
    end

    // Write two fresh lines into both ways of level 3, then read them, the later one first
    group = step / 4;
    set = 320 + group % 150;
    tag = 24'h001400 + 24'(2 * (group / 150));
    case (step % 4)
      0: void'(issue(1, line_address(set, tag), random_line()));
      1: void'(issue(1, line_address(set, tag + 1), random_line()));
      2: void'(issue(0, line_address(set, tag + 1), '0));
      default: void'(issue(0, line_address(set, tag), '0));
    endcase
  endfunction

  task automatic periodic_loop(int period, int kind);
    int step;
    step = 0;
    while (periodic_on) begin
      // Skip a slot rather than queue behind a stalled port, so that no interval gets more than its share
      if (mesh_queue.size() == 0)
        periodic_request(kind, step);
      step++;
      wait_cycles(period);
    end
  endtask

  task automatic read_hit_counts(output int unsigned counts[8]);
    bit [31:0] value;
    for (int w = 0; w < 8; w++) begin
      cfg_read(ADDRESS_HIT_COUNT0 + 8'(4 * w), value);
      if (value[31:20] != 0)
        fail($sformatf("HIT_COUNT%0d reads %h, above 20 bits", w, value));
      counts[w] = value;
    end
    note($sformatf("hit counts %p", counts));
  endtask

  function automatic void expect_count(string what, int unsigned got, int unsigned want);
    if (got + 1 < want || got > want + 1)
      fail($sformatf("%s is %0d, expected %0d within one", what, got, want));
  endfunction

  // Level-3 groups hit way 7 once a group while it is on, and never while it is off
  function automatic void check_level3_counts(int unsigned counts[8], bit way7_on);
    for (int w = 0; w < 6; w++)
      if (counts[w] != 0)
        fail($sformatf("HIT_COUNT%0d is %0d with hits at level 3 only", w, counts[w]));
    if (counts[6] + counts[7] > 100)
      fail($sformatf("HIT_COUNT6 + HIT_COUNT7 is %0d, above the 100 reads of an interval",
                     counts[6] + counts[7]));
    if (way7_on && (counts[6] == 0 || counts[7] == 0))
      fail($sformatf("HIT_COUNT6 %0d and HIT_COUNT7 %0d: both ways of level 3 should have hits",
                     counts[6], counts[7]));
    if (!way7_on && counts[7] != 0)
      fail($sformatf("HIT_COUNT7 is %0d while way 7 is off", counts[7]));
  endfunction

  // Interval length, hit counts, way count through CTRL, a way off and on
  task automatic run_adapt_count();
    int unsigned counts[8];
    note("interval range");
    cfg_write(ADDRESS_INTERVAL, 32'h0010_0000);
    expect_register(ADDRESS_INTERVAL, 32'h001F_FFFF, 32'h0010_0000);
    cfg_write(ADDRESS_INTERVAL, 1);
    expect_register(ADDRESS_INTERVAL, 32'h001F_FFFF, 1);

    note("level-0 hit counts over intervals of 2000 cycles");
    for (int s = 300; s < 304; s++)
      seq_walk(s, 24'h001300);
    cfg_write(ADDRESS_INTERVAL, 2000);
    periodic_on = 1;
    fork
      periodic_loop(10, 0);
    join_none
    wait_cycles(4500);
    read_hit_counts(counts);
    expect_count("HIT_COUNT0 + HIT_COUNT1", counts[0] + counts[1], 200);
    for (int w = 2; w < 8; w++)
      if (counts[w] != 0)
        fail($sformatf("HIT_COUNT%0d is %0d with hits at level 0 only", w, counts[w]));

    note("adaptation on: level-0 hits alone switch ways off down to two");
    if (model.decide(counts[7], counts[0] + counts[1], 8, 511) != -1)
      fail("the model does not switch way 7 off on these counts");
    cfg_write(ADDRESS_T_OFF, 8);
    cfg_write(ADDRESS_T_ON, 511);
    cfg_write(ADDRESS_INTERVAL, 500);
    cfg_write(ADDRESS_CTRL, 32'h81);
    wait_way_count(2, 100000);
    follow_way_count(2);
    wait_cycles(2000);
    read_hit_counts(counts);
    if (model.decide(counts[1], counts[0] + counts[1], 8, 511) != 0)
      fail("the model changes the way count on these counts at two ways");
    expect_register(ADDRESS_WAY_STATUS, 32'hFFFF_FF0F, steady_way_status(2));

    note("way count through CTRL: 0 is taken as 2 and 15 as 8");
    cfg_write(ADDRESS_CTRL, 32'h00);
    wait_cycles(1500);
    expect_register(ADDRESS_WAY_STATUS, 32'hFFFF_FF0F, steady_way_status(2));
    cfg_write(ADDRESS_CTRL, 32'hF0);
    wait_way_count(8);
    follow_way_count(8);
    periodic_on = 0;
    wait_responses();
    for (int s = 0; s < SETS; s++)
      model.forget_order(s);

    note("level-3 hit counts, then way 7 off and on");
    cfg_write(ADDRESS_INTERVAL, 2000);
    periodic_on = 1;
    fork
      periodic_loop(10, 1);
    join_none
    wait_cycles(4500);
    read_hit_counts(counts);
    check_level3_counts(counts, 1);
    cfg_write(ADDRESS_CTRL, 32'h70);
    wait_way_count(7);
    expect_register(ADDRESS_CTRL, 32'hF1, 32'h70);
    wait_cycles(4500);
    read_hit_counts(counts);
    check_level3_counts(counts, 0);
    cfg_write(ADDRESS_CTRL, 32'h80);
    wait_way_count(8);
    wait_cycles(4500);
    read_hit_counts(counts);
    check_level3_counts(counts, 1);
    periodic_on = 0;
    wait_responses();
    expect_register(ADDRESS_CTRL, 32'hF1, 32'h80);

    // A way's gate closes only once all its search credits are back, so a credit counted while
    // the way was off keeps it from closing the next time. Switch way 4 off twice, since a count
    // that wraps can land on the full value by chance.
    note("ways 4 to 7 off and on again twice, after adaptation had switched them off");
    for (int round = 0; round < 2; round++) begin
      cfg_write(ADDRESS_CTRL, 32'h40);
      wait_way_count(4, 60000);
      follow_way_count(4);
      wait_cycles(300);
      cfg_write(ADDRESS_CTRL, 32'h80);
      wait_way_count(8, 60000);
      follow_way_count(8);
    end
    final_sweep();
  endtask

  // ---------------------------------------------------------------------------
  // ECC error injection

  int unsigned ecc_corrected_expected = 0;
  int unsigned ecc_uncorrectable_expected = 0;

  // ECC_INJECT value that arms one line write into a way
  function automatic bit [31:0] inject_value(int way, bit tag, int word, int first_bit,
                                            bit two_bits = 0, int second_bit = 0,
                                            bit continuous = 0);
    return {1'b0, 7'(second_bit), 1'b0, 7'(first_bit), 5'b0, 3'(way), 1'b0, 3'(word),
            two_bits, tag, continuous, 1'b1};
  endfunction

  task automatic inject_arm(bit [31:0] value);
    errors_injected = 1;
    cfg_write(ADDRESS_ECC_INJECT, value);
    expect_register(ADDRESS_ECC_INJECT, 32'hFFFF_FFFF, value);
  endtask

  // A one-shot arming clears once a line took it, and keeps the other fields
  task automatic inject_expect_used(bit [31:0] value);
    expect_register(ADDRESS_ECC_INJECT, 32'hFFFF_FFFF, value & ~32'h1);
  endtask

  task automatic ecc_expect(string step, int corrected, int uncorrectable);
    bit [31:0] value;
    ecc_corrected_expected += corrected;
    ecc_uncorrectable_expected += uncorrectable;
    cfg_read(ADDRESS_ECC_CORRECTED, value);
    if (value != ecc_corrected_expected)
      fail($sformatf("%s: ECC_CORRECTED reads %0d, expected %0d", step, value,
                     ecc_corrected_expected));
    cfg_read(ADDRESS_ECC_UNCORRECTABLE, value);
    if (value != ecc_uncorrectable_expected)
      fail($sformatf("%s: ECC_UNCORRECTABLE reads %0d, expected %0d", step, value,
                     ecc_uncorrectable_expected));
  endtask

  // Take the counters as they stand after steps whose count depends on a victim choice
  task automatic ecc_rebase();
    cfg_read(ADDRESS_ECC_CORRECTED, ecc_corrected_expected);
    cfg_read(ADDRESS_ECC_UNCORRECTABLE, ecc_uncorrectable_expected);
  endtask

  // Data bits of a line that an error in one word's code word flips
  function automatic line_data_t word_error(int word, int first_bit, bit two_bits, int second_bit);
    line_data_t mask;
    mask = '0;
    if (first_bit < 64)
      mask[64 * word + first_bit] = 1;
    if (two_bits && second_bit < 64)
      mask[64 * word + second_bit] = 1;
    return mask;
  endfunction

  // One request on an idle cluster, without placement prediction
  task automatic single_request(bit write, int set, bit [23:0] tag, output int number);
    number = issue(write, line_address(set, tag), write ? random_line() : '0);
    wait_responses();
    wait_quiet(10);
  endtask

  // Reads of lines issued back to back, so that a way fills both output line registers
  task automatic burst_reads(int sets[$], bit [23:0] tags[$]);
    foreach (sets[i])
      void'(issue(0, line_address(sets[i], tags[i]), '0));
    wait_responses();
    wait_quiet(10);
  endtask

  task automatic expect_placed(request_record record, int way);
    int placed;
    placed = record.outcome.hit ? record.outcome.hit_way : record.outcome.target_way;
    if (!record.predicted || placed != way)
      fail($sformatf("ECC injection: the model places line %h in way %0d, expected way %0d",
                     record.address, placed, way));
  endtask

  // Single and double errors in data words and tag entries, with their responses, write-backs and
  // counters. Two ways keep every line at level 0, so that no promotion sends a never-written line.
  task automatic ecc_injection();
    request_record record;
    bit [31:0] value;
    bit [39:0] address;
    int number;
    int first_bit;
    int second_bit;
    int word;
    int reads_before;
    note("ECC injection: two ways");
    set_way_count(2);
    ecc_expect("two ways", 0, 0);

    note("ECC injection: arming of a way that is off stays armed");
    value = inject_value(7, 0, 0, 5);
    inject_arm(value);
    for (int s = 496; s < 498; s++)
      single_request(1, s, 24'h00E000, number);
    expect_register(ADDRESS_ECC_INJECT, 32'hFFFF_FFFF, value);
    cfg_write(ADDRESS_ECC_INJECT, value & ~32'h1);
    expect_register(ADDRESS_ECC_INJECT, 32'hFFFF_FFFF, value & ~32'h1);

    // The second position is set but not enabled, so it must flip nothing. Each read of the line
    // follows a read of another line of the way, so that it can take the second output register.
    note("ECC injection: one flipped bit at each position of a word's code word");
    address = line_address(500, 24'h00E000);
    sequential(1, address, random_line(), record);
    expect_placed(record, 0);
    sequential(1, line_address(501, 24'h00E010), random_line(), record);
    expect_placed(record, 0);
    for (int position = 0; position < 72; position++) begin
      value = inject_value(0, 0, position % 8, position, 0, (position + 36) % 72);
      inject_arm(value);
      single_request(1, 500, 24'h00E000, number);
      inject_expect_used(value);
      burst_reads('{501, 500, 501, 500}, '{24'h00E010, 24'h00E000, 24'h00E010, 24'h00E000});
      if (position % 12 == 11)
        ecc_expect($sformatf("single word errors up to bit %0d", position), 24, 0);
    end

    note("ECC injection: two flipped bits in data and check bits");
    for (int pair = 0; pair < 6; pair++) begin
      word = (3 * pair + 1) % 8;
      case (pair)
        0: {first_bit, second_bit} = {32'd0, 32'd1};
        1: {first_bit, second_bit} = {32'd21, 32'd23};
        2: {first_bit, second_bit} = {32'd42, 32'd45};
        3: {first_bit, second_bit} = {32'd63, 32'd64};
        4: {first_bit, second_bit} = {32'd66, 32'd70};
        default: {first_bit, second_bit} = {32'd5, 32'd71};
      endcase
      value = inject_value(0, 0, word, first_bit, 1, second_bit);
      inject_arm(value);
      single_request(1, 500, 24'h00E000, number);
      records[number].poison_resolved = 1;
      records[number].poison_allowed = 2'b10;
      inject_expect_used(value);
      single_request(0, 500, 24'h00E000, number);
      if (!records[number].received_error)
        fail($sformatf("ECC injection: read of line %h with bits %0d and %0d of word %0d flipped has no error",
                       records[number].address, first_bit, second_bit, word));
      burst_reads('{500}, '{24'h00E000});
      ecc_expect($sformatf("double word error at bits %0d and %0d", first_bit, second_bit), 0, 2);
    end
    single_request(1, 500, 24'h00E000, number);
    single_request(0, 500, 24'h00E000, number);
    ecc_expect("clean line after a write", 0, 0);

    // The arming reaches the way again only some cycles after the register cleared it
    note("ECC injection: a one-shot arming met by two lines back to back");
    seq_write(501, 24'h00E010);
    value = inject_value(0, 0, 6, 12);
    inject_arm(value);
    void'(issue(1, line_address(500, 24'h00E000), random_line()));
    void'(issue(1, line_address(501, 24'h00E010), random_line()));
    wait_responses();
    wait_quiet(10);
    inject_expect_used(value);
    burst_reads('{500, 501}, '{24'h00E000, 24'h00E010});
    ecc_expect("one-shot arming and two lines", 1, 0);
    single_request(1, 500, 24'h00E000, number);
    single_request(1, 501, 24'h00E010, number);

    note("ECC injection: way 1");
    seq_write(503, 24'h00E011);
    value = inject_value(1, 0, 6, 33);
    inject_arm(value);
    sequential(1, line_address(503, 24'h00E012), random_line(), record);
    expect_placed(record, 1);
    inject_expect_used(value);
    burst_reads('{503, 503}, '{24'h00E012, 24'h00E012});
    ecc_expect("single word error in way 1", 2, 0);

    note("ECC injection: every armed write in continuous mode, then disarmed");
    value = inject_value(0, 0, 2, 40, 0, 0, 1);
    inject_arm(value);
    repeat (2) begin
      single_request(1, 500, 24'h00E000, number);
      single_request(0, 500, 24'h00E000, number);
    end
    expect_register(ADDRESS_ECC_INJECT, 32'hFFFF_FFFF, value);
    cfg_write(ADDRESS_ECC_INJECT, value & ~32'h1);
    single_request(1, 500, 24'h00E000, number);
    single_request(0, 500, 24'h00E000, number);
    ecc_expect("continuous mode", 2, 0);

    // A tag entry is read by the search of every request to its set. Two lines with complementary
    // tags take the positions in turn, so that every other tag bit is seen both set and clear.
    note("ECC injection: one flipped bit at each position of a tag entry");
    seq_write(504, 24'hA5A5A5);
    seq_write(507, 24'h5A5A5A);
    for (int position = 0; position < 34; position++) begin
      value = inject_value(0, 1, 0, position, 0, (position + 17) % 34);
      inject_arm(value);
      single_request(1, position % 2 ? 507 : 504, position % 2 ? 24'h5A5A5A : 24'hA5A5A5, number);
      inject_expect_used(value);
      single_request(0, position % 2 ? 507 : 504, position % 2 ? 24'h5A5A5A : 24'hA5A5A5, number);
      ecc_expect($sformatf("single tag error at bit %0d", position), position < 2 ? 1 : 2, 0);
    end
    single_request(1, 504, 24'hA5A5A5, number);
    single_request(1, 507, 24'h5A5A5A, number);
    ecc_expect("tag entries rewritten", 2, 0);

    // A tag read of one line and the send of another can count in the same cycle
    note("ECC injection: reads alternating between a line with a tag error and one with a word error");
    seq_write(505, 24'h00E020);
    value = inject_value(0, 1, 0, 30);
    inject_arm(value);
    single_request(1, 505, 24'h00E020, number);
    value = inject_value(0, 0, 1, 3);
    inject_arm(value);
    single_request(1, 500, 24'h00E000, number);
    ecc_expect("tag and word errors stored", 0, 0);
    burst_reads('{500, 505, 500, 505, 500, 505, 500, 505}, '{24'h00E000, 24'h00E020, 24'h00E000, 24'h00E020,
                                                          24'h00E000, 24'h00E020, 24'h00E000, 24'h00E020});
    ecc_expect("alternating reads", 8, 0);
    single_request(1, 500, 24'h00E000, number);
    single_request(1, 505, 24'h00E020, number);
    ecc_expect("both lines rewritten", 1, 0);

    note("ECC injection: a search for the tag that a corrected entry reads as must miss");
    value = inject_value(0, 1, 0, 9);
    inject_arm(value);
    seq_write(506, 24'h00E100);
    inject_expect_used(value);
    seq_read(506, 24'h00E100);
    seq_read(506, 24'h00E100 ^ 24'h000200);
    seq_read(506, 24'h00E100);
    seq_read(506, 24'h00E100 ^ 24'h000200);
    ecc_expect("tag bit 9 flipped", 4, 0);

    note("ECC injection: a dirty bit read as clean is corrected, so the victim is written back");
    value = inject_value(0, 1, 0, 25);
    inject_arm(value);
    seq_write(509, 24'h00E200);
    inject_expect_used(value);
    seq_write(509, 24'h00E201);
    seq_read(509, 24'h00E202);
    seq_read(509, 24'h00E203);
    ecc_rebase();

    note("ECC injection: a poisoned line is written back poisoned with its flipped bits");
    value = inject_value(0, 0, 5, 10, 1, 50);
    inject_arm(value);
    sequential(1, line_address(502, 24'h00E300), random_line(), record);
    expect_placed(record, 0);
    record.poison_resolved = 1;
    record.poison_allowed = 2'b10;
    poison_mask[record.key] = word_error(5, 10, 1, 50);
    inject_expect_used(value);
    seq_read(502, 24'h00E300);
    ecc_expect("poisoned line read", 0, 1);
    seq_write(502, 24'h00E301);
    seq_read(502, 24'h00E302);
    seq_read(502, 24'h00E303);
    if (poison_mask.exists(record.key) || !memory_poisoned.exists(record.key))
      fail($sformatf("ECC injection: line %h was not written back poisoned", record.address));
    ecc_expect("poisoned write-back", 0, 1);
    seq_read(502, 24'h00E300);
    seq_write(502, 24'h00E300);
    ecc_rebase();

    // The promoted line keeps its two flipped check bits, which the corrector must leave alone. Level 0
    // of the set holds two written lines first, so that no never-written line is demoted.
    note("ECC injection: a double error in check bits promoted from level 1");
    seq_write(485, 24'h00E600);
    seq_write(485, 24'h00E601);
    set_way_count(4);
    value = inject_value(2, 0, 2, 70, 1, 71);
    inject_arm(value);
    sequential(1, line_address(485, 24'h00E602), random_line(), record);
    expect_placed(record, 2);
    inject_expect_used(value);
    record.poison_resolved = 1;
    record.poison_allowed = 2'b10;
    poison_mask[record.key] = '0;
    seq_read(485, 24'h00E602);
    seq_read(485, 24'h00E602);
    ecc_expect("double check bit error before and after its promotion", 0, 2);

    // A tag entry with an uncorrectable error answers every request of its set with an error until
    // a flush removes it, so this part uses way 2, which a drain can flush
    note("ECC injection: an uncorrectable tag entry in way 2");
    set_way_count(4);
    value = inject_value(2, 1, 0, 27, 1, 29);
    inject_arm(value);
    sequential(1, line_address(510, 24'h00E400), random_line(), record);
    expect_placed(record, 2);
    inject_expect_used(value);
    tag_error_lines[record.key] = 1;
    tag_error_lines[make_key(510, 24'h00E401)] = 1;
    poison_mask[record.key] = '0;
    reads_before = memory_reads_seen;
    single_request(0, 510, 24'h00E400, number);
    single_request(0, 510, 24'h00E401, number);
    single_request(1, 510, 24'h00E401, number);
    if (memory_reads_seen != reads_before)
      fail("ECC injection: a request that met an uncorrectable tag entry read memory");
    ecc_expect("uncorrectable tag entry", 0, 3);
    note("ECC injection: the drain of way 2 writes the line back poisoned");
    set_way_count(2);
    tag_error_lines.delete();
    if (poison_mask.exists(record.key))
      fail($sformatf("ECC injection: line %h with an uncorrectable tag entry was not written back poisoned",
                     record.address));
    ecc_expect("drain of the uncorrectable tag entry", 0, 1);
    single_request(0, 510, 24'h00E400, number);
    if (!records[number].received_error)
      fail("ECC injection: a line written back poisoned is read without error");
    single_request(1, 510, 24'h00E400, number);
    single_request(0, 510, 24'h00E400, number);
    ecc_rebase();

    // A victim leaves through the swap buffer, whose words are classified apart from the output
    // registers' words, so both ways of level 0 send one victim with an error in each word
    for (int word = 0; word < 8; word++) begin
      note($sformatf("ECC injection: level-0 victims with a single and a double error in word %0d", word));
      value = inject_value(0, 0, word, 9 * word + 2, 0, 44);
      inject_arm(value);
      sequential(1, line_address(486 + word, 24'h00E700), random_line(), record);
      expect_placed(record, 0);
      inject_expect_used(value);
      value = inject_value(1, 0, word, 9 * word + 3, 1, (9 * word + 40) % 72);
      inject_arm(value);
      sequential(1, line_address(486 + word, 24'h00E701), random_line(), record);
      expect_placed(record, 1);
      inject_expect_used(value);
      poison_mask[record.key] = word_error(word, 9 * word + 3, 1, (9 * word + 40) % 72);
      seq_read(486 + word, 24'h00E702);
      seq_read(486 + word, 24'h00E703);
      if (poison_mask.exists(record.key))
        fail($sformatf("ECC injection: line %h was not written back poisoned", record.address));
      ecc_expect($sformatf("level-0 write-backs with errors in word %0d", word), 1, 1);
    end

    // Victims written back from every level count their errors once each, with no promotion
    for (int level = 0; level < 4; level++) begin
      note($sformatf("ECC injection: both ways of level %0d, counted by the write-backs of their victims", level));
      set_way_count(2 * level + 2);
      value = inject_value(2 * level, 0, 2 * level + 1, 7 * level + 3, 0, 44);
      inject_arm(value);
      sequential(1, line_address(480 + level, 24'h00E500), random_line(), record);
      expect_placed(record, 2 * level);
      inject_expect_used(value);
      value = inject_value(2 * level + 1, 0, 2 * level, 11 * level + 1, 1, 44);
      inject_arm(value);
      sequential(1, line_address(480 + level, 24'h00E501), random_line(), record);
      expect_placed(record, 2 * level + 1);
      inject_expect_used(value);
      poison_mask[record.key] = word_error(2 * level, 11 * level + 1, 1, 44);
      seq_read(480 + level, 24'h00E502);
      seq_read(480 + level, 24'h00E503);
      if (poison_mask.exists(record.key))
        fail($sformatf("ECC injection: line %h was not written back poisoned", record.address));
      ecc_expect($sformatf("write-backs from level %0d", level), 1, 1);
    end
  endtask

  // Reset values, read and write, read-only and unmapped addresses
  task automatic run_registers();
    bit [31:0] value;
    bit [31:0] ecc_corrected;
    bit [31:0] ecc_uncorrectable;
    note("reset values");
    expect_register(ADDRESS_ID, 32'hFFFF_FF7F, {16'h4C43, 8'h01, 1'b0, cluster_id});
    expect_register(ADDRESS_CTRL, 32'hF1, 32'h80);
    expect_register(ADDRESS_WAY_STATUS, 32'hFFFF_FF0F, steady_way_status(8));
    expect_register(ADDRESS_INTERVAL, 32'h001F_FFFF, 32'h0001_0000);
    expect_register(ADDRESS_T_OFF, 32'h1FF, 8);
    expect_register(ADDRESS_T_ON, 32'h1FF, 32);
    expect_register(ADDRESS_ECC_CORRECTED, 32'hFFFF_FFFF, 0);
    expect_register(ADDRESS_ECC_UNCORRECTABLE, 32'hFFFF_FFFF, 0);
    expect_register(ADDRESS_FILL_DROPPED, 32'hFFFF_FFFF, 0);
    expect_register(ADDRESS_ECC_INJECT, 32'hFFFF_FFFF, 0);
    for (int w = 0; w < 8; w++)
      expect_register(ADDRESS_HIT_COUNT0 + 8'(4 * w), 32'hFFFF_FFFF, 0);

    note("unmapped reads return 0");
    for (int address = 8'h28; address < 8'h40; address += 4)
      expect_register(8'(address), 32'hFFFF_FFFF, 0);
    for (int address = 8'h60; address < 'h100; address += 4)
      expect_register(8'(address), 32'hFFFF_FFFF, 0);

    ecc_injection();
    inject_rearm();

    note("read and write under traffic");
    for (int s = 0; s < 64; s++)
      for (int t = 0; t < 4; t++)
        pool_add(s * 7 % SETS, 24'h001500 + 24'(t));
    traffic_on = 1;
    mrsp_stall_pct = 10;
    fork
      traffic_loop();
    join_none
    cfg_write(ADDRESS_T_OFF, 0);
    cfg_write(ADDRESS_T_ON, 511);
    for (int i = 0; i < 3; i++) begin
      bit [31:0] interval;
      bit [31:0] off;
      bit [31:0] on;
      interval = (i == 0) ? 32'h0010_0000 : (i == 1) ? 32'h1 : 32'h0001_2345;
      off = (i == 0) ? 32'h1FF : (i == 1) ? 32'h0 : 32'h0A5;
      on = (i == 0) ? 32'h1FF : (i == 1) ? 32'h15A : 32'h1FF;
      cfg_write(ADDRESS_INTERVAL, interval);
      expect_register(ADDRESS_INTERVAL, 32'h001F_FFFF, interval);
      cfg_write(ADDRESS_T_ON, on);
      expect_register(ADDRESS_T_ON, 32'h1FF, on);
      cfg_write(ADDRESS_T_OFF, off);
      expect_register(ADDRESS_T_OFF, 32'h1FF, off);
    end
    cfg_write(ADDRESS_T_OFF, 0);
    cfg_write(ADDRESS_T_ON, 511);
    cfg_write(ADDRESS_CTRL, 32'h81);
    expect_register(ADDRESS_CTRL, 32'hF1, 32'h81);
    cfg_write(ADDRESS_CTRL, 32'h80);
    expect_register(ADDRESS_CTRL, 32'hF1, 32'h80);

    note("writes to read-only registers have no effect");
    cfg_read(ADDRESS_ECC_CORRECTED, ecc_corrected);
    cfg_read(ADDRESS_ECC_UNCORRECTABLE, ecc_uncorrectable);
    cfg_write(ADDRESS_ID, 32'hFFFF_FFFF);
    cfg_write(ADDRESS_WAY_STATUS, 32'h0000_0002);
    cfg_write(ADDRESS_ECC_CORRECTED, 32'hFFFF_FFFF);
    cfg_write(ADDRESS_ECC_UNCORRECTABLE, 32'hFFFF_FFFF);
    cfg_write(ADDRESS_FILL_DROPPED, 32'h0000_FFFF);
    for (int w = 0; w < 8; w++)
      cfg_write(ADDRESS_HIT_COUNT0 + 8'(4 * w), 32'h000A_5A5A);
    expect_register(ADDRESS_ID, 32'hFFFF_FFFF, {16'h4C43, 8'h01, 1'b0, cluster_id});
    expect_register(ADDRESS_WAY_STATUS, 32'hFFFF_FF0F, steady_way_status(8));
    cfg_read(ADDRESS_ECC_CORRECTED, value);
    if (value == 32'hFFFF_FFFF && ecc_corrected != value)
      fail("a write to ECC_CORRECTED took effect");
    cfg_read(ADDRESS_ECC_UNCORRECTABLE, value);
    if (value == 32'hFFFF_FFFF && ecc_uncorrectable != value)
      fail("a write to ECC_UNCORRECTABLE took effect");
    expect_register(ADDRESS_FILL_DROPPED, 32'hFFFF_FFFF, 0);
    for (int w = 0; w < 8; w++) begin
      cfg_read(ADDRESS_HIT_COUNT0 + 8'(4 * w), value);
      if (value == 32'h000A_5A5A)
        fail($sformatf("a write to HIT_COUNT%0d took effect", w));
    end

    note("writes to unmapped addresses have no effect");
    cfg_write(ADDRESS_INTERVAL, 32'h0000_4321);
    cfg_write(ADDRESS_T_OFF, 32'h0);
    cfg_write(ADDRESS_T_ON, 32'h1FF);
    for (int address = 8'h28; address < 8'h40; address += 4)
      cfg_write(8'(address), 32'hDEAD_BEEF);
    for (int address = 8'h60; address < 'h100; address += 4)
      cfg_write(8'(address), 32'hDEAD_BEEF);
    expect_register(ADDRESS_CTRL, 32'hF1, 32'h80);
    expect_register(ADDRESS_INTERVAL, 32'h001F_FFFF, 32'h4321);
    expect_register(ADDRESS_T_OFF, 32'h1FF, 0);
    expect_register(ADDRESS_T_ON, 32'h1FF, 32'h1FF);
    expect_register(ADDRESS_WAY_STATUS, 32'hFFFF_FF0F, steady_way_status(8));
    for (int address = 8'h28; address < 8'h40; address += 4)
      expect_register(8'(address), 32'hFFFF_FFFF, 0);
    for (int address = 8'h60; address < 'h100; address += 4)
      expect_register(8'(address), 32'hFFFF_FFFF, 0);
    traffic_on = 0;
    mrsp_stall_pct = 0;
    wait_responses();
    final_sweep();
  endtask

  // Reset clk in traffic, offer a read and a register read at once, optionally reset again in the tag clear
  task automatic reset_clk_in_traffic(string moment, real hold_cycles, bit again_in_clear,
                                      bit offer_stray_fill);
    bit [31:0] value;
    note($sformatf("clk reset %s", moment));
    reset_clk_domain(hold_cycles, offer_stray_fill);
    fork
      begin
        cfg_read(ADDRESS_CTRL, value);
        if ((value & 32'hF1) != 32'h80)
          fail($sformatf("CTRL reads %h after the clk reset, expected 80", value));
      end
    join_none
    if (again_in_clear) begin
      wait_cycles(200);
      note("clk reset again during the tag clear");
      reset_clk_domain(3.5);
    end
    wait_ready(5000);
    note($sformatf("mreq_ready rose %0d cycles after rst_n", cycle - reset_release_cycle));
    wait_responses();
    if (records[probe_number].accept_cycle - reset_release_cycle < INIT_CYCLES)
      fail($sformatf("the read offered during the reset was taken at cycle %0d, %0d cycles after the reset, before the tag clear finished",
                     records[probe_number].accept_cycle, records[probe_number].accept_cycle - reset_release_cycle));
    while (cfg_command)
      @(posedge cfg_clk);
  endtask

  task automatic run_reset_clk();
    note("non-default registers, then traffic with slow memory and stalls");
    cfg_write(ADDRESS_INTERVAL, 32'h777);
    cfg_write(ADDRESS_T_OFF, 3);
    cfg_write(ADDRESS_T_ON, 200);
    for (int s = 0; s < 64; s++)
      for (int t = 0; t < 10; t++)
        pool_add(s * 3, 24'h001700 + 24'(t));
    fill_delay_min = 60;
    fill_delay_max = 250;
    fill_in_order = 0;
    evict_stall_pct = 50;
    mrsp_stall_pct = 20;
    traffic_write_pct = 60;
    traffic_on = 1;
    fork
      traffic_loop();
    join_none
    wait_cycles(1500);
    traffic_on = 0;

    // A fill offered during the reset is taken only after it, as a stray fill
    reset_clk_in_traffic("with misses, fills and write-backs in flight", 7.3, 0, 1);
    expect_register(ADDRESS_INTERVAL, 32'h001F_FFFF, 32'h0001_0000);
    expect_register(ADDRESS_T_OFF, 32'h1FF, 8);
    expect_register(ADDRESS_T_ON, 32'h1FF, 32);
    expect_register(ADDRESS_WAY_STATUS, 32'hFFFF_FF0F, steady_way_status(8));
    wait_quiet(20);
    if (stray_fills_accepted != 1)
      fail("the fill offered during the reset was not taken after it");
    expect_register(ADDRESS_FILL_DROPPED, 32'hFFFF_FFFF, 1);

    note("traffic until a write-back is cut between its beats");
    traffic_on = 1;
    fork
      traffic_loop();
    join_none
    wait_cycles(800);
    begin
      longint start;
      start = cycle;
      while (!writeback_open && cycle - start < 20000)
        @(posedge clk);
      if (!writeback_open)
        note("no write-back was open; resetting without one");
      evict_hold = 1;
    end
    traffic_on = 0;
    wait_cycles(3);
    reset_clk_in_traffic("between the beats of a write-back, then again in the tag clear", 4.6, 1, 0);
    expect_register(ADDRESS_FILL_DROPPED, 32'hFFFF_FFFF, 0);

    note("traffic after the resets");
    traffic_on = 1;
    fork
      traffic_loop();
    join_none
    wait_cycles(1500);
    traffic_on = 0;
    evict_stall_pct = 0;
    mrsp_stall_pct = 0;
    final_sweep();
    clk_reset_cuts_write();
  endtask

  // A cfg reset alone in mid-traffic keeps every register
  task automatic run_reset_cfg();
    bit [31:0] value;
    int accepted_before;
    note("non-default registers and way count 7");
    cfg_write(ADDRESS_INTERVAL, 32'h2345);
    cfg_write(ADDRESS_T_OFF, 32'h11);
    cfg_write(ADDRESS_T_ON, 32'h1F0);
    set_way_count(7);
    for (int s = 0; s < 48; s++)
      for (int t = 0; t < 10; t++)
        pool_add(s * 5 + 1, 24'h001800 + 24'(t));
    random_cluster_bits = 1;
    traffic_write_pct = 60;
    evict_stall_pct = 20;
    fill_delay_min = 5;
    fill_delay_max = 40;
    fill_in_order = 0;
    traffic_on = 1;
    fork
      traffic_loop();
    join_none
    wait_cycles(1000);

    note("cfg reset in the middle of a register write");
    fork
      begin
        bit [31:0] unused;
        cfg_access(1, ADDRESS_T_ON, 32'h0AA, unused);
      end
    join_none
    @(posedge cfg_clk);
    @(posedge cfg_clk);
    #3.1;
    cfg_rst_n = 0;
    accepted_before = acceptances;
    #(52.0);
    cfg_rst_n = 1;
    if (acceptances == accepted_before)
      fail("the mesh port took no request while cfg_rst_n was asserted");
    cfg_read(ADDRESS_T_ON, value);
    if (value[8:0] != 9'h1F0 && value[8:0] != 9'h0AA)
      fail($sformatf("T_ON reads %h after the cfg reset, expected 1F0 or 0AA", value));
    expect_register(ADDRESS_INTERVAL, 32'h001F_FFFF, 32'h2345);
    expect_register(ADDRESS_T_OFF, 32'h1FF, 32'h11);
    expect_register(ADDRESS_CTRL, 32'hF1, 32'h70);
    expect_register(ADDRESS_WAY_STATUS, 32'hFFFF_FF0F, steady_way_status(7));
    expect_register(ADDRESS_ID, 32'hFFFF_FFFF, {16'h4C43, 8'h01, 1'b0, cluster_id});

    note("cfg reset with no access, then a write in the first cycle after it");
    @(posedge cfg_clk);
    #2.3;
    cfg_rst_n = 0;
    #(41.0);
    cfg_rst_n = 1;
    cfg_write(ADDRESS_CTRL, 32'h80);
    wait_way_count(8);
    model.enable();

    // A pulse between two cfg_clk edges holds the port for exactly two edges, the shortest reset
    note("short cfg reset just after an acknowledge, with nothing behind it");
    cfg_reset_after_ack(ADDRESS_T_OFF, 32'h11, 0, 0);
    note("short cfg reset just after an acknowledge, then a read in the first cycle after it");
    cfg_reset_after_ack(ADDRESS_T_OFF, 32'h11, 1, ADDRESS_INTERVAL);
    cfg_reset_after_ack(ADDRESS_INTERVAL, 32'h2345, 1, ADDRESS_T_OFF);
    cfg_reset_after_ack(ADDRESS_ID, {16'h4C43, 8'h01, 1'b0, cluster_id}, 1, ADDRESS_CTRL);
    wait_cycles(500);
    traffic_on = 0;
    wait_responses();
    random_cluster_bits = 0;
    evict_stall_pct = 0;
    final_sweep();
    cfg_reset_cuts_write();
    cfg_stopped_power_up();
  endtask

  // Read a register, pulse cfg_rst_n in the cycle after the requester saw cfg_ack, then read another
  task automatic cfg_reset_after_ack(bit [7:0] address, bit [31:0] expected, bit follow,
                                     bit [7:0] next_address);
    bit [31:0] value;
    bit [31:0] next_value;
    bit finished;
    finished = 0;
    fork
      begin
        cfg_read(address, value);
        finished = 1;
      end
    join_none
    do begin
      @(posedge cfg_clk);
      #0.5;
    end while (cfg_state != 2);
    #1.5;
    cfg_rst_n = 0;
    #3.0;
    cfg_rst_n = 1;
    wait (finished);
    if (value != expected)
      fail($sformatf("register %h reads %h before the cfg reset, expected %h", address, value,
                     expected));
    if (follow) begin
      case (next_address)
        ADDRESS_INTERVAL: next_value = 32'h2345;
        ADDRESS_T_OFF: next_value = 32'h11;
        default: next_value = 32'h80;
      endcase
      cfg_read(next_address, value);
      if (value != next_value)
        fail($sformatf("register %h reads %h in the first access after a short cfg reset, expected %h",
                       next_address, value, next_value));
    end else begin
      repeat (12) begin
        @(posedge cfg_clk);
        if (cfg_ack !== 1'b0)
          fail("cfg_ack rose after a short cfg reset with no request");
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Register accesses cut by a reset or met by an error report

  // A clk reset 20 to 30 cycles after cfg_req rose, when the write of T_ON has been performed and
  // its acknowledge is on its way. The requester keeps cfg_req high for four cfg_clk cycles after it
  // sees cfg_ack. The request must be acknowledged once, and performed once.
  task automatic clk_reset_cuts_write();
    bit [31:0] value;
    bit [31:0] expected;
    int rises;
    bit acknowledged_in_reset;
    longint ready_cycle;
    int cut_in_flight;
    note("clk resets that cut a register write whose acknowledge is on its way");
    cut_in_flight = 0;
    cfg_hold_after_ack = 4;
    for (int delay = 20; delay <= 30; delay++) begin
      rises = cfg_ack_rises;
      fork
        cfg_write(ADDRESS_T_ON, 32'h1A5);
      join_none
      do
        @(posedge clk);
      while (cfg_state != 1);
      while (cycle < cfg_request_cycle + delay)
        @(posedge clk);
      reset_clk_domain(4.0);
      wait_ready(5000);
      ready_cycle = cycle;
      while (cfg_command)
        @(posedge cfg_clk);
      if (cfg_ack_rises - rises != 1)
        fail($sformatf("a write of T_ON cut by a clk reset %0d cycles after cfg_req rose was acknowledged %0d times, expected once",
                       delay, cfg_ack_rises - rises));
      acknowledged_in_reset = cfg_ack_rise_cycle < ready_cycle;
      if (acknowledged_in_reset)
        cut_in_flight++;

      // Performed before the reset, the write is lost in it; performed after the tag clear, it stands
      expected = acknowledged_in_reset ? 32 : 32'h1A5;
      cfg_read(ADDRESS_T_ON, value);
      note($sformatf("clk reset %0d cycles after cfg_req rose: acknowledged %s, T_ON reads %h", delay,
                     acknowledged_in_reset ? "during the reset or tag clear" : "after the tag clear", value));
      if (value[8:0] != expected[8:0])
        fail($sformatf("T_ON reads %h after a write cut by a clk reset %0d cycles after cfg_req rose, expected %h",
                       value, delay, expected));
      wait_responses();
    end
    cfg_hold_after_ack = 0;
    note($sformatf("%0d of 11 clk resets cut a write whose acknowledge was on its way", cut_in_flight));
    if (cut_in_flight == 0)
      fail("no clk reset cut a register write whose acknowledge was on its way");
  endtask

  // Cycles from the moment a write is issued on an idle cluster to its acceptance
  int write_accept_latency = 0;

  // Issue a line write on an idle cluster some cycles after a cfg_clk edge, which falls every ten
  // cycles and between two clk edges
  task automatic write_after_edge(int set, bit [23:0] tag, int lead, output int number,
                                  output longint start);
    wait_responses();
    wait_quiet(20);
    wait_cycles(30);
    @(posedge cfg_clk);
    start = cycle;
    #(period_ns * lead);
    number = issue(1, line_address(set, tag), random_line());
    while (!records[number].accepted)
      @(posedge clk);
    write_accept_latency = int'(records[number].accept_cycle - (start + lead));
  endtask

  // Write a line so that cfg_req rises for the given access of ECC_INJECT exactly `delay` cycles
  // after the line is accepted
  task automatic access_after_write(int set, bit [23:0] tag, int delay, bit write,
                                    bit [31:0] data, output int number, output int actual,
                                    output bit [31:0] rdata);
    longint start;
    longint request_edge;
    int lead;
    bit finished;
    lead = (10 - (delay + write_accept_latency) % 10) % 10;
    write_after_edge(set, tag, lead, number, start);
    request_edge = start + 10 * ((records[number].accept_cycle + delay - start + 9) / 10);
    while (cycle < request_edge - 5)
      @(posedge clk);
    finished = 0;
    fork
      begin
        cfg_access(write, ADDRESS_ECC_INJECT, data, rdata);
        finished = 1;
      end
    join_none
    wait (finished);
    actual = int'(cfg_request_cycle - records[number].accept_cycle);
  endtask

  // ECC_CORRECTED before and after one read of a line
  task automatic corrected_by_read(int set, bit [23:0] tag, output int count);
    bit [31:0] earlier;
    bit [31:0] later;
    int number;
    cfg_read(ADDRESS_ECC_CORRECTED, earlier);
    single_request(0, set, tag, number);
    cfg_read(ADDRESS_ECC_CORRECTED, later);
    count = int'(later - earlier);
  endtask

  // A one-shot arming of way 2 is taken by line x, and ECC_INJECT is written again with the same
  // value while x's report is on its way to the register file. Reads of ECC_INJECT at the same
  // moments first find the cycle in which the report arrives, so that the run can count the writes
  // that meet it. Line y must then take the new arming, and z must not.
  task automatic inject_rearm();
    bit [31:0] value;
    bit [31:0] read_value;
    bit armed_at [int];
    int number;
    int actual;
    int meet_delay;
    int met;
    int x_count;
    int y_count;
    int z_count;
    int set;
    longint start;
    note("ECC_INJECT written again as the report of the last line arrives: three ways");
    set_way_count(3);
    value = 32'h0001_0201;
    set = 420;
    write_after_edge(set, 24'h00F000, 0, number, start);
    note($sformatf("a line write on an idle cluster is accepted %0d cycles after it is issued", write_accept_latency));
    set++;
    wait_responses();
    wait_quiet(20);

    // Find the delay at which a read sees the report's clearing first
    for (int delay = 12; delay <= 20; delay++) begin
      inject_arm(value);
      access_after_write(set, 24'h00F000, delay, 0, 0, number, actual, read_value);
      if (actual != delay)
        fail($sformatf("ECC_INJECT read %0d cycles after the line was accepted, planned %0d", actual, delay));
      armed_at[actual] = read_value[0];
      note($sformatf("ECC_INJECT read %0d cycles after the line was accepted: ARM %0d", actual, read_value[0]));
      set++;
    end
    meet_delay = -1;
    foreach (armed_at[delay])
      if (meet_delay < 0 && !armed_at[delay])
        meet_delay = delay - 1;
    foreach (armed_at[delay])
      if (armed_at[delay] != (delay <= meet_delay))
        fail($sformatf("ARM reads %0d %0d cycles after the line was accepted, but the report clears it after %0d",
                       armed_at[delay], delay, meet_delay));
    note($sformatf("the report of the line meets an access %0d cycles after the line was accepted", meet_delay));

    // Write ECC_INJECT again 14 to 17 cycles after x was accepted
    met = 0;
    for (int delay = 14; delay <= 17; delay++) begin
      inject_arm(value);
      access_after_write(set, 24'h00F000, delay, 1, value, number, actual, read_value);
      if (actual != delay)
        fail($sformatf("ECC_INJECT written %0d cycles after line x was accepted, planned %0d", actual, delay));
      if (actual == meet_delay)
        met++;
      single_request(1, set + 1, 24'h00F000, number);
      single_request(1, set + 2, 24'h00F000, number);
      inject_expect_used(value);
      corrected_by_read(set, 24'h00F000, x_count);
      corrected_by_read(set + 1, 24'h00F000, y_count);
      corrected_by_read(set + 2, 24'h00F000, z_count);
      note($sformatf("ECC_INJECT written again %0d cycles after x: x, y and z read with %0d, %0d and %0d corrected errors",
                     actual, x_count, y_count, z_count));
      if (actual >= meet_delay && x_count != 1)
        fail($sformatf("line x, which took the arming before ECC_INJECT was written again %0d cycles after it, reads with %0d corrected errors, expected 1",
                       actual, x_count));
      if (y_count != 1)
        fail($sformatf("line y after ECC_INJECT was written again %0d cycles after x reads with %0d corrected errors, expected 1",
                       actual, y_count));
      if (z_count != 0)
        fail($sformatf("line z reads with %0d corrected errors, expected 0, since y took the one-shot arming",
                       z_count));
      set += 3;
    end
    note($sformatf("%0d of 4 writes of ECC_INJECT met the report of line x", met));
    if (met == 0)
      fail("no write of ECC_INJECT met the report of line x");
    set_way_count(8);
  endtask

  // cfg_rst_n falls 1.0 to 4.0 ns after the cfg_clk edge that registers cfg_req of a write. The
  // requester, reset with it, drops cfg_req and its write data, and keeps cfg_we and cfg_addr. The
  // register must hold its old value or the written one.
  task automatic cfg_reset_cut(bit [7:0] address, bit [31:0] mask, bit [31:0] old_value,
                               bit [31:0] data, bit [31:0] reset_data, real delay,
                               inout int before_access);
    bit [31:0] value;
    cfg_write(address, old_value);
    fork
      begin
        bit [31:0] unused;
        cfg_access(1, address, data, unused);
      end
    join_none
    do begin
      @(posedge cfg_clk);
      #0.1;
    end while (cfg_state != 1);
    @(posedge cfg_clk);
    #(delay);
    cfg_rst_n = 0;
    cfg_req = 0;
    cfg_wdata = reset_data;

    // The clk side samples the request in a two-flop synchronizer, so no access can be
    // performed within two clk cycles of the edge that registered it
    if (delay < 2.0 * period_ns)
      before_access++;
    #(20.0);
    cfg_rst_n = 1;
    while (cfg_command)
      @(posedge cfg_clk);
    cfg_read(address, value);
    note($sformatf("cfg reset %.2f ns after the edge that registered a write of %h: reads %h", delay,
                   data & mask, value & mask));
    if ((value & mask) != (old_value & mask) && (value & mask) != (data & mask))
      fail($sformatf("register %h reads %h after a write of %h cut by cfg_rst_n %.2f ns after the edge that registered it, expected the old value %h or the written one",
                     address, value & mask, data & mask, delay, old_value & mask));
  endtask

  task automatic cfg_reset_cuts_write();
    int before_access;
    note("cfg resets that cut a register write after the edge that registered it");
    before_access = 0;
    for (int step = 0; step <= 12; step++)
      cfg_reset_cut(ADDRESS_T_ON, 32'h1FF, 32'h0F0, 32'h15A, 32'h0, 1.0 + 0.25 * step, before_access);
    for (int step = 0; step < 4; step++) begin
      cfg_reset_cut(ADDRESS_CTRL, 32'hF1, 32'h80, 32'h90, 32'h0, 1.0 + 0.5 * step, before_access);
      expect_register(ADDRESS_WAY_STATUS, 32'hFFFF_FF0F, steady_way_status(8));
    end
    cfg_write(ADDRESS_CTRL, 32'h80);
    note($sformatf("%0d of 17 cfg resets fell before the clk side could perform the cut write", before_access));
    if (before_access == 0)
      fail("no cfg reset fell before the clk side could perform the cut write");
  endtask

  // A write of T_OFF is registered while the clk domain is in reset, so that its access waits. Then
  // cfg_clk stops and cfg_rst_n comes and goes, which leaves the request flop high with no cfg_clk
  // edge to clear it, as a power-up with cfg_clk stopped may leave it. No access may be performed
  // before a cfg_clk edge after the reset registers a request, so T_OFF must keep its reset value.
  task automatic cfg_stopped_power_up();
    note("a write registered in a clk reset, then a cfg reset with cfg_clk stopped");
    while (cfg_command)
      @(posedge cfg_clk);
    wait_responses();
    wait_quiet();

    // Hold the clk domain in reset while the write's request is registered
    fork
      reset_clk_domain(60.0);
    join_none
    #(1.0);
    fork
      begin
        bit [31:0] unused;
        cfg_access(1, ADDRESS_T_OFF, 32'h0000_01E0, unused);
      end
    join_none
    do begin
      @(posedge cfg_clk);
      #0.1;
    end while (cfg_state != 1);
    @(posedge cfg_clk);
    #(1.0);

    // Stop cfg_clk low and reset the port and the requester with it
    cfg_clock_stopped = 1;
    #(6.0);
    if (rst_n !== 1'b0)
      fail("rst_n rose before the cfg reset, so the cut write could be performed");
    cfg_rst_n = 0;
    cfg_req = 0;
    cfg_wdata = 32'h0;
    wait (rst_n === 1'b1);
    wait_cycles(3);
    cfg_rst_n = 1;
    wait_ready(5000);
    wait_cycles(600);

    // Run cfg_clk again and read the registers that the write would change
    note("cfg_clk runs again, reading the registers");
    cfg_clock_stopped = 0;

    // Let the requester take its own reset at the first edges, which would abandon a posted read
    repeat (4)
      @(posedge cfg_clk);
    expect_register(ADDRESS_T_OFF, 32'h1FF, 32'h008);
    expect_register(ADDRESS_T_ON, 32'h1FF, 32'h020);
    expect_register(ADDRESS_INTERVAL, 32'h001F_FFFF, 32'h1_0000);
    expect_register(ADDRESS_CTRL, 32'hF1, 32'h80);
  endtask

  // Fills for no waiting request
  task automatic offer_stray(bit [4:0] tag);
    fill_item item;
    item = new();
    item.tag = tag;
    item.stray = 1;
    item.due_cycle = 0;
    item.data = random_line();
    item.error = roll(50);
    fills_owed.push_back(item);
  endtask

  // Hold mrsp_ready low while misses are filled, so that filled lines wait for the egress and
  // later fills wait for a free line, then let the responses go and compare their data
  task automatic fills_held_at_egress();
    int waited;
    note("16 misses filled while mrsp_ready is held low, with gaps inside fills");
    fill_delay_min = 4;
    fill_delay_max = 12;
    fill_gap_pct = 100;
    mrsp_stall_pct = 100;
    for (int s = 0; s < 16; s++)
      void'(issue(0, line_address(440 + s, 24'h001A00), '0));
    waited = 0;
    repeat (600) begin
      @(posedge clk);
      if (fill_valid && fill_ready === 1'b0)
        waited++;
    end
    mrsp_stall_pct = 0;
    wait_responses();
    wait_quiet(20);
    fill_gap_pct = 0;
    note($sformatf("a fill waited for a free fill line in %0d cycles", waited));
  endtask

  task automatic run_stray();
    int expected;
    bit [4:0] tag;
    note("four stray fills with nothing waiting");
    offer_stray(5'd0);
    offer_stray(5'd9);
    offer_stray(5'd22);
    offer_stray(5'd31);
    wait_quiet(20);
    if (stray_fills_accepted != 4)
      fail($sformatf("%0d of 4 stray fills were accepted", stray_fills_accepted));
    expect_register(ADDRESS_FILL_DROPPED, 32'hFFFF_FFFF, 4);

    note("stray fills between the fills of 40 misses");
    fill_delay_min = 150;
    fill_delay_max = 400;
    fill_in_order = 0;
    for (int s = 0; s < 40; s++)
      void'(issue(s % 3 == 0, line_address(400 + s, 24'h001900), random_line()));
    wait_cycles(100);
    expected = 4;
    for (int i = 0; i < 6; i++) begin
      tag = 5'd31;
      while (tags_owed[tag] && tag > 0)
        tag--;
      offer_stray(tag);
      expected++;
      wait_cycles(40);
    end
    wait_responses();
    wait_quiet(20);
    expect_register(ADDRESS_FILL_DROPPED, 32'hFFFF_FFFF, expected);
    fills_held_at_egress();

    note("stray fill after a clk reset");
    reset_clk_domain(5.0);
    wait_ready(5000);
    offer_stray(5'd7);
    wait_quiet(20);
    expect_register(ADDRESS_FILL_DROPPED, 32'hFFFF_FFFF, 1);
    for (int s = 0; s < 40; s++)
      void'(issue(0, line_address(400 + s, 24'h001900), '0));
    wait_responses();
    final_sweep();
  endtask

  // Random mixed traffic with a fixed seed
  task automatic run_random();
    int seed;
    int sram_seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("sram_random=%d", sram_seed))
      sram_seed = 0;
    note($sformatf("seed %0d, SRAM fill seed %0d (0 starts the bench's own SRAM models from zero)", seed, sram_seed));
    for (int s = 0; s < 24; s++)
      for (int t = 0; t < 12; t++)
        pool_add(s * 21 % SETS, 24'h002000 + 24'(t));
    for (int i = 0; i < 200; i++)
      pool_add($urandom_range(SETS - 1), 24'h002100 + 24'($urandom_range(4095)));
    mrsp_stall_pct = 25;
    evict_stall_pct = 30;
    fill_delay_min = 2;
    fill_delay_max = 120;
    fill_in_order = 0;
    fill_error_pct = 3;
    fill_gap_pct = 30;
    mesh_gap_pct = 20;
    write_gap_pct = 30;
    random_cluster_bits = 1;
    traffic_write_pct = 40;
    traffic_on = 1;
    fork
      traffic_loop();
    join_none
    wait_cycles(3000);
    note("way count 5 under traffic");
    set_way_count(5);
    wait_cycles(2000);
    note("way count 8 under traffic");
    set_way_count(8);
    wait_cycles(2000);
    traffic_on = 0;
    wait_responses();
    fill_error_pct = 0;
    fill_gap_pct = 0;
    mesh_gap_pct = 0;
    write_gap_pct = 0;
    mrsp_stall_pct = 0;
    evict_stall_pct = 0;
    final_sweep();
  endtask

  // Each run starts from its own process, which keeps the generated code of each small
  bit run_started = 0;
  bit run_finished = 0;

  function automatic bit known_run(string name);
    return name inside {"workload", "latency", "collisions", "promotion", "evict", "adapt_drain", "adapt_count", "registers", "reset_clk", "reset_cfg", "stray", "random",
                     "clk_reset_write", "inject_rearm", "cfg_reset_write", "cfg_stopped_power_up"};
  endfunction

  initial begin
    wait (run_started);
    if (test_name == "workload") begin
      run_workload();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "latency") begin
      run_latency();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "collisions") begin
      run_collisions();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "promotion") begin
      run_promotion();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "evict") begin
      run_evict();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "adapt_drain") begin
      run_adapt_drain();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "adapt_count") begin
      run_adapt_count();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "registers") begin
      run_registers();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "reset_clk") begin
      run_reset_clk();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "reset_cfg") begin
      run_reset_cfg();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "stray") begin
      run_stray();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "random") begin
      run_random();
      run_finished = 1;
    end
  end

  // The four checks below also run inside reset_clk, registers and reset_cfg
  initial begin
    wait (run_started);
    if (test_name == "clk_reset_write") begin
      clk_reset_cuts_write();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "inject_rearm") begin
      inject_rearm();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "cfg_reset_write") begin
      cfg_reset_cuts_write();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "cfg_stopped_power_up") begin
      cfg_stopped_power_up();
      run_finished = 1;
    end
  end

  // ---------------------------------------------------------------------------
  // Main

  initial begin
    longint limit_cycles;
    $timeformat(-9, 2, " ns", 0);
    model = new();
    store = new();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    limit_cycles = 400000;
    fork
      begin
        #(period_ns * real'(limit_cycles));
        fail($sformatf("watchdog: the run did not end within %0d cycles", limit_cycles));
      end
    join_none
    note("start");
    initial_reset();
    if (!known_run(test_name))
      fail($sformatf("unknown test %s", test_name));
    run_started = 1;
    wait (run_finished);
    wait_responses();
    wait_quiet(20);
    expect_no_ecc_errors();
    note($sformatf("%0d requests answered, %0d dropped by resets, %0d write-backs, %0d memory reads, %0d fills, %0d stray",
                   responded, dropped, writebacks_seen, memory_reads_seen, fills_accepted,
                   stray_fills_accepted));
    if (error_count == 0)
      $display("BENCH PASS");
    $finish;
  end

endmodule
