// Discard count and iteration count of each frame, carried to its last outbound word.
module tdec_frame_status (
  input  logic            clk,
  input  logic            rst,
  input  logic            frame_discard,    // pulse, a frame is lost
  input  logic [1:0]      frame_full,       // pulse, buffer b took its frame's last symbol
  input  logic [1:0][3:0] copy_iterations,
  input  logic            readback_start,
  input  logic            readback_buffer,  // valid with readback_start
  output logic [9:0]      leaving_status    // discards, iterations of the frame being read
);

  // These flops take enables on clk rather than a gate of their own, so that the ECO can
  // hang them on the existing clock tree without adding a gate to it.

  // DISCARD COUNT
  logic [5:0] discards;   // saturates at 63

  always_ff @(posedge clk) begin
    if (rst) begin
      discards <= 6'd0;
    end else if (frame_full != 2'b00) begin
      discards <= 6'd0;
    end else if (frame_discard && discards != 6'd63) begin
      discards <= discards + 6'd1;
    end
  end

  // BUFFER STATUS
  // No reset is needed here. A buffer's status is written when its frame becomes full, which
  // is always after the last reset and before the frame's readback can start.
  logic [9:0] buffer_status0;
  logic [9:0] buffer_status1;

  always_ff @(posedge clk) begin
    if (frame_full[0]) begin
      buffer_status0 <= {discards, copy_iterations[0]};
    end
    if (frame_full[1]) begin
      buffer_status1 <= {discards, copy_iterations[1]};
    end
  end

  // LEAVING FRAME
  // The buffer is freed when decoding ends and can be refilled before its words have left,
  // so the status is taken over when readback starts. The loader discards a frame that
  // reaches the decision words before their last read is granted, so the buffer's status is
  // never replaced before this point.
  always_ff @(posedge clk) begin
    if (readback_start) begin
      leaving_status <= readback_buffer ? buffer_status1 : buffer_status0;
    end
  end

  // CHECKS
  discard_at_full : assert property (@(posedge clk) disable iff (rst)
    !(frame_discard && frame_full != 2'b00))
    else $error("frame status: discard and full frame in one cycle");

endmodule
