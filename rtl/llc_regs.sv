// Register port and register file

module llc_regs (
  // Register port, cfg_clk domain
  input  logic                                         cfg_clk,
  input  logic                                         cfg_rst_n,
  input  logic                                         cfg_req,
  output logic                                         cfg_ack,
  input  logic                                         cfg_we,
  input  logic [7:0]                                   cfg_addr,
  input  logic [31:0]                                  cfg_wdata,
  output logic [31:0]                                  cfg_rdata,

  // Register file, clk domain
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic [llc_pkg::CLUSTER_BITS-1:0]             cluster_id,
  output logic                                         cfg_adapt_enable,
  output logic [3:0]                                   cfg_way_count,
  output logic                                         cfg_way_count_write,
  output logic [20:0]                                  cfg_interval,
  output logic [8:0]                                   cfg_t_off,
  output logic [8:0]                                   cfg_t_on,
  input  logic [3:0]                                   way_count,
  input  logic [llc_pkg::WAYS-1:0]                     way_en,
  input  logic [llc_pkg::WAYS-1:0]                     active_search_mask,
  input  logic [llc_pkg::WAYS-1:0]                     fill_mask,
  input  logic [llc_pkg::WAYS*llc_pkg::HIT_COUNT_BITS-1:0] hit_counts,
  input  logic                                         init_done,
  input  logic [llc_pkg::WAYS-1:0]                     ecc_corrected,
  input  logic [llc_pkg::WAYS-1:0]                     ecc_uncorrectable,
  input  logic [llc_pkg::WAYS-1:0]                     inject_used,
  output logic [$bits(llc_pkg::inject_t)-1:0]          inject,
  output logic [2:0]                                   inject_way,
  input  logic                                         fill_dropped
);

  import llc_pkg::*;

  // cfg_clk side
  logic        request;
  logic        captured_write;
  logic [7:0]  captured_address;
  logic [31:0] captured_data;
  logic        acknowledge_sync;
  logic        acknowledge;
  logic [31:0] read_data;

  // clk side
  logic        request_sync;
  logic        served;
  logic        access;
  logic        write_access;
  logic [31:0] read_value;
  logic [31:0] read_word;

  // Register the request for the crossing
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      request <= 1'b0;
    end else begin
      request <= cfg_req;
    end
  end

  // Capture the access at the edge that registers a new request. The copy
  // holds until the next request, also while a requester in reset drives
  // other values, and the clk side reads it only after the request has
  // passed its synchronizer.
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst_n && cfg_req && !request) begin
      captured_write <= cfg_we;
      captured_address <= cfg_addr;
      captured_data <= cfg_wdata;
    end
  end

  // Gate the request with the synchronized cfg_clk reset, which asserts at
  // once and releases two cfg_clk edges after the request has been cleared.
  // A request flop that kept its power-up value while cfg_clk was stopped
  // then never reaches the clk side. The two inputs never change at the
  // same edge, so the gate cannot glitch into the synchronizer.
  logic request_live;

  assign request_live = request && cfg_rst_n;

  // Keep the clk side of the handshake out of the clk reset, so that a
  // reset of clk alone never ends a handshake whose acknowledge is still
  // on its way. Both flops follow the gated request, which is low while
  // cfg_rst_n is low, and are low three clk cycles after it falls.
  llc_sync u_request_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(request_live),
    .q(request_sync)
  );

  // Perform one access per request
  assign access = request_sync && !served && init_done;
  assign write_access = access && captured_write;

  always_ff @(posedge clk) begin
    if (!request_sync) begin
      served <= 1'b0;
    end else if (access) begin
      served <= 1'b1;
    end
  end

  // Hold the read word for the cfg_clk side
  always_ff @(posedge clk) begin
    if (access) begin
      read_word <= read_value;
    end
  end

  llc_sync u_acknowledge_sync (
    .clk(cfg_clk),
    .rst_n(cfg_rst_n),
    .d(served),
    .q(acknowledge_sync)
  );

  // Capture the read word as the acknowledge rises
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      acknowledge <= 1'b0;
      read_data <= '0;
    end else begin
      acknowledge <= acknowledge_sync;
      if (acknowledge_sync && !acknowledge) begin
        read_data <= read_word;
      end
    end
  end

  // Gate the acknowledge with the synchronized reset, which asserts at once,
  // so that it falls with cfg_rst_n and not at the next cfg_clk edge
  assign cfg_ack = acknowledge && cfg_rst_n;
  assign cfg_rdata = read_data;

  // Configuration registers
  logic        adapt_enable;
  logic [3:0]  requested_way_count;
  logic        way_count_write;
  logic [20:0] interval;
  logic [8:0]  t_off;
  logic [8:0]  t_on;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      adapt_enable <= 1'b0;
      requested_way_count <= 4'd8;
      way_count_write <= 1'b0;
      interval <= 21'h10000;
      t_off <= 9'd8;
      t_on <= 9'd32;
    end else begin
      way_count_write <= 1'b0;
      if (write_access) begin
        case (captured_address)
          REG_CTRL: begin
            adapt_enable <= captured_data[0];
            requested_way_count <= captured_data[7:4];
            way_count_write <= 1'b1;
          end
          REG_INTERVAL: interval <= captured_data[20:0];
          REG_T_OFF: t_off <= captured_data[8:0];
          REG_T_ON: t_on <= captured_data[8:0];
          default: ;
        endcase
      end
    end
  end

  assign cfg_adapt_enable = adapt_enable;
  assign cfg_way_count = requested_way_count;
  assign cfg_way_count_write = way_count_write;
  assign cfg_interval = interval;
  assign cfg_t_off = t_off;
  assign cfg_t_on = t_on;

  // Error injection. A way reports the line that takes a one-shot arming,
  // and the arming clears then. Every write holds the arming off for 15
  // cycles and drops the reports that arrive meanwhile. The low arming
  // clears the way's spent mark, and the round trip to the farthest way and
  // back takes 7 cycles, so every dropped report belongs to an earlier
  // arming and every later one to this.
  inject_t     inject_q;
  logic [2:0]  inject_way_q;
  logic [3:0]  inject_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_q <= '0;
      inject_way_q <= 3'd0;
      inject_hold <= 4'd0;
    end else if (write_access && captured_address == REG_ECC_INJECT) begin
      inject_q.armed <= captured_data[0];
      inject_q.continuous <= captured_data[1];
      inject_q.tag <= captured_data[2];
      inject_q.double_bit <= captured_data[3];
      inject_q.word <= captured_data[6:4];
      inject_way_q <= captured_data[10:8];
      inject_q.first_bit <= captured_data[22:16];
      inject_q.second_bit <= captured_data[30:24];
      inject_hold <= 4'd15;
    end else if (inject_hold != 4'd0) begin
      inject_hold <= inject_hold - 4'd1;
    end else if (inject_used != '0 && !inject_q.continuous) begin
      inject_q.armed <= 1'b0;
    end
  end

  inject_t inject_out;

  always_comb begin
    inject_out = inject_q;
    inject_out.armed = inject_q.armed && inject_hold == 4'd0;
  end

  assign inject = inject_out;

  assign inject_way = inject_way_q;

  // Count the event pulses of each cycle
  logic [3:0] corrected_events;
  logic [3:0] uncorrectable_events;
  logic       dropped_event;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_events <= '0;
      uncorrectable_events <= '0;
      dropped_event <= 1'b0;
    end else begin
      corrected_events <= 4'(ecc_corrected[0]) + 4'(ecc_corrected[1]) + 4'(ecc_corrected[2]) + 4'(ecc_corrected[3]) + 4'(ecc_corrected[4]) + 4'(ecc_corrected[5]) + 4'(ecc_corrected[6]) + 4'(ecc_corrected[7]);
      uncorrectable_events <= 4'(ecc_uncorrectable[0]) + 4'(ecc_uncorrectable[1]) + 4'(ecc_uncorrectable[2]) + 4'(ecc_uncorrectable[3]) + 4'(ecc_uncorrectable[4]) + 4'(ecc_uncorrectable[5]) + 4'(ecc_uncorrectable[6]) + 4'(ecc_uncorrectable[7]);
      dropped_event <= fill_dropped;
    end
  end

  // Saturating counters. Whether a sum overflows is found from the upper
  // bits of the count alone, so the wide sum needs no select behind it.
  function automatic logic [31:0] saturating_add(input logic [31:0] count, input logic [3:0] events);
    logic [4:0] lower;
    lower = {1'b0, count[3:0]} + {1'b0, events};
    if (count[31:4] == '1 && lower[4]) begin
      return '1;
    end
    return count + 32'(events);
  endfunction

  logic [31:0] corrected_count;
  logic [31:0] uncorrectable_count;
  logic [31:0] dropped_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_count <= '0;
      uncorrectable_count <= '0;
      dropped_count <= '0;
    end else begin
      corrected_count <= saturating_add(corrected_count, corrected_events);
      uncorrectable_count <= saturating_add(uncorrectable_count, uncorrectable_events);
      dropped_count <= saturating_add(dropped_count, 4'(dropped_event));
    end
  end

  // Select the read value
  always_comb begin
    read_value = '0;
    case (captured_address)
      REG_ID: read_value = {ID_VALUE, ID_REVISION, 1'b0, cluster_id};
      REG_CTRL: read_value = {24'd0, requested_way_count, 3'd0, adapt_enable};
      REG_WAY_STATUS: read_value = {fill_mask, active_search_mask, way_en, 4'd0, way_count};
      REG_INTERVAL: read_value = {11'd0, interval};
      REG_T_OFF: read_value = {23'd0, t_off};
      REG_T_ON: read_value = {23'd0, t_on};
      REG_ECC_CORRECTED: read_value = corrected_count;
      REG_ECC_UNCORRECTABLE: read_value = uncorrectable_count;
      REG_FILL_DROPPED: read_value = dropped_count;
      REG_ECC_INJECT: read_value = {1'b0, inject_q.second_bit, 1'b0, inject_q.first_bit, 5'd0, inject_way_q,
                                    1'b0, inject_q.word, inject_q.double_bit, inject_q.tag,
                                    inject_q.continuous, inject_q.armed};
      default: begin
        for (int w = 0; w < WAYS; w++) begin
          if (captured_address == REG_HIT_COUNT0 + 8'(4 * w)) begin
            read_value = {12'd0, hit_counts[w*HIT_COUNT_BITS +: HIT_COUNT_BITS]};
          end
        end
      end
    endcase
  end

endmodule
