// Channel clock dividers

module txhm_chan_clkgen (
  input  logic       clk_core,
  input  logic       reset_n,
  input  logic       scan_mode,
  output logic [1:0] phase,
  output logic       clk_div2,
  output logic       clk_div4
);

  logic enable_div2;
  logic enable_div4;

  // count clk_core cycles
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // Never open the gates in reset, because the divided logic is timed at
  // its own period
  assign enable_div2 = phase[0];
  assign enable_div4 = (phase == 2'd3);

  // gate the divided clocks
  txhm_icg u_gate_div2 (
    .clk         (clk_core),
    .enable      (enable_div2),
    .test_enable (scan_mode),
    .gclk        (clk_div2)
  );

  txhm_icg u_gate_div4 (
    .clk         (clk_core),
    .enable      (enable_div4),
    .test_enable (scan_mode),
    .gclk        (clk_div4)
  );

endmodule
