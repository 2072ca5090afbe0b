// Source arbiter and A register.
// One source is granted per cycle, round robin, and sources whose record in
// progress sits in a closed packet go first. Those of packets that egress
// reads or holds in its queue go in egress order, and the others after them
// in the order of their closes. A chunk is the head beat plus the next beat of
// the same record, the beat with an early tlast plus up to four zero words,
// or up to eight zero words after that.
// A first chunk waits for its registered fit result before the buffer pops,
// while a later chunk updates its source at the grant and pops as it leaves
// the A register, which holds control fields only because the beats are read
// from the buffer until then. A first chunk whose slot holds no usable open
// packet waits for a free context instead of spending a fit decision.
module mce_arbiter (
  input  logic          clk,
  input  logic          rst,

  input  logic [7:0]    head_valid,
  input  logic [7:0]    head_tail,
  input  logic [39:0]   head_slot,
  input  logic [39:0]   head_len,
  input  logic [2047:0] head_data,
  input  logic [7:0]    next_valid,
  input  logic [7:0]    next_tail,
  input  logic [7:0]    second_valid,
  input  logic [39:0]   second_slot,
  input  logic [2047:0] next_data,
  output logic [15:0]   pop_beats,
  input  logic [7:0]    owes_head,
  input  logic [7:0]    owes_current,

  input  logic [7:0]    cfg_mtu_words,
  input  logic [7:0]    cfg_thr_words,
  input  logic [23:0]   ctx_closed,
  input  logic [23:0]   ctx_queued,
  input  logic          ctx_free_valid,
  output logic [4:0]    check_slot,
  input  logic          check_live,
  input  logic [4:0]    free_count,
  input  logic          stall,

  input  logic          fr_placed,
  input  logic [4:0]    fr_ctx,
  input  logic [6:0]    fr_offset,

  output logic          a_valid,
  output logic          a_first,
  output logic [4:0]    a_slot,
  output logic [4:0]    a_slot_next,
  output logic [5:0]    a_length,
  output logic [3:0]    a_words,
  output logic [4:0]    a_ctx,
  output logic [6:0]    a_offset,
  output logic [7:0]    a_fit_limit_next,
  output logic [7:0]    a_thr_limit,
  output logic [511:0]  a_data,

  output logic [3:0]    wanting,
  output logic [23:0]   ctx_owed,
  output logic [7:0]    record_open,
  output logic [39:0]   record_ctx,
  output logic [39:0]   record_row,
  output logic          busy
);

  localparam int SOURCES = 8;
  localparam int CONTEXTS = 24;
  localparam int PAIRS = SOURCES * (SOURCES - 1) / 2;

  // Source state
  logic [SOURCES-1:0] in_record_q;
  logic [SOURCES-1:0] zero_tail_q;
  logic [SOURCES-1:0] waiting_q;
  logic [SOURCES-1:0] inflight_q;
  logic [SOURCES-1:0] urgent_q;
  logic [SOURCES-1:0] queued_q;
  logic [PAIRS-1:0]   urgent_pair_q;
  logic [PAIRS-1:0]   placed_pair_q;
  logic [SOURCES-1:0] owed_q;
  logic [4:0]         record_ctx_q [SOURCES];
  logic [6:0]         record_offset_q [SOURCES];
  logic [5:0]         record_left_q [SOURCES];
  logic [2:0]         pointer_q;

  // Result stage of a first chunk
  logic       r_valid;
  logic [2:0] r_source;
  logic       r_two;
  logic       r_tail;
  logic [5:0] r_length;
  logic [3:0] r_words;
  logic       r_freed;

  // A register
  logic               a_valid_q;
  logic [2:0]         a_source;
  logic [SOURCES-1:0] a_select;
  logic [SOURCES-1:0] a_upper_select;
  logic               a_zero;
  logic               a_two;
  logic               a_tail;

  // Chunk of each source
  logic [SOURCES-1:0] later;
  logic [SOURCES-1:0] tail_seen;
  logic [5:0]         length [SOURCES];
  logic [5:0]         left [SOURCES];
  logic [3:0]         words [SOURCES];
  logic [1:0]         beats [SOURCES];
  logic [5:0]         left_after [SOURCES];
  logic [6:0]         offset_after [SOURCES];
  logic [7:0]         fit_limit [SOURCES];
  logic [7:0]         thr_limit [SOURCES];

  always_comb begin
    for (int i = 0; i < SOURCES; i++) begin
      length[i] = {1'b0, head_len[i*5 +: 5]} + 6'd1;
      later[i] = in_record_q[i];
      left[i] = later[i] ? record_left_q[i] : length[i];
      if (zero_tail_q[i]) begin
        beats[i] = 2'd0;
        words[i] = (left[i] >= 6'd8) ? 4'd8 : left[i][3:0];
        tail_seen[i] = 1'b1;
      end else if (next_valid[i]) begin
        beats[i] = 2'd2;
        words[i] = (left[i] >= 6'd8) ? 4'd8 : left[i][3:0];
        tail_seen[i] = head_tail[i] || next_tail[i];
      end else if (head_tail[i]) begin
        // An early tlast beat carries the first zero words with it.
        beats[i] = 2'd1;
        words[i] = (left[i] >= 6'd8) ? 4'd8 : left[i][3:0];
        tail_seen[i] = 1'b1;
      end else begin
        beats[i] = 2'd1;
        words[i] = (left[i] >= 6'd4) ? 4'd4 : left[i][3:0];
        tail_seen[i] = head_tail[i];
      end
      left_after[i] = left[i] - {2'b00, words[i]};
      offset_after[i] = record_offset_q[i] + {3'b000, words[i]};
      fit_limit[i] = cfg_mtu_words - {2'b00, length[i]};
      thr_limit[i] = (cfg_thr_words > {2'b00, length[i]}) ? cfg_thr_words - {2'b00, length[i]} : 8'd0;
    end
  end

  // Order matrices
  // Both orders below are total, so only the pairs j < i are stored, and
  // entry [j][i] is the inverse of entry [i][j].
  function automatic int pair(input int i, input int j);
    return i * (i - 1) / 2 + j;
  endfunction

  logic [SOURCES-1:0] urgent_order [SOURCES];
  logic [SOURCES-1:0] placed_order [SOURCES];

  always_comb begin
    for (int i = 0; i < SOURCES; i++) begin
      for (int j = 0; j < SOURCES; j++) begin
        if (j < i) begin
          urgent_order[i][j] = urgent_pair_q[pair(i, j)];
          placed_order[i][j] = placed_pair_q[pair(i, j)];
        end else if (j > i) begin
          urgent_order[i][j] = !urgent_pair_q[pair(j, i)];
          placed_order[i][j] = !placed_pair_q[pair(j, i)];
        end else begin
          urgent_order[i][j] = 1'b0;
          placed_order[i][j] = 1'b0;
        end
      end
    end
  end

  // Requests
  // A source in a zero tail needs no buffered beat. A granted chunk masks its
  // source until its beats are popped.
  logic [SOURCES-1:0] has_chunk;
  logic [SOURCES-1:0] masked;
  logic [SOURCES-1:0] eligible;
  logic [SOURCES-1:0] urgent_eligible;
  logic [SOURCES-1:0] upper_mask;
  logic [SOURCES-1:0] grant;
  logic [SOURCES-1:0] take;
  logic               granted;
  logic               advance;

  // Lowest set bit, with the prefix OR formed in three doubling steps
  function automatic logic [SOURCES-1:0] lowest_set(input logic [SOURCES-1:0] bits);
    logic [SOURCES-1:0] below;
    below = bits << 1;
    below = below | (below << 1);
    below = below | (below << 2);
    below = below | (below << 4);
    return bits & ~below;
  endfunction

  // Room for a new record
  // A first chunk whose slot was found without a usable open packet is
  // granted only while a free context is left for it, so a record that could
  // only fail spends no decision. Both facts come from registers to keep the
  // grant short. A head that has not been checked yet is let through while
  // the A register is empty, so a record to a quiet block keeps its
  // placement two edges after its first beat.
  logic [SOURCES-1:0] ready_q;
  logic [SOURCES-1:0] unchecked_q;
  logic               room_one_q;
  logic               room_two_q;
  logic               a_opener_q;
  logic               room_free;
  logic [SOURCES-1:0] blocked;

  // The chunk in the A register takes the second free context if it may open
  assign room_free = (a_valid_q && a_opener_q) ? room_two_q : room_one_q;

  for (genvar i = 0; i < SOURCES; i++) begin : g_request
    assign has_chunk[i] = zero_tail_q[i] || head_valid[i];
    assign masked[i] = inflight_q[i] || waiting_q[i];
    assign blocked[i] = !in_record_q[i] && (!ready_q[i] || (unchecked_q[i] && a_valid_q)) && !room_free && !ctx_free_valid;
  end

  // Urgent sources go in the order in which egress will read their rows.
  // Sources whose packet is in the egress queue or being read come first, in
  // the order in which their packets joined the queue, and then those of
  // packets that are closed but not yet queued, in the order of their closes.
  // urgent_order[i][j] is set while source j goes before source i, and
  // sources that enter a group at the same edge go in placement order. The
  // round-robin candidates are formed beside it and chosen at the end, which
  // keeps the grant a few levels shorter than a serial chain.
  logic [SOURCES-1:0] urgent_oldest;
  logic [SOURCES-1:0] eligible_upper;

  assign advance = !stall;
  assign eligible = has_chunk & ~masked & ~blocked;
  assign urgent_eligible = eligible & urgent_q & in_record_q;
  assign upper_mask = 8'hff << pointer_q;
  assign eligible_upper = eligible & upper_mask;

  for (genvar i = 0; i < SOURCES; i++) begin : g_oldest
    assign urgent_oldest[i] = urgent_eligible[i] && !(|(urgent_eligible & urgent_order[i]));
  end

  always_comb begin
    if (|urgent_eligible) begin
      grant = urgent_oldest;
    end else if (|eligible_upper) begin
      grant = lowest_set(eligible_upper);
    end else begin
      grant = lowest_set(eligible);
    end
  end

  assign granted = |eligible;
  assign take = advance ? grant : '0;

  // Grant multiplexer
  logic [2:0]   grant_source;
  logic         grant_first;
  logic         grant_two;
  logic         grant_tail;
  logic [4:0]   grant_slot;
  logic [5:0]   grant_length;
  logic [3:0]   grant_words;
  logic [4:0]   grant_ctx;
  logic [6:0]   grant_offset;
  logic [7:0]   grant_fit_limit;
  logic [7:0]   grant_thr_limit;

  always_comb begin
    grant_source = 3'd0;
    grant_first = 1'b0;
    grant_two = 1'b0;
    grant_tail = 1'b0;
    grant_slot = 5'd0;
    grant_length = 6'd0;
    grant_words = 4'd0;
    grant_ctx = 5'd0;
    grant_offset = 7'd0;
    grant_fit_limit = 8'd0;
    grant_thr_limit = 8'd0;
    for (int i = 0; i < SOURCES; i++) begin
      if (grant[i]) begin
        grant_source = grant_source | 3'(i);
        grant_first = grant_first | !later[i];
        grant_two = grant_two | beats[i][1];
        grant_tail = grant_tail | tail_seen[i];
        grant_slot = grant_slot | head_slot[i*5 +: 5];
        grant_length = grant_length | length[i];
        grant_words = grant_words | words[i];
        grant_ctx = grant_ctx | record_ctx_q[i];
        grant_offset = grant_offset | record_offset_q[i];
        grant_fit_limit = grant_fit_limit | fit_limit[i];
        grant_thr_limit = grant_thr_limit | thr_limit[i];
      end
    end
  end

  // Free contexts at the next grant, less the chunk in the A register and
  // the one granted now when they may open, plus the context freed now
  logic       grant_opener;
  logic [5:0] free_after;

  assign grant_opener = grant_first && !(|(grant & ready_q));
  assign free_after = {1'b0, free_count} + {5'd0, ctx_free_valid} - {5'd0, a_valid_q && a_opener_q};

  always_ff @(posedge clk) begin
    if (rst) begin
      room_one_q <= 1'b0;
      room_two_q <= 1'b0;
    end else begin
      room_one_q <= !free_after[5] && (free_after >= 6'd1);
      room_two_q <= !free_after[5] && (free_after >= 6'd2);
    end
    if (advance) begin
      a_opener_q <= grant_opener;
    end
  end

  // Sources that want a context: a head record found without a usable open
  // packet in its slot, or one that failed its fit. The record at the result
  // stage counts by its fit result, and a source whose last chunk sits in
  // the A register is left out, because its head is still that record.
  logic [3:0] want_count;

  always_comb begin
    want_count = 4'd0;
    for (int i = 0; i < SOURCES; i++) begin
      if (r_valid && (r_source == 3'(i))) begin
        want_count = want_count + {3'd0, !fr_placed};
      end else if (has_chunk[i] && !in_record_q[i] && !(a_valid_q && !a_first && a_select[i])) begin
        want_count = want_count + {3'd0, owed_q[i] || !ready_q[i]};
      end
    end
  end

  assign wanting = want_count;

  // A register
  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid_q <= 1'b0;
    end else if (advance) begin
      a_valid_q <= granted;
    end
  end

  // The limits are formed again from the held length while a stall holds the
  // A register, so a chunk never decides on a stale MTU or threshold. The fit
  // table registers its slot and fit comparisons itself, so it takes the slot
  // and fit limit that the A register is about to hold, and the fit limit
  // needs no register here.
  assign a_fit_limit_next = advance ? grant_fit_limit : cfg_mtu_words - {2'b00, a_length};
  assign a_slot_next = advance ? grant_slot : a_slot;

  always_ff @(posedge clk) begin
    if (advance) begin
      a_source <= grant_source;
      a_select <= grant;
      a_upper_select <= grant & (next_valid & ~zero_tail_q);
      a_zero <= |(grant & zero_tail_q);
      a_first <= grant_first;
      a_two <= grant_two;
      a_tail <= grant_tail;
      a_slot <= grant_slot;
      a_length <= grant_length;
      a_words <= grant_words;
      a_ctx <= grant_ctx;
      a_offset <= grant_offset;
      a_thr_limit <= grant_thr_limit;
    end else begin
      a_thr_limit <= (cfg_thr_words > {2'b00, a_length}) ? cfg_thr_words - {2'b00, a_length} : 8'd0;
    end
  end

  assign a_valid = a_valid_q;

  // Chunk data from the buffers
  always_comb begin
    a_data = '0;
    for (int i = 0; i < SOURCES; i++) begin
      if (a_select[i] && !a_zero) begin
        a_data[255:0] = a_data[255:0] | head_data[i*256 +: 256];
      end
      if (a_upper_select[i] && !a_zero) begin
        a_data[511:256] = a_data[511:256] | next_data[i*256 +: 256];
      end
    end
  end

  // Result stage
  always_ff @(posedge clk) begin
    if (rst) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= a_valid_q && a_first && advance;
    end
  end

  // A free at the edge of the fit decision was not seen by it, so we remember
  // it and let the record try again instead of waiting.
  always_ff @(posedge clk) begin
    if (advance) begin
      r_source <= a_source;
      r_two <= a_two;
      r_tail <= a_tail;
      r_length <= a_length;
      r_words <= a_words;
      r_freed <= ctx_free_valid;
    end
  end

  // Pop
  logic [5:0] first_left;
  logic       first_done;

  assign first_left = r_length - {2'b00, r_words};
  assign first_done = first_left == 6'd0;

  logic [SOURCES-1:0] first_pop;
  logic [SOURCES-1:0] later_pop;

  for (genvar i = 0; i < SOURCES; i++) begin : g_pop
    assign first_pop[i] = r_valid && fr_placed && (r_source == 3'(i));
    assign later_pop[i] = a_valid_q && advance && !a_first && !a_zero && a_select[i];
    assign pop_beats[2*i +: 2] = (first_pop[i] || later_pop[i]) ? {(first_pop[i] ? r_two : a_two), !(first_pop[i] ? r_two : a_two)} : 2'd0;
  end

  // Slot check
  // The fit table looks up one slot a cycle for us. A head that has not been
  // checked goes first, in grant order, and otherwise the heads are checked
  // again in turn, because a slot can gain or lose its open packets at any
  // edge. A new head is unchecked and counts as ready until then.
  logic [SOURCES-1:0] check_candidates;
  logic [SOURCES-1:0] check_new;
  logic [SOURCES-1:0] check_new_upper;
  logic [SOURCES-1:0] check_pick;
  logic [2:0]         check_pointer_q;

  assign check_candidates = head_valid & ~in_record_q;
  assign check_new = check_candidates & unchecked_q;
  assign check_new_upper = check_new & upper_mask;
  assign check_pick = (|check_new_upper) ? lowest_set(check_new_upper) :
                      (|check_new) ? lowest_set(check_new) : (check_candidates & (8'd1 << check_pointer_q));

  // A one-beat record that leaves the buffer now has its successor checked
  // from the second entry, ahead of every other check.
  logic       check_second;
  logic [4:0] second_slot_result;

  assign second_slot_result = second_slot[r_source*5 +: 5];
  assign check_second = r_valid && fr_placed && first_done && !r_two && second_valid[r_source];

  always_comb begin
    check_slot = 5'd0;
    for (int i = 0; i < SOURCES; i++) begin
      check_slot = check_slot | (check_pick[i] ? head_slot[i*5 +: 5] : 5'd0);
    end
    if (check_second) begin
      check_slot = second_slot_result;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= '1;
      unchecked_q <= '1;
      check_pointer_q <= 3'd0;
    end else begin
      check_pointer_q <= check_pointer_q + 3'd1;
      for (int i = 0; i < SOURCES; i++) begin
        if (check_second && (r_source == 3'(i))) begin
          ready_q[i] <= check_live;
          unchecked_q[i] <= 1'b0;
        end else if ((pop_beats[2*i +: 2] != 2'd0) || !head_valid[i]) begin
          ready_q[i] <= 1'b1;
          unchecked_q[i] <= 1'b1;
        end else if (check_pick[i] && !check_second) begin
          ready_q[i] <= check_live;
          unchecked_q[i] <= 1'b0;
        end
      end
    end
  end

  // A first chunk whose placement closed its packet makes its source urgent
  // at the edge after the close, like every other record in that packet. A
  // source stays urgent while egress reads its packet, and is queued from the
  // edge after its packet joined the egress queue.
  logic [SOURCES-1:0] urgent_next;
  logic [SOURCES-1:0] queued_next;

  for (genvar i = 0; i < SOURCES; i++) begin : g_urgent
    assign urgent_next[i] = (in_record_q[i] && ctx_closed[record_ctx_q[i]]) ||
                            (first_pop[i] && !first_done && ctx_closed[fr_ctx]);
    assign queued_next[i] = in_record_q[i] && ctx_queued[record_ctx_q[i]];
  end

  // Placement order
  // placed_before[i][j] is set while source j's record was placed before
  // source i's. Sources that enter an urgent group at the same edge go in
  // this order, so the rows of one packet are written roughly in the order
  // that egress reads them. The record placed now is the newest.
  logic [SOURCES-1:0] placed_before [SOURCES];

  always_comb begin
    for (int i = 0; i < SOURCES; i++) begin
      for (int j = 0; j < SOURCES; j++) begin
        placed_before[i][j] = (i != j) && (first_pop[i] || (!first_pop[j] && placed_order[i][j]));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 1; i < SOURCES; i++) begin
      for (int j = 0; j < i; j++) begin
        placed_pair_q[pair(i, j)] <= placed_before[i][j];
      end
    end
  end

  // A source that enters the queued group goes behind every queued source and
  // ahead of every other urgent one. A source that becomes urgent goes behind
  // every urgent source.
  logic [SOURCES-1:0] enter_queued;
  logic [SOURCES-1:0] enter_urgent;

  assign enter_queued = queued_next & ~queued_q;
  assign enter_urgent = urgent_next & ~urgent_q;

  // Source state
  always_ff @(posedge clk) begin
    for (int i = 0; i < SOURCES; i++) begin
      if (rst) begin
        in_record_q[i] <= 1'b0;
        zero_tail_q[i] <= 1'b0;
        waiting_q[i] <= 1'b0;
        inflight_q[i] <= 1'b0;
        urgent_q[i] <= 1'b0;
        queued_q[i] <= 1'b0;
        for (int j = 0; j < i; j++) begin
          urgent_pair_q[pair(i, j)] <= 1'b0;
        end
        owed_q[i] <= 1'b0;
      end else begin
        urgent_q[i] <= urgent_next[i];
        queued_q[i] <= queued_next[i];
        for (int j = 0; j < i; j++) begin
          if (enter_queued[i]) begin
            urgent_pair_q[pair(i, j)] <= queued_q[j] || (enter_queued[j] && placed_before[i][j]);
          end else if (enter_urgent[i]) begin
            urgent_pair_q[pair(i, j)] <= urgent_q[j] || (enter_urgent[j] && placed_before[i][j]);
          end else if (enter_queued[j]) begin
            urgent_pair_q[pair(i, j)] <= !queued_q[i];
          end else if (enter_urgent[j]) begin
            urgent_pair_q[pair(i, j)] <= 1'b0;
          end
        end

        if (ctx_free_valid) begin
          waiting_q[i] <= 1'b0;
        end

        if (later_pop[i]) begin
          inflight_q[i] <= 1'b0;
        end
        if (take[i]) begin
          if (later[i]) begin
            in_record_q[i] <= left_after[i] != 6'd0;
            zero_tail_q[i] <= tail_seen[i] && (left_after[i] != 6'd0);
          end
          if (!zero_tail_q[i]) begin
            inflight_q[i] <= 1'b1;
          end
        end

        if (r_valid && (r_source == 3'(i))) begin
          inflight_q[i] <= 1'b0;
          owed_q[i] <= !fr_placed;
          if (fr_placed) begin
            in_record_q[i] <= !first_done;
            zero_tail_q[i] <= r_tail && !first_done;
          end else begin
            // A record that closed a packet of its full slot while contexts
            // stand free is decided again at once, because egress may never
            // free one while the slot's packets wait for paused hosts.
            waiting_q[i] <= !(r_freed || ctx_free_valid || (free_count != 5'd0));
          end
        end
      end
    end
  end

  // Packets whose hosts still owe beats
  // A closed packet joins the egress order once no host owes a beat of its
  // records. A host owes beats of the record in progress of its source
  // while the buffer's framing is still inside that record, and of a first
  // chunk at the result stage that was placed, while the framing is still
  // inside the head's record.
  logic r_owes;

  assign r_owes = r_valid && fr_placed && owes_head[r_source];

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      ctx_owed[c] = r_owes && (fr_ctx == 5'(c));
      for (int i = 0; i < SOURCES; i++) begin
        ctx_owed[c] = ctx_owed[c] | (in_record_q[i] && owes_current[i] && (record_ctx_q[i] == 5'(c)));
      end
    end
  end

  // Words still owed by each source's record in progress, from the row of
  // its next word on, for the egress read interlock
  for (genvar i = 0; i < SOURCES; i++) begin : g_record
    assign record_open[i] = in_record_q[i];
    assign record_ctx[i*5 +: 5] = record_ctx_q[i];
    assign record_row[i*5 +: 5] = record_offset_q[i][6:2];
  end

  // Record position, read only while in_record_q is set
  always_ff @(posedge clk) begin
    for (int i = 0; i < SOURCES; i++) begin
      if (take[i] && later[i]) begin
        record_offset_q[i] <= offset_after[i];
        record_left_q[i] <= left_after[i];
      end
      if (r_valid && fr_placed && (r_source == 3'(i))) begin
        record_ctx_q[i] <= fr_ctx;
        record_offset_q[i] <= fr_offset + {3'b000, r_words};
        record_left_q[i] <= first_left;
      end
    end
  end

  // Round-robin pointer
  always_ff @(posedge clk) begin
    if (rst) begin
      pointer_q <= 3'd0;
    end else if (advance && granted) begin
      pointer_q <= grant_source + 3'd1;
    end
  end

  assign busy = a_valid_q || r_valid || (|waiting_q) || (|zero_tail_q) || (|inflight_q);

endmodule
