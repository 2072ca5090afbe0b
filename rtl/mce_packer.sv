// Packer: rotates a chunk to its word offset and hands its rows to the banks.
// Row r of context 3g + m sits in bank (m + r) mod 3 at address {g, r}, so
// the up to three rows of a chunk always fall in different banks. A row whose
// bank holding register cannot take it waits in that bank's P register, and
// the stage stalls while a P row is still waiting at the end of the cycle.
module mce_packer (
  input  logic         clk,
  input  logic         rst,

  input  logic         f_valid,
  input  logic [4:0]   f_ctx,
  input  logic [2:0]   f_group,
  input  logic [1:0]   f_bank,
  input  logic [6:0]   f_offset,
  input  logic [3:0]   f_words,
  input  logic [511:0] f_data,

  input  logic [2:0]   pb_hold_ready,
  output logic [2:0]   pk_load,
  output logic [23:0]  pk_addr,
  output logic [11:0]  pk_mask,
  output logic [767:0] pk_data,
  output logic [14:0]  pk_ctx,
  output logic [8:0]   pk_words,
  output logic [2:0]   pk_held,
  output logic [23:0]  pk_held_addr,
  output logic [14:0]  pk_held_ctx,
  output logic         pk_first_direct,

  output logic         stall,
  output logic         busy
);

  localparam int BANKS = 3;
  localparam int LANES = 4;
  localparam int SPAN = BANKS * LANES;

  // Rotation to the write offset
  logic [1:0]      shift;
  logic [4:0]      first_row;
  logic [63:0]     rotated [SPAN];
  logic [SPAN-1:0] placed;

  assign shift = f_offset[1:0];
  assign first_row = f_offset[6:2];

  always_comb begin
    for (int p = 0; p < SPAN; p++) begin
      rotated[p] = 64'd0;
      placed[p] = 1'b0;
      for (int s = 0; s < LANES; s++) begin
        if ((shift == 2'(s)) && (p >= s) && (p - s < 8)) begin
          rotated[p] = f_data[(p - s) * 64 +: 64];
          placed[p] = 4'(p - s) < f_words;
        end
      end
    end
  end

  // Rows of the chunk
  logic [3:0] row_mask [BANKS];
  logic [2:0] row_words [BANKS];

  function automatic logic [2:0] count_lanes(input logic [3:0] mask);
    return {2'b00, mask[0]} + {2'b00, mask[1]} + {2'b00, mask[2]} + {2'b00, mask[3]};
  endfunction

  always_comb begin
    for (int j = 0; j < BANKS; j++) begin
      row_mask[j] = placed[j*LANES +: LANES];
      row_words[j] = count_lanes(row_mask[j]);
    end
  end

  // Bank of each row
  logic [1:0] row_zero_bank;
  logic [1:0] bank_row [BANKS];

  function automatic logic [1:0] mod_three(input logic [4:0] value);
    return 2'(value % 5'd3);
  endfunction

  assign row_zero_bank = mod_three({3'b000, f_bank} + {3'b000, mod_three(first_row)});

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_row[b] = mod_three(5'(b) + 5'd3 - {3'b000, row_zero_bank});
    end
  end

  // New row for each bank
  logic [BANKS-1:0] new_valid;
  logic [7:0]       new_addr [BANKS];
  logic [3:0]       new_mask [BANKS];
  logic [255:0]     new_data [BANKS];
  logic [2:0]       new_words [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      new_mask[b] = 4'd0;
      new_words[b] = 3'd0;
      new_data[b] = 256'd0;
      new_addr[b] = 8'd0;
      for (int j = 0; j < BANKS; j++) begin
        if (bank_row[b] == 2'(j)) begin
          new_mask[b] = row_mask[j];
          new_words[b] = row_words[j];
          new_addr[b] = {f_group, first_row + 5'(j)};
          for (int l = 0; l < LANES; l++) begin
            new_data[b][l*64 +: 64] = rotated[j*LANES + l];
          end
        end
      end
      new_valid[b] = f_valid && (new_mask[b] != 4'd0);
    end
  end

  // P registers
  logic [BANKS-1:0] p_valid;
  logic [7:0]       p_addr [BANKS];
  logic [3:0]       p_mask [BANKS];
  logic [255:0]     p_data [BANKS];
  logic [4:0]       p_ctx [BANKS];
  logic [2:0]       p_words [BANKS];
  logic [BANKS-1:0] offer_new;
  logic [BANKS-1:0] keep_new;

  assign stall = |(p_valid & ~pb_hold_ready);
  assign offer_new = stall ? '0 : new_valid;
  assign keep_new = offer_new & (p_valid | ~pb_hold_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      p_valid <= '0;
    end else if (stall) begin
      p_valid <= p_valid & ~pb_hold_ready;
    end else begin
      p_valid <= keep_new;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (keep_new[b]) begin
        p_addr[b] <= new_addr[b];
        p_mask[b] <= new_mask[b];
        p_data[b] <= new_data[b];
        p_ctx[b] <= f_ctx;
        p_words[b] <= new_words[b];
      end
    end
  end

  // Rows offered to the holding registers
  for (genvar b = 0; b < BANKS; b++) begin : g_offer
    assign pk_load[b] = p_valid[b] || offer_new[b];
    assign pk_addr[b*8 +: 8] = p_valid[b] ? p_addr[b] : new_addr[b];
    assign pk_mask[b*4 +: 4] = p_valid[b] ? p_mask[b] : new_mask[b];
    assign pk_data[b*256 +: 256] = p_valid[b] ? p_data[b] : new_data[b];
    assign pk_ctx[b*5 +: 5] = p_valid[b] ? p_ctx[b] : f_ctx;
    assign pk_words[b*3 +: 3] = p_valid[b] ? p_words[b] : new_words[b];
  end

  // Rows waiting in the P registers, straight from the registers
  for (genvar b = 0; b < BANKS; b++) begin : g_held
    assign pk_held_addr[b*8 +: 8] = p_addr[b];
    assign pk_held_ctx[b*5 +: 5] = p_ctx[b];
  end

  assign pk_held = p_valid;

  // The first row of the chunk goes straight into its holding register
  assign pk_first_direct = offer_new[row_zero_bank] && !keep_new[row_zero_bank];

  assign busy = |p_valid;

endmodule
