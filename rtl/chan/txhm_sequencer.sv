// Element phase sequencer

module txhm_sequencer (
  input  logic clk_div4,
  input  logic reset_n,

  // events from clk_core, held until acknowledged
  input  logic start_pending,
  input  logic correlation_done,
  input  logic fit_done,
  input  logic residual_done,
  input  logic write_done,

  // phase levels toward clk_core
  output logic run_correlation,
  output logic run_fit,
  output logic run_residual,
  output logic run_write
);

  logic idle;

  // step through the phases of an element
  always_ff @(posedge clk_div4) begin
    if (!reset_n) begin
      idle <= 1'b1;
      run_correlation <= 1'b0;
      run_fit <= 1'b0;
      run_residual <= 1'b0;
      run_write <= 1'b0;
    end else if (idle && start_pending) begin
      idle <= 1'b0;
      run_correlation <= 1'b1;
    end else if (run_correlation && correlation_done) begin
      run_correlation <= 1'b0;
      run_fit <= 1'b1;
    end else if (run_fit && fit_done) begin
      run_fit <= 1'b0;
      run_residual <= 1'b1;
    end else if (run_residual && residual_done) begin
      run_residual <= 1'b0;
      run_write <= 1'b1;
    end else if (run_write && write_done) begin
      run_write <= 1'b0;
      idle <= 1'b1;
    end
  end

endmodule
