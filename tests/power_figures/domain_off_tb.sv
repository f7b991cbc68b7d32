`timescale 1ns / 1ps

module domain_off_tb;

  localparam realtime HALF_PERIOD = 3.9215ns;
  localparam logic [4:0] CODE_NOT_ON = 5'b0_0000;
  localparam logic [4:0] CODE_OFF = 5'b0_0101;
  // traffic from this edge, the dump from the second one, to the end of the run
  localparam int TRAFFIC_EDGE = 256;
  localparam int DUMP_EDGE = 320;
  localparam int LATENCY = 8;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ev0_valid = 1'b0;
  logic [31:0] ev0_data = '0;
  logic        ev1_valid = 1'b0;
  logic [31:0] ev1_data = '0;
  logic        pwr_off_req = 1'b1;
  logic        pwr_good = 1'b1;
  wire         tag0_valid;
  wire  [31:0] tag0_data;
  wire  [4:0]  tag0_code;
  wire         tag1_valid;
  wire  [31:0] tag1_data;
  wire  [4:0]  tag1_code;
  wire         rpt_valid;
  wire  [63:0] rpt_data;
  wire         pwr_rail_on;
  wire         pwr_trk_ready;
  wire  [9:0]  scan_out;

  adana_mtk dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ev0_valid     (ev0_valid),
    .ev0_data      (ev0_data),
    .ev1_valid     (ev1_valid),
    .ev1_data      (ev1_data),
    .pwr_off_req   (pwr_off_req),
    .pwr_good      (pwr_good),
    .tag0_valid    (tag0_valid),
    .tag0_data     (tag0_data),
    .tag0_code     (tag0_code),
    .tag1_valid    (tag1_valid),
    .tag1_data     (tag1_data),
    .tag1_code     (tag1_code),
    .rpt_valid     (rpt_valid),
    .rpt_data      (rpt_data),
    .rpt_ready     (1'b1),
    .pwr_rail_on   (pwr_rail_on),
    .pwr_trk_ready (pwr_trk_ready),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (10'd0),
    .scan_out      (scan_out)
  );

  always #(HALF_PERIOD) clk = ~clk;

  // chance that each lane bit toggles in a cycle, from the workload's activity
  real toggle [2][30];
  int  cycles;
  int  errors = 0;
  int  edge_count = 0;
  int  words = 0;
  logic [31:0] sent [2][$];

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) $display("domain-off: error at edge %0d: %s", edge_count, message);
  endtask

  initial begin : load_toggles
    string path;
    int file;
    int lane;
    int bit_index;
    real chance;
    if (!$value$plusargs("toggles=%s", path)) $fatal(1, "domain-off: no +toggles file");
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 2048;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "domain-off: cannot open %s", path);
    for (int entry = 0; entry < 60; entry++) begin
      if ($fscanf(file, "%d %d %f", lane, bit_index, chance) != 3) $fatal(1, "domain-off: %s ends at entry %0d", path, entry);
      toggle[lane][bit_index] = chance;
    end
    $fclose(file);
  end

  // the rail falls 16 cycles after the request, and pwr_good with it
  initial begin : rail_switch
    wait (pwr_rail_on === 1'b0);
    repeat (16) @(posedge clk);
    pwr_good <= 1'b0;
  end

  function automatic logic [31:0] next_word(input int lane, input logic [31:0] word);
    for (int index = 0; index < 30; index++) begin
      if ($urandom_range(999999) < int'(toggle[lane][index] * 1e6)) word[index] = ~word[index];
    end
    word[31:30] = 2'b00;
    return word;
  endfunction

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    if (edge_count == 4) rst_n <= 1'b1;
    if (edge_count >= TRAFFIC_EDGE) begin
      ev0_valid <= 1'b1;
      ev1_valid <= 1'b1;
      ev0_data <= next_word(0, ev0_data);
      ev1_data <= next_word(1, ev1_data);
    end
  end

  // every word leaves its lane 8 cycles after it was sampled, untagged, with the domain down
  always @(negedge clk) begin
    if (edge_count > TRAFFIC_EDGE) begin
      sent[0].push_back(ev0_data);
      sent[1].push_back(ev1_data);
    end
    if (edge_count > TRAFFIC_EDGE + LATENCY) begin
      logic [31:0] expected [2];
      expected[0] = sent[0].pop_front();
      expected[1] = sent[1].pop_front();
      if (tag0_valid !== 1'b1 || tag0_data !== expected[0]) fail($sformatf("lane 0 left %b %h", tag0_valid, tag0_data));
      if (tag1_valid !== 1'b1 || tag1_data !== expected[1]) fail($sformatf("lane 1 left %b %h", tag1_valid, tag1_data));
      if (tag0_code !== (expected[0][29] ? CODE_OFF : CODE_NOT_ON)) fail($sformatf("lane 0 code %b", tag0_code));
      if (tag1_code !== (expected[1][29] ? CODE_OFF : CODE_NOT_ON)) fail($sformatf("lane 1 code %b", tag1_code));
      words += 2;
    end
    if (edge_count >= TRAFFIC_EDGE && (pwr_rail_on !== 1'b0 || pwr_trk_ready !== 1'b0 || pwr_good !== 1'b0)) begin
      fail($sformatf("domain not off: pwr_rail_on %b, pwr_trk_ready %b, pwr_good %b", pwr_rail_on, pwr_trk_ready, pwr_good));
    end
  end

  initial begin : dump
    string path;
    if (!$value$plusargs("dump=%s", path)) $fatal(1, "domain-off: no +dump file");
    wait (edge_count == DUMP_EDGE);
    $dumpfile(path);
    $dumpvars(1, dut);
    wait (edge_count == DUMP_EDGE + cycles);
    // the dump ends with every signal unknown, which marks its end time
    $dumpoff;
    $dumpflush;
    $display("domain-off: %0d words in %0d cycles, dump from %.3f ns for %.3f ns", words, edge_count - TRAFFIC_EDGE - LATENCY,
             DUMP_EDGE * 2 * HALF_PERIOD, cycles * 2 * HALF_PERIOD);
    if (errors == 0 && words > 0) $display("domain-off: PASS");
    else $display("domain-off: FAIL, %0d errors", errors);
    $finish;
  end

endmodule
