module adana_mtk #(
  parameter int NUM_SLOTS = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ev0_valid,
  input  logic [31:0] ev0_data,
  input  logic        ev1_valid,
  input  logic [31:0] ev1_data,
  input  logic        pwr_off_req,
  input  logic        pwr_good,
  output logic        tag0_valid,
  output logic [31:0] tag0_data,
  output logic [4:0]  tag0_code,
  output logic        tag1_valid,
  output logic [31:0] tag1_data,
  output logic [4:0]  tag1_code,
  output logic        rpt_valid,
  output logic [63:0] rpt_data,
  input  logic        rpt_ready,
  output logic        pwr_rail_on,
  output logic        pwr_trk_ready,
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // chains 0 and 1 are stitched after synthesis
  input  logic [9:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [9:0]  scan_out
);

  // resets and power control
  logic rst_sync_n;
  logic power_good;
  logic off_req;
  logic iso_n;
  logic trk_clk_en;
  logic trk_clk;
  logic trk_rst_n;
  logic trk_accept;

  reset_sync u_rst_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  sync_2ff u_pg_sync (
    .clk   (clk),
    .rst_n (rst_sync_n),
    .d     (pwr_good),
    .q     (power_good)
  );

  pwr_seq u_pwr_seq (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .test_mode     (test_mode),
    .off_req       (off_req),
    .power_good    (power_good),
    .iso_n         (iso_n),
    .trk_clk_en    (trk_clk_en),
    .trk_rst_n     (trk_rst_n),
    .pwr_rail_on   (pwr_rail_on),
    .pwr_trk_ready (pwr_trk_ready),
    .trk_accept    (trk_accept)
  );

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (trk_clk_en),
    .test_enable (test_mode),
    .gated_clk   (trk_clk)
  );

  // input ports
  logic [1:0]       word_valid;
  logic [1:0][31:0] word_data;
  logic [1:0]       trk_valid;
  logic [1:0][31:0] trk_data;
  logic [1:0][18:0] trk_time_high;

  port_in u_port_in (
    .clk           (clk),
    .rst_sync_n    (rst_sync_n),
    .ev0_valid     (ev0_valid),
    .ev0_data      (ev0_data),
    .ev1_valid     (ev1_valid),
    .ev1_data      (ev1_data),
    .pwr_off_req   (pwr_off_req),
    .trk_accept    (trk_accept),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .trk_valid     (trk_valid),
    .trk_data      (trk_data),
    .trk_time_high (trk_time_high),
    .off_req       (off_req)
  );

  // configuration
  logic [1:0][1:0]   word_type;
  logic [1:0][7:0]   word_addr;
  logic [1:0]        word_read;
  logic [1:0][15:0]  word_value;

  logic              readback_valid;
  logic [63:0]       readback_data;
  logic              readback_taken;
  logic [1:0]        trk_cfg_valid;
  logic [1:0][5:0]   trk_cfg_addr;
  logic [1:0][15:0]  trk_cfg_data;
  logic              bist_start;

  logic [1:0][4:0]   tag_code_iso;
  logic              rpt_valid_iso;
  logic [63:0]       rpt_data_iso;
  logic              bist_running_iso;
  logic              bist_done_iso;
  logic              bist_fail_iso;
  logic [15:0]       bist_fail_mask_iso;
  logic [15:0]       busy_count_iso;
  logic [15:0]       vote_drop_iso;
  logic [15:0]       rpt_drop_iso;
  logic [15:0]       slot_active_iso;
  logic [7:0]        scan_out_iso;

  for (genvar lane = 0; lane < 2; lane++) begin : g_word_field
    assign word_type[lane]  = word_data[lane][31:30];
    assign word_addr[lane]  = word_data[lane][29:22];
    assign word_read[lane]  = word_data[lane][21];
    assign word_value[lane] = word_data[lane][15:0];
  end

  cfg_regs u_cfg (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .word_valid     (word_valid),
    .word_type      (word_type),
    .word_addr      (word_addr),
    .word_read      (word_read),
    .word_value     (word_value),
    .trk_ready      (pwr_trk_ready),
    .bist_running   (bist_running_iso),
    .bist_done      (bist_done_iso),
    .bist_fail      (bist_fail_iso),
    .bist_fail_mask (bist_fail_mask_iso),
    .busy_count     (busy_count_iso),
    .vote_drop      (vote_drop_iso),
    .rpt_drop       (rpt_drop_iso),
    .slot_active    (slot_active_iso),
    .readback_valid (readback_valid),
    .readback_data  (readback_data),
    .readback_taken (readback_taken),
    .trk_rst_n      (trk_rst_n),
    .trk_cfg_valid  (trk_cfg_valid),
    .trk_cfg_addr   (trk_cfg_addr),
    .trk_cfg_data   (trk_cfg_data),
    .bist_start     (bist_start)
  );

  // bypass
  logic [1:0]       line_valid;
  logic [1:0][31:0] line_data;

  bypass_line u_bypass (
    .clk       (clk),
    .rst_n     (rst_sync_n),
    .in_valid  (word_valid),
    .in_data   (word_data),
    .out_valid (line_valid),
    .out_data  (line_data)
  );

  // tracking domain
  logic              trk_scan_en;
  logic              trk_test_mode;
  logic              rpt_pop;
  logic [1:0][4:0]   trk_tag_code;
  logic              trk_rpt_valid;
  logic [63:0]       trk_rpt_data;
  logic              trk_bist_running;
  logic              trk_bist_done;
  logic              trk_bist_fail;
  logic [15:0]       trk_bist_fail_mask;
  logic [15:0]       trk_busy_count;
  logic [15:0]       trk_vote_drop;
  logic [15:0]       trk_rpt_drop;
  logic [15:0]       trk_slot_active;
  logic [7:0]        trk_scan_out;

  // separate branches of the test controls for the switched domain
  sg13g2_buf_1 u_scan_en_split (
    .A (scan_en),
    .X (trk_scan_en)
  );

  sg13g2_buf_1 u_test_mode_split (
    .A (test_mode),
    .X (trk_test_mode)
  );

  trk_core #(
    .NUM_SLOTS (NUM_SLOTS)
  ) u_trk (
    .clk            (trk_clk),
    .rst_n          (trk_rst_n),
    .ev_valid       (trk_valid),
    .ev_data        (trk_data),
    .ev_time_high   (trk_time_high),
    .cfg_valid      (trk_cfg_valid),
    .cfg_addr       (trk_cfg_addr),
    .cfg_data       (trk_cfg_data),
    .bist_start     (bist_start),
    .tag_code       (trk_tag_code),
    .rpt_valid      (trk_rpt_valid),
    .rpt_data       (trk_rpt_data),
    .rpt_pop        (rpt_pop),
    .bist_running   (trk_bist_running),
    .bist_done      (trk_bist_done),
    .bist_fail      (trk_bist_fail),
    .bist_fail_mask (trk_bist_fail_mask),
    .busy_count     (trk_busy_count),
    .vote_drop      (trk_vote_drop),
    .rpt_drop       (trk_rpt_drop),
    .slot_active    (trk_slot_active),
    .scan_en        (trk_scan_en),
    .test_mode      (trk_test_mode),
    .scan_in        (scan_in[9:2]),
    .scan_out       (trk_scan_out)
  );

  // clamps on every tracking-domain output
  localparam int ISO_BITS = 10 + 1 + 64 + 3 + 16 + 64 + 8;

  iso_clamp #(
    .WIDTH (ISO_BITS)
  ) u_iso (
    .iso_n    (iso_n),
    .data_in  ({trk_tag_code, trk_rpt_valid, trk_rpt_data, trk_bist_running, trk_bist_done,
                trk_bist_fail, trk_bist_fail_mask, trk_busy_count, trk_vote_drop, trk_rpt_drop,
                trk_slot_active, trk_scan_out}),
    .data_out ({tag_code_iso, rpt_valid_iso, rpt_data_iso, bist_running_iso, bist_done_iso,
                bist_fail_iso, bist_fail_mask_iso, busy_count_iso, vote_drop_iso, rpt_drop_iso,
                slot_active_iso, scan_out_iso})
  );

  // output ports
  logic [1:0]       tag_valid;
  logic [1:0][31:0] tag_data;
  logic [1:0][4:0]  tag_code;

  port_out u_port_out (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .line_valid     (line_valid),
    .line_data      (line_data),
    .trk_tag        (tag_code_iso),
    .iso_n          (iso_n),
    .readback_valid (readback_valid),
    .readback_data  (readback_data),
    .readback_taken (readback_taken),
    .trk_rpt_valid  (rpt_valid_iso),
    .trk_rpt_data   (rpt_data_iso),
    .rpt_pop        (rpt_pop),
    .tag_valid      (tag_valid),
    .tag_data       (tag_data),
    .tag_code       (tag_code),
    .rpt_valid      (rpt_valid),
    .rpt_data       (rpt_data),
    .rpt_ready      (rpt_ready)
  );

  assign tag0_valid = tag_valid[0];
  assign tag0_data  = tag_data[0];
  assign tag0_code  = tag_code[0];
  assign tag1_valid = tag_valid[1];
  assign tag1_data  = tag_data[1];
  assign tag1_code  = tag_code[1];

  assign scan_out = {scan_out_iso, 2'b00};

endmodule
