// Channel element control

module txhm_chan_control (
  input  logic               clk_core,
  input  logic               reset_n,
  input  logic [1:0]         phase,

  // registered pins
  input  logic               start_pin,
  input  logic [3:0]         index_pin,
  input  logic               ready_pin,
  input  logic [1:0]         part_id_pin,
  input  logic [7:0]         mu_shift_pin,
  input  logic               busy,
  input  logic               wb_last,

  // next values of the output pins
  output logic               busy_next,
  output logic               wb_valid_next,
  output logic               wb_last_next,
  output logic [63:0]        wb_data_next,

  // sequencer on clk_div4
  output logic               start_pending,
  output logic               correlation_done,
  output logic               fit_done,
  output logic               residual_done,
  output logic               write_done,
  input  logic               run_correlation,
  input  logic               run_fit,
  input  logic               run_residual,
  input  logic               run_write,

  // phase starts and ends
  output logic               start_correlation,
  output logic               start_fit,
  output logic               start_residual,
  input  logic               correlator_done,
  input  logic               lms_done,
  input  logic               regrowth_done,
  output logic [7:0]         mu_shift,

  // record fields
  input  logic [5:0]         delay,
  input  logic [29:0]        peak,
  input  logic signed [15:0] w1_i,
  input  logic signed [15:0] w1_q,
  input  logic signed [15:0] w3_i,
  input  logic signed [15:0] w3_q,
  input  logic [31:0]        res_pwr,
  input  logic [31:0]        hp_pwr,
  input  logic [15:0]        gain
);

  logic        busy_before;
  logic        accept;
  logic [3:0]  element_index;
  logic [3:0]  run_taken;
  logic [3:0]  run_seen;
  logic        start_write;
  logic        writing;
  logic [1:0]  word_count;
  logic        offer;
  logic [63:0] record_word;

  // Accept a start only if elem_busy was low when the top raised it, which
  // is one cycle before the pin register shows the start.
  assign accept = start_pin && !busy && !busy_before;
  assign busy_next = accept || (busy && !wb_last);

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      busy_before <= 1'b0;
    end else begin
      busy_before <= busy;
    end
  end

  // latch the element settings
  always_ff @(posedge clk_core) begin
    if (accept) begin
      element_index <= index_pin;
      mu_shift <= mu_shift_pin;
    end
  end

  // hold the start until the sequencer leaves idle
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      start_pending <= 1'b0;
    end else if (accept) begin
      start_pending <= 1'b1;
    end else if (run_taken[0]) begin
      start_pending <= 1'b0;
    end
  end

  // take the phase levels in the last cycle of the clk_div4 period
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      run_taken <= 4'b0000;
      run_seen <= 4'b0000;
    end else begin
      if (phase == 2'd3) begin
        run_taken <= {run_write, run_residual, run_fit, run_correlation};
      end
      run_seen <= run_taken;
    end
  end

  assign start_correlation = run_taken[0] && !run_seen[0];
  assign start_fit = run_taken[1] && !run_seen[1];
  assign start_residual = run_taken[2] && !run_seen[2];
  assign start_write = run_taken[3] && !run_seen[3];

  // Hold each end of phase until the sequencer has left that phase. The
  // fit and regrowth ends are taken in the last cycle of their periods.
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      correlation_done <= 1'b0;
      fit_done <= 1'b0;
      residual_done <= 1'b0;
      write_done <= 1'b0;
    end else begin
      correlation_done <= run_taken[0] && (correlation_done || correlator_done);
      fit_done <= run_taken[1] && (fit_done || (phase[0] && lms_done));
      residual_done <= run_taken[2] && (residual_done || ((phase == 2'd3) && regrowth_done));
      write_done <= run_taken[3] && (write_done || (offer && (word_count == 2'd3)));
    end
  end

  // Offer the record words in the last cycle of a clk_div4 period, where
  // the fields of both divided clocks may be taken.
  assign offer = writing && (phase == 2'd3) && ready_pin;

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      writing <= 1'b0;
    end else if (start_write) begin
      writing <= 1'b1;
    end else if (offer && (word_count == 2'd3)) begin
      writing <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (start_write) begin
      word_count <= 2'd0;
    end else if (offer) begin
      word_count <= word_count + 2'd1;
    end
  end

  // pack the record
  always_comb begin
    case (word_count)
      2'd0: record_word = {2'b00, peak, 10'd0, delay, 10'd0, part_id_pin, element_index};
      2'd1: record_word = {w3_q, w3_i, w1_q, w1_i};
      2'd2: record_word = {hp_pwr, res_pwr};
      default: record_word = {48'd0, gain};
    endcase
  end

  assign wb_valid_next = offer;
  assign wb_last_next = offer && (word_count == 2'd3);
  assign wb_data_next = offer ? record_word : 64'd0;

endmodule
