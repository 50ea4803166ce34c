// Channel reset pipeline

module txhm_chan_reset (
  input  logic clk_core,
  input  logic rst_n,
  output logic reset_n
);

  logic rst_n_pin;

  // Keep exactly the pin register and one stage here. The top matches this
  // depth in front of its own divider, so all divided clocks start in phase.
  always_ff @(posedge clk_core) begin
    rst_n_pin <= rst_n;
    reset_n <= rst_n_pin;
  end

endmodule
