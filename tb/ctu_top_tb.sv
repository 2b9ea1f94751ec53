// ============================================================================
// ctu_top_tb.sv
// Self-checking testbench of the top level
// ============================================================================

`timescale 1ns / 1fs

module ctu_top_tb;

  import ctu_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam real CORE_PERIOD = 1.0 / 1.125;
  localparam real RX_PERIOD   = 4.705;
  localparam real SCAN_PERIOD = 10.0;

  localparam int     TAG_COMP      = 96;
  localparam int     RING          = 65536;
  localparam int     FABRIC_CREDITS = 16;
  localparam int     INGRESS_CELLS  = 3;

  // Windows around the clock crossings and pipelines, in ps or core cycles
  localparam longint TAG_WINDOW    = 12000;
  localparam longint TX_RISE       = 20000;
  localparam longint CORE_RISE_RX  = 30000;
  localparam longint TX_DROP_AFTER = 40000;
  localparam int     WRITE_MIN     = 4;
  localparam int     WRITE_MAX     = 24;
  localparam int     BURST_SPACING = 12;
  localparam int     CREDIT_SLACK  = 16;
  localparam int     OFS_SETTLE    = 48;

  // Lane registers
  localparam logic [5:0] CTRL             = 6'd0;
  localparam logic [5:0] PROBE_INTERVAL   = 6'd1;
  localparam logic [5:0] LATENCY          = 6'd2;
  localparam logic [5:0] SLEW_STEP        = 6'd3;
  localparam logic [5:0] TX_START_LEVEL   = 6'd4;
  localparam logic [5:0] STATUS           = 6'd5;
  localparam logic [5:0] INGRESS_DROPS    = 6'd6;
  localparam logic [5:0] TX_OVERFLOWS     = 6'd7;
  localparam logic [5:0] GAP_CELLS        = 6'd8;
  localparam logic [5:0] UNDERRUNS        = 6'd9;
  localparam logic [5:0] PATH_DELAY_LO    = 6'd10;
  localparam logic [5:0] PATH_DELAY_HI    = 6'd11;
  localparam logic [5:0] OFFSET_LO        = 6'd12;
  localparam logic [5:0] OFFSET_HI        = 6'd13;
  localparam logic [5:0] OFFSET_TERM_LO   = 6'd14;
  localparam logic [5:0] OFFSET_TERM_HI   = 6'd15;

  // Top registers (target 8)
  localparam logic [5:0] TX_CREDITS       = 6'd0;
  localparam logic [5:0] TOP_STATUS       = 6'd1;
  localparam logic [5:0] TX_CREDIT_COUNT  = 6'd2;
  localparam logic [5:0] RX_DROPS         = 6'd3;
  localparam logic [3:0] TOP              = 4'd8;

  localparam int STATUS_INGRESS_DROP = 0;
  localparam int STATUS_TX_OVERFLOW  = 1;
  localparam int STATUS_UNDERRUN     = 2;
  localparam int STATUS_SEQ_GAP      = 3;
  localparam int STATUS_PROBE_DROP   = 4;

  localparam int TOP_RX_GAP          = 0;
  localparam int TOP_RX_OVERFLOW     = 1;
  localparam int TOP_BAD_KIND        = 2;
  localparam int TOP_BAD_TARGET      = 3;

  localparam int RX_OFF  = 0;
  localparam int RX_FULL = 1;

  function automatic logic [31:0] reset_value(logic [5:0] address);
    case (address)
      PROBE_INTERVAL: return 32'd4096;
      LATENCY:        return 32'd16384;
      SLEW_STEP:      return 32'd16;
      TX_START_LEVEL: return 32'd16;
      OFFSET_LO:      return 32'd16384;
      default:        return 32'd0;
    endcase
  endfunction

  // ==========================================================================
  // Run control and reporting
  // ==========================================================================

  string  test_name = "";
  int     error_count = 0;
  int     period_errors = 0;
  bit     period_start_judged = 1'b0;
  bit     run_done = 1'b0;
  real    watchdog_ns = 100000.0;

  // The time goes through a real first: cast directly, Verilator takes the
  // integer $time
  function automatic longint now_ps();
    real time_ns;
    time_ns = $realtime;
    return longint'(time_ns * 1000.0);
  endfunction

  function automatic longint now_fs();
    real time_ns;
    time_ns = $realtime;
    return longint'(time_ns * 1.0e6);
  endfunction

  function automatic void fail(string text);
    error_count++;
    if (error_count <= 12) $display("ERROR %0.3f ns [%s] %s", $realtime, test_name, text);
    if (error_count >= 12) begin
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
      $finish;
    end
  endfunction

  function automatic void note(string text);
    $display("%0.3f ns [%s] %s", $realtime, test_name, text);
  endfunction

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) begin
      if (period < CORE_PERIOD * 0.99 || period > CORE_PERIOD * 1.01) begin
        $display("BENCH FAIL period_ns=%f is not the 1.125 GHz core clock", period);
        $finish;
      end
    end
  end

  initial begin
    #(1.0);
    forever begin
      if ($realtime >= watchdog_ns) begin
        $display("BENCH FAIL %s: watchdog at %0.1f ns", test_name, $realtime);
        $finish;
      end
      #(watchdog_ns - $realtime + 1.0);
    end
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Each lane has its own phase and an offset within 100 ppm; the transmit
  // clock follows its lane's receive clock 10 ppm slow, as a jitter cleaner would
  real  rx_period [LANES];
  real  tx_period [LANES];
  logic clk_core = 1'b0;
  logic scan_clk = 1'b0;
  logic rx_clk [LANES];
  logic tx_clk [LANES];
  bit   rx_clock_on [LANES];

  // Edges go at absolute times, so that rounding to the femtosecond never accumulates
  initial begin
    longint half_cycles;
    half_cycles = 0;
    forever begin
      half_cycles++;
      #(real'(half_cycles) * CORE_PERIOD / 2.0 - $realtime);
      clk_core = ~clk_core;
    end
  end
  initial forever #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_clock
    initial begin
      rx_period[lane] = RX_PERIOD * (1.0 + (real'(lane) - 3.5) * 25.0e-6);
      tx_period[lane] = rx_period[lane] * (1.0 + 10.0e-6);
      rx_clk[lane] = 1'b0;
      tx_clk[lane] = 1'b0;
      rx_clock_on[lane] = 1'b1;
    end

    initial begin
      #(0.37 + 0.61 * lane);
      forever begin
        #(rx_period[lane] / 2.0);
        if (rx_clock_on[lane] || rx_clk[lane]) rx_clk[lane] = ~rx_clk[lane];
      end
    end

    initial begin
      #(1.93 + 0.47 * lane);
      forever #(tx_period[lane] / 2.0) tx_clk[lane] = ~tx_clk[lane];
    end
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         core_rst_n       = 1'b0;
  logic [25:0]  scan_out;
  logic         fab_tx_valid;
  logic         fab_tx_first;
  logic [127:0] fab_tx_data;
  logic         fab_tx_credit    = 1'b0;
  logic         fab_rx_valid     = 1'b0;
  logic         fab_rx_first     = 1'b0;
  logic [127:0] fab_rx_data      = '0;
  logic         fab_rx_credit;
  logic [3:0]   fab_rx_credit_vc;
  logic         fab_link_up;
  logic         tod_load         = 1'b0;
  logic [39:0]  tod_value        = '0;
  logic         rx_rst_n     [LANES];
  logic         pcs_rx_valid [LANES];
  logic [65:0]  pcs_rx_block [LANES];
  logic         tx_rst_n     [LANES];
  logic         pcs_tx_ready [LANES];
  logic         pcs_tx_valid [LANES];
  logic [65:0]  pcs_tx_block [LANES];

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      rx_rst_n[lane] = 1'b0;
      pcs_rx_valid[lane] = 1'b0;
      pcs_rx_block[lane] = '0;
      tx_rst_n[lane] = 1'b0;
      pcs_tx_ready[lane] = 1'b1;
    end
  end

  ctu_top dut (
    .clk_core           (clk_core),
    .scan_clk           (scan_clk),
    .core_rst_n         (core_rst_n),
    .scan_mode          (1'b0),
    .scan_en            (1'b0),
    .scan_in            (26'd0),
    .scan_out           (scan_out),
    .fab_tx_valid       (fab_tx_valid),
    .fab_tx_first       (fab_tx_first),
    .fab_tx_data        (fab_tx_data),
    .fab_tx_credit      (fab_tx_credit),
    .fab_rx_valid       (fab_rx_valid),
    .fab_rx_first       (fab_rx_first),
    .fab_rx_data        (fab_rx_data),
    .fab_rx_credit      (fab_rx_credit),
    .fab_rx_credit_vc   (fab_rx_credit_vc),
    .fab_link_up        (fab_link_up),
    .tod_load           (tod_load),
    .tod_value          (tod_value),
    .rx_clk0           (rx_clk[0]),
    .rx_rst_n0         (rx_rst_n[0]),
    .pcs_rx_valid0     (pcs_rx_valid[0]),
    .pcs_rx_block0     (pcs_rx_block[0]),
    .tx_clk0           (tx_clk[0]),
    .tx_rst_n0         (tx_rst_n[0]),
    .pcs_tx_ready0     (pcs_tx_ready[0]),
    .pcs_tx_valid0     (pcs_tx_valid[0]),
    .pcs_tx_block0     (pcs_tx_block[0]),
    .rx_clk1           (rx_clk[1]),
    .rx_rst_n1         (rx_rst_n[1]),
    .pcs_rx_valid1     (pcs_rx_valid[1]),
    .pcs_rx_block1     (pcs_rx_block[1]),
    .tx_clk1           (tx_clk[1]),
    .tx_rst_n1         (tx_rst_n[1]),
    .pcs_tx_ready1     (pcs_tx_ready[1]),
    .pcs_tx_valid1     (pcs_tx_valid[1]),
    .pcs_tx_block1     (pcs_tx_block[1]),
    .rx_clk2           (rx_clk[2]),
    .rx_rst_n2         (rx_rst_n[2]),
    .pcs_rx_valid2     (pcs_rx_valid[2]),
    .pcs_rx_block2     (pcs_rx_block[2]),
    .tx_clk2           (tx_clk[2]),
    .tx_rst_n2         (tx_rst_n[2]),
    .pcs_tx_ready2     (pcs_tx_ready[2]),
    .pcs_tx_valid2     (pcs_tx_valid[2]),
    .pcs_tx_block2     (pcs_tx_block[2]),
    .rx_clk3           (rx_clk[3]),
    .rx_rst_n3         (rx_rst_n[3]),
    .pcs_rx_valid3     (pcs_rx_valid[3]),
    .pcs_rx_block3     (pcs_rx_block[3]),
    .tx_clk3           (tx_clk[3]),
    .tx_rst_n3         (tx_rst_n[3]),
    .pcs_tx_ready3     (pcs_tx_ready[3]),
    .pcs_tx_valid3     (pcs_tx_valid[3]),
    .pcs_tx_block3     (pcs_tx_block[3]),
    .rx_clk4           (rx_clk[4]),
    .rx_rst_n4         (rx_rst_n[4]),
    .pcs_rx_valid4     (pcs_rx_valid[4]),
    .pcs_rx_block4     (pcs_rx_block[4]),
    .tx_clk4           (tx_clk[4]),
    .tx_rst_n4         (tx_rst_n[4]),
    .pcs_tx_ready4     (pcs_tx_ready[4]),
    .pcs_tx_valid4     (pcs_tx_valid[4]),
    .pcs_tx_block4     (pcs_tx_block[4]),
    .rx_clk5           (rx_clk[5]),
    .rx_rst_n5         (rx_rst_n[5]),
    .pcs_rx_valid5     (pcs_rx_valid[5]),
    .pcs_rx_block5     (pcs_rx_block[5]),
    .tx_clk5           (tx_clk[5]),
    .tx_rst_n5         (tx_rst_n[5]),
    .pcs_tx_ready5     (pcs_tx_ready[5]),
    .pcs_tx_valid5     (pcs_tx_valid[5]),
    .pcs_tx_block5     (pcs_tx_block[5]),
    .rx_clk6           (rx_clk[6]),
    .rx_rst_n6         (rx_rst_n[6]),
    .pcs_rx_valid6     (pcs_rx_valid[6]),
    .pcs_rx_block6     (pcs_rx_block[6]),
    .tx_clk6           (tx_clk[6]),
    .tx_rst_n6         (tx_rst_n[6]),
    .pcs_tx_ready6     (pcs_tx_ready[6]),
    .pcs_tx_valid6     (pcs_tx_valid[6]),
    .pcs_tx_block6     (pcs_tx_block[6]),
    .rx_clk7           (rx_clk[7]),
    .rx_rst_n7         (rx_rst_n[7]),
    .pcs_rx_valid7     (pcs_rx_valid[7]),
    .pcs_rx_block7     (pcs_rx_block[7]),
    .tx_clk7           (tx_clk[7]),
    .tx_rst_n7         (tx_rst_n[7]),
    .pcs_tx_ready7     (pcs_tx_ready[7]),
    .pcs_tx_valid7     (pcs_tx_valid[7]),
    .pcs_tx_block7     (pcs_tx_block[7])
  );

  // ==========================================================================
  // Cell functions
  // ==========================================================================

  typedef logic [6:0][65:0]  blocks_t;
  typedef logic [3:0][127:0] beats_t;

  // A configuration read in flight, with the transmit credits when it was sent
  typedef struct packed {
    logic [3:0]  target;
    logic [5:0]  address;
    logic        checked;
    logic        discard;
    logic [31:0] sent_before;
    logic [31:0] returned_before;
  } read_t;

  function automatic logic [63:0] mix(logic [63:0] value);
    logic [63:0] x;
    x = value;
    x = x ^ (x >> 33);
    x = x * 64'hFF51_AFD7_ED55_8CCD;
    x = x ^ (x >> 33);
    x = x * 64'hC4CE_B9FE_1A85_EC53;
    x = x ^ (x >> 33);
    return x;
  endfunction

  // Client blocks are unique over a run and never equal the filler block
  function automatic logic [65:0] client_block(int stream, longint index);
    logic [63:0] payload;
    logic [1:0]  sync;
    payload = mix({stream[15:0], index[47:0]});
    sync = (payload[2:0] == 3'd5) ? 2'b10 : 2'b01;
    if ({sync, payload} == FILLER_BLOCK) payload[63] = 1'b1;
    return {sync, payload};
  endfunction

  function automatic beats_t pack_cell(blocks_t blocks, logic [2:0] lane, logic [5:0] seq_number, logic [39:0] tag);
    logic [13:0] syncs;
    beats_t      beats;
    for (int b = 0; b < 7; b++) syncs[2*b +: 2] = blocks[b][65:64];
    beats[0] = {1'b0, lane, seq_number, syncs, tag, blocks[0][63:0]};
    beats[1] = {blocks[2][63:0], blocks[1][63:0]};
    beats[2] = {blocks[4][63:0], blocks[3][63:0]};
    beats[3] = {blocks[6][63:0], blocks[5][63:0]};
    return beats;
  endfunction

  function automatic blocks_t unpack_cell(beats_t beats);
    logic [13:0] syncs;
    blocks_t     blocks;
    syncs = beats[0][117:104];
    blocks[0] = {syncs[1:0],   beats[0][63:0]};
    blocks[1] = {syncs[3:2],   beats[1][63:0]};
    blocks[2] = {syncs[5:4],   beats[1][127:64]};
    blocks[3] = {syncs[7:6],   beats[2][63:0]};
    blocks[4] = {syncs[9:8],   beats[2][127:64]};
    blocks[5] = {syncs[11:10], beats[3][63:0]};
    blocks[6] = {syncs[13:12], beats[3][127:64]};
    return blocks;
  endfunction

  function automatic beats_t probe_cell(logic [3:0] kind, logic [2:0] lane, logic [7:0] id,
                                        logic [39:0] t1, logic [39:0] t2, logic [39:0] t3, logic [39:0] t4);
    beats_t beats;
    beats[0] = {1'b1, lane, kind, 56'd0, 56'd0, id};
    beats[1] = {24'd0, t2, 24'd0, t1};
    beats[2] = (kind == KIND_PROBE_RSP) ? {24'd0, t4, 24'd0, t3} : 128'd0;
    beats[3] = 128'd0;
    return beats;
  endfunction

  function automatic beats_t config_cell(logic [3:0] kind, logic [3:0] target, logic [5:0] address, logic [31:0] data);
    beats_t beats;
    beats = '0;
    beats[0][127:64] = {1'b1, (target < 8) ? target[2:0] : 3'd0, kind, 56'd0};
    beats[0][51:48] = target;
    beats[0][45:40] = address;
    if (kind == KIND_CFG_WRITE) beats[0][31:0] = data;
    return beats;
  endfunction

  // ==========================================================================
  // Servo reference
  // ==========================================================================

  // The difference of the two differences takes 41 bits before the halving
  function automatic logic [39:0] path_delay(logic [39:0] t1, logic [39:0] t2, logic [39:0] t3, logic [39:0] t4);
    logic [39:0] round_trip;
    logic [39:0] turnaround;
    logic [40:0] twice;
    round_trip = t4 - t1;
    turnaround = t3 - t2;
    twice = {round_trip[39], round_trip} - {turnaround[39], turnaround};
    return twice[40:1];
  endfunction

  function automatic logic [39:0] offset_term(logic [39:0] t1, logic [39:0] t2, logic [39:0] t3, logic [39:0] t4);
    return (t2 - t1) - path_delay(t1, t2, t3, t4);
  endfunction

  function automatic logic [39:0] slew(logic [39:0] offset, logic [39:0] target, logic [15:0] step);
    logic signed [39:0] difference;
    logic signed [39:0] limit;
    difference = target - offset;
    limit = {24'd0, step};
    if (difference > limit) return offset + {24'd0, step};
    if (difference < -limit) return offset - {24'd0, step};
    return target;
  endfunction

  function automatic bit at_or_after(logic [39:0] a, logic [39:0] b);
    logic [39:0] difference;
    difference = a - b;
    return !difference[39];
  endfunction

  // ==========================================================================
  // Core cycle, link-up and time of day
  // ==========================================================================

  // cycle is the cycle in progress; tod_at[c] is T(c) as the design must hold
  // it, edge_at[c] the edge that ends cycle c
  longint      cycle = 0;
  longint      edge_at [RING];
  logic [39:0] tod_at  [RING];
  int          phase_at [RING];
  int          edges_since_change = 0;
  bit          core_judged = 1'b0;
  bit          core_in_reset = 1'b1;
  longint      core_rise_ps = 0;
  longint      core_fall_ps = 0;
  bit          link_up_seen = 1'b0;
  longint      link_cycle = 0;
  longint      link_edge_ps = 0;
  longint      tag_order_from = 0;
  bit          tod_loaded = 1'b0;
  longint      tod_jump_cycle = -1;
  logic [39:0] tod_now = '0;
  int          tod_phase = 0;
  logic [39:0] load_at [longint];

  // Loads applied since link-up, by cycle and time. Next to a load the
  // bench's T and the lane's may stand on either side of it, so a release
  // step taken there is not judged.
  localparam longint LOAD_KEPT = 40000000;

  longint      load_cycles [$];
  longint      load_times [$];

  function automatic logic [39:0] tod_step(logic [39:0] value, int phase);
    return value + ((phase == 4 || phase == 8) ? 40'd15 : 40'd14);
  endfunction

  always @(posedge clk_core) begin
    edge_at[cycle % RING] = now_ps();
    cycle = cycle + 1;
    edges_since_change++;
  end

  function automatic bit link_live();
    return link_up_seen && !core_in_reset;
  endfunction

  // Edge numbers count from the first clk_core edge after core_rst_n changes
  function automatic void core_sample();
    int edge_number;
    edge_number = edges_since_change + 1;
    if (core_judged) begin
      if (core_in_reset && edge_number >= 6 && fab_link_up !== 1'b0)
        fail($sformatf("fab_link_up is 1 at edge %0d after core_rst_n falls", edge_number));
      if (!core_in_reset && edge_number < 8 && fab_link_up !== 1'b0)
        fail($sformatf("fab_link_up is 1 at edge %0d after core_rst_n rises", edge_number));
      if (!core_in_reset && edge_number >= 8 && fab_link_up !== 1'b1)
        fail($sformatf("fab_link_up is 0 at edge %0d after core_rst_n rises", edge_number));
    end
    if (!core_in_reset && fab_link_up === 1'b1 && !link_up_seen) begin
      link_up_seen = 1'b1;
      link_cycle = cycle;
      link_edge_ps = now_ps() + longint'(CORE_PERIOD * 500.0);
      tod_now = '0;
      tod_phase = 0;
      tod_loaded = 1'b0;
      link_came_up();
    end
    tod_at[cycle % RING] = tod_now;
    phase_at[cycle % RING] = tod_phase;

    // T against simulated time, 128 every nine cycles at 1.125 GHz
    if (link_up_seen && !tod_loaded) begin
      real expected;
      expected = real'(now_ps() + longint'(CORE_PERIOD * 500.0) - link_edge_ps) * 0.016;
      if (real'(tod_now) > expected + 1.01 || real'(tod_now) < expected - 1.01)
        fail($sformatf("time of day %0d is not simulated time %0.2f", tod_now, expected));
    end
  endfunction

  function automatic void tod_advance();
    if (tod_load === 1'b1 && !core_in_reset && edges_since_change + 1 >= 7) load_at[cycle + 4] = tod_value;
    if (!link_up_seen) return;
    if (load_at.exists(cycle + 1)) begin
      while (load_times.size() > 0 && load_times[0] < now_ps() - LOAD_KEPT) begin
        void'(load_cycles.pop_front());
        void'(load_times.pop_front());
      end
      load_cycles.push_back(cycle + 1);
      load_times.push_back(now_ps() + longint'(CORE_PERIOD * 500.0));
      tod_now = load_at[cycle + 1];
      load_at.delete(cycle + 1);
      tod_phase = 0;
      tod_loaded = 1'b1;
      tod_jump_cycle = cycle + 1;
      tag_order_from = cycle + 40;
    end else begin
      tod_now = tod_step(tod_now, tod_phase);
      tod_phase = (tod_phase + 1) % 9;
    end
  endfunction

  function automatic logic [39:0] tod_of(longint at_cycle);
    return tod_at[at_cycle % RING];
  endfunction

  // T of a later cycle, with no load in between
  function automatic logic [39:0] tod_ahead(longint at_cycle);
    logic [39:0] value;
    int          phase;
    value = tod_at[(cycle - 1) % RING];
    phase = phase_at[(cycle - 1) % RING];
    for (longint c = cycle - 1; c < at_cycle; c++) begin
      value = tod_step(value, phase);
      phase = (phase + 1) % 9;
    end
    return value;
  endfunction

  // ==========================================================================
  // Register models
  // ==========================================================================

  logic [31:0] lane_ctrl     [LANES];
  logic [31:0] lane_interval [LANES];
  logic [31:0] lane_latency  [LANES];
  logic [31:0] lane_slew     [LANES];
  logic [31:0] lane_start    [LANES];

  // Counters and flags of each lane since its last reset or STATUS clear
  longint ingress_drops     [LANES];
  longint tx_overflows_low  [LANES];
  longint tx_overflows_high [LANES];
  longint gap_cells         [LANES];
  longint underruns_low     [LANES];
  longint underruns_high    [LANES];
  bit [4:0] flag_must       [LANES];
  bit [4:0] flag_may        [LANES];

  logic [7:0]  top_tx_credits = 8'd16;
  longint      rx_drops_low = 0;
  longint      rx_drops_high = 0;
  bit [3:0]    top_flag_must = '0;
  bit [3:0]    top_flag_may = '0;

  function automatic void flag_raise(int lane, int bit_number, bit certain);
    flag_may[lane][bit_number] = 1'b1;
    if (certain) flag_must[lane][bit_number] = 1'b1;
  endfunction

  function automatic void top_flag_raise(int bit_number, bit certain);
    top_flag_may[bit_number] = 1'b1;
    if (certain) top_flag_must[bit_number] = 1'b1;
  endfunction

  function automatic longint saturate(longint value);
    return (value > 65535) ? 65535 : value;
  endfunction

  function automatic void models_reset();
    for (int lane = 0; lane < LANES; lane++) begin
      lane_ctrl[lane] = 0;
      lane_interval[lane] = 4096;
      lane_latency[lane] = 16384;
      lane_slew[lane] = 16;
      lane_start[lane] = 16;
      start_before[lane] = 16;
      ingress_drops[lane] = 0;
      tx_overflows_low[lane] = 0;
      tx_overflows_high[lane] = 0;
      gap_cells[lane] = 0;
      underruns_low[lane] = 0;
      underruns_high[lane] = 0;
      flag_must[lane] = '0;
      flag_may[lane] = '0;
      servo_reset(lane);
    end
    top_tx_credits = 8'd16;
    rx_drops_low = 0;
    rx_drops_high = 0;
    top_flag_must = '0;
    top_flag_may = '0;
  endfunction

  // A write takes effect when the decoder reaches it; the models change when
  // its cell is sent, and checks that depend on it allow the interval
  function automatic void model_write(logic [3:0] target, logic [5:0] address, logic [31:0] data);
    int lane;
    lane = int'(target);
    if (target > TOP) begin
      top_flag_raise(TOP_BAD_TARGET, 1'b1);
      return;
    end
    if (target == TOP) begin
      case (address)
        TX_CREDITS: begin
          credit_write(int'(data[7:0]) - int'(top_tx_credits));
          top_tx_credits = data[7:0];
        end
        TOP_STATUS: begin
          top_flag_must = top_flag_must & ~data[3:0];
          top_flag_may = top_flag_may & ~data[3:0];
        end
        default: ;
      endcase
      return;
    end
    case (address)
      CTRL: begin
        servo_enable(lane, data[0]);
        lane_ctrl[lane] = data & 32'h1;
      end
      PROBE_INTERVAL: lane_interval[lane] = data & 32'h00FF_FFFF;
      LATENCY: begin
        lane_latency[lane] = data;
        servo_latency(lane);
      end
      SLEW_STEP:      lane_slew[lane] = data & 32'h0000_FFFF;
      TX_START_LEVEL: begin
        start_before[lane] = lane_start[lane];
        start_written[lane] = tx_cycle[lane];
        lane_start[lane] = data & 32'h0000_003F;
      end
      STATUS: begin
        flag_must[lane] = flag_must[lane] & ~data[4:0];
        flag_may[lane] = flag_may[lane] & ~data[4:0];
      end
      default: ;
    endcase
  endfunction

  // Expected range of a read at the time of its response
  function automatic void model_read(read_t read, output longint low, output longint high, output bit status);
    logic [3:0] target;
    logic [5:0] address;
    int lane;
    target = read.target;
    address = read.address;
    lane = int'(target);
    status = 1'b0;
    low = 0;
    high = 0;
    if (target > TOP) return;
    if (target == TOP) begin
      case (address)
        TX_CREDITS: begin
          low = top_tx_credits;
          high = top_tx_credits;
        end
        TOP_STATUS: status = 1'b1;
        TX_CREDIT_COUNT: credit_count_range(read, low, high);
        RX_DROPS: begin
          low = saturate(rx_drops_low);
          high = saturate(rx_drops_high);
        end
        default: ;
      endcase
      return;
    end
    case (address)
      CTRL:           low = lane_ctrl[lane];
      PROBE_INTERVAL: low = lane_interval[lane];
      LATENCY:        low = lane_latency[lane];
      SLEW_STEP:      low = lane_slew[lane];
      TX_START_LEVEL: low = lane_start[lane];
      STATUS:         status = 1'b1;
      INGRESS_DROPS:  low = saturate(ingress_drops[lane]);
      GAP_CELLS:      low = saturate(gap_cells[lane]);
      PATH_DELAY_LO:  low = servo_delay[lane][31:0];
      OFFSET_TERM_LO: low = servo_theta[lane][31:0];
      OFFSET_LO:      low = servo_ofs[lane][31:0];
      PATH_DELAY_HI:  low = servo_delay_hi[lane];
      OFFSET_TERM_HI: low = servo_theta_hi[lane];
      OFFSET_HI:      low = servo_ofs_hi[lane];
      default: ;
    endcase
    high = low;
    case (address)
      TX_OVERFLOWS: begin
        low = saturate(tx_overflows_low[lane]);
        high = saturate(tx_overflows_high[lane]);
      end
      UNDERRUNS: begin
        low = saturate(underruns_low[lane]);
        high = saturate(underruns_high[lane]);
      end
      default: ;
    endcase
  endfunction

  // A read of a LO register takes the snapshot for its HI register
  function automatic void model_read_done(logic [3:0] target, logic [5:0] address);
    int lane;
    lane = int'(target);
    if (target >= TOP) return;
    case (address)
      PATH_DELAY_LO:  servo_delay_hi[lane] = servo_delay[lane][39:32];
      OFFSET_TERM_LO: servo_theta_hi[lane] = servo_theta[lane][39:32];
      OFFSET_LO:      servo_ofs_hi[lane] = servo_ofs[lane][39:32];
      default: ;
    endcase
  endfunction

  // ==========================================================================
  // Servo models
  // ==========================================================================

  bit          servo_locked   [LANES];
  logic [39:0] servo_ofs      [LANES];
  logic [39:0] servo_delay    [LANES];
  logic [39:0] servo_theta    [LANES];
  logic [7:0]  servo_delay_hi [LANES];
  logic [7:0]  servo_theta_hi [LANES];
  logic [7:0]  servo_ofs_hi   [LANES];
  logic [7:0]  last_request_id [LANES];
  bit          request_known  [LANES];
  bit          response_taken [LANES];
  int          responses_taken [LANES];

  // Offsets in force for releases: the lowest and highest value since the
  // last change settled
  logic [39:0] ofs_low  [LANES];
  logic [39:0] ofs_high [LANES];
  longint      ofs_settle [LANES];

  function automatic void servo_reset(int lane);
    servo_locked[lane] = 1'b0;
    servo_ofs[lane] = 40'd16384;
    servo_delay[lane] = '0;
    servo_theta[lane] = '0;
    servo_delay_hi[lane] = '0;
    servo_theta_hi[lane] = '0;
    servo_ofs_hi[lane] = '0;
    request_known[lane] = 1'b0;
    response_taken[lane] = 1'b0;
    ofs_low[lane] = 40'd16384;
    ofs_high[lane] = 40'd16384;
    ofs_settle[lane] = 0;
  endfunction

  function automatic void ofs_change(int lane, logic [39:0] value);
    if (cycle > ofs_settle[lane]) begin
      ofs_low[lane] = servo_ofs[lane];
      ofs_high[lane] = servo_ofs[lane];
    end
    if ($signed(value - ofs_low[lane]) < 0) ofs_low[lane] = value;
    if ($signed(value - ofs_high[lane]) > 0) ofs_high[lane] = value;
    servo_ofs[lane] = value;
    ofs_settle[lane] = cycle + OFS_SETTLE;
  endfunction

  function automatic void servo_enable(int lane, bit on);
    if (!on) begin
      servo_locked[lane] = 1'b0;
      ofs_change(lane, {8'd0, lane_latency[lane]});
    end
  endfunction

  function automatic void servo_latency(int lane);
    if (!servo_locked[lane]) ofs_change(lane, {8'd0, lane_latency[lane]});
  endfunction

  // A response accepted with its four stamps
  function automatic void servo_response(int lane, logic [7:0] id, logic [39:0] t1, logic [39:0] t2, logic [39:0] t3, logic [39:0] t4);
    logic [39:0] target;
    if (!lane_ctrl[lane][0] || !request_known[lane] || id != last_request_id[lane] || response_taken[lane]) return;
    response_taken[lane] = 1'b1;
    responses_taken[lane]++;
    servo_delay[lane] = path_delay(t1, t2, t3, t4);
    servo_theta[lane] = offset_term(t1, t2, t3, t4);
    target = {8'd0, lane_latency[lane]} - servo_theta[lane];
    if (!servo_locked[lane]) ofs_change(lane, target);
    else ofs_change(lane, slew(servo_ofs[lane], target, lane_slew[lane][15:0]));
    servo_locked[lane] = 1'b1;
  endfunction

  // ==========================================================================
  // Fabric transmit side: credits the block may spend
  // ==========================================================================

  // Writes to TX_CREDITS are in force from some cycle between the sending of
  // their cell and WRITE_SETTLE cycles later
  localparam int WRITE_SETTLE = 400;

  int     tx_sent = 0;
  int     tx_returned = 0;
  int     credit_change_sure = 0;
  int     credit_change_high = 0;
  int     credit_change_low = 0;
  int     pending_change [$];
  longint pending_change_cycle [$];
  longint credit_due [$];
  bit     credit_hold = 1'b0;
  bit     credit_offer_down = 1'b0;
  int     credits_offered = 0;
  int     epoch_cells = 0;
  int     epoch_credits = 0;
  int     credit_delay = 24;
  int     tx_cells_seen = 0;

  // A planned credit stop holds every credit until the block has spent its
  // last one, then returns them so that fab_tx stays idle for stop_idle
  // cycles after that cell. stop_lead is the credit-to-beat-0 latency.
  int     stop_idle = -1;
  int     stop_lead = 0;
  bit     stop_spent = 1'b0;
  longint stop_last = 0;
  longint stop_release = 0;
  longint stop_credit = 0;
  int     stop_gap = -1;

  // Beat 0 cycle and header of every cell on fab_tx while recording
  bit          worst_record = 1'b0;
  longint      worst_beat [$];
  logic [63:0] worst_header [$];

  function automatic int credits_in_hand();
    credit_limits();
    return FABRIC_CREDITS + credit_change_sure + tx_returned - tx_sent;
  endfunction

  function automatic void credit_write(int change);
    pending_change.push_back(change);
    pending_change_cycle.push_back(cycle + WRITE_SETTLE);
    credit_limits();
  endfunction

  function automatic void credit_limits();
    while (pending_change.size() > 0 && pending_change_cycle[0] <= cycle) begin
      credit_change_sure += pending_change[0];
      void'(pending_change.pop_front());
      void'(pending_change_cycle.pop_front());
    end
    credit_change_high = credit_change_sure;
    credit_change_low = credit_change_sure;
    foreach (pending_change[i]) begin
      if (pending_change[i] > 0) credit_change_high += pending_change[i];
      else credit_change_low += pending_change[i];
    end
  endfunction

  // TX_CREDIT_COUNT as it stood when the decoder executed the read: after
  // the read's cell arrived and before its own response spent a credit
  function automatic void credit_count_range(read_t read, output longint low, output longint high);
    credit_limits();
    low = FABRIC_CREDITS + credit_change_low + longint'(read.returned_before) - tx_sent + 1;
    high = FABRIC_CREDITS + credit_change_high + tx_returned - longint'(read.sent_before);
    if (low < 0) low = 0;
    if (high < 0) high = 0;
  endfunction

  // Credits offered while fab_link_up is 0 must leave the count unchanged
  function automatic void drive_fabric_credit();
    fab_tx_credit = 1'b0;
    if (credit_offer_down && fab_link_up === 1'b0) begin
      fab_tx_credit = 1'b1;
      credits_offered++;
      return;
    end
    if (stop_idle >= 0 && (!stop_spent || cycle < stop_release)) return;
    if (!link_live() || credit_hold || credit_due.size() == 0 || credit_due[0] > cycle) return;
    if (epoch_credits >= epoch_cells) fail("the bench fabric returns a credit for a cell sent before link-up");
    if (stop_idle >= 0 && stop_credit == 0) stop_credit = cycle;
    fab_tx_credit = 1'b1;
    void'(credit_due.pop_front());
    tx_returned++;
    epoch_credits++;
  endfunction

  // ==========================================================================
  // Fabric transmit side: beats and cells from the block
  // ==========================================================================

  int     tx_beat = 0;
  beats_t tx_beats;
  longint tx_first_cycle = 0;
  bit     loopback = 1'b0;
  int     loop_delay = 20;
  int     loop_probe_skew = 0;
  // Losses by lane. After loop_keep cells one is lost, and loop_spacing
  // cells pass between later losses, until loop_losses are spent.
  int     loop_losses  [LANES];
  int     loop_keep    [LANES];
  int     loop_spacing [LANES];

  // Throughput windows: beat 0 cycles of consecutive cells
  longint tx_window [$];
  bit     tx_window_on = 1'b0;

  function automatic void fabric_tx_sample();
    if (!core_judged) return;
    if (fab_tx_valid !== 1'b1) begin
      if (fab_tx_valid !== 1'b0) fail("fab_tx_valid is unknown");
      if (tx_beat != 0 && link_live()) fail($sformatf("cell on fab_tx cut after beat %0d", tx_beat - 1));
      tx_beat = 0;
      return;
    end
    if (fab_link_up !== 1'b1) begin
      fail("a beat on fab_tx while fab_link_up is 0");
      tx_beat = 0;
      return;
    end
    if (!link_live()) begin
      tx_beat = 0;
      return;
    end
    if (fab_tx_first === 1'b1) begin
      if (tx_beat != 0) fail($sformatf("beat 0 on fab_tx after beat %0d of the previous cell", tx_beat - 1));
      credit_limits();
      tx_sent++;
      epoch_cells++;
      if (tx_sent > FABRIC_CREDITS + credit_change_high + tx_returned)
        fail($sformatf("cell %0d on fab_tx with %0d credits given", tx_sent, FABRIC_CREDITS + credit_change_high + tx_returned));
      credit_due.push_back(cycle + credit_delay);
      if (stop_idle >= 0 && stop_spent && stop_gap < 0) stop_gap = int'(cycle - stop_last) - 4;
      if (worst_record) begin
        worst_beat.push_back(cycle);
        worst_header.push_back(fab_tx_data[127:64]);
      end
      if (stop_idle >= 0 && !stop_spent && credits_in_hand() == 0) begin
        stop_spent = 1'b1;
        stop_last = cycle;
        stop_release = cycle + 4 + stop_idle - stop_lead;
      end
      tx_beats[0] = fab_tx_data;
      tx_first_cycle = cycle;
      tx_beat = 1;
      if (tx_window_on) tx_window.push_back(cycle);
      return;
    end
    if (tx_beat == 0) begin
      fail("a beat on fab_tx without beat 0");
      return;
    end
    tx_beats[tx_beat] = fab_tx_data;
    tx_beat++;
    if (tx_beat == 4) begin
      tx_beat = 0;
      tx_cell_done(tx_beats, tx_first_cycle);
    end
  endfunction

  // Rounds in which lane 7's cell leaves after the cell of the same round of
  // every other lane, counted from the first round until the order changes
  bit order_check = 1'b0;
  bit order_kept = 1'b0;
  int data_sent [LANES];
  int rounds_last = 0;

  function automatic void order_step(int lane);
    data_sent[lane]++;
    if (lane != 7 || !order_kept) return;
    for (int other = 0; other < 7; other++) if (data_sent[other] < data_sent[7]) order_kept = 1'b0;
    if (order_kept) rounds_last++;
  endfunction

  function automatic void tx_cell_done(beats_t beats, longint first);
    logic [63:0] header;
    int          lane;
    header = beats[0][127:64];
    lane = int'(header[62:60]);
    tx_cells_seen++;
    if (!header[63]) begin
      if (order_check) order_step(lane);
      ingress_match(lane, beats, first);
      if (loopback) begin
        if (loop_losses[lane] > 0) begin
          if (loop_keep[lane] == 0) begin
            loop_losses[lane]--;
            loop_keep[lane] = loop_spacing[lane];
            return;
          end
          loop_keep[lane]--;
        end
        loop_in_ps = matched_first_ps;
        fabric_send(beats, 4'(lane), cycle + loop_delay, 1'b1, 0);
        loop_in_ps = 0;
      end
      return;
    end
    if (header[55:0] != 56'd0) fail($sformatf("control header %h has bits set in 55:0", header));
    case (header[59:56])
      KIND_PROBE_REQ: probe_request_out(lane, beats, first);
      KIND_PROBE_RSP: probe_response_out(lane, beats, first);
      KIND_CFG_RSP:   config_response_out(beats);
      default:        fail($sformatf("control cell of kind %0d on fab_tx", header[59:56]));
    endcase
  endfunction

  // ==========================================================================
  // Probe cells from the block
  // ==========================================================================

  // Far-end requests sent to a lane wait for its response: {id, t1, t2}
  logic [87:0] far_requests [LANES][$];
  bit          far_end_answers = 1'b0;
  logic [39:0] far_offsets [LANES];
  logic [39:0] far_turnaround = 40'd800;
  int          answer_delay = 30;
  int          requests_seen [LANES];
  int          responses_seen [LANES];

  function automatic void probe_request_out(int lane, beats_t beats, longint first);
    logic [7:0] id;
    id = beats[0][7:0];
    if (beats[0][63:8] != 56'd0) fail("probe request beat 0 payload outside the id");
    if (beats[1][63:40] != 24'd0 || beats[1][127:104] != 24'd0) fail("probe request beat 1 outside the stamps");
    if (beats[1][39:0] != tod_of(first))
      fail($sformatf("lane %0d probe request t1 %h, T is %h in the cycle of beat 0", lane, beats[1][39:0], tod_of(first)));
    if (beats[1][103:64] != 40'd0) fail($sformatf("lane %0d probe request leaves with t2 %h", lane, beats[1][103:64]));
    if (beats[2] != 128'd0 || beats[3] != 128'd0) fail("probe request beats 2 and 3 are not zero");
    if (request_known[lane] && id != last_request_id[lane] + 8'd1)
      fail($sformatf("lane %0d probe request id %h after %h", lane, id, last_request_id[lane]));
    request_known[lane] = 1'b1;
    response_taken[lane] = 1'b0;
    last_request_id[lane] = id;
    requests_seen[lane]++;
    if (loopback) fabric_send(beats, 4'd8, cycle + loop_delay, 1'b1, 0);
    else if (far_end_answers) begin
      logic [39:0] t2;
      t2 = beats[1][39:0] + 40'd600 + far_offsets[lane];
      fabric_send(probe_cell(KIND_PROBE_RSP, 3'(lane), id, beats[1][39:0], t2, t2 + far_turnaround, 40'd0),
                  4'd8, cycle + answer_delay, 1'b1, 0);
    end
  endfunction

  function automatic void probe_response_out(int lane, beats_t beats, longint first);
    if (beats[0][63:8] != 56'd0) fail("probe response beat 0 payload outside the id");
    if (beats[1][63:40] != 24'd0 || beats[1][127:104] != 24'd0 || beats[2][63:40] != 24'd0 || beats[2][127:104] != 24'd0)
      fail("probe response beats 1 and 2 outside the stamps");
    if (beats[3] != 128'd0) fail("probe response beat 3 is not zero");
    if (beats[2][39:0] != tod_of(first))
      fail($sformatf("lane %0d probe response t3 %h, T is %h in the cycle of beat 0", lane, beats[2][39:0], tod_of(first)));
    if (beats[2][103:64] != 40'd0) fail($sformatf("lane %0d probe response leaves with t4 %h", lane, beats[2][103:64]));
    if (far_requests[lane].size() == 0) begin
      fail($sformatf("lane %0d sent a probe response without a request", lane));
      return;
    end
    if ({beats[0][7:0], beats[1][39:0], beats[1][103:64]} != far_requests[lane][0])
      fail($sformatf("lane %0d probe response id %h t1 %h t2 %h, expected %h", lane, beats[0][7:0], beats[1][39:0], beats[1][103:64], far_requests[lane][0]));
    void'(far_requests[lane].pop_front());
    responses_seen[lane]++;
    if (loopback) fabric_send(beats, 4'd8, cycle + loop_delay + (beats[0][0] ? 0 : loop_probe_skew), 1'b1, 0);
  endfunction

  // ==========================================================================
  // Configuration access
  // ==========================================================================

  read_t  reads_waiting [$];
  int     config_queued = 0;
  int     config_done = 0;
  int     reads_discarded = 0;
  logic [31:0] config_result = '0;

  function automatic void config_response_out(beats_t beats);
    read_t       read;
    logic [3:0]  target;
    longint      low;
    longint      high;
    bit          status;
    bit          error;
    if (reads_waiting.size() == 0) begin
      fail("configuration response without a read");
      return;
    end

    // Reads ahead of this one that the block discards have been discarded
    // by now, and none of them is answered
    while (reads_waiting.size() > 0 && reads_waiting[0].discard) begin
      if ({reads_waiting[0].target, reads_waiting[0].address} == {beats[0][51:48], beats[0][45:40]})
        fail($sformatf("a read of target %0d register %0d that the block must discard was answered",
                       reads_waiting[0].target, reads_waiting[0].address));
      read_discarded();
    end
    if (reads_waiting.size() == 0) begin
      fail("configuration response without a read");
      return;
    end
    read = reads_waiting.pop_front();
    target = read.target;
    error = (target > TOP);
    if (beats[0][126:124] != ((target < TOP) ? target[2:0] : 3'd0))
      fail($sformatf("configuration response lane field %0d for target %0d", beats[0][126:124], target));
    if (beats[0][63:52] != 12'd0 || beats[0][47] || beats[0][39:32] != 8'd0 || beats[1] != 128'd0 || beats[2] != 128'd0 || beats[3] != 128'd0)
      fail("configuration response has bits set outside its fields");
    if (beats[0][51:48] != target || beats[0][45:40] != read.address || beats[0][46] != error)
      fail($sformatf("configuration response target %0d register %0d error %b, expected %0d %0d %b",
                     beats[0][51:48], beats[0][45:40], beats[0][46], target, read.address, error));
    config_result = beats[0][31:0];
    if (read.checked && !error) begin
      model_read(read, low, high, status);
      if (status) status_check(target, beats[0][31:0]);
      else if (longint'(beats[0][31:0]) < low || longint'(beats[0][31:0]) > high)
        fail($sformatf("target %0d register %0d reads %0d (%h), expected %0d to %0d", target, read.address, beats[0][31:0], beats[0][31:0], low, high));
    end
    model_read_done(target, read.address);
    config_done++;
  endfunction

  // A discarded read counts in RX_DROPS and flags STATUS.rx_overflow, from
  // its cell's arrival at the earliest
  function automatic void read_discarded();
    void'(reads_waiting.pop_front());
    rx_drops_low++;
    top_flag_raise(TOP_RX_OVERFLOW, 1'b1);
    reads_discarded++;
  endfunction

  function automatic bit reads_answered();
    foreach (reads_waiting[i]) if (!reads_waiting[i].discard) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void status_check(logic [3:0] target, logic [31:0] value);
    if (target == TOP) begin
      if (value[31:4] != 0 || (value[3:0] & top_flag_must) != top_flag_must || (value[3:0] & ~top_flag_may) != 0)
        fail($sformatf("top STATUS reads %h, must have %b, may have %b", value, top_flag_must, top_flag_may));
      return;
    end
    if (value[31:5] != 0 || (value[4:0] & flag_must[target]) != flag_must[target] || (value[4:0] & ~flag_may[target]) != 0)
      fail($sformatf("lane %0d STATUS reads %h, must have %b, may have %b", target, value, flag_must[target], flag_may[target]));
  endfunction

  // Configuration cells travel on the control channel; a test waits for a
  // read's response, and a write is complete once a later read has returned.
  // Requests wait in a queue and the core driver builds their cells.
  typedef struct packed {
    logic        write;
    logic [3:0]  target;
    logic [5:0]  address;
    logic [31:0] data;
    logic [1:0]  code;
  } config_request_t;

  config_request_t config_requests [$];

  function automatic void config_issue();
    config_request_t request;
    while (config_requests.size() > 0) begin
      request = config_requests.pop_front();
      fabric_send(config_cell(request.write ? KIND_CFG_WRITE : KIND_CFG_READ, request.target, request.address, request.data),
                  4'd8, cycle, 1'b1, int'(request.code));
    end
  endfunction

  task automatic config_access(input bit write, input logic [3:0] target, input logic [5:0] address, input logic [31:0] data, input bit checked, input bit wait_reply = 1'b1);
    config_request_t request;
    int              ticket;
    request.write = write;
    request.target = target;
    request.address = address;
    request.data = data;
    request.code = checked ? 2'd2 : 2'd1;
    config_requests.push_back(request);
    if (write) return;
    config_queued++;
    ticket = config_queued;
    if (wait_reply) while (config_done < ticket) @(negedge clk_core);
  endtask

  task automatic reg_write(input logic [3:0] target, input logic [5:0] address, input logic [31:0] data);
    config_access(1'b1, target, address, data, 1'b0);
  endtask

  task automatic reg_expect(input logic [3:0] target, input logic [5:0] address);
    config_access(1'b0, target, address, 32'd0, 1'b1);
  endtask

  task automatic reg_read(input logic [3:0] target, input logic [5:0] address, output logic [31:0] value);
    config_access(1'b0, target, address, 32'd0, 1'b0);
    value = config_result;
  endtask

  task automatic config_sync();
    logic [31:0] value;
    reg_read(TOP, TX_CREDITS, value);
  endtask

  // A read that the block must discard carries code 3
  task automatic reg_read_discarded(input logic [3:0] target, input logic [5:0] address);
    config_request_t request;
    request.write = 1'b0;
    request.target = target;
    request.address = address;
    request.data = 32'd0;
    request.code = 2'd3;
    config_requests.push_back(request);
  endtask

  task automatic reg_read_within(input logic [3:0] target, input logic [5:0] address, input int limit,
                                 output bit answered, output logic [31:0] value);
    int     ticket;
    longint last;
    config_access(1'b0, target, address, 32'd0, 1'b0, 1'b0);
    ticket = config_queued;
    last = cycle + limit;
    while (config_done < ticket && cycle < last) @(negedge clk_core);
    answered = (config_done >= ticket);
    value = config_result;
  endtask

  task automatic reg_write_all(input logic [5:0] address, input logic [31:0] data);
    for (int lane = 0; lane < LANES; lane++) reg_write(4'(lane), address, data);
  endtask

  // Reads of many registers go out together, up to the control credits, and
  // each is checked when its response arrives
  task automatic lane_counters_expect(input int lane);
    for (int a = 0; a < 16; a++) config_access(1'b0, 4'(lane), 6'(a), 32'd0, 1'b1, 1'b0);
    while (config_done < config_queued) @(negedge clk_core);
  endtask

  task automatic counters_expect();
    for (int lane = 0; lane < LANES; lane++)
      for (int a = 0; a < 16; a++) config_access(1'b0, 4'(lane), 6'(a), 32'd0, 1'b1, 1'b0);
    for (int a = 0; a < 4; a++) if (a != TX_CREDIT_COUNT) config_access(1'b0, TOP, 6'(a), 32'd0, 1'b1, 1'b0);
    while (config_done < config_queued) @(negedge clk_core);
  endtask

  // ==========================================================================
  // Fabric receive side: cells to the block
  // ==========================================================================

  typedef struct packed {
    beats_t      beats;
    logic [3:0]  vc;
    logic        spend;
    logic [1:0]  code;
    logic [1:0]  gap_after;
    logic        stray;
    longint      earliest;
    longint      in_ps;
  } fabric_cell_t;

  fabric_cell_t rx_queue [$];
  fabric_cell_t rx_current;
  int           rx_beat = -1;
  bit           rx_gapped = 1'b0;
  int           rx_credit      [9];
  int           rx_outstanding [9];
  int           ghost_credits  [LANES];
  longint       control_sent [$];
  longint       loop_in_ps = 0;

  // Throughput windows: beat 0 cycles on fab_rx and credit return cycles
  longint       rx_window [$];
  bit           rx_window_on = 1'b0;
  longint       credit_window [$];
  bit           credit_window_on = 1'b0;

  function automatic void fabric_send(beats_t beats, logic [3:0] vc, longint earliest, bit spend, int code);
    fabric_cell_t entry;
    entry = '0;
    entry.beats = beats;
    entry.vc = vc;
    entry.spend = spend;
    entry.code = 2'(code);
    entry.earliest = earliest;
    entry.in_ps = (vc < 8) ? loop_in_ps : 0;
    rx_queue.push_back(entry);
  endfunction

  function automatic void fabric_send_special(beats_t beats, logic [3:0] vc, bit spend, int gap_after, bit stray);
    fabric_cell_t entry;
    entry = '0;
    entry.beats = beats;
    entry.vc = vc;
    entry.spend = spend;
    entry.gap_after = 2'(gap_after);
    entry.stray = stray;
    entry.earliest = cycle;
    rx_queue.push_back(entry);
  endfunction

  function automatic void link_came_up();
    for (int vc = 0; vc < 8; vc++) rx_credit[vc] = 128;
    rx_credit[8] = 4;
    for (int vc = 0; vc < 9; vc++) rx_outstanding[vc] = 0;
    tx_sent = 0;
    tx_returned = 0;
    epoch_cells = 0;
    epoch_credits = 0;
    credit_change_sure = 0;
    pending_change.delete();
    pending_change_cycle.delete();
    credit_due.delete();
  endfunction

  function automatic void drive_fabric_rx();
    int pick;
    fab_rx_valid = 1'b0;
    fab_rx_first = 1'($urandom);
    fab_rx_data = {$urandom, $urandom, $urandom, $urandom};
    if (!link_live()) begin
      rx_beat = -1;
      return;
    end
    if (rx_beat >= 1) begin
      // gap_after n leaves one idle cycle before beat n
      if (rx_current.gap_after == 2'(rx_beat) && !rx_gapped) begin
        rx_gapped = 1'b1;
        return;
      end
      fab_rx_valid = 1'b1;
      fab_rx_first = 1'b0;
      fab_rx_data = rx_current.beats[rx_beat];
      rx_beat = (rx_beat == 3) ? -1 : rx_beat + 1;
      return;
    end
    pick = -1;
    foreach (rx_queue[i]) begin
      if (pick < 0 && rx_queue[i].earliest <= cycle && (!rx_queue[i].spend || rx_credit[rx_queue[i].vc] > 0)) pick = i;
    end
    if (pick < 0) return;
    rx_current = rx_queue[pick];
    rx_queue.delete(pick);
    fab_rx_valid = 1'b1;
    fab_rx_first = !rx_current.stray;
    fab_rx_data = rx_current.beats[0];
    if (rx_current.spend) begin
      rx_credit[rx_current.vc]--;
      rx_outstanding[rx_current.vc]++;
    end
    if (rx_window_on) rx_window.push_back(cycle);
    rx_beat = rx_current.stray ? -1 : 1;
    rx_gapped = 1'b0;
    if (rx_current.gap_after == 2'd0 || rx_current.stray) cell_sent(rx_current, cycle);
    else cell_sent_with_gap(rx_current);
  endfunction

  // What the block must do with a cell whose beat 0 is on fab_rx_data in cycle a
  function automatic void cell_sent(fabric_cell_t entry, longint a);
    logic [63:0] header;
    int          lane;
    logic [3:0]  kind;
    header = entry.beats[0][127:64];
    lane = int'(header[62:60]);
    kind = header[59:56];
    if (entry.stray) begin
      top_flag_raise(TOP_RX_GAP, 1'b1);
      return;
    end
    if (!header[63]) begin
      if (!entry.spend) begin
        rx_drops_low++;
        rx_drops_high++;
        top_flag_raise(TOP_RX_OVERFLOW, 1'b1);
        return;
      end
      playout_push(lane, entry, a);
      return;
    end
    if (entry.spend) control_sent.push_back(a);
    case (kind)
      KIND_PROBE_REQ: begin
        if (far_requests[lane].size() > 0) flag_raise(lane, STATUS_PROBE_DROP, 1'b1);
        else far_requests[lane].push_back({entry.beats[0][7:0], entry.beats[1][39:0], tod_of(a)});
      end
      KIND_PROBE_RSP: servo_response(lane, entry.beats[0][7:0], entry.beats[1][39:0], entry.beats[1][103:64], entry.beats[2][39:0], tod_of(a));
      KIND_CFG_WRITE: model_write(entry.beats[0][51:48], entry.beats[0][45:40], entry.beats[0][31:0]);
      KIND_CFG_READ: begin
        read_t read;
        read.target = entry.beats[0][51:48];
        read.address = entry.beats[0][45:40];
        read.checked = (entry.code == 2'd2);
        read.discard = (entry.code == 2'd3);
        read.sent_before = tx_sent;
        read.returned_before = tx_returned;
        reads_waiting.push_back(read);
        if (read.discard) begin
          rx_drops_high++;
          top_flag_raise(TOP_RX_OVERFLOW, 1'b0);
        end
        if (read.target > TOP) top_flag_raise(TOP_BAD_TARGET, 1'b1);
      end
      default: begin
        rx_drops_low++;
        rx_drops_high++;
        top_flag_raise(TOP_BAD_KIND, 1'b1);
      end
    endcase
  endfunction

  // A cell with a gap is dropped whole and returns the credit of its channel
  function automatic void cell_sent_with_gap(fabric_cell_t entry);
    rx_drops_low++;
    rx_drops_high++;
    top_flag_raise(TOP_RX_GAP, 1'b1);
    if (entry.vc < 8) ghost_credits[entry.vc]++;
    else if (entry.spend) control_sent.push_back(cycle);
  endfunction

  // ==========================================================================
  // Receive credits and the playout queues
  // ==========================================================================

  typedef struct packed {
    blocks_t     blocks;
    logic [5:0]  seq_number;
    logic [39:0] tag;
    longint      arrival;
    longint      in_ps;
    longint      r_low;
    longint      r_high;
    logic [31:0] number;
  } play_t;

  play_t  playout [LANES][$];
  int     play_low_index  [LANES];
  int     play_high_index [LANES];
  longint play_low_ready  [LANES];
  longint play_high_ready [LANES];
  int     played [LANES];
  int     released_waiting = 0;
  int     credits_seen [9];

  function automatic void playout_push(int lane, fabric_cell_t entry, longint a);
    play_t play_cell;
    play_cell.blocks = unpack_cell(entry.beats);
    play_cell.seq_number = entry.beats[0][123:118];
    play_cell.tag = entry.beats[0][103:64];
    play_cell.arrival = a;
    play_cell.in_ps = entry.in_ps;
    play_cell.r_low = -1;
    play_cell.r_high = -1;
    play_cell.number = played[lane];
    played[lane]++;
    playout[lane].push_back(play_cell);
  endfunction

  function automatic void playout_reset();
    for (int lane = 0; lane < LANES; lane++) begin
      playout[lane].delete();
      play_low_index[lane] = 0;
      play_high_index[lane] = 0;
      play_low_ready[lane] = 0;
      play_high_ready[lane] = 0;
      ghost_credits[lane] = 0;
    end
    control_sent.delete();
  endfunction

  function automatic void ofs_range(int lane, output logic [39:0] low, output logic [39:0] high);
    if (cycle > ofs_settle[lane]) begin
      low = servo_ofs[lane];
      high = servo_ofs[lane];
    end else begin
      low = ofs_low[lane];
      high = ofs_high[lane];
    end
  endfunction

  // Two release compares run beside the design: the earliest release that a
  // head could have, and the latest
  function automatic void playout_step();
    logic [39:0] low;
    logic [39:0] high;
    play_t       play_cell;
    if (!link_live()) return;
    for (int lane = 0; lane < LANES; lane++) begin
      ofs_range(lane, low, high);
      if (play_low_index[lane] < playout[lane].size()) begin
        play_cell = playout[lane][play_low_index[lane]];
        if (cycle >= play_low_ready[lane] && cycle >= play_cell.arrival + WRITE_MIN && at_or_after(tod_of(cycle), play_cell.tag + low)) begin
          playout[lane][play_low_index[lane]].r_low = cycle;
          released_waiting++;
          play_low_ready[lane] = cycle + 4;
          play_low_index[lane]++;
          tx_release(lane, play_cell, cycle);
        end
      end
      if (play_high_index[lane] < playout[lane].size()) begin
        play_cell = playout[lane][play_high_index[lane]];
        if (cycle >= play_high_ready[lane] && cycle >= play_cell.arrival + WRITE_MAX && at_or_after(tod_of(cycle), play_cell.tag + high)) begin
          playout[lane][play_high_index[lane]].r_high = cycle;
          play_high_ready[lane] = cycle + BURST_SPACING;
          play_high_index[lane]++;
          tx_write_known(lane, play_cell.number, cycle);
        end
      end
      if (playout[lane].size() > 0 && playout[lane][0].r_high >= 0 && cycle > playout[lane][0].r_high + 1 + CREDIT_SLACK + released_waiting) begin
        fail($sformatf("lane %0d cell %0d due by cycle %0d is not released", lane, playout[lane][0].number, playout[lane][0].r_high));
        void'(playout_pop(lane));
      end
    end
  endfunction

  function automatic play_t playout_pop(int lane);
    play_t play_cell;
    play_cell = playout[lane].pop_front();
    if (play_cell.r_low >= 0) released_waiting--;
    if (play_low_index[lane] > 0) play_low_index[lane]--;
    if (play_high_index[lane] > 0) play_high_index[lane]--;
    return play_cell;
  endfunction

  function automatic void credit_rx_sample();
    int vc;
    if (!core_judged || !link_live()) return;
    if (fab_rx_credit !== 1'b1) begin
      if (fab_rx_credit !== 1'b0) fail("fab_rx_credit is unknown");
      return;
    end
    vc = int'(fab_rx_credit_vc);
    if (vc > 8) begin
      fail($sformatf("credit returned on channel %0d", vc));
      return;
    end
    credits_seen[vc]++;
    if (credit_window_on) credit_window.push_back(cycle);
    if (rx_outstanding[vc] == 0) begin
      fail($sformatf("credit on channel %0d with no cell outstanding", vc));
      return;
    end
    rx_outstanding[vc]--;
    rx_credit[vc]++;
    if (vc == 8) begin
      if (control_sent.size() > 0) void'(control_sent.pop_front());
      return;
    end
    if (playout[vc].size() > 0 && playout[vc][0].r_low >= 0 && cycle >= playout[vc][0].r_low + 1) begin
      play_t play_cell;
      play_cell = playout_pop(vc);
      tx_write_known(vc, play_cell.number, cycle - 1);

      // A credit ahead of the latest release of its cell bounds that release,
      // and the latest release of the next cell counts from it
      if (play_cell.r_high < 0 && play_high_ready[vc] < cycle - 1 + BURST_SPACING) play_high_ready[vc] = cycle - 1 + BURST_SPACING;
      return;
    end
    if (ghost_credits[vc] > 0) begin
      ghost_credits[vc]--;
      return;
    end
    if (playout[vc].size() == 0) fail($sformatf("credit on channel %0d with no cell queued", vc));
    else fail($sformatf("lane %0d credit in cycle %0d before the release of cell %0d, earliest %0d",
                        vc, cycle, playout[vc][0].number, playout[vc][0].r_low + 1));
  endfunction

  // ==========================================================================
  // Transmit side of each lane
  // ==========================================================================

  typedef struct packed {
    logic [65:0] block;
    logic [2:0]  position;
    logic        first;
    logic        optional;
    logic        settles;
    logic        may_not_fit;
    logic [31:0] number;
    longint      write_low;
    longint      write_high;
    longint      arrive_low;
    longint      arrive_high;
    longint      in_ps;
    longint      release_ps;
    longint      write_fs;
    logic        release_exact;
    logic        arrive_exact;
    longint      release_low;
    longint      release_high;
  } tx_entry_t;

  tx_entry_t   tx_expect [LANES][$];
  bit          tx_started   [LANES];
  bit          tx_stopped   [LANES];
  longint      tx_stop_ps   [LANES];
  int          tx_stop_edges [LANES];
  bit          tx_in_reset  [LANES];
  longint      tx_rise_ps   [LANES];
  longint      tx_fall_ps   [LANES];
  bit          seq_expected_valid [LANES];
  logic [5:0]  seq_expected [LANES];
  bit          tx_presented [LANES];
  logic [65:0] tx_presented_block [LANES];
  bit          latency_known  [LANES];
  bit          latency_active [LANES];
  longint      latency_ref    [LANES];
  int          tx_accepted_low  [LANES];
  int          tx_accepted_high [LANES];
  int          tx_taken       [LANES];
  int          tx_data_blocks [LANES];
  int          tx_fillers     [LANES];
  int          tx_ready_mode  [LANES];
  bit          tx_output_judged = 1'b0;

  // Delay from the release cycle to block 0 on pcs_tx, for cells that reach
  // an idle output
  bit          latency_sweep = 1'b0;
  longint      sweep_low   [LANES];
  longint      sweep_high  [LANES];
  int          sweep_cells [LANES];

  // Rising tx_clk edges in femtoseconds, enough of each lane to span a hold
  localparam int EDGES_KEPT = 80;
  longint      tx_edge_fs [LANES][$];

  // --------------------------------------------------------------------------
  // Transmit cycles
  // --------------------------------------------------------------------------

  // tx_clk cycles of each lane are numbered by the rising edge that begins
  // them. A block written by the core side is readable from the second or
  // third cycle after the one it was written in, and its write lies between
  // write_low and write_high, so it is readable from arrive_low at the
  // earliest and from arrive_high for certain. A block presented in cycle n
  // was loaded in cycle n - 1. EDGE_MARGIN covers the rounding of the
  // bench's write times.
  localparam longint NEVER          = 64'h3FFF_FFFF_FFFF_FFFF;
  localparam longint EDGE_MARGIN    = 3;
  localparam longint LEVEL_CROSSING = 32;

  longint      tx_cycle       [LANES];
  longint      load_cycle     [LANES];
  longint      tx_filler_load [LANES];

  // Loads since the start, the start's own being 1, and the load that sent
  // the last block 0 (-1 for none in this run)
  longint      load_index    [LANES];
  longint      first_index   [LANES];

  // Block 0 sent last: its cell, release window and time, its lag, the
  // cells dropped at the full FIFO since, and the loads that sent a filler
  // since
  logic [31:0] prev_number       [LANES];
  real         lag_low           [LANES];
  real         lag_high          [LANES];
  longint      prev_release_low  [LANES];
  longint      prev_release_high [LANES];
  longint      prev_sent_ps      [LANES];
  int          drops_since       [LANES];
  longint      fillers_since     [LANES][$];

  // Start level before the last write and the cycle of that write, with
  // time for the write to pass the configuration path
  logic [31:0] start_before  [LANES];
  longint      start_written [LANES];

  // Write times only fall as they become known, so the search stops at the
  // first block whose readable cycle is certain
  function automatic void arrivals_resolve(int lane);
    longint edge_ps;
    edge_ps = now_ps();
    for (int i = tx_expect[lane].size() - 1; i >= 0; i--) begin
      if (tx_expect[lane][i].arrive_high != NEVER) break;
      if (tx_expect[lane][i].arrive_low == NEVER && edge_ps > tx_expect[lane][i].write_low - EDGE_MARGIN)
        tx_expect[lane][i].arrive_low = tx_cycle[lane] + 1;
      if (edge_ps > tx_expect[lane][i].write_high + EDGE_MARGIN) tx_expect[lane][i].arrive_high = tx_cycle[lane] + 2;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Released cells
  // --------------------------------------------------------------------------

  function automatic void tx_epoch(int lane);
    tx_expect[lane].delete();
    tx_started[lane] = 1'b0;
    seq_expected_valid[lane] = 1'b0;
    tx_presented[lane] = 1'b0;
    load_index[lane] = 0;
    first_index[lane] = -1;
    drops_since[lane] = 0;
    fillers_since[lane].delete();
    latency_known[lane] = 1'b0;
    latency_active[lane] = 1'b1;
    tx_accepted_low[lane] = 0;
    tx_accepted_high[lane] = 0;
    tx_taken[lane] = 0;
  endfunction

  function automatic void tx_stop(int lane, longint from_ps);
    tx_stopped[lane] = 1'b1;
    tx_stop_ps[lane] = from_ps;
    tx_stop_edges[lane] = 0;
    tx_epoch(lane);
  endfunction

  // A cell leaves the playout queue in cycle r at the earliest; its blocks are
  // written from r + 7 to r + 10
  function automatic void tx_release(int lane, play_t play_cell, longint r);
    int         gap;
    bit         after_reset;
    bit         may_not_fit;
    longint     edge_ps;
    tx_entry_t  entry;
    logic [39:0] low;
    logic [39:0] high;
    edge_ps = now_ps() + longint'(CORE_PERIOD * 500.0);
    ofs_range(lane, low, high);
    after_reset = tx_in_reset[lane] || (now_ps() < tx_rise_ps[lane] + TX_RISE) || (now_ps() < core_rise_ps + TX_RISE + 10000);
    gap = 0;
    if (seq_expected_valid[lane]) gap = int'(6'(play_cell.seq_number - seq_expected[lane]));
    seq_expected_valid[lane] = 1'b1;
    seq_expected[lane] = play_cell.seq_number + 6'd1;

    // The core side sees the reset by now, so the cell is dropped without a count
    if (tx_in_reset[lane] && now_ps() >= tx_stop_ps[lane] + TX_DROP_AFTER) return;

    // 32 places; the core side sees the read side up to two blocks late and
    // the presented block may already have left the FIFO. The occupancy only
    // falls between the earliest and the actual release, so a cell that fits
    // now must fit, and one that does not may fit later.
    may_not_fit = (tx_accepted_high[lane] - tx_taken[lane] + 2 > 25);
    if (may_not_fit) begin
      tx_overflows_high[lane]++;
      flag_raise(lane, STATUS_TX_OVERFLOW, 1'b0);
    end

    if (gap > 0 && !after_reset) begin
      gap_cells[lane]++;
      flag_raise(lane, STATUS_SEQ_GAP, 1'b1);
    end
    tx_accepted_high[lane] += 7;
    if (!after_reset && !may_not_fit) tx_accepted_low[lane] += 7;
    for (int b = 0; b < 7; b++) begin
      entry.block = play_cell.blocks[b];
      entry.position = 3'(b);
      entry.first = (b == 0);
      entry.optional = after_reset || may_not_fit;
      entry.settles = after_reset && !tx_in_reset[lane];
      entry.may_not_fit = may_not_fit;
      entry.number = play_cell.number;
      entry.write_low = edge_ps + longint'(CORE_PERIOD * 1000.0) * ((b == 0) ? 7 : (b + 1) / 2 + 7);
      entry.write_high = NEVER;
      entry.arrive_low = NEVER;
      entry.arrive_high = NEVER;
      entry.in_ps = (b == 0) ? play_cell.in_ps : 0;
      entry.release_ps = edge_ps;
      entry.write_fs = now_fs() + longint'(7.5 * CORE_PERIOD * 1.0e6);
      entry.release_exact = latency_sweep && low == high && r >= play_cell.arrival + WRITE_MAX && !after_reset;
      entry.arrive_exact = 1'b0;
      entry.release_low = r;
      entry.release_high = NEVER;
      tx_expect[lane].push_back(entry);
    end
  endfunction

  // The latest release of a cell is known: its block b is written by
  // r + 7 + (b + 1) / 2. Until then the write has no upper bound, because
  // cells due together leave ten cycles apart while their earliest releases
  // are taken four apart, so these fall far behind in a long burst.
  function automatic void tx_write_known(int lane, logic [31:0] number, longint r);
    longint latest;
    for (int i = 0; i < tx_expect[lane].size(); i++) begin
      if (tx_expect[lane][i].number != number) continue;
      latest = edge_at[(cycle - 1) % RING] + longint'(CORE_PERIOD * 1000.0) * (r - cycle + 8 + (tx_expect[lane][i].position + 1) / 2);
      if (tx_expect[lane][i].write_high > latest) tx_expect[lane][i].write_high = latest;
      if (tx_expect[lane][i].release_high > r) tx_expect[lane][i].release_high = r;
    end
    if (first_index[lane] >= 0 && prev_number[lane] == number && prev_release_high[lane] > r) prev_release_high[lane] = r;
  endfunction

  // --------------------------------------------------------------------------
  // Start
  // --------------------------------------------------------------------------

  // From the first cycle in which the FIFO may hold level blocks or the
  // oldest cell may have waited 7 floor((level - 1) / 7) cycles, to the
  // cycle by which one of the two holds
  function automatic void start_window(int lane, int level, output longint earliest, output longint latest);
    longint depth;
    int     sure;
    earliest = NEVER;
    latest = NEVER;
    if (level == 0) begin
      earliest = 0;
      return;
    end
    depth = 7 * ((level - 1) / 7);
    if (tx_expect[lane].size() >= level) earliest = tx_expect[lane][level - 1].arrive_low;
    if (level <= 28 && tx_expect[lane].size() > 0 && tx_expect[lane][0].arrive_low != NEVER &&
        tx_expect[lane][0].arrive_low + depth < earliest)
      earliest = tx_expect[lane][0].arrive_low + depth;
    sure = 0;
    foreach (tx_expect[lane][i]) begin
      if (tx_expect[lane][i].optional) continue;
      sure++;
      if (sure == 1 && level <= 28 && tx_expect[lane][i].arrive_high != NEVER && tx_expect[lane][i].arrive_high + depth < latest)
        latest = tx_expect[lane][i].arrive_high + depth;
      if (sure == level && tx_expect[lane][i].arrive_high < latest) latest = tx_expect[lane][i].arrive_high;
    end
  endfunction

  // A write of TX_START_LEVEL reaches the transmit side a while after its
  // cell, and until then the level before it may start the output
  function automatic bit start_allowed(int lane, longint start_cycle);
    longint earliest;
    longint latest;
    start_window(lane, int'(lane_start[lane]), earliest, latest);
    if (start_cycle >= earliest && start_cycle >= start_written[lane]) return 1'b1;
    start_window(lane, int'(start_before[lane]), earliest, latest);
    return start_cycle >= earliest && start_cycle <= start_written[lane] + LEVEL_CROSSING;
  endfunction

  // A start that the wait rule cannot have made in its cycle was made by the
  // level. The block at the start level then became readable in that very
  // cycle.
  function automatic void start_arrival(int lane, longint start_cycle);
    int level;
    level = int'(lane_start[lane]);
    if (level < 1 || level > 28 || start_cycle <= start_written[lane] + LEVEL_CROSSING) return;
    if (tx_expect[lane].size() < level || tx_expect[lane][0].arrive_low == NEVER) return;
    if (start_cycle >= tx_expect[lane][0].arrive_low + 7 * ((level - 1) / 7)) return;
    for (int i = 0; i < level; i++) if (tx_expect[lane][i].optional) return;
    if (tx_expect[lane][level - 1].arrive_low > start_cycle) return;
    tx_expect[lane][level - 1].arrive_low = start_cycle;
    tx_expect[lane][level - 1].arrive_exact = 1'b1;
  endfunction

  function automatic longint start_latest(int lane);
    longint earliest;
    longint latest;
    longint latest_before;
    start_window(lane, int'(lane_start[lane]), earliest, latest);
    start_window(lane, int'(start_before[lane]), earliest, latest_before);
    if (latest_before < start_written[lane]) return latest_before;
    return (latest > start_written[lane] + LEVEL_CROSSING) ? latest : start_written[lane] + LEVEL_CROSSING;
  endfunction

  // --------------------------------------------------------------------------
  // Holds
  // --------------------------------------------------------------------------

  // The lane measures P afresh after each core or transmit reset, over 64
  // tx_clk cycles first and then over lengths that double up to 2,048, each
  // good to a core cycle over its length. P is unknown until the first
  // measure can have ended, and known from MEASURE_CORE cycles after a core
  // reset ends and MEASURE_TX after tx_rst_n rises. The core reset ends at
  // the seventh rising edge of clk_core after core_rst_n rises, where the
  // core domain leaves reset, and the bench raises core_rst_n half a cycle
  // ahead of a rising edge. The output learns P through a crossing of its
  // own, which is not given, so it is allowed OUTPUT_CROSSING cycles more.
  // The error is in sixteenths of a ns for each period and takes in the
  // measure's rounding.
  localparam int  MEASURE_FIRST   = 64;
  localparam int  MEASURE_CORE    = 80;
  localparam int  MEASURE_TX      = 80;
  localparam int  OUTPUT_CROSSING = 4;
  localparam real STEP_LONG       = 32768.0;
  localparam real PERIOD_LIMIT    = 128.0;
  localparam int  WINDOW_SCAN     = 48;

  // Time of a lane's tx_clk cycle counted from the last core reset
  function automatic longint after_core_reset(int lane, int cycles);
    return core_rise_ps + longint'(real'(cycles) * tx_period[lane] * 1000.0);
  endfunction

  // The measure restarts at the later of the last core and transmit resets
  function automatic longint core_end_ps();
    return core_rise_ps + longint'(6.5 * CORE_PERIOD * 1000.0);
  endfunction

  function automatic longint measure_start(int lane);
    return (tx_rise_ps[lane] > core_end_ps()) ? tx_rise_ps[lane] : core_end_ps();
  endfunction

  function automatic real period_error(int lane, longint at_ps);
    longint periods;
    int     marks;
    periods = longint'(real'(at_ps - measure_start(lane)) / (tx_period[lane] * 1000.0)) - 16;
    marks = 1;
    while (marks < 32 && periods >= 64 * (2 * marks + 1)) marks *= 2;
    return 16.0 / real'(64 * marks) + 0.02;
  endfunction

  function automatic longint cycle_time(longint c);
    return now_ps() - longint'(real'(cycle - c) * CORE_PERIOD * 1000.0);
  endfunction

  function automatic bit load_near(longint at_cycle, int cycles);
    foreach (load_cycles[i])
      if (load_cycles[i] >= at_cycle - cycles && load_cycles[i] <= at_cycle + cycles) return 1'b1;
    return 1'b0;
  endfunction

  // P as the lane may hold it at a time: whether it may be unknown then,
  // whether it may be known, and its values when known, in sixteenths of a
  // ns. The lane sees a reset within one tx_clk period and three core
  // cycles of its fall. Times before the last reset's fall belong to an
  // earlier run and are not tracked, so P may then be either.
  function automatic void period_at(int lane, longint at_ps, bit at_output,
                                    output real low, output real high, output bit unknown, output bit known);
    real    error;
    longint cycle_ps;
    longint fall_ps;
    longint from_ps;
    int     limit;
    error = period_error(lane, at_ps);
    low = tx_period[lane] * 16.0 - error;
    high = tx_period[lane] * 16.0 + error;
    unknown = 1'b1;
    known = 1'b1;
    cycle_ps = longint'(tx_period[lane] * 1000.0);
    fall_ps = (tx_fall_ps[lane] > core_fall_ps) ? tx_fall_ps[lane] : core_fall_ps;
    from_ps = measure_start(lane);
    limit = ((tx_rise_ps[lane] > core_end_ps()) ? MEASURE_TX : MEASURE_CORE) + (at_output ? OUTPUT_CROSSING : 0);
    if (at_ps < fall_ps) return;
    if (core_in_reset || tx_in_reset[lane] || at_ps < from_ps) begin
      if (at_ps >= fall_ps + cycle_ps + longint'(3.0 * CORE_PERIOD * 1000.0)) known = 1'b0;
      return;
    end
    if (at_ps < from_ps + MEASURE_FIRST * cycle_ps) known = 1'b0;
    else if (at_ps >= from_ps + limit * cycle_ps) unknown = 1'b0;
  endfunction

  // Over a span P only turns from unknown to known between resets, so it
  // may be unknown, or known, somewhere in the span when it may be at one of
  // its ends
  function automatic void period_span(int lane, longint from_ps, longint to_ps, bit at_output,
                                      output real low, output real high, output bit unknown, output bit known);
    real to_low;
    real to_high;
    bit  to_unknown;
    bit  to_known;
    period_at(lane, from_ps, at_output, low, high, unknown, known);
    period_at(lane, to_ps, at_output, to_low, to_high, to_unknown, to_known);
    unknown = unknown || to_unknown;
    known = known || to_known;
    if (to_low < low) low = to_low;
    if (to_high > high) high = to_high;
  endfunction

  // T in cycle c, with later cycles taken as free of loads
  function automatic logic [39:0] tod_in(longint c);
    if (c < cycle) return tod_of(c);
    return tod_ahead(c);
  endfunction

  function automatic longint tod_change(logic [39:0] later, logic [39:0] earlier);
    logic [39:0] difference;
    difference = later - earlier;
    return longint'($signed(difference));
  endfunction

  // Change of T from one release window to a later one, at beat 0 on
  // egr_data five cycles after each release. A block 0 that is readable was
  // released eight cycles ago or more, which bounds a window whose end is
  // not yet known. Near a load of T every pair of cycles is taken.
  function automatic void release_change(longint from_low, longint from_high, longint to_low, longint to_high,
                                         output longint low, output longint high);
    longint change;
    if (to_high > cycle - 7) to_high = cycle - 7;
    if (cycle - from_low > RING - 256) begin
      low = NEVER / 2;
      high = NEVER / 2;
      return;
    end
    if (tod_jump_cycle < from_low - 2 || tod_jump_cycle > to_high + 7) begin
      low = tod_change(tod_in(to_low + 5), tod_in(from_high + 5));
      high = tod_change(tod_in(to_high + 5), tod_in(from_low + 5));
      return;
    end
    if (from_high - from_low > WINDOW_SCAN || to_high - to_low > WINDOW_SCAN) begin
      low = -NEVER;
      high = NEVER;
      return;
    end
    low = NEVER;
    high = -NEVER;
    for (longint a = from_low; a <= from_high; a++)
      for (longint b = to_low; b <= to_high; b++) begin
        change = tod_change(tod_in(b + 5), tod_in(a + 5));
        if (change < low) low = change;
        if (change > high) high = change;
      end
  endfunction

  // Start levels that the transmit side may hold now
  function automatic void start_bounds(int lane, output int low, output int high);
    low = int'(lane_start[lane]);
    high = low;
    if (tx_cycle[lane] <= start_written[lane] + LEVEL_CROSSING) begin
      if (int'(start_before[lane]) < low) low = int'(start_before[lane]);
      if (int'(start_before[lane]) > high) high = int'(start_before[lane]);
    end
  endfunction

  // Blocks from the head on that the transmit side may see in the FIFO in a load
  function automatic void level_bounds(int lane, int head, longint load, output int low, output int high);
    low = 0;
    high = 0;
    for (int i = head; i < tx_expect[lane].size(); i++) begin
      if (load >= tx_expect[lane][i].arrive_low) high++;
      if (load >= tx_expect[lane][i].arrive_high && !tx_expect[lane][i].optional) low++;
    end
  endfunction

  // Release step of the cell at the head: T from the release of the cell
  // whose block 0 left last to its own, less seven periods for each cell
  // dropped at the full FIFO since. The cell carries it (real) only when P
  // was known at both acceptances, and a step of 0 otherwise. Each flag
  // tells whether some reading of the windows gives it (may) and whether
  // every one does (must).
  function automatic void step_window(int lane, int head, int drops, output real step_low, output real step_high,
                                      output bit real_may, output bit real_must, output bit long_may, output bit long_must);
    tx_entry_t entry;
    longint    change_low;
    longint    change_high;
    longint    accept_to;
    real       before_low;
    real       before_high;
    bit        before_unknown;
    bit        before_known;
    real       accept_low;
    real       accept_high;
    bit        accept_unknown;
    bit        accept_known;
    entry = tx_expect[lane][head];
    release_change(prev_release_low[lane], prev_release_high[lane], entry.release_low, entry.release_high, change_low, change_high);
    accept_to = cycle_time(((entry.release_high < cycle - 7) ? entry.release_high : cycle - 7) + 8);
    period_span(lane, cycle_time(prev_release_low[lane] + 4), cycle_time(prev_release_high[lane] + 8), 1'b0,
                before_low, before_high, before_unknown, before_known);
    period_span(lane, cycle_time(entry.release_low + 4), accept_to, 1'b0, accept_low, accept_high, accept_unknown, accept_known);
    step_low = real'(change_low) - real'(drops) * 7.0 * accept_high;
    step_high = real'(change_high) - real'(drops) * (7.0 * accept_low - 1.0);
    real_may = before_known && accept_known;
    real_must = !before_unknown && !accept_unknown;
    long_must = real_must &&
                (step_low >= STEP_LONG || real'(change_low) >= 2.0 * STEP_LONG || (step_high < 0.0 && step_low >= -STEP_LONG));
    long_may = real_may && (step_high >= STEP_LONG || real'(change_high) >= STEP_LONG || step_low < 0.0);
  endfunction

  // The two rules that may hold block 0 at the head in the load of the given
  // index. A long step holds it as at a start, while the FIFO holds fewer
  // blocks than the start level and for no more fillers than the start
  // depth. Any other step s that the cell carries holds it until
  // (n + 1/2) P reaches s + a, n slots after the block 0 sent before it and
  // with a that block 0's lag, but only when P was known as that block 0
  // left.
  function automatic void hold_rules(int lane, int head, longint load, longint index, int drops,
                                     output bit long_may, output bit long_must, output bit step_may, output bit step_must,
                                     output bit level_may, output bit level_must);
    tx_entry_t entry;
    real       elapsed;
    real       step_low;
    real       step_high;
    bit        real_may;
    bit        real_must;
    real       before_low;
    real       before_high;
    bit        before_unknown;
    bit        before_known;
    real       hold_low;
    real       hold_high;
    bit        hold_unknown;
    bit        hold_known;
    int        level_low;
    int        level_high;
    int        start_low;
    int        start_high;
    int        held_low;
    int        held_high;
    entry = tx_expect[lane][head];
    step_window(lane, head, drops, step_low, step_high, real_may, real_must, long_may, long_must);
    period_span(lane, prev_sent_ps[lane], prev_sent_ps[lane], 1'b1, before_low, before_high, before_unknown, before_known);
    period_span(lane, prev_sent_ps[lane], now_ps(), 1'b1, hold_low, hold_high, hold_unknown, hold_known);

    elapsed = real'(index - first_index[lane]) + 0.5;
    step_may = real_may && before_known && elapsed * hold_low < step_high + lag_high[lane];
    step_must = real_must && !before_unknown && elapsed * hold_high < step_low + lag_low[lane];

    level_bounds(lane, head, load, level_low, level_high);
    start_bounds(lane, start_low, start_high);
    held_low = 0;
    held_high = 0;
    foreach (fillers_since[lane][i]) begin
      if (fillers_since[lane][i] >= entry.arrive_high) held_low++;
      if (fillers_since[lane][i] >= entry.arrive_low) held_high++;
    end
    level_may = level_low < start_high && held_low < start_depth(start_high);
    level_must = level_high < start_low && held_high < start_depth(start_low);
  endfunction

  // Lag of the block 0 at the head as it leaves in the load of the given
  // index. With past = (n + 1/2) P - s - a, a block 0 that its step placed
  // (past below one period) keeps 15/16 (P/2 - past), so that the reference
  // moves a sixteenth of the way toward its release. The first block 0
  // after a reset, one with a long step or a step of 0, one that leaves when
  // P was unknown as the block 0 before it left, and one with past of a
  // period or more restart the reference with a lag of -P/8. Where the
  // windows allow both, the lag spans both. LAG_ROUND covers the lane's
  // rounding.
  localparam real LAG_ROUND = 0.05;

  function automatic void lag_update(int lane, longint index, int drops);
    real step_low;
    real step_high;
    bit  real_may;
    bit  real_must;
    bit  long_may;
    bit  long_must;
    real before_low;
    real before_high;
    bit  before_unknown;
    bit  before_known;
    real hold_low;
    real hold_high;
    bit  hold_unknown;
    bit  hold_known;
    real elapsed;
    real past_low;
    real past_high;
    bit  follow_may;
    bit  restart_may;
    real low;
    real high;
    period_span(lane, now_ps(), now_ps(), 1'b1, hold_low, hold_high, hold_unknown, hold_known);
    follow_may = 1'b0;
    restart_may = 1'b1;
    past_low = 0.0;
    past_high = 0.0;
    if (first_index[lane] >= 0) begin
      step_window(lane, 0, drops, step_low, step_high, real_may, real_must, long_may, long_must);
      period_span(lane, prev_sent_ps[lane], prev_sent_ps[lane], 1'b1, before_low, before_high, before_unknown, before_known);
      period_span(lane, prev_sent_ps[lane], now_ps(), 1'b1, hold_low, hold_high, hold_unknown, hold_known);
      elapsed = real'(index - first_index[lane]) + 0.5;
      past_low = elapsed * hold_low - step_high - lag_high[lane];
      past_high = elapsed * hold_high - step_low - lag_low[lane];
      follow_may = real_may && !long_must && before_known && past_low < hold_high;
      restart_may = !real_must || long_may || before_unknown || past_high >= hold_low;
    end
    low = PERIOD_LIMIT;
    high = -PERIOD_LIMIT;
    if (restart_may) begin
      low = -hold_high / 8.0;
      high = -hold_low / 8.0;
    end
    if (follow_may) begin
      if (past_low < 0.0) past_low = 0.0;
      if (past_high > hold_high) past_high = hold_high;
      if (15.0 / 16.0 * (hold_low / 2.0 - past_high) < low) low = 15.0 / 16.0 * (hold_low / 2.0 - past_high);
      if (15.0 / 16.0 * (hold_high / 2.0 - past_low) > high) high = 15.0 / 16.0 * (hold_high / 2.0 - past_low);
    end
    lag_low[lane] = low - LAG_ROUND;
    lag_high[lane] = high + LAG_ROUND;
  endfunction

  function automatic int start_depth(int level);
    if (level < 1) return 0;
    if (level > 28) return 21;
    return 7 * ((level - 1) / 7);
  endfunction

  // The start's load and the first block 0 after a reset are never held
  function automatic void hold_bounds(int lane, int head, longint load, longint index, int drops, output bit may, output bit must);
    bit long_may;
    bit long_must;
    bit step_may;
    bit step_must;
    bit level_may;
    bit level_must;
    may = 1'b0;
    must = 1'b0;
    if (!tx_expect[lane][head].first || index <= 1 || first_index[lane] < 0) return;
    hold_rules(lane, head, load, index, drops, long_may, long_must, step_may, step_must, level_may, level_must);
    may = (long_may && level_may) || (!long_must && step_may);
    must = (!long_may || level_must) && (long_must || step_must);
  endfunction

  // --------------------------------------------------------------------------
  // Output
  // --------------------------------------------------------------------------

  // Block 0 departures kept for a test's own checks
  typedef struct {
    logic [31:0] number;
    longint      index;
    longint      load;
    longint      arrive_high;
    longint      release_low;
    longint      release_high;
    longint      slot_ps;
    real         error;
  } departure_t;

  bit          departures_on = 1'b0;
  departure_t  departures [LANES][$];

  function automatic void tx_slot(int lane);
    longint slot_ps;
    longint latest;
    bit     taken;
    slot_ps = now_ps() + longint'(tx_period[lane] * 500.0);
    if (!tx_output_judged) return;
    if (tx_stopped[lane]) begin
      if (tx_stop_edges[lane] < 3) begin
        if (pcs_tx_valid[lane] === 1'b1 && pcs_tx_block[lane] == FILLER_BLOCK && !core_in_reset) begin
          underruns_high[lane]++;
          flag_raise(lane, STATUS_UNDERRUN, 1'b0);
        end
        return;
      end
      if (pcs_tx_valid[lane] !== 1'b0) fail($sformatf("pcs_tx_valid%0d is 1 while the transmit side is in reset", lane));
      return;
    end
    if (!tx_started[lane]) begin
      if (pcs_tx_valid[lane] === 1'b1) begin
        if (!start_allowed(lane, tx_cycle[lane] - 1))
          fail($sformatf("lane %0d output started in tx_clk cycle %0d with %0d blocks written, before TX_START_LEVEL %0d allows it",
                         lane, tx_cycle[lane] - 1, tx_expect[lane].size(), lane_start[lane]));
        else start_arrival(lane, tx_cycle[lane] - 1);
        tx_started[lane] = 1'b1;
        load_index[lane] = 0;
      end else begin
        if (pcs_tx_valid[lane] !== 1'b0) fail($sformatf("pcs_tx_valid%0d is unknown", lane));
        latest = start_latest(lane);
        if (tx_cycle[lane] > latest)
          fail($sformatf("lane %0d output did not start by tx_clk cycle %0d with %0d blocks written, TX_START_LEVEL is %0d",
                         lane, latest, tx_expect[lane].size(), lane_start[lane]));
        return;
      end
    end
    if (pcs_tx_valid[lane] !== 1'b1) begin
      fail($sformatf("pcs_tx_valid%0d fell after the output started", lane));
      tx_started[lane] = 1'b0;
      return;
    end
    if (tx_presented[lane] && pcs_tx_block[lane] !== tx_presented_block[lane])
      fail($sformatf("pcs_tx_block%0d changed without pcs_tx_ready", lane));
    if (!tx_presented[lane]) begin
      load_cycle[lane] = tx_cycle[lane] - 1;
      load_index[lane]++;
      if (pcs_tx_block[lane] == FILLER_BLOCK) filler_presented(lane, load_cycle[lane]);
    end
    taken = pcs_tx_ready[lane];
    if (!taken) latency_active[lane] = 1'b0;
    tx_presented[lane] = !taken;
    tx_presented_block[lane] = pcs_tx_block[lane];
    if (taken && pcs_tx_block[lane] != FILLER_BLOCK) data_taken(lane, pcs_tx_block[lane], slot_ps, load_cycle[lane]);
  endfunction

  // A filler counts as an underrun when its slot found the FIFO empty and
  // not when it holds a block 0, however long it waits for pcs_tx_ready.
  // Each head that the FIFO may have is judged, passing over cells that may
  // have been dropped.
  function automatic void filler_presented(int lane, longint load);
    bit empty;
    bit held;
    int drops;
    bit may;
    bit must;
    int head;
    tx_fillers[lane]++;
    tx_filler_load[lane] = load;
    empty = 1'b0;
    held = 1'b0;
    drops = drops_since[lane];
    head = 0;
    while (1'b1) begin
      if (head >= tx_expect[lane].size()) begin
        empty = 1'b1;
        break;
      end
      if (load < tx_expect[lane][head].arrive_high) empty = 1'b1;
      if (load >= tx_expect[lane][head].arrive_low) begin
        hold_bounds(lane, head, load, load_index[lane], drops, may, must);
        if (may) held = 1'b1;
      end
      if (!tx_expect[lane][head].optional || !tx_expect[lane][head].first) break;
      if (tx_expect[lane][head].may_not_fit) drops++;
      head += 7;
    end
    fillers_since[lane].push_back(load);
    if (!empty && !held) begin
      fail($sformatf("lane %0d filler block in tx_clk cycle %0d, load %0d of the run, while block %0d of cell %0d is readable from cycle %0d and not held",
                     lane, load, load_index[lane], tx_expect[lane][0].position, tx_expect[lane][0].number, tx_expect[lane][0].arrive_high));
    end else if (!held) begin
      underruns_low[lane]++;
      underruns_high[lane]++;
      flag_raise(lane, STATUS_UNDERRUN, 1'b1);
    end else if (empty) begin
      underruns_high[lane]++;
      flag_raise(lane, STATUS_UNDERRUN, 1'b0);
    end
  endfunction

  // Cells that may not have fitted and never left were dropped
  function automatic void tx_leftovers(int lane);
    for (int i = 0; i < tx_expect[lane].size(); i++) begin
      if (!tx_expect[lane][i].optional || !tx_expect[lane][i].first) continue;
      if (tx_expect[lane][i].may_not_fit) begin
        tx_overflows_low[lane]++;
        flag_raise(lane, STATUS_TX_OVERFLOW, 1'b1);
        drops_since[lane]++;
      end
      tx_accepted_high[lane] -= 7;
    end
    while (tx_expect[lane].size() > 0 && tx_expect[lane][0].optional) void'(tx_expect[lane].pop_front());
  endfunction

  function automatic void data_taken(int lane, logic [65:0] block, longint slot_ps, longint load);
    tx_entry_t entry;
    longint    latency;
    longint    tolerance;
    longint    change_low;
    longint    change_high;
    bit        may;
    bit        must;
    bit        held_before;
    int        edges;
    while (tx_expect[lane].size() > 0 && tx_expect[lane][0].optional && tx_expect[lane][0].first && tx_expect[lane][0].block != block) begin
      if (tx_expect[lane][0].may_not_fit) begin
        tx_overflows_low[lane]++;
        flag_raise(lane, STATUS_TX_OVERFLOW, 1'b1);
        drops_since[lane]++;
      end
      tx_accepted_high[lane] -= 7;
      for (int b = 0; b < 7; b++) void'(tx_expect[lane].pop_front());
    end
    if (tx_expect[lane].size() == 0) begin
      fail($sformatf("lane %0d unexpected block %h on pcs_tx_block", lane, block));
      return;
    end
    if (tx_expect[lane][0].block != block) begin
      fail($sformatf("lane %0d block %h on pcs_tx_block, expected %h of cell %0d", lane, block, tx_expect[lane][0].block, tx_expect[lane][0].number));
      void'(tx_expect[lane].pop_front());
      return;
    end
    if (load < tx_expect[lane][0].arrive_low)
      fail($sformatf("lane %0d block %0d of cell %0d left in tx_clk cycle %0d, before it was readable",
                     lane, tx_expect[lane][0].position, tx_expect[lane][0].number, load));
    if (tx_expect[lane][0].first) begin
      entry = tx_expect[lane][0];
      hold_bounds(lane, 0, load, load_index[lane], drops_since[lane], may, must);
      if (must) begin
        release_change(prev_release_low[lane], prev_release_high[lane], entry.release_low, entry.release_high, change_low, change_high);
        fail($sformatf("lane %0d block 0 of cell %0d left %0d slots after the block 0 before it, where it is held (T moved %0d to %0d sixteenths between their releases, %0d cells dropped between)",
                       lane, entry.number, load_index[lane] - first_index[lane], change_low, change_high, drops_since[lane]));
      end

      // A filler in the slot before, which no hold can have sent, shows that
      // the FIFO was empty. So does a start at a level of 1 to 7, which comes
      // in the cycle in which block 0 becomes readable. Block 0, written in
      // r+7, passes two synchronizer stages and the output register, so it
      // is presented from the third tx_clk edge after its write, and a
      // zero-delay simulation gives exactly that edge. A block 0 that may
      // have been held is only bounded below.
      held_before = 1'b0;
      if (entry.release_exact && tx_ready_mode[lane] == 1 &&
          ((load_index[lane] == 1 && lane_start[lane] >= 1 && lane_start[lane] <= 7) ||
           (tx_fillers[lane] > 0 && tx_filler_load[lane] == load - 1))) begin
        if (load_index[lane] > 1) hold_bounds(lane, 0, load - 1, load_index[lane] - 1, drops_since[lane], held_before, must);
        edges = 0;
        foreach (tx_edge_fs[lane][i]) if (tx_edge_fs[lane][i] > entry.write_fs) edges++;
        if (edges < 3 || (edges > 3 && !held_before))
          fail($sformatf("lane %0d block 0 of cell %0d presented at tx_clk edge %0d after its write in r+7, expected %s",
                         lane, entry.number, edges, held_before ? "3 or later" : "3"));
        if (!held_before) begin
          latency = slot_ps - entry.release_ps;
          if (sweep_cells[lane] == 0 || latency < sweep_low[lane]) sweep_low[lane] = latency;
          if (sweep_cells[lane] == 0 || latency > sweep_high[lane]) sweep_high[lane] = latency;
          sweep_cells[lane]++;
        end
      end

      if (departures_on) begin
        departure_t departure;
        departure.number = entry.number;
        departure.index = load_index[lane];
        departure.load = load;
        departure.arrive_high = entry.arrive_high;
        departure.release_low = entry.release_low;
        departure.release_high = (entry.release_high < cycle - 7) ? entry.release_high : cycle - 7;
        departure.slot_ps = slot_ps;
        departure.error = period_error(lane, now_ps());
        departures[lane].push_back(departure);
      end

      lag_update(lane, load_index[lane], drops_since[lane]);
      first_index[lane] = load_index[lane];
      fillers_since[lane].delete();
      prev_sent_ps[lane] = slot_ps;
      prev_number[lane] = entry.number;
      prev_release_low[lane] = entry.release_low;
      prev_release_high[lane] = (entry.release_high < cycle - 7) ? entry.release_high : cycle - 7;

      if (entry.optional) begin
        tx_accepted_low[lane] += 7;
        if (entry.may_not_fit) tx_overflows_high[lane]--;
        for (int b = 0; b < 7; b++) tx_expect[lane][b].optional = 1'b0;
      end
      if (entry.settles)
        for (int i = 0; i < tx_expect[lane].size(); i++) if (tx_expect[lane][i].settles && !tx_expect[lane][i].may_not_fit) begin
          if (tx_expect[lane][i].optional && tx_expect[lane][i].first) tx_accepted_low[lane] += 7;
          tx_expect[lane][i].optional = 1'b0;
        end

      // Latency of the client stream, from the first block after the start.
      // Client time lost or paused at the far end keeps its length in whole
      // blocks, so every later block keeps the latency within the spread of
      // the releases, well inside a block. A cell after a drop at the full
      // FIFO moves seven blocks earlier and starts a new reference.
      if (drops_since[lane] > 0) latency_known[lane] = 1'b0;
      drops_since[lane] = 0;
      tolerance = longint'(tx_period[lane] * 1000.0);
      if (entry.in_ps != 0 && latency_active[lane]) begin
        latency = slot_ps - entry.in_ps;
        if (!latency_known[lane]) begin
          latency_known[lane] = 1'b1;
          latency_ref[lane] = latency;
        end else if (latency > latency_ref[lane] + tolerance || latency < latency_ref[lane] - tolerance) begin
          fail($sformatf("lane %0d cell %0d leaves %0d ps after its client block, the stream started at %0d ps",
                         lane, entry.number, latency, latency_ref[lane]));
        end
      end
    end
    tx_taken[lane]++;
    tx_data_blocks[lane]++;
    void'(tx_expect[lane].pop_front());
  endfunction

  // ==========================================================================
  // Block watch
  // ==========================================================================

  // Client blocks of the watched lanes from the rx_clk edge that samples
  // them on pcs_rx_block to the tx_clk edge that takes them from
  // pcs_tx_block, at the ports alone. Blocks leave in order, so the blocks
  // passed over were lost. Each event (a loss or a reset) opens a stretch of
  // its lanes, and the blocks taken in before a lane's first event are its
  // reference.
  //
  // tx_clk runs 10 ppm slow against rx_clk, so the latency of blocks on time
  // grows by that fraction of the time since they went in. Latencies are
  // taken less that lag, as they stood at the start of the watch, and
  // WATCH_ROUND covers the rounding of clock edges and of picoseconds.
  localparam longint WATCH_ROUND = 20;

  bit          watch_on [LANES];
  logic [65:0] watch_in [LANES][$];
  longint      watch_in_ps [LANES][$];
  longint      watch_origin_ps = 0;
  real         watch_lag [LANES];
  int          watch_lost [LANES];
  int          watch_gaps [LANES];
  int          watch_count [LANES];
  longint      watch_first [LANES];
  longint      watch_below [LANES];
  longint      watch_above [LANES];
  int          watch_stretch [LANES];
  longint      watch_from_ps [LANES][$];
  int          watch_blocks [LANES][$];
  longint      watch_low [LANES][$];
  longint      watch_high [LANES][$];

  function automatic void watch_open(int lane);
    watch_from_ps[lane].push_back(now_ps());
    watch_blocks[lane].push_back(0);
    watch_low[lane].push_back(NEVER);
    watch_high[lane].push_back(-NEVER);
  endfunction

  // A watch that follows the last one at once may keep the blocks that it
  // took in, which are still in flight
  function automatic void watch_start(bit [7:0] lanes, bit keep = 1'b0);
    watch_origin_ps = now_ps();
    for (int lane = 0; lane < LANES; lane++) begin
      watch_on[lane] = lanes[lane];
      watch_lag[lane] = tx_period[lane] / rx_period[lane] - 1.0;
      if (!keep) begin
        watch_in[lane].delete();
        watch_in_ps[lane].delete();
      end
      watch_lost[lane] = 0;
      watch_count[lane] = 0;
      watch_below[lane] = 0;
      watch_above[lane] = 0;
      watch_gaps[lane] = 0;
      watch_stretch[lane] = 0;
      watch_from_ps[lane].delete();
      watch_blocks[lane].delete();
      watch_low[lane].delete();
      watch_high[lane].delete();
      watch_open(lane);
    end
  endfunction

  function automatic void watch_event(bit [7:0] lanes);
    for (int lane = 0; lane < LANES; lane++) if (lanes[lane] && watch_on[lane]) watch_open(lane);
  endfunction

  function automatic void watch_block_in(int lane, logic [65:0] block);
    if (!watch_on[lane]) return;
    watch_in[lane].push_back(block);
    watch_in_ps[lane].push_back(now_ps());
  endfunction

  function automatic void watch_block_out(int lane);
    int     found;
    int     s;
    longint in_ps;
    longint latency;
    if (!watch_on[lane] || pcs_tx_valid[lane] !== 1'b1 || pcs_tx_ready[lane] !== 1'b1) return;
    if (pcs_tx_block[lane] == FILLER_BLOCK) return;
    found = -1;
    for (int i = 0; i < watch_in[lane].size(); i++) if (watch_in[lane][i] == pcs_tx_block[lane]) begin
      found = i;
      break;
    end
    if (found < 0) begin
      fail($sformatf("lane %0d block %h on pcs_tx_block was never on pcs_rx_block", lane, pcs_tx_block[lane]));
      return;
    end
    in_ps = watch_in_ps[lane][found];
    latency = now_ps() + longint'(tx_period[lane] * 500.0) - in_ps;
    latency -= longint'(real'(in_ps - watch_origin_ps) * watch_lag[lane]);
    watch_lost[lane] += found;
    if (found > 0) watch_gaps[lane]++;
    for (int i = 0; i <= found; i++) begin
      void'(watch_in[lane].pop_front());
      void'(watch_in_ps[lane].pop_front());
    end

    while (watch_stretch[lane] + 1 < watch_from_ps[lane].size() && watch_from_ps[lane][watch_stretch[lane] + 1] <= in_ps)
      watch_stretch[lane]++;
    s = watch_stretch[lane];
    watch_blocks[lane][s]++;
    if (latency < watch_low[lane][s]) watch_low[lane][s] = latency;
    if (latency > watch_high[lane][s]) watch_high[lane][s] = latency;

    // deviation from the lane's first block
    if (watch_count[lane] == 0) watch_first[lane] = latency;
    watch_count[lane]++;
    if (latency - watch_first[lane] < watch_below[lane]) watch_below[lane] = latency - watch_first[lane];
    if (latency - watch_first[lane] > watch_above[lane]) watch_above[lane] = latency - watch_first[lane];
  endfunction

  // Every block of a watched lane within margin of the lane's first block
  function automatic void watch_steady(string what, longint margin);
    for (int lane = 0; lane < LANES; lane++) begin
      if (!watch_on[lane]) continue;
      watch_on[lane] = 1'b0;
      note($sformatf("%s: lane %0d latency %0.3f ns at its first block, %0.3f to %0.3f ns from it over %0d blocks, %0d blocks lost in %0d gaps",
                     what, lane, real'(watch_first[lane]) / 1000.0, real'(watch_below[lane]) / 1000.0, real'(watch_above[lane]) / 1000.0,
                     watch_count[lane], watch_lost[lane], watch_gaps[lane]));
      if (watch_count[lane] < LOSS_BLOCKS)
        fail($sformatf("%s: lane %0d delivered %0d blocks, %0d expected at least", what, lane, watch_count[lane], LOSS_BLOCKS));
      else if (watch_below[lane] < -margin || watch_above[lane] > margin)
        fail($sformatf("%s: lane %0d blocks leave %0.3f to %0.3f ns from the latency of its first block, %0.3f ns allowed",
                       what, lane, real'(watch_below[lane]) / 1000.0, real'(watch_above[lane]) / 1000.0, real'(margin) / 1000.0));
    end
  endfunction

  // Every stretch after the reference lies within margin of the reference
  // spread and spreads no wider than it. The first stretch is the reference,
  // and least is the fewest blocks it must hold.
  function automatic void watch_judge(string what, longint margin, int least);
    longint reference_low;
    longint reference_high;
    longint low;
    longint high;
    int     blocks;
    int     off;
    int     wide;
    int     empty;
    string  deviations;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!watch_on[lane]) continue;
      watch_on[lane] = 1'b0;
      reference_low = watch_low[lane][0];
      reference_high = watch_high[lane][0];
      low = NEVER;
      high = -NEVER;
      blocks = 0;
      off = -1;
      wide = -1;
      empty = -1;
      deviations = "";
      for (int s = 1; s < watch_from_ps[lane].size(); s++) begin
        if (watch_blocks[lane][s] < 7) begin
          if (empty < 0) empty = s;
          continue;
        end
        blocks += watch_blocks[lane][s];
        if (watch_low[lane][s] < low) low = watch_low[lane][s];
        if (watch_high[lane][s] > high) high = watch_high[lane][s];
        if (off < 0 && (watch_low[lane][s] < reference_low - margin || watch_high[lane][s] > reference_high + margin)) off = s;
        if (wide < 0 && watch_high[lane][s] - watch_low[lane][s] > reference_high - reference_low + WATCH_ROUND) wide = s;
        deviations = $sformatf("%s %0.3f", deviations, real'(watch_low[lane][s] - reference_low) / 1000.0);
      end
      note($sformatf("%s: lane %0d latency %0.3f to %0.3f ns over %0d blocks before, %0.3f to %0.3f ns over %0d blocks in %0d stretches after, %0d blocks lost in %0d gaps; lowest of each stretch less the reference's:%s ns",
                     what, lane, real'(reference_low) / 1000.0, real'(reference_high) / 1000.0, watch_blocks[lane][0],
                     real'(low) / 1000.0, real'(high) / 1000.0, blocks, watch_from_ps[lane].size() - 1,
                     watch_lost[lane], watch_gaps[lane], deviations));
      if (watch_blocks[lane][0] < least) begin
        fail($sformatf("%s: lane %0d left %0d blocks taken in before its first event, %0d expected", what, lane, watch_blocks[lane][0], least));
        continue;
      end
      if (watch_from_ps[lane].size() < 2)
        fail($sformatf("%s: lane %0d had no event", what, lane));
      if (empty > 0)
        fail($sformatf("%s: lane %0d left %0d blocks taken in after event %0d and before the next", what, lane, watch_blocks[lane][empty], empty));
      if (off > 0)
        fail($sformatf("%s: lane %0d left blocks taken in after event %0d at %0.3f to %0.3f ns, outside %0.3f to %0.3f ns",
                       what, lane, off, real'(watch_low[lane][off]) / 1000.0, real'(watch_high[lane][off]) / 1000.0,
                       real'(reference_low - margin) / 1000.0, real'(reference_high + margin) / 1000.0));
      if (wide > 0)
        fail($sformatf("%s: lane %0d blocks taken in after event %0d spread over %0.3f to %0.3f ns, the reference over %0.3f ns",
                       what, lane, wide, real'(watch_low[lane][wide]) / 1000.0, real'(watch_high[lane][wide]) / 1000.0,
                       real'(reference_high - reference_low) / 1000.0));
    end
  endfunction

  // ==========================================================================
  // Receive side of each lane: client source and packer model
  // ==========================================================================

  typedef struct packed {
    blocks_t     blocks;
    longint      first_ps;
    longint      done_ps;
    longint      done_cycle;
    logic        droppable;
    logic        optional;
    logic        stale;
    logic        surplus;
    logic [31:0] number;
  } rx_cell_t;

  rx_cell_t rx_cells [LANES][$];
  int       rx_mode  [LANES];
  longint   rx_index [LANES];
  int       rx_edges [LANES];
  int       rx_fall_edges [LANES];
  int       rx_count [LANES];
  blocks_t  rx_partial [LANES];
  longint   rx_partial_ps [LANES];
  int       rx_completed [LANES];
  bit       rx_drop_phase [LANES];

  // Receive resets by count of rx_clk cycles, so that resets of several
  // lanes can overlap: resets left, cycles to the next and low cycles left
  int       rx_reset_left   [LANES];
  int       rx_reset_timer  [LANES];
  int       rx_reset_length [LANES];
  int       rx_reset_low    [LANES];

  // A stream with a budget stops on the cell boundary after that many cells
  int       rx_budget [LANES];

  // While a buffer fills from empty with no transmit credit, its first
  // INGRESS_CELLS cells are kept and the rest are surplus
  bit       fill_on = 1'b0;
  int       fill_kept [LANES];

  // Sequence and tag references of each lane's cells on fab_tx
  logic [5:0]  seq_last [LANES];
  int          seq_pending_counted [LANES];
  int          seq_pending_uncounted [LANES];
  bit          tag_known [LANES];
  logic [39:0] last_tag [LANES];
  int          cells_matched [LANES];

  function automatic void rx_drive(int lane);
    if (rx_budget[lane] == 0 && rx_count[lane] == 0) rx_mode[lane] = RX_OFF;
    if (rx_mode[lane] == RX_FULL) begin
      pcs_rx_valid[lane] = 1'b1;
      pcs_rx_block[lane] = client_block(200 + lane, rx_index[lane]);
      rx_index[lane]++;
    end else begin
      pcs_rx_valid[lane] = 1'b0;
      pcs_rx_block[lane] = {$urandom, $urandom, $urandom};
    end
  endfunction

  // Blocks are taken from the fourth edge after rx_rst_n rises; the packer
  // still takes the first two edges after it falls
  function automatic void rx_edge(int lane);
    bit take;
    if (!rx_rst_n[lane]) begin
      rx_fall_edges[lane]++;
      take = rx_fall_edges[lane] <= 2 && rx_edges[lane] >= 4 && pcs_rx_valid[lane];
    end else begin
      rx_fall_edges[lane] = 0;
      if (rx_edges[lane] < 4) rx_edges[lane]++;
      take = rx_edges[lane] >= 4 && pcs_rx_valid[lane];
    end
    if (take) begin
      watch_block_in(lane, pcs_rx_block[lane]);
      if (rx_count[lane] == 0) rx_partial_ps[lane] = now_ps();
      rx_partial[lane][rx_count[lane]] = pcs_rx_block[lane];
      rx_count[lane]++;
      if (rx_count[lane] == 7) begin
        rx_cell_complete(lane, !rx_rst_n[lane]);
        rx_count[lane] = 0;
      end
    end
    if (!rx_rst_n[lane] && rx_fall_edges[lane] >= 2) begin
      rx_edges[lane] = 0;
      rx_count[lane] = 0;
    end
  endfunction

  function automatic void rx_cell_complete(int lane, bit cut);
    rx_cell_t entry;
    entry.blocks = rx_partial[lane];
    entry.first_ps = rx_partial_ps[lane];
    entry.done_ps = now_ps();
    entry.done_cycle = cycle;
    entry.droppable = rx_drop_phase[lane];
    entry.stale = core_in_reset;
    entry.optional = cut || (!core_in_reset && now_ps() < core_rise_ps + CORE_RISE_RX);
    entry.surplus = 1'b0;
    if (fill_on && !cut) begin
      if (fill_kept[lane] < INGRESS_CELLS) begin
        fill_kept[lane]++;
      end else begin
        entry.droppable = 1'b1;
        entry.surplus = 1'b1;
      end
    end
    if (rx_budget[lane] > 0) rx_budget[lane]--;
    entry.number = rx_completed[lane];
    rx_completed[lane]++;
    rx_cells[lane].push_back(entry);
  endfunction

  // Cycle c begins after the seventh block's edge and no later than 12 ns after it
  function automatic bit tag_in_window(logic [39:0] tag, longint done_ps, longint done_cycle);
    for (longint c = done_cycle; c < done_cycle + 40 && c < cycle; c++) begin
      if (edge_at[(c - 1) % RING] > done_ps && edge_at[(c - 1) % RING] <= done_ps + TAG_WINDOW &&
          tod_at[c % RING] - TAG_COMP == tag) return 1'b1;
    end
    return 1'b0;
  endfunction

  longint matched_first_ps = 0;

  function automatic void ingress_match(int lane, beats_t beats, longint first);
    blocks_t    blocks;
    logic [5:0] seq_number;
    int         found;
    int         counted;
    int         uncounted;
    int         difference;
    blocks = unpack_cell(beats);
    seq_number = beats[0][123:118];
    matched_first_ps = 0;
    found = -1;
    foreach (rx_cells[lane][i]) if (found < 0 && rx_cells[lane][i].blocks == blocks) found = i;
    if (found < 0) begin
      fail($sformatf("data cell with lane %0d and sequence %0d matches no cell received on that lane", lane, seq_number));
      return;
    end
    if (rx_cells[lane][found].stale) fail($sformatf("lane %0d cell %0d from before a core reset was sent", lane, rx_cells[lane][found].number));
    if (rx_cells[lane][found].surplus)
      fail($sformatf("lane %0d cell %0d was kept with %0d cells already in the ingress buffer", lane, rx_cells[lane][found].number, INGRESS_CELLS));
    counted = 0;
    uncounted = 0;
    for (int i = 0; i < found; i++) begin
      if (rx_cells[lane][i].stale) continue;
      if (rx_cells[lane][i].optional) uncounted++;
      else if (rx_cells[lane][i].droppable) begin
        counted++;
        ingress_drops[lane]++;
      end else fail($sformatf("lane %0d received cell %0d was lost", lane, rx_cells[lane][i].number));
    end
    if (counted > 0) flag_raise(lane, STATUS_INGRESS_DROP, 1'b1);
    if (uncounted > 0) flag_raise(lane, STATUS_INGRESS_DROP, 1'b0);
    counted += seq_pending_counted[lane];
    uncounted += seq_pending_uncounted[lane];
    seq_pending_counted[lane] = 0;
    seq_pending_uncounted[lane] = 0;
    difference = int'(6'(seq_number - seq_last[lane] - 6'd1));
    if (difference < counted || difference > counted + uncounted)
      fail($sformatf("lane %0d cell %0d has sequence %0d after %0d, with %0d dropped and %0d uncertain",
                     lane, rx_cells[lane][found].number, seq_number, seq_last[lane], counted, uncounted));
    if (!tag_in_window(beats[0][103:64], rx_cells[lane][found].done_ps, rx_cells[lane][found].done_cycle))
      fail($sformatf("lane %0d cell %0d tag %h is not T - %0d within %0d ps of its seventh block",
                     lane, rx_cells[lane][found].number, beats[0][103:64], TAG_COMP, TAG_WINDOW));
    if (rx_cells[lane][found].done_cycle < tag_order_from) tag_known[lane] = 1'b0;
    if (tag_known[lane] && $signed(beats[0][103:64] - last_tag[lane]) < 0)
      fail($sformatf("lane %0d cell %0d tag %h is before the previous tag %h", lane, rx_cells[lane][found].number, beats[0][103:64], last_tag[lane]));
    tag_known[lane] = 1'b1;
    last_tag[lane] = beats[0][103:64];
    seq_last[lane] = seq_number;
    cells_matched[lane]++;
    matched_first_ps = rx_cells[lane][found].first_ps;
    for (int i = 0; i <= found; i++) void'(rx_cells[lane].pop_front());
  endfunction

  // Cells still waiting once the traffic has stopped
  function automatic void ingress_leftovers(int lane);
    foreach (rx_cells[lane][i]) begin
      if (rx_cells[lane][i].stale) continue;
      if (rx_cells[lane][i].optional) begin
        seq_pending_uncounted[lane]++;
        continue;
      end
      if (!rx_cells[lane][i].droppable) fail($sformatf("lane %0d received cell %0d never sent", lane, rx_cells[lane][i].number));
      ingress_drops[lane]++;
      seq_pending_counted[lane]++;
      flag_raise(lane, STATUS_INGRESS_DROP, 1'b1);
    end
    rx_cells[lane].delete();
  endfunction

  // ==========================================================================
  // Lane processes
  // ==========================================================================

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    always @(negedge rx_clk[lane]) begin
      rx_drive(lane);
      rx_reset_step(lane);
    end

    always @(posedge rx_clk[lane]) rx_edge(lane);

    // pcs_tx_valid is 0 from the third tx_clk edge after a reset reaches the transmit side
    always @(posedge tx_clk[lane]) begin
      if (tx_stopped[lane] && now_ps() > tx_stop_ps[lane]) tx_stop_edges[lane]++;
      tx_edge_fs[lane].push_back(now_fs());
      if (tx_edge_fs[lane].size() > EDGES_KEPT) void'(tx_edge_fs[lane].pop_front());
      tx_cycle[lane]++;
      arrivals_resolve(lane);
    end

    always @(negedge tx_clk[lane]) begin
      case (tx_ready_mode[lane])
        0:       pcs_tx_ready[lane] = 1'b0;
        2:       pcs_tx_ready[lane] = ($urandom_range(0, 2) != 0);
        default: pcs_tx_ready[lane] = 1'b1;
      endcase
      tx_slot(lane);
      watch_block_out(lane);
    end
  end

  // ==========================================================================
  // Core side monitor and drivers
  // ==========================================================================

  always @(negedge clk_core) begin
    core_sample();
    fabric_tx_sample();
    config_issue();
    far_issue();
    drive_fabric_rx();
    credit_rx_sample();
    drive_fabric_credit();
    drive_tod();
    playout_step();
    tod_advance();
  end

  // Time-of-day loads requested by a test, one cycle each. After a core reset
  // a load can be driven at each of the edges 1 to 7, where only the last holds.
  logic [39:0] tod_requests [$];
  bit          tod_reset_loads = 1'b0;
  logic [39:0] tod_reset_value = '0;

  function automatic void drive_tod();
    int edge_number;
    tod_load = 1'b0;
    tod_value = {8'($urandom), $urandom};
    if (tod_reset_loads && !core_in_reset) begin
      edge_number = edges_since_change + 1;
      tod_load = 1'b1;
      tod_value = (edge_number == 7) ? tod_reset_value : 40'h55_0000_0000 + 40'(edge_number);
      if (edge_number >= 7) tod_reset_loads = 1'b0;
      return;
    end
    if (tod_requests.size() == 0) return;
    tod_load = 1'b1;
    tod_value = tod_requests.pop_front();
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic core_reset_assert();
    @(negedge clk_core);
    core_rst_n = 1'b0;
    core_in_reset = 1'b1;
    core_fall_ps = now_ps();
    edges_since_change = 0;
    link_up_seen = 1'b0;
    tod_now = '0;
    load_at.delete();
    rx_queue.delete();
    rx_beat = -1;
    reads_waiting.delete();
    config_done = config_queued;
    models_reset();
    playout_reset();
    released_waiting = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      foreach (rx_cells[lane][i]) rx_cells[lane][i].stale = 1'b1;
      far_requests[lane].delete();
      tx_stop(lane, now_ps() + longint'(CORE_PERIOD * 1000.0 * 2.5));
    end
  endtask

  task automatic core_reset_release();
    @(negedge clk_core);
    core_rst_n = 1'b1;
    core_in_reset = 1'b0;
    edges_since_change = 0;
    core_rise_ps = now_ps();
    for (int lane = 0; lane < LANES; lane++) begin
      seq_last[lane] = 6'd63;
      seq_pending_counted[lane] = 0;
      seq_pending_uncounted[lane] = 0;
      tag_known[lane] = 1'b0;
      tx_epoch(lane);
      if (!tx_in_reset[lane]) tx_stopped[lane] = 1'b0;
    end
  endtask

  task automatic wait_link_up();
    while (!link_up_seen) @(negedge clk_core);
  endtask

  task automatic core_reset(input real length_ns);
    core_reset_assert();
    #(length_ns);
    core_reset_release();
    wait_link_up();
  endtask

  task automatic rx_reset(input int lane, input int cycles);
    @(negedge rx_clk[lane]);
    rx_rst_n[lane] = 1'b0;
    repeat (cycles) @(negedge rx_clk[lane]);
    rx_rst_n[lane] = 1'b1;
  endtask

  task automatic tx_reset_assert(input int lane);
    tx_rst_n[lane] = 1'b0;
    tx_in_reset[lane] = 1'b1;
    tx_fall_ps[lane] = now_ps();
    tx_stop(lane, now_ps());
  endtask

  task automatic tx_reset_release(input int lane);
    tx_rst_n[lane] = 1'b1;
    tx_in_reset[lane] = 1'b0;
    tx_rise_ps[lane] = now_ps();
    tx_epoch(lane);
    if (!core_in_reset) tx_stopped[lane] = 1'b0;
  endtask

  task automatic tx_reset(input int lane, input int cycles);
    @(negedge tx_clk[lane]);
    tx_reset_assert(lane);
    repeat (cycles) @(negedge tx_clk[lane]);
    tx_reset_release(lane);
  endtask

  // Power-up: every reset held for 100 ns with the clocks running
  task automatic power_up();
    for (int lane = 0; lane < LANES; lane++) begin
      tx_in_reset[lane] = 1'b1;
      tx_stop(lane, 0);
      tx_ready_mode[lane] = 1;
      rx_mode[lane] = RX_OFF;
      seq_last[lane] = 6'd63;
    end
    models_reset();
    playout_reset();
    #(100.0);
    core_judged = 1'b1;
    tx_output_judged = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      tx_reset_release(lane);
      rx_rst_n[lane] = 1'b1;
    end
    core_reset_release();
    wait_link_up();
  endtask

  // ==========================================================================
  // Test procedures
  // ==========================================================================

  function automatic void state_init();
    for (int lane = 0; lane < LANES; lane++) begin
      rx_index[lane] = 0;
      rx_edges[lane] = 0;
      rx_fall_edges[lane] = 0;
      rx_count[lane] = 0;
      rx_partial_ps[lane] = 0;
      rx_completed[lane] = 0;
      rx_drop_phase[lane] = 1'b0;
      rx_reset_left[lane] = 0;
      rx_reset_low[lane] = 0;
      rx_budget[lane] = -1;
      fill_kept[lane] = 0;
      seq_pending_counted[lane] = 0;
      seq_pending_uncounted[lane] = 0;
      tag_known[lane] = 1'b0;
      last_tag[lane] = '0;
      cells_matched[lane] = 0;
      requests_seen[lane] = 0;
      responses_seen[lane] = 0;
      responses_taken[lane] = 0;
      last_request_id[lane] = '0;
      played[lane] = 0;
      tx_in_reset[lane] = 1'b1;
      tx_rise_ps[lane] = 0;
      tx_fall_ps[lane] = 0;
      tx_data_blocks[lane] = 0;
      tx_fillers[lane] = 0;
      latency_ref[lane] = 0;
      far_index[lane] = 0;
      far_offsets[lane] = '0;
      far_seq[lane] = 0;
      seq_expected[lane] = '0;
      sweep_low[lane] = 0;
      sweep_high[lane] = 0;
      sweep_cells[lane] = 0;
      tx_presented_block[lane] = '0;
      tx_cycle[lane] = 0;
      load_cycle[lane] = 0;
      tx_filler_load[lane] = -2;
      start_written[lane] = 0;
      loop_losses[lane] = 0;
      loop_keep[lane] = 0;
      loop_spacing[lane] = 0;
    end
    for (int vc = 0; vc < 9; vc++) begin
      rx_credit[vc] = 0;
      rx_outstanding[vc] = 0;
      credits_seen[vc] = 0;
    end
  endfunction

  task automatic cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic wait_ns(input real delay);
    #(delay);
    @(negedge clk_core);
  endtask

  // Client streams of the chosen lanes start together after a receive reset,
  // so that their cells complete within one rx_clk period of each other. A
  // stream that restarts into a running output has no cushion in the transmit
  // FIFO, so its latency is not judged.
  task automatic traffic_start(input bit [7:0] lanes);
    for (int lane = 0; lane < LANES; lane++) if (lanes[lane] && tx_started[lane]) latency_active[lane] = 1'b0;
    for (int lane = 0; lane < LANES; lane++) if (lanes[lane]) rx_rst_n[lane] = 1'b0;
    wait_ns(45.0);
    for (int lane = 0; lane < LANES; lane++) if (lanes[lane]) rx_rst_n[lane] = 1'b1;
    for (int lane = 0; lane < LANES; lane++) if (lanes[lane]) rx_mode[lane] = RX_FULL;
  endtask

  // Streams stop on a cell boundary
  task automatic traffic_stop();
    for (int lane = 0; lane < LANES; lane++) begin
      if (rx_mode[lane] != RX_FULL) continue;
      while (rx_count[lane] != 0) @(posedge rx_clk[lane]);
      @(negedge rx_clk[lane]);
      rx_mode[lane] = RX_OFF;
    end
  endtask

  // Everything in flight has arrived where it goes
  task automatic drain(input real limit_ns);
    real start;
    bit  busy;
    start = $realtime;
    do begin
      wait_ns(50.0);
      busy = (rx_queue.size() > 0 || rx_beat >= 0 || !reads_answered());
      for (int lane = 0; lane < LANES; lane++) begin
        if (playout[lane].size() > 0 || rx_cells[lane].size() > 0) busy = 1'b1;
        foreach (tx_expect[lane][i]) if (!tx_expect[lane][i].optional) busy = 1'b1;
      end
    end while (busy && $realtime < start + limit_ns);
    wait_ns(200.0);
    for (int lane = 0; lane < LANES; lane++) begin
      ingress_leftovers(lane);
      tx_leftovers(lane);
      if (playout[lane].size() > 0) fail($sformatf("lane %0d holds %0d cells never released", lane, playout[lane].size()));
      foreach (tx_expect[lane][i]) if (!tx_expect[lane][i].optional) begin
        fail($sformatf("lane %0d released cell %0d never left on pcs_tx", lane, tx_expect[lane][i].number));
        break;
      end
    end
  endtask

  // Held outputs stop the underrun counts before they are read
  task automatic outputs_hold();
    for (int lane = 0; lane < LANES; lane++) tx_ready_mode[lane] = 0;
    wait_ns(60.0);
  endtask

  task automatic outputs_run();
    for (int lane = 0; lane < LANES; lane++) tx_ready_mode[lane] = 1;
    wait_ns(10.0);
  endtask

  // Every credit back in both directions, and every counter as modelled
  task automatic final_checks();
    logic [31:0] value;
    outputs_hold();
    wait_ns(100.0);
    if (credit_due.size() > 0) fail($sformatf("%0d transmit credits still held by the fabric", credit_due.size()));
    for (int vc = 0; vc < 9; vc++)
      if (rx_outstanding[vc] != 0) fail($sformatf("%0d receive credits of channel %0d never came back", rx_outstanding[vc], vc));
    counters_expect();
    reg_expect(TOP, TX_CREDIT_COUNT);
    reg_read(TOP, TX_CREDITS, value);
    outputs_run();
  endtask

  // Far-end data cells: blocks of a stream of their own, sequence numbers
  // following the lane's own; the core driver builds them
  typedef struct packed {
    logic [2:0]  lane;
    logic [39:0] tag;
    longint      earliest;
    bit          after_loss;
  } far_request_t;

  far_request_t far_cells [$];
  longint       far_index [LANES];
  logic [5:0]   far_seq   [LANES];

  // A cell after a loss follows one that the far end lost, which takes its
  // sequence number and its client blocks
  function automatic void far_cell(int lane, logic [39:0] tag, longint earliest, bit after_loss = 1'b0);
    far_request_t request;
    request.lane = 3'(lane);
    request.tag = tag;
    request.earliest = earliest;
    request.after_loss = after_loss;
    far_cells.push_back(request);
  endfunction

  function automatic void far_issue();
    far_request_t request;
    blocks_t      blocks;
    int           lane;
    while (far_cells.size() > 0) begin
      request = far_cells.pop_front();
      lane = int'(request.lane);
      if (request.after_loss) begin
        far_index[lane] += 7;
        far_seq[lane]++;
      end
      for (int b = 0; b < 7; b++) blocks[b] = client_block(300 + lane, far_index[lane] + b);
      far_index[lane] += 7;
      fabric_send(pack_cell(blocks, request.lane, far_seq[lane], request.tag), 4'(lane), request.earliest, 1'b1, 0);
      far_seq[lane]++;
    end
  endfunction

  task automatic windows_reset();
    tx_window.delete();
    rx_window.delete();
    credit_window.delete();
  endtask

  // Core cycles per cell over the longest run of consecutive events in a window
  function automatic real window_rate(longint events [$], int spacing, output int cells);
    int best_first;
    int best_count;
    int first;
    best_first = 0;
    best_count = 0;
    first = 0;
    for (int i = 1; i <= events.size(); i++) begin
      if (i == events.size() || events[i] - events[i - 1] > spacing) begin
        if (i - first > best_count) begin
          best_count = i - first;
          best_first = first;
        end
        first = i;
      end
    end
    cells = best_count;
    if (best_count < 2) return 1.0e6;
    return real'(events[best_first + best_count - 1] - events[best_first] + spacing) / real'(best_count);
  endfunction

  task automatic bring_up();
    power_up();
    for (int lane = 0; lane < LANES; lane++) begin
      far_seq[lane] = 0;
    end
  endtask

  // ==========================================================================
  // Test: workload
  // ==========================================================================

  task automatic test_workload();
    real tx_rate;
    real rx_rate;
    real play_rate;
    real worst;
    int  tx_cells;
    int  rx_cells_in;
    int  play_cells;
    logic [39:0] due;
    bit  ready;

    loopback = 1'b1;
    reg_write_all(PROBE_INTERVAL, 32'd3000);
    reg_write_all(CTRL, 32'd1);
    config_sync();
    traffic_start(8'hFF);
    wait_ns(4000.0);

    // transmit port: credits withheld until every ingress buffer is full. A
    // client whose buffer is full pauses on its cell boundary until the
    // others catch up and the burst has emptied the buffers, so that no cell
    // is dropped. The pause empties the transmit FIFO of its cushion, so the
    // latency is judged only up to the window.
    windows_reset();
    credit_hold = 1'b1;
    do begin
      @(negedge clk_core);
      ready = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (rx_cells[lane].size() >= INGRESS_CELLS && rx_count[lane] == 0) rx_mode[lane] = RX_OFF;
        if (rx_cells[lane].size() < INGRESS_CELLS || rx_mode[lane] != RX_OFF) ready = 1'b0;
      end
    end while (!ready);
    tx_window_on = 1'b1;
    rx_window_on = 1'b1;
    credit_hold = 1'b0;
    wait_ns(120.0);
    for (int lane = 0; lane < LANES; lane++) begin
      latency_active[lane] = 1'b0;
      rx_mode[lane] = RX_FULL;
    end
    wait_ns(280.0);
    tx_window_on = 1'b0;
    rx_window_on = 1'b0;
    tx_rate = window_rate(tx_window, 4, tx_cells);
    rx_rate = window_rate(rx_window, 4, rx_cells_in);
    note($sformatf("fab_tx %0d cells at %0.2f cycles each, fab_rx %0d cells at %0.2f", tx_cells, tx_rate, rx_cells_in, rx_rate));
    if (tx_cells < 16) fail($sformatf("the transmit window holds %0d cells back to back", tx_cells));
    if (rx_cells_in < 16) fail($sformatf("the receive window holds %0d cells back to back", rx_cells_in));
    wait_ns(4000.0);

    // playout: three cells due at once in every lane, after the streams stop
    traffic_stop();
    reg_write_all(CTRL, 32'd0);
    config_sync();
    drain(4000.0);
    for (int lane = 0; lane < LANES; lane++) far_seq[lane] = seq_last[lane] + 6'd1;
    due = tod_now + 40'd12000;
    for (int k = 0; k < 3; k++)
      for (int lane = 0; lane < LANES; lane++) far_cell(lane, due - servo_ofs[lane], cycle);
    credit_window_on = 1'b1;
    wait_ns(1200.0);
    credit_window_on = 1'b0;
    play_cells = credit_window.size();
    play_rate = (play_cells < 2) ? 1.0e6 : real'(credit_window[play_cells - 1] - credit_window[0] + 1) / real'(play_cells);
    note($sformatf("playout %0d cells at %0.2f cycles each", play_cells, play_rate));
    if (play_cells < 16) fail($sformatf("the playout window holds %0d cells", play_cells));
    drain(2000.0);

    worst = tx_rate;
    if (rx_rate > worst) worst = rx_rate;
    if (play_rate > worst) worst = play_rate;
    $display("FIGURE cycles_per_cell %0.3f", worst);
    final_checks();
  endtask

  // ==========================================================================
  // Test: aligned
  // ==========================================================================

  // Reads of lane registers keep the configuration requester busy beside the lanes
  bit reads_running = 1'b0;

  task automatic reads_background();
    int lane;
    lane = 0;
    while (reads_running) begin
      fabric_send(config_cell(KIND_CFG_READ, 4'(lane), LATENCY, 32'd0), 4'd8, cycle, 1'b1, 2);
      config_queued++;
      while (config_queued - config_done > 3) @(negedge clk_core);
      lane = (lane + 1) % LANES;
    end
    while (config_done < config_queued) @(negedge clk_core);
  endtask

  // Each lane leaves its receive reset at a falling edge of its own clock,
  // lanes 0 to 6 in rising order of phase within one rx_clk period and
  // lane 7 a period later, so that lane 7 asks last in every round
  task automatic traffic_start_aligned();
    for (int lane = 0; lane < LANES; lane++) rx_rst_n[lane] = 1'b0;
    wait_ns(45.0);
    @(posedge rx_clk[0]);
    for (int lane = 0; lane < 7; lane++) begin
      @(negedge rx_clk[lane]);
      rx_rst_n[lane] = 1'b1;
      rx_mode[lane] = RX_FULL;
    end
    @(negedge rx_clk[7]);
    @(negedge rx_clk[7]);
    rx_rst_n[7] = 1'b1;
    rx_mode[7] = RX_FULL;
  endtask

  task automatic test_aligned();
    loopback = 1'b1;
    reg_write_all(PROBE_INTERVAL, 32'd400);
    for (int lane = 0; lane < LANES; lane++) reg_write(4'(lane), LATENCY, 32'd16384 + 32'(lane));
    reg_write_all(CTRL, 32'd1);
    config_sync();

    for (int lane = 0; lane < LANES; lane++) data_sent[lane] = 0;
    rounds_last = 0;
    order_kept = 1'b1;
    order_check = 1'b1;
    traffic_start_aligned();

    reads_running = 1'b1;
    fork
      reads_background();
      begin
        wait_ns(7000.0);
        reads_running = 1'b0;
      end
    join
    traffic_stop();
    order_check = 1'b0;
    note($sformatf("lane 7 left last in its first %0d rounds of %0d", rounds_last, data_sent[7]));
    if (rounds_last < 8) fail($sformatf("lane 7 left last in only %0d rounds", rounds_last));
    drain(3000.0);
    for (int lane = 0; lane < LANES; lane++)
      if (requests_seen[lane] < 5) fail($sformatf("lane %0d sent %0d probe requests", lane, requests_seen[lane]));
    final_checks();
  endtask

  // ==========================================================================
  // Test: backpressure
  // ==========================================================================

  // The ride-out of a depth of three, 49.4 ns, holds 55 whole core cycles
  localparam real RIDE_OUT_NS     = 49.4;
  localparam int  RIDE_OUT_CYCLES = 55;
  localparam int  STOP_TRIALS     = 6;

  // One stop with fab_tx idle for exactly idle cycles, begun at a different
  // point of lane 7's cell period in each trial. Configuration reads keep
  // the ninth requester busy until the stop has ended.
  task automatic credit_stop(input int idle, input int trial);
    int completed;
    completed = rx_completed[7];
    while (rx_completed[7] == completed) @(negedge clk_core);
    cycles((trial * 6) % 37);
    reads_running = 1'b1;
    fork
      reads_background();
      begin
        stop_spent = 1'b0;
        stop_gap = -1;
        stop_credit = 0;
        stop_idle = idle;
        while (stop_gap < 0) @(negedge clk_core);
        stop_idle = -1;
        reads_running = 1'b0;
      end
    join
  endtask

  // ==========================================================================
  // Backpressure at one lane's worst case
  // ==========================================================================

  // Lane 6 writes its cell just after a core edge, so the core side sees it
  // two cycles later. Lane 7 asks one cycle earlier and takes the last grant
  // before the stop. After the stop the configuration response and lanes 0
  // to 5 are served first, and lane 6 waits the stop and seven grants.
  localparam real CELL_PERIOD     = 32.94;
  localparam int  WORST_LANE      = 6;
  localparam int  WORST_CELLS     = 8;
  localparam int  ROUND_GRANTS    = 7;

  // Cycles from the cell first seen to its request, from a decision to its
  // beat 0 on fab_tx, and from the request to the decision besides the stop
  localparam int  ANNOUNCE_CYCLES = 4;
  localparam int  GRANT_TO_BEAT   = 9;
  localparam int  WORST_WAIT      = 31;

  // One low phase is lengthened so that the lane's rising edges fall on
  // edge_ns, which must be at least eight periods ahead
  task automatic rx_align(input int lane, input real edge_ns);
    real period;
    real fall;
    real target;
    period = rx_period[lane];
    @(posedge rx_clk[lane]);
    fall = $realtime + period / 2.0;
    target = edge_ns - period * $floor((edge_ns - fall - period / 2.0) / period);
    #0.01;
    rx_period[lane] = 2.0 * (target - fall);
    @(negedge rx_clk[lane]);
    #0.01;
    rx_period[lane] = period;
  endtask

  // The cycle c in which a cell with this tag was first seen
  function automatic longint cycle_of_tag(logic [39:0] tag, longint latest);
    for (longint c = latest; c > latest - 400; c--) if (tod_at[c % RING] - TAG_COMP == tag) return c;
    return -1;
  endfunction

  // One stop of exactly idle cycles in the worst case, from quiet lanes.
  // Returns the cells that lane 6 dropped.
  task automatic worst_stop(input int idle, output int drops);
    real         base_ns;
    real         write_ns [LANES];
    real         saved_period [LANES];
    logic [31:0] value;
    longint      drops_before;
    longint      seen;
    longint      asked;
    longint      waited;
    longint      write_ps;
    int          last;
    int          requester;
    int          expected [15];
    int          start_order [LANES];

    // Read responses spend all credits but the round's seven
    credit_hold = 1'b1;
    for (int read = 0; read < FABRIC_CREDITS - ROUND_GRANTS; read++) reg_read(TOP, TX_CREDITS, value);
    cycles(40);
    if (credits_in_hand() != ROUND_GRANTS) fail($sformatf("%0d transmit credits before the worst-case round", credits_in_hand()));

    drops_before = ingress_drops[WORST_LANE];
    worst_beat.delete();
    worst_header.delete();
    worst_record = 1'b1;
    stop_spent = 1'b0;
    stop_gap = -1;
    stop_credit = 0;
    stop_idle = idle;
    credit_hold = 1'b0;

    start_order = '{0, 1, 2, 3, 4, 5, 7, WORST_LANE};

    for (int l = 0; l < LANES; l++) begin
      if (rx_mode[l] != RX_OFF || rx_count[l] != 0) fail($sformatf("lane %0d is not stopped on a cell boundary", l));
      rx_budget[l] = WORST_CELLS;
    end

    // Write edges, each just after a core edge
    base_ns = ($ceil(($realtime + 150.0) / CORE_PERIOD - 0.5) + 0.5) * CORE_PERIOD;
    for (int l = 0; l < LANES; l++) begin
      saved_period[l] = rx_period[l];
      rx_period[l] = CELL_PERIOD / 7.0;
      write_ns[l] = base_ns + 0.30;
    end
    write_ns[7] = base_ns + 27.0 * CORE_PERIOD + 0.15;
    write_ns[WORST_LANE] = base_ns + 28.0 * CORE_PERIOD + 0.10;
    for (int l = 0; l < LANES; l++) rx_align(l, write_ns[l]);

    // Each stream starts at the falling edge before its block 0, seven
    // periods ahead of the write
    foreach (start_order[i]) begin
      #(write_ns[start_order[i]] - 7.5 * CELL_PERIOD / 7.0 - 0.5 - $realtime);
      rx_mode[start_order[i]] = RX_FULL;
    end

    // A read issued as the stop begins has its response waiting when the credits return
    while (!stop_spent) @(negedge clk_core);
    config_access(1'b0, TOP, TX_CREDITS, 32'd0, 1'b0, 1'b0);
    while (stop_gap < 0) @(negedge clk_core);
    stop_idle = -1;
    if (stop_gap != idle) fail($sformatf("fab_tx idle for %0d cycles in a worst-case stop of %0d", stop_gap, idle));

    while (rx_mode[WORST_LANE] != RX_OFF) @(negedge clk_core);
    worst_record = 1'b0;
    drain(3000.0);
    for (int l = 0; l < LANES; l++) begin
      rx_period[l] = saved_period[l];
      rx_budget[l] = -1;
    end
    drops = int'(ingress_drops[WORST_LANE] - drops_before);

    // The round that was built: six cells before lane 7's, the response and
    // six more after the stop, then lane 6's
    last = -1;
    foreach (worst_beat[i]) if (worst_beat[i] == stop_last) last = i;
    if (last < ROUND_GRANTS - 1 || last + ROUND_GRANTS + 1 >= worst_beat.size()) begin
      fail($sformatf("the worst-case round is not on fab_tx (%0d cells, the stop after cell %0d)", worst_beat.size(), last));
      return;
    end
    expected = '{0, 1, 2, 3, 4, 5, 7, 8, 0, 1, 2, 3, 4, 5, WORST_LANE};
    for (int i = 0; i < 15; i++) begin
      requester = worst_header[last - ROUND_GRANTS + 1 + i][63] ? 8 : int'(worst_header[last - ROUND_GRANTS + 1 + i][62:60]);
      if (requester != expected[i]) fail($sformatf("worst-case cell %0d on fab_tx from requester %0d, not %0d", i, requester, expected[i]));
    end

    // Lane 6's request from its tag, and the grants from their beat 0
    seen = cycle_of_tag(worst_header[last + ROUND_GRANTS + 1][39:0], worst_beat[last + ROUND_GRANTS + 1]);
    asked = seen + ANNOUNCE_CYCLES;
    if (seen < 0) begin
      fail("lane 6's worst-case tag matches no cycle");
      return;
    end
    write_ps = longint'(write_ns[WORST_LANE] * 1000.0);
    if (edge_at[(seen - 3) % RING] > write_ps || edge_at[(seen - 2) % RING] < write_ps)
      fail($sformatf("lane 6's cell written at %0.3f ns is first seen in cycle %0d, not two edges later", write_ns[WORST_LANE], seen));
    if (stop_last - GRANT_TO_BEAT != asked - 1)
      fail($sformatf("lane 7's grant in cycle %0d, lane 6 asks in cycle %0d", stop_last - GRANT_TO_BEAT, asked));
    waited = worst_beat[last + ROUND_GRANTS + 1] - GRANT_TO_BEAT - asked;
    if (waited != WORST_WAIT + idle) fail($sformatf("lane 6 waited %0d cycles for its grant in a stop of %0d", waited, idle));
    note($sformatf("worst case: stop of %0d cycles (%0.1f ns), lane 6 written at %0.3f ns, seen in cycle %0d, granted %0d cycles after asking, %0d dropped",
                   idle, CORE_PERIOD * idle, write_ns[WORST_LANE], seen, waited, drops));
  endtask

  task automatic test_backpressure();
    bit     busy;
    int     drops_before;
    int     drops_past;
    int     past_idle;
    bit     past_given;
    int     worst_idle;
    int     drops_worst;

    // +past_idle=N and +worst_idle=N set stops past the ride-out, to find where drops begin
    past_given = $value$plusargs("past_idle=%d", past_idle);
    if (!$value$plusargs("worst_idle=%d", worst_idle)) worst_idle = RIDE_OUT_CYCLES + 1;
    loopback = 1'b1;
    traffic_start_aligned();
    wait_ns(1500.0);

    // The latency from a returned credit to the next beat 0, from a short stop
    stop_lead = 0;
    credit_stop(20, 0);
    stop_lead = stop_gap - 20;
    note($sformatf("beat 0 follows a returned credit by %0d cycles", stop_lead));
    wait_ns(600.0);

    // Stops at the ride-out lose no cell
    for (int trial = 0; trial < STOP_TRIALS; trial++) begin
      credit_stop(RIDE_OUT_CYCLES, trial);
      if (stop_gap != RIDE_OUT_CYCLES) fail($sformatf("fab_tx idle for %0d cycles in a stop of %0d", stop_gap, RIDE_OUT_CYCLES));
      wait_ns(500.0);
    end

    note($sformatf("%0d stops of %0d cycles (%0.1f ns) dropped no cell", STOP_TRIALS, RIDE_OUT_CYCLES, CORE_PERIOD * RIDE_OUT_CYCLES));

    // Steady traffic first drops a cell at 65 cycles, so the drop one cycle
    // past the ride-out is checked by the worst case below. +past_idle=N
    // runs these stops at N cycles and reports their drops.
    if (past_given) begin
      drops_before = 0;
      for (int lane = 0; lane < LANES; lane++) drops_before += ingress_drops[lane];
      for (int lane = 0; lane < LANES; lane++) rx_drop_phase[lane] = 1'b1;
      for (int trial = 0; trial < STOP_TRIALS; trial++) begin
        credit_stop(past_idle, trial);
        if (stop_gap != past_idle) fail($sformatf("fab_tx idle for %0d cycles in a stop of %0d", stop_gap, past_idle));
        wait_ns(500.0);
      end
      for (int lane = 0; lane < LANES; lane++) rx_drop_phase[lane] = 1'b0;
      wait_ns(300.0);
      drops_past = -drops_before;
      for (int lane = 0; lane < LANES; lane++) drops_past += ingress_drops[lane];
      note($sformatf("%0d stops of %0d cycles (%0.1f ns) dropped %0d cells",
                     STOP_TRIALS, past_idle, CORE_PERIOD * past_idle, drops_past));
    end

    // a stop far past it drops cells, counts them and leaves a sequence gap
    for (int lane = 0; lane < LANES; lane++) rx_drop_phase[lane] = 1'b1;
    credit_hold = 1'b1;
    wait_ns(400.0);
    credit_hold = 1'b0;
    wait_ns(150.0);
    for (int lane = 0; lane < LANES; lane++) rx_drop_phase[lane] = 1'b0;
    wait_ns(2500.0);
    traffic_stop();
    drain(3000.0);
    for (int lane = 0; lane < LANES; lane++) begin
      if (ingress_drops[lane] == 0) fail($sformatf("lane %0d dropped nothing in a 400 ns stop", lane));
      if (gap_cells[lane] == 0) fail($sformatf("lane %0d saw no sequence gap", lane));
    end
    note($sformatf("lane 0 dropped %0d cells, lane 7 %0d", ingress_drops[0], ingress_drops[7]));

    // Every buffer fills from empty with no transmit credit, once at each
    // position of its Johnson pointers. A few cells sent beforehand move the
    // read pointer to the position. The streams restart into running
    // outputs, so their latency is not judged.
    for (int lane = 0; lane < LANES; lane++) latency_active[lane] = 1'b0;
    for (int position = 0; position < 2 * INGRESS_CELLS; position++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        rx_budget[lane] = (position - cells_matched[lane] % (2 * INGRESS_CELLS) + 2 * INGRESS_CELLS) % (2 * INGRESS_CELLS);
        if (rx_budget[lane] > 0) rx_mode[lane] = RX_FULL;
      end
      ingress_settle();
      for (int lane = 0; lane < LANES; lane++)
        if (cells_matched[lane] % (2 * INGRESS_CELLS) != position)
          fail($sformatf("lane %0d has sent %0d cells before the fill at position %0d", lane, cells_matched[lane], position));

      // the read response spends the last credit
      credit_hold = 1'b1;
      reg_write(TOP, TX_CREDITS, 32'd1);
      config_sync();
      fill_on = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        fill_kept[lane] = 0;
        rx_budget[lane] = 2 * INGRESS_CELLS;
        rx_mode[lane] = RX_FULL;
      end
      do begin
        @(negedge clk_core);
        busy = 1'b0;
        for (int lane = 0; lane < LANES; lane++) if (rx_mode[lane] != RX_OFF) busy = 1'b1;
      end while (busy);
      fill_on = 1'b0;
      reg_write(TOP, TX_CREDITS, 32'(FABRIC_CREDITS));
      credit_hold = 1'b0;
      config_sync();
      ingress_settle();
    end
    for (int lane = 0; lane < LANES; lane++) rx_budget[lane] = -1;
    drain(3000.0);

    // The worst case loses nothing at its ride-out and drops a cell one cycle
    // past it. Lane 6 may drop in both stops, so that a drop is counted.
    rx_drop_phase[WORST_LANE] = 1'b1;
    worst_stop(RIDE_OUT_CYCLES, drops_worst);
    if (drops_worst != 0)
      fail($sformatf("lane 6 dropped %0d cells in a worst-case stop of %0d cycles (%0.1f ns)", drops_worst, RIDE_OUT_CYCLES, CORE_PERIOD * RIDE_OUT_CYCLES));
    worst_stop(worst_idle, drops_worst);
    rx_drop_phase[WORST_LANE] = 1'b0;
    if (drops_worst == 0)
      fail($sformatf("lane 6 dropped no cell in a worst-case stop of %0d cycles (%0.1f ns), past the ride-out of %0.1f ns",
                     worst_idle, CORE_PERIOD * worst_idle, RIDE_OUT_NS));
    final_checks();
  endtask

  // Every kept cell sent, every credit back and the read pointers across
  task automatic ingress_settle();
    real start;
    bit  busy;
    start = $realtime;
    do begin
      wait_ns(20.0);
      busy = (credit_due.size() > 0);
      for (int lane = 0; lane < LANES; lane++) begin
        if (rx_mode[lane] != RX_OFF) busy = 1'b1;
        foreach (rx_cells[lane][i]) if (!rx_cells[lane][i].droppable) busy = 1'b1;
      end
    end while (busy && $realtime < start + 2000.0);
    if (busy) fail("the ingress buffers did not empty within 2 us");
    wait_ns(100.0);
  endtask

  // ==========================================================================
  // Test: servo
  // ==========================================================================

  // Far offsets per lane: ahead, behind, 2^38 apart both ways, near half the range
  function automatic logic [39:0] lane_far_offset(int lane);
    case (lane)
      0: return 40'h00_0000_0320;
      1: return -40'h00_0000_4000;
      2: return 40'h40_0000_0000;
      3: return -40'h40_0000_0000;
      4: return 40'h7F_0000_0000;
      5: return -40'h7F_0000_0000;
      6: return 40'h12_3456_789A;
      default: return 40'h00_0000_0000;
    endcase
  endfunction

  task automatic test_servo();
    // the local time of day crosses the 2^40 wrap during the run
    tod_requests.push_back(40'hFF_FFFF_FFFF - 40'd60000);
    cycles(10);

    // far requests are answered by every lane, enabled or not, with their stamps
    for (int lane = 0; lane < LANES; lane++) begin
      fabric_send(probe_cell(KIND_PROBE_REQ, 3'(lane), 8'(lane + 16), {8'($urandom), $urandom}, 40'd0, 40'd0, 40'd0), 4'd8, cycle, 1'b1, 0);
      cycles(8);
    end
    wait_ns(300.0);
    for (int lane = 0; lane < LANES; lane++)
      if (far_requests[lane].size() != 0) fail($sformatf("lane %0d did not answer a far probe request", lane));

    // a flag raised after a clearing write stays set through a read of another register
    for (int lane = 0; lane < LANES; lane++) begin
      reg_write(4'(lane), STATUS, 32'h0000_001F);
      config_sync();
      for (int request = 0; request < 2; request++)
        fabric_send(probe_cell(KIND_PROBE_REQ, 3'(lane), 8'(lane + 32 + request), {8'($urandom), $urandom}, 40'd0, 40'd0, 40'd0), 4'd8, cycle, 1'b1, 0);
      wait_ns(300.0);
      reg_expect(4'(lane), CTRL);
      reg_expect(4'(lane), STATUS);
      if (!flag_must[lane][STATUS_PROBE_DROP]) fail($sformatf("lane %0d second probe request was not dropped in the model", lane));
    end

    // the far end answers each lane's requests from its own time of day
    far_end_answers = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      reg_write(4'(lane), PROBE_INTERVAL, 32'd700 + 32'(37 * lane));
      reg_write(4'(lane), LATENCY, 32'd20000 + 32'(1000 * lane));
      reg_write(4'(lane), SLEW_STEP, 32'd100 * 32'(lane + 1));
    end
    // the last two steps move the target by more than SLEW_STEP, down and then up
    for (int k = 0; k < 6; k++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        far_offsets[lane] = lane_far_offset(lane) + 40'((k < 4) ? k * 50 : (k == 4) ? 4000 : -4000);
        reg_write(4'(lane), CTRL, 32'd1);
      end
      wait_ns(1200.0);
    end
    far_end_answers = 1'b0;
    wait_ns(300.0);
    for (int lane = 0; lane < LANES; lane++) lane_counters_expect(lane);
    for (int lane = 0; lane < LANES; lane++) reg_write(4'(lane), CTRL, 32'd0);
    config_sync();
    for (int lane = 0; lane < LANES; lane++) begin
      reg_expect(4'(lane), OFFSET_LO);
      reg_expect(4'(lane), OFFSET_HI);
    end
    final_checks();
  endtask

  // ==========================================================================
  // Test: lane_reset
  // ==========================================================================

  // Overlapping resets run from one process per lane, because concurrent
  // calls of tx_reset share their arguments under Verilator
  event long_tx_reset;
  int   resets_done = 0;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_long_tx_reset
    initial forever begin
      @(long_tx_reset);
      #(40.0 * lane);
      @(negedge tx_clk[lane]);
      tx_reset_assert(lane);
      repeat (160) @(negedge tx_clk[lane]);
      tx_reset_release(lane);
      resets_done++;
    end
  end

  task automatic test_lane_reset();
    loopback = 1'b1;
    traffic_start(8'hFF);
    wait_ns(2500.0);

    // lane 2: rx reset in mid-cell at its minimum length
    fork
      begin
        while (rx_count[2] != 3) @(posedge rx_clk[2]);
        @(negedge rx_clk[2]);
        rx_rst_n[2] = 1'b0;
        repeat (8) @(negedge rx_clk[2]);
        rx_rst_n[2] = 1'b1;
        latency_active[2] = 1'b0;
      end

      // lane 3: the receive clock stops in mid-cell
      begin
        while (rx_count[3] != 4) @(posedge rx_clk[3]);
        rx_clock_on[3] = 1'b0;
        wait_ns(300.0);
        rx_clock_on[3] = 1'b1;
        latency_active[3] = 1'b0;
      end

      // lane 4: tx reset in mid-stream at its minimum length
      begin
        wait_ns(100.0);
        tx_reset(4, 8);
      end

      // lane 6: both at once, longer
      begin
        wait_ns(200.0);
        fork
          rx_reset(6, 30);
          tx_reset(6, 25);
        join
        latency_active[6] = 1'b0;
      end
    join
    wait_ns(3000.0);

    // a block at the fourth edge after an rx reset starts the next cell
    while (rx_count[1] != 0) @(posedge rx_clk[1]);
    @(negedge rx_clk[1]);
    rx_rst_n[1] = 1'b0;
    repeat (8) @(negedge rx_clk[1]);
    #(rx_period[1] / 4.0);
    rx_rst_n[1] = 1'b1;
    latency_active[1] = 1'b0;
    wait_ns(2000.0);

    // a long tx reset of every lane drops the cells released during it
    resets_done = 0;
    -> long_tx_reset;
    while (resets_done < LANES) @(negedge clk_core);
    wait_ns(2500.0);
    traffic_stop();
    drain(3000.0);
    final_checks();
  endtask

  // ==========================================================================
  // Test: credits
  // ==========================================================================

  task automatic test_credits();
    logic [31:0] value;
    logic [39:0] due;

    // one cell on one lane, then idle: the count is back at TX_CREDITS
    loopback = 1'b1;
    reg_write(4'd0, TX_START_LEVEL, 32'd7);
    rx_rst_n[0] = 1'b0;
    wait_ns(45.0);
    rx_rst_n[0] = 1'b1;
    rx_mode[0] = RX_FULL;
    while (rx_completed[0] == 0) @(posedge rx_clk[0]);
    @(negedge rx_clk[0]);
    rx_mode[0] = RX_OFF;
    drain(3000.0);
    if (cells_matched[0] != 1) fail($sformatf("one cell on lane 0 left %0d times", cells_matched[0]));
    reg_expect(TOP, TX_CREDIT_COUNT);
    reg_expect(TOP, TX_CREDITS);

    // configuration reads among lane traffic
    traffic_start(8'h0F);
    for (int k = 0; k < 24; k++) reg_expect(4'(k % 4), LATENCY);
    traffic_stop();
    drain(3000.0);
    reg_expect(TOP, TX_CREDIT_COUNT);

    // more credits, then fewer with cells in flight: the count goes below zero
    reg_write(TOP, TX_CREDITS, 32'd24);
    config_sync();
    wait_ns(500.0);
    // cells held this long arrive after their release time, so latency is not judged
    credit_hold = 1'b1;
    for (int lane = 0; lane < LANES; lane++) rx_drop_phase[lane] = 1'b1;
    traffic_start(8'hFF);
    for (int lane = 0; lane < LANES; lane++) latency_active[lane] = 1'b0;
    wait_ns(700.0);
    reg_write(TOP, TX_CREDITS, 32'd4);
    wait_ns(300.0);

    // four credits cannot carry eight lanes, so the streams stop first
    traffic_stop();
    credit_hold = 1'b0;
    config_sync();
    drain(3000.0);
    for (int lane = 0; lane < LANES; lane++) rx_drop_phase[lane] = 1'b0;
    reg_expect(TOP, TX_CREDIT_COUNT);
    reg_write(TOP, TX_CREDITS, 32'd16);
    config_sync();
    reg_expect(TOP, TX_CREDIT_COUNT);

    // a full playout queue: 128 cells, one more without a credit is dropped
    loopback = 1'b0;
    due = tod_now + 40'd40000;
    for (int k = 0; k < 128; k++) far_cell(1, due + 40'(k * 96) - servo_ofs[1], cycle);
    while (rx_credit[1] > 0 || rx_queue.size() > 0) @(negedge clk_core);
    cycles(20);
    begin
      blocks_t blocks;
      for (int b = 0; b < 7; b++) blocks[b] = client_block(999, b);
      fabric_send(pack_cell(blocks, 3'd1, 6'd0, 40'd0), 4'd1, cycle, 1'b0, 0);
    end
    wait_ns(100.0);

    // each returned credit is spent at once on a new cell, which must never
    // overwrite the one whose read returned it
    for (int k = 0; k < 40; k++) far_cell(1, due + 40'(128 * 96 + k * 96) - servo_ofs[1], cycle);
    drain(8000.0);
    final_checks();
  endtask

  // ==========================================================================
  // Test: core_reset
  // ==========================================================================

  task automatic test_core_reset();
    int answered;
    loopback = 1'b1;
    reg_write_all(CTRL, 32'd1);
    reg_write_all(PROBE_INTERVAL, 32'd900);
    reg_write(TOP, TX_CREDITS, 32'd20);
    config_sync();
    traffic_start(8'hFF);
    wait_ns(2500.0);

    // the fabric holds cells of the block when the core reset comes, and
    // discards them with their credits
    credit_hold = 1'b1;
    wait_ns(40.0);
    note($sformatf("%0d cells held by the fabric at the core reset", credit_due.size()));

    // loads before the seventh edge are ignored, the one at the seventh holds
    core_reset_assert();
    credit_hold = 1'b0;
    tod_reset_value = 40'h00_0100_0000;
    tod_reset_loads = 1'b1;
    #(80.0);
    core_reset_release();
    fabric_send(config_cell(KIND_CFG_READ, TOP, TX_CREDITS, 32'd0), 4'd8, cycle, 1'b1, 2);
    config_queued++;
    fabric_send(config_cell(KIND_CFG_READ, 4'd3, PROBE_INTERVAL, 32'd0), 4'd8, cycle, 1'b1, 2);
    config_queued++;
    wait_link_up();
    while (config_done < config_queued) @(negedge clk_core);
    if (tod_of(link_cycle + 3) != 40'h00_0100_0000) fail("the time-of-day load at the seventh edge did not hold");

    // registers are back at their reset values, and the traffic resumes
    for (int lane = 0; lane < LANES; lane++) lane_counters_expect(lane);
    for (int a = 0; a < 4; a++) reg_expect(TOP, 6'(a));
    wait_ns(3000.0);
    traffic_stop();
    drain(3000.0);
    final_checks();

    // A second core reset in the middle of a cell on fab_tx. A probe request
    // whose beat 0 comes in the first cycle of fab_link_up takes T = 0 as its
    // arrival stamp, which lane 2's response carries back.
    traffic_start(8'hFF);
    wait_ns(2000.0);
    while (!(fab_tx_valid && fab_tx_first)) @(negedge clk_core);
    core_reset_assert();
    #(80.0);
    core_reset_release();
    fabric_send(probe_cell(KIND_PROBE_REQ, 3'd2, 8'h5A, 40'h00_0001_2345, 40'd0, 40'd0, 40'd0), 4'd8, cycle, 1'b1, 0);
    answered = responses_seen[2];
    wait_link_up();
    @(negedge clk_core);
    if (far_requests[2].size() != 1 || far_requests[2][0][39:0] != 40'd0)
      fail("the probe request did not arrive in the first cycle of fab_link_up");
    wait_ns(2500.0);
    if (responses_seen[2] == answered) fail("lane 2 did not answer the probe request of the first link-up cycle");
    traffic_stop();
    drain(3000.0);
    final_checks();
    held_cells_reset();
    early_reset();
    first_measure_reset();
  endtask

  // The fabric holds 10 of the block's 16 cells when core_rst_n falls alone
  // for its minimum length, and offers credits while fab_link_up is 0. The
  // block restarts from 16, sends exactly 16 cells against them and is back
  // at 16 when idle.
  task automatic held_cells_reset();
    int mark;
    loopback = 1'b1;
    traffic_start(8'hFF);
    wait_ns(1500.0);
    credit_hold = 1'b1;
    while (credit_due.size() < 10) @(negedge clk_core);
    for (int lane = 0; lane < LANES; lane++) rx_mode[lane] = RX_OFF;
    core_reset_assert();
    credit_hold = 1'b0;
    credits_offered = 0;
    credit_offer_down = 1'b1;
    #(80.0);
    core_reset_release();
    wait_link_up();
    credit_offer_down = 1'b0;
    note($sformatf("%0d credits offered while fab_link_up was 0", credits_offered));
    reg_expect(TOP, TX_CREDIT_COUNT);
    while (credit_due.size() > 0) @(negedge clk_core);

    credit_hold = 1'b1;
    mark = tx_sent;
    for (int lane = 0; lane < LANES; lane++) rx_drop_phase[lane] = 1'b1;
    traffic_start(8'hFF);
    for (int lane = 0; lane < LANES; lane++) latency_active[lane] = 1'b0;
    wait_ns(300.0);
    if (tx_sent - mark != FABRIC_CREDITS) fail($sformatf("%0d cells left against the %0d credits of link-up", tx_sent - mark, FABRIC_CREDITS));
    credit_hold = 1'b0;
    wait_ns(150.0);
    for (int lane = 0; lane < LANES; lane++) rx_drop_phase[lane] = 1'b0;
    wait_ns(600.0);
    traffic_stop();
    drain(3000.0);
    final_checks();
  endtask

  // Core reset again 1 to 3 cycles after fab_link_up rises, with cells and a
  // read sent at the rise. Only cells sent after the last rise are played
  // out, and every receive credit comes back.
  task automatic early_reset();
    longint asserted;
    loopback = 1'b0;
    core_reset_assert();
    for (int late = 1; late <= 4; late++) begin
      #(80.0);
      core_reset_release();
      for (int lane = 0; lane < LANES; lane++) far_cell(lane, 40'd3000 - servo_ofs[lane], cycle);
      fabric_send(config_cell(KIND_CFG_READ, TOP, TX_CREDITS, 32'd0), 4'd8, cycle, 1'b1, 2);
      config_queued++;
      wait_link_up();
      if (late == 4) break;
      while (cycle < link_cycle + late - 1) @(negedge clk_core);
      core_reset_assert();
      asserted = cycle;
      if (asserted - link_cycle < 1 || asserted - link_cycle > 3)
        fail($sformatf("core_rst_n fell %0d cycles after fab_link_up rose", asserted - link_cycle));
    end
    for (int k = 0; k < 4; k++)
      for (int lane = 0; lane < LANES; lane++) far_cell(lane, tod_now + 40'd3000 + 40'(k * 530) - servo_ofs[lane], cycle);
    drain(3000.0);
    while (config_done < config_queued) @(negedge clk_core);
    for (int vc = 0; vc < 9; vc++)
      if (rx_credit[vc] != ((vc < 8) ? 128 : 4)) fail($sformatf("channel %0d holds %0d receive credits when idle", vc, rx_credit[vc]));
    final_checks();
  endtask

  // Holds next to the first period measure after a core reset. The release
  // probe judges here that every lane knows P within MEASURE_CORE tx_clk
  // cycles after the core reset ends. In every lane a first cell leaves at
  // the start, well before the first measure can end. A second cell
  // released after P is known is the first accepted since P was unknown, so
  // it carries a step of 0 and must leave as soon as it is readable,
  // although its release would hold it for many slots.
  //
  // Lane 6 then runs at a tx_clk period that puts 8 5/8 P within two
  // sixteenths above 640. A third cell follows the second, and a pair comes
  // more than 2.048 us after the third. The first of the pair has a long
  // step, so it restarts the reference with a lag of -P/8 and is held as at
  // a start, which keeps it in the FIFO while the second one becomes
  // readable well before its slot. The two are released exactly 45 cycles
  // apart, a step of exactly 640 sixteenths, so the second one's block 0
  // must leave 8 slots after the first one's, on the first slot n with
  // (n + 1/2) P at or above 640 - P/8. Without the lag it would leave after
  // 9. The second cell of the pair is the fifth accepted since the reset
  // and takes the transmit FIFO's first cell entry again. The lane keeps
  // this period after the test, and its receive clock follows it.
  localparam real ROUNDING_PERIOD = 4.6522;
  localparam int  FIRST_RELEASE   = 140;
  localparam int  SECOND_RELEASE  = 440;
  localparam int  THIRD_RELEASE   = 600;
  localparam int  PAIR_RELEASE    = 3000;
  localparam int  STEP_CYCLES     = 45;
  localparam int  STEP_EXACT      = 640;

  function automatic int departure_of(int lane, logic [31:0] number);
    foreach (departures[lane][i]) if (departures[lane][i].number == number) return i;
    fail($sformatf("lane %0d block 0 of cell %0d never left", lane, number));
    return -1;
  endfunction

  // First slot n after a block 0 with (n + 1/2) P at or above the step
  function automatic int step_slot(real step, real period);
    int n;
    n = 0;
    while ((real'(n) + 0.5) * period < step) n++;
    return n;
  endfunction

  task automatic first_measure_reset();
    longint      base;
    logic [31:0] first [LANES];
    int          a;
    int          b;
    int          c;
    real         period;
    real         step;
    int          slot_low;
    int          slot_high;

    period_start_judged = 1'b1;
    core_reset_assert();
    tx_period[6] = ROUNDING_PERIOD;
    rx_period[6] = ROUNDING_PERIOD / (1.0 + 10.0e-6);
    #(80.0);
    core_reset_release();
    wait_link_up();
    base = cycle;
    for (int lane = 0; lane < LANES; lane++) begin
      departures[lane].delete();
      first[lane] = played[lane];
    end
    departures_on = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      far_cell(lane, tod_ahead(base + FIRST_RELEASE) - servo_ofs[lane], cycle);
      far_cell(lane, tod_ahead(base + SECOND_RELEASE) - servo_ofs[lane], cycle);
    end
    far_cell(6, tod_ahead(base + THIRD_RELEASE) - servo_ofs[6], cycle);
    far_cell(6, tod_ahead(base + PAIR_RELEASE) - servo_ofs[6], cycle);
    far_cell(6, tod_ahead(base + PAIR_RELEASE + STEP_CYCLES) - servo_ofs[6], cycle);
    drain(4000.0);
    departures_on = 1'b0;
    period_start_judged = 1'b0;

    // Second block 0, the first accepted since P was unknown
    for (int lane = 0; lane < LANES; lane++) begin
      a = departure_of(lane, first[lane]);
      b = departure_of(lane, first[lane] + 1);
      if (a < 0 || b < 0) continue;
      period = tx_period[lane] * 16.0;
      if (departures[lane][a].slot_ps >= after_core_reset(lane, MEASURE_FIRST))
        fail($sformatf("lane %0d first cell after the core reset left in tx_clk cycle %0d, after the first measure may have ended",
                       lane, departures[lane][a].load));
      if (cycle_time(departures[lane][b].release_low) < after_core_reset(lane, MEASURE_CORE))
        fail($sformatf("lane %0d second cell after the core reset released in cycle %0d, before P is known",
                       lane, departures[lane][b].release_low));
      step = real'(tod_change(tod_of(departures[lane][b].release_low + 5), tod_of(departures[lane][a].release_high + 5)));
      slot_low = step_slot(step, period + departures[lane][b].error);
      if (departures[lane][a].load + slot_low < departures[lane][b].arrive_high + 2)
        fail($sformatf("lane %0d second cell is readable from tx_clk cycle %0d, too late for its release to hold it",
                       lane, departures[lane][b].arrive_high));
      else if (departures[lane][b].load > departures[lane][b].arrive_high && departures[lane][b].load > departures[lane][a].load + 7)
        fail($sformatf("lane %0d block 0 of cell %0d left in tx_clk cycle %0d, readable from %0d, held with a step of 0 (%0.0f sixteenths after the cell before)",
                       lane, departures[lane][b].number, departures[lane][b].load, departures[lane][b].arrive_high, step));
    end

    // Step of exactly 640 sixteenths in lane 6 after a long step
    c = departure_of(6, first[6] + 2);
    a = departure_of(6, first[6] + 3);
    b = departure_of(6, first[6] + 4);
    if (a >= 0 && b >= 0 && c >= 0) begin
      period = tx_period[6] * 16.0;
      slot_low = step_slot(real'(STEP_EXACT) - (period + departures[6][b].error) / 8.0, period + departures[6][b].error);
      slot_high = step_slot(real'(STEP_EXACT) - (period - departures[6][b].error) / 8.0, period - departures[6][b].error);
      if (departures[6][a].release_low != departures[6][a].release_high ||
          departures[6][b].release_low != departures[6][b].release_high ||
          departures[6][b].release_low - departures[6][a].release_low != STEP_CYCLES)
        fail($sformatf("lane 6 pair released in cycles %0d to %0d and %0d to %0d, not exactly %0d apart",
                       departures[6][a].release_low, departures[6][a].release_high,
                       departures[6][b].release_low, departures[6][b].release_high, STEP_CYCLES));
      else if (departures[6][a].release_low - departures[6][c].release_high <= longint'(STEP_LONG * 9.0 / 128.0))
        fail($sformatf("lane 6 first cell of the pair released in cycle %0d, less than a long step after the cell before",
                       departures[6][a].release_low));
      else if (slot_low != slot_high)
        fail($sformatf("lane 6 P of %0.3f sixteenths within %0.3f leaves the slot of a %0d step open",
                       period, departures[6][b].error, STEP_EXACT));
      else if (departures[6][b].arrive_high >= departures[6][a].load + slot_low)
        fail($sformatf("lane 6 second cell of the pair is readable from tx_clk cycle %0d, not before its slot", departures[6][b].arrive_high));
      else if (departures[6][b].index - departures[6][a].index != slot_low)
        fail($sformatf("lane 6 block 0 of cell %0d left %0d slots after the one before, expected %0d for a step of %0d sixteenths at P %0.3f after a lag of -P/8",
                       departures[6][b].number, departures[6][b].index - departures[6][a].index, slot_low, STEP_EXACT, period));
      else
        note($sformatf("lane 6 block 0 of the pair's second cell left %0d slots after the first's, for a step of %0d sixteenths at P %0.3f",
                       slot_low, STEP_EXACT, period));
    end
    final_checks();
  endtask

  // ==========================================================================
  // Test: tod_load
  // ==========================================================================

  logic [63:0] tod_words [0:4095];
  int          tod_case_count = 0;

  task automatic load_tod_cases();
    for (int i = 0; i < 4096; i++) tod_words[i] = 64'hA5A5_0000_0000_0000;
    $readmemh("tests/cases/tod_cases.hex", tod_words);
    tod_case_count = 0;
    while (tod_case_count < 99 && tod_words[tod_case_count * 41 + 40][63:40] != 24'hA5A500) tod_case_count++;
    if (tod_case_count == 0) fail("tests/cases/tod_cases.hex holds no case");
  endtask

  // A far-end probe request to every lane puts T of eight chosen cycles into
  // the responses
  task automatic tod_sample(input longint first, input int spacing);
    for (int lane = 0; lane < LANES; lane++)
      fabric_send(probe_cell(KIND_PROBE_REQ, 3'(lane), 8'(lane), 40'(lane), 40'd0, 40'd0, 40'd0), 4'd8, first + spacing * lane, 1'b1, 0);
  endtask

  task automatic test_tod_load();
    longint at;
    longint sent [$];

    // T follows simulated time from link-up, checked in every cycle
    wait_ns(3000.0);

    // the reference cases: the bench's T after each load, and stamps taken in
    // the first 40 cycles after it
    load_tod_cases();
    for (int k = 0; k < tod_case_count; k++) begin
      for (int pass = 0; pass < 4; pass++) begin
        at = cycle + 20;
        while (cycle < at) @(negedge clk_core);
        tod_requests.push_back(tod_words[k * 41][39:0]);
        @(negedge clk_core);
        at = cycle + 3;
        tod_sample(at + pass, 4);
        while (cycle < at + 45) @(negedge clk_core);
        for (int j = 0; j < 40; j++)
          if (tod_of(at + j) != tod_words[k * 41 + 1 + j][39:0])
            fail($sformatf("tod case %0d: T %h in cycle %0d of the load, the reference %h", k, tod_of(at + j), j, tod_words[k * 41 + 1 + j][39:0]));
        wait_ns(200.0);
      end
    end
    note($sformatf("%0d time-of-day cases", tod_case_count));

    // a forward load in traffic: queued cells fall due together, and those
    // that do not fit are dropped and counted
    loopback = 1'b1;
    traffic_start(8'hFF);
    wait_ns(2500.0);
    for (int lane = 0; lane < LANES; lane++) latency_active[lane] = 1'b0;
    tod_requests.push_back(tod_now + 40'd16000);
    wait_ns(3000.0);

    // a backward load: queued cells wait for their release times again
    tod_requests.push_back(tod_now - 40'd8000);
    wait_ns(2500.0);
    traffic_stop();
    drain(4000.0);
    for (int lane = 0; lane < LANES; lane++)
      if (tx_overflows_low[lane] == 0) fail($sformatf("lane %0d dropped nothing after a load of 1 us", lane));
    final_checks();
  endtask

  // ==========================================================================
  // Test: errors
  // ==========================================================================

  task automatic test_errors();
    blocks_t blocks;
    beats_t  beats;
    logic [31:0] value;

    loopback = 1'b1;
    traffic_start(8'hFF);
    wait_ns(1500.0);

    // a cell with beats that are not consecutive, among the lanes' cells
    for (int b = 0; b < 7; b++) blocks[b] = client_block(777, b);
    for (int gap = 1; gap <= 3; gap++) begin
      fabric_send_special(pack_cell(blocks, 3'd2, 6'd0, 40'd0), 4'd2, 1'b1, gap, 1'b0);
      wait_ns(150.0);
    end

    // a beat without a cell
    fabric_send_special(pack_cell(blocks, 3'd2, 6'd0, 40'd0), 4'd2, 1'b0, 0, 1'b1);
    wait_ns(150.0);

    // a control cell of an unknown kind, and a configuration response sent to the block
    beats = '0;
    beats[0][127:64] = {1'b1, 3'd0, 4'd7, 56'd0};
    fabric_send(beats, 4'd8, cycle, 1'b1, 0);
    beats[0][127:64] = {1'b1, 3'd0, KIND_CFG_RSP, 56'd0};
    fabric_send(beats, 4'd8, cycle, 1'b1, 0);
    wait_ns(150.0);

    // other targets: a read answers with the error bit, a write only flags
    reg_expect(4'd9, LATENCY);
    reg_write(4'd15, LATENCY, 32'd5);
    config_sync();

    // the lane field of a configuration cell is ignored on receipt
    beats = config_cell(KIND_CFG_READ, 4'd5, PROBE_INTERVAL, 32'd0);
    beats[0][126:124] = 3'd1;
    fabric_send(beats, 4'd8, cycle, 1'b1, 2);
    config_queued++;
    while (config_done < config_queued) @(negedge clk_core);

    wait_ns(1000.0);
    traffic_stop();
    drain(3000.0);
    reg_expect(TOP, TOP_STATUS);
    reg_expect(TOP, RX_DROPS);
    reg_write(TOP, TOP_STATUS, 32'h0000_0005);
    reg_expect(TOP, TOP_STATUS);
    reg_write(TOP, TOP_STATUS, 32'h0000_000F);
    reg_expect(TOP, TOP_STATUS);
    final_checks();
  endtask

  // ==========================================================================
  // Test: lost_cell
  // ==========================================================================

  // Cells lost at the far end leave sequence gaps: single cells lost in the
  // fabric, then ten stops of the transmit credits, each dropping a burst of
  // every lane's cells at the full ingress buffers. A playout offset of 500
  // ns keeps the loop short and still covers the longest stop, so every kept
  // cell is released on time. Whole cells lost keep their slots exactly, so
  // every later block must leave within the spread of the blocks before the
  // first loss, with no margin beyond the rounding.
  localparam int  LOSS_BLOCKS = 150;
  localparam int  LOOP_START [LANES] = '{15, 16, 17, 18, 19, 20, 21, 18};
  localparam int  STOPS = 10;
  localparam real STOP_NS [STOPS] = '{200.0, 300.0, 240.0, 330.0, 210.0, 280.0, 320.0, 230.0, 260.0, 310.0};

  // The receive clocks are moved against their transmit clocks so that the
  // lanes cover the transmit period in eighths. A release on a clk_core
  // edge then reaches the transmit side across a tx_clk edge in some lanes,
  // so that their arrivals vary by a cycle from cell to cell. Each
  // lane's low phase is lengthened once, with its stream off.
  task automatic rx_phase_spread();
    real period;
    for (int lane = 0; lane < LANES; lane++) begin
      @(posedge rx_clk[lane]);
      #0.01;
      period = rx_period[lane];
      rx_period[lane] = period + 2.0 * real'(lane) * (tx_period[lane] / 8.0 - 0.14);
      @(negedge rx_clk[lane]);
      #0.01;
      rx_period[lane] = period;
    end
  endtask

  task automatic loop_setup(input logic [31:0] latency);
    loopback = 1'b1;
    for (int lane = 0; lane < LANES; lane++) reg_write(4'(lane), TX_START_LEVEL, 32'(LOOP_START[lane]));
    reg_write_all(LATENCY, latency);
    config_sync();
    rx_phase_spread();
  endtask

  task automatic credit_burst_stop(input real length_ns);
    for (int lane = 0; lane < LANES; lane++) rx_drop_phase[lane] = 1'b1;
    credit_hold = 1'b1;
    wait_ns(length_ns);
    credit_hold = 1'b0;
    wait_ns(150.0);
    for (int lane = 0; lane < LANES; lane++) rx_drop_phase[lane] = 1'b0;
  endtask

  task automatic test_lost_cell();
    longint drops [LANES];
    loop_setup(32'd8000);
    watch_start(8'hFF);
    traffic_start(8'hFF);
    wait_ns(1000.0);

    // the fabric loses one cell of lane 5, and later one of lane 0
    watch_event(8'hFF);
    loop_keep[5] = 0;
    loop_losses[5] = 1;
    wait_ns(300.0);
    loop_keep[0] = 0;
    loop_losses[0] = 1;
    wait_ns(300.0);

    // credit stops
    for (int lane = 0; lane < LANES; lane++) drops[lane] = ingress_drops[lane];
    for (int k = 0; k < STOPS; k++) begin
      watch_event(8'hFF);
      credit_burst_stop(STOP_NS[k]);
      wait_ns(250.0);
    end
    wait_ns(400.0);
    traffic_stop();
    drain(3000.0);
    watch_judge("losses", WATCH_ROUND, LOSS_BLOCKS);
    for (int lane = 0; lane < LANES; lane++) begin
      if (gap_cells[lane] < STOPS + ((lane == 0 || lane == 5) ? 1 : 0))
        fail($sformatf("lane %0d counted %0d sequence gaps over %0d credit stops", lane, gap_cells[lane], STOPS));
      if (ingress_drops[lane] - drops[lane] < 2 * STOPS)
        fail($sformatf("lane %0d dropped %0d cells in %0d credit stops", lane, ingress_drops[lane] - drops[lane], STOPS));
      if (watch_gaps[lane] < STOPS + ((lane == 0 || lane == 5) ? 1 : 0))
        fail($sformatf("lane %0d lost blocks in %0d places over %0d credit stops", lane, watch_gaps[lane], STOPS));
    end
    final_checks();
  endtask

  // ==========================================================================
  // Test: reset_all
  // ==========================================================================

  task automatic resets_together(input int order);
    fork
      core_reset_assert();
      for (int lane = 0; lane < LANES; lane++) begin
        rx_rst_n[lane] = 1'b0;
        tx_reset_assert(lane);
      end
    join
    #(80.0);
    case (order)
      0: begin
        for (int lane = 0; lane < LANES; lane++) tx_reset_release(lane);
        wait_ns(30.0);
        for (int lane = 0; lane < LANES; lane++) rx_rst_n[lane] = 1'b1;
        wait_ns(20.0);
        core_reset_release();
      end
      1: begin
        core_reset_release();
        wait_ns(25.0);
        for (int lane = 0; lane < LANES; lane++) rx_rst_n[lane] = 1'b1;
        for (int lane = 0; lane < LANES; lane++) tx_reset_release(lane);
      end
      default: begin
        for (int lane = 0; lane < LANES; lane++) rx_rst_n[lane] = 1'b1;
        core_reset_release();
        wait_ns(5.0);
        for (int lane = 0; lane < LANES; lane++) tx_reset_release(lane);
      end
    endcase
    wait_link_up();
  endtask

  task automatic test_reset_all();
    longint mark;
    loopback = 1'b1;
    for (int order = 0; order < 3; order++) begin
      traffic_start(8'hFF);
      wait_ns(1200.0 + real'($urandom_range(0, 400)));
      resets_together(order);
    end
    traffic_start(8'hFF);
    wait_ns(1500.0);
    traffic_stop();
    drain(3000.0);
    final_checks();

    // rx reset of lane 1 in each core cycle of an ingress pointer crossing
    traffic_start(8'hFF);
    wait_ns(1500.0);
    for (int k = 0; k < 14; k++) begin
      while (rx_count[1] != 6) @(posedge rx_clk[1]);
      @(posedge rx_clk[1]);
      #(0.3 + CORE_PERIOD * k);
      rx_rst_n[1] = 1'b0;
      repeat (8) @(negedge rx_clk[1]);
      rx_rst_n[1] = 1'b1;
      latency_active[1] = 1'b0;
      wait_ns(60.0);
    end

    // tx reset of lane 6 in each core cycle of a transmit FIFO crossing
    for (int k = 0; k < 14; k++) begin
      mark = tx_data_blocks[6];
      while (tx_data_blocks[6] == mark) @(negedge clk_core);
      #(0.2 + CORE_PERIOD * k);
      tx_reset_assert(6);
      repeat (8) @(negedge tx_clk[6]);
      tx_reset_release(6);
      wait_ns(100.0);
    end
    wait_ns(1200.0);
    traffic_stop();
    drain(3000.0);
    final_checks();
  endtask

  // ==========================================================================
  // Test: playout
  // ==========================================================================

  localparam int SWEEP_CELLS = 40;
  localparam int SWEEP_ROUND = 201;

  task automatic test_playout();
    logic [39:0] due;
    longint      start;
    longint      arrival;
    longint      release_cycle;

    // cells arrive while their lane releases, with beat 0 in even and odd cycles
    for (int k = 0; k < 60; k++)
      for (int lane = 0; lane < LANES; lane++) far_cell(lane, tod_now + 40'd3000 + 40'(k * 530) - servo_ofs[lane], cycle + k * 30 + (lane % 2));
    wait_ns(3000.0);

    // releases of every lane in one cycle
    due = tod_now + 40'd9000;
    for (int lane = 0; lane < LANES; lane++) far_cell(lane, due - servo_ofs[lane], cycle);
    wait_ns(1500.0);

    // a cell whose release time has passed when it reaches an empty queue
    drain(3000.0);
    for (int lane = 0; lane < LANES; lane++) far_cell(lane, tod_now - 40'd5000 - servo_ofs[lane], cycle + 3 * lane);
    wait_ns(800.0);

    // two cells back to back to an empty lane, the first due 2 to 9 cycles
    // after its beat 0 and the second already due, in even and odd cycles
    for (int pass = 0; pass < 2; pass++) begin
      drain(3000.0);
      start = cycle + 30 + pass;
      for (int lane = 0; lane < LANES; lane++) begin
        arrival = start + 8 * lane;
        far_cell(lane, tod_ahead(arrival + 2 + lane) - servo_ofs[lane], arrival);
        far_cell(lane, tod_ahead(arrival) - 40'd2000 - servo_ofs[lane], arrival);
      end
      wait_ns(300.0);
    end

    // one queued cell released in cycle r and the next cell's beat 0 from
    // r - 6 to r + 1, with r even and odd
    for (int pass = 0; pass < 2; pass++) begin
      drain(3000.0);
      start = cycle + 120 + pass;
      for (int lane = 0; lane < LANES; lane++) far_cell(lane, tod_ahead(start + 9 * lane) - servo_ofs[lane], cycle);
      for (int lane = 0; lane < LANES; lane++) far_cell(lane, tod_ahead(start) - 40'd4000 - servo_ofs[lane], start + 10 * lane - 6);
      wait_ns(400.0);
    end

    // the offset changes while a head cell waits
    drain(3000.0);
    due = tod_now + 40'd6000;
    for (int lane = 0; lane < LANES; lane++) far_cell(lane, due - servo_ofs[lane], cycle);
    reg_write(4'd3, LATENCY, 32'd16384 + 32'd3000);
    reg_write(4'd4, LATENCY, 32'd16384 - 32'd2000);
    wait_ns(2000.0);
    drain(3000.0);

    // One cell at a time into each output, released in even and odd cycles
    // and at every tx_clk phase. Block 0 is written in r+7 and crosses the
    // FIFO into the output register within three tx_clk periods and one core
    // period, and the PCS takes it one period later. Each cell is also held
    // to the exact tx_clk edge where it is taken. A running output paces
    // each block 0 by its release step, so every output restarts before its
    // cell instead. At a start level of 7 the output starts in the cycle in
    // which block 0 becomes readable, and the first block 0 after a reset is
    // never held. Rounds SWEEP_ROUND cycles apart step the release phase by
    // a twentieth of a tx_clk period.
    reg_write_all(TX_START_LEVEL, 32'd7);
    config_sync();
    latency_sweep = 1'b1;
    start = cycle + 200;
    for (int k = 0; k < SWEEP_CELLS; k++) begin
      while (cycle < start + SWEEP_ROUND * k - 90) @(negedge clk_core);
      for (int lane = 0; lane < LANES; lane++) tx_reset_assert(lane);
      while (cycle < start + SWEEP_ROUND * k - 40) @(negedge clk_core);
      for (int lane = 0; lane < LANES; lane++) tx_reset_release(lane);
      for (int lane = 0; lane < LANES; lane++) begin
        release_cycle = start + SWEEP_ROUND * k + 5 * lane;
        far_cell(lane, tod_ahead(release_cycle) - servo_ofs[lane], release_cycle - 50);
      end
    end
    drain(6000.0);
    latency_sweep = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      longint late;
      late = longint'((8.0 * CORE_PERIOD + 4.0 * tx_period[lane]) * 1000.0);
      note($sformatf("lane %0d block 0 leaves %0d to %0d ps after the release, over %0d cells, bound %0d ps",
                     lane, sweep_low[lane], sweep_high[lane], sweep_cells[lane], late));
      if (sweep_cells[lane] < SWEEP_CELLS / 2)
        fail($sformatf("lane %0d had %0d of %0d cells released into an idle output", lane, sweep_cells[lane], SWEEP_CELLS));
      else if (sweep_high[lane] > late)
        fail($sformatf("lane %0d block 0 leaves up to %0d ps after the release, bound %0d ps", lane, sweep_high[lane], late));
    end
    final_checks();
  endtask

  // ==========================================================================
  // Test: credit_zero
  // ==========================================================================

  // TX_CREDITS is written to 0, TX_CREDIT_COUNT read and TX_CREDITS written
  // back to 16, back to back with nothing in flight. The read's response
  // waits for a credit, which only the later write brings.
  localparam int CREDIT_WAIT = 2000;

  task automatic test_credit_zero();
    logic [31:0] value;
    int          ticket;
    int          matched;
    longint      limit;

    config_sync();
    while (credit_due.size() > 0) @(negedge clk_core);
    cycles(40);
    reg_read(TOP, TX_CREDIT_COUNT, value);
    if (value != 32'd16) fail($sformatf("TX_CREDIT_COUNT reads %0d at the start, 16 expected", value));
    while (credit_due.size() > 0) @(negedge clk_core);
    cycles(40);

    reg_write(TOP, TX_CREDITS, 32'd0);
    config_access(1'b0, TOP, TX_CREDIT_COUNT, 32'd0, 1'b0, 1'b0);
    ticket = config_queued;
    reg_write(TOP, TX_CREDITS, 32'd16);
    limit = cycle + CREDIT_WAIT;
    while (config_done < ticket && cycle < limit) @(negedge clk_core);
    if (config_done < ticket) begin
      fail($sformatf("no response to the read of TX_CREDIT_COUNT between the writes of 0 and 16 to TX_CREDITS in %0d cycles, %0d cells on fab_tx",
                     CREDIT_WAIT, tx_cells_seen));
      return;
    end
    if (config_result != 32'd0) fail($sformatf("TX_CREDIT_COUNT reads %0d between the writes of 0 and 16 to TX_CREDITS", config_result));

    // the second write took effect
    while (credit_due.size() > 0) @(negedge clk_core);
    cycles(40);
    reg_read(TOP, TX_CREDITS, value);
    if (value != 32'd16) fail($sformatf("TX_CREDITS reads %0d after the write of 16", value));
    while (credit_due.size() > 0) @(negedge clk_core);
    cycles(40);
    reg_read(TOP, TX_CREDIT_COUNT, value);
    if (value != 32'd16) fail($sformatf("TX_CREDIT_COUNT reads %0d after the write of 16, 16 expected", value));

    // data cells flow again
    matched = cells_matched[0];
    traffic_start(8'h01);
    wait_ns(500.0);
    if (cells_matched[0] - matched < 10)
      fail($sformatf("%0d data cells of lane 0 on fab_tx in 500 ns", cells_matched[0] - matched));
    traffic_stop();
    drain(1000.0);
    reg_expect(TOP, TX_CREDIT_COUNT);
  endtask

  // ==========================================================================
  // Test: credit_reads
  // ==========================================================================

  // Reads wait between a write of 0 and a write of 16 to TX_CREDITS, with
  // nothing in flight. No response can leave before the second write has
  // been served, so that write must not wait behind the reads.
  localparam int READS_WAITING = 6;
  localparam int RESPONSES     = 4;
  localparam int STALL_CYCLES  = 128;

  task automatic credit_reads_idle();
    logic [31:0] value;
    bit          answered;
    longint      limit;
    while (credit_due.size() > 0) @(negedge clk_core);
    cycles(40);
    reg_read_within(TOP, TX_CREDIT_COUNT, CREDIT_WAIT, answered, value);
    if (!answered) fail("no response to a read of TX_CREDIT_COUNT at the start");
    else if (value != 32'd16) fail($sformatf("TX_CREDIT_COUNT reads %0d at the start, 16 expected", value));
    limit = cycle + CREDIT_WAIT;
    while ((credit_due.size() > 0 || rx_credit[8] < 4) && cycle < limit) @(negedge clk_core);
    if (rx_credit[8] < 4) fail($sformatf("only %0d of 4 control credits back at the start", rx_credit[8]));
    cycles(40);
  endtask

  // TX_CREDITS and the count are back at 16 and data cells leave again
  task automatic credit_reads_recovered(input string step, input int cells_before);
    logic [31:0] value;
    bit          answered;
    int          matched;

    reg_read_within(TOP, TX_CREDITS, CREDIT_WAIT, answered, value);
    if (!answered) begin
      fail($sformatf("no response to a read of TX_CREDITS %s in %0d cycles, %0d cells on fab_tx since the write of 0",
                     step, CREDIT_WAIT, tx_cells_seen - cells_before));
      return;
    end
    if (value != 32'd16) fail($sformatf("TX_CREDITS reads %0d %s, 16 expected", value, step));

    while (credit_due.size() > 0) @(negedge clk_core);
    cycles(40);
    reg_read_within(TOP, TX_CREDIT_COUNT, CREDIT_WAIT, answered, value);
    if (!answered) fail($sformatf("no response to a read of TX_CREDIT_COUNT %s", step));
    else if (value != 32'd16) fail($sformatf("TX_CREDIT_COUNT reads %0d %s, 16 expected", value, step));

    matched = cells_matched[0];
    traffic_start(8'h01);
    wait_ns(500.0);
    if (cells_matched[0] - matched < 10)
      fail($sformatf("%0d data cells of lane 0 on fab_tx in 500 ns %s", cells_matched[0] - matched, step));
    traffic_stop();
    drain(1000.0);
  endtask

  task automatic test_credit_reads();
    int     count_ticket;
    int     status_ticket;
    int     cells;
    int     discarded;
    logic [31:0] count_value;
    logic [31:0] drops_value;
    logic [31:0] value;
    longint limit;
    longint written;

    // two reads
    config_sync();
    credit_reads_idle();
    cells = tx_cells_seen;
    reg_write(TOP, TX_CREDITS, 32'd0);
    config_access(1'b0, TOP, TX_CREDIT_COUNT, 32'd0, 1'b0, 1'b0);
    count_ticket = config_queued;
    config_access(1'b0, 4'd0, STATUS, 32'd0, 1'b1, 1'b0);
    status_ticket = config_queued;
    reg_write(TOP, TX_CREDITS, 32'd16);

    limit = cycle + CREDIT_WAIT;
    while (config_done < count_ticket && cycle < limit) @(negedge clk_core);
    count_value = config_result;
    while (config_done < status_ticket && cycle < limit) @(negedge clk_core);
    if (config_done < status_ticket) begin
      fail($sformatf("%0d of 2 responses to the reads between the writes of 0 and 16 to TX_CREDITS in %0d cycles, %0d cells on fab_tx",
                     config_done - count_ticket + 1, CREDIT_WAIT, tx_cells_seen - cells));

      // A stuck decoder is cleared by a core reset, so that the next step runs
      core_reset(100.0);
    end else begin
      if (count_value != 32'd0)
        fail($sformatf("TX_CREDIT_COUNT reads %0d between the writes of 0 and 16 to TX_CREDITS, 0 expected", count_value));
      while (credit_due.size() > 0) @(negedge clk_core);
      cycles(40);
      credit_reads_recovered("after two waiting reads", cells);
    end

    // Six reads between the writes: four fill the response queue, and the
    // two behind them are discarded once the count has stood at zero for 128
    // cycles, so the write of 16 is reached
    reg_read(TOP, RX_DROPS, drops_value);
    credit_reads_idle();
    cells = tx_cells_seen;
    discarded = reads_discarded;
    written = cycle;
    reg_write(TOP, TX_CREDITS, 32'd0);
    config_access(1'b0, TOP, TX_CREDIT_COUNT, 32'd0, 1'b0, 1'b0);
    count_ticket = config_queued;
    for (int lane = 0; lane < RESPONSES - 1; lane++) config_access(1'b0, 4'(lane), STATUS, 32'd0, 1'b1, 1'b0);
    status_ticket = config_queued;
    for (int lane = RESPONSES - 1; lane < READS_WAITING - 1; lane++) reg_read_discarded(4'(lane), STATUS);
    reg_write(TOP, TX_CREDITS, 32'd16);

    limit = cycle + CREDIT_WAIT;
    while (config_done < count_ticket && cycle < limit) @(negedge clk_core);
    count_value = config_result;
    if (config_done >= count_ticket && cycle < written + STALL_CYCLES)
      fail($sformatf("the first response to the reads between the writes of 0 and 16 to TX_CREDITS came %0d cycles after the write of 0, before the reads behind the full queue can be discarded",
                     cycle - written));
    while (config_done < status_ticket && cycle < limit) @(negedge clk_core);
    if (config_done < status_ticket) begin
      fail($sformatf("%0d of %0d responses to the reads between the writes of 0 and 16 to TX_CREDITS in %0d cycles, %0d cells on fab_tx",
                     config_done - count_ticket + 1, RESPONSES, CREDIT_WAIT, tx_cells_seen - cells));
      return;
    end
    if (count_value != 32'd0)
      fail($sformatf("TX_CREDIT_COUNT reads %0d between the writes of 0 and 16 to TX_CREDITS, 0 expected", count_value));
    credit_reads_recovered($sformatf("after %0d waiting reads", READS_WAITING), cells);

    // The discarded reads count as received cells dropped at a full buffer
    if (reads_discarded - discarded != READS_WAITING - RESPONSES)
      fail($sformatf("%0d of the %0d reads behind the full response queue discarded", reads_discarded - discarded, READS_WAITING - RESPONSES));
    reg_read(TOP, RX_DROPS, value);
    if (value - drops_value != 32'(READS_WAITING - RESPONSES))
      fail($sformatf("RX_DROPS rose from %0d to %0d with %0d reads discarded", drops_value, value, READS_WAITING - RESPONSES));
    reg_read(TOP, TOP_STATUS, value);
    if (!value[TOP_RX_OVERFLOW]) fail($sformatf("top STATUS reads %h after reads were discarded, rx_overflow clear", value));

    // every control credit back, the discarded reads' too
    final_checks();
  endtask

  // ==========================================================================
  // Test: held_reads
  // ==========================================================================

  // The fabric holds every transmit credit for HOLD_CYCLES cycles while the
  // servos ask for a probe every cycle, so that 16 cells are in flight and
  // the count stands at 0 long past the 128 cycles of a stall. READS_WAITING
  // reads arrive HOLD_READS_AT cycles into the hold, each against a control
  // credit. Four responses fill the queue and the reads behind them wait.
  // TX_CREDITS stays at 16, so no read may be dropped, and every one is
  // answered with its register once the credits come back. The far end
  // answers no probe, which keeps the offsets at LATENCY.
  localparam int HOLD_CYCLES   = 1000;
  localparam int HOLD_READS_AT = 400;
  localparam int HOLD_ANSWER   = 2000;

  task automatic test_held_reads();
    logic [3:0]  targets   [READS_WAITING];
    logic [5:0]  addresses [READS_WAITING];
    string       names     [READS_WAITING];
    int          tickets   [READS_WAITING];
    int          discarded;
    int          answered;
    logic [31:0] value;
    longint      held_from;
    longint      returned;
    longint      limit;

    targets   = '{TOP, 4'd1, 4'd2, TOP, 4'd5, 4'd6};
    addresses = '{TX_CREDITS, PROBE_INTERVAL, LATENCY, RX_DROPS, LATENCY, TX_START_LEVEL};
    names     = '{"TX_CREDITS", "lane 1 PROBE_INTERVAL", "lane 2 LATENCY", "RX_DROPS", "lane 5 LATENCY", "lane 6 TX_START_LEVEL"};

    // servos running, every lane register read back distinct
    loopback = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      reg_write(4'(lane), LATENCY, 32'd16384 + 32'(97 * lane));
      reg_write(4'(lane), TX_START_LEVEL, 32'(9 + lane));
    end
    reg_write_all(PROBE_INTERVAL, 32'd1);
    reg_write_all(CTRL, 32'd1);
    config_sync();
    reg_read(TOP, TX_CREDITS, value);
    if (value != 32'd16) fail($sformatf("TX_CREDITS reads %0d before the hold, 16 expected", value));
    wait_ns(300.0);
    if (requests_seen[0] < 4) fail($sformatf("lane 0 sent %0d probe requests in 300 ns with PROBE_INTERVAL 1", requests_seen[0]));

    // the fabric stops returning credits
    discarded = reads_discarded;
    credit_hold = 1'b1;
    limit = cycle + HOLD_ANSWER;
    while (credits_in_hand() > 0 && cycle < limit) @(negedge clk_core);
    if (credits_in_hand() > 0) begin
      fail($sformatf("only %0d of %0d credits spent after the fabric stopped returning them", FABRIC_CREDITS - credits_in_hand(), FABRIC_CREDITS));
      credit_hold = 1'b0;
      return;
    end
    held_from = cycle;
    note($sformatf("every transmit credit in flight from cycle %0d", held_from));

    while (cycle < held_from + HOLD_READS_AT) @(negedge clk_core);
    for (int i = 0; i < READS_WAITING; i++) begin
      config_access(1'b0, targets[i], addresses[i], 32'd0, 1'b1, 1'b0);
      tickets[i] = config_queued;
    end
    while (cycle < held_from + HOLD_CYCLES) @(negedge clk_core);
    if (config_done >= tickets[0]) fail("a read was answered while every transmit credit was held");
    if (tx_sent - tx_returned != FABRIC_CREDITS)
      fail($sformatf("%0d cells in flight at the end of the hold, %0d expected", tx_sent - tx_returned, FABRIC_CREDITS));

    // credits return, and every read is answered in order
    credit_hold = 1'b0;
    returned = cycle;
    limit = cycle + HOLD_ANSWER;
    while (config_done < tickets[READS_WAITING - 1] && cycle < limit) @(negedge clk_core);
    answered = 0;
    for (int i = 0; i < READS_WAITING; i++) begin
      if (config_done >= tickets[i]) answered++;
      else fail($sformatf("read %0d of %0d (%s) not answered %0d cycles after the credits came back", i + 1, READS_WAITING, names[i], HOLD_ANSWER));
    end
    note($sformatf("%0d of %0d reads answered within %0d cycles of the credits' return", answered, READS_WAITING, cycle - returned));

    // Reads that were never answered leave the queue of reads in flight, so
    // that later responses are matched to their own reads
    if (answered < READS_WAITING) begin
      for (int i = answered; i < READS_WAITING; i++) void'(reads_waiting.pop_back());
      config_done = config_queued;
    end
    if (reads_discarded != discarded) fail($sformatf("%0d reads discarded with TX_CREDITS at 16", reads_discarded - discarded));

    // nothing dropped, and rx_overflow clear
    reg_write_all(CTRL, 32'd0);
    config_sync();
    reg_read(TOP, RX_DROPS, value);
    if (value != 32'd0) fail($sformatf("RX_DROPS reads %0d after reads waited behind a full response queue with TX_CREDITS at 16", value));
    reg_read(TOP, TOP_STATUS, value);
    if (value[TOP_RX_OVERFLOW]) fail($sformatf("top STATUS reads %h after reads waited with TX_CREDITS at 16, rx_overflow set", value));
    drain(2000.0);
    final_checks();
  endtask

  // ==========================================================================
  // Test: rx_reset_latency
  // ==========================================================================

  // Receive resets of 8 to 20 cycles, in loopback, move the arrivals of the
  // later cells of their lanes without a sequence gap. Each lane is reset
  // eight times at its own length, and the blocks taken in after each reset
  // ends are a stretch of their own. The client time lost keeps its length
  // at the output in whole blocks, so every stretch must stay within one
  // block period either side of the blocks before the first reset and be
  // as steady as those blocks. rx_resets holds the latency tighter.
  //
  // The resets of a lane are RESET_SPACING rx_clk cycles apart, which moves
  // the release phase of the cells around them by about an eighth of a core
  // period from reset to reset. A hold that carried the deviation of one
  // reset into the next would then add the same step at several resets in a
  // row and leave the bound. A playout offset of 400 ns keeps the loop short.
  localparam int RESET_ROUNDS  = 8;
  localparam int RESET_SPACING = 136;
  localparam int RESET_LENGTH [LANES] = '{8, 20, 11, 17, 14, 9, 19, 12};

  function automatic void rx_reset_step(int lane);
    if (rx_reset_low[lane] > 0) begin
      rx_reset_low[lane]--;
      if (rx_reset_low[lane] == 0) begin
        rx_rst_n[lane] = 1'b1;
        watch_event(8'(1 << lane));
      end
    end
    if (rx_reset_left[lane] == 0) return;
    rx_reset_timer[lane]--;
    if (rx_reset_timer[lane] > 0) return;
    rx_reset_timer[lane] = RESET_SPACING;
    rx_reset_left[lane]--;
    rx_rst_n[lane] = 1'b0;
    rx_reset_low[lane] = rx_reset_length[lane];
  endfunction

  task automatic test_rx_reset_latency();
    logic [31:0] value;
    bit          busy;
    loop_setup(32'd6400);
    watch_start(8'hFF);
    traffic_start(8'hFF);
    wait_ns(1000.0);

    // The lanes start 17 cycles apart, at different points of a cell
    for (int lane = 0; lane < LANES; lane++) begin
      rx_reset_length[lane] = RESET_LENGTH[lane];
      rx_reset_timer[lane] = 1 + 17 * lane;
      rx_reset_left[lane] = RESET_ROUNDS;
    end
    do begin
      wait_ns(50.0);
      busy = 1'b0;
      for (int lane = 0; lane < LANES; lane++) if (rx_reset_left[lane] > 0 || rx_reset_low[lane] > 0) busy = 1'b1;
    end while (busy);
    wait_ns(600.0);
    traffic_stop();
    drain(3000.0);
    watch_judge("receive resets", longint'(RX_PERIOD * 1000.0) + WATCH_ROUND, LOSS_BLOCKS);
    for (int lane = 0; lane < LANES; lane++) begin
      reg_read(4'(lane), TX_OVERFLOWS, value);
      if (value != 32'd0) fail($sformatf("lane %0d TX_OVERFLOWS reads %0d", lane, value));
    end
  endtask

  // ==========================================================================
  // Test: rx_resets
  // ==========================================================================

  // Receive resets at random, in loopback with credits returned promptly,
  // every lane carrying a 212.5 MHz client and the servos on. RANDOM_RESETS
  // times a lane chosen at random holds rx_rst_n low for 8 to 20 rx_clk
  // cycles, RESET_GAP_NS apart or more. Meanwhile LATENCY moves, so that
  // the offsets slew by OFFSET_SLEW and the FIFO levels take the slew up.
  // The client time lost in each reset keeps its length at the output in
  // whole blocks, so every client block that is delivered keeps the latency
  // of its lane's first block within STEADY_MARGIN.
  //
  // SLEW_STEP is kept below a core cycle, so that the offsets slew slowly
  // beside the resets. test=loopback_latency runs the servos at the reset
  // step.
  localparam int          RANDOM_RESETS = 10;
  localparam real         RESET_GAP_NS  = 300.0;
  localparam longint      STEADY_MARGIN = 2000;
  localparam int          RESET_PROBES  = 600;
  localparam int          RESET_SLEW    = 6;
  localparam logic [31:0] OFFSET_SLEW   = 32'd72;

  task automatic test_rx_resets();
    int             lane;
    int             length;
    int             resets [LANES];
    int             taken [LANES];
    bit             busy;
    bit [LANES-1:0] moved;
    longint         ofs_lowest [LANES];
    longint         ofs_highest [LANES];
    longint         limit;
    loop_setup(32'd6400);
    reg_write_all(PROBE_INTERVAL, 32'(RESET_PROBES));
    reg_write_all(SLEW_STEP, 32'(RESET_SLEW));
    reg_write_all(CTRL, 32'd1);
    config_sync();
    wait_ns(800.0);
    watch_start(8'hFF);
    traffic_start(8'hFF);
    wait_ns(1000.0);

    // LATENCY moves by OFFSET_SLEW, and the offsets follow at SLEW_STEP a
    // probe. Each write comes just after its lane has taken a response, so
    // that the next response meets the new value in the lane and the bench.
    for (int l = 0; l < LANES; l++) taken[l] = responses_taken[l];
    moved = '0;
    limit = cycle + 4 * RESET_PROBES;
    while (moved != '1 && cycle < limit) begin
      @(negedge clk_core);
      for (int l = 0; l < LANES; l++) if (!moved[l] && responses_taken[l] != taken[l]) begin
        reg_write(4'(l), LATENCY, 32'd6400 + ((l % 2 == 0) ? OFFSET_SLEW : -OFFSET_SLEW));
        moved[l] = 1'b1;
      end
    end
    if (moved != '1) fail($sformatf("lanes %b took no probe response in %0d cycles", ~moved, 4 * RESET_PROBES));

    for (int l = 0; l < LANES; l++) begin
      resets[l] = 0;
      ofs_lowest[l] = longint'(servo_ofs[l]);
      ofs_highest[l] = longint'(servo_ofs[l]);
    end
    fork
      while (rx_mode[0] == RX_FULL) begin
        @(negedge clk_core);
        for (int l = 0; l < LANES; l++) begin
          if (longint'(servo_ofs[l]) < ofs_lowest[l]) ofs_lowest[l] = longint'(servo_ofs[l]);
          if (longint'(servo_ofs[l]) > ofs_highest[l]) ofs_highest[l] = longint'(servo_ofs[l]);
        end
      end
    join_none
    for (int k = 0; k < RANDOM_RESETS; k++) begin
      lane = $urandom_range(0, LANES - 1);
      length = $urandom_range(8, 20);
      while (rx_reset_left[lane] > 0 || rx_reset_low[lane] > 0) @(negedge clk_core);
      note($sformatf("receive reset %0d: lane %0d for %0d rx_clk cycles", k, lane, length));
      rx_reset_length[lane] = length;
      rx_reset_timer[lane] = 1;
      rx_reset_left[lane] = 1;
      resets[lane]++;
      wait_ns(RESET_GAP_NS + real'($urandom_range(0, 400)));
    end
    do begin
      wait_ns(50.0);
      busy = 1'b0;
      for (int l = 0; l < LANES; l++) if (rx_reset_left[l] > 0 || rx_reset_low[l] > 0) busy = 1'b1;
    end while (busy);
    wait_ns(600.0);
    traffic_stop();
    drain(3000.0);
    for (int l = 0; l < LANES; l++) note($sformatf("lane %0d offset %0d to %0d sixteenths during the resets", l, ofs_lowest[l], ofs_highest[l]));
    watch_steady("random receive resets", STEADY_MARGIN);
    for (int l = 0; l < LANES; l++) if (resets[l] > 0 && watch_gaps[l] < resets[l])
      fail($sformatf("lane %0d lost blocks in %0d places over %0d receive resets", l, watch_gaps[l], resets[l]));

    // The probes stop and their last round trips end before the servos are
    // disabled, because the bench's servo model takes the write of CTRL a
    // few cycles ahead of the lanes
    reg_write_all(PROBE_INTERVAL, 32'hFF_FFFF);
    config_sync();
    wait_ns(600.0);
    reg_write_all(CTRL, 32'd0);
    config_sync();
    final_checks();
  endtask

  // ==========================================================================
  // Test: start_levels
  // ==========================================================================

  // Every lane restarts once at a high and once at a low start level. The
  // second cell after the traffic starts is lost, which leaves each start to
  // the wait rule. After that one cell in six is lost, and the cell after
  // each loss is held to its release step.
  localparam int START_HIGH [LANES] = '{22, 23, 24, 25, 26, 27, 28, 25};
  localparam int START_LOW  [LANES] = '{8, 10, 12, 14, 15, 17, 19, 21};

  task automatic tx_restart();
    for (int lane = 0; lane < LANES; lane++) tx_reset_assert(lane);
    wait_ns(60.0);
    for (int lane = 0; lane < LANES; lane++) tx_reset_release(lane);
    wait_ns(100.0);
  endtask

  task automatic test_start_levels();
    loopback = 1'b1;
    reg_write_all(LATENCY, 32'd6400);
    for (int round = 0; round < 2; round++) begin
      for (int lane = 0; lane < LANES; lane++)
        reg_write(4'(lane), TX_START_LEVEL, 32'((round == 0) ? START_HIGH[lane] : START_LOW[lane]));
      config_sync();
      tx_restart();
      for (int lane = 0; lane < LANES; lane++) begin
        loop_keep[lane] = 1;
        loop_spacing[lane] = 5;
        loop_losses[lane] = 6;
      end
      traffic_start(8'hFF);
      wait_ns(1700.0);
      traffic_stop();
      drain(3000.0);
      for (int lane = 0; lane < LANES; lane++) begin
        if (loop_losses[lane] != 0) fail($sformatf("lane %0d lost %0d cells of 6", lane, 6 - loop_losses[lane]));
        loop_losses[lane] = 0;
      end
    end
    final_checks();
  endtask

  // ==========================================================================
  // Test: due_pairs
  // ==========================================================================

  // Two cells already due reach an empty queue back to back and leave it
  // four cycles apart, and both block 0 can then become readable at one
  // tx_clk edge. At a start level of 8 the output starts as the second one
  // becomes readable, and that cell leaves with a wait of exactly 7. Every
  // trial restarts the outputs RESTART_LEAD cycles ahead, so that P is known
  // again when the pair is accepted and the later cells carry their steps.
  // The trials step the release phase by an eighth of a tx_clk period, so
  // that each lane sees both block 0 arrive together. The spacing is even to
  // keep the write alignment the same in every trial.
  //
  // The third cell follows a cell lost at the far end and leaves the queue
  // GAP_AFTER cycles after the second, which is released PAIR_SECOND cycles
  // after base in lane 0 and 8 cycles later in each lane after it. When the
  // pair arrived together, the third cell arrives 11 tx_clk cycles after
  // them, and its release step holds its block 0 to the slot nearest to the
  // step after the second one's. A fourth cell arrives late at the empty
  // FIFO and is held to its own step.
  localparam int PAIR_TRIALS  = 8;
  localparam int PAIR_SPACING = 964;
  localparam int RESTART_LEAD = 560;
  localparam int PAIR_SECOND  = 13;
  localparam int GAP_AFTER    = 57;
  localparam int LATE_AFTER   = 152;

  task automatic test_due_pairs();
    longint      base;
    logic [39:0] due;
    loopback = 1'b0;
    reg_write_all(TX_START_LEVEL, 32'd8);
    config_sync();
    latency_sweep = 1'b1;

    // Pairs far apart first. Their stamps lie far from those that the trials
    // take, whatever the outputs carried before.
    tx_restart();
    base = cycle + 300;
    due = tod_ahead(base) - 40'd2000;
    for (int lane = 0; lane < LANES; lane++) begin
      far_cell(lane, due - servo_ofs[lane], base);
      far_cell(lane, due - servo_ofs[lane], base + 100);
    end

    base += 800;
    for (int k = 0; k < PAIR_TRIALS; k++) begin
      // The restart comes 20 cycles nearer the pair from trial to trial, three
      // in turn, because a stamp left from an earlier trial must not match the
      // one due now. One left from the trial before reads as a later arrival.
      while (cycle < base - RESTART_LEAD + 20 * (k % 3)) @(negedge clk_core);
      tx_restart();
      due = tod_ahead(base) - 40'd2000;
      for (int lane = 0; lane < LANES; lane++) begin
        far_cell(lane, due - servo_ofs[lane], base);
        far_cell(lane, due - servo_ofs[lane], base);
      end
      for (int lane = 0; lane < LANES; lane++)
        far_cell(lane, tod_ahead(base + PAIR_SECOND + GAP_AFTER + 8 * lane) - servo_ofs[lane], base, 1'b1);
      for (int lane = 0; lane < LANES; lane++)
        far_cell(lane, tod_ahead(base + PAIR_SECOND + LATE_AFTER + 8 * lane) - servo_ofs[lane], base + 64);
      base += PAIR_SPACING;
    end
    drain(3000.0);
    latency_sweep = 1'b0;
    final_checks();
  endtask

  // ==========================================================================
  // Test: loopback_latency
  // ==========================================================================

  // Eight 16GFC lanes in loopback with credits returned promptly, start
  // levels of 15 to 21 and the servos running at the reset SLEW_STEP. The
  // fabric delays the probe responses with even ids by PROBE_SKEW cycles
  // more, so the offset term moves by about 35 sixteenths and each update
  // after the first moves the offset by the full step, up and down in
  // turn. With the spread of the tags and releases, one release step can
  // then lie more than half a block from the slots of the cells before it.
  // The reference follows the mean of the releases, so no block may move:
  // every client block keeps the latency of its lane's first block within
  // half a block. A second trial loses bursts of cells at the far end's
  // ingress, and the blocks after each burst keep the latency of those
  // before the first, within the rounding.
  //
  // A release step of 40 cycles (569 sixteenths) lies past 7.5 P (565). It
  // needs a tag step of 38 cycles and an update of the full step that
  // takes the release two cycles later, which only some offsets allow. The
  // lanes' LATENCY values therefore lie one core cycle (128/9 sixteenths)
  // apart from 8003 on, each at such an offset.
  localparam int  LATENCY_BASE   = 8003;
  localparam int  LATENCY_PROBES = 500;
  localparam int  PROBE_SKEW     = 5;
  localparam real LATENCY_RUN_NS = 8000.0;
  localparam int  BURSTS         = 12;
  localparam real BURST_NS [BURSTS] = '{220.0, 300.0, 260.0, 330.0, 240.0, 280.0, 310.0, 230.0, 270.0, 320.0, 250.0, 290.0};

  // The first update moves each offset in full, so traffic waits for it
  task automatic servos_on(input int interval);
    int  taken [LANES];
    bit  waiting;
    for (int lane = 0; lane < LANES; lane++) taken[lane] = responses_taken[lane];
    reg_write_all(PROBE_INTERVAL, 32'(interval));
    reg_write_all(CTRL, 32'd1);
    config_sync();
    do begin
      @(negedge clk_core);
      waiting = 1'b0;
      for (int lane = 0; lane < LANES; lane++) if (responses_taken[lane] == taken[lane]) waiting = 1'b1;
    end while (waiting);
  endtask

  // The probes stop and their last round trips end before the servos are
  // disabled, because the bench's servo model takes the write of CTRL a few
  // cycles ahead of the lanes
  task automatic servos_off();
    reg_write_all(PROBE_INTERVAL, 32'hFF_FFFF);
    config_sync();
    wait_ns(600.0);
    reg_write_all(CTRL, 32'd0);
    config_sync();
  endtask

  task automatic test_loopback_latency();
    int updates [LANES];
    loop_setup(32'd8000);
    for (int lane = 0; lane < LANES; lane++) reg_write(4'(lane), LATENCY, 32'(LATENCY_BASE + (128 * lane + 4) / 9));
    config_sync();
    loop_probe_skew = PROBE_SKEW;
    servos_on(LATENCY_PROBES);

    // Servo updates
    for (int lane = 0; lane < LANES; lane++) updates[lane] = responses_taken[lane];
    watch_start(8'hFF);
    traffic_start(8'hFF);
    wait_ns(LATENCY_RUN_NS);
    for (int lane = 0; lane < LANES; lane++) updates[lane] = responses_taken[lane] - updates[lane];
    watch_steady("servo updates", longint'(RX_PERIOD * 500.0));
    for (int lane = 0; lane < LANES; lane++)
      if (updates[lane] < 10) fail($sformatf("lane %0d took %0d probe responses while its latency was watched", lane, updates[lane]));

    // Bursts lost at the far end's ingress
    watch_start(8'hFF, 1'b1);
    wait_ns(1000.0);
    for (int k = 0; k < BURSTS; k++) begin
      watch_event(8'hFF);
      credit_burst_stop(BURST_NS[k]);
      wait_ns(300.0);
    end
    wait_ns(400.0);
    traffic_stop();
    drain(3000.0);
    watch_judge("bursts lost", WATCH_ROUND, LOSS_BLOCKS);
    for (int lane = 0; lane < LANES; lane++) begin
      if (gap_cells[lane] < BURSTS)
        fail($sformatf("lane %0d counted %0d sequence gaps over %0d bursts", lane, gap_cells[lane], BURSTS));
      if (watch_gaps[lane] < BURSTS)
        fail($sformatf("lane %0d lost blocks in %0d places over %0d bursts", lane, watch_gaps[lane], BURSTS));
    end
    servos_off();
    loop_probe_skew = 0;
    final_checks();
  endtask

  // ==========================================================================
  // Test: startup_load
  // ==========================================================================

  // The start-up of the integration notes with every clock running. Every
  // reset is held for 100 ns, and the receive resets stay low until the
  // time of day is loaded, with a random value, 20 to 24 us after link-up.
  // TX_START_LEVEL 16 is then written to every lane and the servos are
  // enabled at the reset PROBE_INTERVAL, with the far end answering. Once
  // every lane has taken its first response, the far end's cells arrive on
  // time on every lane, 600 to 700 cycles before their release times, over
  // STARTUP_TRAFFIC cycles of releases. The load changes no period measure,
  // so no cell may be dropped at a transmit FIFO.
  localparam int STARTUP_TRAFFIC = 20000;
  localparam int STARTUP_LEAD    = 600;
  localparam int STARTUP_SPREAD  = 100;

  task automatic test_startup_load();
    longint      load_cycle;
    logic [39:0] value;
    logic [39:0] first_due [LANES];
    logic [39:0] due [LANES];
    logic [39:0] lead [LANES];
    real         step [LANES];
    int          cells;
    int          sent [LANES];
    bit          busy;
    logic [31:0] drops;

    // Power-up again, with the receive resets kept low
    fork
      core_reset_assert();
      for (int lane = 0; lane < LANES; lane++) begin
        rx_rst_n[lane] = 1'b0;
        tx_reset_assert(lane);
      end
    join
    #(100.0);
    for (int lane = 0; lane < LANES; lane++) tx_reset_release(lane);
    core_reset_release();
    wait_link_up();

    // The time of day is loaded once, and the clients leave their resets
    load_cycle = link_cycle + longint'((20000.0 + real'($urandom_range(0, 4000))) / CORE_PERIOD);
    while (cycle < load_cycle) @(negedge clk_core);
    value = {8'($urandom), $urandom};
    tod_requests.push_back(value);
    while (tod_jump_cycle < load_cycle) @(negedge clk_core);
    note($sformatf("time of day loaded with %h in cycle %0d, %0.3f us after link-up",
                   value, tod_jump_cycle, real'(tod_jump_cycle - link_cycle) * CORE_PERIOD / 1000.0));
    for (int lane = 0; lane < LANES; lane++) rx_rst_n[lane] = 1'b1;

    reg_write_all(TX_START_LEVEL, 32'd16);
    far_end_answers = 1'b1;
    servos_on(4096);
    for (int lane = 0; lane < LANES; lane++) reg_expect(4'(lane), OFFSET_LO);

    // Cells of the far end's 212.5 MHz clients over STARTUP_TRAFFIC cycles
    // of releases, lane after lane five cycles apart. Each one is sent to
    // arrive 600 to 700 cycles ahead of its release.
    cells = int'(real'(STARTUP_TRAFFIC) * 128.0 / 9.0 / (7.0 * RX_PERIOD * 16.0)) + 2;
    for (int lane = 0; lane < LANES; lane++) begin
      first_due[lane] = tod_ahead(cycle + STARTUP_LEAD + STARTUP_SPREAD + 20 + 5 * lane);
      due[lane] = first_due[lane];
      lead[lane] = 40'(STARTUP_LEAD * 128 / 9);
      step[lane] = 7.0 * rx_period[lane] * 16.0;
      sent[lane] = 0;
    end
    do begin
      @(negedge clk_core);
      busy = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (sent[lane] >= cells) continue;
        busy = 1'b1;
        if (!at_or_after(tod_now + lead[lane], due[lane])) continue;
        far_cell(lane, due[lane] - servo_ofs[lane], cycle);
        sent[lane]++;
        due[lane] = first_due[lane] + 40'(longint'(real'(sent[lane]) * step[lane]));
        lead[lane] = 40'((STARTUP_LEAD + $urandom_range(0, STARTUP_SPREAD)) * 128 / 9);
      end
    end while (busy);
    drain(3000.0);

    for (int lane = 0; lane < LANES; lane++) begin
      reg_read(4'(lane), TX_OVERFLOWS, drops);
      if (drops != 0)
        fail($sformatf("lane %0d dropped %0d cells at the transmit FIFO, of %0d sent on time after the load", lane, drops, sent[lane]));
    end
    note($sformatf("%0d cells sent on time to every lane over %0d cycles of releases", cells, STARTUP_TRAFFIC));
    far_end_answers = 1'b0;
    servos_off();
    final_checks();
  endtask

  // ==========================================================================
  // Test: stale_period
  // ==========================================================================

  // After a core reset lane 2 ends its first period measure on tx_clk2 edge
  // PERIOD_MARK_TX, counted from 0 at the first rising edge after the lane's
  // core reset pin register rises on clk_core edge RESET_PIN_EDGE. The core
  // side knows P from the third clk_core rising edge after that one, and the
  // output from tx_clk2 edge PERIOD_TAKEN_TX. A block 0 taken from the FIFO
  // on that edge still leaves as if P were unknown.
  localparam int STALE_LANE      = 2;
  localparam int RESET_PIN_EDGE  = 5;
  localparam int PERIOD_MARK_TX  = 74;
  localparam int PERIOD_TAKEN_TX = 77;
  localparam int STALE_START     = 140;
  localparam int STALE_SPACING   = 12;
  localparam int STALE_LOAD      = 8;
  localparam int STALE_BLOCKS    = 10;

  // T a number of cycles after a load, which starts at phase 0
  function automatic logic [39:0] tod_from_load(logic [39:0] value, int cycles);
    for (int c = 0; c < cycles; c++) value = tod_step(value, c % 9);
    return value;
  endfunction

  // Core reset of at least 80 ns, released at a falling edge of clk_core
  // where the lane's reset pin register rises at least 0.25 ns away from a
  // tx_clk2 edge and edge PERIOD_MARK_TX falls in the middle of a clk_core
  // cycle. The first clk_core edge after that one samples the end of the
  // measure for certain, and begins core cycle mark_cycle.
  task automatic stale_reset(output longint first_edge, output longint mark_cycle);
    longint period_fs;
    longint core_fs;
    longint release_fs;
    longint pin_fs;
    longint edges;
    longint edge_fs;
    real    place;
    period_fs = longint'(tx_period[STALE_LANE] * 1.0e6);
    core_fs = longint'(CORE_PERIOD * 1.0e6);
    core_reset_assert();
    #(80.0);
    forever begin
      @(negedge clk_core);
      release_fs = now_fs() + core_fs;
      pin_fs = release_fs + longint'((real'(RESET_PIN_EDGE) - 0.5) * CORE_PERIOD * 1.0e6);
      edges = (pin_fs - tx_edge_fs[STALE_LANE][$]) / period_fs + 1;
      edge_fs = tx_edge_fs[STALE_LANE][$] + edges * period_fs;
      place = real'(edge_fs + PERIOD_MARK_TX * period_fs - release_fs) / real'(core_fs) + 0.5;
      if (edge_fs - pin_fs >= 250000 && pin_fs + period_fs - edge_fs >= 250000 &&
          place - $floor(place) >= 0.3 && place - $floor(place) <= 0.7) break;
    end
    first_edge = tx_cycle[STALE_LANE] + edges;
    mark_cycle = cycle + 1 + longint'($floor(place)) + 1;
    core_reset_release();
    wait_link_up();
    note($sformatf("lane %0d edge %0d of the first measure at %0.2f of a clk_core cycle", STALE_LANE, PERIOD_MARK_TX, place - $floor(place)));
  endtask

  // Cell V starts the output well before the first measure ends. Cell W is
  // released so that its beat 0 is on egr_data in the cycle after
  // mark_cycle, the first whose acceptance sees P known, and cell X
  // STALE_SPACING cycles later. A load of T between their beats 0 makes X's
  // step STALE_BLOCKS periods, while X is readable as soon as W has left.
  // With lead, cell L comes STALE_SPACING cycles ahead of W and keeps W's
  // block 0 in the FIFO until the output knows P.
  task automatic stale_cells(input bit lead, input longint mark_cycle,
                             output longint w_release, output longint x_release, output longint load_cycle);
    logic [39:0] load_value;
    logic [39:0] x_due;
    longint      x_limit;
    w_release = mark_cycle - 4;
    x_release = w_release + STALE_SPACING;
    load_cycle = w_release + STALE_LOAD;
    load_value = tod_ahead(w_release + 5) + 40'(longint'(real'(STALE_BLOCKS) * tx_period[STALE_LANE] * 16.0))
                 - tod_from_load(40'd0, int'(x_release + 5 - load_cycle));
    x_due = tod_from_load(load_value, int'(x_release - load_cycle));

    departures[STALE_LANE].delete();
    departures_on = 1'b1;
    far_cell(STALE_LANE, tod_ahead(link_cycle + STALE_START) - servo_ofs[STALE_LANE], cycle);
    if (lead) far_cell(STALE_LANE, tod_ahead(w_release - STALE_SPACING) - servo_ofs[STALE_LANE], cycle);
    far_cell(STALE_LANE, tod_ahead(w_release) - servo_ofs[STALE_LANE], cycle);
    far_cell(STALE_LANE, x_due - servo_ofs[STALE_LANE], cycle);

    // The request is queued between two falling edges, so that the load is
    // driven at the next one, in cycle load_cycle - 4
    while (cycle < load_cycle - 5) @(negedge clk_core);
    #(CORE_PERIOD / 4.0);
    tod_requests.push_back(load_value);

    x_limit = x_release + 300;
    while (cycle < x_limit && departures[STALE_LANE].size() < int'(lead) + 3) @(negedge clk_core);
    departures_on = 1'b0;
  endtask

  // W must be released in its own cycle and X in its, with the load
  // between them. W's block 0 leaves by edge PERIOD_TAKEN_TX without lead
  // and later with it. X's step places its block 0 only behind a block 0
  // that left when the output knew P, on the first slot n after it with
  // (n + 1/2) P at or above the step less P/8.
  task automatic stale_judge(input bit lead, input longint first_edge, input logic [31:0] first,
                             input longint w_release, input longint x_release, input longint load_cycle);
    string what;
    int    w;
    int    x;
    real   period;
    real   step;
    int    taken_load;
    int    fillers;
    int    expected;
    what = lead ? "W behind a lead cell" : "W ahead of the output's P";
    w = departure_of(STALE_LANE, first + 1 + int'(lead));
    x = departure_of(STALE_LANE, first + 2 + int'(lead));
    if (w < 0 || x < 0) return;
    period = tx_period[STALE_LANE] * 16.0;
    step = real'(tod_change(tod_of(x_release + 5), tod_of(w_release + 5)));
    taken_load = int'(first_edge + PERIOD_TAKEN_TX - 1);
    fillers = int'(departures[STALE_LANE][x].index - departures[STALE_LANE][w].index) - 7;
    expected = lead ? step_slot(step - period / 8.0, period) - 7 : 0;

    if (departures[STALE_LANE][w].release_low != w_release || departures[STALE_LANE][w].release_high != w_release)
      fail($sformatf("%s: lane %0d cell W released in cycles %0d to %0d, not in cycle %0d",
                     what, STALE_LANE, departures[STALE_LANE][w].release_low, departures[STALE_LANE][w].release_high, w_release));
    else if (departures[STALE_LANE][x].release_low != x_release || departures[STALE_LANE][x].release_high != x_release)
      fail($sformatf("%s: lane %0d cell X released in cycles %0d to %0d, not in cycle %0d",
                     what, STALE_LANE, departures[STALE_LANE][x].release_low, departures[STALE_LANE][x].release_high, x_release));
    else if (tod_jump_cycle != load_cycle)
      fail($sformatf("%s: T loaded in cycle %0d, not in cycle %0d", what, tod_jump_cycle, load_cycle));
    else if (step < (real'(STALE_BLOCKS) - 0.25) * period || step > (real'(STALE_BLOCKS) + 0.25) * period)
      fail($sformatf("%s: X has a step of %0.0f sixteenths, not %0d periods of %0.2f", what, step, STALE_BLOCKS, period));
    else if (!lead && departures[STALE_LANE][w].load > taken_load)
      fail($sformatf("%s: lane %0d block 0 of W left in tx_clk cycle %0d, after the output knew P from cycle %0d",
                     what, STALE_LANE, departures[STALE_LANE][w].load, taken_load + 1));
    else if (lead && departures[STALE_LANE][w].load <= taken_load)
      fail($sformatf("%s: lane %0d block 0 of W left in tx_clk cycle %0d, before the output knew P from cycle %0d",
                     what, STALE_LANE, departures[STALE_LANE][w].load, taken_load + 1));
    else if (departures[STALE_LANE][x].arrive_high > departures[STALE_LANE][w].load + 7)
      fail($sformatf("%s: lane %0d cell X is readable from tx_clk cycle %0d, after its slot behind W",
                     what, STALE_LANE, departures[STALE_LANE][x].arrive_high));
    else if (fillers != expected)
      fail($sformatf("%s: lane %0d block 0 of X left behind %0d gap fillers, expected %0d for a step of %0.0f sixteenths",
                     what, STALE_LANE, fillers, expected, step));
    else
      note($sformatf("%s: lane %0d block 0 of W left in tx_clk cycle %0d after the reset, X behind %0d gap fillers for a step of %0.0f sixteenths",
                     what, STALE_LANE, departures[STALE_LANE][w].load - first_edge, fillers, step));
  endtask

  // P kept over a core reset. Lane 2's period register has no reset and
  // passes each new P to the transmit side by a toggle that a core reset
  // clears on both sides, so after the reset the output must not take the
  // P of the run before. The case behind a lead cell comes first and shows
  // that W is accepted with P known. The second case needs a P measured
  // before its reset, which the first one leaves.
  task automatic test_stale_period();
    longint      first_edge;
    longint      mark_cycle;
    longint      w_release;
    longint      x_release;
    longint      load_cycle;
    logic [31:0] first;
    loopback = 1'b0;
    for (int pass = 0; pass < 2; pass++) begin
      stale_reset(first_edge, mark_cycle);
      first = played[STALE_LANE];
      stale_cells(pass == 0, mark_cycle, w_release, x_release, load_cycle);
      stale_judge(pass == 0, first_edge, first, w_release, x_release, load_cycle);
    end
    drain(1000.0);
    outputs_hold();
    lane_counters_expect(STALE_LANE);
    outputs_run();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    string tests [$];
    int    from;
    state_init();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";

    // A run may name several tests, separated by commas, each after the last
    // one's core reset
    from = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i < test_name.len() && test_name.getc(i) != ",") continue;
      tests.push_back(test_name.substr(from, i - 1));
      from = i + 1;
    end
    watchdog_ns = 0.0;
    foreach (tests[i]) begin
      case (tests[i])
        "workload", "aligned", "backpressure", "servo", "lane_reset", "credits", "core_reset",
        "tod_load", "errors", "lost_cell", "reset_all", "playout": watchdog_ns += 60000.0;
        "credit_zero", "credit_reads", "held_reads", "rx_reset_latency", "rx_resets", "start_levels", "due_pairs",
        "stale_period": watchdog_ns += 20000.0;
        "loopback_latency": watchdog_ns += 30000.0;
        "startup_load":     watchdog_ns += 60000.0;
        default: begin
          $display("BENCH FAIL unknown test %s", tests[i]);
          $finish;
        end
      endcase
    end
    bring_up();
    foreach (tests[i]) begin
      if (i > 0) core_reset(100.0);
      case (tests[i])
        "workload":         test_workload();
        "aligned":          test_aligned();
        "backpressure":     test_backpressure();
        "servo":            test_servo();
        "lane_reset":       test_lane_reset();
        "credits":          test_credits();
        "core_reset":       test_core_reset();
        "tod_load":         test_tod_load();
        "errors":           test_errors();
        "lost_cell":        test_lost_cell();
        "reset_all":        test_reset_all();
        "playout":          test_playout();
        "credit_zero":      test_credit_zero();
        "credit_reads":     test_credit_reads();
        "held_reads":       test_held_reads();
        "rx_reset_latency": test_rx_reset_latency();
        "rx_resets":        test_rx_resets();
        "start_levels":     test_start_levels();
        "due_pairs":        test_due_pairs();
        "loopback_latency": test_loopback_latency();
        "startup_load":     test_startup_load();
        "stale_period":     test_stale_period();
        default: ;
      endcase
    end
    cycles(50);
    run_done = 1'b1;
    cycles(1);
    begin
      int cells;
      int blocks;
      cells = 0;
      blocks = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        cells += cells_matched[lane];
        blocks += tx_data_blocks[lane];
      end
      note($sformatf("%0d cells on fab_tx, %0d data cells from the lanes, %0d client blocks out", tx_cells_seen, cells, blocks));
    end
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    $finish;
  end

endmodule
