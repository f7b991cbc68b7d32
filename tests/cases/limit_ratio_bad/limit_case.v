module limit_case (lane_in, lane_out, heavy_out);
  input lane_in;
  output lane_out;
  output heavy_out;

  wire lane_q;
  wire heavy;
  wire light;

  sg13g2_buf_2 u_lane_buffer (.A(lane_in), .X(lane_q));
  sg13g2_buf_1 u_heavy_driver (.A(lane_q), .X(heavy));
  sg13g2_buf_4 u_heavy_load (.A(heavy), .X(heavy_out));
  sg13g2_buf_4 u_light_driver (.A(lane_q), .X(light));
  sg13g2_buf_4 u_light_load (.A(light), .X(lane_out));
endmodule
