// ============================================================================
// lane_tx_period.sv
// Transmit clock period measured against the time of day
// ============================================================================

module lane_tx_period (
  // Transmit side: core reset, and core or transmit reset
  input  logic        tx_clk,
  input  logic        tx_core_rst_n,
  input  logic        tx_rst_n,
  output logic [14:0] tx_period,

  // Core side, with the transmit reset as the core side sees it
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read_reset,
  output logic        period_valid,
  output logic [9:0]  cell_time
);

  // ------------------------------------------------------------------------
  // Transmit marks
  // ------------------------------------------------------------------------
  // Bit 5 rises once every 64 cycles, the first time eight cycles after the
  // transmit reset ends, by when the core side has seen it end. After a core
  // reset the transmit reset, one register behind, loads its start too.
  logic [5:0] tx_count;

  always_ff @(posedge tx_clk) begin
    if (!tx_core_rst_n) begin
      tx_count <= 6'd31;
    end else if (!tx_rst_n) begin
      tx_count <= 6'd24;
    end else begin
      tx_count <= tx_count + 6'd1;
    end
  end

  // ------------------------------------------------------------------------
  // Time of the measure
  // ------------------------------------------------------------------------
  // The measure counts time on the core clock at the rate of T, 128
  // sixteenths of a ns every nine cycles as seven steps of 14 and two of 15,
  // but on a count of its own, so that a load of T changes no measure.
  logic [3:0] phase;
  logic       tick_long;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 4'd0;
    end else begin
      phase <= (phase == 4'd8) ? 4'd0 : phase + 4'd1;
    end
  end

  assign tick_long = (phase == 4'd4) || (phase == 4'd8);

  // ------------------------------------------------------------------------
  // Measure, core clock
  // ------------------------------------------------------------------------
  // The span from the window's first mark covers 64 n periods after n more
  // marks. The period is taken at n = 1, 2, 4 and so on to 32, so that a
  // first figure is known 64 cycles after the first mark and is good to one
  // core cycle in 2,048 from the 32nd mark on. The window then starts again
  // and the period is renewed every 32 marks. A period of 8 ns or more leaves
  // it unknown. A transmit reset leaves it unknown and starts the measure
  // again from the next mark, so that no measure spans the reset.
  logic        mark;
  logic        mark_last;
  logic        mark_rise;
  logic        begun;
  logic        settled;
  logic [5:0]  marks;
  logic [5:0]  marks_next;
  logic [18:0] span;
  logic [18:0] tick;
  logic [20:0] scaled;
  logic        renew;
  logic        renewed;
  logic [14:0] period;

  ctu_sync u_mark_sync (
    .clk      (clk),
    .data_in  (tx_count[5]),
    .data_out (mark)
  );

  assign mark_rise  = mark && !mark_last;
  assign marks_next = marks + 6'd1;
  assign tick       = {15'd0, 3'b111, tick_long};

  // span is the time since the window's first mark
  always_ff @(posedge clk) begin
    if (mark_rise && (!begun || (marks_next == 6'd32))) begin
      span <= tick;
    end else begin
      span <= span + tick;
    end
  end

  // 256 periods in sixteenths of a ns, from 64 n periods
  always_comb begin
    case (marks_next)
      6'd1:    scaled = {span, 2'b00};
      6'd2:    scaled = {1'b0, span, 1'b0};
      6'd4:    scaled = {2'b00, span};
      6'd8:    scaled = {3'b000, span[18:1]};
      6'd16:   scaled = {4'b0000, span[18:2]};
      default: scaled = {5'b00000, span[18:3]};
    endcase
  end

  assign renew = (marks_next == 6'd32) ||
                 (!settled && ((marks_next & (marks_next - 6'd1)) == 6'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_last <= 1'b0;
      renewed   <= 1'b0;
    end else begin
      mark_last <= mark;
      if (mark_rise && begun && renew && !read_reset) begin
        renewed <= ~renewed;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || read_reset) begin
      begun        <= 1'b0;
      settled      <= 1'b0;
      marks        <= 6'd0;
      period_valid <= 1'b0;
    end else if (mark_rise && !begun) begin
      begun <= 1'b1;
    end else if (mark_rise) begin
      marks <= (marks_next == 6'd32) ? 6'd0 : marks_next;
      if (marks_next == 6'd32) begin
        settled <= 1'b1;
      end
      if (renew) begin
        period_valid <= (scaled[20:15] == 6'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mark_rise && begun && renew && !read_reset) begin
      period <= (scaled[20:15] == 6'd0) ? scaled[14:0] : 15'd0;
    end
  end

  // Seven periods in sixteenths
  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0] seven_periods;
  /* verilator lint_on UNUSEDSIGNAL */

  assign seven_periods = {period, 3'b000} - {3'b000, period};
  assign cell_time     = seven_periods[17:8];

  // ------------------------------------------------------------------------
  // Period on the transmit clock
  // ------------------------------------------------------------------------
  // period changes only with renewed, at least 64 transmit cycles apart, so
  // it is steady when the toggle is seen here two cycles later. A transmit
  // reset clears the period and takes the toggles that come meanwhile
  // without their period, so the output knows P again only from a measure
  // that began after the reset.
  logic renewed_seen;
  logic renewed_taken;

  ctu_sync u_renewed_sync (
    .clk      (tx_clk),
    .data_in  (renewed),
    .data_out (renewed_seen)
  );

  always_ff @(posedge tx_clk) begin
    if (!tx_core_rst_n) begin
      renewed_taken <= 1'b0;
      tx_period     <= 15'd0;
    end else if (!tx_rst_n) begin
      renewed_taken <= renewed_seen;
      tx_period     <= 15'd0;
    end else if (renewed_seen != renewed_taken) begin
      renewed_taken <= renewed_seen;
      tx_period     <= period;
    end
  end

endmodule
