// Delayed LMS fit

module txhm_lms (
  input  logic               clk_div2,
  input  logic               reset_n,

  // pair stream from clk_core
  input  logic               pair_valid,
  input  logic               pair_first,
  input  logic               pair_last,
  input  logic               pair_update,
  input  logic [31:0]        pair_x,
  input  logic [31:0]        pair_y,
  input  logic [7:0]         mu_shift,

  // residual toward clk_core
  output logic               residual_valid,
  output logic               residual_first,
  output logic               residual_last,
  output logic signed [15:0] residual_i,
  output logic signed [15:0] residual_q,

  // coefficients
  output logic               fit_done,
  output logic signed [15:0] w1_i,
  output logic signed [15:0] w1_q,
  output logic signed [15:0] w3_i,
  output logic signed [15:0] w3_q
);

  logic                      in_valid;
  logic                      in_first;
  logic                      in_last;
  logic                      in_update;
  logic signed [15:0]        in_x_i;
  logic signed [15:0]        in_x_q;
  logic signed [15:0]        in_y_i;
  logic signed [15:0]        in_y_q;

  logic        [3:0]         shift_w1;
  logic        [3:0]         shift_w3;

  logic signed [31:0]        power_i;
  logic signed [31:0]        power_q;
  logic        [31:0]        power;
  logic        [14:0]        power_scaled;

  logic                      basis_valid;
  logic                      basis_last;
  logic                      basis_first;
  logic                      basis_update;
  logic signed [15:0]        basis_x_i;
  logic signed [15:0]        basis_x_q;
  logic signed [15:0]        basis_y_i;
  logic signed [15:0]        basis_y_q;
  logic        [14:0]        basis_pw;

  logic signed [31:0]        cubic_i;
  logic signed [31:0]        cubic_q;

  logic                      shape_valid;
  logic                      shape_first;
  logic                      shape_last;
  logic                      shape_update;
  logic signed [15:0]        shape_x_i;
  logic signed [15:0]        shape_x_q;
  logic signed [15:0]        shape_y_i;
  logic signed [15:0]        shape_y_q;
  logic signed [15:0]        shape_z_i;
  logic signed [15:0]        shape_z_q;

  logic signed [25:0]        acc_w1_i;
  logic signed [25:0]        acc_w1_q;
  logic signed [25:0]        acc_w3_i;
  logic signed [25:0]        acc_w3_q;

  logic signed [31:0]        w1i_xi;
  logic signed [31:0]        w1q_xq;
  logic signed [31:0]        w3i_zi;
  logic signed [31:0]        w3q_zq;
  logic signed [31:0]        w1i_xq;
  logic signed [31:0]        w1q_xi;
  logic signed [31:0]        w3i_zq;
  logic signed [31:0]        w3q_zi;
  logic signed [33:0]        estimate_i;
  logic signed [33:0]        estimate_q;

  logic                      est_valid;
  logic                      est_first;
  logic                      est_last;
  logic                      est_update;
  logic signed [15:0]        est_x_i;
  logic signed [15:0]        est_x_q;
  logic signed [15:0]        est_y_i;
  logic signed [15:0]        est_y_q;
  logic signed [15:0]        est_z_i;
  logic signed [15:0]        est_z_q;
  logic signed [15:0]        est_s_i;
  logic signed [15:0]        est_s_q;

  logic signed [15:0]        error_i;
  logic signed [15:0]        error_q;
  logic signed [31:0]        ei_xi;
  logic signed [31:0]        eq_xq;
  logic signed [31:0]        eq_xi;
  logic signed [31:0]        ei_xq;
  logic signed [31:0]        ei_zi;
  logic signed [31:0]        eq_zq;
  logic signed [31:0]        eq_zi;
  logic signed [31:0]        ei_zq;

  logic                      err_valid;
  logic                      err_first;
  logic                      err_last;
  logic                      err_update;
  logic signed [15:0]        err_e_i;
  logic signed [15:0]        err_e_q;
  logic signed [32:0]        err_grad_w1_i;
  logic signed [32:0]        err_grad_w1_q;
  logic signed [32:0]        err_grad_w3_i;
  logic signed [32:0]        err_grad_w3_q;

  // clamp an estimate to 16 bits after the 13-bit scaling
  function automatic logic signed [15:0] scale_estimate(input logic signed [33:0] value);
    if (value[33:28] == {6{value[33]}}) begin
      return value[28:13];
    end else if (value[33]) begin
      return 16'sh8000;
    end else begin
      return 16'sh7fff;
    end
  endfunction

  // clamp a difference to 16 bits
  function automatic logic signed [15:0] clamp16(input logic signed [16:0] value);
    if (value[16] == value[15]) begin
      return value[15:0];
    end else if (value[16]) begin
      return 16'sh8000;
    end else begin
      return 16'sh7fff;
    end
  endfunction

  // shift, add and clamp one accumulator
  function automatic logic signed [25:0] accumulate(
    input logic signed [25:0] acc,
    input logic signed [32:0] gradient,
    input logic        [3:0]  shift
  );
    logic signed [32:0] step;
    logic signed [33:0] total;
    step = gradient >>> shift;
    total = 34'(acc) + 34'(step);
    if (total[33:25] == {9{total[33]}}) begin
      return total[25:0];
    end else if (total[33]) begin
      return 26'sh2000000;
    end else begin
      return 26'sh1ffffff;
    end
  endfunction

  // take the pair
  always_ff @(posedge clk_div2) begin
    if (!reset_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk_div2) begin
    in_first <= pair_valid && pair_first;
    in_last <= pair_valid && pair_last;
    in_update <= pair_update;
    in_x_i <= pair_x[15:0];
    in_x_q <= pair_x[31:16];
    in_y_i <= pair_y[15:0];
    in_y_q <= pair_y[31:16];
  end

  // take the step shifts with the first pair of a fit
  always_ff @(posedge clk_div2) begin
    if (pair_valid && pair_first && pair_update) begin
      shift_w1 <= mu_shift[3:0];
      shift_w3 <= mu_shift[7:4];
    end
  end

  // form the power of x
  assign power_i = in_x_i * in_x_i;
  assign power_q = in_x_q * in_x_q;
  assign power = $unsigned(power_i) + $unsigned(power_q);
  assign power_scaled = (power[31:30] != 2'b00) ? 15'h7fff : power[29:15];

  always_ff @(posedge clk_div2) begin
    if (!reset_n) begin
      basis_valid <= 1'b0;
    end else begin
      basis_valid <= in_valid;
    end
  end

  always_ff @(posedge clk_div2) begin
    basis_first <= in_first;
    basis_last <= in_last;
    basis_update <= in_update;
    basis_x_i <= in_x_i;
    basis_x_q <= in_x_q;
    basis_y_i <= in_y_i;
    basis_y_q <= in_y_q;
    basis_pw <= power_scaled;
  end

  // form the third-order basis
  assign cubic_i = basis_x_i * $signed({1'b0, basis_pw});
  assign cubic_q = basis_x_q * $signed({1'b0, basis_pw});

  always_ff @(posedge clk_div2) begin
    if (!reset_n) begin
      shape_valid <= 1'b0;
    end else begin
      shape_valid <= basis_valid;
    end
  end

  always_ff @(posedge clk_div2) begin
    shape_first <= basis_first;
    shape_last <= basis_last;
    shape_update <= basis_update;
    shape_x_i <= basis_x_i;
    shape_x_q <= basis_x_q;
    shape_y_i <= basis_y_i;
    shape_y_q <= basis_y_q;
    shape_z_i <= cubic_i[30:15];
    shape_z_q <= cubic_q[30:15];
  end

  // estimate with the current coefficients
  assign w1_i = acc_w1_i[25:10];
  assign w1_q = acc_w1_q[25:10];
  assign w3_i = acc_w3_i[25:10];
  assign w3_q = acc_w3_q[25:10];

  assign w1i_xi = w1_i * shape_x_i;
  assign w1q_xq = w1_q * shape_x_q;
  assign w3i_zi = w3_i * shape_z_i;
  assign w3q_zq = w3_q * shape_z_q;
  assign w1i_xq = w1_i * shape_x_q;
  assign w1q_xi = w1_q * shape_x_i;
  assign w3i_zq = w3_i * shape_z_q;
  assign w3q_zi = w3_q * shape_z_i;

  assign estimate_i = 34'(w1i_xi) - 34'(w1q_xq) + 34'(w3i_zi) - 34'(w3q_zq);
  assign estimate_q = 34'(w1i_xq) + 34'(w1q_xi) + 34'(w3i_zq) + 34'(w3q_zi);

  always_ff @(posedge clk_div2) begin
    if (!reset_n) begin
      est_valid <= 1'b0;
    end else begin
      est_valid <= shape_valid;
    end
  end

  always_ff @(posedge clk_div2) begin
    est_first <= shape_first;
    est_last <= shape_last;
    est_update <= shape_update;
    est_x_i <= shape_x_i;
    est_x_q <= shape_x_q;
    est_y_i <= shape_y_i;
    est_y_q <= shape_y_q;
    est_z_i <= shape_z_i;
    est_z_q <= shape_z_q;
    est_s_i <= scale_estimate(estimate_i);
    est_s_q <= scale_estimate(estimate_q);
  end

  // Form the error and the gradient in one cycle, so that the accumulate
  // stands alone in the third cycle of the loop. The estimate of sample
  // m + 3 is the first to use the update of sample m.
  assign error_i = clamp16(17'(est_y_i) - 17'(est_s_i));
  assign error_q = clamp16(17'(est_y_q) - 17'(est_s_q));

  assign ei_xi = error_i * est_x_i;
  assign eq_xq = error_q * est_x_q;
  assign eq_xi = error_q * est_x_i;
  assign ei_xq = error_i * est_x_q;
  assign ei_zi = error_i * est_z_i;
  assign eq_zq = error_q * est_z_q;
  assign eq_zi = error_q * est_z_i;
  assign ei_zq = error_i * est_z_q;

  always_ff @(posedge clk_div2) begin
    if (!reset_n) begin
      err_valid <= 1'b0;
    end else begin
      err_valid <= est_valid;
    end
  end

  always_ff @(posedge clk_div2) begin
    err_first <= est_first;
    err_last <= est_last;
    err_update <= est_update;
    err_e_i <= error_i;
    err_e_q <= error_q;
    err_grad_w1_i <= 33'(ei_xi) + 33'(eq_xq);
    err_grad_w1_q <= 33'(eq_xi) - 33'(ei_xq);
    err_grad_w3_i <= 33'(ei_zi) + 33'(eq_zq);
    err_grad_w3_q <= 33'(eq_zi) - 33'(ei_zq);
  end

  // accumulate, or start the fit from w1 = 1.0
  always_ff @(posedge clk_div2) begin
    if (in_first && in_update) begin
      acc_w1_i <= 26'sh0800000;
      acc_w1_q <= 26'sh0000000;
      acc_w3_i <= 26'sh0000000;
      acc_w3_q <= 26'sh0000000;
    end else if (err_valid && err_update) begin
      acc_w1_i <= accumulate(acc_w1_i, err_grad_w1_i, shift_w1);
      acc_w1_q <= accumulate(acc_w1_q, err_grad_w1_q, shift_w1);
      acc_w3_i <= accumulate(acc_w3_i, err_grad_w3_i, shift_w3);
      acc_w3_q <= accumulate(acc_w3_q, err_grad_w3_q, shift_w3);
    end
  end

  // flag the last update of the fit
  always_ff @(posedge clk_div2) begin
    if (!reset_n) begin
      fit_done <= 1'b0;
    end else begin
      fit_done <= err_valid && err_update && err_last;
    end
  end

  // pass the residual on
  assign residual_valid = err_valid && !err_update;
  assign residual_first = err_first;
  assign residual_last = err_last;
  assign residual_i = err_e_i;
  assign residual_q = err_e_q;

endmodule
