// ============================================================================
// ctu_lane_tb.sv
// Self-checking testbench of the lane partition
// ============================================================================

`timescale 1ns / 1fs

module ctu_lane_tb;

  import ctu_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam real CORE_PERIOD = 1.0 / 1.125;
  localparam real RX_PERIOD   = 4.705;
  localparam real TX_PERIOD   = 4.70519;

  localparam int     TAG_COMP      = 96;
  localparam int     OFS_SETTLE    = 16;
  localparam int     RING          = 65536;

  // Windows in ps around the clock crossings of the lane
  localparam longint TAG_WINDOW    = 12000;
  localparam longint TX_RISE       = 20000;
  localparam longint CORE_RISE_RX  = 24000;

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

  localparam int STATUS_INGRESS_DROP = 0;
  localparam int STATUS_TX_OVERFLOW  = 1;
  localparam int STATUS_UNDERRUN     = 2;
  localparam int STATUS_SEQ_GAP      = 3;
  localparam int STATUS_PROBE_DROP   = 4;

  localparam int GRANT_PROMPT = 0;
  localparam int GRANT_STALL  = 1;
  localparam int GRANT_RANDOM = 2;

  localparam int RX_OFF    = 0;
  localparam int RX_FULL   = 1;
  localparam int RX_SPARSE = 2;
  localparam int RX_CASES  = 3;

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

  function automatic logic [31:0] write_mask(logic [5:0] address);
    case (address)
      CTRL:           return 32'h0000_0001;
      PROBE_INTERVAL: return 32'h00FF_FFFF;
      LATENCY:        return 32'hFFFF_FFFF;
      SLEW_STEP:      return 32'h0000_FFFF;
      TX_START_LEVEL: return 32'h0000_003F;
      default:        return 32'h0000_0000;
    endcase
  endfunction

  // ==========================================================================
  // Run control and reporting
  // ==========================================================================

  string  test_name = "";
  int     error_count = 0;
  real    watchdog_ns = 100000.0;

  // The time goes through a real first: cast directly, Verilator takes the
  // integer $time
  function automatic longint now_ps();
    real time_ns;
    time_ns = $realtime;
    return longint'(time_ns * 1000.0);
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

  logic clk_core = 1'b0;
  logic rx_clk   = 1'b0;
  logic tx_clk   = 1'b0;
  bit   rx_clock_on = 1'b1;
  bit   tx_clock_on = 1'b1;
  real  tx_period   = TX_PERIOD;
  real  rx_period   = RX_PERIOD;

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

  initial begin
    #(1.313);
    forever begin
      #(rx_period / 2.0);
      if (rx_clock_on || rx_clk) rx_clk = ~rx_clk;
    end
  end

  initial begin
    #(3.071);
    forever begin
      #(tx_period / 2.0);
      if (tx_clock_on || tx_clk) tx_clk = ~tx_clk;
    end
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         core_rst_n   = 1'b0;
  logic         rx_rst_n     = 1'b0;
  logic         tx_rst_n     = 1'b0;
  logic [2:0]   scan_out;
  logic         pcs_rx_valid = 1'b0;
  logic [65:0]  pcs_rx_block = '0;
  logic         pcs_tx_ready = 1'b0;
  logic         pcs_tx_valid;
  logic [65:0]  pcs_tx_block;
  logic         ing_avail;
  logic         ing_grant    = 1'b0;
  logic [127:0] ing_data;
  logic         egr_valid    = 1'b0;
  logic         egr_first    = 1'b0;
  logic [127:0] egr_data     = '0;
  logic         prb_valid    = 1'b0;
  logic         prb_response = 1'b0;
  logic [7:0]   prb_id       = '0;
  logic [39:0]  prb_t1       = '0;
  logic [39:0]  prb_t2       = '0;
  logic [39:0]  prb_t3       = '0;
  logic [39:0]  prb_t4       = '0;
  logic         cfg_valid    = 1'b0;
  logic         cfg_write    = 1'b0;
  logic [5:0]   cfg_addr     = '0;
  logic [31:0]  cfg_wdata    = '0;
  logic         cfg_rvalid;
  logic [31:0]  cfg_rdata;
  logic [39:0]  tod_time     = '0;
  logic [39:0]  ofs_value;

  ctu_lane dut (
    .clk_core     (clk_core),
    .rx_clk       (rx_clk),
    .tx_clk       (tx_clk),
    .core_rst_n   (core_rst_n),
    .rx_rst_n     (rx_rst_n),
    .tx_rst_n     (tx_rst_n),
    .scan_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (3'b000),
    .scan_out     (scan_out),
    .pcs_rx_valid (pcs_rx_valid),
    .pcs_rx_block (pcs_rx_block),
    .pcs_tx_ready (pcs_tx_ready),
    .pcs_tx_valid (pcs_tx_valid),
    .pcs_tx_block (pcs_tx_block),
    .ing_avail    (ing_avail),
    .ing_grant    (ing_grant),
    .ing_data     (ing_data),
    .egr_valid    (egr_valid),
    .egr_first    (egr_first),
    .egr_data     (egr_data),
    .prb_valid    (prb_valid),
    .prb_response (prb_response),
    .prb_id       (prb_id),
    .prb_t1       (prb_t1),
    .prb_t2       (prb_t2),
    .prb_t3       (prb_t3),
    .prb_t4       (prb_t4),
    .cfg_valid    (cfg_valid),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rvalid   (cfg_rvalid),
    .cfg_rdata    (cfg_rdata),
    .tod_time     (tod_time),
    .ofs_value    (ofs_value)
  );

  // ==========================================================================
  // Cell functions
  // ==========================================================================

  typedef logic [6:0][65:0]  blocks_t;
  typedef logic [3:0][127:0] beats_t;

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

  function automatic blocks_t stream_cell(int stream, longint first_index);
    blocks_t blocks;
    for (int b = 0; b < 7; b++) blocks[b] = client_block(stream, first_index + b);
    return blocks;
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

  // ==========================================================================
  // Core cycle and time of day
  // ==========================================================================

  // cycle is the cycle in progress; tod_at[c] is T(c), edge_at[c] the edge that ends c
  longint      cycle = 0;
  longint      edge_at [RING];
  logic [39:0] tod_at  [RING];
  logic [39:0] tod_now = 40'hFF_FFFF_C000;
  int          tod_phase = 0;

  function automatic logic [39:0] tod_step(logic [39:0] value, int phase);
    return value + ((phase == 4 || phase == 8) ? 40'd15 : 40'd14);
  endfunction

  always @(posedge clk_core) begin
    edge_at[cycle % RING] = now_ps();
    tod_at[cycle % RING] = tod_now;
    tod_now = tod_step(tod_now, tod_phase);
    tod_phase = (tod_phase + 1) % 9;
    cycle = cycle + 1;
  end

  // ==========================================================================
  // Core reset bookkeeping
  // ==========================================================================

  // Outputs are judged from core_quiet_from (reset has acted) and from
  // core_live_from (reset released); nothing is judged before the first reset
  bit     core_judged    = 1'b0;
  bit     core_in_reset  = 1'b1;
  longint core_quiet_from = 0;
  longint core_live_from  = 0;
  longint core_rise_ps    = 0;

  function automatic bit core_live();
    return core_judged && !core_in_reset && cycle >= core_live_from;
  endfunction

  // ==========================================================================
  // Register access
  // ==========================================================================

  // Accesses wait in a queue and the core driver issues them, so a call in a
  // test is only a push and a wait
  localparam int CHECK_NONE   = 0;
  localparam int CHECK_RANGE  = 1;
  localparam int CHECK_STATUS = 2;

  typedef struct packed {
    logic        write;
    logic [5:0]  address;
    logic [31:0] data;
    logic [1:0]  check;
    logic [31:0] low;
    logic [31:0] high;
  } access_t;

  access_t     accesses [$];
  access_t     access_now;
  bit          access_busy     = 1'b0;
  int          accesses_queued = 0;
  int          accesses_done   = 0;
  longint      cfg_reply_cycle = -10;
  longint      cfg_not_before  = 0;
  logic [31:0] cfg_result      = '0;

  // Accesses queued while the core reset is asserted must start in the first
  // cycle after it
  bit          first_access_due = 1'b0;
  int          first_accesses   = 0;

  function automatic void drive_cfg();
    cfg_valid = 1'b0;
    cfg_write = 1'($urandom);
    cfg_addr = 6'($urandom);
    cfg_wdata = $urandom;
    if (access_busy || accesses.size() == 0 || !core_live() || cycle < cfg_reply_cycle + 1 || cycle < cfg_not_before) return;
    access_now = accesses.pop_front();
    access_busy = 1'b1;
    if (first_access_due) begin
      if (cycle != core_live_from) fail($sformatf("first access after the core reset in cycle %0d, expected %0d", cycle, core_live_from));
      first_access_due = 1'b0;
      first_accesses++;
    end
    cfg_valid = 1'b1;
    cfg_write = access_now.write;
    cfg_addr = access_now.address;
    cfg_wdata = access_now.write ? access_now.data : $urandom;
    cfg_reply_cycle = cycle + 3;
    if (access_now.write) reg_written(access_now.address, access_now.data);
  endfunction

  function automatic void access_complete(logic [31:0] value);
    cfg_result = value;
    access_busy = 1'b0;
    accesses_done++;
    if (access_now.write && value !== 32'd0) fail($sformatf("cfg_rdata %h for a write", value));
    if (access_now.check == CHECK_RANGE && (value < access_now.low || value > access_now.high))
      fail($sformatf("register %0d reads %0d (%h), expected %0d to %0d", access_now.address, value, value, access_now.low, access_now.high));
    if (access_now.check == CHECK_STATUS &&
        (value[31:5] != 0 || (value[4:0] & flag_must) != flag_must || (value[4:0] & ~flag_may) != 0))
      fail($sformatf("STATUS reads %h, must have %b, may have %b", value, flag_must, flag_may));
  endfunction

  function automatic int access_push(bit write, logic [5:0] address, logic [31:0] data, int check, logic [31:0] low, logic [31:0] high);
    access_t entry;
    entry.write = write;
    entry.address = address;
    entry.data = data;
    entry.check = 2'(check);
    entry.low = low;
    entry.high = high;
    accesses.push_back(entry);
    accesses_queued++;
    return accesses_queued;
  endfunction

  task automatic reg_access(input bit write, input logic [5:0] address, input logic [31:0] data, input int check, input logic [31:0] low, input logic [31:0] high);
    int ticket;
    ticket = access_push(write, address, data, check, low, high);
    while (accesses_done < ticket) @(negedge clk_core);
  endtask

  task automatic reg_write(input logic [5:0] address, input logic [31:0] data);
    reg_access(1'b1, address, data, CHECK_NONE, 0, 0);
  endtask

  task automatic reg_read(input logic [5:0] address, output logic [31:0] value);
    reg_access(1'b0, address, 32'd0, CHECK_NONE, 0, 0);
    value = cfg_result;
  endtask

  task automatic reg_expect(input logic [5:0] address, input logic [31:0] expected);
    reg_access(1'b0, address, 32'd0, CHECK_RANGE, expected, expected);
  endtask

  task automatic reg_expect_range(input logic [5:0] address, input longint low, input longint high);
    reg_access(1'b0, address, 32'd0, CHECK_RANGE, 32'(low), 32'(high));
  endtask

  // ==========================================================================
  // Register model
  // ==========================================================================

  logic [31:0] model_ctrl      = 32'd0;
  logic [31:0] model_interval  = 32'd4096;
  logic [31:0] model_latency   = 32'd16384;
  logic [31:0] model_slew      = 32'd16;
  logic [31:0] model_start     = 32'd16;
  logic [31:0] start_before    = 32'd16;
  longint      start_written   = 0;
  logic [39:0] model_delay     = '0;
  logic [39:0] model_theta     = '0;
  bit          servo_locked    = 1'b0;
  longint      ctrl_off_cycle  = 0;
  longint      ctrl_on_cycle   = 0;

  // Offset expectation: ofs_value may take any listed value until ofs_settle
  logic [39:0] ofs_expect      = 40'd16384;
  logic [39:0] ofs_allowed [$];
  longint      ofs_settle      = 0;

  function automatic void ofs_change(logic [39:0] value);
    if (value == ofs_expect) return;
    ofs_allowed.push_back(ofs_expect);
    ofs_expect = value;
    ofs_settle = cycle + OFS_SETTLE;
  endfunction

  function automatic void ofs_from_registers();
    if (!servo_locked) ofs_change({8'd0, model_latency});
  endfunction

  function automatic void reg_written(logic [5:0] address, logic [31:0] data);
    case (address)
      CTRL: begin
        if (model_ctrl[0] && !data[0]) ctrl_off_cycle = cycle;
        if (!model_ctrl[0] && data[0]) ctrl_on_cycle = cycle;
        model_ctrl = data & write_mask(CTRL);
        if (!model_ctrl[0]) servo_locked = 1'b0;
        ofs_from_registers();
      end
      PROBE_INTERVAL: model_interval = data & write_mask(PROBE_INTERVAL);
      LATENCY: begin
        model_latency = data;
        ofs_from_registers();
      end
      SLEW_STEP:      model_slew = data & write_mask(SLEW_STEP);
      TX_START_LEVEL: begin
        start_before = model_start;
        start_written = tx_cycle;
        model_start = data & write_mask(TX_START_LEVEL);
      end
      STATUS:         status_cleared(data[4:0]);
      default: ;
    endcase
  endfunction

  // Counters and flags since the last core reset or STATUS clear
  longint ingress_drops = 0;
  longint tx_overflows_low  = 0;
  longint tx_overflows_high = 0;
  longint gap_cells     = 0;
  longint underruns_low = 0;
  longint underruns_high = 0;
  bit [4:0] flag_must  = '0;
  bit [4:0] flag_may   = '0;

  function automatic void status_cleared(logic [4:0] bits);
    flag_must = flag_must & ~bits;
    flag_may = flag_may & ~bits;
  endfunction

  function automatic void flag_raise(int bit_number, bit certain);
    flag_may[bit_number] = 1'b1;
    if (certain) flag_must[bit_number] = 1'b1;
  endfunction

  function automatic longint saturate(longint value);
    return (value > 65535) ? 65535 : value;
  endfunction

  task automatic status_expect();
    reg_access(1'b0, STATUS, 32'd0, CHECK_STATUS, 0, 0);
  endtask

  function automatic void model_core_reset();
    model_ctrl = 0;
    model_interval = 4096;
    model_latency = 16384;
    model_slew = 16;
    model_start = 16;
    start_before = 16;
    model_delay = 0;
    model_theta = 0;
    servo_locked = 1'b0;
    ofs_allowed.delete();
    ofs_expect = 40'd16384;
    ingress_drops = 0;
    tx_overflows_low = 0;
    tx_overflows_high = 0;
    gap_cells = 0;
    underruns_low = 0;
    underruns_high = 0;
    flag_must = '0;
    flag_may = '0;
  endfunction

  task automatic registers_expect_all();
    reg_expect(CTRL, model_ctrl);
    reg_expect(PROBE_INTERVAL, model_interval);
    reg_expect(LATENCY, model_latency);
    reg_expect(SLEW_STEP, model_slew);
    reg_expect(TX_START_LEVEL, model_start);
  endtask

  // ==========================================================================
  // Ingress: receive source and packer model
  // ==========================================================================

  typedef struct packed {
    blocks_t     blocks;
    longint      done_ps;
    longint      done_cycle;
    logic        droppable;
    logic        optional;
    logic        stale;
    logic [31:0] number;
  } rx_cell_t;

  // Reference cells: seven blocks, {sequence, tag}, then the four beats
  logic [135:0] cell_case_words [0:1199];
  int           cell_case_count = 0;
  int           case_block = 0;

  rx_cell_t rx_cells [$];
  int       rx_mode = RX_OFF;
  int       rx_stream = 1;
  longint   rx_index = 0;
  int       rx_edges = 0;
  int       rx_count = 0;
  blocks_t  rx_partial;
  int       rx_completed = 0;
  bit       rx_drop_phase = 1'b0;

  always @(negedge rx_clk) begin
    if (rx_mode == RX_FULL || (rx_mode == RX_SPARSE && $urandom_range(0, 3) != 0)) begin
      pcs_rx_valid = 1'b1;
      pcs_rx_block = client_block(rx_stream, rx_index);
      rx_index++;
    end else if (rx_mode == RX_CASES && rx_edges >= 3 && case_block < cell_case_count * 7) begin
      pcs_rx_valid = 1'b1;
      pcs_rx_block = cell_case_words[(case_block / 7) * 12 + case_block % 7][65:0];
      case_block++;
    end else begin
      pcs_rx_valid = 1'b0;
      pcs_rx_block = {$urandom, $urandom, $urandom};
    end
  end

  int rx_fall_edges = 0;

  always @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      rx_fall_edges++;
      if (rx_fall_edges <= 2 && rx_edges >= 4 && pcs_rx_valid) begin
        rx_partial[rx_count] = pcs_rx_block;
        rx_count++;
        if (rx_count == 7) begin
          rx_cell_complete();
          rx_cells[rx_cells.size() - 1].optional = 1'b1;
          rx_count = 0;
        end
      end
      if (rx_fall_edges >= 2) begin
        rx_edges = 0;
        rx_count = 0;
      end
    end else begin
      rx_fall_edges = 0;
      if (rx_edges < 4) rx_edges++;
      if (rx_edges >= 4 && pcs_rx_valid) begin
        rx_partial[rx_count] = pcs_rx_block;
        rx_count++;
        if (rx_count == 7) begin
          rx_cell_complete();
          rx_count = 0;
        end
      end
    end
  end

  function automatic void rx_cell_complete();
    rx_cell_t entry;
    entry.blocks = rx_partial;
    entry.done_ps = now_ps();
    entry.done_cycle = cycle;
    entry.droppable = rx_drop_phase;
    entry.stale = core_in_reset;
    entry.optional = !core_in_reset && (now_ps() < core_rise_ps + CORE_RISE_RX);
    entry.number = rx_completed;
    rx_completed++;
    rx_cells.push_back(entry);
  endfunction

  function automatic void rx_core_reset_asserted();
    for (int i = 0; i < rx_cells.size(); i++) rx_cells[i].stale = 1'b1;
  endfunction

  // ==========================================================================
  // Ingress: grants and cells on ing_data
  // ==========================================================================

  int       grant_mode = GRANT_PROMPT;
  int       announced = 0;
  int       granted = 0;
  longint   grant_cycles [$];
  longint   last_grant = -100;
  beats_t   beat_buffer;
  longint   ing_void_until = 0;

  // Sequence reference of the data cells
  logic [5:0] seq_last = 6'd63;
  int         seq_pending_counted = 0;
  int         seq_pending_uncounted = 0;
  bit         tag_known = 1'b0;
  logic [39:0] last_tag = '0;
  int       cells_matched = 0;
  int       last_number = -1;
  int       matched_numbers [$];

  // Probe bookkeeping
  logic [7:0]  last_request_id = '0;
  bit          request_seen = 1'b0;
  bit          id_known = 1'b0;
  longint      last_request_cycle = -1;
  bit          probe_spacing_exact = 1'b0;
  int          requests_seen = 0;
  int          responses_seen = 0;
  logic [87:0] far_requests [$];
  bit          probe_order_log = 1'b0;
  int          cell_kinds [$];

  function automatic void drive_grant();
    bit give;
    ing_grant = 1'b0;
    if (!core_live() || announced <= granted || cycle < last_grant + 4) return;
    case (grant_mode)
      GRANT_PROMPT: give = 1'b1;
      GRANT_RANDOM: give = ($urandom_range(0, 5) == 0);
      default:      give = 1'b0;
    endcase
    if (give) begin
      ing_grant = 1'b1;
      granted++;
      last_grant = cycle;
      grant_cycles.push_back(cycle);
    end
  endfunction

  function automatic void check_ing_data();
    int beat;
    beat = -1;
    while (grant_cycles.size() > 0 && cycle - grant_cycles[0] > 7) void'(grant_cycles.pop_front());
    foreach (grant_cycles[i]) if (cycle - grant_cycles[i] >= 4) beat = int'(cycle - grant_cycles[i]) - 4;
    if (cycle < ing_void_until) return;
    if (beat < 0) begin
      if (ing_data !== 128'd0) fail($sformatf("ing_data %h outside a grant", ing_data));
      return;
    end
    beat_buffer[beat] = ing_data;
    if (beat == 3) cell_out(beat_buffer);
  endfunction

  // Cycle c begins after the seventh block's edge and no later than 12 ns after it
  function automatic bit tag_in_window(logic [39:0] tag, longint done_ps, longint done_cycle);
    for (longint c = done_cycle; c < done_cycle + 40 && c < cycle; c++) begin
      if (edge_at[(c - 1) % RING] > done_ps && edge_at[(c - 1) % RING] <= done_ps + TAG_WINDOW &&
          tod_at[c % RING] - TAG_COMP == tag) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void cell_out(beats_t beats);
    logic [63:0] header;
    header = beats[0][127:64];
    if (header == 64'd0 && beats == '0) begin
      fail("a grant produced no cell");
      return;
    end
    if (header[62:60] != 3'd0) fail($sformatf("lane field %0d, the lane sends 0", header[62:60]));
    if (!header[63]) data_cell_out(beats);
    else probe_cell_out(beats);
  endfunction

  function automatic void data_cell_out(beats_t beats);
    blocks_t    blocks;
    logic [5:0] seq_number;
    int         found;
    int         counted;
    int         uncounted;
    int         difference;
    blocks = unpack_cell(beats);
    seq_number = beats[0][123:118];
    found = -1;
    foreach (rx_cells[i]) if (found < 0 && rx_cells[i].blocks == blocks) found = i;
    if (found < 0) begin
      fail($sformatf("data cell with sequence %0d and block 0 %h matches no received cell", seq_number, blocks[0]));
      return;
    end
    if (rx_cells[found].stale) fail($sformatf("cell %0d from before a core reset was sent", rx_cells[found].number));
    counted = 0;
    uncounted = 0;
    for (int i = 0; i < found; i++) begin
      if (rx_cells[i].droppable && !rx_cells[i].optional && !rx_cells[i].stale) ingress_drops++;
      if (rx_cells[i].stale) continue;
      if (rx_cells[i].optional) uncounted++;
      else if (rx_cells[i].droppable) counted++;
      else fail($sformatf("received cell %0d was lost", rx_cells[i].number));
    end
    if (counted > 0) flag_raise(STATUS_INGRESS_DROP, 1'b1);
    if (uncounted > 0) flag_raise(STATUS_INGRESS_DROP, 1'b0);
    counted += seq_pending_counted;
    uncounted += seq_pending_uncounted;
    seq_pending_counted = 0;
    seq_pending_uncounted = 0;
    difference = int'(6'(seq_number - seq_last - 6'd1));
    if (difference < counted || difference > counted + uncounted)
      fail($sformatf("cell %0d has sequence %0d after %0d, with %0d dropped and %0d uncertain", rx_cells[found].number, seq_number, seq_last, counted, uncounted));
    if (!tag_in_window(beats[0][103:64], rx_cells[found].done_ps, rx_cells[found].done_cycle))
      fail($sformatf("cell %0d tag %h is not T - %0d within %0d ps of its seventh block", rx_cells[found].number, beats[0][103:64], TAG_COMP, TAG_WINDOW));
    if (tag_known && $signed(beats[0][103:64] - last_tag) < 0)
      fail($sformatf("cell %0d tag %h is before the previous tag %h", rx_cells[found].number, beats[0][103:64], last_tag));
    tag_known = 1'b1;
    last_tag = beats[0][103:64];
    seq_last = seq_number;
    last_number = rx_cells[found].number;
    matched_numbers.push_back(last_number);
    cells_matched++;
    for (int i = 0; i <= found; i++) void'(rx_cells.pop_front());
    if (probe_order_log) cell_kinds.push_back(0);
  endfunction

  function automatic void probe_cell_out(beats_t beats);
    logic [63:0] header;
    logic [3:0]  kind;
    header = beats[0][127:64];
    kind = header[59:56];
    if (header[55:0] != 56'd0) fail($sformatf("control header %h has bits set in 55:0", header));
    if (beats[0][63:8] != 56'd0) fail("probe beat 0 payload outside the id");
    if (beats[1][63:40] != 24'd0 || beats[1][127:104] != 24'd0) fail("probe beat 1 outside the stamps");
    if (beats[3] != 128'd0) fail("probe beat 3 is not zero");
    if (probe_order_log) cell_kinds.push_back(kind);
    if (kind == KIND_PROBE_REQ) begin
      if (beats[2] != 128'd0) fail("probe request beat 2 is not zero");
      if (!model_ctrl[0] && cycle > ctrl_off_cycle + 60) fail("probe request while the servo is disabled");
      if (probe_spacing_exact && request_seen && cycle - last_request_cycle != longint'(model_interval))
        fail($sformatf("probe requests %0d cycles apart, PROBE_INTERVAL is %0d", cycle - last_request_cycle, model_interval));
      if (id_known && beats[0][7:0] != last_request_id + 8'd1)
        fail($sformatf("probe request id %h after %h", beats[0][7:0], last_request_id));
      id_known = 1'b1;
      last_request_id = beats[0][7:0];
      last_request_cycle = cycle;
      request_seen = 1'b1;
      requests_seen++;
    end else if (kind == KIND_PROBE_RSP) begin
      if (beats[2][63:40] != 24'd0 || beats[2][127:104] != 24'd0) fail("probe response beat 2 outside the stamps");
      if (far_requests.size() == 0) begin
        fail("probe response without a request");
        return;
      end
      if ({beats[0][7:0], beats[1][39:0], beats[1][103:64]} != far_requests[0])
        fail($sformatf("probe response id %h t1 %h t2 %h, expected %h", beats[0][7:0], beats[1][39:0], beats[1][103:64], far_requests[0]));
      void'(far_requests.pop_front());
      responses_seen++;
    end else begin
      fail($sformatf("control cell of kind %0d from the lane", kind));
    end
  endfunction

  // ==========================================================================
  // Egress: released cells and the transmit model
  // ==========================================================================

  // A released cell is built by the driver from a stream index or a reference case
  typedef struct packed {
    logic        from_case;
    logic [31:0] index;
    logic [5:0]  seq_number;
    logic [39:0] tag;
    longint      at_ps;
    longint      due_ps;
    logic        restart;
  } release_t;

  // Block 0 carries its cell's release step in sixteenths of a ns, as a
  // range over the lane's error of P, and whether the step may or must be
  // long. A step is not known when the cell accepted before it is not
  // known. A cell accepted while P may not be known, or right after one
  // that was, may have a step of 0 (zero_may), and the first cell after a
  // reset must (zero_must). Whether a cell was dropped at the full FIFO since
  // the one accepted before it is kept as may and must. held_low and
  // held_high count the slots in which block 0 may have been held at the
  // head, for the limit of a hold after a long step.
  typedef struct packed {
    logic [65:0] block;
    logic [2:0]  position;
    logic        first;
    logic        optional;
    logic        settles;
    logic        may_not_fit;
    logic        restart;
    logic        step_known;
    logic        long_may;
    logic        long_must;
    logic        zero_may;
    logic        zero_must;
    logic        dropped_may;
    logic        dropped_must;
    logic [31:0] cell_number;
    longint      step_low;
    longint      step_high;
    longint      release_ps;
    longint      write_ps;
    longint      due_ps;
    longint      arrive_low;
    longint      arrive_high;
    int          held_low;
    int          held_high;
  } tx_entry_t;

  // Released cells carry consecutive sequence numbers from release_seq
  logic [5:0] release_seq = 6'd0;
  int         release_stream = 100;
  longint     release_index = 0;

  release_t  releases [$];
  int        release_beat = -1;
  beats_t    release_beats;
  tx_entry_t tx_expect [$];
  int        tx_cells_released = 0;

  // Transmit side state as the bench expects it
  bit          tx_started = 1'b0;
  bit          tx_stopped = 1'b1;
  longint      tx_stop_ps = 0;
  int          tx_stop_edges = 0;
  bit          tx_in_reset = 1'b1;
  longint      tx_fall_ps = 0;
  longint      tx_rise_ps = 0;
  int          tx_ready_mode = 1;
  int          tx_stall = 0;
  int          ready_budget = 0;
  bit          tx_untracked = 1'b0;
  bit          seq_expected_valid = 1'b0;
  logic [5:0]  seq_expected = '0;
  bit          tx_presented = 1'b0;
  logic [65:0] tx_presented_block;
  bit          latency_known = 1'b0;
  bit          latency_active = 1'b0;
  int          blocks_since_start = 0;
  longint      latency_ref = 0;
  bit          tx_output_judged = 1'b0;
  int          tx_accepted_low = 0;
  int          tx_accepted_high = 0;
  int          tx_taken = 0;
  int          tx_data_blocks = 0;
  int          tx_fillers = 0;
  int          tx_stop_blocks = 0;

  // --------------------------------------------------------------------------
  // Transmit cycles
  // --------------------------------------------------------------------------

  // tx_clk cycles are numbered by the rising edge that begins them. A block
  // written in cycle n is readable from cycle n + 2 or n + 3 (arrive_low and
  // arrive_high), and a block presented in cycle n was loaded in cycle n - 1.
  // EDGE_MARGIN covers the rounding of the bench's write times.
  localparam longint NEVER          = 64'h3FFF_FFFF_FFFF_FFFF;
  localparam longint EDGE_MARGIN    = 3;
  localparam longint OLD_WAIT       = 256;
  localparam longint LEVEL_CROSSING = 5;

  // Release steps: a step of 2^15 sixteenths or more, or below zero, is
  // long. A core or transmit reset leaves P unknown and starts the measure
  // again. The lane knows P 70 tx_clk cycles after a core reset ends and 80
  // after tx_rst_n rises, to one core cycle in 64 periods, and not before
  // its first 64 cycles have passed. The output may learn it a few cycles
  // later, and is given five. The measures over 128 to 2,048 cycles are
  // taken to follow one another, each in use five cycles after its end.
  localparam longint LONG_STEP         = 32768;
  localparam longint PERIOD_UNKNOWN    = 60;
  localparam longint PERIOD_KNOWN      = 80;
  localparam longint PERIOD_KNOWN_TX   = 80;
  localparam longint PERIOD_OUTPUT_LAG = 5;
  localparam longint PERIOD_IN_USE     = 5;

  longint      tx_cycle = 0;
  longint      load_cycle = 0;

  // Loads since the start, the start's own being 1, the load that sent the
  // last block 0 (-1 for none in this run), and the wait of the run's first
  // block 0
  longint      load_index = 0;
  longint      first_index = -1;
  longint      run_first_wait = 0;

  // Whether the output may or must not have known P as the last block 0
  // left, and the time of the last load
  bit          first_blind_may = 1'b0;
  bit          first_blind_must = 1'b0;
  longint      load_ps = 0;

  // The cell accepted last, which the next step runs from: none since the
  // reset, known, or not known because a cell since may have been kept or
  // dropped. Cells surely dropped since it are counted.
  localparam int STEP_NONE    = 0;
  localparam int STEP_KNOWN   = 1;
  localparam int STEP_UNKNOWN = 2;

  int          step_from = STEP_NONE;
  logic [39:0] step_from_time = '0;
  int          step_drops = 0;

  // Whether the lane may or must not have known P as it accepted that cell,
  // which gives the next one a step of 0
  bit          step_base_blind_may = 1'b0;
  bit          step_base_blind_must = 1'b0;

  // The reference of the holds: for each block 0 that leaves, the lane
  // keeps a lag, the part of its release's deviation from its slot that the
  // reference keeps. The bench keeps the range of the last block 0's lag in
  // sixteenths for LAG_CASES readings of the lane's error of P, from -e to
  // +e; an error of one sign moves the lag furthest, and the others lie
  // between. first_load_ps is the time of the load that sent that block 0.
  localparam int  LAG_CASES  = 5;
  localparam real LAG_MARGIN = 0.5;

  real         lag_low [LAG_CASES];
  real         lag_high [LAG_CASES];
  longint      first_load_ps = 0;

  // Slots in which the model must see a block 0 held, and block 0 with a
  // known step that the model must see leave unheld
  int          holds_sure = 0;
  int          frees_sure = 0;

  // Whether the last cell released since the reset was dropped at the full
  // FIFO, which marks the next accepted cell
  bit          drop_last_may = 1'b0;
  bit          drop_last_must = 1'b0;

  // pcs_tx_valid is 0 from the third tx_clk edge after a reset reaches the
  // transmit side
  always @(posedge tx_clk) begin
    if (tx_stopped && now_ps() > tx_stop_ps) tx_stop_edges++;
    tx_cycle++;
    arrivals_resolve();
  end

  // Writes are in queue order, so the search stops at the first block whose
  // readable cycle is known
  function automatic void arrivals_resolve();
    longint edge_ps;
    edge_ps = now_ps();
    for (int i = tx_expect.size() - 1; i >= 0; i--) begin
      if (tx_expect[i].arrive_high != NEVER) break;
      if (tx_expect[i].arrive_low == NEVER && edge_ps > tx_expect[i].write_ps - EDGE_MARGIN) tx_expect[i].arrive_low = tx_cycle + 1;
      if (edge_ps > tx_expect[i].write_ps + EDGE_MARGIN) tx_expect[i].arrive_high = tx_cycle + 2;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Period measure
  // --------------------------------------------------------------------------

  // tx_clk cycles since the last core reset ended, at a time in ps
  function automatic longint cycles_since_core(longint at_ps);
    return longint'(real'(at_ps - core_rise_ps) / (tx_period * 1000.0));
  endfunction

  // The measure starts again at the end of a core reset and when tx_rst_n
  // rises, so P is judged from the later of the two
  function automatic bit period_from_tx();
    return tx_rise_ps > core_rise_ps;
  endfunction

  function automatic longint period_age(longint at_ps);
    longint origin;
    origin = period_from_tx() ? tx_rise_ps : core_rise_ps;
    return longint'($floor(real'(at_ps - origin) / (tx_period * 1000.0)));
  endfunction

  // Age by which the lane surely knows P, and by which its output does
  function automatic longint period_known_age();
    return period_from_tx() ? PERIOD_KNOWN_TX : PERIOD_KNOWN;
  endfunction

  function automatic longint period_output_age();
    return period_known_age() + PERIOD_OUTPUT_LAG;
  endfunction

  // Bound of the lane's error of P in sixteenths, at a time in ps. The
  // measure over 64 cycles is known by the age above, and each longer one,
  // taken to follow the one before, is in use a few cycles after its own
  // length more. The figure is truncated to a 256th of a sixteenth.
  function automatic real period_error(longint at_ps);
    real    length;
    longint age;
    longint ready;
    age = period_age(at_ps);
    length = 64.0;
    ready = period_known_age() + PERIOD_IN_USE;
    for (int j = 1; j <= 5; j++) begin
      ready += 64 * (1 << j);
      if (age >= ready) length = 64.0 * real'(1 << j);
    end
    return CORE_PERIOD * 16.0 / length + 1.0 / 256.0;
  endfunction

  // Reading c of the lane's error of P, from -1 to +1 of the bound
  function automatic real lag_sign(int c);
    return real'(c - (LAG_CASES - 1) / 2) / real'((LAG_CASES - 1) / 2);
  endfunction

  // The lag of a block 0 that leaves n slots after the last one, whose lag
  // lay from low to high, for a step from s_low to s_high and a period p,
  // all in sixteenths. With x = s + a - n p, the reference follows where
  // -p/2 < x <= p/2, to a lag of 15/16 x, and restarts at -p/8 where x is
  // -p/2 or less (the block 0 left a period or more past its step) or where
  // restart says so. A range that lies wholly above p/2 is one that should
  // have held the block 0; the caller reports that, and any lag may follow.
  function automatic void lag_step(real low, real high, real s_low, real s_high, longint n, real p,
                                   bit restart_must, bit restart_may, output real new_low, output real new_high);
    real x_low;
    real x_high;
    bit  follow;
    bit  again;
    x_low = s_low + low - real'(n) * p;
    x_high = s_high + high - real'(n) * p;
    follow = !restart_must && x_high > -p / 2.0 - LAG_MARGIN && x_low <= p / 2.0 + LAG_MARGIN;
    again = restart_must || restart_may || x_low <= -p / 2.0 + LAG_MARGIN;
    if (!follow && !again) begin
      new_low = -15.0 / 32.0 * p - LAG_MARGIN;
      new_high = 15.0 / 32.0 * p + LAG_MARGIN;
      return;
    end
    new_low = p;
    new_high = -p;
    if (follow) begin
      if (x_low < -p / 2.0) x_low = -p / 2.0;
      if (x_high > p / 2.0) x_high = p / 2.0;
      new_low = 15.0 / 16.0 * x_low - 0.05;
      new_high = 15.0 / 16.0 * x_high + 0.05;
    end
    if (again) begin
      if (-p / 8.0 - 0.05 < new_low) new_low = -p / 8.0 - 0.05;
      if (-p / 8.0 + 0.05 > new_high) new_high = -p / 8.0 + 0.05;
    end
  endfunction

  // Whether a block 0 with a step from s_low to s_high may and must be held
  // n slots after the last block 0, over the readings of the error of P
  // from the time of that block 0 on
  function automatic void step_hold(longint s_low, longint s_high, longint n, output bit may, output bit must);
    real period;
    real error;
    real p;
    real half;
    period = tx_period * 16.0;
    error = period_error(first_load_ps);
    half = real'(n) + 0.5;
    may = 1'b0;
    must = 1'b1;
    for (int c = 0; c < LAG_CASES; c++) begin
      p = period + lag_sign(c) * error;
      if (real'(s_high) + lag_high[c] - half * p > -LAG_MARGIN) may = 1'b1;
      if (real'(s_low) + lag_low[c] - half * p <= LAG_MARGIN) must = 1'b0;
    end
  endfunction

  // The block 0 at the head of tx_expect leaves n slots after the last one
  function automatic void lag_leave(tx_entry_t entry, longint n, bit restart_must, bit restart_may);
    real period;
    real error;
    real p;
    real low;
    real high;
    period = tx_period * 16.0;
    error = period_error(first_load_ps);
    for (int c = 0; c < LAG_CASES; c++) begin
      p = period + lag_sign(c) * error;
      if (!entry.step_known) begin
        lag_low[c] = -15.0 / 32.0 * p - LAG_MARGIN;
        lag_high[c] = 15.0 / 32.0 * p + LAG_MARGIN;
        continue;
      end
      lag_step(lag_low[c], lag_high[c], real'(entry.step_low), real'(entry.step_high), n, p, restart_must, restart_may, low, high);
      lag_low[c] = low;
      lag_high[c] = high;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Released cells
  // --------------------------------------------------------------------------

  function automatic void release_cell(release_t entry, longint at_ps, longint due_ps, bit restart = 1'b0);
    entry.at_ps = at_ps;
    entry.due_ps = due_ps;
    entry.restart = restart;
    releases.push_back(entry);
  endfunction

  function automatic beats_t release_build(release_t entry);
    beats_t beats;
    if (entry.from_case) begin
      for (int w = 0; w < 4; w++) beats[w] = cell_case_words[entry.index * 12 + 8 + w][127:0];
      beats[0][123:118] = entry.seq_number;
      beats[0][103:64] = entry.tag;
    end else begin
      beats = pack_cell(stream_cell(release_stream, longint'(entry.index)), 3'd0, entry.seq_number, entry.tag);
    end
    return beats;
  endfunction

  function automatic void drive_egress();
    if (release_beat < 0 && releases.size() > 0 && core_live() && now_ps() >= releases[0].at_ps) begin
      release_beats = release_build(releases[0]);
      tx_release(release_beats, releases[0].due_ps, releases[0].restart);
      void'(releases.pop_front());
      release_beat = 0;
    end
    if (release_beat >= 0) begin
      egr_valid = 1'b1;
      egr_first = (release_beat == 0);
      egr_data = release_beats[release_beat];
      release_beat = (release_beat == 3) ? -1 : release_beat + 1;
    end else begin
      egr_valid = 1'b0;
      egr_first = 1'b0;
      egr_data = '0;
    end
  endfunction

  // Beat 0 is on egr_data in this cycle
  function automatic void tx_release(beats_t beats, longint due_ps, bit restart);
    blocks_t    blocks;
    logic [5:0] seq_number;
    int         gap;
    bit         after_reset;
    bit         may_not_fit;
    longint     edge_ps;
    bit         dropped_may;
    bit         dropped_must;
    bit         step_known;
    bit         long_may;
    bit         long_must;
    bit         zero_may;
    bit         zero_must;
    longint     age;
    longint     step_low;
    longint     step_high;
    longint     elapsed;
    real        drop_time;
    tx_entry_t  entry;
    blocks = unpack_cell(beats);
    seq_number = beats[0][123:118];
    edge_ps = now_ps() + longint'(CORE_PERIOD * 500.0);
    tx_cells_released++;
    if (tx_in_reset || tx_untracked) return;
    after_reset = (now_ps() < tx_rise_ps + TX_RISE) || (now_ps() < core_rise_ps + TX_RISE + 2000);
    gap = 0;
    if (seq_expected_valid) gap = int'(6'(seq_number - seq_expected));
    seq_expected_valid = 1'b1;
    seq_expected = seq_number + 6'd1;
    dropped_may = drop_last_may;
    dropped_must = drop_last_must;

    // 32 places; the core side sees the read side up to two blocks late and
    // the presented block may already have left the FIFO
    if (tx_accepted_low - tx_taken - 1 > 25) begin
      tx_overflows_low++;
      tx_overflows_high++;
      flag_raise(STATUS_TX_OVERFLOW, 1'b1);
      drop_last_may = 1'b1;
      drop_last_must = 1'b1;
      step_drops++;
      return;
    end
    may_not_fit = (tx_accepted_high - tx_taken + 2 > 25);
    if (may_not_fit) begin
      tx_overflows_high++;
      flag_raise(STATUS_TX_OVERFLOW, 1'b0);
    end
    drop_last_may = may_not_fit;
    drop_last_must = 1'b0;

    // Release step from beat 0 of the cell accepted before, less 7 P for
    // each cell dropped since, long from 2^15 sixteenths or below zero. The
    // first cell after a reset, one accepted while P is not known, and the
    // first one accepted after P was last unknown have a step of 0.
    age = period_age(now_ps());
    step_known = (step_from != STEP_UNKNOWN);
    long_may = 1'b0;
    long_must = 1'b0;
    zero_must = (step_from == STEP_NONE) || age < PERIOD_UNKNOWN || (step_from == STEP_KNOWN && step_base_blind_must);
    zero_may = zero_must || age < period_known_age() || step_base_blind_may;
    step_low = 0;
    step_high = 0;
    if (step_from == STEP_KNOWN && !zero_must) begin
      elapsed = longint'($signed(tod_now - step_from_time));
      drop_time = 7.0 * real'(step_drops) * tx_period * 16.0;
      step_low = elapsed - longint'($ceil(drop_time + 7.0 * real'(step_drops) * period_error(now_ps())));
      step_high = elapsed - longint'($floor(drop_time - 7.0 * real'(step_drops) * period_error(now_ps()))) + step_drops;
      long_must = (step_low >= LONG_STEP) || (step_high < 0);
      long_may = (step_high >= LONG_STEP) || (step_low < 0);
    end
    if (after_reset || may_not_fit) begin
      step_from = STEP_UNKNOWN;
    end else begin
      step_from = STEP_KNOWN;
      step_from_time = tod_now;
      step_drops = 0;
      step_base_blind_must = age < PERIOD_UNKNOWN;
      step_base_blind_may = age < period_known_age();
    end

    // The sequence number sets no hold
    if (gap > 0 && !after_reset) begin
      gap_cells++;
      flag_raise(STATUS_SEQ_GAP, 1'b1);
    end
    tx_accepted_high += 7;
    if (!after_reset && !may_not_fit) tx_accepted_low += 7;
    for (int b = 0; b < 7; b++) begin
      entry.block = blocks[b];
      entry.position = 3'(b);
      entry.first = (b == 0);
      entry.optional = after_reset || may_not_fit;
      entry.settles = after_reset;
      entry.may_not_fit = may_not_fit;
      entry.restart = restart && (b == 0);
      entry.step_known = step_known;
      entry.long_may = long_may;
      entry.long_must = long_must;
      entry.zero_may = zero_may;
      entry.zero_must = zero_must;
      entry.step_low = step_low;
      entry.step_high = step_high;
      entry.release_ps = now_ps();
      entry.dropped_may = dropped_may;
      entry.dropped_must = dropped_must && !after_reset;
      entry.cell_number = tx_cells_released;
      entry.write_ps = edge_ps + longint'(CORE_PERIOD * 1000.0) * ((b == 0) ? 2 : (b + 1) / 2 + 2);
      entry.due_ps = (due_ps == 0) ? 0 : due_ps + longint'(TX_PERIOD * 1000.0) * b;
      entry.arrive_low = NEVER;
      entry.arrive_high = NEVER;
      entry.held_low = 0;
      entry.held_high = 0;
      tx_expect.push_back(entry);
    end
  endfunction

  function automatic void tx_epoch();
    tx_expect.delete();
    tx_accepted_low = 0;
    tx_accepted_high = 0;
    tx_taken = 0;
    tx_started = 1'b0;
    seq_expected_valid = 1'b0;
    tx_presented = 1'b0;
    first_index = -1;
    step_from = STEP_NONE;
    step_drops = 0;
    drop_last_may = 1'b0;
    drop_last_must = 1'b0;
    latency_known = 1'b0;
    latency_active = 1'b1;
    blocks_since_start = 0;
  endfunction

  // --------------------------------------------------------------------------
  // Start
  // --------------------------------------------------------------------------

  // From the first cycle in which the FIFO may hold level blocks or the
  // oldest cell may have waited 7 floor((level - 1) / 7) cycles, to the
  // cycle by which one of the two holds
  function automatic void start_window(int level, output longint earliest, output longint latest);
    longint depth;
    int     sure;
    earliest = NEVER;
    latest = NEVER;
    if (level == 0) begin
      earliest = 0;
      return;
    end
    depth = 7 * ((level - 1) / 7);
    if (tx_expect.size() >= level) earliest = tx_expect[level - 1].arrive_low;
    if (level <= 28 && tx_expect.size() > 0 && tx_expect[0].arrive_low != NEVER && tx_expect[0].arrive_low + depth < earliest)
      earliest = tx_expect[0].arrive_low + depth;
    sure = 0;
    foreach (tx_expect[i]) begin
      if (tx_expect[i].optional) continue;
      sure++;
      if (sure == 1 && level <= 28 && tx_expect[i].arrive_high != NEVER && tx_expect[i].arrive_high + depth < latest)
        latest = tx_expect[i].arrive_high + depth;
      if (sure == level && tx_expect[i].arrive_high < latest) latest = tx_expect[i].arrive_high;
    end
  endfunction

  // A write of TX_START_LEVEL reaches the transmit side within four tx_clk
  // cycles, and until then the level before it may start the output
  function automatic bit start_allowed(longint start_cycle);
    longint earliest;
    longint latest;
    start_window(int'(model_start), earliest, latest);
    if (start_cycle >= earliest && start_cycle >= start_written) return 1'b1;
    start_window(int'(start_before), earliest, latest);
    return start_cycle >= earliest && start_cycle <= start_written + LEVEL_CROSSING;
  endfunction

  function automatic longint start_latest();
    longint earliest;
    longint latest;
    longint latest_before;
    start_window(int'(model_start), earliest, latest);
    start_window(int'(start_before), earliest, latest_before);
    if (latest_before < start_written) return latest_before;
    return (latest > start_written + LEVEL_CROSSING) ? latest : start_written + LEVEL_CROSSING;
  endfunction

  // --------------------------------------------------------------------------
  // Holds
  // --------------------------------------------------------------------------

  // Blocks in the FIFO at a load, at least and at most
  function automatic void level_bounds(longint load, output int low, output int high);
    low = 0;
    high = 0;
    foreach (tx_expect[i]) begin
      if (load >= tx_expect[i].arrive_low) high++;
      if (load >= tx_expect[i].arrive_high && !tx_expect[i].optional) low++;
    end
  endfunction

  function automatic int level_least(longint load);
    int low;
    int high;
    level_bounds(load, low, high);
    return low;
  endfunction

  function automatic int level_most(longint load);
    int low;
    int high;
    level_bounds(load, low, high);
    return high;
  endfunction

  // Hold of block 0 after a long step at one start level: while the FIFO
  // holds fewer than level blocks and for at most 7 floor((level - 1) / 7)
  // slots at the head, or 21 slots above level 28
  function automatic void level_hold(tx_entry_t entry, longint load, int level, output bit may, output bit must);
    int level_low;
    int level_high;
    int depth;
    may = 1'b0;
    must = 1'b0;
    if (level == 0) return;
    depth = (level > 28) ? 21 : 7 * ((level - 1) / 7);
    level_bounds(load, level_low, level_high);
    may = level_low < level && entry.held_low < depth;
    must = level_high < level && entry.held_high < depth;
  endfunction

  // A write of TX_START_LEVEL reaches the output within four tx_clk cycles,
  // so in between either level may hold
  function automatic void long_hold(tx_entry_t entry, longint load, output bit may, output bit must);
    bit level_may;
    bit level_must;
    may = 1'b0;
    must = 1'b1;
    if (load >= start_written) begin
      level_hold(entry, load, int'(model_start), level_may, level_must);
      may |= level_may;
      must &= level_must;
    end
    if (load <= start_written + LEVEL_CROSSING) begin
      level_hold(entry, load, int'(start_before), level_may, level_must);
      may |= level_may;
      must &= level_must;
    end
  endfunction

  // Block 0 at the head in a load: may be held when some reading of the
  // step, the error of P, the lag, the FIFO level and the start level holds
  // it, must be when every one does. It is due on the first slot n after
  // the last block 0 for which (n + 1/2) P reaches its step and that block
  // 0's lag. After a long step it is held as at a start. The start's load
  // and the run's first block 0 are never held, and neither is one with a
  // step of 0 or one that leaves when the output did not know P as the last
  // block 0 left.
  function automatic void hold_bounds(int head, longint load, output bit may, output bit must);
    tx_entry_t entry;
    bit        never_may;
    bit        never_must;
    bit        step_may;
    bit        step_must;
    bit        level_may;
    bit        level_must;
    entry = tx_expect[head];
    may = 1'b0;
    must = 1'b0;
    if (!entry.first || load_index <= 1 || first_index < 0) return;
    if (!entry.step_known) begin
      may = 1'b1;
      return;
    end

    never_must = entry.zero_must || first_blind_must;
    never_may = entry.zero_may || first_blind_may;
    step_hold(entry.step_low, entry.step_high, load_index - first_index, step_may, step_must);
    long_hold(entry, load, level_may, level_must);

    may = !never_must && ((entry.long_may && level_may) || (!entry.long_must && step_may));
    must = !never_may && (!entry.long_may || level_must) && (entry.long_must || step_must);
  endfunction

  // --------------------------------------------------------------------------
  // Output
  // --------------------------------------------------------------------------

  // The bench drives pcs_tx_ready and samples the output in the middle of the
  // tx cycle; slot_ps is the edge that takes the block
  always @(negedge tx_clk) begin
    case (tx_ready_mode)
      0:       pcs_tx_ready = 1'b0;
      2:       pcs_tx_ready = ($urandom_range(0, 2) != 0);
      3: begin
        pcs_tx_ready = (ready_budget > 0 && pcs_tx_valid === 1'b1);
        if (pcs_tx_ready) ready_budget--;
      end
      default: begin
        pcs_tx_ready = (tx_stall == 0);
        if (tx_stall > 0) tx_stall--;
      end
    endcase
    tx_slot();
    watch_slot();
  end

  function automatic void tx_slot();
    longint slot_ps;
    longint latest;
    bit     taken;
    slot_ps = now_ps() + longint'(TX_PERIOD * 500.0);
    if (!tx_output_judged || tx_untracked) return;
    if (tx_stopped) begin
      if (tx_stop_edges < 3) begin
        if (pcs_tx_valid === 1'b1 && pcs_tx_block == FILLER_BLOCK && !core_in_reset) begin
          underruns_high++;
          flag_raise(STATUS_UNDERRUN, 1'b0);
        end

        // A core reset keeps the expected blocks until it ends, so a block
        // taken before the output stops is checked against the stream
        if (core_in_reset && !tx_in_reset && tx_started && pcs_tx_valid === 1'b1 && pcs_tx_ready && pcs_tx_block != FILLER_BLOCK) begin
          tx_stop_blocks++;
          data_taken(pcs_tx_block, slot_ps, tx_cycle - 1, 1'b0);
        end
        return;
      end
      if (pcs_tx_valid !== 1'b0) fail("pcs_tx_valid is 1 while the transmit side is in reset");
      return;
    end
    if (!tx_started) begin
      if (pcs_tx_valid === 1'b1) begin
        if (!start_allowed(tx_cycle - 1))
          fail($sformatf("output started in tx_clk cycle %0d with %0d blocks written, before TX_START_LEVEL %0d allows it",
                         tx_cycle - 1, tx_expect.size(), model_start));
        tx_started = 1'b1;
        load_index = 0;
      end else begin
        if (pcs_tx_valid !== 1'b0) fail("pcs_tx_valid is unknown");
        latest = start_latest();
        if (tx_cycle > latest)
          fail($sformatf("output did not start by tx_clk cycle %0d with %0d blocks written, TX_START_LEVEL is %0d",
                         latest, tx_expect.size(), model_start));
        return;
      end
    end
    if (pcs_tx_valid !== 1'b1) begin
      fail("pcs_tx_valid fell after the output started");
      tx_started = 1'b0;
      return;
    end
    if (tx_presented && pcs_tx_block !== tx_presented_block)
      fail($sformatf("pcs_tx_block changed from %h to %h without pcs_tx_ready", tx_presented_block, pcs_tx_block));
    if (!tx_presented) begin
      load_cycle = tx_cycle - 1;
      load_ps = now_ps();
      load_index++;
      if (pcs_tx_block == FILLER_BLOCK) filler_presented(load_cycle);
    end
    taken = pcs_tx_ready;
    if (!taken) latency_active = 1'b0;
    tx_presented = !taken;
    tx_presented_block = pcs_tx_block;
    if (taken && pcs_tx_block != FILLER_BLOCK) data_taken(pcs_tx_block, slot_ps, load_cycle, 1'b1);
  endfunction

  // A filler counts as an underrun when its slot found the FIFO empty and
  // not when it holds a block 0, however long it waits for pcs_tx_ready.
  // Each head that the FIFO may have is judged, passing over cells that may
  // have been dropped.
  function automatic void filler_presented(longint load);
    bit empty;
    bit held;
    bit may;
    bit must;
    int head;
    tx_fillers++;
    empty = 1'b0;
    held = 1'b0;
    head = 0;
    while (1'b1) begin
      if (head >= tx_expect.size()) begin
        empty = 1'b1;
        break;
      end
      if (load < tx_expect[head].arrive_high) empty = 1'b1;
      if (load >= tx_expect[head].arrive_low) begin
        hold_bounds(head, load, may, must);
        if (may) held = 1'b1;
        if (must && head == 0 && tx_expect[0].first) holds_sure++;

        // Slots of a hold at the head; the low count takes only a block 0
        // that is surely readable and surely the head
        if (may && tx_expect[head].first) tx_expect[head].held_high++;
        if (head == 0 && tx_expect[0].first && load >= tx_expect[0].arrive_high) tx_expect[0].held_low++;
      end
      if (!tx_expect[head].optional || !tx_expect[head].first) break;
      head += 7;
    end
    if (!empty && !held) begin
      fail($sformatf("filler block in tx_clk cycle %0d, load %0d of the run, while block %0d of cell %0d is readable from cycle %0d and not held (%0d slots after the last block 0, release step %0d to %0d sixteenths, long %b%b, %0d blocks at least in the FIFO, %0d slots held)",
                     load, load_index, tx_expect[0].position, tx_expect[0].cell_number, tx_expect[0].arrive_high,
                     load_index - first_index, tx_expect[0].step_low, tx_expect[0].step_high, tx_expect[0].long_may,
                     tx_expect[0].long_must, level_least(load), tx_expect[0].held_low));
    end else if (!held) begin
      underruns_low++;
      underruns_high++;
      flag_raise(STATUS_UNDERRUN, 1'b1);
    end else if (empty) begin
      underruns_high++;
      flag_raise(STATUS_UNDERRUN, 1'b0);
    end
  endfunction

  function automatic void data_taken(logic [65:0] block, longint slot_ps, longint load, bit timed);
    longint latency;
    longint arrive_high;
    bit     may;
    bit     must;
    if (tx_untracked) return;
    while (tx_expect.size() > 0 && tx_expect[0].optional && tx_expect[0].first && tx_expect[0].block != block) begin
      if (tx_expect[0].may_not_fit) begin
        tx_overflows_low++;
        flag_raise(STATUS_TX_OVERFLOW, 1'b1);
      end
      tx_accepted_high -= 7;
      for (int b = 0; b < 7; b++) void'(tx_expect.pop_front());
    end
    if (tx_expect.size() == 0) begin
      fail($sformatf("unexpected block %h on pcs_tx_block", block));
      return;
    end
    if (tx_expect[0].block != block) begin
      fail($sformatf("block %h on pcs_tx_block, expected %h of cell %0d", block, tx_expect[0].block, tx_expect[0].cell_number));
      void'(tx_expect.pop_front());
      return;
    end
    if (timed && load < tx_expect[0].arrive_low)
      fail($sformatf("block %0d of cell %0d left in tx_clk cycle %0d, before it was readable",
                     tx_expect[0].position, tx_expect[0].cell_number, load));
    if (tx_expect[0].first) begin
      if (timed) begin
        hold_bounds(0, load, may, must);
        if (!may && first_index >= 0 && load_index > 1 && tx_expect[0].step_known && !tx_expect[0].zero_may && !first_blind_may)
          frees_sure++;
        if (must)
          fail($sformatf("block 0 of cell %0d left %0d slots after the last block 0, with a release step of %0d to %0d sixteenths (long %b%b), %0d blocks at most in the FIFO and %0d slots held, where it is held",
                         tx_expect[0].cell_number, load_index - first_index, tx_expect[0].step_low, tx_expect[0].step_high,
                         tx_expect[0].long_may, tx_expect[0].long_must, level_most(load), tx_expect[0].held_high));
      end

      // The reference restarts on the run's first block 0, on one whose
      // step is long or 0, and on one that leaves when the output did not
      // know P as the last block 0 left; it follows the others unless they
      // leave a period or more past their step
      lag_leave(tx_expect[0], load_index - first_index,
                first_index < 0 || load_index <= 1 || tx_expect[0].zero_must || tx_expect[0].long_must || first_blind_must,
                tx_expect[0].zero_may || tx_expect[0].long_may || first_blind_may);

      // A block 0 with no latest arrival arrived at the latest in its load
      arrive_high = (tx_expect[0].arrive_high < load) ? tx_expect[0].arrive_high : load;
      if (first_index < 0) run_first_wait = load - arrive_high;
      first_index = load_index;
      first_load_ps = load_ps;
      if (tx_expect[0].optional) begin
        tx_accepted_low += 7;
        if (tx_expect[0].may_not_fit) tx_overflows_high--;
        for (int b = 0; b < 7; b++) tx_expect[b].optional = 1'b0;
      end
      if (tx_expect[0].settles)
        for (int i = 0; i < tx_expect.size(); i++) if (tx_expect[i].settles && !tx_expect[i].may_not_fit) begin
          if (tx_expect[i].optional && tx_expect[i].first) tx_accepted_low += 7;
          tx_expect[i].optional = 1'b0;
        end
      if (tx_expect[0].restart) begin
        latency_known = 1'b0;
        if (blocks_since_start > 0) latency_active = 1'b0;
      end

      // The first cell after a drop moves seven blocks earlier, and one
      // after a long step keeps the latency of a start within two blocks.
      // A cell that may have gone unheld for want of P may leave early.
      if (tx_expect[0].dropped_may || tx_expect[0].long_may || !tx_expect[0].step_known || tx_expect[0].zero_may ||
          first_blind_may)
        latency_known = 1'b0;
      first_blind_may = period_age(load_ps) < period_output_age();
      first_blind_must = period_age(load_ps) < PERIOD_UNKNOWN;
    end
    blocks_since_start++;
    tx_taken++;
    if (tx_expect[0].due_ps != 0 && latency_active) begin
      latency = slot_ps - tx_expect[0].due_ps;
      if (!latency_known) begin
        latency_known = 1'b1;
        latency_ref = latency;
      end else if (latency > latency_ref + longint'(TX_PERIOD * 1000.0) || latency < latency_ref - longint'(TX_PERIOD * 1000.0)) begin
        fail($sformatf("cell %0d block leaves %0d ps after its slot, first block of the stream %0d ps", tx_expect[0].cell_number, latency, latency_ref));
      end
    end
    tx_data_blocks++;
    void'(tx_expect.pop_front());
  endfunction

  // ==========================================================================
  // Transmit watch
  // ==========================================================================

  // Released cells against pcs_tx, judged at the ports alone and without the
  // transmit model above. A cell's latency runs from the clk_core edge that
  // samples its beat 0 on egr_data to the tx_clk edge that takes its block 0.
  // Releases fall on clk_core edges, so a core period of play stands beside
  // the two blocks that a latency may move.
  localparam longint TX_PS    = longint'(TX_PERIOD * 1000.0);
  localparam longint CELL_PS  = 7 * TX_PS;
  localparam longint SLACK_PS = 2 * TX_PS + longint'(CORE_PERIOD * 1000.0);

  // A cell's fillers are those taken ahead of its block 0, its inner ones
  // those taken between its blocks
  typedef struct packed {
    blocks_t          blocks;
    logic [5:0]       seq_number;
    longint           release_ps;
    longint           leave_ps;
    int               taken;
    int               fillers;
    int               inner;
    logic [6:0][63:0] block_ps;
  } watch_cell_t;

  bit          watch_on = 1'b0;
  watch_cell_t watch_cells [$];
  int          watch_beat = 0;
  beats_t      watch_beats;
  longint      watch_release_ps = 0;
  int          watch_current = -1;
  longint      watch_valid_ps = 0;
  logic [65:0] watch_first_block = '0;
  int          watch_fillers = 0;

  function automatic void watch_reset();
    watch_cells.delete();
    watch_beat = 0;
    watch_current = -1;
    watch_valid_ps = 0;
    watch_first_block = '0;
    watch_fillers = 0;
  endfunction

  always @(posedge clk_core) begin
    if (watch_on && egr_valid === 1'b1) begin
      if (egr_first === 1'b1) begin
        watch_beat = 0;
        watch_release_ps = now_ps();
      end
      if (watch_beat < 4) begin
        watch_beats[watch_beat] = egr_data;
        watch_beat++;
        if (watch_beat == 4) begin
          watch_cell_t entry;
          entry.blocks = unpack_cell(watch_beats);
          entry.seq_number = watch_beats[0][123:118];
          entry.release_ps = watch_release_ps;
          entry.leave_ps = 0;
          entry.taken = 0;
          entry.fillers = 0;
          entry.inner = 0;
          entry.block_ps = '0;
          watch_cells.push_back(entry);
        end
      end
    end
  end

  function automatic void watch_slot();
    longint slot_ps;
    int     found;
    int     taken;
    if (!watch_on || pcs_tx_valid !== 1'b1) return;
    slot_ps = now_ps() + longint'(tx_period * 500.0);
    if (watch_valid_ps == 0) begin
      watch_valid_ps = slot_ps;
      watch_first_block = pcs_tx_block;
    end
    if (pcs_tx_ready !== 1'b1) return;
    if (pcs_tx_block == FILLER_BLOCK) begin
      watch_fillers++;
      return;
    end

    // Blocks 1 to 6 follow their block 0
    if (watch_current >= 0 && watch_cells[watch_current].taken < 7) begin
      taken = watch_cells[watch_current].taken;
      if (pcs_tx_block != watch_cells[watch_current].blocks[taken])
        fail($sformatf("block %h on pcs_tx_block, expected block %0d of the cell with sequence %0d",
                       pcs_tx_block, taken, watch_cells[watch_current].seq_number));
      watch_cells[watch_current].block_ps[taken] = 64'(slot_ps);
      watch_cells[watch_current].inner += watch_fillers;
      watch_fillers = 0;
      watch_cells[watch_current].taken++;
      return;
    end

    found = -1;
    for (int i = watch_current + 1; i < watch_cells.size(); i++)
      if (found < 0 && watch_cells[i].blocks[0] == pcs_tx_block) found = i;
    if (found < 0) begin
      fail($sformatf("block %h on pcs_tx_block is not block 0 of a later released cell", pcs_tx_block));
      return;
    end
    watch_current = found;
    watch_cells[found].taken = 1;
    watch_cells[found].leave_ps = slot_ps;
    watch_cells[found].block_ps[0] = 64'(slot_ps);
    watch_cells[found].fillers = watch_fillers;
    watch_fillers = 0;
  endfunction

  function automatic longint watch_latency(int index);
    return watch_cells[index].leave_ps - watch_cells[index].release_ps;
  endfunction

  // Every cell released since watch_reset left whole; with a reference, each
  // one left within two blocks of its latency
  function automatic void watch_judge(string what, longint reference);
    int     dropped;
    int     cut;
    int     off;
    int     first_dropped;
    int     first_off;
    longint difference;
    longint worst;
    dropped = 0;
    cut = 0;
    off = 0;
    first_dropped = -1;
    first_off = -1;
    worst = 0;
    foreach (watch_cells[i]) begin
      if (watch_cells[i].taken == 0) begin
        dropped++;
        if (first_dropped < 0) first_dropped = i;
        continue;
      end
      if (watch_cells[i].taken < 7) cut++;
      if (reference == 0) continue;
      difference = watch_latency(i) - reference;
      if (difference < 0) difference = -difference;
      if (difference > SLACK_PS) begin
        off++;
        if (first_off < 0) first_off = i;
      end
      if (difference > worst) worst = difference;
    end
    if (dropped > 0)
      fail($sformatf("%s: %0d of %0d released cells never left, the first with sequence %0d",
                     what, dropped, watch_cells.size(), watch_cells[first_dropped].seq_number));
    if (cut > 0) fail($sformatf("%s: %0d cells left cut short", what, cut));
    if (off > 0)
      fail($sformatf("%s: %0d cells off the latency of %0.3f ns by more than two blocks, up to %0.3f ns; the first, sequence %0d, at %0.3f ns",
                     what, off, real'(reference) / 1000.0, real'(worst) / 1000.0,
                     watch_cells[first_off].seq_number, real'(watch_latency(first_off)) / 1000.0));
  endfunction

  // Release step of a watched cell in sixteenths, from the cell before it:
  // T runs 16 sixteenths a ns, in steps of 14 and 15 a core cycle
  function automatic void watch_step(int index, output real low, output real high);
    real step;
    step = real'(watch_cells[index].release_ps - watch_cells[index - 1].release_ps) * 0.016;
    low = step - 2.0;
    high = step + 2.0;
  endfunction

  // Slots after block 0 of cell index - 1 on which block 0 of cell index is
  // due, from the reference that the watched cells before it set: the first
  // one's block 0 restarts it, and each later one follows or restarts by
  // the slots between the block 0 taken. Every watched cell up to index - 1
  // must have left, in a run that starts after the lane knows P.
  function automatic void watch_due(int index, output longint low, output longint high);
    real    period;
    real    error;
    real    p;
    real    s_low;
    real    s_high;
    real    lag_min;
    real    lag_max;
    real    new_min;
    real    new_max;
    longint n;
    longint due;
    period = tx_period * 16.0;
    low = NEVER;
    high = 0;
    for (int c = 0; c < LAG_CASES; c++) begin
      lag_min = 0.0;
      lag_max = 0.0;
      for (int k = 0; k <= index; k++) begin
        error = (k == 0) ? 0.0 : period_error(longint'(watch_cells[k - 1].leave_ps));
        p = period + lag_sign(c) * error;
        if (k > 0) watch_step(k, s_low, s_high);
        n = (k == 0) ? 0 : 7 + watch_cells[k].fillers + watch_cells[k - 1].inner;
        if (k == index) begin
          due = longint'($ceil((s_low + lag_min - LAG_MARGIN) / p - 0.5));
          if (due < low) low = due;
          due = longint'($ceil((s_high + lag_max + LAG_MARGIN) / p - 0.5));
          if (due > high) high = due;
          break;
        end
        lag_step(lag_min, lag_max, s_low, s_high, n, p, k == 0, 1'b0, new_min, new_max);
        lag_min = new_min;
        lag_max = new_max;
      end
    end
    if (low < 1) low = 1;
    if (high < 1) high = 1;
  endfunction

  // ==========================================================================
  // Core side monitor and drivers
  // ==========================================================================

  always @(negedge clk_core) begin
    tod_time = tod_step(tod_now, tod_phase);
    check_core_outputs();
    drive_grant();
    drive_egress();
    drive_cfg();
  end

  function automatic void check_core_outputs();
    if (!core_judged || cycle < core_quiet_from) return;
    if (core_in_reset || cycle < core_live_from) begin
      if (ing_data !== 128'd0) fail("ing_data is not 0 in reset");
      if (cfg_rvalid !== 1'b0) fail("cfg_rvalid in reset");
      if (ing_avail !== 1'b0) fail("ing_avail in reset");
      return;
    end
    if (cycle == cfg_reply_cycle && access_busy) begin
      if (cfg_rvalid !== 1'b1) fail($sformatf("no cfg_rvalid three cycles after the access"));
      access_complete(cfg_rdata);
    end else if (cfg_rvalid !== 1'b0) begin
      fail("cfg_rvalid without an access three cycles before");
    end else if (cfg_rdata !== 32'd0) begin
      fail($sformatf("cfg_rdata %h without cfg_rvalid", cfg_rdata));
    end
    check_ing_data();
    if (ing_avail === 1'b1) announced++;
    else if (ing_avail !== 1'b0) fail("ing_avail is unknown");
    if (cycle > ofs_settle) ofs_allowed.delete();
    if (ofs_value !== ofs_expect) begin
      bit allowed;
      allowed = 1'b0;
      foreach (ofs_allowed[i]) if (ofs_value === ofs_allowed[i]) allowed = 1'b1;
      if (!allowed) fail($sformatf("ofs_value %h, expected %h", ofs_value, ofs_expect));
    end
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  // The top's egress register clears with the lane's registers, so a cell
  // under way may go on for the first cycles of a core reset
  bit egress_cell_finishes = 1'b0;

  task automatic core_reset_assert();
    @(negedge clk_core);
    core_rst_n = 1'b0;
    core_in_reset = 1'b1;
    core_quiet_from = cycle + 6;
    ing_void_until = cycle + 12;
    rx_core_reset_asserted();
    announced = granted;
    if (access_busy) begin
      access_busy = 1'b0;
      accesses_done++;
    end
    releases.delete();
    if (!egress_cell_finishes) release_beat = -1;
    model_core_reset();
    tx_stop_ps = now_ps() + longint'(CORE_PERIOD * 500.0);
    tx_stop_edges = 0;
    tx_stopped = 1'b1;
  endtask

  // The first cycle with core_rst_n at 1 is n0; every core register is out of reset in n0 + 2
  task automatic core_reset_release();
    @(negedge clk_core);
    core_rst_n = 1'b1;
    core_rise_ps = now_ps();
    core_live_from = cycle + 2;
    core_in_reset = 1'b0;
    first_access_due = (accesses.size() > 0);
    seq_last = 6'd63;
    seq_pending_counted = 0;
    seq_pending_uncounted = 0;
    grant_cycles.delete();
    far_requests.delete();
    request_seen = 1'b0;
    id_known = 1'b0;
    tag_known = 1'b0;
    tx_epoch();
    if (!tx_in_reset) tx_stopped = 1'b0;
    while (cycle < core_live_from - 1) @(negedge clk_core);
    core_judged = 1'b1;
  endtask

  task automatic core_reset(input int cycles);
    core_reset_assert();
    repeat (cycles) @(negedge clk_core);
    core_reset_release();
  endtask

  task automatic rx_reset(input int cycles);
    @(negedge rx_clk);
    rx_rst_n = 1'b0;
    repeat (cycles) @(negedge rx_clk);
    rx_rst_n = 1'b1;
  endtask

  task automatic tx_reset_assert();
    tx_rst_n = 1'b0;
    tx_in_reset = 1'b1;
    tx_fall_ps = now_ps();
    tx_stop_ps = now_ps();
    tx_stop_edges = 0;
    tx_stopped = 1'b1;
    tx_epoch();
  endtask

  task automatic tx_reset_release();
    tx_rst_n = 1'b1;
    tx_in_reset = 1'b0;
    tx_rise_ps = now_ps();
    tx_epoch();
    if (!core_in_reset) tx_stopped = 1'b0;
  endtask

  task automatic tx_reset(input int cycles);
    @(negedge tx_clk);
    tx_reset_assert();
    repeat (cycles) @(negedge tx_clk);
    tx_reset_release();
  endtask

  // Power-up: every reset held for 100 ns with the clocks running
  task automatic power_up();
    core_rst_n = 1'b0;
    rx_rst_n = 1'b0;
    tx_rst_n = 1'b0;
    tx_in_reset = 1'b1;
    tx_ready_mode = 1;
    #(100.0);
    core_quiet_from = cycle;
    core_judged = 1'b1;
    tx_output_judged = 1'b1;
    tx_stop_ps = now_ps();
    tx_stop_edges = 0;
    @(negedge tx_clk);
    tx_reset_release();
    @(negedge rx_clk);
    rx_rst_n = 1'b1;
    core_reset_release();
  endtask

  // ==========================================================================
  // Test procedures
  // ==========================================================================

  task automatic cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic wait_ns(input real delay);
    #(delay);
    @(negedge clk_core);
  endtask

  // Every announced cell granted and every beat out
  task automatic ingress_drain(input real limit_ns);
    real start;
    start = $realtime;
    while ((announced > granted || grant_cycles.size() > 0) && $realtime < start + limit_ns) @(negedge clk_core);
    if (announced > granted) fail($sformatf("%0d announced cells never granted", announced - granted));
    cycles(20);
  endtask

  // Every received cell seen, except those dropped
  task automatic ingress_settle();
    rx_mode = RX_OFF;
    wait_ns(60.0);
    ingress_drain(400.0);
    wait_ns(60.0);
    ingress_drain(100.0);
    foreach (rx_cells[i]) begin
      if (rx_cells[i].stale) continue;
      if (rx_cells[i].optional) begin
        seq_pending_uncounted++;
        continue;
      end
      if (!rx_cells[i].droppable) fail($sformatf("received cell %0d never sent", rx_cells[i].number));
      ingress_drops++;
      seq_pending_counted++;
      flag_raise(STATUS_INGRESS_DROP, 1'b1);
    end
    rx_cells.delete();
  endtask

  task automatic releases_wait();
    while (releases.size() > 0 || release_beat >= 0) @(negedge clk_core);
  endtask

  // Every released cell that must leave has left, within the limit. A hold
  // after a long step ends within the start depth, so none may stay.
  task automatic egress_settle(input real limit_ns);
    real start;
    start = $realtime;
    while ((releases.size() > 0 || release_beat >= 0) && $realtime < start + limit_ns) @(negedge clk_core);
    while ($realtime < start + limit_ns && block_pending() >= 0) @(negedge clk_core);
    if (block_pending() >= 0) fail($sformatf("released cell %0d never left on pcs_tx", tx_expect[block_pending()].cell_number));
  endtask

  // First block that must still leave, -1 for none
  function automatic int block_pending();
    foreach (tx_expect[i]) if (!tx_expect[i].optional) return i;
    return -1;
  endfunction

  // Releases wait until the lane and its output know P after the last core
  // or transmit reset, so that no step but the first cell's is 0 for want
  // of it
  task automatic period_wait();
    while (period_age(now_ps()) < period_output_age()) @(negedge tx_clk);
  endtask

  // Every block that the model expects taken, or the limit
  task automatic tx_expect_drain(input real limit_ns);
    real finish;
    finish = $realtime + limit_ns;
    while (tx_expect.size() > 0 && $realtime < finish) @(negedge clk_core);
  endtask

  // Hold the output so that the underrun count stands still
  task automatic tx_hold();
    tx_ready_mode = 0;
    repeat (12) @(negedge tx_clk);
    cycles(4);
  endtask

  task automatic tx_run();
    tx_ready_mode = 1;
    @(negedge tx_clk);
  endtask

  task automatic counters_expect();
    reg_expect(INGRESS_DROPS, 32'(saturate(ingress_drops)));
    reg_expect_range(TX_OVERFLOWS, saturate(tx_overflows_low), saturate(tx_overflows_high));
    reg_expect(GAP_CELLS, 32'(saturate(gap_cells)));
    reg_expect_range(UNDERRUNS, saturate(underruns_low), saturate(underruns_high));
    status_expect();
  endtask

  function automatic release_t next_release_cell(logic [39:0] tag);
    release_t entry;
    entry = '0;
    entry.index = 32'(release_index);
    entry.seq_number = release_seq;
    entry.tag = tag;
    release_index += 7;
    release_seq++;
    return entry;
  endfunction

  // Cells at the client rate: cell k is released at start + 7 k tx periods,
  // and the cell at skip_at is lost
  task automatic release_stream_cells(input int count, input longint start_ps, input int skip_at);
    longint at;
    for (int k = 0; k < count; k++) begin
      at = start_ps + longint'(7.0 * TX_PERIOD * 1000.0) * k;
      if (k == skip_at) begin
        void'(next_release_cell(40'd0));
        continue;
      end
      release_cell(next_release_cell(40'($urandom)), at, at, k == 0);
    end
  endtask

  task automatic release_one();
    release_cell(next_release_cell(40'($urandom)), now_ps(), 0);
  endtask

  // ==========================================================================
  // Test: registers
  // ==========================================================================

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] pattern;

    // first access right after reset
    reg_expect(PROBE_INTERVAL, 32'd4096);

    // reset values and unlisted registers
    for (int a = 0; a < 64; a++) reg_expect(6'(a), reset_value(6'(a)));

    // read and write masks; the transmit side is held in reset so that a start
    // level of 0 does not start the output
    @(negedge tx_clk);
    tx_reset_assert();
    for (int a = 1; a < 5; a++) begin
      reg_write(6'(a), 32'hFFFF_FFFF);
      reg_expect(6'(a), write_mask(6'(a)));
      registers_expect_all();
      reg_write(6'(a), 32'd0);
      reg_expect(6'(a), 32'd0);
      pattern = $urandom;
      reg_write(6'(a), pattern);
      reg_expect(6'(a), pattern & write_mask(6'(a)));
    end
    reg_write(TX_START_LEVEL, 32'd16);
    @(negedge tx_clk);
    tx_reset_release();
    cycles(OFS_SETTLE + 2);
    reg_expect(OFFSET_LO, model_latency);
    reg_expect(OFFSET_HI, 32'd0);

    // writes to read-only and unlisted registers are ignored
    for (int a = 6; a < 64; a++) reg_write(6'(a), 32'hFFFF_FFFF);
    registers_expect_all();
    for (int a = 6; a < 12; a++) reg_expect(6'(a), 32'd0);
    reg_expect(OFFSET_LO, model_latency);
    for (int a = 13; a < 64; a++) reg_expect(6'(a), 32'd0);
    reg_write(STATUS, 32'hFFFF_FFFF);
    reg_expect(STATUS, 32'd0);

    // ofs_value follows LATENCY while the servo is unlocked
    reg_write(LATENCY, 32'hFFFF_FFFF);
    cycles(OFS_SETTLE + 2);
    reg_expect(OFFSET_LO, 32'hFFFF_FFFF);
    reg_expect(OFFSET_HI, 32'd0);
    reg_write(LATENCY, 32'h0000_0001);
    cycles(OFS_SETTLE + 2);
    reg_expect(OFFSET_LO, 32'd1);

    // CTRL with a long probe interval sends nothing yet
    reg_write(PROBE_INTERVAL, 32'h00FF_FFFF);
    reg_write(CTRL, 32'hFFFF_FFFF);
    reg_expect(CTRL, 32'd1);
    reg_write(CTRL, 32'd0);
    reg_expect(CTRL, 32'd0);

    // underrun flag: one cell at a start level of 7, then the output runs dry
    reg_write(TX_START_LEVEL, 32'd7);
    release_one();
    egress_settle(400.0);
    wait_ns(100.0);
    tx_hold();
    counters_expect();
    reg_read(STATUS, value);
    if (!value[STATUS_UNDERRUN]) fail("STATUS.underrun is not set after the output ran dry");
    reg_write(STATUS, 32'h0000_001B);
    reg_expect(STATUS, 32'h0000_0004);
    reg_write(STATUS, 32'd0);
    reg_expect(STATUS, 32'h0000_0004);
    reg_write(STATUS, 32'h0000_0004);
    reg_expect(STATUS, 32'd0);
    counters_expect();
    tx_run();

    // counters stop at 65535
    counters_saturate();

    // a core reset brings every register back
    reg_write(PROBE_INTERVAL, 32'd777);
    reg_write(SLEW_STEP, 32'd3);
    core_reset(90);
    reg_expect(SLEW_STEP, 32'd16);
    for (int a = 0; a < 64; a++) reg_expect(6'(a), reset_value(6'(a)));
  endtask

  // ==========================================================================
  // Test: ingress
  // ==========================================================================

  task automatic ingress_check_counts();
    ingress_settle();
    counters_expect();
  endtask

  task automatic rx_wait_count(input int count);
    @(negedge rx_clk);
    while (rx_count != count) @(negedge rx_clk);
  endtask

  task automatic test_ingress();
    int start_count;
    int depth;
    int first_number;
    logic [31:0] value;

    // full rate, prompt grants
    rx_stream = 11;
    grant_mode = GRANT_PROMPT;
    rx_mode = RX_FULL;
    wait_ns(2500.0);
    ingress_check_counts();
    if (cells_matched < 60) fail($sformatf("only %0d cells at full rate", cells_matched));

    // sparse blocks and late grants
    rx_mode = RX_SPARSE;
    grant_mode = GRANT_RANDOM;
    wait_ns(2000.0);
    grant_mode = GRANT_PROMPT;
    ingress_check_counts();

    // stall from empty: the buffer keeps its depth, later cells are dropped and counted
    wait_ns(50.0);
    start_count = announced;
    first_number = rx_completed;
    grant_mode = GRANT_STALL;
    rx_drop_phase = 1'b1;
    rx_mode = RX_FULL;
    wait_ns(500.0);
    depth = announced - start_count;
    note($sformatf("the ingress buffer holds %0d cells", depth));
    if (depth < 1 || depth > 3) fail($sformatf("the ingress buffer holds %0d cells", depth));
    rx_mode = RX_OFF;
    wait_ns(50.0);
    grant_mode = GRANT_PROMPT;
    ingress_drain(200.0);
    rx_drop_phase = 1'b0;
    if (matched_numbers.size() < depth) fail("cells held over the stall are missing");
    else for (int k = 0; k < depth; k++)
      if (matched_numbers[matched_numbers.size() - depth + k] != first_number + k)
        fail($sformatf("the stall did not keep the first %0d cells", depth));
    ingress_check_counts();
    reg_read(STATUS, value);
    if (!value[STATUS_INGRESS_DROP]) fail("STATUS.ingress_drop is not set after drops");
    reg_write(STATUS, 32'h0000_0001);
    counters_expect();

    // a stall with the client running on, so that drops and the refill meet
    rx_mode = RX_FULL;
    wait_ns(200.0);
    rx_drop_phase = 1'b1;
    grant_mode = GRANT_STALL;
    wait_ns(300.0);
    grant_mode = GRANT_PROMPT;
    wait_ns(40.0);
    rx_drop_phase = 1'b0;
    wait_ns(400.0);
    ingress_check_counts();

    // an rx reset in mid-cell loses the partial cell and the sequence goes on
    rx_mode = RX_FULL;
    wait_ns(400.0);
    for (int k = 0; k < 6; k++) begin
      rx_wait_count(k + 1);
      rx_reset(8 + k);
      wait_ns(200.0);
    end
    ingress_check_counts();

    // an rx reset while the buffer holds cells: they are sent afterwards
    grant_mode = GRANT_STALL;
    rx_mode = RX_FULL;
    wait_ns(70.0);
    rx_wait_count(3);
    rx_reset(8);
    rx_mode = RX_OFF;
    wait_ns(100.0);
    grant_mode = GRANT_PROMPT;
    ingress_check_counts();

    // blocks in the three edges after an rx reset are not taken
    rx_mode = RX_FULL;
    @(negedge rx_clk);
    rx_rst_n = 1'b0;
    repeat (8) @(negedge rx_clk);
    #(RX_PERIOD / 4.0);
    rx_rst_n = 1'b1;
    wait_ns(600.0);
    ingress_check_counts();

    // a stopped receive clock in mid-cell
    rx_mode = RX_FULL;
    wait_ns(300.0);
    rx_wait_count(4);
    rx_clock_on = 1'b0;
    wait_ns(700.0);
    rx_clock_on = 1'b1;
    wait_ns(400.0);
    ingress_check_counts();

    // at a grant: data first, then a response, then a request
    grant_mode = GRANT_STALL;
    reg_write(PROBE_INTERVAL, 32'd250);
    reg_write(CTRL, 32'd1);
    rx_stream = 21;
    first_number = rx_completed;
    rx_mode = RX_FULL;
    while (rx_completed == first_number) @(negedge rx_clk);
    rx_mode = RX_OFF;
    far_request(8'h61, 40'h55, 40'h66, 1'b0);
    wait_ns(300.0);
    reg_write(PROBE_INTERVAL, 32'h00FF_FFFF);
    cell_kinds.delete();
    probe_order_log = 1'b1;
    grant_mode = GRANT_PROMPT;
    ingress_settle();
    probe_order_log = 1'b0;
    if (cell_kinds.size() != 3 || cell_kinds[0] != 0 || cell_kinds[1] != KIND_PROBE_RSP || cell_kinds[2] != KIND_PROBE_REQ)
      fail($sformatf("the %0d cells granted are not data, response, request", cell_kinds.size()));
    reg_write(CTRL, 32'd0);
    ingress_check_counts();

    // blocks of the reference cases, starting on a cell boundary
    case_block = 0;
    rx_mode = RX_CASES;
    rx_reset(8);
    wait_ns(cell_case_count * 7 * RX_PERIOD + 200.0);
    ingress_check_counts();
    note($sformatf("%0d data cells", cells_matched));
  endtask

  task automatic load_cell_cases();
    for (int i = 0; i < 1200; i++) cell_case_words[i] = {8'hA5, 128'd0};
    $readmemh("tests/cases/cell_cases.hex", cell_case_words);
    cell_case_count = 0;
    while (cell_case_count < 100 && cell_case_words[cell_case_count * 12 + 11][135:128] != 8'hA5) cell_case_count++;
    if (cell_case_count == 0) fail("tests/cases/cell_cases.hex holds no case");
    for (int k = 0; k < cell_case_count; k++) begin
      blocks_t blocks;
      beats_t  beats;
      for (int b = 0; b < 7; b++) blocks[b] = cell_case_words[k * 12 + b][65:0];
      beats = pack_cell(blocks, 3'd0, cell_case_words[k * 12 + 7][45:40], cell_case_words[k * 12 + 7][39:0]);
      for (int w = 0; w < 4; w++)
        if (beats[w] != cell_case_words[k * 12 + 8 + w][127:0])
          fail($sformatf("cell case %0d beat %0d: the bench packs %h, the reference %h", k, w, beats[w], cell_case_words[k * 12 + 8 + w][127:0]));
    end
  endtask

  // ==========================================================================
  // Test: egress
  // ==========================================================================

  task automatic test_egress();
    longint start;
    longint at;
    logic [31:0] value;
    int accepted;

    // a stream at the client rate starts at TX_START_LEVEL; the cell after a
    // lost one is held, so that later cells keep the latency
    reg_write(TX_START_LEVEL, 32'd10);
    start = now_ps() + 20000;
    release_stream_cells(70, start, 40);
    egress_settle(4000.0);
    wait_ns(200.0);
    tx_hold();
    counters_expect();
    reg_read(STATUS, value);
    if (!value[STATUS_SEQ_GAP]) fail("STATUS.seq_gap is not set after a lost cell");
    reg_write(STATUS, 32'h0000_0008);
    counters_expect();
    tx_run();

    // the grid moves one block later after ten cells and four more after
    // twenty, and each of these cells is held to its release step; the
    // cells wait until the lane knows P again after the transmit reset
    tx_reset(8);
    period_wait();
    start = now_ps() + 20000;
    for (int k = 0; k < 30; k++) begin
      at = start + CELL_PS * k + TX_PS * ((k >= 10 ? 1 : 0) + (k >= 20 ? 4 : 0));
      release_cell(next_release_cell(40'($urandom)), at, at, k == 0);
    end
    egress_settle(2000.0);
    wait_ns(200.0);
    tx_hold();
    counters_expect();
    tx_run();

    // the reference cases go out as their seven blocks
    egress_cell_cases();

    // pcs_tx_ready at random holds the block
    tx_reset(8);
    reg_write(TX_START_LEVEL, 32'd21);
    tx_ready_mode = 2;
    start = now_ps() + 40000;
    for (int k = 0; k < 12; k++) release_cell(next_release_cell(40'd0), start + 60000 * k, 0);
    egress_settle(3000.0);
    tx_run();
    wait_ns(100.0);

    // start levels of 28 and 1
    tx_reset(8);
    reg_write(TX_START_LEVEL, 32'd28);
    start = now_ps() + 40000;
    for (int k = 0; k < 4; k++) release_cell(next_release_cell(40'd0), start + 40000 * k, 0);
    egress_settle(3000.0);
    tx_reset(9);
    reg_write(TX_START_LEVEL, 32'd1);
    wait_ns(40.0);
    release_one();
    egress_settle(1000.0);

    // overflow: with the output held, cells that do not fit are dropped and counted
    wait_ns(100.0);
    tx_hold();
    tx_reset(8);
    reg_write(TX_START_LEVEL, 32'd16);
    wait_ns(40.0);
    for (int k = 0; k < 16; k++) release_one();
    releases_wait();
    wait_ns(100.0);
    accepted = tx_data_blocks;
    tx_run();
    wait_ns(800.0);
    accepted = (tx_data_blocks - accepted) / 7;
    if (accepted != 4) fail($sformatf("the held transmit FIFO of 32 blocks took %0d cells", accepted));
    tx_hold();
    counters_expect();
    reg_write(STATUS, 32'h0000_0002);
    counters_expect();
    tx_run();

    // a tx reset in mid-stream: released cells are dropped until it ends
    tx_reset(8);
    wait_ns(40.0);
    release_stream_cells(16, now_ps() + 2000, -1);
    wait_ns(200.0);
    tx_reset(10);
    egress_settle(3000.0);

    // the first cell after a tx reset sets the expected sequence
    tx_reset(8);
    release_seq += 6'd17;
    release_stream_cells(6, now_ps() + 40000, -1);
    egress_settle(1000.0);
    wait_ns(100.0);
    tx_hold();
    counters_expect();
  endtask

  task automatic egress_cell_cases();
    for (int k = 0; k < cell_case_count; k++) begin
      release_t entry;
      bit       filler;
      filler = 1'b0;
      for (int b = 0; b < 7; b++) if (cell_case_words[k * 12 + b][65:0] == FILLER_BLOCK) filler = 1'b1;
      if (filler) continue;
      entry = '0;
      entry.from_case = 1'b1;
      entry.index = k;
      entry.seq_number = release_seq;
      entry.tag = cell_case_words[k * 12 + 7][39:0];
      release_seq++;
      release_cell(entry, now_ps() + 40000 * k, 0);
    end
    egress_settle(3000.0);
  endtask

  // ==========================================================================
  // Test: servo
  // ==========================================================================

  logic [39:0] servo_words [0:2047];
  int          servo_case_count = 0;

  task automatic load_servo_cases();
    logic [63:0] words [0:2047];
    for (int i = 0; i < 2048; i++) words[i] = 64'hA5A5_0000_0000_0000;
    $readmemh("tests/cases/servo_cases.hex", words);
    servo_case_count = 0;
    while (servo_case_count < 180 && words[servo_case_count * 11 + 10][63:40] != 24'hA5A500) servo_case_count++;
    if (servo_case_count == 0) fail("tests/cases/servo_cases.hex holds no case");
    for (int i = 0; i < servo_case_count * 11; i++) servo_words[i] = words[i][39:0];
    if (servo_words[0] != 40'd1000 || servo_words[1] != 40'd900 || servo_words[2] != 40'd950 || servo_words[3] != 40'd1250)
      fail("the first servo case is not t1 = 1000, t2 = 900, t3 = 950, t4 = 1250");
  endtask

  function automatic void probe_idle();
    prb_valid = 1'b0;
    prb_response = 1'($urandom);
    prb_id = 8'($urandom);
    prb_t1 = {8'($urandom), $urandom};
    prb_t2 = {8'($urandom), $urandom};
    prb_t3 = {8'($urandom), $urandom};
    prb_t4 = {8'($urandom), $urandom};
  endfunction

  // Waits for the next probe request from the lane and answers it
  task automatic probe_answer(input logic [39:0] t1, input logic [39:0] t2, input logic [39:0] t3, input logic [39:0] t4, input bit wrong_id, input bit wait_new = 1'b1);
    int request_count;
    logic [39:0] target;
    request_count = requests_seen;
    if (wait_new) while (requests_seen == request_count) @(negedge clk_core);
    cycles(2);
    prb_valid = 1'b1;
    prb_response = 1'b1;
    prb_id = wrong_id ? last_request_id + 8'd1 : last_request_id;
    prb_t1 = t1;
    prb_t2 = t2;
    prb_t3 = t3;
    prb_t4 = t4;
    if (!wrong_id && model_ctrl[0]) begin
      model_delay = path_delay(t1, t2, t3, t4);
      model_theta = offset_term(t1, t2, t3, t4);
      target = {8'd0, model_latency} - model_theta;
      if (!servo_locked) ofs_change(target);
      else ofs_change(slew(ofs_expect, target, model_slew[15:0]));
      servo_locked = 1'b1;
    end
    @(negedge clk_core);
    probe_idle();
  endtask

  task automatic far_request(input logic [7:0] id, input logic [39:0] t1, input logic [39:0] t2, input bit expect_drop);
    @(negedge clk_core);
    prb_valid = 1'b1;
    prb_response = 1'b0;
    prb_id = id;
    prb_t1 = t1;
    prb_t2 = t2;
    prb_t3 = 40'd0;
    prb_t4 = 40'd0;
    if (expect_drop) flag_raise(STATUS_PROBE_DROP, 1'b1);
    else far_requests.push_back({id, t1, t2});
    @(negedge clk_core);
    probe_idle();
  endtask

  task automatic servo_expect_registers();
    cycles(OFS_SETTLE + 2);
    reg_expect(PATH_DELAY_LO, model_delay[31:0]);
    reg_expect(PATH_DELAY_HI, {24'd0, model_delay[39:32]});
    reg_expect(OFFSET_TERM_LO, model_theta[31:0]);
    reg_expect(OFFSET_TERM_HI, {24'd0, model_theta[39:32]});
    reg_expect(OFFSET_LO, ofs_expect[31:0]);
    reg_expect(OFFSET_HI, {24'd0, ofs_expect[39:32]});
  endtask

  task automatic requests_wait(input int count);
    int seen;
    seen = requests_seen;
    while (requests_seen < seen + count) @(negedge clk_core);
  endtask

  task automatic test_servo();
    logic [39:0] t1, t2, t3, t4, latency, ofs_before, step, delay, theta, after;
    logic [23:0] hi_before;
    longint      lead [2];
    longint      spacing [2];
    int          cases_run;

    load_servo_cases();

    // the bench's reference against the model's cases
    for (int k = 0; k < servo_case_count; k++) begin
      t1 = servo_words[k * 11 + 0];
      t2 = servo_words[k * 11 + 1];
      t3 = servo_words[k * 11 + 2];
      t4 = servo_words[k * 11 + 3];
      latency = servo_words[k * 11 + 4];
      ofs_before = servo_words[k * 11 + 5];
      step = servo_words[k * 11 + 6];
      if (path_delay(t1, t2, t3, t4) != servo_words[k * 11 + 7] || offset_term(t1, t2, t3, t4) != servo_words[k * 11 + 8] ||
          latency - offset_term(t1, t2, t3, t4) != servo_words[k * 11 + 9] ||
          slew(ofs_before, servo_words[k * 11 + 9], step[15:0]) != servo_words[k * 11 + 10])
        fail($sformatf("servo case %0d: the bench's reference disagrees with the file", k));
    end

    // the interval counts from the cycle in which servo_enable rises
    for (int k = 0; k < 2; k++) begin
      reg_write(PROBE_INTERVAL, 32'd100 + 32'(150 * k));
      reg_write(CTRL, 32'd1);
      requests_wait(1);
      lead[k] = last_request_cycle - ctrl_on_cycle - longint'(model_interval);
      reg_write(CTRL, 32'd0);
      cycles(20);
    end
    if (lead[0] != lead[1]) fail($sformatf("first probe request %0d and %0d cycles after the interval", lead[0], lead[1]));

    // an interval of 0 acts as 1: requests as fast as they are sent
    for (int k = 0; k < 2; k++) begin
      reg_write(PROBE_INTERVAL, 32'(1 - k));
      reg_write(CTRL, 32'd1);
      requests_wait(2);
      spacing[k] = last_request_cycle;
      requests_wait(1);
      spacing[k] = last_request_cycle - spacing[k];
      reg_write(CTRL, 32'd0);
      cycles(20);
    end
    if (spacing[0] != spacing[1]) fail($sformatf("probe requests %0d cycles apart at an interval of 1, %0d at 0", spacing[0], spacing[1]));

    // requests every PROBE_INTERVAL cycles
    reg_write(PROBE_INTERVAL, 32'd60);
    reg_write(CTRL, 32'd1);
    requests_wait(1);
    probe_spacing_exact = 1'b1;
    requests_wait(5);
    probe_spacing_exact = 1'b0;
    reg_write(PROBE_INTERVAL, 32'd45);
    requests_wait(2);
    probe_spacing_exact = 1'b1;
    request_seen = 1'b0;
    requests_wait(5);
    probe_spacing_exact = 1'b0;

    // model cases, each from a lock at its own starting offset
    cases_run = 0;
    for (int k = 0; k < servo_case_count; k++) begin
      t1 = servo_words[k * 11 + 0];
      t2 = servo_words[k * 11 + 1];
      t3 = servo_words[k * 11 + 2];
      t4 = servo_words[k * 11 + 3];
      latency = servo_words[k * 11 + 4];
      ofs_before = servo_words[k * 11 + 5];
      step = servo_words[k * 11 + 6];
      delay = servo_words[k * 11 + 7];
      theta = servo_words[k * 11 + 8];
      after = servo_words[k * 11 + 10];
      if (latency[39:32] != 0 || step[39:16] != 0) continue;
      reg_write(CTRL, 32'd0);
      reg_write(LATENCY, latency[31:0]);
      reg_write(SLEW_STEP, {16'd0, step[15:0]});
      reg_write(CTRL, 32'd1);
      probe_answer(40'd0, latency - ofs_before, latency - ofs_before, 40'd0, 1'b0);
      probe_answer(t1, t2, t3, t4, 1'b0);
      if (model_delay != delay || model_theta != theta || ofs_expect != after)
        fail($sformatf("servo case %0d: the bench expects D %h theta %h offset %h", k, model_delay, model_theta, ofs_expect));
      servo_expect_registers();
      cases_run++;
    end
    note($sformatf("%0d servo cases", cases_run));

    // far time of day ahead, behind, across the wrap and 2^38 apart
    reg_write(CTRL, 32'd0);
    reg_write(LATENCY, 32'd20000);
    reg_write(SLEW_STEP, 32'd100);
    reg_write(CTRL, 32'd1);
    probe_answer(40'h00_0000_1000, 40'h40_0000_1300, 40'h40_0000_1500, 40'h00_0000_1A00, 1'b0);
    servo_expect_registers();
    probe_answer(40'hFF_FFFF_FF00, 40'h00_0000_0100, 40'h00_0000_0200, 40'h00_0000_0400, 1'b0);
    servo_expect_registers();
    probe_answer(40'h00_0000_5000, 40'hC0_0000_5200, 40'hC0_0000_5300, 40'h00_0000_5600, 1'b0);
    servo_expect_registers();
    probe_answer(40'h7F_FFFF_FF00, 40'h80_0000_0040, 40'h80_0000_0080, 40'h80_0000_0100, 1'b0);
    servo_expect_registers();

    // a response with another id is ignored, and so is a second one for the same request
    probe_answer(40'd0, 40'h12_3456_7890, 40'h12_3456_7890, 40'd0, 1'b1);
    servo_expect_registers();
    requests_wait(1);
    reg_write(PROBE_INTERVAL, 32'h00FF_FFFF);
    probe_answer(40'd0, 40'h00_0000_0300, 40'h00_0000_0300, 40'd0, 1'b0, 1'b0);
    servo_expect_registers();
    cycles(4);
    prb_valid = 1'b1;
    prb_response = 1'b1;
    prb_id = last_request_id;
    prb_t1 = 40'd0;
    prb_t2 = 40'h00_0000_7700;
    prb_t3 = 40'h00_0000_7700;
    prb_t4 = 40'd0;
    @(negedge clk_core);
    probe_idle();
    servo_expect_registers();
    reg_write(PROBE_INTERVAL, 32'd45);

    // the high words are snapshots taken at the read of the low word
    probe_answer(40'd0, 40'h33_0000_0000, 40'h33_0000_0000, 40'h04_0000_0000, 1'b0);
    cycles(OFS_SETTLE + 2);
    reg_expect(PATH_DELAY_LO, model_delay[31:0]);
    reg_expect(OFFSET_TERM_LO, model_theta[31:0]);
    reg_expect(OFFSET_LO, ofs_expect[31:0]);
    hi_before = {model_delay[39:32], model_theta[39:32], ofs_expect[39:32]};
    probe_answer(40'd0, 40'h01_0000_0000, 40'h01_0000_0000, 40'h02_0000_0000, 1'b0);
    cycles(OFS_SETTLE + 2);
    reg_expect(PATH_DELAY_HI, {24'd0, hi_before[23:16]});
    reg_expect(OFFSET_TERM_HI, {24'd0, hi_before[15:8]});
    reg_expect(OFFSET_HI, {24'd0, hi_before[7:0]});
    servo_expect_registers();

    // disabling unlocks the servo and ofs_value returns to LATENCY
    requests_wait(1);
    reg_write(CTRL, 32'd0);
    cycles(OFS_SETTLE + 2);
    reg_expect(OFFSET_LO, 32'd20000);
    reg_write(LATENCY, 32'd30000);
    cycles(OFS_SETTLE + 2);
    reg_expect(OFFSET_LO, 32'd30000);
    @(negedge clk_core);
    prb_valid = 1'b1;
    prb_response = 1'b1;
    prb_id = last_request_id;
    @(negedge clk_core);
    probe_idle();
    cycles(OFS_SETTLE + 2);
    reg_expect(OFFSET_LO, 32'd30000);

    // far requests are answered with their id and stamps, enabled or not
    reg_write(PROBE_INTERVAL, 32'h00FF_FFFF);
    for (int k = 0; k < 2; k++) begin
      far_request(8'(k + 30), {8'($urandom), $urandom}, {8'($urandom), $urandom}, 1'b0);
      cycles(30);
    end
    reg_write(CTRL, 32'd1);
    for (int k = 0; k < 4; k++) begin
      far_request(8'(k + 40), {8'($urandom), $urandom}, {8'($urandom), $urandom}, 1'b0);
      cycles(30);
    end
    cycles(30);
    if (far_requests.size() != 0) fail("far probe requests were not answered");

    // a request while a response waits is dropped and flagged
    grant_mode = GRANT_STALL;
    far_request(8'h51, 40'h11, 40'h22, 1'b0);
    cycles(20);
    far_request(8'h52, 40'h33, 40'h44, 1'b1);
    cycles(20);
    grant_mode = GRANT_PROMPT;
    cycles(40);
    if (far_requests.size() != 0) fail("the waiting probe response was not sent");
    status_expect();
    reg_write(STATUS, 32'h0000_0010);
    status_expect();

    // a response to the last request sent is taken while a newer one waits
    // for its grant, and a response with the waiting request's id is not
    reg_write(PROBE_INTERVAL, 32'd60);
    requests_wait(1);
    grant_mode = GRANT_STALL;
    cycles(90);
    probe_answer(40'd0, 40'h00_0000_0900, 40'h00_0000_0900, 40'd0, 1'b0, 1'b0);
    cycles(8);
    probe_answer(40'd0, 40'h00_0000_4400, 40'h00_0000_4400, 40'd0, 1'b1, 1'b0);
    servo_expect_registers();
    grant_mode = GRANT_PROMPT;
    requests_wait(1);

    // a long interval (bit 18 set) keeps the first request outstanding alone
    reg_write(CTRL, 32'd0);
    reg_write(PROBE_INTERVAL, 32'h0004_0007);
    cycles(20);
    reg_write(CTRL, 32'd1);
    requests_wait(1);
    if (last_request_cycle - ctrl_on_cycle - longint'(model_interval) != lead[0])
      fail($sformatf("first probe request %0d cycles after an interval of %0d, %0d after shorter ones",
                     last_request_cycle - ctrl_on_cycle - longint'(model_interval), model_interval, lead[0]));
    reg_write(CTRL, 32'd0);
  endtask

  // ==========================================================================
  // Test: fifo
  // ==========================================================================

  // The PCS takes exactly count blocks, then the output is held again
  task automatic blocks_take(input int count);
    ready_budget = count;
    tx_ready_mode = 3;
    while (ready_budget > 0) @(negedge tx_clk);
    @(negedge tx_clk);
    tx_ready_mode = 0;
    wait_ns(40.0);
  endtask

  // The PCS takes blocks one at a time, gap fillers too, until count client
  // blocks have been taken since the run began
  task automatic client_blocks_take(input int count);
    tx_ready_mode = 3;
    while (tx_taken < count) begin
      ready_budget = 1;
      while (ready_budget > 0) @(negedge tx_clk);
    end
    @(negedge tx_clk);
    tx_ready_mode = 0;
    wait_ns(40.0);
  endtask

  // With the output held, the presented block may already have left the
  // FIFO: 1 when a cell must fit, 0 when it must be dropped, -1 for either
  function automatic int fit_rule(int written, int taken);
    if (written - taken <= 25) return 1;
    if (written - taken - 1 >= 26) return 0;
    return -1;
  endfunction

  // The run's first block 0 must have waited past OLD_WAIT for the case to
  // cover a start from a cell that old
  function automatic void old_first_expect(string what);
    if (first_index < 0) fail($sformatf("%s: no block 0 left", what));
    else if (run_first_wait <= OLD_WAIT)
      fail($sformatf("%s: the first block 0 left after a wait of %0d cycles, not past %0d", what, run_first_wait, OLD_WAIT));
    else note($sformatf("%s: the first block 0 left after a wait of %0d cycles", what, run_first_wait));
  endfunction

  task automatic fifo_case(input int first_takes, input int second_takes);
    int written;
    int fifth;
    int sixth;
    int blocks_before;
    int cells_out;
    tx_hold();
    tx_reset(8);
    reg_write(TX_START_LEVEL, 32'd28);
    wait_ns(30.0);
    period_wait();
    blocks_before = tx_data_blocks;
    for (int k = 0; k < 4; k++) release_one();
    releases_wait();
    wait_ns(60.0);
    if (pcs_tx_valid !== 1'b1) fail("the output did not start with 28 blocks");

    blocks_take(first_takes);
    written = 28;
    fifth = fit_rule(written, first_takes);
    release_one();
    releases_wait();
    wait_ns(30.0);
    if (fifth == 1) written += 7;

    blocks_take(second_takes);
    sixth = fit_rule(written, first_takes + second_takes);
    release_one();
    releases_wait();
    wait_ns(30.0);

    // The fifth and sixth cells come later than the slots since the block 0
    // before them, so their block 0 is held to their release step, or as at
    // a start when a drop before it makes the step negative. One that may
    // not have fitted is waited for up to a microsecond.
    tx_run();
    egress_settle(2000.0);
    tx_expect_drain(1000.0);
    wait_ns(100.0);
    cells_out = (tx_data_blocks - blocks_before) / 7;
    if (fifth >= 0 && sixth >= 0 && cells_out != 4 + fifth + sixth)
      fail($sformatf("%0d cells left after %0d and %0d blocks taken, expected %0d", cells_out, first_takes, second_takes, 4 + fifth + sixth));
  endtask

  task automatic test_fifo();
    // space at the boundary of seven free places, against the held output
    fifo_case(0, 0);
    fifo_case(1, 2);
    fifo_case(3, 5);
    fifo_case(3, 7);
    fifo_case(4, 4);

    // every start level up to 28 starts with the cell that reaches it; the
    // output is held before each reset, because a running output counts one
    // underrun more than it presents at the edge where the reset stops it
    for (int level = 1; level <= 28; level++) begin
      tx_hold();
      tx_reset(8);
      tx_run();
      reg_write(TX_START_LEVEL, 32'(level));
      wait_ns(30.0);
      for (int k = 0; k < (level + 6) / 7; k++) release_one();
      egress_settle(1000.0);
      wait_ns(40.0);
    end

    // above 28 the output never starts
    for (int level = 29; level < 64; level += 34) begin
      tx_hold();
      tx_reset(8);
      reg_write(TX_START_LEVEL, 32'(level));
      wait_ns(30.0);
      for (int k = 0; k < 5; k++) release_one();
      releases_wait();
      wait_ns(300.0);
      if (pcs_tx_valid !== 1'b0) fail($sformatf("the output started at TX_START_LEVEL %0d", level));
    end

    // a level from 1 to 28 written after one cell has waited past OLD_WAIT
    // at level 63 starts the output at once, and the cells after it are
    // held to their release steps, the first cell coming once the lane
    // knows P, so that the second one's step is not 0
    tx_hold();
    tx_reset(8);
    tx_run();
    reg_write(TX_START_LEVEL, 32'd63);
    wait_ns(30.0);
    period_wait();
    release_one();
    releases_wait();
    repeat (OLD_WAIT + 40) @(negedge tx_clk);
    reg_write(TX_START_LEVEL, 32'd16);
    release_stream_cells(4, now_ps() + 200000, -1);
    egress_settle(3000.0);
    old_first_expect("start at level 16 after a wait at level 63");

    // the same at level 0, where the PCS takes nothing until the first
    // cell has waited past OLD_WAIT
    tx_hold();
    tx_reset(8);
    reg_write(TX_START_LEVEL, 32'd0);
    wait_ns(40.0);
    if (pcs_tx_valid !== 1'b1) fail("the output did not start at TX_START_LEVEL 0");
    period_wait();
    release_one();
    releases_wait();
    repeat (OLD_WAIT + 40) @(negedge tx_clk);
    tx_run();
    release_stream_cells(4, now_ps() + 200000, -1);
    egress_settle(3000.0);
    old_first_expect("PCS stall from the start at level 0");

    tx_hold();
    tx_reset(8);
    tx_run();
    reg_write(TX_START_LEVEL, 32'd7);
    wait_ns(30.0);
    release_one();
    egress_settle(1000.0);
    wait_ns(100.0);
    long_step_cases();
    tx_hold();
    counters_expect();
  endtask

  // Long release steps. Seven cells back to back on egr_data, with the
  // output running from level 16, fill the FIFO before it starts, so that
  // the last three are surely dropped. A cell 50 ns later surely fits, and
  // its step, less the three dropped cells, is below zero. Single cells
  // after 2.3 us of idle output are then held as at a start, at the start
  // level written while the output runs. The last level is above 28, where
  // the hold ends after 21 slots. A last cell after 4.15 us of idle output
  // has a step past 2^16 sixteenths, whose low 16 bits alone look short,
  // and is held at level 16.
  localparam int     LONG_LEVELS [4] = '{16, 8, 28, 40};
  localparam longint WRAP_STEP       = 65536;

  task automatic long_step_cases();
    tx_hold();
    tx_reset(8);
    reg_write(TX_START_LEVEL, 32'd16);
    wait_ns(30.0);
    period_wait();
    tx_run();
    for (int k = 0; k < 7; k++) release_one();
    releases_wait();
    wait_ns(50.0);
    release_one();
    egress_settle(1000.0);

    foreach (LONG_LEVELS[i]) begin
      reg_write(TX_START_LEVEL, 32'(LONG_LEVELS[i]));
      wait_ns(2300.0);
      release_one();
      if (LONG_LEVELS[i] == 28) release_one();
      egress_settle(1000.0);
    end

    // Step past the 16-bit wrap
    reg_write(TX_START_LEVEL, 32'd16);
    wait_ns(4150.0);
    release_one();
    releases_wait();
    if (tx_expect.size() < 7 || tx_expect[tx_expect.size() - 7].step_low < WRAP_STEP ||
        tx_expect[tx_expect.size() - 7].step_high >= WRAP_STEP + LONG_STEP)
      fail("the cell after 4.15 us of idle output has no step from 2^16 to 2^16 + 2^15 sixteenths");
    egress_settle(1000.0);
    wait_ns(100.0);
  endtask

  // ==========================================================================
  // Test: status
  // ==========================================================================

  // A dropped probe request raises STATUS.probe_drop offset cycles before
  // the access; the read's value or the flag after the clearing write
  task automatic drop_against_access(input int offset, input bit write, output bit flag);
    longint      event_cycle;
    logic [31:0] value;
    event_cycle = cycle + 12;
    cfg_not_before = event_cycle + offset;
    fork
      begin
        while (cycle < event_cycle) @(negedge clk_core);
        prb_valid = 1'b1;
        prb_response = 1'b0;
        prb_id = 8'h72;
        @(negedge clk_core);
        probe_idle();
      end
      reg_access(write, STATUS, write ? 32'h0000_0010 : 32'd0, CHECK_NONE, 0, 0);
    join
    value = cfg_result;
    cfg_not_before = event_cycle + 20;
    if (write) reg_read(STATUS, value);
    cfg_not_before = 0;
    flag = value[STATUS_PROBE_DROP];
    reg_write(STATUS, 32'h0000_0010);
  endtask

  task automatic test_status();
    bit seen  [13];
    bit kept  [13];
    int first_seen;

    // a far request whose response waits, so that later requests are dropped
    grant_mode = GRANT_STALL;
    far_request(8'h71, 40'h123, 40'h456, 1'b0);
    cycles(20);
    for (int offset = -6; offset <= 6; offset++) begin
      drop_against_access(offset, 1'b0, seen[offset + 6]);
      drop_against_access(offset, 1'b1, kept[offset + 6]);
    end

    // a read sees the flag from some offset on; a write at any earlier offset
    // meets the raise in its own cycle or before it, and the flag stays
    first_seen = -1;
    for (int i = 12; i >= 0; i--) if (!seen[i]) begin
      first_seen = i + 1;
      break;
    end
    if (first_seen <= 0 || first_seen > 12) fail("the sweep does not cover the raise of STATUS.probe_drop");
    for (int i = 0; i < 13; i++) begin
      if (seen[i] != (i >= first_seen)) fail($sformatf("a STATUS read %0d cycles after the drop reads %b", i - 6, seen[i]));
      if (kept[i] == seen[i]) fail($sformatf("a clearing write %0d cycles after the drop leaves the flag at %b, a read there sees %b", i - 6, kept[i], seen[i]));
    end
    grant_mode = GRANT_PROMPT;
    cycles(40);
    if (far_requests.size() != 0) fail("the waiting probe response was not sent");
    status_expect();
  endtask

  // ==========================================================================
  // Test: resets
  // ==========================================================================

  task automatic traffic_on();
    rx_mode = RX_FULL;
    grant_mode = GRANT_PROMPT;
    tx_ready_mode = 1;
  endtask

  task automatic resets_recover();
    ingress_settle();
    egress_settle(3000.0);
    wait_ns(100.0);
    tx_hold();
    counters_expect();
    registers_expect_all();
    tx_run();
  endtask

  localparam int CORE_RESET_CYCLES = 90;
  localparam int EDGE_RESET_CYCLES = 8;
  localparam logic [5:0] FIRST_READS [4] = '{CTRL, TX_START_LEVEL, INGRESS_DROPS, OFFSET_LO};

  // Core reset for 80 ns, receive and transmit resets for eight cycles of
  // their own clocks. Order 0 begins them together, order 1 begins the core
  // reset 60 ns ahead, and order 2 begins the transmit reset first, the core
  // reset 20 ns later and the receive reset 50 ns later. Register reads
  // queued before the core reset ends start in the first cycle after it, and
  // a cell is released 20 ns after the transmit reset ends.
  task automatic resets_at_minimum(input bit core, input bit rx, input bit tx, input int order);
    real core_delay;
    real rx_delay;
    real tx_delay;
    core_delay = 0.0;
    rx_delay = (order == 1) ? 60.0 : (order == 2) ? 50.0 : 0.0;
    tx_delay = (order == 1) ? 60.0 : 0.0;
    if (order == 2) core_delay = 20.0;
    fork
      if (core) begin
        #(core_delay);
        core_reset_assert();
        repeat (CORE_RESET_CYCLES) @(negedge clk_core);
        foreach (FIRST_READS[i]) void'(access_push(1'b0, FIRST_READS[i], 32'd0, CHECK_RANGE, reset_value(FIRST_READS[i]), reset_value(FIRST_READS[i])));
        core_reset_release();
      end
      if (rx) begin
        #(rx_delay);
        rx_reset(EDGE_RESET_CYCLES);
      end
      if (tx) begin
        #(tx_delay);
        tx_reset(EDGE_RESET_CYCLES);
        release_cell(next_release_cell(40'($urandom)), tx_rise_ps + TX_RISE, 0);
      end
    join
    while (accesses.size() > 0 || access_busy) @(negedge clk_core);
  endtask

  // Time from the core reset's first clk_core edge in the lane to the
  // transmit edge that takes the next block, in ns: early, midway and late
  localparam real STOP_DELAY_LOW  [3] = '{0.35, 1.5, 2.9};
  localparam real STOP_DELAY_HIGH [3] = '{1.3, 2.5, 4.2};

  // The output is held once blocks 0 to number - 2 have been taken since a
  // core reset. The next core reset then falls while a cell is on egr_*, and
  // the transmit edge that takes block number - 1 and loads block number
  // comes in the given window after it.
  task automatic core_reset_at_block(input int number, input int window);
    int     cells;
    longint edge_ps;
    real    delay;

    wait_ns(40.0);
    period_wait();
    tx_ready_mode = 0;
    cells = (number + 10) / 7;
    for (int k = 0; k < 3; k++) release_one();
    releases_wait();
    wait_ns(60.0);
    blocks_take(21);

    // The later cells follow one another, so only the first of them is held
    // to its release step, and its gap fillers are taken before block 21
    for (int k = 3; k < cells; k++) release_one();
    releases_wait();
    wait_ns(60.0);
    client_blocks_take(number - 1);
    if (tx_taken != number - 1) fail($sformatf("%0d blocks taken before the core reset, expected %0d", tx_taken, number - 1));

    // Two blocks are taken, from the transmit edge a period and a half later
    @(negedge tx_clk);
    edge_ps = now_ps() + longint'(1500.0 * TX_PERIOD);
    #(0.1);
    ready_budget = 2;
    tx_ready_mode = 3;
    do begin
      @(negedge clk_core);
      delay = real'(edge_ps - now_ps()) / 1000.0 - 2.5 * CORE_PERIOD;
    end while (delay > STOP_DELAY_HIGH[window]);
    if (delay < STOP_DELAY_LOW[window]) fail($sformatf("no core cycle puts the transmit edge %0.3f ns after the reset", STOP_DELAY_LOW[window]));

    // Beat 0 in the next cycle, beat 1 in the first cycle of the reset
    release_cell(next_release_cell(40'($urandom)), now_ps() + 1, 0);
    @(negedge clk_core);
    core_reset_assert();
    repeat (CORE_RESET_CYCLES) @(negedge clk_core);
    core_reset_release();
    ready_budget = 0;
  endtask

  // A core reset 100 ns after the end of another. Seven cells back to back
  // and one 50 ns later all come in the first 60 tx_clk cycles after it,
  // before the lane can have measured P again. The last cell's step is then
  // 0, although the three cells dropped ahead of it would make it negative,
  // and its block 0 follows block 6 of the fourth cell with no filler.
  task automatic early_step_case();
    int     fillers;
    int     blocks;
    longint since;
    core_reset(CORE_RESET_CYCLES);
    wait_ns(100.0);
    core_reset(CORE_RESET_CYCLES);
    wait_ns(30.0);
    fillers = tx_fillers;
    blocks = tx_data_blocks;
    for (int k = 0; k < 7; k++) release_one();
    releases_wait();
    wait_ns(50.0);
    release_one();
    releases_wait();
    since = cycles_since_core(now_ps());
    if (since >= PERIOD_UNKNOWN) fail($sformatf("the last cell came %0d tx_clk cycles after the core reset, not within %0d", since, PERIOD_UNKNOWN));
    if (tx_overflows_low != 3) fail($sformatf("%0d cells surely dropped after the core reset, 3 expected", tx_overflows_low));

    // Counts move on the falling edge, so they are read on the rising one
    while (tx_data_blocks - blocks < 35 && cycles_since_core(now_ps()) < 200) @(posedge tx_clk);
    if (tx_data_blocks - blocks < 35) fail($sformatf("%0d of 35 blocks left after the core reset", tx_data_blocks - blocks));
    else if (tx_fillers != fillers) fail($sformatf("%0d fillers ahead of the last cell's block 0 after the core reset", tx_fillers - fillers));
    egress_settle(1000.0);
  endtask

  task automatic test_resets();
    int stop_blocks;

    // a transmit or receive reset alone makes no counted event
    wait_ns(50.0);
    tx_reset(8);
    wait_ns(100.0);
    counters_expect();
    rx_reset(8);
    wait_ns(100.0);
    counters_expect();

    reg_write(TX_START_LEVEL, 32'd7);
    reg_write(PROBE_INTERVAL, 32'd300);
    reg_write(CTRL, 32'd1);

    // core reset alone in mid-traffic, at its minimum length
    rx_stream = 31;
    traffic_on();
    release_stream_cells(30, now_ps() + 1000, -1);
    wait_ns(600.0);
    core_reset(90);
    release_stream_cells(8, now_ps(), -1);
    wait_ns(600.0);
    resets_recover();
    for (int a = 5; a < 16; a++) if (a != STATUS && a != UNDERRUNS) reg_expect(6'(a), reset_value(6'(a)));

    // rx reset alone and tx reset alone, at their minimum lengths
    reg_write(TX_START_LEVEL, 32'd7);
    traffic_on();
    release_stream_cells(30, now_ps() + 1000, -1);
    wait_ns(400.0);
    rx_reset(8);
    wait_ns(300.0);
    tx_reset(8);
    resets_recover();

    // all three together
    traffic_on();
    release_stream_cells(20, now_ps() + 1000, -1);
    wait_ns(500.0);
    fork
      core_reset(90);
      rx_reset(20);
      tx_reset(20);
    join
    reg_write(TX_START_LEVEL, 32'd7);
    release_stream_cells(10, now_ps() + 40000, -1);
    wait_ns(500.0);
    resets_recover();

    // Every reset at its minimum length, alone and together in three orders,
    // each round begun at a seeded random instant while cells come in and
    // the output runs
    reg_write(TX_START_LEVEL, 32'd7);
    for (int round = 0; round < 6; round++) begin
      traffic_on();
      release_stream_cells(8, now_ps() + 300, -1);
      releases_wait();
      wait_ns(real'($urandom_range(0, 60)) + real'($urandom_range(0, 999)) / 1000.0);
      case (round)
        0: resets_at_minimum(1'b1, 1'b0, 1'b0, 0);
        1: resets_at_minimum(1'b0, 1'b1, 1'b0, 0);
        2: resets_at_minimum(1'b0, 1'b0, 1'b1, 0);
        default: resets_at_minimum(1'b1, 1'b1, 1'b1, round - 3);
      endcase
      reg_write(TX_START_LEVEL, 32'd7);
      wait_ns(400.0);
      ingress_settle();
      egress_settle(3000.0);
    end
    note($sformatf("%0d register reads started in the first cycle after a core reset", first_accesses));
    if (first_accesses < 4) fail($sformatf("%0d accesses in the first cycle after a core reset, 4 expected", first_accesses));
    resets_recover();

    // core reset in each cycle of an ingress crossing
    for (int k = 0; k < 24; k++) begin
      traffic_on();
      wait_ns(100.0);
      rx_wait_count(6);
      @(posedge rx_clk);
      repeat (k) @(negedge clk_core);
      core_reset(90);
      wait_ns(150.0);
      ingress_settle();
    end
    resets_recover();

    // rx reset in each cycle of an ingress crossing
    for (int k = 0; k < 24; k++) begin
      traffic_on();
      wait_ns(80.0);
      rx_wait_count(6);
      @(posedge rx_clk);
      #(0.3 + CORE_PERIOD * k);
      rx_rst_n = 1'b0;
        repeat (8) @(negedge rx_clk);
      rx_rst_n = 1'b1;
      wait_ns(150.0);
      ingress_settle();
    end
    resets_recover();

    // tx reset in each cycle of an egress crossing
    reg_write(TX_START_LEVEL, 32'd7);
    for (int k = 0; k < 24; k++) begin
      tx_ready_mode = 1;
      release_stream_cells(3, now_ps(), -1);
      releases_wait();
      #(0.2 + CORE_PERIOD * k);
      tx_reset_assert();
      repeat (8) @(negedge tx_clk);
      #(0.7);
      tx_reset_release();
      release_seq += 6'(k);
      release_stream_cells(6, now_ps(), -1);
      egress_settle(1000.0);
      wait_ns(60.0);
    end
    resets_recover();

    // core reset in each cycle of an egress crossing
    for (int k = 0; k < 20; k++) begin
      release_stream_cells(2, now_ps(), -1);
      releases_wait();
      repeat (k) @(negedge clk_core);
      core_reset(90);
      reg_write(TX_START_LEVEL, 32'd7);
      release_one();
      egress_settle(1000.0);
    end
    resets_recover();

    // cells before the first measure after a quick second core reset
    early_step_case();
    resets_recover();

    // core reset as the output takes each block around the first reuse of
    // a FIFO place (block 32), while a cell is still being written
    stop_blocks = tx_stop_blocks;
    egress_cell_finishes = 1'b1;
    core_reset(90);
    for (int number = 28; number < 36; number++)
      for (int window = 0; window < 3; window++) core_reset_at_block(number, window);
    egress_cell_finishes = 1'b0;
    tx_ready_mode = 1;
    stop_blocks = tx_stop_blocks - stop_blocks;
    note($sformatf("%0d blocks taken after a core reset reached the lane", stop_blocks));
    if (stop_blocks < 24) fail($sformatf("%0d blocks taken after a core reset reached the lane, at least 24 expected", stop_blocks));
    resets_recover();
  endtask

  // ==========================================================================
  // Saturating counters
  // ==========================================================================

  task automatic counters_saturate();
    // overflow count: the output is held and cells keep coming
    tx_reset(8);
    tx_hold();
    tx_untracked = 1'b1;
    for (int k = 0; k < 65545; k++) begin
      release_cell(next_release_cell(40'd0), 0, 0);
      if (releases.size() > 8) while (releases.size() > 4) @(negedge clk_core);
    end
    releases_wait();
    cycles(20);
    reg_expect(TX_OVERFLOWS, 32'd65535);
    tx_reset(8);
    tx_untracked = 1'b0;

    // underrun count: one cell, then the output runs dry
    reg_write(TX_START_LEVEL, 32'd7);
    tx_run();
    wait_ns(30.0);
    release_one();
    #(65600.0 * TX_PERIOD);
    tx_hold();
    reg_expect(UNDERRUNS, 32'd65535);
    reg_write(STATUS, 32'h0000_001F);
    tx_run();
  endtask

  // ==========================================================================
  // Test: basic
  // ==========================================================================

  task automatic test_basic();
    rx_stream = 41;
    grant_mode = GRANT_PROMPT;
    rx_mode = RX_FULL;
    release_stream_cells(20, now_ps() + 20000, -1);
    wait_ns(1000.0);
    ingress_settle();
    egress_settle(2000.0);
    wait_ns(100.0);
    tx_hold();
    counters_expect();
    registers_expect_all();
  endtask

  // ==========================================================================
  // Transmit start and latency
  // ==========================================================================

  // Set by tb/ctu_lane_start_probe.sv, which forces the lane's start level net
  bit         start_probe_bound = 1'b0;
  bit         start_force_on    = 1'b0;
  logic [5:0] start_force_value = '0;

  int watch_overflows = 0;
  int watch_gaps      = 0;

  // Slot k of the client grid is released at grid_ps + k cell periods
  function automatic void grid_cell(longint grid_ps, int slot, logic [5:0] seq_number);
    release_t entry;
    entry = '0;
    entry.index = 32'(release_index);
    entry.seq_number = seq_number;
    entry.tag = 40'($urandom);
    release_index += 7;
    release_cell(entry, grid_ps + CELL_PS * slot, 0);
  endfunction

  // TX_START_LEVEL is written while the transmit side is in reset, which
  // then waits for its start with an empty FIFO. After a core reset the
  // cells wait until the lane knows P.
  task automatic tx_restart(input int level);
    @(negedge tx_clk);
    tx_reset_assert();
    reg_write(TX_START_LEVEL, 32'(level));
    repeat (8) @(negedge tx_clk);
    tx_reset_release();
    period_wait();
    watch_reset();
  endtask

  task automatic grid_settle();
    releases_wait();
    wait_ns(400.0);
  endtask

  // Slot k carries sequence first + k unless bit k of lost is set
  task automatic grid_run(input int slots, input logic [5:0] first, input logic [63:0] lost);
    longint grid_ps;
    grid_ps = now_ps() + 40000;
    for (int k = 0; k < slots; k++) if (!lost[k]) grid_cell(grid_ps, k, first + 6'(k));
    grid_settle();
  endtask

  function automatic longint first_latency(string what);
    if (watch_cells.size() == 0 || watch_cells[0].taken == 0) begin
      fail($sformatf("%s: the first cell never left", what));
      return 0;
    end
    return watch_latency(0);
  endfunction

  // Overflows and sequence gaps since the last call; STATUS is cleared after
  task automatic drop_counts_expect(input string what, input int gaps);
    logic [31:0] value;
    reg_read(TX_OVERFLOWS, value);
    if (int'(value) != watch_overflows)
      fail($sformatf("%s: TX_OVERFLOWS rose by %0d", what, int'(value) - watch_overflows));
    watch_overflows = int'(value);
    reg_read(GAP_CELLS, value);
    if (int'(value) - watch_gaps != gaps)
      fail($sformatf("%s: GAP_CELLS rose by %0d, expected %0d", what, int'(value) - watch_gaps, gaps));
    watch_gaps = int'(value);
    reg_read(STATUS, value);
    if (value[STATUS_TX_OVERFLOW]) fail($sformatf("%s: STATUS.tx_overflow is set", what));
    reg_write(STATUS, 32'h0000_001F);
  endtask

  // ==========================================================================
  // Test: start_loss
  // ==========================================================================

  // A cell lost before the start leaves the run at the latency of a start
  // without the loss. Level 16 loses two cells, 22 and 28 one.
  task automatic test_start_loss();
    localparam int LEVELS [3] = '{16, 22, 28};
    logic [63:0] lost;
    longint      reference;
    string       what;
    string       cells;
    tx_untracked = 1'b1;
    watch_on = 1'b1;
    foreach (LEVELS[i]) begin
      lost = 64'h2;
      cells = "one cell";
      if (LEVELS[i] == 16) begin
        lost = 64'h6;
        cells = "two cells";
      end

      what = $sformatf("start level %0d without a loss", LEVELS[i]);
      tx_restart(LEVELS[i]);
      grid_run(14, 6'(9 * i), '0);
      reference = first_latency(what);
      watch_judge(what, reference);
      drop_counts_expect(what, 0);
      note($sformatf("%s: latency %0.3f ns", what, real'(reference) / 1000.0));

      what = $sformatf("start level %0d, %s lost before the start", LEVELS[i], cells);
      tx_restart(LEVELS[i]);
      grid_run(14, 6'(9 * i + 30), lost);
      watch_judge(what, reference);
      drop_counts_expect(what, 1);
    end
  endtask

  // ==========================================================================
  // Test: arrival_pause
  // ==========================================================================

  // The release grid moves later by a pause of whole blocks, as a far-end
  // receive reset causes, and the sequence goes on without a gap
  task automatic test_arrival_pause();
    localparam int PAUSES [3] = '{12, 21, 30};
    longint     grid_ps;
    longint     reference;
    int         slot;
    logic [5:0] seq_number;
    tx_untracked = 1'b1;
    watch_on = 1'b1;
    tx_restart(18);
    grid_ps = now_ps() + 40000;
    seq_number = 6'd50;
    slot = 0;
    for (int k = 0; k < 10; k++) grid_cell(grid_ps, slot++, seq_number++);
    foreach (PAUSES[p]) begin
      grid_ps += TX_PS * PAUSES[p];
      for (int k = 0; k < 10; k++) grid_cell(grid_ps, slot++, seq_number++);
    end
    grid_settle();

    reference = first_latency("arrival pauses");
    foreach (PAUSES[p])
      if (watch_cells.size() > 10 * (p + 1) && watch_cells[10 * (p + 1)].taken > 0)
        note($sformatf("first cell after a pause of %0d blocks: latency %0.3f ns, %0.3f ns before",
                       PAUSES[p], real'(watch_latency(10 * (p + 1))) / 1000.0, real'(reference) / 1000.0));
    watch_judge("arrival pauses of 12, 21 and 30 blocks", reference);
    drop_counts_expect("arrival pauses", 0);
  endtask

  // ==========================================================================
  // Test: far_restart
  // ==========================================================================

  // The far end stops for outage slots of the grid and starts again on the
  // same grid with sequence numbers from 0, gap cells after the expected one
  task automatic restart_case(input int gap, input int outage);
    logic [5:0] last;
    longint     grid_ps;
    longint     reference;
    string      what;
    what = $sformatf("far-end restart after %0d slots, gap %0d", outage, gap);
    last = 6'(63 - gap);
    tx_restart(20);
    grid_ps = now_ps() + 40000;
    for (int k = 0; k < 12; k++) grid_cell(grid_ps, k, last - 6'(11 - k));
    for (int k = 0; k < 14; k++) grid_cell(grid_ps, 12 + outage + k, 6'(k));
    grid_settle();
    reference = first_latency(what);
    watch_judge(what, reference);
    drop_counts_expect(what, 1);
  endtask

  // An outage of 73 slots gives the first new cell a release step of 74
  // cells, 2.4 us, which is long, so it leaves at the latency of a start.
  // The shorter outages keep their length in whole blocks.
  task automatic test_far_restart();
    tx_untracked = 1'b1;
    watch_on = 1'b1;
    restart_case(47, 10);
    restart_case(6, 17);
    restart_case(20, 73);
  endtask

  // ==========================================================================
  // Test: arrival_pairs
  // ==========================================================================

  // A cell with a sequence gap follows the cell before it back to back on
  // egr_data, so that both block 0 can become readable at one tx_clk edge.
  // Its release step is under a block, and it leaves right behind that
  // cell without a filler. The trials step the release phase by an eighth
  // of a tx_clk period, and a lead of 4 to 7 cells moves the pair over the
  // four cells that the FIFO holds.
  localparam int PAIR_PHASES = 8;

  task automatic pair_case(input int lead, input int phase);
    longint      grid_ps;
    watch_cell_t second;
    string       what;
    what = $sformatf("cell with a sequence gap right behind cell %0d, release phase %0d/%0d", lead, phase, PAIR_PHASES);
    tx_restart(8);
    @(posedge tx_clk);
    grid_ps = now_ps() + 40000 + TX_PS * phase / PAIR_PHASES;
    for (int k = 0; k <= lead; k++) grid_cell(grid_ps, k, 6'(k));
    grid_cell(grid_ps, lead, 6'(lead + 2));
    grid_settle();

    watch_judge(what, 0);
    drop_counts_expect(what, 1);
    if (watch_cells.size() != lead + 2) begin
      fail($sformatf("%s: %0d cells seen on egr_data, %0d released", what, watch_cells.size(), lead + 2));
      return;
    end
    second = watch_cells[lead + 1];
    if (second.taken == 7 && (second.fillers != 0 || second.inner != 0))
      fail($sformatf("%s: %0d fillers ahead of the second cell and %0d inside it, none expected",
                     what, second.fillers, second.inner));
  endtask

  task automatic test_arrival_pairs();
    tx_untracked = 1'b1;
    watch_on = 1'b1;
    for (int lead = 4; lead < 8; lead++)
      for (int phase = 0; phase < PAIR_PHASES; phase++) pair_case(lead, phase);
  endtask

  // ==========================================================================
  // Test: stall_age
  // ==========================================================================

  // The PCS takes no block for 300 cycles from the release of the last cell
  // before a far-end outage, so that cell's block 0 leaves well after its
  // slot. The next cell follows a sequence gap 29 slots later, during the
  // stall, and arrives long before its own slot. It leaves on the slot
  // nearest to its release step after the old cell's block 0, so the 28
  // cells lost keep their length as 196 gap fillers behind the late cell.
  // A lead of 2 to 5 cells and a grid moved by 0, 5 and 10 cycles vary the
  // FIFO places and phases of the two cells.
  localparam int AGE_STALL      = 300;
  localparam int AGE_SHIFTS [3] = '{0, 5, 10};

  task automatic age_case(input int lead, input int shift);
    longint      grid_ps;
    longint      due_low;
    longint      due_high;
    real         limit;
    watch_cell_t old_cell;
    watch_cell_t after;
    string       what;
    what = $sformatf("PCS stall of %0d cycles over a far-end outage after %0d cells, grid %0d cycles later",
                     AGE_STALL, lead, shift);
    tx_restart(8);
    @(posedge tx_clk);
    grid_ps = now_ps() + 40000 + TX_PS * shift;
    for (int k = 0; k < lead; k++) grid_cell(grid_ps, k, 6'(k));
    grid_cell(grid_ps, lead + 28, 6'(lead + 3));
    while (watch_cells.size() < lead) @(negedge clk_core);
    tx_stall = AGE_STALL;
    grid_settle();
    while (tx_stall > 0) @(negedge tx_clk);
    limit = $realtime + 2000.0;
    while ((watch_cells.size() <= lead || watch_cells[lead].taken < 7) && $realtime < limit) @(negedge clk_core);
    wait_ns(100.0);

    watch_judge(what, 0);
    drop_counts_expect(what, 1);
    if (watch_cells.size() != lead + 1) begin
      fail($sformatf("%s: %0d cells seen on egr_data, %0d released", what, watch_cells.size(), lead + 1));
      return;
    end
    old_cell = watch_cells[lead - 1];
    after = watch_cells[lead];
    if (old_cell.taken < 7 || after.taken < 7) return;

    watch_due(lead, due_low, due_high);
    note($sformatf("%s: the cell after the outage left %0d slots after the old cell's block 0, due %0d to %0d",
                   what, 7 + after.fillers, due_low, due_high));
    if (old_cell.inner != 0 || after.inner != 0 || 7 + after.fillers < due_low || 7 + after.fillers > due_high)
      fail($sformatf("%s: the cell after the outage left %0d slots after the old cell's block 0, due %0d to %0d, with %0d and %0d fillers inside the two cells",
                     what, 7 + after.fillers, due_low, due_high, old_cell.inner, after.inner));
  endtask

  task automatic test_stall_age();
    tx_untracked = 1'b1;
    watch_on = 1'b1;
    for (int lead = 2; lead <= 5; lead++)
      foreach (AGE_SHIFTS[i]) age_case(lead, AGE_SHIFTS[i]);
  endtask

  // ==========================================================================
  // Far-end client grid
  // ==========================================================================

  // tx_clk and the far end's rx_clk at the 16GFC block rate, in ns
  localparam real CLIENT_PERIOD = 1000.0 / 212.5;

  // Slot k of the far end lies 7 k + far_shift blocks after far_origin_ps,
  // and its tag is the far end's T at that point
  longint      far_origin_ps  = 0;
  logic [39:0] far_origin_tag = '0;
  longint      far_shift      = 0;

  // Grid point of each cell released since far_grid_start, in ps
  longint      far_points [$];

  // A tx_clk edge falls three core cycles after each grid point. Block 0 is
  // written two core cycles after its release, so the release spread
  // straddles that edge and cells on time become readable in one of two
  // tx_clk cycles. A phase moves the grid later by that part of a period.
  task automatic far_grid_start(input real phase = 0.0);
    @(posedge tx_clk);
    far_origin_ps = now_ps() + longint'(((9.0 + phase) * tx_period - 3.0 * CORE_PERIOD) * 1000.0);
    far_origin_tag = tod_now + 40'(longint'(real'(far_origin_ps - now_ps()) * 0.016)) - {8'd0, model_latency};
    far_shift = 0;
    far_points.delete();
  endtask

  // Beat 0 goes out at the first clk_core negedge from at_ps and the next
  // rising edge samples it, so a spread from 0 to 1 puts the release 0 to 2
  // core cycles after the grid point
  function automatic void far_cell(longint slot, logic [5:0] seq_number, real spread);
    release_t entry;
    real      offset;
    offset = (7.0 * real'(slot) + real'(far_shift)) * tx_period;
    entry = '0;
    entry.index = 32'(release_index);
    entry.seq_number = seq_number;
    entry.tag = far_origin_tag + 40'(longint'(offset * 16.0));
    release_index += 7;
    release_cell(entry, far_origin_ps + longint'((offset + (spread - 0.5) * CORE_PERIOD) * 1000.0), 0);
    far_points.push_back(far_origin_ps + longint'(offset * 1000.0));
  endfunction

  function automatic real random_spread();
    return real'($urandom_range(0, 1000)) / 1000.0;
  endfunction

  // Release to the edge that takes block b, less b blocks
  function automatic longint block_latency(int index, int b);
    return longint'(watch_cells[index].block_ps[b]) - watch_cells[index].release_ps - longint'(real'(b) * tx_period * 1000.0);
  endfunction

  // ==========================================================================
  // Test: loss_walk, pause_walk and pause_bound
  // ==========================================================================

  // After an opening run of cells on time the far end either loses one cell in every
  // 6 to 12 (sequence gaps) or pauses four times for whole blocks without a
  // gap, as a receive reset there does. The opening run takes both ends of the
  // release spread in turn, so that its latencies cover the spread of cells
  // on time.
  localparam int     WALK_CELLS       = 540;
  localparam int     WALK_LEAD        = 18;
  localparam longint WALK_SLACK_PS    = 1000;
  localparam int     PAUSE_AT [4]     = '{150, 250, 350, 450};
  localparam int     PAUSE_BLOCKS [4] = '{8, 16, 23, 30};

  // Released cells of the walk: grid slot, blocks lost ahead of the cell and
  // the pause that it ends (-1 for none); the opening run's latency range
  int     walk_slot [$];
  int     walk_lost [$];
  int     walk_pause [$];
  int     walk_gaps = 0;
  longint walk_low  = 0;
  longint walk_high = 0;

  // The cell ahead of a pause takes the early end of the spread and the one
  // after it the late end. Its arrival then rounds a cycle later than that
  // of the opening run's first cell, so a hold that carried the last deviation over
  // would add one block at each pause.
  task automatic walk_run(input string what, input bit losses, output bit ready);
    bit     lost [WALK_CELLS];
    int     pause [WALK_CELLS];
    int     next_loss;
    int     missing;
    real    spread;
    longint latency;
    ready = 1'b0;
    tx_untracked = 1'b1;
    watch_on = 1'b1;
    walk_slot.delete();
    walk_lost.delete();
    walk_pause.delete();

    // Loss or pause plan
    foreach (lost[c]) begin
      lost[c] = 1'b0;
      pause[c] = -1;
    end
    walk_gaps = 0;
    if (losses) begin
      next_loss = WALK_LEAD;
      while (next_loss < WALK_CELLS - 1) begin
        lost[next_loss] = 1'b1;
        walk_gaps++;
        next_loss += $urandom_range(6, 12);
      end
    end else begin
      foreach (PAUSE_AT[p]) pause[PAUSE_AT[p]] = p;
    end

    // Releases
    tx_restart(16);
    far_grid_start();
    missing = 0;
    for (int c = 0; c < WALK_CELLS; c++) begin
      if (pause[c] >= 0) far_shift += PAUSE_BLOCKS[pause[c]];
      if (lost[c]) begin
        missing++;
        continue;
      end
      spread = (c < WALK_LEAD) ? real'(c % 2) : random_spread();
      if (c + 1 < WALK_CELLS && pause[c + 1] >= 0) spread = 0.0;
      if (pause[c] >= 0) spread = 1.0;
      far_cell(c, 6'(c), spread);
      walk_slot.push_back(c);
      walk_lost.push_back(7 * missing + ((pause[c] >= 0) ? PAUSE_BLOCKS[pause[c]] : 0));
      walk_pause.push_back(pause[c]);
      missing = 0;
    end
    grid_settle();
    if (watch_cells.size() != walk_slot.size()) begin
      fail($sformatf("%s: %0d cells released, %0d seen on egr_data", what, walk_slot.size(), watch_cells.size()));
      return;
    end

    // Spread of the opening run
    walk_low = NEVER;
    walk_high = -NEVER;
    for (int i = 0; i < WALK_LEAD; i++) begin
      if (watch_cells[i].taken < 7) continue;
      for (int b = 0; b < 7; b++) begin
        latency = block_latency(i, b);
        if (latency < walk_low) walk_low = latency;
        if (latency > walk_high) walk_high = latency;
      end
    end
    if (walk_low == NEVER) begin
      fail($sformatf("%s: no cell of the opening run left", what));
      return;
    end
    ready = 1'b1;
  endtask

  // Every released cell left whole. Every block after the opening run left within
  // margin of the opening run's latencies, plus the slack, and the fillers ahead of
  // each cell are the blocks lost there, within fill for the first cell after
  // a pause and exactly for the others.
  function automatic void walk_judge(string what, longint margin, int fill);
    int     dropped;
    int     off;
    int     first_off;
    int     wrong;
    int     first_wrong;
    int     excess;
    longint latency;
    longint cell_low;
    longint cell_high;
    longint later_low;
    longint later_high;
    string  samples;
    dropped = 0;
    off = 0;
    first_off = -1;
    wrong = 0;
    first_wrong = -1;
    later_low = NEVER;
    later_high = -NEVER;
    samples = "";
    foreach (watch_cells[i]) begin
      if (watch_cells[i].taken < 7) begin
        dropped++;
        continue;
      end
      excess = watch_cells[i].fillers - walk_lost[i];
      if (excess < 0) excess = -excess;
      if (excess > ((walk_pause[i] >= 0) ? fill : 0) || watch_cells[i].inner != 0) begin
        wrong++;
        if (first_wrong < 0) first_wrong = i;
      end
      if (i % 40 == 0) samples = $sformatf("%s %0.1f", samples, real'(block_latency(i, 0)) / 1000.0);
      if (i < WALK_LEAD) continue;
      cell_low = NEVER;
      cell_high = -NEVER;
      for (int b = 0; b < 7; b++) begin
        latency = block_latency(i, b);
        if (latency < cell_low) cell_low = latency;
        if (latency > cell_high) cell_high = latency;
      end
      if (cell_low < later_low) later_low = cell_low;
      if (cell_high > later_high) later_high = cell_high;
      if (cell_low < walk_low - margin - WALK_SLACK_PS || cell_high > walk_high + margin + WALK_SLACK_PS) begin
        off++;
        if (first_off < 0) first_off = i;
      end
    end
    note($sformatf("%s: the opening run leaves %0.3f to %0.3f ns after release, later cells %0.3f to %0.3f ns; every 40th cell:%s ns",
                   what, real'(walk_low) / 1000.0, real'(walk_high) / 1000.0, real'(later_low) / 1000.0, real'(later_high) / 1000.0, samples));

    if (dropped > 0) fail($sformatf("%s: %0d of %0d released cells did not leave whole", what, dropped, watch_cells.size()));
    if (off > 0)
      fail($sformatf("%s: %0d of %0d cells after the opening run left %0.3f to %0.3f ns after release, against %0.3f to %0.3f ns with %0.3f ns either side; the first, slot %0d, block 0 at %0.3f ns",
                     what, off, watch_cells.size() - WALK_LEAD, real'(later_low) / 1000.0, real'(later_high) / 1000.0,
                     real'(walk_low) / 1000.0, real'(walk_high) / 1000.0, real'(margin + WALK_SLACK_PS) / 1000.0,
                     walk_slot[first_off], real'(block_latency(first_off, 0)) / 1000.0));
    if (wrong > 0)
      fail($sformatf("%s: %0d cells with other fillers than the client time lost; the first, slot %0d, after %0d fillers and %0d inside, %0d blocks lost",
                     what, wrong, walk_slot[first_wrong], watch_cells[first_wrong].fillers, watch_cells[first_wrong].inner, walk_lost[first_wrong]));
  endfunction

  // Between pauses the latency keeps the spread of the opening run, so the output
  // does not walk, and the deviation after each pause is its own
  function automatic void walk_stretches(string what);
    longint low [5];
    longint high [5];
    longint latency;
    int     stretch;
    string  deviations;
    foreach (low[s]) begin
      low[s] = NEVER;
      high[s] = -NEVER;
    end
    stretch = 0;
    foreach (watch_cells[i]) begin
      if (walk_pause[i] >= 0) stretch = walk_pause[i] + 1;
      if (watch_cells[i].taken < 7) continue;
      for (int b = 0; b < 7; b++) begin
        latency = block_latency(i, b);
        if (latency < low[stretch]) low[stretch] = latency;
        if (latency > high[stretch]) high[stretch] = latency;
      end
    end
    deviations = "";
    foreach (low[s]) begin
      if (low[s] == NEVER) begin
        fail($sformatf("%s: no cell left between pause %0d and the next", what, s));
        continue;
      end
      deviations = $sformatf("%s %0.3f", deviations, real'(low[s] - walk_low) / 1000.0);
      if (high[s] - low[s] > walk_high - walk_low + WALK_SLACK_PS)
        fail($sformatf("%s: after pause %0d the latency spreads over %0.3f ns, the opening run's over %0.3f ns",
                       what, s, real'(high[s] - low[s]) / 1000.0, real'(walk_high - walk_low) / 1000.0));
    end
    note($sformatf("%s: lowest latency of the opening run and after each pause, less the opening run's:%s ns", what, deviations));
  endfunction

  // Losses: exact, as for cells on time
  task automatic test_loss_walk();
    string what;
    bit    ready;
    what = "cells lost at the far end";
    walk_run(what, 1'b1, ready);
    if (!ready) return;
    walk_judge(what, 0, 0);
    drop_counts_expect(what, walk_gaps);
  endtask

  // Pauses against the requirement: exact, as for losses
  task automatic test_pause_walk();
    string what;
    bit    ready;
    what = "far-end receive pauses";
    walk_run(what, 1'b0, ready);
    if (!ready) return;
    walk_judge(what, 0, 0);
    drop_counts_expect(what, 0);
  endtask

  // Pauses against the lane's hold: within a block of the opening run's latencies
  // after every pause, one filler more or less at each
  task automatic test_pause_bound();
    string what;
    bit    ready;
    what = "far-end receive pauses within a block";
    walk_run(what, 1'b0, ready);
    if (!ready) return;
    walk_judge(what, longint'(tx_period * 1000.0), 1);
    walk_stretches(what);
    drop_counts_expect(what, 0);
  endtask

  // ==========================================================================
  // Test: stall_overflow
  // ==========================================================================

  // The PCS takes no block for stall cycles after ten cells, then one every
  // cycle while cells go on arriving on time. The full FIFO may drop the
  // next cell but no later one, and a dropped cell leaves no fillers,
  // because its seven blocks are left out of the next cell's release step.
  task automatic stall_case(input int level, input int stall);
    localparam int CELLS = 200;
    logic [31:0] value;
    int          dropped;
    int          first_dropped;
    int          cut;
    int          fillers;
    int          first_filler;
    int          overflows;
    int          last;
    string       what;
    what = $sformatf("PCS stall of %0d cycles at start level %0d", stall, level);
    tx_restart(level);
    far_grid_start();
    for (int c = 0; c < CELLS; c++) far_cell(c, 6'(c), random_spread());
    while (watch_cells.size() < 10 || watch_cells[9].taken == 0) @(negedge tx_clk);
    tx_stall = stall;
    grid_settle();

    dropped = 0;
    first_dropped = -1;
    cut = 0;
    fillers = 0;
    first_filler = -1;
    last = 0;
    foreach (watch_cells[i]) begin
      if (watch_cells[i].taken == 0) begin
        dropped++;
        if (first_dropped < 0) first_dropped = i;
        continue;
      end
      last = i;
      if (watch_cells[i].taken < 7) cut++;
      if (watch_cells[i].fillers + watch_cells[i].inner > 0) begin
        fillers += watch_cells[i].fillers + watch_cells[i].inner;
        if (first_filler < 0) first_filler = i;
      end
    end
    reg_read(TX_OVERFLOWS, value);
    overflows = int'(value) - watch_overflows;
    watch_overflows = int'(value);
    reg_read(GAP_CELLS, value);
    if (int'(value) != watch_gaps) fail($sformatf("%s: GAP_CELLS rose by %0d", what, int'(value) - watch_gaps));
    watch_gaps = int'(value);
    reg_write(STATUS, 32'h0000_001F);
    note($sformatf("%s: dropped %0d, TX_OVERFLOWS up by %0d, latency %0.3f ns at the start and %0.3f ns at the end",
                   what, dropped, overflows, real'(watch_latency(0)) / 1000.0, real'(watch_latency(last)) / 1000.0));

    if (watch_cells.size() != CELLS) fail($sformatf("%s: %0d cells released, %0d seen on egr_data", what, CELLS, watch_cells.size()));
    if (dropped > 1 || overflows > 1 || overflows != dropped)
      fail($sformatf("%s: %0d of %0d cells dropped, the first with sequence %0d, and TX_OVERFLOWS up by %0d",
                     what, dropped, watch_cells.size(), (dropped > 0) ? watch_cells[first_dropped].seq_number : 6'd0, overflows));
    if (cut > 0) fail($sformatf("%s: %0d cells left cut short", what, cut));
    if (fillers > 0)
      fail($sformatf("%s: %0d fillers among the cells, the first ahead of the cell with sequence %0d",
                     what, fillers, watch_cells[first_filler].seq_number));
  endtask

  task automatic test_stall_overflow();
    localparam int LEVELS [6] = '{16, 16, 16, 16, 22, 22};
    localparam int STALLS [6] = '{8, 9, 11, 14, 3, 6};
    tx_untracked = 1'b1;
    watch_on = 1'b1;
    foreach (STALLS[i]) stall_case(LEVELS[i], STALLS[i]);
  endtask

  // ==========================================================================
  // Test: short_pauses
  // ==========================================================================

  // The far end pauses pcs_rx_valid for one or two blocks, first after 12 to
  // 16 cells and then after every 6 to 12 cells, 20 times and without a
  // sequence gap. Each pause moves the grid of releases and tags later by
  // its blocks, and the output follows in whole blocks: every block keeps
  // the latency of the run's first block from release to pcs_tx, within the
  // spread of the releases about the grid, and no underrun filler falls
  // inside a cell. The second trial moves the grid half a period against
  // tx_clk.
  localparam int SHORT_PAUSES = 20;

  int pause_blocks [$];

  task automatic pause_trial(input real phase);
    int     next_pause;
    int     pauses;
    int     last_pause;
    int     blocks;
    int     cut;
    int     inner;
    int     wrong;
    int     first_wrong;
    int     off;
    int     first_off;
    longint reference;
    longint deviation;
    longint low;
    longint high;
    longint latency;
    longint worst;
    string  what;
    what = $sformatf("%0d far-end pauses of one or two blocks, grid %0.1f period later", SHORT_PAUSES, phase);
    tx_restart(16);
    far_grid_start(phase);
    pause_blocks.delete();
    next_pause = $urandom_range(12, 16);
    pauses = 0;
    last_pause = 0;
    for (int c = 0; pauses < SHORT_PAUSES || c < last_pause + 12; c++) begin
      blocks = 0;
      if (c == next_pause && pauses < SHORT_PAUSES) begin
        blocks = $urandom_range(1, 2);
        far_shift += blocks;
        pauses++;
        last_pause = c;
        next_pause += $urandom_range(6, 12);
      end
      pause_blocks.push_back(blocks);
      far_cell(c, 6'(c), random_spread());
    end
    grid_settle();
    if (watch_cells.size() != pause_blocks.size() || watch_cells[0].taken < 7) begin
      fail($sformatf("%s: %0d cells released, %0d seen on egr_data, the first taken %0d blocks",
                     what, pause_blocks.size(), watch_cells.size(), (watch_cells.size() > 0) ? watch_cells[0].taken : 0));
      return;
    end

    // Spread of the releases about the grid
    low = NEVER;
    high = -NEVER;
    foreach (watch_cells[i]) begin
      deviation = watch_cells[i].release_ps - far_points[i];
      if (deviation < low) low = deviation;
      if (deviation > high) high = deviation;
    end

    reference = block_latency(0, 0);
    cut = 0;
    inner = 0;
    wrong = 0;
    first_wrong = -1;
    off = 0;
    first_off = -1;
    worst = 0;
    foreach (watch_cells[i]) begin
      if (watch_cells[i].taken < 7) begin
        cut++;
        continue;
      end
      inner += watch_cells[i].inner;
      if (i > 0 && watch_cells[i].fillers != pause_blocks[i]) begin
        wrong++;
        if (first_wrong < 0) first_wrong = i;
      end
      for (int b = 0; b < 7; b++) begin
        latency = block_latency(i, b) - reference;
        if (latency < 0) latency = -latency;
        if (latency > worst) worst = latency;
        if (latency > high - low + 20) begin
          off++;
          if (first_off < 0) first_off = i;
          break;
        end
      end
    end
    note($sformatf("%s: %0d cells, latency %0.3f ns, releases spread over %0.3f ns, blocks off it by up to %0.3f ns",
                   what, watch_cells.size(), real'(reference) / 1000.0, real'(high - low) / 1000.0, real'(worst) / 1000.0));

    if (cut > 0) fail($sformatf("%s: %0d cells did not leave whole", what, cut));
    if (inner > 0) fail($sformatf("%s: %0d fillers inside cells", what, inner));
    if (wrong > 0)
      fail($sformatf("%s: %0d cells with other fillers ahead than the blocks paused; the first, sequence %0d, after %0d fillers for %0d blocks",
                     what, wrong, watch_cells[first_wrong].seq_number, watch_cells[first_wrong].fillers, pause_blocks[first_wrong]));
    if (off > 0)
      fail($sformatf("%s: %0d cells with blocks off the first block's latency of %0.3f ns by more than the %0.3f ns spread of the releases; the first, sequence %0d, block 0 at %0.3f ns",
                     what, off, real'(reference) / 1000.0, real'(high - low) / 1000.0,
                     watch_cells[first_off].seq_number, real'(block_latency(first_off, 0)) / 1000.0));
    drop_counts_expect(what, 0);
  endtask

  task automatic test_short_pauses();
    tx_untracked = 1'b1;
    watch_on = 1'b1;
    pause_trial(0.0);
    pause_trial(0.5);
  endtask

  // ==========================================================================
  // Test: drop_loss
  // ==========================================================================

  // Cells on time, and about 12 cells in the PCS takes no block for stall
  // cycles, so that the full FIFO drops the next cell or two. The far end
  // also loses the loss-th cell released after the stall begins. Each case
  // runs with and without that loss, on the same release spreads. The loss
  // keeps its length and each dropped cell's seven blocks are left out, so
  // from the later of the two the cells leave at the latency of the trial
  // without the loss, less seven blocks for each cell that it dropped more.
  localparam int LOSS_CELLS = 120;
  localparam int LOSS_AFTER = 12;

  real    loss_spread [LOSS_CELLS];
  longint loss_latency [2][LOSS_CELLS];
  int     loss_drops [2];
  int     loss_first_drop [2];
  int     loss_last_drop [2];

  // Trial 0 without the loss, trial 1 with it; lost is a slot or -1
  task automatic loss_trial(input string what, input int trial, input int stall, input int lost);
    logic [31:0] value;
    int          slots [$];
    int          slot;
    int          overflows;
    int          cut;
    int          inner;
    tx_restart(16);
    far_grid_start();
    for (int c = 0; c < LOSS_CELLS; c++) begin
      loss_latency[trial][c] = NEVER;
      if (c == lost) continue;
      far_cell(c, 6'(c), loss_spread[c]);
      slots.push_back(c);
    end

    // The stall begins a block after the grid point of cell LOSS_AFTER, so
    // after its release and a block before the next one's
    while (now_ps() < far_origin_ps + longint'((7.0 * real'(LOSS_AFTER) + 1.0) * tx_period * 1000.0)) @(negedge tx_clk);
    tx_stall = stall;
    grid_settle();

    loss_drops[trial] = 0;
    loss_first_drop[trial] = -1;
    loss_last_drop[trial] = -1;
    cut = 0;
    inner = 0;
    if (watch_cells.size() != slots.size()) begin
      fail($sformatf("%s: %0d cells released, %0d seen on egr_data", what, slots.size(), watch_cells.size()));
      return;
    end
    foreach (watch_cells[i]) begin
      slot = slots[i];
      if (watch_cells[i].taken == 0) begin
        loss_drops[trial]++;
        if (loss_first_drop[trial] < 0) loss_first_drop[trial] = slot;
        loss_last_drop[trial] = slot;
        continue;
      end
      if (watch_cells[i].taken < 7) cut++;
      inner += watch_cells[i].inner;
      loss_latency[trial][slot] = block_latency(i, 0);
    end
    if (cut > 0) fail($sformatf("%s: %0d cells left cut short", what, cut));
    if (inner > 0) fail($sformatf("%s: %0d fillers inside cells", what, inner));

    reg_read(TX_OVERFLOWS, value);
    overflows = int'(value) - watch_overflows;
    watch_overflows = int'(value);
    if (overflows != loss_drops[trial])
      fail($sformatf("%s: TX_OVERFLOWS rose by %0d for %0d cells that never left", what, overflows, loss_drops[trial]));
    reg_read(GAP_CELLS, value);
    if (int'(value) - watch_gaps != ((lost >= 0) ? 1 : 0))
      fail($sformatf("%s: GAP_CELLS rose by %0d", what, int'(value) - watch_gaps));
    watch_gaps = int'(value);
    reg_write(STATUS, 32'h0000_001F);
    note($sformatf("%s: cells %0d to %0d dropped, latency %0.3f ns at the start and %0.3f ns at the end",
                   what, loss_first_drop[trial], loss_last_drop[trial], real'(loss_latency[trial][0]) / 1000.0,
                   real'(loss_latency[trial][LOSS_CELLS - 1]) / 1000.0));
  endtask

  // rank counts the cells released after the stall begins from 1, and drops
  // is the number of cells that the stall must drop in the trial with the
  // loss, all after the loss or all before it. The two trials need not
  // start at one latency, so each cell is judged by its latency less that
  // of its trial's first cell.
  task automatic loss_case(input int stall, input int rank, input int drops, input bit loss_first);
    string  what;
    int     lost;
    int     from;
    int     off;
    int     first_off;
    longint expected;
    longint difference;
    lost = LOSS_AFTER + rank;
    what = $sformatf("PCS stall of %0d cycles and far-end loss of cell %0d, the %0d. after it", stall, lost, rank);
    foreach (loss_spread[c]) loss_spread[c] = random_spread();
    loss_trial({what, ", trial without the loss"}, 0, stall, -1);
    loss_trial(what, 1, stall, lost);

    if (loss_drops[0] == 0 || loss_drops[1] != drops ||
        (loss_first ? (loss_first_drop[1] < lost) : (loss_last_drop[1] > lost))) begin
      fail($sformatf("%s: cells %0d to %0d dropped, %0d in all, so the case does not have %0d drops %s the loss and at least one without it",
                     what, loss_first_drop[1], loss_last_drop[1], loss_drops[1], drops, loss_first ? "after" : "before"));
      return;
    end
    if (loss_latency[0][0] == NEVER || loss_latency[1][0] == NEVER) return;

    from = (lost > loss_last_drop[0]) ? lost : loss_last_drop[0];
    if (loss_last_drop[1] > from) from = loss_last_drop[1];
    off = 0;
    first_off = -1;
    for (int c = from + 1; c < LOSS_CELLS; c++) begin
      if (loss_latency[0][c] == NEVER || loss_latency[1][c] == NEVER) begin
        off++;
        if (first_off < 0) first_off = c;
        continue;
      end
      expected = loss_latency[0][c] - loss_latency[0][0] - longint'(7.0 * real'(loss_drops[1] - loss_drops[0]) * tx_period * 1000.0);
      difference = loss_latency[1][c] - loss_latency[1][0] - expected;
      if (difference > TX_PS / 2 || difference < -TX_PS / 2) begin
        off++;
        if (first_off < 0) first_off = c;
      end
    end
    if (off > 0)
      fail($sformatf("%s: %0d of the cells from %0d on leave off the trial without the loss by half a block or more; the first, cell %0d, %0.3f ns after its trial's first cell against %0.3f ns, with %0d and %0d cells dropped",
                     what, off, from + 1, first_off, real'(loss_latency[1][first_off] - loss_latency[1][0]) / 1000.0,
                     real'(loss_latency[0][first_off] - loss_latency[0][0]) / 1000.0, loss_drops[1], loss_drops[0]));
  endtask

  task automatic test_drop_loss();
    tx_untracked = 1'b1;
    watch_on = 1'b1;
    loss_case(11, 3, 1, 1'b0);
    loss_case(14, 3, 1, 1'b0);
    loss_case(14, 1, 1, 1'b1);
    loss_case(17, 1, 2, 1'b1);
    loss_case(21, 4, 2, 1'b0);
  endtask

  // ==========================================================================
  // Cells at chosen times
  // ==========================================================================

  // Beat 0 of a cell released at at_ps goes out at the first clk_core
  // negedge from then; the cycle that it is in ends at the next rising edge
  function automatic void timed_cell(longint at_ps, logic [5:0] seq_number);
    release_t entry;
    entry = '0;
    entry.index = 32'(release_index);
    entry.seq_number = seq_number;
    entry.tag = 40'($urandom);
    release_index += 7;
    release_cell(entry, at_ps, 0);
  endfunction

  // Beat 0 on egr_data in core cycle at_cycle
  function automatic longint cycle_ps(longint at_cycle);
    return longint'((real'(at_cycle) - 0.5) * CORE_PERIOD * 1000.0);
  endfunction

  task automatic wait_until_ps(input longint at_ps);
    while (now_ps() < at_ps) @(negedge clk_core);
  endtask

  // A load of the time of day, at the lane's tod_time: T is value from the
  // cycle after the next rising edge of clk_core, with phase 0
  function automatic void tod_apply(logic [39:0] value);
    note($sformatf("T loaded from %h to %h, a step of %0d sixteenths", tod_now, value, longint'($signed(value - tod_now))));
    tod_now = value;
    tod_phase = 0;
  endfunction

  task automatic tod_set(input logic [39:0] value);
    @(posedge clk_core);
    #(0.1);
    tod_apply(value);
  endtask

  // A load that moves T by delta sixteenths
  task automatic tod_jump(input longint delta);
    @(posedge clk_core);
    #(0.1);
    tod_apply(tod_now + 40'(delta));
  endtask

  // T moved by about delta sixteenths, to the next value from there whose
  // low 15 bits are 8192, well inside a span of 2^15 sixteenths
  function automatic logic [39:0] tod_after(longint delta);
    logic [39:0] value;
    value = tod_now + 40'(delta);
    if (value[14:0] > 15'd8192) value = value + 40'd32768;
    value[14:0] = 15'd8192;
    return value;
  endfunction

  // Transmit reset of eight tx_clk cycles with TX_START_LEVEL written in it,
  // without the wait for P
  task automatic tx_reset_level(input int level);
    @(negedge tx_clk);
    tx_reset_assert();
    reg_write(TX_START_LEVEL, 32'(level));
    repeat (8) @(negedge tx_clk);
    tx_reset_release();
    watch_reset();
  endtask

  // Every block of the watched cells against the run's first block, within
  // the spread of the releases about their grid points (far_points): the
  // number of blocks off and the widest deviation, in ps
  function automatic void latency_spread(output longint spread, output int off, output int first_off, output longint worst,
                                         output longint low_latency, output longint high_latency);
    longint deviation;
    longint low;
    longint high;
    longint reference;
    longint latency;
    low = NEVER;
    high = -NEVER;
    foreach (watch_cells[i]) begin
      deviation = watch_cells[i].release_ps - far_points[i];
      if (deviation < low) low = deviation;
      if (deviation > high) high = deviation;
    end
    spread = high - low;
    reference = block_latency(0, 0);
    off = 0;
    first_off = -1;
    worst = 0;
    low_latency = NEVER;
    high_latency = -NEVER;
    foreach (watch_cells[i]) begin
      if (watch_cells[i].taken < 7) continue;
      for (int b = 0; b < 7; b++) begin
        latency = block_latency(i, b);
        if (latency < low_latency) low_latency = latency;
        if (latency > high_latency) high_latency = latency;
        latency = latency - reference;
        if (latency < 0) latency = -latency;
        if (latency > worst) worst = latency;
        if (latency > spread + 20) begin
          off++;
          if (first_off < 0) first_off = i;
        end
      end
    end
  endfunction

  // The watched cells of a run of cells on time: each left whole, with
  // lost[i] fillers ahead of cell i and none inside it, every block within
  // the spread of the releases of the first block's latency, and TX_OVERFLOWS,
  // UNDERRUNS (from under_before) and GAP_CELLS as given. One line reports
  // every miss, so that each run of a test shows its own.
  task automatic ontime_judge(input string what, input int released, input int lost [$], input int gaps, input logic [31:0] under_after,
                              input logic [31:0] under_before);
    logic [31:0] value;
    int          dropped;
    int          first_dropped;
    int          cut;
    int          inner;
    int          wrong;
    int          first_wrong;
    int          fillers;
    int          overflows;
    int          gap_rise;
    int          off;
    int          first_off;
    longint      spread;
    longint      worst;
    longint      low_latency;
    longint      high_latency;
    string       misses;
    reg_read(TX_OVERFLOWS, value);
    overflows = int'(value) - watch_overflows;
    watch_overflows = int'(value);
    reg_read(GAP_CELLS, value);
    gap_rise = int'(value) - watch_gaps;
    watch_gaps = int'(value);
    reg_write(STATUS, 32'h0000_001F);
    if (watch_cells.size() != released || watch_cells.size() == 0 || watch_cells[0].taken < 7) begin
      fail($sformatf("%s: %0d cells released, %0d seen on egr_data, the first taken %0d blocks; TX_OVERFLOWS rose by %0d",
                     what, released, watch_cells.size(), (watch_cells.size() > 0) ? watch_cells[0].taken : 0, overflows));
      return;
    end
    dropped = 0;
    first_dropped = -1;
    cut = 0;
    inner = 0;
    wrong = 0;
    first_wrong = -1;
    fillers = 0;
    foreach (watch_cells[i]) begin
      if (watch_cells[i].taken == 0) begin
        dropped++;
        if (first_dropped < 0) first_dropped = i;
        continue;
      end
      if (watch_cells[i].taken < 7) cut++;
      inner += watch_cells[i].inner;
      fillers += watch_cells[i].fillers + watch_cells[i].inner;
      if (watch_cells[i].fillers != lost[i]) begin
        wrong++;
        if (first_wrong < 0) first_wrong = i;
      end
    end
    latency_spread(spread, off, first_off, worst, low_latency, high_latency);
    note($sformatf("%s: %0d cells, release to pcs_tx %0.3f ns at the start and %0.3f to %0.3f ns in all, releases spread over %0.3f ns, blocks off the start by up to %0.3f ns; %0d fillers among the cells, TX_OVERFLOWS up by %0d, UNDERRUNS up by %0d, GAP_CELLS up by %0d",
                   what, watch_cells.size(), real'(block_latency(0, 0)) / 1000.0, real'(low_latency) / 1000.0, real'(high_latency) / 1000.0,
                   real'(spread) / 1000.0, real'(worst) / 1000.0, fillers, overflows, int'(under_after - under_before), gap_rise));
    misses = "";
    if (dropped > 0)
      misses = {misses, $sformatf("; %0d cells dropped, the first with sequence %0d", dropped, watch_cells[first_dropped].seq_number)};
    if (cut > 0) misses = {misses, $sformatf("; %0d cells cut short", cut)};
    if (inner > 0) misses = {misses, $sformatf("; %0d fillers inside cells", inner)};
    if (wrong > 0)
      misses = {misses, $sformatf("; %0d cells with other fillers ahead than the blocks lost, the first, sequence %0d (cell %0d), after %0d fillers for %0d blocks, %0.3f ns after the cell before on egr_data",
                                  wrong, watch_cells[first_wrong].seq_number, first_wrong, watch_cells[first_wrong].fillers, lost[first_wrong],
                                  (first_wrong > 0) ? real'(watch_cells[first_wrong].release_ps - watch_cells[first_wrong - 1].release_ps) / 1000.0 : 0.0)};
    if (off > 0)
      misses = {misses, $sformatf("; %0d blocks off the start's latency of %0.3f ns by more than the %0.3f ns spread, up to %0.3f ns, the first in cell %0d (sequence %0d), block 0 at %0.3f ns",
                                  off, real'(block_latency(0, 0)) / 1000.0, real'(spread) / 1000.0, real'(worst) / 1000.0,
                                  first_off, watch_cells[first_off].seq_number, real'(block_latency(first_off, 0)) / 1000.0)};
    if (overflows != 0) misses = {misses, $sformatf("; TX_OVERFLOWS rose by %0d", overflows)};
    if (under_after != under_before) misses = {misses, $sformatf("; UNDERRUNS rose by %0d while cells came", int'(under_after - under_before))};
    if (gap_rise != gaps) misses = {misses, $sformatf("; GAP_CELLS rose by %0d, expected %0d", gap_rise, gaps)};
    if (misses != "") fail({what, ":", misses.substr(1, misses.len() - 1)});
  endtask

  // ==========================================================================
  // Test: ontime_spread and ontime_losses
  // ==========================================================================

  // Beat 0 of grid cell k is on egr_data in core cycle floor(c0 + 7 k P /
  // core period) + r(k), with r(k) from 0 to 2 at random, so that the
  // releases scatter over three core cycles about a grid on tx_clk at
  // 212.5 MHz (7 P is 37.06 core cycles). TX_START_LEVEL 16 is written in a
  // transmit reset, and the cells come once the lane knows P. With losses,
  // the far end loses one cell after 12 to 16 cells and then after every 6
  // to 12 cells: its slot passes empty and its sequence number is skipped.
  // Every block keeps the latency of the run's start within the spread of
  // the releases, with no gap filler but seven for each cell lost, and
  // neither an underrun nor an overflow while the cells come.
  localparam int ONTIME_CELLS    = 1500;
  localparam int ONTIME_TRIALS   = 4;
  localparam int ONTIME_LOSSES   = 60;
  localparam int LOSSES_TRIALS   = 3;

  task automatic ontime_trial(input string what, input int cells, input int losses);
    real         c0;
    real         ratio;
    real         point;
    longint      at_cycle;
    int          next_loss;
    int          lost_count;
    int          missing;
    int          released;
    int          lost [$];
    logic [31:0] under_before;
    logic [31:0] under_after;
    tx_restart(16);
    reg_read(UNDERRUNS, under_before);
    far_points.delete();
    ratio = 7.0 * tx_period / CORE_PERIOD;
    c0 = real'(cycle + 60) + random_spread();
    next_loss = (losses > 0) ? $urandom_range(12, 16) : -1;
    lost_count = 0;
    missing = 0;
    released = 0;
    for (int k = 0; (losses == 0) ? (k < cells) : (lost_count < losses || k < next_loss + 12); k++) begin
      point = c0 + ratio * real'(k);
      if (k == next_loss && lost_count < losses) begin
        lost_count++;
        missing += 7;
        next_loss += 1 + $urandom_range(6, 12);
        continue;
      end
      at_cycle = longint'($floor(point)) + longint'($urandom_range(0, 2));
      timed_cell(cycle_ps(at_cycle), 6'(k));
      far_points.push_back(longint'((point + 0.5) * CORE_PERIOD * 1000.0));
      lost.push_back(missing);
      missing = 0;
      released++;
    end
    releases_wait();
    reg_read(UNDERRUNS, under_after);
    grid_settle();
    ontime_judge(what, released, lost, lost_count, under_after, under_before);
  endtask

  task automatic test_ontime_spread();
    tx_untracked = 1'b1;
    watch_on = 1'b1;
    for (int t = 1; t <= ONTIME_TRIALS; t++)
      ontime_trial($sformatf("%0d cells on time, releases over three core cycles, trial %0d", ONTIME_CELLS, t), ONTIME_CELLS, 0);
  endtask

  task automatic test_ontime_losses();
    tx_untracked = 1'b1;
    watch_on = 1'b1;
    for (int t = 1; t <= LOSSES_TRIALS; t++)
      ontime_trial($sformatf("%0d cells lost at the far end among cells on time, trial %0d", ONTIME_LOSSES, t), 0, ONTIME_LOSSES);
  endtask

  // ==========================================================================
  // Test: rate_change
  // ==========================================================================

  // Cells on time with both lane clocks at 212.5 MHz, then at 153.6 MHz,
  // and back and forth: each change is made in a transmit and receive reset
  // of at least 100 core cycles, with TX_START_LEVEL 16 written in it. The
  // cells come right after each reset, so the first ones have a step of 0,
  // until the lane has measured the new period. No cell is dropped and the
  // latency of each run stays within the spread of its releases.
  localparam int  RATE_RUNS               = 5;
  localparam real RATE_PERIODS [RATE_RUNS] = '{1000.0 / 212.5, 1000.0 / 153.6, 1000.0 / 212.5, 1000.0 / 153.6, 1000.0 / 212.5};
  localparam int  RATE_CELLS [RATE_RUNS]   = '{800, 400, 400, 400, 400};

  task automatic rate_run(input int run);
    int          lost [$];
    logic [31:0] under_before;
    logic [31:0] under_after;
    string       what;
    what = $sformatf("%0d cells at %0.1f MHz, run %0d", RATE_CELLS[run], 1000.0 / RATE_PERIODS[run], run + 1);
    if (run == 0) begin
      tx_restart(16);
    end else begin
      @(negedge tx_clk);
      tx_reset_assert();
      rx_rst_n = 1'b0;
      tx_period = RATE_PERIODS[run];
      rx_period = RATE_PERIODS[run];
      reg_write(TX_START_LEVEL, 32'd16);
      cycles(100);
      @(negedge tx_clk);
      tx_reset_release();
      @(negedge rx_clk);
      rx_rst_n = 1'b1;
      watch_reset();
    end
    reg_read(UNDERRUNS, under_before);
    far_grid_start();
    for (int c = 0; c < RATE_CELLS[run]; c++) begin
      far_cell(c, 6'(c), random_spread());
      lost.push_back(0);
    end
    releases_wait();
    reg_read(UNDERRUNS, under_after);
    grid_settle();
    ontime_judge(what, RATE_CELLS[run], lost, 0, under_after, under_before);
  endtask

  task automatic test_rate_change();
    tx_untracked = 1'b1;
    watch_on = 1'b1;
    rx_period = RATE_PERIODS[0];
    for (int run = 0; run < RATE_RUNS; run++) rate_run(run);
  endtask

  // ==========================================================================
  // Test: period_after_reset
  // ==========================================================================

  // Where a cell's release step is known, a cell ten blocks after the one
  // before it on egr_data, while that one's block 0 waits at the start,
  // leaves on slot 10 after it, behind three gap fillers. A step of 0 holds
  // nothing, so it follows that one's block 6 at once. Each case checks the
  // fillers ahead of the given cells of the run.
  task automatic period_judge(input string what, input int index, input int expected);
    if (watch_cells.size() <= index || watch_cells[index].taken < 7 || watch_cells[index - 1].taken < 7) begin
      fail($sformatf("%s: %0d cells seen on egr_data, cell %0d and the one before did not both leave whole", what, watch_cells.size(), index));
      return;
    end
    note($sformatf("%s: %0d fillers ahead of cell %0d, %0.3f ns after the cell before on egr_data, %0d expected",
                   what, watch_cells[index].fillers, index,
                   real'(watch_cells[index].release_ps - watch_cells[index - 1].release_ps) / 1000.0, expected));
    if (watch_cells[index].fillers != expected || watch_cells[index].inner != 0 || watch_cells[index - 1].inner != 0)
      fail($sformatf("%s: %0d fillers ahead of cell %0d and %0d inside it, %0d ahead expected and none inside",
                     what, watch_cells[index].fillers, index, watch_cells[index].inner, expected));
  endtask

  // Cell 0 comes 30 cycles after the last reset, inside the lane's first
  // measure of P, and cell 1 once the lane knows P again. Both have a step
  // of 0. Level 63 keeps the output stopped until it knows P, and level 16
  // then starts it on cell 0, which cell 1 follows at once.
  task automatic early_measure_case(input string what);
    longint origin_ps;
    longint p_ps;
    p_ps = longint'(tx_period * 1000.0);
    origin_ps = period_from_tx() ? tx_rise_ps : core_rise_ps;
    watch_reset();
    reg_write(TX_START_LEVEL, 32'd63);
    timed_cell(origin_ps + 30 * p_ps, 6'd0);
    timed_cell(origin_ps + (period_known_age() + 5) * p_ps, 6'd1);
    releases_wait();
    wait_until_ps(origin_ps + (period_output_age() + 10) * p_ps);
    reg_write(TX_START_LEVEL, 32'd16);
    grid_settle();
    period_judge(what, 1, 0);
  endtask

  task automatic test_period_after_reset();
    localparam longint LOAD_STEP = 20000;
    longint first_ps;
    longint p_ps;
    logic [31:0] value;
    string  what;
    tx_untracked = 1'b1;
    watch_on = 1'b1;
    p_ps = longint'(tx_period * 1000.0);

    // The cases begin long after the core reset before the test, so that
    // only the transmit resets leave P unknown
    wait_until_ps(core_rise_ps + 200 * p_ps);

    // Two cells accepted before the lane knows P after a transmit reset, the
    // second ten blocks after the first, wait at level 63 until P is known.
    // At level 16 the output starts on the first one's block 0, and the
    // second one's step of 0 holds nothing.
    what = "cells accepted before P is known after a transmit reset";
    tx_reset_level(63);
    first_ps = tx_rise_ps + 30000;
    timed_cell(first_ps, 6'd0);
    timed_cell(first_ps + 10 * p_ps, 6'd1);
    releases_wait();
    if (period_age(now_ps()) >= PERIOD_UNKNOWN) fail($sformatf("%s: the second cell came %0d tx_clk cycles after the reset", what, period_age(now_ps())));
    wait_until_ps(tx_rise_ps + (period_output_age() + 10) * p_ps);
    reg_write(TX_START_LEVEL, 32'd16);
    grid_settle();
    period_judge(what, 1, 0);

    // The first cell accepted once the lane knows P again has a step of 0,
    // however long after the cell before it, and the next one's step holds
    // it
    what = "first cell accepted after P was unknown";
    tx_reset_level(63);
    timed_cell(tx_rise_ps + 30000, 6'd0);
    first_ps = tx_rise_ps + (period_output_age() + 5) * p_ps;
    timed_cell(first_ps, 6'd1);
    releases_wait();
    reg_write(TX_START_LEVEL, 32'd16);
    timed_cell(first_ps + 10 * p_ps, 6'd2);
    grid_settle();
    period_judge(what, 1, 0);
    period_judge(what, 2, 3);

    // P is known within 80 tx_clk cycles after tx_rst_n rises: a cell that
    // comes then sets the step of the next one
    what = "cells from 80 tx_clk cycles after a transmit reset";
    tx_reset_level(16);
    first_ps = tx_rise_ps + PERIOD_KNOWN_TX * p_ps + 1000;
    timed_cell(first_ps, 6'd0);
    timed_cell(first_ps + 10 * p_ps, 6'd1);
    grid_settle();
    period_judge(what, 1, 3);

    // A load of T by about 1.25 us in the first measure after a transmit
    // reset changes no measure, and a load between two cells moves the
    // later one's step by its own step: a cell 14 blocks after the one
    // before it, with T moved back by four blocks between them, leaves on
    // slot 10. The first load puts T well inside a span of 2^15 sixteenths,
    // which the cells then keep to (test step_load_wrap crosses a multiple)
    what = "load of T in the first measure after a transmit reset";
    tx_reset_level(16);
    wait_until_ps(tx_rise_ps + 40 * p_ps);
    tod_set(tod_after(LOAD_STEP));
    first_ps = tx_rise_ps + 85 * p_ps;
    timed_cell(first_ps, 6'd0);
    timed_cell(first_ps + 10 * p_ps, 6'd1);
    wait_until_ps(first_ps + 17 * p_ps);
    tod_jump(-longint'($floor(4.0 * tx_period * 16.0)));
    timed_cell(first_ps + 24 * p_ps, 6'd2);
    grid_settle();
    period_judge(what, 1, 3);
    period_judge({what, ", load between cells 1 and 2"}, 2, 3);
    reg_read(TX_OVERFLOWS, value);
    if (value != 0) fail($sformatf("TX_OVERFLOWS reads %0d", value));

    // The same after a core reset, which the measure also starts from: P is
    // known 85 cycles after it and a cell ten blocks after the first one is
    // held to its step
    what = "load of T in the first measure after a core reset";
    core_reset(90);
    watch_reset();
    wait_until_ps(core_rise_ps + 30 * p_ps);
    tod_jump(LOAD_STEP);
    first_ps = core_rise_ps + 85 * p_ps;
    timed_cell(first_ps, 6'd0);
    timed_cell(first_ps + 10 * p_ps, 6'd1);
    grid_settle();
    period_judge(what, 1, 3);
    reg_read(TX_OVERFLOWS, value);
    if (value != 0) fail($sformatf("TX_OVERFLOWS reads %0d", value));

    // A second reset 20 cycles after the first one ends, inside the lane's
    // first measure of P
    what = "cells in the first measure after a second core reset";
    core_reset(90);
    wait_until_ps(core_rise_ps + 20 * p_ps);
    core_reset(90);
    early_measure_case(what);

    what = "cells in the first measure after a transmit reset that follows a core reset";
    core_reset(90);
    wait_until_ps(core_rise_ps + 20 * p_ps);
    tx_reset_level(63);
    early_measure_case(what);
  endtask

  // ==========================================================================
  // Test: step_load_wrap
  // ==========================================================================

  // Loads of T between two cells, against the step rule of section 6.1.
  // Cells 0 and 1 come ten blocks apart once the lane knows P, and cell 2
  // 14 blocks after cell 1, with a load between them. In the first case T
  // passes a multiple of 2^15 sixteenths seven blocks after cell 1, and a
  // block later the load moves it back by four blocks, below the multiple
  // again. Bit 15 of T has then changed twice between the cells, so cell
  // 2's step is long and it is held as at a start, for 14 slots at level
  // 16. In the second case the load moves T back by 2.5 us, and cell 2's
  // step is its 14 blocks less 40,000 sixteenths, modulo 2^16: 26,590
  // sixteenths at 212.5 MHz, 353 slots after cell 1's block 0.
  task automatic test_step_load_wrap();
    longint      first_ps;
    longint      p_ps;
    longint      p16;
    logic [39:0] value;
    string       what;
    tx_untracked = 1'b1;
    watch_on = 1'b1;
    p_ps = longint'(tx_period * 1000.0);
    p16 = longint'($floor(tx_period * 16.0));
    wait_until_ps(core_rise_ps + 200 * p_ps);
    what = "load of T back across a multiple of 2^15 sixteenths between two cells";
    tx_reset_level(16);
    first_ps = tx_rise_ps + 90 * p_ps;
    wait_until_ps(first_ps - 5 * p_ps);

    // T at cell 1, ten blocks after cell 0, seven blocks short of a
    // multiple of 2^15
    @(posedge clk_core);
    #(0.1);
    value = tod_now + 40'(32768);
    value[14:0] = 15'd0;
    tod_apply(value - 40'((first_ps + 10 * p_ps - now_ps()) * 16 / 1000) - 40'(7 * p16));
    timed_cell(first_ps, 6'd0);
    timed_cell(first_ps + 10 * p_ps, 6'd1);
    wait_until_ps(first_ps + 18 * p_ps);
    tod_jump(-4 * p16);
    timed_cell(first_ps + 24 * p_ps, 6'd2);
    grid_settle();
    period_judge(what, 1, 3);
    period_judge({what, ", the load between cells 1 and 2"}, 2, 14);

    what = "load of T back by 2.5 us between two cells";
    tx_reset_level(16);
    first_ps = tx_rise_ps + 90 * p_ps;
    wait_until_ps(first_ps - 5 * p_ps);
    tod_set(tod_after(0));
    timed_cell(first_ps, 6'd0);
    timed_cell(first_ps + 10 * p_ps, 6'd1);
    wait_until_ps(first_ps + 18 * p_ps);
    tod_jump(-40000);
    timed_cell(first_ps + 24 * p_ps, 6'd2);
    grid_settle();
    wait_ns(2000.0);
    period_judge(what, 1, 3);
    period_judge({what, ", the load between cells 1 and 2"}, 2,
                 int'($floor(real'(longint'($floor(14.0 * tx_period * 16.0)) - 40000 + 65536) / (16.0 * tx_period) + 0.5)) - 7);
  endtask

  // ==========================================================================
  // Test: long_step_lag
  // ==========================================================================

  // T of the core cycle that lies ahead cycles after the one in progress,
  // seen from a clk_core negedge
  function automatic logic [39:0] tod_ahead(int ahead);
    logic [39:0] value;
    value = tod_now;
    for (int k = 0; k < ahead; k++) value = tod_step(value, (tod_phase + k) % 9);
    return value;
  endfunction

  // Beat 0 of a cell in the core cycle in which T - from is nearest to step,
  // or the last one at or below it, returning that T. The cell goes out two
  // or three cycles after the negedge on which it is placed, so that the
  // release driver takes it in exactly that cycle.
  task automatic tod_cell(input logic [39:0] from, input longint step, input bit at_most, input logic [5:0] seq_number,
                          output logic [39:0] at_tod);
    longint early;
    longint late;
    int     ahead;
    @(negedge clk_core);
    early = longint'($signed(tod_ahead(2) - from));
    if (early > step) fail($sformatf("a cell due %0d sixteenths after T = %h comes %0d after it", step, from, early));
    late = longint'($signed(tod_ahead(3) - from));
    while (late <= step) begin
      @(negedge clk_core);
      early = longint'($signed(tod_ahead(2) - from));
      late = longint'($signed(tod_ahead(3) - from));
    end
    ahead = (at_most || step - early <= late - step) ? 2 : 3;
    at_tod = tod_ahead(ahead);
    timed_cell(cycle_ps(cycle + ahead), seq_number);
  endtask

  // Slot after the last block 0 on which block 0 with step s leaves, seven
  // at least, and its lag, from the last lag a, in sixteenths. A step
  // within a tenth of a period of a slot boundary fails the case, because
  // the lane's error of P could then move the block 0.
  function automatic int step_slot(string what, real s, real p, inout real a);
    real place;
    int  slot;
    place = (s + a) / p - 0.5;
    if (place > 6.0 && (place - $floor(place) < 0.1 || $ceil(place) - place < 0.1))
      fail($sformatf("%s: a step of %0.1f sixteenths after a lag of %0.1f lies %0.2f periods past the last block 0", what, s, a, place));
    slot = (place > 7.0) ? int'($ceil(place)) : 7;
    if ((real'(slot) + 0.5) * p - s - a >= p) a = -p / 8.0;
    else a = 15.0 / 16.0 * (s + a - real'(slot) * p);
    return slot;
  endfunction

  // A far-end outage gives cell 1 a long step of just under 2^16 sixteenths
  // after cell 0. Its block 0 is held as at a start, and the reference
  // restarts on it with a lag of -P/8. The low 15 bits of that step lie
  // within a period below the time since cell 0, so a reference that went on
  // from them would take a lag of P/4 or more. Cells 2 and 3 follow 7.4 and
  // 7.55 blocks apart, where the two lags place each of them a slot apart.
  // After the restart, cell 2 leaves behind no filler and cell 3 behind one.
  task automatic test_long_step_lag();
    longint      p_ps;
    real         p;
    real         lag;
    longint      steps [4];
    logic [39:0] times [4];
    int          fillers [4];
    string       what;
    tx_untracked = 1'b1;
    watch_on = 1'b1;
    p_ps = longint'(tx_period * 1000.0);
    p = tx_period * 16.0;
    what = "cells after a long step with its low 15 bits near the slots since the cell before";
    tx_reset_level(16);
    wait_until_ps(tx_rise_ps + (period_output_age() + 5) * p_ps);

    @(negedge clk_core);
    times[0] = tod_ahead(2);
    timed_cell(cycle_ps(cycle + 2), 6'd0);
    tod_cell(times[0], 65535, 1'b1, 6'd1, times[1]);
    tod_cell(times[1], longint'(7.4 * p), 1'b0, 6'd2, times[2]);
    tod_cell(times[2], longint'(7.55 * p), 1'b0, 6'd3, times[3]);
    grid_settle();
    for (int i = 1; i < 4; i++) steps[i] = longint'($signed(times[i] - times[i - 1]));
    if (steps[1] < 65536 - longint'(p) || steps[1] >= 65536)
      fail($sformatf("%s: cell 1 has a step of %0d sixteenths, not within a period below 2^16", what, steps[1]));

    // Cell 1 restarts the reference
    lag = -p / 8.0;
    for (int i = 2; i < 4; i++) fillers[i] = step_slot(what, real'(steps[i]), p, lag) - 7;
    note($sformatf("%s: steps of %0d, %0d and %0d sixteenths", what, steps[1], steps[2], steps[3]));
    period_judge(what, 2, fillers[2]);
    period_judge(what, 3, fillers[3]);
  endtask

  // ==========================================================================
  // Test: stale_period
  // ==========================================================================

  // After a transmit reset the lane's first measure of P ends on tx_clk edge
  // PERIOD_MARK_TX, counted from 0 at the first rising edge with tx_rst_n at
  // 1. The core side knows P from the third clk_core rising edge after that
  // one, and the output from tx_clk edge PERIOD_TAKEN_TX. A block 0 loaded on
  // that edge still leaves as if P were unknown.
  localparam int PERIOD_MARK_TX  = 74;
  localparam int PERIOD_TAKEN_TX = 77;

  // Transmit reset at start level 0, held for eight tx_clk cycles or up to
  // three more, until edge PERIOD_MARK_TX falls in the middle of a clk_core
  // cycle. The first clk_core rising edge after it then samples the end of
  // the measure for certain, and begins core cycle mark_cycle.
  task automatic tx_reset_mark(output longint mark_cycle);
    longint from;
    real    place;
    @(negedge tx_clk);
    tx_reset_assert();
    from = tx_cycle;
    reg_write(TX_START_LEVEL, 32'd0);
    forever begin
      @(negedge tx_clk);
      place = (real'(now_ps()) + (real'(PERIOD_MARK_TX) + 0.5) * tx_period * 1000.0) / (CORE_PERIOD * 1000.0) + 0.5;
      if (tx_cycle - from >= 8 && place - $floor(place) >= 0.3 && place - $floor(place) <= 0.7) break;
    end
    tx_reset_release();
    watch_reset();
    mark_cycle = longint'($floor(place)) + 1;
  endtask

  // Cell W in the first core cycle whose acceptance sees P known, and cell X
  // six cycles later, with T moved forward between them so that X's step is
  // about ten blocks while X is readable as soon as W has left. With lead, a
  // cell comes six cycles ahead of W and keeps W's block 0 in the FIFO until
  // the output knows P.
  task automatic stale_cells(input longint mark_cycle, input bit lead, output longint w_cycle, output longint step);
    longint x_cycle;
    w_cycle = mark_cycle + 1;
    x_cycle = w_cycle + 6;
    if (lead) timed_cell(cycle_ps(w_cycle - 6), 6'd0);
    timed_cell(cycle_ps(w_cycle), 6'(lead));
    while (cycle < w_cycle + 2) @(negedge clk_core);
    tod_jump(longint'(10.0 * tx_period * 16.0 - 6.0 * 128.0 / 9.0));
    timed_cell(cycle_ps(x_cycle), 6'(lead) + 6'd1);
    grid_settle();
    step = longint'($signed(tod_at[x_cycle % RING] - tod_at[w_cycle % RING]));
  endtask

  // W's block 0 restarts the reference, so X's step would hold it to slot
  // n after W's block 0 where the output knew P as that block 0 left. W must
  // go out in its own core cycle, and its block 0 leave on the edge after
  // PERIOD_TAKEN_TX without lead and later with it.
  task automatic stale_judge(input string what, input bit lead, input longint w_cycle, input longint step);
    real p;
    real lag;
    real taken_ps;
    real age;
    int  w;
    int  held;
    p = tx_period * 16.0;
    lag = -p / 8.0;
    held = step_slot(what, real'(step), p, lag) - 7;
    if (held <= 0) fail($sformatf("%s: a step of %0d sixteenths would hold nothing", what, step));
    w = lead ? 1 : 0;
    if (watch_cells.size() < w + 2 || watch_cells[w].taken == 0) begin
      fail($sformatf("%s: %0d cells seen on egr_data, cell %0d never left", what, watch_cells.size(), w));
      return;
    end
    if (watch_cells[w].release_ps < cycle_ps(w_cycle + 1) - 100 || watch_cells[w].release_ps > cycle_ps(w_cycle + 1) + 100)
      fail($sformatf("%s: cell %0d was on egr_data at %0.3f ns, not in core cycle %0d", what, w,
                     real'(watch_cells[w].release_ps) / 1000.0, w_cycle));
    taken_ps = real'(tx_rise_ps) + (real'(PERIOD_TAKEN_TX) + 1.5) * tx_period * 1000.0;
    age = (real'(watch_cells[w].leave_ps) - real'(tx_rise_ps)) / (tx_period * 1000.0);
    note($sformatf("%s: block 0 of cell %0d taken %0.2f tx_clk cycles after tx_rst_n rose, step of cell %0d %0d sixteenths",
                   what, w, age, w + 1, step));
    if (!lead && real'(watch_cells[w].leave_ps) > taken_ps + 0.25 * tx_period * 1000.0)
      fail($sformatf("%s: block 0 of cell %0d left %0.2f tx_clk cycles after tx_rst_n rose, after the output knew P", what, w, age));
    if (lead && real'(watch_cells[w].leave_ps) < taken_ps + 0.75 * tx_period * 1000.0)
      fail($sformatf("%s: block 0 of cell %0d left %0.2f tx_clk cycles after tx_rst_n rose, before the output knew P", what, w, age));
    period_judge(what, w + 1, lead ? held : 0);
  endtask

  // P kept over a transmit reset. The lane passes each new P to the
  // transmit side by a toggle, which flips at the measures over 64, 128 and
  // 256 cycles after every reset. The first two resets come between the
  // second and third measures since the reset before, with the toggle at 0,
  // and the third one after the third measure, with the toggle at 1. A
  // block 0 that leaves before the output has P from a measure since the
  // reset lets the next step hold nothing. In the second case a lead cell
  // keeps W in the FIFO until the output knows P, and X's step then holds
  // it, which shows that W was accepted with P known.
  task automatic test_stale_period();
    longint p_ps;
    longint mark_cycle;
    longint w_cycle;
    longint step;
    string  what;
    tx_untracked = 1'b1;
    watch_on = 1'b1;
    p_ps = longint'(tx_period * 1000.0);
    core_reset(90);

    what = "first block 0 before the output knows P, toggle at 0";
    wait_until_ps(core_rise_ps + 200 * p_ps);
    tx_reset_mark(mark_cycle);
    stale_cells(mark_cycle, 1'b0, w_cycle, step);
    stale_judge(what, 1'b0, w_cycle, step);

    what = "the same cells behind a lead cell";
    wait_until_ps(tx_rise_ps + 200 * p_ps);
    tx_reset_mark(mark_cycle);
    stale_cells(mark_cycle, 1'b1, w_cycle, step);
    stale_judge(what, 1'b1, w_cycle, step);

    what = "first block 0 before the output knows P, toggle at 1";
    wait_until_ps(tx_rise_ps + 400 * p_ps);
    tx_reset_mark(mark_cycle);
    stale_cells(mark_cycle, 1'b0, w_cycle, step);
    stale_judge(what, 1'b0, w_cycle, step);
  endtask

  // ==========================================================================
  // Test: start_crossing
  // ==========================================================================

  // The write of TX_START_LEVEL from 16 to 12 reaches the transmit side bit
  // by bit, 100 ps apart and falling bits first, so that 0 stands on the
  // register net at a tx_clk edge. The core register is written under a
  // force of the old value, and the steps fall between two clk_core edges
  // at the given phase after the first, so that core flops never see them.
  localparam logic [5:0] CROSS_OLD = 6'd16;
  localparam logic [5:0] CROSS_NEW = 6'd12;
  localparam real        CROSS_STEP = 0.1;

  task automatic crossing_case(input real phase_low, input real phase_high, input longint old_latency, input longint new_latency);
    real        edge_ns;
    real        phase;
    int         released;
    int         needed;
    longint     latency;
    longint     reference;
    logic [5:0] value;
    string      what;
    what = $sformatf("TX_START_LEVEL %0d to %0d, bits 0.1 ns apart", CROSS_OLD, CROSS_NEW);
    tx_restart(int'(CROSS_OLD));
    wait_ns(60.0);
    start_force_value = CROSS_OLD;
    start_force_on = 1'b1;
    reg_write(TX_START_LEVEL, 32'(CROSS_NEW));
    wait_ns(20.0);

    do begin
      @(posedge tx_clk);
      edge_ns = $realtime + TX_PERIOD;
      phase = edge_ns - CROSS_STEP / 2.0 - CORE_PERIOD / 2.0;
      phase = phase - CORE_PERIOD * $floor(phase / CORE_PERIOD);
    end while (phase < phase_low || phase > phase_high);

    #(TX_PERIOD - CROSS_STEP / 2.0);
    value = CROSS_OLD;
    for (int b = 5; b >= 0; b--) if (CROSS_OLD[b] && !CROSS_NEW[b]) value[b] = 1'b0;
    start_force_value = value;
    for (int b = 5; b >= 0; b--) if (!CROSS_OLD[b] && CROSS_NEW[b]) begin
      #(CROSS_STEP);
      value[b] = 1'b1;
      start_force_value = value;
    end
    #(1.0);
    start_force_on = 1'b0;
    what = $sformatf("%s, the first at %0.3f ns after a clk_core edge", what, phase);

    wait_ns(200.0);
    if (watch_valid_ps != 0) begin
      fail($sformatf("%s: the output started at %0.3f ns with an empty FIFO, first block %h",
                     what, real'(watch_valid_ps) / 1000.0, watch_first_block));
      return;
    end
    grid_run(10, 6'd0, '0);
    if (watch_valid_ps == 0) begin
      fail($sformatf("%s: the output never started", what));
      return;
    end

    latency = first_latency(what);
    reference = (latency - new_latency <= SLACK_PS && new_latency - latency <= SLACK_PS) ? new_latency : old_latency;
    needed = (reference == new_latency) ? 2 : 3;
    released = 0;
    foreach (watch_cells[i]) if (watch_cells[i].release_ps < watch_valid_ps) released++;
    if (released < needed)
      fail($sformatf("%s: the output started with %0d cells released, %0d expected", what, released, needed));
    if (watch_first_block == FILLER_BLOCK) fail($sformatf("%s: the output started with a filler", what));
    watch_judge(what, reference);
    note($sformatf("%s: started at the level of %0d, latency %0.3f ns",
                   what, (reference == new_latency) ? CROSS_NEW : CROSS_OLD, real'(latency) / 1000.0));
  endtask

  task automatic test_start_crossing();
    longint old_latency;
    longint new_latency;
    if (!start_probe_bound) begin
      fail("tb/ctu_lane_start_probe.sv is not bound, so the start level net cannot be forced");
      return;
    end
    tx_untracked = 1'b1;
    watch_on = 1'b1;

    // latency of clean starts at both levels
    tx_restart(int'(CROSS_OLD));
    grid_run(10, 6'd0, '0);
    old_latency = first_latency("start at the old level");
    watch_judge("start at the old level", old_latency);
    tx_restart(int'(CROSS_NEW));
    grid_run(10, 6'd0, '0);
    new_latency = first_latency("start at the new level");
    watch_judge("start at the new level", new_latency);
    note($sformatf("latency %0.3f ns at start level %0d, %0.3f ns at %0d",
                   real'(old_latency) / 1000.0, CROSS_OLD, real'(new_latency) / 1000.0, CROSS_NEW));

    crossing_case(0.10, 0.25, old_latency, new_latency);
    crossing_case(0.27, 0.42, old_latency, new_latency);
    crossing_case(0.44, 0.58, old_latency, new_latency);
    drop_counts_expect("start level crossings", 0);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  // tx_clk runs at the far end's rate in the tests that build a far-end grid
  function automatic bit far_grid_test(string name);
    return name == "loss_walk" || name == "pause_walk" || name == "pause_bound" || name == "stall_overflow" ||
           name == "short_pauses" || name == "drop_loss" || name == "ontime_spread" || name == "ontime_losses" ||
           name == "rate_change" || name == "period_after_reset" || name == "step_load_wrap" || name == "long_step_lag" ||
           name == "stale_period";
  endfunction

  initial begin
    string run_name;
    string tests [$];
    int    from;
    if (!$value$plusargs("test=%s", run_name)) run_name = "basic";

    // A run may name several tests, separated by commas, each after the last
    // one's core reset
    from = 0;
    for (int i = 0; i <= run_name.len(); i++) begin
      if (i < run_name.len() && run_name.getc(i) != ",") continue;
      tests.push_back(run_name.substr(from, i - 1));
      from = i + 1;
    end
    test_name = tests[0];
    watchdog_ns = 0.0;
    foreach (tests[i]) begin
      case (tests[i])
        "basic", "status", "arrival_pause", "far_restart": watchdog_ns += 20000.0;
        "arrival_pairs":                                  watchdog_ns += 40000.0;
        "stall_age":                                      watchdog_ns += 60000.0;
        "registers":                                      watchdog_ns += 700000.0;
        "ingress", "egress":                              watchdog_ns += 60000.0;
        "servo":                                          watchdog_ns += 400000.0;
        "fifo":                                           watchdog_ns += 40000.0;
        "stall_overflow":                                 watchdog_ns += 60000.0;
        "resets":                                         watchdog_ns += 150000.0;
        "start_loss", "start_crossing":                   watchdog_ns += 30000.0;
        "loss_walk", "pause_walk", "pause_bound":         watchdog_ns += 30000.0;
        "short_pauses":                                   watchdog_ns += 30000.0;
        "drop_loss":                                      watchdog_ns += 60000.0;
        "ontime_spread":                                  watchdog_ns += 250000.0;
        "ontime_losses":                                  watchdog_ns += 80000.0;
        "rate_change":                                    watchdog_ns += 130000.0;
        "period_after_reset":                             watchdog_ns += 20000.0;
        "step_load_wrap":                                 watchdog_ns += 10000.0;
        "long_step_lag":                                  watchdog_ns += 10000.0;
        "stale_period":                                   watchdog_ns += 10000.0;
        default: begin
          $display("BENCH FAIL unknown test %s", tests[i]);
          $finish;
        end
      endcase
      if (far_grid_test(tests[i]) != far_grid_test(tests[0])) begin
        $display("BENCH FAIL %s: %s and %s need other tx_clk periods", run_name, tests[0], tests[i]);
        $finish;
      end
    end
    if (far_grid_test(tests[0])) tx_period = CLIENT_PERIOD;

    probe_idle();
    load_cell_cases();
    power_up();
    foreach (tests[i]) begin
      if (i > 0) begin
        core_reset(100);
        watch_overflows = 0;
        watch_gaps = 0;
      end
      test_name = tests[i];
      case (tests[i])
        "basic":          test_basic();
        "registers":      test_registers();
        "ingress":        test_ingress();
        "egress":         test_egress();
        "servo":          test_servo();
        "resets":         test_resets();
        "fifo":           test_fifo();
        "status":         test_status();
        "start_loss":     test_start_loss();
        "arrival_pause":  test_arrival_pause();
        "far_restart":    test_far_restart();
        "arrival_pairs":  test_arrival_pairs();
        "stall_age":      test_stall_age();
        "start_crossing": test_start_crossing();
        "loss_walk":      test_loss_walk();
        "pause_walk":     test_pause_walk();
        "pause_bound":    test_pause_bound();
        "stall_overflow": test_stall_overflow();
        "short_pauses":   test_short_pauses();
        "drop_loss":      test_drop_loss();
        "ontime_spread":  test_ontime_spread();
        "ontime_losses":  test_ontime_losses();
        "rate_change":    test_rate_change();
        "period_after_reset": test_period_after_reset();
        "step_load_wrap": test_step_load_wrap();
        "long_step_lag":  test_long_step_lag();
        "stale_period":   test_stale_period();
        default: ;
      endcase
    end
    cycles(50);
    note($sformatf("%0d data cells, %0d probe requests, %0d probe responses, %0d blocks out, %0d fillers; block 0 surely held in %0d slots and surely not held %0d times",
                   cells_matched, requests_seen, responses_seen, tx_data_blocks, tx_fillers, holds_sure, frees_sure));
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors", run_name, error_count);
    $finish;
  end

endmodule
