// Delay search correlator

module txhm_correlator
  import txhm_pkg::*;
#(
  localparam int PASSES = MAX_LAG / LAGS_PER_CYCLE,
  localparam int PASS_BITS = $clog2(PASSES),
  localparam int LANES = LAGS_PER_CYCLE,
  localparam int LANE_BITS = $clog2(LAGS_PER_CYCLE)
) (
  input  logic                 clk_core,
  input  logic                 reset_n,

  // sample stream
  input  logic                 stream_valid,
  input  logic                 stream_first,
  input  logic                 stream_last,
  input  logic [PASS_BITS-1:0] stream_pass,
  input  logic [15:0]          stream_ref,
  input  logic [15:0]          stream_obs,

  // peak
  output logic [5:0]           delay,
  output logic [29:0]          peak,
  output logic                 done
);

  logic        [15:0]          taps [MAX_LAG];
  logic        [15:0]          line [1:MAX_LAG-1];
  logic        [6:0]           fill;
  logic        [6:0]           sample_index;

  logic signed [7:0]           tap_ref_i [LANES];
  logic signed [7:0]           tap_ref_q [LANES];
  logic signed [7:0]           tap_obs_i;
  logic signed [7:0]           tap_obs_q;
  logic                        tap_valid;
  logic                        tap_first;
  logic                        tap_last;
  logic [PASS_BITS-1:0]        tap_pass;

  logic                        mul_valid;
  logic                        mul_first;
  logic                        mul_last;
  logic [PASS_BITS-1:0]        mul_pass;

  logic signed [16:0]          dot_i [LANES];
  logic signed [16:0]          dot_q [LANES];
  logic                        dot_valid;
  logic                        dot_first;
  logic                        dot_last;
  logic [PASS_BITS-1:0]        dot_pass;

  logic signed [25:0]          acc_i [LANES];
  logic signed [25:0]          acc_q [LANES];
  logic signed [25:0]          sum_i [LANES];
  logic signed [25:0]          sum_q [LANES];
  logic                        copy;

  logic signed [15:0]          hold_i [LANES];
  logic signed [15:0]          hold_q [LANES];
  logic        [LANE_BITS:0]   hold_count;
  logic        [5:0]           hold_lag;

  logic signed [7:0]           high_i;
  logic signed [7:0]           high_q;
  logic signed [8:0]           low_i;
  logic signed [8:0]           low_q;
  logic signed [15:0]          high_square_i;
  logic signed [15:0]          high_square_q;
  logic signed [16:0]          cross_i;
  logic signed [16:0]          cross_q;
  logic        [15:0]          low_square_i;
  logic        [15:0]          low_square_q;
  logic                        part_valid;
  logic        [5:0]           part_lag;
  logic        [28:0]          energy_i;
  logic        [28:0]          energy_q;
  logic                        energy_valid;
  logic        [5:0]           energy_lag;

  logic        [29:0]          magnitude;
  logic                        magnitude_valid;
  logic        [5:0]           magnitude_lag;

  // shift the reference delay line
  always_ff @(posedge clk_core) begin
    line[1] <= stream_ref;
    for (int lag = 2; lag < MAX_LAG; lag++) begin
      line[lag] <= line[lag - 1];
    end
  end

  assign taps[0] = stream_ref;

  for (genvar lag = 1; lag < MAX_LAG; lag++) begin : g_tap
    assign taps[lag] = line[lag];
  end

  // Count the samples of the pass, up to 64. A tap whose lag is beyond the
  // count still holds the previous pass, so it is read as 0 in its place.
  always_ff @(posedge clk_core) begin
    if (stream_valid) begin
      if (stream_first) begin
        fill <= 7'd1;
      end else if (!fill[6]) begin
        fill <= fill + 7'd1;
      end
    end
  end

  assign sample_index = stream_first ? 7'd0 : fill;

  // register the observation and the stream tags
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      tap_valid <= 1'b0;
    end else begin
      tap_valid <= stream_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    tap_first <= stream_valid && stream_first;
    tap_last <= stream_valid && stream_last;
    tap_pass <= stream_pass;
    tap_obs_i <= stream_obs[7:0];
    tap_obs_q <= stream_obs[15:8];
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic        [15:0] candidate [PASSES];
    logic        [5:0]  lane_lag;
    logic               lane_enable;
    logic signed [15:0] product_ii;
    logic signed [15:0] product_qq;
    logic signed [15:0] product_qi;
    logic signed [15:0] product_iq;
    logic signed [15:0] mul_ii;
    logic signed [15:0] mul_qq;
    logic signed [15:0] mul_qi;
    logic signed [15:0] mul_iq;

    // pick this lane's tap of the pass
    for (genvar pass = 0; pass < PASSES; pass++) begin : g_pass
      assign candidate[pass] = taps[pass * LANES + lane];
    end

    assign lane_lag = {stream_pass, LANE_BITS'(lane)};
    assign lane_enable = stream_valid && (sample_index >= {1'b0, lane_lag});

    always_ff @(posedge clk_core) begin
      if (lane_enable) begin
        tap_ref_i[lane] <= candidate[stream_pass][7:0];
        tap_ref_q[lane] <= candidate[stream_pass][15:8];
      end else begin
        tap_ref_i[lane] <= 8'sd0;
        tap_ref_q[lane] <= 8'sd0;
      end
    end

    // multiply by the conjugate reference
    assign product_ii = tap_obs_i * tap_ref_i[lane];
    assign product_qq = tap_obs_q * tap_ref_q[lane];
    assign product_qi = tap_obs_q * tap_ref_i[lane];
    assign product_iq = tap_obs_i * tap_ref_q[lane];

    // Register the products apart from their sum, so that the fan-out of
    // the observation tap and the multiply fill one cycle alone.
    always_ff @(posedge clk_core) begin
      mul_ii <= product_ii;
      mul_qq <= product_qq;
      mul_qi <= product_qi;
      mul_iq <= product_iq;
    end

    always_ff @(posedge clk_core) begin
      dot_i[lane] <= 17'(mul_ii) + 17'(mul_qq);
      dot_q[lane] <= 17'(mul_qi) - 17'(mul_iq);
    end

    // accumulate over the pass
    assign sum_i[lane] = acc_i[lane] + 26'(dot_i[lane]);
    assign sum_q[lane] = acc_q[lane] + 26'(dot_q[lane]);

    always_ff @(posedge clk_core) begin
      if (dot_first) begin
        acc_i[lane] <= 26'(dot_i[lane]);
        acc_q[lane] <= 26'(dot_q[lane]);
      end else begin
        acc_i[lane] <= sum_i[lane];
        acc_q[lane] <= sum_q[lane];
      end
    end

    // keep the finished sums while the next pass runs
    if (lane == LANES - 1) begin : g_hold_end
      always_ff @(posedge clk_core) begin
        if (copy) begin
          hold_i[lane] <= sum_i[lane][25:10];
          hold_q[lane] <= sum_q[lane][25:10];
        end else begin
          hold_i[lane] <= 16'sd0;
          hold_q[lane] <= 16'sd0;
        end
      end
    end else begin : g_hold_shift
      always_ff @(posedge clk_core) begin
        if (copy) begin
          hold_i[lane] <= sum_i[lane][25:10];
          hold_q[lane] <= sum_q[lane][25:10];
        end else begin
          hold_i[lane] <= hold_i[lane + 1];
          hold_q[lane] <= hold_q[lane + 1];
        end
      end
    end
  end

  // delay the tags to the accumulators
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      mul_valid <= 1'b0;
      dot_valid <= 1'b0;
    end else begin
      mul_valid <= tap_valid;
      dot_valid <= mul_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    mul_first <= tap_first;
    mul_last <= tap_last;
    mul_pass <= tap_pass;
    dot_first <= mul_first;
    dot_last <= mul_last;
    dot_pass <= mul_pass;
  end

  assign copy = dot_valid && dot_last;

  // hand the lags of a pass to the magnitude one at a time
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      hold_count <= '0;
    end else if (copy) begin
      hold_count <= (LANE_BITS + 1)'(LANES);
    end else if (hold_count != '0) begin
      hold_count <= hold_count - (LANE_BITS + 1)'(1);
    end
  end

  always_ff @(posedge clk_core) begin
    if (copy) begin
      hold_lag <= {dot_pass, LANE_BITS'(0)};
    end else begin
      hold_lag <= hold_lag + 6'd1;
    end
  end

  // Square the scaled sums in halves over two cycles: the high byte
  // squared, twice the cross product and the low byte squared.
  assign high_i = hold_i[0][15:8];
  assign high_q = hold_q[0][15:8];
  assign low_i = {1'b0, hold_i[0][7:0]};
  assign low_q = {1'b0, hold_q[0][7:0]};

  always_ff @(posedge clk_core) begin
    high_square_i <= high_i * high_i;
    high_square_q <= high_q * high_q;
    cross_i <= high_i * low_i;
    cross_q <= high_q * low_q;
    low_square_i <= low_i[7:0] * low_i[7:0];
    low_square_q <= low_q[7:0] * low_q[7:0];
    part_lag <= hold_lag;
  end

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      part_valid <= 1'b0;
      energy_valid <= 1'b0;
    end else begin
      part_valid <= hold_count != '0;
      energy_valid <= part_valid;
    end
  end

  // add the parts
  always_ff @(posedge clk_core) begin
    energy_i <= 29'((32'(high_square_i) <<< 16) + (32'(cross_i) <<< 9) + 32'(low_square_i));
    energy_q <= 29'((32'(high_square_q) <<< 16) + (32'(cross_q) <<< 9) + 32'(low_square_q));
    energy_lag <= part_lag;
  end

  // add the components
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      magnitude_valid <= 1'b0;
    end else begin
      magnitude_valid <= energy_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    magnitude <= 30'(energy_i) + 30'(energy_q);
    magnitude_lag <= energy_lag;
  end

  // keep the lowest lag of the largest magnitude
  always_ff @(posedge clk_core) begin
    if (magnitude_valid) begin
      if ((magnitude_lag == 6'd0) || (magnitude > peak)) begin
        peak <= magnitude;
        delay <= magnitude_lag;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      done <= 1'b0;
    end else begin
      done <= magnitude_valid && (magnitude_lag == 6'd63);
    end
  end

  // check that a pass streams without gaps
  // Judge the checks only after the reset has acted once, because a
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
    if (reset_seen && reset_n && tap_valid && !tap_last) begin
      corr_stream_check: assert (stream_valid);
    end
  end

endmodule
