module cfg_regs (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [1:0]        word_valid,
  input  logic [1:0][1:0]   word_type,
  input  logic [1:0][7:0]   word_addr,
  input  logic [1:0]        word_read,
  input  logic [1:0][15:0]  word_value,
  input  logic              trk_ready,
  input  logic              bist_running,
  input  logic              bist_done,
  input  logic              bist_fail,
  input  logic [15:0]       bist_fail_mask,
  input  logic [15:0]       busy_count,
  input  logic [15:0]       vote_drop,
  input  logic [15:0]       rpt_drop,
  input  logic [15:0]       slot_active,
  output logic              readback_valid,
  output logic [63:0]       readback_data,
  input  logic              readback_taken,
  input  logic              trk_rst_n,
  output logic [1:0]        trk_cfg_valid,
  output logic [1:0][5:0]   trk_cfg_addr,
  output logic [1:0][15:0]  trk_cfg_data,
  output logic              bist_start
);

  localparam logic [7:0] ADDR_CTRL         = 8'h00;
  localparam logic [7:0] ADDR_HOLDOFF      = 8'h01;
  localparam logic [7:0] ADDR_CODE_EN      = 8'h02;
  localparam logic [7:0] ADDR_SEED_THRESH  = 8'h03;
  localparam logic [7:0] ADDR_GATE         = 8'h04;
  localparam logic [7:0] ADDR_REPORT_K     = 8'h05;
  localparam logic [7:0] ADDR_LOST_LIMIT   = 8'h06;
  localparam logic [7:0] ADDR_DECAY_PERIOD = 8'h07;
  localparam logic [7:0] ADDR_BIST_CTRL    = 8'h08;
  localparam logic [7:0] ADDR_BIST_STATUS  = 8'h09;
  localparam logic [7:0] ADDR_BIST_FAIL    = 8'h0A;
  localparam logic [7:0] ADDR_STATUS       = 8'h0B;
  localparam logic [7:0] ADDR_BUSY_COUNT   = 8'h0C;
  localparam logic [7:0] ADDR_VOTE_DROP    = 8'h0D;
  localparam logic [7:0] ADDR_RPT_DROP     = 8'h0E;
  localparam logic [7:0] ADDR_SLOT_ACTIVE  = 8'h0F;
  localparam logic [3:0] PAGE_WIN_MIN      = 4'h1;
  localparam logic [3:0] PAGE_WIN_MAX      = 4'h2;
  localparam int         ADDRESSES         = 48;

  // write decode, lane 1 last so that it wins
  logic [1:0] lane_write;
  logic [1:0] lane_read;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      lane_write[lane] = word_valid[lane] && word_type[lane] == 2'd2 && !word_read[lane];
      lane_read[lane]  = word_valid[lane] && word_type[lane] == 2'd2 && word_read[lane];
    end
  end

  logic [ADDRESSES-1:0]       write_en;
  logic [ADDRESSES-1:0][15:0] write_value;

  always_comb begin
    for (int address = 0; address < ADDRESSES; address++) begin
      write_en[address]    = 1'b0;
      write_value[address] = word_value[0];
      for (int lane = 0; lane < 2; lane++) begin
        if (lane_write[lane] && word_addr[lane] == 8'(address)) begin
          write_en[address]    = 1'b1;
          write_value[address] = word_value[lane];
        end
      end
    end
  end

  // settings
  logic [2:0]        ctrl_q;
  logic [14:0]       holdoff_q;
  logic [15:0]       code_en_q;
  logic [7:0]        seed_thresh_q;
  logic [11:0]       gate_q;
  logic [4:0]        report_k_q;
  logic [3:0]        lost_limit_q;
  logic [15:0]       decay_period_q;
  logic [15:0][14:0] win_min_q;
  logic [15:0][14:0] win_max_q;
  logic [4:0]        report_k_held;

  function automatic logic [4:0] held_report_k(logic [15:0] value);
    if (value[4:0] < 5'd11) begin
      held_report_k = 5'd11;
    end else if (value[4:0] > 5'd18) begin
      held_report_k = 5'd18;
    end else begin
      held_report_k = value[4:0];
    end
  endfunction

  assign report_k_held = held_report_k(write_value[ADDR_REPORT_K[5:0]]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_q         <= 3'b111;
      holdoff_q      <= 15'h0040;
      code_en_q      <= 16'h0000;
      seed_thresh_q  <= 8'h20;
      gate_q         <= 12'h060;
      report_k_q     <= 5'h11;
      lost_limit_q   <= 4'h4;
      decay_period_q <= 16'h0400;
      win_min_q      <= '0;
      win_max_q      <= '0;
    end else begin
      if (write_en[ADDR_CTRL[5:0]]) begin
        ctrl_q <= write_value[ADDR_CTRL[5:0]][2:0];
      end
      if (write_en[ADDR_HOLDOFF[5:0]]) begin
        holdoff_q <= write_value[ADDR_HOLDOFF[5:0]][14:0];
      end
      if (write_en[ADDR_CODE_EN[5:0]]) begin
        code_en_q <= write_value[ADDR_CODE_EN[5:0]];
      end
      if (write_en[ADDR_SEED_THRESH[5:0]]) begin
        seed_thresh_q <= write_value[ADDR_SEED_THRESH[5:0]][7:0];
      end
      if (write_en[ADDR_GATE[5:0]]) begin
        gate_q <= write_value[ADDR_GATE[5:0]][11:0];
      end
      if (write_en[ADDR_REPORT_K[5:0]]) begin
        report_k_q <= report_k_held;
      end
      if (write_en[ADDR_LOST_LIMIT[5:0]]) begin
        lost_limit_q <= write_value[ADDR_LOST_LIMIT[5:0]][3:0];
      end
      if (write_en[ADDR_DECAY_PERIOD[5:0]]) begin
        decay_period_q <= write_value[ADDR_DECAY_PERIOD[5:0]];
      end
      for (int code = 0; code < 16; code++) begin
        if (write_en[{PAGE_WIN_MIN[1:0], 4'(code)}]) begin
          win_min_q[code] <= write_value[{PAGE_WIN_MIN[1:0], 4'(code)}][14:0];
        end
        if (write_en[{PAGE_WIN_MAX[1:0], 4'(code)}]) begin
          win_max_q[code] <= write_value[{PAGE_WIN_MAX[1:0], 4'(code)}][14:0];
        end
      end
    end
  end

  // memory test start
  logic bist_start_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_start_q <= 1'b0;
    end else begin
      bist_start_q <= write_en[ADDR_BIST_CTRL[5:0]] && write_value[ADDR_BIST_CTRL[5:0]][0] && trk_ready;
    end
  end

  assign bist_start = bist_start_q;

  // read requests
  // The address is taken one edge after the request and the value one edge
  // later, so a write sampled with the request is already in place.
  logic        read_pending;
  logic [7:0]  read_addr;
  logic [7:0]  value_addr;
  logic [15:0] read_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_addr    <= '0;
    end else begin
      read_pending <= |lane_read;
      if (lane_read[1]) begin
        read_addr <= word_addr[1];
      end else if (lane_read[0]) begin
        read_addr <= word_addr[0];
      end
    end
  end

  always_comb begin
    read_value = '0;
    case (value_addr)
      ADDR_CTRL:         read_value = {13'd0, ctrl_q};
      ADDR_HOLDOFF:      read_value = {1'b0, holdoff_q};
      ADDR_CODE_EN:      read_value = code_en_q;
      ADDR_SEED_THRESH:  read_value = {8'd0, seed_thresh_q};
      ADDR_GATE:         read_value = {4'd0, gate_q};
      ADDR_REPORT_K:     read_value = {11'd0, report_k_q};
      ADDR_LOST_LIMIT:   read_value = {12'd0, lost_limit_q};
      ADDR_DECAY_PERIOD: read_value = decay_period_q;
      ADDR_BIST_STATUS:  read_value = {13'd0, bist_fail, bist_done, bist_running};
      ADDR_BIST_FAIL:    read_value = bist_fail_mask;
      ADDR_STATUS:       read_value = {15'd0, trk_ready};
      ADDR_BUSY_COUNT:   read_value = busy_count;
      ADDR_VOTE_DROP:    read_value = vote_drop;
      ADDR_RPT_DROP:     read_value = rpt_drop;
      ADDR_SLOT_ACTIVE:  read_value = slot_active;
      default: begin
        if (value_addr[7:4] == PAGE_WIN_MIN) begin
          read_value = {1'b0, win_min_q[value_addr[3:0]]};
        end else if (value_addr[7:4] == PAGE_WIN_MAX) begin
          read_value = {1'b0, win_max_q[value_addr[3:0]]};
        end
      end
    endcase
  end

  // read-back word, replaced by a later request until the report path takes it
  logic        readback_valid_q;
  logic [7:0]  readback_addr_q;
  logic [15:0] readback_value_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readback_valid_q <= 1'b0;
      readback_addr_q  <= '0;
      readback_value_q <= '0;
    end else if (read_pending) begin
      readback_valid_q <= 1'b1;
      readback_addr_q  <= read_addr;
      readback_value_q <= read_value;
    end else if (readback_taken) begin
      readback_valid_q <= 1'b0;
    end
  end

  assign readback_valid = readback_valid_q;
  assign readback_data  = {2'd2, readback_addr_q, 38'd0, readback_value_q};

  // settings sent to the tracking domain
  // Each lane's write of a setting leaves on its own port one edge later, so
  // lane 1's stays when both write one setting. After the tracking domain's
  // reset every setting is replayed on port 0 through the read mux, in cycles
  // with no read and no lane 0 write.
  localparam int SETTINGS = 40;

  function automatic logic [5:0] setting_address(logic [5:0] index);
    if (index < 6'd8) begin
      setting_address = index;
    end else if (index < 6'd24) begin
      setting_address = {2'd1, 4'(index - 6'd8)};
    end else begin
      setting_address = {2'd2, 4'(index - 6'd24)};
    end
  endfunction

  function automatic logic [15:0] setting_data(logic [7:0] address, logic [15:0] value);
    if (address == ADDR_REPORT_K) begin
      setting_data = {11'd0, held_report_k(value)};
    end else begin
      setting_data = value;
    end
  endfunction

  logic [1:0] lane_setting;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      lane_setting[lane] = lane_write[lane] && (word_addr[lane][7:3] == 5'd0 ||
                           word_addr[lane][7:4] == PAGE_WIN_MIN || word_addr[lane][7:4] == PAGE_WIN_MAX);
    end
  end

  logic       replay_active_q;
  logic [5:0] replay_index_q;
  logic       replay_send;

  assign replay_send = replay_active_q && !read_pending && !lane_setting[0];
  assign value_addr  = read_pending ? read_addr : {2'd0, setting_address(replay_index_q)};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replay_active_q <= 1'b1;
      replay_index_q  <= '0;
    end else if (!trk_rst_n) begin
      replay_active_q <= 1'b1;
      replay_index_q  <= '0;
    end else if (replay_send) begin
      replay_active_q <= replay_index_q != 6'(SETTINGS - 1);
      replay_index_q  <= replay_index_q + 6'd1;
    end
  end

  logic [1:0]       port_valid_q;
  logic [1:0][5:0]  port_addr_q;
  logic [1:0][15:0] port_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid_q <= '0;
      port_addr_q  <= '0;
      port_data_q  <= '0;
    end else begin
      port_valid_q[0] <= lane_setting[0] || replay_send;
      if (lane_setting[0]) begin
        port_addr_q[0] <= word_addr[0][5:0];
        port_data_q[0] <= setting_data(word_addr[0], word_value[0]);
      end else begin
        port_addr_q[0] <= setting_address(replay_index_q);
        port_data_q[0] <= read_value;
      end
      port_valid_q[1] <= lane_setting[1];
      port_addr_q[1]  <= word_addr[1][5:0];
      port_data_q[1]  <= setting_data(word_addr[1], word_value[1]);
    end
  end

  assign trk_cfg_valid = port_valid_q;
  assign trk_cfg_addr  = port_addr_q;
  assign trk_cfg_data  = port_data_q;

endmodule
