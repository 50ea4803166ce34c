// Channel reset pipeline

module txhm_chan_reset (
  input  logic       clk_core,
  input  logic       rst_n,
  input  logic [1:0] phase,
  output logic       divider_reset_n,
  output logic       reset_n
);

  logic       rst_n_pin;
  logic [1:0] release_stage;

  // Keep exactly the pin register and one stage in front of the divider.
  // The top matches this depth in front of its own divider, so all divided
  // clocks start in phase.
  always_ff @(posedge clk_core) begin
    rst_n_pin <= rst_n;
    divider_reset_n <= rst_n_pin;
  end

  // Release the rest of the partition two clk_div4 edges after the divider
  // starts, on the edge that starts a clk_div4 period. The divided logic
  // so takes its reset at its own rate, and the top releases in the same
  // cycle. Assert from the pin register, one cycle ahead of the divider.
  always_ff @(posedge clk_core) begin
    if (!rst_n_pin || !divider_reset_n) begin
      release_stage <= 2'b00;
    end else if (phase == 2'd3) begin
      release_stage <= {release_stage[0], 1'b1};
    end
  end

  assign reset_n = release_stage[1];

endmodule
