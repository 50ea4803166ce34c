// Top reset synchronizers and distribution

module txhm_top_resets (
  input  logic clk_core,
  input  logic clk_smp,
  input  logic pclk,
  input  logic rst_core_n,
  input  logic rst_smp_n,
  input  logic rst_apb_n,
  input  logic period_last,
  output logic core_sync_n,
  output logic core_rst_n,
  output logic divider_rst_n,
  output logic capture_core_rst_n,
  output logic capture_smp_rst_n,
  output logic bridge_core_rst_n,
  output logic apb_rst_n,
  output logic bridge_apb_rst_n
);

  logic       smp_in_core_n;
  logic       apb_in_core_n;
  logic       smp_sync_n;
  logic       core_in_smp_n;
  logic       core_in_apb_n;
  logic [2:0] core_stage;
  logic [1:0] release_stage;

  // Synchronize into clk_core
  txhm_rst_sync u_core_sync (
    .clk    (clk_core),
    .arst_n (rst_core_n),
    .rst_n  (core_sync_n)
  );

  txhm_rst_sync u_smp_core_sync (
    .clk    (clk_core),
    .arst_n (rst_smp_n),
    .rst_n  (smp_in_core_n)
  );

  txhm_rst_sync u_apb_core_sync (
    .clk    (clk_core),
    .arst_n (rst_apb_n),
    .rst_n  (apb_in_core_n)
  );

  // Synchronize into clk_smp
  txhm_rst_sync u_smp_sync (
    .clk    (clk_smp),
    .arst_n (rst_smp_n),
    .rst_n  (smp_sync_n)
  );

  txhm_rst_sync u_core_smp_sync (
    .clk    (clk_smp),
    .arst_n (rst_core_n),
    .rst_n  (core_in_smp_n)
  );

  // Synchronize into pclk
  txhm_rst_sync u_apb_sync (
    .clk    (pclk),
    .arst_n (rst_apb_n),
    .rst_n  (apb_rst_n)
  );

  txhm_rst_sync u_core_apb_sync (
    .clk    (pclk),
    .arst_n (rst_core_n),
    .rst_n  (core_in_apb_n)
  );

  // Pipeline the core reset. The divider takes the third stage, as each
  // partition's divider does after the port registers on both sides.
  always_ff @(posedge clk_core) begin
    core_stage <= {core_stage[1:0], core_sync_n};
  end

  assign divider_rst_n = core_stage[2];

  // Release the core logic two clk_div4 edges after the divider starts, on
  // the edge that starts a clk_div4 period. This is the partitions' cycle
  // of release, and the neighbor test takes its reset at its own rate.
  // Assert from the synchronizer, ahead of the divider.
  always_ff @(posedge clk_core) begin
    if (!core_sync_n || !divider_rst_n) begin
      release_stage <= 2'b00;
    end else if (period_last) begin
      release_stage <= {release_stage[0], 1'b1};
    end
  end

  assign core_rst_n = release_stage[1];

  // Hold each crossing while either of its resets is asserted
  assign capture_core_rst_n = core_rst_n & smp_in_core_n;
  assign capture_smp_rst_n = smp_sync_n & core_in_smp_n;
  assign bridge_core_rst_n = core_rst_n & apb_in_core_n;
  assign bridge_apb_rst_n = apb_rst_n & core_in_apb_n;

endmodule
