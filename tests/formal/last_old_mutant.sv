// ============================================================================
// last_old_mutant.sv
// Transmit output against its last_old mutant
// ============================================================================

// Two copies of lane_tx_out on the same inputs. The script changes u_mutant's
// copy of 'now == (last_arrival ^ 9'h100)', which sets last_old, so that bit
// 3 of now is inverted there. Every input is free, the reset too, so the
// copies see all that the transmit FIFO, the start level crossing and the
// PCS can give.
module last_old_mutant (
  input logic        clk,
  input logic        rst_n,
  input logic [5:0]  start_level,
  input logic        head_valid,
  input logic [72:0] head_entry,
  input logic [1:0]  head_info,
  input logic [5:0]  level,
  input logic        pcs_tx_ready
);

  // ------------------------------------------------------------------------
  // Original and mutant
  // ------------------------------------------------------------------------
  logic        pop_original;
  logic        valid_original;
  logic [65:0] block_original;
  logic        underrun_original;
  logic        pop_mutant;
  logic        valid_mutant;
  logic [65:0] block_mutant;
  logic        underrun_mutant;

  lane_tx_out u_original (
    .clk          (clk),
    .rst_n        (rst_n),
    .start_level  (start_level),
    .head_valid   (head_valid),
    .head_entry   (head_entry),
    .head_info    (head_info),
    .level        (level),
    .pop          (pop_original),
    .pcs_tx_ready (pcs_tx_ready),
    .pcs_tx_valid (valid_original),
    .pcs_tx_block (block_original),
    .underrun     (underrun_original)
  );

  lane_tx_out u_mutant (
    .clk          (clk),
    .rst_n        (rst_n),
    .start_level  (start_level),
    .head_valid   (head_valid),
    .head_entry   (head_entry),
    .head_info    (head_info),
    .level        (level),
    .pop          (pop_mutant),
    .pcs_tx_ready (pcs_tx_ready),
    .pcs_tx_valid (valid_mutant),
    .pcs_tx_block (block_mutant),
    .underrun     (underrun_mutant)
  );

  // ------------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------------
  // Every output and every register but last_old is the same in both
  // copies. The two last_old differ only from 249 to 256 cycles after an
  // arrival with bit 3 of last_arrival at 1, where the mutant's is 1, and
  // from 257 to 264 cycles after one with that bit at 0, where the
  // original's is 1. Each last_old at 0 also bounds the cycles since the last arrival.
  // Together these checks are inductive, where the outputs alone are not.
  // The script ties check_state to 0 in the early task, which compares the
  // outputs alone.
  logic       check_state;
  logic       outputs_same;
  logic       registers_same;
  logic [8:0] since;
  logic       lap_three;
  logic       ages_bound;

  assign outputs_same = (pop_mutant == pop_original) && (valid_mutant == valid_original) &&
                        (block_mutant == block_original) && (underrun_mutant == underrun_original);

  assign registers_same = (u_mutant.now == u_original.now) &&
                          (u_mutant.next_first == u_original.next_first) &&
                          (u_mutant.last_arrival == u_original.last_arrival) &&
                          (u_mutant.stamp[0] == u_original.stamp[0]) &&
                          (u_mutant.stamp[1] == u_original.stamp[1]) &&
                          (u_mutant.stamp[2] == u_original.stamp[2]) &&
                          (u_mutant.stamp[3] == u_original.stamp[3]) &&
                          (u_mutant.stamp_old == u_original.stamp_old) &&
                          (u_mutant.stamp_late == u_original.stamp_late) &&
                          (u_mutant.stamp_write == u_original.stamp_write) &&
                          (u_mutant.stamp_read == u_original.stamp_read) &&
                          (u_mutant.started == u_original.started) &&
                          (u_mutant.since_first == u_original.since_first) &&
                          (u_mutant.since_phase == u_original.since_phase) &&
                          (u_mutant.first_seen == u_original.first_seen) &&
                          (u_mutant.sent_arrival == u_original.sent_arrival) &&
                          (u_mutant.sent_old == u_original.sent_old) &&
                          (u_mutant.run_wait == u_original.run_wait) &&
                          (u_mutant.pcs_tx_block == u_original.pcs_tx_block);

  assign since      = u_original.now - u_original.last_arrival;
  assign lap_three  = u_original.last_arrival[3];
  assign ages_bound = (u_original.last_old || since <= 9'd256) &&
                      (u_mutant.last_old || since <= (lap_three ? 9'd248 : 9'd264)) &&
                      ((u_mutant.last_old == u_original.last_old) ||
                       (lap_three && u_mutant.last_old && since >= 9'd249 && since <= 9'd256) ||
                       (!lap_three && u_original.last_old && since >= 9'd257 && since <= 9'd264));

  always @* begin
    assert (outputs_same && (!check_state || (registers_same && ages_bound)));
  end

  // ------------------------------------------------------------------------
  // Reach
  // ------------------------------------------------------------------------
  // After a reset last_old alone makes the first cell late when it comes
  // within 10 cycles, and a late cell may be held. The window where the two
  // last_old differ lies more than 248 cycles deep, beyond what the solver
  // covers in reasonable time.
  always @* begin
    cover (u_mutant.arrive_first && u_mutant.last_old && since < 9'd10);
    cover (u_original.gap_fill && u_original.head_late && !u_original.head_gap);
  end

endmodule
