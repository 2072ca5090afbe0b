// Packet payload store: three banks of four 64-bit SRAM lanes. Each bank has
// one write holding register, which takes the row that the packer offers at
// an edge where it is ready. The held row moves into the SRAM input registers
// in any cycle in which egress does not read that bank, and the move is
// reported to the fit table as written words. A read takes all four lanes of
// one bank, and its data is selected by the bank that egress read two cycles
// earlier.

module mce_payload_buffer (
  input  logic [2:0]   bank_clk,
  input  logic [2:0]   bank_rst,

  input  logic [2:0]   pk_load,
  input  logic [23:0]  pk_addr,
  input  logic [11:0]  pk_mask,
  input  logic [767:0] pk_data,
  input  logic [14:0]  pk_ctx,
  input  logic [8:0]   pk_words,
  output logic [2:0]   pb_hold_ready,

  output logic [2:0]   hold_valid,
  output logic [2:0]   wr_valid,
  output logic [14:0]  wr_ctx,
  output logic [8:0]   wr_words,
  output logic [23:0]  hold_addr,

  input  logic [2:0]   rd_hit,
  input  logic [7:0]   rd_addr,
  input  logic [1:0]   rd_select,
  output logic [255:0] rd_data
);

  localparam int BANKS = 3;
  localparam int LANES = 4;

  logic [255:0] bank_rdata [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    logic         hold_valid_q;
    logic [7:0]   hold_addr_q;
    logic [3:0]   hold_mask_q;
    logic [255:0] hold_data_q;
    logic [4:0]   hold_ctx_q;
    logic [2:0]   hold_words_q;
    logic         read_here;
    logic         drain;
    logic         load;

    // Egress owns the bank in a cycle in which it reads it
    assign read_here = rd_hit[b];
    assign drain     = hold_valid_q && !read_here;

    assign pb_hold_ready[b] = !hold_valid_q || !read_here;
    assign load             = pk_load[b] && pb_hold_ready[b];

    // Holding register
    always_ff @(posedge bank_clk[b]) begin
      if (bank_rst[b]) begin
        hold_valid_q <= 1'b0;
      end else begin
        hold_valid_q <= load || (hold_valid_q && !drain);
      end
    end

    always_ff @(posedge bank_clk[b]) begin
      if (load) begin
        hold_addr_q  <= pk_addr[b*8 +: 8];
        hold_mask_q  <= pk_mask[b*4 +: 4];
        hold_data_q  <= pk_data[b*256 +: 256];
        hold_ctx_q   <= pk_ctx[b*5 +: 5];
        hold_words_q <= pk_words[b*3 +: 3];
      end
    end

    // Held and written words back to the fit table
    assign hold_valid[b]        = hold_valid_q;
    assign wr_valid[b]          = drain;
    assign wr_ctx[b*5 +: 5]     = hold_ctx_q;
    assign wr_words[b*3 +: 3]   = hold_words_q;
    assign hold_addr[b*8 +: 8]  = hold_addr_q;

    // SRAM lanes
    for (genvar l = 0; l < LANES; l++) begin : gen_lane
      mce_sram u_sram (
        .clk   (bank_clk[b]),
        .rst   (bank_rst[b]),
        .ce    (read_here || (drain && hold_mask_q[l])),
        .we    (!read_here),
        .addr  (read_here ? rd_addr : hold_addr_q),
        .wdata (hold_data_q[l*64 +: 64]),
        .rdata (bank_rdata[b][l*64 +: 64])
      );
    end
  end

  // Read data select, bank 3 does not exist
  always_comb begin
    case (rd_select)
      2'd0:    rd_data = bank_rdata[0];
      2'd1:    rd_data = bank_rdata[1];
      default: rd_data = bank_rdata[2];
    endcase
  end

endmodule
