// LLR table and control word, with a copy for each frame buffer.
module tdec_config (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             table_write,
  input  logic             control_write,
  input  logic [47:0]      payload,
  input  logic [1:0]       copy_load,        // first symbol of a frame taken into buffer b
  output logic [1:0][47:0] copy_table,       // table in force at the frame's first symbol
  output logic [1:0][3:0]  copy_iterations   // 1 to 15
);

  localparam logic [47:0] TABLE_RESET = {6'd28, 6'd24, 6'd20, 6'd16, 6'd12, 6'd8, 6'd4, 6'd0};
  localparam logic [3:0] ITERATIONS_RESET = 4'd12;

  // LIVE VALUES
  logic [47:0] table_value;
  logic [3:0]  iterations;
  logic        live_clk;

  tdec_clock_gate u_live_gate (
    .clk        (clk),
    .enable     (table_write || control_write || rst),
    .test_enable(scan_en),
    .gated_clk  (live_clk)
  );

  always_ff @(posedge live_clk) begin
    if (rst) begin
      table_value <= TABLE_RESET;
      iterations <= ITERATIONS_RESET;
    end else begin
      if (table_write) begin
        table_value <= payload;
      end
      if (control_write) begin
        iterations <= payload[3:0] == 4'd0 ? 4'd1 : payload[3:0];
      end
    end
  end

  // FRAME COPIES
  logic        copy0_clk;
  logic        copy1_clk;
  logic [47:0] table_copy0;
  logic [47:0] table_copy1;
  logic [3:0]  iterations_copy0;
  logic [3:0]  iterations_copy1;

  tdec_clock_gate u_copy0_gate (
    .clk        (clk),
    .enable     (copy_load[0] || rst),
    .test_enable(scan_en),
    .gated_clk  (copy0_clk)
  );

  tdec_clock_gate u_copy1_gate (
    .clk        (clk),
    .enable     (copy_load[1] || rst),
    .test_enable(scan_en),
    .gated_clk  (copy1_clk)
  );

  always_ff @(posedge copy0_clk) begin
    table_copy0 <= table_value;
    iterations_copy0 <= iterations;
  end

  always_ff @(posedge copy1_clk) begin
    table_copy1 <= table_value;
    iterations_copy1 <= iterations;
  end

  assign copy_table = {table_copy1, table_copy0};
  assign copy_iterations = {iterations_copy1, iterations_copy0};

endmodule
