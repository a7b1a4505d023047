// Outer SISO of the 4-state (5, 7) code, with forward and backward recursions, extrinsics and decisions.
module tdec_outer_siso
  import tdec_pkg::*;
#(
  parameter int TAG_W = 8
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             fwd_valid,
  input  logic             fwd_start,
  input  logic             fwd_last,
  input  logic [35:0]      fwd_alpha_init,
  input  logic [11:0]      fwd_apriori,
  input  logic [TAG_W-1:0] fwd_tag,
  output logic             ws_valid,
  output logic [47:0]      ws_data,
  output logic [TAG_W-1:0] ws_tag,
  output logic             fwd_end_valid,
  output logic [35:0]      fwd_alpha_end,

  input  logic             bwd_valid,
  input  logic             bwd_start,
  input  logic             bwd_last,
  input  logic [35:0]      bwd_beta_init,
  input  logic [47:0]      bwd_ws,
  input  logic [TAG_W-1:0] bwd_tag,
  output logic             ext_valid,
  output logic [11:0]      ext,
  output logic             dec,
  output logic [TAG_W-1:0] ext_tag,
  output logic             beta_valid,
  output logic [35:0]      beta_out,
  output logic [TAG_W-1:0] beta_tag
);

  localparam int MW = OUTER_METRIC_W;
  localparam int PATH_W = MW + 2;          // a(s) + g + b(s'), -576 to 572
  localparam int EXT_W = MW + 3;           // -1148 to 1148

  // Output registers from the forward ACS stage (stage 3) and from the scaling stage (stage 8) on.
  localparam int WS_STAGES = OUTER_FWD_LAT - 2;
  localparam int EXT_STAGES = OUTER_BWD_LAT - 7;

  typedef logic [3:0][MW-1:0] metrics_t;
  typedef logic signed [MW-1:0] relative_t;
  typedef logic signed [LLR_W-1:0] llr_t;
  typedef logic signed [PATH_W-1:0] path_t;
  typedef logic signed [EXT_W-1:0] ext_t;

  // Branch metrics in metric width, with the candidate differences that the ACS compares.
  typedef struct packed {
    logic [MW-1:0] l0;
    logic [MW-1:0] l1;
    logic [MW-1:0] sum;                    // L0 + L1
    logic [MW-1:0] sum_neg;
    logic [MW-1:0] delta;                  // L1 - L0
    logic [MW-1:0] delta_neg;
  } gamma_t;

  // TRELLIS
  function automatic int next_state(input int s, input int u);
    return 2 * u + s / 2;
  endfunction

  function automatic logic code_bit0(input int s, input int u);
    return 1'(u ^ (s % 2));
  endfunction

  function automatic logic code_bit1(input int s, input int u);
    return 1'(u ^ (s / 2) ^ (s % 2));
  endfunction

  function automatic gamma_t branch_metrics(input logic [11:0] apriori);
    gamma_t gamma;
    gamma.l0 = {{(MW - LLR_W){apriori[5]}}, apriori[5:0]};
    gamma.l1 = {{(MW - LLR_W){apriori[11]}}, apriori[11:6]};
    gamma.sum = gamma.l0 + gamma.l1;
    gamma.sum_neg = -gamma.sum;
    gamma.delta = gamma.l1 - gamma.l0;
    gamma.delta_neg = gamma.l0 - gamma.l1;
    return gamma;
  endfunction

  // Modulo compare and select of x + x_gamma against y + y_gamma. The compare is taken on
  // x - y + (x_gamma - y_gamma) so that it does not wait for the two candidate sums. x is the
  // candidate from the lower state going forward and from u = 0 going backward, and a distance
  // of exactly half the range selects y.
  function automatic logic [MW-1:0] acs_select(
    input logic [MW-1:0] x,
    input logic [MW-1:0] x_gamma,
    input logic [MW-1:0] y,
    input logic [MW-1:0] y_gamma,
    input logic [MW-1:0] gamma_delta
  );
    logic [MW-1:0] distance;
    distance = x - y + gamma_delta;
    return distance[MW-1] ? y + y_gamma : x + x_gamma;
  endfunction

  // All six compares run side by side, and ties go to the lower index, so exactly one pick is set.
  function automatic path_t max4(input path_t v0, input path_t v1, input path_t v2, input path_t v3);
    logic ge01;
    logic ge02;
    logic ge03;
    logic ge12;
    logic ge13;
    logic ge23;
    logic pick0;
    logic pick1;
    logic pick2;
    logic pick3;
    ge01 = v0 >= v1;
    ge02 = v0 >= v2;
    ge03 = v0 >= v3;
    ge12 = v1 >= v2;
    ge13 = v1 >= v3;
    ge23 = v2 >= v3;
    pick0 = ge01 & ge02 & ge03;
    pick1 = ~ge01 & ge12 & ge13;
    pick2 = ~ge02 & ~ge12 & ge23;
    pick3 = ~ge03 & ~ge13 & ~ge23;
    return ({PATH_W{pick0}} & v0) | ({PATH_W{pick1}} & v1) | ({PATH_W{pick2}} & v2) | ({PATH_W{pick3}} & v3);
  endfunction

  // The scaled value saturates exactly for x >= 42 and x <= -44, and between those x fits in 7 bits,
  // so the scaling subtract is only 7 bits wide and runs beside the two range compares.
  function automatic logic [LLR_W-1:0] scale_extrinsic(input ext_t x);
    logic signed [6:0] low;
    logic signed [5:0] scaled;
    low = x[6:0];
    scaled = 6'(low - (low >>> 2));
    if (x >= 42) begin
      return 6'b011111;
    end else if (x <= -44) begin
      return 6'b100000;
    end
    return scaled;
  endfunction

  // FORWARD INPUT REGISTERS
  logic             fwd_in_valid;
  logic             fwd_in_start;
  logic             fwd_in_last;
  metrics_t         fwd_in_alpha_init;
  logic [11:0]      fwd_in_apriori;
  logic [TAG_W-1:0] fwd_in_tag;

  always_ff @(posedge clk) begin
    fwd_in_start <= fwd_start;
    fwd_in_last <= fwd_last;
    fwd_in_alpha_init <= fwd_alpha_init;
    fwd_in_apriori <= fwd_apriori;
    fwd_in_tag <= fwd_tag;
  end

  // FORWARD BRANCH METRICS
  logic             fwd_branch_valid;
  logic             fwd_branch_start;
  logic             fwd_branch_last;
  metrics_t         fwd_branch_alpha_init;
  gamma_t           fwd_gamma;
  logic [TAG_W-1:0] fwd_branch_tag;

  always_ff @(posedge clk) begin
    fwd_branch_start <= fwd_in_start;
    fwd_branch_last <= fwd_in_last;
    fwd_branch_alpha_init <= fwd_in_alpha_init;
    fwd_gamma <= branch_metrics(fwd_in_apriori);
    fwd_branch_tag <= fwd_in_tag;
  end

  // FORWARD ACS
  metrics_t alpha;                         // A(k+1) of the last step
  metrics_t alpha_current;                 // A(k) of the step in the ACS
  metrics_t alpha_next;
  logic     fwd_end_pending;

  assign alpha_current = fwd_branch_start ? fwd_branch_alpha_init : alpha;

  assign alpha_next[0] = acs_select(alpha_current[0], '0, alpha_current[1], fwd_gamma.sum, fwd_gamma.sum_neg);
  assign alpha_next[1] = acs_select(alpha_current[2], fwd_gamma.l1, alpha_current[3], fwd_gamma.l0, fwd_gamma.delta);
  assign alpha_next[2] = acs_select(alpha_current[0], fwd_gamma.sum, alpha_current[1], '0, fwd_gamma.sum);
  assign alpha_next[3] = acs_select(alpha_current[2], fwd_gamma.l0, alpha_current[3], fwd_gamma.l1, fwd_gamma.delta_neg);

  always_ff @(posedge clk) begin
    if (fwd_branch_valid) begin
      alpha <= alpha_next;
    end
  end

  // WINDOW STORE WORD AND END METRIC
  logic             ws_valid_pipe [WS_STAGES];
  logic [47:0]      ws_data_pipe [WS_STAGES];
  logic [TAG_W-1:0] ws_tag_pipe [WS_STAGES];

  always_ff @(posedge clk) begin
    ws_data_pipe[0] <= {alpha_current, fwd_gamma.l1[LLR_W-1:0], fwd_gamma.l0[LLR_W-1:0]};
    ws_tag_pipe[0] <= fwd_branch_tag;
    for (int n = 1; n < WS_STAGES; n++) begin
      ws_data_pipe[n] <= ws_data_pipe[n-1];
      ws_tag_pipe[n] <= ws_tag_pipe[n-1];
    end
    if (fwd_end_pending) begin
      fwd_alpha_end <= alpha;
    end
  end

  assign ws_valid = ws_valid_pipe[WS_STAGES-1];
  assign ws_data = ws_data_pipe[WS_STAGES-1];
  assign ws_tag = ws_tag_pipe[WS_STAGES-1];

  // FORWARD VALID BITS
  always_ff @(posedge clk) begin
    if (rst) begin
      fwd_in_valid <= 1'b0;
      fwd_branch_valid <= 1'b0;
      for (int n = 0; n < WS_STAGES; n++) begin
        ws_valid_pipe[n] <= 1'b0;
      end
      fwd_end_pending <= 1'b0;
      fwd_end_valid <= 1'b0;
    end else begin
      fwd_in_valid <= fwd_valid;
      fwd_branch_valid <= fwd_in_valid;
      ws_valid_pipe[0] <= fwd_branch_valid;
      for (int n = 1; n < WS_STAGES; n++) begin
        ws_valid_pipe[n] <= ws_valid_pipe[n-1];
      end
      fwd_end_pending <= fwd_branch_valid & fwd_branch_last;
      fwd_end_valid <= fwd_end_pending;
    end
  end

  // BACKWARD INPUT REGISTERS
  logic             bwd_in_valid;
  logic             bwd_in_start;
  logic             bwd_in_last;
  metrics_t         bwd_in_beta_init;
  logic [47:0]      bwd_in_ws;
  logic [TAG_W-1:0] bwd_in_tag;

  always_ff @(posedge clk) begin
    bwd_in_start <= bwd_start;
    bwd_in_last <= bwd_last;
    bwd_in_beta_init <= bwd_beta_init;
    bwd_in_ws <= bwd_ws;
    bwd_in_tag <= bwd_tag;
  end

  // BACKWARD BRANCH METRICS AND RELATIVE ALPHA
  logic             bwd_branch_valid;
  logic             bwd_branch_start;
  logic             bwd_branch_last;
  metrics_t         bwd_branch_beta_init;
  gamma_t           bwd_gamma;
  relative_t        bwd_branch_alpha [1:3];  // a(s) = A(k, s) - A(k, 0)
  logic [TAG_W-1:0] bwd_branch_tag;
  metrics_t         ws_alpha;

  assign ws_alpha = bwd_in_ws[47:12];

  always_ff @(posedge clk) begin
    bwd_branch_start <= bwd_in_start;
    bwd_branch_last <= bwd_in_last;
    bwd_branch_beta_init <= bwd_in_beta_init;
    bwd_gamma <= branch_metrics(bwd_in_ws[11:0]);
    for (int s = 1; s < 4; s++) begin
      bwd_branch_alpha[s] <= ws_alpha[s] - ws_alpha[0];
    end
    bwd_branch_tag <= bwd_in_tag;
  end

  // BACKWARD ACS
  metrics_t beta;                          // B(k) of the last step
  metrics_t beta_current;                  // B(k+1) of the step in the ACS
  metrics_t beta_next;

  assign beta_current = bwd_branch_start ? bwd_branch_beta_init : beta;

  assign beta_next[0] = acs_select(beta_current[0], '0, beta_current[2], bwd_gamma.sum, bwd_gamma.sum_neg);
  assign beta_next[1] = acs_select(beta_current[0], bwd_gamma.sum, beta_current[2], '0, bwd_gamma.sum);
  assign beta_next[2] = acs_select(beta_current[1], bwd_gamma.l1, beta_current[3], bwd_gamma.l0, bwd_gamma.delta);
  assign beta_next[3] = acs_select(beta_current[1], bwd_gamma.l0, beta_current[3], bwd_gamma.l1, bwd_gamma.delta_neg);

  always_ff @(posedge clk) begin
    if (bwd_branch_valid) begin
      beta <= beta_next;
    end
  end

  // ACS OUTPUT REGISTERS
  logic             acs_valid;
  logic             acs_last;
  metrics_t         acs_beta;              // B(k+1)
  relative_t        acs_alpha [1:3];
  llr_t             acs_l0;
  llr_t             acs_l1;
  logic [TAG_W-1:0] acs_tag;

  always_ff @(posedge clk) begin
    acs_last <= bwd_branch_last;
    acs_beta <= beta_current;
    for (int s = 1; s < 4; s++) begin
      acs_alpha[s] <= bwd_branch_alpha[s];
    end
    acs_l0 <= bwd_gamma.l0[LLR_W-1:0];
    acs_l1 <= bwd_gamma.l1[LLR_W-1:0];
    acs_tag <= bwd_branch_tag;
  end

  // END METRIC OF A WINDOW
  always_ff @(posedge clk) begin
    if (acs_valid & acs_last) begin
      beta_out <= beta;
      beta_tag <= acs_tag;
    end
  end

  // RELATIVE BETA
  logic             relative_valid;
  relative_t        relative_alpha [1:3];
  relative_t        relative_beta [1:3];   // b(s') = B(k+1, s') - B(k+1, 0)
  llr_t             relative_l0;
  llr_t             relative_l1;
  logic [TAG_W-1:0] relative_tag;

  always_ff @(posedge clk) begin
    for (int s = 1; s < 4; s++) begin
      relative_alpha[s] <= acs_alpha[s];
      relative_beta[s] <= acs_beta[s] - acs_beta[0];
    end
    relative_l0 <= acs_l0;
    relative_l1 <= acs_l1;
    relative_tag <= acs_tag;
  end

  // PATH METRICS
  // Each branch 2s + u keeps M, M less c0 L0 and M less c1 L1. The zero terms fold away.
  logic             path_valid;
  path_t            path_full [8];
  path_t            path_no_l0 [8];
  path_t            path_no_l1 [8];
  logic [TAG_W-1:0] path_tag;
  path_t            path_full_next [8];
  path_t            path_no_l0_next [8];
  path_t            path_no_l1_next [8];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int u = 0; u < 2; u++) begin
        path_t base;
        path_t l0_term;
        path_t l1_term;
        base = '0;
        if (s != 0) begin
          base = base + path_t'(relative_alpha[s]);
        end
        if (next_state(s, u) != 0) begin
          base = base + path_t'(relative_beta[next_state(s, u)]);
        end
        l0_term = code_bit0(s, u) ? path_t'(relative_l0) : '0;
        l1_term = code_bit1(s, u) ? path_t'(relative_l1) : '0;
        path_full_next[2*s+u] = base + l0_term + l1_term;
        path_no_l0_next[2*s+u] = base + l1_term;
        path_no_l1_next[2*s+u] = base + l0_term;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      path_full[b] <= path_full_next[b];
      path_no_l0[b] <= path_no_l0_next[b];
      path_no_l1[b] <= path_no_l1_next[b];
    end
    path_tag <= relative_tag;
  end

  // MAXIMA BY CODE BIT AND INPUT BIT
  logic             max_valid;
  path_t            max_c0_one;
  path_t            max_c0_zero;
  path_t            max_c1_one;
  path_t            max_c1_zero;
  path_t            max_u_one;
  path_t            max_u_zero;
  logic [TAG_W-1:0] max_tag;

  always_ff @(posedge clk) begin
    max_c0_one <= max4(path_no_l0[1], path_no_l0[2], path_no_l0[5], path_no_l0[6]);
    max_c0_zero <= max4(path_no_l0[0], path_no_l0[3], path_no_l0[4], path_no_l0[7]);
    max_c1_one <= max4(path_no_l1[1], path_no_l1[2], path_no_l1[4], path_no_l1[7]);
    max_c1_zero <= max4(path_no_l1[0], path_no_l1[3], path_no_l1[5], path_no_l1[6]);
    max_u_one <= max4(path_full[1], path_full[3], path_full[5], path_full[7]);
    max_u_zero <= max4(path_full[0], path_full[2], path_full[4], path_full[6]);
    max_tag <= path_tag;
  end

  // EXTRINSIC DIFFERENCE AND DECISION
  logic             extrinsic_valid;
  ext_t             extrinsic_c0;
  ext_t             extrinsic_c1;
  logic             decision;
  logic [TAG_W-1:0] extrinsic_tag;

  always_ff @(posedge clk) begin
    extrinsic_c0 <= max_c0_one - max_c0_zero;
    extrinsic_c1 <= max_c1_one - max_c1_zero;
    decision <= max_u_one > max_u_zero;
    extrinsic_tag <= max_tag;
  end

  // SCALING AND SATURATION
  logic             ext_valid_pipe [EXT_STAGES];
  logic [11:0]      ext_pipe [EXT_STAGES];
  logic             dec_pipe [EXT_STAGES];
  logic [TAG_W-1:0] ext_tag_pipe [EXT_STAGES];

  always_ff @(posedge clk) begin
    ext_pipe[0] <= {scale_extrinsic(extrinsic_c1), scale_extrinsic(extrinsic_c0)};
    dec_pipe[0] <= decision;
    ext_tag_pipe[0] <= extrinsic_tag;
    for (int n = 1; n < EXT_STAGES; n++) begin
      ext_pipe[n] <= ext_pipe[n-1];
      dec_pipe[n] <= dec_pipe[n-1];
      ext_tag_pipe[n] <= ext_tag_pipe[n-1];
    end
  end

  assign ext_valid = ext_valid_pipe[EXT_STAGES-1];
  assign ext = ext_pipe[EXT_STAGES-1];
  assign dec = dec_pipe[EXT_STAGES-1];
  assign ext_tag = ext_tag_pipe[EXT_STAGES-1];

  // BACKWARD VALID BITS
  always_ff @(posedge clk) begin
    if (rst) begin
      bwd_in_valid <= 1'b0;
      bwd_branch_valid <= 1'b0;
      acs_valid <= 1'b0;
      beta_valid <= 1'b0;
      relative_valid <= 1'b0;
      path_valid <= 1'b0;
      max_valid <= 1'b0;
      extrinsic_valid <= 1'b0;
      for (int n = 0; n < EXT_STAGES; n++) begin
        ext_valid_pipe[n] <= 1'b0;
      end
    end else begin
      bwd_in_valid <= bwd_valid;
      bwd_branch_valid <= bwd_in_valid;
      acs_valid <= bwd_branch_valid;
      beta_valid <= acs_valid & acs_last;
      relative_valid <= acs_valid;
      path_valid <= relative_valid;
      max_valid <= path_valid;
      extrinsic_valid <= max_valid;
      ext_valid_pipe[0] <= extrinsic_valid;
      for (int n = 1; n < EXT_STAGES; n++) begin
        ext_valid_pipe[n] <= ext_valid_pipe[n-1];
      end
    end
  end

endmodule
