// ============================================================================
// lane_tx_unpack.sv
// Released cells unpacked into the transmit FIFO
// ============================================================================

module lane_tx_unpack (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Released cells, pin registered
  input  logic         egr_valid,
  input  logic         egr_first,
  input  logic [127:0] egr_data,

  // Transmit FIFO, entries of {first, 6'b0, block[65:0]}
  input  logic         cell_fits,
  input  logic         read_reset,
  output logic         cell_reserve,
  output logic         write_low,
  output logic         write_high,
  output logic [72:0]  entry_low,
  output logic [72:0]  entry_high,
  output logic [1:0]   cell_info,

  // Events
  output logic         tx_overflow,
  output logic         seq_gap
);

  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // ------------------------------------------------------------------------
  // Cell start
  // ------------------------------------------------------------------------
  logic       cell_start;
  logic       accept;
  logic [5:0] cell_sequence;
  logic [5:0] expected;
  logic       armed;
  logic [5:0] gap;

  assign cell_start    = egr_valid && egr_first;
  assign cell_sequence = egr_data[123:118];
  assign accept        = reset_n && cell_start && cell_fits && !read_reset;
  assign cell_reserve  = accept;
  assign gap           = armed ? (cell_sequence - expected) : 6'd0;

  // The first cell after a core or transmit reset sets the expectation
  always_ff @(posedge clk) begin
    if (!reset_n || read_reset) begin
      armed <= 1'b0;
    end else if (accept) begin
      armed <= 1'b1;
    end
  end

  // Once armed, a cell dropped at a full FIFO still advances the
  // expectation, so a dropped cell counts in TX_OVERFLOWS only
  logic overflow_drop;

  assign overflow_drop = reset_n && cell_start && !cell_fits && !read_reset;

  always_ff @(posedge clk) begin
    if (accept || (armed && overflow_drop)) begin
      expected <= cell_sequence + 6'd1;
    end
  end

  // A cell dropped at a full FIFO is marked on the next accepted cell, which
  // the output then sends without a hold
  logic dropped;

  always_ff @(posedge clk) begin
    if (!reset_n || read_reset) begin
      dropped <= 1'b0;
    end else if (overflow_drop) begin
      dropped <= 1'b1;
    end else if (accept) begin
      dropped <= 1'b0;
    end
  end

  assign cell_info = {dropped, gap != 6'd0};

  // ------------------------------------------------------------------------
  // Beats 1 to 3
  // ------------------------------------------------------------------------
  logic        in_cell;
  logic [1:0]  beat_number;
  logic [13:2] sync_headers;
  logic        continue_cell;

  assign continue_cell = egr_valid && !egr_first && in_cell;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_cell     <= 1'b0;
      beat_number <= 2'd0;
    end else if (cell_start) begin
      in_cell     <= accept;
      beat_number <= 2'd1;
    end else if (egr_valid) begin
      in_cell     <= in_cell && (beat_number != 2'd3);
      beat_number <= beat_number + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (cell_start) begin
      sync_headers <= egr_data[117:106];
    end
  end

  // ------------------------------------------------------------------------
  // FIFO write stage
  // ------------------------------------------------------------------------
  logic [72:0] next_low;
  logic [72:0] next_high;
  logic        entry_clk;

  always_comb begin
    next_low  = {7'd0, 2'b00, egr_data[63:0]};
    next_high = {7'd0, 2'b00, egr_data[127:64]};
    if (cell_start) begin
      next_low = {1'b1, 6'd0, egr_data[105:104], egr_data[63:0]};
    end else begin
      case (beat_number)
        2'd1: begin
          next_low[65:64]  = sync_headers[3:2];
          next_high[65:64] = sync_headers[5:4];
        end
        2'd2: begin
          next_low[65:64]  = sync_headers[7:6];
          next_high[65:64] = sync_headers[9:8];
        end
        default: begin
          next_low[65:64]  = sync_headers[11:10];
          next_high[65:64] = sync_headers[13:12];
        end
      endcase
    end
  end

  ctu_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (accept || continue_cell),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_low  <= next_low;
    entry_high <= next_high;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_low  <= 1'b0;
      write_high <= 1'b0;
    end else begin
      write_low  <= accept || continue_cell;
      write_high <= continue_cell;
    end
  end

  // ------------------------------------------------------------------------
  // Events
  // ------------------------------------------------------------------------
  // Cells refused during a transmit reset are not overflows
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tx_overflow <= 1'b0;
      seq_gap     <= 1'b0;
    end else begin
      tx_overflow <= overflow_drop;
      seq_gap     <= accept && (gap != 6'd0);
    end
  end

endmodule
