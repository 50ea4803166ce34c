// Results skid buffer at the west edge

module txhm_results_skid (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        beat_valid,
  input  logic [63:0] beat_data,
  output logic        beat_ready,
  input  logic        alarm,
  output logic        res_valid,
  output logic [63:0] res_data,
  input  logic        res_ready,
  output logic        res_alarm
);

  logic        spare_valid;
  logic [63:0] spare_data;
  logic        push;
  logic        advance;

  // The inner side sees only the registered spare state as its ready
  assign beat_ready = ~spare_valid;
  assign push = beat_valid & ~spare_valid;
  assign advance = ~res_valid | res_ready;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      spare_valid <= 1'b0;
      res_alarm <= 1'b0;
    end else begin
      if (advance) begin
        res_valid <= spare_valid | push;
        spare_valid <= 1'b0;
      end else if (push) begin
        spare_valid <= 1'b1;
      end
      res_alarm <= alarm;
    end
  end

  always_ff @(posedge clk_core) begin
    if (advance) begin
      res_data <= spare_valid ? spare_data : beat_data;
    end
    if (!advance && push) begin
      spare_data <= beat_data;
    end
  end

endmodule
