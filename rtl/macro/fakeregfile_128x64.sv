// Behavioural model of the 128-word by 64-bit register file macro with bit write mask.
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];

  // WRITE
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // READ
  // A read of the word being written returns the old value where the mask is 0 and
  // an unknown value where it is 1.
  logic        collide;
  logic [63:0] read_value;

  assign collide = wen_in && waddr_in == raddr_in;

  always_comb begin
    read_value = memory[raddr_in];
    for (int i = 0; i < 64; i++) begin
      if (collide && wmask_in[i]) begin
        read_value[i] = 1'bx;
      end
    end
  end

  // An idle read port leaves rdata_out unknown, as for the SRAM macros.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= read_value;
    end else begin
      rdata_out <= 'x;
    end
  end

endmodule
