// ============================================================================
// ctu_top_release_probe.sv
// Release pipeline, release steps and transmit holds, by lane
// ============================================================================

// tb/run_bench.sh binds this into ctu_top_tb. It reads signals inside the
// design, which a netlist keeps under other names, so the sign-off bench
// leaves it out.

`timescale 1ns / 1fs

module lane_release_probe #(
  parameter int LANE = 0
) (
  input logic        core_clk,
  input logic        release_cell,
  input logic        fifo_clk,
  input logic        cell_reserve,
  input logic [15:0] cell_info,
  input logic        overflow,
  input logic        read_reset,
  input logic        write_low,
  input logic        write_high,
  input logic [72:0] entry_low,
  input logic [72:0] entry_high,
  input logic        period_valid,
  input logic        tx_clk,
  input logic [14:0] period_held,
  input logic        pop,
  input logic [72:0] head_entry,
  input logic        pcs_tx_ready,
  input logic        pcs_tx_valid,
  input logic        tx_rst_n,
  input logic        core_rst_n
);

  localparam real CORE_PERIOD = 1.0 / 1.125;

  // Stages counted from the release compare register, in core cycles
  localparam int BLOCK0_STAGE = 7;
  localparam int LAST_STAGE   = 10;
  localparam int CELL_LIMIT   = 11;

  // ==========================================================================
  // Release to transmit FIFO write
  // ==========================================================================

  // Block 0 of each cell written, with the first tx_clk edge after its
  // write, its place among the blocks written and its cell's release step
  typedef struct packed {
    logic [65:0] block;
    int          first_edge;
    int          position;
    logic        long_step;
    int          step;
  } block0_t;

  real     releases [$];
  block0_t written [$];
  int      blocks_popped = 0;
  int      tx_edges = 0;
  bit      crossing_on = 1'b0;
  bit      crossing_clear = 1'b0;
  int      crossing_edges = 0;
  real     crossing_write = 0.0;
  real     cell_release = -1.0;
  int      blocks_written = 0;
  int      cells_checked = 0;
  int      cells_dropped = 0;
  int      writes_total = 0;
  bit      reserved = 1'b0;
  bit      reserved_long = 1'b0;
  int      reserved_step = 0;
  int      write_edges [$];
  bit      crossing_held = 1'b0;

  // Release steps: T at the last acceptance and its time, cells dropped at
  // the full FIFO since, and the time the core reset ended
  bit          armed = 1'b0;
  int          drops = 0;
  logic [39:0] accept_tod = '0;
  longint      accept_cycle = 0;
  longint      accept_ps = 0;
  real         core_rise = -1.0;
  int          steps_checked = 0;
  int          steps_zero = 0;

  // The time passes through a real variable first: cast directly, the
  // simulator takes the integer $time
  function automatic real now_ns();
    real time_ns;
    time_ns = $realtime;
    return time_ns;
  endfunction

  function automatic int cycles_since(real since);
    return int'((now_ns() - since) / CORE_PERIOD);
  endfunction

  function automatic void report(string text);
    ctu_top_tb.fail($sformatf("lane %0d %s", LANE, text));
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      releases.delete();
    end else if (release_cell === 1'b1) begin
      releases.push_back(now_ns());
    end
  end

  // A release that never writes was dropped whole, which the port checks judge
  always @(posedge fifo_clk) begin
    int  count;
    bit  first;
    int  stage;
    count = int'(write_low === 1'b1) + int'(write_high === 1'b1);
    first = (write_low === 1'b1 && entry_low[72]) || (write_high === 1'b1 && entry_high[72]);
    if (!core_rst_n) begin
      cell_release = -1.0;
    end else if (count > 0) begin
      if (first) written.push_back({write_low === 1'b1 ? entry_low[65:0] : entry_high[65:0], tx_edges + 1, writes_total,
                                    reserved_long, reserved_step});
      if (first && !reserved) report("block 0 written without a cell reserved in the cycle before");
      if (first && writes_total == blocks_popped && !crossing_on &&
          (pcs_tx_valid === 1'b1 || (ctu_top_tb.lane_start[LANE] >= 1 && ctu_top_tb.lane_start[LANE] <= 7))) begin
        crossing_on = 1'b1;
        crossing_clear = 1'b1;
        crossing_held = 1'b0;
        crossing_edges = 0;
        crossing_write = now_ns();
      end
      for (int i = 0; i < count; i++) write_edges.push_back(tx_edges + 1);
      writes_total += count;
      if (first) begin
        if (cell_release >= 0.0) report($sformatf("block 0 written after %0d blocks of the cell before", blocks_written));
        while (releases.size() > 1 && cycles_since(releases[1]) >= BLOCK0_STAGE) begin
          void'(releases.pop_front());
          cells_dropped++;
        end
        if (releases.size() == 0) begin
          report("block 0 written into the transmit FIFO without a release");
          cell_release = -1.0;
        end else begin
          cell_release = releases.pop_front();
          stage = cycles_since(cell_release);
          if (stage != BLOCK0_STAGE) report($sformatf("block 0 written in r+%0d, expected r+%0d", stage, BLOCK0_STAGE));
          if (count != 1) report("block 0 written beside another block");
          blocks_written = count;
        end
      end else if (cell_release < 0.0) begin
        report("a block written into the transmit FIFO outside a cell");
      end else begin
        stage = cycles_since(cell_release);
        if (stage != BLOCK0_STAGE + (blocks_written + 1) / 2)
          report($sformatf("blocks %0d and %0d written in r+%0d, expected r+%0d",
                           blocks_written, blocks_written + 1, stage, BLOCK0_STAGE + (blocks_written + 1) / 2));
        if (count != 2) report($sformatf("%0d block written in r+%0d, two expected", count, stage));
        blocks_written += count;
        if (blocks_written >= 7) begin
          if (stage != LAST_STAGE) report($sformatf("last block written in r+%0d, expected r+%0d", stage, LAST_STAGE));
          cells_checked++;
          cell_release = -1.0;
        end
      end
    end else if (cell_release >= 0.0 && cycles_since(cell_release) > LAST_STAGE) begin
      report($sformatf("cell cut after %0d blocks", blocks_written));
      cell_release = -1.0;
    end

    // Release step of a cell accepted now, read with its block 0 in the next cycle
    reserved = core_rst_n && cell_reserve === 1'b1;
    if (reserved) begin
      reserved_long = (cell_info[15] === 1'b1);
      reserved_step = int'(cell_info[14:0]);
      step_check();
    end
    if (!core_rst_n || read_reset === 1'b1) begin
      armed = 1'b0;
      drops = 0;
    end else if (overflow === 1'b1 && armed) begin
      drops++;
    end
    if (!core_rst_n) core_rise = -1.0;
    else if (core_rise < 0.0) core_rise = now_ns();
  end

  // ==========================================================================
  // Release steps
  // ==========================================================================

  // The step that a cell carries is T from the acceptance of the cell before
  // it to its own, less seven periods for each cell dropped at the full FIFO
  // between them, and it is long from 2^15 sixteenths on or below zero.
  // Both acceptances take T at the same point after beat 0, so the
  // difference is that of beat 0 on egr_data. The first cell after a reset
  // carries a step of 0, and so does a cell when P was unknown at its own
  // acceptance or at that of the cell before, which ctu_top_tb.period_at
  // bounds. Values are not judged with a load of T within eight cycles of
  // either acceptance, where the bench's T and the design's may stand on
  // either side of it.
  localparam real STEP_LONG  = 32768.0;
  localparam int  LOAD_CLEAR = 8;

  function automatic void step_check();
    longint change;
    real    low;
    real    high;
    bit     judged;
    longint now_ps;
    real    before_low;
    real    before_high;
    bit     before_unknown;
    bit     before_known;
    real    accept_low;
    real    accept_high;
    bit     accept_unknown;
    bit     accept_known;
    bit     zero_must;
    bit     zero_may;
    change = ctu_top_tb.tod_change(ctu_top_tb.tod_now, accept_tod);
    now_ps = longint'(now_ns() * 1000.0);
    ctu_top_tb.period_at(LANE, accept_ps, 1'b0, before_low, before_high, before_unknown, before_known);
    ctu_top_tb.period_at(LANE, now_ps, 1'b0, accept_low, accept_high, accept_unknown, accept_known);
    zero_must = !before_known || !accept_known;
    zero_may = before_unknown || accept_unknown;
    judged = armed && core_rise >= 0.0 && !zero_must &&
             !ctu_top_tb.load_near(accept_cycle, LOAD_CLEAR) && !ctu_top_tb.load_near(ctu_top_tb.cycle, LOAD_CLEAR);
    if (!armed && (reserved_long || reserved_step != 0))
      report($sformatf("first cell accepted after a reset carries the step %0d%s", reserved_step, reserved_long ? ", long" : ""));
    if (armed && zero_must) begin
      if (reserved_long || reserved_step != 0)
        report($sformatf("cell accepted %0d sixteenths after the one before, with P unknown at one of the two acceptances, carries the step %0d%s",
                         change, reserved_step, reserved_long ? ", long" : ""));
      steps_zero++;
    end
    if (judged && zero_may && !reserved_long && reserved_step == 0) judged = 1'b0;
    if (judged) begin
      low = real'(change) - real'(drops) * 7.0 * accept_high;
      high = real'(change) - real'(drops) * (7.0 * accept_low - 1.0);
      if ((low >= STEP_LONG || (high < 0.0 && low >= -STEP_LONG)) && !reserved_long)
        report($sformatf("cell accepted %0d sixteenths after the one before, %0d dropped between, carries the step %0d that is not long",
                         change, drops, reserved_step));
      if (high < STEP_LONG && low >= 0.0) begin
        if (reserved_long)
          report($sformatf("cell accepted %0d sixteenths after the one before, %0d dropped between, carries a long step", change, drops));
        else if (real'(reserved_step) < low - 1.0 || real'(reserved_step) > high + 1.0)
          report($sformatf("cell accepted %0d sixteenths after the one before, %0d dropped between, carries the step %0d, expected %0.1f to %0.1f",
                           change, drops, reserved_step, low, high));
        steps_checked++;
      end
    end
    armed = 1'b1;
    drops = 0;
    accept_tod = ctu_top_tb.tod_now;
    accept_cycle = ctu_top_tb.cycle;
    accept_ps = now_ps;
  endfunction

  // ==========================================================================
  // Period measure
  // ==========================================================================

  // The lane's P, on the core side and as the output holds it, is unknown
  // while the bench's bounds say so and known where they say so, and when
  // known it lies within the error of the measure. It is judged outside the
  // transmit reset, in which no cell is accepted or sent. After a core
  // reset, P must be known within MEASURE_CORE cycles where a test asks for
  // it (ctu_top_tb.period_start_judged) and within MEASURE_TX cycles
  // elsewhere. The first two errors of a run are reported and the rest
  // counted, and the cycles from each reset to the first known P are kept
  // for the summary.
  real known_core_core = 0.0;
  real known_core_tx = 0.0;
  real known_output_core = 0.0;
  real known_output_tx = 0.0;
  bit  valid_last = 1'b0;
  bit  held_last = 1'b0;

  function automatic void period_report(string text);
    ctu_top_tb.period_errors++;
    if (ctu_top_tb.period_errors <= 2) report(text);
  endfunction

  function automatic void period_judge(bit at_output, bit is_known, real value);
    real    low;
    real    high;
    bit     unknown;
    bit     known;
    longint now_ps;
    real    cycles;
    string  side;
    now_ps = longint'(now_ns() * 1000.0);
    side = at_output ? "output" : "core side";
    ctu_top_tb.period_at(LANE, now_ps, at_output, low, high, unknown, known);
    cycles = real'(now_ps - ctu_top_tb.measure_start(LANE)) / (ctu_top_tb.tx_period[LANE] * 1000.0);
    if (!is_known && !unknown && (ctu_top_tb.tx_rise_ps[LANE] > ctu_top_tb.core_end_ps() || ctu_top_tb.period_start_judged ||
                                  cycles >= real'(ctu_top_tb.MEASURE_TX + (at_output ? ctu_top_tb.OUTPUT_CROSSING : 0))))
      period_report($sformatf("the %s does not know P %0.1f tx_clk cycles after the last reset", side, cycles));
    if (is_known && !known)
      period_report($sformatf("the %s knows P %0.1f tx_clk cycles after the last reset, before a measure can have ended", side, cycles));
    if (is_known && at_output && (value < low || value > high))
      period_report($sformatf("the output holds P %0.3f sixteenths, the tx_clk period gives %0.3f to %0.3f", value, low, high));
  endfunction

  function automatic void period_known_since(bit at_output);
    real cycles;
    bit  after_tx;
    cycles = real'(longint'(now_ns() * 1000.0) - ctu_top_tb.measure_start(LANE)) / (ctu_top_tb.tx_period[LANE] * 1000.0);
    after_tx = ctu_top_tb.tx_rise_ps[LANE] > ctu_top_tb.core_end_ps();
    if (at_output && after_tx && cycles > known_output_tx) known_output_tx = cycles;
    if (at_output && !after_tx && cycles > known_output_core) known_output_core = cycles;
    if (!at_output && after_tx && cycles > known_core_tx) known_core_tx = cycles;
    if (!at_output && !after_tx && cycles > known_core_core) known_core_core = cycles;
  endfunction

  always @(posedge core_clk) begin
    if (core_rst_n && tx_rst_n === 1'b1 && ctu_top_tb.core_judged) begin
      period_judge(1'b0, period_valid === 1'b1, 0.0);
      if (period_valid === 1'b1 && !valid_last) period_known_since(1'b0);
    end
    valid_last = core_rst_n && period_valid === 1'b1;
  end

  // ==========================================================================
  // Transmit FIFO crossing and holds
  // ==========================================================================

  // After the start, block 0 of a cell whose step s is neither long nor 0
  // is held until (n + 1/2) P reaches s + a, n slots after the block 0 sent
  // before it and with a that block 0's lag, if the output knew P as that
  // block 0 left. Block 0 of a cell with a long step is held as at a start,
  // while the FIFO holds fewer blocks than the start level and for no more
  // fillers than the start depth. The start's load and the first block 0
  // after a reset are never held. The rules are judged in every load with
  // block 0 at the head, from the step that the cell carries, the P that
  // the output holds (checked above against the tx_clk period), and the
  // level from the write times of the blocks. A block can be taken from the
  // third tx_clk edge after its write, and can be for certain from the
  // fourth.
  //
  // With past = (n + 1/2) P - s - a as block 0 leaves, a block 0 that its
  // step placed (past below one period) keeps the lag 15/16 (P/2 - past),
  // and any other restarts the reference with a lag of -P/8. P may change between
  // measures during a hold, so the rules take the span of the values that
  // the output held since the block 0 before, and HOLD_ROUND covers the
  // lane's rounding. Where that span leaves the choice open, the lag spans
  // both outcomes.
  //
  // Block 0 written into an empty FIFO of a running output, or of a stopped
  // one that starts as soon as it is readable, is taken into the output
  // register no earlier than the third tx_clk edge after its write, behind
  // two synchronizer stages, and no later than three tx_clk periods and the
  // core period that the write pointer may take to the first stage, unless
  // a hold may have kept it.
  localparam real HOLD_ROUND = 0.05;

  real   tx_period = 0.0;
  real   tx_last_edge = -1.0;
  real   crossing_low = 0.0;
  real   crossing_high = 0.0;
  int    crossings = 0;
  int    held_crossings = 0;
  int    holds_judged = 0;
  int    held_loads = 0;

  // Block 0 taken last in this run: the P that the output held then, its
  // lag, and the span of P over the loads since. Loads since then, and the
  // fillers sent since while the next block 0 may have been, and must have
  // been, readable.
  bit    prev_known = 1'b0;
  real   prev_period = 0.0;
  bit    lag_known = 1'b0;
  real   lag_low = 0.0;
  real   lag_high = 0.0;
  real   hold_low = 0.0;
  real   hold_high = 0.0;
  int    loads = 0;
  int    held_low = 0;
  int    held_high = 0;
  int    placed = 0;
  int    restarts = 0;
  int    lags_open = 0;
  real   lag_least = 0.0;
  real   lag_most = 0.0;

  function automatic real period_now();
    return real'(period_held) / 256.0;
  endfunction

  // Blocks in the FIFO that the transmit side may see, and must see, at edge
  function automatic void level_bounds(int edge_index, output int low, output int high);
    low = 0;
    high = 0;
    foreach (write_edges[i]) begin
      if (write_edges[i] + 2 <= edge_index) high++;
      if (write_edges[i] + 3 <= edge_index) low++;
    end
  endfunction

  // Whether block 0 at the head may be held in this load, and must be
  function automatic void hold_window(block0_t head, int edge_index, output bit may, output bit must);
    real elapsed;
    int  level_low;
    int  level_high;
    int  start_low;
    int  start_high;
    may = 1'b0;
    must = 1'b0;
    if (!prev_known) return;
    if (head.long_step) begin
      level_bounds(edge_index, level_low, level_high);
      ctu_top_tb.start_bounds(LANE, start_low, start_high);
      may = level_low < start_high && held_low < ctu_top_tb.start_depth(start_high);
      must = level_high < start_low && held_high < ctu_top_tb.start_depth(start_low);
    end else if (head.step != 0 && prev_period > 0.0) begin
      if (!lag_known) begin
        may = 1'b1;
        return;
      end
      elapsed = real'(loads) + 0.5;
      may = elapsed * hold_low < real'(head.step) + lag_high + HOLD_ROUND;
      must = elapsed * hold_high < real'(head.step) + lag_low - HOLD_ROUND;
    end
  endfunction

  // Lag of a block 0 that leaves now, given whether it is the one expected
  // at the head
  function automatic void lag_update(block0_t head, bit exact);
    real elapsed;
    real past_low;
    real past_high;
    bit  follow_may;
    bit  restart_may;
    real period;
    real low;
    real high;
    period = period_now();
    if (!exact) begin
      lag_known = 1'b0;
      return;
    end
    follow_may = 1'b0;
    restart_may = 1'b1;
    past_low = 0.0;
    past_high = 0.0;
    if (prev_known && !head.long_step && head.step != 0 && prev_period > 0.0) begin
      if (!lag_known) return;
      elapsed = real'(loads) + 0.5;
      past_low = elapsed * hold_low - real'(head.step) - lag_high;
      past_high = elapsed * hold_high - real'(head.step) - lag_low;
      follow_may = past_low < hold_high + HOLD_ROUND;
      restart_may = past_high >= hold_low - HOLD_ROUND;
    end
    low = 1.0e6;
    high = -1.0e6;
    if (restart_may) begin
      low = -period / 8.0;
      high = -period / 8.0;
      restarts++;
    end
    if (follow_may) begin
      if (past_low < 0.0) past_low = 0.0;
      if (past_high > period) past_high = period;
      if (15.0 / 16.0 * (period / 2.0 - past_high) < low) low = 15.0 / 16.0 * (period / 2.0 - past_high);
      if (15.0 / 16.0 * (period / 2.0 - past_low) > high) high = 15.0 / 16.0 * (period / 2.0 - past_low);
      placed++;
    end
    if (follow_may && restart_may) lags_open++;
    lag_known = 1'b1;
    lag_low = low - HOLD_ROUND;
    lag_high = high + HOLD_ROUND;
    if (lag_low < lag_least) lag_least = lag_low;
    if (lag_high > lag_most) lag_most = lag_high;
  endfunction

  // Blocks are unique in a run, so a block 0 taken is found among those
  // written by its value, and the ones before it were flushed by a reset
  function automatic void block0_taken(int edge_index);
    int found;
    bit may;
    bit must;
    found = -1;
    foreach (written[i]) if (found < 0 && written[i].block == head_entry[65:0]) found = i;
    if (found < 0) begin
      report($sformatf("block 0 %h taken from the transmit FIFO was never written", head_entry[65:0]));
      prev_known = 1'b0;
      return;
    end
    if (found == 0 && written[0].position == blocks_popped) begin
      hold_window(written[0], edge_index, may, must);
      holds_judged++;
      if (must)
        report($sformatf("block 0 taken %0d loads after the block 0 before it, where it is held (step %0d%s, lag %0.2f to %0.2f, P %0.3f to %0.3f)",
                         loads, written[0].step, written[0].long_step ? ", long" : "", lag_low, lag_high, hold_low, hold_high));
    end
    lag_update(written[found], found == 0 && written[0].position == blocks_popped);
    prev_known = 1'b1;
    prev_period = period_now();
    hold_low = prev_period;
    hold_high = prev_period;
    loads = 0;
    held_low = 0;
    held_high = 0;
    for (int i = 0; i <= found; i++) void'(written.pop_front());
  endfunction

  // A load that sends a filler while block 0 at the head is readable
  function automatic void filler_loaded(int edge_index);
    bit may;
    bit must;
    if (written.size() == 0 || written[0].position != blocks_popped) return;
    if (written[0].first_edge + 2 <= edge_index) begin
      hold_window(written[0], edge_index, may, must);
      if (may && crossing_on) crossing_held = 1'b1;
      if (may) held_loads++;
      else if (written[0].first_edge + 3 <= edge_index)
        report($sformatf("filler sent %0d loads after the block 0 before it, while block 0 is readable and not held (step %0d%s, lag %0.2f to %0.2f, P %0.3f to %0.3f)",
                         loads, written[0].step, written[0].long_step ? ", long" : "", lag_low, lag_high, hold_low, hold_high));
      held_high++;
      if (written[0].first_edge + 3 <= edge_index) held_low++;
    end
  endfunction

  always @(posedge tx_clk) begin
    real crossing;
    real bound;
    bit  running;
    real period;
    if (tx_last_edge >= 0.0) tx_period = now_ns() - tx_last_edge;
    tx_last_edge = now_ns();
    tx_edges++;

    // A reset empties the FIFO, and blocks written meanwhile are passed over
    if (!core_rst_n || tx_rst_n !== 1'b1) begin
      blocks_popped = writes_total;
      write_edges.delete();
      while (written.size() > 0 && written[0].position < writes_total) void'(written.pop_front());
      crossing_on = 1'b0;
      prev_known = 1'b0;
    end

    // P as the output holds it
    period = period_now();
    if (core_rst_n && tx_rst_n === 1'b1 && ctu_top_tb.core_judged) begin
      period_judge(1'b1, period > 0.0, period);
      if (period > 0.0 && !held_last) period_known_since(1'b1);
    end
    held_last = core_rst_n && tx_rst_n === 1'b1 && period > 0.0;

    running = (pcs_tx_valid === 1'b1);
    if (running && pcs_tx_ready === 1'b1) begin
      loads++;
      if (period < hold_low) hold_low = period;
      if (period > hold_high) hold_high = period;
    end
    if (crossing_on) crossing_edges++;
    if (crossing_on && running && pcs_tx_ready !== 1'b1) crossing_clear = 1'b0;
    if (running && pcs_tx_ready === 1'b1 && pop !== 1'b1 && core_rst_n && tx_rst_n === 1'b1) filler_loaded(tx_edges);
    if (pop === 1'b1) begin
      if (head_entry[72] && core_rst_n && tx_rst_n === 1'b1) block0_taken(tx_edges);
      blocks_popped++;
      if (write_edges.size() > 0) void'(write_edges.pop_front());
      if (crossing_on && head_entry[72]) begin
        crossing = now_ns() - crossing_write;
        crossing_on = 1'b0;
        if (crossing_clear) begin
          bound = 3.0 * tx_period + CORE_PERIOD;
          if (crossing_edges < 3)
            report($sformatf("block 0 taken at tx_clk edge %0d after its write into the transmit FIFO, expected 3 or later", crossing_edges));
          if (crossing_held) begin
            held_crossings++;
          end else begin
            if (crossing > bound)
              report($sformatf("block 0 crossed the transmit FIFO in %0.3f ns, bound %0.3f ns, with no hold", crossing, bound));
            if (crossings == 0 || crossing < crossing_low) crossing_low = crossing;
            if (crossings == 0 || crossing > crossing_high) crossing_high = crossing;
            crossings++;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Summary
  // ==========================================================================

  always @(posedge ctu_top_tb.run_done) begin
    foreach (releases[i]) if (cycles_since(releases[i]) > LAST_STAGE) cells_dropped++;
    ctu_top_tb.note($sformatf("lane %0d: %0d cells written r+%0d to r+%0d after release (limit r+%0d), %0d dropped, %0d steps judged, %0d steps of 0 with P unknown; %0d block 0 judged against the holds, %0d loads held; %0d FIFO crossings %0.3f to %0.3f ns, %0d more after a hold",
                              LANE, cells_checked, BLOCK0_STAGE, LAST_STAGE, CELL_LIMIT, cells_dropped, steps_checked, steps_zero,
                              holds_judged, held_loads, crossings, crossing_low, crossing_high, held_crossings));
    ctu_top_tb.note($sformatf("lane %0d: %0d block 0 placed by the reference, %0d restarts, %0d open between the two, lags %0.2f to %0.2f sixteenths; P known %0.1f and %0.1f tx_clk cycles after a core reset ends, %0.1f and %0.1f after tx_rst_n rises (core side and output, latest)",
                              LANE, placed, restarts, lags_open, lag_least, lag_most,
                              known_core_core, known_output_core, known_core_tx, known_output_tx));
    if (LANE == 0 && ctu_top_tb.period_errors > 2)
      ctu_top_tb.note($sformatf("%0d more errors of the period measure not shown", ctu_top_tb.period_errors - 2));
    if ($test$plusargs("test=playout")) begin
      if (cells_checked < 64) report($sformatf("only %0d released cells written whole into the transmit FIFO", cells_checked));
      if (crossings < 32) report($sformatf("only %0d crossings into an idle output", crossings));
    end
  end

endmodule

module ctu_top_release_probe;

  lane_release_probe #(.LANE(0)) u_lane0 (
    .core_clk     (ctu_top_tb.dut.u_playout.u_scheduler.clk),
    .release_cell (ctu_top_tb.dut.u_playout.u_scheduler.gen_lane[0].release_cell),
    .fifo_clk     (ctu_top_tb.dut.u_lane0.u_tx_fifo.clk),
    .cell_reserve (ctu_top_tb.dut.u_lane0.u_tx_fifo.cell_reserve),
    .cell_info    (ctu_top_tb.dut.u_lane0.u_tx_fifo.cell_info),
    .overflow     (ctu_top_tb.dut.u_lane0.u_tx_unpack.tx_overflow),
    .read_reset   (ctu_top_tb.dut.u_lane0.u_tx_fifo.read_reset),
    .write_low    (ctu_top_tb.dut.u_lane0.u_tx_fifo.write_low),
    .write_high   (ctu_top_tb.dut.u_lane0.u_tx_fifo.write_high),
    .entry_low    (ctu_top_tb.dut.u_lane0.u_tx_fifo.entry_low),
    .entry_high   (ctu_top_tb.dut.u_lane0.u_tx_fifo.entry_high),
    .period_valid (ctu_top_tb.dut.u_lane0.u_tx_period.period_valid),
    .tx_clk       (ctu_top_tb.dut.u_lane0.u_tx_fifo.tx_clk),
    .period_held  (ctu_top_tb.dut.u_lane0.u_tx_out.period),
    .pop          (ctu_top_tb.dut.u_lane0.u_tx_fifo.pop),
    .head_entry   (ctu_top_tb.dut.u_lane0.u_tx_fifo.head_entry),
    .pcs_tx_ready (ctu_top_tb.pcs_tx_ready[0]),
    .pcs_tx_valid (ctu_top_tb.pcs_tx_valid[0]),
    .tx_rst_n     (ctu_top_tb.tx_rst_n[0]),
    .core_rst_n   (ctu_top_tb.core_rst_n)
  );

  lane_release_probe #(.LANE(1)) u_lane1 (
    .core_clk     (ctu_top_tb.dut.u_playout.u_scheduler.clk),
    .release_cell (ctu_top_tb.dut.u_playout.u_scheduler.gen_lane[1].release_cell),
    .fifo_clk     (ctu_top_tb.dut.u_lane1.u_tx_fifo.clk),
    .cell_reserve (ctu_top_tb.dut.u_lane1.u_tx_fifo.cell_reserve),
    .cell_info    (ctu_top_tb.dut.u_lane1.u_tx_fifo.cell_info),
    .overflow     (ctu_top_tb.dut.u_lane1.u_tx_unpack.tx_overflow),
    .read_reset   (ctu_top_tb.dut.u_lane1.u_tx_fifo.read_reset),
    .write_low    (ctu_top_tb.dut.u_lane1.u_tx_fifo.write_low),
    .write_high   (ctu_top_tb.dut.u_lane1.u_tx_fifo.write_high),
    .entry_low    (ctu_top_tb.dut.u_lane1.u_tx_fifo.entry_low),
    .entry_high   (ctu_top_tb.dut.u_lane1.u_tx_fifo.entry_high),
    .period_valid (ctu_top_tb.dut.u_lane1.u_tx_period.period_valid),
    .tx_clk       (ctu_top_tb.dut.u_lane1.u_tx_fifo.tx_clk),
    .period_held  (ctu_top_tb.dut.u_lane1.u_tx_out.period),
    .pop          (ctu_top_tb.dut.u_lane1.u_tx_fifo.pop),
    .head_entry   (ctu_top_tb.dut.u_lane1.u_tx_fifo.head_entry),
    .pcs_tx_ready (ctu_top_tb.pcs_tx_ready[1]),
    .pcs_tx_valid (ctu_top_tb.pcs_tx_valid[1]),
    .tx_rst_n     (ctu_top_tb.tx_rst_n[1]),
    .core_rst_n   (ctu_top_tb.core_rst_n)
  );

  lane_release_probe #(.LANE(2)) u_lane2 (
    .core_clk     (ctu_top_tb.dut.u_playout.u_scheduler.clk),
    .release_cell (ctu_top_tb.dut.u_playout.u_scheduler.gen_lane[2].release_cell),
    .fifo_clk     (ctu_top_tb.dut.u_lane2.u_tx_fifo.clk),
    .cell_reserve (ctu_top_tb.dut.u_lane2.u_tx_fifo.cell_reserve),
    .cell_info    (ctu_top_tb.dut.u_lane2.u_tx_fifo.cell_info),
    .overflow     (ctu_top_tb.dut.u_lane2.u_tx_unpack.tx_overflow),
    .read_reset   (ctu_top_tb.dut.u_lane2.u_tx_fifo.read_reset),
    .write_low    (ctu_top_tb.dut.u_lane2.u_tx_fifo.write_low),
    .write_high   (ctu_top_tb.dut.u_lane2.u_tx_fifo.write_high),
    .entry_low    (ctu_top_tb.dut.u_lane2.u_tx_fifo.entry_low),
    .entry_high   (ctu_top_tb.dut.u_lane2.u_tx_fifo.entry_high),
    .period_valid (ctu_top_tb.dut.u_lane2.u_tx_period.period_valid),
    .tx_clk       (ctu_top_tb.dut.u_lane2.u_tx_fifo.tx_clk),
    .period_held  (ctu_top_tb.dut.u_lane2.u_tx_out.period),
    .pop          (ctu_top_tb.dut.u_lane2.u_tx_fifo.pop),
    .head_entry   (ctu_top_tb.dut.u_lane2.u_tx_fifo.head_entry),
    .pcs_tx_ready (ctu_top_tb.pcs_tx_ready[2]),
    .pcs_tx_valid (ctu_top_tb.pcs_tx_valid[2]),
    .tx_rst_n     (ctu_top_tb.tx_rst_n[2]),
    .core_rst_n   (ctu_top_tb.core_rst_n)
  );

  lane_release_probe #(.LANE(3)) u_lane3 (
    .core_clk     (ctu_top_tb.dut.u_playout.u_scheduler.clk),
    .release_cell (ctu_top_tb.dut.u_playout.u_scheduler.gen_lane[3].release_cell),
    .fifo_clk     (ctu_top_tb.dut.u_lane3.u_tx_fifo.clk),
    .cell_reserve (ctu_top_tb.dut.u_lane3.u_tx_fifo.cell_reserve),
    .cell_info    (ctu_top_tb.dut.u_lane3.u_tx_fifo.cell_info),
    .overflow     (ctu_top_tb.dut.u_lane3.u_tx_unpack.tx_overflow),
    .read_reset   (ctu_top_tb.dut.u_lane3.u_tx_fifo.read_reset),
    .write_low    (ctu_top_tb.dut.u_lane3.u_tx_fifo.write_low),
    .write_high   (ctu_top_tb.dut.u_lane3.u_tx_fifo.write_high),
    .entry_low    (ctu_top_tb.dut.u_lane3.u_tx_fifo.entry_low),
    .entry_high   (ctu_top_tb.dut.u_lane3.u_tx_fifo.entry_high),
    .period_valid (ctu_top_tb.dut.u_lane3.u_tx_period.period_valid),
    .tx_clk       (ctu_top_tb.dut.u_lane3.u_tx_fifo.tx_clk),
    .period_held  (ctu_top_tb.dut.u_lane3.u_tx_out.period),
    .pop          (ctu_top_tb.dut.u_lane3.u_tx_fifo.pop),
    .head_entry   (ctu_top_tb.dut.u_lane3.u_tx_fifo.head_entry),
    .pcs_tx_ready (ctu_top_tb.pcs_tx_ready[3]),
    .pcs_tx_valid (ctu_top_tb.pcs_tx_valid[3]),
    .tx_rst_n     (ctu_top_tb.tx_rst_n[3]),
    .core_rst_n   (ctu_top_tb.core_rst_n)
  );

  lane_release_probe #(.LANE(4)) u_lane4 (
    .core_clk     (ctu_top_tb.dut.u_playout.u_scheduler.clk),
    .release_cell (ctu_top_tb.dut.u_playout.u_scheduler.gen_lane[4].release_cell),
    .fifo_clk     (ctu_top_tb.dut.u_lane4.u_tx_fifo.clk),
    .cell_reserve (ctu_top_tb.dut.u_lane4.u_tx_fifo.cell_reserve),
    .cell_info    (ctu_top_tb.dut.u_lane4.u_tx_fifo.cell_info),
    .overflow     (ctu_top_tb.dut.u_lane4.u_tx_unpack.tx_overflow),
    .read_reset   (ctu_top_tb.dut.u_lane4.u_tx_fifo.read_reset),
    .write_low    (ctu_top_tb.dut.u_lane4.u_tx_fifo.write_low),
    .write_high   (ctu_top_tb.dut.u_lane4.u_tx_fifo.write_high),
    .entry_low    (ctu_top_tb.dut.u_lane4.u_tx_fifo.entry_low),
    .entry_high   (ctu_top_tb.dut.u_lane4.u_tx_fifo.entry_high),
    .period_valid (ctu_top_tb.dut.u_lane4.u_tx_period.period_valid),
    .tx_clk       (ctu_top_tb.dut.u_lane4.u_tx_fifo.tx_clk),
    .period_held  (ctu_top_tb.dut.u_lane4.u_tx_out.period),
    .pop          (ctu_top_tb.dut.u_lane4.u_tx_fifo.pop),
    .head_entry   (ctu_top_tb.dut.u_lane4.u_tx_fifo.head_entry),
    .pcs_tx_ready (ctu_top_tb.pcs_tx_ready[4]),
    .pcs_tx_valid (ctu_top_tb.pcs_tx_valid[4]),
    .tx_rst_n     (ctu_top_tb.tx_rst_n[4]),
    .core_rst_n   (ctu_top_tb.core_rst_n)
  );

  lane_release_probe #(.LANE(5)) u_lane5 (
    .core_clk     (ctu_top_tb.dut.u_playout.u_scheduler.clk),
    .release_cell (ctu_top_tb.dut.u_playout.u_scheduler.gen_lane[5].release_cell),
    .fifo_clk     (ctu_top_tb.dut.u_lane5.u_tx_fifo.clk),
    .cell_reserve (ctu_top_tb.dut.u_lane5.u_tx_fifo.cell_reserve),
    .cell_info    (ctu_top_tb.dut.u_lane5.u_tx_fifo.cell_info),
    .overflow     (ctu_top_tb.dut.u_lane5.u_tx_unpack.tx_overflow),
    .read_reset   (ctu_top_tb.dut.u_lane5.u_tx_fifo.read_reset),
    .write_low    (ctu_top_tb.dut.u_lane5.u_tx_fifo.write_low),
    .write_high   (ctu_top_tb.dut.u_lane5.u_tx_fifo.write_high),
    .entry_low    (ctu_top_tb.dut.u_lane5.u_tx_fifo.entry_low),
    .entry_high   (ctu_top_tb.dut.u_lane5.u_tx_fifo.entry_high),
    .period_valid (ctu_top_tb.dut.u_lane5.u_tx_period.period_valid),
    .tx_clk       (ctu_top_tb.dut.u_lane5.u_tx_fifo.tx_clk),
    .period_held  (ctu_top_tb.dut.u_lane5.u_tx_out.period),
    .pop          (ctu_top_tb.dut.u_lane5.u_tx_fifo.pop),
    .head_entry   (ctu_top_tb.dut.u_lane5.u_tx_fifo.head_entry),
    .pcs_tx_ready (ctu_top_tb.pcs_tx_ready[5]),
    .pcs_tx_valid (ctu_top_tb.pcs_tx_valid[5]),
    .tx_rst_n     (ctu_top_tb.tx_rst_n[5]),
    .core_rst_n   (ctu_top_tb.core_rst_n)
  );

  lane_release_probe #(.LANE(6)) u_lane6 (
    .core_clk     (ctu_top_tb.dut.u_playout.u_scheduler.clk),
    .release_cell (ctu_top_tb.dut.u_playout.u_scheduler.gen_lane[6].release_cell),
    .fifo_clk     (ctu_top_tb.dut.u_lane6.u_tx_fifo.clk),
    .cell_reserve (ctu_top_tb.dut.u_lane6.u_tx_fifo.cell_reserve),
    .cell_info    (ctu_top_tb.dut.u_lane6.u_tx_fifo.cell_info),
    .overflow     (ctu_top_tb.dut.u_lane6.u_tx_unpack.tx_overflow),
    .read_reset   (ctu_top_tb.dut.u_lane6.u_tx_fifo.read_reset),
    .write_low    (ctu_top_tb.dut.u_lane6.u_tx_fifo.write_low),
    .write_high   (ctu_top_tb.dut.u_lane6.u_tx_fifo.write_high),
    .entry_low    (ctu_top_tb.dut.u_lane6.u_tx_fifo.entry_low),
    .entry_high   (ctu_top_tb.dut.u_lane6.u_tx_fifo.entry_high),
    .period_valid (ctu_top_tb.dut.u_lane6.u_tx_period.period_valid),
    .tx_clk       (ctu_top_tb.dut.u_lane6.u_tx_fifo.tx_clk),
    .period_held  (ctu_top_tb.dut.u_lane6.u_tx_out.period),
    .pop          (ctu_top_tb.dut.u_lane6.u_tx_fifo.pop),
    .head_entry   (ctu_top_tb.dut.u_lane6.u_tx_fifo.head_entry),
    .pcs_tx_ready (ctu_top_tb.pcs_tx_ready[6]),
    .pcs_tx_valid (ctu_top_tb.pcs_tx_valid[6]),
    .tx_rst_n     (ctu_top_tb.tx_rst_n[6]),
    .core_rst_n   (ctu_top_tb.core_rst_n)
  );

  lane_release_probe #(.LANE(7)) u_lane7 (
    .core_clk     (ctu_top_tb.dut.u_playout.u_scheduler.clk),
    .release_cell (ctu_top_tb.dut.u_playout.u_scheduler.gen_lane[7].release_cell),
    .fifo_clk     (ctu_top_tb.dut.u_lane7.u_tx_fifo.clk),
    .cell_reserve (ctu_top_tb.dut.u_lane7.u_tx_fifo.cell_reserve),
    .cell_info    (ctu_top_tb.dut.u_lane7.u_tx_fifo.cell_info),
    .overflow     (ctu_top_tb.dut.u_lane7.u_tx_unpack.tx_overflow),
    .read_reset   (ctu_top_tb.dut.u_lane7.u_tx_fifo.read_reset),
    .write_low    (ctu_top_tb.dut.u_lane7.u_tx_fifo.write_low),
    .write_high   (ctu_top_tb.dut.u_lane7.u_tx_fifo.write_high),
    .entry_low    (ctu_top_tb.dut.u_lane7.u_tx_fifo.entry_low),
    .entry_high   (ctu_top_tb.dut.u_lane7.u_tx_fifo.entry_high),
    .period_valid (ctu_top_tb.dut.u_lane7.u_tx_period.period_valid),
    .tx_clk       (ctu_top_tb.dut.u_lane7.u_tx_fifo.tx_clk),
    .period_held  (ctu_top_tb.dut.u_lane7.u_tx_out.period),
    .pop          (ctu_top_tb.dut.u_lane7.u_tx_fifo.pop),
    .head_entry   (ctu_top_tb.dut.u_lane7.u_tx_fifo.head_entry),
    .pcs_tx_ready (ctu_top_tb.pcs_tx_ready[7]),
    .pcs_tx_valid (ctu_top_tb.pcs_tx_valid[7]),
    .tx_rst_n     (ctu_top_tb.tx_rst_n[7]),
    .core_rst_n   (ctu_top_tb.core_rst_n)
  );

endmodule

bind ctu_top_tb ctu_top_release_probe u_release_probe ();
