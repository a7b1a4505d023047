// Extrinsic banks with their read and write port sharing between the SISOs.
module tdec_extrinsic_mem
  import tdec_pkg::*;
#(
  parameter int SUBBLOCKS = 1
) (
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            scan_en,

  // READS
  input  logic                            inner_read,
  input  logic                            inner_read_zero,
  input  logic [10:0]                     inner_read_position,
  input  logic                            outer_read_lead,
  input  logic [19:0]                     outer_read_lead_position,
  input  logic                            outer_read_trail,
  input  logic [19:0]                     outer_read_trail_position,
  output logic [SUBBLOCKS-1:0][23:0]      inner_apriori,
  output logic [2*SUBBLOCKS-1:0][11:0]    outer_apriori,

  // WRITES, positions as read from the window store
  input  logic [10:0]                     inner_write_position,
  input  logic [19:0]                     outer_write_lead_position,
  input  logic [19:0]                     outer_write_trail_position,
  input  logic                            inner_ext_valid,
  input  logic [SUBBLOCKS-1:0][23:0]      inner_ext,
  input  logic [1:0]                      outer_ext_valid,
  input  logic [2*SUBBLOCKS-1:0][11:0]    outer_ext
);

  localparam int LANES = 2 * SUBBLOCKS;
  localparam int READ_DELAY = 3;           // request to the read data register

  typedef struct packed {
    logic       pair;                      // bank pair of the step, banks 2 and 3 when set
    logic [2:0] slot;
    logic       odd_member;
    logic [6:0] odd_word;
    logic       even_member;
    logic [6:0] even_word;
  } position_t;

  typedef struct packed {
    logic       member;
    logic [6:0] word;
    logic [2:0] slot;
  } row_t;

  row_t      inner_read_row;
  position_t lead_read;
  position_t trail_read;

  assign inner_read_row = inner_read_position;
  assign lead_read = outer_read_lead_position;
  assign trail_read = outer_read_trail_position;

  // BANK PORTS
  logic [3:0]       bank_rd_en;
  logic [3:0][6:0]  bank_rd_addr;
  logic [3:0][63:0] bank_rd_data;
  logic [3:0]       bank_wr_en;
  logic [3:0][6:0]  bank_wr_addr;
  logic [3:0][63:0] bank_wr_data;
  logic [3:0][63:0] bank_wr_mask;

  // READ REQUEST
  logic inner_fetch;

  assign inner_fetch = inner_read && !inner_read_zero;

  for (genvar b = 0; b < 4; b++) begin : g_read_port
    logic lead_here;
    logic trail_here;

    assign lead_here = outer_read_lead && lead_read.pair == 1'(b / 2);
    assign trail_here = outer_read_trail && trail_read.pair == 1'(b / 2);
    assign bank_rd_en[b] = inner_fetch || lead_here || trail_here;

    always_comb begin
      if (inner_read) begin
        bank_rd_addr[b] = inner_read_row.word;
      end else if (lead_here) begin
        bank_rd_addr[b] = b % 2 == 1 ? lead_read.odd_word : lead_read.even_word;
      end else begin
        bank_rd_addr[b] = b % 2 == 1 ? trail_read.odd_word : trail_read.even_word;
      end
    end
  end

  // FIELD SELECT, carried to the read data register
  row_t      [READ_DELAY-1:0] inner_select;
  logic      [READ_DELAY-1:0] inner_zero;
  position_t [READ_DELAY-1:0] lead_select;
  position_t [READ_DELAY-1:0] trail_select;
  logic      [1:0]            bank_fetched;

  always_ff @(posedge clk) begin
    inner_select <= {inner_select[READ_DELAY-2:0], inner_read_row};
    inner_zero <= {inner_zero[READ_DELAY-2:0], inner_read_zero};
    lead_select <= {lead_select[READ_DELAY-2:0], lead_read};
    trail_select <= {trail_select[READ_DELAY-2:0], trail_read};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_fetched <= '0;
    end else begin
      bank_fetched <= {bank_fetched[0], |bank_rd_en};
    end
  end

  // READ DATA REGISTER
  logic [3:0][63:0] bank_word;
  logic             read_clk;

  tdec_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (bank_fetched[1] || rst),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    bank_word <= bank_rd_data;
  end

  function automatic logic [5:0] field(input logic [63:0] word, input logic [2:0] slot, input logic member);
    return word[12 * slot + 6 * member +: 6];
  endfunction

  // INNER A-PRIORI
  row_t inner_row_now;
  logic inner_zero_now;

  assign inner_row_now = inner_select[READ_DELAY-1];
  assign inner_zero_now = inner_zero[READ_DELAY-1];

  for (genvar p = 0; p < SUBBLOCKS; p++) begin : g_inner_apriori
    always_ff @(posedge clk) begin
      for (int i = 0; i < 4; i++) begin
        inner_apriori[p][6 * i +: 6] <= inner_zero_now ? 6'd0
          : field(bank_word[i], inner_row_now.slot, inner_row_now.member ^ 1'(p));
      end
    end
  end

  // OUTER A-PRIORI
  // SISO q works on lane q mod P and on the member flipped when q / P is 1.
  for (genvar q = 0; q < LANES; q++) begin : g_outer_apriori
    localparam int LANE = q % SUBBLOCKS;
    localparam logic FLIP = 1'(q / SUBBLOCKS);

    position_t select;

    assign select = LANE == 0 ? lead_select[READ_DELAY-1] : trail_select[READ_DELAY-1];

    always_ff @(posedge clk) begin
      outer_apriori[q][5:0] <= field(bank_word[2 * select.pair], select.slot, select.even_member ^ FLIP);
      outer_apriori[q][11:6] <= field(bank_word[2 * select.pair + 1], select.slot, select.odd_member ^ FLIP);
    end
  end

  // WRITE POSITIONS, delayed to the extrinsic outputs
  row_t      [INNER_BWD_LAT-1:0] inner_write_delay;
  position_t [OUTER_BWD_LAT-1:0] lead_write_delay;
  position_t [OUTER_BWD_LAT-1:0] trail_write_delay;

  always_ff @(posedge clk) begin
    inner_write_delay <= {inner_write_delay[INNER_BWD_LAT-2:0], row_t'(inner_write_position)};
    lead_write_delay <= {lead_write_delay[OUTER_BWD_LAT-2:0], position_t'(outer_write_lead_position)};
    trail_write_delay <= {trail_write_delay[OUTER_BWD_LAT-2:0], position_t'(outer_write_trail_position)};
  end

  // WRITE REGISTER, beside the banks
  logic                         inner_store;
  logic [SUBBLOCKS-1:0][23:0]   inner_value;
  row_t                         inner_row;
  logic [1:0]                   outer_store;
  logic [LANES-1:0][11:0]       outer_value;
  position_t [1:0]              outer_position;

  always_ff @(posedge clk) begin
    if (rst) begin
      inner_store <= 1'b0;
      outer_store <= '0;
    end else begin
      inner_store <= inner_ext_valid;
      outer_store <= outer_ext_valid;
    end
    inner_value <= inner_ext;
    inner_row <= inner_write_delay[INNER_BWD_LAT-1];
    outer_value <= outer_ext;
    outer_position[0] <= lead_write_delay[OUTER_BWD_LAT-1];
    outer_position[1] <= trail_write_delay[OUTER_BWD_LAT-1];
  end

  // WRITE REQUEST
  // Every field of the word carries the value and the mask picks the slot and member.
  logic [3:0][11:0] inner_pair;
  logic [63:0]      inner_mask;

  for (genvar i = 0; i < 4; i++) begin : g_inner_pair
    assign inner_pair[i] = {inner_value[SUBBLOCKS - 1][6 * i +: 6], inner_value[0][6 * i +: 6]};
  end

  if (SUBBLOCKS == 1) begin : g_inner_mask_single
    assign inner_mask = 64'h3f << (12 * inner_row.slot + 6 * inner_row.member);
  end else begin : g_inner_mask_both
    assign inner_mask = 64'hfff << (12 * inner_row.slot);
  end

  logic [1:0][1:0][11:0] outer_pair;       // lane, even or odd bank
  logic [1:0][63:0]      outer_mask;

  for (genvar lane = 0; lane < 2; lane++) begin : g_outer_pair
    localparam int LEAD = lane % SUBBLOCKS;

    for (genvar m = 0; m < 2; m++) begin : g_member
      logic even_flip;
      logic odd_flip;

      assign even_flip = outer_position[lane].even_member ^ 1'(m);
      assign odd_flip = outer_position[lane].odd_member ^ 1'(m);
      assign outer_pair[lane][0][6 * m +: 6] = outer_value[even_flip ? SUBBLOCKS + LEAD : LEAD][5:0];
      assign outer_pair[lane][1][6 * m +: 6] = outer_value[odd_flip ? SUBBLOCKS + LEAD : LEAD][11:6];
    end

    assign outer_mask[lane] = 64'hfff << (12 * outer_position[lane].slot);
  end

  for (genvar b = 0; b < 4; b++) begin : g_write_port
    localparam int ODD = b % 2;

    logic [1:0] lane_here;

    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
      assign lane_here[lane] = outer_store[lane] && outer_position[lane].pair == 1'(b / 2);
    end

    assign bank_wr_en[b] = inner_store || lane_here != 2'b00;

    always_comb begin
      if (inner_store) begin
        bank_wr_addr[b] = inner_row.word;
        bank_wr_data[b] = {4'd0, {5{inner_pair[b]}}};
        bank_wr_mask[b] = inner_mask;
      end else if (lane_here[0]) begin
        bank_wr_addr[b] = ODD == 1 ? outer_position[0].odd_word : outer_position[0].even_word;
        bank_wr_data[b] = {4'd0, {5{outer_pair[0][ODD]}}};
        bank_wr_mask[b] = outer_mask[0];
      end else begin
        bank_wr_addr[b] = ODD == 1 ? outer_position[1].odd_word : outer_position[1].even_word;
        bank_wr_data[b] = {4'd0, {5{outer_pair[1][ODD]}}};
        bank_wr_mask[b] = outer_mask[1];
      end
    end
  end

  // BANKS
  tdec_regfile_128x64 u_xb0 (
    .clk    (clk),
    .rd_en  (bank_rd_en[0]),
    .rd_addr(bank_rd_addr[0]),
    .rd_data(bank_rd_data[0]),
    .wr_en  (bank_wr_en[0]),
    .wr_addr(bank_wr_addr[0]),
    .wr_data(bank_wr_data[0]),
    .wr_mask(bank_wr_mask[0])
  );

  tdec_regfile_128x64 u_xb1 (
    .clk    (clk),
    .rd_en  (bank_rd_en[1]),
    .rd_addr(bank_rd_addr[1]),
    .rd_data(bank_rd_data[1]),
    .wr_en  (bank_wr_en[1]),
    .wr_addr(bank_wr_addr[1]),
    .wr_data(bank_wr_data[1]),
    .wr_mask(bank_wr_mask[1])
  );

  tdec_regfile_128x64 u_xb2 (
    .clk    (clk),
    .rd_en  (bank_rd_en[2]),
    .rd_addr(bank_rd_addr[2]),
    .rd_data(bank_rd_data[2]),
    .wr_en  (bank_wr_en[2]),
    .wr_addr(bank_wr_addr[2]),
    .wr_data(bank_wr_data[2]),
    .wr_mask(bank_wr_mask[2])
  );

  tdec_regfile_128x64 u_xb3 (
    .clk    (clk),
    .rd_en  (bank_rd_en[3]),
    .rd_addr(bank_rd_addr[3]),
    .rd_data(bank_rd_data[3]),
    .wr_en  (bank_wr_en[3]),
    .wr_addr(bank_wr_addr[3]),
    .wr_data(bank_wr_data[3]),
    .wr_mask(bank_wr_mask[3])
  );

  // CHECKS
  // At P = 2 a bank can see a read and a write of one word on different fields, which the
  // macro model leaves intact, so only P = 1 is checked.
  for (genvar b = 0; b < 4; b++) begin : g_check
    always_ff @(posedge clk) begin
      if (SUBBLOCKS == 1 && !rst) begin
        assert (!(bank_rd_en[b] && bank_wr_en[b] && bank_rd_addr[b] == bank_wr_addr[b]))
          else $error("bank %0d: read and write of word %0d in one cycle", b, bank_rd_addr[b]);
      end
    end
  end

endmodule
