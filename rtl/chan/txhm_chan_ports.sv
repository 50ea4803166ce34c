// Channel port registers

module txhm_chan_ports (
  input  logic        clk_core,
  input  logic        reset_n,

  // partition pins
  input  logic        elem_start,
  input  logic [3:0]  elem_index,
  output logic        elem_busy,
  output logic        cap_rd_en,
  output logic [7:0]  cap_rd_addr,
  input  logic [63:0] cap_ref_rdata,
  input  logic [63:0] cap_obs_rdata,
  output logic        wb_valid,
  output logic        wb_last,
  output logic [63:0] wb_data,
  input  logic        wb_ready,
  input  logic [1:0]  cfg_part_id,
  input  logic [7:0]  cfg_mu_shift,

  // registered inputs
  output logic        start_pin,
  output logic [3:0]  index_pin,
  output logic [63:0] ref_word,
  output logic [63:0] obs_word,
  output logic        ready_pin,
  output logic [1:0]  part_id_pin,
  output logic [7:0]  mu_shift_pin,

  // next values of the outputs
  input  logic        busy_next,
  input  logic        read_enable_next,
  input  logic [7:0]  read_address_next,
  input  logic        wb_valid_next,
  input  logic        wb_last_next,
  input  logic [63:0] wb_data_next
);

  // register control pins and the outputs with a reset value
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      start_pin <= 1'b0;
      ready_pin <= 1'b0;
      elem_busy <= 1'b0;
      cap_rd_en <= 1'b0;
      cap_rd_addr <= 8'd0;
      wb_valid <= 1'b0;
      wb_last <= 1'b0;
      wb_data <= 64'd0;
    end else begin
      start_pin <= elem_start;
      ready_pin <= wb_ready;
      elem_busy <= busy_next;
      cap_rd_en <= read_enable_next;
      cap_rd_addr <= read_address_next;
      wb_valid <= wb_valid_next;
      wb_last <= wb_last_next;
      wb_data <= wb_data_next;
    end
  end

  // register data pins
  always_ff @(posedge clk_core) begin
    index_pin <= elem_index;
    ref_word <= cap_ref_rdata;
    obs_word <= cap_obs_rdata;
    part_id_pin <= cfg_part_id;
    mu_shift_pin <= cfg_mu_shift;
  end

endmodule
