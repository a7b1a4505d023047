// State metrics at window and subblock boundaries, kept from one iteration to the next.
module tdec_boundary_store
  import tdec_pkg::*;
#(
  parameter int SUBBLOCKS = 1
) (
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            scan_en,
  input  logic                            frame_clear,
  input  logic                            inner_commit,
  input  logic                            outer_commit,
  input  logic [4:0]                      bwd_window,

  // INNER SISOS
  input  logic [SUBBLOCKS-1:0]            inner_beta_valid,
  input  logic [SUBBLOCKS-1:0][19:0]      inner_beta,
  input  logic [SUBBLOCKS-1:0][4:0]       inner_beta_window,
  input  logic [SUBBLOCKS-1:0]            inner_alpha_valid,
  input  logic [SUBBLOCKS-1:0][19:0]      inner_alpha,
  output logic [SUBBLOCKS-1:0][19:0]      inner_beta_init,
  output logic [SUBBLOCKS-1:0][19:0]      inner_alpha_init,

  // OUTER SISOS
  input  logic [2*SUBBLOCKS-1:0]          outer_beta_valid,
  input  logic [2*SUBBLOCKS-1:0][35:0]    outer_beta,
  input  logic [2*SUBBLOCKS-1:0][4:0]     outer_beta_window,
  input  logic [2*SUBBLOCKS-1:0]          outer_alpha_valid,
  input  logic [2*SUBBLOCKS-1:0][35:0]    outer_alpha,
  output logic [2*SUBBLOCKS-1:0][35:0]    outer_beta_init,
  output logic [2*SUBBLOCKS-1:0][35:0]    outer_alpha_init
);

  localparam int INNERS = SUBBLOCKS;
  localparam int OUTERS = 2 * SUBBLOCKS;
  localparam int WINDOWS = 20 / SUBBLOCKS;

  // Known state 0 at 0 and the others at minus the offset, modulo the metric width.
  localparam logic [9:0] INNER_OFF = 10'(1024 - KNOWN_STATE_OFFSET);
  localparam logic [8:0] OUTER_OFF = 9'(512 - KNOWN_STATE_OFFSET);
  localparam logic [19:0] INNER_KNOWN = {INNER_OFF, 10'd0};
  localparam logic [35:0] OUTER_KNOWN = {OUTER_OFF, OUTER_OFF, OUTER_OFF, 9'd0};

  // VALID FLAGS
  logic inner_valid;
  logic outer_valid;

  always_ff @(posedge clk) begin
    if (rst || frame_clear) begin
      inner_valid <= 1'b0;
      outer_valid <= 1'b0;
    end else begin
      if (inner_commit) begin
        inner_valid <= 1'b1;
      end
      if (outer_commit) begin
        outer_valid <= 1'b1;
      end
    end
  end

  // INNER WINDOW STARTS
  // Entry 0 of a SISO is its subblock start, read by the SISO before it from the copy taken
  // at the end of the half-iteration.
  logic [INNERS-1:0][WINDOWS-1:0][19:0] inner_start;
  logic [INNERS-1:0][19:0]              inner_edge;
  logic [INNERS-1:0][19:0]              inner_reached;

  for (genvar p = 0; p < INNERS; p++) begin : g_inner
    for (genvar w = (p == 0 ? 1 : 0); w < WINDOWS; w++) begin : g_window
      logic [19:0] value;
      logic        window_clk;

      tdec_clock_gate u_gate (
        .clk        (clk),
        .enable     ((inner_beta_valid[p] && inner_beta_window[p] == 5'(w)) || rst),
        .test_enable(scan_en),
        .gated_clk  (window_clk)
      );

      always_ff @(posedge window_clk) begin
        value <= inner_beta[p];
      end

      assign inner_start[p][w] = value;
    end

    if (p > 0) begin : g_edge
      logic [19:0] edge_value;
      logic [19:0] reached_value;
      logic        edge_clk;
      logic        reached_clk;

      tdec_clock_gate u_edge_gate (
        .clk        (clk),
        .enable     (inner_commit || rst),
        .test_enable(scan_en),
        .gated_clk  (edge_clk)
      );

      always_ff @(posedge edge_clk) begin
        edge_value <= inner_start[p][0];
      end

      assign inner_edge[p] = edge_value;

      tdec_clock_gate u_reached_gate (
        .clk        (clk),
        .enable     (inner_alpha_valid[p - 1] || rst),
        .test_enable(scan_en),
        .gated_clk  (reached_clk)
      );

      always_ff @(posedge reached_clk) begin
        reached_value <= inner_alpha[p - 1];
      end

      assign inner_reached[p] = reached_value;
    end else begin : g_no_edge
      assign inner_edge[p] = '0;
      assign inner_reached[p] = '0;
    end
  end

  // OUTER WINDOW STARTS
  logic [OUTERS-1:0][WINDOWS-1:0][35:0] outer_start;
  logic [OUTERS-1:0][35:0]              outer_edge;
  logic [OUTERS-1:0][35:0]              outer_reached;

  for (genvar q = 0; q < OUTERS; q++) begin : g_outer
    for (genvar w = (q == 0 ? 1 : 0); w < WINDOWS; w++) begin : g_window
      logic [35:0] value;
      logic        window_clk;

      tdec_clock_gate u_gate (
        .clk        (clk),
        .enable     ((outer_beta_valid[q] && outer_beta_window[q] == 5'(w)) || rst),
        .test_enable(scan_en),
        .gated_clk  (window_clk)
      );

      always_ff @(posedge window_clk) begin
        value <= outer_beta[q];
      end

      assign outer_start[q][w] = value;
    end

    if (q > 0) begin : g_edge
      logic [35:0] edge_value;
      logic [35:0] reached_value;
      logic        edge_clk;
      logic        reached_clk;

      tdec_clock_gate u_edge_gate (
        .clk        (clk),
        .enable     (outer_commit || rst),
        .test_enable(scan_en),
        .gated_clk  (edge_clk)
      );

      always_ff @(posedge edge_clk) begin
        edge_value <= outer_start[q][0];
      end

      assign outer_edge[q] = edge_value;

      tdec_clock_gate u_reached_gate (
        .clk        (clk),
        .enable     (outer_alpha_valid[q - 1] || rst),
        .test_enable(scan_en),
        .gated_clk  (reached_clk)
      );

      always_ff @(posedge reached_clk) begin
        reached_value <= outer_alpha[q - 1];
      end

      assign outer_reached[q] = reached_value;
    end else begin : g_no_edge
      assign outer_edge[q] = '0;
      assign outer_reached[q] = '0;
    end
  end

  // BACKWARD INITIAL VALUES
  // Window w starts from the metric that window w + 1 left in the previous iteration, and
  // the last window of a subblock from the next subblock's committed start.
  logic last_window;

  assign last_window = bwd_window == 5'(WINDOWS - 1);

  for (genvar p = 0; p < INNERS; p++) begin : g_inner_init
    logic [19:0] next_start;

    always_comb begin
      next_start = '0;
      for (int w = 1; w < WINDOWS; w++) begin
        if (bwd_window == 5'(w - 1)) begin
          next_start = inner_start[p][w];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!inner_valid) begin
        inner_beta_init[p] <= '0;
      end else if (!last_window) begin
        inner_beta_init[p] <= next_start;
      end else begin
        inner_beta_init[p] <= p == INNERS - 1 ? 20'd0 : inner_edge[(p + 1) % INNERS];
      end
      if (p == 0) begin
        inner_alpha_init[p] <= INNER_KNOWN;
      end else begin
        inner_alpha_init[p] <= inner_valid ? inner_reached[p] : 20'd0;
      end
    end
  end

  for (genvar q = 0; q < OUTERS; q++) begin : g_outer_init
    logic [35:0] next_start;

    always_comb begin
      next_start = '0;
      for (int w = 1; w < WINDOWS; w++) begin
        if (bwd_window == 5'(w - 1)) begin
          next_start = outer_start[q][w];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (q == OUTERS - 1 && last_window) begin
        outer_beta_init[q] <= OUTER_KNOWN;
      end else if (!outer_valid) begin
        outer_beta_init[q] <= '0;
      end else if (!last_window) begin
        outer_beta_init[q] <= next_start;
      end else begin
        outer_beta_init[q] <= outer_edge[(q + 1) % OUTERS];
      end
      if (q == 0) begin
        outer_alpha_init[q] <= OUTER_KNOWN;
      end else begin
        outer_alpha_init[q] <= outer_valid ? outer_reached[q] : 36'd0;
      end
    end
  end

endmodule
