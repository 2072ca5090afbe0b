// Statistics counters and the STATUS snapshot, in the always-on core domain.
// Events are registered once before they are added, because some of them
// come late in the cycle (the egress handshake follows out_tready). A clear
// request from the CSR port is held for one cfg_clk cycle, so it is turned
// into a single core-cycle pulse here, and an event in that cycle is added
// to the cleared value.

module mce_counters (
  input  logic         clk,
  input  logic         rst,
  input  logic         evt_packet,
  input  logic [10:0]  evt_bytes,
  input  logic         evt_record,
  input  logic [4:0]   evt_close_threshold,
  input  logic [4:0]   evt_close_timeout,
  input  logic [1:0]   evt_close_demand,
  input  logic [7:0]   evt_truncated,
  input  logic [7:0]   evt_overlong,
  input  logic [7:0]   clear,
  input  logic         ctx_in_use,
  input  logic [4:0]   ctx_in_use_count,
  input  logic [7:0]   ingress_busy,
  output logic [255:0] counters,
  output logic [8:0]   status
);

  localparam int COUNT = 8;

  logic        packet_q;
  logic [10:0] bytes_q;
  logic        record_q;
  logic [4:0]  close_threshold_q;
  logic [4:0]  close_timeout_q;
  logic [1:0]  close_demand_q;
  logic [7:0]  truncated_q;
  logic [7:0]  overlong_q;
  logic [7:0]  clear_q;
  logic [7:0]  clear_pulse;
  logic [3:0]  truncated_sum;
  logic [3:0]  overlong_sum;
  logic [31:0] increment [COUNT];
  logic [31:0] count [COUNT];

  // Event capture
  always_ff @(posedge clk) begin
    if (rst) begin
      packet_q          <= 1'b0;
      bytes_q           <= 11'd0;
      record_q          <= 1'b0;
      close_threshold_q <= 5'd0;
      close_timeout_q   <= 5'd0;
      close_demand_q    <= 2'd0;
      truncated_q       <= 8'd0;
      overlong_q        <= 8'd0;
      clear_q           <= 8'd0;
    end else begin
      packet_q          <= evt_packet;
      bytes_q           <= evt_packet ? evt_bytes : 11'd0;
      record_q          <= evt_record;
      close_threshold_q <= evt_close_threshold;
      close_timeout_q   <= evt_close_timeout;
      close_demand_q    <= evt_close_demand;
      truncated_q       <= evt_truncated;
      overlong_q        <= evt_overlong;
      clear_q           <= clear;
    end
  end

  // Clear edge detect
  assign clear_pulse = clear & ~clear_q;

  // Port event sums
  always_comb begin
    truncated_sum = 4'd0;
    overlong_sum  = 4'd0;
    for (int i = 0; i < 8; i++) begin
      truncated_sum = truncated_sum + {3'd0, truncated_q[i]};
      overlong_sum  = overlong_sum + {3'd0, overlong_q[i]};
    end
  end

  // Increments in register map order
  assign increment[0] = {31'd0, packet_q};
  assign increment[1] = {21'd0, bytes_q};
  assign increment[2] = {31'd0, record_q};
  assign increment[3] = {27'd0, close_threshold_q};
  assign increment[4] = {27'd0, close_timeout_q};
  assign increment[5] = {30'd0, close_demand_q};
  assign increment[6] = {28'd0, truncated_sum};
  assign increment[7] = {28'd0, overlong_sum};

  // Counters
  // Each counter is split into 16-bit halves with the carry between them
  // registered, so no carry runs through all 32 bits in one cycle. The upper
  // half keeps its value plus one in a second register, and the read value
  // takes that one while a carry is pending. A read therefore sees the exact
  // count of the last edge through a multiplexer, without an adder.
  for (genvar k = 0; k < COUNT; k++) begin : gen_count
    logic [15:0] low_q;
    logic [15:0] high_q;
    logic [15:0] high_plus_q;
    logic        carry_q;
    logic [15:0] low_sum;
    logic        low_carry;

    assign {low_carry, low_sum} = {1'b0, low_q} + {1'b0, increment[k][15:0]};

    always_ff @(posedge clk) begin
      if (rst) begin
        low_q       <= 16'd0;
        carry_q     <= 1'b0;
        high_q      <= 16'd0;
        high_plus_q <= 16'd1;
      end else if (clear_pulse[k]) begin
        low_q       <= increment[k][15:0];
        carry_q     <= 1'b0;
        high_q      <= 16'd0;
        high_plus_q <= 16'd1;
      end else begin
        low_q   <= low_sum;
        carry_q <= low_carry;
        if (carry_q) begin
          high_q      <= high_plus_q;
          high_plus_q <= high_plus_q + 16'd1;
        end
      end
    end

    assign count[k] = {carry_q ? high_plus_q : high_q, low_q};
    assign counters[k*32 +: 32] = count[k];
  end

  // STATUS snapshot
  // The count and the idle bit both describe the cycle before the edge.
  always_ff @(posedge clk) begin
    if (rst) begin
      status <= 9'd0;
    end else begin
      status <= {!ctx_in_use && !(|ingress_busy), 3'd0, ctx_in_use_count};
    end
  end

endmodule
