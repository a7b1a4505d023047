// Decoding-buffer port of the core, which unpacks symbols and writes the decision words.
module tdec_slot_reader
  import tdec_pkg::*;
#(
  parameter int SUBBLOCKS = 1
) (
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            scan_en,

  // SYMBOLS, symbol t of every subblock FB_READ_LAT + 5 + t cycles after start
  input  logic                            start,
  output logic [SUBBLOCKS-1:0][47:0]      counts,

  // DECISIONS, lane 1 a cycle after lane 0
  input  logic                            decision_enable,
  input  logic [1:0]                      decision_valid,
  input  logic [2*SUBBLOCKS-1:0]          decision,
  input  logic [1:0][10:0]                decision_tag,     // window, step in window
  output logic                            decisions_done,

  // DECODING BUFFER
  output logic                            dec_rd_en,
  output logic                            dec_wr_en,
  output logic [7:0]                      dec_addr,
  output logic [255:0]                    dec_wr_data,
  input  logic [255:0]                    dec_rd_data
);

  localparam int WORDS = SYMBOLS / (5 * SUBBLOCKS);        // frame-buffer words per subblock
  localparam int WINDOWS = 20 / SUBBLOCKS;
  localparam logic [7:0] DECISION_WORD = 8'(256 - WINDOWS);

  // READ SEQUENCE
  // Lane l reads in phase l at P = 2 and in phase 1 at P = 1, so that every lane's symbols
  // leave at the same cycle.
  logic       reading;
  logic [2:0] phase;
  logic [7:0] word;
  logic [1:0] read_lane;
  logic [7:0] read_addr;

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
    end else if (start) begin
      reading <= 1'b1;
    end else if (reading && phase == 3'd4 && word == 8'(WORDS - 1)) begin
      reading <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      phase <= '0;
      word <= '0;
    end else if (reading) begin
      phase <= phase == 3'd4 ? 3'd0 : phase + 3'd1;
      if (phase == 3'd4) begin
        word <= word + 8'd1;
      end
    end
  end

  if (SUBBLOCKS == 2) begin : g_read_both
    assign read_lane = {reading && phase == 3'd1, reading && phase == 3'd0};
    assign read_addr = phase == 3'd1 ? word + 8'(WORDS) : word;
  end else begin : g_read_single
    assign read_lane = {1'b0, reading && phase == 3'd1};
    assign read_addr = word;
  end

  // WORD REGISTERS
  logic [FB_READ_LAT-1:0][1:0] arrival;

  always_ff @(posedge clk) begin
    if (rst) begin
      arrival <= '0;
    end else begin
      arrival <= {arrival[FB_READ_LAT-2:0], read_lane};
    end
  end

  for (genvar lane = 0; lane < SUBBLOCKS; lane++) begin : g_lane
    localparam int READ_PHASE = SUBBLOCKS == 2 ? lane : 1;

    logic [4:0][47:0] held;
    logic [2:0]       pick;
    logic [47:0]      symbol;
    logic             word_clk;

    tdec_clock_gate u_word_gate (
      .clk        (clk),
      .enable     (arrival[FB_READ_LAT-1][lane] || rst),
      .test_enable(scan_en),
      .gated_clk  (word_clk)
    );

    always_ff @(posedge word_clk) begin
      held <= dec_rd_data[239:0];
    end

    always_ff @(posedge clk) begin
      pick <= arrival[FB_READ_LAT-1][lane] ? 3'd0 : pick + 3'd1;
      symbol <= held[pick];
    end

    // UNPACKED SYMBOL, one full cycle to the inner SISO
    if (READ_PHASE == 0) begin : g_align
      logic [47:0] symbol_delay;

      always_ff @(posedge clk) begin
        symbol_delay <= symbol;
        counts[lane] <= symbol_delay;
      end
    end else begin : g_direct
      always_ff @(posedge clk) begin
        counts[lane] <= symbol;
      end
    end
  end

  // DECISION ALIGNMENT
  // At P = 2 the leading lane waits a cycle for the trailing one.
  logic                       aligned_valid;
  logic [2*SUBBLOCKS-1:0]     aligned_decision;
  logic [10:0]                aligned_tag;

  if (SUBBLOCKS == 2) begin : g_align_both
    logic       lead_valid;
    logic [1:0] lead_decision;

    always_ff @(posedge clk) begin
      if (rst) begin
        lead_valid <= 1'b0;
      end else begin
        lead_valid <= decision_valid[0];
      end
      lead_decision <= {decision[2], decision[0]};
    end

    assign aligned_valid = lead_valid && decision_valid[1] && decision_enable;
    assign aligned_decision = {decision[3], lead_decision[1], decision[1], lead_decision[0]};
    assign aligned_tag = decision_tag[1];
  end else begin : g_align_single
    assign aligned_valid = decision_valid[0] && decision_enable;
    assign aligned_decision = decision;
    assign aligned_tag = decision_tag[0];
  end

  // DECISION WORD
  logic [4:0] aligned_window;
  logic [5:0] aligned_step;
  logic       collect_clk;

  assign {aligned_window, aligned_step} = aligned_tag;

  tdec_clock_gate u_collect_gate (
    .clk        (clk),
    .enable     (aligned_valid || rst),
    .test_enable(scan_en),
    .gated_clk  (collect_clk)
  );

  for (genvar q = 0; q < 2 * SUBBLOCKS; q++) begin : g_collect
    for (genvar i = 0; i < WINDOW; i++) begin : g_bit
      always_ff @(posedge collect_clk) begin
        if (aligned_step == 6'(i)) begin
          dec_wr_data[64 * q + i] <= aligned_decision[q];
        end
      end
    end
  end

  if (SUBBLOCKS == 1) begin : g_unused_lanes
    assign dec_wr_data[255:128] = '0;
  end

  // The word is complete after the window's step 0 and is written the next cycle, before
  // the next window's first decision reaches it.
  logic [4:0] write_window;

  always_ff @(posedge clk) begin
    if (rst) begin
      dec_wr_en <= 1'b0;
      decisions_done <= 1'b0;
    end else begin
      dec_wr_en <= aligned_valid && aligned_step == '0;
      decisions_done <= dec_wr_en && write_window == 5'(WINDOWS - 1);
    end
    if (aligned_valid && aligned_step == '0) begin
      write_window <= aligned_window;
    end
  end

  // PORT
  assign dec_rd_en = read_lane != 2'b00;
  assign dec_addr = dec_wr_en ? DECISION_WORD + 8'(write_window) : read_addr;

endmodule
