// Outbound bus pass-through and insertion of decoded words.
module tdec_output #(
  parameter int SUBBLOCKS = 1
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_early,
  input  logic         scan_en,
  input  logic [3:0]   id,
  input  logic [37:0]  ob_w,
  output logic [37:0]  ob_e,

  // DECISION READBACK
  input  logic         readback_start,
  output logic         readback_req,
  output logic [7:0]   readback_addr,
  output logic         readback_last,
  input  logic         readback_grant,
  input  logic         readback_valid,
  input  logic [255:0] readback_data,
  output logic         readback_done,

  // FRAME STATUS
  input  logic [9:0]   frame_status      // discards, iterations of the frame being read
);

  localparam int LANES = 2 * SUBBLOCKS;                            // outer SISOs
  localparam int LANE_W = $clog2(LANES);
  localparam logic [LANE_W-1:0] LAST_LANE = LANE_W'(LANES - 1);
  localparam int WINDOWS = 20 / SUBBLOCKS;
  localparam logic [7:0] FIRST_WORD = 8'(256 - WINDOWS);
  localparam int LAST_STEPS = 1260 / SUBBLOCKS - 64 * (WINDOWS - 1);
  localparam int FINAL_BITS = LAST_STEPS - 2;                      // tail bits dropped
  localparam logic [63:0] LAST_MASK = (64'd1 << LAST_STEPS) - 64'd1;
  localparam logic [63:0] FINAL_MASK = (64'd1 << FINAL_BITS) - 64'd1;

  // OWN WORD
  logic [94:0] pending;      // count bits, the earliest in bit 0, zeros above
  logic [6:0]  count;
  logic        pop;
  logic        word_free;
  logic        word_valid;
  logic        word_last;
  logic [31:0] word_data;
  logic        insert;

  // PASS-THROUGH
  // The slot in west_stage was sampled together with the rst_n value now in rst_early,
  // so no word is put into a slot of a reset cycle. The word registers are cleared by rst,
  // one cycle after rst_early, so insertion also waits while rst is set.
  logic [37:0] west_stage;   // placed at the west pins
  logic [37:0] east_stage;   // drives ob_e

  assign insert = word_valid && !west_stage[37] && !(rst_early || rst);

  always_ff @(posedge clk) begin
    west_stage <= ob_w;
    east_stage <= insert ? {1'b1, word_last, id, word_data} : west_stage;
  end

  assign ob_e = east_stage;

  // READ SEQUENCE
  // Lane q of the decision words holds outer SISO q, so frame order reads every
  // decision word once per lane.
  logic [LANE_W-1:0]        lane;
  logic [7:0]               read_word;
  logic                     final_read;
  logic                     chunk_full;
  logic                     chunk_final;
  logic [6:0]               chunk_length;
  logic [63:0]              chunk;
  logic                     chunks_done;
  logic                     append;

  assign final_read = lane == LAST_LANE && read_word == 8'd255;
  assign readback_addr = read_word;
  assign readback_last = final_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      readback_req <= 1'b0;
      chunk_full <= 1'b0;
      chunks_done <= 1'b0;
      readback_done <= 1'b0;
    end else begin
      readback_done <= 1'b0;
      if (readback_start) begin
        readback_req <= 1'b1;
      end
      if (readback_grant) begin
        readback_req <= 1'b0;
      end
      if (readback_valid) begin
        chunk_full <= 1'b1;
      end
      if (append) begin
        chunk_full <= 1'b0;
        if (chunk_final) begin
          chunks_done <= 1'b1;
        end else begin
          readback_req <= 1'b1;
        end
      end
      if (chunks_done && count == 7'd0) begin
        chunks_done <= 1'b0;
        readback_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (readback_start) begin
      lane <= '0;
      read_word <= FIRST_WORD;
    end else if (readback_valid) begin
      if (read_word == 8'd255) begin
        lane <= lane + 1'b1;
        read_word <= FIRST_WORD;
      end else begin
        read_word <= read_word + 8'd1;
      end
    end
  end

  // CHUNK
  logic chunk_clk;

  tdec_clock_gate u_chunk_gate (
    .clk        (clk),
    .enable     (readback_valid || rst),
    .test_enable(scan_en),
    .gated_clk  (chunk_clk)
  );

  always_ff @(posedge chunk_clk) begin
    if (final_read) begin
      chunk <= readback_data[64 * lane +: 64] & FINAL_MASK;
      chunk_length <= 7'(FINAL_BITS);
    end else if (read_word == 8'd255) begin
      chunk <= readback_data[64 * lane +: 64] & LAST_MASK;
      chunk_length <= 7'(LAST_STEPS);
    end else begin
      chunk <= readback_data[64 * lane +: 64];
      chunk_length <= 7'd64;
    end
    chunk_final <= final_read;
  end

  // BIT PACKING
  logic pending_clk;

  assign append = chunk_full && count < 7'd32;
  assign word_free = !word_valid || insert;
  assign pop = word_free && (count >= 7'd32 || (chunks_done && count != 7'd0));

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 7'd0;
    end else if (append) begin
      count <= count + chunk_length;
    end else if (pop) begin
      count <= count >= 7'd32 ? count - 7'd32 : 7'd0;
    end
  end

  tdec_clock_gate u_pending_gate (
    .clk        (clk),
    .enable     (append || pop || rst),
    .test_enable(scan_en),
    .gated_clk  (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (rst) begin
      pending <= '0;
    end else if (append) begin
      pending <= pending | ({31'd0, chunk} << count[4:0]);
    end else begin
      pending <= pending >> 32;
    end
  end

  // WORD REGISTER
  // The status goes into the last word as it is popped. The next frame's readback, which
  // replaces frame_status, starts only after readback_done, and so after this pop.
  logic word_clk;
  logic final_pop;

  assign final_pop = chunks_done && count <= 7'd32;

  tdec_clock_gate u_word_gate (
    .clk        (clk),
    .enable     (pop || rst),
    .test_enable(scan_en),
    .gated_clk  (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_data <= {final_pop ? frame_status : pending[31:22], pending[21:0]};
    word_last <= final_pop;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
    end else if (pop) begin
      word_valid <= 1'b1;
    end else if (insert) begin
      word_valid <= 1'b0;
    end
  end

endmodule
