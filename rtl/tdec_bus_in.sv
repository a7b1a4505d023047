// Inbound bus pass-through, reset distribution and transfer decode.
module tdec_bus_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  id,
  input  logic [54:0] ib_w,
  output logic [54:0] ib_e,
  output logic        rst,            // internal reset, active high
  output logic        rst_early,      // south-edge reset register, one cycle ahead of rst
  output logic        symbol_valid,   // symbol of this channel, type 0 or 1
  output logic        symbol_first,   // type 1, with symbol_valid
  output logic        table_write,
  output logic        control_write,
  output logic [47:0] payload
);

  // PASS-THROUGH
  logic [54:0] west_stage;   // placed at the west pins
  logic [54:0] east_stage;   // drives ib_e

  always_ff @(posedge clk) begin
    west_stage <= ib_w;
    east_stage <= west_stage;
  end

  assign ib_e = east_stage;

  // RESET
  always_ff @(posedge clk) begin
    rst_early <= !rst_n;
    rst <= rst_early;
  end

  // TRANSFER DECODE
  // The decode reads east_stage, which holds the transfer sampled together with the
  // rst_n value that rst now carries, so no transfer from a reset cycle is taken.
  logic       match;
  logic [1:0] transfer_type;

  assign transfer_type = east_stage[53:52];
  assign match = east_stage[54] && east_stage[51:48] == id && !rst;

  always_ff @(posedge clk) begin
    symbol_valid <= match && !transfer_type[1];
    symbol_first <= match && transfer_type == 2'd1;
    table_write <= match && transfer_type == 2'd2;
    control_write <= match && transfer_type == 2'd3;
  end

  // PAYLOAD
  logic payload_clk;

  tdec_clock_gate u_payload_gate (
    .clk        (clk),
    .enable     (match || rst),
    .test_enable(scan_en),
    .gated_clk  (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    payload <= east_stage[47:0];
  end

endmodule
