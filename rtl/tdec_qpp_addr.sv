// Incremental interleaver positions of the outer code bits, one trellis step a cycle.
module tdec_qpp_addr #(
  parameter int SUBBLOCKS = 1
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        step_valid,
  input  logic        step_first,
  output logic        lead_valid,      // two cycles after step_valid
  output logic [19:0] lead_position,
  output logic        trail_valid,     // one cycle after lead_valid
  output logic [19:0] trail_position
);

  // A position j is kept as j / 20 (0 to 251) and j mod 20. Because j mod 20 equals n mod 20,
  // only the quotient needs tracking, and its per-step increment grows by 84 modulo 252.
  localparam logic [7:0] MODULUS = 8'd252;
  localparam logic [7:0] HALF = 8'd126;
  localparam logic [7:0] GROWTH = 8'd84;
  localparam logic [7:0] EVEN_START = 8'd0;        // j(0) / 20
  localparam logic [7:0] ODD_START = 8'd11;        // j(1) / 20
  localparam logic [7:0] EVEN_STEP = 8'd43;        // (j(2) - j(0)) / 20
  localparam logic [7:0] ODD_STEP = 8'd85;         // (j(3) - j(1)) / 20
  localparam logic [7:0] TRAIL_OFFSET = 8'd189;    // n + 1,260 lands on j + 3,780

  function automatic logic [7:0] add_mod(input logic [7:0] a, input logic [7:0] b, input logic carry);
    logic [8:0] sum;
    sum = {1'b0, a} + {1'b0, b} + {8'd0, carry};
    return sum >= {1'b0, MODULUS} ? 8'(sum - {1'b0, MODULUS}) : sum[7:0];
  endfunction

  // Word and member of a quotient, packed with the step's slot and bank pair.
  function automatic logic [7:0] word_member(input logic [7:0] quotient);
    return quotient >= HALF ? {1'b1, 7'(quotient - HALF)} : {1'b0, quotient[6:0]};
  endfunction

  // STEP ACCUMULATORS
  logic       step_held;
  logic [3:0] phase;             // k mod 10, so 2k mod 20 = 2 * phase
  logic [7:0] even_quotient;
  logic [7:0] odd_quotient;
  logic [7:0] even_increment;
  logic [7:0] odd_increment;
  logic       carry;

  // The growth and the modulus are multiples of four, so the increments keep the two low bits of
  // their first step. Those bits are wired, not registered, because a register that only ever
  // reloads one value is removed by synthesis and then has no partner in the netlist.
  assign even_increment[1:0] = EVEN_STEP[1:0];
  assign odd_increment[1:0] = ODD_STEP[1:0];

  assign carry = phase == 4'd9;

  always_ff @(posedge clk) begin
    if (rst) begin
      step_held <= 1'b0;
    end else begin
      step_held <= step_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (step_valid) begin
      if (step_first) begin
        phase <= 4'd0;
        even_quotient <= EVEN_START;
        odd_quotient <= ODD_START;
        even_increment[7:2] <= EVEN_STEP[7:2];
        odd_increment[7:2] <= ODD_STEP[7:2];
      end else begin
        phase <= carry ? 4'd0 : phase + 4'd1;
        even_quotient <= add_mod(even_quotient, even_increment, carry);
        odd_quotient <= add_mod(odd_quotient, odd_increment, carry);
        even_increment[7:2] <= 6'(add_mod(even_increment, GROWTH, 1'b0) >> 2);
        odd_increment[7:2] <= 6'(add_mod(odd_increment, GROWTH, 1'b0) >> 2);
      end
    end
  end

  // LEAD POSITION
  // Layout: bank pair 19, slot 18:16, odd member and word 15:8, even member and word 7:0.
  always_ff @(posedge clk) begin
    if (rst) begin
      lead_valid <= 1'b0;
    end else begin
      lead_valid <= step_held;
    end
    lead_position <= {phase[0], phase[3:1], word_member(odd_quotient), word_member(even_quotient)};
  end

  // TRAIL POSITION
  if (SUBBLOCKS == 2) begin : g_trail
    logic [7:0] even_trail;
    logic [7:0] odd_trail;
    logic [3:0] phase_trail;

    always_ff @(posedge clk) begin
      even_trail <= add_mod(even_quotient, TRAIL_OFFSET, 1'b0);
      odd_trail <= add_mod(odd_quotient, TRAIL_OFFSET, 1'b0);
      phase_trail <= phase;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        trail_valid <= 1'b0;
      end else begin
        trail_valid <= lead_valid;
      end
      trail_position <= {phase_trail[0], phase_trail[3:1], word_member(odd_trail), word_member(even_trail)};
    end
  end else begin : g_no_trail
    assign trail_valid = 1'b0;
    assign trail_position = '0;
  end

endmodule
