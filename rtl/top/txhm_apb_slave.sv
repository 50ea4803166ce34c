// APB slave on pclk

module txhm_apb_slave (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        bridge_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        request_toggle,
  output logic [9:0]  request_addr,
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        ack_toggle,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error
);

  logic waiting;
  logic refused;
  logic start;
  logic ack_sync;
  logic unused_inputs;

  txhm_sync u_ack_sync (
    .clk      (pclk),
    .rst_n    (bridge_rst_n),
    .async_in (ack_toggle),
    .sync_out (ack_sync)
  );

  // Start on the select, so that an access begun during a reset of this
  // side still ends
  assign start = apb_psel & ~waiting & ~apb_pready;
  assign unused_inputs = ^apb_paddr[1:0];

  // Hold the access for clk_core and toggle the request
  always_ff @(posedge pclk) begin
    if (start) begin
      request_addr <= apb_paddr[11:2];
      request_write <= apb_pwrite;
      request_wdata <= apb_pwdata;
    end
  end

  always_ff @(posedge pclk) begin
    if (!bridge_rst_n) begin
      request_toggle <= 1'b0;
    end else if (start) begin
      request_toggle <= ~request_toggle;
    end
  end

  // End the access on the acknowledge. An access that meets the clk_core
  // side in reset, or whose request a reset of the bridge has cleared, ends
  // with an error one cycle into its access phase.
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      refused <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      if (start) begin
        waiting <= 1'b1;
        refused <= ~bridge_rst_n;
      end else if (waiting) begin
        if (refused || !bridge_rst_n) begin
          refused <= 1'b1;
          if (apb_penable) begin
            waiting <= 1'b0;
            refused <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata <= 32'd0;
          end
        end else if (ack_sync == request_toggle) begin
          waiting <= 1'b0;
          apb_pready <= 1'b1;
          apb_pslverr <= ack_error;
          apb_prdata <= ack_rdata;
        end
      end
    end
  end

endmodule
