// Channel partition

module txhm_chan
  import txhm_pkg::*;
#(
  localparam int PASS_BITS = $clog2(MAX_LAG / LAGS_PER_CYCLE)
) (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out,
  input  logic        elem_start,
  input  logic [3:0]  elem_index,
  output logic        elem_busy,
  output logic        cap_rd_en,
  output logic [7:0]  cap_rd_addr,
  input  logic [63:0] cap_ref_rdata,
  input  logic [63:0] cap_obs_rdata,
  output logic        wb_valid,
  output logic        wb_last,
  output logic [63:0] wb_data,
  input  logic        wb_ready,
  input  logic [1:0]  cfg_part_id,
  input  logic [7:0]  cfg_mu_shift
);

  logic                 divider_reset_n;
  logic                 reset_n;
  logic [1:0]           phase;
  logic                 clk_div2;
  logic                 clk_div4;

  logic                 start_pin;
  logic [3:0]           index_pin;
  logic [63:0]          ref_word;
  logic [63:0]          obs_word;
  logic                 ready_pin;
  logic [1:0]           part_id_pin;
  logic [7:0]           mu_shift_pin;
  logic                 busy_next;
  logic                 read_enable_next;
  logic [7:0]           read_address_next;
  logic                 wb_valid_next;
  logic                 wb_last_next;
  logic [63:0]          wb_data_next;

  logic                 start_pending;
  logic                 correlation_done;
  logic                 fit_done;
  logic                 residual_done;
  logic                 write_done;
  logic                 run_correlation;
  logic                 run_fit;
  logic                 run_residual;
  logic                 run_write;
  logic                 start_correlation;
  logic                 start_fit;
  logic                 start_residual;
  logic [7:0]           mu_shift;
  logic [7:0]           fit_shift;

  logic                 corr_valid;
  logic                 corr_first;
  logic                 corr_last;
  logic [PASS_BITS-1:0] corr_pass;
  logic [15:0]          corr_ref;
  logic [15:0]          corr_obs;
  logic [5:0]           delay;
  logic [29:0]          peak;
  logic                 correlator_done;

  logic                 pair_valid;
  logic                 pair_first;
  logic                 pair_last;
  logic                 pair_update;
  logic [31:0]          pair_x;
  logic [31:0]          pair_y;
  logic                 residual_valid;
  logic                 residual_first;
  logic                 residual_last;
  logic signed [15:0]   residual_i;
  logic signed [15:0]   residual_q;
  logic                 lms_done;
  logic signed [15:0]   w1_i;
  logic signed [15:0]   w1_q;
  logic signed [15:0]   w3_i;
  logic signed [15:0]   w3_q;

  logic                 regrowth_done;
  logic [31:0]          res_pwr;
  logic [31:0]          hp_pwr;
  logic [15:0]          gain;

  // chains are stitched in the netlist
  assign scan_out = 8'd0;

  // reset and clocks
  txhm_chan_reset u_reset (
    .clk_core        (clk_core),
    .rst_n           (rst_n),
    .phase           (phase),
    .divider_reset_n (divider_reset_n),
    .reset_n         (reset_n)
  );

  txhm_chan_clkgen u_clkgen (
    .clk_core  (clk_core),
    .reset_n   (divider_reset_n),
    .scan_mode (scan_mode),
    .phase     (phase),
    .clk_div2  (clk_div2),
    .clk_div4  (clk_div4)
  );

  // port registers
  txhm_chan_ports u_ports (
    .clk_core          (clk_core),
    .reset_n           (reset_n),
    .elem_start        (elem_start),
    .elem_index        (elem_index),
    .elem_busy         (elem_busy),
    .cap_rd_en         (cap_rd_en),
    .cap_rd_addr       (cap_rd_addr),
    .cap_ref_rdata     (cap_ref_rdata),
    .cap_obs_rdata     (cap_obs_rdata),
    .wb_valid          (wb_valid),
    .wb_last           (wb_last),
    .wb_data           (wb_data),
    .wb_ready          (wb_ready),
    .cfg_part_id       (cfg_part_id),
    .cfg_mu_shift      (cfg_mu_shift),
    .start_pin         (start_pin),
    .index_pin         (index_pin),
    .ref_word          (ref_word),
    .obs_word          (obs_word),
    .ready_pin         (ready_pin),
    .part_id_pin       (part_id_pin),
    .mu_shift_pin      (mu_shift_pin),
    .busy_next         (busy_next),
    .read_enable_next  (read_enable_next),
    .read_address_next (read_address_next),
    .wb_valid_next     (wb_valid_next),
    .wb_last_next      (wb_last_next),
    .wb_data_next      (wb_data_next)
  );

  // element control and write-back
  txhm_chan_control u_control (
    .clk_core          (clk_core),
    .reset_n           (reset_n),
    .phase             (phase),
    .start_pin         (start_pin),
    .index_pin         (index_pin),
    .ready_pin         (ready_pin),
    .part_id_pin       (part_id_pin),
    .mu_shift_pin      (mu_shift_pin),
    .busy              (elem_busy),
    .wb_last           (wb_last),
    .busy_next         (busy_next),
    .wb_valid_next     (wb_valid_next),
    .wb_last_next      (wb_last_next),
    .wb_data_next      (wb_data_next),
    .start_pending     (start_pending),
    .correlation_done  (correlation_done),
    .fit_done          (fit_done),
    .residual_done     (residual_done),
    .write_done        (write_done),
    .run_correlation   (run_correlation),
    .run_fit           (run_fit),
    .run_residual      (run_residual),
    .run_write         (run_write),
    .start_correlation (start_correlation),
    .start_fit         (start_fit),
    .start_residual    (start_residual),
    .correlator_done   (correlator_done),
    .lms_done          (lms_done),
    .regrowth_done     (regrowth_done),
    .mu_shift          (mu_shift),
    .delay             (delay),
    .peak              (peak),
    .w1_i              (w1_i),
    .w1_q              (w1_q),
    .w3_i              (w3_i),
    .w3_q              (w3_q),
    .res_pwr           (res_pwr),
    .hp_pwr            (hp_pwr),
    .gain              (gain)
  );

  // phase sequence on clk_div4
  txhm_sequencer u_sequencer (
    .clk_div4         (clk_div4),
    .reset_n          (reset_n),
    .start_pending    (start_pending),
    .correlation_done (correlation_done),
    .fit_done         (fit_done),
    .residual_done    (residual_done),
    .write_done       (write_done),
    .run_correlation  (run_correlation),
    .run_fit          (run_fit),
    .run_residual     (run_residual),
    .run_write        (run_write)
  );

  // capture streams
  txhm_aligner u_aligner (
    .clk_core          (clk_core),
    .reset_n           (reset_n),
    .phase             (phase),
    .start_correlation (start_correlation),
    .start_fit         (start_fit),
    .start_residual    (start_residual),
    .delay             (delay),
    .read_enable_next  (read_enable_next),
    .read_address_next (read_address_next),
    .ref_word          (ref_word),
    .obs_word          (obs_word),
    .corr_valid        (corr_valid),
    .corr_first        (corr_first),
    .corr_last         (corr_last),
    .corr_pass         (corr_pass),
    .corr_ref          (corr_ref),
    .corr_obs          (corr_obs),
    .pair_valid        (pair_valid),
    .pair_first        (pair_first),
    .pair_last         (pair_last),
    .pair_update       (pair_update),
    .pair_x            (pair_x),
    .pair_y            (pair_y)
  );

  // delay search
  txhm_correlator u_correlator (
    .clk_core     (clk_core),
    .reset_n      (reset_n),
    .stream_valid (corr_valid),
    .stream_first (corr_first),
    .stream_last  (corr_last),
    .stream_pass  (corr_pass),
    .stream_ref   (corr_ref),
    .stream_obs   (corr_obs),
    .delay        (delay),
    .peak         (peak),
    .done         (correlator_done)
  );

  // step shifts from the reference level
  txhm_step_shift u_step_shift (
    .clk_core     (clk_core),
    .reset_n      (reset_n),
    .stream_valid (corr_valid),
    .stream_first (corr_first),
    .stream_last  (corr_last),
    .stream_pass  (corr_pass),
    .stream_ref   (corr_ref),
    .mu_shift     (mu_shift),
    .pair_valid   (pair_valid),
    .fit_shift    (fit_shift)
  );

  // fit on clk_div2
  txhm_lms u_lms (
    .clk_div2       (clk_div2),
    .reset_n        (reset_n),
    .pair_valid     (pair_valid),
    .pair_first     (pair_first),
    .pair_last      (pair_last),
    .pair_update    (pair_update),
    .pair_x         (pair_x),
    .pair_y         (pair_y),
    .mu_shift       (fit_shift),
    .residual_valid (residual_valid),
    .residual_first (residual_first),
    .residual_last  (residual_last),
    .residual_i     (residual_i),
    .residual_q     (residual_q),
    .fit_done       (lms_done),
    .w1_i           (w1_i),
    .w1_q           (w1_q),
    .w3_i           (w3_i),
    .w3_q           (w3_q)
  );

  // regrowth on clk_div4
  txhm_regrowth u_regrowth (
    .clk_core       (clk_core),
    .clk_div4       (clk_div4),
    .reset_n        (reset_n),
    .phase          (phase),
    .residual_valid (residual_valid),
    .residual_first (residual_first),
    .residual_last  (residual_last),
    .residual_i     (residual_i),
    .residual_q     (residual_q),
    .w1_i           (w1_i),
    .w1_q           (w1_q),
    .done           (regrowth_done),
    .res_pwr        (res_pwr),
    .hp_pwr         (hp_pwr),
    .gain           (gain)
  );

endmodule
