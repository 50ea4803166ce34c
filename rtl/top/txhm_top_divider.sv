// Top clock divider

module txhm_top_divider (
  input  logic clk_core,
  input  logic rst_n,
  input  logic scan_mode,
  output logic clk_div4,
  output logic period_last
);

  logic [1:0] phase;

  // Count the phase
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // Gate on the phase alone, also in reset
  assign period_last = (phase == 2'd3);

  txhm_icg u_div4_gate (
    .clk         (clk_core),
    .enable      (period_last),
    .test_enable (scan_mode),
    .gclk        (clk_div4)
  );

endmodule
