// Window store of branch inputs, forward metrics and bank positions, alternating by window.
module tdec_window_mem
  import tdec_pkg::*;
#(
  parameter int SUBBLOCKS = 1
) (
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            scan_en,

  // STORE, lane 1 a cycle after lane 0
  input  logic                            inner_ws_valid,
  input  logic [SUBBLOCKS-1:0][91:0]      inner_ws,
  input  logic [10:0]                     inner_position,
  input  logic [1:0]                      outer_ws_valid,
  input  logic [2*SUBBLOCKS-1:0][47:0]    outer_ws,
  input  logic [19:0]                     outer_lead_position,
  input  logic [19:0]                     outer_trail_position,
  input  logic                            write,
  input  logic                            write_outer,
  input  logic                            write_bank,
  input  logic [5:0]                      write_addr,

  // LOAD, lane 0 three cycles after read and lane 1 four
  input  logic                            read,
  input  logic                            read_bank,
  input  logic [5:0]                      read_addr,
  output logic [SUBBLOCKS-1:0][91:0]      inner_bwd_ws,
  output logic [10:0]                     inner_bwd_position,
  output logic [2*SUBBLOCKS-1:0][47:0]    outer_bwd_ws,
  output logic [19:0]                     outer_bwd_lead_position,
  output logic [19:0]                     outer_bwd_trail_position
);

  localparam int INNER_POSITION_AT = 184;
  localparam int LEAD_POSITION_AT = 192;
  localparam int TRAIL_POSITION_AT = 212;

  // INNER STAGE
  logic [SUBBLOCKS-1:0][91:0] inner_stage;
  logic [10:0]                inner_position_stage;
  logic                       inner_clk;

  tdec_clock_gate u_inner_gate (
    .clk        (clk),
    .enable     (inner_ws_valid || rst),
    .test_enable(scan_en),
    .gated_clk  (inner_clk)
  );

  always_ff @(posedge inner_clk) begin
    inner_stage <= inner_ws;
    inner_position_stage <= inner_position;
  end

  // OUTER STAGES
  // SISO q is in lane q mod P. At P = 2 the leading lane waits a cycle for the trailing one,
  // so both are stored at one window address.
  logic [SUBBLOCKS-1:0][1:0][47:0] lane_stage;      // lane, member flip
  logic [SUBBLOCKS-1:0][19:0]      lane_position_stage;

  for (genvar lane = 0; lane < SUBBLOCKS; lane++) begin : g_lane_stage
    logic [1:0][47:0] fields;
    logic [19:0]      position;
    logic             lane_clk;

    tdec_clock_gate u_lane_gate (
      .clk        (clk),
      .enable     (outer_ws_valid[lane] || rst),
      .test_enable(scan_en),
      .gated_clk  (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      fields[0] <= outer_ws[lane];
      fields[1] <= outer_ws[SUBBLOCKS + lane];
      position <= lane == 0 ? outer_lead_position : outer_trail_position;
    end

    assign lane_stage[lane] = fields;
    assign lane_position_stage[lane] = position;
  end

  logic [255:0] outer_word;
  logic [255:0] inner_word;

  if (SUBBLOCKS == 1) begin : g_outer_single
    assign outer_word = {44'd0, lane_position_stage[0], 96'd0, lane_stage[0][1], lane_stage[0][0]};
  end else begin : g_outer_both
    logic [1:0][47:0] lead_delay;
    logic [19:0]      lead_position_delay;
    logic             lead_valid_delay;
    logic             lead_delay_clk;

    always_ff @(posedge clk) begin
      if (rst) begin
        lead_valid_delay <= 1'b0;
      end else begin
        lead_valid_delay <= outer_ws_valid[0];
      end
    end

    tdec_clock_gate u_lead_delay_gate (
      .clk        (clk),
      .enable     (lead_valid_delay || rst),
      .test_enable(scan_en),
      .gated_clk  (lead_delay_clk)
    );

    always_ff @(posedge lead_delay_clk) begin
      lead_delay <= lane_stage[0];
      lead_position_delay <= lane_position_stage[0];
    end

    assign outer_word = {24'd0, lane_position_stage[1], lead_position_delay,
                         lane_stage[1][1], lead_delay[1], lane_stage[1][0], lead_delay[0]};
  end

  always_comb begin
    inner_word = '0;
    inner_word[0 +: 92 * SUBBLOCKS] = inner_stage;
    inner_word[INNER_POSITION_AT +: 11] = inner_position_stage;
  end

  // SRAMS
  logic [1:0]        ram_ce;
  logic [1:0]        ram_we;
  logic [1:0][5:0]   ram_addr;
  logic [1:0][255:0] ram_rd_data;
  logic [255:0]      store_word;

  assign store_word = write_outer ? outer_word : inner_word;

  for (genvar b = 0; b < 2; b++) begin : g_port
    logic write_here;
    logic read_here;

    assign write_here = write && write_bank == b;
    assign read_here = read && read_bank == b;
    assign ram_ce[b] = write_here || read_here;
    assign ram_we[b] = write_here;
    assign ram_addr[b] = write_here ? write_addr : read_addr;
  end

  tdec_sram_64x256 u_ws0 (
    .clk    (clk),
    .ce     (ram_ce[0]),
    .we     (ram_we[0]),
    .addr   (ram_addr[0]),
    .wr_data(store_word),
    .rd_data(ram_rd_data[0])
  );

  tdec_sram_64x256 u_ws1 (
    .clk    (clk),
    .ce     (ram_ce[1]),
    .we     (ram_we[1]),
    .addr   (ram_addr[1]),
    .wr_data(store_word),
    .rd_data(ram_rd_data[1])
  );

  // READ DATA REGISTERS
  logic [1:0] read_at_macro;
  logic [1:0] read_at_output;
  logic       bank_at_register;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_at_macro <= '0;
      read_at_output <= '0;
    end else begin
      read_at_macro <= {read && read_bank, read && !read_bank};
      read_at_output <= read_at_macro;
    end
    if (read_at_output != '0) begin
      bank_at_register <= read_at_output[1];
    end
  end

  logic [1:0][255:0] window_word;

  for (genvar b = 0; b < 2; b++) begin : g_read
    logic [255:0] captured;
    logic         read_clk;

    tdec_clock_gate u_read_gate (
      .clk        (clk),
      .enable     (read_at_output[b] || rst),
      .test_enable(scan_en),
      .gated_clk  (read_clk)
    );

    always_ff @(posedge read_clk) begin
      captured <= ram_rd_data[b];
    end

    assign window_word[b] = captured;
  end

  // UNPACKING
  logic [255:0] load_word;

  assign load_word = window_word[bank_at_register];

  for (genvar p = 0; p < SUBBLOCKS; p++) begin : g_inner_unpack
    assign inner_bwd_ws[p] = load_word[92 * p +: 92];
  end

  assign inner_bwd_position = load_word[INNER_POSITION_AT +: 11];
  assign outer_bwd_lead_position = load_word[LEAD_POSITION_AT +: 20];

  for (genvar q = 0; q < 2 * SUBBLOCKS; q++) begin : g_outer_unpack
    if (q % SUBBLOCKS == 0) begin : g_lead
      assign outer_bwd_ws[q] = load_word[48 * q +: 48];
    end else begin : g_trail
      always_ff @(posedge clk) begin
        outer_bwd_ws[q] <= load_word[48 * q +: 48];
      end
    end
  end

  if (SUBBLOCKS == 2) begin : g_trail_position
    always_ff @(posedge clk) begin
      outer_bwd_trail_position <= load_word[TRAIL_POSITION_AT +: 20];
    end
  end else begin : g_no_trail_position
    assign outer_bwd_trail_position = '0;
  end

endmodule
