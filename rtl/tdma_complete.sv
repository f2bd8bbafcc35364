// ===========================================================================
// tdma_complete.sv : completion slots and round-robin output
// ===========================================================================

module tdma_complete
  import tdma_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   pin_rst_n,

  input  logic [NUM_CHANNELS-1:0]                channel_cpl_valid,
  input  logic [NUM_CHANNELS-1:0][TAG_WIDTH-1:0] channel_cpl_tag,
  input  logic [NUM_CHANNELS-1:0][1:0]           channel_cpl_status,
  output logic [NUM_CHANNELS-1:0]                cpl_credit,

  output logic                                   cpl_valid,
  input  logic                                   cpl_ready,
  output logic [2:0]                             cpl_channel,
  output logic [TAG_WIDTH-1:0]                   cpl_tag,
  output logic [1:0]                             cpl_status,

  output logic                                   cpl_sent,
  output logic                                   cpl_sent_error
);

  // ---- slots ------------------------------------------------------------

  // A grant takes effect on the slots one edge late, so that cpl_ready
  // reaches only the flops beside the completion pins. granted_last marks
  // that the last edge loaded the output register, with the slot of
  // winner_last, and the arbiter applies that grant before it looks again.
  logic [NUM_CHANNELS-1:0]                slot_valid;
  logic [NUM_CHANNELS-1:0][TAG_WIDTH-1:0] slot_tag;
  logic [NUM_CHANNELS-1:0][1:0]           slot_status;
  logic [NUM_CHANNELS-1:0]                slot_waiting;
  logic                                   granted_last;
  logic [2:0]                             winner_last;
  logic [2:0]                             last_grant;
  logic [2:0]                             grant_after;

  // Each pointer mask has a bit set for every slot at or after the
  // pointer. Slot 7 is at or after every pointer, so bits 0 to 6 are stored.
  logic [NUM_CHANNELS-2:0]                winner_onward;
  logic [NUM_CHANNELS-2:0]                last_grant_onward;
  logic [NUM_CHANNELS-1:0]                grant_onward;
  logic [NUM_CHANNELS-1:0]                winner_taken;

  always_ff @(posedge clk) begin
    for (int ch = 0; ch < NUM_CHANNELS; ch++) begin
      if (channel_cpl_valid[ch]) begin
        slot_tag[ch]    <= channel_cpl_tag[ch];
        slot_status[ch] <= channel_cpl_status[ch];
      end
    end
  end

  assign grant_after  = granted_last ? winner_last : last_grant;
  assign grant_onward = {1'b1, granted_last ? winner_onward : last_grant_onward};

  // Slot of the last grant
  always_comb begin
    for (int ch = 0; ch < NUM_CHANNELS; ch++) begin
      winner_taken[ch] = granted_last & grant_onward[ch];
      if (ch > 0) begin
        winner_taken[ch] = winner_taken[ch] & !grant_onward[ch-1];
      end
    end
  end

  assign slot_waiting = slot_valid & ~winner_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      last_grant <= 3'(NUM_CHANNELS - 1);
    end else begin
      slot_valid <= slot_waiting | channel_cpl_valid;
      last_grant <= grant_after;
    end
  end

  // ---- round-robin arbiter ----------------------------------------------

  // The pointer reaches the search as a mask, selected by granted_last at
  // its input, so that no decode, rotation or binary select lies between
  // winner_last and the output register (top flow 14). The first waiting
  // slot after the pointer wins, else the first from slot 0.
  //
  // The wrap search sees every slot from the pointer on as set. It counts
  // only when no slot after the pointer waits, so it ends on the first
  // waiting slot below the pointer, else on the pointer itself, which is
  // grant_after for an empty search. Both searches read slot_valid, since
  // the pointer's own slot is the only one where it differs from
  // slot_waiting.
  localparam int PAYLOAD_BITS = 3 + TAG_WIDTH + 2;

  logic [NUM_CHANNELS-1:0]            ahead;
  logic [NUM_CHANNELS-1:0]            wrap;
  logic [NUM_CHANNELS-1:0]            ahead_below;
  logic [NUM_CHANNELS-1:0]            wrap_below;
  logic                               any_ahead;
  logic [NUM_CHANNELS-1:0]            winner_onehot;
  logic [2:0]                         winner;
  (* keep *) logic                    any_slot;
  (* keep *) logic [PAYLOAD_BITS-1:0] granted;
  logic                               output_free;
  logic                               handshake;

  assign ahead     = slot_valid & {grant_onward[NUM_CHANNELS-2:0], 1'b0};
  assign wrap      = slot_valid | grant_onward;
  assign any_ahead = |ahead;
  assign any_slot  = |slot_waiting;

  always_comb begin
    for (int ch = 0; ch < NUM_CHANNELS; ch++) begin
      ahead_below[ch] = |(ahead & NUM_CHANNELS'((1 << ch) - 1));
      wrap_below[ch]  = |(wrap & NUM_CHANNELS'((1 << ch) - 1));
    end
  end

  assign winner_onehot = any_ahead ? (ahead & ~ahead_below) : (wrap & ~wrap_below);

  // The arbiter's result is kept as nets, so that each output flop takes
  // it through one select gate steered by cpl_ready.
  always_comb begin
    winner  = '0;
    granted = '0;
    for (int ch = 0; ch < NUM_CHANNELS; ch++) begin
      if (winner_onehot[ch]) begin
        winner  = winner | 3'(ch);
        granted = granted | {3'(ch), slot_tag[ch], slot_status[ch]};
      end
    end
  end

  always_ff @(posedge clk) begin
    winner_last <= winner;
  end

  // The masks are decoded from the binary grants rather than taken from
  // the search, so that the equivalence proof, which pairs signals by
  // name, sees each mask as a function of a paired signal one edge earlier.
  always_ff @(posedge clk) begin
    for (int ch = 0; ch < NUM_CHANNELS - 1; ch++) begin
      winner_onward[ch] <= 3'(ch) >= winner;
      if (!rst_n) begin
        last_grant_onward[ch] <= 1'b0;
      end else begin
        last_grant_onward[ch] <= 3'(ch) >= grant_after;
      end
    end
  end

  // ---- output register --------------------------------------------------

  assign handshake   = cpl_valid & cpl_ready;
  assign output_free = !cpl_valid | cpl_ready;

  // Cleared from the pin so that the edge that first samples rst_n low
  // offers nothing.
  always_ff @(posedge clk) begin
    if (!pin_rst_n || !rst_n) begin
      cpl_valid <= 1'b0;
    end else if (output_free) begin
      cpl_valid <= any_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted_last <= 1'b0;
    end else begin
      granted_last <= output_free & any_slot;
    end
  end

  // The payload follows the arbiter whenever the output is free. It only
  // counts under cpl_valid.
  always_ff @(posedge clk) begin
    if (output_free) begin
      {cpl_channel, cpl_tag, cpl_status} <= granted;
    end
  end

  // ---- credits and counts -----------------------------------------------

  // A slot is free again once the output register holds its completion, so
  // its credit leaves from the slot side and cpl_ready reaches only the
  // flops beside the completion pins.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_credit     <= '0;
      cpl_sent       <= 1'b0;
      cpl_sent_error <= 1'b0;
    end else begin
      cpl_credit     <= winner_taken;
      cpl_sent       <= handshake;
      cpl_sent_error <= handshake & (cpl_status != 2'b00);
    end
  end

  // ---- checks -----------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(|(channel_cpl_valid & slot_waiting)))
        else $error("complete: channel completion without credit");
    end
  end

endmodule
