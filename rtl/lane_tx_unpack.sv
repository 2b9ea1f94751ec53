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
  output logic [15:0]  cell_info,

  // Release steps
  input  logic [15:0]  tod,
  input  logic         period_valid,
  input  logic [9:0]   cell_time,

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

  // ------------------------------------------------------------------------
  // Release step
  // ------------------------------------------------------------------------
  // Each accepted cell carries the time from the cell accepted before it to
  // its own beat 0, less seven block periods for each cell dropped at the
  // full FIFO in between, so that the dropped cells' places stay free while
  // time lost at the far end keeps its length. The step is long when it is
  // 2^15 sixteenths or more, or when bit 15 of the time has changed twice
  // since the last accepted cell. The step is known from a cell accepted
  // while the period was known, until the period is next unknown, which
  // only a core or transmit reset makes it; otherwise it is 0 and holds
  // nothing.
  logic [15:0] step_base;
  logic        base_known;
  logic [15:0] step;
  logic        tod_bit;
  logic [1:0]  tod_turns;
  logic        step_known;
  logic        step_long;

  assign step       = tod - step_base;
  assign step_known = base_known && period_valid;
  assign step_long  = tod_turns[1] || step[15];

  always_ff @(posedge clk) begin
    if (!reset_n || read_reset || !period_valid) begin
      base_known <= 1'b0;
    end else if (accept) begin
      base_known <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      step_base <= tod;
    end else if (base_known && overflow_drop) begin
      step_base <= step_base + {6'd0, cell_time};
    end
  end

  always_ff @(posedge clk) begin
    tod_bit <= tod[15];
    if (accept) begin
      tod_turns <= 2'd0;
    end else if ((tod[15] != tod_bit) && !tod_turns[1]) begin
      tod_turns <= tod_turns + 2'd1;
    end
  end

  assign cell_info = step_known ? {step_long, step[14:0]} : 16'd0;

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
