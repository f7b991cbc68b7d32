module track_unit #(
  parameter int NUM_SLOTS = 12
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clearing,
  input  logic [1:0]       ev_valid,
  input  logic [1:0][3:0]  ev_code,
  input  logic [1:0][7:0]  ev_x,
  input  logic [1:0][7:0]  ev_y,
  input  logic [7:0]       seed_valid,
  input  logic [7:0][3:0]  seed_code,
  input  logic [7:0][4:0]  seed_cell_x,
  input  logic [7:0][4:0]  seed_cell_y,
  input  logic             seed_en,
  input  logic [11:0]      gate,
  input  logic [4:0]       report_k,
  input  logic [3:0]       lost_limit,
  output logic             rpt_valid,
  output logic [63:0]      rpt_data,
  input  logic             rpt_pop,
  output logic [15:0]      slot_active,
  output logic [15:0]      rpt_drop
);

  // settings
  logic [11:0] gate_q;
  logic [12:0] gate_neg_q;
  logic [3:0]  lost_limit_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_q <= '0;
      gate_neg_q <= '0;
      lost_limit_q <= '0;
    end else begin
      gate_q <= gate;
      gate_neg_q <= -{1'b0, gate};
      lost_limit_q <= lost_limit;
    end
  end

  // period timer
  // REPORT_K is followed through the memory clear, which ends long before the
  // shortest period, and then taken only at period ends. The first period
  // thus has the length set when tracking starts, and every period keeps one
  // length and one velocity step throughout.
  logic [17:0] period_count;
  logic [17:0] period_mask;
  logic [2:0]  step_shift;
  logic        period_last;
  logic        period_end;
  logic        period_mid;
  logic [15:0] period_number;

  assign period_last = (period_count == period_mask);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_count <= '0;
      period_mask <= 18'h007ff;
      step_shift <= 3'd7;
      period_end <= 1'b0;
      period_mid <= 1'b0;
      period_number <= '0;
    end else begin
      period_end <= period_last;
      period_mid <= (period_count == {1'b0, period_mask[17:1]});
      if (period_last) begin
        period_count <= '0;
      end else begin
        period_count <= period_count + 18'd1;
      end
      if (period_last || clearing) begin
        period_mask <= ~(18'h3ffff << report_k);
        step_shift <= 3'(5'd18 - report_k);
      end
      if (period_end) begin
        period_number <= period_number + 16'd1;
      end
    end
  end

  // tagged events, registered twice to reach every slot
  logic [1:0]            gate_valid;
  logic [1:0][3:0]       gate_code;
  logic [1:0][1:0][7:0]  gate_pos;
  logic [1:0][1:0][7:0]  sum_pos;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_valid <= '0;
      gate_code <= '0;
      gate_pos <= '0;
      sum_pos <= '0;
    end else begin
      gate_valid <= ev_valid;
      gate_code <= ev_code;
      for (int l = 0; l < 2; l++) begin
        gate_pos[l][0] <= ev_x[l];
        gate_pos[l][1] <= ev_y[l];
      end
      sum_pos <= gate_pos;
    end
  end

  // slot state gathered for seeding and the divider
  logic [NUM_SLOTS-1:0]            active;
  logic [NUM_SLOTS-1:0][3:0]       code;
  logic [NUM_SLOTS-1:0][1:0][11:0] centre;
  logic [NUM_SLOTS-1:0]            held_active;
  logic [NUM_SLOTS-1:0][19:0]      held_count;
  logic [NUM_SLOTS-1:0][1:0][27:0] held_sum;
  logic [NUM_SLOTS-1:0]            first_report;
  logic [NUM_SLOTS-1:0][3:0]       miss_count;
  logic [NUM_SLOTS-1:0][1:0][11:0] last_pos;
  logic [NUM_SLOTS-1:0][15:0]      last_period;

  always_comb begin
    slot_active = '0;
    slot_active[NUM_SLOTS-1:0] = active;
  end

  // seeding
  logic [NUM_SLOTS-1:0] seed_load;
  logic [3:0]           load_code;
  logic [1:0][11:0]     load_pos;

  seed_ctl #(
    .NUM_SLOTS (NUM_SLOTS)
  ) u_seed (
    .clk         (clk),
    .rst_n       (rst_n),
    .seed_valid  (seed_valid),
    .seed_code   (seed_code),
    .seed_cell_x (seed_cell_x),
    .seed_cell_y (seed_cell_y),
    .seed_en     (seed_en),
    .slot_active (active),
    .slot_code   (code),
    .load        (seed_load),
    .load_code   (load_code),
    .load_pos    (load_pos)
  );

  // slots
  logic [NUM_SLOTS-1:0] cmd_update;
  logic [NUM_SLOTS-1:0] cmd_miss;
  logic [NUM_SLOTS-1:0] cmd_free;
  logic [1:0][11:0]     upd_pos;
  logic [1:0][12:0]     upd_velocity;
  logic [15:0]          upd_period;

  for (genvar s = 0; s < NUM_SLOTS; s++) begin : g_slot
    track_slot u_slot (
      .clk          (clk),
      .rst_n        (rst_n),
      .period_end   (period_end),
      .period_mid   (period_mid),
      .step_shift   (step_shift),
      .gate         (gate_q),
      .gate_neg     (gate_neg_q),
      .ev_valid     (gate_valid),
      .ev_code      (gate_code),
      .ev_pos       (gate_pos),
      .ev_pos_late  (sum_pos),
      .seed_load    (seed_load[s]),
      .seed_code    (load_code),
      .seed_pos     (load_pos),
      .cmd_update   (cmd_update[s]),
      .cmd_miss     (cmd_miss[s]),
      .cmd_free     (cmd_free[s]),
      .upd_pos      (upd_pos),
      .upd_velocity (upd_velocity),
      .upd_period   (upd_period),
      .active       (active[s]),
      .code         (code[s]),
      .centre       (centre[s]),
      .held_active  (held_active[s]),
      .held_count   (held_count[s]),
      .held_sum     (held_sum[s]),
      .first_report (first_report[s]),
      .miss_count   (miss_count[s]),
      .last_pos     (last_pos[s]),
      .last_period  (last_period[s])
    );
  end

  // divider
  logic        report_valid;
  logic [63:0] report_data;

  centroid_div #(
    .NUM_SLOTS (NUM_SLOTS)
  ) u_div (
    .clk           (clk),
    .rst_n         (rst_n),
    .period_end    (period_end),
    .period_number (period_number),
    .lost_limit    (lost_limit_q),
    .held_active   (held_active),
    .held_count    (held_count),
    .held_sum      (held_sum),
    .first_report  (first_report),
    .miss_count    (miss_count),
    .last_pos      (last_pos),
    .last_period   (last_period),
    .slot_code     (code),
    .centre        (centre),
    .cmd_update    (cmd_update),
    .cmd_miss      (cmd_miss),
    .cmd_free      (cmd_free),
    .upd_pos       (upd_pos),
    .upd_velocity  (upd_velocity),
    .upd_period    (upd_period),
    .report_valid  (report_valid),
    .report_data   (report_data)
  );

  // report queue
  report_queue u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push_valid (report_valid),
    .push_data  (report_data),
    .rpt_valid  (rpt_valid),
    .rpt_data   (rpt_data),
    .rpt_pop    (rpt_pop),
    .rpt_drop   (rpt_drop)
  );

endmodule
