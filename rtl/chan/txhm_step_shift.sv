// Step shifts from the reference level

module txhm_step_shift
  import txhm_pkg::*;
#(
  localparam int PASS_BITS = $clog2(MAX_LAG / LAGS_PER_CYCLE)
) (
  input  logic                 clk_core,
  input  logic                 reset_n,

  // correlator stream
  input  logic                 stream_valid,
  input  logic                 stream_first,
  input  logic                 stream_last,
  input  logic [PASS_BITS-1:0] stream_pass,
  input  logic [15:0]          stream_ref,

  // shifts of the fit
  input  logic [7:0]           mu_shift,
  input  logic                 pair_valid,
  output logic [7:0]           fit_shift
);

  localparam logic [8:0] RESET_LEVEL = 9'd161;

  logic                      take_valid;
  logic                      take_first;
  logic                      take_last;
  logic signed [7:0]         take_i;
  logic signed [7:0]         take_q;

  logic                      square_valid;
  logic                      square_first;
  logic                      square_last;
  logic        [14:0]        square_i;
  logic        [14:0]        square_q;

  logic                      sample_valid;
  logic                      sample_first;
  logic                      sample_last;
  logic        [15:0]        sample_power;

  logic        [24:0]        power;
  logic                      power_ready;
  logic        [7:0]         level;
  logic                      level_ready;
  logic signed [8:0]         difference;
  logic                      difference_ready;
  logic signed [10:0]        triple;
  logic signed [5:0]         offset_w1;
  logic signed [7:0]         offset_w3;
  logic                      offset_ready;
  logic signed [7:0]         sum_w1;
  logic signed [8:0]         sum_w3;

  logic        [7:0]         shift_before;

  // log2 in eighths: the leading one and the three bits below it
  function automatic logic [7:0] log_level(input logic [24:0] value);
    logic [27:0] padded;
    logic [7:0]  result;
    padded = {value, 3'b000};
    result = 8'd0;
    for (int position = 3; position < 28; position++) begin
      if (padded[position]) begin
        result = {5'(position - 3), padded[position - 1 -: 3]};
      end
    end
    return result;
  endfunction

  // clamp a shift to 0 to 15
  function automatic logic [3:0] clamp_shift(input logic signed [8:0] value);
    if (value < 0) begin
      return 4'd0;
    end else if (value > 15) begin
      return 4'd15;
    end else begin
      return value[3:0];
    end
  endfunction

  // take the reference bytes of the first pass
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      take_valid <= 1'b0;
    end else begin
      take_valid <= stream_valid && (stream_pass == '0);
    end
  end

  always_ff @(posedge clk_core) begin
    take_first <= stream_first;
    take_last <= stream_last;
    take_i <= stream_ref[7:0];
    take_q <= stream_ref[15:8];
  end

  // square the components
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      square_valid <= 1'b0;
      sample_valid <= 1'b0;
    end else begin
      square_valid <= take_valid;
      sample_valid <= square_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    square_first <= take_first;
    square_last <= take_last;
    square_i <= 15'(take_i * take_i);
    square_q <= 15'(take_q * take_q);
  end

  // add the components
  always_ff @(posedge clk_core) begin
    sample_first <= square_first;
    sample_last <= square_last;
    sample_power <= 16'(square_i) + 16'(square_q);
  end

  // accumulate over the capture
  always_ff @(posedge clk_core) begin
    if (sample_valid) begin
      if (sample_first) begin
        power <= 25'(sample_power);
      end else begin
        power <= power + 25'(sample_power);
      end
    end
  end

  // step the finished power through the shift arithmetic
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      power_ready <= 1'b0;
      level_ready <= 1'b0;
      difference_ready <= 1'b0;
      offset_ready <= 1'b0;
    end else begin
      power_ready <= sample_valid && sample_last;
      level_ready <= power_ready;
      difference_ready <= level_ready;
      offset_ready <= difference_ready;
    end
  end

  always_ff @(posedge clk_core) begin
    if (power_ready) begin
      level <= log_level(power);
    end
  end

  always_ff @(posedge clk_core) begin
    if (level_ready) begin
      difference <= $signed({1'b0, level}) - $signed(RESET_LEVEL);
    end
  end

  // S1 moves by one eighth of the difference and S3 by three eighths, rounded
  assign triple = 11'(difference) + (11'(difference) <<< 1) + 11'sd2;

  always_ff @(posedge clk_core) begin
    if (difference_ready) begin
      offset_w1 <= 6'(difference >>> 3);
      offset_w3 <= 8'(triple >>> 3);
    end
  end

  // move and clamp the register's shifts
  assign sum_w1 = 8'($signed({1'b0, mu_shift[3:0]})) + 8'(offset_w1);
  assign sum_w3 = 9'($signed({1'b0, mu_shift[7:4]})) + 9'(offset_w3);

  always_ff @(posedge clk_core) begin
    if (offset_ready) begin
      fit_shift[3:0] <= clamp_shift(9'(sum_w1));
      fit_shift[7:4] <= clamp_shift(sum_w3);
    end
  end

  // check that the shifts stand still while the fit reads them
  always_ff @(posedge clk_core) begin
    shift_before <= fit_shift;
  end

  // Judge the check only after the reset has acted once, because a
  // register can start at any value before it.
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk_core) begin
    if (reset_seen && reset_n && pair_valid) begin
      mu_hold_check: assert (fit_shift === shift_before);
    end
  end

endmodule
