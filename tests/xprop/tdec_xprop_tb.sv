`timescale 1ns/1ps

module tdec_xprop_tb;

  localparam logic [3:0] CHANNEL = 4'd5;
  localparam int RESET_CYCLES = 3;
  localparam int FILL_CYCLES = 2;
  localparam int LIMIT = 8000;
  localparam int SYMBOLS = 1260;
  localparam int WORDS = 79;
  localparam int FRAMES = 24;            // frames in the test data
  localparam int FRAME = 7;              // clean frame at 1 iteration

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [54:0] ib_w = '0;
  logic [37:0] ob_w = '0;
  wire [54:0] ib_e;
  wire [37:0] ob_e;
  wire [7:0] scan_out;

  tdec dut (
    .clk(clk),
    .rst_n(rst_n),
    .id(CHANNEL),
    .ib_w(ib_w),
    .ib_e(ib_e),
    .ob_w(ob_w),
    .ob_e(ob_e),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  always #0.5555 clk = ~clk;

  logic [47:0] symbol_mem [FRAMES * SYMBOLS];
  logic [51:0] config_mem [FRAMES];
  logic [31:0] expect_mem [FRAMES * WORDS];
  int edges = 0;
  int unknown_cycles = 0;
  int words = 0;
  int wrong_words = 0;

  always @(posedge clk)
    edges <= edges + 1;

  // STIMULUS, driven on the falling edge
  task automatic drive(logic [54:0] inbound);
    @(negedge clk);
    ib_w = inbound;
    ob_w = $urandom_range(0, 3) == 0 ? {1'b1, 1'b0, 4'd2, 32'($urandom)} : '0;
    rst_n = edges >= RESET_CYCLES;
  endtask

  initial begin
    $readmemh("tests/cases/frames.hex", symbol_mem);
    $readmemh("tests/cases/frame_cfg.hex", config_mem);
    $readmemh("tests/cases/expect_p1.hex", expect_mem);

    while (edges < RESET_CYCLES)
      drive('0);
    drive({1'b1, 2'd2, CHANNEL, config_mem[FRAME][47:0]});
    drive({1'b1, 2'd3, CHANNEL, 44'd0, config_mem[FRAME][51:48]});
    for (int t = 0; t < SYMBOLS; t++) begin
      if (t % 3 == 2)
        drive({1'b1, 2'd0, 4'd9, 48'($urandom)});
      drive({1'b1, t == 0 ? 2'd1 : 2'd0, CHANNEL, symbol_mem[FRAME * SYMBOLS + t]});
    end
    while (words < WORDS && edges < LIMIT)
      drive({1'b1, 2'd0, 4'd9, 48'($urandom)});

    if (unknown_cycles > 0)
      $display("XPROP FAIL: unknown output bits in %0d cycles", unknown_cycles);
    else if (words < WORDS || wrong_words > 0)
      $display("XPROP FAIL: frame %0d gave %0d of %0d words, %0d wrong", FRAME, words, WORDS, wrong_words);
    else
      $display("XPROP PASS: outputs known from cycle %0d to %0d, frame %0d decoded from power-up",
               RESET_CYCLES + FILL_CYCLES, edges, FRAME);
    $finish;
  end

  // Forces one output bit to x so that the check can be seen to fail.
  initial begin
    if ($test$plusargs("inject_x")) begin
      #(400 * 1.111);
      force ob_e[7] = 1'bx;
      #(3 * 1.111);
      release ob_e[7];
    end
  end

  // The last word carries the frame status: no discards, and the iteration count of the control
  // word sent ahead of the frame.
  function automatic logic [31:0] expected_word(int word);
    logic [3:0] iterations;
    iterations = config_mem[FRAME][51:48] == 4'd0 ? 4'd1 : config_mem[FRAME][51:48];
    expected_word = expect_mem[FRAME * WORDS + word];
    if (word == WORDS - 1)
      expected_word[31:22] = {6'd0, iterations};
  endfunction

  // CHECKS
  always @(negedge clk) begin
    if (edges >= RESET_CYCLES + FILL_CYCLES && (^{ib_e, ob_e, scan_out} === 1'bx)) begin
      unknown_cycles++;
      if (unknown_cycles <= 10) begin
        for (int i = 0; i < 55; i++)
          if ($isunknown(ib_e[i]))
            $display("cycle %0d: ib_e[%0d] is %b", edges, i, ib_e[i]);
        for (int i = 0; i < 38; i++)
          if ($isunknown(ob_e[i]))
            $display("cycle %0d: ob_e[%0d] is %b", edges, i, ob_e[i]);
        for (int i = 0; i < 8; i++)
          if ($isunknown(scan_out[i]))
            $display("cycle %0d: scan_out[%0d] is %b", edges, i, scan_out[i]);
      end
    end

    if (edges >= RESET_CYCLES + FILL_CYCLES && ob_e[37] === 1'b1 && ob_e[35:32] === CHANNEL) begin
      if (ob_e[31:0] !== expected_word(words) || ob_e[36] !== (words == WORDS - 1)) begin
        wrong_words++;
        $display("cycle %0d: word %0d is %h, expected %h", edges, words, ob_e[31:0], expected_word(words));
      end
      words++;
    end
  end

endmodule
