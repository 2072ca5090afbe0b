// Packet egress. Closed contexts are taken from the head of the egress queue
// into a current and a next packet register, and the current packet is cut
// into one beat token per cycle, each of which reads one row. A token waits
// while any word of its row is still owed by a source or on its way through
// the A, F and P stages or a holding register. Tokens are issued against
// credits for the output register and a four-entry queue, so out_tready may
// drop in any cycle, and each beat is built from lanes 2-3 of the previous row
// (the carry) and lanes 0-1 of its own row, or from the header on the first.

module mce_egress (
  input  logic         clk,
  input  logic         rst,
  input  logic         running,

  input  logic         cq_valid,
  input  logic [23:0]  cq_head,
  input  logic [4:0]   cq_ctx,
  input  logic [2:0]   cq_group,
  input  logic [1:0]   cq_bank,
  input  logic [7:0]   cq_fill,
  input  logic [4:0]   cq_slot,
  input  logic [7:0]   cq_records,
  input  logic [1:0]   cq_reason,
  input  logic [15:0]  cq_close_time,
  output logic         cq_pop,
  output logic         ctx_free_valid,
  output logic [4:0]   ctx_free_ctx,

  input  logic [15:0]  owed_valid,
  input  logic [15:0]  owed_next,
  input  logic [79:0]  owed_ctx,
  input  logic [79:0]  owed_row,
  input  logic [17:0]  owed_group,

  output logic [2:0]   rd_hit,
  output logic [7:0]   rd_addr,
  output logic [1:0]   rd_select,
  input  logic [255:0] rd_data,

  output logic         out_tvalid,
  input  logic         out_tready,
  output logic [255:0] out_tdata,
  output logic [31:0]  out_tkeep,
  output logic         out_tlast,

  output logic         low,
  output logic         busy,
  output logic         evt_packet,
  output logic [10:0]  evt_bytes
);

  localparam int          QUEUE_DEPTH = 4;
  localparam logic [2:0]  CREDITS     = 3'd5;
  localparam int          LOW_BEATS   = 5;

  // Packet description, taken from the context arrays at the pop
  typedef struct packed {
    logic [4:0]  ctx;
    logic [2:0]  group;
    logic [1:0]  bank;
    logic [4:0]  rows_last;
    logic [5:0]  beats_last;
    logic [1:0]  keep_last;
    logic [7:0]  fill;
    logic [4:0]  slot;
    logic [7:0]  records;
    logic [1:0]  reason;
    logic [15:0] close_time;
  } packet_t;

  // Beat token, one per output beat
  typedef struct packed {
    logic        first;
    logic        last;
    logic        has_row;
    logic [1:0]  keep_last;
    logic [1:0]  bank;
    logic [7:0]  fill;
    logic [4:0]  slot;
    logic [7:0]  records;
    logic [1:0]  reason;
    logic [15:0] close_time;
  } token_t;

  packet_t     popped;
  packet_t     current_q;
  packet_t     next_q;
  logic        current_valid_q;
  logic        next_valid_q;
  logic [5:0]  beat_q;
  logic        rows_done_q;
  logic [1:0]  row_bank_q;

  packet_t     active;
  logic [5:0]  active_beat;
  logic        active_rows_done;
  logic [1:0]  active_bank;
  logic        active_last;
  logic        active_last_row;
  logic        current_done;
  token_t      token;
  logic        issue;
  logic        credit_ok;
  logic        current_issue;
  logic        load_current_from_next;
  logic        pop_to_current;
  logic        pop_to_next;

  logic [2:0]  credit_q;
  logic        out_pop;

  logic [3:0]  tag_valid_q;
  token_t      tag_read_q;
  token_t      tag_input_q;
  token_t      tag_output_q;
  token_t      tag_data_q;
  logic [2:0]  rd_hit_q;
  logic [7:0]  rd_addr_q;
  logic        free_valid_q;
  logic [4:0]  free_ctx_q;

  logic [255:0] data_q;
  logic [127:0] carry_q;
  logic [15:0]  sequence_q;

  logic         beat_valid;
  logic [255:0] beat_data;
  logic [3:0]   beat_keep;
  logic [63:0]  header0;
  logic [63:0]  header1;
  logic [255:0] beat_raw;

  logic         out_valid_q;
  logic [255:0] out_data_q;
  logic [3:0]   out_keep_q;
  logic         out_last_q;
  logic [7:0]   out_fill_q;
  logic         out_load;

  logic [255:0] queue_data_q [QUEUE_DEPTH];
  logic [3:0]   queue_keep_q [QUEUE_DEPTH];
  logic         queue_last_q [QUEUE_DEPTH];
  logic [7:0]   queue_fill_q [QUEUE_DEPTH];
  logic [1:0]   queue_head_q;
  logic [1:0]   queue_tail_q;
  logic [2:0]   queue_count_q;
  logic         queue_empty;
  logic         queue_push;
  logic         queue_pop;

  // Context at the head of the egress queue. Context c = 3g + m starts
  // in bank m at row address {g, 0}.
  always_comb begin
    popped.ctx        = cq_ctx;
    popped.group      = cq_group;
    popped.bank       = cq_bank;
    popped.fill       = cq_fill;
    popped.slot       = cq_slot;
    popped.records    = cq_records;
    popped.reason     = cq_reason;
    popped.close_time = cq_close_time;

    // F words take ceil(F/4) rows and ceil((F+2)/4) beats
    popped.rows_last  = 5'((cq_fill - 8'd1) >> 2);
    popped.beats_last = 6'((cq_fill + 8'd1) >> 2);
    popped.keep_last  = 2'(cq_fill + 8'd1);
  end

  // Egress queue pop. The pop is an event for the fit table, so it is
  // only raised when this unit's clock passes the same edge.
  assign cq_pop         = cq_valid && running && !rst && !next_valid_q;
  assign pop_to_current = cq_pop && !current_valid_q;
  assign pop_to_next    = cq_pop && current_valid_q;

  // A packet popped into the empty current register issues its first beat in
  // the same cycle, which saves a cycle of close-to-egress latency.
  always_comb begin
    if (current_valid_q) begin
      active           = current_q;
      active_beat      = beat_q;
      active_rows_done = rows_done_q;
      active_bank      = row_bank_q;
      active_last      = beat_q == current_q.beats_last;
      active_last_row  = !rows_done_q && (beat_q[4:0] == current_q.rows_last);
    end else begin
      active           = popped;
      active_beat      = 6'd0;
      active_rows_done = 1'b0;
      active_bank      = popped.bank;
      active_last      = popped.fill <= 8'd2;
      active_last_row  = popped.fill <= 8'd4;
    end
  end

  // Token of the active packet
  always_comb begin
    token.first      = active_beat == 6'd0;
    token.last       = active_last;
    token.has_row    = !active_rows_done;
    token.keep_last  = active.keep_last;
    token.bank       = active_bank;
    token.fill       = active.fill;
    token.slot       = active.slot;
    token.records    = active.records;
    token.reason     = active.reason;
    token.close_time = active.close_time;
  end

  // Read interlock
  // A row is read only once every word of it has been written. Rows are read
  // in order and a closed packet takes no new words, so every owed range
  // starts at or after the row we read next, and comparing its first row is
  // enough. Words only ever leave the owed places, so a row found written
  // stays written and a compare made a cycle early can only make us wait
  // longer. The current packet's row is therefore compared a cycle ahead
  // into owed_q, which keeps the 16 compares off the issue path.
  logic       owed_q;
  logic       head_owed;
  logic       row_owed;
  logic [4:0] compare_row;
  logic       compare_owed;
  logic       next_owed;

  // A packet taken in its own cycle reads row 0, which only a first chunk in
  // the F register, a P register or a holding register can still owe,
  // because a first chunk carries at least four words or its whole record.
  // Places 10 to 15 are the P and holding registers of banks 0 to 2, and
  // row 0 of context 3g + m sits in bank m at group g. The places are looked
  // up in the one-hot head of the egress queue, not in its encoded context.
  always_comb begin
    head_owed = 1'b0;
    for (int c = 0; c < 24; c++) begin
      head_owed = head_owed | (owed_valid[9] && (owed_row[9*5 +: 5] == 5'd0) &&
                               (owed_ctx[9*5 +: 5] == 5'(c)) && cq_head[c]);
    end
    for (int s = 10; s < 16; s++) begin
      for (int g = 0; g < 8; g++) begin
        head_owed = head_owed | (owed_valid[s] && (owed_row[s*5 +: 5] == 5'd0) &&
                                 (owed_group[(s-10)*3 +: 3] == 3'(g)) && cq_head[3*g + (s-10) % 3]);
      end
    end
  end

  assign row_owed = current_valid_q ? owed_q : head_owed;

  // Row for the next cycle: the row we wait on, or the one after the row
  // read now. It sits in a different bank from the row read now, so it is
  // compared against the places that will still owe words after the edge.
  assign compare_row = active_beat[4:0] + {4'd0, !row_owed};

  always_comb begin
    compare_owed = 1'b0;
    for (int s = 0; s < 16; s++) begin
      compare_owed = compare_owed | (owed_next[s] && (owed_ctx[s*5 +: 5] == active.ctx) &&
                                     (owed_row[s*5 +: 5] == compare_row));
    end
  end

  // Row 0 of the packet in the next register
  always_comb begin
    next_owed = 1'b0;
    for (int s = 9; s < 16; s++) begin
      next_owed = next_owed | (owed_valid[s] && (owed_row[s*5 +: 5] == 5'd0) &&
                               (owed_ctx[s*5 +: 5] == next_q.ctx));
    end
  end

  // A row that was free and is not read now stays free
  always_ff @(posedge clk) begin
    if (load_current_from_next) begin
      owed_q <= next_owed;
    end else begin
      owed_q <= compare_owed && (row_owed || issue);
    end
  end

  // Issue against a credit, or against the slot that the port frees now.
  // The end of the current packet is formed from owed_q alone, which keeps
  // the head lookup out of the load of the packet registers.
  assign out_pop       = out_tvalid && out_tready;
  assign credit_ok     = (credit_q != 3'd0) || out_pop;
  assign current_issue = credit_ok && (rows_done_q || !owed_q);
  assign issue         = current_valid_q ? current_issue : (pop_to_current && credit_ok && !head_owed);

  assign current_done           = current_valid_q && current_issue && (beat_q == current_q.beats_last);
  assign load_current_from_next = next_valid_q && (!current_valid_q || current_done);

  // Packet registers
  always_ff @(posedge clk) begin
    if (rst) begin
      current_valid_q <= 1'b0;
      next_valid_q    <= 1'b0;
    end else begin
      if (load_current_from_next) begin
        current_valid_q <= 1'b1;
      end else if (issue && token.last) begin
        current_valid_q <= 1'b0;
      end else if (pop_to_current) begin
        current_valid_q <= 1'b1;
      end

      if (pop_to_next) begin
        next_valid_q <= 1'b1;
      end else if (load_current_from_next) begin
        next_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop_to_next) begin
      next_q <= popped;
    end

    if (load_current_from_next) begin
      current_q <= next_q;
    end else if (pop_to_current) begin
      current_q <= popped;
    end
  end

  // Beat position of the current packet
  always_ff @(posedge clk) begin
    if (load_current_from_next) begin
      beat_q      <= 6'd0;
      rows_done_q <= 1'b0;
      row_bank_q  <= next_q.bank;
    end else if (pop_to_current || issue) begin
      beat_q      <= active_beat + {5'd0, issue};
      rows_done_q <= active_rows_done || (issue && active_last_row);
      if (!issue) begin
        row_bank_q <= active_bank;
      end else if (active_bank == 2'd2) begin
        row_bank_q <= 2'd0;
      end else begin
        row_bank_q <= active_bank + 2'd1;
      end
    end
  end

  // Beats not yet issued, the packet taken now included
  // Each packet's count saturates at the level, which keeps the adders to
  // three bits on the pop path.
  function automatic logic [2:0] beats_few(input logic valid, input logic [5:0] beats_minus_one);
    if (!valid) begin
      return 3'd0;
    end else if (beats_minus_one >= 6'(LOW_BEATS - 1)) begin
      return 3'(LOW_BEATS);
    end else begin
      return beats_minus_one[2:0] + 3'd1;
    end
  endfunction

  logic [2:0] current_few;
  logic [2:0] next_few;
  logic [2:0] popped_few;

  assign current_few = beats_few(current_valid_q, current_q.beats_last - beat_q);
  assign next_few = beats_few(next_valid_q, next_q.beats_last);
  assign popped_few = beats_few(cq_pop, popped.beats_last);
  assign low = {1'b0, current_few} + {1'b0, next_few} + {1'b0, popped_few} < 4'(LOW_BEATS);

  // Row read, one cycle ahead of the SRAM input registers. The read bank goes
  // out one-hot, so each bank's holding register sees its own read straight
  // from a flop, early in the cycle in which the stall is formed.
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_hit_q     <= 3'd0;
      free_valid_q <= 1'b0;
    end else begin
      rd_hit_q     <= (issue && token.has_row) ? 3'b001 << active_bank : 3'd0;
      free_valid_q <= issue && active_last_row;
    end
  end

  // Read address and freed context are only looked at beside their valid bits
  always_ff @(posedge clk) begin
    rd_addr_q  <= {active.group, active_beat[4:0]};
    free_ctx_q <= active.ctx;
  end

  assign rd_hit         = rd_hit_q;
  assign rd_addr        = rd_addr_q;
  assign ctx_free_valid = free_valid_q;
  assign ctx_free_ctx   = free_ctx_q;

  // Token stages: read registered, SRAM input registers, SRAM output, data
  // register
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid_q <= 4'd0;
    end else begin
      tag_valid_q <= {tag_valid_q[2:0], issue};
    end
  end

  // Tokens never stall, so the stages shift every cycle
  always_ff @(posedge clk) begin
    tag_read_q   <= token;
    tag_input_q  <= tag_read_q;
    tag_output_q <= tag_input_q;
    tag_data_q   <= tag_output_q;
  end

  assign rd_select = tag_output_q.bank;

  always_ff @(posedge clk) begin
    data_q <= rd_data;
  end

  // Beat assembly
  assign header0 = {sequence_q, 14'd0, tag_data_q.reason, tag_data_q.records, 3'd0,
                    tag_data_q.slot, 5'd0, tag_data_q.fill, 3'd0};
  assign header1 = {48'd0, tag_data_q.close_time};

  always_comb begin
    if (tag_data_q.first) begin
      beat_raw[127:0] = {header1, header0};
    end else begin
      beat_raw[127:0] = carry_q;
    end

    if (tag_data_q.has_row) begin
      beat_raw[255:128] = data_q[127:0];
    end else begin
      beat_raw[255:128] = 128'd0;
    end

    if (!tag_data_q.last) begin
      beat_keep = 4'b1111;
    end else begin
      case (tag_data_q.keep_last)
        2'd0:    beat_keep = 4'b0001;
        2'd1:    beat_keep = 4'b0011;
        2'd2:    beat_keep = 4'b0111;
        default: beat_keep = 4'b1111;
      endcase
    end

    // Bytes outside tkeep are zero
    for (int w = 0; w < 4; w++) begin
      beat_data[w*64 +: 64] = beat_raw[w*64 +: 64] & {64{beat_keep[w]}};
    end
  end

  assign beat_valid = tag_valid_q[3];

  always_ff @(posedge clk) begin
    if (beat_valid && tag_data_q.has_row) begin
      carry_q <= data_q[255:128];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sequence_q <= 16'd0;
    end else if (beat_valid && tag_data_q.first) begin
      sequence_q <= sequence_q + 16'd1;
    end
  end

  // Output register and queue. The output register takes the queue head, or
  // the new beat directly when the queue is empty.
  assign queue_empty = queue_count_q == 3'd0;
  assign out_load    = !out_valid_q || out_tready;
  assign queue_pop   = out_load && !queue_empty;
  assign queue_push  = beat_valid && !(out_load && queue_empty);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
    end else if (out_load) begin
      out_valid_q <= !queue_empty || beat_valid;
    end
  end

  // tkeep and tlast have a reset so that the port shows known values after it
  always_ff @(posedge clk) begin
    if (rst) begin
      out_keep_q <= 4'd0;
      out_last_q <= 1'b0;
    end else if (out_load) begin
      if (!queue_empty) begin
        out_keep_q <= queue_keep_q[queue_head_q];
        out_last_q <= queue_last_q[queue_head_q];
      end else if (beat_valid) begin
        out_keep_q <= beat_keep;
        out_last_q <= tag_data_q.last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      if (!queue_empty) begin
        out_data_q <= queue_data_q[queue_head_q];
        out_fill_q <= queue_fill_q[queue_head_q];
      end else if (beat_valid) begin
        out_data_q <= beat_data;
        out_fill_q <= tag_data_q.fill;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head_q  <= 2'd0;
      queue_tail_q  <= 2'd0;
      queue_count_q <= 3'd0;
    end else begin
      if (queue_pop) begin
        queue_head_q <= queue_head_q + 2'd1;
      end
      if (queue_push) begin
        queue_tail_q <= queue_tail_q + 2'd1;
      end
      if (queue_push && !queue_pop) begin
        queue_count_q <= queue_count_q + 3'd1;
      end else if (queue_pop && !queue_push) begin
        queue_count_q <= queue_count_q - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_data_q[queue_tail_q] <= beat_data;
      queue_keep_q[queue_tail_q] <= beat_keep;
      queue_last_q[queue_tail_q] <= tag_data_q.last;
      queue_fill_q[queue_tail_q] <= tag_data_q.fill;
    end
  end

  // Credits: one per place in the output register and queue
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_q <= CREDITS;
    end else if (issue && !out_pop) begin
      credit_q <= credit_q - 3'd1;
    end else if (out_pop && !issue) begin
      credit_q <= credit_q + 3'd1;
    end
  end

  // Port
  assign out_tvalid = out_valid_q && !rst;
  assign out_tlast  = out_last_q;
  assign out_tdata  = out_data_q;
  for (genvar w = 0; w < 4; w++) begin : gen_keep
    assign out_tkeep[w*8 +: 8] = {8{out_keep_q[w]}};
  end

  // Statistics events, counted at the beat with tlast
  assign evt_packet = out_pop && out_last_q;
  assign evt_bytes  = evt_packet ? {out_fill_q, 3'd0} : 11'd0;

  // Busy keeps the gate open while anything is in flight or a pulse is out
  assign busy = current_valid_q || next_valid_q || (|tag_valid_q) || !queue_empty ||
                out_valid_q || free_valid_q;

endmodule
