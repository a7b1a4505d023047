// SCPPM turbo decoder block, one channel of a sixteen-copy row.
module tdec
  import tdec_pkg::*;
#(
  parameter int SUBBLOCKS = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  id,
  input  logic [54:0] ib_w,
  output logic [54:0] ib_e,
  input  logic [37:0] ob_w,
  output logic [37:0] ob_e,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int INNERS = SUBBLOCKS;
  localparam int OUTERS = 2 * SUBBLOCKS;
  localparam int TAG_W = 11;               // window, step in window

  assign scan_out = '0;

  // FRAME INPUT
  logic         rst;
  logic         rst_early;
  logic         symbol_valid;
  logic         symbol_first;
  logic         table_write;
  logic         control_write;
  logic [47:0]  payload;
  logic [1:0]   copy_load;
  logic [1:0][47:0] copy_table;
  logic [1:0][3:0]  copy_iterations;

  tdec_bus_in u_bus_in (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .id           (id),
    .ib_w         (ib_w),
    .ib_e         (ib_e),
    .rst          (rst),
    .rst_early    (rst_early),
    .symbol_valid (symbol_valid),
    .symbol_first (symbol_first),
    .table_write  (table_write),
    .control_write(control_write),
    .payload      (payload)
  );

  tdec_config u_config (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .table_write    (table_write),
    .control_write  (control_write),
    .payload        (payload),
    .copy_load      (copy_load),
    .copy_table     (copy_table),
    .copy_iterations(copy_iterations)
  );

  // FRAME BUFFERS
  logic         frame_ready;
  logic         decode_start;
  logic         decode_done;
  logic [3:0]   dec_iterations;
  logic [47:0]  dec_table;
  logic         dec_rd_en;
  logic         dec_wr_en;
  logic [7:0]   dec_addr;
  logic [255:0] dec_wr_data;
  logic [255:0] dec_rd_data;
  logic         frame_discard;
  logic [1:0]   frame_full;
  logic         readback_start;
  logic         readback_buffer;
  logic         readback_req;
  logic [7:0]   readback_addr;
  logic         readback_last;
  logic         readback_grant;
  logic         readback_valid;
  logic [255:0] readback_data;
  logic         readback_done;

  tdec_loader #(
    .SUBBLOCKS(SUBBLOCKS)
  ) u_loader (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .symbol_valid    (symbol_valid),
    .symbol_first    (symbol_first),
    .payload         (payload),
    .copy_load       (copy_load),
    .copy_table      (copy_table),
    .copy_iterations (copy_iterations),
    .frame_ready     (frame_ready),
    .frame_iterations(),
    .frame_table     (),
    .decode_start    (decode_start),
    .decode_done     (decode_done),
    .dec_iterations  (dec_iterations),
    .dec_table       (dec_table),
    .dec_rd_en       (dec_rd_en),
    .dec_wr_en       (dec_wr_en),
    .dec_addr        (dec_addr),
    .dec_wr_data     (dec_wr_data),
    .dec_rd_data     (dec_rd_data),
    .frame_discard   (frame_discard),
    .frame_full      (frame_full),
    .readback_start  (readback_start),
    .readback_buffer (readback_buffer),
    .readback_req    (readback_req),
    .readback_addr   (readback_addr),
    .readback_last   (readback_last),
    .readback_grant  (readback_grant),
    .readback_valid  (readback_valid),
    .readback_data   (readback_data),
    .readback_done   (readback_done)
  );

  // FRAME STATUS
  logic [9:0] frame_status;

  tdec_frame_status u_frame_status (
    .clk            (clk),
    .rst            (rst),
    .frame_discard  (frame_discard),
    .frame_full     (frame_full),
    .copy_iterations(copy_iterations),
    .readback_start (readback_start),
    .readback_buffer(readback_buffer),
    .leaving_status (frame_status)
  );

  // FRAME OUTPUT
  tdec_output #(
    .SUBBLOCKS(SUBBLOCKS)
  ) u_output (
    .clk           (clk),
    .rst           (rst),
    .rst_early     (rst_early),
    .scan_en       (scan_en),
    .id            (id),
    .ob_w          (ob_w),
    .ob_e          (ob_e),
    .readback_start(readback_start),
    .readback_req  (readback_req),
    .readback_addr (readback_addr),
    .readback_last (readback_last),
    .readback_grant(readback_grant),
    .readback_valid(readback_valid),
    .readback_data (readback_data),
    .readback_done (readback_done),
    .frame_status  (frame_status)
  );

  // CONTROL
  logic                slot_start;
  logic                decision_enable;
  logic                decisions_done;
  logic                read_step_valid;
  logic                read_step_first;
  logic                inner_read;
  logic                inner_read_zero;
  logic [10:0]         inner_read_position;
  logic                inner_fwd_valid;
  logic [1:0]          outer_fwd_valid;
  logic [1:0]          fwd_start;
  logic [1:0]          fwd_last;
  logic [1:0][10:0]    fwd_tag;
  logic                store_step_valid;
  logic                store_step_first;
  logic [10:0]         store_inner_position;
  logic                ws_write;
  logic                ws_write_outer;
  logic                ws_write_bank;
  logic [5:0]          ws_write_addr;
  logic                ws_read;
  logic                ws_read_bank;
  logic [5:0]          ws_read_addr;
  logic                inner_bwd_valid;
  logic [1:0]          outer_bwd_valid;
  logic [1:0]          bwd_start;
  logic [1:0]          bwd_last;
  logic [1:0][10:0]    bwd_tag;
  logic [4:0]          bwd_window;
  logic                frame_clear;
  logic                inner_commit;
  logic                outer_commit;
  logic                inner_active;
  logic                outer_active;

  tdec_control #(
    .SUBBLOCKS(SUBBLOCKS)
  ) u_control (
    .clk                 (clk),
    .rst                 (rst),
    .frame_ready         (frame_ready),
    .dec_iterations      (dec_iterations),
    .decode_start        (decode_start),
    .decode_done         (decode_done),
    .slot_start          (slot_start),
    .decision_enable     (decision_enable),
    .decisions_done      (decisions_done),
    .read_step_valid     (read_step_valid),
    .read_step_first     (read_step_first),
    .inner_read          (inner_read),
    .inner_read_zero     (inner_read_zero),
    .inner_read_position (inner_read_position),
    .inner_fwd_valid     (inner_fwd_valid),
    .outer_fwd_valid     (outer_fwd_valid),
    .fwd_start           (fwd_start),
    .fwd_last            (fwd_last),
    .fwd_tag             (fwd_tag),
    .store_step_valid    (store_step_valid),
    .store_step_first    (store_step_first),
    .store_inner_position(store_inner_position),
    .ws_write            (ws_write),
    .ws_write_outer      (ws_write_outer),
    .ws_write_bank       (ws_write_bank),
    .ws_write_addr       (ws_write_addr),
    .ws_read             (ws_read),
    .ws_read_bank        (ws_read_bank),
    .ws_read_addr        (ws_read_addr),
    .inner_bwd_valid     (inner_bwd_valid),
    .outer_bwd_valid     (outer_bwd_valid),
    .bwd_start           (bwd_start),
    .bwd_last            (bwd_last),
    .bwd_tag             (bwd_tag),
    .bwd_window          (bwd_window),
    .frame_clear         (frame_clear),
    .inner_commit        (inner_commit),
    .outer_commit        (outer_commit),
    .inner_active        (inner_active),
    .outer_active        (outer_active)
  );

  // INTERLEAVER
  logic        outer_read_lead;
  logic [19:0] outer_read_lead_position;
  logic        outer_read_trail;
  logic [19:0] outer_read_trail_position;
  logic [19:0] outer_store_lead_position;
  logic [19:0] outer_store_trail_position;

  tdec_qpp_addr #(
    .SUBBLOCKS(SUBBLOCKS)
  ) u_qpp_read (
    .clk           (clk),
    .rst           (rst),
    .step_valid    (read_step_valid),
    .step_first    (read_step_first),
    .lead_valid    (outer_read_lead),
    .lead_position (outer_read_lead_position),
    .trail_valid   (outer_read_trail),
    .trail_position(outer_read_trail_position)
  );

  tdec_qpp_addr #(
    .SUBBLOCKS(SUBBLOCKS)
  ) u_qpp_store (
    .clk           (clk),
    .rst           (rst),
    .step_valid    (store_step_valid),
    .step_first    (store_step_first),
    .lead_valid    (),
    .lead_position (outer_store_lead_position),
    .trail_valid   (),
    .trail_position(outer_store_trail_position)
  );

  // SISO OUTPUTS
  logic [INNERS-1:0]            inner_ws_valid;
  logic [INNERS-1:0][91:0]      inner_ws;
  logic [INNERS-1:0]            inner_alpha_valid;
  logic [INNERS-1:0][19:0]      inner_alpha;
  logic [INNERS-1:0]            inner_ext_valid;
  logic [INNERS-1:0][23:0]      inner_ext;
  logic [INNERS-1:0]            inner_beta_valid;
  logic [INNERS-1:0][19:0]      inner_beta;
  logic [INNERS-1:0][TAG_W-1:0] inner_beta_tag;
  logic [INNERS-1:0][4:0]       inner_beta_window;

  logic [OUTERS-1:0]            outer_ws_valid;
  logic [OUTERS-1:0][47:0]      outer_ws;
  logic [OUTERS-1:0]            outer_alpha_valid;
  logic [OUTERS-1:0][35:0]      outer_alpha;
  logic [OUTERS-1:0]            outer_ext_valid;
  logic [OUTERS-1:0][11:0]      outer_ext;
  logic [OUTERS-1:0]            outer_dec;
  logic [OUTERS-1:0][TAG_W-1:0] outer_ext_tag;
  logic [OUTERS-1:0]            outer_beta_valid;
  logic [OUTERS-1:0][35:0]      outer_beta;
  logic [OUTERS-1:0][TAG_W-1:0] outer_beta_tag;
  logic [OUTERS-1:0][4:0]       outer_beta_window;

  // Lane 1 exists at P = 2 only.
  logic [1:0]                   lane_ws_valid;
  logic [1:0]                   lane_ext_valid;
  logic [1:0][TAG_W-1:0]        lane_ext_tag;

  if (SUBBLOCKS == 2) begin : g_lanes_both
    assign lane_ws_valid = outer_ws_valid[1:0];
    assign lane_ext_valid = outer_ext_valid[1:0];
    assign lane_ext_tag = outer_ext_tag[1:0];
  end else begin : g_lanes_single
    assign lane_ws_valid = {1'b0, outer_ws_valid[0]};
    assign lane_ext_valid = {1'b0, outer_ext_valid[0]};
    assign lane_ext_tag = {TAG_W'(0), outer_ext_tag[0]};
  end

  // CORE MEMORIES
  logic [INNERS-1:0][23:0]      inner_apriori;
  logic [OUTERS-1:0][11:0]      outer_apriori;
  logic [INNERS-1:0][91:0]      inner_bwd_ws;
  logic [10:0]                  inner_bwd_position;
  logic [OUTERS-1:0][47:0]      outer_bwd_ws;
  logic [19:0]                  outer_bwd_lead_position;
  logic [19:0]                  outer_bwd_trail_position;
  logic [INNERS-1:0][19:0]      inner_beta_init;
  logic [INNERS-1:0][19:0]      inner_alpha_init;
  logic [OUTERS-1:0][35:0]      outer_beta_init;
  logic [OUTERS-1:0][35:0]      outer_alpha_init;
  logic [INNERS-1:0][47:0]      counts;

  tdec_extrinsic_mem #(
    .SUBBLOCKS(SUBBLOCKS)
  ) u_extrinsic (
    .clk                       (clk),
    .rst                       (rst),
    .scan_en                   (scan_en),
    .inner_read                (inner_read),
    .inner_read_zero           (inner_read_zero),
    .inner_read_position       (inner_read_position),
    .outer_read_lead           (outer_read_lead),
    .outer_read_lead_position  (outer_read_lead_position),
    .outer_read_trail          (outer_read_trail),
    .outer_read_trail_position (outer_read_trail_position),
    .inner_apriori             (inner_apriori),
    .outer_apriori             (outer_apriori),
    .inner_write_position      (inner_bwd_position),
    .outer_write_lead_position (outer_bwd_lead_position),
    .outer_write_trail_position(outer_bwd_trail_position),
    .inner_ext_valid           (inner_ext_valid[0]),
    .inner_ext                 (inner_ext),
    .outer_ext_valid           (lane_ext_valid),
    .outer_ext                 (outer_ext)
  );

  tdec_window_mem #(
    .SUBBLOCKS(SUBBLOCKS)
  ) u_window (
    .clk                     (clk),
    .rst                     (rst),
    .scan_en                 (scan_en),
    .inner_ws_valid          (inner_ws_valid[0]),
    .inner_ws                (inner_ws),
    .inner_position          (store_inner_position),
    .outer_ws_valid          (lane_ws_valid),
    .outer_ws                (outer_ws),
    .outer_lead_position     (outer_store_lead_position),
    .outer_trail_position    (outer_store_trail_position),
    .write                   (ws_write),
    .write_outer             (ws_write_outer),
    .write_bank              (ws_write_bank),
    .write_addr              (ws_write_addr),
    .read                    (ws_read),
    .read_bank               (ws_read_bank),
    .read_addr               (ws_read_addr),
    .inner_bwd_ws            (inner_bwd_ws),
    .inner_bwd_position      (inner_bwd_position),
    .outer_bwd_ws            (outer_bwd_ws),
    .outer_bwd_lead_position (outer_bwd_lead_position),
    .outer_bwd_trail_position(outer_bwd_trail_position)
  );

  tdec_boundary_store #(
    .SUBBLOCKS(SUBBLOCKS)
  ) u_boundary (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .frame_clear      (frame_clear),
    .inner_commit     (inner_commit),
    .outer_commit     (outer_commit),
    .bwd_window       (bwd_window),
    .inner_beta_valid (inner_beta_valid),
    .inner_beta       (inner_beta),
    .inner_beta_window(inner_beta_window),
    .inner_alpha_valid(inner_alpha_valid),
    .inner_alpha      (inner_alpha),
    .inner_beta_init  (inner_beta_init),
    .inner_alpha_init (inner_alpha_init),
    .outer_beta_valid (outer_beta_valid),
    .outer_beta       (outer_beta),
    .outer_beta_window(outer_beta_window),
    .outer_alpha_valid(outer_alpha_valid),
    .outer_alpha      (outer_alpha),
    .outer_beta_init  (outer_beta_init),
    .outer_alpha_init (outer_alpha_init)
  );

  tdec_slot_reader #(
    .SUBBLOCKS(SUBBLOCKS)
  ) u_slot (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .start          (slot_start),
    .counts         (counts),
    .decision_enable(decision_enable),
    .decision_valid (lane_ext_valid),
    .decision       (outer_dec),
    .decision_tag   (lane_ext_tag),
    .decisions_done (decisions_done),
    .dec_rd_en      (dec_rd_en),
    .dec_wr_en      (dec_wr_en),
    .dec_addr       (dec_addr),
    .dec_wr_data    (dec_wr_data),
    .dec_rd_data    (dec_rd_data)
  );

  // INNER SISOS
  for (genvar p = 0; p < INNERS; p++) begin : g_inner
    logic siso_clk;

    tdec_clock_gate u_gate (
      .clk        (clk),
      .enable     (inner_active || rst),
      .test_enable(scan_en),
      .gated_clk  (siso_clk)
    );

    tdec_inner_siso #(
      .TAG_W(TAG_W)
    ) u_siso (
      .clk           (siso_clk),
      .rst           (rst),
      .table_llr     (dec_table),
      .fwd_valid     (inner_fwd_valid),
      .fwd_start     (fwd_start[0]),
      .fwd_last      (fwd_last[0]),
      .fwd_alpha_init(inner_alpha_init[p]),
      .fwd_counts    (counts[p]),
      .fwd_apriori   (inner_apriori[p]),
      .fwd_tag       (fwd_tag[0]),
      .ws_valid      (inner_ws_valid[p]),
      .ws_data       (inner_ws[p]),
      .ws_tag        (),
      .fwd_end_valid (inner_alpha_valid[p]),
      .fwd_alpha_end (inner_alpha[p]),
      .bwd_valid     (inner_bwd_valid),
      .bwd_start     (bwd_start[0]),
      .bwd_last      (bwd_last[0]),
      .bwd_beta_init (inner_beta_init[p]),
      .bwd_ws        (inner_bwd_ws[p]),
      .bwd_tag       (bwd_tag[0]),
      .ext_valid     (inner_ext_valid[p]),
      .ext           (inner_ext[p]),
      .ext_tag       (),
      .beta_valid    (inner_beta_valid[p]),
      .beta_out      (inner_beta[p]),
      .beta_tag      (inner_beta_tag[p])
    );

    assign inner_beta_window[p] = inner_beta_tag[p][TAG_W-1:6];
  end

  // OUTER SISOS
  // SISO q runs in lane q mod P, and lane 1 trails lane 0 by a cycle.
  for (genvar q = 0; q < OUTERS; q++) begin : g_outer
    localparam int LANE = q % SUBBLOCKS;

    logic siso_clk;

    tdec_clock_gate u_gate (
      .clk        (clk),
      .enable     (outer_active || rst),
      .test_enable(scan_en),
      .gated_clk  (siso_clk)
    );

    tdec_outer_siso #(
      .TAG_W(TAG_W)
    ) u_siso (
      .clk           (siso_clk),
      .rst           (rst),
      .fwd_valid     (outer_fwd_valid[LANE]),
      .fwd_start     (fwd_start[LANE]),
      .fwd_last      (fwd_last[LANE]),
      .fwd_alpha_init(outer_alpha_init[q]),
      .fwd_apriori   (outer_apriori[q]),
      .fwd_tag       (fwd_tag[LANE]),
      .ws_valid      (outer_ws_valid[q]),
      .ws_data       (outer_ws[q]),
      .ws_tag        (),
      .fwd_end_valid (outer_alpha_valid[q]),
      .fwd_alpha_end (outer_alpha[q]),
      .bwd_valid     (outer_bwd_valid[LANE]),
      .bwd_start     (bwd_start[LANE]),
      .bwd_last      (bwd_last[LANE]),
      .bwd_beta_init (outer_beta_init[q]),
      .bwd_ws        (outer_bwd_ws[q]),
      .bwd_tag       (bwd_tag[LANE]),
      .ext_valid     (outer_ext_valid[q]),
      .ext           (outer_ext[q]),
      .dec           (outer_dec[q]),
      .ext_tag       (outer_ext_tag[q]),
      .beta_valid    (outer_beta_valid[q]),
      .beta_out      (outer_beta[q]),
      .beta_tag      (outer_beta_tag[q])
    );

    assign outer_beta_window[q] = outer_beta_tag[q][TAG_W-1:6];
  end

endmodule
