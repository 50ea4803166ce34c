// Partition boundary registers

module txhm_top_chan_port (
  input  logic        clk_core,
  input  logic        core_sync_n,
  input  logic        rst_n,
  input  logic        elem_start,
  input  logic [3:0]  elem_index,
  input  logic        wb_ready,
  input  logic [7:0]  mu_shift,
  output logic        chan_rst_n,
  output logic        chan_elem_start,
  output logic [3:0]  chan_elem_index,
  output logic        chan_wb_ready,
  output logic [7:0]  chan_mu_shift,
  input  logic        chan_elem_busy,
  input  logic        chan_wb_valid,
  input  logic        chan_wb_last,
  input  logic [63:0] chan_wb_data,
  output logic        elem_busy,
  output logic        wb_valid,
  output logic        wb_last,
  output logic [63:0] wb_data
);

  // Pass the core reset through exactly one stage
  always_ff @(posedge clk_core) begin
    chan_rst_n <= core_sync_n;
  end

  // Register the control both ways
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      chan_elem_start <= 1'b0;
      chan_elem_index <= 4'd0;
      chan_wb_ready <= 1'b0;
      chan_mu_shift <= 8'd0;
      elem_busy <= 1'b0;
      wb_valid <= 1'b0;
      wb_last <= 1'b0;
    end else begin
      chan_elem_start <= elem_start;
      chan_elem_index <= elem_index;
      chan_wb_ready <= wb_ready;
      chan_mu_shift <= mu_shift;
      elem_busy <= chan_elem_busy;
      wb_valid <= chan_wb_valid;
      wb_last <= chan_wb_valid & chan_wb_last;
    end
  end

  // Register the write-back word, qualified by wb_valid
  always_ff @(posedge clk_core) begin
    wb_data <= chan_wb_data;
  end

endmodule
