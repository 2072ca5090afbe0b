// Ingress buffer of one source.
// Beats are kept in a short shift FIFO, so the head and the next beat are
// always entries 0 and 1 and the arbiter reads them without a multiplexer.
// The framing logic keeps records whole: the beat with an early tlast is
// marked as a tail, and the arbiter supplies the missing words as zeros;
// after a missing tlast the beats up to the next tlast are accepted and dropped.
module mce_ingress_buffer #(
  parameter int SOURCE_DEPTH = 2
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         running,

  input  logic         s_tvalid,
  output logic         s_tready,
  input  logic [255:0] s_tdata,
  input  logic [4:0]   s_tdest,
  input  logic [4:0]   s_tuser,
  input  logic         s_tlast,

  output logic         head_valid,
  output logic         head_tail,
  output logic [4:0]   head_slot,
  output logic [4:0]   head_len,
  output logic [255:0] head_data,
  output logic         next_valid,
  output logic         next_tail,
  output logic [255:0] next_data,
  output logic         second_valid,
  output logic [4:0]   second_slot,
  input  logic [1:0]   pop_beats,
  output logic         owes_head,
  output logic         owes_current,

  output logic         busy,
  output logic         evt_truncated,
  output logic         evt_overlong
);

  localparam int DEPTH = SOURCE_DEPTH;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // Beat storage
  logic [DEPTH-1:0] valid_q;
  logic [255:0]     data_q [DEPTH];
  logic [DEPTH-1:0] first_q;
  logic [DEPTH-1:0] tail_q;
  logic [4:0]       slot_q [DEPTH];
  logic [4:0]       len_q [DEPTH];

  // Framing state
  logic       room_q;
  logic       in_record_q;
  logic [2:0] beats_left_q;
  logic       dropping_q;

  logic       in_record_d;
  logic [2:0] beats_left_d;
  logic       dropping_d;
  logic       truncated_d;
  logic       overlong_d;

  // Occupancy
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] kept;
  logic [COUNT_BITS-1:0] count_next;

  always_comb begin
    count = '0;
    for (int k = 0; k < DEPTH; k++) begin
      count = count + COUNT_BITS'(valid_q[k]);
    end
  end

  assign kept = count - COUNT_BITS'(pop_beats);

  // Accept and framing
  logic       accept;
  logic       store;
  logic       early_end;
  logic [2:0] due;

  assign s_tready = room_q && running && !rst;

  // Data gate
  // An idle host may drive anything on tdata. Kit AND gates at the port
  // keep those toggles out of the input logic and its hold buffers, which
  // drew most of the idle power. The gate opens with the unit clock, which
  // always runs before tready can rise.
  logic [255:0] live_data;

  mce_data_gate u_data_gate (
    .enable (running),
    .data   (s_tdata),
    .gated  (live_data)
  );
  assign accept = s_tvalid && s_tready;
  assign store = accept && !dropping_q;
  assign due = in_record_q ? beats_left_q - 3'd1 : s_tuser[4:2];
  assign early_end = (due != 3'd0) && s_tlast;
  assign count_next = kept + COUNT_BITS'(store);

  always_comb begin
    in_record_d = in_record_q;
    beats_left_d = beats_left_q;
    dropping_d = dropping_q;
    truncated_d = 1'b0;
    overlong_d = 1'b0;

    if (store) begin
      in_record_d = (due != 3'd0) && !s_tlast;
      beats_left_d = due;
      if ((due == 3'd0) && !s_tlast) begin
        dropping_d = 1'b1;
        overlong_d = 1'b1;
      end
      if (early_end) begin
        truncated_d = 1'b1;
      end
    end

    if (accept && dropping_q && s_tlast) begin
      dropping_d = 1'b0;
    end
  end

  // Room for the next cycle
  // The pop of the next cycle is not known yet, so room assumes none. Beats
  // that will be dropped need no room.
  logic room_d;

  assign room_d = dropping_d || (count_next < COUNT_BITS'(DEPTH));

  always_ff @(posedge clk) begin
    if (rst) begin
      room_q <= 1'b0;
      in_record_q <= 1'b0;
      beats_left_q <= 3'd0;
      dropping_q <= 1'b0;
      evt_truncated <= 1'b0;
      evt_overlong <= 1'b0;
    end else begin
      room_q <= room_d;
      in_record_q <= in_record_d;
      beats_left_q <= beats_left_d;
      dropping_q <= dropping_d;
      evt_truncated <= truncated_d;
      evt_overlong <= overlong_d;
    end
  end

  // Shift FIFO
  // The free entry after the pop always loads the port's data, so tvalid only
  // reaches the valid bits and not the select of the wide data multiplexer.
  logic [DEPTH-1:0] valid_d;
  logic [DEPTH-1:0] load;
  logic [DEPTH-1:0] take_new;
  logic [255:0]     data_d [DEPTH];
  logic [DEPTH-1:0] first_d;
  logic [DEPTH-1:0] tail_d;
  logic [4:0]       slot_d [DEPTH];
  logic [4:0]       len_d [DEPTH];

  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      valid_d[k] = COUNT_BITS'(k) < count_next;
      take_new[k] = COUNT_BITS'(k) == kept;
      load[k] = take_new[k] || (pop_beats != 2'd0);
      data_d[k] = data_q[k];
      first_d[k] = first_q[k];
      tail_d[k] = tail_q[k];
      slot_d[k] = slot_q[k];
      len_d[k] = len_q[k];
      if (take_new[k]) begin
        data_d[k] = live_data;
        first_d[k] = !in_record_q;
        tail_d[k] = early_end;
        slot_d[k] = s_tdest;
        len_d[k] = s_tuser;
      end else begin
        for (int p = 1; p <= 2; p++) begin
          if ((pop_beats == 2'(p)) && (k + p < DEPTH)) begin
            data_d[k] = data_q[k+p];
            first_d[k] = first_q[k+p];
            tail_d[k] = tail_q[k+p];
            slot_d[k] = slot_q[k+p];
            len_d[k] = len_q[k+p];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
    end else begin
      valid_q <= valid_d;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < DEPTH; k++) begin
      if (load[k]) begin
        data_q[k] <= data_d[k];
        first_q[k] <= first_d[k];
        tail_q[k] <= tail_d[k];
        slot_q[k] <= slot_d[k];
        len_q[k] <= len_d[k];
      end
    end
  end

  // Head and next beat
  assign head_valid = valid_q[0];
  assign head_tail = tail_q[0];
  assign head_slot = slot_q[0];
  assign head_len = len_q[0];
  assign head_data = data_q[0];
  assign next_valid = valid_q[1] && !first_q[1];
  assign next_tail = tail_q[1];
  assign next_data = data_q[1];
  assign second_valid = valid_q[1];
  assign second_slot = slot_q[1];

  // Beats the host still owes
  // Buffered beats leave in order, so while the framing is inside a record
  // and no buffered beat after the one in question starts a record, the
  // record being received is that beat's record. owes_head tells this for
  // the record whose first beat is the head, owes_current for a record whose
  // first beat has left the buffer.
  logic [DEPTH-1:0] starts;

  assign starts = valid_q & first_q;
  assign owes_head = in_record_q && !(|starts[DEPTH-1:1]);
  assign owes_current = in_record_q && !(|starts);

  assign busy = (|valid_q) || dropping_q || evt_truncated || evt_overlong;

endmodule
