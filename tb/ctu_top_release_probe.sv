// ============================================================================
// ctu_top_release_probe.sv
// Release pipeline and transmit FIFO crossing, by lane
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
  input logic [1:0]  cell_info,
  input logic        write_low,
  input logic        write_high,
  input logic [72:0] entry_low,
  input logic [72:0] entry_high,
  input logic        tx_clk,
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

  // Block 0 of each cell written, with the first tx_clk edge after its write
  typedef struct packed {
    logic [65:0] block;
    int          first_edge;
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
  bit      reserved_gap = 1'b0;
  bit      reserved_drop = 1'b0;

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
      if (first) written.push_back({write_low === 1'b1 ? entry_low[65:0] : entry_high[65:0], tx_edges + 1});
      if (first && !reserved) report("block 0 written without a cell reserved in the cycle before");
      if (first && writes_total == blocks_popped && pcs_tx_valid === 1'b1 && !crossing_on) begin
        crossing_on = 1'b1;
        crossing_clear = 1'b1;
        crossing_edges = 0;
        crossing_write = now_ns();
        hold_bounds(tx_edges + 1, reserved_gap, reserved_drop);
      end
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

    // Flags of a cell accepted now, read with its block 0 in the next cycle
    reserved = core_rst_n && cell_reserve === 1'b1;
    if (reserved) begin
      reserved_gap = (cell_info[0] === 1'b1);
      reserved_drop = (cell_info[1] === 1'b1);
    end
  end

  // ==========================================================================
  // Transmit FIFO crossing
  // ==========================================================================

  // Block 0 written into an empty FIFO of a running output is taken into the
  // output register no earlier than the third tx_clk edge after its write,
  // behind two synchronizer stages, and no later than three tx_clk periods
  // and the core period that the write pointer may take to the first stage.
  // A held block 0 is taken later. After a sequence gap it leaves on a
  // multiple of seven slots near its arrival gap, and a late one waits as
  // long as the run's first block 0. The first cell after a drop at the full
  // FIFO is never held. Waits count from the third edge after the write, as
  // a zero-delay simulation gives it.
  localparam int LATE_GAP   = 10;
  localparam int OLD_WAIT   = 256;
  localparam int GAP_WINDOW = 3;

  real   tx_period = 0.0;
  real   tx_last_edge = -1.0;
  real   crossing_low = 0.0;
  real   crossing_high = 0.0;
  int    crossings = 0;
  int    held_crossings = 0;
  int    hold_low = 0;
  int    hold_high = 0;
  string hold_cause = "";

  // Block 0 taken last in this run: first tx_clk edge after its write and
  // the edge that took it. Loads since then, and the wait of the run's first
  // block 0.
  bit    prev_known = 1'b0;
  int    prev_edge = 0;
  int    prev_taken = 0;
  int    loads = 0;
  bit    run_known = 1'b0;
  int    run_wait_low = 0;
  int    run_wait_high = 0;

  // A block 0 arrives at the second or third tx_clk edge after its write,
  // the third when the write meets an edge, and by the edge that takes it
  function automatic int prev_arrival_high();
    return (prev_edge + 3 < prev_taken) ? prev_edge + 3 : prev_taken;
  endfunction

  function automatic bit gap_slot(int since, int arrival_gap);
    return (since % 7 == 0 && since >= arrival_gap - GAP_WINDOW) || since > arrival_gap + GAP_WINDOW;
  endfunction

  // First tx_clk edge at which a block 0 arriving at edge arrival may leave
  // (leave_low), and the edge at which it must (leave_high). Every edge
  // after the write is a slot, because a crossing is judged only while
  // pcs_tx_ready stays 1. The previous arrival and the run's first wait
  // carry their doubt, and a stamp may count as old from an age of 256 or
  // 257.
  function automatic void hold_window(int arrival, int write_edges, bit gap, bit dropped,
                                      output int leave_low, output int leave_high);
    int prev_low;
    int prev_high;
    int wait_edges;
    int since;
    bit known_may;
    bit known_must;
    bit late_may;
    bit late_must;
    bit pause_may;
    bit pause_must;
    bit may;
    bit must;
    prev_low = prev_edge + 2;
    prev_high = prev_arrival_high();
    late_may = arrival - prev_low >= LATE_GAP;
    late_must = arrival - prev_high >= LATE_GAP;
    leave_low = -1;
    leave_high = -1;
    for (int edge_index = arrival; edge_index <= arrival + OLD_WAIT + 1; edge_index++) begin
      wait_edges = edge_index - arrival;
      since = loads + edge_index - write_edges;
      known_may = wait_edges <= OLD_WAIT && edge_index - prev_high <= OLD_WAIT;
      known_must = wait_edges < OLD_WAIT && edge_index - prev_low < OLD_WAIT;
      pause_may = late_may && wait_edges < run_wait_high && wait_edges <= OLD_WAIT;
      pause_must = late_must && wait_edges < run_wait_low && wait_edges < OLD_WAIT;
      may = prev_known && run_known && !dropped &&
            ((gap && known_may && !gap_slot(since, arrival - prev_low)) || (!(gap && known_must) && pause_may));
      must = prev_known && run_known && !dropped &&
             (!(gap && known_may) || !gap_slot(since, arrival - prev_high)) && ((gap && known_must) || pause_must);
      if (!must && leave_low < 0) leave_low = edge_index;
      if (!may) begin
        leave_high = edge_index;
        break;
      end
    end
  endfunction

  // Bounds for a block 0 whose first tx_clk edge after the write is
  // first_edge, over both of its arrivals. The upper bound is a time, so a
  // take one edge late still passes when the write falls within a core
  // period before that edge.
  function automatic void hold_bounds(int first_edge, bit gap, bit dropped);
    int leave_low [2];
    int leave_high [2];
    for (int delay = 0; delay < 2; delay++)
      hold_window(first_edge + 2 + delay, first_edge - 1, gap, dropped, leave_low[delay], leave_high[delay]);
    hold_low = ((leave_low[0] < leave_low[1]) ? leave_low[0] : leave_low[1]) - first_edge - 2;
    hold_high = leave_high[0] - first_edge - 2;
    if (leave_high[1] - first_edge - 3 > hold_high) hold_high = leave_high[1] - first_edge - 3;
    if (!prev_known || !run_known)
      hold_cause = "first block 0 of the run";
    else
      hold_cause = $sformatf("gap %0d, drop %0d, %0d edges after the block 0 before, first wait %0d to %0d",
                             gap, dropped, first_edge - prev_edge, run_wait_low, run_wait_high);
  endfunction

  // Blocks are unique in a run, so a block 0 taken is found among those
  // written by its value, and the ones before it were flushed by a reset
  function automatic void block0_taken();
    int found;
    found = -1;
    foreach (written[i]) if (found < 0 && written[i].block == head_entry[65:0]) found = i;
    if (found < 0) begin
      report($sformatf("block 0 %h taken from the transmit FIFO was never written", head_entry[65:0]));
      prev_known = 1'b0;
      return;
    end
    prev_known = 1'b1;
    prev_edge = written[found].first_edge;
    prev_taken = tx_edges;
    loads = 0;

    // The run's first wait, taken as 0 from a stamp that may be old
    if (!run_known) begin
      run_known = 1'b1;
      run_wait_low = prev_taken - prev_arrival_high();
      run_wait_high = prev_taken - prev_edge - 2;
      if (run_wait_high >= OLD_WAIT) run_wait_low = 0;
      if (run_wait_low > OLD_WAIT) run_wait_high = 0;
    end
    for (int i = 0; i <= found; i++) void'(written.pop_front());
  endfunction

  always @(posedge tx_clk) begin
    real crossing;
    real bound;
    if (tx_last_edge >= 0.0) tx_period = now_ns() - tx_last_edge;
    tx_last_edge = now_ns();
    tx_edges++;

    // A reset empties the FIFO, and blocks written meanwhile are passed over
    if (!core_rst_n || tx_rst_n !== 1'b1) begin
      blocks_popped = writes_total;
      crossing_on = 1'b0;
      prev_known = 1'b0;
      run_known = 1'b0;
    end
    if (pcs_tx_valid === 1'b1 && pcs_tx_ready === 1'b1) loads++;
    if (crossing_on) crossing_edges++;
    if (crossing_on && pcs_tx_ready !== 1'b1) crossing_clear = 1'b0;
    if (pop === 1'b1) begin
      blocks_popped++;
      if (head_entry[72] && core_rst_n && tx_rst_n === 1'b1) block0_taken();
      if (crossing_on && head_entry[72]) begin
        crossing = now_ns() - crossing_write;
        crossing_on = 1'b0;
        if (crossing_clear) begin
          bound = real'(3 + hold_high) * tx_period + CORE_PERIOD;
          if (crossing_edges < 3 + hold_low)
            report($sformatf("block 0 taken at tx_clk edge %0d after its write into the transmit FIFO, expected %0d or later (%s)",
                             crossing_edges, 3 + hold_low, hold_cause));
          if (crossing > bound)
            report($sformatf("block 0 crossed the transmit FIFO in %0.3f ns, bound %0.3f ns with a hold of up to %0d cycles (%s)",
                             crossing, bound, hold_high, hold_cause));
          if (hold_high > 0) begin
            held_crossings++;
          end else begin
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
    ctu_top_tb.note($sformatf("lane %0d: %0d cells written r+%0d to r+%0d after release (limit r+%0d), %0d dropped; %0d FIFO crossings %0.3f to %0.3f ns, %0d more after a hold",
                              LANE, cells_checked, BLOCK0_STAGE, LAST_STAGE, CELL_LIMIT, cells_dropped, crossings, crossing_low, crossing_high, held_crossings));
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
    .write_low    (ctu_top_tb.dut.u_lane0.u_tx_fifo.write_low),
    .write_high   (ctu_top_tb.dut.u_lane0.u_tx_fifo.write_high),
    .entry_low    (ctu_top_tb.dut.u_lane0.u_tx_fifo.entry_low),
    .entry_high   (ctu_top_tb.dut.u_lane0.u_tx_fifo.entry_high),
    .tx_clk       (ctu_top_tb.dut.u_lane0.u_tx_fifo.tx_clk),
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
    .write_low    (ctu_top_tb.dut.u_lane1.u_tx_fifo.write_low),
    .write_high   (ctu_top_tb.dut.u_lane1.u_tx_fifo.write_high),
    .entry_low    (ctu_top_tb.dut.u_lane1.u_tx_fifo.entry_low),
    .entry_high   (ctu_top_tb.dut.u_lane1.u_tx_fifo.entry_high),
    .tx_clk       (ctu_top_tb.dut.u_lane1.u_tx_fifo.tx_clk),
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
    .write_low    (ctu_top_tb.dut.u_lane2.u_tx_fifo.write_low),
    .write_high   (ctu_top_tb.dut.u_lane2.u_tx_fifo.write_high),
    .entry_low    (ctu_top_tb.dut.u_lane2.u_tx_fifo.entry_low),
    .entry_high   (ctu_top_tb.dut.u_lane2.u_tx_fifo.entry_high),
    .tx_clk       (ctu_top_tb.dut.u_lane2.u_tx_fifo.tx_clk),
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
    .write_low    (ctu_top_tb.dut.u_lane3.u_tx_fifo.write_low),
    .write_high   (ctu_top_tb.dut.u_lane3.u_tx_fifo.write_high),
    .entry_low    (ctu_top_tb.dut.u_lane3.u_tx_fifo.entry_low),
    .entry_high   (ctu_top_tb.dut.u_lane3.u_tx_fifo.entry_high),
    .tx_clk       (ctu_top_tb.dut.u_lane3.u_tx_fifo.tx_clk),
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
    .write_low    (ctu_top_tb.dut.u_lane4.u_tx_fifo.write_low),
    .write_high   (ctu_top_tb.dut.u_lane4.u_tx_fifo.write_high),
    .entry_low    (ctu_top_tb.dut.u_lane4.u_tx_fifo.entry_low),
    .entry_high   (ctu_top_tb.dut.u_lane4.u_tx_fifo.entry_high),
    .tx_clk       (ctu_top_tb.dut.u_lane4.u_tx_fifo.tx_clk),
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
    .write_low    (ctu_top_tb.dut.u_lane5.u_tx_fifo.write_low),
    .write_high   (ctu_top_tb.dut.u_lane5.u_tx_fifo.write_high),
    .entry_low    (ctu_top_tb.dut.u_lane5.u_tx_fifo.entry_low),
    .entry_high   (ctu_top_tb.dut.u_lane5.u_tx_fifo.entry_high),
    .tx_clk       (ctu_top_tb.dut.u_lane5.u_tx_fifo.tx_clk),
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
    .write_low    (ctu_top_tb.dut.u_lane6.u_tx_fifo.write_low),
    .write_high   (ctu_top_tb.dut.u_lane6.u_tx_fifo.write_high),
    .entry_low    (ctu_top_tb.dut.u_lane6.u_tx_fifo.entry_low),
    .entry_high   (ctu_top_tb.dut.u_lane6.u_tx_fifo.entry_high),
    .tx_clk       (ctu_top_tb.dut.u_lane6.u_tx_fifo.tx_clk),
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
    .write_low    (ctu_top_tb.dut.u_lane7.u_tx_fifo.write_low),
    .write_high   (ctu_top_tb.dut.u_lane7.u_tx_fifo.write_high),
    .entry_low    (ctu_top_tb.dut.u_lane7.u_tx_fifo.entry_low),
    .entry_high   (ctu_top_tb.dut.u_lane7.u_tx_fifo.entry_high),
    .tx_clk       (ctu_top_tb.dut.u_lane7.u_tx_fifo.tx_clk),
    .pop          (ctu_top_tb.dut.u_lane7.u_tx_fifo.pop),
    .head_entry   (ctu_top_tb.dut.u_lane7.u_tx_fifo.head_entry),
    .pcs_tx_ready (ctu_top_tb.pcs_tx_ready[7]),
    .pcs_tx_valid (ctu_top_tb.pcs_tx_valid[7]),
    .tx_rst_n     (ctu_top_tb.tx_rst_n[7]),
    .core_rst_n   (ctu_top_tb.core_rst_n)
  );

endmodule

bind ctu_top_tb ctu_top_release_probe u_release_probe ();
