// Observation switch control

module txhm_switch_control (
  input  logic       clk_smp,
  input  logic       rst_n,
  input  logic       request_toggle,
  input  logic [5:0] request_element,
  output logic [5:0] sw_sel,
  output logic       sw_strobe
);

  logic request_sync;
  logic request_seen;

  txhm_sync u_request_sync (
    .clk      (clk_smp),
    .rst_n    (rst_n),
    .async_in (request_toggle),
    .sync_out (request_sync)
  );

  // Select the held element for one strobe on each new request
  always_ff @(posedge clk_smp) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
      sw_sel <= 6'd0;
      sw_strobe <= 1'b0;
    end else begin
      sw_strobe <= 1'b0;
      if (request_sync != request_seen) begin
        request_seen <= request_sync;
        sw_sel <= request_element;
        sw_strobe <= 1'b1;
      end
    end
  end

endmodule
