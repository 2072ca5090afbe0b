// Nesol-MCE top. Instantiates the clock gates, the reset registers, the wake
// logic and every unit, and wires the eight ingress ports, the egress port and
// the CSR port to them. scan_out is tied off here and the chains are stitched
// by the flow after placement.

module nesol_mce #(
  parameter int SOURCE_DEPTH = 2
) (
  input  logic         clk,
  input  logic         cfg_clk,
  input  logic         rst_n,
  input  logic         cfg_rst_n,

  input  logic         in0_tvalid,
  output logic         in0_tready,
  input  logic [255:0] in0_tdata,
  input  logic [4:0]   in0_tdest,
  input  logic [4:0]   in0_tuser,
  input  logic         in0_tlast,

  input  logic         in1_tvalid,
  output logic         in1_tready,
  input  logic [255:0] in1_tdata,
  input  logic [4:0]   in1_tdest,
  input  logic [4:0]   in1_tuser,
  input  logic         in1_tlast,

  input  logic         in2_tvalid,
  output logic         in2_tready,
  input  logic [255:0] in2_tdata,
  input  logic [4:0]   in2_tdest,
  input  logic [4:0]   in2_tuser,
  input  logic         in2_tlast,

  input  logic         in3_tvalid,
  output logic         in3_tready,
  input  logic [255:0] in3_tdata,
  input  logic [4:0]   in3_tdest,
  input  logic [4:0]   in3_tuser,
  input  logic         in3_tlast,

  input  logic         in4_tvalid,
  output logic         in4_tready,
  input  logic [255:0] in4_tdata,
  input  logic [4:0]   in4_tdest,
  input  logic [4:0]   in4_tuser,
  input  logic         in4_tlast,

  input  logic         in5_tvalid,
  output logic         in5_tready,
  input  logic [255:0] in5_tdata,
  input  logic [4:0]   in5_tdest,
  input  logic [4:0]   in5_tuser,
  input  logic         in5_tlast,

  input  logic         in6_tvalid,
  output logic         in6_tready,
  input  logic [255:0] in6_tdata,
  input  logic [4:0]   in6_tdest,
  input  logic [4:0]   in6_tuser,
  input  logic         in6_tlast,

  input  logic         in7_tvalid,
  output logic         in7_tready,
  input  logic [255:0] in7_tdata,
  input  logic [4:0]   in7_tdest,
  input  logic [4:0]   in7_tuser,
  input  logic         in7_tlast,

  output logic         out_tvalid,
  input  logic         out_tready,
  output logic [255:0] out_tdata,
  output logic [31:0]  out_tkeep,
  output logic         out_tlast,

  input  logic         csr_awvalid,
  output logic         csr_awready,
  input  logic [7:0]   csr_awaddr,
  input  logic         csr_wvalid,
  output logic         csr_wready,
  input  logic [31:0]  csr_wdata,
  input  logic [3:0]   csr_wstrb,
  output logic         csr_bvalid,
  input  logic         csr_bready,
  output logic [1:0]   csr_bresp,
  input  logic         csr_arvalid,
  output logic         csr_arready,
  input  logic [7:0]   csr_araddr,
  output logic         csr_rvalid,
  input  logic         csr_rready,
  output logic [31:0]  csr_rdata,
  output logic [1:0]   csr_rresp,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Ingress ports as arrays
  logic [7:0]    in_tvalid;
  logic [7:0]    in_tready;
  logic [7:0]    in_tlast;
  logic [255:0]  in_tdata [8];
  logic [4:0]    in_tdest [8];
  logic [4:0]    in_tuser [8];

  // Clocks and resets
  logic          clk_always;
  logic          clk_cfg;
  logic [7:0]    clk_ingress;
  logic          clk_core;
  logic [2:0]    clk_bank;
  logic          clk_egress;
  logic          rst_entry;
  logic          rst_always;
  logic [7:0]    rst_ingress;
  logic          rst_core;
  logic [2:0]    rst_bank;
  logic          rst_egress;
  logic          rst_cfg_entry;
  logic          rst_csr;

  // Gate enables
  logic [7:0]    ingress_enable;
  logic [7:0]    ingress_running;
  logic          core_enable;
  logic [2:0]    bank_enable;
  logic          egress_enable;

  // Ingress to arbiter
  logic [7:0]    head_valid;
  logic [7:0]    head_tail;
  logic [39:0]   head_slot;
  logic [39:0]   head_len;
  logic [2047:0] head_data;
  logic [7:0]    next_valid;
  logic [7:0]    next_tail;
  logic [7:0]    second_valid;
  logic [39:0]   second_slot;
  logic [2047:0] next_data;
  logic [15:0]   pop_beats;
  logic [7:0]    ingress_busy;
  logic [7:0]    evt_truncated;
  logic [7:0]    evt_overlong;

  // Arbiter to fit table
  logic          a_valid;
  logic          a_first;
  logic [4:0]    a_slot;
  logic [4:0]    a_slot_next;
  logic [5:0]    a_length;
  logic [3:0]    a_words;
  logic [4:0]    a_ctx;
  logic [6:0]    a_offset;
  logic [7:0]    a_fit_limit_next;
  logic [7:0]    a_thr_limit;
  logic [511:0]  a_data;
  logic          arbiter_busy;

  // Fit result back to the arbiter
  logic          fr_placed;
  logic [4:0]    fr_ctx;
  logic [6:0]    fr_offset;
  logic [23:0]   ctx_closed;
  logic [23:0]   ctx_queued;
  logic [23:0]   ctx_owed;
  logic [7:0]    owes_head;
  logic [7:0]    owes_current;

  // Fit table to packer
  logic          f_valid;
  logic [4:0]    f_ctx;
  logic [2:0]    f_group;
  logic [1:0]    f_bank;
  logic [6:0]    f_offset;
  logic [3:0]    f_words;
  logic [511:0]  f_data;
  logic          stall;
  logic          fit_busy;
  logic          packer_busy;
  logic          core_busy;

  // Packer to payload buffer
  logic [2:0]    pk_load;
  logic [23:0]   pk_addr;
  logic [11:0]   pk_mask;
  logic [767:0]  pk_data;
  logic [14:0]   pk_ctx;
  logic [8:0]    pk_words;
  logic [2:0]    pb_hold_ready;
  logic [2:0]    hold_valid;
  logic [2:0]    wr_valid;
  logic [14:0]   wr_ctx;
  logic [8:0]    wr_words;
  logic [2:0]    pk_held;
  logic [23:0]   pk_held_addr;
  logic [14:0]   pk_held_ctx;
  logic          pk_first_direct;
  logic [23:0]   hold_addr;

  // Rows still owed, for the egress read interlock
  logic [7:0]    record_open;
  logic [39:0]   record_ctx;
  logic [39:0]   record_row;
  logic [15:0]   owed_valid;
  logic [15:0]   owed_next;
  logic [79:0]   owed_ctx;
  logic [79:0]   owed_row;
  logic [17:0]   owed_group;

  // Fit table and egress
  logic          cq_valid;
  logic [23:0]   cq_head;
  logic [4:0]    cq_ctx;
  logic [2:0]    cq_group;
  logic [1:0]    cq_bank;
  logic [7:0]    cq_fill;
  logic [4:0]    cq_slot;
  logic [7:0]    cq_records;
  logic [1:0]    cq_reason;
  logic [15:0]   cq_close_time;
  logic          cq_pop;
  logic          ctx_free_valid;
  logic [4:0]    ctx_free_ctx;
  logic          ctx_in_use;
  logic [4:0]    ctx_in_use_count;
  logic          egress_work;
  logic          egress_busy;

  // Egress reads
  logic [2:0]    rd_hit;
  logic [7:0]    rd_addr;
  logic [1:0]    rd_select;
  logic [255:0]  rd_data;

  // Events
  logic          evt_record;
  logic [4:0]    evt_close_threshold;
  logic [4:0]    evt_close_timeout;
  logic [1:0]    evt_close_demand;
  logic [3:0]    wanting;
  logic [4:0]    check_slot;
  logic          check_live;
  logic [4:0]    free_count;
  logic          egress_low;
  logic          evt_packet;
  logic [10:0]   evt_bytes;

  // Configuration
  logic [10:0]   csr_mtu;
  logic [10:0]   csr_threshold;
  logic [15:0]   csr_timeout;
  logic [7:0]    counter_clear;
  logic [255:0]  counters;
  logic [8:0]    status;
  logic [7:0]    cfg_mtu_words;
  logic [7:0]    cfg_thr_words;
  logic [15:0]   cfg_timeout;
  logic [15:0]   now;

  // Port arrays

  assign in_tvalid[0] = in0_tvalid;
  assign in_tvalid[1] = in1_tvalid;
  assign in_tvalid[2] = in2_tvalid;
  assign in_tvalid[3] = in3_tvalid;
  assign in_tvalid[4] = in4_tvalid;
  assign in_tvalid[5] = in5_tvalid;
  assign in_tvalid[6] = in6_tvalid;
  assign in_tvalid[7] = in7_tvalid;

  assign in_tlast[0] = in0_tlast;
  assign in_tlast[1] = in1_tlast;
  assign in_tlast[2] = in2_tlast;
  assign in_tlast[3] = in3_tlast;
  assign in_tlast[4] = in4_tlast;
  assign in_tlast[5] = in5_tlast;
  assign in_tlast[6] = in6_tlast;
  assign in_tlast[7] = in7_tlast;

  assign in_tdata[0] = in0_tdata;
  assign in_tdata[1] = in1_tdata;
  assign in_tdata[2] = in2_tdata;
  assign in_tdata[3] = in3_tdata;
  assign in_tdata[4] = in4_tdata;
  assign in_tdata[5] = in5_tdata;
  assign in_tdata[6] = in6_tdata;
  assign in_tdata[7] = in7_tdata;

  assign in_tdest[0] = in0_tdest;
  assign in_tdest[1] = in1_tdest;
  assign in_tdest[2] = in2_tdest;
  assign in_tdest[3] = in3_tdest;
  assign in_tdest[4] = in4_tdest;
  assign in_tdest[5] = in5_tdest;
  assign in_tdest[6] = in6_tdest;
  assign in_tdest[7] = in7_tdest;

  assign in_tuser[0] = in0_tuser;
  assign in_tuser[1] = in1_tuser;
  assign in_tuser[2] = in2_tuser;
  assign in_tuser[3] = in3_tuser;
  assign in_tuser[4] = in4_tuser;
  assign in_tuser[5] = in5_tuser;
  assign in_tuser[6] = in6_tuser;
  assign in_tuser[7] = in7_tuser;

  assign in0_tready = in_tready[0];
  assign in1_tready = in_tready[1];
  assign in2_tready = in_tready[2];
  assign in3_tready = in_tready[3];
  assign in4_tready = in_tready[4];
  assign in5_tready = in_tready[5];
  assign in6_tready = in_tready[6];
  assign in7_tready = in_tready[7];

  assign scan_out = 16'd0;

  // Free-running branches
  mce_clock_gate u_gate_always (
    .clk       (clk),
    .enable    (1'b1),
    .scan_en   (scan_en),
    .gated_clk (clk_always)
  );

  mce_clock_gate u_gate_cfg (
    .clk       (cfg_clk),
    .enable    (1'b1),
    .scan_en   (scan_en),
    .gated_clk (clk_cfg)
  );

  // Gated branches
  for (genvar i = 0; i < 8; i++) begin : gen_ingress_gate
    mce_clock_gate u_gate (
      .clk       (clk),
      .enable    (ingress_enable[i]),
      .scan_en   (scan_en),
      .gated_clk (clk_ingress[i])
    );
  end

  mce_clock_gate u_gate_core (
    .clk       (clk),
    .enable    (core_enable),
    .scan_en   (scan_en),
    .gated_clk (clk_core)
  );

  for (genvar b = 0; b < 3; b++) begin : gen_bank_gate
    mce_clock_gate u_gate (
      .clk       (clk),
      .enable    (bank_enable[b]),
      .scan_en   (scan_en),
      .gated_clk (clk_bank[b])
    );
  end

  mce_clock_gate u_gate_egress (
    .clk       (clk),
    .enable    (egress_enable),
    .scan_en   (scan_en),
    .gated_clk (clk_egress)
  );

  // Core reset: entry register, then one register per domain
  mce_reset_reg u_reset_entry (
    .clk       (clk_always),
    .reset_in  (!rst_n),
    .reset_out (rst_entry)
  );

  mce_reset_reg u_reset_always (
    .clk       (clk_always),
    .reset_in  (rst_entry),
    .reset_out (rst_always)
  );

  for (genvar i = 0; i < 8; i++) begin : gen_ingress_reset
    mce_reset_reg u_reset (
      .clk       (clk_ingress[i]),
      .reset_in  (rst_entry),
      .reset_out (rst_ingress[i])
    );
  end

  mce_reset_reg u_reset_core (
    .clk       (clk_core),
    .reset_in  (rst_entry),
    .reset_out (rst_core)
  );

  for (genvar b = 0; b < 3; b++) begin : gen_bank_reset
    mce_reset_reg u_reset (
      .clk       (clk_bank[b]),
      .reset_in  (rst_entry),
      .reset_out (rst_bank[b])
    );
  end

  mce_reset_reg u_reset_egress (
    .clk       (clk_egress),
    .reset_in  (rst_entry),
    .reset_out (rst_egress)
  );

  // Configuration reset
  mce_reset_reg u_reset_cfg_entry (
    .clk       (clk_cfg),
    .reset_in  (!cfg_rst_n),
    .reset_out (rst_cfg_entry)
  );

  mce_reset_reg u_reset_csr (
    .clk       (clk_cfg),
    .reset_in  (rst_cfg_entry),
    .reset_out (rst_csr)
  );

  // Wake logic
  assign core_busy = arbiter_busy | fit_busy | packer_busy;

  mce_clock_control u_clock_control (
    .clk             (clk_always),
    .rst_entry       (rst_entry),
    .rst_always      (rst_always),
    .in_tvalid       (in_tvalid),
    .ingress_busy    (ingress_busy),
    .core_busy       (core_busy),
    .ctx_in_use      (ctx_in_use),
    .egress_work     (egress_work),
    .egress_busy     (egress_busy),
    .ingress_enable  (ingress_enable),
    .ingress_running (ingress_running),
    .core_enable     (core_enable),
    .bank_enable     (bank_enable),
    .egress_enable   (egress_enable)
  );

  // Ingress buffers
  for (genvar i = 0; i < 8; i++) begin : gen_ingress
    mce_ingress_buffer #(
      .SOURCE_DEPTH (SOURCE_DEPTH)
    ) u_ingress (
      .clk           (clk_ingress[i]),
      .rst           (rst_ingress[i]),
      .running       (ingress_running[i]),
      .s_tvalid      (in_tvalid[i]),
      .s_tready      (in_tready[i]),
      .s_tdata       (in_tdata[i]),
      .s_tdest       (in_tdest[i]),
      .s_tuser       (in_tuser[i]),
      .s_tlast       (in_tlast[i]),
      .head_valid    (head_valid[i]),
      .head_tail     (head_tail[i]),
      .head_slot     (head_slot[i*5 +: 5]),
      .head_len      (head_len[i*5 +: 5]),
      .head_data     (head_data[i*256 +: 256]),
      .next_valid    (next_valid[i]),
      .next_tail     (next_tail[i]),
      .second_valid  (second_valid[i]),
      .second_slot   (second_slot[i*5 +: 5]),
      .next_data     (next_data[i*256 +: 256]),
      .pop_beats     (pop_beats[i*2 +: 2]),
      .owes_head     (owes_head[i]),
      .owes_current  (owes_current[i]),
      .busy          (ingress_busy[i]),
      .evt_truncated (evt_truncated[i]),
      .evt_overlong  (evt_overlong[i])
    );
  end

  // Arbiter
  mce_arbiter u_arbiter (
    .clk            (clk_core),
    .rst            (rst_core),
    .head_valid     (head_valid),
    .head_tail      (head_tail),
    .head_slot      (head_slot),
    .head_len       (head_len),
    .head_data      (head_data),
    .next_valid     (next_valid),
    .next_tail      (next_tail),
    .second_valid   (second_valid),
    .second_slot    (second_slot),
    .next_data      (next_data),
    .pop_beats      (pop_beats),
    .owes_head      (owes_head),
    .owes_current   (owes_current),
    .cfg_mtu_words  (cfg_mtu_words),
    .cfg_thr_words  (cfg_thr_words),
    .ctx_closed     (ctx_closed),
    .ctx_queued     (ctx_queued),
    .ctx_free_valid (ctx_free_valid),
    .check_slot     (check_slot),
    .check_live     (check_live),
    .free_count     (free_count),
    .stall          (stall),
    .fr_placed      (fr_placed),
    .fr_ctx         (fr_ctx),
    .fr_offset      (fr_offset),
    .a_valid        (a_valid),
    .a_first        (a_first),
    .a_slot         (a_slot),
    .a_slot_next    (a_slot_next),
    .a_length       (a_length),
    .a_words        (a_words),
    .a_ctx          (a_ctx),
    .a_offset       (a_offset),
    .a_fit_limit_next (a_fit_limit_next),
    .a_thr_limit    (a_thr_limit),
    .a_data         (a_data),
    .wanting        (wanting),
    .ctx_owed       (ctx_owed),
    .record_open    (record_open),
    .record_ctx     (record_ctx),
    .record_row     (record_row),
    .busy           (arbiter_busy)
  );

  // Fit table
  mce_fit_table u_fit_table (
    .clk                 (clk_core),
    .rst                 (rst_core),
    .a_valid             (a_valid),
    .a_first             (a_first),
    .a_slot              (a_slot),
    .a_slot_next         (a_slot_next),
    .a_length            (a_length),
    .a_words             (a_words),
    .a_ctx               (a_ctx),
    .a_offset            (a_offset),
    .a_fit_limit_next    (a_fit_limit_next),
    .a_thr_limit         (a_thr_limit),
    .a_data              (a_data),
    .stall               (stall),
    .cfg_thr_words       (cfg_thr_words),
    .cfg_timeout         (cfg_timeout),
    .now                 (now),
    .fr_placed           (fr_placed),
    .fr_ctx              (fr_ctx),
    .fr_offset           (fr_offset),
    .ctx_closed          (ctx_closed),
    .ctx_queued          (ctx_queued),
    .f_valid             (f_valid),
    .f_ctx               (f_ctx),
    .f_group             (f_group),
    .f_bank              (f_bank),
    .f_offset            (f_offset),
    .f_words             (f_words),
    .f_data              (f_data),
    .wr_valid            (wr_valid),
    .wr_ctx              (wr_ctx),
    .wr_words            (wr_words),
    .cq_valid            (cq_valid),
    .cq_head             (cq_head),
    .cq_ctx              (cq_ctx),
    .cq_group            (cq_group),
    .cq_bank             (cq_bank),
    .cq_fill             (cq_fill),
    .cq_slot             (cq_slot),
    .cq_records          (cq_records),
    .cq_reason           (cq_reason),
    .cq_close_time       (cq_close_time),
    .cq_pop              (cq_pop),
    .ctx_owed            (ctx_owed),
    .ctx_free_valid      (ctx_free_valid),
    .ctx_free_ctx        (ctx_free_ctx),
    .wanting             (wanting),
    .egress_low          (egress_low),
    .check_slot          (check_slot),
    .check_live          (check_live),
    .free_count          (free_count),
    .evt_record          (evt_record),
    .evt_close_threshold (evt_close_threshold),
    .evt_close_timeout   (evt_close_timeout),
    .evt_close_demand    (evt_close_demand),
    .ctx_in_use          (ctx_in_use),
    .ctx_in_use_count    (ctx_in_use_count),
    .egress_work         (egress_work),
    .busy                (fit_busy)
  );

  // Packer
  mce_packer u_packer (
    .clk           (clk_core),
    .rst           (rst_core),
    .f_valid       (f_valid),
    .f_ctx         (f_ctx),
    .f_group       (f_group),
    .f_bank        (f_bank),
    .f_offset      (f_offset),
    .f_words       (f_words),
    .f_data        (f_data),
    .pb_hold_ready (pb_hold_ready),
    .pk_load       (pk_load),
    .pk_addr       (pk_addr),
    .pk_mask       (pk_mask),
    .pk_data       (pk_data),
    .pk_ctx        (pk_ctx),
    .pk_words      (pk_words),
    .pk_held       (pk_held),
    .pk_held_addr  (pk_held_addr),
    .pk_held_ctx   (pk_held_ctx),
    .pk_first_direct (pk_first_direct),
    .stall         (stall),
    .busy          (packer_busy)
  );

  // Payload buffer
  mce_payload_buffer u_payload_buffer (
    .bank_clk      (clk_bank),
    .bank_rst      (rst_bank),
    .pk_load       (pk_load),
    .pk_addr       (pk_addr),
    .pk_mask       (pk_mask),
    .pk_data       (pk_data),
    .pk_ctx        (pk_ctx),
    .pk_words      (pk_words),
    .pb_hold_ready (pb_hold_ready),
    .hold_valid    (hold_valid),
    .wr_valid      (wr_valid),
    .wr_ctx        (wr_ctx),
    .wr_words      (wr_words),
    .hold_addr     (hold_addr),
    .rd_hit        (rd_hit),
    .rd_addr       (rd_addr),
    .rd_select     (rd_select),
    .rd_data       (rd_data)
  );

  // Rows still owed: the record in progress of each source, the later chunk
  // in the A register, the chunk in the F register, the rows waiting in the
  // P registers and the held rows that are not written in this cycle
  assign owed_valid = {hold_valid & ~wr_valid, pk_held, f_valid, a_valid && !a_first, record_open};

  // Places that still owe their words after this edge. A row that enters
  // or stays in a holding register at this edge is written in the next
  // cycle unless egress reads its bank then, which egress never does for
  // the row it compares.
  assign owed_next = {3'b000, pk_held & ~pb_hold_ready, f_valid && !pk_first_direct, a_valid && !a_first,
                      record_open};
  assign owed_ctx = {wr_ctx, pk_held_ctx, f_ctx, a_ctx, record_ctx};
  assign owed_row = {hold_addr[16 +: 5], hold_addr[8 +: 5], hold_addr[0 +: 5], pk_held_addr[16 +: 5],
                     pk_held_addr[8 +: 5], pk_held_addr[0 +: 5], f_offset[6:2], a_offset[6:2], record_row};
  assign owed_group = {hold_addr[21 +: 3], hold_addr[13 +: 3], hold_addr[5 +: 3], pk_held_addr[21 +: 3],
                       pk_held_addr[13 +: 3], pk_held_addr[5 +: 3]};

  // Egress
  mce_egress u_egress (
    .clk            (clk_egress),
    .rst            (rst_egress),
    .running        (egress_enable),
    .cq_valid       (cq_valid),
    .cq_head        (cq_head),
    .cq_ctx         (cq_ctx),
    .cq_group       (cq_group),
    .cq_bank        (cq_bank),
    .cq_fill        (cq_fill),
    .cq_slot        (cq_slot),
    .cq_records     (cq_records),
    .cq_reason      (cq_reason),
    .cq_close_time  (cq_close_time),
    .cq_pop         (cq_pop),
    .ctx_free_valid (ctx_free_valid),
    .ctx_free_ctx   (ctx_free_ctx),
    .owed_valid     (owed_valid),
    .owed_next      (owed_next),
    .owed_ctx       (owed_ctx),
    .owed_row       (owed_row),
    .owed_group     (owed_group),
    .rd_hit         (rd_hit),
    .rd_addr        (rd_addr),
    .rd_select      (rd_select),
    .rd_data        (rd_data),
    .out_tvalid     (out_tvalid),
    .out_tready     (out_tready),
    .out_tdata      (out_tdata),
    .out_tkeep      (out_tkeep),
    .out_tlast      (out_tlast),
    .low            (egress_low),
    .busy           (egress_busy),
    .evt_packet     (evt_packet),
    .evt_bytes      (evt_bytes)
  );

  // Configuration copies and close-time counter
  mce_core_config u_core_config (
    .clk           (clk_always),
    .rst_entry     (rst_entry),
    .csr_mtu       (csr_mtu),
    .csr_threshold (csr_threshold),
    .csr_timeout   (csr_timeout),
    .cfg_mtu_words (cfg_mtu_words),
    .cfg_thr_words (cfg_thr_words),
    .cfg_timeout   (cfg_timeout),
    .now           (now)
  );

  // Statistics
  mce_counters u_counters (
    .clk                 (clk_always),
    .rst                 (rst_entry),
    .evt_packet          (evt_packet),
    .evt_bytes           (evt_bytes),
    .evt_record          (evt_record),
    .evt_close_threshold (evt_close_threshold),
    .evt_close_timeout   (evt_close_timeout),
    .evt_close_demand    (evt_close_demand),
    .evt_truncated       (evt_truncated),
    .evt_overlong        (evt_overlong),
    .clear               (counter_clear),
    .ctx_in_use          (ctx_in_use),
    .ctx_in_use_count    (ctx_in_use_count),
    .ingress_busy        (ingress_busy),
    .counters            (counters),
    .status              (status)
  );

  // CSR port
  mce_csr u_csr (
    .clk           (clk_cfg),
    .rst           (rst_csr),
    .csr_awvalid   (csr_awvalid),
    .csr_awready   (csr_awready),
    .csr_awaddr    (csr_awaddr),
    .csr_wvalid    (csr_wvalid),
    .csr_wready    (csr_wready),
    .csr_wdata     (csr_wdata),
    .csr_wstrb     (csr_wstrb),
    .csr_bvalid    (csr_bvalid),
    .csr_bready    (csr_bready),
    .csr_bresp     (csr_bresp),
    .csr_arvalid   (csr_arvalid),
    .csr_arready   (csr_arready),
    .csr_araddr    (csr_araddr),
    .csr_rvalid    (csr_rvalid),
    .csr_rready    (csr_rready),
    .csr_rdata     (csr_rdata),
    .csr_rresp     (csr_rresp),
    .counters      (counters),
    .status        (status),
    .mtu           (csr_mtu),
    .threshold     (csr_threshold),
    .timeout       (csr_timeout),
    .counter_clear (counter_clear)
  );

endmodule
