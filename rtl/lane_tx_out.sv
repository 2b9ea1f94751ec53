// ============================================================================
// lane_tx_out.sv
// Transmit block output with start depth and cell holds
// ============================================================================

module lane_tx_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [5:0]  start_level,

  // Transmit FIFO head, {first, 6'b0, block[65:0]}, and the head cell's
  // {dropped before it, sequence gap}
  input  logic        head_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [72:0] head_entry,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]  head_info,
  input  logic [5:0]  level,
  output logic        pop,

  // Client PCS, transmit
  input  logic        pcs_tx_ready,
  output logic        pcs_tx_valid,
  output logic [65:0] pcs_tx_block,

  output logic        underrun
);

  import ctu_pkg::*;

  localparam int         STAMPS   = 4;
  localparam logic [8:0] LATE_GAP = 9'd10;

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
  // Cell arrivals
  // ------------------------------------------------------------------------
  // Every cell is seven entries with block 0 first, and the FIFO is empty
  // out of reset, so block 0 of the first cell not yet stamped is next_first
  // places from the head. It arrives when the level passes it. Cells released
  // four core cycles apart can pass the synchronizer at one edge, so two are
  // stamped.
  logic [8:0] now;
  logic [5:0] next_first;
  logic       arrive_first;
  logic       arrive_second;
  logic [5:0] arrived_blocks;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now <= 9'd0;
    end else begin
      now <= now + 9'd1;
    end
  end

  assign arrive_first   = (level > next_first);
  assign arrive_second  = ({1'b0, level} > ({1'b0, next_first} + 7'd7));
  assign arrived_blocks = arrive_second ? 6'd14 : (arrive_first ? 6'd7 : 6'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_first <= 6'd0;
    end else begin
      next_first <= next_first + arrived_blocks - {5'd0, pop};
    end
  end

  // ------------------------------------------------------------------------
  // Arrival stamps
  // ------------------------------------------------------------------------
  // One stamp for each cell whose block 0 is in the FIFO. The core side
  // claims 32 places at most, seven for each cell, so four stamps are the
  // most. The pointers carry a lap bit above the index.
  //
  // A stamp is marked old 256 cycles after it was taken, before the counter
  // comes round, so a cell held up behind the client never looks young.
  logic [8:0]        stamp [STAMPS];
  logic [STAMPS-1:0] stamp_old;
  logic [STAMPS-1:0] stamp_late;
  logic [2:0]        stamp_write;
  logic [1:0]        stamp_second;
  logic [2:0]        stamp_read;
  logic              stamps_empty;
  logic              first_sent;

  // A cell is late when it arrives 10 or more cycles after the cell before
  // it, three more than a cell's length on the grid, so arrival jitter never
  // marks it. The first cell after a reset has none before it.
  logic [8:0] last_arrival;
  logic       last_old;
  logic       first_late;

  assign first_late = last_old || ((now - last_arrival) >= LATE_GAP);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_arrival <= 9'd0;
      last_old     <= 1'b1;
    end else if (arrive_first) begin
      last_arrival <= now;
      last_old     <= 1'b0;
    end else if (now == (last_arrival ^ 9'h100)) begin
      last_old     <= 1'b1;
    end
  end

  assign stamp_second = stamp_write[1:0] + 2'd1;
  assign stamps_empty = (stamp_write == stamp_read);
  assign first_sent   = pop && head_entry[72];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stamp_write <= 3'd0;
      stamp_read  <= 3'd0;
    end else begin
      stamp_write <= stamp_write + {1'b0, arrive_second, arrive_first && !arrive_second};
      stamp_read  <= stamp_read + {2'b00, first_sent};
    end
  end

  for (genvar i = 0; i < STAMPS; i++) begin : g_stamp
    always_ff @(posedge clk) begin
      if (arrive_first && (stamp_write[1:0] == 2'(i))) begin
        stamp[i]      <= now;
        stamp_old[i]  <= 1'b0;
        stamp_late[i] <= first_late;
      end else if (arrive_second && (stamp_second == 2'(i))) begin
        stamp[i]      <= now;
        stamp_old[i]  <= 1'b0;
        stamp_late[i] <= 1'b0;
      end else if (now == (stamp[i] ^ 9'h100)) begin
        stamp_old[i] <= 1'b1;
      end
    end
  end

  // Wait of the oldest cell. With no stamp left, a cell arriving now has
  // waited 0 cycles, and a block 0 without a stamp is taken as old.
  logic       head_old;
  logic       head_late;
  logic [8:0] head_wait;
  logic       cell_waiting;

  assign head_old     = stamps_empty ? !arrive_first : stamp_old[stamp_read[1:0]];
  assign head_late    = stamps_empty ? first_late : stamp_late[stamp_read[1:0]];
  assign head_wait    = stamps_empty ? 9'd0 : (now - stamp[stamp_read[1:0]]);
  assign cell_waiting = !stamps_empty || arrive_first;

  // ------------------------------------------------------------------------
  // Start and holds
  // ------------------------------------------------------------------------
  logic       started;
  logic       start;
  logic       slot;
  logic       load;
  logic       depth_reached;
  logic       head_first;
  logic       gap_fill;

  assign depth_reached = head_old || (head_wait >= {4'd0, depth_blocks});

  // The reset term keeps a start level of 0 from counting underruns in reset
  assign start = rst_n && !started &&
                 ((level >= start_level) || (wait_start && cell_waiting && depth_reached));
  assign slot  = rst_n && started && pcs_tx_ready;
  assign load  = start || slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else if (start) begin
      started <= 1'b1;
    end
  end

  // Slots since the last block 0 sent, and the same modulo 7. The count
  // wraps only after 512 slots, by which time the last block 0's arrival
  // stamp is old and the count is not used.
  logic [8:0] since_first;
  logic [2:0] since_phase;
  logic       first_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_first <= 9'd0;
      since_phase <= 3'd0;
      first_seen  <= 1'b0;
    end else if (first_sent) begin
      since_first <= 9'd1;
      since_phase <= 3'd1;
      first_seen  <= 1'b1;
    end else if (load) begin
      since_first <= since_first + 9'd1;
      since_phase <= (since_phase == 3'd6) ? 3'd0 : since_phase + 3'd1;
    end
  end

  // Arrival of the last block 0 sent, and the wait of the run's first one
  logic [8:0] sent_arrival;
  logic       sent_old;
  logic [8:0] run_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_old <= 1'b1;
    end else if (first_sent) begin
      sent_arrival <= now - head_wait;
      sent_old     <= head_old;
    end else if (now == (sent_arrival ^ 9'h100)) begin
      sent_old <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (first_sent && !first_seen) begin
      run_wait <= head_old ? 9'd0 : head_wait;
    end
  end

  // A cell after a sequence gap lost whole cells at the far end, so its
  // block 0 leaves on the multiple of seven slots nearest to its arrival
  // gap, which two arrival stamps give within a slot. A late cell without a
  // gap lost part of a cell and is held to the run's first wait instead.
  // The first cell after a drop at a full FIFO is never held, so the dropped
  // cell's places stay free. The start's own load is never held.
  logic       head_dropped;
  logic       head_gap;
  logic [8:0] arrival_gap;
  logic       gap_known;
  logic       gap_slot;
  logic       pause_hold;
  logic       gap_hold;

  assign head_first   = head_valid && head_entry[72];
  assign head_dropped = head_info[1];
  assign head_gap     = head_info[0];
  assign arrival_gap  = (now - head_wait) - sent_arrival;
  assign gap_known    = first_seen && !sent_old && !head_old;
  assign gap_slot     = (({1'b0, since_first} + 10'd3 >= {1'b0, arrival_gap}) && (since_phase == 3'd0)) ||
                        ({1'b0, since_first} > {1'b0, arrival_gap} + 10'd3);
  assign pause_hold   = first_seen && head_late && !head_old && (head_wait < run_wait);
  assign gap_hold     = gap_known ? !gap_slot : pause_hold;
  assign gap_fill     = slot && head_first && !head_dropped && (head_gap ? gap_hold : pause_hold);

  assign pop      = load && head_valid && !gap_fill;
  assign underrun = load && !head_valid;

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
