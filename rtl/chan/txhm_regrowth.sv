// Residual regrowth filter

module txhm_regrowth (
  input  logic               clk_core,
  input  logic               clk_div4,
  input  logic               reset_n,
  input  logic [1:0]         phase,

  // residual from the fit
  input  logic               residual_valid,
  input  logic               residual_first,
  input  logic               residual_last,
  input  logic signed [15:0] residual_i,
  input  logic signed [15:0] residual_q,
  input  logic signed [15:0] w1_i,
  input  logic signed [15:0] w1_q,

  // results
  output logic               done,
  output logic [31:0]        res_pwr,
  output logic [31:0]        hp_pwr,
  output logic [15:0]        gain
);

  localparam int TAPS = 6;

  logic                      xfer_residual;
  logic                      xfer_gain;
  logic                      xfer_first;
  logic signed [15:0]        xfer_i;
  logic signed [15:0]        xfer_q;
  logic                      gain_pending;
  logic [34:0]               xfer_before;

  logic                      in_residual;
  logic                      in_gain;
  logic                      in_first;
  logic signed [15:0]        in_i;
  logic signed [15:0]        in_q;

  logic signed [15:0]        line_i [TAPS];
  logic signed [15:0]        line_q [TAPS];
  logic signed [21:0]        older_i;
  logic signed [21:0]        older_q;
  logic signed [21:0]        filter_i;
  logic signed [21:0]        filter_q;

  logic                      fir_residual;
  logic                      fir_gain;
  logic                      fir_first;
  logic signed [15:0]        fir_r_i;
  logic signed [15:0]        fir_r_q;
  logic signed [15:0]        fir_f_i;
  logic signed [15:0]        fir_f_q;

  logic signed [31:0]        r_square_i;
  logic signed [31:0]        r_square_q;
  logic signed [31:0]        f_square_i;
  logic signed [31:0]        f_square_q;
  logic        [31:0]        r_energy;
  logic        [31:0]        f_energy;
  logic        [40:0]        acc_res;
  logic        [40:0]        acc_hp;

  // Take each residual in the last clk_core cycle of its clk_div2 period,
  // which is also the last of a clk_div4 period, and hold it for clk_div4.
  // The gain item with w1 follows the last residual.
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      xfer_residual <= 1'b0;
      xfer_gain <= 1'b0;
      gain_pending <= 1'b0;
    end else if (phase == 2'd3) begin
      xfer_residual <= residual_valid;
      xfer_gain <= gain_pending;
      gain_pending <= residual_valid && residual_last;
    end
  end

  always_ff @(posedge clk_core) begin
    if (phase == 2'd3) begin
      xfer_first <= residual_first;
      xfer_i <= gain_pending ? w1_i : residual_i;
      xfer_q <= gain_pending ? w1_q : residual_q;
    end
  end

  // check the transfers between the clocks
  always_ff @(posedge clk_core) begin
    xfer_before <= {xfer_residual, xfer_gain, xfer_first, xfer_i, xfer_q};
  end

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
    if (reset_seen && reset_n && (phase == 2'd1)) begin
      residual_phase_check: assert (!residual_valid);
    end
    if (reset_seen && reset_n && (phase != 2'd0)) begin
      xfer_hold_check: assert ({xfer_residual, xfer_gain, xfer_first, xfer_i, xfer_q} === xfer_before);
    end
  end

  // take the item on clk_div4
  always_ff @(posedge clk_div4) begin
    if (!reset_n) begin
      in_residual <= 1'b0;
      in_gain <= 1'b0;
    end else begin
      in_residual <= xfer_residual;
      in_gain <= xfer_gain;
    end
  end

  always_ff @(posedge clk_div4) begin
    in_first <= xfer_first;
    in_i <= xfer_i;
    in_q <= xfer_q;
  end

  // shift the residual history, empty before the first residual
  always_ff @(posedge clk_div4) begin
    if (in_residual) begin
      line_i[0] <= in_i;
      line_q[0] <= in_q;
      for (int tap = 1; tap < TAPS; tap++) begin
        line_i[tap] <= in_first ? 16'sd0 : line_i[tap - 1];
        line_q[tap] <= in_first ? 16'sd0 : line_q[tap - 1];
      end
    end
  end

  // filter with (-1, 2, -3, 4, -3, 2, -1)
  assign older_i = 22'sd2 * line_i[0] - 22'sd3 * line_i[1] + 22'sd4 * line_i[2]
                 - 22'sd3 * line_i[3] + 22'sd2 * line_i[4] - 22'(line_i[5]);
  assign older_q = 22'sd2 * line_q[0] - 22'sd3 * line_q[1] + 22'sd4 * line_q[2]
                 - 22'sd3 * line_q[3] + 22'sd2 * line_q[4] - 22'(line_q[5]);
  assign filter_i = (in_first ? 22'sd0 : older_i) - 22'(in_i);
  assign filter_q = (in_first ? 22'sd0 : older_q) - 22'(in_q);

  always_ff @(posedge clk_div4) begin
    if (!reset_n) begin
      fir_residual <= 1'b0;
      fir_gain <= 1'b0;
    end else begin
      fir_residual <= in_residual;
      fir_gain <= in_gain;
    end
  end

  always_ff @(posedge clk_div4) begin
    fir_first <= in_first;
    fir_r_i <= in_i;
    fir_r_q <= in_q;
    fir_f_i <= filter_i[19:4];
    fir_f_q <= filter_q[19:4];
  end

  // square and accumulate
  assign r_square_i = fir_r_i * fir_r_i;
  assign r_square_q = fir_r_q * fir_r_q;
  assign f_square_i = fir_f_i * fir_f_i;
  assign f_square_q = fir_f_q * fir_f_q;
  assign r_energy = $unsigned(r_square_i) + $unsigned(r_square_q);
  assign f_energy = $unsigned(f_square_i) + $unsigned(f_square_q);

  always_ff @(posedge clk_div4) begin
    if (fir_residual) begin
      if (fir_first) begin
        acc_res <= 41'(r_energy);
        acc_hp <= 41'(f_energy);
      end else begin
        acc_res <= acc_res + 41'(r_energy);
        acc_hp <= acc_hp + 41'(f_energy);
      end
    end
  end

  // The gain item carries w1 in place of a residual, so its energy is |w1|^2.
  always_ff @(posedge clk_div4) begin
    if (fir_gain) begin
      gain <= (r_energy[31:29] != 3'b000) ? 16'hffff : r_energy[28:13];
    end
  end

  always_ff @(posedge clk_div4) begin
    if (!reset_n) begin
      done <= 1'b0;
    end else begin
      done <= fir_gain;
    end
  end

  // scale the powers
  assign res_pwr = acc_res[40] ? 32'hffff_ffff : acc_res[39:8];
  assign hp_pwr = acc_hp[40] ? 32'hffff_ffff : acc_hp[39:8];

endmodule
