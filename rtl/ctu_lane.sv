// ============================================================================
// ctu_lane.sv
// Lane partition: client ingress, egress and servo
// ============================================================================

module ctu_lane #(
  parameter int INGRESS_CELLS = 3
) (
  // Clocks and resets
  input  logic         clk_core,
  input  logic         rx_clk,
  input  logic         tx_clk,
  input  logic         core_rst_n,
  input  logic         rx_rst_n,
  input  logic         tx_rst_n,

  // Test
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_mode,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [2:0]   scan_out,

  // Client PCS, receive
  input  logic         pcs_rx_valid,
  input  logic [65:0]  pcs_rx_block,

  // Client PCS, transmit
  input  logic         pcs_tx_ready,
  output logic         pcs_tx_valid,
  output logic [65:0]  pcs_tx_block,

  // Cells to the ingress arbiter
  output logic         ing_avail,
  input  logic         ing_grant,
  output logic [127:0] ing_data,

  // Released cells from the playout buffer
  input  logic         egr_valid,
  input  logic         egr_first,
  input  logic [127:0] egr_data,

  // Probe cells from the fabric receive port
  input  logic         prb_valid,
  input  logic         prb_response,
  input  logic [7:0]   prb_id,
  input  logic [39:0]  prb_t1,
  input  logic [39:0]  prb_t2,
  input  logic [39:0]  prb_t3,
  input  logic [39:0]  prb_t4,

  // Register access
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [5:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_rvalid,
  output logic [31:0]  cfg_rdata,

  // Time of day and playout offset
  input  logic [39:0]  tod_time,
  output logic [39:0]  ofs_value
);

  // ------------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------------
  // Also the asynchronous input of the rx and tx reset synchronizers
  /* verilator lint_off SYNCASYNCNET */
  logic core_reset_n;
  /* verilator lint_on SYNCASYNCNET */
  logic pin_reset_n;
  logic rx_reset_sync_n;
  logic rx_reset_n;
  logic rx_core_reset_n;
  logic tx_reset_sync_n;
  logic tx_core_reset_n;
  logic tx_reset_n;

  // Core reset pin register, and the unit stage for the pin registers
  always_ff @(posedge clk_core) begin
    core_reset_n <= core_rst_n;
  end

  always_ff @(posedge clk_core) begin
    pin_reset_n <= core_reset_n;
  end

  // Receive packer
  ctu_reset_sync u_rx_reset_sync (
    .clk       (rx_clk),
    .rst_in_n  (rx_rst_n),
    .rst_out_n (rx_reset_sync_n)
  );

  always_ff @(posedge rx_clk) begin
    rx_reset_n <= rx_reset_sync_n;
  end

  // The ingress buffer's write side and the sequence follow the core reset
  // alone, so an rx reset keeps the cells already written
  ctu_reset_sync u_rx_core_reset_sync (
    .clk       (rx_clk),
    .rst_in_n  (core_reset_n),
    .rst_out_n (rx_core_reset_n)
  );

  // Transmit side, stopped by either reset
  ctu_reset_sync u_tx_reset_sync (
    .clk       (tx_clk),
    .rst_in_n  (tx_rst_n),
    .rst_out_n (tx_reset_sync_n)
  );

  ctu_reset_sync u_tx_core_reset_sync (
    .clk       (tx_clk),
    .rst_in_n  (core_reset_n),
    .rst_out_n (tx_core_reset_n)
  );

  always_ff @(posedge tx_clk) begin
    tx_reset_n <= tx_reset_sync_n && tx_core_reset_n;
  end

  // ------------------------------------------------------------------------
  // Core input pin registers
  // ------------------------------------------------------------------------
  logic         grant_q;
  logic         egr_valid_q;
  logic         egr_first_q;
  logic [127:0] egr_data_q;
  logic         prb_valid_q;
  logic         prb_response_q;
  logic [7:0]   prb_id_q;
  logic [39:0]  prb_t1_q;
  logic [39:0]  prb_t2_q;
  logic [39:0]  prb_t3_q;
  logic [39:0]  prb_t4_q;
  logic         cfg_valid_q;
  logic         cfg_write_q;
  logic [5:0]   cfg_addr_q;
  logic [31:0]  cfg_wdata_q;
  logic [39:0]  tod_q;

  always_ff @(posedge clk_core) begin
    if (!pin_reset_n) begin
      grant_q     <= 1'b0;
      egr_valid_q <= 1'b0;
      egr_first_q <= 1'b0;
      prb_valid_q <= 1'b0;
      cfg_valid_q <= 1'b0;
    end else begin
      grant_q     <= ing_grant;
      egr_valid_q <= egr_valid;
      egr_first_q <= egr_first;
      prb_valid_q <= prb_valid;
      cfg_valid_q <= cfg_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    egr_data_q     <= egr_data;
    prb_response_q <= prb_response;
    prb_id_q       <= prb_id;
    prb_t1_q       <= prb_t1;
    prb_t2_q       <= prb_t2;
    prb_t3_q       <= prb_t3;
    prb_t4_q       <= prb_t4;
    cfg_write_q    <= cfg_write;
    cfg_addr_q     <= cfg_addr;
    cfg_wdata_q    <= cfg_wdata;
    tod_q          <= tod_time;
  end

  // ------------------------------------------------------------------------
  // Ingress
  // ------------------------------------------------------------------------
  logic                     cell_done;
  logic [447:0]             cell_payload;
  logic [13:0]              cell_sync;
  logic                     cell_drop;
  logic                     cell_held;
  logic [INGRESS_CELLS-1:0] held_slot;
  logic [INGRESS_CELLS-1:0] read_slot;
  logic [467:0]             read_entry;
  logic                     read_done;
  logic                     ingress_drop;

  lane_rx_pack u_rx_pack (
    .clk          (rx_clk),
    .rst_n        (rx_reset_n),
    .scan_en      (scan_en),
    .pcs_rx_valid (pcs_rx_valid),
    .pcs_rx_block (pcs_rx_block),
    .cell_done    (cell_done),
    .cell_payload (cell_payload),
    .cell_sync    (cell_sync)
  );

  lane_ingress_buffer #(
    .INGRESS_CELLS (INGRESS_CELLS)
  ) u_ingress_buffer (
    .rx_clk       (rx_clk),
    .rx_rst_n     (rx_core_reset_n),
    .scan_en      (scan_en),
    .cell_done    (cell_done),
    .cell_payload (cell_payload),
    .cell_sync    (cell_sync),
    .cell_drop    (cell_drop),
    .clk          (clk_core),
    .rst_n        (core_reset_n),
    .cell_held    (cell_held),
    .held_slot    (held_slot),
    .read_slot    (read_slot),
    .read_entry   (read_entry),
    .read_done    (read_done)
  );

  lane_event_sync u_drop_sync (
    .source_clk   (rx_clk),
    .source_rst_n (rx_core_reset_n),
    .source_pulse (cell_drop),
    .clk          (clk_core),
    .rst_n        (core_reset_n),
    .pulse        (ingress_drop)
  );

  // ------------------------------------------------------------------------
  // Cells to the arbiter
  // ------------------------------------------------------------------------
  logic         req_queued;
  logic         rsp_queued;
  logic         req_waiting;
  logic         rsp_waiting;
  logic [7:0]   req_id;
  logic [7:0]   rsp_id;
  logic [39:0]  rsp_t1;
  logic [39:0]  rsp_t2;
  logic         req_sent;
  logic         rsp_sent;
  logic         avail;
  logic [127:0] beat;
  logic         beat_live;

  lane_cell_tx #(
    .INGRESS_CELLS (INGRESS_CELLS)
  ) u_cell_tx (
    .clk         (clk_core),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .tod         (tod_q),
    .cell_held   (cell_held),
    .held_slot   (held_slot),
    .read_slot   (read_slot),
    .read_entry  (read_entry),
    .read_done   (read_done),
    .req_queued  (req_queued),
    .rsp_queued  (rsp_queued),
    .req_waiting (req_waiting),
    .rsp_waiting (rsp_waiting),
    .req_id      (req_id),
    .rsp_id      (rsp_id),
    .rsp_t1      (rsp_t1),
    .rsp_t2      (rsp_t2),
    .req_sent    (req_sent),
    .rsp_sent    (rsp_sent),
    .grant       (grant_q),
    .avail       (avail),
    .beat        (beat),
    .beat_live   (beat_live)
  );

  // ------------------------------------------------------------------------
  // Servo and registers
  // ------------------------------------------------------------------------
  logic        servo_enable;
  logic [23:0] probe_interval;
  logic [31:0] latency;
  logic [15:0] slew_step;
  logic [5:0]  tx_start_level;
  logic [39:0] servo_offset;
  logic [39:0] path_delay;
  logic [39:0] offset_term;
  logic        probe_drop;
  logic        reg_rvalid;
  logic [31:0] reg_rdata;
  logic        tx_overflow;
  logic        underrun;
  logic        seq_gap;

  lane_servo u_servo (
    .clk            (clk_core),
    .rst_n          (core_reset_n),
    .tod            (tod_q),
    .servo_enable   (servo_enable),
    .probe_interval (probe_interval),
    .latency        (latency),
    .slew_step      (slew_step),
    .prb_valid      (prb_valid_q),
    .prb_response   (prb_response_q),
    .prb_id         (prb_id_q),
    .prb_t1         (prb_t1_q),
    .prb_t2         (prb_t2_q),
    .prb_t3         (prb_t3_q),
    .prb_t4         (prb_t4_q),
    .req_queued     (req_queued),
    .rsp_queued     (rsp_queued),
    .req_waiting    (req_waiting),
    .rsp_waiting    (rsp_waiting),
    .req_id         (req_id),
    .rsp_id         (rsp_id),
    .rsp_t1         (rsp_t1),
    .rsp_t2         (rsp_t2),
    .req_sent       (req_sent),
    .rsp_sent       (rsp_sent),
    .ofs_value      (servo_offset),
    .path_delay     (path_delay),
    .offset_term    (offset_term),
    .probe_drop     (probe_drop)
  );

  lane_regs u_regs (
    .clk            (clk_core),
    .rst_n          (core_reset_n),
    .cfg_valid      (cfg_valid_q),
    .cfg_write      (cfg_write_q),
    .cfg_addr       (cfg_addr_q),
    .cfg_wdata      (cfg_wdata_q),
    .cfg_rvalid     (reg_rvalid),
    .cfg_rdata      (reg_rdata),
    .servo_enable   (servo_enable),
    .probe_interval (probe_interval),
    .latency        (latency),
    .slew_step      (slew_step),
    .tx_start_level (tx_start_level),
    .ingress_drop   (ingress_drop),
    .tx_overflow    (tx_overflow),
    .underrun       (underrun),
    .seq_gap        (seq_gap),
    .probe_drop     (probe_drop),
    .path_delay     (path_delay),
    .ofs_value      (servo_offset),
    .offset_term    (offset_term)
  );

  // ------------------------------------------------------------------------
  // Egress
  // ------------------------------------------------------------------------
  logic        cell_fits;
  logic        read_reset;
  logic        cell_reserve;
  logic        write_low;
  logic        write_high;
  logic [72:0] entry_low;
  logic [72:0] entry_high;
  logic        head_valid;
  logic [72:0] head_entry;
  logic [15:0] cell_info;
  logic [15:0] head_info;
  logic        period_valid;
  logic [9:0]  cell_time;
  logic [14:0] tx_period;
  logic [5:0]  level;
  logic        pop;
  logic        underrun_tx;

  lane_tx_unpack u_tx_unpack (
    .clk          (clk_core),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .egr_valid    (egr_valid_q),
    .egr_first    (egr_first_q),
    .egr_data     (egr_data_q),
    .cell_fits    (cell_fits),
    .read_reset   (read_reset),
    .cell_reserve (cell_reserve),
    .write_low    (write_low),
    .write_high   (write_high),
    .entry_low    (entry_low),
    .entry_high   (entry_high),
    .cell_info    (cell_info),
    .tod          (tod_q[15:0]),
    .period_valid (period_valid),
    .cell_time    (cell_time),
    .tx_overflow  (tx_overflow),
    .seq_gap      (seq_gap)
  );

  lane_tx_fifo u_tx_fifo (
    .clk          (clk_core),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .cell_reserve (cell_reserve),
    .cell_fits    (cell_fits),
    .read_reset   (read_reset),
    .write_low    (write_low),
    .write_high   (write_high),
    .entry_low    (entry_low),
    .entry_high   (entry_high),
    .cell_info    (cell_info),
    .tx_clk       (tx_clk),
    .tx_rst_n     (tx_reset_n),
    .head_valid   (head_valid),
    .head_entry   (head_entry),
    .head_info    (head_info),
    .level        (level),
    .pop          (pop)
  );

  lane_tx_period u_tx_period (
    .tx_clk        (tx_clk),
    .tx_core_rst_n (tx_core_reset_n),
    .tx_rst_n      (tx_reset_n),
    .tx_period     (tx_period),
    .clk           (clk_core),
    .rst_n         (core_reset_n),
    .read_reset    (read_reset),
    .period_valid  (period_valid),
    .cell_time     (cell_time)
  );

  // The transmit copy resets with the core, to the register's reset value,
  // and keeps its value across a transmit reset
  logic [5:0] start_level_tx;

  lane_value_sync #(
    .WIDTH       (6),
    .RESET_VALUE (6'd16)
  ) u_start_level_sync (
    .source_clk   (clk_core),
    .source_rst_n (core_reset_n),
    .source_value (tx_start_level),
    .clk          (tx_clk),
    .rst_n        (tx_core_reset_n),
    .value        (start_level_tx)
  );

  lane_tx_out u_tx_out (
    .clk          (tx_clk),
    .rst_n        (tx_reset_n),
    .start_level  (start_level_tx),
    .period       (tx_period),
    .head_valid   (head_valid),
    .head_entry   (head_entry),
    .head_info    (head_info),
    .level        (level),
    .pop          (pop),
    .pcs_tx_ready (pcs_tx_ready),
    .pcs_tx_valid (pcs_tx_valid),
    .pcs_tx_block (pcs_tx_block),
    .underrun     (underrun_tx)
  );

  // A transmit reset alone leaves the toggle as it is, so it raises no event
  lane_event_sync u_underrun_sync (
    .source_clk   (tx_clk),
    .source_rst_n (tx_core_reset_n),
    .source_pulse (underrun_tx),
    .clk          (clk_core),
    .rst_n        (core_reset_n),
    .pulse        (underrun)
  );

  // ------------------------------------------------------------------------
  // Core output pin registers
  // ------------------------------------------------------------------------
  logic ing_data_live;
  logic ing_data_clk;

  always_ff @(posedge clk_core) begin
    if (!pin_reset_n) begin
      ing_avail     <= 1'b0;
      ing_data_live <= 1'b0;
      cfg_rvalid    <= 1'b0;
    end else begin
      ing_avail     <= avail;
      ing_data_live <= beat_live;
      cfg_rvalid    <= reg_rvalid;
    end
  end

  always_ff @(posedge clk_core) begin
    cfg_rdata <= reg_rdata;
    ofs_value <= servo_offset;
  end

  ctu_clock_gate u_ing_data_gate (
    .clk         (clk_core),
    .enable      (beat_live || ing_data_live || !pin_reset_n),
    .test_enable (scan_en),
    .gated_clk   (ing_data_clk)
  );

  // No reset on the data. The gate runs during reset, and the beat register
  // behind it clears, so ing_data is 0 two cycles into a core reset.
  always_ff @(posedge ing_data_clk) begin
    ing_data <= beat;
  end

  // ------------------------------------------------------------------------
  // Test
  // ------------------------------------------------------------------------
  // Chains are stitched by the flow
  assign scan_out = 3'b000;

endmodule
