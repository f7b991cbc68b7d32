module integration_top (
  clk,
  rst_n,
  pwr_good,
  pwr_off_req,
  ev0_valid,
  ev0_data,
  ev1_valid,
  ev1_data,
  tag0_valid,
  tag0_data,
  tag0_code,
  tag1_valid,
  tag1_data,
  tag1_code,
  rpt_valid,
  rpt_data,
  pwr_rail_on,
  pwr_trk_ready,
  rpt_ready,
  test_mode,
  scan_en,
  scan_in,
  scan_out
);
  input clk;
  input rst_n;
  input pwr_good;
  input pwr_off_req;
  input ev0_valid;
  input [31:0] ev0_data;
  input ev1_valid;
  input [31:0] ev1_data;
  output tag0_valid;
  output [31:0] tag0_data;
  output [4:0] tag0_code;
  output tag1_valid;
  output [31:0] tag1_data;
  output [4:0] tag1_code;
  output rpt_valid;
  output [63:0] rpt_data;
  output pwr_rail_on;
  output pwr_trk_ready;
  input rpt_ready;
  input test_mode;
  input scan_en;
  input [9:0] scan_in;
  output [9:0] scan_out;

  // west registers to the block
  wire pwr_off_req_q;
  wire ev0_valid_q;
  wire [31:0] ev0_data_q;
  wire ev1_valid_q;
  wire [31:0] ev1_data_q;
  wire rpt_ready_q;

  // south registers to and from the block's test port
  wire scan_en_q;
  wire [9:0] scan_in_q;
  wire [9:0] scan_in_held;
  wire [9:0] block_scan_out;

  // block outputs to the east registers
  wire block_tag0_valid;
  wire [31:0] block_tag0_data;
  wire [4:0] block_tag0_code;
  wire block_tag1_valid;
  wire [31:0] block_tag1_data;
  wire [4:0] block_tag1_code;
  wire block_rpt_valid;
  wire [63:0] block_rpt_data;
  wire block_pwr_rail_on;
  wire block_pwr_trk_ready;
  wire rpt_accepted;
  wire one;

  // The registers have no reset: clk runs while rst_n is low, for at least 2 cycles, so each
  // holds its port's value before the block leaves reset.
  sg13g2_tiehi tie_one (.L_HI(one));

  // test_mode is a static pin of the chip, low in mission mode and high for the whole test
  adana_mtk u_mtk (
    .clk(clk),
    .rst_n(rst_n),
    .pwr_good(pwr_good),
    .pwr_off_req(pwr_off_req_q),
    .ev0_valid(ev0_valid_q),
    .ev0_data(ev0_data_q),
    .ev1_valid(ev1_valid_q),
    .ev1_data(ev1_data_q),
    .rpt_ready(rpt_ready_q),
    .test_mode(test_mode),
    .scan_en(scan_en_q),
    .scan_in(scan_in_held),
    .tag0_valid(block_tag0_valid),
    .tag0_data(block_tag0_data),
    .tag0_code(block_tag0_code),
    .tag1_valid(block_tag1_valid),
    .tag1_data(block_tag1_data),
    .tag1_code(block_tag1_code),
    .rpt_valid(block_rpt_valid),
    .rpt_data(block_rpt_data),
    .pwr_rail_on(block_pwr_rail_on),
    .pwr_trk_ready(block_pwr_trk_ready),
    .scan_out(block_scan_out)
  );

  // west: lanes and power request
  sg13g2_dfrbpq_1 pwr_off_req_reg (.CLK(clk), .RESET_B(one), .D(pwr_off_req), .Q(pwr_off_req_q));
  sg13g2_dfrbpq_1 ev0_valid_reg (.CLK(clk), .RESET_B(one), .D(ev0_valid), .Q(ev0_valid_q));
  sg13g2_dfrbpq_1 ev0_data_reg_0 (.CLK(clk), .RESET_B(one), .D(ev0_data[0]), .Q(ev0_data_q[0]));
  sg13g2_dfrbpq_1 ev0_data_reg_1 (.CLK(clk), .RESET_B(one), .D(ev0_data[1]), .Q(ev0_data_q[1]));
  sg13g2_dfrbpq_1 ev0_data_reg_2 (.CLK(clk), .RESET_B(one), .D(ev0_data[2]), .Q(ev0_data_q[2]));
  sg13g2_dfrbpq_1 ev0_data_reg_3 (.CLK(clk), .RESET_B(one), .D(ev0_data[3]), .Q(ev0_data_q[3]));
  sg13g2_dfrbpq_1 ev0_data_reg_4 (.CLK(clk), .RESET_B(one), .D(ev0_data[4]), .Q(ev0_data_q[4]));
  sg13g2_dfrbpq_1 ev0_data_reg_5 (.CLK(clk), .RESET_B(one), .D(ev0_data[5]), .Q(ev0_data_q[5]));
  sg13g2_dfrbpq_1 ev0_data_reg_6 (.CLK(clk), .RESET_B(one), .D(ev0_data[6]), .Q(ev0_data_q[6]));
  sg13g2_dfrbpq_1 ev0_data_reg_7 (.CLK(clk), .RESET_B(one), .D(ev0_data[7]), .Q(ev0_data_q[7]));
  sg13g2_dfrbpq_1 ev0_data_reg_8 (.CLK(clk), .RESET_B(one), .D(ev0_data[8]), .Q(ev0_data_q[8]));
  sg13g2_dfrbpq_1 ev0_data_reg_9 (.CLK(clk), .RESET_B(one), .D(ev0_data[9]), .Q(ev0_data_q[9]));
  sg13g2_dfrbpq_1 ev0_data_reg_10 (.CLK(clk), .RESET_B(one), .D(ev0_data[10]), .Q(ev0_data_q[10]));
  sg13g2_dfrbpq_1 ev0_data_reg_11 (.CLK(clk), .RESET_B(one), .D(ev0_data[11]), .Q(ev0_data_q[11]));
  sg13g2_dfrbpq_1 ev0_data_reg_12 (.CLK(clk), .RESET_B(one), .D(ev0_data[12]), .Q(ev0_data_q[12]));
  sg13g2_dfrbpq_1 ev0_data_reg_13 (.CLK(clk), .RESET_B(one), .D(ev0_data[13]), .Q(ev0_data_q[13]));
  sg13g2_dfrbpq_1 ev0_data_reg_14 (.CLK(clk), .RESET_B(one), .D(ev0_data[14]), .Q(ev0_data_q[14]));
  sg13g2_dfrbpq_1 ev0_data_reg_15 (.CLK(clk), .RESET_B(one), .D(ev0_data[15]), .Q(ev0_data_q[15]));
  sg13g2_dfrbpq_1 ev0_data_reg_16 (.CLK(clk), .RESET_B(one), .D(ev0_data[16]), .Q(ev0_data_q[16]));
  sg13g2_dfrbpq_1 ev0_data_reg_17 (.CLK(clk), .RESET_B(one), .D(ev0_data[17]), .Q(ev0_data_q[17]));
  sg13g2_dfrbpq_1 ev0_data_reg_18 (.CLK(clk), .RESET_B(one), .D(ev0_data[18]), .Q(ev0_data_q[18]));
  sg13g2_dfrbpq_1 ev0_data_reg_19 (.CLK(clk), .RESET_B(one), .D(ev0_data[19]), .Q(ev0_data_q[19]));
  sg13g2_dfrbpq_1 ev0_data_reg_20 (.CLK(clk), .RESET_B(one), .D(ev0_data[20]), .Q(ev0_data_q[20]));
  sg13g2_dfrbpq_1 ev0_data_reg_21 (.CLK(clk), .RESET_B(one), .D(ev0_data[21]), .Q(ev0_data_q[21]));
  sg13g2_dfrbpq_1 ev0_data_reg_22 (.CLK(clk), .RESET_B(one), .D(ev0_data[22]), .Q(ev0_data_q[22]));
  sg13g2_dfrbpq_1 ev0_data_reg_23 (.CLK(clk), .RESET_B(one), .D(ev0_data[23]), .Q(ev0_data_q[23]));
  sg13g2_dfrbpq_1 ev0_data_reg_24 (.CLK(clk), .RESET_B(one), .D(ev0_data[24]), .Q(ev0_data_q[24]));
  sg13g2_dfrbpq_1 ev0_data_reg_25 (.CLK(clk), .RESET_B(one), .D(ev0_data[25]), .Q(ev0_data_q[25]));
  sg13g2_dfrbpq_1 ev0_data_reg_26 (.CLK(clk), .RESET_B(one), .D(ev0_data[26]), .Q(ev0_data_q[26]));
  sg13g2_dfrbpq_1 ev0_data_reg_27 (.CLK(clk), .RESET_B(one), .D(ev0_data[27]), .Q(ev0_data_q[27]));
  sg13g2_dfrbpq_1 ev0_data_reg_28 (.CLK(clk), .RESET_B(one), .D(ev0_data[28]), .Q(ev0_data_q[28]));
  sg13g2_dfrbpq_1 ev0_data_reg_29 (.CLK(clk), .RESET_B(one), .D(ev0_data[29]), .Q(ev0_data_q[29]));
  sg13g2_dfrbpq_1 ev0_data_reg_30 (.CLK(clk), .RESET_B(one), .D(ev0_data[30]), .Q(ev0_data_q[30]));
  sg13g2_dfrbpq_1 ev0_data_reg_31 (.CLK(clk), .RESET_B(one), .D(ev0_data[31]), .Q(ev0_data_q[31]));
  sg13g2_dfrbpq_1 ev1_valid_reg (.CLK(clk), .RESET_B(one), .D(ev1_valid), .Q(ev1_valid_q));
  sg13g2_dfrbpq_1 ev1_data_reg_0 (.CLK(clk), .RESET_B(one), .D(ev1_data[0]), .Q(ev1_data_q[0]));
  sg13g2_dfrbpq_1 ev1_data_reg_1 (.CLK(clk), .RESET_B(one), .D(ev1_data[1]), .Q(ev1_data_q[1]));
  sg13g2_dfrbpq_1 ev1_data_reg_2 (.CLK(clk), .RESET_B(one), .D(ev1_data[2]), .Q(ev1_data_q[2]));
  sg13g2_dfrbpq_1 ev1_data_reg_3 (.CLK(clk), .RESET_B(one), .D(ev1_data[3]), .Q(ev1_data_q[3]));
  sg13g2_dfrbpq_1 ev1_data_reg_4 (.CLK(clk), .RESET_B(one), .D(ev1_data[4]), .Q(ev1_data_q[4]));
  sg13g2_dfrbpq_1 ev1_data_reg_5 (.CLK(clk), .RESET_B(one), .D(ev1_data[5]), .Q(ev1_data_q[5]));
  sg13g2_dfrbpq_1 ev1_data_reg_6 (.CLK(clk), .RESET_B(one), .D(ev1_data[6]), .Q(ev1_data_q[6]));
  sg13g2_dfrbpq_1 ev1_data_reg_7 (.CLK(clk), .RESET_B(one), .D(ev1_data[7]), .Q(ev1_data_q[7]));
  sg13g2_dfrbpq_1 ev1_data_reg_8 (.CLK(clk), .RESET_B(one), .D(ev1_data[8]), .Q(ev1_data_q[8]));
  sg13g2_dfrbpq_1 ev1_data_reg_9 (.CLK(clk), .RESET_B(one), .D(ev1_data[9]), .Q(ev1_data_q[9]));
  sg13g2_dfrbpq_1 ev1_data_reg_10 (.CLK(clk), .RESET_B(one), .D(ev1_data[10]), .Q(ev1_data_q[10]));
  sg13g2_dfrbpq_1 ev1_data_reg_11 (.CLK(clk), .RESET_B(one), .D(ev1_data[11]), .Q(ev1_data_q[11]));
  sg13g2_dfrbpq_1 ev1_data_reg_12 (.CLK(clk), .RESET_B(one), .D(ev1_data[12]), .Q(ev1_data_q[12]));
  sg13g2_dfrbpq_1 ev1_data_reg_13 (.CLK(clk), .RESET_B(one), .D(ev1_data[13]), .Q(ev1_data_q[13]));
  sg13g2_dfrbpq_1 ev1_data_reg_14 (.CLK(clk), .RESET_B(one), .D(ev1_data[14]), .Q(ev1_data_q[14]));
  sg13g2_dfrbpq_1 ev1_data_reg_15 (.CLK(clk), .RESET_B(one), .D(ev1_data[15]), .Q(ev1_data_q[15]));
  sg13g2_dfrbpq_1 ev1_data_reg_16 (.CLK(clk), .RESET_B(one), .D(ev1_data[16]), .Q(ev1_data_q[16]));
  sg13g2_dfrbpq_1 ev1_data_reg_17 (.CLK(clk), .RESET_B(one), .D(ev1_data[17]), .Q(ev1_data_q[17]));
  sg13g2_dfrbpq_1 ev1_data_reg_18 (.CLK(clk), .RESET_B(one), .D(ev1_data[18]), .Q(ev1_data_q[18]));
  sg13g2_dfrbpq_1 ev1_data_reg_19 (.CLK(clk), .RESET_B(one), .D(ev1_data[19]), .Q(ev1_data_q[19]));
  sg13g2_dfrbpq_1 ev1_data_reg_20 (.CLK(clk), .RESET_B(one), .D(ev1_data[20]), .Q(ev1_data_q[20]));
  sg13g2_dfrbpq_1 ev1_data_reg_21 (.CLK(clk), .RESET_B(one), .D(ev1_data[21]), .Q(ev1_data_q[21]));
  sg13g2_dfrbpq_1 ev1_data_reg_22 (.CLK(clk), .RESET_B(one), .D(ev1_data[22]), .Q(ev1_data_q[22]));
  sg13g2_dfrbpq_1 ev1_data_reg_23 (.CLK(clk), .RESET_B(one), .D(ev1_data[23]), .Q(ev1_data_q[23]));
  sg13g2_dfrbpq_1 ev1_data_reg_24 (.CLK(clk), .RESET_B(one), .D(ev1_data[24]), .Q(ev1_data_q[24]));
  sg13g2_dfrbpq_1 ev1_data_reg_25 (.CLK(clk), .RESET_B(one), .D(ev1_data[25]), .Q(ev1_data_q[25]));
  sg13g2_dfrbpq_1 ev1_data_reg_26 (.CLK(clk), .RESET_B(one), .D(ev1_data[26]), .Q(ev1_data_q[26]));
  sg13g2_dfrbpq_1 ev1_data_reg_27 (.CLK(clk), .RESET_B(one), .D(ev1_data[27]), .Q(ev1_data_q[27]));
  sg13g2_dfrbpq_1 ev1_data_reg_28 (.CLK(clk), .RESET_B(one), .D(ev1_data[28]), .Q(ev1_data_q[28]));
  sg13g2_dfrbpq_1 ev1_data_reg_29 (.CLK(clk), .RESET_B(one), .D(ev1_data[29]), .Q(ev1_data_q[29]));
  sg13g2_dfrbpq_1 ev1_data_reg_30 (.CLK(clk), .RESET_B(one), .D(ev1_data[30]), .Q(ev1_data_q[30]));
  sg13g2_dfrbpq_1 ev1_data_reg_31 (.CLK(clk), .RESET_B(one), .D(ev1_data[31]), .Q(ev1_data_q[31]));

  // east: report ready
  sg13g2_dfrbpq_1 rpt_ready_reg (.CLK(clk), .RESET_B(one), .D(rpt_ready), .Q(rpt_ready_q));

  // east: tagged lanes, report stream and power status
  // a report word counts only in a cycle in which the block saw rpt_ready
  sg13g2_and2_1 rpt_accept (.A(block_rpt_valid), .B(rpt_ready_q), .X(rpt_accepted));
  sg13g2_dfrbpq_1 tag0_valid_reg (.CLK(clk), .RESET_B(one), .D(block_tag0_valid), .Q(tag0_valid));
  sg13g2_dfrbpq_1 tag0_data_reg_0 (.CLK(clk), .RESET_B(one), .D(block_tag0_data[0]), .Q(tag0_data[0]));
  sg13g2_dfrbpq_1 tag0_data_reg_1 (.CLK(clk), .RESET_B(one), .D(block_tag0_data[1]), .Q(tag0_data[1]));
  sg13g2_dfrbpq_1 tag0_data_reg_2 (.CLK(clk), .RESET_B(one), .D(block_tag0_data[2]), .Q(tag0_data[2]));
  sg13g2_dfrbpq_1 tag0_data_reg_3 (.CLK(clk), .RESET_B(one), .D(block_tag0_data[3]), .Q(tag0_data[3]));
  sg13g2_dfrbpq_1 tag0_data_reg_4 (.CLK(clk), .RESET_B(one), .D(block_tag0_data[4]), .Q(tag0_data[4]));
  sg13g2_dfrbpq_1 tag0_data_reg_5 (.CLK(clk), .RESET_B(one), .D(block_tag0_data[5]), .Q(tag0_data[5]));
  sg13g2_dfrbpq_1 tag0_data_reg_6 (.CLK(clk), .RESET_B(one), .D(block_tag0_data[6]), .Q(tag0_data[6]));
  sg13g2_dfrbpq_1 tag0_data_reg_7 (.CLK(clk), .RESET_B(one), .D(block_tag0_data[7]), .Q(tag0_data[7]));
  sg13g2_dfrbpq_1 tag0_data_reg_8 (.CLK(clk), .RESET_B(one), .D(block_tag0_data[8]), .Q(tag0_data[8]));
  sg13g2_dfrbpq_1 tag0_data_reg_9 (.CLK(clk), .RESET_B(one), .D(block_tag0_data[9]), .Q(tag0_data[9]));
  sg13g2_dfrbpq_1 tag0_data_reg_10 (.CLK(clk), .RESET_B(one), .D(block_tag0_data[10]), .Q(tag0_data[10]));
  sg13g2_dfrbpq_1 tag0_data_reg_11 (.CLK(clk), .RESET_B(one), .D(block_tag0_data[11]), .Q(tag0_data[11]));
  sg13g2_dfrbpq_1 tag0_data_reg_12 (.CLK(clk), .RESET_B(one), .D(block_tag0_data[12]), .Q(tag0_data[12]));
  sg13g2_dfrbpq_1 tag0_data_reg_13 (.CLK(clk), .RESET_B(one), .D(block_tag0_data[13]), .Q(tag0_data[13]));
  sg13g2_dfrbpq_1 tag0_data_reg_14 (.CLK(clk), .RESET_B(one), .D(block_tag0_data[14]), .Q(tag0_data[14]));
  sg13g2_dfrbpq_1 tag0_data_reg_15 (.CLK(clk), .RESET_B(one), .D(block_tag0_data[15]), .Q(tag0_data[15]));
  sg13g2_dfrbpq_1 tag0_data_reg_16 (.CLK(clk), .RESET_B(one), .D(block_tag0_data[16]), .Q(tag0_data[16]));
  sg13g2_dfrbpq_1 tag0_data_reg_17 (.CLK(clk), .RESET_B(one), .D(block_tag0_data[17]), .Q(tag0_data[17]));
  sg13g2_dfrbpq_1 tag0_data_reg_18 (.CLK(clk), .RESET_B(one), .D(block_tag0_data[18]), .Q(tag0_data[18]));
  sg13g2_dfrbpq_1 tag0_data_reg_19 (.CLK(clk), .RESET_B(one), .D(block_tag0_data[19]), .Q(tag0_data[19]));
  sg13g2_dfrbpq_1 tag0_data_reg_20 (.CLK(clk), .RESET_B(one), .D(block_tag0_data[20]), .Q(tag0_data[20]));
  sg13g2_dfrbpq_1 tag0_data_reg_21 (.CLK(clk), .RESET_B(one), .D(block_tag0_data[21]), .Q(tag0_data[21]));
  sg13g2_dfrbpq_1 tag0_data_reg_22 (.CLK(clk), .RESET_B(one), .D(block_tag0_data[22]), .Q(tag0_data[22]));
  sg13g2_dfrbpq_1 tag0_data_reg_23 (.CLK(clk), .RESET_B(one), .D(block_tag0_data[23]), .Q(tag0_data[23]));
  sg13g2_dfrbpq_1 tag0_data_reg_24 (.CLK(clk), .RESET_B(one), .D(block_tag0_data[24]), .Q(tag0_data[24]));
  sg13g2_dfrbpq_1 tag0_data_reg_25 (.CLK(clk), .RESET_B(one), .D(block_tag0_data[25]), .Q(tag0_data[25]));
  sg13g2_dfrbpq_1 tag0_data_reg_26 (.CLK(clk), .RESET_B(one), .D(block_tag0_data[26]), .Q(tag0_data[26]));
  sg13g2_dfrbpq_1 tag0_data_reg_27 (.CLK(clk), .RESET_B(one), .D(block_tag0_data[27]), .Q(tag0_data[27]));
  sg13g2_dfrbpq_1 tag0_data_reg_28 (.CLK(clk), .RESET_B(one), .D(block_tag0_data[28]), .Q(tag0_data[28]));
  sg13g2_dfrbpq_1 tag0_data_reg_29 (.CLK(clk), .RESET_B(one), .D(block_tag0_data[29]), .Q(tag0_data[29]));
  sg13g2_dfrbpq_1 tag0_data_reg_30 (.CLK(clk), .RESET_B(one), .D(block_tag0_data[30]), .Q(tag0_data[30]));
  sg13g2_dfrbpq_1 tag0_data_reg_31 (.CLK(clk), .RESET_B(one), .D(block_tag0_data[31]), .Q(tag0_data[31]));
  sg13g2_dfrbpq_1 tag0_code_reg_0 (.CLK(clk), .RESET_B(one), .D(block_tag0_code[0]), .Q(tag0_code[0]));
  sg13g2_dfrbpq_1 tag0_code_reg_1 (.CLK(clk), .RESET_B(one), .D(block_tag0_code[1]), .Q(tag0_code[1]));
  sg13g2_dfrbpq_1 tag0_code_reg_2 (.CLK(clk), .RESET_B(one), .D(block_tag0_code[2]), .Q(tag0_code[2]));
  sg13g2_dfrbpq_1 tag0_code_reg_3 (.CLK(clk), .RESET_B(one), .D(block_tag0_code[3]), .Q(tag0_code[3]));
  sg13g2_dfrbpq_1 tag0_code_reg_4 (.CLK(clk), .RESET_B(one), .D(block_tag0_code[4]), .Q(tag0_code[4]));
  sg13g2_dfrbpq_1 tag1_valid_reg (.CLK(clk), .RESET_B(one), .D(block_tag1_valid), .Q(tag1_valid));
  sg13g2_dfrbpq_1 tag1_data_reg_0 (.CLK(clk), .RESET_B(one), .D(block_tag1_data[0]), .Q(tag1_data[0]));
  sg13g2_dfrbpq_1 tag1_data_reg_1 (.CLK(clk), .RESET_B(one), .D(block_tag1_data[1]), .Q(tag1_data[1]));
  sg13g2_dfrbpq_1 tag1_data_reg_2 (.CLK(clk), .RESET_B(one), .D(block_tag1_data[2]), .Q(tag1_data[2]));
  sg13g2_dfrbpq_1 tag1_data_reg_3 (.CLK(clk), .RESET_B(one), .D(block_tag1_data[3]), .Q(tag1_data[3]));
  sg13g2_dfrbpq_1 tag1_data_reg_4 (.CLK(clk), .RESET_B(one), .D(block_tag1_data[4]), .Q(tag1_data[4]));
  sg13g2_dfrbpq_1 tag1_data_reg_5 (.CLK(clk), .RESET_B(one), .D(block_tag1_data[5]), .Q(tag1_data[5]));
  sg13g2_dfrbpq_1 tag1_data_reg_6 (.CLK(clk), .RESET_B(one), .D(block_tag1_data[6]), .Q(tag1_data[6]));
  sg13g2_dfrbpq_1 tag1_data_reg_7 (.CLK(clk), .RESET_B(one), .D(block_tag1_data[7]), .Q(tag1_data[7]));
  sg13g2_dfrbpq_1 tag1_data_reg_8 (.CLK(clk), .RESET_B(one), .D(block_tag1_data[8]), .Q(tag1_data[8]));
  sg13g2_dfrbpq_1 tag1_data_reg_9 (.CLK(clk), .RESET_B(one), .D(block_tag1_data[9]), .Q(tag1_data[9]));
  sg13g2_dfrbpq_1 tag1_data_reg_10 (.CLK(clk), .RESET_B(one), .D(block_tag1_data[10]), .Q(tag1_data[10]));
  sg13g2_dfrbpq_1 tag1_data_reg_11 (.CLK(clk), .RESET_B(one), .D(block_tag1_data[11]), .Q(tag1_data[11]));
  sg13g2_dfrbpq_1 tag1_data_reg_12 (.CLK(clk), .RESET_B(one), .D(block_tag1_data[12]), .Q(tag1_data[12]));
  sg13g2_dfrbpq_1 tag1_data_reg_13 (.CLK(clk), .RESET_B(one), .D(block_tag1_data[13]), .Q(tag1_data[13]));
  sg13g2_dfrbpq_1 tag1_data_reg_14 (.CLK(clk), .RESET_B(one), .D(block_tag1_data[14]), .Q(tag1_data[14]));
  sg13g2_dfrbpq_1 tag1_data_reg_15 (.CLK(clk), .RESET_B(one), .D(block_tag1_data[15]), .Q(tag1_data[15]));
  sg13g2_dfrbpq_1 tag1_data_reg_16 (.CLK(clk), .RESET_B(one), .D(block_tag1_data[16]), .Q(tag1_data[16]));
  sg13g2_dfrbpq_1 tag1_data_reg_17 (.CLK(clk), .RESET_B(one), .D(block_tag1_data[17]), .Q(tag1_data[17]));
  sg13g2_dfrbpq_1 tag1_data_reg_18 (.CLK(clk), .RESET_B(one), .D(block_tag1_data[18]), .Q(tag1_data[18]));
  sg13g2_dfrbpq_1 tag1_data_reg_19 (.CLK(clk), .RESET_B(one), .D(block_tag1_data[19]), .Q(tag1_data[19]));
  sg13g2_dfrbpq_1 tag1_data_reg_20 (.CLK(clk), .RESET_B(one), .D(block_tag1_data[20]), .Q(tag1_data[20]));
  sg13g2_dfrbpq_1 tag1_data_reg_21 (.CLK(clk), .RESET_B(one), .D(block_tag1_data[21]), .Q(tag1_data[21]));
  sg13g2_dfrbpq_1 tag1_data_reg_22 (.CLK(clk), .RESET_B(one), .D(block_tag1_data[22]), .Q(tag1_data[22]));
  sg13g2_dfrbpq_1 tag1_data_reg_23 (.CLK(clk), .RESET_B(one), .D(block_tag1_data[23]), .Q(tag1_data[23]));
  sg13g2_dfrbpq_1 tag1_data_reg_24 (.CLK(clk), .RESET_B(one), .D(block_tag1_data[24]), .Q(tag1_data[24]));
  sg13g2_dfrbpq_1 tag1_data_reg_25 (.CLK(clk), .RESET_B(one), .D(block_tag1_data[25]), .Q(tag1_data[25]));
  sg13g2_dfrbpq_1 tag1_data_reg_26 (.CLK(clk), .RESET_B(one), .D(block_tag1_data[26]), .Q(tag1_data[26]));
  sg13g2_dfrbpq_1 tag1_data_reg_27 (.CLK(clk), .RESET_B(one), .D(block_tag1_data[27]), .Q(tag1_data[27]));
  sg13g2_dfrbpq_1 tag1_data_reg_28 (.CLK(clk), .RESET_B(one), .D(block_tag1_data[28]), .Q(tag1_data[28]));
  sg13g2_dfrbpq_1 tag1_data_reg_29 (.CLK(clk), .RESET_B(one), .D(block_tag1_data[29]), .Q(tag1_data[29]));
  sg13g2_dfrbpq_1 tag1_data_reg_30 (.CLK(clk), .RESET_B(one), .D(block_tag1_data[30]), .Q(tag1_data[30]));
  sg13g2_dfrbpq_1 tag1_data_reg_31 (.CLK(clk), .RESET_B(one), .D(block_tag1_data[31]), .Q(tag1_data[31]));
  sg13g2_dfrbpq_1 tag1_code_reg_0 (.CLK(clk), .RESET_B(one), .D(block_tag1_code[0]), .Q(tag1_code[0]));
  sg13g2_dfrbpq_1 tag1_code_reg_1 (.CLK(clk), .RESET_B(one), .D(block_tag1_code[1]), .Q(tag1_code[1]));
  sg13g2_dfrbpq_1 tag1_code_reg_2 (.CLK(clk), .RESET_B(one), .D(block_tag1_code[2]), .Q(tag1_code[2]));
  sg13g2_dfrbpq_1 tag1_code_reg_3 (.CLK(clk), .RESET_B(one), .D(block_tag1_code[3]), .Q(tag1_code[3]));
  sg13g2_dfrbpq_1 tag1_code_reg_4 (.CLK(clk), .RESET_B(one), .D(block_tag1_code[4]), .Q(tag1_code[4]));
  sg13g2_dfrbpq_1 rpt_valid_reg (.CLK(clk), .RESET_B(one), .D(rpt_accepted), .Q(rpt_valid));
  sg13g2_dfrbpq_1 rpt_data_reg_0 (.CLK(clk), .RESET_B(one), .D(block_rpt_data[0]), .Q(rpt_data[0]));
  sg13g2_dfrbpq_1 rpt_data_reg_1 (.CLK(clk), .RESET_B(one), .D(block_rpt_data[1]), .Q(rpt_data[1]));
  sg13g2_dfrbpq_1 rpt_data_reg_2 (.CLK(clk), .RESET_B(one), .D(block_rpt_data[2]), .Q(rpt_data[2]));
  sg13g2_dfrbpq_1 rpt_data_reg_3 (.CLK(clk), .RESET_B(one), .D(block_rpt_data[3]), .Q(rpt_data[3]));
  sg13g2_dfrbpq_1 rpt_data_reg_4 (.CLK(clk), .RESET_B(one), .D(block_rpt_data[4]), .Q(rpt_data[4]));
  sg13g2_dfrbpq_1 rpt_data_reg_5 (.CLK(clk), .RESET_B(one), .D(block_rpt_data[5]), .Q(rpt_data[5]));
  sg13g2_dfrbpq_1 rpt_data_reg_6 (.CLK(clk), .RESET_B(one), .D(block_rpt_data[6]), .Q(rpt_data[6]));
  sg13g2_dfrbpq_1 rpt_data_reg_7 (.CLK(clk), .RESET_B(one), .D(block_rpt_data[7]), .Q(rpt_data[7]));
  sg13g2_dfrbpq_1 rpt_data_reg_8 (.CLK(clk), .RESET_B(one), .D(block_rpt_data[8]), .Q(rpt_data[8]));
  sg13g2_dfrbpq_1 rpt_data_reg_9 (.CLK(clk), .RESET_B(one), .D(block_rpt_data[9]), .Q(rpt_data[9]));
  sg13g2_dfrbpq_1 rpt_data_reg_10 (.CLK(clk), .RESET_B(one), .D(block_rpt_data[10]), .Q(rpt_data[10]));
  sg13g2_dfrbpq_1 rpt_data_reg_11 (.CLK(clk), .RESET_B(one), .D(block_rpt_data[11]), .Q(rpt_data[11]));
  sg13g2_dfrbpq_1 rpt_data_reg_12 (.CLK(clk), .RESET_B(one), .D(block_rpt_data[12]), .Q(rpt_data[12]));
  sg13g2_dfrbpq_1 rpt_data_reg_13 (.CLK(clk), .RESET_B(one), .D(block_rpt_data[13]), .Q(rpt_data[13]));
  sg13g2_dfrbpq_1 rpt_data_reg_14 (.CLK(clk), .RESET_B(one), .D(block_rpt_data[14]), .Q(rpt_data[14]));
  sg13g2_dfrbpq_1 rpt_data_reg_15 (.CLK(clk), .RESET_B(one), .D(block_rpt_data[15]), .Q(rpt_data[15]));
  sg13g2_dfrbpq_1 rpt_data_reg_16 (.CLK(clk), .RESET_B(one), .D(block_rpt_data[16]), .Q(rpt_data[16]));
  sg13g2_dfrbpq_1 rpt_data_reg_17 (.CLK(clk), .RESET_B(one), .D(block_rpt_data[17]), .Q(rpt_data[17]));
  sg13g2_dfrbpq_1 rpt_data_reg_18 (.CLK(clk), .RESET_B(one), .D(block_rpt_data[18]), .Q(rpt_data[18]));
  sg13g2_dfrbpq_1 rpt_data_reg_19 (.CLK(clk), .RESET_B(one), .D(block_rpt_data[19]), .Q(rpt_data[19]));
  sg13g2_dfrbpq_1 rpt_data_reg_20 (.CLK(clk), .RESET_B(one), .D(block_rpt_data[20]), .Q(rpt_data[20]));
  sg13g2_dfrbpq_1 rpt_data_reg_21 (.CLK(clk), .RESET_B(one), .D(block_rpt_data[21]), .Q(rpt_data[21]));
  sg13g2_dfrbpq_1 rpt_data_reg_22 (.CLK(clk), .RESET_B(one), .D(block_rpt_data[22]), .Q(rpt_data[22]));
  sg13g2_dfrbpq_1 rpt_data_reg_23 (.CLK(clk), .RESET_B(one), .D(block_rpt_data[23]), .Q(rpt_data[23]));
  sg13g2_dfrbpq_1 rpt_data_reg_24 (.CLK(clk), .RESET_B(one), .D(block_rpt_data[24]), .Q(rpt_data[24]));
  sg13g2_dfrbpq_1 rpt_data_reg_25 (.CLK(clk), .RESET_B(one), .D(block_rpt_data[25]), .Q(rpt_data[25]));
  sg13g2_dfrbpq_1 rpt_data_reg_26 (.CLK(clk), .RESET_B(one), .D(block_rpt_data[26]), .Q(rpt_data[26]));
  sg13g2_dfrbpq_1 rpt_data_reg_27 (.CLK(clk), .RESET_B(one), .D(block_rpt_data[27]), .Q(rpt_data[27]));
  sg13g2_dfrbpq_1 rpt_data_reg_28 (.CLK(clk), .RESET_B(one), .D(block_rpt_data[28]), .Q(rpt_data[28]));
  sg13g2_dfrbpq_1 rpt_data_reg_29 (.CLK(clk), .RESET_B(one), .D(block_rpt_data[29]), .Q(rpt_data[29]));
  sg13g2_dfrbpq_1 rpt_data_reg_30 (.CLK(clk), .RESET_B(one), .D(block_rpt_data[30]), .Q(rpt_data[30]));
  sg13g2_dfrbpq_1 rpt_data_reg_31 (.CLK(clk), .RESET_B(one), .D(block_rpt_data[31]), .Q(rpt_data[31]));
  sg13g2_dfrbpq_1 rpt_data_reg_32 (.CLK(clk), .RESET_B(one), .D(block_rpt_data[32]), .Q(rpt_data[32]));
  sg13g2_dfrbpq_1 rpt_data_reg_33 (.CLK(clk), .RESET_B(one), .D(block_rpt_data[33]), .Q(rpt_data[33]));
  sg13g2_dfrbpq_1 rpt_data_reg_34 (.CLK(clk), .RESET_B(one), .D(block_rpt_data[34]), .Q(rpt_data[34]));
  sg13g2_dfrbpq_1 rpt_data_reg_35 (.CLK(clk), .RESET_B(one), .D(block_rpt_data[35]), .Q(rpt_data[35]));
  sg13g2_dfrbpq_1 rpt_data_reg_36 (.CLK(clk), .RESET_B(one), .D(block_rpt_data[36]), .Q(rpt_data[36]));
  sg13g2_dfrbpq_1 rpt_data_reg_37 (.CLK(clk), .RESET_B(one), .D(block_rpt_data[37]), .Q(rpt_data[37]));
  sg13g2_dfrbpq_1 rpt_data_reg_38 (.CLK(clk), .RESET_B(one), .D(block_rpt_data[38]), .Q(rpt_data[38]));
  sg13g2_dfrbpq_1 rpt_data_reg_39 (.CLK(clk), .RESET_B(one), .D(block_rpt_data[39]), .Q(rpt_data[39]));
  sg13g2_dfrbpq_1 rpt_data_reg_40 (.CLK(clk), .RESET_B(one), .D(block_rpt_data[40]), .Q(rpt_data[40]));
  sg13g2_dfrbpq_1 rpt_data_reg_41 (.CLK(clk), .RESET_B(one), .D(block_rpt_data[41]), .Q(rpt_data[41]));
  sg13g2_dfrbpq_1 rpt_data_reg_42 (.CLK(clk), .RESET_B(one), .D(block_rpt_data[42]), .Q(rpt_data[42]));
  sg13g2_dfrbpq_1 rpt_data_reg_43 (.CLK(clk), .RESET_B(one), .D(block_rpt_data[43]), .Q(rpt_data[43]));
  sg13g2_dfrbpq_1 rpt_data_reg_44 (.CLK(clk), .RESET_B(one), .D(block_rpt_data[44]), .Q(rpt_data[44]));
  sg13g2_dfrbpq_1 rpt_data_reg_45 (.CLK(clk), .RESET_B(one), .D(block_rpt_data[45]), .Q(rpt_data[45]));
  sg13g2_dfrbpq_1 rpt_data_reg_46 (.CLK(clk), .RESET_B(one), .D(block_rpt_data[46]), .Q(rpt_data[46]));
  sg13g2_dfrbpq_1 rpt_data_reg_47 (.CLK(clk), .RESET_B(one), .D(block_rpt_data[47]), .Q(rpt_data[47]));
  sg13g2_dfrbpq_1 rpt_data_reg_48 (.CLK(clk), .RESET_B(one), .D(block_rpt_data[48]), .Q(rpt_data[48]));
  sg13g2_dfrbpq_1 rpt_data_reg_49 (.CLK(clk), .RESET_B(one), .D(block_rpt_data[49]), .Q(rpt_data[49]));
  sg13g2_dfrbpq_1 rpt_data_reg_50 (.CLK(clk), .RESET_B(one), .D(block_rpt_data[50]), .Q(rpt_data[50]));
  sg13g2_dfrbpq_1 rpt_data_reg_51 (.CLK(clk), .RESET_B(one), .D(block_rpt_data[51]), .Q(rpt_data[51]));
  sg13g2_dfrbpq_1 rpt_data_reg_52 (.CLK(clk), .RESET_B(one), .D(block_rpt_data[52]), .Q(rpt_data[52]));
  sg13g2_dfrbpq_1 rpt_data_reg_53 (.CLK(clk), .RESET_B(one), .D(block_rpt_data[53]), .Q(rpt_data[53]));
  sg13g2_dfrbpq_1 rpt_data_reg_54 (.CLK(clk), .RESET_B(one), .D(block_rpt_data[54]), .Q(rpt_data[54]));
  sg13g2_dfrbpq_1 rpt_data_reg_55 (.CLK(clk), .RESET_B(one), .D(block_rpt_data[55]), .Q(rpt_data[55]));
  sg13g2_dfrbpq_1 rpt_data_reg_56 (.CLK(clk), .RESET_B(one), .D(block_rpt_data[56]), .Q(rpt_data[56]));
  sg13g2_dfrbpq_1 rpt_data_reg_57 (.CLK(clk), .RESET_B(one), .D(block_rpt_data[57]), .Q(rpt_data[57]));
  sg13g2_dfrbpq_1 rpt_data_reg_58 (.CLK(clk), .RESET_B(one), .D(block_rpt_data[58]), .Q(rpt_data[58]));
  sg13g2_dfrbpq_1 rpt_data_reg_59 (.CLK(clk), .RESET_B(one), .D(block_rpt_data[59]), .Q(rpt_data[59]));
  sg13g2_dfrbpq_1 rpt_data_reg_60 (.CLK(clk), .RESET_B(one), .D(block_rpt_data[60]), .Q(rpt_data[60]));
  sg13g2_dfrbpq_1 rpt_data_reg_61 (.CLK(clk), .RESET_B(one), .D(block_rpt_data[61]), .Q(rpt_data[61]));
  sg13g2_dfrbpq_1 rpt_data_reg_62 (.CLK(clk), .RESET_B(one), .D(block_rpt_data[62]), .Q(rpt_data[62]));
  sg13g2_dfrbpq_1 rpt_data_reg_63 (.CLK(clk), .RESET_B(one), .D(block_rpt_data[63]), .Q(rpt_data[63]));
  sg13g2_dfrbpq_1 pwr_rail_on_reg (.CLK(clk), .RESET_B(one), .D(block_pwr_rail_on), .Q(pwr_rail_on));
  sg13g2_dfrbpq_1 pwr_trk_ready_reg (.CLK(clk), .RESET_B(one), .D(block_pwr_trk_ready), .Q(pwr_trk_ready));

  // south: scan enable and chain inputs
  sg13g2_dfrbpq_1 scan_en_reg (.CLK(clk), .RESET_B(one), .D(scan_en), .Q(scan_en_q));
  sg13g2_dfrbpq_1 scan_in_reg_0 (.CLK(clk), .RESET_B(one), .D(scan_in[0]), .Q(scan_in_q[0]));
  sg13g2_dfrbpq_1 scan_in_reg_1 (.CLK(clk), .RESET_B(one), .D(scan_in[1]), .Q(scan_in_q[1]));
  sg13g2_dfrbpq_1 scan_in_reg_2 (.CLK(clk), .RESET_B(one), .D(scan_in[2]), .Q(scan_in_q[2]));
  sg13g2_dfrbpq_1 scan_in_reg_3 (.CLK(clk), .RESET_B(one), .D(scan_in[3]), .Q(scan_in_q[3]));
  sg13g2_dfrbpq_1 scan_in_reg_4 (.CLK(clk), .RESET_B(one), .D(scan_in[4]), .Q(scan_in_q[4]));
  sg13g2_dfrbpq_1 scan_in_reg_5 (.CLK(clk), .RESET_B(one), .D(scan_in[5]), .Q(scan_in_q[5]));
  sg13g2_dfrbpq_1 scan_in_reg_6 (.CLK(clk), .RESET_B(one), .D(scan_in[6]), .Q(scan_in_q[6]));
  sg13g2_dfrbpq_1 scan_in_reg_7 (.CLK(clk), .RESET_B(one), .D(scan_in[7]), .Q(scan_in_q[7]));
  sg13g2_dfrbpq_1 scan_in_reg_8 (.CLK(clk), .RESET_B(one), .D(scan_in[8]), .Q(scan_in_q[8]));
  sg13g2_dfrbpq_1 scan_in_reg_9 (.CLK(clk), .RESET_B(one), .D(scan_in[9]), .Q(scan_in_q[9]));

  // The block's scan inputs need their data held longest of its inputs, and the tree clocks
  // these registers ahead of the block's mean arrival at fast, so each input passes a delay
  // cell, as the chip's hold repair would add.
  sg13g2_dlygate4sd1_1 scan_in_hold_0 (.A(scan_in_q[0]), .X(scan_in_held[0]));
  sg13g2_dlygate4sd1_1 scan_in_hold_1 (.A(scan_in_q[1]), .X(scan_in_held[1]));
  sg13g2_dlygate4sd1_1 scan_in_hold_2 (.A(scan_in_q[2]), .X(scan_in_held[2]));
  sg13g2_dlygate4sd1_1 scan_in_hold_3 (.A(scan_in_q[3]), .X(scan_in_held[3]));
  sg13g2_dlygate4sd1_1 scan_in_hold_4 (.A(scan_in_q[4]), .X(scan_in_held[4]));
  sg13g2_dlygate4sd1_1 scan_in_hold_5 (.A(scan_in_q[5]), .X(scan_in_held[5]));
  sg13g2_dlygate4sd1_1 scan_in_hold_6 (.A(scan_in_q[6]), .X(scan_in_held[6]));
  sg13g2_dlygate4sd1_1 scan_in_hold_7 (.A(scan_in_q[7]), .X(scan_in_held[7]));
  sg13g2_dlygate4sd1_1 scan_in_hold_8 (.A(scan_in_q[8]), .X(scan_in_held[8]));
  sg13g2_dlygate4sd1_1 scan_in_hold_9 (.A(scan_in_q[9]), .X(scan_in_held[9]));

  // south: chain outputs
  sg13g2_dfrbpq_1 scan_out_reg_0 (.CLK(clk), .RESET_B(one), .D(block_scan_out[0]), .Q(scan_out[0]));
  sg13g2_dfrbpq_1 scan_out_reg_1 (.CLK(clk), .RESET_B(one), .D(block_scan_out[1]), .Q(scan_out[1]));
  sg13g2_dfrbpq_1 scan_out_reg_2 (.CLK(clk), .RESET_B(one), .D(block_scan_out[2]), .Q(scan_out[2]));
  sg13g2_dfrbpq_1 scan_out_reg_3 (.CLK(clk), .RESET_B(one), .D(block_scan_out[3]), .Q(scan_out[3]));
  sg13g2_dfrbpq_1 scan_out_reg_4 (.CLK(clk), .RESET_B(one), .D(block_scan_out[4]), .Q(scan_out[4]));
  sg13g2_dfrbpq_1 scan_out_reg_5 (.CLK(clk), .RESET_B(one), .D(block_scan_out[5]), .Q(scan_out[5]));
  sg13g2_dfrbpq_1 scan_out_reg_6 (.CLK(clk), .RESET_B(one), .D(block_scan_out[6]), .Q(scan_out[6]));
  sg13g2_dfrbpq_1 scan_out_reg_7 (.CLK(clk), .RESET_B(one), .D(block_scan_out[7]), .Q(scan_out[7]));
  sg13g2_dfrbpq_1 scan_out_reg_8 (.CLK(clk), .RESET_B(one), .D(block_scan_out[8]), .Q(scan_out[8]));
  sg13g2_dfrbpq_1 scan_out_reg_9 (.CLK(clk), .RESET_B(one), .D(block_scan_out[9]), .Q(scan_out[9]));
endmodule
