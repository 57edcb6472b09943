// Top level of the four-lane bunch-by-bunch observer.
module bbf_top (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        scan_en,
  input  logic        test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] scan_in,          // top chains 8 to 11 are stitched by the flow
  // verilator lint_on UNUSEDSIGNAL
  output logic [11:0] scan_out,
  input  logic        sample_clk,
  input  logic        sample_rst_n,
  input  logic        sample_valid,
  input  logic        sample_turn,
  input  logic [47:0] sample_data,
  output logic        kick_valid,
  output logic        kick_turn,
  output logic [63:0] kick_data
);

  // SCAN
  assign scan_out = '0;

  // RESETS
  logic core_rst_sync_n;
  logic sample_rst_sync_n;
  logic flush_core_n;
  logic hs_rst_n;

  bbf_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n)
  );

  bbf_reset_sync u_sample_reset (
    .clk       (sample_clk),
    .rst_n_in  (sample_rst_n && core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (sample_rst_sync_n)
  );

  bbf_reset_sync u_flush_reset (
    .clk       (core_clk),
    .rst_n_in  (sample_rst_n && core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (flush_core_n)
  );

  bbf_reset_sync u_handshake_reset (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n && core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (hs_rst_n)
  );

  // SAMPLE PATH
  logic        fifo_valid;
  logic        fifo_turn;
  logic [47:0] fifo_data;

  bbf_sample_fifo u_sample_fifo (
    .wr_clk    (sample_clk),
    .wr_rst_n  (sample_rst_sync_n),
    .in_valid  (sample_valid),
    .in_turn   (sample_turn),
    .in_data   (sample_data),
    .scan_en   (scan_en),
    .rd_clk    (core_clk),
    .rd_rst_n  (flush_core_n),
    .out_valid (fifo_valid),
    .out_turn  (fifo_turn),
    .out_data  (fifo_data)
  );

  logic        lanes_ready;
  logic [1:0]  turn_lane;
  logic        clear_drops;
  logic        clear_errors;
  logic        dealing;
  logic [15:0] drop_count;
  logic [15:0] marker_errors;
  logic [3:0]  smp_valid;
  logic [27:0] smp_bunch;
  logic [47:0] smp_data;
  logic        word_valid;
  logic        word_turn;
  logic [1:0]  word_rotation;

  bbf_distributor u_distributor (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .flush_n       (flush_core_n),
    .scan_en       (scan_en),
    .in_valid      (fifo_valid),
    .in_turn       (fifo_turn),
    .in_data       (fifo_data),
    .lanes_ready   (lanes_ready),
    .turn_lane     (turn_lane),
    .clear_drops   (clear_drops),
    .clear_errors  (clear_errors),
    .dealing       (dealing),
    .drop_count    (drop_count),
    .marker_errors (marker_errors),
    .smp_valid     (smp_valid),
    .smp_bunch     (smp_bunch),
    .smp_data      (smp_data),
    .word_valid    (word_valid),
    .word_turn     (word_turn),
    .word_rotation (word_rotation)
  );

  // LANES
  logic [3:0]   lane_ready;
  logic [3:0]   cfg_req;
  logic         cfg_we;
  logic [11:0]  cfg_addr;
  logic [31:0]  cfg_wdata;
  logic [3:0]   cfg_ack;
  logic [127:0] cfg_rdata;
  logic [3:0]   lane_kick_valid;
  logic [27:0]  lane_kick_bunch;
  logic [63:0]  lane_kick_data;
  logic [63:0]  lane_kick_innov;

  // Chains are stitched after placement, so the lane scan outputs stay open here.
  // verilator lint_off UNUSEDSIGNAL
  logic [7:0]   lane_scan_out;
  // verilator lint_on UNUSEDSIGNAL

  bbf_lane u_lane0 (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .ready      (lane_ready[0]),
    .smp_valid  (smp_valid[0]),
    .smp_bunch  (smp_bunch[6:0]),
    .smp_data   (smp_data[11:0]),
    .cfg_req    (cfg_req[0]),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack[0]),
    .cfg_rdata  (cfg_rdata[31:0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[1:0]),
    .scan_out   (lane_scan_out[1:0]),
    .kick_valid (lane_kick_valid[0]),
    .kick_bunch (lane_kick_bunch[6:0]),
    .kick_data  (lane_kick_data[15:0]),
    .kick_innov (lane_kick_innov[15:0])
  );

  bbf_lane u_lane1 (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .ready      (lane_ready[1]),
    .smp_valid  (smp_valid[1]),
    .smp_bunch  (smp_bunch[13:7]),
    .smp_data   (smp_data[23:12]),
    .cfg_req    (cfg_req[1]),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack[1]),
    .cfg_rdata  (cfg_rdata[63:32]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[3:2]),
    .scan_out   (lane_scan_out[3:2]),
    .kick_valid (lane_kick_valid[1]),
    .kick_bunch (lane_kick_bunch[13:7]),
    .kick_data  (lane_kick_data[31:16]),
    .kick_innov (lane_kick_innov[31:16])
  );

  bbf_lane u_lane2 (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .ready      (lane_ready[2]),
    .smp_valid  (smp_valid[2]),
    .smp_bunch  (smp_bunch[20:14]),
    .smp_data   (smp_data[35:24]),
    .cfg_req    (cfg_req[2]),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack[2]),
    .cfg_rdata  (cfg_rdata[95:64]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[5:4]),
    .scan_out   (lane_scan_out[5:4]),
    .kick_valid (lane_kick_valid[2]),
    .kick_bunch (lane_kick_bunch[20:14]),
    .kick_data  (lane_kick_data[47:32]),
    .kick_innov (lane_kick_innov[47:32])
  );

  bbf_lane u_lane3 (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .ready      (lane_ready[3]),
    .smp_valid  (smp_valid[3]),
    .smp_bunch  (smp_bunch[27:21]),
    .smp_data   (smp_data[47:36]),
    .cfg_req    (cfg_req[3]),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack[3]),
    .cfg_rdata  (cfg_rdata[127:96]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[7:6]),
    .scan_out   (lane_scan_out[7:6]),
    .kick_valid (lane_kick_valid[3]),
    .kick_bunch (lane_kick_bunch[27:21]),
    .kick_data  (lane_kick_data[63:48]),
    .kick_innov (lane_kick_innov[63:48])
  );

  // KICK PATH
  logic        mask_we;
  logic [3:0]  mask_index;
  logic [31:0] mask_wdata;
  logic [31:0] mask_rdata;
  logic [8:0]  capture_bunch;
  logic        capture_valid;
  logic [31:0] capture_data;
  logic        merge_valid;
  logic        merge_turn;
  logic [63:0] merge_data;

  bbf_kick_merge u_kick_merge (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .flush_n       (flush_core_n),
    .scan_en       (scan_en),
    .kick_valid    (lane_kick_valid),
    .kick_bunch    (lane_kick_bunch),
    .kick_data     (lane_kick_data),
    .kick_innov    (lane_kick_innov),
    .word_valid    (word_valid),
    .word_turn     (word_turn),
    .word_rotation (word_rotation),
    .mask_we       (mask_we),
    .mask_index    (mask_index),
    .mask_wdata    (mask_wdata),
    .mask_rdata    (mask_rdata),
    .capture_bunch (capture_bunch),
    .capture_valid (capture_valid),
    .capture_data  (capture_data),
    .out_valid     (merge_valid),
    .out_turn      (merge_turn),
    .out_data      (merge_data)
  );

  bbf_kick_fifo u_kick_fifo (
    .wr_clk     (core_clk),
    .wr_rst_n   (flush_core_n),
    .in_valid   (merge_valid),
    .in_turn    (merge_turn),
    .in_data    (merge_data),
    .scan_en    (scan_en),
    .rd_clk     (sample_clk),
    .rd_rst_n   (sample_rst_sync_n),
    .kick_valid (kick_valid),
    .kick_turn  (kick_turn),
    .kick_data  (kick_data)
  );

  // CAPTURE
  logic        capture_enable;
  logic        capture_restart;
  logic        capture_completing;
  logic        capture_read;
  logic [8:0]  capture_address;
  logic        capture_ack;
  logic [31:0] capture_rdata;
  logic [7:0]  capture_index;
  logic        capture_active;
  logic [15:0] capture_completed;

  bbf_capture u_capture (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .enable        (capture_enable),
    .restart       (capture_restart),
    .in_valid      (capture_valid),
    .in_data       (capture_data),
    .read_request  (capture_read),
    .read_address  (capture_address),
    .read_ack      (capture_ack),
    .read_data     (capture_rdata),
    .write_index   (capture_index),
    .active_buffer (capture_active),
    .completed     (capture_completed),
    .completing    (capture_completing)
  );

  // REGISTERS
  logic        bus_req;
  logic        bus_we;
  logic [15:0] bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_ack;
  logic [31:0] bus_rdata;

  bbf_reg_port u_reg_port (
    .reg_clk    (reg_clk),
    .hs_rst_n   (hs_rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_sync_n),
    .scan_en    (scan_en),
    .bus_req    (bus_req),
    .bus_we     (bus_we),
    .bus_addr   (bus_addr),
    .bus_wdata  (bus_wdata),
    .bus_ack    (bus_ack),
    .bus_rdata  (bus_rdata)
  );

  bbf_regs u_regs (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .bus_req           (bus_req),
    .bus_we            (bus_we),
    .bus_addr          (bus_addr),
    .bus_wdata         (bus_wdata),
    .bus_ack           (bus_ack),
    .bus_rdata         (bus_rdata),
    .lane_ready        (lane_ready),
    .lanes_ready       (lanes_ready),
    .cfg_req           (cfg_req),
    .cfg_we            (cfg_we),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_ack           (cfg_ack),
    .cfg_rdata         (cfg_rdata),
    .turn_lane         (turn_lane),
    .clear_drops       (clear_drops),
    .clear_errors      (clear_errors),
    .dealing           (dealing),
    .drop_count        (drop_count),
    .marker_errors     (marker_errors),
    .capture_bunch     (capture_bunch),
    .capture_enable    (capture_enable),
    .capture_restart   (capture_restart),
    .capture_completing (capture_completing),
    .capture_index     (capture_index),
    .capture_active    (capture_active),
    .capture_completed (capture_completed),
    .capture_read      (capture_read),
    .capture_address   (capture_address),
    .capture_ack       (capture_ack),
    .capture_rdata     (capture_rdata),
    .mask_we           (mask_we),
    .mask_index        (mask_index),
    .mask_wdata        (mask_wdata),
    .mask_rdata        (mask_rdata)
  );

endmodule
