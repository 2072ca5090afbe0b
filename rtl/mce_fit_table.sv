// Packet contexts, fit loop and egress queue.
// A first chunk in the A register goes to the open context of its slot with
// the least room that still fits, or opens the lowest free context. When its
// slot already has four open packets it closes the fullest of them on demand
// and waits, and records that wait for a free context get one from closes
// paced by egress. The context update and the close of the placed record
// happen at the same edge, so the next record to that slot sees them. Closed
// contexts join the egress queue one edge after their start event, once no
// host owes a beat of their records, and egress takes the head of the queue
// at once, reading behind the words that are still being written.
module mce_fit_table (
  input  logic           clk,
  input  logic           rst,

  input  logic           a_valid,
  input  logic           a_first,
  input  logic [4:0]     a_slot,
  input  logic [4:0]     a_slot_next,
  input  logic [5:0]     a_length,
  input  logic [3:0]     a_words,
  input  logic [4:0]     a_ctx,
  input  logic [6:0]     a_offset,
  input  logic [7:0]     a_fit_limit_next,
  input  logic [7:0]     a_thr_limit,
  input  logic [511:0]   a_data,
  input  logic           stall,

  input  logic [7:0]     cfg_thr_words,
  input  logic [15:0]    cfg_timeout,
  input  logic [15:0]    now,

  output logic           fr_placed,
  output logic [4:0]     fr_ctx,
  output logic [6:0]     fr_offset,
  output logic [23:0]    ctx_closed,
  output logic [23:0]    ctx_queued,

  output logic           f_valid,
  output logic [4:0]     f_ctx,
  output logic [2:0]     f_group,
  output logic [1:0]     f_bank,
  output logic [6:0]     f_offset,
  output logic [3:0]     f_words,
  output logic [511:0]   f_data,

  input  logic [2:0]     wr_valid,
  input  logic [14:0]    wr_ctx,
  input  logic [8:0]     wr_words,

  output logic           cq_valid,
  output logic [23:0]    cq_head,
  output logic [4:0]     cq_ctx,
  output logic [2:0]     cq_group,
  output logic [1:0]     cq_bank,
  output logic [7:0]     cq_fill,
  output logic [4:0]     cq_slot,
  output logic [7:0]     cq_records,
  output logic [1:0]     cq_reason,
  output logic [15:0]    cq_close_time,
  input  logic           cq_pop,
  input  logic [23:0]    ctx_owed,
  input  logic           ctx_free_valid,
  input  logic [4:0]     ctx_free_ctx,
  input  logic [3:0]     wanting,
  input  logic           egress_low,
  input  logic [4:0]     check_slot,
  output logic           check_live,
  output logic [4:0]     free_count,

  output logic           evt_record,
  output logic [4:0]     evt_close_threshold,
  output logic [4:0]     evt_close_timeout,
  output logic [1:0]     evt_close_demand,
  output logic           ctx_in_use,
  output logic [4:0]     ctx_in_use_count,
  output logic           egress_work,
  output logic           busy
);

  localparam int CONTEXTS = 24;
  localparam int BANKS = 3;

  localparam logic [1:0] STATE_FREE = 2'd0;
  localparam logic [1:0] STATE_OPEN = 2'd1;
  localparam logic [1:0] STATE_CLOSED = 2'd2;
  localparam logic [1:0] STATE_DRAINING = 2'd3;

  localparam logic [1:0] REASON_THRESHOLD = 2'd0;
  localparam logic [1:0] REASON_TIMEOUT = 2'd1;
  localparam logic [1:0] REASON_DEMAND = 2'd2;

  // Context registers
  logic [1:0]  state_q [CONTEXTS];
  logic [7:0]  fill_q [CONTEXTS];
  logic [4:0]  slot_q [CONTEXTS];
  logic [7:0]  records_q [CONTEXTS];
  logic [7:0]  pending_q [CONTEXTS];
  logic [15:0] age_q [CONTEXTS];
  logic [1:0]  reason_q [CONTEXTS];
  logic [15:0] close_time_q [CONTEXTS];
  logic [CONTEXTS-1:0] threshold_flag_q;
  logic [CONTEXTS-1:0] timeout_flag_q;
  logic [CONTEXTS-1:0] queued_q;
  logic [CONTEXTS-1:0] ahead_q [CONTEXTS];
  logic [CONTEXTS-1:0] feed_flag_q;
  logic [CONTEXTS-1:0] feed_flag_d;

  logic [1:0]  state_d [CONTEXTS];
  logic [7:0]  fill_d [CONTEXTS];
  logic [4:0]  slot_d [CONTEXTS];
  logic [7:0]  records_d [CONTEXTS];
  logic [7:0]  pending_d [CONTEXTS];
  logic [15:0] age_d [CONTEXTS];
  logic [1:0]  reason_d [CONTEXTS];
  logic [15:0] close_time_d [CONTEXTS];
  logic [CONTEXTS-1:0] threshold_flag_d;
  logic [CONTEXTS-1:0] timeout_flag_d;
  logic [CONTEXTS-1:0] queued_d;

  // State decode
  logic [CONTEXTS-1:0] is_free;
  logic [CONTEXTS-1:0] is_open;
  logic [CONTEXTS-1:0] is_closed;
  logic [CONTEXTS-1:0] is_draining;
  logic [CONTEXTS-1:0] open_usable;
  logic [CONTEXTS-1:0] open_idle;
  logic [CONTEXTS-1:0] owed;
  logic [CONTEXTS-1:0] flag_close;

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_decode
    assign is_free[c] = state_q[c] == STATE_FREE;
    assign is_open[c] = state_q[c] == STATE_OPEN;
    assign is_closed[c] = state_q[c] == STATE_CLOSED;
    assign is_draining[c] = state_q[c] == STATE_DRAINING;
    assign flag_close[c] = is_open[c] && (threshold_flag_q[c] || timeout_flag_q[c] || feed_flag_q[c]);
    assign open_usable[c] = is_open[c] && !threshold_flag_q[c] && !timeout_flag_q[c] && !feed_flag_q[c];
  end

  // Fit test
  // Both parts of the test are registered, so the fit loop starts from
  // flops. At each edge every context compares the slot and the fit limit
  // that the A register takes at that edge with the slot and fill it will
  // have after it. The fill of a context placed at this edge is not known
  // early, so both of its fills are compared and the placement picks one.
  logic advance;
  logic first_chunk;
  logic threshold_at_open;
  logic length_fits_next;
  logic [CONTEXTS-1:0] slot_match_q;
  logic [CONTEXTS-1:0] slot_match_d;
  logic [CONTEXTS-1:0] fill_ok_q;
  logic [CONTEXTS-1:0] fill_ok_d;
  logic [7:0]          fill_placed [CONTEXTS];
  logic [CONTEXTS-1:0] slot_open;
  logic [CONTEXTS-1:0] fits;
  logic [CONTEXTS-1:0] threshold_hit;
  logic [CONTEXTS*7-1:0] fill_flat;

  assign advance = !stall;
  assign first_chunk = a_valid && a_first && advance;
  assign threshold_at_open = a_thr_limit == 8'd0;
  assign length_fits_next = {2'b00, a_length} <= a_fit_limit_next;

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_fit
    assign slot_open[c] = open_usable[c] && slot_match_q[c];
    assign fits[c] = slot_open[c] && fill_ok_q[c];
    assign threshold_hit[c] = fill_q[c] >= a_thr_limit;
    assign slot_match_d[c] = slot_d[c] == a_slot_next;
    assign fill_placed[c] = fill_q[c] + {2'b00, a_length};
    assign fill_flat[c*7 +: 7] = fill_q[c][6:0];
  end

  // Best fit and demand candidates
  // An open context always holds fewer than 128 words, because a placement
  // that reaches 128 also reaches the threshold, so seven bits order them.
  logic [CONTEXTS-1:0] fit_pick;
  logic [CONTEXTS-1:0] slot_pick;
  logic [CONTEXTS-1:0] open_pick;

  mce_best_fit #(
    .CONTEXTS  (CONTEXTS),
    .FILL_BITS (7)
  ) u_best_fit (
    .fill      (fill_flat),
    .fit_mask  (fits),
    .slot_mask (slot_open),
    .open_mask (open_idle),
    .fit_pick  (fit_pick),
    .slot_pick (slot_pick),
    .open_pick (open_pick)
  );

  // Four open packets in the slot
  // The count is kept as a thermometer that saturates at four and is merged
  // in a balanced tree.
  logic [3:0] count_pair [12];
  logic [3:0] count_quad [6];
  logic [3:0] count_octet [3];
  logic [3:0] count_sixteen;
  logic       slot_full;

  function automatic logic [3:0] merge_count(input logic [3:0] left, input logic [3:0] right);
    logic [4:0] left_ext;
    logic [4:0] right_ext;
    logic [3:0] merged;
    left_ext = {left, 1'b1};
    right_ext = {right, 1'b1};
    for (int k = 1; k <= 4; k++) begin
      merged[k-1] = 1'b0;
      for (int a = 0; a <= k; a++) begin
        merged[k-1] = merged[k-1] | (left_ext[a] & right_ext[k-a]);
      end
    end
    return merged;
  endfunction

  function automatic logic reaches_four(input logic [3:0] left, input logic [3:0] right);
    logic [4:0] left_ext;
    logic [4:0] right_ext;
    logic       reached;
    left_ext = {left, 1'b1};
    right_ext = {right, 1'b1};
    reached = 1'b0;
    for (int a = 0; a <= 4; a++) begin
      reached = reached | (left_ext[a] & right_ext[4-a]);
    end
    return reached;
  endfunction

  always_comb begin
    for (int p = 0; p < 12; p++) begin
      count_pair[p] = {2'b00, slot_open[2*p] & slot_open[2*p+1], slot_open[2*p] | slot_open[2*p+1]};
    end
    for (int q = 0; q < 6; q++) begin
      count_quad[q] = merge_count(count_pair[2*q], count_pair[2*q+1]);
    end
    for (int o = 0; o < 3; o++) begin
      count_octet[o] = merge_count(count_quad[2*o], count_quad[2*o+1]);
    end
    count_sixteen = merge_count(count_octet[0], count_octet[1]);
  end

  assign slot_full = reaches_four(count_sixteen, count_octet[2]);

  // Lowest free context
  logic [CONTEXTS-1:0] lowest_free;
  logic [CONTEXTS-1:0] free_below;

  assign free_below[0] = 1'b0;
  for (genvar c = 1; c < CONTEXTS; c++) begin : g_free_below
    assign free_below[c] = free_below[c-1] || is_free[c-1];
  end
  assign lowest_free = is_free & ~free_below;

  // Placement
  logic any_fit;
  logic any_free;
  logic can_open;
  logic open_new;
  logic demand_close;
  logic [CONTEXTS-1:0] place_fit;
  logic [CONTEXTS-1:0] place_open;
  logic [CONTEXTS-1:0] close_demand;
  logic [CONTEXTS-1:0] close_placed;

  assign any_fit = |fits;
  assign any_free = |is_free;
  assign can_open = any_free && !slot_full;
  assign open_new = first_chunk && !any_fit && can_open;
  assign demand_close = first_chunk && !any_fit && slot_full;
  assign place_fit = first_chunk ? fit_pick : '0;
  assign place_open = open_new ? lowest_free : '0;
  assign close_demand = demand_close ? slot_pick : '0;
  assign close_placed = (place_fit & threshold_hit) | (threshold_at_open ? place_open : '0);

  // Words written this cycle
  // A row in a holding register is written in any cycle in which egress
  // does not read its bank. Each context adds up its own rows from the three
  // holding registers.
  logic [3:0] written [CONTEXTS];

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      written[c] = 4'd0;
      for (int b = 0; b < BANKS; b++) begin
        if (wr_valid[b] && (wr_ctx[b*5 +: 5] == 5'(c))) begin
          written[c] = written[c] + {1'b0, wr_words[b*3 +: 3]};
        end
      end
    end
  end

  // Pending words
  // The reservation of a placement is added one edge later, from registers,
  // to keep the adder out of the fit loop. Its rows cannot reach the SRAM
  // input registers before that edge.
  logic [CONTEXTS-1:0] added_q;
  logic [5:0]          added_length_q;
  logic [7:0]          pending_full [CONTEXTS];
  logic [7:0]          pending_left [CONTEXTS];

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      pending_full[c] = pending_q[c] + (added_q[c] ? {2'b00, added_length_q} : 8'd0);
      pending_left[c] = pending_full[c] - {4'd0, written[c]};
    end
  end

  // Egress queue
  // A closed context joins the queue at the first edge at which, in the
  // cycle before, it is closed and no host owes a beat of its records: one
  // edge after its start event. The ahead matrix keeps the order of joining
  // and is written from registers one edge after a join. Until then the new
  // members are simply behind every older member, and among themselves the
  // lower index goes first. The head is registered: each cycle we pick the
  // head that the queue will have after the edge, so egress pops from a
  // flop. Egress takes the head as soon as it is there, and its read
  // interlock holds each row back until that row has been written.
  logic [CONTEXTS-1:0] joining;
  logic [CONTEXTS-1:0] joined_q;
  logic [CONTEXTS-1:0] older;
  logic [CONTEXTS-1:0] older_next;
  logic [CONTEXTS-1:0] ahead_d [CONTEXTS];
  logic [CONTEXTS-1:0] blocked_next;
  logic [CONTEXTS-1:0] head_q;
  logic [CONTEXTS-1:0] head_d;
  logic [CONTEXTS-1:0] pop_head;
  logic [CONTEXTS-1:0] free_hit;

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_queue
    assign joining[c] = is_closed[c] && !queued_q[c] && !ctx_owed[c];
    assign free_hit[c] = ctx_free_valid && (ctx_free_ctx == 5'(c));
  end

  function automatic logic [CONTEXTS-1:0] lowest_set(input logic [CONTEXTS-1:0] bits);
    logic [CONTEXTS-1:0] below;
    below = bits << 1;
    below = below | (below << 1);
    below = below | (below << 2);
    below = below | (below << 4);
    below = below | (below << 8);
    below = below | (below << 16);
    return bits & ~below;
  endfunction

  assign older = queued_q & ~joined_q;
  assign pop_head = cq_pop ? head_q : '0;

  // Members after the edge: those not popped now, and those joining now.
  // A context that joins is never in the queue yet, so the two sets are
  // disjoint.
  assign older_next = queued_q & ~pop_head;

  // Queue order after the edge, read only behind queued_q
  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      ahead_d[i] = '0;
      for (int j = i + 1; j < CONTEXTS; j++) begin
        if (joined_q[i] && joined_q[j]) begin
          ahead_d[i][j] = 1'b1;
        end else if (joined_q[i]) begin
          ahead_d[i][j] = !older[j];
        end else if (joined_q[j]) begin
          ahead_d[i][j] = 1'b1;
        end else begin
          ahead_d[i][j] = ahead_q[i][j];
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      blocked_next[i] = 1'b0;
      for (int j = 0; j < CONTEXTS; j++) begin
        if (j < i) begin
          blocked_next[i] = blocked_next[i] | (older_next[j] & ahead_d[j][i]);
        end else if (j > i) begin
          blocked_next[i] = blocked_next[i] | (older_next[j] & !ahead_d[i][j]);
        end
      end
    end
  end

  always_comb begin
    if (|older_next) begin
      head_d = older_next & ~blocked_next;
    end else begin
      head_d = lowest_set(joining);
    end
  end

  // Head of the queue and its packet fields to egress
  assign cq_valid = |head_q;
  assign cq_head = head_q;

  always_comb begin
    cq_ctx = 5'd0;
    cq_group = 3'd0;
    cq_bank = 2'd0;
    cq_fill = 8'd0;
    cq_slot = 5'd0;
    cq_records = 8'd0;
    cq_reason = 2'd0;
    cq_close_time = 16'd0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (head_q[c]) begin
        cq_ctx = cq_ctx | 5'(c);
        cq_group = cq_group | 3'(c / 3);
        cq_bank = cq_bank | 2'(c % 3);
        cq_fill = cq_fill | fill_q[c];
        cq_slot = cq_slot | slot_q[c];
        cq_records = cq_records | records_q[c];
        cq_reason = cq_reason | reason_q[c];
        cq_close_time = cq_close_time | close_time_q[c];
      end
    end
  end

  // Context next state
  logic [15:0] close_time_next;

  // The close time is the edge of the close counted from R0. The counter
  // shows k - 1 in the cycle before edge k, so we record now + 1.
  assign close_time_next = now + 16'd1;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      state_d[c] = state_q[c];
      unique case (state_q[c])
        STATE_FREE: begin
          if (place_open[c]) begin
            state_d[c] = threshold_at_open ? STATE_CLOSED : STATE_OPEN;
          end
        end
        STATE_OPEN: begin
          if (flag_close[c] || close_placed[c] || close_demand[c]) begin
            state_d[c] = STATE_CLOSED;
          end
        end
        STATE_CLOSED: begin
          if (pop_head[c]) begin
            state_d[c] = STATE_DRAINING;
          end
        end
        STATE_DRAINING: begin
          if (free_hit[c]) begin
            state_d[c] = STATE_FREE;
          end
        end
        default: begin
          state_d[c] = STATE_FREE;
        end
      endcase
    end
  end

  // A free context loads the values that opening it would give, so the late
  // open decision only has to reach the state bits. An open context keeps
  // loading its close time and timeout reason until the close freezes them.
  // The record count of a placement is added one edge later, like its words.
  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      fill_d[c] = fill_q[c];
      slot_d[c] = slot_q[c];
      records_d[c] = records_q[c];
      age_d[c] = age_q[c];
      reason_d[c] = reason_q[c];
      close_time_d[c] = close_time_q[c];
      pending_d[c] = pending_left[c];
      if (added_q[c]) begin
        records_d[c] = records_q[c] + 8'd1;
      end

      if (is_free[c]) begin
        fill_d[c] = {2'b00, a_length};
        slot_d[c] = a_slot;
        records_d[c] = 8'd1;
        pending_d[c] = {2'b00, a_length};
        age_d[c] = 16'd0;
      end else if (is_open[c]) begin
        if (age_q[c] != 16'hffff) begin
          age_d[c] = age_q[c] + 16'd1;
        end
        if (place_fit[c]) begin
          fill_d[c] = fill_placed[c];
        end
      end

      if (is_free[c] || is_open[c]) begin
        close_time_d[c] = close_time_next;
        reason_d[c] = REASON_THRESHOLD;
        if (timeout_flag_q[c] && !threshold_flag_q[c]) begin
          reason_d[c] = REASON_TIMEOUT;
        end
        if (close_demand[c] || (feed_flag_q[c] && !threshold_flag_q[c] && !timeout_flag_q[c])) begin
          reason_d[c] = REASON_DEMAND;
        end
      end
    end
  end

  // Fit flags for the next edge
  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      if (is_free[c]) begin
        fill_ok_d[c] = length_fits_next;
      end else if (place_fit[c]) begin
        fill_ok_d[c] = fill_placed[c] <= a_fit_limit_next;
      end else begin
        fill_ok_d[c] = fill_q[c] <= a_fit_limit_next;
      end
    end
  end

  // Close to feed egress
  // When more sources want a context than there are contexts free, draining,
  // flagged or closed with no record in progress, and egress is about to run
  // out of beats, we flag the fullest open packet and close it at the next
  // edge like a threshold close. A further flag waits until egress takes that
  // packet, because the level counts it only from then.
  // A packet that waits for later chunks of a record is never flagged, never
  // holds back a flag and counts with the open packets, because the host can
  // pause inside the record for any time.
  logic [CONTEXTS-1:0] in_progress_q;
  logic [CONTEXTS-1:0] in_progress_d;
  logic                placed_partial;
  logic [4:0]          kept_count;
  logic [4:0]          kept_q;
  logic                feed_need_q;
  logic                egress_low_q;
  logic                feed_fire;

  assign placed_partial = a_length != {2'b00, a_words};

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_progress
    assign owed[c] = added_q[c] || (pending_q[c] != 8'd0);
    assign in_progress_d[c] = (placed_partial && (place_fit[c] || place_open[c])) || (in_progress_q[c] && owed[c]);
    assign open_idle[c] = open_usable[c] && !in_progress_q[c];
  end

  always_comb begin
    kept_count = 5'd0;
    for (int c = 0; c < CONTEXTS; c++) begin
      kept_count = kept_count + {4'd0, open_usable[c] || (is_closed[c] && in_progress_q[c])};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_progress_q <= '0;
      kept_q <= 5'd0;
      feed_need_q <= 1'b0;
      egress_low_q <= 1'b0;
    end else begin
      in_progress_q <= in_progress_d;
      kept_q <= kept_count;
      feed_need_q <= {1'b0, kept_q} + {2'b00, wanting} > 6'(CONTEXTS);
      egress_low_q <= egress_low;
    end
  end

  assign feed_fire = feed_need_q && egress_low_q && !(|feed_flag_q) && !(|(is_closed & ~in_progress_q));

  assign feed_flag_d = feed_fire ? open_pick : '0;

  // Slot check and free contexts for the arbiter
  always_comb begin
    check_live = 1'b0;
    for (int c = 0; c < CONTEXTS; c++) begin
      check_live = check_live | (open_usable[c] && (slot_q[c] == check_slot));
    end
    free_count = 5'd0;
    for (int c = 0; c < CONTEXTS; c++) begin
      free_count = free_count + {4'd0, is_free[c]};
    end
  end

  // Close flags for the next edge
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_flags
    assign threshold_flag_d[c] = is_open[c] && (fill_q[c] >= cfg_thr_words);
    assign timeout_flag_d[c] = is_open[c] && (age_q[c] >= cfg_timeout);
    assign queued_d[c] = joining[c] || (queued_q[c] && !pop_head[c]);
  end

  // Context registers
  always_ff @(posedge clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      if (rst) begin
        state_q[c] <= STATE_FREE;
      end else begin
        state_q[c] <= state_d[c];
      end
      fill_q[c] <= fill_d[c];
      slot_q[c] <= slot_d[c];
      records_q[c] <= records_d[c];
      pending_q[c] <= pending_d[c];
      age_q[c] <= age_d[c];
      reason_q[c] <= reason_d[c];
      close_time_q[c] <= close_time_d[c];
    end
    slot_match_q <= slot_match_d;
    fill_ok_q <= fill_ok_d;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      threshold_flag_q <= '0;
      timeout_flag_q <= '0;
      feed_flag_q <= '0;
      queued_q <= '0;
      head_q <= '0;
      joined_q <= '0;
      added_q <= '0;
    end else begin
      threshold_flag_q <= threshold_flag_d;
      timeout_flag_q <= timeout_flag_d;
      feed_flag_q <= feed_flag_d;
      queued_q <= queued_d;
      head_q <= head_d;
      joined_q <= joining;
      added_q <= place_fit;
    end
  end

  always_ff @(posedge clk) begin
    added_length_q <= a_length;
  end

  // Queue order
  always_ff @(posedge clk) begin
    for (int i = 0; i < CONTEXTS; i++) begin
      for (int j = i + 1; j < CONTEXTS; j++) begin
        ahead_q[i][j] <= ahead_d[i][j];
      end
    end
  end

  // Picked context
  logic [CONTEXTS-1:0] pick;
  logic [4:0] pick_ctx;
  logic [2:0] pick_group;
  logic [1:0] pick_bank;
  logic [6:0] pick_offset;

  assign pick = any_fit ? fit_pick : lowest_free;

  always_comb begin
    pick_ctx = 5'd0;
    pick_group = 3'd0;
    pick_bank = 2'd0;
    pick_offset = 7'd0;
    for (int c = 0; c < CONTEXTS; c++) begin
      pick_ctx = pick_ctx | (pick[c] ? 5'(c) : 5'd0);
      pick_group = pick_group | (pick[c] ? 3'(c / 3) : 3'd0);
      pick_bank = pick_bank | (pick[c] ? 2'(c % 3) : 2'd0);
      pick_offset = pick_offset | (fit_pick[c] ? fill_q[c][6:0] : 7'd0);
    end
  end

  // F register and fit result
  logic [4:0] chunk_ctx;
  logic [2:0] chunk_group;
  logic [1:0] chunk_bank;
  logic [6:0] chunk_offset;
  logic       chunk_moves;

  assign chunk_ctx = a_first ? pick_ctx : a_ctx;
  assign chunk_group = a_first ? pick_group : 3'(a_ctx / 5'd3);
  assign chunk_bank = a_first ? pick_bank : 2'(a_ctx % 5'd3);
  assign chunk_offset = a_first ? pick_offset : a_offset;
  assign chunk_moves = !a_first || any_fit || can_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      f_valid <= 1'b0;
    end else if (advance) begin
      f_valid <= a_valid && chunk_moves;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      f_ctx <= chunk_ctx;
      f_group <= chunk_group;
      f_bank <= chunk_bank;
      f_offset <= chunk_offset;
      f_words <= a_words;
      f_data <= a_data;
      fr_placed <= chunk_moves;
      fr_ctx <= chunk_ctx;
      fr_offset <= chunk_offset;
    end
  end

  // Events and status
  logic [4:0] threshold_closes;
  logic [4:0] threshold_flag_closes;
  logic       threshold_placed_close;
  logic [4:0] timeout_closes;
  logic       feed_close;
  logic [4:0] contexts_used;

  always_comb begin
    threshold_closes = 5'd0;
    timeout_closes = 5'd0;
    contexts_used = 5'd0;
    for (int c = 0; c < CONTEXTS; c++) begin
      threshold_closes = threshold_closes + {4'd0, is_open[c] & threshold_flag_q[c]};
      timeout_closes = timeout_closes + {4'd0, is_open[c] & !threshold_flag_q[c] & timeout_flag_q[c]};
      contexts_used = contexts_used + {4'd0, !is_free[c]};
    end
  end

  assign feed_close = |(is_open & feed_flag_q & ~threshold_flag_q & ~timeout_flag_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      evt_record <= 1'b0;
      threshold_flag_closes <= 5'd0;
      threshold_placed_close <= 1'b0;
      evt_close_timeout <= 5'd0;
      evt_close_demand <= 2'd0;
    end else begin
      evt_record <= first_chunk && (any_fit || can_open);
      threshold_flag_closes <= threshold_closes;
      threshold_placed_close <= |close_placed;
      evt_close_timeout <= timeout_closes;
      evt_close_demand <= {1'b0, demand_close} + {1'b0, feed_close};
    end
  end

  // The two threshold counts are added after their registers, because the
  // close of the placed record comes late in the cycle.
  assign evt_close_threshold = threshold_flag_closes + {4'd0, threshold_placed_close};
  assign ctx_in_use = |(~is_free);
  assign ctx_in_use_count = contexts_used;
  assign egress_work = |(is_closed | is_draining);
  assign busy = f_valid || evt_record || (threshold_flag_closes != 5'd0) || threshold_placed_close || (evt_close_timeout != 5'd0) || (evt_close_demand != 2'd0) || (|added_q);

  // Closed packets until egress frees them, and those of them that have
  // joined the egress queue
  assign ctx_closed = is_closed | is_draining;
  assign ctx_queued = queued_q | is_draining;

endmodule
