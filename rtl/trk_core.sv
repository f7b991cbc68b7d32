module trk_core #(parameter int NUM_SLOTS = 12) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [1:0]        ev_valid,
  input  logic [1:0][31:0]  ev_data,
  /* verilator lint_off UNUSEDSIGNAL */
  // only time bits 14..13 reach the interval records
  input  logic [1:0][18:0]  ev_time_high,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]        cfg_valid,
  input  logic [1:0][5:0]   cfg_addr,
  input  logic [1:0][15:0]  cfg_data,
  input  logic              bist_start,
  output logic [1:0][4:0]   tag_code,
  output logic              rpt_valid,
  output logic [63:0]       rpt_data,
  input  logic              rpt_pop,
  output logic              bist_running,
  output logic              bist_done,
  output logic              bist_fail,
  output logic [15:0]       bist_fail_mask,
  output logic [15:0]       busy_count,
  output logic [15:0]       vote_drop,
  output logic [15:0]       rpt_drop,
  output logic [15:0]       slot_active,
  /* verilator lint_off UNUSEDSIGNAL */
  // the scan stitch connects these after synthesis
  input  logic              scan_en,
  input  logic              test_mode,
  input  logic [7:0]        scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]        scan_out
);

  // settings
  // The always-on configuration sends each changed setting over two narrow write
  // ports, and every setting after this domain's reset, so that only these ports
  // cross from the west column instead of the whole code table.
  logic [2:0]        ctrl_local;
  logic [14:0]       holdoff;
  logic [15:0]       code_en_local;
  logic [7:0]        seed_thresh;
  logic [11:0]       gate;
  logic [4:0]        report_k;
  logic [3:0]        lost_limit;
  logic [15:0]       decay_period;
  logic [15:0][14:0] win_min_local;
  logic [15:0][14:0] win_max_local;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_local    <= 3'b111;
      holdoff       <= 15'h0040;
      code_en_local <= '0;
      seed_thresh   <= 8'h20;
      gate          <= 12'h060;
      report_k      <= 5'h11;
      lost_limit    <= 4'h4;
      decay_period  <= 16'h0400;
      win_min_local <= '0;
      win_max_local <= '0;
    end else begin
      for (int port = 0; port < 2; port++) begin
        if (cfg_valid[port]) begin
          case (cfg_addr[port])
            6'h00: ctrl_local <= cfg_data[port][2:0];
            6'h01: holdoff <= cfg_data[port][14:0];
            6'h02: code_en_local <= cfg_data[port];
            6'h03: seed_thresh <= cfg_data[port][7:0];
            6'h04: gate <= cfg_data[port][11:0];
            6'h05: report_k <= cfg_data[port][4:0];
            6'h06: lost_limit <= cfg_data[port][3:0];
            6'h07: decay_period <= cfg_data[port];
            default: begin
              if (cfg_addr[port][5:4] == 2'd1) begin
                win_min_local[cfg_addr[port][3:0]] <= cfg_data[port][14:0];
              end else if (cfg_addr[port][5:4] == 2'd2) begin
                win_max_local[cfg_addr[port][3:0]] <= cfg_data[port][14:0];
              end
            end
          endcase
        end
      end
    end
  end

  logic track_en;
  logic vote_en;
  logic seed_en;

  assign track_en = ctrl_local[0];
  assign vote_en  = ctrl_local[1];
  assign seed_en  = ctrl_local[2];

  localparam logic [4:0] CODE_NOT_ON   = 5'd0;
  localparam logic [4:0] CODE_NO_MATCH = 5'd1;
  localparam logic [4:0] CODE_HOLDOFF  = 5'd2;
  localparam logic [4:0] CODE_FIRST    = 5'd3;
  localparam logic [4:0] CODE_BUSY     = 5'd4;
  localparam logic [4:0] CODE_OFF      = 5'd5;
  localparam logic [4:0] CODE_TEST     = 5'd6;

  localparam logic [1:0] ST_CLASSIFY = 2'd0;
  localparam logic [1:0] ST_FIRST    = 2'd1;
  localparam logic [1:0] ST_HOLDOFF  = 2'd2;

  assign scan_out = '0;

  logic mem_busy;

  // lane decode at E0
  logic [1:0]       lane_on;
  logic [1:0]       bank_request;
  logic [1:0][7:0]  lane_x;
  logic [1:0][7:0]  lane_y;
  logic [1:0][14:0] lane_time;
  logic [1:0][4:0]  lane_code;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      lane_on[l]      = ev_valid[l] && (ev_data[l][31:30] == 2'd0) && ev_data[l][29];
      bank_request[l] = lane_on[l] && track_en && !mem_busy;
      lane_x[l]       = ev_data[l][28:21];
      lane_y[l]       = ev_data[l][20:13];
      lane_time[l]    = {ev_time_high[l][1:0], ev_data[l][12:0]};
      // an event sent to the banks takes its code from them at E5
      if (!lane_on[l]) lane_code[l] = CODE_NOT_ON;
      else if (!track_en) lane_code[l] = CODE_OFF;
      else lane_code[l] = CODE_TEST;
    end
  end

  // interval banks
  logic [7:0][1:0]       res_valid;
  logic [7:0][1:0][1:0]  res_status;
  logic [7:0][1:0][14:0] res_interval;
  logic [7:0]            def_valid;
  logic [7:0][1:0]       def_status;
  logic [7:0][14:0]      def_interval;
  logic [7:0][63:0]      ib_dout;
  logic [7:0][31:0]      vb_dout;

  logic       bist_en;
  logic       bist_men;
  logic       bist_wen;
  logic       bist_ren;
  logic [8:0] bist_addr;
  logic       bist_data;

  for (genvar b = 0; b < 8; b++) begin : g_ibank
    ibank #(
      .BANK (3'(b))
    ) u_ibank (
      .clk          (clk),
      .rst_n        (rst_n),
      .req_valid    (bank_request),
      .req_x        (lane_x),
      .req_y        (lane_y),
      .req_time     (lane_time),
      .holdoff      (holdoff),
      .mem_busy     (mem_busy),
      .res_valid    (res_valid[b]),
      .res_status   (res_status[b]),
      .res_interval (res_interval[b]),
      .def_valid    (def_valid[b]),
      .def_status   (def_status[b]),
      .def_interval (def_interval[b]),
      .bist_en      (bist_en),
      .bist_men     (bist_men),
      .bist_wen     (bist_wen),
      .bist_ren     (bist_ren),
      .bist_addr    (bist_addr),
      .bist_din     ({64{bist_data}}),
      .mem_dout     (ib_dout[b])
    );
  end

  // base code pipeline, E1 to E4; a waiting event takes its code from the banks at E5
  logic [4:1][1:0]      stage_wait;
  logic [4:1][1:0][4:0] stage_code;
  logic [6:1][1:0][7:0] stage_x;
  logic [6:1][1:0][7:0] stage_y;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_wait <= '0;
      stage_code <= '0;
    end else begin
      for (int l = 0; l < 2; l++) begin
        stage_wait[1][l] <= bank_request[l];
        stage_code[1][l] <= lane_code[l];
        for (int s = 2; s <= 4; s++) begin
          // the memory test takes the memories from events already in flight
          stage_wait[s][l] <= stage_wait[s-1][l] && !mem_busy;
          stage_code[s][l] <= (stage_wait[s-1][l] && mem_busy) ? CODE_TEST : stage_code[s-1][l];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_x <= '0;
      stage_y <= '0;
    end else begin
      stage_x[1] <= lane_x;
      stage_y[1] <= lane_y;
      for (int s = 2; s <= 6; s++) begin
        stage_x[s] <= stage_x[s-1];
        stage_y[s] <= stage_y[s-1];
      end
    end
  end

  // lane results over the banks, E5
  logic [1:0]       lane_result;
  logic [1:0][1:0]  lane_status;
  logic [1:0][14:0] lane_interval;
  logic [1:0]       lane_match;
  logic [1:0][3:0]  lane_class;
  logic [1:0][4:0]  result_code;

  always_comb begin
    lane_result   = '0;
    lane_status   = '0;
    lane_interval = '0;
    for (int b = 0; b < 8; b++) begin
      for (int l = 0; l < 2; l++) begin
        lane_result[l] = lane_result[l] | res_valid[b][l];
        if (res_valid[b][l]) begin
          lane_status[l]   = lane_status[l] | res_status[b][l];
          lane_interval[l] = lane_interval[l] | res_interval[b][l];
        end
      end
    end
  end

  for (genvar l = 0; l < 2; l++) begin : g_lane_classifier
    classifier u_classifier (
      .interval (lane_interval[l]),
      .code_en  (code_en_local),
      .win_min  (win_min_local),
      .win_max  (win_max_local),
      .match    (lane_match[l]),
      .code     (lane_class[l])
    );
  end

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      case (lane_status[l])
        ST_CLASSIFY: result_code[l] = lane_match[l] ? {1'b1, lane_class[l]} : CODE_NO_MATCH;
        ST_FIRST:    result_code[l] = CODE_FIRST;
        ST_HOLDOFF:  result_code[l] = CODE_HOLDOFF;
        default:     result_code[l] = CODE_BUSY;
      endcase
    end
  end

  // E5: a lane 1 event with no result yet was deferred by its bank
  logic            deferred;
  logic [1:0][4:0] classify_code;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deferred      <= 1'b0;
      classify_code <= '0;
    end else begin
      deferred <= stage_wait[4][1] && !lane_result[1] && !mem_busy;
      for (int l = 0; l < 2; l++) begin
        if (!stage_wait[4][l]) classify_code[l] <= stage_code[4][l];
        else if (lane_result[l]) classify_code[l] <= result_code[l];
        else classify_code[l] <= CODE_TEST;
      end
    end
  end

  // deferred result over the banks, E6
  logic        deferred_result;
  logic [1:0]  deferred_status;
  logic [14:0] deferred_interval;
  logic        deferred_match;
  logic [3:0]  deferred_class;
  logic [4:0]  deferred_code;

  always_comb begin
    deferred_result   = |def_valid;
    deferred_status   = '0;
    deferred_interval = '0;
    for (int b = 0; b < 8; b++) begin
      if (def_valid[b]) begin
        deferred_status   = deferred_status | def_status[b];
        deferred_interval = deferred_interval | def_interval[b];
      end
    end
  end

  classifier u_deferred_classifier (
    .interval (deferred_interval),
    .code_en  (code_en_local),
    .win_min  (win_min_local),
    .win_max  (win_max_local),
    .match    (deferred_match),
    .code     (deferred_class)
  );

  always_comb begin
    if (!deferred_result) deferred_code = CODE_TEST;
    else begin
      case (deferred_status)
        ST_CLASSIFY: deferred_code = deferred_match ? {1'b1, deferred_class} : CODE_NO_MATCH;
        ST_FIRST:    deferred_code = CODE_FIRST;
        ST_HOLDOFF:  deferred_code = CODE_HOLDOFF;
        default:     deferred_code = CODE_BUSY;
      endcase
    end
  end

  // E6: the clamp branch and a separate copy for votes and slots
  logic [1:0][4:0] final_code;
  logic [1:0]      tagged_valid;
  logic [1:0][3:0] tagged_code;

  always_comb begin
    final_code[0] = classify_code[0];
    final_code[1] = deferred ? deferred_code : classify_code[1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_code     <= '0;
      tagged_valid <= '0;
      tagged_code  <= '0;
    end else begin
      tag_code <= final_code;
      for (int l = 0; l < 2; l++) begin
        tagged_valid[l] <= final_code[l][4];
        tagged_code[l]  <= final_code[l][3:0];
      end
    end
  end

  // busy events, counted as they leave
  logic [1:0] busy_events;

  always_comb begin
    busy_events = {1'b0, tag_code[0] == CODE_BUSY} + {1'b0, tag_code[1] == CODE_BUSY};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) busy_count <= '0;
    else if ({1'b0, busy_count} + 17'(busy_events) > 17'hffff) busy_count <= 16'hffff;
    else busy_count <= busy_count + 16'(busy_events);
  end

  // decay timer
  logic [9:0]  decay_prescale;
  logic [15:0] decay_units;
  logic        decay_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decay_prescale <= '0;
      decay_units    <= '0;
      decay_start    <= 1'b0;
    end else if (decay_period == '0) begin
      decay_prescale <= '0;
      decay_units    <= '0;
      decay_start    <= 1'b0;
    end else begin
      decay_prescale <= decay_prescale + 10'd1;
      decay_start    <= 1'b0;
      if (decay_prescale == 10'd1023) begin
        if (decay_units + 16'd1 >= decay_period) begin
          decay_units <= '0;
          decay_start <= 1'b1;
        end else begin
          decay_units <= decay_units + 16'd1;
        end
      end
    end
  end

  // vote banks
  logic [1:0]      vote_valid;
  logic [7:0]      seed_valid;
  logic [7:0][3:0] seed_code;
  logic [7:0][4:0] seed_cell_x;
  logic [7:0][4:0] seed_cell_y;
  logic [7:0][1:0] bank_vote_drop;

  assign vote_valid = vote_en ? tagged_valid : 2'b00;

  for (genvar b = 0; b < 8; b++) begin : g_vbank
    vbank #(
      .BANK (3'(b))
    ) u_vbank (
      .clk         (clk),
      .rst_n       (rst_n),
      .vote_valid  (vote_valid),
      .vote_code   (tagged_code),
      .vote_x      (stage_x[6]),
      .vote_y      (stage_y[6]),
      .decay_start (decay_start),
      .seed_thresh (seed_thresh),
      .mem_busy    (mem_busy),
      .seed_valid  (seed_valid[b]),
      .seed_code   (seed_code[b]),
      .seed_cell_x (seed_cell_x[b]),
      .seed_cell_y (seed_cell_y[b]),
      .vote_drop   (bank_vote_drop[b]),
      .bist_en     (bist_en),
      .bist_men    (bist_men),
      .bist_wen    (bist_wen),
      .bist_ren    (bist_ren),
      .bist_addr   (bist_addr),
      .bist_din    ({32{bist_data}}),
      .mem_dout    (vb_dout[b])
    );
  end

  // dropped votes: the sum of the banks is registered before the saturating count
  logic [4:0] drop_sum;
  logic [4:0] drop_events;

  always_comb begin
    drop_sum = '0;
    for (int b = 0; b < 8; b++) begin
      drop_sum = drop_sum + 5'(bank_vote_drop[b]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_events <= '0;
      vote_drop   <= '0;
    end else begin
      drop_events <= drop_sum;
      if ({1'b0, vote_drop} + 17'(drop_events) > 17'hffff) vote_drop <= 16'hffff;
      else vote_drop <= vote_drop + 16'(drop_events);
    end
  end

  // memory test and clear sweep
  mbist u_mbist (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (bist_start),
    .mem_busy  (mem_busy),
    .running   (bist_running),
    .done      (bist_done),
    .fail      (bist_fail),
    .fail_mask (bist_fail_mask),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .ib_dout   (ib_dout),
    .vb_dout   (vb_dout)
  );

  // track slots
  track_unit #(
    .NUM_SLOTS (NUM_SLOTS)
  ) u_track (
    .clk         (clk),
    .rst_n       (rst_n),
    .clearing    (mem_busy && !bist_running),
    .ev_valid    (tagged_valid),
    .ev_code     (tagged_code),
    .ev_x        (stage_x[6]),
    .ev_y        (stage_y[6]),
    .seed_valid  (seed_valid),
    .seed_code   (seed_code),
    .seed_cell_x (seed_cell_x),
    .seed_cell_y (seed_cell_y),
    .seed_en     (seed_en),
    .gate        (gate),
    .report_k    (report_k),
    .lost_limit  (lost_limit),
    .rpt_valid   (rpt_valid),
    .rpt_data    (rpt_data),
    .rpt_pop     (rpt_pop),
    .slot_active (slot_active),
    .rpt_drop    (rpt_drop)
  );

endmodule
