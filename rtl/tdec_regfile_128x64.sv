// Extrinsic bank register file with every macro input registered beside the macro.
module tdec_regfile_128x64 (
  input  logic        clk,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,   // from the macro, register before use
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic [63:0] wr_mask    // 1 writes the bit
);

  logic        rd_en_q;
  logic [6:0]  rd_addr_q;
  logic        wr_en_q;
  logic [6:0]  wr_addr_q;
  logic [63:0] wr_data_q;
  logic [63:0] wr_mask_q;

  always_ff @(posedge clk) begin
    rd_en_q <= rd_en;
    rd_addr_q <= rd_addr;
    wr_en_q <= wr_en;
    wr_addr_q <= wr_addr;
    wr_data_q <= wr_data;
    wr_mask_q <= wr_mask;
  end

  fakeregfile_128x64 u_macro (
    .rclk     (clk),
    .ren_in   (rd_en_q),
    .raddr_in (rd_addr_q),
    .rdata_out(rd_data),
    .wclk     (clk),
    .wen_in   (wr_en_q),
    .waddr_in (wr_addr_q),
    .wdata_in (wr_data_q),
    .wmask_in (wr_mask_q)
  );

endmodule
