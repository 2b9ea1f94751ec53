// ============================================================================
// lane_tx_out.sv
// Transmit block output with start depth and cell holds
// ============================================================================

module lane_tx_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [5:0]  start_level,
  input  logic [14:0] period,

  // Transmit FIFO head, {first, 6'b0, block[65:0]}, and the head cell's
  // {long, release step}
  input  logic        head_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [72:0] head_entry,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0] head_info,
  input  logic [5:0]  level,
  output logic        pop,

  // Client PCS, transmit
  input  logic        pcs_tx_ready,
  output logic        pcs_tx_valid,
  output logic [65:0] pcs_tx_block,

  output logic        underrun
);

  import ctu_pkg::*;

  // ------------------------------------------------------------------------
  // Start depth
  // ------------------------------------------------------------------------
  // Depth in whole cells, 7 floor((S - 1) / 7) blocks
  logic [1:0] depth_cells;
  logic [4:0] depth_blocks;
  logic       wait_start;

  always_comb begin
    if (start_level <= 6'd7) begin
      depth_cells = 2'd0;
    end else if (start_level <= 6'd14) begin
      depth_cells = 2'd1;
    end else if (start_level <= 6'd21) begin
      depth_cells = 2'd2;
    end else begin
      depth_cells = 2'd3;
    end
  end

  assign depth_blocks = {depth_cells, 3'b000} - {3'b000, depth_cells};
  assign wait_start   = (start_level != 6'd0) && (start_level <= 6'd28);

  // ------------------------------------------------------------------------
  // Arrival of the first cell
  // ------------------------------------------------------------------------
  // Nothing leaves the FIFO before the start, so the oldest cell is the
  // first one to arrive. Its stamp is marked old 256 cycles after it was
  // taken, before the counter comes round.
  logic [8:0] now;
  logic [8:0] first_arrival;
  logic       first_stamped;
  logic       first_old;
  logic [8:0] first_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now <= 9'd0;
    end else begin
      now <= now + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_stamped <= 1'b0;
      first_old     <= 1'b0;
    end else if (head_valid && !first_stamped) begin
      first_stamped <= 1'b1;
    end else if (first_stamped && (now == (first_arrival ^ 9'h100))) begin
      first_old <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (head_valid && !first_stamped) begin
      first_arrival <= now;
    end
  end

  assign first_wait = first_stamped ? (now - first_arrival) : 9'd0;

  // ------------------------------------------------------------------------
  // Start
  // ------------------------------------------------------------------------
  logic started;
  logic start;
  logic slot;
  logic load;
  logic depth_reached;

  assign depth_reached = first_old || (first_wait >= {4'd0, depth_blocks});

  // The reset term keeps a start level of 0 from counting underruns in reset
  assign start = rst_n && !started &&
                 ((level >= start_level) || (wait_start && head_valid && depth_reached));
  assign slot  = rst_n && started && pcs_tx_ready;
  assign load  = start || slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else if (start) begin
      started <= 1'b1;
    end
  end

  // ------------------------------------------------------------------------
  // Cell holds
  // ------------------------------------------------------------------------
  // Block 0 of a cell leaves on the slot nearest to its release step after a
  // reference, so client time lost or paused at the far end keeps its length
  // in whole blocks. elapsed is (slots since the last block 0 + 1/2) periods
  // less that block 0's lag, in 256ths of a sixteenth of a ns, and
  // saturates. The lag of a block 0 that its step placed is 15/16 of its
  // release's deviation from its slot, so the reference moves a sixteenth
  // of the way toward each release and follows their mean: the spread of
  // single releases and slow offset slews hold nothing. The first block 0
  // after a reset, one with a long or unknown step, one sent while the
  // period was unknown as the block 0 before it left, and one that leaves a
  // period or more past its step restart the reference on themselves, with
  // a lag of -P/8, as if they were released P/8 late. After a long step
  // block 0 is held as at a start, until the FIFO holds S blocks or it has
  // been held for the start depth.
  localparam logic [22:0] ELAPSED_MAX = '1;

  logic        head_first;
  logic        first_seen;
  logic        sent_first;
  logic [22:0] step_due;
  logic [22:0] elapsed;
  logic [23:0] elapsed_next;
  logic        elapsed_known;
  logic [23:0] past;
  logic        follows;
  logic [14:0] past_kept;
  logic [15:0] restart_add;
  logic [15:0] follow_add;
  logic [16:0] elapsed_sent;
  logic [4:0]  held;
  logic        long_hold;
  logic        step_hold;
  logic        hold;
  logic        gap_fill;

  assign head_first   = head_valid && head_entry[72];
  assign step_due     = {head_info[14:0], 8'd0};
  assign elapsed_next = {1'b0, elapsed} + {9'd0, period};
  assign past         = {1'b0, elapsed} - {1'b0, step_due};
  assign long_hold    = (level < start_level) && (held < depth_blocks);
  assign step_hold    = elapsed_known && past[23];
  assign hold         = first_seen && (head_info[15] ? long_hold : step_hold);
  assign gap_fill     = slot && head_first && hold;

  // past is (n + 1/2) P less the step and the last lag, for a block 0 that
  // leaves n slots after the last one: below one period where the step
  // placed the block 0, and more where the FIFO or the cell's arrival kept
  // it later. The new elapsed is 3/2 P less the new lag, 15/16 (P/2 - past)
  // or -P/8.
  assign follows      = first_seen && elapsed_known && !head_info[15] &&
                        (past[23:15] == 9'd0) && (past[14:0] < period);
  assign past_kept    = past[14:0] - {4'd0, past[14:4]};
  assign restart_add  = {2'b00, period[14:1]} + {4'd0, period[14:3]};
  assign follow_add   = {1'b0, past_kept} + {6'd0, period[14:5]};
  assign elapsed_sent = {2'b00, period} + (follows ? {1'b0, follow_add} : {1'b0, restart_add});

  assign pop        = load && head_valid && !gap_fill;
  assign underrun   = load && !head_valid;
  assign sent_first = pop && head_entry[72];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_seen <= 1'b0;
    end else if (sent_first) begin
      first_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (sent_first) begin
      elapsed       <= {6'd0, elapsed_sent};
      elapsed_known <= (period != 15'd0);
      held          <= 5'd0;
    end else if (load) begin
      elapsed <= elapsed_next[23] ? ELAPSED_MAX : elapsed_next[22:0];
      if (gap_fill && (held != 5'd31)) begin
        held <= held + 5'd1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Output register
  // ------------------------------------------------------------------------
  assign pcs_tx_valid = started;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pcs_tx_block <= FILLER_BLOCK;
    end else if (load) begin
      pcs_tx_block <= pop ? head_entry[65:0] : FILLER_BLOCK;
    end
  end

endmodule
