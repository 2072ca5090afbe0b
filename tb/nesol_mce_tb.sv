// Nesol-MCE top-level testbench
module nesol_mce_tb;
  import mce_model_pkg::*;

  // Clocks and resets
  real period_ns;
  logic clk;
  logic cfg_clk;
  logic rst_n;
  logic cfg_rst_n;
  bit cfg_phase;

  // Ports
  logic [SOURCES-1:0] in_tvalid;
  logic [SOURCES-1:0] in_tready;
  logic [255:0] in_tdata [SOURCES];
  logic [4:0] in_tdest [SOURCES];
  logic [4:0] in_tuser [SOURCES];
  logic [SOURCES-1:0] in_tlast;
  logic out_tvalid;
  logic out_tready;
  logic [255:0] out_tdata;
  logic [31:0] out_tkeep;
  logic out_tlast;
  logic csr_awvalid;
  logic csr_awready;
  logic [7:0] csr_awaddr;
  logic csr_wvalid;
  logic csr_wready;
  logic [31:0] csr_wdata;
  logic [3:0] csr_wstrb;
  logic csr_bvalid;
  logic csr_bready;
  logic [1:0] csr_bresp;
  logic csr_arvalid;
  logic csr_arready;
  logic [7:0] csr_araddr;
  logic csr_rvalid;
  logic csr_rready;
  logic [31:0] csr_rdata;
  logic [1:0] csr_rresp;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  nesol_mce dut (
    .clk(clk),
    .cfg_clk(cfg_clk),
    .rst_n(rst_n),
    .cfg_rst_n(cfg_rst_n),
    .in0_tvalid(in_tvalid[0]), .in0_tready(in_tready[0]), .in0_tdata(in_tdata[0]),
    .in0_tdest(in_tdest[0]), .in0_tuser(in_tuser[0]), .in0_tlast(in_tlast[0]),
    .in1_tvalid(in_tvalid[1]), .in1_tready(in_tready[1]), .in1_tdata(in_tdata[1]),
    .in1_tdest(in_tdest[1]), .in1_tuser(in_tuser[1]), .in1_tlast(in_tlast[1]),
    .in2_tvalid(in_tvalid[2]), .in2_tready(in_tready[2]), .in2_tdata(in_tdata[2]),
    .in2_tdest(in_tdest[2]), .in2_tuser(in_tuser[2]), .in2_tlast(in_tlast[2]),
    .in3_tvalid(in_tvalid[3]), .in3_tready(in_tready[3]), .in3_tdata(in_tdata[3]),
    .in3_tdest(in_tdest[3]), .in3_tuser(in_tuser[3]), .in3_tlast(in_tlast[3]),
    .in4_tvalid(in_tvalid[4]), .in4_tready(in_tready[4]), .in4_tdata(in_tdata[4]),
    .in4_tdest(in_tdest[4]), .in4_tuser(in_tuser[4]), .in4_tlast(in_tlast[4]),
    .in5_tvalid(in_tvalid[5]), .in5_tready(in_tready[5]), .in5_tdata(in_tdata[5]),
    .in5_tdest(in_tdest[5]), .in5_tuser(in_tuser[5]), .in5_tlast(in_tlast[5]),
    .in6_tvalid(in_tvalid[6]), .in6_tready(in_tready[6]), .in6_tdata(in_tdata[6]),
    .in6_tdest(in_tdest[6]), .in6_tuser(in_tuser[6]), .in6_tlast(in_tlast[6]),
    .in7_tvalid(in_tvalid[7]), .in7_tready(in_tready[7]), .in7_tdata(in_tdata[7]),
    .in7_tdest(in_tdest[7]), .in7_tuser(in_tuser[7]), .in7_tlast(in_tlast[7]),
    .out_tvalid(out_tvalid),
    .out_tready(out_tready),
    .out_tdata(out_tdata),
    .out_tkeep(out_tkeep),
    .out_tlast(out_tlast),
    .csr_awvalid(csr_awvalid),
    .csr_awready(csr_awready),
    .csr_awaddr(csr_awaddr),
    .csr_wvalid(csr_wvalid),
    .csr_wready(csr_wready),
    .csr_wdata(csr_wdata),
    .csr_wstrb(csr_wstrb),
    .csr_bvalid(csr_bvalid),
    .csr_bready(csr_bready),
    .csr_bresp(csr_bresp),
    .csr_arvalid(csr_arvalid),
    .csr_arready(csr_arready),
    .csr_araddr(csr_araddr),
    .csr_rvalid(csr_rvalid),
    .csr_rready(csr_rready),
    .csr_rdata(csr_rdata),
    .csr_rresp(csr_rresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Test state
  string test_name;
  int record_size;
  longint edge_count;
  longint edge_limit;
  mce_scoreboard scoreboard;
  mce_packing_model model;
  bit exact_mode;
  bit finished;

  // Clock generation. cfg_clk rises on every second clk edge, and both are
  // changed in one step so that both domains see the same edge.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    clk = 0;
    cfg_clk = 0;
    cfg_phase = 0;
    forever begin
      #(period_ns / 2.0);
      cfg_phase = !cfg_phase;
      cfg_clk = cfg_phase;
      clk = 1;
      #(period_ns / 2.0);
      clk = 0;
    end
  end

  // Hosts

  typedef struct {
    int slot;
    int length;
    int early_beat;
    int extra_beats;
    int gap;
    int stall_beat;
    int stall_cycles;
  } record_plan_t;

  typedef struct {
    bit enable;
    int min_words;
    int max_words;
    int slot_low;
    int slot_high;
    int gap_percent;
    int gap_max;
    int pause_percent;
    int early_percent;
    int late_percent;
  } profile_t;

  record_plan_t host_queue [SOURCES][$];
  profile_t profile [SOURCES];
  bit host_busy [SOURCES];
  record_plan_t host_plan [SOURCES];
  int host_key [SOURCES];
  int host_beat [SOURCES];
  int host_total [SOURCES];
  int host_wait [SOURCES];
  bit host_loaded [SOURCES];
  longint host_offer_edge [SOURCES];
  longint host_offer_idle [SOURCES];
  longint host_idle_since [SOURCES];
  bit wake_check;
  bit idle_check;
  longint last_accept_edge;

  // Quiet placements: a first beat is judged QUIET_EDGES / 2 edges later,
  // once the edges around its placement have been seen
  bit track_quiet;
  longint accept_log_edge[$];
  int accept_log_key[$];
  int quiet_key[$];
  longint quiet_first[$];
  longint last_transfer_edge;
  longint transfer_log[$];

  // Throughput and latency
  longint in_payload_bytes;
  longint out_payload_bytes;
  int latency_max;
  int latency_samples;
  int truncated_latency_max;
  int truncated_latency_samples;
  int eight_port_latency_max;
  int eight_port_latency_samples;
  int last_beat_excess_max;
  int last_beat_samples;
  int packet_idle_max;
  int packet_idle;

  function automatic record_plan_t plan_record(int slot, int length);
    record_plan_t plan;
    plan.slot = slot;
    plan.length = length;
    plan.early_beat = -1;
    plan.extra_beats = 0;
    plan.gap = 0;
    plan.stall_beat = -1;
    plan.stall_cycles = 0;
    return plan;
  endfunction

  function automatic profile_t quiet_profile();
    profile_t result;
    result.enable = 0;
    result.min_words = 4;
    result.max_words = 32;
    result.slot_low = 0;
    result.slot_high = SLOTS - 1;
    result.gap_percent = 0;
    result.gap_max = 0;
    result.pause_percent = 0;
    result.early_percent = 0;
    result.late_percent = 0;
    return result;
  endfunction

  // Slots and lengths of a measured stream come from a generator of the
  // bench's own, seeded from the window's name at its start. A window then
  // carries the same traffic under every simulator seed, and +seed=N gives
  // other traffic.
  bit stream_seeded;
  longint unsigned stream_state;
  int stream_base;

  function automatic void seed_stream(string name);
    stream_state = 64'hCBF2_9CE4_8422_2325 ^ 64'(stream_base);
    for (int index = 0; index < name.len(); index++)
      stream_state = (stream_state ^ 64'(name[index])) * 64'h0000_0100_0000_01B3;
    stream_seeded = 1;
  endfunction

  function automatic int stream_range(int high, int low);
    if (!stream_seeded)
      return $urandom_range(high, low);
    stream_state ^= stream_state << 13;
    stream_state ^= stream_state >> 7;
    stream_state ^= stream_state << 17;
    return low + int'(stream_state % 64'(high - low + 1));
  endfunction

  function automatic record_plan_t random_plan(profile_t settings);
    record_plan_t plan;
    int beats;
    plan = plan_record(stream_range(settings.slot_high, settings.slot_low),
                       stream_range(settings.max_words, settings.min_words));
    beats = ceil_div(plan.length, 4);
    if ($urandom_range(99) < settings.gap_percent)
      plan.gap = $urandom_range(settings.gap_max, 1);
    if (beats > 1 && $urandom_range(99) < settings.early_percent)
      plan.early_beat = $urandom_range(beats - 2);
    else if ($urandom_range(99) < settings.late_percent)
      plan.extra_beats = $urandom_range(3, 1);
    return plan;
  endfunction

  function automatic logic [255:0] random_beat();
    logic [255:0] value;
    for (int word = 0; word < 8; word++)
      value[32 * word +: 32] = $urandom();
    return value;
  endfunction

  function automatic bit host_idle(int source);
    return !host_busy[source] && host_queue[source].size() == 0;
  endfunction

  function automatic bit hosts_idle();
    for (int source = 0; source < SOURCES; source++)
      if (!host_idle(source)) return 0;
    return 1;
  endfunction

  function automatic void host_start(int source);
    record_plan_t plan;
    int data_words;
    if (host_queue[source].size() > 0)
      plan = host_queue[source].pop_front();
    else if (profile[source].enable)
      plan = random_plan(profile[source]);
    else
      return;
    data_words = plan.length;
    if (plan.early_beat >= 0 && 4 * (plan.early_beat + 1) < plan.length)
      data_words = 4 * (plan.early_beat + 1);
    host_plan[source] = plan;
    host_key[source] = scoreboard.new_record(source, plan.slot, plan.length, data_words, plan.extra_beats);
    host_beat[source] = 0;
    host_total[source] = plan.early_beat >= 0 ? plan.early_beat + 1 : ceil_div(plan.length, 4) + plan.extra_beats;
    host_wait[source] = plan.gap;
    host_loaded[source] = 0;
    host_busy[source] = 1;
  endfunction

  function automatic void host_load(int source);
    record_plan_t plan;
    int beat;
    int record_beats;
    int serial;
    plan = host_plan[source];
    beat = host_beat[source];
    record_beats = ceil_div(plan.length, 4);
    serial = host_key[source] % 65536;
    in_tdata[source] = random_beat();
    if (beat < record_beats)
      for (int word = 0; word < 4; word++)
        if (4 * beat + word < plan.length)
          in_tdata[source][64 * word +: 64] = record_word(source, serial, plan.slot, plan.length, 4 * beat + word);
    in_tdest[source] = beat == 0 ? 5'(plan.slot) : 5'($urandom());
    in_tuser[source] = beat == 0 ? 5'(plan.length - 1) : 5'($urandom());
    in_tlast[source] = beat == host_total[source] - 1;
    host_loaded[source] = 1;
  endfunction

  function automatic void host_drive(int source);
    if (!host_busy[source])
      host_start(source);
    if (host_busy[source] && host_wait[source] == 0) begin
      if (!host_loaded[source]) begin
        host_load(source);
        host_offer_edge[source] = edge_count + 1;
        host_offer_idle[source] = host_idle_since[source] >= 0 ? edge_count + 1 - host_idle_since[source] : 0;
      end
      in_tvalid[source] = 1;
    end else begin
      if (host_busy[source] && host_wait[source] > 0)
        host_wait[source]--;
      in_tvalid[source] = 0;
      in_tdata[source] = random_beat();
      in_tdest[source] = 5'($urandom());
      in_tuser[source] = 5'($urandom());
      in_tlast[source] = 1'($urandom());
    end
  endfunction

  // A record cut by a core reset. The host restarts at a record boundary.
  function automatic void host_cut(int source);
    if (host_busy[source] && host_beat[source] > 0) begin
      scoreboard.lose(host_key[source]);
      host_busy[source] = 0;
      host_loaded[source] = 0;
    end
  endfunction

  function automatic void host_accept(int source, longint edge_number);
    record_plan_t plan;
    int beat;
    int record_beats;
    int last_record_beat;
    plan = host_plan[source];
    beat = host_beat[source];
    record_beats = ceil_div(plan.length, 4);
    last_record_beat = plan.early_beat >= 0 ? plan.early_beat : record_beats - 1;

    // Wake-up of an idle port
    if (wake_check && host_offer_idle[source] > 40 && edge_number - host_offer_edge[source] > 2)
      report_error($sformatf("in%0d: beat offered at edge %0d on an idle port accepted at edge %0d", source,
                             host_offer_edge[source], edge_number));

    if (beat == 0) begin
      bit waited;
      bit context_held;
      context_held = scoreboard.undelivered() > 0;
      scoreboard.first_beat(host_key[source], edge_number);
      unsent_push(host_key[source], edge_number);
      waited = 0;
      if (exact_mode)
        waited = model.place(host_key[source], plan.slot, plan.length, edge_number, source);

      // The placement rule needs a running core clock, which a context in use
      // guarantees
      if ((track_quiet || exact_mode) && !waited && context_held) begin
        quiet_key.push_back(host_key[source]);
        quiet_first.push_back(edge_number);
      end
    end
    accept_log_edge.push_back(edge_number);
    accept_log_key.push_back(host_key[source]);
    if (beat <= last_record_beat)
      in_payload_bytes += 8 * ((plan.length - 4 * beat) < 4 ? (plan.length - 4 * beat) : 4);
    if (beat == last_record_beat)
      scoreboard.last_beat(host_key[source], edge_number);
    last_accept_edge = edge_number;
    host_beat[source]++;
    host_loaded[source] = 0;
    if (host_beat[source] == host_total[source])
      host_busy[source] = 0;
    else if (plan.stall_beat == host_beat[source])
      host_wait[source] = plan.stall_cycles;
    else if ($urandom_range(99) < profile[source].pause_percent)
      host_wait[source] = $urandom_range(3, 1);
  endfunction

  // Reset tracking

  bit core_in_reset;
  longint core_e0;
  longint core_r0;
  bit cfg_in_reset;
  longint cfg_e0;
  longint cfg_r0;
  longint last_cfg_edge;

  // Ports may still transfer at E0 and E1; those transfers are discarded
  function automatic bit core_discard(longint edge_number);
    return core_e0 >= 0 && (edge_number == core_e0 || edge_number == core_e0 + 1);
  endfunction

  // Every tready and out_tvalid is low before these edges
  function automatic bit core_quiet(longint edge_number);
    return core_e0 >= 0 && edge_number >= core_e0 + 2 && (core_r0 < 0 || edge_number <= core_r0 + 2);
  endfunction

  function automatic bit core_running(longint edge_number);
    return core_r0 >= 0 && !core_in_reset && edge_number > core_r0 + 2;
  endfunction

  // The CSR outputs are low before these cfg_clk edges under every reading
  // of when the internal configuration reset holds
  function automatic bit cfg_quiet(longint edge_number);
    return cfg_e0 >= 0 && edge_number >= cfg_e0 + 4 && (cfg_r0 < 0 || edge_number <= cfg_r0);
  endfunction

  function automatic bit cfg_running(longint edge_number);
    return cfg_r0 >= 0 && !cfg_in_reset && edge_number > cfg_r0;
  endfunction

  // Packet engine

  int ready_percent;
  int ready_period;
  bit ready_hold;
  longint last_ready_low_edge;
  bit in_packet;
  logic [63:0] packet_words[$];
  longint packet_first_edge;
  int packet_beats;
  int packet_expected_beats;
  longint packet_ready_low;
  longint packet_end_edges[$];
  int packet_end_bytes[$];
  int packet_end_records[$];
  bit out_held;
  logic [255:0] held_tdata;
  logic [31:0] held_tkeep;
  logic held_tlast;

  // A record has written every word, zero words included, by 16 edges after
  // its last beat when no beat of another record is accepted and no egress
  // beat is transferred from 16 edges before its first beat to that edge.
  // Only the logs of the last 4,000 edges are kept, so older records count
  // as unsettled.
  function automatic bit record_settled(int key, longint start_event);
    longint first;
    longint last;
    first = scoreboard.records[key].first_edge;
    last = scoreboard.records[key].last_edge;
    if (first < 0 || last < 0 || first - QUIET_EDGES < edge_count - 4000 || start_event < last + QUIET_EDGES)
      return 0;
    for (int index = accept_log_edge.size() - 1; index >= 0 && accept_log_edge[index] >= first - QUIET_EDGES; index--)
      if (accept_log_edge[index] <= last + QUIET_EDGES && accept_log_key[index] != key)
        return 0;
    for (int index = transfer_log.size() - 1; index >= 0 && transfer_log[index] >= first - QUIET_EDGES; index--)
      if (transfer_log[index] <= last + QUIET_EDGES)
        return 0;
    return 1;
  endfunction

  // A packet may wait for zero words after its start event only when it
  // holds a cut record that is not settled by then
  function automatic bit owes_zero_words(mce_packet packet);
    foreach (packet.keys[index])
      if (scoreboard.records[packet.keys[index]].data_words < scoreboard.records[packet.keys[index]].length &&
          !record_settled(packet.keys[index], packet.start_event))
        return 1;
    return 0;
  endfunction

  // Chunks granted one a cycle: the packet holds a record of every port
  // whose last beat may still be in its ingress buffer at the start event
  function automatic bit owes_chunks_of_all_ports(mce_packet packet);
    bit [SOURCES-1:0] owing;
    owing = '0;
    foreach (packet.keys[index])
      if (!record_settled(packet.keys[index], packet.start_event))
        owing[scoreboard.records[packet.keys[index]].source] = 1;
    return &owing;
  endfunction

  // Free egress
  //
  // A packet is held to the latency bound when every other packet closed at
  // or before its start event had ended by then and out_tready stayed high
  // up to its first beat. Its first beat must then come within 16 cycles of
  // the start event, and, if out_tready also stayed high up to its last
  // beat, its last beat within 16 + B - 1 cycles for a packet of B beats.
  // Packets that leave after it can have closed by its start event, so the
  // packet is judged only once every record whose first beat came by its
  // start event has left. Such a record is in every packet closed by then.
  //
  // Packets that may still owe words at the start event, of a cut record or
  // of all eight ports, are held to the same bounds and counted apart as
  // well.
  typedef struct {
    longint close_edge;
    longint last_out_edge;
  } egress_entry_t;

  typedef enum {LATENCY_PLAIN, LATENCY_EIGHT_PORTS, LATENCY_TRUNCATED} latency_class_t;

  typedef struct {
    int number;
    int slot;
    longint start_event;
    longint first_out_edge;
    longint index;
    latency_class_t latency_class;
    int latency;
    longint last_out_edge;
    int beats;
    bit ready_to_last;
    int idle;
  } latency_entry_t;

  localparam int EGRESS_LOG_SIZE = 4096;
  egress_entry_t egress_log[$];
  longint egress_log_base;
  latency_entry_t latency_pending[$];
  latency_entry_t latency_judged[$];
  int unsent_keys[$];
  longint unsent_first[$];

  function automatic void unsent_push(int key, longint first_edge);
    unsent_keys.push_back(key);
    unsent_first.push_back(first_edge);
  endfunction

  // First beat of the oldest record still inside the block
  function automatic longint oldest_unsent();
    while (unsent_keys.size() > 0 &&
           (scoreboard.records[unsent_keys[0]].first_edge != unsent_first[0] ||
            scoreboard.records[unsent_keys[0]].state == RECORD_DELIVERED ||
            scoreboard.records[unsent_keys[0]].state == RECORD_LOST)) begin
      void'(unsent_keys.pop_front());
      void'(unsent_first.pop_front());
    end
    return unsent_keys.size() > 0 ? unsent_first[0] : 64'sh7FFF_FFFF_FFFF;
  endfunction

  function automatic void latency_enter(mce_packet packet, longint edge_number);
    latency_entry_t entry;
    bit busy;
    egress_entry_t done;
    busy = packet_ready_low > packet.start_event;

    // Packets that left before it
    for (int index = egress_log.size() - 1; index >= 0 && !busy; index--) begin
      if (egress_log[index].last_out_edge <= packet.start_event)
        break;
      if (egress_log[index].close_edge <= packet.start_event)
        busy = 1;
      else if (index == 0)
        busy = egress_log_base > 0;
    end

    done.close_edge = packet.close_edge;
    done.last_out_edge = edge_number;
    egress_log.push_back(done);
    if (egress_log.size() > EGRESS_LOG_SIZE) begin
      void'(egress_log.pop_front());
      egress_log_base++;
    end
    if (busy)
      return;
    entry.number = packet.number;
    entry.slot = packet.slot;
    entry.start_event = packet.start_event;
    entry.first_out_edge = packet_first_edge;
    entry.index = egress_log_base + egress_log.size() - 1;
    entry.latency = int'(packet_first_edge - packet.start_event);
    entry.ready_to_last = last_ready_low_edge <= packet.start_event;
    entry.last_out_edge = edge_number;
    entry.beats = packet_beats;
    entry.idle = packet_idle;
    if (owes_zero_words(packet))
      entry.latency_class = LATENCY_TRUNCATED;
    else if (owes_chunks_of_all_ports(packet))
      entry.latency_class = LATENCY_EIGHT_PORTS;
    else
      entry.latency_class = LATENCY_PLAIN;
    latency_pending.push_back(entry);
  endfunction

  function automatic void latency_check(latency_entry_t entry);
    int latency;
    int last_latency;
    int excess;
    string why;
    latency = entry.latency;
    latency_samples++;
    if (latency > latency_max) latency_max = latency;
    case (entry.latency_class)
      LATENCY_TRUNCATED: begin
        truncated_latency_samples++;
        if (latency > truncated_latency_max) truncated_latency_max = latency;
        why = ", may owe zero words";
      end
      LATENCY_EIGHT_PORTS: begin
        eight_port_latency_samples++;
        if (latency > eight_port_latency_max) eight_port_latency_max = latency;
        why = ", may owe chunks of all eight ports";
      end
      default: why = "";
    endcase
    latency_judged.push_back(entry);
    if (latency_judged.size() > 64)
      void'(latency_judged.pop_front());
    if (latency > 16)
      report_error($sformatf("packet %0d of slot %0d: first beat at edge %0d, %0d cycles after its start event at %0d with egress free%s, bound 16",
                             entry.number, entry.slot, entry.first_out_edge - scoreboard.r0_edge, latency,
                             entry.start_event - scoreboard.r0_edge, why));

    // Last beat, with out_tready high throughout
    if (!entry.ready_to_last)
      return;
    last_latency = int'(entry.last_out_edge - entry.start_event);
    excess = last_latency - (entry.beats - 1);
    last_beat_samples++;
    if (excess > last_beat_excess_max) last_beat_excess_max = excess;
    if (excess > 16)
      report_error($sformatf("packet %0d of slot %0d: last beat at edge %0d, %0d cycles after its start event at %0d with egress free%s, bound 16 + %0d for %0d beats (%0d idle cycles inside)",
                             entry.number, entry.slot, entry.last_out_edge - scoreboard.r0_edge, last_latency,
                             entry.start_event - scoreboard.r0_edge, why, entry.beats - 1, entry.beats,
                             entry.idle));
  endfunction

  // Cycles from the start event to the last beat beyond the beats less one
  function automatic int last_beat_excess(mce_packet packet);
    return int'(packet.last_out_edge - packet.start_event) - (ceil_div(packet.words + HEADER_WORDS, 4) - 1);
  endfunction

  // Class that a recent packet was judged in, -1 when it was not judged
  function automatic int judged_class(int number);
    foreach (latency_judged[index])
      if (latency_judged[index].number == number)
        return int'(latency_judged[index].latency_class);
    return -1;
  endfunction

  // Judge the waiting packets whose start event no record in the block
  // precedes
  function automatic void latency_judge();
    longint oldest;
    latency_entry_t waiting[$];
    oldest = oldest_unsent();
    foreach (latency_pending[position]) begin
      latency_entry_t entry;
      bit busy;
      entry = latency_pending[position];
      if (oldest <= entry.start_event) begin
        waiting.push_back(entry);
        continue;
      end
      busy = entry.index < egress_log_base;
      for (longint index = entry.index + 1 - egress_log_base; index < egress_log.size() && !busy; index++)
        if (egress_log[index].close_edge <= entry.start_event)
          busy = 1;
      if (!busy)
        latency_check(entry);
    end
    latency_pending = waiting;
  endfunction

  function automatic void egress_beat(longint edge_number);
    int keep_words;
    int header_words;
    int length_bytes;
    if (!in_packet) begin
      in_packet = 1;
      packet_words.delete();
      packet_first_edge = edge_number;
      packet_ready_low = last_ready_low_edge;
      packet_beats = 0;
      packet_idle = 0;
      length_bytes = int'(out_tdata_sample[10:0]);
      if (length_bytes >= 8 && length_bytes <= 1024 && length_bytes % 8 == 0)
        packet_expected_beats = ceil_div(length_bytes / 8 + HEADER_WORDS, 4);
      else
        packet_expected_beats = -1;
    end
    packet_beats++;

    // Byte enables and zero bytes
    keep_words = 4;
    if (out_tlast_sample) begin
      case (out_tkeep_sample)
        32'h0000_00FF: keep_words = 1;
        32'h0000_FFFF: keep_words = 2;
        32'h00FF_FFFF: keep_words = 3;
        32'hFFFF_FFFF: keep_words = 4;
        default: begin
          keep_words = 4;
          report_error($sformatf("last beat tkeep %h", out_tkeep_sample));
        end
      endcase
      if (packet_expected_beats > 0 && packet_expected_beats != packet_beats)
        report_error($sformatf("tlast on beat %0d of a packet that needs %0d beats", packet_beats,
                               packet_expected_beats));
    end else if (out_tkeep_sample != 32'hFFFF_FFFF)
      report_error($sformatf("tkeep %h on a beat without tlast", out_tkeep_sample));
    for (int byte_index = 0; byte_index < 32; byte_index++)
      if (!out_tkeep_sample[byte_index] && out_tdata_sample[8 * byte_index +: 8] != 8'd0) begin
        report_error($sformatf("byte %0d outside tkeep is %h", byte_index, out_tdata_sample[8 * byte_index +: 8]));
        break;
      end
    for (int word = 0; word < keep_words; word++)
      packet_words.push_back(out_tdata_sample[64 * word +: 64]);
    header_words = packet_beats == 1 ? HEADER_WORDS : 0;
    out_payload_bytes += 8 * (keep_words - header_words);

    if (out_tlast_sample) begin
      mce_packet packet;
      in_packet = 0;
      if (packet_idle > packet_idle_max) packet_idle_max = packet_idle;
      packet = scoreboard.check_packet(packet_words, packet_first_edge, edge_number);
      if (packet.parsed) begin
        if (packet.start_event >= packet_first_edge)
          report_error($sformatf("packet %0d left at edge %0d before its start event at %0d", packet.number,
                                 packet_first_edge, packet.start_event));
        else
          latency_enter(packet, edge_number);
        if (exact_mode)
          model.match(packet);
        order_step(egress_order, $sformatf("packet %0d", packet.number), packet.start_event, packet.ctx);
        delivered_log.push_back(packet);
        if (delivered_log.size() > 256)
          void'(delivered_log.pop_front());
      end
      latency_judge();
      packet_end_edges.push_back(edge_number);
      packet_end_bytes.push_back(packet.parsed ? 8 * packet.words : 0);
      packet_end_records.push_back(packet.parsed ? packet.keys.size() : 0);
    end else if (packet_expected_beats > 0 && packet_beats >= packet_expected_beats)
      report_error($sformatf("no tlast on beat %0d of a packet of %0d payload bytes", packet_beats,
                             int'(packet_words[0][10:0])));
    else if (packet_beats > 40) begin
      report_error("packet runs past 40 beats");
      in_packet = 0;
    end
  endfunction

  // Start-event order
  //
  // Packets leave in the order of their start events, and packets with one
  // start event in context order. The context is known in exact runs and in
  // the directed order cases, and is -1 elsewhere.
  typedef struct {
    bit valid;
    longint start_event;
    int ctx;
  } order_state_t;

  mce_packet delivered_log[$];
  order_state_t egress_order;

  function automatic void order_step(inout order_state_t state, input string name, input longint start_event,
                                     input int ctx);
    if (state.valid && (start_event < state.start_event ||
                        (start_event == state.start_event && ctx >= 0 && state.ctx >= 0 && ctx < state.ctx)))
      report_error($sformatf("%s (start event %0d, context %0d) left after a packet with start event %0d, context %0d",
                             name, start_event - scoreboard.r0_edge, ctx, state.start_event - scoreboard.r0_edge,
                             state.ctx));

    // An unknown context keeps the highest known one of its start event
    if (!state.valid || start_event != state.start_event || ctx > state.ctx)
      state.ctx = ctx;
    state.valid = 1;
    state.start_event = start_event;
  endfunction

  // Delivered packet that holds a record, or null
  function automatic mce_packet packet_of(int key);
    for (int index = delivered_log.size() - 1; index >= 0; index--)
      foreach (delivered_log[index].keys[position])
        if (delivered_log[index].keys[position] == key)
          return delivered_log[index];
    return null;
  endfunction

  // Packets that ended at or after an edge
  function automatic int packets_since(longint edge_number);
    int count;
    count = 0;
    foreach (packet_end_edges[index])
      if (packet_end_edges[index] >= edge_number) count++;
    return count;
  endfunction

  // Payload bytes and records of the packets that ended before an edge
  function automatic longint bytes_before(longint edge_number);
    longint total;
    total = 0;
    foreach (packet_end_edges[index])
      if (packet_end_edges[index] < edge_number) total += packet_end_bytes[index];
    return total;
  endfunction

  function automatic longint records_before(longint edge_number);
    longint total;
    total = 0;
    foreach (packet_end_edges[index])
      if (packet_end_edges[index] < edge_number) total += packet_end_records[index];
    return total;
  endfunction

  // CSR master

  typedef struct {
    int id;
    logic [7:0] address;
    logic [31:0] data;
    int address_delay;
    int data_delay;
    int response_delay;
  } csr_request_t;

  typedef struct {
    bit done;
    bit abandoned;
    logic [31:0] data;
    logic [1:0] resp;
    longint accept_edge;
    longint valid_edge;
    longint response_edge;
  } csr_result_t;

  csr_request_t write_queue[$];
  csr_request_t read_queue[$];
  csr_result_t csr_results[int];
  int next_csr_id;
  longint last_write_accept;

  // Write channel
  bit write_loaded;
  csr_request_t write_request;
  bit aw_done;
  bit w_done;
  bit write_waiting;
  int write_response_count;
  bit b_rise_seen;
  bit b_hold;
  logic [1:0] held_bresp;

  // Read channel
  bit read_loaded;
  csr_request_t read_request;
  bit read_waiting;
  int read_response_count;
  bit r_rise_seen;
  bit r_hold;
  logic [31:0] held_rdata;
  logic [1:0] held_rresp;

  function automatic void csr_abandon();
    if (write_loaded) begin
      csr_results[write_request.id].done = 1;
      csr_results[write_request.id].abandoned = 1;
    end
    if (read_loaded) begin
      csr_results[read_request.id].done = 1;
      csr_results[read_request.id].abandoned = 1;
    end
    write_loaded = 0;
    aw_done = 0;
    w_done = 0;
    write_waiting = 0;
    b_hold = 0;
    read_loaded = 0;
    read_waiting = 0;
    r_hold = 0;
  endfunction

  function automatic mce_config_track track_of(logic [7:0] address);
    case ({address[7:2], 2'b00})
      ADDR_MTU: return scoreboard.mtu;
      ADDR_THRESHOLD: return scoreboard.threshold;
      ADDR_TIMEOUT: return scoreboard.timeout;
      default: return null;
    endcase
  endfunction

  function automatic int register_value(logic [7:0] address, logic [31:0] data);
    case ({address[7:2], 2'b00})
      ADDR_MTU: return clamp_mtu(data);
      ADDR_THRESHOLD: return clamp_threshold(data);
      default: return clamp_timeout(data);
    endcase
  endfunction

  function automatic void csr_edge(longint edge_number);
    mce_config_track track;

    // Handshake rules
    if (csr_awready_sample != csr_wready_sample)
      report_error($sformatf("csr_awready %0d and csr_wready %0d differ", csr_awready_sample, csr_wready_sample));
    if (csr_awready_sample && !(csr_awvalid && csr_wvalid))
      report_error("csr_awready raised before both address and data are valid");
    if (csr_arready_sample && !csr_arvalid)
      report_error("csr_arready raised without csr_arvalid");
    if (csr_bvalid_sample && !write_waiting)
      report_error("csr_bvalid with no write accepted at an earlier edge");
    if (csr_rvalid_sample && !read_waiting)
      report_error("csr_rvalid with no read accepted at an earlier edge");
    if (b_hold && (!csr_bvalid_sample || csr_bresp_sample != held_bresp))
      report_error("csr_bvalid or csr_bresp changed before csr_bready");
    if (r_hold && (!csr_rvalid_sample || csr_rdata_sample != held_rdata || csr_rresp_sample != held_rresp))
      report_error("csr_rvalid, csr_rdata or csr_rresp changed before csr_rready");
    b_hold = csr_bvalid_sample && !csr_bready && write_waiting;
    held_bresp = csr_bresp_sample;
    r_hold = csr_rvalid_sample && !csr_rready && read_waiting;
    held_rdata = csr_rdata_sample;
    held_rresp = csr_rresp_sample;

    // Write channel
    if (write_waiting && csr_bvalid_sample && csr_bready) begin
      csr_results[write_request.id].done = 1;
      csr_results[write_request.id].resp = csr_bresp_sample;
      csr_results[write_request.id].response_edge = edge_number;
      write_loaded = 0;
      write_waiting = 0;
      b_hold = 0;
    end
    if (write_loaded && !write_waiting) begin
      if (csr_awvalid && csr_awready_sample) aw_done = 1;
      if (csr_wvalid && csr_wready_sample) w_done = 1;
      if (aw_done && w_done) begin
        write_waiting = 1;
        write_response_count = write_request.response_delay;
        b_rise_seen = 0;
        csr_results[write_request.id].accept_edge = edge_number;
        last_write_accept = edge_number;
        track = track_of(write_request.address);
        if (track != null)
          track.change(register_value(write_request.address, write_request.data), edge_number, 64'sh7FFF_FFFF_FFFF);
      end
    end

    // Read channel
    if (read_waiting && csr_rvalid_sample && csr_rready) begin
      csr_results[read_request.id].done = 1;
      csr_results[read_request.id].resp = csr_rresp_sample;
      csr_results[read_request.id].data = csr_rdata_sample;
      csr_results[read_request.id].response_edge = edge_number;
      read_loaded = 0;
      read_waiting = 0;
      r_hold = 0;
    end
    if (read_loaded && !read_waiting && csr_arvalid && csr_arready_sample) begin
      read_waiting = 1;
      read_response_count = read_request.response_delay;
      r_rise_seen = 0;
      csr_results[read_request.id].accept_edge = edge_number;
    end
  endfunction

  // Drive the CSR port for the cfg_clk cycle that starts now
  function automatic void csr_drive();
    if (!write_loaded && write_queue.size() > 0) begin
      write_request = write_queue.pop_front();
      write_loaded = 1;
      aw_done = 0;
      w_done = 0;
    end
    if (!read_loaded && read_queue.size() > 0) begin
      read_request = read_queue.pop_front();
      read_loaded = 1;
    end
    csr_awvalid = 0;
    csr_wvalid = 0;
    csr_awaddr = 8'($urandom());
    csr_wdata = $urandom();
    csr_wstrb = 4'($urandom());
    if (write_loaded && !write_waiting) begin
      if (!aw_done) begin
        if (write_request.address_delay > 0)
          write_request.address_delay--;
        else begin
          csr_awvalid = 1;
          csr_awaddr = write_request.address;
        end
      end
      if (!w_done) begin
        if (write_request.data_delay > 0)
          write_request.data_delay--;
        else begin
          csr_wvalid = 1;
          csr_wdata = write_request.data;
        end
      end
    end
    csr_bready = 0;
    if (write_waiting) begin
      if (write_response_count > 0)
        write_response_count--;
      else
        csr_bready = 1;
    end
    csr_arvalid = 0;
    csr_araddr = 8'($urandom());
    if (read_loaded && !read_waiting) begin
      if (read_request.address_delay > 0)
        read_request.address_delay--;
      else begin
        csr_arvalid = 1;
        csr_araddr = read_request.address;
      end
    end
    csr_rready = 0;
    if (read_waiting) begin
      if (read_response_count > 0)
        read_response_count--;
      else
        csr_rready = 1;
    end
  endfunction

  function automatic void csr_idle_drive();
    csr_awvalid = 0;
    csr_wvalid = 0;
    csr_arvalid = 0;
    csr_bready = 0;
    csr_rready = 0;
  endfunction

  // Sampled outputs

  logic [SOURCES-1:0] tready_sample;
  logic out_tvalid_sample;
  logic [255:0] out_tdata_sample;
  logic [31:0] out_tkeep_sample;
  logic out_tlast_sample;
  logic csr_awready_sample;
  logic csr_wready_sample;
  logic csr_bvalid_sample;
  logic [1:0] csr_bresp_sample;
  logic csr_arready_sample;
  logic csr_rvalid_sample;
  logic [31:0] csr_rdata_sample;
  logic [1:0] csr_rresp_sample;

  function automatic void sample_outputs();
    tready_sample = in_tready;
    out_tvalid_sample = out_tvalid;
    out_tdata_sample = out_tdata;
    out_tkeep_sample = out_tkeep;
    out_tlast_sample = out_tlast;
    csr_awready_sample = csr_awready;
    csr_wready_sample = csr_wready;
    csr_bvalid_sample = csr_bvalid;
    csr_bresp_sample = csr_bresp;
    csr_arready_sample = csr_arready;
    csr_rvalid_sample = csr_rvalid;
    csr_rdata_sample = csr_rdata;
    csr_rresp_sample = csr_rresp;

    // Edges at which a response valid rose, for the register history
    if (write_waiting && csr_bvalid && !b_rise_seen && cfg_running(edge_count)) begin
      mce_config_track track;
      b_rise_seen = 1;
      csr_results[write_request.id].valid_edge = last_cfg_edge;
      track = track_of(write_request.address);
      if (track != null)
        track.sure_from[track.sure_from.size() - 1] = last_cfg_edge + 4;
    end
    if (read_waiting && csr_rvalid && !r_rise_seen) begin
      r_rise_seen = 1;
      csr_results[read_request.id].valid_edge = last_cfg_edge;
    end
  endfunction

  // Quiet means no beat of another record from QUIET_EDGES before the first
  // beat to the placement, and no egress transfer from QUIET_EDGES before it
  // to the judging edge
  function automatic void judge_quiet(longint edge_number);
    while (accept_log_edge.size() > 0 && accept_log_edge[0] < edge_number - 4096) begin
      void'(accept_log_edge.pop_front());
      void'(accept_log_key.pop_front());
    end
    while (transfer_log.size() > 0 && transfer_log[0] < edge_number - 4096)
      void'(transfer_log.pop_front());
    while (quiet_first.size() > 0 && quiet_first[0] + QUIET_EDGES / 2 <= edge_number) begin
      int key;
      longint first;
      bit quiet;
      key = quiet_key.pop_front();
      first = quiet_first.pop_front();
      quiet = last_transfer_edge < first - QUIET_EDGES;
      for (int index = accept_log_edge.size() - 1; index >= 0 && accept_log_edge[index] >= first - QUIET_EDGES;
           index--)
        if (accept_log_edge[index] <= first + PLACE_EDGES && accept_log_key[index] != key)
          quiet = 0;
      if (quiet && scoreboard.records.exists(key))
        scoreboard.quiet_placement(key);
    end
  endfunction

  // Edge processing

  function automatic void core_edge(longint edge_number);
    // Core reset
    if (!rst_n) begin
      if (!core_in_reset) begin
        core_in_reset = 1;
        core_e0 = edge_number;
        core_r0 = -1;
        for (int source = 0; source < SOURCES; source++)
          host_cut(source);
        scoreboard.core_reset(edge_number);
        model.reset();
        egress_order.valid = 0;
        latency_pending.delete();
        in_packet = 0;
        out_held = 0;
        packet_end_edges.delete();
        packet_end_bytes.delete();
        packet_end_records.delete();
      end
    end else if (core_in_reset) begin
      core_in_reset = 0;
      core_r0 = edge_number;
      scoreboard.r0_edge = edge_number;
    end

    if (core_quiet(edge_number)) begin
      if (tready_sample != 0)
        report_error($sformatf("tready %b during core reset", tready_sample));
      if (out_tvalid_sample)
        report_error("out_tvalid during core reset");
    end

    // An idle port keeps tready low while its unit clock is stopped, and
    // with no traffic and no context in use every unit clock is stopped
    if (idle_check && core_running(edge_number)) begin
      if (tready_sample != 0)
        report_error($sformatf("tready %b on idle ports with no context in use", tready_sample));
      if (out_tvalid_sample)
        report_error("out_tvalid with no context in use");
    end

    // Ports accept within 4 cycles of R0
    if (core_r0 >= 0 && edge_number == core_r0 + 4)
      for (int source = 0; source < SOURCES; source++)
        if (in_tvalid[source] && host_offer_edge[source] <= core_r0 && !tready_sample[source])
          report_error($sformatf("in%0d: beat offered since R0 not accepted by edge R0+4", source));

    // Ingress
    for (int source = 0; source < SOURCES; source++) begin
      if (in_tvalid[source] && tready_sample[source] && core_running(edge_number))
        host_accept(source, edge_number);
      if (in_tvalid[source])
        host_idle_since[source] = -1;
      else if (host_idle_since[source] < 0)
        host_idle_since[source] = edge_number;
    end

    judge_quiet(edge_number);

    // Egress
    if (!out_tready)
      last_ready_low_edge = edge_number;
    if (core_running(edge_number)) begin
      if (out_held && (!out_tvalid_sample || out_tdata_sample != held_tdata || out_tkeep_sample != held_tkeep ||
                       out_tlast_sample != held_tlast))
        report_error("out_tvalid or the beat changed before out_tready");
      if (in_packet && !out_tvalid_sample && out_tready)
        packet_idle++;
      if (out_tvalid_sample && out_tready) begin
        last_transfer_edge = edge_number;
        transfer_log.push_back(edge_number);
        egress_beat(edge_number);
      end
      out_held = out_tvalid_sample && !out_tready;
      held_tdata = out_tdata_sample;
      held_tkeep = out_tkeep_sample;
      held_tlast = out_tlast_sample;
    end else
      out_held = 0;
  endfunction

  function automatic void cfg_edge(longint edge_number);
    last_cfg_edge = edge_number;
    if (!cfg_rst_n) begin
      if (!cfg_in_reset) begin
        cfg_in_reset = 1;
        cfg_e0 = edge_number;
        cfg_r0 = -1;
        csr_abandon();
        scoreboard.config_reset(edge_number, edge_number + 6);
      end
    end else if (cfg_in_reset) begin
      cfg_in_reset = 0;
      cfg_r0 = edge_number;
    end
    if (cfg_quiet(edge_number) &&
        (csr_awready_sample || csr_wready_sample || csr_arready_sample || csr_bvalid_sample || csr_rvalid_sample))
      report_error("CSR ready or valid high during configuration reset");
    if (cfg_running(edge_number))
      csr_edge(edge_number);
  endfunction

  // Everything the bench drives and checks happens in this one process:
  // transfers are taken at the clock edge from the values sampled late in
  // the cycle before, new inputs are driven just after the edge.
  bit edge_was_cfg;

  initial begin : clock_loop
    forever begin
      @(posedge clk);
      edge_count++;
      current_edge = edge_count;
      edge_was_cfg = cfg_phase;
      if (!finished) begin
        core_edge(edge_count);
        if (edge_was_cfg)
          cfg_edge(edge_count);
        if (edge_count > edge_limit) begin
          report_error($sformatf("watchdog: test %s still running at edge %0d", test_name, edge_count));
          end_test();
        end
        if (error_count >= error_limit)
          end_test();
      end

      #(period_ns * 0.1);
      for (int source = 0; source < SOURCES; source++)
        host_drive(source);
      if (ready_hold)
        out_tready = 0;
      else if (ready_period > 0)
        out_tready = edge_count % ready_period == 0;
      else
        out_tready = $urandom_range(99) < ready_percent;
      if (edge_was_cfg) begin
        if (!cfg_in_reset && cfg_r0 >= 0)
          csr_drive();
        else
          csr_idle_drive();
      end
      scan_en = 0;
      scan_in = '0;

      #(period_ns * 0.65);
      sample_outputs();
    end
  end

  // Sequencer tasks

  task automatic step(int count = 1);
    repeat (count) begin
      @(posedge clk);
      #(period_ns * 0.3);
    end
  endtask

  task automatic step_to_cfg();
    do
      step();
    while (!edge_was_cfg);
  endtask

  function automatic void end_test();
    if (finished) return;
    finished = 1;
    if (error_count == 0)
      $display("BENCH PASS");
    else begin
      if (error_count > error_limit)
        $display("... %0d errors in all", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // CSR access
  task automatic csr_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output csr_result_t result, input int address_delay = 0, input int data_delay = 0,
                            input int response_delay = 0);
    csr_request_t request;
    int guard;
    request.id = next_csr_id++;
    request.address = address;
    request.data = data;
    request.address_delay = address_delay;
    request.data_delay = data_delay;
    request.response_delay = response_delay;
    csr_results[request.id] = '{default: 0};
    if (write) write_queue.push_back(request);
    else read_queue.push_back(request);
    guard = 0;
    while (!csr_results[request.id].done) begin
      step();
      guard++;
      if (guard > 400) begin
        report_error($sformatf("CSR %s of address %h got no response", write ? "write" : "read", address));
        break;
      end
    end
    result = csr_results[request.id];
  endtask

  task automatic csr_write(input logic [7:0] address, input logic [31:0] data,
                           input logic [1:0] expected_resp = RESP_OKAY);
    csr_result_t result;
    csr_access(1, address, data, result);
    if (!result.abandoned && result.resp != expected_resp)
      report_error($sformatf("write of %h to %h: bresp %0d, expected %0d", data, address, result.resp, expected_resp));
  endtask

  task automatic csr_read(input logic [7:0] address, output logic [31:0] data,
                          input logic [1:0] expected_resp = RESP_OKAY);
    csr_result_t result;
    csr_access(0, address, 0, result);
    data = result.data;
    if (!result.abandoned && result.resp != expected_resp)
      report_error($sformatf("read of %h: rresp %0d, expected %0d", address, result.resp, expected_resp));
  endtask

  task automatic csr_expect(input logic [7:0] address, input logic [31:0] expected,
                            input logic [1:0] expected_resp = RESP_OKAY);
    logic [31:0] data;
    csr_read(address, data, expected_resp);
    if (data !== expected)
      report_error($sformatf("read of %h gives %h, expected %h", address, data, expected));
  endtask

  // Register writes that are surely in force when the task returns. The
  // model takes each value before the write, because the block may close
  // packets by the new threshold as soon as the write is accepted.
  task automatic configure(int mtu, int threshold, int timeout);
    if (exact_mode)
      model.set_config(clamp_mtu(mtu), model.threshold_words * 8, model.timeout_edges, edge_count);
    csr_write(ADDR_MTU, mtu);
    if (exact_mode)
      model.set_config(clamp_mtu(mtu), clamp_threshold(threshold), model.timeout_edges, edge_count);
    csr_write(ADDR_THRESHOLD, threshold);
    if (exact_mode)
      model.set_config(clamp_mtu(mtu), clamp_threshold(threshold), clamp_timeout(timeout), edge_count);
    csr_write(ADDR_TIMEOUT, timeout);
    step(8);
  endtask

  task automatic set_timeout(int timeout);
    if (exact_mode)
      model.set_config(model.mtu_words * 8, model.threshold_words * 8, clamp_timeout(timeout), edge_count);
    csr_write(ADDR_TIMEOUT, timeout);
    step(8);
  endtask

  // Reset pulses of a given number of edges of their own clock
  task automatic core_reset_pulse(int edges);
    rst_n = 0;
    step(edges);
    rst_n = 1;
  endtask

  task automatic cfg_reset_pulse(int cfg_edges);
    step_to_cfg();
    cfg_rst_n = 0;
    step(2 * cfg_edges);
    cfg_rst_n = 1;
  endtask

  // Wait for every accepted record to come out
  task automatic drain(int limit = 4000);
    int guard;
    guard = 0;
    while (!hosts_idle() || scoreboard.undelivered() > 0 || in_packet) begin
      step();
      guard++;
      if (guard > limit) begin
        report_error($sformatf("%0d records still inside the block after %0d cycles", scoreboard.undelivered(), limit));
        break;
      end
    end
  endtask

  // Close every open packet by a threshold of 8 bytes, then restore it
  task automatic flush();
    int saved;
    saved = scoreboard.threshold.current();
    while (!hosts_idle()) step();
    if (exact_mode) begin
      step(QUIET_PLACE_EDGES);
      model.set_config(model.mtu_words * 8, 8, model.timeout_edges, edge_count);
    end
    csr_write(ADDR_THRESHOLD, 8);
    step(8);
    drain();
    if (exact_mode)
      model.set_config(model.mtu_words * 8, saved, model.timeout_edges, edge_count);
    csr_write(ADDR_THRESHOLD, saved);
    step(8);
  endtask

  // Counters against the scoreboard, with the block at rest
  task automatic check_counters();
    logic [31:0] value;
    for (int index = 0; index < COUNTERS; index++) begin
      csr_read(ADDR_COUNTERS + 8'(4 * index), value);
      if (value !== 32'(scoreboard.expected_count[index]))
        report_error($sformatf("counter at %h reads %0d, expected %0d", ADDR_COUNTERS + 8'(4 * index), value,
                               scoreboard.expected_count[index]));
    end
  endtask

  task automatic check_status(int contexts);
    csr_expect(ADDR_STATUS, (contexts == 0 ? 32'h100 : 32'h0) | 32'(contexts));
  endtask

  task automatic set_profiles(profile_t settings, int first = 0, int last = SOURCES - 1);
    for (int source = first; source <= last; source++)
      profile[source] = settings;
  endtask

  task automatic stop_traffic();
    for (int source = 0; source < SOURCES; source++)
      profile[source].enable = 0;
    while (!hosts_idle()) step();
    stream_seeded = 0;
  endtask

  // Throughput over a window of steady traffic
  real window_in_rate;
  real window_out_rate;

  task automatic measure(string name, int warmup, int window, bit hold_to_spec, bit show_packing = 0);
    longint start_edge;
    longint start_in;
    longint start_out;
    longint start_records;
    longint start_packets;
    real in_rate;
    real out_rate;
    step(warmup);
    start_edge = edge_count;
    start_in = in_payload_bytes;
    start_out = out_payload_bytes;
    start_records = scoreboard.expected_count[COUNTER_RECORDS];
    start_packets = scoreboard.delivered_packets;
    if (name == "payload")
      $display("FIGURE workload_start_ns %0.1f", $realtime);
    step(window);
    if (name == "payload")
      $display("FIGURE workload_end_ns %0.1f", $realtime);
    in_rate = real'(in_payload_bytes - start_in) / real'(edge_count - start_edge);
    out_rate = real'(out_payload_bytes - start_out) / real'(edge_count - start_edge);
    $display("FIGURE %s_in_bytes_per_cycle %0.2f", name, in_rate);
    $display("FIGURE %s_out_bytes_per_cycle %0.2f", name, out_rate);
    window_in_rate = in_rate;
    window_out_rate = out_rate;

    // Records placed over packets sent in the window
    if (show_packing) begin
      if (scoreboard.delivered_packets == start_packets)
        report_error($sformatf("%s: no packet sent in the window", name));
      else
        $display("FIGURE %s_records_per_packet %0.2f", name,
                 real'(scoreboard.expected_count[COUNTER_RECORDS] - start_records) /
                 real'(scoreboard.delivered_packets - start_packets));
    end
    if (hold_to_spec && (in_rate < 25.0 || out_rate < 25.0))
      report_error($sformatf("%s: %0.2f bytes per cycle in and %0.2f out, below 25", name, in_rate, out_rate));
  endtask

  // Window of a stream that the throughput requirement covers
  task automatic measure_stream(string name, int warmup = 500, int window = 2000, bit show_packing = 0);
    seed_stream(name);
    measure(name, warmup, window, 1, show_packing);
  endtask

  // One record size from every source over 1 to 32 slots, each record to a
  // slot drawn from slots 0 up. The streams of 40 and 48 bytes over one slot
  // and of 32 bytes over all slots have windows of their own.
  task automatic size_windows(int size);
    int slot_counts [7] = '{1, 8, 16, 20, 24, 28, 32};
    profile_t stream;
    stream = quiet_profile();
    stream.enable = 1;
    stream.min_words = size / 8;
    stream.max_words = size / 8;
    foreach (slot_counts[index]) begin
      if (slot_counts[index] == 1 && (size == 40 || size == 48))
        continue;
      if (slot_counts[index] == SLOTS && size == 32)
        continue;
      stream.slot_high = slot_counts[index] - 1;
      set_profiles(stream);
      if (slot_counts[index] == 1)
        measure_stream($sformatf("single%0d", size));
      else
        measure_stream($sformatf("size%0d_slots%0d", size, slot_counts[index]));
    end
  endtask

  // Records of 32 to 256 bytes over 12 to 28 slots; all 32 is the workload
  task automatic mixed_windows();
    int slot_counts [5] = '{12, 16, 20, 24, 28};
    profile_t stream;
    stream = quiet_profile();
    stream.enable = 1;
    stream.min_words = 4;
    stream.max_words = 32;
    foreach (slot_counts[index]) begin
      stream.slot_high = slot_counts[index] - 1;
      set_profiles(stream);
      measure_stream($sformatf("mixed_slots%0d", slot_counts[index]));
    end
  endtask

  task automatic print_latency(bit required);
    latency_judge();
    if (latency_pending.size() > 0)
      report_error($sformatf("bench: %0d packets not judged against the latency bound, records still in the block",
                             latency_pending.size()));
    if (latency_samples > 0) begin
      $display("FIGURE close_to_egress_cycles %0d", latency_max);
      $display("FIGURE close_to_egress_samples %0d", latency_samples);
    end else if (required)
      report_error("no packet left with egress free, so the close-to-egress latency was not measured");
    if (truncated_latency_samples > 0) begin
      $display("FIGURE truncated_close_to_egress_cycles %0d", truncated_latency_max);
      $display("FIGURE truncated_close_to_egress_samples %0d", truncated_latency_samples);
    end
    if (eight_port_latency_samples > 0) begin
      $display("FIGURE eight_port_close_to_egress_cycles %0d", eight_port_latency_max);
      $display("FIGURE eight_port_close_to_egress_samples %0d", eight_port_latency_samples);
    end
    if (last_beat_samples > 0) begin
      $display("FIGURE close_to_last_beat_excess_cycles %0d", last_beat_excess_max);
      $display("FIGURE close_to_last_beat_samples %0d", last_beat_samples);
    end else if (required)
      report_error("no packet left with egress free and out_tready high to its last beat, so the last beat was not measured");
    if (scoreboard.delivered_packets > 0)
      $display("FIGURE packet_idle_cycles %0d", packet_idle_max);
  endtask

  // Exact runs: send one record once its placement is certain. Returns 0
  // when the record would tie and the caller must choose another.
  task automatic exact_send(int source, record_plan_t plan, output bit sent);
    string why;
    int code;
    int guard;
    guard = 0;
    sent = 0;
    forever begin
      code = model.uncertain(plan.slot, plan.length, edge_count, edge_count + 64, why);
      if (code == 0) break;
      if (code == 2) return;
      step();
      guard++;
      if (guard > 4000) begin
        report_error($sformatf("exact run stuck: %s", why));
        return;
      end
    end
    host_queue[source].push_back(plan);
    while (host_queue[source].size() > 0 || (host_busy[source] && host_beat[source] == 0))
      step();
    sent = 1;
  endtask

  task automatic exact_must_send(int source, record_plan_t plan);
    bit sent;
    exact_send(source, plan, sent);
    if (!sent)
      report_error($sformatf("bench: directed record to slot %0d ties", plan.slot));
  endtask

  // Exact runs: one random record whose placement is certain. When every
  // choice ties, the open packets are flushed first, because ties persist
  // until a packet closes.
  task automatic exact_random(int source, int slot_high, int framing_errors, int gap_max);
    record_plan_t plan;
    bit sent;
    int beats;
    for (int attempt = 0; attempt < 60; attempt++) begin
      plan = plan_record($urandom_range(slot_high), $urandom_range(32, 1));
      beats = ceil_div(plan.length, 4);
      plan.gap = $urandom_range(gap_max);
      if (framing_errors && $urandom_range(2) == 0 && beats > 1)
        plan.early_beat = $urandom_range(beats - 2);
      else if (framing_errors && $urandom_range(1) == 0)
        plan.extra_beats = $urandom_range(3, 1);
      exact_send(source, plan, sent);
      if (sent || error_count > 0) return;
      if (attempt == 30) begin
        exact_settle();
        flush();
      end
    end
    report_error("bench: no record without a tie found");
  endtask

  // Wait until every record sent is surely placed and nothing is closed
  // but undelivered, so that the block state equals the model
  task automatic exact_settle();
    int guard;
    guard = 0;
    while (!hosts_idle() || edge_count < last_accept_edge + QUIET_PLACE_EDGES + 2 ||
           model.closed_packets.size() > 0 || in_packet || model.waiting()) begin
      step();
      guard++;
      if (guard > 6000) begin
        report_error("exact run did not settle");
        break;
      end
    end
    step(4);
  endtask

  // Wait until every packet of the model has closed by timeout and left
  task automatic wait_timeouts();
    int guard;
    guard = 0;
    while (model.open_packets.size() > 0 && guard < 70000) begin
      step();
      guard++;
    end
    if (model.open_packets.size() > 0)
      report_error("packets still open long after their timeout");
  endtask

  // Directed timing runs

  // Queue one record and wait for its first beat
  task automatic send_record(int source, record_plan_t plan, output int key);
    host_queue[source].push_back(plan);
    while (host_queue[source].size() > 0) step();
    key = host_key[source];
    while (scoreboard.records[key].first_edge < 0) step();
  endtask

  task automatic wait_delivered(int key, int limit = 2000);
    int guard;
    guard = 0;
    while (scoreboard.records[key].state != RECORD_DELIVERED && guard < limit) begin
      step();
      guard++;
    end
    if (scoreboard.records[key].state != RECORD_DELIVERED)
      report_error($sformatf("record %0d.%0d not delivered within %0d cycles", key / 65536, key % 65536, limit));
  endtask

  // A record that arrives at about the timeout of the open packet of its
  // slot joins that packet only if it is placed before the close edge. The
  // open packet takes each context in turn: the contexts below it hold
  // packets opened earlier, which time out and leave before it closes.
  task automatic timeout_edge_sweep();
    int timeout_edges;
    longint close_delay;
    longint lead;
    timeout_edges = 200;
    set_timeout(timeout_edges);
    track_quiet = 1;

    // First guesses, corrected after every trial
    close_delay = PLACE_EDGES + timeout_edges + 1;
    lead = 3;

    for (int ctx = 0; ctx < CONTEXTS; ctx++) begin
      bit placed_before;
      bit placed_at;
      placed_before = 0;
      placed_at = 0;
      for (int trial = 0; trial < 6 && !(trial >= 3 && placed_before && placed_at); trial++) begin
        int open_key;
        int late_key;
        longint opened;
        longint target;
        longint pushed;
        longint placed;
        mce_packet packet;

        // Packets below the open one
        for (int filler = 0; filler < ctx; filler++)
          host_queue[0].push_back(plan_record(filler, 1));
        while (!hosts_idle()) step();
        step(40);

        // The open packet, then a second record to its slot placed at, one
        // edge before or one edge after the expected close
        send_record(1, plan_record(31, 1), open_key);
        opened = scoreboard.records[open_key].first_edge;
        target = opened + close_delay + (trial % 3) - 1 - PLACE_EDGES;
        while (edge_count < target - lead) step();
        pushed = edge_count;
        send_record(2, plan_record(31, 1), late_key);
        wait_delivered(open_key);
        flush();
        wait_delivered(late_key);
        if (error_count > 0) return;

        // Joined exactly when placed before the close
        packet = packet_of(open_key);
        placed = scoreboard.records[late_key].first_edge + PLACE_EDGES;
        if (packet == null || packet.reason != REASON_TIMEOUT) begin
          report_error($sformatf("context %0d: the open packet did not close by timeout", ctx));
          return;
        end
        if (placed < packet.close_edge && packet.keys.size() != 2)
          report_error($sformatf("record placed at %0d, before the timeout close at %0d, did not join the open packet",
                                 placed - scoreboard.r0_edge, packet.close_edge - scoreboard.r0_edge));
        if (placed >= packet.close_edge && packet.keys.size() != 1)
          report_error($sformatf("record placed at %0d joined a packet closed by timeout at %0d",
                                 placed - scoreboard.r0_edge, packet.close_edge - scoreboard.r0_edge));
        if (placed == packet.close_edge - 1) placed_before = 1;
        if (placed == packet.close_edge) placed_at = 1;
        close_delay = packet.close_edge - opened;
        lead = scoreboard.records[late_key].first_edge - pushed;
      end
      if (!placed_before || !placed_at)
        report_error($sformatf("bench: no record was placed at and just before the timeout close in context %0d", ctx));
    end
    track_quiet = 0;
  endtask

  // Packets whose start events fall around one edge queue behind a stopped
  // egress. Every context but the top two holds one packet. A threshold
  // write closes all but one of them at one edge, with their words long
  // written, and the remaining one is closed by a one-beat record placed one
  // edge before, at, or one edge after that edge. Its words are written two
  // edges after its placement, so a packet that starts first can still be
  // the last to complete. The record-closed packet takes each context in
  // turn.
  task automatic start_order_sweep();
    longint close_delay;
    longint lead;
    configure(1024, 200, 65535);
    track_quiet = 1;
    close_delay = 4;
    lead = 3;

    for (int ctx = 0; ctx < CONTEXTS - 2; ctx++) begin
      bit placed_before;
      bit placed_at;
      placed_before = 0;
      placed_at = 0;
      for (int trial = 0; trial < 6 && !(trial >= 3 && placed_before && placed_at); trial++) begin
        int record_key;
        longint start;
        longint pushed;
        longint placed;
        longint close_edge;
        order_state_t order;
        mce_packet packet;

        // Slot 8 + c opens context c. 22 words stay below the threshold of
        // 200 bytes and reach the written one of 176. The record-closed
        // packet holds 21 words, and the 4 words of its last record reach
        // both thresholds.
        for (int slot = 0; slot < CONTEXTS - 2; slot++)
          host_queue[0].push_back(plan_record(8 + slot, slot == ctx ? 21 : 22));
        while (!hosts_idle()) step();
        ready_hold = 1;
        host_queue[1].push_back(plan_record(30, 25));
        host_queue[1].push_back(plan_record(31, 25));
        while (!hosts_idle()) step();
        step(QUIET_EDGES + 8);

        step_to_cfg();
        start = edge_count;
        fork
          csr_write(ADDR_THRESHOLD, 176);
          begin
            while (edge_count < start + close_delay + (trial % 3) - 1 - PLACE_EDGES - lead) step();
            pushed = edge_count;
            send_record(2, plan_record(8 + ctx, 4), record_key);
          end
        join
        step(40);
        ready_hold = 0;
        drain();
        csr_write(ADDR_THRESHOLD, 200);
        step(8);
        if (error_count > 0) return;

        // Start events and contexts in the order the packets left
        order.valid = 0;
        close_edge = -1;
        placed = scoreboard.records[record_key].first_edge + PLACE_EDGES;
        foreach (delivered_log[index]) begin
          int first;
          int slot;
          packet = delivered_log[index];
          if (packet.first_out_edge <= start || packet.slot < 8 || packet.slot >= 8 + CONTEXTS - 2)
            continue;
          slot = packet.slot - 8;
          first = packet.keys[0];
          if (slot == ctx) begin
            if (packet.keys.size() != 2 || packet.keys[1] != record_key)
              report_error($sformatf("context %0d: the record-closed packet holds %0d records", ctx, packet.keys.size()));
            if (packet.close_edge != placed || packet.start_event != placed)
              report_error($sformatf("packet closed by a record accepted at %0d has close time %0d and start event %0d",
                                     scoreboard.records[record_key].first_edge - scoreboard.r0_edge,
                                     packet.close_edge - scoreboard.r0_edge, packet.start_event - scoreboard.r0_edge));
            order_step(order, $sformatf("packet %0d closed by its record", packet.number), packet.start_event, slot);
          end else begin
            if (packet.keys.size() != 1 || packet.reason != REASON_THRESHOLD ||
                scoreboard.records[first].last_edge >= packet.close_edge - QUIET_EDGES)
              report_error($sformatf("packet %0d of slot %0d was not closed by the threshold write alone",
                                     packet.number, packet.slot));
            if (close_edge < 0 || packet.close_edge < close_edge)
              close_edge = packet.close_edge;
            order_step(order, $sformatf("packet %0d closed by the write", packet.number), packet.start_event, slot);
          end
        end
        if (close_edge < 0) begin
          report_error("bench: no packet closed by the threshold write");
          return;
        end
        if (placed == close_edge - 1) placed_before = 1;
        if (placed == close_edge) placed_at = 1;
        close_delay = close_edge - start;
        lead = scoreboard.records[record_key].first_edge - pushed;
      end
      if (!placed_before || !placed_at)
        report_error($sformatf("bench: no record was placed just before and at the close edge in context %0d", ctx));
    end
    track_quiet = 0;
  endtask

  // Packets that time out at one edge leave in context order. Four packets
  // are closed early, so that later packets take their contexts and the
  // context order differs from the order of opening and of slots.
  task automatic same_edge_timeouts();
    int slots [9] = '{20, 10, 22, 11, 12, 25, 13, 27, 14};
    int first [9];
    order_state_t order;
    mce_packet packet;
    configure(1024, 1024, 65535);

    // Contexts 0 to 7, then 1, 3, 4 and 6 close by threshold and leave
    for (int ctx = 0; ctx < 8; ctx++)
      host_queue[0].push_back(plan_record(20 + ctx, (ctx == 1 || ctx == 3 || ctx == 4 || ctx == 6) ? 32 : 1));
    while (!hosts_idle()) step();
    for (int count = 0; count < 3; count++)
      for (int ctx = 0; ctx < 8; ctx++)
        if (ctx == 1 || ctx == 3 || ctx == 4 || ctx == 6)
          host_queue[1].push_back(plan_record(20 + ctx, 32));
    while (!hosts_idle()) step();
    step(QUIET_PLACE_EDGES);
    while (in_packet || scoreboard.undelivered() > 4) step();
    step(20);

    // Reopened contexts in slots 10 to 14
    for (int slot = 10; slot < 15; slot++)
      host_queue[2].push_back(plan_record(slot, 2));
    while (!hosts_idle()) step();
    step(60);
    foreach (slots[ctx])
      first[ctx] = -1;
    foreach (scoreboard.records[key])
      if (scoreboard.records[key].state == RECORD_ACCEPTED)
        foreach (slots[ctx])
          if (scoreboard.records[key].slot == slots[ctx])
            first[ctx] = key;

    set_timeout(40);
    drain();
    set_timeout(65535);
    order.valid = 0;
    foreach (delivered_log[index]) begin
      packet = delivered_log[index];
      foreach (slots[ctx])
        if (first[ctx] >= 0 && packet.keys[0] == first[ctx]) begin
          if (packet.reason != REASON_TIMEOUT)
            report_error($sformatf("packet %0d of slot %0d closed with reason %0d after the timeout write",
                                   packet.number, packet.slot, packet.reason));
          if (packet.start_event != packet.close_edge)
            report_error($sformatf("packet %0d of slot %0d: start event %0d after its timeout close at %0d",
                                   packet.number, packet.slot, packet.start_event - scoreboard.r0_edge,
                                   packet.close_edge - scoreboard.r0_edge));
          order_step(order, $sformatf("packet %0d of slot %0d", packet.number, packet.slot), packet.start_event, ctx);
          first[ctx] = -2;
        end
    end
    foreach (first[ctx])
      if (first[ctx] != -2)
        report_error($sformatf("bench: no packet of slot %0d after the timeout write", slots[ctx]));
  endtask

  // Runs

  // Eight busy sources, 32 to 256-byte records to all 32 slots
  task automatic run_workload();
    profile_t busy;
    busy = quiet_profile();
    busy.enable = 1;
    busy.min_words = 4;
    busy.max_words = 32;
    set_profiles(busy);
    measure("payload", 1500, 5000, 1);

    // The packets left open close by timeout with egress idle
    stop_traffic();
    drain(TIMEOUT_RESET + 1500);

    // Each source in turn closes a packet by threshold with egress idle
    for (int source = 0; source < SOURCES; source++) begin
      for (int count = 0; count < 4; count++)
        host_queue[source].push_back(plan_record(source, 28));
      drain();
      step(4);
    end
    print_latency(1);
    check_counters();
    check_status(0);
  endtask

  // Close-to-egress latency under the worst arbitration phase. Every source
  // but the probe streams one-word records to slots 8 to 27, which stay below
  // the threshold, so egress is idle when the probe packet of slot 0 closes.
  // The probe moves to another source and phase on every trial.
  task automatic run_latency();
    profile_t background;
    csr_write(ADDR_TIMEOUT, 65535);
    background = quiet_profile();
    background.enable = 1;
    background.min_words = 1;
    background.max_words = 1;
    background.slot_low = 8;
    background.slot_high = 27;
    set_profiles(background);
    step(50);
    for (int trial = 0; trial < 12; trial++) begin
      int probe;
      int closing;
      int closing_key;
      int guard;
      probe = (3 * trial) % SOURCES;
      closing = $urandom_range(32, 16);
      profile[probe].enable = 0;
      for (int index = 0; index < 3; index++)
        host_queue[probe].push_back(plan_record(0, 32));
      host_queue[probe].push_back(plan_record(0, closing));
      while (!host_idle(probe)) step();
      closing_key = host_key[probe];
      profile[probe].enable = 1;
      guard = 0;
      while (scoreboard.records[closing_key].state != RECORD_DELIVERED && guard < 500) begin
        step();
        guard++;
      end
      step(20 + $urandom_range(7));
    end
    stop_traffic();
    flush();
    print_latency(1);
    if (latency_samples < 8)
      report_error($sformatf("only %0d probe packets left with egress free", latency_samples));
    full_arbitration_latency();
    burst_latency();
    truncated_latency();
    paused_hosts_latency();
    closed_earlier_latency();
    start_order_latency();
    free_context_check();
    paced_close_check();
    interlock_latency();
    check_counters();
  endtask

  // Close-to-egress latency with every source busy. Slot 0 holds 768 bytes,
  // and source 0 sends four 32-byte records to it back to back, the fourth
  // reaching the threshold of 896. The other sources stream 32-byte records
  // to slots that stay below the threshold, so under round robin each record
  // of source 0 is granted only after one of every other source.
  task automatic full_arbitration_latency();
    int closing_key;
    int close_cycles;
    int beat_cycles;
    mce_packet packet;
    configure(1024, 896, 65535);
    for (int count = 0; count < 3; count++)
      host_queue[0].push_back(plan_record(0, 32));
    while (!hosts_idle()) step();
    step(QUIET_EDGES + 16);

    for (int source = 1; source < SOURCES; source++)
      for (int count = 0; count < 8; count++)
        host_queue[source].push_back(plan_record(8 + source, 4));
    for (int count = 0; count < 4; count++)
      host_queue[0].push_back(plan_record(0, 4));
    while (host_queue[0].size() > 0) step();
    closing_key = host_key[0];
    while (scoreboard.records[closing_key].last_edge < 0) step();
    for (int source = 1; source < SOURCES; source++)
      if (host_idle(source))
        report_error($sformatf("bench: source %0d ran out of records before the closing record was accepted", source));
    wait_delivered(closing_key, 500);
    packet = packet_of(closing_key);
    if (packet == null) return;

    // The packet must close on its last record, with egress idle
    if (packet.reason != REASON_THRESHOLD || packet.keys[packet.keys.size() - 1] != closing_key ||
        packet.keys.size() != 7)
      report_error($sformatf("packet %0d of slot 0 holds %0d records and closed with reason %0d", packet.number,
                             packet.keys.size(), packet.reason));
    if (last_ready_low_edge > packet.start_event || packets_since(packet.start_event) != 1)
      report_error("bench: egress was not idle when the packet of slot 0 closed");
    close_cycles = int'(packet.first_out_edge - packet.start_event);
    beat_cycles = int'(packet.first_out_edge - scoreboard.records[closing_key].last_edge);
    $display("FIGURE full_arbitration_close_to_egress_cycles %0d", close_cycles);
    $display("FIGURE full_arbitration_last_beat_to_egress_cycles %0d", beat_cycles);
    $display("FIGURE full_arbitration_close_wait_cycles %0d",
             int'(packet.close_edge - scoreboard.records[closing_key].last_edge));
    if (close_cycles > 16)
      report_error($sformatf("packet %0d: close-to-egress latency %0d cycles under full arbitration", packet.number,
                             close_cycles));
    stop_traffic();
    flush();
  endtask

  // Close-to-egress latency after bursts. At a threshold of 8 bytes every
  // record closes its own packet when it is placed. After a quiet spell every
  // port starts one to three records at one edge, and about a third of them
  // end with an early tlast, so their zero words are still owed when the
  // packet closes. The egress check holds every packet whose start event
  // finds egress free to 16 cycles, and its last beat to 16 + B - 1.
  // A packet closed earlier in its burst whose record is still arriving
  // keeps egress busy, so only some bursts give a sample.
  localparam int BURST_TRIALS = 100;

  task automatic burst_latency();
    int first_number;
    int cut_key;
    record_plan_t plan;
    mce_packet packet;
    latency_part_start();
    configure(1024, 8, 60000);

    // Port 7 starts first with a 22-word record cut after beat 2, and the
    // three long records of ports 0 to 2 are granted between its chunks
    host_queue[6].push_back(plan_record(31, 1));
    burst_quiet(QUIET_EDGES);
    first_number = scoreboard.next_number;
    for (int source = 0; source < SOURCES; source++) begin
      int lengths [SOURCES] = '{31, 31, 26, 4, 4, 4, 4, 22};
      plan = plan_record(8 + source, lengths[source]);
      if (source == 7)
        plan.early_beat = 2;
      host_queue[source].push_back(plan);
    end
    while (host_queue[7].size() > 0) step();
    cut_key = host_key[7];
    burst_quiet(QUIET_EDGES);
    packet = packet_of(cut_key);
    if (packet == null || packet.number != (first_number & 16'hFFFF))
      report_error("bench: the packet of port 7 was not the first of its burst to leave");
    else begin
      $display("FIGURE burst_directed_close_to_egress_cycles %0d", int'(packet.first_out_edge - packet.start_event));
      $display("FIGURE burst_directed_close_to_last_beat_excess_cycles %0d", last_beat_excess(packet));
    end

    // Random bursts, the round-robin pointer moved by a one-beat record
    for (int trial = 0; trial < BURST_TRIALS; trial++) begin
      if ($urandom_range(1))
        host_queue[$urandom_range(SOURCES - 1)].push_back(plan_record($urandom_range(SLOTS - 1), 1));
      burst_quiet(QUIET_EDGES + $urandom_range(24));
      for (int source = 0; source < SOURCES; source++)
        for (int count = $urandom_range(3, 1); count > 0; count--) begin
          int beats;
          plan = plan_record($urandom_range(SLOTS - 1), $urandom_range(32, 1));
          beats = ceil_div(plan.length, 4);
          if (beats > 1 && $urandom_range(2) == 0)
            plan.early_beat = $urandom_range(beats - 2);
          host_queue[source].push_back(plan);
        end
    end
    burst_quiet(QUIET_EDGES);

    if (latency_samples > 0)
      $display("FIGURE burst_close_to_egress_cycles %0d", latency_max);
    $display("FIGURE burst_close_to_egress_samples %0d", latency_samples);
    if (last_beat_samples > 0)
      $display("FIGURE burst_close_to_last_beat_excess_cycles %0d", last_beat_excess_max);
    $display("FIGURE burst_packet_idle_cycles %0d", packet_idle_max);
    if (latency_samples < BURST_TRIALS / 5)
      report_error($sformatf("only %0d burst packets left with egress free in %0d bursts, expected %0d at least",
                             latency_samples, BURST_TRIALS, BURST_TRIALS / 5));
    latency_part_end();
    configure(1024, 896, 65535);
  endtask

  // Send what is queued, wait until every record has left, then idle
  task automatic burst_quiet(int quiet_edges);
    while (!hosts_idle()) step();
    drain();
    step(quiet_edges);
  endtask

  // Latency figures of one part of a run, merged into the run's at its end
  int part_saved [9];

  function automatic void latency_part_start();
    part_saved = '{latency_max, latency_samples, truncated_latency_max, truncated_latency_samples,
                   eight_port_latency_max, eight_port_latency_samples, last_beat_excess_max, last_beat_samples,
                   packet_idle_max};
    latency_max = 0;
    latency_samples = 0;
    truncated_latency_max = 0;
    truncated_latency_samples = 0;
    eight_port_latency_max = 0;
    eight_port_latency_samples = 0;
    last_beat_excess_max = 0;
    last_beat_samples = 0;
    packet_idle_max = 0;
  endfunction

  function automatic void latency_part_end();
    if (part_saved[0] > latency_max) latency_max = part_saved[0];
    latency_samples += part_saved[1];
    if (part_saved[2] > truncated_latency_max) truncated_latency_max = part_saved[2];
    truncated_latency_samples += part_saved[3];
    if (part_saved[4] > eight_port_latency_max) eight_port_latency_max = part_saved[4];
    eight_port_latency_samples += part_saved[5];
    if (part_saved[6] > last_beat_excess_max) last_beat_excess_max = part_saved[6];
    last_beat_samples += part_saved[7];
    if (part_saved[8] > packet_idle_max) packet_idle_max = part_saved[8];
  endfunction

  // One packet of truncated records to slot 0, one record from each of
  // ports 0 up, all offered at one edge after a quiet spell. The threshold
  // is reached by the last record placed, so the packet closes at its start
  // event while zero chunks are still owed.
  task automatic truncated_packet(int records, int length, int last_beat);
    record_plan_t plan;
    int keys [$];
    int samples;
    mce_packet packet;
    configure(1024, 8 * length * (records - 1) + 8, 65535);
    burst_quiet(QUIET_EDGES);
    samples = truncated_latency_samples;
    for (int source = 0; source < records; source++) begin
      plan = plan_record(0, length);
      plan.early_beat = last_beat;
      host_queue[source].push_back(plan);
    end
    for (int source = 0; source < records; source++) begin
      while (!host_idle(source)) step();
      keys.push_back(host_key[source]);
    end
    foreach (keys[index])
      wait_delivered(keys[index], 500);
    packet = packet_of(keys[0]);
    if (packet == null) return;

    if (packet.reason != REASON_THRESHOLD || packet.keys.size() != records || packet.close_edge != packet.start_event)
      report_error($sformatf("packet %0d of slot 0 holds %0d records and closed with reason %0d at %0d, start event at %0d",
                             packet.number, packet.keys.size(), packet.reason, packet.close_edge - scoreboard.r0_edge,
                             packet.start_event - scoreboard.r0_edge));
    else if (truncated_latency_samples != samples + 1)
      report_error("bench: egress was not idle when the packet of truncated records closed");
    else begin
      $display("FIGURE truncated_%0dx%0d_beat%0d_close_to_egress_cycles %0d", records, length, last_beat,
               int'(packet.first_out_edge - packet.start_event));
      $display("FIGURE truncated_%0dx%0d_beat%0d_close_to_last_beat_excess_cycles %0d", records, length, last_beat,
               last_beat_excess(packet));
    end
  endtask

  // Bursts of mostly truncated records. After a quiet spell every port
  // starts one record at one edge to one of a few slots, three in four of
  // them long records with tlast on beat 0 or 1. A low threshold closes
  // most packets on a placement while zero chunks are still owed, and the
  // next flush closes the rest.
  localparam int TRUNCATED_TRIALS = 60;

  task automatic truncated_bursts();
    record_plan_t plan;
    latency_part_start();
    for (int trial = 0; trial < TRUNCATED_TRIALS; trial++) begin
      int slot_high;
      slot_high = $urandom_range(3);
      csr_write(ADDR_THRESHOLD, 8 * $urandom_range(112, 16));

      // Round-robin pointer moved by a one-beat record
      if ($urandom_range(1))
        host_queue[$urandom_range(SOURCES - 1)].push_back(plan_record(31, 1));
      flush();
      step(QUIET_EDGES + $urandom_range(24));

      for (int source = 0; source < SOURCES; source++) begin
        if ($urandom_range(3) > 0) begin
          plan = plan_record($urandom_range(slot_high), $urandom_range(32, 17));
          plan.early_beat = $urandom_range(1);
        end else
          plan = plan_record($urandom_range(slot_high), $urandom_range(32, 1));
        host_queue[source].push_back(plan);
      end
      while (!hosts_idle()) step();
    end
    flush();

    if (truncated_latency_samples > 0)
      $display("FIGURE truncated_burst_close_to_egress_cycles %0d", truncated_latency_max);
    $display("FIGURE truncated_burst_close_to_egress_samples %0d", truncated_latency_samples);
    if (last_beat_samples > 0)
      $display("FIGURE truncated_burst_close_to_last_beat_excess_cycles %0d", last_beat_excess_max);
    $display("FIGURE truncated_burst_packet_idle_cycles %0d", packet_idle_max);
    if (truncated_latency_samples < TRUNCATED_TRIALS / 2)
      report_error($sformatf("only %0d packets of truncated records left with egress free in %0d bursts",
                             truncated_latency_samples, TRUNCATED_TRIALS));
    latency_part_end();
  endtask

  // A cut record that has written its zero words before its packet closes
  // leaves that packet to the 16-cycle bound. The cut record goes alone into
  // an empty block, and 40 quiet edges later a four-word record to its slot
  // reaches the threshold and closes the packet at its placement.
  task automatic settled_truncated_packet(int length, int last_beat);
    record_plan_t plan;
    int cut_key;
    int closing_key;
    int samples;
    int truncated_samples;
    mce_packet packet;
    configure(1024, 8 * (length + 4), 65535);
    burst_quiet(QUIET_EDGES);
    plan = plan_record(0, length);
    plan.early_beat = last_beat;
    send_record(1, plan, cut_key);
    while (!host_idle(1)) step();
    step(40);
    samples = latency_samples;
    truncated_samples = truncated_latency_samples;
    send_record(2, plan_record(0, 4), closing_key);
    wait_delivered(closing_key, 500);
    packet = packet_of(closing_key);
    if (packet == null) return;
    if (packet.keys.size() != 2 || packet.reason != REASON_THRESHOLD || latency_samples != samples + 1 ||
        truncated_latency_samples != truncated_samples)
      report_error($sformatf("bench: the packet of a settled cut record of %0d words was not measured against 16 cycles",
                             length));
    else
      $display("FIGURE settled_%0dx%0d_beat%0d_close_to_egress_cycles %0d", 1, length, last_beat,
               int'(packet.first_out_edge - packet.start_event));
  endtask

  // Packets of truncated records, directed and in random bursts
  task automatic truncated_latency();
    int cases [7][2] = '{'{2, 32}, '{3, 32}, '{4, 32}, '{5, 25}, '{2, 16}, '{4, 16}, '{8, 16}};
    foreach (cases[index])
      for (int last_beat = 0; last_beat < 2; last_beat++)
        truncated_packet(cases[index][0], cases[index][1], last_beat);
    settled_truncated_packet(32, 0);
    settled_truncated_packet(25, 1);
    truncated_bursts();
    configure(1024, 896, 65535);
  endtask

  // Wait until the hosts of ports 0 to ports - 1 pause before the given beat
  task automatic pause_hosts(int ports, int beat);
    int guard;
    bit paused;
    guard = 0;
    do begin
      step();
      guard++;
      paused = 1;
      for (int source = 0; source < ports; source++)
        if (!(host_busy[source] && host_beat[source] == beat && host_wait[source] > 0))
          paused = 0;
    end while (!paused && guard < 2000);
    if (!paused)
      report_error($sformatf("bench: hosts of ports 0 to %0d did not pause after beat %0d", ports - 1, beat - 1));
  endtask

  // One packet of slot 5 with a record from each of ports 0 up, every host
  // pausing after beat 0. The last placement reaches the threshold, and all
  // hosts then send beat 1 at one edge, the packet's start event. The chunks
  // of those beats are still in the ingress buffers when the packet closes.
  task automatic paused_hosts_packet(int ports, int length, int last_beat, latency_class_t expected_class);
    record_plan_t plan;
    int keys [$];
    int latency;
    string name;
    mce_packet packet;
    configure(1024, 8 * ports * length, 65535);
    burst_quiet(QUIET_EDGES);
    for (int source = 0; source < ports; source++) begin
      plan = plan_record(5, length);
      plan.stall_beat = 1;
      plan.stall_cycles = 100000;
      if (last_beat < ceil_div(length, 4) - 1)
        plan.early_beat = last_beat;
      host_queue[source].push_back(plan);
    end
    pause_hosts(ports, 1);
    step(40);
    for (int source = 0; source < ports; source++) begin
      host_wait[source] = 0;
      keys.push_back(host_key[source]);
    end
    foreach (keys[index])
      wait_delivered(keys[index], 500);
    packet = packet_of(keys[0]);
    if (packet == null) return;

    name = $sformatf("paused_%0dx%0d_beat%0d", ports, length, last_beat);
    if (packet.reason != REASON_THRESHOLD || packet.keys.size() != ports || packet.close_edge >= packet.start_event)
      report_error($sformatf("%s: packet %0d holds %0d records and closed with reason %0d at %0d, start event at %0d",
                             name, packet.number, packet.keys.size(), packet.reason,
                             packet.close_edge - scoreboard.r0_edge, packet.start_event - scoreboard.r0_edge));
    foreach (keys[index])
      if (scoreboard.records[keys[index]].last_edge != packet.start_event)
        report_error($sformatf("bench: %s: last beat of port %0d at %0d, start event at %0d", name, index,
                               scoreboard.records[keys[index]].last_edge - scoreboard.r0_edge,
                               packet.start_event - scoreboard.r0_edge));
    if (judged_class(packet.number) != int'(expected_class))
      report_error($sformatf("%s: packet %0d judged in latency class %0d, expected %0s", name, packet.number,
                             judged_class(packet.number), expected_class.name()));
    latency = int'(packet.first_out_edge - packet.start_event);
    $display("FIGURE %s_close_to_egress_cycles %0d", name, latency);
    $display("FIGURE %s_close_to_last_beat_excess_cycles %0d", name, last_beat_excess(packet));
  endtask

  task automatic paused_hosts_latency();
    paused_hosts_packet(8, 8, 1, LATENCY_EIGHT_PORTS);
    paused_hosts_packet(7, 8, 1, LATENCY_PLAIN);
    paused_hosts_packet(8, 16, 1, LATENCY_TRUNCATED);
    configure(1024, 896, 65535);
  endtask

  // Packet A of slot 1 closes by threshold on 32-word records of ports 0 to
  // 3, whose hosts pause after beat 1. Slot 2 holds 112 words, and port 4
  // sends a 16-word record whose first chunk closes packet B. B's start
  // event is the last beat of that record. Ports 0 to 3 resume at the given
  // edge from port 4's first beat. A closed before B's start event and has
  // not left, so egress is not free for B, and B leaves first.
  task automatic closed_earlier_packet(int resume, int expected_latency);
    record_plan_t plan;
    int waiting [4];
    int probe;
    longint mark;
    int latency;
    string name;
    mce_packet first;
    mce_packet later;
    configure(1024, 1024, 65535);
    burst_quiet(QUIET_EDGES);
    for (int count = 0; count < 4; count++)
      host_queue[5].push_back(plan_record(2, 28));
    while (!hosts_idle()) step();
    for (int source = 0; source < 4; source++) begin
      plan = plan_record(1, 32);
      plan.stall_beat = 2;
      plan.stall_cycles = 100000;
      host_queue[source].push_back(plan);
    end
    pause_hosts(4, 2);
    step(40);

    // Port 4's first beat is accepted at the edge after one at which it is
    // offered and ready. A released host offers its next beat two edges
    // after the release.
    host_queue[4].push_back(plan_record(2, 16));
    do
      step();
    while (!(in_tvalid[4] && in_tready[4]));
    mark = edge_count + 1;
    step(resume - 1);
    for (int source = 0; source < 4; source++)
      host_wait[source] = 0;
    while (host_queue[4].size() > 0) step();
    probe = host_key[4];
    for (int source = 0; source < 4; source++)
      waiting[source] = host_key[source];
    wait_delivered(probe, 500);
    foreach (waiting[index])
      wait_delivered(waiting[index], 500);
    latency_judge();
    first = packet_of(waiting[0]);
    later = packet_of(probe);
    if (first == null || later == null) return;

    name = $sformatf("closed_earlier_resume%0d", resume);
    if (scoreboard.records[probe].first_edge != mark)
      report_error($sformatf("bench: %s: port 4's first beat at %0d, not at the planned edge", name,
                             scoreboard.records[probe].first_edge - scoreboard.r0_edge));
    if (first.slot != 1 || first.words != 128 || first.keys.size() != 4 || first.reason != REASON_THRESHOLD)
      report_error($sformatf("%s: packet %0d of slot %0d holds %0d words in %0d records, reason %0d; expected A of slot 1",
                             name, first.number, first.slot, first.words, first.keys.size(), first.reason));
    if (later.slot != 2 || later.words != 128 || later.keys.size() != 5 || later.reason != REASON_THRESHOLD ||
        later.start_event != scoreboard.records[probe].last_edge)
      report_error($sformatf("%s: packet %0d of slot %0d holds %0d words in %0d records, reason %0d, start event %0d; expected B of slot 2",
                             name, later.number, later.slot, later.words, later.keys.size(), later.reason,
                             later.start_event - scoreboard.r0_edge));
    if (first.close_edge >= later.start_event)
      report_error($sformatf("bench: %s: packet A closed at %0d, not before B's start event at %0d", name,
                             first.close_edge - scoreboard.r0_edge, later.start_event - scoreboard.r0_edge));

    // B leaves before A and is not judged with egress free
    if (later.first_out_edge >= first.first_out_edge)
      report_error($sformatf("%s: packet B left at %0d, after packet A at %0d", name,
                             later.first_out_edge - scoreboard.r0_edge, first.first_out_edge - scoreboard.r0_edge));
    if (judged_class(later.number) >= 0)
      report_error($sformatf("%s: packet B judged with egress free, but packet A closed at %0d before its start event at %0d",
                             name, first.close_edge - scoreboard.r0_edge, later.start_event - scoreboard.r0_edge));
    foreach (latency_pending[index])
      if (latency_pending[index].number == later.number)
        report_error($sformatf("bench: %s: packet B still waits to be judged after packet A left", name));

    latency = int'(later.first_out_edge - later.start_event);
    $display("FIGURE %s_close_to_egress_cycles %0d", name, latency);
    if (latency > expected_latency)
      report_error($sformatf("%s: packet B left %0d cycles after its start event, above %0d", name, latency,
                             expected_latency));
  endtask

  // B has no bound of its own, because egress is not free for it, so each
  // resume edge is held to the figure measured on the current design. Hosts
  // that resume at the first two edges hold back port 4's later beats, which
  // moves B's start event.
  task automatic closed_earlier_latency();
    int resume_cycles [5] = '{10, 10, 21, 22, 23};
    foreach (resume_cycles[index])
      closed_earlier_packet(index + 1, resume_cycles[index]);
    configure(1024, 896, 65535);
  endtask

  // A packet closed just after the start event of a packet whose last words
  // are still being written must leave after it. Slot 0 holds 106 words, or
  // 124 for a close by threshold, slots 1 to 22 hold 40 to 61 words, and
  // slot 23 holds 96 words from port 0. Port 0 then sends a 32-word record
  // that closes slot 23's packet by threshold, and its last beat sets that
  // packet's start event. A few edges later port 1 closes slot 0's packet,
  // either paced by egress with a one-beat record to the empty slot 24, or
  // by threshold with a four-word record to slot 0.
  function automatic mce_packet packet_since(int slot, longint edge_number);
    foreach (delivered_log[index])
      if (delivered_log[index].slot == slot && delivered_log[index].first_out_edge > edge_number)
        return delivered_log[index];
    return null;
  endfunction

  task automatic order_fill(int slot0_last);
    configure(1024, 1024, 60000);
    for (int count = 0; count < 3; count++)
      host_queue[2].push_back(plan_record(0, 32));
    host_queue[2].push_back(plan_record(0, slot0_last));
    for (int slot = 1; slot < 23; slot++) begin
      host_queue[2 + slot % 6].push_back(plan_record(slot, 32));
      host_queue[2 + slot % 6].push_back(plan_record(slot, 7 + slot));
    end
    for (int count = 0; count < 3; count++)
      host_queue[0].push_back(plan_record(23, 32));
    while (!hosts_idle()) step();
    step(40);
    check_status(CONTEXTS);
  endtask

  // Gives the edges from the start event of slot 23's packet to the start
  // event of slot 0's packet and to its own first beat, -1000 when either
  // packet is missing
  task automatic order_trial(string name, int delay, bit threshold, output int start_gap, output int latency);
    int closing_key;
    longint mark;
    longint start_event;
    mce_packet late;
    mce_packet other;
    start_gap = -1000;
    latency = -1000;
    order_fill(threshold ? 28 : 10);
    mark = edge_count;
    host_queue[0].push_back(plan_record(23, 32));
    step(delay);
    host_queue[1].push_back(threshold ? plan_record(0, 4) : plan_record(24, 1));
    while (!hosts_idle()) step();
    closing_key = host_key[0];
    wait_delivered(closing_key, 500);
    while (packet_since(0, mark) == null && edge_count < mark + 500)
      step();
    late = packet_of(closing_key);
    other = packet_since(0, mark);
    flush();
    if (late == null || other == null) begin
      report_error($sformatf("%s: the packets of slots 0 and 23 did not both leave", name));
      return;
    end

    start_event = scoreboard.records[closing_key].last_edge;
    if (late.slot != 23 || late.words != 128 || late.reason != REASON_THRESHOLD || late.start_event != start_event ||
        late.close_edge >= start_event)
      report_error($sformatf("%s: packet %0d of slot %0d holds %0d words, reason %0d, close %0d, start event %0d; expected a threshold close of 128 words before the last beat at %0d",
                             name, late.number, late.slot, late.words, late.reason,
                             late.close_edge - scoreboard.r0_edge, late.start_event - scoreboard.r0_edge,
                             start_event - scoreboard.r0_edge));
    if (other.words != (threshold ? 128 : 106) || other.reason != (threshold ? REASON_THRESHOLD : REASON_DEMAND))
      report_error($sformatf("%s: packet %0d of slot 0 holds %0d words and closed with reason %0d", name,
                             other.number, other.words, other.reason));
    start_gap = int'(other.start_event - start_event);
    latency = int'(late.first_out_edge - start_event);
    $display("FIGURE %s_start_gap_cycles %0d", name, start_gap);
    $display("FIGURE %s_close_to_egress_cycles %0d", name, latency);

    // Slot 23's packet starts first and finds egress free
    if (start_gap > 0 && latency > 16)
      report_error($sformatf("%s: packet %0d of slot 23 left %0d cycles after its start event at %0d, and packet %0d of slot 0 started %0d cycles later",
                             name, late.number, latency, start_event - scoreboard.r0_edge, other.number, start_gap));
  endtask

  task automatic start_order_latency();
    int start_gap;
    int latency;
    int threshold_gaps;

    // Paced close at the first and the second edge after the start event
    for (int delay = 11; delay <= 12; delay++) begin
      order_trial($sformatf("start_order_paced_t%0d", delay), delay, 0, start_gap, latency);
      if (start_gap < 1 || start_gap > 2)
        report_error($sformatf("bench: the paced close for a record offered %0d edges after port 0's started %0d cycles after slot 23's packet, expected 1 or 2",
                               delay, start_gap));
    end

    // Threshold close around the start event
    threshold_gaps = 0;
    for (int delay = 9; delay <= 14; delay++) begin
      order_trial($sformatf("start_order_threshold_t%0d", delay), delay, 1, start_gap, latency);
      if (start_gap == 1 || start_gap == 2)
        threshold_gaps++;
    end
    if (threshold_gaps == 0)
      report_error("bench: no threshold close of slot 0 fell one or two cycles after the start event of slot 23's packet");
    configure(1024, 896, 65535);
  endtask

  // A record that closes a packet of its full slot while contexts stand
  // free. Each of slot 0's four packets holds a 32-word record whose host
  // pauses after beat 0, so none of them can complete. The probe port then
  // sends a 31-word record that fits none of them. The filler and paused
  // roles take the ports after the probe.
  task automatic free_context_wait(int probe);
    record_plan_t plan;
    int filler;
    int paused_port [4];
    int paused [4];
    int probe_key;
    int demand_closes;
    longint decision;
    mce_packet packet;
    filler = (probe + 1) % SOURCES;
    foreach (paused_port[index])
      paused_port[index] = (probe + 2 + index) % SOURCES;
    configure(1024, 1024, 2000);
    for (int packet_index = 0; packet_index < 4; packet_index++) begin
      for (int count = 0; count < 3; count++)
        host_queue[filler].push_back(plan_record(0, 31));
      while (!host_idle(filler)) step();
      plan = plan_record(0, 32);
      plan.stall_beat = 1;
      plan.stall_cycles = 20000;
      host_queue[paused_port[packet_index]].push_back(plan);
      step(20);
      paused[packet_index] = host_key[paused_port[packet_index]];
    end
    step(20);
    check_status(4);
    csr_write(ADDR_COUNTERS + 8'(4 * COUNTER_CLOSE_DEMAND), 0);
    scoreboard.clear_counter(COUNTER_CLOSE_DEMAND);

    // Decided at t + 2 in a quiet block, and placed at once in a new context
    host_queue[probe].push_back(plan_record(0, 31));
    step();
    probe_key = host_key[probe];
    while (scoreboard.records[probe_key].first_edge < 0) step();
    decision = scoreboard.records[probe_key].first_edge + 2;
    step(30);
    csr_expect(ADDR_COUNTERS + 8'(4 * COUNTER_CLOSE_DEMAND), 1);
    check_status(5);

    // Its packet closes by timeout 2000 to 2003 edges after the placement
    while (scoreboard.records[probe_key].state != RECORD_DELIVERED && edge_count < decision + 20 + 2000 + 200)
      step();
    packet = packet_of(probe_key);
    if (packet == null)
      report_error($sformatf("record of port %0d not placed within 20 edges of its decision at %0d: not delivered by edge %0d",
                             probe, decision - scoreboard.r0_edge, edge_count - scoreboard.r0_edge));
    else if (packet.reason != REASON_TIMEOUT || packet.keys.size() != 1)
      report_error($sformatf("packet %0d of port %0d's record holds %0d records and closed with reason %0d", packet.number,
                             probe, packet.keys.size(), packet.reason));
    else if (packet.close_edge - 2000 > decision + 20)
      report_error($sformatf("record of port %0d placed after edge %0d, more than 20 edges after its decision at %0d",
                             probe, packet.close_edge - 2003 - scoreboard.r0_edge, decision - scoreboard.r0_edge));
    else
      $display("FIGURE free_context_port%0d_decision_to_timeout_close_cycles %0d", probe,
               int'(packet.close_edge - decision));

    // Release the paused hosts
    foreach (paused_port[index])
      host_wait[paused_port[index]] = 0;
    while (!hosts_idle()) step();
    drain();

    // Exactly one of slot 0's packets, all of 125 words, closed on demand
    demand_closes = 0;
    foreach (paused[index]) begin
      packet = packet_of(paused[index]);
      if (packet != null && packet.reason == REASON_DEMAND) begin
        demand_closes++;
        if (packet.words != 125)
          report_error($sformatf("packet %0d of %0d words closed on demand, expected 125", packet.number, packet.words));
      end
    end
    if (demand_closes != 1)
      report_error($sformatf("%0d of slot 0's paused packets closed on demand with port %0d as the probe, expected 1",
                             demand_closes, probe));
    check_status(0);
    configure(1024, 896, 65535);
  endtask

  task automatic free_context_check();
    for (int probe = 0; probe < SOURCES; probe++)
      free_context_wait(probe);
  endtask

  // Paced close for a record behind a record on the same port. Contexts 0
  // to 22 hold open packets, and port 1 sends record A to slot 30, which
  // takes the last free context, then a one-beat record B to slot 31. B's
  // port wants a context from the end of B's check, and the close of a
  // 106-word packet follows three edges later.
  task automatic paced_close_behind(bit cut);
    record_plan_t plan;
    int first_key;
    int mark;
    longint first_a;
    longint first_b;
    longint close_edge;
    mce_packet packet;
    configure(1024, 896, 65535);
    fill_contexts(CONTEXTS - 1);
    mark = scoreboard.next_number;
    first_key = record_key(1, scoreboard.next_serial[1]);
    plan = plan_record(30, cut ? 32 : 4);
    if (cut)
      plan.early_beat = 0;
    host_queue[1].push_back(plan);
    host_queue[1].push_back(plan_record(31, 1));
    while (!hosts_idle()) step();
    step(100);
    first_a = scoreboard.records[first_key].first_edge;
    first_b = scoreboard.records[first_key + 1].first_edge;

    packet = null;
    foreach (delivered_log[index])
      if (delivered_log[index].number == (mark & 16'hFFFF))
        packet = delivered_log[index];
    if (packet == null || packet.words != 106 || packet.reason != REASON_DEMAND) begin
      report_error($sformatf("no paced close of a 106-word packet after record A %0s", cut ? "cut on beat 0" : "of 4 words"));
      flush();
      return;
    end
    close_edge = packet.close_edge;
    $display("FIGURE paced_close_%0s_cycles %0d", cut ? "behind_cut" : "behind_one_beat", int'(close_edge - first_a));

    // A one-beat A is placed at t + 2 and B is checked in the next cycle.
    // A cut A holds B's check until its 28 zero words are granted, up to
    // eight a cycle, so the close comes no earlier than behind a one-beat A
    // and no later than 8 + 3 edges after B's first beat reaches the head.
    if (!cut && close_edge != first_a + 6)
      report_error($sformatf("paced close at %0d, expected %0d: one-beat record A at %0d, B at %0d",
                             close_edge - scoreboard.r0_edge, first_a + 6 - scoreboard.r0_edge,
                             first_a - scoreboard.r0_edge, first_b - scoreboard.r0_edge));
    if (cut && (close_edge < first_a + 6 || close_edge > first_b + 11))
      report_error($sformatf("paced close at %0d, outside %0d to %0d: record A cut on beat 0 at %0d, B at %0d",
                             close_edge - scoreboard.r0_edge, first_a + 6 - scoreboard.r0_edge,
                             first_b + 11 - scoreboard.r0_edge, first_a - scoreboard.r0_edge,
                             first_b - scoreboard.r0_edge));
    flush();
  endtask

  task automatic paced_close_check();
    paced_close_behind(0);
    paced_close_behind(1);
  endtask

  // Egress read interlock
  //
  // Egress takes the packet at the head of its queue at once and reads
  // behind the writer, so the row it wants next can still be in the packer
  // or in a holding register. Packet X, one 30-word record of port 0, sits in
  // context c - 1, and packet Y, one 4-word record of port 1, closes by
  // threshold at its placement in context c. X's last row lies in the bank of
  // Y's row 0, so a Y placed as egress reads that row finds its row 0 held
  // back while egress takes it.
  localparam int INTERLOCK_DELAY_LOW = 8;
  localparam int INTERLOCK_DELAY_HIGH = 24;
  localparam int WRITTEN_LATENCY = 7;

  task automatic interlock_trial(int delay);
    int x_key;
    int y_key;
    longint x_first;
    mce_packet packet;
    send_record(0, plan_record(0, 30), x_key);
    x_first = scoreboard.records[x_key].first_edge;
    while (edge_count < x_first + delay) step();
    send_record(1, plan_record(1, 4), y_key);
    wait_delivered(x_key, 500);
    wait_delivered(y_key, 500);
    packet = packet_of(y_key);
    if (packet != null && (packet.keys.size() != 1 || packet.reason != REASON_THRESHOLD))
      report_error($sformatf("bench: packet %0d of port 1 holds %0d records and closed with reason %0d", packet.number,
                             packet.keys.size(), packet.reason));
    step(QUIET_EDGES);
  endtask

  // Y takes every context from 1 to 23 in turn. One-word packets of slots 8
  // up stay open below the threshold and hold the contexts below X.
  task automatic interlock_sweep();
    configure(1024, 32, 65535);
    burst_quiet(QUIET_EDGES);
    for (int y_context = 1; y_context < CONTEXTS; y_context++) begin
      if (y_context > 1) begin
        host_queue[2 + y_context % 6].push_back(plan_record(6 + y_context, 1));
        while (!hosts_idle()) step();
        step(QUIET_EDGES);
      end
      check_status(y_context - 1);
      for (int delay = INTERLOCK_DELAY_LOW; delay <= INTERLOCK_DELAY_HIGH; delay++)
        interlock_trial(delay);
    end
    flush();
    configure(1024, 896, 65535);
  endtask

  // Threshold change with records at rest
  task automatic set_threshold(int threshold);
    while (!hosts_idle()) step();
    if (exact_mode) begin
      step(QUIET_PLACE_EDGES);
      model.set_config(model.mtu_words * 8, clamp_threshold(threshold), model.timeout_edges, edge_count);
    end
    csr_write(ADDR_THRESHOLD, threshold);
    step(8);
  endtask

  // One record that opens a packet, placed before the next one is sent
  task automatic open_packet(int source, int slot, int words, output int key);
    host_queue[source].push_back(plan_record(slot, words));
    while (!hosts_idle()) step();
    key = host_key[source];
    step(4);
  endtask

  // Packer stalls. Ports 2 to 7 each hold an open packet of five words, so
  // each of their 8-word records is written from an offset of 1 mod 4 and
  // covers three rows, one in every bank. Packet X of port 0 closes by the
  // threshold of 256 bytes at its placement and is read while those records
  // are written, and the packer stalls whenever a row waits in a P register
  // for a holding register whose bank egress reads. Packet Y, a 32-word
  // record of port 1 cut after beat 0, closes at its placement as X ends.
  // The offsets sweep the edge at which egress takes Y over the stalls, so
  // that at some of them Y's row 0 is still in the F register or goes to a
  // P register as egress compares it.
  //
  // Y lands in every context in turn. Port p's packet sits in context
  // y - 9 + p and X in y - 1, modulo 24, which keeps the bank of every row
  // relative to Y's. Lower contexts are held by one-word packets, and a
  // context that must be free for X or Y but lies below one of these is
  // first taken by a 6-word packet and freed by a threshold of 48 bytes.
  task automatic stall_layout(int prefill, int y_context);
    int x_context;
    int top;
    int placeholder;
    int key;
    int vacated_keys [$];
    int source_at [CONTEXTS];
    x_context = (y_context + CONTEXTS - 1) % CONTEXTS;
    foreach (source_at[position])
      source_at[position] = -1;
    for (int source = 2; source < SOURCES; source++)
      source_at[(y_context + CONTEXTS - 9 + source) % CONTEXTS] = source;
    if (prefill > 0)
      source_at[x_context] = 0;
    top = 0;
    foreach (source_at[position])
      if (source_at[position] >= 0)
        top = position;

    placeholder = 14;
    for (int position = 0; position <= top; position++) begin
      if (source_at[position] == 0)
        open_packet(0, 0, prefill, key);
      else if (source_at[position] > 0)
        open_packet(source_at[position], 6 + source_at[position], 5, key);
      else if (position == x_context || position == y_context) begin
        open_packet(1, 2 + vacated_keys.size(), 6, key);
        vacated_keys.push_back(key);
      end else begin
        open_packet(1, placeholder, 1, key);
        placeholder++;
      end
    end

    if (vacated_keys.size() > 0) begin
      set_threshold(48);
      foreach (vacated_keys[index])
        wait_delivered(vacated_keys[index], 500);
      set_threshold(256);
    end
    step(QUIET_EDGES);
  endtask

  task automatic stall_trial(int prefill, int y_context, int w_delay, int y_delay);
    int x_key;
    int y_key;
    longint x_first;
    record_plan_t plan;
    mce_packet packet;
    stall_layout(prefill, y_context);

    send_record(0, plan_record(0, prefill > 0 ? 34 - prefill : 32), x_key);
    x_first = scoreboard.records[x_key].first_edge;
    while (edge_count < x_first + w_delay) step();
    for (int source = 2; source < SOURCES; source++)
      host_queue[source].push_back(plan_record(6 + source, 8));
    while (edge_count < x_first + y_delay) step();
    plan = plan_record(1, 32);
    plan.early_beat = 0;
    send_record(1, plan, y_key);
    wait_delivered(x_key, 500);
    wait_delivered(y_key, 500);
    packet = packet_of(y_key);
    if (packet != null && (packet.keys.size() != 1 || packet.reason != REASON_THRESHOLD))
      report_error($sformatf("bench: packet %0d of port 1 holds %0d records and closed with reason %0d", packet.number,
                             packet.keys.size(), packet.reason));
    flush();
  endtask

  // X opens its own context below Y's unless it joins a prefill, so Y
  // reaches context 0 only with a prefill. Contexts 0 and 7 take every pair
  // of offsets, and the others one offset of the port records each to keep
  // the run short.
  task automatic stall_sweep();
    int prefills [2] = '{0, 3};
    int w_low;
    int w_high;
    configure(1024, 256, 65535);
    burst_quiet(QUIET_EDGES);
    foreach (prefills[index])
      for (int y_context = prefills[index] > 0 ? 0 : 1; y_context < CONTEXTS; y_context++) begin
        w_low = y_context == 0 || y_context == 7 ? 7 : 7 + y_context % 4;
        w_high = y_context == 0 || y_context == 7 ? 10 : w_low;
        for (int w_delay = w_low; w_delay <= w_high; w_delay++)
          for (int y_delay = 12; y_delay <= 19; y_delay++)
            stall_trial(prefills[index], y_context, w_delay, y_delay);
      end
    configure(1024, 896, 65535);
  endtask

  // A packet whose words were all written before its start event finds its
  // rows written when egress takes it, and with egress free its first beat
  // comes exactly WRITTEN_LATENCY cycles after its start event. One packet
  // of two to four words opens in each context in turn and closes as the
  // threshold drops to 16 bytes, so the holding register of its bank still
  // holds the address of its row 0. One-word packets of slots 8 up stay
  // open below the threshold and hold the contexts below it.
  task automatic written_packets();
    int key;
    int latency_high;
    longint egress_free_edge;
    mce_packet packet;
    configure(1024, 896, 65535);
    burst_quiet(QUIET_EDGES);
    latency_high = 0;
    egress_free_edge = edge_count;
    for (int position = 0; position < CONTEXTS; position++) begin
      if (position > 0)
        open_packet((position + 1) % SOURCES, 7 + position, 1, key);
      send_record(position % SOURCES, plan_record(position % 8, 2 + position % 3), key);
      step(20);
      set_threshold(16);
      wait_delivered(key, 1000);
      set_threshold(896);
      check_status(position);

      packet = packet_of(key);
      if (packet == null)
        continue;
      if (packet.first_out_edge - packet.start_event > latency_high)
        latency_high = int'(packet.first_out_edge - packet.start_event);
      if (packet.reason != REASON_THRESHOLD || packet.keys.size() != 1 || packet.start_event <= egress_free_edge)
        report_error($sformatf("bench: packet %0d of slot %0d closed with reason %0d at %0d, egress free from %0d",
                               packet.number, packet.slot, packet.reason, packet.start_event - scoreboard.r0_edge,
                               egress_free_edge - scoreboard.r0_edge));
      else if (packet.first_out_edge - packet.start_event != WRITTEN_LATENCY)
        report_error($sformatf("packet %0d of slot %0d, written before its close at %0d: first beat at %0d, expected %0d cycles after",
                               packet.number, packet.slot, packet.close_edge - scoreboard.r0_edge,
                               packet.first_out_edge - scoreboard.r0_edge, WRITTEN_LATENCY));
      egress_free_edge = packet.last_out_edge;
    end
    $display("FIGURE written_close_to_egress_cycles %0d", latency_high);
    flush();
  endtask

  task automatic interlock_latency();
    interlock_sweep();
    stall_sweep();
    written_packets();
  endtask

  // One record size from every source to one slot
  task automatic run_single();
    profile_t stream;
    stream = quiet_profile();
    stream.enable = 1;
    stream.min_words = record_size / 8;
    stream.max_words = record_size / 8;
    stream.slot_low = 7;
    stream.slot_high = 7;
    set_profiles(stream);
    measure($sformatf("single%0d", record_size), 800, 3000, 1);

    // The single runs share the sizes of the throughput requirement
    case (record_size)
      40: begin
        size_windows(32);
        size_windows(40);
      end
      48: begin
        size_windows(48);
        size_windows(64);
      end
      default: begin
        size_windows(128);
        size_windows(256);
      end
    endcase
    stop_traffic();
    flush();
    check_counters();
  endtask

  // The lowest contexts, every one by default, hold one packet each of 784 to
  // 848 bytes, in slots 0 up
  int open_fill [int];

  task automatic fill_contexts(int count = CONTEXTS);
    open_fill.delete();
    for (int slot = 0; slot < count; slot++) begin
      host_queue[slot % SOURCES].push_back(plan_record(slot, 25));
      host_queue[slot % SOURCES].push_back(plan_record(slot, 25));
      host_queue[slot % SOURCES].push_back(plan_record(slot, 25));
      host_queue[slot % SOURCES].push_back(plan_record(slot, 23 + slot % 9));
      open_fill[slot] = 98 + slot % 9;
    end
    while (!hosts_idle()) step();
    step(40);
    check_status(count);
    clear_close_demand();
  endtask

  task automatic clear_close_demand();
    csr_write(ADDR_COUNTERS + 8'(4 * COUNTER_CLOSE_DEMAND), 0);
    scoreboard.clear_counter(COUNTER_CLOSE_DEMAND);
  endtask

  // Slot 0 holds four packets of 104 to 107 words, and slots 4 to 23 one
  // packet each of 108 to 127 words, so every context is in use and no
  // record of 25 words or more fits slot 0. Best fit fills slot 0's packets
  // one after the other because each last record fits none of the earlier.
  task automatic fill_full_slot();
    int last_words [4] = '{26, 27, 28, 29};
    open_fill.delete();
    foreach (last_words[index]) begin
      repeat (3) host_queue[0].push_back(plan_record(0, 26));
      host_queue[0].push_back(plan_record(0, last_words[index]));
    end
    for (int slot = 4; slot < CONTEXTS; slot++) begin
      repeat (3) host_queue[slot % SOURCES].push_back(plan_record(slot, 32));
      host_queue[slot % SOURCES].push_back(plan_record(slot, 8 + slot));
      open_fill[slot] = 104 + slot;
    end
    while (!hosts_idle()) step();
    step(40);
    check_status(CONTEXTS);
    clear_close_demand();
  endtask

  // Packets closed on demand from one edge up to another, in the order of
  // their closes
  mce_packet demand_found[$];

  function automatic void find_demand_closes(longint from_edge, longint to_edge = 64'sh7FFF_FFFF_FFFF);
    demand_found.delete();
    foreach (delivered_log[index])
      if (delivered_log[index].reason == REASON_DEMAND && delivered_log[index].close_edge >= from_edge &&
          delivered_log[index].close_edge <= to_edge)
        demand_found.push_back(delivered_log[index]);
    for (int pass = 0; pass < demand_found.size(); pass++)
      for (int index = 1; index < demand_found.size() - pass; index++)
        if (demand_found[index].close_edge < demand_found[index - 1].close_edge) begin
          mce_packet swap;
          swap = demand_found[index];
          demand_found[index] = demand_found[index - 1];
          demand_found[index - 1] = swap;
        end
  endfunction

  // A paced close takes one of the fullest open packets with no record in
  // progress. The packet leaves the list of open ones once checked.
  function automatic void check_victim(mce_packet packet, string name, int skip_slot = -1);
    int fullest;
    fullest = -1;
    foreach (open_fill[slot])
      if (slot != skip_slot && open_fill[slot] > fullest)
        fullest = open_fill[slot];
    if (!open_fill.exists(packet.slot) || open_fill[packet.slot] != packet.words || packet.words != fullest)
      report_error($sformatf("%s: packet %0d of slot %0d with %0d words closed on demand, the fullest open packet holds %0d",
                             name, packet.number, packet.slot, packet.words, fullest));
    else
      open_fill.delete(packet.slot);
  endfunction

  function automatic void check_close_edge(mce_packet packet, string name, longint expected);
    if (packet.close_edge != expected)
      report_error($sformatf("%s: packet %0d of slot %0d closed on demand at %0d, expected %0d", name, packet.number,
                             packet.slot, packet.close_edge - scoreboard.r0_edge, expected - scoreboard.r0_edge));
  endfunction

  // RECORDS read once an edge has passed. A read accepted at edge A counts
  // the records placed up to A - 3.
  task automatic expect_placed(longint by_edge, longint expected, string name);
    csr_result_t result;
    while (edge_count < by_edge + 2) step();
    csr_access(0, ADDR_COUNTERS + 8'(4 * COUNTER_RECORDS), 0, result);
    if (result.data !== 32'(expected))
      report_error($sformatf("%s: RECORDS reads %0d at edge %0d, expected %0d", name, result.data,
                             result.accept_edge - scoreboard.r0_edge, expected));
  endtask

  task automatic wait_packets(longint from_edge, int count);
    int guard;
    guard = 0;
    while (packets_since(from_edge) < count && guard < 2000) begin
      step();
      guard++;
    end
    if (packets_since(from_edge) < count)
      report_error($sformatf("only %0d of %0d packets left after egress was released", packets_since(from_edge), count));
  endtask

  // Closes on demand: threshold equal to the MTU, traffic over all slots,
  // and records that wait for a context
  task automatic run_demand();
    profile_t stream;
    logic [31:0] value;
    int waiting_key;
    int guard;

    // 40-byte records to one slot with the threshold at the MTU
    csr_write(ADDR_THRESHOLD, 1024);
    stream = quiet_profile();
    stream.enable = 1;
    stream.min_words = 5;
    stream.max_words = 5;
    stream.slot_low = 3;
    stream.slot_high = 3;
    set_profiles(stream);
    measure("thrmtu40", 500, 2000, 1);

    // 32 to 256-byte records over all 32 slots with the threshold at the MTU
    stream.min_words = 4;
    stream.max_words = 32;
    stream.slot_low = 0;
    stream.slot_high = SLOTS - 1;
    set_profiles(stream);
    measure("thrmtu32", 500, 2500, 1);
    stop_traffic();
    flush();
    check_counters();

    // 32-byte records over all 32 slots at the reset register values
    configure(1024, 896, 1024);

    // A last grant to port 7 leaves the round-robin pointer at port 0, so
    // the windows below start from one state whatever traffic came before
    host_queue[SOURCES - 1].push_back(plan_record(0, 1));
    flush();
    stream.min_words = 4;
    stream.max_words = 4;
    set_profiles(stream);
    measure_stream("allslots32", 500, 2000, 1);

    // The hardest stream again, with slots drawn under other names
    measure_stream("allslots32_redraw", 500, 2000, 1);
    for (int draw = 3; draw <= 8; draw++)
      measure_stream($sformatf("allslots32_draw%0d", draw), 500, 2000, 1);
    mixed_windows();
    stop_traffic();
    flush();
    check_counters();
    csr_write(ADDR_THRESHOLD, 1024);
    csr_write(ADDR_TIMEOUT, 65535);
    step(8);

    paced_close_example(1, 2, 3);
    paced_close_example(6, 0, 4);

    // A lone waiting record while its closed packet drains slowly: nothing
    // else wants a context, so it closes exactly one and takes the freed one
    fill_contexts();
    ready_percent = 20;
    send_record(4, plan_record(26, 10), waiting_key);
    guard = 0;
    do begin
      step(50);
      csr_read(ADDR_COUNTERS + 8'(4 * COUNTER_RECORDS), value);
      guard++;
    end while (value != 32'(scoreboard.expected_count[COUNTER_RECORDS]) && guard < 40);
    if (value != 32'(scoreboard.expected_count[COUNTER_RECORDS]))
      report_error("a record that closed a packet on demand was not placed once that packet left");
    step(200);
    csr_expect(ADDR_COUNTERS + 8'(4 * COUNTER_CLOSE_DEMAND), 1);
    check_status(CONTEXTS);
    ready_percent = 100;
    flush();
    check_counters();

    demand_pair(2, 6);
    demand_pair(7, 0);
    full_slot_close(3);
    full_slot_close(5);
    paced_and_full_slot();
    paused_host_close();
    demand_while_draining();
    demand_at_threshold_close();
  endtask

  // Closes paced by egress in a full block. Every context holds an open
  // packet of 98 to 106 words, egress is idle and out_tready is held low. A
  // one-beat record to an empty slot is checked in the cycle after its first
  // beat (edge t), so the fullest packet is flagged at t + 3 and closes at
  // t + 4. Egress then holds six or more beats of that packet left to read,
  // so a second record to another empty slot closes nothing, and a record
  // placed in an open packet opens nothing and makes that packet the
  // fullest. Once out_tready rises, egress sends one beat an edge, so the
  // read for each beat of the first packet is issued five edges before its
  // transfer, and fewer than five reads are left after edge e + R - 10 (e the
  // edge of its first beat, R its rows of payload). Two ports want a context
  // against one draining packet, so the second close comes at e + R - 7.
  // Each waiting record is placed once the packet closed for it has freed
  // its context, at least four edges before that packet's last beat.
  task automatic paced_close_example(int first_source, int second_source, int other_source);
    int first_key;
    int second_key;
    int joining_key;
    longint start;
    longint placed;
    longint release_edge;
    longint expected_edge;
    int rows;
    mce_packet packet;
    fill_contexts();
    start = edge_count;
    ready_hold = 1;
    send_record(first_source, plan_record(24, 3), first_key);
    step(40);
    send_record(second_source, plan_record(25, 4), second_key);
    step(40);
    send_record(other_source, plan_record(5, 4), joining_key);
    placed = scoreboard.expected_count[COUNTER_RECORDS] - 2;
    for (int check = 0; check < 3; check++) begin
      step(150);
      csr_expect(ADDR_COUNTERS + 8'(4 * COUNTER_CLOSE_DEMAND), 1);
      csr_expect(ADDR_COUNTERS + 8'(4 * COUNTER_RECORDS), 32'(placed));
      check_status(CONTEXTS);
    end

    // Egress runs and each waiting record takes a freed context
    release_edge = edge_count;
    ready_hold = 0;
    wait_packets(release_edge, 1);
    expect_placed(edge_count, placed + 1, "first waiting record");
    wait_packets(release_edge, 2);
    expect_placed(edge_count, placed + 2, "second waiting record");
    drain_placed();
    step(100);
    csr_expect(ADDR_COUNTERS + 8'(4 * COUNTER_CLOSE_DEMAND), 2);

    // Close edges and victims
    find_demand_closes(start);
    if (demand_found.size() != 2)
      report_error($sformatf("paced closes: %0d packets closed on demand, expected 2", demand_found.size()));
    else begin
      packet = demand_found[0];
      check_close_edge(packet, "first paced close", scoreboard.records[first_key].first_edge + 4);
      check_victim(packet, "first paced close");
      open_fill[5] += 4;
      rows = ceil_div(packet.words, 4);
      if (packet.last_out_edge - packet.first_out_edge != ceil_div(packet.words + HEADER_WORDS, 4) - 1)
        report_error("bench: the first packet closed on demand did not leave one beat an edge");
      expected_edge = packet.first_out_edge + rows - 7;
      packet = demand_found[1];
      check_close_edge(packet, "second paced close", expected_edge);
      check_victim(packet, "second paced close");
    end
    flush();
    check_counters();
  endtask

  // A record that fits none of the four open packets of its slot closes the
  // fullest of them at its decision, two edges after its first beat in a
  // quiet block. With every context in use it then waits, and the close
  // paced by egress adds nothing, because the packet just closed counts
  // against the one port that wants a context. The record is placed once that
  // packet has freed its context.
  task automatic full_slot_close(int source);
    int key;
    longint start;
    longint placed;
    longint release_edge;
    mce_packet packet;
    fill_full_slot();
    start = edge_count;
    ready_hold = 1;
    send_record(source, plan_record(0, 26), key);
    placed = scoreboard.expected_count[COUNTER_RECORDS] - 1;
    step(200);
    csr_expect(ADDR_COUNTERS + 8'(4 * COUNTER_CLOSE_DEMAND), 1);
    csr_expect(ADDR_COUNTERS + 8'(4 * COUNTER_RECORDS), 32'(placed));
    check_status(CONTEXTS);
    release_edge = edge_count;
    ready_hold = 0;
    wait_packets(release_edge, 1);
    expect_placed(edge_count, placed + 1, "record of a full slot");
    drain_placed();
    step(100);
    csr_expect(ADDR_COUNTERS + 8'(4 * COUNTER_CLOSE_DEMAND), 1);
    find_demand_closes(start);
    if (demand_found.size() != 1)
      report_error($sformatf("full slot: %0d packets closed on demand, expected 1", demand_found.size()));
    else begin
      packet = demand_found[0];
      check_close_edge(packet, "full slot", scoreboard.records[key].first_edge + PLACE_EDGES);
      if (packet.slot != 0 || packet.words != 107)
        report_error($sformatf("full slot: packet of slot %0d with %0d words closed on demand, expected slot 0 with 107",
                               packet.slot, packet.words));
    end
    flush();
    check_counters();
  endtask

  // A close of a full slot and a close paced by egress at one edge. Slot 0
  // is full, and port 5 sends a one-beat record to an empty slot at edge t,
  // which closes the fullest open packet (slot 23) at t + 4 as long as
  // nothing closed by then waits for egress. Port 2 sends a record that fits
  // none of slot 0's packets, at an offset from t, and closes slot 0's
  // fullest at its decision D. With D at t + 3 or later both close, and at
  // t + 4 both at one edge, which CLOSE_DEMAND counts as two. With D at
  // t + 2 or earlier, the packet of slot 0 waits for egress, or egress holds
  // its beats, so the paced close does not come. Both ports then wait.
  logic [31:0] closes_read;

  task automatic paced_and_full_slot();
    int offsets [5] = '{-2, -1, 1, 2, 3};
    bit same_edge;
    same_edge = 0;
    foreach (offsets[trial]) begin
      int paced_key;
      int full_key;
      int expected;
      longint start;
      longint placed;
      longint paced_first;
      longint decision;
      longint release_edge;
      mce_packet full_packet;
      fill_full_slot();
      start = edge_count;
      ready_hold = 1;
      if (offsets[trial] < 0) begin
        host_queue[2].push_back(plan_record(0, 26));
        step(-offsets[trial]);
        host_queue[5].push_back(plan_record(24, 2));
      end else begin
        host_queue[5].push_back(plan_record(24, 2));
        step(offsets[trial]);
        host_queue[2].push_back(plan_record(0, 26));
      end
      while (host_queue[2].size() > 0 || host_queue[5].size() > 0) step();
      paced_key = host_key[5];
      full_key = host_key[2];
      while (scoreboard.records[paced_key].first_edge < 0 || scoreboard.records[full_key].first_edge < 0) step();
      paced_first = scoreboard.records[paced_key].first_edge;
      if (scoreboard.records[full_key].first_edge - paced_first != offsets[trial]) begin
        report_error($sformatf("bench: records of in2 and in5 accepted %0d edges apart, not %0d",
                               scoreboard.records[full_key].first_edge - paced_first, offsets[trial]));
        return;
      end
      placed = scoreboard.expected_count[COUNTER_RECORDS] - 2;
      step(200);
      check_status(CONTEXTS);
      csr_expect(ADDR_COUNTERS + 8'(4 * COUNTER_RECORDS), 32'(placed));
      csr_read(ADDR_COUNTERS + 8'(4 * COUNTER_CLOSE_DEMAND), closes_read);
      release_edge = edge_count;
      ready_hold = 0;
      drain_placed();
      flush();
      check_counters();

      // The close of slot 0 gives D, which decides whether the paced one comes
      find_demand_closes(start, release_edge);
      full_packet = null;
      foreach (demand_found[index])
        if (demand_found[index].slot == 0)
          full_packet = demand_found[index];
      if (full_packet == null || full_packet.words != 107) begin
        report_error("full slot and paced close: slot 0's fullest packet was not closed on demand");
        continue;
      end
      decision = full_packet.close_edge;
      expected = decision >= paced_first + 3 ? 2 : 1;
      if (demand_found.size() != expected || closes_read != 32'(expected))
        report_error($sformatf("offset %0d, slot 0 closed at %0d: %0d packets closed on demand and CLOSE_DEMAND %0d while egress was held, expected %0d",
                               offsets[trial], decision - scoreboard.r0_edge, demand_found.size(), closes_read,
                               expected));
      else if (expected == 2)
        foreach (demand_found[index])
          if (demand_found[index].slot != 0) begin
            check_close_edge(demand_found[index], "paced close beside a full slot", paced_first + 4);
            check_victim(demand_found[index], "paced close beside a full slot");
            if (demand_found[index].close_edge == decision)
              same_edge = 1;
          end
    end
    if (!same_edge)
      report_error("bench: no trial closed a full slot and a packet paced by egress at one edge");
  endtask

  // A host that pauses inside a record of the fullest packet holds back
  // neither the paced close nor the waiting record. Every context holds an
  // open packet of 98 to 106 words, and port 0 sends a 12-word record to
  // slot 8, which makes that packet the fullest and holds a record in
  // progress while its host pauses for 3,000 cycles after beat 0. Port 1
  // then sends a record to an empty slot at edge t. The fullest other packet
  // closes at t + 4 and, with egress idle, leaves within 16 cycles. Its
  // context frees at least four edges before its last beat, when the record
  // of port 1 is placed.
  task automatic paused_host_close();
    int paused_key;
    int waiting_key;
    longint start;
    longint placed;
    longint bound;
    record_plan_t plan;
    mce_packet packet;
    fill_contexts();
    start = edge_count;
    plan = plan_record(8, 12);
    plan.stall_beat = 1;
    plan.stall_cycles = 3000;
    host_queue[0].push_back(plan);
    while (host_queue[0].size() > 0 || host_beat[0] == 0) step();
    paused_key = host_key[0];
    open_fill[8] += 12;
    step(20);
    send_record(1, plan_record(24, 4), waiting_key);
    placed = scoreboard.expected_count[COUNTER_RECORDS];
    bound = scoreboard.records[waiting_key].first_edge + 4 + 16 + ceil_div(106 + HEADER_WORDS, 4) - 1 - 4;
    expect_placed(bound, placed, "record behind a paused host");

    // The paused record's packet stays open while the host pauses
    for (int check = 0; check < 5; check++) begin
      csr_expect(ADDR_COUNTERS + 8'(4 * COUNTER_CLOSE_DEMAND), 1);
      check_status(CONTEXTS);
      step(500);
    end
    if (scoreboard.records[paused_key].last_edge >= 0)
      report_error("bench: the paused host ended its record early");
    drain_placed();
    flush();
    check_counters();
    find_demand_closes(start);
    if (demand_found.size() != 1)
      report_error($sformatf("paused host: %0d packets closed on demand, expected 1", demand_found.size()));
    else begin
      packet = demand_found[0];
      check_close_edge(packet, "paused host", scoreboard.records[waiting_key].first_edge + 4);
      check_victim(packet, "paused host", 8);
    end
  endtask

  // Two records to empty slots, accepted at one edge from two idle ports
  // while every context is in use and egress is held. The order of their
  // slot checks is free, but only one packet is closed for them, because
  // egress then holds six or more beats of it. No context frees, so neither
  // record is placed.
  task automatic demand_pair(int first_source, int second_source);
    int first_key;
    int second_key;
    longint placed;
    fill_contexts();
    ready_hold = 1;
    host_queue[first_source].push_back(plan_record(28, 4));
    host_queue[second_source].push_back(plan_record(29, 8));
    while (host_queue[first_source].size() > 0 || host_queue[second_source].size() > 0) step();
    first_key = host_key[first_source];
    second_key = host_key[second_source];
    while (scoreboard.records[first_key].first_edge < 0 || scoreboard.records[second_key].first_edge < 0) step();
    if (scoreboard.records[first_key].first_edge != scoreboard.records[second_key].first_edge)
      report_error($sformatf("bench: records of in%0d and in%0d accepted at edges %0d and %0d, not at one edge",
                             first_source, second_source, scoreboard.records[first_key].first_edge - scoreboard.r0_edge,
                             scoreboard.records[second_key].first_edge - scoreboard.r0_edge));
    placed = scoreboard.expected_count[COUNTER_RECORDS] - 2;
    step(200);
    csr_expect(ADDR_COUNTERS + 8'(4 * COUNTER_CLOSE_DEMAND), 1);
    csr_expect(ADDR_COUNTERS + 8'(4 * COUNTER_RECORDS), 32'(placed));
    check_status(CONTEXTS);
    ready_hold = 0;
    drain_placed();
    flush();
    check_counters();
  endtask

  // A packet that egress is still reading keeps its context, and a close
  // paced by egress waits until fewer than five of its beats are left to
  // read. Contexts 0 to 22 hold packets below the threshold, and context 23
  // takes a full packet of slot 23, which closes and starts to leave. Egress
  // is held after its twelfth beat with more rows unread than its output
  // queue takes, so a record to an empty slot wants a context but closes
  // nothing, and the records queued behind it would overwrite those rows if
  // it took context 23. Once egress runs, the packet must leave whole. The
  // draining context counts against the one port that wants a context, so
  // nothing is closed for it, and the record takes context 23 once it frees.
  task automatic demand_while_draining();
    int full_keys [4];
    int waiting_key;
    int guard;
    longint placed;
    bit whole;
    mce_packet packet;
    fill_contexts(CONTEXTS - 1);

    // The full packet, held after its twelfth beat
    foreach (full_keys[index])
      send_record(5, plan_record(23, 32), full_keys[index]);
    guard = 0;
    while (!(in_packet && packet_beats >= 12) && guard < 400) begin
      step();
      guard++;
    end
    ready_hold = 1;
    step(20);
    if (!in_packet || packet_words[0][20:16] != 5'd23 || packet_beats > 20) begin
      report_error($sformatf("bench: egress not held inside the packet of slot 23 (%0d beats sent)", packet_beats));
      return;
    end
    check_status(CONTEXTS);

    // A record to an empty slot, with three more behind it
    send_record(2, plan_record(24, 32), waiting_key);
    repeat (3) host_queue[2].push_back(plan_record(24, 32));
    placed = scoreboard.expected_count[COUNTER_RECORDS] - 1;
    for (int check = 0; check < 2; check++) begin
      step(150);
      csr_expect(ADDR_COUNTERS + 8'(4 * COUNTER_CLOSE_DEMAND), 0);
      csr_expect(ADDR_COUNTERS + 8'(4 * COUNTER_RECORDS), 32'(placed));
      check_status(CONTEXTS);
    end

    // The held packet leaves with its four records unchanged
    ready_hold = 0;
    wait_delivered(full_keys[0]);
    packet = packet_of(full_keys[0]);
    whole = packet != null && packet.keys.size() == 4 && packet.words == 128 && packet.reason == REASON_THRESHOLD;
    foreach (full_keys[index])
      if (whole && packet.keys[index] != full_keys[index])
        whole = 0;
    if (!whole)
      report_error("the packet that egress was reading did not leave whole");
    drain_placed();
    step(100);
    csr_expect(ADDR_COUNTERS + 8'(4 * COUNTER_CLOSE_DEMAND), 0);
    flush();
    check_counters();
  endtask

  // A closed packet that egress has not taken holds back the close paced by
  // egress. Every context holds a 256-byte packet, egress is held, and a
  // threshold write closes them all at edge C. A record to an empty slot is
  // decided at D, two edges after its first beat, and its paced close would
  // come at D + 2. Up to D = C - 2 the fullest open packet is flagged at
  // D + 1 and closes on demand at D + 2. For D = C and D = C + 1 the packets
  // closed at C wait for egress, and nothing closes on demand. The lead of
  // the record is tuned from the close time of the last trial.
  task automatic demand_at_threshold_close();
    longint close_delay;
    longint lead;
    bit covered [3];
    configure(1024, 896, 65535);
    close_delay = 4;
    lead = 3;
    covered = '{0, 0, 0};

    for (int trial = 0; trial < 9 && !(covered[0] && covered[1] && covered[2]); trial++) begin
      int record_key;
      int target;
      int expected;
      int closed_packets;
      int demand_packets;
      longint placed;
      longint start;
      longint pushed;
      longint decided;
      longint close_edge;
      longint demand_edge;
      logic [31:0] closes [3];
      mce_packet packet;

      // One 256-byte packet in every context
      for (int slot = 0; slot < CONTEXTS; slot++)
        host_queue[slot % SOURCES].push_back(plan_record(slot, 32));
      while (!hosts_idle()) step();
      step(QUIET_EDGES + 8);
      check_status(CONTEXTS);
      for (int reason = REASON_THRESHOLD; reason <= REASON_DEMAND; reason++) begin
        csr_write(ADDR_COUNTERS + 8'(4 * (COUNTER_CLOSE_THRESHOLD + reason)), 0);
        scoreboard.clear_counter(COUNTER_CLOSE_THRESHOLD + reason);
      end

      // Threshold write and a record to slot 30
      target = !covered[1] ? 0 : (!covered[0] ? -1 : 1);
      ready_hold = 1;
      step_to_cfg();
      start = edge_count;
      fork
        csr_write(ADDR_THRESHOLD, 8);
        begin
          while (edge_count < start + close_delay + target - PLACE_EDGES - lead) step();
          pushed = edge_count;
          send_record(trial % SOURCES, plan_record(30, 4), record_key);
        end
      join
      placed = scoreboard.expected_count[COUNTER_RECORDS] - 1;

      // Egress held: every context stays in use and the record waits
      step(40);
      check_status(CONTEXTS);
      csr_expect(ADDR_COUNTERS + 8'(4 * COUNTER_RECORDS), 32'(placed));
      for (int reason = REASON_THRESHOLD; reason <= REASON_DEMAND; reason++)
        csr_read(ADDR_COUNTERS + 8'(4 * (COUNTER_CLOSE_THRESHOLD + reason)), closes[reason]);
      if (closes[REASON_THRESHOLD] + closes[REASON_TIMEOUT] + closes[REASON_DEMAND] != 32'(CONTEXTS))
        report_error($sformatf("close counters read %0d, %0d and %0d with %0d packets closed",
                               closes[REASON_THRESHOLD], closes[REASON_TIMEOUT], closes[REASON_DEMAND], CONTEXTS));

      ready_hold = 0;
      drain();
      csr_write(ADDR_THRESHOLD, 896);
      step(8);
      check_counters();
      check_status(0);

      // Packets of slots 0 to 23 sent in this trial
      closed_packets = 0;
      demand_packets = 0;
      close_edge = -1;
      demand_edge = -1;
      foreach (delivered_log[index]) begin
        packet = delivered_log[index];
        if (packet.first_out_edge <= start || packet.slot >= CONTEXTS)
          continue;
        closed_packets++;
        if (packet.reason == REASON_DEMAND) begin
          demand_packets++;
          demand_edge = packet.close_edge;
        end
        else if (packet.reason == REASON_THRESHOLD && (close_edge < 0 || packet.close_edge < close_edge))
          close_edge = packet.close_edge;
      end
      if (closed_packets != CONTEXTS || close_edge < 0) begin
        report_error($sformatf("bench: %0d packets of slots 0 to 23 after the threshold write", closed_packets));
        return;
      end

      // The flag for D = C - 1 falls at the edge at which every packet closes
      // by threshold, where either outcome is accepted
      decided = scoreboard.records[record_key].first_edge + PLACE_EDGES;
      expected = decided < close_edge - 1 ? 1 : 0;
      if (decided == close_edge - 1 && demand_packets == 1)
        expected = 1;
      if (demand_packets != expected || closes[REASON_DEMAND] != 32'(expected) ||
          closes[REASON_THRESHOLD] != 32'(CONTEXTS - expected))
        report_error($sformatf("record decided at %0d, write closes at %0d: %0d demand packets, CLOSE_DEMAND %0d, expected %0d",
                               decided - scoreboard.r0_edge, close_edge - scoreboard.r0_edge, demand_packets,
                               closes[REASON_DEMAND], expected));
      else if (expected == 1 && demand_edge != decided + 2)
        report_error($sformatf("record decided at %0d, write closes at %0d: packet closed on demand at %0d, expected %0d",
                               decided - scoreboard.r0_edge, close_edge - scoreboard.r0_edge,
                               demand_edge - scoreboard.r0_edge, decided + 2 - scoreboard.r0_edge));
      if (error_count > 0)
        return;
      if (decided >= close_edge - 1 && decided <= close_edge + 1)
        covered[decided - close_edge + 1] = 1;
      close_delay = close_edge - start;
      lead = scoreboard.records[record_key].first_edge - pushed;
    end
    if (!(covered[0] && covered[1] && covered[2]))
      report_error("bench: no record was decided one edge before, at and one edge after the close edge");
  endtask

  task automatic drain_placed();
    while (!hosts_idle()) step();
    step(QUIET_PLACE_EDGES);
  endtask

  // Exact packing: best fit, opening, four packets a slot, closes on demand
  task automatic run_packing();
    int source;
    exact_mode = 1;
    wake_check = 0;
    configure(1024, 1024, 65535);

    // One source streams to three slots under several register settings
    source = 5;
    for (int count = 0; count < 250; count++) begin
      if (count % 40 == 0 && count > 0) begin
        exact_settle();
        check_status(model.in_use());
        case (count / 40)
          1: configure(1000, 1000, 65535);
          2: configure(1024, 896, 65535);
          3: configure(512, 1024, 65535);
          4: configure(800, 600, 65535);
          5: configure(280, 376, 65535);
          default: configure(1024, 1024, 65535);
        endcase
      end
      exact_random(source, 2, 0, 0);
    end
    exact_settle();
    check_status(model.in_use());

    // Sources take turns
    configure(1024, 896, 65535);
    wake_check = 1;
    for (int count = 0; count < 40; count++) begin
      exact_random($urandom_range(SOURCES - 1), 5, 0, 3);
      exact_settle();
    end
    wake_check = 0;
    check_status(model.in_use());

    // Records that fill a packet exactly, or miss by one word, from every
    // source: the limit of 127 words has every bit set, the limit of 0 none
    configure(1024, 1024, 65535);
    for (source = 0; source < SOURCES; source++) begin
      int lengths [5] = '{32, 32, 32, 31, 1};
      foreach (lengths[index]) begin
        exact_must_send(source, plan_record(8 + source, lengths[index]));
      end
      exact_settle();
    end
    flush();
    configure(256, 256, 65535);
    for (source = 0; source < SOURCES; source++) begin
      exact_must_send(source, plan_record(8 + source, 1));
      exact_must_send(source, plan_record(8 + source, 32));
      exact_settle();
    end
    flush();
    check_status(0);

    // A packet that drains while egress is held keeps its context: a record
    // that opens a packet then must take another one
    configure(1024, 1024, 65535);
    for (int count = 0; count < 4; count++)
      exact_must_send(0, plan_record(1, 32));
    exact_settle();
    ready_hold = 1;
    for (int count = 0; count < 4; count++)
      exact_must_send(0, plan_record(2, 32));
    step(QUIET_PLACE_EDGES + 20);
    exact_must_send(1, plan_record(3, 32));
    step(30);
    ready_hold = 0;
    exact_settle();
    flush();

    // Every context in use: a record to a new slot closes the fullest packet
    configure(1024, 1024, 65535);
    flush();
    exact_settle();
    for (int slot = 0; slot < CONTEXTS; slot++) begin
      exact_must_send(1, plan_record(slot, 8 + slot));
    end
    exact_settle();
    check_status(CONTEXTS);
    for (int slot = CONTEXTS; slot < SLOTS; slot++) begin
      exact_must_send(1, plan_record(slot, 3));
    end
    exact_settle();
    check_status(CONTEXTS);
    check_counters();
    flush();
    exact_settle();
    check_status(0);
    check_counters();

    // Context numbers and the order of packets complete at about one edge
    exact_mode = 0;
    same_edge_timeouts();
    start_order_sweep();
    check_status(0);
    check_counters();
  endtask

  // Record framing: host stall, early and late tlast, one-beat chunks
  task automatic run_framing();
    profile_t busy;
    record_plan_t plan;
    int delivered_before;

    // A host stalls inside a record of a closed packet; others keep flowing
    busy = quiet_profile();
    busy.enable = 1;
    busy.min_words = 4;
    busy.max_words = 16;
    busy.slot_low = 9;
    busy.slot_high = 14;
    set_profiles(busy);
    profile[3].enable = 0;
    step(100);
    plan = plan_record(9, 32);
    plan.stall_beat = 2;
    plan.stall_cycles = 1000;
    host_queue[3].push_back(plan);
    while (host_beat[3] < 2) step();
    delivered_before = scoreboard.delivered_packets;
    step(900);
    if (scoreboard.delivered_packets - delivered_before < 10)
      report_error($sformatf("only %0d packets left during a host stall", scoreboard.delivered_packets - delivered_before));
    if (scoreboard.records[host_key[3]].state != RECORD_SENDING)
      report_error("bench: stalled record state");
    stop_traffic();
    flush();
    check_counters();

    // Early and late tlast with pauses
    busy = quiet_profile();
    busy.enable = 1;
    busy.min_words = 1;
    busy.max_words = 32;
    busy.slot_low = 0;
    busy.slot_high = 15;
    busy.gap_percent = 20;
    busy.gap_max = 6;
    busy.pause_percent = 20;
    busy.early_percent = 25;
    busy.late_percent = 25;
    set_profiles(busy);
    step(1500);
    stop_traffic();
    flush();
    check_counters();

    // Two sources alternate 64-byte records whose second beat comes late,
    // so the record that closes a packet leaves one word row pending
    csr_write(ADDR_THRESHOLD, 128);
    for (int count = 0; count < 60; count++) begin
      plan = plan_record(12, 8);
      plan.stall_beat = 1;
      plan.stall_cycles = 1 + count % 4;
      plan.gap = count % 3;
      host_queue[count % 2].push_back(plan);
    end
    drain();
    csr_write(ADDR_THRESHOLD, 896);
    step(8);
    check_counters();

    // One source with framing errors, packets predicted exactly
    exact_mode = 1;
    model.reset();
    exact_settle();

    // A record cut to one beat closes a packet with egress idle
    for (int count = 0; count < 3; count++) begin
      exact_must_send(2, plan_record(5, 32));
    end
    plan = plan_record(5, 32);
    plan.early_beat = 0;
    exact_must_send(2, plan);
    exact_settle();

    for (int count = 0; count < 40; count++)
      exact_random(2, 1, 1, 0);
    flush();
    exact_settle();
    check_counters();
    check_status(0);
  endtask

  // Egress back-pressure in several patterns
  task automatic run_backpressure();
    profile_t busy;
    busy = quiet_profile();
    busy.enable = 1;
    busy.min_words = 1;
    busy.max_words = 32;
    busy.slot_low = 0;
    busy.slot_high = 23;
    busy.pause_percent = 10;
    busy.gap_percent = 10;
    busy.gap_max = 10;
    set_profiles(busy);
    ready_percent = 50;
    step(1000);
    ready_percent = 90;
    step(800);
    for (int burst = 0; burst < 5; burst++) begin
      ready_hold = 1;
      step(150);
      ready_hold = 0;
      step(40);
    end
    ready_percent = 20;
    step(800);
    ready_percent = 100;
    stop_traffic();
    flush();
    check_counters();

    // A packet that completes while egress is held with its output register
    // and queue full of the packet before. The first packet takes 4, 5 or 6
    // beats, so that the second finds egress with one credit, none, or
    // still busy with the first.
    configure(1024, 8, 65535);
    for (int trial = 0; trial < 6; trial++) begin
      int first_key;
      int second_key;
      ready_hold = 1;
      send_record(trial % SOURCES, plan_record(1, 14 + 4 * (trial % 3)), first_key);
      step(40);
      send_record((trial + 3) % SOURCES, plan_record(2, $urandom_range(32, 1)), second_key);
      step(40);
      ready_hold = 0;
      wait_delivered(second_key, 200);
    end
    configure(1024, 896, 1024);
    check_counters();
  endtask

  // Registers and the AXI4-Lite port
  task automatic run_csr();
    logic [31:0] value;
    csr_result_t write_result;
    csr_result_t read_result;
    profile_t busy;
    logic [31:0] mtu_values [14] = '{0, 100, 255, 257, 263, 1023, 1025, 2047, 32'h800, 32'h1_0100, 32'h8000_0200,
                                      32'hFFFF_FFFF, 32'h0001_0000, 512};
    logic [31:0] threshold_values [11] = '{0, 7, 9, 1023, 1030, 2047, 32'h800, 32'h1_0010, 32'h8000_0008,
                                           32'hFFFF_FFF8, 300};
    logic [31:0] timeout_values [9] = '{0, 1, 2, 65535, 32'h1_0000, 32'hABCD_0123, 32'hFFFF_FFFF, 32'h8000_0000, 700};
    longint accept;
    int low;
    int high;
    int same_edge;

    // Reset values
    csr_expect(ADDR_ID, ID_VALUE);
    csr_expect(ADDR_MTU, MTU_RESET);
    csr_expect(ADDR_THRESHOLD, THRESHOLD_RESET);
    csr_expect(ADDR_TIMEOUT, TIMEOUT_RESET);
    check_status(0);
    check_counters();

    // Unmapped addresses and ignored address bits
    foreach (mtu_values[index]) begin
      logic [7:0] address;
      address = 8'(8'h14 + 4 * ($urandom_range(2)));
      if (index > 2) address = 8'(8'h40 + 4 * $urandom_range(47));
      csr_expect(address, 0, RESP_SLVERR);
      csr_write(address, $urandom(), RESP_SLVERR);
    end
    csr_expect(8'h07, MTU_RESET);
    csr_write(8'h0A, 200);
    csr_expect(ADDR_THRESHOLD, 200);

    // Writes held to range
    foreach (mtu_values[index]) begin
      csr_write(ADDR_MTU, mtu_values[index]);
      csr_expect(ADDR_MTU, clamp_mtu(mtu_values[index]));
    end
    foreach (threshold_values[index]) begin
      csr_write(ADDR_THRESHOLD, threshold_values[index]);
      csr_expect(ADDR_THRESHOLD, clamp_threshold(threshold_values[index]));
    end
    foreach (timeout_values[index]) begin
      csr_write(ADDR_TIMEOUT, timeout_values[index]);
      csr_expect(ADDR_TIMEOUT, clamp_timeout(timeout_values[index]));
    end

    // Read-only registers
    csr_write(ADDR_ID, 32'h1234_5678);
    csr_expect(ADDR_ID, ID_VALUE);
    csr_write(ADDR_STATUS, 32'hFFFF_FFFF);
    check_status(0);

    // Handshake orders and response delays
    for (int order = 0; order < 12; order++) begin
      int written;
      written = 256 + 8 * order;
      csr_access(1, ADDR_MTU, written, write_result, order % 4, (order / 4) % 3, order % 3);
      csr_access(0, ADDR_MTU, 0, read_result, order % 2, 0, (order + 1) % 4);
      if (read_result.data !== written || write_result.resp != RESP_OKAY)
        report_error($sformatf("MTU write %0d read back %0d with handshake order %0d", written, read_result.data, order));
    end

    // A read and a write to one register at once
    same_edge = 0;
    for (int trial = 0; trial < 4; trial++) begin
      int old_value;
      int new_value;
      csr_request_t write_request_now;
      csr_request_t read_request_now;
      old_value = scoreboard.threshold.current();
      new_value = 64 + 16 * trial;
      write_request_now = '{next_csr_id, ADDR_THRESHOLD, 32'(new_value), 0, 0, trial % 2};
      csr_results[next_csr_id] = '{default: 0};
      next_csr_id++;
      read_request_now = '{next_csr_id, ADDR_THRESHOLD, 0, trial / 2, 0, 0};
      csr_results[next_csr_id] = '{default: 0};
      next_csr_id++;
      write_queue.push_back(write_request_now);
      read_queue.push_back(read_request_now);
      while (!csr_results[write_request_now.id].done || !csr_results[read_request_now.id].done) step();
      write_result = csr_results[write_request_now.id];
      read_result = csr_results[read_request_now.id];
      if (read_result.accept_edge == write_result.accept_edge && read_result.data != old_value)
        report_error($sformatf("read with a write at one edge gives %0d, expected the old %0d", read_result.data,
                               old_value));
      if (read_result.accept_edge > write_result.response_edge && read_result.data != new_value)
        report_error($sformatf("read after a write gives %0d, expected %0d", read_result.data, new_value));
      if (read_result.accept_edge == write_result.accept_edge)
        same_edge++;
    end

    $display("reads accepted at the edge of a write: %0d of 4", same_edge);

    // Register changes in mid-traffic
    configure(1024, 896, 1024);
    busy = quiet_profile();
    busy.enable = 1;
    busy.min_words = 1;
    busy.max_words = 32;
    busy.slot_low = 0;
    busy.slot_high = 11;
    set_profiles(busy);
    step(300);
    for (int change = 0; change < 10; change++) begin
      case (change % 5)
        0: csr_write(ADDR_MTU, 512);
        1: csr_write(ADDR_THRESHOLD, 8 * $urandom_range(128, 8));
        2: csr_write(ADDR_TIMEOUT, $urandom_range(400, 40));
        3: csr_write(ADDR_MTU, $urandom_range(1100, 100));
        default: csr_write(ADDR_THRESHOLD, 2000);
      endcase
      step(200);

      // Counter reads in traffic lie between the counts at their two edges.
      // The delay from an out_tlast beat to its count is not specified, so
      // the lower bound allows two edges for it.
      csr_access(0, ADDR_COUNTERS + 8'(4 * COUNTER_PACKETS), 0, read_result);
      low = int'(scoreboard.expected_count[COUNTER_PACKETS]) - packets_since(read_result.accept_edge - 2);
      high = int'(scoreboard.expected_count[COUNTER_PACKETS]) - packets_since(read_result.valid_edge + 1);
      if (int'(read_result.data) < low || int'(read_result.data) > high)
        report_error($sformatf("PACKETS reads %0d in traffic, expected %0d to %0d", read_result.data, low, high));
      csr_access(0, ADDR_COUNTERS + 8'(4 * COUNTER_PAYLOAD_BYTES), 0, read_result);
      if (longint'(read_result.data) < bytes_before(read_result.accept_edge - 2) ||
          longint'(read_result.data) > bytes_before(read_result.valid_edge + 1))
        report_error($sformatf("PAYLOAD_BYTES reads %0d in traffic, expected %0d to %0d", read_result.data,
                               bytes_before(read_result.accept_edge - 2), bytes_before(read_result.valid_edge + 1)));

      // Records are counted when placed, between their first beat and their packet
      csr_access(0, ADDR_COUNTERS + 8'(4 * COUNTER_RECORDS), 0, read_result);
      if (longint'(read_result.data) < records_before(read_result.accept_edge - 2) ||
          longint'(read_result.data) > scoreboard.expected_count[COUNTER_RECORDS])
        report_error($sformatf("RECORDS reads %0d in traffic, expected %0d to %0d", read_result.data,
                               records_before(read_result.accept_edge - 2), scoreboard.expected_count[COUNTER_RECORDS]));

      // STATUS in traffic
      csr_access(0, ADDR_STATUS, 0, read_result);
      if (read_result.data[31:9] != 0 || read_result.data[7:5] != 0 || read_result.data[4:0] > CONTEXTS ||
          (read_result.data[4:0] != 0 && read_result.data[8]))
        report_error($sformatf("STATUS reads %h in traffic", read_result.data));
    end

    // Counter clear in traffic
    csr_access(1, ADDR_COUNTERS + 8'(4 * COUNTER_PACKETS), 32'hDEAD, write_result);
    accept = write_result.accept_edge;
    step(300);
    stop_traffic();
    configure(1024, 896, 1024);
    flush();
    csr_read(ADDR_COUNTERS + 8'(4 * COUNTER_PACKETS), value);
    low = packets_since(write_result.valid_edge + 5);
    high = packets_since(accept - 2);
    if (int'(value) < low || int'(value) > high)
      report_error($sformatf("PACKETS reads %0d after a clear in traffic, expected %0d to %0d", value, low, high));
    scoreboard.expected_count[COUNTER_PACKETS] = value;
    check_counters();

    status_while_draining();
    check_counters();

    // Every counter clears
    for (int index = 0; index < COUNTERS; index++) begin
      csr_write(ADDR_COUNTERS + 8'(4 * index), $urandom());
      scoreboard.clear_counter(index);
    end
    check_counters();
    check_status(0);
  endtask

  localparam int STATUS_TRIALS = 100;

  // STATUS while the last packets drain. One to three packets are open, a
  // threshold write closes them all, and egress takes a beat one cycle in
  // three or five. STATUS is read back to back from before the write until
  // every packet has left. With no traffic the idle bit must be set exactly
  // when the count is 0, and the count can only fall, never above the
  // packets still to finish. The edge of the last beat moves against the
  // cfg_clk edges from trial to trial, and both phases must be seen.
  task automatic status_while_draining();
    int phases [2] = '{0, 0};
    int reads;
    reads = 0;
    for (int trial = 0; trial < STATUS_TRIALS; trial++) begin
      int opened;
      int source;
      int slots [$];
      int previous;
      int after_last;
      longint start;
      longint last_end;
      csr_result_t write_result;
      csr_result_t read_result;

      // Packets in their own slots
      slots.delete();
      opened = $urandom_range(3, 1);
      source = $urandom_range(SOURCES - 1);
      while (slots.size() < opened) begin
        int slot;
        slot = $urandom_range(SLOTS - 1);
        if (!(slot inside {slots}))
          slots.push_back(slot);
      end
      foreach (slots[index])
        host_queue[source].push_back(plan_record(slots[index], $urandom_range(32, 1)));
      while (!hosts_idle()) step();
      step(QUIET_PLACE_EDGES + $urandom_range(3));
      start = edge_count;

      // Close them all and read STATUS until they are gone
      ready_period = $urandom_range(1) ? 3 : 5;
      previous = opened;
      after_last = 0;
      fork
        csr_access(1, ADDR_THRESHOLD, 8, write_result);
        while (after_last < 3) begin
          int count;
          int finished_packets;
          bit written;
          longint value_edge;
          csr_access(0, ADDR_STATUS, 0, read_result);
          reads++;
          value_edge = read_result.accept_edge - 2;
          count = int'(read_result.data[4:0]);
          finished_packets = packets_since(start) - packets_since(value_edge + 1);
          written = last_write_accept > start && last_write_accept <= value_edge;
          if (read_result.data[31:9] != 0 || read_result.data[7:5] != 0)
            report_error($sformatf("STATUS reads %h", read_result.data));
          if (read_result.data[8] && count != 0)
            report_error($sformatf("STATUS reads %h at edge %0d: idle with %0d contexts in use", read_result.data,
                                   value_edge - scoreboard.r0_edge, count));
          if (!read_result.data[8] && count == 0)
            report_error($sformatf("STATUS reads %h at edge %0d: not idle with no context in use and no traffic",
                                   read_result.data, value_edge - scoreboard.r0_edge));
          if (count > previous || count > opened - finished_packets)
            report_error($sformatf("STATUS reads %h at edge %0d: %0d contexts after %0d, with %0d of %0d packets still to leave",
                                   read_result.data, value_edge - scoreboard.r0_edge, count, previous,
                                   opened - finished_packets, opened));
          if (!written && read_result.data != 32'(opened))
            report_error($sformatf("STATUS reads %h at edge %0d before the threshold write, expected %h",
                                   read_result.data, value_edge - scoreboard.r0_edge, opened));
          if (finished_packets == opened && read_result.data != 32'h100)
            report_error($sformatf("STATUS reads %h at edge %0d after the last packet left, expected 100",
                                   read_result.data, value_edge - scoreboard.r0_edge));
          previous = count;
          if (finished_packets == opened)
            after_last++;
          if (error_count > 0)
            break;
        end
      join
      ready_period = 0;
      if (error_count > 0) begin
        drain();
        return;
      end
      if (packets_since(start) != opened)
        report_error($sformatf("%0d packets left after the threshold write, expected %0d", packets_since(start), opened));
      last_end = packet_end_edges[packet_end_edges.size() - 1];
      phases[(last_end - last_cfg_edge) & 1]++;
      csr_write(ADDR_THRESHOLD, 896);
      step(8);
    end
    $display("FIGURE status_reads %0d", reads);
    if (phases[0] < STATUS_TRIALS / 4 || phases[1] < STATUS_TRIALS / 4)
      report_error($sformatf("bench: the last packet left on a cfg_clk edge %0d times and between them %0d times",
                             phases[0], phases[1]));
  endtask

  // Exact packets after a reset: records of 64 bytes to slot 1 until the
  // threshold in force closes the packet
  task automatic exact_probe(int threshold_bytes);
    exact_mode = 1;
    model.reset();
    model.set_config(scoreboard.mtu.current(), threshold_bytes, scoreboard.timeout.current(), edge_count);
    for (int count = 0; count < ceil_div(threshold_bytes, 64); count++) begin
      exact_must_send(6, plan_record(1, 8));
    end
    exact_settle();
    check_status(0);
    exact_mode = 0;
  endtask

  // Resets alone, together, in traffic and across each clock crossing
  task automatic run_reset();
    profile_t busy;
    csr_result_t result;
    int offset;
    longint count_before;

    busy = quiet_profile();
    busy.enable = 1;
    busy.min_words = 1;
    busy.max_words = 32;
    busy.slot_low = 0;
    busy.slot_high = 15;

    // Core reset alone in traffic, hosts offering throughout
    set_profiles(busy);
    step(600);
    core_reset_pulse(4);
    csr_expect(ADDR_COUNTERS + 8'(4 * COUNTER_PACKETS), 0);
    step(400);
    stop_traffic();
    flush();
    check_counters();

    // A counter read inside a long core reset returns 0
    set_profiles(busy);
    step(300);
    rst_n = 0;
    step(6);
    csr_expect(ADDR_COUNTERS + 8'(4 * COUNTER_RECORDS), 0);
    csr_expect(ADDR_COUNTERS + 8'(4 * COUNTER_PAYLOAD_BYTES), 0);
    rst_n = 1;
    step(300);

    // Configuration reset alone in traffic
    configure(512, 256, 200);
    step(300);
    fork
      csr_access(0, ADDR_COUNTERS + 8'(4 * COUNTER_RECORDS), 0, result, 0, 0, 3);
      cfg_reset_pulse(2);
    join
    if (!result.abandoned && longint'(result.data) > scoreboard.expected_count[COUNTER_RECORDS])
      report_error($sformatf("RECORDS read across a configuration reset gives %0d, above %0d", result.data,
                             scoreboard.expected_count[COUNTER_RECORDS]));
    csr_expect(ADDR_MTU, MTU_RESET);
    csr_expect(ADDR_THRESHOLD, THRESHOLD_RESET);
    csr_expect(ADDR_TIMEOUT, TIMEOUT_RESET);
    step(300);

    // Both together at their shortest
    step($urandom_range(3));
    fork
      core_reset_pulse(4);
      cfg_reset_pulse(2);
    join
    csr_expect(ADDR_THRESHOLD, THRESHOLD_RESET);
    step(300);
    stop_traffic();
    flush();
    check_counters();

    // Core reset in each cycle of a threshold write crossing into the core,
    // from before the write is offered to after bvalid + 4
    for (offset = 0; offset < 12; offset++) begin
      int threshold_bytes;
      threshold_bytes = 128 + 64 * offset;
      step_to_cfg();
      fork
        csr_write(ADDR_THRESHOLD, threshold_bytes);
        begin
          step(offset);
          core_reset_pulse(4);
        end
      join
      exact_probe(threshold_bytes);
    end
    exact_settle();

    // Configuration reset in each cycle of an MTU write crossing into the core
    csr_write(ADDR_THRESHOLD, THRESHOLD_RESET);
    for (offset = 0; offset < 8; offset++) begin
      csr_result_t write_result;
      step_to_cfg();
      fork
        csr_access(1, ADDR_MTU, 256, write_result);
        begin
          step(2 * offset);
          cfg_reset_pulse(2);
        end
      join
      if (!write_result.abandoned && write_result.resp != RESP_OKAY)
        report_error("MTU write across a configuration reset answered with an error");
      csr_expect(ADDR_MTU, MTU_RESET);
      step(8);
      exact_probe(THRESHOLD_RESET);
    end

    // Configuration reset in each cycle of a counter read crossing out
    for (offset = 0; offset < 8; offset++) begin
      csr_result_t read_result;
      count_before = scoreboard.expected_count[COUNTER_RECORDS];
      step_to_cfg();
      fork
        csr_access(0, ADDR_COUNTERS + 8'(4 * COUNTER_RECORDS), 0, read_result);
        begin
          step(2 * offset);
          cfg_reset_pulse(2);
        end
      join
      if (!read_result.abandoned && read_result.data != 32'(count_before))
        report_error($sformatf("RECORDS read across a configuration reset gives %0d, expected %0d", read_result.data,
                               count_before));
      csr_expect(ADDR_COUNTERS + 8'(4 * COUNTER_RECORDS), 32'(count_before));
    end

    // Core reset in each cycle of a counter read crossing out
    csr_write(ADDR_THRESHOLD, 128);
    for (offset = 0; offset < 8; offset++) begin
      csr_result_t read_result;
      exact_probe(128);
      count_before = scoreboard.expected_count[COUNTER_RECORDS];
      step_to_cfg();
      fork
        csr_access(0, ADDR_COUNTERS + 8'(4 * COUNTER_RECORDS), 0, read_result);
        begin
          step(offset);
          core_reset_pulse(4);
        end
      join
      if (read_result.data != 32'(count_before) && read_result.data != 0)
        report_error($sformatf("RECORDS read across a core reset gives %0d, expected %0d or 0", read_result.data,
                               count_before));
      step(6);
      csr_expect(ADDR_COUNTERS + 8'(4 * COUNTER_RECORDS), 0);
    end
    csr_write(ADDR_THRESHOLD, THRESHOLD_RESET);
    exact_probe(THRESHOLD_RESET);
    check_counters();

    core_reset_mid_record();
  endtask

  // Core reset alone, three beats into a 256-byte record, with a packet open
  // in another slot. Source 0 restarts at a record boundary and offers a new
  // record from the first cycle after R0. Nothing from before the reset may
  // leave, and the counters start again from 0.
  task automatic core_reset_mid_record();
    int open_key;
    int cut_key;
    int new_key;
    int accept_delay;
    mce_packet packet;

    send_record(1, plan_record(2, 6), open_key);
    step(QUIET_EDGES);
    host_queue[0].push_back(plan_record(3, 32));
    while (host_queue[0].size() > 0) step();
    cut_key = host_key[0];
    while (host_beat[0] < 3) step();

    rst_n = 0;
    step(4);
    host_queue[0].push_back(plan_record(4, 32));
    rst_n = 1;
    while (host_queue[0].size() > 0) step();
    new_key = host_key[0];
    if (host_offer_edge[0] != core_r0 + 1)
      report_error($sformatf("bench: new record offered at R0+%0d, not in the first cycle after R0",
                             host_offer_edge[0] - core_r0 - 1));
    while (scoreboard.records[new_key].first_edge < 0 && edge_count < core_r0 + 40) step();
    accept_delay = int'(scoreboard.records[new_key].first_edge - core_r0);
    $display("FIGURE reset_first_accept_after_r0_cycles %0d", accept_delay);
    if (scoreboard.records[new_key].first_edge < 0 || accept_delay > 4)
      report_error($sformatf("record offered in the first cycle after a core reset not accepted by R0+4 (R0+%0d)",
                             accept_delay));
    while (scoreboard.records[new_key].state != RECORD_ACCEPTED && edge_count < core_r0 + 200) step();
    step(QUIET_PLACE_EDGES);

    // Only the new record is counted, in one open packet
    csr_expect(ADDR_COUNTERS + 8'(4 * COUNTER_RECORDS), 1);
    csr_expect(ADDR_COUNTERS + 8'(4 * COUNTER_PACKETS), 0);
    csr_expect(ADDR_COUNTERS + 8'(4 * COUNTER_TRUNCATED), 0);
    check_status(1);
    check_counters();

    // Its packet is the first after the reset and the only one
    flush();
    packet = packet_of(new_key);
    if (packet == null || packet.number != 0 || packet.keys.size() != 1)
      report_error("the record sent after a core reset did not leave alone in packet 0");
    if (packet_end_edges.size() != 1)
      report_error($sformatf("%0d packets left after a core reset, expected 1", packet_end_edges.size()));
    if (scoreboard.records[cut_key].state != RECORD_LOST || scoreboard.records[open_key].state != RECORD_LOST)
      report_error("a record from before the core reset left the block");
    csr_expect(ADDR_COUNTERS + 8'(4 * COUNTER_PACKETS), 1);
    csr_expect(ADDR_COUNTERS + 8'(4 * COUNTER_PAYLOAD_BYTES), 256);
    check_counters();
    check_status(0);
  endtask

  // A burst that ends below the threshold closes by timeout, then idle
  task automatic run_idle();
    exact_mode = 1;
    configure(1024, 1024, 500);
    exact_settle();

    // Records spread in time over four slots
    exact_must_send(0, plan_record(4, 12));
    step(100);
    exact_must_send(1, plan_record(5, 30));
    step(100);
    exact_must_send(0, plan_record(4, 20));
    step(80);
    exact_must_send(2, plan_record(6, 1));
    exact_must_send(2, plan_record(7, 32));
    step(50);
    check_status(model.in_use());
    wait_timeouts();
    exact_settle();
    check_status(0);

    // Every timeout bit from 8 up: 2^k + 150 cycles must not pass in 300
    for (int bit_index = 8; bit_index < 16; bit_index++) begin
      set_timeout((1 << bit_index) + 150);
      exact_must_send(0, plan_record(9, 3));
      step(300);
      check_status(1);
      flush();
      exact_settle();
    end
    set_timeout(150);
    exact_must_send(3, plan_record(10, 17));
    wait_timeouts();
    exact_settle();
    set_timeout(500);

    // Idle with clocks running
    step(20);
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    idle_check = 1;
    step(2000);
    idle_check = 0;
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    check_status(0);
    check_counters();

    // Every port wakes from idle at once
    wake_check = 1;
    for (int source = 0; source < SOURCES; source++)
      host_queue[source].push_back(plan_record(16 + source, 4 + source));
    while (!hosts_idle()) step();
    wake_check = 0;
    flush();
    exact_settle();
    check_status(0);
    check_counters();

    exact_mode = 0;
    timeout_edge_sweep();
    set_timeout(500);
    check_status(0);
    check_counters();
  endtask

  // Named stream at the reset register values, measured over a window and
  // its consecutive sub-windows. The run reports figures and holds them to
  // no bound.
  int stream_min_words;
  int stream_max_words;
  int stream_slots;
  bit stream_two_sizes;

  // A two-size mix is queued one record ahead of each host, because the
  // profile draws every length between its bounds
  task automatic stream_step(int cycles);
    repeat (cycles) begin
      if (stream_two_sizes)
        for (int source = 0; source < SOURCES; source++)
          if (host_queue[source].size() == 0)
            host_queue[source].push_back(plan_record(stream_range(stream_slots - 1, 0),
                                                     stream_range(1, 0) ? stream_max_words : stream_min_words));
      step();
    end
  endtask

  task automatic run_stream();
    profile_t stream;
    string name;
    int warmup;
    int window;
    int subwindow;
    int lead_cycles;
    longint start_edge;
    longint start_in;
    longint start_out;
    longint sub_in;
    longint sub_out;
    longint sub_packets;
    real in_rate;
    real out_rate;
    real least_in;
    real least_out;
    int least_in_start;
    int least_out_start;

    // Stream and window settings
    if (!$value$plusargs("min_words=%d", stream_min_words)) stream_min_words = 4;
    if (!$value$plusargs("max_words=%d", stream_max_words)) stream_max_words = stream_min_words;
    if (!$value$plusargs("slots=%d", stream_slots)) stream_slots = SLOTS;
    stream_two_sizes = $test$plusargs("two_sizes");
    if (!$value$plusargs("warmup=%d", warmup)) warmup = 500;
    if (!$value$plusargs("window=%d", window)) window = 2000;
    if (!$value$plusargs("subwindow=%d", subwindow)) subwindow = window;
    if (!$value$plusargs("lead_cycles=%d", lead_cycles)) lead_cycles = 0;
    if (stream_min_words < 1 || stream_max_words > 32 || stream_min_words > stream_max_words ||
        stream_slots < 1 || stream_slots > SLOTS || warmup < 0 || lead_cycles < 0 || subwindow < 1 ||
        window < subwindow || window % subwindow != 0) begin
      report_error("stream: settings out of range");
      return;
    end
    edge_limit = 2 * (lead_cycles + warmup + window + TIMEOUT_RESET + 1500);

    // Lead-in of 32 to 256-byte records over all slots, left undrained
    stream = quiet_profile();
    stream.enable = 1;
    if (lead_cycles > 0) begin
      set_profiles(stream);
      seed_stream("stream_lead");
      step(lead_cycles);
    end

    // Measured stream
    name = $sformatf("stream_words%0d_%0d_slots%0d", stream_min_words, stream_max_words, stream_slots);
    if (stream_two_sizes)
      name = {name, "_two"};
    stream.enable = !stream_two_sizes;
    stream.min_words = stream_min_words;
    stream.max_words = stream_max_words;
    stream.slot_high = stream_slots - 1;
    set_profiles(stream);
    seed_stream(name);
    stream_step(warmup);

    // Window and its least sub-window
    start_edge = edge_count;
    start_in = in_payload_bytes;
    start_out = out_payload_bytes;
    least_in = 1.0e9;
    least_out = 1.0e9;
    least_in_start = 0;
    least_out_start = 0;
    for (int offset = 0; offset < window; offset += subwindow) begin
      sub_in = in_payload_bytes;
      sub_out = out_payload_bytes;
      sub_packets = scoreboard.delivered_packets;
      stream_step(subwindow);
      if (scoreboard.delivered_packets == sub_packets)
        report_error($sformatf("%s: no packet sent in the sub-window at cycle %0d", name, offset));
      in_rate = real'(in_payload_bytes - sub_in) / real'(subwindow);
      out_rate = real'(out_payload_bytes - sub_out) / real'(subwindow);
      if (subwindow < window) begin
        $display("FIGURE %s_sub%0d_in_bytes_per_cycle %0.3f", name, offset, in_rate);
        $display("FIGURE %s_sub%0d_out_bytes_per_cycle %0.3f", name, offset, out_rate);
      end
      if (in_rate < least_in) begin
        least_in = in_rate;
        least_in_start = offset;
      end
      if (out_rate < least_out) begin
        least_out = out_rate;
        least_out_start = offset;
      end
    end
    in_rate = real'(in_payload_bytes - start_in) / real'(edge_count - start_edge);
    out_rate = real'(out_payload_bytes - start_out) / real'(edge_count - start_edge);
    $display("FIGURE %s_in_bytes_per_cycle %0.3f", name, in_rate);
    $display("FIGURE %s_out_bytes_per_cycle %0.3f", name, out_rate);
    $display("FIGURE %s_least_in_bytes_per_cycle %0.3f", name, least_in);
    $display("FIGURE %s_least_in_start_cycle %0d", name, least_in_start);
    $display("FIGURE %s_least_out_bytes_per_cycle %0.3f", name, least_out);
    $display("FIGURE %s_least_out_start_cycle %0d", name, least_out_start);

    // Close the rest by timeout
    stream_two_sizes = 0;
    stop_traffic();
    drain(TIMEOUT_RESET + 1500);
    check_counters();
    check_status(0);
  endtask

  // Sequencer

  initial begin : sequencer
    int seed;
    int core_edges;
    int cfg_edges;

    // Bench state
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("size=%d", record_size)) record_size = 40;
    stream_seeded = 0;
    stream_base = 0;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
      stream_base = seed;
    end
    scoreboard = new();
    model = new();
    edge_count = 0;

    // Watchdog at two to three times the length of a passing run
    case (test_name)
      "latency": edge_limit = 600000;
      "framing", "backpressure": edge_limit = 9000;
      "single": edge_limit = 80000;
      "csr": edge_limit = 36000;
      "reset": edge_limit = 14000;
      "demand": edge_limit = 140000;
      "idle": edge_limit = 60000;
      "packing": edge_limit = 90000;
      default: edge_limit = 18000;
    endcase
    exact_mode = 0;
    track_quiet = 0;
    last_transfer_edge = -1000000;
    egress_order.valid = 0;
    finished = 0;
    wake_check = 0;
    idle_check = 0;
    last_accept_edge = 0;
    in_payload_bytes = 0;
    out_payload_bytes = 0;
    latency_max = 0;
    latency_samples = 0;
    truncated_latency_max = 0;
    truncated_latency_samples = 0;
    eight_port_latency_max = 0;
    eight_port_latency_samples = 0;
    last_beat_excess_max = 0;
    last_beat_samples = 0;
    packet_idle_max = 0;
    packet_idle = 0;
    ready_percent = 100;
    ready_period = 0;
    ready_hold = 0;
    last_ready_low_edge = 0;
    in_packet = 0;
    packet_ready_low = 0;
    latency_pending.delete();
    egress_log.delete();
    egress_log_base = 0;
    unsent_keys.delete();
    unsent_first.delete();
    out_held = 0;
    core_in_reset = 0;
    core_e0 = -1;
    core_r0 = -1;
    cfg_in_reset = 0;
    cfg_e0 = -1;
    cfg_r0 = -1;
    last_cfg_edge = 0;
    next_csr_id = 0;
    last_write_accept = -1;
    write_loaded = 0;
    read_loaded = 0;
    csr_abandon();
    sample_outputs();
    for (int source = 0; source < SOURCES; source++) begin
      profile[source] = quiet_profile();
      host_busy[source] = 0;
      host_loaded[source] = 0;
      host_offer_edge[source] = 0;
      host_offer_idle[source] = 0;
      host_idle_since[source] = 0;
      host_beat[source] = 0;
      host_key[source] = 0;
    end

    // Inputs at time zero, resets asserted
    rst_n = 0;
    cfg_rst_n = 0;
    in_tvalid = '0;
    in_tlast = '0;
    for (int source = 0; source < SOURCES; source++) begin
      in_tdata[source] = '0;
      in_tdest[source] = '0;
      in_tuser[source] = '0;
    end
    out_tready = 1;
    csr_idle_drive();
    csr_awaddr = '0;
    csr_wdata = '0;
    csr_wstrb = '0;
    csr_araddr = '0;
    scan_en = 0;
    scan_in = '0;

    // Both resets from the start state; the reset run uses the shortest
    core_edges = test_name == "reset" ? 4 : 8;
    cfg_edges = test_name == "reset" ? 2 : 4;
    fork
      begin
        step(core_edges);
        rst_n = 1;
      end
      begin
        step(2 * cfg_edges - 1);
        cfg_rst_n = 1;
      end
    join
    step(6);

    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "single": run_single();
      "demand": run_demand();
      "packing": run_packing();
      "framing": run_framing();
      "backpressure": run_backpressure();
      "csr": run_csr();
      "reset": run_reset();
      "idle": run_idle();
      "stream": run_stream();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase

    drain();
    if (test_name != "workload" && test_name != "latency")
      print_latency(0);
    scoreboard.final_check();
    $display("test %s: %0d records and %0d packets delivered in %0d cycles", test_name,
             scoreboard.delivered_records, scoreboard.delivered_packets, edge_count);
    end_test();
  end

endmodule
