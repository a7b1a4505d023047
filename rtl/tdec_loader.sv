// Frame loading, frame buffers and their port sharing.
module tdec_loader #(
  parameter int SUBBLOCKS = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // SYMBOLS
  input  logic             symbol_valid,
  input  logic             symbol_first,
  input  logic [47:0]      payload,

  // CONFIGURATION COPIES
  output logic [1:0]       copy_load,
  input  logic [1:0][47:0] copy_table,
  input  logic [1:0][3:0]  copy_iterations,

  // DECODER
  output logic             frame_ready,
  output logic [3:0]       frame_iterations,
  output logic [47:0]      frame_table,
  input  logic             decode_start,
  input  logic             decode_done,
  output logic [3:0]       dec_iterations,
  output logic [47:0]      dec_table,
  input  logic             dec_rd_en,
  input  logic             dec_wr_en,
  input  logic [7:0]       dec_addr,
  input  logic [255:0]     dec_wr_data,
  output logic [255:0]     dec_rd_data,

  // FRAME STATUS
  output logic             frame_discard,    // pulse, a loading or new frame is lost
  output logic [1:0]       frame_full,       // pulse, buffer b took its frame's last symbol

  // DECISION READBACK
  output logic             readback_start,   // pulse, a decoded frame is ready to read
  output logic             readback_buffer,  // buffer being read, valid with readback_start
  input  logic             readback_req,     // held until granted
  input  logic [7:0]       readback_addr,
  input  logic             readback_last,    // last read of the frame
  output logic             readback_grant,
  output logic             readback_valid,   // pulse, readback_data holds the word
  output logic [255:0]     readback_data,
  input  logic             readback_done     // pulse, the frame's words are all packed
);

  localparam logic [7:0] LAST_WORD = 8'd251;
  localparam logic [7:0] DECISION_WORD = 8'(256 - 20 / SUBBLOCKS);

  typedef enum logic [1:0] {
    FREE,
    LOADING,
    FULL,
    DECODING
  } buffer_state_t;

  // BUFFER STATE
  buffer_state_t [1:0] state;
  logic [1:0]    free;
  logic          loading;
  logic          load_buffer;
  logic          decoding;
  logic          decoding_buffer;
  logic          ready_buffer;     // full buffer that the decoder takes next

  for (genvar b = 0; b < 2; b++) begin : g_free
    assign free[b] = state[b] == FREE;
  end

  assign loading = state[0] == LOADING || state[1] == LOADING;
  assign load_buffer = state[1] == LOADING;
  assign decoding = state[0] == DECODING || state[1] == DECODING;
  assign decoding_buffer = state[1] == DECODING;
  assign frame_ready = state[0] == FULL || state[1] == FULL;

  // READBACK QUEUE
  logic [1:0] queued;            // decoded, readback not started
  logic       queue_head;
  logic       readback_busy;
  logic       reads_left;
  logic [1:0] unread;

  for (genvar b = 0; b < 2; b++) begin : g_unread
    assign unread[b] = queued[b] || (reads_left && readback_buffer == b);
  end

  // SYMBOL INTAKE
  logic [2:0] slot;              // place of the next symbol in the packing register
  logic [7:0] word;
  logic       start_frame;
  logic       start_buffer;
  logic       store;
  logic [2:0] store_slot;
  logic       word_complete;
  logic       collision;
  logic       frame_complete;

  // A new frame prefers a free buffer whose decisions have all been read, so that it
  // does not run into the decision words later.
  always_comb begin
    if (loading) begin
      start_buffer = load_buffer;
    end else if (free[0] && !unread[0]) begin
      start_buffer = 1'b0;
    end else if (free[1] && !unread[1]) begin
      start_buffer = 1'b1;
    end else begin
      start_buffer = !free[0];
    end
  end

  assign start_frame = symbol_valid && symbol_first && (loading || free != 2'b00);
  assign store = start_frame || (symbol_valid && !symbol_first && loading);
  assign store_slot = start_frame ? 3'd0 : slot;
  assign word_complete = symbol_valid && !symbol_first && loading && slot == 3'd4;
  assign collision = word_complete && word == DECISION_WORD && unread[load_buffer];
  assign frame_complete = word_complete && word == LAST_WORD;

  for (genvar b = 0; b < 2; b++) begin : g_copy_load
    assign copy_load[b] = start_frame && start_buffer == b;
  end

  always_ff @(posedge clk) begin
    if (start_frame) begin
      slot <= 3'd1;
      word <= 8'd0;
    end else if (store) begin
      slot <= slot == 3'd4 ? 3'd0 : slot + 3'd1;
      if (slot == 3'd4) begin
        word <= word + 8'd1;
      end
    end
  end

  // DISCARD AND FULL EVENTS
  // A first symbol that finds a frame loading or no buffer free loses one frame, and so
  // does a collision. Symbols ignored while no frame is loading are not counted.
  assign frame_discard = (symbol_valid && symbol_first && (loading || free == 2'b00)) || collision;

  for (genvar b = 0; b < 2; b++) begin : g_frame_full
    assign frame_full[b] = frame_complete && load_buffer == b;
  end

  // PACKING REGISTER
  // One gate per symbol slot, so a symbol clocks only its own 48 flops.
  logic [4:0]   pack_load;
  wire  [239:0] pack_word;

  always_comb begin
    pack_load = 5'd0;
    if (store) begin
      pack_load[store_slot] = 1'b1;
    end
  end

  for (genvar s = 0; s < 5; s++) begin : g_pack
    logic        pack_clk;
    logic [47:0] symbol;

    tdec_clock_gate u_pack_gate (
      .clk        (clk),
      .enable     (pack_load[s] || rst),
      .test_enable(scan_en),
      .gated_clk  (pack_clk)
    );

    always_ff @(posedge pack_clk) begin
      symbol <= payload;
    end

    assign pack_word[48 * s +: 48] = symbol;
  end

  // LOADER WRITE
  logic       write_pending;
  logic       write_buffer;
  logic [7:0] write_addr;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= word_complete && !collision;
    end
    write_buffer <= load_buffer;
    write_addr <= word;
  end

  // BUFFER STATE UPDATE
  logic take;

  assign take = decode_start && frame_ready;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (rst) begin
        state[b] <= FREE;
      end else if (start_frame && start_buffer == 1'(b)) begin
        state[b] <= LOADING;
      end else if (collision && load_buffer == 1'(b)) begin
        state[b] <= FREE;
      end else if (frame_complete && load_buffer == 1'(b)) begin
        state[b] <= FULL;
      end else if (take && ready_buffer == 1'(b)) begin
        state[b] <= DECODING;
      end else if (decode_done && decoding && decoding_buffer == 1'(b)) begin
        state[b] <= FREE;
      end
    end
  end

  // Frames are decoded in the order they were completed.
  always_ff @(posedge clk) begin
    if (frame_complete && !(frame_ready && !take)) begin
      ready_buffer <= load_buffer;
    end else if (take) begin
      ready_buffer <= !ready_buffer;
    end
  end

  assign frame_iterations = copy_iterations[ready_buffer];
  assign frame_table = copy_table[ready_buffer];
  assign dec_iterations = copy_iterations[decoding_buffer];
  assign dec_table = copy_table[decoding_buffer];

  // READBACK SEQUENCING
  logic readback_take;
  logic finished;

  assign readback_take = !readback_busy && queued != 2'b00;
  assign finished = decode_done && decoding;

  always_ff @(posedge clk) begin
    if (rst) begin
      queued <= 2'b00;
      readback_busy <= 1'b0;
      reads_left <= 1'b0;
      readback_start <= 1'b0;
    end else begin
      readback_start <= readback_take;
      for (int b = 0; b < 2; b++) begin
        if (finished && decoding_buffer == 1'(b)) begin
          queued[b] <= 1'b1;
        end else if (readback_take && queue_head == 1'(b)) begin
          queued[b] <= 1'b0;
        end
      end
      if (readback_take) begin
        readback_busy <= 1'b1;
        reads_left <= 1'b1;
      end else begin
        if (readback_done) begin
          readback_busy <= 1'b0;
        end
        if (readback_grant && readback_last) begin
          reads_left <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (readback_take) begin
      readback_buffer <= queue_head;
      queue_head <= !queue_head;
    end else if (finished && queued == 2'b00) begin
      queue_head <= decoding_buffer;
    end
  end

  // DECODER REQUEST
  // The request is registered beside the buffers, which with the wrapper and read-data
  // registers gives the decoder its read latency of FB_READ_LAT. A request in the cycle
  // of decode_start already goes to the buffer being taken.
  logic         dec_rd_q;
  logic         dec_wr_q;
  logic         dec_buffer_q;
  logic [7:0]   dec_addr_q;
  logic [255:0] dec_wr_data_q;
  logic         dec_data_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      dec_rd_q <= 1'b0;
      dec_wr_q <= 1'b0;
    end else begin
      dec_rd_q <= dec_rd_en;
      dec_wr_q <= dec_wr_en;
    end
    dec_buffer_q <= take ? ready_buffer : decoding_buffer;
    dec_addr_q <= dec_addr;
  end

  tdec_clock_gate u_dec_data_gate (
    .clk        (clk),
    .enable     (dec_wr_en || rst),
    .test_enable(scan_en),
    .gated_clk  (dec_data_clk)
  );

  always_ff @(posedge dec_data_clk) begin
    dec_wr_data_q <= dec_wr_data;
  end

  // PORT SHARING
  // Loader writes go first, readback reads second. The decoding buffer is never the
  // loading buffer nor the readback buffer, so decoder accesses meet neither.
  logic [1:0]         write_here;
  logic [1:0]         readback_here;
  logic [1:0]         dec_here;
  logic [1:0]         read_issue;
  logic [1:0]         ram_ce;
  logic [1:0]         ram_we;
  logic [1:0][7:0]    ram_addr;
  logic [1:0][255:0]  ram_wr_data;
  logic [1:0][255:0]  ram_rd_data;

  for (genvar b = 0; b < 2; b++) begin : g_port
    assign write_here[b] = write_pending && write_buffer == b;
    assign readback_here[b] = readback_req && readback_buffer == b && !write_here[b];
    assign dec_here[b] = (dec_rd_q || dec_wr_q) && dec_buffer_q == b && !write_here[b] && !readback_here[b];
    assign read_issue[b] = readback_here[b] || (dec_here[b] && !dec_wr_q);

    assign ram_ce[b] = write_here[b] || readback_here[b] || dec_here[b];
    assign ram_we[b] = write_here[b] || (dec_here[b] && dec_wr_q);
    assign ram_addr[b] = write_here[b] ? write_addr : readback_here[b] ? readback_addr : dec_addr_q;
    assign ram_wr_data[b] = write_here[b] ? {16'd0, pack_word} : dec_wr_data_q;
  end

  assign readback_grant = readback_req && !write_here[readback_buffer];

  tdec_sram_256x256 u_fb0 (
    .clk    (clk),
    .ce     (ram_ce[0]),
    .we     (ram_we[0]),
    .addr   (ram_addr[0]),
    .wr_data(ram_wr_data[0]),
    .rd_data(ram_rd_data[0])
  );

  tdec_sram_256x256 u_fb1 (
    .clk    (clk),
    .ce     (ram_ce[1]),
    .we     (ram_we[1]),
    .addr   (ram_addr[1]),
    .wr_data(ram_wr_data[1]),
    .rd_data(ram_rd_data[1])
  );

  // READ DATA
  logic [1:0]   read_at_macro;
  logic [1:0]   read_at_output;
  logic         read0_clk;
  logic         read1_clk;
  logic [255:0] buffer_read0;
  logic [255:0] buffer_read1;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_at_macro <= 2'b00;
      read_at_output <= 2'b00;
    end else begin
      read_at_macro <= read_issue;
      read_at_output <= read_at_macro;
    end
  end

  tdec_clock_gate u_read0_gate (
    .clk        (clk),
    .enable     (read_at_output[0] || rst),
    .test_enable(scan_en),
    .gated_clk  (read0_clk)
  );

  tdec_clock_gate u_read1_gate (
    .clk        (clk),
    .enable     (read_at_output[1] || rst),
    .test_enable(scan_en),
    .gated_clk  (read1_clk)
  );

  always_ff @(posedge read0_clk) begin
    buffer_read0 <= ram_rd_data[0];
  end

  always_ff @(posedge read1_clk) begin
    buffer_read1 <= ram_rd_data[1];
  end

  assign dec_rd_data = dec_buffer_q ? buffer_read1 : buffer_read0;

  logic [1:0] readback_stage;

  always_ff @(posedge clk) begin
    if (rst) begin
      readback_stage <= 2'b00;
      readback_valid <= 1'b0;
    end else begin
      readback_stage <= {readback_stage[0], readback_grant};
      readback_valid <= readback_stage[1];
    end
  end

  assign readback_data = readback_buffer ? buffer_read1 : buffer_read0;

  // CHECKS
  decoder_blocked : assert property (@(posedge clk) disable iff (rst)
    !((dec_rd_q || dec_wr_q) && !dec_here[dec_buffer_q]))
    else $error("frame buffer: decoder access lost to a loader or readback access");

endmodule
