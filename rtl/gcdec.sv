// ============================================================================
// gcdec.sv : generalized concatenated ECC decoder, top level
// ============================================================================

module gcdec #(
  parameter int NUM_CNU = 1
) (
  // ---------------------------------------------------------------- clocks, resets, test
  input  logic        clk,
  input  logic        axi_phase,
  input  logic        rst_n,
  input  logic        axi_rst_n,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // ---------------------------------------------------------------- ingest
  input  logic        in_valid,
  output logic        in_ready,
  input  logic        in_first,
  input  logic [7:0]  in_id,
  input  logic [63:0] in_hard,
  input  logic [63:0] in_rel,

  // ---------------------------------------------------------------- output
  output logic        out_valid,
  input  logic        out_ready,
  output logic        out_first,
  output logic        out_last,
  output logic [7:0]  out_id,
  output logic [7:0]  out_status,
  output logic [63:0] out_data,

  // ---------------------------------------------------------------- AXI4-Lite
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready
);

  // Scan chains are stitched after placement; the outputs are placeholders.
  assign scan_out = '0;

  // ---------------------------------------------------------------- clocks and resets
  logic clk_axi;
  logic core_reset;
  logic axi_reset;

  gcdec_clkrst u_clkrst (
    .clk        (clk),
    .axi_phase  (axi_phase),
    .rst_n      (rst_n),
    .axi_rst_n  (axi_rst_n),
    .scan_en    (scan_en),
    .clk_axi    (clk_axi),
    .core_reset (core_reset),
    .axi_reset  (axi_reset)
  );

  // ---------------------------------------------------------------- unit clock gates
  logic ingest_clock_enable, ingest_clk;
  logic cwbuf_clock_enable, cwbuf_clk;
  logic row_decoder_clock_enable, row_decoder_clk;
  logic vnu_clock_enable, vnu_clk;
  logic outer_ctrl_clock_enable, outer_ctrl_clk;
  logic redecode_clock_enable, redecode_clk;
  logic output_clock_enable, output_clk;
  logic csr_clock_enable, csr_clk;
  logic [NUM_CNU-1:0] cnu_clock_enable;

  gcdec_clock_gate u_gate_ingest      (.clk(clk), .enable(ingest_clock_enable),      .test_enable(scan_en), .gated_clk(ingest_clk));
  gcdec_clock_gate u_gate_cwbuf       (.clk(clk), .enable(cwbuf_clock_enable),       .test_enable(scan_en), .gated_clk(cwbuf_clk));
  gcdec_clock_gate u_gate_row_decoder (.clk(clk), .enable(row_decoder_clock_enable), .test_enable(scan_en), .gated_clk(row_decoder_clk));
  gcdec_clock_gate u_gate_vnu         (.clk(clk), .enable(vnu_clock_enable),         .test_enable(scan_en), .gated_clk(vnu_clk));
  gcdec_clock_gate u_gate_outer_ctrl  (.clk(clk), .enable(outer_ctrl_clock_enable),  .test_enable(scan_en), .gated_clk(outer_ctrl_clk));
  gcdec_clock_gate u_gate_redecode    (.clk(clk), .enable(redecode_clock_enable),    .test_enable(scan_en), .gated_clk(redecode_clk));
  gcdec_clock_gate u_gate_output      (.clk(clk), .enable(output_clock_enable),      .test_enable(scan_en), .gated_clk(output_clk));
  gcdec_clock_gate u_gate_csr         (.clk(clk), .enable(csr_clock_enable),         .test_enable(scan_en), .gated_clk(csr_clk));

  // ---------------------------------------------------------------- configuration
  logic [31:0] ctrl_value;
  logic [31:0] config_slot0;
  logic [31:0] config_slot1;

  // ---------------------------------------------------------------- ingest to buffer and row decoder
  logic         buffer_write;
  logic [10:0]  buffer_write_address;
  logic [63:0]  buffer_write_hard;
  logic [63:0]  buffer_write_rel;
  logic         summary_request;
  logic [10:0]  summary_address;
  logic [63:0]  summary_data;
  logic         summary_grant;

  logic         row_valid;
  logic         row_slot;
  logic [5:0]   row_index;
  logic [9:0]   row_s1;
  logic [9:0]   row_s3;
  logic [9:0]   row_s5;
  logic [29:0]  row_weak_positions;
  logic [575:0] row_flags;

  logic         codeword_start;
  logic         codeword_start_slot;
  logic [7:0]   codeword_start_id;
  logic [31:0]  codeword_start_config;
  logic         codeword_end;
  logic         codeword_end_slot;
  logic [9:0]   codeword_end_beats;
  logic         codeword_end_framing_error;

  logic [1:0]   slot_free;
  logic         output_active;
  logic         output_slot;
  logic [6:0]   output_rows_done;

  // ---------------------------------------------------------------- row decoder results
  logic         cand_write_request;
  logic [6:0]   cand_write_address;
  logic [63:0]  cand_write_low;
  logic [63:0]  cand_write_high;
  logic         cand_write_grant;

  logic         row_record_request;
  logic         row_record_slot;
  logic [5:0]   row_record_row;
  logic [45:0]  row_record_data;
  logic         row_record_grant;

  logic         first_valid;
  logic         first_slot;
  logic [5:0]   first_row;
  logic         first_present;
  logic [9:0]   first_symbol;

  // ---------------------------------------------------------------- outer decoding
  logic                    list_request;
  logic [3:0]              list_check;
  logic [2:0]              list_position;
  logic [1:0]              list_cnu;
  logic                    list_slot;
  logic                    list_iteration_odd;
  logic                    list_first_iteration;

  logic [NUM_CNU-1:0]      v2c_valid;
  logic [127:0]            v2c_list;
  logic [3:0]              v2c_check;
  logic [2:0]              v2c_position;
  logic [1:0]              cnu_kappa_offset;

  logic [NUM_CNU-1:0]      c2v_write;
  logic [7*NUM_CNU-1:0]    c2v_address;
  logic [64*NUM_CNU-1:0]   c2v_data;

  logic [NUM_CNU-1:0]      decision_valid;
  logic [7*NUM_CNU-1:0]    decision_edge;
  logic [NUM_CNU-1:0]      decision_present;
  logic [10*NUM_CNU-1:0]   decision_symbol;

  // ---------------------------------------------------------------- re-decode
  logic         redecode_start;
  logic         redecode_slot;
  logic         redecode_done;
  logic         redecode_failed;
  logic [5:0]   chosen_row;
  logic [9:0]   chosen_symbol;

  logic         redecode_cand_request;
  logic [6:0]   redecode_cand_address;
  logic         redecode_cand_grant;
  logic [63:0]  redecode_cand_data;

  logic         redecode_read_request;
  logic [10:0]  redecode_read_address;
  logic         redecode_read_plane;
  logic         redecode_read_grant;
  logic [63:0]  redecode_read_data;

  logic         redecode_record_request;
  logic         redecode_record_slot;
  logic [5:0]   redecode_record_row;
  logic [45:0]  redecode_record_data;
  logic         redecode_record_grant;

  // ---------------------------------------------------------------- output
  logic         output_start;
  logic         output_start_slot;
  logic [7:0]   output_start_id;
  logic [7:0]   output_start_status;
  logic [9:0]   output_start_beats;
  logic         output_done;

  logic         output_read_request;
  logic [10:0]  output_read_address;
  logic         output_read_grant;
  logic [63:0]  output_read_hard;
  logic [63:0]  output_read_rel;

  logic         event_valid;
  logic [7:0]   event_id;
  logic [7:0]   event_status;
  logic [15:0]  event_weak_flips;
  logic [15:0]  event_strong_flips;
  logic         core_busy;

  // ---------------------------------------------------------------- units
  gcdec_csr u_csr (
    .scan_en            (scan_en),
    .clk_axi            (clk_axi),
    .axi_reset          (axi_reset),
    .clk                (csr_clk),
    .core_reset         (core_reset),
    .clock_enable       (csr_clock_enable),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .ctrl_value         (ctrl_value),
    .event_valid        (event_valid),
    .event_id           (event_id),
    .event_status       (event_status),
    .event_weak_flips   (event_weak_flips),
    .event_strong_flips (event_strong_flips),
    .core_busy          (core_busy)
  );

  gcdec_ingest u_ingest (
    .scan_en                    (scan_en),
    .clk                        (ingest_clk),
    .reset                      (core_reset),
    .clock_enable               (ingest_clock_enable),
    .in_valid                   (in_valid),
    .in_ready                   (in_ready),
    .in_first                   (in_first),
    .in_id                      (in_id),
    .in_hard                    (in_hard),
    .in_rel                     (in_rel),
    .ctrl_value                 (ctrl_value),
    .slot_free                  (slot_free),
    .output_active              (output_active),
    .output_slot                (output_slot),
    .output_rows_done           (output_rows_done),
    .buffer_write               (buffer_write),
    .buffer_write_address       (buffer_write_address),
    .buffer_write_hard          (buffer_write_hard),
    .buffer_write_rel           (buffer_write_rel),
    .summary_request            (summary_request),
    .summary_address            (summary_address),
    .summary_data               (summary_data),
    .summary_grant              (summary_grant),
    .row_valid                  (row_valid),
    .row_slot                   (row_slot),
    .row_index                  (row_index),
    .row_s1                     (row_s1),
    .row_s3                     (row_s3),
    .row_s5                     (row_s5),
    .row_weak_positions         (row_weak_positions),
    .row_flags                  (row_flags),
    .codeword_start             (codeword_start),
    .codeword_start_slot        (codeword_start_slot),
    .codeword_start_id          (codeword_start_id),
    .codeword_start_config      (codeword_start_config),
    .codeword_end               (codeword_end),
    .codeword_end_slot          (codeword_end_slot),
    .codeword_end_beats         (codeword_end_beats),
    .codeword_end_framing_error (codeword_end_framing_error)
  );

  gcdec_cwbuf u_cwbuf (
    .scan_en               (scan_en),
    .clk                   (cwbuf_clk),
    .reset                 (core_reset),
    .clock_enable          (cwbuf_clock_enable),
    .buffer_write          (buffer_write),
    .buffer_write_address  (buffer_write_address),
    .buffer_write_hard     (buffer_write_hard),
    .buffer_write_rel      (buffer_write_rel),
    .summary_request       (summary_request),
    .summary_address       (summary_address),
    .summary_data          (summary_data),
    .summary_grant         (summary_grant),
    .output_read_request   (output_read_request),
    .output_read_address   (output_read_address),
    .output_read_grant     (output_read_grant),
    .output_read_hard      (output_read_hard),
    .output_read_rel       (output_read_rel),
    .redecode_read_request (redecode_read_request),
    .redecode_read_address (redecode_read_address),
    .redecode_read_plane   (redecode_read_plane),
    .redecode_read_grant   (redecode_read_grant),
    .redecode_read_data    (redecode_read_data)
  );

  gcdec_row_decoder u_row_decoder (
    .scan_en             (scan_en),
    .clk                 (row_decoder_clk),
    .reset               (core_reset),
    .clock_enable        (row_decoder_clock_enable),
    .config_slot0        (config_slot0),
    .config_slot1        (config_slot1),
    .row_valid           (row_valid),
    .row_slot            (row_slot),
    .row_index           (row_index),
    .row_s1              (row_s1),
    .row_s3              (row_s3),
    .row_s5              (row_s5),
    .row_weak_positions  (row_weak_positions),
    .row_flags           (row_flags),
    .cand_write_request  (cand_write_request),
    .cand_write_address  (cand_write_address),
    .cand_write_low      (cand_write_low),
    .cand_write_high     (cand_write_high),
    .cand_write_grant    (cand_write_grant),
    .record_request      (row_record_request),
    .record_slot         (row_record_slot),
    .record_row          (row_record_row),
    .record_data         (row_record_data),
    .record_grant        (row_record_grant),
    .first_valid         (first_valid),
    .first_slot          (first_slot),
    .first_row           (first_row),
    .first_present       (first_present),
    .first_symbol        (first_symbol)
  );

  gcdec_outer_ctrl #(
    .NUM_CNU (NUM_CNU)
  ) u_outer_ctrl (
    .scan_en                    (scan_en),
    .clk                        (outer_ctrl_clk),
    .reset                      (core_reset),
    .clock_enable               (outer_ctrl_clock_enable),
    .config_slot0               (config_slot0),
    .config_slot1               (config_slot1),
    .codeword_start             (codeword_start),
    .codeword_start_slot        (codeword_start_slot),
    .codeword_start_id          (codeword_start_id),
    .codeword_start_config      (codeword_start_config),
    .codeword_end               (codeword_end),
    .codeword_end_slot          (codeword_end_slot),
    .codeword_end_beats         (codeword_end_beats),
    .codeword_end_framing_error (codeword_end_framing_error),
    .slot_free                  (slot_free),
    .first_valid                (first_valid),
    .first_slot                 (first_slot),
    .first_row                  (first_row),
    .first_present              (first_present),
    .first_symbol               (first_symbol),
    .list_request               (list_request),
    .list_check                 (list_check),
    .list_position              (list_position),
    .list_cnu                   (list_cnu),
    .list_slot                  (list_slot),
    .list_iteration_odd         (list_iteration_odd),
    .list_first_iteration       (list_first_iteration),
    .cnu_kappa_offset           (cnu_kappa_offset),
    .decision_valid             (decision_valid),
    .decision_edge              (decision_edge),
    .decision_present           (decision_present),
    .decision_symbol            (decision_symbol),
    .redecode_start             (redecode_start),
    .redecode_slot              (redecode_slot),
    .redecode_done              (redecode_done),
    .redecode_failed            (redecode_failed),
    .chosen_row                 (chosen_row),
    .chosen_symbol              (chosen_symbol),
    .output_start               (output_start),
    .output_start_slot          (output_start_slot),
    .output_start_id            (output_start_id),
    .output_start_status        (output_start_status),
    .output_start_beats         (output_start_beats),
    .output_done                (output_done),
    .core_busy                  (core_busy)
  );

  gcdec_vnu #(
    .NUM_CNU (NUM_CNU)
  ) u_vnu (
    .clk                   (vnu_clk),
    .reset                 (core_reset),
    .clock_enable          (vnu_clock_enable),
    .config_slot0          (config_slot0),
    .config_slot1          (config_slot1),
    .cand_write_request    (cand_write_request),
    .cand_write_address    (cand_write_address),
    .cand_write_low        (cand_write_low),
    .cand_write_high       (cand_write_high),
    .cand_write_grant      (cand_write_grant),
    .redecode_cand_request (redecode_cand_request),
    .redecode_cand_address (redecode_cand_address),
    .redecode_cand_grant   (redecode_cand_grant),
    .redecode_cand_data    (redecode_cand_data),
    .list_request          (list_request),
    .list_check            (list_check),
    .list_position         (list_position),
    .list_cnu              (list_cnu),
    .list_slot             (list_slot),
    .list_iteration_odd    (list_iteration_odd),
    .list_first_iteration  (list_first_iteration),
    .v2c_valid             (v2c_valid),
    .v2c_list              (v2c_list),
    .v2c_check             (v2c_check),
    .v2c_position          (v2c_position),
    .c2v_write             (c2v_write),
    .c2v_address           (c2v_address),
    .c2v_data              (c2v_data)
  );

  for (genvar unit = 0; unit < NUM_CNU; unit++) begin : gen_cnu
    gcdec_cnu u_cnu (
      .scan_en          (scan_en),
      .clk              (clk),
      .reset            (core_reset),
      .clock_enable     (cnu_clock_enable[unit]),
      .kappa_offset     (cnu_kappa_offset),
      .v2c_valid        (v2c_valid[unit]),
      .v2c_list         (v2c_list),
      .v2c_check        (v2c_check),
      .v2c_position     (v2c_position),
      .c2v_write        (c2v_write[unit]),
      .c2v_address      (c2v_address[7*unit +: 7]),
      .c2v_data         (c2v_data[64*unit +: 64]),
      .decision_valid   (decision_valid[unit]),
      .decision_edge    (decision_edge[7*unit +: 7]),
      .decision_present (decision_present[unit]),
      .decision_symbol  (decision_symbol[10*unit +: 10])
    );
  end

  gcdec_redecode u_redecode (
    .scan_en               (scan_en),
    .clk                   (redecode_clk),
    .reset                 (core_reset),
    .clock_enable          (redecode_clock_enable),
    .config_slot0          (config_slot0),
    .config_slot1          (config_slot1),
    .redecode_start        (redecode_start),
    .redecode_slot         (redecode_slot),
    .redecode_done         (redecode_done),
    .redecode_failed       (redecode_failed),
    .chosen_row            (chosen_row),
    .chosen_symbol         (chosen_symbol),
    .cand_request          (redecode_cand_request),
    .cand_address          (redecode_cand_address),
    .cand_grant            (redecode_cand_grant),
    .cand_data             (redecode_cand_data),
    .read_request          (redecode_read_request),
    .read_address          (redecode_read_address),
    .read_plane            (redecode_read_plane),
    .read_grant            (redecode_read_grant),
    .read_data             (redecode_read_data),
    .record_request        (redecode_record_request),
    .record_slot           (redecode_record_slot),
    .record_row            (redecode_record_row),
    .record_data           (redecode_record_data),
    .record_grant          (redecode_record_grant)
  );

  gcdec_output u_output (
    .scan_en                 (scan_en),
    .clk                     (output_clk),
    .reset                   (core_reset),
    .clock_enable            (output_clock_enable),
    .out_valid               (out_valid),
    .out_ready               (out_ready),
    .out_first               (out_first),
    .out_last                (out_last),
    .out_id                  (out_id),
    .out_status              (out_status),
    .out_data                (out_data),
    .output_start            (output_start),
    .output_start_slot       (output_start_slot),
    .output_start_id         (output_start_id),
    .output_start_status     (output_start_status),
    .output_start_beats      (output_start_beats),
    .output_done             (output_done),
    .output_active           (output_active),
    .output_slot             (output_slot),
    .output_rows_done        (output_rows_done),
    .read_request            (output_read_request),
    .read_address            (output_read_address),
    .read_grant              (output_read_grant),
    .read_hard               (output_read_hard),
    .read_rel                (output_read_rel),
    .row_record_request      (row_record_request),
    .row_record_slot         (row_record_slot),
    .row_record_row          (row_record_row),
    .row_record_data         (row_record_data),
    .row_record_grant        (row_record_grant),
    .redecode_record_request (redecode_record_request),
    .redecode_record_slot    (redecode_record_slot),
    .redecode_record_row     (redecode_record_row),
    .redecode_record_data    (redecode_record_data),
    .redecode_record_grant   (redecode_record_grant),
    .event_valid             (event_valid),
    .event_id                (event_id),
    .event_status            (event_status),
    .event_weak_flips        (event_weak_flips),
    .event_strong_flips      (event_strong_flips)
  );

endmodule
