// Behavioural model of the 64-word by 256-bit single-port SRAM macro.
module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] memory [64];

  // Only a read defines rd_out. A write or an idle cycle leaves it unknown, because the
  // macro's output is characterized for reads alone and no user may rely on it holding.
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
