// Full adders of the Booth compressor trees as FAx1 cells

(* techmap_celltype = "$fa" *)
module txhm_fa_map (A, B, C, X, Y);
  parameter WIDTH = 1;
  (* force_downto *) input  [WIDTH-1:0] A, B, C;
  (* force_downto *) output [WIDTH-1:0] X, Y;

  parameter _TECHMAP_CONSTMSK_A_ = {WIDTH{1'b0}};
  parameter _TECHMAP_CONSTMSK_B_ = {WIDTH{1'b0}};
  parameter _TECHMAP_CONSTMSK_C_ = {WIDTH{1'b0}};

  wire [WIDTH-1:0] carry_n, sum_n;

  genvar i;
  generate
    for (i = 0; i < WIDTH; i = i + 1) begin : g_bit
      // leave bits with a constant input to logic optimization
      if (_TECHMAP_CONSTMSK_A_[i] || _TECHMAP_CONSTMSK_B_[i] || _TECHMAP_CONSTMSK_C_[i]) begin : g_logic
        assign X[i] = (A[i] & B[i]) | (A[i] & C[i]) | (B[i] & C[i]);
        assign Y[i] = A[i] ^ B[i] ^ C[i];
      end else begin : g_cell
        FAx1_ASAP7_75t_L u_fa (.A(A[i]), .B(B[i]), .CI(C[i]), .CON(carry_n[i]), .SN(sum_n[i]));
        assign X[i] = ~carry_n[i];
        assign Y[i] = ~sum_n[i];
      end
    end
  endgenerate
endmodule
