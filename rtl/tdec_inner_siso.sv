// Inner SISO of the accumulate-PPM trellis, with forward and backward recursions and extrinsic output.
module tdec_inner_siso
  import tdec_pkg::*;
#(
  parameter int TAG_W = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [47:0]      table_llr,

  input  logic             fwd_valid,
  input  logic             fwd_start,
  input  logic             fwd_last,
  input  logic [19:0]      fwd_alpha_init,
  input  logic [47:0]      fwd_counts,
  input  logic [23:0]      fwd_apriori,
  input  logic [TAG_W-1:0] fwd_tag,
  output logic             ws_valid,
  output logic [91:0]      ws_data,
  output logic [TAG_W-1:0] ws_tag,
  output logic             fwd_end_valid,
  output logic [19:0]      fwd_alpha_end,

  input  logic             bwd_valid,
  input  logic             bwd_start,
  input  logic             bwd_last,
  input  logic [19:0]      bwd_beta_init,
  input  logic [91:0]      bwd_ws,
  input  logic [TAG_W-1:0] bwd_tag,
  output logic             ext_valid,
  output logic [23:0]      ext,
  output logic [TAG_W-1:0] ext_tag,
  output logic             beta_valid,
  output logic [19:0]      beta_out,
  output logic [TAG_W-1:0] beta_tag
);

  localparam int METRIC_W = INNER_METRIC_W;
  localparam int SUM_W = LLR_W + 2;           // four a-priori LLRs, -128 to 124
  localparam int BRANCH_W = LLR_W + 3;        // g, -160 to 155
  localparam int DELTA_W = BRANCH_W + 1;
  localparam int PARTIAL_W = METRIC_W + 1;    // a(s) + g, -672 to 666
  localparam int PATH_W = METRIC_W + 2;       // a(s) + g + b(s'), -1184 to 1177
  localparam int EXT_W = METRIC_W + 3;        // E, -2392 to 2393

  localparam int FWD = 0;
  localparam int BWD = 1;

  // Output register stages behind the ACS (stage 4) and behind scaling (stage 8), which pad
  // the pipelines to the package latencies. Those must be at least 5 and 9.
  localparam int WS_STAGES = INNER_FWD_LAT - 4;
  localparam int EXT_STAGES = INNER_BWD_LAT - 8;

  typedef logic signed [LLR_W-1:0] llr_t;
  typedef logic signed [METRIC_W-1:0] metric_t;
  typedef logic signed [BRANCH_W-1:0] branch_t;
  typedef logic signed [PARTIAL_W-1:0] partial_t;
  typedef logic signed [PATH_W-1:0] path_t;
  typedef logic signed [EXT_W-1:0] ext_t;

  // Slot of pattern u from state s, with u(i) in bit i of the pattern.
  function automatic logic [3:0] slot_of(input logic state, input logic [3:0] pattern);
    logic [3:0] slot;
    slot[3] = state ^ pattern[0];
    slot[2] = slot[3] ^ pattern[1];
    slot[1] = slot[2] ^ pattern[2];
    slot[0] = slot[1] ^ pattern[3];
    return slot;
  endfunction

  // The r-th of the eight patterns with the given parity.
  function automatic logic [3:0] pattern_of(input logic parity, input logic [2:0] r);
    return {parity ^ (^r), r};
  endfunction

  function automatic branch_t branch_max(input branch_t a, input branch_t b);
    return (a >= b) ? a : b;
  endfunction

  function automatic partial_t partial_max(input partial_t a, input partial_t b);
    return (a >= b) ? a : b;
  endfunction

  // LLR TABLE
  llr_t table_q [8];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      table_q[k] <= table_llr[LLR_W*k +: LLR_W];
    end
  end

  // STEP CONTROL PIPELINE
  logic             valid [2][1:4];
  logic             start [2][1:3];
  logic             last [2][1:4];
  logic [19:0]      init [2][1:3];
  logic [TAG_W-1:0] tag [2][1:4];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int d = 0; d < 2; d++) begin
        for (int n = 1; n <= 4; n++) begin
          valid[d][n] <= 1'b0;
        end
      end
    end else begin
      valid[FWD][1] <= fwd_valid;
      valid[BWD][1] <= bwd_valid;
      for (int d = 0; d < 2; d++) begin
        for (int n = 2; n <= 4; n++) begin
          valid[d][n] <= valid[d][n-1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    start[FWD][1] <= fwd_start;
    last[FWD][1] <= fwd_last;
    init[FWD][1] <= fwd_alpha_init;
    tag[FWD][1] <= fwd_tag;
    start[BWD][1] <= bwd_start;
    last[BWD][1] <= bwd_last;
    init[BWD][1] <= bwd_beta_init;
    tag[BWD][1] <= bwd_tag;
    for (int d = 0; d < 2; d++) begin
      for (int n = 2; n <= 4; n++) begin
        last[d][n] <= last[d][n-1];
        tag[d][n] <= tag[d][n-1];
      end
      for (int n = 2; n <= 3; n++) begin
        start[d][n] <= start[d][n-1];
        init[d][n] <= init[d][n-1];
      end
    end
  end

  // STAGE 1, INPUT REGISTERS
  logic [47:0] counts_1 [2];
  logic [23:0] apriori_1 [2];
  metric_t     alpha_1 [2];                 // A(t) of the stored word

  always_ff @(posedge clk) begin
    counts_1[FWD] <= fwd_counts;
    apriori_1[FWD] <= fwd_apriori;
    counts_1[BWD] <= bwd_ws[47:0];
    apriori_1[BWD] <= bwd_ws[71:48];
    alpha_1[0] <= bwd_ws[81:72];
    alpha_1[1] <= bwd_ws[91:82];
  end

  // BRANCH METRICS
  // The pattern sums are built from pair sums so that the 16 of them share two adders.
  branch_t branch [2][2][16];
  metric_t alpha_diff;

  always_comb begin
    for (int d = 0; d < 2; d++) begin
      llr_t                    slot_llr [16];
      llr_t                    apriori [4];
      logic signed [SUM_W-2:0] low [4];
      logic signed [SUM_W-2:0] high [4];
      logic signed [SUM_W-1:0] pattern_sum [16];

      for (int m = 0; m < 16; m++) begin
        slot_llr[m] = table_q[counts_1[d][3*m +: 3]];
      end

      for (int i = 0; i < 4; i++) begin
        apriori[i] = apriori_1[d][LLR_W*i +: LLR_W];
      end
      low[0] = '0;
      low[1] = (SUM_W-1)'(apriori[0]);
      low[2] = (SUM_W-1)'(apriori[1]);
      low[3] = apriori[0] + apriori[1];
      high[0] = '0;
      high[1] = (SUM_W-1)'(apriori[2]);
      high[2] = (SUM_W-1)'(apriori[3]);
      high[3] = apriori[2] + apriori[3];
      for (int p = 0; p < 16; p++) begin
        pattern_sum[p] = low[p[1:0]] + high[p[3:2]];
      end

      for (int s = 0; s < 2; s++) begin
        for (int p = 0; p < 16; p++) begin
          branch[d][s][p] = BRANCH_W'(slot_llr[slot_of(s[0], p[3:0])]) + pattern_sum[p];
        end
      end
    end

    alpha_diff = alpha_1[1] - alpha_1[0];
  end

  // STAGE 2
  branch_t branch_2 [2][2][16];
  metric_t alpha_diff_2;

  always_ff @(posedge clk) begin
    branch_2 <= branch;
    alpha_diff_2 <= alpha_diff;
  end

  // SUPER-BRANCH TREES, FIRST TWO LEVELS
  // super[d][k][j] joins metric k of the old step to metric j of the new one. The backward
  // direction runs from s' to s, so its super-branches are G transposed.
  branch_t super_pair [2][2][2][2];

  always_comb begin
    for (int d = 0; d < 2; d++) begin
      for (int k = 0; k < 2; k++) begin
        for (int j = 0; j < 2; j++) begin
          branch_t leaf [8];
          branch_t level [4];
          logic    source;

          source = (d == FWD) ? k[0] : j[0];
          for (int r = 0; r < 8; r++) begin
            leaf[r] = branch_2[d][source][pattern_of(k[0] ^ j[0], r[2:0])];
          end
          for (int r = 0; r < 4; r++) begin
            level[r] = branch_max(leaf[r], leaf[r+4]);
          end
          super_pair[d][k][j][0] = branch_max(level[0], level[2]);
          super_pair[d][k][j][1] = branch_max(level[1], level[3]);
        end
      end
    end
  end

  // PARTIAL PATH METRICS
  // a(s) + g(s, u) of the backward step, grouped by end state s' and indexed by pattern.
  partial_t partial [2][16];

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      for (int p = 0; p < 16; p++) begin
        logic state;

        state = e[0] ^ (^p[3:0]);
        if (state == 1'b0) begin
          partial[e][p] = PARTIAL_W'(branch_2[BWD][0][p]);
        end else begin
          partial[e][p] = alpha_diff_2 + PARTIAL_W'(branch_2[BWD][1][p]);
        end
      end
    end
  end

  // STAGE 3
  branch_t  super_pair_3 [2][2][2][2];
  partial_t partial_3 [2][16];

  always_ff @(posedge clk) begin
    super_pair_3 <= super_pair;
    partial_3 <= partial;
  end

  // SUPER-BRANCH METRICS AND COMPARE OPERANDS
  branch_t                   super_branch [2][2][2];
  logic signed [DELTA_W-1:0] super_delta [2][2];

  always_comb begin
    for (int d = 0; d < 2; d++) begin
      for (int k = 0; k < 2; k++) begin
        for (int j = 0; j < 2; j++) begin
          super_branch[d][k][j] = branch_max(super_pair_3[d][k][j][0], super_pair_3[d][k][j][1]);
        end
      end
      for (int j = 0; j < 2; j++) begin
        super_delta[d][j] = super_branch[d][0][j] - super_branch[d][1][j];
      end
    end
  end

  // EXTRINSIC TREES, FIRST TWO LEVELS
  // Bits 0 and 1 reduce over u3 and u2 first, bits 2 and 3 over u0 and u1.
  partial_t reduced_low [2][4];             // indexed by u1 u0
  partial_t reduced_high [2][4];            // indexed by u3 u2

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      partial_t low [8];
      partial_t high [8];

      for (int r = 0; r < 8; r++) begin
        low[r] = partial_max(partial_3[e][r], partial_3[e][r+8]);
        high[r] = partial_max(partial_3[e][2*r], partial_3[e][2*r+1]);
      end
      for (int r = 0; r < 4; r++) begin
        reduced_low[e][r] = partial_max(low[r], low[r+4]);
        reduced_high[e][r] = partial_max(high[2*r], high[2*r+1]);
      end
    end
  end

  // STAGE 4
  branch_t                   super_4 [2][2][2];
  logic signed [DELTA_W-1:0] delta_4 [2][2];
  partial_t                  reduced_low_4 [2][4];
  partial_t                  reduced_high_4 [2][4];

  always_ff @(posedge clk) begin
    super_4 <= super_branch;
    delta_4 <= super_delta;
    reduced_low_4 <= reduced_low;
    reduced_high_4 <= reduced_high;
  end

  // ADD COMPARE SELECT
  // A window start loads its initial metrics while it is still in stage 3, so that no select
  // sits in front of the adders. The compare m0 - m1 + delta goes through one full-adder row
  // written out by hand, so that it maps to a single two-input adder rather than a generic
  // three-input sum.
  metric_t metric_q [2][2];                 // metrics at the start of the step in stage 4
  metric_t metric_next [2][2];

  always_comb begin
    for (int d = 0; d < 2; d++) begin
      for (int j = 0; j < 2; j++) begin
        metric_t from_zero;
        metric_t from_one;
        metric_t zero;
        metric_t one_inverse;
        metric_t delta;
        metric_t sum;
        metric_t compare;
        logic [METRIC_W-2:0] carry;

        from_zero = metric_q[d][0] + METRIC_W'(super_4[d][0][j]);
        from_one = metric_q[d][1] + METRIC_W'(super_4[d][1][j]);

        zero = metric_q[d][0];
        one_inverse = ~metric_q[d][1];
        delta = delta_4[d][j];
        sum = zero ^ one_inverse ^ delta;
        carry = (METRIC_W-1)'((zero & one_inverse) | (zero & delta) | (one_inverse & delta));
        compare = sum + {carry, 1'b1};
        metric_next[d][j] = compare[METRIC_W-1] ? from_one : from_zero;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < 2; d++) begin
      if (valid[d][3] && start[d][3]) begin
        metric_q[d][0] <= init[d][3][9:0];
        metric_q[d][1] <= init[d][3][19:10];
      end else if (valid[d][4]) begin
        metric_q[d] <= metric_next[d];
      end
    end
  end

  // END METRICS
  always_ff @(posedge clk) begin
    if (rst) begin
      fwd_end_valid <= 1'b0;
      beta_valid <= 1'b0;
    end else begin
      fwd_end_valid <= valid[FWD][4] & last[FWD][4];
      beta_valid <= valid[BWD][4] & last[BWD][4];
    end
  end

  always_ff @(posedge clk) begin
    if (valid[FWD][4] && last[FWD][4]) begin
      fwd_alpha_end <= {metric_next[FWD][1], metric_next[FWD][0]};
    end
    if (valid[BWD][4] && last[BWD][4]) begin
      beta_out <= {metric_next[BWD][1], metric_next[BWD][0]};
      beta_tag <= tag[BWD][4];
    end
  end

  // FORWARD OUTPUT
  logic [47:0]      ws_counts [2:4];
  logic [23:0]      ws_apriori [2:4];
  logic             ws_valid_pipe [WS_STAGES];
  logic [91:0]      ws_data_pipe [WS_STAGES];
  logic [TAG_W-1:0] ws_tag_pipe [WS_STAGES];

  always_ff @(posedge clk) begin
    ws_counts[2] <= counts_1[FWD];
    ws_apriori[2] <= apriori_1[FWD];
    for (int n = 3; n <= 4; n++) begin
      ws_counts[n] <= ws_counts[n-1];
      ws_apriori[n] <= ws_apriori[n-1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int n = 0; n < WS_STAGES; n++) begin
        ws_valid_pipe[n] <= 1'b0;
      end
    end else begin
      ws_valid_pipe[0] <= valid[FWD][4];
      for (int n = 1; n < WS_STAGES; n++) begin
        ws_valid_pipe[n] <= ws_valid_pipe[n-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    ws_data_pipe[0] <= {metric_q[FWD][1], metric_q[FWD][0], ws_apriori[4], ws_counts[4]};
    ws_tag_pipe[0] <= tag[FWD][4];
    for (int n = 1; n < WS_STAGES; n++) begin
      ws_data_pipe[n] <= ws_data_pipe[n-1];
      ws_tag_pipe[n] <= ws_tag_pipe[n-1];
    end
  end

  assign ws_valid = ws_valid_pipe[WS_STAGES-1];
  assign ws_data = ws_data_pipe[WS_STAGES-1];
  assign ws_tag = ws_tag_pipe[WS_STAGES-1];

  // EXTRINSIC TREES, LAST LEVEL
  partial_t bit_max [2][4][2];              // end state, bit, bit value

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      for (int v = 0; v < 2; v++) begin
        bit_max[e][0][v] = partial_max(reduced_low_4[e][v], reduced_low_4[e][v+2]);
        bit_max[e][1][v] = partial_max(reduced_low_4[e][2*v], reduced_low_4[e][2*v+1]);
        bit_max[e][2][v] = partial_max(reduced_high_4[e][v], reduced_high_4[e][v+2]);
        bit_max[e][3][v] = partial_max(reduced_high_4[e][2*v], reduced_high_4[e][2*v+1]);
      end
    end
  end

  // BACKWARD CONTROL PIPELINE
  logic             bwd_valid_pipe [5:8];
  logic [TAG_W-1:0] bwd_tag_pipe [5:8];
  logic [23:0]      bwd_apriori [2:7];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int n = 5; n <= 8; n++) begin
        bwd_valid_pipe[n] <= 1'b0;
      end
    end else begin
      bwd_valid_pipe[5] <= valid[BWD][4];
      for (int n = 6; n <= 8; n++) begin
        bwd_valid_pipe[n] <= bwd_valid_pipe[n-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    bwd_tag_pipe[5] <= tag[BWD][4];
    for (int n = 6; n <= 8; n++) begin
      bwd_tag_pipe[n] <= bwd_tag_pipe[n-1];
    end
    bwd_apriori[2] <= apriori_1[BWD];
    for (int n = 3; n <= 7; n++) begin
      bwd_apriori[n] <= bwd_apriori[n-1];
    end
  end

  // STAGE 5, B(t+1) RELATIVE TO STATE 0
  metric_t  beta_5 [2];
  partial_t bit_max_5 [2][4][2];
  metric_t  beta_diff;

  always_ff @(posedge clk) begin
    beta_5 <= metric_q[BWD];
    bit_max_5 <= bit_max;
  end

  assign beta_diff = beta_5[1] - beta_5[0];

  // STAGE 6, BEST PATH FOR EACH BIT VALUE
  metric_t  beta_diff_6;
  partial_t bit_max_6 [2][4][2];
  path_t    path_max [4][2];

  always_ff @(posedge clk) begin
    beta_diff_6 <= beta_diff;
    bit_max_6 <= bit_max_5;
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int v = 0; v < 2; v++) begin
        path_t to_zero;
        path_t to_one;

        to_zero = PATH_W'(bit_max_6[0][i][v]);
        to_one = bit_max_6[1][i][v] + PATH_W'(beta_diff_6);
        path_max[i][v] = (to_one > to_zero) ? to_one : to_zero;
      end
    end
  end

  // STAGE 7, EXTRINSIC
  path_t path_max_7 [4][2];
  ext_t  extrinsic [4];

  always_ff @(posedge clk) begin
    path_max_7 <= path_max;
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      llr_t apriori;

      apriori = bwd_apriori[7][LLR_W*i +: LLR_W];
      extrinsic[i] = path_max_7[i][1] - path_max_7[i][0] - EXT_W'(apriori);
    end
  end

  // STAGE 8, SCALING AND SATURATION
  ext_t        extrinsic_8 [4];
  logic [23:0] ext_scaled;

  always_ff @(posedge clk) begin
    extrinsic_8 <= extrinsic;
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      ext_t scaled;

      scaled = extrinsic_8[i] - (extrinsic_8[i] >>> 2);
      if (scaled > ext_t'(31)) begin
        ext_scaled[LLR_W*i +: LLR_W] = llr_t'(31);
      end else if (scaled < -ext_t'(32)) begin
        ext_scaled[LLR_W*i +: LLR_W] = llr_t'(-32);
      end else begin
        ext_scaled[LLR_W*i +: LLR_W] = scaled[LLR_W-1:0];
      end
    end
  end

  // BACKWARD OUTPUT
  logic             ext_valid_pipe [EXT_STAGES];
  logic [23:0]      ext_pipe [EXT_STAGES];
  logic [TAG_W-1:0] ext_tag_pipe [EXT_STAGES];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int n = 0; n < EXT_STAGES; n++) begin
        ext_valid_pipe[n] <= 1'b0;
      end
    end else begin
      ext_valid_pipe[0] <= bwd_valid_pipe[8];
      for (int n = 1; n < EXT_STAGES; n++) begin
        ext_valid_pipe[n] <= ext_valid_pipe[n-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    ext_pipe[0] <= ext_scaled;
    ext_tag_pipe[0] <= bwd_tag_pipe[8];
    for (int n = 1; n < EXT_STAGES; n++) begin
      ext_pipe[n] <= ext_pipe[n-1];
      ext_tag_pipe[n] <= ext_tag_pipe[n-1];
    end
  end

  assign ext_valid = ext_valid_pipe[EXT_STAGES-1];
  assign ext = ext_pipe[EXT_STAGES-1];
  assign ext_tag = ext_tag_pipe[EXT_STAGES-1];

endmodule
