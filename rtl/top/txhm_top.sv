// Meiningen-TXHM top

module txhm_top (
  input  logic        clk_core,
  input  logic        clk_smp,
  input  logic        pclk,
  input  logic        rst_core_n,
  input  logic        rst_smp_n,
  input  logic        rst_apb_n,
  input  logic        smp_tvalid,
  input  logic [63:0] smp_tdata,
  input  logic [7:0]  smp_tuser,
  output logic [5:0]  sw_sel,
  output logic        sw_strobe,
  output logic        res_valid,
  output logic [63:0] res_data,
  input  logic        res_ready,
  output logic        res_alarm,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [39:0] scan_in,
  output logic [39:0] scan_out
);

  // Clocks and resets
  logic              smp_clock;
  logic              apb_clock;
  logic              clk_div4;
  logic              period_last;
  logic              core_sync_n;
  logic              core_rst_n;
  logic              divider_rst_n;
  logic              capture_core_rst_n;
  logic              capture_smp_rst_n;
  logic              bridge_core_rst_n;
  logic              apb_rst_n;
  logic              bridge_apb_rst_n;

  // Partition ports
  logic [3:0]        chan_rst_n;
  logic [3:0]        chan_elem_start;
  logic [3:0][3:0]   chan_elem_index;
  logic [3:0]        chan_wb_ready;
  logic [3:0][7:0]   chan_mu_shift;
  logic [3:0]        chan_elem_busy;
  logic [3:0]        chan_cap_rd_en;
  logic [3:0][7:0]   chan_cap_rd_addr;
  logic [3:0]        chan_wb_valid;
  logic [3:0]        chan_wb_last;
  logic [3:0][63:0]  chan_wb_data;
  logic [3:0][63:0]  cap_ref_rdata;
  logic [3:0][63:0]  cap_obs_rdata;
  logic [3:0]        elem_busy;
  logic [3:0]        wb_valid;
  logic [3:0]        wb_last;
  logic [3:0][63:0]  wb_data;

  // Capture path
  logic              fifo_write;
  logic [63:0]       fifo_wdata;
  logic              fifo_full;
  logic              fifo_read;
  logic [63:0]       fifo_rdata;
  logic              fifo_empty;
  logic              ack_toggle;
  logic              ack_failed;
  logic              request_toggle;
  logic [5:0]        request_element;
  logic              writer_arm;
  logic [1:0]        writer_partition;
  logic              writer_flush;
  logic              writer_done;
  logic [3:0]        writer_write;
  logic [7:0]        writer_addr;
  logic [63:0]       writer_ref;
  logic [63:0]       writer_obs;
  logic [3:0]        chan_owner;
  logic [3:0]        cap_enable;
  logic [3:0]        cap_write;
  logic [3:0][7:0]   cap_addr;

  // Scheduling and write-back
  logic [3:0]        elem_start;
  logic [3:0]        elem_index;
  logic [3:0]        wb_ready;
  logic              fail_valid;
  logic [5:0]        fail_element;
  logic              fail_taken;
  logic              capture_busy;
  logic              state_write;
  logic [5:0]        state_waddr;
  logic [255:0]      state_wdata;
  logic [3:0]        trend_write;
  logic [7:0]        trend_waddr;
  logic [127:0]      trend_wdata;
  logic [63:0][4:0]  counts;
  logic              record_done;
  logic [5:0]        record_element;
  logic              capture_failed;
  logic              cycles_valid;
  logic [31:0]       cycles_value;

  // Neighbor test
  logic              cmd_valid;
  logic [5:0]        cmd_element;
  logic [4:0]        cmd_count;
  logic [3:0]        cmd_neighbors;
  logic              cmd_take;
  logic              test_read_request;
  logic [1:0]        test_read_bank;
  logic [7:0]        test_read_addr;
  logic              test_read_valid;
  logic [15:0]       test_read_gain;
  logic [15:0]       test_threshold;
  logic              test_mark;
  logic [5:0]        test_mark_element;
  logic [63:0]       test_flags;
  logic [3:0]        test_trend_request;
  logic [7:0]        test_trend_addr;
  logic [3:0]        test_trend_grant;
  logic              result_mark;
  logic [5:0]        result_element;
  logic [63:0]       flags;
  logic              alarm;

  // Results and registers
  logic              results_request;
  logic [5:0]        results_addr;
  logic              results_grant;
  logic              beat_valid;
  logic [63:0]       beat_data;
  logic              beat_ready;
  logic [1:0]        drops;
  logic              apb_request_toggle;
  logic [9:0]        apb_request_addr;
  logic              apb_request_write;
  logic [31:0]       apb_request_wdata;
  logic              apb_ack_toggle;
  logic [31:0]       apb_ack_rdata;
  logic              apb_ack_error;
  logic              run;
  logic [63:0]       elem_mask;
  logic [7:0]        mu_shift;
  logic [15:0]       threshold;
  logic              apb_state_request;
  logic [5:0]        apb_state_addr;
  logic              apb_state_grant;
  logic [3:0]        apb_trend_request;
  logic [7:0]        apb_trend_addr;
  logic [3:0]        apb_trend_grant;

  // SRAM ports
  logic              state_enable;
  logic              state_sram_write;
  logic [5:0]        state_sram_addr;
  logic [255:0]      state_rdata;
  logic [3:0]        trend_enable;
  logic [3:0]        trend_sram_write;
  logic [3:0][7:0]   trend_sram_addr;
  logic [3:0][127:0] trend_rdata;

  logic              unused_inputs;

  // Chains are stitched after synthesis
  assign scan_out[39:32] = 8'd0;
  assign unused_inputs = ^{scan_in[39:32], smp_tuser[7]};

  // Test clock muxes
  txhm_clk_mux u_smp_clock_mux (
    .clk_func    (clk_smp),
    .clk_test    (clk_core),
    .test_select (scan_mode),
    .clk_out     (smp_clock)
  );

  txhm_clk_mux u_apb_clock_mux (
    .clk_func    (pclk),
    .clk_test    (clk_core),
    .test_select (scan_mode),
    .clk_out     (apb_clock)
  );

  // Resets
  txhm_top_resets u_resets (
    .clk_core           (clk_core),
    .clk_smp            (smp_clock),
    .pclk               (apb_clock),
    .rst_core_n         (rst_core_n),
    .rst_smp_n          (rst_smp_n),
    .rst_apb_n          (rst_apb_n),
    .period_last        (period_last),
    .core_sync_n        (core_sync_n),
    .core_rst_n         (core_rst_n),
    .divider_rst_n      (divider_rst_n),
    .capture_core_rst_n (capture_core_rst_n),
    .capture_smp_rst_n  (capture_smp_rst_n),
    .bridge_core_rst_n  (bridge_core_rst_n),
    .apb_rst_n          (apb_rst_n),
    .bridge_apb_rst_n   (bridge_apb_rst_n)
  );

  // Divider
  txhm_top_divider u_divider (
    .clk_core    (clk_core),
    .rst_n       (divider_rst_n),
    .scan_mode   (scan_mode),
    .clk_div4    (clk_div4),
    .period_last (period_last)
  );

  // Sample side
  txhm_switch_control u_switch (
    .clk_smp         (smp_clock),
    .rst_n           (capture_smp_rst_n),
    .request_toggle  (request_toggle),
    .request_element (request_element),
    .sw_sel          (sw_sel),
    .sw_strobe       (sw_strobe)
  );

  txhm_sample_receiver u_receiver (
    .clk_smp    (smp_clock),
    .rst_n      (capture_smp_rst_n),
    .smp_tvalid (smp_tvalid),
    .smp_tdata  (smp_tdata),
    .smp_tuser  (smp_tuser[6:0]),
    .sw_strobe  (sw_strobe),
    .sw_sel     (sw_sel),
    .fifo_full  (fifo_full),
    .fifo_write (fifo_write),
    .fifo_data  (fifo_wdata),
    .ack_toggle (ack_toggle),
    .ack_failed (ack_failed)
  );

  txhm_capture_fifo u_fifo (
    .clk_smp     (smp_clock),
    .write_rst_n (capture_smp_rst_n),
    .write       (fifo_write),
    .write_data  (fifo_wdata),
    .full        (fifo_full),
    .clk_core    (clk_core),
    .read_rst_n  (capture_core_rst_n),
    .read        (fifo_read),
    .read_data   (fifo_rdata),
    .empty       (fifo_empty)
  );

  // Capture writer and scheduler
  txhm_capture_writer u_writer (
    .clk_core      (clk_core),
    .rst_n         (capture_core_rst_n),
    .arm           (writer_arm),
    .arm_partition (writer_partition),
    .flush         (writer_flush),
    .fifo_empty    (fifo_empty),
    .fifo_data     (fifo_rdata),
    .fifo_read     (fifo_read),
    .done          (writer_done),
    .write_enable  (writer_write),
    .write_addr    (writer_addr),
    .write_ref     (writer_ref),
    .write_obs     (writer_obs)
  );

  txhm_scheduler u_scheduler (
    .clk_core         (clk_core),
    .rst_n            (core_rst_n),
    .capture_rst_n    (capture_core_rst_n),
    .run              (run),
    .elem_mask        (elem_mask),
    .chan_busy        (elem_busy),
    .request_toggle   (request_toggle),
    .request_element  (request_element),
    .ack_toggle       (ack_toggle),
    .ack_failed       (ack_failed),
    .writer_arm       (writer_arm),
    .writer_partition (writer_partition),
    .writer_flush     (writer_flush),
    .writer_done      (writer_done),
    .fifo_empty       (fifo_empty),
    .elem_start       (elem_start),
    .elem_index       (elem_index),
    .chan_owner       (chan_owner),
    .fail_valid       (fail_valid),
    .fail_element     (fail_element),
    .fail_taken       (fail_taken),
    .capture_busy     (capture_busy)
  );

  // Partition boundary registers and capture pair muxes
  for (genvar p = 0; p < 4; p++) begin : g_part
    txhm_top_chan_port u_port (
      .clk_core        (clk_core),
      .core_sync_n     (core_sync_n),
      .rst_n           (core_rst_n),
      .elem_start      (elem_start[p]),
      .elem_index      (elem_index),
      .wb_ready        (wb_ready[p]),
      .mu_shift        (mu_shift),
      .chan_rst_n      (chan_rst_n[p]),
      .chan_elem_start (chan_elem_start[p]),
      .chan_elem_index (chan_elem_index[p]),
      .chan_wb_ready   (chan_wb_ready[p]),
      .chan_mu_shift   (chan_mu_shift[p]),
      .chan_elem_busy  (chan_elem_busy[p]),
      .chan_wb_valid   (chan_wb_valid[p]),
      .chan_wb_last    (chan_wb_last[p]),
      .chan_wb_data    (chan_wb_data[p]),
      .elem_busy       (elem_busy[p]),
      .wb_valid        (wb_valid[p]),
      .wb_last         (wb_last[p]),
      .wb_data         (wb_data[p])
    );

    txhm_capture_mux u_cap_mux (
      .chan_owner   (chan_owner[p]),
      .chan_read    (chan_cap_rd_en[p]),
      .chan_addr    (chan_cap_rd_addr[p]),
      .writer_write (writer_write[p]),
      .writer_addr  (writer_addr),
      .sram_enable  (cap_enable[p]),
      .sram_write   (cap_write[p]),
      .sram_addr    (cap_addr[p])
    );
  end

  // Partitions
  txhm_chan u_chan0 (
    .clk_core      (clk_core),
    .rst_n         (chan_rst_n[0]),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:0]),
    .scan_out      (scan_out[7:0]),
    .elem_start    (chan_elem_start[0]),
    .elem_index    (chan_elem_index[0]),
    .elem_busy     (chan_elem_busy[0]),
    .cap_rd_en     (chan_cap_rd_en[0]),
    .cap_rd_addr   (chan_cap_rd_addr[0]),
    .cap_ref_rdata (cap_ref_rdata[0]),
    .cap_obs_rdata (cap_obs_rdata[0]),
    .wb_valid      (chan_wb_valid[0]),
    .wb_last       (chan_wb_last[0]),
    .wb_data       (chan_wb_data[0]),
    .wb_ready      (chan_wb_ready[0]),
    .cfg_part_id   (2'd0),
    .cfg_mu_shift  (chan_mu_shift[0])
  );

  txhm_chan u_chan1 (
    .clk_core      (clk_core),
    .rst_n         (chan_rst_n[1]),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:8]),
    .scan_out      (scan_out[15:8]),
    .elem_start    (chan_elem_start[1]),
    .elem_index    (chan_elem_index[1]),
    .elem_busy     (chan_elem_busy[1]),
    .cap_rd_en     (chan_cap_rd_en[1]),
    .cap_rd_addr   (chan_cap_rd_addr[1]),
    .cap_ref_rdata (cap_ref_rdata[1]),
    .cap_obs_rdata (cap_obs_rdata[1]),
    .wb_valid      (chan_wb_valid[1]),
    .wb_last       (chan_wb_last[1]),
    .wb_data       (chan_wb_data[1]),
    .wb_ready      (chan_wb_ready[1]),
    .cfg_part_id   (2'd1),
    .cfg_mu_shift  (chan_mu_shift[1])
  );

  txhm_chan u_chan2 (
    .clk_core      (clk_core),
    .rst_n         (chan_rst_n[2]),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[23:16]),
    .scan_out      (scan_out[23:16]),
    .elem_start    (chan_elem_start[2]),
    .elem_index    (chan_elem_index[2]),
    .elem_busy     (chan_elem_busy[2]),
    .cap_rd_en     (chan_cap_rd_en[2]),
    .cap_rd_addr   (chan_cap_rd_addr[2]),
    .cap_ref_rdata (cap_ref_rdata[2]),
    .cap_obs_rdata (cap_obs_rdata[2]),
    .wb_valid      (chan_wb_valid[2]),
    .wb_last       (chan_wb_last[2]),
    .wb_data       (chan_wb_data[2]),
    .wb_ready      (chan_wb_ready[2]),
    .cfg_part_id   (2'd2),
    .cfg_mu_shift  (chan_mu_shift[2])
  );

  txhm_chan u_chan3 (
    .clk_core      (clk_core),
    .rst_n         (chan_rst_n[3]),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[31:24]),
    .scan_out      (scan_out[31:24]),
    .elem_start    (chan_elem_start[3]),
    .elem_index    (chan_elem_index[3]),
    .elem_busy     (chan_elem_busy[3]),
    .cap_rd_en     (chan_cap_rd_en[3]),
    .cap_rd_addr   (chan_cap_rd_addr[3]),
    .cap_ref_rdata (cap_ref_rdata[3]),
    .cap_obs_rdata (cap_obs_rdata[3]),
    .wb_valid      (chan_wb_valid[3]),
    .wb_last       (chan_wb_last[3]),
    .wb_data       (chan_wb_data[3]),
    .wb_ready      (chan_wb_ready[3]),
    .cfg_part_id   (2'd3),
    .cfg_mu_shift  (chan_mu_shift[3])
  );

  // Capture pairs
  txhm_sram_256x64 u_cap_ref0 (
    .clk    (clk_core),
    .enable (cap_enable[0]),
    .write  (cap_write[0]),
    .addr   (cap_addr[0]),
    .wdata  (writer_ref),
    .rdata  (cap_ref_rdata[0])
  );

  txhm_sram_256x64 u_cap_obs0 (
    .clk    (clk_core),
    .enable (cap_enable[0]),
    .write  (cap_write[0]),
    .addr   (cap_addr[0]),
    .wdata  (writer_obs),
    .rdata  (cap_obs_rdata[0])
  );

  txhm_sram_256x64 u_cap_ref1 (
    .clk    (clk_core),
    .enable (cap_enable[1]),
    .write  (cap_write[1]),
    .addr   (cap_addr[1]),
    .wdata  (writer_ref),
    .rdata  (cap_ref_rdata[1])
  );

  txhm_sram_256x64 u_cap_obs1 (
    .clk    (clk_core),
    .enable (cap_enable[1]),
    .write  (cap_write[1]),
    .addr   (cap_addr[1]),
    .wdata  (writer_obs),
    .rdata  (cap_obs_rdata[1])
  );

  txhm_sram_256x64 u_cap_ref2 (
    .clk    (clk_core),
    .enable (cap_enable[2]),
    .write  (cap_write[2]),
    .addr   (cap_addr[2]),
    .wdata  (writer_ref),
    .rdata  (cap_ref_rdata[2])
  );

  txhm_sram_256x64 u_cap_obs2 (
    .clk    (clk_core),
    .enable (cap_enable[2]),
    .write  (cap_write[2]),
    .addr   (cap_addr[2]),
    .wdata  (writer_obs),
    .rdata  (cap_obs_rdata[2])
  );

  txhm_sram_256x64 u_cap_ref3 (
    .clk    (clk_core),
    .enable (cap_enable[3]),
    .write  (cap_write[3]),
    .addr   (cap_addr[3]),
    .wdata  (writer_ref),
    .rdata  (cap_ref_rdata[3])
  );

  txhm_sram_256x64 u_cap_obs3 (
    .clk    (clk_core),
    .enable (cap_enable[3]),
    .write  (cap_write[3]),
    .addr   (cap_addr[3]),
    .wdata  (writer_obs),
    .rdata  (cap_obs_rdata[3])
  );

  // Write-back collector
  txhm_writeback_collector u_collector (
    .clk_core       (clk_core),
    .rst_n          (core_rst_n),
    .wb_valid       (wb_valid),
    .wb_last        (wb_last),
    .wb_data        (wb_data),
    .elem_start     (chan_elem_start),
    .wb_ready       (wb_ready),
    .fail_valid     (fail_valid),
    .fail_element   (fail_element),
    .fail_taken     (fail_taken),
    .state_write    (state_write),
    .state_addr     (state_waddr),
    .state_wdata    (state_wdata),
    .trend_write    (trend_write),
    .trend_addr     (trend_waddr),
    .trend_wdata    (trend_wdata),
    .counts         (counts),
    .record_done    (record_done),
    .record_element (record_element),
    .capture_failed (capture_failed),
    .cycles_valid   (cycles_valid),
    .cycles_value   (cycles_value)
  );

  // Neighbor test
  txhm_neighbor_port u_neighbor_port (
    .clk_core       (clk_core),
    .rst_n          (core_rst_n),
    .period_last    (period_last),
    .test_push      (record_done),
    .test_element   (record_element),
    .counts         (counts),
    .threshold      (threshold),
    .cmd_valid      (cmd_valid),
    .cmd_element    (cmd_element),
    .cmd_count      (cmd_count),
    .cmd_neighbors  (cmd_neighbors),
    .cmd_take       (cmd_take),
    .read_request   (test_read_request),
    .read_bank      (test_read_bank),
    .read_addr      (test_read_addr),
    .read_valid     (test_read_valid),
    .read_gain      (test_read_gain),
    .test_threshold (test_threshold),
    .mark           (test_mark),
    .mark_element   (test_mark_element),
    .flags          (test_flags),
    .trend_request  (test_trend_request),
    .trend_addr     (test_trend_addr),
    .trend_grant    (test_trend_grant),
    .trend_rdata    (trend_rdata),
    .result_mark    (result_mark),
    .result_element (result_element),
    .flags_core     (flags),
    .alarm          (alarm)
  );

  txhm_neighbor_test u_neighbor_test (
    .clk_div4      (clk_div4),
    .rst_n         (core_rst_n),
    .cmd_valid     (cmd_valid),
    .cmd_element   (cmd_element),
    .cmd_count     (cmd_count),
    .cmd_neighbors (cmd_neighbors),
    .cmd_take      (cmd_take),
    .read_request  (test_read_request),
    .read_bank     (test_read_bank),
    .read_addr     (test_read_addr),
    .read_valid    (test_read_valid),
    .read_gain     (test_read_gain),
    .threshold     (test_threshold),
    .mark          (test_mark),
    .mark_element  (test_mark_element),
    .flags         (test_flags)
  );

  // Results port
  txhm_results_port u_results (
    .clk_core      (clk_core),
    .rst_n         (core_rst_n),
    .write_mark    (record_done),
    .write_element (record_element),
    .fail_mark     (capture_failed),
    .fail_element  (record_element),
    .test_mark     (result_mark),
    .test_element  (result_element),
    .flags         (flags),
    .counts        (counts),
    .read_request  (results_request),
    .read_addr     (results_addr),
    .read_grant    (results_grant),
    .read_data     (state_rdata),
    .beat_ready    (beat_ready),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .drops         (drops)
  );

  txhm_results_skid u_results_skid (
    .clk_core   (clk_core),
    .rst_n      (core_rst_n),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .beat_ready (beat_ready),
    .alarm      (alarm),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_ready  (res_ready),
    .res_alarm  (res_alarm)
  );

  // APB slave and register file
  txhm_apb_slave u_apb (
    .pclk           (apb_clock),
    .rst_n          (apb_rst_n),
    .bridge_rst_n   (bridge_apb_rst_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .request_toggle (apb_request_toggle),
    .request_addr   (apb_request_addr),
    .request_write  (apb_request_write),
    .request_wdata  (apb_request_wdata),
    .ack_toggle     (apb_ack_toggle),
    .ack_rdata      (apb_ack_rdata),
    .ack_error      (apb_ack_error)
  );

  txhm_register_file u_registers (
    .clk_core       (clk_core),
    .rst_n          (core_rst_n),
    .bridge_rst_n   (bridge_core_rst_n),
    .request_toggle (apb_request_toggle),
    .request_addr   (apb_request_addr),
    .request_write  (apb_request_write),
    .request_wdata  (apb_request_wdata),
    .ack_toggle     (apb_ack_toggle),
    .ack_rdata      (apb_ack_rdata),
    .ack_error      (apb_ack_error),
    .run            (run),
    .elem_mask      (elem_mask),
    .mu_shift       (mu_shift),
    .threshold      (threshold),
    .capture_busy   (capture_busy),
    .chan_busy      (elem_busy),
    .alarm          (alarm),
    .flags          (flags),
    .drops          (drops),
    .capture_failed (capture_failed),
    .record_done    (record_done),
    .cycles_valid   (cycles_valid),
    .cycles_value   (cycles_value),
    .state_request  (apb_state_request),
    .state_addr     (apb_state_addr),
    .state_grant    (apb_state_grant),
    .state_rdata    (state_rdata),
    .trend_request  (apb_trend_request),
    .trend_addr     (apb_trend_addr),
    .trend_grant    (apb_trend_grant),
    .trend_rdata    (trend_rdata)
  );

  // State SRAM: collector, results port, APB
  txhm_memory_arbiter #(
    .ADDR_WIDTH (6)
  ) u_state_arbiter (
    .write_request  (state_write),
    .write_addr     (state_waddr),
    .first_request  (results_request),
    .first_addr     (results_addr),
    .second_request (apb_state_request),
    .second_addr    (apb_state_addr),
    .first_grant    (results_grant),
    .second_grant   (apb_state_grant),
    .sram_enable    (state_enable),
    .sram_write     (state_sram_write),
    .sram_addr      (state_sram_addr)
  );

  txhm_sram_64x256 u_state (
    .clk    (clk_core),
    .enable (state_enable),
    .write  (state_sram_write),
    .addr   (state_sram_addr),
    .wdata  (state_wdata),
    .rdata  (state_rdata)
  );

  // Trend banks: collector, neighbor test, APB
  for (genvar b = 0; b < 4; b++) begin : g_trend
    txhm_memory_arbiter #(
      .ADDR_WIDTH (8)
    ) u_trend_arbiter (
      .write_request  (trend_write[b]),
      .write_addr     (trend_waddr),
      .first_request  (test_trend_request[b]),
      .first_addr     (test_trend_addr),
      .second_request (apb_trend_request[b]),
      .second_addr    (apb_trend_addr),
      .first_grant    (test_trend_grant[b]),
      .second_grant   (apb_trend_grant[b]),
      .sram_enable    (trend_enable[b]),
      .sram_write     (trend_sram_write[b]),
      .sram_addr      (trend_sram_addr[b])
    );
  end

  txhm_sram_256x128 u_trend0 (
    .clk    (clk_core),
    .enable (trend_enable[0]),
    .write  (trend_sram_write[0]),
    .addr   (trend_sram_addr[0]),
    .wdata  (trend_wdata),
    .rdata  (trend_rdata[0])
  );

  txhm_sram_256x128 u_trend1 (
    .clk    (clk_core),
    .enable (trend_enable[1]),
    .write  (trend_sram_write[1]),
    .addr   (trend_sram_addr[1]),
    .wdata  (trend_wdata),
    .rdata  (trend_rdata[1])
  );

  txhm_sram_256x128 u_trend2 (
    .clk    (clk_core),
    .enable (trend_enable[2]),
    .write  (trend_sram_write[2]),
    .addr   (trend_sram_addr[2]),
    .wdata  (trend_wdata),
    .rdata  (trend_rdata[2])
  );

  txhm_sram_256x128 u_trend3 (
    .clk    (clk_core),
    .enable (trend_enable[3]),
    .write  (trend_sram_write[3]),
    .addr   (trend_sram_addr[3]),
    .wdata  (trend_wdata),
    .rdata  (trend_rdata[3])
  );

endmodule
