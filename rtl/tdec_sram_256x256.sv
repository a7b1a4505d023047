// Frame buffer SRAM with every macro input registered beside the macro.
module tdec_sram_256x256 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wr_data,
  output logic [255:0] rd_data   // from the macro, register before use
);

  logic         ce_q;
  logic         we_q;
  logic [7:0]   addr_q;
  logic [255:0] wr_data_q;

  always_ff @(posedge clk) begin
    ce_q <= ce;
    we_q <= we;
    addr_q <= addr;
    wr_data_q <= wr_data;
  end

  fakeram7_256x256 u_macro (
    .clk    (clk),
    .ce_in  (ce_q),
    .we_in  (we_q),
    .addr_in(addr_q),
    .wd_in  (wr_data_q),
    .rd_out (rd_data)
  );

endmodule
