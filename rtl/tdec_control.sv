// Frame, iteration, half-iteration and window sequencing of the decoder core.
module tdec_control
  import tdec_pkg::*;
#(
  parameter int SUBBLOCKS = 1
) (
  input  logic                 clk,
  input  logic                 rst,

  // FRAME HAND-OVER
  input  logic                 frame_ready,
  input  logic [3:0]           dec_iterations,
  output logic                 decode_start,
  output logic                 decode_done,

  // DECODING BUFFER
  output logic                 slot_start,
  output logic                 decision_enable,
  input  logic                 decisions_done,

  // FORWARD READS
  output logic                 read_step_valid,       // outer steps to the interleaver
  output logic                 read_step_first,
  output logic                 inner_read,
  output logic                 inner_read_zero,
  output logic [10:0]          inner_read_position,

  // FORWARD RECURSION, lane 1 trails lane 0 by a cycle
  output logic                 inner_fwd_valid,
  output logic [1:0]           outer_fwd_valid,
  output logic [1:0]           fwd_start,
  output logic [1:0]           fwd_last,
  output logic [1:0][10:0]     fwd_tag,

  // WINDOW STORE
  output logic                 store_step_valid,      // outer steps to the store-side interleaver
  output logic                 store_step_first,
  output logic [10:0]          store_inner_position,
  output logic                 ws_write,
  output logic                 ws_write_outer,
  output logic                 ws_write_bank,
  output logic [5:0]           ws_write_addr,
  output logic                 ws_read,
  output logic                 ws_read_bank,
  output logic [5:0]           ws_read_addr,

  // BACKWARD RECURSION
  output logic                 inner_bwd_valid,
  output logic [1:0]           outer_bwd_valid,
  output logic [1:0]           bwd_start,
  output logic [1:0]           bwd_last,
  output logic [1:0][10:0]     bwd_tag,
  output logic [4:0]           bwd_window,

  // BOUNDARY STORE
  output logic                 frame_clear,
  output logic                 inner_commit,
  output logic                 outer_commit,

  // CLOCK GATES
  output logic                 inner_active,
  output logic                 outer_active
);

  localparam int STEPS_EACH = STEPS / (2 * SUBBLOCKS);
  localparam int WINDOWS = (STEPS_EACH + WINDOW - 1) / WINDOW;
  localparam int LAST_LENGTH = STEPS_EACH - WINDOW * (WINDOWS - 1);
  localparam int SLOT_LATENCY = FB_READ_LAT + 5;         // slot_start to the counts of symbol 0
  localparam int DRAIN = 64;

  // INNER SCHEDULE, cycle of step 0 from the start of the half-iteration
  localparam int INNER_STEP_AT = SLOT_LATENCY - 6;                      // position counter
  localparam int INNER_READ_AT = INNER_STEP_AT + 2;                     // bank read request
  localparam int INNER_FORWARD_AT = INNER_READ_AT + 4;                  // fwd_valid
  localparam int INNER_WS_AT = INNER_FORWARD_AT + INNER_FWD_LAT;        // ws_valid
  localparam int INNER_STORE_STEP_AT = INNER_WS_AT - 2;                 // store position counter
  localparam int INNER_STORE_AT = INNER_WS_AT + 1;                      // window write request
  localparam int INNER_LOAD_AT = INNER_STORE_AT + WINDOW;               // window read request
  localparam int INNER_BACKWARD_AT = INNER_LOAD_AT + 3;                 // bwd_valid
  localparam int INNER_WRITE_AT = INNER_BACKWARD_AT + INNER_BWD_LAT + 1; // bank write request
  localparam int INNER_END = INNER_WRITE_AT + STEPS_EACH;

  // OUTER SCHEDULE
  // At P = 1 a bank write must come an even number of cycles after the read of the step
  // with the same place in the window period, so reads and writes use opposite bank pairs.
  localparam int OUTER_STEP_AT = 2;
  localparam int OUTER_READ_AT = OUTER_STEP_AT + 2;
  localparam int OUTER_FORWARD_AT = OUTER_READ_AT + 4;
  localparam int OUTER_WS_AT = OUTER_FORWARD_AT + OUTER_FWD_LAT;
  localparam int OUTER_STORE_STEP_AT = OUTER_WS_AT - 2;
  localparam int OUTER_STORE_AT = OUTER_WS_AT + SUBBLOCKS;
  localparam int OUTER_PAD = SUBBLOCKS == 1 ? (OUTER_STORE_AT + 4 + OUTER_BWD_LAT - OUTER_READ_AT) % 2 : 0;
  localparam int OUTER_LOAD_AT = OUTER_STORE_AT + WINDOW + OUTER_PAD;
  localparam int OUTER_BACKWARD_AT = OUTER_LOAD_AT + 3;
  localparam int OUTER_WRITE_AT = OUTER_BACKWARD_AT + OUTER_BWD_LAT + 1;
  localparam int OUTER_END = OUTER_WRITE_AT + STEPS_EACH + SUBBLOCKS - 1;

  // The next half-iteration reads its first bank word the cycle after the last write.
  localparam int INNER_HALF = INNER_END - OUTER_READ_AT;
  localparam int OUTER_HALF = OUTER_END - INNER_READ_AT;

  // STREAMS
  localparam int STREAMS = 6;
  localparam int READ_STEPS = 0;
  localparam int FORWARD = 1;
  localparam int STORE_STEPS = 2;
  localparam int STORE = 3;
  localparam int LOAD = 4;
  localparam int BACKWARD = 5;

  function automatic int stream_start(input int stream, input logic outer);
    case (stream)
      READ_STEPS: return outer ? OUTER_STEP_AT : INNER_STEP_AT;
      FORWARD: return outer ? OUTER_FORWARD_AT : INNER_FORWARD_AT;
      STORE_STEPS: return outer ? OUTER_STORE_STEP_AT : INNER_STORE_STEP_AT;
      STORE: return outer ? OUTER_STORE_AT : INNER_STORE_AT;
      LOAD: return outer ? OUTER_LOAD_AT : INNER_LOAD_AT;
      default: return outer ? OUTER_BACKWARD_AT : INNER_BACKWARD_AT;
    endcase
  endfunction

  typedef enum logic [1:0] {
    IDLE,
    LAUNCH,
    RUN,
    FINISH
  } state_t;

  // HALF-ITERATION SEQUENCE
  state_t      state;
  logic [10:0] cycle;
  logic        outer_half;
  logic        first_inner;
  logic [3:0]  iteration;
  logic        half_end;
  logic [6:0]  inner_drain;
  logic [6:0]  outer_drain;

  assign half_end = cycle == 11'(outer_half ? OUTER_HALF - 1 : INNER_HALF - 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      decode_start <= 1'b0;
      decode_done <= 1'b0;
      slot_start <= 1'b0;
      inner_commit <= 1'b0;
      outer_commit <= 1'b0;
      decision_enable <= 1'b0;
      first_inner <= 1'b0;
      outer_half <= 1'b0;
    end else begin
      decode_start <= 1'b0;
      decode_done <= 1'b0;
      slot_start <= 1'b0;
      inner_commit <= 1'b0;
      outer_commit <= 1'b0;
      case (state)
        IDLE: begin
          if (frame_ready) begin
            decode_start <= 1'b1;
            state <= LAUNCH;
          end
        end
        LAUNCH: begin
          state <= RUN;
          cycle <= '0;
          outer_half <= 1'b0;
          first_inner <= 1'b1;
          iteration <= '0;
          slot_start <= 1'b1;
        end
        RUN: begin
          cycle <= cycle + 11'd1;
          if (half_end) begin
            cycle <= '0;
            if (!outer_half) begin
              outer_half <= 1'b1;
              inner_commit <= 1'b1;
              first_inner <= 1'b0;
              decision_enable <= iteration == dec_iterations - 4'd1;
            end else begin
              outer_commit <= 1'b1;
              if (decision_enable) begin
                state <= FINISH;
              end else begin
                outer_half <= 1'b0;
                iteration <= iteration + 4'd1;
                slot_start <= 1'b1;
              end
            end
          end
        end
        FINISH: begin
          if (decisions_done) begin
            decode_done <= 1'b1;
            decision_enable <= 1'b0;
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  assign frame_clear = decode_start;

  // SISO ACTIVITY
  always_ff @(posedge clk) begin
    if (rst) begin
      inner_drain <= '0;
      outer_drain <= '0;
      inner_active <= 1'b0;
      outer_active <= 1'b0;
    end else begin
      if (state == RUN && half_end && !outer_half) begin
        inner_drain <= 7'(DRAIN);
      end else if (inner_drain != '0) begin
        inner_drain <= inner_drain - 7'd1;
      end
      if ((state == RUN && half_end && outer_half) || (state == FINISH && decisions_done)) begin
        outer_drain <= 7'(DRAIN);
      end else if (outer_drain != '0) begin
        outer_drain <= outer_drain - 7'd1;
      end
      inner_active <= (state == RUN && !outer_half) || inner_drain != '0;
      outer_active <= ((state == RUN || state == FINISH) && outer_half) || outer_drain != '0;
    end
  end

  // STEP STREAMS
  // Each stream walks the subblock's windows once per half-iteration, starting at its own
  // cycle. Its outputs are registered, so a stream is launched two cycles ahead.
  logic [STREAMS-1:0]      stream_valid;
  logic [STREAMS-1:0][4:0] stream_window;
  logic [STREAMS-1:0][5:0] stream_offset;
  logic [STREAMS-1:0]      stream_last_window;
  logic [STREAMS-1:0]      stream_window_end;
  logic [STREAMS-1:0]      stream_first;
  logic [STREAMS-1:0]      stream_final;

  function automatic logic [5:0] window_top(input logic last_window);
    return last_window ? 6'(LAST_LENGTH - 1) : 6'(WINDOW - 1);
  endfunction

  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    logic launch;

    assign launch = state == RUN && cycle == (outer_half ? 11'(stream_start(s, 1'b1) - 2) : 11'(stream_start(s, 1'b0) - 2));
    assign stream_last_window[s] = stream_window[s] == 5'(WINDOWS - 1);
    assign stream_window_end[s] = stream_offset[s] == window_top(stream_last_window[s]);
    assign stream_first[s] = stream_valid[s] && stream_window[s] == '0 && stream_offset[s] == '0;
    assign stream_final[s] = stream_valid[s] && stream_last_window[s] && stream_window_end[s];

    always_ff @(posedge clk) begin
      if (rst) begin
        stream_valid[s] <= 1'b0;
      end else if (launch) begin
        stream_valid[s] <= 1'b1;
      end else if (stream_final[s]) begin
        stream_valid[s] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (launch) begin
        stream_window[s] <= '0;
        stream_offset[s] <= '0;
      end else if (stream_valid[s]) begin
        if (stream_window_end[s]) begin
          stream_window[s] <= stream_window[s] + 5'd1;
          stream_offset[s] <= '0;
        end else begin
          stream_offset[s] <= stream_offset[s] + 6'd1;
        end
      end
    end
  end

  // Step of a backward stream within its window, counted from the window start.
  logic [5:0] read_step;
  logic [5:0] bwd_step;

  assign read_step = window_top(stream_last_window[LOAD]) - stream_offset[LOAD];
  assign bwd_step = window_top(stream_last_window[BACKWARD]) - stream_offset[BACKWARD];

  // FORWARD READS
  logic inner_step_valid;
  logic inner_step_first;
  logic inner_step_hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_step_valid <= 1'b0;
      inner_step_valid <= 1'b0;
      inner_read <= 1'b0;
    end else begin
      read_step_valid <= stream_valid[READ_STEPS] && outer_half;
      inner_step_valid <= stream_valid[READ_STEPS] && !outer_half;
      inner_read <= inner_step_hold;
    end
    read_step_first <= stream_first[READ_STEPS];
    inner_step_first <= stream_first[READ_STEPS];
    inner_read_zero <= first_inner;
  end

  // Row t mod 630 of symbol t, as word, slot and member.
  function automatic logic [10:0] next_position(input logic [10:0] position);
    logic       member;
    logic [6:0] word;
    logic [2:0] slot;
    {member, word, slot} = position;
    if (slot != 3'd4) begin
      return {member, word, slot + 3'd1};
    end else if (word != 7'd125) begin
      return {member, word + 7'd1, 3'd0};
    end else begin
      return {1'b1, 7'd0, 3'd0};
    end
  endfunction

  logic [10:0] inner_read_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      inner_step_hold <= 1'b0;
    end else begin
      inner_step_hold <= inner_step_valid;
    end
    if (inner_step_valid) begin
      inner_read_row <= inner_step_first ? '0 : next_position(inner_read_row);
    end
    inner_read_position <= inner_read_row;
  end

  // FORWARD RECURSION
  always_ff @(posedge clk) begin
    if (rst) begin
      inner_fwd_valid <= 1'b0;
      outer_fwd_valid <= '0;
    end else begin
      inner_fwd_valid <= stream_valid[FORWARD] && !outer_half;
      outer_fwd_valid <= {outer_fwd_valid[0], stream_valid[FORWARD] && outer_half};
    end
    fwd_start <= {fwd_start[0], stream_first[FORWARD]};
    fwd_last <= {fwd_last[0], stream_final[FORWARD]};
    fwd_tag <= {fwd_tag[0], stream_window[FORWARD], stream_offset[FORWARD]};
  end

  // WINDOW STORE
  logic        inner_store_valid;
  logic        inner_store_first;
  logic [10:0] inner_store_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      store_step_valid <= 1'b0;
      inner_store_valid <= 1'b0;
      ws_write <= 1'b0;
      ws_read <= 1'b0;
    end else begin
      store_step_valid <= stream_valid[STORE_STEPS] && outer_half;
      inner_store_valid <= stream_valid[STORE_STEPS] && !outer_half;
      ws_write <= stream_valid[STORE];
      ws_read <= stream_valid[LOAD];
    end
    store_step_first <= stream_first[STORE_STEPS];
    inner_store_first <= stream_first[STORE_STEPS];
    if (inner_store_valid) begin
      inner_store_row <= inner_store_first ? '0 : next_position(inner_store_row);
    end
    store_inner_position <= inner_store_row;
    ws_write_outer <= outer_half;
    ws_write_bank <= stream_window[STORE][0];
    ws_write_addr <= stream_offset[STORE];
    ws_read_bank <= stream_window[LOAD][0];
    ws_read_addr <= read_step;
    bwd_window <= stream_window[LOAD];
  end

  // BACKWARD RECURSION
  always_ff @(posedge clk) begin
    if (rst) begin
      inner_bwd_valid <= 1'b0;
      outer_bwd_valid <= '0;
    end else begin
      inner_bwd_valid <= stream_valid[BACKWARD] && !outer_half;
      outer_bwd_valid <= {outer_bwd_valid[0], stream_valid[BACKWARD] && outer_half};
    end
    bwd_start <= {bwd_start[0], stream_valid[BACKWARD] && stream_offset[BACKWARD] == '0};
    bwd_last <= {bwd_last[0], stream_valid[BACKWARD] && stream_window_end[BACKWARD]};
    bwd_tag <= {bwd_tag[0], stream_window[BACKWARD], bwd_step};
  end

endmodule
