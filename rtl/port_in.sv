module port_in (
  input  logic             clk,
  input  logic             rst_sync_n,
  input  logic             ev0_valid,
  input  logic [31:0]      ev0_data,
  input  logic             ev1_valid,
  input  logic [31:0]      ev1_data,
  input  logic             pwr_off_req,
  input  logic             trk_accept,
  output logic [1:0]       word_valid,
  output logic [1:0][31:0] word_data,
  output logic [1:0]       trk_valid,
  output logic [1:0][31:0] trk_data,
  output logic [1:0][18:0] trk_time_high,
  output logic             off_req
);

  logic [1:0]       lane_take;
  logic [1:0][31:0] lane_data;

  assign lane_take[0] = ev0_valid;
  assign lane_take[1] = ev1_valid;
  assign lane_data[0] = lane_take[0] ? ev0_data : '0;
  assign lane_data[1] = lane_take[1] ? ev1_data : '0;

  // E0 registers
  // the tracking copy is kept apart because only its net enters the switched domain
  logic [1:0]       bypass_valid_q;
  logic [1:0][31:0] bypass_data_q;
  (* keep = "true" *) logic [1:0]       trk_valid_q;
  (* keep = "true" *) logic [1:0][31:0] trk_data_q;
  logic             off_req_q;

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      bypass_valid_q <= '0;
      bypass_data_q  <= '0;
      trk_valid_q    <= '0;
      trk_data_q     <= '0;
      off_req_q      <= 1'b0;
    end else begin
      bypass_valid_q <= lane_take;
      bypass_data_q  <= lane_data;
      trk_valid_q    <= lane_take & {2{trk_accept}};
      trk_data_q     <= lane_data;
      off_req_q      <= pwr_off_req;
    end
  end

  assign word_valid = bypass_valid_q;
  assign word_data  = bypass_data_q;
  assign trk_valid  = trk_valid_q;
  assign trk_data   = trk_data_q;
  assign off_req    = off_req_q;

  // lane time bases
  logic [1:0][18:0] base_q;
  logic [1:0][18:0] base_next;
  (* keep = "true" *) logic [1:0][18:0] trk_base_q;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      if (bypass_valid_q[lane] && bypass_data_q[lane][31:30] == 2'd1) begin
        base_next[lane] = bypass_data_q[lane][18:0];
      end else begin
        base_next[lane] = base_q[lane];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      base_q     <= '0;
      trk_base_q <= '0;
    end else begin
      base_q     <= base_next;
      trk_base_q <= base_next;
    end
  end

  assign trk_time_high = trk_base_q;

endmodule
